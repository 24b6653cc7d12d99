025: the partitions' clock trees at the slew's cause, hold repaired before routing, every level rebuilt on a new machine
====================================================================================================================

The machine was replaced before this run, so its build folder started empty and every level was built again from the committed files.
Commits: the clock-tree and hold changes ``31f5b18``; ``make handoff`` ``89452c7``.

CI on ``0cbbcb0``
-----------------

``.ci/run`` from a fresh clone with an empty HOME passed in 14 min 41 s, beside both partitions' synthesis and placement.

The partitions' clock trees
---------------------------

Three changes, each at a cause read in run 024 or in this run:

- Each RAM's clock pins get a buffer of their own (BUFx8), driven from the net above the nearest register leaf, instead of joining that leaf (``CTS_LATE_MACRO_BUFFER`` in ``flow/post_cts.tcl``).
- Clock gates come from synthesis as ICGx1 and the repair never sizes them (``ICG*`` is barred from its choice), so ``flow/pre_cts.tcl`` gives every gate the x4 drive, with its threshold kept (50 gates in the slice, 71 in the filter bank).
- The builder's own leaf clusters are back: 12 within 25 µm made both partitions worse after routing (runs 022 and 023).

A probe on the clock-tree databases (estimated wires, typical libraries; ``/var/cache`` script, not committed) read the register clock pins of the filter bank after the first two changes::

   register clock pins: 11026, worst 86.908936
   clock pins over 30 ps: 841 on 102 nets
     clknet_2_3_0_u_analysis.g_bank[0].u_buffer.g_row[1].g_col[1].entry_clk BUFx12_ASAP7_75t_L 13 86.908936
   clknet_2_3_0_u_analysis.g_bank[0].u_buffer.g_row[1].g_col[1].entry_clk: 14 pins x 16.567-42.693 y 142.155-185.9, driver inputs slew 24.187479
   clknet_2_1_0_u_synthesis.u_buffer.g_row[1].g_col[2].entry_clk: 17 pins x 28.285-69.595 y 74.66-151.34, driver inputs slew 28.433424

The worst leaves all hang under the buffers' entry gates, and a leaf of 14 to 17 registers spans up to 41 by 77 µm: one gate's registers lie scattered over their buffer's area, and the tree under it is too shallow to gather them.
The slice had none over 30 ps but its four RAM clock buffers (46 ps).
``flow/pre_cts.tcl`` now clones a gate whose registers number more than 16 or span more than 20 µm, halving them along the longer side, with the same clock, enable and test enable on every copy (``CTS_GATE_SPLIT = 16 20``, filter bank only); the clock gates then move to the middle of their registers as before::

   clock gates sized to ICGx4: 71
   clock gates split by place: 731 copies of 71 gates
   clock gates moved to their registers: 802

and the same probe read::

   register clock pins: 11026, worst 45.959442
   clock pins over 30 ps: 3 on 3 nets
     clknet_ram_0 BUFx8_ASAP7_75t_L 1 45.959442

These are estimates before routing; the sign-off figure comes from the routed and extracted database below.

Hold before routing
-------------------

A delay cell added after the detailed route costs an incremental route, which stopped on pins without access point on nets that it had not touched at both partitions (DRT-1231, run 024).
The repair after the tree and at global route now aims at 15 ps of hold in the slice and 25 ps in the filter bank (``HOLD_SLACK_MARGIN``), 10 ps before.

.. list-table:: the partitions at global route (flow's timing, slow and fast corners)
   :header-rows: 1

   * - figure
     - slice
     - filter bank
   * - setup WNS after the repair
     - +20.0 ps (margin 20 ps)
     - +0.04 ps, −1.05 ps after the hold buffers
   * - hold WNS after the repair
     - +15.0 ps (70 delay cells)
     - +25.0 ps (913 delay cells)

The slice routed and signed off
-------------------------------

``make NUM_CORES=7 final-pimc_slice`` routed the slice in detail with no violation in 55 minutes (2 h 11 min in run 022)::

   Elapsed time: 55:18.50[h:]min:sec. CPU time: user 20737.99 sys 605.46 (643%). Peak memory: 23317904KB.

On the routed and extracted slice the flow read setup −0.42 ps and hold +2.44 ps.
A dry run of the hold ECO (``HOLD_ECO_DRY_RUN=1``) found five endpoints under 6 ps and none under zero, so the slice's hold ECO now takes only endpoints below zero (``HOLD_ECO_SELECT = 0``) and added nothing.
The threshold-swap ECO took one cell::

   vt_eco: swapped _126799_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL
   vt_eco: after 1 swaps: setup 11.22 ps, hold 2.44 ps

``signoff run signoff/pimc_slice.toml -j 6 --record`` then failed only on its two pending rows, under which nothing failed any more, and with the rows taken off the whole run (``-j 5``, 30 min) gave::

   SIGNOFF PASS pimc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: the slice at sign-off
   :header-rows: 1

   * - figure
     - run 022
     - run 025
   * - setup, SS
     - +6.5 ps
     - +11.2 ps
   * - hold, FF
     - −0.6 ps
     - +4.1 ps (a history-RAM write-data input)
   * - clock slew, TT
     - 83.4 ps on 48 pins
     - 29.3 ps, none over 60 ps
   * - port-register skew, SS
     - within 52.5 ps
     - 35.9 ps
   * - static IR drop, VDD and VSS
     - 0.79% and 1.03%
     - 0.63% and 0.67%, worst at the RAM clock buffers
   * - power, workload at TT
     - 54.6 mW
     - 54.6 mW
   * - signal slew, worst
     - under 0.32 ns
     - 0.295 ns

The hold margin is thin (4.1 ps), and flat timing reads a block's hold a few ps worse than the block alone; ``make flat-sta`` has not run on this slice.

The slice's ECO revision
------------------------

At 1017.25 ps the slice started at −21.6 ps (110 endpoints).
The resizer's swap move stopped the round in the global router's callback on the routed database (signal 11 in ``addDirtyNet``), so the slice's round (``eco/pimc_slice_r1.tcl``) swaps cells through the database, on the worst path, the slowest stage that has an SLVT flavour, and routes nothing (``::eco_swap_only``; ``eco/round_finish.tcl`` stops if a cell was added, removed, resized or moved)::

   eco round 1, start at 1017.25 ps: setup WNS -21.59 ps, TNS -368.33 ps; hold WNS 4.11 ps, TNS 0.00 ps
   eco round 1, after threshold swaps: setup WNS 5.12 ps, TNS 0.00 ps; hold WNS 4.11 ps, TNS 0.00 ps
   eco round 1: 0 cells added, 0 removed, 0 resized, 194 threshold swaps (0.25% of 76618 standard cells); largest move 0.000 um (none)
   eco round 1, end: SLVT share 19.2% (14676 of 76618 standard cells)

``make eco-check-pimc_slice`` passed (194 cells changed, 0.25% against 3%; largest move 0 µm).

A top on the slice's routed views: a partial sign-off run
----------------------------------------------------------

While the filter bank was routed, the top was placed, given its tree and routed against the slice's clock-tree views and the filter bank's (``make -o views-pimc_slice -o views-pimc_fbank NUM_CORES=4 grt-pimc_top``, then ``droute-pimc_top``, 58 min at 4 threads, 12.2 GB), and finished without its ECO rounds (``make ECO_ROUNDS=0 eco-pimc_top``; the GDS merge stopped, since clock-tree views have no layout).
The slice's views had been replaced by its routed ones by the time of the sign-off run below.
At global route the worst setup path was the basis generator's squared magnitude (−42.4 ps after sizing, ``u_basis.square_digit[0][11]`` to ``u_basis.square_first[30]``, 27 SLVT cells, launch and capture on neighbouring leaves of the west branch with 24.7 ps of skew after the common-path credit): each ``+`` of ``square_sum`` had its own carry chain, up to five in series.
The sum is now reduced by carry-save to two rows and added once (``rtl/pimc_top_basis.sv``, ``c558555``); on the synthesized netlist the path went from −41.1 ps (28 cells) to +309.3 ps (20 cells), proved equal to the previous module by Yosys (1,730 points), with the top's lock, design, bench, coverage and mutant checks passing as before.

``signoff run signoff/pimc_top.toml --only ir,electrical,clocks,slack -j 3`` on that top (old basis RTL, no ECO round)::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 61 pins over; worst _35766_/A 0.5511 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.017486 ns (at least 0), u_basis.square_digit[1][11]$_DFF_P_/QN to u_basis.square_first[30]$_DFFE_PP_/D; 8 of 6941 endpoints miss
         fail hold/func/FF: -0.013973 ns (at least 0), tx_tdata[7] to u_input.tx_data_q[7]$_DFF_P_/D; 60 of 6891 endpoints miss
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row pimc_top:clocks: remove the row

The clocks pass: port-register skew 26.7 ps at SS against 52.5 ps (101.4 ps in run 021), clock slew 48.4 ps at TT.
``make clock-report-pimc_top`` on the same top passed: core-clock skew 65.9 ps at the slow corner and 47.8 ps at the fast one against 150 ps (269.8 and 181.6 ps in run 021), and each slice's mean insertion at its pin within 17 ps of the top's register mean at the fast corner.
The drop analysis first stopped in the netlist reader on 95 trunk delay buffers that shared their output net's name (``clk_branch_east_buf_0_delay_0``); ``flow/clock_trunk.tcl`` now names those nets with a suffix.
With the nets renamed in a copy it stopped again, for want of the filter bank's layout in its clock-tree views, so the top's drop is not measured in this run.
The slew misses are on nets that the top's ECO rounds repair, and the input hold misses are the rounds' hold repair's; neither ran here.
``pimc_top:clocks`` is off the pending list.

The filter bank's first detailed route, killed
----------------------------------------------

The filter bank's detailed route (``make NUM_CORES=7 final-pimc_fbank``) started when the slice's ended, and ran for 1 h 49 min to its second optimization iteration (3,783 violations after the first); the top's detailed route (12 GB) and a sign-off run beside it took the machine past its 47 GB, and the kernel killed the router::

   Out of memory: Killed process 11551 (openroad.bin) total-vm:25272388kB, anon-rss:24782184kB
   Command terminated by signal 9
   Elapsed time: 1:48:38[h:]min:sec. CPU time: user 43506.32 sys 468.86 (674%). Peak memory: 25021068KB.

The top's route was stopped and the filter bank's started again at 8 threads, alone beside sign-off runs.

The slice's ECO revision signed off
-----------------------------------

The first whole sign-off run of the ECO database (``signoff run signoff/pimc_slice_eco.toml -j 4 --record``) failed on two counts: its ``[frozen]`` table excepted ``eco_r*``, which matched nothing since the round adds no cell, and the power check refused a workload clocked at the base's 1.05 ns against a mode signed off at 1.0172 ns (the drop check then had no power).
The table now lists no exception, and each revision's configuration passes the bench its period (``power.workload = "test=workload +period_ns=1.01725"``).
The next whole run (``-j 5``, 25 min)::

   SIGNOFF PASS pimc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: the slice's two revisions at sign-off
   :header-rows: 1

   * - figure
     - base, 1050.06 ps
     - ECO, 1017.25 ps
   * - setup, SS
     - +11.2 ps
     - +5.1 ps
   * - hold, FF
     - +4.1 ps
     - +4.1 ps
   * - port-register skew, SS
     - 35.9 ps (limit 52.5 ps)
     - 35.9 ps (limit 50.9 ps)
   * - static IR drop, VDD and VSS
     - 0.63% and 0.67%
     - 0.65% and 0.69%
   * - power, workload at TT
     - 54.6 mW
     - 56.2 mW
   * - frozen items against the base
     - 
     - no change in ports, pins, outline, clock tree, logic, placement or the wires of M1, M2, M5 and M6

The project's checks on the slice
---------------------------------

On the routed slice: ``make check-layout-pimc_slice`` passed (pins, routing layers up to M6, 76,413 routed nets, SLVT 18.9%), ``make clock-report-pimc_slice`` passed (skew 58.5 ps at the slow corner and 32.3 ps at the fast one, insertion 270.6 and 139.4 ps on average), and ``make scan-sim-pimc_slice`` shifted all eight chains correctly (Verilator, 86 s).
``make xprop-sim`` passed on the RTL with the new basis sum (656 core cycles after reset, 200 outputs).
``make handoff-base-pimc_slice handoff-eco-pimc_slice`` wrote both revisions' views of the slice; the two revisions' timing models are equal byte for byte, as expected if no swapped cell lies on a port path (not checked cell by cell).
CI (``.ci/run`` from a fresh clone of ``81d0e6c`` with an empty HOME, at low priority beside the filter bank's route and a sign-off run) passed in 33 min 58 s.

The filter bank's second detailed route and sign-off
----------------------------------------------------

Started again at 8 threads beside sign-off runs only, the route ended with no violation in 2 h 32 min (24,281 violations after the first pass, 3,783 and 2,932 after the first two optimization iterations)::

   Elapsed time: 2:31:58[h:]min:sec. CPU time: user 68176.03 sys 669.78 (755%). Peak memory: 25969748KB.

The flow read setup −4.03 ps and hold +5.87 ps; a dry run of the hold ECO found no endpoint below zero, and the threshold-swap ECO took 16 cells (setup +5.54 ps).
``signoff run signoff/pimc_fbank.toml -j 6 --record`` then failed only on its three pending rows, under which nothing failed any more::

   SIGNOFF FAIL pimc_fbank (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the rows off the pending list, the whole run again (``-j 8``, 18 min) gave::

   SIGNOFF PASS pimc_fbank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: the filter bank at sign-off
   :header-rows: 1

   * - figure
     - run 023
     - run 025
   * - setup, SS
     - −28.6 ps on ``fwd_rx[16]``
     - +6.8 ps (output setup +10.2 ps)
   * - hold, FF and SS
     - −28.0 ps on 68 endpoints, −12.4 ps on 11
     - +8.7 ps and +19.8 ps
   * - clock slew, TT
     - 156.7 ps on 218 pins
     - 27.0 ps, none over 60 ps
   * - port-register skew, SS
     - 75.2 ps
     - 19.2 ps
   * - signal slew, SS
     - 333.7 ps on one pin
     - 312.8 ps, none over
   * - static IR drop, VDD and VSS
     - 1.08%
     - 1.06% and 1.17% (limit 1.2%)
   * - power, workload at TT
     - 
     - 54.2 mW

The filter bank's ECO round (threshold swaps alone) took 31 cells and stopped with no cell left to swap on its worst path, at −8.46 ps against 1017.25 ps (``make eco-check-pimc_fbank`` passed, 0.04% of cells, no move); the revision needs its second round (sizing, wire buffers, hold repair and a route of the changed nets), which has not run.

Not done
--------

- The filter bank's second ECO round and its ECO sign-off.
- The top on the partitions' routed views: its clock tree, routes, ECO rounds and a whole sign-off run. The top's placement of this run (new basis RTL, the slice's routed views and the filter bank's clock-tree views) is kept in the build folder for its clock tree; its IR drop is not measured since run 021.
- Flat timing (``make flat-sta``), the top's scan simulation and layout check, and ``make signoff`` as one command.
- The clock-slew figures of the filter bank after routing: the 46 ps is an estimate before routing.
