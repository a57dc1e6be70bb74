// Reset synchroniser that takes both edges of an active-low reset through two flops.
module spu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_early,  // synchronised, one cycle ahead of reset
  output logic reset         // synchronous reset of the domain
);

  logic reset_n_first;
  logic reset_n_second;

  // Neither edge is taken asynchronously, so no register sees the reset change near its own clock edge.
  always_ff @(posedge clk) begin
    reset_n_first <= reset_n_in;
    reset_n_second <= reset_n_first;
  end

  assign reset_early = ~reset_n_second;

  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

endmodule
