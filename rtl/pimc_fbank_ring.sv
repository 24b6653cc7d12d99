module pimc_fbank_ring #(
  parameter int ENTRIES = 8,
  parameter int IN_WIDTH = 20,
  parameter int WIDTH = 22
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                start,
  input  logic                                first,
  input  logic [1:0]                          exponent,
  input  logic signed [1:0][IN_WIDTH-1:0]     data,
  output logic                                busy,
  output logic signed [ENTRIES-1:0][1:0][WIDTH-1:0] entries
);

  typedef logic signed [WIDTH-1:0] sample_t;

  // four terms per input, data * j^(k * exponent) for k = 0..3, each added one cycle after it is formed
  logic [1:0] count;
  logic       fresh;
  logic       adding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      fresh <= 1'b0;
      adding <= 1'b0;
    end else begin
      adding <= start || busy;
      if (start) begin
        busy <= 1'b1;
        count <= 2'd1;
        fresh <= first;
      end else if (busy) begin
        count <= count + 2'd1;
        if (count == 2'd3) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // term selects for the next cycle: turn 0 unless the ring is busy then, so a start always finds turn 0
  logic [1:0] next_count;
  logic [1:0] next_turn;
  logic       next_busy;

  assign next_busy = start || (busy && (count != 2'd3));
  assign next_count = start ? 2'd1 : 2'(count + 2'd1);
  assign next_turn = next_busy ? 2'(next_count * exponent) : 2'd0;

  // term registers per part; the selects are kept once per part and the clear flag once per half-word
  // to limit their fanout
  localparam int LOW = WIDTH / 2;

  logic [1:0] clear_low;
  logic [1:0] clear_high;
  logic [1:0] negate;
  sample_t    term [2];

  for (genvar part = 0; part < 2; part++) begin : g_term
    logic source;
    logic flip;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source <= (part == 1);
        flip <= 1'b0;
      end else begin
        source <= next_turn[0] ^ (part == 1);
        flip <= (part == 0) ? (next_turn[1] ^ next_turn[0]) : next_turn[1];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      clear_low[part] <= start ? first : fresh;
      clear_high[part] <= start ? first : fresh;
      negate[part] <= flip;
      term[part] <= WIDTH'(signed'(data[source])) ^ {WIDTH{flip}};
    end
  end

  logic ring_clk;

  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (adding),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      entries[i] <= entries[i + 1];
    end
    for (int part = 0; part < 2; part++) begin
      entries[ENTRIES-1][part] <= (entries[0][part] & {{(WIDTH - LOW){!clear_high[part]}}, {LOW{!clear_low[part]}}})
                                  + term[part] + sample_t'(negate[part]);
    end
  end

endmodule
