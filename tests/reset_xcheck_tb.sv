`timescale 1ns / 1ps

// Four-state reset check: both resets at their minimum lengths from an unknown start

module reset_xcheck_tb;

  localparam real PERIOD = 0.909;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;

  logic        core_clk;
  logic        cfg_clk_en;
  logic        rst_n;
  logic        cfg_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  logic        s_axis_tlast;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  wire         m_axis_tlast;
  logic [15:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic        s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready;
  wire         irq;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  challis_tsvad dut (
    .core_clk       (core_clk),
    .cfg_clk_en     (cfg_clk_en),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs, 21 bits
  wire [20:0] control = {
    s_axis_tready, m_axis_tvalid, m_axis_tlast,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
    s_axil_arready, s_axil_rvalid, s_axil_rresp,
    irq, scan_out
  };

  string control_names [21] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]", "s_axil_bresp[0]",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]", "s_axil_rresp[0]",
    "irq", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
    "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"
  };

  // Clock
  initial core_clk = 1'b0;
  always #(PERIOD / 2) core_clk = ~core_clk;

  // Inputs idle
  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // cfg_clk_en and both resets, driven just after each core_clk edge as
  // registers in the SoC would. cfg_clk rises at the core_clk edges that see
  // cfg_clk_en high, so those edges count the cfg_rst_n cycles.
  int core_edges;
  int cfg_edges;
  int core_reset_seen;
  int cfg_reset_seen;

  initial begin
    cfg_clk_en = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_edges = 0;
    cfg_edges = 0;
    core_reset_seen = 0;
    cfg_reset_seen = 0;
  end

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (!rst_n) begin
      core_reset_seen <= core_reset_seen + 1;
      if (core_reset_seen + 1 == CORE_RESET_CYCLES) begin
        rst_n <= #0.05 1'b1;
      end
    end
    if (cfg_clk_en) begin
      cfg_edges <= cfg_edges + 1;
      if (!cfg_rst_n) begin
        cfg_reset_seen <= cfg_reset_seen + 1;
        if (cfg_reset_seen + 1 == CFG_RESET_CYCLES) begin
          cfg_rst_n <= #0.05 1'b1;
        end
      end
    end
    cfg_clk_en <= #0.05 ~cfg_clk_en;
  end

  // Watch
  // Outputs are sampled half a cycle after each edge, from the first edge
  // at which both reset pins are seen high.
  int watch_cycles;
  int watched;
  int unknown_samples;
  int unknown_count [21];
  int first_unknown [21];

  initial begin
    if (!$value$plusargs("cycles=%d", watch_cycles)) begin
      watch_cycles = 256;
    end
    watched = 0;
    unknown_samples = 0;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      unknown_count[bit_index] = 0;
      first_unknown[bit_index] = 0;
    end

    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
    @(posedge core_clk);
    $display("XCHECK released rst_cycles=%0d cfg_rst_cycles=%0d", core_reset_seen, cfg_reset_seen);

    repeat (watch_cycles) begin
      @(negedge core_clk);
      watched++;
      if ((^control) === 1'bx) begin
        unknown_samples++;
      end
      for (int bit_index = 0; bit_index < 21; bit_index++) begin
        if (control[20 - bit_index] !== 1'b0 && control[20 - bit_index] !== 1'b1) begin
          if (unknown_count[bit_index] == 0) begin
            first_unknown[bit_index] = watched;
          end
          unknown_count[bit_index]++;
        end
      end
    end

    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (unknown_count[bit_index] != 0) begin
        $display("XCHECK unknown port=%s cycles=%0d first=%0d", control_names[bit_index],
                 unknown_count[bit_index], first_unknown[bit_index]);
      end
    end
    $display("XCHECK done watched=%0d unknown=%0d rst_cycles=%0d cfg_rst_cycles=%0d cfg_edges=%0d core_edges=%0d",
             watched, unknown_samples, core_reset_seen, cfg_reset_seen, cfg_edges, core_edges);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 100000);
    $display("XCHECK timeout");
    $finish;
  end

endmodule
