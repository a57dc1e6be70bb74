// Leaf queue with next-tile registers, shared by every merge leaf.
module spu_sort_leaf_queue #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        next_write_first,
  input  logic        next_write_second,
  input  logic [42:0] next_first_record,
  input  logic [42:0] next_second_record,
  input  logic [1:0]  next_write_count,      // records in the next-tile registers
  input  logic [3:0]  next_write_remaining,  // reads that follow them
  input  logic        tile_closed,
  output logic        next_free,
  output logic        request,
  output logic        urgent,                // empty or popped in the last cycle
  output logic        owed,                  // popped records not yet read again
  input  logic        grant,
  input  logic        refill_valid,          // data of the grant one cycle before
  input  logic [42:0] refill_record,
  output logic [3:0]  remaining,
  output logic        parity,
  output logic        head_valid,
  output logic        head_mark,
  output logic [42:0] head_record,
  input  logic        pop
);

  localparam int CountWidth = $clog2(DEPTH + 1);

  logic                  active;
  logic                  popped;
  logic [CountWidth-1:0] owed_count;
  logic [CountWidth-1:0] count;
  logic [42:0]           entries [DEPTH];

  logic        next_valid;
  logic        next_written;
  logic [1:0]  next_count;
  logic [3:0]  next_remaining;
  logic [42:0] next_first;
  logic [42:0] next_second;

  logic                  pop_record;
  logic                  pop_mark;
  logic                  switch_tile;
  logic                  active_next;
  logic [CountWidth-1:0] count_next;
  logic [3:0]            remaining_next;
  logic [CountWidth:0]   fill;
  logic                  queue_load;
  logic                  next_load;
  logic                  queue_clock;
  logic                  next_clock;

  // REFILL REQUEST
  // The fill counts the record in flight, so a granted read always finds room.
  assign fill = CountWidth'(count) + (CountWidth + 1)'(refill_valid);
  assign request = (remaining != 4'd0) & (fill < (CountWidth + 1)'(DEPTH));

  // A leaf that is being drained is served before the top-up of the others after a tile switch.
  assign urgent = (fill == '0) | popped;
  assign owed = owed_count != '0;

  // TILE SWITCH
  // A leaf leaves its tile when its mark is popped and takes the next tile once that tile is closed.
  assign pop_record = pop & ~head_mark;
  assign pop_mark = pop & head_mark;
  assign switch_tile = (pop_mark | ~active) & (next_valid | tile_closed);
  assign active_next = switch_tile | (active & ~pop_mark);
  assign next_free = ~next_valid & ~next_written;

  always_comb begin
    if (switch_tile & next_written) begin
      count_next = CountWidth'(next_count);
      remaining_next = next_remaining;
    end
    else if (switch_tile) begin
      count_next = '0;
      remaining_next = 4'd0;
    end
    else begin
      count_next = count - CountWidth'(pop_record) + CountWidth'(refill_valid);
      remaining_next = remaining - 4'(grant);
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      popped <= 1'b0;
      owed_count <= '0;
      parity <= 1'b1;
      count <= '0;
      remaining <= 4'd0;
      head_valid <= 1'b0;
      head_mark <= 1'b0;
      next_valid <= 1'b0;
      next_written <= 1'b0;
    end
    else begin
      active <= active_next;
      popped <= pop_record;
      if (switch_tile) begin
        owed_count <= '0;
      end
      else begin
        owed_count <= owed_count + CountWidth'(pop_record) - CountWidth'(grant & owed);
      end
      if (switch_tile) begin
        parity <= ~parity;
      end
      count <= count_next;
      remaining <= remaining_next;
      head_valid <= active_next & ((count_next != '0) | ((remaining_next == 4'd0) & ~grant));
      head_mark <= active_next & (count_next == '0) & (remaining_next == 4'd0) & ~grant;
      next_valid <= ~switch_tile & (next_valid | tile_closed);
      next_written <= ~switch_tile & (next_written | next_write_first | next_write_second);
    end
  end

  // QUEUE ENTRIES
  assign queue_load = pop | refill_valid | switch_tile;

  spu_clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (queue_load | reset),
    .test_enable(scan_en),
    .gated_clk  (queue_clock)
  );

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        write_after_pop;
    logic        write_in_place;
    logic [42:0] shifted;

    assign write_after_pop = refill_valid & (count == CountWidth'(entry + 1));
    assign write_in_place = refill_valid & (count == CountWidth'(entry));

    if (entry < DEPTH - 1) begin : g_shift
      assign shifted = entries[entry + 1];
    end
    else begin : g_last
      assign shifted = entries[entry];
    end

    always_ff @(posedge queue_clock) begin
      if (switch_tile) begin
        if (entry == 0) begin
          entries[entry] <= next_first;
        end
        else if (entry == 1) begin
          entries[entry] <= next_second;
        end
      end
      else if (pop_record) begin
        entries[entry] <= write_after_pop ? refill_record : shifted;
      end
      else if (write_in_place) begin
        entries[entry] <= refill_record;
      end
    end
  end

  assign head_record = entries[0];

  // NEXT-TILE REGISTERS
  assign next_load = next_write_first | next_write_second;

  spu_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (next_load | reset),
    .test_enable(scan_en),
    .gated_clk  (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (next_load) begin
      next_count <= next_write_count;
      next_remaining <= next_write_remaining;
    end
    if (next_write_first) begin
      next_first <= next_first_record;
    end
    if (next_write_second) begin
      next_second <= next_second_record;
    end
  end

  // CHECKS
  pop_only_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> head_valid);
  write_only_free: assert property (@(posedge clk) disable iff (reset !== 1'b0) next_write_first |-> next_free);
  close_only_once: assert property (@(posedge clk) disable iff (reset !== 1'b0) tile_closed |-> ~next_valid);
  switch_when_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0) switch_tile |-> ~refill_valid & (remaining == 4'd0));
  refill_has_room: assert property (@(posedge clk) disable iff (reset !== 1'b0) refill_valid |-> (count != CountWidth'(DEPTH)) | pop_record);

endmodule
