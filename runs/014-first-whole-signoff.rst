014: first whole sign-off runs and project checks on the routed levels
======================================================================

``signoff run signoff/LEVEL.toml -j 4`` (6 at the top) on the routed databases of runs 012 and 013: the partitions finished without their ECO round, the top routed on the partitions' clock-tree views and finished with their routed GDS.
The top's run was stopped after 40 minutes with every check judged but ``drc``, whose deck runs the top's GDS in 308 windows at about 6 core-minutes each (about 5 hours on 6 cores); its report.json was therefore not written, and its figures here come from the run's log.
Each run read the pending list of run 011, so every check that passed also failed its stale pending row ("nothing fails under the pending row"); those rows are gone, and the list now holds only what failed on its own items.

Verdicts by check
-----------------

"pass" is a check whose own items all passed, whatever the stale row said.

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - filter bank
     - top
   * - lock, design, bench, coverage, mutants, size
     - pass; size open (66,395 cells)
     - pass
     - pass
   * - gatesim, equiv
     - pass
     - pass
     - pass
   * - rtl
     - pass
     - pass
     - open: 58 registers differ, 82 undecided
   * - structure, crossings
     - pass
     - unread inputs ``rep*_band`` (now listed under ``[[allow]]``); crossings pass
     - pass
   * - placement, macros, grid, routing, antenna
     - pass (0 router markers)
     - pass
     - macros open (slice LEF obstructions)
   * - drc, lvs
     - pass (0 violations; LVS traces metal and vias, no devices)
     - pass
     - drc not finished (36 of 308 windows, 22,360 markers, mostly via enclosures V5.M6.AUX.2, V4.M5.AUX.2, V7.M8.AUX.2, V2.M3.AUX.2); lvs open: 3 shorts, one into ``u_slice2``
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
     - pass
   * - slack
     - open: setup −15.6 ps (16 endpoints), hold +1.7 ps
     - open: setup −0.3 ps (1 endpoint)
     - open: setup −940.7 ps, hold −337.9 ps
   * - electrical
     - open: slew 0.346 ns on 19 pins
     - open: slew 0.349 ns on 36 pins
     - open: slew 1.61 ns on 533 pins, load 121 fF on 41 pins
   * - clocks
     - open: clock slew 73.5 ps on 32 pins
     - open: clock slew 86.7 ps on 223 pins, port skew 55.0 ps
     - open: port skew 181.9 ps, clock slew 150.9 ps
   * - power
     - 54.5 mW
     - 50.1 mW
     - power's own items pass; its figure was not written, since the run was stopped before its report
   * - ir
     - open: 2.42% VDD, 2.52% VSS (limit 0.5%)
     - open: 1.16% VDD, 1.20% VSS (limit 0.5%)
     - open: 2.77% VDD (limit 2.0%)
   * - levels, record
     - record: written by a second run with ``--record``
     - record: written by a second run with ``--record``
     - levels open (partitions OPEN); record not written

Slice figures (``build/signoff/pimc_slice/report.json``): die 127.44 × 152.82 µm, utilisation 56.2%, 75,372 placed cells, cell area 9,769.8 µm², wire 385,872 µm, 779,081 vias, clock latency 252 ps and skew 82 ps at the slow corner, power 54.5 mW (workload 28.8 µs, 1,567 nJ).
Filter-bank figures: die 79.488 × 253.26 µm, utilisation 57.1%, 69,910 placed cells, cell area 10,281.6 µm², wire 449,321 µm, 710,962 vias, clock latency 354 ps and skew 113 ps, setup −0.3 ps, hold +2.5 ps, power 50.1 mW (1,441 nJ); lines 99.7%, branches 99.6%, mutants 86.7%.

Excerpts::

   OPEN  slack        35 of 36 items passed, 552 s
           fail setup/func/SS: -0.015573 ns (at least 0), u_update.entry_ahead[0][9]$_SDFF_PN0_/QN to u_update.b_sum[1][23]$_DFFE_PP_/D; 16 of 13267 endpoints miss, by 0.1092 ns in all
   OPEN  ir           0 of 2 items passed, 889 s
           fail drop/VDD: 2.4156 % (at most 0.5), 16.9 mV at u_weights.u_weight.u_macro (24.544, 143.328)
   OPEN  rtl          5 of 6 items passed, 1114 s
           fail registers: 58 of 2737 registers' next states differ from the RTL: u_basis.u_scale_mult.digit_product[1][0], ...

The top's ``rtl`` miss is unexplained: the same netlist passes gate simulation of the bench and the proof against the synthesized netlist, and the partitions pass ``rtl``.
The points file (``build/signoff/pimc_top/rtl/points.txt``) lists the 58 as "differs" and 82 registers of ``u_basis`` (``square_digit``, ``u_rotate_mult.digit_product``, ``group_sum``) as "undecided"; the counterexample was not read.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - filter bank
     - top
   * - ``make scan-sim``
     - 8 of 8 chains (Verilator, 95 s)
     - 12 of 12 chains
     - 52 of 52 chains through the partitions (193 s)
   * - ``make clock-report-LEVEL``, slow
     - skew 86.4 ps, insertion 230.8 to 317.1 ps: pass
     - skew 119.7 ps, insertion 318.5 to 438.2 ps: pass
     - skew 362.2 ps (**miss**), insertion 865.5 to 1,227.7 ps (**miss**); ``apb_clk`` 61.2 ps, 169.2 ps
   * - ``make clock-report-LEVEL``, fast
     - skew 48.1 ps, 162.6 ps
     - skew 75.6 ps, 248.3 ps
     - skew 257.7 ps (**miss**), 794.8 ps
   * - ``make check-layout-LEVEL``
     - pass; SLVT 18.9%
     - pass; SLVT 9.2%
     - pass; SLVT 6.5%
   * - ``make flat-sta`` (the top with every level's routed netlist and SPEF)
     - in the top's run
     - in the top's run
     - fails: setup −940.7 ps (TNS −193,189 ps) at the slow corner, hold −245.0 ps (TNS −46,360 ps) at the fast corner; crossings from the filter bank to the partitions meet setup by 361 ps or more, and hold fails on three boundaries (top to slice 0 on scan_in −68.8 ps, filter bank to slice 0 −112.5 ps, slice 1 to top −245.0 ps)

Second runs with ``--record``
-----------------------------

After the pending list was rewritten, the partitions ran whole once more with ``--record``, which wrote ``runs/signoff.csv``::

   SIGNOFF OPEN pimc_slice (not signed off): 23 passed; open: size, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pimc_fbank (not signed off): 22 passed; failed: power; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The filter bank's ``power`` error ("the bench does not build: no output") came from this session: its bench compile, whose command line names ``pimc_top``, was killed with the top's stopped sign-off processes.
``power`` and ``ir`` were then run alone on the filter bank (``--only power,ir``): power passes (3 of 3 items), and ir is open at 1.16% and 1.20% as before.
