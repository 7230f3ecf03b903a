module mdet_tile_antenna (
  input  logic                                                clk_core,
  input  logic                                                advance,
  input  logic                                                scan_en,
  input  logic signed [mdet_pkg::SAMPLE_W-1:0]                y_re,
  input  logic signed [mdet_pkg::SAMPLE_W-1:0]                y_im,
  input  logic signed [mdet_pkg::COEF_W+mdet_pkg::CENTER_W:0] center_image_re,
  input  logic signed [mdet_pkg::COEF_W+mdet_pkg::CENTER_W:0] center_image_im,
  input  logic signed [mdet_pkg::COEF_W+3:0]                  offset_image_re,
  input  logic signed [mdet_pkg::COEF_W+3:0]                  offset_image_im,
  input  logic signed [mdet_pkg::IMAGE_W-1:0]                 q_re,
  input  logic signed [mdet_pkg::IMAGE_W-1:0]                 q_im,
  input  logic [mdet_pkg::ESHIFT_W-1:0]                       eshift,
  output logic [3:0]                                          energy_index,
  input  logic [mdet_pkg::WEIGHT_W-1:0]                       weight,
  output logic [mdet_pkg::METRIC_W-1:0]                       metric
);

  import mdet_pkg::*;

  localparam int H_FRACTION = 6;
  localparam int FULL_W = IMAGE_W + H_FRACTION + 3;
  localparam int ERROR_W = 12;
  localparam int A_W = 12;
  localparam logic signed [ERROR_W-1:0] ERROR_HIGH = {1'b0, {(ERROR_W - 1){1'b1}}};
  localparam logic signed [ERROR_W-1:0] ERROR_LOW = {1'b1, {(ERROR_W - 1){1'b0}}};
  localparam int SQUARE_W = 2 * ERROR_W - 1;
  localparam int SUM_W = SQUARE_W + 1;
  localparam int DISTANCE_SHIFT = 5;
  localparam int DIGITS = WEIGHT_W / 2 + 1;
  localparam int PRODUCT_W = METRIC_W + WEIGHT_W;

  logic clk_lane;

  mdet_clock_gate u_gate_lane (
    .clk     (clk_core),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clk_lane)
  );

  // image sum and error (S2)
  // Both sums take the image parts before the shift. The fraction bits of y are ones, so that the
  // truncated difference is exactly y - z with z = p + q.
  logic signed [SAMPLE_W+H_FRACTION-1:0] y_re_scaled;
  logic signed [SAMPLE_W+H_FRACTION-1:0] y_im_scaled;
  logic signed [IMAGE_W+H_FRACTION-1:0] q_re_scaled;
  logic signed [IMAGE_W+H_FRACTION-1:0] q_im_scaled;
  logic signed [FULL_W-1:0] z_re_full;
  logic signed [FULL_W-1:0] z_im_full;
  logic signed [FULL_W-1:0] error_re_full;
  logic signed [FULL_W-1:0] error_im_full;
  logic signed [FULL_W-H_FRACTION-1:0] difference_re;
  logic signed [FULL_W-H_FRACTION-1:0] difference_im;
  logic signed [ERROR_W-1:0] e_re;
  logic signed [ERROR_W-1:0] e_im;
  logic signed [ERROR_W-1:0] s2_e_re;
  logic signed [ERROR_W-1:0] s2_e_im;
  logic signed [A_W-1:0] s2_a_re;
  logic signed [A_W-1:0] s2_a_im;

  assign y_re_scaled = {y_re, {H_FRACTION{1'b1}}};
  assign y_im_scaled = {y_im, {H_FRACTION{1'b1}}};
  assign q_re_scaled = {q_re, {H_FRACTION{1'b0}}};
  assign q_im_scaled = {q_im, {H_FRACTION{1'b0}}};

  assign z_re_full = center_image_re + offset_image_re + q_re_scaled;
  assign z_im_full = center_image_im + offset_image_im + q_im_scaled;
  assign error_re_full = y_re_scaled - center_image_re - offset_image_re - q_re_scaled;
  assign error_im_full = y_im_scaled - center_image_im - offset_image_im - q_im_scaled;

  assign difference_re = error_re_full[FULL_W-1:H_FRACTION];
  assign difference_im = error_im_full[FULL_W-1:H_FRACTION];
  assign e_re = (difference_re > ERROR_HIGH) ? ERROR_HIGH : (difference_re < ERROR_LOW) ? ERROR_LOW : difference_re[ERROR_W-1:0];
  assign e_im = (difference_im > ERROR_HIGH) ? ERROR_HIGH : (difference_im < ERROR_LOW) ? ERROR_LOW : difference_im[ERROR_W-1:0];

  always_ff @(posedge clk_lane) begin
    s2_e_re <= e_re;
    s2_e_im <= e_im;
    s2_a_re <= z_re_full[H_FRACTION + 2 +: A_W];
    s2_a_im <= z_im_full[H_FRACTION + 2 +: A_W];
  end

  // squares (S3)
  logic signed [2 * ERROR_W - 1:0] e_re_product;
  logic signed [2 * ERROR_W - 1:0] e_im_product;
  logic signed [2 * A_W - 1:0] a_re_product;
  logic signed [2 * A_W - 1:0] a_im_product;
  logic [SQUARE_W-1:0] s3_e_re_square;
  logic [SQUARE_W-1:0] s3_e_im_square;
  logic [SQUARE_W-1:0] s3_a_re_square;
  logic [SQUARE_W-1:0] s3_a_im_square;

  assign e_re_product = s2_e_re * s2_e_re;
  assign e_im_product = s2_e_im * s2_e_im;
  assign a_re_product = s2_a_re * s2_a_re;
  assign a_im_product = s2_a_im * s2_a_im;

  always_ff @(posedge clk_lane) begin
    s3_e_re_square <= e_re_product[SQUARE_W-1:0];
    s3_e_im_square <= e_im_product[SQUARE_W-1:0];
    s3_a_re_square <= a_re_product[SQUARE_W-1:0];
    s3_a_im_square <= a_im_product[SQUARE_W-1:0];
  end

  // distance, energy and energy index (S4)
  logic [SUM_W-1:0] error_sum;
  logic [SUM_W-1:0] energy;
  logic [SUM_W-1:0] energy_shifted;
  logic [SUM_W-DISTANCE_SHIFT-1:0] distance_full;
  logic [METRIC_W-1:0] distance;
  logic [3:0] index;
  logic [METRIC_W-1:0] s4_distance;

  assign error_sum = s3_e_re_square + s3_e_im_square;
  assign distance_full = error_sum[SUM_W-1:DISTANCE_SHIFT];
  assign distance = distance_full[METRIC_W] ? METRIC_MAX : distance_full[METRIC_W-1:0];
  assign energy = s3_a_re_square + s3_a_im_square;
  assign energy_shifted = energy >> eshift;
  assign index = (|energy_shifted[SUM_W-1:4]) ? 4'd15 : energy_shifted[3:0];

  always_ff @(posedge clk_lane) begin
    s4_distance <= distance;
    energy_index <= index;
  end

  // weight read and its radix-4 digits (S5)
  // The weight is recoded here, where the table read leaves time, to shorten the product in S6.
  logic [WEIGHT_W+2:0] weight_bits;
  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0] times_one;
  logic [DIGITS-1:0] times_two;
  logic [METRIC_W-1:0] s5_distance;
  logic [DIGITS-1:0] s5_negative;
  logic [DIGITS-1:0] s5_times_one;
  logic [DIGITS-1:0] s5_times_two;

  assign weight_bits = {2'b00, weight, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] bits;

    assign bits = weight_bits[2 * k +: 3];
    assign negative[k] = bits[2];
    assign times_one[k] = bits[1] ^ bits[0];
    assign times_two[k] = (bits == 3'b011) || (bits == 3'b100);
  end

  always_ff @(posedge clk_lane) begin
    s5_distance <= s4_distance;
    s5_negative <= negative;
    s5_times_one <= times_one;
    s5_times_two <= times_two;
  end

  // weighted distance (S6)
  // Each digit adds its row in ones' complement, and the missing ones of negative rows come in one
  // more operand.
  logic signed [METRIC_W+1:0] row [DIGITS];
  logic [2 * DIGITS - 1:0] correction;
  logic signed [PRODUCT_W+1:0] product;

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [METRIC_W:0] magnitude;

    assign magnitude = s5_times_two[k] ? {s5_distance, 1'b0} : s5_times_one[k] ? {1'b0, s5_distance} : '0;
    assign row[k] = {s5_negative[k], magnitude ^ {(METRIC_W + 1){s5_negative[k]}}};
    assign correction[2 * k] = s5_negative[k];
    assign correction[2 * k + 1] = 1'b0;
  end

  always_comb begin
    product = signed'({1'b0, correction});
    for (int k = 0; k < DIGITS; k++) begin
      product = product + (row[k] <<< (2 * k));
    end
  end

  always_ff @(posedge clk_lane) begin
    metric <= product[PRODUCT_W-1:WEIGHT_W];
  end

endmodule
