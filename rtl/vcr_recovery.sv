module vcr_recovery (
  input  logic            clk,
  input  logic            rst,

  input  logic            br_valid,
  input  logic            br_thread,
  input  logic [6:0]      br_ckpt,
  input  logic            br_mispredict,
  input  logic            mispredict_legal,
  input  logic [1:0][6:0] tail,

  output logic [1:0]      stall,
  output logic [1:0]      recovering,
  output logic            restore_req,
  output logic            restore_rows_valid,
  output logic            restore_rows_thread,
  output logic            read_capture,
  output logic            restore_valid,
  output logic            restore_thread,

  output logic            walk_valid,
  output logic            walk_thread,
  output logic            walk_acc,
  output logic            walk_pop,
  output logic [6:0]      walk_row
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_WAIT,
    WALK_ACC,
    WALK_ROWS,
    WALK_DONE
  } walk_state_t;

  // restore pipeline: row addresses, macro read, read registers
  logic rows_valid_q;
  logic rows_thread_q;
  logic read_valid_q;
  logic read_thread_q;
  logic bus_valid_q;
  logic bus_thread_q;

  assign restore_req = br_valid & br_mispredict;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      bus_valid_q <= 1'b0;
    end else begin
      rows_valid_q <= mispredict_legal;
      read_valid_q <= rows_valid_q;
      bus_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rows_thread_q <= br_thread;
    read_thread_q <= rows_thread_q;
    bus_thread_q <= read_thread_q;
  end

  assign restore_rows_valid = rows_valid_q;
  assign restore_rows_thread = rows_thread_q;
  assign read_capture = read_valid_q;
  assign restore_valid = bus_valid_q;
  assign restore_thread = bus_thread_q;

  // walk state per thread
  walk_state_t [1:0] state_q;
  logic [1:0][6:0]   end_q;
  logic [1:0]        recovering_q;
  logic              first_q;
  logic [1:0]        pending;
  logic [1:0]        active;
  logic [1:0]        in_flight;
  logic [1:0]        start;
  logic              at_end;

  for (genvar t = 0; t < 2; t++) begin : g_status
    assign active[t] = (state_q[t] == WALK_ACC) | (state_q[t] == WALK_ROWS);
    assign pending[t] = active[t] | (state_q[t] == WALK_WAIT);
    assign in_flight[t] = (rows_valid_q & (rows_thread_q == 1'(t))) | (read_valid_q & (read_thread_q == 1'(t))) | (bus_valid_q & (bus_thread_q == 1'(t)));
    assign start[t] = mispredict_legal & (br_thread == 1'(t));
    assign stall[t] = recovering_q[t] | (restore_req & (br_thread == 1'(t)));
  end

  // walks take the merge input in the order of their mispredicts
  assign walk_thread = pending[first_q] ? first_q : ~first_q;
  assign walk_valid = active[walk_thread] & ~restore_req;
  assign walk_acc = state_q[walk_thread] == WALK_ACC;
  assign walk_row = tail[walk_thread];
  assign at_end = tail[walk_thread] == end_q[walk_thread];
  assign walk_pop = walk_valid & ~at_end;

  for (genvar t = 0; t < 2; t++) begin : g_walk
    logic issued;

    assign issued = walk_valid & (walk_thread == 1'(t));

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[t] <= WALK_IDLE;
        recovering_q[t] <= 1'b0;
      end else if (start[t]) begin
        recovering_q[t] <= 1'b1;
        if (!active[t]) begin
          state_q[t] <= WALK_WAIT;
        end
      end else begin
        case (state_q[t])
          WALK_WAIT: begin
            state_q[t] <= WALK_ACC;
          end
          WALK_ACC, WALK_ROWS: begin
            if (issued && !at_end) begin
              state_q[t] <= WALK_ROWS;
            end else if (issued && in_flight[t]) begin
              state_q[t] <= WALK_DONE;
            end else if (issued) begin
              state_q[t] <= WALK_IDLE;
              recovering_q[t] <= 1'b0;
            end
          end
          WALK_DONE: begin
            if (!in_flight[t]) begin
              state_q[t] <= WALK_IDLE;
              recovering_q[t] <= 1'b0;
            end
          end
          default: begin
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (start[t]) begin
        end_q[t] <= br_ckpt;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
    end else if (mispredict_legal && !pending[br_thread]) begin
      first_q <= pending[~br_thread] ? ~br_thread : br_thread;
    end
  end

  assign recovering = recovering_q;

endmodule
