// Two-word input buffer with a registered ready.
module pda_ingest_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic [31:0] in_data,
  input  logic        in_user,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_user,
  output logic        out_last,
  input  logic        out_pop
);

  logic [31:0] slot_data [2];
  logic [1:0]  slot_user;
  logic [1:0]  slot_last;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;
  logic        push;
  logic [2:0]  room_check;

  assign push = in_valid && in_ready;

  // Ready is a register, so a word may arrive in the cycle after ready is
  // decided. We keep it high only while the count, with that word assumed,
  // stays at one or less.
  assign room_check = {1'b0, count} + {2'b0, in_ready} - {2'b0, out_pop};

  // The port only steers the data into the free slot, so the input path
  // carries no logic from s_axis_tvalid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data[0] <= '0;
      slot_data[1] <= '0;
      slot_user <= '0;
      slot_last <= '0;
    end else if (in_ready) begin
      slot_data[write_slot] <= in_data;
      slot_user[write_slot] <= in_user;
      slot_last[write_slot] <= in_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ out_pop;
      count <= count + {1'b0, push} - {1'b0, out_pop};
      in_ready <= enable && (room_check <= 3'd1);
    end
  end

  assign out_valid = (count != 2'd0);
  assign out_data = slot_data[read_slot];
  assign out_user = slot_user[read_slot];
  assign out_last = slot_last[read_slot];

  // occupancy
  assert property (@(posedge clk) disable iff (!rst_n) out_pop |-> out_valid);
  assert property (@(posedge clk) disable iff (!rst_n) count <= 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (count < 2'd2) || out_pop);

endmodule
