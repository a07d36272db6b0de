r25: release 1.1 build
======================

Run r25 is the build of release 1.1 in one build folder,
``/var/cache/jojoba/build/r25/src/build``, from a clean clone of
``d25b352``. It replaces r24, whose build folder was lost with its machine
during the trim stage (runs/r24_run.rst, Outcome). ``make final`` builds the
stages, then ``make signoff SIGNOFF_ARGS=--record`` in the same clone runs
sign-off and the project checks, with every stage skipped by its checksum.

The flow runs on twelve threads, as r23 and r24 did. The inputs of the
stages up to eco are those of ``5f63f9c`` (r24's first half), so those
stages are expected to repeat r23's and r24's databases byte for byte. The
trim stage's inputs are those of ``7532602`` and later, whose scratch run on
r23's eco database gave 11 buffers, no pin over 0.75 ns, setup +0.053 ns at
ss and hold +0.069 ns at ff (runs/r23_run.rst).

What changed against release 1.0 (r21)
--------------------------------------

- The pin-timed inputs' latest arrival counts from their clock's arrival at
  the first cell past the clock port, once the tree is built
  (runs/release_1_1_findings.rst, H1).
- The trim stage places its buffers on free sites outside the macros and
  their halos; a buffer whose net's midpoint lies inside a macro goes
  halfway along the path round the macros, and a move over three rows from
  the planned point stops the stage (H4).
- The views stage writes an abstract that blocks the whole outline, and one
  SDC per mode and corner that reads no file of the sign-off tool;
  ``make signoff`` runs the LEF and view SDC checks (H2, H3).
- The timing models are written with no driving cell on any input
  (doc/integration.rst, Hand-off views).
- The timing report lists the core_clk residual of every region (H6).
- Twelve flow threads in place of eight, so placement differs from r21's.

Stages
------

``make final`` started at 19:14 UTC on 2026-12-23 from a clean clone of
``d25b352``, on a machine about 1.8 times faster than r24's (synthesis
45 s against 80 s). A local ``.ci/run`` of the same commit ran beside it at
nice 19 during the first stages.

.. code-block:: text

   stage       r24 (s)   r25 (s)   figures against r24's
   synth           80        45
   floorplan       12         9
   pdn             33        17
   global       1,435       627
   place          186       105
   cts            639       342    same slack (setup +0.068 ns at ss, hold +0.353 / +0.163 / +0.059 ns)
   route        8,076     3,796    same: 85, 4 and 1 nets in three antenna rounds, setup -0.093 ns
                                   on 18 endpoints, hold +0.019 ns at ff
   eco          7,173     3,465    same: pass 1 left 25 failing endpoints, pass 2 met timing,
                                   pass 3 gained nothing, pass 2 kept
   trim         (lost)      853    11 buffers, largest move 6.56 um, 0 router and antenna violations
   final        (lost)      198

The local ``.ci/run`` (a fresh clone of ``d25b352``, an empty HOME and only
PATH set, signoff 1.6d) exited 0 after 880 s, with sign-off's early check
SIGNOFF PARTIAL (4 passed) and every project check's self-test passing.

The route stage ended with r23's and r24's figures (setup -0.093 ns at ss on
18 endpoints, hold +0.353 / +0.104 / +0.019 ns at ss, tt and ff, one
antenna violation left after three rounds), and the eco stage kept pass 2
with their figures again:

.. code-block:: text

   eco: kept build/flow/eco/pass2, failing 0 slews 8 loads 0 clocks 0 markers 0 antennas 0 skew 0.528
   corner  check   wns (ns)   tns (ns)  failing
   slow    setup     0.053      0.000        0
   slow    hold      0.356      0.000        0
   typ     hold      0.175      0.000        0
   fast    hold      0.069      0.000        0

``make final`` exited 0 after 9,461 s. The trim stage placed the 11
buffers of its scratch run on r23's eco database at the same sites (ten of
them 3.6 um beside a slot-map SRAM, halfway along paths of 970 to 1,110 um
round the macros; largest move from a planned point 6.56 um,
``trim_buffer10``), routed 34 nets again with 0 router and 0 antenna
violations, and left no pin over 0.75 ns at any corner and no clock pin
over 0.15 ns at tt. The final stage's figures, from the flow's own
extraction:

.. code-block:: text

   corner  check   wns (ns)   tns (ns)  failing
   slow    setup     0.053      0.000        0
   slow    hold      0.356      0.000        0
   typ     hold      0.175      0.000        0
   fast    hold      0.069      0.000        0

doc/layout.png is the final stage's picture of r25.

Sign-off and the project checks
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` started at 22:01 UTC in the same
clone, still at ``d25b352``, with every stage skipped by its checksum, and
exited 0 after 2,703 s (sign-off 2,002 s, drc the longest; then the project
checks and the views, 310 s).

.. code-block:: text

   SIGNOFF PASS jojoba_hdlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   slack       48 of 48: setup/func/ss 0.060814 ns (u_packer0.g_entry[123].taken[1]),
               output_setup/func/ss 0.047723 ns (eg_data[7]), removal/func/ss 0.35567 ns,
               hold/func/ss 0.4695 ns, hold/func/tt 0.17351 ns, hold/func/ff 0.066473 ns (shift alike)
   electrical  19 of 19, no pin over at any corner
   clocks      40 of 40, clock-pin slew 133.12 ps at tt
   figures     setup_slack_ns 0.047723, hold_slack_ns 0.066473, clock_skew_ns 0.643,
               clock_latency_ns 2.545, power_mw 122.16, ir_drop_pct 0.0436,
               drc_violations 0, router_violations 0, utilisation_pct 50.03

With ``--record`` the run wrote its 14 figures to runs/signoff.csv, which
the release commit ``fd8b29d`` holds. Against release 1.0's record (r21)
they moved with the new constraints and the new database
(``excepted_endpoints`` 20,091 to 20,035, ``setup_slack_ns`` 0.05558 to
0.047723, ``hold_slack_ns`` 0.056014 to 0.066473). Sign-off's slack and
clock figures are those of r23's second half, which started from the same
eco database (hold at ss 0.355673 against 0.355665 ns), but the electrical
check, which r23's earlier trim rule failed, passes here.

Every project check passed:

.. code-block:: text

   floorplan check: PASS (8 chains of 1229 to 1230 flops, spread 0.1%)
   fourstate: PASS
   scan_shift: PASS after 1456 shift cycles
   timing report: PASS (ss: core_clk insertion 2.933, skew 0.528, largest residual 0.527;
                        ff: 1.165, 0.248, 0.248; egress setup 0.053 at ss, all paths hold 0.069 at ff)
   views: PASS
   check_lef: PASS, jojoba_hdlc blocks its 3125.24 by 2091.68 um outline on li1 met1 met2 met3 met4 met5, with 677 pin shapes
   view SDC check: PASS, every figure within 0.005 ns of the committed constraints
   lane report: PASS (agreement within 0.030: 0 of 4 lanes at ss, tt and ff)
   liberty check: PASS

The lane report's agreement figures, the view SDC table and the Liberty
check table are in runs/release_1_1_findings.rst and doc/integration.rst.

Release run
-----------

The sign-off record and r25's records were committed as ``fd8b29d``, the
release 1.1 commit, which changes no stage input. With ``fd8b29d`` checked
out in the same clone (a clean working tree),
``signoff run signoff/jojoba_hdlc.toml --release -j 6 --out
build/signoff/release`` ran on r25's database and passed in 2,062 s:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jojoba_hdlc: 30 passed; not applicable: frozen, rebuilt, levels, faults

signoff/pending is empty.

``make signoff`` at the release commit
--------------------------------------

Then ``make signoff`` (no ``--record``) ran at ``fd8b29d`` in the same clone
with a clean working tree. Every stage and the views stage were skipped by
their checksums; sign-off gave
``SIGNOFF PASS jojoba_hdlc: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` (the record compared), every project check passed with the
same figures, and the target exited 0 after 2,128 s.
