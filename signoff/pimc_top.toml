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
