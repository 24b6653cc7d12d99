# Pademelon-PIMC

Pademelon-PIMC is the subband passive-intermodulation canceller of one receive path of an FDD radio unit, implemented in ASAP7.
The top forms the third-order basis x·|x|² from the transmit stream and shifts it by the duplex offset, two critically sampled 16-band DFT analysis banks split the basis and the receive stream, an 8-tap complex RLS filter in each subband predicts the receive subband from the basis history, and a synthesis bank rebuilds the replica that the top subtracts from the delayed receive stream.
The design is a hardened top (`pimc_top`) with four placements of the hardened RLS slice (`pimc_slice`) and one hardened filter bank (`pimc_fbank`), and 20 SRAM macros.

**Base revision, 952.32 MHz: not signed off.** `pimc_slice` gives `SIGNOFF PASS` (run 025, and again on its rebuild in run 026); `pimc_fbank` gives `SIGNOFF PASS` (run 025, `b7f5343`); the top is open, and every miss stands in `signoff/pending` with its figure, cause and run.
**ECO revision, 983.04 MHz: not signed off.** The slice's one round of threshold swaps gives `SIGNOFF PASS` at 1017.25 ps (run 025); the filter bank's and the top's rounds have not run on the rebuilt databases.
Only `SIGNOFF PASS` from the machine's `signoff` command is a sign-off.

![pimc_top's clock trunk and chains at global route (run 023): the clock enters at the channel between slices 0 and 1, runs down the west channel to a root south of the filter bank, and reaches the strips, the partition pins and the reset stages beside them along the channels](doc/images/pimc_top_clock_trunk.png)

## Status

Closed:

- `pimc_slice` and `pimc_fbank`, base revision: every check of their whole sign-off runs passes (run 025; the slice again in run 026); clock slew 29.3 and 27.0 ps against 60 ps.
- Transmit pairing: one fixed pairing at every transmit lead from 3 cycles behind to 8 ahead, at 3 and 4 cycles per sample and at 31 cycles for 8 with the transmit cadence at any of the eight phases against the strobes', with nothing discarded and `TX_UNDERRUN` at 0 once the pairing has formed; the pairing is back by the third strobe after a missing, extra, late or dropped sample at 3 or 4 cycles per sample, by the eighth at 31 cycles for 8 and by the ninth with the transmit cadence at another phase (`test=pairing`, `test=cadence`, `test=tx_phase`, `test_tx_pairing_at_transmit_phase`, run 029).
- APB answer at a core reset's assertion: only the acknowledge is qualified by the asynchronously cleared stage, which `make check-reset-cones` holds at every level (run 026).
- `make signoff` includes the ECO revision's rounds, their disturbance and SLVT checks and its sign-off runs (not yet run as one command).

Open, each with its row in `signoff/pending`:

- `pimc_top`: laid out again from the current RTL in run 029 and taken through two ECO rounds, against the slice's routed views and the filter bank's clock-tree views. Its sign-off run after the second round gives `SIGNOFF OPEN`: setup (+9.1 ps, est.), hold (+19.5 ps), signal slew, clock slew, port-register skew and every other check that could run pass; DRC, LVS, power and IR drop could not run, because the filter bank's rebuild was not routed in time, and the `levels` check waits on the same.
- `pimc_fbank`: its run 025 database passes; its rebuild was taken to global route in runs 026 and 027, and its detailed routes of runs 028 and 029 had not ended when the top was signed off (run 029's stood in its fourth iteration at landing, 2,932 violations after the third, and was left running).
- Flat timing across the hierarchy and the ECO revision of the filter bank and the top.

The record of each run in `runs/` gives the commands, the reports and what was not run.
The RTL is frozen: a later change needs a reason from a report, a review finding or a failing test, given in its commit message.

## Targets and measured results

Sign-off figures are at the slow corner with 5% OCV and 30 ps uncertainty, from `signoff run` on the routed and extracted databases; commits name the revision that the run built.
Setup and hold figures include the RAMs' arcs, whose only model is typical and stands in at every corner with a 1.10 derate, and IR-drop figures rest on the RAM powers that the requirements estimate: both are estimates (est.).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, base revision | 952.32 MHz (1050.06 ps), setup slack ≥ 0 | (est.) slice +11.2 ps; filter bank +6.8 ps; top +9.1 ps against the filter bank's clock-tree views; flat −224.1 ps (**miss**) | slice and filter bank 025 `c206dde`, top 029 `35797f8`, flat 021 `63d3fc9` |
| core clock, ECO revision | 983.04 MHz (1017.25 ps) | (est.) slice +5.1 ps, `SIGNOFF PASS`; filter bank −8.46 ps after its swap round in the flow's timing (**miss**, round 2 not run); top not run | slice 025 `374eba7` |
| hold, every corner | no violation | (est.) slice +4.1 ps (both revisions); filter bank +8.7 ps; top +19.5 ps; flat −89.6 ps (**miss**) | partitions 025, top 029, flat 021 |
| stream throughput | one sample in 3 cycles | 3.00 cycles | `test=workload`, 025 `c558555` |
| update of a subband | at most 96 cycles | 91 cycles | `test=workload`, 025 `c558555` |
| refresh of every subband | at most 384 cycles | 384 cycles | `test=workload`, 025 `c558555` |
| function | bit-exact with the reference model | 12 sign-off runs pass at every level, and `test=reset_phase`, `pairing`, `cadence` and `tx_phase` through `make bench-run` | 029 `b78bb39` (top), 022 `ce30dbe` |
| coverage | 90% of lines and branches | top 99.37%, 98.59%; slice 98.91%, 97.31%; filter bank 99.72%, 99.57% | top 029 `b78bb39`, others 022 `ce30dbe` |
| mutants | caught, survivors explained | top 28 of 30, slice 27, filter bank 26; survivors in `tb/README.rst` | top 029, others 022 |
| planned cells | slice 66,000, filter bank 59,000, top 20,000 | 66,395 (ceiling 1.5 ×), 58,623, 20,446 | 006, 007, 014 |
| die area (goal) | slice 19,600, filter bank 20,250, top 153,500 µm² | 19,475, 20,131, 151,417 µm² | slice 025, others 022 |
| channels | at most 12 µm | 9.996 and 10.368 µm | 014 |
| SLVT share | at most 32% of cells | slice 18.9% (ECO 19.2%), filter bank 9.3%, top 10.0% | slice 025, top 029, filter bank 021 |
| clock slew | 60 ps at the typical corner | slice 29.3 ps; filter bank 27.0 ps; top 39.6 ps | partitions 025, top 029 |
| port-register skew | 5% of the period (52.5 ps) | slice 35.9 ps; filter bank 19.2 ps; top 29.6 ps | partitions 025, top 029 |
| signal slew | 320 ps | slice 295 ps; filter bank 312.8 ps; top 296.2 ps | partitions 025, top 029 |
| static IR drop | 1.2% per partition, 1.3% at the top | (est.) slice 0.63% VDD, 0.67% VSS; filter bank 1.06% VDD, 1.17% VSS; top 2.39% (**miss**) | partitions 025, top 021 |
| DRC, LVS | clean | slice and filter bank pass; top passes at run 021, not run since (no routed filter bank layout in runs 026 to 029) | partitions 025, top 021 |
| scan chains | about 1,000 flops at most | 8, 12 and 52 chains, shift simulation passes | 021 |
| four-state reset | no control output unknown | passes | 022 `ce30dbe` |
| project clock report | skew ≤ 150 ps | slice 58.5 ps; top 70.7 ps (against the filter bank's clock-tree views); filter bank 94.9 ps | slice 025, top 029, filter bank 021 |

The top's figures of run 029 come from a whole sign-off run of the top of the current RTL after its second ECO round (`signoff run signoff/pimc_top.toml --record`, `SIGNOFF OPEN`), timed against the slice's routed views and the filter bank's clock-tree views, whose clock latency is not the routed one; its drop, power, DRC and LVS checks could not run without the filter bank's routed layout.

## Revisions

Only the period of `core_clk` in mode `func` differs between the two revisions' limits.

| limit | base (`signoff/LEVEL.limits.toml`) | ECO (`signoff/LEVEL_eco.limits.toml`) |
| --- | --- | --- |
| `core_clk`, mode `func` | 1.05006 ns | 1.01725 ns |
| every other limit and goal | as locked | equal to the base's |

## Build

```
make -j4 test          # what CI runs: model tests, lock, design, bench, coverage and mutants at every level,
                       # the reset_phase, pairing, cadence and tx_phase runs, the slice through placement, early sign-off,
                       # floorplan checks and the reset-cone check of the RTL
make grt-pimc_slice    # one level through global route (synth-, floorplan-, place-, cts-, grt-, route-, final-)
make closed-pimc_slice # a level to GDS with its own ECOs after routing
make views-pimc_slice  # a partition's views for the top (VIEW_SOURCE=4_cts before routing)
make signoff           # every level from its sources to GDS with its sign-off run and the project's scripts, then the
                       # ECO revision's rounds with their checks, its sign-off runs and the scripts on its databases
make eco-rev-pimc_slice eco-check-pimc_slice   # the ECO revision's rounds and their disturbance check
make handoff           # hand-off views of both revisions from the routed databases (handoff-base alone)
make scan-sim xprop-sim flat-sta clock-report-pimc_top check-layout-pimc_top
```

`build/` holds every result and is never committed; each stage writes its database and a later stage restarts from it.
The partitions' detailed routes need about 23 GB each and run one after the other on a 47 GB machine.
In run 025 the slice took 25 minutes from synthesis to its clock tree, 9 minutes of global route with repair and 55 minutes of detailed route on 7 threads (23.3 GB), and its whole sign-off run 25 to 30 minutes; the filter bank's detailed route takes about two hours (25 GB), and the top's 58 minutes on 4 threads (12.2 GB). A partition's detailed route beside the top's and a sign-off run exceeded the 47 GB machine (run 025).
`make signoff` has not been run as one command.
`eco/pimc_fbank_r2.tcl`, the filter bank's second ECO round, was written against the filter bank of `33afa2c` and has not run; `make signoff` leaves it out (`ECO_REV_ROUNDS_pimc_fbank = 1`).
The top's ECO rounds ran one make call a round in run 029 (`make ECO_FIRST_ROUND=N ECO_ROUNDS=N eco-pimc_top` for N = 1, 2, each on the round before it, about an hour each at 7 threads); `make closed-pimc_top` runs three rounds in one call (`ECO_ROUNDS = 3`), which has not been run.
`flow/register_groups.tcl`, which moved register groups with their logic after the top's global placement, is no longer sourced by the flow, since the top now holds those groups through its global placement (`flow/register_anchors.tcl`); it runs at commit `43f5f04`.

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
`.ci/run` installs the Python packages, checks that the tools are present and runs `make -j4 test` (26 min 28 s for `19a76e7` from a fresh clone with an empty HOME, at low priority beside the top's ECO round; 14 min 41 s for `0cbbcb0`).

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
