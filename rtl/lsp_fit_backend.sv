// Back end of the fit engine: solve, phase, amplitude, unwrap and height.
// It copies one window's sums at start and then follows a fixed schedule on
// one shared multiply-add unit, one divider and the CORDIC, so res_valid
// comes exactly 92 cycles after start and a new start is taken in that same
// cycle. The height tables and their ring port are part of it.
module lsp_fit_backend (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // window
  input  logic                start,
  output logic                busy,
  input  logic        [10:0]  win_n,
  input  logic        [25:0]  sum_y,
  input  logic signed [21:0]  sum_c,
  input  logic signed [21:0]  sum_s,
  input  logic        [31:0]  sum_cc,
  input  logic        [31:0]  sum_ss,
  input  logic signed [32:0]  sum_cs,
  input  logic signed [37:0]  sum_yc,
  input  logic signed [37:0]  sum_ys,
  input  logic        [1:0]   win_spot,
  input  logic        [7:0]   win_seq,
  input  logic        [14:0]  win_pos,
  input  logic        [3:0]   win_flags,
  input  logic        [23:0]  win_freq,
  input  logic        [15:0]  win_phase,

  // result
  output logic                res_valid,
  output logic        [1:0]   res_spot,
  output logic        [7:0]   res_seq,
  output logic        [31:0]  res_height,
  output logic        [15:0]  res_amp,
  output logic        [3:0]   res_flags,

  // ring access to the height tables
  input  logic                tab_valid,
  input  logic        [1:0]   tab_op,
  input  logic        [1:0]   tab_spot,
  input  logic        [7:0]   tab_addr,
  input  logic        [63:0]  tab_wdata,
  output logic                tab_done,
  output logic        [63:0]  tab_rdata
);

  // Cycle budget, start in cycle 0 and res_valid in cycle 92:
  //   1-15   centred sums (five multiply-subtract pairs) and F*pos
  //   11-18  shifts kA and kB, five normalized sums
  //   15-27  Dd, Dc and Db
  //   28-31  shift kC, CORDIC load and half turn
  //   32-47  CORDIC steps
  //   48-49  1243*m, unwrap
  //   50-71  fine position divide, saturation step and 19 bits
  //   52-64  amplitude scaling by 2^e, at most 12 shifts
  //   72-79  table lookup and interpolation
  //   72-90  amplitude divide, saturation step and 16 bits
  //   91     amplitude and result
  localparam logic [6:0] STEP_LAST = 7'd91;

  // Multiplier operand sources
  typedef enum logic [3:0] {
    A_NONE,
    A_SUM_C,
    A_SUM_S,
    A_SUM_CC,
    A_SUM_SS,
    A_SUM_CS,
    A_SUM_Y,
    A_SUM_YC,
    A_SUM_YS,
    A_FREQ,
    A_NORM0,
    A_NORM2,
    A_NORM3,
    A_NORM4,
    A_MAGNITUDE,
    A_SLOPE
  } a_source_t;

  typedef enum logic [3:0] {
    B_NONE,
    B_SUM_C,
    B_SUM_S,
    B_COUNT,
    B_POS,
    B_NORM0,
    B_NORM1,
    B_NORM2,
    B_GAIN,
    B_OFFSET
  } b_source_t;

  typedef enum logic [1:0] {
    MUL_PLAIN,
    MUL_NEGATE,
    MUL_ADD_PRODUCT,
    MUL_ADD_BASE
  } mul_kind_t;

  typedef struct packed {
    logic      issue;
    a_source_t a;
    b_source_t b;
    mul_kind_t kind;
  } mul_op_t;

  // Normalization shift select
  typedef enum logic [1:0] {
    K_A,
    K_B,
    K_C
  } k_select_t;

  // Window copy
  logic        take;
  logic        window_clk;
  logic [10:0] n_q;
  logic [25:0] sum_y_q;
  logic [21:0] sum_c_q;
  logic [21:0] sum_s_q;
  logic [31:0] sum_cc_q;
  logic [31:0] sum_ss_q;
  logic [32:0] sum_cs_q;
  logic [37:0] sum_yc_q;
  logic [37:0] sum_ys_q;
  logic [1:0]  spot_q;
  logic [7:0]  seq_q;
  logic [14:0] pos_q;
  logic [3:0]  flags_q;
  logic [23:0] freq_q;
  logic [15:0] phase_q;

  assign take = rst_n & start & ~busy;

  lsp_clock_gate u_window_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(window_clk)
  );

  // F = 0 is taken as 1
  always_ff @(posedge window_clk) begin
    n_q <= win_n;
    sum_y_q <= sum_y;
    sum_c_q <= sum_c;
    sum_s_q <= sum_s;
    sum_cc_q <= sum_cc;
    sum_ss_q <= sum_ss;
    sum_cs_q <= sum_cs;
    sum_yc_q <= sum_yc;
    sum_ys_q <= sum_ys;
    spot_q <= win_spot;
    seq_q <= win_seq;
    pos_q <= win_pos;
    flags_q <= win_flags;
    freq_q <= (win_freq == 24'd0) ? 24'd1 : win_freq;
    phase_q <= win_phase;
  end

  // Sequencer
  logic [6:0] step;
  logic       result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 7'd0;
      result_valid <= 1'b0;
    end else begin
      if (take) begin
        step <= 7'd1;
      end else if (step == STEP_LAST) begin
        step <= 7'd0;
      end else if (busy) begin
        step <= step + 7'd1;
      end
      result_valid <= step == STEP_LAST;
    end
  end

  assign busy = step != 7'd0;

  // Multiplier schedule
  // A negated product is picked up by the issue three cycles later, which
  // adds its own product to it: N*S - S*S for the centred sums, then the
  // three determinants.
  mul_op_t mul_op;

  always_comb begin
    case (step)
      7'd1: mul_op = '{1'b1, A_SUM_C, B_SUM_C, MUL_NEGATE};
      7'd2: mul_op = '{1'b1, A_SUM_S, B_SUM_S, MUL_NEGATE};
      7'd3: mul_op = '{1'b1, A_SUM_C, B_SUM_S, MUL_NEGATE};
      7'd4: mul_op = '{1'b1, A_SUM_CC, B_COUNT, MUL_ADD_PRODUCT};
      7'd5: mul_op = '{1'b1, A_SUM_SS, B_COUNT, MUL_ADD_PRODUCT};
      7'd6: mul_op = '{1'b1, A_SUM_CS, B_COUNT, MUL_ADD_PRODUCT};
      7'd7: mul_op = '{1'b1, A_SUM_Y, B_SUM_C, MUL_NEGATE};
      7'd8: mul_op = '{1'b1, A_SUM_Y, B_SUM_S, MUL_NEGATE};
      7'd9: mul_op = '{1'b1, A_FREQ, B_POS, MUL_PLAIN};
      7'd10: mul_op = '{1'b1, A_SUM_YC, B_COUNT, MUL_ADD_PRODUCT};
      7'd11: mul_op = '{1'b1, A_SUM_YS, B_COUNT, MUL_ADD_PRODUCT};
      7'd15: mul_op = '{1'b1, A_NORM2, B_NORM2, MUL_NEGATE};
      7'd18: mul_op = '{1'b1, A_NORM0, B_NORM1, MUL_ADD_PRODUCT};
      7'd19: mul_op = '{1'b1, A_NORM3, B_NORM2, MUL_NEGATE};
      7'd20: mul_op = '{1'b1, A_NORM4, B_NORM2, MUL_NEGATE};
      7'd22: mul_op = '{1'b1, A_NORM4, B_NORM0, MUL_ADD_PRODUCT};
      7'd23: mul_op = '{1'b1, A_NORM3, B_NORM1, MUL_ADD_PRODUCT};
      7'd48: mul_op = '{1'b1, A_MAGNITUDE, B_GAIN, MUL_PLAIN};
      7'd75: mul_op = '{1'b1, A_SLOPE, B_OFFSET, MUL_ADD_BASE};
      default: mul_op = '{1'b0, A_NONE, B_NONE, MUL_PLAIN};
    endcase
  end

  // Product destinations, four cycles after each issue
  logic [4:0] wide_load;
  logic       coarse_load;
  logic       scale_load;
  logic       height_load;

  always_comb begin
    case (step)
      7'd8: wide_load = 5'b00001;
      7'd9: wide_load = 5'b00010;
      7'd10: wide_load = 5'b00100;
      7'd14: wide_load = 5'b01000;
      7'd15: wide_load = 5'b10000;
      7'd22: wide_load = 5'b01000;
      7'd26: wide_load = 5'b00001;
      7'd27: wide_load = 5'b10000;
      default: wide_load = 5'b00000;
    endcase
  end

  assign coarse_load = step == 7'd13;
  assign scale_load = step == 7'd52;
  assign height_load = step == 7'd79;

  // Normalization schedule
  logic [2:0]  k_source;
  logic [2:0]  k_target;
  logic [2:0]  norm_source;
  k_select_t   norm_shift_select;
  logic [4:0]  norm_load;
  logic        cordic_load_x;
  logic        cordic_load_y;

  always_comb begin
    case (step)
      7'd11: k_target = 3'b001;
      7'd16: k_target = 3'b010;
      7'd28: k_target = 3'b100;
      default: k_target = 3'b000;
    endcase
    case (step)
      7'd16: k_source = 3'd1;
      7'd28: k_source = 3'd2;
      default: k_source = 3'd0;
    endcase
  end

  always_comb begin
    case (step)
      7'd12: norm_load = 5'b00001;
      7'd13: norm_load = 5'b00010;
      7'd14: norm_load = 5'b00100;
      7'd17: norm_load = 5'b01000;
      7'd18: norm_load = 5'b10000;
      default: norm_load = 5'b00000;
    endcase
  end

  always_comb begin
    case (step)
      7'd13: norm_source = 3'd1;
      7'd14: norm_source = 3'd2;
      7'd17: norm_source = 3'd3;
      7'd18: norm_source = 3'd4;
      7'd29: norm_source = 3'd4;
      default: norm_source = 3'd0;
    endcase
    case (step)
      7'd17: norm_shift_select = K_B;
      7'd18: norm_shift_select = K_B;
      7'd29: norm_shift_select = K_C;
      7'd30: norm_shift_select = K_C;
      default: norm_shift_select = K_A;
    endcase
  end

  assign cordic_load_x = step == 7'd29;
  assign cordic_load_y = step == 7'd30;

  // Multiply-add unit
  logic [37:0] mul_a;
  logic [23:0] mul_b;
  logic [49:0] product;
  logic [49:0] base_addend;
  logic [63:0] read_word;
  logic [31:0] base_q;
  logic [18:0] fine_pos_q;
  logic [26:0] magnitude;
  logic [23:0] norm_q [5];

  always_comb begin
    case (mul_op.a)
      A_SUM_C: mul_a = 38'(signed'(sum_c_q));
      A_SUM_S: mul_a = 38'(signed'(sum_s_q));
      A_SUM_CC: mul_a = {6'd0, sum_cc_q};
      A_SUM_SS: mul_a = {6'd0, sum_ss_q};
      A_SUM_CS: mul_a = 38'(signed'(sum_cs_q));
      A_SUM_Y: mul_a = {12'd0, sum_y_q};
      A_SUM_YC: mul_a = sum_yc_q;
      A_SUM_YS: mul_a = sum_ys_q;
      A_FREQ: mul_a = {14'd0, freq_q};
      A_NORM0: mul_a = 38'(signed'(norm_q[0]));
      A_NORM2: mul_a = 38'(signed'(norm_q[2]));
      A_NORM3: mul_a = 38'(signed'(norm_q[3]));
      A_NORM4: mul_a = 38'(signed'(norm_q[4]));
      A_MAGNITUDE: mul_a = 38'(signed'(magnitude));
      A_SLOPE: mul_a = 38'(signed'(read_word[63:32]));
      default: mul_a = 38'd0;
    endcase
  end

  always_comb begin
    case (mul_op.b)
      B_SUM_C: mul_b = 24'(signed'(sum_c_q));
      B_SUM_S: mul_b = 24'(signed'(sum_s_q));
      B_COUNT: mul_b = {13'd0, n_q};
      B_POS: mul_b = {9'd0, pos_q};
      B_NORM0: mul_b = norm_q[0];
      B_NORM1: mul_b = norm_q[1];
      B_NORM2: mul_b = norm_q[2];
      B_GAIN: mul_b = 24'd1243;
      B_OFFSET: mul_b = {13'd0, fine_pos_q[10:0]};
      default: mul_b = 24'd0;
    endcase
  end

  assign base_addend = {7'd0, base_q, 11'd0};

  lsp_fit_backend_multiplier u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(mul_op.issue),
    .a(mul_a),
    .b(mul_b),
    .negate(mul_op.kind == MUL_NEGATE),
    .add_product(mul_op.kind == MUL_ADD_PRODUCT),
    .add_external(mul_op.kind == MUL_ADD_BASE),
    .addend(base_addend),
    .product(product)
  );

  // Wide products: Ccc Css Ccs Cyc Cys, later Dc (0), Dd (3), Db (4)
  logic [49:0] wide_q [5];

  for (genvar i = 0; i < 5; i++) begin : g_wide
    logic        wide_clk;
    logic [49:0] value_q;

    lsp_clock_gate u_wide_gate (
      .clk(clk),
      .enable(wide_load[i]),
      .scan_en(scan_en),
      .gclk(wide_clk)
    );

    always_ff @(posedge wide_clk) begin
      value_q <= product;
    end

    assign wide_q[i] = value_q;
  end

  // Shift counts kA kB kC
  logic [48:23] spread;
  logic [26:0]  above;
  logic [4:0]   shift_count;
  logic [4:0]   ka_q;
  logic [4:0]   kb_q;
  logic [4:0]   kc_q;
  logic [48:23] magnitude_bits [5];

  for (genvar i = 0; i < 5; i++) begin : g_spread
    assign magnitude_bits[i] = wide_q[i][48:23] ^ {26{wide_q[i][49]}};
  end

  always_comb begin
    case (k_source)
      3'd1: spread = magnitude_bits[3] | magnitude_bits[4];
      3'd2: spread = magnitude_bits[4] | magnitude_bits[0];
      default: spread = magnitude_bits[0] | magnitude_bits[1] | magnitude_bits[2];
    endcase
  end

  // Smallest k with every value >> k in 24 bits: the leading bit above 22
  assign above[26] = 1'b0;

  for (genvar b = 25; b >= 0; b--) begin : g_above
    assign above[b] = above[b+1] | spread[b+23];
  end

  always_comb begin
    shift_count = 5'd0;
    for (int b = 0; b < 26; b++) begin
      if (above[b] & ~above[b+1]) begin
        shift_count = shift_count | 5'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (k_target[0]) begin
      ka_q <= shift_count;
    end
    if (k_target[1]) begin
      kb_q <= shift_count;
    end
    if (k_target[2]) begin
      kc_q <= shift_count;
    end
  end

  // Normalization shift
  logic [49:0] norm_value;
  logic [4:0]  norm_shift;
  logic [23:0] norm_out;

  always_comb begin
    norm_value = wide_q[norm_source];
    case (norm_shift_select)
      K_B: norm_shift = kb_q;
      K_C: norm_shift = kc_q;
      default: norm_shift = ka_q;
    endcase
  end

  assign norm_out = 24'(signed'(norm_value) >>> norm_shift);

  for (genvar i = 0; i < 5; i++) begin : g_norm
    logic        norm_clk;
    logic [23:0] value_q;

    lsp_clock_gate u_norm_gate (
      .clk(clk),
      .enable(norm_load[i]),
      .scan_en(scan_en),
      .gclk(norm_clk)
    );

    always_ff @(posedge norm_clk) begin
      value_q <= norm_out;
    end

    assign norm_q[i] = value_q;
  end

  // Phase and magnitude
  logic [15:0] angle;

  lsp_fit_cordic u_cordic (
    .clk(clk),
    .scan_en(scan_en),
    .load_x(cordic_load_x),
    .load_y(cordic_load_y),
    .value(norm_out),
    .turn(step == 7'd31),
    .half_turn(wide_q[4][49]),
    .iterate((step >= 7'd32) && (step <= 7'd47)),
    .magnitude(magnitude),
    .angle(angle)
  );

  // Coarse phase (F * pos) >> 12 and amplitude exponent
  logic        coarse_clk;
  logic        unwrap_clk;
  logic [26:0] coarse_q;
  logic [6:0]  exponent_q;
  logic [15:0] fine_q;
  logic [28:0] phi_q;
  logic [12:0] turns;

  lsp_clock_gate u_coarse_gate (
    .clk(clk),
    .enable(coarse_load),
    .scan_en(scan_en),
    .gclk(coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_q <= product[38:12];
  end

  always_ff @(posedge clk) begin
    if (step == 7'd29) begin
      exponent_q <= {2'd0, kc_q} + {2'd0, kb_q} - {2'd0, ka_q};
    end
  end

  // Unwrap: phi = fine + 65536 * n, with n in the top bits
  assign turns = 13'(({2'd0, coarse_q} - {13'd0, fine_q} + 29'd32768) >> 16);

  lsp_clock_gate u_unwrap_gate (
    .clk(clk),
    .enable((step == 7'd48) | (step == 7'd49)),
    .scan_en(scan_en),
    .gclk(unwrap_clk)
  );

  always_ff @(posedge unwrap_clk) begin
    if (step == 7'd48) begin
      fine_q <= angle - phase_q;
    end else begin
      phi_q <= {turns, fine_q};
    end
  end

  // Amplitude scaling: 1243 * m * 2^e, eight or one place a cycle
  logic        scale_clk;
  logic [63:0] scale_q;
  logic        scale_over_q;
  logic [6:0]  scale_count_q;
  logic        scale_left;
  logic        scale_right;
  logic        scale_by_eight;

  assign scale_left = ~scale_count_q[6] & (scale_count_q != 7'd0);
  assign scale_right = scale_count_q[6];
  assign scale_by_eight = scale_right ? (scale_count_q <= 7'h78) : (scale_count_q >= 7'd8);

  // The gate also opens in reset, which clears the shift count that drives it
  lsp_clock_gate u_scale_gate (
    .clk(clk),
    .enable(scale_load | scale_left | scale_right | ~rst_n),
    .scan_en(scan_en),
    .gclk(scale_clk)
  );

  // Bits shifted out at the top make the quotient saturate
  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      scale_count_q <= 7'd0;
    end else if (scale_load) begin
      scale_q <= {27'd0, product[36:0]};
      scale_over_q <= 1'b0;
      scale_count_q <= exponent_q;
    end else if (scale_right & scale_by_eight) begin
      scale_q <= {8'd0, scale_q[63:8]};
      scale_count_q <= scale_count_q + 7'd8;
    end else if (scale_right) begin
      scale_q <= {1'b0, scale_q[63:1]};
      scale_count_q <= scale_count_q + 7'd1;
    end else if (scale_by_eight) begin
      scale_q <= {scale_q[55:0], 8'd0};
      scale_over_q <= scale_over_q | (scale_q[63:56] != 8'd0);
      scale_count_q <= scale_count_q - 7'd8;
    end else begin
      scale_q <= {scale_q[62:0], 1'b0};
      scale_over_q <= scale_over_q | scale_q[63];
      scale_count_q <= scale_count_q - 7'd1;
    end
  end

  // Divider: fine position first, then amplitude
  logic        divide_load;
  logic        divide_fine;
  logic        divide_step;
  logic [46:0] divisor;
  logic [47:0] dividend_high;
  logic [18:0] dividend_low;
  logic [18:0] quotient;
  logic        saturated;

  assign divide_fine = step == 7'd50;
  assign divide_load = divide_fine | (step == 7'd72);
  assign divide_step = ((step >= 7'd52) && (step <= 7'd71)) || ((step >= 7'd74) && (step <= 7'd90));

  // S = floor(phi * 65536 / F): dividend high part phi >> 3
  always_comb begin
    if (divide_fine) begin
      divisor = {23'd0, freq_q};
      dividend_high = {23'd0, phi_q[27:3]};
      dividend_low = {phi_q[2:0], 16'd0};
    end else begin
      divisor = wide_q[3][46:0];
      dividend_high = scale_q[63:16];
      dividend_low = {scale_q[15:0], 3'd0};
    end
  end

  lsp_fit_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(divide_load),
    .divisor(divisor),
    .dividend_high(dividend_high),
    .dividend_low(dividend_low),
    .step(divide_step),
    .quotient(quotient),
    .saturated(saturated)
  );

  // Fine position, 0 for phi < 0
  logic fine_pos_clk;

  lsp_clock_gate u_fine_pos_gate (
    .clk(clk),
    .enable(step == 7'd72),
    .scan_en(scan_en),
    .gclk(fine_pos_clk)
  );

  always_ff @(posedge fine_pos_clk) begin
    if (phi_q[28]) begin
      fine_pos_q <= 19'd0;
    end else if (saturated) begin
      fine_pos_q <= 19'h7FFFF;
    end else begin
      fine_pos_q <= quotient;
    end
  end

  // Table lookup
  lsp_fit_tables u_tables (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .look_valid(step == 7'd73),
    .look_spot(spot_q),
    .look_addr(fine_pos_q[18:11]),
    .read_word(read_word),
    .tab_valid(tab_valid),
    .tab_op(tab_op),
    .tab_spot(tab_spot),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_done(tab_done),
    .tab_rdata(tab_rdata)
  );

  // Interpolation: ((base << 11) + slope * dx) >> 11
  logic        base_clk;
  logic        height_clk;
  logic        amp_clk;
  logic        dd_positive;
  logic [31:0] height_q;
  logic [15:0] amp_q;

  lsp_clock_gate u_base_gate (
    .clk(clk),
    .enable(step == 7'd75),
    .scan_en(scan_en),
    .gclk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_q <= read_word[31:0];
  end

  lsp_clock_gate u_height_gate (
    .clk(clk),
    .enable(height_load),
    .scan_en(scan_en),
    .gclk(height_clk)
  );

  always_ff @(posedge height_clk) begin
    height_q <= product[42:11];
  end

  // Amplitude, saturated when Dd <= 0. Dd = 0 needs no test of its own,
  // because the divider's first step always fits a zero divisor.
  assign dd_positive = ~wide_q[3][49];

  lsp_clock_gate u_amp_gate (
    .clk(clk),
    .enable(step == STEP_LAST),
    .scan_en(scan_en),
    .gclk(amp_clk)
  );

  always_ff @(posedge amp_clk) begin
    if (dd_positive & ~scale_over_q & ~saturated) begin
      amp_q <= quotient[15:0];
    end else begin
      amp_q <= 16'hFFFF;
    end
  end

  // Result
  assign res_valid = result_valid;
  assign res_spot = spot_q;
  assign res_seq = seq_q;
  assign res_height = height_q;
  assign res_amp = amp_q;
  assign res_flags = flags_q;

endmodule
