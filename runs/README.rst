Runs
====

Each row is a run that decided something; its record gives the tool's lines, the cause and the fix.
Slack is at the slow corner with 5% OCV and 30 ps uncertainty, with ideal clocks before the clock tree.
Hold, overflow and DRC columns stay empty until a run reaches clock tree, global route and detailed route.
``signoff.csv`` is generated: ``signoff run signoff/LEVEL.toml --record`` writes it, and the sign-off check ``record`` compares each later run with it (rows for the slice and the filter bank from run 016, for the top from run 017).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (µm²)
   * - 001
     - slice, filter bank, top
     - first
     - synthesis
     -
     -
     -
     -
     -
     - 78,855 / 67,405 / 22,125
     - 10,641 / 9,256 / 3,093
   * - 002
     - filter bank
     - three versions
     - quick synthesis
     - −29,000 → −776 → +106
     -
     -
     -
     -
     - 68,501 → 50,561 → 46,050
     -
   * - 003
     - filter bank
     - ``e960c10``
     - placement
     - −66.9
     - −9,637
     -
     -
     -
     - 61,470
     - 9,318.5
   * - 004
     - slice
     - first and ``57316d9``
     - quick synthesis
     - −272 → +46
     -
     -
     -
     -
     - 77,385 → 70,081
     -
   * - 005
     - slice
     - of 17:48
     - placement
     - −5.0
     - −36.3
     -
     -
     -
     - 77,504
     - 10,002.6
   * - 005
     - top
     - of 17:48
     - placement
     - −4.9
     - −10.6
     -
     -
     -
     - 22,697
     - 3,062.6
   * - 006
     - slice
     - ``57316d9``
     - placement
     - −2.6
     - −6.3
     -
     -
     -
     - 70,340
     - 9,279.6
   * - 006
     - filter bank
     - ``022f353``
     - placement
     - +4.4
     - 0
     -
     -
     -
     - 61,694
     - 9,335.2
   * - 007
     - top
     - ``57316d9``
     - placement
     - −5.2
     - −19.7
     -
     -
     -
     - 22,685
     - 3,057.0
   * - 008
     - slice, filter bank, top
     - ``57316d9``
     - global route (partitions), clock tree (top, scratch)
     - slice +0.066
     - 0
     - filter bank −16.4 (stalled)
     - 0
     -
     -
     -
   * - 009
     - slice
     - RTL freeze
     - detailed route, killed at 45 min (memory)
     - +0.013 (global route)
     - 0
     - met
     - 0
     - 7,831 (iteration 2, stopped)
     - 70,655 (placed)
     - 9,310.0 (placed)
   * - 009
     - filter bank
     - RTL freeze
     - detailed route, stopped in iteration 4
     - +0.145 (global route)
     - 0
     - −26.4, TNS −118.8
     - 0
     - 4,222 (iteration 3)
     - 61,841 (placed)
     - 9,353.2 (placed)
   * - 010
     - top
     - RTL freeze
     - clock tree; global route stops in pin access
     - +1.2 (clock tree)
     - 0
     - met (clock tree)
     -
     -
     - 22,646 (placed)
     - 3,044.6 (placed)
   * - 011
     - slice, filter bank, top
     - RTL freeze
     - project checks on the clock-tree databases
     -
     -
     -
     -
     -
     -
     -
   * - 012
     - slice
     - RTL freeze
     - GDS (finished without ECO)
     - −15.6 (extracted)
     - −109.2
     - +1.7
     - 0
     - 0
     - 75,372
     - 9,769.8
   * - 012
     - filter bank
     - RTL freeze
     - GDS (ECO's detailed route crashed; finished without ECO)
     - −0.3 (extracted)
     - −0.3
     - met
     - 0
     - 0
     - 69,910 (standard cells)
     -
   * - 013
     - top
     - RTL freeze
     - GDS, on the partitions' clock-tree views
     - −940.7 (extracted)
     - −173,867
     - −337.9
     - 0
     - 0
     - 26,026 (standard cells)
     -
   * - 014
     - slice, filter bank, top
     - RTL freeze
     - whole sign-off runs and project checks
     - see run 014
     -
     -
     -
     -
     -
     -
   * - 015
     - slice
     - RTL freeze
     - GDS (rebuilt, without ECO)
     - −15.0 (extracted)
     - −77.7
     - +0.9
     - 0
     - 0
     -
     -
   * - 015
     - top, variant A (hard blockages)
     - RTL freeze
     - global route; detailed route stopped
     - −931.3 (global route)
     - −120,277
     - −214.3
     - 0
     -
     -
     -
   * - 015
     - filter bank
     - RTL freeze
     - GDS (rebuilt, without ECO)
     - met (sign-off)
     -
     - −17.6 (one scan input)
     - 0
     - 0
     -
     -
   * - 015
     - top, variant C (soft blockages, pins and chains)
     - RTL freeze
     - GDS, without ECO; sign-off timing groups
     - −331.4 (sign-off; −521.1 at global route)
     - −18,440
     - −117.4
     - 0
     - 0
     -
     -
   * - 016
     - slice
     - RTL freeze
     - whole sign-off run on run 015's GDS; ECO round stopped (memory)
     - −15.0 (sign-off)
     - −77.7
     - +0.9
     -
     - 0
     - 75,335
     - 9,769
   * - 016
     - filter bank
     - RTL freeze
     - whole sign-off run on run 015's GDS
     - +0.7 (sign-off)
     -
     - −17.6 (one scan input)
     -
     - 0
     - 69,099
     - 10,220
   * - 016
     - top
     - RTL freeze
     - ECO round with full detailed route, cells outside the flow's set
     - −745.3 (extracted)
     - −30,560
     - −69.2
     - 0
     - 0
     -
     -
   * - 016
     - top
     - RTL freeze
     - ECO round within the flow's cells, full detailed route; sign-off timing groups
     - −306.0 (sign-off)
     - −15,767 (extracted)
     - −122.9
     - 0
     - 0
     -
     -
   * - 017
     - top
     - RTL freeze
     - two ECO rounds with a clock branch moved and a hold margin of 20 ps; whole sign-off run without DRC
     - −194.4 (sign-off)
     - −2,322 (sign-off)
     - +5.1
     - 0
     - 0 (router); deck not run
     -
     - 3,641
   * - 017
     - top
     - RTL freeze
     - third ECO round, sizing alone: stopped in its incremental global route (GRT-0116)
     -
     -
     -
     -
     -
     -
     -
   * - 018
     - top
     - RTL freeze
     - supply mesh of 1.9 µm M8 and M9 pairs every 5.4 µm on the top of round 2; whole sign-off run stopped with the machine in its DRC
     - −196.3 (sign-off)
     -
     -
     - 0
     - 0 (router); deck stopped
     -
     -
   * - 018
     - top
     - RTL freeze
     - third ECO round with the 320 ps transition limit
     - −1,414.5 (round 4's start)
     - −32,200
     -
     - 0
     - 0 (router)
     -
     -
   * - 018
     - top
     - RTL freeze
     - third ECO round, sizing alone, to the global route (dry run); detailed route stopped
     - −52.4 (global-route parasitics)
     -
     - −17.1
     - congestion
     - 2,161 in iteration 2
     -
     -
   * - 019
     - top
     - RTL freeze
     - placed on the partitions' clock-tree views on a new machine; global-route probe at placement
     - −262.7 (global-route probe)
     - −13,622
     -
     - allowed
     -
     -
     -
   * - 019
     - top
     - RTL freeze
     - trial: mouth buffers at the filter bank's channels and the reset synchronizer in the south strip; global-route probe at placement (rejected)
     - −889.3 (global-route probe)
     - −28,424
     -
     - 1,847
     -
     -
     -
   * - 020
     - slice
     - RTL freeze
     - rebuilt on a new machine; global-route repair 20 ps above the limit, one detailed route (0 violations, 1 h 49 min, 24.0 GB); whole sign-off run
     - −0.8
     - −0.8
     - +0.8
     - none
     - 0
     -
     -
   * - 020
     - slice
     - RTL freeze
     - two cells swapped to SLVT on the routed slice (``make vt-eco-pimc_slice``), finished again; whole sign-off run (setup and hold met; open on size, clock slew, IR drop)
     - +7.7
     - 0
     - +0.8
     - none
     - 0
     -
     - 9,779.9
   * - 020
     - top
     - RTL freeze
     - global route with sizing, pin and threshold swaps on global-route parasitics (the slew and load repair there stopped twice on DPL-0036); detailed route stopped for memory in its second iteration
     - −157.6 (global-route parasitics, propagated clocks)
     - −4,875.0
     -
     - none
     -
     -
     -
   * - 020
     - filter bank
     - RTL freeze
     - rebuilt on a new machine, one detailed route (0 violations, 2 h 7 min, 23.2 GB), no ECO round; whole sign-off run (the figures of run 016 again)
     - +0.7
     - 0
     - −17.6
     - none
     - 0
     -
     - 10,220
   * - 021
     - top
     - RTL freeze
     - detailed route on the global route of run 020 (0 violations, 50 min), one ECO round of two; whole sign-off run with DRC (DRC passes on the 308 windows drawn, LVS passes; open on setup, hold, slew, port-register skew, IR drop, levels)
     - −132.6
     - −4,845
     - −113.8
     - none
     - 0
     -
     - 3,661.1
   * - 021
     - filter bank
     - RTL freeze
     - one delay cell on each of two scan inputs' flops on the routed database, only their nets routed again (``make hold-eco-pimc_fbank``, 0 violations, 1 h 20 min), then three threshold swaps (``make vt-eco-pimc_fbank``); whole sign-off run (setup and hold met; open on clock slew, IR drop)
     - +7.4
     - 0
     - +3.8
     - none
     - 0
     -
     - 10,220
   * - 021
     - slice
     - RTL freeze
     - whole sign-off run again on the database of run 020 (open on size, clock slew, IR drop)
     - +7.7
     - 0
     - +0.8
     - none
     - 0
     -
     - 9,779.9
   * - 021
     - top
     - RTL freeze
     - second ECO round on a copy of the top (1,350 hold buffers, full detailed route, 0 violations); sign-off's timing groups alone
     - −182.3
     - −4,833
     - −20.3
     - none
     - 0
     -
     -
   * - 022
     - slice
     - ``57e7a7b``
     - rebuilt from synthesis with M5 straps over the RAMs, M6 pins cut at the top's M7 landings, leaf clusters of 12 within 25 µm; detailed route (0 violations, 2 h 12 min, 23.6 GB), two SLVT swaps; whole sign-off run (IR drop 1.03% passes; open on clock slew 83.4 ps and hold −0.6 ps)
     - +6.5
     - 0
     - −0.6
     - none
     - 0
     - 74,568
     - 9,679.3
   * - 022
     - filter bank
     - ``ce30dbe``
     - rebuilt from synthesis with M5 straps over the RAMs, M6 pins cut at the top's M7 landings, leaf clusters of 12 within 25 µm and clock gates at their registers; global route (not routed in detail)
     - −4.9
     - −4.9
     - −45.5
     - none
     -
     -
     -
   * - 022
     - top
     - ``57e7a7b``
     - reset and channel-mouth stages, drawn clock trunk, rst_n's delays from the port's clock edge, buffers at partition outputs; global route with sizing only (vertical layers at an adjustment of 0.15; at 0.25 it overflowed)
     - −122.3
     - −2,069.5
     -
     - none
     -
     -
     -
   * - 023
     - filter bank
     - ``803a683``
     - detailed route of run 022's global route (0 violations, 2 h 10 min, 24.2 GB); hold ECO chose 47 delay cells and stopped on DRT-1231; whole sign-off run of the routed database without ECOs (IR drop 1.08% passes; fails hold, one output's setup and one slew; clock slew 156.7 ps)
     - −28.6
     - −28.6
     - −28.0
     - none
     - 0
     - 70,170
     - 10,255.3
   * - 023
     - top
     - ``803a683``
     - west channel blocked for logic along slice 0's bus, tie cells beside moved stages, chains of their own for the pin reset stages; global route (setup −69.3 ps after sizing), detailed route (0 violations, 51 min, 12.6 GB); flow extraction before any ECO round: setup +48.8 ps, hold −113.7 ps, no slew or load violator; no sign-off run
     - +48.8
     - 0
     - −113.7
     - none
     - 0
     -
     -
   * - 024
     - filter bank
     - ``f4ffa33``
     - post-route ECOs read port budgets from the routed mean (flow setup −28.86 ps, as sign-off); hold ECO chose 118 delay cells; its incremental detailed route stopped on DRT-1231 on untouched pins in four attempts; not closed
     - −28.9
     -
     - −28.2
     -
     -
     -
     -
   * - 024
     - slice
     - ``f4ffa33``
     - hold ECO chose 11 delay cells (RAM write data); its route stopped on DRT-1231 on an untouched pin and was routing again at the record
     - +1.2
     -
     - −2.1
     -
     -
     -
     -
   * - 024
     - top
     - ``f4ffa33``
     - against the routed partition views the global route stopped twice on GRT-0232 (one net across the filter bank, 140 cells of overflow); chains stitched after the stage moves, nets across the filter bank sent round its south end; run 023's routed top through two ECO rounds (round 1: −33.7 / −14.1 ps before, 2,340 cells)
     - −59.2
     - −261.5
     - +6.6
     - none at first route
     -
     -
     -

   * - 025
     - slice
     - ``7f26d21``
     - rebuilt on a new machine: RAM clock buffers, gates at x4, hold margin 15 ps; routed in 55 min with no violation; one threshold swap; ``SIGNOFF PASS``; the ECO revision's round of 194 swaps, ``SIGNOFF PASS`` at 1017.25 ps (+5.1 ps)
     - +11.2
     - 0
     - +4.1
     - none
     - 0
     -
     - 9,869.6
   * - 025
     - top
     - ``0cbbcb0``
     - against clock-tree views: global route −42.3 ps (basis adder chain; reduced by carry-save in RTL ``c558555``, +1.2 ps at global route); routed without ECO rounds, partial sign-off: clocks pass (port skew 26.7 ps), setup −17.5 ps, hold −14.0 ps at FF, slew 0.551 ns on 61 pins; clock report 65.9 ps
     - −17.5
     -
     - −14.0
     - none
     - 0
     -
     -
   * - 026
     - slice
     - ``7f26d21``
     - rebuilt on a new machine from the same files: routed with no violation in 1 h 50 min beside the top, one threshold swap as in run 025; ``SIGNOFF PASS``
     - +11.2
     - 0
     - +4.1
     - none
     - 0
     -
     -
   * - 026
     - top
     - ``18fbbae``
     - from the RTL with the transmit-buffer and APB-answer changes, against both partitions' clock-tree views: first placement −110.7 ps at global route (window read multiplexer in the east strip), stray cells moved, +0.6 ps; routed with no violation; one ECO round −87.7 ps to −245.5 ps (x2 wire buffers); ``SIGNOFF FAIL``: setup −245.5 ps, hold +9.7 ps, slew 0.6455 ns on 33 pins, port skew 56.9 ps; drop, power, DRC and LVS not run
     - −245.5
     -
     - +9.7
     - none
     - 0
     - 21,733 (synthesis)
     - 3,554.1
   * - 027
     - top
     - ``cf28253``
     - from the RTL with the transmit buffer's cadence change, against the slice's routed and the filter bank's clock-tree views, to global route: placed as the placer left it −134.9 ps at global route (NCO phase registers and table decode south-east of the filter bank); groups moved after placement −17.0 ps at placement, +0.4 ps at global route, detailed route not converging (15,072 violations after three iterations, a 10 µm bin at 0.89); groups held through placement +9.6 ps at placement, +2.4 ps at global route, routed with no violation in 35 minutes at 14 threads, +18.4 ps and hold −11.0 ps in the flow before an ECO round (not run)
     - +18.4
     - 0.0
     - −11.0
     - none
     - 0
     - 22,611 (placement)
     - 3,192.0
   * - 028
     - top
     - ``cf28253``
     - run 027's routed top through three ECO rounds against the slice's routed and the filter bank's clock-tree views: round 1 (2,099 buffers) routed with no violation, 7 slew pins (0.589 ns, repeaters on nets round slice 1) and port skew 58.9 ps; round 2 with repeaters halfway on those nets and one clock buffer ahead of the east reset stage: setup +21.6 ps, hold +16.4 ps, port skew 35.9 ps, slew 0.334 ns on 2 pins; round 3 with 9 more repeaters: ``SIGNOFF OPEN``, setup +20.6 ps, hold +17.2 ps, slew 0.355 ns on 1 pin (a partition-pin net down the gap beside the filter bank); drop, power, DRC and LVS not run (filter bank's route not ended)
     - +20.6
     - 0
     - +17.2
     - none
     - 0
     - 21,788 (synthesis)
     - 3,560.1
   * - 029
     - top
     - ``5401a5d``
     - the top laid out again from the RTL with the transmit buffer that judges the fill over a period of eight strobes, routed with no violation, and two ECO rounds against the slice's routed and the filter bank's clock-tree views: round 1 (84 slew repeaters, 2,137 hold buffers, two clock buffers ahead of early port registers) left 9 slew pins (0.406 ns); round 2 (11 repeaters, 5 sizes) gives ``SIGNOFF OPEN`` with setup +9.1 ps, hold +19.5 ps, slew 0.296 ns, port skew 29.6 ps; drop, power, DRC and LVS not run (filter bank's route not ended)
     - +9.1
     - 0
     - +19.5
     - none
     - 0
     - 21,721 (synthesis)
     - 3,560.8
