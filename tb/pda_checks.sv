// Checks bound by cell name into the clock gates and SRAMs, run with the testbench by tb/checks.mk

package pda_checks_pkg;

  int gates;
  int sum_memories;

  function automatic bit has_part(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// Every gated register is clocked on the rising edge of its unit's clock, so
// a gated clock may rise only while that clock is high. The front end's gates
// run on clk_fe, all others on clk_core.
module pda_gate_checks (
  input logic gated_clock,
  input logic core_clock,
  input logic fe_clock
);

  string name;
  bit    front_end;
  bit    running;
  logic  unit_clock;

  initial begin
    name = $sformatf("%m");
    front_end = pda_checks_pkg::has_part(name, ".u_ingest.");
    pda_checks_pkg::gates++;
  end

  assign unit_clock = front_end ? fe_clock : core_clock;

  // a random start state may show an edge at time 0
  always @(negedge unit_clock) begin
    running = 1'b1;
  end

  always @(posedge gated_clock) begin
    if (running) begin
      a_gated_edge: assert (unit_clock === 1'b1)
        else $error("%s: gated clock rose while %s was low", name, front_end ? "clk_fe" : "clk_core");
    end
  end

endmodule

// An accumulation writes u_acc at addresses 0 to 255 in order, one a cycle.
// Only a reset may cut one short: a front-end reset reaches the unit as an
// abort a few core cycles after the pin falls, so a reset pin seen low up to
// ABORT_CYCLES before the run started still counts.
module pda_sum_checks (
  input logic       clock,
  input logic       write,
  input logic [7:0] address,
  input logic       core_reset_n,
  input logic       fe_reset_n
);

  localparam int ABORT_CYCLES = 8;

  string name;
  bit    active;
  bit    armed;
  bit    in_run;
  int    next_address;
  int    run_length;
  int    since_reset;

  initial begin
    name = $sformatf("%m");
    active = pda_checks_pkg::has_part(name, ".u_acc.");
    if (active) begin
      pda_checks_pkg::sum_memories++;
    end
  end

  // nothing is judged before the first reset
  always @(negedge core_reset_n or negedge fe_reset_n) begin
    armed = 1'b1;
    since_reset = 0;
  end

  always @(posedge clock) begin
    if (!core_reset_n || !fe_reset_n) begin
      since_reset = 0;
    end else if (since_reset < 1_000_000) begin
      since_reset++;
    end

    if (active && armed) begin
      if (in_run && write && address == 8'(next_address)) begin
        run_length++;
        next_address++;
        in_run = next_address <= 255;
      end else begin
        if (in_run) begin
          a_run_complete: assert (since_reset <= run_length + ABORT_CYCLES)
            else $error("%s: accumulation stopped after %0d writes, at address %0d", name, run_length, next_address);
        end
        in_run = 1'b0;
        if (write) begin
          a_run_start: assert (address == 8'd0 || since_reset <= ABORT_CYCLES)
            else $error("%s: write to address %0d outside an accumulation", name, address);
          in_run = address == 8'd0;
          next_address = 1;
          run_length = 1;
        end
      end
    end
  end

endmodule

// The bound checks above must have found their cells.
module pda_checks (
  input logic clk_core
);

  initial begin
    @(posedge clk_core);
    a_gates_found: assert (pda_checks_pkg::gates > 0)
      else $error("no clock gate cell carries the gate checks");
    a_sum_memory_found: assert (pda_checks_pkg::sum_memories == 1)
      else $error("%0d SRAMs named u_acc carry the accumulation checks", pda_checks_pkg::sum_memories);
  end

endmodule

bind sg13g2_slgcp_1 pda_gate_checks u_gate_checks (
  .gated_clock (GCLK),
  .core_clock  (pda.clk_core),
  .fe_clock    (pda.clk_fe)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist pda_sum_checks u_sum_checks (
  .clock        (A_CLK),
  .write        (A_MEN && A_WEN),
  .address      (A_ADDR),
  .core_reset_n (pda.rst_core_n),
  .fe_reset_n   (pda.rst_fe_n)
);

bind pda pda_checks u_checks (
  .clk_core (clk_core)
);
