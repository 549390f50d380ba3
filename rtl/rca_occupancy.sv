// Occupancy stage, registered beside the occupancy pins.
module rca_occupancy
  import rca_pkg::*;
(
  input  logic                       clk,
  input  logic [16*CLASSES-1:0]      occ_level,
  output logic [CLASSES-1:0][11:0]   level        // occ_level[16c+15:16c+4]
);

  // Bits 3:0 of each class are below the resolution of the level and are not
  // registered.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      level[c] <= occ_level[16*c+4 +: 12];
    end
  end

endmodule
