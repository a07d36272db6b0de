r30: the receive mend with trunk groups of 0.36 pF
==================================================

Run r30 continues trial t9 (runs/r29_run.rst) in its build folder,
``/var/cache/jojoba/build/r30/src/build``, with a clean checkout of
``3f60875`` on twelve threads. Its stages through placement are copies of
r28's (a clean clone of ``6e9bcd8``), whose inputs are the same at
``3f60875``, so they were skipped by their checksums. t9's clock-tree stage,
run on three threads, was set aside, and the stage ran again on twelve.

``make final`` started at 23:40 UTC on 2026-12-24.

.. code-block:: text

   stage       r28 (s)   r30 (s)   figures
   synth           61    (r28's)   38,526 cells
   floorplan        8    (r28's)
   pdn             15    (r28's)
   global         696    (r28's)
   place          116    (r28's)
   cts            494       360    regions 2.086 to 2.833 ns at ss before balancing, 2.285 to
                                   2.864 ns after (r28: 3.227 and 3.292); egress registers 2.279
                                   to 2.285 ns; setup 0.000 ns at ss, none failing; hold -0.116 ns
                                   at ff on u_egress.skid_valid; byte for byte t9's figures
   route            -     4,560    global route 218 gcells of overflow (r27: 204); before repair
                                   -0.858 ns on 2,277 endpoints, after repair -0.276 ns on 3;
                                   108, 6 and 1 nets in three antenna rounds, none left; setup
                                   -0.302 ns on 95 endpoints, hold +0.249 / +0.122 / +0.051 ns

The eco stage began from 110 failing endpoints, 72 slow pins, 2 overloaded
pins and a core_clk spread of 0.834 ns on the routed arrivals:

.. code-block:: text

   eco: routed database, failing 110 slews 72 loads 2 clocks 0 markers 0 antennas 0 skew 0.834

A sign-off mutant check of ``9bbe098`` (bench with the drain phase) ran
beside r30 at nice 19 on two jobs: all mutants 28 of 30 (the two survivors
named in the README), control logic 20 of 20, so the release hint's
survivor is caught; coverage 99.173% of lines and 99.118% of branches; bench
20 of 20 items.

The eco loop's first two passes, from the flow's own extraction:

.. code-block:: text

   eco: after pass 1 (skew), failing 155 slews 13 loads 2 clocks 0 markers 0 antennas 0 skew 0.571
   eco: after pass 2 (timing), failing 17 slews 21 loads 2 clocks 0 markers 0 antennas 0 skew 0.570

   pass 2, worst endpoints at ss before its repair:
   slow   setup   -0.709 eg_data[24]$_DFFE_PN0P_/D
   slow   setup   -0.238 eg_data[28]$_DFFE_PN0P_/D
   slow   setup   -0.090 eg_data[29]$_DFFE_PN0P_/D
   slow   setup   -0.040 eg_status[1]
   hold after pass 2's repair: +0.125 ns at tt, +0.059 ns at ff

The session ended during pass 3, at about 5.5 hours, so r30 has no trim or
final stage and no sign-off. Its skew pass brought the core_clk spread from
0.834 to 0.571 ns.

The worst paths left were read on pass 2's database (``pass2.odb`` with its
slow-corner SPEF, in a session of its own) after the session ended:

.. code-block:: text

   eg_status[1]  clock 2.743 ns (late derate) + clk-to-Q 0.993 + buf_8 0.305 + output buf_6 0.232
                 = 4.273 ns against 4.233 ns required: -0.040 ns
   eg_data[28]   from eg_ready (8.687 ns outside): three dlygate4sd3_1 hold cells on the
                 path take 1.172, 1.532 and 1.349 ns at ss; capture clock 2.475 ns
                 (early derate): -0.238 ns

The egress registers were at 2.282 ns at ss after the clock-tree stage and
about 2.61 ns (nominal) in pass 2: the skew pass had put a clkbuf_2 (0.30 ns)
in front of their region for a deficit of 0.16 ns, since it treated that
region as any other. Both kinds of path gain from an earlier egress clock:
the outputs directly, and eg_ready because its hold at ff, against a 0.0 ns
minimum input delay, is repaired with cells that take about three times as
long at ss. Commit ``343072c`` keeps the egress region out of that step and
gives it its own driver (trials t10 to t12, runs/r31_run.rst).
