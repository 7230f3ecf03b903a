module mdet_tile_minima (
  input  logic                                                   clk_core,
  input  logic                                                   in_reset,
  input  logic                                                   advance,
  input  logic                                                   scan_en,
  input  logic                                                   valid,
  input  logic                                                   first,
  input  logic                                                   last,
  input  logic [mdet_pkg::LANES-1:0][mdet_pkg::LABEL_W-1:0]      label,
  input  logic [mdet_pkg::LANES-1:0][1:0][mdet_pkg::METRIC_W-1:0] antenna_metric,
  output logic                                                   mo_valid,
  output logic [mdet_pkg::MO_W-1:0]                              mo_data
);

  import mdet_pkg::*;

  localparam int PER_GROUP = MINIMA / GROUPS;

  // antenna sum and saturation
  logic [LANES-1:0][METRIC_W-1:0] metric;

  for (genvar l = 0; l < LANES; l++) begin : g_sum
    logic [METRIC_W:0] sum;

    assign sum = antenna_metric[l][0] + antenna_metric[l][1];
    assign metric[l] = sum[METRIC_W] ? METRIC_MAX : sum[METRIC_W-1:0];
  end

  // lane minimum per label bit and value
  logic [METRIC_W-1:0] candidate [MINIMA];

  if (LANES == 1) begin : g_one_lane
    for (genvar b = 0; b < LABEL_W; b++) begin : g_bit
      assign candidate[2 * b] = label[0][b] ? METRIC_MAX : metric[0];
      assign candidate[2 * b + 1] = label[0][b] ? metric[0] : METRIC_MAX;
    end
  end else begin : g_two_lanes
    logic [METRIC_W-1:0] lower;

    assign lower = (metric[1] < metric[0]) ? metric[1] : metric[0];

    for (genvar b = 0; b < LABEL_W; b++) begin : g_bit
      logic [1:0] bits;

      assign bits = {label[1][b], label[0][b]};

      always_comb begin
        case (bits)
          2'b00: begin
            candidate[2 * b] = lower;
            candidate[2 * b + 1] = METRIC_MAX;
          end
          2'b01: begin
            candidate[2 * b] = metric[1];
            candidate[2 * b + 1] = metric[0];
          end
          2'b10: begin
            candidate[2 * b] = metric[0];
            candidate[2 * b + 1] = metric[1];
          end
          default: begin
            candidate[2 * b] = METRIC_MAX;
            candidate[2 * b + 1] = lower;
          end
        endcase
      end
    end
  end

  // candidate register (S7)
  logic clk_candidate;
  logic s7_valid;
  logic s7_first;
  logic s7_last;
  logic [METRIC_W-1:0] s7_candidate [MINIMA];

  mdet_clock_gate u_gate_candidate (
    .clk     (clk_core),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clk_candidate)
  );

  always_ff @(posedge clk_candidate) begin
    if (in_reset) begin
      s7_valid <= 1'b0;
      s7_first <= 1'b0;
      s7_last <= 1'b0;
    end else begin
      s7_valid <= valid;
      s7_first <= first;
      s7_last <= last;
    end
  end

  always_ff @(posedge clk_candidate) begin
    s7_candidate <= candidate;
  end

  // running minima
  // The first slot cycle takes the candidate as it is, so a slot never sees the previous one.
  logic clk_minimum;
  logic [METRIC_W-1:0] minimum [MINIMA];
  logic [METRIC_W-1:0] update [MINIMA];

  mdet_clock_gate u_gate_minimum (
    .clk     (clk_core),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clk_minimum)
  );

  for (genvar n = 0; n < MINIMA; n++) begin : g_update
    assign update[n] = (s7_first || s7_candidate[n] < minimum[n]) ? s7_candidate[n] : minimum[n];
  end

  always_ff @(posedge clk_minimum) begin
    minimum <= update;
  end

  // output groups
  // The last update of a slot goes straight into the output register, which then shifts one group per cycle.
  logic clk_output;
  logic start;
  logic [GROUPS-1:0] group_valid;
  logic [MO_W-1:0] group [GROUPS];

  mdet_clock_gate u_gate_output (
    .clk     (clk_core),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clk_output)
  );

  assign start = s7_valid && s7_last;

  always_ff @(posedge clk_output) begin
    if (in_reset) begin
      group_valid <= '0;
    end else if (start) begin
      group_valid <= '1;
    end else begin
      group_valid <= group_valid >> 1;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [MO_W-1:0] loaded;
    logic [MO_W-1:0] shifted;

    for (genvar k = 0; k < PER_GROUP; k++) begin : g_minimum
      assign loaded[METRIC_W * k +: METRIC_W] = update[PER_GROUP * g + k];
    end

    if (g == GROUPS - 1) begin : g_end
      assign shifted = group[g];
    end else begin : g_inner
      assign shifted = group[g + 1];
    end

    always_ff @(posedge clk_output) begin
      group[g] <= start ? loaded : shifted;
    end
  end

  assign mo_valid = group_valid[0];
  assign mo_data = group[0];

endmodule
