// AXI4-Lite control registers, interrupt and memory window.
// Each channel registers its request when it is accepted and decodes it in the next cfg_clk cycle, so a
// read and a write accepted together both see the registers from before the write. A WIN_CMD write that
// passes its checks runs a four-phase win_req/win_ack handshake with the memory, and its write response
// waits for the end of it. Frame events arrive as core_clk pulses and are held until cfg_clk has seen them.

module tsvad_csr (
  input  logic         cfg_clk,
  input  logic         core_clk,
  input  logic         cfg_rst,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  output logic         enable,
  output logic [272:0] scales,
  output logic [14:0]  gain_floor,
  output logic [31:0]  enroll_valid,
  input  logic         engine_busy,
  input  logic         engine_idle,
  input  logic         frame_ready,
  input  logic [6:0]   ring_fill,
  input  logic [15:0]  frames_done,
  input  logic [15:0]  frames_dropped,
  input  logic         frame_done_pulse,
  input  logic         frame_drop_pulse,

  output logic         win_req,
  output logic         win_write,
  output logic [3:0]   win_mem,
  output logic [7:0]   win_row,
  output logic [127:0] win_wdata,
  input  logic         win_ack,
  input  logic [127:0] win_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [13:0] CTRL = 14'h000;
  localparam logic [13:0] STATUS = 14'h001;
  localparam logic [13:0] IRQ_STATUS = 14'h002;
  localparam logic [13:0] IRQ_ENABLE = 14'h003;
  localparam logic [13:0] FRAME_COUNT = 14'h004;
  localparam logic [13:0] ENROLL_VALID = 14'h005;
  localparam logic [13:0] GAIN_FLOOR = 14'h006;
  localparam logic [13:0] SCALE_0 = 14'h008;
  localparam logic [13:0] WIN_DATA_0 = 14'h020;
  localparam logic [13:0] WIN_CMD = 14'h024;

  localparam int SCALES = 13;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_WAIT,
    WINDOW_REQUEST
  } window_state_t;

  // registers
  logic [1:0]   irq_status;
  logic [1:0]   irq_enable;
  logic [127:0] win_data;

  // core_clk event holders and their cfg_clk acknowledges
  logic done_held;
  logic drop_held;
  logic done_seen;
  logic drop_seen;
  logic [1:0] reset_delay;
  logic holder_clear;
  logic core_event_clk;

  // An event pulse can still arrive in the first cycle of rst_n, and cfg_clk may need one more core_clk
  // cycle to see its holder. The holders are therefore cleared only from the third cycle of the reset,
  // which also gives them a known value at power-up.
  assign holder_clear = core_rst & reset_delay[1];

  tsvad_clock_gate core_event_gate (
    .clk       (core_clk),
    .enable    (frame_done_pulse | frame_drop_pulse | done_held | drop_held | core_rst | (|reset_delay)),
    .scan_en   (scan_en),
    .gated_clk (core_event_clk)
  );

  always_ff @(posedge core_event_clk) begin
    reset_delay <= {reset_delay[0], core_rst};
    if (holder_clear) begin
      done_held <= 1'b0;
      drop_held <= 1'b0;
    end else begin
      done_held <= frame_done_pulse | (done_held & ~done_seen);
      drop_held <= frame_drop_pulse | (drop_held & ~drop_seen);
    end
  end

  // write channel: request register
  logic        write_ready;
  logic        write_accept;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_in_reset;
  logic        write_request_clk;

  assign write_accept = s_axil_awvalid & s_axil_wvalid & write_ready & ~cfg_rst;

  tsvad_clock_gate write_request_gate (
    .clk       (cfg_clk),
    .enable    (write_accept),
    .scan_en   (scan_en),
    .gated_clk (write_request_clk)
  );

  always_ff @(posedge write_request_clk) begin
    write_word <= s_axil_awaddr[15:2];
    write_data <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
    write_in_reset <= core_rst;
  end

  // write decode
  logic        write_valid;
  logic        write_listed;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_enroll;
  logic        write_floor;
  logic        write_command;
  logic [12:0] write_scale;
  logic [3:0]  write_win_data;
  logic [31:0] write_mask;
  logic [31:0] command_value;
  logic        window_allowed;
  logic        window_accept;
  logic        window_refuse;

  always_comb begin
    for (int n = 0; n < SCALES; n++)
      write_scale[n] = write_valid & (write_word == SCALE_0 + 14'(n));
    for (int k = 0; k < 4; k++)
      write_win_data[k] = write_valid & (write_word == WIN_DATA_0 + 14'(k));
  end

  assign write_listed = (write_word <= ENROLL_VALID) | (write_word == GAIN_FLOOR)
                      | ((write_word >= SCALE_0) & (write_word < SCALE_0 + 14'(SCALES)))
                      | ((write_word >= WIN_DATA_0) & (write_word <= WIN_CMD));
  assign write_ctrl = write_valid & (write_word == CTRL) & write_strobe[0];
  assign write_irq_status = write_valid & (write_word == IRQ_STATUS) & write_strobe[0];
  assign write_irq_enable = write_valid & (write_word == IRQ_ENABLE) & write_strobe[0];
  assign write_enroll = write_valid & (write_word == ENROLL_VALID);
  assign write_floor = write_valid & (write_word == GAIN_FLOOR);
  assign write_command = write_valid & (write_word == WIN_CMD);

  for (genvar b = 0; b < 4; b++) begin : strobe_mask
    assign write_mask[8*b+7:8*b] = {8{write_strobe[b]}};
  end

  assign command_value = write_data & write_mask;

  // A WIN_CMD taken while rst_n was applied is refused even if the reset has
  // ended by the time it is decoded.
  assign window_allowed = ~enable & engine_idle & ~core_rst & ~write_in_reset & (command_value[11:8] <= 4'd9);
  assign window_accept = write_command & window_allowed;
  assign window_refuse = write_command & ~window_allowed;

  // write response and window handshake
  window_state_t window_state;
  logic          window_done;
  logic          window_abort;
  logic          window_copy;
  logic          write_control_clk;

  assign window_done = (window_state == WINDOW_REQUEST) & win_ack & ~core_rst;
  assign window_abort = (window_state != WINDOW_IDLE) & core_rst;
  assign window_copy = window_done & ~win_write & ~cfg_rst;

  tsvad_clock_gate write_control_gate (
    .clk       (cfg_clk),
    .enable    (write_accept | ~write_ready | cfg_rst),
    .scan_en   (scan_en),
    .gated_clk (write_control_clk)
  );

  always_ff @(posedge write_control_clk) begin
    if (cfg_rst) begin
      write_ready <= 1'b0;
      write_valid <= 1'b0;
      window_state <= WINDOW_IDLE;
      win_req <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      write_valid <= write_accept;

      // The readies rise only once address and data are both offered, so
      // that neither channel can complete a handshake alone.
      if (write_accept)
        write_ready <= 1'b0;
      else if (~write_valid & ~s_axil_bvalid & (window_state == WINDOW_IDLE) & s_axil_awvalid & s_axil_wvalid)
        write_ready <= 1'b1;

      case (window_state)
        WINDOW_IDLE:
          if (window_accept & win_ack)
            window_state <= WINDOW_WAIT;
          else if (window_accept) begin
            window_state <= WINDOW_REQUEST;
            win_req <= 1'b1;
          end
        WINDOW_WAIT:
          if (core_rst)
            window_state <= WINDOW_IDLE;
          else if (~win_ack) begin
            window_state <= WINDOW_REQUEST;
            win_req <= 1'b1;
          end
        WINDOW_REQUEST:
          if (window_done | window_abort) begin
            window_state <= WINDOW_IDLE;
            win_req <= 1'b0;
          end
        default:
          window_state <= WINDOW_IDLE;
      endcase

      if (write_valid & ~window_accept) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= (write_listed & ~window_refuse) ? OKAY : SLVERR;
      end else if (window_done | window_abort) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= window_done ? OKAY : SLVERR;
      end else if (s_axil_bready)
        s_axil_bvalid <= 1'b0;
    end
  end

  assign s_axil_awready = write_ready & ~cfg_rst;
  assign s_axil_wready = write_ready & ~cfg_rst;

  // CTRL, IRQ_STATUS, IRQ_ENABLE and irq
  logic [1:0] event_seen;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable_next;
  logic       interrupt_clk;

  assign event_seen = {drop_held, done_held};
  assign irq_status_next = event_seen | (irq_status & ~(write_irq_status ? write_data[1:0] : 2'b00));
  assign irq_enable_next = write_irq_enable ? write_data[1:0] : irq_enable;

  tsvad_clock_gate interrupt_gate (
    .clk       (cfg_clk),
    .enable    (done_held | drop_held | done_seen | drop_seen | write_ctrl | write_irq_status | write_irq_enable | cfg_rst),
    .scan_en   (scan_en),
    .gated_clk (interrupt_clk)
  );

  // The acknowledges keep following the holders during cfg_rst, so events that arrive in reset are
  // consumed there and do not show up as status after it.
  always_ff @(posedge interrupt_clk) begin
    done_seen <= done_held;
    drop_seen <= drop_held;
    if (cfg_rst) begin
      enable <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (write_ctrl)
        enable <= write_data[0];
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // ENROLL_VALID
  for (genvar b = 0; b < 4; b++) begin : enroll_byte
    logic byte_clk;

    tsvad_clock_gate gate (
      .clk       (cfg_clk),
      .enable    ((write_enroll & write_strobe[b]) | cfg_rst),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    logic [7:0] value;

    always_ff @(posedge byte_clk)
      if (cfg_rst)
        value <= '0;
      else
        value <= write_data[8*b+7:8*b];

    assign enroll_valid[8*b+7:8*b] = value;
  end

  // SCALE_n: bytes 0 and 1 hold SCALE, byte 2 holds SHIFT in its low five bits
  for (genvar n = 0; n < SCALES; n++) begin : scale
    for (genvar b = 0; b < 3; b++) begin : scale_byte
      localparam int LOW = 21 * n + 8 * b;
      localparam int WIDTH = (b == 2) ? 5 : 8;
      logic byte_clk;

      tsvad_clock_gate gate (
        .clk       (cfg_clk),
        .enable    ((write_scale[n] & write_strobe[b]) | cfg_rst),
        .scan_en   (scan_en),
        .gated_clk (byte_clk)
      );

      logic [WIDTH-1:0] value;

      always_ff @(posedge byte_clk)
        if (cfg_rst)
          value <= '0;
        else
          value <= write_data[8*b+WIDTH-1:8*b];

      assign scales[LOW+WIDTH-1:LOW] = value;
    end
  end

  // WIN_DATA_k, written by software or by a window read
  for (genvar k = 0; k < 4; k++) begin : win_data_word
    for (genvar b = 0; b < 4; b++) begin : win_data_byte
      localparam int LOW = 32 * k + 8 * b;
      logic byte_clk;

      tsvad_clock_gate gate (
        .clk       (cfg_clk),
        .enable    ((write_win_data[k] & write_strobe[b]) | window_copy | cfg_rst),
        .scan_en   (scan_en),
        .gated_clk (byte_clk)
      );

      logic [7:0] value;

      always_ff @(posedge byte_clk)
        if (cfg_rst)
          value <= '0;
        else if (window_copy)
          value <= win_rdata[LOW+7:LOW];
        else
          value <= write_data[8*b+7:8*b];

      assign win_data[LOW+7:LOW] = value;
    end
  end

  assign win_wdata = win_data;

  // WIN_CMD, written only by an accepted window access
  logic command_clk;

  tsvad_clock_gate command_gate (
    .clk       (cfg_clk),
    .enable    (window_accept | cfg_rst),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk)
    if (cfg_rst) begin
      win_write <= 1'b0;
      win_mem <= '0;
      win_row <= '0;
    end else begin
      win_write <= command_value[16];
      win_mem <= command_value[11:8];
      win_row <= command_value[7:0];
    end

  // read channel: request register and status snapshot
  logic        read_ready;
  logic        read_accept;
  logic [13:0] read_word;
  logic [6:0]  status_ring_fill;
  logic [3:0]  status_flags;
  logic [31:0] status_frames;
  logic        read_request_clk;

  assign read_accept = s_axil_arvalid & read_ready & ~cfg_rst;

  tsvad_clock_gate read_request_gate (
    .clk       (cfg_clk),
    .enable    (read_accept),
    .scan_en   (scan_en),
    .gated_clk (read_request_clk)
  );

  always_ff @(posedge read_request_clk) begin
    read_word <= s_axil_araddr[15:2];
    status_ring_fill <= ring_fill;
    status_flags <= {frame_ready, core_rst, engine_idle, engine_busy};
    status_frames <= {frames_dropped, frames_done};
  end

  // read decode
  // GAIN_FLOOR is merged in after the decode of the other registers, so
  // that their read multiplexer stays as it was.
  logic        read_valid;
  logic        read_listed;
  logic [31:0] read_value;
  logic        read_floor;

  always_comb begin
    read_value = '0;
    read_listed = 1'b1;
    case (read_word)
      CTRL:
        read_value = {31'b0, enable};
      STATUS:
        read_value = {17'b0, status_ring_fill, 4'b0, status_flags};
      IRQ_STATUS:
        read_value = {30'b0, irq_status};
      IRQ_ENABLE:
        read_value = {30'b0, irq_enable};
      FRAME_COUNT:
        read_value = status_frames;
      ENROLL_VALID:
        read_value = enroll_valid;
      WIN_CMD:
        read_value = {15'b0, win_write, 4'b0, win_mem, win_row};
      default:
        read_listed = 1'b0;
    endcase
    for (int n = 0; n < SCALES; n++)
      if (read_word == SCALE_0 + 14'(n)) begin
        read_value = {11'b0, scales[21*n+:21]};
        read_listed = 1'b1;
      end
    for (int k = 0; k < 4; k++)
      if (read_word == WIN_DATA_0 + 14'(k)) begin
        read_value = win_data[32*k+:32];
        read_listed = 1'b1;
      end
  end

  assign read_floor = read_word == GAIN_FLOOR;

  logic read_control_clk;

  tsvad_clock_gate read_control_gate (
    .clk       (cfg_clk),
    .enable    (read_accept | ~read_ready | cfg_rst),
    .scan_en   (scan_en),
    .gated_clk (read_control_clk)
  );

  always_ff @(posedge read_control_clk) begin
    if (cfg_rst) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else begin
      read_valid <= read_accept;

      if (read_accept)
        read_ready <= 1'b0;
      else if ((s_axil_rvalid & s_axil_rready) | (~read_valid & ~s_axil_rvalid))
        read_ready <= 1'b1;

      if (read_valid) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= (read_listed | read_floor) ? OKAY : SLVERR;
      end else if (s_axil_rready)
        s_axil_rvalid <= 1'b0;
    end
  end

  // GAIN_FLOOR and its read-back
  // The read data register loads the next value that it had before the
  // floor existed, with the floor ORed in. A read of GAIN_FLOOR finds that
  // value 0, since the other registers leave the offset unlisted.
  logic [31:0] read_data_release;
  logic [31:0] read_data;

  assign read_data_release = cfg_rst ? 32'b0 : read_valid ? read_value : s_axil_rdata;

  tsvad_gain_floor floor (
    .cfg_clk           (cfg_clk),
    .cfg_rst           (cfg_rst),
    .scan_en           (scan_en),
    .write_floor       (write_floor),
    .write_strobe      (write_strobe[1:0]),
    .write_data        (write_data[14:0]),
    .read_floor        (read_valid & read_floor & ~cfg_rst),
    .read_data_release (read_data_release),
    .read_data         (read_data),
    .gain_floor        (gain_floor)
  );

  always_ff @(posedge read_control_clk)
    s_axil_rdata <= read_data;

  assign s_axil_arready = read_ready & ~cfg_rst;

endmodule
