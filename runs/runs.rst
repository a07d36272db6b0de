Runs
====

Each row is one run of the flow or of synthesis alone. A release run is
marked with its release: release 1.0 is commit ``15508f0``, signed off by
r21, release 1.1 is commit ``fd8b29d``, signed off by r25, release 1.2
is commit ``36154e0``, signed off by r26, release 1.3 was built by r34,
which is not signed off (core_clk insertion, runs/r34_run.rst; its layout
also breaks the antenna rules on three nets, runs/r36_run.rst), and release
1.4 was built by r37, which is not signed off (core_clk insertion and skew,
runs/r37_run.rst). Slack is at
ss_100C_1v60 for setup (worst of ``core_clk``, ``hclk`` and the lane clocks,
with the clock named) and at ff_n40C_1v95 for hold, with 5% derates and the
specification's uncertainty. Before the clock tree, clocks are ideal. Cells
count every instance of the synthesized netlist, macros included. Figures that
involve the SRAMs rest on their typical Liberty with a 10% derate and are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area
     - record
   * - r01
     - f3978a8
     - synthesis
     -
     -
     -
     -
     -
     - 55,252 (256 channels), 32,887 (128)
     - 0.652 mm2 cells at 256
     - r01_trial_synthesis.rst
   * - r02
     - b030d3d
     - placement
     - -2.543 (lane_clk3), -0.665 (core_clk)
     - -1141.0
     - not repaired
     - 50 gcells (trial route)
     -
     - 36,360
     - 48% of 6.427 mm2
     - r02_first_placement.rst
   * - r03
     - c60ed6b
     - placement
     - +0.306 (lanes), +1.122 (core_clk)
     - 0
     - +0.114
     -
     -
     - 36,286
     - 47.6% of 6.444 mm2
     - r03_placement_scan_by_domain.rst
   * - r05
     - bae83cf
     - placement
     - +0.306 (lanes), +0.887 (core_clk)
     - 0
     - +0.115
     -
     -
     - 36,153
     - see record
     - r05_placement.rst
   * - r06
     - 6dfcf0c
     - global route (trial, density 0.40)
     - +0.159 after the tree
     - 0
     - +0.054 after the tree
     - 1,787 gcells
     -
     - 36,153
     -
     - r06_density_trial.rst
   * - r07
     - 058dd13 to cc4ce8a
     - detailed route (three attempts on one placement)
     - +0.175 at global route
     - 0
     - +0.056 at global route
     - 599 gcells, then 527 with 50 rounds
     - 7 markers (second attempt), 0 (third)
     - 36,153
     - 48% of 6.427 mm2 after placement
     - r07_route.rst
   * - r07 final
     - cc4ce8a (route), fd09d79 (final stage), 250d9b9 (sign-off configuration)
     - whole sign-off run, SIGNOFF FAIL
     - -3.254 (core_clk), extracted by sign-off
     - -3,444 (func, ss)
     - -0.065 (func, ff); -2.869 (shift, ss)
     - 527 gcells at global route
     - 0 router markers, 0 antenna; LVS 11 of 11
     - 36,153
     - 47.7% of 6.427 mm2 (cells and macros)
     - r07_signoff.rst
   * - r09
     - c1af734
     - clock tree (routing when recorded)
     - -0.964 (egress outputs) after the tree; core_clk +0.806 after placement
     - -31.8 after the tree
     - -1.551 after the tree (three scan_in chain heads)
     -
     -
     - 36,153
     - 48% of 6.427 mm2 after placement
     - README status
   * - r10
     - 294f7b5
     - detailed route, stopped (superseded by r11)
     - -0.932 after the tree (egress outputs); -0.826 at global route
     - -34.4 after the tree
     - -1.616 after the tree (three scan_in chain heads, ss)
     -
     -
     - 36,156
     - 48% of 6.427 mm2 after placement
     - r11_run.rst (its first stages)
   * - r11
     - 284bd44 (placement) to ff53399 (eco, final); sign-off configuration ff53399
     - whole sign-off run, SIGNOFF FAIL (clocks and electrical open, the rest on stale pending rows)
     - -0.131 (core_clk, one endpoint), extracted by sign-off; +0.167 on the flow's extraction
     - -0.131
     - +0.009 (func and shift, ff) in sign-off
     - 640 gcells after global route (r07: 527); 0 antenna violations after three rounds
     - 0 router markers, DRC clean, LVS 11 of 11
     - 36,156
     - 49.6% of 6.427 mm2 as routed (sign-off's count)
     - r11_run.rst
   * - r12
     - 2e224e4, clean checkout
     - whole run, ``make signoff`` exit 0; SIGNOFF OPEN (slack, clocks and electrical open, every miss pending)
     - -0.131 (core_clk, one endpoint), extracted by sign-off; +0.167 on the flow's extraction
     - -0.131
     - +0.009 (func and shift, ff) in sign-off
     - 640 gcells after global route; 0 antenna violations after three rounds
     - 0 router markers, DRC clean, LVS 11 of 11
     - 36,156
     - 49.6% of 6.427 mm2 as routed (sign-off's count)
     - r12_run.rst
   * - r13
     - c21a84b, clean checkout
     - eco stage, stopped (its routed database equals r12's)
     - as r12 up to the route stage
     -
     -
     - as r12
     -
     - 36,156
     -
     - r13_eco.rst
   * - r15
     - 9416ff9, clean checkout
     - whole run, ``make signoff`` exit 2; SIGNOFF FAIL (hold at tt and ff not listed; slack, clocks and electrical otherwise open); eco stage repaired and routed for the first time
     - -0.180 (core_clk, 32 endpoints), extracted by sign-off; +0.091 on the flow's extraction
     - -2.137
     - -0.069 (tt), -0.064 (ff), func and shift, in sign-off
     - 505 gcells after global route; 0 antenna violations after three rounds, and after two more in the eco stage
     - 0 router markers, DRC clean, LVS 11 of 11
     - 36,156
     - 49.8% of 6.427 mm2 as routed (sign-off's count)
     - r15_run.rst
   * - r16
     - acbb8ec
     - clock-tree stage and global route (trial of the floorplan tree on r15's placement)
     - +0.001 (core_clk) after repair on global routes; +0.068 (egress) at placement
     - 0
     - +0.058 (ff), +0.174 (tt)
     - 224 gcells (default rule on the tree)
     -
     - 36,156
     -
     - r16_clock_tree_trial.rst
   * - r17
     - 2f00eba
     - eco loop, final stage and whole ``signoff`` on r15's routed database; setup and hold met in sign-off, clocks and electrical open
     - met in sign-off (ss, tt, ff, both modes); +0.073 on the flow's extraction
     - 0
     - met in sign-off; +0.097 (tt), +0.052 (ff) in the flow
     - (r15's)
     - 0 router markers, 0 antenna violations
     - 36,156
     -
     - r17_eco_loop.rst
   * - r18
     - 9ac2f75
     - route (clean checkout, ``make route``)
     - -0.214 (core_clk, 3 endpoints), routed
     - -0.361
     - +0.017 (ff), +0.071 (tt), routed
     - 590 gcells after global route
     - 0 router markers, 1 antenna violation left to the eco stage
     - 36,156
     -
     - r18_route.rst
   * - r19
     - 79a238b
     - route (clean checkout, ``make signoff``, eco stage running)
     - -0.067 (core_clk, 34 endpoints), routed
     - -0.984
     - +0.012 (ff), +0.091 (tt), routed
     - 190 gcells after global route
     - 0 router markers, 0 antenna violations
     - 36,156
     -
     - r19_run.rst
   * - r20
     - b8d6cf6
     - sign-off (clean export, ``make signoff``)
     - +0.056 (core_clk output eg_chan[3]), +0.132 internal, sign-off
     - 0
     - +0.056 (ff), +0.161 (tt), sign-off
     - 190 gcells after global route
     - DRC clean, 0 router markers, 0 antenna violations
     - 36,146
     - 50.0% utilization (cells and macros)
     - r20_run.rst
   * - r21, release 1.0
     - 1aeddbc
     - sign-off (r20's stages to eco, then trim, final, ``make signoff``); SIGNOFF PASS
     - +0.056 (core_clk output eg_chan[3]), +0.132 internal, sign-off
     - 0
     - +0.056 (ff), +0.161 (tt), sign-off
     - 190 gcells after global route (r20)
     - DRC clean, 0 router markers, 0 antenna violations
     - 36,146
     - 50.0% utilization (cells and macros)
     - r21_trim.rst
   * - r22
     - 03449e1, clean checkout
     - whole ``make signoff``, SIGNOFF PASS (29 passed, lock included); every stage equal to r20's and r21's; every project check passed, exit 0
     - +0.060 (egress), flow, final; -0.067 (34 endpoints) at the route stage
     - 0
     - +0.059 (ff), +0.165 (tt), flow, final
     - 190 gcells after global route
     - 0 router markers, 0 antenna violations
     - 36,156 synthesized
     -
     - r22_run.rst
   * - r23, first release 1.1 build, replaced by r24
     - a65ad95, clean checkout; second half at d762a77
     - eco stage (first half); its constraints failed sign-off's early check in CI
     - +0.053, flow, eco stage; -0.093 (18 endpoints) at the route stage
     - 0
     - +0.069 (ff), flow, eco stage
     - 188 gcells after global route
     - 0 router markers, 1 antenna violation left by the route stage
     -
     -
     - r23_run.rst
   * - r24, release 1.1 build, lost
     - 5f63f9c, clean checkout; trim at bc6482e
     - eco stage (every database byte for byte r23's); build folder lost with its machine during the trim stage
     - +0.053, flow, eco stage; -0.093 (18 endpoints) at the route stage
     - 0
     - +0.069 (ff), flow, eco stage
     - 188 gcells after global route
     - 0 router markers, 1 antenna violation left by the route stage
     -
     -
     - r24_run.rst
   * - r25, release 1.1
     - d25b352, clean checkout; ``--release`` and ``make signoff`` again at fd8b29d (SIGNOFF PASS, 30 passed)
     - whole run: ``make final``, then ``make signoff`` with ``--record``, SIGNOFF PASS (29 passed, lock included); every project check passed, exit 0
     - +0.048 (core_clk output eg_data[7]), +0.061 internal, sign-off; -0.093 (18 endpoints) at the route stage
     - 0
     - +0.066 (ff), +0.174 (tt), sign-off
     - 188 gcells after global route
     - DRC clean, 0 router markers, 0 antenna violations
     - 36,146
     - 50.0% utilization (cells and macros)
     - r25_run.rst
   * - pin-clock trials t1 to t4
     - 2e5de03 (uncommitted variants of flow/cts.tcl on r25's placement; t3 on r25's final database)
     - clock-tree stage, and global route of t1 before repair; t3: lane report, sdc and constrained, views and their checks
     - t1 -0.131 (17 endpoints) at global route before repair, against r25's -0.139 (30)
     -
     -
     -
     -
     -
     -
     - pin_clock_trials.rst
   * - r26, release 1.2
     - 2e5de03, clean checkout; ``make signoff`` at 1b2d181; ``--release`` and ``make signoff`` again at 36154e0 (SIGNOFF PASS, 30 passed)
     - whole run: ``make final``, then ``make signoff`` with ``--record``, SIGNOFF PASS (29 passed, lock included); every project check passed, exit 0
     - +0.060 (core_clk output eg_data[7]), +0.170 internal, sign-off; -0.120 (59 endpoints) at the route stage
     - 0
     - +0.062 (ff), +0.169 (tt), sign-off
     - 188 gcells after global route
     - DRC clean, 0 router markers, 0 antenna violations
     - 36,146
     - 50.0% utilization (cells and macros)
     - r26_run.rst
   * - pin-clock trials t5 and t6
     - f136e85 with uncommitted changes to the clock-tree stage, on r26's placement (t6's form was committed as 5a6051f)
     - clock-tree stage
     - +0.077 (t5), +0.082 (t6) at the clock-tree stage, against r26's +0.068
     - 0
     - +0.059 (ff), both
     -
     -
     -
     -
     - pin_clock_trials.rst
   * - r27
     - 5a6051f, clean checkout; eco stage onward again at 35d1519
     - trim stage, which stopped twice (a buffer 9.22 um from its planned point; DRT-1231); no sign-off
     - +0.075 at the eco stage (flow extraction); -0.177 (1 endpoint) at the route stage
     - 0
     - +0.050 (ff), +0.136 (tt), flow
     - 204 gcells after global route
     - 0 router markers, 0 antenna violations at the eco stage
     - 36,146
     -
     - r27_run.rst
   * - r28
     - 6e9bcd8, clean checkout (RTL of 0c7eb8b)
     - route stage, stopped: egress outputs 0.449 ns late at the clock-tree stage; no sign-off
     - -0.449 at the clock-tree stage (eg_status[1]); -0.869 on 1,993 endpoints after global route, before repair
     - -14.012 at the clock-tree stage
     - +0.050 (ff) at the clock-tree stage
     -
     -
     - 38,526
     -
     - r28_run.rst
   * - clock-tree trials t7 and t8
     - 6e9bcd8 on r28's placement; t7 with release 1.2's clock_tree.tcl, t8 with the egress lead of 053804b
     - clock-tree stage
     - -0.28 (t7, eg_status[1]); -0.12 (t8, into u_packer1.rmw_end_status[0]), egress outputs 0.00
     -
     -
     -
     -
     - 38,526
     -
     - r28_run.rst
   * - r29
     - 053804b, r28's stages through placement
     - route stage, stopped for the shallower tree of trial t9; no sign-off
     - -0.120 at the clock-tree stage (7 endpoints); -0.982 on 2,009 endpoints after global route, before repair
     - -0.135 at the clock-tree stage
     - +0.050 (ff) at the clock-tree stage
     -
     -
     - 38,526
     -
     - r29_run.rst
   * - clock-tree trial t9
     - 6f51551 with trunk groups of 0.36 pF (3f60875's form), on r28's placement
     - clock-tree stage
     - 0.000 (none failing); regions 2.285 to 2.864 ns at ss
     - 0
     - -0.116 (ff, 1 endpoint, u_egress.skid_valid)
     -
     -
     - 38,526
     -
     - r29_run.rst
   * - r30
     - 3f60875, r28's stages through placement
     - eco stage, pass 3, when the session ended; no trim, final stage or sign-off
     - 17 failing endpoints after eco pass 2 (flow extraction); -0.302 on 95 endpoints at the route stage
     -
     - +0.059 (ff), +0.125 (tt), flow, after eco pass 2
     - 218 gcells after global route
     - 0 router markers, 0 antenna violations at the route stage
     - 38,526
     -
     - r30_run.rst
   * - clock-tree trials t10, t11 and t12
     - d39ba86 on r30's placement; t10 with egress_lead 0.25, t11 with a clkinv_4 egress region driver, t12 with a clkinv_2
     - clock-tree stage
     - 0.000 in each; egress registers at 2.564 (t10), 2.343 (t11) and 2.473 ns (t12) at ss; egress outputs 0.00 ns in t10
     - 0
     - +0.051 (ff)
     -
     -
     - 38,526
     -
     - r31_run.rst
   * - r31
     - 343072c (3624c7c from the route stage on), r30's stages through placement
     - route stage, stopped; no sign-off
     - 0.000 at the clock-tree stage; -0.881 on 2,175 endpoints after global route, before repair
     - 0 at the clock-tree stage
     - +0.051 (ff) at the clock-tree stage
     - 207 gcells after global route
     -
     - 38,526
     -
     - r31_run.rst
   * - r32
     - dd4d9a9, r30's stages through global placement
     - route stage, stopped; no sign-off
     - 0.000 at the clock-tree stage
     - 0 at the clock-tree stage
     - +0.051 (ff) at the clock-tree stage
     -
     -
     - 38,526
     -
     - r31_run.rst
   * - r33
     - 3e3f61b (6a29e4b from the route stage, d56844d from the trim stage), r30's stages through global placement
     - whole run and sign-off: SIGNOFF FAIL on goals (die 6,570,400 um2 over 6,540,000) and the four-state check (scan_out); no release
     - +0.045 (sign-off); +0.046 on the flow's extraction
     - 0
     - +0.058 (ff, sign-off)
     - 214 gcells after global route
     - DRC and LVS pass; 0 router markers, 0 antenna violations
     - 38,526
     - 0.703 mm2 cells, die 6.570 mm2
     - r33_run.rst
   * - r34, first clock-tree stage
     - 162745c (6d5f9c1 from the global stage), every stage from synthesis
     - route stage, stopped
     - -0.138 on 54 endpoints (egress outputs) at the clock-tree stage; regions 2.982 to 3.317 ns at ss
     - -6.188
     - +0.055 (ff)
     -
     -
     - 38,526
     -
     - r34_run.rst
   * - clock-tree trials t13
     - 67c7bee on r34's placement; with trunk groups of 0.30 pF; with a group's top inverter given up for parity
     - clock-tree stage
     - -0.006 (67c7bee, as r34 built it), +0.001 (0.30 pF); regions after balancing 2.595 to 2.918, 2.474 to 2.898 and 2.447 to 2.907 ns at ss
     - -0.011 (67c7bee)
     - +0.055 (ff)
     -
     -
     - 38,526
     -
     - r34_run.rst
   * - r34
     - 162745c, brought to 6d5f9c1 (global stage), 67c7bee (clock-tree stage on), d097794 (trim stage on); sign-off at 22a2436
     - whole run and sign-off: SIGNOFF PASS, every project check but core_clk insertion (3.095 ns at ss, pending); release 1.3, not signed off
     - +0.092 (sign-off); +0.092 on the flow's extraction
     - 0
     - +0.059 (ff, sign-off)
     - 127 gcells after global route
     - DRC and LVS pass; 0 router markers, 0 antenna violations by the flow's and sign-off's checks; a GDS built from 42e952d's files has three nets over met3 limits measured on the layout (r36_run.rst)
     - 38,526
     - 0.704 mm2 cells, die 6.537 mm2
     - r34_run.rst
   * - r36, route stages 1 to 3
     - da39b27 (the cell lef's diode without gate area), every stage from synthesis; aa59182 and 5210895 from the route stage
     - route stage, stopped: 122 antenna violations after the first detailed route (48 SRAM data inputs on met4); EST-0104; RSZ-3006
     - clock tree as r34's (regions 2.595 to 2.918 ns at ss)
     -
     -
     -
     -
     - 38,526
     -
     - r36_run.rst
   * - r36
     - da39b27, brought to 0bc6b49 from the route stage (macro input buffers); sign-off at 0bc6b49
     - whole run and sign-off: SIGNOFF FAIL (slack, electrical, record); GDS antenna check passes; not a release
     - -0.017 (sign-off), -0.013 on the flow's extraction (eco pass 3 crashed); core_clk insertion 3.160, skew 0.614 ns at ss
     - -0.017
     - +0.034 (ff, sign-off)
     -
     - DRC and LVS pass; 0 router markers; 0 antenna violations by the flow's, sign-off's and the GDS check; 14 pins at 0.770 ns at ss on one net
     - 38,526 synthesized, 316 macro input buffers
     - 0.709 mm2 cells, die 6.537 mm2
     - r36_run.rst
   * - trim trial t15
     - 9965f23 on r36's eco database, four threads
     - trim stage
     - -0.013 (flow)
     - -0.013
     - +0.036 (ff, flow)
     -
     - 0 router markers, 0 antenna violations, no pin over 0.75 ns
     -
     -
     - r36_run.rst
   * - trim trial t16
     - 17711ce's trim stage in its first form on r36's eco database, four threads
     - trim stage
     - +0.036 (flow)
     - 0
     - +0.036 (ff, flow)
     -
     - 0 router markers, 0 antenna violations, no pin over 0.75 ns
     -
     -
     - r37_run.rst
   * - trim probe t17
     - region driver resizing on r36's eco database (not committed)
     - trim stage's first part
     - core_clk spread 0.614 ns at ss, no resize lowered it
     -
     -
     -
     -
     -
     -
     - r37_run.rst
   * - eco trial t18
     - r36's eco pass 3 with repair_timing -skip_buffer_removal (not committed)
     - repair session, stopped: signal 11 in SizeUpMove (the global router's callback)
     -
     -
     -
     -
     -
     -
     -
     - r37_run.rst
   * - r37
     - r36's stages to eco (0bc6b49); trim and final at 17711ce; sign-off at 003c4ec
     - whole sign-off: SIGNOFF PASS, every project check but core_clk insertion (3.159 ns) and skew (0.614 ns) at ss, both pending; release 1.4 (4240b8c; signoff run --release passed 30 checks), not signed off
     - +0.033 (sign-off), +0.036 on the flow's extraction; core_clk insertion 3.159, skew 0.614 ns at ss
     - 0
     - +0.034 (ff, sign-off)
     -
     - DRC and LVS pass; 0 router markers; 0 antenna violations by the flow's, sign-off's and the GDS check (0 of 1,546 nets); no pin over 0.75 ns
     - 38,526 synthesized, 316 macro input buffers
     - 0.709 mm2 cells, die 6.537 mm2
     - r37_run.rst

Function checks, through ``signoff --only``:

.. list-table::
   :header-rows: 1

   * - check
     - commit
     - result
   * - design, bench
     - 86e9963
     - 14 of 14 and 20 of 20 items; twelve runs; ``bench_slot_rate_msps`` 68.65
   * - mutants
     - 03f74a4
     - 26 of 30 over all modules (26 needed) and 19 of 20 in control logic
       (14 needed); 820 s on six threads
   * - coverage
     - b3e2735
     - lines 99.3% (740 of 745), branches 98.3% (289 of 294)
   * - design, bench
     - 8849ab6
     - 14 of 14 items; twelve runs, four from all ones and three from random
       values, 22.2 s (runs/bench_weaknesses.rst)
   * - mutants
     - 8849ab6
     - 28 of 30 over all modules and 20 of 20 in control logic; 1,203 s on
       two threads
   * - coverage
     - 8849ab6
     - lines 744 of 747, branches 293 of 295

The five survivors at ``03f74a4`` (four of the 30 drawn over all modules and
one of the 20 in control logic) are a lost reset on
``u_engine1.s1_valid``, on the first stage of lane 0's write-pointer
synchronizer, on a packer entry's stored bit and on ``u_lane_rx1.wr_valid``,
and one abort-detection variant in ``hdlc_destuff`` that acts only when seven
ones are carried into a byte, while the channel is already hunting. Each of the
lost resets has an input held at 0 for at least two clock edges inside reset,
so no test at the ports has been found that shows it. The uncovered lines are
a core reset that lands while an AHB transfer is being issued, the
``scan_mode`` paths of ``lane_fifo`` and ``reset_sync``, a default case arm of
``reg_file`` and one branch of the command-wait counter.
