r26: release 1.2 build
======================

Run r26 is the build of release 1.2 in one build folder,
``/var/cache/jojoba/build/r26/src/build``, from a clean clone of
``2e5de03``. ``make final`` builds the stages. Then ``make signoff
SIGNOFF_ARGS=--record`` runs sign-off and the project checks in the same
clone, with ``1b2d181`` checked out. That commit adds only the trials' record
and two self-tests' cases, so every stage is skipped by its checksum.
The flow runs on twelve threads, as r23 to r25 did.

What changed against release 1.1 (r25)
--------------------------------------

- A clkbuf_4 beside each lane clock port (``lane_clkN_pin_buffer``) takes the
  port's loads, the capture branch and the lane tree's root
  (``flow/cts.tcl``, runs/pin_clock_trials.rst).
- Each pin-timed input's input delay is less its own driving cell's delay into
  the pin, within the bounds that sign-off's port budgets allow (both SDCs,
  doc/integration.rst, Port timing).
- The view SDCs give each clock's early and late arrival at its first cell and
  each input's driving-cell delays as figures (``flow/views.tcl``).
- The lane report checks the window in that form, and reports ``eg_ready``
  and the AHB-Lite inputs against their pins.

Because the constraints changed, every stage ran again.

Stages
------

``make final`` started at 00:47 UTC on 2026-12-24. A local ``.ci/run`` of
``2e5de03`` ran beside it at nice 19 during the first stages.

.. code-block:: text

   stage       r25 (s)   r26 (s)   figures
   synth           45        62
   floorplan        9         8
   pdn             17        17
   global         627       633
   place          105        95
   cts            342       283    setup +0.068 ns at ss, hold +0.353 / +0.163 / +0.059 ns (r25's figures)
   route        3,796     3,786    85, 5 and 1 nets in three antenna rounds, none left; setup -0.120 ns
                                   on 59 endpoints (r25: -0.093 ns on 18), hold +0.013 ns at ff
   eco          3,465     3,338    pass 1 (skew) left 94 failing endpoints, pass 2 one below the
                                   setup margin, pass 3 none; pass 3 kept, core_clk spread 0.464 ns
   trim           853       874    11 buffers, largest move 6.56 um, 0 router and antenna violations
   final          198       214

``make final`` exited 0 after 9,312 s. The local ``.ci/run`` (a fresh clone
of ``2e5de03``, an empty HOME and only PATH set, signoff 1.6d) exited 0 after
865 s, with every self-test that it runs passing.

The clock-tree stage put the four pin buffers beside their ports (each takes
the port's two loads). The lane capture flops came out at 1.442 to 1.490 ns
at ss, against 1.365 to 1.416 ns in r25, and the core_clk tree as in r25
(regions 2.472 to 2.769 ns at ss, egress registers 2.588 to 2.638 ns).

The eco stage kept pass 3 with, from the flow's own extraction:

.. code-block:: text

   eco: kept build/flow/eco/pass3, failing 0 slews 28 loads 0 clocks 0 markers 0 antennas 0 skew 0.464
   corner  check   wns (ns)   tns (ns)  failing
   slow    setup     0.065      0.000        0
   slow    hold      0.364      0.000        0
   typ     hold      0.172      0.000        0
   fast    hold      0.065      0.000        0

The trim stage then buffered the 11 data nets over 0.70 ns and rerouted one
clock net with slow pins at tt:

.. code-block:: text

   trim: 11 data nets over 0.70 ns, 1 clock nets with a slow clock pin
   trim: largest move from a planned point trim_buffer10, planned 195.00 1265.00 um, placed 191.36 1262.08 um, 6.56 um
   trim: after routing, 0 pins over 0.75 ns over the corners, 0 clock pins over 0.15 ns at tt

The final stage's figures equal pass 3's above. doc/layout.png is the final
stage's picture of r26.

Sign-off and the project checks
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` started at 03:36 UTC in the same
clone, with ``1b2d181`` checked out and every stage skipped by its checksum.
It exited 0 after 2,647 s (drc, the longest sign-off check, ended at 1,992 s;
the views stage took 306 s).

.. code-block:: text

   SIGNOFF PASS jojoba_hdlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   slack       48 of 48: setup/func/ss 0.17012 ns (u_packer1.g_entry[3].taken[1]),
               output_setup/func/ss 0.059518 ns (eg_data[7]), removal/func/ss 0.36381 ns,
               hold/func/ss 0.47295 ns, hold/func/tt 0.16888 ns, hold/func/ff 0.062289 ns,
               setup/shift/ss 1.7622 ns, hold/shift/ss 0.47295 ns (tt and ff as func)
   electrical  19 of 19, no pin over at any corner
   clocks      40 of 40, clock-pin slew 130.41 ps at tt
   figures     setup_slack_ns 0.059518, hold_slack_ns 0.062289, clock_skew_ns 0.636,
               clock_latency_ns 2.532, power_mw 122.21, ir_drop_pct 0.0436,
               drc_violations 0, router_violations 0, utilisation_pct 50.02

``clock_skew_ns`` is lane_clk3's spread at ss, from its capture flops
(``u_lane_rx3.capture_par`` at 1.436 ns) to ``lane_wr_entry[76]``
(2.071 ns), from the sinks of sign-off's ``timing/func/ss_100C_1v60``
session. With ``--record`` the run wrote its 14 figures to
runs/signoff.csv. Against release 1.1's record (r25), ``setup_slack_ns``
moved from 0.047723 to 0.059518, ``hold_slack_ns`` from 0.066473 to
0.062289 and ``excepted_endpoints`` from 20,035 to 20,065.

Every project check passed:

.. code-block:: text

   floorplan check: PASS (8 chains of 1229 to 1230 flops, spread 0.1%)
   fourstate: PASS
   scan_shift: PASS after 1456 shift cycles
   timing report: PASS (ss: core_clk insertion 2.872, skew 0.466, largest residual 0.458;
                        ff: 1.128, 0.201, 0.199; egress setup 0.065 at ss, all paths hold 0.065 at ff)
   views: PASS
   check_lef: PASS, jojoba_hdlc blocks its 3125.24 by 2091.68 um outline on li1 met1 met2 met3 met4 met5, with 677 pin shapes
   view SDC check: PASS, every figure within 0.005 ns of the committed constraints (40 rows, largest difference 0.3 ps)
   lane report: PASS (agreement within 0.030: 4 of 4 lanes at ss, tt and ff; AHB-Lite inputs within,
                      eg_ready OVER at every corner)
   liberty check: PASS

The lane report's figures are in runs/release_1_1_findings.rst ("H1 on the
release 1.2 database") and doc/integration.rst, which also carries the
view SDC and Liberty check tables of r26. doc/integration_tables.inc was
generated from r26's final database with a tt timing report of its own
(``scripts/timing_report.sh --corner typ`` into a scratch folder), since
``make signoff`` writes the ss and ff ones only.

The lane report's self-test ran on r26's final database with the ss
parasitics of ``make signoff`` and passed all 11 cases, among them a
report whose ``eg_ready`` verdict was edited, a report without the other
pin-timed inputs, and ``eg_ready``'s earliest arrival stated 0.2 ns late
(its hold difference then reads +0.109 ns, OVER).

Release run
-----------

The sign-off record and r26's records were committed as ``36154e0``, the
release 1.2 commit, which changes no stage input. With ``36154e0`` checked
out in the same clone (a clean working tree),
``signoff run signoff/jojoba_hdlc.toml --release -j 6 --out
build/signoff/release`` gave SIGNOFF PASS with 30 checks passed, the lock
(2 of 2) and the record (16 of 16) among them, and exited 0 after 2,236 s.
Beside it, ``make signoff`` at ``36154e0`` in the same clone (every stage
and the views skipped by their checksums) gave SIGNOFF PASS again, 30
checks passed with the record, and exited 0 after 2,764 s with every
project check passing; its lane report again gives 4 of 4 lanes within
0.030 ns at ss, tt and ff. signoff/pending is empty.
