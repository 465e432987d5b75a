// Frame input FIFO and AXI4-Stream slave.
// Beats are framed by tlast at the port and registered together with their write decision, then stored
// one cycle later in a 16-entry flop FIFO that holds two frames in two halves of eight beats. A frame is
// committed when its eighth beat carries tlast. Any other frame is rolled back and counted as dropped.
// Room is counted when a beat is accepted, so the registered ready never overruns the FIFO.

module tsvad_stream_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic        frame_ready,
  input  logic        pop,
  output logic [63:0] head_data,
  output logic        drop_pulse,
  output logic [15:0] drop_count
);

  localparam int DEPTH = 16;

  // port side state
  logic        ready;
  logic [2:0]  position;
  logic        discard;
  logic        slot;
  logic [4:0]  used;

  // registered beat and its decision
  logic [63:0]      beat_data;
  logic [DEPTH-1:0] beat_write;
  logic             beat_commit;

  // storage side state
  logic [3:0]  read_pointer;
  logic [4:0]  committed;
  logic [63:0] entry_data [DEPTH];

  // framing of the accepted beat
  logic accept;
  logic store;
  logic complete;
  logic short_frame;
  logic long_frame;
  logic discard_end;
  logic last_position;
  logic [DEPTH-1:0] write_select;

  assign accept = s_axis_tvalid & ready;
  assign last_position = (position == 3'd7);
  assign store = accept & ~discard & (s_axis_tlast == last_position);
  assign complete = accept & ~discard & last_position & s_axis_tlast;
  assign short_frame = accept & ~discard & ~last_position & s_axis_tlast;
  assign long_frame = accept & ~discard & last_position & ~s_axis_tlast;
  assign discard_end = accept & discard & s_axis_tlast;

  always_comb begin
    write_select = '0;
    write_select[{slot, position}] = store;
  end

  // Fill count for each outcome of the beat, worked out from registers alone. tvalid and tlast arrive
  // late from the port, so they only pick one of these at the end.
  logic [4:0] used_hold;
  logic [4:0] used_store;
  logic [4:0] used_short;
  logic [4:0] used_long;
  logic [4:0] used_next;
  logic       ready_next;
  logic       discard_next;

  assign used_hold = used - 5'(pop);
  assign used_store = used_hold + 5'd1;
  assign used_short = used_hold - {2'b00, position};
  assign used_long = used_hold - 5'd7;

  always_comb begin
    used_next = used_hold;
    ready_next = discard | (used_hold != 5'(DEPTH));
    if (store) begin
      used_next = used_store;
      ready_next = (used_store != 5'(DEPTH));
    end else if (short_frame) begin
      used_next = used_short;
      ready_next = 1'b1;
    end else if (long_frame) begin
      used_next = used_long;
      ready_next = 1'b1;
    end else if (discard_end)
      ready_next = (used_hold != 5'(DEPTH));
  end

  assign discard_next = (discard | long_frame) & ~discard_end;

  // port side and beat register
  logic capture_busy;
  logic control_clk;

  assign capture_busy = (beat_write != '0) | drop_pulse;

  tsvad_clock_gate control_gate (
    .clk       (clk),
    .enable    (accept | capture_busy | pop | ~ready | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      ready <= 1'b0;
      position <= '0;
      discard <= 1'b0;
      slot <= 1'b0;
      used <= '0;
      beat_write <= '0;
      beat_commit <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      ready <= ready_next;
      used <= used_next;
      discard <= discard_next;
      if (complete | short_frame | long_frame)
        position <= '0;
      else if (store)
        position <= position + 3'd1;
      if (complete)
        slot <= ~slot;
      beat_write <= write_select;
      beat_commit <= complete;
      drop_pulse <= short_frame | discard_end;
    end
  end

  assign s_axis_tready = ready & ~rst;

  logic data_clk;

  tsvad_clock_gate data_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk)
    beat_data <= s_axis_tdata;

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic        entry_clk;
    logic [63:0] data;

    tsvad_clock_gate gate (
      .clk       (clk),
      .enable    (beat_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= beat_data;

    assign entry_data[entry] = data;
  end

  // committed frames and read side
  logic [3:0] read_next_pointer;
  logic [4:0] committed_next;

  assign read_next_pointer = read_pointer + 4'(pop);
  assign committed_next = committed + (beat_commit ? 5'd8 : 5'd0) - 5'(pop);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      read_pointer <= '0;
      committed <= '0;
      frame_ready <= 1'b0;
    end else begin
      read_pointer <= read_next_pointer;
      committed <= committed_next;
      frame_ready <= (committed_next >= 5'd8);
    end
  end

  // Reload the head on every store as well as on pop. A store never hits the head of a committed frame,
  // and the head of a frame still being received is reloaded by its later beats before it commits.
  logic head_clk;

  tsvad_clock_gate head_gate (
    .clk       (clk),
    .enable    (pop | (beat_write != '0)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk)
    head_data <= entry_data[read_next_pointer];

  // drop counter
  logic count_clk;

  tsvad_clock_gate count_gate (
    .clk       (clk),
    .enable    (drop_pulse | rst),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk)
    if (rst)
      drop_count <= '0;
    else
      drop_count <= drop_count + 16'd1;

  // checks
  always_ff @(posedge clk)
    if (!rst)
      assert (!(pop && committed == 5'd0))
        else $error("tsvad_stream_in: pop with no committed beat");

endmodule
