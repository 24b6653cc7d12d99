module pimc_slice_weights (
  input  logic        clk,
  input  logic        reset,
  input  logic        checking,
  input  logic        restart,

  input  logic        filter_request,
  input  logic [4:0]  filter_address,
  input  logic        update_request,
  input  logic [4:0]  update_address,
  output logic        update_grant,
  input  logic        window_request,
  input  logic [4:0]  window_address,
  output logic        window_grant,
  input  logic        window_block,
  output logic [45:0] read_data,

  input  logic        update_write,
  input  logic [4:0]  update_write_address,
  input  logic [45:0] update_write_data,
  input  logic        window_write,
  input  logic [4:0]  window_write_address,
  input  logic [45:0] window_write_data
);

  // read port: filter pass first, then the update, then the window
  assign update_grant = update_request && !filter_request;
  assign window_grant = window_request && !filter_request && !update_request && !window_block;

  logic        read_enable;
  logic [4:0]  read_address;
  logic        read_valid;
  logic [45:0] macro_data;
  logic [45:0] data_q;
  logic        valid_q;
  logic        write_enable;
  logic [4:0]  write_address;
  logic [45:0] write_data;
  logic [31:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable <= filter_request || update_grant || window_grant;
      write_enable <= update_write || window_write;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_request) begin
      read_address <= filter_address;
    end else if (update_grant) begin
      read_address <= update_address;
    end else begin
      read_address <= window_address;
    end
    if (update_write) begin
      write_address <= update_write_address;
      write_data <= update_write_data;
    end else begin
      write_address <= window_write_address;
      write_data <= window_write_data;
    end
  end

  pimc_sram_rf32x46 u_weight (
    .clk    (clk),
    .rd_en  (read_enable),
    .rd_addr(read_address),
    .rd_data(macro_data),
    .wr_en  (write_enable),
    .wr_addr(write_address),
    .wr_data(write_data)
  );

  // valid bits follow the macro: a read sees writes of earlier cycles only, and a read in
  // the restart cycle already sees the cleared bits, so no pass mixes old and zero weights
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      valid <= '0;
    end else if (write_enable) begin
      valid[write_address] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_valid <= valid[read_address] && !restart;
    valid_q <= read_valid;
    data_q <= macro_data;
  end

  assign read_data = valid_q ? data_q : '0;

  // an update write never meets a read of the same word
  logic update_write_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_write_q <= 1'b0;
    end else begin
      update_write_q <= update_write;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && read_enable && write_enable && update_write_q) begin
      assert (read_address != write_address);
    end
  end

endmodule
