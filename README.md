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

The routed block of run r33, the RTL of `0c7eb8b`, not signed off (met2 to met4 only):
3.13 by 2.09 mm, ten SRAMs in three columns (slot maps west, context pairs in
the middle, packing buffers east), with the two packers' entry arrays between
the context and packing columns and the engines' logic in the channels.

## Releases

| release | commit | signed off by | status |
|---|---|---|---|
| 1.0 | `15508f0` | run r21: SIGNOFF PASS (28 checks passed, the rest not applicable), `signoff run --release` passed 30 checks | released |
| 1.1 | `fd8b29d` | run r25: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of `d25b352`, SIGNOFF PASS (29 checks passed, the rest not applicable) and every project check passing; `make signoff` at `fd8b29d` in the same build folder gave SIGNOFF PASS again (30 checks) and exited 0; `signoff run --release` on that database with `fd8b29d` checked out passed 30 checks (lock and record included) | released |
| 1.2 | `36154e0` | run r26: `make final` from a clean checkout of `2e5de03`, then `make signoff SIGNOFF_ARGS=--record` at `1b2d181` in the same build folder, SIGNOFF PASS (29 checks passed, the rest not applicable) and every project check passing; `signoff run --release` on that database with `36154e0` checked out passed 30 checks (lock and record included), and `make signoff` at `36154e0` gave SIGNOFF PASS again (30 checks) and exited 0 | released |

Release 1.0 is commit `15508f0`. Its database was built by `make signoff`
with the files of `1aeddbc` (the commits after it change only records), and
run r22 repeated it from a clean checkout of `03449e1` with the same figures
and SIGNOFF PASS.

Release 1.1 is commit `fd8b29d`. Run r25 built its database in one build
folder with `make final` and then `make signoff SIGNOFF_ARGS=--record`, both
from a clean checkout of `d25b352`; `fd8b29d` adds only the sign-off record
that run wrote and r25's records, so every stage input is the same, and
`signoff run --release` ran on that database with `fd8b29d` checked out
(runs/r25_run.rst). Release 1.1 changes the constraints of the pin-timed
inputs, the trim stage's buffer placement and the hand-off views, and
answers the six hand-off findings of runs/release_1_1_findings.rst but for
H1, the lane window; the RTL is release 1.0's (frozen at `bae83cf`).

Release 1.2 is commit `36154e0`, which adds r26's sign-off record and
records to the commits that r26 ran. It answers H1 on the lanes and the
AHB-Lite inputs. A clkbuf_4
beside each lane clock port takes the port's loads, and each pin-timed
input's delay is less its own driving cell's delay into its pin
(runs/pin_clock_trials.rst, runs/release_1_1_findings.rst, "H1 on the
release 1.2 database"). Run r26 built it in one build folder from a clean
checkout of `2e5de03` (runs/r26_run.rst). The commits after `2e5de03` that
r26's sign-off ran at change only records and self-tests, so every stage
input is the same. The RTL is unchanged.

## Targets and results

The figures come from run r26, release 1.2 (runs/r26_run.rst), except the
rows that name run r33, the RTL of `0c7eb8b` built to GDS and sign-off but
not signed off (runs/r33_run.rst). r26 is one build folder from a clean checkout of `2e5de03`, every stage from synthesis to GDS,
the whole `signoff` run and the project's checks. "Flow" figures are from the
flow's own extraction (the PDK's OpenRCX rules at each corner, as sign-off
uses) and scripts/timing_report.sh, "sign-off" figures from `signoff`. Every
figure that involves the SRAMs rests on their typical Liberty with a 10%
derate and is an estimate.

| target | specification | measured | from |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV | 75 MHz, 0.4 ns uncertainty | worst over both modes: +0.060 ns (func, at the egress output `eg_data[7]`; +0.170 ns between registers; shift +1.762 ns) | r26, sign-off |
| egress outputs at ss | 8.7 ns outside the block | met, +0.060 ns (output_setup) | r26, sign-off |
| hold, func and shift, every corner | not negative | worst over both modes, removal included: +0.364 ns at ss (func, a removal check; func and shift hold +0.473 ns), +0.169 ns at tt and +0.062 ns at ff (both modes alike) | r26, sign-off |
| lane window, setup and hold | positive at both corners | as constrained +1.640 / +0.793 ns (ss), +2.237 / +0.877 ns (ff); at the pins +1.642 / +0.800 ns (ss), +2.238 / +0.880 ns (ff), worst lane; the two agree within 0.008 ns on every lane at ss, tt and ff | r26, flow |
| core_clk insertion and skew | about 2.5 ns, at most 3.0 ns; skew 0.6 ns | not met, in signoff/pending: latest sink 3.082 ns at ss, skew 0.620 ns (ss) over registers and SRAM clock pins (2.463 to 3.082 ns); largest region residual 0.544 ns (ss, the egress region); egress registers 2.528 to 2.538 ns at ss. At ff 1.189 ns and 0.249 ns. Release 1.2 (r26): latest sink 2.872 ns, skew 0.466 ns at ss | r33, flow |
| lane capture insertion and skew | 3.0 / 0.5 ns | 1.483 to 1.535 ns, 0.001 ns (ss) | r33, flow |
| hclk insertion | 3.5 ns | 0.982 ns (ss) | r33, flow |
| clock-pin transition at tt | 150 ps | 130.4 ps at worst, no pin over | r26, sign-off |
| transition and load | 0.75 ns; pins' own load limits | no pin over at ss, tt or ff | r26, sign-off |
| cells | about 34,000 planned | 38,526 synthesized | r33 |
| utilization | 46% | 50.0% as routed (cells and macros, sign-off's count) | r26 |
| outline | width 1.5 times height | die 3125.24 by 2091.68 um, 6,537,002 um2 against the 6,540,000 um2 goal | r26, sign-off |
| outline, RTL of `0c7eb8b` | 6,540,000 um2 at most | not met in r33: die 6,570,400 um2, sized from 46% utilization; from `b608a46` the outline stays at 3125.24 by 2091.68 um (46.3% utilized), not yet built | r33, sign-off |
| macro area | at least 2,470,000 um2 | 2,470,081 um2 | r26 |
| slot rate per engine | at least 64.6 M slots/s | 68.65 M slots/s without loss (`test=capacity`); with one slot per core cycle from a 64.6 MHz lane, misaligned frames on one channel and two-bit slices between flags on both engines lose no frame | RTL of `0c7eb8b`, bench (runs/r28_run.rst) |
| channel slots | each channel any set of its engine's lanes' slots | not met: a channel takes the slots of the one lane named at its enable, and a slot of the engine's other lane that maps to it is dropped and counted in `MAP_ERR`, because the two lanes' clocks are unrelated and give no order between a channel's bytes (design review O2) | design |
| scan | eight chains within 5% | eight chains of 1,229 to 1,230 flops; shift simulation passes on the final netlist (1,456 cycles) | r26 |
| mutants | 26 of 30, 14 of 20 in control logic | passes (28 of 30, 20 of 20) | r26, sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 99.3% of branches | r26, sign-off |
| routing, antennas | clean, met1 to met4 | 0 router markers, 0 antenna violations | r26, sign-off |
| static IR drop | 3% per rail | 0.044% (0.785 mV) on VPWR, 0.043% on VGND, with 122.2 mW in all | r26, sign-off |
| DRC, LVS | clean | DRC clean; LVS 11 of 11 items | r26, sign-off |

The specification's 0.6 ns core_clk skew is the timing report's figure, the
spread of late arrivals over every core_clk register and SRAM clock pin:
0.466 ns at ss and 0.201 ns at ff on r26's final database. Sign-off's
`clock_skew_ns` (0.636 ns on the same database) spans something else. It
is the largest spread of any one clock's register arrivals, taken midway
between early and late, at any corner and mode, with SRAM clock pins and
clock gates left out. On r26 it is lane_clk3 at ss (func and shift alike),
whose capture flops sit on a short branch beside the pin at 1.436 ns while
its other registers reach up to 2.071 ns (`lane_wr_entry[76]`), from the
sinks that sign-off's `timing/func/ss_100C_1v60` session lists. The
specification holds the lane clocks to 0.5 ns at the capture flops only,
where the spread is 0.001 ns.

## Status

Release 1.2 (`36154e0`, run r26) is still the signed-off release. Its RTL
has the receive faults that `0c7eb8b` mends: from `0c7eb8b` the bits of a
closing flag never form a byte, a flag whose leading zero is a deleted
stuffed zero closes a whole frame, and an update can take two bytes into one
word, so that no update makes both of a channel's words ready while its next
byte can come a slot later (Interface, HDLC receive; Specification, Channel
context and Packer and egress; design review R1 and R2). The bench's new
phases failed on release 1.2's RTL and pass from `0c7eb8b` on
(runs/r28_run.rst). `make signoff` and `make reports` fail on a missed
timing-report target unless signoff/pending has a row for it with its
figure (`00a13cb`).

Run r33 (runs/r33_run.rst) is the first run of the new RTL through the
final stage and the whole `make signoff`: a clean checkout of `3e3f61b` with
r30's stages through global placement copied in and skipped by their
checksums, brought to `d56844d` before the trim stage ran again. It ended in
SIGNOFF FAIL with 27 checks passed, slack (48 of 48), DRC and LVS among them,
and one failed: goals, the die at 6,570,400 um2 against at most
6,540,000 um2. Of the project's checks, the four-state check of the final
netlist failed (`scan_out` unknown after reset), and the timing report
missed core_clk insertion (3.082 ns) and skew (0.620 ns) at ss, which stand
in signoff/pending; the floorplan, scan shift, views, abstract, view SDC,
lane report and Liberty checks passed. No release is made from r33.

Since r33, two flow changes, both run only as far as the global stage in a
scratch folder: the outline stays at its RTL-freeze size (`b608a46`), and
every scan chain ends on a flop with a reset or set (`6eaaf7c`). The next
run builds every stage from the floorplan on.

What else changed in the flow after release 1.2, each from a run or trial:
- The core_clk trunk groups take up to 0.36 pF (`3f60875`), which on the new
  RTL's placement took the regions from 3.292 to 2.864 ns at ss at the
  clock-tree stage (trial t9, runs/r29_run.rst).
- The egress registers have their own region driver, a clkinv_4, and the
  eco stage's skew pass gives their region only a step that the egress
  outputs' slack allows, the one that lands nearest its goal (`343072c`,
  `3624c7c`, `6a29e4b`; trials t10 to t12, runs/r31_run.rst).
- The buffers that global placement's repair put between an egress register
  and its port buffer are removed, and the register's Q net is kept from
  later repair (`dd4d9a9`, `3e3f61b`): the egress outputs went from
  +0.199 ns on r30's routed database to +0.631 ns on r33's.
- The trim stage swaps a repair delay cell on a failing setup path for a
  buf_4 in its own footprint where hold stays met through it, and lets a new
  buffer land four rows from its planned point (`d56844d`).

Closed:
- Release 1.2's RTL (frozen at `bae83cf`, runs/rtl_freeze.rst) passes all
  twelve bench runs, coverage and the mutant check, and its final netlist is
  proved equal to the synthesized one and to the RTL (equiv, rtl) and passes
  structure and crossings (16 schemes, every crossing listed), in r26.
- The RTL of `0c7eb8b` passes all twelve bench runs, coverage (99.2% of
  lines, 99.1% of branches) and the mutant check (28 of 30, 19 of 20 in
  control logic) in a local `make ci` of `6e9bcd8` (1,295 s, fresh clone,
  empty HOME, only PATH set), with the HDLC unit check, its self-test, the
  hunt proof and the pending check's self-test. The control-logic survivor
  there, the packer's release hint stuck at 1, is caught by a phase that
  `053804b` adds to the capacity run: the sign-off mutant check of `9bbe098`
  gives 28 of 30 and 20 of 20 in control logic (runs/r30_run.rst).
- `make signoff` rebuilds every result from a clean checkout and runs the
  whole `signoff` run and the project's checks (r12, r15, r20, r22, r25,
  r26). The stages repeat exactly at a fixed thread count, across machines
  too: r25's route and eco databases are byte for byte r23's and r24's,
  built on other machines from the same stage inputs.
- Setup, hold, recovery and removal in both modes at ss, tt and ff (slack,
  48 of 48 items in r26), with the flow extracting every corner with the
  PDK's OpenRCX rules that sign-off uses.
- The floorplan core_clk tree (`flow/clock_tree.tcl`, Specification, Clock
  tree) with the eco stage's skew pass on the routed arrivals: core_clk skew
  0.466 ns at ss and 0.201 ns at ff against 0.6 ns, and every clock pin
  within 150 ps at tt (r26).
- The eco stage is a loop of passes, each repaired, routed and extracted at
  every corner before the next judges it (r26: 82 failing endpoints on the
  routed database, 94 after the skew pass, one below the setup margin after
  pass 2 and none after pass 3, which is kept).
- Design, size, structure, equiv, antenna, grid, placement, bench, power,
  coverage, crossings, routing, macros, rtl, parasitics, corners, gatesim,
  LVS, IR drop, constrained, exceptions, sdc, electrical, clocks, mutants,
  DRC and goals pass in r26, and the egress outputs meet their pin budget.
- The seven findings of the review of r15's flow and database are each
  closed by a run or check named in runs/closure_findings.rst. The diode
  count fell only from 7,614 to 7,185; the transitions that the finding tied
  to the diodes are met.
- The timing report judges core_clk insertion against 3.0 ns, reads the
  enable's setup and hold at every clock gate's GATE pin and lists the
  residual of every core_clk region at ss and ff (r26: insertion 2.872 ns
  at ss; gates 5.742 ns setup at ss, 0.615 ns hold at ff; largest residual
  0.458 ns at ss, 0.199 ns at ff).
- The trim stage buffers the last slow nets by their geometry, outside the
  macros and along the path round them, and routes again the nets of slow
  clock pins, counted at each register and SRAM clock pin (r26: 11 buffers,
  largest move 6.56 um from a planned point, no pin over 0.75 ns).
- Hand-off finding H1 on the lanes and the AHB-Lite inputs
  (runs/release_1_1_findings.rst, "H1 on the release 1.2 database"): on
  r26's final database every lane's slack as constrained agrees with its
  slack at the pins within 0.008 ns at ss, tt and ff (setup -0.001 to
  -0.002 ns, hold -0.003 to -0.008 ns; r25: up to -0.501 ns of hold), and
  the AHB-Lite inputs within 0.012 ns. A clkbuf_4 beside each lane clock
  port, and input delays counted from the data pin within sign-off's port
  budgets, did it; sign-off's sdc and constrained checks pass on them.
- Hand-off findings H2 to H6 (runs/release_1_1_findings.rst), each on r25's
  database: the abstract blocks the whole outline (check_lef PASS, 677 pin
  shapes), the view SDCs read no file of the sign-off tool and agree with
  the committed SDCs within 0.4 ps at ss and ff, the trim stage's buffers
  stand outside the macros, both releases are named with their commits and
  runs, and the clock figures are explained above.
- `make ci` from a fresh clone of `2e5de03` with an empty HOME and only
  PATH set passed in 865 s through `.ci/run`, at nice 19 beside r26's
  first stages, with signoff 1.6d.

Open:
- Nothing built from the RTL of `0c7eb8b` is signed off or released yet.
  r33 failed the die goal and the four-state check; `b608a46` and `6eaaf7c`
  mend the flow for both, but no run has built them.
- core_clk insertion (3.082 ns against 3.0 ns) and skew (0.620 ns against
  0.6 ns) at ss in r33, in signoff/pending. The routed regions spread from
  2.311 to 3.090 ns; the eco stage's skew pass runs once and left 0.619 ns,
  with 20 of 306 regions within 0.1 ns of the latest. A second skew pass
  while the spread is over 0.6 ns, or pulling in the latest regions, is not
  yet written.
- r33's eco pass 3 crashed in `repair_timing` (signal 11 in the global
  router's callback during a resize), and the loop kept pass 2 with one
  endpoint at -0.018 ns, which the trim stage's delay-cell swap mended.
  Repair in the eco stage takes delay cells as wire buffers (probably since
  the weakest buffers are left out of it); this was not changed.
- A channel takes the slots of one lane only, against the requirement that
  a channel may take any set of its engine's lanes' slots (targets table).
- Finding H1 on `eg_ready` is not met on a released database. In release
  1.2 its hold is checked harsher than at the pins by 0.091 ns at ss,
  0.055 ns at tt and 0.040 ns at ff (r26's lane report); its setup agrees
  within 0.010 ns. `core_clk`'s port drives the trunk's root inverter (a
  clkinv_16, 0.041 pF) beside the pin, and its clkbuf_8 driving cell takes
  0.097 to 0.107 ns at ss into it. From `5a6051f` on, the port drives a
  clkinv_4 in front of the root, counted in the trunk's parity, which takes
  the parity inverter off the branch that holds 283 of the 291 regions
  (runs/pin_clock_trials.rst, t5 and t6). On r27's eco-stage database the
  lane report gives `eg_ready` hold differences of -0.019 ns at ss,
  -0.012 ns at tt and -0.008 ns at ff, all within 0.03 ns. On r33's final
  database (not signed off) the lane report gives `eg_ready` hold +0.0970 ns
  at ff as constrained and 0.0000 ns of difference from the pins at ss and
  ff; no release has this yet.
- Run r27's trim stage stopped with DRT-1231 (a pin without an access
  point). From `6e9bcd8` the trim stage routes in child sessions and routes
  the flagged pins' nets again, as the eco stage does. In r33 the stage
  routed in its first session, so the retry of flagged nets has still not
  run on a real database (runs/r27_run.rst, runs/r33_run.rst).
- r27's eco skew pass balanced 111 regions to one clock gate clone whose
  routed net is detoured (0.111 pF for one register 20 um away, 0.690 ns at
  ss), and its core_clk spread stayed at 0.658 ns, over the specification's
  0.6 ns. The trim stage routes that net again, but only after the eco
  stage; the skew pass does not leave such pins out.

Known weaknesses:
- The bench holds the design's assertions off (`$assertoff` on `dut`) until
  every clock has had two edges in reset, because a register that starts at 1
  is cleared only by its clock's first edge. With the twelve-run limit, four
  runs start from all ones and three from random values instead of zeros
  (runs/bench_weaknesses.rst). A run's own start overrides the starts that
  signoff's gatesim and mutant checks put ahead of it, and the bench's random
  runs all use Verilator's seed 1.
- Two mutants survive in release 1.2 and in the RTL of `0c7eb8b`, and
  neither can reach the ports: a lost reset on one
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
- The Liberty views carry no derates and only the late clock-to-output; their
  inputs are undriven, so the chip's timing adds its own drivers. The
  Liberty check compares ss and ff only, not tt, resets other than `hresetn`
  or the scan ports.
- The flow's stages read the constraints before their parasitics, so the
  input delays of the pin-timed inputs, which the constraints take from
  the clock port's first cell and each input's driving cell while they are
  read, are set on estimated or no wires in the flow, with both corners
  loaded (the late delays of ss and the early ones of ff). Before release
  1.2 this made hold on the lanes up to 0.4 ns kinder in the flow than
  sign-off saw; with each lane clock's first cell beside its port the
  difference was measured on r26's final database. A session in the
  flow's form (both corners, constraints read before any parasitics) set
  input delays within 0.018 ns of those that one-corner sessions with
  sign-off's parasitics set, except `eg_ready`'s earliest arrival at ff,
  whose hold was 0.056 ns harsher in the flow. In the kinder direction the
  differences were up to 0.008 ns of hold at ss on the lanes, 0.017 ns on
  the AHB-Lite inputs, 0.004 ns on `eg_ready`, and 0.002 ns of setup at
  ff. The reports and views read the parasitics first.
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
- The floorplan core_clk tree balances regions in steps of the smallest
  delay cell (0.3 ns at ss) at placement and trims them on the routed
  arrivals in the eco stage, loads each clock gate's enable and test nets
  with about seven clone pins, and routes on the default rule, since the
  installed global router gave up a wide rule one net per restart; its
  gating checks were not read on their own (runs/r16_clock_tree_trial.rst).
- The eco stage's clock-pin transition count misses pins behind clock gates
  (r20); the trim stage counts them at the pins.
- The trim stage puts each buffer on the free site nearest the midpoint
  of its net, outside the macros and their halos. Where that midpoint lies
  inside a macro, it takes the point halfway along the shortest path round
  the macros on a 10 um grid instead (`7532602`), since signal routes go
  round the SRAMs: on r23's eco database the old rule left one net at
  0.782 ns at ss, against the 0.75 ns limit, and the new one left none
  (runs/r23_run.rst). The grid path is not the router's path, and the
  stage stops when a buffer lands more than four rows from its planned
  point. It only reroutes a slow clock net, with no further step if
  rerouting does not help.
- The chain-head delay cells for heads on hclk or a lane clock are counted
  from an estimate (hold time 0.45 ns, port path 0.3 ns, 0.95 ns per cell at
  ss); only the shift-mode timing of the whole sign-off run checks them.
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
at both corners, the hand-off views, the abstract and view SDC checks, the
lane report and the Liberty check. The project's checks run whatever the
sign-off verdict, and the target fails if `signoff` or any check fails (a
missed timing-report target fails unless it is pending). On twelve threads
it took 3.3 hours in r26 (`make final` 9,312 s with route 3,786 s and eco
3,338 s, then 2,647 s for sign-off and the project checks), and about twice
as long on a slower machine (r24: route 8,076 s, eco 7,173 s).

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global`, `place`, `cts`, `route`, `eco`, `trim`, `final` | flow stages; each reruns only when the content of its inputs has changed, and saves its database |
| `make bench` | the testbench through `signoff` |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan`, `make fourstate`, `make scan-shift` | the project's own checks, with `test-` targets (also for the lane report, the views, the Liberty check and gate simulation) that show them failing on bad inputs |
| `make reports` | clock insertion and skew, the lane report, egress slack and utilization on the final database, one corner a session; a missed target fails unless signoff/pending has a row for it under a key without a colon (such as `core_clk_skew`) that gives its figure at each missed corner |
| `make hdlc-check`, `make test-hdlc-check` | `hdlc_destuff` and `hdlc_update`, slot by slot, against a bit-serial model of the receive rules on 300 random streams (tests/hdlc), and the same check failing on two edited copies of `hdlc_update`; also in CI |
| `make hunt-proof` | the proof that the abort-detection mutant of `hdlc_destuff` changes no output in a context that the engine writes; also in CI |
| `make test-pending-check` | the pending check run on made-up timing reports, a missed target with and without its row and a report that meets every target; needs no database |
| `make views` | GDS, netlists with and without power pins, an abstract LEF that blocks the whole outline, Liberty and SPEF at ss, tt and ff (each corner in a session of its own), and the SDC of each mode at each corner, with no file of the sign-off tool, in `build/flow/views` |
| `make check-lef`, `make check-view-sdc` | the abstract read back against the outline, and each view SDC timed on the views alone against the committed SDC at ss and ff |
| `make lane-report` | each lane's capture-flop insertion, data-minus-clock spread and window slack at ss, tt and ff; fails on a lane without positive slack |
| `make check-liberty` | the Liberty views' port timing against the final database, within 2 ps on constraints and 20 ps on clock-to-output |
| `make gate-sim` | the bench's workload run and a core reset from all ones on the final netlist, without timing |
| `make picture STAGE=...` | a picture of a stage's database |

The flow runs on twelve threads (`THREADS`, eight up to r22), fixed so that placement repeats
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
