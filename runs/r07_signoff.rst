r07 whole sign-off run
======================

The first whole ``signoff run`` was made on r07's final database: the routed
block of runs/r07_route.rst with fill, streamed to GDS, without the eco stage.
The final stage ran from an export of commit ``fd09d79`` and the sign-off
configuration was that of ``250d9b9``. The run used six jobs and ``--record``,
outside the repository's folder, so the lock comparison had nothing to
compare (N/A).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (not compared: no copy of the locked limits beside the build)
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 10 s
   ERROR gatesim      0 of 2 items passed, 45 s
           error synth/build: the synth netlist lacks the RTL's ports lane0_data, lane1_data, lane2_data, lane3_data, eg_data and 10 more
           error final/build: the final netlist lacks the RTL's ports lane0_data, lane1_data, lane2_data, lane3_data, eg_data and 10 more
   PASS  structure    7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  bench        20 of 20 items passed, 399 s
   PASS  crossings    16 of 16 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 471 s
   PASS  placement    4 of 4 items passed, 559 s
   ERROR power        0 of 1 items passed, 566 s
           error run: the final netlist lacks the RTL's ports lane0_data, lane1_data, lane2_data, lane3_data, eg_data and 10 more
   ERROR ir           0 of 1 items passed, 566 s
           error run: the final netlist lacks the RTL's ports lane0_data, lane1_data, lane2_data, lane3_data, eg_data and 10 more
   PASS  antenna      1 of 1 items passed, 603 s
   PASS  grid         7 of 7 items passed, 855 s
   PASS  parasitics   3 of 3 items passed, 927 s
   FAIL  electrical   7 of 19 items passed, 936 s
           fail slew/func/ss_100C_1v60: 15121 pins over; worst u_packer0.g_entry[108].u_gate.u_cell/SCE 11.14 ns (at most 0.75), u_packer0.g_entry[109].u_gate.u_ce
           fail capacitance/func/ss_100C_1v60: 265 pins over; worst _37848_/X 279.5 fF (at most 112.6), _37844_/X 247.6 fF (at most 112.6)
           fail slew/func/tt_025C_1v80: 2861 pins over; worst u_packer0.g_entry[108].u_gate.u_cell/SCE 7.021 ns (at most 0.75), u_packer0.g_entry[109].u_gate.u_cel
           fail capacitance/func/tt_025C_1v80: 104 pins over; worst u_pack0.u_macro/dout1[16] 148.8 fF (at most 27.56), u_pack0.u_macro/dout1[22] 140.2 fF (at most
           fail slew/func/ff_n40C_1v95: 762 pins over; worst u_packer0.g_entry[108].u_gate.u_cell/SCE 4.982 ns (at most 0.75), u_packer0.g_entry[109].u_gate.u_cell
           fail capacitance/func/ff_n40C_1v95: 82 pins over; worst u_pack0.u_macro/dout1[16] 133.4 fF (at most 27.56), u_pack0.u_macro/dout1[22] 126.2 fF (at most 
           fail slew/shift/ss_100C_1v60: 15121 pins over; worst u_packer0.g_entry[108].u_gate.u_cell/SCE 11.14 ns (at most 0.75), u_packer0.g_entry[109].u_gate.u_c
           fail capacitance/shift/ss_100C_1v60: 265 pins over; worst _37848_/X 279.5 fF (at most 112.6), _37844_/X 247.6 fF (at most 112.6)
           fail slew/shift/tt_025C_1v80: 2861 pins over; worst u_packer0.g_entry[108].u_gate.u_cell/SCE 7.021 ns (at most 0.75), u_packer0.g_entry[109].u_gate.u_ce
           fail capacitance/shift/tt_025C_1v80: 104 pins over; worst u_pack0.u_macro/dout1[16] 148.8 fF (at most 27.56), u_pack0.u_macro/dout1[22] 140.2 fF (at mos
           fail slew/shift/ff_n40C_1v95: 762 pins over; worst u_packer0.g_entry[108].u_gate.u_cell/SCE 4.982 ns (at most 0.75), u_packer0.g_entry[109].u_gate.u_cel
           fail capacitance/shift/ff_n40C_1v95: 82 pins over; worst u_pack0.u_macro/dout1[16] 133.4 fF (at most 27.56), u_pack0.u_macro/dout1[22] 126.2 fF (at most
   FAIL  slack        41 of 48 items passed, 940 s
           fail setup/func/ss_100C_1v60: -3.2536 ns (at least 0), u_packer1.release_valid$_DFF_PN0_/Q to u_packer1.g_entry[85].taken[1]$_DFFE_PN0P_/D; 3161 of 2047
           fail output_setup/func/ss_100C_1v60: -0.99011 ns (at least 0), eg_eof$_DFFE_PN0P_/Q to eg_eof; 50 of 93 endpoints miss, by 22.59 ns in all
           fail hold/func/tt_025C_1v80: -0.037566 ns (at least 0), eg_ready to u_egress.skid[2]$_DFFE_PN0P_/D; 15 of 20341 endpoints miss, by 0.2863 ns in all
           fail hold/func/ff_n40C_1v95: -0.065384 ns (at least 0), eg_ready to frame_good[0]$_DFF_PN0_/D; 17 of 20341 endpoints miss, by 0.3097 ns in all
           fail hold/shift/ss_100C_1v60: -2.8689 ns (at least 0), scan_in[6] to u_packer1.g_entry[116].entry[4]$_DFF_PN0_/SCD; 356 of 20355 endpoints miss, by 259.
           fail hold/shift/tt_025C_1v80: -1.6358 ns (at least 0), scan_in[6] to u_packer1.g_entry[116].entry[4]$_DFF_PN0_/SCD; 409 of 20355 endpoints miss, by 190.
           fail hold/shift/ff_n40C_1v95: -1.0997 ns (at least 0), scan_in[6] to u_packer1.g_entry[116].entry[4]$_DFF_PN0_/SCD; 455 of 20355 endpoints miss, by 145.
   PASS  corners      12 of 12 items passed, 1059 s
   PASS  constrained  19 of 19 items passed, 1126 s
   FAIL  clocks       38 of 40 items passed, 1126 s
           fail slew/func/tt_025C_1v80: 633.58 ps (at most 150), u_in_frame_sync.sync_stage1[0]$_DFF_PN0_/CLK; 654 of 9843 pins over
           fail slew/shift/tt_025C_1v80: 633.58 ps (at most 150), u_in_frame_sync.sync_stage1[0]$_DFF_PN0_/CLK; 654 of 9843 pins over
   PASS  exceptions   3 of 3 items passed, 1126 s
   FAIL  sdc          25 of 27 items passed, 1127 s
           fail input_delay/func: hresetn: [-0.892, 8.108] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 9)
           fail input_delay/shift: hresetn: [-0.892, 8.108] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 9)
   PASS  macros       11 of 11 items passed, 1138 s
   PASS  routing      6 of 6 items passed, 1247 s
   PASS  mutants      2 of 2 items passed, 1708 s
   PASS  rtl          6 of 6 items passed, 1737 s
   PASS  lvs          11 of 11 items passed, 2145 s
   FAIL  drc          3 of 4 items passed, 3918 s
           fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2530.54, 1535.70) in jojoba_hdlc, (971.14, 700.14)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL jojoba_hdlc (not signed off): 20 passed; failed: gatesim, power, ir, drc, slack, clocks, electrical, sdc; not applicable: lock, frozen, rebuilt, le

Causes and fixes
----------------

- gatesim, power, ir: synthesis wrote every bus port as separate bits
  (``splitnets -ports``), and the bench binds by the RTL's port names. The
  flag is gone (commit ``95923e9``), and all 24 gate simulation items then
  passed on r08's clock-tree netlist in 949 s.
- slack (setup, egress), clocks, electrical: the flow's wire estimates used the
  technology LEF's layer figures, 40 to 57% of the extracted capacitance (see
  runs/r07_route.rst). The flow reads the platform's correlated figures since
  commit ``77306c6``.
- electrical slew: ``scan_mode`` feeds the SCE pins of 256 clock gates and the
  reset bypasses, and the flow held it at 0 by case analysis, so nothing
  buffered it (11.1 ns at ss). The flow now leaves it free, as it does
  ``scan_en`` (commit ``c1af734``). The SRAM read-data pins (limit 27.6 fF)
  need drivers of their own as the address pins have.
- slack hold in shift mode: the chain heads at ``scan_in`` had no hold repair,
  since the functional SDC gives ``scan_in`` no hold relation, and the shift
  SDC timed hold on functional D inputs between clocks, which shift never
  selects. The flow now repairs the chain heads, and the shift SDC has no hold
  relation on D inputs fed from another clock (commit ``c1af734``).
- sdc: ``hresetn``'s budget was set against the hclk pin; it now counts from
  the mean hclk arrival.
- drc: three npc.2 markers, each at an ``and2_0`` beside an ``o21ai_0`` (twice)
  or a ``decap_12``. The flow now keeps ``and2_0`` out of the netlist.

The whole run took 65 minutes on six jobs, most of it in DRC (3,918 s).
``runs/signoff.csv`` was written by this run's ``--record`` and holds its
13 main figures.

The project's own checks on the same database: the scan shift simulation and
the four-state reset simulation passed, and the timing report missed
core_clk skew (1.802 ns at ss, 0.884 ns at ff, against 0.6 ns), egress setup
(-0.889 ns at ss), setup at ss and hold at ff.
