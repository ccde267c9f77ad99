// Reset synchronizer that asserts and releases on clock edges
//
// The port reset is sampled like any other asynchronous input, so the
// domain's reset changes only just after an edge and never disturbs an
// SRAM pin between edges. The clock must run during reset. In test mode
// the tester drives the reset directly.
module vaa_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_port_n;
    stage2 <= stage1;
  end

  assign rst_n = test_mode ? rst_port_n : stage2;

endmodule
