module celle_ec #(
  parameter int LANES = 11
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          smp_clk,
  input  logic          smp_rst_n,

  input  logic          tx_valid,
  output logic          tx_ready,
  input  logic [1:0]    tx_type,
  input  logic [47:0]   tx_data,

  input  logic          us_valid,
  output logic          us_ready,
  input  logic          us_first,
  input  logic [3:0]    us_tag,
  input  logic [31:0]   us_data,

  output logic          res_valid,
  input  logic          res_ready,
  output logic          res_first,
  output logic [1:0]    res_flags,
  output logic [31:0]   res_data,

  input  logic          ts_valid,
  input  logic          ts_kind,
  input  logic [3:0]    ts_tag,
  input  logic [10:0]   ts_cp,
  input  logic [19:0]   ts_time,

  input  logic [256:0]  pt_in,
  output logic [256:0]  pt_out,

  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  localparam int BUFFERS = 2;
  localparam int LMS_DEPTH = 6;

  assign scan_out = '0;

  // resets
  logic core_rst;
  logic core_rst_next;
  logic smp_rst;

  ec_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst),
    .rst_next (core_rst_next)
  );

  ec_reset_sync u_smp_reset (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .test_mode(test_mode),
    .rst      (smp_rst),
    .rst_next ()
  );

  // pass-through bus
  ec_passthrough #(
    .WIDTH(257)
  ) u_passthrough (
    .clk(core_clk),
    .d  (pt_in),
    .q  (pt_out)
  );

  // grid alignment
  logic               desc_valid;
  logic               desc_ready;
  logic               desc_pass;
  logic [3:0]         desc_us_tag;
  logic [3:0]         desc_a_tag;
  logic               desc_has_b;
  logic signed [12:0] desc_tau;
  logic [11:0]        desc_step_b;
  logic [5:0]         desc_phase;

  ec_align u_align (
    .smp_clk    (smp_clk),
    .smp_rst    (smp_rst),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .ts_valid   (ts_valid),
    .ts_kind    (ts_kind),
    .ts_tag     (ts_tag),
    .ts_cp      (ts_cp),
    .ts_time    (ts_time),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_pass  (desc_pass),
    .desc_us_tag(desc_us_tag),
    .desc_a_tag (desc_a_tag),
    .desc_has_b (desc_has_b),
    .desc_tau   (desc_tau),
    .desc_step_b(desc_step_b),
    .desc_phase (desc_phase)
  );

  // transmit capture and configuration
  logic             clear_done;
  logic [2:0]       slot_held;
  logic             all_held;
  logic             all_held_next;
  logic [2:0][1:0]  slot_state;
  logic [2:0][3:0]  slot_tag;
  logic [2:0]       slot_sounding;
  logic [2:0][1:0]  slot_rank;
  logic             header_waiting;
  logic             header_take;
  logic             capture_we;
  logic [1:0]       capture_slot;
  logic [1:0]       capture_macro;
  logic [7:0]       capture_addr;
  logic [119:0]     capture_data;
  logic             cfg_valid;
  logic [15:0]      cfg_addr;
  logic [31:0]      cfg_data;
  logic             cfg_done;

  ec_tx_capture u_capture (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_next      (core_rst_next),
    .test_enable   (scan_en),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_type       (tx_type),
    .tx_data       (tx_data),
    .clear_done    (clear_done),
    .slot_held     (slot_held),
    .all_held      (all_held),
    .all_held_next (all_held_next),
    .slot_state    (slot_state),
    .slot_tag      (slot_tag),
    .slot_sounding (slot_sounding),
    .slot_rank     (slot_rank),
    .header_waiting(header_waiting),
    .header_take   (header_take),
    .hist_we       (capture_we),
    .hist_slot     (capture_slot),
    .hist_macro    (capture_macro),
    .hist_addr     (capture_addr),
    .hist_wdata    (capture_data),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_done      (cfg_done)
  );

  logic          kernel_request;
  logic [10:0]   kernel_write_addr;
  logic [23:0]   kernel_write_data;
  logic          kernel_grant;
  logic          cancel_en;
  logic          lms_en;
  logic [11:0]   zero_bin;
  logic [239:0]  lms_step;

  ec_config u_config (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .write_valid   (cfg_valid),
    .write_addr    (cfg_addr),
    .write_data    (cfg_data),
    .write_done    (cfg_done),
    .kernel_request(kernel_request),
    .kernel_addr   (kernel_write_addr),
    .kernel_data   (kernel_write_data),
    .kernel_grant  (kernel_grant),
    .cancel_en     (cancel_en),
    .lms_en        (lms_en),
    .zero_bin      (zero_bin),
    .lms_step      (lms_step)
  );

  // sequencing
  logic             first_request;
  logic [3:0]       first_tag;
  logic             verdict;
  logic             verdict_cancel;
  logic             verdict_inst;
  logic             verdict_sounding;
  logic [1:0]       verdict_slot;
  logic             consumer_end;
  logic             consumer_drop;
  logic [1:0]       estimate_live;
  logic             next_pending;
  logic [2:0]       buffer_occupancy;
  logic [1:0]       buffer_holds;
  logic             lms_idle;
  logic             lms_pending;
  logic             landing;
  logic             landing_inst;
  logic             cmd_valid;
  logic             cmd_b;
  logic             cmd_start;
  logic             cmd_first;
  logic [1:0]       cmd_slot;
  logic [11:0]      cmd_step;
  logic             tap_valid;
  logic [10:0]      tap_addr;
  logic             tap_first;
  logic             tap_last;
  logic             tap_load_a;
  logic             tap_load_b;
  logic             tap_inst;

  ec_sequencer #(
    .LANES  (LANES),
    .BUFFERS(BUFFERS)
  ) u_sequencer (
    .clk             (core_clk),
    .rst             (core_rst),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_pass       (desc_pass),
    .desc_us_tag     (desc_us_tag),
    .desc_a_tag      (desc_a_tag),
    .desc_has_b      (desc_has_b),
    .desc_tau        (desc_tau),
    .desc_step_b     (desc_step_b),
    .desc_phase      (desc_phase),
    .slot_state      (slot_state),
    .slot_tag        (slot_tag),
    .slot_sounding   (slot_sounding),
    .slot_rank       (slot_rank),
    .header_waiting  (header_waiting),
    .header_take     (header_take),
    .slot_held       (slot_held),
    .all_held        (all_held),
    .all_held_next   (all_held_next),
    .cancel_en       (cancel_en),
    .first_request   (first_request),
    .first_tag       (first_tag),
    .verdict         (verdict),
    .verdict_cancel  (verdict_cancel),
    .verdict_inst    (verdict_inst),
    .verdict_sounding(verdict_sounding),
    .verdict_slot    (verdict_slot),
    .consumer_end    (consumer_end),
    .consumer_drop   (consumer_drop),
    .estimate_live   (estimate_live),
    .next_pending    (next_pending),
    .buffer_occupancy(buffer_occupancy),
    .buffer_holds    (buffer_holds),
    .lms_quiet       (lms_idle & ~lms_pending),
    .landing         (landing),
    .landing_inst    (landing_inst),
    .cmd_valid       (cmd_valid),
    .cmd_b           (cmd_b),
    .cmd_start       (cmd_start),
    .cmd_first       (cmd_first),
    .cmd_slot        (cmd_slot),
    .cmd_step        (cmd_step),
    .tap_valid       (tap_valid),
    .tap_addr        (tap_addr),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_load_a      (tap_load_a),
    .tap_load_b      (tap_load_b),
    .tap_inst        (tap_inst)
  );

  // memories
  logic             product_hist_read;
  logic [1:0]       product_hist_slot;
  logic [1:0]       product_hist_macro;
  logic [7:0]       product_hist_addr;
  logic             lms_hist_read;
  logic [1:0]       lms_hist_slot;
  logic [1:0]       lms_hist_macro;
  logic [7:0]       lms_hist_addr;
  logic [8:0][119:0] hist_data;

  ec_history u_history (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .write_enable (capture_we),
    .write_slot   (capture_slot),
    .write_macro  (capture_macro),
    .write_addr   (capture_addr),
    .write_data   (capture_data),
    .product_read (product_hist_read),
    .product_slot (product_hist_slot),
    .product_macro(product_hist_macro),
    .product_addr (product_hist_addr),
    .lms_read     (lms_hist_read),
    .lms_slot     (lms_hist_slot),
    .lms_macro    (lms_hist_macro),
    .lms_addr     (lms_hist_addr),
    .read_data    (hist_data)
  );

  logic             product_coef_read;
  logic [9:0]       product_coef_word;
  logic             lms_coef_read;
  logic             lms_coef_write;
  logic [9:0]       lms_coef_word;
  logic [127:0]     lms_coef_data;
  logic [3:0][127:0] coef_data;

  ec_coef u_coef (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .product_read(product_coef_read),
    .product_word(product_coef_word),
    .lms_read    (lms_coef_read),
    .lms_write   (lms_coef_write),
    .lms_word    (lms_coef_word),
    .lms_data    (lms_coef_data),
    .read_data   (coef_data),
    .clear_done  (clear_done)
  );

  logic [23:0] kernel_tap;

  ec_kernel u_kernel (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .tap_read     (tap_valid),
    .tap_addr     (tap_addr),
    .tap          (kernel_tap),
    .write_request(kernel_request),
    .write_addr   (kernel_write_addr),
    .write_data   (kernel_write_data),
    .write_grant  (kernel_grant)
  );

  // projection
  logic        window_write;
  logic        window_b;
  logic        window_clear;
  logic [31:0] window_data;

  ec_product u_product (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_b         (cmd_b),
    .cmd_start     (cmd_start),
    .cmd_first     (cmd_first),
    .cmd_slot      (cmd_slot),
    .cmd_step      (cmd_step),
    .zero_bin      (zero_bin),
    .hist_read     (product_hist_read),
    .hist_slot     (product_hist_slot),
    .hist_macro    (product_hist_macro),
    .hist_addr     (product_hist_addr),
    .hist_data     (hist_data),
    .hist_stale_set(lms_hist_read),
    .coef_read     (product_coef_read),
    .coef_word     (product_coef_word),
    .coef_data     (coef_data),
    .coef_stale_set(lms_coef_read),
    .window_write  (window_write),
    .window_b      (window_b),
    .window_clear  (window_clear),
    .window_data   (window_data)
  );

  logic                   chain_load_a_next;
  logic                   chain_load_b_next;
  logic                   chain_advance_next;
  logic [LANES-1:0][31:0] chain;

  ec_window #(
    .LANES(LANES)
  ) u_window (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .write       (window_write),
    .write_b     (window_b),
    .write_clear (window_clear),
    .write_data  (window_data),
    .load_a_next (chain_load_a_next),
    .load_b_next (chain_load_b_next),
    .advance_next(chain_advance_next),
    .chain_out   (chain)
  );

  logic [LANES-1:0][67:0] hold;

  ec_lane_array #(
    .LANES(LANES)
  ) u_lanes (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .tap_valid         (tap_valid),
    .tap_first         (tap_first),
    .tap_last          (tap_last),
    .tap_load_a        (tap_load_a),
    .tap_load_b        (tap_load_b),
    .tap_inst          (tap_inst),
    .kernel_tap        (kernel_tap),
    .chain_load_a_next (chain_load_a_next),
    .chain_load_b_next (chain_load_b_next),
    .chain_advance_next(chain_advance_next),
    .chain             (chain),
    .hold              (hold),
    .landing           (landing),
    .landing_inst      (landing_inst)
  );

  // cancel and adapt
  logic [$clog2(LMS_DEPTH+1)-1:0] lms_count;
  logic        lms_push;
  logic [31:0] lms_residual;
  logic [11:0] lms_k;
  logic [12:0] lms_position;
  logic [3:0]  lms_shift;
  logic [1:0]  lms_slot;

  ec_cancel #(
    .LANES    (LANES),
    .BUFFERS  (BUFFERS),
    .LMS_DEPTH(LMS_DEPTH)
  ) u_cancel (
    .clk             (core_clk),
    .rst             (core_rst),
    .rst_next        (core_rst_next),
    .test_enable     (scan_en),
    .clear_done      (clear_done),
    .us_valid        (us_valid),
    .us_ready        (us_ready),
    .us_first        (us_first),
    .us_tag          (us_tag),
    .us_data         (us_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_first       (res_first),
    .res_flags       (res_flags),
    .res_data        (res_data),
    .hold            (hold),
    .landing         (landing),
    .landing_inst    (landing_inst),
    .buffer_occupancy(buffer_occupancy),
    .buffer_holds    (buffer_holds),
    .estimate_live   (estimate_live),
    .next_pending    (next_pending),
    .first_request   (first_request),
    .first_tag       (first_tag),
    .verdict         (verdict),
    .verdict_cancel  (verdict_cancel),
    .verdict_inst    (verdict_inst),
    .verdict_sounding(verdict_sounding),
    .verdict_slot    (verdict_slot),
    .consumer_end    (consumer_end),
    .consumer_drop   (consumer_drop),
    .lms_en          (lms_en),
    .lms_step        (lms_step),
    .lms_count       (lms_count),
    .lms_push        (lms_push),
    .lms_residual    (lms_residual),
    .lms_k           (lms_k),
    .lms_position    (lms_position),
    .lms_shift       (lms_shift),
    .lms_slot        (lms_slot),
    .lms_pending     (lms_pending)
  );

  ec_lms #(
    .DEPTH(LMS_DEPTH)
  ) u_lms (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .push             (lms_push),
    .residual         (lms_residual),
    .k                (lms_k),
    .position         (lms_position),
    .shift            (lms_shift),
    .slot             (lms_slot),
    .count            (lms_count),
    .idle             (lms_idle),
    .product_active   (cmd_valid),
    .product_coef_read(product_coef_read),
    .capture_write    (capture_we),
    .capture_slot     (capture_slot),
    .hist_read        (lms_hist_read),
    .hist_slot        (lms_hist_slot),
    .hist_macro       (lms_hist_macro),
    .hist_addr        (lms_hist_addr),
    .hist_data        (hist_data),
    .coef_read        (lms_coef_read),
    .coef_write       (lms_coef_write),
    .coef_word        (lms_coef_word),
    .coef_wdata       (lms_coef_data),
    .coef_data        (coef_data)
  );

endmodule
