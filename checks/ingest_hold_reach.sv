// Monitor for the surviving ingest mutant, run beside the testbench as a second top.
//
// With u_ingest.record_held stuck at 1 in the ingest's pop condition, the ingest differs from the
// RTL only in a cycle in which the sorter is not ready, the record register is empty, a beat is at
// the head and it may pop (it is not a tile's first beat, or its slot is free). The monitor sorts
// every cycle out of reset in which the sorter is not ready by what keeps the ingest still, and
// counts the cycles in which none does.

`timescale 1ns/1ps

module spu_ingest_hold_reach;

  int sort_ready_low = 0;
  int record_held = 0;
  int head_empty = 0;
  int slot_wait = 0;
  int difference = 0;
  int unknown = 0;

  always @(posedge spu_tb.dut.clk) begin
    if (spu_tb.dut.u_ingest.reset === 1'b0 && spu_tb.dut.u_ingest.sort_ready !== 1'b1) begin
      sort_ready_low++;
      if (spu_tb.dut.u_ingest.sort_ready !== 1'b0 || spu_tb.dut.u_ingest.record_held === 1'bx ||
          spu_tb.dut.u_ingest.head_valid === 1'bx) begin
        unknown++;
      end
      else if (spu_tb.dut.u_ingest.record_held === 1'b1) begin
        record_held++;
      end
      else if (spu_tb.dut.u_ingest.head_valid === 1'b0) begin
        head_empty++;
      end
      else if (spu_tb.dut.u_ingest.tile_start === 1'b1 && spu_tb.dut.u_ingest.slot_free === 1'b0) begin
        slot_wait++;
      end
      else begin
        difference++;
        if (difference <= 5) begin
          $display("INGEST HOLD DIFFERENCE at %0t ns: tile_start=%b slot_free=%b", $time,
                   spu_tb.dut.u_ingest.tile_start, spu_tb.dut.u_ingest.slot_free);
        end
      end
    end
  end

  final begin
    $display("INGEST HOLD REACH sort_ready_low=%0d record_held=%0d head_empty=%0d slot_wait=%0d unknown=%0d difference=%0d",
             sort_ready_low, record_held, head_empty, slot_wait, unknown, difference);
  end

endmodule
