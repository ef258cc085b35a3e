`timescale 1ns/1ps

module tb_capture_slots #(
  parameter int LANES = 11
);

  localparam int SUBCARRIERS = 3840;
  localparam int PAIRS = 1920;
  localparam int TIMEOUT = 65536;
  localparam int RELEASE_LIMIT = 64;
  localparam int WATCH = TIMEOUT + 4000;
  localparam int CP = 512;
  localparam int SYMBOL = 4096 + CP;
  localparam int WINDOWS = 5;
  localparam int BEATS = 8 * SUBCARRIERS;
  localparam int RUN_LIMIT = 400000;

  localparam logic [1:0] TYPE_PAIR = 2'd0;
  localparam logic [1:0] TYPE_HEADER = 2'd1;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;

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
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run selection

  string case_name = "header_slot";
  real core_period = 0.7407;
  real smp_period = 4.8828;
  int lead = SYMBOL;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("lead=%d", lead));
  end

  // clocks, the sample clock off the core edges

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

  // transfers by core edge and samples by sample edge

  int unsigned cycle = 0;
  int unsigned sample = 0;
  int tx_count = 0;
  int unsigned tx_edge = 0;
  int unsigned tx_wait = 0;
  int unsigned tx_wait_longest = 0;
  int us_count = 0;
  int res_count = 0;

  // every upstream beat with its symbol, and what its residual showed
  logic [31:0] beat_data [BEATS];
  bit beat_first [BEATS];
  int beat_symbol [BEATS];
  int cancelled [WINDOWS + 2];
  int passed [WINDOWS + 2];
  int other [WINDOWS + 2];
  int symbol_beats [WINDOWS + 2];
  int us_symbol = 0;

  // errors

  int error_count = 0;
  string first_error = "";

  function automatic void error(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 8)
      $display("ERROR %s (cycle %0d)", message, cycle);
  endfunction

  always @(posedge smp_clk)
    sample++;

  always @(posedge core_clk) begin
    cycle++;

    if (tx_valid && tx_ready !== 1'b1)
      tx_wait++;
    if (tx_valid && tx_ready === 1'b1) begin
      tx_count++;
      tx_edge = cycle;
      if (tx_wait > tx_wait_longest)
        tx_wait_longest = tx_wait;
      tx_wait = 0;
    end

    if (us_valid && us_ready === 1'b1) begin
      beat_data[us_count] = us_data;
      beat_first[us_count] = us_first;
      beat_symbol[us_count] = us_symbol;
      symbol_beats[us_symbol]++;
      us_count++;
    end

    // H is cleared by the reset and no symbol here is a sounding symbol, so every estimate is 0 and a
    // cancelled residual equals its upstream value, as a passed one does
    if (res_valid === 1'b1 && res_ready) begin
      if (res_count >= us_count) begin
        error("residual without an upstream beat");
      end else begin
        if (res_data !== beat_data[res_count] || res_first !== beat_first[res_count])
          error($sformatf("residual %0d: data %08h first %0d, upstream %08h first %0d", res_count, res_data,
                          res_first, beat_data[res_count], beat_first[res_count]));
        if (res_flags === 2'b00)
          cancelled[beat_symbol[res_count]]++;
        else if (res_flags === 2'b01)
          passed[beat_symbol[res_count]]++;
        else
          other[beat_symbol[res_count]]++;
      end
      res_count++;
    end

    if (cycle > RUN_LIMIT) begin
      error("run limit reached");
      finish_run();
    end
  end

  // streams, each driven at the falling edge and held until its transfer

  task automatic send_tx(logic [1:0] kind, logic [47:0] payload);
    int target;
    target = tx_count + 1;
    tx_valid = 1'b1;
    tx_type = kind;
    tx_data = payload;
    while (tx_count < target)
      @(negedge core_clk);
    tx_valid = 1'b0;
  endtask

  int unsigned random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic send_symbol(int tag);
    send_tx(TYPE_HEADER, 48'(tag & 15));
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [31:0] first;
      logic [31:0] second;
      first = next_random();
      second = next_random();
      send_tx(TYPE_PAIR, {first[23:0], second[23:0]});
    end
  endtask

  task automatic send_upstream(int symbol, int tag, int start, int stop);
    us_symbol = symbol;
    for (int k = start; k < stop; k++) begin
      int target;
      target = us_count + 1;
      us_valid = 1'b1;
      us_first = (k == 0);
      us_tag = 4'(tag);
      us_data = next_random();
      while (us_count < target)
        @(negedge core_clk);
      us_valid = 1'b0;
    end
  endtask

  task automatic wait_residuals(int limit);
    int count;
    count = 0;
    while (res_count < us_count && count < limit) begin
      @(negedge core_clk);
      count++;
    end
    if (res_count < us_count)
      error($sformatf("%0d residuals missing", us_count - res_count));
  endtask

  // timestamp events, one sample cycle each
  task automatic send_event_now(bit kind, int tag, int time_value);
    @(negedge smp_clk);
    ts_valid = 1'b1;
    ts_kind = kind;
    ts_tag = 4'(tag);
    ts_cp = 11'(CP);
    ts_time = 20'(time_value);
    @(negedge smp_clk);
    ts_valid = 1'b0;
  endtask

  task automatic send_event(bit kind, int tag, int time_value);
    while (sample + 1 < time_value)
      @(negedge smp_clk);
    send_event_now(kind, tag, time_value);
  endtask

  task automatic wait_sample(int time_value);
    while (sample < time_value)
      @(negedge core_clk);
  endtask

  // set-up: both resets, the coefficient clear, and a kernel with 1.0 at tap 8 of every phase

  task automatic start();
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    repeat (300) @(negedge core_clk);
    for (int address = 0; address < 2048; address++)
      send_tx(TYPE_CONFIG, {16'(address), (address % 32 == 8) ? 32'd1024 : 32'd0});
    repeat (16) @(negedge core_clk);
  endtask

  function automatic string tally(int symbol);
    return $sformatf("%0d cancelled, %0d passed, %0d other of %0d", cancelled[symbol], passed[symbol],
                     other[symbol], symbol_beats[symbol]);
  endfunction

  // Capture time-out with every slot held: u0 on (c0, c1) lacks its last beats, u1 on (c1, c2) is
  // taken up, and a configuration write with a header behind it waits at the port.
  localparam int SENT = SUBCARRIERS - 3;

  task automatic case_time_out();
    int unsigned start_cycle;
    int unsigned write_edge;
    int unsigned header_edge;
    bit write_taken;
    bit header_taken;
    int time_zero;

    for (int tag = 0; tag < 3; tag++)
      send_symbol(tag);

    time_zero = sample + 8;
    send_event_now(1'b0, 0, time_zero);
    send_event_now(1'b0, 1, time_zero + SYMBOL);
    send_event_now(1'b1, 4, time_zero + CP + 1000);
    send_event_now(1'b0, 2, time_zero + 2 * SYMBOL);
    send_event_now(1'b1, 5, time_zero + SYMBOL + CP + 1000);
    repeat (100) @(negedge core_clk);

    send_upstream(0, 4, 0, SENT);
    repeat (600) @(negedge core_clk);
    if (tx_ready !== 1'b0)
      error("tx_ready is not low after u1 was taken up, so the case does not hold every slot");

    start_cycle = cycle + 1;
    fork
      begin
        send_tx(TYPE_CONFIG, {16'h0801, 32'd1920});
        write_edge = tx_edge;
        write_taken = 1'b1;
        send_tx(TYPE_HEADER, 48'd3);
        header_edge = tx_edge;
        header_taken = 1'b1;
      end
      begin
        while (cycle < start_cycle + WATCH)
          @(negedge core_clk);
      end
    join_any
    disable fork;
    tx_valid = 1'b0;

    if (!header_taken) begin
      error($sformatf("tx_ready stayed 0 for %0d cycles from W = %0d, and the %s was not taken", WATCH,
                      start_cycle, write_taken ? "header" : "write"));
      return;
    end
    $display("write taken at W + %0d, header at W + %0d", write_edge - start_cycle, header_edge - start_cycle);
    if (write_edge < start_cycle + TIMEOUT || write_edge > start_cycle + TIMEOUT + RELEASE_LIMIT)
      error($sformatf("write taken at W + %0d, not from W + %0d to W + %0d", write_edge - start_cycle, TIMEOUT,
                      TIMEOUT + RELEASE_LIMIT));
    if (header_edge > write_edge + RELEASE_LIMIT)
      error($sformatf("header taken %0d cycles after the write", header_edge - write_edge));

    // the rest of u0 and all of u1 pass, because the time-out dropped their descriptors
    send_upstream(1, 4, SENT, SUBCARRIERS);
    send_upstream(2, 5, 0, SUBCARRIERS);
    wait_residuals(20000);
    $display("u0 before the time-out: %s", tally(0));
    $display("u0 after the time-out: %s", tally(1));
    $display("u1: %s", tally(2));
    if (cancelled[0] != SENT)
      error("u0 was not cancelled up to the time-out");
    if (passed[1] != SUBCARRIERS - SENT)
      error("the rest of u0 did not pass uncancelled after the time-out");
    if (passed[2] != SUBCARRIERS)
      error("u1 did not pass uncancelled after the time-out");
  endtask

  // A header whose oldest slot is held waits, with the beat behind it, until the time-out: u0 on
  // (c0, c1) is taken up and its upstream symbol never comes.
  task automatic case_header_wait();
    int unsigned header_edge;
    int unsigned write_edge;
    bit write_taken;
    int time_zero;

    for (int tag = 0; tag < 3; tag++)
      send_symbol(tag);

    time_zero = sample + 8;
    send_event_now(1'b0, 0, time_zero);
    send_event_now(1'b0, 1, time_zero + SYMBOL);
    send_event_now(1'b1, 4, time_zero + CP + 1000);
    send_event_now(1'b0, 2, time_zero + 2 * SYMBOL);
    repeat (600) @(negedge core_clk);
    if (tx_ready !== 1'b1)
      error("tx_ready is low with two slots held");

    send_tx(TYPE_HEADER, 48'd3);
    header_edge = tx_edge;
    fork
      begin
        send_tx(TYPE_CONFIG, {16'h0801, 32'd1920});
        write_edge = tx_edge;
        write_taken = 1'b1;
      end
      begin
        while (cycle < header_edge + WATCH)
          @(negedge core_clk);
      end
    join_any
    disable fork;
    tx_valid = 1'b0;

    if (!write_taken) begin
      error($sformatf("the write behind the header was not taken within %0d cycles", WATCH));
      return;
    end
    $display("write behind the header taken %0d cycles after it", write_edge - header_edge);
    if (write_edge < header_edge + TIMEOUT || write_edge > header_edge + TIMEOUT + RELEASE_LIMIT)
      error($sformatf("write behind the header taken %0d cycles after it, not %0d to %0d", write_edge - header_edge,
                      TIMEOUT, TIMEOUT + RELEASE_LIMIT));

    send_upstream(0, 4, 0, SUBCARRIERS);
    wait_residuals(20000);
    $display("u0: %s", tally(0));
    if (passed[0] != SUBCARRIERS)
      error("u0 did not pass uncancelled after the time-out");
  endtask

  // A node in real time: symbol m starts at T0 + 4608 m and is sent at full rate a lead of samples
  // ahead (one symbol unless given), window j starts 3365 samples after T_j (tau 2853, on j and j + 1)
  // and its subcarriers come 4696 samples after its event.
  localparam int WINDOW_OFFSET = 3365;
  localparam int UPSTREAM_LAG = 4696;

  task automatic case_header_slot();
    int time_zero;

    time_zero = sample + lead + 64;
    fork
      for (int m = 0; m <= WINDOWS; m++) begin
        wait_sample(time_zero + m * SYMBOL - lead);
        send_symbol(m);
      end
      for (int m = 0; m <= WINDOWS; m++) begin
        send_event(1'b0, m, time_zero + m * SYMBOL);
        if (m < WINDOWS)
          send_event(1'b1, m, time_zero + m * SYMBOL + WINDOW_OFFSET);
      end
      for (int j = 0; j < WINDOWS; j++) begin
        wait_sample(time_zero + j * SYMBOL + WINDOW_OFFSET + UPSTREAM_LAG);
        send_upstream(j, j, 0, SUBCARRIERS);
      end
    join
    wait_residuals(20000);

    $display("longest transmit wait %0d cycles", tx_wait_longest);
    for (int j = 0; j < WINDOWS; j++) begin
      $display("window %0d on (%0d, %0d): %s", j, j, j + 1, tally(j));
      if (cancelled[j] != SUBCARRIERS)
        error($sformatf("window %0d on (%0d, %0d) was not cancelled", j, j, j + 1));
    end
  endtask

  // verdict

  bit finished = 1'b0;

  task automatic finish_run();
    string run;
    if (finished)
      return;
    finished = 1'b1;
    run = $sformatf("%s, %0d lanes, %0.4f ns", case_name, LANES, core_period);
    if (case_name == "header_slot")
      run = $sformatf("%s, lead %0d samples", run, lead);
    foreach (other[symbol])
      if (other[symbol] != 0)
        error($sformatf("%0d residuals of symbol %0d with flags other than 00 and 01", other[symbol], symbol));
    if (error_count == 0) begin
      $display("PASS capture case %s", run);
    end else begin
      $display("FAIL capture case %s: %0d errors, first: %s", run, error_count, first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  initial begin : main
    #0.001;
    $display("capture case %s, %0d lanes, core_clk period %0.4f ns", case_name, LANES, core_period);
    start();
    case (case_name)
      "time_out": case_time_out();
      "header_wait": case_header_wait();
      "header_slot": case_header_slot();
      default: error($sformatf("no case %s", case_name));
    endcase
    finish_run();
  end

endmodule
