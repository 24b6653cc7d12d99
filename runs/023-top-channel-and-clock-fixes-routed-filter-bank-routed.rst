023: the top's west channel and reset-stage clocks mended at their causes, the top routed in detail, the filter bank routed and signed off
======================================================================================================================================

The build folder of run 022 was still on the machine.
Commits: the top's channel, tie-cell and clock-chain changes ``5394da8``; the hold ECO's selection and the filter bank's cap ``7579e35``.

The filter bank's detailed route
--------------------------------

An edit of ``flow/pre_grt.tcl`` after the filter bank's global route (the top's layer adjustments, inactive at the filter bank) made that global route look stale to the flow; its files were given new dates in their order, since their inputs' content had not changed for the filter bank.
``make NUM_CORES=7 views-pimc_fbank`` then routed it in detail with no violation::

   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 2:10:07[h:]min:sec. CPU time: user 50428.50 sys 540.45 (652%). Peak memory: 24168548KB.

and the flow's finishing steps ran.
The hold ECO that follows (``flow/hold_eco.tcl``) read setup +8.53 ps and hold −28.15 ps on the final parasitics, and stopped twice on its cap of endpoints (20, then 40: it lists at most one more than the cap).
With the cap at 400 it found 47 endpoints below zero, all scan inputs of the analysis and synthesis buffers, and chose one delay cell for each (HB1 to HB4 in RVT; each endpoint at 10 ps of hold or more, setup at 780 ps or more)::

   hold_eco: holdeco_114807 (HB4xp67_ASAP7_75t_R) ahead of u_analysis.g_bank[0].u_buffer.entry[280]$_DFF_P_/SI: hold -28.15 -> 11.80 ps, setup 919.48 -> 821.70 ps

Its detailed route then stopped at pin access on a neighbour's pin that the ECO had not touched::

   [ERROR DRT-1231] Pin u_analysis.g_bank\[1\].u_buffer.odd\[0\]\[39\]$_DFF_P_/SE does not have access point

The script now also takes the wires off the nets of every cell within a site and a row of a new cell; that change has not run yet.
The filter bank's sign-off below is of the routed database without the hold ECO and without threshold swaps.

The filter bank's sign-off
--------------------------

``signoff run signoff/pimc_fbank.toml -j 8 --record --out build/signoff/pimc_fbank`` took 25 minutes::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_polyphase.basis_sum[19]$_DFF_P_/SI 0.3337 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed
         fail output_setup/func/SS: -0.028622 ns (at least 0), fwd_rx[16]$_DFF_P_/QN to fwd_rx[16]; 1 of 459 endpoints miss
         fail hold/func/SS: -0.012427 ns (at least 0), rep0_data[22] to rep_data[22]$_DFF_P_/D; 11 of 22312 endpoints miss
         fail hold/func/FF: -0.028016 ns (at least 0), u_analysis.g_bank[0].u_buffer.entry[238]$_DFF_P_/QN to u_analysis.g_bank[0].u_buffer.entry[282]$_DFF_P_/SI; 68 of 22312 endpoints miss
   OPEN  clocks       5 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.075224 ns (at most 0.052503), u_analysis.g_bank[0].u_buffer.entry[281]$_DFF_P_/CLK at 0.4241, mean 0.3489; 1 of 721 port registers over
         fail slew/func/TT: 156.74 ps (at most 60), u_synthesis.u_buffer.entry[648]$_DFF_P_/CLK; 218 of 11023 pins over
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row pimc_fbank:ir: remove the row
   SIGNOFF FAIL pimc_fbank (not signed off): 24 passed; failed: ir, slack, electrical; open: clocks

The RAM straps took the filter bank's drop to 1.08% (7.55 mV) against its 1.2% share, and ``pimc_fbank:ir`` is off the pending list.
LVS, equivalence, crossings, routing, power and the bench pass.
The hold misses are the ones the hold ECO was to mend (its endpoints, in the flow's timing, are the scan inputs above) plus 11 stream inputs at the slow corner (``rep0_data`` into ``rep_data``, −12.4 ps), which the ECO's list did not hold.

The clock slew is worse than before the cluster settings: 156.7 ps on 218 pins against 90.7 ps on 166 (run 021), and one port register now lies 75 ps after the port registers' mean.
In the slice the same settings gave 83.4 ps on 48 pins against 76.7 ps on 35 (run 022).
Leaf clusters of 12 within 25 µm and clock gates moved to their registers are the second attempt at the partitions' clock slew, and it missed at both partitions; a third attempt starts from the builder's default clusters and works at the slow leaves' cause (the slice's RAM-side leaves, the filter bank's synthesis-buffer branches), which this run did not read.

.. list-table:: the filter bank at sign-off
   :header-rows: 1

   * - figure
     - run 021
     - run 023
   * - setup, slow corner
     - +7.4 ps
     - −28.6 ps on one output (``fwd_rx[16]``)
   * - hold
     - +3.8 ps
     - −28.0 ps at FF on 68 endpoints, −12.4 ps at SS on 11 (no hold ECO)
   * - IR drop
     - 1.20% (VSS)
     - 1.08% (limit 1.2%)
   * - clock slew, typical corner
     - 90.7 ps on 166 pins
     - 156.7 ps on 218 pins

The top: the west channel
-------------------------

Run 022's last global route of the top read 1.75 ns edges at the west mouth stage's read-data registers.
Its route guides showed why: slice 0's read data (``partition_out_174``, 162 µm from the slice's pin to the mouth register) ran north up the west channel, over the filter bank's north end, down the east channel and back along the south strip, 520 µm of route (89.6 fF, 581 ps of wire).
Counted across the west channel at y = 150 µm, 422 nets crossed, 233 of them with both ends inside the channel, and the channel between y = 80 and 200 µm held 2,560 of the top's logic cells (``_`` names from synthesis) and 600 buffers, against none in the east channel, which a soft blockage keeps free.
Slice 0's window and configuration pins stand 2 to 82 µm above its south edge, so its whole bus runs up the west channel from the mouth at the filter bank's south end to y = 246 µm, through that logic.

Widening the channels to 12 µm would move the slices off the M7 landings that their cut supply pins were made for (10.8 µm pitch) and rebuild both partitions, so the logic was moved instead: a soft blockage now covers the west channel from the filter bank's south end to 84 µm above slice 0's south edge (``west_bus`` in ``flow/floorplan.toml``), and the rows stay open to buffers and to the mouth and reset stages, which are set in place after global placement.
The same global route showed a tie cell of ``u_reset_east`` 225 µm from its register (1.29 ns edge on the set input): the stage's register had been moved after global placement, and its tie cell had not.
``flow/stage_regions.tcl`` now moves each tie cell whose loads are all stage registers beside them (8 tie cells).

Placed again from the floorplan and routed globally, the top read setup −393.99 ps after sizing at global route, on ``u_regs.ack_rdata[25]`` from ``u_mouth_east.win_rdata[71]``, with the launching register's clock at 1,166 ps against 718.5 ps at the capturing one::

   clkbuf_3_7_0_clk_branch_south_0/Y (BUFx12_ASAP7_75t_L)   64.8 fF            688.4
   max_length9228/A (BUFx16f_ASAP7_75t_SL)                   944.8 ps  314.7  1003.1
   clkbuf_leaf_24_clk_branch_south_0/Y (BUFx8_ASAP7_75t_L)            56.3  1165.5
   u_mouth_east.win_rdata[71]$_DFF_P_/CLK                                    1166.0

The reset stages beside the slices' ``rst_n`` pins, 190 µm up the channels, belonged to the south group, whose tree the builder grows from the root; one of its branches ran to ``u_reset_slice2`` round the filter bank (919.5 ps edge at its clock pin), and the east mouth's leaf hung on it.
Each reset stage at a partition pin now has a chain of its own beside its partition's (``flow/clock_trunk.tcl``, from the ``pin:`` areas of ``STAGE_REGIONS``), balanced with the other groups::

   clock trunk: round 3, target 764.6, mean latency west 754.9, east 774.9, south 754.9, u_slice0 767.0, u_slice1 750.1, u_slice2 762.1, u_slice3 772.4, u_fbank 752.3, stage_fbank 769.5, stage_slice0 766.0, stage_slice1 754.2, stage_slice2 764.9, stage_slice3 771.2
   clock trunk: every group within 15 of 764.6

The south group's first mean latency fell from 613.6 to 473.0 ps once the stages had left it.

.. list-table:: the top at global route, slow corner, propagated clocks, partitions' views as in run 022 (slice routed, filter bank at its clock tree)
   :header-rows: 1

   * - attempt
     - setup after sizing
     - endpoints
     - pins over 320 ps
     - nets across the west channel at y = 150 µm
   * - run 022, last
     - −122.3 ps (probe −128.4)
     - 19
     - 96
     - 422
   * - west channel blocked along slice 0's bus, tie cells moved
     - −394.0 ps (east mouth clocked 410 ps late)
     - 18
     - 23
     - 322
   * - and the pin reset stages on chains of their own
     - −69.3 ps (probe −69.3, TNS −403.1)
     - 10
     - 20
     -

The worst path left at global route is a 30-gate path of the basis generator (``u_basis.square_digit[1][5]`` to ``u_basis.square_first[30]``, 1,012 ps of data) whose launching register is clocked 128 ps after the capturing one inside the west group (70 ps of it common).
The setup figure was 40 ps beyond the 30 ps at which a detailed route was to start; the top was routed anyway, because the cause is the tree builder's skew inside one group, which the global route cannot show better, and because the kit's experience puts setup 20 to 45 ps better after detailed routing.
``make NUM_CORES=7 droute-pimc_top`` converged with no violation in 51 minutes (12.6 GB).
On the routed database, extracted by the flow (``openroad`` with the platform's RCX rules, both corners in one session, before any ECO round)::

   worst slack max 48.8
   tns max 0.0
   worst slack min -113.7
   u_mouth_west.win_rdata[49]$_DFF_P_/SI   -113.67 (VIOLATED)   scan input of the west mouth
   u_slice3/scan_in[0] (pimc_slice)          -91.78 (VIOLATED)
   u_fbank/smp_rx[1] (pimc_fbank)            -58.82 (VIOLATED)

with no pin over the slew or load limits.
Setup meets on the routed top before any ECO round; hold is left to the ECO rounds, which repair it against the partitions' routed views.

The top's ECO rounds were started against the filter bank's views written from this routed database (``make -o closed-pimc_fbank views-pimc_fbank``, then ``make -o views-pimc_slice -o views-pimc_fbank final-pimc_top``).
The flow saw the new views as newer than the top's floorplan and began the top again from its floorplan; that run was stopped in its placement's repair, 20 minutes in.
The top's floorplan and first placement files in the build folder are therefore from that stopped run, and the routed top of this run (clock tree, global route and detailed route) is kept aside with its guides (``/var/cache/pimc/keep/top_run023_routed``, outside the repository).
No ECO round ran on it.

Pictures
--------

``scripts/layout_picture.py`` drew ``doc/images/pimc_top_routed.png`` from the top's detailed route of this run (before any ECO round; the west channel holds only buffers and stages along slice 0's bus) and ``doc/images/pimc_fbank_routed.png`` from the filter bank's routed database; ``scripts/clock_picture.py`` drew ``doc/images/pimc_top_clock_trunk.png`` from the top's global route, with the five new chains to the pin reset stages (the picture gives them one colour).
Run 022's clock-trunk picture was replaced by this one.

Not run in this run
-------------------

- The slice's hold ECO (``HOLD_ECO_SELECT = 6``, one delay cell ahead of each endpoint under 6 ps of hold in the flow's timing: the history RAM's write data at −2.06 ps and five more RAM inputs between 0.4 and 5.2 ps): the configuration and the ``closed-pimc_slice`` order are committed, the ECO has not run, and the slice's figures are run 022's.
- The filter bank's hold ECO with the neighbours' wires taken off (written, not run), its threshold swaps, and its views from the closed database.
- The partitions' clock slew: no further attempt in this run.
- The top's sign-off, flat timing, the top's clock report, scan shift and four-state simulation on the new structure; ECO revision rounds.
