module mdet_tile (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic [3:0]                tile_index,
  input  logic                      bc_valid,
  input  logic [mdet_pkg::BC_W-1:0] bc_data,
  input  logic                      stall,
  output logic                      mo_valid,
  output logic [mdet_pkg::MO_W-1:0] mo_data,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out
);

  import mdet_pkg::*;

  localparam int LAST_STAGE = 6;
  localparam int OFFSET_W = 3;
  localparam int CENTER_IMAGE_W = COEF_W + CENTER_W + 1;
  localparam int OFFSET_IMAGE_W = COEF_W + OFFSET_W + 1;

  logic reset_n;
  logic in_reset;
  logic advance;
  logic [3:0] index_q;

  // reset and span enable
  // The tile index is a tie-off, registered so that no port path reaches the image multipliers.
  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
    index_q <= tile_index;
  end

  assign in_reset = !reset_n;
  assign advance = !stall || in_reset;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // input register
  logic clk_input;
  logic input_valid;
  logic input_first;
  logic input_last;
  logic input_write;
  logic [BC_W-1:0] input_word;

  mdet_clock_gate u_gate_input (
    .clk     (clk_core),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clk_input)
  );

  always_ff @(posedge clk_input) begin
    if (in_reset) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
      input_write <= 1'b0;
    end else begin
      input_valid <= bc_valid;
      input_first <= bc_data[BC_FIRST];
      input_last <= bc_data[BC_LAST];
      input_write <= bc_data[BC_TW + TW_VALID];
    end
  end

  always_ff @(posedge clk_input) begin
    input_word <= bc_data;
  end

  // broadcast fields
  logic signed [SAMPLE_W-1:0] y_re [2];
  logic signed [SAMPLE_W-1:0] y_im [2];
  logic signed [COEF_W-1:0] h_re [2];
  logic signed [COEF_W-1:0] h_im [2];
  logic signed [CENTER_W-1:0] center_re;
  logic signed [CENTER_W-1:0] center_im;
  logic signed [IMAGE_W-1:0] q_re [LANES][2];
  logic signed [IMAGE_W-1:0] q_im [LANES][2];
  logic [LANES-1:0][LABEL_W-1:0] label;

  for (genvar r = 0; r < 2; r++) begin : g_antenna_field
    assign y_re[r] = input_word[BC_Y + 2 * SAMPLE_W * r +: SAMPLE_W];
    assign y_im[r] = input_word[BC_Y + 2 * SAMPLE_W * r + SAMPLE_W +: SAMPLE_W];
    assign h_re[r] = input_word[BC_H1 + 2 * COEF_W * r +: COEF_W];
    assign h_im[r] = input_word[BC_H1 + 2 * COEF_W * r + COEF_W +: COEF_W];
  end

  assign center_re = input_word[BC_CENTER +: CENTER_W];
  assign center_im = input_word[BC_CENTER + CENTER_W +: CENTER_W];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_field
    localparam int BASE = BC_LANE + LANE_W * l;
    for (genvar r = 0; r < 2; r++) begin : g_antenna
      localparam int Q = BASE + (r == 0 ? LANE_Q1 : LANE_Q2);
      assign q_re[l][r] = input_word[Q +: IMAGE_W];
      assign q_im[l][r] = input_word[Q + IMAGE_W +: IMAGE_W];
    end
    assign label[l] = input_word[BASE + LANE_LABEL +: LABEL_W];
  end

  // stream-1 candidate offset
  // Grid offset 2n - 3 of n = 0 to 3, with n the low index bits for I and the high ones for Q.
  logic signed [OFFSET_W-1:0] offset_re;
  logic signed [OFFSET_W-1:0] offset_im;

  assign offset_re = {!index_q[1], index_q[0], 1'b1};
  assign offset_im = {!index_q[3], index_q[2], 1'b1};

  // stream-1 image (S1)
  // The image is held as its grid-center and grid-offset parts before the shift, and S2 adds them
  // in its own sums, so that no carry chain stands between the products and the error.
  logic clk_stage;
  logic signed [CENTER_IMAGE_W-1:0] center_image_re [2];
  logic signed [CENTER_IMAGE_W-1:0] center_image_im [2];
  logic signed [OFFSET_IMAGE_W-1:0] offset_image_re [2];
  logic signed [OFFSET_IMAGE_W-1:0] offset_image_im [2];
  logic signed [SAMPLE_W-1:0] s1_y_re [2];
  logic signed [SAMPLE_W-1:0] s1_y_im [2];
  logic signed [CENTER_IMAGE_W-1:0] s1_center_image_re [2];
  logic signed [CENTER_IMAGE_W-1:0] s1_center_image_im [2];
  logic signed [OFFSET_IMAGE_W-1:0] s1_offset_image_re [2];
  logic signed [OFFSET_IMAGE_W-1:0] s1_offset_image_im [2];
  logic signed [IMAGE_W-1:0] s1_q_re [LANES][2];
  logic signed [IMAGE_W-1:0] s1_q_im [LANES][2];

  mdet_clock_gate u_gate_stage (
    .clk     (clk_core),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clk_stage)
  );

  for (genvar r = 0; r < 2; r++) begin : g_image
    assign center_image_re[r] = h_re[r] * center_re - h_im[r] * center_im;
    assign center_image_im[r] = h_re[r] * center_im + h_im[r] * center_re;
    assign offset_image_re[r] = h_re[r] * offset_re - h_im[r] * offset_im;
    assign offset_image_im[r] = h_re[r] * offset_im + h_im[r] * offset_re;
  end

  always_ff @(posedge clk_stage) begin
    s1_y_re <= y_re;
    s1_y_im <= y_im;
    s1_center_image_re <= center_image_re;
    s1_center_image_im <= center_image_im;
    s1_offset_image_re <= offset_image_re;
    s1_offset_image_im <= offset_image_im;
    s1_q_re <= q_re;
    s1_q_im <= q_im;
  end

  // slot flags, set, eshift and labels down to S6
  logic pipe_valid [1:LAST_STAGE];
  logic pipe_first [1:LAST_STAGE];
  logic pipe_last [1:LAST_STAGE];
  logic pipe_set [1:4];
  logic [ESHIFT_W-1:0] pipe_eshift [1:3];
  logic [LANES-1:0][LABEL_W-1:0] pipe_label [1:LAST_STAGE];

  always_ff @(posedge clk_stage) begin
    if (in_reset) begin
      for (int k = 1; k <= LAST_STAGE; k++) begin
        pipe_valid[k] <= 1'b0;
        pipe_first[k] <= 1'b0;
        pipe_last[k] <= 1'b0;
      end
    end else begin
      pipe_valid[1] <= input_valid;
      pipe_first[1] <= input_first;
      pipe_last[1] <= input_last;
      for (int k = 2; k <= LAST_STAGE; k++) begin
        pipe_valid[k] <= pipe_valid[k-1];
        pipe_first[k] <= pipe_first[k-1];
        pipe_last[k] <= pipe_last[k-1];
      end
    end
  end

  always_ff @(posedge clk_stage) begin
    pipe_set[1] <= input_word[BC_SET];
    pipe_eshift[1] <= input_word[BC_ESHIFT +: ESHIFT_W];
    pipe_label[1] <= label;
    for (int k = 2; k <= 4; k++) begin
      pipe_set[k] <= pipe_set[k-1];
    end
    for (int k = 2; k <= 3; k++) begin
      pipe_eshift[k] <= pipe_eshift[k-1];
    end
    for (int k = 2; k <= LAST_STAGE; k++) begin
      pipe_label[k] <= pipe_label[k-1];
    end
  end

  // weight tables
  logic [LANES-1:0][1:0][3:0] energy_index;
  logic [LANES-1:0][1:0][WEIGHT_W-1:0] weight;

  mdet_tile_weights u_weights (
    .clk_core     (clk_core),
    .advance      (advance),
    .scan_en      (scan_en),
    .write_valid  (input_write),
    .write_set    (input_word[BC_TW + TW_SET]),
    .write_index  (input_word[BC_TW + TW_INDEX +: 4]),
    .write_weight ({input_word[BC_TW + TW_ANT2 +: WEIGHT_W], input_word[BC_TW + TW_ANT1 +: WEIGHT_W]}),
    .read_set     (pipe_set[4]),
    .read_index   (energy_index),
    .read_weight  (weight)
  );

  // metric lanes, S2 to S6
  logic [LANES-1:0][1:0][METRIC_W-1:0] antenna_metric;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar r = 0; r < 2; r++) begin : g_antenna
      mdet_tile_antenna u_antenna (
        .clk_core        (clk_core),
        .advance         (advance),
        .scan_en         (scan_en),
        .y_re            (s1_y_re[r]),
        .y_im            (s1_y_im[r]),
        .center_image_re (s1_center_image_re[r]),
        .center_image_im (s1_center_image_im[r]),
        .offset_image_re (s1_offset_image_re[r]),
        .offset_image_im (s1_offset_image_im[r]),
        .q_re            (s1_q_re[l][r]),
        .q_im            (s1_q_im[l][r]),
        .eshift          (pipe_eshift[3]),
        .energy_index    (energy_index[l][r]),
        .weight          (weight[l][r]),
        .metric          (antenna_metric[l][r])
      );
    end
  end

  // antenna sum, lane minimum, running minima and output groups
  mdet_tile_minima u_minima (
    .clk_core       (clk_core),
    .in_reset       (in_reset),
    .advance        (advance),
    .scan_en        (scan_en),
    .valid          (pipe_valid[LAST_STAGE]),
    .first          (pipe_first[LAST_STAGE]),
    .last           (pipe_last[LAST_STAGE]),
    .label          (pipe_label[LAST_STAGE]),
    .antenna_metric (antenna_metric),
    .mo_valid       (mo_valid),
    .mo_data        (mo_data)
  );

endmodule
