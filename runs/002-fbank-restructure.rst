002: filter-bank size and timing
================================

The first filter-bank RTL used an in-place transform engine with wide multiplexed work arrays.
A quick synthesis (yosys, flattened, ``abc -D 1050`` on the SS LVT library, OpenSTA with 5% late derate and 30 ps setup uncertainty) gave 68,501 cells and missed the clock by about 29 ns, because three decoded select nets had fanouts of 646, 1,106 and 674.

Two rounds of RTL work followed, each checked bit for bit against the reference model.
The first shared eight polyphase multipliers between both analysis banks and the synthesis, streamed stage A of each transform into accumulating rings and used one rotator for all three transforms.
The second registered and replicated every wide select, moved the rotator's constant products into carry-save signed-digit sums, precomputed the polyphase addresses between strobes and kept the accumulators in carry-save form.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - worst slack after repair_design (ps)
   * - first
     - 68,501
     - 8,668
     - about −29,000 (unbuffered)
   * - shared multipliers and rotator
     - 50,561
     - 9,745
     - −776
   * - pipelined selects and carry-save products
     - 46,050
     - 10,970
     - +106

The latencies L_FWD = 2, L_SYN = 12, L_SUB = 48 and K_REP = 7 stayed unchanged through both rounds.
The analysis has no spare cycle left before the sub bus, and the synthesis has one.
