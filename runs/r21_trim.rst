r21: trim stage on r20's eco database, then sign-off
====================================================

Run r21 continues r20 in the same build folder with the files of
``1aeddbc``. Every stage reruns only when the content of its inputs changes,
so synthesis to the eco stage were kept from r20 (their inputs are the same
at ``1aeddbc``), and the new trim stage, the final stage, the whole
``signoff`` run and the project's checks ran. The result is the one that a
clean checkout of ``1aeddbc`` gives.

Cause and fix
-------------

r20 left two kinds of misses (runs/r20_run.rst). Five pins at ss were over
0.75 ns on nets that the eco stage's repair leaves alone, because on a routed
net it plans buffers on its own wire estimate. One clock pin was at 247.7 ps
at tt, and the eco stage's count of slow clock pins had missed it: with
``set_max_transition -clock_path``, ``report_check_types`` lists no pin behind
a clock gate.

The trim stage (``flow/trim.tcl``, ``77891e5``) reads the eco database and its
three extractions and finds:

- every net with a pin over 0.70 ns at any corner, which gets a buf_8
  halfway between its driver and the centroid of its loads more than 30 um
  away, and those loads move to it;
- every net with a register or SRAM clock pin over 140 ps at tt, counted at
  the clock pins themselves, which is routed again.

The new buffers are legalized among locked cells, the changed nets are
routed again from new global routes, and the block is extracted at every
corner with the PDK's rules.

.. code-block:: text

   trim: 6 data nets over 0.70 ns, 2 clock nets with a slow clock pin
   trim: u_packer1.g_entry\[96\].entry\[8\], 1 of 3 loads to trim_buffer0 at 2323 1676 um
   trim: net21822, ... to trim_buffer1 at 395 1294 um
   trim: sram_dout_buffer403_net, 11 ... loads to trim_buffer5 at 578 1838 um
   trim: 6 buffers, 20 nets to route again
   trim: 0 router violations, 0 antenna violations
   trim: after routing, 0 pins over 0.75 ns over the corners, 0 clock pins over 0.15 ns at tt
   trim: 508 s

   corner  check   wns (ns)   tns (ns)  failing
   slow    setup     0.060      0.000        0
   slow    hold      0.356      0.000        0
   typ     hold      0.165      0.000        0
   fast    hold      0.059      0.000        0

Legalization moved one of the six buffers 228.6 um from its planned place,
which sat inside an SRAM; its net still came out within the limit. The
stage's log line for the load count is printed after the loads have moved,
so the "of N" figure reads low.

Sign-off
--------

The pending list was emptied (``1aeddbc``) before sign-off started, since the
flow's own count found nothing left.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       40 of 40 items passed
   PASS  drc          3 of 3 items passed, 1879 s
   SIGNOFF PASS jojoba_hdlc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` exited 0, so the floorplan and scan check, the four-state
reset simulation, the scan shift simulation, the timing report, the views,
the lane report and the Liberty check passed as well. The lock check was not
applicable in this build folder, which has no copy of the locked limits
beside it; the release run below compares it.

.. code-block:: text

                                        r20 (sign-off)          r21 (sign-off)
   setup at ss (internal / egress)      +0.132 / +0.056 ns      +0.132 / +0.056 ns
   hold at tt / ff                      +0.161 / +0.056 ns      +0.161 / +0.056 ns
   core_clk skew ss / ff (report)       0.578 / 0.229 ns        0.481 / 0.202 ns
   clock-pin transition at tt           1 pin, 247.7 ps         none over, 132.8 ps worst
   transition over 0.75 ns ss/tt/ff     5 / 0 / 0               0 / 0 / 0
   pins over their load limit           0                       0
   DRC, LVS, antennas                   clean                   clean

The core_clk spread fell because the rerouted clock net had carried the
latest sink.

Release run
-----------

``signoff run signoff/jojoba_hdlc.toml --release -j 6`` on the same build, with
the locked limits beside the project so that the lock check compares them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jojoba_hdlc: 30 passed; not applicable: frozen, rebuilt, levels, faults

r21 is the release run of 1.0. Its stages up to the eco stage were built in
r20's export of ``b8d6cf6`` and kept because their inputs are the same at
``1aeddbc``; one end-to-end ``make signoff`` from a clean checkout of the
release commit has not been run.

CI time
-------

``.ci/run`` from a fresh clone of ``912d236`` with an empty HOME passed in
731 s, global placement 554 s, the function checks (bench 210 s, mutants
549 s) beside it. The trim stage ran on the same machine for part of that
time.
