r27: the core_clk pin inverter, built to the trim stage
=======================================================

Run r27 builds the core_clk pin inverter of trials t5 and t6
(runs/pin_clock_trials.rst) in one build folder,
``/var/cache/jojoba/build/r27/src/build``, from a clean clone of
``5a6051f``, on twelve threads. It did not reach the final stage, and no
release comes from it. Release 1.2 (r26) stays the signed-off release.

What changed against release 1.2 (r26)
--------------------------------------

- ``flow/clock_tree.tcl``: the core_clk port drives a clkinv_4
  (``core_clk_pin_inverter``) beside the pin, in front of the trunk's root,
  and the trunk's parity counts it. A root at the pin point steps 8 um
  inward.
- From ``35d1519`` on (the second part below), ``flow/eco.tcl``: a clock or
  skew pass that gains nothing hands the database before it to a timing
  pass, instead of ending the loop.

First part, at 5a6051f
----------------------

``make final`` started at 05:40 UTC on 2026-12-24 and stopped in the trim
stage after 6,804 s.

.. code-block:: text

   stage       r26 (s)   r27 (s)   figures
   synth           62        60
   floorplan        8         8
   pdn             17        21
   global         633       703    database byte for byte r26's
   place           95       134    database byte for byte r26's
   cts            283       375    database byte for byte trial t6's; setup +0.082 ns at ss,
                                   hold +0.353 / +0.163 / +0.059 ns
   route        3,786     3,826    global route 204 gcells of overflow (r26: 188); before repair
                                   -0.419 ns on 34 endpoints (r26: -0.139 on 25), after repair
                                   -0.001 ns; 82 and 6 nets in two antenna rounds, none left;
                                   setup -0.177 ns on 1 endpoint, hold +0.355 / +0.140 / +0.052 ns
   eco          3,338     1,623    pass 1 (skew) gained nothing, and the loop ended: the route
                                   stage's database kept, 16 failing endpoints, skew 0.668 ns
   trim           874    failed    trim_buffer36 placed 9.22 um from its planned point, over the
                                   stage's limit of 8.16 um

The route stage's worst path before repair, into ``ctx_lo_din[7]``, starts
at a register whose region got a clkbuf_2 in the clock-tree stage's balance
loop. That loop ran eight rounds (r26: seven) and placed 79 delay cells
(r26: 55), since its latest region rose from 2.746 to 2.795 ns at ss.

The skew pass read the regions at 2.366 to 3.034 ns at ss. The latest pin,
``u_packer0.g_entry[105].entry[0]``, is the only register on the clock gate
clone ``u_packer0.g_entry[105].u_gate.u_cell_clone4``. The clone stands
20 um from the register, but the routed net carries 0.111 pF, and the clone
takes 0.690 ns at ss into it. In r26 the same net carried 0.019 pF with 11
antenna diodes and took 0.399 ns. The skew pass balanced 111 regions
towards that one pin and left the spread at 0.670 ns. So the pass gained
nothing, and the loop as written then ended before any timing pass.

Second part, at 35d1519
-----------------------

``make final`` ran again in the same clone at ``35d1519``. Every stage up to
the route stage was skipped by its checksum. It started at 07:58 UTC and
stopped in the trim stage after 3,689 s.

.. code-block:: text

   eco: routed database, failing 16 slews 127 loads 0 clocks 0 markers 0 antennas 0 skew 0.668
   eco: after pass 1 (skew), failing 1 slews 7 loads 0 clocks 0 markers 0 antennas 0 skew 0.670
   eco: pass 1 (skew) gained nothing; the database before it goes on to the next pass
   eco: after pass 2 (timing), failing 0 slews 7 loads 0 clocks 0 markers 0 antennas 0 skew 0.658
   eco: after pass 3 (timing), failing 0 slews 7 loads 0 clocks 0 markers 0 antennas 0 skew 0.668
   eco: kept build/flow/eco/pass2, failing 0 slews 7 loads 0 clocks 0 markers 0 antennas 0 skew 0.658
   corner  check   wns (ns)   tns (ns)  failing
   slow    setup     0.075      0.000        0
   slow    hold      0.360      0.000        0
   typ     hold      0.136      0.000        0
   fast    hold      0.050      0.000        0

The eco stage took 3,431 s. The kept database meets setup and hold at every
corner on the flow's extraction. Its core_clk spread (0.658 ns at ss) is
still over the specification's 0.6 ns, because of the detoured clone net.
The trim stage listed that net among its two clock nets with a slow pin at
tt, and placed its 11 buffers (largest move 7.04 um). Its detailed route
then stopped with DRT-1231 (no access point for
``u_packer0.g_entry[85].stored[10]``'s RESET_B). The trim stage has no
second routing session for such pins, as the eco stage has.

Finding H1 on r27's databases
-----------------------------

The lane report (``scripts/lane_report.sh`` with each database's own
parasitics at ss, tt and ff) passed on the route stage's and on the eco
stage's database. Slack as constrained minus slack at the pins, in ns:

.. code-block:: text

   database   corner  lanes setup      lanes hold       eg_ready setup / hold   AHB-Lite setup / hold
   route      ss      -                -                -0.004 / -0.019         -0.007 / -0.012
              tt      -                -                -0.002 / -0.012         -0.003 / -0.007
              ff      -                -                -0.002 / -0.008         -0.001 / -0.005
   eco        ss      -0.002           -0.006..-0.008   -0.004 / -0.019         -0.007 / -0.012
              tt      -                -                -0.002 / -0.012         -0.003 / -0.007
              ff      -                -                -0.002 / -0.008         -0.001 / -0.005
   both: agreement 4 of 4 lanes within 0.030, other inputs 2 of 2 groups within 0.030, at ss, tt and ff

So with the pin inverter, ``eg_ready``'s hold agrees with its hold at the
pins within 0.03 ns at every corner, against 0.091 ns at ss in release 1.2.
These are not final-database figures, and sign-off did not run on r27.

What is left
------------

- The trim stage needs the eco stage's handling of DRT-1231: route the
  pins' nets again from their global routes in a further session.
- The eco skew pass balances to the latest pin, and one detoured gate net
  set that pin here. It should leave out pins whose nets the trim stage
  routes again, or route those nets before it balances.
- Then ``make final``, ``make signoff SIGNOFF_ARGS=--record`` and the
  release runs, as for r26, from a clean checkout of the commit with both
  fixes.

A local ``.ci/run`` of ``296a131`` (a fresh clone, an empty HOME and only
PATH set, signoff 1.6d) ran at nice 19 beside r27's eco stage and exited 0
after 1,132 s.
