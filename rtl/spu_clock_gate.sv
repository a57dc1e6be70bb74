// Clock gate for a wide register group, around the kit's integrated clock gate.
module spu_clock_gate (
  input  logic clk,
  input  logic enable,       // load enable ORed with the group's reset
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
