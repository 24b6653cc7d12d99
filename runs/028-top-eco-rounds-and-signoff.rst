028: the top of the current RTL through its ECO rounds and sign-off
===================================================================

The build folder of run 027 was still on this machine, with the top routed from the RTL of ``cf28253`` (run 027) and the filter bank at its global route; the checkout's file dates were set back so that the flow did not rebuild them, and every file that the flow read after an edit was set back too.
Commits: ECO slew repair and the second round's port-register repair ``bd15461``; the second round's record and the slew repair for nets with several loads ``a2e5deb``; the third round's record.

The top's first ECO round
-------------------------

``make ECO_ROUNDS=1 NUM_CORES=7 eco-pimc_top`` ran the round on the routed database of run 027, against the slice's routed and the filter bank's clock-tree views, beside the filter bank's detailed route (8 threads)::

   ECO round 1, before: setup worst slack 18.44 ps, hold worst slack -11.00 ps, setup TNS 0.00 ps, hold TNS -27.11 ps
   ECO round 1, after clock repair (new nets estimated): setup worst slack 18.44 ps, hold worst slack -0.73 ps, setup TNS 0.00 ps, hold TNS -0.73 ps
   ECO round 1: 2099 new cells, 2111 new or changed cells, wires taken off 4154 nets (2055 had wires)
   [INFO DRT-0199]   Number of violations = 6953.     (iterations 0 to 7: 6953, 654, 378, 31, 5, 5, 5, 0)
   Elapsed time: 1:02:42[h:]min:sec. CPU time: user 21377.07 sys 870.54 (591%). Peak memory: 14909576KB.

repair_design added 157 buffers for slew and load and repair_timing 1,941 hold buffers (all BUFx4 or stronger, ``ECO_REPAIR_DESIGN_DONT_USE``); the detailed route of every signal net ended with no violation.
The GDS merge then stopped, as expected, on the filter bank's clock-tree views, which have no layout (``pimc_fbank.gds``).

Its sign-off run (``signoff run signoff/pimc_top.toml -j 6 --out build/signoff/pimc_top``, about 15 minutes), shortened::

   OPEN  drc          0 of 1 items passed, 79 s
           error run: files.gds: there is no file build/pimc_top/results/asap7/pimc_top/base/6_final.gds
   OPEN  lvs          0 of 1 items passed, 79 s
   OPEN  electrical   7 of 13 items passed, 464 s
           fail slew/func/SS: 7 pins over; worst wire7361/A 0.5892 ns (at most 0.32), wire7344/A 0.526 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 464 s
           fail pending/*: nothing fails under the pending row pimc_top:slack: remove the row
   OPEN  power        0 of 1 items passed, 552 s
           error run: macro pimc_fbank: there is no file build/pimc_fbank/views/pimc_fbank.gds
   OPEN  ir           0 of 1 items passed, 552 s
   OPEN  clocks       15 of 16 items passed, 742 s
           fail port_skew/func/SS/core_clk: 0.058928 ns (at most 0.052503), u_reset_east.sync_rst_n$_DFF_PN0_/CLK at 0.5947, mean 0.6536; 1 of 113 port registers over

Every other group passed (size, structure, design, placement, crossings, grid, equiv, parasitics, corners, coverage, bench 16 of 16, macros, exceptions, constrained, sdc, gatesim, rtl).
Setup and hold were met at every corner against the filter bank's clock-tree views (the timing reports of the run, func mode):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (register paths)
     - hold
   * - SS
     - +1.7 ps, ``u_regs.align_delay[0]`` to ``u_align.read_ok``
     - +31.6 ps
   * - TT
     - +243.4 ps
     - +23.2 ps
   * - FF
     - +319.6 ps
     - +12.6 ps, ``u_regs.ack_rdata[28]`` to ``u_regs.target[2]`` (scan input)

The seven loads over the slew limit are each the only load of a net between two repeaters (``report_net`` on the flow's database with the sign-off run's parasitics, a probe not kept): six run between the west strip (x = 47 µm) and the gap between slice 1 and the filter bank (x = 180 µm), the seventh (``partition_out_298``) 154 µm down the gap east of the filter bank, at 4.9 to 8.9 kΩ and 29 to 45 fF.
repair_design had placed and sized the first round's repeaters for a straight wire, and slice 1 stands on that line, so the route went round it through the channel between slices 0 and 1.
Sizing the drivers does not mend them: a probe that stepped each driver up to BUFx24 left 0.538 ns on the worst, since the wire's resistance sets the edge.
The one port register outside the window is the east region's reset stage, 56.6 ps before the mean of the 121 port registers in the flow's count; the next is 31.9 ps before it.

The second round
----------------

``flow/eco.tcl`` now repairs the loads over the slew limit on the extracted routes (``ECO_SLEW_REPAIR = 1``): a two-pin net whose driver stands 60 µm or more from its load gets a BUFx8 halfway, beside the edge of the macro that the straight line crosses, and other drivers are sized up.
The second round also makes the port-register repair of ``flow/clock_eco.tcl`` (``ECO_CLOCK_SKEW_ROUNDS = 2``); the first round still makes the slow-edge repair alone.
``make ECO_FIRST_ROUND=2 ECO_ROUNDS=2 ECO_DRY_RUN=1 NUM_CORES=6 eco-pimc_top`` (a first dry run stopped in the slew repair, where the repeater's library cell was looked up as one cell for each corner; mended before ``bd15461``)::

   ECO round 2, before: setup worst slack 1.72 ps, hold worst slack 3.93 ps, setup TNS 0.00 ps, hold TNS 0.00 ps
   clock ECO: core_clk pass 1: 121 port registers, mean 0.6879 ns, from 0.6313 to 0.7259 ns, 1 early and 0 late beyond 42.0 ps
   clock ECO: clkeco_skew_1 (BUFx4_ASAP7_75t_L) on clknet_3_0__leaf_clk_branch_east_5 for 1 of 6 loads at 405.904 155.158 um
   clock ECO: core_clk pass 2: 121 port registers, mean 0.6881 ns, from 0.6552 to 0.7259 ns, 0 early and 0 late beyond 42.0 ps
   ECO slew repair: 7 repeaters, 0 size changes, 0 drivers left as they were
   ECO round 2: 160 new cells, 161 new or changed cells, wires taken off 315 nets (155 had wires)
   ECO round 2, dry run, changed nets unrouted: setup worst slack 19.47 ps, hold worst slack 20.01 ps, setup TNS 0.00 ps, hold TNS 0.00 ps

``make ECO_FIRST_ROUND=2 ECO_ROUNDS=2 NUM_CORES=7 eco-pimc_top`` then ran the round to its route (``bd15461``), again beside the filter bank's route::

   ECO round 2: wires taken off all 27119 routed signal nets for a full detailed route
   [INFO DRT-0199]   Number of violations = 6922.     (iterations 0 to 7: 6922, 642, 322, 47, 15, 6, 5, 0)
   Elapsed time: 58:58.42[h:]min:sec. CPU time: user 20736.12 sys 818.26 (609%). Peak memory: 15382556KB.

Its sign-off run (``signoff run signoff/pimc_top.toml -j 6 --out build/signoff/pimc_top``, 26 minutes)::

   OPEN  electrical   11 of 13 items passed, 216 s
           fail slew/func/SS: 2 pins over; worst _31216_/B 0.3341 ns (at most 0.32), wire7085/A 0.3203 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 217 s
           fail pending/*: nothing fails under the pending row pimc_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 602 s
           fail pending/*: nothing fails under the pending row pimc_top:clocks: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
           error run: macro pimc_fbank: there is no file build/pimc_fbank/views/pimc_fbank.gds
   FAIL  record       11 of 18 items passed, 0 s
   SIGNOFF FAIL pimc_top (not signed off): 21 passed; failed: slack, clocks, record; open: power, ir, drc, lvs, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The ``drc``, ``lvs``, ``power`` and ``ir`` groups stopped as in the first run, for want of the filter bank's layout; ``record`` compares with figures that run 021 recorded, since this run was not made with ``--record``.
The rows ``pimc_top:slack`` and ``pimc_top:clocks`` are taken off ``signoff/pending``.

.. list-table:: the top at sign-off, against the filter bank's clock-tree views (each from a whole sign-off run)
   :header-rows: 1

   * - figure
     - run 026 (RTL before ``cf28253``)
     - run 028, round 1
     - run 028, round 2
     - run 028, round 3
   * - setup, SS
     - −245.5 ps
     - +1.7 ps
     - +21.6 ps, ``u_basis.scale_operand[7]`` to ``u_basis.u_scale_mult.digit_product[0][18]``
     - +20.6 ps, the same path
   * - hold, worst corner
     - +9.7 ps
     - +12.6 ps (FF)
     - +16.4 ps (FF), ``u_slice3/win_rdata[34]`` to ``u_mouth_east.win_rdata[34]``
     - +17.2 ps (FF), the same path
   * - port-register skew, SS
     - 56.9 ps
     - 58.9 ps
     - 35.9 ps
     - 35.2 ps
   * - clock slew, TT
     - 31.1 ps
     - not read
     - 32.1 ps
     - 39.0 ps
   * - signal slew, SS
     - 0.6455 ns on 33 pins
     - 0.5892 ns on 7 pins
     - 0.3341 ns on 2 pins
     - 0.3553 ns on 1 pin

.. image:: ../doc/images/pimc_top_routed_028.png

The top after its third round (``scripts/layout_picture.py`` on ``6_final.odb``): cell density of the west strip by the stream ports, the channel between slices 0 and 1, the south strip under the filter bank and the east group.

The two loads still over the limit are again single loads of long repeater nets: ``_31216_/B`` at (38, 127) µm, fed from (178, 84) µm round slice 1 (46.3 fF), and ``wire7085/A`` at (178, 216) µm, fed from (27, 216) µm round slice 0 (29.4 fF), whose net also has a near load.
Neither was among the seven over the limit after the first round; the second round's full route took them over it.
``flow/eco.tcl`` now also gives such a load of a net with several loads its own repeater, and with ``ECO_SLEW_LIMIT = 320`` (the SDC's design limit) it lowers the limit to the aim of ``SLEW_MARGIN`` (15%) under it for the repair and puts it back after: on the second round's database with the sign-off run's slow-corner parasitics, a probe of the repair (not kept) put 9 repeaters on long nets and stepped 7 inverters up one size; their effect on timing was not read there.

A third round (``make ECO_FIRST_ROUND=3 ECO_ROUNDS=3 NUM_CORES=7 eco-pimc_top``, ``a2e5deb``) on the second round's routed database::

   ECO round 3, before: setup worst slack 21.61 ps, hold worst slack 19.30 ps, setup TNS 0.00 ps, hold TNS 0.00 ps
   ECO slew repair: 9 repeaters, 7 size changes, 0 drivers left as they were
   ECO round 3: 21 new cells, 28 new or changed cells, wires taken off 56 nets (35 had wires)
   [INFO DRT-0199]   Number of violations = 6878.     (iterations 0 to 7, the last three 6, 5, 0)

Its sign-off run (``signoff run signoff/pimc_top.toml -j 7 --record --out build/signoff/pimc_top``, 29 minutes; ``runs/signoff.csv`` rewritten by it)::

   OPEN  electrical   9 of 13 items passed, 135 s
           fail slew/func/SS: 1 pins over; worst u_mouth_east.win_rdata[82]$_DFF_P_/D 0.3553 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_mouth_east.win_rdata[82]$_DFF_P_/D 0.3292 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 136 s
   PASS  clocks       16 of 16 items passed, 483 s
   SIGNOFF OPEN pimc_top (not signed off): 23 passed; open: power, ir, drc, lvs, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

with ``drc``, ``lvs``, ``power``, ``ir`` and ``levels`` stopped as before for want of the filter bank's layout.
Setup +20.6 ps (SS, the same path as after round 2), hold +17.2 ps (FF, ``u_slice3/win_rdata[34]`` to ``u_mouth_east.win_rdata[34]``), port-register skew 35.2 ps, clock slew 39.0 ps at the typical corner.

The one load over the limit is again new: ``partition_out_297`` runs 155 µm down the gap between the filter bank and slice 2, from the partition-pin buffer at (273, 224) µm to the east mouth stage at (272, 70) µm, at 4.97 kΩ and 30.7 fF; after round 2 it had been under the repair's aim of 272 ps.
Of the 322 partition-pin nets, twelve have an RC product of 100 to 160 ps (the sign-off run's slow-corner parasitics), all of them runs down the gaps beside the filter bank to the mouth stages; which of them end over the limit changes with each full route.
A fourth round would mend this one net and may leave another; the gap nets as a class want their repeaters ahead of the route, which has not been done.

``make check-layout-pimc_top`` passed on the third round's database (SLVT 8.2%, every stage in its region), and ``make clock-report-pimc_top`` passed: core-clock skew 76.2 ps at the slow corner and 45.7 ps at the fast one (limit 150 ps), insertion up to 734.1 ps, against the filter bank's clock-tree views.

The filter bank's detailed route
--------------------------------

``make -o route-pimc_slice NUM_CORES=8 closed-pimc_fbank`` started from the kept global route at the start of the run, beside the top's rounds (7 threads)::

   [INFO DRT-0199]   Number of violations = 24281.     (iteration 0, 1 h 08 min)
   [INFO DRT-0199]   Number of violations = 3783.      (iteration 1, about 2 h 05 min)
   [INFO DRT-0199]   Number of violations = 2932.      (iteration 2, about 1 h 50 min)

the same counts as in run 025, where the route ended with no violation after 2 h 32 min at 8 threads beside sign-off runs only; here the first three iterations alone took about 5 hours beside the top's three detailed routes and sign-off runs.
The route goes on; its end, the filter bank's hold and threshold ECOs, its views and its sign-off had not come when this record was written.

Not run
-------

- The top's GDS, DRC, LVS, power and IR drop, and the ``levels`` check, which wait on the filter bank's routed layout and views.
- The top's timing against the filter bank's routed views: the sign-off figures above use its clock-tree views, whose clock latency is not the routed one.
- Flat timing (``make flat-sta``), which needs the filter bank's routed netlist and parasitics, and the top's scan simulation on the current top.
- A fourth ECO round for the one slew miss, and repeaters for the gap nets as a class ahead of the route.
- The ECO revision (983.04 MHz) of the filter bank and the top, ``make signoff`` as one command, the hand-off views and a release.
