// One fakeram_256x128 behind a registered command
//
// The command (request, write, address) is registered next to the macro, and
// the macro's chip enable is that register masked by the pair's stall copy.
// A stalled read is therefore issued once the stall drops, and the read data
// held by the macro stands in for a pipeline register. Window commands carry
// their own flag and are not masked, because they only run while the engine
// is idle.

module tsvad_sram (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic         window,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       command_clk;
  logic       request_q;
  logic       write_q;
  logic       window_q;
  logic [7:0] address_q;

  tsvad_clock_gate command_gate (
    .clk       (clk),
    .enable    (((request | request_q) & ~stall) | window | window_q | rst),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    request_q <= request & ~rst;
    write_q <= write;
    window_q <= window & ~rst;
    address_q <= address;
  end

  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (request_q & (~stall | window_q)),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
