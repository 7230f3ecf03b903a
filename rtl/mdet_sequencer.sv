module mdet_sequencer
  import mdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 pair_avail,
  input  logic                 fifo_valid,
  input  logic [9:0]           fifo_seq,
  input  logic                 word_last,
  input  logic                 current_set,
  input  logic                 next_loaded,
  input  logic                 stall_full,
  input  logic                 llr_write_last,
  input  logic [3:0]           cfg_shift,
  output logic                 stall_underrun,
  output logic                 stall_underrun_next,
  output logic                 read_en,
  output logic                 read_set,
  output logic                 swap,
  output logic                 tok_active,
  output logic                 tok_pair,
  output logic [SLOT_BITS-1:0] tok_cycle,
  output logic                 tok_set,
  output logic [3:0]           pair_seq,
  output logic [3:0]           pair_shift,
  output logic [31:0]          cnt_empty_slots,
  output logic [31:0]          cnt_stall_cycles
);

  // the sequencer keeps its own span enable, so that the stall loop stays inside it
  logic stall;
  logic span_en;
  logic span_clk;

  assign stall = stall_full || stall_underrun;
  assign span_en = !stall || !rst_n;

  mdet_clock_gate u_span_gate (
    .clk     (clk),
    .en      (span_en),
    .test_en (scan_en),
    .gclk    (span_clk)
  );

  // slot start
  logic [SLOT_BITS-1:0] slot_cycle;
  logic start_pair;
  logic start_change;
  logic start_empty;
  logic slot_zero;
  logic starting;
  logic empty_start;
  logic new_set;

  assign slot_zero = slot_cycle == '0;
  assign starting = slot_zero && (start_pair || start_empty);
  assign read_en = span_en && slot_zero && start_pair;
  assign swap = span_en && slot_zero && start_change;
  assign empty_start = span_en && slot_zero && start_empty;
  assign new_set = start_change ? !current_set : current_set;
  assign read_set = new_set;

  // next slot decision
  // the decision is taken again in every cycle and a slot held at cycle 0 starts with the latest one
  logic [9:0] read_seq;
  logic [2:0] last_count;
  logic block_change;
  logic next_slot_zero;
  logic underrun;

  assign block_change = fifo_valid && fifo_seq == read_seq;
  assign next_slot_zero = (slot_cycle == SLOT_BITS'(SLOT - 1) && span_en) || (slot_zero && !(span_en && starting));
  assign underrun = next_slot_zero && !pair_avail && last_count == '0;
  assign stall_underrun_next = underrun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_underrun <= 1'b0;
      start_pair <= 1'b0;
      start_change <= 1'b0;
      start_empty <= 1'b0;
    end else begin
      stall_underrun <= underrun;
      start_pair <= pair_avail && (!block_change || next_loaded);
      start_change <= pair_avail && block_change && next_loaded;
      start_empty <= pair_avail ? block_change && !next_loaded : last_count != '0;
    end
  end

  // slot counter and token
  // the counter waits at 0 while no slot starts, which happens only in the first cycle after reset
  logic slot_pair;
  logic slot_set;

  always_ff @(posedge span_clk) begin
    if (!rst_n) begin
      slot_cycle <= '0;
      slot_pair <= 1'b0;
      slot_set <= 1'b0;
      tok_active <= 1'b0;
      tok_pair <= 1'b0;
      tok_cycle <= '0;
      tok_set <= 1'b0;
    end else begin
      if (!slot_zero || starting) begin
        slot_cycle <= slot_cycle + 1'b1;
      end
      if (starting) begin
        slot_pair <= start_pair;
        slot_set <= new_set;
      end
      tok_active <= !slot_zero || starting;
      tok_pair <= slot_zero ? start_pair : slot_pair;
      tok_cycle <= slot_cycle;
      tok_set <= slot_zero ? new_set : slot_set;
    end
  end

  // pair numbering and frame settings
  logic frame_first;
  logic word_new;
  logic last_read;

  assign last_read = word_new && word_last;

  always_ff @(posedge span_clk) begin
    if (!rst_n) begin
      read_seq <= '0;
      pair_seq <= '0;
      pair_shift <= '0;
      frame_first <= 1'b1;
      word_new <= 1'b0;
    end else begin
      word_new <= tok_active && tok_pair && tok_cycle == '0;
      if (read_en) begin
        read_seq <= read_seq + 1'b1;
        pair_seq <= read_seq[3:0];
      end
      if (read_en && frame_first) begin
        pair_shift <= cfg_shift;
      end
      if (last_read) begin
        frame_first <= 1'b1;
      end else if (read_en) begin
        frame_first <= 1'b0;
      end
    end
  end

  // last-flag pairs in flight
  // the llr write is already qualified by the span enable, which lets the count sit on the span clock
  always_ff @(posedge span_clk) begin
    if (!rst_n) begin
      last_count <= '0;
    end else if (last_read && !llr_write_last) begin
      last_count <= last_count + 1'b1;
    end else if (!last_read && llr_write_last) begin
      last_count <= last_count - 1'b1;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(llr_write_last && !last_read && last_count == '0));
      assert (!(read_en && !pair_avail));
    end
  end

  // counters
  // the upper half of a counter steps on a registered flag that the lower half is all ones, which splits the carry chain
  logic [1:0] count_step;
  logic [1:0][31:0] count;
  logic [1:0] low_full;

  assign count_step = {stall, empty_start};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        count[c] <= '0;
        low_full[c] <= 1'b0;
      end else if (count_step[c]) begin
        count[c][15:0] <= count[c][15:0] + 1'b1;
        if (low_full[c]) begin
          count[c][31:16] <= count[c][31:16] + 1'b1;
        end
        low_full[c] <= count[c][15:0] == 16'hfffe;
      end
    end
  end

  assign cnt_empty_slots = count[0];
  assign cnt_stall_cycles = count[1];

endmodule
