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

  logic tap_select;

  // A configuration write takes a cycle in which no tap is read. The first cycle of a core reset
  // reads no tap either, and a write that still waits then is carried out, because the reset clears
  // the register that holds it and the table keeps its contents.
  assign tap_select = tap_read & ~rst;
  assign write_grant = write_request & ~tap_select;

  ec_sram_2048x39 #(
    .KEEP(24)
  ) u_sram (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .ce         (tap_select | write_grant),
    .we         (write_grant),
    .addr       (tap_select ? tap_addr : write_addr),
    .wdata      ({15'd0, write_data}),
    .rdata      (tap)
  );

endmodule
