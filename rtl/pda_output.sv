// Result packet, captured at send and shifted out on the output stream.
module pda_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         send,
  input  logic [31:0]  header,
  input  logic [31:0]  a2,
  input  logic [31:0]  a3,
  input  logic [31:0]  a4,
  input  logic [127:0] offsets,
  output logic         busy,

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // words 1 to 7 wait here while word 0 is on the port
  logic [31:0] pending [1:7];
  logic [2:0]  count;
  logic        estimate;

  assign estimate = header[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= 32'd0;
      count <= 3'd0;
      for (int k = 1; k <= 7; k++) begin
        pending[k] <= 32'd0;
      end
    end else if (send) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= header;
      count <= 3'd0;
      pending[1] <= a2;
      pending[2] <= a3;
      pending[3] <= a4;
      for (int s = 0; s < 4; s++) begin
        pending[4+s] <= estimate ? offsets[32*s +: 32] : 32'd0;
      end
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tlast) begin
        m_axis_tvalid <= 1'b0;
        m_axis_tlast <= 1'b0;
      end else begin
        m_axis_tdata <= pending[1];
        m_axis_tlast <= count == 3'd6;
        count <= count + 3'd1;
        for (int k = 1; k < 7; k++) begin
          pending[k] <= pending[k+1];
        end
      end
    end
  end

  assign busy = m_axis_tvalid;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    send |-> !busy);

  assert property (@(posedge clk) disable iff (!rst_n)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast));

endmodule
