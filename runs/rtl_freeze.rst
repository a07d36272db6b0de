RTL freeze
==========

The RTL is frozen as of commit ``bae83cf``, the last commit that changed
``rtl/`` or the file list in ``design.json``. Later RTL changes need a reason
from a report, a review finding or a failing test, and are recorded here.

No report so far has called for an RTL change. Equivalence and the RTL
comparison passed on r07's clock-tree database, and the gate simulation
failure of that database came from synthesis splitting bus ports, which is a
flow setting. The one assertion that stops an all-ones start of the RTL bench
(listed in the README) is outside the synthesized logic.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells, synthesized netlist
     - 36,153 (ten SRAM macros included)
     - ``stat`` of synthesis, r07 and r08
   * - standard-cell area, synthesized
     - 427,414 um2
     - the same, less 2,470,081 um2 of SRAMs
   * - standard-cell area with scan flip-flops
     - 488,994 um2
     - floorplan, each flip-flop counted as its scan twin
   * - core
     - 3105.00 by 2069.92 um (6.427 mm2), origin at (10.12, 10.88)
     - floorplan
   * - die
     - 3125.24 by 2091.68 um
     - floorplan

The core follows from the cell area with scan and the macro area at the
specification's 46% utilization (2,959,075 um2 over 6,432,772 um2), with a
width of 1.5 times the height, the height rounded to whole rows of 2.72 um and
the width to the 0.46 um site. A 10 um margin on every side gives the die.
