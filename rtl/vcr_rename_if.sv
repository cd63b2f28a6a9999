module vcr_rename_if (
  input  logic        clk,
  input  logic        rst,

  input  logic        rn_valid,
  input  logic        rn_thread,
  input  logic        rn_ckpt,
  input  logic [5:0]  rn_vec_valid,
  input  logic [29:0] rn_vec_arch,
  input  logic [1:0]  rn_pred_valid,
  input  logic [7:0]  rn_pred_arch,
  input  logic        rn_cfg_valid,
  input  logic [1:0]  rn_cfg_arch,
  output logic [1:0]  rn_ready,

  input  logic [47:0] vec_offer,
  input  logic [5:0]  vec_offer_valid,
  input  logic [13:0] pred_offer,
  input  logic [1:0]  pred_offer_valid,
  input  logic [3:0]  cfg_offer,
  input  logic [1:0]  cfg_offer_valid,
  input  logic [6:0]  slot_offer,
  input  logic [1:0]  slot_offer_valid,
  input  logic [1:0]  stall,

  output logic        take_valid,
  output logic        take_thread,
  output logic [2:0]  vec_take,
  output logic [1:0]  pred_take,
  output logic        cfg_take,
  output logic        slot_take,

  output logic        req_valid,
  output logic        req_thread,
  output logic        req_ckpt,
  output logic [6:0]  req_slot,
  output logic [5:0]  req_vec_valid,
  output logic [29:0] req_vec_arch,
  output logic [47:0] req_vec_id,
  output logic [1:0]  req_pred_valid,
  output logic [7:0]  req_pred_arch,
  output logic [13:0] req_pred_id,
  output logic        req_cfg_valid,
  output logic [1:0]  req_cfg_arch,
  output logic [3:0]  req_cfg_id
);

  logic [2:0] vec_count;
  logic       vec_cover;
  logic       pred_cover;
  logic       class_cover;
  logic [1:0] group_cover;
  logic [1:0] ready_base;

  logic        req_valid_q;
  logic        req_thread_q;
  logic        req_ckpt_q;
  logic [5:0]  req_vec_valid_q;
  logic [29:0] req_vec_arch_q;
  logic [1:0]  req_pred_valid_q;
  logic [7:0]  req_pred_arch_q;
  logic        req_cfg_valid_q;
  logic [1:0]  req_cfg_arch_q;
  logic [47:0] vec_offer_q;
  logic [13:0] pred_offer_q;
  logic [3:0]  cfg_offer_q;
  logic [6:0]  slot_offer_q;

  // vector destinations taken
  always_comb begin
    vec_count = 3'd0;
    for (int i = 0; i < 6; i++) begin
      vec_count = vec_count + {2'b00, rn_vec_valid[i]};
    end
  end

  // rn_ready is a port-to-port path of under 200 ps, so coverage is checked
  // by position: every present destination i needs offer i valid. Offers are
  // thermometer coded, so a packed group is covered exactly when it fits.
  assign vec_cover = ~|(rn_vec_valid & ~vec_offer_valid);
  assign pred_cover = ~|(rn_pred_valid & ~pred_offer_valid);
  assign class_cover = vec_cover & pred_cover;

  // ready_base comes from registers only, to keep the port-to-port path short
  assign ready_base = ~stall & {2{~rst}};

  for (genvar t = 0; t < 2; t++) begin : g_ready
    assign group_cover[t] = class_cover & (~rn_cfg_valid | cfg_offer_valid[t]) & (~rn_ckpt | slot_offer_valid[t]);
    assign rn_ready[t] = ready_base[t] & (~rn_valid | (rn_thread != 1'(t)) | group_cover[t]);
  end

  assign take_valid = rn_valid & (rn_thread ? ready_base[1] & group_cover[1] : ready_base[0] & group_cover[0]);
  assign take_thread = rn_thread;
  assign vec_take = take_valid ? vec_count : 3'd0;
  assign pred_take = take_valid ? {1'b0, rn_pred_valid[0]} + {1'b0, rn_pred_valid[1]} : 2'd0;
  assign cfg_take = take_valid & rn_cfg_valid;
  assign slot_take = take_valid & rn_ckpt;

  // request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_thread_q <= rn_thread;
    req_ckpt_q <= rn_ckpt;
    req_vec_valid_q <= rn_vec_valid;
    req_vec_arch_q <= rn_vec_arch;
    req_pred_valid_q <= rn_pred_valid;
    req_pred_arch_q <= rn_pred_arch;
    req_cfg_valid_q <= rn_cfg_valid;
    req_cfg_arch_q <= rn_cfg_arch;
    vec_offer_q <= vec_offer;
    pred_offer_q <= pred_offer;
    cfg_offer_q <= cfg_offer;
    slot_offer_q <= slot_offer;
  end

  // the n-th present destination of a class takes offer n
  always_comb begin
    logic [2:0] rank;
    for (int i = 0; i < 6; i++) begin
      rank = 3'd0;
      for (int j = 0; j < i; j++) begin
        rank = rank + {2'b00, req_vec_valid_q[j]};
      end
      req_vec_id[8*i +: 8] = vec_offer_q[8*rank +: 8];
    end
  end

  assign req_pred_id[6:0] = pred_offer_q[6:0];
  assign req_pred_id[13:7] = req_pred_valid_q[0] ? pred_offer_q[13:7] : pred_offer_q[6:0];
  assign req_cfg_id = cfg_offer_q;

  assign req_valid = req_valid_q;
  assign req_thread = req_thread_q;
  assign req_ckpt = req_ckpt_q;
  assign req_slot = slot_offer_q;
  assign req_vec_valid = req_vec_valid_q;
  assign req_vec_arch = req_vec_arch_q;
  assign req_pred_valid = req_pred_valid_q;
  assign req_pred_arch = req_pred_arch_q;
  assign req_cfg_valid = req_cfg_valid_q;
  assign req_cfg_arch = req_cfg_arch_q;

endmodule
