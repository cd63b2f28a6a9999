module vcr_reset_ahead (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic reset_ahead
);

  // The synchronized reset reaches the clk registers two clk cycles after it is announced on reset_ahead, so that an
  // aclk edge that samples reset_ahead low knows that the reset is low in both clk cycles of the aclk cycle after it.
  logic synchronized;
  logic delay_q;
  logic reset_q;

  vcr_reset_sync u_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .reset   (synchronized)
  );

  always_ff @(posedge clk) begin
    delay_q <= synchronized;
    reset_q <= delay_q;
  end

  assign reset = reset_q;
  assign reset_ahead = synchronized | delay_q;

endmodule
