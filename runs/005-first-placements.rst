005: first placement of every level
===================================

The RTL of 17:48 (after runs 002 and 004 had started, before their final changes) was taken through placement by ``make place-LEVEL``, with the top reading views of the partitions after their clock trees.
Figures are at the slow corner with ideal clocks, 5% OCV, 30 ps uncertainty and the scan flops in.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - cell area (µm²)
     - SLVT
     - WNS / TNS (ps)
     - die (µm)
     - utilization, start / placed
   * - ``pimc_slice``
     - 77,504
     - 10,002.6
     - 8.3%
     - −5.0 / −36.3
     - 129.168 × 154.98
     - 53.9% / 55.5%
   * - ``pimc_fbank``
     - 61,470
     - 9,318.5
     - 8.6%
     - −66.9 / −9,637
     - 79.488 × 252.18
     - 52.0% / 51.8%
   * - ``pimc_top`` (own cells)
     - 22,697
     - 3,062.6
     - 6.7%
     - −4.9 / −10.6
     - 482.544 × 322.38
     - 67.2% / 67.3% with the partitions

The tool's own lines::

   [INFO FLW-0902] Stitched 7025 scan flops into 8 chains.        (slice)
   [WARNING RSZ-0062] Unable to repair all setup violations.      (filter bank)
   [INFO FLW-0902] Stitched 2699 scan flops into 8 chains.        (top)

The filter bank's miss is the reset path of run 003.
The first stub run of the slice had shown 17,396 supply pins of placement buffers left unconnected, which ``flow/check_place.tcl`` caught; ``flow/post_place.tcl`` now runs ``global_connect`` after the repairs.

After the clock tree (beyond this stage, for information) the slice read −17.2 ps with 3,193 hold buffers, and a fresh session on the top's clock-tree database read −63.2 ps of hold at the fast corner on the slices' ``cfg_`` pins: the register file's flops are clocked at 530 ps of latency, the slices' clock pins at 589 ps, and the slice view asks 141 ps of hold.
That balance is the next work at the top.
