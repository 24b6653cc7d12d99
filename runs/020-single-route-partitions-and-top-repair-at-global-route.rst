020: partitions routed once with the ECO round's aim at global route; the top sized on global-route parasitics
==============================================================================================================

The machine of run 019 was replaced too, and its build folder went with it.
The levels were built again from a clean checkout (commits ``2207f72`` and ``56fc23f``): the partitions to their clock trees at 7 threads each side by side (``make -j2 NUM_CORES=7 cts-pimc_slice cts-pimc_fbank``, exit 0), their clock-tree views (``make views-LEVEL VIEW_SOURCE=4_cts``, exit 0), the top through placement, clock tree and global route at 4 threads on those views, and the partitions' routes one after the other (``make -j2 NUM_CORES=7 route-pimc_slice route-pimc_fbank``).

Partitions: one detailed route each
-----------------------------------

In runs 012 to 019 each partition's ECO round, which takes the last few picoseconds after the detailed route, routed the whole partition again (75 to 180 minutes, about 25 GB), could not overlap the other partition's route on this 47 GB machine, and did not run to its end in three runs.
The slice's routed and extracted setup came out 15.0 ps below its global-route figure on 15 endpoints (runs 015 and 016).
The round's aim now goes to the repair at global route: the slice's repair there aims 20 ps above the limit (``GRT_SETUP_MARGIN = 20``, set in ``flow/pre_grt.tcl`` so that the floorplan's and the clock tree's repairs keep their own), and both partitions' ECO rounds are off in the flow's route (``ECO_ROUNDS = 0``); ``make eco-LEVEL ECO_ROUNDS=1`` still runs a round on the routed database.

The slice's repair at global route, from its log::

   repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
       final |       0 |     585 |      123 |     11 |    48 |    +0.2% |   20.168 |        0.0 |        0.0 |      0 | u_update.a_sum\[0\]\[51\]$_DFFE_PP_/D
       final |       0 |      75 |            0 |    +0.1% |  10.018 |   0.000 | u_filter.g_rx[0].word[17]$_DFF_P_/SI
   Took 404 seconds: repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose

that is +20.2 ps of setup on global-route parasitics after 585 resized cells, 123 new buffers and 11 cloned gates, and +10.0 ps of hold after 75 hold buffers.
Its detailed route (7 threads) converged with no violation::

   Number of violations = 20989, 3060, 2182, 69, 10, 7, 7, 0
   Elapsed time: 1:49:22[h:]min:sec. CPU time: user 40749.35 sys 615.36 (630%). Peak memory: 24023348KB.
   Total wire length = 386107 um.

The slice's log of its global route was lost: a later ``make final-pimc_slice`` began the step again, since ``flow/pre_grt.tcl``, a prerequisite of the flow's global-route step, had been edited for the top after the slice's global route (the edit only adds branches that the slice's configuration does not call); it was stopped, the slice's results from global route onward were touched in their order so that the flow took them as current, and the lines above were read from the log before it was overwritten.
The same edit made the filter bank's global route run again inside ``make route-pimc_fbank``, from the same clock-tree database and configuration.

The top at global route
-----------------------

The top at placement reads +0.014 ps on placement parasitics with ideal clocks (``3_5_place_dp.log``).
The global-route probe of run 019, now committed (``flow/grt_probe.tcl``, ``make grt-probe-pimc_top``), reads on this placement::

   PROBE stage 3_place, ideal clocks
   worst slack max -311.2
   tns max -15579.0
   u_align.clean_tdata[14]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  996.09 1307.25 -311.16 (VIOLATED)
   u_slice0/win_wdata[33]                320.00 1192.09 -872.09 (VIOLATED)

with 163 pins over the slew limit (run 019: −262.7 ps and 157 on its own placement).

Until this run the top skipped the flow's repair at global route (``SKIP_INCREMENTAL_REPAIR = 1``, run 013), because its incremental reroutes made it slow.
Since the partitions' detailed routes now run one after the other for about four hours, that time is there, and the top's repair at global route, on global-route parasitics that see the detour round the filter bank, is the fourth attempt at its setup miss (after the floorplan and ECO rounds of runs 013 to 017, the third rounds of run 018 and the mouth buffers of run 019).

1. The flow's repair at global route, slew and load first: stopped twice in ``repair_design``, after about 7,000 of 27,665 nets::

      [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
      [INFO DPL-0034] Detailed placement failed on the following 11 instances:
      [INFO DPL-0035]  wire11364
      [ERROR DPL-0036] Detailed placement failed.
      Error: global_route.tcl, 121 DPL-0036

   The repair legalizes each long-wire buffer as it inserts it, with the placer's default search (27 µm each way), and 11 buffers that it put over a partition's middle were out of reach.
   The second try gave the flow's own legalization calls at global route the top's placement search (``GRT_DETAIL_PLACEMENT_ARGS``), which did not reach the legalization inside the repair and stopped in the same place.
2. Sizing alone at global route: the top skips the slew and load repair there (``GRT_REPAIR_DESIGN = 0``) and repairs setup with sizing, pin swaps and threshold swaps (``GRT_SETUP_SEQUENCE = sizeup,swap,vt_swap``), hold being left to the ECO rounds (``GRT_REPAIR_SETUP_ONLY = 1``), since the top is routed on its partitions' clock-tree views::

      repair_timing -setup_margin 0 -hold_margin 10 -sequence sizeup,swap,vt_swap -repair_tns 100 -setup -verbose
      [INFO RSZ-0094] Found 304 endpoints with setup violations.
             0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -438.332 |    -2321.4 |   -37294.9 |    304 | u_align.clean_tdata\[14\]$_SDFFE_PN0P_/D
          final |       0 |     628 |        0 |      0 |   241 |    +0.0% | -157.628 |     -401.9 |    -4875.0 |     76 | u_align.clean_tdata\[30\]$_SDFFE_PN0P_/D
      [INFO RSZ-0051] Resized 628 instances: 254 up, 0 up match, 0 down, 374 VT
      [WARNING RSZ-0062] Unable to repair all setup violations.

   With propagated clocks on global-route parasitics the top went from −438.3 ps (304 endpoints) to −157.6 ps (76 endpoints), and the probe on the global-routed database (``make grt-probe-pimc_top GRT_PROBE_STAGE=5_1_grt``) reads −159.2 ps, TNS −4,905.4 ps, with 183 pins over the slew limit (the window write data and configuration into slices 0 and 2 as before, and now ``u_slice0/clk`` at 1,048 ps on these estimates).

The worst path that sizing leaves, read on the global-routed database with the clock paths expanded (a probe kept out of the repository)::

   clkbuf_1_0_0_clk_regs/Y (BUFx12)   44.3 fF             36.8   567.0
   clkbuf_1_0_1_clk_regs/Y (BUFx12)    9.2 fF            158.0   725.0
   ...
   clkbuf_leaf_152_clk_regs/Y (BUFx8)                     64.2   987.3
   u_core_reset.sync_rst_n$_DFF_PN0_/CLK                          988.9
   place7359/Y (BUFx16f)              64.1 fF             34.2  1305.2
   wire7868/Y (BUFx16f)               23.5 fF            376.3  1681.5
   ...
   u_align.clean_tdata[30]$_SDFFE_PN0P_/D                        1981.2
   capture clock at u_align.clean_tdata[30]                      1821.9 (771.8 ps after the edge)
   slack                                                         -159.2

Two detours meet on this path: the data wire of 64.1 fF between ``place7359`` and ``wire7868``, which the repair at placement had taken for a short one across the filter bank (376 ps), and the register clock tree's branch to the west strip, whose trunk from ``clkbuf_1_0_0`` to ``clkbuf_1_0_1`` takes 158 ps over 44.3 fF, so that the core reset synchronizer is clocked at 988.9 ps against 771.8 ps at the alignment registers in the east strip.
The tree builder also places its trunk on straight Steiner trees; the 217 ps by which it clocks the west strip late is most of the miss.

The slice's sign-off
--------------------

The slice was finished (``make final-pimc_slice``), its views written (``make views-pimc_slice``), and its whole sign-off run made (``signoff run signoff/pimc_slice.toml -j 6 --record``, 35 minutes)::

   OPEN  slack        35 of 36 items passed, 678 s
           fail setup/func/SS: -0.000769 ns (at least 0), u_update.entry_ahead[0][2]$_SDFF_PN0_/QN to u_update.b_difference[0][24]$_DFFE_PP_/D; 1 of 13267 endpoints miss, by 0.000769 ns in all
   OPEN  clocks       8 of 10 items passed, 1234 s
           fail slew/func/TT: 76.654 ps (at most 60), u_update.u_recip.r_sum_q[15]$_DFF_P_/CLK; 35 of 6509 pins over
   SIGNOFF OPEN pimc_slice (not signed off): 24 passed; open: size, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

so the margin at global route took the slice from −15.0 ps on 15 endpoints (run 016) to −0.8 ps on one; hold was met (+0.8 ps).
The failing path runs through two RVT and LVT cells (``_126799_``, OA211x2_R, and ``_130376_``, AO221x2_L) among SLVT ones.
``flow/vt_eco.tcl`` (``make vt-eco-pimc_slice``) swaps cells on the worst path, slowest first, to the SLVT flavour of the same cell, which has the same footprint and pins, so no wire moves; it decides on the extracted parasitics of the flow's final report and fails if hold falls below zero.
On the slice it read the sign-off figure again and swapped two cells::

   vt_eco: before: setup -0.77 ps, hold -0.21 ps (margin 5 ps)
   vt_eco: swapped _126799_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL
   vt_eco: swapped _130376_ AO221x2_ASAP7_75t_L -> AO221x2_ASAP7_75t_SL
   vt_eco: after 2 swaps: setup 7.73 ps, hold -0.21 ps

(the hold figure is that of one session with both corners loaded on one extraction; sign-off, a corner at a time, reads +0.8 ps).
The target then ran the flow's finishing steps again from the swapped database (fill, final report, GDS), and the slice's views and whole sign-off run were made again::

   FAIL  slack        36 of 37 items passed, 442 s
           fail pending/*: nothing fails under the pending row pimc_slice:slack: remove the row
   PASS  drc          3 of 3 items passed, 1797 s
   PASS  lvs          7 of 7 items passed, 363 s
   figures: ... power_mw=54.559 period_ns=1.0501 setup_slack_ns=0.007727 hold_slack_ns=0.000764 ...
   SIGNOFF FAIL pimc_slice (not signed off): 24 passed; failed: slack; open: size, ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup (+7.7 ps at the slow corner) and hold (+0.8 ps) are met in both modes at every corner; the check failed only on the pending row, which has been taken off the list.
The timing check alone, made again with the row taken off (``signoff run signoff/pimc_slice.toml --only slack``)::

   PASS  slack        36 of 36 items passed, 363 s
   figures: period_ns=1.0501 setup_slack_ns=0.007727 hold_slack_ns=0.000764

The slice remains open on its cell ceiling (66,395 against 66,000), clock slew at the typical corner (76.7 ps against 60 ps on 35 pins; 73.2 ps in run 016) and IR drop (2.42% and 2.52%, as in run 016).
The DRC deck ran on 42 of the die's 208 windows, as the command samples them.

The filter bank's sign-off
--------------------------

The filter bank's global route ran again from the same clock-tree database and configuration (setup +0.5 ps and hold +10.0 ps on global-route parasitics after 384 hold buffers), and its detailed route (7 threads) converged with no violation::

   Number of violations = 19426, 2156, 1297, 31, 1, 1, 0
   Elapsed time: 2:07:18[h:]min:sec. CPU time: user 49393.84 sys 621.39 (654%). Peak memory: 23203168KB.

It was finished without an ECO round, its views written, and its whole sign-off run made (``signoff run signoff/pimc_fbank.toml -j 12 --record``, 15 minutes)::

   OPEN  slack        30 of 36 items passed, 221 s
           fail hold/func/SS: -0.017602 ns (at least 0), scan_in[4] to u_analysis.g_bank[1].u_buffer.entry[163]$_DFF_P_/SI; 1 of 22312 endpoints miss, by 0.0176 ns in all
   OPEN  clocks       8 of 10 items passed, 637 s
           fail slew/func/TT: 90.663 ps (at most 60), u_synthesis.u_buffer.entry[824]$_DFF_P_/CLK; 166 of 11023 pins over
   OPEN  ir           0 of 2 items passed, 902 s
           fail drop/VDD: 1.1566 % (at most 0.5), 8.1 mV at u_polyphase.u_rx_history.u_macro (39.748, 126.432)
   figures: ... power_mw=49.89 period_ns=1.0501 setup_slack_ns=0.000737 hold_slack_ns=-0.017602 ...
   SIGNOFF OPEN pimc_fbank (not signed off): 24 passed; open: ir, slack, clocks

The filter bank of this run gives the figures of run 016 again to the tenth of a picosecond (setup +0.7 ps, hold −17.6 ps on the same scan input, clock slew 90.7 ps on 166 pins, IR drop 1.16% and 1.20%): the rebuild from the committed files repeats.
The hold miss is the scan input's, which the ECO round's hold repair was to take; ``flow/vt_eco.tcl`` takes setup only.

Not run
-------

- The top's detailed route (``make droute-pimc_top``, 4 threads, on the global-routed top above) was stopped in its second iteration (7,779 violations after the first, 4,365 at half of the second, 11.5 GB), since beside the filter bank's route (24 GB) and the slice's sign-off run the machine had 1 GB left. It was started again once the slice's sign-off run had ended and had not finished when this record was written; the top's ECO rounds, which need the partitions' routed views, and its sign-off run were not made, and the top's sign-off figures stand from runs 017 and 018.
- The register clock tree's branch to the west strip, which the tree builder routes round the filter bank on straight-line estimates, has not been changed; a root for the top's register tree in the south strip, or a tree of its own for each strip, is the next thing to try at the top.
- The partitions' ECO rounds, and with them the slice's clock repair (35 pins over the clock slew limit) and the filter bank's hold repair on its scan input (−17.6 ps).
- ``flow/vt_eco.tcl``'s hold check has not been seen to fail; its guard on a missing extraction was, on a folder with the slice's routed database and no ``6_final.spef``::

     Error: vt_eco.tcl, 20 vt_eco: no /var/cache/pimc/vtbad/6_final.spef; run the level's finishing steps first

- The project's scripts (scan shift, four-state reset, flat timing, clock report, layout checks) on the partitions of this run.

CI (``.ci/run`` with an empty HOME) passed on ``2207f72`` in 1,739 s, beside the slice's detailed route.
