r28: the receive mend, stopped in the route stage
=================================================

Run r28 builds the RTL of ``0c7eb8b`` (the bits of a closing flag never form a
byte, a flag opened by a stuffed zero, up to two bytes an update) with the
flow of ``6e9bcd8`` (the trim stage's DRT-1231 sessions), in one build folder
from a clean clone of ``6e9bcd8``, on twelve threads. It was stopped in the
route stage, because its clock tree put the egress outputs 0.449 ns late, and
no sign-off ran. Release 1.2 (r26) stays the signed-off release.

.. code-block:: text

   stage       r27 (s)   r28 (s)   figures
   synth           60        61    38,526 cells (36,146 in release 1.2)
   floorplan        8         8
   pdn             21        15
   global         703       696
   place          134       116    core_clk +0.022 ns at ss on a trial of the same RTL
                                   before a rename (-0.124 ns before MAX_LEN less one
                                   was registered)
   cts            375       494    setup -0.449 ns on 57 endpoints at ss (egress outputs),
                                   hold +0.184 / +0.089 / +0.050 ns
   route            -    stopped   after global route, before repair: -0.869 ns on 1,993
                                   endpoints (r27: -0.419 ns on 34)

The clock-tree stage built 306 sink regions (291 before) and 69 trunk
inverters with 3 parity inverters. The regions came out at 1.622 to 3.227 ns
at ss before balancing (r27: up to 2.795 ns), and eight balance rounds with
323 delay cells left them at 2.954 to 3.292 ns. The egress registers, which
the stage balances with the regions, sat at 3.261 to 3.267 ns, and the egress
outputs then need the clock by about 2.8 ns.

.. code-block:: text

   256 clock gates with 1568 clones
   330 register leaves, 4 egress leaves
   5 levels of trunk groups, 5 left for the routes from the pin
   306 sink regions, 69 trunk inverters, 3 parity inverters, core_clk_pin_inverter (clkinv_4) in front of clock_trunk68
   balance round 0: regions 1.622 to 3.227 ns at ss
   323 delay cells in front of the region drivers

The latest regions (``clock_region233`` at 914, 783 um) hang nine inverters
below the pin: the pin inverter, the root ``clock_trunk68``, ``clock_trunk65``,
``clock_parity2``, then ``clock_trunk62`` (2,080, 1,667 um), ``clock_trunk60``
(2,217, 922 um), ``clock_trunk56``, ``clock_trunk44`` and ``clock_trunk3``.
The hop from ``clock_trunk62`` down to ``clock_trunk60`` runs 745 um, and the
branch turns back west from there, since each group's driver sits at its
member nearest the pin. The regions' inputs arrive at 2.47 ns at ss.

The failing endpoints after global route are mostly the packer's table
entries. The worst, into ``u_packer1.g_entry[25].entry[3]``, starts at the
drain's read-address register (clock 3.220 ns), passes the S6 update, which
now takes up to two bytes in sequence, and ends at an entry whose gated clock
arrives at 2.647 ns. On placement estimates it met by 0.043 ns.

Two clock-tree trials ran on r28's placement, each in a build folder of its
own with r28's stages through placement:

.. code-block:: text

   trial  change                                          regions at ss        egress at ss   setup at ss
   t7     release 1.2's clock_tree.tcl (no pin inverter)   1.492 to 3.061 ns,   3.096-3.103    -0.28 ns (eg_status[1])
                                                          balanced to 3.128
   t8     egress registers balanced 0.45 ns ahead          as r28               2.725-2.732    -0.12 ns (S5 into the packer,
                                                                                               rmw_end_status); outputs 0.00 ns

For comparison, release 1.2's RTL with the flow of ``ec5a4f5`` was placed
and its clock-tree stage run on this machine (the clock-tree stage on three
threads, so not byte for byte a twelve-thread run). It built 291 regions with
3 groups left for the routes from the pin and 2 parity inverters, and its
regions came out at 1.736 to 2.746 ns at ss before balancing, as in r27. Its
latest regions (``clock_region4`` and its neighbours) take their input at
2.03 ns, against 2.47 ns in r28. On that tree the root feeds ``clock_trunk63``
and ``clock_trunk66`` with no parity inverter on the main branch, while r28's
main branch carries ``clock_parity2`` and one more group level. The grouping
of regions into trunk groups, not a single cell, makes the difference.

``053804b`` takes t8's egress lead into the flow, and run r29 continues from
t8's clock-tree stage (runs/r29_run.rst). The regions' depth itself, about
0.4 ns over release 1.2's, is not mended: the core_clk insertion target of
3.0 ns is missed by this tree.

Function checks of the RTL
--------------------------

A local ``make ci`` of ``6e9bcd8`` (fresh clone, empty HOME, only PATH set,
nice 19 beside r28) exited 0 after 1,295 s:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        20 of 20 items passed, 482 s
   PASS  coverage     lines 99.173 % (839 of 846), branches 99.118 % (337 of 340)
   PASS  mutants      all 28 of 30 caught, control 19 of 20 caught
   hdlc_check: PASS (300 streams, 15,026 frames)
   test_hdlc_check: PASS (greedy_byte and prefix_six fail as they must)
   hunt_proof: PASS
   pending_check self-test: PASS (14 cases)
   fourstate: PASS

The control-logic survivor was the packer's release hint stuck at 1
(``rtl/packer.sv``, ``releasing``). ``053804b`` adds a phase to the capacity
run that catches it: a frame on a channel whose lane then stops must leave
within 2 us while lane 1 keeps a slot in every core cycle. It leaves after
340 ns on the RTL, and a copy of the packer with the hint stuck at 1 fails the
run ("frame not on the stream 2 us after its closing flag, with lane 1 still
running"). The sign-off mutant check has not run again on that bench.

Before the mend, the bench's three new phases failed on the RTL of
``295a513`` (release 1.2's receive logic):

.. code-block:: text

   misaligned frames: 132 frames as expected, 128 wrong, 0 not expected, 40 missing; FRAMES_LOST 40
   two-bit slices: 93 frames as expected, 1 wrong, 3145 not expected, 38 missing; FRAMES_LOST 377 384
   flags on a stuffed zero: 0 frames as expected, 26 wrong (good frames with status 3)

and they pass on ``0c7eb8b`` and later.
