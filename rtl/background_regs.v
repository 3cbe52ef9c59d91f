// Background register sets

module background_regs (
  input              clk,
  input              test_enable,
  input              load_fit,
  input              load_refit,
  input              load_parity,
  input  [32*12-1:0] density,
  input  [72*10-1:0] modulation,
  input              select_refit,
  input              select_parity,
  input      [4:0]   select_ring,
  input              select_odd,
  output [6*12-1:0]  group_density,
  output [6*14-1:0]  group_density_triple,
  output [36*10-1:0] lane_modulation
);

  // Fit set and one refit set per event parity
  wire fit_clock;
  wire even_refit_clock;
  wire odd_refit_clock;

  clock_gate fit_gate (
    .clk         (clk),
    .enable      (load_fit),
    .test_enable (test_enable),
    .gated_clk   (fit_clock)
  );

  clock_gate even_refit_gate (
    .clk         (clk),
    .enable      (load_refit & ~load_parity),
    .test_enable (test_enable),
    .gated_clk   (even_refit_clock)
  );

  clock_gate odd_refit_gate (
    .clk         (clk),
    .enable      (load_refit & load_parity),
    .test_enable (test_enable),
    .gated_clk   (odd_refit_clock)
  );

  reg [32*12-1:0] fit_density;
  reg [72*10-1:0] fit_modulation;
  reg [32*12-1:0] even_refit_density;
  reg [72*10-1:0] even_refit_modulation;
  reg [32*12-1:0] odd_refit_density;
  reg [72*10-1:0] odd_refit_modulation;

  always @(posedge fit_clock) begin
    fit_density <= density;
    fit_modulation <= modulation;
  end

  always @(posedge even_refit_clock) begin
    even_refit_density <= density;
    even_refit_modulation <= modulation;
  end

  always @(posedge odd_refit_clock) begin
    odd_refit_density <= density;
    odd_refit_modulation <= modulation;
  end

  // Select the density of the row's ring
  wire [32*12-1:0] set_density = !select_refit ? fit_density
                               : select_parity ? odd_refit_density
                               : even_refit_density;
  wire [11:0]      selected_density = set_density[12*select_ring +: 12];
  reg  [11:0]      row_density;
  reg  [13:0]      row_density_triple;
  reg              row_refit;
  reg              row_parity;
  reg              row_odd;

  always @(posedge clk) begin
    row_density <= selected_density;
    row_density_triple <= {2'b00, selected_density} + {1'b0, selected_density, 1'b0};
    row_refit <= select_refit;
    row_parity <= select_parity;
    row_odd <= select_odd;
  end

  // Copy into each lane group one cycle ahead of use, with the triple for the lanes' multipliers
  wire [72*10-1:0] set_modulation = !row_refit ? fit_modulation
                                  : row_parity ? odd_refit_modulation
                                  : even_refit_modulation;
  reg  [11:0]      density_copy [0:5];
  reg  [13:0]      triple_copy [0:5];
  reg  [9:0]       modulation_copy [0:35];

  genvar g;
  generate
    for (g = 0; g < 6; g = g + 1) begin : group
      always @(posedge clk) begin
        density_copy[g] <= row_density;
        triple_copy[g] <= row_density_triple;
      end

      assign group_density[12*g +: 12] = density_copy[g];
      assign group_density_triple[14*g +: 14] = triple_copy[g];
    end
  endgenerate

  genvar l;
  generate
    for (l = 0; l < 36; l = l + 1) begin : lane
      always @(posedge clk)
        modulation_copy[l] <= row_odd ? set_modulation[10*(l+36) +: 10] : set_modulation[10*l +: 10];

      assign lane_modulation[10*l +: 10] = modulation_copy[l];
    end
  endgenerate

endmodule
