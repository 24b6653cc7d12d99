015: every level rebuilt; top placement kept off the filter bank's east side
===========================================================================

The build folder of runs 012 to 014 was lost with its machine, so every level was built again from a clean checkout, partitions at 7 threads a level and the top at 4 (``make -j2 cts-pimc_slice cts-pimc_fbank``, ``make views-LEVEL VIEW_SOURCE=4_cts``, ``make route-pimc_slice route-pimc_fbank``, ``make grt-pimc_top``).
Synthesis of the frozen RTL gave the netlists of run 009 again.

Changes ahead of the run
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - answer to
   * - repair aims 15% below the slew limit and 10% below the load limit (``SLEW_MARGIN``, ``CAP_MARGIN``), and the flow alone limits clock slew to 50 ps
     - signal slew up to 0.349 ns and clock slew up to 86.7 ps in the partitions (run 014)
   * - each partition view blocks M1 to M6 over the whole die, before and after routing (``flow/views.tcl``)
     - the slice's clock-tree abstract differed from the routed one on all 12 obstruction layers, and the top's LVS found shorts into a slice (run 014)
   * - placement blockages over the channels east of the filter bank (``blocked_channels`` in ``flow/floorplan.toml``), with the rows under them taken out
     - nets of the basis generator round the filter bank's south end, up to 475 ps each (run 013)
   * - stream pins of the top gathered round the channel between slices 0 and 1 on the west face and below the alignment macro on the east face (``pin_span``), and a placement density of 0.65
     - the strips' logic spread along the whole face
   * - one ECO round at the top
     - setup and hold of the routed top, repaired against the routed partitions' views

Partitions
----------

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - filter bank
   * - clock tree and repair
     - 3,335 hold buffers, 6 min 36 s
     - 2,671 hold buffers, 6 min 17 s
   * - global route and repair
     - setup +0.006 ps, 75 hold buffers, 18 min 3 s
     - setup +0.53 ps, 384 hold buffers
   * - detailed route
     - 0 violations after 7 iterations (20,853, 3,031, 1,985, 50, 8, 8, 0), 2 h 21 min, peak 23.8 GB
     - 0 violations after 7 iterations (19,426, 2,156, 1,297, 31, 1, 0, 0), 3 h 2 min, peak 23.7 GB

The slice's detailed route took nearly twice as long as in run 012 (75 minutes), because it shared the machine with the filter bank's global route, the top's placements and a CI trial.
The slice was finished without its ECO round, so that the round's detailed route (about 25 GB) would not overlap the filter bank's (24 GB); ``make eco-pimc_slice`` runs it afterwards.

The finished slice read in OpenSTA with its extracted parasitics at both corners and the flow's constraints::

   worst slack max -15.03
   worst slack min 0.94
   tns max -77.67

with no slew or load violator (run 014 had 19 slew violators on the same endpoints), so the repair margins answered the slice's slew misses, and setup is where run 012 left it.

The sign-off command's timing groups on the rebuilt slice (``signoff run signoff/pimc_slice.toml --only corners,parasitics,slack,clocks,electrical``; the whole run was stopped after 18 minutes, when the machine's memory ran short beside two detailed routes)::

   OPEN  slack        35 of 36 items passed, 1189 s
           fail setup/func/SS: -0.015033 ns (at least 0), u_update.entry_ahead[0][2]$_SDFF_PN0_/QN to u_update.b_difference[0][24]$_DFFE_PP_/D; 15 of 13267 endpoints miss
   OPEN  clocks       8 of 10 items passed, 1963 s
           fail slew/func/TT: 73.151 ps (at most 60), u_update.u_recip.r_sum_q[15]$_DFF_P_/CLK; 35 of 6509 pins over
   FAIL  electrical   13 of 14 items passed, 1182 s
           fail pending/*: nothing fails under the pending row pimc_slice:electrical: remove the row

The signal slew and load misses are gone, and the row was taken off the pending list.
The clock slew is as in run 014: the flow-only limit of 50 ps on clock paths did not reach the tree builder, which sizes its leaf buffers by its own rules.

Top placement
-------------

Four placements of the top were made on the partitions' clock-tree views before one was kept.
Each was read from its picture (``scripts/layout_picture.py``) and from the worst path's cell locations after the placement's repair, at ideal clocks.

.. list-table::
   :header-rows: 1

   * - blocked channels
     - result
   * - east of the filter bank
     - detailed placement stopped on the 1,853 end caps that the tap stage had put in the blocked rows (``DPL-0004``); the rows under a blockage are now taken out (``split_rows_at``)
   * - all four beside the partitions
     - global placement left 3,670 of 33,981 cells off the rows, most of them over the partitions' edges, pulled by partition pins in the blocked channels; detailed placement searched for 20 minutes (a stack sample showed ``dpl::Opendp::diamondSearch``) and was stopped
   * - east of the filter bank, pins gathered
     - 698 cells off the rows, placed in 3 minutes; setup −113.0 ps after the placement's repair, on a path of ``u_basis.u_rotate_mult`` whose cells stood at x = 184 µm (west of the filter bank) and x = 276 to 387 µm (the channel between slices 2 and 3), so that the straight line of the estimate crossed the filter bank again
   * - east of the filter bank and between slices 2 and 3, pins gathered
     - 805 cells off the rows; setup +0.2 ps after the placement's repair; routed as variant A below
   * - all four, soft (global placement only), scan chains ordered west of the east column first
     - the west strip's logic spread over the strip's whole height, 2,131 cells off the rows, setup −1,466 ps after the placement's repair; stopped
   * - east of the filter bank and between slices 2 and 3, soft; APB and scan pins under the gap south of the filter bank; scan chains in columns
     - setup +0.01 ps after the placement's repair; routed as variant C below

In the kept placement the top's logic stands in four groups: the input stage and basis generator round the mouth of the channel between slices 0 and 1 and along the channel west of the filter bank, the register file south of the filter bank, and the alignment logic in the east strip below the alignment macro.
Nothing of the top stands east of the filter bank except in the east strip, which is reached from the rest only round the filter bank's south end, as the estimate draws it.

Variants A and C at global route
--------------------------------

Both were routed globally with no overflow and read at the slow corner on global-route parasitics with propagated clocks (the flow's own constraints, scan enable free).

.. list-table::
   :header-rows: 1

   * - figure
     - A: hard blockages
     - C: soft blockages, pins and chains
   * - setup WNS, TNS
     - −931.3 ps, −120,277 ps
     - −521.1 ps, −32,958 ps
   * - worst functional setup path
     - −751.4 ps, ``u_regs.u_req_sync.sync_out`` to ``u_regs.ack_rdata[16]``
     - −521.1 ps, ``u_regs.window_slice[0]`` to ``u_regs.stage_q[16]``
   * - hold WNS
     - −214.3 ps
     - −68.4 ps
   * - slew and load violators
     - 450
     - 160
   * - wire usage
     - 7.44%
     - 5.74%

In A, three faults remained, each read from the worst paths' cell locations:

- the legalizer moved repair buffers out of the hard-blocked east channel to the nearest free rows, which for the filter bank's ``syn_data`` outputs were in the west channel (x = 184 µm), so that those nets went round the filter bank twice (−608 ps);
- the APB pins spread along the whole south face pulled part of the register file under slice 3 into the east strip, and only the channel between slices 2 and 3 joins the east strip to the rest (−751 ps);
- the scan chains ran in rows across the whole core, so each row's chain crossed between the west and the east of the filter bank (−931 ps on a shift path, slews up to 2.7 ns).

C answers each: soft blockages, the south pins between x = 180 and 272 µm (``pin_span.south``), and chains that run north and south in columns of 4.32 µm (``SCAN_ORDER = columns``), so that they cross a partition only on M7.
A's detailed route was stopped and C was routed.

Variant C routed
----------------

Variant C was built in a second checkout of the same revision with a build folder of its own, which took the partitions' views from the first, and with ``ECO_ROUNDS`` set to 0 for the route stage so that the round could wait for the filter bank's routed views.

The top's detailed route (4 threads, on the slice's routed views and the filter bank's clock-tree views) converged in 5 iterations with no violation, in 1 h 49 min at a peak of 10.2 GB::

   7642. 754. 419. 28. 0.

A quick read in OpenSTA on the routed database (``extract_parasitics`` in the flow's session, the flow's constraints with the scan enable free) gave +69.0 ps of setup, −42.7 ps of hold and no slew violator.
The sign-off command disagrees (below) by 400 ps on the register file's window read and finds 158 slew violators, so that read is not a result; its cause was not looked into.

The top was finished without its ECO round (fill, final report and the GDS with both partitions' routed GDS), because the round's detailed route would not have ended in the time left for this run, and the sign-off command's timing groups and the ``macros`` check were run on it (``signoff run signoff/pimc_top.toml --only corners,parasitics,slack,clocks,electrical,macros``)::

   OPEN  slack        32 of 42 items passed
           fail setup/func/SS: -0.33136 ns (at least 0), u_regs.window_slice[0]$_DFFE_PP_/QN to u_regs.stage_q[20]$_SDFFE_PN0P_/D; 158 of 6527 endpoints miss, by 18.44 ns in all
           fail hold/func/SS: -0.11735 ns (at least 0), scan_in[49] to u_basis.rotate_b[8]$_DFFE_PP_/SI; 81 of 6477 endpoints miss, by 3.416 ns in all
           fail output_hold/func/FF: -0.00361 ns (at least 0), u_align.clean_tdata[19]$_SDFFE_PN0P_/QN to clean_tdata[19]; 12 of 119 endpoints miss
   OPEN  electrical   1 of 13 items passed
           fail slew/func/SS: 158 pins over; worst place6185/A 0.9349 ns (at most 0.32), _38199_/A 0.847 ns (at most 0.32)
           fail capacitance/func/SS: 7 pins over; worst place6410/Y 112.3 fF (at most 92.16), place6415/Y 107.5 fF (at most 92.16)
   FAIL  macros       15 of 16 items passed
           fail pending/*: nothing fails under the pending row pimc_top:macros: remove the row

.. list-table::
   :header-rows: 1

   * - sign-off figure, top
     - run 013/014
     - run 015
   * - setup, slow corner
     - −940.7 ps
     - −331.4 ps (158 endpoints)
   * - hold, slow corner
     - −337.9 ps
     - −117.4 ps (81 endpoints)
   * - slew violators, slow corner
     - 533 (up to 1.61 ns)
     - 158 (up to 0.935 ns)
   * - load violators
     - 41 (up to 121 fF)
     - 7 (up to 112.3 fF)
   * - port-register skew, slow corner
     - 181.9 ps on all 112 port registers
     - 91.5 ps on 39 of 111
   * - clock slew, typical corner
     - 150.9 ps on 2 pins
     - 81.8 ps on 2 of 2,703 pins
   * - ``macros``
     - the slice's abstract differed in 12 obstruction layers
     - passes

The worst setup paths are the register file's window read, whose select ``u_regs.window_slice`` fans out to the four slices' captured window words, and the hold misses are mostly on paths from ``scan_in`` ports to scan inputs, which the ECO round's hold repair is for.
The ``macros`` row was taken off the pending list.

Filter bank
-----------

Finished without an ECO round and read by the sign-off command's timing groups (``--only corners,parasitics,slack,clocks,electrical``)::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row pimc_fbank:electrical: remove the row
   OPEN  slack        30 of 36 items passed
           fail hold/func/SS: -0.017602 ns (at least 0), scan_in[4] to u_analysis.g_bank[1].u_buffer.entry[163]$_DFF_P_/SI; 1 of 22312 endpoints miss

   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 90.663 ps (at most 60), u_synthesis.u_buffer.entry[824]$_DFF_P_/CLK; 166 of 11023 pins over

Setup is met by 0.7 ps (run 012: −0.3 ps), the slew misses are gone and the row was taken off the pending list, port-register skew passes (run 014: 55.0 ps), one scan input misses hold by 17.6 ps, and clock slew is 90.7 ps on 166 pins (run 014: 86.7 ps on 223).
Its routed abstract has the size of its clock-tree abstract (117,626 bytes), and the top's ``macros`` check passes on both.

Not run on the rebuilt levels
-----------------------------

The whole sign-off runs (``drc``, ``lvs``, ``ir``, ``rtl``, ``power`` and the rest), the ECO rounds of the slice and the top, the flat timing, the clock reports and the scan simulation were not run on the databases of this run; their last figures are those of run 014 on the previous databases.
