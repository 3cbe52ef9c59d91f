// Clock gates

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

// Clock gate of a register file clock pin
// A file's clock pin loads about 25 fF, where ICGx1 gives more than 300 ps of slew at the slow
// corner. ICGx8DC drives it with about 26 to 33 ps at the typical corner and 38 to 53 ps at the
// slow one, within the clock slew limit and the file's maximum transition.

module macro_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx8DC_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
