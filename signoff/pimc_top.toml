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

# Synthesis maps the digit-product array of the 16 x 32 multiplier (an unpacked array
# read only at constant indices) as a memory, widens it to two words of 84 bits
# (opt_mem_widen) and names each flop by the wide word and its bit (digit_product[0][0]
# to [1][83] in the netlist). The proof pairs registers by name, so these rest
# on the random runs; gate simulation of the bench and the proof against the synthesized
# netlist cover them too.
[[retimed]]
registers = ["u_basis.u_scale_mult.digit_product"]
reason = "Yosys's opt_mem_widen merges the eight 21-bit digit products into two 84-bit words and names the flops by word and bit, so no flop keeps its RTL name"

# Clock-domain crossings between apb_clk and core_clk (specification, "Clocks and resets")
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "request and acknowledge toggles of the APB handshake, two flops each (u_regs.u_req_sync, u_apb.u_ack_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.sync_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, synchronous release through pimc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.sync_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, synchronous release through pimc_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "read data and error are held by the core side while ack is high; the APB side loads them only when its synchronised ack has risen"

[[crossing]]
scheme = "other"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "address, data and direction are held by the APB side while req is high; the core side copies them every cycle and decodes the copy, and acts on copy and decode only once its synchronised req has been high for a cycle (decide needs req_seen and req_sync in pimc_regs); exercised by the bench's APB runs, not proved"

# hardened partitions, as routed
[[macro]]
name = "pimc_slice"
lef = "build/pimc_slice/views/pimc_slice.lef"
gds = "build/pimc_slice/views/pimc_slice.gds"
lib = { slow = "build/pimc_slice/views/pimc_slice_slow.lib", typical = "build/pimc_slice/views/pimc_slice_typical.lib", fast = "build/pimc_slice/views/pimc_slice_fast.lib" }

[[macro]]
name = "pimc_fbank"
lef = "build/pimc_fbank/views/pimc_fbank.lef"
gds = "build/pimc_fbank/views/pimc_fbank.gds"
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

# Feed points: one bump a 50 um grid point, VDD in even columns and VSS in odd ones, each on
# the nearest M9 strap of its net (written by scripts/bump_sources.py from the floorplan).
[power]
sources.VDD = [
  ["M9", 5.000, 9.000],
  ["M9", 5.000, 59.000],
  ["M9", 5.000, 109.000],
  ["M9", 5.000, 159.000],
  ["M9", 5.000, 209.000],
  ["M9", 5.000, 259.000],
  ["M9", 5.000, 309.000],
  ["M9", 113.000, 9.000],
  ["M9", 113.000, 59.000],
  ["M9", 113.000, 109.000],
  ["M9", 113.000, 159.000],
  ["M9", 113.000, 209.000],
  ["M9", 113.000, 259.000],
  ["M9", 113.000, 309.000],
  ["M9", 221.000, 9.000],
  ["M9", 221.000, 59.000],
  ["M9", 221.000, 109.000],
  ["M9", 221.000, 159.000],
  ["M9", 221.000, 209.000],
  ["M9", 221.000, 259.000],
  ["M9", 221.000, 309.000],
  ["M9", 307.400, 9.000],
  ["M9", 307.400, 59.000],
  ["M9", 307.400, 109.000],
  ["M9", 307.400, 159.000],
  ["M9", 307.400, 209.000],
  ["M9", 307.400, 259.000],
  ["M9", 307.400, 309.000],
  ["M9", 415.400, 9.000],
  ["M9", 415.400, 59.000],
  ["M9", 415.400, 109.000],
  ["M9", 415.400, 159.000],
  ["M9", 415.400, 209.000],
  ["M9", 415.400, 259.000],
  ["M9", 415.400, 309.000],
]
sources.VSS = [
  ["M9", 67.880, 9.000],
  ["M9", 67.880, 59.000],
  ["M9", 67.880, 109.000],
  ["M9", 67.880, 159.000],
  ["M9", 67.880, 209.000],
  ["M9", 67.880, 259.000],
  ["M9", 67.880, 309.000],
  ["M9", 154.280, 9.000],
  ["M9", 154.280, 59.000],
  ["M9", 154.280, 109.000],
  ["M9", 154.280, 159.000],
  ["M9", 154.280, 209.000],
  ["M9", 154.280, 259.000],
  ["M9", 154.280, 309.000],
  ["M9", 262.280, 9.000],
  ["M9", 262.280, 59.000],
  ["M9", 262.280, 109.000],
  ["M9", 262.280, 159.000],
  ["M9", 262.280, 209.000],
  ["M9", 262.280, 259.000],
  ["M9", 262.280, 309.000],
  ["M9", 370.280, 9.000],
  ["M9", 370.280, 59.000],
  ["M9", 370.280, 109.000],
  ["M9", 370.280, 159.000],
  ["M9", 370.280, 209.000],
  ["M9", 370.280, 259.000],
  ["M9", 370.280, 309.000],
  ["M9", 456.680, 9.000],
  ["M9", 456.680, 59.000],
  ["M9", 456.680, 109.000],
  ["M9", 456.680, 159.000],
  ["M9", 456.680, 209.000],
  ["M9", 456.680, 259.000],
  ["M9", 456.680, 309.000],
]
