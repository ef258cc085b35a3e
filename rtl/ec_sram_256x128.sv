module ec_sram_256x128 #(
  parameter int KEEP = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [127:0]     wdata,
  output logic [KEEP-1:0]  rdata
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] rd_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         read_q;
  logic         gclk;

  fakeram_256x128 u_macro (
    .rd_out (rd_out),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (ce)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce & ~we;
    end
  end

  // the access takes 218 ps, so rd_out goes straight into a register
  ec_clock_gate u_gate (
    .clk        (clk),
    .enable     (read_q),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk) begin
    rdata <= rd_out[KEEP-1:0];
  end

endmodule
