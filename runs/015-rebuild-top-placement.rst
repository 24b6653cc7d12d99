015: every level rebuilt; top placement kept off the filter bank's east side
===========================================================================

The build folder of runs 012 to 014 was lost with its machine, so every level was built again from a clean checkout, partitions at 7 threads a level and the top at 4 (``make -j2 cts-pimc_slice cts-pimc_fbank``, ``make views-LEVEL VIEW_SOURCE=4_cts``, ``make route-pimc_slice route-pimc_fbank``, ``make grt-pimc_top``).
Synthesis of the frozen RTL gave the netlists of run 009 again.

Changes ahead of the run
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - answer to
   * - repair aims 15% below the slew limit and 10% below the load limit (``SLEW_MARGIN``, ``CAP_MARGIN``), and the flow alone limits clock slew to 50 ps
     - signal slew up to 0.349 ns and clock slew up to 86.7 ps in the partitions (run 014)
   * - each partition view blocks M1 to M6 over the whole die, before and after routing (``flow/views.tcl``)
     - the slice's clock-tree abstract differed from the routed one on all 12 obstruction layers, and the top's LVS found shorts into a slice (run 014)
   * - placement blockages over the channels east of the filter bank (``blocked_channels`` in ``flow/floorplan.toml``), with the rows under them taken out
     - nets of the basis generator round the filter bank's south end, up to 475 ps each (run 013)
   * - stream pins of the top gathered round the channel between slices 0 and 1 on the west face and below the alignment macro on the east face (``pin_span``), and a placement density of 0.65
     - the strips' logic spread along the whole face
   * - one ECO round at the top
     - setup and hold of the routed top, repaired against the routed partitions' views

Top placement
-------------

Four placements of the top were made on the partitions' clock-tree views before one was kept.
Each was read from its picture (``scripts/layout_picture.py``) and from the worst path's cell locations after the placement's repair, at ideal clocks.

.. list-table::
   :header-rows: 1

   * - blocked channels
     - result
   * - east of the filter bank
     - detailed placement stopped on the 1,853 end caps that the tap stage had put in the blocked rows (``DPL-0004``); the rows under a blockage are now taken out (``split_rows_at``)
   * - all four beside the partitions
     - global placement left 3,670 of 33,981 cells off the rows, most of them over the partitions' edges, pulled by partition pins in the blocked channels; detailed placement searched for 20 minutes (a stack sample showed ``dpl::Opendp::diamondSearch``) and was stopped
   * - east of the filter bank, pins gathered
     - 698 cells off the rows, placed in 3 minutes; setup −113.0 ps after the placement's repair, on a path of ``u_basis.u_rotate_mult`` whose cells stood at x = 184 µm (west of the filter bank) and x = 276 to 387 µm (the channel between slices 2 and 3), so that the straight line of the estimate crossed the filter bank again
   * - east of the filter bank and between slices 2 and 3, pins gathered
     - 805 cells off the rows; setup +0.2 ps after the placement's repair; kept

In the kept placement the top's logic stands in four groups: the input stage and basis generator round the mouth of the channel between slices 0 and 1 and along the channel west of the filter bank, the register file south of the filter bank, and the alignment logic in the east strip below the alignment macro.
Nothing of the top stands east of the filter bank except in the east strip, which is reached from the rest only round the filter bank's south end, as the estimate draws it.
