r24: release 1.1 build, split at a stage boundary, lost
=======================================================

Run r24 is the build of release 1.1 in one build folder,
``/var/cache/jojoba/build/r24/src/build``, made from clean checkouts of the
committed files. It replaces r23, whose constraints stopped sign-off's
early check in CI (runs/r23_run.rst, Outcome). A whole ``make signoff``
takes about 7.5 hours on this machine, more than one working session, so
the run is split at a stage boundary. The first half is ``make eco`` in a
fresh clone of ``5f63f9c``. The later half checks out the release commit in
the same clone and runs ``make signoff``, in which every stage whose inputs
are unchanged is skipped by its checksum. No commit after ``5f63f9c`` may
change an input of the stages up to eco.

The flow runs on twelve threads, as r23 did. Between ``a65ad95`` (r23) and
``5f63f9c`` the only change to a stage input is ``clock_pin_reference`` in
both SDCs, which returns the same pins once the tree is built and is not
called before it. r24's stages are therefore expected to repeat r23's
figures exactly, and each stage below is compared with r23's.

What changed against release 1.0 (r21)
--------------------------------------

- The pin-timed inputs' latest arrival counts from their clock's arrival at
  the first cell past the clock port, once the tree is built
  (runs/release_1_1_findings.rst, H1).
- The trim stage places its buffers on free sites outside the macros and
  their halos, and a buffer whose net's midpoint lies inside a macro halfway
  along the path round the macros (H4; the second rule, ``7532602``, came
  after r24's first half began and is an input of the trim stage only).
- The views stage writes an abstract that blocks the whole outline and one
  SDC per mode and corner, and ``make signoff`` runs the LEF and view SDC
  checks (H2, H3).
- The timing report lists the core_clk residual of every region (H6).
- The timing models are written with no driving cell on any input, data
  inputs included, since the model generator counts a driver into every arc
  from its input and the chip counts its own again (doc/integration.rst,
  Hand-off views). Like the trim rule, this came after r24's first half
  began and is an input of the views stage only.
- Twelve flow threads in place of eight, so placement differs from r21's.

First half
----------

``make eco`` started at 13:32 UTC on 2026-12-23 from a clean clone of
``5f63f9c``, beside lower-priority jobs (r23's second half, CI and the trim
stage's trials, all at nice 19).

.. code-block:: text

   stage       r23 (s)   r24 (s)   figures against r23's
   synth          113        80
   floorplan       19        12
   pdn             28        33
   global       1,493     1,435
   place          202       186
   cts            782       639    same slack (setup +0.068 ns at ss, hold +0.353 / +0.163 / +0.059 ns)
   route        8,700     8,076    same: 85, 4 and 1 nets in three antenna rounds, setup -0.093 ns
                                   on 18 endpoints (u_packer1.r1_meta[5] first), hold +0.019 ns at ff

The route stage's database is byte for byte r23's (``cmp`` of the two
``route/jojoba_hdlc.odb``). The eco stage started from the same figures
(``failing 59 slews 161 loads 0 clocks 0 markers 0 antennas 1 skew 0.570``)
and took 7,173 s (r23: 8,182 s). ``make eco`` exited 0 after 17,635 s.
Pass 1 left 25 failing endpoints, pass 2 met timing, pass 3 gained nothing,
and pass 2's database is kept, as in r23, with the same figures; the kept
database is again byte for byte r23's:

.. code-block:: text

   eco: kept build/flow/eco/pass2, failing 0 slews 8 loads 0 clocks 0 markers 0 antennas 0 skew 0.528
   corner  check   wns (ns)   tns (ns)  failing
   slow    setup     0.053      0.000        0
   slow    hold      0.356      0.000        0
   typ     hold      0.175      0.000        0
   fast    hold      0.069      0.000        0

Second half
-----------

The trim and final stages started at 18:29 UTC with ``make final`` at
``bc6482e`` in the same clone (every stage up to eco skipped by its
checksum). Since the eco database is r23's, the trim stage is expected to
repeat the scratch run of ``7532602`` on r23's database (runs/r23_run.rst):
11 buffers, no pin over 0.75 ns, setup +0.053 ns at ss and hold +0.069 ns
at ff. ``make signoff`` with ``--record``, then ``signoff run --release``,
follow from a checkout of the release commit in the same clone.

Outcome
-------

The machine that held r24's build folder was replaced while the trim stage
was running: its log had reached "0 router violations, 0 antenna
violations" (11 buffers, largest move 6.56 um, one antenna round), but the
stage had not saved its database. The folder was lost with the machine, so
r24 has no second half and signs nothing off. Run r25 builds release 1.1
again in one build folder from a clean checkout of ``d25b352``
(runs/r25_run.rst); its stage inputs up to eco are those of ``5f63f9c``.
