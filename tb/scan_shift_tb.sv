// Scan shift through the eight chains of the pda netlist, with both clocks at 40 ns
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Period = 40;
  localparam int MaxLength = 2048;
  localparam int MarkerAt = 64;
  localparam int Tail = 64;
  localparam int Cycles = MaxLength + MarkerAt + 8 + Tail;

  // The clocks rise half a period apart, so that the time of a change at scan_out tells which clock
  // shifted it. scan_in changes at the start of each period, between the edges.
  localparam int CoreEdge = 10;
  localparam int FeEdge = 30;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  pda dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (1'b1),
    .rst_fe_n      (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // expected chains, from the stitching record
  int expected_length [Chains];
  string expected_clock [Chains];
  int expected_flops;
  int longest;

  // pattern: 0011 repeated, with the marker 11110000 at MarkerAt
  // The pattern never holds more than two ones in a row, so the marker can only be found where it was sent.
  function automatic logic pattern_bit(int index);
    if (index >= MarkerAt && index < MarkerAt + 8) begin
      return index < MarkerAt + 4;
    end
    return (index % 4) >= 2;
  endfunction

  // scan_out after each edge of either clock, and the clocks on whose edges it changed
  logic core_stream [Chains][Cycles];
  logic fe_stream [Chains][Cycles];
  int core_changes [Chains];
  int fe_changes [Chains];
  int stray_changes [Chains];

  initial begin
    longest = 0;
    expected_flops = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), expected_clock[chain])) begin
        $fatal(1, "no +clock%0d", chain);
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $fatal(1, "no +flops");
    end
    if (longest > MaxLength) begin
      $fatal(1, "chains longer than %0d", MaxLength);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      core_changes[chain] = 0;
      fe_changes[chain] = 0;
      stray_changes[chain] = 0;
    end
  end

  // clocks
  initial begin
    #(CoreEdge);
    forever begin
      clk_core = 1'b1;
      #(Period / 2);
      clk_core = 1'b0;
      #(Period / 2);
    end
  end

  initial begin
    #(FeEdge);
    forever begin
      clk_fe = 1'b1;
      #(Period / 2);
      clk_fe = 1'b0;
      #(Period / 2);
    end
  end

  // change times at scan_out
  for (genvar chain = 0; chain < Chains; chain++) begin : watch
    always @(scan_out[chain]) begin
      if ($time % Period == CoreEdge) begin
        core_changes[chain]++;
      end else if ($time % Period == FeEdge) begin
        fe_changes[chain]++;
      end else if ($time > 0) begin
        stray_changes[chain]++;
      end
    end
  end

  // shift
  int failures = 0;
  int measured_length [Chains];
  string measured_clock [Chains];

  initial begin
    #1;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      scan_in = {Chains{pattern_bit(cycle)}};
      #(CoreEdge + Period / 4);
      for (int chain = 0; chain < Chains; chain++) begin
        core_stream[chain][cycle] = scan_out[chain];
      end
      #(FeEdge - CoreEdge);
      for (int chain = 0; chain < Chains; chain++) begin
        fe_stream[chain][cycle] = scan_out[chain];
      end
      #(Period - FeEdge - Period / 4);
    end

    // A chain of length L shifts bit k out after its clock's edge k + L - 1.
    for (int chain = 0; chain < Chains; chain++) begin
      logic stream [Cycles];
      int found;
      int mismatches;
      found = -1;
      mismatches = 0;
      if (core_changes[chain] > 0 && fe_changes[chain] == 0 && stray_changes[chain] == 0) begin
        measured_clock[chain] = "clk_core";
        stream = core_stream[chain];
      end else if (fe_changes[chain] > 0 && core_changes[chain] == 0 && stray_changes[chain] == 0) begin
        measured_clock[chain] = "clk_fe";
        stream = fe_stream[chain];
      end else begin
        measured_clock[chain] = "none";
        stream = core_stream[chain];
      end
      for (int cycle = MarkerAt + 7; cycle < Cycles && found < 0; cycle++) begin
        logic match;
        match = 1'b1;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (stream[cycle - 7 + bit_index] !== pattern_bit(MarkerAt + bit_index)) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = cycle - (MarkerAt + 7);
        end
      end
      measured_length[chain] = found + 1;
      if (found >= 0) begin
        for (int cycle = found; cycle < Cycles; cycle++) begin
          if (stream[cycle] !== pattern_bit(cycle - found)) begin
            mismatches++;
          end
        end
      end

      $display("chain %0d: %0d flops on %s (record: %0d on %s), %0d changes on clk_core edges, %0d on clk_fe, %0d between, %0d bits wrong",
        chain, measured_length[chain], measured_clock[chain], expected_length[chain], expected_clock[chain],
        core_changes[chain], fe_changes[chain], stray_changes[chain], mismatches);
      if (found < 0) begin
        $display("FAIL: chain %0d: the marker never reached scan_out[%0d]", chain, chain);
        failures++;
      end else if (mismatches > 0) begin
        $display("FAIL: chain %0d: the pattern arrived with %0d wrong bits", chain, mismatches);
        failures++;
      end
      if (measured_length[chain] != expected_length[chain] || measured_clock[chain] != expected_clock[chain]) begin
        $display("FAIL: chain %0d differs from the stitching record", chain);
        failures++;
      end
    end

    begin
      int total;
      total = 0;
      for (int chain = 0; chain < Chains; chain++) begin
        total += measured_length[chain];
      end
      $display("chains hold %0d of the netlist's %0d scan flops", total, expected_flops);
      if (total != expected_flops) begin
        $display("FAIL: the chains miss scan flops");
        failures++;
      end
    end

    if (failures > 0) begin
      $display("FAIL scan_shift %0d faults in the %0d chains", failures, Chains);
      $fatal(1, "scan shift failed");
    end
    begin
      string lengths;
      lengths = "";
      for (int chain = 0; chain < Chains; chain++) begin
        lengths = {lengths, chain > 0 ? ", " : "", $sformatf("%0d on %s", measured_length[chain], measured_clock[chain])};
      end
      $display("PASS scan_shift all %0d chains intact, their flops: %s", Chains, lengths);
    end
    $finish;
  end

endmodule
