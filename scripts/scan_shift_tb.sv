// Scan shift bench for the challis_tsvad netlist, every chain at once
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int TAIL_BITS = 32;

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode with both resets released
  // cfg_clk_en is held low, so the cfg_clk gate must be opened by scan_en.
  challis_tsvad design_under_test (
    .core_clk(core_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .cfg_clk_en(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tready(1'b0),
    .s_axil_awaddr(16'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr(16'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .irq()
  );

  // 200 MHz shift clock
  always #2.5 core_clk = ~core_clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int random_bits = 3000;
  int unsigned state = 32'h2545_f491;

  function automatic bit next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // Mismatches of chain c against a delay and polarity over the pattern
  function automatic int mismatches(int c, int delay, bit polarity, int bits);
    int count;
    count = 0;
    for (int k = 0; k < bits; k++)
      if (seen[c][k + delay] !== (sent[c][k] ^ polarity))
        count++;
    return count;
  endfunction

  // Whether chain c shows a delay and polarity, stopping at the first miss
  function automatic bit fits(int c, int delay, bit polarity, int bits);
    for (int k = 0; k < bits; k++)
      if (seen[c][k + delay] !== (sent[c][k] ^ polarity))
        return 0;
    return 1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int pattern_bits;
    int seed;
    int failed;
    logic [31:0] tail;

    // Traced chains
    longest = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", c), value));
      length[c] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", c), value));
      inverted[c] = bit'(value);
      if (length[c] > longest)
        longest = length[c];
    end
    void'($value$plusargs("random_bits=%d", random_bits));
    if ($value$plusargs("seed=%d", seed) && seed != 0)
      state = seed;
    pattern_bits = random_bits + TAIL_BITS;
    cycles = longest + pattern_bits;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR no chain to shift or %0d cycles over %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Pattern
    // Each chain gets its own random bits, then a tail of 0xa5a5 and its
    // number, then zeros while the longest chain drains.
    for (int c = 0; c < CHAINS; c++) begin
      tail = {16'ha5a5, 16'(c)};
      for (int k = 0; k < cycles; k++) begin
        if (k < random_bits)
          sent[c][k] = next_random();
        else if (k < pattern_bits)
          sent[c][k] = tail[TAIL_BITS - 1 - (k - random_bits)];
        else
          sent[c][k] = 1'b0;
      end
    end

    // Shift
    // scan_in changes and scan_out is sampled at the falling edge, halfway
    // between the shift edges.
    for (int k = 0; k < cycles; k++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
        scan_in[c] = sent[c][k];
      end
    end
    @(negedge core_clk);

    // Compare
    // A failing chain is searched for the delay and polarity that it does
    // show, which tells a lost or extra stage from a broken path.
    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int first_error;
      if (length[c] == 0)
        continue;
      first_error = -1;
      errors = mismatches(c, length[c], inverted[c], pattern_bits);
      for (int k = 0; k < pattern_bits && first_error < 0; k++)
        if (seen[c][k + length[c]] !== (sent[c][k] ^ inverted[c]))
          first_error = k;
      if (errors == 0) begin
        $display("SHIFT chain %0d length %0d inverted %0d: %0d bits as expected", c, length[c], inverted[c],
                 pattern_bits);
      end else begin
        int found_delay;
        string shown;
        found_delay = -1;
        shown = "no delay fits";
        failed++;
        for (int delay = 0; delay + pattern_bits <= cycles && found_delay < 0; delay++)
          for (int polarity = 0; polarity < 2 && found_delay < 0; polarity++)
            if (fits(c, delay, bit'(polarity), pattern_bits)) begin
              found_delay = delay;
              shown = $sformatf("shows %0d stages inverted %0d", delay, polarity);
            end
        $display("SHIFT chain %0d length %0d inverted %0d: %0d of %0d bits wrong, first at bit %0d, %s", c,
                 length[c], inverted[c], errors, pattern_bits, first_error, shown);
      end
    end
    $display("SHIFT DONE %0d cycles, %0d chains failed", cycles, failed);
    $finish;
  end

endmodule
