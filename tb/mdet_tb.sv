`timescale 1ns / 1ps

module mdet_tb;

  // script operations, written by the case generator
  localparam logic [7:0] OP_PAIR = 8'h01;
  localparam logic [7:0] OP_WORD = 8'h02;
  localparam logic [7:0] OP_BEAT = 8'h03;
  localparam logic [7:0] OP_KNOBS = 8'h04;
  localparam logic [7:0] OP_WAIT_SYM = 8'h10;
  localparam logic [7:0] OP_WAIT_CHAN = 8'h11;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h12;
  localparam logic [7:0] OP_WAIT_DONE = 8'h13;
  localparam logic [7:0] OP_IDLE = 8'h14;
  localparam logic [7:0] OP_WAIT_BLOCKED = 8'h15;
  localparam logic [7:0] OP_CHECK_SENT = 8'h16;
  localparam logic [7:0] OP_CHECK_QUEUE = 8'h17;
  localparam logic [7:0] OP_AXI_WRITE = 8'h20;
  localparam logic [7:0] OP_AXI_READ = 8'h21;
  localparam logic [7:0] OP_AXI_RANGE = 8'h22;
  localparam logic [7:0] OP_AXI_WRITE_READ = 8'h23;
  localparam logic [7:0] OP_AXI_HANG = 8'h24;
  localparam logic [7:0] OP_RESET_INIT = 8'h30;
  localparam logic [7:0] OP_RESET_CORE = 8'h31;
  localparam logic [7:0] OP_RESET_CFG = 8'h32;
  localparam logic [7:0] OP_RESET_BOTH = 8'h33;
  localparam logic [7:0] OP_MEASURE = 8'h40;
  localparam logic [7:0] OP_NOTE = 8'h41;
  localparam logic [7:0] OP_END = 8'hFF;

  // registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH = 12'h008;
  localparam logic [11:0] ADDR_LLR_WORDS = 12'h010;
  localparam logic [11:0] ADDR_EMPTY_SLOTS = 12'h014;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4D444554;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int SCRIPT_LINES = 32768;
  localparam int RING = 4096;
  localparam int EPOCHS = 4096;
  localparam int HISTORY = 256;
  localparam int ALTERNATIVES = 8;
  localparam int WAIT_LIMIT = 40000;
  localparam int AXI_LIMIT = 400;

  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic sym_valid;
  logic sym_ready;
  logic [55:0] sym_data;
  logic chan_valid;
  logic chan_ready;
  logic [127:0] chan_data;
  logic llr_valid;
  logic llr_ready;
  logic [127:0] llr_data;
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en;
  logic [32:0] scan_in;
  logic [32:0] scan_out;

  mdet_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .chan_data(chan_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.74074;
  real drive_ns = 0.09;
  int unsigned core_cycle = 0;
  int unsigned cfg_cycle = 0;

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.74074;
    end
    drive_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // failures
  int failures = 0;
  string test_name = "";

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at core cycle %0d: %s", core_cycle, message);
    if (failures >= 10) begin
      $display("BENCH FAIL: %s stopped after %0d failures", test_name, failures);
      $finish;
    end
  endtask

  task automatic abort(input string message);
    failures++;
    $display("BENCH FAIL at core cycle %0d: %s", core_cycle, message);
    $display("BENCH FAIL: %s aborted", test_name);
    $finish;
  endtask

  // knobs
  int sym_gap = 0;
  int chan_gap = 0;
  int llr_ready_pct = 100;
  int axi_stall = 0;
  int burst_pct = 0;
  int burst_max = 0;
  bit background = 1'b0;
  int background_threads = 0;
  int background_values = 0;
  logic [3:0] background_value [8];

  // config epochs, one for every CONFIG write and cfg reset
  logic [3:0] epoch_value [EPOCHS];
  int unsigned epochs_started = 1;
  int unsigned epoch_done = 0;
  int unsigned chosen_epoch = 0;

  function automatic int unsigned epoch_begin(input logic [3:0] value);
    epoch_value[epochs_started % EPOCHS] = value;
    epochs_started++;
    return epochs_started - 1;
  endfunction

  function automatic void epoch_finish(input int unsigned epoch);
    if (epoch > epoch_done) begin
      epoch_done = epoch;
    end
  endfunction

  // expected pairs, indexed by pair number since core reset
  logic [55:0] expected_sym [RING];
  int expected_count [RING];
  logic [3:0] expected_shift [RING][ALTERNATIVES];
  logic [127:0] expected_word [RING][ALTERNATIVES];
  bit frame_first [RING];
  int unsigned frame_low [RING];
  bit block_change [RING];
  int unsigned sent_cycle [RING];
  int unsigned shortest_latency = 0;
  logic [3:0] last_pushed_block = '0;
  int unsigned changes_open = 0;

  int unsigned pairs_pushed = 0;
  int unsigned pairs_sent = 0;
  int unsigned words_seen = 0;
  int unsigned beats_pushed = 0;
  int unsigned beats_sent = 0;
  int unsigned core_resets = 0;
  int unsigned cfg_resets = 0;
  bit sym_frame_open = 1'b0;

  int unsigned frame_base = 0;
  logic [63:0] frame_mask = '0;

  int unsigned measure_from = 0;
  int unsigned measure_to = 0;
  int unsigned measure_cycle = 0;
  real measure_ns = 0.0;
  real measure_limit = 0.0;

  // symbol port
  logic [55:0] sym_queue [$];
  bit sym_drop = 1'b0;
  int sym_pause = 0;

  task automatic pair_sent(input logic [55:0] data);
    int index;
    index = pairs_sent % RING;
    if (data !== expected_sym[index]) begin
      fail($sformatf("symbol port sent %h, script holds %h", data, expected_sym[index]));
    end
    frame_first[index] = !sym_frame_open;
    if (!sym_frame_open) begin
      frame_low[index] = epoch_done;
    end
    sym_frame_open = !data[55];
    changes_open += block_change[index] ? 1 : 0;
    sent_cycle[index] = core_cycle;
    pairs_sent++;
  endtask

  initial begin
    bit accepted;
    sym_valid = 1'b0;
    sym_data = '0;
    forever begin
      @(posedge clk_core);
      accepted = sym_valid && sym_ready;
      if (accepted) begin
        pair_sent(sym_data);
        void'(sym_queue.pop_front());
      end
      #(drive_ns);
      if (sym_drop) begin
        sym_drop = 1'b0;
        accepted = 1'b1;
      end
      if (accepted || !sym_valid) begin
        sym_valid = 1'b0;
        if (sym_pause > 0) begin
          sym_pause--;
        end
        else if (sym_queue.size() > 0) begin
          if (burst_pct > 0 && $urandom_range(99) < burst_pct) begin
            sym_pause = $urandom_range(burst_max);
          end
          else if ($urandom_range(99) >= sym_gap) begin
            sym_valid = 1'b1;
            sym_data = sym_queue[0];
          end
        end
      end
    end
  end

  // channel port
  logic [127:0] chan_queue [$];
  bit chan_drop = 1'b0;

  initial begin
    bit accepted;
    chan_valid = 1'b0;
    chan_data = '0;
    forever begin
      @(posedge clk_core);
      accepted = chan_valid && chan_ready;
      if (accepted) begin
        beats_sent++;
        void'(chan_queue.pop_front());
      end
      #(drive_ns);
      if (chan_drop) begin
        chan_drop = 1'b0;
        accepted = 1'b1;
      end
      if (accepted || !chan_valid) begin
        chan_valid = 1'b0;
        if (chan_queue.size() > 0 && $urandom_range(99) >= chan_gap) begin
          chan_valid = 1'b1;
          chan_data = chan_queue[0];
        end
      end
    end
  end

  // the bench's own sources hold valid and data until the transfer
  bit sym_offered = 1'b0;
  bit chan_offered = 1'b0;
  logic [55:0] sym_offered_data = '0;
  logic [127:0] chan_offered_data = '0;
  int unsigned source_drops = 0;
  int unsigned sources_seen = 0;

  always @(posedge clk_core) begin
    if (sources_seen == source_drops) begin
      if (sym_offered) begin
        assert (sym_valid && sym_data == sym_offered_data)
        else fail("bench dropped or changed sym_data before the transfer");
      end
      if (chan_offered) begin
        assert (chan_valid && chan_data == chan_offered_data)
        else fail("bench dropped or changed chan_data before the transfer");
      end
    end
    sources_seen = source_drops;
    sym_offered = sym_valid && !sym_ready;
    sym_offered_data = sym_data;
    chan_offered = chan_valid && !chan_ready;
    chan_offered_data = chan_data;
  end

  bit aw_offered = 1'b0;
  bit w_offered = 1'b0;
  bit ar_offered = 1'b0;
  logic [11:0] aw_offered_address = '0;
  logic [35:0] w_offered_data = '0;
  logic [11:0] ar_offered_address = '0;
  int unsigned axi_drops = 0;
  int unsigned axi_drops_seen = 0;

  always @(posedge clk_cfg) begin
    if (axi_drops_seen == axi_drops) begin
      if (aw_offered) begin
        assert (axil_awvalid && axil_awaddr == aw_offered_address)
        else fail("bench dropped or changed awaddr before the transfer");
      end
      if (w_offered) begin
        assert (axil_wvalid && {axil_wstrb, axil_wdata} == w_offered_data)
        else fail("bench dropped or changed wdata before the transfer");
      end
      if (ar_offered) begin
        assert (axil_arvalid && axil_araddr == ar_offered_address)
        else fail("bench dropped or changed araddr before the transfer");
      end
    end
    axi_drops_seen = axi_drops;
    aw_offered = axil_awvalid && !axil_awready;
    aw_offered_address = axil_awaddr;
    w_offered = axil_wvalid && !axil_wready;
    w_offered_data = {axil_wstrb, axil_wdata};
    ar_offered = axil_arvalid && !axil_arready;
    ar_offered_address = axil_araddr;
  end

  // port statistics
  int unsigned sym_blocked = 0;
  int unsigned chan_blocked = 0;
  int unsigned llr_waiting = 0;
  int unsigned axi_writes = 0;
  int unsigned axi_reads = 0;

  always @(posedge clk_core) begin
    sym_blocked += (sym_valid && !sym_ready) ? 1 : 0;
    chan_blocked += (chan_valid && !chan_ready) ? 1 : 0;
    llr_waiting += (llr_valid && !llr_ready) ? 1 : 0;
  end

  always @(posedge clk_cfg) begin
    axi_writes += (axil_bvalid && axil_bready) ? 1 : 0;
    axi_reads += (axil_rvalid && axil_rready) ? 1 : 0;
  end

  // llr port
  function automatic string llr_difference(input logic [127:0] got, input logic [127:0] want);
    string text;
    text = "";
    for (int n = 0; n < 24; n++) begin
      if (got[5 * n +: 5] !== want[5 * n +: 5]) begin
        text = {text, $sformatf(" llr%0d %0d/%0d", n, $signed(got[5 * n +: 5]), $signed(want[5 * n +: 5]))};
      end
    end
    if (got[127:120] !== want[127:120]) begin
      text = {text, $sformatf(" tag %h/%h", got[127:120], want[127:120])};
    end
    return text;
  endfunction

  // a frame may take the shift of any epoch from the one completed before
  // its first pair was sent to the last one started before its first word
  // came back, and a later frame never takes an earlier epoch
  task automatic word_received(input logic [127:0] word);
    int index;
    int unsigned top;
    bit match;
    logic [3:0] value;
    real rate;

    if (words_seen >= pairs_sent) begin
      fail($sformatf("LLR word %h with no pair outstanding", word));
      return;
    end
    index = words_seen % RING;

    if (frame_first[index]) begin
      frame_base = frame_low[index] > chosen_epoch ? frame_low[index] : chosen_epoch;
      top = epochs_started - 1;
      if (top < frame_base) begin
        top = frame_base;
      end
      if (top - frame_base > 63) begin
        fail($sformatf("word %0d: %0d config epochs in one window", words_seen, top - frame_base + 1));
        top = frame_base + 63;
      end
      frame_mask = '0;
      for (int unsigned e = frame_base; e <= top; e++) begin
        frame_mask[e - frame_base] = 1'b1;
      end
    end

    for (int e = 0; e < 64; e++) begin
      if (frame_mask[e]) begin
        value = epoch_value[(frame_base + e) % EPOCHS];
        match = 1'b0;
        for (int a = 0; a < expected_count[index]; a++) begin
          if (expected_shift[index][a] == value && expected_word[index][a] === word) begin
            match = 1'b1;
          end
        end
        if (!match) begin
          frame_mask[e] = 1'b0;
        end
      end
    end

    if (frame_mask == '0) begin
      fail($sformatf("LLR word %0d is %h, expected %h (shift %0d of %0d choices):%s", words_seen, word,
                     expected_word[index][0], expected_shift[index][0], expected_count[index],
                     llr_difference(word, expected_word[index][0])));
      frame_mask = 64'd1;
    end

    if (word[127]) begin
      for (int e = 63; e >= 0; e--) begin
        if (frame_mask[e]) begin
          chosen_epoch = frame_base + e;
        end
      end
    end

    changes_open -= block_change[index] ? 1 : 0;
    if (shortest_latency == 0 || core_cycle - sent_cycle[index] < shortest_latency) begin
      shortest_latency = core_cycle - sent_cycle[index];
    end

    if (measure_to != 0 && words_seen == measure_from) begin
      measure_cycle = core_cycle;
      measure_ns = $realtime;
      $display("FIGURE steady_start_ns %0.3f", measure_ns);
    end
    if (measure_to != 0 && words_seen == measure_to) begin
      $display("FIGURE steady_end_ns %0.3f", $realtime);
      rate = real'(core_cycle - measure_cycle) / real'(measure_to - measure_from);
      $display("FIGURE cycles_per_pair %0.3f", rate);
      if (measure_limit > 0.0 && rate > measure_limit) begin
        fail($sformatf("%0.3f cycles per pair with pairs held and the LLR port ready, above %0.3f", rate, measure_limit));
      end
    end
    words_seen++;
  endtask

  initial begin
    llr_ready = 1'b0;
    forever begin
      @(posedge clk_core);
      if (llr_valid && llr_ready) begin
        word_received(llr_data);
      end
      #(drive_ns);
      llr_ready = core_cycle >= 2 && (llr_ready_pct >= 100 || $urandom_range(99) < llr_ready_pct);
    end
  end

  // core ports in and out of reset
  logic core_port_1 = 1'b0;
  logic core_port_2 = 1'b0;
  bit core_started = 1'b0;
  bit llr_held = 1'b0;
  logic [127:0] llr_held_data = '0;
  int core_since = 1000;
  bit sym_ready_seen = 1'b1;
  bit chan_ready_seen = 1'b1;
  int sym_free_cycles = 0;
  int chan_low_cycles = 0;

  always @(posedge clk_core) begin
    bit in_reset;
    in_reset = !core_port_2;
    if (core_cycle >= 2) begin
      if (in_reset) begin
        assert (sym_ready == 1'b0 && chan_ready == 1'b0 && llr_valid == 1'b0)
        else fail($sformatf("core port active in reset: sym_ready %b chan_ready %b llr_valid %b",
                            sym_ready, chan_ready, llr_valid));
      end
      else begin
        assert (!$isunknown({sym_ready, chan_ready, llr_valid}))
        else fail("unknown ready or valid on a core port after reset");
        assert (!llr_valid || !$isunknown(llr_data))
        else fail("unknown llr_data with llr_valid");
        if (llr_held) begin
          assert (llr_valid && llr_data == llr_held_data)
          else fail($sformatf("llr_valid or llr_data changed while llr_ready was 0 (%h, then %b %h)",
                              llr_held_data, llr_valid, llr_data));
        end
      end
    end

    if (in_reset) begin
      core_since = 0;
      sym_ready_seen = 1'b0;
      chan_ready_seen = 1'b0;
    end
    else begin
      core_since++;
      sym_ready_seen |= sym_ready;
      chan_ready_seen |= chan_ready;
      if (core_since == 4 && !sym_ready_seen) begin
        fail("sym_ready did not rise within 4 cycles of leaving reset");
      end
      if (core_since == 8 && !chan_ready_seen) begin
        fail("chan_ready did not rise within 8 cycles of leaving reset");
      end

      // with fewer than 250 pairs held and fewer than six changes pending
      // for four cycles, no reason for a low sym_ready remains
      if (pairs_sent - words_seen < 250 && changes_open < 6) begin
        sym_free_cycles++;
      end
      else begin
        sym_free_cycles = 0;
      end
      if (sym_ready_seen && sym_free_cycles >= 4) begin
        assert (sym_ready)
        else fail($sformatf("sym_ready low with at most %0d pairs held and %0d block changes pending",
                            pairs_sent - words_seen, changes_open));
      end

      chan_low_cycles = chan_ready ? 0 : chan_low_cycles + 1;
      if (chan_ready_seen) begin
        assert (chan_low_cycles <= 4)
        else fail($sformatf("chan_ready low for %0d cycles", chan_low_cycles));
      end
    end

    llr_held = !in_reset && llr_valid && !llr_ready;
    llr_held_data = llr_data;
    core_port_2 = core_port_1;
    core_port_1 = rst_core_n;
  end

  // axi ports in and out of reset
  logic cfg_port_1 = 1'b0;
  logic cfg_port_2 = 1'b0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [1:0] b_held_resp = '0;
  logic [33:0] r_held_data = '0;
  int unsigned aw_accepted = 0;
  int unsigned w_accepted = 0;
  int unsigned b_accepted = 0;
  int unsigned ar_accepted = 0;
  int unsigned r_accepted = 0;

  always @(posedge clk_cfg) begin
    bit in_reset;
    int unsigned writes;
    in_reset = !cfg_port_2;
    if (cfg_cycle >= 2) begin
      if (in_reset) begin
        assert (axil_awready == 1'b0 && axil_wready == 1'b0 && axil_arready == 1'b0 &&
                axil_bvalid == 1'b0 && axil_rvalid == 1'b0)
        else fail($sformatf("AXI port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                            axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      end
      else begin
        assert (!$isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
        else fail("unknown ready or valid on the AXI port after reset");
        if (b_held) begin
          assert (axil_bvalid && axil_bresp == b_held_resp)
          else fail("bvalid or bresp changed while bready was 0");
        end
        if (r_held) begin
          assert (axil_rvalid && {axil_rresp, axil_rdata} == r_held_data)
          else fail("rvalid, rdata or rresp changed while rready was 0");
        end
        assert (!axil_rvalid || !$isunknown({axil_rresp, axil_rdata}))
        else fail("unknown rdata or rresp with rvalid");
        assert (!axil_bvalid || !$isunknown(axil_bresp))
        else fail("unknown bresp with bvalid");
      end
    end

    if (in_reset) begin
      aw_accepted = 0;
      w_accepted = 0;
      b_accepted = 0;
      ar_accepted = 0;
      r_accepted = 0;
    end
    else begin
      aw_accepted += (axil_awvalid && axil_awready) ? 1 : 0;
      w_accepted += (axil_wvalid && axil_wready) ? 1 : 0;
      ar_accepted += (axil_arvalid && axil_arready) ? 1 : 0;
      writes = aw_accepted < w_accepted ? aw_accepted : w_accepted;
      if (axil_bvalid) begin
        assert (writes > b_accepted)
        else fail("write response with no write outstanding");
      end
      if (axil_rvalid) begin
        assert (ar_accepted > r_accepted)
        else fail("read data with no read outstanding");
      end
      b_accepted += (axil_bvalid && axil_bready) ? 1 : 0;
      r_accepted += (axil_rvalid && axil_rready) ? 1 : 0;
    end

    b_held = !in_reset && axil_bvalid && !axil_bready;
    b_held_resp = axil_bresp;
    r_held = !in_reset && axil_rvalid && !axil_rready;
    r_held_data = {axil_rresp, axil_rdata};
    cfg_port_2 = cfg_port_1;
    cfg_port_1 = rst_cfg_n;
  end

  // axi master
  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int skew, input int bready_delay,
                           output logic [1:0] response, output bit done);
    int unsigned resets;
    int unsigned epoch;
    bit config_write;
    bit aw_left;
    bit w_left;
    int count;
    int b_wait;

    while (axi_write_busy) begin
      @(posedge clk_cfg);
    end
    axi_write_busy = 1'b1;
    resets = cfg_resets;
    @(posedge clk_cfg);
    #(drive_ns);

    config_write = address == ADDR_CONFIG && strobe[0];
    if (config_write) begin
      epoch = epoch_begin(data[3:0]);
    end
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    aw_left = 1'b1;
    w_left = 1'b1;
    count = 0;
    b_wait = 0;
    done = 1'b0;
    response = 2'bxx;

    forever begin
      axil_awvalid = aw_left && count >= (order == 2 ? skew : 0);
      axil_wvalid = w_left && count >= (order == 1 ? skew : 0);
      axil_bready = !aw_left && !w_left && b_wait >= bready_delay;
      @(posedge clk_cfg);
      if (axil_awvalid && axil_awready) begin
        aw_left = 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        w_left = 1'b0;
      end
      if (axil_bready && axil_bvalid) begin
        response = axil_bresp;
        done = 1'b1;
      end
      if (!aw_left && !w_left) begin
        b_wait++;
      end
      count++;
      #(drive_ns);
      if (done || cfg_resets != resets) begin
        break;
      end
      if (count > AXI_LIMIT) begin
        abort($sformatf("write to %h not answered in %0d cfg cycles", address, AXI_LIMIT));
      end
    end

    if (!done) begin
      axi_drops++;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    if (done && config_write && response == OKAY) begin
      epoch_finish(epoch);
    end
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int rready_delay, output logic [31:0] data,
                          output logic [1:0] response, output bit done, output int unsigned accept_cycle);
    int unsigned resets;
    bit ar_left;
    int count;
    int r_wait;

    while (axi_read_busy) begin
      @(posedge clk_cfg);
    end
    axi_read_busy = 1'b1;
    resets = cfg_resets;
    @(posedge clk_cfg);
    #(drive_ns);

    axil_araddr = address;
    ar_left = 1'b1;
    count = 0;
    r_wait = 0;
    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    accept_cycle = 0;

    forever begin
      axil_arvalid = ar_left;
      axil_rready = !ar_left && r_wait >= rready_delay;
      @(posedge clk_cfg);
      if (axil_arvalid && axil_arready) begin
        ar_left = 1'b0;
        accept_cycle = core_cycle;
      end
      else if (!ar_left) begin
        r_wait++;
      end
      if (axil_rready && axil_rvalid) begin
        data = axil_rdata;
        response = axil_rresp;
        done = 1'b1;
      end
      count++;
      #(drive_ns);
      if (done || cfg_resets != resets) begin
        break;
      end
      if (count > AXI_LIMIT) begin
        abort($sformatf("read of %h not answered in %0d cfg cycles", address, AXI_LIMIT));
      end
    end

    if (!done) begin
      axi_drops++;
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  // a read and a write offered in the same cycle
  task automatic axi_write_read(input logic [11:0] write_address, input logic [11:0] read_address,
                                input logic [31:0] data, input logic [3:0] strobe, input logic [31:0] expected);
    int unsigned epoch;
    bit config_write;
    int aw_at;
    int w_at;
    int ar_at;
    bit b_done;
    bit r_done;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int count;

    while (axi_write_busy || axi_read_busy) begin
      @(posedge clk_cfg);
    end
    axi_write_busy = 1'b1;
    axi_read_busy = 1'b1;
    @(posedge clk_cfg);
    #(drive_ns);

    config_write = write_address == ADDR_CONFIG && strobe[0];
    if (config_write) begin
      epoch = epoch_begin(data[3:0]);
    end
    axil_awaddr = write_address;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_araddr = read_address;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_arvalid = 1'b1;
    aw_at = -1;
    w_at = -1;
    ar_at = -1;
    b_done = 1'b0;
    r_done = 1'b0;
    count = 0;

    while (!b_done || !r_done) begin
      @(posedge clk_cfg);
      if (axil_awvalid && axil_awready) begin
        aw_at = count;
      end
      if (axil_wvalid && axil_wready) begin
        w_at = count;
      end
      if (axil_arvalid && axil_arready) begin
        ar_at = count;
      end
      if (axil_bvalid && axil_bready) begin
        b_done = 1'b1;
        write_response = axil_bresp;
      end
      if (axil_rvalid && axil_rready) begin
        r_done = 1'b1;
        read_data = axil_rdata;
        read_response = axil_rresp;
      end
      count++;
      #(drive_ns);
      axil_awvalid = aw_at < 0;
      axil_wvalid = w_at < 0;
      axil_arvalid = ar_at < 0;
      axil_bready = aw_at >= 0 && w_at >= 0 && !b_done;
      axil_rready = ar_at >= 0 && !r_done;
      if (count > AXI_LIMIT) begin
        abort("write with read not answered");
      end
    end
    axil_bready = 1'b0;
    axil_rready = 1'b0;

    if (!(aw_at == w_at && w_at == ar_at)) begin
      fail($sformatf("write and read offered together accepted at cfg cycles aw %0d w %0d ar %0d", aw_at, w_at, ar_at));
    end
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("write with read answered bresp %b rresp %b", write_response, read_response));
    end
    if (read_data !== expected) begin
      fail($sformatf("read of %h together with a write gave %h, expected %h", read_address, read_data, expected));
    end
    if (config_write) begin
      epoch_finish(epoch);
    end
    axi_write_busy = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  // a write and a read whose responses are never taken, ended by the next cfg reset
  task automatic axi_hang(input logic [11:0] write_address, input logic [11:0] read_address, input logic [31:0] data);
    int unsigned resets;
    while (axi_write_busy || axi_read_busy) begin
      @(posedge clk_cfg);
    end
    axi_write_busy = 1'b1;
    axi_read_busy = 1'b1;
    resets = cfg_resets;
    @(posedge clk_cfg);
    #(drive_ns);
    if (write_address == ADDR_CONFIG) begin
      void'(epoch_begin(data[3:0]));
    end
    axil_awaddr = write_address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_araddr = read_address;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_arvalid = 1'b1;
    fork
      begin
        while (cfg_resets == resets) begin
          @(posedge clk_cfg);
          if (axil_awvalid && axil_awready) begin
            #(drive_ns) axil_awvalid = 1'b0;
          end
          else if (axil_wvalid && axil_wready) begin
            #(drive_ns) axil_wvalid = 1'b0;
          end
          else if (axil_arvalid && axil_arready) begin
            #(drive_ns) axil_arvalid = 1'b0;
          end
        end
        #(drive_ns);
        axi_drops++;
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
        axi_write_busy = 1'b0;
        axi_read_busy = 1'b0;
      end
    join_none
  endtask

  // background register traffic
  logic [31:0] scratch_value [HISTORY];
  int unsigned scratch_started = 0;
  int unsigned scratch_done = 0;
  logic [31:0] counter_last [8];

  task automatic background_writes();
    logic [1:0] response;
    bit done;
    int choice;
    logic [31:0] value;
    int unsigned number;
    background_threads++;
    while (background) begin
      repeat ($urandom_range(24)) @(posedge clk_cfg);
      if (!background) begin
        break;
      end
      choice = $urandom_range(99);
      if (choice < 55) begin
        value = $urandom;
        scratch_started++;
        number = scratch_started;
        scratch_value[number % HISTORY] = value;
        axi_write(ADDR_SCRATCH, value, 4'hF, $urandom_range(2), $urandom_range(3), axi_delay(), response, done);
        if (done) begin
          scratch_done = number;
        end
        if (done && response !== OKAY) begin
          fail($sformatf("SCRATCH write answered %b", response));
        end
      end
      else if (choice < 85 && background_values > 0) begin
        value = {28'h0, background_value[$urandom_range(background_values - 1)]};
        axi_write(ADDR_CONFIG, value, 4'hF, $urandom_range(2), $urandom_range(3), axi_delay(), response, done);
        if (done && response !== OKAY) begin
          fail($sformatf("CONFIG write answered %b", response));
        end
      end
      else if (choice < 93) begin
        axi_write(12'h00C, $urandom, 4'hF, 0, 0, axi_delay(), response, done);
        if (done && response !== SLVERR) begin
          fail($sformatf("write to 00C answered %b", response));
        end
      end
      else begin
        axi_write(ADDR_ID, $urandom, 4'hF, 0, 0, axi_delay(), response, done);
        if (done && response !== OKAY) begin
          fail($sformatf("write to ID answered %b", response));
        end
      end
    end
    background_threads--;
  endtask

  function automatic int axi_delay();
    if (axi_stall > 0 && $urandom_range(99) < axi_stall) begin
      return $urandom_range(1, 4);
    end
    return 0;
  endfunction

  task automatic background_reads();
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    bit ok;
    int unsigned accepted;
    int unsigned first_scratch;
    int unsigned first_epoch;
    int unsigned words_before;
    int unsigned resets_before;
    int choice;
    background_threads++;
    while (background) begin
      repeat ($urandom_range(16)) @(posedge clk_cfg);
      if (!background) begin
        break;
      end
      choice = $urandom_range(6);
      case (choice)
        0: address = ADDR_ID;
        1: address = ADDR_CONFIG;
        2: address = ADDR_SCRATCH;
        3: address = ADDR_LLR_WORDS;
        4: address = ADDR_EMPTY_SLOTS;
        5: address = ADDR_STALL_CYCLES;
        default: address = 12'h01C;
      endcase
      first_scratch = scratch_done;
      first_epoch = epoch_done;
      words_before = words_seen;
      resets_before = core_resets;
      axi_read(address, axi_delay(), data, response, done, accepted);
      if (!done) begin
        continue;
      end
      ok = 1'b1;
      case (choice)
        0: ok = data === ID_VALUE && response === OKAY;
        1: begin
          ok = 1'b0;
          for (int unsigned e = first_epoch; e < epochs_started; e++) begin
            if (data === {28'h0, epoch_value[e % EPOCHS]}) begin
              ok = 1'b1;
            end
          end
          ok = ok && response === OKAY;
        end
        2: begin
          ok = 1'b0;
          for (int unsigned s = first_scratch; s <= scratch_started; s++) begin
            if (data === (s == 0 ? 32'h0 : scratch_value[s % HISTORY])) begin
              ok = 1'b1;
            end
          end
          ok = ok && response === OKAY;
        end
        6: ok = data === 32'h0 && response === SLVERR;
        default: begin
          ok = response === OKAY;
          if (core_resets == resets_before) begin
            ok = ok && data >= counter_last[choice];
            if (choice == 3) begin
              ok = ok && data >= words_before && data <= pairs_sent;
            end
          end
          counter_last[choice] = data;
        end
      endcase
      if (!ok) begin
        fail($sformatf("background read of %h gave %h, response %b", address, data, response));
      end
    end
    background_threads--;
  endtask

  // resets
  task automatic core_reset_begin(input int length);
    #(drive_ns);
    rst_core_n = 1'b0;
    core_resets++;
    repeat (3) @(posedge clk_core);
    #(drive_ns / 2.0);
    sym_queue.delete();
    chan_queue.delete();
    sym_drop = 1'b1;
    chan_drop = 1'b1;
    source_drops++;
    sym_pause = 0;
    pairs_pushed = 0;
    pairs_sent = 0;
    words_seen = 0;
    beats_pushed = 0;
    beats_sent = 0;
    sym_frame_open = 1'b0;
    changes_open = 0;
    measure_to = 0;
    fork
      begin
        repeat (length - 3) @(posedge clk_core);
        #(drive_ns);
        rst_core_n = 1'b1;
      end
    join_none
  endtask

  task automatic cfg_reset_begin(input int length);
    int unsigned epoch;
    #(drive_ns);
    rst_cfg_n = 1'b0;
    cfg_resets++;
    epoch = epoch_begin(4'h0);
    repeat (3) @(posedge clk_cfg);
    #(drive_ns / 2.0);
    epoch_finish(epoch);
    fork
      begin
        repeat (length - 3) @(posedge clk_cfg);
        #(drive_ns);
        rst_cfg_n = 1'b1;
      end
    join_none
  endtask

  task automatic wait_core_reset_free();
    while (!rst_core_n) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_cfg_reset_free();
    while (!rst_cfg_n) begin
      @(posedge clk_cfg);
    end
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    epoch_value[0] = 4'h0;
    scratch_value[0] = 32'h0;
    for (int n = 0; n < 8; n++) begin
      counter_last[n] = '0;
    end
  end

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 200000;
    end
    #1;
    #(period_ns * limit);
    abort($sformatf("watchdog: %0d core cycles", limit));
  end

  // script
  logic [135:0] script [SCRIPT_LINES];
  int unsigned range_value [16];
  int unsigned range_cycle [16];

  task automatic wait_words(input int unsigned count, input int limit, input string what);
    int waited;
    waited = 0;
    while (words_seen < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        abort($sformatf("%s: %0d of %0d LLR words after %0d cycles (%0d pairs sent, %0d queued, %0d beats queued)",
                        what, words_seen, count, limit, pairs_sent, sym_queue.size(), chan_queue.size()));
      end
    end
  endtask

  task automatic run_script();
    logic [7:0] op;
    logic [127:0] data;
    int line;
    int index;
    int count;
    int limit;
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    int unsigned accepted;
    longint delta;
    string text;

    line = 0;
    forever begin
      op = script[line][135:128];
      data = script[line][127:0];
      line++;
      case (op)
        OP_PAIR: begin
          index = pairs_pushed % RING;
          count = int'(data[59:56]);
          if (count < 1 || count > ALTERNATIVES) begin
            abort($sformatf("script line %0d: %0d alternatives", line, count));
          end
          if (pairs_pushed - words_seen >= RING) begin
            abort("more pairs outstanding than the bench can hold");
          end
          expected_sym[index] = data[55:0];
          expected_count[index] = count;
          block_change[index] = pairs_pushed == 0 || data[54:51] != last_pushed_block;
          last_pushed_block = data[54:51];
          for (int a = 0; a < count; a++) begin
            expected_shift[index][a] = data[64 + 4 * a +: 4];
            if (script[line][135:128] != OP_WORD) begin
              abort($sformatf("script line %0d: expected word missing", line));
            end
            expected_word[index][a] = script[line][127:0];
            line++;
          end
          pairs_pushed++;
          sym_queue.push_back(data[55:0]);
        end

        OP_BEAT: begin
          beats_pushed++;
          chan_queue.push_back(data);
        end

        OP_KNOBS: begin
          sym_gap = int'(data[7:0]);
          chan_gap = int'(data[15:8]);
          llr_ready_pct = int'(data[23:16]);
          axi_stall = int'(data[31:24]);
          burst_pct = int'(data[39:32]);
          burst_max = int'(data[55:40]);
          background_values = int'(data[63:60]);
          for (int n = 0; n < 8; n++) begin
            background_value[n] = data[64 + 4 * n +: 4];
          end
          if (data[56] && !background) begin
            background = 1'b1;
            fork
              background_writes();
              background_reads();
            join_none
          end
          else if (!data[56]) begin
            background = 1'b0;
          end
        end

        OP_WAIT_SYM: begin
          limit = 0;
          while (sym_queue.size() > 0) begin
            @(posedge clk_core);
            if (++limit > WAIT_LIMIT) begin
              abort($sformatf("%0d pairs still queued at the symbol port", sym_queue.size()));
            end
          end
        end

        OP_WAIT_CHAN: begin
          limit = 0;
          while (chan_queue.size() > 0) begin
            @(posedge clk_core);
            if (++limit > WAIT_LIMIT) begin
              abort($sformatf("%0d beats still queued at the channel port", chan_queue.size()));
            end
          end
        end

        OP_WAIT_WORDS: begin
          limit = data[63:32] == 0 ? WAIT_LIMIT : int'(data[63:32]);
          wait_words(data[31:0], limit, "waiting for LLR words");
        end

        OP_WAIT_DONE: begin
          wait_words(pairs_pushed, WAIT_LIMIT, "waiting for the last LLR word");
        end

        OP_IDLE: begin
          repeat (int'(data[31:0])) @(posedge clk_core);
        end

        OP_WAIT_BLOCKED: begin
          limit = data[63:32] == 0 ? WAIT_LIMIT : int'(data[63:32]);
          count = 0;
          index = 0;
          while (count < int'(data[31:0])) begin
            @(posedge clk_core);
            count = (sym_valid && !sym_ready) ? count + 1 : 0;
            if (++index > limit) begin
              abort($sformatf("sym_ready did not stay low for %0d cycles", data[31:0]));
            end
          end
        end

        OP_CHECK_SENT: begin
          delta = longint'(pairs_sent);
          if (data[64]) begin
            delta -= longint'(range_value[int'(ADDR_LLR_WORDS[5:2])]);
          end
          $display("pairs taken before sym_ready fell: %0d (checked %0d)", pairs_sent, delta);
          if (delta < longint'(data[31:0]) || delta > longint'(data[63:32])) begin
            fail($sformatf("%0d pairs taken before sym_ready fell, giving %0d outside %0d to %0d",
                           pairs_sent, delta, data[31:0], data[63:32]));
          end
        end

        OP_CHECK_QUEUE: begin
          if (sym_queue.size() < int'(data[31:0])) begin
            fail($sformatf("symbol port took too many pairs: %0d left of at least %0d", sym_queue.size(), data[31:0]));
          end
        end

        OP_AXI_WRITE: begin
          axi_write(data[11:0], data[63:32], data[67:64], int'(data[73:72]), int'(data[87:80]),
                    int'(data[95:88]), response, done);
          if (!done) begin
            fail($sformatf("write to %h ended without a response", data[11:0]));
          end
          else if (response !== data[69:68]) begin
            fail($sformatf("write to %h answered %b, expected %b", data[11:0], response, data[69:68]));
          end
        end

        OP_AXI_READ: begin
          axi_read(data[11:0], int'(data[111:104]), value, response, done, accepted);
          if (!done) begin
            fail($sformatf("read of %h ended without a response", data[11:0]));
          end
          else if ((value & data[95:64]) !== (data[63:32] & data[95:64]) || response !== data[97:96]) begin
            fail($sformatf("read of %h gave %h response %b, expected %h response %b",
                           data[11:0], value, response, data[63:32], data[97:96]));
          end
        end

        OP_AXI_RANGE: begin
          axi_read(data[11:0], 0, value, response, done, accepted);
          index = int'(data[5:2]);
          if (!done || response !== OKAY) begin
            fail($sformatf("read of %h gave response %b", data[11:0], response));
          end
          delta = longint'(value);
          if (data[16]) begin
            delta -= longint'(range_value[index]);
          end
          if (data[17]) begin
            delta -= longint'(accepted) - longint'(range_cycle[index]);
          end
          $display("register %h: %0d (checked %0d in %0d to %0d)", data[11:0], value, delta,
                   $signed(data[63:32]), $signed(data[95:64]));
          if (delta < longint'($signed(data[63:32])) || delta > longint'($signed(data[95:64]))) begin
            fail($sformatf("register %h read %0d, giving %0d outside %0d to %0d", data[11:0], value, delta,
                           $signed(data[63:32]), $signed(data[95:64])));
          end
          range_value[index] = value;
          range_cycle[index] = accepted;
        end

        OP_AXI_WRITE_READ: begin
          axi_write_read(data[11:0], data[23:12], data[63:32], data[67:64], data[127:96]);
        end

        OP_AXI_HANG: begin
          axi_hang(data[11:0], data[23:12], data[63:32]);
        end

        // nothing is offered before both domains are in reset, because a
        // transfer in the first two cycles may be taken by a random start
        // state and then discarded
        OP_RESET_INIT: begin
          fork
            begin
              repeat (int'(data[15:0])) @(posedge clk_core);
              #(drive_ns);
              rst_core_n = 1'b1;
            end
            begin
              repeat (int'(data[31:16])) @(posedge clk_cfg);
              #(drive_ns);
              rst_cfg_n = 1'b1;
            end
          join_none
          repeat (3) @(posedge clk_cfg);
          #(drive_ns / 2.0);
        end

        OP_RESET_CORE: begin
          wait_core_reset_free();
          @(posedge clk_core);
          while (data[16] && clk_cfg != !data[17]) begin
            @(posedge clk_core);
          end
          core_reset_begin(int'(data[15:0]));
        end

        OP_RESET_CFG: begin
          wait_cfg_reset_free();
          @(posedge clk_cfg);
          cfg_reset_begin(int'(data[15:0]));
        end

        OP_RESET_BOTH: begin
          wait_core_reset_free();
          wait_cfg_reset_free();
          @(posedge clk_cfg);
          fork
            begin
              repeat (int'(data[39:32])) @(posedge clk_core);
              core_reset_begin(int'(data[15:0]));
            end
            begin
              repeat (int'(data[47:40])) @(posedge clk_cfg);
              cfg_reset_begin(int'(data[31:16]));
            end
          join
        end

        OP_MEASURE: begin
          measure_from = data[31:0];
          measure_to = data[63:32];
          measure_limit = real'(data[95:64]) / 1000.0;
        end

        OP_NOTE: begin
          text = "";
          for (int n = 15; n >= 0; n--) begin
            text = {text, $sformatf("%c", data[8 * n +: 8])};
          end
          $display("%s at core cycle %0d", text, core_cycle);
        end

        OP_END: begin
          background = 1'b0;
          while (background_threads > 0) begin
            @(posedge clk_cfg);
          end
          wait_words(pairs_pushed, WAIT_LIMIT, "waiting for the last LLR word");
          repeat (20) @(posedge clk_core);
          if (sym_queue.size() != 0 || chan_queue.size() != 0) begin
            fail($sformatf("%0d pairs and %0d beats not taken", sym_queue.size(), chan_queue.size()));
          end
          if (words_seen != pairs_pushed) begin
            fail($sformatf("%0d LLR words for %0d pairs", words_seen, pairs_pushed));
          end
          $display("%s: %0d pairs, %0d beats and %0d LLR words since the last core reset, %0d core cycles",
                   test_name, pairs_sent, beats_sent, words_seen, core_cycle);
          if (beats_sent != beats_pushed) begin
            fail($sformatf("%0d of %0d beats taken", beats_sent, beats_pushed));
          end
          if (shortest_latency > 0) begin
            $display("shortest time from a pair's transfer to its LLR word: %0d cycles", shortest_latency);
          end
          $display("cycles with sym_ready low %0d, chan_ready low %0d, llr_ready low %0d; AXI writes %0d, reads %0d",
                   sym_blocked, chan_blocked, llr_waiting, axi_writes, axi_reads);
          $display("FIGURE cycles %0d", core_cycle);
          if (failures == 0) begin
            $display("BENCH PASS");
          end
          else begin
            $display("BENCH FAIL: %s had %0d failures", test_name, failures);
          end
          $finish;
        end

        default: begin
          abort($sformatf("script line %0d: unknown operation %h", line, op));
        end
      endcase
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) begin
      abort("no +test given");
    end
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, script);
    $display("%s: script %s", test_name, path);
    run_script();
  end

endmodule
