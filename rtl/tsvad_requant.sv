// Shared requantizer
//
// An INT32 value from the holding chain or the tree root is scaled by its
// step's 16-bit scale, rounded half away from zero at the step's shift and
// saturated to INT8 or INT16. The magnitude is taken first, so the multiply,
// the rounding and the shift work on unsigned numbers and the sign comes back
// at the end. A value taken in cycle n leaves with its step and index in
// cycle n + 5.

module tsvad_requant (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        take,
  input  logic        take_root,
  input  logic [3:0]  take_step,
  input  logic [6:0]  take_index,
  input  logic [20:0] take_scale,
  input  logic [31:0] hold_value,
  input  logic [31:0] root_value,
  output logic        result_valid,
  output logic [3:0]  result_step,
  output logic [6:0]  result_index,
  output logic [15:0] result_value
);

  // Valid and tags
  logic       tag_clk;
  logic [4:0] valid;
  logic [3:0] step [5];
  logic [6:0] index [5];

  tsvad_clock_gate tag_gate (
    .clk       (clk),
    .enable    ((((valid != 5'd0) | take) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    valid <= {valid[3:0], take} & {5{~rst}};
    step[0] <= take_step;
    index[0] <= take_index;
    for (int stage = 1; stage < 5; stage++) begin
      step[stage] <= step[stage - 1];
      index[stage] <= index[stage - 1];
    end
  end

  // Stage 0: magnitude
  logic        magnitude_clk;
  logic [31:0] value;
  logic [31:0] magnitude;
  logic        magnitude_negative;
  logic        magnitude_narrow;
  logic [15:0] scale;
  logic [4:0]  magnitude_shift;

  assign value = take_root ? root_value : hold_value;

  tsvad_clock_gate magnitude_gate (
    .clk       (clk),
    .enable    ((take & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude <= value[31] ? 32'd0 - value : value;
    magnitude_negative <= value[31];
    magnitude_narrow <= (take_step <= 4'd2) | (take_step == 4'd4);
    scale <= take_scale[15:0];
    magnitude_shift <= take_scale[20:16];
  end

  // Stage 1: scaled magnitude in carry-save form
  // The scale is recoded into nine radix-4 Booth digits. The nine partial
  // products, their negation carries and the rounding constant are reduced
  // to a sum and a carry word in five carry-save levels.
  logic        product_clk;
  logic [18:0] scale_bits;
  logic [47:0] row [11];
  logic [47:0] level [10];
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic        product_negative;
  logic        product_narrow;
  logic [4:0]  product_shift;

  function automatic logic [47:0] carry_save_sum(input logic [47:0] x, input logic [47:0] y,
                                                 input logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] carry_save_carry(input logic [47:0] x, input logic [47:0] y,
                                                   input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  assign scale_bits = {2'b00, scale, 1'b0};

  always_comb begin
    logic        negative;
    logic        one;
    logic        two;
    logic [32:0] multiple;
    row[9] = 48'd0;
    for (int digit = 0; digit < 9; digit++) begin
      negative = scale_bits[2 * digit + 2] & ~(scale_bits[2 * digit + 1] & scale_bits[2 * digit]);
      one = scale_bits[2 * digit + 1] ^ scale_bits[2 * digit];
      two = (scale_bits[2 * digit + 2] & ~scale_bits[2 * digit + 1] & ~scale_bits[2 * digit])
          | (~scale_bits[2 * digit + 2] & scale_bits[2 * digit + 1] & scale_bits[2 * digit]);
      multiple = (two ? {magnitude, 1'b0} : 33'd0) | (one ? {1'b0, magnitude} : 33'd0);
      row[digit] = (negative ? ~48'(multiple) : 48'(multiple)) << (2 * digit);
      row[9][2 * digit] = negative;
    end
    row[10] = (magnitude_shift == 5'd0) ? 48'd0 : 48'd1 << (magnitude_shift - 5'd1);
    level[0] = carry_save_sum(row[0], row[1], row[2]);
    level[1] = carry_save_carry(row[0], row[1], row[2]);
    level[2] = carry_save_sum(row[3], row[4], row[5]);
    level[3] = carry_save_carry(row[3], row[4], row[5]);
    level[4] = carry_save_sum(row[6], row[7], row[8]);
    level[5] = carry_save_carry(row[6], row[7], row[8]);
    level[6] = carry_save_sum(level[0], level[1], level[2]);
    level[7] = carry_save_carry(level[0], level[1], level[2]);
    level[8] = carry_save_sum(level[3], level[4], level[5]);
    level[9] = carry_save_carry(level[3], level[4], level[5]);
    level[0] = carry_save_sum(level[6], level[7], level[8]);
    level[1] = carry_save_carry(level[6], level[7], level[8]);
    level[2] = carry_save_sum(level[9], row[9], row[10]);
    level[3] = carry_save_carry(level[9], row[9], row[10]);
    level[4] = carry_save_sum(level[0], level[1], level[2]);
    level[5] = carry_save_carry(level[0], level[1], level[2]);
    level[6] = carry_save_sum(level[4], level[5], level[3]);
    level[7] = carry_save_carry(level[4], level[5], level[3]);
  end

  tsvad_clock_gate product_gate (
    .clk       (clk),
    .enable    ((valid[0] & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= level[6];
    product_carry <= level[7];
    product_negative <= magnitude_negative;
    product_narrow <= magnitude_narrow;
    product_shift <= magnitude_shift;
  end

  // Stage 2: rounded magnitude
  logic        rounded_clk;
  logic [47:0] rounded;
  logic        rounded_negative;
  logic        rounded_narrow;
  logic [4:0]  rounded_shift;

  tsvad_clock_gate rounded_gate (
    .clk       (clk),
    .enable    ((valid[1] & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded <= product_sum + product_carry;
    rounded_negative <= product_negative;
    rounded_narrow <= product_narrow;
    rounded_shift <= product_shift;
  end

  // Stage 3: shift
  logic        shifted_clk;
  logic [47:0] shifted_full;
  logic [16:0] shifted;
  logic        overflow;
  logic        shifted_negative;
  logic        shifted_narrow;

  assign shifted_full = rounded >> rounded_shift;

  tsvad_clock_gate shifted_gate (
    .clk       (clk),
    .enable    ((valid[2] & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted <= shifted_full[16:0];
    overflow <= shifted_full[47:17] != 31'd0;
    shifted_negative <= rounded_negative;
    shifted_narrow <= rounded_narrow;
  end

  // Stage 4: saturation and sign
  logic        result_clk;
  logic [16:0] limit;
  logic [16:0] clamped;

  always_comb begin
    if (shifted_narrow) begin
      limit = shifted_negative ? 17'd128 : 17'd127;
    end else begin
      limit = shifted_negative ? 17'd32768 : 17'd32767;
    end
    clamped = (overflow | (shifted > limit)) ? limit : shifted;
  end

  tsvad_clock_gate result_gate (
    .clk       (clk),
    .enable    ((valid[3] & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_value <= shifted_negative ? 16'(17'd0 - clamped) : clamped[15:0];
  end

  assign result_valid = valid[4];
  assign result_step = step[4];
  assign result_index = index[4];

endmodule
