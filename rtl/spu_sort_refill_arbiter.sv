// Round-robin arbiter for key store reads in three priority tiers.
module spu_sort_refill_arbiter #(
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] first,    // highest tier
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] start_mask;   // requesters at or above the round-robin start
  logic [WIDTH-1:0] first_request;
  logic [WIDTH-1:0] second_request;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] chosen;

  // TIERS
  assign first_request = request & first;
  assign second_request = request & second;

  always_comb begin
    if (first_request != '0) begin
      candidates = first_request;
    end
    else if (second_request != '0) begin
      candidates = second_request;
    end
    else begin
      candidates = request;
    end
  end

  // ROUND ROBIN
  assign masked = candidates & start_mask;
  assign chosen = (masked != '0) ? masked : candidates;
  assign grant = chosen & (~chosen + WIDTH'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      start_mask <= '1;
    end
    else if (grant != '0) begin
      start_mask <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
