021: the top routed with one ECO round and its whole sign-off run with DRC; the filter bank's hold mended on its routed database
==================================================================================================================================

The build folder of run 020 was still on the machine: the slice as signed off in run 020 (two SLVT swaps), the filter bank as routed in run 020, both partitions' routed views, and the top's global route of run 020 (sizing and threshold swaps on global-route parasitics, ``5_1_grt.odb``).
Commit at the start: ``1b6be0b``; the hold ECO script and its target are in ``e2b4c96``, its revision in ``badc2d5``.

The top: detailed route and one ECO round
-----------------------------------------

``make NUM_CORES=8 droute-pimc_top`` on the global route of run 020, with the partitions' routed views of run 020 as the top's LEF, routed in 50 min 15 s at a peak of 13.0 GB and converged to no violation::

   [INFO DRT-0199]   Number of violations = 7779.
   [INFO DRT-0199]   Number of violations = 859.
   [INFO DRT-0199]   Number of violations = 485.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

One ECO round (``make NUM_CORES=8 eco-pimc_top ECO_ROUNDS=1``; the level's configuration asks for two) on the routed top, against the partitions' routed views of run 020, from its log::

   ECO round 1, before: setup worst slack -145.25 ps, hold worst slack -179.41 ps, setup TNS -2550.59 ps, hold TNS -12298.88 ps
   clock ECO: 1 groups of tree buffers moved to a nearer driver
   clock ECO: 8 buffers for slow clock edges
   ECO round 1, after clock repair (new nets estimated): setup worst slack -115.35 ps, hold worst slack -79.20 ps, ...
   [INFO RSZ-0051] Resized 41 instances: 17 up, 0 up match, 0 down, 24 VT
   [INFO RSZ-0032] Inserted 2983 hold buffers.
   ECO round 1: 3040 new cells, 3087 new or changed cells, wires taken off 5853 nets (2813 had wires)
   ECO round 1: wires taken off all 24557 routed signal nets for a full detailed route
   [INFO DRT-0199]   Number of violations = 7668.
   [INFO DRT-0199]   Number of violations = 837.
   [INFO DRT-0199]   Number of violations = 529.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 0.

The setup repair's table went from -115.355 ps to -41.188 ps with 6 endpoints left, and the hold repair's from -79.204 ps to +20.005 ps, both with the new nets estimated.
The round, its detailed route, fill, the final report and the GDS took about 55 minutes (22:23 to 23:17).
The round's first estimate on extracted parasitics (−145.3 ps) is already better than the −194.4 ps that two rounds gave in run 017: the sizing at global route of run 020 holds on the routed top.

The top's whole sign-off run
----------------------------

``signoff run signoff/pimc_top.toml -j 14 --record --out build/signoff/pimc_top`` on the top of the round (started 23:21, ended about 00:50), with the partitions' routed views of run 020; the tool's summary and its open groups, shortened to their first figures::

   OPEN  electrical   7 of 13 items passed, 126 s
           fail slew/func/SS: 166 pins over; worst u_slice0/win_wdata[16] 1.298 ns (at most 0.32), u_slice2/win_wdata[43] 1.259 ns (at most 0.32)
   OPEN  slack        29 of 42 items passed, 127 s
           fail setup/func/SS: -0.13259 ns (at least 0), u_core_reset.sync_rst_n$_DFF_PN0_/QN to u_align.clean_tdata[30]$_SDFFE_PN0P_/D; 99 of 6527 endpoints miss, by 4.845 ns in all
           fail hold/func/SS: -0.11384 ns (at least 0), u_slice1/win_rdata[17] to win_rdata_q[109]$_DFF_P_/D; 104 of 6477 endpoints miss, by 8.143 ns in all
           fail output_hold/func/SS: -0.031686 ns (at least 0), u_slice3/scan_out[1] to scan_out[25]; 4 of 119 endpoints miss, by 0.07166 ns in all
           fail hold/func/FF: -0.08959 ns (at least 0), sts_busy_q[1]$_SDFF_PN0_/QN to u_regs.req_addr[1]$_DFF_P_/SI; 178 of 6477 endpoints miss, by 5.8 ns in all
           fail output_hold/func/FF: -0.036896 ns (at least 0), u_slice3/scan_out[1] to scan_out[25]; 39 of 119 endpoints miss, by 0.5829 ns in all
   OPEN  clocks       13 of 16 items passed, 266 s
           fail port_skew/func/SS/core_clk: 0.10139 ns (at most 0.052503), u_align.clean_tdata[23]$_SDFFE_PN0P_/CLK at 0.7275, mean 0.8289; 51 of 111 port registers over
   OPEN  ir           0 of 2 items passed, 1728 s
           fail drop/VDD: 2.2091 % (at most 2), 15.5 mV at u_slice3 (340.44, 76.029)
           fail drop/VSS: 2.3917 % (at most 2), 16.7 mV at u_slice2 (340.44, 238.461)
   PASS  lvs          7 of 7 items passed, 2957 s
   FAIL  drc          3 of 4 items passed, 5101 s
           fail pending/*: nothing fails under the pending row pimc_top:drc: remove the row
           note: the deck ran on 308 of the die's 1536 windows; --seed draws others
           note: 273787 markers lie in 21 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 2 items passed, 0 s
   SIGNOFF FAIL pimc_top (not signed off): 23 passed; failed: drc; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

This is the first run of the DRC deck to its end on a top of this floorplan: on the 308 windows that the command draws it finds nothing beyond the rules that stock blocks break too, and its one failure is the pending row that had stood for it, which is now taken off.
The deck's 308 windows took about 50 minutes at 14 jobs, not the 31 core-hours that the unfinished run of run 018 had suggested.
The timing groups are the same in the shift mode (hold -113.8 ps at the slow corner); setup in the shift mode is met.
The ``levels`` group reads the partitions' last whole runs: the slice's of run 020 says FAIL, since the slice's setup row was still pending then and setup had passed (see the slice's run below), and the filter bank's of run 020 says OPEN.

The worst setup path, from the slow corner's report: the reset synchronizer in the west strip is clocked through the register tree's west branch, the capturing alignment register in the east strip through its east branch (the report's lines, shortened, with the cells' places added at the right)::

   0.4958 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)        tree root's west child, in the east channel (268.0, 133.9 um)
   0.6615 ^ clkeco_slew_111319/Y (BUFx12_ASAP7_75t_L)           the round's clock-repair buffer at (184.4, 133.9 um)
   0.6922 ^ clkbuf_1_0_1_clk_regs/Y (BUFx12_ASAP7_75t_L)        in the west channel (184.4, 133.7 um)
   0.9331 ^ u_core_reset.sync_rst_n$_DFF_PN0_/CLK               launch
   1.5855 v wire7868/Y (BUFx16f_ASAP7_75t_SL)                    0.3429 ns after place7359, round the filter bank
   1.8704 ^ u_align.clean_tdata[30]$_SDFFE_PN0P_/D               arrival
   1.7438 ^ u_align.clean_tdata[30]$_SDFFE_PN0P_/CLK            capture (0.6937 ns in its own cycle)

The placements of the tree's buffers were read from the final database with a probe kept out of the repository: the clock enters at the west edge (0, 214.0 um), runs through the channel between slices 0 and 1 to the west channel, then round the filter bank to the east channel (delay buffers ``delaybuf_4`` at 184.6 um and ``delaybuf_5`` at 268.0 um), where the register tree's root ``clkbuf_0_clk_regs`` stands at (268.0, 133.7 um), and its west child goes round the filter bank once more to (184.4, 133.7 um).
The tree builder estimates that child's wire as the straight 84 um across the filter bank; routed, it runs about 230 um round its south end.
The worst hold path (``u_slice1/win_rdata[17]`` to ``win_rdata_q[109]``, -113.8 ps) is captured through the same west branch at 954 ps; the round's hold repair had timed it with the new clock-repair buffer's input wire unextracted (EST-0027), which is why the round read +20.0 ps of hold.

The filter bank's hold: a flow round, then a script of its own
--------------------------------------------------------------

The flow's ECO round on the routed filter bank (``make NUM_CORES=7 eco-pimc_fbank ECO_ROUNDS=1``, hold margin 25 ps, clock repair on) was stopped before its detailed route, since its hold repair had changed the whole block and not the endpoint it was meant for::

   ECO round 1, before: setup worst slack 3.00 ps, hold worst slack -14.24 ps, setup TNS 0.00 ps, hold TNS -14.24 ps
   clock ECO: 66 buffers for slow clock edges
   [INFO RSZ-0046] Found 9461 endpoints with hold violations.
       final |       0 |    6860 |            0 |    +7.3% | -14.241 | -14.241 | u_analysis.g_bank[1].u_buffer.entry[163]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO round 1: 8012 new cells, 8012 new or changed cells, wires taken off 15422 nets (7410 had wires)

Its 9,461 endpoints are those under the 25 ps margin, not under zero, and its 8,012 new cells were 7.3% of the block's area for two endpoints that miss.
The worst endpoint is the first flop of a scan chain, fed straight from the input ``scan_in[4]`` (net ``scan_chain4_head``), and the repair put no buffer there.
The filter bank's results were put back as routed in run 020.

``flow/hold_eco.tcl`` (``make hold-eco-LEVEL``) mends only the endpoints below zero, on the extracted parasitics of the level's final report: one delay cell ahead of each endpoint's pin, in its first version (``e2b4c96``) from HB1 up in RVT until the endpoint reaches 10 ps of hold, with the existing cells held in place and only the new cells' nets routed again; then the flow's fill, final report and GDS.
On the filter bank (``make NUM_CORES=6 hold-eco-pimc_fbank``)::

   hold_eco: before: setup -3.53 ps, hold -18.96 ps (margin 10 ps)
   hold_eco: 2 endpoints below zero
   hold_eco: holdeco_112832 (HB4xp67_ASAP7_75t_R) ahead of u_analysis.g_bank[1].u_buffer.entry[163]$_DFF_P_/SI: hold -18.96 -> 12.75 ps
   hold_eco: holdeco_212833 (HB1xp67_ASAP7_75t_R) ahead of u_polyphase.basis_sum[53]$_DFF_P_/SI: hold -0.63 -> 16.92 ps
   hold_eco: 2 cells added, wires taken off 4 nets: scan_chain4_head holdeco_net_112828 _010923_ holdeco_net_212829
   [INFO DRT-0199]   Number of violations = 592.
   [INFO DRT-0199]   Number of violations = 535.
   [INFO DRT-0199]   Number of violations = 535.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:24:03, elapsed time = 01:19:48, memory = 21477.34 (MB), peak = 23578.36 (MB)
   hold_eco: 0 routing violations after the detailed route
   hold_eco: after (new nets estimated): setup -3.53 ps, hold 0.73 ps

With the other wires left in place, the router still worked through the whole block in its first three iterations (about 30, 29 and 10 minutes), so a two-cell patch cost 1 h 20 min and 23.6 GB, against 2 h 7 min for the full route; it did end clean.
The session's own figures differ from the flow's final report and from sign-off by a few picoseconds (−3.53 ps of setup here, where the final report's extraction read +3.00 ps and sign-off +0.7 ps); sign-off decides.

The script's guard on the count was seen to fail on the top, which has too many hold misses for it (``make NUM_CORES=1 hold-eco-pimc_top``, exit 2, nothing written)::

   hold_eco: before: setup -129.07 ps, hold -139.07 ps (margin 10 ps)
   hold_eco: 21 endpoints below zero
   Error: hold_eco.tcl, 63 hold_eco: more than 20 endpoints miss hold; that is a job for the flow's repair

The filter bank's sign-off after the hold ECO, and a threshold swap
------------------------------------------------------------------

The filter bank's whole sign-off run on the mended database (``-j 2``, beside the top's run) was stopped once its timing groups had reported, since they showed that the delay cell had cost setup on the same scan input::

   OPEN  slack        34 of 36 items passed, 1636 s
           fail setup/func/SS: -0.030976 ns (at least 0), scan_in[4] to u_analysis.g_bank[1].u_buffer.entry[163]$_DFF_P_/SI; 1 of 22312 endpoints miss, by 0.03098 ns in all
           fail output_setup/func/SS: -0.000607 ns (at least 0), u_analysis.g_lane[0].u_basis.entries[20]$_DFF_P_/QN to scan_out[9]; 1 of 459 endpoints miss, by 0.000607 ns in all

Hold passed at every corner in both modes.
In the report, the path runs from the input's external delay (0.735 ns on top of the port registers' latency) through the port buffer, which drives the scan input's 26.4 fF across the block, and the HB4 in RVT, which takes 0.2047 ns with that wire::

   1.1066 ^ scan_in[4] (in)
   1.1704 ^ scan_in4_port_buffer/Y (BUFx2_ASAP7_75t_L)
   1.3751 ^ holdeco_112832/Y (HB4xp67_ASAP7_75t_R)
   1.3752 ^ u_analysis.g_bank[1].u_buffer.entry[163]$_DFF_P_/SI

The script had chosen the HB4 on hold alone, and its session times the buffered nets badly: a dry run of the revised script on the database of run 020 (``HOLD_ECO_DRY_RUN=1``, nothing written) shows hold getting worse with the fastest delay cell and setup at +71.4 ps with the HB4, where sign-off read -31.0 ps::

   hold_eco:   HB1xp67_ASAP7_75t_SL: hold -25.72 ps, setup 162.79 ps
   hold_eco:   HB1xp67_ASAP7_75t_R: hold -19.32 ps, setup 135.29 ps
   ...
   hold_eco:   HB4xp67_ASAP7_75t_R: hold 12.75 ps, setup 71.39 ps

The likely cause, not checked further: the input net keeps the extracted parasitics of its old pins, which no longer match its new load, and the new net has none. The script's figures for a mended endpoint are therefore estimates, and the script now also asks for setup at or above zero and tries the SLVT flavour of each delay cell first, but its choice still rests on those estimates (listed as a weakness below).

The threshold-swap script of run 020 (``make NUM_CORES=2 vt-eco-pimc_fbank``), which reads the final extraction of the mended database, then swapped the HB4 to SLVT, which has the same footprint and pins, and two long-wire buffers on the scan output's path, with no wire moved::

   vt_eco: before: setup -28.67 ps, hold 0.73 ps (margin 5 ps)
   vt_eco: swapped holdeco_112832 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_SL
   vt_eco: swapped wire7919 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
   vt_eco: swapped wire7935 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
   vt_eco: after 3 swaps: setup 5.11 ps, hold 0.73 ps

Its sign-off run (``-j 2``) was stopped once the timing group had reported, since the only failure there was the pending row itself::

   FAIL  slack        36 of 37 items passed, 2528 s
           fail pending/*: nothing fails under the pending row pimc_fbank:slack: remove the row

The row was taken off and the filter bank's whole run made again (``signoff run signoff/pimc_fbank.toml -j 10 --record``)::

   PASS  slack        36 of 36 items passed, 229 s
   PASS  lvs          7 of 7 items passed, 308 s
   OPEN  clocks       8 of 10 items passed, 600 s
           fail slew/func/TT: 90.663 ps (at most 60), u_synthesis.u_buffer.entry[824]$_DFF_P_/CLK; 166 of 11023 pins over
   PASS  drc          3 of 3 items passed, 809 s
           note: the deck ran on 42 of the die's 208 windows; --seed draws others
   OPEN  ir           0 of 2 items passed, 856 s
           fail drop/VDD: 1.1566 % (at most 0.5), 8.1 mV at u_polyphase.u_rx_history.u_macro (39.748, 126.432)
           fail drop/VSS: 1.2031 % (at most 0.5), 8.42 mV at u_polyphase.u_syn_history.u_macro (39.748, 158.496)
   figures: ... power_mw=49.891 period_ns=1.0501 setup_slack_ns=0.007423 hold_slack_ns=0.003759 ...
   SIGNOFF OPEN pimc_fbank (not signed off): 25 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The filter bank now meets setup (+7.4 ps) and hold (+3.8 ps) in both modes at every corner; it stays open on clock slew and IR drop, as before.
Its views for the top were written again from this database afterwards (``make NUM_CORES=2 -o final-pimc_fbank views-pimc_fbank``), once the top's runs that read the old ones had ended.

The project's checks on these databases
---------------------------------------

``make check-layout-LEVEL`` on the final databases: PASS at every level (0 failed); SLVT share slice 19.2%, filter bank 9.3%, top 7.0% (at most 32%).

``make clock-report-LEVEL``: the slice (skew 92.2 ps, insertion up to 316.9 ps at the slow corner) and the filter bank (94.9 ps, 425.6 ps) pass; the top fails::

   figure core_clk slow insertion_ps min 711.7 mean 878.4 max 981.5, skew 269.8, report_clock_skew 589.3
   FAIL core_clk skew at slow: 269.8 ps, limit 150.0 ps
   figure pimc_fbank:u_fbank/clk slow arrival_ps 465.4, with the partition's mean insertion 837.1 ps against the top's mean 878.4 ps
   figure pimc_slice:u_slice0/clk slow arrival_ps 571.5, with the partition's mean insertion 840.7 ps against the top's mean 878.4 ps
   figure pimc_slice:u_slice3/clk slow arrival_ps 388.1, with the partition's mean insertion 657.3 ps against the top's mean 878.4 ps
   FAIL core_clk skew at fast: 181.6 ps, limit 150.0 ps

``make flat-sta`` on the final netlists and parasitics of all three levels (the slice of run 020, the filter bank after its hold and threshold ECOs, the top after one round), 527 s a corner; setup lines from the slow corner, hold lines from the fast one, shortened::

   FAIL setup slack: worst -224.1 ps, TNS -5831.1 ps, limit 0.0 ps
   FAIL setup top>u_slice2: 110 endpoints, worst -224.1 ps (u_regs.win_wdata[43]$_DFFE_PP_/QN to u_slice2/win_wdata_q[43]$_DFF_P_/D), ...
   FAIL setup top>u_slice3: 110 endpoints, worst -33.2 ps (slice_rst_n[0]$_DFF_P_/QN to u_slice3/reset_n_q$_DFF_P_/D), ...
   FAIL hold slack: worst -89.6 ps, TNS -14098.9 ps, limit 0.0 ps
   FAIL hold u_fbank>u_slice0: 95 endpoints, worst -22.5 ps (u_fbank/u_analysis.sub_basis[17]$_DFF_P_/QN to u_slice0/sub_basis_q[17]$_DFF_P_/D), ...
   FAIL hold u_slice1>top: 57 endpoints, worst -73.3 ps (u_slice1/u_window.read_data[42]$_SDFFCE_PP0P_/QN to win_rdata_q[134]$_DFF_P_/D), ...
   flat_sta: FAIL (10 failed), summary /work/main/build/checks/flat_sta/summary.txt

``make scan-sim`` on the final netlists: SCAN PASS at every level, 8 of 8 chains at the slice (209 s), 12 of 12 at the filter bank (182 s) and 52 of 52 at the top with its partitions (364 s).

The slice's whole run
---------------------

The slice's last whole run (run 020) had ended FAIL on its setup row, which was still pending while setup passed, and the top's ``levels`` group reads that verdict; the slice's whole run was made again on the same database (``signoff run signoff/pimc_slice.toml -j 8 --record``)::

   OPEN  size         1 of 2 items passed, 78 s
           fail cells: 66395 cells (at most 66000), buffers and ties aside; 44000 planned
   OPEN  clocks       8 of 10 items passed, 694 s
           fail slew/func/TT: 76.654 ps (at most 60), u_update.u_recip.r_sum_q[15]$_DFF_P_/CLK; 35 of 6509 pins over
   OPEN  ir           0 of 2 items passed, 1478 s
           fail drop/VDD: 2.4151 % (at most 0.5), 16.9 mV at u_weights.u_weight.u_macro (24.544, 143.328)
           fail drop/VSS: 2.5206 % (at most 0.5), 17.6 mV at u_weights.u_weight.u_macro (24.544, 142.56)
   SIGNOFF OPEN pimc_slice (not signed off): 25 passed; open: size, ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +7.7 ps and hold +0.8 ps as in run 020.

The top's second ECO round
--------------------------

The second round was started on a copy of the top's build folder outside the repository's build link (``make FLOW_BUILD=<copy> NUM_CORES=4 eco-pimc_top ECO_ROUNDS=2 ECO_FIRST_ROUND=2 ECO_GRT_ALLOW_CONGESTION=1``, from round 1's routed database), so that it did not touch the files that the top's sign-off run was reading; it ran beside that run at 4 threads::

   ECO round 2, before: setup worst slack -185.40 ps, hold worst slack -113.84 ps, setup TNS -6258.69 ps, hold TNS -10676.71 ps
   ECO round 2, after repair_design (new nets estimated): setup worst slack -146.95 ps, hold worst slack -113.84 ps, ...
   ECO round 2: 1383 new cells, 1512 new or changed cells, wires taken off 2210 nets (827 had wires)
   ECO round 2: wires taken off all 29569 routed signal nets for a full detailed route
   [INFO DRT-0199]   Number of violations = 7950.

That first iteration took about 1 h 15 min on 4 threads beside the sign-off runs.

The round's hold figure before its repair (-113.84 ps) equals sign-off's for round 1: with the clock-repair buffer's wire extracted, the flow now sees the late west branch.
Its setup figure (-185.4 ps) differs from sign-off's -132.6 ps on the same database; the flow's session leaves the scan enable free, where sign-off's functional mode holds it at zero, but the path behind the flow's figure was not read.
From its log, the rest of the round::

   [INFO RSZ-0094] Found 107 endpoints with setup violations.
       final |       0 |     153 |        0 |      0 |    37 |    +0.0% | -129.365 |     -185.9 |    -1233.6 |     13 | u_align.clean_tdata\[30\]$_SDFFE_PN0P_/
   [INFO RSZ-0046] Found 254 endpoints with hold violations.
       final |       0 |    1350 |            0 |    +0.1% |  20.020 |   0.000 | u_basis.u_scale_mult.product[34]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1350 hold buffers.
   [INFO DRT-0199]   Number of violations = 935.
   [INFO DRT-0199]   Number of violations = 389.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.
   ECO supply grid: 157638 shapes on the signal layers before; 0 new shapes taken off, 0 old wires put back, 0 new vias onto M7 kept

The round's fill, final report and GDS ended at 02:12.
Its results were copied into the top's build folder (round 1's kept beside it, outside the repository), and the sign-off command's timing groups were run on them alone (``signoff run signoff/pimc_top.toml --only slack,clocks,electrical -j 12 --out build/signoff/pimc_top.round2``), with the filter bank's new views::

   OPEN  slack        34 of 42 items passed, 121 s
           fail setup/func/SS: -0.18233 ns (at least 0), u_core_reset.sync_rst_n$_DFF_PN0_/QN to u_align.clean_tdata[30]$_SDFFE_PN0P_/D; 75 of 6527 endpoints miss, by 4.833 ns in all
           fail hold/func/SS: -0.011067 ns (at least 0), scan_in[48] to u_basis.u_rotate_mult.group_sum[17]$_DFF_P_/SI; 1 of 6477 endpoints miss, by 0.01107 ns in all
           fail setup/func/TT: -0.0254 ns (at least 0), u_core_reset.sync_rst_n$_DFF_PN0_/QN to u_align.clean_tdata[30]$_SDFFE_PN0P_/D; 5 of 6527 endpoints miss, by 0.08765 ns in all
           fail hold/func/FF: -0.020328 ns (at least 0), tx_tdata[31] to u_input.tx_data_q[31]$_DFF_P_/D; 68 of 6477 endpoints miss, by 0.8409 ns in all
   OPEN  electrical   7 of 13 items passed, 121 s
           fail slew/func/SS: 157 pins over; worst u_slice0/win_wdata[16] 1.288 ns (at most 0.32), u_slice2/win_wdata[43] 1.193 ns (at most 0.32)
   OPEN  clocks ...
           fail port_skew/func/SS/core_clk: 0.10323 ns (at most 0.052503), u_regs.target_locked$_DFF_P_/CLK at 0.7285, mean 0.8317; 55 of 111 port registers over
   figures: period_ns=1.0501 setup_slack_ns=-0.18233 hold_slack_ns=-0.020328
   SIGNOFF PARTIAL pimc_top (not signed off): 0 passed; open: slack, clocks, electrical; not run: ...

The second round took hold from -113.8 ps to -20.3 ps (68 input-port endpoints at the fast corner, one scan input at the slow one) and lost setup, from -132.6 ps to -182.3 ps on the same reset path: the round's own estimate was -129.4 ps before its full detailed route, and in the route that followed the reset's long wire round the filter bank came out longer: ``place7359`` now drives 68.4 fF against 61.4 fF, and ``wire7868`` takes 0.3902 ns against 0.3429 ns, so the data arrives at 1.9231 ns against 1.8704 ns with the clocks where they were (launch 0.9376 ns).
Neither round's top is both met on hold and better on setup; the top of round 1 keeps the whole run above, and the top's rows in ``signoff/pending`` give its figures with round 2's beside them.
The second round's top has had no DRC, LVS or other check; it is the one now in the build folder.

A probe of the register tree's root
-----------------------------------

``flow/clock_root_probe.tcl`` (``make NUM_CORES=2 clock-root-probe-pimc_top``) reads the final top of round 1, routes it globally and times it on global-route parasitics with propagated clocks, then moves the register tree's root chain (``delaybuf_5_core_clk``, ``clkbuf_regs_0_core_clk``, ``clkbuf_0_clk_regs``, ``clkbuf_1_0_0_clk_regs``, ``clkbuf_1_1_0_clk_regs``) to (266, 40) um, the south end of the east channel, from where the routed distances to the west child (184.4, 133.7 um) and the east child (327.0, 155.5 um) both come to about 175 um, legalises them alone, routes globally again and times again; it writes no database::

   CLOCKROOT as routed: setup worst -168.6 ps, TNS -5815.8 ps; hold worst -77.1 ps, TNS -6004.4 ps
   CLOCKROOT as routed: u_core_reset.sync_rst_n$_DFF_PN0_/CLK clock arrival 999.4 ps (slow)
   CLOCKROOT as routed: u_align.clean_tdata[30]$_SDFFE_PN0P_/CLK clock arrival 869.8 ps (slow)
   CLOCKROOT as routed: win_rdata_q[109]$_DFF_P_/CLK clock arrival 1012.0 ps (slow)
   CLOCKROOT root moved to (266, 40) um: setup worst -54.4 ps, TNS -286.9 ps; hold worst -201.0 ps, TNS -20330.8 ps
   CLOCKROOT root moved to (266, 40) um: u_core_reset.sync_rst_n$_DFF_PN0_/CLK clock arrival 723.9 ps (slow)
   CLOCKROOT root moved to (266, 40) um: u_align.clean_tdata[30]$_SDFFE_PN0P_/CLK clock arrival 705.7 ps (slow)
   CLOCKROOT root moved to (266, 40) um: win_rdata_q[109]$_DFF_P_/CLK clock arrival 736.4 ps (slow)

On these estimates the move takes the reset path's clock skew from 129.6 ps to 18.2 ps and the top's setup from -168.6 ps to -54.4 ps (TNS -5,815.8 to -286.9 ps); what is left is the reset's data detour round the filter bank.
Hold gets worse (-201.0 ps): the top's registers are now clocked 150 to 280 ps earlier, while the partitions' clock pins, on the macro tree, are not, and the round's hold buffers were placed for the old arrivals.
So the next attempt at the top's setup is its clock tree: a root in the south strip, with the register tree's latency held to the partitions' by the delay chain ahead of it, built at the clock-tree step so that placement, global-route repair and the ECO rounds all see it.
The probe's global-route estimates differ from sign-off's extraction (-168.6 against -132.6 ps as routed), so only the difference between its two readings is taken from it.

CI
--

``.ci/run`` on a fresh clone of ``63d3fc9`` with an empty HOME: exit 0 in 24 min 2 s (``make -j4 test``), beside the top's second ECO round.
The later commits of this run add the clock-root probe and its make target and change records only; ``make -n test`` parses on them, and CI was not run on them.

Not run, and weaknesses
-----------------------

- The top's second ECO round, which its configuration asks for, had only the timing groups of sign-off (above); the whole run was made on round 1's top.
- The top was routed and repaired against the filter bank's views of run 020 (before its hold and threshold ECOs), and its whole sign-off run read those views; only the timing groups on round 2's top read the filter bank's new views.
- ``flow/hold_eco.tcl`` decides on estimates for the nets that it changes (above); its count guard was seen to fail on the top, its routing-violation guard has not been seen to fail. The revised choice (setup at or above zero, SLVT first) was seen only in a dry run: the filter bank that was signed off carries the HB4 that the first version chose, swapped to SLVT by ``flow/vt_eco.tcl``, so a rebuild from the committed scripts (``make hold-eco-pimc_fbank`` then ``make vt-eco-pimc_fbank``) may choose other cells than the signed-off database holds.
- The detailed router worked through the whole filter bank for a two-cell patch (1 h 20 min); why it does so with the other wires in place was not found.
- The partitions' clock slew and the ECO revision at 983.04 MHz were not worked on; the top's clock tree was only probed (above).
- ``make xprop-sim`` was not run again (the RTL is unchanged since run 017, where it passed).
