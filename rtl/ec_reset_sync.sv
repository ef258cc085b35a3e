module ec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_next
);

  logic catch1_q;
  logic catch2_q;
  logic sync1_q;
  logic rst_q;

  // pulse catch, the only asynchronous clears in the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      catch1_q <= 1'b0;
      catch2_q <= 1'b0;
    end else begin
      catch1_q <= 1'b1;
      catch2_q <= catch1_q;
    end
  end

  // catch2_q falls asynchronously, so assertion passes two plain stages too
  always_ff @(posedge clk) begin
    sync1_q <= catch2_q;
    rst_q <= !sync1_q;
  end

  // Scan drives the reset straight from the pin. The pin passes a gate of its own with test_mode, which
  // synthesis keeps, so that test_mode = 0 blocks every timing path from the pin in functional mode. A
  // plain select was once built with a redundant term that let the pin through under that case analysis.
  logic pin_reset;

  assign pin_reset = test_mode & !rst_n;
  assign rst = pin_reset | (!test_mode & rst_q);

  // the handshake output registers clear at the edge on which rst_q rises, so they need no gate behind them
  assign rst_next = !sync1_q;

endmodule
