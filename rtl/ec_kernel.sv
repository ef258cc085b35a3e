module ec_kernel (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        tap_read,
  input  logic [10:0] tap_addr,
  output logic [23:0] tap,

  input  logic        write_request,
  input  logic [10:0] write_addr,
  input  logic [23:0] write_data,
  output logic        write_grant
);

  // a configuration write only takes a cycle in which no tap is read
  assign write_grant = write_request & ~tap_read;

  ec_sram_2048x39 #(
    .KEEP(24)
  ) u_sram (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .ce         (tap_read | write_grant),
    .we         (write_grant),
    .addr       (tap_read ? tap_addr : write_addr),
    .wdata      ({15'd0, write_data}),
    .rdata      (tap)
  );

endmodule
