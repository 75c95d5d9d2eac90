// Restoring divider for the interpolation ratio, one quotient bit a cycle.
module pda_peak_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        step,
  input  logic [32:0] dividend,
  input  logic [34:0] divisor,
  output logic [12:0] quotient
);

  logic [35:0] remainder;
  logic        first_step;
  logic [35:0] shifted;
  logic [36:0] difference;

  // The first step compares the dividend itself, so quotient bit 12 flags a
  // ratio of one or more. The remainder may then wrap, which is harmless
  // because such a quotient is clamped.
  assign shifted = first_step ? remainder : {remainder[34:0], 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 36'd0;
      quotient <= 13'd0;
      first_step <= 1'b0;
    end else if (load) begin
      remainder <= {3'b000, dividend};
      quotient <= 13'd0;
      first_step <= 1'b1;
    end else if (step) begin
      first_step <= 1'b0;
      quotient <= {quotient[11:0], ~difference[36]};
      if (!difference[36]) begin
        remainder <= difference[35:0];
      end else begin
        remainder <= shifted;
      end
    end
  end

endmodule
