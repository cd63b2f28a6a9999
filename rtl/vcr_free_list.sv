module vcr_free_list (
  input  logic         clk,
  input  logic         rst,
  input  logic         take_valid,
  input  logic         take_thread,
  input  logic [2:0]   vec_take,
  input  logic [1:0]   pred_take,
  input  logic         cfg_take,
  output logic [47:0]  vec_offer,
  output logic [5:0]   vec_offer_valid,
  output logic [13:0]  pred_offer,
  output logic [1:0]   pred_offer_valid,
  output logic [3:0]   cfg_offer,
  output logic [1:0]   cfg_offer_valid,
  input  logic         rel_valid,
  input  logic         rel_thread,
  input  logic [5:0]   rel_vec_valid,
  input  logic [47:0]  rel_vec_id,
  input  logic [1:0]   rel_pred_valid,
  input  logic [13:0]  rel_pred_id,
  input  logic         rel_cfg_valid,
  input  logic [3:0]   rel_cfg_id,
  input  logic         merge_valid,
  input  logic         merge_thread,
  input  logic [367:0] merge_set,
  output logic [8:0]   free_vec_count,
  output logic [6:0]   free_pred_count,
  output logic [4:0]   free_cfg_count,
  output logic [3:0]   rel_accepted_count,
  output logic         err_rob_vec,
  output logic         err_rob_pred,
  output logic         err_rob_cfg,
  output logic         err_rob_range
);

  // take count as a one-hot select
  logic [6:0] vec_select;
  logic [2:0] pred_select;
  logic [1:0] cfg_select;

  for (genvar k = 0; k <= 6; k++) begin : g_vec_select
    assign vec_select[k] = take_valid ? vec_take == 3'(k) : k == 0;
  end

  for (genvar k = 0; k <= 2; k++) begin : g_pred_select
    assign pred_select[k] = take_valid ? pred_take == 2'(k) : k == 0;
  end

  assign cfg_select[1] = take_valid && cfg_take;
  assign cfg_select[0] = !cfg_select[1];

  // vector, predicate and configuration lists
  logic [5:0] vec_valid_raw;
  logic [1:0] pred_valid_raw;
  logic       cfg_valid_raw;
  logic [5:0] vec_accept;
  logic [1:0] pred_accept;
  logic       cfg_accept;
  logic       vec_drop;
  logic       pred_drop;
  logic       cfg_drop;
  logic       vec_range;
  logic       pred_range;
  logic       cfg_range;

  vcr_free_class #(
    .BANKS(8),
    .ENTRIES(32),
    .OFFERS(6),
    .RELEASES(6),
    .FIRST_FREE(8),
    .ID_BITS(8),
    .COUNT_BITS(9)
  ) u_vec (
    .clk(clk),
    .rst(rst),
    .take_select(vec_select),
    .offer(vec_offer),
    .offer_valid(vec_valid_raw),
    .release_valid(rel_vec_valid & {6{rel_valid}}),
    .release_id(rel_vec_id),
    .merge_valid(merge_valid),
    .merge_set(merge_set[255:0]),
    .release_accept(vec_accept),
    .release_drop(vec_drop),
    .release_range(vec_range),
    .free_count(free_vec_count)
  );

  vcr_free_class #(
    .BANKS(4),
    .ENTRIES(24),
    .OFFERS(2),
    .RELEASES(2),
    .FIRST_FREE(8),
    .ID_BITS(7),
    .COUNT_BITS(7)
  ) u_pred (
    .clk(clk),
    .rst(rst),
    .take_select(pred_select),
    .offer(pred_offer),
    .offer_valid(pred_valid_raw),
    .release_valid(rel_pred_valid & {2{rel_valid}}),
    .release_id(rel_pred_id),
    .merge_valid(merge_valid),
    .merge_set(merge_set[351:256]),
    .release_accept(pred_accept),
    .release_drop(pred_drop),
    .release_range(pred_range),
    .free_count(free_pred_count)
  );

  vcr_free_class #(
    .BANKS(2),
    .ENTRIES(8),
    .OFFERS(1),
    .RELEASES(1),
    .FIRST_FREE(4),
    .ID_BITS(4),
    .COUNT_BITS(5)
  ) u_cfg (
    .clk(clk),
    .rst(rst),
    .take_select(cfg_select),
    .offer(cfg_offer),
    .offer_valid(cfg_valid_raw),
    .release_valid(rel_cfg_valid && rel_valid),
    .release_id(rel_cfg_id),
    .merge_valid(merge_valid),
    .merge_set(merge_set[367:352]),
    .release_accept(cfg_accept),
    .release_drop(cfg_drop),
    .release_range(cfg_range),
    .free_count(free_cfg_count)
  );

  // configuration registers held beyond the architectural four
  logic [2:0] cfg_held_q [2];
  logic [1:0] cfg_room_q;
  logic [4:0] merge_cfg_ones;

  always_comb begin
    merge_cfg_ones = '0;
    for (int i = 352; i < 368; i++) begin
      merge_cfg_ones = merge_cfg_ones + 5'(merge_set[i]);
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_reserve
    logic [4:0] decrease;
    logic [2:0] remaining;
    logic       grant;

    always_comb begin
      decrease = '0;
      if (merge_valid && merge_thread == 1'(t)) begin
        decrease = merge_cfg_ones;
      end
      if (cfg_accept && rel_thread == 1'(t)) begin
        decrease = decrease + 5'd1;
      end
    end

    // saturates at zero so that an illegal release cannot wrap the count
    assign remaining = {2'b00, cfg_held_q[t]} > decrease ? 3'(cfg_held_q[t] - decrease[2:0]) : 3'd0;
    assign grant = take_valid && cfg_take && take_thread == 1'(t);

    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_held_q[t] <= 3'd0;
        cfg_room_q[t] <= 1'b1;
      end else begin
        cfg_held_q[t] <= remaining + 3'(grant);
        cfg_room_q[t] <= grant ? remaining < 3'd5 : remaining < 3'd6;
      end
    end
  end

  // offers are withheld while the reset lasts
  assign vec_offer_valid = vec_valid_raw & {6{!rst}};
  assign pred_offer_valid = pred_valid_raw & {2{!rst}};
  assign cfg_offer_valid = cfg_room_q & {2{cfg_valid_raw && !rst}};

  // release events of this cycle
  always_comb begin
    rel_accepted_count = 4'(cfg_accept);
    for (int i = 0; i < 6; i++) begin
      rel_accepted_count = rel_accepted_count + 4'(vec_accept[i]);
    end
    for (int i = 0; i < 2; i++) begin
      rel_accepted_count = rel_accepted_count + 4'(pred_accept[i]);
    end
  end

  assign err_rob_vec = vec_drop;
  assign err_rob_pred = pred_drop;
  assign err_rob_cfg = cfg_drop;
  assign err_rob_range = vec_range || pred_range || cfg_range;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) take_valid |-> vec_take <= 3'd6);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) take_valid && cfg_take |-> cfg_offer_valid[take_thread]);

endmodule
