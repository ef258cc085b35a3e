module ec_cancel #(
  parameter int LANES      = 12,
  parameter int BUFFERS    = 2,
  parameter int LMS_DEPTH  = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_next,
  input  logic                   test_enable,
  input  logic                   clear_done,

  input  logic                   us_valid,
  output logic                   us_ready,
  input  logic                   us_first,
  input  logic [3:0]             us_tag,
  input  logic [31:0]            us_data,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic                   res_first,
  output logic [1:0]             res_flags,
  output logic [31:0]            res_data,

  input  logic [LANES-1:0][67:0] hold,
  input  logic                   landing,
  input  logic                   landing_inst,
  output logic [2:0]             buffer_occupancy,
  output logic [1:0]             buffer_holds,
  input  logic [1:0]             estimate_live,
  input  logic                   next_pending,

  output logic                   first_request,
  output logic [3:0]             first_tag,
  input  logic                   verdict,
  input  logic                   verdict_cancel,
  input  logic                   verdict_inst,
  input  logic                   verdict_sounding,
  input  logic [1:0]             verdict_slot,
  output logic                   consumer_end,
  input  logic                   consumer_drop,

  input  logic                   lms_en,
  input  logic [239:0]           lms_step,
  input  logic [$clog2(LMS_DEPTH+1)-1:0] lms_count,
  output logic                   lms_push,
  output logic [31:0]            lms_residual,
  output logic [11:0]            lms_k,
  output logic [12:0]            lms_position,
  output logic [3:0]             lms_shift,
  output logic [1:0]             lms_slot,
  output logic                   lms_pending
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SLOT_BITS = (BUFFERS > 1) ? $clog2(BUFFERS) : 1;
  localparam int OUT_DEPTH = 4;

  // hold registers of the lanes wait here for a buffer slot
  logic hold_full;
  logic hold_inst;
  logic transfer;
  logic hold_drop;

  // estimate buffer
  logic [BUFFERS-1:0]                       slot_valid;
  logic [BUFFERS-1:0]                       slot_inst;
  logic [BUFFERS-1:0][LANES-1:0][67:0]      slot_data;
  logic [SLOT_BITS-1:0]                     head;
  logic [SLOT_BITS-1:0]                     tail;
  logic [SLOT_BITS-1:0]                     head_next;
  logic [SLOT_BITS-1:0]                     tail_next;
  logic                                     head_dead;
  logic                                     consume;
  logic                                     pop;

  function automatic logic [SLOT_BITS-1:0] wrap(input logic [SLOT_BITS-1:0] index);
    return (index == SLOT_BITS'(BUFFERS - 1)) ? '0 : index + SLOT_BITS'(1);
  endfunction

  assign head_next = wrap(head);
  assign tail_next = wrap(tail);
  assign hold_drop = hold_full & ~estimate_live[hold_inst];
  assign transfer = hold_full & estimate_live[hold_inst] & ~slot_valid[tail];
  assign head_dead = slot_valid[head] & ~estimate_live[slot_inst[head]];

  always_comb begin
    buffer_occupancy = 3'(hold_full);
    buffer_holds = '0;
    if (hold_full) begin
      buffer_holds[hold_inst] = 1'b1;
    end
    for (int s = 0; s < BUFFERS; s++) begin
      buffer_occupancy = buffer_occupancy + 3'(slot_valid[s]);
      if (slot_valid[s]) begin
        buffer_holds[slot_inst[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_full <= 1'b0;
      hold_inst <= 1'b0;
    end else if (landing) begin
      hold_full <= 1'b1;
      hold_inst <= landing_inst;
    end else if (transfer || hold_drop) begin
      hold_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_inst <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (transfer) begin
        slot_valid[tail] <= 1'b1;
        slot_inst[tail] <= hold_inst;
        tail <= tail_next;
      end
      if (pop) begin
        slot_valid[head] <= 1'b0;
        head <= head_next;
      end
    end
  end

  // the credit of the sequencer keeps a landing group from meeting a full hold
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(landing && hold_full));
    end
  end

  for (genvar s = 0; s < BUFFERS; s++) begin : g_slot
    logic gclk_slot;

    ec_clock_gate u_gate_slot (
      .clk        (clk),
      .enable     (transfer & (tail == SLOT_BITS'(s))),
      .test_enable(test_enable),
      .force_open (rst),
      .gclk       (gclk_slot)
    );

    logic [LANES-1:0][67:0] data;

    always_ff @(posedge gclk_slot) begin
      data <= hold;
    end

    assign slot_data[s] = data;
  end

  // consumer position in the symbol
  logic                 accept;
  logic                 cancel_mode;
  logic                 consumer_inst;
  logic                 consumer_sounding;
  logic [1:0]           consumer_slot;
  logic [11:0]          k;
  logic [12:0]          position;
  logic [LANE_BITS-1:0] lane;
  logic                 lane_last;
  logic                 estimate_here;
  logic                 estimate_next;

  assign accept = us_valid & us_ready;
  assign lane_last = (lane == LANE_BITS'(LANES - 1)) | (k == 12'd3839);
  assign estimate_here = slot_valid[head] & (slot_inst[head] == consumer_inst) & estimate_live[consumer_inst];
  assign estimate_next = lane_last ? (slot_valid[head_next] & (slot_inst[head_next] == consumer_inst) & (BUFFERS > 1)) : estimate_here;
  assign pop = head_dead | (consume & lane_last);

  // stage a: accepted beat, a first beat waits here for its verdict and estimate
  logic        a_valid;
  logic        a_first;
  logic        a_need_verdict;
  logic        a_need_estimate;
  logic        a_cancel;
  logic [11:0] a_k;
  logic [31:0] a_y;
  logic [67:0] estimate;
  logic        a_direct;
  logic        a_go;
  logic        go_cancel;
  logic        go_sounding;
  logic [1:0]  go_slot;
  logic        verdict_estimate;
  logic        verdict_kept;
  logic        prefetched;

  // a first beat reads subcarrier 0 of the head slot while it waits, and uses it once that read has settled
  assign a_direct = a_need_verdict | a_need_estimate;

  // A drop in the verdict's own cycle has already taken every estimate, so it turns a cancel verdict
  // into a pass. Otherwise the first beat waits in cancel mode for an estimate that never comes.
  assign verdict_kept = verdict_cancel & ~consumer_drop;
  assign verdict_estimate = prefetched & slot_valid[head] & (slot_inst[head] == verdict_inst) & estimate_live[verdict_inst];

  always_comb begin
    a_go = a_valid & ~a_direct;
    go_cancel = a_cancel;
    go_sounding = consumer_sounding;
    go_slot = consumer_slot;
    if (a_need_verdict) begin
      a_go = a_valid & verdict & (~verdict_kept | verdict_estimate);
      go_cancel = verdict_kept;
      go_sounding = verdict_sounding;
      go_slot = verdict_slot;
    end else if (a_need_estimate) begin
      a_go = a_valid & ((prefetched & estimate_here) | consumer_drop);
      go_cancel = ~consumer_drop;
    end
  end

  assign consume = (accept & ~us_first & cancel_mode & (k < 12'd3840)) | (a_go & a_direct & go_cancel);
  assign first_request = accept & us_first;
  assign first_tag = us_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_mode <= 1'b0;
      consumer_inst <= 1'b0;
      consumer_sounding <= 1'b0;
      consumer_slot <= '0;
      k <= '0;
      lane <= '0;
      consumer_end <= 1'b0;
    end else begin
      consumer_end <= consume & ~a_direct & (k == 12'd3839);
      if (accept & us_first) begin
        cancel_mode <= 1'b0;
        lane <= '0;
      end else if (a_need_verdict & verdict) begin
        cancel_mode <= verdict_kept;
        consumer_inst <= verdict_inst;
        consumer_sounding <= verdict_sounding;
        consumer_slot <= verdict_slot;
      end else if (consumer_drop) begin
        cancel_mode <= 1'b0;
      end
      if (accept) begin
        k <= us_first ? 12'd1 : k_step;
      end
      if (consume) begin
        if (lane_last) begin
          lane <= '0;
        end else begin
          lane <= lane + LANE_BITS'(1);
        end
        if (k == 12'd3839 && !a_direct) begin
          cancel_mode <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_need_verdict <= 1'b0;
      a_need_estimate <= 1'b0;
      a_cancel <= 1'b0;
    end else begin
      if (accept) begin
        a_valid <= 1'b1;
        a_need_verdict <= us_first;
        a_need_estimate <= 1'b0;
        a_cancel <= ~us_first & cancel_mode & (k < 12'd3840);
      end else if (a_go) begin
        a_valid <= 1'b0;
        a_need_verdict <= 1'b0;
        a_need_estimate <= 1'b0;
      end else if (a_need_verdict && verdict) begin
        a_need_verdict <= 1'b0;
        a_need_estimate <= verdict_kept;
      end
    end
  end

  // history position of the next beat, macro k / 1280, word (k mod 1280) / 5, field k mod 5
  function automatic logic [12:0] advance_position(input logic [12:0] current);
    logic [1:0] macro;
    logic [7:0] word;
    logic [2:0] field;
    {macro, word, field} = current;
    if (field == 3'd4) begin
      field = 3'd0;
      word = word + 8'd1;
      if (word == 8'd0) begin
        macro = macro + 2'd1;
      end
    end else begin
      field = field + 3'd1;
    end
    return {macro, word, field};
  endfunction

  logic [12:0] a_position;
  logic [11:0] k_step;
  logic [12:0] position_step;

  assign k_step = (k == 12'd3840) ? k : k + 12'd1;
  assign position_step = (k == 12'd3840) ? position : advance_position(position);

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (accept) begin
      position <= us_first ? 13'd1 : position_step;
    end
  end

  // loaded whenever ready is up: a beat in stage a then leaves in this cycle, so the port
  // valid does not fan out to the data enables
  always_ff @(posedge clk) begin
    if (us_ready) begin
      a_first <= us_first;
      a_y <= us_data;
      a_k <= us_first ? 12'd0 : k;
      a_position <= us_first ? 13'd0 : position;
    end
  end

  logic gclk_estimate;

  ec_clock_gate u_gate_estimate (
    .clk        (clk),
    .enable     ((consume & ~a_direct) | (a_valid & a_direct)),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_estimate)
  );

  always_ff @(posedge gclk_estimate) begin
    if (a_direct) begin
      estimate <= slot_data[head][0];
    end else begin
      estimate <= slot_data[head][lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetched <= 1'b0;
    end else begin
      prefetched <= a_valid & a_direct & ~a_go & slot_valid[head] & ~pop;
    end
  end

  // stage b: difference at full precision, Y 2^10 + 2^9 - est
  logic        b_valid;
  logic        b_first;
  logic        b_cancel;
  logic        b_lms;
  logic [11:0] b_k;
  logic [12:0] b_position;
  logic [3:0]  b_shift;
  logic [1:0]  b_slot;
  logic [31:0] b_y;
  logic [1:0][34:0] b_biased;

  // group step, where 15 holds the group
  logic [255:0] step_field;
  logic [3:0]   a_step;
  logic         a_hold;

  // Group codes 60 to 63 come only from beats past subcarrier 3839, which never adapt. They read a
  // step of 0, so that the field is never read past its end and no synthesis fills them its own way.
  assign step_field = {16'h0, lms_step};
  assign a_step = step_field[4*a_k[11:6] +: 4];
  assign a_hold = (a_step == 4'hf);

  // LMS_EN for the whole symbol, taken with subcarrier 0. The register follows LMS_EN while the first
  // beat waits in stage a, so it holds the value that subcarrier 0 took when that beat leaves. It has no
  // reset because every symbol loads it before a later subcarrier reads it.
  logic lms_en_symbol;
  logic lms_en_beat;

  always_ff @(posedge clk) begin
    if (a_valid & a_first) begin
      lms_en_symbol <= lms_en;
    end
  end

  assign lms_en_beat = a_first ? lms_en : lms_en_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_lms <= 1'b0;
      b_first <= 1'b0;
      b_cancel <= 1'b0;
    end else begin
      b_valid <= a_go;
      b_lms <= a_go & go_cancel & go_sounding & lms_en_beat & ~a_hold;
      if (a_go) begin
        b_first <= a_first;
        b_cancel <= go_cancel;
      end
    end
  end

  // the flag bits above have a reset, so res_first and res_flags are never unknown
  always_ff @(posedge clk) begin
    if (a_go) begin
      b_k <= a_k;
      b_position <= a_position;
      b_shift <= a_step;
      b_slot <= go_slot;
      b_y <= a_y;
      for (int c = 0; c < 2; c++) begin
        b_biased[c] <= 35'(signed'({a_y[16*c +: 16], 10'h200})) - 35'(signed'(estimate[34*c +: 34]));
      end
    end
  end

`ifndef SYNTHESIS
  // no beat past subcarrier 3839 reaches the LMS update
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(b_lms && b_k >= 12'd3840));
    end
  end
`endif

  // stage c: round and saturate into the residual queue
  logic [1:0][15:0] residual;

  for (genvar c = 0; c < 2; c++) begin : g_round
    ec_round_sat #(.WIDTH(35), .SHIFT(10)) u_round (
      .biased(b_biased[c]),
      .result(residual[c])
    );
  end

  logic [34:0] out_word;

  assign out_word = {b_first, b_lms, ~b_cancel, b_cancel ? {residual[1], residual[0]} : b_y};

  assign lms_push = b_lms;
  assign lms_residual = {residual[1], residual[0]};
  assign lms_k = b_k;
  assign lms_position = b_position;
  assign lms_shift = b_shift;
  assign lms_slot = b_slot;
  assign lms_pending = (a_valid & a_cancel & consumer_sounding) | b_lms;

  // residual queue: the port register, with a spill queue behind it so that res_ready only selects
  logic                 out_valid;
  logic [34:0]          out_word_q;
  logic [2:0][34:0]     spill;
  logic [1:0]           spill_head;
  logic [1:0]           spill_tail;
  logic [1:0]           spill_count;
  logic                 out_take;
  logic                 from_spill;
  logic                 spill_push;

  function automatic logic [1:0] spill_wrap(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  logic [34:0]          word_next;
  logic [34:0]          word_kept;
  logic [1:0]           spill_head_next;
  logic [1:0]           spill_tail_next;
  logic [1:0]           count_taken;
  logic [1:0]           count_kept;
  logic [1:0]           head_taken;
  logic [1:0]           head_kept;
  logic                 valid_next;
  logic                 valid_kept;

  assign out_take = ~out_valid | res_ready;
  assign from_spill = out_take & (spill_count != 2'd0);
  assign spill_push = b_valid & ~(out_take & (spill_count == 2'd0));

  // each register has its value for a taken and for a kept port word, and res_ready picks one
  assign word_next = (spill_count != 2'd0) ? spill[spill_head] : out_word;
  assign word_kept = out_valid ? out_word_q : word_next;
  assign spill_head_next = spill_wrap(spill_head);
  assign spill_tail_next = spill_wrap(spill_tail);
  assign head_taken = (spill_count != 2'd0) ? spill_head_next : spill_head;
  assign head_kept = (~out_valid & (spill_count != 2'd0)) ? spill_head_next : spill_head;
  assign count_taken = spill_count + 2'(b_valid & (spill_count != 2'd0)) - 2'(spill_count != 2'd0);
  assign count_kept = out_valid ? spill_count + 2'(b_valid) : count_taken;
  assign valid_next = (spill_count != 2'd0) | b_valid;
  assign valid_kept = out_valid | valid_next;

  // out_valid drives res_valid straight, so it clears with the reset register
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= res_ready ? valid_next : valid_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_word_q <= '0;
      spill_head <= '0;
      spill_tail <= '0;
      spill_count <= '0;
    end else begin
      out_word_q <= res_ready ? word_next : word_kept;
      spill_head <= res_ready ? head_taken : head_kept;
      if (spill_push) begin
        spill_tail <= spill_tail_next;
      end
      spill_count <= res_ready ? count_taken : count_kept;
    end
  end

  // the tail entry is free whenever a beat arrives, so it is written without waiting for res_ready
  always_ff @(posedge clk) begin
    if (b_valid) begin
      spill[spill_tail] <= out_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(spill_push && spill_count == 2'd3 && !from_spill));
    end
  end

  assign res_valid = out_valid;
  assign res_first = out_word_q[34];
  assign res_flags = out_word_q[33:32];
  assign res_data = out_word_q[31:0];

  // ready for the next beat: room for it, lms room, and its estimate made
  // both outcomes of this cycle's transfer are formed from registers, so that us_valid and
  // res_ready only select late, and a first beat in stage a holds ready low to keep the verdict out
  logic        a_leaves;
  logic [2:0]  occupied_idle;
  logic [2:0]  occupied_beat;
  logic [1:0]  room_idle;
  logic [1:0]  room_beat;
  logic [1:0]  ready_idle;
  logic [1:0]  ready_beat;
  logic        ready_off;
  logic [3:0]  lms_claim;
  logic        lms_idle;
  logic        lms_beat;
  logic        beat_cancel;
  logic        idle_cancel;
  logic        estimate_idle;
  logic        estimate_beat;
  logic        ready_q;

  assign a_leaves = a_valid & ~a_direct;
  assign occupied_idle = 3'(a_leaves) + 3'(b_valid) + 3'(out_valid) + 3'(spill_count);
  assign occupied_beat = 3'd1 + 3'(a_leaves) + 3'(b_valid) + 3'(out_valid) + 3'(spill_count);

  // index 1 for a port word that leaves in this cycle
  assign room_idle[0] = (occupied_idle < 3'(OUT_DEPTH));
  assign room_idle[1] = room_idle[0] | ((occupied_idle == 3'(OUT_DEPTH)) & out_valid);
  assign room_beat[0] = (occupied_beat < 3'(OUT_DEPTH));
  assign room_beat[1] = room_beat[0] | ((occupied_beat == 3'(OUT_DEPTH)) & out_valid);

  assign lms_claim = 4'(lms_count) + 4'(b_lms) + {3'd0, a_valid & a_cancel & consumer_sounding} + 4'd1;
  assign lms_idle = (lms_claim <= 4'(LMS_DEPTH));
  assign lms_beat = (lms_claim + {3'd0, cancel_mode & consumer_sounding} <= 4'(LMS_DEPTH));

  assign idle_cancel = cancel_mode & (k < 12'd3840);
  assign beat_cancel = cancel_mode & (k < 12'd3839);
  assign estimate_idle = idle_cancel ? estimate_here : ~next_pending;
  assign estimate_beat = beat_cancel ? estimate_next : ~next_pending;

  assign ready_off = ~clear_done | (a_valid & a_direct);
  assign ready_idle = room_idle & {2{lms_idle & estimate_idle & ~ready_off}};
  assign ready_beat = room_beat & {2{lms_beat & estimate_beat & ~ready_off}};

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      ready_q <= 1'b0;
    end else if (accept) begin
      ready_q <= ~us_first & ready_beat[res_ready];
    end else begin
      ready_q <= ready_idle[res_ready];
    end
  end

  assign us_ready = ready_q;

endmodule
