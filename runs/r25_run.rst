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
