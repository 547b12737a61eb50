// Reset synchronizer: release on the second edge, assertion at once or on the second edge.
module rst_sync #(
  parameter bit CLOCKED_ASSERT = 1'b0  // rst_n sampled on D, so it also asserts at an edge
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  sync_2ff u_sync (
    .clk(clk),
    .rst_n(CLOCKED_ASSERT ? 1'b1 : rst_n),
    .d(CLOCKED_ASSERT ? rst_n : 1'b1),
    .q(released)
  );

  // The tester drives the reset pad directly in test mode.
  assign sync_rst_n = test_mode ? rst_n : released;

endmodule
