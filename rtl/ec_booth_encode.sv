module ec_booth_encode #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] neg,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two
);

  logic [WIDTH:0] bits;

  assign bits = {value, 1'b0};

  // radix-4 digits, value = sum of (-2 b[2i+1] + b[2i] + b[2i-1]) 4^i
  for (genvar i = 0; i < WIDTH / 2; i++) begin : g_digit
    assign neg[i] = bits[2*i+2];
    assign one[i] = bits[2*i+1] ^ bits[2*i];
    assign two[i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
  end

endmodule
