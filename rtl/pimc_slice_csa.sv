module pimc_slice_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int count, int levels);
    int n;
    n = count;
    for (int l = 0; l < levels; l++) begin
      n = n - n / 3;
    end
    return n;
  endfunction

  function automatic int tree_depth(int count);
    int n;
    int d;
    n = count;
    d = 0;
    while (n > 2) begin
      n = n - n / 3;
      d = d + 1;
    end
    return d;
  endfunction

  localparam int LEVELS = tree_depth(ROWS);

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(ROWS, l);
    logic [WIDTH-1:0] value [COUNT];

    if (l == 0) begin : g_input
      for (genvar k = 0; k < COUNT; k++) begin : g_row
        assign value[k] = rows[k];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(ROWS, l - 1);
      localparam int GROUPS = PREVIOUS / 3;
      for (genvar k = 0; k < GROUPS; k++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;
        assign x = g_level[l-1].value[3*k];
        assign y = g_level[l-1].value[3*k+1];
        assign z = g_level[l-1].value[3*k+2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign value[2*k] = x ^ y ^ z;
        assign value[2*k+1] = {majority, 1'b0};
      end
      for (genvar k = 0; k < PREVIOUS - 3 * GROUPS; k++) begin : g_pass
        assign value[2*GROUPS+k] = g_level[l-1].value[3*GROUPS+k];
      end
    end
  end

  if (rows_after(ROWS, LEVELS) == 1) begin : g_single
    assign sum = g_level[LEVELS].value[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].value[0];
    assign carry = g_level[LEVELS].value[1];
  end

endmodule
