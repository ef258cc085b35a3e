module ec_coef (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              product_read,
  input  logic [9:0]        product_word,

  input  logic              lms_read,
  input  logic              lms_write,
  input  logic [9:0]        lms_word,
  input  logic [127:0]      lms_data,

  output logic [3:0][127:0] read_data,
  output logic              clear_done
);

  // clear sweep after reset, one word of every macro per cycle
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_addr <= clear_addr + 8'd1;
      clear_done <= (clear_addr == 8'd255);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_macro
    logic       product_hit;
    logic       lms_hit;
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign product_hit = product_read & (product_word[9:8] == 2'(i));
    assign lms_hit = (lms_read | lms_write) & (lms_word[9:8] == 2'(i)) & ~product_hit;

    always_comb begin
      if (!clear_done) begin
        ce = 1'b1;
        we = 1'b1;
        addr = clear_addr;
      end else if (product_hit) begin
        ce = 1'b1;
        we = 1'b0;
        addr = product_word[7:0];
      end else begin
        ce = lms_hit;
        we = lms_write;
        addr = lms_word[7:0];
      end
    end

    ec_sram_256x128 u_sram (
      .clk        (clk),
      .rst        (rst),
      .test_enable(test_enable),
      .ce         (ce),
      .we         (we),
      .addr       (addr),
      .wdata      (clear_done ? lms_data : 128'd0),
      .rdata      (read_data[i])
    );
  end

endmodule
