module mdet_tile_weights (
  input  logic                                                   clk_core,
  input  logic                                                   advance,
  input  logic                                                   scan_en,
  input  logic                                                   write_valid,
  input  logic                                                   write_set,
  input  logic [3:0]                                             write_index,
  input  logic [1:0][mdet_pkg::WEIGHT_W-1:0]                     write_weight,
  input  logic                                                   read_set,
  input  logic [mdet_pkg::LANES-1:0][1:0][3:0]                   read_index,
  output logic [mdet_pkg::LANES-1:0][1:0][mdet_pkg::WEIGHT_W-1:0] read_weight
);

  import mdet_pkg::*;

  localparam int ENTRIES = 16;

  logic [1:0][WEIGHT_W-1:0] entry [2][ENTRIES];

  // entries, both antennas of one index per write
  // A write waits for the span to advance, or a stalled read in S4 would see it one span cycle early.
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      logic selected;
      logic clk_entry;
      logic [1:0][WEIGHT_W-1:0] value;

      assign selected = advance && write_valid && write_set == s && write_index == k;

      mdet_clock_gate u_gate_entry (
        .clk     (clk_core),
        .en      (selected),
        .test_en (scan_en),
        .gclk    (clk_entry)
      );

      always_ff @(posedge clk_entry) begin
        value <= write_weight;
      end

      assign entry[s][k] = value;
    end
  end

  // read ports
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar r = 0; r < 2; r++) begin : g_antenna
      assign read_weight[l][r] = entry[read_set][read_index[l][r]][r];
    end
  end

endmodule
