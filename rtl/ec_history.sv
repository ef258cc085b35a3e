module ec_history (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              write_enable,
  input  logic [1:0]        write_slot,
  input  logic [1:0]        write_macro,
  input  logic [7:0]        write_addr,
  input  logic [119:0]      write_data,

  input  logic              product_read,
  input  logic [1:0]        product_slot,
  input  logic [1:0]        product_macro,
  input  logic [7:0]        product_addr,

  input  logic              lms_read,
  input  logic [1:0]        lms_slot,
  input  logic [1:0]        lms_macro,
  input  logic [7:0]        lms_addr,

  output logic [8:0][119:0] read_data
);

  for (genvar i = 0; i < 9; i++) begin : g_macro
    localparam logic [1:0] SLOT  = 2'(i / 3);
    localparam logic [1:0] MACRO = 2'(i % 3);

    logic       write_hit;
    logic       product_hit;
    logic       lms_hit;
    logic [7:0] addr;

    assign write_hit = write_enable & (write_slot == SLOT) & (write_macro == MACRO);
    assign product_hit = product_read & (product_slot == SLOT) & (product_macro == MACRO);
    assign lms_hit = lms_read & (lms_slot == SLOT) & (lms_macro == MACRO);

    always_comb begin
      if (write_hit) begin
        addr = write_addr;
      end else if (product_hit) begin
        addr = product_addr;
      end else begin
        addr = lms_addr;
      end
    end

    ec_sram_256x128 #(
      .KEEP(120)
    ) u_sram (
      .clk        (clk),
      .rst        (rst),
      .test_enable(test_enable),
      .ce         (write_hit | product_hit | lms_hit),
      .we         (write_hit),
      .addr       (addr),
      .wdata      ({8'd0, write_data}),
      .rdata      (read_data[i])
    );

    // capture writes only slots that are not held, and estimates read only held slots
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(write_hit & (product_hit | lms_hit)));
      end
    end
  end

endmodule
