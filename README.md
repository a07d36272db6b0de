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

The routed block of run r37, release 1.4, the RTL of `0c7eb8b` (met2 to met4 only; drawn by flow/picture.py in the final stage):
3.13 by 2.09 mm, ten SRAMs in three columns (slot maps west, context pairs in
the middle, packing buffers east), with the two packers' entry arrays between
the context and packing columns and the engines' logic in the channels.

## Releases

| release | commit | signed off by | status |
|---|---|---|---|
| 1.0 | `15508f0` | run r21: SIGNOFF PASS (28 checks passed, the rest not applicable), `signoff run --release` passed 30 checks | released |
| 1.1 | `fd8b29d` | run r25: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of `d25b352`, SIGNOFF PASS (29 checks passed, the rest not applicable) and every project check passing; `make signoff` at `fd8b29d` in the same build folder gave SIGNOFF PASS again (30 checks) and exited 0; `signoff run --release` on that database with `fd8b29d` checked out passed 30 checks (lock and record included) | released |
| 1.2 | `36154e0` | run r26: `make final` from a clean checkout of `2e5de03`, then `make signoff SIGNOFF_ARGS=--record` at `1b2d181` in the same build folder, SIGNOFF PASS (29 checks passed, the rest not applicable) and every project check passing; `signoff run --release` on that database with `36154e0` checked out passed 30 checks (lock and record included), and `make signoff` at `36154e0` gave SIGNOFF PASS again (30 checks) and exited 0 | released |
| 1.3 | `94667fc` | run r34: `make final` from a clean checkout of `162745c`, brought to `d097794` before its last trim stage, then `make signoff SIGNOFF_ARGS=--record` at `22a2436` in the same build folder: SIGNOFF PASS (29 checks passed, the rest not applicable), and every project check passing but the timing report's core_clk insertion, 3.095 ns at ss against 3.0 ns, which stands in signoff/pending; `signoff run --release` on that database with `94667fc` checked out passed 30 checks (lock and record included) | superseded by 1.4; not signed off: core_clk insertion missed; three nets over the antenna limits on the layout (Status) |
| 1.4 | `4240b8c` | run r37: the stages to the eco stage of r36 (a clean checkout of `0bc6b49`, whose stage inputs are those of `17711ce`), then `make final` in a clean clone of `17711ce` (trim and final stages) and `make signoff SIGNOFF_ARGS=--record` at `003c4ec` in the same folder: SIGNOFF PASS (29 checks passed, the rest not applicable), and every project check passing but the timing report's core_clk insertion (3.159 ns) and skew (0.614 ns) at ss, which stand in signoff/pending; `signoff run --release` on that database with `4240b8c` checked out passed 30 checks (lock and record included) | released, not signed off: core_clk insertion and skew missed |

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

Release 1.4 is commit `4240b8c`, which adds run r37's sign-off record
(runs/signoff.csv) and records to `003c4ec`, the commit that r37's sign-off ran at; the commits between
`17711ce` and it change no stage input. It carries the RTL of `0c7eb8b`, as
release 1.3 does, and the flow's antenna fixes (the cell LEF's diode without
gate area, a buffer beside each far SRAM signal input, the GDS antenna check)
and the trim stage's setup sizing. Its layout has no antenna violation by the
flow's check, by sign-off's, or by the GDS check on its own layouts (0 of
1,546 nets measured). It is not signed off: the timing report misses the
specification's core_clk insertion (3.159 ns against 3.0 ns) and skew
(0.614 ns against 0.6 ns) at ss, which stand in signoff/pending after the
attempts listed there and under Open, and the release goes on from r37's
database, as the requirements allow for a target that such attempts have
missed. Everything else that `make signoff` runs passes on it.

Release 1.3 is commit `94667fc`, which adds run r34's sign-off record
(runs/signoff.csv) and records to `22a2436`, the commit that r34's sign-off
ran at; the commits between them change no stage input. It carries the RTL of
`0c7eb8b`, which mends the receive faults below (Status), and the flow
changes since release 1.2. It is not signed off: the timing report misses
the specification's core_clk insertion at ss (3.095 ns against 3.0 ns),
which stands in signoff/pending after the attempts listed under Open, and
the release goes on from r34's database, the best routed one, as the
requirements allow for a target that such attempts have missed. Everything
else that `make signoff` runs passes on it.

## Targets and results

The figures come from run r37, release 1.4 (runs/r37_run.rst): r36's stages
from synthesis to the eco stage (one build folder from a clean checkout of
`0bc6b49`, runs/r36_run.rst), the trim and final stages of `17711ce`, the
whole `signoff` run and the project's checks. "Flow" figures are from the
flow's own extraction (the PDK's OpenRCX rules at each corner, as sign-off
uses) and scripts/timing_report.sh, "sign-off" figures from `signoff`. Every
figure that involves the SRAMs rests on their typical Liberty with a 10%
derate and is an estimate. Release 1.3's figures (run r34) are in
runs/r34_run.rst and release 1.2's (run r26, the RTL of `bae83cf`) in
runs/r26_run.rst.

| target | specification | measured | from |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV | 75 MHz, 0.4 ns uncertainty | worst over both modes: +0.033 ns (func, `pack_channel[9]` to `u_packer1.rmw_read[8]`; egress outputs +0.351 ns; shift +1.306 ns) | r37, sign-off |
| egress outputs at ss | 8.7 ns outside the block | met, +0.351 ns (output_setup, `eg_chan[2]`) | r37, sign-off |
| hold, func and shift, every corner | not negative | worst over both modes, removal included: +0.332 ns at ss (func, a removal check), +0.118 ns at tt and +0.034 ns at ff (both modes alike) | r37, sign-off |
| lane window, setup and hold | positive at both corners | worst lane +1.645 / +0.711 ns (ss), +2.234 / +0.856 ns (ff), as constrained | r37, flow |
| core_clk insertion and skew | about 2.5 ns, at most 3.0 ns; skew 0.6 ns | not met, both in signoff/pending: latest sink 3.159 ns at ss (release 1.3, r34: 3.095 ns; release 1.2, r26: 2.872 ns), skew 0.614 ns at ss over registers and SRAM clock pins (2.545 to 3.159 ns; r34: 0.561 ns); largest region residual 0.564 ns; egress registers 2.583 to 2.595 ns. At ff 1.229 ns and 0.250 ns | r37, flow |
| lane capture insertion and skew | 3.0 / 0.5 ns | 1.476 to 1.589 ns, 0.001 ns (ss) | r37, flow |
| hclk insertion | 3.5 ns | 1.000 ns (ss) | r37, flow |
| clock-pin transition at tt | 150 ps | 134.2 ps at worst, no pin over | r37, sign-off |
| transition and load | 0.75 ns; pins' own load limits | no pin over at ss, tt or ff | r37, sign-off |
| cells | about 34,000 planned | 38,516 synthesized (sign-off's count; 38,526 in the flow's synthesis report) | r37 |
| utilization | 46% | 50.5% as routed (cells and macros, sign-off's count) | r37, sign-off |
| outline | width 1.5 times height, 6,540,000 um2 at most | die 3125.24 by 2091.68 um, 6,537,002 um2 | r37, sign-off |
| macro area | at least 2,470,000 um2 | 2,470,081 um2 | r37 |
| slot rate per engine | at least 64.6 M slots/s | 68.65 M slots/s without loss (`test=capacity`); with one slot per core cycle from a 64.6 MHz lane, misaligned frames on one channel and two-bit slices between flags on both engines lose no frame | r37, sign-off (bench) |
| channel slots | each channel any set of its engine's lanes' slots | not met: a channel takes the slots of the one lane named at its enable, and a slot of the engine's other lane that maps to it is dropped and counted in `MAP_ERR`, because the two lanes' clocks are unrelated and give no order between a channel's bytes (design review O2) | design |
| scan | eight chains within 5% | eight chains of 1,249 to 1,250 flops, each ending on a flop with a reset; shift simulation passes on the final netlist (1,479 cycles) | r37 |
| four-state reset | no control output unknown after reset | passes on the final netlist | r37 |
| mutants | 26 of 30, 14 of 20 in control logic | passes (28 of 30, 20 of 20) | r37, sign-off |
| coverage | 90% of lines and branches | 99.2% of lines (839 of 846), 99.1% of branches (337 of 340) | r37, sign-off |
| routing, antennas | clean, met1 to met4 | met: 0 router markers; 0 antenna violations by the flow's check, by sign-off's, and by the GDS check on the layouts, SRAMs and cells included (0 of 1,546 nets measured). Release 1.3's layout breaks the met3 limits on three nets (Status) | r37, sign-off and project check |
| static IR drop | 3% per rail | 0.044% (0.785 mV) on VPWR, 0.043% on VGND, with 124.6 mW in all | r37, sign-off |
| DRC, LVS | clean | DRC clean; LVS 11 of 11 items | r37, sign-off |

The specification's 0.6 ns core_clk skew is the timing report's figure, the
spread of late arrivals over every core_clk register and SRAM clock pin:
0.614 ns at ss and 0.250 ns at ff on r37's final database. Sign-off's
`clock_skew_ns` (0.743 ns on the same database) spans something else. It
is the largest spread of any one clock's register arrivals, taken midway
between early and late, at any corner and mode, with SRAM clock pins and
clock gates left out. On r26's database (0.636 ns) it was lane_clk3 at ss,
whose capture flops sit on a short branch beside the pin while its other
registers reach further, from the sinks that sign-off's
`timing/func/ss_100C_1v60` session lists; which clock gives r37's figure
was not read. The specification holds the lane clocks to 0.5 ns at the
capture flops only, where the spread is 0.001 ns.

## Status

Release 1.4 (`4240b8c`, run r37) is the current release, and it is not
signed off. On
r37's database `signoff` gives SIGNOFF PASS (29 checks passed, the rest not
applicable), and every project check passes but two targets of the timing
report at ss: core_clk insertion, 3.159 ns against the specification's
3.0 ns, and core_clk skew, 0.614 ns against 0.6 ns, which stand in
signoff/pending. Release 1.2 (`36154e0`, run r26) was the last one signed
off.

Release 1.4 mends the antenna faults of release 1.3. Release 1.3's layout
breaks the antenna rules on three nets: measured on a GDS built from a clean
checkout of `42e952d`, with the gates and metal inside the SRAMs and cells,
their met3 side-area ratios are 3942 against 3304 (`_30940_/A2`), 3918
against 3304 (`u_packer1.rmw_read[0]`) and 5189 against 4513
(`_34603_/A0`). The flow's `check_antennas` and sign-off's antenna check
passed it. The flow read the kit's cell LEF, which gives the antenna diode a
gate area as large as its diffusion, though its layout has none, so every
diode lowered a net's ratio in the flow's eyes (runs/r36_run.rst). The three
nets were not traced on release 1.3's database, which this machine does not
hold. Since then:
- the flow reads a copy of the cell LEF whose diode has no gate area
  (`da39b27`);
- the route stage puts a buf_4 beside each SRAM signal input whose driver is
  more than 20 um away (316 in r36 and r37), since the SRAMs' pins are on
  met4, where no jumper can go, and diodes alone could not protect them
  (`aa59182`, `5210895`, `0bc6b49`);
- `make signoff` checks the final GDS for antennas on its own layouts,
  SRAMs and cells included (scripts/antenna_gds.sh, `9d6c805`);
- the trim stage buffers nets over 0.65 ns (`9965f23`) and sizes up the
  cells on paths under 0.03 ns of setup at ss (`17711ce`).

Run r36 (runs/r36_run.rst) built `0bc6b49` from synthesis to GDS on twelve
threads, with the clock tree of r34, and had no antenna violation by any of
the three checks, but `make signoff` gave SIGNOFF FAIL on slack (-0.017 ns
at ss, `pack_channel[8]` to `u_packer1.rmw_read[12]`, left when the eco
stage's third pass crashed in `repair_timing`) and electrical (14 pins at
0.770 ns at ss on one SRAM read-data net). Run r37 (runs/r37_run.rst) took
r36's stages to the eco stage and ran the trim and final stages of
`17711ce`: the trim stage buffered 16 nets over 0.65 ns and sized up two
cells (a buf_4 to buf_6 on the buffer chain of `pack_channel[8]`, a nor2_4
to nor2_8), which left no endpoint under 0.03 ns of setup at ss before
routing and +0.036 ns after (flow); sign-off read +0.033 ns. The GDS check
measured 1,546 nets on r37's final GDS and found no violation. Its clock
tree is r36's, whose eco stage left the core_clk spread at 0.614 ns and the
latest sink at 3.159 ns.

Release 1.3's RTL (`0c7eb8b`) mends receive faults of release 1.2: the bits
of a closing flag never form a byte, a flag whose leading zero is a deleted
stuffed zero closes a whole frame, and an update can take two bytes into one
word, so that no update makes both of a channel's words ready while its next
byte can come a slot later (Interface, HDLC receive; Specification, Channel
context and Packer and egress; design review R1 and R2). The bench's new
phases failed on release 1.2's RTL and pass from `0c7eb8b` on
(runs/r28_run.rst). `make signoff` and `make reports` fail on a missed
timing-report target unless signoff/pending has a row for it with its
figure (`00a13cb`).

Run r34 (runs/r34_run.rst) built every stage from synthesis on, from a clean
checkout of `162745c`. Its first clock-tree stage left three trunk groups on
shared routes and put the regions at up to 3.317 ns at ss, so it was stopped
in routing and run again from the clock-tree stage with `67c7bee`. Its first
trim stage left two detoured flop outputs over 0.75 ns and an SRAM output
over its load limit; `d097794` routes such nets again, and the trim and
final stages ran again. Then `make signoff SIGNOFF_ARGS=--record` ran in the
same folder at `22a2436`.

What changed in the flow after release 1.2, each from a run or trial (the antenna changes are listed above):
- The core_clk trunk groups take up to 0.36 pF (`3f60875`), which on the new
  RTL's placement took the regions from 3.292 to 2.864 ns at ss at the
  clock-tree stage (trial t9, runs/r29_run.rst).
- Where more than one trunk group is left, each has a route of its own from
  the pin (`67c7bee`): on r34's placement the regions went from 2.982 to
  3.317 ns after balancing to 2.595 to 2.918 ns at ss.
- The egress registers have their own region driver, a clkinv_4, and the
  eco stage's skew pass gives their region only a step that the egress
  outputs' slack allows, the one that lands nearest its goal (`343072c`,
  `3624c7c`, `6a29e4b`; trials t10 to t12, runs/r31_run.rst).
- The buffers that global placement's repair put between an egress register
  and its port buffer are removed, and the register's Q net is kept from
  later repair (`dd4d9a9`, `3e3f61b`).
- The eco stage's skew pass first pulls in regions that a delay cell put
  past the latest region without one, and a second skew pass runs while the
  spread is over 0.58 ns (`6d5f9c1`). In r34 the pull-in found nothing to
  pull in (the latest regions have no delay cell), and the second pass took
  the spread from 0.585 to 0.553 ns.
- The trim stage swaps a repair delay cell on a failing setup path for a
  buf_4 where hold stays met through it, lets a new buffer land four rows
  from its planned point (`d56844d`), and routes again the nets whose routes
  detour round loads that lie beside their driver, and the nets on a pin over
  its load limit (`d097794`).
- The trim stage sizes up, within their family, the cells on the worst path
  under 0.03 ns of setup at ss, one resize a step, where hold through the
  cell and the transition and load limits stay met (`17711ce`; trial t16 and
  r37: two resizes took r36's eco database from -0.013 to +0.036 ns after
  routing).
- The outline stays at its RTL-freeze size, 3125.24 by 2091.68 um
  (`b608a46`; r33's floorplan, sized from 46% utilization, made the die
  6,570,400 um2), and every scan chain ends on a flop with a reset or set
  (`6eaaf7c`; r33's four-state check failed on `scan_out`).

Closed:
- Release 1.4's database (r37): `signoff` passes design, size, structure,
  equiv, crossings, bench (20 of 20), placement, coverage, parasitics,
  electrical, slack (48 of 48), corners, grid, power, antenna, clocks,
  constrained, sdc, exceptions, IR drop, macros, routing, rtl, gatesim, LVS,
  mutants, DRC, goals and lock. The floorplan, four-state, scan shift, GDS
  antenna, pending, views, abstract, view SDC, lane report and Liberty checks
  pass.
- Antennas on the layout: release 1.4's final GDS has no net over the
  technology LEF's limits, measured on the layouts with the SRAMs and cells
  (0 of 1,546 nets), and the flow's and sign-off's checks agree.
- Release 1.2's RTL (frozen at `bae83cf`, runs/rtl_freeze.rst) passed all
  twelve bench runs, coverage and the mutant check, and its final netlist was
  proved equal to the synthesized one and to the RTL, in r26.
- The RTL of `0c7eb8b` passes all twelve bench runs, coverage (99.2% of
  lines, 99.1% of branches) and the mutant check (28 of 30, 20 of 20 in
  control logic), in r34's and r37's sign-off, with the HDLC unit check,
  its self-test and the hunt proof in CI.
- `make signoff` rebuilds every result from a clean checkout and runs the
  whole `signoff` run and the project's checks (r12, r15, r20, r22, r25,
  r26, r33, r34). The stages repeat exactly at a fixed thread count: r34's
  clock-tree database is byte for byte that of trial t13 on the same
  placement, and r25's route and eco databases were byte for byte r23's and
  r24's, built on other machines.
- The eco stage is a loop of passes, each repaired, routed and extracted at
  every corner before the next judges it (r34: four passes, skew, timing,
  skew and timing; setup +0.092 ns at ss after the last).
- The seven findings of the review of r15's flow and database are each
  closed by a run or check named in runs/closure_findings.rst, and hand-off
  findings H2 to H6 by runs and checks named in
  runs/release_1_1_findings.rst.
- Finding H1 on `eg_ready` (runs/release_1_1_findings.rst), on release 1.4's
  database: r37's lane report gives its slack as constrained minus its slack
  at the pins as -0.004 / -0.003 / -0.002 ns of setup and -0.025 / -0.014 /
  -0.010 ns of hold at ss / tt / ff, within 0.03 ns (release 1.2: 0.091 ns
  harsher hold at ss). The lanes agree within 0.008 ns.
- `make ci` from a fresh clone of `003c4ec` with an empty HOME and only
  PATH and PYTHON_EXE set passed in 1,667 s through `.ci/run`, with signoff
  1.6d.

Open:
- The three nets of release 1.3's layout were not traced on its database,
  which this machine does not hold; release 1.4 is built with the corrected
  models and has none.
- core_clk insertion: 3.159 ns at ss on r37's final database against
  3.0 ns (signoff/pending). The two latest regions (`clock_region224` and
  `clock_region225`) hang on one trunk inverter, a clkinv_16 that drives 11
  region drivers over 0.355 pF in 0.727 ns at ss, and the routed trunk is
  0.23 to 0.27 ns slower than the clock-tree stage's placement estimates,
  built up over the lower trunk levels, which drive 570 to 840 um of net
  each; the latest regions have no delay cell that the eco stage could give
  up. Attempts on the new RTL: trunk groups of 0.36 pF (r33: 3.082 ns), a
  route of its own from the pin for each group left (r34: 3.095 ns), the eco
  stage's pull-in (nothing to pull in), at the clock-tree stage only groups
  of 0.30 pF and a group's top inverter given up for parity (trials t13:
  2.898 and 2.907 ns at placement, against 2.918 ns as built), and a
  clkinv_16 for either late region's driver (probe t17: the spread grew).
  None took the routed tree under 3.0 ns.
- core_clk skew: 0.614 ns at ss on r37's final database against 0.6 ns
  (signoff/pending); r34's tree met it (0.561 ns). R36's eco stage ran its
  two skew passes, in steps of 0.18 ns and more, and left two regions at
  2.545 ns and two 0.07 ns past any other. Resizing the drivers of the
  regions at either end, each smaller and larger drive in turn, lowered
  nothing (probe t17, runs/r37_run.rst): a driver's input load also moves
  its siblings on the same trunk net. Neither the eco stage nor the trim
  stage has a step finer than 0.18 ns for a region.
- The eco stage's timing pass crashed in `repair_timing` with signal 11 in
  r33's and r36's third passes (in the global router, under
  `UnbufferMove`), and the stage kept the pass before. Run again with
  `-skip_buffer_removal` (trial t18), r36's pass crashed at its first
  resize instead (`SizeUpMove`, through the global router's database
  callback). Under a debugger, the object that reached
  `GlobalRouter::getPinGridPositions` as the net did not read as a database
  net. The cause is not found, and the stage does not retry such a pass;
  r37's trim stage sized up the two cells that the pass would have had to
  mend.
- A channel takes the slots of one lane only, against the requirement that
  a channel may take any set of its engine's lanes' slots (targets table).
- The trim stage's routing retry for pins without an access point has still
  not run on a real database: r37's trim stage routed in its first session,
  as r33's and r34's did (runs/r27_run.rst).
- The trim stage reports the pins left over 0.75 ns after routing but does
  not stop on them; r34's first trim stage left 11, which the next trim
  stage, with `d097794`, took to none.
- r27's eco skew pass balanced 111 regions to one clock gate clone whose
  routed net is detoured, and its core_clk spread stayed at 0.658 ns. The
  trim stage routes that net again, but only after the eco stage; the skew
  pass does not leave such pins out.

Known weaknesses:
- The GDS antenna check (scripts/antenna_gds.py) takes gates as poly over
  diffusion and a net's diffusion as all diffusion outside poly that it
  reaches, n and p alike, with taps left out; it checks side-area ratios on
  li1 and met1 to met5 and area ratios on the cuts, per layer, and has no
  cumulative check (the technology LEF states none). It took 882 s on r36's
  final GDS, with three threads given and about one used. It agreed with `check_antennas` on the one net
  that both found on r36's routed database (met1, ratio 428 against 400).
  It has not been run on release 1.3's GDS.
- The trim stage's setup sizing judges each resize on the eco database's
  extraction, before the resized cells are legalized and their nets routed
  again, and checks hold only on the paths through the resized cell; it
  aims at 0.03 ns at ss, and r37 came out at +0.036 ns in the flow and
  +0.033 ns in sign-off. It never sizes a cell down, and it leaves clock
  cells, registers and cells under dont_touch alone.
- The SRAMs' LEF copies give each input pin 0.06 um2 of gate and no
  diffusion; the 1 KB SRAM's layout gives 0.6 um2 on the pins read, so the
  flow's antenna figures on SRAM inputs err ten times on the harsh side, and
  the route stage buffers 316 pins for them.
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
database, the floorplan and scan check with its self-test, the four-state
reset simulation with its self-test, and the self-test of the GDS antenna
check.

    make signoff

rebuilds the block from synthesis to GDS and runs the whole `signoff` run,
then the project's own checks on the final database: the floorplan and scan
check with routing required, the four-state reset simulation, the scan shift
simulation through every chain, the antenna check of the final GDS, the clock,
lane, egress and utilization report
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
| `make antenna-gds`, `make test-antenna-gds` | antenna ratios on the final GDS with the layouts of the SRAMs and cells inside it: nets formed layer by layer, so that a driver or diode counts from the layer that joins it, gate and diffusion areas from the layouts, each routing layer's side area and each cut's area against the technology LEF's curves; the self-test fails three small layouts with ratios worked out by hand and passes two, needs no database and runs in CI |
| `make gate-sim` | the bench's workload run and a core reset from all ones on the final netlist, without timing |
| `make picture STAGE=...` | a picture of a stage's database |

The flow runs on twelve threads (`THREADS`, eight up to r22), fixed so that placement repeats
exactly, in `FLOW_DIR` (default `build/flow`).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
a SIGNOFF PASS from it signs the block off. It also uses Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module (`klayout.db`, which `.ci/run` installs where it is missing) and the sky130A PDK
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
