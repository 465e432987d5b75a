// Sum of the lane products across the lanes
//
// Each group reduces its eight products to a registered carry-save pair and
// adds the pair in the next cycle, the centre adds the group sums, and the
// root register accumulates the centre sums. A score is two root cycles (its
// two half words); the presence is its bias, taken from the read word into a
// register beside the root and loaded a cycle later, plus one centre sum.

module tsvad_adder_tree #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [LANES/8-1:0]   stall_group,
  input  logic [25*LANES-1:0]  products,
  input  logic                 tree_enable,
  input  logic                 root_enable,
  input  logic [1:0]           root_base,
  input  logic                 root_add,
  input  logic [31:0]          read_word,
  output logic [31:0]          root_sum
);

  localparam int GROUPS = LANES / 8;

  localparam logic [1:0] BASE_ZERO = 2'd0;
  localparam logic [1:0] BASE_ROOT = 2'd1;
  localparam logic [1:0] BASE_READ = 2'd2;

  // Scores and presence products fit 23 bits, so the sums need 26 bits in a
  // group and 28 bits in the centre.
  localparam int TERM_WIDTH = 23;
  localparam int GROUP_WIDTH = 26;
  localparam int CENTRE_WIDTH = 28;

  function automatic logic [31:0] carry_save_sum(input logic [31:0] x, input logic [31:0] y,
                                                 input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] carry_save_carry(input logic [31:0] x, input logic [31:0] y,
                                                   input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [GROUP_WIDTH-1:0] group_sum [GROUPS];
  logic [GROUPS-1:0]      group_valid;

  // Group sums
  for (genvar group = 0; group < GROUPS; group++) begin : groups
    logic                   control_enable;
    logic                   pair_enable;
    logic                   control_clk;
    logic                   pair_clk;
    logic                   sum_clk;
    logic [31:0]            term [8];
    logic [31:0]            level [12];
    logic [31:0]            pair_sum;
    logic [31:0]            pair_carry;
    logic [GROUP_WIDTH-1:0] sum;

    tsvad_clock_gate control_gate (
      .clk       (clk),
      .enable    (~stall_group[group] | rst),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    (* keep *)
    always_ff @(posedge control_clk) begin
      control_enable <= tree_enable & ~rst;
      pair_enable <= control_enable & ~rst;
    end

    // Eight terms to two in four carry-save levels
    always_comb begin
      for (int member = 0; member < 8; member++) begin
        term[member] = 32'($signed(products[25 * (8 * group + member) +: TERM_WIDTH]));
      end
      level[0] = carry_save_sum(term[0], term[1], term[2]);
      level[1] = carry_save_carry(term[0], term[1], term[2]);
      level[2] = carry_save_sum(term[3], term[4], term[5]);
      level[3] = carry_save_carry(term[3], term[4], term[5]);
      level[4] = carry_save_sum(level[0], level[1], level[2]);
      level[5] = carry_save_carry(level[0], level[1], level[2]);
      level[6] = carry_save_sum(level[3], term[6], term[7]);
      level[7] = carry_save_carry(level[3], term[6], term[7]);
      level[8] = carry_save_sum(level[4], level[5], level[6]);
      level[9] = carry_save_carry(level[4], level[5], level[6]);
      level[10] = carry_save_sum(level[8], level[9], level[7]);
      level[11] = carry_save_carry(level[8], level[9], level[7]);
    end

    tsvad_clock_gate pair_gate (
      .clk       (clk),
      .enable    ((control_enable & ~stall_group[group]) | rst),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_sum <= level[10];
      pair_carry <= level[11];
    end

    tsvad_clock_gate sum_gate (
      .clk       (clk),
      .enable    ((pair_enable & ~stall_group[group]) | rst),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum <= GROUP_WIDTH'(pair_sum + pair_carry);
    end

    assign group_sum[group] = sum;
    assign group_valid[group] = pair_enable;
  end

  // Centre and root controls
  // The centre and the root take the first group's stall copy.
  logic       stall;
  logic       control_clk;
  logic       centre_enable;
  logic       root_load;
  logic [1:0] root_select;
  logic       root_centre;
  logic       bias_capture;
  logic       bias_ready;

  assign stall = stall_group[0];

  tsvad_clock_gate control_gate (
    .clk       (clk),
    .enable    (~stall | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    centre_enable <= group_valid[0] & ~rst;
    root_load <= root_enable & ~rst;
    root_select <= root_base;
    root_centre <= root_add;
    bias_ready <= bias_capture & ~rst;
  end

  // Centre
  logic                    centre_clk;
  logic [31:0]             centre_term [4];
  logic [31:0]             centre_level [4];
  logic [CENTRE_WIDTH-1:0] centre;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      centre_term[group] = (group < GROUPS) ? 32'($signed(group_sum[group % GROUPS])) : 32'd0;
    end
    centre_level[0] = carry_save_sum(centre_term[0], centre_term[1], centre_term[2]);
    centre_level[1] = carry_save_carry(centre_term[0], centre_term[1], centre_term[2]);
    centre_level[2] = carry_save_sum(centre_level[0], centre_level[1], centre_term[3]);
    centre_level[3] = carry_save_carry(centre_level[0], centre_level[1], centre_term[3]);
  end

  tsvad_clock_gate centre_gate (
    .clk       (clk),
    .enable    ((centre_enable & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre <= CENTRE_WIDTH'(centre_level[2] + centre_level[3]);
  end

  // Bias word
  // The read word comes a long way from the memories, so it is registered
  // here first and the root loads it in the following cycle. No centre sum
  // reaches the root in that cycle.
  logic        bias_clk;
  logic [31:0] bias_word;

  assign bias_capture = root_load & (root_select == BASE_READ);

  tsvad_clock_gate bias_gate (
    .clk       (clk),
    .enable    ((bias_capture & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias_word <= read_word;
  end

  // Root
  logic        root_clk;
  logic [31:0] root_start;

  assign root_start = (root_select == BASE_ROOT) ? root_sum : 32'd0;

  tsvad_clock_gate root_gate (
    .clk       (clk),
    .enable    ((((root_load & ~bias_capture) | bias_ready) & ~stall) | rst),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (bias_ready) begin
      root_sum <= bias_word;
    end else begin
      root_sum <= root_start + (root_centre ? 32'($signed(centre)) : 32'd0);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && !stall) begin
      assert (!(bias_ready && root_load))
        else $error("tsvad_adder_tree: a root add met the bias load");
    end
  end

endmodule
