// Weight, key and value memories with the read path, ring writes and window
//
// Ten SRAMs form five pairs (W0, W1, W2, K, V) that are read together as
// 256-bit words, and the read data of the pair that the sequencer names is
// registered here. Keys and values of the current frame arrive a byte a cycle
// from the requantizer, collect in a 256-bit ring buffer and are written into
// their ring slot as whole words. The control port's window reaches any single
// SRAM row while the engine is idle and bypasses the stall.

module tsvad_memory (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [4:0]   stall_pair,
  // engine reads
  input  logic [4:0]   read_pair,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data,
  // ring writes
  input  logic         result_valid,
  input  logic [3:0]   result_step,
  input  logic [6:0]   result_index,
  input  logic [7:0]   result_value,
  input  logic [6:0]   frame_slot,
  // memory window
  input  logic         engine_idle,
  input  logic         win_req,
  input  logic         win_write,
  input  logic [3:0]   win_mem,
  input  logic [7:0]   win_row,
  input  logic [127:0] win_wdata,
  output logic         win_ack,
  output logic [127:0] win_rdata
);

  localparam int PAIR_K = 3;
  localparam int PAIR_V = 4;

  // The ring buffer takes the K pair's stall copy and the read path the V
  // pair's, so no copy has many loads.
  logic ring_stall;
  logic read_stall;

  assign ring_stall = stall_pair[PAIR_K];
  assign read_stall = stall_pair[PAIR_V];

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_ISSUE,
    WINDOW_WAIT,
    WINDOW_ACK
  } window_state_t;

  // Window handshake
  logic          window_clk;
  window_state_t window_state;
  logic          window_write;
  logic [3:0]    window_mem;
  logic [7:0]    window_row;
  logic          window_wait;
  logic          window_capture;
  logic          window_issue;
  logic          window_busy;

  assign window_capture = (window_state == WINDOW_IDLE) & win_req & engine_idle;
  assign window_issue = window_state == WINDOW_ISSUE;
  assign window_busy = window_state != WINDOW_IDLE;

  tsvad_clock_gate window_gate (
    .clk       (clk),
    .enable    (win_req | window_busy | rst),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_state <= WINDOW_IDLE;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_capture) begin
            window_state <= WINDOW_ISSUE;
          end
        end
        WINDOW_ISSUE: begin
          window_state <= WINDOW_WAIT;
        end
        WINDOW_WAIT: begin
          if (window_wait) begin
            window_state <= WINDOW_ACK;
          end
        end
        default: begin
          if (!win_req) begin
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
    window_wait <= (window_state == WINDOW_WAIT) & ~window_wait & ~rst;
    if (window_capture) begin
      window_write <= win_write;
      window_mem <= win_mem;
      window_row <= win_row;
    end
  end

  assign win_ack = window_state == WINDOW_ACK;

  // Ring buffer
  // Bytes enter at the top, so after 32 results byte l holds element l of
  // the half word. A window access stages its row in both halves.
  logic         ring_clk;
  logic         ring_shift;
  logic [255:0] ring_data;

  assign ring_shift = result_valid & ((result_step == 4'd1) | (result_step == 4'd2));

  tsvad_clock_gate ring_gate (
    .clk       (clk),
    .enable    ((ring_shift & ~ring_stall) | window_capture | rst),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (window_capture) begin
      ring_data <= {win_wdata, win_wdata};
    end else begin
      ring_data <= {result_value, ring_data[255:8]};
    end
  end

  // Ring write command
  logic       ring_command_clk;
  logic       ring_write;
  logic       ring_to_value;
  logic       ring_half;
  logic [7:0] ring_address;

  tsvad_clock_gate ring_command_gate (
    .clk       (clk),
    .enable    (((ring_shift | ring_write) & ~ring_stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (ring_command_clk)
  );

  always_ff @(posedge ring_command_clk) begin
    ring_write <= ring_shift & (result_index[4:0] == 5'd31) & ~rst;
    ring_to_value <= result_step == 4'd2;
    ring_half <= result_index[5];
  end

  assign ring_address = {frame_slot, ring_half};

  // SRAM pairs
  logic [127:0] macro_data [10];

  for (genvar pair = 0; pair < 5; pair++) begin : pairs
    logic       engine_write;
    logic       engine_request;
    logic [7:0] engine_address;

    if (pair == PAIR_K || pair == PAIR_V) begin : ring
      assign engine_write = ring_write & (ring_to_value == (pair == PAIR_V));
    end else begin : weights
      assign engine_write = 1'b0;
    end

    assign engine_request = read_pair[pair] | engine_write;
    assign engine_address = engine_write ? ring_address : read_address;

    for (genvar half = 0; half < 2; half++) begin : macros
      logic window_select;

      assign window_select = window_issue & (window_mem == 4'(2 * pair + half));

      tsvad_sram sram (
        .clk        (clk),
        .rst        (rst),
        .stall      (stall_pair[pair]),
        .scan_en    (scan_en),
        .request    (engine_request | window_select),
        .write      (engine_write | (window_select & window_write)),
        .window     (window_select),
        .address    (window_issue ? window_row : engine_address),
        .write_data (ring_data[128 * half +: 128]),
        .read_data  (macro_data[2 * pair + half])
      );
    end
  end

  // Read select
  // The select follows the command through the macro's input register and
  // the macro itself, so it names the pair whose rd_out is current.
  logic       select_clk;
  logic [4:0] window_pair;
  logic [4:0] select_command;
  logic [4:0] select_macro;

  always_comb begin
    window_pair = 5'b00000;
    window_pair[window_mem[3:1]] = window_issue & ~window_write;
  end

  tsvad_clock_gate select_gate (
    .clk       (clk),
    .enable    ((((read_pair | select_command | select_macro) != 5'b00000) & ~read_stall) | window_busy | rst),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_command <= (read_pair | window_pair) & {5{~rst}};
    select_macro <= select_command & {5{~rst}};
  end

  // Read data register
  logic         read_clk;
  logic [255:0] read_next;

  always_comb begin
    read_next = '0;
    for (int pair = 0; pair < 5; pair++) begin
      if (select_macro[pair]) begin
        read_next = read_next | {macro_data[2 * pair + 1], macro_data[2 * pair]};
      end
    end
  end

  tsvad_clock_gate read_gate (
    .clk       (clk),
    .enable    (((select_macro != 5'b00000) & (~read_stall | window_busy)) | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_next;
  end

  assign win_rdata = window_mem[0] ? read_data[255:128] : read_data[127:0];

endmodule
