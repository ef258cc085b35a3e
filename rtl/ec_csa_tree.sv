module ec_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_depth();

  // wallace levels of 3:2 compressors, modulo 2^WIDTH
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      for (genvar j = 0; j < ABOVE / 3; j++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;
        assign x = g_level[level-1].row[3*j];
        assign y = g_level[level-1].row[3*j+1];
        assign z = g_level[level-1].row[3*j+2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign row[2*j] = x ^ y ^ z;
        assign row[2*j+1] = {majority, 1'b0};
      end
      for (genvar j = 0; j < ABOVE % 3; j++) begin : g_pass
        assign row[2*(ABOVE/3)+j] = g_level[level-1].row[3*(ABOVE/3)+j];
      end
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].row[0];
    assign carry = g_level[LEVELS].row[1];
  end

endmodule
