Integration notes
=================

jojoba_hdlc is placed on the chip between the pad ring's telecom-bus inputs on
its west side and the packet buffer on its east side, with the AHB-Lite fabric
and the clock generator to the north. It is a flat hard block with one supply
pair and no level shifters. The die is 3125.24 by 2091.68 um.

The lane report, the Liberty check and the wire capacitance of each corner
come from run r21, the signed-off run (``1aeddbc``), read from its final
database by the report scripts and ``make views`` with parasitics extracted
by the PDK's OpenRCX rules as sign-off extracts them
(``rules.openrcx.sky130A.max.calibre`` at ss, ``nom`` at tt, ``min`` at ff).
The pin positions, the strap centres and the clock insertion table are
still those of run r15 (``9416ff9``) and have not been read again from
r21.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/flow/views``. Each timing model and each SPEF is made in an OpenROAD
session of its own with only its corner loaded. The file
``jojoba_hdlc.views`` lists every view with its checksum, the database it
came from and the generator's commit.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - file
     - corner or mode
     - contents
   * - ``jojoba_hdlc.gds``
     -
     - layout stream, a link to the one written by the final stage
   * - ``jojoba_hdlc.lef``
     -
     - abstract, with pins and a blockage on every layer from nwell to met5
   * - ``jojoba_hdlc.v``
     -
     - gate netlist without supply pins, fill and decap cells left out
   * - ``jojoba_hdlc.pwr.v``
     -
     - gate netlist with supply pins, fill cells left out, decap, taps and
       antenna diodes kept for the chip's LVS
   * - ``jojoba_hdlc_ss_100C_1v60.lib``
     - ss, 100 C, 1.60 V
     - timing model
   * - ``jojoba_hdlc_tt_025C_1v80.lib``
     - tt, 25 C, 1.80 V
     - timing model
   * - ``jojoba_hdlc_ff_n40C_1v95.lib``
     - ff, -40 C, 1.95 V
     - timing model
   * - ``jojoba_hdlc_ss_100C_1v60.spef``
     - ss, max RC
     - parasitics, 730.9 pF of wire in r21 (sign-off)
   * - ``jojoba_hdlc_tt_025C_1v80.spef``
     - tt, nominal RC
     - parasitics, 670.8 pF of wire in r21 (sign-off)
   * - ``jojoba_hdlc_ff_n40C_1v95.spef``
     - ff, min RC
     - parasitics, 596.3 pF of wire in r21 (sign-off)
   * - ``jojoba_hdlc_func.sdc``
     - ``func``
     - constraints as committed
   * - ``jojoba_hdlc_shift.sdc``
     - ``shift``
     - constraints as committed

The abstract's blockages cover the full width from y = 9.675 um to the north
edge. The strip below holds no layout of the block, so the abstract leaves it
open, and the chip's floorplan must add a keep-out there if no chip wiring may
cross the block's outline.

The timing models are written from the functional constraints with the
driving cells taken off the clock ports, since the model generator counts a
clock port's driving cell into every arc. Data inputs keep their driving
cells, so the models' input arcs include the modelled buffer (about 0.02 ns
on the lane inputs at ss). The models have no on-chip-variation derate, since
the generator sets the derates aside. They carry one clock-to-output per edge,
the late one, with no separate early value. The chip's timing must therefore
apply the block's 5% derate to the model's arcs itself. The SRAMs have only a
typical Liberty view, and in r15 (not read again for r21) no worst port path passes through an SRAM,
so the port figures do not rest on it. The SDC files source the sign-off tool's
``sdc.tcl`` for the ``hresetn`` budget (``at_mean_arrival``), which a chip
flow must provide or replace by the figure given under Port timing.

``scripts/check_liberty.sh`` compares each port's arcs in the ss and ff models
with the final database timed directly at the same corner, port by port and
edge by edge. The setup and hold constraints must agree within 2 ps, since
both come from the same extraction and constraints and differ only by the
Liberty's rounding. A clock-to-output must agree within 20 ps, because the
model shifts the output driver's load table by the driver's delay into the
block's own wire and so leaves out the driver's resistance into that wire
(r21 read up to 13 ps less in the model). In r21 every group passes at ss
and ff. The tt model is checked only by the views' own checks. The largest
requirement of each group, in ns, is:

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 14 15 15

   * - ports
     - figure
     - ss, model
     - ss, derated
     - ff, model
     - ff, derated
   * - lane inputs
     - setup
     - 1.454
     - 1.550
     - 0.393
     - 0.426
   * - lane inputs
     - hold
     - -0.838
     - -0.749
     - -0.260
     - -0.227
   * - ``eg_ready``
     - setup
     - 3.798
     - 4.191
     - 1.045
     - 1.182
   * - ``eg_ready``
     - hold
     - -1.425
     - -1.119
     - -0.380
     - -0.271
   * - ``eg_*`` outputs
     - clock-to-output
     - 3.813
     - 4.008
     - 1.383
     - 1.454
   * - AHB-Lite inputs
     - setup
     - 4.182
     - 4.442
     - 1.166
     - 1.248
   * - AHB-Lite inputs
     - hold
     - 0.102
     - 0.213
     - 0.022
     - 0.063
   * - AHB-Lite outputs
     - clock-to-output
     - 2.300
     - 2.420
     - 0.784
     - 0.826

The derated columns are the database timed with the constraints' derates, as
sign-off times it, and show by how much the models understate the block
(up to 0.32 ns on ``eg_ready`` hold at ss). The AHB-Lite inputs include
``hresetn``, and its arcs are recovery and removal. The other resets and the
scan ports are not compared.

Pins
----

Lane pins are on the west edge, in four groups of twelve at a pitch of 6.8 um,
lane 0 southmost. Each group is centred on its quarter of the core height, and
each lane's forwarded clock is in the middle of its group, so its data pins lie
at most six positions from it. Within a group the order from south to north is:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - position
     - pin
   * - 1 to 4
     - ``laneN_data[0]`` to ``laneN_data[3]``
   * - 5
     - ``laneN_slot``
   * - 6
     - ``laneN_fp``
   * - 7
     - ``lane_clkN``
   * - 8
     - ``laneN_par``
   * - 9 to 12
     - ``laneN_data[4]`` to ``laneN_data[7]``

As placed in r15, with y measured from the die's south edge to the pin's
centre:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - lane
     - ``laneN_data[0]``
     - ``lane_clkN``
     - ``laneN_data[7]``
   * - 0
     - 232.22 um
     - 273.02 um
     - 307.02 um
   * - 1
     - 749.70 um
     - 790.50 um
     - 824.50 um
   * - 2
     - 1267.18 um
     - 1307.98 um
     - 1341.98 um
   * - 3
     - 1784.66 um
     - 1825.46 um
     - 1859.46 um

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 20 30

   * - pins
     - edge
     - layer
     - shape
     - extent (r15)
   * - lane pins
     - west
     - met3
     - 1.2 by 0.3 um
     - y from 232.22 to 1859.46 um
   * - ``eg_*``
     - east
     - met3
     - 0.8 by 0.3 um
     - y from 1017.62 to 1121.66 um
   * - AHB-Lite, ``irq``, ``core_clk``, ``hclk``, resets, scan ports
     - north
     - met2
     - 0.14 by 0.485 um
     - x from 940.01 to 2186.61 um

The egress stream lies within the middle 40% of the east edge and the north
pins within the middle 40% of the north edge.

Power
-----

The block's supplies are ``VPWR`` and ``VGND``, the SRAMs' ``vccd1`` and
``vssd1`` joined to them. The grid has met1 rails, met4 vertical straps and
met5 horizontal straps, and the met5 straps are the block's supply pins. Each
strap is 1.6 um wide and runs across the whole die, and its pin shapes are the
strap itself and a 1.6 by 1.6 um square at each end, on the west edge (x from
0 to 1.6 um) and on the east edge (x from 3123.64 to 3125.24 um). The chip's
grid joins the block at those ends.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - net
     - straps
     - strap centres (r15)
   * - ``VPWR``
     - 76
     - y = 38.08 um + k x 27.2 um, up to 2078.08 um
   * - ``VGND``
     - 76
     - y = 24.48 um + k x 27.2 um, up to 2064.48 um

Five short ``VPWR`` met5 pieces at y = 18.7 um, near the south edge, also
belong to the pin but reach no edge, so the chip's grid must not count on
them. The static drop allowed inside the block is 3% of the
supply on each rail, and the chip's own drop comes on top of it.

Clocks and resets
-----------------

All six clocks are unrelated, and every crossing inside the block is
synchronized. The chip must deliver ``lane_clkN`` with its lane's data, as the
mapper forwards it, and route the group as a bus so that the data-minus-clock
skew at the block's pins stays within the window given under Port timing.

Clock insertion in r15 is the late arrival of the rising edge at the register
clock pins, in ns. "As constrained" counts from the ideal edge through the
constraints' driving cell on the clock port (a clkbuf_8 on ``core_clk`` and
``hclk``, a clkbuf_4 on the lane clocks) with the 5% derate. "Model" is the
clock tree path in the timing models, from an undriven pin and without
derates.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - clock
     - ss, as constrained
     - tt, as constrained
     - ff, as constrained
     - ss, model
     - tt, model
     - ff, model
   * - ``core_clk`` registers
     - 1.587 to 4.548
     - 0.905 to 2.519
     - 0.605 to 1.647
     - 1.167 to 3.988
     - 0.665 to 2.202
     - 0.441 to 1.434
   * - ``core_clk`` egress registers
     - 1.587 to 1.597
     - 0.905 to 0.912
     - 0.605 to 0.609
     -
     -
     -
   * - ``core_clk`` SRAM clock pins (estimate)
     - 1.900 to 4.045
     - 1.076 to 2.295
     - 0.725 to 1.513
     -
     -
     -
   * - ``hclk`` registers
     - 0.697 to 0.829
     - 0.397 to 0.475
     - 0.272 to 0.325
     - 0.523 to 0.648
     - 0.300 to 0.374
     - 0.206 to 0.256
   * - ``lane_clk0..3`` registers
     - 1.346 to 1.941
     - 0.736 to 1.087
     - 0.475 to 0.714
     - 0.609 to 1.150
     - 0.353 to 0.667
     - 0.239 to 0.450

In the ss model the clock pins present 0.128 to 0.136 pF on the lane clocks,
0.106 pF on ``core_clk`` and 0.036 pF on ``hclk`` (0.112 to 0.121 pF,
0.105 pF and 0.035 pF at ff). Each lane clock pin drives its capture branch
beside the pin and, over about 600 um of wire, the root buffers of the lane's
register tree, and the chip's clock driver must be sized for that load.

Each domain has its own reset, asserted asynchronously. A reset must be held
for at least four cycles of the slowest clock that has to see it: four
``lane_clkN`` cycles for ``core_rst_n`` and the lane resets, four ``hclk``
cycles for ``hresetn``. A shorter pulse can leave a lane FIFO or the AHB
handshake in an inconsistent state. ``hresetn`` must be released on an
``hclk`` edge, as AHB requires, and the other resets may be released at any
time.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - reset
     - released through
     - a reset of this domain alone
   * - ``lane_rst_nN``
     - two-stage synchronizer on ``lane_clkN``, together with ``core_rst_n``
     - Lane N stops taking slots, its receiver and the write side of its FIFO
       are reset, and the core side flushes the FIFO once its own
       synchronizer on ``core_clk`` sees the reset, so slots already queued
       are discarded. After release the lane takes slots again from the next
       frame pulse. Other lanes, the engines, the core registers and the
       AHB-Lite slave are not affected.
   * - ``core_rst_n``
     - two-stage synchronizer on ``core_clk``, and each lane's synchronizer
     - Every core register returns to its reset value and every lane FIFO is
       emptied from both sides. Open frames are lost without an end and
       ``eg_valid`` is low until the release. Slot maps keep their contents.
       After release each engine writes a disabled context to all 256
       addresses, so every channel is disabled. The AHB-Lite slave sees the
       reset through a synchronizer on ``hclk``: an outstanding transfer ends
       with an ERROR response, and every transfer ends with ERROR until the
       slave has seen the release.
   * - ``hresetn``
     - none, taken directly by the AHB-Lite slave and timed by recovery and
       removal on ``hclk``
     - The slave returns to idle. A transfer outstanding at the assertion is
       carried out in the core at most once. The core sees the reset only
       through a synchronizer (``host_awake``), and its registers are not
       affected.

With ``scan_mode`` high the reset synchronizers pass the reset ports straight
through.

Port timing
-----------

Budgets are measured from the ideal clock edge at the block's clock pin, so
the block's own clock insertion is counted inside the block.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - ports
     - clock
     - budget outside the block
   * - ``laneN_*``
     - ``lane_clkN``
     - valid from 3.5 ns before to 1.0 ns after each rising edge at the pins
   * - ``eg_*``
     - ``core_clk``
     - 8.7 ns on inputs and outputs
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 9.0 ns on inputs and outputs
   * - ``hresetn``
     - ``hclk``
     - 9.0 ns, from the mean ``hclk`` arrival at the registers that it reaches
   * - ``scan_*``
     - each chain's clock
     - 16 ns in shift mode

Inputs are modelled as driven by a sky130_fd_sc_hd__buf_2 (lane data by a
buf_4, ``core_clk`` and ``hclk`` by a clkbuf_8, lane clocks by a clkbuf_4), and
every output drives 10 fF.

The lane inputs' delays (``-max 47.94``, ``-min 1.0`` of the 51.44 ns period)
state the window exactly at the ideal edge. The clkbuf_4 on the lane clock
port then delays the clock by 0.42 to 0.48 ns at ss (0.17 to 0.20 ns at ff)
before its first buffer, against 0.02 ns for the buf_4 on a data pin, so the
window that the constraints check lies later than the window at the pins by
the difference. ``scripts/lane_report.sh`` gives both: the slack as
constrained, and the slack against the window at the pins, with the driving
cells' delays taken out of both sides. Every lane has twelve pins and eleven
capture flip-flops (``u_lane_rxN.capture_*``), and each lane is timed at ss,
tt and ff in a session of its own. The report fails when a lane has no
positive slack, or when the input delays do not state the window.

Lane report of r21, in ns. Insertion is the late arrival at the capture
flip-flops as constrained, data minus clock is the late data against the
early clock, each from its pin, over the eleven flip-flops, and "at pins" is
the slack against the window at the pins.

.. list-table::
   :header-rows: 1
   :widths: 8 7 11 15 10 11 10 14 14

   * - corner
     - lane
     - insertion
     - data minus clock
     - spread
     - setup
     - hold
     - setup at pins
     - hold at pins
   * - ss
     - 0
     - 1.283
     - 0.652 to 0.664
     - 0.012
     - 1.471
     - 1.016
     - 1.068
     - 1.452
   * - ss
     - 1
     - 1.337
     - 0.639 to 0.647
     - 0.008
     - 1.527
     - 0.966
     - 1.090
     - 1.437
   * - ss
     - 2
     - 1.308
     - 0.643 to 0.651
     - 0.008
     - 1.502
     - 0.993
     - 1.085
     - 1.441
   * - ss
     - 3
     - 1.257
     - 0.664 to 0.673
     - 0.009
     - 1.452
     - 1.047
     - 1.062
     - 1.465
   * - tt
     - 0
     - 0.711
     - 0.301 to 0.306
     - 0.005
     - 2.033
     - 0.924
     - 1.787
     - 1.187
   * - tt
     - 1
     - 0.732
     - 0.299 to 0.303
     - 0.004
     - 2.054
     - 0.904
     - 1.791
     - 1.185
   * - tt
     - 2
     - 0.718
     - 0.299 to 0.303
     - 0.004
     - 2.042
     - 0.918
     - 1.791
     - 1.184
   * - tt
     - 3
     - 0.695
     - 0.305 to 0.310
     - 0.004
     - 2.019
     - 0.942
     - 1.785
     - 1.192
   * - ff
     - 0
     - 0.459
     - 0.212 to 0.215
     - 0.003
     - 2.177
     - 0.955
     - 2.009
     - 1.135
   * - ff
     - 1
     - 0.468
     - 0.212 to 0.215
     - 0.003
     - 2.187
     - 0.945
     - 2.009
     - 1.134
   * - ff
     - 2
     - 0.462
     - 0.211 to 0.214
     - 0.002
     - 2.182
     - 0.951
     - 2.011
     - 1.133
   * - ff
     - 3
     - 0.445
     - 0.215 to 0.217
     - 0.003
     - 2.166
     - 0.968
     - 2.007
     - 1.137

The chip's routing of a lane group adds its own skew to the spread, and the
sum must stay within the slack at the pins. The lowest slack is 0.904 ns of hold at
tt (lane 1) as constrained, and 1.133 ns of hold at ff (lane 2) at the pins.

Timing exceptions
-----------------

The table lists every exception in the constraints of both modes with its
reason. Every maximum delay is 10 ns with ``-ignore_clock_latency``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 24 34

   * - mode
     - exception
     - objects
     - reason
   * - func
     - case analysis 0
     - ``scan_mode``
     - tied low in functional mode, which selects the reset synchronizers and
       the clock gates' enables
   * - func
     - case analysis 0
     - ``scan_en``
     - tied low in functional mode, which selects the functional data inputs
   * - func
     - maximum delay, no hold check
     - from ``scan_in*``
     - never selected in functional mode, so the delay to the chain heads is
       only bounded
   * - func
     - maximum delay, no hold check
     - to ``scan_out*``
     - not sampled in functional mode, so the delay from the chain tails is
       only bounded
   * - func
     - maximum delay, no hold check
     - from ``core_rst_n``, ``lane_rst_n*``
     - asserted asynchronously and released through reset synchronizers, so
       only the delay to the first stages is bounded
   * - func
     - maximum delay, no hold check
     - ``lane_clkN`` to ``core_clk``
     - write pointers and held FIFO entries reach the core through
       synchronizers, so their skew is bounded and not their phase
   * - func
     - maximum delay, no hold check
     - ``core_clk`` to ``lane_clkN``
     - the read pointer and the overflow toggle return to the lane through
       synchronizers
   * - func
     - maximum delay, no hold check
     - ``hclk`` to ``core_clk``
     - register requests, held words and their toggles cross through
       synchronizers
   * - func
     - maximum delay, no hold check
     - ``core_clk`` to ``hclk``
     - acknowledges, read data and the interrupt level cross back through
       synchronizers
   * - shift
     - case analysis 1
     - ``scan_mode``
     - held high through the test, which bypasses the reset synchronizers and
       opens every clock gate
   * - shift
     - case analysis 1
     - ``scan_en``
     - held high while the chains shift
   * - shift
     - maximum delay, no hold check
     - from the functional inputs
     - held steady by the tester while the chains shift
   * - shift
     - maximum delay, no hold check
     - to the functional outputs
     - the tester samples only ``scan_out`` while the chains shift
   * - shift
     - no hold check
     - from each clock's registers to the D inputs of every other clock's
       registers
     - ``scan_en`` holds every scan flip-flop on SCD, so a D input fed from
       another clock captures nothing. The chains cross domains through SCD
       and lockup latches, which stay timed.
   * - shift
     - maximum delay, no hold check
     - from ``core_rst_n``, ``lane_rst_n*``
     - held inactive by the tester and passed straight to the registers by
       the synchronizer bypass, so only the delay is bounded

In shift mode all six clocks are defined at 40 ns and timed together, since
the tester drives every clock pin from one 25 MHz source.

Test
----

There are eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. In shift
mode ``scan_mode`` and ``scan_en`` are 1 and every clock pin is driven at
25 MHz. ``scan_mode`` at 1 bypasses the reset synchronizers, so the tester
controls the resets directly, and opens every clock gate.
