017: the top's ECO rounds with a clock branch moved; the top's whole sign-off run without DRC
=============================================================================================

The partitions stayed as run 015 finished them.
The top was taken again from its routed database of run 015 (before any ECO round), with two changes to the round that the top of run 016 called for.

The late clock branch
---------------------

The worst path of run 016 started at ``u_basis.rotate_b[9]``, clocked 181 ps after its capture register.
The tree builder had placed ``clkbuf_5_18_0_clk_regs`` 88 µm from the six leaf buffers that it drives (``clkbuf_leaf_11`` to ``16``), and on the routed wire they saw a slow edge late::

   clkbuf_5_18_0_clk_regs/Y      0.6325 ns   at (268.0, 146.1) um
   clkeco_slew_311248/A          0.7628 ns   slew 0.390 ns, at (181.4, 130.4) um
   clkbuf_leaf_15_clk_regs/Y     0.8740 ns

The round of run 016 gave the six leaves a buffer of their own beside them (``clkeco_slew_311248``), which sharpened their edge but kept the wire's 130 ps and added its own delay.
``flow/clock_eco.tcl`` now moves such a group of tree buffers to a buffer of the same tree within 40 µm whose output switches within 25 ps of the group's own driver, and only buffers a group for which there is none::

   clock ECO: 6 loads of clknet_5_18_0_clk_regs (driver output at 0.6245 ns) moved to clknet_2_0_0_clk_regs,
   28.2 um from them (output at 0.6047 ns)

The hold margin went from 40 to 20 ps. Run 016's round added 7,810 cells, and the path from ``rotate_b[9]`` ran through five hold buffers (two of them the round's) on a net that its scan path shares with the multiplier's inputs, about 300 ps of that path's setup.

Rounds
------

The figures are the round's own extraction at the start of the next round (OpenROAD, slow corner, propagated clocks).

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - new cells
     - time (8 threads)
   * - routed top of run 015
     - −331.4
     - −18,436
     - −85.0
     -
     -
   * - run 016, one round
     - −306.0
     - −15,767
     - −92.8
     - 7,810
     - 1 h 31 min (6 threads)
   * - run 017, round 1
     - −225.2
     - −3,728
     - −0.1
     - 2,956
     - 64 min
   * - run 017, round 2
     - −194.4
     - −2,322
     - +11.4
     - 200
     - 67 min

Both rounds routed to 0 violations in five iterations of the detailed router.
Round 2 was run from round 1's routed database (``ECO_FIRST_ROUND=2``); ``ECO_ROUNDS = 2`` makes both in one session.
After round 2 the worst paths are the core reset's fan-out to ``u_align`` (−194.4 ps) and the register file's window select to ``ack_rdata`` (−99.3 ps).
On both, ``repair_design`` had put BUFx2 buffers on nets that had no route yet, and the routes then went round the filter bank::

   wire14204/Y (BUFx2)     47.7 fF   slew 0.311 ns
   place6750/Y (BUFx3)               336 ps (with the wire before it)

A third round with sizing alone (``ECO_REPAIR_DESIGN_ROUNDS``), which would see those routes, changed 178 cells and added 45 and then stopped in its incremental global route after 4 minutes::

   [ERROR GRT-0116] Global routing finished with congestion.

Its cause was not read, and the top stays at round 2.

Router patches
--------------

The sign-off command's whole run on the top of round 2 failed ``routing`` with 20,505 M2 minimum-area violations and 2,102 corner-spacing ones, where the detailed router had ended with none::

   fail rules/Min_Area/M2: 20505 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The round extracted the routed database once more to report its slack, and the flow then wrote that database without the patches.
The round no longer extracts after its last route, and the top was finished again (fill, final report, GDS) from round 2's routed database, which the round writes before any extraction (``5_2_eco_routed.odb``, with ``ECO_ROUNDS=0``).

The top's whole sign-off run
----------------------------

``signoff run signoff/pimc_top.toml --only`` every check but ``drc`` ``--record -j 8``, on the top of round 2 finished again with its patches (partitions and their views of run 015), took 47 minutes; hold is met at every corner (+5.1 ps) and setup at the typical corner:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 180 s
   OPEN  electrical   7 of 13 items passed, 181 s
   OPEN  slack        41 of 42 items passed, 184 s
   PASS  corners      11 of 11 items passed, 198 s
   PASS  placement    4 of 4 items passed, 205 s
   PASS  crossings    7 of 7 items passed, 215 s
   PASS  grid         7 of 7 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 308 s
   OPEN  clocks       13 of 16 items passed, 448 s
   PASS  constrained  19 of 19 items passed, 448 s
   PASS  exceptions   3 of 3 items passed, 448 s
   PASS  sdc          21 of 21 items passed, 450 s
   PASS  bench        16 of 16 items passed, 454 s
   PASS  power        4 of 4 items passed, 482 s
   PASS  gatesim      24 of 24 items passed, 896 s
   PASS  coverage     3 of 3 items passed, 1205 s
   PASS  macros       15 of 15 items passed, 1228 s
   PASS  routing      5 of 5 items passed, 1264 s
   OPEN  ir           0 of 2 items passed, 1322 s
   PASS  rtl          7 of 7 items passed, 1358 s
   PASS  mutants      2 of 2 items passed, 2141 s
   PASS  lvs          7 of 7 items passed, 2828 s
   OPEN  levels       0 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
           fail slew/func/SS: 29 pins over; worst place6750/A 0.7398 ns (at most 0.32), place6559/A 0.6487 ns (at most 0.32)
           fail setup/func/SS: -0.19444 ns (at least 0), u_core_reset.sync_rst_n$_DFF_PN0_/QN to u_align.clean_tdata[14]$_SDFFE_PN0P_/D; 23 of 6527 endpoints miss, by 2.322 ns in all
           fail port_skew/func/SS/core_clk: 0.10795 ns (at most 0.052503), u_basis.rotate_b[8]$_DFFE_PP_/CLK at 0.6208, mean 0.7288; 39 of 111 port registers over
           fail drop/VDD: 11.077 % (at most 2), 77.5 mV at u_slice3 (340.44, 76.029)
           fail drop/VSS: 10.125 % (at most 2), 70.9 mV at u_slice2 (340.44, 238.461)
   SIGNOFF PARTIAL pimc_top (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

The same run on the top without its patches had failed ``routing`` as above and ``lvs`` on one M2 wire of the database missing from the GDS (453.714, 189.495 µm); with the patches, both pass.
``drc`` was left out: the deck runs the top's GDS in 308 windows at about 6 core-minutes each, and the command's own notes advise leaving it out at a top until the rest passes.

The static drop of 11.08% (77.5 mV at slice 3's supply pins) is new against run 014's 2.77% on the previous top.
The run now counts each partition with the power of its own run, drawn at its pins (4 × 54.5 mW and 49.9 mW of the 284.4 mW); run 014's top run was stopped before it wrote its power figure, so the two were not compared, and the grid and feed points are unchanged since then.
The drop file (``ir/VDD.voltage.csv``) holds one node for each partition, near the middle of its outline (slice 3 at 340.44, 76.03 µm), and the worst of the top's own cells lie in the channel between slices 2 and 3 at 0.6376 V (8.9%).
Whether the partitions' currents should be spread over their supply pins, and how the top's straps carry them, was not read.

Tests for surviving mutants
---------------------------

The ``mutants`` check passes at every level, and its default draw left 23 survivors over the three levels.
A new bench run (``test=tone``) and a ``WIN_Q`` read after the core reset in ``test=reset_core`` catch four of them (slice 8 and 99, top 14 and 109), and slice 106 was caught in the recorded run though not in an earlier run of the same tests; the rest are listed in the testbench's notes with the reason that the ports cannot show them, two of them open (slice 12, top 94).
Each level now has 12 bench runs, and the function checks were run again at every level with ``--record``:

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all
     - caught, control logic
     - survivors before and after
   * - slice
     - 27 of 30
     - 18 of 20
     - 8, 5
   * - filter bank
     - 26 of 30
     - 18 of 20
     - 6, 6
   * - top
     - 28 of 30
     - 15 of 20
     - 9, 7

The project's own checks on the top of run 017
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim`` (top)
     - passes, 52 of 52 chains (535 s)
   * - ``make check-layout-pimc_top``
     - passes, SLVT 6.1%
   * - ``make clock-report-pimc_top``
     - fails: core-clock skew 208.0 ps at the slow corner against 150 ps (insertion 656.4 to 864.4 ps), 142.4 ps at the fast corner; the partitions' clock pins are reached from 388.2 ps (slice 3) to 528.1 ps (slice 0)
   * - ``make flat-sta``
     - fails: setup −207.9 ps (TNS −4,586.9 ps) at the slow corner, hold −15.9 ps (TNS −2,836.4 ps) at the fast one
   * - ``make xprop-sim``
     - passes, 656 cycles (run on the top of run 016; the RTL is unchanged)

Flat timing finds what the views do not.
The window write data from the register file into slice 2 meets setup by 15.7 ps on the top with the slice's view, and misses it by 207.9 ps flat::

   view   place6422/Y -> u_slice2/win_wdata[32]          551.5 ps, then the view's setup arc 79.6 ps
   flat   place6422/Y -> u_slice2/hold18179/Y            801.5 ps, then four buffers and the register's setup

On the slice's side of the pin the flat path takes about 220 ps more than the view's arc (see below).
Hold inside slice 0 misses by 15.9 ps flat (``u_update.g_lane[0].u_lane.p_im[2]`` to ``u_update.g_k[6].word_im[22]``), against +0.9 ps in the slice's own run.

Slow edges at the partitions' pins
----------------------------------

The flat miss on the window write data has its cause in the top: ``place6422`` (BUFx8) drives 106.5 fF over a route round the filter bank, and the edge at ``u_slice2/win_wdata[32]`` is 1.657 ns.
The slice's view has a scalar setup arc at that pin (−79.6 ps, taken at a sharp edge) and no ``max_transition``, so neither the flow's repair nor the sign-off electrical check saw the edge, while the slice's first input buffer, in the flat netlist, switches about 220 ps later on it.
The top's SDC now sets the kit's transition limit for the whole design (``set_max_transition 320 [current_design]``, since OpenSTA takes no limit on a cell's pins), and ``signoff run --only electrical,sdc,constrained`` on the same top then reads::

   OPEN  electrical   7 of 13 items passed, 131 s
           fail slew/func/SS: 220 pins over; worst u_slice0/win_wdata[22] 1.948 ns (at most 0.32), u_slice0/win_wdata[39] 1.899 ns (at most 0.32)
   PASS  constrained  19 of 19 items passed, 271 s
   PASS  sdc          21 of 21 items passed, 271 s

The top has not been repaired with that limit.
A dry run of a third round on round 2's database, with the limit and ``repair_design`` (changes made, nothing routed), found 135 slew violations and put 185 buffers on them; its estimates were −6.7 ps of setup after ``repair_design`` and +10.1 ps after sizing and hold repair.
Estimates of new nets are placement-based, and round 2's own (+2.9 ps after sizing) came out at −194.4 ps once routed, so the round has to be routed to be judged.
The views' output pins carry no load limit either, which was not looked into further.

Not run
-------

- ``drc`` on the top, as above.
- An ECO round of the top with the transition limit on the partitions' pins, and the top's sign-off run after it.
- The partitions' ECO rounds: a partition's round needs a full detailed route (22 to 28 GB, 75 minutes to 3 hours), then its whole sign-off run, its views and the top's timing again, which the session could not give beside the top's rounds.
- The cause of the third round's global-route congestion and of the top's IR drop.
