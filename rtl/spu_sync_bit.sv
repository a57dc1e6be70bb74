// Two-flop synchroniser for one level signal from another clock domain.
module spu_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // No reset on either stage, so a reset of this domain never hides the other side's level.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
