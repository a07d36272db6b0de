r19: whole run with the floorplan clock tree, the eco loop and repair margins
============================================================================

Run r19 is ``make signoff SIGNOFF_ARGS=--record`` in an export of ``3376e7e``
with an empty build folder, on eight threads. It is the first whole run with
the floorplan core_clk tree (flow/clock_tree.tcl), the PDK's extraction rules
at every corner, the eco loop and the transition margins below.

Why the transitions came out slow
---------------------------------

Before the run, r17's final database and r18's route-stage database were
read again at ss, each on its own extraction with the PDK's rules. r18 is a
clean checkout of ``9ac2f75`` with nets over 500 um buffered at placement.

.. code-block:: text

                                        r17 (final)        r18 (route stage)
   pins over 0.75 ns at ss              140                676
   pins over 0.75 ns at tt              23                 13
   worst                                1.65 ns            1.42 ns

The slowest nets are not long ones that were left unbuffered. They are nets
of 400 to 600 um that repair had already buffered, mostly with buf_2 and
buf_4, and the SRAM read-data nets (a buf_4 beside the SRAM driving about
430 um to the logic). The same r18 nets read again with the placement
estimates and with the stored global routes:

.. code-block:: text

   driver (r18)                  wire cap (pF)               transition at the driver, ss (ns)
                                 estimate  global  routed    estimate  global  routed
   place14965 (buf_4)            0.083     0.239   0.275     0.21      0.53    0.60 (fall), 1.22 (rise)
   place17981 (buf_4)                      0.195                       0.88    1.00
   sram_dout_buffer388 (buf_4)   0.075     0.150   0.194     0.36      0.35    0.86

Across a sample of 1,743 signal nets the routed wire capacitance was 1.13
(under 50 um) to 1.23 (over 200 um) times the estimate, but the router took
some long nets round the macros, and those came out with up to 3.3 times
the estimated capacitance. The global routes show most of it (place17981
already reads 0.88 ns on them), yet the route stage's repair ran only
before antenna repair had added its diodes and rerouted the nets, and with
no margin. In r17, the eco stage's own buffers were sized on estimates too:
``wire22924``, a clkbuf_1 that it put on a 403 um net, read 1.65 ns once
routed, and the passes left 382, 191 and then 140 pins over.

Fix (``3376e7e``): the route stage repairs transition and load with a 20%
margin on the global routes, and again after antenna repair, with the SRAM
pin nets kept out as before. The eco stage repairs with the same margins.
The SRAM read-data buffers are buf_8.

Restarts
--------

The run was started from ``7ee3d55`` and restarted three times as the
changes above landed. Each stage runs again only when the content of its
inputs changes, so the stages that were kept read the same files as at the
final commit: synthesis to global placement from the first start, placement
and the clock tree from ``3376e7e``, the route stage from ``79a238b``.

The first route stage with the changes stopped after antenna repair, in a
second transition repair that was meant to catch the load of the diodes:

.. code-block:: text

   [INFO GRT-0015] Inserted 113 diodes.
   [ERROR EST-0104] inconsistent parasitics state
   Error: route.tcl, 59 EST-0104

That repair was dropped. The same log shows where the stacked diodes come
from. Antenna repair on the global routes ran its five iterations:

.. code-block:: text

   iteration   diodes inserted   violations left
   1           5,716             184 (138 after jumpers)
   2             425              35 (33)
   3             116              29
   4             114              28
   5             113              (stopped)

Iterations 3 to 5 put 343 diodes on the same few nets and mended 5
violations. The route and eco stages now repair in two iterations and leave
the rest to the antenna rounds after detailed routing, which see the real
wires.

Before the stop, global routing ended with 190 gcells of overflow (r18: 590)
and the repair with margins found 1,013 transition violations against the
tightened limit, resized 849 cells and inserted 360 buffers; setup at ss was
-0.021 ns after it.

Route stage
-----------

The route stage of ``79a238b`` took 7,785 s and ended clean:

.. code-block:: text

   route: 0 router violations, 0 antenna violations   (antenna rounds: 86, 7, 2 nets)

   corner  check   wns (ns)   tns (ns)  failing
   slow    setup    -0.067     -0.984       34
   slow    hold      0.355      0.000        0
   typ     hold      0.091      0.000        0
   fast    hold      0.012      0.000        0

.. code-block:: text

                                        r18 (route stage)    r19 (route stage)
   overflow after global route          590                  190 gcells
   setup at ss, routed                  -0.214 (3)           -0.067 ns (34)
   hold at tt / ff, routed              +0.071 / +0.017      +0.091 / +0.012 ns
   antenna diodes                       6,954                7,030
   transition violations (flow count)   not counted          167
   core_clk spread at ss (eco stage)    -                    0.687 ns

The failing endpoints are packer ``taken`` registers, which the eco stage
repairs. The eco stage began on this database; its first pass is the skew
pass. The diode count did not fall: the two fewer iterations on the global
routes are made up by the rounds after detailed routing. The eco stage,
the final stage and sign-off had not finished when this record was written.

Eco stage on the r16 trial's routed block
------------------------------------------

Alongside r19, the eco stage was run on the routed block of the r16 second
tree trial (r15's placement, the floorplan tree, detailed routing without
antenna rounds), on six threads:

.. code-block:: text

   eco: routed database, failing 18 slews 684 loads 1 clocks 0 markers 0 antennas 68 skew 0.607
   eco: core_clk regions 2.268 to 2.876 ns at ss, goal 0.450
   eco: clock_region221 at 2.268 to 2.301 ns, add clkbuf_2 (0.30 ns)
   ...
   eco: 8 regions balanced
   eco: after pass 1 (skew), failing 26 slews 304 loads 5 clocks 0 markers 0 antennas 0 skew 0.462

The skew pass took the core_clk spread at ss from 0.607 to 0.462 ns on the
routed and extracted result. With clock-pin transition judged at tt, no
clock driver was mended (the ss stand-in had picked 20).

Most of the 304 transition violations left were on buffers that the pass's
own repair had put in: clkbuf_1 cells on nets of 170 to 470 um, reading 1.0
to 2.8 ns at ss, and an SRAM data pin behind one at 3.72 ns. A net that
repair makes in the eco stage has no parasitics until it is routed, so
repair sized those buffers on pin loads alone. From ``8063dfb`` the eco
stage keeps clkbuf_1, clkbuf_2, buf_1 and buf_2 out of its repair.

The second pass (timing) routed and extracted to:

.. code-block:: text

   failing 0 slews 31 loads 1 clocks 0 markers 0 antennas 0 skew 0.485

Its session then stopped on ``invalid command name "antenna"`` because the
script was replaced while it ran, so the loop counted the pass as failed and
kept pass 1. The pass's database was taken by hand for the final stage and
for ``signoff run --only slack,clocks,electrical``.

The final stage and ``signoff run --only slack,clocks,electrical`` on that
pass-2 database (``8063dfb``'s sign-off configuration and pending list):

.. code-block:: text

   OPEN  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 31 pins over; worst u_ctx_hi0.u_macro/din0[11] 2.581 ns (at most 0.75), wire23361/X 1.933 ns
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire23361/X 104.9 fF (at most 81.49)
           fail slew/func/tt_025C_1v80: 2 pins over; worst u_ctx_hi0.u_macro/din0[11] 1.498 ns
           fail slew/func/ff_n40C_1v95: 2 pins over; worst u_ctx_hi0.u_macro/din0[11] 1.019 ns
   PASS  slack        48 of 48 items passed
   FAIL  clocks       40 of 41 items passed
           fail pending/slew/*: nothing fails under the pending row jojoba_hdlc:clocks:slew/*: remove the row

and scripts/timing_report.sh passed every target, with the core_clk skew
over registers and SRAM clock pins at 0.485 ns at ss and 0.207 ns at ff
against 0.6 ns.

.. code-block:: text

                                        r17 (sign-off)          r16 trial + eco (sign-off)
   setup and hold, func and shift       met                     met (48 of 48)
   clock-pin transition at tt           233 pins, 516.4 ps      none over 150 ps
   core_clk skew ss / ff (timing report) 3.102 / 1.094 ns       0.485 / 0.207 ns
   transition over 0.75 ns, ss/tt/ff    140 / 23 / 0            31 / 2 / 2
   pins over their load limit           1                       1

The floorplan tree with the routed trim meets the clock targets, and clocks
fails only on its pending row, which has nothing left to cover. The worst
transitions are behind ``wire23361``, one of the clkbuf_1 cells that pass 1
put in before the weakest buffers were kept out of repair. This is a trial
on r15's placement with a tree built by hand, not a whole run; DRC, LVS and
the other checks were not run on it.

r19's own eco stage, first pass (skew), on ``8063dfb``'s eco script:

.. code-block:: text

   eco: routed database, failing 53 slews 167 loads 0 clocks 0 markers 0 antennas 0 skew 0.687
   eco: after pass 1 (skew), failing 15 slews 5 loads 0 clocks 0 markers 0 antennas 0 skew 0.566

With the weakest buffers kept out, the pass's repair left 5 transition
violations in the flow's count where the trial's first pass had left 304.
The timing passes, the final stage and sign-off were still running.
