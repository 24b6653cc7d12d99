module pimc_sram_rf32x46 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data
);

  fakeregfile_32x46 u_macro (
    .rclk     (clk),
    .ren_in   (rd_en),
    .raddr_in (rd_addr),
    .rdata_out(rd_data),
    .wclk     (clk),
    .wen_in   (wr_en),
    .waddr_in (wr_addr),
    .wdata_in (wr_data),
    .wmask_in ({46{1'b1}})
  );

endmodule
