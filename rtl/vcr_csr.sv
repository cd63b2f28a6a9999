module vcr_csr #(
  parameter int POOL = 128
) (
  input  logic        aclk,
  input  logic        arst,
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [8:0]  free_vec_count,
  input  logic [6:0]  free_pred_count,
  input  logic [4:0]  free_cfg_count,
  input  logic [7:0]  live_count_0,
  input  logic [7:0]  live_count_1,
  input  logic [1:0]  recovering,
  input  logic        event_group,
  input  logic        event_checkpoint,
  input  logic        event_resolve,
  input  logic        event_mispredict,
  input  logic [1:0]  event_release,
  input  logic [3:0]  event_retired,
  input  logic [8:0]  error_set
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONFIG_WORD = 10'h001;
  localparam logic [9:0] FREE_WORD = 10'h004;
  localparam logic [9:0] LIVE_WORD = 10'h005;
  localparam logic [9:0] STATUS_WORD = 10'h006;
  localparam logic [9:0] ERROR_WORD = 10'h008;
  localparam logic [9:0] GROUPS_WORD = 10'h010;
  localparam logic [9:0] CHECKPOINTS_WORD = 10'h011;
  localparam logic [9:0] RESOLVES_WORD = 10'h012;
  localparam logic [9:0] MISPREDICTS_WORD = 10'h013;
  localparam logic [9:0] RELEASES_WORD = 10'h014;
  localparam logic [9:0] RETIRED_WORD = 10'h015;

  localparam logic [31:0] ID_VALUE = 32'h5643_5201;
  localparam logic [7:0] POOL_VALUE = 8'(POOL);

  logic        write_grant_q;
  logic        read_grant_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [9:0]  write_word_q;
  logic [8:0]  write_data_q;
  logic [9:0]  read_word_q;
  logic [31:0] rdata_q;

  logic        idle;
  logic        write_grant;
  logic        read_grant;
  logic        write_accept;
  logic        read_accept;
  logic [31:0] read_value;

  logic        write_taken_q;
  logic        write_apply;
  logic [8:0]  error_clear;
  logic [8:0]  error_q;

  logic        event_group_q;
  logic        event_checkpoint_q;
  logic        event_resolve_q;
  logic        event_mispredict_q;
  logic [1:0]  event_release_q;
  logic [3:0]  event_retired_q;

  logic [31:0] groups_q;
  logic [31:0] checkpoints_q;
  logic [31:0] resolves_q;
  logic [31:0] mispredicts_q;
  logic [31:0] releases_q;
  logic [31:0] retired_q;

  // handshakes
  // The readies are registered, so that no AXI output follows an input within the cycle. A request is granted at the
  // aclk edge at which it is seen with the slave idle, the aclk domain out of reset and rst_ahead low, its address and
  // data are taken there, and the transfer is accepted at the next edge. rst_ahead low at an aclk edge means that rst
  // is low in both clk cycles up to the next aclk edge, so no transfer is accepted while the clk domain is in reset.
  assign idle = ~(write_grant_q | read_grant_q | bvalid_q | rvalid_q);
  assign write_grant = idle & ~rst_ahead & s_axi_awvalid & s_axi_wvalid;
  assign read_grant = idle & ~rst_ahead & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
  assign write_accept = write_grant_q & s_axi_awvalid & s_axi_wvalid;
  assign read_accept = read_grant_q & s_axi_arvalid;

  assign s_axi_awready = write_grant_q & ~arst;
  assign s_axi_wready = write_grant_q & ~arst;
  assign s_axi_arready = read_grant_q & ~arst;
  assign s_axi_bvalid = bvalid_q & ~arst;
  assign s_axi_rvalid = rvalid_q & ~arst;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = rdata_q;

  // slave state
  always_ff @(posedge aclk) begin
    if (arst) begin
      write_grant_q <= 1'b0;
      read_grant_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      write_grant_q <= write_grant;
      read_grant_q <= read_grant;

      if (write_accept)
        bvalid_q <= 1'b1;
      else if (s_axi_bready)
        bvalid_q <= 1'b0;

      if (read_accept)
        rvalid_q <= 1'b1;
      else if (s_axi_rready)
        rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (write_grant) begin
      write_word_q <= s_axi_awaddr[11:2];
      write_data_q <= s_axi_wdata[8:0];
    end

    if (read_grant)
      read_word_q <= s_axi_araddr[11:2];

    if (read_accept)
      rdata_q <= read_value;
  end

  // read data
  always_comb begin
    read_value = '0;
    unique case (read_word_q)
      ID_WORD: read_value = ID_VALUE;
      CONFIG_WORD: read_value[7:0] = POOL_VALUE;
      FREE_WORD: begin
        read_value[8:0] = free_vec_count;
        read_value[22:16] = free_pred_count;
        read_value[28:24] = free_cfg_count;
      end
      LIVE_WORD: begin
        read_value[7:0] = live_count_0;
        read_value[23:16] = live_count_1;
      end
      STATUS_WORD: read_value[1:0] = recovering;
      ERROR_WORD: read_value[8:0] = error_q;
      GROUPS_WORD: read_value = groups_q;
      CHECKPOINTS_WORD: read_value = checkpoints_q;
      RESOLVES_WORD: read_value = resolves_q;
      MISPREDICTS_WORD: read_value = mispredicts_q;
      RELEASES_WORD: read_value = releases_q;
      RETIRED_WORD: read_value = retired_q;
      default: read_value = '0;
    endcase
  end

  // write into clk
  // The clk domain takes the write once, in the first clk cycle of its response, and only while the response is not
  // cut by an aclk reset. A write therefore takes effect exactly when its response is offered, and always before a
  // later read is sampled.
  always_ff @(posedge clk) begin
    write_taken_q <= bvalid_q;
  end

  assign write_apply = bvalid_q & ~write_taken_q & ~arst & ~rst;
  assign error_clear = (write_apply && write_word_q == ERROR_WORD) ? write_data_q : '0;

  // error flags
  always_ff @(posedge clk) begin
    if (rst)
      error_q <= '0;
    else
      error_q <= (error_q & ~error_clear) | error_set;
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      event_group_q <= 1'b0;
      event_checkpoint_q <= 1'b0;
      event_resolve_q <= 1'b0;
      event_mispredict_q <= 1'b0;
      event_release_q <= '0;
      event_retired_q <= '0;
    end else begin
      event_group_q <= event_group;
      event_checkpoint_q <= event_checkpoint;
      event_resolve_q <= event_resolve;
      event_mispredict_q <= event_mispredict;
      event_release_q <= event_release;
      event_retired_q <= event_retired;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      groups_q <= '0;
      checkpoints_q <= '0;
      resolves_q <= '0;
      mispredicts_q <= '0;
      releases_q <= '0;
      retired_q <= '0;
    end else begin
      groups_q <= groups_q + 32'(event_group_q);
      checkpoints_q <= checkpoints_q + 32'(event_checkpoint_q);
      resolves_q <= resolves_q + 32'(event_resolve_q);
      mispredicts_q <= mispredicts_q + 32'(event_mispredict_q);
      releases_q <= releases_q + 32'(event_release_q);
      retired_q <= retired_q + 32'(event_retired_q);
    end
  end

endmodule
