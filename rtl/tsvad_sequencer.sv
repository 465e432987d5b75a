// Frame sequencer
//
// A frame is a fixed list of passes, and the decode stage walks it one memory
// word a cycle: first a pass's lead (bias words and waits), then its data
// words. Each word becomes a token on a delay line, and every unit takes its
// controls from the token stage that matches its place in the pipeline. A
// drain engine feeds the requantizer from the holding chain and the tree
// root, so the last gains and the presence of a frame overlap the start of
// the next one.

module tsvad_sequencer #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  // configuration
  input  logic                enable,
  input  logic [272:0]        scales,
  input  logic [14:0]         gain_floor,
  input  logic [31:0]         enroll_valid,
  // streams
  input  logic                frame_ready,
  output logic                pop,
  input  logic                almost_full,
  input  logic                push,
  input  logic                push_last,
  // stall copies
  output logic [LANES/8-1:0]  stall_group,
  output logic [4:0]          stall_pair,
  output logic                stall_softmax,
  output logic                stall_gru,
  output logic                stall_core,
  // memory
  output logic [4:0]          read_pair,
  output logic [7:0]          read_address,
  output logic [6:0]          frame_slot,
  // operand file
  output logic                x_load,
  output logic                operand_use,
  output logic [1:0]          operand_source,
  // lanes
  output logic                lane_pipe,
  output logic [1:0]          lane_operand,
  output logic                lane_accumulate,
  output logic                lane_last,
  output logic [LANES/8-1:0]  lane_bias,
  output logic                lane_drain,
  output logic                lane_chain,
  // adder tree
  output logic                tree_enable,
  output logic                root_enable,
  output logic [1:0]          root_base,
  output logic                root_add,
  // requantizer
  output logic                requant_take,
  output logic                requant_root,
  output logic [3:0]          requant_step,
  output logic [6:0]          requant_index,
  output logic [20:0]         requant_scale,
  input  logic                result_valid,
  input  logic [3:0]          result_step,
  input  logic [6:0]          result_index,
  // softmax
  output logic [127:0]        slot_valid,
  output logic                norm_start,
  input  logic                norm_done,
  output logic                prob_request,
  output logic [6:0]          prob_index,
  output logic                prob_first,
  // GRU
  output logic                update_start,
  input  logic                update_done,
  output logic [15:0]         frame_number,
  output logic [14:0]         frame_floor,
  // status
  output logic                engine_busy,
  output logic                engine_idle,
  output logic [6:0]          ring_fill,
  output logic [15:0]         frames_done,
  output logic                frame_done_pulse
);

  localparam int GROUPS = LANES / 8;

  // Passes, in frame order
  localparam logic [4:0] PASS_Q0 = 5'd0;
  localparam logic [4:0] PASS_Q1 = 5'd1;
  localparam logic [4:0] PASS_K0 = 5'd2;
  localparam logic [4:0] PASS_K1 = 5'd3;
  localparam logic [4:0] PASS_V0 = 5'd4;
  localparam logic [4:0] PASS_V1 = 5'd5;
  localparam logic [4:0] PASS_SCORE = 5'd6;
  localparam logic [4:0] PASS_CONTEXT0 = 5'd7;
  localparam logic [4:0] PASS_CONTEXT1 = 5'd8;
  localparam logic [4:0] PASS_Z = 5'd9;
  localparam logic [4:0] PASS_UZ = 5'd10;
  localparam logic [4:0] PASS_R = 5'd11;
  localparam logic [4:0] PASS_UR = 5'd12;
  localparam logic [4:0] PASS_N = 5'd13;
  localparam logic [4:0] PASS_UN = 5'd14;
  localparam logic [4:0] PASS_GAIN0 = 5'd15;
  localparam logic [4:0] PASS_PRESENCE = 5'd16;
  localparam logic [4:0] PASS_GAIN1 = 5'd17;

  localparam logic [2:0] PAIR_W0 = 3'd0;
  localparam logic [2:0] PAIR_W1 = 3'd1;
  localparam logic [2:0] PAIR_W2 = 3'd2;
  localparam logic [2:0] PAIR_K = 3'd3;
  localparam logic [2:0] PAIR_V = 3'd4;

  localparam logic [1:0] MODE_MAC = 2'd0;
  localparam logic [1:0] MODE_SCORE = 2'd1;
  localparam logic [1:0] MODE_PRESENCE = 2'd2;

  localparam logic [1:0] SOURCE_X = 2'd0;
  localparam logic [1:0] SOURCE_C = 2'd1;
  localparam logic [1:0] SOURCE_H = 2'd2;
  localparam logic [1:0] SOURCE_P = 2'd3;

  localparam logic [1:0] OPERAND_BROADCAST = 2'd0;
  localparam logic [1:0] OPERAND_QUERY_LOW = 2'd1;
  localparam logic [1:0] OPERAND_QUERY_HIGH = 2'd2;
  localparam logic [1:0] OPERAND_QUERY = 2'd3;

  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_NORM = 2'd1;
  localparam logic [1:0] WAIT_UPDATE = 2'd2;

  localparam logic [1:0] BASE_ZERO = 2'd0;
  localparam logic [1:0] BASE_ROOT = 2'd1;
  localparam logic [1:0] BASE_READ = 2'd2;

  localparam logic [7:0] PRESENCE_WEIGHT_WORD = 8'd224;
  localparam logic [7:0] PRESENCE_BIAS_WORD = 8'd249;

  localparam logic [3:0] STEP_SCORE = 4'd3;
  localparam logic [3:0] STEP_STATE_N = 4'd10;
  localparam logic [3:0] STEP_GAIN = 4'd11;
  localparam logic [3:0] STEP_PRESENCE = 4'd12;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LEAD,
    PHASE_DATA
  } phase_t;

  // A pass reads words base + count of one pair, except the context passes,
  // which read every second word. Its lead issues four bias words from
  // bias_first on, and the data words wait for wait_for after the lead. Its
  // sums drain into the requantizer as step, with indices from 32 * half.
  typedef struct packed {
    logic [2:0] pair;
    logic [7:0] base;
    logic [8:0] last_count;
    logic [1:0] mode;
    logic [1:0] source;
    logic [3:0] lead;
    logic       has_bias;
    logic [3:0] bias_first;
    logic [7:0] bias_base;
    logic [1:0] wait_for;
    logic [3:0] step;
    logic       half;
  } pass_t;

  typedef struct packed {
    logic       read;
    logic [2:0] pair;
    logic [7:0] address;
    logic       data;
    logic       mac;
    logic       tree;
    logic       half;
    logic       presence;
    logic       bias;
    logic [1:0] bias_group;
    logic       base;
    logic       use_operand;
    logic [1:0] source;
    logic [1:0] operand;
    logic       last;
    logic       chain;
  } token_t;

  // The Z pass waits three more cycles after its bias words, until the last
  // context values have reached the operand file.
  function automatic pass_t describe(input logic [4:0] number);
    pass_t entry;
    entry.pair = PAIR_W2;
    entry.base = 8'd0;
    entry.last_count = 9'd63;
    entry.mode = MODE_MAC;
    entry.source = SOURCE_X;
    entry.lead = 4'd0;
    entry.has_bias = 1'b0;
    entry.bias_first = 4'd1;
    entry.bias_base = 8'd0;
    entry.wait_for = WAIT_NONE;
    entry.step = 4'd0;
    entry.half = 1'b0;
    case (number)
      PASS_Q0: begin
        entry.pair = PAIR_W0;
        entry.lead = 4'd4;
      end
      PASS_Q1: begin
        entry.pair = PAIR_W0;
        entry.base = 8'd64;
        entry.half = 1'b1;
      end
      PASS_K0: begin
        entry.pair = PAIR_W0;
        entry.base = 8'd128;
        entry.step = 4'd1;
      end
      PASS_K1: begin
        entry.pair = PAIR_W0;
        entry.base = 8'd192;
        entry.step = 4'd1;
        entry.half = 1'b1;
      end
      PASS_V0: begin
        entry.pair = PAIR_W1;
        entry.step = 4'd2;
      end
      PASS_V1: begin
        entry.pair = PAIR_W1;
        entry.base = 8'd64;
        entry.step = 4'd2;
        entry.half = 1'b1;
      end
      PASS_SCORE: begin
        entry.pair = PAIR_K;
        entry.last_count = 9'd255;
        entry.mode = MODE_SCORE;
      end
      PASS_CONTEXT0: begin
        entry.pair = PAIR_V;
        entry.last_count = 9'd127;
        entry.source = SOURCE_P;
        entry.wait_for = WAIT_NORM;
        entry.step = 4'd4;
      end
      PASS_CONTEXT1: begin
        entry.pair = PAIR_V;
        entry.last_count = 9'd127;
        entry.source = SOURCE_P;
        entry.step = 4'd4;
        entry.half = 1'b1;
      end
      PASS_Z: begin
        entry.pair = PAIR_W1;
        entry.base = 8'd128;
        entry.source = SOURCE_C;
        entry.lead = 4'd9;
        entry.has_bias = 1'b1;
        entry.bias_base = 8'd225;
        entry.step = 4'd5;
      end
      PASS_UZ: begin
        entry.pair = PAIR_W1;
        entry.base = 8'd192;
        entry.last_count = 9'd31;
        entry.source = SOURCE_H;
        entry.step = 4'd6;
      end
      PASS_R: begin
        entry.source = SOURCE_C;
        entry.lead = 4'd5;
        entry.has_bias = 1'b1;
        entry.bias_base = 8'd229;
        entry.step = 4'd7;
      end
      PASS_UR: begin
        entry.pair = PAIR_W1;
        entry.base = 8'd224;
        entry.last_count = 9'd31;
        entry.source = SOURCE_H;
        entry.step = 4'd8;
      end
      PASS_N: begin
        entry.base = 8'd64;
        entry.source = SOURCE_C;
        entry.lead = 4'd5;
        entry.has_bias = 1'b1;
        entry.bias_base = 8'd233;
        entry.step = 4'd9;
      end
      PASS_UN: begin
        entry.base = 8'd128;
        entry.last_count = 9'd31;
        entry.source = SOURCE_H;
        entry.lead = 4'd5;
        entry.has_bias = 1'b1;
        entry.bias_base = 8'd237;
        entry.step = 4'd10;
      end
      PASS_GAIN0: begin
        entry.base = 8'd160;
        entry.last_count = 9'd31;
        entry.source = SOURCE_H;
        entry.lead = 4'd5;
        entry.has_bias = 1'b1;
        entry.bias_base = 8'd241;
        entry.wait_for = WAIT_UPDATE;
        entry.step = 4'd11;
      end
      PASS_PRESENCE: begin
        entry.last_count = 9'd1;
        entry.mode = MODE_PRESENCE;
      end
      default: begin
        entry.base = 8'd192;
        entry.last_count = 9'd31;
        entry.source = SOURCE_H;
        entry.lead = 4'd4;
        entry.has_bias = 1'b1;
        entry.bias_first = 4'd0;
        entry.bias_base = 8'd245;
        entry.step = 4'd11;
        entry.half = 1'b1;
      end
    endcase
    return entry;
  endfunction

  // Register groups
  logic main_clk;
  logic copy_clk;
  logic tail_copy_clk;
  logic status_clk;
  logic count_clk;
  logic main_active;
  logic tail_active;
  logic running;
  logic start;
  logic frame_end;

  // Decode state
  phase_t     phase;
  logic [4:0] pass;
  logic [8:0] count;
  pass_t      current;
  pass_t      following;
  logic       wait_ok;
  logic       lead_done;
  logic       data_end;
  logic       frame_last_word;
  logic [3:0] bias_offset;
  logic       bias_slot;

  // Per-frame state
  logic        norm_sent;
  logic        update_sent;
  logic [3:0]  ending_step;
  logic        ending_half;
  logic [2:0]  pop_left;
  logic        pop_pending;
  logic [20:0] scale_copy [13];
  logic [20:0] gain_scale;
  logic [20:0] presence_scale;
  logic [14:0] floor_copy;
  logic [31:0] enroll_copy;
  logic [6:0]  ring_next;
  logic        request_next;
  logic [6:0]  request_index_next;
  logic        request_first_next;

  // Tokens
  token_t decode_token;
  token_t token_early [2];
  token_t token [8];
  token_t read_token;
  token_t operand_token;
  token_t load_token;
  token_t multiply_token;
  token_t accumulate_token;
  token_t root_token;

  // Drain engine
  logic [5:0] drain_left;
  logic [5:0] drain_avail;
  logic [3:0] drain_step;
  logic [6:0] drain_index;
  logic [3:0] drain_step_now;
  logic [6:0] drain_index_now;
  logic       drain_start;
  logic       drain_take;
  logic       score_take;
  logic       presence_take;
  logic [6:0] score_count;
  logic       presence_ready;
  logic       gains_done;
  logic       plan_drain;
  logic       plan_root;
  logic [3:0] plan_step;
  logic [6:0] plan_index;

  // Decode
  assign current = describe(pass);
  assign following = describe(pass + 5'd1);

  always_comb begin
    case (current.wait_for)
      WAIT_NORM: wait_ok = norm_sent & norm_done;
      WAIT_UPDATE: wait_ok = update_sent & update_done;
      default: wait_ok = 1'b1;
    endcase
  end

  assign bias_offset = count[3:0] - current.bias_first;
  assign bias_slot = current.has_bias & (count[3:0] >= current.bias_first) & (bias_offset < 4'd4);
  assign lead_done = (5'(count[3:0]) + 5'd1 >= 5'(current.lead)) & wait_ok;
  assign data_end = count == current.last_count;
  assign frame_last_word = (phase == PHASE_DATA) & data_end & (pass == PASS_GAIN1);
  assign start = enable & frame_ready & ~main_active & ~rst;

  always_comb begin
    decode_token = '0;
    decode_token.pair = current.pair;
    decode_token.source = current.source;
    if (phase == PHASE_LEAD && bias_slot) begin
      decode_token.read = 1'b1;
      decode_token.pair = PAIR_W2;
      decode_token.address = current.bias_base + 8'(bias_offset);
      decode_token.bias = 1'b1;
      decode_token.bias_group = bias_offset[1:0];
    end
    if (phase == PHASE_DATA) begin
      decode_token.read = 1'b1;
      decode_token.data = 1'b1;
      case (current.mode)
        MODE_SCORE: begin
          decode_token.address = count[7:0];
          decode_token.tree = 1'b1;
          decode_token.half = count[0];
          decode_token.operand = count[0] ? OPERAND_QUERY_HIGH : OPERAND_QUERY_LOW;
        end
        MODE_PRESENCE: begin
          decode_token.address = count[0] ? PRESENCE_WEIGHT_WORD : PRESENCE_BIAS_WORD;
          decode_token.data = count[0];
          decode_token.tree = count[0];
          decode_token.presence = count[0];
          decode_token.base = ~count[0];
          decode_token.operand = OPERAND_QUERY;
        end
        default: begin
          if (current.source == SOURCE_P) begin
            decode_token.address = {count[6:0], current.half};
          end else begin
            decode_token.address = current.base + count[7:0];
          end
          decode_token.mac = 1'b1;
          decode_token.use_operand = 1'b1;
          decode_token.operand = OPERAND_BROADCAST;
          decode_token.last = data_end;
          decode_token.chain = pass == PASS_GAIN0;
        end
      endcase
    end
  end

  // Main register group
  assign running = main_active | tail_active;

  tsvad_clock_gate main_gate (
    .clk       (clk),
    .enable    (((running | start | pop_pending | norm_start | update_start) & ~stall_core) | rst),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  // Pass walk and frame flags
  always_ff @(posedge main_clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      pass <= PASS_Q0;
      count <= 9'd0;
      main_active <= 1'b0;
      tail_active <= 1'b0;
      norm_sent <= 1'b0;
      update_sent <= 1'b0;
      pop_pending <= 1'b0;
      pop_left <= 3'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_LEAD;
            pass <= PASS_Q0;
            count <= 9'd0;
            main_active <= 1'b1;
          end
        end
        PHASE_LEAD: begin
          if (lead_done) begin
            phase <= PHASE_DATA;
            count <= 9'd0;
          end else if (count[3:0] != current.lead) begin
            count <= count + 9'd1;
          end
        end
        default: begin
          if (!data_end) begin
            count <= count + 9'd1;
          end else if (pass == PASS_GAIN1) begin
            phase <= PHASE_IDLE;
            main_active <= 1'b0;
          end else begin
            pass <= pass + 5'd1;
            count <= 9'd0;
            if (following.lead == 4'd0 && following.wait_for == WAIT_NONE) begin
              phase <= PHASE_DATA;
            end else begin
              phase <= PHASE_LEAD;
            end
          end
        end
      endcase

      // The tail runs from the last word of a frame to its presence beat.
      if (frame_last_word) begin
        tail_active <= 1'b1;
      end else if (frame_end) begin
        tail_active <= 1'b0;
      end

      if (start) begin
        norm_sent <= 1'b0;
        update_sent <= 1'b0;
      end else begin
        norm_sent <= norm_sent | norm_start;
        update_sent <= update_sent | update_start;
      end

      // Eight input beats, one a cycle from the frame start
      if (start) begin
        pop_pending <= 1'b1;
        pop_left <= 3'd7;
      end else if (pop_pending) begin
        pop_pending <= pop_left != 3'd0;
        pop_left <= pop_left - 3'd1;
      end
    end

    if (phase == PHASE_DATA && data_end && current.mode == MODE_MAC) begin
      ending_step <= current.step;
      ending_half <= current.half;
    end
  end

  // The FIFO is outside the stall, so a held pop must not repeat.
  assign pop = pop_pending & ~stall_core;
  assign x_load = pop_pending;

  // Token delay line
  // token[0] is the cycle in which the pair's SRAMs take the read command.
  always_ff @(posedge main_clk) begin
    if (rst) begin
      token_early[0] <= '0;
      token_early[1] <= '0;
      for (int stage = 0; stage < 8; stage++) begin
        token[stage] <= '0;
      end
    end else begin
      token_early[0] <= decode_token;
      token_early[1] <= token_early[0];
      token[0] <= token_early[1];
      for (int stage = 1; stage < 8; stage++) begin
        token[stage] <= token[stage - 1];
      end
    end
  end

  // Probability requests
  // A request is made for the word that the decode stage takes next, which
  // puts it three cycles ahead of the V read, so p reaches the broadcast root
  // together with the other operands.
  always_comb begin
    request_next = 1'b0;
    request_index_next = 7'd0;
    request_first_next = pass == PASS_CONTEXT0;
    if (phase == PHASE_LEAD) begin
      request_next = lead_done & (current.source == SOURCE_P) & (current.mode == MODE_MAC);
    end
    if (phase == PHASE_DATA) begin
      if (!data_end) begin
        request_next = (current.source == SOURCE_P) & (current.mode == MODE_MAC);
        request_index_next = count[6:0] + 7'd1;
      end else if (pass != PASS_GAIN1 && following.lead == 4'd0 && following.wait_for == WAIT_NONE) begin
        request_next = (following.source == SOURCE_P) & (following.mode == MODE_MAC);
        request_first_next = pass + 5'd1 == PASS_CONTEXT0;
      end
    end
  end

  always_ff @(posedge main_clk) begin
    if (rst) begin
      prob_request <= 1'b0;
    end else begin
      prob_request <= request_next;
    end
    prob_index <= request_index_next;
    prob_first <= request_first_next;
  end

  // Stages that drive units
  assign read_token = token[0];
  assign operand_token = token[1];
  assign load_token = token[2];
  assign multiply_token = token[3];
  assign accumulate_token = token[4];
  assign root_token = token[7];

  // Memory command
  always_comb begin
    read_pair = 5'b00000;
    read_pair[read_token.pair] = read_token.read;
  end

  assign read_address = read_token.address;

  // Operand file, lanes and tree
  assign operand_use = operand_token.use_operand;
  assign operand_source = operand_token.source;
  assign lane_pipe = load_token.data | multiply_token.data;
  assign lane_operand = load_token.operand;
  assign lane_chain = load_token.chain;
  assign lane_accumulate = accumulate_token.mac;
  assign lane_last = accumulate_token.last;
  assign tree_enable = accumulate_token.tree;

  always_comb begin
    lane_bias = '0;
    lane_bias[load_token.bias_group] = load_token.bias;
  end

  // The tree registers the root controls once more. The presence bias goes
  // into the root five cycles after its read, and the centre sums go in
  // nine cycles after theirs.
  assign root_enable = load_token.base | root_token.tree;
  assign root_add = ~load_token.base;

  always_comb begin
    if (load_token.base) begin
      root_base = BASE_READ;
    end else if (root_token.half | root_token.presence) begin
      root_base = BASE_ROOT;
    end else begin
      root_base = BASE_ZERO;
    end
  end

  // Drain engine
  // The engine decides two cycles ahead which value enters the requantizer.
  // A finished score has the right of way, because the root takes the next
  // key a cycle later, and the holding chain fills the other cycles. The
  // presence waits for the last gain.
  assign drain_start = accumulate_token.last;
  assign drain_avail = drain_left + (drain_start ? 6'd32 : 6'd0);
  assign drain_step_now = drain_start ? ending_step : drain_step;
  assign drain_index_now = drain_start ? {1'b0, ending_half, 5'd0} : drain_index;
  assign score_take = root_token.tree & root_token.half;
  assign presence_take = presence_ready & gains_done & ~score_take & (drain_avail == 6'd0);
  assign drain_take = (drain_avail != 6'd0) & ~score_take;

  always_ff @(posedge main_clk) begin
    if (rst) begin
      drain_left <= 6'd0;
      presence_ready <= 1'b0;
      gains_done <= 1'b0;
      plan_drain <= 1'b0;
      plan_root <= 1'b0;
      requant_take <= 1'b0;
      requant_root <= 1'b0;
    end else begin
      drain_left <= drain_avail - 6'(drain_take);
      presence_ready <= (presence_ready | (root_token.tree & root_token.presence)) & ~presence_take;
      gains_done <= (gains_done | (drain_take & (drain_step_now == STEP_GAIN) & (drain_index_now == 7'd63)))
                  & ~presence_take;
      plan_drain <= drain_take;
      plan_root <= score_take | presence_take;
      requant_take <= plan_drain | plan_root;
      requant_root <= plan_root;
    end
    drain_step <= drain_step_now;
    drain_index <= drain_index_now + 7'(drain_take);
    if (drain_take) begin
      plan_step <= drain_step_now;
      plan_index <= drain_index_now;
    end else if (score_take) begin
      plan_step <= STEP_SCORE;
      plan_index <= score_count;
    end else begin
      plan_step <= STEP_PRESENCE;
      plan_index <= 7'd0;
    end
    requant_step <= plan_step;
    requant_index <= plan_index;
    case (plan_step)
      STEP_GAIN: requant_scale <= gain_scale;
      STEP_PRESENCE: requant_scale <= presence_scale;
      default: requant_scale <= scale_copy[plan_step];
    endcase
    if (start) begin
      score_count <= 7'd0;
    end else begin
      score_count <= score_count + 7'(score_take);
    end
  end

  assign lane_drain = plan_drain;

  // Softmax and GRU handshakes
  always_ff @(posedge main_clk) begin
    if (rst) begin
      norm_start <= 1'b0;
      update_start <= 1'b0;
    end else begin
      norm_start <= result_valid & (result_step == STEP_SCORE) & (result_index == 7'd127);
      update_start <= result_valid & (result_step == STEP_STATE_N) & (result_index == 7'd31);
    end
  end

  // Frame copies and ring
  // The gain and presence scales and the gain floor are copied once more
  // for the tail, because the tail overlaps the start of the next frame.
  tsvad_clock_gate copy_gate (
    .clk       (clk),
    .enable    ((start & ~stall_core) | rst),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int step = 0; step < 13; step++) begin
      scale_copy[step] <= scales[21 * step +: 21];
    end
    floor_copy <= gain_floor;
    enroll_copy <= enroll_valid;
    frame_slot <= ring_next;
    if (rst) begin
      ring_next <= 7'd32;
      ring_fill <= 7'd0;
    end else begin
      ring_next <= (ring_next == 7'd127) ? 7'd32 : ring_next + 7'd1;
      ring_fill <= (ring_fill == 7'd96) ? 7'd96 : ring_fill + 7'd1;
    end
  end

  tsvad_clock_gate tail_copy_gate (
    .clk       (clk),
    .enable    (((phase == PHASE_LEAD) & (pass == PASS_GAIN0) & (count == 9'd0) & ~stall_core) | rst),
    .scan_en   (scan_en),
    .gated_clk (tail_copy_clk)
  );

  always_ff @(posedge tail_copy_clk) begin
    gain_scale <= scale_copy[STEP_GAIN];
    presence_scale <= scale_copy[STEP_PRESENCE];
    frame_floor <= floor_copy;
  end

  // Valid slots: the marked enrollment slots and the filled part of the ring
  always_comb begin
    slot_valid[31:0] = enroll_copy;
    for (int slot = 0; slot < 96; slot++) begin
      slot_valid[32 + slot] = 7'(slot) < ring_fill;
    end
  end

  // Stall copies
  // Every copy comes from the same registered flags and is kept apart in
  // synthesis, so each one drives only its own part's gate enables.
  logic stall_next;

  assign stall_next = ~rst & almost_full & running;

  for (genvar group = 0; group < GROUPS; group++) begin : stall_groups
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stall_next;
    end

    assign stall_group[group] = copy;
  end

  for (genvar pair = 0; pair < 5; pair++) begin : stall_pairs
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stall_next;
    end

    assign stall_pair[pair] = copy;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_softmax <= stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_gru <= stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_core <= stall_next;
  end

  // Status
  // Frame ends are counted outside the stall, so the done pulse lasts
  // exactly one cycle.
  assign frame_end = push & push_last;

  tsvad_clock_gate status_gate (
    .clk       (clk),
    .enable    (frame_end | frame_done_pulse | rst),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    frame_done_pulse <= frame_end & ~rst;
  end

  tsvad_clock_gate count_gate (
    .clk       (clk),
    .enable    (frame_end | rst),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    frames_done <= rst ? 16'd0 : frames_done + 16'd1;
  end

  assign frame_number = frames_done;
  assign engine_busy = running;
  assign engine_idle = ~running & ~start;

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && !stall_core) begin
      assert (!(drain_start && drain_left != 6'd0))
        else $error("tsvad_sequencer: a pass ended while the last drain was still running");
      assert (!(presence_take && !tail_active))
        else $error("tsvad_sequencer: presence taken outside a frame tail");
    end
  end

endmodule
