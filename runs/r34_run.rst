r34: the outline of RTL freeze, scan ends on reset flops, trunk routes of their own
===================================================================================

Run r34 is a clean checkout of ``162745c`` on twelve threads in
``/var/cache/jojoba/build/r34``, every stage built from synthesis on.
``make final`` started at 09:34 UTC on 2026-12-25. Its checkout was brought
to ``6d5f9c1`` (the eco stage's pull-in and second skew pass) during the
global stage; that commit changes only the eco stage's script and documents.

The first clock-tree stage, at ``6d5f9c1``, grouped the trunk into four
levels and left three groups for the routes from the pin: a group of 271
regions 330 um from the pin, one of 27 regions 900 um west of it and one of
3 regions on the west edge. The routes to them were shared, so the group of
271 regions sat below an inverter (``clock_trunk48``) that also drove
1,180 um of wire towards the west edge:

.. code-block:: text

   4 levels of trunk groups, 3 left for the routes from the pin
   balance round 0: regions 1.686 to 3.281 ns at ss
   balance round 7: regions 2.982 to 3.317 ns at ss
   egress registers       slow       3.112     3.121      3.116        0.009    50
   slow    setup    -0.138     -6.188       54      (egress outputs)

Read on that database (placement estimates, slow corner), the latest sink's
path had the same number of inverters as r33's, but the root's stage took
0.443 ns (r33: 0.349) and ``clock_trunk48``'s 0.395 ns (r33's inverter at
that level: 0.159 ns). The run was stopped in the route stage. ``67c7bee``
gives each group left its own route from the pin, with an inverter at the
pin on the largest loads there; trial t13 ran the clock-tree stage on r34's
placement with it (the same database as r34's second clock-tree stage,
byte for byte). ``make final`` then ran again from the clock-tree stage, every
earlier stage skipped by its checksum.

Clock-tree stage, route and eco stages (flow extraction at each corner):

.. code-block:: text

   stage       r34 (s)   figures
   cts             265   4 levels of trunk groups, 3 left, each with its own route from the pin;
                         301 regions, 51 trunk inverters, 2 parity inverters; regions 1.945 to
                         2.882 ns at ss before balancing, 2.595 to 2.918 ns after; egress
                         registers 2.713 to 2.722 ns at ss; setup -0.006 ns on 3 endpoints
                         (packer entries), hold +0.055 ns at ff; egress outputs +0.227 ns
   route         3,446   global route 127 gcells of overflow (r33: 214); before repair -0.906 ns
                         on 1,047 endpoints, after repair -0.104 ns on 6; 0 router markers;
                         setup +0.086 ns at ss with none failing, hold +0.295 / +0.085 /
                         +0.015 ns at ss / tt / ff; 3 antenna violations left

Read on the routed database in a session of its own, the regions spread from
2.463 to 3.151 ns at ss. The latest sink (``u_packer1.g_entry[67].taken[0]``)
is 0.23 to 0.27 ns later than the clock-tree stage's estimate of the same
path, and the difference builds up over the lower trunk levels (0.06 to
0.07 ns each at ``clock_trunk45``, ``clock_trunk41`` and ``clock_trunk31``),
where the stages drive 570 to 840 um of net. The latest regions lie below
``clock_trunk41`` and ``clock_trunk42``; the latest region without a delay
cell in front ends at 3.136 ns, so the skew pass's pull-in finds nothing to
pull in, and the core_clk insertion stays over 3.0 ns.

Two more clock-tree trials on r34's placement (t13, three threads, not
adopted), both read at the clock-tree stage's estimates:

.. code-block:: text

   trial                                  regions at ss before / after balancing
   r34 as built (67c7bee)                 1.945 to 2.882 / 2.595 to 2.918 ns
   trunk groups of 0.30 pF                1.532 to 2.841 / 2.474 to 2.898 ns  (5 levels, 65 inverters)
   a group's top inverter given up in     2.021 to 2.832 / 2.447 to 2.907 ns  (root drives 0.415 pF)
   place of a parity inverter

Neither moves the latest region by more than 0.02 ns after balancing.

The eco stage (``6d5f9c1``'s loop, four passes at most):

.. code-block:: text

   eco: routed database, failing 0 slews 111 loads 1 clocks 0 markers 0 antennas 3 skew 0.688
   eco: core_clk regions 2.463 to 3.151 ns at ss, goal 0.450          (pass 1)
   eco: 0 regions pulled in under 3.186 ns
   eco: egress outputs 0.168 ns of setup slack at ss
   eco: 82 regions balanced
   eco: after pass 1 (skew), failing 1 slews 27 loads 1 clocks 0 markers 0 antennas 0 skew 0.574
   eco: after pass 2 (timing), failing 1 slews 13 loads 1 clocks 0 markers 0 antennas 0 skew 0.585
   eco: core_clk regions 2.479 to 3.064 ns at ss, goal 0.450          (pass 3)
   eco: 0 regions pulled in under 3.114 ns
   eco: 22 regions balanced
   eco: after pass 3 (skew), failing 3 slews 13 loads 1 clocks 0 markers 0 antennas 0 skew 0.553
   eco: after pass 4 (timing), failing 0 slews 13 loads 1 clocks 0 markers 0 antennas 0 skew 0.561
   eco: kept build/flow/eco/pass4, failing 0 slews 13 loads 1 clocks 0 markers 0 antennas 0 skew 0.561
   eco: 6356 s

   pass   setup at ss   hold at ff   (flow extraction)
   1      -0.013 ns     +0.026 ns    session 1 stopped on DRT-1231 at max_len[9]'s SCE pin;
                                     session 2 routed that net again and finished
   2      +0.037        +0.052
   3      +0.034        +0.052       second skew pass, since 0.585 ns was over 0.58
   4      +0.092        +0.052       kept

("failing" counts setup under the stage's 0.05 ns margin at ss.) The load
violation throughout is ``u_ctx_lo0.u_macro/dout1[29]``, below.

The first trim stage (``6d5f9c1``, 535 s) put 8 buffers on slow nets and
ended with 11 pins over 0.75 ns, which the stage reports but does not stop
on. Read on its database in a session of its own, at ss: two flop outputs
whose loads all lie within 20 um of them, ``u_engine1.wb2_context[2]``
(1.130 ns, routed over x = 1,200 to 1,357 um) and
``u_engine0.wb1_context[24]`` (0.791 ns, routed out to x = 1,726 um), which
the stage had left since it buffers only loads beyond 30 um; and
``u_ctx_lo0.u_macro/dout1[29]`` at 0.129 pF against the SRAM pin's 0.028 pF
at every corner, a net whose buffer stands 4 um from the pin and whose route
ran from x = 1,249 to 1,582 um. ``d097794`` routes such nets again from new
global routes. The trim and final stages then ran again from the eco
database (every earlier stage skipped by its checksum):

.. code-block:: text

   trim          455 s   0 delay cells swapped; 8 buffers; 3 nets routed again for their
                         detours (the two above and _10724_), 1 for its load limit; 28 nets
                         routed again in session 1; 0 pins over 0.75 ns, 0 clock pins over
                         0.15 ns at tt; setup +0.092 ns at ss, hold +0.332 / +0.157 /
                         +0.052 ns at ss / tt / ff
   final         163 s   the same slack; no pin over its transition or load limit at ss,
                         tt or ff (read in a session of its own)

The timing report on the final database at ss, before sign-off:

.. code-block:: text

   core_clk insertion, registers and srams     3.095  <=   3.000  MISS
   core_clk skew, registers and srams          0.561  <=   0.600  PASS
   core_clk residual between regions           0.498  <=   0.600  PASS
   hclk insertion                              0.998  <=   3.500  PASS
   lane 0..3 capture insertion                 1.444 to 1.571, skew 0.001
   lane setup / hold slack, worst lane         1.624 / 0.729
   egress setup slack                          0.352
   all paths setup / hold slack                0.092 / 0.332
   cells and macros                            49.4%

The insertion stands in signoff/pending with that figure.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at ``22a2436`` in the same folder,
with signoff/pending holding the core_clk insertion row, started at 13:28 UTC;
every stage was skipped by its checksum. The ``signoff`` run:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, bench (20 of 20), placement, coverage,
         parasitics, electrical, slack (48 of 48), corners, grid, power, antenna, clocks (40 of
         40), constrained, sdc, exceptions, ir, macros, routing, rtl, gatesim, lvs (11 of 11),
         mutants, drc (3,372 s), goals (3 of 3)
   N/A   frozen, rebuilt, levels, faults, record (14 figures written to runs/signoff.csv)
   figures: bench_slot_rate_msps=68.65 synth_cells=38516 die_area_um2=6.537e+06
            core_area_um2=6.4271e+06 cell_area_um2=7.0351e+05 wire_length_um=3.9836e+06
            power_mw=124.52 setup_slack_ns=0.091866 hold_slack_ns=0.05912
   SIGNOFF PASS jojoba_hdlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst items: setup +0.092 ns at ss (``u_engine0.s5_take_wb1`` to
``u_packer0.rmw_end_status[0]``), egress output setup +0.347 ns at ss
(``eg_bytes[0]``), hold +0.059 ns at ff, shift setup +1.281 ns at ss; no
pin over its transition, load or fanout limit; clock-pin transition 130.3 ps
at tt; IR drop 0.044% on VPWR; coverage 99.2% of lines and 99.1% of
branches; mutants 28 of 30 and 20 of 20 in control logic.

The project's checks, in the same target:

.. code-block:: text

   floorplan check: PASS (utilization 47.3% at the floorplan)
   fourstate: PASS
   scan_shift: PASS (1,479 shift cycles)
   timing report at ss: core_clk insertion 3.095 <= 3.000 MISS, every other target PASS;
     at ff: verdict PASS (insertion 1.200, skew 0.228, all paths hold +0.060)
   pending check: PASS, 1 missed targets, each in signoff/pending
   views: PASS (345 s); check_lef: PASS, the outline blocked on li1 to met5, 677 pin shapes
   view SDC check: PASS, every figure within 0.005 ns of the committed constraints
   lane report: PASS; eg_ready, slack as constrained minus slack at the pins: setup -0.004 /
     -0.003 / -0.002 ns and hold -0.024 / -0.014 / -0.010 ns at ss / tt / ff (within 0.030);
     lanes within 0.008 ns
   liberty check: PASS

``make signoff`` exited 0. The run is release 1.3's build. It is not signed
off, since the timing report misses core_clk insertion at ss (3.095 ns
against 3.0 ns), which stands in signoff/pending.

Release run
-----------

Release 1.3 is ``94667fc``, which adds this record, the sign-off record
(runs/signoff.csv, written by the run above) and the README to ``22a2436``,
so no stage input changes. With ``94667fc`` checked out in the same folder,
``signoff run signoff/jojoba_hdlc.toml --release -j 6 --out
build/signoff/release`` started at 14:40 UTC and gave:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, coverage, bench, antenna, placement,
         parasitics, electrical, slack, corners, grid, power, clocks, constrained, sdc,
         exceptions, routing, ir, macros, rtl, gatesim, lvs, mutants, drc (3,892 s), goals,
         record (16 of 16)
   SIGNOFF PASS jojoba_hdlc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release is not signed off, since the project's timing report misses
core_clk insertion at ss (3.095 ns against 3.0 ns); that miss stands in
signoff/pending, with the attempts made, and in the README.
