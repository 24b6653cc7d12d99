include = "signoff/pimc_fbank_eco.limits.toml"
design = "designs/pimc_fbank.json"

# The ECO changes sizes, thresholds and buffers only, so the base's synthesized netlist
# stays the reference for the equivalence proof.
[files]
synth = "build/pimc_fbank/results/asap7/pimc_fbank/base/1_2_yosys.v"
odb = "build/pimc_fbank/results/asap7/pimc_fbank/eco/6_final.odb"
gds = "build/pimc_fbank/results/asap7/pimc_fbank/eco/6_final.gds"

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
# every cell, and every wire: its first round swaps thresholds only (eco/pimc_fbank_r1.tcl)
# and stops on any other change. A second round (eco/pimc_fbank_r2.tcl) names its new
# cells and nets eco_r2_ and writes the entries for the start cells that it moved and the
# start nets that it routed again to eco_r2_except.txt, to be added below.
[frozen]
start = "build/pimc_fbank/results/asap7/pimc_fbank/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
layers = ["M1", "M2", "M5", "M6"]
except = []
reason = "threshold swaps keep every cell's place and pins"

[[mode]]
name = "func"
sdc = ["eco/pimc_fbank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_fbank.shift.sdc"]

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

# The slices' band numbers are read only by the bench's assertion that each replica
# arrives in band order (replica_band_order in pimc_fbank_synthesis), so synthesis keeps
# no logic on them.
[[allow]]
what = "unread_input"
names = ["rep0_band", "rep1_band", "rep2_band", "rep3_band"]
reason = "band numbers from the slices, checked only by a simulation assertion of the replica order"

# the workload runs at the revision's period
[power]
workload = "test=workload +period_ns=1.01725"
