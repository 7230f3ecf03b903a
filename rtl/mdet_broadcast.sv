module mdet_broadcast
  import mdet_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                span_en,
  input  logic                scan_en,
  input  logic                fe_valid,
  input  logic [BC_TW-1:0]    fe_data,
  input  logic                tw_valid,
  input  logic                tw_set,
  input  logic [3:0]          tw_index,
  input  logic [WEIGHT_W-1:0] tw_ant1,
  input  logic [WEIGHT_W-1:0] tw_ant2,
  output logic [COLUMNS-1:0]            bc_valid,
  output logic [COLUMNS-1:0][BC_W-1:0]  bc_data
);

  logic span_clk;

  mdet_clock_gate u_span_gate (
    .clk     (clk),
    .en      (span_en),
    .test_en (scan_en),
    .gclk    (span_clk)
  );

  // one copy of the register for each tile column, so that each copy drives only its column's four tiles
  // slot flags and the table-write valid are reset, the rest is data
  for (genvar c = 0; c < COLUMNS; c++) begin : g_copy
    always_ff @(posedge span_clk) begin
      bc_data[c][BC_TW-1:BC_SET] <= fe_data[BC_TW-1:BC_SET];
      bc_data[c][BC_TW + TW_SET] <= tw_set;
      bc_data[c][BC_TW + TW_INDEX +: 4] <= tw_index;
      bc_data[c][BC_TW + TW_ANT1 +: WEIGHT_W] <= tw_ant1;
      bc_data[c][BC_TW + TW_ANT2 +: WEIGHT_W] <= tw_ant2;
      if (!rst_n) begin
        bc_valid[c] <= 1'b0;
        bc_data[c][BC_FIRST] <= 1'b0;
        bc_data[c][BC_LAST] <= 1'b0;
        bc_data[c][BC_TW + TW_VALID] <= 1'b0;
      end else begin
        bc_valid[c] <= fe_valid;
        bc_data[c][BC_FIRST] <= fe_data[BC_FIRST];
        bc_data[c][BC_LAST] <= fe_data[BC_LAST];
        bc_data[c][BC_TW + TW_VALID] <= tw_valid;
      end
    end
  end

endmodule
