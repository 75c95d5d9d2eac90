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

  // Edges after a reset's release at which s_axis_tready may rise. No flop goes
  // metastable in simulation, so the late ends are one edge per synchronizer earlier
  // than the interface's worst cases of 4 and 7.
  localparam int FE_RISE_FIRST = 3;
  localparam int FE_RISE_LAST = 3;
  localparam int CORE_RISE_FIRST = 3;
  localparam int CORE_RISE_LAST = 5;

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

  // packets kept for runs that judge each one themselves
  localparam int CAPTURE_DEPTH = 16;
  bit capture_on;
  int capture_count;
  logic [31:0] capture_words [0:CAPTURE_DEPTH*8-1];
  longint capture_header_cycle [0:CAPTURE_DEPTH-1];

  // outcomes of a pass that a front-end reset meets
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_ABORTED = 1;
  localparam int OUTCOME_NORMAL = 2;
  localparam int OUTCOME_WRONG = 3;
  localparam int TRAIN_SPACING = 32;
  localparam int NORMAL_SPAN = 64;
  localparam int HOLD_EXTRA = 1000;
  logic [31:0] restore [0:2];
  logic [31:0] trial_load [0:2];
  logic [31:0] normal_words [0:7];
  longint trial_end;
  real trial_end_time;
  real trial_fall;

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
  real bin_end_time;
  int wait_edges;
  bit word_waited;
  real fe_reset_fall_time;
  int core_low_fe_edges;
  int fe_after_fe;
  int fe_after_core;
  int fe_after_core_seen;
  bit rise_after_fe;
  bit rise_after_core;
  int rise_edge;
  int rise_limit;
  int rises;
  int rise_offers;
  int fe_rise_earliest;
  int fe_rise_latest;
  int core_rise_earliest;
  int core_rise_latest;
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
    string rise_text;
    if (rises > 0) begin
      rise_text = $sformatf("s_axis_tready rose %0d times after a reset, %0d with a word offered", rises, rise_offers);
      if (fe_rise_latest > 0)
        rise_text = {rise_text, $sformatf(", edge %0d to %0d after a front-end reset", fe_rise_earliest, fe_rise_latest)};
      if (core_rise_latest > 0)
        rise_text = {rise_text, $sformatf(", edge %0d to %0d after a core reset", core_rise_earliest, core_rise_latest)};
      note(rise_text);
    end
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
  function automatic string release_name(input bit after_core, input bit after_fe);
    if (!after_core)
      return "front-end reset's";
    return after_fe ? "later reset's" : "core reset's";
  endfunction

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
      "reset_fe_pass_end": return 60000.0;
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
      // a reset that falls on this very edge is judged by the check at its fall
      if (!rst_fe_n && s_axis_tready && $realtime != fe_reset_fall_time)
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

      // s_axis_tready after a reset, in clk_fe edges from the pin's release, the first
      // edge after it being edge 1. The core's release reaches the front end after the
      // core's own synchronizer, so that path is also counted from its second clk_core
      // edge. The sampled tready was set by the previous edge.
      fe_after_fe = rst_fe_n ? (fe_after_fe < 1000 ? fe_after_fe + 1 : fe_after_fe) : 0;
      fe_after_core = rst_core_n ? (fe_after_core < 1000 ? fe_after_core + 1 : fe_after_core) : 0;
      if (!rst_core_n || core_release_edges < 2)
        fe_after_core_seen = 0;
      else if (fe_after_core_seen < 1000)
        fe_after_core_seen++;
      if (!rst_fe_n)
        rise_after_fe = 1'b1;
      if (!rst_core_n)
        rise_after_core = 1'b1;
      if ((rise_after_fe || rise_after_core) && rst_fe_n && rst_core_n) begin
        rise_edge = rise_after_core ? fe_after_core - 1 : fe_after_fe - 1;
        if (rise_after_core && rise_after_fe && fe_after_fe < fe_after_core)
          rise_edge = fe_after_fe - 1;
        rise_limit = rise_after_core ? CORE_RISE_LAST : FE_RISE_LAST;
        if (s_axis_tready) begin
          if (rise_after_fe && fe_after_fe - 1 < FE_RISE_FIRST)
            fail($sformatf("s_axis_tready rose at edge %0d after rst_fe_n rose, before the front end left reset",
                           fe_after_fe - 1));
          if (rise_after_core && fe_after_core_seen - 1 < CORE_RISE_FIRST)
            fail($sformatf("s_axis_tready rose at edge %0d after the core left reset, before the front end saw it",
                           fe_after_core_seen - 1));
          if (rise_after_core) begin
            core_rise_earliest = rise_edge < core_rise_earliest ? rise_edge : core_rise_earliest;
            core_rise_latest = rise_edge > core_rise_latest ? rise_edge : core_rise_latest;
          end else begin
            fe_rise_earliest = rise_edge < fe_rise_earliest ? rise_edge : fe_rise_earliest;
            fe_rise_latest = rise_edge > fe_rise_latest ? rise_edge : fe_rise_latest;
          end
          rises++;
          rise_offers += s_axis_tvalid;
          rise_after_fe = 1'b0;
          rise_after_core = 1'b0;
        end else if (rise_edge >= rise_limit) begin
          fail($sformatf("s_axis_tready still low at edge %0d after the %s release", rise_edge,
                         release_name(rise_after_core, rise_after_fe)));
          rise_after_fe = 1'b0;
          rise_after_core = 1'b0;
        end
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
      if (!s_axis_tuser && s_axis_tlast) begin
        bin_end_cycle = core_cycle;
        bin_end_time = $realtime;
      end
      in_started = 1'b1;
      in_previous_last = s_axis_tlast;
      in_previous_user = s_axis_tuser;
      words_taken++;
    end
  end

  // reset checks at the moment a reset is asserted
  always @(negedge rst_fe_n) begin
    fe_reset_fall_time = $realtime;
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

    if (capture_on) begin
      if (capture_count < CAPTURE_DEPTH) begin
        for (int k = 0; k < 8; k++)
          capture_words[capture_count * 8 + k] = rx_words[k];
        capture_header_cycle[capture_count] = header_cycle;
      end
      capture_count++;
      return;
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

  function automatic logic [31:0] header_of(input int level, input int drops, input bit aborted,
                                            input bit estimate);
    return {4'b1010, 7'd0, 9'(drops), aborted, estimate, 2'(level), 8'd0};
  endfunction

  // result of a pass that a front-end reset aborted: the coefficients as its load left them
  function automatic void expect_aborted(input int level, input logic [31:0] a2, input logic [31:0] a3,
                                         input logic [31:0] a4, input string label);
    expect_packet(EXPECT_EXACT, label, header_of(level, 0, 1'b1, 1'b0), a2, a3, a4, 32'd0, 32'd0, 32'd0, 32'd0);
  endfunction

  // a normal result whose coefficients the bench does not know: the header only
  function automatic void expect_estimate(input int level, input string label);
    expect_packet(EXPECT_EXACT, label, header_of(level, 0, 1'b0, 1'b1), 0, 0, 0, 0, 0, 0, 0);
    for (int k = 1; k < 8; k++)
      expect_mask[((expect_tail - 1) % QUEUE_DEPTH) * 8 + k] = 32'd0;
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

  // fe reset in a pass whose last bin is still to come: one aborted packet, and the
  // coefficients stay
  task automatic fe_reset_at(input int offset);
    expect_aborted(0, kept[0], kept[1], kept[2], $sformatf("pass cut %0d cycles after a bin", offset));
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

    // pass cut in its second bin while the core works on the first, which ends it as aborted
    expect_aborted(1, coefficients_a[0], coefficients_a[1], coefficients_a[2], "pass cut in its second bin");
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
    // by a load from a dropped bin. The pass has read its bin, so it runs on to its
    // update and packet, and the load must wait for that update and then replace it.
    expect_estimate(2, "reference pass");
    send_config(1, 2, template_gain, 1'b0, 0, 0, 0);
    send_template(512);
    last_word_cycle = core_cycle;
    wait_results(20000, "reference pass");
    reference = header_cycle - last_word_cycle;
    for (int step = 0; step < 64; step++) begin
      expect_estimate(2, $sformatf("pass with a front-end reset %0d cycles before its header", step));
      expect_probe(kept[0] + step, kept[1], kept[2],
                   $sformatf("load after a front-end reset %0d cycles before the header", step));
      send_config(1, 2, template_gain, 1'b0, 0, 0, 0);
      send_template(512);
      target = core_cycle + reference - step;
      while (core_cycle < target)
        core_edge();
      sub_cycle_delay(step, core_period_ns);
      pulse_reset(1'b0, 1'b1, RESET_NS, 1'b1);
      end_reset();
      send_load_probe(kept[0] + step, kept[1], kept[2]);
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

  // pass ends under a front-end reset

  function automatic logic [31:0] captured(input int index, input int word);
    return capture_words[index * 8 + word];
  endfunction

  // a probe's result: drop count 1, level 0, neither aborted nor estimated
  function automatic bit captured_probe(input int index);
    return (captured(index, 0) & 32'hFFFF_FF00) == header_of(0, 1, 1'b0, 1'b0);
  endfunction

  function automatic bit captured_coefficients(input int index, input logic [31:0] a2,
                                               input logic [31:0] a3, input logic [31:0] a4);
    return captured(index, 1) == a2 && captured(index, 2) == a3 && captured(index, 3) == a4;
  endfunction

  function automatic string captured_text(input int index);
    return $sformatf("%h %h %h %h %h %h %h %h", captured(index, 0), captured(index, 1),
                     captured(index, 2), captured(index, 3), captured(index, 4), captured(index, 5),
                     captured(index, 6), captured(index, 7));
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUTCOME_NONE: return "no packet";
      OUTCOME_ABORTED: return "aborted";
      OUTCOME_NORMAL: return "normal";
      default: return "wrong";
    endcase
  endfunction

  task automatic wait_probes(input int count, input int limit_cycles, input string what);
    int found;
    int waited;
    waited = 0;
    forever begin
      found = 0;
      for (int i = 0; i < capture_count && i < CAPTURE_DEPTH; i++)
        found += captured_probe(i);
      if (found >= count || waited >= limit_cycles)
        break;
      core_edge();
      waited++;
    end
    if (found < count) begin
      fail($sformatf("timeout: %0d of %0d probe results after %s", found, count, what));
      finish_run();
    end
  endtask

  // Front-end resets at the minimum length from first core cycles after the last
  // word up to last, spacing cycles apart (spacing 0: one reset). trial_fall is the
  // time from the edge that took the last word to the first fall, in clk_core cycles.
  task automatic reset_train(input int first, input int spacing, input int last);
    int offset;
    offset = first;
    trial_fall = -1.0;
    do begin
      while (core_cycle < trial_end + offset)
        core_edge();
      sub_cycle_delay(offset, core_period_ns);
      if (trial_fall < 0.0)
        trial_fall = ($realtime - trial_end_time) / core_period_ns;
      pulse_reset(1'b0, 1'b1, RESET_NS, 1'b1);
      end_reset();
      offset += spacing;
    end while (spacing > 0 && offset <= last);
  endtask

  // Judges the pass's packets from index on, up to the next probe, and the probe
  // that reads the coefficients back. A reference run (first < 0 in the trial)
  // takes the pass's packet as the normal one.
  task automatic judge_pass(input string label, input int index, input int level, input bit reference,
                            input logic [31:0] a2, input logic [31:0] a3, input logic [31:0] a4,
                            output int outcome, output int next);
    int count;
    logic [31:0] kept [0:2];
    count = 0;
    while (index + count < capture_count && !captured_probe(index + count))
      count++;
    kept[0] = restore[0];
    kept[1] = restore[1];
    kept[2] = restore[2];
    outcome = OUTCOME_WRONG;
    if (reference) begin
      if (count == 1 && (captured(index, 0) & 32'hFFFF_FF00) == header_of(level, 0, 1'b0, 1'b1)) begin
        for (int k = 0; k < 8; k++)
          normal_words[k] = captured(index, k);
        outcome = OUTCOME_NORMAL;
      end
    end else if (count == 0) begin
      outcome = OUTCOME_NONE;
    end else if (count == 1 && (captured(index, 0) & 32'hFFFF_FF00) == header_of(level, 0, 1'b1, 1'b0)
                 && captured_coefficients(index, a2, a3, a4) && captured(index, 4) == 0
                 && captured(index, 5) == 0 && captured(index, 6) == 0 && captured(index, 7) == 0) begin
      outcome = OUTCOME_ABORTED;
    end else if (count == 1) begin
      outcome = OUTCOME_NORMAL;
      for (int k = 0; k < 8; k++) begin
        if ((captured(index, k) ^ normal_words[k]) & (k == 0 ? 32'hFFFF_FF00 : 32'hFFFF_FFFF))
          outcome = OUTCOME_WRONG;
      end
    end
    if (outcome == OUTCOME_WRONG) begin
      fail($sformatf("%s: %0d packets for the pass after a reset %0.2f cycles in", label, count, trial_fall));
      for (int i = 0; i < count; i++)
        note($sformatf("  %s", captured_text(index + i)));
    end

    // the coefficients as the outcome left them
    if (outcome == OUTCOME_ABORTED) begin
      kept[0] = a2;
      kept[1] = a3;
      kept[2] = a4;
    end else if (outcome == OUTCOME_NORMAL) begin
      kept[0] = normal_words[1];
      kept[1] = normal_words[2];
      kept[2] = normal_words[3];
    end
    next = index + count;
    if (next >= capture_count || !captured_coefficients(next, kept[0], kept[1], kept[2]))
      fail($sformatf("%s: after a reset %0.2f cycles in the coefficients read back as %s, not %h %h %h",
                     label, trial_fall, next < capture_count ? captured_text(next) : "nothing",
                     kept[0], kept[1], kept[2]));
    next++;
  endtask

  // One pass of one or two bins from the restore coefficients, with or without its
  // own load. A second bin comes once the core is idle again. With hold the probe
  // before the pass is held at the port until release cycles after the pass's last
  // word. Two probes follow: the first reads the coefficients back, the second
  // restores them for the next trial.
  task automatic pass_end_trial(input string label, input int level, input int bin_total, input bit load,
                                input bit hold,
                                input int first, input int spacing, input int last, input int release_at,
                                output int outcome, output longint header_delay);
    int next;
    capture_count = 0;
    capture_on = 1'b1;
    if (hold) begin
      ready_mode = READY_OFF;
      send_load_probe(restore[0], restore[1], restore[2]);
      wait_header(5000);
    end
    send_config(bin_total, level, template_gain, load, trial_load[0], trial_load[1], trial_load[2]);
    if (bin_total > 1) begin
      send_template(512);
      wait_core_cycles(2500);
    end
    send_template(512);
    trial_end = bin_end_cycle;
    trial_end_time = bin_end_time;
    trial_fall = -1.0;
    if (bin_resume[bin_count - 1] >= 0)
      fail($sformatf("%s: the bin under test waited for a bank", label));
    fork
      if (first >= 0)
        reset_train(first, spacing, last);
      if (hold) begin
        while (core_cycle < trial_end + release_at)
          core_edge();
        ready_mode = READY_ON;
      end
    join
    send_probe();
    send_load_probe(restore[0], restore[1], restore[2]);
    wait_probes(hold ? 3 : 2, 20000, label);
    capture_on = 1'b0;

    next = 0;
    if (hold) begin
      if (!captured_probe(0) || !captured_coefficients(0, restore[0], restore[1], restore[2]))
        fail($sformatf("%s: the held probe is %s", label, captured_text(0)));
      next = 1;
    end
    if (load)
      judge_pass(label, next, level, first < 0, trial_load[0], trial_load[1], trial_load[2], outcome, next);
    else
      judge_pass(label, next, level, first < 0, restore[0], restore[1], restore[2], outcome, next);
    header_delay = capture_header_cycle[hold ? 1 : 0] - trial_end;
    if (next >= capture_count || !captured_coefficients(next, restore[0], restore[1], restore[2]))
      fail($sformatf("%s: the restoring probe gave %s", label, next < capture_count ? captured_text(next) : "nothing"));
    if (capture_count != next + 1)
      fail($sformatf("%s: %0d packets where %0d were due", label, capture_count, next + 1));
  endtask

  // Outcomes that the interface allows for a pass whose last bin came in without a
  // stall while the core was idle, after a fall of rst_fe_n fall cycles after the
  // edge that took the bin's last word. The window ends are the interface's own.
  function automatic bit outcome_allowed(input int level, input int bin_total, input real fall, input int outcome);
    real aborted_last;
    real normal_first;
    aborted_last = level == 0 ? 313.0 : (level == 1 ? 358.0 : 448.0);
    if (bin_total > 1)
      aborted_last = 261.0;
    normal_first = aborted_last + 4.0;
    if (bin_total > 1)
      return fall <= aborted_last ? outcome == OUTCOME_ABORTED
             : (fall < normal_first ? outcome == OUTCOME_ABORTED || outcome == OUTCOME_NORMAL
                : outcome == OUTCOME_NORMAL);
    if (fall <= 3.0)
      return outcome == OUTCOME_NONE;
    if (fall < 7.0)
      return outcome == OUTCOME_NONE || outcome == OUTCOME_ABORTED;
    if (fall <= aborted_last)
      return outcome == OUTCOME_ABORTED;
    if (fall < normal_first)
      return outcome == OUTCOME_ABORTED || outcome == OUTCOME_NORMAL;
    return outcome == OUTCOME_NORMAL;
  endfunction

  // A reset in every step-th core cycle from the pass's last word until the outcome
  // has been normal for NORMAL_SPAN cycles, then trains of resets TRAIN_SPACING
  // cycles apart, whose starts cover every step-th cycle up to the result packet.
  // Once the pass no longer reads history, every reset of a train must leave it
  // normal, so a train stands for a single reset at each of its cycles.
  task automatic pass_end_sweep(input string label, input int level, input int bin_total, input bit load,
                                input bit hold,
                                input int step);
    longint delay;
    longint window_end;
    int outcome;
    int normal_since;
    int offset;
    int trials;
    real last_none;
    real first_aborted;
    real last_aborted;
    real first_normal;

    pass_end_trial({label, ", reference"}, level, bin_total, load, 1'b0, -1, 0, 0, 0, outcome, delay);
    if (outcome != OUTCOME_NORMAL) begin
      fail($sformatf("%s: the reference pass gave no normal result", label));
      return;
    end
    window_end = delay + 8 + (hold ? HOLD_EXTRA : 0);
    note($sformatf("%s: result header %0d core cycles after the last word, a2 %h", label, delay,
                   normal_words[1]));

    normal_since = -1;
    trials = 0;
    last_none = -1.0;
    first_aborted = -1.0;
    last_aborted = -1.0;
    first_normal = -1.0;
    offset = 0;
    while (offset <= window_end && !(normal_since >= 0 && offset - normal_since >= NORMAL_SPAN)) begin
      pass_end_trial(label, level, bin_total, load, hold, offset, 0, 0, offset + 300, outcome, delay);
      trials++;
      if (outcome != OUTCOME_WRONG && !outcome_allowed(level, bin_total, trial_fall, outcome))
        fail($sformatf("%s: %s after a reset %0.2f cycles after the last word", label,
                       outcome_name(outcome), trial_fall));
      if (outcome == OUTCOME_NONE)
        last_none = trial_fall;
      if (outcome == OUTCOME_ABORTED) begin
        if (first_aborted < 0.0)
          first_aborted = trial_fall;
        last_aborted = trial_fall;
      end
      if (outcome == OUTCOME_NORMAL && first_normal < 0.0)
        first_normal = trial_fall;
      if (outcome == OUTCOME_NORMAL && normal_since < 0)
        normal_since = offset;
      else if (outcome != OUTCOME_NORMAL)
        normal_since = -1;
      if (errors > MAX_MESSAGES)
        return;
      offset += step;
    end

    for (int phase = 0; phase < TRAIN_SPACING && offset <= window_end; phase += step) begin
      pass_end_trial({label, ", train"}, level, bin_total, load, hold, offset + phase, TRAIN_SPACING, int'(window_end),
                     int'(window_end) - 8, outcome, delay);
      trials++;
      if (outcome != OUTCOME_NORMAL)
        fail($sformatf("%s: %s after a train of resets from %0.2f cycles", label, outcome_name(outcome),
                       trial_fall));
    end
    note($sformatf("%s: %0d trials; no packet up to %0.2f cycles, aborted from %0.2f to %0.2f, normal from %0.2f",
                   label, trials, last_none, first_aborted, last_aborted, first_normal));
  endtask

  // A configuration packet ends pass P after its first bin, while the core waits
  // for P's second. Q, a pass of one bin with a load, follows, and a front-end reset
  // falls offset core cycles after Q's last word (mode 0), after Q's configuration
  // with no bin of Q (mode 1), or inside Q's bin (mode 2). P ends as aborted once,
  // Q as any pass does.
  task automatic config_end_trial(input int mode, input int offset, input bit reference,
                                  output int outcome);
    logic [31:0] p_load [0:2];
    longint start_words;
    int next;
    p_load[0] = restore[0] + 32'd1000;
    p_load[1] = restore[1];
    p_load[2] = restore[2] + 32'd3;
    capture_count = 0;
    capture_on = 1'b1;
    send_config(2, 0, template_gain, 1'b1, p_load[0], p_load[1], p_load[2]);
    send_template(512);
    wait_core_cycles(1800);
    trial_fall = -1.0;
    case (mode)
      0: begin
        send_config(1, 0, template_gain, 1'b1, trial_load[0], trial_load[1], trial_load[2]);
        send_template(512);
        trial_end = bin_end_cycle;
        trial_end_time = bin_end_time;
        if (!reference)
          reset_train(offset, 0, 0);
      end
      1: begin
        send_config(1, 0, template_gain, 1'b1, trial_load[0], trial_load[1], trial_load[2]);
        trial_end = core_cycle;
        trial_end_time = $realtime;
        reset_train(offset, 0, 0);
      end
      default: begin
        start_words = words_taken;
        fork
          begin
            send_config(1, 0, template_gain, 1'b1, trial_load[0], trial_load[1], trial_load[2]);
            send_template(512);
          end
          begin
            wait_taken(start_words + 4 + 200, 5000);
            trial_end = core_cycle;
            trial_end_time = $realtime;
            reset_train(offset, 0, 0);
          end
        join
      end
    endcase
    send_probe();
    wait_probes(1, 20000, "a pass ended by a configuration");
    capture_on = 1'b0;

    if (capture_count < 1 || (captured(0, 0) & 32'hFFFF_FF00) != header_of(0, 0, 1'b1, 1'b0)
        || !captured_coefficients(0, p_load[0], p_load[1], p_load[2]))
      fail($sformatf("pass ended by a configuration, reset %0.2f cycles in (mode %0d): its packet is %s",
                     trial_fall, mode, capture_count > 0 ? captured_text(0) : "missing"));
    restore[0] = p_load[0];
    restore[1] = p_load[1];
    restore[2] = p_load[2];
    judge_pass($sformatf("pass after a configuration end (mode %0d)", mode), 1, 0, reference,
               trial_load[0], trial_load[1], trial_load[2], outcome, next);
    restore[0] = p_load[0] - 32'd1000;
    restore[2] = p_load[2] - 32'd3;
    if (capture_count != next)
      fail($sformatf("pass ended by a configuration: %0d packets where %0d were due", capture_count, next));
  endtask

  task automatic test_reset_fe_pass_end();
    int outcome;
    longint delay;
    int rank;
    real last_none;
    real first_aborted;
    real first_normal;

    load_case("after_fe_reset");
    take_template();
    restore[0] = -32'sd8000000;
    restore[1] = 32'd5000000;
    restore[2] = 32'd0;
    trial_load[0] = 32'd3000000;
    trial_load[1] = -32'sd2000000;
    trial_load[2] = 32'd1500000;
    expect_probe(restore[0], restore[1], restore[2], "first restore");
    send_load_probe(restore[0], restore[1], restore[2]);
    wait_results(5000, "first restore");

    // the reported case at every cycle, then a load, levels 1 and 2, and a held result
    pass_end_sweep("level 0, no load", 0, 1, 1'b0, 1'b0, 1);
    pass_end_sweep("level 0, load", 0, 1, 1'b1, 1'b0, 6);
    pass_end_sweep("level 1, no load", 1, 1, 1'b0, 1'b0, 6);
    pass_end_sweep("level 2, no load", 2, 1, 1'b0, 1'b0, 6);
    pass_end_sweep("level 0, result held", 0, 1, 1'b0, 1'b1, 4);
    pass_end_sweep("level 0, second bin", 0, 2, 1'b0, 1'b0, 4);

    // pass ended by a configuration packet
    config_end_trial(0, 0, 1'b1, outcome);
    if (outcome != OUTCOME_NORMAL)
      fail("the pass after a configuration end gave no normal result without a reset");
    config_end_trial(1, 20, 1'b0, outcome);
    if (outcome != OUTCOME_NONE)
      fail($sformatf("a pass with no bin gave %s", outcome_name(outcome)));
    config_end_trial(2, 0, 1'b0, outcome);
    if (outcome != OUTCOME_NONE)
      fail($sformatf("a pass whose bin a reset cut gave %s", outcome_name(outcome)));
    // Q's bin meets a core that must first end P, which the interface gives no
    // window for, so its outcomes are held only to their order.
    rank = OUTCOME_NONE;
    last_none = -1.0;
    first_aborted = -1.0;
    first_normal = -1.0;
    for (int offset = 0; offset < 700 && !(first_normal >= 0.0 && offset > first_normal + NORMAL_SPAN);
         offset += (offset < 64 ? 1 : 9)) begin
      config_end_trial(0, offset, 1'b0, outcome);
      if (outcome < rank)
        fail($sformatf("pass after a configuration end: %s after a reset %0.2f cycles in, later than %s",
                       outcome_name(outcome), trial_fall, outcome_name(rank)));
      else if (outcome != OUTCOME_WRONG)
        rank = outcome;
      if (outcome == OUTCOME_NONE)
        last_none = trial_fall;
      if (outcome == OUTCOME_ABORTED && first_aborted < 0.0)
        first_aborted = trial_fall;
      if (outcome == OUTCOME_NORMAL && first_normal < 0.0)
        first_normal = trial_fall;
      if (errors > MAX_MESSAGES)
        break;
    end
    if (first_normal < 0.0)
      fail("pass after a configuration end: no reset let it run on");
    note($sformatf("pass after a configuration end: no packet up to %0.2f cycles, aborted from %0.2f, normal from %0.2f",
                   last_none, first_aborted, first_normal));

    // a whole case after all this
    run_case("after_fe_reset", 0, 0);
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
    bin_end_time = 0.0;
    wait_edges = 0;
    word_waited = 1'b0;
    bin_count = 0;
    fe_reset_fall_time = -1.0;
    core_low_fe_edges = 0;
    fe_after_fe = 0;
    fe_after_core = 0;
    fe_after_core_seen = 0;
    rise_after_fe = 1'b0;
    rise_after_core = 1'b0;
    rise_edge = 0;
    rise_limit = 0;
    rises = 0;
    rise_offers = 0;
    fe_rise_earliest = 1000;
    fe_rise_latest = 0;
    core_rise_earliest = 1000;
    core_rise_latest = 0;
    stall_run = 0;
    stall_longest = 0;
    packet_words = 0;
    offer_held = 1'b0;
    offer_data = 32'd0;
    offer_user = 1'b0;
    offer_last = 1'b0;
    core_cycle = 0;
    core_release_edges = 0;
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
    capture_on = 1'b0;
    capture_count = 0;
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
      "reset_fe_pass_end": test_reset_fe_pass_end();
      "reset_random": run_case("after_core_reset", 0, 0);
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(2000);
    finish_run();
  end

endmodule
