004: slice size and timing
==========================

The first slice RTL was checked by a quick synthesis of the same kind as run 002, but with the flow's ABC script (``abc_speed``), which buffers and sizes.
It gave 77,385 cells (6,546 buffers), 7,157 flops and −272 ps.
The flattened ABC run maps for the single worst path of the design and then relaxes every other path up to it, and that worst path was the second multiplier stage of an update lane (a 4:2 compressor and a 51-bit carry-propagate add, 2,238 ps in ABC's own model).

Changes, each checked bit for bit against the model:

* Gauss three-product complex multiplication in the update and filter lanes;
* the energy test on the upper 15 bits of each part (a change of the specification), with two 15-bit squarers;
* the lane compressors moved into the first stage, so the second stage is the carry-propagate add alone;
* the write-back entry decode and the t index registered a cycle ahead, and the variable shifts given a pre-decoded right shift.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - cells without buffers and ties
     - flops
     - worst slack (ps)
   * - first
     - 77,385
     - 70,837
     - 7,157
     - −272
   * - final (commit ``57316d9``)
     - 70,081
     - 64,012
     - 6,508
     - +46
   * - final, with r1 loaded into the operand registers
     - 74,018
     - 67,344
     - 6,492
     - +145

The last variant closed timing with more margin, but ABC then mapped every path to the shorter critical delay and the count rose above the ceiling of 66,000 cells (1.5 times the specification's 44,000), so the variant with +46 ps was kept.
Run-to-run variation of the flattened ABC result was about ±60 ps for small RTL changes.
