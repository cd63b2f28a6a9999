// bound into the power-recovery RTL by module name, so these run with the RTL alone and never on a netlist

module vcr_epoch_store_lp_checks #(
  parameter int POOL = 128
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 write_enable,
  input logic [6:0]           write_row,
  input logic [383:0]         write_data,
  input logic [5:0]           write_zero,
  input logic [5:0]           macro_write,
  input logic [5:0]           macro_read,
  input logic [POOL-1:0][5:0] zero,
  input logic                 walk_valid,
  input logic                 walk_acc,
  input logic [6:0]           walk_row,
  input logic                 merge_valid,
  input logic [367:0]         merge_set
);

  // zero test of the data, independent of the design's own
  logic [5:0] slice_zero;

  for (genvar k = 0; k < 6; k++) begin : g_slice
    assign slice_zero[k] = write_data[64*k +: 64] == 64'd0;
  end

  // every epoch row as written, skipped slices as zeros
  logic [367:0]    shadow [POOL];
  logic [POOL-1:0] shadow_valid;
  logic            read_q;
  logic [6:0]      read_row_q;
  logic [367:0]    read_set_q;
  logic            read_known_q;
  logic            merge_row_q;
  logic [6:0]      merge_row_number_q;
  logic [367:0]    merge_expected_q;
  logic            merge_known_q;

  always_ff @(posedge clk) begin
    if (rst !== 1'b0) begin
      shadow_valid <= '0;
      read_q <= 1'b0;
      merge_row_q <= 1'b0;
    end else begin
      if (write_enable && 32'(write_row) < POOL) begin
        shadow[write_row] <= write_data[367:0];
        shadow_valid[write_row] <= 1'b1;
      end
      read_q <= walk_valid & ~walk_acc & (32'(walk_row) < POOL);
      merge_row_q <= read_q;
    end
  end

  // the macro read sees the row before a write at the same edge, and so does the shadow
  always_ff @(posedge clk) begin
    read_row_q <= walk_row;
    read_set_q <= shadow[walk_row];
    read_known_q <= shadow_valid[walk_row];
    merge_row_number_q <= read_row_q;
    merge_expected_q <= read_set_q;
    merge_known_q <= read_known_q;
  end

  logic [5:0] merge_differs;

  for (genvar k = 0; k < 6; k++) begin : g_merge_slice
    localparam int WIDTH = k == 5 ? 48 : 64;

    assign merge_differs[k] = merge_set[64*k +: WIDTH] !== merge_expected_q[64*k +: WIDTH];
  end

  merged_set_written: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    merge_valid && merge_row_q |-> merge_known_q && merge_differs == 6'd0)
    else $error("assertion merged_set_written: merge of epoch row %0d %s", $sampled(merge_row_number_q),
                $sampled(merge_known_q) ? $sformatf("differs from the set written in slices %b", $sampled(merge_differs))
                                        : "reads a row not written since reset");

  // zero flags and skipped macro accesses
  zero_write_skipped: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_zero === slice_zero && macro_write === ({6{write_enable}} & ~slice_zero))
    else $error("assertion zero_write_skipped: epoch macro writes %b with zero slices %b and zero tests %b, write %b",
                $sampled(macro_write), $sampled(slice_zero), $sampled(write_zero), $sampled(write_enable));

  zero_flag_written: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rst) === 1'b0 && $past(write_enable) && 32'($past(write_row)) < POOL |->
      zero[$past(write_row)] === $past(slice_zero))
    else $error("assertion zero_flag_written: epoch row %0d has zero flags %b after a write with zero slices %b",
                $past(write_row), $sampled(zero[$past(write_row)]), $past(slice_zero));

  zero_read_skipped: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    macro_read != 6'd0 |-> walk_valid && !walk_acc && 32'(walk_row) < POOL && (macro_read & zero[walk_row]) == 6'd0)
    else $error("assertion zero_read_skipped: epoch macros %b read at row %0d, whose zero flags are %b",
                $sampled(macro_read), $sampled(walk_row), $sampled(zero[walk_row]));

  // every flag row takes the write's zero tests when its row is written, holds otherwise, and clears at reset
  for (genvar r = 0; r < POOL; r++) begin : g_check_flag
    logic [5:0] flag_next;

    assign flag_next = rst === 1'b1 ? 6'd0 : write_enable && write_row == 7'(r) ? write_zero : zero[r];

    flag_row_clocked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(rst) === 1'b0 |-> zero[r] === $past(flag_next))
      else $error("assertion flag_row_clocked: zero flags of row %0d are %b, their next value was %b",
                  r, $sampled(zero[r]), $past(flag_next));

    gated_reset: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(rst) === 1'b1 |-> zero[r] === $past(flag_next))
      else $error("assertion gated_reset: zero flags of row %0d are %b after reset", r, $sampled(zero[r]));

    // A gate opened without a write loads the flags that they already hold, so only the power shows it.
    flag_gate_enable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      g_flag[r].flag_enable === (rst === 1'b1 || write_enable && write_row == 7'(r)))
      else $error("assertion flag_gate_enable: the flag gate of row %0d has enable %b at an epoch write %b of row %0d",
                  r, $sampled(g_flag[r].flag_enable), $sampled(write_enable), $sampled(write_row));
  end

endmodule

module vcr_ckpt_pool_lp_checks #(
  parameter int POOL = 128
) (
  input logic                 clk,
  input logic                 rst,
  input logic [POOL-1:0]      live,
  input logic [POOL-1:0]      resolved,
  input logic [POOL-1:0]      owner,
  input logic [POOL-1:0][6:0] seq,
  input logic [POOL-1:0][6:0] older,
  input logic [POOL-1:0][6:0] younger,
  input logic [POOL-1:0]      free,
  input logic [1:0][7:0]      count
);

  typedef struct packed {
    logic       live;
    logic       resolved;
    logic       owner;
    logic [6:0] seq;
    logic [6:0] older;
    logic [6:0] younger;
    logic       free;
  } slot_t;

  function automatic string fields(slot_t held, slot_t next);
    string text;
    text = "";
    if (held.live !== next.live) text = {text, $sformatf(" live %b (next %b)", held.live, next.live)};
    if (held.resolved !== next.resolved) text = {text, $sformatf(" resolved %b (next %b)", held.resolved, next.resolved)};
    if (held.owner !== next.owner) text = {text, $sformatf(" owner %b (next %b)", held.owner, next.owner)};
    if (held.seq !== next.seq) text = {text, $sformatf(" sequence %0d (next %0d)", held.seq, next.seq)};
    if (held.older !== next.older) text = {text, $sformatf(" older %0d (next %0d)", held.older, next.older)};
    if (held.younger !== next.younger) text = {text, $sformatf(" younger %0d (next %0d)", held.younger, next.younger)};
    if (held.free !== next.free) text = {text, $sformatf(" free %b (next %b)", held.free, next.free)};
    return text;
  endfunction

  // The next values sit in the design's generate scopes, which a bind port list can't loop over,
  // so they are named upward from the bound instance.
  for (genvar s = 0; s < POOL; s++) begin : g_check_slot
    slot_t held;
    slot_t next;

    assign held = '{live[s], resolved[s], owner[s], seq[s], older[s], younger[s], free[s]};
    assign next = '{g_slot[s].live_next, g_slot[s].resolved_next, g_slot[s].owner_next, g_slot[s].seq_next,
                    g_slot[s].older_next, g_slot[s].younger_next, g_slot[s].free_next};

    pool_slot_clocked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(rst) === 1'b0 |-> held === $past(next))
      else $error("assertion pool_slot_clocked: slot %0d kept%s", s, fields($sampled(held), $past(next)));

    gated_reset: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(rst) === 1'b1 |-> held === $past(next))
      else $error("assertion gated_reset: pool slot %0d kept%s through reset", s, fields($sampled(held), $past(next)));
  end

  // a slot is live from its allocation to its release, so the live slots are exactly those in the two age orders
  live_slots_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$isunknown(live) && $countones(live) == 32'(count[0]) + 32'(count[1]))
    else $error("assertion live_slots_counted: %0d slots live, the threads hold %0d and %0d checkpoints",
                $countones($sampled(live)), $sampled(count[0]), $sampled(count[1]));

endmodule

module vcr_ptr_table_lp_checks #(
  parameter int POOL = 128
) (
  input logic                 clk,
  input logic                 rst,
  input logic [POOL-1:0][5:0] wrote,
  input logic [POOL-1:0][5:0] shared,
  input logic [5:0][127:0]    free_rows,
  input logic [5:0][127:0]    free_rows_next,
  input logic [5:0][127:0]    returned,
  input logic [5:0]           refill_present,
  input logic [5:0][6:0]      refill_row
);

  // per-slot row bits, next values named upward as in the pool
  for (genvar s = 0; s < POOL; s++) begin : g_check_row
    logic [11:0] held;
    logic [11:0] next;

    assign held = {wrote[s], shared[s]};
    assign next = {g_row[s].wrote_next, g_row[s].shared_next};

    ptr_slot_clocked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(rst) === 1'b0 |-> held === $past(next))
      else $error("assertion ptr_slot_clocked: slot %0d kept wrote %b shared %b, next wrote %b shared %b",
                  s, $sampled(wrote[s]), $sampled(shared[s]), $past(next[11:6]), $past(next[5:0]));

    gated_reset: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(rst) === 1'b1 |-> held === $past(next))
      else $error("assertion gated_reset: row bits of slot %0d kept wrote %b shared %b through reset, next wrote %b shared %b",
                  s, $sampled(wrote[s]), $sampled(shared[s]), $past(next[11:6]), $past(next[5:0]));
  end

  // free map rows, one gate per group of 16
  for (genvar k = 0; k < 6; k++) begin : g_check_macro
    for (genvar g = 0; g < 8; g++) begin : g_check_group
      free_row_group_clocked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        $past(rst) === 1'b0 |-> free_rows[k][16*g +: 16] === $past(free_rows_next[k][16*g +: 16]))
        else $error("assertion free_row_group_clocked: map macro %0d rows %0d to %0d are free %h, next value %h",
                    k, 16 * g, 16 * g + 15, $sampled(free_rows[k][16*g +: 16]), $past(free_rows_next[k][16*g +: 16]));

      gated_reset: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        $past(rst) === 1'b1 |-> free_rows[k][16*g +: 16] === $past(free_rows_next[k][16*g +: 16]))
        else $error("assertion gated_reset: map macro %0d rows %0d to %0d are free %h after reset, reset value %h",
                    k, 16 * g, 16 * g + 15, $sampled(free_rows[k][16*g +: 16]), $past(free_rows_next[k][16*g +: 16]));
    end

    // The finder names the lowest free row in every cycle, refill or not, so that rows are used from the bottom
    // and the row groups above the pool's need keep their gates shut. The scan below stands apart from the
    // design's tree of picks.
    logic [7:0] first_free;

    always_comb begin
      first_free = 8'd128;
      for (int i = 127; i >= 0; i--) begin
        if (returned[k][i] === 1'b1) begin
          first_free = 8'(i);
        end
      end
    end

    map_row_first_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      refill_present[k] === (first_free != 8'd128) && (first_free == 8'd128 || refill_row[k] === first_free[6:0]))
      else $error("assertion map_row_first_free: map macro %0d finds row %0d (found %b), its lowest free row is %0d",
                  k, $sampled(refill_row[k]), $sampled(refill_present[k]), $sampled(first_free));
  end

endmodule

module vcr_lp_row_sharing_checks #(
  parameter int POOL = 128
) (
  input logic                 clk,
  input logic                 rst,
  input logic [POOL-1:0]      live,
  input logic [POOL-1:0]      owner,
  input logic [POOL-1:0][6:0] younger,
  input logic [1:0][6:0]      tail,
  input logic [POOL-1:0][5:0] wrote,
  input logic [POOL-1:0][5:0] shared
);

  // A live slot's younger neighbour shares the rows of the slices that it did not write, and the youngest live
  // slot of a thread shares none, also after a walk has taken its younger neighbours.
  logic [POOL-1:0] youngest;
  logic [POOL-1:0] younger_differs;
  logic [POOL-1:0] youngest_differs;
  int              younger_slot;
  int              youngest_slot;

  always_comb begin
    younger_slot = -1;
    youngest_slot = -1;
    for (int s = POOL - 1; s >= 0; s--) begin
      youngest[s] = live[s] === 1'b1 && tail[owner[s]] === 7'(s);
      younger_differs[s] = 1'b0;
      youngest_differs[s] = youngest[s] && shared[s] !== 6'd0;
      if (live[s] === 1'b1 && !youngest[s]) begin
        younger_differs[s] = !(!$isunknown(younger[s]) && 32'(younger[s]) < POOL && live[younger[s]] === 1'b1
                               && shared[s] === ~wrote[younger[s]]);
      end
      if (younger_differs[s]) begin
        younger_slot = s;
      end
      if (youngest_differs[s]) begin
        youngest_slot = s;
      end
    end
  end

  // what the messages print, held to a slot in range
  logic [5:0] younger_slot_shared;
  logic [6:0] younger_slot_neighbour;
  logic [5:0] neighbour_wrote;
  logic [5:0] youngest_slot_shared;
  logic       youngest_slot_owner;

  always_comb begin
    younger_slot_shared = younger_slot < 0 ? 6'd0 : shared[younger_slot];
    younger_slot_neighbour = younger_slot < 0 ? 7'd0 : younger[younger_slot];
    neighbour_wrote = 32'(younger_slot_neighbour) < POOL ? wrote[younger_slot_neighbour] : 6'bx;
    youngest_slot_shared = youngest_slot < 0 ? 6'd0 : shared[youngest_slot];
    youngest_slot_owner = youngest_slot < 0 ? 1'b0 : owner[youngest_slot];
  end

  shared_rows_younger: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    younger_differs == '0)
    else $error("assertion shared_rows_younger: slot %0d shares rows %b with its younger neighbour %0d, which wrote %b",
                $sampled(younger_slot), $sampled(younger_slot_shared), $sampled(younger_slot_neighbour),
                $sampled(neighbour_wrote));

  shared_rows_youngest: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    youngest_differs == '0)
    else $error("assertion shared_rows_youngest: slot %0d, the youngest of thread %0d, shares rows %b",
                $sampled(youngest_slot), $sampled(youngest_slot_owner), $sampled(youngest_slot_shared));

endmodule

module vcr_lp_covers #(
  parameter int POOL = 128
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 arst,
  input logic                 br_valid,
  input logic                 br_thread,
  input logic                 br_mispredict,
  input logic                 rs_valid,
  input logic                 rs_thread,
  input logic [1:0][7:0]      live_count,
  input logic                 alloc,
  input logic                 alloc_thread,
  input logic [6:0]           alloc_slot,
  input logic                 resolve_valid,
  input logic [6:0]           resolve_slot,
  input logic                 release_valid,
  input logic [6:0]           release_slot,
  input logic                 pop_valid,
  input logic [6:0]           pop_slot,
  input logic                 mispredict_legal,
  input logic                 mispredict_thread,
  input logic [6:0]           mispredict_slot,
  input logic [1:0][6:0]      tail,
  input logic                 write_enable,
  input logic [6:0]           write_row,
  input logic [5:0]           write_zero,
  input logic [POOL-1:0][5:0] zero,
  input logic                 walk_valid,
  input logic                 walk_acc,
  input logic [6:0]           walk_row
);

  int core_reset_traffic = 0;
  int axi_reset_traffic = 0;
  int youngest_mispredict = 0;
  int back_to_back_checkpoints = 0;
  int back_to_back_epoch_writes = 0;
  int walk_after_write = 0;
  int skipped_slices = 0;
  int reuse_after_skip = 0;
  int stale_slice_masked = 0;
  int restore_six_cycles = 0;
  int resolve_during_allocation = 0;

  logic            running;
  logic            read;
  logic            previous_rst;
  logic            previous_alloc;
  logic            previous_alloc_thread;
  logic            previous_write;
  logic [6:0]      previous_write_row;
  logic [4:0]      port_mispredict;
  logic [4:0]      port_thread;
  logic [POOL-1:0] flagged_at_alloc;
  logic [POOL-1:0][5:0] macro_nonzero = '0;

  assign running = rst === 1'b0 && previous_rst === 1'b0;
  assign read = walk_valid === 1'b1 && walk_acc === 1'b0 && 32'(walk_row) < POOL;

  always_ff @(posedge clk) begin
    previous_rst <= rst;
    previous_alloc <= alloc === 1'b1 && rst === 1'b0;
    previous_alloc_thread <= alloc_thread;
    previous_write <= write_enable === 1'b1 && rst === 1'b0;
    previous_write_row <= write_row;
    port_mispredict <= {port_mispredict[3:0], br_valid === 1'b1 && br_mispredict === 1'b1 && rst === 1'b0};
    port_thread <= {port_thread[3:0], br_thread};
  end

  // each domain's reset alone, with checkpoints live or epochs written
  always_ff @(posedge clk) begin
    if (rst === 1'b1 && previous_rst === 1'b0 && arst === 1'b0 && live_count != '0) begin
      core_reset_traffic <= core_reset_traffic + 1;
    end
    if (arst === 1'b1 && rst === 1'b0 && write_enable === 1'b1) begin
      axi_reset_traffic <= axi_reset_traffic + 1;
    end
  end

  // checkpoints, mispredicts and restores
  always_ff @(posedge clk) begin
    if (running) begin
      if (mispredict_legal === 1'b1 && mispredict_slot == tail[mispredict_thread]) begin
        youngest_mispredict <= youngest_mispredict + 1;
      end
      if (alloc === 1'b1 && previous_alloc && alloc_thread == previous_alloc_thread) begin
        back_to_back_checkpoints <= back_to_back_checkpoints + 1;
      end
      if (rs_valid === 1'b1 && port_mispredict[4] && port_thread[4] == rs_thread) begin
        restore_six_cycles <= restore_six_cycles + 1;
      end
    end
  end

  // a slot gate opened by a resolution or a release while another slot is allocated
  always_ff @(posedge clk) begin
    if (running && alloc === 1'b1) begin
      if ((resolve_valid === 1'b1 && resolve_slot != alloc_slot)
          || (release_valid === 1'b1 && release_slot != alloc_slot)
          || (pop_valid === 1'b1 && pop_slot != alloc_slot)) begin
        resolve_during_allocation <= resolve_during_allocation + 1;
      end
    end
  end

  // epoch writes and walk reads
  always_ff @(posedge clk) begin
    if (running) begin
      if (write_enable === 1'b1) begin
        skipped_slices <= skipped_slices + $countones(write_zero);
        if (previous_write) begin
          back_to_back_epoch_writes <= back_to_back_epoch_writes + 1;
        end
      end
      if (read && previous_write && previous_write_row == walk_row) begin
        walk_after_write <= walk_after_write + 1;
      end
      if (read && flagged_at_alloc[walk_row]) begin
        reuse_after_skip <= reuse_after_skip + 1;
      end
      if (read && (zero[walk_row] & macro_nonzero[walk_row]) != 6'd0) begin
        stale_slice_masked <= stale_slice_masked + 1;
      end
    end
  end

  // a slot whose row kept flags from its previous use, and slices that an older epoch left in a macro
  always_ff @(posedge clk) begin
    if (alloc === 1'b1 && rst === 1'b0 && 32'(alloc_slot) < POOL) begin
      flagged_at_alloc[alloc_slot] <= zero[alloc_slot] != 6'd0;
    end
    if (write_enable === 1'b1 && rst === 1'b0 && 32'(write_row) < POOL) begin
      macro_nonzero[write_row] <= macro_nonzero[write_row] | ~write_zero;
    end
  end

  final begin
    $display("lp cover: core_reset_traffic %0d", core_reset_traffic);
    $display("lp cover: axi_reset_traffic %0d", axi_reset_traffic);
    $display("lp cover: youngest_mispredict %0d", youngest_mispredict);
    $display("lp cover: back_to_back_checkpoints %0d", back_to_back_checkpoints);
    $display("lp cover: back_to_back_epoch_writes %0d", back_to_back_epoch_writes);
    $display("lp cover: walk_after_write %0d", walk_after_write);
    $display("lp cover: skipped_slices %0d", skipped_slices);
    $display("lp cover: reuse_after_skip %0d", reuse_after_skip);
    $display("lp cover: stale_slice_masked %0d", stale_slice_masked);
    $display("lp cover: restore_six_cycles %0d", restore_six_cycles);
    $display("lp cover: resolve_during_allocation %0d", resolve_during_allocation);
  end

endmodule

bind vcr_epoch_store vcr_epoch_store_lp_checks #(
  .POOL (POOL)
) u_lp_checks (
  .clk          (clk),
  .rst          (rst),
  .write_enable (write_enable_q),
  .write_row    (write_row_q),
  .write_data   (write_data_q),
  .write_zero   (write_zero),
  .macro_write  ({g_macro[5].u_sram.write_enable, g_macro[4].u_sram.write_enable, g_macro[3].u_sram.write_enable,
                  g_macro[2].u_sram.write_enable, g_macro[1].u_sram.write_enable, g_macro[0].u_sram.write_enable}),
  .macro_read   ({g_macro[5].u_sram.read_enable, g_macro[4].u_sram.read_enable, g_macro[3].u_sram.read_enable,
                  g_macro[2].u_sram.read_enable, g_macro[1].u_sram.read_enable, g_macro[0].u_sram.read_enable}),
  .zero         (zero_q),
  .walk_valid   (walk_valid),
  .walk_acc     (walk_acc),
  .walk_row     (walk_row),
  .merge_valid  (merge_valid_q),
  .merge_set    (merge_set_q)
);

bind vcr_ckpt_pool vcr_ckpt_pool_lp_checks #(
  .POOL (POOL)
) u_lp_checks (
  .clk      (clk),
  .rst      (rst),
  .live     (live_q),
  .resolved (resolved_q),
  .owner    (owner_q),
  .seq      (seq_q),
  .older    (older_q),
  .younger  (younger_q),
  .free     (free_q),
  .count    (count_q)
);

bind vcr_ptr_table vcr_ptr_table_lp_checks #(
  .POOL (POOL)
) u_lp_checks (
  .clk            (clk),
  .rst            (rst),
  .wrote          (wrote_q),
  .shared         (shared_q),
  .free_rows      ({g_rows[5].free_row_q, g_rows[4].free_row_q, g_rows[3].free_row_q,
                    g_rows[2].free_row_q, g_rows[1].free_row_q, g_rows[0].free_row_q}),
  .free_rows_next ({g_rows[5].free_row_next, g_rows[4].free_row_next, g_rows[3].free_row_next,
                    g_rows[2].free_row_next, g_rows[1].free_row_next, g_rows[0].free_row_next}),
  .returned       ({g_rows[5].returned, g_rows[4].returned, g_rows[3].returned,
                    g_rows[2].returned, g_rows[1].returned, g_rows[0].returned}),
  .refill_present ({g_rows[5].refill_present, g_rows[4].refill_present, g_rows[3].refill_present,
                    g_rows[2].refill_present, g_rows[1].refill_present, g_rows[0].refill_present}),
  .refill_row     ({g_rows[5].refill_row, g_rows[4].refill_row, g_rows[3].refill_row,
                    g_rows[2].refill_row, g_rows[1].refill_row, g_rows[0].refill_row})
);

bind vcr vcr_lp_row_sharing_checks #(
  .POOL (POOL)
) u_lp_row_sharing_checks (
  .clk     (clk),
  .rst     (rst),
  .live    (u_ckpt_pool.live_q),
  .owner   (u_ckpt_pool.owner_q),
  .younger (u_ckpt_pool.younger_q),
  .tail    (u_ckpt_pool.tail),
  .wrote   (u_ptr_table.wrote_q),
  .shared  (u_ptr_table.shared_q)
);

bind vcr vcr_lp_covers #(
  .POOL (POOL)
) u_lp_covers (
  .clk               (clk),
  .rst               (rst),
  .arst              (arst),
  .br_valid          (br_valid),
  .br_thread         (br_thread),
  .br_mispredict     (br_mispredict),
  .rs_valid          (rs_valid),
  .rs_thread         (rs_thread),
  .live_count        (u_ckpt_pool.live_count),
  .alloc             (u_ckpt_pool.alloc),
  .alloc_thread      (u_ckpt_pool.req_thread),
  .alloc_slot        (u_ckpt_pool.req_slot),
  .resolve_valid     (u_ckpt_pool.br_valid),
  .resolve_slot      (u_ckpt_pool.slot),
  .release_valid     (u_ckpt_pool.release_valid),
  .release_slot      (u_ckpt_pool.release_slot),
  .pop_valid         (u_ckpt_pool.pop_valid),
  .pop_slot          (u_ckpt_pool.pop_slot),
  .mispredict_legal  (u_ckpt_pool.mispredict_legal),
  .mispredict_thread (u_ckpt_pool.br_thread),
  .mispredict_slot   (u_ckpt_pool.slot),
  .tail              (u_ckpt_pool.tail),
  .write_enable      (u_epoch_store.write_enable_q),
  .write_row         (u_epoch_store.write_row_q),
  .write_zero        (u_epoch_store.write_zero),
  .zero              (u_epoch_store.zero_q),
  .walk_valid        (walk_valid),
  .walk_acc          (walk_acc),
  .walk_row          (walk_row)
);
