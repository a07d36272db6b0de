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
0.834 to 0.571 ns. The worst paths left are into the egress registers: with
the shallower tree the 0.45 ns lead of ``053804b``, set on r28's deeper tree,
puts those registers at 2.28 ns against regions up to 2.86 ns, and the paths
from the output FIFOs into them lose that lead. Release 1.2's tree had them
about 0.25 ns ahead of its latest region. A lead near 0.25 ns is the next
step, judged at the clock-tree stage on r30's placement before a new run.
