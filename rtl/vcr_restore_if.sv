module vcr_restore_if (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         capture_valid,
  input  logic         capture_thread,
  input  logic [383:0] capture_map,
  output logic         rs_valid,
  output logic         rs_thread,
  output logic [383:0] rs_map
);

  logic         valid_q;
  logic         thread_q;
  logic [383:0] map_q;
  logic         map_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= capture_valid;
    end
  end

  vcr_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (rst | capture_valid),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (rst) begin
      thread_q <= 1'b0;
      map_q <= '0;
    end else begin
      thread_q <= capture_thread;
      map_q <= capture_map;
    end
  end

  // a restore in flight when the reset starts is not delivered
  assign rs_valid = valid_q & ~rst;
  assign rs_thread = thread_q;
  assign rs_map = map_q;

endmodule
