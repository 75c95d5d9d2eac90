// Two-port 256x32 SRAM with port A writing and port B reading. BIST is tied
// off, and the read data is registered at the macro's pin edge, so a read
// requested in cycle c is on dout_b in cycle c + 2.
module pda_sram_2p (
  input  logic        clk_a,
  input  logic        wen_a,
  input  logic [7:0]  addr_a,
  input  logic [31:0] din_a,
  input  logic        clk_b,
  input  logic        ren_b,
  input  logic [7:0]  addr_b,
  output logic [31:0] dout_b
);

  logic [31:0] macro_dout;

  // nothing else may load A_DOUT or B_DOUT: the read path has about 0.7 ns left
  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk_a),
    .A_MEN       (wen_a),
    .A_WEN       (wen_a),
    .A_REN       (1'b0),
    .A_ADDR      (addr_a),
    .A_DIN       (din_a),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_b),
    .B_MEN       (ren_b),
    .B_WEN       (1'b0),
    .B_REN       (ren_b),
    .B_ADDR      (addr_b),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  always_ff @(posedge clk_b) begin
    dout_b <= macro_dout;
  end

endmodule
