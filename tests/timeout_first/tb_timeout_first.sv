`timescale 1ns/1ps

module timeout_first_bench #(
  parameter int LANES = 11
);

  localparam int SUBCARRIERS = 3840;
  localparam int TIMEOUT = 65536;
  localparam int REPORTED_SPACING = TIMEOUT - 2;
  localparam int TAKE_UP_WAIT = 600;
  localparam int HEADER_SLACK = 16;
  localparam int STALL_LIMIT = 4096;
  localparam int STEP_LIMIT = 60000;
  localparam int TX_DEPTH = 16384;
  localparam int US_DEPTH = 16384;
  localparam int REPORT_LIMIT = 8;

  // ports

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;

  logic tx_valid = 1'b0;
  wire tx_ready;
  logic [1:0] tx_type = '0;
  logic [47:0] tx_data = '0;

  logic us_valid = 1'b0;
  wire us_ready;
  logic us_first = 1'b0;
  logic [3:0] us_tag = '0;
  logic [31:0] us_data = '0;

  wire res_valid;
  logic res_ready = 1'b1;
  wire res_first;
  wire [1:0] res_flags;
  wire [31:0] res_data;

  logic ts_valid = 1'b0;
  logic ts_kind = 1'b0;
  logic [3:0] ts_tag = '0;
  logic [10:0] ts_cp = '0;
  logic [19:0] ts_time = '0;

  logic [256:0] pt_in = '0;
  wire [256:0] pt_out;
  wire [15:0] scan_out;

  celle_ec #(
    .LANES(LANES)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_type(tx_type),
    .tx_data(tx_data),
    .us_valid(us_valid),
    .us_ready(us_ready),
    .us_first(us_first),
    .us_tag(us_tag),
    .us_data(us_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_flags(res_flags),
    .res_data(res_data),
    .ts_valid(ts_valid),
    .ts_kind(ts_kind),
    .ts_tag(ts_tag),
    .ts_cp(ts_cp),
    .ts_time(ts_time),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // clocks

  real core_period = 0.7407;
  real smp_period = 4.8828;
  int spacing_from = -8;
  int spacing_to = 8;
  int stall_limit = STALL_LIMIT;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("spacing_from=%d", spacing_from));
    void'($value$plusargs("spacing_to=%d", spacing_to));
    void'($value$plusargs("stall_limit=%d", stall_limit));
  end

  initial begin
    #0.01;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(smp_period / 2.0) smp_clk = 1'b1;
      #(smp_period / 2.0) smp_clk = 1'b0;
    end
  end

  // case

  logic [31:0] plan [9];
  logic [49:0] tx_words [TX_DEPTH];
  logic [35:0] events [8];
  logic [70:0] us_words [US_DEPTH];

  int train_end;
  int capture_end;
  int tx_total;
  int u0_start;
  int u1_start;
  int u2_start;
  int us_total;
  int train_events;
  int all_events;

  // streams, advanced at rising edges

  int unsigned cycle = 0;
  int tx_ptr = 0;
  int tx_limit = 0;
  int us_ptr = 0;
  int us_limit = 0;
  int res_ptr = 0;
  int unsigned stalled = 0;
  int unsigned header_edge = 0;
  int unsigned first_edge = 0;
  int unsigned accept_edge [US_DEPTH];
  bit beat_passed [US_DEPTH];
  bit running = 1'b0;

  // outcome of the symbols around the time-out
  int tail_start;
  int tail_cancelled;
  int tail_passed;
  int u1_cancelled;
  int u1_passed;
  bit u0_dropped;
  bit u1_dropped;

  int error_count = 0;
  int trial_errors = 0;

  function automatic void error(string message);
    error_count++;
    trial_errors++;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR %s (cycle %0d)", message, cycle);
  endfunction

  function automatic string beat_name(int index);
    if (index >= u2_start)
      return $sformatf("u2 subcarrier %0d", index - u2_start);
    if (index >= u1_start)
      return $sformatf("u1 subcarrier %0d", index - u1_start);
    if (index >= u0_start)
      return $sformatf("u0 subcarrier %0d", index - u0_start);
    return $sformatf("training subcarrier %0d", index);
  endfunction

  // A beat before the u0 tail must match the model exactly. From the tail on, a beat is either
  // cancelled as the model has it or passed with r = Y, and a symbol never returns to cancelling.
  function automatic void judge(int index, logic [1:0] flags, logic first, logic [31:0] data);
    logic [1:0] cancel_flags;
    logic expected_first;
    logic [31:0] y;
    logic [31:0] r;
    bit cancelled;
    bit passed;

    cancel_flags = us_words[index][70:69];
    expected_first = us_words[index][68];
    y = us_words[index][63:32];
    r = us_words[index][31:0];
    if (first !== expected_first)
      error($sformatf("residual of %s has res_first %b", beat_name(index), first));
    cancelled = (flags === cancel_flags) && (data === r);
    passed = (flags === 2'b01) && (data === y);

    if (index < tail_start || index >= u2_start) begin
      if (index >= u2_start ? !passed : !cancelled)
        error($sformatf("residual of %s: flags %b data %08h, expected flags %b data %08h", beat_name(index),
                        flags, data, index >= u2_start ? 2'b01 : cancel_flags, index >= u2_start ? y : r));
      return;
    end

    if (!cancelled && !passed) begin
      error($sformatf("residual of %s: flags %b data %08h, neither cancelled (%08h) nor passed (%08h)",
                      beat_name(index), flags, data, r, y));
      return;
    end
    if (index < u1_start) begin
      if (cancelled && u0_dropped)
        error($sformatf("residual of %s cancelled after an earlier subcarrier of u0 passed", beat_name(index)));
      u0_dropped |= passed;
      beat_passed[index] = passed;
      tail_cancelled += int'(cancelled);
      tail_passed += int'(passed);
    end else begin
      if (cancelled && (u1_dropped || u0_dropped))
        error($sformatf("residual of %s cancelled after %s", beat_name(index),
                        u1_dropped ? "an earlier subcarrier of u1 passed" : "the time-out dropped u0 and u1"));
      u1_dropped |= passed;
      beat_passed[index] = passed;
      u1_cancelled += int'(cancelled);
      u1_passed += int'(passed);
    end
  endfunction

  always @(posedge core_clk) begin : monitor
    cycle++;

    if (running && $isunknown({tx_ready, us_ready, res_valid}))
      error("tx_ready, us_ready or res_valid unknown");

    if (tx_valid && tx_ready === 1'b1) begin
      if (tx_ptr == tx_total - 1)
        header_edge = cycle;
      tx_ptr++;
    end

    if (running && res_valid === 1'b1 && res_ready) begin
      if (res_ptr >= us_ptr)
        error("residual without an accepted upstream beat");
      else
        judge(res_ptr, res_flags, res_first, res_data);
      res_ptr++;
    end

    if (us_valid && us_ready === 1'b1) begin
      if (us_ptr == u1_start)
        first_edge = cycle;
      accept_edge[us_ptr % US_DEPTH] = cycle;
      us_ptr++;
      stalled = 0;
    end else if (us_valid) begin
      stalled++;
    end
  end

  // drivers act 50 ps after the falling edge

  always @(negedge core_clk) begin : drivers
    #0.05;
    tx_valid = tx_ptr < tx_limit;
    {tx_type, tx_data} = tx_words[tx_ptr % TX_DEPTH];
    us_valid = us_ptr < us_limit;
    {us_first, us_tag, us_data} = us_words[us_ptr % US_DEPTH][68:32];
    for (int part = 0; part < 9; part++)
      pt_in[32 * part +: 32] = $urandom;
  end

  // steps

  task automatic send_events(int from, int to);
    for (int index = from; index < to; index++) begin
      @(negedge smp_clk);
      {ts_kind, ts_tag, ts_cp, ts_time} = events[index];
      ts_valid = 1'b1;
      @(negedge smp_clk);
      ts_valid = 1'b0;
    end
    repeat (8) @(negedge smp_clk);
    repeat (64) @(negedge core_clk);
  endtask

  task automatic wait_tx(int target, int limit, output bit ok);
    int count = 0;
    ok = 1'b1;
    while (tx_ptr < target) begin
      @(negedge core_clk);
      if (++count > limit) begin
        error($sformatf("transmit beat %0d of %0d not accepted within %0d cycles", tx_ptr, target, limit));
        ok = 1'b0;
        return;
      end
    end
  endtask

  // the upstream must keep moving: no beat waits stall_limit cycles with us_valid up
  task automatic wait_us(int target, output bit ok);
    int draining = 0;
    ok = 1'b1;
    while (us_ptr < target || res_ptr < us_ptr) begin
      @(negedge core_clk);
      if (stalled >= stall_limit) begin
        error($sformatf("us_ready low for %0d cycles with %s presented", stalled, beat_name(us_ptr)));
        ok = 1'b0;
        return;
      end
      if (us_ptr == target && ++draining >= stall_limit) begin
        error($sformatf("residual of %s not out within %0d cycles", beat_name(res_ptr), stall_limit));
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic reset_block(output bit ok);
    int count = 0;
    running = 1'b0;
    tx_limit = 0;
    us_limit = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    tx_ptr = 0;
    us_ptr = 0;
    res_ptr = 0;
    stalled = 0;
    header_edge = 0;
    first_edge = 0;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    running = 1'b1;
    ok = 1'b1;
    while (tx_ready !== 1'b1 || us_ready !== 1'b1) begin
      @(negedge core_clk);
      if (++count > 2000) begin
        error("tx_ready and us_ready not up after reset and the coefficient clear");
        ok = 1'b0;
        return;
      end
    end
  endtask

  // One trial: u1's first beat is planned for edge W + REPORTED_SPACING + offset, where W is the first
  // edge with the waiting header on the port, and u0's last beats come straight before it.
  task automatic trial(int missing, int offset, output bit whole_cancel, output bit whole_pass);
    bit ok;
    int unsigned w;
    int unsigned planned;
    string outcome;

    trial_errors = 0;
    whole_cancel = 1'b0;
    whole_pass = 1'b0;
    tail_start = u1_start - missing;
    tail_cancelled = 0;
    tail_passed = 0;
    u1_cancelled = 0;
    u1_passed = 0;
    u0_dropped = 1'b0;
    u1_dropped = 1'b0;

    reset_block(ok);
    if (!ok)
      return;

    // training symbol
    tx_limit = train_end;
    wait_tx(train_end, STEP_LIMIT, ok);
    if (!ok)
      return;
    send_events(0, train_events);
    us_limit = u0_start;
    wait_us(u0_start, ok);
    if (!ok)
      return;

    // every slot held: u0 without its tail, then u1 taken up
    tx_limit = capture_end;
    wait_tx(capture_end, STEP_LIMIT, ok);
    if (!ok)
      return;
    send_events(train_events, all_events);
    us_limit = tail_start;
    wait_us(tail_start, ok);
    if (!ok)
      return;
    repeat (TAKE_UP_WAIT) @(negedge core_clk);

    // the header waits from edge W, and the rest follows at full rate
    w = cycle + 1;
    tx_limit = tx_total;
    planned = w + REPORTED_SPACING + offset;
    while (cycle + 1 < planned - missing)
      @(negedge core_clk);
    us_limit = us_total;
    wait_us(us_total, ok);
    if (ok)
      wait_tx(tx_total, 64, ok);

    if (header_edge != 0 && header_edge - w > TIMEOUT + HEADER_SLACK)
      error($sformatf("header waited %0d cycles, beyond the capture time-out", header_edge - w));

    // while u0 holds its slots up to edge W + TIMEOUT the header times out there, and nothing after passes
    if (ok && accept_edge[u1_start - 1] >= w + TIMEOUT) begin
      for (int index = tail_start; index < u2_start; index++)
        if (accept_edge[index] > w + TIMEOUT && !beat_passed[index]) begin
          error($sformatf("%s accepted at edge W + %0d, after the time-out, and cancelled", beat_name(index),
                          accept_edge[index] - w));
          break;
        end
    end
    if (first_edge != planned && first_edge != 0)
      $display("note: u1 subcarrier 0 accepted at edge W + %0d, planned for W + %0d", first_edge - w, planned - w);

    if (!ok)
      outcome = "upstream stuck";
    else if (u1_passed == 0)
      outcome = "u1 cancelled throughout";
    else if (u1_cancelled == 0)
      outcome = "u1 passed throughout";
    else
      outcome = $sformatf("u1 cancelled to subcarrier %0d, then passed", u1_cancelled - 1);
    $display("trial lanes %0d missing %0d: n = W + %0d, header at W + %0d, u0 tail %0d cancelled %0d passed, %s, %s",
             LANES, missing, first_edge == 0 ? -1 : int'(first_edge - w), header_edge == 0 ? -1 : int'(header_edge - w),
             tail_cancelled, tail_passed, outcome, trial_errors == 0 ? "pass" : "fail");
    whole_cancel = ok && u1_passed == 0 && u1_cancelled == SUBCARRIERS;
    whole_pass = ok && u1_cancelled == 0 && u1_passed == SUBCARRIERS;
  endtask

  initial begin : main
    string folder;
    bit whole_cancel;
    bit whole_pass;
    bit first_cancels;
    bit last_passes;
    string failure;

    if (!$value$plusargs("case=%s", folder))
      folder = ".";
    $readmemh({folder, "/plan.hex"}, plan);
    $readmemh({folder, "/tx.hex"}, tx_words);
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/us.hex"}, us_words);
    {train_end, capture_end, tx_total, u0_start, u1_start, u2_start, us_total, train_events, all_events} =
        {plan[0], plan[1], plan[2], plan[3], plan[4], plan[5], plan[6], plan[7], plan[8]};
    if ($isunknown({plan[0], plan[8]}) || tx_total > TX_DEPTH || us_total > US_DEPTH) begin
      $display("FAIL time-out at first beat: no case in %s", folder);
      $fatal(1, "no case");
    end
    $display("lanes %0d, core_clk period %0.4f ns, spacings W + %0d to W + %0d", LANES, core_period,
             REPORTED_SPACING + spacing_from, REPORTED_SPACING + spacing_to);
    $display("W is the first edge with the waiting header on the port, n the edge that accepts u1 subcarrier 0");

    failure = "";
    for (int missing = 1; missing <= 3; missing++) begin
      for (int offset = spacing_from; offset <= spacing_to; offset++) begin
        trial(missing, offset, whole_cancel, whole_pass);
        if (offset == spacing_from)
          first_cancels = whole_cancel;
        if (offset == spacing_to)
          last_passes = whole_pass;
      end
      // the walk must cross the time-out, from a header that finds u0's slot to one that times out
      if (error_count == 0 && !(first_cancels && last_passes))
        failure = $sformatf("the spacings do not cross the time-out with %0d subcarriers of u0 missing", missing);
    end

    if (error_count != 0)
      failure = $sformatf("%0d errors", error_count);
    if (failure == "") begin
      $display("PASS time-out at first beat, lanes %0d, period %0.4f ns", LANES, core_period);
    end else begin
      $display("FAIL time-out at first beat, lanes %0d, period %0.4f ns: %s", LANES, core_period, failure);
      $error("%s", failure);
    end
    $finish;
  end

endmodule

// one top for each lane count, so that the lane count needs no simulator option

module tb_timeout_first_11;
  timeout_first_bench #(.LANES(11)) bench ();
endmodule

module tb_timeout_first_6;
  timeout_first_bench #(.LANES(6)) bench ();
endmodule
