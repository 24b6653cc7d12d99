Runs
====

Each row is a run that decided something; its record gives the tool's lines, the cause and the fix.
Slack is at the slow corner with 5% OCV and 30 ps uncertainty, with ideal clocks before the clock tree.
Hold, overflow and DRC columns stay empty until a run reaches clock tree, global route and detailed route.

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
