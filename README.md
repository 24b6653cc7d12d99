# Pademelon-PIMC

Pademelon-PIMC is the subband passive-intermodulation canceller of one receive path of an FDD radio unit, implemented in ASAP7.
The top forms the third-order basis x·|x|² from the transmit stream and shifts it by the duplex offset, two critically sampled 16-band DFT analysis banks split the basis and the receive stream, an 8-tap complex RLS filter in each subband predicts the receive subband from the basis history, and a synthesis bank rebuilds the replica that the top subtracts from the delayed receive stream.
The design is a hardened top (`pimc_top`) with four placements of the hardened RLS slice (`pimc_slice`) and one hardened filter bank (`pimc_fbank`), and 20 SRAM macros.
The base revision runs at 952.32 MHz; the 983.04 MHz revision follows by timing ECO.

![pimc_top after placement](doc/images/pimc_top_place.png)

**Status: not signed off.** Every level is synthesized and placed on its floorplan, and the function passes its testbench at every level.
Clock trees, routing, GDS and the full sign-off run are the next work; what is open is listed in `signoff/pending` and below.

## Targets and measured results

RESULTS_TABLE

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
`.ci/run` installs the Python packages and checks that the tools are present.

## Use

```
make test              # what CI runs: model tests, lock, design, bench and mutants at every level,
                       # the slice through placement, early sign-off and the floorplan checks
make model-test        # reference model tests
make cases             # regenerates tests/cases and fails if they differ from the committed ones
make place-pimc_slice  # one level through placement (synth-, floorplan-, place-, cts-, route-, final-)
make views-pimc_slice  # the partition's views for the top
```

`build/` holds every result and is never committed.
Each stage writes its database, so a later stage restarts from it.
