// Simulation model of the fakeram_256x128 macro
//
// A write replaces the whole row and leaves rd_out unchanged. A read drives
// rd_out after the edge. While ce_in is low rd_out holds its last value, as a
// compiled SRAM does; the engine's stall relies on this.

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
