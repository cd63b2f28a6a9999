// bound into RTL modules, so these run with the RTL alone (make bench-assertions) and never on a netlist

module vcr_ptr_table_checks #(
  parameter int POOL = 128
) (
  input logic              clk,
  input logic              rst,
  input logic              alloc_valid,
  input logic [5:0]        alloc_written,
  input logic [5:0][6:0]   candidate,
  input logic [5:0]        candidate_present,
  input logic [5:0][127:0] free_rows,
  input logic [5:0][127:0] returned,
  input logic [5:0]        refill,
  input logic [5:0]        refill_present,
  input logic [5:0][6:0]   refill_row,
  input logic [5:0][1:0]   freed,
  input logic [41:0]       port_a_rows,
  input logic [41:0]       port_b_rows,
  input logic [6:0]        port_a_slot,
  input logic              pop_valid,
  input logic [6:0]        pop_slot,
  input logic              port_b_valid,
  input logic [6:0]        port_b_slot,
  input logic              restore_rows_valid
);

  // map rows: every row is free, the candidate, or held by checkpoints
  for (genvar k = 0; k < 6; k++) begin : g_macro
    logic [127:0] held;
    logic         consume;
    logic [6:0]   row_a;
    logic [6:0]   row_b;
    int           free_count;
    int           held_count;

    assign consume = alloc_valid & alloc_written[k];
    assign row_a = port_a_rows[7*k +: 7];
    assign row_b = port_b_rows[7*k +: 7];
    assign free_count = $countones(free_rows[k]);
    assign held_count = $countones(held);

    always_ff @(posedge clk) begin
      if (rst) begin
        held <= '0;
      end else begin
        if (consume) begin
          held[candidate[k]] <= 1'b1;
        end
        if (freed[k][0]) begin
          held[row_a] <= 1'b0;
        end
        if (freed[k][1]) begin
          held[row_b] <= 1'b0;
        end
      end
    end

    map_row_found: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      refill[k] |-> refill_present[k])
      else $error("assertion map_row_found: map macro %0d found no free row at a refill, %0d rows held", k, $sampled(held_count));

    map_rows_within_pool: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      held_count <= POOL)
      else $error("assertion map_rows_within_pool: map macro %0d holds %0d rows, more than POOL (%0d)", k, $sampled(held_count), POOL);

    map_row_found_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      refill[k] && refill_present[k] |-> returned[k][refill_row[k]])
      else $error("assertion map_row_found_free: map macro %0d found row %0d, which is not free", k, $sampled(refill_row[k]));

    map_row_unused: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      consume |-> !held[candidate[k]])
      else $error("assertion map_row_unused: map macro %0d gave row %0d to a checkpoint while another holds it", k, $sampled(candidate[k]));

    map_rows_accounted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (free_rows[k] & held) == '0 &&
      !(candidate_present[k] && (held[candidate[k]] || free_rows[k][candidate[k]])) &&
      free_count + 32'(candidate_present[k]) + held_count == 128)
      else $error("assertion map_rows_accounted: map macro %0d has %0d free rows, %0d candidate and %0d held, not 128",
                  k, $sampled(free_count), $sampled(candidate_present[k]), $sampled(held_count));
  end

  // pointer table reads at slot numbers
  index_walk_rows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pop_valid |-> 32'(pop_slot) < POOL)
    else $error("assertion index_walk_rows: walk reads the row bits of slot %0d, POOL is %0d", $sampled(pop_slot), POOL);

  index_release_rows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    port_b_valid |-> 32'(port_b_slot) < POOL)
    else $error("assertion index_release_rows: release reads the pointers of slot %0d, POOL is %0d", $sampled(port_b_slot), POOL);

  index_restore_rows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    restore_rows_valid |-> 32'($past(port_a_slot)) < POOL)
    else $error("assertion index_restore_rows: restore used the pointers of slot %0d, POOL is %0d", $sampled($past(port_a_slot)), POOL);

endmodule

module vcr_ckpt_pool_checks #(
  parameter int POOL = 128
) (
  input logic            clk,
  input logic            rst,
  input logic [POOL-1:0] live,
  input logic [1:0][7:0] count,
  input logic [1:0][6:0] head,
  input logic            alloc,
  input logic [6:0]      req_slot,
  input logic            alloc_prev_kept,
  input logic [6:0]      alloc_prev,
  input logic            offer_present,
  input logic [6:0]      offer,
  input logic            br_valid,
  input logic [6:0]      slot,
  input logic            pop_valid,
  input logic [6:0]      pop_slot,
  input logic            release_valid,
  input logic [6:0]      release_slot
);

  // pool reads at slot numbers
  for (genvar t = 0; t < 2; t++) begin : g_thread
    index_release_head: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      count[t] != 8'd0 |-> 32'(head[t]) < POOL)
      else $error("assertion index_release_head: thread %0d has its oldest checkpoint in slot %0d, POOL is %0d", t, $sampled(head[t]), POOL);
  end

  index_walk_pop: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pop_valid |-> 32'(pop_slot) < POOL)
    else $error("assertion index_walk_pop: walk pops slot %0d, POOL is %0d", $sampled(pop_slot), POOL);

  index_allocation: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    alloc |-> 32'(req_slot) < POOL)
    else $error("assertion index_allocation: checkpoint taken in slot %0d, POOL is %0d", $sampled(req_slot), POOL);

  index_slot_offer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    offer_present |-> 32'(offer) < POOL)
    else $error("assertion index_slot_offer: slot %0d staged for the offer, POOL is %0d", $sampled(offer), POOL);

  index_resolution: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    br_valid |-> 32'(slot) < POOL)
    else $error("assertion index_resolution: resolution looks up slot %0d, POOL is %0d", $sampled(slot), POOL);

  // an epoch goes only to the row of a predecessor that stays live
  epoch_row_live: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    alloc && alloc_prev_kept |-> live[alloc_prev] && !(release_valid && release_slot == alloc_prev))
    else $error("assertion epoch_row_live: epoch written to the row of slot %0d, which is %s", $sampled(alloc_prev),
                $sampled(live[alloc_prev]) ? "released in this cycle" : "not live");

endmodule

bind vcr_ptr_table vcr_ptr_table_checks #(
  .POOL (POOL)
) u_checks (
  .clk                (clk),
  .rst                (rst),
  .alloc_valid        (alloc_valid),
  .alloc_written      (alloc_written),
  .candidate          (candidate_q),
  .candidate_present  (candidate_present_q),
  .free_rows          ({g_rows[5].free_row_q, g_rows[4].free_row_q, g_rows[3].free_row_q,
                        g_rows[2].free_row_q, g_rows[1].free_row_q, g_rows[0].free_row_q}),
  .returned           ({g_rows[5].returned, g_rows[4].returned, g_rows[3].returned,
                        g_rows[2].returned, g_rows[1].returned, g_rows[0].returned}),
  .refill             ({g_rows[5].refill, g_rows[4].refill, g_rows[3].refill,
                        g_rows[2].refill, g_rows[1].refill, g_rows[0].refill}),
  .refill_present     ({g_rows[5].refill_present, g_rows[4].refill_present, g_rows[3].refill_present,
                        g_rows[2].refill_present, g_rows[1].refill_present, g_rows[0].refill_present}),
  .refill_row         ({g_rows[5].refill_row, g_rows[4].refill_row, g_rows[3].refill_row,
                        g_rows[2].refill_row, g_rows[1].refill_row, g_rows[0].refill_row}),
  .freed              ({g_rows[5].freed, g_rows[4].freed, g_rows[3].freed,
                        g_rows[2].freed, g_rows[1].freed, g_rows[0].freed}),
  .port_a_rows        (port_a_rows_q),
  .port_b_rows        (port_b_rows_q),
  .port_a_slot        (port_a_slot),
  .pop_valid          (pop_valid),
  .pop_slot           (pop_slot),
  .port_b_valid       (port_b_valid_q),
  .port_b_slot        (port_b_slot_q),
  .restore_rows_valid (restore_rows_valid)
);

bind vcr_ckpt_pool vcr_ckpt_pool_checks #(
  .POOL (POOL)
) u_checks (
  .clk             (clk),
  .rst             (rst),
  .live            (live_q),
  .count           (count_q),
  .head            (head_q),
  .alloc           (alloc),
  .req_slot        (req_slot),
  .alloc_prev_kept (alloc_prev_kept),
  .alloc_prev      (alloc_prev),
  .offer_present   (offer_present_q),
  .offer           (offer_q),
  .br_valid        (br_valid),
  .slot            (slot),
  .pop_valid       (pop_valid),
  .pop_slot        (pop_slot),
  .release_valid   (release_valid),
  .release_slot    (release_slot)
);
