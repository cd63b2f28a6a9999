module vcr_free_class #(
  parameter int BANKS = 8,
  parameter int ENTRIES = 32,
  parameter int OFFERS = 6,
  parameter int RELEASES = 6,
  parameter int FIRST_FREE = 8,
  parameter int ID_BITS = 8,
  parameter int COUNT_BITS = 9
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [OFFERS:0]             take_select,
  output logic [OFFERS*ID_BITS-1:0]   offer,
  output logic [OFFERS-1:0]           offer_valid,
  input  logic [RELEASES-1:0]         release_valid,
  input  logic [RELEASES*ID_BITS-1:0] release_id,
  input  logic                        merge_valid,
  input  logic [BANKS*ENTRIES-1:0]    merge_set,
  output logic [RELEASES-1:0]         release_accept,
  output logic                        release_drop,
  output logic                        release_range,
  output logic [COUNT_BITS-1:0]       free_count
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int INDEX_BITS = ID_BITS - BANK_BITS;
  localparam int REGISTERS = BANKS * ENTRIES;
  localparam int RANK_BITS = $clog2(BANKS + 1);
  localparam int OFFER_COUNT_BITS = $clog2(OFFERS + 1);
  localparam int BANK_COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int SOURCES = 2 * OFFERS;
  localparam int RESET_COUNT = BANKS * (ENTRIES - FIRST_FREE);

  // banks, interleaved by the low id bits
  logic [BANKS-1:0]           consumed;
  logic [ENTRIES-1:0]         bank_set [BANKS];
  logic [ENTRIES-1:0]         bank_free [BANKS];
  logic [BANKS-1:0]           candidate_valid;
  logic [INDEX_BITS-1:0]      candidate_index [BANKS];
  logic [BANK_COUNT_BITS-1:0] bank_count [BANKS];
  logic [REGISTERS-1:0]       free_by_id;
  logic [REGISTERS-1:0]       set_by_id;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vcr_free_bank #(
      .ENTRIES(ENTRIES),
      .INDEX_BITS(INDEX_BITS),
      .RESET_CANDIDATE(b < OFFERS ? FIRST_FREE + 1 : FIRST_FREE),
      .COUNT_BITS(BANK_COUNT_BITS)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .consumed(consumed[b]),
      .set_bits(bank_set[b]),
      .free_bits(bank_free[b]),
      .candidate_valid(candidate_valid[b]),
      .candidate_index(candidate_index[b]),
      .free_count(bank_count[b])
    );

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign free_by_id[e*BANKS+b] = bank_free[b][e];
      assign bank_set[b][e] = set_by_id[e*BANKS+b];
    end
  end

  // offer registers
  logic [ID_BITS-1:0] offer_q [OFFERS];
  logic [OFFERS-1:0]  offer_valid_q;

  logic [OFFER_COUNT_BITS-1:0] offer_count;
  logic [OFFERS:0]             offer_count_is;

  always_comb begin
    offer_count = '0;
    for (int n = 0; n < OFFERS; n++) begin
      offer_count = offer_count + OFFER_COUNT_BITS'(offer_valid_q[n]);
    end
  end

  for (genvar m = 0; m <= OFFERS; m++) begin : g_count_is
    assign offer_count_is[m] = offer_count == OFFER_COUNT_BITS'(m);
  end

  // candidates compacted in bank order
  logic [RANK_BITS-1:0] rank [BANKS];
  logic [RANK_BITS-1:0] candidate_total;
  logic [ID_BITS-1:0]   compact_id [SOURCES];
  logic [SOURCES-1:0]   compact_valid;

  always_comb begin
    candidate_total = '0;
    for (int b = 0; b < BANKS; b++) begin
      rank[b] = candidate_total;
      candidate_total = candidate_total + RANK_BITS'(candidate_valid[b]);
    end
  end

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      compact_id[j] = '0;
      compact_valid[j] = 1'b0;
      if (j < OFFERS) begin
        compact_valid[j] = int'(candidate_total) > j;
        for (int b = 0; b < BANKS; b++) begin
          if (candidate_valid[b] && int'(rank[b]) == j) begin
            compact_id[j] = compact_id[j] | {candidate_index[b], BANK_BITS'(b)};
          end
        end
      end
    end
  end

  // remaining offers followed by the compacted candidates
  logic [ID_BITS-1:0] offer_pad [SOURCES];
  logic [ID_BITS-1:0] source_id [SOURCES];
  logic [SOURCES-1:0] source_valid;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      offer_pad[s] = '0;
      if (s < OFFERS) begin
        offer_pad[s] = offer_q[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_id[s] = '0;
      source_valid[s] = 1'b0;
      for (int m = 0; m <= OFFERS; m++) begin
        if (offer_count_is[m]) begin
          if (s < m) begin
            source_id[s] = source_id[s] | offer_pad[s];
            source_valid[s] = 1'b1;
          end else begin
            source_id[s] = source_id[s] | compact_id[s-m];
            source_valid[s] = source_valid[s] | compact_valid[s-m];
          end
        end
      end
    end
  end

  // candidate b is moved into the offers when k offers are taken
  logic [OFFERS:0] consume_at [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k <= OFFERS; k++) begin
        consume_at[b][k] = candidate_valid[b] && (int'(offer_count) + int'(rank[b]) < OFFERS + k);
      end
    end
  end

  // the late take count only selects among the precomputed outcomes
  logic [ID_BITS-1:0] offer_next [OFFERS];
  logic [OFFERS-1:0]  offer_valid_next;

  always_comb begin
    for (int n = 0; n < OFFERS; n++) begin
      offer_next[n] = '0;
      offer_valid_next[n] = 1'b0;
      for (int k = 0; k <= OFFERS; k++) begin
        if (take_select[k]) begin
          offer_next[n] = offer_next[n] | source_id[n+k];
          offer_valid_next[n] = offer_valid_next[n] | source_valid[n+k];
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_consumed
    assign consumed[b] = |(take_select & consume_at[b]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < OFFERS; n++) begin
        offer_q[n] <= ID_BITS'(FIRST_FREE * BANKS + n);
      end
      offer_valid_q <= '1;
    end else begin
      offer_q <= offer_next;
      offer_valid_q <= offer_valid_next;
    end
  end

  for (genvar n = 0; n < OFFERS; n++) begin : g_offer
    assign offer[n*ID_BITS +: ID_BITS] = offer_q[n];
  end

  // offers granted in the last cycle, for the release check: a release checked now was presented at the
  // port in that cycle, when these registers were still offered
  logic [ID_BITS-1:0] granted_q [OFFERS];
  logic [OFFERS-1:0]  granted_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_valid_q <= '0;
    end else begin
      for (int n = 0; n < OFFERS; n++) begin
        granted_valid_q[n] <= offer_valid_q[n] & |(take_select >> (n + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    granted_q <= offer_q;
  end

  assign offer_valid = offer_valid_q;

  // release check
  logic [2**ID_BITS-1:0] free_lookup;
  logic [ID_BITS-1:0]    release_reg [RELEASES];
  logic [RELEASES-1:0]   in_range;
  logic [RELEASES-1:0]   is_free;
  logic [RELEASES-1:0]   is_candidate;
  logic [RELEASES-1:0]   is_offered;
  logic [RELEASES-1:0]   was_offered;
  logic [RELEASES-1:0]   is_repeat;

  assign free_lookup = (2**ID_BITS)'(free_by_id);

  for (genvar i = 0; i < RELEASES; i++) begin : g_release
    logic [BANK_BITS-1:0]  bank;
    logic [INDEX_BITS-1:0] index;

    assign release_reg[i] = release_id[i*ID_BITS +: ID_BITS];
    assign bank = release_reg[i][BANK_BITS-1:0];
    assign index = release_reg[i][ID_BITS-1:BANK_BITS];

    if (ENTRIES < 2**INDEX_BITS) begin : g_range
      assign in_range[i] = index < INDEX_BITS'(ENTRIES);
    end else begin : g_full
      assign in_range[i] = 1'b1;
    end

    assign is_free[i] = free_lookup[release_reg[i]];
    assign is_candidate[i] = candidate_valid[bank] && candidate_index[bank] == index;

    always_comb begin
      is_offered[i] = 1'b0;
      for (int n = 0; n < OFFERS; n++) begin
        if (offer_valid_q[n] && offer_q[n] == release_reg[i]) begin
          is_offered[i] = 1'b1;
        end
      end
    end

    always_comb begin
      was_offered[i] = 1'b0;
      for (int n = 0; n < OFFERS; n++) begin
        if (granted_valid_q[n] && granted_q[n] == release_reg[i]) begin
          was_offered[i] = 1'b1;
        end
      end
    end

    always_comb begin
      is_repeat[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (release_valid[j] && release_reg[j] == release_reg[i]) begin
          is_repeat[i] = 1'b1;
        end
      end
    end
  end

  assign release_accept = release_valid & in_range & ~is_free & ~is_candidate & ~is_offered & ~was_offered & ~is_repeat;
  assign release_drop = |(release_valid & in_range & ~release_accept);
  assign release_range = |(release_valid & ~in_range);

  // next free state: accepted releases and the merged epoch are set
  logic [REGISTERS-1:0] release_set;

  always_comb begin
    for (int r = 0; r < REGISTERS; r++) begin
      release_set[r] = 1'b0;
      for (int i = 0; i < RELEASES; i++) begin
        if (release_accept[i] && int'(release_reg[i]) == r) begin
          release_set[r] = 1'b1;
        end
      end
    end
  end

  assign set_by_id = release_set | (merge_set & {REGISTERS{merge_valid}});

  // free count: free bits, candidates and offers, two cycles behind
  // The offer and candidate terms are registered beside the banks' counts, so that all three come from one cycle.
  logic [OFFER_COUNT_BITS-1:0] offer_count_q;
  logic [BANKS-1:0]            candidate_valid_q;
  logic [COUNT_BITS-1:0]       count_sum;
  logic [COUNT_BITS-1:0]       free_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_count_q <= OFFER_COUNT_BITS'(OFFERS);
      candidate_valid_q <= '1;
    end else begin
      offer_count_q <= offer_count;
      candidate_valid_q <= candidate_valid;
    end
  end

  always_comb begin
    count_sum = COUNT_BITS'(offer_count_q);
    for (int b = 0; b < BANKS; b++) begin
      count_sum = count_sum + COUNT_BITS'(bank_count[b]) + COUNT_BITS'(candidate_valid_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count_q <= COUNT_BITS'(RESET_COUNT);
    end else begin
      free_count_q <= count_sum;
    end
  end

  assign free_count = free_count_q;

  // offers are distinct and allocated
  for (genvar n = 0; n < OFFERS; n++) begin : g_offer_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) offer_valid_q[n] |-> !free_lookup[offer_q[n]]);

    for (genvar m = n + 1; m < OFFERS; m++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0) offer_valid_q[m] |-> offer_valid_q[n] && offer_q[m] != offer_q[n]);
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0) offer_valid_q[n] && candidate_valid[b] |-> offer_q[n] != {candidate_index[b], BANK_BITS'(b)});
    end
  end

  // a merged register is allocated, and is not released in the same cycle
  logic [2**ID_BITS-1:0] merge_lookup;

  assign merge_lookup = (2**ID_BITS)'(merge_set);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) merge_valid |-> (merge_set & (free_by_id | release_set)) == '0);

  for (genvar n = 0; n < OFFERS; n++) begin : g_merge_offer
    assert property (@(posedge clk) disable iff (rst !== 1'b0) merge_valid && offer_valid_q[n] |-> !merge_lookup[offer_q[n]]);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_merge_candidate
    assert property (@(posedge clk) disable iff (rst !== 1'b0) merge_valid && candidate_valid[b] |-> !merge_lookup[{candidate_index[b], BANK_BITS'(b)}]);
  end

  // at most the valid offers are taken
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot(take_select) && (take_select >> (int'(offer_count) + 1)) == '0);

endmodule
