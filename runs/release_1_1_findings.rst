Hand-off findings H1 to H6
==========================

A reading of release 1.0's hand-off, as a chip integration team would read
it, gave six findings against the views, the constraints and the records.
Each is closed below by the run or check that shows it fixed, with its
figures before and after. The RTL is unchanged (frozen at ``bae83cf``), and
no target moves.

H1: lane window against the clock at its pin
--------------------------------------------

Finding: each lane clock port carries the clkbuf_4 driving cell of the
locked limits, which delays the clock by 0.42 to 0.48 ns at ss (0.17 to
0.20 ns at ff) before the first cell of the block, against 0.02 ns for the
buf_4 on a lane data pin. With the input delays counted from the ideal
edge, the window that sign-off checked lay later than the window at the
pins, so setup as constrained was about 0.4 ns kinder than at the pins and
hold as much harsher.

Fix: a pin-timed input's latest arrival now counts from its clock's
arrival at the first cell past the clock port (``-reference_pin``, chosen
by ``clock_pin_reference`` in both SDCs once the tree is built). The same
form is used for ``eg_ready`` on core_clk, the AHB-Lite inputs on hclk and
the scan inputs of the shift mode. The earliest arrival could not follow.
OpenSTA keeps one reference pin for the minimum and maximum delay of a port
and clock edge, and sign-off's port-budget check reads the earliest arrival
against the ideal edge: with 1.0 ns counted from the reference pin, it
failed ``sdc`` with ``[1.442, 48.38] ns against the pin edge at
ss_100C_1v60 (min at most 1, max at least 47.94)``. The earliest arrival is
therefore set to 1.0 ns less the reference pin's late clock arrival, which
the port budget reads as 1.0 ns less half the clock's early-to-late spread
at that pin. Hold stays harsher than at the pins by the clock driver's
delay, and no budget is eased.

Before the tree, ``clock_pin_reference`` gives no reference pin, and both
delays count from the edge. At first it judged that by the flow's
``clock_tree_built`` alone. Sign-off's early check sets that variable on a
placed database with no tree, where the procedure took a register's clock
pin and stopped on its arrival, and CI failed (runs/r23_run.rst, Outcome).
Since ``5f63f9c`` the procedure also counts from the edge while the clock
port drives any cell other than a buffer or an inverter, and prints so; the
early check on r23's globally placed database then passed, and on its eco
database the reference pins are the same as before.

Checked on r22's final database with sign-off's parasitics (the lane
report; ``signoff run --only sdc,slack,constrained,exceptions``, all four
passed, sdc 27 of 27 items). Both rows come from the current lane report,
whose slack at the pins takes each capture flop's clock at the first cell
of its own clock path. Lane 3, the worst lane for setup at ss, in ns:

.. code-block:: text

                               setup    setup at   hold     hold at
                               as set   the pins   as set   the pins
   ss  release 1.0 SDC         1.451    1.074      1.047    1.465
   ss  reference pin           1.002    1.074      1.004    1.465
   tt  release 1.0 SDC         2.019    1.794      0.943    1.192
   tt  reference pin           1.749    1.794      0.917    1.192
   ff  release 1.0 SDC         2.165    2.013      0.969    1.137
   ff  reference pin           1.982    2.013      0.951    1.137

The lane report now prints the constrained slack minus the slack at the
pins for every lane. With the reference pin, setup differs by -0.072 to
-0.079 ns at ss, -0.045 to -0.050 ns at tt and -0.031 to -0.034 ns at ff,
so it agrees within 0.03 ns at no corner. The difference is pessimism of
three parts: the 5% early and late derates on the clock port's driving
cell, which counts late at the reference and early on the capture path
with no reconvergence credit (0.043 ns at ss), the data pin's own driving
cell (0.017 ns at ss), and the pin wire to the reference cell (up to
0.012 ns). Hold differs by -0.44 to -0.52 ns at ss for the reason above.
The finding's agreement within 0.03 ns is not met, and the constrained
checks are the harsher at every corner.

H2: abstract LEF over the whole outline
---------------------------------------

Finding: the abstract left a 9.675 um strip along the south edge open, and
the integration notes asked the chip floorplan for a keep-out.

Cause: ``write_abstract_lef -bloat_occupied_layers`` blocks the bounding
box of the block's own shapes. The rows begin 10.88 um above the south
edge, and the lowest shape, a signal wire below the first row, ends at
9.675 um.

Fix: the views stage replaces the abstract's obstructions by the whole die
on every layer (nwell, pwell, li1, met1 to met5), with each pin shape cut
out exactly on its own layer. ``scripts/check_lef.sh`` reads the abstract
back and fails where a part of the outline on li1 to met5 is neither
blocked nor a pin shape.

Checked on views written from r22's final database:

.. code-block:: text

   r22's LEF (release 1.0 form), exit 1
   check_lef: li1 open from (0.000, 0.000) to (3125.240, 9.675) um, 30236.697 um2 there, 30236.697 um2 in 1 area on the layer
   check_lef: FAIL, jojoba_hdlc leaves its outline open on li1 met1 met2 met3 met4 met5
   new LEF, exit 0
   check_lef: PASS, jojoba_hdlc blocks its 3125.24 by 2091.68 um outline on li1 met1 met2 met3 met4 met5, with 677 pin shapes

The self-test (``make test-check-lef``) passes 8 cases, among them a
rectangle and a whole layer removed. Exact cut-outs were chosen because a
cut-out with a spacing of clearance around each pin left part of the
outline open, which is what the check forbids.

H3: view SDCs with no file of the sign-off tool
-----------------------------------------------

Finding: the hand-off SDCs sourced the sign-off tool's ``sdc.tcl`` for the
``hresetn`` budget.

Fix: ``make views`` writes one SDC per mode and corner. Each is the
committed SDC without that file, with the ``hresetn`` delays raised by the
arrival at the register that ``at_mean_arrival`` chose in that corner's
session, and with the pin-timed inputs' reference pin arrivals of H1 as
figures (``pin_references``), since the committed SDC times them while it is
read. ``scripts/check_view_sdc.sh`` reads each view SDC with the views'
netlist and SPEF and the kit's Liberty, in a session that refuses any file
under the sign-off tool, and compares its worst slacks with the same
session reading the committed SDC.

Checked on views written from r22's final database with the constraints of
release 1.1: every figure agrees within 0.3 ps (the figures' rounding), in
ns:

.. code-block:: text

   mode   corner  ports        check    view    committed
   func   ss      hresetn      setup    8.0967  8.0965
   func   ss      hresetn      hold     0.5252  0.5253
   func   ss      ahb_inputs   setup    5.9803  5.9803
   func   ss      lane_inputs  hold     0.9183  0.9183
   func   ss      eg_ready     setup    0.0848  0.0848
   func   ff      hresetn      hold     0.1954  0.1952
   func   ff      ahb_inputs   hold     0.0747  0.0748
   func   ff      eg_ready     hold     0.1529  0.1530
   shift  ss      hresetn      setup   28.0967 28.0965

The full table (40 rows, both modes at ss and ff) is printed by
``make check-view-sdc``. Its self-test passes 6 cases. Besides the good
views, they are the ss figures in the ff SDC (``hresetn`` setup 0.573 ns
below the committed SDC's), the lane clocks' reference arrivals left out
(lane hold 0.502 ns kinder), a view that sources the sign-off file,
``hresetn`` without a delay, and a missing view.
Before the change, r22's views had no per-corner SDC, and its SDCs under the
new names failed as needing ``sdc.tcl``.

H4: trim buffers outside the macros
-----------------------------------

Finding: the trim stage placed each buffer at the midpoint of its net, and
legalization moved one of r21's six buffers 228.6 um from inside an SRAM.

Fix: the stage records the sites taken by cells, macros with their halo,
tie cells with their padding and blockages, puts each buffer on the free
site nearest its planned point, prints the largest legalization move and
stops when it is over three rows (8.16 um).

Checked by the trim stage on r22's eco database: the same six nets are
buffered, all six planned points lay inside SRAMs, and the largest move is
0.00 um. Slack equals r22's trim stage (setup +0.060 ns at ss, hold
+0.059 ns at ff, 0 router markers). One buffer's new site made a met2 wire
too long for its antenna ratio (437 against 400), which the stage's antenna
round mended with one diode. ``make test-trim-placement`` forced the
buffers into ``u_slot_map2`` with the search turned off, and the stage
stopped with ``trim: legalization moved trim_buffer5 229.22 um, over the
limit of 8.16 um``.

r23's eco database showed that this was not enough. Ten of its eleven slow
nets run from an SRAM's south edge to logic north of it, and their midpoints
lie inside the SRAM. The nearest free site was at the SRAM's edge, up to
211 um from the midpoint and beside the driver or the loads, while the
route goes round the SRAM's west side (1,121 um of met1 and met2 for
``sram_dout_buffer206_net``). The buffer then split nothing: that net rose
from 0.714 to 0.782 ns at ss, and sign-off's ``electrical`` check of r23's
second half failed with 9 pins over 0.75 ns (one net and its 8 antenna
diodes). The legalization move that the stage printed was 0.00 um, since
it was counted from the free site.

Since ``7532602``, a buffer whose planned midpoint lies inside a macro goes
halfway along the shortest path round the macros to the far load nearest
the loads' centre, found on a 10 um grid whose cells inside a macro are
closed, and the move is counted from the planned point to the placed
buffer. On r23's eco database, in a scratch run of the stage on twelve
threads: the ten buffers sit 3.6 um west or east of the slot-map SRAMs,
halfway along paths of 970 to 1,110 um; after routing no pin is over 0.75 ns at any corner, with
setup +0.053 ns at ss and hold +0.069 ns at ff, as before; sign-off's
electrical, slack, antenna, routing and placement checks on the final
database made from it all passed (runs/r23_run.rst). That run began before
the move was counted from the planned point; the self-test's run of the
stage as committed places the same buffers, with a largest move of 6.56 um
(``trim_buffer10``). The self-test passes three cases: the stage as it is,
the buffers forced into
``u_slot_map2`` (stops at 1,772.09 um) and the path rule turned off (stops
at 221.72 um, ``trim_buffer1``).

H5: releases named in words, and worst figures over both modes
--------------------------------------------------------------

The README has a release table naming release 1.0's commit (``15508f0``)
and the run that signed it off (r21), and release 1.1's state. The runs
table marks r21 as release 1.0 and r25 as release 1.1 (r23, the first
try, was replaced, and r24's build folder was lost with its machine). The target
table's setup and hold rows give the worst figure over both modes, with the
mode named: hold at ss is func's +0.356 ns (shift +0.473 ns), from
sign-off of r22's database, which repeats r21's.

H6: core_clk residual per region, and sign-off's clock skew figure
------------------------------------------------------------------

Finding: clock-plan review C12 asked for the residual per region at ff as
well as at ss, and sign-off's ``clock_skew_ns`` of 0.707 ns on the release
database had no word against the timing report's 0.481 ns.

Fix: the timing report lists every core_clk region (the drivers below the
trunk, as the eco stage finds them) with its sinks, earliest and latest
arrival and residual, the time by which its latest sink trails the latest
region's, at ss and ff, judged against the 0.6 ns skew. Its self-check
works each residual out again from the printed arrivals and matches the
regions' sinks to the insertion table. On r22's final database, at ss the
largest residual is 0.429 ns and at ff 0.190 ns (0.257 ns at tt), all in
one register region of five flops, and 27 of the 291 regions trail by more
than 0.3 ns at ss.

Sign-off's ``clock_skew_ns`` is the largest spread of any one clock's
register arrivals, midway between early and late, over every mode and
corner, with SRAM clock pins and clock gates left out. On r22 it is
lane_clk0 at ss, whose capture flops sit on a short branch from the pin at
1.221 ns while its other registers reach 1.928 ns (``sta.tsv`` of the
``timing/func/ss_100C_1v60`` session). Its core_clk spread at ss is
0.456 ns.

On the release 1.1 database
---------------------------

Run r25 (runs/r25_run.rst) built release 1.1 from a clean checkout of
``d25b352``, and ``make signoff SIGNOFF_ARGS=--record`` ran sign-off
(SIGNOFF PASS, 29 checks passed) and every project check on its final
database. Each finding on that database:

- H1, not met as stated. The lane report's agreement section, in ns
  (constrained slack minus slack at the pins, worst of the four lanes and
  best of them):

  .. code-block:: text

     corner  setup             hold              lanes within 0.030
     ss      -0.085 .. -0.068  -0.501 .. -0.458  0 of 4
     tt      -0.053 .. -0.042  -0.297 .. -0.275  0 of 4
     ff      -0.037 .. -0.029  -0.201 .. -0.189  0 of 4

  Setup agrees within 0.03 ns for lane 0 at ff only; hold, which sign-off's
  port budget reads against the ideal edge, is harsher by the clock driver's
  delay at every corner. Every lane has positive slack both ways (worst
  +0.891 ns of hold at tt as constrained, +1.132 ns at the pins at ff), and
  ``signoff``'s sdc, constrained and slack checks pass on these
  constraints.
- H2, closed: ``check_lef: PASS, jojoba_hdlc blocks its 3125.24 by
  2091.68 um outline on li1 met1 met2 met3 met4 met5, with 677 pin
  shapes``.
- H3, closed: the view SDC check compares 40 rows (both modes at ss and ff)
  and passes, every figure within 0.4 ps of the committed constraints
  (``hresetn`` recovery 8.0969 against 8.0970 ns at ss, removal 0.1961
  against 0.1960 ns at ff; AHB-Lite input hold 0.1053 ns at ff in both).
- H4, closed: the trim stage placed 11 buffers, the largest 6.56 um from its
  planned point (``trim_buffer10``), and sign-off's electrical check passed
  19 of 19 items with no pin over its transition limit at any corner.
- H5, closed: the README names release 1.0 (``15508f0``, r21) and release
  1.1 (``fd8b29d``, r25) with their runs, runs/runs.rst marks both release
  runs, and the hold row gives the worst figure over both modes with the
  mode named: +0.356 ns at ss, func's removal check (func and shift hold
  +0.470 ns).
- H6, closed: the timing report's largest core_clk region residual is
  0.527 ns at ss and 0.248 ns at ff (``clock_region288``, one sink), and 60
  of the 291 regions trail by more than 0.3 ns at ss. Sign-off's
  ``clock_skew_ns`` is 0.643 ns, lane_clk3's spread at ss from its capture
  flops (1.236 ns) to ``lane_wr_entry[76]`` (1.879 ns); the specification's
  core_clk skew is 0.528 ns at ss over registers and SRAM clock pins, and
  the README's clock row says so.

H1 on the release 1.2 database
------------------------------

Release 1.2 answers H1 with two changes, both judged first in trials on
r25's placement and final database (runs/pin_clock_trials.rst):

- A clkbuf_4 beside each lane clock port takes the port's loads, so that
  its modelled clkbuf_4 driver delays the clock about as little as a lane
  data pin's buf_4 delays the data.
- Each pin-timed input's delay is less its own driving cell's delay into
  its pin, within the bounds that sign-off's port budgets allow.

Run r26 (runs/r26_run.rst) built release 1.2 from a clean checkout. Its
lane report, in ns (slack as constrained minus slack at the pins, the range
over the four lanes):

.. code-block:: text

   corner  setup             hold              lanes within 0.030
   ss      -0.002 .. -0.002  -0.008 .. -0.006  4 of 4
   tt      -0.001 .. -0.001  -0.004 .. -0.004  4 of 4
   ff      -0.001 .. -0.001  -0.003 .. -0.003  4 of 4

The clock's driving cell now takes 0.019 to 0.023 ns at ss to the lane
clock's first cell, against 0.017 ns on a data pin. On r25 it took 0.392 to
0.472 ns. Every lane agrees within 0.03 ns at every corner, and the lane
slack is +0.793 ns of hold at ss as constrained at worst (lane 3), and
+0.800 ns at the pins.

The other pin-timed inputs, with the largest difference on one path:

.. code-block:: text

   corner  eg_ready setup  eg_ready hold  AHB-Lite setup  AHB-Lite hold
   ss      -0.010          -0.091         -0.007          -0.012
   tt      -0.006          -0.055         -0.003          -0.007
   ff      -0.004          -0.040         -0.001          -0.005

The AHB-Lite inputs agree within 0.03 ns at every corner. On r25 their
setup at ss was 0.035 ns harsher than at the pins. ``eg_ready``'s setup
agrees, but its hold is not met as H1 states it: it is checked 0.040 to
0.091 ns harsher than at the pins. ``core_clk``'s port drives the trunk's
root inverter, a clkinv_16 of 0.041 pF, beside the pin, and its clkbuf_8
driving cell takes 0.097 to 0.107 ns at ss into it. Sign-off's port budget
reads ``eg_ready``'s earliest arrival against the ideal edge, so that delay
cannot be taken off. A clkbuf_16 in front of the trunk's root, and a
clkinv_2 and clkinv_8 pair, each raised the whole core_clk tree by 0.17 ns
or more at ss in the trials, and the egress outputs (+0.048 ns in r25, the
block's slowest paths) lost as much. ``eg_ready``'s hold slack is
+0.938 ns at ss and +0.157 ns at ff as constrained. The difference is on the
safe side.
