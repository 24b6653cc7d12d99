026: transmit pairing, the APB answer at a core reset, the ECO revision in make signoff, and the top laid out from the changed RTL
===============================================================================================================================

The machine was replaced again before this run, so every level was built from the committed files.
The partitions' RTL and flow did not change; the slice rebuilt to the same figures as in run 025 (its hold ECO read setup −0.42 ps and hold +2.44 ps again).
Commits: transmit buffer ``ff9a95a``; APB answer and reset-cone check ``aeb3d1a``; ECO revision in ``make signoff`` ``b7e1a37``; stray cells at the top ``18fbbae``.

Transmit buffer
---------------

One missing or extra transmit sample, or one dropped receive strobe, left the primed buffer with a fill of 1 or 3 at every later strobe, so the basis paired with the transmit sample of the same strobe or of two strobes back for good.
The table, the model and ``pimc_top_input`` now share one rule: a strobe that finds two entries or more discards down to two and takes the older, and one that finds fewer takes nothing and sets ``TX_UNDERRUN`` if the buffer was primed.
A first version set ``TX_UNDERRUN`` only at a fill of 0, which the new rule never reaches once primed (3,000 random stimuli of the model set it 0 times); the flag now marks any primed strobe that finds fewer than two.

.. list-table::
   :header-rows: 1

   * - test
     - before
     - after
   * - ``test_tx_pairing_after_disturbance`` (model)
     - fails at strobe 43 (took x44 or x42 for x43)
     - passes
   * - ``test=pairing`` (``make bench-run``)
     - ``BENCH FAIL``, 992 output errors from output 484 and two ``STATUS`` reads without ``TX_UNDERRUN``
     - ``BENCH PASS``, 1,900 of 1,900 outputs

The cases ``errors`` and ``gap`` were regenerated (``errors`` reads ``STATUS`` 0x3 where it read 0x1), and they, ``pairing`` and ``reset_phase`` pass on the RTL; the model tests pass (31, two long runs skipped).
``make bench-pimc_top`` passed lock, design, bench (16 of 16), coverage and mutants (28 of 30, 15 of 20, the same survivors), and ``make xprop-sim`` passed.

APB answer at a core reset
--------------------------

``pimc_regs`` qualified ``answer`` with the south stage, which ``rst_n`` clears asynchronously, and ``ack``, ``ack_error`` and ``ack_rdata`` (no reset) all loaded from it, so the stage clearing inside the window of the deciding edge could raise ``ack`` with stale data or error flag.
The error flag and read data are now formed without the stage and follow the pending answer while ``ack`` is low; only ``ack`` is qualified.
``make check-reset-cones`` (``scripts/check_reset_cones.py``, in ``make test``) lists every flop without a reset that loads through an asynchronously cleared stage, and allows only single-flop decisions.
On the RTL before the change::

   allowed: u_regs.ack (1 of 1 bits, through D,EN) at .../pimc_regs.sv:207 from u_reset_south.sync_rst_n
   NOT ALLOWED: u_regs.ack_error (1 of 1 bits, through D,EN,SRST) at .../pimc_regs.sv:215 from u_reset_south.sync_rst_n
   NOT ALLOWED: u_regs.ack_rdata[31:0] (32 of 32 bits, through D,EN) at .../pimc_regs.sv:215 from u_reset_south.sync_rst_n
   pimc_top: FAIL in 3 s

and on the current RTL it passes at every level, with the partitions' own registered reset copies (``reset_n_q`` in the slice, ``reset_n`` in the filter bank, one flop each) allowed.
No timed gate-level simulation of a reset across the deciding edge was run.

ECO revision in make signoff
----------------------------

``make signoff`` now runs, after the base levels and their project checks, ``make eco-rev``, ``signoff run`` on every ``signoff/LEVEL_eco.toml`` and ``make project-checks-eco`` (layout check, clock report and flat timing on the ECO databases).
``scripts/eco_disturbance.py`` judges the SLVT share at the end of each round against 32%, counted as ``scripts/check_layout.py`` counts it; on two copies of the placed slice, the second with 1,688 more SLVT cells, it gave ``FAIL SLVT share at the end: 33.4% (23504 of 70371 standard cells), at most 32%`` (the previous script passed them).
None of these targets ran on a routed database in this run.

The top from the changed RTL
----------------------------

The top was placed and routed against both partitions' clock-tree views (``VIEW_SOURCE=4_cts``, written while the partitions were routed).
Its first global route read setup −110.7 ps on ``u_regs.ack_rdata[30]`` and −106.7 ps on ``u_regs.stage_q[7]`` after sizing::

   u_mouth_east.win_rdata[76]/QN  (269, 69)
   wire5669/Y                      227.8 ps  (406, 95)
   _35316_/Y (OA211x2)             434.5 ps  (272, 62)
   slack (VIOLATED)               -110.7

The window read multiplexer, whose only ends are the east mouth's ``win_rdata`` registers and the register file (both within 30 µm of (265, 60)), stood in the east strip at x = 420 to 472 µm, 200 µm away across slices 2 and 3, held there by its own select buffers (``u_regs.window_slice`` through four ``place*`` buffers).
``flow/stray_cells.tcl``, after the stage moves in the global placement's hook, removes the placement's repair buffers (1,323) and moves every logic cell whose pins on nets of up to 6 pins have their median more than 60 µm away to that median (84 moves); the placement's own repair then buffers again.
Global route of the second placement: setup −98.4 ps before and +0.6 ps after sizing (``u_basis.table_second[0]``), no overflow.
``make NUM_CORES=6 droute-pimc_top`` routed it with no violation in 1 h 02 min (12.6 GB).

The slice rebuilt and signed off
--------------------------------

``make NUM_CORES=7 closed-pimc_slice`` routed the slice with no violation (1 h 50 min beside the top's flow, 55 minutes alone in run 025); its hold ECO found nothing below zero, its threshold ECO swapped the same one cell as in run 025 (``vt_eco: after 1 swaps: setup 11.22 ps, hold 2.44 ps``), and ``make -o closed-pimc_slice views-pimc_slice`` wrote its routed views.
``signoff run signoff/pimc_slice.toml -j 4`` on that build::

   SIGNOFF PASS pimc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The filter bank was taken to its global route (clock-tree views written from it) but not routed: its detailed route takes about two and a half hours at 25 GB, and could not have ended in time for the top's sign-off run.

The top's ECO round and sign-off run
------------------------------------

``make ECO_ROUNDS=1 NUM_CORES=6 eco-pimc_top`` ran one of the configuration's two rounds, against the slice's clock-tree views (the routed ones were written during the round) and the filter bank's; its GDS merge stopped, since the filter bank's view has no layout::

   ECO round 1, before: setup worst slack -87.72 ps, hold worst slack -10.29 ps, setup TNS -591.34 ps, hold TNS -18.19 ps
   ECO round 1, after repair_design (new nets estimated): setup worst slack 21.00 ps, hold worst slack 4.17 ps, setup TNS 0.00 ps, hold TNS 0.00 ps
   ECO round 1: 2156 new cells, 2161 new or changed cells, wires taken off 4223 nets (2067 had wires)

Its full detailed route ended with no violation in 1 h 14 min (13.7 GB).

.. image:: ../doc/images/pimc_top_eco_round.png

The routed top after the round (``scripts/layout_picture.py``): the logic stands in the west strip, south of the filter bank and in one small group in the east strip.

``signoff run signoff/pimc_top.toml -j 8 --out build/signoff/pimc_top`` (20 minutes)::

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.24553 ns (at least 0), u_basis.step[5]$_SDFF_PN0_/QN to u_basis.table_first[13]$_DFFE_PP_/D; 32 of 6941 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 33 pins over; worst wire7407/A 0.6455 ns (at most 0.32)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.056901 ns (at most 0.052503), u_reset_east.sync_rst_n$_DFF_PN0_/CLK at 0.649, mean 0.7059
   ERROR drc, lvs     files.gds: there is no file build/pimc_top/results/asap7/pimc_top/base/6_final.gds
   ERROR power, ir    macro pimc_fbank: there is no file build/pimc_fbank/views/pimc_fbank.gds
   SIGNOFF FAIL pimc_top (not signed off): 21 passed; failed: power, drc, lvs, clocks, record; open: ir, slack, electrical, levels

Lock, design, bench, coverage, mutants, gate simulation, equivalence, crossings, structure, grid, routing, macros and the constraint checks pass; hold is +9.7 ps (est.) and clock slew 31.1 ps.
``record`` fails because the figures differ from the recorded run (hold +9.7 ps against −113.8 ps, cell area, excepted endpoints); the run was not recorded, since it is not a sign-off.

.. list-table:: the top, base revision
   :header-rows: 1

   * - figure
     - run 025 (partial, no ECO round)
     - run 026, at global route
     - run 026, routed, before the round (flow)
     - run 026, after one round (sign-off)
   * - setup, SS
     - −17.5 ps
     - +0.6 ps
     - −87.7 ps
     - −245.5 ps (est.)
   * - hold
     - −14.0 ps (FF)
     -
     - −10.3 ps
     - +9.7 ps (est.)
   * - signal slew
     - 0.551 ns on 61 pins
     -
     -
     - 0.6455 ns on 33 pins
   * - port-register skew, SS
     - 26.7 ps
     -
     -
     - 56.9 ps

The round made setup worse: its ``repair_design``, on estimated parasitics, put BUFx2 buffers on long nets (``wire8460`` drives 49.3 fF with a slew of 0.245 ns on the worst path, ``wire8413`` the same), which the routed nets then slowed, and the same buffers give the slew misses.
The next layout of the top needs the round's wire buffers at x4 drive or more (or its design repair off after routing), the second round of its configuration, the east reset stage's clock moved toward the mean, and the partitions' routed views, the filter bank's included, for the drop, power, DRC and LVS checks.

Not run in this run: the filter bank's detailed route and sign-off, the top's second ECO round, flat timing, the clock reports, scan shift simulation, ``make handoff``, the ECO revision of any level, and ``make signoff`` as one command.

CI
--

``.ci/run`` from a fresh clone of ``19a76e7`` with an empty HOME passed in 26 min 28 s, at low priority beside the top's ECO round (model tests 31 passed, ``bench-run: passed: reset_phase pairing``, ``RESET CONES PASS``).
