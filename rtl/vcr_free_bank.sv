module vcr_free_bank #(
  parameter int ENTRIES = 32,
  parameter int INDEX_BITS = 5,
  parameter int RESET_CANDIDATE = 8,
  parameter int COUNT_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  consumed,
  input  logic [ENTRIES-1:0]    set_bits,
  output logic [ENTRIES-1:0]    free_bits,
  output logic                  candidate_valid,
  output logic [INDEX_BITS-1:0] candidate_index,
  output logic [COUNT_BITS-1:0] free_count
);

  localparam logic [ENTRIES-1:0] RESET_FREE = {ENTRIES{1'b1}} << (RESET_CANDIDATE + 1);

  logic [ENTRIES-1:0]    free_q;
  logic                  candidate_valid_q;
  logic [INDEX_BITS-1:0] candidate_index_q;
  logic [COUNT_BITS-1:0] free_count_q;

  // lowest free entry
  logic [ENTRIES-1:0]    lower_free;
  logic [ENTRIES-1:0]    pick_onehot;
  logic [INDEX_BITS-1:0] pick_index;
  logic                  pick_valid;

  assign lower_free[0] = 1'b0;
  for (genvar i = 1; i < ENTRIES; i++) begin : g_lower
    assign lower_free[i] = |free_q[i-1:0];
  end

  assign pick_onehot = free_q & ~lower_free;
  assign pick_valid = |free_q;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pick_onehot[i]) begin
        pick_index = pick_index | INDEX_BITS'(i);
      end
    end
  end

  // an empty candidate register is refilled whatever the take
  logic refill;
  assign refill = consumed | ~candidate_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= RESET_FREE;
      candidate_valid_q <= 1'b1;
      candidate_index_q <= INDEX_BITS'(RESET_CANDIDATE);
    end else if (refill) begin
      free_q <= (free_q & lower_free) | set_bits;
      candidate_valid_q <= pick_valid;
      candidate_index_q <= pick_index;
    end else begin
      free_q <= free_q | set_bits;
    end
  end

  // free count, one cycle behind
  logic [COUNT_BITS-1:0] ones;

  always_comb begin
    ones = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      ones = ones + COUNT_BITS'(free_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count_q <= COUNT_BITS'(ENTRIES - RESET_CANDIDATE - 1);
    end else begin
      free_count_q <= ones;
    end
  end

  assign free_bits = free_q;
  assign candidate_valid = candidate_valid_q;
  assign candidate_index = candidate_index_q;
  assign free_count = free_count_q;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) candidate_valid_q |-> !free_q[candidate_index_q]);

endmodule
