module vcr #(
  parameter int POOL = 96
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic         rn_valid,
  input  logic         rn_thread,
  input  logic         rn_ckpt,
  input  logic [5:0]   rn_vec_valid,
  input  logic [29:0]  rn_vec_arch,
  input  logic [1:0]   rn_pred_valid,
  input  logic [7:0]   rn_pred_arch,
  input  logic         rn_cfg_valid,
  input  logic [1:0]   rn_cfg_arch,
  output logic [1:0]   rn_ready,
  output logic [47:0]  rn_vec_offer,
  output logic [5:0]   rn_vec_offer_valid,
  output logic [13:0]  rn_pred_offer,
  output logic [1:0]   rn_pred_offer_valid,
  output logic [3:0]   rn_cfg_offer,
  output logic [1:0]   rn_cfg_offer_valid,
  output logic [6:0]   rn_slot_offer,
  output logic [1:0]   rn_slot_offer_valid,

  output logic         rs_valid,
  output logic         rs_thread,
  output logic [383:0] rs_map,

  input  logic         br_valid,
  input  logic         br_thread,
  input  logic [6:0]   br_ckpt,
  input  logic         br_mispredict,
  output logic         br_ready,

  input  logic         rob_valid,
  input  logic         rob_thread,
  input  logic [5:0]   rob_vec_valid,
  input  logic [47:0]  rob_vec_id,
  input  logic [1:0]   rob_pred_valid,
  input  logic [13:0]  rob_pred_id,
  input  logic         rob_cfg_valid,
  input  logic [3:0]   rob_cfg_id,
  output logic         rob_ready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic rst;
  logic rst_ahead;
  logic arst;

  vcr_reset_ahead u_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset       (rst),
    .reset_ahead (rst_ahead)
  );

  vcr_reset_sync u_areset_sync (
    .clk     (aclk),
    .reset_n (aresetn),
    .reset   (arst)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 40'd0;

  // branch port registers, south edge
  logic       br_valid_q;
  logic       br_thread_q;
  logic [6:0] br_ckpt_q;
  logic       br_mispredict_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      br_valid_q <= 1'b0;
    end else begin
      br_valid_q <= br_valid;
    end
  end

  always_ff @(posedge clk) begin
    br_thread_q <= br_thread;
    br_ckpt_q <= br_ckpt;
    br_mispredict_q <= br_mispredict;
  end

  assign br_ready = ~rst;

  // rob port registers, south edge
  logic        rob_valid_q;
  logic        rob_thread_q;
  logic [5:0]  rob_vec_valid_q;
  logic [47:0] rob_vec_id_q;
  logic [1:0]  rob_pred_valid_q;
  logic [13:0] rob_pred_id_q;
  logic        rob_cfg_valid_q;
  logic [3:0]  rob_cfg_id_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rob_valid_q <= 1'b0;
    end else begin
      rob_valid_q <= rob_valid;
    end
  end

  always_ff @(posedge clk) begin
    rob_thread_q <= rob_thread;
    rob_vec_valid_q <= rob_vec_valid;
    rob_vec_id_q <= rob_vec_id;
    rob_pred_valid_q <= rob_pred_valid;
    rob_pred_id_q <= rob_pred_id;
    rob_cfg_valid_q <= rob_cfg_valid;
    rob_cfg_id_q <= rob_cfg_id;
  end

  assign rob_ready = ~rst;

  // rename link
  logic        take_valid;
  logic        take_thread;
  logic [2:0]  vec_take;
  logic [1:0]  pred_take;
  logic        cfg_take;
  logic        slot_take;
  logic        req_valid;
  logic        req_thread;
  logic        req_ckpt;
  logic [6:0]  req_slot;
  logic [5:0]  req_vec_valid;
  logic [29:0] req_vec_arch;
  logic [47:0] req_vec_id;
  logic [1:0]  req_pred_valid;
  logic [7:0]  req_pred_arch;
  logic [13:0] req_pred_id;
  logic        req_cfg_valid;
  logic [1:0]  req_cfg_arch;
  logic [3:0]  req_cfg_id;
  logic [1:0]  stall;

  vcr_rename_if u_rename_if (
    .clk              (clk),
    .rst              (rst),
    .rn_valid         (rn_valid),
    .rn_thread        (rn_thread),
    .rn_ckpt          (rn_ckpt),
    .rn_vec_valid     (rn_vec_valid),
    .rn_vec_arch      (rn_vec_arch),
    .rn_pred_valid    (rn_pred_valid),
    .rn_pred_arch     (rn_pred_arch),
    .rn_cfg_valid     (rn_cfg_valid),
    .rn_cfg_arch      (rn_cfg_arch),
    .rn_ready         (rn_ready),
    .vec_offer        (rn_vec_offer),
    .vec_offer_valid  (rn_vec_offer_valid),
    .pred_offer       (rn_pred_offer),
    .pred_offer_valid (rn_pred_offer_valid),
    .cfg_offer        (rn_cfg_offer),
    .cfg_offer_valid  (rn_cfg_offer_valid),
    .slot_offer       (rn_slot_offer),
    .slot_offer_valid (rn_slot_offer_valid),
    .stall            (stall),
    .take_valid       (take_valid),
    .take_thread      (take_thread),
    .vec_take         (vec_take),
    .pred_take        (pred_take),
    .cfg_take         (cfg_take),
    .slot_take        (slot_take),
    .req_valid        (req_valid),
    .req_thread       (req_thread),
    .req_ckpt         (req_ckpt),
    .req_slot         (req_slot),
    .req_vec_valid    (req_vec_valid),
    .req_vec_arch     (req_vec_arch),
    .req_vec_id       (req_vec_id),
    .req_pred_valid   (req_pred_valid),
    .req_pred_arch    (req_pred_arch),
    .req_pred_id      (req_pred_id),
    .req_cfg_valid    (req_cfg_valid),
    .req_cfg_arch     (req_cfg_arch),
    .req_cfg_id       (req_cfg_id)
  );

  // free list
  logic         merge_valid;
  logic         merge_thread;
  logic [367:0] merge_set;
  logic [8:0]   free_vec_count;
  logic [6:0]   free_pred_count;
  logic [4:0]   free_cfg_count;
  logic [3:0]   rob_accepted;
  logic         err_rob_vec;
  logic         err_rob_pred;
  logic         err_rob_cfg;
  logic         err_rob_range;

  vcr_free_list u_free_list (
    .clk                (clk),
    .rst                (rst),
    .take_valid         (take_valid),
    .take_thread        (take_thread),
    .vec_take           (vec_take),
    .pred_take          (pred_take),
    .cfg_take           (cfg_take),
    .vec_offer          (rn_vec_offer),
    .vec_offer_valid    (rn_vec_offer_valid),
    .pred_offer         (rn_pred_offer),
    .pred_offer_valid   (rn_pred_offer_valid),
    .cfg_offer          (rn_cfg_offer),
    .cfg_offer_valid    (rn_cfg_offer_valid),
    .rel_valid          (rob_valid_q),
    .rel_thread         (rob_thread_q),
    .rel_vec_valid      (rob_vec_valid_q),
    .rel_vec_id         (rob_vec_id_q),
    .rel_pred_valid     (rob_pred_valid_q),
    .rel_pred_id        (rob_pred_id_q),
    .rel_cfg_valid      (rob_cfg_valid_q),
    .rel_cfg_id         (rob_cfg_id_q),
    .merge_valid        (merge_valid),
    .merge_thread       (merge_thread),
    .merge_set          (merge_set),
    .free_vec_count     (free_vec_count),
    .free_pred_count    (free_pred_count),
    .free_cfg_count     (free_cfg_count),
    .rel_accepted_count (rob_accepted),
    .err_rob_vec        (err_rob_vec),
    .err_rob_pred       (err_rob_pred),
    .err_rob_cfg        (err_rob_cfg),
    .err_rob_range      (err_rob_range)
  );

  // shadow maps
  logic [383:0] map_0;
  logic [383:0] map_1;
  logic [5:0]   ckpt_dirty;

  vcr_shadow_map u_shadow_map (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_thread     (req_thread),
    .req_ckpt       (req_ckpt),
    .req_vec_valid  (req_vec_valid),
    .req_vec_arch   (req_vec_arch),
    .req_vec_id     (req_vec_id),
    .req_pred_valid (req_pred_valid),
    .req_pred_arch  (req_pred_arch),
    .req_pred_id    (req_pred_id),
    .req_cfg_valid  (req_cfg_valid),
    .req_cfg_arch   (req_cfg_arch),
    .req_cfg_id     (req_cfg_id),
    .load_valid     (rs_valid),
    .load_thread    (rs_thread),
    .load_map       (rs_map),
    .map_0          (map_0),
    .map_1          (map_1),
    .ckpt_dirty     (ckpt_dirty)
  );

  // checkpoint pool
  logic            row_spare;
  logic            alloc_prev_valid;
  logic [6:0]      alloc_prev;
  logic            alloc_prev_kept;
  logic            resolve_legal;
  logic            mispredict_legal;
  logic [4:0]      br_error;
  logic [1:0]      recovering;
  logic            walk_valid;
  logic            walk_thread;
  logic            walk_acc;
  logic            walk_pop;
  logic [6:0]      walk_row;
  logic [1:0][6:0] tail;
  logic [6:0]      pop_older;
  logic            release_valid;
  logic [6:0]      release_slot;
  logic            release_younger_valid;
  logic [6:0]      release_younger;
  logic [1:0]      release_last;
  logic [1:0][7:0] live_count;

  vcr_ckpt_pool #(
    .POOL (POOL)
  ) u_ckpt_pool (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .slot_take             (slot_take),
    .take_thread           (take_thread),
    .slot_offer            (rn_slot_offer),
    .slot_offer_valid      (rn_slot_offer_valid),
    .row_spare             (row_spare),
    .req_valid             (req_valid),
    .req_thread            (req_thread),
    .req_ckpt              (req_ckpt),
    .req_slot              (req_slot),
    .alloc_prev_valid      (alloc_prev_valid),
    .alloc_prev            (alloc_prev),
    .alloc_prev_kept       (alloc_prev_kept),
    .br_valid              (br_valid_q),
    .br_thread             (br_thread_q),
    .br_ckpt               (br_ckpt_q),
    .br_mispredict         (br_mispredict_q),
    .resolve_legal         (resolve_legal),
    .mispredict_legal      (mispredict_legal),
    .br_error              (br_error),
    .stall                 (stall),
    .recovering            (recovering),
    .pop_valid             (walk_pop),
    .pop_thread            (walk_thread),
    .tail                  (tail),
    .pop_older             (pop_older),
    .release_valid         (release_valid),
    .release_slot          (release_slot),
    .release_younger_valid (release_younger_valid),
    .release_younger       (release_younger),
    .release_last          (release_last),
    .live_count            (live_count)
  );

  // pointer table and map row allocators
  logic [5:0]  alloc_written;
  logic [41:0] alloc_rows;
  logic        restore_req;
  logic        restore_rows_valid;
  logic        restore_rows_thread;
  logic [41:0] restore_rows;

  vcr_ptr_table #(
    .POOL (POOL)
  ) u_ptr_table (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .alloc_valid           (req_valid & req_ckpt),
    .alloc_thread          (req_thread),
    .alloc_slot            (req_slot),
    .alloc_dirty           (ckpt_dirty),
    .alloc_prev_valid      (alloc_prev_valid),
    .alloc_prev            (alloc_prev),
    .alloc_written         (alloc_written),
    .alloc_rows            (alloc_rows),
    .row_spare             (row_spare),
    .release_valid         (release_valid),
    .release_slot          (release_slot),
    .release_younger_valid (release_younger_valid),
    .release_younger       (release_younger),
    .pop_valid             (walk_pop),
    .pop_slot              (walk_row),
    .pop_older             (pop_older),
    .restore_req           (restore_req),
    .restore_slot          (br_ckpt_q),
    .restore_rows_valid    (restore_rows_valid),
    .restore_rows_thread   (restore_rows_thread),
    .restore_rows          (restore_rows)
  );

  // map macros
  logic         read_capture;
  logic [383:0] read_map;

  vcr_map_store u_map_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (req_valid & req_ckpt),
    .write_thread (req_thread),
    .write_slices (alloc_written),
    .write_rows   (alloc_rows),
    .map_0        (map_0),
    .map_1        (map_1),
    .read_valid   (restore_rows_valid),
    .read_rows    (restore_rows),
    .read_capture (read_capture),
    .read_map     (read_map)
  );

  // epoch macros and accumulators
  vcr_epoch_store #(
    .POOL (POOL)
  ) u_epoch_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_thread     (req_thread),
    .req_ckpt       (req_ckpt),
    .req_vec_valid  (req_vec_valid),
    .req_vec_id     (req_vec_id),
    .req_pred_valid (req_pred_valid),
    .req_pred_id    (req_pred_id),
    .req_cfg_valid  (req_cfg_valid),
    .req_cfg_id     (req_cfg_id),
    .epoch_write    (alloc_prev_kept),
    .epoch_row      (alloc_prev),
    .release_last   (release_last),
    .walk_valid     (walk_valid),
    .walk_thread    (walk_thread),
    .walk_acc       (walk_acc),
    .walk_row       (walk_row),
    .merge_valid    (merge_valid),
    .merge_thread   (merge_thread),
    .merge_set      (merge_set)
  );

  // recovery sequencing
  logic restore_valid;
  logic restore_thread;

  vcr_recovery u_recovery (
    .clk                 (clk),
    .rst                 (rst),
    .br_valid            (br_valid_q),
    .br_thread           (br_thread_q),
    .br_ckpt             (br_ckpt_q),
    .br_mispredict       (br_mispredict_q),
    .mispredict_legal    (mispredict_legal),
    .tail                (tail),
    .stall               (stall),
    .recovering          (recovering),
    .restore_req         (restore_req),
    .restore_rows_valid  (restore_rows_valid),
    .restore_rows_thread (restore_rows_thread),
    .read_capture        (read_capture),
    .restore_valid       (restore_valid),
    .restore_thread      (restore_thread),
    .walk_valid          (walk_valid),
    .walk_thread         (walk_thread),
    .walk_acc            (walk_acc),
    .walk_pop            (walk_pop),
    .walk_row            (walk_row)
  );

  // restore output registers, north edge
  vcr_restore_if u_restore_if (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .capture_valid  (restore_valid),
    .capture_thread (restore_thread),
    .capture_map    (read_map),
    .rs_valid       (rs_valid),
    .rs_thread      (rs_thread),
    .rs_map         (rs_map)
  );

  // control and status registers
  vcr_csr #(
    .POOL (POOL)
  ) u_csr (
    .aclk             (aclk),
    .arst             (arst),
    .clk              (clk),
    .rst              (rst),
    .rst_ahead        (rst_ahead),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .free_vec_count   (free_vec_count),
    .free_pred_count  (free_pred_count),
    .free_cfg_count   (free_cfg_count),
    .live_count_0     (live_count[0]),
    .live_count_1     (live_count[1]),
    .recovering       (stall),
    .event_group      (req_valid),
    .event_checkpoint (req_valid & req_ckpt),
    .event_resolve    (resolve_legal),
    .event_mispredict (mispredict_legal),
    .event_release    ({1'b0, release_valid} + {1'b0, walk_pop}),
    .event_retired    (rob_accepted),
    .error_set        ({err_rob_range, err_rob_cfg, err_rob_pred, err_rob_vec, br_error})
  );

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
