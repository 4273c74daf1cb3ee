// Routed delays for the scan shift testbench

`timescale 1ns / 1ps

module scan_shift_sdf #(
  parameter bit TOP_LEVEL = 1'b0
);

  string partition_sdf;
  string top_sdf;
  realtime edge_time = -1.0;
  realtime earliest = 1.0e9;
  realtime latest = -1.0;

  initial begin
    if (!$value$plusargs("partition_sdf=%s", partition_sdf)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +partition_sdf");
    end
    if (TOP_LEVEL && !$value$plusargs("top_sdf=%s", top_sdf)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +top_sdf");
    end
  end

  // Annotate each level with its own delays
  if (TOP_LEVEL) begin : g_top
    initial begin
      #0;
      $display("Scan shift: annotating roi_top from %0s", top_sdf);
      $sdf_annotate(top_sdf, scan_shift_tb.g_top.dut);
      $display("Scan shift: annotating u_quad0 to u_quad3 from %0s", partition_sdf);
      $sdf_annotate(partition_sdf, scan_shift_tb.g_top.dut.u_quad0);
      $sdf_annotate(partition_sdf, scan_shift_tb.g_top.dut.u_quad1);
      $sdf_annotate(partition_sdf, scan_shift_tb.g_top.dut.u_quad2);
      $sdf_annotate(partition_sdf, scan_shift_tb.g_top.dut.u_quad3);
      $display("Scan shift: annotation done");
    end
  end else begin : g_quad
    initial begin
      #0;
      $display("Scan shift: annotating roi_quad from %0s", partition_sdf);
      $sdf_annotate(partition_sdf, scan_shift_tb.g_quad.dut);
      $display("Scan shift: annotation done");
    end
  end

  // Measure when the scan outputs change after each rising clock edge
  // A change at the edge itself would show that the delays did not take effect.
  always @(posedge scan_shift_tb.clock) begin
    edge_time = $realtime;
  end

  always @(scan_shift_tb.scan_out) begin
    if (edge_time >= 0.0) begin
      earliest = $realtime - edge_time < earliest ? $realtime - edge_time : earliest;
      latest = $realtime - edge_time > latest ? $realtime - edge_time : latest;
    end
  end

  final begin
    $display("Scan shift: scan outputs changed %.3f to %.3f ns after the clock edge", earliest, latest);
  end

endmodule
