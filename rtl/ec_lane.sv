module ec_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [31:0] echo,
  input  logic [5:0]  k_i_neg,
  input  logic [5:0]  k_i_one,
  input  logic [5:0]  k_i_two,
  input  logic [5:0]  k_q_neg,
  input  logic [5:0]  k_q_one,
  input  logic [5:0]  k_q_two,

  input  logic        operand_enable,
  input  logic        product_enable,
  input  logic        sum_enable,
  input  logic        accumulate_enable,
  input  logic        accumulate_load,
  input  logic        hold_enable,

  output logic [67:0] hold
);

  logic gclk_operand;
  logic gclk_product;
  logic gclk_sum;
  logic gclk_accumulate;
  logic gclk_hold;

  ec_clock_gate u_gate_operand (
    .clk        (clk),
    .enable     (operand_enable),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_operand)
  );

  ec_clock_gate u_gate_product (
    .clk        (clk),
    .enable     (product_enable),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_product)
  );

  ec_clock_gate u_gate_sum (
    .clk        (clk),
    .enable     (sum_enable),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_sum)
  );

  ec_clock_gate u_gate_accumulate (
    .clk        (clk),
    .enable     (accumulate_enable),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_accumulate)
  );

  ec_clock_gate u_gate_hold (
    .clk        (clk),
    .enable     (hold_enable),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_hold)
  );

  // tap operands, one copy for each multiplier, because a shared digit would drive 34 row selects
  logic [3:0][5:0] k_neg;
  logic [3:0][5:0] k_one;
  logic [3:0][5:0] k_two;

  always_ff @(posedge gclk_operand) begin
    k_neg <= {k_i_neg, k_q_neg, k_q_neg, k_i_neg};
    k_one <= {k_i_one, k_q_one, k_q_one, k_i_one};
    k_two <= {k_i_two, k_q_two, k_q_two, k_i_two};
  end

  // each real product to carry-save form: re = Ei Ki - Eq Kq, im = Ei Kq + Eq Ki
  logic [3:0][28:0] product_sum;
  logic [3:0][28:0] product_carry;
  logic [3:0]       product_neg;

  // the sign offset and the last negate bit wait for the merge, to keep this stage at three adder levels
  for (genvar i = 0; i < 4; i++) begin : g_mult
    localparam int E_PART = i % 2;
    localparam bit NEGATE = (i == 1);

    ec_booth_mult #(
      .A_WIDTH(16),
      .DIGITS (6),
      .WIDTH  (29),
      .TAIL   (1'b0)
    ) u_mult (
      .a     (echo[16*E_PART +: 16]),
      .neg   (k_neg[i] ^ {6{NEGATE}}),
      .one   (k_one[i]),
      .two   (k_two[i]),
      .sum   (product_sum[i]),
      .carry (product_carry[i])
    );

    assign product_neg[i] = k_neg[i][5] ^ NEGATE;
  end

  logic [3:0][28:0] product_sum_q;
  logic [3:0][28:0] product_carry_q;
  logic [3:0]       product_neg_q;

  always_ff @(posedge gclk_product) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    product_neg_q <= product_neg;
  end

  // merge of the two products of each part and the final add
  localparam logic [28:0] OFFSET = 29'(ec_arith_pkg::booth_offset(16, 6) << 1);

  logic [1:0][28:0] term;

  for (genvar c = 0; c < 2; c++) begin : g_merge
    logic [28:0] negate_row;
    logic [28:0] merge_sum;
    logic [28:0] merge_carry;

    assign negate_row = 29'({product_neg_q[2*c+1] & product_neg_q[2*c], product_neg_q[2*c+1] ^ product_neg_q[2*c]}) << 10;

    ec_csa_tree #(
      .ROWS (6),
      .WIDTH(29)
    ) u_merge (
      .rows ({OFFSET, negate_row, product_carry_q[2*c+1], product_sum_q[2*c+1], product_carry_q[2*c], product_sum_q[2*c]}),
      .sum  (merge_sum),
      .carry(merge_carry)
    );

    assign term[c] = merge_sum + merge_carry;
  end

  logic [1:0][28:0] term_q;

  always_ff @(posedge gclk_sum) begin
    term_q <= term;
  end

  // accumulator, loaded at the first tap of a group
  // the load select is registered in each lane, one copy for each half of each accumulator
  logic [3:0]       load;
  logic [1:0][33:0] accumulator;

  always_ff @(posedge clk) begin
    if (rst) begin
      load <= '0;
    end else begin
      load <= {4{accumulate_load}};
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_accumulate
    logic [33:0] extended;
    logic [33:0] total;
    logic [33:0] value;

    assign extended = 34'(signed'(term_q[c]));
    assign total = value + extended;

    always_ff @(posedge gclk_accumulate) begin
      value[16:0] <= load[2*c] ? extended[16:0] : total[16:0];
      value[33:17] <= load[2*c+1] ? extended[33:17] : total[33:17];
    end

    assign accumulator[c] = value;
  end

  always_ff @(posedge gclk_hold) begin
    hold <= {accumulator[1], accumulator[0]};
  end

endmodule
