// Integrated clock gate model for the proof

// Follow the kit's cell: a latch open while the clock is low takes the enable or the test enable, and the
// clock passes while it holds 1. The timing checks of the cell's own model are left out.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
