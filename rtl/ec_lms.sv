module ec_lms #(
  parameter int DEPTH = 6
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  input  logic                        push,
  input  logic [31:0]                 residual,
  input  logic [11:0]                 k,
  input  logic [12:0]                 position,
  input  logic [3:0]                  shift,
  input  logic [1:0]                  slot,
  output logic [$clog2(DEPTH+1)-1:0]  count,
  output logic                        idle,

  input  logic                        product_active,
  input  logic                        product_coef_read,

  input  logic                        capture_write,
  input  logic [1:0]                  capture_slot,

  output logic                        hist_read,
  output logic [1:0]                  hist_slot,
  output logic [1:0]                  hist_macro,
  output logic [7:0]                  hist_addr,
  input  logic [8:0][119:0]           hist_data,

  output logic                        coef_read,
  output logic                        coef_write,
  output logic [9:0]                  coef_word,
  output logic [127:0]                coef_wdata,
  input  logic [3:0][127:0]           coef_data
);

  localparam int INDEX = $clog2(DEPTH);

  // job queue
  logic [DEPTH-1:0][62:0] queue;
  logic [INDEX-1:0]       queue_head;
  logic [INDEX-1:0]       queue_tail;
  logic                   queue_pop;
  logic [62:0]            job;

  function automatic logic [INDEX-1:0] wrap(input logic [INDEX-1:0] index);
    return (index == INDEX'(DEPTH - 1)) ? '0 : index + INDEX'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        queue_tail <= wrap(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= wrap(queue_head);
      end
      count <= count + ($clog2(DEPTH+1))'(push) - ($clog2(DEPTH+1))'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count == ($clog2(DEPTH+1))'(DEPTH)));
    end
  end

  logic gclk_queue;

  ec_clock_gate u_gate_queue (
    .clk        (clk),
    .enable     (push),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_queue)
  );

  always_ff @(posedge gclk_queue) begin
    queue[queue_tail] <= {slot, position, shift, k, residual};
  end

  logic [11:0] job_k;
  logic [3:0]  job_shift;
  logic [2:0]  job_field;
  logic [7:0]  job_word;
  logic [1:0]  job_macro;
  logic [1:0]  job_slot;

  assign job = queue[queue_head];
  assign job_k = job[43:32];
  assign job_shift = job[47:44];
  assign job_field = job[50:48];
  assign job_word = job[58:51];
  assign job_macro = job[60:59];
  assign job_slot = job[62:61];

  // cached history word
  logic        word_valid;
  logic [1:0]  word_slot;
  logic [1:0]  word_macro;
  logic [7:0]  word_addr;
  logic [119:0] word_data;
  logic        word_hit;
  logic [1:0]  hist_wait;
  logic        queue_busy;
  logic        stall;

  assign queue_busy = (count != '0);
  assign word_hit = word_valid & (word_slot == job_slot) & (word_macro == job_macro) & (word_addr == job_word);
  assign hist_read = queue_busy & ~word_hit & (hist_wait == 2'd0) & ~product_active;
  assign hist_slot = job_slot;
  assign hist_macro = job_macro;
  assign hist_addr = job_word;
  assign queue_pop = queue_busy & word_hit & ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      hist_wait <= '0;
      word_slot <= '0;
      word_macro <= '0;
      word_addr <= '0;
    end else begin
      hist_wait <= {hist_wait[0], hist_read};
      if (hist_read) begin
        word_valid <= 1'b0;
        word_slot <= job_slot;
        word_macro <= job_macro;
        word_addr <= job_word;
      end
      if (hist_wait[1]) begin
        word_valid <= 1'b1;
      end

      // drop the cached word when the capture writes its slot, which then holds a newer symbol
      if (capture_write && capture_slot == word_slot) begin
        word_valid <= 1'b0;
      end
    end
  end

  logic gclk_word;

  ec_clock_gate u_gate_word (
    .clk        (clk),
    .enable     (hist_wait[1]),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_word)
  );

  always_ff @(posedge gclk_word) begin
    word_data <= hist_data[4'(word_slot) * 4'd3 + 4'(word_macro)];
  end

  // update pipeline: operands, carry-save products, merge, add, shift, rounding, then the coefficient
  logic [6:1] valid;
  logic       advance;

  assign advance = ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[5:1], queue_pop};
    end
  end

  logic [6:1] gclk_stage;

  for (genvar s = 1; s <= 6; s++) begin : g_gate
    ec_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance & (s == 1 ? queue_pop : valid[s-1])),
      .test_enable(test_enable),
      .force_open (rst),
      .gclk       (gclk_stage[s])
    );
  end

  logic [23:0]      x_field;
  logic [1:0][17:0] x_digits;

  assign x_field = word_data[24*job_field +: 24];

  for (genvar c = 0; c < 2; c++) begin : g_encode
    ec_booth_encode #(
      .WIDTH(12)
    ) u_encode_x (
      .value(x_field[12*c +: 12]),
      .neg  (x_digits[c][5:0]),
      .one  (x_digits[c][11:6]),
      .two  (x_digits[c][17:12])
    );
  end

  // operands in one copy for each multiplier
  logic [3:0][15:0] s1_r;
  logic [3:0][17:0] s1_x;
  logic [3:0]       s1_shift;
  logic [11:0]      s1_k;

  always_ff @(posedge gclk_stage[1]) begin
    s1_r <= {job[15:0], job[31:16], job[31:16], job[15:0]};
    s1_x <= {x_digits[1], x_digits[0], x_digits[1], x_digits[0]};
    s1_shift <= job_shift;
    s1_k <= job_k;
  end

  // D.i = r.i X.i + r.q X.q, D.q = r.q X.i - r.i X.q
  logic [3:0][28:0] product_sum;
  logic [3:0][28:0] product_carry;
  logic [3:0]       product_neg;

  for (genvar i = 0; i < 4; i++) begin : g_mult
    localparam bit NEGATE = (i == 3);

    ec_booth_mult #(
      .A_WIDTH(16),
      .DIGITS (6),
      .WIDTH  (29),
      .TAIL   (1'b0)
    ) u_mult (
      .a    (s1_r[i]),
      .neg  (s1_x[i][5:0] ^ {6{NEGATE}}),
      .one  (s1_x[i][11:6]),
      .two  (s1_x[i][17:12]),
      .sum  (product_sum[i]),
      .carry(product_carry[i])
    );

    assign product_neg[i] = s1_x[i][5] ^ NEGATE;
  end

  logic [3:0][28:0] s2_sum;
  logic [3:0][28:0] s2_carry;
  logic [3:0]       s2_neg;
  logic [3:0]       s2_shift;
  logic [11:0]      s2_k;

  always_ff @(posedge gclk_stage[2]) begin
    s2_sum <= product_sum;
    s2_carry <= product_carry;
    s2_neg <= product_neg;
    s2_shift <= s1_shift;
    s2_k <= s1_k;
  end

  localparam logic [28:0] OFFSET = 29'(ec_arith_pkg::booth_offset(16, 6) << 1);

  logic [1:0][28:0] merge_sum;
  logic [1:0][28:0] merge_carry;

  for (genvar c = 0; c < 2; c++) begin : g_merge
    logic [28:0] negate_row;

    assign negate_row = 29'({s2_neg[2*c+1] & s2_neg[2*c], s2_neg[2*c+1] ^ s2_neg[2*c]}) << 10;

    ec_csa_tree #(
      .ROWS (6),
      .WIDTH(29)
    ) u_merge (
      .rows ({OFFSET, negate_row, s2_carry[2*c+1], s2_sum[2*c+1], s2_carry[2*c], s2_sum[2*c]}),
      .sum  (merge_sum[c]),
      .carry(merge_carry[c])
    );
  end

  logic [1:0][28:0] s3_sum;
  logic [1:0][28:0] s3_carry;
  logic [3:0]       s3_shift;
  logic [11:0]      s3_k;

  always_ff @(posedge gclk_stage[3]) begin
    s3_sum <= merge_sum;
    s3_carry <= merge_carry;
    s3_shift <= s2_shift;
    s3_k <= s2_k;
  end

  logic [1:0][28:0] value;

  for (genvar c = 0; c < 2; c++) begin : g_add
    assign value[c] = s3_sum[c] + s3_carry[c];
  end

  logic [1:0][28:0] s4_value;
  logic [3:0]       s4_shift;
  logic [11:0]      s4_k;

  always_ff @(posedge gclk_stage[4]) begin
    s4_value <= value;
    s4_shift <= s3_shift;
    s4_k <= s3_k;
  end

  // rnd(v, 11 + m) = (u + 1) >> 1 with u = v >> (10 + m), less one on a tie below zero
  logic [1:0][18:0] halved;
  logic [1:0]       low_zero;

  for (genvar c = 0; c < 2; c++) begin : g_shift
    logic [28:0] mask;

    assign halved[c] = 19'(signed'(s4_value[c]) >>> (5'd10 + 5'(s4_shift)));
    assign mask = (29'd1 << (5'd10 + 5'(s4_shift))) - 29'd1;
    assign low_zero[c] = ((s4_value[c] & mask) == '0);
  end

  logic [1:0][18:0] s5_halved;
  logic [1:0]       s5_exact;
  logic [11:0]      s5_k;

  always_ff @(posedge gclk_stage[5]) begin
    s5_halved <= halved;
    s5_exact <= low_zero;
    s5_k <= s4_k;
  end

  logic [1:0][17:0] step;

  for (genvar c = 0; c < 2; c++) begin : g_round
    logic tie;

    assign tie = s5_exact[c] & s5_halved[c][0] & s5_halved[c][18];
    assign step[c] = 18'((s5_halved[c] + {18'd0, ~tie}) >> 1);
  end

  logic [1:0][17:0] s6_step;
  logic [11:0]      s6_k;

  always_ff @(posedge gclk_stage[6]) begin
    s6_step <= step;
    s6_k <= s5_k;
  end

  // coefficient word: written back when the update moves to another word or the unit empties
  logic         coef_valid;
  logic         coef_dirty;
  logic [9:0]   coef_addr;
  logic [127:0] coef_buffer;
  logic [1:0]   coef_wait;
  logic         coef_hit;
  logic         empty;

  assign coef_hit = coef_valid & (coef_addr == s6_k[11:2]);
  assign stall = valid[6] & ~coef_hit;
  assign empty = ~queue_busy & (valid == '0);

  always_comb begin
    coef_read = 1'b0;
    coef_write = 1'b0;
    coef_word = coef_addr;
    if (coef_dirty && (stall || empty) && !product_coef_read) begin
      coef_write = 1'b1;
    end else if (stall && !coef_dirty && coef_wait == 2'd0 && !coef_hit && !product_active) begin
      coef_read = 1'b1;
      coef_word = s6_k[11:2];
    end
  end

  assign coef_wdata = coef_buffer;
  assign idle = empty & ~coef_dirty & (hist_wait == 2'd0) & (coef_wait == 2'd0);

  logic [1:0]  update_field;
  logic [1:0][15:0] old_value;
  logic [1:0][15:0] new_value;

  assign update_field = s6_k[1:0];

  for (genvar c = 0; c < 2; c++) begin : g_update
    logic signed [18:0] total;

    assign old_value[c] = coef_buffer[32*update_field + 16*c +: 16];
    assign total = 19'(signed'(old_value[c])) + 19'(signed'(s6_step[c]));
    assign new_value[c] = (total > 19'sd32767) ? 16'h7fff : ((total < -19'sd32768) ? 16'h8000 : total[15:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
      coef_dirty <= 1'b0;
      coef_wait <= '0;
      coef_addr <= '0;
    end else begin
      coef_wait <= {coef_wait[0], coef_read};
      if (coef_read) begin
        coef_addr <= s6_k[11:2];
        coef_valid <= 1'b0;
      end
      if (coef_wait[1]) begin
        coef_valid <= 1'b1;
      end
      if (coef_write) begin
        coef_dirty <= 1'b0;
      end
      if (valid[6] && coef_hit) begin
        coef_dirty <= 1'b1;
      end
    end
  end

  logic gclk_buffer;

  ec_clock_gate u_gate_buffer (
    .clk        (clk),
    .enable     (coef_wait[1] | (valid[6] & coef_hit)),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_buffer)
  );

  always_ff @(posedge gclk_buffer) begin
    if (coef_wait[1]) begin
      coef_buffer <= coef_data[coef_addr[9:8]];
    end else begin
      // a variable part-select target becomes a shift with a negative offset in the netlist that
      // Yosys writes, and Verilator reads that as all zeros, so the field is picked by compare
      for (int f = 0; f < 4; f++) begin
        if (update_field == 2'(f)) begin
          coef_buffer[32*f +: 32] <= {new_value[1], new_value[0]};
        end
      end
    end
  end

endmodule
