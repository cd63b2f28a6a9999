package vcr_model_pkg;

  localparam int VEC_REGS = 256;
  localparam int PRED_REGS = 96;
  localparam int CFG_REGS = 16;
  localparam int CFG_RESERVE_LIMIT = 6;

  localparam int ERR_BR_RANGE = 0;
  localparam int ERR_BR_NOT_LIVE = 1;
  localparam int ERR_BR_THREAD = 2;
  localparam int ERR_BR_RESOLVED = 3;
  localparam int ERR_BR_EARLY = 4;
  localparam int ERR_ROB_VEC = 5;
  localparam int ERR_ROB_PRED = 6;
  localparam int ERR_ROB_CFG = 7;
  localparam int ERR_ROB_RANGE = 8;

  typedef struct packed {
    logic        rn_valid;
    logic        rn_thread;
    logic        rn_ckpt;
    logic [5:0]  rn_vec_valid;
    logic [29:0] rn_vec_arch;
    logic [1:0]  rn_pred_valid;
    logic [7:0]  rn_pred_arch;
    logic        rn_cfg_valid;
    logic [1:0]  rn_cfg_arch;
    logic        br_valid;
    logic        br_thread;
    logic [6:0]  br_ckpt;
    logic        br_mispredict;
    logic        rob_valid;
    logic        rob_thread;
    logic [5:0]  rob_vec_valid;
    logic [47:0] rob_vec_id;
    logic [1:0]  rob_pred_valid;
    logic [13:0] rob_pred_id;
    logic        rob_cfg_valid;
    logic [3:0]  rob_cfg_id;
  } port_in_t;

  typedef struct packed {
    logic [1:0]   rn_ready;
    logic [47:0]  vec_offer;
    logic [5:0]   vec_offer_valid;
    logic [13:0]  pred_offer;
    logic [1:0]   pred_offer_valid;
    logic [3:0]   cfg_offer;
    logic [1:0]   cfg_offer_valid;
    logic [6:0]   slot_offer;
    logic [1:0]   slot_offer_valid;
    logic         rs_valid;
    logic         rs_thread;
    logic [383:0] rs_map;
    logic         br_ready;
    logic         rob_ready;
  } port_out_t;

  typedef struct {
    int          due;
    int          start;
    bit          thread;
    bit [383:0]  map;
  } restore_t;

  class group_record;
    int seq;
    int cycle;
    bit thread;
    int vec_new[$];
    int vec_prev[$];
    int pred_new[$];
    int pred_prev[$];
    int cfg_new[$];
    int cfg_prev[$];
    int slot = -1;
    int rob_due;
  endclass

  class checkpoint_record;
    int slot;
    bit thread;
    int seq;
    int cycle;
    bit [383:0] map;
    bit resolved;
    bit mispredicted;
    int resolve_due;
    bit resolve_mispredict;
  endclass

  class vcr_model;
    int pool = 128;
    int cycle = 0;
    int errors = 0;
    int max_errors = 20;
    bit active = 0;
    bit quiet = 0;

    bit [383:0] map[2];
    bit held_vec[VEC_REGS];
    bit held_pred[PRED_REGS];
    bit held_cfg[CFG_REGS];
    bit back_vec[VEC_REGS];
    bit back_pred[PRED_REGS];
    bit back_cfg[CFG_REGS];
    int back_from_vec[VEC_REGS];
    int back_from_pred[PRED_REGS];
    int back_from_cfg[CFG_REGS];
    int released_vec[VEC_REGS];
    int released_pred[PRED_REGS];
    int released_cfg[CFG_REGS];
    int cfg_extra[2];
    int cfg_back[2];

    checkpoint_record live[2][$];
    checkpoint_record slot_owner[128];
    bit slot_squashed[128];
    group_record groups[2][$];
    int seq = 0;

    int recovery_state[2];
    int recovery_sure_until[2];
    int recovery_deadline[2];
    int recovery_start[2];
    int recovery_end_seen[2];
    int ready_loose_until[2];
    int frozen_count[2];
    int watch_vec = -1;
    int back_list_vec[2][$];
    int back_list_pred[2][$];
    int back_list_cfg[2][$];

    restore_t restores[$];
    int worst_restore = 0;
    int restore_count = 0;

    int unsigned count_groups = 0;
    int unsigned count_checkpoints = 0;
    int unsigned count_resolves = 0;
    int unsigned count_mispredicts = 0;
    int unsigned count_releases = 0;
    int unsigned count_retired = 0;
    bit [8:0] error_must = 0;
    bit [8:0] error_may = 0;
    int last_error_cycle = 0;

    bit have_previous = 0;
    int previous_vec[$];
    int previous_pred[$];
    int previous_cfg = 0;
    bit [1:0] previous_cfg_valid = 0;

    int accepted_vec = 0;
    int accepted_pred = 0;
    bit accepted_cfg = 0;
    bit accepted = 0;
    bit accepted_thread = 0;
    group_record last_group;

    function new();
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_errors)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void reset_state();
      for (int t = 0; t < 2; t++) begin
        for (int r = 0; r < 32; r++)
          map[t][8*r +: 8] = 8'(t * 32 + r);
        for (int r = 0; r < 16; r++)
          map[t][256 + 7*r +: 7] = 7'(t * 16 + r);
        for (int r = 0; r < 4; r++)
          map[t][368 + 4*r +: 4] = 4'(t * 4 + r);
        live[t].delete();
        groups[t].delete();
        back_list_vec[t].delete();
        back_list_pred[t].delete();
        back_list_cfg[t].delete();
        cfg_extra[t] = 0;
        cfg_back[t] = 0;
        recovery_state[t] = 0;
        recovery_end_seen[t] = 0;
        ready_loose_until[t] = -1;
      end
      for (int p = 0; p < VEC_REGS; p++) begin
        held_vec[p] = p < 64;
        back_vec[p] = 0;
        released_vec[p] = -100;
      end
      for (int p = 0; p < PRED_REGS; p++) begin
        held_pred[p] = p < 32;
        back_pred[p] = 0;
        released_pred[p] = -100;
      end
      for (int p = 0; p < CFG_REGS; p++) begin
        held_cfg[p] = p < 8;
        back_cfg[p] = 0;
        released_cfg[p] = -100;
      end
      for (int s = 0; s < 128; s++) begin
        slot_owner[s] = null;
        slot_squashed[s] = 0;
      end
      restores.delete();
      count_groups = 0;
      count_checkpoints = 0;
      count_resolves = 0;
      count_mispredicts = 0;
      count_releases = 0;
      count_retired = 0;
      error_must = 0;
      error_may = 0;
      have_previous = 0;
    endfunction

    function int vec_map(bit t, int r);
      return map[t][8*r +: 8];
    endfunction

    function int pred_map(bit t, int r);
      return map[t][256 + 7*r +: 7];
    endfunction

    function int cfg_map(bit t, int r);
      return map[t][368 + 4*r +: 4];
    endfunction

    function string map_diff(bit [383:0] expected, logic [383:0] seen);
      string text = "";
      for (int r = 0; r < 32; r++)
        if (seen[8*r +: 8] !== expected[8*r +: 8])
          text = {text, $sformatf(" v%0d=%0d/%0d", r, seen[8*r +: 8], expected[8*r +: 8])};
      for (int r = 0; r < 16; r++)
        if (seen[256 + 7*r +: 7] !== expected[256 + 7*r +: 7])
          text = {text, $sformatf(" p%0d=%0d/%0d", r, seen[256 + 7*r +: 7], expected[256 + 7*r +: 7])};
      for (int r = 0; r < 4; r++)
        if (seen[368 + 4*r +: 4] !== expected[368 + 4*r +: 4])
          text = {text, $sformatf(" c%0d=%0d/%0d", r, seen[368 + 4*r +: 4], expected[368 + 4*r +: 4])};
      return text;
    endfunction

    // live slots of a thread that the block may already have released in order
    function int releasable_count(bit t);
      int n = 0;
      if (recovery_state[t] == 1)
        return frozen_count[t] < live[t].size() ? frozen_count[t] : live[t].size();
      foreach (live[t][k]) begin
        if (live[t][k].resolved || (live[t][k].mispredicted && recovery_state[t] != 1))
          n++;
        else
          break;
      end
      return n;
    endfunction

    function int sure_live_count(bit t);
      return live[t].size() - releasable_count(t);
    endfunction

    function int live_position(int slot);
      checkpoint_record c = slot_owner[slot];
      if (c == null)
        return -1;
      foreach (live[c.thread][k])
        if (live[c.thread][k] == c)
          return k;
      return -1;
    endfunction

    function bit maybe_released(int slot);
      checkpoint_record c = slot_owner[slot];
      int k;
      if (c == null)
        return 0;
      k = live_position(slot);
      return k >= 0 && k < releasable_count(c.thread);
    endfunction

    function void release_head(bit t);
      checkpoint_record c = live[t].pop_front();
      slot_owner[c.slot] = null;
      count_releases++;
      if (frozen_count[t] > 0)
        frozen_count[t]--;
    endfunction

    function void release_through(int slot);
      checkpoint_record c = slot_owner[slot];
      bit t = c.thread;
      while (live[t].size() > 0) begin
        bit last = live[t][0] == c;
        release_head(t);
        if (last)
          break;
      end
    endfunction

    function int cfg_extra_low(bit t);
      return cfg_extra[t] - cfg_back[t];
    endfunction

    function int held_count_vec();
      int n = 0;
      foreach (held_vec[p])
        n += held_vec[p] || back_vec[p];
      return n;
    endfunction

    function int held_count_pred();
      int n = 0;
      foreach (held_pred[p])
        n += held_pred[p] || back_pred[p];
      return n;
    endfunction

    function int held_count_cfg();
      int n = 0;
      foreach (held_cfg[p])
        n += held_cfg[p] || back_cfg[p];
      return n;
    endfunction

    function int free_vec();
      return VEC_REGS - held_count_vec();
    endfunction

    function int free_pred();
      return PRED_REGS - held_count_pred();
    endfunction

    function int free_cfg();
      return CFG_REGS - held_count_cfg();
    endfunction

    function int live_total();
      return live[0].size() + live[1].size();
    endfunction

    function bit in_recovery(bit t);
      return recovery_state[t] != 0;
    endfunction

    function int leading_ones(logic [5:0] valid);
      int n = 0;
      for (int k = 0; k < 6; k++) begin
        if (valid[k] !== 1'b1)
          break;
        n++;
      end
      return n;
    endfunction

    // coverage is checked by destination position
    function bit covered(port_in_t in, port_out_t out, bit t);
      for (int k = 0; k < 6; k++)
        if (in.rn_vec_valid[k] && out.vec_offer_valid[k] !== 1'b1)
          return 0;
      for (int k = 0; k < 2; k++)
        if (in.rn_pred_valid[k] && out.pred_offer_valid[k] !== 1'b1)
          return 0;
      if (in.rn_cfg_valid && out.cfg_offer_valid[t] !== 1'b1)
        return 0;
      if (in.rn_ckpt && out.slot_offer_valid[t] !== 1'b1)
        return 0;
      return 1;
    endfunction

    function void check_offers(port_out_t out);
      int seen[int];
      int n;
      n = leading_ones(out.vec_offer_valid);
      if (out.vec_offer_valid !== 6'((1 << n) - 1))
        fail($sformatf("vector offer valid bits %b are not thermometer coded", out.vec_offer_valid));
      for (int k = 0; k < n; k++) begin
        int p = out.vec_offer[8*k +: 8];
        if (held_vec[p])
          fail($sformatf("vector offer %0d names p%0d, which is allocated", k, p));
        if (back_vec[p] && cycle < back_from_vec[p])
          fail($sformatf("vector offer %0d names wrong-path p%0d before its walk can have returned it", k, p));
        if (cycle < released_vec[p] + 2)
          fail($sformatf("vector offer %0d names p%0d, released by the ROB in cycle %0d", k, p, released_vec[p]));
        if (seen.exists(p))
          fail($sformatf("vector p%0d offered twice", p));
        seen[p] = 1;
      end
      if (have_previous) begin
        foreach (previous_vec[k])
          if (!seen.exists(previous_vec[k]))
            fail($sformatf("vector p%0d was offered and not taken, and is no longer offered", previous_vec[k]));
      end

      seen.delete();
      n = leading_ones({4'b0, out.pred_offer_valid});
      if (out.pred_offer_valid === 2'b10 || $isunknown(out.pred_offer_valid))
        fail($sformatf("predicate offer valid bits %b are not thermometer coded", out.pred_offer_valid));
      for (int k = 0; k < n; k++) begin
        int p = out.pred_offer[7*k +: 7];
        if (p >= PRED_REGS)
          fail($sformatf("predicate offer %0d names p%0d, out of range", k, p));
        else begin
          if (held_pred[p])
            fail($sformatf("predicate offer %0d names p%0d, which is allocated", k, p));
          if (back_pred[p] && cycle < back_from_pred[p])
            fail($sformatf("predicate offer %0d names wrong-path p%0d too early", k, p));
          if (cycle < released_pred[p] + 2)
            fail($sformatf("predicate offer %0d names p%0d, released by the ROB in cycle %0d", k, p, released_pred[p]));
        end
        if (seen.exists(p))
          fail($sformatf("predicate p%0d offered twice", p));
        seen[p] = 1;
      end
      if (have_previous) begin
        foreach (previous_pred[k])
          if (!seen.exists(previous_pred[k]))
            fail($sformatf("predicate p%0d was offered and not taken, and is no longer offered", previous_pred[k]));
      end

      if (out.cfg_offer_valid != 0) begin
        int p = out.cfg_offer;
        if (held_cfg[p])
          fail($sformatf("configuration offer names c%0d, which is allocated", p));
        if (back_cfg[p] && cycle < back_from_cfg[p])
          fail($sformatf("configuration offer names wrong-path c%0d too early", p));
        if (cycle < released_cfg[p] + 2)
          fail($sformatf("configuration offer names c%0d, released by the ROB in cycle %0d", p, released_cfg[p]));
      end
      for (int t = 0; t < 2; t++)
        if (out.cfg_offer_valid[t] && cfg_extra_low(t) >= CFG_RESERVE_LIMIT)
          fail($sformatf("configuration offer valid for thread %0d, which holds %0d beyond its own", t, cfg_extra_low(t)));
      if (have_previous && previous_cfg_valid != 0) begin
        if (out.cfg_offer !== 4'(previous_cfg) || (out.cfg_offer_valid & previous_cfg_valid) != previous_cfg_valid)
          fail($sformatf("configuration offer c%0d (valid %b) was not taken and changed to c%0d (valid %b)",
                         previous_cfg, previous_cfg_valid, out.cfg_offer, out.cfg_offer_valid));
      end

      if (out.slot_offer_valid != 0) begin
        int s = out.slot_offer;
        if (s >= pool)
          fail($sformatf("slot offer %0d is not below POOL %0d", s, pool));
        else if (slot_owner[s] != null) begin
          if (maybe_released(s))
            release_through(s);
          else
            fail($sformatf("slot offer %0d names a live checkpoint of thread %0d", s, slot_owner[s].thread));
        end
      end
      for (int t = 0; t < 2; t++)
        if (out.slot_offer_valid[t] && sure_live_count(t) >= pool - 8)
          fail($sformatf("slot offer valid for thread %0d, which holds %0d live checkpoints", t, sure_live_count(t)));
    endfunction

    function void check_restore(port_out_t out);
      if (restores.size() > 0 && restores[0].due < cycle - 20) begin
        fail($sformatf("restore of thread %0d, mispredicted in cycle %0d, never delivered", restores[0].thread, restores[0].start));
        void'(restores.pop_front());
      end
      if (out.rs_valid === 1'b1) begin
        restore_t r;
        if (restores.size() == 0) begin
          fail("rs_valid high with no restore due");
          return;
        end
        r = restores.pop_front();
        if (r.due != cycle)
          fail($sformatf("restore of thread %0d, mispredicted in cycle %0d, delivered in cycle %0d of the recovery, not 6",
                         r.thread, r.start, cycle - r.start + 1));
        if (cycle - r.start + 1 > worst_restore)
          worst_restore = cycle - r.start + 1;
        restore_count++;
        if (out.rs_thread !== r.thread)
          fail($sformatf("restore thread %b, expected %0d", out.rs_thread, r.thread));
        if (out.rs_map !== r.map)
          fail($sformatf("restore of thread %0d differs (seen/expected):%s", r.thread, map_diff(r.map, out.rs_map)));
      end else if (out.rs_valid !== 1'b0) begin
        fail("rs_valid unknown");
      end else if (restores.size() > 0 && restores[0].due == cycle) begin
        fail($sformatf("restore of thread %0d, mispredicted in cycle %0d, missing in cycle 6", restores[0].thread, restores[0].start));
      end
    endfunction

    function void end_recovery(bit t);
      recovery_state[t] = 0;
      recovery_end_seen[t] = cycle;
      foreach (back_list_vec[t][k])
        back_vec[back_list_vec[t][k]] = 0;
      foreach (back_list_pred[t][k])
        back_pred[back_list_pred[t][k]] = 0;
      foreach (back_list_cfg[t][k])
        back_cfg[back_list_cfg[t][k]] = 0;
      back_list_vec[t].delete();
      back_list_pred[t].delete();
      back_list_cfg[t].delete();
      cfg_extra[t] -= cfg_back[t];
      cfg_back[t] = 0;
      foreach (live[t][k])
        if (live[t][k].mispredicted)
          live[t][k].resolved = 1;
    endfunction

    function void check_ready(port_in_t in, port_out_t out);
      for (int t = 0; t < 2; t++) begin
        bit presented = in.rn_valid && in.rn_thread == t;
        bit is_covered = presented ? covered(in, out, t) : 1;
        logic ready = out.rn_ready[t];
        if (recovery_state[t] == 1 && cycle > recovery_sure_until[t])
          recovery_state[t] = 2;
        if (recovery_state[t] == 1) begin
          if (ready !== 1'b0)
            fail($sformatf("rn_ready[%0d] high in cycle %0d of a recovery", t, cycle - recovery_start[t] + 1));
        end else if (recovery_state[t] == 2) begin
          if (!presented || is_covered) begin
            if (ready === 1'b1)
              end_recovery(t);
            else if (cycle > recovery_deadline[t])
              fail($sformatf("rn_ready[%0d] still low %0d cycles after the last mispredict", t, cycle - recovery_start[t]));
          end else if (ready !== 1'b0) begin
            fail($sformatf("rn_ready[%0d] high for a group that the offers do not cover", t));
          end
        end else if (cycle <= ready_loose_until[t]) begin
          if (ready === 1'b1 && !is_covered)
            fail($sformatf("rn_ready[%0d] high for a group that the offers do not cover", t));
        end else if (ready !== is_covered) begin
          if (presented)
            fail($sformatf("rn_ready[%0d] is %b for a group with vector %b, predicate %b, cfg %0d, ckpt %0d; offers valid %b %b %b %b",
                           t, ready, in.rn_vec_valid, in.rn_pred_valid, in.rn_cfg_valid, in.rn_ckpt,
                           out.vec_offer_valid, out.pred_offer_valid, out.cfg_offer_valid, out.slot_offer_valid));
          else
            fail($sformatf("rn_ready[%0d] is %b with no group of that thread presented and no recovery", t, ready));
        end
      end
    endfunction

    function void rob_release(port_in_t in);
      bit t = in.rob_thread;
      for (int k = 0; k < 6; k++) begin
        if (in.rob_vec_valid[k]) begin
          int p = in.rob_vec_id[8*k +: 8];
          bit repeated = 0;
          for (int j = 0; j < k; j++)
            if (in.rob_vec_valid[j] && in.rob_vec_id[8*j +: 8] == p)
              repeated = 1;
          if (back_vec[p])
            fail($sformatf("testbench released wrong-path p%0d before its walk ended", p));
          if (p == watch_vec)
            $display("watch cycle %0d: ROB releases p%0d (thread %0d), held %0d repeated %0d", cycle, p, t, held_vec[p], repeated);
          if (held_vec[p] && !repeated) begin
            held_vec[p] = 0;
            released_vec[p] = cycle;
            count_retired++;
          end else begin
            error_must[ERR_ROB_VEC] = 1;
            last_error_cycle = cycle;
          end
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (in.rob_pred_valid[k]) begin
          int p = in.rob_pred_id[7*k +: 7];
          bit repeated = in.rob_pred_valid[0] && k == 1 && in.rob_pred_id[6:0] == p;
          if (p >= PRED_REGS) begin
            error_must[ERR_ROB_RANGE] = 1;
            last_error_cycle = cycle;
          end else begin
            if (back_pred[p])
              fail($sformatf("testbench released wrong-path predicate p%0d before its walk ended", p));
            if (held_pred[p] && !repeated) begin
              held_pred[p] = 0;
              released_pred[p] = cycle;
              count_retired++;
            end else begin
              error_must[ERR_ROB_PRED] = 1;
              last_error_cycle = cycle;
            end
          end
        end
      end
      if (in.rob_cfg_valid) begin
        int p = in.rob_cfg_id;
        if (back_cfg[p])
          fail($sformatf("testbench released wrong-path c%0d before its walk ended", p));
        if (held_cfg[p]) begin
          held_cfg[p] = 0;
          released_cfg[p] = cycle;
          count_retired++;
          cfg_extra[t]--;
        end else begin
          error_must[ERR_ROB_CFG] = 1;
          last_error_cycle = cycle;
        end
      end
    endfunction

    // error flag of a resolution, -1 when legal, with the other flag the block may raise instead
    function int resolution_error(bit t, int s, output int other);
      checkpoint_record c;
      other = -2;
      if (s >= pool)
        return ERR_BR_RANGE;
      c = slot_owner[s];
      if (c == null)
        return ERR_BR_NOT_LIVE;
      if (maybe_released(s))
        other = ERR_BR_NOT_LIVE;
      if (c.thread != t)
        return ERR_BR_THREAD;
      if (c.resolved || c.mispredicted)
        return ERR_BR_RESOLVED;
      if (cycle < c.cycle + 4)
        return ERR_BR_EARLY;
      return -1;
    endfunction

    function void squash(bit t, checkpoint_record b);
      while (live[t].size() > 0 && live[t][$] != b) begin
        checkpoint_record c = live[t].pop_back();
        slot_owner[c.slot] = null;
        slot_squashed[c.slot] = 1;
        count_releases++;
      end
      while (groups[t].size() > 0 && groups[t][$].seq > b.seq) begin
        group_record g = groups[t].pop_back();
        foreach (g.vec_new[k]) begin
          if (g.vec_new[k] == watch_vec)
            $display("watch cycle %0d: p%0d of group %0d is on the wrong path", cycle, watch_vec, g.seq);
          held_vec[g.vec_new[k]] = 0;
          back_vec[g.vec_new[k]] = 1;
          back_from_vec[g.vec_new[k]] = cycle + 2;
          back_list_vec[t].push_back(g.vec_new[k]);
        end
        foreach (g.pred_new[k]) begin
          held_pred[g.pred_new[k]] = 0;
          back_pred[g.pred_new[k]] = 1;
          back_from_pred[g.pred_new[k]] = cycle + 2;
          back_list_pred[t].push_back(g.pred_new[k]);
        end
        foreach (g.cfg_new[k]) begin
          held_cfg[g.cfg_new[k]] = 0;
          back_cfg[g.cfg_new[k]] = 1;
          back_from_cfg[g.cfg_new[k]] = cycle + 2;
          back_list_cfg[t].push_back(g.cfg_new[k]);
          cfg_back[t]++;
        end
      end
      // releases decided before the block saw the mispredict can still land
      if (recovery_state[t] != 1)
        frozen_count[t] = releasable_count(t);
      b.mispredicted = 1;
      map[t] = b.map;
      restores.push_back('{due: cycle + 5, start: cycle, thread: t, map: b.map});
      recovery_state[t] = 1;
      recovery_start[t] = cycle;
      recovery_sure_until[t] = cycle + 5;
      recovery_deadline[t] = cycle + 2 * pool + 20;
    endfunction

    function void take_group(port_in_t in, port_out_t out);
      bit t = in.rn_thread;
      group_record g = new();
      int n = 0;
      seq++;
      g.seq = seq;
      g.cycle = cycle;
      g.thread = t;
      for (int k = 0; k < 6; k++) begin
        if (in.rn_vec_valid[k]) begin
          int r = in.rn_vec_arch[5*k +: 5];
          int p = out.vec_offer[8*n +: 8];
          n++;
          if (p == watch_vec || vec_map(t, r) == watch_vec)
            $display("watch cycle %0d: thread %0d group %0d maps v%0d to p%0d, previously p%0d", cycle, t, seq, r, p, vec_map(t, r));
          g.vec_prev.push_back(vec_map(t, r));
          g.vec_new.push_back(p);
          map[t][8*r +: 8] = 8'(p);
          held_vec[p] = 1;
          back_vec[p] = 0;
        end
      end
      accepted_vec = n;
      n = 0;
      for (int k = 0; k < 2; k++) begin
        if (in.rn_pred_valid[k]) begin
          int r = in.rn_pred_arch[4*k +: 4];
          int p = out.pred_offer[7*n +: 7];
          n++;
          g.pred_prev.push_back(pred_map(t, r));
          g.pred_new.push_back(p);
          map[t][256 + 7*r +: 7] = 7'(p);
          held_pred[p] = 1;
          back_pred[p] = 0;
        end
      end
      accepted_pred = n;
      accepted_cfg = in.rn_cfg_valid;
      if (in.rn_cfg_valid) begin
        int r = in.rn_cfg_arch;
        int p = out.cfg_offer;
        g.cfg_prev.push_back(cfg_map(t, r));
        g.cfg_new.push_back(p);
        map[t][368 + 4*r +: 4] = 4'(p);
        held_cfg[p] = 1;
        back_cfg[p] = 0;
        cfg_extra[t]++;
      end
      if (in.rn_ckpt) begin
        checkpoint_record c = new();
        c.slot = out.slot_offer;
        c.thread = t;
        c.seq = seq;
        c.cycle = cycle;
        c.map = map[t];
        live[t].push_back(c);
        slot_owner[c.slot] = c;
        slot_squashed[c.slot] = 0;
        g.slot = c.slot;
        count_checkpoints++;
      end
      groups[t].push_back(g);
      count_groups++;
      last_group = g;
    endfunction

    function void step(port_in_t in, port_out_t out);
      int resolve_error;
      int resolve_other;
      bit resolve_legal;
      cycle++;
      accepted = 0;
      last_group = null;

      if (out.br_ready !== 1'b1) begin
        if (active) begin
          reset_state();
          active = 0;
        end
        if (out.rn_ready !== 0 || out.vec_offer_valid !== 0 || out.pred_offer_valid !== 0 ||
            out.cfg_offer_valid !== 0 || out.slot_offer_valid !== 0 || out.rs_valid !== 0 || out.rob_ready !== 0)
          fail($sformatf("in reset: rn_ready %b offers valid %b %b %b %b rs_valid %b rob_ready %b", out.rn_ready,
                         out.vec_offer_valid, out.pred_offer_valid, out.cfg_offer_valid, out.slot_offer_valid,
                         out.rs_valid, out.rob_ready));
        return;
      end
      if (!active) begin
        active = 1;
        have_previous = 0;
      end

      if (out.rob_ready !== 1'b1)
        fail($sformatf("rob_ready is %b out of reset", out.rob_ready));
      if ($isunknown({out.rn_ready, out.vec_offer_valid, out.pred_offer_valid, out.cfg_offer_valid,
                      out.slot_offer_valid, out.rs_valid}))
        fail("control output unknown");
      for (int k = 0; k < 6; k++)
        if (out.vec_offer_valid[k] === 1'b1 && $isunknown(out.vec_offer[8*k +: 8]))
          fail("valid vector offer unknown");
      if ((out.pred_offer_valid[0] === 1'b1 && $isunknown(out.pred_offer[6:0])) ||
          (out.pred_offer_valid[1] === 1'b1 && $isunknown(out.pred_offer[13:7])))
        fail("valid predicate offer unknown");
      if (out.cfg_offer_valid != 0 && $isunknown(out.cfg_offer))
        fail("valid configuration offer unknown");
      if (out.slot_offer_valid != 0 && $isunknown(out.slot_offer))
        fail("valid slot offer unknown");

      check_offers(out);
      check_restore(out);
      check_ready(in, out);

      if (in.rob_valid)
        rob_release(in);

      resolve_legal = 0;
      if (in.br_valid) begin
        resolve_error = resolution_error(in.br_thread, in.br_ckpt, resolve_other);
        if (resolve_other != -2 && resolve_other != resolve_error) begin
          if (resolve_error < 0)
            fail("testbench resolved a slot that may or may not have been released");
          else begin
            error_may[resolve_error] = 1;
            error_may[resolve_other] = 1;
          end
        end else if (resolve_error >= 0) begin
          error_must[resolve_error] = 1;
        end else begin
          resolve_legal = 1;
        end
        if (resolve_error >= 0) begin
          last_error_cycle = cycle;
          if (in.br_mispredict)
            ready_loose_until[in.br_thread] = cycle + 2;
        end
      end

      accepted = in.rn_valid && out.rn_ready[in.rn_thread] === 1'b1 && covered(in, out, in.rn_thread);
      accepted_thread = in.rn_thread;
      accepted_vec = 0;
      accepted_pred = 0;
      accepted_cfg = 0;
      if (accepted)
        take_group(in, out);

      if (resolve_legal) begin
        checkpoint_record c = slot_owner[in.br_ckpt];
        if (in.br_mispredict) begin
          count_mispredicts++;
          squash(in.br_thread, c);
        end else begin
          count_resolves++;
          c.resolved = 1;
        end
      end

      // offers not taken in this cycle must still be offered in the next
      previous_vec.delete();
      for (int k = accepted_vec; k < leading_ones(out.vec_offer_valid); k++)
        previous_vec.push_back(out.vec_offer[8*k +: 8]);
      previous_pred.delete();
      for (int k = accepted_pred; k < leading_ones({4'b0, out.pred_offer_valid}); k++)
        previous_pred.push_back(out.pred_offer[7*k +: 7]);
      previous_cfg = out.cfg_offer;
      previous_cfg_valid = out.cfg_offer_valid;
      if (accepted && accepted_cfg)
        previous_cfg_valid = 0;
      have_previous = 1;
    endfunction

    // after an idle stretch every possible release has happened and wrong-path registers are back
    function void settle();
      for (int t = 0; t < 2; t++) begin
        if (recovery_state[t] != 0)
          fail($sformatf("thread %0d still in recovery when the block should be idle", t));
        while (live[t].size() > 0 && live[t][0].resolved)
          release_head(t);
      end
    endfunction

    function void check_error_read(bit [31:0] value);
      bit [8:0] seen = value[8:0];
      if (value[31:9] != 0 || (seen & error_must) != error_must || (seen & ~(error_must | error_may)) != 0)
        fail($sformatf("ERROR reads %h, expected %h with %h allowed", value, error_must, error_may));
    endfunction

    function void error_cleared(bit [8:0] bits);
      error_must &= ~bits;
      error_may &= ~bits;
    endfunction
  endclass

endpackage
