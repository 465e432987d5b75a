// Fixed-point softmax over the 128 key slots
//
// Scores are written into a 128 x 17 store while the largest valid score is
// tracked. norm_start sweeps the store two slots a cycle, replaces each score
// by its base-2 exponent and sums the exponents, then the sum goes through the
// reciprocal table and one Newton step. A request with prob_first set scales
// e[j] by the reciprocal and writes p[j] back in place, so later requests read
// p[j] straight from the store. Every request is answered four cycles later.

module tsvad_softmax (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               scan_en,
  input  logic [127:0]       slot_valid,
  input  logic               score_valid,
  input  logic [6:0]         score_index,
  input  logic signed [15:0] score_value,
  input  logic               norm_start,
  output logic               norm_done,
  input  logic               prob_request,
  input  logic [6:0]         prob_index,
  input  logic               prob_first,
  output logic               prob_valid,
  output logic [15:0]        prob_value
);

  // Score capture
  logic               score_clk;
  logic               score_write;
  logic [6:0]         score_slot;
  logic signed [15:0] score_data;
  logic               score_slot_valid;

  tsvad_clock_gate score_gate (
    .clk       (clk),
    .enable    (((score_valid | score_write) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_write <= score_valid & ~rst;
    score_slot <= score_index;
    score_data <= score_value;
    score_slot_valid <= slot_valid[score_index];
  end

  // Running maximum
  // The maximum returns to -32,768 once the sweep has used it, so the next
  // frame's writes start from the bottom without a separate valid flag.
  logic               max_clk;
  logic               max_load;
  logic               max_clear;
  logic signed [15:0] score_max;

  assign max_load = score_write & score_slot_valid & (score_data > score_max);

  tsvad_clock_gate max_gate (
    .clk       (clk),
    .enable    (((max_load | max_clear) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (max_clk)
  );

  always_ff @(posedge max_clk) begin
    score_max <= (rst | max_clear) ? 16'sh8000 : score_data;
  end

  // Sweep and reciprocal control
  logic       control_clk;
  logic       control_active;
  logic       sweep_run;
  logic [5:0] sweep_pair;
  logic [5:0] exponent_pair;
  logic       read_sweep;
  logic       read_last;
  logic       distance_valid;
  logic       distance_last;
  logic       exponent_valid;
  logic       exponent_last;
  logic       pair_valid;
  logic       pair_last;
  logic       sum_ready;
  logic       seed_valid;
  logic       mantissa_valid;
  logic       estimate_valid;
  logic       check_valid;
  logic       factor_valid;
  logic       correction_valid;
  logic       final_valid;

  assign control_active = norm_start | sweep_run | read_sweep | distance_valid | exponent_valid
                        | pair_valid | sum_ready | seed_valid | mantissa_valid | estimate_valid
                        | check_valid | factor_valid | correction_valid | final_valid;

  tsvad_clock_gate control_gate (
    .clk       (clk),
    .enable    ((control_active & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    sweep_run <= ~rst & (norm_start | (sweep_run & (sweep_pair != 6'd63)));
    sweep_pair <= norm_start ? 6'd0 : sweep_pair + 6'(sweep_run);
    exponent_pair <= norm_start ? 6'd0 : exponent_pair + 6'(exponent_valid);
    read_sweep <= sweep_run & ~rst;
    read_last <= sweep_pair == 6'd63;
    distance_valid <= read_sweep & ~rst;
    distance_last <= read_last;
    exponent_valid <= distance_valid & ~rst;
    exponent_last <= distance_last;
    pair_valid <= exponent_valid & ~rst;
    pair_last <= exponent_last;
    sum_ready <= pair_valid & pair_last & ~rst;
    seed_valid <= sum_ready & ~rst;
    mantissa_valid <= seed_valid & ~rst;
    estimate_valid <= mantissa_valid & ~rst;
    check_valid <= estimate_valid & ~rst;
    factor_valid <= check_valid & ~rst;
    correction_valid <= factor_valid & ~rst;
    final_valid <= correction_valid & ~rst;
    norm_done <= ~rst & ~norm_start & (norm_done | final_valid);
  end

  assign max_clear = read_sweep & read_last;

  // Slot store
  // Each slot holds its score, then its exponent, then its probability. The
  // two banks of even and odd slots let the sweep read and write a pair a
  // cycle. Reads are an AND-OR over a one-hot pair select, which maps to far
  // fewer cells than a mux tree. The slots are kept inverted because the
  // library flip-flops have only an inverted output, which saves an inverter
  // on every bit.
  logic [127:0] store_write;
  logic [16:0]  store_even_data;
  logic [16:0]  store_odd_data;
  logic         write_enable;
  logic         write_pair;
  logic [6:0]   write_slot;
  logic [5:0]   read_pair;
  logic [63:0]  read_select;
  logic [63:0]  even_column [17];
  logic [63:0]  odd_column [17];

  assign read_pair = sweep_run ? sweep_pair : prob_index[6:1];
  assign read_select = 64'd1 << read_pair;

  for (genvar slot = 0; slot < 128; slot++) begin : store
    logic        slot_clk;
    logic [16:0] value_inverted;
    logic [16:0] value;

    assign store_write[slot] = write_enable & (write_slot[6:1] == 6'(slot / 2))
                             & (write_pair | (write_slot[0] == 1'(slot % 2)));

    tsvad_clock_gate slot_gate (
      .clk       (clk),
      .enable    ((store_write[slot] & ~stall) | rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_inverted <= ~((slot % 2 == 1) ? store_odd_data : store_even_data);
    end

    assign value = ~value_inverted;

    for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : column
      if (slot % 2 == 1) begin : odd
        assign odd_column[bit_index][slot / 2] = value[bit_index] & read_select[slot / 2];
      end else begin : even
        assign even_column[bit_index][slot / 2] = value[bit_index] & read_select[slot / 2];
      end
    end
  end

  // Store read
  // The sweep and the probability requests share one read of a slot pair. A
  // request takes its slot in read_even. The registers are loaded together
  // with the multiplier operands further down.
  logic        read_clk;
  logic [16:0] read_even;
  logic [15:0] read_odd;
  logic [1:0]  read_slot_valid;
  logic [16:0] selected_even;
  logic [16:0] selected_odd;
  logic [63:0] valid_even;
  logic [63:0] valid_odd;

  for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : read_bit
    assign selected_even[bit_index] = |even_column[bit_index];
    assign selected_odd[bit_index] = |odd_column[bit_index];
  end

  for (genvar pair = 0; pair < 64; pair++) begin : valid_bank
    assign valid_even[pair] = slot_valid[2 * pair];
    assign valid_odd[pair] = slot_valid[2 * pair + 1];
  end

  // Distance to the maximum
  logic        distance_clk;
  logic [5:0]  distance_fraction [2];
  logic [4:0]  distance_shift [2];
  logic [1:0]  distance_zero;
  logic [16:0] distance [2];

  assign distance[0] = 17'(score_max) - 17'($signed(read_even[15:0]));
  assign distance[1] = 17'(score_max) - 17'($signed(read_odd));

  tsvad_clock_gate distance_gate (
    .clk       (clk),
    .enable    ((read_sweep & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (distance_clk)
  );

  // A valid slot lies at most 65,535 below the maximum. Its exponent is 0
  // once the distance reaches 17 octaves (1,088).
  always_ff @(posedge distance_clk) begin
    for (int half = 0; half < 2; half++) begin
      distance_fraction[half] <= distance[half][5:0];
      distance_shift[half] <= distance[half][10:6];
      distance_zero[half] <= ~read_slot_valid[half] | (distance[half][15:11] != 5'd0)
                           | (distance[half][10] & (distance[half][9:6] != 4'd0));
    end
  end

  // Exponents
  logic        exponent_clk;
  logic [16:0] exponent_mantissa [2];
  logic [16:0] exponent [2];

  for (genvar half = 0; half < 2; half++) begin : exponent_lookup
    tsvad_softmax_exp_table table_entry (
      .index (distance_fraction[half]),
      .value (exponent_mantissa[half])
    );
  end

  tsvad_clock_gate exponent_gate (
    .clk       (clk),
    .enable    ((distance_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    for (int half = 0; half < 2; half++) begin
      exponent[half] <= distance_zero[half] ? 17'd0 : exponent_mantissa[half] >> distance_shift[half];
    end
  end

  // Exponent sum
  // The two exponents of a pair are added a cycle ahead of the accumulator,
  // so the 24-bit add has two operands only.
  logic        pair_clk;
  logic        sum_clk;
  logic [17:0] pair_sum;
  logic [23:0] sum;

  tsvad_clock_gate pair_gate (
    .clk       (clk),
    .enable    ((exponent_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum <= 18'(exponent[0]) + 18'(exponent[1]);
  end

  tsvad_clock_gate sum_gate (
    .clk       (clk),
    .enable    (((norm_start | pair_valid) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= norm_start ? 24'd0 : sum + 24'(pair_sum);
  end

  // Normalised sum and reciprocal seed
  // lead is k - 16 for the leading one k of the sum (16 to 23). The seed is
  // looked up a cycle later from m in read_even.
  logic        lead_clk;
  logic [2:0]  lead_next;
  logic [15:0] mantissa_next;
  logic [15:0] seed;
  logic [2:0]  lead;

  always_comb begin
    lead_next = 3'd0;
    for (int position = 1; position < 8; position++) begin
      if (sum[16 + position]) begin
        lead_next = 3'(position);
      end
    end
  end

  assign mantissa_next = 16'(sum >> (4'(lead_next) + 4'd1));

  tsvad_softmax_rcp_table seed_table (
    .index (read_even[14:9]),
    .value (seed)
  );

  tsvad_clock_gate lead_gate (
    .clk       (clk),
    .enable    ((sum_ready & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    lead <= lead_next;
  end

  // Probability request control
  logic       request_clk;
  logic       request_active;
  logic       request_valid;
  logic       request_first;
  logic [6:0] request_slot;
  logic       partial_valid;
  logic       partial_first;
  logic [6:0] partial_slot;
  logic       product_valid;
  logic       product_first;
  logic [6:0] product_slot;
  logic       writeback_valid;
  logic [6:0] writeback_slot;

  assign request_active = prob_request | request_valid | partial_valid | product_valid | prob_valid;

  tsvad_clock_gate request_gate (
    .clk       (clk),
    .enable    ((request_active & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_valid <= prob_request & ~rst;
    request_first <= prob_first;
    request_slot <= prob_index;
    partial_valid <= request_valid & ~rst;
    partial_first <= request_first;
    partial_slot <= request_slot;
    product_valid <= partial_valid & ~rst;
    product_first <= partial_first;
    product_slot <= partial_slot;
    prob_valid <= product_valid & ~rst;
    writeback_valid <= product_valid & product_first & ~rst;
    writeback_slot <= product_slot;
  end

  // Shared multiplier
  // The Newton step (m * r0, then r0 * (131072 - t)) and the scaling of e[j]
  // by r1 never overlap, so they share one multiplier. Its operands come
  // straight from flip-flops. read_even carries m and then 131072 - t between
  // the sweep and the first request, and reciprocal holds the seed r0 until
  // the Newton step replaces it by r1. The multiply takes two stages: the
  // first registers one partial product for each 4-bit digit of the second
  // operand, and the second adds them into product.
  logic        partial_clk;
  logic        product_clk;
  logic        reciprocal_clk;
  logic [20:0] partial [4];
  logic [32:0] partial_sum;
  logic [32:0] product;
  logic [15:0] reciprocal;
  logic [15:0] bypass_partial;
  logic [15:0] bypass_product;

  tsvad_clock_gate read_gate (
    .clk       (clk),
    .enable    (((sweep_run | prob_request | sum_ready | check_valid) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (sum_ready) begin
      read_even <= 17'(mantissa_next);
    end else if (check_valid) begin
      read_even <= 17'(18'd131072 - 18'(product[31:15]));
    end else if (prob_index[0] & ~sweep_run) begin
      read_even <= selected_odd;
    end else begin
      read_even <= selected_even;
    end
    read_odd <= selected_odd[15:0];
    read_slot_valid[0] <= |(valid_even & read_select);
    read_slot_valid[1] <= |(valid_odd & read_select);
  end

  tsvad_clock_gate partial_gate (
    .clk       (clk),
    .enable    (((request_valid | mantissa_valid | factor_valid) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  // A stored probability bypasses the multiplier, so neither multiplier
  // stage ends in a select.
  always_ff @(posedge partial_clk) begin
    for (int digit = 0; digit < 4; digit++) begin
      partial[digit] <= read_even * reciprocal[4 * digit +: 4];
    end
    bypass_partial <= read_even[15:0];
  end

  assign partial_sum = 33'(partial[0]) + {8'd0, partial[1], 4'd0} + {4'd0, partial[2], 8'd0}
                     + {partial[3], 12'd0};

  tsvad_clock_gate product_gate (
    .clk       (clk),
    .enable    (((partial_valid | estimate_valid | correction_valid) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= partial_sum;
    bypass_product <= bypass_partial;
  end

  // r0 * (131072 - t) stays below 2^32 for every sum from 65,536 to 2^23
  // (the largest r1 is 65,532), so the clamp at 65,535 never acts and bit 32
  // is dropped.
  tsvad_clock_gate reciprocal_gate (
    .clk       (clk),
    .enable    (((seed_valid | final_valid) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    reciprocal <= seed_valid ? seed : product[31:16];
  end

  // Rounding to Q0.16
  // p = (e * r1 + 2^(k-1)) >> k. With e at most 65,536 and r1 below 65,536
  // it stays below 65,536, so no clamp is needed.
  logic        value_clk;
  logic [33:0] rounded_sum;
  logic [15:0] probability;

  assign rounded_sum = 34'(product) + (34'd1 << (5'd15 + 5'(lead)));
  assign probability = 16'(rounded_sum >> (5'd16 + 5'(lead)));

  tsvad_clock_gate value_gate (
    .clk       (clk),
    .enable    ((product_valid & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    prob_value <= product_first ? probability : bypass_product;
  end

  // Store write select
  // Only one writer is active in a cycle: score writes before norm_start,
  // exponent pairs during the sweep, probabilities after norm_done. A
  // probability is written back in the cycle after its prob_valid, so a
  // request with prob_first clear must come at least five cycles after the
  // first request of the same slot.
  always_comb begin
    write_enable = writeback_valid;
    write_pair = 1'b0;
    write_slot = writeback_slot;
    store_even_data = {1'b0, prob_value};
    store_odd_data = {1'b0, prob_value};
    if (score_write) begin
      write_enable = 1'b1;
      write_slot = score_slot;
      store_even_data = 17'(score_data);
      store_odd_data = 17'(score_data);
    end
    if (exponent_valid) begin
      write_enable = 1'b1;
      write_pair = 1'b1;
      write_slot = {exponent_pair, 1'b0};
      store_even_data = exponent[0];
      store_odd_data = exponent[1];
    end
  end

endmodule
