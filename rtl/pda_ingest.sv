// Front end of the block. Words from the input stream pass a two-word buffer
// and are split into packets: configuration packets set up a pass, and the
// bins of an active pass are written into the history banks 0, 1, 0, 1 and
// handed to the core with a descriptor and a four-phase handshake. A core
// reset, seen through a synchronizer, empties both banks and ends the pass.
module pda_ingest (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          core_rst_n,

  input  logic [31:0]   s_axis_tdata,
  input  logic          s_axis_tuser,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,

  output logic [3:0]    hist_wen,
  output logic [7:0]    hist_waddr,
  output logic [31:0]   hist_wdata,

  output logic [1:0]    bank_req,
  input  logic [1:0]    bank_ack,
  output logic [122:0]  desc0,
  output logic [122:0]  desc1
);

  // core reset, seen as data
  logic core_ok;

  // Not reset with the front end: it keeps following the core during a
  // front-end reset, so that ready can rise three edges after its release.
  pda_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ok)
  );

  // input buffer
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_user;
  logic        word_last;
  logic        pop;

  pda_ingest_buffer u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (core_ok),
    .in_data   (s_axis_tdata),
    .in_user   (s_axis_tuser),
    .in_last   (s_axis_tlast),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .out_valid (word_valid),
    .out_data  (word_data),
    .out_user  (word_user),
    .out_last  (word_last),
    .out_pop   (pop)
  );

  // packet framing
  logic       in_packet;
  logic       packet_user;
  logic [9:0] word_count;
  logic       packet_take;
  logic       config_valid;

  // pass set by the last configuration packet
  logic        pass_active;
  logic [7:0]  last_index;
  logic [1:0]  pass_level;
  logic [3:0]  pass_gain;
  logic        pass_load;
  logic [31:0] pass_a2;
  logic [31:0] pass_a3;
  logic [31:0] pass_a4;
  logic [7:0]  bin_index;
  logic [8:0]  drop_count;

  // banks
  logic       write_bank;
  logic [1:0] bank_free;
  logic [1:0] bank_write;
  logic [1:0] desc_load;

  // word decode
  logic       cut;
  logic       starts;
  logic [9:0] index;
  logic       bin_word;
  logic       config_word;
  logic       take_new;
  logic       taken;
  logic       stall;
  logic       end_cut;
  logic       end_last;
  logic       handover;
  logic       dropped;
  logic       write_word;
  logic       load_now;
  logic       config_ok_now;
  logic       well_formed;
  logic [8:0] drop_next;

  assign cut = in_packet && (word_user != packet_user);
  assign starts = !in_packet || cut;
  assign index = starts ? 10'd0 : word_count;
  assign bin_word = !word_user;
  assign config_word = word_user;

  // A bin starting in an active pass needs the next bank, and waits for it
  // at the head of the buffer.
  assign take_new = pass_active && core_ok;
  assign taken = starts ? take_new : packet_take;
  assign stall = word_valid && bin_word && starts && take_new && !bank_free[write_bank];
  assign pop = word_valid && !stall;

  // A bin ends at its TLAST, or just before a word of the other kind. Either
  // way the taken bin is handed over, dropped unless it had exactly 512 words.
  assign end_cut = pop && cut && packet_take;
  assign end_last = pop && bin_word && word_last && taken;
  assign handover = (end_cut || end_last) && core_ok;
  assign dropped = end_cut || (index != 10'd511);
  assign write_word = pop && bin_word && taken && !index[9] && core_ok;
  assign drop_next = drop_count + {8'd0, dropped};

  assign load_now = starts ? word_data[10] : pass_load;
  assign config_ok_now = (starts || config_valid) && core_ok;
  assign well_formed = config_ok_now && (load_now ? (index == 10'd3) : (index == 10'd0));

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_user <= 1'b0;
      word_count <= '0;
      packet_take <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      if (pop) begin
        in_packet <= !word_last;
        packet_user <= word_user;
        word_count <= starts ? 10'd1 : word_count + {9'd0, !word_count[9]};
        if (starts) begin
          packet_take <= bin_word && take_new;
          config_valid <= config_word;
        end
      end

      // a core reset drops the packet in progress
      if (!core_ok) begin
        packet_take <= 1'b0;
        config_valid <= 1'b0;
      end
    end
  end

  // pass state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      last_index <= '0;
      pass_level <= '0;
      pass_gain <= '0;
      pass_load <= 1'b0;
      pass_a2 <= '0;
      pass_a3 <= '0;
      pass_a4 <= '0;
      bin_index <= '0;
      drop_count <= '0;
      write_bank <= 1'b0;
    end else if (!core_ok) begin
      pass_active <= 1'b0;
      write_bank <= 1'b0;
    end else begin
      if (handover) begin
        write_bank <= !write_bank;
        bin_index <= bin_index + 8'd1;
        drop_count <= drop_next;
        if (bin_index == last_index) begin
          pass_active <= 1'b0;
        end
      end

      // Every configuration packet ends the pass at its first word. Its
      // fields are taken at once, since the bins of the old pass have all
      // been described by then.
      if (pop && config_word) begin
        if (starts) begin
          pass_active <= 1'b0;
          last_index <= word_data[7:0];
          pass_level <= (word_data[9:8] == 2'd3) ? 2'd2 : word_data[9:8];
          pass_load <= word_data[10];
          pass_gain <= word_data[15:12];
        end
        if (index == 10'd1) begin
          pass_a2 <= word_data;
        end
        if (index == 10'd2) begin
          pass_a3 <= word_data;
        end
        if (index == 10'd3) begin
          pass_a4 <= word_data;
        end
        if (word_last && well_formed) begin
          pass_active <= 1'b1;
          bin_index <= '0;
          drop_count <= '0;
        end
      end
    end
  end

  // history writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_wen <= '0;
      hist_waddr <= '0;
      hist_wdata <= '0;
    end else begin
      hist_wen <= '0;
      if (write_word) begin
        hist_wen[{write_bank, index[8]}] <= 1'b1;
        hist_waddr <= index[7:0];
        hist_wdata <= word_data;
      end
    end
  end

  // handshake
  assign bank_write[0] = |hist_wen[1:0];
  assign bank_write[1] = |hist_wen[3:2];
  assign desc_load[0] = handover && !write_bank;
  assign desc_load[1] = handover && write_bank;

  pda_ingest_bank u_bank0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (!core_ok),
    .handover (desc_load[0]),
    .write    (bank_write[0]),
    .ack      (bank_ack[0]),
    .req      (bank_req[0]),
    .free     (bank_free[0])
  );

  pda_ingest_bank u_bank1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (!core_ok),
    .handover (desc_load[1]),
    .write    (bank_write[1]),
    .ack      (bank_ack[1]),
    .req      (bank_req[1]),
    .free     (bank_free[1])
  );

  // descriptors
  logic [122:0] desc_next;
  logic         desc0_clk;
  logic         desc1_clk;

  assign desc_next = {pass_a4, pass_a3, pass_a2, pass_load, pass_gain, pass_level, drop_next, dropped,
                      bin_index == last_index, bin_index == 8'd0, bin_index};

  pda_clock_gate u_desc0_gate (
    .clk     (clk),
    .enable  (desc_load[0]),
    .scan_en (scan_en),
    .gclk    (desc0_clk)
  );

  pda_clock_gate u_desc1_gate (
    .clk     (clk),
    .enable  (desc_load[1]),
    .scan_en (scan_en),
    .gclk    (desc1_clk)
  );

  // The descriptors have no reset. The core reads one only after its
  // request, and every request follows a descriptor write.
  always_ff @(posedge desc0_clk) begin
    desc0 <= desc_next;
  end

  always_ff @(posedge desc1_clk) begin
    desc1 <= desc_next;
  end

  // packet rules
  assert property (@(posedge clk) disable iff (!rst_n) hist_wen != 4'b0 |-> $onehot(hist_wen));
  assert property (@(posedge clk) disable iff (!rst_n) stall |-> !in_packet);

endmodule
