// Power accumulation into the sum SRAM. An operation reads one spectrum frame
// from the transform banks, one address a cycle, squares each word and adds the
// power into the matching word of u_acc, saturating at 2^32 - 1. While the new
// sums are written we keep the largest one of each sub-aperture, so the peak
// addresses are ready when the operation ends. Between operations the SRAM read
// port serves the peak unit.
module pda_accum #(
  parameter int W = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  input  logic [1:0]  level,
  input  logic        frame,
  input  logic        first,
  output logic        done,

  output logic        spec_rvalid,
  output logic        spec_rframe,
  output logic [7:0]  spec_raddr,
  input  logic [31:0] spec_rdata,

  output logic        sram_wen,
  output logic [7:0]  sram_waddr,
  output logic [31:0] sram_wdata,
  output logic        sram_ren,
  output logic [7:0]  sram_raddr,
  input  logic [31:0] sram_dout,

  output logic [31:0] peak_addr,

  input  logic        sum_rvalid,
  input  logic [7:0]  sum_raddr,
  output logic [31:0] sum_rdata
);

  localparam int LOW = W / 2;
  localparam int HIGH = W - LOW;
  localparam int SHIFT = 2 * W - 24;

  // stage k holds the word whose spectrum read was issued k cycles earlier
  localparam int DATA_STAGE = 3;
  localparam int SUM_STAGE = 6;

  // operation state
  logic       running;
  logic [1:0] level_q;
  logic       first_q;
  logic [SUM_STAGE:1] stage_valid;
  logic       busy;
  logic       gate_enable;
  logic       gclk;

  assign busy = running | (|stage_valid) | sram_wen;
  assign gate_enable = start | busy;

  pda_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // spectrum reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      spec_raddr <= 8'd0;
      spec_rframe <= 1'b0;
      level_q <= 2'd0;
      first_q <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      spec_raddr <= 8'd0;
      spec_rframe <= frame;
      level_q <= level;
      first_q <= first;
    end else if (running) begin
      spec_raddr <= spec_raddr + 8'd1;
      if (spec_raddr == 8'd255) begin
        running <= 1'b0;
      end
    end
  end

  assign spec_rvalid = running;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SUM_STAGE-1:1], running};
    end
  end

  // address pipeline
  logic [7:0] stage_address [1:SUM_STAGE];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= SUM_STAGE; k++) begin
        stage_address[k] <= 8'd0;
      end
    end else begin
      stage_address[1] <= spec_raddr;
      for (int k = 2; k <= SUM_STAGE; k++) begin
        stage_address[k] <= stage_address[k-1];
      end
    end
  end

  // spectrum word capture
  logic signed [W-1:0] re;
  logic signed [W-1:0] im;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      re <= '0;
      im <= '0;
    end else begin
      re <= spec_rdata[W-1:0];
      im <= spec_rdata[16+W-1:16];
    end
  end

  // Squares, first half. With re = h * 2^LOW + l we form h^2, h * l and l^2,
  // because squares of the halves take fewer gates than full products.
  logic signed [2*HIGH-1:0] re_high_high;
  logic signed [W:0]        re_high_low;
  logic [2*LOW-1:0]         re_low_low;
  logic signed [2*HIGH-1:0] im_high_high;
  logic signed [W:0]        im_high_low;
  logic [2*LOW-1:0]         im_low_low;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      re_high_high <= '0;
      re_high_low <= '0;
      re_low_low <= '0;
      im_high_high <= '0;
      im_high_low <= '0;
      im_low_low <= '0;
    end else begin
      re_high_high <= signed'(re[W-1:LOW]) * signed'(re[W-1:LOW]);
      re_high_low <= signed'(re[W-1:LOW]) * signed'({1'b0, re[LOW-1:0]});
      re_low_low <= re[LOW-1:0] * re[LOW-1:0];
      im_high_high <= signed'(im[W-1:LOW]) * signed'(im[W-1:LOW]);
      im_high_low <= signed'(im[W-1:LOW]) * signed'({1'b0, im[LOW-1:0]});
      im_low_low <= im[LOW-1:0] * im[LOW-1:0];
    end
  end

  // squares, second half: sum and scale
  logic signed [2*W:0] square_sum;
  logic [23:0]         power;

  assign square_sum = (((2*W+1)'(re_high_high) + (2*W+1)'(im_high_high)) <<< (2*LOW))
                    + (((2*W+1)'(re_high_low) + (2*W+1)'(im_high_low)) <<< (LOW+1))
                    + (2*W+1)'(signed'({1'b0, re_low_low}))
                    + (2*W+1)'(signed'({1'b0, im_low_low}));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      power <= 24'd0;
    end else begin
      power <= square_sum[2*W-1:SHIFT];
    end
  end

  // read-modify-write
  logic [32:0] raw_sum;
  logic [31:0] new_sum;

  assign raw_sum = {1'b0, sram_dout} + {9'd0, power};

  always_comb begin
    if (first_q) begin
      new_sum = {8'd0, power};
    end else if (raw_sum[32]) begin
      new_sum = 32'hffff_ffff;
    end else begin
      new_sum = raw_sum[31:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sram_waddr <= 8'd0;
      sram_wdata <= 32'd0;
    end else begin
      sram_waddr <= stage_address[SUM_STAGE];
      sram_wdata <= new_sum;
    end
  end

  // done follows the last write by a cycle, so peak_addr is final while it is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wen <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      sram_wen <= 1'b0;
      done <= 1'b0;
    end else begin
      sram_wen <= stage_valid[SUM_STAGE];
      done <= sram_wen && sram_waddr == 8'd255;
    end
  end

  // The old sum is requested four cycles after its spectrum word, so it meets
  // the power in the sum stage. The first bin of a pass writes the power alone
  // and reads nothing. Between operations the port serves the peak unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_ren <= 1'b0;
      sram_raddr <= 8'd0;
    end else if (abort) begin
      sram_ren <= 1'b0;
    end else if (running || stage_valid[DATA_STAGE:1] != '0) begin
      sram_ren <= stage_valid[DATA_STAGE] & ~first_q;
      sram_raddr <= stage_address[DATA_STAGE];
    end else begin
      sram_ren <= sum_rvalid;
      sram_raddr <= sum_raddr;
    end
  end

  assign sum_rdata = sram_dout;

  // peak tracking over the new sums
  logic [7:0]  offset_mask;
  logic [1:0]  sub;
  logic        sub_first;
  logic [31:0] best_sum;

  assign offset_mask = 8'hff >> level_q;
  assign sub = (level_q == 2'd2) ? sram_waddr[7:6] : ((level_q == 2'd1) ? {1'b0, sram_waddr[7]} : 2'd0);
  assign sub_first = (sram_waddr & offset_mask) == 8'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_sum <= 32'd0;
      peak_addr <= 32'd0;
    end else if (start) begin
      peak_addr <= 32'd0;
    end else if (sram_wen && (sub_first || sram_wdata > best_sum)) begin
      best_sum <= sram_wdata;
      // constant slices: a slice at a variable offset is read back wrongly
      // from the netlist that the mutation flow simulates
      for (int s = 0; s < 4; s++) begin
        if (sub == 2'(s)) begin
          peak_addr[8*s +: 8] <= sram_waddr;
        end
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !(sram_wen && sram_ren && sram_waddr == sram_raddr));

  assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !running && stage_valid == '0 && level != 2'd3);

  assert property (@(posedge clk) disable iff (!rst_n)
    sum_rvalid |-> !busy && !start);

endmodule
