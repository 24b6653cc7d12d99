module pimc_top_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fwd_valid,
  input  logic [31:0] fwd_rx,
  input  logic        syn_valid,
  input  logic [31:0] syn_data,
  input  logic [7:0]  align_delay,
  input  logic        enable,
  output logic        clean_tvalid,
  output logic [31:0] clean_tdata
);

  logic [7:0]  write_addr;
  logic        wrapped;
  logic        read_pending;
  logic [7:0]  read_addr;
  logic        read_ok;
  logic        read_enable;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  logic        ram_read;
  logic        ram_out_valid;
  logic        ram_out_ok;
  logic        ram_out_enable;
  logic [31:0] ram_out_data;
  logic [32:0] delayed_entry;

  logic        rx_filled;
  logic [32:0] rx_head;
  logic        replica_filled;
  logic [31:0] replica_head;
  logic        pop;
  logic        pair_valid;
  logic [32:0] pair_rx;
  logic [31:0] pair_replica;

  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic [15:0]        clean_i;
  logic [15:0]        clean_q;

  // Each forwarded sample is written in the cycle after it arrives and the delayed
  // sample is read in the cycle after that, so both fit one three-cycle slot. A
  // sample index below ALIGN_DELAY has never been written and reads as zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      wrapped <= 1'b0;
      read_pending <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      read_pending <= fwd_valid;
      ram_enable <= fwd_valid || read_pending;
      ram_write <= fwd_valid;
      if (fwd_valid) begin
        write_addr <= write_addr + 8'd1;
        wrapped <= wrapped || write_addr == 8'hff;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_valid) begin
      ram_addr <= write_addr;
      ram_wdata <= fwd_rx;
      read_addr <= write_addr - align_delay;
      read_ok <= wrapped || write_addr >= align_delay;
      read_enable <= enable;
    end else if (read_pending) begin
      ram_addr <= read_addr;
    end
  end

  pimc_sram_sp256x32 u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wr_data(ram_wdata),
    .rd_data(ram_rdata)
  );

  // macro output registered in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read <= 1'b0;
      ram_out_valid <= 1'b0;
    end else begin
      ram_read <= ram_enable && !ram_write;
      ram_out_valid <= ram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_read) begin
      ram_out_data <= ram_rdata;
      ram_out_ok <= read_ok;
      ram_out_enable <= read_enable;
    end
  end

  assign delayed_entry = {ram_out_enable, ram_out_ok ? ram_out_data : 32'd0};

  // The delayed receive samples and the replicas come back with constant but
  // different latencies, so both queue here and leave in pairs.
  pimc_top_fifo #(
    .WIDTH(33),
    .DEPTH(4)
  ) u_rx_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (ram_out_valid),
    .push_data(delayed_entry),
    .pop      (pop),
    .filled   (rx_filled),
    .head_data(rx_head)
  );

  pimc_top_fifo #(
    .WIDTH(32),
    .DEPTH(4)
  ) u_replica_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (syn_valid),
    .push_data(syn_data),
    .pop      (pop),
    .filled   (replica_filled),
    .head_data(replica_head)
  );

  assign pop = rx_filled && replica_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pair_rx <= rx_head;
      pair_replica <= replica_head;
    end
  end

  // subtraction
  assign diff_i = $signed({pair_rx[15], pair_rx[15:0]}) - $signed({pair_replica[15], pair_replica[15:0]});
  assign diff_q = $signed({pair_rx[31], pair_rx[31:16]}) - $signed({pair_replica[31], pair_replica[31:16]});

  always_comb begin
    if (diff_i[16] == diff_i[15]) begin
      clean_i = diff_i[15:0];
    end else begin
      clean_i = {diff_i[16], {15{!diff_i[16]}}};
    end
    if (diff_q[16] == diff_q[15]) begin
      clean_q = diff_q[15:0];
    end else begin
      clean_q = {diff_q[16], {15{!diff_q[16]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_tvalid <= 1'b0;
      clean_tdata <= '0;
    end else begin
      clean_tvalid <= pair_valid;
      if (pair_valid) begin
        if (pair_rx[32]) begin
          clean_tdata <= {clean_q, clean_i};
        end else begin
          clean_tdata <= pair_rx[31:0];
        end
      end
    end
  end

endmodule
