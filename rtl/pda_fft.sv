// FFT engine and steering of the two frame banks. A transform runs stages
// level to 7 of an in-place radix-2 decimation-in-frequency FFT, one
// butterfly a cycle in natural order, with no gap between stages. The two
// operands of a butterfly always sit in different banks, so every cycle reads
// one word and writes one word in each bank. Between transforms the banks
// serve the product's frame writes and the accumulator's spectrum reads.
module pda_fft #(
  parameter int W = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  input  logic [1:0]  level,
  input  logic        frame,
  output logic        done,

  input  logic        frame_wvalid,
  input  logic        frame_wframe,
  input  logic [7:0]  frame_waddr,
  input  logic [31:0] frame_wdata,

  input  logic        spec_rvalid,
  input  logic        spec_rframe,
  input  logic [7:0]  spec_raddr,
  output logic [31:0] spec_rdata,

  output logic        bank0_wen,
  output logic [7:0]  bank0_waddr,
  output logic [31:0] bank0_wdata,
  output logic        bank0_ren,
  output logic [7:0]  bank0_raddr,
  input  logic [31:0] bank0_dout,

  output logic        bank1_wen,
  output logic [7:0]  bank1_waddr,
  output logic [31:0] bank1_wdata,
  output logic        bank1_ren,
  output logic [7:0]  bank1_raddr,
  input  logic [31:0] bank1_dout
);

  // twiddle split for the two multiply stages
  localparam int SPLIT = W / 2;
  localparam int LOW_BITS = W + SPLIT + 2;
  localparam int HIGH_BITS = 2 * W - SPLIT;

  // frame address of operand A
  function automatic logic [7:0] operand_address(
    input logic [2:0] stage,
    input logic [6:0] index
  );
    logic [6:0] mask;
    mask = 7'h7f >> stage;
    operand_address = ({index, 1'b0} & ~{mask, 1'b1}) | {1'b0, index & mask};
  endfunction

  // clock gate
  logic gate_enable;
  logic gated_clk;

  pda_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // butterfly issue
  logic       issue_run;
  logic [2:0] issue_stage;
  logic [6:0] issue_index;
  logic       transform_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_run <= 1'b0;
      issue_stage <= 3'd0;
      issue_index <= 7'd0;
      transform_frame <= 1'b0;
    end else if (abort) begin
      issue_run <= 1'b0;
    end else if (start) begin
      issue_run <= 1'b1;
      issue_stage <= {1'b0, level};
      issue_index <= 7'd0;
      transform_frame <= frame;
    end else if (issue_run) begin
      issue_index <= issue_index + 7'd1;
      if (issue_index == 7'd127) begin
        issue_stage <= issue_stage + 3'd1;
        if (issue_stage == 3'd7) begin
          issue_run <= 1'b0;
        end
      end
    end
  end

  logic [7:0] issue_span;
  logic [7:0] issue_address_a;
  logic [7:0] issue_address_b;
  logic [6:0] issue_mask;
  logic [6:0] issue_exponent;
  logic       issue_swap;

  assign issue_span = 8'd128 >> issue_stage;
  assign issue_mask = 7'h7f >> issue_stage;
  assign issue_address_a = operand_address(issue_stage, issue_index);
  assign issue_address_b = issue_address_a | issue_span;
  assign issue_exponent = (issue_index & issue_mask) << issue_stage;

  // parity(a) equals parity(index), and operand A lies in bank parity(a)
  assign issue_swap = ^issue_index;

  // pipeline valids, pipe_valid[k] is the butterfly issued k cycles ago
  logic [8:1] pipe_valid;
  logic       transform_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else if (abort) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[7:1], issue_run};
    end
  end

  assign transform_busy = issue_run | (|pipe_valid[7:1]);
  assign gate_enable = transform_busy | frame_wvalid | spec_rvalid;

  // Datapath registers below run on the gated clock without reset. Nothing
  // acts on them unless a valid or enable flop, which has a reset, says so.

  // read address registers
  always_ff @(posedge gated_clk) begin
    if (issue_run) begin
      bank0_raddr <= {transform_frame, issue_swap ? issue_address_b[7:1] : issue_address_a[7:1]};
      bank1_raddr <= {transform_frame, issue_swap ? issue_address_a[7:1] : issue_address_b[7:1]};
    end else begin
      bank0_raddr <= {spec_rframe, spec_raddr[7:1]};
      bank1_raddr <= {spec_rframe, spec_raddr[7:1]};
    end
  end

  logic spec_bank;

  assign spec_bank = ^spec_raddr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_ren <= 1'b0;
      bank1_ren <= 1'b0;
    end else begin
      bank0_ren <= (issue_run & ~abort) | (spec_rvalid & ~spec_bank);
      bank1_ren <= (issue_run & ~abort) | (spec_rvalid & spec_bank);
    end
  end

  // steering controls, carried to the capture stage
  logic       address_swap;
  logic       access_swap;
  logic       capture_swap;
  logic [6:0] address_exponent;
  logic [6:0] access_exponent;
  logic [6:0] capture_exponent;

  always_ff @(posedge gated_clk) begin
    address_swap <= issue_swap;
    access_swap <= address_swap;
    capture_swap <= access_swap;
    address_exponent <= issue_exponent;
    access_exponent <= address_exponent;
    capture_exponent <= access_exponent;
  end

  // operand steering and twiddle lookup
  logic [31:0]         steer_a;
  logic [31:0]         steer_b;
  logic [W-1:0]        lookup_re;
  logic [W-1:0]        lookup_im;
  logic signed [W-1:0] operand_a_re;
  logic signed [W-1:0] operand_a_im;
  logic signed [W-1:0] operand_b_re;
  logic signed [W-1:0] operand_b_im;
  logic signed [W-1:0] operand_twiddle_re;
  logic signed [W-1:0] operand_twiddle_im;

  assign steer_a = capture_swap ? bank1_dout : bank0_dout;
  assign steer_b = capture_swap ? bank0_dout : bank1_dout;

  pda_fft_twiddle #(.W(W)) u_twiddle (
    .exponent   (capture_exponent),
    .twiddle_re (lookup_re),
    .twiddle_im (lookup_im)
  );

  always_ff @(posedge gated_clk) begin
    operand_a_re <= steer_a[W-1:0];
    operand_a_im <= steer_a[16+W-1:16];
    operand_b_re <= steer_b[W-1:0];
    operand_b_im <= steer_b[16+W-1:16];
    operand_twiddle_re <= lookup_re;
    operand_twiddle_im <= lookup_im;
  end

  // add and subtract
  logic signed [W:0]   sum_re;
  logic signed [W:0]   sum_im;
  logic signed [W-1:0] difference_average_re;
  logic signed [W-1:0] difference_average_im;
  logic signed [W:0]   difference_re;
  logic signed [W:0]   difference_im;
  logic signed [W-1:0] difference_twiddle_re;
  logic signed [W-1:0] difference_twiddle_im;

  assign sum_re = operand_a_re + operand_b_re;
  assign sum_im = operand_a_im + operand_b_im;

  always_ff @(posedge gated_clk) begin
    difference_average_re <= sum_re[W:1];
    difference_average_im <= sum_im[W:1];
    difference_re <= operand_a_re - operand_b_re;
    difference_im <= operand_a_im - operand_b_im;
    difference_twiddle_re <= operand_twiddle_re;
    difference_twiddle_im <= operand_twiddle_im;
  end

  // Multiply, first stage: each twiddle is cut into a signed upper part and
  // an unsigned lower part, and the products with each part are summed
  // apart. The second stage joins the two sums and scales by 2^-W.
  logic signed [W-SPLIT-1:0]   twiddle_high_re;
  logic signed [W-SPLIT-1:0]   twiddle_high_im;
  logic signed [SPLIT:0]       twiddle_low_re;
  logic signed [SPLIT:0]       twiddle_low_im;
  logic signed [HIGH_BITS-1:0] high_sum_re;
  logic signed [HIGH_BITS-1:0] high_sum_im;
  logic signed [LOW_BITS-1:0]  low_sum_re;
  logic signed [LOW_BITS-1:0]  low_sum_im;

  assign twiddle_high_re = difference_twiddle_re[W-1:SPLIT];
  assign twiddle_high_im = difference_twiddle_im[W-1:SPLIT];
  assign twiddle_low_re = {1'b0, difference_twiddle_re[SPLIT-1:0]};
  assign twiddle_low_im = {1'b0, difference_twiddle_im[SPLIT-1:0]};

  // The upper sums are kept modulo 2^HIGH_BITS, because the bits above that
  // never reach the W result bits.
  assign high_sum_re = difference_re * twiddle_high_re - difference_im * twiddle_high_im;
  assign high_sum_im = difference_re * twiddle_high_im + difference_im * twiddle_high_re;
  assign low_sum_re = difference_re * twiddle_low_re - difference_im * twiddle_low_im;
  assign low_sum_im = difference_re * twiddle_low_im + difference_im * twiddle_low_re;

  // the lower SPLIT bits of the lower sums never carry into the result
  logic signed [W-1:0]         partial_average_re;
  logic signed [W-1:0]         partial_average_im;
  logic signed [HIGH_BITS-1:0] partial_high_re;
  logic signed [HIGH_BITS-1:0] partial_high_im;
  logic signed [W+1:0]         partial_low_re;
  logic signed [W+1:0]         partial_low_im;

  always_ff @(posedge gated_clk) begin
    partial_average_re <= difference_average_re;
    partial_average_im <= difference_average_im;
    partial_high_re <= high_sum_re;
    partial_high_im <= high_sum_im;
    partial_low_re <= low_sum_re[LOW_BITS-1:SPLIT];
    partial_low_im <= low_sum_im[LOW_BITS-1:SPLIT];
  end

  // multiply, second stage
  logic signed [HIGH_BITS-1:0] total_re;
  logic signed [HIGH_BITS-1:0] total_im;
  logic signed [W-1:0]         product_average_re;
  logic signed [W-1:0]         product_average_im;
  logic signed [W-1:0]         product_re;
  logic signed [W-1:0]         product_im;

  assign total_re = partial_high_re + HIGH_BITS'(partial_low_re);
  assign total_im = partial_high_im + HIGH_BITS'(partial_low_im);

  always_ff @(posedge gated_clk) begin
    product_average_re <= partial_average_re;
    product_average_im <= partial_average_im;
    product_re <= total_re[HIGH_BITS-1:W-SPLIT];
    product_im <= total_im[HIGH_BITS-1:W-SPLIT];
  end

  // write-back counter, trailing the issue counter by seven cycles
  logic [2:0] write_stage;
  logic [6:0] write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage <= 3'd0;
      write_index <= 7'd0;
    end else if (start) begin
      write_stage <= {1'b0, level};
      write_index <= 7'd0;
    end else if (pipe_valid[7]) begin
      write_index <= write_index + 7'd1;
      if (write_index == 7'd127) begin
        write_stage <= write_stage + 3'd1;
      end
    end
  end

  logic [7:0] write_span;
  logic [7:0] write_address_a;
  logic [7:0] write_address_b;
  logic       write_swap;

  assign write_span = 8'd128 >> write_stage;
  assign write_address_a = operand_address(write_stage, write_index);
  assign write_address_b = write_address_a | write_span;
  assign write_swap = ^write_index;

  // result steering into the write registers
  logic frame_bank;

  assign frame_bank = ^frame_waddr;

  logic signed [W-1:0] bank0_write_re;
  logic signed [W-1:0] bank0_write_im;
  logic signed [W-1:0] bank1_write_re;
  logic signed [W-1:0] bank1_write_im;

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[7]) begin
      bank0_waddr <= {transform_frame, write_swap ? write_address_b[7:1] : write_address_a[7:1]};
      bank1_waddr <= {transform_frame, write_swap ? write_address_a[7:1] : write_address_b[7:1]};
      bank0_write_re <= write_swap ? product_re : product_average_re;
      bank0_write_im <= write_swap ? product_im : product_average_im;
      bank1_write_re <= write_swap ? product_average_re : product_re;
      bank1_write_im <= write_swap ? product_average_im : product_im;
    end else begin
      bank0_waddr <= {frame_wframe, frame_waddr[7:1]};
      bank1_waddr <= {frame_wframe, frame_waddr[7:1]};
      bank0_write_re <= frame_wdata[W-1:0];
      bank0_write_im <= frame_wdata[16+W-1:16];
      bank1_write_re <= frame_wdata[W-1:0];
      bank1_write_im <= frame_wdata[16+W-1:16];
    end
  end

  // Abort cancels only the transform's own accesses. Frame writes and
  // spectrum reads belong to units that get their own abort.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_wen <= 1'b0;
      bank1_wen <= 1'b0;
    end else begin
      bank0_wen <= (pipe_valid[7] & ~abort) | (frame_wvalid & ~frame_bank);
      bank1_wen <= (pipe_valid[7] & ~abort) | (frame_wvalid & frame_bank);
    end
  end

  // sign extension to the bank word
  logic signed [15:0] bank0_wide_re;
  logic signed [15:0] bank0_wide_im;
  logic signed [15:0] bank1_wide_re;
  logic signed [15:0] bank1_wide_im;

  assign bank0_wide_re = 16'(bank0_write_re);
  assign bank0_wide_im = 16'(bank0_write_im);
  assign bank1_wide_re = 16'(bank1_write_re);
  assign bank1_wide_im = 16'(bank1_write_im);
  assign bank0_wdata = {bank0_wide_im, bank0_wide_re};
  assign bank1_wdata = {bank1_wide_im, bank1_wide_re};

  // done with the last write at the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= pipe_valid[7] & ~abort & (write_stage == 3'd7) & (write_index == 7'd127);
    end
  end

  // spectrum read data, bank chosen three cycles after the request
  logic [3:1] spec_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_select <= '0;
    end else begin
      spec_select <= {spec_select[2:1], spec_bank};
    end
  end

  assign spec_rdata = spec_select[3] ? bank1_dout : bank0_dout;

  // assertions

  // ports of a bank on different words
  bank0_ports : assert property (@(posedge clk) disable iff (!rst_n)
    !(bank0_wen && bank0_ren && (bank0_waddr == bank0_raddr)));

  bank1_ports : assert property (@(posedge clk) disable iff (!rst_n)
    !(bank1_wen && bank1_ren && (bank1_waddr == bank1_raddr)));

  // one transform at a time, with no other user while it runs
  start_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(start && transform_busy));

  users_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(transform_busy && (frame_wvalid || spec_rvalid)));

  // Assertion-only logic: the stage of the read now at the banks and the
  // count of finished write-backs, as stage * 128 + index. Synthesis
  // removes both, since nothing else reads them.
  logic [2:0]  check_stage;
  logic [10:0] check_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage <= 3'd0;
      check_written <= 11'd0;
    end else begin
      check_stage <= issue_stage;
      if (start) begin
        check_written <= {2'b00, level, 7'd0};
      end else if (pipe_valid[8]) begin
        check_written <= check_written + 11'd1;
      end
    end
  end

  // index of the butterfly of a stage that wrote a word
  function automatic logic [6:0] writer_index(
    input logic [2:0] stage,
    input logic [6:0] word,
    input logic       bank
  );
    logic [7:0] address;
    logic [6:0] mask;
    address = {word, (^word) ^ bank};
    mask = 7'h7f >> stage;
    writer_index = (address[7:1] & ~mask) | (address[6:0] & mask);
  endfunction

  logic [2:0]  check_previous;
  logic [10:0] check_needed0;
  logic [10:0] check_needed1;

  assign check_previous = check_stage - 3'd1;
  assign check_needed0 = {1'b0, check_previous, writer_index(check_previous, bank0_raddr[6:0], 1'b0)};
  assign check_needed1 = {1'b0, check_previous, writer_index(check_previous, bank1_raddr[6:0], 1'b1)};

  // a read of stage st + 1 comes after the write of stage st
  bank0_order : assert property (@(posedge clk) disable iff (!rst_n)
    (pipe_valid[1] && (check_stage != 3'd0)) |-> (check_written > check_needed0));

  bank1_order : assert property (@(posedge clk) disable iff (!rst_n)
    (pipe_valid[1] && (check_stage != 3'd0)) |-> (check_written > check_needed1));

endmodule
