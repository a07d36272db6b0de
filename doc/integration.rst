Integration notes
=================

jojoba_hdlc is placed on the chip between the pad ring's telecom-bus inputs on
its west side and the packet buffer on its east side, with the AHB-Lite fabric
and the clock generator to the north. It is a flat hard block with one supply
pair and no level shifters.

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

The egress stream (``eg_*``) is on the east edge, within the middle 40% of its
height. AHB-Lite, ``irq``, ``core_clk``, ``hclk``, every reset and the scan
ports are on the north edge, within the middle 40% of its width. Pins are on
met3 on the west and east edges and on met2 on the north edge.

Clocks and resets
-----------------

All six clocks are unrelated, and every crossing inside the block is
synchronized. The chip must deliver ``lane_clkN`` with its lane's data, as the
mapper forwards it, and route the group as a bus so that the data-minus-clock
skew at the block's pins stays within the window given below.

``hresetn`` must be released on an ``hclk`` edge, as AHB requires. The other
resets may be released at any time. A reset must be held for at least four
cycles of the slowest clock that has to see it (four ``lane_clkN`` cycles for
``core_rst_n`` and the lane resets, four ``hclk`` cycles for ``hresetn``). A
shorter pulse can leave a lane FIFO or the AHB handshake in an inconsistent
state.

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
   * - ``scan_*``
     - each chain's clock
     - 16 ns in shift mode

Inputs are modelled as driven by a sky130_fd_sc_hd__buf_2 (lane data by a
buf_4, ``core_clk`` and ``hclk`` by a clkbuf_8, lane clocks by a clkbuf_4), and
every output drives 10 fF.

Power
-----

The block's supplies are ``VPWR`` and ``VGND``, the SRAMs' ``vccd1`` and
``vssd1`` joined to them. The grid's met5 straps run east to west across the
block and end in pins on both edges, where the chip's grid joins them. The
static drop allowed inside the block is 3% of the supply on each rail, and the
chip's own drop comes on top of it.

Test
----

There are eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. In shift
mode ``scan_mode`` and ``scan_en`` are 1 and every clock pin is driven at
25 MHz. ``scan_mode`` at 1 bypasses the reset synchronizers, so the tester
controls the resets directly, and opens every clock gate.
