module ec_sequencer #(
  parameter int LANES   = 12,
  parameter int BUFFERS = 2
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic             desc_pass,
  input  logic [3:0]       desc_us_tag,
  input  logic [3:0]       desc_a_tag,
  input  logic             desc_has_b,
  input  logic [12:0]      desc_tau,
  input  logic [11:0]      desc_step_b,
  input  logic [5:0]       desc_phase,

  input  logic [2:0][1:0]  slot_state,
  input  logic [2:0][3:0]  slot_tag,
  input  logic [2:0]       slot_sounding,
  input  logic [2:0][1:0]  slot_rank,
  input  logic             header_waiting,
  input  logic             header_take,
  output logic [2:0]       slot_held,
  output logic             all_held,
  output logic             all_held_next,

  input  logic             cancel_en,

  input  logic             first_request,
  input  logic [3:0]       first_tag,
  output logic             verdict,
  output logic             verdict_cancel,
  output logic             verdict_inst,
  output logic             verdict_sounding,
  output logic [1:0]       verdict_slot,
  input  logic             consumer_end,
  output logic             consumer_drop,
  output logic [1:0]       estimate_live,
  output logic             next_pending,

  input  logic [2:0]       buffer_occupancy,
  input  logic [1:0]       buffer_holds,
  input  logic             lms_quiet,
  input  logic             landing,
  input  logic             landing_inst,

  output logic             cmd_valid,
  output logic             cmd_b,
  output logic             cmd_start,
  output logic             cmd_first,
  output logic [1:0]       cmd_slot,
  output logic [11:0]      cmd_step,

  output logic             tap_valid,
  output logic [10:0]      tap_addr,
  output logic             tap_first,
  output logic             tap_last,
  output logic             tap_load_a,
  output logic             tap_load_b,
  output logic             tap_inst
);

  localparam int GROUPS = (3840 + LANES - 1) / LANES;
  localparam int TAP_DELAY = 6;
  localparam int TIMEOUT = 65536;

  localparam logic [1:0] EMPTY     = 2'd0;
  localparam logic [1:0] CAPTURING = 2'd1;
  localparam logic [1:0] COMPLETE  = 2'd2;

  typedef enum logic [2:0] {
    P_IDLE,
    P_LOOK,
    P_HOLD,
    P_FILL,
    P_RUN
  } producer_t;

  // taken-up descriptors, one being consumed and one being produced
  logic [1:0]        entry_hold;
  logic [1:0]        entry_live;
  logic [1:0]        entry_drain;
  logic [1:0][3:0]   entry_tag;
  logic [1:0][3:0]   entry_a_tag;
  logic [1:0]        entry_has_b;
  logic [1:0][11:0]  entry_step_a;
  logic [1:0][11:0]  entry_step_b;
  logic [1:0][5:0]   entry_phase;
  logic [1:0]        entry_tau_zero;
  logic [1:0][1:0]   entry_slot_a;
  logic [1:0][1:0]   entry_slot_b;
  logic [1:0]        entry_sounding;
  logic [1:0][2:0]   entry_inflight;

  producer_t         pstate;
  logic              pinst;
  logic              in_frame;
  logic [5:0]        fcount;
  logic [9:0]        group;

  logic              consumer_valid;
  logic              consumer_inst;

  assign estimate_live = entry_live;

  // slot lookup by tag, the newest symbol wins
  function automatic logic [3:0] lookup(input logic [3:0] tag,
                                        input logic [2:0][1:0] state,
                                        input logic [2:0][3:0] tags,
                                        input logic [2:0][1:0] rank);
    logic       found;
    logic [1:0] slot;
    found = 1'b0;
    slot = 2'd0;
    for (int s = 0; s < 3; s++) begin
      if ((state[s] != EMPTY) && (tags[s] == tag) && (!found || (rank[s] > rank[slot]))) begin
        found = 1'b1;
        slot = 2'(s);
      end
    end
    // bit 3 found complete, bit 2 being captured, bits 1..0 the slot
    return {found & (state[slot] == COMPLETE), found & (state[slot] == CAPTURING), slot};
  endfunction

  // look-ups are registered, and a decision waits one cycle in P_LOOK and for any header that takes a slot
  logic [3:0] look_a;
  logic [3:0] look_b;
  logic       look_settled;
  logic       look_wait;
  logic       look_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_a <= '0;
      look_b <= '0;
      look_settled <= 1'b0;
    end else begin
      look_a <= lookup(entry_a_tag[pinst], slot_state, slot_tag, slot_rank);
      look_b <= lookup(entry_a_tag[pinst] + 4'd1, slot_state, slot_tag, slot_rank);
      look_settled <= (pstate == P_LOOK) & ~header_take;
    end
  end

  assign look_wait = ~look_settled | look_a[2] | (entry_has_b[pinst] & look_b[2]) | header_take;
  assign look_found = look_a[3] & (~entry_has_b[pinst] | look_b[3]);

  // held slots, also those still read by the frame being finished
  logic [1:0] entry_reads;

  always_comb begin
    slot_held = '0;
    for (int e = 0; e < 2; e++) begin
      entry_reads[e] = entry_hold[e] | (((pstate == P_FILL) | (pstate == P_RUN)) & (pinst == 1'(e)));
      if (entry_reads[e]) begin
        slot_held[entry_slot_a[e]] = 1'b1;
        if (entry_has_b[e]) begin
          slot_held[entry_slot_b[e]] = 1'b1;
        end
      end
    end
  end

  // capture time-out, registered because header_waiting comes from the transmit port
  logic [15:0] wait_count;
  logic        timeout;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      timeout <= 1'b0;
    end else begin
      timeout <= header_waiting & (wait_count == 16'(TIMEOUT - 1));
      if (!header_waiting || timeout) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 16'd1;
      end
    end
  end

  // registered for the port, with the slots that a look-up holds from this edge
  logic       look_hold;
  logic [2:0] look_slots;

  assign look_hold = (pstate == P_LOOK) & ~timeout & ~look_wait & look_found;

  always_comb begin
    look_slots = '0;
    if (look_hold) begin
      look_slots[look_a[1:0]] = 1'b1;
      if (entry_has_b[pinst]) begin
        look_slots[look_b[1:0]] = 1'b1;
      end
    end
  end

  assign all_held_next = &(slot_held | look_slots);

  always_ff @(posedge clk) begin
    if (rst) begin
      all_held <= 1'b0;
    end else begin
      all_held <= all_held_next;
    end
  end

  // free entry for a take-up: nothing held, live, in flight or buffered
  logic [1:0] entry_free;
  logic       free_inst;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_free[e] = ~entry_hold[e] & ~entry_live[e] & ~entry_drain[e] & (entry_inflight[e] == '0) & ~buffer_holds[e] & ~((pstate != P_IDLE) & (pinst == 1'(e)));
    end
    free_inst = ~entry_free[0];
  end

  // resolution at the first subcarrier of an upstream symbol
  logic       resolving;
  logic [3:0] resolve_tag;
  logic       producer_alive;
  logic [3:0] behind_producer;
  logic [3:0] behind_queue;
  logic       resolve_pop;
  logic       resolve_match;
  logic       resolve_kill;
  logic       resolve_pass;

  assign producer_alive = ((pstate == P_HOLD) | (pstate == P_FILL) | (pstate == P_RUN)) & entry_live[pinst];
  assign behind_producer = resolve_tag - entry_tag[pinst];
  assign behind_queue = resolve_tag - desc_us_tag;

  always_comb begin
    resolve_pop = 1'b0;
    resolve_match = 1'b0;
    resolve_kill = 1'b0;
    resolve_pass = 1'b0;
    if (resolving && !timeout && pstate != P_LOOK) begin
      if (producer_alive) begin
        if (behind_producer == 4'd0) begin
          resolve_match = 1'b1;
        end else if (behind_producer <= 4'd8) begin
          resolve_kill = 1'b1;
        end else begin
          resolve_pass = 1'b1;
        end
      end else if (desc_valid) begin
        if (behind_queue >= 4'd1 && behind_queue <= 4'd8) begin
          resolve_pop = 1'b1;
        end else if (behind_queue != 4'd0) begin
          resolve_pass = 1'b1;
        end
      end else if (pstate == P_IDLE) begin
        resolve_pass = 1'b1;
      end
    end
  end

  // a taken-up symbol that has no estimate buffered yet holds the upstream before its first beat
  assign next_pending = producer_alive & ~(consumer_valid & (consumer_inst == pinst)) & ~buffer_holds[pinst];

  logic resolved;

  assign resolved = resolve_match | resolve_pass;

  // the verdict reaches the cancel unit a cycle later, while its first beat still reads its estimate
  always_ff @(posedge clk) begin
    if (rst) begin
      verdict <= 1'b0;
      verdict_cancel <= 1'b0;
      verdict_inst <= 1'b0;
      verdict_sounding <= 1'b0;
      verdict_slot <= '0;
    end else begin
      verdict <= resolved;
      verdict_cancel <= resolve_match & cancel_en;
      verdict_inst <= pinst;
      verdict_sounding <= entry_sounding[pinst];
      verdict_slot <= entry_slot_a[pinst];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resolving <= 1'b0;
      resolve_tag <= '0;
    end else if (first_request) begin
      resolving <= 1'b1;
      resolve_tag <= first_tag;
    end else if (resolved) begin
      resolving <= 1'b0;
    end
  end

  // descriptor take-up
  logic take;
  logic take_normal;
  logic step_wait;

  assign take = desc_valid & (pstate == P_IDLE) & (|entry_free) & ~resolve_pop & ~timeout;
  assign take_normal = take & ~desc_pass;
  assign desc_ready = take | resolve_pop;

  // a sounding symbol's updates must be written before the next estimates read H
  assign step_wait = entry_hold[~pinst] & entry_sounding[~pinst];

  // frames
  logic       frame_b;
  logic [5:0] fill_length;
  logic [5:0] frame_length;
  logic       credit;
  logic       frame_start;
  logic [3:0] outstanding;

  assign frame_b = entry_has_b[pinst];
  assign fill_length = frame_b ? 6'(2 * LANES + 14) : 6'(LANES + 7);
  assign frame_length = frame_b ? 6'd32 : 6'd16;
  assign outstanding = 4'(entry_inflight[0]) + 4'(entry_inflight[1]) + 4'(buffer_occupancy);
  assign credit = (outstanding < 4'(BUFFERS + 1)) & entry_live[pinst] & ~timeout;

  always_comb begin
    frame_start = 1'b0;
    if (pstate == P_FILL && fcount == fill_length - 6'd1) begin
      frame_start = credit;
    end else if (pstate == P_RUN && in_frame && fcount == frame_length - 6'd1) begin
      frame_start = credit & (group != 10'(GROUPS - 1));
    end else if (pstate == P_RUN && !in_frame) begin
      frame_start = credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pstate <= P_IDLE;
      pinst <= 1'b0;
      in_frame <= 1'b0;
      fcount <= '0;
      group <= '0;
    end else begin
      case (pstate)
        P_IDLE: begin
          if (take_normal) begin
            pstate <= P_LOOK;
            pinst <= free_inst;
          end
        end
        P_LOOK: begin
          if (timeout || (!look_wait && !look_found)) begin
            pstate <= P_IDLE;
          end else if (!look_wait) begin
            pstate <= P_HOLD;
          end
        end
        P_HOLD: begin
          if (!entry_live[pinst]) begin
            pstate <= P_IDLE;
          end else if (!step_wait) begin
            pstate <= P_FILL;
            fcount <= '0;
          end
        end
        P_FILL: begin
          fcount <= fcount + 6'd1;
          if (fcount == fill_length - 6'd1) begin
            pstate <= entry_live[pinst] ? P_RUN : P_IDLE;
            in_frame <= frame_start;
            fcount <= '0;
            group <= '0;
          end
        end
        default: begin
          if (in_frame) begin
            fcount <= fcount + 6'd1;
            if (fcount == frame_length - 6'd1) begin
              fcount <= '0;
              in_frame <= frame_start;
              if (group == 10'(GROUPS - 1) || !entry_live[pinst]) begin
                pstate <= P_IDLE;
              end else begin
                group <= group + 10'd1;
              end
            end
          end else if (!entry_live[pinst]) begin
            pstate <= P_IDLE;
          end else if (frame_start) begin
            in_frame <= 1'b1;
            fcount <= '0;
          end
        end
      endcase
    end
  end

  // entry table
  // a first upstream beat ends the consumer, and it comes late from the port, so the held, live and
  // drain bits and the consumer are formed for both cases and first_request picks one
  logic [1:0][1:0] hold_next;
  logic [1:0][1:0] live_next;
  logic [1:0][1:0] drain_next;
  logic [1:0]      consumer_next;
  logic            stop;

  assign consumer_drop = timeout;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      stop = (v == 1) | consumer_end;
      hold_next[v] = entry_hold;
      live_next[v] = entry_live;
      drain_next[v] = entry_drain;
      consumer_next[v] = consumer_valid;

      for (int e = 0; e < 2; e++) begin
        if (entry_drain[e] && lms_quiet) begin
          drain_next[v][e] = 1'b0;
          hold_next[v][e] = 1'b0;
        end
        if (look_hold && pinst == 1'(e)) begin
          hold_next[v][e] = 1'b1;
          live_next[v][e] = 1'b1;
        end
        if ((resolve_kill || (resolve_match && !cancel_en)) && pinst == 1'(e)) begin
          hold_next[v][e] = 1'b0;
          live_next[v][e] = 1'b0;
        end
      end

      if (resolve_match && cancel_en) begin
        consumer_next[v] = 1'b1;
      end

      if (stop && consumer_valid) begin
        consumer_next[v] = 1'b0;
        for (int e = 0; e < 2; e++) begin
          if (consumer_inst == 1'(e)) begin
            live_next[v][e] = 1'b0;
            if (entry_sounding[e]) begin
              drain_next[v][e] = 1'b1;
            end else begin
              hold_next[v][e] = 1'b0;
            end
          end
        end
      end

      if (timeout) begin
        consumer_next[v] = 1'b0;
        live_next[v] = '0;
        for (int e = 0; e < 2; e++) begin
          if (consumer_valid && consumer_inst == 1'(e) && entry_sounding[e]) begin
            drain_next[v][e] = 1'b1;
          end else if (!entry_drain[e]) begin
            hold_next[v][e] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_hold <= '0;
      entry_live <= '0;
      entry_drain <= '0;
      consumer_valid <= 1'b0;
    end else if (first_request) begin
      entry_hold <= hold_next[1];
      entry_live <= live_next[1];
      entry_drain <= drain_next[1];
      consumer_valid <= consumer_next[1];
    end else begin
      entry_hold <= hold_next[0];
      entry_live <= live_next[0];
      entry_drain <= drain_next[0];
      consumer_valid <= consumer_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_inflight <= '0;
      entry_slot_a <= '0;
      entry_slot_b <= '0;
      entry_sounding <= '0;
      consumer_inst <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        entry_inflight[e] <= entry_inflight[e] + 3'((frame_start & (pinst == 1'(e)))) - 3'((landing & (landing_inst == 1'(e))));
      end

      if (look_hold) begin
        entry_slot_a[pinst] <= look_a[1:0];
        entry_slot_b[pinst] <= look_b[1:0];
        entry_sounding[pinst] <= entry_tau_zero[pinst] & slot_sounding[look_a[1:0]];
      end

      if (resolve_match && cancel_en) begin
        consumer_inst <= pinst;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_tag <= '0;
      entry_a_tag <= '0;
      entry_has_b <= '0;
      entry_step_a <= '0;
      entry_step_b <= '0;
      entry_phase <= '0;
      entry_tau_zero <= '0;
    end else if (take_normal) begin
      entry_tag[free_inst] <= desc_us_tag;
      entry_a_tag[free_inst] <= desc_a_tag;
      entry_has_b[free_inst] <= desc_has_b & ~desc_tau[12] & (desc_tau != '0);
      entry_step_a[free_inst] <= desc_tau[11:0];
      entry_step_b[free_inst] <= desc_step_b;
      entry_phase[free_inst] <= desc_phase;
      entry_tau_zero[free_inst] <= (desc_tau == '0);
    end
  end

  // product commands: the next group's a block, then its b block
  logic       next_valid;
  logic       next_b;
  logic       next_start;
  logic       next_first;
  logic       more;
  logic [5:0] b_begin;

  assign more = (group != 10'(GROUPS - 1));
  assign b_begin = 6'(LANES + 7);

  always_comb begin
    next_valid = 1'b0;
    next_b = 1'b0;
    next_start = 1'b0;
    next_first = 1'b0;
    if (pstate == P_FILL) begin
      if (fcount < b_begin) begin
        next_valid = 1'b1;
        next_start = (fcount == 6'd0);
      end else if (frame_b && fcount < 6'(2 * LANES + 14)) begin
        next_valid = 1'b1;
        next_b = 1'b1;
        next_start = (fcount == b_begin);
      end
      next_first = next_start;
    end else if (pstate == P_RUN && in_frame && more) begin
      if (fcount < 6'(LANES)) begin
        next_valid = 1'b1;
        next_first = (fcount == 6'd0);
      end else if (frame_b && fcount >= 6'd16 && fcount < 6'(16 + LANES)) begin
        next_valid = 1'b1;
        next_b = 1'b1;
        next_first = (fcount == 6'd16);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_b <= next_b;
    cmd_start <= next_start;
    cmd_first <= next_first;
    cmd_slot <= next_b ? entry_slot_b[pinst] : entry_slot_a[pinst];
    cmd_step <= next_b ? entry_step_b[pinst] : entry_step_a[pinst];
  end

  // tap commands, delayed so that every product of a group is in its window before the copy
  logic [TAP_DELAY-1:0]       delay_valid;
  logic [TAP_DELAY-1:0][10:0] delay_addr;
  logic [TAP_DELAY-1:0]       delay_first;
  logic [TAP_DELAY-1:0]       delay_last;
  logic [TAP_DELAY-1:0]       delay_load_a;
  logic [TAP_DELAY-1:0]       delay_load_b;
  logic [TAP_DELAY-1:0]       delay_inst;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[TAP_DELAY-2:0], (pstate == P_RUN) & in_frame};
    end
  end

  always_ff @(posedge clk) begin
    delay_addr <= {delay_addr[TAP_DELAY-2:0], entry_phase[pinst], fcount[4:0]};
    delay_first <= {delay_first[TAP_DELAY-2:0], fcount == 6'd0};
    delay_last <= {delay_last[TAP_DELAY-2:0], fcount == frame_length - 6'd1};
    delay_load_a <= {delay_load_a[TAP_DELAY-2:0], fcount == 6'd0};
    delay_load_b <= {delay_load_b[TAP_DELAY-2:0], fcount == 6'd16};
    delay_inst <= {delay_inst[TAP_DELAY-2:0], pinst};
  end

  assign tap_valid = delay_valid[TAP_DELAY-1];
  assign tap_addr = delay_addr[TAP_DELAY-1];
  assign tap_first = delay_first[TAP_DELAY-1];
  assign tap_last = delay_last[TAP_DELAY-1];
  assign tap_load_a = delay_load_a[TAP_DELAY-1];
  assign tap_load_b = delay_load_b[TAP_DELAY-1];
  assign tap_inst = delay_inst[TAP_DELAY-1];

endmodule
