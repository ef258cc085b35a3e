module ec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic force_open,
  output logic gclk
);

  // held open in reset so that synchronous resets reach the gated registers
  logic gate_enable;

  assign gate_enable = enable | force_open;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
