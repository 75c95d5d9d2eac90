// Peak interpolation. For each sub-aperture we read the sum at the peak and at
// the frame addresses of its two neighbouring bins, form the parabolic
// estimate with a sequential divider and correct it for the Hann window by
// linear interpolation in a small table. The result is the tone frequency of
// the sub-aperture in units of 2^-12 bins, held in offsets until the next start.
module pda_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         abort,
  input  logic [1:0]   level,
  output logic         done,

  input  logic [31:0]  peak_addr,

  output logic         sum_rvalid,
  output logic [7:0]   sum_raddr,
  input  logic [31:0]  sum_rdata,

  output logic [127:0] offsets
);

  localparam logic [11:0] DTAB [0:8] = '{
    12'd0, 12'd495, 12'd912, 12'd1235, 12'd1482, 12'd1673, 12'd1824, 12'd1947, 12'd2048
  };

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    READ,
    MAGNITUDE,
    DIVIDE,
    LOOKUP,
    STORE
  } state_t;

  state_t     state;
  logic [1:0] level_q;
  logic [1:0] sub;
  logic [3:0] step;
  logic       gclk;

  pda_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | (state != IDLE)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse[i] = value[7-i];
    end
  endfunction

  // neighbour addresses
  logic [7:0] peak;
  logic [7:0] bin_mask;
  logic [7:0] bin;
  logic [7:0] bin_minus;
  logic [7:0] bin_plus;
  logic [7:0] address_minus;
  logic [7:0] address_plus;

  assign peak = peak_addr[8*sub +: 8];
  assign bin_mask = 8'hff >> level_q;
  assign bin = reverse(peak & bin_mask) >> level_q;
  assign bin_minus = (bin - 8'd1) & bin_mask;
  assign bin_plus = (bin + 8'd1) & bin_mask;
  assign address_minus = (peak & ~bin_mask) | (reverse(bin_minus) >> level_q);
  assign address_plus = (peak & ~bin_mask) | (reverse(bin_plus) >> level_q);

  // sequencing
  logic last_sub;

  assign last_sub = sub == ((2'd1 << level_q) - 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      level_q <= 2'd0;
      sub <= 2'd0;
      step <= 4'd0;
      done <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      step <= step + 4'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            level_q <= level;
            sub <= 2'd0;
          end
        end
        SETUP: begin
          state <= READ;
          step <= 4'd0;
        end
        READ: begin
          if (step == 4'd6) begin
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          state <= DIVIDE;
          step <= 4'd0;
        end
        DIVIDE: begin
          if (step == 4'd12) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= STORE;
        end
        STORE: begin
          if (last_sub) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= SETUP;
            sub <= sub + 2'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // sum reads: minus, zero and plus on three consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_rvalid <= 1'b0;
      sum_raddr <= 8'd0;
    end else if (abort) begin
      sum_rvalid <= 1'b0;
    end else if (state == SETUP) begin
      sum_rvalid <= 1'b1;
      sum_raddr <= address_minus;
    end else if (state == READ && step == 4'd0) begin
      sum_raddr <= peak;
    end else if (state == READ && step == 4'd1) begin
      sum_raddr <= address_plus;
    end else begin
      sum_rvalid <= 1'b0;
    end
  end

  // numerator P+ - P- and half the denominator, 2 P0 - P+ - P-, built as the
  // sums arrive. The sum is registered first: it comes from the SRAM output
  // register through the accumulator's read mux, and the 35-bit adds after
  // it would not fit in the same cycle.
  logic [31:0]        sum_q;
  logic signed [34:0] sum_value;
  logic signed [32:0] numerator;
  logic signed [34:0] curvature;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= 32'd0;
    end else begin
      sum_q <= sum_rdata;
    end
  end

  assign sum_value = signed'({3'b000, sum_q});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      numerator <= '0;
      curvature <= '0;
    end else if (state == READ) begin
      if (step == 4'd4) begin
        numerator <= 33'(-sum_value);
        curvature <= -sum_value;
      end
      if (step == 4'd5) begin
        curvature <= curvature + (sum_value <<< 1);
      end
      if (step == 4'd6) begin
        numerator <= numerator + 33'(sum_value);
        curvature <= curvature - sum_value;
      end
    end
  end

  // ratio
  logic [32:0] magnitude;
  logic        negative;
  logic        flat;
  logic [12:0] quotient;

  assign magnitude = numerator[32] ? 33'(-numerator) : 33'(numerator);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= 1'b0;
      flat <= 1'b0;
    end else if (state == MAGNITUDE) begin
      negative <= numerator[32];
      flat <= curvature == '0;
    end
  end

  pda_peak_divider u_divider (
    .clk      (gclk),
    .rst_n    (rst_n),
    .load     (state == MAGNITUDE),
    .step     (state == DIVIDE),
    .dividend (magnitude),
    .divisor  ({curvature[33:0], 1'b0}),
    .quotient (quotient)
  );

  // window correction
  logic [10:0] ratio;
  logic [2:0]  index;
  logic [11:0] table_low;
  logic [8:0]  table_step;
  logic [11:0] correction_base;
  logic [16:0] correction_product;

  always_comb begin
    if (flat) begin
      ratio = 11'd0;
    end else if (quotient[12] || quotient[11]) begin
      ratio = 11'd2047;
    end else begin
      ratio = quotient[10:0];
    end
  end

  assign index = ratio[10:8];
  assign table_low = DTAB[{1'b0, index}];
  assign table_step = 9'(DTAB[{1'b0, index} + 4'd1] - DTAB[{1'b0, index}]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      correction_base <= 12'd0;
      correction_product <= 17'd0;
    end else if (state == LOOKUP) begin
      correction_base <= table_low;
      correction_product <= table_step * ratio[7:0];
    end
  end

  // offset of the sub-aperture
  logic [11:0]        correction;
  logic signed [12:0] signed_correction;
  logic signed [7:0]  signed_bin;
  logic signed [31:0] offset;

  assign correction = correction_base + 12'(correction_product >> 8);
  assign signed_correction = negative ? -signed'({1'b0, correction}) : signed'({1'b0, correction});

  // bins in the upper half of the sub-aperture are negative frequencies
  always_comb begin
    case (level_q)
      2'd1: signed_bin = signed'({bin[6], bin[6:0]});
      2'd2: signed_bin = signed'({{2{bin[5]}}, bin[5:0]});
      default: signed_bin = signed'(bin);
    endcase
  end

  assign offset = (signed'(32'(signed_bin)) <<< 12) + 32'(signed_correction);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      offsets <= 128'd0;
    end else if (state == IDLE && start) begin
      offsets <= 128'd0;
    end else if (state == STORE) begin
      // constant slices: a slice at a variable offset is read back wrongly
      // from the netlist that the mutation flow simulates
      for (int s = 0; s < 4; s++) begin
        if (sub == 2'(s)) begin
          offsets[32*s +: 32] <= offset;
        end
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    start |-> state == IDLE && level != 2'd3);

  // the neighbour addresses are formed from peak_addr while the unit runs
  assert property (@(posedge clk) disable iff (!rst_n)
    state != IDLE |-> $stable(peak_addr));

  // the peak is the largest sum of its sub-aperture, so the parabola opens down
  assert property (@(posedge clk) disable iff (!rst_n)
    state == MAGNITUDE |-> !curvature[34]);

endmodule
