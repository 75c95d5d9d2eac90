// Share of a unit's open cycles in which a register bank's load enable is low, for the choice of bank gates
module power_duty #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic open,
  input logic enable
);

  longint unsigned opened = 0;
  longint unsigned low = 0;

  always @(posedge clk) begin
    if (open === 1'b1) begin
      opened++;
      if (enable !== 1'b1) begin
        low++;
      end
    end
  end

  final $display("DUTY %s: open %0d, enable low %0d", NAME, opened, low);

endmodule

// Each bank gets its unit's gate enable, 1 where the unit has none, and its own full enable, clears
// included. Both are read as they stand just before the clock edge, as the gate's latch reads them.

// units without a gate of their own
bind pda_output power_duty #(.NAME("u_output m_axis_tdata, pending[1] to [6]")) duty_queue (
  .clk(clk), .open(1'b1), .enable(send || (m_axis_tvalid && m_axis_tready && !m_axis_tlast)));
bind pda_output power_duty #(.NAME("u_output pending[7]")) duty_last_word (
  .clk(clk), .open(1'b1), .enable(send));
bind pda_control power_duty #(.NAME("u_control out_header")) duty_header (
  .clk(clk), .open(1'b1), .enable((state == ABORT_SEND || state == SEND) && !out_busy && !out_send));
bind pda_ingest power_duty #(.NAME("u_ingest pass_a2")) duty_a2 (
  .clk(clk), .open(1'b1), .enable(core_ok && pop && config_word && index == 10'd1));
bind pda_ingest power_duty #(.NAME("u_ingest pass_a3")) duty_a3 (
  .clk(clk), .open(1'b1), .enable(core_ok && pop && config_word && index == 10'd2));
bind pda_ingest power_duty #(.NAME("u_ingest pass_a4")) duty_a4 (
  .clk(clk), .open(1'b1), .enable(core_ok && pop && config_word && index == 10'd3));
bind pda_ingest power_duty #(.NAME("u_ingest bin_index, drop_count")) duty_bin (
  .clk(clk), .open(1'b1), .enable(core_ok && (handover || (pop && config_word && word_last && well_formed))));
bind pda_ingest power_duty #(.NAME("u_ingest hist_waddr, hist_wdata")) duty_write (
  .clk(clk), .open(1'b1), .enable(write_word));
bind pda_ingest_buffer power_duty #(.NAME("u_ingest slot 0")) duty_slot_0 (
  .clk(clk), .open(1'b1), .enable(in_ready && !write_slot));
bind pda_ingest_buffer power_duty #(.NAME("u_ingest slot 1")) duty_slot_1 (
  .clk(clk), .open(1'b1), .enable(in_ready && write_slot));

// units behind their own gate
bind pda_product power_duty #(.NAME("u_product first_0, first_1")) duty_first (
  .clk(clk), .open(gate_enable), .enable(hold_first));
bind pda_product power_duty #(.NAME("u_product second_1, upper_tag")) duty_second (
  .clk(clk), .open(gate_enable), .enable(take_lower));
bind pda_product power_duty #(.NAME("u_product active_d3")) duty_active (
  .clk(clk), .open(accumulator_enable), .enable(load_active || split));
bind pda_accum power_duty #(.NAME("u_accum best_sum")) duty_best (
  .clk(clk), .open(gate_enable), .enable(sram_wen && (sub_first || sram_wdata > best_sum)));
