r22: clean checkout of the release commit, end to end
=====================================================

Run r22 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``03449e1`` (the release commit ``v1.0`` with a README change) with an empty
build folder, on eight threads, meant to confirm r21 as one end-to-end run.
The machine had been replaced before the run, and this one is slower:

.. code-block:: text

   stage       r20 (s)   r22 (s)
   synth          37        77
   floorplan       6        12
   pdn            12        24
   global        437     1,132
   place          81       158
   cts           257       622
   route       3,112     9,311
   eco         3,585     9,324
   trim          508       962
   final         148       247

At two to three times r20's stage times the whole target took 26,726 s (7.4 hours) here.

Repeatability
-------------

The route stage gave r19's and r20's figures exactly, for the third time:

.. code-block:: text

   corner  check   wns (ns)   tns (ns)  failing
   slow    setup    -0.067     -0.984       34
   slow    hold      0.355      0.000        0
   typ     hold      0.091      0.000        0
   fast    hold      0.012      0.000        0
   route: 0 router violations, 0 antenna violations
   global route overflow 190 gcells, 4,959,588 um

and the eco stage's passes gave r20's counts:

.. code-block:: text

   eco: routed database, failing 53 slews 167 loads 0 clocks 0 markers 0 antennas 0 skew 0.687
   eco: after pass 1 (skew), failing 15 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.566
   eco: after pass 2 (timing), failing 4 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.588
   eco: after pass 3 (timing), failing 0 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.578
   eco: kept build/flow/eco/pass3, failing 0 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.578

and the trim stage gave r21's:

.. code-block:: text

   trim: 6 data nets over 0.70 ns, 2 clock nets with a slow clock pin
   trim: 6 buffers, 20 nets to route again
   trim: 0 router violations, 0 antenna violations
   trim: after routing, 0 pins over 0.75 ns over the corners, 0 clock pins over 0.15 ns at tt

   corner  check   wns (ns)   tns (ns)  failing
   slow    setup     0.060      0.000        0
   slow    hold      0.356      0.000        0
   typ     hold      0.165      0.000        0
   fast    hold      0.059      0.000        0

Timing report of the final database
-----------------------------------

The timing report of ``123bf60`` on r22's final database, each corner on the
final stage's own extraction, as ``scripts/integration_tables.sh`` runs it
(excerpt; verdict PASS at ss, tt and ff):

.. code-block:: text

   clock      pins                  count      min      max     mean     skew     (ss)
   core_clk   registers              8828    2.412    2.893    2.685    0.481
   core_clk   srams                    20    2.483    2.813    2.637    0.329
   core_clk   egress registers         50    2.606    2.652    2.630    0.046
   hclk       registers               119    0.909    0.964    0.934    0.055

   core_clk insertion, registers and srams     2.893  <=   3.000  PASS     (ss; 1.132 at ff)
   core_clk skew, registers and srams          0.481  <=   0.600  PASS     (ss; 0.202 at ff)
   clock gate setup slack                      5.711  >=   0.000  PASS     (ss)
   clock gate hold slack                       2.077  >=   0.000  PASS     (ss; 1.019 at tt, 0.619 at ff)
   egress setup slack                          0.060  >=   0.000  PASS
   all paths hold slack                        0.356  >=   0.000  PASS     (ss; 0.059 at ff)

On the route-stage database the same report read 2.953 ns of insertion and
0.687 ns of skew at ss, before the eco stage's skew pass.

Views
-----

``flow/views.tcl`` of ``03449e1`` run on r22's final database into a folder of
its own gave ``views: PASS``, with the same wire capacitance as r21's
(730.9, 670.8 and 596.3 pF at ss, tt and ff) and ``eg_valid``
clock-to-output of 3.461, 1.895 and 1.271 ns.

Project checks
--------------

The project's checks in the same target then passed on the final database,
and ``make signoff`` exited 0 after 26,726 s:

.. code-block:: text

   floorplan check: PASS
   fourstate: PASS
   scan_shift: PASS   (1,456 shift cycles, eight chains of 1,229 to 1,230 flops)
   timing report: PASS
   views: PASS        (304 s)
   lane report: PASS
   liberty check: PASS
   make signoff exit 0 after 26726 s

Not run
-------

The release run (``signoff run --release``) that followed in the same script
was not reached before the session ended; r21's release run stands.
