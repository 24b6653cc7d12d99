024: the partitions' post-route ECOs, the top's ECO rounds on its routed database of run 023, and the top's global route against the routed partition views
============================================================================================================================================================

The build folder of run 023 was still on the machine.
Commits: the ECO scripts' port budgets, slew swaps and route retries ``f4ffa33``; the top's scan-chain order and partition crossings (this record's commit).

Port budgets in the post-route ECOs
-----------------------------------

Run 023's flow timing read the routed filter bank's setup at +8.53 ps and sign-off at −28.6 ps on one output (``fwd_rx[16]``).
The port delays count from a reference register that the constraints choose at the registers' mean clock arrival (``at_mean_arrival``).
The flow's databases carry the register chosen after the clock tree (``u_analysis.g_bank[0].u_buffer.entry[304]`` in ``5_1_grt.sdc``); the sign-off run chose ``u_polyphase.g_lane[3].u_y.partial_low[3]`` on the routed parasitics.
The hold and threshold-swap ECOs now load the routed database with its constraints less their port delays and read the level's constraints again on the extracted parasitics (``flow/routed_constraints.tcl``).
Taking the port delays off in the session instead (``unset_input_delay``) crashed the timer (signal 11 in ``enqueueRefPinInputDelays``), so the copy of the constraints is written without them; the copy's writer stops on constraints without port delays (seen once on a test file).
With it the filter bank's hold ECO read::

   routed_constraints: 1468 port delays left out of 5_1_grt.sdc
   hold_eco: before: setup -28.86 ps, hold -28.15 ps (margin 10 ps)
   hold_eco: 118 endpoints below 6 ps

so the flow now reads the output miss that sign-off reads (−28.86 against −28.6 ps).

The threshold-swap ECO (``flow/vt_eco.tcl``) now also swaps the driver of each pin over its slew limit first (the filter bank's scan input ``u_polyphase.basis_sum[19]/SI`` at 333.7 ps against 320 ps), and may swap a path's launching register; cells that drive a clock net are never swapped.
A dry run on the routed slice (``VT_ECO_DRY_RUN=1``) read the constraints, found no slew violator and made no swap; the slew report's parser has not yet met a violator in a run.

The filter bank's hold ECO: not closed
--------------------------------------

With ``HOLD_ECO_SELECT = 6`` the script chose one delay cell for each of 118 endpoints (analysis-buffer scan inputs, ``basis_sample``, ``rep_data``, ``rep_valid``, two RAM inputs), HB1 to HB4, each at 10 ps of hold or more with setup at 740 ps or more.
Its detailed route stopped on the same untouched pin every time::

   [ERROR DRT-1231] Pin u_analysis.g_bank\[1\].u_buffer.odd\[0\]\[39\]$_DFF_P_/SE does not have access point

.. list-table:: the filter bank's hold ECO routes (7 threads, about 24 GB each)
   :header-rows: 1

   * - attempt
     - wires taken off
     - result
   * - run 023
     - the new cells' nets (94)
     - DRT-1231 on ``odd[0][39]/SE`` after 24 min
   * - 1
     - also every cell's within a site and a row of a new cell (976 nets)
     - DRT-1231 on the same pin after 31 min of the first iteration; a second route with the wires off every cell's within 3 µm and two rows (6,354 nets) was stopped to start attempt 2
   * - 2
     - as 1, with a free site kept beside each new cell
     - DRT-1231 on the same pin after 28 min; its second route (6,474 nets) was stopped to start attempt 3
   * - 3
     - the new cells' nets only; on a stop, the net of the pin that the router names (read from the script's own log) too, and the route again
     - the first stop came in the first iteration on the same pin; the route again with its scan-enable net's wires off (``net7827``) passed it, went from 1,604 to 1,317 violations in two iterations (55 min) and stopped on another untouched pin, ``u_analysis.g_lane[0].u_basis.entries[225]/D`` (net ``load_data[269]``); the run was stopped as not converging

The retry is kept in the script (``HOLD_ECO_ROUTE_RETRIES``, default 3).
The filter bank's routed database, its views and its sign-off stay those of run 023, without hold ECO or threshold swaps.
The next approach is the one that the sign-off tool's notes give for a dense block: every signal wire off with the global route's guides kept, a whole detailed route of about two hours here.

The slice's hold ECO
--------------------

The routed slice of run 022 read setup +1.24 ps and hold −2.06 ps in the flow's timing before its threshold swaps; 11 endpoints under 6 ps (history-RAM write data and one scan input) each took one delay cell (HB1 or HB2, hold 10.2 to 15.1 ps, setup 741 ps or more).
Its detailed route stopped on an untouched pin as the filter bank's did::

   [ERROR DRT-1231] Pin u_snapshot.g_buffer\[1\].g_u\[3\].word\[33\]$_DFF_P_/D does not have access point
   hold_eco: route 1 again with the wires off net13866 (u_snapshot.g_buffer\[1\].g_u\[3\].word\[33\]$_DFF_P_/D)

and the route again was still running when this record was written; the slice's routed database, views and sign-off stay those of run 022.
The top's ECO rounds (``flow/eco.tcl``) take every signal wire off and route the whole top in detail, and they have not met DRT-1231; the hold ECO is to do the same next.

The top: its global route against the routed partition views
-------------------------------------------------------------

The top of run 023 was placed and routed against the filter bank's clock-tree views.
With the filter bank's routed views (run 023) and the slice's (run 022) the top's placement and clock tree ran again, and its global route stopped after the repair at global route::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report named one net for all 140 cells of overflow, each with a capacity of 0, at y = 179 µm from x = 186 to 266 µm: across the filter bank.
The net was a repeater segment (``wire10153`` at x = 268.9 µm to ``wire10151`` at 184.2 µm) of the scan connection from the east mouth's ``win_rdata[49]`` to the scan input of ``u_basis.u_rotate_mult.digit_product[3][25]`` at x = 33 µm.
The first global route had taken it round (24 of 30 extra iterations, no overflow at the end); the incremental route after the sizing, which searches near the net's box, put it straight across.

Two causes were read:

- The scan chains were stitched by the global placement ahead of the stage moves (``flow/top_post_gp.tcl``), so a register that the moves took across the die kept its place in a chain stitched round its old position.
  Run 023's routed top had 13 scan connections over 100 µm, up to 331 µm, every one at a moved mouth register (``u_mouth_east.win_rdata[51]`` to and from ``u_align.clean_tdata``, 331 and 328 µm).
  The chains are now stitched after the moves; the next placement had 12 over 100 µm, up to 336 µm (``u_align.ram_wdata[8]`` to ``u_mouth_east.slice_lambda_shift[2]``, both east of the filter bank), none across it.
- The filter bank stands from 63.6 µm to the top's north edge, so a net with pins on both sides of it, all within its height, can be routed only round its south end, but the placement's repair buffers it along a straight line.
  Nets across the filter bank (pins on both sides, every pin within its height) at the clock-tree database: run 023's top 3, this run's first placement 20, its second (chains after the moves) 15.
  The second stop was on such a net, ``net10071``, a repeater segment from the east mouth's ``win_rdata[46]`` to the register file's read path (``place8618`` at x = 185 µm, y = 257 µm).
  ``flow/partition_crossings.tcl`` (after the partitions' output buffers, at the top's global placement) gives each such net a buffer at the filter bank's south corner on the far side, driving the loads there, and one at the corner on the driver's side, so that each part lies along one channel.
  With it the placement sent 6 nets round (10 buffers), and the global route stopped again on the same east mouth's net (``net10064``): at global placement the net's load ``place8618``, a buffer of the placement's timing-driven repair, stood over the filter bank, 25 µm inside its west edge, and the script had left nets with a pin over the partition alone.
  Such a pin now counts on the side of the nearest edge, as legalization moves it.
  With that the placement sent 23 nets round the filter bank (44 buffers); the global route of that placement then ended without GRT-0232 (15 min, in a work home of its own), at setup −385.5 ps before and −211.1 ps after sizing on 53 endpoints (``u_basis.table_first[8]``), a worse start than run 023's −122.3 ps, not yet read.

At global route the worst setup path before sizing was again the register file's read data from the east mouth (``u_regs.ack_rdata[24]``, −422 ps; −155.6 ps on 51 endpoints after sizing).
Its path was not read in this run.

The top's ECO rounds on run 023's routed top
--------------------------------------------

Run 023's routed top (clock tree, global and detailed route, kept on the machine) was put back in the build folder, and ``make NUM_CORES=6 eco-pimc_top`` ran its two ECO rounds against the filter bank's routed views (run 023) and the slice's (run 022)::

   ECO round 1, before: setup worst slack -33.73 ps, hold worst slack -14.14 ps, setup TNS -111.74 ps, hold TNS -361.60 ps
   ECO round 1: 2340 new cells, 2406 new or changed cells, wires taken off 4713 nets (2373 had wires)
   ECO round 2, before: setup worst slack -59.20 ps, hold worst slack 6.60 ps, setup TNS -261.47 ps, hold TNS 0.00 ps
   ECO round 2: 185 new cells, 191 new or changed cells, wires taken off 362 nets (177 had wires)

Each round routes the whole top again in detail (round 1: 4 violations left into its stubborn-tile iterations, about 80 min).
Round 2's detailed route was in its first optimization iteration (7,788 violations after the first pass) when this record was written; its result and a sign-off run of the top are not in this record.
This top is not what the committed flow builds now: its chains are stitched ahead of the stage moves, and it was placed against the filter bank's clock-tree views.

The partitions' clock slew: a probe for the third attempt
---------------------------------------------------------

A probe on run 023's routed filter bank (``6_final.odb`` and its parasitics, typical libraries, not a sign-off reading) grouped the register clock pins over 60 ps by their driving net: 401 nets, 272 leaves of the register tree and 129 branches of the analysis buffers' clock gates.
Its two slowest leaves, ``clkbuf_leaf_114_clk_regs`` and ``clkbuf_leaf_53_clk_regs`` (BUFx8, 12 to 14 registers each), are two of the three leaves that carry a register file's clock pins: ``flow/pre_cts.tcl`` takes the RAMs' clock pins off before the tree is built and ``flow/post_cts.tcl`` joins each to the nearest register leaf, and each RAM adds ``wclk`` and ``rclk`` at 25 fF each to a leaf sized for its registers (59.2 fF on ``leaf_53`` at sign-off, 107 ps at its registers at the slow corner).
The slice's pins over 60 ps all stand within 4.3 µm of a RAM (run 022), which points at the same join.
The third attempt gives each RAM's clock pins a buffer of their own; it needs the partitions' clock trees built again and was not started.
The probe's slew figures do not match sign-off's (its worst was 91 ps against sign-off's 156.7 ps on ``u_synthesis.u_buffer.entry[648]``), so only its grouping is used.

Not done
--------

- The filter bank's hold ECO (above), its threshold swaps, and its sign-off with them.
- The slice's hold ECO and threshold swaps, its views and its sign-off with them.
- The top's sign-off run, flat timing, the clock report, the scan and four-state simulations.
- A third attempt at the partitions' clock slew (above).
- A CI run of this run's commits.
