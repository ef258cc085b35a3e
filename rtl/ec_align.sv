module ec_align (
  input  logic        smp_clk,
  input  logic        smp_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ts_valid,
  input  logic        ts_kind,
  input  logic [3:0]  ts_tag,
  input  logic [10:0] ts_cp,
  input  logic [19:0] ts_time,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic        desc_pass,
  output logic [3:0]  desc_us_tag,
  output logic [3:0]  desc_a_tag,
  output logic        desc_has_b,
  output logic [12:0] desc_tau,
  output logic [11:0] desc_step_b,
  output logic [5:0]  desc_phase
);

  localparam int DESC_WIDTH = 40;
  localparam int QUEUE_WIDTH = 41;

  // sample side
  logic                  push_valid;
  logic [DESC_WIDTH-1:0] push_data;

  ec_align_smp u_smp (
    .clk        (smp_clk),
    .rst        (smp_rst),
    .ts_valid   (ts_valid),
    .ts_kind    (ts_kind),
    .ts_tag     (ts_tag),
    .ts_cp      (ts_cp),
    .ts_time    (ts_time),
    .push_valid (push_valid),
    .push_data  (push_data)
  );

  // the angle step of symbol b is formed here on the slow clock, and crosses in place of its cyclic prefix
  logic                   push_pass;
  logic [3:0]             push_us_tag;
  logic [3:0]             push_a_tag;
  logic                   push_has_b;
  logic [12:0]            push_tau;
  logic [10:0]            push_cp_b;
  logic [5:0]             push_phase;
  logic [QUEUE_WIDTH-1:0] push_word;

  assign {push_pass, push_us_tag, push_a_tag, push_has_b, push_tau, push_cp_b, push_phase} = push_data;
  assign push_word = {push_pass, push_us_tag, push_a_tag, push_has_b, push_tau, push_tau[11:0] - {1'b0, push_cp_b}, push_phase};

  // descriptor queue of four, a descriptor that meets a full queue is lost
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   fifo_wr_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [QUEUE_WIDTH-1:0] fifo_rd_data;

  ec_async_fifo #(.WIDTH(QUEUE_WIDTH)) u_fifo (
    .wr_clk   (smp_clk),
    .wr_rst   (smp_rst),
    .wr_valid (push_valid),
    .wr_ready (fifo_wr_ready),
    .wr_data  (push_word),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (desc_valid),
    .rd_ready (desc_ready),
    .rd_data  (fifo_rd_data)
  );

  assign {desc_pass, desc_us_tag, desc_a_tag, desc_has_b, desc_tau, desc_step_b, desc_phase} = fifo_rd_data;

endmodule
