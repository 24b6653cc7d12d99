# Pademelon-PIMC

Pademelon-PIMC is the subband passive-intermodulation canceller of one receive path of an FDD radio unit, implemented in ASAP7.
The top forms the third-order basis x·|x|² from the transmit stream and shifts it by the duplex offset, two critically sampled 16-band DFT analysis banks split the basis and the receive stream, an 8-tap complex RLS filter in each subband predicts the receive subband from the basis history, and a synthesis bank rebuilds the replica that the top subtracts from the delayed receive stream.
The design is a hardened top (`pimc_top`) with four placements of the hardened RLS slice (`pimc_slice`) and one hardened filter bank (`pimc_fbank`), and 20 SRAM macros.
The base revision targets 952.32 MHz, and a timing ECO on its routed database is to raise it to 983.04 MHz.

![pimc_top routed with its ECO round (run 016): slices and filter bank as abstracts with the top's M7 straps; the top's own logic west at the channel between slices 0 and 1, south of the filter bank, and in the east strip](doc/images/pimc_top_routed.png)

The routed pictures in `doc/images/` (`LEVEL_routed.png`) are the flow's own final-report images, copied unchanged: the partitions' of run 015, the top's of run 016; the clock-tree pictures (`LEVEL_cts.png`) come from `scripts/layout_picture.py`.

**Status: not signed off.** The RTL is frozen (see below), and every level has been taken from RTL to GDS, with misses.
Every level was built again from a clean checkout in run 015, with repair margins below the slew and load limits, partition abstracts that block M1 to M6 over the whole die, and a top placement that keeps the top's logic off the far side of the filter bank.
All three levels route with no router violation.
The slice and the filter bank have had whole sign-off runs on those databases (run 016): 24 checks pass at each, DRC and LVS among them, and each is open only on listed items: the slice misses setup by 15.0 ps on 15 endpoints, the filter bank hold by 17.6 ps on one scan input, both miss the clock slew limit and the partitions' IR-drop limit, and the slice is 0.6% over its cell ceiling.
The rebuilt top's RTL proof passes with its ECO round, and its LVS on the top of run 015 before the round (run 016).
The timing ECO round on the routed database was made to work in run 016 (a full detailed route after its changes, legalisation of resized cells, the flow's cell set, slew and clock repair); on the top it took setup from −331.4 ps on 158 endpoints to −306.0 ps on 94, hold from 81 endpoints to 7 at the slow corner (worst −122.9 ps, scan inputs), slew violators from 158 to 41 and load violators from 7 to 0, and the register clock slew now passes; the worst path now starts at a scan-head register that the tree clocks 181 ps late, behind the round's own hold buffers.
The top's port-register skew (91.6 ps against 52.5 ps) remains open, and its DRC has not been run on the rebuilt top.
Every check that is not met stands in `signoff/pending` with its figure or reason.
Only `SIGNOFF PASS` from the machine's `signoff` command is a sign-off.

## RTL freeze

The RTL is frozen from the revision that carries this section.
A later RTL change needs a reason from a report, a review finding or a failing test, and its commit message gives that reason.
CI runs coverage with the bench at every level.

## Targets and measured results

Each figure names the run that made it; the run records in `runs/` give the commands and the commit.
Slack is at the slow corner with 5% OCV and 30 ps uncertainty; before the clock tree it is with ideal clocks.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, base revision | 952.32 MHz (1050.06 ps), slack at least 0 at sign-off | routed, extracted, slow corner, sign-off: slice −15.0 ps (15 endpoints), filter bank +0.7 ps (run 016), top −306.0 ps (94 endpoints) after its ECO round (run 016; −331.4 ps without it, run 015) (**misses**); flat across the hierarchy −940.7 ps on the previous databases (run 014) | runs 015, 016 |
| hold at every corner | no violation | slice +0.9 ps; filter bank −17.6 ps on one scan input (run 016); top −122.9 ps on 7 endpoints at the slow corner, 47 at the fast one, scan inputs (run 016) (**misses**) | runs 015, 016 |
| core clock, ECO revision | 983.04 MHz (1017.25 ps) | not started | |
| stream throughput | one sample in 3 cycles | 3.00 cycles (`FIGURE sample_cycles`) | `test=workload` |
| update of a subband | at most 96 cycles | 91 cycles (`FIGURE update_cycles`) | `test=workload` |
| refresh of every subband | at most 384 cycles | 384 cycles (`FIGURE refresh_cycles`) | `test=workload` |
| function | bit-exact with the reference model | 12 of 12 runs pass at every level; mutants pass at every level, with the survivors and their reasons listed in `tb/README.rst`; the bench passes on the synthesized and routed netlists (`gatesim`) at every level (slice and filter bank again in run 016) | `make bench`, runs 014, 016 |
| coverage | 90% of lines and branches | top 99.4% of lines, 98.6% of branches; slice 98.9%, 97.3%; passes at every level | `make bench`, run 014 |
| netlist against RTL | proved | slice and filter bank pass (run 016); top: passes on the routed top of run 015 once the multiplier's digit products, which synthesis renames as a widened memory, rest on the random runs (23 of 9,385 compare points on random cycles) | run 016 |
| cells, slice | at most 66,000 without buffers and ties (1.5 × 44,000) | 66,395 (**miss**, 0.6% over) | run 006, run 014 |
| cells, filter bank | at most 60,000 without buffers and ties | 58,623 | run 006 |
| cells, top's own | at most 30,000 without buffers and ties | 20,446 | run 007 |
| utilization | 54% slice, 52% filter bank at the start | 53.9%, 51.9% at the floorplan; slice 56.2% routed | runs 009, 014 |
| outline | 1.5 : 1, channels at most 12 µm | top 476.064 × 318.06 µm (1.497 : 1), channels 9.996 and 10.368 µm; slice 127.44 × 152.82 µm | runs 010, 014 |
| PLL keep-out | 40 × 40 µm, no cells, no M1 to M7 | placement blockage and routing obstructions in place, `check-layout` passes on the routed top | run 014 |
| SLVT share | at most 32% of cells at every level | routed: slice 18.9%, filter bank 9.2%, top 6.5% | run 014 |
| scan chains | about 1,000 flops at most | slice 8 of 813 or 814, filter bank 12 of 918 or 919, top 8 (85 on `apb_clk`, 373 or 374 on `clk`); shift simulation on the routed netlists passes 8 of 8 chains at the slice, 12 of 12 at the filter bank and 52 of 52 at the top with its ECO round (run 016) | run 016, `make scan-sim` |
| four-state reset | no control output unknown after reset | passes, 656 cycles, 200 outputs, 6 APB transfers | `make xprop-sim` |
| clock trees | project targets: skew at most 150 ps, insertion at most 525 ps (partitions) and 1,050 ps (top) | routed, slow: slice 91.4 ps, 315.7 ps; filter bank 94.4 ps, 425.1 ps (run 016); top 362.2 ps, 1,227.7 ps on the previous database (run 014) (**miss**) | runs 014, 016 |
| clock and signal slew | Liberty's and the SDC's limits | signal slew and load: slice and filter bank pass (run 015), top 41 slew violators up to 0.896 ns, no load violator (**miss**, run 016; 158 and 7 in run 015); clock slew: slice 73.2 ps, filter bank 90.7 ps (**misses**, run 016), top 25.7 ps (run 016), against 60 ps | runs 014, 015 |
| static IR drop | 0.5% per partition, 2.0% at the top | slice 2.52%, filter bank 1.20% (run 016), top 2.77% (run 014) (**misses**) | runs 014, 016 |
| DRC, LVS | clean | slice and filter bank: 0 DRC violations, LVS (metal and vias traced to cell pins) passes (run 016); top: LVS passes on the rebuilt top of run 015 (run 016), DRC not run on it (**open**; run 014's unfinished run on the previous top held 22,360 markers, mostly via enclosures) | runs 014, 016 |
| power | recorded | slice 54.5 mW, filter bank 49.9 mW on the workload | run 016 |

Time of a full rebuild (`make signoff`), from the stage times of runs 012 and 013 on this 15-core, 47 GB machine, not measured as one run: the slice's stages took 107 minutes in all (75 in detailed routing), the filter bank's 134 (103), the top's 84, and each partition's views 6; the partitions' detailed routes need about 22 to 24 GB each and run one after the other, so the rebuild to the top's GDS takes about 5 h 20 min, and the three sign-off runs about 30 minutes more side by side.
In run 015, on a machine shared with the filter bank's global route, the top's placements and a CI trial, the slice's detailed route took 2 h 21 min.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `model/` | bit-exact reference model, case generator, model tests, table generator |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the kit's SRAMs |
| `tb/` | the self-checking testbench `pimc_tb` |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks by level, floorplan generator |
| `scripts/` | the project's own checks: floorplan and layout, scan shift and four-state simulation, flat timing, clock report, bump points |
| `signoff/` | sign-off configuration by level, the specification's limits and the pending list |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and GNU make.
`.ci/run` installs the Python packages, checks that the tools are present and runs `make -j4 test`, which took 19 min 40 s from a fresh clone on the 15-core machine, 47 minutes for a revision of run 015 while the machine was routing, and 32 min 22 s for the revision of run 016 beside the top's detailed route (exit 0, empty HOME).

## Use

```
make -j4 test          # what CI runs: model tests, lock, design, bench, coverage and mutants at every level,
                       # the slice through placement, early sign-off and the floorplan checks
make model-test        # reference model tests (the runs of many thousands of updates are in make model-long, outside CI)
make cases             # regenerates tests/cases and fails if they differ from the committed ones
make place-pimc_slice  # one level through placement (synth-, floorplan-, place-, cts-, route-, final-)
make grt-pimc_slice    # through global route; the partitions' detailed routes run one at a time (about 22 GB each)
make eco-pimc_slice    # the timing ECO (ECO_ROUNDS in the level's configuration), fill and GDS again from the routed database
make views-pimc_slice  # the partition's views for the top (VIEW_SOURCE=4_cts for views before routing)
make signoff           # every level from its sources to GDS, signoff run on each, then the scripts below
make scan-sim          # scan shift through every chain of every level
make xprop-sim         # four-state reset simulation of the RTL in Icarus
make flat-sta          # flat timing of the top with every level's netlist and parasitics
make clock-report-pimc_slice check-layout-pimc_slice   # clock trees and layout targets of one level
```

`build/` holds every result and is never committed.
Each stage writes its database, so a later stage restarts from it.
