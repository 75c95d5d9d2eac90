// Coefficient registers, accumulator start values and the refit. Both jobs
// are sums of products of a 32-bit operand and a constant or an offset, so they
// share one multiplier that takes an 8-bit digit a cycle. A start value is a
// fixed integer combination of a2 * 2^16, a3 * 2^8 and a4 for each level and
// sub-aperture, and those integers are worked out at elaboration.
module pda_refit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [31:0]  load_a2,
  input  logic [31:0]  load_a3,
  input  logic [31:0]  load_a4,

  input  logic         sv_start,
  input  logic [1:0]   sv_level,
  output logic         sv_done,
  input  logic [1:0]   sv_select,
  output logic [223:0] sv_data,

  input  logic         update_start,
  input  logic [1:0]   update_level,
  input  logic [127:0] offsets,
  output logic         update_done,

  output logic [31:0]  a2,
  output logic [31:0]  a3,
  output logic [31:0]  a4
);

  // Multipliers of a2 * 2^16, a3 * 2^8 and a4 in the start values, one row per
  // sub-aperture (level 0, level 1 twice, level 2 four times). The terms are,
  // in order: psi0 from A, B and C, d1 from A, B and C, d2 from B and C, and d3
  // from C. The A terms of d2 and d3 and the B term of d3 cancel.
  function automatic logic signed [39:0] start_weight(input int level, input int sub, input int term);
    longint span;
    longint t1;
    longint t2;
    longint square;
    longint cube;
    longint fourth;
    span = 256 >> level;
    t1 = 2 * span * sub - 256;
    t2 = t1 + span;
    square = t2 * t2 - t1 * t1;
    cube = t2 * t2 * t2 - t1 * t1 * t1;
    fourth = t2 * t2 * t2 * t2 - t1 * t1 * t1 * t1;
    case (term)
      0: start_weight = 40'(square);
      1: start_weight = 40'(cube);
      2: start_weight = 40'(fourth);
      3: start_weight = 40'(2 * span);
      4: start_weight = 40'(3 * square + 3 * span);
      5: start_weight = 40'(4 * cube + 6 * square + 4 * span);
      6: start_weight = 40'(6 * span);
      7: start_weight = 40'(12 * square + 24 * span);
      default: start_weight = 40'(24 * span);
    endcase
  endfunction

  // unused rows and terms are zero so that every index reads a defined value
  logic signed [39:0] weight [0:7][0:15];

  for (genvar g = 0; g < 8; g++) begin : g_weight_row
    for (genvar t = 0; t < 16; t++) begin : g_weight_term
      localparam int ROW_LEVEL = (g == 0) ? 0 : ((g < 3) ? 1 : 2);
      localparam int ROW_SUB = (g == 0) ? 0 : ((g < 3) ? g - 1 : g - 3);
      localparam logic signed [39:0] VALUE = (g < 7 && t < 9) ? start_weight(ROW_LEVEL, ROW_SUB, t) : 40'sd0;
      assign weight[g][t] = VALUE;
    end
  end

  // refit constants K, by level, coefficient row (a2, a3, a4) and sub-aperture,
  // with zeros where a level has no row
  localparam logic signed [31:0] REFIT_K [0:3][0:3][0:3] = '{
    '{
      '{-32'sd134217728, 32'sd0, 32'sd0, 32'sd0},
      '{32'sd0, 32'sd0, 32'sd0, 32'sd0},
      '{32'sd0, 32'sd0, 32'sd0, 32'sd0},
      '{32'sd0, 32'sd0, 32'sd0, 32'sd0}
    },
    '{
      '{32'sd191049166, 32'sd191049166, 32'sd0, 32'sd0},
      '{32'sd178956971, -32'sd178956971, 32'sd0, 32'sd0},
      '{-32'sd274481554, -32'sd274481554, 32'sd0, 32'sd0},
      '{32'sd0, 32'sd0, 32'sd0, 32'sd0}
    },
    '{
      '{32'sd149787797, -32'sd1223529621, -32'sd1223529621, 32'sd149787797},
      '{32'sd429496730, 32'sd143165577, -32'sd143165577, -32'sd429496730},
      '{-32'sd357913941, 32'sd357913941, 32'sd357913941, -32'sd357913941},
      '{32'sd0, 32'sd0, 32'sd0, 32'sd0}
    },
    '{
      '{32'sd0, 32'sd0, 32'sd0, 32'sd0},
      '{32'sd0, 32'sd0, 32'sd0, 32'sd0},
      '{32'sd0, 32'sd0, 32'sd0, 32'sd0},
      '{32'sd0, 32'sd0, 32'sd0, 32'sd0}
    }
  };

  // job sequencing
  logic       issuing;
  logic       update_mode;
  logic [1:0] level_q;
  logic [1:0] sub;
  logic [3:0] term;
  logic [1:0] row;
  logic [2:0] digit;
  logic [1:0] last_sub;
  logic [2:0] last_digit;
  logic       term_first;
  logic       term_last;
  logic       group_first;
  logic       group_last;
  logic       job_last;

  assign last_sub = (2'd1 << level_q) - 2'd1;
  assign last_digit = update_mode ? 3'd2 : 3'd4;
  assign term_first = term == 4'd0 || term == 4'd3 || term == 4'd6 || term == 4'd8;
  assign term_last = term == 4'd2 || term == 4'd5 || term == 4'd7 || term == 4'd8;
  assign group_first = digit == 3'd0 && (update_mode ? sub == 2'd0 : term_first);
  assign group_last = digit == last_digit && (update_mode ? sub == last_sub : term_last);
  // level 0 refits a2 alone, levels 1 and 2 all three coefficients
  assign job_last = group_last && (update_mode ? row == ((level_q == 2'd0) ? 2'd0 : 2'd2) : (term == 4'd8 && sub == last_sub));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      update_mode <= 1'b0;
      level_q <= 2'd0;
      sub <= 2'd0;
      term <= 4'd0;
      row <= 2'd0;
      digit <= 3'd0;
    end else if (sv_start || update_start) begin
      issuing <= 1'b1;
      update_mode <= update_start;
      level_q <= update_start ? update_level : sv_level;
      sub <= 2'd0;
      term <= 4'd0;
      row <= 2'd0;
      digit <= 3'd0;
    end else if (issuing) begin
      if (job_last) begin
        issuing <= 1'b0;
      end
      if (digit != last_digit) begin
        digit <= digit + 3'd1;
      end else if (update_mode) begin
        digit <= 3'd0;
        if (sub == last_sub) begin
          sub <= 2'd0;
          row <= row + 2'd1;
        end else begin
          sub <= sub + 2'd1;
        end
      end else begin
        digit <= 3'd0;
        if (term == 4'd8) begin
          term <= 4'd0;
          sub <= sub + 2'd1;
        end else begin
          term <= term + 4'd1;
        end
      end
    end
  end

  // operand and digit for this cycle
  logic signed [31:0] operand;
  logic [8:0]         multiplier_digit;
  logic [2:0]         byte_shift;
  logic [39:0]        weight_word;
  logic [31:0]        offset_word;

  assign weight_word = weight[(3'd1 << level_q) - 3'd1 + 3'(sub)][term];
  assign offset_word = offsets[32*sub +: 32];

  always_comb begin
    if (update_mode) begin
      operand = REFIT_K[level_q][row][sub];
      byte_shift = digit;
      case (digit)
        3'd0: multiplier_digit = {1'b0, offset_word[7:0]};
        3'd1: multiplier_digit = {1'b0, offset_word[15:8]};
        default: multiplier_digit = {offset_word[23], offset_word[23:16]};
      endcase
    end else begin
      if (term == 4'd0 || term == 4'd3) begin
        operand = a2;
        byte_shift = digit + 3'd2;
      end else if (term == 4'd1 || term == 4'd4 || term == 4'd6) begin
        operand = a3;
        byte_shift = digit + 3'd1;
      end else begin
        operand = a4;
        byte_shift = digit;
      end
      case (digit)
        3'd0: multiplier_digit = {1'b0, weight_word[7:0]};
        3'd1: multiplier_digit = {1'b0, weight_word[15:8]};
        3'd2: multiplier_digit = {1'b0, weight_word[23:16]};
        3'd3: multiplier_digit = {1'b0, weight_word[31:24]};
        default: multiplier_digit = {weight_word[39], weight_word[39:32]};
      endcase
    end
  end

  // datapath clock
  logic issue_valid;
  logic product_valid;
  logic result_valid;
  logic commit;
  logic gclk;

  pda_clock_gate u_gate (
    .clk     (clk),
    .enable  (load | sv_start | update_start | issuing | issue_valid | product_valid | result_valid | commit),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // issue stage
  logic signed [31:0] issue_operand;
  logic [8:0]         issue_digit;
  logic [2:0]         issue_shift;
  logic               issue_clear;
  logic               issue_last;
  logic               issue_final;
  logic [1:0]         issue_sub;
  logic [1:0]         issue_row;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_operand <= '0;
      issue_digit <= 9'd0;
      issue_shift <= 3'd0;
      issue_clear <= 1'b0;
      issue_last <= 1'b0;
      issue_final <= 1'b0;
      issue_sub <= 2'd0;
      issue_row <= 2'd0;
    end else begin
      issue_operand <= operand;
      issue_digit <= multiplier_digit;
      issue_shift <= byte_shift;
      issue_clear <= group_first;
      issue_last <= group_last;
      issue_final <= job_last;
      issue_sub <= sub;
      issue_row <= row;
    end
  end

  // product stage: the digit is split into its low nibble and signed high part
  logic signed [36:0] product_low;
  logic signed [36:0] product_high;
  logic [2:0]         product_shift;
  logic               product_clear;
  logic               product_last;
  logic               product_final;
  logic [1:0]         product_sub;
  logic [1:0]         product_row;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      product_shift <= 3'd0;
      product_clear <= 1'b0;
      product_last <= 1'b0;
      product_final <= 1'b0;
      product_sub <= 2'd0;
      product_row <= 2'd0;
    end else begin
      product_low <= issue_operand * signed'({1'b0, issue_digit[3:0]});
      product_high <= issue_operand * signed'(issue_digit[8:4]);
      product_shift <= issue_shift;
      product_clear <= issue_clear;
      product_last <= issue_last;
      product_final <= issue_final;
      product_sub <= issue_sub;
      product_row <= issue_row;
    end
  end

  // accumulate modulo 2^56
  logic [55:0] accumulator;
  logic [55:0] addend_low;
  logic [55:0] addend_high;
  logic [55:0] accumulator_base;
  logic        result_final;
  logic [1:0]  result_sub;
  logic [1:0]  result_row;

  assign addend_low = 56'(product_low) << {product_shift, 3'b000};
  assign addend_high = 56'(product_high) << {product_shift, 3'b100};
  assign accumulator_base = product_clear ? 56'd0 : accumulator;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 56'd0;
      result_final <= 1'b0;
      result_sub <= 2'd0;
      result_row <= 2'd0;
    end else if (product_valid) begin
      accumulator <= accumulator_base + addend_low + addend_high;
      result_final <= product_final;
      result_sub <= product_sub;
      result_row <= product_row;
    end
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      issue_valid <= issuing;
      product_valid <= issue_valid;
      result_valid <= product_valid && product_last;
    end
  end

  // Start values: the four values of a sub-aperture come out in the order
  // psi0, d1, d2, d3, so each sub-aperture is a 224-bit shift register behind
  // its own clock gate, which saves a multiplexer on every bit.
  logic [223:0] start_value [0:3];

  for (genvar s = 0; s < 4; s++) begin : g_start_value
    logic         sub_gclk;
    logic [223:0] values;

    pda_clock_gate u_gate (
      .clk     (clk),
      .enable  (result_valid && !update_mode && result_sub == s),
      .scan_en (scan_en),
      .gclk    (sub_gclk)
    );

    always_ff @(posedge sub_gclk or negedge rst_n) begin
      if (!rst_n) begin
        values <= 224'd0;
      end else begin
        values <= {accumulator, values[223:56]};
      end
    end

    assign start_value[s] = values;
  end

  assign sv_data = start_value[sv_select];

  // refit results, held until all rows are done
  logic signed [31:0] current;
  logic signed [40:0] refit_sum;
  logic signed [31:0] refit_value;
  logic signed [31:0] staged [0:2];

  always_comb begin
    case (result_row)
      2'd0: current = a2;
      2'd1: current = a3;
      default: current = a4;
    endcase
  end

  assign refit_sum = 41'(current) + 41'(signed'(accumulator) >>> 16);

  always_comb begin
    if (refit_sum > 41'sd2147483647) begin
      refit_value = 32'sh7fff_ffff;
    end else if (refit_sum < -41'sd2147483648) begin
      refit_value = 32'sh8000_0000;
    end else begin
      refit_value = refit_sum[31:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      staged[0] <= '0;
      staged[1] <= '0;
      staged[2] <= '0;
    end else if (result_valid && update_mode) begin
      staged[result_row] <= refit_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      sv_done <= 1'b0;
      update_done <= 1'b0;
    end else begin
      commit <= result_valid && result_final && update_mode;
      sv_done <= result_valid && result_final && !update_mode;
      update_done <= commit;
    end
  end

  // coefficients: a load or a refit writes all three in one cycle
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a2 <= 32'd0;
      a3 <= 32'd0;
      a4 <= 32'd0;
    end else if (load) begin
      a2 <= load_a2;
      a3 <= load_a3;
      a4 <= load_a4;
    end else if (commit) begin
      a2 <= staged[0];
      if (level_q != 2'd0) begin
        a3 <= staged[1];
        a4 <= staged[2];
      end
    end
  end

  // checks
  logic busy;

  assign busy = issuing | issue_valid | product_valid | result_valid | commit;

  assert property (@(posedge clk) disable iff (!rst_n)
    (sv_start || update_start || load) |-> !busy);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(sv_start && update_start));

  assert property (@(posedge clk) disable iff (!rst_n)
    sv_start |-> sv_level != 2'd3);

  assert property (@(posedge clk) disable iff (!rst_n)
    update_start |-> update_level != 2'd3);

  // The refit sum stays exact in 56 bits only while every df fits in 21 bits,
  // which pda_peak guarantees (|df| <= 128 * 4096 + 2048).
  for (genvar s = 0; s < 4; s++) begin : g_offset_range
    assert property (@(posedge clk) disable iff (!rst_n)
      (issuing && update_mode && sub == s) |->
        (offsets[32*s+31:32*s+20] == '0 || offsets[32*s+31:32*s+20] == '1));
  end

endmodule
