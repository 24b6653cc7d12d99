027: the transmit buffer at 31 cycles for 8 samples, and the top laid out again
==============================================================================

The build folder of run 026 was still on this machine; the partitions' RTL, constraints and flow had not changed since run 025 (``git diff 33afa2c`` over their files is empty), so their databases were kept and the checkout's file dates were set back so that the flow did not rebuild them.
Commits: documents ``c737a2a``; transmit buffer ``cf28253``; register groups moved after the top's placement and the ECO rounds' repeaters ``43f5f04``; register groups held through the placement, with this record.

Transmit buffer
---------------

At 952.32 MHz, strobes come at 31 cycles for 8 samples (seven spacings of 4 and one of 3), so the fill at a strobe leaves 2 for one or two strobes from the cadence alone.
The rule of run 026 acted on each strobe's fill by itself: a fill of 3 was cut to 2 and a fill of 1 took nothing.
With the transmit stream 4 cycles ahead, a strobe after a spacing of 3 found three entries and discarded one, and the next found one and took nothing, set ``TX_UNDERRUN`` and gave a basis of 0: two wrong basis samples in every eight.
A cycle model of the buffer, run over every lead from −3 to 8 cycles, every phase of the cadence and several start offsets, showed the same at leads −3, 4 and 8 and a fixed pairing at every other lead.

The buffer now remembers how many strobes in a row found more than two entries (up to two) and whether the last one found fewer.
The third strobe in a row above two discards down to two, and a strobe that finds one entry takes it unless the strobe before also found fewer than two or the buffer is not primed.
A take from two or more primes the buffer only when the strobe before found two or more, and reset counts the strobe before the first as one that found fewer: without that, a start on the cadence's short spacing primed the buffer on a fill that the next strobes then corrected, and ``TX_UNDERRUN`` was set in the first strobes.
Realigning at the second strobe in a row above two lost the pairing at a lead of 8 cycles in the cycle model, since there the cadence gives a fill of 3 at two strobes in a row.
The cycle model then gave one pairing at every lead from −3 to 8 at both rates (x[n − 2] for −3 to 0, x[n − 1] for 1 to 4, x[n] for 5 to 8), no discard and no ``TX_UNDERRUN`` once the pairing had formed, and the pairing back by the third strobe after a missing, extra, late or dropped sample, a gap or an overrun at 3 or 4 cycles per strobe, and by the eighth at 31 cycles per 8 (worst: an extra sample at a lead of 8, seven strobes off).

.. list-table::
   :header-rows: 1

   * - test
     - previous buffer (``ff9a95a``)
     - this buffer
   * - ``test_tx_pairing_at_fixed_lead`` (model, 27 cases)
     - fails at 31 per 8 for leads −3, 4 and 8
     - passes
   * - ``test_tx_pairing_after_disturbance_at_cadence`` (model, 8 cases)
     - fails at 31 per 8 (through leads −3, 4 and 8)
     - passes
   * - ``test=cadence`` (``make bench-run``)
     - ``BENCH FAIL``, 117 errors: 113 output errors from ``output 101: expected 0x00550118 at cycle 2433, seen 0x00550119`` and 4 ``STATUS`` reads of 0x2
     - ``BENCH PASS``, 512 of 512 outputs

``test_transmit_buffer_rules`` was reworked to the new table; ``test_tx_pairing_after_disturbance`` (three cycles per strobe) passes unchanged.
The cases ``gap``, ``errors`` and ``pairing`` were regenerated; ``python3 -m pytest -q model`` gives 66 passed and 2 skipped (the long runs), ``gen_cases.py --check`` matches all 15 cases, and ``make bench-run`` (``reset_phase``, ``pairing``, ``cadence``) and ``make check-reset-cones`` pass.
Against the regenerated ``pairing`` case, the buffer of ``33afa2c`` now gives 996 errors (994 output errors and two ``STATUS`` reads).

Documents
---------

The interface's row "APB access and a core reset" and the specification's sentence on the clearing edge now speak of an access that the core side answered before the reset, which keeps that answer; a ``WIN_I`` read decided before the reset but answered after it completes with ``PSLVERR`` and read data 0, as the same row says of an access found open when the reset ends.
The latency row of ``CTRL.ADAPT``, ``LAMBDA_SHIFT``, ``P_INIT`` and ``UPD_FLOOR`` ends at the slices' port registers, as the specification's table has it.

The top's placement
-------------------

The top was laid out from the changed RTL against the slice's routed views and the filter bank's clock-tree views.
The first placement read −52.5 ps at placement and −134.9 ps at global route after the flow's sizing there (``make GRT_PROBE_STAGE=5_1_grt grt-probe-pimc_top``)::

   u_basis.table_second[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1750.80 1885.75 -134.95 (VIOLATED)
   u_basis.table_first[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1751.14 1884.85 -133.71 (VIOLATED)

The path from ``u_basis.step[5]`` at (41, 122) to ``table_second[11]`` at (45, 124) ran three times between the west strip and (230, 50), south-east of the filter bank, through 45 to 52 fF wires (``wire6263`` 231 ps).
The NCO accumulator (``u_input.phase``) stood at (239 to 249, 47 to 60), beside the register file that holds ``NCO_FREQ``, and ``strobe_phase``, ``phase_hold[6:0]`` and about half of the quarter-wave table's decode stood with it, while ``phase_hold[9:7]``, the table's registers and the rest of the basis generator stood in the west strip.

``flow/register_groups.tcl``, in the global placement's hook after the stage moves, moves named register groups, with the logic of their fan-in and fan-out up to other registers, to the median of an anchor group's registers.
Four placements were judged at the placement check:

.. list-table::
   :header-rows: 1

   * - placement
     - setup at placement
     - worst path
   * - no moves
     - −52.5 ps (−134.9 ps at global route)
     - ``phase_hold[1]`` to ``table_second[0]``, the decode split across the die
   * - accumulator, ``strobe_phase``, ``strobe_shift`` and ``phase_hold`` with their fan-in, to the table's registers
     - −111.5 ps
     - ``u_regs.nco_freq[11]`` to ``u_input.phase[31]``: the 200 µm moved onto the adder's ``NCO_FREQ`` inputs
   * - ``strobe_phase``, ``strobe_shift`` and ``phase_hold`` with their fan-in, to the table's registers
     - −48.1 ps
     - ``step[5]`` to ``table_second[3]``: the decode, a cluster held by its own nets, stayed south-east, which the stray-cell pass (single cells) does not move
   * - the same with their fan-out (1,314 cells of the decode)
     - −12.4 ps
     - ``table_first[0]`` to ``cosine[14]``, within the west strip

The fan-out walk then also expanded the cells already seen in the fan-in, since a register's hold path runs through both (1,351 cells of the decode): placement check −17.0 ps (``step[5]`` to ``table_second[6]`` through one inverter of ``step[5]`` that stayed south-east, 41 fF), then the clock tree, and at global route −209.3 ps before and +0.4 ps after the flow's sizing (172 cells resized), with no overflow.
That inverter feeds only the decode; a further pass that also moves the cells feeding only a moved group (tried on the first placement's database, 108 such cells) was not run through a placement, for want of time.

The top's detailed route
------------------------

``make NUM_CORES=14 droute-pimc_top`` on that placement (the filter bank's route stopped, see below) did not converge::

   [INFO DRT-0199]   Number of violations = 21031.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 15004.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 15072.     (iteration 2)

and its third iteration stood at 10% for 18 minutes, so it was stopped after 68 minutes; run 026's top had routed with no violation in 62 minutes at 6 threads.
The moved cells had been set on one point and the detailed placement legalized them outward from it: the 10 µm bin at (30, 120) µm held cells at a density of 0.89, against at most 0.70 in every other bin of the top, and the router's workers there made no progress.

Two ways of spreading them were tried:

- an incremental global placement after the moves. With every cell placed the placer skips its incremental mode (``GPL-0156``); with the moved cells unplaced it ran from the current placement and diverged (overflow 0.47 to 0.57 over 2,000 iterations, density penalty 3.6e28), and was stopped.
- holding the three register groups at the table registers' median through the global placement (``flow/register_anchors.tcl``, ``PRE_GLOBAL_PLACE_TCL``, ``REGISTER_ANCHORS`` at (37.8, 124.8) µm, released in the placement's hook), so that the placer builds the decode round them. ``REGISTER_GROUPS`` is no longer set. The placement check read +9.6 ps (``u_input.rx_valid_q`` to ``strobe_phase[9]``) with the densest 10 µm bin at 0.65.

The clock tree followed, and at global route the flow's sizing took setup from −92.3 ps (12 endpoints, ``u_input.strobe_phase``) to +2.4 ps, with no overflow (``make -o views-pimc_slice -o views-pimc_fbank NUM_CORES=14 grt-pimc_top``).

.. list-table:: the top from the current RTL, run 027
   :header-rows: 1

   * - placement
     - placement check
     - densest 10 µm bin
     - global route, before and after sizing
     - detailed route
   * - as the placer left it
     - −52.5 ps
     - 0.70
     - −170.2 ps, −134.9 ps
     - not run
   * - groups moved after the placement with fan-in and fan-out (``43f5f04``)
     - −17.0 ps
     - 0.89
     - −209.3 ps, +0.4 ps
     - 15,072 violations after three iterations, stopped
   * - groups held through the placement
     - +9.6 ps
     - 0.65
     - −92.3 ps, +2.4 ps
     - no violation in 35 minutes at 14 threads; setup +18.4 ps, hold −11.0 ps before an ECO round

.. image:: ../doc/images/pimc_top_placed_027.png

The top held through its placement, at global route (``scripts/layout_picture.py``): the basis generator and the input stage in the west strip by the stream ports, the register file and the channel-mouth stages south of the filter bank, and a small group by the east ports.

``make NUM_CORES=14 droute-pimc_top`` routed this placement with no violation in 35 minutes 32 seconds (14.9 GB)::

   [INFO DRT-0199]   Number of violations = 6851.     (iterations 0 to 7: 6851, 738, 438, 33, 6, 6, 5, 0)

``make ECO_ROUNDS=1 ECO_DRY_RUN=1 NUM_CORES=14 eco-pimc_top`` read the routed database's extracted slack ahead of the round, against the slice's routed and the filter bank's clock-tree views, and stopped after the round's repairs, before its route::

   ECO round 1, before: setup worst slack 18.44 ps, hold worst slack -11.00 ps, setup TNS 0.00 ps, hold TNS -27.11 ps
   ECO round 1: 2099 new cells, 2111 new or changed cells, wires taken off 4154 nets (2055 had wires)
   ECO round 1, dry run, changed nets unrouted: setup worst slack 19.75 ps, hold worst slack 20.00 ps, setup TNS 0.00 ps, hold TNS 0.00 ps

Run 026's top read −87.7 ps and −10.3 ps at the same point.
The round's repair_design still adds about 2,100 buffers, now BUFx4 or stronger; whether they hold at the routed parasitics is what the round's route and the sign-off run will show.

Not run on the top of the current RTL: its ECO rounds (with the x4 repeaters and the second round's sizing) to their route, its finishing steps and GDS, its sign-off run, flat timing, the clock report and the port-register skew of run 026's east reset stage, which the ECO round's clock repair or the placement may change.
The top's last sign-off run stays that of run 026, on a layout of the RTL before this change.

The filter bank's detailed route
--------------------------------

``make -o route-pimc_slice NUM_CORES=8 closed-pimc_fbank`` started from the kept global route.
Beside the top's placements it took 67 minutes for its iteration 0 (24,281 violations) and 65 minutes for half of iteration 1, against about two and a half hours for the whole route in run 025, so it could not have ended in time for the top's sign-off and was stopped; the filter bank stays at its global route, and the top again has only its clock-tree views and no layout of it.
