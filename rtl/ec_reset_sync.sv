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

  // scan drives the reset straight from the pin
  assign rst = test_mode ? !rst_n : rst_q;

  // the handshake output registers clear at the edge on which rst_q rises, so they need no gate behind them
  assign rst_next = !sync1_q;

endmodule
