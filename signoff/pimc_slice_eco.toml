include = "signoff/pimc_slice_eco.limits.toml"
design = "designs/pimc_slice.json"

# The ECO changes sizes, thresholds and buffers only, so the base's synthesized netlist
# stays the reference for the equivalence proof.
[files]
synth = "build/pimc_slice/results/asap7/pimc_slice/base/1_2_yosys.v"
odb = "build/pimc_slice/results/asap7/pimc_slice/eco/6_final.odb"
gds = "build/pimc_slice/results/asap7/pimc_slice/eco/6_final.gds"

# the bench runs the whole design, so every macro model is named here
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The ECO keeps the base's ports and pin shapes, outline and clock tree, the place of
# every cell, and every wire: its one round swaps thresholds only (eco/pimc_slice_r1.tcl),
# and stops on any other change.
[frozen]
start = "build/pimc_slice/results/asap7/pimc_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
layers = ["M1", "M2", "M5", "M6"]
except = []
reason = "threshold swaps keep every cell's place and pins"

[[mode]]
name = "func"
sdc = ["eco/pimc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Every partition port is registered at its edge, so the partition's own part of a port
# path is one flop and buffers, and the outside takes 70% of the period.
[[timing.port]]
name = ["*"]
input_pct = [0, 70]
output_pct = [0, 70]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# the workload runs at the revision's period
[power]
workload = "test=workload +period_ns=1.01725"
