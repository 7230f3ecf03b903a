module mdet_top
  import mdet_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [55:0]  sym_data,
  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [127:0] chan_data,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [127:0] llr_data,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic         scan_en,
  input  logic [32:0]  scan_in,
  output logic [32:0]  scan_out
);

  // resets
  // the synchronizer output resets the core and the tiles through one more register and masks the counters
  // one more synchronizer of the same port beside each port edge gates only that edge's ready and valid outputs
  logic core_sync_n;
  logic west_sync_n;
  logic east_sync_n;
  logic core_rst_n;
  logic seq_rst_n;
  logic cfg_rst_n;

  mdet_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .rst_n_out (core_sync_n)
  );

  mdet_reset_sync u_west_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .rst_n_out (west_sync_n)
  );

  mdet_reset_sync u_east_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .rst_n_out (east_sync_n)
  );

  mdet_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .rst_n_out (cfg_rst_n)
  );

  // the sequencer takes its own copy of the reset register
  always_ff @(posedge clk_core) begin
    core_rst_n <= core_sync_n;
    seq_rst_n <= core_sync_n;
  end

  // stall and span enable
  // the two causes are registered where they arise, at the LLR buffer and in the sequencer
  logic stall_full;
  logic stall_underrun;
  logic stall;
  logic span_en;

  assign stall = stall_full || stall_underrun;
  assign span_en = !stall || !core_rst_n;

  // the tiles take the stall from one register per column, which stands near the column's four tiles
  logic stall_full_next;
  logic stall_underrun_next;
  logic [COLUMNS-1:0] stall_column;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stall_column <= '0;
    end else begin
      stall_column <= {COLUMNS{stall_full_next || stall_underrun_next}};
    end
  end

  // symbol buffer
  logic read_en;
  logic read_set;
  logic swap;
  logic pair_avail;
  logic fifo_valid;
  logic [3:0] fifo_block;
  logic [9:0] fifo_seq;
  logic [55:0] pair_word;
  logic [3:0][47:0] pair_samples;
  logic tok_active;
  logic tok_pair;
  logic [SLOT_BITS-1:0] tok_cycle;
  logic tok_set;

  mdet_sym_buffer u_sym_buffer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .ready_en     (west_sync_n),
    .span_en      (span_en),
    .scan_en      (scan_en),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_data     (sym_data),
    .read_en      (read_en),
    .word_load    (tok_active && tok_pair && tok_cycle == '0),
    .fifo_pop     (swap),
    .pair_avail   (pair_avail),
    .fifo_valid   (fifo_valid),
    .fifo_block   (fifo_block),
    .fifo_seq     (fifo_seq),
    .pair_word    (pair_word),
    .pair_samples (pair_samples)
  );

  // channel store
  logic current_set;
  logic next_loaded;
  logic [1:0][196:0] set_word;
  logic tw_valid;
  logic tw_set;
  logic [3:0] tw_index;
  logic [WEIGHT_W-1:0] tw_ant1;
  logic [WEIGHT_W-1:0] tw_ant2;

  mdet_chan_store u_chan_store (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .ready_en    (west_sync_n),
    .span_en     (span_en),
    .scan_en     (scan_en),
    .chan_valid  (chan_valid),
    .chan_ready  (chan_ready),
    .chan_data   (chan_data),
    .fifo_valid  (fifo_valid),
    .fifo_block  (fifo_block),
    .read_en     (read_en),
    .read_set    (read_set),
    .swap        (swap),
    .current_set (current_set),
    .next_loaded (next_loaded),
    .set_word    (set_word),
    .tw_valid    (tw_valid),
    .tw_set      (tw_set),
    .tw_index    (tw_index),
    .tw_ant1     (tw_ant1),
    .tw_ant2     (tw_ant2)
  );

  // sequencer
  logic llr_wr_en;
  logic [127:0] llr_wr_data;
  logic [3:0] cfg_shift;
  logic [3:0] pair_seq;
  logic [3:0] pair_shift;
  logic [31:0] cnt_empty_slots;
  logic [31:0] cnt_stall_cycles;
  logic [31:0] cnt_llr_words;

  mdet_sequencer u_sequencer (
    .clk              (clk_core),
    .rst_n            (seq_rst_n),
    .scan_en          (scan_en),
    .pair_avail       (pair_avail),
    .fifo_valid       (fifo_valid),
    .fifo_seq         (fifo_seq),
    .word_last        (pair_word[55]),
    .current_set      (current_set),
    .next_loaded      (next_loaded),
    .stall_full       (stall_full),
    .llr_write_last   (llr_wr_en && llr_wr_data[127]),
    .cfg_shift        (cfg_shift),
    .stall_underrun   (stall_underrun),
    .stall_underrun_next (stall_underrun_next),
    .read_en          (read_en),
    .read_set         (read_set),
    .swap             (swap),
    .tok_active       (tok_active),
    .tok_pair         (tok_pair),
    .tok_cycle        (tok_cycle),
    .tok_set          (tok_set),
    .pair_seq         (pair_seq),
    .pair_shift       (pair_shift),
    .cnt_empty_slots  (cnt_empty_slots),
    .cnt_stall_cycles (cnt_stall_cycles)
  );

  // front end
  logic pi_push;
  logic [23:0] pi_data;
  logic fe_valid;
  logic [BC_TW-1:0] fe_data;

  mdet_front_end u_front_end (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .span_en      (span_en),
    .scan_en      (scan_en),
    .tok_active   (tok_active),
    .tok_pair     (tok_pair),
    .tok_cycle    (tok_cycle),
    .tok_set      (tok_set),
    .pair_word    (pair_word),
    .pair_samples (pair_samples),
    .set_word     (set_word),
    .pair_seq     (pair_seq),
    .pair_shift   (pair_shift),
    .pi_push      (pi_push),
    .pi_data      (pi_data),
    .fe_valid     (fe_valid),
    .fe_data      (fe_data)
  );

  // broadcast, one register copy for each tile column
  logic [COLUMNS-1:0] bc_valid;
  logic [COLUMNS-1:0][BC_W-1:0] bc_data;

  mdet_broadcast u_broadcast (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .span_en  (span_en),
    .scan_en  (scan_en),
    .fe_valid (fe_valid),
    .fe_data  (fe_data),
    .tw_valid (tw_valid),
    .tw_set   (tw_set),
    .tw_index (tw_index),
    .tw_ant1  (tw_ant1),
    .tw_ant2  (tw_ant2),
    .bc_valid (bc_valid),
    .bc_data  (bc_data)
  );

  // tiles
  logic [TILES-1:0] mo_valid;
  logic [TILES*MO_W-1:0] mo_data;

  for (genvar i = 0; i < TILES; i++) begin : g_tile
    mdet_tile u_tile (
      .clk_core   (clk_core),
      .rst_core_n (core_rst_n),
      .tile_index (4'(i)),
      .bc_valid   (bc_valid[i / (TILES / COLUMNS)]),
      .bc_data    (bc_data[i / (TILES / COLUMNS)]),
      .stall      (stall_column[i / (TILES / COLUMNS)]),
      .mo_valid   (mo_valid[i]),
      .mo_data    (mo_data[MO_W*i +: MO_W]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[2*i +: 2]),
      .scan_out   (scan_out[2*i +: 2])
    );
  end

  assign scan_out[32] = 1'b0;

  // minimum trees and llr formation
  logic mt_valid;
  logic [MINIMA*METRIC_W-1:0] mt_m0;
  logic [MINIMA*METRIC_W-1:0] mt_m1;
  logic [23:0] mt_info;

  mdet_min_tree u_min_tree (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .span_en  (span_en),
    .scan_en  (scan_en),
    .mo_valid (mo_valid),
    .mo_data  (mo_data),
    .pi_push  (pi_push),
    .pi_data  (pi_data),
    .mt_valid (mt_valid),
    .mt_m0    (mt_m0),
    .mt_m1    (mt_m1),
    .mt_info  (mt_info)
  );

  mdet_llr_form u_llr_form (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .span_en  (span_en),
    .scan_en  (scan_en),
    .mt_valid (mt_valid),
    .mt_m0    (mt_m0),
    .mt_m1    (mt_m1),
    .mt_info  (mt_info),
    .wr_en    (llr_wr_en),
    .wr_data  (llr_wr_data)
  );

  // llr buffer
  // valid is masked by the east synchronizer because the buffer's own reset comes a cycle later

  mdet_llr_buffer u_llr_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_en         (llr_wr_en),
    .wr_data       (llr_wr_data),
    .valid_en      (east_sync_n),
    .stall_full    (stall_full),
    .stall_full_next (stall_full_next),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .cnt_llr_words (cnt_llr_words)
  );

  // register file
  // the counters are masked by the synchronizer output to read 0 from the first cycle of a core reset
  mdet_regfile u_regfile (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .cfg_shift        (cfg_shift),
    .cnt_llr_words    (cnt_llr_words & {32{core_sync_n}}),
    .cnt_empty_slots  (cnt_empty_slots & {32{core_sync_n}}),
    .cnt_stall_cycles (cnt_stall_cycles & {32{core_sync_n}})
  );

endmodule
