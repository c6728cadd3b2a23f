module pspg_reset_stage (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // a kit flop, because synthesis merges equal registers and would drive every unit's reset
  // from one flop across the whole die
  logic reset_out_n;

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D  (reset_in),
    .QN (reset_out_n)
  );

  assign reset_out = !reset_out_n;

endmodule
