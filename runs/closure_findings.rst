Closure findings R1 to R7
=========================

A review of r15's flow and database (read, not run) gave seven findings
against the closure targets. Each is closed below by the run or check that
shows it fixed, with its figures before and after. "Sign-off" figures are
from ``signoff``, "flow" figures from the flow's own extraction and
``scripts/timing_report.sh``.

R1: extraction rules and corners
--------------------------------

Finding: the flow extracted once with the platform's pattern rules and read
that SPEF at both corners, while sign-off extracts ss with max RC, ff with
min RC and times tt too, from the PDK's OpenRCX rules.

Fix: ``extract_corners`` in ``flow/backend.tcl`` writes ``DESIGN.slow.spef``,
``DESIGN.typ.spef`` and ``DESIGN.fast.spef`` with the PDK's max, nominal and
min rules in the route, eco, trim and final stages, and every session from
the clock tree on times ss, tt and ff, each SPEF at its corner.

Closed by r17 (runs/r17_eco_loop.rst), which extracted r15's final database
again both ways, and by the whole runs since. Flow against sign-off:

.. code-block:: text

                         r15, pattern rules      r15, PDK rules         r21
                         flow      sign-off      flow      sign-off     flow (trim)  sign-off
   setup at ss           +0.091    -0.180        -0.177    -0.180       +0.060       +0.056 ns
   hold at tt            not timed -0.069        -         -0.069       +0.165       +0.161 ns
   hold at ff            -0.091    -0.064        -0.063    -0.064       +0.059       +0.056 ns
   transition > 0.75 ns  not read  517 pins      -         517 pins     0 pins       0 pins

r21's setup figures are the egress outputs, its worst endpoints in both. Of
the worst transition, the flow counts pins over the limit (the trim stage:
none over 0.75 ns at any corner) and sign-off reads none over it, so the two
agree on the count; the worst figures themselves were not compared.

R2: core_clk tree
-----------------

Finding: core_clk insertion up to 4.42 ns at ss against 3.0 ns, skew
2.89 ns against 0.6 ns, 264 clock pins over 150 ps at tt.

Fix: the floorplan tree of ``flow/clock_tree.tcl`` (Specification, Clock
tree), reviewed before its first trial (Design review, Clock tree plan):
an inverter trunk from the north pin, one driver per sink region at the
region's centre, the tree builder only below those drivers, clock gates
cloned by cluster beside their registers, each SRAM clock pin on its
region's net, and regions balanced to one target with delay cells; the eco
stage's skew pass trims the regions on the routed arrivals, and the trim
stage routes again a net whose clock pin is slow at tt. Three attempts are
recorded in runs/r16_clock_tree_trial.rst (two trees at placement, one
taken to detailed routing), then whole runs r19 and r20.

Closed by r20 and r21 in sign-off, and by the timing report's core_clk
insertion target (``scripts/timing_report.sh``, from ``123bf60``):

.. code-block:: text

                                   r15            r16 trial 2     r22 route stage   r22 final         r21 final
                                   (flow)         (placement)     (flow, routed)    (flow)            (sign-off)
   core_clk latest sink at ss      4.42 ns        2.769 ns        2.953 ns          2.893 ns          -
   core_clk latest sink at ff      -              1.320 ns        1.143 ns          1.132 ns          -
   skew at ss / ff                 2.89 / 1.13    0.369 / 0.348   0.687 / 0.273     0.481 / 0.202     -
   clock pins over 150 ps at tt    264 (533 ps)   0 (124 ps)      -                 0 (trim count)    0 (132.8 ps worst)

r22's stages repeat r20's and r21's figures exactly (runs/r22_run.rst), so
its final database stands for r21's. Its timing report meets the 3.0 ns
insertion target with 0.107 ns of margin at ss. SRAM clock pins are at 2.483
to 2.813 ns and egress registers at 2.606 to 2.652 ns at ss.

R3: hold between gated and ungated packer flops
-----------------------------------------------

Finding: r15's worst hold, ``u_packer0.g_entry[53].taken[1]`` to
``entry[19]/SCD``, is a skew between a clock gate's branch and its scan
neighbours.

Fix at its cause: the scan order keeps a clock net's flops together and
steps across a clock gate's boundary only where the gate's next flop is more
than 50 um farther than the nearest one (``scan_order`` in
``flow/scan.tcl``, r18), and the floorplan tree balances gated and ungated
branches of a region to one target (R2). What is left is repaired with hold
margin at tt and ff in the route and eco stages.

Closed by r18 (runs/r18_route.rst: hold met at every corner when the route
stage ends, +0.071 ns at tt and +0.017 ns at ff, against r15's -0.055 ns at
ff) and by sign-off of r21: hold +0.161 ns at tt and +0.056 ns at ff in
func and shift.

R4: antenna diodes
------------------

Finding: 7,614 diodes, and r15's worst transitions (2.465 ns at ss) on diode
stacks on long nets.

What was found (runs/r18_route.rst, runs/r19_run.rst): the diodes are not
mostly on long nets. They sit on about 1,900 nets, and the nets with the most
are 130 to 210 um packer buses with 13 to 51 loads each, where most loads
need a diode of their own. Antenna repair on the global routes also stacked
343 diodes on a few nets in its iterations 3 to 5 while mending only five
violations, and the route stage's transition repair ran before the diodes
were in.

Three attempts:

- nets over 500 um buffered before routing (r18, kept): 813 buffers in 551
  nets, diodes 7,197 to 6,954 on the routed block;
- a fanout limit of 16 ahead of placement repair (r18 trial, not kept):
  2,337 antenna violations on the global routes against 2,183, more diodes,
  and -1.178 ns of setup before repair;
- antenna repair on the global routes cut to two iterations, the rest left
  to the rounds after detailed routing, and transition repaired with a 20%
  margin on the global routes and again after antenna repair (r19, kept).

Signal nets may route on met1 to met4 and clock nets on met3 and met4
(``flow/config.tcl``). No rule forces long nets up to met3 and met4, and
the layers that long nets take were not measured. Diodes: r15 7,614, r17 7,778, r20 7,185. The
count fell by 6% only, since most diodes stand at loads of short, wide
buses, but the transitions that the finding tied to them are met: sign-off
of r21 has no pin over 0.75 ns at ss, tt or ff (r15: 517 at ss, worst
2.465 ns). The diode count itself is listed here as not reduced to a
figure that a target asks for; the requirements set no limit on it.

R5: eco stage on the routed database
------------------------------------

Finding: the eco stage repaired r15 on an extraction in which every net that
it had changed had no parasitics.

Fix: the eco stage is a loop of passes (``flow/eco.tcl``); each repairs,
routes the changed nets, extracts every corner with the sign-off rules,
times, and the loop stops when nothing is left or a pass gains nothing. The
trim stage after it buffers by geometry and is judged the same way.

Closed by r17 (runs/r17_eco_loop.rst: three passes on r15's routed block,
each judged on its own routed extraction) and r20 (runs/r20_run.rst):

.. code-block:: text

   eco: routed database, failing 53 slews 167 loads 0 clocks 0 markers 0 antennas 0 skew 0.687
   eco: after pass 1 (skew), failing 15 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.566
   eco: after pass 2 (timing), failing 4 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.588
   eco: after pass 3 (timing), failing 0 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.578

What remains of the finding is listed in the README: a pass still sizes the
buffers that it creates on estimates, and only the next pass, after routing
and extraction, judges them.

R6: transition and load
-----------------------

Finding: 517 pins over 0.75 ns at ss and 3 over their load limit in r15.

Closed by sign-off of r21 (runs/r21_trim.rst): electrical 19 of 19 items,
no pin over 0.75 ns and none over its load limit at ss, tt or ff.

.. code-block:: text

                                   r15      r17      r20      r21
   pins over 0.75 ns, ss/tt/ff     517/27/8 140/23/0 5/0/0    0/0/0
   pins over their load limit      3        1        0        0


R7: packing address fan-out
---------------------------

Finding: r15's worst setup endpoint at ss, ``pack_addr0[4]`` to
``u_packer0.g_entry[105].taken[1]``, a packing address fanning out to 128
entries.

With R1 and R2 in place it no longer binds: setup at ss is met in sign-off
of r20 and r21 with +0.132 ns between registers, and the worst endpoint is
the egress output ``eg_chan[3]`` (+0.056 ns). In r19's route stage the
packer's ``taken`` registers were still the 34 failing endpoints
(-0.067 ns), which the eco loop mended by sizing on the routed figures. No
RTL change was made, so runs/rtl_freeze.rst stands.
