module mdet_llr_form
  import mdet_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         span_en,
  input  logic                         scan_en,
  input  logic                         mt_valid,
  input  logic [MINIMA*METRIC_W-1:0]   mt_m0,
  input  logic [MINIMA*METRIC_W-1:0]   mt_m1,
  input  logic [23:0]                  mt_info,
  output logic                         wr_en,
  output logic [127:0]                 wr_data
);

  localparam int HALF = LABEL_W / 2;

  // span clock
  logic span_clk;

  mdet_clock_gate u_span_gate (
    .clk(clk),
    .en(span_en | ~rst_n),
    .test_en(scan_en),
    .gclk(span_clk)
  );

  // subtract
  // a negative difference leaves in one's complement (|d| - 1), which saves a second carry chain
  // the upper thirds are formed for both borrows of the part below, since synthesis at its
  // default effort built a ripple chain here
  localparam int PART_W = METRIC_W / 3;

  logic                delta_valid;
  logic [11:0]         delta_info;
  logic [METRIC_W-1:0] over_mask;
  logic [METRIC_W-1:0] ones_mask;
  logic                delta_negative [MINIMA];
  logic [METRIC_W-1:0] delta_folded [MINIMA];
  logic [PART_W:0]     part_plain [MINIMA][3];
  logic [PART_W:0]     part_borrowed [MINIMA][3];
  logic [PART_W:0]     part [MINIMA][3];
  logic [METRIC_W:0]   difference [MINIMA];

  always_comb begin
    for (int n = 0; n < MINIMA; n++) begin
      for (int p = 0; p < 3; p++) begin
        part_plain[n][p] = {1'b0, mt_m1[n*METRIC_W + p*PART_W +: PART_W]}
                         - {1'b0, mt_m0[n*METRIC_W + p*PART_W +: PART_W]};
        part_borrowed[n][p] = {1'b0, mt_m1[n*METRIC_W + p*PART_W +: PART_W]}
                            - {1'b0, mt_m0[n*METRIC_W + p*PART_W +: PART_W]} - 1'b1;
      end
      part[n][0] = part_plain[n][0];
      for (int p = 1; p < 3; p++) begin
        part[n][p] = part[n][p-1][PART_W] ? part_borrowed[n][p] : part_plain[n][p];
      end
      difference[n] = {part[n][2], part[n][1][PART_W-1:0], part[n][0][PART_W-1:0]};
    end
  end

  // the masks of the next stage depend on the shift alone
  always_ff @(posedge span_clk) begin
    delta_info <= mt_info[11:0];
    for (int i = 0; i < METRIC_W; i++) begin
      over_mask[i] <= 32'(i) >= 32'(mt_info[11:8]) + 4;
      ones_mask[i] <= 32'(i) + 2 > 32'(mt_info[11:8]);
    end
    for (int n = 0; n < MINIMA; n++) begin
      delta_negative[n] <= difference[n][METRIC_W];
      delta_folded[n] <= difference[n][METRIC_W-1:0] ^ {METRIC_W{difference[n][METRIC_W]}};
    end
  end

  always_ff @(posedge span_clk) begin
    if (!rst_n)
      delta_valid <= 1'b0;
    else
      delta_valid <= mt_valid;
  end

  // shift, round and saturate
  // with a = 2|d| >> shift the rounded magnitude is (a + 1) >> 1 for every shift, and 15 from a = 29 on
  // the one's complement adds 2 to a at shift 0, else 1 when its bits below shift - 1 are all ones
  // a is 32 or more when |d| - sign has a bit at or above shift + 4
  logic [3:0]          shift;
  logic [METRIC_W:0]   halves [MINIMA];
  logic                over [MINIMA];
  logic [1:0]          carry [MINIMA];
  logic [5:0]          sum [MINIMA];
  logic [3:0]          magnitude_next [MINIMA];
  logic                round_valid;
  logic [7:0]          round_info;
  logic                round_negative [MINIMA];
  logic [3:0]          magnitude [MINIMA];

  assign shift = delta_info[11:8];

  always_comb begin
    for (int n = 0; n < MINIMA; n++) begin
      halves[n] = {delta_folded[n], 1'b0} >> shift;
      over[n] = (delta_folded[n] & over_mask) != '0;
      if (shift == 4'd0)
        carry[n] = {delta_negative[n], 1'b0};
      else
        carry[n] = {1'b0, delta_negative[n] & (&(delta_folded[n] | ones_mask))};
      sum[n] = {1'b0, halves[n][4:0]} + {4'd0, carry[n]};
      if (over[n] || sum[n] >= 6'd29)
        magnitude_next[n] = 4'd15;
      else
        magnitude_next[n] = 4'((sum[n] + 6'd1) >> 1);
    end
  end

  always_ff @(posedge span_clk) begin
    round_info <= delta_info[7:0];
    round_negative <= delta_negative;
    magnitude <= magnitude_next;
  end

  always_ff @(posedge span_clk) begin
    if (!rst_n)
      round_valid <= 1'b0;
    else
      round_valid <= delta_valid;
  end

  // sign, unused label bits, pack
  logic [2:0]   order;
  logic [2:0]   label_bits;
  logic         word_valid;
  logic [127:0] word;

  assign order = round_info[3:1];
  assign label_bits = (order > 3'd4) ? 3'd6 : order + 3'd2;

  always_ff @(posedge span_clk) begin
    for (int n = 0; n < MINIMA; n++) begin
      if (3'(n % HALF) >= label_bits)
        word[n*LLR_W +: LLR_W] <= '0;
      else if (round_negative[n])
        word[n*LLR_W +: LLR_W] <= -{1'b0, magnitude[n]};
      else
        word[n*LLR_W +: LLR_W] <= {1'b0, magnitude[n]};
    end
    word[123:120] <= round_info[7:4];
    word[126:124] <= round_info[3:1];
    word[127] <= round_info[0];
  end

  always_ff @(posedge span_clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= round_valid;
  end

  assign wr_en = word_valid & span_en;
  assign wr_data = word;

endmodule
