// Phase-difference autofocus estimator. Bins arrive on the front-end clock
// and are written into two ping-pong history banks, which carry the crossing
// to the core clock. The core turns each bin into phase-difference products,
// transforms and sums them, and at the end of a pass refits the phase
// polynomial and sends the coefficients out.
module pda #(
  parameter int DATA_WIDTH = 12
) (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int W = DATA_WIDTH;
  localparam int DESC_BITS = 123;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic fe_rst_n;

  pda_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pda_reset_sync u_fe_reset (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (fe_rst_n)
  );

  // bank handshake and descriptors
  logic [1:0]           bank_req;
  logic [1:0]           bank_ack;
  logic [DESC_BITS-1:0] desc0;
  logic [DESC_BITS-1:0] desc1;

  // history ports
  logic [3:0]  hist_wen;
  logic [7:0]  hist_waddr;
  logic [31:0] hist_wdata;
  logic [3:0]  hist_ren;
  logic [7:0]  hist_raddr;
  logic [31:0] hist_dout_0_0;
  logic [31:0] hist_dout_0_1;
  logic [31:0] hist_dout_1_0;
  logic [31:0] hist_dout_1_1;

  // front end
  pda_ingest u_ingest (
    .clk             (clk_fe),
    .rst_n           (fe_rst_n),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .hist_wen        (hist_wen),
    .hist_waddr      (hist_waddr),
    .hist_wdata      (hist_wdata),
    .bank_req        (bank_req),
    .bank_ack        (bank_ack),
    .desc0           (desc0),
    .desc1           (desc1)
  );

  // history banks
  pda_sram_2p u_hist_0_0 (
    .clk_a  (clk_fe),
    .wen_a  (hist_wen[0]),
    .addr_a (hist_waddr),
    .din_a  (hist_wdata),
    .clk_b  (clk_core),
    .ren_b  (hist_ren[0]),
    .addr_b (hist_raddr),
    .dout_b (hist_dout_0_0)
  );

  pda_sram_2p u_hist_0_1 (
    .clk_a  (clk_fe),
    .wen_a  (hist_wen[1]),
    .addr_a (hist_waddr),
    .din_a  (hist_wdata),
    .clk_b  (clk_core),
    .ren_b  (hist_ren[1]),
    .addr_b (hist_raddr),
    .dout_b (hist_dout_0_1)
  );

  pda_sram_2p u_hist_1_0 (
    .clk_a  (clk_fe),
    .wen_a  (hist_wen[2]),
    .addr_a (hist_waddr),
    .din_a  (hist_wdata),
    .clk_b  (clk_core),
    .ren_b  (hist_ren[2]),
    .addr_b (hist_raddr),
    .dout_b (hist_dout_1_0)
  );

  pda_sram_2p u_hist_1_1 (
    .clk_a  (clk_fe),
    .wen_a  (hist_wen[3]),
    .addr_a (hist_waddr),
    .din_a  (hist_wdata),
    .clk_b  (clk_core),
    .ren_b  (hist_ren[3]),
    .addr_b (hist_raddr),
    .dout_b (hist_dout_1_1)
  );

  // sequencing
  logic        prod_start;
  logic        prod_abort;
  logic        prod_bank;
  logic [1:0]  prod_level;
  logic [3:0]  prod_gain;
  logic        prod_frame;
  logic        prod_hist_done;
  logic        prod_done;
  logic        fft_start;
  logic        fft_abort;
  logic [1:0]  fft_level;
  logic        fft_frame;
  logic        fft_done;
  logic        acc_start;
  logic        acc_abort;
  logic [1:0]  acc_level;
  logic        acc_frame;
  logic        acc_first;
  logic        acc_done;
  logic        peak_start;
  logic        peak_abort;
  logic [1:0]  peak_level;
  logic        peak_done;
  logic        coef_load;
  logic [31:0] coef_load_a2;
  logic [31:0] coef_load_a3;
  logic [31:0] coef_load_a4;
  logic        sv_start;
  logic [1:0]  sv_level;
  logic        sv_done;
  logic        update_start;
  logic [1:0]  update_level;
  logic        update_done;
  logic        out_send;
  logic [31:0] out_header;
  logic        out_busy;

  pda_control u_control (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .fe_rst_n       (fe_rst_n),
    .bank_req       (bank_req),
    .bank_ack       (bank_ack),
    .desc0          (desc0),
    .desc1          (desc1),
    .prod_start     (prod_start),
    .prod_abort     (prod_abort),
    .prod_bank      (prod_bank),
    .prod_level     (prod_level),
    .prod_gain      (prod_gain),
    .prod_frame     (prod_frame),
    .prod_hist_done (prod_hist_done),
    .prod_done      (prod_done),
    .fft_start      (fft_start),
    .fft_abort      (fft_abort),
    .fft_level      (fft_level),
    .fft_frame      (fft_frame),
    .fft_done       (fft_done),
    .acc_start      (acc_start),
    .acc_abort      (acc_abort),
    .acc_level      (acc_level),
    .acc_frame      (acc_frame),
    .acc_first      (acc_first),
    .acc_done       (acc_done),
    .peak_start     (peak_start),
    .peak_abort     (peak_abort),
    .peak_level     (peak_level),
    .peak_done      (peak_done),
    .coef_load      (coef_load),
    .coef_load_a2   (coef_load_a2),
    .coef_load_a3   (coef_load_a3),
    .coef_load_a4   (coef_load_a4),
    .sv_start       (sv_start),
    .sv_level       (sv_level),
    .sv_done        (sv_done),
    .update_start   (update_start),
    .update_level   (update_level),
    .update_done    (update_done),
    .out_send       (out_send),
    .out_header     (out_header),
    .out_busy       (out_busy)
  );

  // product and rotation
  logic [1:0]     sv_select;
  logic [223:0]   sv_data;
  logic           rot_in_valid;
  logic [W-1:0]   rot_in_x;
  logic [W-1:0]   rot_in_y;
  logic [W+1:0]   rot_in_angle;
  logic [15:0]    rot_in_tag;
  logic           rot_out_valid;
  logic [W-1:0]   rot_out_x;
  logic [W-1:0]   rot_out_y;
  logic [15:0]    rot_out_tag;
  logic           frame_wvalid;
  logic           frame_wframe;
  logic [7:0]     frame_waddr;
  logic [31:0]    frame_wdata;

  pda_product #(.W(W)) u_product (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (prod_start),
    .abort         (prod_abort),
    .bank          (prod_bank),
    .level         (prod_level),
    .gain          (prod_gain),
    .frame         (prod_frame),
    .hist_done     (prod_hist_done),
    .done          (prod_done),
    .sv_select     (sv_select),
    .sv_data       (sv_data),
    .hist_ren      (hist_ren),
    .hist_raddr    (hist_raddr),
    .hist_dout_0_0 (hist_dout_0_0),
    .hist_dout_0_1 (hist_dout_0_1),
    .hist_dout_1_0 (hist_dout_1_0),
    .hist_dout_1_1 (hist_dout_1_1),
    .rot_in_valid  (rot_in_valid),
    .rot_in_x      (rot_in_x),
    .rot_in_y      (rot_in_y),
    .rot_in_angle  (rot_in_angle),
    .rot_in_tag    (rot_in_tag),
    .rot_out_valid (rot_out_valid),
    .rot_out_x     (rot_out_x),
    .rot_out_y     (rot_out_y),
    .rot_out_tag   (rot_out_tag),
    .frame_wvalid  (frame_wvalid),
    .frame_wframe  (frame_wframe),
    .frame_waddr   (frame_waddr),
    .frame_wdata   (frame_wdata)
  );

  pda_cordic #(.W(W)) u_cordic (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (rot_in_valid),
    .in_x      (rot_in_x),
    .in_y      (rot_in_y),
    .in_angle  (rot_in_angle),
    .in_tag    (rot_in_tag),
    .out_valid (rot_out_valid),
    .out_x     (rot_out_x),
    .out_y     (rot_out_y),
    .out_tag   (rot_out_tag)
  );

  // transform and its banks
  logic        spec_rvalid;
  logic        spec_rframe;
  logic [7:0]  spec_raddr;
  logic [31:0] spec_rdata;
  logic        fft0_wen;
  logic [7:0]  fft0_waddr;
  logic [31:0] fft0_wdata;
  logic        fft0_ren;
  logic [7:0]  fft0_raddr;
  logic [31:0] fft0_dout;
  logic        fft1_wen;
  logic [7:0]  fft1_waddr;
  logic [31:0] fft1_wdata;
  logic        fft1_ren;
  logic [7:0]  fft1_raddr;
  logic [31:0] fft1_dout;

  pda_fft #(.W(W)) u_fft (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (fft_start),
    .abort        (fft_abort),
    .level        (fft_level),
    .frame        (fft_frame),
    .done         (fft_done),
    .frame_wvalid (frame_wvalid),
    .frame_wframe (frame_wframe),
    .frame_waddr  (frame_waddr),
    .frame_wdata  (frame_wdata),
    .spec_rvalid  (spec_rvalid),
    .spec_rframe  (spec_rframe),
    .spec_raddr   (spec_raddr),
    .spec_rdata   (spec_rdata),
    .bank0_wen    (fft0_wen),
    .bank0_waddr  (fft0_waddr),
    .bank0_wdata  (fft0_wdata),
    .bank0_ren    (fft0_ren),
    .bank0_raddr  (fft0_raddr),
    .bank0_dout   (fft0_dout),
    .bank1_wen    (fft1_wen),
    .bank1_waddr  (fft1_waddr),
    .bank1_wdata  (fft1_wdata),
    .bank1_ren    (fft1_ren),
    .bank1_raddr  (fft1_raddr),
    .bank1_dout   (fft1_dout)
  );

  pda_sram_2p u_fft_0 (
    .clk_a  (clk_core),
    .wen_a  (fft0_wen),
    .addr_a (fft0_waddr),
    .din_a  (fft0_wdata),
    .clk_b  (clk_core),
    .ren_b  (fft0_ren),
    .addr_b (fft0_raddr),
    .dout_b (fft0_dout)
  );

  pda_sram_2p u_fft_1 (
    .clk_a  (clk_core),
    .wen_a  (fft1_wen),
    .addr_a (fft1_waddr),
    .din_a  (fft1_wdata),
    .clk_b  (clk_core),
    .ren_b  (fft1_ren),
    .addr_b (fft1_raddr),
    .dout_b (fft1_dout)
  );

  // power sums and peak
  logic        acc_wen;
  logic [7:0]  acc_waddr;
  logic [31:0] acc_wdata;
  logic        acc_ren;
  logic [7:0]  acc_raddr;
  logic [31:0] acc_dout;
  logic [31:0] peak_addr;
  logic        sum_rvalid;
  logic [7:0]  sum_raddr;
  logic [31:0] sum_rdata;
  logic [127:0] offsets;

  pda_accum #(.W(W)) u_accum (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (acc_start),
    .abort       (acc_abort),
    .level       (acc_level),
    .frame       (acc_frame),
    .first       (acc_first),
    .done        (acc_done),
    .spec_rvalid (spec_rvalid),
    .spec_rframe (spec_rframe),
    .spec_raddr  (spec_raddr),
    .spec_rdata  (spec_rdata),
    .sram_wen    (acc_wen),
    .sram_waddr  (acc_waddr),
    .sram_wdata  (acc_wdata),
    .sram_ren    (acc_ren),
    .sram_raddr  (acc_raddr),
    .sram_dout   (acc_dout),
    .peak_addr   (peak_addr),
    .sum_rvalid  (sum_rvalid),
    .sum_raddr   (sum_raddr),
    .sum_rdata   (sum_rdata)
  );

  pda_sram_2p u_acc (
    .clk_a  (clk_core),
    .wen_a  (acc_wen),
    .addr_a (acc_waddr),
    .din_a  (acc_wdata),
    .clk_b  (clk_core),
    .ren_b  (acc_ren),
    .addr_b (acc_raddr),
    .dout_b (acc_dout)
  );

  pda_peak u_peak (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (peak_start),
    .abort      (peak_abort),
    .level      (peak_level),
    .done       (peak_done),
    .peak_addr  (peak_addr),
    .sum_rvalid (sum_rvalid),
    .sum_raddr  (sum_raddr),
    .sum_rdata  (sum_rdata),
    .offsets    (offsets)
  );

  // coefficients
  logic [31:0] a2;
  logic [31:0] a3;
  logic [31:0] a4;

  pda_refit u_refit (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .load         (coef_load),
    .load_a2      (coef_load_a2),
    .load_a3      (coef_load_a3),
    .load_a4      (coef_load_a4),
    .sv_start     (sv_start),
    .sv_level     (sv_level),
    .sv_done      (sv_done),
    .sv_select    (sv_select),
    .sv_data      (sv_data),
    .update_start (update_start),
    .update_level (update_level),
    .offsets      (offsets),
    .update_done  (update_done),
    .a2           (a2),
    .a3           (a3),
    .a4           (a4)
  );

  // results
  pda_output u_output (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .send          (out_send),
    .header        (out_header),
    .a2            (a2),
    .a3            (a3),
    .a4            (a4),
    .offsets       (offsets),
    .busy          (out_busy),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
