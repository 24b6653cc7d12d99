{
 "top": "pimc_slice",
 "files": [
  "rtl/pimc_tables_pkg.sv",
  "rtl/pimc_recip.sv",
  "rtl/pimc_slice.sv",
  "rtl/pimc_slice_add.sv",
  "rtl/pimc_slice_cmul.sv",
  "rtl/pimc_slice_csa.sv",
  "rtl/pimc_slice_filter.sv",
  "rtl/pimc_slice_leading.sv",
  "rtl/pimc_slice_mul.sv",
  "rtl/pimc_slice_pwrite.sv",
  "rtl/pimc_slice_shift.sv",
  "rtl/pimc_slice_snapshot.sv",
  "rtl/pimc_slice_update.sv",
  "rtl/pimc_slice_weights.sv",
  "rtl/pimc_slice_window.sv",
  "rtl/pimc_clock_gate.sv",
  "rtl/pimc_sram_rf128x64.sv",
  "rtl/pimc_sram_rf32x46.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.05006,
   "target_ns": 1.05006
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pimc_tb",
  "files": [
   "rtl/pimc_tables_pkg.sv",
   "rtl/pimc_apb_slave.sv",
   "rtl/pimc_fbank.sv",
   "rtl/pimc_fbank_analysis.sv",
   "rtl/pimc_fbank_buffer.sv",
   "rtl/pimc_fbank_mul.sv",
   "rtl/pimc_fbank_polyphase.sv",
   "rtl/pimc_fbank_ring.sv",
   "rtl/pimc_fbank_rotator.sv",
   "rtl/pimc_fbank_synthesis.sv",
   "rtl/pimc_regs.sv",
   "rtl/pimc_reset_sync.sv",
   "rtl/pimc_sram_rf64x64.sv",
   "rtl/pimc_sram_sp256x32.sv",
   "rtl/pimc_sync.sv",
   "rtl/pimc_top.sv",
   "rtl/pimc_top_align.sv",
   "rtl/pimc_top_basis.sv",
   "rtl/pimc_top_fifo.sv",
   "rtl/pimc_top_input.sv",
   "rtl/pimc_top_mult.sv",
   "tb/pimc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=bypass",
   "+test=frozen",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_overlap",
   "+test=restart",
   "+test=gap",
   "+test=errors",
   "+test=nco_peak",
   "+test=modes",
   "+test=tone"
  ],
  "instance": "dut.u_slice0"
 },
 "spec": "doc/spec.rst",
 "model": "model/pimc_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pimc_slice/config.mk",
  "sdc": [
   "constraints/pimc_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "update_cycles",
  "claimed": 91
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}