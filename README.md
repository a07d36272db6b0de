# jojoba_hdlc

jojoba_hdlc is the receive channelized HDLC controller of an STS-12 transport
chip. Four telecom-bus lanes, each on its own forwarded 19.44 MHz clock, enter
on the west edge and carry up to 8,064 DS0 slots per 125 us frame. Two receive
engines on a 75 MHz core clock look up each slot's channel, update that
channel's HDLC state (flags, zero deletion, aborts, CRC-16 or CRC-32, length)
and pack its bytes into 32-bit words, which leave east on one valid/ready
stream. Configuration, slot maps and status are on an AHB-Lite slave on a
50 MHz fabric clock. The block is written in SystemVerilog and built flat in
sky130hd with ten sky130 SRAM macros, with 128 channels per engine.

![routed layout](doc/layout.png)

The routed block of run r15 (met2 to met4 only):
3.13 by 2.09 mm, ten SRAMs in three columns (slot maps west, context pairs in
the middle, packing buffers east), with the two packers' entry arrays between
the context and packing columns and the engines' logic in the channels.

## Targets and results

The figures come from run r15 (runs/r15_run.rst): `make signoff` from a clean
checkout of `9416ff9`, every stage from synthesis to GDS and the whole
`signoff` run. "Flow" figures are from the flow's own extraction and
scripts/timing_report.sh, "sign-off" figures from `signoff`. Every figure that
involves the SRAMs rests on their typical Liberty with a 10% derate and is an
estimate. The last run whose misses were all on the pending list is r12
(`2e224e4`, runs/r12_run.rst).

| target | specification | measured | from |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV | 75 MHz, 0.4 ns uncertainty | -0.180 ns, 32 endpoints (missed); +0.091 ns on the flow's extraction | r15, sign-off |
| egress outputs at ss | 8.7 ns outside the block | met (output_setup passes); +0.650 ns in the flow | r15 |
| hold, func and shift, every corner | not negative | -0.069 ns at tt (12 endpoints), -0.064 ns at ff (27 endpoints) (missed); -0.091 ns at ff in the flow | r15, sign-off |
| lane window, setup and hold | positive at both corners | +1.535 / +0.946 ns (ss), +2.214 / +0.912 ns (ff), worst lane | r15, flow |
| core_clk insertion and skew | about 2.5 ns, skew 0.6 ns | egress registers 1.54 ns, other registers up to 4.42 ns, SRAM clock pins 1.85 to 3.78 ns; skew 2.89 ns (ss), 1.13 ns (ff) (missed) | r15, flow |
| lane capture insertion and skew | 3.0 / 0.5 ns | 1.33 to 1.35 ns, 0.001 ns (ss) | r15, flow |
| hclk insertion | 3.5 ns | 0.81 ns (ss) | r15, flow |
| clock-pin transition at tt | 150 ps | 533.4 ps, 264 of 9,843 pins over (missed) | r15, sign-off |
| transition and load | 0.75 ns; pins' own load limits | 517 pins over at ss, worst 2.465 ns; 3 pins over their load limit (missed) | r15, sign-off |
| cells | about 34,000 planned | 36,156 synthesized | r15 |
| utilization | 46% | 46.0% at the floorplan, 49.8% as routed (cells and macros, sign-off's count) | r15 |
| outline | width 1.5 times height | core 3105.00 by 2069.92 um | runs/rtl_freeze.rst |
| macro area | at least 2,470,000 um2 | 2,470,081 um2 | r15 |
| slot rate per engine | at least 64.6 M slots/s | 68.65 M slots/s without loss | bench, `test=capacity` |
| scan | eight chains within 5% | eight chains of 1,229 to 1,230 flops; shift simulation passes on the final netlist | r15 |
| mutants | 26 of 30, 14 of 20 in control logic | passes (2 of 2 items) | r15, sign-off |
| coverage | 90% of lines and branches | passes (3 of 3 items) | r15, sign-off |
| routing, antennas | clean, met1 to met4 | 0 router markers, 0 antenna violations | r15, sign-off |
| static IR drop | 3% per rail | 0.04% (0.79 mV) on VPWR and VGND, with 123.6 mW in all | r15, sign-off |
| DRC, LVS | clean | DRC clean; LVS 11 of 11 items | r15, sign-off |

## Status

The block is not signed off. Run r15, `make signoff` from a clean checkout
of `9416ff9`, went from synthesis to GDS and through the whole `signoff` run
in 4 hours 24 minutes and ended in SIGNOFF FAIL: 25 checks passed, slack
failed on hold misses at tt and ff that were not on the pending list, and
clocks and electrical are open. The project's checks ran in the same target.
The pending list (signoff/pending, the project's own misses under keys
without a colon) now gives the figures of r17 below, where setup and hold
are met, and lists transition, load, clock-pin transition and core_clk skew.

Closed:
- The RTL (frozen at `bae83cf`, runs/rtl_freeze.rst) passes all twelve bench
  runs, coverage and the mutant check, and the final netlist is proved equal to
  the synthesized one and to the RTL (equiv, rtl) and passes structure and
  crossings (16 schemes, every crossing listed).
- `make signoff` rebuilds every result from a clean checkout and runs the
  whole `signoff` run and the project's checks (r12, r15). The stages repeat
  exactly at eight threads: r12's and r13's routed databases are the same
  file.
- Design, size, structure, equiv, antenna, grid, placement, bench, power,
  coverage, crossings, routing, macros, rtl, parasitics, corners, gatesim,
  LVS, IR drop, constrained, exceptions, sdc, mutants, DRC and goals pass in
  r15's whole run, and the egress outputs meet their pin budget.
- The floorplan and scan check, the four-state reset simulation, the scan
  shift simulation through all eight chains and the hand-off views pass on
  r15's final database.
- The eco stage now repairs and routes the routed block (r15): the router's
  DRT-1231 at met1 pins across its worker boundaries no longer occurs, and
  detailed routing and antenna repair end clean.

Work after r15, not yet through a whole run:
- The flow extracts every corner with the PDK's OpenRCX rules that sign-off
  uses (max RC at ss, nominal at tt, min RC at ff) and times tt from the clock
  tree on. On r15's final database it now reads setup -0.177 ns at ss and hold
  -0.063 ns at ff against sign-off's -0.180 and -0.064; the pattern rules had
  read +0.091 and -0.091 (runs/r17_eco_loop.rst).
- The eco stage is a loop of passes, each repaired, routed and extracted at
  every corner before the next judges it, ending when nothing fails or a pass
  gains nothing. In r17 (r15's routed database through the eco, final and
  whole `signoff` run of `2f00eba`) three passes left no failing endpoint, and
  sign-off found setup and hold met in both modes at ss, tt and ff (setup
  +0.069 ns, hold +0.050 ns). It ended in SIGNOFF FAIL only because the two
  slack rows of the pending list had no miss left: with the pending list of
  `ed5657f`, `signoff run --only slack,clocks,electrical` on r17's final
  database passes slack and gives OPEN for clocks and electrical. DRC, LVS
  and the other 22 checks passed, and so did the floorplan, four-state and
  scan shift checks. The loop took 3.5 hours on a shared
  machine, and its first pass's clock splits did not lower the number of
  slow clock drivers.
- A clock tree built from the floorplan (`flow/clock_tree.tcl`, Specification,
  Clock tree): a clkinv_16 trunk with regions merged by parity, clock gates
  cloned by cluster of their registers, a buffer at each SRAM clock pin and
  balancing delay cells. At placement it reads 2.40 to 2.77 ns at ss, skew
  0.37 ns at ss and 0.35 ns at ff, no clock pin over 150 ps at tt and egress
  outputs +0.068 ns; at global route 2.18 to 2.87 ns at ss with 224 gcells of
  overflow against r15's 505, and routed in detail without a router marker
  (runs/r16_clock_tree_trial.rst). The review of its plan is in
  doc/design_review.rst (C1 to C13).
- r18, a clean checkout of `9ac2f75` to the route stage, routed with hold met
  at every corner (+0.071 ns at tt, +0.017 ns at ff) with the scan order that
  keeps a clock gate's flops together, and 6,954 antenna diodes against
  7,197. The diodes sit on the packer's high-fanout buses, not on long nets
  (runs/r18_route.rst).

Open (figures from r17 where sign-off ran on it, else r15):
- Electrical: 140 pins over 0.75 ns of transition at ss (worst 1.647 ns at
  an antenna diode), 23 at tt (worst 1.035 ns at an SRAM data pin), none at
  ff; 1 pin over its load limit (r17).
- Clocks: clock-pin transition at tt up to 516.4 ps against 150 ps on 233 of
  9,843 pins (r17, the tree builder's tree).
- core_clk skew in the project's timing report: 3.102 ns at ss and 1.094 ns
  at ff (r17, the tree builder's tree with the eco stage's splits). The
  floorplan tree reads 2.05 to 2.88 ns at ss and 0.79 to 1.11 ns at ff once
  routed in detail, with no clock pin over 150 ps at tt (worst 130 ps), but
  has been through neither the eco stage nor sign-off
  (runs/r16_clock_tree_trial.rst).
- A whole run from a clean checkout with the floorplan tree and the eco loop
  has not finished. r19 (`make signoff` from a clean checkout; its stages read
  the files of `8063dfb`) routed with 0 router markers and 0 antenna
  violations, setup -0.067 ns at ss on 34 packer endpoints, hold met at every
  corner (+0.091 ns at tt, +0.012 ns at ff) and 190 gcells of overflow
  against r18's 590; its eco stage, the final stage and sign-off were still
  running when this was written (runs/r19_run.rst).
- The eco stage now trims the core_clk balance on the routed arrivals at ss
  (a skew pass ahead of the timing passes), judges clock-pin transition at tt
  directly, repairs transition and load with 20% margins, keeps the weakest
  buffers out of its repair and repairs antennas in two iterations. On the
  r16 trial's routed block its skew pass took the spread at ss from 0.607 to
  0.462 ns, and its second pass left no failing endpoint, 31 transition
  violations and 1 load violation in the flow's count. On that database,
  `signoff run --only slack,clocks,electrical` passed slack (48 of 48) and
  found no clock pin over 150 ps at tt (clocks failed only on its pending
  row, which had nothing left to cover), and the timing report passed every
  target with core_clk skew 0.485 ns at ss and 0.207 ns at ff. Electrical
  stayed open with 31 pins over at ss, the worst (2.58 ns at an SRAM data pin)
  behind a clkbuf_1 that the eco repair put in before the weakest buffers
  were kept out (runs/r19_run.rst). It is a trial on r15's placement, not a
  whole run.

Known weaknesses:
- The bench holds the design's assertions off (`$assertoff` on `dut`) until
  every clock has had two edges in reset, because a register that starts at 1
  is cleared only by its clock's first edge. With the twelve-run limit, four
  runs start from all ones and three from random values instead of zeros
  (runs/bench_weaknesses.rst). A run's own start overrides the starts that
  signoff's gatesim and mutant checks put ahead of it, and the bench's random
  runs all use Verilator's seed 1.
- Two mutants survive, and neither can reach the ports: a lost reset on one
  packer entry's stored bits, which the packer's clearing pass writes to zero
  at the first edge after release, before any register that reads the entry
  leaves reset (an argument, not a proof), and an abort-detection variant in
  `hdlc_destuff` that acts only on a run of seven ones, which only a hunting
  channel holds (proved by tests/mutants/hunt_proof.sh).
- Gate simulation has no timing. scripts/gate_sim.sh runs the workload and a
  core reset from all ones on a netlist in Verilator, with zero-delay PDK
  cells and the bench's own edge-triggered stand-ins for the PDK's sequential
  UDP tables (with the tables, every run failed on a clock-buffer race). The
  packer's assertion is not in the netlists. No SDF simulation at ss or ff was
  run: the bench does not compile in Icarus Verilog, Verilator reads no SDF,
  and the flow writes none.
- The lane window in the functional SDC is stated at the clock pin, while the
  clkbuf_4 driving cell set on each lane clock port adds 0.42 to 0.48 ns at
  ss ahead of the tree, so the constrained setup check at the lane inputs is
  about 0.4 ns optimistic and hold as much pessimistic. The lane report also
  gives the slack against the window at the pins with the driving cells
  taken out of both sides (doc/integration.rst).
- The Liberty views carry no derates and only the late clock-to-output, data
  inputs keep their driving cell (counted again at the chip level), the
  abstract LEF leaves a 9.675 um strip along the south edge unblocked, and the
  hand-off SDCs source the sign-off tool's `sdc.tcl` for `hresetn`. The
  Liberty check compares ss and ff only, not tt, resets other than `hresetn`
  or the scan ports.
- The core_reset runs use test mode (`scan_mode` high, all clocks stopped) to
  catch lost resets, so that part of the bench rests on the test-mode reset
  path.
- The eco stage's test for nets at the router's worker boundaries rests on
  six pins seen to fail (all sdfrtp_1 reset pins); it takes about 510 nets,
  and a further failure of the same kind is routed again in a later session
  of the stage, up to four sessions.
- Each eco pass still repairs on wire-load estimates for the nets that it
  creates, so a change is judged only by the next pass, after routing and
  extraction (r17: pass 2 met hold but left setup at -0.812 ns on its own
  extraction, which pass 3 repaired). A pass costs 40 to 65 minutes.
- The core_clk tree of the latest whole run (r15) comes from the tree
  builder, five to six clock buffers deep, and misses the specification's
  insertion and skew. The floorplan tree that replaces it balances regions
  in steps of the smallest delay cell (0.3 ns at ss), chooses its delay cells
  at ss on placement estimates, loads each clock gate's enable and test nets
  with about seven clone pins, and routes on the default rule, since the
  installed global router gave up a wide rule one net per restart; its
  gating checks were not read on their own (runs/r16_clock_tree_trial.rst).
- The chain-head delay cells for heads on hclk or a lane clock are counted
  from an estimate (hold time 0.45 ns, port path 0.3 ns, 0.95 ns per cell at
  ss); only the shift-mode timing of the whole sign-off run checks them.
- `make ci` is over its 20-minute aim. Run through `.ci/run` from a fresh
  clone of `22795c2` with an empty HOME, it passed in 1,556 s, of which global
  placement took 1,174 s (r15's took 924 s on a quiet machine); the machine
  was shared with the end of a sign-off run. The four-state checks run beside
  global placement, and the function checks (mutants 1,007 s) beside the
  layout job.

## Use

The project's test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/jojoba_hdlc.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, `signoff run --early` on the placed
database, the floorplan and scan check with its self-test, and the four-state
reset simulation with its self-test.

    make signoff

rebuilds the block from synthesis to GDS and runs the whole `signoff` run,
then the project's own checks on the final database: the floorplan and scan
check with routing required, the four-state reset simulation, the scan shift
simulation through every chain, the clock, lane, egress and utilization report
at both corners, the hand-off views, the lane report and the Liberty check. The project's checks run whatever the
sign-off verdict, and the target fails if `signoff` or any check fails (a
missed target of the timing report is printed as pending). It takes about four
and a half hours on eight threads (r15: route 6,942 s, eco 2,962 s,
sign-off 3,969 s).

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global`, `place`, `cts`, `route`, `eco`, `final` | flow stages; each reruns only when the content of its inputs has changed, and saves its database |
| `make bench` | the testbench through `signoff` |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan`, `make fourstate`, `make scan-shift` | the project's own checks, with `test-` targets (also for the lane report, the views, the Liberty check and gate simulation) that show them failing on bad inputs |
| `make reports` | clock insertion and skew, the lane report, egress slack and utilization on the final database, one corner a session; a missed target is printed as pending |
| `make views` | GDS, netlists with and without power pins, abstract LEF, Liberty and SPEF at ss, tt and ff (each corner in a session of its own), and the SDC of both modes, in `build/flow/views` |
| `make lane-report` | each lane's capture-flop insertion, data-minus-clock spread and window slack at ss, tt and ff; fails on a lane without positive slack |
| `make check-liberty` | the Liberty views' port timing against the final database, within 2 ps on constraints and 20 ps on clock-to-output |
| `make gate-sim` | the bench's workload run and a core reset from all ones on the final netlist, without timing |
| `make picture STAGE=...` | a picture of a stage's database |

The flow runs on eight threads (`THREADS`), fixed so that placement repeats
exactly, in `FLOW_DIR` (default `build/flow`).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
a SIGNOFF PASS from it signs the block off. It also uses Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and the sky130A PDK
with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the reference model used by the testbench |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | the Tcl flow for Yosys and OpenROAD, with its settings by stage |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `scripts/`, `tests/` | the project's own checks and the bad inputs they are seen to fail on |
| `doc/` | the specification, interface, integration notes and design review |
| `runs/` | the runs table and a record of each run that decided something |
