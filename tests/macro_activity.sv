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

module vcr_gate_activity (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint unknown_cycles = 0;
  longint enabled_cycles = 0;

  // the functional enable, reset included, as the gate latches it
  always @(posedge clk) begin
    cycles++;
    if ($isunknown(enable)) begin
      unknown_cycles++;
    end else if (enable) begin
      enabled_cycles++;
    end
  end

  final begin
    $display("gate activity %m cycles %0d unknown %0d enabled %0d", cycles, unknown_cycles, enabled_cycles);
  end

endmodule

bind vcr_clock_gate vcr_gate_activity u_duty (
  .clk    (clk),
  .enable (enable)
);

module vcr_epoch_activity (
  input logic       clk,
  input logic       rst,
  input logic       write_enable,
  input logic       walk_valid,
  input logic       walk_acc,
  input logic [5:0] macro_write,
  input logic [5:0] macro_read
);

  longint writes [6] = '{default: 0};
  longint skipped_writes [6] = '{default: 0};
  longint reads [6] = '{default: 0};
  longint skipped_reads [6] = '{default: 0};

  // epoch writes and walk reads that each macro was asked for, against its own enables
  always @(posedge clk) begin
    if (rst === 1'b0) begin
      for (int k = 0; k < 6; k++) begin
        if (write_enable === 1'b1) begin
          writes[k]++;
          if (macro_write[k] === 1'b0) begin
            skipped_writes[k]++;
          end
        end
        if (walk_valid === 1'b1 && walk_acc === 1'b0) begin
          reads[k]++;
          if (macro_read[k] === 1'b0) begin
            skipped_reads[k]++;
          end
        end
      end
    end
  end

  final begin
    for (int k = 0; k < 6; k++) begin
      $display("epoch activity %m macro %0d writes %0d skipped_writes %0d reads %0d skipped_reads %0d",
               k, writes[k], skipped_writes[k], reads[k], skipped_reads[k]);
    end
  end

endmodule

bind vcr_epoch_store vcr_epoch_activity u_skips (
  .clk          (clk),
  .rst          (rst),
  .write_enable (write_enable_q),
  .walk_valid   (walk_valid),
  .walk_acc     (walk_acc),
  .macro_write  ({g_macro[5].u_sram.write_enable, g_macro[4].u_sram.write_enable, g_macro[3].u_sram.write_enable,
                  g_macro[2].u_sram.write_enable, g_macro[1].u_sram.write_enable, g_macro[0].u_sram.write_enable}),
  .macro_read   ({g_macro[5].u_sram.read_enable, g_macro[4].u_sram.read_enable, g_macro[3].u_sram.read_enable,
                  g_macro[2].u_sram.read_enable, g_macro[1].u_sram.read_enable, g_macro[0].u_sram.read_enable})
);
