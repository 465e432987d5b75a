// Challis-TSVAD: target-speaker voice activity and gain engine
//
// Frames enter through the input FIFO, the sequencer runs the projection,
// attention, context and GRU passes on the lanes, and the GRU unit pushes
// the gains and presence into the output FIFO. The control registers run on
// cfg_clk, which is core_clk through a clock gate, and reach the memories
// through the window.

module challis_tsvad (
  input  logic        core_clk,
  input  logic        cfg_clk_en,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = 32;
  localparam int GROUPS = LANES / 8;

  // Clocks and resets
  // rst_n is captured by parallel registers, one for each region of the
  // block, so no capture register drives the whole reset tree. All of them
  // see the pin at the same edge.
  logic cfg_clk;
  logic rst;
  logic rst_lanes;
  logic rst_softmax;
  logic rst_gru;
  logic rst_input;
  logic rst_output;
  logic rst_control;
  logic cfg_rst;

  tsvad_clock_gate cfg_clock_gate (
    .clk       (core_clk),
    .enable    (cfg_clk_en),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst <= ~rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst_lanes <= ~rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst_softmax <= ~rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst_gru <= ~rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst_input <= ~rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst_output <= ~rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst_control <= ~rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= ~cfg_rst_n;
  end

  // Scan chains are stitched at layout.
  assign scan_out = 8'b0;

  // Control registers
  logic         enable;
  logic [272:0] scales;
  logic [14:0]  gain_floor;
  logic [31:0]  enroll_valid;
  logic         engine_busy;
  logic         engine_idle;
  logic [6:0]   ring_fill;
  logic [15:0]  frames_done;
  logic         frame_done_pulse;
  logic         win_req;
  logic         win_write;
  logic [3:0]   win_mem;
  logic [7:0]   win_row;
  logic [127:0] win_wdata;
  logic         win_ack;
  logic [127:0] win_rdata;

  // Streams
  logic        frame_ready;
  logic        pop;
  logic [63:0] head_data;
  logic        drop_pulse;
  logic [15:0] drop_count;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        almost_full;

  // Stall copies
  logic [GROUPS-1:0] stall_group;
  logic [4:0]        stall_pair;
  logic              stall_softmax;
  logic              stall_gru;
  logic              stall_core;

  // Engine controls
  logic [4:0]   read_pair;
  logic [7:0]   read_address;
  logic [255:0] read_data;
  logic [6:0]   frame_slot;
  logic         x_load;
  logic         operand_use;
  logic [1:0]   operand_source;
  logic         lane_pipe;
  logic [1:0]   lane_operand;
  logic         lane_accumulate;
  logic         lane_last;
  logic [GROUPS-1:0] lane_bias;
  logic         lane_drain;
  logic         lane_chain;
  logic         tree_enable;
  logic         root_enable;
  logic [1:0]   root_base;
  logic         root_add;
  logic         requant_take;
  logic         requant_root;
  logic [3:0]   requant_step;
  logic [6:0]   requant_index;
  logic [20:0]  requant_scale;

  // Datapath
  logic [17*GROUPS-1:0] broadcast;
  logic [25*LANES-1:0]  products;
  logic [31:0]          hold_head;
  logic [31:0]          root_sum;
  logic                 result_valid;
  logic [3:0]           result_step;
  logic [6:0]           result_index;
  logic [15:0]          result_value;

  // Softmax and GRU
  logic [127:0] slot_valid;
  logic         norm_start;
  logic         norm_done;
  logic         prob_request;
  logic [6:0]   prob_index;
  logic         prob_first;
  logic         prob_valid;
  logic [15:0]  prob_value;
  logic         update_start;
  logic         update_done;
  logic [511:0] state;
  logic [15:0]  frame_number;
  logic [14:0]  frame_floor;
  logic         gru_valid;

  tsvad_csr csr (
    .cfg_clk          (cfg_clk),
    .core_clk         (core_clk),
    .cfg_rst          (cfg_rst),
    .core_rst         (rst_control),
    .scan_en          (scan_en),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .enable           (enable),
    .scales           (scales),
    .gain_floor       (gain_floor),
    .enroll_valid     (enroll_valid),
    .engine_busy      (engine_busy),
    .engine_idle      (engine_idle),
    .frame_ready      (frame_ready),
    .ring_fill        (ring_fill),
    .frames_done      (frames_done),
    .frames_dropped   (drop_count),
    .frame_done_pulse (frame_done_pulse),
    .frame_drop_pulse (drop_pulse),
    .win_req          (win_req),
    .win_write        (win_write),
    .win_mem          (win_mem),
    .win_row          (win_row),
    .win_wdata        (win_wdata),
    .win_ack          (win_ack),
    .win_rdata        (win_rdata)
  );

  tsvad_stream_in stream_in (
    .clk           (core_clk),
    .rst           (rst_input),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .frame_ready   (frame_ready),
    .pop           (pop),
    .head_data     (head_data),
    .drop_pulse    (drop_pulse),
    .drop_count    (drop_count)
  );

  // A stalled GRU holds its output valid, so the push is masked here.
  assign push = gru_valid & ~stall_gru;

  tsvad_stream_out stream_out (
    .clk           (core_clk),
    .rst           (rst_output),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .almost_full   (almost_full),
    .empty         (),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  tsvad_sequencer #(
    .LANES (LANES)
  ) sequencer (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .enable           (enable),
    .scales           (scales),
    .gain_floor       (gain_floor),
    .enroll_valid     (enroll_valid),
    .frame_ready      (frame_ready),
    .pop              (pop),
    .almost_full      (almost_full),
    .push             (push),
    .push_last        (push_last),
    .stall_group      (stall_group),
    .stall_pair       (stall_pair),
    .stall_softmax    (stall_softmax),
    .stall_gru        (stall_gru),
    .stall_core       (stall_core),
    .read_pair        (read_pair),
    .read_address     (read_address),
    .frame_slot       (frame_slot),
    .x_load           (x_load),
    .operand_use      (operand_use),
    .operand_source   (operand_source),
    .lane_pipe        (lane_pipe),
    .lane_operand     (lane_operand),
    .lane_accumulate  (lane_accumulate),
    .lane_last        (lane_last),
    .lane_bias        (lane_bias),
    .lane_drain       (lane_drain),
    .lane_chain       (lane_chain),
    .tree_enable      (tree_enable),
    .root_enable      (root_enable),
    .root_base        (root_base),
    .root_add         (root_add),
    .requant_take     (requant_take),
    .requant_root     (requant_root),
    .requant_step     (requant_step),
    .requant_index    (requant_index),
    .requant_scale    (requant_scale),
    .result_valid     (result_valid),
    .result_step      (result_step),
    .result_index     (result_index),
    .slot_valid       (slot_valid),
    .norm_start       (norm_start),
    .norm_done        (norm_done),
    .prob_request     (prob_request),
    .prob_index       (prob_index),
    .prob_first       (prob_first),
    .update_start     (update_start),
    .update_done      (update_done),
    .frame_number     (frame_number),
    .frame_floor      (frame_floor),
    .engine_busy      (engine_busy),
    .engine_idle      (engine_idle),
    .ring_fill        (ring_fill),
    .frames_done      (frames_done),
    .frame_done_pulse (frame_done_pulse)
  );

  tsvad_memory memory (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stall_pair   (stall_pair),
    .read_pair    (read_pair),
    .read_address (read_address),
    .read_data    (read_data),
    .result_valid (result_valid),
    .result_step  (result_step),
    .result_index (result_index),
    .result_value (result_value[7:0]),
    .frame_slot   (frame_slot),
    .engine_idle  (engine_idle),
    .win_req      (win_req),
    .win_write    (win_write),
    .win_mem      (win_mem),
    .win_row      (win_row),
    .win_wdata    (win_wdata),
    .win_ack      (win_ack),
    .win_rdata    (win_rdata)
  );

  tsvad_operand_file #(
    .LANES (LANES)
  ) operand_file (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stall          (stall_core),
    .stall_group    (stall_group),
    .head_data      (head_data),
    .x_load         (x_load),
    .operand_use    (operand_use),
    .operand_source (operand_source),
    .state          (state),
    .prob_valid     (prob_valid),
    .prob_value     (prob_value),
    .result_valid   (result_valid),
    .result_step    (result_step),
    .result_index   (result_index),
    .result_value   (result_value[7:0]),
    .broadcast      (broadcast)
  );

  tsvad_lane_array #(
    .LANES (LANES)
  ) lane_array (
    .clk             (core_clk),
    .rst             (rst_lanes),
    .scan_en         (scan_en),
    .stall_group     (stall_group),
    .broadcast       (broadcast),
    .read_data       (read_data),
    .lane_pipe       (lane_pipe),
    .lane_operand    (lane_operand),
    .lane_accumulate (lane_accumulate),
    .lane_last       (lane_last),
    .lane_bias       (lane_bias),
    .lane_drain      (lane_drain),
    .lane_chain      (lane_chain),
    .result_valid    (result_valid),
    .result_step     (result_step),
    .result_index    (result_index),
    .result_value    (result_value[7:0]),
    .products        (products),
    .hold_head       (hold_head)
  );

  tsvad_adder_tree #(
    .LANES (LANES)
  ) adder_tree (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stall_group (stall_group),
    .products    (products),
    .tree_enable (tree_enable),
    .root_enable (root_enable),
    .root_base   (root_base),
    .root_add    (root_add),
    .read_word   (read_data[31:0]),
    .root_sum    (root_sum)
  );

  tsvad_requant requant (
    .clk          (core_clk),
    .rst          (rst),
    .stall        (stall_core),
    .scan_en      (scan_en),
    .take         (requant_take),
    .take_root    (requant_root),
    .take_step    (requant_step),
    .take_index   (requant_index),
    .take_scale   (requant_scale),
    .hold_value   (hold_head),
    .root_value   (root_sum),
    .result_valid (result_valid),
    .result_step  (result_step),
    .result_index (result_index),
    .result_value (result_value)
  );

  tsvad_softmax softmax (
    .clk          (core_clk),
    .rst          (rst_softmax),
    .stall        (stall_softmax),
    .scan_en      (scan_en),
    .slot_valid   (slot_valid),
    .score_valid  (result_valid & (result_step == 4'd3)),
    .score_index  (result_index),
    .score_value  (result_value),
    .norm_start   (norm_start),
    .norm_done    (norm_done),
    .prob_request (prob_request),
    .prob_index   (prob_index),
    .prob_first   (prob_first),
    .prob_valid   (prob_valid),
    .prob_value   (prob_value)
  );

  tsvad_gru gru (
    .clk          (core_clk),
    .rst          (rst_gru),
    .stall        (stall_gru),
    .scan_en      (scan_en),
    .part_valid   (result_valid & (result_step >= 4'd5)),
    .part_step    (result_step),
    .part_index   (result_index[5:0]),
    .part_value   (result_value),
    .update_start (update_start),
    .update_done  (update_done),
    .state        (state),
    .frame_number (frame_number),
    .frame_floor  (frame_floor),
    .out_valid    (gru_valid),
    .out_data     (push_data),
    .out_last     (push_last)
  );

endmodule
