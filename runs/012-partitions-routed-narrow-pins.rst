012: partitions rebuilt with pins of the layers' width, routed to GDS
======================================================================

Both partitions were built again from the floorplan with each pin as wide as its layer's minimum wire (``flow/floorplan.py``, run 009), 7 threads a level: global routes side by side (``make grt-LEVEL``), detailed routes one at a time.
Synthesis was not rerun (RTL frozen, netlists of run 009).

Slice
-----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - wall time
   * - clock tree and repair
     - 3,368 hold buffers
     - 3 min 9 s
   * - global route
     - 0 overflow (M2 44.3%, M3 47.8% of resources); setup −2.3 ps, 69 hold buffers
     - 11 min 55 s
   * - detailed route
     - 0 violations after 8 iterations, peak 23.1 GB
     - 1 h 15 min 22 s
   * - final report and GDS
     - ``6_final.gds``, ``6_final.v``, ``6_final.spef``
     - 3 min 51 s

The router's violations by iteration::

   21425. 2992. 1985. 71. 5. 4. 4. 0.

The narrowed pins removed the ``Rect Only`` markers of run 009: none remained after the first iteration.

On extracted parasitics (the ECO stage's first report, ``flow/eco.tcl`` in a dry run without its detailed route)::

   ECO round 1, before: setup worst slack -15.57 ps, hold worst slack 0.58 ps, setup TNS -109.22 ps, hold TNS 0.00 ps

Setup came out 13 ps worse than the global route's −2.3 ps.
The same dry run repaired it by sizing and pin swaps::

   [INFO RSZ-0051] Resized 14 instances: 4 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   ECO round 1: 6 new cells, 20 new or changed cells, wires taken off 58 nets (0 had wires)
   ECO after: setup worst slack 0.94 ps, hold worst slack 5.75 ps, setup TNS 0.00 ps, hold TNS 0.00 ps

The "after" line of the dry run is read with the 58 changed nets unrouted, so it is not a result; the ECO with its detailed route is the slice's next step.

The ECO stage on a routed database
----------------------------------

Three tries of ``flow/eco.tcl`` on the routed slice failed before the stage worked:

1. ``global_route -start_incremental`` then ``repair_timing``: the resizer's buffering builds its trees from the global router's routes, and a routed net's route was incomplete::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12979/Y' and net 'net12978' at grid (80655, 72675): found route to 1 pins, expected 35

2. A full ``global_route`` first: the same error.
3. No global-route session at all: the first pin swap crashed in the global router (``Signal 11`` in ``grt::GlobalRouter::addDirtyNet`` from ``odb::dbITerm::disconnect``).

The stage now runs setup repair inside an incremental global-route session with buffering, cloning and buffer removal off (sizing, threshold swaps and pin swaps), then hold repair, which puts its buffers on the loads' side and needed no route.
Hold repair was seen to work in this form with a trial margin of 20 ps (4,358 endpoints, stopped by hand).

Filter bank
-----------

The first attempt of this pass stalled in the hold repair after global routing, as in runs 008 and 009, and was stopped::

   [INFO RSZ-0046] Found 3101 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -99.601 | -22242.152 | u_synthesis.u_buffer.entry[828]$_DFF_P_/SI
        1860 |       0 |     643 |            0 |    +2.5% | -65.054 | -2583.868 | u_synthesis.u_buffer.entry[828]$_DFF_P_/SI

The cap of 1,500 iterations bounds only the setup repair; the hold repair ran on, and from about iteration 1,840 its TNS no longer moved.
The path (OpenSTA on the clock-tree database, fast corner) runs from ``u_analysis.g_bank[1].u_buffer.picked[81]`` on the ungated tree (clock at 254 ps) to an entry of the synthesis buffer behind its column clock gate (clock at 304 ps), through two hold buffers of 12 to 17 ps each.
With plain buffers the repair needs several cells for each such path; the kit's delay cells (HB1xp67 to HB4xp67) give three to four times their delay, and the platform's ``*xp*`` bar had left them out.
The level now frees them for hold repair (``HOLD_DELAY_CELLS``), and the hold repair at global route stops at 5% added cells (``GRT_HOLD_BUFFER_PERCENT``).
Rebuilt from the clock tree:

.. list-table::
   :header-rows: 1

   * - stage
     - before (runs 009 and this pass's first attempt)
     - with the delay cells
   * - clock tree and repair
     - 8,648 to 9,008 hold buffers
     - 2,178 hold buffers
   * - global route
     - 3,101 hold endpoints, stalled at −65.1 ps
     - 901 hold endpoints repaired with 1,101 cells, hold +10.0 ps; setup −5.3 ps (3 endpoints)
   * - detailed route
     - 4,222 violations after 3 iterations, stopped (run 009)
     - 0 violations after 7 iterations (21,086, 2,630, 1,425, 60, 13, 13, 0), 1 h 43 min, peak 24.0 GB

ECO and finish
--------------

On extracted parasitics the routed filter bank had, from the ECO stage's first report::

   ECO round 1, before: setup worst slack -7.23 ps, hold worst slack 3.57 ps, setup TNS -16.02 ps, hold TNS 0.00 ps

The round resized 4 cells (threshold swaps) and added 4 hold buffers (15 cells new or changed, 29 nets to route again), and its detailed route then crashed after 24 minutes and 28.7 GB::

   Error: checkConnectivity break, net smp_rx[2]
   Command terminated by signal 11

``smp_rx[2]`` is an input port's net, one that a hold buffer split.
The router's first iteration after an ECO goes over every tile of the block, not only the changed nets, so the round costs a full iteration and as much memory as the first route.
The slice's ECO (the dry run's 14 resized cells and 3 pin swaps) was started in the same way and stopped at 12.5 GB, since both together would have exceeded the machine's memory.

Both partitions were then finished without the ECO (``make eco-LEVEL ECO_ROUNDS=0``, which runs fill, the final report and the GDS from the routed database), so that the top and the sign-off runs had their views.
The ECO stage is therefore not proven through its detailed route; its listed miss is the crash above.
