// GRU state update, band gains and presence
//
// Every requantized part goes through one shared six-stage datapath: an add,
// a multiply, a rounding add, saturation, and the piecewise-linear sigmoid or
// tanh. Values of the 32 units wait in four 32-entry shift chains (z, r, the
// candidate and the state h). A chain shifts when a result leaves the
// datapath, so an issuing part reads its chain at the depth of the results
// still in flight. Gains and presence leave as output beats.

module tsvad_gru (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               scan_en,
  input  logic               part_valid,
  input  logic [3:0]         part_step,
  input  logic [5:0]         part_index,
  input  logic signed [15:0] part_value,
  input  logic               update_start,
  output logic               update_done,
  output logic [511:0]       state,
  input  logic [15:0]        frame_number,
  input  logic [14:0]        frame_floor,
  output logic               out_valid,
  output logic [63:0]        out_data,
  output logic               out_last
);

  typedef enum logic [2:0] {
    KIND_PASS,
    KIND_GATE,
    KIND_CANDIDATE,
    KIND_UPDATE,
    KIND_GAIN,
    KIND_PRESENCE
  } kind_t;

  localparam int CHAIN_Z = 0;
  localparam int CHAIN_R = 1;
  localparam int CHAIN_N = 2;
  localparam int CHAIN_H = 3;

  // Part capture
  logic               input_clk;
  logic               input_valid;
  logic [3:0]         input_step;
  logic [1:0]         input_band;
  logic signed [15:0] input_value;

  tsvad_clock_gate input_gate (
    .clk       (clk),
    .enable    (((part_valid | input_valid) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_valid <= part_valid & ~rst;
    input_step <= part_step;
    input_band <= part_index[1:0];
    input_value <= part_value;
  end

  // Pipeline control
  // Stage n holds the operation that has passed n datapath steps. Stage 5
  // results are written into the chains and the output beat at the edge.
  logic       control_clk;
  logic       control_active;
  logic [5:1] stage_valid;
  kind_t      stage_kind [1:5];
  logic [3:0] stage_shift [1:5];
  logic [1:0] stage_band [1:5];
  logic [5:1] stage_last;
  logic       update_run;
  logic [4:0] update_count;
  logic       issue_update;
  logic       issue_valid;
  kind_t      issue_kind;
  logic [3:0] issue_shift;
  logic       finish_update;
  logic [2:0] depth [4];

  // An update waits while the last part of step 10 still enters.
  assign issue_update = update_run & ~input_valid;
  assign issue_valid = input_valid | issue_update;
  assign finish_update = stage_valid[5] & (stage_kind[5] == KIND_UPDATE) & stage_last[5];

  always_comb begin
    issue_kind = KIND_PASS;
    issue_shift = 4'b0000;
    if (issue_update) begin
      issue_kind = KIND_UPDATE;
      issue_shift[CHAIN_Z] = 1'b1;
      issue_shift[CHAIN_N] = 1'b1;
      issue_shift[CHAIN_H] = 1'b1;
    end else begin
      case (input_step)
        4'd5: begin
          issue_shift[CHAIN_Z] = 1'b1;
        end
        4'd6: begin
          issue_kind = KIND_GATE;
          issue_shift[CHAIN_Z] = 1'b1;
        end
        4'd7: begin
          issue_shift[CHAIN_R] = 1'b1;
        end
        4'd8: begin
          issue_kind = KIND_GATE;
          issue_shift[CHAIN_R] = 1'b1;
        end
        4'd9: begin
          issue_shift[CHAIN_N] = 1'b1;
        end
        4'd10: begin
          issue_kind = KIND_CANDIDATE;
          issue_shift[CHAIN_R] = 1'b1;
          issue_shift[CHAIN_N] = 1'b1;
        end
        4'd11: begin
          issue_kind = KIND_GAIN;
        end
        4'd12: begin
          issue_kind = KIND_PRESENCE;
        end
        default: begin
          issue_kind = KIND_PASS;
        end
      endcase
    end
  end

  assign control_active = input_valid | update_start | update_run | (|stage_valid) | out_valid;

  tsvad_clock_gate control_gate (
    .clk       (clk),
    .enable    ((control_active & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    stage_valid <= {stage_valid[4:1], issue_valid} & {5{~rst}};
    stage_kind[1] <= issue_kind;
    stage_shift[1] <= issue_shift;
    stage_band[1] <= input_band;
    stage_last[1] <= update_count == 5'd31;
    for (int stage = 2; stage <= 5; stage++) begin
      stage_kind[stage] <= stage_kind[stage - 1];
      stage_shift[stage] <= stage_shift[stage - 1];
      stage_band[stage] <= stage_band[stage - 1];
      stage_last[stage] <= stage_last[stage - 1];
    end
    update_run <= ~rst & (update_start | (update_run & ~(issue_update & (update_count == 5'd31))));
    update_count <= update_start ? 5'd0 : update_count + 5'(issue_update);
    update_done <= ~rst & ~update_start & (update_done | finish_update);
    out_valid <= ~rst & stage_valid[5] & (((stage_kind[5] == KIND_GAIN) & (stage_band[5] == 2'd3))
                                          | (stage_kind[5] == KIND_PRESENCE));
    out_last <= ~rst & stage_valid[5] & (stage_kind[5] == KIND_PRESENCE);
    for (int chain = 0; chain < 4; chain++) begin
      depth[chain] <= rst ? 3'd0 : depth[chain] + 3'(issue_valid & issue_shift[chain])
                                                 - 3'(stage_valid[5] & stage_shift[5][chain]);
    end
  end

  // Chains
  // Entry 0 is the oldest. A unit's value sits at the depth given by the
  // operations in stages 1 to 5 that will still shift that chain, which the
  // depth counter of the chain follows. Entries alternate in polarity (the
  // even ones are inverted), so each entry loads the inverted output of the
  // next. The library flip-flops have only an inverted output, and this
  // saves an inverter on every bit.
  logic signed [15:0] result;
  logic signed [15:0] head [4];

  for (genvar index = 0; index < 4; index++) begin : chains
    logic               chain_clk;
    logic               shift;
    // Packed, so synthesis maps the chain to plain registers under these
    // names rather than to a memory whose words it may widen and rename.
    logic [31:0][15:0]  entry;
    logic signed [15:0] value [32];

    assign shift = stage_valid[5] & stage_shift[5][index];

    tsvad_clock_gate chain_gate (
      .clk       (clk),
      .enable    ((shift & ~stall) | rst),
      .scan_en   (scan_en),
      .gated_clk (chain_clk)
    );

    // Only the state chain is reset, to h = 0.
    always_ff @(posedge chain_clk) begin
      for (int position = 0; position < 31; position++) begin
        entry[position] <= (rst && index == CHAIN_H) ? ((position % 2 == 0) ? -16'sd1 : 16'sd0) : ~entry[position + 1];
      end
      entry[31] <= (rst && index == CHAIN_H) ? 16'sd0 : result;
    end

    for (genvar position = 0; position < 32; position++) begin : polarity
      assign value[position] = (position % 2 == 0) ? ~entry[position] : entry[position];
    end

    assign head[index] = value[{2'b00, depth[index]}];

    if (index == CHAIN_H) begin : state_view
      for (genvar unit = 0; unit < 32; unit++) begin : unit_state
        assign state[16 * unit +: 16] = value[unit];
      end
    end
  end

  // Operands
  // Parts that need no product are multiplied by 2^15, which the rounding
  // step takes back exactly.
  logic               operand_clk;
  logic [7:0]         booth_negative;
  logic [7:0]         booth_one;
  logic [7:0]         booth_two;
  logic [1:0]         booth_top;
  logic               operand_nonzero;
  logic signed [16:0] operand_b;
  logic signed [15:0] operand_c;
  logic [15:0]        issue_a;
  logic signed [15:0] issue_left;
  logic signed [16:0] issue_right;
  logic signed [15:0] issue_c;

  always_comb begin
    issue_a = 16'd32768;
    issue_left = 16'sd0;
    issue_right = 17'(input_value);
    issue_c = 16'sd0;
    if (issue_kind == KIND_CANDIDATE) begin
      issue_a = head[CHAIN_R];
      issue_c = head[CHAIN_N];
    end
    if (issue_kind == KIND_UPDATE) begin
      issue_a = head[CHAIN_Z];
      issue_left = head[CHAIN_H];
      issue_right = -17'(head[CHAIN_N]);
      issue_c = head[CHAIN_N];
    end
    if (issue_kind == KIND_GATE) begin
      issue_left = (input_step == 4'd6) ? head[CHAIN_Z] : head[CHAIN_R];
    end
  end

  tsvad_clock_gate operand_gate (
    .clk       (clk),
    .enable    ((issue_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  // Each byte of a is registered as four radix-4 Booth digits and its top
  // bit, which adds 256 * b back because the byte is unsigned.
  always_ff @(posedge operand_clk) begin
    for (int half = 0; half < 2; half++) begin
      logic [8:0] bits;
      bits = {issue_a[8 * half +: 8], 1'b0};
      for (int digit = 0; digit < 4; digit++) begin
        booth_negative[4 * half + digit] <= bits[2 * digit + 2] & ~(bits[2 * digit + 1] & bits[2 * digit]);
        booth_one[4 * half + digit] <= bits[2 * digit + 1] ^ bits[2 * digit];
        booth_two[4 * half + digit] <= (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                                     | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
      end
      booth_top[half] <= bits[8];
    end
    operand_nonzero <= issue_a != 16'd0;
    operand_b <= 17'(issue_left) + issue_right;
    operand_c <= issue_c;
  end

  // Product
  // a * b is registered as two partial products, one for each byte of a,
  // which the rounding add joins, so the multiply fits one cycle.
  logic               product_clk;
  logic signed [25:0] product_low;
  logic signed [25:0] product_high;
  logic               product_negative;
  logic signed [15:0] product_c;
  logic [1:0][25:0]   byte_product;

  // The partial products are modules of their own, so synthesis maps each
  // one for speed apart from the rest of the unit.
  for (genvar half = 0; half < 2; half++) begin : byte_products
    tsvad_gru_product product (
      .booth_negative (booth_negative[4 * half +: 4]),
      .booth_one      (booth_one[4 * half +: 4]),
      .booth_two      (booth_two[4 * half +: 4]),
      .booth_top      (booth_top[half]),
      .operand_b      (operand_b),
      .product        (byte_product[half])
    );
  end

  tsvad_clock_gate product_gate (
    .clk       (clk),
    .enable    ((stage_valid[1] & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low <= byte_product[0];
    product_high <= byte_product[1];
    product_negative <= operand_b[16] & operand_nonzero;
    product_c <= operand_c;
  end

  // Rounding add
  // c + rnd(t, 15) is (c * 2^15 + t + 2^14 - 1 + (t >= 0)) >> 15 with an
  // arithmetic shift, which rounds half away from zero on both signs. The
  // sign of t is known from the operands.
  logic               sum_clk;
  logic signed [33:0] rounding_sum;
  logic signed [17:0] sum;

  assign rounding_sum = 34'($signed({product_c, 15'd0})) + 34'(product_low) + (34'(product_high) <<< 8)
                      + 34'sd16383 + {33'd0, ~product_negative};

  tsvad_clock_gate sum_gate (
    .clk       (clk),
    .enable    ((stage_valid[2] & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= rounding_sum[32:15];
  end

  // Saturation and magnitude
  // Pass and update results go on unchanged in the magnitude register. An
  // updated state lies between h and n, both within -32,767 to 32,767, so the
  // clamp of h' never acts.
  logic               magnitude_clk;
  logic               raw;
  logic signed [15:0] saturated;
  logic [15:0]        absolute;
  logic [15:0]        doubled;
  logic [15:0]        magnitude;
  logic               negative;

  assign raw = (stage_kind[3] == KIND_PASS) | (stage_kind[3] == KIND_UPDATE);
  assign saturated = (sum > 18'sd32767) ? 16'sd32767 : (sum < -18'sd32768) ? -16'sd32768 : 16'(sum);
  assign absolute = saturated[15] ? 16'(-saturated) : saturated;
  assign doubled = (absolute >= 16'd16384) ? 16'd32768 : 16'(absolute << 1);

  tsvad_clock_gate magnitude_gate (
    .clk       (clk),
    .enable    ((stage_valid[3] & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    if (raw) begin
      magnitude <= saturated;
    end else if (stage_kind[3] == KIND_CANDIDATE) begin
      magnitude <= doubled;
    end else begin
      magnitude <= absolute;
    end
    negative <= saturated[15];
  end

  // Positive half of the sigmoid
  logic        curve_clk;
  logic [15:0] half_curve;
  logic [15:0] curve;
  logic        curve_negative;

  assign half_curve = (magnitude < 16'd2048) ? 16'd16384 + 16'(magnitude << 2)
                    : (magnitude < 16'd4779) ? 16'd20480 + 16'(magnitude << 1)
                    : (magnitude < 16'd10240) ? 16'd27648 + (magnitude >> 1)
                    : 16'd32767;

  tsvad_clock_gate curve_gate (
    .clk       (clk),
    .enable    ((stage_valid[4] & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (curve_clk)
  );

  always_ff @(posedge curve_clk) begin
    curve <= ((stage_kind[4] == KIND_PASS) | (stage_kind[4] == KIND_UPDATE)) ? magnitude : half_curve;
    curve_negative <= negative;
  end

  // Output mapping
  // The curve lies within 16,384 to 32,767, so 2P - 32,768 for the tanh is
  // its low 14 bits doubled.
  logic [15:0] tanh_half;

  assign tanh_half = {1'b0, curve[13:0], 1'b0};

  always_comb begin
    case (stage_kind[5])
      KIND_GATE, KIND_GAIN, KIND_PRESENCE: begin
        result = curve_negative ? 16'd32768 - curve : curve;
      end
      KIND_CANDIDATE: begin
        result = curve_negative ? -tanh_half : tanh_half;
      end
      default: begin
        result = curve;
      end
    endcase
  end

  // Output beat
  // Gains fill the beat four at a time in band order. The presence beat
  // takes the whole word. Each gain of a beat leaves no lower than the
  // frame's floor. The clamp follows the beat register, where the path to the
  // output FIFO has time for it, and the presence beat (out_last) passes it.
  logic presence;

  assign presence = stage_valid[5] & (stage_kind[5] == KIND_PRESENCE);

  for (genvar lane = 0; lane < 4; lane++) begin : beat
    logic        lane_clk;
    logic        lane_load;
    logic [15:0] lane_data;

    assign lane_load = presence | (stage_valid[5] & (stage_kind[5] == KIND_GAIN) & (stage_band[5] == 2'(lane)));

    tsvad_clock_gate lane_gate (
      .clk       (clk),
      .enable    ((lane_load & ~stall) | rst),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!presence || lane == 0) begin
        lane_data <= result;
      end else if (lane == 1) begin
        lane_data <= frame_number;
      end else begin
        lane_data <= 16'd0;
      end
    end

    logic [15:0] floored;

    tsvad_gain_clamp clamp (
      .gain    (lane_data),
      .floor   (frame_floor),
      .floored (floored)
    );

    assign out_data[16 * lane +: 16] = out_last ? lane_data : floored;
  end

endmodule
