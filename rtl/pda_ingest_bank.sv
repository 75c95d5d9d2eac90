// Front-end side of the four-phase handshake for one history bank.
module pda_ingest_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic handover,
  input  logic write,
  input  logic ack,
  output logic req,
  output logic free
);

  logic ack_seen;
  logic raise;
  logic release_wait;

  pda_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Req rises one cycle after the descriptor is written, together with the
  // last history write, so the descriptor has settled a full cycle before
  // the core can see the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raise <= 1'b0;
      req <= 1'b0;
      release_wait <= 1'b0;
    end else if (clear) begin
      raise <= 1'b0;
      req <= 1'b0;
      release_wait <= 1'b0;
    end else begin
      raise <= handover;
      if (raise) begin
        req <= 1'b1;
      end else if (req && ack_seen) begin
        req <= 1'b0;
        release_wait <= 1'b1;
      end else if (release_wait && !ack_seen) begin
        release_wait <= 1'b0;
      end
    end
  end

  // A stale ack after a core reset also keeps the bank closed.
  assign free = !raise && !req && !release_wait && !ack_seen;

  // ownership
  assert property (@(posedge clk) disable iff (!rst_n) write |-> !req && !release_wait && !ack_seen);
  assert property (@(posedge clk) disable iff (!rst_n) handover |-> free);

endmodule
