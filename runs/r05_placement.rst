r05 placement
=============

This is the placement of record. The flow ran through placement at commit
``bae83cf`` with six threads, in a clean export of the commit. Against r03 the
RTL has the drain's pressing rule (``c214364``) and egress registers that load
only with a word (``bae83cf``). The stages took 119 s (synthesis), 19 s
(floorplan), 32 s (power grid), 1,034 s (global placement with scan stitching)
and 159 s (placement and repair), while other jobs shared the machine.

Synthesis gave 36,153 cells with the ten macros, against the planned 34,000.
``CHANNELS`` = 128 is the lowest value accepted and the nearest to that plan.

.. code-block:: text

   setup, ss_100C_1v60             hold, ff_n40C_1v95
   clock       wns (ns) tns (ns)   clock       wns (ns)
   core_clk       0.887    0.000   core_clk       0.119
   hclk           7.289    0.000   hclk           0.115
   lane_clk0      0.306    0.000   lane_clk0      0.171
   lane_clk1      0.306    0.000   lane_clk1      0.122
   lane_clk2      0.306    0.000   lane_clk2      0.136
   lane_clk3      0.306    0.000   lane_clk3      0.131

   lane  corner  data min (ns)  data max (ns)  setup slack (ns)  hold slack (ns)
      0  slow           49.334         49.338             0.306            2.300
      0  fast           48.394         48.395             1.769            1.406

Lanes 1 to 3 match lane 0 within 1 ps. Clocks are ideal at this stage, so the
lane figures are the window with no insertion at the capture flip-flops. The
worst SRAM pin transition is 0.073 ns at ss, with 212 buf_12 drivers beside
the address and mask pins.

Not run on this database in this record: the clock trees, routing and the
whole sign-off run.
