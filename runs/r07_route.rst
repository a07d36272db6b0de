r07 placement and routing
=========================

r07 is the first run from a clean export to a detailed route. It places at a
density of 0.40, routability-driven, on eight threads (commit ``058dd13``), and
each later attempt restarts from the same clock-tree database.

Placement
---------

Global placement took 1,003 s. The routability mode could not reach its
target and fell back to its least congested iteration (weighted congestion
1.09, 5.9% of the cell area added as inflation).

.. code-block:: text

   after placement, ideal clocks      after the clock tree
   core_clk setup (ss)   +1.311 ns    setup (ss)    +0.196 ns
   lane setup (ss)       +0.306 ns    hold (ff)     +0.055 ns
   hold (ff)             +0.113 ns

Global route
------------

The first global route, with the layer adjustments of r06 (0.6, 0.45, 0.2 and
0.15 on met1 to met4), overflowed on 1,621 gcells, so routability-driven
placement alone gained little over r06 (1,787). The congestion report showed
two causes. About 250 gcells of horizontal overflow sat in the packer area
between the context and packing columns, and the router had pushed a further
200 or so of packer wires across the two pack macros, where every layer up to
met3 is obstructed. The rest were SRAM pins on the top edges, in the gcell row
that the macro covers by 0.8 um.

Lower adjustments (0.45, 0.35, 0.1 and 0.1, commit ``1ae79ae``) gave the
packer the tracks it needed:

.. code-block:: text

   layer   adjustments 0.6/0.45/0.2/0.15   0.45/0.35/0.1/0.1
   met1            186                           9
   met2            365                         195
   met3            947                         342
   met4            123                          53
   total         1,621                         599

Of the 251 gcells in the second report, 245 are SRAM top-edge pins at a
capacity of 0 or 1, which the detailed router is known to reach. Slack at
global route was +0.175 ns setup at ss and +0.056 ns hold at ff.

Antenna repair at global route first stopped with ``GRT-0232`` (routing
congestion too high) during its own incremental route, as it had on r06. It
now runs with ``-allow_congestion`` and inserted 3,778 diodes and 621 jumpers
in four rounds.

Detailed route
--------------

The first detailed route took 80 minutes on eight threads:

.. code-block:: text

   iteration    0       1       2      3    7    47   64
   markers   30,707  11,282  10,499  1,710  152   13    7

Seven markers were left, all shorts inside slot map macros on met1 and met2,
on three nets (``cmd_data[14]``, ``map_din0[29]`` and a repair buffer's net).
Their global-route guides ran straight through ``u_slot_map2`` and
``u_slot_map3``, with a load on each side of the macro. Global routing had
been given only five congestion rounds, too few to move them. The last 17
iterations, on these markers alone, took 31 minutes.

check_antennas then found 84 nets over the limit. The repair's second
detailed route started again at 9,032 markers, because the new diodes moved
cells, and was stopped, since each further round would have cost as much
again.

Changes for the next attempt (commit ``cc4ce8a``): 50 congestion rounds, an
antenna margin of 50 at global route, a database written after the first
detailed route, and any router or antenna violation left at the end handed to
the eco stage, which routes those nets again and fails if it cannot clear them.

Third attempt
-------------

With 50 congestion rounds the global route overflowed on 527 gcells, and all
184 gcells of its two-dimensional report were SRAM top-edge pins. The first
detailed route then converged in eight iterations and 30 minutes:

.. code-block:: text

   iteration    0       1       2      3    4   5   6-7   8
   markers   32,356  12,305  11,054  1,377  141  39   4    0

Antenna repair at global route inserted 7,559 diodes and 1,152 jumpers. After
detailed routing, 76 nets were still over the limit (long met3 runs into
``buf_2`` inputs, side-area ratios up to 977 against 400), then 2, then 1.
Each round of repair moved cells for the new diodes and cost a detailed route
of 15 to 20 minutes. The route stage ended with no router marker and no
antenna violation after 7,059 s.

Extraction
----------

The extracted route missed setup badly:

.. code-block:: text

   corner  check   wns (ns)   tns (ns)  failing
   slow    setup    -2.729  -2354.325     2424
   slow    hold      0.310      0.000        0
   fast    setup     2.203      0.000        0
   fast    hold     -0.077     -2.430       54

   core_clk insertion (ss)   clock tree   route
   egress registers            2.300      3.129
   sram port 0                 1.777-3.083  2.495-4.298
   sram port 1                 2.655-2.995  3.559-4.041

Global route had estimated +0.175 ns. The flow estimated wires with
``set_wire_rc`` from the technology LEF, whose layer figures give 57% of the
correlated capacitance on met2 (7.8e-5 against 1.36e-4 pF/um) and 40% on met3
(8.6e-5 against 2.15e-4 pF/um). Placement, the clock tree and timing repair
were therefore all tuned to wires that were too light, and the worst paths
(packer entry updates through slow nets of up to 1.2 ns transition) and the
clock tree grew once extracted. The flow now reads the correlated layer
figures of the sky130hd platform (commit ``77306c6``), and r09 runs the whole
flow again with them.

The eco stage was not run on r07: its timing repair of 2,424 endpoints on a
routed database would not have been judged before r09. The final stage
(fill, GDS, picture) ran on the routed database as it was, so that a whole
sign-off run could be made on it.
