// Merge node that moves the smaller of its two heads into a two-entry output queue.
module spu_merge_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        left_valid,
  input  logic        left_mark,
  input  logic [42:0] left_record,   // {key, child index, offset}
  output logic        left_pop,
  input  logic        right_valid,
  input  logic        right_mark,
  input  logic [42:0] right_record,
  output logic        right_pop,
  output logic        out_valid,
  output logic        out_mark,
  output logic [42:0] out_record,
  input  logic        out_pop,
  output logic        out_full
);

  logic        second_mark;
  logic [42:0] second_record;

  logic        left_first;
  logic        take_left;
  logic        push;
  logic        push_mark;
  logic [42:0] push_record;
  logic        head_from_push;
  logic        head_from_second;
  logic        second_from_push;

  // COMPARE AND POP
  // Both inputs are always on the same tile, and the child index breaks every key tie.
  assign left_first = left_record[42:3] < right_record[42:3];

  // Room is taken from the registered count, so no pop ripples down the tree in one cycle.
  assign push = left_valid & right_valid & ~out_full;
  assign push_mark = left_mark & right_mark;
  assign take_left = right_mark | (~left_mark & left_first);
  assign left_pop = push & take_left;
  assign right_pop = push & (~take_left | push_mark);
  assign push_record = take_left ? left_record : right_record;

  // OUTPUT QUEUE
  assign head_from_second = out_pop & out_full;
  assign head_from_push = push & (~out_valid | out_pop);
  assign second_from_push = push & out_valid & ~out_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_full <= 1'b0;
    end
    else begin
      out_valid <= push | out_full | (out_valid & ~out_pop);
      out_full <= (out_full & ~out_pop) | second_from_push;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_mark <= 1'b0;
      second_mark <= 1'b0;
    end
    else begin
      if (head_from_second) begin
        out_mark <= second_mark;
      end
      else if (head_from_push) begin
        out_mark <= push_mark;
      end
      if (second_from_push) begin
        second_mark <= push_mark;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_second) begin
      out_record <= second_record;
    end
    else if (head_from_push) begin
      out_record <= push_record;
    end
    if (second_from_push) begin
      second_record <= push_record;
    end
  end

  // CHECKS
  pop_only_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0) out_pop |-> out_valid);

endmodule
