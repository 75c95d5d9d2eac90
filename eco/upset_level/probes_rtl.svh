// Probes of the upset testbench in the RTL

wire [1:0] probe_raise = {dut.u_ingest.u_bank1.raise, dut.u_ingest.u_bank0.raise};
wire [1:0] probe_bin_level = dut.u_control.bin_level;

wire [5:0] probe_start = {dut.u_control.prod_start, dut.u_control.fft_start, dut.u_control.acc_start,
                          dut.u_control.peak_start, dut.u_control.sv_start, dut.u_control.update_start};
wire [11:0] probe_start_level = {dut.u_control.prod_level, dut.u_control.fft_level, dut.u_control.acc_level,
                                 dut.u_control.peak_level, dut.u_control.sv_level, dut.u_control.update_level};

// The whole descriptor is held, since a part of a variable cannot be forced. It
// keeps the upset level after the release until the front end writes it again.
logic [122:0] upset_descriptor;

task automatic force_level(input bit bank);
  if (bank) begin
    upset_descriptor = dut.u_ingest.desc1;
    upset_descriptor[21:20] = 2'b11;
    force dut.u_ingest.desc1 = upset_descriptor;
  end else begin
    upset_descriptor = dut.u_ingest.desc0;
    upset_descriptor[21:20] = 2'b11;
    force dut.u_ingest.desc0 = upset_descriptor;
  end
endtask

task automatic release_level(input bit bank);
  if (bank)
    release dut.u_ingest.desc1;
  else
    release dut.u_ingest.desc0;
endtask
