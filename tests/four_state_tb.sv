`timescale 1ps / 1ps

module four_state_tb;

  localparam int CLK_HIGH = 556;
  localparam int CLK_LOW = 555;
  localparam int IDLE_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  localparam logic [11:0] REGISTERS [12] = '{
    12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h020,
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054
  };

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
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  vcr dut (.*);

  // aclk rises with every other clk edge; both change in one step so that neither domain sees the other's update first
  always begin
    #CLK_LOW;
    clk = 1'b1;
    aclk = ~aclk;
    #CLK_HIGH;
    clk = 1'b0;
  end

  int cycle;
  int unknowns;
  int faults;
  int checks;
  int data_checks;
  int unknown_count [string];
  int first_unknown [string];

  task automatic expect_known(string name, logic [383:0] value, int width);
    logic [383:0] mask;
    mask = (width == 384) ? '1 : ((384'd1 << width) - 1);
    checks++;
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = cycle;
      end
      unknown_count[name]++;
    end
  endtask

  task automatic check_outputs();
    expect_known("rn_ready", 384'(rn_ready), 2);
    expect_known("rn_vec_offer_valid", 384'(rn_vec_offer_valid), 6);
    expect_known("rn_pred_offer_valid", 384'(rn_pred_offer_valid), 2);
    expect_known("rn_cfg_offer_valid", 384'(rn_cfg_offer_valid), 2);
    expect_known("rn_slot_offer_valid", 384'(rn_slot_offer_valid), 2);
    expect_known("rs_valid", 384'(rs_valid), 1);
    expect_known("br_ready", 384'(br_ready), 1);
    expect_known("rob_ready", 384'(rob_ready), 1);
    expect_known("s_axi_awready", 384'(s_axi_awready), 1);
    expect_known("s_axi_wready", 384'(s_axi_wready), 1);
    expect_known("s_axi_arready", 384'(s_axi_arready), 1);
    expect_known("s_axi_bvalid", 384'(s_axi_bvalid), 1);
    expect_known("s_axi_rvalid", 384'(s_axi_rvalid), 1);

    // data only where its valid bit is known and set
    for (int n = 0; n < 6; n++)
      if (rn_vec_offer_valid[n] === 1'b1) begin
        expect_known($sformatf("rn_vec_offer[%0d]", n), 384'(rn_vec_offer[8*n +: 8]), 8);
        data_checks++;
      end
    for (int n = 0; n < 2; n++)
      if (rn_pred_offer_valid[n] === 1'b1) begin
        expect_known($sformatf("rn_pred_offer[%0d]", n), 384'(rn_pred_offer[7*n +: 7]), 7);
        data_checks++;
      end
    if (rn_cfg_offer_valid !== 2'b00 && !$isunknown(rn_cfg_offer_valid)) begin
      expect_known("rn_cfg_offer", 384'(rn_cfg_offer), 4);
      data_checks++;
    end
    if (rn_slot_offer_valid !== 2'b00 && !$isunknown(rn_slot_offer_valid)) begin
      expect_known("rn_slot_offer", 384'(rn_slot_offer), 7);
      data_checks++;
    end
    if (rs_valid === 1'b1) begin
      expect_known("rs_thread", 384'(rs_thread), 1);
      expect_known("rs_map", rs_map, 384);
      data_checks++;
    end
    if (s_axi_bvalid === 1'b1) begin
      expect_known("s_axi_bresp", 384'(s_axi_bresp), 2);
      data_checks++;
    end
    if (s_axi_rvalid === 1'b1) begin
      expect_known("s_axi_rdata", 384'(s_axi_rdata), 32);
      expect_known("s_axi_rresp", 384'(s_axi_rresp), 2);
      data_checks++;
    end
  endtask

  int reads_done;
  int read_index;
  logic [31:0] id_value;

  initial begin
    unknowns = 0;
    faults = 0;
    checks = 0;
    data_checks = 0;
    cycle = 0;

    // the design's own assertions judge nothing before reset has acted
    $assertoff;

    // unknown start with the clocks running, then both resets at their minimum length
    repeat (IDLE_CYCLES) @(negedge clk);
    wait (aclk == 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    $asserton;

    // idle inputs, every output sampled mid-cycle
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end

    // a read of every register: inputs change in mid aclk-high, handshakes are judged in mid aclk-low
    reads_done = 0;
    read_index = 0;
    s_axi_araddr = REGISTERS[0];
    s_axi_arvalid = 1'b1;
    while (reads_done < $size(REGISTERS) && cycle < CHECK_CYCLES + 200) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      if (aclk == 1'b0) begin
        if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
          @(negedge clk);
          cycle++;
          check_outputs();
          read_index++;
          s_axi_arvalid = 1'b0;
        end else if (s_axi_rvalid === 1'b1) begin
          if (reads_done == 0)
            id_value = s_axi_rdata;
          reads_done++;
          @(negedge clk);
          cycle++;
          check_outputs();
          if (read_index < $size(REGISTERS)) begin
            s_axi_araddr = REGISTERS[read_index];
            s_axi_arvalid = 1'b1;
          end
        end
      end
    end

    if (reads_done != $size(REGISTERS)) begin
      $display("four-state: %0d of %0d register reads answered", reads_done, $size(REGISTERS));
      faults++;
    end else if (id_value !== 32'h5643_5201) begin
      $display("four-state: ID reads %h", id_value);
      faults++;
    end

    foreach (unknown_count[name])
      $display("four-state: %s unknown in %0d samples, first in cycle %0d after reset", name, unknown_count[name], first_unknown[name]);
    if (unknowns != 0 || faults != 0)
      $fatal(1, "four-state: FAIL, %0d unknown values in %0d checks", unknowns, checks);
    $display("four-state: PASS, %0d checks over %0d cycles after reset (%0d on data with its valid set), %0d register reads",
             checks, cycle, data_checks, reads_done);
    $finish;
  end

endmodule
