module vcr_shadow_map (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic         req_thread,
  input  logic         req_ckpt,
  input  logic [5:0]   req_vec_valid,
  input  logic [29:0]  req_vec_arch,
  input  logic [47:0]  req_vec_id,
  input  logic [1:0]   req_pred_valid,
  input  logic [7:0]   req_pred_arch,
  input  logic [13:0]  req_pred_id,
  input  logic         req_cfg_valid,
  input  logic [1:0]   req_cfg_arch,
  input  logic [3:0]   req_cfg_id,

  input  logic         load_valid,
  input  logic         load_thread,
  input  logic [383:0] load_map,

  output logic [383:0] map_0,
  output logic [383:0] map_1,
  output logic [5:0]   ckpt_dirty
);

  logic [1:0][383:0] map_q;
  logic [1:0][5:0]   dirty_q;
  logic [383:0]      group_map;
  logic [5:0]        touched;
  logic [1:0]        map_clk;

  // group applied in destination order, so a later destination wins
  always_comb begin
    group_map = req_thread ? map_q[1] : map_q[0];
    for (int r = 0; r < 32; r++) begin
      for (int i = 0; i < 6; i++) begin
        if (req_vec_valid[i] && req_vec_arch[5*i +: 5] == 5'(r)) begin
          group_map[8*r +: 8] = req_vec_id[8*i +: 8];
        end
      end
    end
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 2; i++) begin
        if (req_pred_valid[i] && req_pred_arch[4*i +: 4] == 4'(r)) begin
          group_map[256 + 7*r +: 7] = req_pred_id[7*i +: 7];
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (req_cfg_valid && req_cfg_arch == 2'(r)) begin
        group_map[368 + 4*r +: 4] = req_cfg_id;
      end
    end
  end

  // slices touched by the group: v0 to v3, then pc0 and pc1
  always_comb begin
    touched = 6'd0;
    for (int i = 0; i < 6; i++) begin
      if (req_vec_valid[i]) begin
        touched[{1'b0, req_vec_arch[5*i+3 +: 2]}] = 1'b1;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (req_pred_valid[i]) begin
        touched[4 + 32'(req_pred_arch[4*i+3])] = 1'b1;
      end
    end
    if (req_cfg_valid) begin
      touched[4 + 32'(req_cfg_arch[1])] = 1'b1;
    end
  end

  assign ckpt_dirty = (req_thread ? dirty_q[1] : dirty_q[0]) | touched;

  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic update;
    logic load;
    logic [383:0] reset_map;

    assign update = req_valid & (req_thread == 1'(t));
    assign load = load_valid & (load_thread == 1'(t));

    vcr_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (rst | update | load),
      .test_enable (scan_en),
      .gated_clk   (map_clk[t])
    );

    always_comb begin
      for (int r = 0; r < 32; r++) begin
        reset_map[8*r +: 8] = 8'(t*32 + r);
      end
      for (int r = 0; r < 16; r++) begin
        reset_map[256 + 7*r +: 7] = 7'(t*16 + r);
      end
      for (int r = 0; r < 4; r++) begin
        reset_map[368 + 4*r +: 4] = 4'(t*4 + r);
      end
    end

    always_ff @(posedge map_clk[t]) begin
      if (rst) begin
        map_q[t] <= reset_map;
        dirty_q[t] <= 6'd0;
      end else if (load) begin
        map_q[t] <= load_map;
        dirty_q[t] <= 6'd0;
      end else begin
        map_q[t] <= group_map;
        dirty_q[t] <= req_ckpt ? 6'd0 : dirty_q[t] | touched;
      end
    end
  end

  assign map_0 = map_q[0];
  assign map_1 = map_q[1];

endmodule
