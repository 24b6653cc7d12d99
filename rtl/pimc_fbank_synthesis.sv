module pimc_fbank_synthesis (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              strobe,
  input  logic [3:0]        rep_valid,
  input  logic [3:0][1:0]   rep_band,
  input  logic [3:0][45:0]  rep_data,
  input  logic              rotator_claim,
  output logic              request_valid,
  output logic [3:0]        request_turn,
  output logic [5:0]        request_tag,
  output logic [1:0][25:0]  request_data,
  input  logic              early_valid,
  input  logic [5:0]        early_tag,
  input  logic              result_valid,
  input  logic [5:0]        result_tag,
  input  logic [1:0][25:0]  result_data,
  output logic              zword_write,
  output logic [5:0]        zword_address,
  output logic [63:0]       zword_data,
  output logic [7:0]        slot_valid,
  output logic              rep_missing
);

  // assertion enable, set by the first reset; two-state, so it starts at 0 in simulation
  bit checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // replica collection, the i-th replica of a slice is local band i mod 4
  logic [3:0][1:0]  band_count;
  logic [3:0]       slice_done;
  logic             block_collected;
  logic [3:0]       ring_start;
  logic [3:0]       ring_first;
  logic [3:0][1:0]  ring_exponent;
  logic [3:0][45:0] replica;

  assign block_collected = &slice_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_count <= '0;
      slice_done <= '0;
      ring_start <= '0;
    end else begin
      ring_start <= rep_valid;
      for (int s = 0; s < 4; s++) begin
        if (rep_valid[s]) begin
          band_count[s] <= band_count[s] + 2'd1;
        end
        if (rep_valid[s] && (band_count[s] == 2'd3)) begin
          slice_done[s] <= 1'b1;
        end else if (block_collected) begin
          slice_done[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rep_valid[s]) begin
        replica[s] <= rep_data[s];
        ring_first[s] <= (band_count[s] == 2'd0);
        ring_exponent[s] <= band_count[s];
      end
    end
  end

  no_replica_ahead : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (rep_valid & slice_done) == 4'd0);

  for (genvar s = 0; s < 4; s++) begin : g_order
    replica_band_order : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !rep_valid[s] || (rep_band[s] == band_count[s]));
  end

  // stage A rings, one per slice
  logic [3:0]                 ring_busy;
  logic [3:0][3:0][1:0][24:0] ring;

  for (genvar s = 0; s < 4; s++) begin : g_ring
    logic [1:0][22:0] ring_data;

    assign ring_data[0] = replica[s][22:0];
    assign ring_data[1] = replica[s][45:23];

    pimc_fbank_ring #(.ENTRIES(4), .IN_WIDTH(23), .WIDTH(25)) u_ring (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .start   (ring_start[s]),
      .first   (ring_first[s]),
      .exponent(ring_exponent[s]),
      .data    (ring_data),
      .busy    (ring_busy[s]),
      .entries (ring[s])
    );
  end

  no_ring_overrun : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (ring_start & ring_busy) == 4'd0);

  // transform of a collected block once its last ring update is done
  logic [2:0] settle;
  logic       load;
  logic       running;
  logic [3:0] issued;
  logic [3:0] written;
  logic [3:0] step;
  logic [1:0] engine_column;
  logic [1:0] engine_band;
  logic       column_ready;
  logic [2:0] block_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      load <= 1'b0;
    end else begin
      load <= (settle == 3'd1);
      if (block_collected) begin
        settle <= 3'd5;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
    end
  end

  no_transform_overlap : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(load && running));

  // rotation requests of columns 1..3, rows 1..3, whenever the analysis leaves the rotator free
  logic       request_issue;
  logic [1:0] request_row;
  logic [1:0] request_column;

  assign request_issue = running && (issued != 4'd9) && !rotator_claim;

  always_comb begin
    if (issued < 4'd3) begin
      request_column = 2'd1;
      request_row = 2'(issued + 4'd1);
    end else if (issued < 4'd6) begin
      request_column = 2'd2;
      request_row = 2'(issued - 4'd2);
    end else begin
      request_column = 2'd3;
      request_row = 2'(issued - 4'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_issue;
    end
  end

  always_ff @(posedge clk) begin
    request_turn <= 4'(request_row * request_column);
    request_tag <= {2'd2, request_row, request_column};
  end

  // engine order: column 0 and column 1 band by band, then columns 2 and 3 interleaved per band,
  // because word 1 is read six cycles after word 0 when the last replica comes at the K_REP limit
  always_comb begin
    if (!step[3]) begin
      engine_column = step[3:2];
      engine_band = step[1:0];
    end else begin
      engine_column = {1'b1, step[0]};
      engine_band = step[2:1];
    end
    case (engine_column)
      2'd0: column_ready = 1'b1;
      2'd1: column_ready = (written >= 4'd3);
      2'd2: column_ready = (written >= 4'd6);
      default: column_ready = (written == 4'd9);
    endcase
  end

  logic write_back;

  assign write_back = result_valid && (result_tag[5:4] == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issued <= '0;
      written <= '0;
      step <= '0;
    end else begin
      if (load) begin
        running <= 1'b1;
        issued <= '0;
        written <= '0;
        step <= '0;
      end else if (running) begin
        if (request_issue) begin
          issued <= issued + 4'd1;
        end
        if (write_back) begin
          written <= written + 4'd1;
        end
        if (column_ready) begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  logic [3:0][3:0][1:0][24:0] load_data;
  logic                       out_valid;
  logic [1:0][27:0]           out_data;

  assign load_data = ring;

  pimc_fbank_buffer #(.IN_WIDTH(25), .WIDTH(26)) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .load_data     (load_data),
    .write_request (early_valid && (early_tag[5:4] == 2'd2)),
    .write_row     (early_tag[3:2]),
    .write_col     (early_tag[1:0]),
    .write_data    (result_data),
    .read_request  (request_issue),
    .read_row      (request_row),
    .read_col      (request_column),
    .read_data     (request_data),
    .column_request(running && !load && column_ready),
    .column        (engine_column),
    .band          (engine_band),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  // z' = sat_16(rnd(Z, 7)); columns 0 and 2 are held until columns 1 and 3 complete words 2q and 2q+1
  function automatic logic [15:0] finish(input logic [27:0] value);
    logic signed [27:0] rounded;
    rounded = (signed'(value) + 28'sd64) >>> 7;
    if (rounded > 28'sd32767) begin
      finish = 16'h7fff;
    end else if (rounded < -28'sd32768) begin
      finish = 16'h8000;
    end else begin
      finish = rounded[15:0];
    end
  endfunction

  // engine step delayed to the buffer output, with the hold selects decoded a cycle early
  logic [2:0]       stage_valid;
  logic [2:0][1:0]  stage_column;
  logic [2:0][1:0]  stage_band;
  logic [3:0]       hold_enable;
  logic [3:0]       hold_select;
  logic             word_ready;
  logic [2:0]       word_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      hold_enable <= '0;
      word_ready <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], running && !load && column_ready};
      for (int b = 0; b < 4; b++) begin
        hold_enable[b] <= stage_valid[2] && !stage_column[2][0] && (stage_band[2] == 2'(b));
      end
      word_ready <= stage_valid[2] && stage_column[2][0];
    end
  end

  always_ff @(posedge clk) begin
    stage_column <= {stage_column[1:0], engine_column};
    stage_band <= {stage_band[1:0], engine_band};
    for (int b = 0; b < 4; b++) begin
      hold_select[b] <= (stage_band[2] == 2'(b));
    end
    word_address <= {stage_band[2], stage_column[2][1]};
  end

  logic [31:0]      finished;
  logic [3:0][31:0] held;
  logic [31:0]      held_word;

  assign finished = {finish(out_data[1]), finish(out_data[0])};

  for (genvar b = 0; b < 4; b++) begin : g_hold
    logic hold_clk;

    pimc_clock_gate u_gate (
      .clk        (clk),
      .enable     (hold_enable[b]),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    logic [31:0] value;

    always_ff @(posedge hold_clk) begin
      value <= finished;
    end

    assign held[b] = value;
  end

  always_comb begin
    held_word = '0;
    for (int b = 0; b < 4; b++) begin
      held_word = held_word | (held[b] & {32{hold_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    zword_address <= {block_slot, word_address};
    zword_data <= {finished, held_word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zword_write <= 1'b0;
      block_slot <= '0;
    end else begin
      zword_write <= word_ready;
      if (zword_write && (zword_address[2:0] == 3'd7)) begin
        block_slot <= block_slot + 3'd1;
      end
    end
  end

  no_stray_output : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    out_valid == (word_ready || (hold_enable != '0)));

  // judgment of block n/16 - 4 at a fixed delay after strobe n
  localparam int JUDGE_DELAY = 9;

  logic [6:0] strobe_count;
  logic       past_four_blocks;
  logic [3:0] judge_timer;
  logic       judge_pending;
  logic [2:0] judge_slot;
  logic [7:0] blocks_collected;
  logic [7:0] blocks_judged;
  logic [7:0] collected_margin;
  logic       block_complete;

  assign collected_margin = blocks_collected - blocks_judged;
  assign block_complete = !collected_margin[7] && (collected_margin != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_count <= '0;
      past_four_blocks <= 1'b0;
      judge_timer <= '0;
      judge_pending <= 1'b0;
      judge_slot <= '0;
      blocks_collected <= '0;
      blocks_judged <= '0;
      slot_valid <= '0;
      rep_missing <= 1'b0;
    end else begin
      rep_missing <= 1'b0;
      if (block_collected) begin
        blocks_collected <= blocks_collected + 8'd1;
      end
      if (strobe) begin
        strobe_count <= strobe_count + 7'd1;
        if (strobe_count == 7'd63) begin
          past_four_blocks <= 1'b1;
        end
      end
      if (strobe && past_four_blocks && (strobe_count[3:0] == 4'd0)) begin
        judge_pending <= 1'b1;
        judge_timer <= 4'(JUDGE_DELAY - 1);
        judge_slot <= strobe_count[6:4] - 3'd4;
      end else if (judge_pending) begin
        judge_timer <= judge_timer - 4'd1;
        if (judge_timer == 4'd0) begin
          judge_pending <= 1'b0;
          slot_valid[judge_slot] <= block_complete;
          rep_missing <= !block_complete;
          blocks_judged <= blocks_judged + 8'd1;
        end
      end
    end
  end

endmodule
