// Forced-upset testbench of the core's level guard, on the RTL or on a netlist
`timescale 1ns / 1ps

module upset_tb;

  localparam int IN_DEPTH = 16384;
  localparam int EXP_DEPTH = 512;
  localparam logic [35:0] END_MARK = 36'hF_FFFF_FFFF;
  localparam real CORE_PERIOD_NS = 7.518;
  localparam real FE_PERIOD_NS = 10.0;
  localparam real FE_PHASE_NS = 3.3;
  localparam real RESET_NS = 100.0;
  localparam int SCENARIO_CYCLES = 200000;
  localparam int QUIET_CYCLES = 3000;
  localparam int MAX_MESSAGES = 12;

  // clocks, resets and ports
  logic clk_core;
  logic clk_fe;
  logic rst_core_n;
  logic rst_fe_n;

  logic [31:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire  [7:0]  scan_out;

  pda dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Forces and probes: probe_raise, probe_bin_level, probe_start, probe_start_level,
  // force_level and release_level, by hierarchical name in the RTL and by each
  // register's Q net in a netlist.
`ifdef UPSET_NETLIST
  `include "probes.svh"
`else
  `include "probes_rtl.svh"
`endif

  localparam int UNITS = 6;
  string unit_names [0:UNITS-1] = '{"update", "start values", "peak", "accumulation", "fft", "product"};

  // case files
  string case_dir;
  string scenario;
  logic [35:0] case_in [0:IN_DEPTH-1];
  logic [35:0] case_exp [0:EXP_DEPTH-1];
  int in_length;
  int exp_packets;
  int bin_packets;
  int target;

  // outcome of the scenario
  bit checking;
  int errors;
  int messages;
  int handovers;
  int packets;
  int wrong_packets;
  int rx_index;
  logic [31:0] rx_words [0:7];
  int level3_starts;
  string level3_units;
  bit forcing;
  bit forced_bank;
  bit captured;
  int captured_handover;
  int passed;
  int failed;

  function automatic void fail(input string message);
    errors++;
    if (messages < MAX_MESSAGES) begin
      messages++;
      $display("  %s: %s", scenario, message);
    end
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;
  end

  initial begin
    clk_fe = 1'b0;
    #(FE_PHASE_NS);
    forever #(FE_PERIOD_NS / 2.0) clk_fe = !clk_fe;
  end

  // case files
  task automatic load_case(output bit ok);
    string path;
    int handle;
    int marks;
    ok = 1'b0;

    path = {case_dir, "/", scenario, ".in.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < IN_DEPTH; i++)
      case_in[i] = END_MARK;
    $readmemh(path, case_in);

    in_length = -1;
    marks = 0;
    target = -1;
    bin_packets = 0;
    for (int i = 0; i < IN_DEPTH && in_length < 0; i++) begin
      if (case_in[i] === END_MARK) begin
        in_length = i;
      end else if ($isunknown(case_in[i]) || case_in[i][35]) begin
        fail($sformatf("%s entry %0d is %h", path, i, case_in[i]));
        return;
      end else begin
        if (!case_in[i][32] && (i == 0 || case_in[i - 1][33] || case_in[i - 1][32])) begin
          if (case_in[i][34])
            target = bin_packets;
          bin_packets++;
        end
        if (case_in[i][34])
          marks++;
      end
    end
    if (in_length <= 0 || marks > 1 || (marks == 1 && target < 0)) begin
      fail($sformatf("%s: %0d words, %0d marks, the mark not on a bin's first word", path, in_length, marks));
      return;
    end

    path = {case_dir, "/", scenario, ".exp.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < EXP_DEPTH; i++)
      case_exp[i] = END_MARK;
    $readmemh(path, case_exp);

    exp_packets = -1;
    for (int i = 0; i < EXP_DEPTH && exp_packets < 0; i++) begin
      if (case_exp[i] === END_MARK) begin
        if (i % 8 != 0) begin
          fail($sformatf("%s holds %0d words, not whole packets", path, i));
          return;
        end
        exp_packets = i / 8;
      end else if ($isunknown(case_exp[i]) || case_exp[i][35:33] != 3'd0 || case_exp[i][32] != (i % 8 == 7)) begin
        fail($sformatf("%s entry %0d is %h", path, i, case_exp[i]));
        return;
      end
    end
    if (exp_packets <= 0) begin
      fail($sformatf("%s has no packets or no end mark", path));
      return;
    end
    ok = 1'b1;
  endtask

  // input driver: a word goes at the clk_fe edge after a negative edge that saw tready high
  task automatic put(input logic last, input logic user, input logic [31:0] data);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do
      @(negedge clk_fe);
    while (s_axis_tready !== 1'b1);
    @(posedge clk_fe);
    #1;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_case();
    @(posedge clk_fe);
    #1;
    for (int i = 0; i < in_length; i++)
      put(case_in[i][33], case_in[i][32], case_in[i][31:0]);
  endtask

  // result receiver: with m_axis_tready held high, a word leaves in every cycle that shows it valid
  function automatic string words_text(input logic [31:0] words [0:7]);
    return $sformatf("%h %h %h %h %h %h %h %h", words[0], words[1], words[2], words[3], words[4], words[5],
                     words[6], words[7]);
  endfunction

  function automatic void check_packet();
    logic [31:0] expected [0:7];
    if (packets >= exp_packets) begin
      fail($sformatf("unexpected packet %0d: %s", packets, words_text(rx_words)));
      wrong_packets++;
    end else begin
      for (int k = 0; k < 8; k++)
        expected[k] = case_exp[packets * 8 + k][31:0];
      if (rx_words !== expected) begin
        fail($sformatf("packet %0d is %s, expected %s", packets, words_text(rx_words), words_text(expected)));
        wrong_packets++;
      end
    end
    packets++;
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid is unknown");
      end else if (m_axis_tvalid) begin
        rx_words[rx_index] = m_axis_tdata;
        if (m_axis_tlast !== (rx_index == 7))
          fail($sformatf("TLAST %b on result word %0d", m_axis_tlast, rx_index));
        if (rx_index == 7) begin
          check_packet();
          rx_index = 0;
        end else begin
          rx_index++;
        end
      end
    end
  end

  // The front end writes a descriptor at the clk_fe edge that raises its bank's
  // raise flag, one cycle before the request, so the core cannot have read it
  // yet at the following negative edge.
  always @(negedge clk_fe) begin
    if (checking) begin
      for (int b = 0; b < 2; b++) begin
        if (probe_raise[b] === 1'b1) begin
          if (handovers == target) begin
            force_level(1'(b));
            forcing = 1'b1;
            forced_bank = 1'(b);
          end
          handovers++;
        end
      end
    end
  end

  // capture of the upset level, and the level of every unit start
  always @(negedge clk_core) begin
    if (checking) begin
      if (forcing && probe_bin_level === 2'd3) begin
        release_level(forced_bank);
        forcing = 1'b0;
        captured = 1'b1;
        captured_handover = handovers - 1;
      end else if (target < 0 && probe_bin_level === 2'd3) begin
        fail("the core holds level 3 without an upset");
      end

      if ($isunknown(probe_start))
        fail($sformatf("unit starts unknown: %b", probe_start));
      for (int u = 0; u < UNITS; u++) begin
        start_level: assert (probe_start[u] !== 1'b1 || probe_start_level[2 * u +: 2] inside {2'd0, 2'd1, 2'd2})
        else
          level3_start(u);
      end
    end
  end

  // one message for each unit, the rest counted
  function automatic void level3_start(input int u);
    level3_starts++;
    if (contains(level3_units, unit_names[u])) begin
      errors++;
    end else begin
      fail($sformatf("%s started at level %0d", unit_names[u], probe_start_level[2 * u +: 2]));
      level3_units = (level3_units == "") ? unit_names[u] : {level3_units, ", ", unit_names[u]};
    end
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // both resets for longer than the 80 ns minimum, then the synchronizers' edges
  task automatic reset_block();
    checking = 1'b0;
    s_axis_tvalid = 1'b0;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    repeat (8) @(posedge clk_fe);
    #1;
  endtask

  task automatic wait_results();
    for (int cycle = 0; cycle < SCENARIO_CYCLES && packets < exp_packets; cycle++)
      @(posedge clk_core);
  endtask

  task automatic run_scenario();
    bit ok;
    string summary;
    errors = 0;
    messages = 0;
    handovers = 0;
    packets = 0;
    wrong_packets = 0;
    rx_index = 0;
    level3_starts = 0;
    level3_units = "";
    forcing = 1'b0;
    captured = 1'b0;
    captured_handover = -1;

    load_case(ok);
    if (ok) begin
      reset_block();
      checking = 1'b1;
      fork
        begin
          fork
            begin
              send_case();
              wait_results();
            end
            begin
              repeat (SCENARIO_CYCLES) @(posedge clk_core);
              fail($sformatf("not done after %0d core cycles", SCENARIO_CYCLES));
            end
          join_any
          disable fork;
        end
      join
      repeat (QUIET_CYCLES) @(posedge clk_core);
      checking = 1'b0;

      if (forcing) begin
        release_level(forced_bank);
        forcing = 1'b0;
      end
      if (packets != exp_packets)
        fail($sformatf("%0d result packets, expected %0d", packets, exp_packets));
      if (rx_index != 0)
        fail($sformatf("last packet cut after %0d words", rx_index));
      if (handovers != bin_packets)
        fail($sformatf("%0d bins handed to the core, expected %0d", handovers, bin_packets));
      if (target >= 0 && !captured)
        fail($sformatf("level 3 never captured from handover %0d", target));
    end

    summary = $sformatf("%0d of %0d packets as expected", packets - wrong_packets, exp_packets);
    if (level3_starts > 0)
      summary = {summary, $sformatf(", unit starts at level 3: %0d (%s)", level3_starts, level3_units)};
    if (target < 0)
      summary = {summary, ", no upset"};
    else if (captured)
      summary = {summary, $sformatf(", level 3 captured at handover %0d from bank %0d", captured_handover,
                                    forced_bank)};
    else
      summary = {summary, ", level 3 never captured"};
    if (errors == 0) begin
      passed++;
      $display("PASS %s: %s", scenario, summary);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors, %s", scenario, errors, summary);
    end
  endtask

  initial begin
    string list;
    int start;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    s_axis_tdata = 32'd0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    checking = 1'b0;
    forcing = 1'b0;
    passed = 0;
    failed = 0;

    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "eco/upset_level/cases";
    if (!$value$plusargs("scenarios=%s", list))
      list = "";
    if (list == "") begin
      $display("no scenarios given (+scenarios=NAME,NAME)");
      $finish;
    end

    // scenarios in the order given, separated by commas
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          scenario = list.substr(start, i - 1);
          run_scenario();
        end
        start = i + 1;
      end
    end

    $display("upset: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
