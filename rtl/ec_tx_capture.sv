module ec_tx_capture (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_next,
  input  logic              test_enable,

  input  logic              tx_valid,
  output logic              tx_ready,
  input  logic [1:0]        tx_type,
  input  logic [47:0]       tx_data,

  input  logic              clear_done,
  input  logic [2:0]        slot_held,
  input  logic              all_held,
  input  logic              all_held_next,

  output logic [2:0][1:0]   slot_state,
  output logic [2:0][3:0]   slot_tag,
  output logic [2:0]        slot_sounding,
  output logic [2:0][1:0]   slot_rank,
  output logic              header_waiting,
  output logic              header_take,

  output logic              hist_we,
  output logic [1:0]        hist_slot,
  output logic [1:0]        hist_macro,
  output logic [7:0]        hist_addr,
  output logic [119:0]      hist_wdata,

  output logic              cfg_valid,
  output logic [15:0]       cfg_addr,
  output logic [31:0]       cfg_data,
  input  logic              cfg_done
);

  localparam logic [1:0] EMPTY     = 2'd0;
  localparam logic [1:0] CAPTURING = 2'd1;
  localparam logic [1:0] COMPLETE  = 2'd2;

  localparam logic [1:0] TYPE_PAIR   = 2'd0;
  localparam logic [1:0] TYPE_HEADER = 2'd1;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;

  // input register
  logic        in_valid;
  logic [1:0]  in_type;
  logic [47:0] in_data;
  logic        in_done;
  logic        ready_q;
  logic        ready_next;
  logic        ready_beat;
  logic        ready_idle;
  logic        port_beat;
  logic        port_idle;
  logic        port_ready_q;
  logic        accept;
  logic        slow_beat;
  logic        slot_ok;

  // with every slot held a header must not be taken, and tx_ready cannot wait for tx_type
  assign tx_ready = port_ready_q;
  assign accept = tx_valid & tx_ready;
  assign slow_beat = (tx_type == TYPE_HEADER) | ((tx_type == TYPE_CONFIG) & (tx_data[47:32] < 16'h0800));

  assign cfg_valid = in_valid & (in_type == TYPE_CONFIG);
  assign cfg_addr = in_data[47:32];
  assign cfg_data = in_data[31:0];

  always_comb begin
    in_done = in_valid;
    if (in_type == TYPE_HEADER) begin
      in_done = in_valid & slot_ok;
    end else if (in_type == TYPE_CONFIG) begin
      in_done = cfg_done;
    end
  end

  // a beat of any type that waits at the port for a slot starts the capture time-out, since ready
  // does not depend on the beat
  assign header_waiting = (in_valid & (in_type == TYPE_HEADER) & ~slot_ok) | (tx_valid & ready_q & all_held);

  // headers and kernel writes may wait, so the beat after them is never taken in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_valid <= accept | (in_valid & ~in_done);
      ready_q <= ready_next;
    end
  end

  // the outcomes with and without a taken beat, so that tx_valid only picks one
  assign ready_beat = clear_done & ~slow_beat;
  assign ready_idle = clear_done & ~(in_valid & ~in_done);
  assign ready_next = accept ? ready_beat : ready_idle;

  // the port copy of ready_q, with the held slots and the reset of the next cycle applied ahead
  assign port_beat = ready_beat & ~all_held_next;
  assign port_idle = ready_idle & ~all_held_next;

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      port_ready_q <= 1'b0;
    end else begin
      port_ready_q <= accept ? port_beat : port_idle;
    end
  end

  // loaded whenever ready is up, since a beat held in the input register is then always done
  always_ff @(posedge clk) begin
    if (port_ready_q) begin
      in_type <= tx_type;
      in_data <= tx_data;
    end
  end

  // slot choice for a header: an empty slot first, else the oldest
  logic       header;
  logic       capture_active;
  logic [1:0] capture_slot;
  logic [2:0] candidate;
  logic [2:0] empty_candidate;
  logic [1:0] chosen;

  assign header = in_valid & (in_type == TYPE_HEADER);
  assign header_take = header & slot_ok;

  // A header waits while the oldest slot is held rather than take a newer complete symbol, which the
  // next descriptor may still need.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      empty_candidate[s] = ~slot_held[s] & ((slot_state[s] == EMPTY) | (capture_active & (capture_slot == 2'(s))));
      candidate[s] = empty_candidate[s] | (~slot_held[s] & (slot_rank[s] == 2'd0));
    end
    slot_ok = |candidate;
    chosen = 2'd0;
    if (|empty_candidate) begin
      for (int s = 2; s >= 0; s--) begin
        if (empty_candidate[s]) begin
          chosen = 2'(s);
        end
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (slot_rank[s] == 2'd0) begin
          chosen = 2'(s);
        end
      end
    end
  end

  // capture position of the next pair
  logic        pair;
  logic        capture_write;
  logic        last_pair;
  logic [10:0] pair_count;
  logic [2:0]  field;
  logic [1:0]  macro;
  logic [7:0]  word;
  logic [23:0] first_value;
  logic [23:0] second_value;

  assign pair = in_valid & (in_type == TYPE_PAIR) & capture_active;
  assign capture_write = pair & ((field == 3'd3) | (field == 3'd4));
  assign last_pair = pair & (pair_count == 11'd1919);
  assign first_value = in_data[23:0];
  assign second_value = in_data[47:24];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_active <= 1'b0;
      capture_slot <= 2'd0;
      pair_count <= '0;
      field <= '0;
      macro <= '0;
      word <= '0;
    end else if (header & slot_ok) begin
      capture_active <= 1'b1;
      capture_slot <= chosen;
      pair_count <= '0;
      field <= '0;
      macro <= '0;
      word <= '0;
    end else if (pair) begin
      capture_active <= ~last_pair;
      pair_count <= pair_count + 11'd1;
      case (field)
        3'd0: field <= 3'd2;
        3'd1: field <= 3'd3;
        3'd2: field <= 3'd4;
        3'd3: field <= 3'd0;
        default: field <= 3'd1;
      endcase
      if (capture_write) begin
        word <= word + 8'd1;
        if (word == 8'd255) begin
          macro <= macro + 2'd1;
        end
      end
    end
  end

  // slot table
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        slot_state[s] <= EMPTY;
        slot_tag[s] <= '0;
        slot_sounding[s] <= 1'b0;
        slot_rank[s] <= 2'(s);
      end
    end else if (header & slot_ok) begin
      for (int s = 0; s < 3; s++) begin
        if (chosen == 2'(s)) begin
          slot_state[s] <= CAPTURING;
          slot_tag[s] <= in_data[3:0];
          slot_sounding[s] <= in_data[4];
          slot_rank[s] <= 2'd2;
        end else begin
          if (capture_active & (capture_slot == 2'(s))) begin
            slot_state[s] <= EMPTY;
          end
          if (slot_rank[s] > slot_rank[chosen]) begin
            slot_rank[s] <= slot_rank[s] - 2'd1;
          end
        end
      end
    end else if (last_pair) begin
      slot_state[capture_slot] <= COMPLETE;
    end
  end

  // word assembly, five subcarriers per history word
  logic [3:0][23:0] assembly;
  logic             gclk_assembly;

  ec_clock_gate u_gate_assembly (
    .clk        (clk),
    .enable     (pair),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_assembly)
  );

  always_ff @(posedge gclk_assembly) begin
    case (field)
      3'd0: begin
        assembly[0] <= first_value;
        assembly[1] <= second_value;
      end
      3'd1: begin
        assembly[1] <= first_value;
        assembly[2] <= second_value;
      end
      3'd2: begin
        assembly[2] <= first_value;
        assembly[3] <= second_value;
      end
      3'd4: begin
        assembly[0] <= second_value;
      end
      default: begin
      end
    endcase
  end

  // history write request
  logic gclk_write;

  ec_clock_gate u_gate_write (
    .clk        (clk),
    .enable     (capture_write),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_write)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_we <= 1'b0;
    end else begin
      hist_we <= capture_write;
    end
  end

  always_ff @(posedge gclk_write) begin
    hist_slot <= capture_slot;
    hist_macro <= macro;
    hist_addr <= word;
    if (field == 3'd3) begin
      hist_wdata <= {second_value, first_value, assembly[2], assembly[1], assembly[0]};
    end else begin
      hist_wdata <= {first_value, assembly[3], assembly[2], assembly[1], assembly[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && hist_we) begin
      assert (!slot_held[hist_slot]);
    end
  end

endmodule
