001: first synthesis of every level
===================================

The first RTL of each level was synthesized by the project flow (``make synth-LEVEL``, yosys with the flow's ABC script, SS corner, LVT first) at commit ``82d2749`` for the slice and the top and the first filter-bank RTL.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (µm²)
     - planned cells
   * - ``pimc_slice`` (``MAC_LANES`` = 2)
     - 78,855
     - 7,222
     - 10,641
     - 22,000
   * - ``pimc_fbank``
     - 67,405
     - 9,762
     - 9,256
     - 20,000
   * - ``pimc_top`` (own logic)
     - 22,125
     - 2,699
     - 3,093
     - 10,000

Every level came out at two to three and a half times the plan's estimate.
In ASAP7 without full-adder cells, one 25 × 25 complex multiplier of four real products maps to about 10,800 cells, and the slice needs three of them (two update lanes and the filter lane), so the plan's 22,000 cells per slice cannot hold the specified widths.

``MAC_LANES``
-------------

The requirements accept one or two lanes and ask for the value that comes nearest 22,000 cells.
One lane would remove one update lane, about 10,800 cells of the unit's own synthesis, and leave the slice near 68,000 cells, still three times the estimate.
It would also stretch an update to about 170 cycles and the refresh to 768 cycles, against the bounds of 96 and 384, which the requirements state as throughput.
Two lanes were kept, and the slice was made smaller instead (run 004).
The one-lane variant is not built: the parameter accepts only 2, and this is listed as open.

The filter bank was restructured (run 002).
