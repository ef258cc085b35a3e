`timescale 1ns/1ps

module tb_kernel_reset #(
  parameter int LANES = 11
);

  // the block's own testbench drives the case and judges every residual
  tb_celle_ec bench ();

  defparam bench.dut.LANES = LANES;

  // transmit transfers at the ports, by core edge
  int unsigned cycle = 0;
  bit kernel_write_seen = 1'b0;
  int unsigned kernel_write_edge = 0;
  logic [15:0] kernel_write_address;
  int unsigned last_transfer_edge = 0;

  always @(posedge bench.core_clk) begin
    cycle++;
    if (bench.tx_valid === 1'b1 && bench.tx_ready === 1'b1) begin
      last_transfer_edge = cycle;
      if (bench.tx_type == 2'd2 && bench.tx_data[47:32] < 16'h0800) begin
        kernel_write_seen = 1'b1;
        kernel_write_edge = cycle;
        kernel_write_address = bench.tx_data[47:32];
      end
    end
  end

  // Each reset after power-up must fall while a kernel write waits. The write is still waiting when
  // nothing was transferred after it, because the beat behind it is offered throughout.
  int unsigned resets = 0;
  int unsigned waiting_resets = 0;
  bit powered_up = 1'b0;
  realtime fall_time;

  always @(posedge bench.core_rst_n) begin
    if (powered_up) begin
      $display("core reset %0d: %0.3f ns wide", resets, $realtime - fall_time);
    end
    powered_up = 1'b1;
  end

  always @(negedge bench.core_rst_n) begin
    if (powered_up) begin
      resets++;
      fall_time = $realtime;
      if (kernel_write_seen && last_transfer_edge == kernel_write_edge && bench.tx_valid === 1'b1) begin
        waiting_resets++;
        $display("core reset %0d: falls after edge w + %0d of the write to KERNEL[%0d], which waits", resets,
                 cycle - kernel_write_edge, kernel_write_address);
      end else begin
        $display("core reset %0d: no kernel write waits when the pin falls", resets);
      end
      kernel_write_seen = 1'b0;
    end
  end

  // verdict

  final begin
    string failure;
    failure = "";
    if (!bench.finished || bench.error_count != 0)
      failure = "the testbench did not pass";
    else if (resets == 0)
      failure = "no core reset after power-up";
    else if (waiting_resets != resets)
      failure = $sformatf("%0d of %0d core resets met no waiting kernel write", resets - waiting_resets, resets);
    $display("kernel reset: LANES = %0d, %0d of %0d core resets fall on a waiting kernel write", bench.dut.LANES,
             waiting_resets, resets);
    if (failure == "") begin
      $display("PASS kernel reset");
    end else begin
      $display("FAIL kernel reset: %s", failure);
      $error("%s", failure);
    end
  end

endmodule
