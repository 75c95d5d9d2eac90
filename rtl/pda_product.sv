// Product pass over one history bank. We read the pulse pairs of a bin, form
// x1 * conj(x2) for each, scale it by the gain shift and have the CORDIC
// rotate it by the pair's angle from the phase accumulators, then taper the
// result with the Hann window and write it to the FFT frame. At level 0 a
// pair is one word from each half of the bank. At levels 1 and 2 both words
// of a pair lie in one half, so each half is read twice per pair and the
// halves' pairs take turns in the product, each with its own accumulator set.
module pda_product #(
  parameter int W = 16
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           start,
  input  logic           abort,
  input  logic           bank,
  input  logic [1:0]     level,
  input  logic [3:0]     gain,
  input  logic           frame,
  output logic           hist_done,
  output logic           done,

  output logic [1:0]     sv_select,
  input  logic [223:0]   sv_data,

  output logic [3:0]     hist_ren,
  output logic [7:0]     hist_raddr,
  input  logic [31:0]    hist_dout_0_0,
  input  logic [31:0]    hist_dout_0_1,
  input  logic [31:0]    hist_dout_1_0,
  input  logic [31:0]    hist_dout_1_1,

  output logic           rot_in_valid,
  output logic [W-1:0]   rot_in_x,
  output logic [W-1:0]   rot_in_y,
  output logic [W+1:0]   rot_in_angle,
  output logic [15:0]    rot_in_tag,
  input  logic           rot_out_valid,
  input  logic [W-1:0]   rot_out_x,
  input  logic [W-1:0]   rot_out_y,
  input  logic [15:0]    rot_out_tag,

  output logic           frame_wvalid,
  output logic           frame_wframe,
  output logic [7:0]     frame_waddr,
  output logic [31:0]    frame_wdata
);

  localparam int ANGLE_BITS = W + 2;
  localparam int HANN_BITS = W - 1;
  localparam int HANN_HIGH_BITS = HANN_BITS - 8;
  localparam int TAPER_LOW_BITS = W + 8;
  localparam int TAPER_HIGH_BITS = W + HANN_HIGH_BITS;
  localparam int TAPER_BITS = 2 * W - 1;
  localparam logic [4:0] FLUSH_CYCLES = 5'(W + 1);

  // pass parameters
  logic       busy;
  logic       split;     // levels 1 and 2, pairs inside one half
  logic       quarter;   // level 2, two sub-apertures in each half
  logic       pass_bank;
  logic [3:0] pass_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      split <= 1'b0;
      quarter <= 1'b0;
      pass_bank <= 1'b0;
      pass_gain <= 4'd0;
      frame_wframe <= 1'b0;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      split <= level != 2'd0;
      quarter <= level[1];
      pass_bank <= bank;
      pass_gain <= gain;
      frame_wframe <= frame;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // clock gate
  logic gclk;
  logic gate_enable;

  assign gate_enable = start | busy;

  pda_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // history reads
  // Read index i is a pulse-pair word: at levels 1 and 2 its low bit picks
  // the first or second word of pair i / 2.
  logic       read_active;
  logic [7:0] read_index;
  logic [7:0] next_index;
  logic [7:0] next_address;
  logic       hist_done_pending;

  assign next_index = read_index + 8'd1;

  always_comb begin
    if (quarter) begin
      next_address = {next_index[7], next_index[0], next_index[6:1]};
    end else if (split) begin
      next_address = {next_index[0], next_index[7:1]};
    end else begin
      next_address = next_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index <= 8'd0;
      hist_raddr <= 8'd0;
      hist_done_pending <= 1'b0;
    end else if (abort) begin
      read_active <= 1'b0;
      hist_done_pending <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
      read_index <= 8'd0;
      hist_raddr <= 8'd0;
      hist_done_pending <= 1'b0;
    end else begin
      hist_done_pending <= read_active && read_index == 8'd255;
      if (read_active) begin
        read_index <= next_index;
        hist_raddr <= next_address;
        if (read_index == 8'd255) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  // Abort masks every request in its own cycle, so nothing is issued after
  // the control unit has decided to stop.
  assign hist_ren[0] = read_active & ~pass_bank & ~abort;
  assign hist_ren[1] = read_active & ~pass_bank & ~abort;
  assign hist_ren[2] = read_active & pass_bank & ~abort;
  assign hist_ren[3] = read_active & pass_bank & ~abort;
  assign hist_done = hist_done_pending & ~abort;

  // read data, two cycles behind the request
  logic       issued_valid;
  logic [7:0] issued_index;
  logic       data_valid;
  logic [7:0] data_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_index <= 8'd0;
      data_valid <= 1'b0;
      data_index <= 8'd0;
    end else if (abort) begin
      issued_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issued_valid <= read_active;
      issued_index <= read_index;
      data_valid <= issued_valid;
      data_index <= issued_index;
    end
  end

  logic [31:0] half_0;
  logic [31:0] half_1;

  assign half_0 = pass_bank ? hist_dout_1_0 : hist_dout_0_0;
  assign half_1 = pass_bank ? hist_dout_1_1 : hist_dout_0_1;

  // pair assembly
  // take_direct: level 0, one word from each half.
  // take_lower: second word of a pair in half 0, first word held.
  // take_upper: the matching pair of half 1, one cycle later.
  logic       take_direct;
  logic       take_lower;
  logic       take_upper;
  logic       hold_first;
  logic [6:0] pair_step;
  logic [7:0] hann_index;

  assign take_direct = data_valid & ~split;
  assign take_lower = data_valid & split & data_index[0];
  assign hold_first = data_valid & split & ~data_index[0];
  assign pair_step = data_index[7:1];
  assign hann_index = quarter ? {pair_step[5:0], 2'b00} : {pair_step, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_upper <= 1'b0;
    end else if (abort) begin
      take_upper <= 1'b0;
    end else begin
      take_upper <= take_lower;
    end
  end

  // phase accumulators
  // Both sets share one row of adders. The active set gives the angle of the
  // pair being taken and steps. At levels 1 and 2 the halves alternate every
  // cycle, so the stepped set waits a cycle while the other one is active.
  // Only one start value is readable per cycle. At start the first set goes
  // into both places, and a cycle later it moves up while the second set
  // loads behind it. At level 2 each set reloads as it turns active after the
  // last pair of its first sub-aperture.
  logic [55:0] active_psi;
  logic [55:0] active_d1;
  logic [55:0] active_d2;
  logic [55:0] active_d3;
  logic [55:0] waiting_psi;
  logic [55:0] waiting_d1;
  logic [55:0] waiting_d2;
  logic [55:0] waiting_d3;
  logic [55:0] stepped_psi;
  logic [55:0] stepped_d1;
  logic [55:0] stepped_d2;
  logic        advance;
  logic        reload;
  logic        load_active;
  logic        load_second;
  logic        load_waiting;
  logic        accumulator_enable;
  logic        accumulator_clk;

  assign advance = take_direct | take_lower | take_upper;
  assign reload = quarter & data_valid & (data_index == 8'd128 | data_index == 8'd129);
  assign load_active = start | reload;
  assign load_waiting = start | load_second;
  assign accumulator_enable = load_active | load_second | advance;
  assign stepped_psi = active_psi + active_d1;
  assign stepped_d1 = active_d1 + active_d2;
  assign stepped_d2 = active_d2 + active_d3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_second <= 1'b0;
      sv_select <= 2'd0;
    end else if (abort) begin
      load_second <= 1'b0;
      sv_select <= 2'd0;
    end else begin
      load_second <= start & (level != 2'd0);
      if (start) begin
        sv_select <= level[1] ? 2'd2 : {1'b0, level[0]};
      end else if (quarter && issued_valid && issued_index == 8'd128) begin
        sv_select <= 2'd1;
      end else if (quarter && issued_valid && issued_index == 8'd129) begin
        sv_select <= 2'd3;
      end else begin
        sv_select <= 2'd0;
      end
    end
  end

  // The accumulators hold most of the time, so they get a gate of their own
  // instead of a hold multiplexer on each of their 448 bits.
  pda_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (accumulator_enable),
    .scan_en (scan_en),
    .gclk    (accumulator_clk)
  );

  // Accumulators and the datapath below have no reset: every value is
  // loaded before use and qualified by a valid bit that has one.
  always_ff @(posedge accumulator_clk) begin
    if (load_active) begin
      active_psi <= sv_data[55:0];
      active_d1 <= sv_data[111:56];
      active_d2 <= sv_data[167:112];
      active_d3 <= sv_data[223:168];
    end else if (split) begin
      active_psi <= waiting_psi;
      active_d1 <= waiting_d1;
      active_d2 <= waiting_d2;
      active_d3 <= waiting_d3;
    end else begin
      active_psi <= stepped_psi;
      active_d1 <= stepped_d1;
      active_d2 <= stepped_d2;
    end

    if (load_waiting) begin
      waiting_psi <= sv_data[55:0];
      waiting_d1 <= sv_data[111:56];
      waiting_d2 <= sv_data[167:112];
      waiting_d3 <= sv_data[223:168];
    end else begin
      waiting_psi <= stepped_psi;
      waiting_d1 <= stepped_d1;
      waiting_d2 <= stepped_d2;
      waiting_d3 <= active_d3;
    end
  end

  // pair registers
  logic [31:0]           first_0;
  logic [31:0]           first_1;
  logic [31:0]           second_1;
  logic [15:0]           upper_tag;
  logic                  pair_valid;
  logic [31:0]           pair_x1;
  logic [31:0]           pair_x2;
  logic [15:0]           pair_tag;
  logic [ANGLE_BITS-1:0] pair_angle;

  always_ff @(posedge gclk) begin
    if (hold_first) begin
      first_0 <= half_0;
      first_1 <= half_1;
    end
    if (take_lower) begin
      second_1 <= half_1;
      upper_tag <= {hann_index, 1'b1, pair_step};
    end

    if (take_direct) begin
      pair_x1 <= half_0;
      pair_x2 <= half_1;
      pair_tag <= {data_index, data_index};
    end else if (take_lower) begin
      pair_x1 <= first_0;
      pair_x2 <= half_0;
      pair_tag <= {hann_index, 1'b0, pair_step};
    end else begin
      pair_x1 <= first_1;
      pair_x2 <= second_1;
      pair_tag <= upper_tag;
    end
    pair_angle <= active_psi[55 -: ANGLE_BITS];
  end

  // conjugate product, partial sums
  // The second operand is cut into a signed high byte and an unsigned low
  // byte. Each sum below is one 16 x 16 reduction, and the two halves are
  // joined in the next stage.
  logic signed [15:0] i1;
  logic signed [15:0] q1;
  logic signed [7:0]  i2_high;
  logic signed [8:0]  i2_low;
  logic signed [7:0]  q2_high;
  logic signed [8:0]  q2_low;

  assign i1 = pair_x1[15:0];
  assign q1 = pair_x1[31:16];
  assign i2_high = pair_x2[15:8];
  assign i2_low = {1'b0, pair_x2[7:0]};
  assign q2_high = pair_x2[31:24];
  assign q2_low = {1'b0, pair_x2[23:16]};

  logic                  partial_valid;
  logic signed [24:0]    re_high;
  logic signed [24:0]    re_low;
  logic signed [24:0]    im_high;
  logic signed [24:0]    im_low;
  logic [15:0]           partial_tag;
  logic [ANGLE_BITS-1:0] partial_angle;

  always_ff @(posedge gclk) begin
    re_high <= i1 * i2_high + q1 * q2_high;
    re_low <= i1 * i2_low + q1 * q2_low;
    im_high <= q1 * i2_high - i1 * q2_high;
    im_low <= q1 * i2_low - i1 * q2_low;
    partial_tag <= pair_tag;
    partial_angle <= pair_angle;
  end

  // conjugate product, sums
  logic                  product_valid;
  logic signed [32:0]    product_re;
  logic signed [32:0]    product_im;
  logic [15:0]           product_tag;
  logic [ANGLE_BITS-1:0] product_angle;

  always_ff @(posedge gclk) begin
    product_re <= (33'(re_high) <<< 8) + 33'(re_low);
    product_im <= (33'(im_high) <<< 8) + 33'(im_low);
    product_tag <= partial_tag;
    product_angle <= partial_angle;
  end

  // gain shift, saturation to 32 bits, then the top W - 2 bits
  function automatic logic [W-1:0] scale(logic signed [32:0] value, logic [3:0] shift);
    logic signed [47:0] wide;
    logic [31:0]        clamped;

    wide = 48'(value) <<< shift;
    if (wide[47:31] == {17{wide[47]}}) begin
      clamped = wide[31:0];
    end else if (wide[47]) begin
      clamped = 32'h8000_0000;
    end else begin
      clamped = 32'h7fff_ffff;
    end
    return W'($signed(clamped[31:34-W]));
  endfunction

  always_ff @(posedge gclk) begin
    rot_in_x <= scale(product_re, pass_gain);
    rot_in_y <= scale(product_im, pass_gain);
    rot_in_angle <= product_angle;
    rot_in_tag <= product_tag;
  end

  // front valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      rot_in_valid <= 1'b0;
    end else if (abort) begin
      pair_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      rot_in_valid <= 1'b0;
    end else begin
      pair_valid <= take_direct | take_lower | take_upper;
      partial_valid <= pair_valid;
      product_valid <= partial_valid;
      rot_in_valid <= product_valid;
    end
  end

  // CORDIC drain after abort
  // The CORDIC cannot be flushed, so after an abort we ignore its output for
  // W + 1 cycles, the time the last sample in flight takes to leave it.
  logic [4:0] flush_count;
  logic       accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= 5'd0;
    end else if (abort) begin
      flush_count <= FLUSH_CYCLES;
    end else if (flush_count != 5'd0) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  assign accept = rot_out_valid & (flush_count == 5'd0);

  // taper coefficient lookup
  logic [14:0]          hann_full;
  logic                 taper_valid;
  logic signed [W-1:0]  rotated_re;
  logic signed [W-1:0]  rotated_im;
  logic [HANN_BITS-1:0] hann;
  logic [7:0]           taper_addr;

  pda_product_hann u_hann (
    .index (rot_out_tag[15:8]),
    .value (hann_full)
  );

  always_ff @(posedge gclk) begin
    rotated_re <= rot_out_x;
    rotated_im <= rot_out_y;
    hann <= hann_full[14 -: HANN_BITS];
    taper_addr <= rot_out_tag[7:0];
  end

  // taper partial products, split like the conjugate product
  logic signed [8:0]                 hann_low;
  logic signed [HANN_HIGH_BITS:0]    hann_high;
  logic                              scaled_valid;
  logic signed [TAPER_LOW_BITS-1:0]  taper_re_low;
  logic signed [TAPER_HIGH_BITS-1:0] taper_re_high;
  logic signed [TAPER_LOW_BITS-1:0]  taper_im_low;
  logic signed [TAPER_HIGH_BITS-1:0] taper_im_high;
  logic [7:0]                        scaled_addr;

  assign hann_low = {1'b0, hann[7:0]};
  assign hann_high = {1'b0, hann[HANN_BITS-1:8]};

  always_ff @(posedge gclk) begin
    taper_re_low <= rotated_re * hann_low;
    taper_re_high <= rotated_re * hann_high;
    taper_im_low <= rotated_im * hann_low;
    taper_im_high <= rotated_im * hann_high;
    scaled_addr <= taper_addr;
  end

  // taper sum and frame write
  logic signed [TAPER_BITS-1:0] tapered_re;
  logic signed [TAPER_BITS-1:0] tapered_im;
  logic signed [15:0]           word_re;
  logic signed [15:0]           word_im;
  logic                         write_valid;

  assign tapered_re = (TAPER_BITS'(taper_re_high) <<< 8) + TAPER_BITS'(taper_re_low);
  assign tapered_im = (TAPER_BITS'(taper_im_high) <<< 8) + TAPER_BITS'(taper_im_low);
  assign word_re = 16'($signed(tapered_re[2*W-2:W-1]));
  assign word_im = 16'($signed(tapered_im[2*W-2:W-1]));

  always_ff @(posedge gclk) begin
    frame_wdata <= {word_im, word_re};
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_waddr <= 8'd0;
    end else begin
      frame_waddr <= scaled_addr;
    end
  end

  // back valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taper_valid <= 1'b0;
      scaled_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (abort) begin
      taper_valid <= 1'b0;
      scaled_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      taper_valid <= accept;
      scaled_valid <= taper_valid;
      write_valid <= scaled_valid;
    end
  end

  // The pass always ends with frame address 255: pair 255 at level 0, and
  // the last pair of half 1 at levels 1 and 2.
  assign frame_wvalid = write_valid & ~abort;
  assign done = write_valid & (frame_waddr == 8'd255) & ~abort;

  // checks
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !busy && sv_select == 2'd0);

  a_second_load_idle: assert property (@(posedge clk) disable iff (!rst_n)
    load_second |-> !advance);

  a_write_in_pass: assert property (@(posedge clk) disable iff (!rst_n)
    frame_wvalid |-> busy);

endmodule
