r03 placement with own scan stitching
=====================================

The flow ran through placement at commit ``c60ed6b`` with six threads, in a
clean export of the commit. Against r02 it has the core's view of ``hresetn``
taken from an ``hclk`` register, scan chains stitched by clock domain with
lockup latches, a buf_12 beside every SRAM address and write-mask pin, wire
estimates before every repair, uncapped setup repair and hold repair at the
fast corner. The stages took 104 s, 16 s, 26 s, 913 s and 122 s.

.. code-block:: text

   setup, ss_100C_1v60             hold, ff_n40C_1v95
   clock       wns (ns) tns (ns)   clock       wns (ns)
   core_clk       1.122    0.000   core_clk       0.148
   hclk           7.662    0.000   hclk           0.115
   lane_clk0      0.306    0.000   lane_clk0      0.133
   lane_clk1      0.306    0.000   lane_clk1      0.114
   lane_clk2      0.306    0.000   lane_clk2      0.143
   lane_clk3      0.306    0.000   lane_clk3      0.134

Clocks are ideal at this stage, so the lane figures are the port window with
no insertion. The lane data paths (port buffer and dlygate4sd3_1) arrive
49.33 to 49.34 ns after the launching edge at ss and 48.39 ns at ff, the same
on all four lanes within 5 ps. A capture branch of about 0.8 to 1.0 ns moves
the setup slack up and the hold slack down by that much.

The eight chains hold 1,229 to 1,230 flip-flops (spread 0.1%). Five lockup
latches sit where chains pass from a lane clock or ``hclk`` into ``core_clk``,
and no chain or domain segment ends on a synchronizer stage. The worst SRAM
pin transition is 0.071 ns at ss (``u_slot_map3.u_macro/addr0[3]``), against
0.50 ns without the drivers.

The floorplan check passed on the placed database, with routing not judged:
utilization 47.0% at the floorplan and 47.6% as placed (cells 0.531 mm2, taps
0.067 mm2 and macros 2.470 mm2 over a core of 6.444 mm2).

The four-state reset simulation of this run's netlist failed. ``eg_sof`` and
``eg_eof`` were unknown from 1,086 ns on while ``eg_valid`` was low, because
the egress registers loaded the packer FIFO's unwritten head in every idle
cycle. Commit ``bae83cf`` loads them only with a word. The design at this
commit also lost frames in a capacity case with one-byte frames (fixed in
``c214364``), so this run is not the design's placement record.
