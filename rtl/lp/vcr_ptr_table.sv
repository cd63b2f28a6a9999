module vcr_ptr_table #(
  parameter int POOL = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        alloc_valid,
  input  logic        alloc_thread,
  input  logic [6:0]  alloc_slot,
  input  logic [5:0]  alloc_dirty,
  input  logic        alloc_prev_valid,
  input  logic [6:0]  alloc_prev,
  output logic [5:0]  alloc_written,
  output logic [41:0] alloc_rows,
  output logic        row_spare,

  input  logic        release_valid,
  input  logic [6:0]  release_slot,
  input  logic        release_younger_valid,
  input  logic [6:0]  release_younger,

  input  logic        pop_valid,
  input  logic [6:0]  pop_slot,
  input  logic [6:0]  pop_older,

  input  logic        restore_req,
  input  logic [6:0]  restore_slot,
  input  logic        restore_rows_valid,
  input  logic        restore_rows_thread,
  output logic [41:0] restore_rows
);

  logic [POOL-1:0][41:0] pointer;
  logic [POOL-1:0][5:0]  wrote_q;
  logic [POOL-1:0][5:0]  shared_q;
  logic [1:0][41:0]      current_q;

  // allocation: dirty slices take a new row, clean ones share the previous row
  assign alloc_written = alloc_prev_valid ? alloc_dirty : 6'h3f;

  logic [5:0][6:0] candidate_q;
  logic [5:0]      candidate_present_q;
  logic [5:0][7:0] row_count_q;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      alloc_rows[7*k +: 7] = alloc_written[k] ? candidate_q[k] : current_q[alloc_thread][7*k +: 7];
    end
  end

  // pointer rows, one clock gate each
  for (genvar s = 0; s < POOL; s++) begin : g_row
    logic        row_clk;
    logic        allocated;
    logic [41:0] pointer_q;
    logic        handed;
    logic        unshared;
    logic        followed;
    logic        slot_enable;
    logic        slot_clock;
    logic [5:0]  wrote_next;
    logic [5:0]  shared_next;

    assign allocated = alloc_valid & (alloc_slot == 7'(s));
    assign handed = handover_q & (handover_slot_q == 7'(s));
    assign unshared = pop_valid & (pop_older == 7'(s));
    assign followed = alloc_valid & alloc_prev_valid & (alloc_prev == 7'(s));

    vcr_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (rst | allocated),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      pointer_q <= alloc_rows;
    end

    assign pointer[s] = pointer_q;

    // The row bits have a gate of their own. Their events must not open the row gate, which would load
    // another checkpoint's rows into the pointers.
    assign slot_enable = rst | allocated | handed | unshared | followed;

    vcr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_comb begin
      wrote_next = wrote_q[s];
      shared_next = shared_q[s];
      if (allocated) begin
        wrote_next = alloc_written;
      end else if (handed) begin
        wrote_next = wrote_q[s] | released_shared;
      end
      if (allocated || unshared) begin
        shared_next = 6'd0;
      end else if (followed) begin
        shared_next = ~alloc_written;
      end
    end

    always_ff @(posedge slot_clock) begin
      wrote_q[s] <= wrote_next;
      shared_q[s] <= shared_next;
    end
  end

  // port a: restores first, then walk pops
  logic [6:0]  port_a_slot;
  logic [41:0] port_a_rows_q;
  logic [5:0]  port_a_free_q;

  assign port_a_slot = restore_req ? restore_slot : pop_slot;

  always_ff @(posedge clk) begin
    port_a_rows_q <= 32'(port_a_slot) < POOL ? pointer[port_a_slot] : 42'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_a_free_q <= 6'd0;
    end else begin
      port_a_free_q <= pop_valid ? wrote_q[pop_slot] : 6'd0;
    end
  end

  assign restore_rows = port_a_rows_q;

  // port b: in-order releases, read one cycle after the release; the released
  // slot keeps its pointers and row bits until it is offered again
  logic        port_b_valid_q;
  logic [6:0]  port_b_slot_q;
  logic [41:0] port_b_rows_q;
  logic [5:0]  port_b_free_q;
  logic        handover_q;
  logic [6:0]  handover_slot_q;
  logic [5:0]  released_shared;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_b_valid_q <= 1'b0;
      port_b_free_q <= 6'd0;
      handover_q <= 1'b0;
    end else begin
      port_b_valid_q <= release_valid;
      port_b_free_q <= port_b_valid_q ? wrote_q[port_b_slot_q] & ~released_shared : 6'd0;
      handover_q <= release_valid & release_younger_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_b_slot_q <= release_slot;
    port_b_rows_q <= pointer[port_b_slot_q];
    handover_slot_q <= release_younger;
  end

  // rows shared with the younger neighbour pass to it
  assign released_shared = shared_q[port_b_slot_q];

  // rows of the youngest checkpoint of each thread
  for (genvar t = 0; t < 2; t++) begin : g_current
    always_ff @(posedge clk) begin
      if (rst) begin
        current_q[t] <= 42'd0;
      end else if (restore_rows_valid && restore_rows_thread == 1'(t)) begin
        current_q[t] <= port_a_rows_q;
      end else if (alloc_valid && alloc_thread == 1'(t)) begin
        current_q[t] <= alloc_rows;
      end
    end
  end

  // map row allocators, one per map macro
  logic [5:0] spare;

  for (genvar k = 0; k < 6; k++) begin : g_rows
    logic [127:0] free_row_q;
    logic [127:0] returned;
    logic         consume;
    logic         refill;
    logic [6:0]   refill_row;
    logic [1:0]   freed;

    assign consume = alloc_valid & alloc_written[k];
    assign freed[0] = port_a_free_q[k];
    assign freed[1] = port_b_free_q[k];

    always_comb begin
      returned = free_row_q;
      if (freed[0]) begin
        returned[port_a_rows_q[7*k +: 7]] = 1'b1;
      end
      if (freed[1]) begin
        returned[port_b_rows_q[7*k +: 7]] = 1'b1;
      end
    end

    logic refill_present;

    vcr_find_first #(
      .WIDTH (128)
    ) u_find_row (
      .vector (returned),
      .found  (refill_present),
      .index  (refill_row)
    );

    assign refill = consume | ~candidate_present_q[k];

    assert property (@(posedge clk) disable iff (rst !== 1'b0) consume |-> candidate_present_q[k]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) freed[0] |-> !free_row_q[port_a_rows_q[7*k +: 7]] && candidate_q[k] != port_a_rows_q[7*k +: 7]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) freed[1] |-> !free_row_q[port_b_rows_q[7*k +: 7]] && candidate_q[k] != port_b_rows_q[7*k +: 7]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) freed[0] && freed[1] |-> port_a_rows_q[7*k +: 7] != port_b_rows_q[7*k +: 7]);
    assign spare[k] = row_count_q[k] >= 8'd2 + {7'd0, consume};

    // free rows, one clock gate per group of 16
    logic [127:0] free_row_next;

    always_comb begin
      if (rst) begin
        free_row_next = {{127{1'b1}}, 1'b0};
      end else begin
        for (int i = 0; i < 128; i++) begin
          free_row_next[i] = returned[i] & ~(refill & (refill_row == 7'(i)));
        end
      end
    end

    for (genvar g = 0; g < 8; g++) begin : g_group
      logic [1:0] row_freed;
      logic       row_taken;
      logic       group_enable;
      logic       group_clock;

      assign row_freed[0] = freed[0] & (port_a_rows_q[7*k+4 +: 3] == 3'(g));
      assign row_freed[1] = freed[1] & (port_b_rows_q[7*k+4 +: 3] == 3'(g));
      assign row_taken = refill & (refill_row[6:4] == 3'(g));
      assign group_enable = rst | row_freed[0] | row_freed[1] | row_taken;

      vcr_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clock)
      );

      always_ff @(posedge group_clock) begin
        free_row_q[16*g +: 16] <= free_row_next[16*g +: 16];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate_q[k] <= 7'd0;
        candidate_present_q[k] <= 1'b1;
        row_count_q[k] <= 8'd128;
      end else begin
        if (refill) begin
          candidate_q[k] <= refill_row;
          candidate_present_q[k] <= refill_present;
        end
        row_count_q[k] <= row_count_q[k] + {7'd0, freed[0]} + {7'd0, freed[1]} - {7'd0, consume};
      end
    end
  end

  assign row_spare = &spare;

endmodule
