r23: first release 1.1 build, replaced by r24
=============================================

Run r23 was to be the build of release 1.1. It is not: CI on ``d762a77``,
the commit that recorded its first half, failed in sign-off's early check,
and the fix changes an input of every stage, so the release build starts
again as r24 (runs/r24_run.rst). See "Outcome" at the end.

Run r23 is the build of release 1.1 in one build folder,
``/var/cache/jojoba/build/r23/src/build``, made from clean checkouts of
the committed files. A whole ``make signoff`` takes about 7.5 hours on this
machine (r22: 26,726 s at eight threads), more than one working session, so
the run is split at stage boundaries. The first half is ``make eco`` in a
fresh clone of ``a65ad95``, the first commit with the new constraints. The
later halves check out the release commit in the same clone and run
``make signoff``, in which every stage whose inputs are unchanged is
skipped by its checksum. No commit after ``a65ad95`` changes an input of
the stages up to eco.

The flow runs on twelve threads from this run on (``THREADS`` in the
Makefile), since the machine has 15 cores and the route and eco stages set
the length of a run. Placement repeats exactly only at a fixed thread
count, so r23's figures are not r22's.

What changed against r21 and r22
--------------------------------

- The pin-timed inputs' latest arrival counts from their clock's arrival at
  the first cell past the clock port (runs/release_1_1_findings.rst, H1).
  Every stage from the floorplan on reads the constraints, so all of them
  ran again.
- The trim stage places its buffers on free sites outside the macros and
  their halos (H4).
- The views stage writes an abstract that blocks the whole outline and one
  SDC per mode and corner, and ``make signoff`` runs the LEF and view SDC
  checks (H2, H3).

First half
----------

.. code-block:: text

   stage       r22 (s, 8 threads)   r23 (s, 12 threads)
   synth          77                  113
   floorplan      12                   19
   pdn            24                   28
   global      1,132                1,493
   place         158                  202
   cts           622                  782

Global placement ran beside three other jobs of two threads each and was
slower than r22's. After the tree the flow's slack matched r22's at ss
(setup +0.068 ns, hold +0.353 ns) and differed only at tt and ff, where
the lane and ``eg_ready`` setup now counts from the clock at the pin.
Global routing left 188 gcells of overflow (r22: 190), and before repair
on the global routes setup was -0.139 ns on 30 endpoints at ss, led by
``ctx_lo_din[7]`` and the egress registers.

The route stage took 8,700 s (r22: 9,311 s at eight threads). It ended
with 0 router markers and one antenna violation left after three antenna
rounds, 188 gcells of global-route overflow and the flow's own extraction
at every corner:

.. code-block:: text

   corner  check   wns (ns)   tns (ns)  failing      r22 route stage
   slow    setup    -0.093     -0.497       18       -0.067   34 failing
   slow    hold      0.353      0.000        0        0.355
   typ     hold      0.104      0.000        0        0.091
   fast    hold      0.019      0.000        0        0.012

The worst setup endpoints are packer 1's entry flags
(``u_packer1.r1_meta[5]``, ``u_packer1.g_entry[3].taken[1]``), not the
egress registers. The eco stage started at once on the routed database:

.. code-block:: text

   eco: routed database, failing 59 slews 161 loads 0 clocks 0 markers 0 antennas 1 skew 0.570
   eco: after pass 1 (skew), failing 25 slews 8 loads 0 clocks 0 markers 0 antennas 0 skew 0.477

against r22's 53 failing endpoints and 15 after its first pass.

The eco stage ended after 8,182 s (``make eco`` exit 0 after 19,522 s in
all). Pass 2 met timing, and pass 3 gained nothing, so pass 2's database
is kept with 8 slow pins left for the trim stage:

.. code-block:: text

   eco: after pass 2 (timing), failing 0 slews 8 loads 0 clocks 0 markers 0 antennas 0 skew 0.528
   corner  check   wns (ns)   tns (ns)  failing
   slow    setup     0.053      0.000        0
   slow    hold      0.356      0.000        0
   typ     hold      0.175      0.000        0
   fast    hold      0.069      0.000        0

State at the end of this session
--------------------------------

The first half ends at the eco stage's boundary, with its ``inputs.md5``
written. The trim stage's placement (``0212d04``) and the views and
checks were committed after the first half began. They are inputs of the
trim, final and views stages only, which the next half runs from a clean
checkout of the release commit in the same clone. No sign-off figure of
r23 exists yet.

Outcome
-------

CI on ``d762a77`` ran ``make ci``, whose ``make early`` runs
``signoff run --early`` on the globally placed database. That check reads
both SDCs with ``clock_tree_built`` set to 1 on a database with no clock
tree, and ``clock_pin_reference`` then took a register's clock pin as the
reference and stopped on its arrival::

   ERROR exceptions   0 of 1 items passed, 24 s
           error run: openroad exited with 1: Error: constraints/jojoba_hdlc_func.sdc:88: no clock arrival at cmd_data[0]$_DFFE_PN0P_/CLK

``5f63f9c`` makes ``clock_pin_reference`` count from the edge while the
clock port drives any cell other than a buffer or an inverter (antenna
diodes aside), and print that it does so. On r23's globally placed
database the early check then passed (lock, constrained 19 of 19,
exceptions 3 of 3, sdc 27 of 27, placement 2 of 2; SIGNOFF PARTIAL, the
best verdict of an early run), and every clock printed that it drives
registers directly (core_clk 3,472 cells, hclk 119, each lane clock 224).
On r23's eco database the new procedure picks the same reference pins as
before (``clock_trunk67/A``, ``clkbuf_0_hclk/A``, ``clkbuf_0_lane_clkN/A``),
so the stages' timing does not change, but both SDCs are inputs of every
stage from the floorplan on.

Second half, at ``d762a77``
---------------------------

r23's second half ran anyway, as ``make signoff`` at ``d762a77`` in the same
clone, at the lowest priority beside r24, to try the trim stage's placement,
the views and their checks, and the whole sign-off run on a release 1.1
database before r24 reaches them. Its figures are not release figures.
Every stage up to eco was skipped by its checksum. ``make signoff`` exited 2
after 7,597 s: trim 2,090 s, final 339 s, then sign-off (drc the longest
at 4,033 s) and the project checks.

The trim stage found 11 data nets over 0.70 ns and one clock net with
slow pins, placed 11 buffers (largest legalization move 0.00 um) and
routed 34 nets again with 0 router markers and 0 antenna violations, but
left 9 pins over 0.75 ns at ss: ``sram_dout_buffer206_net``'s buffer stood
at the SRAM's south edge beside its driver, and the net, routed 1,121 um
round the SRAM's west side, rose from 0.714 to 0.782 ns
(runs/release_1_1_findings.rst, H4).

.. code-block:: text

   SIGNOFF FAIL jojoba_hdlc (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults
   electrical  slew/func/ss_100C_1v60: 9 pins over; worst ANTENNA_917/DIODE 0.7822 ns (at most 0.75) (and shift alike)
   record      excepted_endpoints: 20035, recorded as 20091 (within 0.02)
   figures     setup_slack_ns 0.047723, hold_slack_ns 0.066473 (func ff), hold at ss 0.355665 (func),
               clock_skew_ns 0.643, clock_latency_ns 2.545, power_mw 122.16

The ``record`` miss is a figure that moved with the new constraints, which
a run with ``--record`` writes. Every project check after sign-off passed:
floorplan and scan, four-state reset, scan shift (1,456 cycles), the timing
report (core_clk insertion 2.933 ns, skew and largest region residual
0.528 ns at ss), the views with the abstract and view SDC checks (every
figure within 0.005 ns of the committed constraints), the lane report
(agreement within 0.030 ns for 0 of 4 lanes, as H1 records) and the Liberty
check.

The trim stage was then changed (``7532602``) and run again on r23's eco
database in a scratch folder on twelve threads (1,867 s): the ten buffers
whose nets' midpoints lie in a slot-map SRAM go halfway along the path round
it, 3.6 um beside its west or east edge, and after routing no pin is over
0.75 ns at any corner, with the flow's slack unchanged (setup +0.053 ns at
ss, hold +0.356 / +0.175 / +0.069 ns at ss, tt and ff).
The final stage on that database (311 s) and
``signoff run --only electrical,slack,antenna,routing,placement`` on its
final database passed all five (electrical 19 of 19 items, no pin over its
transition limit in either mode at any corner; slack 48 of 48, with
``setup_slack_ns`` 0.047723 and ``hold_slack_ns`` 0.066473, as in the second
half above; routing 6 of 6).
