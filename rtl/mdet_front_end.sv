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
  input  logic [1:0][196:0]    set_word,
  input  logic [3:0]           pair_seq,
  input  logic [3:0]           pair_shift,
  output logic                 pi_push,
  output logic [23:0]          pi_data,
  output logic                 fe_valid,
  output logic [BC_TW-1:0]     fe_data
);

  localparam int PRODUCT_W = 2 * COEF_W;
  localparam int ACC_W = PRODUCT_W + 2;
  localparam int X_W = 14;
  localparam int ZF_SHIFT = 10;
  localparam int K_W = 6;
  localparam int LEVEL_PRODUCT_W = COEF_W + CENTER_W;
  localparam int H_FRACTION = 6;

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
  logic signed [COEF_W-1:0] h_re [2][2];
  logic signed [COEF_W-1:0] h_im [2][2];
  logic signed [COEF_W-1:0] w_re [2][2];
  logic signed [COEF_W-1:0] w_im [2][2];
  logic [ESHIFT_W-1:0] eshift;
  logic [95:0] zf_set;
  logic [100:0] image_set;

  // the set is selected one stage ahead of its multipliers, which then start from registers
  always_ff @(posedge span_clk) begin
    zf_set <= set_word[tok_set][191:96];
    image_set <= {set_word[tok_set_q[5]][196:192], set_word[tok_set_q[5]][95:0]};
  end

  assign eshift = image_set[100:96];

  // h_rk and w_kr indexed [first][second], I then Q
  for (genvar a = 0; a < 2; a++) begin : g_coef_row
    for (genvar b = 0; b < 2; b++) begin : g_coef_col
      assign h_re[a][b] = image_set[48 * a + 24 * b +: COEF_W];
      assign h_im[a][b] = image_set[48 * a + 24 * b + COEF_W +: COEF_W];
      assign w_re[a][b] = zf_set[48 * a + 24 * b +: COEF_W];
      assign w_im[a][b] = zf_set[48 * a + 24 * b + COEF_W +: COEF_W];
    end
  end

  // zero-forcing products (stage 3)
  logic signed [SAMPLE_W-1:0] y_re [2];
  logic signed [SAMPLE_W-1:0] y_im [2];
  logic signed [PRODUCT_W-1:0] zf_rr [2][2];
  logic signed [PRODUCT_W-1:0] zf_ii [2][2];
  logic signed [PRODUCT_W-1:0] zf_ri [2][2];
  logic signed [PRODUCT_W-1:0] zf_ir [2][2];

  for (genvar r = 0; r < 2; r++) begin : g_sample
    assign y_re[r] = pair_word[24 * r +: SAMPLE_W];
    assign y_im[r] = pair_word[24 * r + SAMPLE_W +: SAMPLE_W];
  end

  always_ff @(posedge span_clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int r = 0; r < 2; r++) begin
        zf_rr[k][r] <= w_re[k][r] * y_re[r];
        zf_ii[k][r] <= w_im[k][r] * y_im[r];
        zf_ri[k][r] <= w_re[k][r] * y_im[r];
        zf_ir[k][r] <= w_im[k][r] * y_re[r];
      end
    end
  end

  // zero-forcing sums (stage 4)
  logic signed [ACC_W-1:0] acc_re [2];
  logic signed [ACC_W-1:0] acc_im [2];

  always_ff @(posedge span_clk) begin
    for (int k = 0; k < 2; k++) begin
      acc_re[k] <= ACC_W'(zf_rr[k][0]) - ACC_W'(zf_ii[k][0]) + ACC_W'(zf_rr[k][1]) - ACC_W'(zf_ii[k][1]);
      acc_im[k] <= ACC_W'(zf_ri[k][0]) + ACC_W'(zf_ir[k][0]) + ACC_W'(zf_ri[k][1]) + ACC_W'(zf_ir[k][1]);
    end
  end

  // shift and saturation (stage 5)
  // dimension d: 0 = x1.re, 1 = x1.im, 2 = x2.re, 3 = x2.im
  logic signed [X_W-1:0] x_q [4];

  function automatic logic signed [X_W-1:0] zf_scale(input logic signed [ACC_W-1:0] acc);
    logic signed [ACC_W-ZF_SHIFT-1:0] shifted;
    shifted = acc[ACC_W-1:ZF_SHIFT];
    if (shifted > (2 ** (X_W - 1)) - 1) begin
      return X_W'((2 ** (X_W - 1)) - 1);
    end else if (shifted < -(2 ** (X_W - 1))) begin
      return X_W'(-(2 ** (X_W - 1)));
    end else begin
      return shifted[X_W-1:0];
    end
  endfunction

  always_ff @(posedge span_clk) begin
    for (int k = 0; k < 2; k++) begin
      x_q[2 * k] <= zf_scale(acc_re[k]);
      x_q[2 * k + 1] <= zf_scale(acc_im[k]);
    end
  end

  // slicing (stage 6)
  // k0 = clamp(((x + 16 (L - 1)) >> 5) - 1, 0, L - 4) folded into one addition
  logic [2:0] order_code;
  logic [2:0] order;
  logic [6:0] levels;
  logic signed [X_W:0] slice_offset;
  logic [K_W-1:0] k0_q [4];
  logic signed [CENTER_W-1:0] center_q [2];

  assign order_code = side_q[5][2:0];
  assign order = order_code > 3'd4 ? 3'd4 : order_code;
  assign levels = 7'd4 << order;
  assign slice_offset = (X_W + 1)'(16 * levels) - (X_W + 1)'(48);

  function automatic logic [K_W-1:0] slice(input logic signed [X_W-1:0] x, input logic signed [X_W:0] offset, input logic [6:0] size);
    logic signed [X_W:0] sum;
    logic signed [X_W-5:0] index;
    logic signed [X_W-5:0] top;
    sum = (X_W + 1)'(x) + offset;
    index = sum[X_W:5];
    top = (X_W - 4)'(size) - (X_W - 4)'(4);
    if (index < 0) begin
      return '0;
    end else if (index > top) begin
      return top[K_W-1:0];
    end else begin
      return index[K_W-1:0];
    end
  endfunction

  // centers and lane levels are parallel additions to 2 k0, with n chosen a stage early by the slot cycle
  // c = 2 k0 + 4 - L and c + 2n - 3 = 2 k0 + 2n + 1 - L
  logic [K_W-1:0] k0_next [4];
  logic signed [CENTER_W-1:0] s_re [LANES];
  logic signed [CENTER_W-1:0] s_im [LANES];
  logic [1:0] next_offset_i [LANES];
  logic [1:0] next_offset_q [LANES];

  for (genvar d = 0; d < 4; d++) begin : g_k0
    assign k0_next[d] = slice(x_q[d], slice_offset, levels);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_next_candidate
    logic [3:0] candidate;

    assign candidate = 4'(tok_cycle_q[5] * LANES + l);
    assign next_offset_i[l] = candidate[1:0];
    assign next_offset_q[l] = candidate[3:2];
  end

  always_ff @(posedge span_clk) begin
    k0_q <= k0_next;
    for (int d = 0; d < 2; d++) begin
      center_q[d] <= CENTER_W'({k0_next[d], 1'b0}) + CENTER_W'(4) - CENTER_W'(levels);
    end
    for (int l = 0; l < LANES; l++) begin
      s_re[l] <= CENTER_W'({k0_next[2], 1'b0}) + CENTER_W'({next_offset_i[l], 1'b1}) - CENTER_W'(levels);
      s_im[l] <= CENTER_W'({k0_next[3], 1'b0}) + CENTER_W'({next_offset_q[l], 1'b1}) - CENTER_W'(levels);
    end
  end

  // pair information
  assign pi_push = span_en && tok_valid[6] && tok_pair_q[6] && tok_cycle_q[6] == '0;
  assign pi_data = {k0_q[1], k0_q[0], pair_shift, pair_seq, side_q[6][2:0], side_q[6][3]};

  // stream-2 candidates and image products (stage 7)
  logic signed [LEVEL_PRODUCT_W-1:0] img_rr [LANES][2];
  logic signed [LEVEL_PRODUCT_W-1:0] img_ii [LANES][2];
  logic signed [LEVEL_PRODUCT_W-1:0] img_ri [LANES][2];
  logic signed [LEVEL_PRODUCT_W-1:0] img_ir [LANES][2];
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

  always_ff @(posedge span_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 2; r++) begin
        img_rr[l][r] <= h_re[r][1] * s_re[l];
        img_ii[l][r] <= h_im[r][1] * s_im[l];
        img_ri[l][r] <= h_re[r][1] * s_im[l];
        img_ir[l][r] <= h_im[r][1] * s_re[l];
      end
    end
    label_q[7] <= label_next;
  end

  always_ff @(posedge span_clk) begin
    h1_q[7] <= {h_im[1][0], h_re[1][0], h_im[0][0], h_re[0][0]};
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

  always_ff @(posedge span_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 2; r++) begin
        q_re[l][r] <= IMAGE_W'((LEVEL_PRODUCT_W + 1)'(img_rr[l][r]) - (LEVEL_PRODUCT_W + 1)'(img_ii[l][r]) >>> H_FRACTION);
        q_im[l][r] <= IMAGE_W'((LEVEL_PRODUCT_W + 1)'(img_ri[l][r]) + (LEVEL_PRODUCT_W + 1)'(img_ir[l][r]) >>> H_FRACTION);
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
