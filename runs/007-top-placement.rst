007: top placed on the current partitions
=========================================

The partitions of run 006 were taken through their clock trees, and ``make views-pimc_slice views-pimc_fbank`` wrote their LEF and their Liberty views at the slow, typical and fast corners, each in its own session.
``make place-pimc_top`` then placed the top (RTL of commit ``57316d9`` with the filter bank of ``022f353``).

The first attempt stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire7540
   [ERROR DPL-0036] Detailed placement failed.

``wire7540`` was a repair buffer on a scan net of the top's basis generator, which global placement had put at (73.3, 82.8) µm, over slice 1, about 24 µm from the nearest row.
The default search of 500 sites and 100 rows (27 µm) did not reach a legal site.
The top's ``DETAIL_PLACEMENT_ARGS`` now allow a search of the whole die, and the second attempt placed every cell.

::

   figure cells 22685
   figure cell_area_um2 3057.0
   figure slvt_pct 7.0
   figure setup_wns_ps -5.2
   figure setup_tns_ps -19.7
   check_place: pass
   check_floorplan pimc_top: PASS (0 failed)

The die is 476.064 × 318.06 µm (1.497 : 1), with channels of 10.37 µm beside the filter bank and 10.04 µm between stacked slices, a west strip of 37.7 µm and an east strip of 61.7 µm, the PLL keep-out at the northeast corner clear of cells and routing, and the alignment RAM flush east below it.
The top's own chains are bit 40 on ``apb_clk`` (85 flops) and bits 41 to 47 on ``core_clk``.

Not run here: the top's clock tree, routing, and timing with the partitions' routed views.
Run 005 found a hold miss of −63.2 ps at the fast corner on the slices' ``cfg_`` pins after the top's clock tree, which is still open.
