r02 first placement
===================

The flow ran from synthesis through placement at commit ``b030d3d`` (RTL of
``433f6c0``, ``CHANNELS`` = 128), with five threads, in a clean export of the
commit. The stages took 127 s (synthesis), 20 s (floorplan), 35 s (power
grid), 889 s (two global placements, the second timing-driven, with scan
stitching) and 79 s (placement and repair), 19 minutes in all.

Synthesis gave 36,360 cells with the ten macros, 426,965 um2 of standard cells,
9,791 flip-flops and 256 clock gates. The core is 3105.00 by 2069.92 um
(6.427 mm2), sized for 46% from the cell area with scan flip-flops and the
macros; after placement and repair it is at 48%.

Slack after placement at ss_100C_1v60 with ideal clocks, 5% derates and the
specification's uncertainty:

.. code-block:: text

   clock                  wns (ns)   tns (ns)
   core_clk                 -0.665     -0.665
   hclk                      0.571      0.000
   lane_clk0                -2.463   -355.067
   lane_clk1                -2.402   -232.814
   lane_clk2                -2.402   -289.548
   lane_clk3                -2.543   -262.941

The one failing ``core_clk`` endpoint was the first stage of the core's
synchronizer of the AHB reset. It sampled the ``hresetn`` pin, whose 9.0 ns
input delay left 1 ns of the 10 ns crossing bound for the wire. Core-to-core
paths were positive (worst +0.88 ns). Commit ``0fd7746`` makes the core sample
an ``hclk`` register that ``hresetn`` clears.

The lane figures are not lane data paths. The flow leaves ``scan_en`` free so
that shift paths get hold repair, and ``repair_design`` buffered it as a chain
of 25 buf_16 cells (11.9 ns) into the capture flip-flops' scan enables, over
the 10 ns core-to-lane bound. Sign-off holds ``scan_en`` at 0 in ``func``. At
the fast corner only ``lane_clk3`` failed (-1.474 ns), on a scan path from an
``hclk`` register into a lane-3 capture flip-flop, because ``execute_dft_plan``
mixed the domains in one chain. Own stitching by domain follows.

The lane data paths themselves, with ideal clocks:

.. code-block:: text

   lane  corner  data min (ns)  data max (ns)  setup slack (ns)  hold slack (ns)
      0  slow           49.312         49.313             0.336            2.277
      0  fast           48.386         48.386             1.779            1.397

(lanes 1 to 3 gave the same figures). A trial global route outside the flow,
with no layer adjustments, left 50 overflowing gcells (39 on met2), all in the
gcell row just above the tops of slot maps 0 to 2.

Not run: hold repair, clock trees, routing. The SRAM address and mask pins have
no strong drivers yet.
