// Reset synchronizer

module reset_sync (
  input  clk,
  input  reset_in_n,
  output reset_out_n
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = second_stage;

endmodule
