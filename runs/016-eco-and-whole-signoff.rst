016: the timing ECO made to work on the routed top; whole sign-off runs of the partitions
=====================================================================================

The databases of run 015 were at hand (the build folder had survived), so this run started from them: the routed slice and filter bank, finished without their ECO rounds, and the routed top (variant C), finished without its round.

The top's worst path, read again
--------------------------------

OpenSTA on the sign-off command's own database and parasitics (``layout/final.odb`` and ``parasitics/SS.spef`` of its timing run), with the slow Liberty files alone, gave the sign-off figure again, −331.4 ps.
The path is the register file's window select::

   place6595/Y (BUFx5)    49 loads   75.7 fF  slew 0.153 ns
   place6594/Y (BUFx2)    17 loads   54.5 fF  slew 0.247 ns
   _38211_/A (NAND2x1)                        slew 0.785 ns, wire delay 258 ps
   _38211_/Y (NAND2x1)                        395 ps, then a 1,847-ohm M2 segment to its load

The select of ``u_regs.window_slice`` fans out to the four slices' read data through a buffer tree that placement estimates had sized, and whose far loads see an edge of 0.785 ns once routed and extracted; 158 such pins stood over the slew limit at sign-off.
The flow's repair after the clock tree works on placement estimates, and the top skips repair at global route (``SKIP_INCREMENTAL_REPAIR``, run 013), so the fix belongs to the ECO round on extracted parasitics: the round now buffers for slew and load (``repair_design``, ``ECO_REPAIR_DESIGN = 1``) before it sizes for setup.
The round's first extraction read −331.36 ps, the sign-off figure, so its parasitics and the sign-off command's agree on this path.

The ECO round's detailed route
------------------------------

The slice's round (20 new or changed cells) and the top's (3,923) were started side by side.
With the unchanged nets' wires left in place, the detailed router's first iteration routed every net again over its old wires::

   slice   Completing 90% with 1983967 violations.     (first route: 14,587 at 100%)
   top     Completing 50% with 278865 violations.      (first route: 2,383 at 50%)

Both were stopped.
Run 012's round on the filter bank had crashed in the same step after 24 minutes (``checkConnectivity break``); its cause was not read then.
The round now takes the wires off every signal net after its changes and routes the block again in detail from the global routes that the database keeps (75,130 of the slice's 75,186 nets carry them), updated by the round's incremental global route for the changed nets.

Two more faults stopped the top's round before it worked:

1. ``repair_antennas`` after the detailed route stopped in ``order_wires`` (``ODB-0390: net _00621_, shorts to another term``) and lost the routed database, after a route that had ended at 2 M1 shorts in iteration 64. The kit has no antenna rules and no diode cell (``GRT-0246``), so the round no longer calls it, and it writes ``5_2_eco_routed.odb`` as soon as the route ends.
2. The round held every cell that existed before it, the resized ones too, while it legalised the new ones, so an upsized cell kept its origin and overlapped its neighbours. The check now made after legalisation (``check_placement``) found 20 such overlaps (``place6594 (BUFx3) overlaps PHY_EDGE_ROW_419_2_Right_1737``, ``wire7211 (BUFx24) overlaps u_basis.k2_hold[18]``); the router's 2 shorts were where they stood. Resized cells are now legalised with the new ones. The same fault was in run 012's round and is the likeliest cause of its crash, but that was not confirmed.

The slice's second try (6 threads, full detailed route) was stopped by the kernel at 22.1 GB after 47 minutes, beside the top's route (12 GB) and the filter bank's whole sign-off run::

   Out of memory: Killed process 25524 (openroad.bin) total-vm:22824016kB, anon-rss:21859872kB

and the slice was left as run 015 finished it, so that its whole sign-off run could be made.

Clock repair
------------

The sign-off command's typical-corner clock slew (60 ps) fails on 35 slice pins, 166 filter-bank pins and 2 top pins, and the top's tree had leaf buffers whose input edge was 0.44 ns (``clkbuf_leaf_11`` to ``16``, on the slow corner) and port registers from 91.5 ps before their mean arrival to 74 ps after it, against a window of 52.5 ps (sign-off, slow corner).
``flow/clock_eco.tcl`` (sourced by the round with ``ECO_CLOCK_REPAIR = 1``) gives each slow group of clock loads a buffer of its own beside it, and can delay early port registers with a chain of buffers.
Dry runs of the top's round (its changes made, nothing routed, new nets without parasitics), read at the round's end:

.. list-table::
   :header-rows: 1

   * - clock repair
     - clock buffers
     - setup after sizing
     - hold after repair
   * - none
     - 0
     - +0.98 ps
     - +21.1 ps (margin 40)
   * - every slow load, partition clock pins and the trunk too
     - 13
     - −74.9 ps at ``u_slice0/win_wdata[22]``
     -
   * - as above without partition pins, and early port registers delayed
     - 5 and 23
     - −36.4 ps at ``u_slice2/win_wdata[32]``
     - +40.0 ps
   * - slow loads without partition pins, without delays
     - 5
     - −36.4 ps at ``u_slice2/win_wdata[32]``
     -
   * - as above, and no buffer ahead of a partition's clock pin
     - 4
     - +7.9 ps
     -

A sharper edge at a slice's clock pin (0.57 ns at the typical corner, as built) or on the trunk ahead of it moves the slice's clock against the top's registers that feed it, and those paths then miss by 36 to 75 ps.
The partitions' clock pins are timed by their views whatever their edge, and the sign-off command's clock slew does not count them, so the round leaves them and the buffers ahead of them as built.
The port-register delays were left out too; the top's port-register skew stays a listed miss.

Top, ECO round and sign-off
---------------------------

The top's round with the clock repair as kept (4 clock buffers), slew and load repair (78 buffers in 108 nets), sizing (147 cells) and hold repair at a margin of 40 ps, then a full detailed route on 8 threads (the flow's own step: ``make``'s targets ``do-5_3_fillcell`` to ``do-gds``): 3,659 new cells, 3,834 new or changed; the route converged to no violation in 5 iterations (7,755, 769, 398, 26, 0) in about 55 minutes at a peak of 12.6 GB, and the round's last extraction read::

   ECO round 1, before: setup worst slack -331.36 ps, hold worst slack -84.95 ps, setup TNS -18436.21 ps, hold TNS -4679.54 ps
   ECO after: setup worst slack -745.27 ps, hold worst slack -69.24 ps, setup TNS -30560.18 ps, hold TNS -595.42 ps

OpenSTA on its final database and parasitics with the slow Liberty files gave the same −745.27 ps, on the core reset's fan-out to the alignment outputs::

   place6751/Y (BUFx3)          5.6 fF
   wire11252/Y (HB1xp67)       52.9 fF   slew 1.263 ns   483 ps
   place6750/Y (BUFx3)                                   317 ps
   wire11250/Y (HB1xp67)       16.6 fF   slew 0.394 ns   226 ps
   ...  u_align.clean_tdata[14]/D                        slack -745.3 ps

The slew and load repair had put the kit's hold delay cells in as long-wire repeaters (67 of them, ``wire*``): the flow's steps each set the cells that repair may not use (``DONT_USE_CELLS``, which bars ``*xp*``), and the filler step, which runs the round, does not.
The round now sets them itself and frees a level's delay cells (``HOLD_DELAY_CELLS``) for the hold repair alone.
The dry runs above had the same fault, so their figures are no guide to a top repaired within the flow's cells.
The round was started again with that change, on 10 threads.
Sizing then used only the flow's cells (150 cells resized), and hold repair, with plain buffers only, added 7,810 new cells in all; the full detailed route converged to no violation (8,158 after the first iteration), and the round's last extraction read::

   ECO after: setup worst slack -306.01 ps, hold worst slack -92.84 ps, setup TNS -15766.97 ps, hold TNS -1296.11 ps

The sign-off command's timing groups and RTL proof on it (``signoff run signoff/pimc_top.toml --only corners,parasitics,slack,clocks,electrical,rtl -j 6``)::

   OPEN  electrical   7 of 13 items passed, 134 s
           fail slew/func/SS: 41 pins over; worst place6750/A 0.8959 ns (at most 0.32), place6185/A 0.6307 ns (at most 0.32)
   OPEN  slack        34 of 42 items passed, 134 s
           fail setup/func/SS: -0.30601 ns (at least 0), u_basis.rotate_b[9]$_DFFE_PP_/QN to u_basis.u_rotate_mult.digit_product[2][26]$_DFF_P_/D; 94 of 6527 endpoints miss, by 15.76 ns in all
           fail hold/func/SS: -0.12285 ns (at least 0), scan_in[49] to u_basis.rotate_b[8]$_DFFE_PP_/SI; 7 of 6477 endpoints miss, by 0.1524 ns in all
           fail setup/func/TT: -0.001413 ns (at least 0), u_core_reset.sync_rst_n$_DFF_PN0_/QN to u_align.clean_tdata[14]$_SDFFE_PN0P_/D; 2 of 6527 endpoints miss
           fail hold/func/FF: -0.098726 ns (at least 0), scan_in[49] to u_basis.rotate_b[8]$_DFFE_PP_/SI; 47 of 6477 endpoints miss, by 1.225 ns in all
   PASS  rtl          7 of 7 items passed, 208 s
   OPEN  clocks       13 of 16 items passed, 306 s
           fail port_skew/func/SS/core_clk: 0.091557 ns (at most 0.052503), u_input.tx_underrun$_SDFF_PN0_/CLK at 0.8258, mean 0.7343; 39 of 111 port registers over

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - run 015, no round
     - run 016, with the round
   * - setup, slow corner
     - −331.4 ps, 158 endpoints
     - −306.0 ps, 94 endpoints
   * - hold, slow and fast corners
     - −117.4 ps on 81, −102.6 ps on 194 endpoints
     - −122.9 ps on 7, −98.7 ps on 47 endpoints
   * - output hold, fast corner
     - −3.6 ps on 12 outputs
     - met
   * - slew and load violators
     - 158 and 7
     - 41 and 0
   * - register clock slew, typical corner
     - 81.8 ps on 2 pins
     - 25.7 ps, met
   * - port-register skew
     - 91.5 ps, 39 of 111
     - 91.6 ps, 39 of 111

The window select's path is gone from the worst; the worst now starts at ``u_basis.rotate_b[9]``, a register at the head of a scan chain, which the tree clocks at 874 ps against 693 ps at the multiplier that it feeds, through five of the round's hold buffers (about 300 ps) that answer its scan input's hold.
The clock repair's buffer on ``clknet_5_18_0_clk_regs`` made that branch later rather than earlier, and the 40 ps hold margin put buffers on paths that the sign-off command would have passed at a smaller one.
The next round would leave that branch as built, repair hold on the scan inputs at their own side, and lower the margin; it was not started, since a round costs about 1 h 15 min and the session's time was spent.
The remaining slew violators are on the core reset's fan-out, whose routed wires the round's ``repair_design`` did not see as slow.
The project's scan simulation passes on the top with its round, 52 of 52 chains (``make scan-sim-pimc_top``, the filter bank's netlist of run 015 given by ``SCAN_NETLIST_pimc_fbank``, 301 s), and its layout check passes (channels 10.00 and 10.37 µm, the PLL keep-out empty, SLVT 5.2%).

On the top of run 015, finished without a round, with this run's configuration:

- ``signoff run`` with ``--only lvs`` (a copy of ``signoff/pimc_top.toml`` pointing at the saved database of run 015) passed, 7 of 7 items, in 3,028 s; run 014's three shorts, one into ``u_slice2``, are gone with the abstracts that block M1 to M6; the top with its round was not put through LVS;
- ``--only rtl`` passed (below), as it did on the top with its round.

The top's DRC was not run: about 30 core-hours for its 308 windows did not fit beside the routes.

Whole sign-off runs of the partitions
-------------------------------------

``signoff run signoff/LEVEL.toml -j N --record`` on the routed databases of run 015 (filter bank at 2 cores, 1 h 36 min; slice at 3 cores).

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - filter bank
   * - verdict
     - SIGNOFF OPEN, 24 checks pass, 1 h 13 min
     - SIGNOFF OPEN, 24 checks pass, 1 h 36 min
   * - lock, design, structure, placement, grid, routing, macros, crossings, sdc, constrained, exceptions, corners, parasitics, electrical, power
     - pass
     - pass
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - pass
     - pass
   * - drc, lvs
     - pass: 0 violations; LVS traces metal and vias to the cells' pins (the kit has no LVS deck)
     - pass: 0 violations (15,842 markers of the stock deck, none counted); LVS as for the slice
   * - size
     - open: 66,395 cells against 66,000
     - pass
   * - slack
     - open: setup −15.0 ps on 15 of 13,267 endpoints; hold +0.9 ps
     - open: hold −17.6 ps on one endpoint (``scan_in[4]``); setup +0.7 ps
   * - clocks
     - open: clock slew 73.2 ps on 35 of 6,509 pins at the typical corner; port-register skew 38.5 ps passes
     - open: clock slew 90.7 ps on 166 of 11,023 pins; port-register skew 42.4 ps passes
   * - ir
     - open: 2.42% VDD, 2.52% VSS against 0.5%
     - open: 1.16% VDD, 1.20% VSS against 0.5%
   * - power
     - 54.5 mW
     - 49.9 mW

Both wrote their figures to ``runs/signoff.csv`` (``--record``); the filter bank's row for setup moved from −0.3 ps (run 014) to +0.7 ps and for hold from +2.5 ps to −17.6 ps, the slice's from −15.6 to −15.0 ps.
Excerpts::

   OPEN  slack        35 of 36 items passed, 1911 s
           fail setup/func/SS: -0.015033 ns (at least 0), u_update.entry_ahead[0][2]$_SDFF_PN0_/QN to u_update.b_difference[0][24]$_DFFE_PP_/D; 15 of 13267 endpoints miss, by 0.07767 ns in all
   SIGNOFF OPEN pimc_slice (not signed off): 24 passed; open: size, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

   OPEN  slack        30 of 36 items passed, 3342 s
           fail hold/func/SS: -0.017602 ns (at least 0), scan_in[4] to u_analysis.g_bank[1].u_buffer.entry[163]$_DFF_P_/SI; 1 of 22312 endpoints miss, by 0.0176 ns in all
   SIGNOFF OPEN pimc_fbank (not signed off): 24 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partitions' ECO rounds, which would buffer the filter bank's scan input and size the slice's 15 endpoints, were not run to their end in this run (the slice's was stopped by the kernel; the filter bank's needs about 28 GB beside the top's route).

The project's clock and layout checks on the same databases (``make clock-report-LEVEL check-layout-LEVEL``) pass:

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - filter bank
   * - insertion delay, slow corner, minimum, mean, maximum
     - 224.3, 269.0, 315.7 ps
     - 330.7, 371.3, 425.1 ps
   * - skew between registers, slow and fast
     - 91.4 and 49.6 ps
     - 94.4 and 52.8 ps
   * - utilization as built, SLVT share
     - 55.8%, 18.9%
     - 56.2%, 9.3%

The top's RTL proof
-------------------

Run 014's proof found 58 registers of ``u_basis.u_scale_mult.digit_product[1]`` that differ from the RTL, and 19 registers ``digit_product[0][21]`` to ``[0][39]`` that only the netlist has, although ``digit_product`` is eight words of 21 bits in the RTL.
Synthesis had mapped the array (written in the RTL's first stage and read only at constant indices) as a memory and widened it; Yosys with ``read_slang`` on ``pimc_top_mult`` alone, with the same parameters, prints::

   Widening base width of memory digit_product in module pimc_top_mult by factor 8.

In the top's netlist the flops are named by two 84-bit words (``digit_product[0][0]`` to ``[1][83]``), so the proof, which pairs registers by name, compared each with the wrong RTL register.
The registers are listed under ``[[retimed]]`` in ``signoff/pimc_top.toml``, so that what they feed rests on the random runs; ``signoff run`` with ``--only rtl`` on the routed top of run 015 then passed::

   PASS  rtl          6 of 6 items passed
           note: not a full proof: 23 of 9385 compare points rest on 20000 random cycles (u_basis.keep_mask[0], ...)

A packed array in the RTL, or a synthesis without memory widening, would keep the names; neither was made, since either means a new top.

Project checks
--------------

``make scan-sim-pimc_slice`` and ``make scan-sim-pimc_fbank`` (the filter bank's routed netlist of run 015, saved before its ECO was tried, given by ``SCAN_NETLIST_pimc_fbank``) on the routed netlists::

   SCAN PASS pimc_slice: 8 of 8 chains shift correctly (verilator, 144 s)
   SCAN PASS pimc_fbank: 12 of 12 chains shift correctly (verilator, 156 s)

The clock reports and layout checks of the partitions are in the table above.
Not run in this run: the top's scan simulation, clock report and layout check on a routed top with its ECO round, flat timing across the hierarchy (``make flat-sta``) and the four-state reset simulation (``make xprop-sim``, whose RTL has not changed since run 014).
