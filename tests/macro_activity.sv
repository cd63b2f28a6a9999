module vcr_macro_activity (
  input logic        clk,
  input logic        reset,
  input logic        read_enable,
  input logic        write_enable,
  input logic [63:0] write_data,
  input logic [63:0] read_data
);

  longint cycles = 0;
  longint reset_cycles = 0;
  longint unknown_cycles = 0;
  longint read_clock_cycles = 0;
  longint write_clock_cycles = 0;
  longint writes = 0;
  longint zero_writes = 0;
  longint reads = 0;
  longint zero_reads = 0;
  logic   read_done = 1'b0;

  // the gate enables of the wrapper, sampled where the gates latch them
  always @(posedge clk) begin
    cycles++;
    if ($isunknown({reset, read_enable, write_enable})) begin
      unknown_cycles++;
    end else begin
      if (reset) begin
        reset_cycles++;
      end
      if (read_enable | reset) begin
        read_clock_cycles++;
      end
      if (write_enable | reset) begin
        write_clock_cycles++;
      end
      if (write_enable & ~reset) begin
        writes++;
        if (write_data == 64'd0) begin
          zero_writes++;
        end
      end
    end
    read_done <= (read_enable & ~reset) === 1'b1;
  end

  // read data is taken half a cycle after the read edge, clear of the gated clock's own edge
  always @(negedge clk) begin
    if (read_done) begin
      reads++;
      if (read_data == 64'd0) begin
        zero_reads++;
      end
    end
  end

  final begin
    $display("macro activity %m cycles %0d reset %0d unknown %0d read_clock %0d write_clock %0d writes %0d zero_writes %0d reads %0d zero_reads %0d",
             cycles, reset_cycles, unknown_cycles, read_clock_cycles, write_clock_cycles, writes, zero_writes, reads,
             zero_reads);
  end

endmodule

bind vcr_sram_1r1w_128x64 vcr_macro_activity u_activity (
  .clk          (clk),
  .reset        (reset),
  .read_enable  (read_enable),
  .write_enable (write_enable),
  .write_data   (write_data),
  .read_data    (read_data)
);
