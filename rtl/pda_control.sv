// Core sequencer. It takes the history banks 0, 1, 0, 1 as the front end
// hands them over, and runs the core units for each bin from its descriptor:
// the product pass together with the accumulation of the previous bin, then
// the FFT. At the end of a pass it accumulates the last bin, refits the
// coefficients and sends the result packet. A front-end reset, seen through a
// synchronizer, lets a pass whose last bank is already back run on to its
// packet. Any other started pass has its units stopped and ends as aborted.
module pda_control (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          fe_rst_n,

  input  logic [1:0]    bank_req,
  output logic [1:0]    bank_ack,
  input  logic [122:0]  desc0,
  input  logic [122:0]  desc1,

  output logic          prod_start,
  output logic          prod_abort,
  output logic          prod_bank,
  output logic [1:0]    prod_level,
  output logic [3:0]    prod_gain,
  output logic          prod_frame,
  input  logic          prod_hist_done,
  input  logic          prod_done,

  output logic          fft_start,
  output logic          fft_abort,
  output logic [1:0]    fft_level,
  output logic          fft_frame,
  input  logic          fft_done,

  output logic          acc_start,
  output logic          acc_abort,
  output logic [1:0]    acc_level,
  output logic          acc_frame,
  output logic          acc_first,
  input  logic          acc_done,

  output logic          peak_start,
  output logic          peak_abort,
  output logic [1:0]    peak_level,
  input  logic          peak_done,

  output logic          coef_load,
  output logic [31:0]   coef_load_a2,
  output logic [31:0]   coef_load_a3,
  output logic [31:0]   coef_load_a4,
  output logic          sv_start,
  output logic [1:0]    sv_level,
  input  logic          sv_done,
  output logic          update_start,
  output logic [1:0]    update_level,
  input  logic          update_done,

  output logic          out_send,
  output logic [31:0]   out_header,
  input  logic          out_busy
);

  typedef enum logic [3:0] {
    IDLE,
    DECIDE,
    ABORT_SEND,
    LOAD,
    SV_START,
    SV_WAIT,
    DISPATCH,
    PRODUCT,
    TRANSFORM,
    LAST_ACC,
    LAST_ACC_WAIT,
    PEAK,
    PEAK_WAIT,
    UPDATE_WAIT,
    SEND
  } state_t;

  state_t state;

  // front-end reset, seen as data
  logic fe_ok;
  logic fe_ok_last;
  logic fe_reset_seen;

  pda_sync u_fe_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_rst_n),
    .q     (fe_ok)
  );

  // bin and pass state
  logic       bin_first;
  logic       bin_last;
  logic       bin_dropped;
  logic [8:0] bin_drops;
  logic [1:0] bin_level;
  logic [3:0] bin_gain;
  logic       bin_load;
  logic       pass_open;
  logic [1:0] pass_level;
  logic [8:0] pass_drops;
  logic [7:0] pass_count;
  logic       acc_fresh;
  logic       pending;
  logic       frame;
  logic       history_done;
  logic       first_waiting;

  // banks
  logic       bank;
  logic [1:0] ready;
  logic [1:0] own;
  logic [1:0] take;
  logic [1:0] give;
  logic       take_now;
  logic       give_now;

  assign take_now = fe_ok && (state == IDLE) && ready[bank];
  assign give_now = fe_ok && (((state == PRODUCT) && prod_hist_done) || ((state == DISPATCH) && bin_dropped));
  assign take[0] = take_now && !bank;
  assign take[1] = take_now && bank;
  assign give[0] = give_now && !bank;
  assign give[1] = give_now && bank;

  pda_control_bank u_bank0 (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (!fe_ok),
    .req   (bank_req[0]),
    .take  (take[0]),
    .give  (give[0]),
    .ready (ready[0]),
    .own   (own[0]),
    .ack   (bank_ack[0])
  );

  pda_control_bank u_bank1 (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (!fe_ok),
    .req   (bank_req[1]),
    .take  (take[1]),
    .give  (give[1]),
    .ready (ready[1]),
    .own   (own[1]),
    .ack   (bank_ack[1])
  );

  // Descriptor fields cross from the front end without synchronizers. They
  // are read only while the bank is owned, when they cannot change.
  logic [122:0] desc;

  assign desc = bank ? desc1 : desc0;
  assign coef_load_a2 = desc[58:27];
  assign coef_load_a3 = desc[90:59];
  assign coef_load_a4 = desc[122:91];

  // units in flight
  logic hist_busy;
  logic prod_busy;
  logic acc_busy;
  logic sv_busy;
  logic update_busy;
  logic prod_clear;
  logic acc_clear;

  assign prod_clear = !prod_busy || prod_done;
  assign acc_clear = !acc_busy || acc_done;

  // A pass whose last bank has gone back needs no more history and runs on
  // through a front-end reset. Any other pass has its units stopped in the
  // cycle the reset is seen, so that not one more history read is issued.
  logic unit_abort;

  assign fe_reset_seen = fe_ok_last && !fe_ok;
  assign unit_abort = fe_reset_seen && !history_done;
  assign prod_abort = unit_abort;
  assign fft_abort = unit_abort;
  assign acc_abort = unit_abort;
  assign peak_abort = unit_abort;

  assign prod_bank = bank;
  assign prod_level = bin_level;
  assign prod_gain = bin_gain;
  assign prod_frame = frame;
  assign fft_level = pass_level;
  assign fft_frame = frame;
  assign acc_level = pass_level;
  assign peak_level = pass_level;
  assign update_level = pass_level;
  assign sv_level = bin_level;

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fe_ok_last <= 1'b0;
      bank <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
      bin_dropped <= 1'b0;
      bin_drops <= '0;
      bin_level <= '0;
      bin_gain <= '0;
      bin_load <= 1'b0;
      pass_open <= 1'b0;
      pass_level <= '0;
      pass_drops <= '0;
      pass_count <= 8'd1;
      acc_fresh <= 1'b1;
      pending <= 1'b0;
      frame <= 1'b0;
      history_done <= 1'b0;
      first_waiting <= 1'b0;
      hist_busy <= 1'b0;
      prod_busy <= 1'b0;
      acc_busy <= 1'b0;
      prod_start <= 1'b0;
      fft_start <= 1'b0;
      acc_start <= 1'b0;
      acc_frame <= 1'b0;
      acc_first <= 1'b0;
      peak_start <= 1'b0;
      coef_load <= 1'b0;
      sv_start <= 1'b0;
      update_start <= 1'b0;
      out_send <= 1'b0;
      out_header <= '0;
    end else begin
      fe_ok_last <= fe_ok;
      prod_start <= 1'b0;
      fft_start <= 1'b0;
      acc_start <= 1'b0;
      peak_start <= 1'b0;
      coef_load <= 1'b0;
      sv_start <= 1'b0;
      update_start <= 1'b0;
      out_send <= 1'b0;

      if (prod_done) begin
        prod_busy <= 1'b0;
      end
      if (acc_done) begin
        acc_busy <= 1'b0;
      end
      if (give_now) begin
        bank <= !bank;
      end
      if (give_now && bin_last) begin
        history_done <= 1'b1;
      end
      if (!fe_ok) begin
        bank <= 1'b0;
      end

      // A first bin whose load is not applied yet is dropped, and a started
      // pass goes on to send its aborted packet.
      if (unit_abort) begin
        state <= pass_open ? ABORT_SEND : IDLE;
        first_waiting <= 1'b0;
        pending <= 1'b0;
        hist_busy <= 1'b0;
        prod_busy <= 1'b0;
        acc_busy <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (take_now) begin
              bin_first <= desc[8];
              bin_last <= desc[9];
              bin_dropped <= desc[10];
              bin_drops <= desc[19:11];
              bin_level <= desc[21:20];
              bin_gain <= desc[25:22];
              bin_load <= desc[26];
              state <= DECIDE;
            end
          end

          DECIDE: begin
            if (!bin_first) begin
              state <= DISPATCH;
            end else if (pass_open) begin
              first_waiting <= 1'b1;
              state <= ABORT_SEND;
            end else begin
              state <= LOAD;
            end
          end

          // the old pass leaves with its coefficients, before the load
          ABORT_SEND: begin
            if (!out_busy && !out_send) begin
              out_send <= 1'b1;
              out_header <= {4'b1010, 7'd0, pass_drops, 1'b1, 1'b0, pass_level, pass_count};
              pass_count <= pass_count + 8'd1;
              pass_open <= 1'b0;
              state <= first_waiting ? LOAD : IDLE;
            end
          end

          // A start-value run or update cut short by a front-end reset may
          // still be going, so the refit is left to finish it first.
          LOAD: begin
            if (!sv_busy && !update_busy) begin
              coef_load <= bin_load;
              pass_open <= 1'b1;
              pass_level <= bin_level;
              pass_drops <= bin_drops;
              acc_fresh <= 1'b1;
              pending <= 1'b0;
              state <= SV_START;
            end
          end

          SV_START: begin
            sv_start <= 1'b1;
            state <= SV_WAIT;
          end

          SV_WAIT: begin
            if (sv_done) begin
              state <= DISPATCH;
            end
          end

          DISPATCH: begin
            pass_drops <= bin_drops;
            if (bin_dropped) begin
              state <= bin_last ? LAST_ACC : IDLE;
            end else begin
              prod_start <= 1'b1;
              frame <= !frame;
              hist_busy <= 1'b1;
              prod_busy <= 1'b1;
              if (pending) begin
                acc_start <= 1'b1;
                acc_frame <= frame;
                acc_first <= acc_fresh;
                acc_fresh <= 1'b0;
                acc_busy <= 1'b1;
                pending <= 1'b0;
              end
              state <= PRODUCT;
            end
          end

          // the bank goes back at hist_done, the transform waits for both units
          PRODUCT: begin
            if (prod_hist_done) begin
              hist_busy <= 1'b0;
            end
            if (prod_clear && acc_clear && (!hist_busy || prod_hist_done)) begin
              fft_start <= 1'b1;
              state <= TRANSFORM;
            end
          end

          TRANSFORM: begin
            if (fft_done) begin
              pending <= 1'b1;
              state <= bin_last ? LAST_ACC : IDLE;
            end
          end

          LAST_ACC: begin
            if (pending) begin
              acc_start <= 1'b1;
              acc_frame <= frame;
              acc_first <= acc_fresh;
              acc_fresh <= 1'b0;
              acc_busy <= 1'b1;
              pending <= 1'b0;
              state <= LAST_ACC_WAIT;
            end else begin
              state <= PEAK;
            end
          end

          LAST_ACC_WAIT: begin
            if (acc_done) begin
              state <= PEAK;
            end
          end

          PEAK: begin
            if (acc_fresh) begin
              state <= SEND;
            end else begin
              peak_start <= 1'b1;
              state <= PEAK_WAIT;
            end
          end

          PEAK_WAIT: begin
            if (peak_done) begin
              update_start <= 1'b1;
              state <= UPDATE_WAIT;
            end
          end

          UPDATE_WAIT: begin
            if (update_done) begin
              state <= SEND;
            end
          end

          SEND: begin
            if (!out_busy && !out_send) begin
              out_send <= 1'b1;
              out_header <= {4'b1010, 7'd0, pass_drops, 1'b0, !acc_fresh, pass_level, pass_count};
              pass_count <= pass_count + 8'd1;
              pass_open <= 1'b0;
              history_done <= 1'b0;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // The refit has no abort, so its runs are tracked across a front-end reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_busy <= 1'b0;
      update_busy <= 1'b0;
    end else begin
      if (sv_done) begin
        sv_busy <= 1'b0;
      end else if (sv_start) begin
        sv_busy <= 1'b1;
      end
      if (update_done) begin
        update_busy <= 1'b0;
      end else if (update_start) begin
        update_busy <= 1'b1;
      end
    end
  end

  // history ownership
  assert property (@(posedge clk) disable iff (!rst_n) hist_busy |-> own[bank]);
  assert property (@(posedge clk) disable iff (!rst_n) prod_start |-> own[bank]);

  // descriptors hold still while owned
  assert property (@(posedge clk) disable iff (!rst_n) own[0] && $past(own[0]) |-> desc0 == $past(desc0));
  assert property (@(posedge clk) disable iff (!rst_n) own[1] && $past(own[1]) |-> desc1 == $past(desc1));

  // sequencing
  assert property (@(posedge clk) disable iff (!rst_n) (state == DECIDE) && !bin_first |-> pass_open);
  assert property (@(posedge clk) disable iff (!rst_n) prod_done |-> !hist_busy || prod_hist_done);
  assert property (@(posedge clk) disable iff (!rst_n) fft_start |-> !prod_busy && !acc_busy);
  assert property (@(posedge clk) disable iff (!rst_n) state == LOAD |-> !pass_open);
  assert property (@(posedge clk) disable iff (!rst_n) state == LAST_ACC |-> history_done);

  // no history read once a front-end reset is seen
  assert property (@(posedge clk) disable iff (!rst_n) !fe_ok && hist_busy |-> prod_abort);
  assert property (@(posedge clk) disable iff (!rst_n) !fe_ok && !fe_ok_last |-> !hist_busy && !prod_start);

  // every started pass gets exactly one result header
  assert property (@(posedge clk) disable iff (!rst_n) $rose(pass_open) |-> $past(state == LOAD));
  assert property (@(posedge clk) disable iff (!rst_n) $fell(pass_open) |-> out_send);
  assert property (@(posedge clk) disable iff (!rst_n) out_send |-> $fell(pass_open));

endmodule
