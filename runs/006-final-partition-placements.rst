006: partitions placed on the current RTL
=========================================

The slice (commit ``57316d9``) was placed from a clean folder by ``make ci-place``, and the filter bank (commit ``022f353`` and later, with its reset registered at the edge) by ``make place-pimc_fbank``.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - cell area (µm²)
     - SLVT
     - WNS / TNS (ps)
     - die (µm)
     - utilization at the floorplan
   * - ``pimc_slice``
     - 72,449
     - 70,340
     - 9,279.6
     - 19.9%
     - −2.6 / −6.3
     - 127.44 × 152.82
     - 53.9%
   * - ``pimc_fbank``
     - 62,110
     - 61,694
     - 9,335.2
     - 9.9%
     - +4.4 / 0
     - 79.488 × 253.26
     - 51.9%

Both are within the placement target of −53 ps (5% of the period).
The slice's utilization and outline follow from its synthesized area at the specification's 54%, and the filter bank's at 52%.
The filter bank's worst path is now an output port (``sub1_valid``, +4.4 ps against its 70% outside budget), and its chains hold 1,377 to 1,378 flops each, above the aim of about 1,000, because the partition has 11,023 flops for 8 chains.

``signoff run --only size`` on the slice's netlist::

   fail cells: 66395 cells (at most 66000), buffers and ties aside; 44000 planned
   figures: synth_cells=72445 logic_cells=66395 registers=6509

The count is 0.6% over the ceiling.
Mapping full adders to FAx1 cells (``ADDER_MAP_FILE``) gave 72,257 cells with 6,168 buffers, 66,087 without, which does not clear it either.
ABC's area script (``ABC_AREA`` = 1) gave 82,912 cells, further from the ceiling, so the flow keeps its speed script and the miss stays listed in ``signoff/pending``.
