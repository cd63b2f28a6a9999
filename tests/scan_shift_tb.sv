`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int k = 0; k < CHAINS; k++)
      longest = (CHAIN_LENGTH[k] > longest) ? CHAIN_LENGTH[k] : longest;
    return longest;
  endfunction

  // every flop sees three loads of the longest chain, and every output is compared over the last two
  localparam int LONGEST = longest_chain();
  localparam int CYCLES = 3 * LONGEST + 16;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         aresetn = 1'b1;

  logic         rn_valid = 1'b0;
  logic         rn_thread = 1'b0;
  logic         rn_ckpt = 1'b0;
  logic [5:0]   rn_vec_valid = '0;
  logic [29:0]  rn_vec_arch = '0;
  logic [1:0]   rn_pred_valid = '0;
  logic [7:0]   rn_pred_arch = '0;
  logic         rn_cfg_valid = 1'b0;
  logic [1:0]   rn_cfg_arch = '0;
  logic [1:0]   rn_ready;
  logic [47:0]  rn_vec_offer;
  logic [5:0]   rn_vec_offer_valid;
  logic [13:0]  rn_pred_offer;
  logic [1:0]   rn_pred_offer_valid;
  logic [3:0]   rn_cfg_offer;
  logic [1:0]   rn_cfg_offer_valid;
  logic [6:0]   rn_slot_offer;
  logic [1:0]   rn_slot_offer_valid;
  logic         rs_valid;
  logic         rs_thread;
  logic [383:0] rs_map;
  logic         br_valid = 1'b0;
  logic         br_thread = 1'b0;
  logic [6:0]   br_ckpt = '0;
  logic         br_mispredict = 1'b0;
  logic         br_ready;
  logic         rob_valid = 1'b0;
  logic         rob_thread = 1'b0;
  logic [5:0]   rob_vec_valid = '0;
  logic [47:0]  rob_vec_id = '0;
  logic [1:0]   rob_pred_valid = '0;
  logic [13:0]  rob_pred_id = '0;
  logic         rob_cfg_valid = 1'b0;
  logic [3:0]   rob_cfg_id = '0;
  logic         rob_ready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  vcr dut (.*);

  // both clocks run at the shift period, in phase
  always begin
    #(PERIOD / 2) clk = 1'b1;
    aclk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    aclk = 1'b0;
  end

  logic [CHAINS-1:0] sent [CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int reported;
  int failed_chains;
  int total_checked;
  logic expected;

  // inputs change and outputs are read at the falling edge, half a period from every capture
  initial begin
    reported = 0;
    for (int k = 0; k < CHAINS; k++) begin
      checked[k] = 0;
      mismatches[k] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle < CHAIN_LENGTH[k])
          continue;
        expected = sent[cycle - CHAIN_LENGTH[k]][k] ^ CHAIN_INVERTS[k];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          mismatches[k]++;
          if (reported < 20) begin
            $display("scan shift: chain %0d, cycle %0d: scan_out = %b, expected %b (scan_in of cycle %0d)",
                     k, cycle, scan_out[k], expected, cycle - CHAIN_LENGTH[k]);
            reported++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++)
        sent[cycle][k] = 1'($urandom);
      scan_in = sent[cycle];
    end

    failed_chains = 0;
    total_checked = 0;
    for (int k = 0; k < CHAINS; k++) begin
      total_checked += checked[k];
      if (mismatches[k] != 0 || checked[k] < 2 * LONGEST) begin
        failed_chains++;
        $display("scan shift: chain %0d of %0d flops: %0d of %0d bits wrong", k, CHAIN_LENGTH[k], mismatches[k], checked[k]);
      end
    end

    if (failed_chains != 0)
      $fatal(1, "scan shift: FAIL, %0d of %0d chains do not return their input", failed_chains, CHAINS);
    $display("scan shift: PASS, %0d chains over %0d shift cycles, %0d output bits compared, longest chain %0d",
             CHAINS, CYCLES, total_checked, LONGEST);
    $finish;
  end

endmodule
