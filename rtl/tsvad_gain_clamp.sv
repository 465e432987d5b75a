// Band gain held at or above the frame's floor
//
// A module of its own, so that synthesis keeps the GRU's released output
// logic and the layout ECO adds only the comparison and the multiplexer.
// A gain never exceeds 32,767, so bit 15 of the gain passes unchanged.

module tsvad_gain_clamp (
  input  logic [15:0] gain,
  input  logic [14:0] floor,
  output logic [15:0] floored
);

  assign floored = {gain[15], (gain[14:0] < floor) ? floor : gain[14:0]};

endmodule
