// GAIN_FLOOR register and its read-back into the read data
//
// The floor sits in a module of its own, so that synthesis maps the read
// multiplexer of the other registers in the CSR exactly as before and the
// read-back of the floor is a separate OR at the read data register. The
// layout ECO then keeps the released read multiplexer and adds only this.

module tsvad_gain_floor (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        scan_en,
  input  logic        write_floor,
  input  logic [1:0]  write_strobe,
  input  logic [14:0] write_data,
  input  logic        read_floor,
  input  logic [31:0] read_data_release,
  output logic [31:0] read_data,
  output logic [14:0] gain_floor
);

  // byte 1 holds FLOOR[14:8], and bit 15 is not stored
  for (genvar b = 0; b < 2; b++) begin : floor_byte
    localparam int WIDTH = (b == 1) ? 7 : 8;
    logic byte_clk;

    tsvad_clock_gate gate (
      .clk       (cfg_clk),
      .enable    ((write_floor & write_strobe[b]) | cfg_rst),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge byte_clk)
      if (cfg_rst)
        value <= '0;
      else
        value <= write_data[8*b+WIDTH-1:8*b];

    assign gain_floor[8*b+WIDTH-1:8*b] = value;
  end

  assign read_data = read_data_release | {17'b0, {15{read_floor}} & gain_floor};

endmodule
