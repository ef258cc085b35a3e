module ec_window #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,

  input  logic                   write,
  input  logic                   write_b,
  input  logic                   write_clear,
  input  logic [31:0]            write_data,

  input  logic                   load_a_next,
  input  logic                   load_b_next,
  input  logic                   advance_next,

  output logic [LANES-1:0][31:0] chain_out
);

  localparam int SIZE = LANES + 15;

  // product windows, a new product enters at the top and the window moves down by one
  logic [SIZE-1:0][31:0] window_a;
  logic [SIZE-1:0][31:0] window_b;
  logic                  gclk_a;
  logic                  gclk_b;

  ec_clock_gate u_gate_a (
    .clk        (clk),
    .enable     (write & ~write_b),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_a)
  );

  ec_clock_gate u_gate_b (
    .clk        (clk),
    .enable     (write & write_b),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_b)
  );

  always_ff @(posedge gclk_a) begin
    if (rst | write_clear) begin
      window_a[SIZE-2:0] <= '0;
    end else begin
      window_a[SIZE-2:0] <= window_a[SIZE-1:1];
    end
    window_a[SIZE-1] <= write_data;
  end

  always_ff @(posedge gclk_b) begin
    if (rst | write_clear) begin
      window_b[SIZE-2:0] <= '0;
    end else begin
      window_b[SIZE-2:0] <= window_b[SIZE-1:1];
    end
    window_b[SIZE-1] <= write_data;
  end

  // shift chain through the lanes, loaded at the start of each 16-tap half
  // its controls are registered here in one copy for every eight entries, because each drives 32 bits of every entry
  localparam int COPIES = (SIZE + 7) / 8;

  logic [COPIES-1:0]     load_a;
  logic [COPIES-1:0]     load_b;
  logic                  advance;
  logic [SIZE-1:0][31:0] chain;
  logic                  gclk_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_a <= '0;
      load_b <= '0;
      advance <= 1'b0;
    end else begin
      load_a <= {COPIES{load_a_next}};
      load_b <= {COPIES{load_b_next}};
      advance <= advance_next;
    end
  end

  ec_clock_gate u_gate_chain (
    .clk        (clk),
    .enable     (load_a[0] | load_b[0] | advance),
    .test_enable(test_enable),
    .force_open (rst),
    .gclk       (gclk_chain)
  );

  for (genvar i = 0; i < SIZE; i++) begin : g_chain
    localparam int COPY = i / 8;

    logic [31:0] above;

    if (i == SIZE - 1) begin : g_top
      assign above = '0;
    end else begin : g_inner
      assign above = chain[i+1];
    end

    always_ff @(posedge gclk_chain) begin
      if (load_a[COPY]) begin
        chain[i] <= window_a[i];
      end else if (load_b[COPY]) begin
        chain[i] <= window_b[i];
      end else begin
        chain[i] <= above;
      end
    end
  end

  assign chain_out = chain[LANES-1:0];

endmodule
