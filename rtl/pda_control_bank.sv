// Core side of the four-phase handshake for one history bank.
module pda_control_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic req,
  input  logic take,
  input  logic give,
  output logic ready,
  output logic own,
  output logic ack
);

  logic req_seen;

  pda_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own <= 1'b0;
      ack <= 1'b0;
    end else if (clear) begin
      own <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (take) begin
        own <= 1'b1;
      end
      if (give) begin
        own <= 1'b0;
        ack <= 1'b1;
      end else if (ack && !req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Ack stays high until req is seen low, so a request that is still high
  // from the last bin is never taken twice.
  assign ready = req_seen && !ack && !own;

  // ownership
  assert property (@(posedge clk) disable iff (!rst_n) take |-> ready);
  assert property (@(posedge clk) disable iff (!rst_n) give |-> own);
  assert property (@(posedge clk) disable iff (!rst_n) own |-> !ack);

  // A front-end reset drops req and is seen through another synchronizer,
  // which may resolve one cycle later.
  assert property (@(posedge clk) disable iff (!rst_n) own && !req_seen && !clear |=> clear);

endmodule
