module ec_align_smp (
  input  logic        clk,
  input  logic        rst,
  input  logic        ts_valid,
  input  logic        ts_kind,
  input  logic [3:0]  ts_tag,
  input  logic [10:0] ts_cp,
  input  logic [19:0] ts_time,
  output logic        push_valid,
  output logic [39:0] push_data
);

  localparam logic       KIND_DOWNSTREAM = 1'b0;
  localparam logic       KIND_UPSTREAM   = 1'b1;
  localparam logic [12:0] SYMBOL_LENGTH  = 13'd4096;
  localparam logic [12:0] WAIT_LAST      = 13'd8191;
  localparam int         DESC_WIDTH      = 40;

  // input registers
  logic        event_valid_q;
  logic        event_kind_q;
  logic [3:0]  event_tag_q;
  logic [10:0] event_cp_q;
  logic [19:0] event_time_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
      event_kind_q  <= 1'b0;
      event_tag_q   <= '0;
      event_cp_q    <= '0;
      event_time_q  <= '0;
    end else begin
      event_valid_q <= ts_valid;
      event_kind_q  <= ts_kind;
      event_tag_q   <= ts_tag;
      event_cp_q    <= ts_cp;
      event_time_q  <= ts_time;
    end
  end

  logic downstream_event;
  logic upstream_event;

  assign downstream_event = event_valid_q && (event_kind_q == KIND_DOWNSTREAM);
  assign upstream_event   = event_valid_q && (event_kind_q == KIND_UPSTREAM);

  // last two downstream events
  logic        newer_valid_q;
  logic [3:0]  newer_tag_q;
  logic [10:0] newer_cp_q;
  logic [19:0] newer_time_q;
  logic        older_valid_q;
  logic [3:0]  older_tag_q;
  logic [10:0] older_cp_q;
  logic [19:0] older_time_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      newer_valid_q <= 1'b0;
      newer_tag_q   <= '0;
      newer_cp_q    <= '0;
      newer_time_q  <= '0;
      older_valid_q <= 1'b0;
      older_tag_q   <= '0;
      older_cp_q    <= '0;
      older_time_q  <= '0;
    end else if (downstream_event) begin
      newer_valid_q <= 1'b1;
      newer_tag_q   <= event_tag_q;
      newer_cp_q    <= event_cp_q;
      newer_time_q  <= event_time_q;
      older_valid_q <= newer_valid_q;
      older_tag_q   <= newer_tag_q;
      older_cp_q    <= newer_cp_q;
      older_time_q  <= newer_time_q;
    end
  end

  // duplicate upstream events
  logic       upstream_seen_q;
  logic [3:0] upstream_tag_q;
  logic       upstream_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      upstream_seen_q <= 1'b0;
      upstream_tag_q  <= '0;
    end else if (upstream_event) begin
      upstream_seen_q <= 1'b1;
      upstream_tag_q  <= event_tag_q;
    end
  end

  assign upstream_new = upstream_event && !(upstream_seen_q && (event_tag_q == upstream_tag_q));

  // symbol a
  logic [19:0] newer_distance;
  logic [19:0] older_distance;
  logic        newer_fits;
  logic        older_fits;
  logic        a_found;
  logic        a_is_newer;
  logic [3:0]  a_tag;
  logic [10:0] a_cp;
  logic [12:0] a_distance;

  assign newer_distance = event_time_q - newer_time_q;
  assign older_distance = event_time_q - older_time_q;
  assign newer_fits = newer_valid_q && (newer_distance < 20'({2'b00, newer_cp_q} + SYMBOL_LENGTH));
  assign older_fits = older_valid_q && (older_distance < 20'({2'b00, older_cp_q} + SYMBOL_LENGTH));
  assign a_found    = newer_fits || older_fits;
  assign a_is_newer = newer_fits;
  assign a_tag      = a_is_newer ? newer_tag_q : older_tag_q;
  assign a_cp       = a_is_newer ? newer_cp_q : older_cp_q;
  assign a_distance = a_is_newer ? newer_distance[12:0] : older_distance[12:0];

  // offset and phase
  logic [12:0] tau;
  logic        tau_positive;
  logic [5:0]  phase;

  assign tau          = a_distance - {2'b00, a_cp};
  assign tau_positive = !tau[12] && (tau != '0);
  assign phase        = tau_positive ? tau[11:6] : 6'd0;

  // descriptor of the current upstream event
  logic                  now_valid;
  logic [DESC_WIDTH-1:0] now_desc;
  logic                  now_wait;
  logic                  newer_is_b;

  assign newer_is_b = newer_tag_q == a_tag + 4'd1;

  always_comb begin
    now_valid = 1'b0;
    now_wait  = 1'b0;
    now_desc  = {1'b1, event_tag_q, 35'd0};
    if (upstream_new) begin
      if (!a_found) begin
        now_valid = 1'b1;
      end else if (!tau_positive) begin
        now_valid = 1'b1;
        now_desc  = {1'b0, event_tag_q, a_tag, 1'b0, tau, 11'd0, 6'd0};
      end else if (a_is_newer) begin
        now_wait = 1'b1;
      end else if (newer_is_b) begin
        now_valid = 1'b1;
        now_desc  = {1'b0, event_tag_q, a_tag, 1'b1, tau, newer_cp_q, phase};
      end else begin
        now_valid = 1'b1;
      end
    end
  end

  // wait for b
  logic        wait_q;
  logic [3:0]  wait_us_tag_q;
  logic [3:0]  wait_a_tag_q;
  logic [12:0] wait_tau_q;
  logic [12:0] wait_count_q;

  logic                  wait_valid;
  logic [DESC_WIDTH-1:0] wait_desc;
  logic                  wait_end;

  always_comb begin
    wait_valid = 1'b0;
    wait_end   = 1'b0;
    wait_desc  = {1'b1, wait_us_tag_q, 35'd0};
    if (wait_q) begin
      if (downstream_event) begin
        wait_valid = 1'b1;
        wait_end   = 1'b1;
        if (event_tag_q == wait_a_tag_q + 4'd1) begin
          wait_desc = {1'b0, wait_us_tag_q, wait_a_tag_q, 1'b1, wait_tau_q, event_cp_q, wait_tau_q[11:6]};
        end
      end else if (upstream_new || (wait_count_q == WAIT_LAST)) begin
        wait_valid = 1'b1;
        wait_end   = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_q        <= 1'b0;
      wait_us_tag_q <= '0;
      wait_a_tag_q  <= '0;
      wait_tau_q    <= '0;
      wait_count_q  <= '0;
    end else if (now_wait) begin
      wait_q        <= 1'b1;
      wait_us_tag_q <= event_tag_q;
      wait_a_tag_q  <= a_tag;
      wait_tau_q    <= tau;
      wait_count_q  <= '0;
    end else if (wait_end) begin
      wait_q <= 1'b0;
    end else if (wait_q) begin
      wait_count_q <= wait_count_q + 1'b1;
    end
  end

  // descriptor order: the one held over, the end of a wait, then the current event.
  // At most two are formed in one cycle and only after a cycle that formed none, so one spare register is enough.
  logic                  spare_valid_q;
  logic [DESC_WIDTH-1:0] spare_desc_q;
  logic                  push_valid_q;
  logic [DESC_WIDTH-1:0] push_desc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid_q  <= 1'b0;
      push_desc_q   <= '0;
      spare_valid_q <= 1'b0;
      spare_desc_q  <= '0;
    end else begin
      push_valid_q  <= spare_valid_q || wait_valid || now_valid;
      spare_valid_q <= 1'b0;
      if (spare_valid_q) begin
        push_desc_q   <= spare_desc_q;
        spare_valid_q <= wait_valid || now_valid;
        spare_desc_q  <= wait_valid ? wait_desc : now_desc;
      end else if (wait_valid) begin
        push_desc_q   <= wait_desc;
        spare_valid_q <= now_valid;
        spare_desc_q  <= now_desc;
      end else begin
        push_desc_q <= now_desc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(spare_valid_q && wait_valid && now_valid));
    end
  end

  assign push_valid = push_valid_q;
  assign push_data  = push_desc_q;

endmodule
