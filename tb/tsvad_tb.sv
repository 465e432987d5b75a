`timescale 1ns/1ps

// Self-checking top-level testbench of challis_tsvad. Each run is chosen by +test=NAME.
module tsvad_tb;

  // register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] IRQ_STATUS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] FRAME_COUNT = 16'h0010;
  localparam logic [15:0] ENROLL_VALID = 16'h0014;
  localparam logic [15:0] GAIN_FLOOR = 16'h0018;
  localparam logic [15:0] SCALE_0 = 16'h0020;
  localparam logic [15:0] WIN_DATA_0 = 16'h0080;
  localparam logic [15:0] WIN_CMD = 16'h0090;

  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] IDLE = 32'h0000_0002;
  localparam logic [31:0] CORE_RESET = 32'h0000_0004;
  localparam logic [31:0] FRAME_READY = 32'h0000_0008;
  localparam logic [31:0] STATUS_MASK = 32'h0000_7F0F;
  localparam logic [31:0] SCALE_MASK = 32'h001F_FFFF;
  localparam logic [31:0] FLOOR_MASK = 32'h0000_7FFF;
  localparam logic [31:0] WIN_CMD_MASK = 32'h0001_0FFF;
  localparam logic [31:0] WIN_WRITE = 32'h0001_0000;
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int IN_BEATS = 8;
  localparam int OUT_BEATS = 17;
  localparam int FRAME_CYCLE_LIMIT = 1600;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int MAX_FRAMES = 256;
  localparam int AXIL_TIMEOUT = 4000;
  localparam int FRAME_TIMEOUT = 8000;

  // The block sees rst_n through its capture register and reset distribution, and the
  // control port only on cfg_clk edges. Window outcomes are only pinned down once the
  // reset has been applied this many core_clk edges.
  localparam int RESET_MARGIN = 4;

  // ports
  logic        core_clk;
  logic        cfg_clk_en;
  logic        rst_n;
  logic        cfg_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [15:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  challis_tsvad dut (
    .core_clk      (core_clk),
    .cfg_clk_en    (cfg_clk_en),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string       test_name;
  string       case_name;
  int          errors = 0;
  int          error_limit = 20;
  bit          monitors_on = 0;
  int unsigned cycle = 0;
  int unsigned cycle_limit = 2_000_000;
  real         period_ns;
  real         high_ns;
  real         low_ns;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= error_limit)
      finish_run();
  endtask

  // core_clk from +period_ns
  initial begin
    core_clk = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // cfg_clk_en and the block's own cfg_clk, modelled as its clock gate
  logic cfg_enable_latch;
  logic cfg_clk;
  logic cfg_clk_en_before = 1'b1;

  initial begin
    cfg_clk_en = 1'b0;
    forever begin
      @(negedge core_clk);
      cfg_clk_en = !cfg_clk_en;
    end
  end

  always_latch
    if (!core_clk)
      cfg_enable_latch = cfg_clk_en;

  assign cfg_clk = core_clk & cfg_enable_latch;

  always @(posedge core_clk) begin
    assert (cycle < 2 || cfg_clk_en != cfg_clk_en_before)
      else fail("cfg_clk_en did not alternate");
    cfg_clk_en_before <= cfg_clk_en;
  end

  // The bench drives on the falling edge of core_clk and samples on the rising edge.
  task automatic core_tick();
    @(negedge core_clk);
  endtask

  task automatic core_wait(input int count);
    repeat (count) core_tick();
  endtask

  task automatic cfg_tick();
    @(negedge cfg_clk);
  endtask

  // reset models: the capture register of each reset and the edges that apply it
  logic        rst_q_model = 1'b1;
  logic        cfg_rst_q_model = 1'b1;
  logic        cfg_rst_q2_model = 1'b1;
  int unsigned core_reset_start = 0;
  int unsigned core_reset_end = 0;
  int unsigned cfg_reset_start = 0;
  int unsigned cfg_reset_end = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    rst_q_model <= !rst_n;
    if (!rst_n && !rst_q_model)
      core_reset_start <= cycle + 1;
    if (rst_n && rst_q_model)
      core_reset_end <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_rst_q_model <= !cfg_rst_n;
    cfg_rst_q2_model <= cfg_rst_q_model;
    if (!cfg_rst_n && !cfg_rst_q_model)
      cfg_reset_start <= cycle + 1;
    if (cfg_rst_n && cfg_rst_q_model)
      cfg_reset_end <= cycle + 1;
  end

  // Asserts either reset or both at the current tick and holds each for its length in
  // edges of its own clock. restart_frames >= 0 empties the stream queues while rst_n is
  // applied and queues that many frames from frame 0, so they wait at the port.
  task automatic pulse_resets(input int core_length, input int cfg_length, input int restart_frames);
    int core_edges;
    int cfg_edges;
    core_edges = 0;
    cfg_edges = 0;
    if (core_length > 0)
      rst_n = 1'b0;
    if (cfg_length > 0)
      cfg_rst_n = 1'b0;
    while (!rst_n || !cfg_rst_n) begin
      @(posedge core_clk);
      if (!rst_n)
        core_edges++;
      if (!cfg_rst_n && cfg_enable_latch)
        cfg_edges++;
      @(negedge core_clk);
      if (core_length > 0 && core_edges == 2 && restart_frames >= 0)
        restart_stream(restart_frames);
      if (!rst_n && core_edges == core_length)
        rst_n = 1'b1;
      if (!cfg_rst_n && cfg_edges == cfg_length)
        cfg_rst_n = 1'b1;
    end
    if (cfg_length > 0) begin
      staged_row = '0;
      staged_known = 1'b1;
      floor_setting = '0;
    end
  endtask

  // expected data of the case
  logic [127:0] memory_image [0:2559];
  logic [31:0]  register_image [0:13];
  logic [63:0]  input_image [0:MAX_FRAMES*IN_BEATS-1];
  logic [63:0]  output_image [0:MAX_FRAMES*OUT_BEATS-1];
  logic [31:0]  info_image [0:0];
  int           frames;
  int           run_frames;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    info_image[0] = '0;
    $readmemh({folder, "info.hex"}, info_image);
    $readmemh({folder, "mem.hex"}, memory_image);
    $readmemh({folder, "regs.hex"}, register_image);
    $readmemh({folder, "in.hex"}, input_image);
    $readmemh({folder, "out.hex"}, output_image);
    frames = int'(info_image[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      fail($sformatf("case %s: %0d frames in %sinfo.hex", name, frames, folder));
      finish_run();
    end
    run_frames = frames;
    if ($value$plusargs("frames=%d", run_frames) && (run_frames < 1 || run_frames > frames))
      run_frames = frames;
    $display("case %s: %0d frames, running %0d", name, frames, run_frames);
  endtask

  // Gain floor. The cases hold the model's gains with no floor, and the gains never feed
  // back into the state, so the bench applies max(gain, FLOOR) itself with the floor that
  // each frame copied at its start. A frame whose start may fall on either side of a floor
  // write gets a second candidate, and all its gain beats must match one of the two.
  logic [14:0] floor_setting = '0;
  logic [14:0] floor_program = '0;
  logic [14:0] frame_floor [0:MAX_FRAMES-1];
  logic [14:0] frame_floor_other [0:MAX_FRAMES-1];
  logic [1:0]  frame_floor_fits [0:MAX_FRAMES-1];
  int          gains_clamped = 0;
  int          gains_above_floor = 0;

  function automatic logic [63:0] floored_beat(input logic [63:0] beat, input logic [14:0] floor);
    logic [63:0] result;
    result = beat;
    for (int lane = 0; lane < 4; lane++)
      if (beat[16*lane +: 16] < {1'b0, floor})
        result[16*lane +: 16] = {1'b0, floor};
    return result;
  endfunction

  // frame input stream
  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } beat_t;

  beat_t       input_queue [$];
  int          input_gap_percent = 0;
  bit          input_fire = 1'b0;
  int          next_frame = 0;
  int          dropped_since_reset = 0;
  int unsigned input_last_cycle = 0;
  int unsigned input_first_cycle = 0;
  bit          input_first_pending = 1'b0;
  int          frames_sent = 0;
  int          frames_released = 1 << 30;
  int unsigned frame_sent_cycle [0:MAX_FRAMES-1];

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    forever begin
      core_tick();
      if (input_fire) begin
        if (input_queue.size() > 0) begin
          if (input_queue[0].last) begin
            input_last_cycle = cycle;
            if (frames_sent < MAX_FRAMES)
              frame_sent_cycle[frames_sent] = cycle;
            frames_sent++;
          end
          void'(input_queue.pop_front());
        end
        if (input_first_pending) begin
          input_first_cycle = cycle;
          input_first_pending = 1'b0;
        end
      end
      if (input_queue.size() == 0)
        s_axis_tvalid = 1'b0;
      else if (!s_axis_tvalid || input_fire)
        s_axis_tvalid = $urandom_range(99) >= input_gap_percent
                        && !(input_queue[0].last && frames_sent >= frames_released);
      if (s_axis_tvalid) begin
        s_axis_tdata = input_queue[0].data;
        s_axis_tlast = input_queue[0].last;
      end else begin
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tlast = 1'($urandom);
      end
      input_fire = s_axis_tvalid && s_axis_tready;
    end
  end

  task automatic queue_frame();
    frame_floor[next_frame] = floor_setting;
    frame_floor_other[next_frame] = floor_setting;
    frame_floor_fits[next_frame] = 2'b11;
    for (int beat = 0; beat < IN_BEATS; beat++)
      input_queue.push_back({beat == IN_BEATS - 1, input_image[next_frame*IN_BEATS + beat]});
    next_frame++;
  endtask

  task automatic queue_frames(input int count);
    repeat (count) queue_frame();
  endtask

  // A malformed frame of random data with tlast on its final beat only.
  task automatic queue_malformed(input int beats);
    dropped_since_reset++;
    for (int beat = 0; beat < beats; beat++)
      input_queue.push_back({beat == beats - 1, $urandom, $urandom});
  endtask

  task automatic wait_input_sent(input int timeout_cycles);
    int waited;
    waited = 0;
    while (input_queue.size() > 0) begin
      core_tick();
      if (++waited > timeout_cycles) begin
        fail($sformatf("input stream stuck with %0d beats not taken", input_queue.size()));
        return;
      end
    end
  endtask

  // gain output stream
  typedef enum {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_COUNTED} ready_mode_t;

  ready_mode_t output_mode = READY_ALWAYS;
  int          output_index = 0;
  bit          output_fire = 1'b0;
  logic [63:0] output_data;
  logic        output_last;
  int          output_allow = 0;
  int          ready_phase_left = 0;
  int          ready_phase_percent = 100;
  int unsigned ready_low_cycles = 0;
  int unsigned frame_done_cycle [0:MAX_FRAMES-1];
  int unsigned last_take_cycle = 0;
  bit          stall_shown = 1'b0;
  int unsigned stall_shown_from = 0;
  int unsigned stalled_cycles = 0;

  task automatic check_output_beat(input logic [63:0] data, input logic last);
    int          frame;
    int          beat;
    logic [63:0] expected;
    logic [63:0] other;
    logic [1:0]  fits;
    logic [14:0] floor;
    frame = output_index / OUT_BEATS;
    beat = output_index % OUT_BEATS;
    if (frame >= run_frames) begin
      fail($sformatf("output beat 0x%016h after the last expected frame (%0d frames)", data, run_frames));
    end else if (beat == OUT_BEATS - 1) begin
      if (data !== output_image[output_index] || !last)
        fail($sformatf("frame %0d beat %0d: expected 0x%016h last 1, got 0x%016h last %0d",
                       frame, beat, output_image[output_index], data, last));
      frame_done_cycle[frame] = cycle;
    end else begin
      floor = frame_floor[frame];
      expected = floored_beat(output_image[output_index], floor);
      other = floored_beat(output_image[output_index], frame_floor_other[frame]);
      fits = frame_floor_fits[frame] & {data === other, data === expected};
      if (fits == 2'b00 || last !== 1'b0)
        fail($sformatf("frame %0d beat %0d: expected 0x%016h (floor %0d)%s last 0, got 0x%016h last %0d",
                       frame, beat, frame_floor_fits[frame][0] ? expected : other,
                       frame_floor_fits[frame][0] ? floor : frame_floor_other[frame],
                       frame_floor_fits[frame] == 2'b11 && other !== expected
                         ? $sformatf(" or 0x%016h (floor %0d)", other, frame_floor_other[frame]) : "",
                       data, last));
      else
        frame_floor_fits[frame] = fits;
      if (floor == frame_floor_other[frame] && floor > 1)
        for (int lane = 0; lane < 4; lane++)
          if (output_image[output_index][16*lane +: 16] < {1'b0, floor})
            gains_clamped++;
          else
            gains_above_floor++;
    end
    output_index++;
  endtask

  initial begin
    m_axis_tready = 1'b0;
    forever begin
      core_tick();
      if (output_fire)
        check_output_beat(output_data, output_last);
      case (output_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_NEVER: m_axis_tready = 1'b0;
        READY_COUNTED: m_axis_tready = output_allow > 0;
        default: begin
          // long holds, a trickle that keeps the FIFO near its almost-full mark, or bursts
          if (ready_phase_left == 0) begin
            case ($urandom_range(2))
              0: begin
                ready_phase_left = $urandom_range(1000, 6000);
                ready_phase_percent = 0;
              end
              1: begin
                ready_phase_left = $urandom_range(500, 3000);
                ready_phase_percent = $urandom_range(2, 15);
              end
              default: begin
                ready_phase_left = $urandom_range(50, 1500);
                ready_phase_percent = $urandom_range(10, 100);
              end
            endcase
          end
          ready_phase_left--;
          m_axis_tready = $urandom_range(99) < ready_phase_percent;
        end
      endcase
      ready_low_cycles = m_axis_tready ? 0 : ready_low_cycles + 1;
      output_fire = m_axis_tvalid && m_axis_tready;
      if (output_fire) begin
        if (stall_shown && cycle > stall_shown_from)
          stalled_cycles += cycle - stall_shown_from;
        stall_shown = 1'b0;
        last_take_cycle = cycle + 1;
      end
      if (output_fire && output_mode == READY_COUNTED)
        output_allow--;
      output_data = m_axis_tdata;
      output_last = m_axis_tlast;
    end
  end

  task automatic wait_frames_out(input int count, input int timeout_cycles);
    int waited;
    waited = 0;
    while (output_index < count * OUT_BEATS) begin
      core_tick();
      if (++waited > timeout_cycles) begin
        fail($sformatf("frame %0d beat %0d not received within %0d cycles",
                       output_index / OUT_BEATS, output_index % OUT_BEATS, timeout_cycles));
        return;
      end
    end
  endtask

  // Empties both stream queues and starts the case again from frame 0.
  task automatic restart_stream(input int queued);
    input_queue.delete();
    input_first_pending = 1'b1;
    output_index = 0;
    next_frame = 0;
    frames_sent = 0;
    dropped_since_reset = 0;
    queue_frames(queued);
  endtask

  // port monitors
  logic        bvalid_before = 1'b0;
  logic        bready_before = 1'b0;
  logic [1:0]  bresp_before = '0;
  logic        rvalid_before = 1'b0;
  logic        rready_before = 1'b0;
  logic [1:0]  rresp_before = '0;
  logic [31:0] rdata_before = '0;
  int          writes_open = 0;
  int          reads_open = 0;
  logic        tvalid_before = 1'b0;
  logic        tready_before = 1'b0;
  logic [64:0] tbeat_before = '0;
  bit          irq_seen = 1'b0;

  always @(posedge core_clk) begin
    if (monitors_on) begin
      if (rst_q_model && s_axis_tready)
        fail("s_axis_tready high while rst_n is applied");
      if (rst_q_model && m_axis_tvalid)
        fail("m_axis_tvalid high while rst_n is applied");
      if (tvalid_before && !tready_before && !rst_q_model
          && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== tbeat_before))
        fail("output beat withdrawn or changed before it was taken");
      if ($isunknown({s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                      s_axil_arready, s_axil_rvalid, irq, scan_out}))
        fail("control output unknown after reset");
      if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdata}))
        fail("output beat unknown while m_axis_tvalid is high");
      if (irq)
        irq_seen = 1'b1;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d core_clk cycles", cycle_limit));
      finish_run();
    end
    tvalid_before = m_axis_tvalid;
    tready_before = m_axis_tready;
    tbeat_before = {m_axis_tlast, m_axis_tdata};
  end

  always @(posedge cfg_clk) begin
    bit address_fire;
    bit data_fire;
    bit read_fire;
    address_fire = s_axil_awvalid && s_axil_awready;
    data_fire = s_axil_wvalid && s_axil_wready;
    read_fire = s_axil_arvalid && s_axil_arready;
    if (monitors_on) begin
      if (address_fire != data_fire)
        fail("write address and write data not accepted together");
      if (cfg_rst_q_model && (address_fire || data_fire || read_fire))
        fail("AXI4-Lite request accepted while cfg_rst_n is applied");
      if (cfg_rst_q2_model) begin
        if (s_axil_bvalid || s_axil_rvalid)
          fail("AXI4-Lite response kept while cfg_rst_n is applied");
        if (irq)
          fail("irq high while cfg_rst_n is applied");
        writes_open = 0;
        reads_open = 0;
      end else begin
        if (s_axil_bvalid && writes_open == 0)
          fail("write response with no write outstanding");
        if (s_axil_rvalid && reads_open == 0)
          fail("read response with no read outstanding");
        if (bvalid_before && !bready_before && !cfg_rst_q_model
            && (!s_axil_bvalid || s_axil_bresp !== bresp_before))
          fail("write response withdrawn or changed before it was taken");
        if (rvalid_before && !rready_before && !cfg_rst_q_model
            && (!s_axil_rvalid || s_axil_rresp !== rresp_before || s_axil_rdata !== rdata_before))
          fail("read response withdrawn or changed before it was taken");
        if (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata}))
          fail("read response unknown");
        if (s_axil_bvalid && $isunknown(s_axil_bresp))
          fail("write response unknown");
      end
    end
    if (s_axil_bvalid && s_axil_bready && writes_open > 0)
      writes_open--;
    if (s_axil_rvalid && s_axil_rready && reads_open > 0)
      reads_open--;
    if (address_fire)
      writes_open++;
    if (read_fire)
      reads_open++;
    bvalid_before = s_axil_bvalid;
    bready_before = s_axil_bready;
    bresp_before = s_axil_bresp;
    rvalid_before = s_axil_rvalid;
    rready_before = s_axil_rready;
    rresp_before = s_axil_rresp;
    rdata_before = s_axil_rdata;
  end

  // AXI4-Lite master. One process drives each direction, so that requests from any task go
  // out in order, and a write or read can be presented while the previous response is awaited.
  typedef struct {
    bit          completed;
    logic [1:0]  response;
    logic [31:0] data;
    int unsigned present_cycle;
    int unsigned accept_cycle;
    int unsigned response_cycle;
  } access_t;

  typedef struct packed {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } request_t;

  int       axil_gap_percent = 0;
  bit       bready_hold = 1'b0;
  bit       rready_hold = 1'b0;
  request_t write_requests [$];
  request_t read_requests [$];
  access_t  write_results [int];
  access_t  read_results [int];
  int       writes_posted = 0;
  int       writes_done = 0;
  int       reads_posted = 0;
  int       reads_done = 0;
  event     write_posted;
  event     write_completed;
  event     read_posted;
  event     read_completed;

  function automatic int axil_delay();
    int delay;
    delay = 0;
    while (axil_gap_percent > 0 && delay < 12 && $urandom_range(99) < axil_gap_percent)
      delay++;
    return delay;
  endfunction

  function automatic logic axil_ready();
    return axil_gap_percent == 0 || $urandom_range(99) >= axil_gap_percent;
  endfunction

  function automatic string response_name(input access_t result);
    if (!result.completed)
      return "no response";
    case (result.response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("response %0d", result.response);
    endcase
  endfunction

  // A cfg_rst_n applied after the request was taken may drop the response.
  function automatic bit response_dropped(input int unsigned accept_cycle);
    return cfg_reset_start >= accept_cycle && cfg_rst_n && !cfg_rst_q_model;
  endfunction

  initial begin
    access_t    accepted [$];
    access_t    current;
    access_t    finished;
    request_t   request;
    int         address_delay;
    int         data_delay;
    int         waited;
    bit         address_done;
    bit         data_done;
    bit         address_fire;
    bit         data_fire;
    bit         response_fire;
    logic [1:0] response;

    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    address_done = 1'b1;
    data_done = 1'b1;
    waited = 0;
    forever begin
      if (write_requests.size() == 0 && accepted.size() == 0) begin
        s_axil_bready = !bready_hold;
        @(write_posted);
      end

      // address and data of the oldest request not yet taken
      if (address_done && data_done && write_requests.size() > 0) begin
        request = write_requests[0];
        current = '{1'b0, 2'b11, '0, cycle, 0, 0};
        address_done = 1'b0;
        data_done = 1'b0;
        address_delay = axil_delay();
        data_delay = axil_delay();
        waited = 0;
      end
      if (!address_done && address_delay == 0) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = request.address;
      end
      if (!data_done && data_delay == 0) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = request.data;
        s_axil_wstrb = request.strobe;
      end
      if (address_delay > 0)
        address_delay--;
      if (data_delay > 0)
        data_delay--;

      s_axil_bready = !bready_hold && axil_ready();
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      response_fire = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      cfg_tick();

      if (address_fire) begin
        address_done = 1'b1;
        current.accept_cycle = cycle;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 16'($urandom);
      end
      if (data_fire) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
        s_axil_wstrb = 4'($urandom);
      end
      if ((address_fire || data_fire) && address_done && data_done) begin
        accepted.push_back(current);
        void'(write_requests.pop_front());
      end
      if (response_fire && accepted.size() > 0) begin
        finished = accepted.pop_front();
        finished.completed = 1'b1;
        finished.response = response;
        finished.response_cycle = cycle;
        write_results[writes_done] = finished;
        writes_done++;
        waited = 0;
        -> write_completed;
      end
      while (accepted.size() > 0 && response_dropped(accepted[0].accept_cycle)) begin
        write_results[writes_done] = accepted.pop_front();
        writes_done++;
        -> write_completed;
      end
      if (write_requests.size() > 0 || accepted.size() > 0)
        waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("write to 0x%04h not %s within %0d cfg_clk cycles", request.address,
                       accepted.size() > 0 ? "answered" : "accepted", AXIL_TIMEOUT));
        finish_run();
      end
    end
  end

  initial begin
    access_t    accepted [$];
    access_t    current;
    access_t    finished;
    request_t   request;
    int         address_delay;
    int         waited;
    bit         address_done;
    bit         address_fire;
    bit         response_fire;
    logic [1:0]  response;
    logic [31:0] data;

    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    address_done = 1'b1;
    waited = 0;
    forever begin
      if (read_requests.size() == 0 && accepted.size() == 0) begin
        s_axil_rready = !rready_hold;
        @(read_posted);
      end

      if (address_done && read_requests.size() > 0) begin
        request = read_requests[0];
        current = '{1'b0, 2'b11, '0, cycle, 0, 0};
        address_done = 1'b0;
        address_delay = axil_delay();
        waited = 0;
      end
      if (!address_done && address_delay == 0) begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = request.address;
      end
      if (address_delay > 0)
        address_delay--;

      s_axil_rready = !rready_hold && axil_ready();
      address_fire = s_axil_arvalid && s_axil_arready;
      response_fire = s_axil_rvalid && s_axil_rready;
      response = s_axil_rresp;
      data = s_axil_rdata;
      cfg_tick();

      if (address_fire) begin
        address_done = 1'b1;
        current.accept_cycle = cycle;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 16'($urandom);
        accepted.push_back(current);
        void'(read_requests.pop_front());
      end
      if (response_fire && accepted.size() > 0) begin
        finished = accepted.pop_front();
        finished.completed = 1'b1;
        finished.response = response;
        finished.data = data;
        finished.response_cycle = cycle;
        read_results[reads_done] = finished;
        reads_done++;
        waited = 0;
        -> read_completed;
      end
      while (accepted.size() > 0 && response_dropped(accepted[0].accept_cycle)) begin
        read_results[reads_done] = accepted.pop_front();
        reads_done++;
        -> read_completed;
      end
      if (read_requests.size() > 0 || accepted.size() > 0)
        waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of 0x%04h not %s within %0d cfg_clk cycles", request.address,
                       accepted.size() > 0 ? "answered" : "accepted", AXIL_TIMEOUT));
        finish_run();
      end
    end
  end

  task automatic post_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    write_requests.push_back({address, data, strobe});
    writes_posted++;
    -> write_posted;
  endtask

  task automatic axil_write_access(input logic [15:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, output access_t result);
    int ticket;
    ticket = writes_posted;
    post_write(address, data, strobe);
    while (writes_done <= ticket)
      @(write_completed);
    result = write_results[ticket];
    write_results.delete(ticket);
  endtask

  task automatic axil_read_access(input logic [15:0] address, output access_t result);
    int ticket;
    ticket = reads_posted;
    read_requests.push_back({address, 32'h0, 4'h0});
    reads_posted++;
    -> read_posted;
    while (reads_done <= ticket)
      @(read_completed);
    result = read_results[ticket];
    read_results.delete(ticket);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    access_t result;
    axil_write_access(address, data, strobe, result);
    if (!result.completed || result.response !== OKAY)
      fail($sformatf("write 0x%08h (strobe %04b) to 0x%04h: expected OKAY, got %s",
                     data, strobe, address, response_name(result)));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access_t result;
    axil_read_access(address, result);
    data = result.data;
    if (!result.completed || result.response !== OKAY)
      fail($sformatf("read of 0x%04h: expected OKAY, got %s", address, response_name(result)));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string label);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     label, address, data, expected & mask, mask));
  endtask

  task automatic expect_write_error(input logic [15:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, input string label);
    access_t result;
    axil_write_access(address, data, strobe, result);
    if (!result.completed || result.response !== SLVERR)
      fail($sformatf("%s: write to 0x%04h answered %s, expected SLVERR", label, address, response_name(result)));
  endtask

  // memory window
  logic [127:0] staged_row = '0;
  bit           staged_known = 1'b0;

  function automatic logic [31:0] window_command(input int memory, input int row, input bit write);
    return (write ? WIN_WRITE : 32'h0) | {20'h0, 4'(memory), 8'(row)};
  endfunction

  task automatic stage_row(input logic [127:0] data);
    for (int k = 0; k < 4; k++)
      if (!staged_known || staged_row[32*k +: 32] !== data[32*k +: 32])
        write_register(WIN_DATA_0 + 16'(4*k), data[32*k +: 32]);
    staged_row = data;
    staged_known = 1'b1;
  endtask

  task automatic read_window_data(output logic [127:0] data);
    for (int k = 0; k < 4; k++)
      read_register(WIN_DATA_0 + 16'(4*k), data[32*k +: 32]);
    staged_row = data;
    staged_known = 1'b1;
  endtask

  task automatic window_write(input int memory, input int row, input logic [127:0] data);
    access_t result;
    stage_row(data);
    axil_write_access(WIN_CMD, window_command(memory, row, 1), 4'hF, result);
    if (!result.completed || result.response !== OKAY)
      fail($sformatf("window write of MEM %0d row %0d answered %s", memory, row, response_name(result)));
  endtask

  task automatic window_read(input int memory, input int row, output logic [127:0] data);
    access_t result;
    axil_write_access(WIN_CMD, window_command(memory, row, 0), 4'hF, result);
    if (!result.completed || result.response !== OKAY)
      fail($sformatf("window read of MEM %0d row %0d answered %s", memory, row, response_name(result)));
    read_window_data(data);
  endtask

  task automatic expect_row(input int memory, input int row, input logic [127:0] expected, input string label);
    logic [127:0] data;
    window_read(memory, row, data);
    if (data !== expected)
      fail($sformatf("%s: MEM %0d row %0d reads 0x%032h, expected 0x%032h", label, memory, row, data, expected));
  endtask

  // set-up
  logic [31:0] irq_enable_setting = 32'h0;

  // Keys and values of enrollment slots not marked valid are left as they are, so the
  // engine must ignore whatever those rows hold.
  function automatic bit row_loaded(input int memory, input int row);
    return memory < 6 || (row < 64 && register_image[13][row / 2]);
  endfunction

  logic [31:0] last_load_command;

  // memory load, one stream of posted writes
  task automatic load_memories();
    logic [127:0] row_data;
    int           first;
    first = writes_posted;
    for (int memory = 0; memory < 10; memory++)
      for (int row = 0; row < 256; row++) begin
        if (!row_loaded(memory, row))
          continue;
        row_data = memory_image[memory*256 + row];
        for (int k = 0; k < 4; k++)
          if (!staged_known || staged_row[32*k +: 32] !== row_data[32*k +: 32])
            post_write(WIN_DATA_0 + 16'(4*k), row_data[32*k +: 32], 4'hF);
        staged_row = row_data;
        staged_known = 1'b1;
        post_write(WIN_CMD, window_command(memory, row, 1), 4'hF);
        last_load_command = window_command(memory, row, 1);
      end
    while (writes_done < writes_posted)
      @(write_completed);
    for (int ticket = first; ticket < writes_posted; ticket++) begin
      if (!write_results[ticket].completed || write_results[ticket].response !== OKAY)
        fail($sformatf("memory load: write %0d answered %s", ticket - first, response_name(write_results[ticket])));
      write_results.delete(ticket);
    end
  endtask

  task automatic write_floor(input logic [31:0] value);
    write_register(GAIN_FLOOR, value);
    floor_setting = value[14:0];
  endtask

  // the floor of the queued frames from `first` on, which have not started yet; with
  // `either` set, they may still have taken the old one
  task automatic set_waiting_floor(input int first, input logic [14:0] floor, input bit either);
    for (int frame = first; frame < next_frame; frame++) begin
      if (!either) begin
        frame_floor[frame] = floor;
        frame_floor_fits[frame] = 2'b11;
      end
      frame_floor_other[frame] = floor;
    end
  endtask

  // Bits 31:15 of the floor write are random, since the register ignores them.
  task automatic program_registers();
    for (int n = 0; n < 13; n++)
      write_register(SCALE_0 + 16'(4*n), register_image[n]);
    write_register(ENROLL_VALID, register_image[13]);
    write_floor({17'($urandom), floor_program});
    write_register(IRQ_ENABLE, irq_enable_setting);
    write_register(CTRL, 32'h1);
  endtask

  task automatic wait_idle(input int timeout_cycles);
    logic [31:0] status;
    int unsigned start;
    start = cycle;
    forever begin
      read_register(STATUS, status);
      if ((status & (IDLE | BUSY)) == IDLE)
        return;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("engine not idle within %0d cycles (STATUS 0x%08h)", timeout_cycles, status));
        return;
      end
      core_wait(8);
    end
  endtask

  // After cfg_rst_n the frames that had not started wait for ENABLE, and take the floor
  // written with it, which differs from the one of the frames before.
  task automatic reprogram_after_cfg_reset();
    floor_program = 15'($urandom_range(2000, 30000));
    set_waiting_floor(output_index / OUT_BEATS, floor_program, 1'b0);
    program_registers();
  endtask

  function automatic int ring_fill(input int computed);
    return computed < 96 ? computed : 96;
  endfunction

  // FRAME_COUNT and RING_FILL once every queued frame has left
  task automatic check_counts(input string label);
    int computed;
    wait_frames_out(next_frame, FRAME_TIMEOUT * 4);
    wait_idle(FRAME_TIMEOUT);
    computed = output_index / OUT_BEATS;
    expect_register(FRAME_COUNT, {16'(dropped_since_reset), 16'(computed)}, ALL, label);
    expect_register(STATUS, IDLE | (32'(ring_fill(computed)) << 8), STATUS_MASK & ~FRAME_READY, label);
  endtask

  // Frames left in the case; when they run out, rst_n starts it again from frame 0.
  task automatic ensure_frames(input int count);
    if (run_frames - next_frame >= count)
      return;
    output_mode = READY_ALWAYS;
    wait_frames_out(next_frame, FRAME_TIMEOUT * (next_frame + 1));
    pulse_resets(CORE_RESET_CYCLES, 0, 0);
    core_wait(4);
  endtask

  // longest gap between the last output beats of consecutive frames
  function automatic int worst_frame_cycles(input int count);
    int worst;
    worst = 0;
    for (int frame = 1; frame < count; frame++)
      if (int'(frame_done_cycle[frame] - frame_done_cycle[frame-1]) > worst)
        worst = int'(frame_done_cycle[frame] - frame_done_cycle[frame-1]);
    return worst;
  endfunction

  // GAIN_FLOOR changed for every frame. The bench cannot see a frame start, so frame k+1's
  // last beat is held until frame k has started and frame k+1's floor is written. Frame
  // k+1 then waits in the input FIFO while frame k's last gains are computed.
  localparam int FLOOR_MARGIN = 16;
  bit floor_per_frame = 1'b0;

  // Frame k has started once no whole frame is in the input FIFO, with frame k sent and
  // frame k+1 held back. The margin covers the FIFO's registered flag.
  task automatic wait_frame_started(input int frame);
    access_t     result;
    int unsigned start;
    start = cycle;
    forever begin
      if (frames_sent > frame) begin
        axil_read_access(STATUS, result);
        if (result.completed && result.accept_cycle >= frame_sent_cycle[frame] + FLOOR_MARGIN
            && !result.data[3])
          return;
      end
      if (cycle - start > 20 * FRAME_TIMEOUT) begin
        fail($sformatf("frame %0d never left the input FIFO", frame));
        return;
      end
      core_wait(8);
    end
  endtask

  // Floors 0, 1 and 0x7FFF, any value, or most often a floor near one of the frame's
  // gains. A fault in bit i of the clamp's comparison shows only on a gain within 2^i of
  // the floor, so the distance is 1, or 1 to 2^i for a random i.
  function automatic logic [31:0] random_floor(input int frame);
    int          gain;
    int          distance;
    int          floor;
    gain = int'(output_image[frame*OUT_BEATS + $urandom_range(15)][16*$urandom_range(3) +: 16]);
    distance = 1 + int'($urandom % (32'h1 << $urandom_range(14)));
    case ($urandom_range(9))
      0: floor = 0;
      1: floor = 1;
      2: floor = 32767;
      3: floor = $urandom_range(32767);
      4, 5, 6: floor = $urandom_range(1) == 1 ? gain + 1 : gain - 1;
      default: floor = $urandom_range(1) == 1 ? gain + distance : gain - distance;
    endcase
    floor = floor < 0 ? 0 : floor > 32767 ? 32767 : floor;
    return {$urandom_range(1) == 1 ? 17'($urandom) : 17'h0, 15'(floor)};
  endfunction

  task automatic floor_writer(input int count);
    logic [31:0] fixed [6] = '{ALL, 32'h0000_8000, 32'h0000_0CCD, 32'h0000_0001, 32'h0000_7FFF, 32'hFFFF_8000};
    logic [31:0] value;
    for (int frame = 0; frame < count; frame++) begin
      if (frame > 0)
        wait_frame_started(frame - 1);
      value = test_name == "workload" && frame < 6 ? fixed[frame] : random_floor(frame);
      write_floor(value);
      frame_floor[frame] = value[14:0];
      frame_floor_other[frame] = value[14:0];
      core_wait(FLOOR_MARGIN);
      frames_released = frame + 1;
    end
    frames_released = 1 << 30;
  endtask

  task automatic check_floor_counts();
    $display("gain floor: %0d gains clamped, %0d at or above a floor of 2 or more", gains_clamped, gains_above_floor);
    if (gains_clamped == 0 || gains_above_floor == 0)
      fail("the floors never both clamped a gain and left one");
  endtask

  // sustained workload and the softmax cases
  task automatic run_sustained(input bit print_figure);
    int worst;
    output_mode = READY_ALWAYS;
    input_gap_percent = 0;
    if (floor_per_frame)
      frames_released = 0;
    queue_frames(run_frames);
    fork
      if (floor_per_frame)
        floor_writer(run_frames);
      wait_frames_out(run_frames, run_frames * FRAME_TIMEOUT);
    join
    worst = worst_frame_cycles(run_frames);
    if (print_figure)
      $display("FIGURE frame_cycles %0d", worst);
    if (worst > FRAME_CYCLE_LIMIT)
      fail($sformatf("%0d cycles between consecutive frames, limit %0d", worst, FRAME_CYCLE_LIMIT));
    check_counts("after the last frame");
    expect_register(IRQ_STATUS, 32'h1, 32'h3, "FRAME_DONE after the last frame");
    if (!irq)
      fail("irq low with FRAME_DONE set and enabled");
    if (floor_per_frame)
      check_floor_counts();
  endtask

  // Single frames with idle time between them. A real hop is 10 ms, far too long to
  // simulate, so the gap is a few hundred cycles: enough for the engine to go idle.
  task automatic test_hop();
    int worst;
    int latency;
    worst = 0;
    for (int frame = 0; frame < 12 && frame < run_frames; frame++) begin
      cfg_tick();
      core_wait(frame % 2);
      queue_frame();
      wait_frames_out(frame + 1, FRAME_TIMEOUT);
      latency = int'(frame_done_cycle[frame] - input_last_cycle);
      if (latency > worst)
        worst = latency;
      if (latency > FRAME_CYCLE_LIMIT)
        fail($sformatf("frame %0d left %0d cycles after its last input beat, limit %0d",
                       frame, latency, FRAME_CYCLE_LIMIT));
      core_wait($urandom_range(50, 600));
      expect_register(STATUS, IDLE | (32'(ring_fill(frame + 1)) << 8), STATUS_MASK, "STATUS between frames");
    end
    $display("FIGURE frame_latency %0d", worst);
    check_counts("after the single frames");
  endtask

  // randomized stall on both streams and the control port
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;
  bit traffic_checks_registers = 1'b0;
  int frames_in = 0;
  int hold_backlog = 0;
  int stall_episodes = 0;

  // The backlog is taken at the end of the hold: the forced hold at the start
  // of the run begins before any frame has arrived. Three frames are 51 beats,
  // more than the output FIFO holds, so the engine must have stalled.
  always @(negedge core_clk) begin
    if (ready_low_cycles == 5000) begin
      hold_backlog = frames_in - output_index / OUT_BEATS;
      if (hold_backlog >= 3)
        stall_episodes++;
    end
  end

  // Stalled cycles shown at the ports
  // A FRAME_COUNT read during an output hold shows the engine stalled in two ways, once
  // the next frame is wholly in the input FIFO: the computed frames leave 20 or more beats
  // untaken, or the count has not moved for longer than a frame may take. Without a taken
  // beat the engine then stays stalled, and the lane assertions check every lane register
  // in each of these cycles. The margin covers the registered flag and the stall copies.
  localparam int STALL_MARGIN = 8;

  int unsigned frame_in_cycle [0:MAX_FRAMES-1];
  bit          count_stalls = 1'b0;
  bit          count_known = 1'b0;
  int unsigned count_cycle = 0;
  int          count_value = 0;

  task automatic note_frame_count(input access_t result);
    int          computed;
    int          arrived;
    int unsigned shown;
    if (!count_stalls || !result.completed || last_take_cycle >= result.accept_cycle)
      return;
    computed = int'(result.data[15:0]);
    arrived = 0;
    while (arrived < frames_in && arrived < MAX_FRAMES && frame_in_cycle[arrived] < result.accept_cycle)
      arrived++;
    if (arrived <= computed)
      return;

    if (!count_known || count_cycle <= last_take_cycle || count_value != computed) begin
      count_known = 1'b1;
      count_cycle = result.accept_cycle;
      count_value = computed;
    end

    shown = 0;
    if (computed * OUT_BEATS - output_index >= 20)
      shown = result.accept_cycle + STALL_MARGIN;
    else if (result.accept_cycle > count_cycle + FRAME_CYCLE_LIMIT + STALL_MARGIN)
      shown = count_cycle + FRAME_CYCLE_LIMIT + STALL_MARGIN;
    if (shown > 0 && (!stall_shown || shown < stall_shown_from)) begin
      stall_shown = 1'b1;
      stall_shown_from = shown;
    end
  endtask

  always @(posedge core_clk)
    if (input_fire && s_axis_tlast) begin
      if (frames_in < MAX_FRAMES)
        frame_in_cycle[frames_in] <= cycle + 1;
      frames_in <= frames_in + 1;
    end

  // Control-port traffic alongside the frames. Responses dropped by cfg_rst_n are let go.
  task automatic register_traffic();
    access_t result;
    int unsigned computed_before;
    int n;
    traffic_running = 1'b1;
    computed_before = 0;
    while (!traffic_stop) begin
      n = $urandom_range(12);
      case ($urandom_range(6))
        0: begin
          axil_read_access(STATUS, result);
          if (result.completed && (result.response !== OKAY || result.data[14:8] > 96 || result.data[2]))
            fail($sformatf("STATUS read %s 0x%08h during traffic", response_name(result), result.data));
        end
        1: begin
          axil_read_access(FRAME_COUNT, result);
          if (result.completed && result.response !== OKAY)
            fail("FRAME_COUNT read not OKAY during traffic");
          note_frame_count(result);
          if (result.completed && traffic_checks_registers) begin
            if (32'(result.data[15:0]) < computed_before || 32'(result.data[15:0]) > run_frames
                || result.data[31:16] != 0)
              fail($sformatf("FRAME_COUNT 0x%08h after %0d frames", result.data, computed_before));
            computed_before = 32'(result.data[15:0]);
          end
        end
        2: begin
          axil_write_access(IRQ_STATUS, 32'h3, 4'hF, result);
          if (result.completed && result.response !== OKAY)
            fail("IRQ_STATUS write not OKAY during traffic");
        end
        3: if (traffic_checks_registers) begin
          axil_write_access(SCALE_0 + 16'(4*n), register_image[n], 4'hF, result);
          if (result.completed && result.response !== OKAY)
            fail("SCALE write not OKAY during traffic");
        end
        4: begin
          axil_read_access(SCALE_0 + 16'(4*n), result);
          if (result.completed && (result.response !== OKAY
              || (traffic_checks_registers && (result.data & SCALE_MASK) !== (register_image[n] & SCALE_MASK))))
            fail($sformatf("SCALE_%0d read %s 0x%08h during traffic", n, response_name(result), result.data));
        end
        5: begin
          axil_read_access(GAIN_FLOOR, result);
          if (result.completed && (result.response !== OKAY || result.data[31:15] != 0))
            fail($sformatf("GAIN_FLOOR read %s 0x%08h during traffic", response_name(result), result.data));
        end
        default: begin
          axil_read_access(ENROLL_VALID, result);
          if (result.completed && (result.response !== OKAY
              || (traffic_checks_registers && result.data !== register_image[13])))
            fail($sformatf("ENROLL_VALID read %s 0x%08h during traffic", response_name(result), result.data));
        end
      endcase
      core_wait($urandom_range(0, 60));
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running)
      core_tick();
    traffic_stop = 1'b0;
  endtask

  task automatic test_stall();
    traffic_checks_registers = 1'b1;
    count_stalls = 1'b1;
    frames_released = 0;
    fork
      register_traffic();
      floor_writer(run_frames);
      begin
        output_mode = READY_NEVER;
        queue_frames(run_frames);
        core_wait(6000);
        output_mode = READY_RANDOM;
        for (int step = 0; output_index < run_frames * OUT_BEATS; step++) begin
          core_wait(200);
          if (step % 8 == 0)
            input_gap_percent = $urandom_range(3) * 30;
          if (step > run_frames * 200) begin
            fail("frames not finished under random stalls");
            break;
          end
        end
        stop_traffic();
      end
    join
    output_mode = READY_ALWAYS;
    $display("stall episodes: %0d", stall_episodes);
    $display("stalled cycles shown at the ports, each checked by the lane assertions: %0d", stalled_cycles);
    if (stall_episodes < 1)
      fail("the output was never held long enough to stall the engine");
    check_counts("after the stall run");
    check_floor_counts();
  endtask

  // malformed frames between good ones
  task automatic test_malformed();
    int lengths [7] = '{7, 9, 1, 15, 16, 21, 4};
    pulse_resets(CORE_RESET_CYCLES, 0, 0);
    irq_enable_setting = 32'h2;
    write_register(IRQ_ENABLE, irq_enable_setting);

    foreach (lengths[i]) begin
      write_register(IRQ_STATUS, 32'h3);
      core_wait(8);
      if (irq)
        fail("irq still high after IRQ_STATUS was cleared");
      queue_malformed(lengths[i]);
      wait_input_sent(2000);
      core_wait(30);
      expect_register(IRQ_STATUS, 32'h2, 32'h3, $sformatf("FRAME_DROPPED after a %0d-beat frame", lengths[i]));
      if (!irq)
        fail($sformatf("irq low after a %0d-beat frame was dropped", lengths[i]));
      expect_register(FRAME_COUNT, {16'(dropped_since_reset), 16'(next_frame)}, ALL, "FRAME_COUNT after a drop");
      queue_frame();
      wait_frames_out(next_frame, FRAME_TIMEOUT);
    end

    // back to back, with a backlog in the input FIFO
    for (int i = 0; i < 6; i++) begin
      queue_frame();
      queue_malformed($urandom_range(1) == 1 ? $urandom_range(1, 7) : $urandom_range(9, 24));
    end
    check_counts("after back-to-back malformed frames");

    // with gaps on both streams
    input_gap_percent = 50;
    output_mode = READY_RANDOM;
    for (int i = 0; i < 4 && next_frame < run_frames; i++) begin
      queue_malformed($urandom_range(1) == 1 ? $urandom_range(1, 7) : $urandom_range(9, 24));
      queue_frame();
    end
    wait_frames_out(next_frame, FRAME_TIMEOUT * 12);
    output_mode = READY_ALWAYS;
    check_counts("after malformed frames with gaps");
    expect_register(IRQ_STATUS, 32'h2, 32'h2, "FRAME_DROPPED at the end");
  endtask

  // registers, window and interrupt
  int unsigned irq_rise_cycle = 0;
  logic        irq_before = 1'b0;

  always @(negedge core_clk) begin
    if (irq && !irq_before)
      irq_rise_cycle = cycle;
    irq_before = irq;
  end

  task automatic check_read_write(input logic [15:0] address, input logic [31:0] mask);
    logic [31:0] value;
    value = $urandom;
    write_register(address, value);
    expect_register(address, value, mask, "read after write");
    write_register(address, ~value);
    expect_register(address, ~value, mask, "read after write");
    write_register(address, ALL);
    expect_register(address, ALL, mask, "read after write");
    write_register(address, 32'h0);
    expect_register(address, 32'h0, mask, "read after write");
  endtask

  task automatic check_strobes(input logic [15:0] address, input logic [31:0] mask);
    logic [31:0] value;
    logic [31:0] update;
    logic [3:0]  strobe;
    value = $urandom;
    write_register(address, value);
    for (int i = 0; i < 6; i++) begin
      update = $urandom;
      strobe = i == 0 ? 4'h0 : 4'($urandom);
      write_register(address, update, strobe);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          value[8*b +: 8] = update[8*b +: 8];
      expect_register(address, value, mask, $sformatf("after a write with strobe %04b", strobe));
    end
    write_register(address, 32'h0);
  endtask

  // GAIN_FLOOR holds FLOOR[14:0] alone, and bits 31:15 read 0
  task automatic check_floor_register();
    logic [31:0] writes [8];
    logic [31:0] update;
    logic [3:0]  strobe;
    logic [14:0] floor;
    writes = '{32'h0000_7FFF, 32'h0000_8000, ALL, 32'hFFFF_8000, 32'h0000_0001, 32'hFFFF_0CCD, $urandom, 32'h0};
    foreach (writes[i]) begin
      write_register(GAIN_FLOOR, writes[i]);
      expect_register(GAIN_FLOOR, writes[i] & FLOOR_MASK, ALL, $sformatf("GAIN_FLOOR after a write of 0x%08h", writes[i]));
    end

    // Each strobe alone, then random ones. In the first five writes every byte differs
    // from the register, and bit 15 is set.
    floor = 15'h5A3C;
    write_register(GAIN_FLOOR, {17'h0, floor});
    for (int i = 0; i < 12; i++) begin
      update = $urandom;
      if (i < 5) begin
        update[15:0] = {1'b1, ~floor};
        update[31:16] = update[15:0];
      end
      strobe = i < 4 ? 4'b0001 << i : i == 4 ? 4'b0000 : 4'($urandom);
      write_register(GAIN_FLOOR, update, strobe);
      if (strobe[0])
        floor[7:0] = update[7:0];
      if (strobe[1])
        floor[14:8] = update[14:8];
      expect_register(GAIN_FLOOR, {17'h0, floor}, ALL,
                      $sformatf("GAIN_FLOOR after a write of 0x%08h with strobe %04b", update, strobe));
    end
    write_floor(32'h0);
  endtask

  task automatic wait_busy(input string label);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_register(STATUS, status);
      if (status[0]) begin
        if (status[1])
          fail($sformatf("%s: STATUS 0x%08h has BUSY and IDLE both set", label, status));
        return;
      end
    end
    fail($sformatf("%s: STATUS never showed BUSY", label));
  endtask

  // register map before the memories are loaded
  task automatic test_register_map();
    logic [15:0]  unlisted [14] = '{16'h0060, 16'h001C, 16'h0054, 16'h0058, 16'h007C, 16'h0094, 16'h00FC,
                                    16'h0100, 16'h0400, 16'h1000, 16'h1020, 16'h4014, 16'h8000, 16'hFFFC};
    access_t      result;
    logic [31:0]  data;

    // reset values
    expect_register(CTRL, 32'h0, 32'h1, "CTRL reset value");
    expect_register(STATUS, IDLE, STATUS_MASK, "STATUS after reset");
    expect_register(IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS reset value");
    expect_register(IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE reset value");
    expect_register(FRAME_COUNT, 32'h0, ALL, "FRAME_COUNT after reset");
    expect_register(ENROLL_VALID, 32'h0, ALL, "ENROLL_VALID reset value");
    expect_register(GAIN_FLOOR, 32'h0, ALL, "GAIN_FLOOR reset value");
    for (int n = 0; n < 13; n++)
      expect_register(SCALE_0 + 16'(4*n), 32'h0, SCALE_MASK, $sformatf("SCALE_%0d reset value", n));
    for (int k = 0; k < 4; k++)
      expect_register(WIN_DATA_0 + 16'(4*k), 32'h0, ALL, $sformatf("WIN_DATA_%0d reset value", k));
    expect_register(WIN_CMD, 32'h0, WIN_CMD_MASK, "WIN_CMD reset value");
    if (irq)
      fail("irq high after reset");

    // read and write, byte strobes
    check_read_write(CTRL, 32'h1);
    check_read_write(IRQ_ENABLE, 32'h3);
    check_read_write(ENROLL_VALID, ALL);
    for (int n = 0; n < 13; n++)
      check_read_write(SCALE_0 + 16'(4*n), SCALE_MASK);
    for (int k = 0; k < 4; k++)
      check_read_write(WIN_DATA_0 + 16'(4*k), ALL);
    check_strobes(CTRL, 32'h1);
    check_strobes(IRQ_ENABLE, 32'h3);
    check_strobes(ENROLL_VALID, ALL);
    check_strobes(SCALE_0 + 16'(4*$urandom_range(12)), SCALE_MASK);
    check_strobes(WIN_DATA_0 + 16'(4*$urandom_range(3)), ALL);
    staged_known = 1'b0;
    check_floor_register();

    // addr[1:0] is ignored
    data = $urandom & SCALE_MASK;
    write_register(SCALE_0 + 16'h3, data);
    expect_register(SCALE_0 + 16'h1, data, SCALE_MASK, "SCALE_0 through addr[1:0] = 3 and 1");

    // unlisted offsets, read-only registers
    write_register(ENROLL_VALID, 32'h5A5A_A5A5);
    write_register(GAIN_FLOOR, 32'h0000_2D4B);
    foreach (unlisted[i]) begin
      axil_read_access(unlisted[i], result);
      if (!result.completed || result.response !== SLVERR || result.data !== 32'h0)
        fail($sformatf("read of unlisted 0x%04h answered %s with 0x%08h, expected SLVERR and 0",
                       unlisted[i], response_name(result), result.data));
      expect_write_error(unlisted[i], ALL, 4'hF, "unlisted offset");
    end
    expect_register(ENROLL_VALID, 32'h5A5A_A5A5, ALL, "ENROLL_VALID after writes to unlisted offsets");
    expect_register(GAIN_FLOOR, 32'h0000_2D4B, ALL, "GAIN_FLOOR after writes to unlisted offsets");
    write_floor(32'h0);
    expect_register(SCALE_0, data, SCALE_MASK, "SCALE_0 after writes to unlisted offsets");
    expect_register(CTRL, 32'h0, 32'h1, "CTRL after writes to unlisted offsets");
    expect_register(IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after writes to unlisted offsets");
    write_register(STATUS, ALL);
    write_register(FRAME_COUNT, ALL);
    expect_register(STATUS, IDLE, STATUS_MASK, "STATUS after a write");
    expect_register(FRAME_COUNT, 32'h0, ALL, "FRAME_COUNT after a write");
    staged_known = 1'b0;
  endtask

  task automatic test_registers();
    int           beats_left [3] = '{2, 3, 6};
    logic [31:0]  command;
    logic [127:0] pattern;
    logic [127:0] row;
    int           memory;
    int           index;

    // window: read back, scratch rows
    expect_register(WIN_CMD, last_load_command, WIN_CMD_MASK, "WIN_CMD after the last load write");
    for (int i = 0; i < 40; i++) begin
      memory = i < 4 ? 6 + i : $urandom_range(9);
      if (memory >= 6 && register_image[13] == 0)
        memory -= 6;
      index = $urandom_range(memory < 6 ? 255 : 63);
      while (!row_loaded(memory, index))
        index = $urandom_range(63);
      expect_row(memory, index, memory_image[memory*256 + index], "read back");
    end
    expect_register(WIN_CMD, window_command(memory, index, 0), WIN_CMD_MASK, "WIN_CMD after a window read");
    for (int r = 250; r < 256; r++) begin
      row = {$urandom, $urandom, $urandom, $urandom};
      window_write(4 + r % 2, r, row);
      expect_row(4 + r % 2, r, row, "scratch row");
      window_write(4 + r % 2, r, memory_image[(4 + r % 2)*256 + r]);
    end

    // WIN_CMD bytes with a low strobe are taken as 0
    stage_row({$urandom, $urandom, $urandom, $urandom});
    write_register(WIN_CMD, window_command(9, 7, 1), 4'b0001);
    expect_register(WIN_CMD, window_command(0, 7, 0), WIN_CMD_MASK, "WIN_CMD written with strobe 0001");
    staged_known = 1'b0;
    read_window_data(row);
    if (row !== memory_image[7])
      fail($sformatf("WIN_CMD with strobe 0001 did not read MEM 0 row 7: 0x%032h", row));
    pattern = {$urandom, $urandom, $urandom, $urandom};
    stage_row(pattern);
    write_register(WIN_CMD, window_command(4, 85, 1), 4'b0110);
    expect_row(4, 0, pattern, "MEM 4 row 0 written by WIN_CMD with strobe 0110");
    expect_row(4, 85, memory_image[4*256 + 85], "MEM 4 row 85 after WIN_CMD with strobe 0110");
    window_write(4, 0, memory_image[4*256]);

    // MEM above 9
    for (int m = 10; m < 16; m++) begin
      pattern = {$urandom, $urandom, $urandom, $urandom};
      stage_row(pattern);
      read_register(WIN_CMD, command);
      expect_write_error(WIN_CMD, window_command(m, 3, 1), 4'hF, $sformatf("window write to MEM %0d", m));
      expect_write_error(WIN_CMD, window_command(m, 3, 0), 4'hF, $sformatf("window read of MEM %0d", m));
      expect_register(WIN_CMD, command, WIN_CMD_MASK, $sformatf("WIN_CMD after a refused access to MEM %0d", m));
      staged_known = 1'b0;
      read_window_data(row);
      if (row !== pattern)
        fail($sformatf("WIN_DATA changed by a window access to MEM %0d", m));
      if (row_loaded(m - 8, 3))
        expect_row(m - 8, 3, memory_image[(m - 8)*256 + 3], $sformatf("after a window write to MEM %0d", m));
    end

    // WIN_CMD while enabled
    pattern = {$urandom, $urandom, $urandom, $urandom};
    stage_row(pattern);
    read_register(WIN_CMD, command);
    write_register(CTRL, 32'h1);
    expect_write_error(WIN_CMD, window_command(4, 251, 1), 4'hF, "window write while enabled");
    expect_write_error(WIN_CMD, window_command(4, 251, 0), 4'hF, "window read while enabled");
    expect_register(WIN_CMD, command, WIN_CMD_MASK, "WIN_CMD after SLVERR while enabled");
    staged_known = 1'b0;
    read_window_data(row);
    if (row !== pattern)
      fail("WIN_DATA changed by a window access while enabled");
    write_register(CTRL, 32'h0);
    expect_row(4, 251, memory_image[4*256 + 251], "row after a window write while enabled");

    // same-cycle write and read of one register, then independent channels
    irq_enable_setting = 32'h0;
    program_registers();
    check_same_cycle();
    check_independent_channels();

    // FRAME_READY, BUSY, IDLE, FRAME_DONE without its enable
    write_register(CTRL, 32'h0);
    queue_frame();
    wait_input_sent(1000);
    core_wait(20);
    expect_register(STATUS, IDLE | FRAME_READY, STATUS_MASK, "STATUS with a frame waiting and ENABLE clear");
    write_register(CTRL, 32'h1);
    wait_busy("first frame");
    check_counts("after one frame");
    expect_register(IRQ_STATUS, 32'h1, 32'h3, "FRAME_DONE after one frame");
    if (irq)
      fail("irq high with IRQ_ENABLE clear");

    // interrupt enable and RW1C
    write_register(IRQ_ENABLE, 32'h1);
    core_wait(8);
    if (!irq)
      fail("irq low with FRAME_DONE set and enabled");
    write_register(IRQ_STATUS, 32'h0);
    write_register(IRQ_STATUS, 32'h1, 4'h0);
    write_register(IRQ_STATUS, 32'h2);
    expect_register(IRQ_STATUS, 32'h1, 32'h3, "FRAME_DONE after writes of 0");
    write_register(IRQ_STATUS, 32'h1);
    expect_register(IRQ_STATUS, 32'h0, 32'h3, "FRAME_DONE after a write of 1");
    core_wait(8);
    if (irq)
      fail("irq high after FRAME_DONE was cleared");
    write_register(IRQ_ENABLE, 32'h2);
    queue_malformed(5);
    wait_input_sent(1000);
    core_wait(30);
    expect_register(IRQ_STATUS, 32'h2, 32'h3, "FRAME_DROPPED after a 5-beat frame");
    expect_register(FRAME_COUNT, {16'(dropped_since_reset), 16'(next_frame)}, ALL, "FRAME_COUNT after a drop");
    if (!irq)
      fail("irq low with FRAME_DROPPED set and enabled");
    write_register(IRQ_ENABLE, 32'h1);
    core_wait(8);
    if (irq)
      fail("irq high with FRAME_DROPPED set but not enabled");
    write_register(IRQ_STATUS, 32'h2);
    expect_register(IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after clearing FRAME_DROPPED");

    // ENABLE cleared during a frame; WIN_CMD while busy
    queue_frames(2);
    wait_busy("frame before ENABLE is cleared");
    write_register(CTRL, 32'h0);
    pattern = {$urandom, $urandom, $urandom, $urandom};
    stage_row(pattern);
    read_register(WIN_CMD, command);
    expect_write_error(WIN_CMD, window_command(4, 252, 1), 4'hF, "window write while busy");
    expect_register(WIN_CMD, command, WIN_CMD_MASK, "WIN_CMD after SLVERR while busy");
    wait_frames_out(next_frame - 1, FRAME_TIMEOUT);
    core_wait(2000);
    if (output_index != (next_frame - 1) * OUT_BEATS)
      fail("a frame started with ENABLE clear");
    expect_register(STATUS, IDLE | FRAME_READY, STATUS_MASK & ~32'h7F00, "STATUS with ENABLE clear and a frame waiting");
    staged_known = 1'b0;
    read_window_data(row);
    if (row !== pattern)
      fail("WIN_DATA changed by a window access while busy");
    expect_row(4, 252, memory_image[4*256 + 252], "row after a window write while busy");
    write_register(CTRL, 32'h1);
    wait_frames_out(next_frame, FRAME_TIMEOUT);

    // scales and enrollment written during a frame
    queue_frame();
    wait_busy("frame with registers rewritten");
    for (int n = 0; n < 13; n++)
      write_register(SCALE_0 + 16'(4*n), $urandom);
    write_register(ENROLL_VALID, ~register_image[13]);
    write_floor($urandom);
    wait_frames_out(next_frame, FRAME_TIMEOUT);
    check_counts("after registers were rewritten during a frame");
    program_registers();

    // the output FIFO almost full as a frame ends
    foreach (beats_left[i])
      almost_full_at_frame_end(beats_left[i]);

    // an IRQ_STATUS clear in the cycle of its event
    irq_clear_sweep();
  endtask

  // GAIN_FLOOR on computed frames. The first six frames of the case alternate band 63
  // between 1 and 32,767, so floors 1, 2 and 0x7FFF meet a gain at their own value.
  task automatic test_floor();
    logic [31:0] fixed [6] = '{32'h0000_0001, 32'h0000_8000, 32'h0000_7FFF, 32'h0000_0002, 32'hFFFF_8CCD, ALL};
    logic [14:0] pairs [4][2] = '{'{15'h0, 15'h7FFF}, '{15'h7FFF, 15'h0}, '{15'd3277, 15'd20000}, '{15'd24000, 15'd1}};
    int          computed;
    output_mode = READY_ALWAYS;
    input_gap_percent = 0;
    pulse_resets(CORE_RESET_CYCLES, 0, 0);
    foreach (fixed[i]) begin
      write_floor(fixed[i]);
      queue_frame();
      wait_frames_out(next_frame, FRAME_TIMEOUT);
    end

    // Frames N and N+1 queued together, and the floor written early in frame N. N+1
    // starts while N's last gains are still being computed, and they must keep N's floor.
    foreach (pairs[i]) begin
      ensure_frames(2);
      wait_frames_out(next_frame, FRAME_TIMEOUT);
      wait_idle(FRAME_TIMEOUT);
      computed = output_index / OUT_BEATS;
      write_floor({17'h0, pairs[i][0]});
      queue_frames(2);
      wait_busy("frame N of a floor pair");
      core_wait($urandom_range(100, 400));
      write_floor({17'h0, pairs[i][1]});
      set_waiting_floor(next_frame - 1, pairs[i][1], 1'b0);
      expect_register(STATUS, BUSY | FRAME_READY, BUSY | IDLE | FRAME_READY,
                      "bench: frame N running and frame N+1 waiting after the floor write");
      expect_register(FRAME_COUNT, computed, 32'hFFFF, "bench: frame N not finished at the floor write");
      wait_frames_out(next_frame, 2 * FRAME_TIMEOUT);
    end
    check_floor_counts();
  endtask

  // Frame A waits in the output FIFO with `left` beats not taken, then frame B runs. With
  // three left the FIFO reaches the almost-full mark (20 beats) on B's presence beat, so the
  // engine must still go idle and serve the window. With more left, B may stall before its
  // end, and the window must then refuse the access until the output drains.
  task automatic almost_full_at_frame_end(input int left);
    access_t      result;
    logic [31:0]  status;
    logic [127:0] row;
    logic [127:0] old_row;
    bit           idle;
    ensure_frames(2);
    output_mode = READY_NEVER;
    queue_frame();
    wait_input_sent(1000);
    wait_idle(FRAME_TIMEOUT);
    output_allow = OUT_BEATS - left;
    output_mode = READY_COUNTED;
    queue_frame();
    wait_input_sent(1000);
    core_wait(2 * FRAME_CYCLE_LIMIT);
    read_register(STATUS, status);
    idle = status[1];
    if (status[0] == idle || (left <= 3 && !idle))
      fail($sformatf("STATUS 0x%08h with %0d beats of the previous frame waiting", status, left));

    write_register(CTRL, 32'h0);
    old_row = memory_image[4*256 + 253];
    row = {$urandom, $urandom, $urandom, $urandom};
    stage_row(row);
    axil_write_access(WIN_CMD, window_command(4, 253, 1), 4'hF, result);
    if (!result.completed || result.response !== (idle ? OKAY : SLVERR))
      fail($sformatf("window write with the output FIFO nearly full and the engine %s answered %s",
                     idle ? "idle" : "busy", response_name(result)));
    output_mode = READY_ALWAYS;
    wait_frames_out(next_frame, FRAME_TIMEOUT);
    wait_idle(FRAME_TIMEOUT);
    expect_row(4, 253, idle ? row : old_row, "row written with the output FIFO nearly full");
    window_write(4, 253, old_row);
    write_register(CTRL, 32'h1);
  endtask

  // write and read of SCALE_3 accepted at one edge
  task automatic check_same_cycle();
    access_t write_result;
    access_t read_result;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit met;
    met = 1'b0;
    for (int offset = 0; offset < 6 && !met; offset++) begin
      old_value = $urandom & SCALE_MASK;
      new_value = ~old_value & SCALE_MASK;
      write_register(SCALE_0 + 16'hC, old_value);
      cfg_tick();
      fork
        begin
          repeat (offset % 3) cfg_tick();
          axil_write_access(SCALE_0 + 16'hC, new_value, 4'hF, write_result);
        end
        begin
          repeat (offset / 3) cfg_tick();
          axil_read_access(SCALE_0 + 16'hC, read_result);
        end
      join
      if (write_result.response !== OKAY || read_result.response !== OKAY)
        fail("write or read of SCALE_3 not OKAY");
      if (write_result.accept_cycle == read_result.accept_cycle) begin
        met = 1'b1;
        $display("write and read of SCALE_3 accepted together at cycle %0d", read_result.accept_cycle);
        if ((read_result.data & SCALE_MASK) !== old_value)
          fail($sformatf("read accepted with a write of SCALE_3 returned 0x%08h, expected the old 0x%08h",
                         read_result.data, old_value));
      end
    end
    if (!met)
      fail("a write and a read were never accepted at the same edge");
    write_register(SCALE_0 + 16'hC, register_image[3]);
  endtask

  // each channel completes while the other's response is held
  task automatic check_independent_channels();
    access_t write_result;
    access_t read_result;
    bready_hold = 1'b1;
    fork
      axil_write_access(SCALE_0 + 16'h10, register_image[4], 4'hF, write_result);
      begin
        repeat (6) cfg_tick();
        axil_read_access(ENROLL_VALID, read_result);
        if (!read_result.completed || read_result.data !== register_image[13])
          fail("read not completed while a write response was held");
        bready_hold = 1'b0;
      end
    join
    if (!write_result.completed || write_result.response !== OKAY)
      fail("write with its response held not OKAY");
    rready_hold = 1'b1;
    fork
      axil_read_access(ENROLL_VALID, read_result);
      begin
        repeat (6) cfg_tick();
        axil_write_access(SCALE_0 + 16'h10, register_image[4], 4'hF, write_result);
        if (!write_result.completed || write_result.response !== OKAY)
          fail("write not completed while a read response was held");
        rready_hold = 1'b0;
      end
    join
    if (!read_result.completed || read_result.data !== register_image[13])
      fail("read with its response held returned wrong data");
  endtask

  // Clears FRAME_DONE at a range of times around its event. Either the bit is still set
  // afterwards, or it was seen on irq before the clear.
  task automatic irq_clear_sweep();
    int unsigned rise_delay;
    int          kept;
    logic [31:0] status;
    kept = 0;
    write_register(IRQ_ENABLE, 32'h1);
    write_register(IRQ_STATUS, 32'h3);
    ensure_frames(1);
    core_wait(8);
    queue_frame();
    wait_input_sent(1000);
    while (!irq || irq_rise_cycle < input_last_cycle) begin
      core_tick();
      if (cycle - input_last_cycle > FRAME_TIMEOUT) begin
        fail("irq never rose after a frame with FRAME_DONE enabled");
        return;
      end
    end
    rise_delay = irq_rise_cycle - input_last_cycle;
    wait_frames_out(next_frame, FRAME_TIMEOUT);
    for (int offset = -12; offset <= 2; offset++) begin
      ensure_frames(1);
      write_register(IRQ_STATUS, 32'h3);
      core_wait(8);
      if (irq)
        fail("irq high after FRAME_DONE was cleared");
      irq_seen = 1'b0;
      queue_frame();
      wait_input_sent(1000);
      while (int'(cycle - input_last_cycle) < int'(rise_delay) + offset)
        core_tick();
      write_register(IRQ_STATUS, 32'h1);
      wait_frames_out(next_frame, FRAME_TIMEOUT);
      core_wait(40);
      read_register(IRQ_STATUS, status);
      kept += status[0];
      if (!status[0] && !irq_seen)
        fail($sformatf("FRAME_DONE lost: cleared %0d cycles from its event and never set", offset));
      core_wait(4);
      if (irq !== status[0])
        fail($sformatf("irq %0d with FRAME_DONE %0d and enabled", irq, status[0]));
    end
    $display("FRAME_DONE clear sweep: kept set at %0d of 15 offsets", kept);
    if (kept == 0 || kept == 15)
      fail("the FRAME_DONE clear sweep did not straddle the event");
    check_counts("after the interrupt sweep");
  endtask

  // resets
  int frames_per_restart = 4;

  task automatic expect_reset_values(input bit with_irq_status);
    expect_register(CTRL, 32'h0, 32'h1, "CTRL after cfg_rst_n");
    if (with_irq_status)
      expect_register(IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after cfg_rst_n");
    expect_register(IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after cfg_rst_n");
    expect_register(ENROLL_VALID, 32'h0, ALL, "ENROLL_VALID after cfg_rst_n");
    expect_register(GAIN_FLOOR, 32'h0, ALL, "GAIN_FLOOR after cfg_rst_n");
    for (int n = 0; n < 13; n++)
      expect_register(SCALE_0 + 16'(4*n), 32'h0, SCALE_MASK, $sformatf("SCALE_%0d after cfg_rst_n", n));
    for (int k = 0; k < 4; k++)
      expect_register(WIN_DATA_0 + 16'(4*k), 32'h0, ALL, $sformatf("WIN_DATA_%0d after cfg_rst_n", k));
    expect_register(WIN_CMD, 32'h0, WIN_CMD_MASK, "WIN_CMD after cfg_rst_n");
    if (irq)
      fail("irq high after cfg_rst_n");
  endtask

  task automatic expect_programmed_values();
    expect_register(CTRL, 32'h1, 32'h1, "CTRL kept through rst_n");
    expect_register(IRQ_ENABLE, irq_enable_setting, 32'h3, "IRQ_ENABLE kept through rst_n");
    expect_register(ENROLL_VALID, register_image[13], ALL, "ENROLL_VALID kept through rst_n");
    expect_register(GAIN_FLOOR, {17'h0, floor_setting}, ALL, "GAIN_FLOOR kept through rst_n");
    for (int n = 0; n < 13; n++)
      expect_register(SCALE_0 + 16'(4*n), register_image[n], SCALE_MASK, $sformatf("SCALE_%0d kept through rst_n", n));
  endtask

  // A random point of the traffic: frame position, FIFO levels, stalls and both clock phases.
  task automatic random_traffic_state();
    input_gap_percent = $urandom_range(3) == 0 ? 60 : 0;
    case ($urandom_range(3))
      0: output_mode = READY_NEVER;
      1: output_mode = READY_RANDOM;
      default: output_mode = READY_ALWAYS;
    endcase
    core_wait($urandom_range(1, 3000));
  endtask

  // rst_n, alone or with cfg_rst_n, at a random point of the traffic
  task automatic core_reset_in_traffic(input int cfg_length);
    logic [31:0] status;
    logic [14:0] floor;
    ensure_frames(frames_per_restart);
    queue_frames(frames_per_restart);
    random_traffic_state();
    input_gap_percent = 0;

    // A new floor just before the reset. The frames after rst_n must take it from the
    // register; the frames before may take either floor.
    floor = 15'($urandom_range(2000, 30000));
    set_waiting_floor((output_index + OUT_BEATS - 1) / OUT_BEATS, floor, 1'b1);
    write_floor({17'h0, floor});
    pulse_resets(CORE_RESET_CYCLES, cfg_length, frames_per_restart);
    output_mode = READY_ALWAYS;
    core_wait(3);
    if (input_first_pending || input_first_cycle > core_reset_end + 2)
      fail($sformatf("first beat after rst_n not taken by cycle %0d", core_reset_end + 2));
    expect_register(FRAME_COUNT, 32'h0, ALL, "FRAME_COUNT after rst_n");
    read_register(STATUS, status);
    if ((status & (CORE_RESET | 32'h7F00)) != 0)
      fail($sformatf("STATUS 0x%08h after rst_n: CORE_RESET or RING_FILL not 0", status));
    if (cfg_length > 0) begin
      expect_reset_values(1'b0);
      reprogram_after_cfg_reset();
    end else begin
      expect_programmed_values();
    end
  endtask

  // cfg_rst_n alone at a random point of the traffic
  task automatic cfg_reset_in_traffic();
    ensure_frames(3);
    queue_frames(3);
    fork
      register_traffic();
      begin
        random_traffic_state();
        pulse_resets(0, CFG_RESET_CYCLES, -1);
        stop_traffic();
      end
    join
    output_mode = READY_ALWAYS;
    expect_reset_values(1'b0);
    check_no_frame_starts();
    input_gap_percent = 0;
    reprogram_after_cfg_reset();
    wait_frames_out(next_frame, FRAME_TIMEOUT * 3);
  endtask

  task automatic check_no_frame_starts();
    int held;
    wait_idle(FRAME_TIMEOUT);
    held = output_index;
    core_wait(600);
    if (output_index != held)
      fail("a frame started after cfg_rst_n cleared ENABLE");
    if (held % OUT_BEATS != 0)
      fail($sformatf("output stopped inside a frame (beat %0d)", held % OUT_BEATS));
    expect_register(STATUS, IDLE, IDLE | BUSY, "STATUS after cfg_rst_n");
  endtask

  // reset while a full output FIFO stalls the engine
  task automatic reset_during_stall(input int core_length, input int cfg_length);
    logic [31:0] status;
    ensure_frames(3);
    output_mode = READY_NEVER;
    input_gap_percent = 0;
    queue_frames(3);
    core_wait(5000);
    read_register(STATUS, status);
    if (!status[0])
      fail($sformatf("engine not held busy by a full output FIFO (STATUS 0x%08h)", status));
    pulse_resets(core_length, cfg_length, core_length > 0 ? frames_per_restart : -1);
    core_wait(100);
    output_mode = READY_ALWAYS;
    if (cfg_length > 0) begin
      check_no_frame_starts();
      reprogram_after_cfg_reset();
    end
    wait_frames_out(next_frame, FRAME_TIMEOUT * 4);
  endtask

  task automatic long_core_reset_checks();
    access_t      result;
    logic [31:0]  command;
    logic [127:0] pattern;
    logic [127:0] row;
    write_register(CTRL, 32'h0);
    wait_idle(FRAME_TIMEOUT);
    pattern = {$urandom, $urandom, $urandom, $urandom};
    stage_row(pattern);
    read_register(WIN_CMD, command);
    fork
      pulse_resets(80, 0, 0);
      begin
        core_wait(6);
        expect_register(STATUS, CORE_RESET, CORE_RESET, "STATUS while rst_n is applied");
        axil_write_access(WIN_CMD, window_command(4, 252, 1), 4'hF, result);
        if (!result.completed || result.response !== SLVERR)
          fail($sformatf("window write while rst_n is applied answered %s", response_name(result)));
        expect_register(WIN_CMD, command, WIN_CMD_MASK, "WIN_CMD after SLVERR in rst_n");
        write_floor({17'h0, 15'($urandom_range(2000, 30000))});
      end
    join
    core_wait(4);
    if (result.accept_cycle < core_reset_start + RESET_MARGIN || result.accept_cycle > core_reset_end)
      fail($sformatf("bench: window write accepted at cycle %0d, outside the reset from %0d to %0d",
                     result.accept_cycle, core_reset_start, core_reset_end));
    expect_register(STATUS, IDLE, IDLE | BUSY | CORE_RESET, "STATUS after rst_n");
    staged_known = 1'b0;
    read_window_data(row);
    if (row !== pattern)
      fail("WIN_DATA changed by a window write in rst_n");
    expect_row(4, 252, scratch_row(4, 252), "row after a window write in rst_n");
    write_register(CTRL, 32'h1);
  endtask

  // rows 250 to 255 of W2 are never read by the engine
  logic [127:0] scratch_rows [2][6];
  bit           scratch_loaded = 1'b0;

  function automatic logic [127:0] scratch_row(input int memory, input int row);
    return scratch_loaded ? scratch_rows[memory - 4][row - 250] : memory_image[memory*256 + row];
  endfunction

  // window access with a reset asserted in each cycle around it
  task automatic window_reset_sweep(input int core_length, input int cfg_length, input bit write);
    access_t      result;
    logic [127:0] old_row;
    logic [127:0] new_row;
    logic [127:0] written;
    logic [127:0] row_after;
    logic [127:0] data_after;
    bit           late;
    bit           within_reset;
    bit           pinned;
    int           duration;
    int           memory;
    int           row;
    int           tally [3];
    string        label;

    if (!scratch_loaded) begin
      for (int m = 4; m < 6; m++)
        for (int r = 250; r < 256; r++)
          scratch_rows[m - 4][r - 250] = memory_image[m*256 + r];
      scratch_loaded = 1'b1;
    end
    write_register(CTRL, 32'h0);
    wait_idle(FRAME_TIMEOUT);

    stage_row({$urandom, $urandom, $urandom, $urandom});
    cfg_tick();
    axil_write_access(WIN_CMD, window_command(4, 250, write), 4'hF, result);
    duration = int'(result.response_cycle - result.present_cycle);
    if (write)
      scratch_rows[0][0] = staged_row;

    tally = '{0, 0, 0};
    for (int offset = -12; offset <= duration + 2; offset++) begin
      memory = 4 + (offset & 1);
      row = 250 + (offset + 12) % 6;
      label = $sformatf("window %s of MEM %0d row %0d, reset at offset %0d", write ? "write" : "read", memory, row, offset);
      old_row = scratch_row(memory, row);
      new_row = {$urandom, $urandom, $urandom, $urandom};
      stage_row(new_row);
      cfg_tick();
      fork
        begin
          if (offset > 0)
            core_wait(offset);
          pulse_resets(core_length, cfg_length, core_length > 0 ? 0 : -1);
        end
        begin
          if (offset < 0)
            core_wait(-offset);
          axil_write_access(WIN_CMD, window_command(memory, row, write), 4'hF, result);
        end
      join
      core_wait(40);

      // where the request fell against each reset
      late = result.accept_cycle > core_reset_end && (cfg_length == 0 || result.accept_cycle > cfg_reset_end);
      within_reset = core_length > 0 && result.accept_cycle >= core_reset_start + RESET_MARGIN
               && result.accept_cycle <= core_reset_end;
      pinned = core_length > 0 && result.completed && result.accept_cycle <= core_reset_end
               && result.response_cycle >= core_reset_start + RESET_MARGIN + 2;
      written = cfg_length > 0 && result.accept_cycle > cfg_reset_end ? '0 : new_row;

      tally[!result.completed ? 2 : result.response === OKAY ? 0 : 1]++;
      if (!result.completed && !(cfg_length > 0 && result.accept_cycle <= cfg_reset_start))
        fail($sformatf("%s: no response", label));
      if (result.completed && result.response !== OKAY && result.response !== SLVERR)
        fail($sformatf("%s: answered %s", label, response_name(result)));
      if (result.completed && result.response === SLVERR && core_length == 0)
        fail($sformatf("%s: SLVERR from cfg_rst_n alone", label));
      if ((within_reset || pinned) && result.completed && result.response !== SLVERR)
        fail($sformatf("%s: answered %s, expected SLVERR (rst_n from cycle %0d, accepted %0d, answered %0d)",
                       label, response_name(result), core_reset_start, result.accept_cycle, result.response_cycle));
      if (late && (!result.completed || result.response !== OKAY))
        fail($sformatf("%s: first access after the reset answered %s", label, response_name(result)));

      staged_known = 1'b0;
      read_window_data(data_after);
      if (write) begin
        if (cfg_length > 0 && data_after !== '0)
          fail($sformatf("%s: WIN_DATA 0x%032h after cfg_rst_n", label, data_after));
        if (cfg_length == 0 && data_after !== new_row)
          fail($sformatf("%s: WIN_DATA changed by rst_n", label));
        window_read(memory, row, row_after);
        if (result.completed && result.response === OKAY && row_after !== written)
          fail($sformatf("%s: answered OKAY but the row reads 0x%032h, expected 0x%032h", label, row_after, written));
        else if (row_after !== old_row && row_after !== written)
          fail($sformatf("%s: row reads 0x%032h, neither old 0x%032h nor new 0x%032h", label, row_after, old_row, written));
        else if (within_reset && row_after !== old_row)
          fail($sformatf("%s: row written although rst_n was applied", label));
        scratch_rows[memory - 4][row - 250] = row_after;
      end else begin
        if (cfg_length > 0) begin
          if (late && data_after !== old_row)
            fail($sformatf("%s: WIN_DATA 0x%032h after a read that followed the reset", label, data_after));
          if (!late && data_after !== '0)
            fail($sformatf("%s: WIN_DATA 0x%032h after cfg_rst_n, expected 0", label, data_after));
        end else begin
          if (result.response === OKAY && data_after !== old_row)
            fail($sformatf("%s: answered OKAY but WIN_DATA reads 0x%032h", label, data_after));
          if (result.response === SLVERR && data_after !== new_row)
            fail($sformatf("%s: answered SLVERR but WIN_DATA changed to 0x%032h", label, data_after));
        end
        window_read(memory, row, row_after);
        if (row_after !== old_row)
          fail($sformatf("%s: row changed by a read", label));
      end
    end
    $display("window %s sweep, rst_n %0d and cfg_rst_n %0d cycles: %0d OKAY, %0d SLVERR, %0d dropped",
             write ? "write" : "read", core_length, cfg_length, tally[0], tally[1], tally[2]);
    if (tally[0] == 0 || tally[core_length > 0 ? 1 : 2] == 0)
      fail("the window sweep did not straddle the access");
    if (cfg_length > 0)
      program_registers();
    else
      write_register(CTRL, 32'h1);
  endtask

  // register write and read with a reset in each cycle around them
  task automatic register_reset_sweep(input int core_length, input int cfg_length);
    access_t     write_result;
    access_t     read_result;
    logic [31:0] value;
    logic [31:0] data;
    int          duration;
    cfg_tick();
    axil_write_access(SCALE_0 + 16'h14, register_image[5], 4'hF, write_result);
    duration = int'(write_result.response_cycle - write_result.present_cycle);
    for (int offset = -12; offset <= duration + 2; offset++) begin
      value = $urandom & SCALE_MASK;
      cfg_tick();
      fork
        begin
          if (offset > 0)
            core_wait(offset);
          pulse_resets(core_length, cfg_length, core_length > 0 ? 0 : -1);
        end
        begin
          if (offset < 0)
            core_wait(-offset);
          fork
            axil_write_access(SCALE_0 + 16'h14, value, 4'hF, write_result);
            axil_read_access(IRQ_ENABLE, read_result);
          join
        end
      join
      core_wait(4);
      read_register(SCALE_0 + 16'h14, data);
      if (cfg_length == 0) begin
        if (!write_result.completed || write_result.response !== OKAY || (data & SCALE_MASK) !== value)
          fail($sformatf("register write across rst_n at offset %0d: %s, reads 0x%08h, expected 0x%08h",
                         offset, response_name(write_result), data, value));
        if (!read_result.completed || read_result.response !== OKAY || read_result.data[1:0] !== irq_enable_setting[1:0])
          fail($sformatf("register read across rst_n at offset %0d: %s 0x%08h", offset,
                         response_name(read_result), read_result.data));
      end else begin
        if (write_result.completed && write_result.response !== OKAY)
          fail($sformatf("register write across cfg_rst_n at offset %0d answered %s", offset, response_name(write_result)));
        if (write_result.accept_cycle > cfg_reset_end) begin
          if (!write_result.completed || (data & SCALE_MASK) !== value)
            fail($sformatf("first write after cfg_rst_n at offset %0d: %s, reads 0x%08h, expected 0x%08h",
                           offset, response_name(write_result), data, value));
        end else if ((data & SCALE_MASK) !== 0)
          fail($sformatf("SCALE_5 0x%08h after cfg_rst_n at offset %0d", data, offset));
        if (read_result.completed && read_result.response !== OKAY)
          fail($sformatf("register read across cfg_rst_n at offset %0d answered %s", offset, response_name(read_result)));
        if (read_result.completed && read_result.data[1:0] !==
            (read_result.accept_cycle > cfg_reset_end ? 2'b00 : irq_enable_setting[1:0]))
          fail($sformatf("IRQ_ENABLE read 0x%08h across cfg_rst_n at offset %0d", read_result.data, offset));
        if (!read_result.completed && read_result.accept_cycle > cfg_reset_end)
          fail($sformatf("first read after cfg_rst_n at offset %0d not answered", offset));
        write_register(IRQ_ENABLE, irq_enable_setting);
      end
    end
    if (cfg_length > 0)
      program_registers();
    else
      write_register(SCALE_0 + 16'h14, register_image[5]);
  endtask

  // rst_n in each cycle around a frame's last output beat: once that beat has left,
  // FRAME_DONE must reach IRQ_STATUS.
  task automatic frame_done_reset_sweep();
    int unsigned done_delay;
    int unsigned target;
    bit          done_before;
    int          checked;
    logic [31:0] status;
    checked = 0;
    output_mode = READY_ALWAYS;
    input_gap_percent = 0;
    pulse_resets(CORE_RESET_CYCLES, 0, 0);
    write_register(IRQ_STATUS, 32'h3);
    queue_frame();
    wait_frames_out(1, FRAME_TIMEOUT);
    done_delay = frame_done_cycle[0] - input_last_cycle;
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -2; offset <= 4; offset++) begin
        pulse_resets(CORE_RESET_CYCLES, 0, 0);
        write_register(IRQ_STATUS, 32'h3);
        cfg_tick();
        core_wait(phase);
        queue_frame();
        wait_input_sent(1000);
        target = input_last_cycle + done_delay + offset - 1;
        while (cycle < target)
          core_tick();
        done_before = output_index >= OUT_BEATS;
        pulse_resets(CORE_RESET_CYCLES, 0, 0);
        core_wait(30);
        read_register(IRQ_STATUS, status);
        checked += done_before;
        if (done_before && !status[0])
          fail($sformatf("FRAME_DONE lost to rst_n %0d cycles after the frame's last beat left", offset));
      end
    $display("FRAME_DONE rst_n sweep: %0d of 14 resets came after the last beat left", checked);
    if (checked == 0 || checked == 14)
      fail("the FRAME_DONE rst_n sweep did not straddle the last beat");
  endtask

  // cfg_rst_n around a frame start, for both phases of cfg_clk
  task automatic cfg_reset_frame_start_sweep();
    int unsigned start;
    int          held_back;
    held_back = 0;
    output_mode = READY_ALWAYS;
    input_gap_percent = 0;
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -4; offset <= 0; offset++) begin
        ensure_frames(1);
        wait_frames_out(next_frame, FRAME_TIMEOUT);
        wait_idle(FRAME_TIMEOUT);
        cfg_tick();
        core_wait(phase);
        start = cycle;
        queue_frame();
        while (int'(cycle - start) < IN_BEATS + 1 + offset)
          core_tick();
        pulse_resets(0, CFG_RESET_CYCLES, -1);
        wait_idle(FRAME_TIMEOUT);
        core_wait(40);
        if (output_index != next_frame * OUT_BEATS) begin
          held_back++;
          core_wait(300);
          if (output_index != (next_frame - 1) * OUT_BEATS)
            fail($sformatf("cfg_rst_n at offset %0d: frame neither finished nor held back", offset));
          expect_register(STATUS, IDLE | FRAME_READY, IDLE | BUSY | FRAME_READY, "STATUS with a frame held back");
        end
        reprogram_after_cfg_reset();
      end
    wait_frames_out(next_frame, FRAME_TIMEOUT);
    $display("cfg_rst_n frame start sweep: %0d of 10 frames held back until ENABLE", held_back);
    if (held_back == 0 || held_back == 10)
      fail("the cfg_rst_n sweep did not straddle the frame start");
  endtask

  task automatic test_resets(input int core_length, input int cfg_length);
    if (core_length > 0)
      for (int i = 0; i < (cfg_length > 0 ? 3 : 5); i++)
        core_reset_in_traffic(cfg_length);
    else
      for (int i = 0; i < 4; i++)
        cfg_reset_in_traffic();
    reset_during_stall(core_length, cfg_length);
    if (cfg_length == 0) begin
      check_counts("after the traffic resets");
      long_core_reset_checks();
    end
    if (core_length == 0)
      cfg_reset_frame_start_sweep();
    for (int write = 1; write >= 0; write--)
      window_reset_sweep(core_length, cfg_length, write[0]);
    register_reset_sweep(core_length, cfg_length);
    if (cfg_length == 0)
      frame_done_reset_sweep();
    if (core_length > 0) begin
      restart_after_sweeps();
    end else begin
      ensure_frames(1);
      write_register(IRQ_STATUS, 32'h3);
      queue_frame();
      wait_frames_out(next_frame, FRAME_TIMEOUT);
      core_wait(20);
      expect_register(IRQ_STATUS, 32'h1, 32'h1, "FRAME_DONE after the cfg_rst_n sweeps");
    end
  endtask

  // after the sweeps, a few frames from frame 0 and the counts
  task automatic restart_after_sweeps();
    output_mode = READY_ALWAYS;
    input_gap_percent = 0;
    pulse_resets(CORE_RESET_CYCLES, 0, frames_per_restart);
    wait_frames_out(frames_per_restart, FRAME_TIMEOUT * frames_per_restart);
    check_counts("after the reset sweeps");
  endtask

  // IRQ_STATUS events just before rst_n. An event up to and including the first edge that
  // samples rst_n low must be recorded in either cfg_clk phase, since the block holds it
  // as a level until the cfg_clk side has taken it.
  localparam int EVENT_LAST_OFFSET = 4;
  localparam int DONE_FIRST_OFFSET = -4;

  function automatic string phase_name(input bit on_cfg_edge);
    return on_cfg_edge ? "on a cfg_clk edge" : "between cfg_clk edges";
  endfunction

  task automatic clear_events(input string label);
    write_register(IRQ_STATUS, 32'h3);
    expect_register(IRQ_STATUS, 32'h0, 32'h3, label);
    if (irq)
      fail($sformatf("%s: irq high with IRQ_STATUS clear", label));
  endtask

  // A malformed frame dropped at edge E, the edge that takes its tlast, and rst_n first
  // sampled low at E to E + 4, with E on a cfg_clk edge and between them.
  task automatic dropped_reset_sweep(input int beats);
    int unsigned drop_cycle;
    bit          cfg_edge_parity;
    bit          on_cfg_edge;
    bit          phases_seen [2];
    string       offsets_set [2];
    string       label;
    logic [31:0] status;
    output_mode = READY_ALWAYS;
    input_gap_percent = 0;
    irq_enable_setting = 32'h2;
    write_register(IRQ_ENABLE, irq_enable_setting);
    phases_seen = '{1'b0, 1'b0};
    offsets_set = '{"", ""};

    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset <= EVENT_LAST_OFFSET; offset++) begin
        clear_events($sformatf("before a %0d-beat frame", beats));
        cfg_tick();
        cfg_edge_parity = cycle[0];
        core_wait(phase);

        // Queued between a rising and a falling edge, so that the input process presents
        // the first beat at the next falling edge whichever process runs first there. The
        // input FIFO is empty, so the beats are then taken at consecutive edges.
        @(posedge core_clk);
        queue_malformed(beats);
        core_tick();
        drop_cycle = cycle + beats;
        on_cfg_edge = drop_cycle[0] == cfg_edge_parity;
        phases_seen[on_cfg_edge] = 1'b1;
        label = $sformatf("%0d-beat frame dropped %s, rst_n first sampled low %0d edges later",
                          beats, phase_name(on_cfg_edge), offset);

        while (cycle < drop_cycle + offset - 1)
          core_tick();
        pulse_resets(CORE_RESET_CYCLES, 0, 0);
        if (input_last_cycle != drop_cycle)
          fail($sformatf("bench: %s: tlast taken at cycle %0d, expected %0d", label, input_last_cycle, drop_cycle));

        // IRQ_STATUS after the reset
        core_wait(40);
        read_register(IRQ_STATUS, status);
        if (status[1:0] !== 2'b10)
          fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected FRAME_DROPPED alone", label, status));
        if (irq !== status[1])
          fail($sformatf("%s: irq %0d with FRAME_DROPPED %0d and enabled", label, irq, status[1]));
        if (status[1])
          offsets_set[on_cfg_edge] = {offsets_set[on_cfg_edge], $sformatf(" %0d", offset)};
      end

    for (int edge_kind = 1; edge_kind >= 0; edge_kind--)
      $display("FRAME_DROPPED rst_n sweep, %0d-beat frame dropped %s: set at offsets%s", beats,
               phase_name(edge_kind[0]), offsets_set[edge_kind] == "" ? " none" : offsets_set[edge_kind]);
    if (!phases_seen[0] || !phases_seen[1])
      fail($sformatf("bench: the %0d-beat drops did not fall in both cfg_clk phases", beats));
  endtask

  // rst_n first sampled low from 4 edges before to 4 edges after edge T, at which the
  // presence beat is taken. T comes from a calibration frame in each phase, as the timing
  // is fixed with the input always valid and the output always ready. The beat enters the
  // output FIFO at an edge that the ports do not show, so before T either outcome is
  // allowed, as long as both phases agree and the bit once set stays set at later offsets.
  task automatic done_reset_sweep();
    int unsigned done_delay [2];
    int unsigned done_cycle;
    bit          cfg_edge_parity;
    bit          on_cfg_edge [2];
    bit          done_set [2][DONE_FIRST_OFFSET:EVENT_LAST_OFFSET];
    string       offsets_set;
    string       label;
    logic [31:0] status;
    output_mode = READY_ALWAYS;
    input_gap_percent = 0;
    irq_enable_setting = 32'h1;
    write_register(IRQ_ENABLE, irq_enable_setting);

    for (int phase = 0; phase < 2; phase++) begin

      // calibration frame
      pulse_resets(CORE_RESET_CYCLES, 0, 0);
      clear_events("before the calibration frame");
      cfg_tick();
      cfg_edge_parity = cycle[0];
      core_wait(phase);
      queue_frame();
      wait_frames_out(1, FRAME_TIMEOUT);
      done_delay[phase] = frame_done_cycle[0] - input_last_cycle;
      on_cfg_edge[phase] = frame_done_cycle[0][0] == cfg_edge_parity;
      core_wait(40);
      expect_register(IRQ_STATUS, 32'h1, 32'h3, "FRAME_DONE after the calibration frame");
      if (!irq)
        fail("irq low after the calibration frame with FRAME_DONE enabled");
      pulse_resets(CORE_RESET_CYCLES, 0, 0);

      for (int offset = DONE_FIRST_OFFSET; offset <= EVENT_LAST_OFFSET; offset++) begin
        label = $sformatf("presence beat taken %s, rst_n first sampled low at offset %0d",
                          phase_name(on_cfg_edge[phase]), offset);
        clear_events(label);
        cfg_tick();
        cfg_edge_parity = cycle[0];
        core_wait(phase);
        frame_done_cycle[0] = 0;
        queue_frame();
        wait_input_sent(1000);
        done_cycle = input_last_cycle + done_delay[phase];
        if ((done_cycle[0] == cfg_edge_parity) != on_cfg_edge[phase])
          fail($sformatf("bench: %s: T at cycle %0d moved to the other phase", label, done_cycle));

        while (cycle < done_cycle + offset - 1)
          core_tick();
        pulse_resets(CORE_RESET_CYCLES, 0, 0);
        if ((frame_done_cycle[0] == done_cycle) != (offset >= 0))
          fail($sformatf("bench: %s: presence beat taken at cycle %0d, calibrated T %0d",
                         label, frame_done_cycle[0], done_cycle));

        // IRQ_STATUS after the reset
        core_wait(40);
        read_register(IRQ_STATUS, status);
        done_set[phase][offset] = status[0];
        if (status[1])
          fail($sformatf("%s: FRAME_DROPPED set, IRQ_STATUS 0x%08h", label, status));
        if (irq !== status[0])
          fail($sformatf("%s: irq %0d with FRAME_DONE %0d and enabled", label, irq, status[0]));
        if (offset >= 0 && !status[0])
          fail($sformatf("%s: FRAME_DONE lost, IRQ_STATUS 0x%08h", label, status));
      end
    end

    // phases and order
    for (int offset = DONE_FIRST_OFFSET; offset <= EVENT_LAST_OFFSET; offset++) begin
      if (done_set[0][offset] != done_set[1][offset])
        fail($sformatf("FRAME_DONE with rst_n first sampled low at offset %0d: %0d with T %s, %0d with T %s",
                       offset, done_set[0][offset], phase_name(on_cfg_edge[0]),
                       done_set[1][offset], phase_name(on_cfg_edge[1])));
      for (int phase = 0; phase < 2; phase++)
        if (offset > DONE_FIRST_OFFSET && done_set[phase][offset - 1] && !done_set[phase][offset])
          fail($sformatf("FRAME_DONE with T %s: set at offset %0d but not at %0d",
                         phase_name(on_cfg_edge[phase]), offset - 1, offset));
    end
    for (int phase = 0; phase < 2; phase++) begin
      offsets_set = "";
      for (int offset = DONE_FIRST_OFFSET; offset <= EVENT_LAST_OFFSET; offset++)
        if (done_set[phase][offset])
          offsets_set = {offsets_set, $sformatf(" %0d", offset)};
      $display("FRAME_DONE rst_n sweep, T %s (%0d cycles after the last input beat): set at offsets%s",
               phase_name(on_cfg_edge[phase]), done_delay[phase], offsets_set == "" ? " none" : offsets_set);
    end
    if (on_cfg_edge[0] == on_cfg_edge[1])
      fail("bench: both FRAME_DONE calibrations put T in the same cfg_clk phase");
  endtask

  task automatic test_reset_events();
    dropped_reset_sweep(2);
    dropped_reset_sweep(10);
    done_reset_sweep();
    check_counts("after the event sweeps");
  endtask

  initial begin
    int seed;
    int core_length;
    int cfg_length;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    void'($urandom(seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name == "workload" ? "ring" : test_name == "softmax" ? "one_slot" : "workload";
    floor_per_frame = test_name == "workload";
    void'($value$plusargs("case=%s", case_name));
    load_case(case_name);
    cycle_limit = 300_000 + run_frames * 3000;
    case (test_name)
      "workload", "softmax", "hop", "malformed", "floor": irq_enable_setting = 32'h1;
      "registers": irq_enable_setting = 32'h0;
      "stall": begin
        irq_enable_setting = 32'h3;
        axil_gap_percent = 40;
        input_gap_percent = 40;
        cycle_limit = 800_000;
      end
      "reset_events": irq_enable_setting = 32'h2;
      "reset_core", "reset_cfg", "reset_both": begin
        irq_enable_setting = 32'h3;
        cycle_limit = 800_000;
        floor_program = 15'($urandom_range(2000, 30000));
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // both resets at their minimum length from the start state
    pulse_resets(CORE_RESET_CYCLES, CFG_RESET_CYCLES, -1);
    monitors_on = 1'b1;
    core_wait(2);
    if (m_axis_tvalid || irq || s_axil_bvalid || s_axil_rvalid)
      fail("m_axis_tvalid, irq or an AXI4-Lite response high after reset");
    if (test_name == "registers")
      test_register_map();
    else
      expect_register(STATUS, IDLE, STATUS_MASK, "STATUS after reset");
    load_memories();
    if (test_name != "registers")
      program_registers();

    // reset_core applies rst_n alone, then both resets together
    case (test_name)
      "workload", "softmax": run_sustained(test_name == "workload");
      "hop", "malformed": begin
        if (test_name == "hop")
          test_hop();
        test_malformed();
      end
      "stall": test_stall();
      "registers": begin
        test_registers();
        test_floor();
      end
      "floor": test_floor();
      "reset_events": test_reset_events();
      default:
        for (int pass = 0; pass < (test_name == "reset_core" ? 2 : 1); pass++) begin
          core_length = test_name == "reset_cfg" ? 0 : CORE_RESET_CYCLES;
          cfg_length = test_name == "reset_core" && pass == 0 ? 0 : CFG_RESET_CYCLES;
          test_resets(core_length, cfg_length);
        end
    endcase
    finish_run();
  end

endmodule
