// One MAC lane
//
// The lane multiplies a 17-bit signed operand (the broadcast, or its own
// query or state element) by an 8-bit signed byte from memory and adds the
// product into a 32-bit accumulator in one cycle. At the end of a pass the
// final sum goes into the holding register and the accumulator is cleared,
// so the next pass starts at once while the holding chain drains towards
// lane 0. The query register holds q[l] and q[l + 32], or h'[l] for the
// presence, and is loaded through the same kind of chain.

module tsvad_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               scan_en,
  input  logic               pipe_enable,
  input  logic               acc_enable,
  input  logic               hold_clk,
  input  logic               query_low_clk,
  input  logic               query_high_clk,
  input  logic [1:0]         operand_select,
  input  logic signed [16:0] broadcast,
  input  logic [7:0]         weight,
  input  logic [31:0]        bias,
  input  logic               bias_load,
  input  logic               hold_load,
  input  logic [31:0]        hold_in,
  output logic [31:0]        hold_out,
  input  logic [15:0]        query_in,
  output logic [15:0]        query_out,
  output logic signed [24:0] product
);

  localparam logic [1:0] SELECT_BROADCAST = 2'd0;
  localparam logic [1:0] SELECT_QUERY_LOW = 2'd1;
  localparam logic [1:0] SELECT_QUERY_HIGH = 2'd2;

  logic               pipe_clk;
  logic               acc_clk;
  logic signed [16:0] operand_next;
  logic signed [16:0] operand_a;
  logic [3:0]         booth_negative;
  logic [3:0]         booth_one;
  logic [3:0]         booth_two;
  logic [31:0]        accumulator;
  logic [31:0]        holding;
  logic [7:0]         query_low;
  logic [7:0]         query_high;
  logic [31:0]        sum;

  tsvad_clock_gate pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  tsvad_clock_gate acc_gate (
    .clk       (clk),
    .enable    (acc_enable),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  // Operands
  // The weight byte is registered as four radix-4 Booth digits, each a sign
  // and a choice of one or two times the operand.
  logic [8:0] weight_bits;

  assign weight_bits = {weight, 1'b0};

  always_comb begin
    case (operand_select)
      SELECT_BROADCAST: operand_next = broadcast;
      SELECT_QUERY_LOW: operand_next = 17'($signed(query_low));
      SELECT_QUERY_HIGH: operand_next = 17'($signed(query_high));
      default: operand_next = 17'($signed({query_high, query_low}));
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    operand_a <= operand_next;
    for (int digit = 0; digit < 4; digit++) begin
      booth_negative[digit] <= weight_bits[2 * digit + 2] & ~(weight_bits[2 * digit + 1] & weight_bits[2 * digit]);
      booth_one[digit] <= weight_bits[2 * digit + 1] ^ weight_bits[2 * digit];
      booth_two[digit] <= (weight_bits[2 * digit + 2] & ~weight_bits[2 * digit + 1] & ~weight_bits[2 * digit])
                        | (~weight_bits[2 * digit + 2] & weight_bits[2 * digit + 1] & weight_bits[2 * digit]);
    end
  end

  // Product
  // Four partial products and their negation carries are added in carry-save
  // form, then in one carry-propagate add.
  logic [24:0] row [5];
  logic [24:0] first_sum;
  logic [24:0] first_carry;
  logic [24:0] second_sum;
  logic [24:0] second_carry;
  logic [24:0] third_sum;
  logic [24:0] third_carry;

  function automatic logic [24:0] carry_save_sum(input logic [24:0] x, input logic [24:0] y,
                                                  input logic [24:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [24:0] carry_save_carry(input logic [24:0] x, input logic [24:0] y,
                                                    input logic [24:0] z);
    logic [24:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[23:0], 1'b0};
  endfunction

  always_comb begin
    logic [17:0] magnitude;
    logic [24:0] partial;
    row[4] = 25'd0;
    for (int digit = 0; digit < 4; digit++) begin
      magnitude = (booth_two[digit] ? {operand_a, 1'b0} : 18'd0)
                | (booth_one[digit] ? 18'($signed(operand_a)) : 18'd0);
      partial = 25'($signed(magnitude ^ {18{booth_negative[digit]}}));
      row[digit] = partial << (2 * digit);
      row[4][2 * digit] = booth_negative[digit];
    end
    first_sum = carry_save_sum(row[0], row[1], row[2]);
    first_carry = carry_save_carry(row[0], row[1], row[2]);
    second_sum = carry_save_sum(first_sum, first_carry, row[3]);
    second_carry = carry_save_carry(first_sum, first_carry, row[3]);
    third_sum = carry_save_sum(second_sum, second_carry, row[4]);
    third_carry = carry_save_carry(second_sum, second_carry, row[4]);
  end

  always_ff @(posedge pipe_clk) begin
    product <= third_sum + third_carry;
  end

  // Accumulate
  // The last product of a pass goes into the holding register and clears the
  // accumulator, which the next pass either adds into or loads with a bias.
  assign sum = accumulator + 32'(product);

  always_ff @(posedge acc_clk) begin
    if (bias_load) begin
      accumulator <= bias;
    end else if (hold_load || rst) begin
      accumulator <= 32'd0;
    end else begin
      accumulator <= sum;
    end
  end

  // Holding register
  always_ff @(posedge hold_clk) begin
    holding <= hold_load ? sum : hold_in;
  end

  assign hold_out = holding;

  // Query chain
  always_ff @(posedge query_low_clk) begin
    query_low <= query_in[7:0];
  end

  always_ff @(posedge query_high_clk) begin
    query_high <= query_in[15:8];
  end

  assign query_out = {query_high, query_low};

  // Stall checks
  // A stalled lane keeps every register at the next edge. The copies below
  // only feed the checks, so synthesis removes them, and the checks are
  // plain expressions so that every simulator of the project can read them.
  logic               stalled;
  logic signed [16:0] operand_a_before;
  logic [3:0]         booth_negative_before;
  logic [3:0]         booth_one_before;
  logic [3:0]         booth_two_before;
  logic signed [24:0] product_before;
  logic [31:0]        accumulator_before;
  logic [31:0]        holding_before;
  logic [7:0]         query_low_before;
  logic [7:0]         query_high_before;

  always_ff @(posedge clk) begin
    stalled <= stall & ~rst;
    operand_a_before <= operand_a;
    booth_negative_before <= booth_negative;
    booth_one_before <= booth_one;
    booth_two_before <= booth_two;
    product_before <= product;
    accumulator_before <= accumulator;
    holding_before <= holding;
    query_low_before <= query_low;
    query_high_before <= query_high;
  end

  assert property (@(posedge clk) !stalled || (operand_a == operand_a_before));
  assert property (@(posedge clk) !stalled || (booth_negative == booth_negative_before));
  assert property (@(posedge clk) !stalled || (booth_one == booth_one_before));
  assert property (@(posedge clk) !stalled || (booth_two == booth_two_before));
  assert property (@(posedge clk) !stalled || (product == product_before));
  assert property (@(posedge clk) !stalled || (accumulator == accumulator_before));
  assert property (@(posedge clk) !stalled || (holding == holding_before));
  assert property (@(posedge clk) !stalled || (query_low == query_low_before));
  assert property (@(posedge clk) !stalled || (query_high == query_high_before));

endmodule
