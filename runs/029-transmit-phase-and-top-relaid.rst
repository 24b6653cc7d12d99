029: the transmit buffer at another transmit phase, and the top laid out again
==============================================================================

The build folder of run 028 was still on this machine; the checkout's file dates were set back so that the flow did not rebuild the partitions.
Commits: the window read's latency in the documents ``f21673d``; the transmit buffer ``5401a5d``; the testbench run ``tx_phase`` ``b78bb39``; this record.

The transmit buffer at another transmit phase
---------------------------------------------

At 952.32 MHz both streams carry 31 cycles for 8 samples, and the place of each stream's short spacing is its source's choice.
With the transmit cadence at another phase than the strobes', the lead of a transmit sample moves between two adjacent values, and the fill at a strobe stays off two for three to seven strobes in a row from the cadence alone, the same in every period of eight strobes.
The buffer of ``384433a`` cut the fill to two at the third strobe in a row above two and refused a fill of one after a strobe below two, so it discarded a sample and underran in every period of eight strobes, with ``TX_UNDERRUN`` set in steady traffic.

A wander of the cadence keeps the fill over any eight strobes in place, while a missing or extra sample moves the whole of it by one.
The buffer now remembers which of the ten strobes before found more than two entries and which of the seven before found fewer.
It realigns (discards one entry) at a strobe above two when more than two was found at six or more of the seven strobes before, or at the two before but at none of the three strobes one period earlier, the latter not within ten strobes of a realignment or an underrun.
It takes a single entry unless one of the seven strobes before found fewer than two, and ``primed`` is set by the eighth take in a row without a realignment.
The pairing by lead of the fixed-lead table, the return by the third strobe at three or four cycles per strobe and by the eighth at 31 cycles per 8 are kept; with the transmit cadence at another phase the pairing is back by the ninth strobe.
The specification's table and sentences, the reference model and ``pimc_top_input`` were changed together.

.. list-table:: the testbench and model runs, before and after
   :header-rows: 1

   * - run
     - buffer of ``384433a``
     - this run
   * - ``test=tx_phase`` (89 combinations of transmit phase and lead)
     - ``BENCH FAIL``, 740 errors (732 output errors, 8 ``STATUS`` reads of 0x2 at leads 0/1 with phases 2 to 5 and 4/5 with phases 3 to 6)
     - ``BENCH PASS``, 8738 outputs
   * - ``test=cadence`` (regenerated)
     - ``BENCH FAIL``, 12 errors
     - ``BENCH PASS``
   * - ``python3 -m pytest -q model``
     - ``test_tx_pairing_at_transmit_phase`` fails at leads 1 and 5, ``test_tx_pairing_after_disturbance_at_phase`` at phases 2 to 6
     - 130 passed, 2 skipped (the long runs)

The first error of ``tx_phase`` on the old buffer::

   ERROR tx_phase: output 233: expected 0xfcddfeac at cycle 2944, seen 0x0012ff24 at cycle 2944

The cases ``cadence`` and ``errors`` were regenerated (the first strobes' outputs and ``STATUS`` reads change with the new priming), and all 16 cases pass through ``make bench-run``; ``make bench-pimc_top`` (lock, design, bench, coverage and mutants of the sign-off command) passes.
``test_transmit_buffer_rules`` tests the new table row by row; 25 breaks of a scratch copy of the model were each caught by one of its rules, and one break (``formed`` set by a take of a single entry) is equivalent to the rule and survived.
``test_tx_pairing_three_cycles_per_strobe`` passes on the old model too and was not seen to fail.

The window read's latency
-------------------------

The interface's outcome row for the weight read port and the specification's latency row for the read of the weight macro now say that a window read also waits while an update of its slice is in cycles 53 to 63 of its slot, as the design does.
No test or run was needed for a change of the documents alone.

The top laid out again
----------------------

The top was laid out from the changed RTL against the slice's routed views and the filter bank's clock-tree views, with the floorplan, the regions and the register anchors of run 027 unchanged (``make -o views-pimc_slice -o views-pimc_fbank NUM_CORES=7 grt-pimc_top``, 35 minutes from synthesis, beside the filter bank's detailed route at 8 threads).
The placement check read −1.0 ps (``u_basis.u_scale_mult.digit_product[0][60]``), and global route ended with no overflow on any layer; the flow's sizing there took setup from −53.0 ps (11 endpoints, ``u_input.strobe_shift[0]``) to +0.2 ps with 30 cells resized and 6 pin swaps.
``make NUM_CORES=7 droute-pimc_top`` routed it with no violation in 60 minutes (12.6 GB)::

   [INFO DRT-0199]   Number of violations = 6787.     (iterations 0 to 4: 6787, 661, 478, 36, 0)

The port-register skew repair now runs in the first two rounds (``ECO_CLOCK_SKEW_ROUNDS = 1 2``), since run 028's first round, without it, had left the east reset stage outside the window, and only one or two rounds fit in a session.

The first ECO round
-------------------

``make ECO_FIRST_ROUND=1 ECO_ROUNDS=1 NUM_CORES=7 eco-pimc_top``, against the same views, with the detailed route of every signal net again::

   ECO round 1, before: setup worst slack -4.80 ps, hold worst slack -8.93 ps, setup TNS -4.80 ps, hold TNS -30.26 ps
   clock ECO: 1 buffers for slow clock edges
   clock ECO: 2 buffers ahead of early port registers
   ECO round 1: 2239 new cells, 2269 new or changed cells, wires taken off 4465 nets (2226 had wires)
   [INFO DRT-0199]   Number of violations = 6620.     (iterations 0 to 9: 6620, 710, 400, 24, 11, 5, 5, 5, 5, 0)
   Elapsed time: 1:00:40[h:]min:sec. CPU time: user 20738.51 sys 834.25 (592%). Peak memory: 13873720KB.

The slew repair put 84 BUFx8 repeaters on the extracted routes of the detailed route, 63 of them halfway down partition-pin nets (the filter bank's window read data and the mouths' ``syn_data_q``) in the gaps beside the filter bank, and sized 29 drivers (the worst load before it, ``u_slice2/scan_en``, 780 ps); repair_timing added 2,137 hold buffers.
The GDS merge then stopped, as expected, on the filter bank's clock-tree views, which have no layout.

Its sign-off run (``signoff run signoff/pimc_top.toml -j 7 --record --out build/signoff/pimc_top``, 29 minutes) gave ``SIGNOFF OPEN``, 23 passed::

   OPEN  electrical   9 of 13 items passed, 115 s
           fail slew/func/SS: 9 pins over; worst u_mouth_west.slice_upd_floor[0]$_DFF_P_/D 0.4056 ns (at most 0.32), u_mouth_east.slice_upd_floor[0]$_DFF_P_/D 0.4009 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 406 s
   OPEN  levels       0 of 1 items passed, 0 s
           error run: macro pimc_fbank: there is no file build/pimc_fbank/views/pimc_fbank.gds

with setup +26.8 ps and hold +17.3 ps (est.), port-register skew 29.5 ps against 52.5 ps and clock slew 40.2 ps against 60 ps; power, IR drop, DRC and LVS could not run for want of the filter bank's layout.
Of the nine slew pins, five are the two mouths' ``slice_upd_floor[0]`` and ``slice_lambda_shift[0]`` and the inverters that drive them (INVx1, 0.401 ns at ``_21275_/Y``), and four are window read data nets at 0.334 to 0.366 ns.
``make check-layout-pimc_top`` passed (SLVT 10.0%, every stage in its region), and ``make clock-report-pimc_top`` passed with core-clock skew 70.4 ps at the slow corner (limit 150 ps) and insertion up to 763.0 ps.

The second ECO round
--------------------

``make ECO_FIRST_ROUND=2 ECO_ROUNDS=2 NUM_CORES=7 eco-pimc_top`` went on from the first round's routed database::

   ECO round 2, before: setup worst slack 26.75 ps, hold worst slack 15.74 ps, setup TNS 0.00 ps, hold TNS 0.00 ps
   clock ECO: 0 buffers ahead of early port registers
   ECO slew repair: 11 repeaters, 5 size changes, 1 drivers left as they were
   ECO round 2: 58 new cells, 63 new or changed cells, wires taken off 125 nets (67 had wires)
   [INFO DRT-0199]   Number of violations = 6819.     (iterations 0 to 7: 6819, 761, 467, 27, 5, 5, 5, 0)
   Elapsed time: 53:32.71[h:]min:sec. CPU time: user 18782.96 sys 805.58 (609%). Peak memory: 13567764KB.

The slew repair sized five inverters from INVx1 to INVx2, among them the two that drive the mouths' ``slice_upd_floor[0]`` and ``slice_lambda_shift[0]``, and put repeaters halfway down eight window read data nets and three other nets with a load over 272 ps; repair_timing added 47 hold buffers.

.. image:: ../doc/images/pimc_top_routed_029.png

The top after its second round (``scripts/layout_picture.py``): the basis generator and input stage in the west strip, the register file and mouth stages south of the filter bank, the round's repeaters in the gaps beside it.

Sign-off of the second round
----------------------------

The whole sign-off run (``signoff run signoff/pimc_top.toml -j 14 --record --out build/signoff/pimc_top``, 31 minutes) first failed its ``electrical`` group on the pending row alone (``fail pending/*: nothing fails under the pending row pimc_top:electrical: remove the row``), since no pin was over the slew limit any more; the row was removed and the run started again::

   PASS  electrical   13 of 13 items passed, 110 s
   PASS  slack        42 of 42 items passed, 110 s
   PASS  clocks       16 of 16 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 706 s
   OPEN  levels       0 of 1 items passed, 0 s
           error run: macro pimc_fbank: there is no file build/pimc_fbank/views/pimc_fbank.gds
   SIGNOFF OPEN pimc_top (not signed off): 24 passed; open: power, ir, drc, lvs, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: the top's sign-off runs (est.: the RAMs' typical-only arcs; against the filter bank's clock-tree views)
   :header-rows: 1

   * - run
     - setup
     - hold
     - signal slew, SS
     - port-register skew
     - clock slew, TT
   * - run 028, third round
     - +20.6 ps
     - +17.2 ps
     - 0.355 ns on 1 pin (**miss**)
     - 35.2 ps
     - 39.0 ps
   * - run 029, first round
     - +26.8 ps
     - +17.3 ps
     - 0.406 ns on 9 pins (**miss**)
     - 29.5 ps
     - 40.2 ps
   * - run 029, second round
     - +9.1 ps
     - +19.5 ps
     - 0.296 ns, none over 0.32 ns
     - 29.6 ps
     - 39.6 ps

The second round's full route cost setup 17.7 ps against the first's; it stays met at every corner.
``make check-layout-pimc_top`` passed on the second round's database (SLVT 10.0%), and ``make clock-report-pimc_top`` passed with core-clock skew 70.7 ps at the slow corner and 54.8 ps at the fast one, so its pending row, stale since run 028, was removed.
``runs/signoff.csv`` holds this run's figures (``--record``).

The top's mutants check passed with 28 of 30 and 15 of 20 and the same seven survivors as run 027, five of them numbered one higher (``tb/README.rst``).

Not run or not met
------------------

- The filter bank's detailed route (``make -o route-pimc_slice NUM_CORES=8 closed-pimc_fbank``) ran the whole session beside the top, at 24,281, 3,783 and 2,932 violations after iterations 0 to 2, and was in its fourth iteration at landing; it was left running. So the top again has no GDS, DRC, LVS, power or IR drop, no timing against the filter bank's routed views, and ``levels`` stays open.
- ``test_tx_pairing_three_cycles_per_strobe`` was not seen to fail on a wrong model.
- Flat timing, the top's scan simulation, the ECO revision of the filter bank and the top, ``make signoff`` as one command, the hand-off views and release 1.0 were not run.
- No script or patch of an ECO or metal change was written for the old layout of the top: its ECO rounds are the flow's own (``flow/eco.tcl``, ``flow/clock_eco.tcl``) and ran again on the new layout.
- CI (``.ci/run``) from a fresh clone of ``35797f8`` with an empty HOME, niced beside the layout runs, passed (rc=0, 135 minutes); the commits after it change documents, ``signoff/pending`` and ``runs/signoff.csv`` only.
