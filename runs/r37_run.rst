r37: setup sizing in the trim stage, on r36's eco database
===========================================================

Run r37 is a clean clone of ``17711ce`` in ``/var/cache/jojoba/build/r37``,
on twelve threads, started at 20:40 UTC on 2026-12-26. The stages from the
kit to the eco stage were copied from r36's folder (runs/r36_run.rst): their
inputs at ``17711ce`` are those of ``0bc6b49``, at which r36 built them from
a clean checkout, and ``make`` skipped each of them as unchanged. The trim
and final stages ran at ``17711ce``. ``make signoff SIGNOFF_ARGS=--record``
then ran in the same folder at ``003c4ec``, which adds only the pending rows
below.

What r37 adds to r36
--------------------

R36's eco stage kept its second pass after the third crashed in
``repair_timing``, with one endpoint under 0 ns of setup at ss
(``u_packer1.rmw_read[12]``, -0.013 ns on the flow's extraction, -0.017 ns
in sign-off). The path runs from ``pack_channel[8]`` through a chain of
eight buffers, each with ten or eleven loads (0.61 to 0.75 ns each at ss),
into three mux4 cells (1.41, 1.80 and 1.20 ns). ``17711ce`` sizes up, in
the trim stage, the cells on the worst path under 0.03 ns of setup at ss,
within their family, one resize a step: the one that most lowers the summed
shortfall of all endpoints under 0.03 ns, where hold through the cell stays
met at every corner and no pin goes over its transition or load limit. The
resized cells are legalized with the new buffers, and their nets are routed
again.

Trim and final stages
---------------------

.. code-block:: text

   trim: 16 data nets over 0.65 ns, 0 clock nets with a slow clock pin
   trim: 1 endpoints under 0 ns of setup at ss, 0 delay cells swapped
   trim: 5 endpoints under 0.030 ns of setup at ss, shortfall 0.107 ns
   trim: place21168 sized up from buf_4 to buf_6, shortfall 0.052 ns over 3 endpoints
   trim: _39323_ sized up from nor2_4 to nor2_8, shortfall 0.000 ns over 0 endpoints
   trim: 15 buffers, 51 nets to route again
   antenna round 1: 4 violating nets
   trim: 0 router violations, 0 antenna violations
   trim: after routing, 0 pins over 0.75 ns over the corners, 0 clock pins over 0.15 ns at tt
   trim: 1205 s
   final: 224 s

Slack on the final database (flow extraction):

.. code-block:: text

   corner  check   wns (ns)   tns (ns)  failing
   slow    setup     0.036      0.000        0
   slow    hold      0.332      0.000        0
   typ     setup     2.105      0.000        0
   typ     hold      0.120      0.000        0
   fast    setup     2.233      0.000        0
   fast    hold      0.036      0.000        0

The timing report at ss (scripts/timing_report.sh) on the final database:

.. code-block:: text

   core_clk   registers and srams    9008    2.545    3.159    2.849    0.614
   core_clk   egress registers         50    2.583    2.595    2.589    0.012
   core_clk insertion, registers and srams     3.159  <=   3.000  MISS
   core_clk skew, registers and srams          0.614  <=   0.600  MISS
   core_clk residual between regions           0.564  <=   0.600  PASS
   egress setup slack                          0.357  >=   0.000  PASS
   all paths setup slack                       0.036  >=   0.000  PASS
   all paths hold slack                        0.332  >=   0.000  PASS

Both misses stand in signoff/pending (``003c4ec``) with their figures. The
clock tree is r36's: the trim stage routed no clock net again.

Trials
------

Trial t16 (``/var/cache/jojoba/build/t16``, four threads) ran the trim stage
of ``17711ce``'s first form, which kept path objects across timing updates,
on r36's eco database: the same two resizes, +0.036 ns of setup at ss after
routing, and 2,007 s. Trial t17 added a step that resized the core_clk
region drivers to bring the spread under 0.58 ns; its first run stopped with
signal 11 in ``sta::Properties::getProperty(sta::PathEnd*)``, on a path
object that a timing update had freed, which is why ``17711ce`` keeps paths
as pin names. A probe of that step alone on r36's eco database tried every
smaller and larger drive of the drivers of the regions at either end:

.. code-block:: text

   core_clk regions 2.546 to 3.160 ns at ss, spread 0.614 ns, goal 0.580 ns
   clock_region63  as clkinv_4 / _2 / _1    spread 0.629 / 0.636 / 0.639 ns
   clock_region85  as clkinv_4 / _2 / _1    spread 0.627 / 0.633 / 0.876 ns
   clock_region136 as clkinv_4 / _2 / _1    spread 0.614 / 0.614 / 0.838 ns
   clock_region224 as clkinv_16             spread 0.618 ns
   clock_region225 as clkinv_16             spread 0.637 ns
   clock_region262 as clkinv_4 / _2 / _1    spread 0.628 / 0.635 / 0.995 ns

None lowered the spread. A driver's input load also moves its siblings on
the same trunk net, and the two earliest regions (262 and 85) both start at
2.546 ns, so a step on one leaves the other where it was or earlier. Taking
instead the step that most lowers the regions' summed shortfall under the
latest sink less 0.58 ns, the probe resized ``clock_region136`` to clkinv_4
(0.088 to 0.086 ns) and found no further step, with the spread still
0.614 ns. The step was not committed.

Trial t18 ran r36's third eco pass (a repair session on the second pass's
database, four threads) with ``repair_timing -skip_buffer_removal``. It
crashed again at its first iteration, now in ``rsz::SizeUpMove::doMove``:
``odb::dbInst::swapMaster`` called the global router's callback
(``grt::GRouteDbCbk::instItermsDirty``), which stopped with signal 11 in
``grt::GlobalRouter::addDirtyNet``. A session that swapped each of the
51,539 cells to its own master before ``repair_timing`` did not crash there,
and ``repair_timing -sequence sizeup`` after it crashed as before; a swap to
the same master may do nothing in the database, so this does not show where
the router's state for the resized cell's nets comes from. Under gdb, with
a breakpoint on the entry of ``grt::GlobalRouter::getPinGridPositions``, the
pointer that the crashing call received as its ``odb::dbNet`` did not read as
one: ``odb::dbNet::getConstName`` on it returned the bytes of a float
(``9a 99 99 3e``, 0.3). Which net or object it is was not found. The retry was not
committed; the trim stage's sizing mends what the pass would have.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at ``003c4ec``, in the same folder,
started at 21:05 UTC:

.. code-block:: text

   PASS  lock, design, size, structure, equiv (801 s), drc (2,820 s), crossings, antenna,
         grid, parasitics, electrical (19 of 19), slack (48 of 48), bench (20 of 20),
         corners, placement, macros, lvs (11 of 11), rtl, routing, constrained, clocks,
         exceptions, sdc, coverage, power, gatesim, ir, mutants, goals (3 of 3)
   N/A   rebuilt, frozen, levels, faults, record (14 figures written to runs/signoff.csv)
   figures: cell_area_um2=7.0906e+05 die_area_um2=6.537e+06 wire_length_um=3.984e+06
            power_mw=124.56 setup_slack_ns=0.032854 hold_slack_ns=0.034341
            timed_endpoints=61858 excepted_endpoints=20581 utilisation_pct=50.5
   SIGNOFF PASS jojoba_hdlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup/func/ss_100C_1v60   0.032854 ns, pack_channel[9]$_DFF_PN0_/Q to u_packer1.rmw_read[8]$_DFF_PN0_/D
   output_setup/func/ss      0.35065 ns, eg_chan[2]
   hold/func/ff_n40C_1v95    0.034341 ns, u_engine1.wb1_context[25] to u_engine1.wb2_context[25]
   slew/func/ss_100C_1v60    0 pins over; worst u_slot_map2.u_macro/addr1[7] 0.07139 ns
   clock slew at tt          134.18 ps at worst, 0 of 10003 pins over 150 ps
   ir                        0.0436% (0.785 mV) on VPWR, 0.0428% on VGND

The project's checks in the same target:

.. code-block:: text

   floorplan check: PASS
   fourstate: PASS
   scan_shift: PASS after 1479 shift cycles
   antenna_gds: flagged shapes 3297, nets measured 1546, violations 0; PASS
   timing report: MISS at ss (core_clk insertion 3.159, skew 0.614), PASS at ff
     (insertion 1.229, skew 0.250, all paths setup +2.234, hold +0.036)
   pending check: PASS, 2 missed targets, each in signoff/pending
   views: PASS, 381 s; check_lef: PASS (677 pin shapes); view SDC check: PASS
   lane report: PASS (lanes -0.001 / -0.003 ns of setup / hold as constrained minus at the
     pins at ff, -0.002 / -0.006 to -0.008 ns at ss; eg_ready -0.004 / -0.003 / -0.002 ns of
     setup and -0.025 / -0.014 / -0.010 ns of hold at ss / tt / ff)
   liberty check: PASS

``make signoff`` exited 0. ``runs/signoff.csv`` is the record that this run
wrote; release 1.4 commits it.

Release run
-----------

Release 1.4 is commit ``4240b8c``. ``signoff run signoff/jojoba_hdlc.toml
--release -j 6 --out build/signoff/release`` ran on r37's database with
``4240b8c`` checked out, from 22:45 UTC:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, placement, grid, coverage, antenna,
         power, parasitics, electrical, slack (48 of 48), bench (20 of 20), corners,
         drc (3 of 3), rtl, macros, ir, routing, gatesim, constrained, clocks, exceptions,
         sdc, lvs (11 of 11), mutants, goals, record (16 of 16)
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS jojoba_hdlc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release is not signed off, since the timing report misses core_clk
insertion and skew at ss (above, and signoff/pending).
