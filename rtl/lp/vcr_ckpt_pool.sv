module vcr_ckpt_pool #(
  parameter int POOL = 128
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           slot_take,
  input  logic           take_thread,
  output logic [6:0]     slot_offer,
  output logic [1:0]     slot_offer_valid,
  input  logic           row_spare,

  input  logic           req_valid,
  input  logic           req_thread,
  input  logic           req_ckpt,
  input  logic [6:0]     req_slot,
  output logic           alloc_prev_valid,
  output logic [6:0]     alloc_prev,
  output logic           alloc_prev_kept,

  input  logic           br_valid,
  input  logic           br_thread,
  input  logic [6:0]     br_ckpt,
  input  logic           br_mispredict,
  output logic           resolve_legal,
  output logic           mispredict_legal,
  output logic [4:0]     br_error,

  input  logic [1:0]     stall,
  input  logic [1:0]     recovering,
  input  logic           pop_valid,
  input  logic           pop_thread,
  output logic [1:0][6:0] tail,
  output logic [6:0]     pop_older,

  output logic           release_valid,
  output logic [6:0]     release_slot,
  output logic           release_younger_valid,
  output logic [6:0]     release_younger,
  output logic [1:0]     release_last,

  output logic [1:0][7:0] live_count
);

  localparam int LIMIT = POOL - 8;

  // per-slot state
  logic [POOL-1:0]      live_q;
  logic [POOL-1:0]      owner_q;
  logic [POOL-1:0]      resolved_q;
  logic [POOL-1:0][6:0] older_q;
  logic [POOL-1:0][6:0] younger_q;
  logic [POOL-1:0][6:0] seq_q;

  // per-thread age order
  logic [1:0][6:0] head_q;
  logic [1:0][6:0] tail_q;
  logic [1:0][7:0] count_q;
  logic [1:0][6:0] head_seq_q;
  logic [1:0][6:0] end_depth_q;
  logic [1:0][7:0] held_q;
  logic            turn_q;

  // slot offer
  logic [POOL-1:0] free_q;
  logic [6:0]      offer_q;
  logic            offer_present_q;
  logic [1:0]      offer_valid_q;
  logic [POOL-1:0] free_returned;
  logic [6:0]      refill_slot;
  logic            refill;
  logic            returned_release_q;
  logic [6:0]      returned_release_slot_q;
  logic            returned_pop_q;
  logic [6:0]      returned_pop_slot_q;

  // recent checkpoints, for the early-resolution check
  logic [2:0]      recent_valid_q;
  logic [2:0][6:0] recent_slot_q;

  // allocation from the request stage
  logic       alloc;
  logic [1:0] alloc_of;
  logic [6:0] alloc_seq;
  logic       prev_released;

  assign alloc = req_valid & req_ckpt;
  assign alloc_of[0] = alloc & ~req_thread;
  assign alloc_of[1] = alloc & req_thread;

  // in-order release
  logic [1:0]      head_resolved;
  logic [1:0][6:0] head_younger;
  logic [1:0]      releasable;
  logic            release_thread;
  logic [1:0]      release_of;

  for (genvar t = 0; t < 2; t++) begin : g_release
    assign head_resolved[t] = resolved_q[head_q[t]];
    assign head_younger[t] = younger_q[head_q[t]];
    assign releasable[t] = ~stall[t] & (count_q[t] != 8'd0) & head_resolved[t];
  end

  assign release_thread = (releasable[0] & releasable[1]) ? turn_q : releasable[1];
  assign release_valid = |releasable;
  assign release_of[0] = release_valid & ~release_thread;
  assign release_of[1] = release_valid & release_thread;
  assign release_slot = head_q[release_thread];
  // a checkpoint allocated beside the release of its only predecessor becomes the younger neighbour
  assign release_younger_valid = (count_q[release_thread] > 8'd1) | alloc_of[release_thread];
  assign release_younger = (count_q[release_thread] > 8'd1) ? head_younger[release_thread] : req_slot;
  assign release_last[0] = release_of[0] & (count_q[0] == 8'd1);
  assign release_last[1] = release_of[1] & (count_q[1] == 8'd1);

  assign alloc_seq = head_seq_q[req_thread] + count_q[req_thread][6:0];
  assign prev_released = release_of[req_thread] & (count_q[req_thread] == 8'd1);
  assign alloc_prev_valid = count_q[req_thread] != 8'd0;
  assign alloc_prev_kept = alloc_prev_valid & ~prev_released;
  assign alloc_prev = tail_q[req_thread];

  // walk pop of the youngest slot
  logic [1:0] pop_of;
  logic [6:0] pop_slot;

  assign pop_of[0] = pop_valid & ~pop_thread;
  assign pop_of[1] = pop_valid & pop_thread;
  assign pop_slot = tail_q[pop_thread];
  assign pop_older = older_q[pop_slot];

  // resolution checks, the first that applies
  logic       in_range;
  logic [6:0] slot;
  logic       slot_live;
  logic       slot_owner;
  logic       slot_resolved;
  logic [6:0] slot_seq;
  logic       squashed;
  logic       early;
  logic       not_live;
  logic       wrong_thread;
  logic       legal;

  assign in_range = 32'(br_ckpt) < POOL;
  assign slot = in_range ? br_ckpt : 7'd0;
  assign slot_live = live_q[slot];
  assign slot_owner = owner_q[slot];
  assign slot_resolved = resolved_q[slot];
  assign slot_seq = seq_q[slot];
  // age of the slot against the walk's end, for both threads before the owner is known
  logic [1:0][6:0] slot_depth;
  logic [1:0]      beyond_end;

  for (genvar t = 0; t < 2; t++) begin : g_squash
    assign slot_depth[t] = slot_seq - head_seq_q[t];
    assign beyond_end[t] = recovering[t] & (slot_depth[t] > end_depth_q[t]);
  end

  assign squashed = slot_owner ? beyond_end[1] : beyond_end[0];

  always_comb begin
    early = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (recent_valid_q[i] && recent_slot_q[i] == br_ckpt) begin
        early = 1'b1;
      end
    end
  end

  assign not_live = ~slot_live | squashed;
  assign wrong_thread = slot_owner != br_thread;
  assign br_error[0] = br_valid & ~in_range;
  assign br_error[1] = br_valid & in_range & not_live;
  assign br_error[2] = br_valid & in_range & ~not_live & wrong_thread;
  assign br_error[3] = br_valid & in_range & ~not_live & ~wrong_thread & slot_resolved;
  assign br_error[4] = br_valid & in_range & ~not_live & ~wrong_thread & ~slot_resolved & early;
  assign legal = br_valid & in_range & ~not_live & ~wrong_thread & ~slot_resolved & ~early;
  assign resolve_legal = legal & ~br_mispredict;
  assign mispredict_legal = legal & br_mispredict;

  // per-slot next state, one clock gate per slot
  for (genvar s = 0; s < POOL; s++) begin : g_slot
    logic       allocated;
    logic       released;
    logic       resolving;
    logic       named;
    logic       followed;
    logic       returned;
    logic       taken;
    logic       slot_enable;
    logic       slot_clock;
    logic       live_next;
    logic       resolved_next;
    logic       owner_next;
    logic [6:0] seq_next;
    logic [6:0] older_next;
    logic [6:0] younger_next;
    logic       free_next;

    assign allocated = alloc & (req_slot == 7'(s));
    assign released = (release_valid & (release_slot == 7'(s))) | (pop_valid & (pop_slot == 7'(s)));
    assign resolving = legal & (slot == 7'(s));
    assign named = br_valid & (slot == 7'(s));
    assign followed = alloc & alloc_prev_valid & (alloc_prev == 7'(s));
    assign returned = (returned_release_q & (returned_release_slot_q == 7'(s))) | (returned_pop_q & (returned_pop_slot_q == 7'(s)));
    assign taken = refill & (refill_slot == 7'(s));
    // Any resolution that names the slot opens the gate, legal or not, so that the resolution checks stay
    // off the gate's enable, which is due earlier than a register input.
    assign slot_enable = rst | allocated | released | named | followed | returned | taken;

    vcr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_comb begin
      live_next = live_q[s];
      resolved_next = resolved_q[s];
      if (rst) begin
        live_next = 1'b0;
        resolved_next = 1'b0;
      end else begin
        if (allocated) begin
          live_next = 1'b1;
        end else if (released) begin
          live_next = 1'b0;
        end
        if (allocated) begin
          resolved_next = 1'b0;
        end else if (resolving) begin
          resolved_next = 1'b1;
        end
      end
    end

    assign owner_next = allocated ? req_thread : owner_q[s];
    assign seq_next = allocated ? alloc_seq : seq_q[s];
    assign older_next = allocated ? tail_q[req_thread] : older_q[s];
    assign younger_next = followed ? req_slot : younger_q[s];
    assign free_next = rst ? 1'(s != 0) : free_returned[s] & ~taken;

    always_ff @(posedge slot_clock) begin
      live_q[s] <= live_next;
      resolved_q[s] <= resolved_next;
      owner_q[s] <= owner_next;
      seq_q[s] <= seq_next;
      older_q[s] <= older_next;
      younger_q[s] <= younger_next;
      free_q[s] <= free_next;
    end
  end

  // per-thread next state
  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic take;

    assign take = slot_take & (take_thread == 1'(t));

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[t] <= 8'd0;
        held_q[t] <= 8'd0;
        head_q[t] <= 7'd0;
        tail_q[t] <= 7'd0;
        head_seq_q[t] <= 7'd0;
        end_depth_q[t] <= 7'd0;
      end else begin
        count_q[t] <= count_q[t] + {7'd0, alloc_of[t]} - {7'd0, release_of[t]} - {7'd0, pop_of[t]};
        held_q[t] <= held_q[t] + {7'd0, take} - {7'd0, release_of[t]} - {7'd0, pop_of[t]};
        head_seq_q[t] <= head_seq_q[t] + {6'd0, release_of[t]};
        if (release_of[t] && count_q[t] > 8'd1) begin
          head_q[t] <= head_younger[t];
        end else if (alloc_of[t] && (count_q[t] == 8'd0 || release_of[t])) begin
          head_q[t] <= req_slot;
        end
        if (alloc_of[t]) begin
          tail_q[t] <= req_slot;
        end else if (pop_of[t]) begin
          tail_q[t] <= pop_older;
        end
        if (mispredict_legal && br_thread == 1'(t)) begin
          end_depth_q[t] <= slot_depth[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_q <= 1'b0;
    end else if (release_valid) begin
      turn_q <= ~release_thread;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_valid_q <= 3'd0;
    end else begin
      recent_valid_q <= {recent_valid_q[1:0], alloc};
    end
  end

  always_ff @(posedge clk) begin
    recent_slot_q <= {recent_slot_q[1:0], req_slot};
  end

  // slot offer, staged out of the free vector and refilled when taken
  logic            refill_present;
  logic            offer_present_next;
  logic [1:0][7:0] held_kept;
  logic [1:0]      room_if_taken;
  logic [1:0]      room_if_kept;

  // released slots join the free vector one cycle later, off the release path
  always_ff @(posedge clk) begin
    if (rst) begin
      returned_release_q <= 1'b0;
      returned_pop_q <= 1'b0;
    end else begin
      returned_release_q <= release_valid;
      returned_pop_q <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_release_slot_q <= release_slot;
    returned_pop_slot_q <= pop_slot;
  end

  always_comb begin
    free_returned = free_q;
    for (int s = 0; s < POOL; s++) begin
      if ((returned_release_q && returned_release_slot_q == 7'(s)) || (returned_pop_q && returned_pop_slot_q == 7'(s))) begin
        free_returned[s] = 1'b1;
      end
    end
  end

  vcr_find_first #(
    .WIDTH (POOL)
  ) u_find_slot (
    .vector (free_returned),
    .found  (refill_present),
    .index  (refill_slot)
  );
  assign refill = slot_take | ~offer_present_q;
  assign offer_present_next = refill ? refill_present : 1'b1;

  for (genvar t = 0; t < 2; t++) begin : g_room
    assign held_kept[t] = held_q[t] - {7'd0, release_of[t]} - {7'd0, pop_of[t]};
    assign room_if_taken[t] = 32'(held_kept[t]) < LIMIT - 1;
    assign room_if_kept[t] = 32'(held_kept[t]) < LIMIT;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_q <= 7'd0;
      offer_present_q <= 1'b1;
      offer_valid_q <= 2'b11;
    end else begin
      if (refill) begin
        offer_q <= refill_slot;
      end
      offer_present_q <= offer_present_next;
      for (int t = 0; t < 2; t++) begin
        offer_valid_q[t] <= offer_present_next & row_spare & ((slot_take & (take_thread == 1'(t))) ? room_if_taken[t] : room_if_kept[t]);
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc |-> !live_q[req_slot] && !free_q[req_slot]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) offer_present_q |-> !live_q[offer_q] && !free_q[offer_q]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) release_valid |-> live_q[release_slot] && resolved_q[release_slot]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pop_valid |-> live_q[pop_slot] && count_q[pop_thread] > 8'd1);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) count_q[0] <= held_q[0] && count_q[1] <= held_q[1]);

  assign slot_offer = offer_q;
  assign slot_offer_valid = offer_valid_q & {2{~rst}};
  assign tail = tail_q;
  assign live_count = held_q;

endmodule
