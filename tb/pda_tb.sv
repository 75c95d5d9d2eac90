// Self-checking top-level testbench of pda
`timescale 1ns / 1ps

module pda_tb;

  localparam int IN_DEPTH = 262144;
  localparam int EXP_DEPTH = 8192;
  localparam int QUEUE_DEPTH = 1024;
  localparam logic [35:0] END_MARK = 36'hF_FFFF_FFFF;
  localparam real FE_PERIOD_NS = 10.0;
  localparam real RESET_NS = 80.0;
  localparam int MAX_MESSAGES = 25;
  localparam int BIN_CYCLES_LIMIT = 1450;

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNT = 3;

  localparam int EXPECT_EXACT = 0;
  localparam int EXPECT_ANY = 1;

  // run settings
  string test_name;
  string case_dir;
  int seed;
  real core_period_ns;
  real fe_phase_ns;
  real fe_skew;
  int errors;
  bit checks_on;
  bit verbose;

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
  logic        m_axis_tready;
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
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // case files
  logic [35:0] case_in [0:IN_DEPTH-1];
  logic [35:0] case_exp [0:EXP_DEPTH-1];
  int in_length;
  int exp_packets;
  string case_name;

  // bin used by the bench's own passes
  logic [31:0] template_bin [0:511];
  logic [3:0]  template_gain;

  // passes A and B of the front-end reset run
  logic [31:0] kept [0:2];
  logic [31:0] coefficients_a [0:2];
  logic [31:0] config_b;
  int start_b;

  // bins handed to the core, for the cycle figures
  localparam int BIN_RECORDS = 512;
  int bin_count;
  int bin_pass [0:BIN_RECORDS-1];
  int bin_level [0:BIN_RECORDS-1];
  longint bin_first_word [0:BIN_RECORDS-1];
  longint bin_resume [0:BIN_RECORDS-1];

  // pseudo-random streams: 0 input gaps, 1 output stalls
  int unsigned random_state [0:1];

  // driver state
  bit stream_stop;
  int gap_percent;
  int ready_mode;
  int stall_percent;
  int ready_target;
  real drive_time;

  // input monitor
  bit fe_taken;
  longint fe_cycle;
  longint words_taken;
  bit in_previous_last;
  bit in_previous_user;
  bit in_started;
  int pass_level;
  int pass_bins;
  int pass_bin_index;
  int passes_in;
  longint bin_first_fe_cycle;
  longint bin_end_cycle;
  int wait_edges;
  bit word_waited;
  int core_low_fe_edges;
  int fe_release_edges;
  int both_out_fe_edges;
  bit rise_armed;
  int stall_run;
  int stall_longest;
  int packet_words;
  bit offer_held;
  logic [31:0] offer_data;
  logic offer_user;
  logic offer_last;

  // result monitor
  longint core_cycle;
  int core_release_edges;
  int core_seen_fe_edges;
  int rx_index;
  logic [31:0] rx_words [0:7];
  int rx_since_reset;
  longint rx_packets;
  longint rx_words_total;
  int cut_packets;
  bit held;
  logic [31:0] held_data;
  logic held_last;
  bit idle_held;
  logic [31:0] idle_data;
  bit header_seen;
  longint header_cycle;
  longint headers_valid;

  // expected packets
  logic [31:0] expect_words [0:QUEUE_DEPTH*8-1];
  logic [31:0] expect_mask [0:QUEUE_DEPTH*8-1];
  int expect_kind [0:QUEUE_DEPTH-1];
  string expect_label [0:QUEUE_DEPTH-1];
  int expect_head;
  int expect_tail;

  // reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("note %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  task automatic finish_run();
    if (expect_head != expect_tail)
      fail($sformatf("%0d expected result packets never came", expect_tail - expect_head));
    if (rx_index != 0)
      fail($sformatf("run ended inside a result packet, %0d words in", rx_index));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish(0);
  endtask

  // xorshift streams, the same in every simulator
  function automatic int unsigned draw(input int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int unsigned name_hash(input string text);
    int unsigned h;
    h = 32'h811c9dc5;
    for (int i = 0; i < text.len(); i++)
      h = (h ^ text[i]) * 32'h01000193;
    return h;
  endfunction

  // clocks
  task automatic core_clock();
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  // The front-end clock runs a few ppm off 10 ns from a seeded start phase. Edge
  // times are kept as reals, so the phase to clk_core drifts through every value
  // instead of repeating every 37.59 us as two exact periods would.
  task automatic fe_clock();
    real edge_time;
    real half;
    clk_fe = 1'b0;
    half = FE_PERIOD_NS * (1.0 + fe_skew) / 2.0;
    edge_time = fe_phase_ns;
    forever begin
      #(edge_time - $realtime);
      clk_fe = ~clk_fe;
      edge_time = edge_time + half;
    end
  endtask

  // about three times each run's length
  function automatic real watchdog_us(input string name);
    case (name)
      "fullscale": return 16000.0;
      "reset_core": return 15000.0;
      "reset_fe": return 12000.0;
      "reset_both": return 8000.0;
      default: return 2000.0;
    endcase
  endfunction

  task automatic watchdog(input real limit_us);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still busy after %0.0f us", limit_us));
    finish_run();
  endtask

  // result stream receiver
  task automatic ready_driver();
    forever begin
      @(posedge clk_core);
      #1;
      case (ready_mode)
        READY_ON: m_axis_tready = 1'b1;
        READY_OFF: m_axis_tready = 1'b0;
        READY_RANDOM: m_axis_tready = (draw(1) % 100) >= stall_percent;
        default: m_axis_tready = rx_words_total < ready_target;
      endcase
    end
  endtask

  // input monitor and reset checks on clk_fe
  always @(posedge clk_fe) begin
    bit first_of_packet;
    fe_taken <= s_axis_tvalid && s_axis_tready;
    fe_cycle <= fe_cycle + 1;

    if (checks_on) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if (!rst_fe_n && s_axis_tready)
        fail("s_axis_tready high while rst_fe_n is low");

      // the bench's own side of the handshake: a word once offered stays until taken
      if (offer_held && rst_fe_n && rst_core_n && !stream_stop) begin
        if (!s_axis_tvalid || s_axis_tdata !== offer_data || s_axis_tuser !== offer_user
            || s_axis_tlast !== offer_last)
          fail("bench changed an input word that was not taken");
      end
      offer_held = s_axis_tvalid && !s_axis_tready;
      offer_data = s_axis_tdata;
      offer_user = s_axis_tuser;
      offer_last = s_axis_tlast;

      // core reset reaches the front end through a synchronizer
      if (!rst_core_n) begin
        core_low_fe_edges++;
        if (core_low_fe_edges >= 4 && s_axis_tready)
          fail("s_axis_tready still high 3 clk_fe cycles after rst_core_n fell");
      end else begin
        core_low_fe_edges = 0;
      end

      // The core's reset is released through its own synchronizer and reaches the
      // front end through another, so tready stays low for three more clk_fe edges.
      if (!rst_core_n || core_release_edges < 2)
        core_seen_fe_edges = 0;
      else if (core_seen_fe_edges < 1000)
        core_seen_fe_edges++;
      if (rst_core_n && core_seen_fe_edges <= 3 && s_axis_tready)
        fail("s_axis_tready rose before the core reset's release could reach the front end");

      // tready must return within 4 clk_fe cycles once both domains are out of reset
      if (!rst_fe_n)
        fe_release_edges = 0;
      else if (fe_release_edges < 1000)
        fe_release_edges++;
      if (!rst_fe_n || !rst_core_n)
        rise_armed = 1'b1;
      if (rise_armed && fe_release_edges >= 2 && core_release_edges >= 2) begin
        both_out_fe_edges++;
        if (s_axis_tready) begin
          rise_armed = 1'b0;
        end else if (both_out_fe_edges >= 5) begin
          fail("s_axis_tready not back 4 clk_fe cycles after reset");
          rise_armed = 1'b0;
        end
      end else begin
        both_out_fe_edges = 0;
      end

      // input stall length
      if (s_axis_tvalid && !s_axis_tready && rst_fe_n && rst_core_n) begin
        stall_run++;
        if (stall_run > stall_longest)
          stall_longest = stall_run;
      end else begin
        stall_run = 0;
      end

      // Only a bin that waits for a bank stalls the input for long, and tready
      // falls once the buffer holds its first two words.
      if (stall_run == 16 && packet_words > 2)
        fail($sformatf("input stalled after %0d words of a packet, not 2", packet_words));
    end

    // accepted words, parsed for the cycle figures
    if (s_axis_tvalid && !s_axis_tready) begin
      wait_edges++;
    end else if (s_axis_tvalid && s_axis_tready) begin
      word_waited = wait_edges >= 2;
      wait_edges = 0;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      first_of_packet = !in_started || in_previous_last || (s_axis_tuser != in_previous_user);
      packet_words = first_of_packet ? 1 : packet_words + 1;
      if (s_axis_tuser && first_of_packet) begin
        pass_level = (s_axis_tdata[9:8] == 2'd3) ? 2 : int'(s_axis_tdata[9:8]);
        pass_bins = int'(s_axis_tdata[7:0]) + 1;
        pass_bin_index = 0;
        passes_in++;
      end
      if (!s_axis_tuser && first_of_packet) begin
        bin_first_fe_cycle = fe_cycle;
        if (pass_bin_index < pass_bins && bin_count < BIN_RECORDS) begin
          bin_pass[bin_count] = passes_in;
          bin_level[bin_count] = pass_level;
          bin_first_word[bin_count] = core_cycle;
          bin_resume[bin_count] = -1;
          bin_count++;
        end
        if (verbose)
          note($sformatf("bin %0d of level %0d taken at core cycle %0d", pass_bin_index, pass_level, core_cycle));
        pass_bin_index++;
      end

      // The third word of a bin waits for the bank that the bin two before frees, so
      // the end of its wait marks that bin's start, a fixed delay later.
      if (!s_axis_tuser && !first_of_packet && word_waited && bin_count > 0
          && bin_resume[bin_count - 1] < 0 && pass_bin_index <= pass_bins)
        bin_resume[bin_count - 1] = core_cycle;
      if (!s_axis_tuser && s_axis_tlast)
        bin_end_cycle = core_cycle;
      in_started = 1'b1;
      in_previous_last = s_axis_tlast;
      in_previous_user = s_axis_tuser;
      words_taken++;
    end
  end

  // reset checks at the moment a reset is asserted
  always @(negedge rst_fe_n) begin
    #0.05;
    if (checks_on && s_axis_tready !== 1'b0)
      fail("s_axis_tready did not fall at once with rst_fe_n");
  end

  always @(negedge rst_core_n) begin
    #0.05;
    if (checks_on && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid did not fall at once with rst_core_n");
  end

  // result monitor on clk_core
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n)
      core_release_edges = 0;
    else if (core_release_edges < 1000)
      core_release_edges++;

    if (checks_on) begin
      if (!rst_core_n) begin
        if ($isunknown(m_axis_tvalid))
          fail("m_axis_tvalid is unknown while rst_core_n is low");
        else if (m_axis_tvalid)
          fail("m_axis_tvalid high while rst_core_n is low");
        if ($isunknown(m_axis_tlast))
          fail("m_axis_tlast is unknown");
        if (rx_index != 0) begin
          cut_packets++;
          note($sformatf("result packet cut by core reset after %0d words", rx_index));
        end
        rx_index = 0;
        rx_since_reset = 0;
        held = 1'b0;
        idle_held = 1'b0;
        header_seen = 1'b0;
      end else begin
        if ($isunknown(m_axis_tvalid))
          fail("m_axis_tvalid is unknown");
        if (m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tlast) || $isunknown(m_axis_tdata)))
          fail($sformatf("unknown result word %h, tlast %b", m_axis_tdata, m_axis_tlast));
        if (!m_axis_tvalid && $isunknown(m_axis_tlast))
          fail("m_axis_tlast is unknown");

        // held word must stay until taken
        if (held) begin
          if (!m_axis_tvalid)
            fail("m_axis_tvalid fell before the word was taken");
          else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
            fail($sformatf("result word changed from %h to %h while held", held_data, m_axis_tdata));
        end

        // header valid, for the pass figure
        if (m_axis_tvalid && rx_index == 0 && !header_seen) begin
          header_seen = 1'b1;
          header_cycle = core_cycle;
          headers_valid++;
        end

        if (m_axis_tvalid && m_axis_tready)
          receive_word(m_axis_tdata, m_axis_tlast);

        held = m_axis_tvalid && !m_axis_tready;
        held_data = m_axis_tdata;
        held_last = m_axis_tlast;

        // between packets the port keeps the last word taken, with TLAST low
        if (m_axis_tvalid === 1'b0) begin
          if (m_axis_tlast !== 1'b0)
            fail("m_axis_tlast high while m_axis_tvalid is low");
          if (idle_held && m_axis_tdata !== idle_data)
            fail($sformatf("idle result word is %h, not the last word %h", m_axis_tdata, idle_data));
        end
        if ((m_axis_tvalid && m_axis_tready) || !idle_held) begin
          idle_held = 1'b1;
          idle_data = m_axis_tdata;
        end
      end
    end
  end

  function automatic void receive_word(input logic [31:0] data, input logic last);
    rx_words_total++;
    rx_words[rx_index] = data;
    if (rx_index == 0) begin
      header_seen = 1'b0;
      if (data[31:28] != 4'b1010)
        fail($sformatf("result packet starts with %h, not a header", data));
      if (data[7:0] != 8'(rx_since_reset + 1))
        fail($sformatf("pass count %0d, expected %0d", data[7:0], 8'(rx_since_reset + 1)));
      rx_since_reset++;
    end
    if (last != (rx_index == 7))
      fail($sformatf("TLAST %b on result word %0d", last, rx_index));
    if (last || rx_index == 7) begin
      if (rx_index == 7)
        check_packet();
      rx_index = 0;
    end else begin
      rx_index++;
    end
  endfunction

  function automatic void check_packet();
    logic [31:0] header;
    int level;
    int slot;
    header = rx_words[0];
    level = int'(header[9:8]);
    rx_packets++;
    if (verbose)
      note($sformatf("result %h %h %h %h %h %h %h %h", rx_words[0], rx_words[1], rx_words[2],
                     rx_words[3], rx_words[4], rx_words[5], rx_words[6], rx_words[7]));

    // rules that hold for every packet
    if (header[27:21] != 7'd0)
      fail($sformatf("header %h has reserved bits set", header));
    if (level == 3)
      fail($sformatf("header %h gives level 3", header));
    if (header[11] && header[10])
      fail($sformatf("header %h is both aborted and estimated", header));
    for (int s = 0; s < 4; s++) begin
      if ((!header[10] || s >= (1 << level)) && rx_words[4 + s] != 32'd0)
        fail($sformatf("df word %0d is %h with header %h", s, rx_words[4 + s], header));
    end

    if (expect_head == expect_tail) begin
      fail($sformatf("unexpected result packet, header %h", header));
      return;
    end
    slot = expect_head % QUEUE_DEPTH;
    if (expect_kind[slot] == EXPECT_EXACT) begin
      for (int k = 0; k < 8; k++) begin
        if (((rx_words[k] ^ expect_words[slot * 8 + k]) & expect_mask[slot * 8 + k]) != 32'd0)
          fail($sformatf("%s: word %0d is %h, expected %h", expect_label[slot], k,
                         rx_words[k], expect_words[slot * 8 + k]));
      end
    end
    expect_head++;
  endfunction

  // expectations
  function automatic void expect_packet(input int kind, input string label,
                                        input logic [31:0] w0, input logic [31:0] w1,
                                        input logic [31:0] w2, input logic [31:0] w3,
                                        input logic [31:0] w4, input logic [31:0] w5,
                                        input logic [31:0] w6, input logic [31:0] w7);
    int slot;
    slot = expect_tail % QUEUE_DEPTH;
    expect_kind[slot] = kind;
    expect_label[slot] = label;
    expect_words[slot * 8 + 0] = w0;
    expect_words[slot * 8 + 1] = w1;
    expect_words[slot * 8 + 2] = w2;
    expect_words[slot * 8 + 3] = w3;
    expect_words[slot * 8 + 4] = w4;
    expect_words[slot * 8 + 5] = w5;
    expect_words[slot * 8 + 6] = w6;
    expect_words[slot * 8 + 7] = w7;
    // the pass count is checked against the receiver's own count
    expect_mask[slot * 8] = 32'hFFFF_FF00;
    for (int k = 1; k < 8; k++)
      expect_mask[slot * 8 + k] = 32'hFFFF_FFFF;
    expect_tail++;
  endfunction

  function automatic void expect_case_packet(input int index);
    int base;
    base = index * 8;
    expect_packet(EXPECT_EXACT, $sformatf("%s result %0d", case_name, index),
                  case_exp[base][31:0], case_exp[base + 1][31:0], case_exp[base + 2][31:0],
                  case_exp[base + 3][31:0], case_exp[base + 4][31:0], case_exp[base + 5][31:0],
                  case_exp[base + 6][31:0], case_exp[base + 7][31:0]);
  endfunction

  // result of a pass whose only bin is dropped: the coefficients as they stand
  function automatic void expect_probe(input logic [31:0] a2, input logic [31:0] a3,
                                       input logic [31:0] a4, input string label);
    expect_packet(EXPECT_EXACT, label, {4'b1010, 7'd0, 9'd1, 1'b0, 1'b0, 2'd0, 8'd0},
                  a2, a3, a4, 32'd0, 32'd0, 32'd0, 32'd0);
  endfunction

  function automatic void flush_expectations();
    expect_head = expect_tail;
  endfunction

  // case files
  task automatic load_case(input string name);
    string path;
    int handle;
    case_name = name;
    path = {case_dir, "/", name, ".in.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    $fclose(handle);
    for (int i = 0; i <= in_length && i < IN_DEPTH; i++)
      case_in[i] = END_MARK;
    $readmemh(path, case_in);
    in_length = -1;
    for (int i = 0; i < IN_DEPTH && in_length < 0; i++) begin
      if (case_in[i] === END_MARK)
        in_length = i;
      else if ($isunknown(case_in[i]) || case_in[i][35:34] != 2'b00)
        fail($sformatf("%s entry %0d is %h", path, i, case_in[i]));
    end
    if (in_length <= 0) begin
      fail($sformatf("%s has no end mark or no words", path));
      finish_run();
    end

    path = {case_dir, "/", name, ".exp.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    $fclose(handle);
    for (int i = 0; i <= exp_packets * 8 && i < EXP_DEPTH; i++)
      case_exp[i] = END_MARK;
    $readmemh(path, case_exp);
    exp_packets = -1;
    for (int i = 0; i < EXP_DEPTH && exp_packets < 0; i++) begin
      if (case_exp[i] === END_MARK) begin
        if (i % 8 != 0)
          fail($sformatf("%s holds %0d words, not whole packets", path, i));
        exp_packets = i / 8;
      end else if ($isunknown(case_exp[i]) || case_exp[i][35:33] != 3'b000
                   || case_exp[i][32] != (i % 8 == 7)) begin
        fail($sformatf("%s entry %0d is %h", path, i, case_exp[i]));
      end
    end
    if (exp_packets < 0) begin
      fail($sformatf("%s has no end mark", path));
      finish_run();
    end
    if (verbose)
      note($sformatf("case %s: %0d words, %0d result packets", name, in_length, exp_packets));
  endtask

  // start of the n-th configuration packet of the loaded case
  function automatic int pass_start(input int pass);
    int found;
    found = 0;
    for (int i = 0; i < in_length; i++) begin
      if (case_in[i][32] && (i == 0 || case_in[i - 1][33] || !case_in[i - 1][32])) begin
        if (found == pass)
          return i;
        found++;
      end
    end
    return in_length;
  endfunction

  // the first good bin of the loaded case, with its pass's gain
  task automatic take_template();
    int start;
    start = -1;
    for (int i = 0; i + 511 < in_length && start < 0; i++) begin
      if (!case_in[i][32] && (i == 0 || case_in[i - 1][33] || case_in[i - 1][32])
          && case_in[i + 511][33] && !case_in[i + 511][32])
        start = i;
    end
    if (start < 0) begin
      fail($sformatf("case %s has no 512-word bin", case_name));
      finish_run();
    end
    for (int n = 0; n < 512; n++)
      template_bin[n] = case_in[start + n][31:0];
    template_gain = case_in[pass_start(0)][15:12];
  endtask

  // input driver: one word at a time, inputs change 1 ns after a clk_fe edge
  task automatic align_fe();
    if ($realtime != drive_time) begin
      @(posedge clk_fe);
      #1;
    end
  endtask

  task automatic put(input logic last, input logic user, input logic [31:0] data);
    if (stream_stop)
      return;
    align_fe();
    while (gap_percent > 0 && (draw(0) % 100) < gap_percent) begin
      s_axis_tvalid = 1'b0;
      @(posedge clk_fe);
      #1;
      if (stream_stop) begin
        drive_time = $realtime;
        return;
      end
    end
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    forever begin
      @(posedge clk_fe);
      #1;
      if (fe_taken)
        break;
      if (stream_stop)
        break;
    end
    s_axis_tvalid = 1'b0;
    drive_time = $realtime;
  endtask

  task automatic send_range(input int first, input int count);
    for (int i = first; i < first + count && !stream_stop; i++)
      put(case_in[i][33], case_in[i][32], case_in[i][31:0]);
  endtask

  task automatic send_config(input int count, input int level, input logic [3:0] gain,
                             input bit load, input logic [31:0] a2, input logic [31:0] a3,
                             input logic [31:0] a4);
    logic [31:0] word;
    word = {16'd0, gain, 1'b0, load, 2'(level), 8'(count - 1)};
    put(!load, 1'b1, word);
    if (load) begin
      put(1'b0, 1'b1, a2);
      put(1'b0, 1'b1, a3);
      put(1'b1, 1'b1, a4);
    end
  endtask

  task automatic send_template(input int length);
    for (int n = 0; n < length && !stream_stop; n++)
      put(n == length - 1, 1'b0, template_bin[n % 512]);
  endtask

  // one-word bin in a one-bin pass: reads the coefficients back
  task automatic send_probe();
    send_config(1, 0, 4'd0, 1'b0, 32'd0, 32'd0, 32'd0);
    put(1'b1, 1'b0, template_bin[0]);
  endtask

  // the same with a load, which the dropped bin applies
  task automatic send_load_probe(input logic [31:0] a2, input logic [31:0] a3, input logic [31:0] a4);
    send_config(1, 0, 4'd0, 1'b1, a2, a3, a4);
    put(1'b1, 1'b0, template_bin[0]);
  endtask

  // waits; the monitors' counters have settled 0.1 ns after an edge
  task automatic core_edge();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic fe_edge();
    @(posedge clk_fe);
    #0.1;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) core_edge();
  endtask

  task automatic wait_results(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (expect_head != expect_tail && waited < limit_cycles) begin
      core_edge();
      waited++;
    end
    if (expect_head != expect_tail) begin
      fail($sformatf("timeout: %0d result packets missing after %s", expect_tail - expect_head, what));
      finish_run();
    end
  endtask

  task automatic wait_quiet(input int cycles);
    wait_core_cycles(cycles);
    if (rx_index != 0)
      fail($sformatf("result stream stopped %0d words into a packet", rx_index));
  endtask

  task automatic wait_header(input int limit_cycles);
    int waited;
    waited = 0;
    while (!(m_axis_tvalid && rx_index == 0) && waited < limit_cycles) begin
      core_edge();
      waited++;
    end
    if (!(m_axis_tvalid && rx_index == 0)) begin
      fail("timeout waiting for a result header");
      finish_run();
    end
  endtask

  task automatic wait_taken(input longint count, input int limit_cycles);
    int waited;
    waited = 0;
    while (words_taken < count && waited < limit_cycles) begin
      fe_edge();
      waited++;
    end
    if (words_taken < count) begin
      fail($sformatf("timeout: input stalled at word %0d of %0d", words_taken, count));
      finish_run();
    end
  endtask

  function automatic int case_limit(input int words);
    return 3000 * (words / 512 + 4);
  endfunction

  // resets

  // Pass of three bins, reset a given number of clk_fe cycles after the edge that
  // takes the last word of the second bin (negative offsets fall inside it). The
  // core is idle by then, so it takes the bank and starts reading at once.
  task automatic reset_after_bin(input int offset, input bit core, input bit front_end, input bit load);
    longint start_words;
    longint target;
    send_config(3, 0, template_gain, load, 32'd4000000 + offset, -32'sd300000, 32'd20000);
    send_template(512);
    wait_core_cycles(1600);
    start_words = words_taken;
    fork
      begin
        send_template(512);
        send_template(512);
      end
      begin
        wait_taken(start_words + 1, 20000);
        target = bin_first_fe_cycle + 512 + offset;
        while (fe_cycle < target)
          fe_edge();
        sub_cycle_delay(offset + 4, FE_PERIOD_NS);
        pulse_reset(core, front_end, RESET_NS, 1'b1);
      end
    join
    end_reset();
  endtask

  // The core hands a bank back after its 256 reads, which start about 6 clk_fe
  // cycles after the bin's last word. The return window starts 10 cycles early.
  function automatic int return_start();
    return int'(256.0 * core_period_ns / FE_PERIOD_NS) - 4;
  endfunction

  // With stop the driver drops its word; without it the traffic runs on through
  // the reset, and what follows the reset must be discarded up to a configuration.
  task automatic pulse_reset(input bit core, input bit front_end, input real length_ns, input bit stop);
    stream_stop = stop;
    if (core)
      rst_core_n = 1'b0;
    if (front_end)
      rst_fe_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
  endtask

  task automatic end_reset();
    stream_stop = 1'b0;
    drive_time = -1.0;
  endtask

  // The resets fall 1 ps in, before the first clock edge, so that no flop or
  // assertion is clocked from an unknown or random start. A flop behind a reset
  // synchronizer that starts asserted sees no reset edge and clears only at its
  // first clock edge, so the checks start two edges of each clock later.
  task automatic startup_reset();
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    #0.001;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    fork
      repeat (2) @(posedge clk_core);
      repeat (2) @(posedge clk_fe);
    join
    #0.1;
    checks_on = 1'b1;
    #(RESET_NS + 0.001 - $realtime);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
  endtask

  // place a reset inside a clock cycle at a spread of phases
  task automatic sub_cycle_delay(input int step, input real period);
    real fraction;
    fraction = (step * 0.6180339887) - $floor(step * 0.6180339887);
    #(0.2 + fraction * (period - 0.4));
  endtask

  // a whole case, with the given gaps and stalls
  task automatic run_case(input string name, input int gaps, input int stalls);
    load_case(name);
    for (int p = 0; p < exp_packets; p++)
      expect_case_packet(p);
    gap_percent = gaps;
    stall_percent = stalls;
    ready_mode = (stalls > 0) ? READY_RANDOM : READY_ON;
    send_range(0, in_length);
    wait_results(case_limit(in_length), $sformatf("case %s", name));
    ready_mode = READY_ON;
    gap_percent = 0;
  endtask

  // Figures from the port. With the input full, bin g + 2 resumes when bin g's bank
  // is handed back, a fixed delay after bin g starts, so the interval between the
  // resumes of bins g + 2 and g + 3 is the interval between the starts of g and g + 1.
  task automatic report_figures();
    longint bin_worst [0:2];
    int intervals [0:2];
    longint pass_worst;
    int boundaries;
    longint port_worst;
    int port_worst_bin;
    int unmeasured;
    longint interval;
    for (int level = 0; level < 3; level++) begin
      bin_worst[level] = 0;
      intervals[level] = 0;
    end
    pass_worst = 0;
    boundaries = 0;
    port_worst = 0;
    port_worst_bin = 0;
    unmeasured = 0;
    for (int g = 0; g + 1 < bin_count; g++) begin
      if (bin_first_word[g + 1] - bin_first_word[g] > port_worst) begin
        port_worst = bin_first_word[g + 1] - bin_first_word[g];
        port_worst_bin = g + 1;
      end
      if (g + 3 >= bin_count)
        continue;

      // Until the pipeline fills, bins find their bank free and give no start.
      if (bin_resume[g + 2] < 0 || bin_resume[g + 3] < 0) begin
        if (waited_before(g + 2))
          fail($sformatf("bin %0d or %0d found its bank free, so the input was not kept full",
                         g + 2, g + 3));
        else
          unmeasured++;
        continue;
      end
      interval = bin_resume[g + 3] - bin_resume[g + 2];
      if (bin_pass[g] == bin_pass[g + 1]) begin
        if (interval > bin_worst[bin_level[g]])
          bin_worst[bin_level[g]] = interval;
        intervals[bin_level[g]]++;
        if (interval > BIN_CYCLES_LIMIT)
          fail($sformatf("bins %0d and %0d of one level-%0d pass start %0d core cycles apart, over %0d",
                         g, g + 1, bin_level[g], interval, BIN_CYCLES_LIMIT));
      end else begin
        if (interval > pass_worst)
          pass_worst = interval;
        boundaries++;
      end
    end
    for (int level = 0; level < 3; level++) begin
      if (intervals[level] == 0)
        fail($sformatf("no bin interval measured at level %0d", level));
    end
    if (boundaries == 0)
      fail("no pass boundary measured");
    note($sformatf("%0d bins, %0d, %0d and %0d intervals at levels 0, 1 and 2, %0d pass boundaries, %0d before the input filled",
                   bin_count, intervals[0], intervals[1], intervals[2], boundaries, unmeasured));
    note($sformatf("longest wait between first words: before bin %0d, level %0d, bin %0d of its pass",
                   port_worst_bin, bin_level[port_worst_bin], port_worst_bin - first_bin_of(port_worst_bin)));
    $display("FIGURE bin_cycles %0d", max3(bin_worst[0], bin_worst[1], bin_worst[2]));
    for (int level = 0; level < 3; level++)
      $display("FIGURE bin_cycles_level%0d %0d", level, bin_worst[level]);
    $display("FIGURE pass_cycles %0d", pass_worst);
    $display("FIGURE port_bin_cycles %0d", port_worst);
  endtask

  function automatic longint max3(input longint a, input longint b, input longint c);
    longint m;
    m = a > b ? a : b;
    return m > c ? m : c;
  endfunction

  function automatic bit waited_before(input int g);
    for (int h = 0; h < g; h++) begin
      if (bin_resume[h] >= 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int first_bin_of(input int g);
    int first;
    first = g;
    while (first > 0 && bin_pass[first - 1] == bin_pass[g])
      first--;
    return first;
  endfunction

  // runs

  // Passes of every level back to back at full input rate: the workload case's two
  // level-0 passes of 16 bins, then the levels case three times and its level-0
  // pass again, which closes the last measured pass.
  task automatic test_workload();
    load_case("workload");
    for (int p = 0; p < exp_packets; p++)
      expect_case_packet(p);
    send_range(0, in_length);
    load_case("levels");
    repeat (3) begin
      for (int p = 0; p < exp_packets; p++)
        expect_case_packet(p);
      send_range(0, in_length);
    end
    expect_case_packet(0);
    send_range(0, pass_start(1));
    wait_results(200000, "workload");
    report_figures();
  endtask

  task automatic test_backpressure();
    longint packets_before;
    load_case("tone");
    for (int p = 0; p < exp_packets; p++)
      expect_case_packet(p);
    ready_mode = READY_OFF;
    fork
      send_range(0, in_length);
      begin
        // between packets: nothing taken yet
        wait_header(case_limit(in_length));
        stall_longest = 0;
        wait_core_cycles(9000);
        if (stall_longest < 1000)
          fail($sformatf("input stalled only %0d cycles behind a held result", stall_longest));
        note($sformatf("longest input stall behind a held header: %0d clk_fe cycles", stall_longest));

        // inside a packet
        ready_target = int'(rx_words_total) + 3;
        ready_mode = READY_COUNT;
        wait_core_cycles(20);
        stall_longest = 0;
        wait_core_cycles(6000);
        if (rx_index != 3)
          fail($sformatf("held packet is %0d words in, expected 3", rx_index));
        if (stall_longest < 1000)
          fail($sformatf("input stalled only %0d cycles behind a held packet", stall_longest));
        note($sformatf("longest input stall inside a held packet: %0d clk_fe cycles", stall_longest));

        // later packets with random stalls, then one more long hold
        stall_percent = 50;
        ready_mode = READY_RANDOM;
        packets_before = rx_packets;
        while (rx_packets < packets_before + 3)
          core_edge();
        ready_mode = READY_OFF;
        wait_core_cycles(4000);
        ready_mode = READY_RANDOM;
      end
    join
    wait_results(case_limit(in_length), "held results");
    ready_mode = READY_ON;

    // A configuration packet ends a pass while the result of the pass before is
    // still held, so the aborted pass's packet waits for it.
    take_template();
    ready_mode = READY_OFF;
    expect_probe(32'd111, 32'd222, 32'd333, "held probe");
    send_load_probe(32'd111, 32'd222, 32'd333);
    wait_header(20000);
    expect_packet(EXPECT_EXACT, "pass aborted behind a held packet",
                  {4'b1010, 7'd0, 9'd1, 1'b1, 1'b0, 2'd1, 8'd0},
                  32'd444, 32'd555, 32'd666, 32'd0, 32'd0, 32'd0, 32'd0);
    send_config(2, 1, template_gain, 1'b1, 32'd444, 32'd555, 32'd666);
    put(1'b1, 1'b0, template_bin[0]);
    expect_probe(32'd444, 32'd555, 32'd666, "probe after the aborted pass");
    send_probe();
    wait_core_cycles(500);
    ready_mode = READY_ON;
    wait_results(5000, "packets behind a held one");
  endtask

  // core reset, alone or with the front-end one, in a pass with loaded coefficients;
  // they must read back as zero with the pass count back at 1
  task automatic core_reset_at(input int offset, input bit front_end);
    reset_after_bin(offset, 1'b1, front_end, 1'b1);
    expect_probe(0, 0, 0, $sformatf("coefficients after a core reset %0d cycles after a bin", offset));
    send_probe();
    wait_results(5000, "probe after a core reset");
  endtask

  // core reset alone: in a bin, around bank handovers, in a held result packet and
  // across the refit window
  task automatic test_reset_core();
    longint start_words;
    longint last_word_cycle;
    longint target;
    longint reference;
    int before_header;
    int window;
    logic [31:0] loaded [0:2];

    load_case("after_core_reset");
    take_template();
    loaded[0] = 32'd12345678;
    loaded[1] = -32'sd2345678;
    loaded[2] = 32'd345678;

    // inside the second bin of a pass, while the core works on the first
    start_words = words_taken;
    fork
      begin
        send_config(3, 0, template_gain, 1'b1, loaded[0], loaded[1], loaded[2]);
        send_template(512);
        send_template(512);
        send_template(512);
      end
      begin
        wait_taken(start_words + 4 + 512 + 200, 20000);
        sub_cycle_delay(1, FE_PERIOD_NS);
        pulse_reset(1'b1, 1'b0, RESET_NS, 1'b0);
      end
    join
    end_reset();
    run_case("after_core_reset", 0, 0);

    // every cycle around the handover of a full bank and around its return
    for (int offset = -3; offset <= 12; offset++)
      core_reset_at(offset, 1'b0);
    for (int offset = return_start(); offset <= return_start() + 26; offset++)
      core_reset_at(offset, 1'b0);
    run_case("after_core_reset", 0, 0);

    // a held result packet, cut after three words
    ready_mode = READY_OFF;
    expect_packet(EXPECT_ANY, "held packet", 0, 0, 0, 0, 0, 0, 0, 0);
    send_config(1, 2, template_gain, 1'b1, loaded[0], loaded[1], loaded[2]);
    send_template(512);
    wait_header(20000);
    wait_core_cycles(300);
    ready_target = int'(rx_words_total) + 3;
    ready_mode = READY_COUNT;
    wait_core_cycles(200);
    begin
      int cut_before;
      cut_before = cut_packets;
      sub_cycle_delay(2, core_period_ns);
      pulse_reset(1'b1, 1'b0, RESET_NS, 1'b1);
      end_reset();
      flush_expectations();
      ready_mode = READY_ON;
      expect_probe(0, 0, 0, "coefficients after a cut packet");
      send_probe();
      wait_results(5000, "probe after a cut packet");
      if (cut_packets != cut_before + 1)
        fail("the held packet was not seen cut");
    end

    // refit window: a reference pass gives the header time, then one reset per cycle
    // before it, each followed by a pass that must start from zero coefficients
    window = 48;
    before_header = 0;
    expect_packet(EXPECT_ANY, "reference pass", 0, 0, 0, 0, 0, 0, 0, 0);
    send_config(1, 2, template_gain, 1'b1, loaded[0], loaded[1], loaded[2]);
    send_template(512);
    last_word_cycle = core_cycle;
    wait_results(20000, "reference pass");
    reference = header_cycle - last_word_cycle;
    note($sformatf("reference pass: header %0d core cycles after the last word", reference));
    for (int step = 0; step <= window + 2; step++) begin
      longint headers_before;
      headers_before = headers_valid;
      expect_packet(EXPECT_ANY, "pass cut by core reset", 0, 0, 0, 0, 0, 0, 0, 0);
      send_config(1, 2, template_gain, 1'b1, loaded[0] + step, loaded[1], loaded[2]);
      send_template(512);
      target = core_cycle + reference + 2 - step;
      while (core_cycle < target)
        core_edge();
      sub_cycle_delay(step, core_period_ns);
      pulse_reset(1'b1, 1'b0, RESET_NS, 1'b1);
      end_reset();
      flush_expectations();
      if (headers_valid == headers_before)
        before_header++;
      run_case("after_core_reset", 0, 0);
    end
    note($sformatf("refit window: %0d of %0d resets came before the header", before_header, window + 3));
    if (before_header < window - 4)
      fail("the refit-window resets missed the end of the pass");
  endtask

  // pass B again, with A's coefficients loaded in its configuration
  task automatic replay_b();
    expect_case_packet(1);
    put(1'b0, 1'b1, config_b | 32'h400);
    put(1'b0, 1'b1, coefficients_a[0]);
    put(1'b0, 1'b1, coefficients_a[1]);
    put(1'b1, 1'b1, coefficients_a[2]);
    send_range(start_b + 1, in_length - start_b - 1);
    wait_results(case_limit(in_length - start_b), "pass B after a front-end reset");
  endtask

  // fe reset in a pass that it abandons; the coefficients stay
  task automatic fe_reset_at(input int offset);
    reset_after_bin(offset, 1'b0, 1'b1, 1'b0);
    expect_probe(kept[0], kept[1], kept[2], $sformatf("coefficients after a reset %0d cycles after a bin", offset));
    send_probe();
    replay_b();
  endtask

  // front-end reset alone: mid-traffic, then swept across the handover of a full bank
  // to the core and across its return
  task automatic test_reset_fe();
    longint start_words;
    longint last_word_cycle;
    longint reference;
    longint target;

    load_case("after_fe_reset");
    take_template();
    start_b = pass_start(1);
    config_b = case_in[start_b][31:0];
    if (!case_in[start_b][33] || config_b[10])
      fail("pass B of after_fe_reset should have a one-word configuration");
    for (int k = 0; k < 3; k++)
      coefficients_a[k] = case_exp[1 + k][31:0];
    for (int k = 0; k < 3; k++)
      kept[k] = case_exp[8 + 1 + k][31:0];

    // pass A
    expect_case_packet(0);
    send_range(0, start_b);
    wait_results(case_limit(start_b), "pass A");

    // abandoned pass, reset in its second bin while the core works on the first
    start_words = words_taken;
    fork
      begin
        send_config(3, 1, template_gain, 1'b0, 0, 0, 0);
        send_template(512);
        send_template(512);
        send_template(512);
      end
      begin
        wait_taken(start_words + 1 + 512 + 200, 20000);
        sub_cycle_delay(1, FE_PERIOD_NS);
        pulse_reset(1'b0, 1'b1, RESET_NS, 1'b0);
      end
    join
    end_reset();

    // pass B keeps A's coefficients
    expect_case_packet(1);
    send_range(start_b, in_length - start_b);
    wait_results(case_limit(in_length - start_b), "pass B");

    // every cycle around the handover of a full bank
    for (int offset = -3; offset <= 12; offset++)
      fe_reset_at(offset);

    // every cycle around its return, while the next bin streams in
    for (int offset = return_start(); offset <= return_start() + 26; offset++)
      fe_reset_at(offset);

    // One reset per cycle before the header of a level-2 pass, each followed at once
    // by a load from a dropped bin. The load must wait for an update that the reset
    // interrupted, and then replace its result.
    expect_packet(EXPECT_ANY, "reference pass", 0, 0, 0, 0, 0, 0, 0, 0);
    send_config(1, 2, template_gain, 1'b0, 0, 0, 0);
    send_template(512);
    last_word_cycle = core_cycle;
    wait_results(20000, "reference pass");
    reference = header_cycle - last_word_cycle;
    for (int step = 0; step < 64; step++) begin
      expect_packet(EXPECT_ANY, "pass cut by a front-end reset", 0, 0, 0, 0, 0, 0, 0, 0);
      send_config(1, 2, template_gain, 1'b0, 0, 0, 0);
      send_template(512);
      target = core_cycle + reference - step;
      while (core_cycle < target)
        core_edge();
      sub_cycle_delay(step, core_period_ns);
      pulse_reset(1'b0, 1'b1, RESET_NS, 1'b1);
      end_reset();
      fork
        send_load_probe(kept[0] + step, kept[1], kept[2]);
        begin
          // a packet already under way when the reset came still leaves
          wait_core_cycles(20);
          flush_expectations();
          expect_probe(kept[0] + step, kept[1], kept[2],
                       $sformatf("load after a front-end reset %0d cycles before the header", step));
        end
      join
      wait_results(5000, "load after a front-end reset");
    end
  endtask

  // both resets together at the minimum length
  task automatic test_reset_both();
    longint start_words;
    load_case("after_core_reset");
    take_template();

    // inside a bin
    start_words = words_taken;
    fork
      begin
        send_config(2, 1, template_gain, 1'b1, 32'd7000000, 32'd100000, -32'sd50000);
        send_template(512);
        send_template(512);
      end
      begin
        wait_taken(start_words + 4 + 512 + 300, 20000);
        sub_cycle_delay(3, FE_PERIOD_NS);
        pulse_reset(1'b1, 1'b1, RESET_NS, 1'b0);
      end
    join
    end_reset();
    run_case("after_core_reset", 0, 0);

    // a held packet and a bin in flight at once
    ready_mode = READY_OFF;
    expect_packet(EXPECT_ANY, "held packet", 0, 0, 0, 0, 0, 0, 0, 0);
    send_config(1, 0, template_gain, 1'b0, 0, 0, 0);
    send_template(512);
    wait_header(20000);
    ready_target = int'(rx_words_total) + 2;
    ready_mode = READY_COUNT;
    start_words = words_taken;
    fork
      begin
        send_config(1, 0, template_gain, 1'b0, 0, 0, 0);
        send_template(512);
      end
      begin
        wait_taken(start_words + 100, 20000);
        sub_cycle_delay(5, FE_PERIOD_NS);
        pulse_reset(1'b1, 1'b1, RESET_NS, 1'b0);
      end
    join
    end_reset();
    flush_expectations();
    ready_mode = READY_ON;
    run_case("after_core_reset", 0, 0);

    // every cycle around the handover of a full bank and around its return
    for (int offset = -3; offset <= 12; offset++)
      core_reset_at(offset, 1'b1);
    for (int offset = return_start(); offset <= return_start() + 26; offset++)
      core_reset_at(offset, 1'b1);
    run_case("after_core_reset", 0, 0);
  endtask

  // four-state check right after reset, then one short pass
  task automatic test_xcheck();
    load_case("after_core_reset");
    take_template();
    wait_core_cycles(200);
    expect_probe(0, 0, 0, "probe after reset");
    send_probe();
    wait_results(5000, "probe after reset");
  endtask

  // run set-up
  initial begin
    errors = 0;
    checks_on = 1'b0;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    s_axis_tdata = 32'd0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    stream_stop = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    ready_mode = READY_ON;
    ready_target = 0;
    drive_time = -1.0;
    fe_taken = 1'b0;
    fe_cycle = 0;
    words_taken = 0;
    in_previous_last = 1'b0;
    in_previous_user = 1'b0;
    in_started = 1'b0;
    pass_level = 0;
    pass_bins = 0;
    pass_bin_index = 0;
    passes_in = 0;
    bin_first_fe_cycle = 0;
    bin_end_cycle = 0;
    wait_edges = 0;
    word_waited = 1'b0;
    bin_count = 0;
    core_low_fe_edges = 0;
    fe_release_edges = 0;
    both_out_fe_edges = 0;
    rise_armed = 1'b0;
    stall_run = 0;
    stall_longest = 0;
    packet_words = 0;
    offer_held = 1'b0;
    offer_data = 32'd0;
    offer_user = 1'b0;
    offer_last = 1'b0;
    core_cycle = 0;
    core_release_edges = 0;
    core_seen_fe_edges = 0;
    rx_index = 0;
    rx_since_reset = 0;
    rx_packets = 0;
    rx_words_total = 0;
    cut_packets = 0;
    held = 1'b0;
    held_data = 32'd0;
    held_last = 1'b0;
    idle_held = 1'b0;
    idle_data = 32'd0;
    header_seen = 1'b0;
    header_cycle = 0;
    headers_valid = 0;
    expect_head = 0;
    expect_tail = 0;
    in_length = 0;
    exp_packets = 0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.518;
    if (!$value$plusargs("seed=%d", seed))
      seed = int'(name_hash(test_name) % 1000);
    for (int s = 0; s < 2; s++)
      random_state[s] = name_hash($sformatf("%0d/%0d", seed, s)) | 32'd1;
    fe_phase_ns = 0.5 + 9.0 * ((seed * 0.7548776662) - $floor(seed * 0.7548776662));
    fe_skew = 1.0e-4 * (((seed * 0.5698402910) - $floor(seed * 0.5698402910)) - 0.5);
    $display("run %s: seed %0d, clk_core %0.3f ns, clk_fe %0.6f ns from %0.3f ns",
             test_name, seed, core_period_ns, FE_PERIOD_NS * (1.0 + fe_skew), fe_phase_ns);

    fork
      core_clock();
      fe_clock();
      ready_driver();
      watchdog(watchdog_us(test_name));
    join_none

    startup_reset();
    case (test_name)
      "workload": test_workload();
      "levels": run_case("levels", 0, 0);
      "config": run_case("config", 20, 30);
      "malformed": run_case("malformed", 10, 20);
      "fullscale": begin
        run_case("fullscale", 0, 0);
        run_case("peak_limit", 0, 0);
      end
      "tone": run_case("tone", 30, 40);
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_fe": test_reset_fe();
      "reset_both": test_reset_both();
      "reset_random": run_case("after_core_reset", 0, 0);
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(2000);
    finish_run();
  end

endmodule
