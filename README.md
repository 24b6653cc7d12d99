# Pademelon-PIMC

Pademelon-PIMC is the subband passive-intermodulation canceller of one receive path of an FDD radio unit, implemented in ASAP7.
The top forms the third-order basis x·|x|² from the transmit stream and shifts it by the duplex offset, two critically sampled 16-band DFT analysis banks split the basis and the receive stream, an 8-tap complex RLS filter in each subband predicts the receive subband from the basis history, and a synthesis bank rebuilds the replica that the top subtracts from the delayed receive stream.
The design is a hardened top (`pimc_top`) with four placements of the hardened RLS slice (`pimc_slice`) and one hardened filter bank (`pimc_fbank`), and 20 SRAM macros.

**Base revision, 952.32 MHz: not signed off.** No level gives `SIGNOFF PASS`; every miss stands in `signoff/pending` with its figure, cause and run.
**ECO revision, 983.04 MHz: not started.** Its round scripts, configurations and checks are in `eco/` and `signoff/*_eco.toml`, tried without detailed routing on the databases of runs 020 and 021.
Only `SIGNOFF PASS` from the machine's `signoff` command is a sign-off.

![pimc_top's clock trunk and chains at global route (run 023): the clock enters at the channel between slices 0 and 1, runs down the west channel to a root south of the filter bank, and reaches the strips, the partition pins and the reset stages beside them along the channels](doc/images/pimc_top_clock_trunk.png)

## Status

Every level has been taken from RTL to GDS with whole sign-off runs (run 021: slice and filter bank OPEN only on clock slew and IR drop, top OPEN on setup, hold, slew, port skew, IR drop and levels).
At RTL freeze the limits were corrected (planned cells, the IR-drop split, die-area goals), and the fixes at the causes of run 021's misses were built (run 022):

- the top's core reset reaches each region and partition pin through a stage of its own, and the register file's outputs and returns pass a register stage at the mouth of each vertical channel (`rtl/pimc_top.sv`, `rtl/pimc_top_mouth.sv`);
- a drawn clock trunk from the west face to a root south of the filter bank, with balanced chains to the strips and partition pins (`flow/clock_trunk.tcl`);
- M5 straps over every partition RAM, and partition supply pins cut at the top's M7 landings for both slice orientations (`flow/pdn_partition.tcl`, `flow/supply_pins.tcl`);
- tighter leaf clusters and clock gates moved to their registers in the partitions, and the kit's 320 ps transition limit on the partitions' view inputs.

The slice was routed again with these and signed off in a whole run: its IR drop now meets its share (1.03%), and it is open on clock slew (83.4 ps) and 0.6 ps of hold on one RAM input (run 022).
The filter bank was routed and signed off without its ECOs (run 023): its IR drop meets its share (1.08%); it fails hold (the hold ECO stopped in its route), one output's setup by 28.6 ps and one slew, and its clock slew is worse (156.7 ps) with the tighter clusters, which missed at both partitions.
The top's west channel is kept free of logic along slice 0's bus and its partition-pin reset stages have clock chains of their own (run 023).
Run 024 made the post-route ECOs read port budgets as sign-off does, and found that the hold ECO's incremental detailed route stops on pins without access point on untouched nets (DRT-1231) at both partitions, so neither partition's hold ECO has landed.
Against the filter bank's routed views the top's global route stops on nets across the filter bank (GRT-0232); the scan chains are now stitched after the stage moves and such nets are sent round the filter bank's south end (`flow/partition_crossings.tcl`); with that the global route passes at setup −211.1 ps after sizing (run 024). Run 023's routed top was taken through its two ECO rounds against the routed views; it has had no sign-off run since run 021.
The record of each run in `runs/` gives the commands, the reports and what was not run.

The RTL is frozen: a later change needs a reason from a report, a review finding or a failing test, given in its commit message (the stages of run 022 give run 021's reports).

## Targets and measured results

Sign-off figures are at the slow corner with 5% OCV and 30 ps uncertainty, from `signoff run` on the routed and extracted databases; commits name the revision that the run built.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, base revision | 952.32 MHz (1050.06 ps), setup slack ≥ 0 | slice +6.5 ps; filter bank −28.6 ps on one output (**miss**); top −132.6 ps on 99 endpoints at sign-off (**miss**), +48.8 ps routed in the flow's timing (023, no sign-off); flat −224.1 ps (**miss**) | slice 022 `57e7a7b`, filter bank 023 `7579e35`, others 021 `63d3fc9` |
| hold, every corner | no violation | slice −0.6 ps on one RAM input (**miss**); filter bank −28.0 ps on 68 endpoints, no hold ECO (**miss**); top −113.8 ps and −36.9 ps on scan outputs (**miss**); flat −89.6 ps (**miss**) | slice 022 `57e7a7b`, filter bank 023 `7579e35`, others 021 `63d3fc9` |
| core clock, ECO revision | 983.04 MHz (1017.25 ps) | dry runs only, no sign-off | 022 `d02c4b1` |
| stream throughput | one sample in 3 cycles | 3.00 cycles | `test=workload`, 022 `ce30dbe` |
| update of a subband | at most 96 cycles | 91 cycles | `test=workload`, 022 `ce30dbe` |
| refresh of every subband | at most 384 cycles | 384 cycles | `test=workload`, 022 `ce30dbe` |
| function | bit-exact with the reference model | 12 sign-off runs pass at every level, and `test=reset_phase` through `make bench-run` | 022 `ce30dbe` |
| coverage | 90% of lines and branches | top 99.36%, 98.57%; slice 98.91%, 97.31%; filter bank 99.72%, 99.57% | 022 `ce30dbe` |
| mutants | caught, survivors explained | top 28 of 30, slice 27, filter bank 26; survivors in `tb/README.rst` | 022 `ce30dbe` |
| planned cells | slice 66,000, filter bank 59,000, top 20,000 | 66,395 (ceiling 1.5 ×), 58,623, 20,446 | 006, 007, 014 |
| die area (goal) | slice 19,600, filter bank 20,250, top 153,500 µm² | 19,475, 20,131, 151,417 µm² | 022 |
| channels | at most 12 µm | 9.996 and 10.368 µm | 014 |
| SLVT share | at most 32% of cells | slice 19.3%, filter bank 9.3%, top 7.0% | slice 022, others 021 (filter bank of 023 not measured) |
| clock slew | 60 ps at the typical corner | slice 83.4 ps on 48 pins, filter bank 156.7 ps on 218 (**misses**); top passes | slice 022, filter bank 023, top 021 |
| port-register skew | 5% of the period (52.5 ps) | filter bank 75.2 ps (**miss**); top 101.4 ps (**miss**) | filter bank 023 `7579e35`, top 021 `63d3fc9` |
| signal slew | 320 ps | filter bank 333.7 ps on one pin (**miss**); top 1.298 ns on 166 pins at sign-off (**miss**), none over in the flow's timing of the routed top (023) | filter bank 023 `7579e35`, top 021 `63d3fc9` |
| static IR drop | 1.2% per partition, 1.3% at the top | slice 0.79% VDD, 1.03% VSS; filter bank 1.08%; top 2.39% (**miss**); worst sums per rail not yet measured on one build | slice 022 `57e7a7b`, filter bank 023 `7579e35`, top 021 |
| DRC, LVS | clean | pass at every level (DRC on the windows that the command draws) | 020, 021 |
| scan chains | about 1,000 flops at most | 8, 12 and 52 chains, shift simulation passes | 021 |
| four-state reset | no control output unknown | passes | 022 `ce30dbe` |
| project clock report | skew ≤ 150 ps | slice 80.0 ps, filter bank 94.9 ps; top 269.8 ps (**miss**) | slice 022, others 021 |

## Revisions

Only the period of `core_clk` in mode `func` differs between the two revisions' limits.

| limit | base (`signoff/LEVEL.limits.toml`) | ECO (`signoff/LEVEL_eco.limits.toml`) |
| --- | --- | --- |
| `core_clk`, mode `func` | 1.05006 ns | 1.01725 ns |
| every other limit and goal | as locked | equal to the base's |

## Build

```
make -j4 test          # what CI runs: model tests, lock, design, bench, coverage and mutants at every level,
                       # the reset_phase run, the slice through placement, early sign-off, floorplan checks
make grt-pimc_slice    # one level through global route (synth-, floorplan-, place-, cts-, grt-, route-, final-)
make closed-pimc_slice # a level to GDS with its own ECOs after routing
make views-pimc_slice  # a partition's views for the top (VIEW_SOURCE=4_cts before routing)
make signoff           # every level from its sources to GDS and its sign-off run, then the project's scripts
make eco-rev-pimc_slice eco-check-pimc_slice   # the ECO revision's rounds and their disturbance check
make handoff           # hand-off views of both revisions from the routed databases (handoff-base alone)
make scan-sim xprop-sim flat-sta clock-report-pimc_top check-layout-pimc_top
```

`build/` holds every result and is never committed; each stage writes its database and a later stage restarts from it.
The partitions' detailed routes need about 23 GB each and run one after the other on a 47 GB machine.
In runs 020 to 022 a partition took about 45 minutes from synthesis to its clock tree, 25 to 40 minutes of global route with repair and 1 h 50 min to 2 h 10 min of detailed route on 7 threads; the top's detailed route took 50 minutes, an ECO round 55 minutes, and its whole sign-off run 1 h 29 min at 14 jobs.
`make signoff` has not been run as one command.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/REVISION/LEVEL/` for each level and for both revisions (`base` and `eco`), from the routed databases `6_final.*` in the level's results folder of that revision.
It reads no database that is missing and starts no flow stage, so it stops with an error until `make closed-LEVEL` and `make eco-rev-LEVEL` have written them; `make handoff-base` and `make handoff-eco-pimc_slice` write a part.
A level's folder replaces the old one only when every file has been written and is not empty.

| view | file | source |
| --- | --- | --- |
| layout | `LEVEL.gds` | `6_final.gds` |
| abstract | `LEVEL.lef` | `flow/views.tcl` on `6_final.odb` |
| timing models | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `flow/views.tcl`, one session a corner, on `6_final.odb` and `6_final.spef` with the revision's `func` SDC read without port drivers |
| netlist | `LEVEL.v` | `6_final.v` |
| parasitics | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | `6_final.spef`, the flow's one extraction, which serves every corner since ASAP7 has one extraction rule set |
| constraints | `LEVEL.func.sdc`, `LEVEL.shift.sdc`, `constraints/pimc_common.tcl`, `constraints/LEVEL.tcl` | `constraints/`; the ECO revision's `func` SDC from `eco/` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and GNU make.
`.ci/run` installs the Python packages, checks that the tools are present and runs `make -j4 test` (31 min 20 s for `7579e35` from a fresh clone with an empty HOME, beside a partition's sign-off run; 25 min 33 s for `2bb72eb`).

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
| `scripts/` | the project's own checks: floorplan and layout, scan shift and four-state simulation, flat timing, clock report, bump points, ECO disturbance, pictures |
| `eco/` | the ECO revision's round scripts, SDCs and notes |
| `signoff/` | sign-off configuration by level, the specification's limits and the pending list |
| `runs/` | run table and records of the runs that decided something |
