r33: the receive mend with the egress registers' own region and port path
==========================================================================

Run r33 is a clean checkout of ``3e3f61b`` on twelve threads in
``/var/cache/jojoba/build/r33``, with r30's stages through global placement
copied in and skipped by their checksums (their inputs are the same at
``3e3f61b``). Its checkout was brought to ``6a29e4b`` during the route
stage; that commit changes only the eco stage's script and documents, so no
earlier stage's inputs change. ``make final`` started at 03:18 UTC on
2026-12-25.

.. code-block:: text

   stage       r33 (s)   figures
   synth       (r30's)   38,526 cells
   floorplan   (r30's)
   pdn         (r30's)
   global      (r30's)
   place            99   44 lane capture flops with delay cells, 50 egress registers at drive 4,
                         48 buffers between them and their port buffers removed
   cts             402   regions 2.086 to 2.833 ns at ss before balancing, 2.346 to 2.879 ns
                         after; egress registers 2.340 to 2.346 ns at ss and 1.050 to 1.053
                         ns at ff; setup 0.000 ns at ss, none failing; hold +0.051 ns at ff

Read on the clock-tree database in a session of its own (placement
estimates, slow corner): every egress register's ``Q`` drives only its port
buffer and its buf_2, and the worst egress output is +0.608 ns
(``eg_data[7]``: clock 2.346, clk-to-Q 0.976, port buffer 0.303 ns), where
r32's tree, with the same clock, had the extra buffer on every output. The
worst path from ``eg_ready`` is +0.31 ns (``eg_data[28]``).

The route and eco stages, from the flow's own extraction at each corner:

.. code-block:: text

   stage       r33 (s)   figures
   route         4,545   global route 214 gcells of overflow (r30: 218); before repair -1.058 ns
                         on 2,190 endpoints (u_packer1.rmw_end_status[0]), after repair -0.196 ns
                         on 5; 123 and 10 nets in two antenna rounds, none left, 0 router
                         markers; setup -0.197 ns on 46 endpoints (r30: -0.302 on 95), hold
                         +0.246 / +0.124 / +0.055 ns at ss / tt / ff
   eco           3,726   see below

   eco: routed database, failing 63 slews 89 loads 0 clocks 0 markers 0 antennas 0 skew 0.779
   eco: core_clk regions 2.311 to 3.090 ns at ss, goal 0.450
   eco: egress outputs 0.631 ns of setup slack at ss
   eco: clock_region299 at 2.311 to 2.321 ns, add clkbuf_2 (0.30 ns)
   eco: 50 regions balanced
   eco: after pass 1 (skew), failing 83 slews 1 loads 0 clocks 0 markers 0 antennas 0 skew 0.619
   eco: after pass 2 (timing), failing 2 slews 1 loads 0 clocks 0 markers 0 antennas 0 skew 0.620
   eco: pass 3 session 1 failed (), see build/flow/eco/pass3.repair1.log
   eco: kept build/flow/eco/pass2, failing 2 slews 1 loads 0 clocks 0 markers 0 antennas 0 skew 0.620

The egress outputs' +0.631 ns on the routed database, against +0.199 ns on
r30's, is the port path of ``3e3f61b``: it let the skew pass give the egress
region a clkbuf_2, which moved it from 2.311 to 2.527 ns at ss. Read on pass
1's database in a session of its own, the regions spread from 2.473 ns
(``clock_region160``, which had no step that fit) to 3.093 ns; 20 of the 306
regions lie within 0.1 ns of the latest. The skew pass runs once in the
loop, so the spread stays at 0.620 ns, over the specification's 0.6 ns.

Pass 2 left one endpoint under 0 ns at ss, ``ctx_lo_din[4]`` at -0.018 ns
(hold +0.058 ns at ff). Pass 3's repair session crashed with signal 11 in
``repair_timing``'s first resize (``grt::GlobalRouter::addDirtyNet`` from
``odb::dbInst::swapMaster``, in the global router's incremental callback),
so the loop kept pass 2. The path to ``ctx_lo_din[4]`` starts with
``wire24364``, a clkdlybuf4s18_1 that repair had put on
``u_engine0.s5_stored[44]``'s Q net as a wire buffer (0.725 ns at ss). Which
repair made it was not traced; the eco stage keeps clkbuf_1, clkbuf_2, buf_1
and buf_2 out of repair, which would leave the delay cells among the
smallest buffers that repair_design can take.

The trim stage first stopped on its own check: two nets round
``u_slot_map2`` had the same planned point, and the second buffer's free
site was 8.84 um from it, over three rows. ``d56844d`` allows four rows and
swaps a repair delay cell on a failing setup path for a buf_4 in its own
footprint where hold stays met through it at every corner. On the eco
database, in a session of its own, that took setup through ``wire24364``
from -0.018 to +0.542 ns at ss, with hold through it at +0.357 ns. The
checkout was brought to ``d56844d``, and ``make final`` ran again from the
trim stage (every earlier stage skipped by its checksum).

Trim and final stages (flow extraction):

.. code-block:: text

   trim        1,444 s   wire24364 swapped (setup -0.018 to +0.542 ns through it, hold +0.357 ns);
                         6 buffers, 21 nets routed again in session 1; 0 pins over 0.75 ns,
                         0 clock pins over 0.15 ns at tt; setup +0.046 ns at ss, hold +0.250 /
                         +0.126 / +0.058 ns at ss / tt / ff
   final         270 s   the same slack

``make signoff SIGNOFF_ARGS=--record`` at ``d56844d`` in the same folder, with
two rows added to signoff/pending in the checkout (core_clk insertion and
skew, below), started at 06:39 UTC; every stage was skipped by its
checksum. It ended in SIGNOFF FAIL and exited 2:

.. code-block:: text

   PASS  design, size, structure, equiv, crossings, bench (20 of 20), placement, lvs (11 of 11),
         coverage, grid, antenna, power, corners, macros, ir, routing, constrained, clocks
         (40 of 40), exceptions, sdc, rtl, gatesim, drc, mutants, electrical, slack (48 of 48)
   FAIL  goals        2 of 3 items passed
         fail die_area_um2: 6.5704e+06 (at most 6.54e+06)
   figures: bench_slot_rate_msps=68.65 synth_cells=38516 die_area_um2=6.5704e+06
            core_area_um2=6.4602e+06 cell_area_um2=7.0273e+05 power_mw=124.8
            setup_slack_ns=0.044838 hold_slack_ns=0.058214
   SIGNOFF FAIL jojoba_hdlc (not signed off): 27 passed; failed: goals

The project's checks, in the same target:

.. code-block:: text

   floorplan check: PASS
   fourstate: 6185 control samples, 714 unknown       (all on scan_out after reset)
   fourstate: FAIL
   scan_shift: PASS (1,479 shift cycles)
   timing report at ss: core_clk insertion 3.082 <= 3.000 MISS, skew 0.620 <= 0.600 MISS,
     residual 0.544, egress setup +0.414, all paths setup +0.046 / hold +0.250; tt and ff PASS
   pending check: PASS, 2 missed targets, each in signoff/pending
   views: PASS; check_lef: PASS; lane report: PASS (eg_ready hold +0.0970 ns at ff as
     constrained, 0.0000 ns from the pins); liberty check: PASS

So r33 is not signed off, and there is no release from it. Its record
(runs/signoff.csv in the build folder) was not committed; the committed
record stays release 1.2's. Three faults of the flow, none of the RTL:

- The die: the floorplan sized the core from 46% utilization, and the
  receive logic of ``0c7eb8b`` (38,526 cells) made it 6,570,400 um2, over the
  specification's 6,540,000 um2; every run since r28 had it. ``b608a46`` keeps
  the outline of RTL freeze (761 rows of 6,750 sites), where the cells and
  macros take 46.3% of the core.
- The four-state check: chain 6 ended on ``u_packer1.r3_data[3]``, a flop
  without reset, so ``scan_out`` was unknown after reset. ``6eaaf7c`` ends
  every chain on a flop with a reset or set; in a scratch global stage on
  the new outline all eight chains end on reset flops.
- The clock targets (signoff/pending): insertion 3.082 ns and skew 0.620 ns
  at ss.

Both fixes change the floorplan stage's inputs, so the next run rebuilds
every stage from the floorplan on.
