r20: whole run with the floorplan clock tree and the eco loop
=============================================================

Run r20 is ``make signoff SIGNOFF_ARGS=--record`` in an export of ``b8d6cf6``
with an empty build folder, on eight threads, from synthesis to GDS, the
whole ``signoff`` run and the project's checks. It is the first whole run
with the floorplan core_clk tree, the PDK's extraction rules at every
corner, the eco loop with its skew pass, and the repair margins of r19. The
stages up to the route stage read the same files as r19's, whose eco stage,
sign-off and checks did not finish.

.. code-block:: text

   kit 1 s, synth 37 s, floorplan 6 s, pdn 12 s, global 437 s, place 81 s,
   cts 257 s, route 3,112 s, eco 3,585 s, final 148 s, signoff 1,852 s,
   then the project's checks, views, lane report and Liberty check
   SIGNOFF FAIL jojoba_hdlc (not signed off): 26 passed; failed: electrical; open: clocks

Repeatability
-------------

The route stage gave r19's figures exactly (setup -0.067 ns on 34 endpoints,
hold +0.355, +0.091 and +0.012 ns at ss, tt and ff, 0 markers, 0 antenna
violations), and the eco stage began from the same counts
(``failing 53 slews 167 loads 0 clocks 0 markers 0 antennas 0 skew 0.687``).
The stage times are about a third of r19's because this machine was not
shared.

Eco stage
---------

.. code-block:: text

   eco: after pass 1 (skew), failing 15 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.566
   eco: after pass 2 (timing), failing 4 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.588
   eco: after pass 3 (timing), failing 0 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.578
   eco: kept build/flow/eco/pass3, failing 0 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.578

The loop of ``b8d6cf6`` stops once the skew pass has run and nothing fails,
so it used its three passes here only because pass 2 left four endpoints.

Sign-off
--------

.. code-block:: text

   PASS  slack        48 of 48 items passed
   FAIL  electrical   17 of 20 items passed
           fail pending/capacitance/*: nothing fails under the pending row jojoba_hdlc:electrical:capacitance/*: remove the row
           fail slew/func/ss_100C_1v60: 5 pins over; worst wire21922/A 0.8057 ns (at most 0.75), _49555_/A 0.7738 ns (at most 0.75)
   OPEN  clocks       38 of 40 items passed
           fail slew/func/tt_025C_1v80: 247.73 ps (at most 150), u_packer0.g_entry[105].entry[0]$_DFF_PN0_/CLK; 1 of 9843 pins over
   PASS  drc, lvs, antenna, routing, ir, grid, macros, gatesim, equiv, rtl, corners, parasitics, ...

The verdict is FAIL only because the load row of the pending list had no
miss left. The project's checks all passed on the final database: the
floorplan and scan check with routing required, the four-state reset
simulation, the scan shift simulation through all eight chains, the timing
report, the views, the lane report and the Liberty check.

.. code-block:: text

                                        r15 (sign-off)          r17 (sign-off)          r20 (sign-off)
   setup at ss (internal / egress)      -0.180 ns               +0.069 ns               +0.132 / +0.056 ns
   hold at tt / ff                      -0.069 / -0.064 ns      +0.050 ns (worst)       +0.161 / +0.056 ns
   core_clk skew ss / ff (report)       2.89 / 1.13 ns          3.102 / 1.094 ns        0.578 / 0.229 ns
   clock-pin transition at tt           264 pins, 533.4 ps      233 pins, 516.4 ps      1 pin, 247.7 ps
   transition over 0.75 ns ss/tt/ff     517 / 27 / 8            140 / 23 / 0            5 / 0 / 0
   pins over their load limit           3                       1                       0
   IR drop (VPWR)                       0.04%                   -                       0.044% (0.785 mV)
   antenna diodes                       7,614                   7,778                   7,185

The timing report of the final database at ss: core_clk skew 0.578 ns over
registers and SRAM clock pins, hclk insertion 0.964 ns, lane capture
insertion 1.257 to 1.336 ns with 0.001 ns skew, lane setup slack 1.452 to
1.527 ns and hold 0.966 to 1.047 ns, egress setup +0.060 ns. At ff: skew
0.229 ns, lane setup 2.166 to 2.187 ns and hold 0.945 to 0.968 ns.

What is left
------------

The five slow pins at ss lie on two nets. ``u_packer1.g_entry[96].entry[8]``
is an sdfrtp_4 output with two loads beside it and a buf_8 220 um away
(0.17 pF of wire); ``net21822`` is a clkbuf_16 driving 0.24 pF over 540 um to
an SRAM data pin and a buf_4. The eco stage's repair found 56 nets over its
margin in pass 3 and inserted one buffer: on a routed net it plans buffers
on its own wire estimate, which puts these nets inside the limit. A buffer
placed by the net's geometry at the driver or mid-net, routed and extracted
like an eco pass, is the next fix.

The slow clock pin is the only load of a clock-gate clone 17 um away, whose
routed net carries 0.08 pF of wire, mostly met1 and met2 runs 100 um to the
west. The eco stage counts slow clock pins with ``set_max_transition
-clock_path`` and ``report_check_types -corner typ``, and that report lists
no pin behind a clock gate, so it read 0 where sign-off reads one. The fix is
to reroute that net and to count clock-pin transition at each register and
SRAM clock pin directly.

Not run: a second sign-off with the pending list corrected (the figures above
are the run's own), and the release run.
