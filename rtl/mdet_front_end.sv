module mdet_front_end
  import mdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 span_en,
  input  logic                 scan_en,
  input  logic                 tok_active,
  input  logic                 tok_pair,
  input  logic [SLOT_BITS-1:0] tok_cycle,
  input  logic                 tok_set,
  input  logic [55:0]          pair_word,
  input  logic [3:0][47:0]     pair_samples,
  input  logic [1:0][196:0]    set_word,
  input  logic [3:0]           pair_seq,
  input  logic [3:0]           pair_shift,
  output logic                 pi_push,
  output logic [23:0]          pi_data,
  output logic                 fe_valid,
  output logic [BC_TW-1:0]     fe_data
);

  localparam int ACC_W = 2 * COEF_W + 2;
  localparam int ZF_SHIFT = 10;
  localparam int SLICE_SHIFT = ZF_SHIFT + 5;
  localparam int INDEX_W = ACC_W - SLICE_SHIFT;
  localparam int K_W = 6;
  localparam int H_FRACTION = 6;
  localparam int IMAGE_SUM_W = IMAGE_W + H_FRACTION;
  localparam int DIGITS = COEF_W / 2;
  localparam int LEVEL_DIGITS = (CENTER_W + 1) / 2;
  localparam int ROWS = 2 * LEVEL_DIGITS + 1;
  localparam int PRODUCT_W = 2 * COEF_W;

  // each booth row is held as an unsigned field 2^12 above its value, and these sums of the offsets are added back
  // the zero-forcing sum also takes the slice offset, -48 in units of x
  localparam logic [ACC_W-1:0] ZF_OFFSET = ACC_W'(-4 * ((4 ** DIGITS - 1) / 3) * (2 ** COEF_W) - 48 * (2 ** ZF_SHIFT));
  localparam logic [ACC_W-1:0] IMAGE_OFFSET = ACC_W'(-2 * ((4 ** LEVEL_DIGITS - 1) / 3) * (2 ** COEF_W));

  // radix-4 booth digits
  typedef struct packed {
    logic neg;
    logic two;
    logic one;
  } digit_t;

  typedef digit_t [DIGITS-1:0] digits_t;

  function automatic digit_t recode(input logic [2:0] bits);
    digit_t digit;
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    digit.neg = bits[2];
    return digit;
  endfunction

  function automatic digits_t coef_digits(input logic [COEF_W-1:0] value);
    logic [COEF_W:0] bits;
    digits_t digits;
    bits = {value, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      digits[j] = recode(bits[2 * j +: 3]);
    end
    return digits;
  endfunction

  // a lane level is odd, 2v + 1 with v in 6 bits signed, and its code leaves out the constant fields of its
  // digits, since digit 0 is always +-1 and digit 3 never +-2
  function automatic logic [8:0] level_code(input logic [K_W-1:0] value);
    logic [2 * LEVEL_DIGITS:0] bits;
    digit_t [LEVEL_DIGITS-1:0] digits;
    bits = {value[K_W-1], value, 1'b1, 1'b0};
    for (int j = 0; j < LEVEL_DIGITS; j++) begin
      digits[j] = recode(bits[2 * j +: 3]);
    end
    return {digits[3].neg, digits[3].one, digits[2], digits[1], digits[0].neg};
  endfunction

  function automatic digits_t level_expand(input logic [8:0] code);
    digits_t digits;
    digits = '0;
    digits[0] = {code[0], 1'b0, 1'b1};
    digits[1] = code[3:1];
    digits[2] = code[6:4];
    digits[3] = {code[8], 1'b0, code[7]};
    return digits;
  endfunction

  // unsigned field of one booth row, which is 2^12 above the row's value
  function automatic logic [COEF_W:0] booth_row(input logic one, input logic two, input logic neg, input logic signed [COEF_W-1:0] value);
    logic [COEF_W:0] magnitude;
    logic [COEF_W:0] field;
    if (one) begin
      magnitude = (COEF_W + 1)'(value);
    end else if (two) begin
      magnitude = {value, 1'b0};
    end else begin
      magnitude = '0;
    end
    field = magnitude ^ {(COEF_W + 1){neg}};
    return {!field[COEF_W], field[COEF_W-1:0]};
  endfunction

  // 3:2 compressors level by level until two rows are left, modulo 2^ACC_W
  function automatic logic [1:0][ACC_W-1:0] compress(input logic [ROWS-1:0][ACC_W-1:0] rows_in, input int count);
    logic [ROWS-1:0][ACC_W-1:0] rows;
    logic [ACC_W-1:0] a;
    logic [ACC_W-1:0] b;
    logic [ACC_W-1:0] c;
    int left;
    int groups;
    rows = rows_in;
    left = count;
    for (int level = 0; level < 4; level++) begin
      if (left > 2) begin
        groups = left / 3;
        for (int i = 0; i < ROWS / 3; i++) begin
          if (i < groups) begin
            a = rows[3 * i];
            b = rows[3 * i + 1];
            c = rows[3 * i + 2];
            rows[2 * i] = a ^ b ^ c;
            rows[2 * i + 1] = ((a & b) | (a & c) | (b & c)) << 1;
          end
        end
        for (int i = 0; i < ROWS; i++) begin
          if (i >= 3 * groups && i < left) begin
            rows[i - groups] = rows[i];
          end
        end
        left = left - groups;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  // one zero-forcing product in carry-save form
  // the +1 of a negated row goes into the free low bits of the next row, and the last one, which has no room,
  // is counted into the sum's offset row
  function automatic logic [1:0][ACC_W-1:0] zf_product(input digits_t digits, input logic negate, input logic signed [SAMPLE_W-1:0] sample);
    logic [ROWS-1:0][ACC_W-1:0] rows;
    rows = '0;
    for (int j = 0; j < DIGITS; j++) begin
      rows[j] = ACC_W'(booth_row(digits[j].one, digits[j].two, digits[j].neg ^ negate, sample)) << (2 * j);
      if (j > 0) begin
        rows[j][2 * j - 2] = digits[j - 1].neg ^ negate;
      end
    end
    return compress(rows, DIGITS);
  endfunction

  // both products of an image component in carry-save form
  // the +1 of a negated row goes into the free low bits of the product's next row, and both last ones share the offset row
  function automatic logic [1:0][ACC_W-1:0] image_pair(
    input digits_t                  first_digits,
    input logic signed [COEF_W-1:0] first_value,
    input digits_t                  second_digits,
    input logic                     second_negate,
    input logic signed [COEF_W-1:0] second_value
  );
    logic [ROWS-1:0][ACC_W-1:0] rows;
    logic [1:0] last_neg;
    logic neg;
    logic previous_neg;
    rows = '0;
    for (int p = 0; p < 2; p++) begin
      previous_neg = 1'b0;
      for (int j = 0; j < LEVEL_DIGITS; j++) begin
        if (p == 0) begin
          neg = first_digits[j].neg;
          rows[j] = ACC_W'(booth_row(first_digits[j].one, first_digits[j].two, neg, first_value)) << (2 * j);
        end else begin
          neg = second_digits[j].neg ^ second_negate;
          rows[LEVEL_DIGITS + j] = ACC_W'(booth_row(second_digits[j].one, second_digits[j].two, neg, second_value)) << (2 * j);
        end
        if (j > 0) begin
          rows[LEVEL_DIGITS * p + j][2 * j - 2] = previous_neg;
        end
        previous_neg = neg;
      end
      last_neg[p] = previous_neg;
    end
    rows[2 * LEVEL_DIGITS] = IMAGE_OFFSET | (ACC_W'(last_neg[0]) + ACC_W'(last_neg[1])) << (2 * LEVEL_DIGITS - 2);
    return compress(rows, ROWS);
  endfunction

  logic span_clk;

  mdet_clock_gate u_span_gate (
    .clk     (clk),
    .en      (span_en),
    .test_en (scan_en),
    .gclk    (span_clk)
  );

  // slot tokens, stages 2 to 8
  logic tok_valid [2:8];
  logic tok_pair_q [2:8];
  logic [SLOT_BITS-1:0] tok_cycle_q [2:8];
  logic tok_set_q [2:8];

  always_ff @(posedge span_clk) begin
    if (!rst_n) begin
      for (int k = 2; k <= 8; k++) begin
        tok_valid[k] <= 1'b0;
        tok_pair_q[k] <= 1'b0;
      end
    end else begin
      tok_valid[2] <= tok_active;
      tok_pair_q[2] <= tok_pair;
      for (int k = 3; k <= 8; k++) begin
        tok_valid[k] <= tok_valid[k-1];
        tok_pair_q[k] <= tok_pair_q[k-1];
      end
    end
  end

  always_ff @(posedge span_clk) begin
    tok_cycle_q[2] <= tok_cycle;
    tok_set_q[2] <= tok_set;
    for (int k = 3; k <= 8; k++) begin
      tok_cycle_q[k] <= tok_cycle_q[k-1];
      tok_set_q[k] <= tok_set_q[k-1];
    end
  end

  // pair fields down to the broadcast
  logic [47:0] y_q [3:8];
  logic [3:0] side_q [3:6];

  always_ff @(posedge span_clk) begin
    y_q[3] <= pair_word[47:0];
    side_q[3] <= {pair_word[55], pair_word[50:48]};
    for (int k = 4; k <= 8; k++) begin
      y_q[k] <= y_q[k-1];
    end
    for (int k = 4; k <= 6; k++) begin
      side_q[k] <= side_q[k-1];
    end
  end

  // set fields
  // the set is selected and its matrix recoded one stage ahead of the multipliers, which then start from registers
  // each product has its own copy of the digits, index [stream][re, im][antenna][first, second], to keep their fanout low
  logic signed [COEF_W-1:0] h1_re [2];
  logic signed [COEF_W-1:0] h1_im [2];
  logic signed [COEF_W-1:0] lane_h_re [LANES][2];
  logic signed [COEF_W-1:0] lane_h_im [LANES][2];
  logic [COEF_W-1:0] w_re [2][2];
  logic [COEF_W-1:0] w_im [2][2];
  digits_t w_digits [2][2][2][2];
  logic [ESHIFT_W-1:0] eshift;
  logic [52:0] image_set;
  logic [47:0] lane_h2 [LANES];

  for (genvar k = 0; k < 2; k++) begin : g_coef_stream
    for (genvar r = 0; r < 2; r++) begin : g_coef_antenna
      assign w_re[k][r] = set_word[tok_set][96 + 48 * k + 24 * r +: COEF_W];
      assign w_im[k][r] = set_word[tok_set][96 + 48 * k + 24 * r + COEF_W +: COEF_W];
    end
  end

  always_ff @(posedge span_clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int part = 0; part < 2; part++) begin
        for (int r = 0; r < 2; r++) begin
          w_digits[k][part][r][0] <= coef_digits(w_re[k][r]);
          w_digits[k][part][r][1] <= coef_digits(w_im[k][r]);
        end
      end
    end
    image_set <= {set_word[tok_set_q[5]][196:192], set_word[tok_set_q[5]][71:48], set_word[tok_set_q[5]][23:0]};
    for (int l = 0; l < LANES; l++) begin
      lane_h2[l] <= {set_word[tok_set_q[5]][95:72], set_word[tok_set_q[5]][47:24]};
    end
  end

  assign eshift = image_set[52:48];

  // h_r1 indexed by antenna r, I then Q, and each lane has its own copy of the stream-2 column
  for (genvar a = 0; a < 2; a++) begin : g_coef_row
    assign h1_re[a] = image_set[24 * a +: COEF_W];
    assign h1_im[a] = image_set[24 * a + COEF_W +: COEF_W];
    for (genvar l = 0; l < LANES; l++) begin : g_lane_copy
      assign lane_h_re[l][a] = lane_h2[l][24 * a +: COEF_W];
      assign lane_h_im[l][a] = lane_h2[l][24 * a + COEF_W +: COEF_W];
    end
  end

  // zero-forcing products (stage 3)
  // every product leaves in carry-save form, and sample copy 2k + part feeds the products of stream k and that part alone
  // the sums of stream k are w_re y_re - w_im y_im and w_re y_im + w_im y_re
  logic signed [SAMPLE_W-1:0] y_re [4][2];
  logic signed [SAMPLE_W-1:0] y_im [4][2];
  logic signed [SAMPLE_W-1:0] zf_sample [2][2][2][2];
  logic [1:0][ACC_W-1:0] zf_rows [2][2][2][2];
  logic [PRODUCT_W-1:0] zf_sum [2][2][2][2];
  logic [PRODUCT_W-1:1] zf_carry [2][2][2][2];

  for (genvar c = 0; c < 4; c++) begin : g_copy
    for (genvar r = 0; r < 2; r++) begin : g_sample
      assign y_re[c][r] = pair_samples[c][24 * r +: SAMPLE_W];
      assign y_im[c][r] = pair_samples[c][24 * r + SAMPLE_W +: SAMPLE_W];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_zf_stream
    for (genvar r = 0; r < 2; r++) begin : g_zf_antenna
      assign zf_sample[k][0][r][0] = y_re[2 * k][r];
      assign zf_sample[k][0][r][1] = y_im[2 * k][r];
      assign zf_sample[k][1][r][0] = y_im[2 * k + 1][r];
      assign zf_sample[k][1][r][1] = y_re[2 * k + 1][r];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int part = 0; part < 2; part++) begin
        for (int r = 0; r < 2; r++) begin
          for (int n = 0; n < 2; n++) begin
            zf_rows[k][part][r][n] = zf_product(w_digits[k][part][r][n], part == 0 && n == 1, zf_sample[k][part][r][n]);
          end
        end
      end
    end
  end

  // the +1 of the last rows of a sum's four products, counted
  logic [2:0] zf_last_count [2][2];

  always_ff @(posedge span_clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int part = 0; part < 2; part++) begin
        zf_last_count[k][part] <= 3'(w_digits[k][part][0][0][DIGITS-1].neg) + 3'(w_digits[k][part][0][1][DIGITS-1].neg ^ (part == 0))
                                + 3'(w_digits[k][part][1][0][DIGITS-1].neg) + 3'(w_digits[k][part][1][1][DIGITS-1].neg ^ (part == 0));
        for (int r = 0; r < 2; r++) begin
          for (int n = 0; n < 2; n++) begin
            zf_sum[k][part][r][n] <= zf_rows[k][part][r][n][0][PRODUCT_W-1:0];
            zf_carry[k][part][r][n] <= zf_rows[k][part][r][n][1][PRODUCT_W-1:1];
          end
        end
      end
    end
  end

  // zero-forcing sums in carry-save form (stage 4)
  // the unsigned rows of a product never exceed 2^24, and the sums wrap modulo 2^ACC_W, which holds every exact result
  logic [1:0][ACC_W-1:0] acc_rows [2][2];
  logic [ACC_W-1:0] acc_sum [2][2];
  logic [ACC_W-1:1] acc_carry [2][2];

  always_comb begin
    logic [ROWS-1:0][ACC_W-1:0] rows;
    for (int k = 0; k < 2; k++) begin
      for (int part = 0; part < 2; part++) begin
        rows = '0;
        for (int r = 0; r < 2; r++) begin
          for (int n = 0; n < 2; n++) begin
            rows[4 * r + 2 * n] = ACC_W'(zf_sum[k][part][r][n]);
            rows[4 * r + 2 * n + 1] = ACC_W'({zf_carry[k][part][r][n], 1'b0});
          end
        end
        rows[8] = ZF_OFFSET | ACC_W'(zf_last_count[k][part]) << (2 * DIGITS - 2);
        acc_rows[k][part] = compress(rows, ROWS);
      end
    end
  end

  always_ff @(posedge span_clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int part = 0; part < 2; part++) begin
        acc_sum[k][part] <= acc_rows[k][part][0];
        acc_carry[k][part] <= acc_rows[k][part][1][ACC_W-1:1];
      end
    end
  end

  // slice index (stage 5)
  // dimension d: 0 = x1.re, 1 = x1.im, 2 = x2.re, 3 = x2.im
  // the index is (x - 48) >> 5 = (acc - 48 * 2^10) >> 15, and the 14-bit saturation of x is left out because it
  // moves only values whose index is beyond every grid clamp
  logic signed [INDEX_W-1:0] slice_q [4];
  logic [ACC_W-1:0] acc [2][2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int part = 0; part < 2; part++) begin
        acc[k][part] = acc_sum[k][part] + {acc_carry[k][part], 1'b0};
      end
    end
  end

  always_ff @(posedge span_clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int part = 0; part < 2; part++) begin
        slice_q[2 * k + part] <= acc[k][part][ACC_W-1:SLICE_SHIFT];
      end
    end
  end

  // grid bounds of the order code (stage 5), with H = L / 2 and codes 5 to 7 acting as 4
  logic [2:0] order;
  logic [4:0] order_q;
  logic [K_W-1:0] half_q;
  logic [K_W-1:0] low_q;
  logic [K_W-1:0] high_q;
  logic [K_W-1:0] top_q;

  assign order = side_q[4][2:0] > 3'd4 ? 3'd4 : side_q[4][2:0];

  always_ff @(posedge span_clk) begin
    order_q <= 5'(1) << order;
    half_q <= K_W'(2) << order;
    low_q <= -(K_W'(2) << order);
    high_q <= (K_W'(2) << order) - K_W'(4);
    top_q <= (K_W'(4) << order) - K_W'(4);
  end

  // slicing (stage 6)
  // the grid is k0 = H + clamp(index, -H, H - 4), its center c = 2 (k0 - H) + 4 and lane level c + 2n - 3
  // is 2 (k0 - H + n) + 1; the compares are against constants of each order, and every sum is made beside them
  logic [K_W-1:0] k0_q [4];
  logic signed [CENTER_W-1:0] center_q [2];
  logic [8:0] level_code_q [LANES][2][2][2];

  logic below [4];
  logic above [4];
  logic [K_W-1:0] k0_next [4];
  logic [CENTER_W-1:0] center_next [2];
  logic [1:0] next_offset [LANES][2];
  logic [K_W-1:0] level_next [LANES][2];

  function automatic logic below_grid(input logic signed [INDEX_W-1:0] index, input logic [4:0] order_bit);
    logic below_any;
    below_any = 1'b0;
    for (int i = 0; i < 5; i++) begin
      below_any |= order_bit[i] && index < -(INDEX_W'(2) << i);
    end
    return below_any;
  endfunction

  function automatic logic above_grid(input logic signed [INDEX_W-1:0] index, input logic [4:0] order_bit);
    logic above_any;
    above_any = 1'b0;
    for (int i = 0; i < 5; i++) begin
      above_any |= order_bit[i] && index > (INDEX_W'(2) << i) - INDEX_W'(4);
    end
    return above_any;
  endfunction

  for (genvar d = 0; d < 4; d++) begin : g_clamp
    assign below[d] = below_grid(slice_q[d], order_q);
    assign above[d] = above_grid(slice_q[d], order_q);
    assign k0_next[d] = below[d] ? '0 : above[d] ? top_q : slice_q[d][K_W-1:0] + half_q;
  end

  for (genvar d = 0; d < 2; d++) begin : g_center
    assign center_next[d] = {below[d] ? low_q : above[d] ? high_q : slice_q[d][K_W-1:0], 1'b0} + CENTER_W'(4);
  end

  // the lane offsets are chosen a stage early by the slot cycle, index [lane][re, im]
  for (genvar l = 0; l < LANES; l++) begin : g_next_candidate
    logic [3:0] candidate;

    assign candidate = 4'(tok_cycle_q[5] * LANES + l);
    assign next_offset[l][0] = candidate[1:0];
    assign next_offset[l][1] = candidate[3:2];

    for (genvar part = 0; part < 2; part++) begin : g_part
      assign level_next[l][part] = below[2 + part] ? low_q + K_W'(next_offset[l][part])
                                 : above[2 + part] ? high_q + K_W'(next_offset[l][part])
                                 : slice_q[2 + part][K_W-1:0] + K_W'(next_offset[l][part]);
    end
  end

  // each lane level is registered once for every image sum that reads it, to keep the fanout low
  always_ff @(posedge span_clk) begin
    k0_q <= k0_next;
    center_q[0] <= center_next[0];
    center_q[1] <= center_next[1];
    for (int l = 0; l < LANES; l++) begin
      for (int part = 0; part < 2; part++) begin
        for (int r = 0; r < 2; r++) begin
          for (int sum = 0; sum < 2; sum++) begin
            level_code_q[l][part][r][sum] <= level_code(level_next[l][part]);
          end
        end
      end
    end
  end

  // pair information
  assign pi_push = span_en && tok_valid[6] && tok_pair_q[6] && tok_cycle_q[6] == '0;
  assign pi_data = {k0_q[1], k0_q[0], pair_shift, pair_seq, side_q[6][2:0], side_q[6][3]};

  // stream-2 labels and image partial products (stage 7)
  // both products of an image component leave in carry-save form, index [lane][antenna][re, im]
  // only bits 6 and up of a sum are kept, so the rows wrap modulo 2^IMAGE_SUM_W
  logic [IMAGE_SUM_W-1:0] img_sum [LANES][2][2];
  logic [IMAGE_SUM_W-1:1] img_carry [LANES][2][2];
  logic [LABEL_W-1:0] label_q [7:8][LANES];
  logic [47:0] h1_q [7:8];
  logic [ESHIFT_W-1:0] eshift_q [7:8];
  logic [2 * CENTER_W-1:0] center1_q [7:8];

  logic [LABEL_W-1:0] label_next [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] candidate;
    logic [1:0] offset_i;
    logic [1:0] offset_q;
    logic [K_W-1:0] index_i;
    logic [K_W-1:0] index_q;

    assign candidate = 4'(tok_cycle_q[6] * LANES + l);
    assign offset_i = candidate[1:0];
    assign offset_q = candidate[3:2];
    assign index_i = k0_q[2] + K_W'(offset_i);
    assign index_q = k0_q[3] + K_W'(offset_q);
    assign label_next[l] = {index_q ^ (index_q >> 1), index_i ^ (index_i >> 1)};
  end

  logic [1:0][ACC_W-1:0] img_rows [LANES][2][2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 2; r++) begin
        img_rows[l][r][0] = image_pair(level_expand(level_code_q[l][0][r][0]), lane_h_re[l][r],
                                       level_expand(level_code_q[l][1][r][0]), 1'b1, lane_h_im[l][r]);
        img_rows[l][r][1] = image_pair(level_expand(level_code_q[l][1][r][1]), lane_h_re[l][r],
                                       level_expand(level_code_q[l][0][r][1]), 1'b0, lane_h_im[l][r]);
      end
    end
  end

  always_ff @(posedge span_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int part = 0; part < 2; part++) begin
          img_sum[l][r][part] <= img_rows[l][r][part][0][IMAGE_SUM_W-1:0];
          img_carry[l][r][part] <= img_rows[l][r][part][1][IMAGE_SUM_W-1:1];
        end
      end
    end
    label_q[7] <= label_next;
  end

  always_ff @(posedge span_clk) begin
    h1_q[7] <= {h1_im[1], h1_re[1], h1_im[0], h1_re[0]};
    eshift_q[7] <= eshift;
    center1_q[7] <= {center_q[1], center_q[0]};
    h1_q[8] <= h1_q[7];
    eshift_q[8] <= eshift_q[7];
    center1_q[8] <= center1_q[7];
    label_q[8] <= label_q[7];
  end

  // image sums (stage 8)
  logic signed [IMAGE_W-1:0] q_re [LANES][2];
  logic signed [IMAGE_W-1:0] q_im [LANES][2];
  logic [IMAGE_SUM_W-1:0] img_total [LANES][2][2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int part = 0; part < 2; part++) begin
          img_total[l][r][part] = img_sum[l][r][part] + {img_carry[l][r][part], 1'b0};
        end
      end
    end
  end

  always_ff @(posedge span_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 2; r++) begin
        q_re[l][r] <= img_total[l][r][0][IMAGE_SUM_W-1:H_FRACTION];
        q_im[l][r] <= img_total[l][r][1][IMAGE_SUM_W-1:H_FRACTION];
      end
    end
  end

  // slot fields of the broadcast word
  assign fe_valid = tok_valid[8] && tok_pair_q[8];
  assign fe_data[BC_FIRST] = tok_valid[8] && tok_cycle_q[8] == '0;
  assign fe_data[BC_LAST] = tok_valid[8] && tok_cycle_q[8] == SLOT_BITS'(SLOT - 1);
  assign fe_data[BC_SET] = tok_set_q[8];
  assign fe_data[BC_ESHIFT +: ESHIFT_W] = eshift_q[8];
  assign fe_data[BC_Y +: 48] = y_q[8];
  assign fe_data[BC_H1 +: 48] = h1_q[8];
  assign fe_data[BC_CENTER +: 2 * CENTER_W] = center1_q[8];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_field
    localparam int BASE = BC_LANE + LANE_W * l;
    assign fe_data[BASE + LANE_Q1 +: 2 * IMAGE_W] = {q_im[l][0], q_re[l][0]};
    assign fe_data[BASE + LANE_Q2 +: 2 * IMAGE_W] = {q_im[l][1], q_re[l][1]};
    assign fe_data[BASE + LANE_LABEL +: LABEL_W] = label_q[8][l];
  end

endmodule
