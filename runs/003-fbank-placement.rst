003: filter bank placed, reset port on the critical path
========================================================

The filter bank of commit ``e960c10`` (after run 002) was placed by ``make place-pimc_fbank``.

::

   cells 61,470, cell area 9,318.5 um2, SLVT 8.6%
   die 79.488 x 252.18 um, utilization 52.0%
   wns max -66.92   tns max -9637

The worst path ran from the ``rst_n`` port into the synchronous reset logic of 11,022 flops.
Unlike the slice, the filter bank used its reset port directly, without a register at its edge, which the plan requires for every partition port.
Register-to-register paths had +3.0 ps, and ``scan_out[7]`` had −4.4 ps.

The reset was registered at the edge in commit ``022f353``, with the same results in all eleven testbench runs.
The placement was repeated on the current RTL in run 006.
