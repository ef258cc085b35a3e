module ec_booth_mult #(
  parameter int A_WIDTH = 16,
  parameter int DIGITS  = 6,
  parameter int WIDTH   = 29,
  parameter bit TAIL    = 1'b1
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [DIGITS-1:0]  neg,
  input  logic [DIGITS-1:0]  one,
  input  logic [DIGITS-1:0]  two,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(ec_arith_pkg::booth_offset(A_WIDTH, DIGITS));

  logic [DIGITS-1:0][WIDTH-1:0] rows;

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] value;
    logic [WIDTH-1:0] shifted;

    assign magnitude = one[i] ? {a[A_WIDTH-1], a} : (two[i] ? {a, 1'b0} : '0);
    assign value = magnitude ^ {(A_WIDTH + 1){neg[i]}};

    assign shifted = WIDTH'({~value[A_WIDTH], value[A_WIDTH-1:0]}) << (2 * i);

    if (i == 0) begin : g_first
      assign rows[i] = shifted;
    end else begin : g_next
      assign rows[i] = shifted | (WIDTH'(neg[i-1]) << (2 * i - 2));
    end
  end

  // without the tail the caller adds the offset and the last negate bit at 2 DIGITS - 2 a stage later
  if (TAIL) begin : g_tail
    logic [WIDTH-1:0] tail;

    assign tail = CONSTANT | (WIDTH'(neg[DIGITS-1]) << (2 * DIGITS - 2));

    ec_csa_tree #(
      .ROWS (DIGITS + 1),
      .WIDTH(WIDTH)
    ) u_tree (
      .rows ({tail, rows}),
      .sum  (sum),
      .carry(carry)
    );
  end else begin : g_no_tail
    ec_csa_tree #(
      .ROWS (DIGITS),
      .WIDTH(WIDTH)
    ) u_tree (
      .rows (rows),
      .sum  (sum),
      .carry(carry)
    );
  end

endmodule
