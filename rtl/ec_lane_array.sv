module ec_lane_array #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,

  input  logic                   tap_valid,
  input  logic                   tap_first,
  input  logic                   tap_last,
  input  logic                   tap_load_a,
  input  logic                   tap_load_b,
  input  logic                   tap_inst,
  input  logic [23:0]            kernel_tap,

  output logic                   chain_load_a_next,
  output logic                   chain_load_b_next,
  output logic                   chain_advance_next,
  input  logic [LANES-1:0][31:0] chain,

  output logic [LANES-1:0][67:0] hold,
  output logic                   landing,
  output logic                   landing_inst
);

  localparam int COPIES = (LANES + 3) / 4;

  // control follows the tap: table read, tap copy, lane operand and chain, product, sum, accumulate, hold
  logic [7:1] valid;
  logic [5:1] first;
  logic [7:1] last;
  logic [2:1] load_a;
  logic [2:1] load_b;
  logic [7:1] inst;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      load_a <= '0;
      load_b <= '0;
      inst <= '0;
      landing <= 1'b0;
      landing_inst <= 1'b0;
    end else begin
      valid <= {valid[6:1], tap_valid};
      first <= {first[4:1], tap_first};
      last <= {last[6:1], tap_last};
      load_a <= {load_a[1], tap_load_a};
      load_b <= {load_b[1], tap_load_b};
      inst <= {inst[6:1], tap_inst};
      landing <= valid[7] & last[7];
      landing_inst <= inst[7];
    end
  end

  // the window registers the chain controls, so they leave a cycle early
  assign chain_load_a_next = valid[2] & load_a[2];
  assign chain_load_b_next = valid[2] & load_b[2];
  assign chain_advance_next = valid[2] & ~load_a[2] & ~load_b[2];

  // booth digits of the tap, one registered copy for every three or four lanes, then one in each lane
  logic [5:0] i_neg;
  logic [5:0] i_one;
  logic [5:0] i_two;
  logic [5:0] q_neg;
  logic [5:0] q_one;
  logic [5:0] q_two;

  ec_booth_encode #(.WIDTH(12)) u_encode_i (
    .value(kernel_tap[11:0]),
    .neg  (i_neg),
    .one  (i_one),
    .two  (i_two)
  );

  ec_booth_encode #(.WIDTH(12)) u_encode_q (
    .value(kernel_tap[23:12]),
    .neg  (q_neg),
    .one  (q_one),
    .two  (q_two)
  );

  logic [COPIES-1:0][35:0] tap_copy;
  logic                    gclk_copy;

  ec_clock_gate u_gate_copy (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_copy)
  );

  always_ff @(posedge gclk_copy) begin
    for (int j = 0; j < COPIES; j++) begin
      tap_copy[j] <= {q_two, q_one, q_neg, i_two, i_one, i_neg};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int COPY = l * COPIES / LANES;

    ec_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .test_enable      (test_enable),
      .echo             (chain[l]),
      .k_i_neg          (tap_copy[COPY][5:0]),
      .k_i_one          (tap_copy[COPY][11:6]),
      .k_i_two          (tap_copy[COPY][17:12]),
      .k_q_neg          (tap_copy[COPY][23:18]),
      .k_q_one          (tap_copy[COPY][29:24]),
      .k_q_two          (tap_copy[COPY][35:30]),
      .operand_enable   (valid[3]),
      .product_enable   (valid[4]),
      .sum_enable       (valid[5]),
      .accumulate_enable(valid[6]),
      .accumulate_load  (first[5]),
      .hold_enable      (valid[7] & last[7]),
      .hold             (hold[l])
    );
  end

endmodule
