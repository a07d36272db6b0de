Trials t1 to t6: clock pins loaded like data pins, and input delays counted from the data pin
=============================================================================================

Finding H1 of the release 1.1 review asks that the lane report's slack as
constrained and its slack at the pins agree within 0.03 ns for every lane at
ss, tt and ff, and that the other inputs timed against a clock pin agree
likewise. On r25's final database they differ by 0.46 to 0.50 ns for hold at
ss (runs/release_1_1_findings.rst, "On the release 1.1 database").

Cause
-----

A session of our own on r25's final database at ss, with sign-off's
parasitics, read the port nets and the delay of each port's driving cell into
its net (``report_net`` and the timing arcs from each port):

.. code-block:: text

   port          first cells on the port's net                   net load (pF)  driving cell  its delay at ss (ns)
   lane_clk0     lane0_capture_clock0 (clkdlybuf4s18_2, 36 um)
                 and clkbuf_0_lane_clk0 (clkbuf_16, the lane
                 tree's root, 610 um)                                  0.1208   clkbuf_4      0.401 early, 0.443 late
   lane0_data[2] input21447 (buf_4, 9 um)                              0.0035   buf_4         0.016 to 0.019 late
   core_clk      clock_trunk67 (clkinv_16, the trunk's root, 18 um)    0.04     clkbuf_8      0.097 early, 0.107 late
   hclk          clkbuf_0_hclk (clkbuf_16, 13 um)                      0.01     clkbuf_8      0.028 early, 0.031 late
   ahb_hsel      input21405 (buf_4, 22 um)                             -        buf_2         0.043 to 0.049 late

OpenSTA counts only the load-dependent part of a driving cell's delay, on the
arcs from the port to its first cells. Sign-off's port-budget check reads each
input delay against the ideal clock edge at the port, ahead of the clock's
driving cell: with ``-min 1.0`` counted from the lane clock's first cell it
reported "[1.442, 48.38] ns against the pin edge (min at most 1)". Against
that edge the earliest arrival may be at most the specification's figure. The window at the pins counts the data at its pin from the clock at its
pin, each after its own driving cell. The two readings agree only where the
clock's driving cell and the data's delay their pins alike. On the lane clocks
the long port net to the tree's root made the clock's driving cell 0.42 ns
slower than the data's, and the 5% derates on that delay add its spread on
the setup side. On the AHB-Lite inputs the weak buf_2 makes the data's driving
cell the slower one.

Two changes follow, both committed at ``2e5de03``:

- ``flow/cts.tcl`` puts a clock buffer beside each lane clock port, which takes
  the capture branch and the tree's root off the port's net.
- The constraints take each pin-timed input's own driving-cell delay off its
  input delay, which puts the data at its pin where the budget has it. How much
  may be taken off is bounded so that sign-off's reading of the budget still
  holds: on the latest arrival at most the clock's early arrival at its first
  cell, and on the earliest at least its late arrival there.

The trials
----------

Each trial ran ``make cts`` in a clone of ``/work/main`` with a copy of r25's
kit, synthesis, floorplan, power-grid, global-placement and placement folders.
The trial's change stood uncommitted in the clone. t1 ran with 12 threads and
t2 and t4 with 6, so none of them is a run of the committed flow. Figures are
from each stage's ``clocks.rpt`` and from a session of our own for each corner
on the stage's database, with one corner's Liberty and placement estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock at the first cell past the port, ss (ns)
     - clock at the first cell past the port, ff (ns)
     - core_clk tree, latest region at ss (ns)
     - egress registers at ss, mean (ns)
     - egress outputs, worst setup at ss (ns)
     - lane inputs, worst setup / hold at ss (ns)
   * - r25
     - none (r25's own clock-tree stage)
     - lanes 0.464 to 0.549; core_clk 0.098 to 0.109
     - lanes 0.217 to 0.257; core_clk 0.043 to 0.048
     - 2.769
     - 2.615
     - +0.068 (eg_data[10])
     - 1.025 / 1.355
   * - t1
     - clkbuf_8 beside each lane clock port; clkbuf_16 beside core_clk's
     - lanes 0.035 to 0.041; core_clk 0.034 to 0.038
     - lanes 0.014 to 0.016; core_clk 0.015 to 0.016
     - 2.942
     - 2.788
     - -0.004 (eg_status[1])
     - 1.351 / 1.118
   * - t2
     - clkbuf_4 beside each lane clock port
     - lanes 0.025 to 0.031; core_clk as r25
     - lanes 0.010 to 0.013
     - 2.769
     - 2.615
     - +0.068 (as r25)
     - 1.580 / 0.878
   * - t4
     - as t2, and a clkinv_2 driving a clkinv_8 beside core_clk's port
     - core_clk 0.031 to 0.035
     - core_clk 0.013 to 0.015
     - 2.990
     - 2.836
     - -0.055 (eg_status[1])
     - 1.580 / 0.878

The clkbuf_16 in front of core_clk's trunk took 0.264 ns at ss into the trunk's
root inverter in t1. The inverter pair took 0.358 ns in t4. Each raised the
whole core_clk tree by 0.17 ns or more, and the egress outputs lost as much:
they are the block's slowest paths, +0.048 ns at ss on r25's final database.
r25's core_clk insertion is 2.933 ns at ss against the timing report's 3.0 ns
target. core_clk therefore keeps its trunk's root on the port's net, and
eg_ready's hold stays harsher as constrained than at the pins (see t3).

t1 was also run through the start of the route stage. Its global route before
repair gave -0.131 ns (17 endpoints, -0.627 ns in all) at ss, where r25's gave
-0.139 ns (30 endpoints, -1.366 ns). The run was stopped during repair, once
the core_clk buffer was dropped.

The clkbuf_4 of t2 is the committed lane clock pin buffer. Its input
(0.0022 pF) is close to a lane data pin's buf_4 (0.0025 pF), and it leaves the
clock 0.010 to 0.015 ns later at its first cell than a clkbuf_8 would. It drives
the port's former 0.12 pF, so it delays the capture flops and the lane trees by
about 0.08 ns more than a clkbuf_8 would, against lane slack of about 0.9 ns.

t3: the constraints on r25's final database
--------------------------------------------

The committed constraints at ``2e5de03`` were read with r25's final database
and the parasitics of r25's lane report. That database has no lane clock pin
buffer, so the lanes still show the old driving-cell delay. The runs were:

- the lane report at ss, tt and ff, with r25's parasitics;
- ``signoff run --only sdc,constrained`` (4 jobs) in a clone whose build
  folder is r25's;
- ``flow/views.tcl`` into a folder of its own;
- ``scripts/check_view_sdc.sh`` on those views;
- ``scripts/check_liberty.sh`` at ss and ff on those views;
- the self-tests of the lane report, the views and the view SDC check, the
  last two with their cases brought to the new figures (``pin_references``
  now gives each clock's early and late arrival, and ``pin_driver_delays``
  each input's driving-cell delays).

.. code-block:: text

   lane report, slack as constrained minus slack at the pins (ns)
             lanes setup     lanes hold      eg_ready setup/hold   AHB-Lite setup/hold
   ss        -0.052..-0.068  -0.458..-0.501  -0.010 / -0.091       -0.007 / -0.012
   tt        -0.033..-0.044  -0.275..-0.297  -0.006 / -0.055       -0.003 / -0.007
   ff        -0.023..-0.030  -0.189..-0.201  -0.004 / -0.040       -0.001 / -0.005
   window    4 lanes exact (-max 47.923, before/after 3.500/1.000)

   PASS  constrained  19 of 19 items passed, 250 s
   PASS  sdc          27 of 27 items passed, 250 s
   views: PASS
   view SDC check: PASS, every figure within 0.005 ns of the committed constraints
   liberty check: PASS (ss and ff)
   lane report self-test: PASS (11 cases)
   views self-test: PASS
   view SDC check self-test: PASS (6 cases)

With the committed constraints alone, the AHB-Lite inputs agree within
0.03 ns at every corner. Before, their setup at ss was 0.035 ns harsher than
at the pins. eg_ready's setup agrees, and its hold stays 0.040 to 0.091 ns
harsher, which is core_clk's trunk inverter on the port's net. The lanes need
the pin buffer, which the full run r26 builds.

t5 and t6: a small inverter in front of core_clk's trunk
--------------------------------------------------------

After release 1.2, ``eg_ready``'s hold was still checked 0.091 ns harsher at
ss than at the pins. With the lane report's terms (``scripts/lane_report.tcl``),
the difference on an input's hold path is

.. code-block:: text

   constrained - at the pins = d + e - 2 l

where ``d`` is the input's own driving-cell delay into its pin at the path's
edge, and ``e`` and ``l`` are the clock's early and late arrival at its first
cell past the port, so ``l`` is the clock's driving-cell delay. On r26's final
database this gives 0.0257 + 0.0967 - 2 x 0.1069 = -0.091 ns at ss and
0.0106 + 0.0419 - 2 x 0.0464 = -0.040 ns at ff, the lane report's figures.
The difference is within 0.03 ns only when the clock's driving cell takes
less than about 0.05 ns at ss. That delay follows the port net's load, which
the trunk's root clkinv_16 (0.038 pF) sets.

What-if sessions of our own on r26's final database (sign-off's parasitics,
one corner each) put a smaller master on the root, with nothing else moved:

.. code-block:: text

   root        clock at the root (ns, ss)   core_clk registers, latest (ns, ss)   egress outputs, setup (ns, ss)   eg_ready hold difference ss / ff (ns)
   clkinv_16   0.107                        2.872                                 +0.065                           -0.091 / -0.040 (r26)
   clkinv_8    0.065                        2.919                                 +0.017                           -
   clkinv_4    0.039                        3.115                                 -0.178                           -0.017 / -0.007
   clkinv_2    0.026                        3.585                                 -0.649                           -0.003 / -0.001

The root drives 0.125 pF (0.066 pF of it wire) to two cells 300 um away, so a
small root slows the whole tree, as t1 and t4's cells in front of it did. Two
things made a third form possible:

- r26's trunk has one parity inverter, ``clock_parity0``, right below the
  root, and 283 of the 291 sink regions lie beneath it. The other eight, under
  ``clock_trunk66``, each carry one or two delay cells.
- A small inverter in front of the root adds one inverter to every path, so
  the parity count moves the parity inverter off the branch with 283 regions
  and onto the other. That branch's regions then need less delay.

``flow/clock_tree.tcl`` now puts a clkinv_4 (``core_clk_pin_inverter``,
0.010 pF) beside the pin, and counts it in the trunk's parity. The trials ran
``make cts`` in clones of ``/work/main`` on twelve threads, with copies of
r26's kit, synthesis, floorplan, power-grid, global-placement and placement
folders. t5 placed the inverter at the pin point, where the root also stood.
t6 is the committed form at ``5a6051f``: a root at the pin point steps 8 um
inward, and the inverter takes the point.

.. code-block:: text

                                         r26 cts     t5 cts      t6 cts
   clock at the first cell, ss (ns)      0.108       0.048       0.047   (late; early 0.098, 0.044, 0.042)
   clock at the first cell, ff (ns)      0.047       -           0.020   (late; early 0.018 in t6)
   port net wire to the first cell (um)  12          25          22
   trunk main branch input, ss (ns)      0.502       0.445       0.440   (clock_trunk63/A)
   parity inverters                      1           2           2
   region delay cells                    55          79          79
   balance rounds, last latest (ns, ss)  6, 2.769    7, 2.793    7, 2.795
   egress registers at ss (ns)           2.588-2.638 2.569-2.618 2.571-2.621
   core_clk latency at ss (ns)           2.17-2.77   2.15-2.79   2.15-2.79
   core_clk latency at ff (ns)           0.88-1.32   -           0.87-1.34
   setup wns ss / tt / ff (ns)           +0.068 / +1.890 / +2.228   +0.077 / +1.899 / +2.228   +0.082 / +1.902 / +2.228
   hold wns ss / tt / ff (ns)            +0.353 / +0.163 / +0.059 in all three

The tree's main branch is 0.06 ns earlier at its input. The balance loop
added 24 more delay cells, and its latest region ended 0.026 ns later, so the
sinks came out about as before: the egress registers 0.017 ns earlier, the
latest sram clock pin 0.02 ns later. With r26's data driving-cell delays on
``eg_ready`` (0.0257 ns at ss, 0.0106 ns at ff), t6's clock arrivals give a
hold difference of -0.025 ns at ss and -0.012 ns at ff. That leaves little
margin at ss. A clkinv_2 would give about -0.01 ns, but it would cost the
tree about 0.08 ns more, taken from the egress outputs, so it was not tried.
Run r27 builds the committed form from a clean clone.

The check in ``flow/clock_tree.tcl`` that the core_clk port's net drives only
the pin inverter was run once on a bad input. In a session on t6's placement,
a copy of the script gave the pin inverter no loads. It stopped with "the
core_clk port's net drives more than its pin inverter".
