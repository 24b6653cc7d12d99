module pimc_slice_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // sklansky parallel prefix
  function automatic int log2_ceiling(int value);
    int result;
    result = 0;
    while ((1 << result) < value) begin
      result = result + 1;
    end
    return result;
  endfunction

  localparam int LEVELS = log2_ceiling(WIDTH);

  // bit k of g is the carry into sum bit k
  logic [WIDTH-1:0] generate_in;
  logic [WIDTH-1:0] propagate_in;

  assign generate_in = {a[WIDTH-2:0] & b[WIDTH-2:0], carry_in};
  assign propagate_in = {a[WIDTH-2:0] ^ b[WIDTH-2:0], 1'b0};

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [WIDTH-1:0] g;
    if (l == 0) begin : g_first
      assign g = generate_in;
    end else begin : g_next
      for (genvar k = 0; k < WIDTH; k++) begin : g_bit
        localparam int SPAN = 1 << (l - 1);
        if ((k / SPAN) % 2 == 1) begin : g_merge
          localparam int SOURCE = (k / SPAN) * SPAN - 1;
          assign g[k] = g_level[l-1].g[k] | (g_level[l-1].g_group.p[k] & g_level[l-1].g[SOURCE]);
        end else begin : g_keep
          assign g[k] = g_level[l-1].g[k];
        end
      end
    end
    if (l < LEVELS) begin : g_group
      logic [WIDTH-1:0] p;
      if (l == 0) begin : g_first
        assign p = propagate_in;
      end else begin : g_next
        for (genvar k = 0; k < WIDTH; k++) begin : g_bit
          localparam int SPAN = 1 << (l - 1);
          if ((k / SPAN) % 2 == 1) begin : g_merge
            localparam int SOURCE = (k / SPAN) * SPAN - 1;
            assign p[k] = g_level[l-1].g_group.p[k] & g_level[l-1].g_group.p[SOURCE];
          end else begin : g_keep
            assign p[k] = g_level[l-1].g_group.p[k];
          end
        end
      end
    end
  end

  assign sum = a ^ b ^ g_level[LEVELS].g;

endmodule
