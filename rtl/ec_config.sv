module ec_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         write_valid,
  input  logic [15:0]  write_addr,
  input  logic [31:0]  write_data,
  output logic         write_done,

  output logic         kernel_request,
  output logic [10:0]  kernel_addr,
  output logic [23:0]  kernel_data,
  input  logic         kernel_grant,

  output logic         cancel_en,
  output logic         lms_en,
  output logic [11:0]  zero_bin,
  output logic [239:0] lms_step
);

  localparam logic [15:0] ADDR_CONTROL  = 16'h0800;
  localparam logic [15:0] ADDR_ZERO_BIN = 16'h0801;
  localparam logic [15:0] ADDR_LMS_STEP = 16'h0810;

  logic kernel_write;

  assign kernel_write = write_valid & (write_addr < 16'h0800);
  assign kernel_request = kernel_write;
  assign kernel_addr = write_addr[10:0];
  assign kernel_data = write_data[23:0];
  assign write_done = write_valid & (~kernel_write | kernel_grant);

  // control
  logic write_control;
  logic gclk_control;

  assign write_control = write_valid & (write_addr == ADDR_CONTROL);

  ec_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (write_control),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_control)
  );

  always_ff @(posedge gclk_control) begin
    if (rst) begin
      cancel_en <= 1'b1;
      lms_en <= 1'b1;
    end else begin
      cancel_en <= write_data[0];
      lms_en <= write_data[1];
    end
  end

  // zero bin
  logic write_zero_bin;
  logic gclk_zero_bin;

  assign write_zero_bin = write_valid & (write_addr == ADDR_ZERO_BIN);

  ec_clock_gate u_gate_zero_bin (
    .clk        (clk),
    .enable     (write_zero_bin),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_zero_bin)
  );

  always_ff @(posedge gclk_zero_bin) begin
    if (rst) begin
      zero_bin <= 12'd1920;
    end else begin
      zero_bin <= write_data[11:0];
    end
  end

  // lms steps, four bits for each of the 60 subcarrier groups
  for (genvar g = 0; g < 8; g++) begin : g_step
    localparam int BITS = (g == 7) ? 16 : 32;
    logic write_step;
    logic gclk_step;

    assign write_step = write_valid & (write_addr == ADDR_LMS_STEP + 16'(g));

    ec_clock_gate u_gate_step (
      .clk        (clk),
      .enable     (write_step),
      .test_enable(test_enable),
      .force_open (rst),
      .gclk       (gclk_step)
    );

    logic [BITS-1:0] step;

    always_ff @(posedge gclk_step) begin
      if (rst) begin
        step <= {(BITS / 4){4'h4}};
      end else begin
        step <= write_data[BITS-1:0];
      end
    end

    assign lms_step[32*g +: BITS] = step;
  end

endmodule
