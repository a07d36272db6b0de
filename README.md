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

![placed layout](doc/layout.png)

The placed block of run r05 (commit `bae83cf`): 3.13 by 2.09 mm, ten SRAMs in
three columns (slot maps west, context pairs in the middle, packing buffers
east), the engines' logic between the columns and the power grid over all.

## Targets and results

Figures after placement come from run r05 at commit `bae83cf` with ideal clocks
(runs/r05_placement.rst). Every figure that involves the SRAMs rests on their
typical Liberty with a 10% derate and is an estimate.

| target | specification | measured | from |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV | 75 MHz, 0.4 ns uncertainty | +0.887 ns after placement | r05 |
| hold at ff_n40C_1v95 | 0.05 ns uncertainty | +0.115 ns after placement | r05 |
| lane window, setup and hold, ss and ff | positive at both corners | +0.306 / +2.300 ns (ss), +1.769 / +1.406 ns (ff), ideal clocks | r05 |
| egress outputs | 8.7 ns outside the block | within core_clk setup above, ideal clocks | r05 |
| clock insertion and skew | core 3.0 / 0.6 ns, lanes 3.0 / 0.5 ns, hclk 3.5 ns | not measured: no clock tree in a recorded run | |
| cells | about 34,000 planned | 36,153 at 128 channels per engine | r05 |
| utilization | 46% | 46.0% cells and macros, 47.1% with taps at the floorplan, 47.7% as placed | r05 |
| outline | width 1.5 times height | core 3105.0 by 2069.9 um (1.500) | r05 |
| macro area | at least 2,470,000 um2 | 2,470,081 um2 | r05 |
| slot rate per engine | at least 64.6 M slots/s | 68.65 M slots/s without loss | bench, `test=capacity` |
| scan | eight chains within 5% | eight chains of 1,229 to 1,230 flip-flops | r05 |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 | `03f74a4`, runs/runs.rst |
| coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | `b3e2735`, runs/runs.rst |
| signal layers | met1 to met4 | set in the flow; not judged on a routed database | |
| static IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

## Status

The block is not signed off. No whole `signoff` run has been made, because the
block is not routed yet.

Closed:
- The RTL at full size (128 channels per engine) passes all twelve bench runs
  through `signoff --only design,bench`, including the capacity run at
  68.65 M slots/s per engine and a test for every serious review finding
  (doc/design_review.rst).
- The flow runs from synthesis through placement with positive setup at
  ss_100C_1v60 and hold at ff_n40C_1v95 on every clock (r05), with eight scan
  chains stitched by domain and lockup latches, and strong drivers on the SRAM
  address and mask pins.
- `signoff run --early` on the placed database passes lock, placement,
  constrained, sdc and exceptions. The floorplan and scan check and the
  four-state reset simulation pass on r05.

Open:
- Routing. Clock trees are built (r05 database, 2.06 to 3.02 ns of `core_clk`
  insertion at ss with 0.96 ns of spread when the SRAM clock pins are counted,
  lane capture branches at 0.99 to 1.05 ns), but detailed routing does not
  converge at the present placement density (37,899 markers after the first
  pass on an earlier database). The cells sit in dense clusters between macro
  columns 2 and 3. A trial at a placement density of 0.40 (r06) cut the
  global-route overflow from 8,498 to 1,787 gcells, mostly on met3, which is
  still too many to start detailed routing.
- Everything that needs the routed block: the whole `signoff` run (timing with
  extracted parasitics, clocks, electrical, power, IR drop, DRC, LVS,
  equivalence, gate simulation, crossings), the scan shift simulation and the
  lane report with built clocks, and the hand-off views.
- Coverage is measured but not yet part of CI, which takes it up at RTL
  freeze. The mutant check passes with no margin (26 of 30), and its five
  survivors are listed in runs/runs.rst.
- The scan shift simulation through every chain is not written yet.

## Use

The project's test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/jojoba_hdlc.toml --only lock,design,bench,mutants`,
the flow through global placement, `signoff run --early` on the placed
database, the floorplan and scan check with its self-test, and the four-state
reset simulation with its self-test.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global`, `place` | flow stages; each reruns only when the content of its inputs has changed |
| `make bench` | the testbench through `signoff` |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan`, `make fourstate` | the project's own checks, with `test-` targets that show them failing on bad inputs |

`THREADS` sets the flow's thread count (default 4) and `FLOW_DIR` its build
folder (default `build/flow`).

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
