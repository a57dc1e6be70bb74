// Leaf queue with next-tile registers, shared by every merge leaf.
module spu_sort_leaf_queue #(
  parameter int DEPTH  = 3,
  parameter int STAGED = 2,    // next-tile registers, 2 or 3
  parameter int RUN    = -1    // run of every record, or -1 where it varies
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        next_write_first,
  input  logic        next_write_second,
  input  logic        next_write_third,
  input  logic [42:0] next_first_record,
  input  logic [42:0] next_second_record,
  input  logic [42:0] next_third_record,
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
  localparam int Width = (RUN < 0) ? 43 : 39;

  logic                  active;
  logic                  popped;
  logic [CountWidth-1:0] owed_count;
  logic [CountWidth-1:0] count;
  logic [Width-1:0]      entries [DEPTH];

  logic        next_valid;
  logic        next_written;
  logic [1:0]  next_count;
  logic [3:0]  next_remaining;
  logic [Width-1:0] next_first;
  logic [Width-1:0] next_second;
  logic [Width-1:0] next_third;

  logic [Width-1:0] first_in;
  logic [Width-1:0] second_in;
  logic [Width-1:0] third_in;
  logic [Width-1:0] refill_in;

  // STORED RECORDS
  // A leaf of one run drops the run bits of the child index, which every record of the run shares.
  if (RUN < 0) begin : g_whole
    assign first_in = next_first_record;
    assign second_in = next_second_record;
    assign third_in = next_third_record;
    assign refill_in = refill_record;
    assign head_record = entries[0];
  end
  else begin : g_run
    assign first_in = {next_first_record[42:11], next_first_record[6:0]};
    assign second_in = {next_second_record[42:11], next_second_record[6:0]};
    assign third_in = {next_third_record[42:11], next_third_record[6:0]};
    assign refill_in = {refill_record[42:11], refill_record[6:0]};
    assign head_record = {entries[0][38:7], 4'(RUN), entries[0][6:0]};
  end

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
      next_written <= ~switch_tile & (next_written | next_write_first | next_write_second | next_write_third);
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
    logic [Width-1:0] shifted;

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
        else if ((entry == 2) && (STAGED > 2)) begin
          entries[entry] <= next_third;
        end
      end
      else if (pop_record) begin
        entries[entry] <= write_after_pop ? refill_in : shifted;
      end
      else if (write_in_place) begin
        entries[entry] <= refill_in;
      end
    end
  end

  // NEXT-TILE REGISTERS
  assign next_load = next_write_first | next_write_second | next_write_third;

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
      next_first <= first_in;
    end
    if (next_write_second) begin
      next_second <= second_in;
    end
  end

  if (STAGED > 2) begin : g_third
    always_ff @(posedge next_clock) begin
      if (next_write_third) begin
        next_third <= third_in;
      end
    end
  end
  else begin : g_two
    assign next_third = '0;
  end

  // CHECKS
  pop_only_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> head_valid);
  write_only_free: assert property (@(posedge clk) disable iff (reset !== 1'b0) next_write_first |-> next_free);
  close_only_once: assert property (@(posedge clk) disable iff (reset !== 1'b0) tile_closed |-> ~next_valid);
  switch_when_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0) switch_tile |-> ~refill_valid & (remaining == 4'd0));
  refill_of_run: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    refill_valid & (RUN >= 0) |-> (refill_record[10:7] == 4'(RUN)));
  refill_has_room: assert property (@(posedge clk) disable iff (reset !== 1'b0) refill_valid |-> (count != CountWidth'(DEPTH)) | pop_record);

endmodule
