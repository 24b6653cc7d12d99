Pademelon-PIMC integration notes
================================

Pademelon-PIMC is delivered as one hardened top, ``pimc_top``, which contains four placements of the hardened RLS slice ``pimc_slice`` and one hardened filter bank ``pimc_fbank``.
Its ports and registers are given in the interface document.

Two revisions are delivered, and each level is handed over in both.
They differ only in the period of ``core_clk`` in the functional mode.
Neither revision is signed off, and the items still open are listed at the end of this document.

.. list-table::
   :header-rows: 1

   * - revision
     - ``core_clk``
     - routed databases
     - functional SDC
     - state
   * - ``base``
     - 1050.06 ps (952.32 MHz)
     - ``build/LEVEL/results/asap7/LEVEL/base/6_final.*`` (``make closed-LEVEL``)
     - ``constraints/LEVEL.func.sdc``
     - routed and signed off with misses (slice run 022, filter bank run 023, top run 021)
   * - ``eco``
     - 1017.25 ps (983.04 MHz)
     - ``build/LEVEL/results/asap7/LEVEL/eco/6_final.*`` (``make eco-rev-LEVEL``)
     - ``eco/LEVEL.func.sdc``
     - round scripts tried without detailed routing (run 022); no routed database

The ECO revision is made from each level's closed base database by timing ECO rounds, which swap cells to a faster threshold flavour, resize them and add buffers, and route again only the nets of the cells that they change.
The sign-off configuration holds every round to the base's ports, pin shapes, outline, clock tree, logic and cell placement, so the floorplan, pins, scan chains and power grid below are the same in both revisions.
The rounds, their bounds and their checks are described in the ECO revision notes (``eco/README.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - used by
   * - ``core_clk``
     - ``clk``
     - 1050.06 ps (952.32 MHz) in the base revision, 1017.25 ps (983.04 MHz) in the ECO revision
     - everything except the APB slave side
   * - ``apb_clk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``core_clk``
     - APB slave side of the bridge

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is held at 1.
``rst_n`` and ``apb_presetn`` are asynchronous and active low.
Each has its own two-flop synchronizer, and the core reset then passes a one-flop stage for each region of the top and each partition's ``rst_n`` pin, cleared by ``rst_n`` itself. These ten flops and the APB synchronizer's two are the only ones with an asynchronous clear and are left out of scan.
The APB side and the core side meet only through the request and acknowledge synchronizers of the bridge, whose paths are bounded by one core period in the constraints.

Clock trees
-----------

Each partition builds its own tree, on M5 with ``BUFx4`` to ``BUFx12`` buffers.
The RAMs' clock pins are taken off the clock net before the tree is built and joined afterwards below the register tree, so that they do not get a macro tree of their own.
In the partitions each RAM's clock pins get a ``BUFx8`` of their own beside the RAM, driven from the net that feeds the nearest register leaf (``CTS_LATE_MACRO_BUFFER``), because a RAM joined to the leaf itself slowed every register on it (run 024).
The routed partitions of runs 022 and 023 were built before this change, with each RAM on a register leaf.
At the top the tree builder reads each partition's insertion delay from its Liberty view and reaches the partition's clock pin earlier by that amount, and the alignment RAM joins the nearest register leaf.

The filter bank's gated branches (ring, row and column gates of its analysis and synthesis buffers) arrive up to 100 ps after its ungated ones at the fast corner.
Its hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (``HOLD_DELAY_CELLS``), which the platform's ``*xp*`` bar leaves out otherwise: they cut the hold buffers after the tree from 9,008 to 2,178 and let the repair after global routing finish (run 012).

Clock targets
-------------

The specification sets no skew or insertion limits, so the project holds its trees to its own targets, which ``make clock-report-LEVEL`` checks at the slow and fast corners.
A partition's insertion delay must stay under 525 ps (half the period), because the top's tree reaches the partition's clock pin earlier by that amount and its own registers sit about half a period from the root across the 476 µm die.
The top's own registers may take up to 1,050 ps, and the skew between the registers of one clock must stay under 150 ps at every level.
The check uses the same limits in the ECO revision, where half the period is 508.6 ps.
The flat timing run (``make flat-sta``) also gives the skew between the registers on the two sides of each partition boundary.

Clock latency at the partition pins
-----------------------------------

A partition's ``clk`` pin must be reached earlier than the top's own registers by the partition's insertion delay, so that the registers on both sides of a partition port are clocked together.
The insertion delay at each corner is given by the partition's Liberty model in the hand-off folder (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``).
The latency that the pin expects is therefore the mean latency of the top's registers less the partition's mean insertion delay.
The top's drawn clock trunk (``flow/clock_trunk.tcl``) balances its groups on this rule, counting a partition as its pin's arrival plus the middle of its model's shortest and longest clock paths.

.. list-table:: clock latency at the slow corner, base revision
   :header-rows: 1

   * - figure
     - ``pimc_slice``
     - ``pimc_fbank``
     - run
   * - mean insertion delay of the routed partition
     - 269.2 ps
     - 371.7 ps
     - 021 (slice of run 020, filter bank of run 021)
   * - largest insertion delay of the routed partition
     - 316.9 ps
     - 425.6 ps
     - 021
   * - latency expected at the pin, against the routed top's register mean of 878.4 ps
     - 609.2 ps
     - 506.7 ps
     - 021
   * - latency at the pin of the routed top
     - 388.1 ps (slice 3) to 571.5 ps (slice 0)
     - 465.4 ps
     - 021
   * - middle of the model's clock paths, clock-tree views
     - 256.3 ps
     - 390.3 ps
     - 022
   * - mean insertion delay of the routed partition (slice signed off)
     - 270.6 ps (139.4 ps at the fast corner)
     - not measured
     - 025
   * - latency expected at the pin, against the top's register mean of 750.0 ps
     - 479.4 ps
     - not measured
     - 025
   * - latency at the pin of a top balanced to clock-tree views
     - 497.2 ps (slice 2) to 506.8 ps (slice 0)
     - 391.1 ps
     - 025

The figures of run 021 come from ``make clock-report-pimc_top`` on the routed top, which was built before the drawn trunk; its pins were reached up to 221 ps early, and the top's skew check failed (open items).
With the trunk the top's groups, partitions included, came within 15 ps of a target of 764.6 ps on placement parasitics (run 023), but no routed top with the trunk has had a clock report.
In run 025 the top was balanced to the slice's clock-tree view and timed with its routed one, so each slice's registers sat 17 to 27 ps after the top's mean at the slow corner; a top balanced to the routed views removes that offset.
The insertion delays of the routed slice of run 022 and filter bank of run 023 were not recorded, and the ECO revision has no models yet, so it has no figure.
Its rounds keep the clock tree and its wires, but whether its insertion delays equal the base's has not been measured.

Port timing
-----------

The constraints in ``constraints/`` are arranged by clock and interface, in ps and fF.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - reference
   * - ``tx_*``, ``rx_*``
     - input delay 45% of the period
     - mean clock arrival at the port registers
   * - ``clean_*``
     - output delay 40% of the period
     - mean clock arrival at the port registers
   * - ``apb_*``
     - 4.5 ns in and out
     - ``apb_clk``
   * - ``scan_*``
     - 30% of the period in and out, bit 44 against ``apb_clk``
     - mean clock arrival at the port registers
   * - every port
     - driven by ``BUFx4_ASAP7_75t_L``, loaded with 4 fF
     -

Every port is registered at the top's edge.
Every partition port is registered at the partition's edge on both sides, with only buffers between port and flop.
The partition constraints give each partition's own part of a port path 30% of the period and the outside 70%: 40% for the route across the channel and 30% for the far partition's own part.
The core-clock budgets are written in the SDC as shares of the period, so the ECO revision's functional SDC, which changes only the period, scales them with it, and the APB budgets stay as they are.
The shift mode is the same in both revisions.

.. list-table:: port budgets in the functional mode
   :header-rows: 1

   * - ports
     - share
     - base
     - ECO
   * - partition ports, outside part (input and output delay)
     - 70%
     - 735.0 ps
     - 712.1 ps
   * - partition ports, own part
     - 30%
     - 315.0 ps
     - 305.2 ps
   * - top ``tx_*``, ``rx_*`` (input delay)
     - 45%
     - 472.5 ps
     - 457.8 ps
   * - top ``clean_*`` (output delay)
     - 40%
     - 420.0 ps
     - 406.9 ps
   * - top ``scan_*`` except bit 44
     - 30%
     - 315.0 ps
     - 305.2 ps
   * - top ``apb_*`` and scan bit 44
     - against ``apb_clk``
     - 4.5 ns and 3 ns
     - 4.5 ns and 3 ns
   * - spread of the port registers' clock arrival about their mean (sign-off limit)
     - 5%
     - 52.5 ps
     - 50.9 ps

The core-clock budgets count from a register at the mean clock arrival of the port registers, which the constraints choose with ``at_mean_arrival`` from the sign-off command's ``/opt/signoff/sdc.tcl``.
That file is sourced by every SDC and is not part of the hand-off, so the SDCs are read on a machine with the sign-off command installed.

Views
-----

``make handoff`` writes the views for chip integration of every level in both revisions into ``build/handoff/REVISION/LEVEL/`` (``REVISION`` is ``base`` or ``eco``).
Each folder contains the GDS, the LEF abstract, Liberty models at the slow, typical and fast corners, the routed netlist, SPEF for each corner and the SDC of each mode; the file names are listed in the README (section Hand-off views).
``make handoff-base`` writes the base revision alone, and ``make handoff-REVISION-LEVEL`` one folder.

The target reads only the finished databases of the revision (``6_final.odb`` with its SPEF, GDS and netlist) and runs no flow stage, so a missing database stops it instead of routing the level again.
It stops with an error on any input or output file that is missing or empty, and a level's folder replaces the previous one only when it is complete.
It has not yet run on a routed database of either revision.

Each Liberty model is written by ``flow/views.tcl`` in an OpenROAD session with that corner alone, on the routed database and its extracted parasitics, with the revision's functional SDC read without port driving cells.
With several corners in one session every model would take the slow clock-to-output, and with the driving cells the model would count the clock port's driver into every arc.
The top's models are timed with its partitions' models of the same revision, so the top's folder is written after theirs.
The SPEF of each corner is the flow's own extraction (``6_final.spef``), since ASAP7 has a single extraction rule set.
The functional SDC of the ECO revision is ``eco/LEVEL.func.sdc``, and the shift SDC is the same in both.
The SDCs source ``constraints/pimc_common.tcl`` and ``constraints/LEVEL.tcl`` by relative path, and copies of both lie in the level's folder, so the SDCs are read from that folder.

For its own build the top reads its partitions' views from ``build/LEVEL/views`` (``make views``) in the base revision and from ``build/LEVEL/eco_views`` (``make eco-views-LEVEL``) in the ECO revision.
These are written by the same script, with the routed netlist, SPEF and GDS copied beside them, and the top's GDS takes the partitions' GDS in.
The Liberty views carry each partition's clock insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``), which the top's clock tree subtracts at the partitions' clock pins.
The timing model gives no transition limit on its pins, so the top's repair and sign-off did not see the edges at the partitions' inputs (up to 1.95 ns on the window write data, run 017).
The top's SDC sets the kit's transition limit (320 ps) for the whole design, and ``flow/views.tcl`` adds the same limit to every input pin of each model (run 022).

Each abstract blocks M1 to M6 over the partition's whole die, whether it is written from the clock-tree database or from the routed one (``flow/views.tcl`` marks those layers at two corners of the die for the session that writes it), so that the two abstracts are the same and the top never routes over a partition below M7.
The top's abstract is written in the same way, with its routing layers up to M7 marked.
The top can therefore be placed and routed on the clock-tree views (``VIEW_SOURCE=4_cts``) while its partitions are in detailed routing; its timing ECO and sign-off then read the routed views, whose clock latency differs.

Timing ECO
----------

``flow/eco.tcl`` runs on the routed database ahead of filler placement (``PRE_FILLCELL_TCL``), for the rounds that a level's ``ECO_ROUNDS`` asks; ``make eco-LEVEL`` runs it again from the routed database, with fill, the final report and the GDS after it, and calls the flow's steps without their prerequisites, so that an edited configuration does not rebuild the level from synthesis.
A round extracts the routed parasitics (its first slack equalled the sign-off command's at the top, −331.36 ps, run 016) and then, in order:

- with ``ECO_CLOCK_REPAIR = 1``, repairs the clock tree's slow edges (``flow/clock_eco.tcl``): each group of register clock pins above 52 ps at the slow corner, and each tree buffer whose input edge is above 0.25 ns, gets a buffer of its own beside it; a group of tree buffers first moves to a buffer of the same tree within 40 µm of it whose output switches within 25 ps of its own driver's, since a buffer beside loads at the end of a long clock wire mends their edge but not the wire's delay (at the top it clocked one branch 181 ps after the rest of the tree, run 016); hardened blocks' and RAMs' clock pins and the buffers ahead of them are left as built, since a sharper edge there moves the partitions against the top's registers; with ``ECO_CLOCK_SKEW = 1`` it also delays port registers that the tree clocks early;
- with ``ECO_REPAIR_DESIGN = 1``, repairs slew and load with buffers (``repair_design``), in the rounds up to ``ECO_REPAIR_DESIGN_ROUNDS``; its buffers go on nets that have no route yet and are sized for straight wires, so a last round that sizes alone sees the routes that go round a partition;
- repairs setup by sizing, threshold swaps and pin swaps, and hold by buffers (``ECO_HOLD_MARGIN``);
- legalises only the new and changed cells, and stops on an overlap (``check_placement``);
- takes the wires off every signal net and routes the block again in detail from the global routes kept in the database, which the round updated for its changed nets (``ECO_FULL_REROUTE``, on by default), then extracts once more.

The resizer's buffering and cloning for setup are left out, since on a routed database they fail (``RSZ-0074``).
A detailed route that kept the unchanged nets' wires routed every net again over its old wires (1,983,967 violations at 90% of the slice's first iteration, against 14,587 in its first route, run 016), so a round costs a full detailed route: 1 h 31 min at the top on 6 threads (run 016), and at a partition about as long as its first route (75 minutes to 3 hours, runs 012 and 015), with as much memory (about 12 GB at the top, 22 to 28 GB at a partition).
Two partition routes do not fit the machine beside each other, nor one beside a whole sign-off run and the top's route (the slice's round was stopped by the kernel at 22.1 GB in run 016).
``ECO_FIRST_ROUND`` continues from a database that earlier rounds routed (``5_2_eco_routed.odb`` read as the routed database), which is how the top's second round was run in run 017 (a third, with sizing alone, stopped in its incremental global route on congestion, GRT-0116); ``make eco-pimc_top`` with its two rounds makes the same steps in one session.
New nets have no parasitics until the round's last extraction, so the figures that a round prints before it are estimates; the routed result is read by the sign-off command.

The top's own logic
-------------------

Only the vertical M7 crosses a partition, so a top net between the west and the east of the filter bank must go round the filter bank's south end, and the east strip is joined to the rest only by the channel between slices 2 and 3.
The placer draws nets straight, so the top's logic is kept where a straight estimate is also the routed length:

- soft placement blockages over the channel east of the filter bank and the channel between slices 2 and 3 keep the top's logic out of them in global placement and leave their rows to the legalizer for buffers beside the partition pins;
- the stream pins are gathered round the mouth of the channel between slices 0 and 1 on the west face and below the alignment macro on the east face, and the APB and scan pins under the gap south of the filter bank (``pin_span`` in ``flow/floorplan.toml``);
- the top's scan chains run north and south in columns of 4.32 µm (``SCAN_ORDER = columns``), so that they cross a partition only on M7.

The input stage and basis generator then stand round the mouth of the channel between slices 0 and 1 and along the channel west of the filter bank, the register file south of the filter bank, and the alignment logic in the east strip (run 015).
Hard blockages sent repair buffers across the filter bank, and blocking every channel spread the west strip's logic along the whole strip.

Floorplan
---------

The floorplan follows the data flow from west to east: the input strip, slices 0 and 1 stacked in orientation R0, the filter bank, slices 2 and 3 stacked in MY so that their pins face west, and the east strip with the PLL keep-out of 40 × 40 µm at the northeast corner and the alignment macro below it.
The APB bridge and the register file sit south of the filter bank beside the APB pins.
Channels between partitions are 9.996 µm between stacked slices and 10.368 µm beside the filter bank, against a limit of 12 µm.
Every macro and partition origin lies on a multiple of 48 nm in x and 192 nm in y, so that their pins, which sit on the tracks of their own origin, meet the M4 to M6 tracks of the level above.
The PLL area carries a placement blockage and routing blockages on M1 to M7.

Outlines are derived by ``flow/floorplan.py`` from each level's synthesized area, the specification's starting utilization (54% for the slice, 52% for the filter bank) and the macro areas.

.. list-table::
   :header-rows: 1

   * - level
     - cells after placement
     - die (µm)
     - utilization
     - run
   * - ``pimc_slice``
     - 70,340
     - 127.44 × 152.82
     - 53.9%
     - ``runs/006-final-partition-placements.rst``
   * - ``pimc_fbank``
     - 61,694
     - 79.488 × 253.26
     - 51.9%
     - ``runs/006-final-partition-placements.rst``
   * - ``pimc_top``
     - 22,685 of its own
     - 476.064 × 318.06
     - 68% with the partitions
     - ``runs/007-top-placement.rst``

The slice's outline follows from its synthesized standard-cell area of 9,402.5 µm² (with the area that scan flops add) and its macros' 766.1 µm²: at 54% this gives a core of 125.28 × 150.66 µm, an aspect of 1.2, and a die 1.08 µm larger on each side.
The filter bank's 9,381.7 µm² and 702.2 µm² of macros give a core of 77.328 × 251.10 µm at 52%, tall enough to face four slices.
The top's height is that of two stacked slices and a channel, its width the two slice columns, the filter bank, two channels and the strips, with the west strip sized for the input stage and the east strip for the PLL keep-out and the alignment macro, which yields 1.497 : 1.
The outlines are fixed from RTL freeze: the specification holds each die area as a goal (slice 19,600 µm², filter bank 20,250 µm², top 153,500 µm²), and the top may grow only to widen its channels to 12 µm.

The slice keeps its pins on the face toward the filter bank and its two P macros along the opposite face.
The filter bank takes slices 0 and 1 and the ``smp_`` inputs on its west face, slices 2 and 3, ``fwd_`` and ``syn_`` on its east face, and the reset, status and scan pins on its south face.
Every RAM is turned so that its pin edge faces the cells that it talks to.

Scan
----

Scan flops replace the functional flops after synthesis, and the chains are stitched by location after global placement, each within one partition and one clock domain.
The top's ``scan_in`` and ``scan_out`` carry one bit per chain: bits 0 to 7 for slice 0, 8 to 15 for slice 1, 16 to 23 for slice 2, 24 to 31 for slice 3, 32 to 43 for the filter bank and 44 to 51 for the top's own logic, of which bit 44 is the chain of the APB side on ``apb_clk``.
The slice has 6,509 scan flops in its 8 chains and the filter bank 11,023 in its 12, so their chains hold about 810 and 920 flops.
ASAP7's scan flop has only an inverted output, so every chain inverts at each stage.
No chain ends on a synchronizer's first stage.

Both revisions have the same chains, because the ECO rounds keep the logic and the place of every start cell; a hold buffer that a round adds on a chain's path does not change its order.
``make scan-sim`` shifted every chain on the routed netlists of run 021 (8 of 8 at the slice, 12 of 12 at the filter bank, 52 of 52 at the top with its partitions).
Since run 024 the top's chains are stitched after its stage registers are moved, and no shift simulation has run on such a top or on any ECO netlist.

Power grid
----------

Partitions carry rails on M1 and M2 and straps on M5 and M6, with block pins on M6.
The top adds M7 straps (0.544 µm, a pair every 10.8 µm) and an M8 and M9 mesh (1.9 µm straps, a pair every 5.4 µm), fed at bump points on M9.
Sign-off assumes a bump on every point of a 50 µm grid, VDD and VSS in a checkerboard, each bump a 16 µm pad that feeds every M9 strap of its net under it along the pad's height (``scripts/bump_sources.py`` writes the points into ``signoff/pimc_top.toml``).
A package with another bump map or pad needs the points written again.
Each partition's supply pins are pieces of its M6 straps, cut under the top's M7 straps for both slice orientations (``flow/supply_pins.tcl``, run 022), and the top lands its M7 straps on them.
The static IR-drop limit of 2.5% per rail is shared as 1.2% in each partition and 1.3% at the top.

.. list-table:: static IR drop at sign-off, base revision (estimates: the RAMs' powers are the requirements' estimates)
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``pimc_slice``
     - 1.2%
     - 0.63%
     - 0.67%
     - 025
   * - ``pimc_fbank``
     - 1.2%
     - 1.06%
     - 1.17%
     - 025
   * - ``pimc_top``
     - 1.3%
     - 2.21% (**miss**)
     - 2.39% (**miss**)
     - 021

The top's figure is from before the partitions' supply pins were cut at its M7 landings, and the worst sum of a partition's drop and the top's on one rail has not been measured on one build.
The ECO revision has no IR-drop figure.
Setup and hold figures quoted in these notes and in ``signoff/pending`` include the RAMs' arcs, whose only model is typical and stands in at every corner with a 1.10 derate, so they are estimates too.

Open items
----------

Every miss at sign-off stands in ``signoff/pending`` with its figure and run, and the items below are those that chip integration depends on.
The partitions' figures are of their whole sign-off runs (run 025), and the top's of run 026, whose top was laid out from the current RTL against the partitions' views as given in its record.

.. list-table::
   :header-rows: 1

   * - item
     - state
     - run
   * - ``pimc_top`` sign-off
     - ``SIGNOFF FAIL`` on a top laid out from the current RTL against the partitions' clock-tree views, with one ECO round: setup −245.5 ps (est.) on 32 endpoints, hold +9.7 ps (est.), slew 0.6455 ns on 33 pins, port-register skew 56.9 ps against 52.5 ps; drop, power, DRC and LVS not run without the filter bank's routed layout
     - 026
   * - ``pimc_top:ir``
     - static drop 2.39% on VSS and 2.21% on VDD against 1.3% (estimate), from before the partitions' supply pins were cut; the drop run needs the filter bank's routed layout
     - 021
   * - ``flat_sta``
     - setup −224.1 ps into slice 2 and hold −89.6 ps on slice 1's read data into the top (estimates), before the current top
     - 021
   * - sums of IR drop per rail
     - not measured on one build
     -
   * - scan shift and four-state simulation
     - four-state simulation of the current RTL passes; scan shift not run on the current top
     - 026
   * - ``make signoff``
     - not run as one command; it now includes the ECO revision's rounds, checks and sign-off runs
     -
   * - ECO revision
     - the slice's round gives ``SIGNOFF PASS`` at 1017.25 ps; the filter bank's swap round stops at −8.46 ps and its second round has not run; the top's round has not run
     - 025
   * - hand-off views
     - ``make handoff`` run on the routed slice of both revisions only
     - 025
