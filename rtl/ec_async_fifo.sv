module ec_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 4;
  localparam int PTR_WIDTH = 3;

  // write side state
  logic [PTR_WIDTH-1:0] wr_bin_q;
  logic [PTR_WIDTH-1:0] wr_gray_q;
  logic                 wr_req_q;
  logic                 wr_owed_q;
  logic                 wr_ack_q;
  logic [WIDTH-1:0]     words_q [DEPTH];

  // read side state
  logic [PTR_WIDTH-1:0] rd_bin_q;
  logic [PTR_WIDTH-1:0] rd_gray_q;
  logic                 rd_req_q;
  logic                 rd_owed_q;
  logic                 rd_ack_q;

  // crossings
  logic [PTR_WIDTH-1:0] rd_gray_sync;
  logic                 rd_req_sync;
  logic                 rd_ack_sync;
  logic [PTR_WIDTH-1:0] wr_gray_sync;
  logic                 wr_req_sync;
  logic                 wr_ack_sync;

  ec_sync #(.WIDTH(PTR_WIDTH)) u_sync_rd_gray (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  ec_sync #(.WIDTH(2)) u_sync_rd_flush (
    .clk (wr_clk),
    .d   ({rd_req_q, rd_ack_q}),
    .q   ({rd_req_sync, rd_ack_sync})
  );

  ec_sync #(.WIDTH(PTR_WIDTH)) u_sync_wr_gray (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  ec_sync #(.WIDTH(2)) u_sync_wr_flush (
    .clk (rd_clk),
    .d   ({wr_req_q, wr_ack_q}),
    .q   ({wr_req_sync, wr_ack_sync})
  );

  // write side
  logic                 wr_busy;
  logic                 wr_full;
  logic                 wr_push;
  logic [PTR_WIDTH-1:0] wr_bin_next;

  // A side is busy from its own reset or the other side's request until both handshakes are over, and neither pushes nor pops then.
  // The requester zeroes its pointer after the acknowledgement and the responder on the request, never at the reset itself,
  // because a zeroed pointer that overtook the request through synchronizer skew would read as new words.
  logic wr_zero;

  assign wr_busy = wr_rst | wr_req_q | wr_owed_q | rd_ack_sync | rd_req_sync | wr_ack_q;
  assign wr_zero = (wr_req_q & rd_ack_sync) | rd_req_sync;
  assign wr_full = wr_gray_q == {~rd_gray_sync[PTR_WIDTH-1:PTR_WIDTH-2], rd_gray_sync[PTR_WIDTH-3:0]};
  assign wr_ready = !wr_busy && !wr_full;
  assign wr_push = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      for (int index = 0; index < DEPTH; index++) begin
        words_q[index] <= '0;
      end
    end else if (wr_push) begin
      words_q[wr_bin_q[PTR_WIDTH-2:0]] <= wr_data;
    end
  end

  // Flush request of the write side. A reset leaves a flush owed, which is requested only once the last acknowledgement
  // has fallen, because a request raised over a stale acknowledgement could pass unseen. The request is held until the
  // pointer reads zero, so that the zero crosses ahead of the falling request, and it never falls during the side's own
  // reset, so that a second reset pulse during a flush keeps it up. The reset branch sets the request without reading
  // it, so the request is known from the first edge of the reset that sees the flush owed and no acknowledgement, and
  // it rises at the same edge as it would from a known start.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_owed_q <= 1'b1;
    end else if (wr_req_q) begin
      wr_owed_q <= 1'b0;
    end

    if (wr_rst) begin
      if (wr_owed_q && !rd_ack_sync) begin
        wr_req_q <= 1'b1;
      end
    end else if (wr_req_q) begin
      if (rd_ack_sync && (wr_gray_q == '0)) begin
        wr_req_q <= 1'b0;
      end
    end else if (wr_owed_q && !rd_ack_sync) begin
      wr_req_q <= 1'b1;
    end
  end

  // acknowledgement of the read side's request
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ack_q <= 1'b0;
    end else begin
      wr_ack_q <= rd_req_sync;
    end
  end

  // read side
  logic                 rd_busy;
  logic                 rd_pop;
  logic [PTR_WIDTH-1:0] rd_bin_next;
  logic                 rd_zero;

  assign rd_busy = rd_rst | rd_req_q | rd_owed_q | wr_ack_sync | wr_req_sync | rd_ack_q;
  assign rd_zero = (rd_req_q & wr_ack_sync) | wr_req_sync;
  assign rd_valid = !rd_busy && (rd_gray_q != wr_gray_sync);
  assign rd_pop = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin_q + 1'b1;
  assign rd_data = words_q[rd_bin_q[PTR_WIDTH-2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // flush request of the read side, as on the write side
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_owed_q <= 1'b1;
    end else if (rd_req_q) begin
      rd_owed_q <= 1'b0;
    end

    if (rd_rst) begin
      if (rd_owed_q && !wr_ack_sync) begin
        rd_req_q <= 1'b1;
      end
    end else if (rd_req_q) begin
      if (wr_ack_sync && (rd_gray_q == '0)) begin
        rd_req_q <= 1'b0;
      end
    end else if (rd_owed_q && !wr_ack_sync) begin
      rd_req_q <= 1'b1;
    end
  end

  // acknowledgement of the write side's request
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_ack_q <= 1'b0;
    end else begin
      rd_ack_q <= wr_req_sync;
    end
  end

endmodule
