module vcr_epoch_store #(
  parameter int POOL = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic         req_thread,
  input  logic         req_ckpt,
  input  logic [5:0]   req_vec_valid,
  input  logic [47:0]  req_vec_id,
  input  logic [1:0]   req_pred_valid,
  input  logic [13:0]  req_pred_id,
  input  logic         req_cfg_valid,
  input  logic [3:0]   req_cfg_id,
  input  logic         epoch_write,
  input  logic [6:0]   epoch_row,
  input  logic [1:0]   release_last,

  input  logic         walk_valid,
  input  logic         walk_thread,
  input  logic         walk_acc,
  input  logic [6:0]   walk_row,

  output logic         merge_valid,
  output logic         merge_thread,
  output logic [367:0] merge_set
);

  // grant stage registers
  logic        grant_valid_q;
  logic        grant_thread_q;
  logic        grant_ckpt_q;
  logic        grant_write_q;
  logic [6:0]  grant_row_q;
  logic [5:0]  grant_vec_valid_q;
  logic [47:0] grant_vec_id_q;
  logic [1:0]  grant_pred_valid_q;
  logic [13:0] grant_pred_id_q;
  logic        grant_cfg_valid_q;
  logic [3:0]  grant_cfg_id_q;
  logic [1:0]  discard_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid_q <= 1'b0;
      discard_q <= 2'd0;
    end else begin
      grant_valid_q <= req_valid;
      discard_q <= release_last;
    end
  end

  always_ff @(posedge clk) begin
    grant_thread_q <= req_thread;
    grant_ckpt_q <= req_ckpt;
    grant_write_q <= epoch_write;
    grant_row_q <= epoch_row;
    grant_vec_valid_q <= req_vec_valid;
    grant_vec_id_q <= req_vec_id;
    grant_pred_valid_q <= req_pred_valid;
    grant_pred_id_q <= req_pred_id;
    grant_cfg_valid_q <= req_cfg_valid;
    grant_cfg_id_q <= req_cfg_id;
  end

  logic [367:0] grants;

  always_comb begin
    grants = '0;
    for (int i = 0; i < 6; i++) begin
      if (grant_vec_valid_q[i]) begin
        grants[{1'b0, grant_vec_id_q[8*i +: 8]}] = 1'b1;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (grant_pred_valid_q[i]) begin
        grants[256 + 32'(grant_pred_id_q[7*i +: 7])] = 1'b1;
      end
    end
    if (grant_cfg_valid_q) begin
      grants[352 + 32'(grant_cfg_id_q)] = 1'b1;
    end
  end

  // walk read stage
  logic walk_pending_q;
  logic walk_thread_q;
  logic walk_acc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pending_q <= 1'b0;
    end else begin
      walk_pending_q <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    walk_thread_q <= walk_thread;
    walk_acc_q <= walk_acc;
  end

  // accumulators of the open epochs
  logic [1:0][367:0] acc_q;
  logic [1:0]        acc_clk;

  for (genvar t = 0; t < 2; t++) begin : g_acc
    logic grant;
    logic walk_clear;

    assign grant = grant_valid_q & (grant_thread_q == 1'(t));
    assign walk_clear = walk_pending_q & walk_acc_q & (walk_thread_q == 1'(t));

    vcr_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (rst | grant | walk_clear | discard_q[t]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk[t])
    );

    // a checkpoint closes the epoch: its own grants go to the previous row
    always_ff @(posedge acc_clk[t]) begin
      if (rst || walk_clear || discard_q[t] || (grant && grant_ckpt_q)) begin
        acc_q[t] <= '0;
      end else begin
        acc_q[t] <= acc_q[t] | grants;
      end
    end
  end

  // epoch write registers
  logic         write_enable_q;
  logic [6:0]   write_row_q;
  logic [383:0] write_data_q;
  logic         write_clk;
  logic         write_now;

  assign write_now = grant_valid_q & grant_ckpt_q & grant_write_q;

  vcr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | write_now),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= {16'd0, (grant_thread_q ? acc_q[1] : acc_q[0]) | grants};
    write_row_q <= grant_row_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_now;
    end
  end

  // zero flags, one per row and epoch macro, written at the edge of the macro write
  logic [POOL-1:0][5:0] zero_q;
  logic [5:0]           write_zero;
  logic [5:0]           walk_zero_q;

  for (genvar k = 0; k < 6; k++) begin : g_zero
    assign write_zero[k] = &(~write_data_q[64*k +: 64]);
  end

  for (genvar r = 0; r < POOL; r++) begin : g_flag
    logic flag_enable;
    logic flag_clock;

    assign flag_enable = rst | (write_enable_q & (write_row_q == 7'(r)));

    vcr_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (flag_enable),
      .test_enable (scan_en),
      .gated_clk   (flag_clock)
    );

    always_ff @(posedge flag_clock) begin
      if (rst) begin
        zero_q[r] <= 6'd0;
      end else begin
        zero_q[r] <= write_zero;
      end
    end
  end

  // flags of the row read by the walk
  always_ff @(posedge clk) begin
    walk_zero_q <= zero_q[walk_row];
  end

  // epoch macros, slot number as the row
  logic [5:0][63:0] read_data;
  logic [5:0][63:0] read_slice;
  logic [367:0]     read_set;
  logic             unused_pad;

  for (genvar k = 0; k < 6; k++) begin : g_macro
    vcr_sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (rst),
      .read_enable   (walk_valid & ~walk_acc & ~zero_q[walk_row][k]),
      .read_address  (walk_row),
      .read_data     (read_data[k]),
      .write_enable  (write_enable_q & ~write_zero[k]),
      .write_address (write_row_q),
      .write_data    (write_data_q[64*k +: 64])
    );

    // A flagged slice is not written, so the macro row still holds an older epoch and is not read.
    // The merge takes zeros in its place.
    assign read_slice[k] = walk_zero_q[k] ? 64'd0 : read_data[k];
  end

  assign read_set = {read_slice[5][47:0], read_slice[4], read_slice[3], read_slice[2], read_slice[1], read_slice[0]};
  assign unused_pad = ^read_data[5][63:48];

  // merge register toward the free list
  logic         merge_valid_q;
  logic         merge_thread_q;
  logic [367:0] merge_set_q;
  logic         merge_clk;

  vcr_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (rst | walk_pending_q),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      merge_set_q <= '0;
    end else begin
      merge_set_q <= walk_acc_q ? (walk_thread_q ? acc_q[1] : acc_q[0]) : read_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= walk_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    merge_thread_q <= walk_thread_q;
  end

  assign merge_valid = merge_valid_q;
  assign merge_thread = merge_thread_q;
  assign merge_set = merge_set_q;

endmodule
