module ec_product (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              cmd_valid,
  input  logic              cmd_b,
  input  logic              cmd_start,
  input  logic              cmd_first,
  input  logic [1:0]        cmd_slot,
  input  logic [11:0]       cmd_step,
  input  logic [11:0]       zero_bin,

  output logic              hist_read,
  output logic [1:0]        hist_slot,
  output logic [1:0]        hist_macro,
  output logic [7:0]        hist_addr,
  input  logic [8:0][119:0] hist_data,
  input  logic              hist_stale_set,

  output logic              coef_read,
  output logic [9:0]        coef_word,
  input  logic [3:0][127:0] coef_data,
  input  logic              coef_stale_set,

  output logic              window_write,
  output logic              window_b,
  output logic              window_clear,
  output logic [31:0]       window_data
);

  // stream positions, one for symbol a and one for symbol b
  logic [1:0][11:0] stream_n;
  logic [1:0][1:0]  stream_macro;
  logic [1:0][7:0]  stream_word;
  logic [1:0][2:0]  stream_field;

  logic [11:0] n;
  logic [1:0]  macro;
  logic [7:0]  word;
  logic [2:0]  field;
  logic        zero;

  always_comb begin
    if (cmd_start) begin
      n = '0;
      macro = '0;
      word = '0;
      field = '0;
    end else begin
      n = stream_n[cmd_b];
      macro = stream_macro[cmd_b];
      word = stream_word[cmd_b];
      field = stream_field[cmd_b];
    end
  end

  assign zero = (n >= 12'd3840);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_n <= '0;
      stream_macro <= '0;
      stream_word <= '0;
      stream_field <= '0;
    end else if (cmd_valid) begin
      stream_n[cmd_b] <= n + 12'd1;
      if (field == 3'd4) begin
        stream_field[cmd_b] <= 3'd0;
        stream_word[cmd_b] <= word + 8'd1;
        if (word == 8'd255) begin
          stream_macro[cmd_b] <= macro + 2'd1;
        end else begin
          stream_macro[cmd_b] <= macro;
        end
      end else begin
        stream_field[cmd_b] <= field + 3'd1;
        stream_word[cmd_b] <= word;
        stream_macro[cmd_b] <= macro;
      end
    end
  end

  // memory reads, only at a new word or after the lms has used the read registers
  logic hist_stale;
  logic coef_stale;

  assign hist_read = cmd_valid & ~zero & (cmd_first | cmd_start | (field == 3'd0) | hist_stale);
  assign hist_slot = cmd_slot;
  assign hist_macro = macro;
  assign hist_addr = word;
  assign coef_read = cmd_valid & ~zero & (cmd_first | cmd_start | (n[1:0] == 2'd0) | coef_stale);
  assign coef_word = n[11:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_stale <= 1'b0;
      coef_stale <= 1'b0;
    end else begin
      hist_stale <= hist_stale_set | (hist_stale & ~hist_read);
      coef_stale <= coef_stale_set | (coef_stale & ~coef_read);
    end
  end

  // stage valids
  logic [8:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], cmd_valid};
    end
  end

  logic [8:1] gclk;

  for (genvar s = 1; s <= 8; s++) begin : g_gate
    ec_clock_gate u_gate (
      .clk        (clk),
      .enable     (s == 1 ? cmd_valid : valid[s-1]),
      .test_enable(test_enable),
      .force_open (rst),
      .gclk       (gclk[s])
    );
  end

  // stage 1: position and angle step
  logic        s1_b;
  logic        s1_clear;
  logic        s1_zero;
  logic [3:0]  s1_hist_index;
  logic [2:0]  s1_hist_field;
  logic [1:0]  s1_coef_index;
  logic [1:0]  s1_coef_field;
  logic [11:0] s1_distance;
  logic [11:0] s1_step;

  always_ff @(posedge gclk[1]) begin
    s1_b <= cmd_b;
    s1_clear <= cmd_start;
    s1_zero <= zero;
    s1_hist_index <= 4'(cmd_slot) * 4'd3 + 4'(macro);
    s1_hist_field <= field;
    s1_coef_index <= n[11:10];
    s1_coef_field <= n[1:0];
    s1_distance <= n - zero_bin;
    s1_step <= cmd_step;
  end

  // stage 2: angle partial products, phi = (n - n0) step mod 4096
  logic [11:0][11:0] angle_rows;
  logic [11:0]       angle_sum;
  logic [11:0]       angle_carry;

  for (genvar i = 0; i < 12; i++) begin : g_angle_row
    assign angle_rows[i] = (s1_distance & {12{s1_step[i]}}) << i;
  end

  ec_csa_tree #(
    .ROWS (12),
    .WIDTH(12)
  ) u_angle_tree (
    .rows (angle_rows),
    .sum  (angle_sum),
    .carry(angle_carry)
  );

  logic        s2_b;
  logic        s2_clear;
  logic        s2_zero;
  logic [3:0]  s2_hist_index;
  logic [2:0]  s2_hist_field;
  logic [1:0]  s2_coef_index;
  logic [1:0]  s2_coef_field;
  logic [11:0] s2_angle_sum;
  logic [11:0] s2_angle_carry;

  always_ff @(posedge gclk[2]) begin
    s2_b <= s1_b;
    s2_clear <= s1_clear;
    s2_zero <= s1_zero;
    s2_hist_index <= s1_hist_index;
    s2_hist_field <= s1_hist_field;
    s2_coef_index <= s1_coef_index;
    s2_coef_field <= s1_coef_field;
    s2_angle_sum <= angle_sum;
    s2_angle_carry <= angle_carry;
  end

  // stage 3: operands from the read registers, angle, twiddle tables, booth digits of X, c and s
  logic [119:0]       hist_word;
  logic [127:0]       coef_word_data;
  logic [23:0]        x_field;
  logic signed [15:0] coarse_cos;
  logic signed [15:0] coarse_sin;
  logic signed [15:0] fine_cos;
  logic signed [15:0] fine_sin;

  assign hist_word = hist_data[s2_hist_index];
  assign coef_word_data = coef_data[s2_coef_index];
  assign x_field = hist_word[24*s2_hist_field +: 24];

  logic [11:0] phi;

  assign phi = s2_angle_sum + s2_angle_carry;

  ec_twiddle_rom u_rom (
    .coarse    (phi[11:6]),
    .fine      (phi[5:0]),
    .coarse_cos(coarse_cos),
    .coarse_sin(coarse_sin),
    .fine_cos  (fine_cos),
    .fine_sin  (fine_sin)
  );

  logic [1:0][17:0] x_digits;
  logic [1:0][23:0] fine_digits;

  for (genvar c = 0; c < 2; c++) begin : g_encode_3
    ec_booth_encode #(
      .WIDTH(12)
    ) u_encode_x (
      .value(x_field[12*c +: 12]),
      .neg  (x_digits[c][5:0]),
      .one  (x_digits[c][11:6]),
      .two  (x_digits[c][17:12])
    );

    ec_booth_encode #(
      .WIDTH(16)
    ) u_encode_fine (
      .value(c == 0 ? fine_cos : fine_sin),
      .neg  (fine_digits[c][7:0]),
      .one  (fine_digits[c][15:8]),
      .two  (fine_digits[c][23:16])
    );
  end

  // both operands in one copy for each multiplier, so that no digit drives two arrays
  logic [31:0] h_field;

  assign h_field = coef_word_data[32*s2_coef_field +: 32];

  logic             s3_b;
  logic             s3_clear;
  logic             s3_zero;
  logic [3:0][17:0] s3_x;
  logic [3:0][15:0] s3_h;
  logic [3:0][15:0] s3_coarse;
  logic [3:0][23:0] s3_fine;

  always_ff @(posedge gclk[3]) begin
    s3_b <= s2_b;
    s3_clear <= s2_clear;
    s3_zero <= s2_zero;
    s3_x <= {x_digits[0], x_digits[1], x_digits[1], x_digits[0]};
    s3_h <= {h_field[31:16], h_field[15:0], h_field[31:16], h_field[15:0]};
    s3_coarse <= {coarse_sin, coarse_cos, coarse_sin, coarse_cos};
    s3_fine <= {fine_digits[0], fine_digits[1], fine_digits[1], fine_digits[0]};
  end

  // stage 4: carry-save products, re = Hi Xi - Hq Xq, im = Hi Xq + Hq Xi, T.i = C c - S s, T.q = C s + S c
  logic [3:0][28:0] hx_sum;
  logic [3:0][28:0] hx_carry;
  logic [3:0]       hx_neg;
  logic [3:0][29:0] tw_sum;
  logic [3:0][29:0] tw_carry;
  logic [3:0]       tw_neg;

  for (genvar i = 0; i < 4; i++) begin : g_mult_4
    localparam bit NEGATE = (i == 1);

    ec_booth_mult #(
      .A_WIDTH(16),
      .DIGITS (6),
      .WIDTH  (29),
      .TAIL   (1'b0)
    ) u_hx (
      .a    (s3_h[i]),
      .neg  (s3_x[i][5:0] ^ {6{NEGATE}}),
      .one  (s3_x[i][11:6]),
      .two  (s3_x[i][17:12]),
      .sum  (hx_sum[i]),
      .carry(hx_carry[i])
    );

    ec_booth_mult #(
      .A_WIDTH(16),
      .DIGITS (8),
      .WIDTH  (30),
      .TAIL   (1'b0)
    ) u_tw (
      .a    (s3_coarse[i]),
      .neg  (s3_fine[i][7:0] ^ {8{NEGATE}}),
      .one  (s3_fine[i][15:8]),
      .two  (s3_fine[i][23:16]),
      .sum  (tw_sum[i]),
      .carry(tw_carry[i])
    );

    assign hx_neg[i] = s3_x[i][5] ^ NEGATE;
    assign tw_neg[i] = s3_fine[i][7] ^ NEGATE;
  end

  logic             s4_b;
  logic             s4_clear;
  logic             s4_zero;
  logic [3:0][28:0] s4_hx_sum;
  logic [3:0][28:0] s4_hx_carry;
  logic [3:0]       s4_hx_neg;
  logic [3:0][29:0] s4_tw_sum;
  logic [3:0][29:0] s4_tw_carry;
  logic [3:0]       s4_tw_neg;

  always_ff @(posedge gclk[4]) begin
    s4_b <= s3_b;
    s4_clear <= s3_clear;
    s4_zero <= s3_zero;
    s4_hx_sum <= hx_sum;
    s4_hx_carry <= hx_carry;
    s4_hx_neg <= hx_neg;
    s4_tw_sum <= tw_sum;
    s4_tw_carry <= tw_carry;
    s4_tw_neg <= tw_neg;
  end

  // stage 5: merge and add, with the sign offsets, the last negate bits and the rounding bias
  localparam logic [28:0] HX_CONSTANT = 29'(ec_arith_pkg::booth_offset(16, 6) << 1) | 29'd1024;
  localparam logic [29:0] TW_CONSTANT = 30'(ec_arith_pkg::booth_offset(16, 8) << 1) | 30'd8192;

  logic [1:0][28:0] hx_biased;
  logic [1:0][29:0] tw_biased;

  for (genvar c = 0; c < 2; c++) begin : g_merge_5
    logic [28:0] hx_negate;
    logic [29:0] tw_negate;
    logic [28:0] hx_merge_sum;
    logic [28:0] hx_merge_carry;
    logic [29:0] tw_merge_sum;
    logic [29:0] tw_merge_carry;

    assign hx_negate = 29'({s4_hx_neg[2*c+1] & s4_hx_neg[2*c], s4_hx_neg[2*c+1] ^ s4_hx_neg[2*c]}) << 10;
    assign tw_negate = 30'({s4_tw_neg[2*c+1] & s4_tw_neg[2*c], s4_tw_neg[2*c+1] ^ s4_tw_neg[2*c]}) << 14;

    ec_csa_tree #(
      .ROWS (6),
      .WIDTH(29)
    ) u_hx_merge (
      .rows ({HX_CONSTANT, hx_negate, s4_hx_carry[2*c+1], s4_hx_sum[2*c+1], s4_hx_carry[2*c], s4_hx_sum[2*c]}),
      .sum  (hx_merge_sum),
      .carry(hx_merge_carry)
    );

    ec_csa_tree #(
      .ROWS (6),
      .WIDTH(30)
    ) u_tw_merge (
      .rows ({TW_CONSTANT, tw_negate, s4_tw_carry[2*c+1], s4_tw_sum[2*c+1], s4_tw_carry[2*c], s4_tw_sum[2*c]}),
      .sum  (tw_merge_sum),
      .carry(tw_merge_carry)
    );

    assign hx_biased[c] = hx_merge_sum + hx_merge_carry;
    assign tw_biased[c] = tw_merge_sum + tw_merge_carry;
  end

  logic             s5_b;
  logic             s5_clear;
  logic             s5_zero;
  logic [1:0][28:0] s5_hx;
  logic [1:0][29:0] s5_tw;

  always_ff @(posedge gclk[5]) begin
    s5_b <= s4_b;
    s5_clear <= s4_clear;
    s5_zero <= s4_zero;
    s5_hx <= hx_biased;
    s5_tw <= tw_biased;
  end

  // stage 6: E = sat16(rnd(H X, 11)), T = rnd(., 14)
  logic [1:0][15:0] echo;
  logic [1:0][15:0] twiddle;

  for (genvar c = 0; c < 2; c++) begin : g_round_6
    ec_round_sat #(.WIDTH(29), .SHIFT(11)) u_round_echo (
      .biased(s5_hx[c]),
      .result(echo[c])
    );

    ec_round_sat #(.WIDTH(30), .SHIFT(14)) u_round_twiddle (
      .biased(s5_tw[c]),
      .result(twiddle[c])
    );
  end

  logic [1:0][23:0] t_digits;

  for (genvar c = 0; c < 2; c++) begin : g_encode_6
    ec_booth_encode #(
      .WIDTH(16)
    ) u_encode_t (
      .value(twiddle[c]),
      .neg  (t_digits[c][7:0]),
      .one  (t_digits[c][15:8]),
      .two  (t_digits[c][23:16])
    );
  end

  logic             s6_b;
  logic             s6_clear;
  logic             s6_zero;
  logic [3:0][15:0] s6_echo;
  logic [3:0][23:0] s6_twiddle;

  always_ff @(posedge gclk[6]) begin
    s6_b <= s5_b;
    s6_clear <= s5_clear;
    s6_zero <= s5_zero;
    s6_echo <= {echo[1], echo[0], echo[1], echo[0]};
    s6_twiddle <= {t_digits[0], t_digits[1], t_digits[1], t_digits[0]};
  end

  // stage 7: carry-save rotation E T
  logic [3:0][31:0] rot_sum;
  logic [3:0][31:0] rot_carry;
  logic [3:0]       rot_neg;

  for (genvar i = 0; i < 4; i++) begin : g_mult_7
    localparam bit NEGATE = (i == 1);

    ec_booth_mult #(
      .A_WIDTH(16),
      .DIGITS (8),
      .WIDTH  (32),
      .TAIL   (1'b0)
    ) u_rot (
      .a    (s6_echo[i]),
      .neg  (s6_twiddle[i][7:0] ^ {8{NEGATE}}),
      .one  (s6_twiddle[i][15:8]),
      .two  (s6_twiddle[i][23:16]),
      .sum  (rot_sum[i]),
      .carry(rot_carry[i])
    );

    assign rot_neg[i] = s6_twiddle[i][7] ^ NEGATE;
  end

  logic             s7_b;
  logic             s7_clear;
  logic             s7_zero;
  logic [3:0][31:0] s7_rot_sum;
  logic [3:0][31:0] s7_rot_carry;
  logic [3:0]       s7_rot_neg;

  always_ff @(posedge gclk[7]) begin
    s7_b <= s6_b;
    s7_clear <= s6_clear;
    s7_zero <= s6_zero;
    s7_rot_sum <= rot_sum;
    s7_rot_carry <= rot_carry;
    s7_rot_neg <= rot_neg;
  end

  // stage 8: merge and add
  localparam logic [31:0] ROT_CONSTANT = 32'(ec_arith_pkg::booth_offset(16, 8) << 1) | 32'd8192;

  logic [1:0][31:0] rot_biased;

  for (genvar c = 0; c < 2; c++) begin : g_merge_8
    logic [31:0] negate_row;
    logic [31:0] merge_sum;
    logic [31:0] merge_carry;

    assign negate_row = 32'({s7_rot_neg[2*c+1] & s7_rot_neg[2*c], s7_rot_neg[2*c+1] ^ s7_rot_neg[2*c]}) << 14;

    ec_csa_tree #(
      .ROWS (6),
      .WIDTH(32)
    ) u_rot_merge (
      .rows ({ROT_CONSTANT, negate_row, s7_rot_carry[2*c+1], s7_rot_sum[2*c+1], s7_rot_carry[2*c], s7_rot_sum[2*c]}),
      .sum  (merge_sum),
      .carry(merge_carry)
    );

    assign rot_biased[c] = merge_sum + merge_carry;
  end

  logic             s8_b;
  logic             s8_clear;
  logic             s8_zero;
  logic [1:0][31:0] s8_rot;

  always_ff @(posedge gclk[8]) begin
    s8_b <= s7_b;
    s8_clear <= s7_clear;
    s8_zero <= s7_zero;
    s8_rot <= rot_biased;
  end

  // E' = sat16(rnd(E T, 14)), zero outside the band, written into the window this cycle
  logic [1:0][15:0] rotated;

  for (genvar c = 0; c < 2; c++) begin : g_round_8
    ec_round_sat #(.WIDTH(32), .SHIFT(14)) u_round_rotated (
      .biased(s8_rot[c]),
      .result(rotated[c])
    );
  end

  assign window_write = valid[8];
  assign window_b = s8_b;
  assign window_clear = s8_clear;
  assign window_data = s8_zero ? 32'd0 : {rotated[1], rotated[0]};

endmodule
