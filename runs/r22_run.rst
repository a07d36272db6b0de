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

At about three times r20's stage times the whole target takes about ten
hours here, longer than a working session, so r22 did not reach sign-off in
the session that started it.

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

Each pass took about an hour here.

Reports on the route-stage database
-----------------------------------

The timing report of ``123bf60`` on r22's route-stage database, at ss, tt and
ff on the stage's own extractions (``scripts/integration_tables.sh``):

.. code-block:: text

   core_clk insertion, registers and srams     2.953  <=   3.000  PASS   (ss)
   core_clk skew, registers and srams          0.687  <=   0.600  MISS   (ss; the eco stage's skew pass follows)
   core_clk, registers and srams at ff         0.870 to 1.143 ns, skew 0.273
   clock gates, enable at 1,915 GATE pins      setup 4.471 (ss), hold 0.630 (ff, worst of the corners)

These are the figures before the eco stage; the final database's were not
read in this run.

Not run
-------

The eco stage's third pass was still running when this record was
written. The trim and
final stages, the ``signoff`` run, the project's checks on the final database
and the release run have not been run on r22, so r21 remains a result built
in two build folders (runs/r21_trim.rst) and the end-to-end confirmation is
open.
