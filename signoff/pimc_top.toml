include = "signoff/pimc_top.limits.toml"
design = "designs/pimc_top.json"

[files]
synth = "build/pimc_top/results/asap7/pimc_top/base/1_2_yosys.v"
odb = "build/pimc_top/results/asap7/pimc_top/base/6_final.odb"
gds = "build/pimc_top/results/asap7/pimc_top/base/6_final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/pimc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# hardened partitions, timed by their placed views
[[macro]]
name = "pimc_slice"
lef = "build/pimc_slice/views/pimc_slice.lef"
lib = { slow = "build/pimc_slice/views/pimc_slice_slow.lib", typical = "build/pimc_slice/views/pimc_slice_typical.lib", fast = "build/pimc_slice/views/pimc_slice_fast.lib" }

[[macro]]
name = "pimc_fbank"
lef = "build/pimc_fbank/views/pimc_fbank.lef"
lib = { slow = "build/pimc_fbank/views/pimc_fbank_slow.lib", typical = "build/pimc_fbank/views/pimc_fbank_typical.lib", fast = "build/pimc_fbank/views/pimc_fbank_fast.lib" }

# scan ports: the tester's side takes 30% of the period
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]
output_pct = [0, 30]

# shift mode keeps the functional budgets at its own period
[[timing.port]]
name = ["tx_*", "rx_*"]
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = ["clean_*"]
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0, 4.5]
output_ns = [0, 4.5]
