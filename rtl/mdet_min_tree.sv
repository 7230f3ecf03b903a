module mdet_min_tree
  import mdet_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         span_en,
  input  logic                         scan_en,
  input  logic [TILES-1:0]             mo_valid,
  input  logic [TILES*MO_W-1:0]        mo_data,
  input  logic                         pi_push,
  input  logic [23:0]                  pi_data,
  output logic                         mt_valid,
  output logic [MINIMA*METRIC_W-1:0]   mt_m0,
  output logic [MINIMA*METRIC_W-1:0]   mt_m1,
  output logic [23:0]                  mt_info
);

  localparam int QUARTERS = TILES / 4;
  localparam int INFO_DEPTH = 6;

  function automatic logic [METRIC_W-1:0] smaller(input logic [METRIC_W-1:0] a, input logic [METRIC_W-1:0] b);
    return (b < a) ? b : a;
  endfunction

  // lower holds value j <= value k for the pairs 01 02 03 12 13 23
  // ties go to the lower index, and an empty choice gives MAX
  function automatic logic [METRIC_W-1:0] included_min(input logic [4*METRIC_W-1:0] value, input logic [5:0] lower,
                                                       input logic [3:0] chosen);
    logic [3:0]          win;
    logic [METRIC_W-1:0] result;
    win[0] = chosen[0] & (~chosen[1] | lower[0]) & (~chosen[2] | lower[1]) & (~chosen[3] | lower[2]);
    win[1] = chosen[1] & (~chosen[0] | ~lower[0]) & (~chosen[2] | lower[3]) & (~chosen[3] | lower[4]);
    win[2] = chosen[2] & (~chosen[0] | ~lower[1]) & (~chosen[1] | ~lower[3]) & (~chosen[3] | lower[5]);
    win[3] = chosen[3] & (~chosen[0] | ~lower[2]) & (~chosen[1] | ~lower[4]) & (~chosen[2] | ~lower[5]);
    result = {METRIC_W{chosen == 4'd0}};
    for (int k = 0; k < 4; k++) begin
      result = result | ({METRIC_W{win[k]}} & value[k*METRIC_W +: METRIC_W]);
    end
    return result;
  endfunction

  function automatic logic [5:0] pair_compares(input logic [4*METRIC_W-1:0] value);
    logic [METRIC_W-1:0] v [4];
    for (int k = 0; k < 4; k++) begin
      v[k] = value[k*METRIC_W +: METRIC_W];
    end
    return {v[2] <= v[3], v[1] <= v[3], v[1] <= v[2], v[0] <= v[3], v[0] <= v[2], v[0] <= v[1]};
  endfunction

  // all six compares run side by side, so a 4-input minimum is one compare deep
  function automatic logic [METRIC_W-1:0] smallest(input logic [METRIC_W-1:0] a, input logic [METRIC_W-1:0] b,
                                                   input logic [METRIC_W-1:0] c, input logic [METRIC_W-1:0] d);
    return included_min({d, c, b, a}, pair_compares({d, c, b, a}), 4'b1111);
  endfunction

  function automatic logic [5:0] gray(input logic [5:0] index);
    return index ^ (index >> 1);
  endfunction

  // span clock
  logic span_clk;

  mdet_clock_gate u_span_gate (
    .clk(clk),
    .en(span_en | ~rst_n),
    .test_en(scan_en),
    .gclk(span_clk)
  );

  // capture at the top
  // the tiles run in step, so tile 0 alone marks the groups, and a mark held over all six
  // groups counts once
  logic [TILES*MO_W-1:0] capture_data;
  logic                  capture_mark;
  logic [2:0]            group_count;
  logic                  capture_valid;
  logic [2:0]            capture_group;

  always_ff @(posedge span_clk) begin
    capture_data <= mo_data;
  end

  assign capture_valid = capture_mark | (group_count != 3'd0);
  assign capture_group = group_count;

  always_ff @(posedge span_clk) begin
    if (!rst_n) begin
      capture_mark <= 1'b0;
      group_count <= 3'd0;
    end else begin
      capture_mark <= mo_valid[0];
      if (capture_valid && capture_group != 3'(GROUPS - 1))
        group_count <= capture_group + 3'd1;
      else
        group_count <= 3'd0;
    end
  end

  // pair information queue
  logic [23:0] info_entry [INFO_DEPTH];
  logic [2:0]  info_count;
  logic [2:0]  info_free;
  logic        info_pop;
  logic [23:0] pair_info;

  assign info_pop = capture_valid && capture_group == 3'd0;
  assign info_free = info_pop ? info_count - 3'd1 : info_count;

  always_ff @(posedge span_clk) begin
    for (int i = 0; i < INFO_DEPTH; i++) begin
      if (pi_push && info_free == 3'(i))
        info_entry[i] <= pi_data;
      else if (info_pop && i + 1 < INFO_DEPTH)
        info_entry[i] <= info_entry[(i + 1) % INFO_DEPTH];
    end
  end

  always_ff @(posedge span_clk) begin
    if (!rst_n)
      info_count <= 3'd0;
    else
      info_count <= info_free + 3'(pi_push);
  end

  always_ff @(posedge span_clk) begin
    if (info_pop)
      pair_info <= info_entry[0];
  end

  always @(posedge span_clk) begin
    if (rst_n) begin
      assert (!(pi_push && info_free == 3'(INFO_DEPTH)));
      assert (!(info_pop && info_count == 3'd0));
    end
  end

  // stream-2 tree, first stage: four tiles into one, per group
  logic [METRIC_W-1:0] quarter_min [4][QUARTERS];
  logic [METRIC_W-1:0] quarter_next [4][QUARTERS];
  logic                quarter_valid;
  logic [2:0]          quarter_group;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < QUARTERS; k++) begin
        quarter_next[r][k] = smallest(capture_data[(4*k+0)*MO_W + r*METRIC_W +: METRIC_W],
                                      capture_data[(4*k+1)*MO_W + r*METRIC_W +: METRIC_W],
                                      capture_data[(4*k+2)*MO_W + r*METRIC_W +: METRIC_W],
                                      capture_data[(4*k+3)*MO_W + r*METRIC_W +: METRIC_W]);
      end
    end
  end

  always_ff @(posedge span_clk) begin
    quarter_min <= quarter_next;
  end

  always_ff @(posedge span_clk) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
      quarter_group <= 3'd0;
    end else begin
      quarter_valid <= capture_valid;
      quarter_group <= capture_group;
    end
  end

  // stream-2 tree, second stage: one register set per group
  logic [METRIC_W-1:0] group_min [GROUPS][4];
  logic                tree_done;

  always_ff @(posedge span_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (quarter_valid && quarter_group == 3'(g)) begin
        for (int r = 0; r < 4; r++) begin
          group_min[g][r] <= smallest(quarter_min[r][0], quarter_min[r][1],
                                      quarter_min[r][2], quarter_min[r][3]);
        end
      end
    end
  end

  always_ff @(posedge span_clk) begin
    if (!rst_n)
      tree_done <= 1'b0;
    else
      tree_done <= quarter_valid && quarter_group == 3'(GROUPS - 1);
  end

  // stream-1 tree, first stage: tile minima
  logic [METRIC_W-1:0] tile_min [TILES];

  always_ff @(posedge span_clk) begin
    for (int i = 0; i < TILES; i++) begin
      tile_min[i] <= smaller(capture_data[i*MO_W +: METRIC_W], capture_data[i*MO_W + METRIC_W +: METRIC_W]);
    end
  end

  // stream-1 tree, second stage: lines of the grid
  // tile i holds I offset i mod 4 and Q offset i div 4
  logic [METRIC_W-1:0] column_min [4];
  logic [METRIC_W-1:0] row_min [4];
  logic [5:0]          column_label [4];
  logic [5:0]          row_label [4];

  always_ff @(posedge span_clk) begin
    for (int n = 0; n < 4; n++) begin
      column_min[n] <= smallest(tile_min[n], tile_min[n + 4], tile_min[n + 8], tile_min[n + 12]);
      row_min[n] <= smallest(tile_min[4*n], tile_min[4*n + 1], tile_min[4*n + 2], tile_min[4*n + 3]);
      column_label[n] <= gray(pair_info[17:12] + 6'(n));
      row_label[n] <= gray(pair_info[23:18] + 6'(n));
    end
  end

  // stream-1 tree, third stage: compares of the lines
  logic [4*METRIC_W-1:0] column_values;
  logic [4*METRIC_W-1:0] row_values;
  logic [5:0]            column_lower;
  logic [5:0]            row_lower;
  logic [5:0]            column_choice [4];
  logic [5:0]            row_choice [4];

  always_ff @(posedge span_clk) begin
    column_values <= {column_min[3], column_min[2], column_min[1], column_min[0]};
    row_values <= {row_min[3], row_min[2], row_min[1], row_min[0]};
    column_lower <= pair_compares({column_min[3], column_min[2], column_min[1], column_min[0]});
    row_lower <= pair_compares({row_min[3], row_min[2], row_min[1], row_min[0]});
    column_choice <= column_label;
    row_choice <= row_label;
  end

  // stream-1 tree, fourth stage: lines with each label value
  // group 2 is in the first stream-2 stage just when the third stage here holds group 0
  logic                stream1_load;
  logic [METRIC_W-1:0] stream1_min [LABEL_W][2];

  assign stream1_load = quarter_valid && quarter_group == 3'd2;

  always_ff @(posedge span_clk) begin
    if (stream1_load) begin
      for (int b = 0; b < LABEL_W / 2; b++) begin
        for (int v = 0; v < 2; v++) begin
          stream1_min[b][v] <= included_min(column_values, column_lower,
                                            {column_choice[3][b] == v[0], column_choice[2][b] == v[0],
                                             column_choice[1][b] == v[0], column_choice[0][b] == v[0]});
          stream1_min[b + LABEL_W/2][v] <= included_min(row_values, row_lower,
                                                        {row_choice[3][b] == v[0], row_choice[2][b] == v[0],
                                                         row_choice[1][b] == v[0], row_choice[0][b] == v[0]});
        end
      end
    end
  end

  // outputs
  // tile minimum 4g + r is stream-2 bit 2g + r div 2 with value r mod 2
  always_comb begin
    for (int b = 0; b < LABEL_W; b++) begin
      mt_m0[b*METRIC_W +: METRIC_W] = stream1_min[b][0];
      mt_m1[b*METRIC_W +: METRIC_W] = stream1_min[b][1];
      mt_m0[(b + LABEL_W)*METRIC_W +: METRIC_W] = group_min[b / 2][2 * (b % 2)];
      mt_m1[(b + LABEL_W)*METRIC_W +: METRIC_W] = group_min[b / 2][2 * (b % 2) + 1];
    end
  end

  assign mt_valid = tree_done & span_en;
  assign mt_info = pair_info;

endmodule
