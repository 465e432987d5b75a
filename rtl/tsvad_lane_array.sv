// MAC lanes in groups of eight
//
// Every group registers its own copy of the lane controls from the sequencer
// and forms the clock-gate enables of its lanes from that copy and its own
// stall copy. The holding registers and the query registers of all lanes
// form two chains towards lane 0: the holding chain drains finished sums into
// the requantizer, and the query chain takes q from the requantizer or h'
// from the broadcast.

module tsvad_lane_array #(
  parameter int LANES = 32
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [LANES/8-1:0]        stall_group,
  // per-group broadcast copies and memory read data
  input  logic [17*(LANES/8)-1:0]   broadcast,
  input  logic [255:0]              read_data,
  // lane controls, one cycle ahead of their use
  input  logic                      lane_pipe,
  input  logic [1:0]                lane_operand,
  input  logic                      lane_accumulate,
  input  logic                      lane_last,
  input  logic [LANES/8-1:0]        lane_bias,
  input  logic                      lane_drain,
  input  logic                      lane_chain,
  // query results from the requantizer
  input  logic                      result_valid,
  input  logic [3:0]                result_step,
  input  logic [6:0]                result_index,
  input  logic [7:0]                result_value,
  // outputs
  output logic [25*LANES-1:0]       products,
  output logic [31:0]               hold_head
);

  localparam int GROUPS = LANES / 8;

  logic [31:0]       hold_chain [LANES + 1];
  logic [15:0]       query_chain [LANES + 1];
  logic              query_result;
  logic [GROUPS-1:0] chain_select;

  assign query_result = result_valid & (result_step == 4'd0);
  assign hold_chain[LANES] = 32'd0;
  assign hold_head = hold_chain[0];

  for (genvar group = 0; group < GROUPS; group++) begin : groups
    // Group controls
    logic       control_pipe;
    logic [1:0] control_operand;
    logic       control_accumulate;
    logic       control_last;
    logic       control_bias;
    logic       control_drain;
    logic       control_chain;
    logic       control_clk;
    logic       stall;
    logic       pipe_enable;
    logic       acc_enable;
    logic       hold_clk;
    logic       query_low_clk;
    logic       query_high_clk;

    assign stall = stall_group[group];
    assign chain_select[group] = control_chain;

    tsvad_clock_gate control_gate (
      .clk       (clk),
      .enable    (~stall | rst),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (rst) begin
        control_pipe <= 1'b0;
        control_operand <= 2'd0;
        control_accumulate <= 1'b0;
        control_last <= 1'b0;
        control_bias <= 1'b0;
        control_drain <= 1'b0;
        control_chain <= 1'b0;
      end else begin
        control_pipe <= lane_pipe;
        control_operand <= lane_operand;
        control_accumulate <= lane_accumulate;
        control_last <= lane_last;
        control_bias <= lane_bias[group];
        control_drain <= lane_drain;
        control_chain <= lane_chain;
      end
    end

    // Gate enables
    assign pipe_enable = (control_pipe & ~stall) | rst;
    assign acc_enable = ((control_accumulate | control_bias) & ~stall) | rst;

    tsvad_clock_gate hold_gate (
      .clk       (clk),
      .enable    (((control_last | control_drain) & ~stall) | rst),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    tsvad_clock_gate query_low_gate (
      .clk       (clk),
      .enable    (((control_chain | (query_result & ~result_index[5])) & ~stall) | rst),
      .scan_en   (scan_en),
      .gated_clk (query_low_clk)
    );

    tsvad_clock_gate query_high_gate (
      .clk       (clk),
      .enable    (((control_chain | (query_result & result_index[5])) & ~stall) | rst),
      .scan_en   (scan_en),
      .gated_clk (query_high_clk)
    );

    // Lanes
    for (genvar member = 0; member < 8; member++) begin : lanes
      localparam int LANE = 8 * group + member;

      tsvad_lane lane (
        .clk            (clk),
        .rst            (rst),
        .stall          (stall),
        .scan_en        (scan_en),
        .pipe_enable    (pipe_enable),
        .acc_enable     (acc_enable),
        .hold_clk       (hold_clk),
        .query_low_clk  (query_low_clk),
        .query_high_clk (query_high_clk),
        .operand_select (control_operand),
        .broadcast      (broadcast[17 * group +: 17]),
        .weight         (read_data[8 * LANE +: 8]),
        .bias           (read_data[32 * member +: 32]),
        .bias_load      (control_bias),
        .hold_load      (control_last),
        .hold_in        (hold_chain[LANE + 1]),
        .hold_out       (hold_chain[LANE]),
        .query_in       (query_chain[LANE + 1]),
        .query_out      (query_chain[LANE]),
        .product        (products[25 * LANE +: 25])
      );
    end
  end

  // Query chain input
  // The chain takes h' from the last group's broadcast copy during the first
  // gain pass, and q from the requantizer otherwise.
  assign query_chain[LANES] = chain_select[GROUPS - 1]
                            ? broadcast[17 * (GROUPS - 1) +: 16]
                            : {result_value, result_value};

endmodule
