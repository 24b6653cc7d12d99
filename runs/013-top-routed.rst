013: top routed on the partitions' clock-tree views
====================================================

The top was built from its floorplan on the partitions' views from their clock-tree databases of this pass (``make views-LEVEL VIEW_SOURCE=4_cts``, then ``make route-pimc_top`` with those views held, 4 threads), so that its own problems would show while the partitions were still in detailed routing.
The filter bank's view came from its first attempt of run 012; its abstract has the same pins and obstructions as the routed one (M1 to M6 blocked over the whole block).

Global route, repair skipped
----------------------------

A first start ran the flow's repair at global route.
``repair_design`` reroutes each repaired net in the global router, and over the top's outline each such reroute took about 0.2 s: it had passed 11,000 of 27,111 nets after 40 minutes, and a stack sample showed it inside ``grt::FastRouteCore::mazeRouteMSMD`` under ``est::EstimateParasitics::ensureWireParasitic``.
It was stopped, and the top skips repair at global route (``SKIP_INCREMENTAL_REPAIR = 1``), repairing on placement parasitics after its tree and on extracted ones after the detailed route.

Global route then had no overflow (7.3% of resources), and the detailed route converged in 7 iterations with no violation (peak 12.3 GB)::

   8027. 826. 493. 16. 2. 2. 0.

The partition pins that stopped pin access in run 010 were accessed without a marker.

Extracted timing
----------------

The ECO stage's first report, on the routed top::

   ECO round 1, before: setup worst slack -940.68 ps, hold worst slack -330.08 ps, setup TNS -173867.09 ps, hold TNS -33215.29 ps

After the clock tree the same design had +1.2 ps on placement parasitics (run 010).
The worst path (slow corner) runs inside the basis generator and crosses the filter bank three times::

     2   69.3   25.1   32.7 1033.7 v _32946_/Y (OR2x6_ASAP7_75t_SL)
     1    1.5   58.4  474.6 1508.3 v _32947_/Y (MAJx2_ASAP7_75t_SL)
     1   67.5   20.7   31.5 1539.8 v place6239/Y (BUFx6f_ASAP7_75t_SL)
     1    2.2   63.2  448.1 1987.9 v _32950_/Y (AO222x2_ASAP7_75t_SL)
     2   63.3   22.5   33.8 2021.7 v place6104/Y (BUFx6f_ASAP7_75t_SL)
     2    2.3   69.0  438.0 2459.7 v _32961_/Y (OA211x2_ASAP7_75t_SL)

``_32946_`` and ``_32950_`` stand at x = 268.7 and 272.5 µm, east of the filter bank (186 to 266 µm); ``_32947_``, ``_32961_`` and the buffers at x = 183 µm, west of it.
Each net of 63 to 69 fF costs 440 to 475 ps.
The top routes on M1 to M7 (a limit of the specification), the partitions block M1 to M6, and M7 runs vertically, so a net between the two sides must go round the filter bank's south end at y = 64 µm: about 300 µm of wire for 85 µm of distance.
The placement estimate draws the straight line, which is why the design looked met after its tree.
The top's own clock tree crosses the same way (``delaybuf_3_core_clk`` to ``delaybuf_4_core_clk``, 48 fF, 220 ps; ``clkbuf_1_0_0_clk_regs`` to ``clkbuf_1_0_1_clk_regs``, 58 fF, 226 ps), which gives the hold misses.

The ECO's sizing could not repair this (−940.7 to −344.5 ps in 150 iterations) and was stopped.
The cause is the placement, not the repair: the top's own registers must stay on one side of the filter bank each, as the architecture's floorplan intends (basis generator west, receive alignment east).

Trial: placement regions
------------------------

``flow/top_regions.tcl`` (not in the flow) puts the top's registers into inclusive regions west or east of the filter bank by name (``u_input.``, ``u_basis.``, ``u_core_reset.`` west: 1,533 registers; ``u_align.`` east: 470).
Global placement then put most of the top's logic south of the filter bank, where every layer is free, and little in the east strip (``build/img_fence.png``, not kept).
The detailed placement did not end within 20 minutes (it takes 3 without regions) and was stopped, and a global route of the unlegalized placement, meant to judge the idea, failed on congestion (``GRT-0116``) for the free placement too, so the idea was not judged.
Not run: a region trial through global route, and a fix that keeps the logic in legal rows (regions cut to the rows of the strips and the south gap, or a placement blockage over the east channel).

Finish without ECO
------------------

The routed top was finished with fill and the partitions' routed GDS, without the ECO (``ECO_ROUNDS=0``), with the partitions' views held (``make -o``) so that the top was not rebuilt on them, to give a GDS and a first whole sign-off run of the top.

The finished top (``6_final.gds``, 243 MB with the partitions' GDS) has 26,026 standard cells, SLVT 6.5%, and its sign-off run is in run 014.
Its excerpts::

   fail setup/func/SS: -0.94068 ns (at least 0), u_basis.u_rotate_mult.product[12]$_DFF_P_/QN to u_basis.round_q[26]$_DFFE_PP_/D; 579 of 6527 endpoints miss, by 173.4 ns in all
   fail hold/func/SS: -0.33786 ns (at least 0), u_slice1/win_rdata[6] to win_rdata_q[98]$_DFF_P_/D; 204 of 6477 endpoints miss, by 28.17 ns in all
   fail shorts: 3 shorts: net6353 to net6844 to net6910 to net6911, net6383 to net6819 to net7571 to net7624, net7444 to net7573 to the inside of u_slice2
