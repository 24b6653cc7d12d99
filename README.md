# Pademelon-PIMC

Pademelon-PIMC is the subband passive-intermodulation canceller of one receive path of an FDD radio unit, implemented in ASAP7.
The top forms the third-order basis x·|x|² from the transmit stream and shifts it by the duplex offset, two critically sampled 16-band DFT analysis banks split the basis and the receive stream, an 8-tap complex RLS filter in each subband predicts the receive subband from the basis history, and a synthesis bank rebuilds the replica that the top subtracts from the delayed receive stream.
The design is a hardened top (`pimc_top`) with four placements of the hardened RLS slice (`pimc_slice`) and one hardened filter bank (`pimc_fbank`), and 20 SRAM macros.
The base revision targets 952.32 MHz, and a timing ECO on its routed database is to raise it to 983.04 MHz.

![pimc_top after placement](doc/images/pimc_top_place.png)

**Status: not signed off.** The design is at its trial netlist: every level is synthesized and placed on its floorplan within 5% of the clock, and the testbench passes at every level with the partitions tested where they stand in the top.
`signoff run` passes lock, design, bench and mutants at every level, coverage at the top, and the early run (constraints, exceptions, taps) at every level.
Clock trees, routing, GDS, the whole sign-off run and the ECO revision are the next work.
Every check that is not met or not yet run stands in `signoff/pending` with its figure or reason; the one measured miss is the slice's cell count, 0.6% over its ceiling.
Only `SIGNOFF PASS` from the machine's `signoff` command is a sign-off.

## Targets and measured results

Each figure names the run that made it; the run records in `runs/` name the commit of their RTL. Slack is at the slow corner after placement, with ideal clocks, 5% OCV, 30 ps uncertainty and the scan flops in.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, base revision | 952.32 MHz (1050.06 ps), slack at least 0 at sign-off | placed: slice −2.6 ps, filter bank +4.4 ps, top −5.2 ps (target at this stage −53 ps) | runs 006, 007 |
| core clock, ECO revision | 983.04 MHz (1017.25 ps) | not started | |
| stream throughput | one sample in 3 cycles | 3.00 cycles (`FIGURE sample_cycles`) | `test=workload` |
| update of a subband | at most 96 cycles | 91 cycles (`FIGURE update_cycles`) | `test=workload` |
| refresh of every subband | at most 384 cycles | 384 cycles (`FIGURE refresh_cycles`) | `test=workload` |
| function | bit-exact with the reference model | 11 of 11 runs pass at every level; mutants pass at every level; coverage passes at the top | `make bench` in CI |
| cells, slice | at most 66,000 without buffers and ties (1.5 × 44,000) | 66,395 (**miss**, 0.6% over) | run 006, `signoff run --only size` |
| cells, filter bank | at most 60,000 without buffers and ties | 58,623 | run 006, `signoff run --only size` |
| cells, top's own | at most 30,000 without buffers and ties | 20,446 | run 007, `signoff run --only size` |
| starting utilization | 54% slice, 52% filter bank | 53.9%, 51.9% | run 006 |
| outline | 1.5 : 1, channels at most 12 µm | 476.064 × 318.06 µm (1.497 : 1), channels 10.04 to 10.37 µm | run 007 |
| PLL keep-out | 40 × 40 µm, no cells, no M1 to M7 | placement blockage and routing obstructions in place, `check_floorplan` passes | run 007 |
| pin edges | inputs west, output east, APB south | `check_floorplan` passes at every level | runs 006, 007 |
| SLVT share | at most 32% of cells at every level | slice 19.9%, filter bank 9.9%, top 7.0% | runs 006, 007 |
| static IR drop | 0.5% per partition, 2.0% at the top | not measured yet | |
| hold at SS and FF | no violation | not measured at sign-off; a −63.2 ps miss after the top's clock tree is open | run 005 |
| DRC, LVS | clean | no GDS yet | |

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
| `scripts/` | the project's own checks of the floorplan and scan targets |
| `signoff/` | sign-off configuration by level, the specification's limits and the pending list |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Python 3 with NumPy and pytest, and GNU make.
`.ci/run` installs the Python packages, checks that the tools are present and runs `make -j4 test`, which took 19 min 40 s from a fresh clone on the 15-core machine.

## Use

```
make -j4 test          # what CI runs: model tests, lock, design, bench and mutants at every level,
                       # the slice through placement, early sign-off and the floorplan checks
make model-test        # reference model tests (the runs of many thousands of updates are in make model-long, outside CI)
make cases             # regenerates tests/cases and fails if they differ from the committed ones
make place-pimc_slice  # one level through placement (synth-, floorplan-, place-, cts-, route-, final-)
make views-pimc_slice  # the partition's views for the top
```

`build/` holds every result and is never committed.
Each stage writes its database, so a later stage restarts from it.
