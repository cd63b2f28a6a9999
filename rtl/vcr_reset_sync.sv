module vcr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // the port is sampled by plain flops, so assertion is synchronous as well
  logic sync_q;
  logic reset_n_q;

  always_ff @(posedge clk) begin
    sync_q <= reset_n;
    reset_n_q <= sync_q;
  end

  assign reset = ~reset_n_q;

endmodule
