// Pipelined rotation CORDIC, one sample a cycle. The first stage rotates by
// the two top angle bits in exact quarter turns, and each of the W stages
// after it does one shift-and-add iteration, so a sample leaves W + 1 cycles
// after it enters. The gain of about 1.647 is left in the result, and the
// tag travels with the sample unchanged.
module pda_cordic #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [W-1:0] in_x,
  input  logic [W-1:0] in_y,
  input  logic [W+1:0] in_angle,
  input  logic [15:0]  in_tag,

  output logic         out_valid,
  output logic [W-1:0] out_x,
  output logic [W-1:0] out_y,
  output logic [15:0]  out_tag
);

  // atan(2^-i) in units of 2^-18 turns, rounded
  localparam logic [17:0] ATAN18 [16] = '{
    18'd32768,
    18'd19344,
    18'd10221,
    18'd5188,
    18'd2604,
    18'd1303,
    18'd652,
    18'd326,
    18'd163,
    18'd81,
    18'd41,
    18'd20,
    18'd10,
    18'd5,
    18'd3,
    18'd1
  };

  // stage registers, index 0 is the quadrant stage
  logic [W:0]                valid;
  logic signed [W-1:0]       x     [W+1];
  logic signed [W-1:0]       y     [W+1];
  logic signed [W+1:0]       z     [W];
  logic [15:0]               tag   [W+1];

  // clock gate
  // The gate samples its enable in the low phase before the edge it
  // controls, so in_valid itself opens it for the edge that loads stage 0.
  logic gclk;
  logic gate_enable;

  assign gate_enable = in_valid | (|valid);

  pda_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // valid chain
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[W-1:0], in_valid};
    end
  end

  // Data stages have no reset: nothing reads them unless valid is set.

  // quadrant stage
  logic signed [W-1:0] in_x_signed;
  logic signed [W-1:0] in_y_signed;

  assign in_x_signed = in_x;
  assign in_y_signed = in_y;

  always_ff @(posedge gclk) begin
    case (in_angle[W+1:W])
      2'd0: begin
        x[0] <= in_x_signed;
        y[0] <= in_y_signed;
      end
      2'd1: begin
        x[0] <= -in_y_signed;
        y[0] <= in_x_signed;
      end
      2'd2: begin
        x[0] <= -in_x_signed;
        y[0] <= -in_y_signed;
      end
      2'd3: begin
        x[0] <= in_y_signed;
        y[0] <= -in_x_signed;
      end
    endcase
    z[0] <= {2'b00, in_angle[W-1:0]};
    tag[0] <= in_tag;
  end

  // iterations
  for (genvar i = 0; i < W; i++) begin : g_iteration
    localparam logic signed [W+1:0] STEP = ATAN18[i][17:16-W];

    always_ff @(posedge gclk) begin
      if (!z[i][W+1]) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
      end
      tag[i+1] <= tag[i];
    end

    if (i < W - 1) begin : g_angle
      always_ff @(posedge gclk) begin
        if (!z[i][W+1]) begin
          z[i+1] <= z[i] - STEP;
        end else begin
          z[i+1] <= z[i] + STEP;
        end
      end
    end
  end

  // outputs
  assign out_valid = valid[W];
  assign out_x = x[W];
  assign out_y = y[W];
  assign out_tag = tag[W];

endmodule
