module ec_round_sat #(
  parameter int WIDTH = 29,
  parameter int SHIFT = 11
) (
  input  logic [WIDTH-1:0] biased,
  output logic [15:0]      result
);

  // biased holds v + 2^(SHIFT-1), and a tie below zero rounds away from zero
  logic signed [WIDTH-SHIFT-1:0] quotient;
  logic                          tie;
  logic signed [WIDTH-SHIFT:0]   rounded;

  assign quotient = biased[WIDTH-1:SHIFT];
  assign tie = (biased[SHIFT-1:0] == '0) & (quotient[WIDTH-SHIFT-1] | (quotient == '0));
  assign rounded = (WIDTH - SHIFT + 1)'(quotient) - (WIDTH - SHIFT + 1)'(tie);

  always_comb begin
    if (rounded > 32767) begin
      result = 16'h7fff;
    end else if (rounded < -32768) begin
      result = 16'h8000;
    end else begin
      result = rounded[15:0];
    end
  end

endmodule
