module vcr_map_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_thread,
  input  logic [5:0]   write_slices,
  input  logic [41:0]  write_rows,
  input  logic [383:0] map_0,
  input  logic [383:0] map_1,

  input  logic         read_valid,
  input  logic [41:0]  read_rows,
  input  logic         read_capture,
  output logic [383:0] read_map
);

  function automatic logic [5:0][63:0] slices_of(input logic [383:0] map);
    logic [5:0][63:0] slices;
    for (int k = 0; k < 4; k++) begin
      slices[k] = map[64*k +: 64];
    end
    slices[4] = {map[375:368], map[311:256]};
    slices[5] = {map[383:376], map[367:312]};
    return slices;
  endfunction

  // checkpoint write, one cycle to the write registers beside the macros
  logic             pending_q;
  logic             pending_thread_q;
  logic [5:0]       pending_slices_q;
  logic [41:0]      pending_rows_q;
  logic [5:0]       write_enable_q;
  logic [41:0]      write_address_q;
  logic [5:0][63:0] write_data_q;
  logic [5:0][63:0] thread_slices;
  logic             write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_thread_q <= write_thread;
    pending_slices_q <= write_slices;
    pending_rows_q <= write_rows;
  end

  assign thread_slices = slices_of(pending_thread_q ? map_1 : map_0);

  vcr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | pending_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= thread_slices;
    write_address_q <= pending_rows_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 6'd0;
    end else begin
      write_enable_q <= pending_q ? pending_slices_q : 6'd0;
    end
  end

  // macros and read registers
  logic [5:0][63:0] read_data;
  logic [5:0][63:0] read_q;
  logic             read_clk;

  for (genvar k = 0; k < 6; k++) begin : g_macro
    vcr_sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (rst),
      .read_enable   (read_valid),
      .read_address  (read_rows[7*k +: 7]),
      .read_data     (read_data[k]),
      .write_enable  (write_enable_q[k]),
      .write_address (write_address_q[7*k +: 7]),
      .write_data    (write_data_q[k])
    );
  end

  vcr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rst | read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q <= read_data;
    end
  end

  assign read_map[255:0] = {read_q[3], read_q[2], read_q[1], read_q[0]};
  assign read_map[311:256] = read_q[4][55:0];
  assign read_map[367:312] = read_q[5][55:0];
  assign read_map[375:368] = read_q[4][63:56];
  assign read_map[383:376] = read_q[5][63:56];

endmodule
