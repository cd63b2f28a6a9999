`timescale 1ns / 1ps

module vcr_tb;
  import vcr_model_pkg::*;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONFIG = 12'h004;
  localparam bit [11:0] ADDR_FREE = 12'h010;
  localparam bit [11:0] ADDR_LIVE = 12'h014;
  localparam bit [11:0] ADDR_STATUS = 12'h018;
  localparam bit [11:0] ADDR_ERROR = 12'h020;
  localparam bit [11:0] ADDR_GROUPS = 12'h040;
  localparam bit [11:0] ADDR_CHECKPOINTS = 12'h044;
  localparam bit [11:0] ADDR_RESOLVES = 12'h048;
  localparam bit [11:0] ADDR_MISPREDICTS = 12'h04c;
  localparam bit [11:0] ADDR_RELEASES = 12'h050;
  localparam bit [11:0] ADDR_RETIRED = 12'h054;

  localparam int MODE_OFF = 0;
  localparam int MODE_ALTERNATE = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_SINGLE = 3;
  localparam int MODE_PATTERN = 4;

  // clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  real period_ns;
  real high_ns;
  real low_ns;
  event drive_event;
  event sample_event;
  event cycle_event;
  event aclk_drive_event;
  event aclk_sample_event;

  // ports
  port_in_t drive;
  port_out_t seen;
  port_out_t last_seen;
  logic [1:0] rn_ready;
  logic [47:0] rn_vec_offer;
  logic [5:0] rn_vec_offer_valid;
  logic [13:0] rn_pred_offer;
  logic [1:0] rn_pred_offer_valid;
  logic [3:0] rn_cfg_offer;
  logic [1:0] rn_cfg_offer_valid;
  logic [6:0] rn_slot_offer;
  logic [1:0] rn_slot_offer_valid;
  logic rs_valid;
  logic rs_thread;
  logic [383:0] rs_map;
  logic br_ready;
  logic rob_ready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  vcr dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .rn_valid(drive.rn_valid),
    .rn_thread(drive.rn_thread),
    .rn_ckpt(drive.rn_ckpt),
    .rn_vec_valid(drive.rn_vec_valid),
    .rn_vec_arch(drive.rn_vec_arch),
    .rn_pred_valid(drive.rn_pred_valid),
    .rn_pred_arch(drive.rn_pred_arch),
    .rn_cfg_valid(drive.rn_cfg_valid),
    .rn_cfg_arch(drive.rn_cfg_arch),
    .rn_ready(rn_ready),
    .rn_vec_offer(rn_vec_offer),
    .rn_vec_offer_valid(rn_vec_offer_valid),
    .rn_pred_offer(rn_pred_offer),
    .rn_pred_offer_valid(rn_pred_offer_valid),
    .rn_cfg_offer(rn_cfg_offer),
    .rn_cfg_offer_valid(rn_cfg_offer_valid),
    .rn_slot_offer(rn_slot_offer),
    .rn_slot_offer_valid(rn_slot_offer_valid),
    .rs_valid(rs_valid),
    .rs_thread(rs_thread),
    .rs_map(rs_map),
    .br_valid(drive.br_valid),
    .br_thread(drive.br_thread),
    .br_ckpt(drive.br_ckpt),
    .br_mispredict(drive.br_mispredict),
    .br_ready(br_ready),
    .rob_valid(drive.rob_valid),
    .rob_thread(drive.rob_thread),
    .rob_vec_valid(drive.rob_vec_valid),
    .rob_vec_id(drive.rob_vec_id),
    .rob_pred_valid(drive.rob_pred_valid),
    .rob_pred_id(drive.rob_pred_id),
    .rob_cfg_valid(drive.rob_cfg_valid),
    .rob_cfg_id(drive.rob_cfg_id),
    .rob_ready(rob_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  vcr_model model;
  string test_name;
  int seed = 0;
  int bench_errors = 0;
  int pool = 0;

  // traffic knobs
  int rn_mode = 0;
  bit [1:0] rn_threads = 0;
  int rn_vec_count = 0;
  int rn_pred_count = 0;
  bit rn_ckpt_all = 0;
  int rn_cfg_every = 0;
  int rn_random_fit = 0;
  int rn_idle_per_mille = 0;
  bit br_enable = 0;
  bit [1:0] br_threads = 0;
  int br_delay_min = 0;
  int br_delay_max = 0;
  int mispredict_every = 0;
  int mispredict_per_mille = 0;
  bit rob_enable = 0;
  bit [1:0] rob_threads = 0;
  int rob_delay_min = 0;
  int rob_delay_max = 0;
  int illegal_per_mille = 0;
  int dirty_per_mille = 450;
  bit [5:0] dirty_mask = 6'h3f;

  // one-shot requests of the directed tests
  bit hook_resolve_offered = 0;
  bit hook_thread = 0;
  int hook_release_offered = 0;
  bit hook_first_cycle = 0;
  event first_cycle_event;
  port_in_t forced = '0;
  bit force_rn = 0;
  bit force_br = 0;
  bit force_rob = 0;

  int alternate_thread = 0;
  int group_count[2] = '{0, 0};
  int checkpoint_taken = 0;
  int thread_checkpoints[2] = '{0, 0};
  int presented_count[2] = '{0, 0};
  int accepted_count[2] = '{0, 0};
  int rob_last_thread = 0;
  bit [47:0] rob_previous_vec = 0;
  bit [5:0] rob_previous_vec_valid = 0;
  bit [13:0] rob_previous_pred = 0;
  bit [1:0] rob_previous_pred_valid = 0;

  bit core_checks_on = 0;
  bit request_window = 0;
  bit spread_destinations = 0;
  int trace_from = 0;
  int trace_to = 0;
  bit drive_seeded = 0;
  int rst_low_samples = 0;
  int rst_high_samples = 0;
  bit reset_seen = 0;
  logic br_ready_previous = 0;
  int arst_low_samples = 0;
  int arst_high_samples = 0;
  int axi_accepted_in_core_reset = 0;
  int axi_resets = 0;
  int axi_outstanding = 0;
  logic axi_bvalid_previous = 0;
  logic axi_bready_previous = 0;
  logic [1:0] axi_bresp_previous = 0;
  logic axi_rvalid_previous = 0;
  logic axi_rready_previous = 0;
  logic [31:0] axi_rdata_previous = 0;
  logic [1:0] axi_rresp_previous = 0;

  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("ERROR cycle %0d: %s", model.cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  // aclk rises with every other rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1111;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 0;
    aclk = 0;
    forever begin
      #(low_ns - 0.02);
      -> sample_event;
      if (aclk == 1'b0)
        -> aclk_sample_event;
      #(0.02);
      clk = 1;
      aclk = ~aclk;
      #(high_ns);
      clk = 0;
      -> drive_event;
      if (aclk == 1'b1)
        -> aclk_drive_event;
    end
  end

  initial begin
    scan_en = 0;
    scan_in = '0;
  end

  // sample, check and advance the model just before each rising edge
  always @(sample_event) begin
    seen.rn_ready = rn_ready;
    seen.vec_offer = rn_vec_offer;
    seen.vec_offer_valid = rn_vec_offer_valid;
    seen.pred_offer = rn_pred_offer;
    seen.pred_offer_valid = rn_pred_offer_valid;
    seen.cfg_offer = rn_cfg_offer;
    seen.cfg_offer_valid = rn_cfg_offer_valid;
    seen.slot_offer = rn_slot_offer;
    seen.slot_offer_valid = rn_slot_offer_valid;
    seen.rs_valid = rs_valid;
    seen.rs_thread = rs_thread;
    seen.rs_map = rs_map;
    seen.br_ready = br_ready;
    seen.rob_ready = rob_ready;
    check_core_reset();
    if (rst_low_samples >= 5)
      core_checks_on = 1;
    if (core_checks_on) begin
      if (drive.rn_valid === 1'b1)
        presented_count[drive.rn_thread]++;
      if (trace_from > 0 && model.cycle + 1 >= trace_from && model.cycle + 1 <= trace_to)
        $display("trace %0d: rn %b t%0d ck%0d v%b p%b c%b ready %b | offers v%b p%b c%b s%b slot %0d | br %b t%0d s%0d m%b | rob %b t%0d | rs %b t%0d",
                 model.cycle + 1, drive.rn_valid, drive.rn_thread, drive.rn_ckpt, drive.rn_vec_valid, drive.rn_pred_valid,
                 drive.rn_cfg_valid, seen.rn_ready, seen.vec_offer_valid, seen.pred_offer_valid, seen.cfg_offer_valid,
                 seen.slot_offer_valid, seen.slot_offer, drive.br_valid, drive.br_thread, drive.br_ckpt, drive.br_mispredict,
                 drive.rob_valid, drive.rob_thread, seen.rs_valid, seen.rs_thread);
      if (trace_from > 0 && model.cycle + 1 >= trace_from && model.cycle + 1 <= trace_to)
        $display("trace   vector offer 0 p%0d, rob vector %b first p%0d, predicate offer 0 p%0d, rob predicate %b first p%0d",
                 seen.vec_offer[7:0], drive.rob_vec_valid, drive.rob_vec_id[7:0], seen.pred_offer[6:0], drive.rob_pred_valid,
                 drive.rob_pred_id[6:0]);
      if (trace_from > 0 && model.cycle + 1 >= trace_from && model.cycle + 1 <= trace_to)
        $display("trace   cfg offer %0d extra %0d %0d back %0d %0d free %0d %0d %0d rob cfg %b id %0d", seen.cfg_offer,
                 model.cfg_extra[0], model.cfg_extra[1], model.cfg_back[0], model.cfg_back[1], model.free_vec(), model.free_pred(), model.free_cfg(),
                 drive.rob_cfg_valid, drive.rob_cfg_id);
      model.step(drive, seen);
      if (model.accepted) begin
        accepted_count[model.accepted_thread]++;
        note_group(model.last_group);
      end
    end
    last_seen = seen;
    request_window = 1;
    -> cycle_event;
  end

  // br_ready follows the two-flop reset synchronizer and the two stages that delay the reset behind it
  function automatic void check_core_reset();
    if (rst_n === 1'b0) begin
      rst_low_samples++;
      rst_high_samples = 0;
    end else begin
      rst_high_samples++;
      if (rst_high_samples == 1 && rst_low_samples >= 4)
        reset_seen = 1;
      if (rst_high_samples == 1)
        rst_low_samples = 0;
    end
    if (rst_low_samples >= 5 && br_ready !== 1'b0)
      bench_fail($sformatf("br_ready is %b after %0d cycles of rst_n low", br_ready, rst_low_samples));
    if (reset_seen && rst_high_samples >= 5 && br_ready !== 1'b1)
      bench_fail($sformatf("br_ready is %b %0d cycles after rst_n rose", br_ready, rst_high_samples));
    if (reset_seen && rst_high_samples == 1 && br_ready !== 1'b0)
      bench_fail("br_ready high in the cycle in which rst_n rose");
    br_ready_previous = br_ready;
  endfunction

  // branch unit and ROB bookkeeping for a group just accepted
  function automatic void note_group(group_record g);
    int delay;
    g.rob_due = model.cycle + rob_delay_min + $urandom_range(rob_delay_max - rob_delay_min);
    if (g.slot >= 0 && model.slot_owner[g.slot] != null && model.slot_owner[g.slot].seq == g.seq) begin
      checkpoint_record c = model.slot_owner[g.slot];
      checkpoint_taken++;
      thread_checkpoints[g.thread]++;
      delay = br_delay_min + $urandom_range(br_delay_max - br_delay_min);
      c.resolve_due = model.cycle + delay;
      if (mispredict_every > 0)
        c.resolve_mispredict = (thread_checkpoints[g.thread] + g.thread * mispredict_every / 2) % mispredict_every == 0;
      else
        c.resolve_mispredict = $urandom_range(999) < mispredict_per_mille;
    end
  endfunction

  function automatic bit group_retirable(group_record g);
    foreach (model.live[g.thread][k]) begin
      checkpoint_record c = model.live[g.thread][k];
      if (c.seq < g.seq && !c.resolved && !c.mispredicted)
        return 0;
    end
    return 1;
  endfunction

  function automatic int valid_vec_offers();
    return model.leading_ones(rn_vec_offer_valid);
  endfunction

  function automatic int valid_pred_offers();
    return model.leading_ones({4'b0, rn_pred_offer_valid});
  endfunction

  function automatic void fill_group(ref port_in_t d, input bit t, input int nvec, input int npred, input bit cfg, input bit ckpt);
    int positions[$];
    d.rn_valid = 1;
    d.rn_thread = t;
    d.rn_ckpt = ckpt;
    d.rn_vec_valid = 0;
    d.rn_pred_valid = 0;
    for (int k = 0; k < 6; k++)
      positions.push_back(k);
    if (spread_destinations)
      positions.shuffle();
    for (int k = 0; k < nvec && k < 6; k++)
      d.rn_vec_valid[positions[k]] = 1;
    for (int k = 0; k < 6; k++)
      d.rn_vec_arch[5*k +: 5] = 5'($urandom_range(31));
    if (npred == 1)
      d.rn_pred_valid = (spread_destinations && $urandom_range(1)) ? 2'b10 : 2'b01;
    else if (npred >= 2)
      d.rn_pred_valid = 2'b11;
    d.rn_pred_arch = 8'($urandom);
    d.rn_cfg_valid = cfg;
    d.rn_cfg_arch = 2'($urandom_range(3));
  endfunction

  // a group that dirties a chosen set of map slices, fitted to the valid offers
  function automatic void fill_pattern(ref port_in_t d, input bit t);
    bit [5:0] dirty;
    int nvec = 0;
    int npred = 0;
    int vec_room = valid_vec_offers();
    int pred_room = valid_pred_offers();
    case ($urandom_range(15))
      0: dirty = 6'h3f;
      1: dirty = 6'h00;
      default: begin
        for (int k = 0; k < 6; k++)
          dirty[k] = $urandom_range(999) < dirty_per_mille;
      end
    endcase
    dirty &= dirty_mask;
    d.rn_valid = 1;
    d.rn_thread = t;
    d.rn_ckpt = rn_slot_offer_valid[t] === 1'b1;
    d.rn_vec_valid = 0;
    d.rn_pred_valid = 0;
    d.rn_cfg_valid = 0;
    d.rn_vec_arch = 30'($urandom);
    d.rn_pred_arch = 8'($urandom);
    d.rn_cfg_arch = 2'($urandom);
    for (int k = 0; k < 4; k++) begin
      if (dirty[k] && nvec < vec_room) begin
        d.rn_vec_valid[nvec] = 1;
        d.rn_vec_arch[5*nvec +: 5] = 5'(8 * k + $urandom_range(7));
        nvec++;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (!dirty[4 + k])
        continue;
      if (npred < pred_room && ($urandom_range(3) != 0 || d.rn_cfg_valid || rn_cfg_offer_valid[t] !== 1'b1)) begin
        d.rn_pred_valid[npred] = 1;
        d.rn_pred_arch[4*npred +: 4] = 4'(8 * k + $urandom_range(7));
        npred++;
      end else if (!d.rn_cfg_valid && rn_cfg_offer_valid[t] === 1'b1) begin
        d.rn_cfg_valid = 1;
        d.rn_cfg_arch = 2'(2 * k + $urandom_range(1));
      end
    end
    if (!d.rn_ckpt && nvec == 0 && npred == 0 && !d.rn_cfg_valid)
      d.rn_valid = 0;
  endfunction

  function automatic void make_rename(ref port_in_t d, input int cycle);
    int t;
    int nvec;
    int npred;
    bit cfg;
    bit ckpt;
    if (rn_mode == MODE_OFF || rn_threads == 0)
      return;
    if (rn_idle_per_mille > 0 && $urandom_range(999) < rn_idle_per_mille)
      return;
    if (rn_mode == MODE_PATTERN) begin
      t = $urandom_range(1);
      if (!rn_threads[t])
        t ^= 1;
      fill_pattern(d, t);
      return;
    end
    if (rn_mode == MODE_SINGLE) begin
      t = rn_threads[1] && !rn_threads[0];
    end else begin
      t = alternate_thread;
      alternate_thread ^= 1;
      if (!rn_threads[t] || (rn_mode == MODE_ALTERNATE && model.in_recovery(t)))
        t ^= 1;
      if (!rn_threads[t])
        return;
      if (rn_mode == MODE_RANDOM)
        t = (rn_threads == 2'b11) ? $urandom_range(1) : rn_threads[1];
    end
    if (rn_mode == MODE_RANDOM) begin
      nvec = $urandom_range(6);
      npred = $urandom_range(2);
      cfg = $urandom_range(5) == 0;
      ckpt = $urandom_range(2) == 0;
      spread_destinations = $urandom_range(99) >= rn_random_fit;
      if (!spread_destinations) begin
        if (nvec > valid_vec_offers())
          nvec = valid_vec_offers();
        if (npred > valid_pred_offers())
          npred = valid_pred_offers();
        if (rn_cfg_offer_valid[t] !== 1'b1)
          cfg = 0;
        if (rn_slot_offer_valid[t] !== 1'b1)
          ckpt = 0;
      end
    end else begin
      nvec = rn_vec_count;
      npred = rn_pred_count;
      ckpt = rn_ckpt_all;
      cfg = rn_cfg_every > 0 && group_count[t] % rn_cfg_every == 0;
    end
    group_count[t]++;
    fill_group(d, t, nvec, npred, cfg, ckpt);
    spread_destinations = 0;
  endfunction

  function automatic void make_resolution(ref port_in_t d, input int cycle);
    checkpoint_record pick;
    if (!br_enable)
      return;
    for (int t = 0; t < 2; t++) begin
      if (!br_threads[t])
        continue;
      foreach (model.live[t][k]) begin
        checkpoint_record c = model.live[t][k];
        if (!c.resolved && !c.mispredicted && c.resolve_due <= cycle && c.cycle + 4 <= cycle &&
            (pick == null || c.resolve_due < pick.resolve_due))
          pick = c;
      end
    end
    if (pick == null)
      return;
    d.br_valid = 1;
    d.br_thread = pick.thread;
    d.br_ckpt = 7'(pick.slot);
    d.br_mispredict = pick.resolve_mispredict;
  endfunction

  // the ROB retires any due group that no unresolved checkpoint of its thread precedes
  function automatic bit make_release(ref port_in_t d, input int cycle);
    group_record pick;
    int index;
    for (int n = 0; n < 2 && pick == null; n++) begin
      int t = rob_last_thread ^ 1 ^ n;
      int k = 0;
      if (!rob_threads[t])
        continue;
      while (k < model.groups[t].size()) begin
        group_record g = model.groups[t][k];
        if (g.rob_due > cycle || !group_retirable(g)) begin
          k++;
          continue;
        end
        if (g.vec_prev.size() + g.pred_prev.size() + g.cfg_prev.size() == 0) begin
          model.groups[t].delete(k);
          continue;
        end
        pick = g;
        index = k;
        break;
      end
    end
    if (pick == null)
      return 0;
    model.groups[pick.thread].delete(index);
    rob_last_thread = pick.thread;
    d.rob_valid = 1;
    d.rob_thread = pick.thread;
    foreach (pick.vec_prev[k]) begin
      d.rob_vec_valid[k] = 1;
      d.rob_vec_id[8*k +: 8] = 8'(pick.vec_prev[k]);
    end
    foreach (pick.pred_prev[k]) begin
      d.rob_pred_valid[k] = 1;
      d.rob_pred_id[7*k +: 7] = 7'(pick.pred_prev[k]);
    end
    if (pick.cfg_prev.size() > 0) begin
      d.rob_cfg_valid = 1;
      d.rob_cfg_id = 4'(pick.cfg_prev[0]);
    end
    return 1;
  endfunction

  function automatic int pick_unheld(int kind);
    int tries = 0;
    while (tries < 200) begin
      int p;
      tries++;
      if (kind == 0) begin
        p = $urandom_range(255);
        if (!model.held_vec[p] && !model.back_vec[p])
          return p;
      end else if (kind == 1) begin
        p = $urandom_range(95);
        if (!model.held_pred[p] && !model.back_pred[p])
          return p;
      end else begin
        p = $urandom_range(15);
        if (!model.held_cfg[p] && !model.back_cfg[p])
          return p;
      end
    end
    return -1;
  endfunction

  // an illegal branch or ROB request that the block must drop and flag
  function automatic void make_illegal(ref port_in_t d, input int cycle);
    int kind = $urandom_range(7);
    if (kind < 4 && !d.br_valid) begin
      int slot = -1;
      bit t = $urandom_range(1);
      d.br_mispredict = $urandom_range(1);
      case (kind)
        0: begin
          for (int k = 0; k < 20 && slot < 0; k++) begin
            int s = $urandom_range(pool - 1);
            if (model.slot_owner[s] == null)
              slot = s;
          end
          if (pool < 128 && $urandom_range(1))
            slot = pool + $urandom_range(127 - pool);
        end
        1: begin
          t = $urandom_range(1);
          foreach (model.live[t][k])
            if (!model.maybe_released(model.live[t][k].slot))
              slot = model.live[t][k].slot;
          t ^= 1;
        end
        2: begin
          foreach (model.live[t][k]) begin
            checkpoint_record c = model.live[t][k];
            if ((c.resolved || c.mispredicted) && !model.maybe_released(c.slot))
              slot = c.slot;
          end
        end
        default: begin
          foreach (model.live[t][k]) begin
            checkpoint_record c = model.live[t][k];
            if (!c.resolved && !c.mispredicted && c.cycle + 4 > cycle)
              slot = c.slot;
          end
        end
      endcase
      if (slot >= 0) begin
        d.br_valid = 1;
        d.br_thread = t;
        d.br_ckpt = 7'(slot);
      end else begin
        d.br_mispredict = 0;
      end
    end else if (!d.rob_valid) begin
      d.rob_valid = 1;
      d.rob_thread = $urandom_range(1);
      case ($urandom_range(5))
        0: begin
          int p = pick_unheld(0);
          if (p >= 0) begin
            d.rob_vec_valid[$urandom_range(5)] = 1;
            for (int k = 0; k < 6; k++)
              d.rob_vec_id[8*k +: 8] = 8'(p);
          end
        end
        1: begin
          int p = pick_unheld(1);
          if (p >= 0) begin
            d.rob_pred_valid = 2'b01;
            d.rob_pred_id[6:0] = 7'(p);
          end
        end
        2: begin
          int p = pick_unheld(2);
          if (p >= 0) begin
            d.rob_cfg_valid = 1;
            d.rob_cfg_id = 4'(p);
          end
        end
        3: begin
          d.rob_pred_valid = 2'b10;
          d.rob_pred_id[13:7] = 7'(96 + $urandom_range(31));
        end
        4: begin
          d.rob_vec_valid = rob_previous_vec_valid;
          d.rob_vec_id = rob_previous_vec;
          d.rob_pred_valid = rob_previous_pred_valid;
          d.rob_pred_id = rob_previous_pred;
        end
        default: begin
          if (rn_vec_offer_valid[0] === 1'b1) begin
            d.rob_vec_valid[0] = 1;
            d.rob_vec_id[7:0] = rn_vec_offer[7:0];
          end
        end
      endcase
    end
  endfunction

  always @(drive_event) begin
    port_in_t d;
    int cycle;
    bit released;
    cycle = model.cycle + 1;
    request_window = 0;
    if (!drive_seeded) begin
      void'($urandom(seed + 7));
      drive_seeded = 1;
    end
    d = '0;
    make_rename(d, cycle);
    if (force_rn) begin
      d.rn_valid = forced.rn_valid;
      d.rn_thread = forced.rn_thread;
      d.rn_ckpt = forced.rn_ckpt;
      d.rn_vec_valid = forced.rn_vec_valid;
      d.rn_vec_arch = forced.rn_vec_arch;
      d.rn_pred_valid = forced.rn_pred_valid;
      d.rn_pred_arch = forced.rn_pred_arch;
      d.rn_cfg_valid = forced.rn_cfg_valid;
      d.rn_cfg_arch = forced.rn_cfg_arch;
      force_rn = 0;
    end
    make_resolution(d, cycle);
    if (force_br) begin
      d.br_valid = forced.br_valid;
      d.br_thread = forced.br_thread;
      d.br_ckpt = forced.br_ckpt;
      d.br_mispredict = forced.br_mispredict;
      force_br = 0;
    end
    if (hook_resolve_offered && rn_slot_offer_valid !== 2'b00) begin
      d.br_valid = 1;
      d.br_thread = hook_thread;
      d.br_ckpt = rn_slot_offer;
      d.br_mispredict = 0;
      hook_resolve_offered = 0;
    end
    released = 0;
    if (rob_enable)
      released = make_release(d, cycle);
    if (force_rob) begin
      d.rob_valid = forced.rob_valid;
      d.rob_thread = forced.rob_thread;
      d.rob_vec_valid = forced.rob_vec_valid;
      d.rob_vec_id = forced.rob_vec_id;
      d.rob_pred_valid = forced.rob_pred_valid;
      d.rob_pred_id = forced.rob_pred_id;
      d.rob_cfg_valid = forced.rob_cfg_valid;
      d.rob_cfg_id = forced.rob_cfg_id;
      force_rob = 0;
    end
    if (hook_release_offered != 0) begin
      d.rob_valid = 1;
      d.rob_thread = 0;
      if (hook_release_offered == 1) begin
        d.rob_vec_valid[0] = 1;
        d.rob_vec_id[7:0] = rn_vec_offer[7:0];
      end else if (hook_release_offered == 2) begin
        d.rob_pred_valid[0] = 1;
        d.rob_pred_id[6:0] = rn_pred_offer[6:0];
      end else begin
        d.rob_cfg_valid = 1;
        d.rob_cfg_id = rn_cfg_offer;
      end
      hook_release_offered = 0;
    end
    if (hook_first_cycle && br_ready === 1'b1) begin
      int p;
      p = pick_unheld(0);
      d.rn_valid = 1;
      d.rn_thread = 0;
      d.rn_ckpt = 0;
      d.rn_vec_valid = 0;
      d.rn_pred_valid = 0;
      d.rn_cfg_valid = 0;
      d.br_valid = 1;
      d.br_thread = 1;
      d.br_ckpt = 0;
      d.br_mispredict = 0;
      d.rob_valid = 1;
      d.rob_thread = 0;
      d.rob_vec_valid = 6'b000001;
      d.rob_vec_id = 48'(p);
      d.rob_pred_valid = 0;
      d.rob_cfg_valid = 0;
      hook_first_cycle = 0;
      -> first_cycle_event;
    end
    if (illegal_per_mille > 0 && $urandom_range(999) < illegal_per_mille && br_ready === 1'b1)
      make_illegal(d, cycle);
    rob_previous_vec = d.rob_vec_id;
    rob_previous_vec_valid = d.rob_valid ? d.rob_vec_valid : 6'b0;
    rob_previous_pred = d.rob_pred_id;
    rob_previous_pred_valid = d.rob_valid ? d.rob_pred_valid : 2'b0;
    drive = d;
  end

  // AXI4-Lite monitor, sampled just before each rising edge of aclk
  bit axi_reset_done = 0;
  int axi_addresses_accepted = 0;
  bit core_down_previous = 0;
  bit axi_read_busy = 0;
  bit axi_write_busy = 0;

  always @(aclk_sample_event) begin
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;
    bit core_down;
    if (aresetn !== 1'b1) begin
      arst_low_samples++;
      arst_high_samples = 0;
    end else begin
      if (arst_low_samples >= 3)
        axi_reset_done = 1;
      arst_low_samples = 0;
      arst_high_samples++;
    end
    if (arst_low_samples >= 3) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        bench_fail($sformatf("AXI in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                             s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      axi_outstanding = 0;
    end
    core_down = br_ready !== 1'b1 && core_down_previous && model.cycle > 4;
    core_down_previous = br_ready !== 1'b1;
    if (core_down && axi_reset_done && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
      bench_fail($sformatf("AXI ready during the core reset: awready %b wready %b arready %b",
                           s_axi_awready, s_axi_wready, s_axi_arready));
    if (axi_reset_done && arst_high_samples >= 3) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        bench_fail("AXI control output unknown");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}))
        bench_fail("AXI read data unknown");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        bench_fail("AXI write response unknown");
    end
    aw_handshake = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_handshake = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    ar_handshake = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    b_handshake = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    r_handshake = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
    if (axi_reset_done && arst_high_samples >= 2) begin
      if (aw_handshake != w_handshake)
        bench_fail("write address and write data not accepted together");
      if (axi_bvalid_previous === 1'b1 && axi_bready_previous !== 1'b1 &&
          (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_bresp_previous))
        bench_fail("write response dropped or changed before bready");
      if (axi_rvalid_previous === 1'b1 && axi_rready_previous !== 1'b1 &&
          (s_axi_rvalid !== 1'b1 || s_axi_rdata !== axi_rdata_previous || s_axi_rresp !== axi_rresp_previous))
        bench_fail("read data dropped or changed before rready");
      if (b_handshake || r_handshake) begin
        if (axi_outstanding == 0)
          bench_fail("AXI response with no transfer outstanding");
        else
          axi_outstanding--;
      end
      if (b_handshake && s_axi_bresp !== 2'b00)
        bench_fail($sformatf("bresp %b", s_axi_bresp));
      if (r_handshake && s_axi_rresp !== 2'b00)
        bench_fail($sformatf("rresp %b", s_axi_rresp));
      if ((aw_handshake || w_handshake || ar_handshake) && reset_seen && br_ready !== 1'b1) begin
        axi_accepted_in_core_reset++;
        bench_fail($sformatf("AXI %s accepted at an aclk edge that ends a core cycle with br_ready %b",
                             ar_handshake ? "read" : "write", br_ready));
      end
      if (aw_handshake || ar_handshake) begin
        if (axi_outstanding > 0 || (aw_handshake && ar_handshake))
          bench_fail("a second AXI transfer accepted while one is outstanding");
        axi_outstanding += aw_handshake + ar_handshake;
        axi_addresses_accepted++;
      end
    end
    axi_bvalid_previous = s_axi_bvalid;
    axi_bready_previous = s_axi_bready;
    axi_bresp_previous = s_axi_bresp;
    axi_rvalid_previous = s_axi_rvalid;
    axi_rready_previous = s_axi_rready;
    axi_rdata_previous = s_axi_rdata;
    axi_rresp_previous = s_axi_rresp;
  end

  task automatic axi_read_body(input bit [11:0] address, output bit [31:0] data, output bit ok, input int rready_wait);
    int guard;
    int waited;
    ok = 0;
    data = 0;
    while (axi_read_busy)
      @(aclk_drive_event);
    axi_read_busy = 1;
    @(aclk_drive_event);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = rready_wait == 0;
    guard = 0;
    forever begin
      @(aclk_sample_event);
      if (aresetn !== 1'b1) begin
        @(aclk_drive_event);
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        axi_read_busy = 0;
        return;
      end
      if (s_axi_arready === 1'b1)
        break;
      guard++;
      if (guard > 400) begin
        bench_fail($sformatf("arready never rose for a read of %h", address));
        @(aclk_drive_event);
        s_axi_arvalid = 0;
        axi_read_busy = 0;
        return;
      end
    end
    @(aclk_drive_event);
    s_axi_arvalid = 0;
    waited = 0;
    guard = 0;
    forever begin
      @(aclk_sample_event);
      if (aresetn !== 1'b1) begin
        @(aclk_drive_event);
        s_axi_rready = 0;
        axi_read_busy = 0;
        return;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        data = s_axi_rdata;
        ok = 1;
        break;
      end
      if (s_axi_rvalid === 1'b1)
        waited++;
      guard++;
      if (guard > 400) begin
        bench_fail($sformatf("no read data for %h", address));
        break;
      end
      @(aclk_drive_event);
      if (waited >= rready_wait)
        s_axi_rready = 1;
    end
    @(aclk_drive_event);
    s_axi_rready = 0;
    axi_read_busy = 0;
  endtask

  task automatic axi_write_body(input bit [11:0] address, input bit [31:0] value, output bit ok,
                                input int bready_wait, input int data_lag, input bit [3:0] strobe);
    int aw_start = data_lag < 0 ? -data_lag : 0;
    int w_start = data_lag > 0 ? data_lag : 0;
    bit aw_done = 0;
    bit w_done = 0;
    int n = 0;
    int waited = 0;
    int guard = 0;
    ok = 0;
    while (axi_write_busy)
      @(aclk_drive_event);
    axi_write_busy = 1;
    @(aclk_drive_event);
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = strobe;
    s_axi_bready = bready_wait == 0;
    forever begin
      s_axi_awvalid = !aw_done && n >= aw_start;
      s_axi_wvalid = !w_done && n >= w_start;
      @(aclk_sample_event);
      if (aresetn !== 1'b1) begin
        @(aclk_drive_event);
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        axi_write_busy = 0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1;
      if (aw_done && w_done)
        break;
      guard++;
      if (guard > 400) begin
        bench_fail($sformatf("write of %h never accepted", address));
        @(aclk_drive_event);
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        axi_write_busy = 0;
        return;
      end
      @(aclk_drive_event);
      n++;
    end
    @(aclk_drive_event);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    guard = 0;
    forever begin
      @(aclk_sample_event);
      if (aresetn !== 1'b1) begin
        @(aclk_drive_event);
        s_axi_bready = 0;
        axi_write_busy = 0;
        return;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        ok = 1;
        break;
      end
      if (s_axi_bvalid === 1'b1)
        waited++;
      guard++;
      if (guard > 400) begin
        bench_fail($sformatf("no write response for %h", address));
        break;
      end
      @(aclk_drive_event);
      if (waited >= bready_wait)
        s_axi_bready = 1;
    end
    @(aclk_drive_event);
    s_axi_bready = 0;
    axi_write_busy = 0;
  endtask

  // one AXI master process per channel, so that the transfer sequences are not copied into every caller
  bit [11:0] read_request_address = 0;
  int read_request_wait = 0;
  bit read_request_pending = 0;
  bit read_lock = 0;
  bit [31:0] read_response_data = 0;
  bit read_response_ok = 0;
  bit [11:0] write_request_address = 0;
  bit [31:0] write_request_data = 0;
  int write_request_wait = 0;
  int write_request_lag = 0;
  bit [3:0] write_request_strobe = 0;
  bit write_request_pending = 0;
  bit write_lock = 0;
  bit write_response_ok = 0;

  initial begin
    forever begin
      wait (read_request_pending);
      axi_read_body(read_request_address, read_response_data, read_response_ok, read_request_wait);
      read_request_pending = 0;
    end
  end

  initial begin
    forever begin
      wait (write_request_pending);
      axi_write_body(write_request_address, write_request_data, write_response_ok, write_request_wait,
                     write_request_lag, write_request_strobe);
      write_request_pending = 0;
    end
  end

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit ok, input int rready_wait = 0);
    while (read_lock)
      @(aclk_drive_event);
    read_lock = 1;
    read_request_address = address;
    read_request_wait = rready_wait;
    read_request_pending = 1;
    wait (!read_request_pending);
    data = read_response_data;
    ok = read_response_ok;
    read_lock = 0;
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] value, output bit ok,
                           input int bready_wait = 0, input int data_lag = 0, input bit [3:0] strobe = 4'hf);
    while (write_lock)
      @(aclk_drive_event);
    write_lock = 1;
    write_request_address = address;
    write_request_data = value;
    write_request_wait = bready_wait;
    write_request_lag = data_lag;
    write_request_strobe = strobe;
    write_request_pending = 1;
    wait (!write_request_pending);
    ok = write_response_ok;
    write_lock = 0;
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] value);
    bit ok;
    axi_read(address, value, ok);
    if (!ok)
      bench_fail($sformatf("read of %h got no response", address));
  endtask

  task automatic write_reg(input bit [11:0] address, input bit [31:0] value);
    bit ok;
    axi_write(address, value, ok);
    if (!ok)
      bench_fail($sformatf("write of %h got no response", address));
  endtask

  task automatic expect_reg(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    read_reg(address, value);
    if (value !== expected)
      bench_fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic cycles(input int n);
    repeat (n) @(cycle_event);
  endtask

  // generators
  task automatic traffic_off();
    rn_mode = MODE_OFF;
    br_enable = 0;
    rob_enable = 0;
    illegal_per_mille = 0;
  endtask

  task automatic traffic_workload();
    rn_mode = MODE_ALTERNATE;
    rn_threads = 2'b11;
    rn_vec_count = 6;
    rn_pred_count = 2;
    rn_ckpt_all = 1;
    rn_cfg_every = 8;
    rn_idle_per_mille = 0;
    br_enable = 1;
    br_threads = 2'b11;
    br_delay_min = 16;
    br_delay_max = 16;
    mispredict_every = 0;
    mispredict_per_mille = 0;
    rob_enable = 1;
    rob_threads = 2'b11;
    rob_delay_min = 20;
    rob_delay_max = 20;
    illegal_per_mille = 0;
  endtask

  task automatic traffic_random(input int mispredicts, input int illegal);
    rn_mode = MODE_RANDOM;
    rn_threads = 2'b11;
    rn_random_fit = 75;
    rn_idle_per_mille = 100;
    br_enable = 1;
    br_threads = 2'b11;
    br_delay_min = 4;
    br_delay_max = 30;
    mispredict_every = 0;
    mispredict_per_mille = mispredicts;
    rob_enable = 1;
    rob_threads = 2'b11;
    rob_delay_min = 3;
    rob_delay_max = 30;
    illegal_per_mille = illegal;
  endtask

  // reads every status register once the block has been idle and compares with the model
  task automatic check_registers(input string label);
    bit [31:0] value;
    bit [31:0] expected;
    expected = {3'b0, 5'(model.free_cfg()), 1'b0, 7'(model.free_pred()), 7'b0, 9'(model.free_vec())};
    expect_reg(ADDR_FREE, expected, {label, ": FREE"});
    expect_reg(ADDR_LIVE, {8'b0, 8'(model.live[1].size()), 8'b0, 8'(model.live[0].size())}, {label, ": LIVE"});
    expect_reg(ADDR_STATUS, 0, {label, ": STATUS"});
    expect_reg(ADDR_GROUPS, model.count_groups, {label, ": GROUPS"});
    expect_reg(ADDR_CHECKPOINTS, model.count_checkpoints, {label, ": CHECKPOINTS"});
    expect_reg(ADDR_RESOLVES, model.count_resolves, {label, ": RESOLVES"});
    expect_reg(ADDR_MISPREDICTS, model.count_mispredicts, {label, ": MISPREDICTS"});
    expect_reg(ADDR_RELEASES, model.count_releases, {label, ": RELEASES"});
    expect_reg(ADDR_RETIRED, model.count_retired, {label, ": RETIRED"});
    check_errors(label);
  endtask

  task automatic check_errors(input string label);
    bit [31:0] value;
    read_reg(ADDR_ERROR, value);
    if (value[31:9] != 0 || (value[8:0] & model.error_must) != model.error_must ||
        (value[8:0] & ~(model.error_must | model.error_may)) != 0)
      bench_fail($sformatf("%s: ERROR reads %h, expected %h with %h allowed", label, value, model.error_must, model.error_may));
    model.error_cleared(9'h1ff);
    if (value != 0) begin
      write_reg(ADDR_ERROR, value);
      expect_reg(ADDR_ERROR, 0, {label, ": ERROR after its clear"});
    end
  endtask

  function automatic void check_idle_offers(string label);
    int vec = model.leading_ones(last_seen.vec_offer_valid);
    int pred = model.leading_ones({4'b0, last_seen.pred_offer_valid});
    int want_vec = model.free_vec() < 6 ? model.free_vec() : 6;
    int want_pred = model.free_pred() < 2 ? model.free_pred() : 2;
    if (vec != want_vec || pred != want_pred)
      bench_fail($sformatf("%s: idle with %0d vector and %0d predicate registers free, %0d and %0d offered",
                           label, model.free_vec(), model.free_pred(), vec, pred));
    for (int t = 0; t < 2; t++) begin
      bit want_cfg = model.free_cfg() > 0 && model.cfg_extra[t] < CFG_RESERVE_LIMIT;
      bit want_slot = model.live_total() < pool && model.live[t].size() < pool - 8;
      if (last_seen.cfg_offer_valid[t] !== want_cfg)
        bench_fail($sformatf("%s: configuration offer valid for thread %0d is %b, expected %b (%0d free, %0d held beyond its own)",
                             label, t, last_seen.cfg_offer_valid[t], want_cfg, model.free_cfg(), model.cfg_extra[t]));
      if (last_seen.slot_offer_valid[t] !== want_slot)
        bench_fail($sformatf("%s: slot offer valid for thread %0d is %b, expected %b (%0d and %0d live)",
                             label, t, last_seen.slot_offer_valid[t], want_slot, model.live[0].size(), model.live[1].size()));
    end
  endfunction

  // stop traffic, let walks and releases finish, then compare everything
  task automatic quiet_check_body(input string label);
    int saved_rn = rn_mode;
    bit saved_br = br_enable;
    bit saved_rob = rob_enable;
    int saved_illegal = illegal_per_mille;
    int guard = 0;
    traffic_off();
    cycles(2);
    while ((model.recovery_state[0] != 0 || model.recovery_state[1] != 0) && guard < 2 * pool + 60) begin
      cycles(1);
      guard++;
    end
    cycles(12 + model.releasable_count(0) + model.releasable_count(1));
    model.settle();
    if (trace_from < 0)
      $display("quiet %s at %0d: live %0d %0d groups %0d %0d free %0d %0d %0d rob %0d restores %0d", label, model.cycle,
               model.live[0].size(), model.live[1].size(), model.groups[0].size(), model.groups[1].size(), model.free_vec(),
               model.free_pred(), model.free_cfg(), rob_enable, model.restore_count);
    check_idle_offers(label);
    check_registers(label);
    rn_mode = saved_rn;
    br_enable = saved_br;
    rob_enable = saved_rob;
    illegal_per_mille = saved_illegal;
  endtask

  string quiet_label;
  bit quiet_pending = 0;

  initial begin
    forever begin
      wait (quiet_pending);
      quiet_check_body(quiet_label);
      quiet_pending = 0;
    end
  end

  task automatic quiet_check(input string label);
    quiet_label = label;
    quiet_pending = 1;
    wait (!quiet_pending);
  endtask

  // directed requests
  // a one-shot request must be set between a sample and the next drive
  task automatic align();
    if (!request_window)
      @(cycle_event);
  endtask

  task automatic arm_group(input bit t, input int nvec, input int npred, input bit cfg, input bit ckpt);
    align();
    fill_group(forced, t, nvec, npred, cfg, ckpt);
    force_rn = 1;
  endtask

  task automatic arm_resolution(input bit t, input int slot, input bit mispredict);
    align();
    forced.br_valid = 1;
    forced.br_thread = t;
    forced.br_ckpt = 7'(slot);
    forced.br_mispredict = mispredict;
    force_br = 1;
  endtask

  task automatic send_group(input bit t, input int nvec, input int npred, input bit cfg, input bit ckpt,
                            output group_record g);
    g = null;
    for (int k = 0; k < 40; k++) begin
      arm_group(t, nvec, npred, cfg, ckpt);
      cycles(1);
      if (model.accepted && model.accepted_thread == t) begin
        g = model.last_group;
        return;
      end
    end
    bench_fail($sformatf("a group of thread %0d (%0d vector, %0d predicate, cfg %0d, ckpt %0d) was never accepted",
                         t, nvec, npred, cfg, ckpt));
  endtask

  task automatic send_resolution(input bit t, input int slot, input bit mispredict);
    arm_resolution(t, slot, mispredict);
    cycles(1);
  endtask

  task automatic wait_recovery(input bit t);
    int guard = 0;
    while (model.recovery_state[t] != 0 && guard < 2 * pool + 60) begin
      cycles(1);
      guard++;
    end
  endtask

  task automatic expect_flags(input string label, input bit [8:0] flags);
    cycles(6);
    if (model.error_must != flags)
      bench_fail($sformatf("%s: the model expects flags %b, the case meant %b", label, model.error_must, flags));
    check_errors(label);
  endtask

  task automatic release_forced(input bit t, input int vec[$], input int pred[$], input int cfg[$]);
    align();
    forced.rob_valid = 1;
    forced.rob_thread = t;
    forced.rob_vec_valid = 0;
    forced.rob_vec_id = 0;
    forced.rob_pred_valid = 0;
    forced.rob_pred_id = 0;
    forced.rob_cfg_valid = 0;
    forced.rob_cfg_id = 0;
    foreach (vec[k]) begin
      forced.rob_vec_valid[k] = 1;
      forced.rob_vec_id[8*k +: 8] = 8'(vec[k]);
    end
    foreach (pred[k]) begin
      forced.rob_pred_valid[k] = 1;
      forced.rob_pred_id[7*k +: 7] = 7'(pred[k]);
    end
    if (cfg.size() > 0) begin
      forced.rob_cfg_valid = 1;
      forced.rob_cfg_id = 4'(cfg[0]);
    end
    force_rob = 1;
    cycles(1);
  endtask

  task automatic start_up(input int core_cycles, input int axi_cycles);
    bit [31:0] value;
    rst_n = 0;
    aresetn = 0;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    fork
      begin
        repeat (core_cycles) @(drive_event);
        rst_n = 1;
      end
      begin
        repeat (axi_cycles) @(aclk_drive_event);
        aresetn = 1;
      end
    join
    while (br_ready !== 1'b1)
      cycles(1);
    read_reg(ADDR_ID, value);
    if (value !== 32'h56435201)
      bench_fail($sformatf("ID reads %h", value));
    read_reg(ADDR_CONFIG, value);
    pool = value[7:0];
    if (value[31:8] != 0 || pool < 96 || pool > 128) begin
      bench_fail($sformatf("CONFIG reads %h; POOL must be 96 to 128", value));
      pool = 128;
    end
    model.pool = pool;
    $display("POOL %0d", pool);
  endtask

  task automatic finish_test();
    cycles(4);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  // pattern groups until neither thread is offered a slot
  task automatic fill_pool(input bit [1:0] threads);
    int idle = 0;
    rn_mode = MODE_PATTERN;
    rn_threads = threads;
    for (int k = 0; k < 4 * pool && idle < 4; k++) begin
      cycles(1);
      idle = (last_seen.slot_offer_valid & threads) == 0 ? idle + 1 : 0;
    end
    rn_mode = MODE_OFF;
    cycles(4);
    if (trace_from < 0)
      $display("filled at %0d: live %0d %0d", model.cycle, model.live[0].size(), model.live[1].size());
  endtask

  // mispredict every unresolved checkpoint, youngest first and threads interleaved, so that each one is restored
  task automatic restore_descending();
    checkpoint_record order[2][$];
    int saved_rn = rn_mode;
    bit saved_br = br_enable;
    int saved_illegal = illegal_per_mille;
    rn_mode = MODE_OFF;
    br_enable = 0;
    illegal_per_mille = 0;
    cycles(4);
    wait_recovery(0);
    wait_recovery(1);
    for (int t = 0; t < 2; t++)
      for (int k = model.live[t].size() - 1; k >= 0; k--)
        if (!model.live[t][k].resolved && !model.live[t][k].mispredicted)
          order[t].push_back(model.live[t][k]);
    for (int k = 0; k < order[0].size() || k < order[1].size(); k++)
      for (int t = 0; t < 2; t++)
        if (k < order[t].size())
          send_resolution(t, order[t][k].slot, 1);
    wait_recovery(0);
    wait_recovery(1);
    rn_mode = saved_rn;
    br_enable = saved_br;
    illegal_per_mille = saved_illegal;
  endtask

  // full pool, in-order releases that hand rows over, walks in the middle, refills, then every checkpoint restored
  task automatic row_round(input string label, input int dirty, input bit [5:0] mask);
    checkpoint_record oldest[$];
    traffic_off();
    rob_enable = 1;
    rob_threads = 2'b11;
    rob_delay_min = 2;
    rob_delay_max = 6;
    dirty_per_mille = dirty;
    dirty_mask = mask;
    fill_pool(2'b11);
    for (int k = 0; k < 16; k++)
      for (int t = 0; t < 2; t++)
        if (k < model.live[t].size() && !model.live[t][k].resolved && !model.live[t][k].mispredicted)
          oldest.push_back(model.live[t][k]);
    foreach (oldest[k])
      send_resolution(oldest[k].thread, oldest[k].slot, 0);
    fill_pool(2'b11);
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < 2; t++) begin
        int size = model.live[t].size();
        int k = size > 2 ? $urandom_range(size - 2, 1) : 0;
        if (k > 0 && !model.live[t][k].resolved && !model.live[t][k].mispredicted)
          send_resolution(t, model.live[t][k].slot, 1);
      end
      wait_recovery(0);
      wait_recovery(1);
      fill_pool(round == 1 ? 2'b10 : 2'b01);
      fill_pool(2'b11);
    end
    restore_descending();
    dirty_mask = 6'h3f;
    quiet_check(label);
  endtask

  // every checkpoint owns its first vector row, one thread releases all of its own in order while the other
  // keeps its rows, and the freed rows are taken again before everything is restored
  task automatic release_sweep(input string label, input bit thread, input int dirty);
    checkpoint_record order[$];
    traffic_off();
    rob_enable = 1;
    rob_threads = 2'b11;
    rob_delay_min = 2;
    rob_delay_max = 6;
    dirty_per_mille = dirty;
    dirty_mask = 6'h01;
    fill_pool(2'b11);
    foreach (model.live[thread][k])
      if (!model.live[thread][k].resolved && !model.live[thread][k].mispredicted)
        order.push_back(model.live[thread][k]);
    foreach (order[k])
      send_resolution(thread, order[k].slot, 0);
    cycles(8);
    dirty_per_mille = 1000;
    fill_pool(thread ? 2'b10 : 2'b01);
    dirty_mask = 6'h3f;
    dirty_per_mille = 450;
    restore_descending();
    quiet_check(label);
  endtask

  // predicate registers 8 to 15 and configuration registers 2 and 3, the slice of the last map macro
  function automatic bit [63:0] last_slice(bit [383:0] map);
    return {map[383:376], map[367:312]};
  endfunction

  function automatic bit shares_last_slice(bit t, int k);
    return last_slice(model.live[t][k].map) == last_slice(model.live[t][k - 1].map);
  endfunction

  // every slot in turn is squashed while its last slice shares a row with its two older neighbours. New checkpoints
  // that change the slice then take the free rows before everything is restored, so a shared row that the walk
  // frees shows in the restore of the oldest sharer.
  task automatic shared_row_sweep(input string label, input int rounds);
    bit squashed[int];
    group_record g;
    int round;
    traffic_off();
    rob_enable = 1;
    rob_threads = 2'b11;
    rob_delay_min = 2;
    rob_delay_max = 6;
    dirty_mask = 6'h20;
    resolve_all();
    quiet_check({label, " start"});
    for (round = 0; round < rounds && squashed.size() < pool; round++) begin
      bit t = round % 2;
      checkpoint_record picks[$];

      // low slots come back behind two checkpoints of thread t
      for (int k = 0; k < round % 4; k++)
        send_group(!t, 0, 0, 0, 1, g);
      for (int k = 0; k < 2; k++)
        send_group(t, 0, 0, 0, 1, g);
      cycles(4);
      foreach (model.live[!t][k])
        send_resolution(!t, model.live[!t][k].slot, 0);
      cycles(8);

      dirty_per_mille = 300;
      fill_pool(2'b11);
      for (int th = 0; th < 2; th++) begin
        int pick = -1;
        for (int k = 2; k < model.live[th].size(); k++)
          if (shares_last_slice(th, k) && shares_last_slice(th, k - 1) &&
              (pick < 0 || (squashed.exists(model.live[th][pick].slot) && !squashed.exists(model.live[th][k].slot))))
            pick = k;
        if (pick >= 0) begin
          squashed[model.live[th][pick].slot] = 1;
          picks.push_back(model.live[th][pick - 1]);
        end
      end
      foreach (picks[k])
        send_resolution(picks[k].thread, picks[k].slot, 1);
      wait_recovery(0);
      wait_recovery(1);

      dirty_per_mille = 1000;
      fill_pool(2'b11);
      restore_descending();
      cycles(16);
      if (round % 16 == 15)
        quiet_check($sformatf("%s, round %0d", label, round));
    end
    $display("%s: %0d of %0d slots in %0d rounds", label, squashed.size(), pool, round);
    dirty_mask = 6'h3f;
    dirty_per_mille = 450;
    quiet_check(label);
  endtask

  // sustained traffic at a full pool: slots and rows are released in order, reused and restored
  task automatic churn(input string label, input int length, input int dirty, input int mispredicts);
    traffic_off();
    rob_enable = 1;
    rob_threads = 2'b11;
    rob_delay_min = 2;
    rob_delay_max = 8;
    br_enable = 1;
    br_threads = 2'b11;
    br_delay_min = 2 * pool - 80;
    br_delay_max = 2 * pool;
    mispredict_every = 0;
    mispredict_per_mille = mispredicts;
    dirty_per_mille = dirty;
    rn_mode = MODE_PATTERN;
    rn_threads = 2'b11;
    cycles(length);
    restore_descending();
    quiet_check(label);
  endtask

  // with both threads releasable the releases alternate, so the live counts never drift apart
  task automatic release_turns(input int count);
    group_record g;
    bit [31:0] value;
    int samples = 0;
    int between = 0;
    bit draining = 1;
    traffic_off();
    rob_enable = 1;
    resolve_all();
    quiet_check("before the release turns");
    for (int k = 0; k < count; k++) begin
      send_group(0, 1, 0, 0, 1, g);
      send_group(1, 1, 0, 0, 1, g);
    end
    cycles(4);
    for (int k = 1; k < count; k++)
      for (int t = 0; t < 2; t++)
        send_resolution(t, model.live[t][k].slot, 0);
    fork
      begin
        send_resolution(0, model.live[0][0].slot, 0);
        send_resolution(1, model.live[1][0].slot, 0);
        cycles(2 * count + 8);
        draining = 0;
      end
      while (draining) begin
        int live0;
        int live1;
        read_reg(ADDR_LIVE, value);
        live0 = value[7:0];
        live1 = value[23:16];
        samples++;
        if (live0 > 0 && live0 < count && live1 > 0 && live1 < count)
          between++;
        if (live0 > live1 + 2 || live1 > live0 + 2)
          bench_fail($sformatf("LIVE reads %0d and %0d while both threads release, the releases do not alternate", live0, live1));
      end
    join
    if (between < 2)
      bench_fail($sformatf("only %0d of %0d LIVE reads fell inside the drain", between, samples));
    quiet_check("release turns");
  endtask

  // each of these checks reports its own first failures, so that one does not hide another
  localparam int CHECK_AXI_TIMES = 0;
  localparam int CHECK_AXI_HELD = 1;
  localparam int CHECK_FREE = 2;
  int check_failures[3] = '{0, 0, 0};

  function automatic void check_fail(int check, string message);
    bench_errors++;
    check_failures[check]++;
    if (check_failures[check] <= 10)
      $display("ERROR cycle %0d: %s", model.cycle, message);
  endfunction

  // AXI outputs change only at aclk rising edges
  wire [40:0] axi_outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
                             s_axi_rresp, s_axi_rdata};
  logic [40:0] axi_outputs_previous = '0;
  logic [40:0] axi_snapshot = '0;
  realtime axi_change_time[$];
  string axi_change_names[$];
  realtime clk_rise_time = 0;
  bit clk_rise_is_aclk = 0;

  function automatic string axi_output_names(logic [40:0] current, logic [40:0] previous);
    string names = "";
    if (current[40] !== previous[40])
      names = {names, " s_axi_awready"};
    if (current[39] !== previous[39])
      names = {names, " s_axi_wready"};
    if (current[38] !== previous[38])
      names = {names, " s_axi_arready"};
    if (current[37] !== previous[37])
      names = {names, " s_axi_bvalid"};
    if (current[36:35] !== previous[36:35])
      names = {names, " s_axi_bresp"};
    if (current[34] !== previous[34])
      names = {names, " s_axi_rvalid"};
    if (current[33:32] !== previous[33:32])
      names = {names, " s_axi_rresp"};
    if (current[31:0] !== previous[31:0])
      names = {names, " s_axi_rdata"};
    return names;
  endfunction

  // aclk has already toggled when a process woken by the clk edge runs
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    clk_rise_is_aclk = aclk === 1'b1;
  end

  always @(axi_outputs) begin
    if ($realtime > 0) begin
      axi_change_time.push_back($realtime);
      axi_change_names.push_back(axi_output_names(axi_outputs, axi_outputs_previous));
    end
    axi_outputs_previous = axi_outputs;
  end

  // Changes are judged at the next sample point, once every process of their time step has run. Since the last
  // sample point there has been exactly one rising edge of clk.
  function automatic void check_axi_output_times();
    while (axi_change_time.size() > 0) begin
      realtime at = axi_change_time.pop_front();
      string names = axi_change_names.pop_front();
      if (at == clk_rise_time && !clk_rise_is_aclk)
        check_fail(CHECK_AXI_TIMES, $sformatf("AXI output%s changed at %0.3f ns, at a rising edge of clk that is not an aclk edge", names, at));
      else if (at != clk_rise_time)
        check_fail(CHECK_AXI_TIMES, $sformatf("AXI output%s changed at %0.3f ns, between aclk edges", names, at));
    end
  endfunction

  // true free counts by core cycle, as a range while wrong-path registers may be on their way back
  localparam int FREE_HISTORY = 8;
  localparam int FREE_LAG = 3;
  int free_cycle[FREE_HISTORY];
  int free_low[FREE_HISTORY][3];
  int free_high[FREE_HISTORY][3];
  int free_read_state = 0;
  int free_read_accept = 0;
  int free_read_sample = 0;
  int free_reads_seen = 0;
  int free_reads_checked = 0;
  int free_reads_moving = 0;
  int free_last_accept = 0;
  bit [31:0] free_last_value = 0;

  initial begin
    for (int k = 0; k < FREE_HISTORY; k++)
      free_cycle[k] = -1;
  end

  // The model frees a ROB release in its own cycle R, while the block counts it from R+2. A wrong-path register
  // may be counted from two cycles after its mispredict on. The walk's last merge was seen in the cycle after
  // rn_ready rises, where the model already frees its registers, so they stay uncertain for two cycles more. The
  // walk lists are used rather than the model's own mark, which the other thread's walk can clear.
  int free_wrong_vec[VEC_REGS];
  int free_wrong_pred[PRED_REGS];
  int free_wrong_cfg[CFG_REGS];

  initial begin
    foreach (free_wrong_vec[p])
      free_wrong_vec[p] = -10;
    foreach (free_wrong_pred[p])
      free_wrong_pred[p] = -10;
    foreach (free_wrong_cfg[p])
      free_wrong_cfg[p] = -10;
  end

  function automatic void note_free_counts();
    int next = model.cycle + 1;
    int index = next % FREE_HISTORY;
    int low[3] = '{VEC_REGS, PRED_REGS, CFG_REGS};
    int returnable[3] = '{0, 0, 0};
    free_cycle[index] = -1;
    if (!model.active)
      return;
    for (int t = 0; t < 2; t++) begin
      foreach (model.back_list_vec[t][k])
        free_wrong_vec[model.back_list_vec[t][k]] = model.cycle + 3;
      foreach (model.back_list_pred[t][k])
        free_wrong_pred[model.back_list_pred[t][k]] = model.cycle + 3;
      foreach (model.back_list_cfg[t][k])
        free_wrong_cfg[model.back_list_cfg[t][k]] = model.cycle + 3;
    end
    foreach (model.held_vec[p]) begin
      if (model.held_vec[p] || model.released_vec[p] == model.cycle) begin
        low[0]--;
      end else if (free_wrong_vec[p] >= next) begin
        low[0]--;
        returnable[0] += model.back_from_vec[p] <= next;
      end
    end
    foreach (model.held_pred[p]) begin
      if (model.held_pred[p] || model.released_pred[p] == model.cycle) begin
        low[1]--;
      end else if (free_wrong_pred[p] >= next) begin
        low[1]--;
        returnable[1] += model.back_from_pred[p] <= next;
      end
    end
    foreach (model.held_cfg[p]) begin
      if (model.held_cfg[p] || model.released_cfg[p] == model.cycle) begin
        low[2]--;
      end else if (free_wrong_cfg[p] >= next) begin
        low[2]--;
        returnable[2] += model.back_from_cfg[p] <= next;
      end
    end
    for (int c = 0; c < 3; c++) begin
      free_low[index][c] = low[c];
      free_high[index][c] = low[c] + returnable[c];
    end
    free_cycle[index] = next;
  endfunction

  // a read sampled at the edge ending cycle S may show the count of cycles S-3 to S
  function automatic void check_free_read(bit [31:0] value);
    string field_names[3] = '{"vector", "predicate", "configuration"};
    int shown[3];
    bit moving = 0;
    free_reads_seen++;
    free_last_accept = free_read_accept;
    free_last_value = value;
    for (int k = free_read_sample - FREE_LAG; k <= free_read_sample; k++)
      if (k < 0 || free_cycle[k % FREE_HISTORY] != k)
        return;
    if ((value & ~32'h1f7f01ff) != 0)
      check_fail(CHECK_FREE, $sformatf("FREE read sampled in cycle %0d reads %h, with reserved bits set", free_read_sample, value));
    shown[0] = value[8:0];
    shown[1] = value[22:16];
    shown[2] = value[28:24];
    for (int c = 0; c < 3; c++) begin
      bit matched = 0;
      string counts = "";
      for (int k = free_read_sample - FREE_LAG; k <= free_read_sample; k++) begin
        int index = k % FREE_HISTORY;
        if (shown[c] >= free_low[index][c] && shown[c] <= free_high[index][c])
          matched = 1;
        if (free_low[index][c] != free_low[free_read_sample % FREE_HISTORY][c] || free_high[index][c] != free_low[index][c])
          moving = 1;
        if (free_high[index][c] == free_low[index][c])
          counts = $sformatf("%s %0d", counts, free_low[index][c]);
        else
          counts = $sformatf("%s %0d-%0d", counts, free_low[index][c], free_high[index][c]);
      end
      if (!matched)
        check_fail(CHECK_FREE, $sformatf("FREE read accepted in cycle %0d, sampled in cycle %0d: %0d %s registers free, but cycles %0d to %0d had%s",
                             free_read_accept, free_read_sample, shown[c], field_names[c], free_read_sample - FREE_LAG,
                             free_read_sample, counts));
    end
    free_reads_checked++;
    if (moving)
      free_reads_moving++;
  endfunction

  // A read registers its data at the aclk edge that raises rvalid, which is the edge that accepts its address or
  // a later one, so the counts are judged from that edge.
  int free_previous_edge_cycle = 0;

  function automatic void note_free_read();
    bit data_taken = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
    if (aresetn !== 1'b1) begin
      free_read_state = 0;
    end else begin
      if (free_read_state == 1 && s_axi_rvalid === 1'b1) begin
        free_read_sample = free_previous_edge_cycle;
        free_read_state = 2;
      end
      if (free_read_state == 2 && data_taken) begin
        check_free_read(s_axi_rdata);
        free_read_state = 0;
      end
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1 && s_axi_araddr[11:2] == ADDR_FREE[11:2]) begin
        free_read_accept = model.cycle;
        free_read_state = 1;
      end
    end
    free_previous_edge_cycle = model.cycle;
  endfunction

  always @(cycle_event) begin
    note_free_counts();
    check_axi_output_times();
    if (aclk === 1'b0)
      note_free_read();
  end

  // FREE read back to back
  bit free_reads_on = 0;

  task automatic free_reads_start();
    free_reads_on = 1;
    fork
      begin
        bit [31:0] value;
        while (free_reads_on)
          read_reg(ADDR_FREE, value);
      end
    join_none
  endtask

  task automatic free_reads_stop();
    free_reads_on = 0;
  endtask

  task automatic free_reads_expect(input string label, input int moving_before, input int minimum);
    $display("%s: %0d FREE reads checked while the counts moved, %0d FREE reads checked in all", label,
             free_reads_moving - moving_before, free_reads_checked);
    if (free_reads_moving - moving_before < minimum)
      check_fail(CHECK_FREE, $sformatf("%s: only %0d FREE reads were checked while the counts moved, %0d expected",
                           label, free_reads_moving - moving_before, minimum));
  endtask

  // a group with only a configuration destination, for a chosen architectural register
  task automatic send_cfg_group(input bit t, input int arch, output group_record g);
    g = null;
    for (int k = 0; k < 40; k++) begin
      align();
      fill_group(forced, t, 0, 0, 1, 0);
      forced.rn_cfg_arch = 2'(arch);
      force_rn = 1;
      cycles(1);
      if (model.accepted && model.accepted_thread == t) begin
        g = model.last_group;
        return;
      end
    end
    check_fail(CHECK_FREE, $sformatf("a configuration group of thread %0d was never accepted", t));
  endtask

  // Every spare configuration register is held and one is released by the ROB in cycle R, so exactly one is free
  // from R+2 on. The release is moved against a FREE read over eight cycles, so that one read is accepted at the
  // aclk edge ending R+2 whatever the latency of the handshake.
  task automatic free_release_sweep();
    int arch_order[$] = '{0, 1, 2, 3, 1, 2};
    group_record g;
    int released;
    int hits = 0;
    bit [31:0] value;
    traffic_off();
    core_reset(8);
    while (br_ready !== 1'b1)
      cycles(1);
    cycles(8);
    foreach (arch_order[k]) begin
      send_cfg_group(0, arch_order[k], g);
      if (k == 0 && g != null)
        released = g.cfg_prev[0];
    end
    send_cfg_group(1, 0, g);
    send_cfg_group(1, 1, g);
    cycles(8);
    if (model.free_cfg() != 0)
      check_fail(CHECK_FREE, $sformatf("the configuration release case needs every register held, the model has %0d free", model.free_cfg()));
    read_reg(ADDR_FREE, value);
    if (value[28:24] != 0)
      check_fail(CHECK_FREE, $sformatf("FREE reads %0d configuration registers free with every one held", value[28:24]));
    for (int lead = -3; lead <= 4; lead++) begin
      int read_cycle;
      int release_cycle;
      int seen_before;
      bit ok;
      while (read_lock)
        @(aclk_drive_event);
      read_lock = 1;
      cycles(1);
      while (aclk !== 1'b0)
        cycles(1);
      read_cycle = model.cycle + 9;
      release_cycle = read_cycle + lead;
      seen_before = free_reads_seen;
      fork
        begin
          cycles(8);
          axi_read_body(ADDR_FREE, value, ok, 0);
        end
        begin
          repeat (release_cycle - model.cycle - 1)
            cycles(1);
          forced.rob_valid = 1;
          forced.rob_thread = 0;
          forced.rob_vec_valid = 0;
          forced.rob_pred_valid = 0;
          forced.rob_cfg_valid = 1;
          forced.rob_cfg_id = 4'(released);
          force_rob = 1;
          cycles(1);
        end
      join
      read_lock = 0;
      if (free_reads_seen != seen_before + 1 || !ok) begin
        check_fail(CHECK_FREE, $sformatf("the FREE read beside the configuration release in cycle %0d was not seen", release_cycle));
      end else begin
        $display("configuration release in cycle %0d, FREE read accepted in cycle %0d, reads %0d configuration registers free",
                 release_cycle, free_last_accept, free_last_value[28:24]);
        if (free_last_accept == release_cycle + 2) begin
          hits++;
          if (free_last_value[28:24] > 1)
            check_fail(CHECK_FREE, $sformatf("FREE read accepted at the aclk edge ending cycle %0d, two cycles after the configuration release, reads %0d free; 0 or 1 expected",
                                 free_last_accept, free_last_value[28:24]));
        end
      end
      cycles(8);
      send_cfg_group(0, 0, g);
      if (g != null)
        released = g.cfg_prev[0];
      cycles(8);
    end
    if (hits == 0)
      check_fail(CHECK_FREE, "no FREE read of the sweep was accepted at the aclk edge ending the second cycle after the release");
    quiet_check("configuration release beside FREE reads");
  endtask

  // AXI inputs driven between aclk edges, each change followed by a check that no output has moved
  task automatic wait_until(input realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  task automatic axi_outputs_held(input string label);
    #0.01;
    if (axi_outputs !== axi_snapshot)
      check_fail(CHECK_AXI_HELD, $sformatf("AXI inputs between edges, %s:%s changed before the next aclk edge", label,
                           axi_output_names(axi_outputs, axi_snapshot)));
  endtask

  task automatic axi_between_edges();
    realtime rise;
    int phase = 0;
    int guard = 0;
    bit address_taken = 0;
    bit read_taken = 0;
    bit write_taken = 0;
    bit response_taken = 0;
    while (read_lock || write_lock)
      @(aclk_drive_event);
    read_lock = 1;
    write_lock = 1;
    cycles(4);
    s_axi_araddr = ADDR_ID;
    s_axi_awaddr = 12'h030;
    s_axi_wdata = 32'h0000_01ff;
    s_axi_wstrb = 4'hf;
    while (phase < 4 && guard < 40) begin
      @(posedge aclk);
      rise = $realtime;
      guard++;
      #0.05;
      axi_snapshot = axi_outputs;

      // each handshake seen at this edge ends its channel's part
      if (phase == 0 && address_taken) begin
        wait_until(rise + 0.3);
        s_axi_arvalid = 0;
        axi_outputs_held("arvalid lowered after its handshake");
        phase = 1;
      end else if (phase == 1 && read_taken) begin
        wait_until(rise + 0.3);
        s_axi_rready = 0;
        axi_outputs_held("rready lowered after its handshake");
        phase = 2;
      end else if (phase == 2 && write_taken) begin
        wait_until(rise + 0.3);
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        axi_outputs_held("awvalid and wvalid lowered after their handshake");
        phase = 3;
      end else if (phase == 3 && response_taken) begin
        wait_until(rise + 0.3);
        s_axi_bready = 0;
        axi_outputs_held("bready lowered after its handshake");
        phase = 4;
      end

      // the read address is offered after an edge, and a write is raised and withdrawn before the next one
      if (phase == 0 && guard == 1) begin
        wait_until(rise + 0.2);
        s_axi_arvalid = 1;
        axi_outputs_held("arvalid raised");
        wait_until(rise + period_ns / 2 + 0.25);
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
        axi_outputs_held("awvalid and wvalid raised with a read waiting");
        wait_until(rise + period_ns + 0.15);
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        axi_outputs_held("awvalid and wvalid withdrawn after the clk edge between aclk edges");
      end
      if (phase == 1) begin
        wait_until(rise + 0.4);
        s_axi_rready = 1;
        axi_outputs_held("rready raised");
        wait_until(rise + period_ns + 0.2);
        s_axi_rready = 0;
        axi_outputs_held("rready lowered after the clk edge between aclk edges");
        wait_until(rise + period_ns + 0.6);
        s_axi_rready = 1;
        axi_outputs_held("rready raised again");
      end
      if (phase == 2 && s_axi_awvalid !== 1'b1) begin
        wait_until(rise + period_ns + 0.3);
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
        axi_outputs_held("awvalid and wvalid raised after the clk edge between aclk edges");
      end
      if (phase == 3) begin
        wait_until(rise + 0.7);
        s_axi_bready = 1;
        axi_outputs_held("bready raised");
        wait_until(rise + period_ns + 0.4);
        s_axi_bready = 0;
        axi_outputs_held("bready lowered");
        wait_until(rise + period_ns + 0.8);
        s_axi_bready = 1;
        axi_outputs_held("bready raised again");
      end

      // handshakes as the slave will see them at the next edge
      wait_until(rise + 2 * period_ns - 0.05);
      axi_outputs_held("last check before the next aclk edge");
      address_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      read_taken = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
      write_taken = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
      response_taken = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
      if (read_taken && s_axi_rdata !== 32'h56435201)
        check_fail(CHECK_AXI_HELD, $sformatf("AXI inputs between edges: ID reads %h", s_axi_rdata));
    end
    if (phase < 4)
      check_fail(CHECK_AXI_HELD, $sformatf("AXI inputs between edges: the transfers stopped in phase %0d", phase));
    s_axi_arvalid = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_rready = 0;
    s_axi_bready = 0;
    read_lock = 0;
    write_lock = 0;
    cycles(4);
  endtask

  // tests
  task automatic test_workload();
    int free_moving_before;
    int start_groups;
    int start_cycle;
    real rate;
    start_up(10, 5);
    traffic_workload();
    free_moving_before = free_reads_moving;
    free_reads_start();
    cycles(200);
    start_groups = model.count_groups;
    start_cycle = model.cycle;
    cycles(1600);
    rate = real'(model.count_groups - start_groups) / real'(model.cycle - start_cycle);
    $display("FIGURE rename_groups_per_cycle %0.4f", rate);
    if (rate < 0.95)
      bench_fail($sformatf("sustained rename rate %0.4f groups per cycle, below 0.95", rate));
    model.worst_restore = 0;
    model.restore_count = 0;
    mispredict_every = 16;
    cycles(1200);
    free_reads_stop();
    quiet_check("workload");
    free_reads_expect("workload", free_moving_before, 100);
    $display("FIGURE restore_cycles %0d", model.worst_restore);
    $display("restores %0d, mispredicts %0d", model.restore_count, model.count_mispredicts);
    if (model.restore_count < 20)
      bench_fail($sformatf("only %0d restores in the mispredict phase", model.restore_count));
    if (model.worst_restore > 6)
      bench_fail($sformatf("worst restore took %0d cycles", model.worst_restore));
  endtask

  task automatic test_single_thread();
    int start_groups;
    int start_cycle;
    real rate;
    start_up(10, 5);
    traffic_workload();
    rn_mode = MODE_SINGLE;
    rn_threads = 2'b01;
    cycles(2 * pool + 60);
    start_groups = model.count_groups;
    start_cycle = model.cycle;
    cycles(1000);
    rate = real'(model.count_groups - start_groups) / real'(model.cycle - start_cycle);
    $display("FIGURE single_thread_groups_per_cycle %0.4f", rate);
    if (rate < 0.95)
      bench_fail($sformatf("single-thread rename rate %0.4f groups per cycle, below 0.95", rate));
    quiet_check("single thread");
    rn_threads = 2'b10;
    cycles(300);
    quiet_check("single thread 1");
    release_turns(30);
  endtask

  task automatic test_exhaust();
    group_record g;
    group_record held[$];
    int presented;
    int accepted;
    start_up(10, 5);

    // vector and predicate free lists run dry, then refill
    traffic_workload();
    rn_ckpt_all = 0;
    rn_cfg_every = 0;
    br_enable = 0;
    rob_enable = 0;
    cycles(60);
    rn_mode = MODE_RANDOM;
    rn_random_fit = 30;
    rn_idle_per_mille = 0;
    cycles(40);
    quiet_check("free lists empty");
    if (model.free_vec() != 0 || model.free_pred() != 0)
      bench_fail($sformatf("free lists not exhausted: %0d vector, %0d predicate", model.free_vec(), model.free_pred()));
    rn_mode = MODE_OFF;
    resolve_all();
    rob_enable = 1;
    rob_delay_min = 1;
    rob_delay_max = 4;
    cycles(150);
    quiet_check("free lists refilled");

    // configuration registers run out while vector-only groups go on
    rob_delay_min = 100000;
    rob_delay_max = 100000;
    while (model.cfg_extra_low(0) < CFG_RESERVE_LIMIT) begin
      send_group(0, 0, 0, 1, 0, g);
      if (g == null)
        break;
      held.push_back(g);
    end
    for (int k = 0; k < 6; k++) begin
      arm_group(0, 1, 0, 1, 0);
      cycles(1);
      if (model.accepted)
        bench_fail("a seventh configuration register was granted to thread 0");
    end
    while (model.free_cfg() > 0) begin
      send_group(1, 0, 0, 1, 0, g);
      if (g == null)
        break;
      held.push_back(g);
    end
    quiet_check("configuration registers exhausted");
    if (model.free_cfg() != 0)
      bench_fail($sformatf("%0d configuration registers left", model.free_cfg()));
    rob_enable = 1;
    rob_delay_min = 20;
    rob_delay_max = 20;
    traffic_workload();
    rn_ckpt_all = 0;
    rn_cfg_every = 0;
    br_enable = 0;
    presented = presented_count[0] + presented_count[1];
    accepted = accepted_count[0] + accepted_count[1];
    cycles(200);
    if ((accepted_count[0] + accepted_count[1] - accepted) * 100 < (presented_count[0] + presented_count[1] - presented) * 95)
      bench_fail("vector-only groups stalled while configuration registers were exhausted");
    rn_mode = MODE_RANDOM;
    rn_random_fit = 0;
    cycles(100);
    foreach (held[k])
      held[k].rob_due = model.cycle;
    held.delete();
    rn_mode = MODE_OFF;
    cycles(30);
    quiet_check("configuration registers returned");

    // thread 0 floods checkpoints and configuration writes, thread 1 keeps renaming
    traffic_workload();
    br_threads = 2'b10;
    rn_threads = 2'b11;
    rn_mode = MODE_OFF;
    for (int k = 0; k < pool + 20; k++) begin
      align();
      if (k % 2 == 0)
        fill_group(forced, 0, 0, 0, k % 8 == 0, 1);
      else
        fill_group(forced, 1, 6, 2, k % 16 == 1, 1);
      force_rn = 1;
      cycles(1);
    end
    presented = presented_count[1];
    accepted = accepted_count[1];
    for (int k = 0; k < 2 * pool; k++) begin
      align();
      if (k % 2 == 0)
        fill_group(forced, 0, 0, 0, k % 8 == 0, 1);
      else
        fill_group(forced, 1, 6, 2, k % 16 == 1, 1);
      force_rn = 1;
      cycles(1);
    end
    if ((accepted_count[1] - accepted) * 100 < (presented_count[1] - presented) * 90)
      bench_fail($sformatf("thread 1 starved: %0d of %0d groups accepted", accepted_count[1] - accepted, presented_count[1] - presented));
    for (int k = 0; k < 40; k++) begin
      align();
      fill_group(forced, 0, 0, 0, 0, 1);
      force_rn = 1;
      cycles(1);
    end
    quiet_check("thread 0 at its checkpoint reserve");
    if (model.live[0].size() != pool - 8 || model.cfg_extra[0] != CFG_RESERVE_LIMIT)
      bench_fail($sformatf("thread 0 holds %0d checkpoints and %0d configuration registers", model.live[0].size(), model.cfg_extra[0]));

    // thread 1 fills the pool
    br_enable = 0;
    for (int k = 0; k < 10; k++) begin
      arm_group(1, 0, 0, 0, 1);
      cycles(1);
    end
    quiet_check("pool full");
    if (model.live_total() != pool)
      bench_fail($sformatf("pool not full: %0d live", model.live_total()));

    // thread 0's oldest mispredicts while thread 1 takes a checkpoint every cycle
    send_resolution(0, model.live[0][0].slot, 1);
    br_enable = 1;
    br_threads = 2'b10;
    br_delay_min = 4;
    br_delay_max = 6;
    for (int k = 0; k < pool + 40; k++) begin
      arm_group(1, 1, 0, 0, 1);
      cycles(1);
    end
    quiet_check("after the deep walk");
    br_threads = 2'b11;
    cycles(40);
    quiet_check("pool drained");

    // each checkpoint dirties a map slice, so map rows and slots run out together
    traffic_off();
    rob_enable = 1;
    rob_delay_min = 2;
    rob_delay_max = 4;
    for (int k = 0; k < pool + 10; k++) begin
      align();
      fill_group(forced, k % 2, 1, k % 3 == 0, 0, 1);
      forced.rn_vec_arch = {6{5'($urandom_range(7))}};
      force_rn = 1;
      cycles(1);
    end
    quiet_check("map rows exhausted");
    if (model.live_total() != pool)
      bench_fail($sformatf("pool not full: %0d live", model.live_total()));
    send_resolution(0, model.live[0][model.live[0].size() / 2].slot, 1);
    cycles(2);
    send_resolution(1, model.live[1][3].slot, 1);
    wait_recovery(0);
    wait_recovery(1);
    for (int k = 0; k < 40; k++) begin
      align();
      fill_group(forced, k % 2, 2, 1, 0, 1);
      force_rn = 1;
      cycles(1);
    end
    send_resolution(1, model.live[1][model.live[1].size() - 3].slot, 1);
    cycles(8);
    send_resolution(0, model.live[0][model.live[0].size() - 2].slot, 1);
    quiet_check("map rows reused");
    br_enable = 1;
    br_threads = 2'b11;
    br_delay_min = 4;
    br_delay_max = 8;
    mispredict_per_mille = 0;
    for (int t = 0; t < 2; t++)
      foreach (model.live[t][k])
        model.live[t][k].resolve_due = model.cycle + k;
    cycles(3 * pool);
    quiet_check("exhaust end");

    // map rows allocated, shared, handed over and freed at a full pool
    row_round("row round 0", 450, 6'h3f);
    row_round("rows of the first predicate slice", 700, 6'h1f);
    row_round("rows of the second predicate slice", 700, 6'h2f);
    row_round("rows of the first vector slice", 800, 6'h31);
    row_round("row round 4", 250, 6'h3f);
    for (int k = 0; k < 10; k++)
      release_sweep($sformatf("in-order releases of thread %0d, round %0d", k % 2, k / 2), k % 2, 1000 - 100 * (k / 2));
    for (int k = 0; k < 4; k++)
      churn($sformatf("churn %0d", k), 500, 450, 40);
  endtask

  task automatic resolve_all();
    checkpoint_record pending[$];
    for (int t = 0; t < 2; t++)
      foreach (model.live[t][k])
        if (!model.live[t][k].resolved && !model.live[t][k].mispredicted)
          pending.push_back(model.live[t][k]);
    foreach (pending[k]) begin
      if (model.slot_owner[pending[k].slot] != pending[k])
        continue;
      while (model.cycle + 1 < pending[k].cycle + 4)
        cycles(1);
      send_resolution(pending[k].thread, pending[k].slot, 0);
    end
  endtask

  function automatic int slot_of(group_record g);
    return g == null ? 0 : g.slot;
  endfunction

  task automatic test_recovery();
    group_record g;
    group_record a[$];
    group_record b[$];
    int thread1_slots[int];
    int target;
    int found;
    int slot0;
    start_up(10, 5);
    traffic_off();
    rob_enable = 1;
    rob_threads = 2'b11;
    rob_delay_min = 2;
    rob_delay_max = 6;

    // mispredicts on both threads, during walks, on an older slot of the walking thread
    for (int k = 0; k < 10; k++) begin
      send_group(0, 3, 1, k == 4, 1, g);
      a.push_back(g);
      send_group(1, 2, 1, 0, 1, g);
      b.push_back(g);
    end
    cycles(5);
    send_resolution(0, slot_of(a[7]), 1);
    send_resolution(1, slot_of(b[2]), 1);
    send_resolution(0, slot_of(a[3]), 1);
    send_resolution(0, slot_of(a[1]), 0);
    send_resolution(0, slot_of(a[7]), 1);
    send_resolution(0, slot_of(a[3]), 1);
    send_resolution(1, slot_of(b[1]), 0);
    quiet_check("mispredicts during walks");
    a.delete();
    b.delete();
    resolve_all();
    quiet_check("resolved");

    // mispredict on the youngest checkpoint whose slot last held the other thread's epoch
    for (int k = 0; k < 12; k++) begin
      send_group(1, 2, 1, 0, 1, g);
      if (k < 11)
        thread1_slots[g.slot] = 1;
    end
    cycles(4);
    resolve_all();
    cycles(20);
    found = 0;
    for (int k = 0; k < 3 * pool && !found; k++) begin
      send_group(0, 1, 0, 0, 1, g);
      if (g == null)
        break;
      if (thread1_slots.exists(g.slot)) begin
        found = 1;
        send_group(0, 2, 1, 0, 0, g);
        cycles(3);
        send_resolution(0, model.live[0][$].slot, 1);
      end else begin
        cycles(3);
        send_resolution(0, g.slot, 0);
        cycles(10);
      end
    end
    if (!found)
      bench_fail("no slot of thread 1 came back to thread 0");
    quiet_check("youngest slot held the other thread's epoch");

    // a thread's only checkpoint is released while the other thread takes its slot
    send_group(0, 1, 0, 0, 1, g);
    slot0 = g.slot;
    send_group(0, 2, 1, 0, 0, g);
    cycles(3);
    send_resolution(0, slot0, 0);
    found = 0;
    for (int k = 0; k < 3 * pool && !found; k++) begin
      send_group(1, 0, 0, 0, 1, g);
      if (g == null)
        break;
      if (g.slot == slot0)
        found = 1;
      else begin
        cycles(3);
        send_resolution(1, g.slot, 0);
        cycles(3);
      end
    end
    if (!found)
      bench_fail("the released slot was never offered again");
    send_group(1, 2, 1, 0, 0, g);
    send_group(1, 1, 0, 0, 1, g);
    send_group(1, 2, 1, 0, 0, g);
    send_group(0, 1, 0, 0, 1, g);
    target = g.slot;
    send_group(0, 2, 1, 0, 0, g);
    cycles(2);
    send_resolution(1, slot0, 1);
    send_resolution(0, target, 1);
    quiet_check("released slot taken by the other thread");

    // mispredict on the oldest while the other thread takes a checkpoint every cycle
    for (int k = 0; k < 6; k++)
      send_group(0, 2, 1, 0, 1, g);
    cycles(4);
    arm_resolution(0, model.live[0][0].slot, 1);
    br_enable = 1;
    br_threads = 2'b10;
    br_delay_min = 4;
    br_delay_max = 5;
    for (int k = 0; k < 40; k++) begin
      arm_group(1, 1, 0, 0, 1);
      cycles(1);
    end
    br_enable = 0;
    quiet_check("oldest mispredicts under checkpoint traffic");
    resolve_all();

    // resolution, release and checkpoint meet
    for (int offset = 0; offset < 6; offset++) begin
      send_group(0, 1, 0, 0, 1, g);
      slot0 = g.slot;
      cycles(4);
      arm_resolution(0, slot0, 0);
      for (int k = 0; k < offset + 3; k++) begin
        if (k >= offset)
          arm_group(0, 6, 2, k == offset, 1);
        cycles(1);
      end
      for (int k = 0; k < 4; k++)
        send_group(1, 4, 1, 0, 1, g);
      cycles(2);
      if (model.live[0].size() > 1)
        send_resolution(0, model.live[0][1].slot, 1);
      else if (model.live[0].size() > 0)
        send_resolution(0, model.live[0][0].slot, 1);
      send_resolution(1, model.live[1][1].slot, 1);
      wait_recovery(0);
      wait_recovery(1);
      resolve_all();
    end
    quiet_check("resolution, release and checkpoint");

    // the only checkpoint of thread 0 is released in the request cycle of its next one, which must not write the
    // released slot's epoch row. Offset 1 meets the release. Thread 1 then takes the freed slot and a walk reads its row.
    for (int offset = 0; offset < 4; offset++) begin
      resolve_all();
      quiet_check($sformatf("before the release beside a checkpoint, offset %0d", offset));
      send_group(0, 2, 1, 0, 1, g);
      slot0 = g.slot;
      send_group(0, 3, 1, 1, 0, g);
      cycles(3);
      arm_resolution(0, slot0, 0);
      cycles(offset);
      arm_group(0, 4, 2, 0, 1);
      cycles(1);
      found = 0;
      for (int k = 0; k < pool - 16 && !found; k++) begin
        send_group(1, 2, 1, 0, 1, g);
        if (g == null)
          break;
        found = g.slot == slot0;
      end
      if (!found)
        bench_fail($sformatf("thread 1 never took the released slot %0d, offset %0d", slot0, offset));
      send_group(1, 1, 1, 0, 1, g);
      send_group(0, 2, 1, 0, 1, g);
      cycles(4);
      send_resolution(1, slot0, 1);
      send_resolution(0, model.live[0][0].slot, 1);
      wait_recovery(1);
      wait_recovery(0);
      quiet_check($sformatf("release beside a checkpoint, offset %0d", offset));
    end
    resolve_all();

    // a mispredict in the cycle of a group of its own thread
    send_group(0, 2, 1, 0, 1, g);
    slot0 = g.slot;
    send_group(0, 3, 1, 1, 0, g);
    cycles(4);
    arm_group(0, 6, 2, 0, 1);
    arm_resolution(0, slot0, 1);
    cycles(1);
    if (!model.accepted)
      bench_fail("the group in the cycle of the mispredict was refused");
    send_group(1, 2, 0, 0, 1, g);
    slot0 = g.slot;
    cycles(4);
    arm_group(0, 1, 0, 0, 0);
    arm_resolution(1, slot0, 1);
    cycles(1);
    quiet_check("mispredict with a group of its thread");

    // a wrong-path group waits at the port while rn_ready is low, then is withdrawn
    send_group(0, 2, 1, 0, 1, g);
    slot0 = g.slot;
    cycles(4);
    arm_resolution(0, slot0, 1);
    cycles(1);
    found = model.count_groups;
    align();
    fill_group(forced, 0, 3, 1, 0, 1);
    for (int k = 0; k < 5; k++) begin
      force_rn = 1;
      cycles(1);
    end
    cycles(12);
    if (model.count_groups != found)
      bench_fail("the waiting wrong-path group was accepted");
    quiet_check("withdrawn wrong-path group");
    found = 0;
    for (int k = 0; k < 10 && !found; k++) begin
      align();
      force_rn = 1;
      cycles(1);
      found = model.accepted;
    end
    if (!found)
      bench_fail("the group presented again was refused");
    quiet_check("group presented again");
    resolve_all();

    // clean slices that share rows
    row_round("shared rows", 150, 6'h3f);
    churn("churn with shared rows", 1000, 200, 60);
    shared_row_sweep("squashed checkpoints with shared rows", 2 * pool);

    // everything at once
    traffic_random(120, 0);
    cycles(1200);
    quiet_check("random recovery traffic");
  endtask

  task automatic test_errors();
    group_record g;
    int slot_a;
    int slot_b;
    int slot_c;
    int p;
    int q;
    int outcome[$];
    bit [31:0] value;
    int ones;
    start_up(10, 5);
    traffic_off();

    // ROB releases
    p = pick_unheld(0);
    release_forced(0, '{p}, '{}, '{});
    expect_flags("free vector release", 9'h020);
    align();
    hook_release_offered = 1;
    cycles(1);
    expect_flags("offered vector release", 9'h020);
    align();
    hook_release_offered = 1;
    arm_group(1, 2, 0, 0, 0);
    cycles(1);
    expect_flags("vector release of an offer granted in its cycle", 9'h020);
    align();
    hook_release_offered = 2;
    arm_group(1, 0, 2, 0, 0);
    cycles(1);
    expect_flags("predicate release of an offer granted in its cycle", 9'h040);
    align();
    hook_release_offered = 3;
    arm_group(1, 0, 0, 1, 0);
    cycles(1);
    expect_flags("configuration release of the offer granted in its cycle", 9'h080);
    send_group(0, 3, 2, 1, 0, g);
    void'(model.groups[0].pop_back());
    release_forced(0, '{g.vec_prev[0], g.vec_prev[1], g.vec_prev[0]}, '{}, '{});
    expect_flags("vector release repeated in its group", 9'h020);
    release_forced(0, '{g.vec_prev[2]}, '{}, '{});
    release_forced(0, '{g.vec_prev[2]}, '{}, '{});
    expect_flags("vector release repeated in the next cycle", 9'h020);
    p = pick_unheld(1);
    release_forced(0, '{}, '{p}, '{});
    expect_flags("free predicate release", 9'h040);
    align();
    hook_release_offered = 2;
    cycles(1);
    expect_flags("offered predicate release", 9'h040);
    release_forced(0, '{}, '{g.pred_prev[0], g.pred_prev[0]}, '{});
    expect_flags("predicate release repeated in its group", 9'h040);
    release_forced(0, '{}, '{g.pred_prev[1]}, '{});
    release_forced(0, '{}, '{g.pred_prev[1]}, '{});
    expect_flags("predicate release repeated in the next cycle", 9'h040);
    release_forced(0, '{}, '{96}, '{});
    expect_flags("predicate release of 96", 9'h100);
    send_group(1, 0, 2, 0, 0, g);
    void'(model.groups[1].pop_back());
    release_forced(1, '{}, '{g.pred_prev[0], 127}, '{});
    expect_flags("predicate release of 127 beside a legal one", 9'h100);
    if (model.held_pred[g.pred_prev[0]])
      bench_fail("the legal release beside an out-of-range one was not taken");
    p = pick_unheld(2);
    release_forced(0, '{}, '{}, '{p});
    expect_flags("free configuration release", 9'h080);
    align();
    hook_release_offered = 3;
    cycles(1);
    expect_flags("offered configuration release", 9'h080);
    send_group(1, 0, 0, 1, 0, g);
    void'(model.groups[1].pop_back());
    release_forced(1, '{}, '{}, '{g.cfg_prev[0]});
    release_forced(1, '{}, '{}, '{g.cfg_prev[0]});
    expect_flags("configuration release repeated in the next cycle", 9'h080);
    quiet_check("ROB errors");

    // resolutions
    if (pool < 128) begin
      send_resolution(0, pool, 0);
      expect_flags("slot at POOL", 9'h001);
      send_resolution(1, 127, 1);
      expect_flags("slot 127", 9'h001);
    end else begin
      $display("POOL is 128, so no slot number is out of range");
    end
    send_resolution(0, 5, 0);
    expect_flags("free slot", 9'h002);
    send_resolution(1, 9, 1);
    expect_flags("free slot mispredicted", 9'h002);
    hook_thread = 1;
    align();
    hook_resolve_offered = 1;
    arm_group(1, 0, 0, 0, 1);
    cycles(1);
    expect_flags("slot resolved in the cycle it is taken", 9'h002);
    send_group(0, 1, 0, 0, 1, g);
    slot_a = g.slot;
    for (int d = 1; d <= 3; d++) begin
      send_group(0, 1, 0, 0, 1, g);
      cycles(d - 1);
      send_resolution(0, g.slot, d == 2);
      expect_flags($sformatf("resolution %0d cycles after the group", d), 9'h010);
    end
    send_group(0, 1, 0, 0, 1, g);
    cycles(3);
    send_resolution(0, g.slot, 0);
    expect_flags("resolution 4 cycles after the group", 9'h000);
    send_resolution(0, g.slot, 0);
    expect_flags("slot resolved twice", 9'h008);
    send_resolution(0, g.slot, 1);
    expect_flags("resolved slot mispredicted", 9'h008);
    send_group(1, 1, 0, 0, 1, g);
    slot_b = g.slot;
    cycles(4);
    send_resolution(0, slot_b, 0);
    expect_flags("slot of the other thread", 9'h004);
    send_resolution(0, slot_b, 1);
    expect_flags("slot of the other thread mispredicted", 9'h004);
    send_group(0, 2, 0, 0, 1, g);
    slot_c = g.slot;
    send_group(0, 2, 0, 0, 1, g);
    cycles(4);
    send_resolution(0, slot_c, 1);
    send_resolution(0, g.slot, 0);
    send_resolution(0, slot_c, 1);
    wait_recovery(0);
    expect_flags("squashed slot, then the walk's own slot", 9'h00a);
    resolve_all();
    quiet_check("resolution errors");

    // clear one flag of two, then write 0
    send_resolution(0, 3, 0);
    release_forced(0, '{}, '{}, '{pick_unheld(2)});
    cycles(6);
    write_reg(ADDR_ERROR, 32'h002);
    model.error_cleared(9'h002);
    expect_reg(ADDR_ERROR, 32'h080, "ERROR after clearing BR_NOT_LIVE");
    write_reg(ADDR_ERROR, 32'h000);
    expect_reg(ADDR_ERROR, 32'h080, "ERROR after writing 0");
    write_reg(ADDR_ERROR, 32'h080);
    model.error_cleared(9'h080);
    expect_reg(ADDR_ERROR, 32'h000, "ERROR after clearing ROB_CFG");

    // an error set near the cycle of its clear
    for (int offset = 0; offset < 14; offset++) begin
      p = pick_unheld(0);
      release_forced(0, '{p}, '{}, '{});
      cycles(6);
      fork
        write_reg(ADDR_ERROR, 32'h1ff);
        begin
          cycles(offset);
          release_forced(0, '{pick_unheld(0)}, '{}, '{});
        end
      join
      cycles(6);
      read_reg(ADDR_ERROR, value);
      outcome.push_back(value[5]);
      if (value[31:6] != 0 || value[4:0] != 0)
        bench_fail($sformatf("ERROR reads %h after the clear", value));
      model.error_cleared(9'h1ff);
      if (value != 0) begin
        write_reg(ADDR_ERROR, value);
        expect_reg(ADDR_ERROR, 0, "ERROR after the clear");
      end
    end
    ones = 0;
    foreach (outcome[k]) begin
      if (outcome[k])
        ones++;
      else if (ones > 0)
        bench_fail($sformatf("an error set %0d cycles into the clear was lost", k));
    end
    if (ones == 0 || ones == outcome.size())
      bench_fail($sformatf("the sweep around the clear saw %0d sets of %0d", ones, outcome.size()));
    fork
      write_reg(ADDR_ERROR, 32'h1ff);
      for (int k = 0; k < 16; k++)
        release_forced(0, '{}, '{96}, '{});
    join
    cycles(6);
    model.error_cleared(9'h0ff);
    check_errors("errors through the clear");
    quiet_check("errors end");
  endtask

  task automatic test_axi();
    bit [31:0] value;
    bit [31:0] earlier;
    bit ok;
    bit [11:0] unmapped[$] = '{12'h008, 12'h00c, 12'h01c, 12'h024, 12'h030, 12'h03c, 12'h058, 12'h05c, 12'h100, 12'h800, 12'hffc};
    bit [11:0] read_only[$] = '{ADDR_ID, ADDR_CONFIG, ADDR_FREE, ADDR_LIVE, ADDR_STATUS, ADDR_GROUPS, ADDR_CHECKPOINTS,
                                ADDR_RESOLVES, ADDR_MISPREDICTS, ADDR_RELEASES, ADDR_RETIRED};
    group_record g;
    int start;
    start_up(10, 5);
    expect_reg(12'h001, 32'h56435201, "ID at 0x001");
    expect_reg(12'h002, 32'h56435201, "ID at 0x002");
    expect_reg(12'h003, 32'h56435201, "ID at 0x003");
    expect_reg(12'h007, pool, "CONFIG at 0x007");
    foreach (unmapped[k])
      expect_reg(unmapped[k], 0, $sformatf("unmapped %h", unmapped[k]));
    quiet_check("after reset");

    traffic_random(60, 0);
    read_reg(ADDR_GROUPS, earlier);
    cycles(200);
    read_reg(ADDR_GROUPS, value);
    if (value <= earlier)
      bench_fail($sformatf("GROUPS did not advance under traffic: %0d then %0d", earlier, value));
    quiet_check("after traffic");

    foreach (read_only[k]) begin
      write_reg(read_only[k], 32'hffffffff);
      write_reg(read_only[k] | 12'h002, 32'h0);
    end
    foreach (unmapped[k])
      write_reg(unmapped[k], 32'h5a5a5a5a);
    expect_reg(ADDR_ID, 32'h56435201, "ID after writes");
    expect_reg(ADDR_CONFIG, pool, "CONFIG after writes");
    foreach (unmapped[k])
      expect_reg(unmapped[k], 0, $sformatf("unmapped %h after a write", unmapped[k]));
    quiet_check("read-only registers written");

    // strobes are ignored, address bits 1 and 0 too
    release_forced(0, '{pick_unheld(0)}, '{}, '{});
    cycles(6);
    axi_write(ADDR_ERROR | 12'h003, 32'h1ff, ok, 0, 0, 4'h0);
    model.error_cleared(9'h1ff);
    expect_reg(ADDR_ERROR, 0, "ERROR after a clear with no strobes");

    // a write and a read waiting together
    release_forced(0, '{}, '{pick_unheld(1)}, '{});
    cycles(6);
    fork
      axi_write(ADDR_ERROR, 32'h1ff, ok);
      axi_read(ADDR_ERROR, value, ok);
    join
    model.error_cleared(9'h1ff);
    if (value != 0)
      bench_fail($sformatf("a read waiting with the clearing write saw ERROR %h", value));
    release_forced(0, '{}, '{}, '{pick_unheld(2)});
    cycles(6);
    fork
      axi_read(ADDR_ERROR, value, ok);
      begin
        @(aclk_drive_event);
        axi_write(ADDR_ERROR, 32'h1ff, ok);
      end
    join
    if (value != 32'h080)
      bench_fail($sformatf("a read accepted before the clearing write saw ERROR %h", value));
    model.error_cleared(9'h1ff);
    expect_reg(ADDR_ERROR, 0, "ERROR after the write that followed the read");

    // back-pressure and split address and data
    axi_read(ADDR_ID, value, ok, 7);
    if (!ok || value != 32'h56435201)
      bench_fail($sformatf("ID under read back-pressure: %h", value));
    axi_write(ADDR_ERROR, 0, ok, 5);
    if (!ok)
      bench_fail("no response under write back-pressure");
    axi_write(ADDR_ERROR, 0, ok, 2, 3);
    axi_write(ADDR_ERROR, 0, ok, 0, -3);
    axi_read(ADDR_CONFIG, value, ok, 3);
    if (value != pool)
      bench_fail($sformatf("CONFIG under read back-pressure: %h", value));

    // STATUS during a long walk
    traffic_off();
    rob_enable = 1;
    for (int k = 0; k < 40; k++)
      send_group(0, 1, 0, 0, 1, g);
    cycles(4);
    send_resolution(0, model.live[0][0].slot, 1);
    start = model.cycle;
    read_reg(ADDR_STATUS, value);
    if (model.recovery_state[0] != 0 && value != 32'h1)
      bench_fail($sformatf("STATUS reads %h during a walk of thread 0", value));
    read_reg(ADDR_LIVE, value);
    wait_recovery(0);
    quiet_check("after the walk");

    axi_between_edges();
    free_release_sweep();
  endtask

  task automatic core_reset(input int length);
    @(drive_event);
    rst_n = 0;
    repeat (length) @(drive_event);
    rst_n = 1;
  endtask

  task automatic axi_reset(input int length);
    @(drive_event);
    aresetn = 0;
    repeat (2 * length) @(drive_event);
    aresetn = 1;
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    bit ok;
    bit read_done;
    bit [31:0] first_value;
    bit first_ok;
    int accepted_before;
    start_up(10, 5);
    for (int round = 0; round < 2; round++) begin
      traffic_random(100, 0);
      cycles(300);
      read_done = 0;
      accepted_before = axi_addresses_accepted;
      fork
        begin
          if (round == 0)
            axi_read(ADDR_GROUPS, value, ok, 4);
          else
            axi_write(ADDR_ERROR, 32'h1ff, ok, 4);
          if (!ok)
            bench_fail("a transfer accepted before the core reset got no response");
          read_done = 1;
        end
      join_none
      wait (axi_addresses_accepted != accepted_before);
      cycles(1);
      @(drive_event);
      rst_n = 0;
      repeat (12) @(drive_event);
      hook_first_cycle = 1;
      rst_n = 1;
      @(first_cycle_event);
      axi_read(ADDR_GROUPS, first_value, first_ok);
      if (!first_ok || first_value > 2)
        bench_fail($sformatf("GROUPS read in the first cycles after the core reset: %0d", first_value));
      cycles(20);
      if (!read_done)
        bench_fail("the transfer in flight at the core reset never ended");
      quiet_check($sformatf("core reset %0d", round));
    end
    // a core reset landing in each cycle of a restore
    for (int offset = 0; offset < 7; offset++) begin
      group_record g;
      traffic_off();
      rob_enable = 1;
      send_group(offset % 2, 2, 1, 0, 1, g);
      send_group(offset % 2, 3, 0, 0, 1, g);
      cycles(4);
      send_resolution(offset % 2, slot_of(g), 1);
      repeat (offset) @(drive_event);
      core_reset(8);
      while (br_ready !== 1'b1)
        cycles(1);
      cycles(8);
    end
    quiet_check("core resets during restores");
    traffic_random(100, 10);
    cycles(300);
    quiet_check("after the core resets");
  endtask

  task automatic test_reset_axi();
    bit [31:0] value;
    bit ok;
    start_up(10, 5);
    for (int round = 0; round < 3; round++) begin
      traffic_random(100, 0);
      cycles(150);
      release_forced(0, '{pick_unheld(0)}, '{}, '{});
      fork
        begin
          if (round == 1)
            axi_write(ADDR_ERROR, 32'h1ff, ok);
          else
            axi_read(ADDR_GROUPS, value, ok, round == 2 ? 20 : 0);
        end
        begin
          cycles(2 + 2 * round);
          axi_reset(6);
        end
      join
      read_reg(ADDR_ID, value);
      if (value != 32'h56435201)
        bench_fail($sformatf("first read after the AXI reset: %h", value));
      if (round == 1) begin
        model.error_must[ERR_ROB_VEC] = 0;
        model.error_may[ERR_ROB_VEC] = 1;
      end
      cycles(100);
      quiet_check($sformatf("AXI reset %0d", round));
    end
  endtask

  // rst_n falling in each of 16 core cycles around a read of GROUPS and a write of ERROR, from 4 cycles before the
  // request to 11 after it; the monitor fails any transfer accepted at an aclk edge that ends a core cycle with
  // br_ready low, and each request must still be accepted once the reset has ended
  task automatic reset_around_transfers();
    int accepted_in_reset_before = axi_accepted_in_core_reset;
    int guard;
    bit lost;
    traffic_off();
    while (read_lock || write_lock)
      @(aclk_drive_event);
    read_lock = 1;
    write_lock = 1;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -4; offset < 12; offset++) begin
        cycles(24);
        @(aclk_drive_event);
        lost = 0;
        fork
          begin
            repeat (4) @(drive_event);
            if (kind == 0) begin
              s_axi_araddr = ADDR_GROUPS;
              s_axi_arvalid = 1;
              s_axi_rready = 1;
            end else begin
              s_axi_awaddr = ADDR_ERROR;
              s_axi_wdata = 32'h0000_01ff;
              s_axi_wstrb = 4'hf;
              s_axi_awvalid = 1;
              s_axi_wvalid = 1;
              s_axi_bready = 1;
            end
            guard = 0;
            forever begin
              @(aclk_sample_event);
              if (kind == 0 && s_axi_arready === 1'b1)
                break;
              if (kind == 1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
                break;
              guard++;
              if (guard > 40) begin
                lost = 1;
                break;
              end
            end
            @(aclk_drive_event);
            s_axi_arvalid = 0;
            s_axi_awvalid = 0;
            s_axi_wvalid = 0;
            guard = 0;
            while (!lost) begin
              @(aclk_sample_event);
              if (kind == 0 && s_axi_rvalid === 1'b1)
                break;
              if (kind == 1 && s_axi_bvalid === 1'b1)
                break;
              guard++;
              if (guard > 40)
                lost = 1;
            end
            @(aclk_drive_event);
            s_axi_rready = 0;
            s_axi_bready = 0;
            if (lost)
              bench_fail($sformatf("%s with rst_n falling %0d core cycles from its request never completed",
                                   kind == 0 ? "read" : "write", offset));
          end
          begin
            repeat (4 + offset) @(drive_event);
            rst_n = 0;
            repeat (8) @(drive_event);
            rst_n = 1;
          end
        join
        while (br_ready !== 1'b1)
          cycles(1);
      end
    end
    read_lock = 0;
    write_lock = 0;
    $display("reset around transfers: %0d of 32 transfers accepted at an aclk edge ending a core cycle with br_ready low",
             axi_accepted_in_core_reset - accepted_in_reset_before);
    quiet_check("reset around transfers");
  endtask

  task automatic test_reset_min();
    bit [31:0] value;
    bit ok;
    bit done;
    start_up(8, 4);
    traffic_random(100, 0);
    cycles(150);
    core_reset(8);
    cycles(100);
    quiet_check("minimum core reset");
    traffic_random(100, 0);
    cycles(150);
    axi_reset(4);
    read_reg(ADDR_ID, value);
    cycles(100);
    quiet_check("minimum AXI reset");
    traffic_random(100, 0);
    cycles(150);
    fork
      core_reset(8);
      axi_reset(4);
    join
    read_reg(ADDR_ID, value);
    cycles(60);
    quiet_check("both resets");

    // a reset landing in each cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        traffic_random(100, 0);
        done = 0;
        fork
          begin
            if (offset % 2 == 0)
              axi_read(ADDR_GROUPS, value, ok, offset % 4);
            else
              axi_write(ADDR_ERROR, 32'h1ff, ok, offset % 3);
            if (kind == 0 && !ok)
              bench_fail($sformatf("transfer lost to a core reset %0d cycles into it", offset));
            done = 1;
          end
          begin
            repeat (offset) @(drive_event);
            if (kind != 1)
              fork
                core_reset(8);
              join_none
            if (kind != 0)
              axi_reset(4);
            else
              core_reset(8);
          end
        join
        wait (done);
        if (kind != 0)
          model.error_may = 9'h1ff;
        read_reg(ADDR_ID, value);
        if (value != 32'h56435201)
          bench_fail($sformatf("ID after a reset %0d cycles into a transfer: %h", offset, value));
        cycles(20);
      end
    end
    quiet_check("reset sweep");
    reset_around_transfers();
  endtask

  task automatic test_random();
    int free_moving_before;
    bit [31:0] value;
    bit ok;
    start_up(10, 5);
    traffic_random(100, 20);
    fork
      forever begin
        axi_read(12'($urandom_range(22) * 4), value, ok);
        cycles($urandom_range(40));
      end
    join_none
    for (int round = 0; round < 5; round++) begin
      rn_idle_per_mille = $urandom_range(300);
      br_delay_max = 6 + $urandom_range(40);
      rob_delay_max = 4 + $urandom_range(40);
      mispredict_per_mille = $urandom_range(200);
      cycles(500);
      if (round == 2) begin
        core_reset(9 + $urandom_range(4));
        cycles(20);
      end
      restore_descending();
      quiet_check($sformatf("random round %0d", round));
    end

    // FREE read back to back
    traffic_random(100, 20);
    free_moving_before = free_reads_moving;
    free_reads_start();
    cycles(600);
    free_reads_stop();
    restore_descending();
    quiet_check("FREE reads in random traffic");
    free_reads_expect("random", free_moving_before, 20);
  endtask

  initial begin
    model = new();
    drive = '0;
    forced = '0;
    rst_n = 0;
    aresetn = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("watch_vec=%d", model.watch_vec))
      model.watch_vec = -1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 100;
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "single_thread": test_single_thread();
      "exhaust": test_exhaust();
      "recovery": test_recovery();
      "errors": test_errors();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_min": test_reset_min();
      "random": test_random();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // watchdog
  initial begin
    real watchdog_period;
    if (!$value$plusargs("period_ns=%f", watchdog_period))
      watchdog_period = 1.1111;
    #(watchdog_period * 60000.0 + 100.0);
    $display("ERROR watchdog: test %s still running at cycle %0d", test_name, model.cycle);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
