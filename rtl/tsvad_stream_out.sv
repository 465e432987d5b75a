// Gain output FIFO and AXI4-Stream master.
// The GRU pushes beats into a 24-entry flop FIFO, one clock gate per entry. The head of the FIFO is
// mirrored in the output register that drives m_axis_*, so the entry stays counted until the beat
// has been transferred. almost_full (20 or more beats) and empty are registered from the next count.

module tsvad_stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        almost_full,
  output logic        empty,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  localparam int DEPTH = 24;
  localparam int ALMOST_FULL_LEVEL = 20;

  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  count;
  logic        out_valid;
  logic [64:0] entry_data [DEPTH];

  // Next count and flags with and without a transfer, from registers and push alone. tready arrives
  // late from the port, so it only selects between the two.
  logic        transfer;
  logic [4:0]  read_next_pointer;
  logic [5:0]  count_kept;
  logic [5:0]  count_sent;
  logic [5:0]  count_next;
  logic        almost_full_next;
  logic        empty_next;
  logic        load_from_push;
  logic        load_from_fifo;
  logic        control_enable;

  assign transfer = out_valid & m_axis_tready;
  assign read_next_pointer = (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
  assign count_kept = count + 6'(push);
  assign count_sent = count_kept - 6'd1;
  assign count_next = transfer ? count_sent : count_kept;
  assign almost_full_next = transfer ? (count_sent >= 6'(ALMOST_FULL_LEVEL)) : (count_kept >= 6'(ALMOST_FULL_LEVEL));
  assign empty_next = transfer ? (count_sent == 6'd0) : (count_kept == 6'd0);
  assign load_from_push = push & ((count == 6'd0) | ((count == 6'd1) & transfer));
  assign load_from_fifo = transfer & (count > 6'd1);
  assign control_enable = push | transfer | rst;

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic        entry_clk;
    logic [64:0] data;

    tsvad_clock_gate gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 5'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= {push_last, push_data};

    assign entry_data[entry] = data;
  end

  // pointers, count and flags
  logic control_clk;

  tsvad_clock_gate control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
      almost_full <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
      if (transfer)
        read_pointer <= read_next_pointer;
      count <= count_next;
      out_valid <= ~empty_next;
      almost_full <= almost_full_next;
      empty <= empty_next;
    end
  end

  // output register, a copy of the head entry
  logic output_clk;

  tsvad_clock_gate output_gate (
    .clk       (clk),
    .enable    (load_from_push | load_from_fifo | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk)
    if (rst)
      {m_axis_tlast, m_axis_tdata} <= '0;
    else if (load_from_fifo)
      {m_axis_tlast, m_axis_tdata} <= entry_data[read_next_pointer];
    else
      {m_axis_tlast, m_axis_tdata} <= {push_last, push_data};

  assign m_axis_tvalid = out_valid & ~rst;

  // checks
  always_ff @(posedge clk)
    if (!rst)
      assert (!(push && count == 6'(DEPTH)))
        else $error("tsvad_stream_out: push while full");

endmodule
