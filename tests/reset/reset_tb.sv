`timescale 1ns / 1ps

module mdet_reset_tb;

  localparam int CONTENTS = 10;
  localparam int PAIRS = 48;
  localparam int SHIFTS = 16;
  localparam int BEATS = 8;
  localparam int CORE_RESET = 8;
  localparam int CFG_RESET = 4;
  localparam int WAIT_LIMIT = 20000;
  localparam int AXI_LIMIT = 200;

  // ready rise after reset, in cycles of the port's clock, which the interface leaves open
  localparam int SYM_RISE = 4;
  localparam int CHAN_RISE = 8;
  localparam int AXI_RISE = 2;

  // pool contents
  localparam int CLEARED = 6;
  localparam int FIRST_BEAT = 7;
  localparam int RELOADED = 8;
  localparam int STALE = 9;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH = 12'h008;
  localparam logic [11:0] ADDR_LLR_WORDS = 12'h010;
  localparam logic [11:0] ADDR_EMPTY_SLOTS = 12'h014;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4D444554;
  localparam logic [1:0] OKAY = 2'b00;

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
  // the edge counters step before the clock rises, so a process woken by an edge reads that edge's number
  // and clk_cfg rises on the odd edges of clk_core
  real period_ns = 0.74074;
  real drive_ns = 0.09;
  int core_edge = 0;
  int cfg_edge = 0;

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    drive_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
      core_edge++;
      if (!clk_cfg) begin
        cfg_edge++;
      end
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
    end
  end

  // failures
  string run_name = "";
  int failures = 0;
  int core_windows = 0;
  int cfg_windows = 0;
  int pairs_total = 0;
  int words_total = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 30) begin
      $display("RESETS FAIL at core edge %0d: %s", core_edge, message);
    end
  endfunction

  task automatic finish_run();
    $display("%s: %0d core edges, %0d core resets and %0d cfg resets seen at the ports, %0d pairs and %0d LLR words in all",
             run_name, core_edge, core_windows, cfg_windows, pairs_total, words_total);
    if (failures == 0) begin
      $display("PASS resets %s", run_name);
    end
    else begin
      $error("FAIL resets %s: %0d failures", run_name, failures);
    end
    $finish;
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  // pool of block contents, pairs and their LLRs for every shift
  logic [127:0] pool_beat [CONTENTS * BEATS];
  logic [63:0] pool_pair [CONTENTS * PAIRS];
  logic [119:0] pool_llr [CONTENTS * PAIRS * SHIFTS];

  initial begin
    string folder;
    if (!$value$plusargs("pool=%s", folder)) begin
      folder = "tests/cases/reset";
    end
    $readmemh({folder, "/beats.hex"}, pool_beat);
    $readmemh({folder, "/pairs.hex"}, pool_pair);
    $readmemh({folder, "/llrs.hex"}, pool_llr);
    if ($isunknown(pool_beat[CONTENTS * BEATS - 1]) || $isunknown(pool_pair[CONTENTS * PAIRS - 1]) ||
        $isunknown(pool_llr[CONTENTS * PAIRS * SHIFTS - 1])) begin
      $error("FAIL resets: pool files in %s missing or short", folder);
      $finish;
    end
  end

  // core window
  // the logic behind the core ports is in reset from the third edge that samples the port low to the second that
  // samples it high, and with one synchronizer forced a cycle late a fall is taken to lie on the edge in whose
  // aperture it lands, which moves the start of the window one edge later
  logic [3:1] core_port = '1;
  bit lenient_core = 1'b0;
  bit core_in_reset = 1'b0;
  bit core_started = 1'b0;
  int core_first_edge = 0;

  // scoreboard of pairs taken since the window started
  typedef struct {
    int pool;
    bit last;
    int frame;
    int seq;
  } sent_t;

  sent_t sent [$];
  logic [15:0] frame_shifts [int];
  logic [15:0] shift_mask = 16'h0001;
  bit frame_open = 1'b0;
  int frames = 0;
  int pairs_since = 0;
  int words_since = 0;
  int beats_taken = 0;
  int last_pair_edge = 0;

  int frame_first_edge [int];

  function automatic int sent_first_edge(input int frame);
    return frame_first_edge.exists(frame) ? frame_first_edge[frame] : -1;
  endfunction

  function automatic logic [55:0] pair_word(input int pool, input bit last);
    return {last, pool_pair[pool][54:0]};
  endfunction

  function automatic void pair_taken(input int pool, input bit last);
    sent_t entry;
    if (!frame_open) begin
      frames++;
      frame_shifts[frames] = shift_mask;
      frame_first_edge[frames] = core_edge;
      frame_open = 1'b1;
    end
    entry.pool = pool;
    entry.last = last;
    entry.frame = frames;
    entry.seq = pairs_since;
    sent.push_back(entry);
    frame_open = !last;
    pairs_since++;
    pairs_total++;
    last_pair_edge = core_edge;
  endfunction

  function automatic void word_taken(input logic [127:0] word);
    sent_t entry;
    logic [15:0] allowed;
    logic [15:0] kept;
    logic [15:0] other;
    int first;
    if (sent.size() == 0) begin
      fail($sformatf("LLR word %h with no pair outstanding", word));
      return;
    end
    entry = sent.pop_front();
    if (word[123:120] !== 4'(entry.seq) || word[126:124] !== pool_pair[entry.pool][50:48] ||
        word[127] !== entry.last) begin
      fail($sformatf("LLR word %0d tag %h order %0d last %b, expected tag %h order %0d last %b", entry.seq,
                     word[123:120], word[126:124], word[127], 4'(entry.seq), pool_pair[entry.pool][50:48], entry.last));
    end
    allowed = frame_shifts[entry.frame];
    kept = '0;
    first = -1;
    for (int s = 0; s < SHIFTS; s++) begin
      if (allowed[s]) begin
        if (first < 0) begin
          first = s;
        end
        if (pool_llr[entry.pool * SHIFTS + s] === word[119:0]) begin
          kept[s] = 1'b1;
        end
      end
    end
    if (kept == '0) begin
      for (int s = 0; s < SHIFTS; s++) begin
        other[s] = pool_llr[entry.pool * SHIFTS + s] === word[119:0];
      end
      fail($sformatf("LLR word %0d (pool pair %0d, frame %0d) is %h, expected %h with shift %0d of mask %h, matches %h",
                     entry.seq, entry.pool, entry.frame, word[119:0],
                     first < 0 ? 120'h0 : pool_llr[entry.pool * SHIFTS + first], first, allowed, other));
      if (other != '0) begin
        frame_shifts[entry.frame] = other;
      end
    end
    else begin
      frame_shifts[entry.frame] = kept;
    end
    words_since++;
    words_total++;
  endfunction

  // symbol, channel and llr ports
  int sym_queue [$];
  bit sym_last [$];
  int sym_offer = 0;
  bit sym_offer_last = 1'b0;
  bit sym_taken = 1'b0;
  int sym_gap = 0;
  logic [127:0] chan_queue [$];
  bit chan_taken = 1'b0;
  int chan_gap = 0;
  int llr_pct = 100;
  bit llr_held = 1'b0;
  logic [127:0] llr_held_data;

  always @(posedge clk_core) begin
    bit in_reset;
    in_reset = !core_port[2] && (!lenient_core || !core_port[3]);

    if (in_reset && !core_in_reset) begin
      core_windows++;
      sent.delete();
      frame_open = 1'b0;
      pairs_since = 0;
      words_since = 0;
    end
    if (!in_reset && core_in_reset) begin
      core_started = 1'b1;
      core_first_edge = core_edge;
    end
    core_in_reset = in_reset;

    if (in_reset) begin
      if (sym_ready !== 1'b0 || chan_ready !== 1'b0 || llr_valid !== 1'b0) begin
        fail($sformatf("core port active in reset: sym_ready %b chan_ready %b llr_valid %b",
                       sym_ready, chan_ready, llr_valid));
      end
    end
    else if (core_started) begin
      if ($isunknown({sym_ready, chan_ready, llr_valid})) begin
        fail($sformatf("unknown core port control after reset: sym_ready %b chan_ready %b llr_valid %b",
                       sym_ready, chan_ready, llr_valid));
      end
      if (llr_held && !(llr_valid === 1'b1 && llr_data === llr_held_data)) begin
        fail("llr_valid or llr_data changed while llr_ready was 0");
      end
    end

    if (sym_valid && sym_ready === 1'b1 && dut.u_sym_buffer.rst_n !== 1'b1) begin
      fail("symbol pair taken while the symbol buffer is in reset");
    end
    if (chan_valid && chan_ready === 1'b1 && dut.u_chan_store.rst_n !== 1'b1) begin
      fail("channel beat taken while the channel store is in reset");
    end
    if (llr_valid === 1'b1 && llr_ready && dut.u_llr_buffer.rst_n !== 1'b1) begin
      fail("LLR word taken while the LLR buffer is in reset");
    end

    if (sym_valid && sym_ready === 1'b1) begin
      pair_taken(sym_offer, sym_offer_last);
      sym_taken = 1'b1;
    end
    if (chan_valid && chan_ready === 1'b1) begin
      beats_taken++;
      chan_taken = 1'b1;
    end
    if (llr_valid === 1'b1 && llr_ready) begin
      word_taken(llr_data);
    end
    llr_held = !in_reset && llr_valid === 1'b1 && !llr_ready;
    llr_held_data = llr_data;

    core_port = {core_port[2:1], rst_core_n};
  end

  // sources change a fixed time after the edge and hold valid and data until the transfer
  always @(posedge clk_core) begin
    #(drive_ns);
    if (sym_taken || !sym_valid) begin
      sym_valid = 1'b0;
      if (sym_queue.size() > 0 && (sym_gap == 0 || $urandom_range(99) >= sym_gap)) begin
        sym_offer = sym_queue.pop_front();
        sym_offer_last = sym_last.pop_front();
        sym_data = pair_word(sym_offer, sym_offer_last);
        sym_valid = 1'b1;
      end
    end
    sym_taken = 1'b0;

    if (chan_taken || !chan_valid) begin
      chan_valid = 1'b0;
      if (chan_queue.size() > 0 && (chan_gap == 0 || $urandom_range(99) >= chan_gap)) begin
        chan_data = chan_queue.pop_front();
        chan_valid = 1'b1;
      end
    end
    chan_taken = 1'b0;

    llr_ready = core_windows > 0 && (llr_pct >= 100 || $urandom_range(99) < llr_pct);
  end

  // cfg window and register port
  logic [2:1] cfg_port = '1;
  bit cfg_in_reset = 1'b0;
  bit cfg_started = 1'b0;
  int cfg_first_edge = 0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;

  always @(posedge clk_cfg) begin
    bit in_reset;
    int writes;
    in_reset = !cfg_port[2];

    if (in_reset && !cfg_in_reset) begin
      cfg_windows++;
    end
    if (!in_reset && cfg_in_reset) begin
      cfg_started = 1'b1;
      cfg_first_edge = core_edge;
    end
    cfg_in_reset = in_reset;

    if (in_reset) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 || axil_bvalid !== 1'b0 ||
          axil_rvalid !== 1'b0) begin
        fail($sformatf("AXI port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      end
    end
    else if (cfg_started) begin
      if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid})) begin
        fail("unknown AXI control after reset");
      end
      aw_count += axil_awvalid && axil_awready ? 1 : 0;
      w_count += axil_wvalid && axil_wready ? 1 : 0;
      ar_count += axil_arvalid && axil_arready ? 1 : 0;
      writes = aw_count < w_count ? aw_count : w_count;
      if (axil_bvalid === 1'b1 && writes <= b_count) begin
        fail("write response with no write outstanding since the cfg reset");
      end
      if (axil_rvalid === 1'b1 && ar_count <= r_count) begin
        fail("read data with no read outstanding since the cfg reset");
      end
      b_count += axil_bvalid && axil_bready ? 1 : 0;
      r_count += axil_rvalid && axil_rready ? 1 : 0;
    end

    if (((axil_awvalid && axil_awready === 1'b1) || (axil_wvalid && axil_wready === 1'b1) ||
         (axil_arvalid && axil_arready === 1'b1) || (axil_bready && axil_bvalid === 1'b1) ||
         (axil_rready && axil_rvalid === 1'b1)) && dut.u_regfile.rst_n !== 1'b1) begin
      fail("AXI transfer while the register file is in reset");
    end

    cfg_port = {cfg_port[1], rst_cfg_n};
  end

  // waits
  task automatic core_step(input int count = 1);
    repeat (count) @(posedge clk_core);
    #(drive_ns);
  endtask

  task automatic cfg_step(input int count = 1);
    repeat (count) @(posedge clk_cfg);
    #(drive_ns);
  endtask

  // returns a drive time after the given core edge
  task automatic at_edge(input int edge_number);
    if (core_edge >= edge_number) begin
      abort($sformatf("edge %0d planned, edge %0d already passed", edge_number, core_edge));
    end
    while (core_edge < edge_number) begin
      @(posedge clk_core);
    end
    #(drive_ns);
  endtask

  function automatic int next_cfg_edge(input int after);
    return after % 2 == 1 ? after + 2 : after + 1;
  endfunction

  task automatic wait_free(input string what);
    int waited = 0;
    while (core_in_reset || cfg_in_reset || !rst_core_n || !rst_cfg_n || core_port != '1 || cfg_port != '1) begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT) begin
        abort($sformatf("%s: resets never ended", what));
      end
    end
    #(drive_ns);
  endtask

  task automatic wait_words(input int count, input string what);
    int waited = 0;
    while (words_since < count) begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT) begin
        abort($sformatf("%s: %0d of %0d LLR words after %0d cycles (%0d pairs queued, %0d outstanding)", what,
                        words_since, count, WAIT_LIMIT, sym_queue.size(), sent.size()));
      end
    end
    #(drive_ns);
  endtask

  task automatic wait_done(input string what);
    int waited = 0;
    while (sym_queue.size() > 0 || sym_valid || sent.size() > 0) begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT) begin
        abort($sformatf("%s: %0d pairs queued and %0d without their LLR word after %0d cycles", what,
                        sym_queue.size(), sent.size(), WAIT_LIMIT));
      end
    end
    #(drive_ns);
  endtask

  task automatic wait_chan(input string what);
    int waited = 0;
    while (chan_queue.size() > 0 || chan_valid) begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT) begin
        abort($sformatf("%s: %0d beats still queued", what, chan_queue.size()));
      end
    end
    #(drive_ns);
  endtask

  task automatic note(input string text);
    $display("%s: %s at core edge %0d", run_name, text, core_edge);
  endtask

  // stimulus
  function automatic int pool_index(input int content, input int number);
    return content * PAIRS + number % PAIRS;
  endfunction

  function automatic void send(input int pool, input bit last);
    sym_queue.push_back(pool);
    sym_last.push_back(last);
  endfunction

  // a frame of count pairs, taken in turn from the given contents
  int next_number [CONTENTS];

  function automatic void send_frame(input int contents [], input int count, input int run = 4);
    int content;
    for (int n = 0; n < count; n++) begin
      content = contents[(n / run) % contents.size()];
      send(pool_index(content, next_number[content]), n == count - 1);
      next_number[content]++;
    end
  endfunction

  function automatic void write_content(input int content, input int block = -1);
    logic [127:0] beat;
    for (int b = 0; b < BEATS; b++) begin
      beat = pool_beat[content * BEATS + b];
      if (block >= 0) begin
        beat[127:124] = 4'(block);
      end
      chan_queue.push_back(beat);
    end
  endfunction

  // a pair of the content whose LLRs differ between two shifts, the skip-th of those that do, counted round
  function automatic int telling_pair(input int content, input int first, input int second, input int skip = 0);
    int found [$];
    for (int n = 0; n < PAIRS; n++) begin
      if (pool_llr[(content * PAIRS + n) * SHIFTS + first] != pool_llr[(content * PAIRS + n) * SHIFTS + second]) begin
        found.push_back(content * PAIRS + n);
      end
    end
    return found.size() == 0 ? -1 : found[skip % found.size()];
  endfunction

  // registers
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit done, input int bready_delay = 0);
    int windows;
    bit aw_left;
    bit w_left;
    int count;
    int waited;
    windows = cfg_windows;
    @(posedge clk_cfg);
    #(drive_ns);
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    aw_left = 1'b1;
    w_left = 1'b1;
    count = 0;
    waited = 0;
    done = 1'b0;
    response = 2'bxx;
    forever begin
      axil_awvalid = aw_left;
      axil_wvalid = w_left;
      axil_bready = !aw_left && !w_left && waited >= bready_delay;
      @(posedge clk_cfg);
      if (axil_awvalid && axil_awready === 1'b1) begin
        aw_left = 1'b0;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        w_left = 1'b0;
      end
      if (axil_bready && axil_bvalid === 1'b1) begin
        response = axil_bresp;
        done = 1'b1;
      end
      if (!aw_left && !w_left) begin
        waited++;
      end
      #(drive_ns);
      if (done || cfg_windows != windows) begin
        break;
      end
      if (++count > AXI_LIMIT) begin
        abort($sformatf("write to %h not answered in %0d cfg cycles", address, AXI_LIMIT));
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done, output int accept_edge);
    int windows;
    bit ar_left;
    int count;
    windows = cfg_windows;
    @(posedge clk_cfg);
    #(drive_ns);
    axil_araddr = address;
    ar_left = 1'b1;
    count = 0;
    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    accept_edge = -1;
    forever begin
      axil_arvalid = ar_left;
      axil_rready = !ar_left;
      @(posedge clk_cfg);
      if (axil_arvalid && axil_arready === 1'b1) begin
        ar_left = 1'b0;
        accept_edge = core_edge;
      end
      else if (axil_rready && axil_rvalid === 1'b1) begin
        data = axil_rdata;
        response = axil_rresp;
        done = 1'b1;
      end
      #(drive_ns);
      if (done || cfg_windows != windows) begin
        break;
      end
      if (++count > AXI_LIMIT) begin
        abort($sformatf("read of %h not answered in %0d cfg cycles", address, AXI_LIMIT));
      end
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_write(address, data, response, done);
    if (!done || response !== OKAY) begin
      fail($sformatf("write of %h to %h: done %b response %b", data, address, done, response));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int accepted;
    axi_read(address, data, response, done, accepted);
    if (!done || response !== OKAY || data !== expected) begin
      fail($sformatf("read of %h: done %b response %b data %h, expected %h", address, done, response, data, expected));
    end
  endtask

  task automatic set_shift(input logic [3:0] value);
    write_register(ADDR_CONFIG, {28'h0, value});
    shift_mask = 16'h0001 << value;
  endtask

  // resets
  // a late synchronizer has its first stage held at the old value over the first edge that samples the new one
  task automatic force_late(input logic [2:0] late, input logic value);
    if (value) begin
      if (late[0]) force dut.u_core_reset_sync.rst_n_meta = 1'b1;
      if (late[1]) force dut.u_west_reset_sync.rst_n_meta = 1'b1;
      if (late[2]) force dut.u_east_reset_sync.rst_n_meta = 1'b1;
    end
    else begin
      if (late[0]) force dut.u_core_reset_sync.rst_n_meta = 1'b0;
      if (late[1]) force dut.u_west_reset_sync.rst_n_meta = 1'b0;
      if (late[2]) force dut.u_east_reset_sync.rst_n_meta = 1'b0;
    end
  endtask

  task automatic release_late(input logic [2:0] late);
    if (late[0]) release dut.u_core_reset_sync.rst_n_meta;
    if (late[1]) release dut.u_west_reset_sync.rst_n_meta;
    if (late[2]) release dut.u_east_reset_sync.rst_n_meta;
  endtask

  // called at the drive time after an edge, it holds the port low for length edges
  task automatic core_reset(input int length, input logic [2:0] fall_late = '0, input logic [2:0] rise_late = '0);
    lenient_core = fall_late != '0;
    rst_core_n = 1'b0;
    force_late(fall_late, 1'b1);
    @(posedge clk_core);
    #(drive_ns / 2.0);
    release_late(fall_late);
    repeat (length - 1) @(posedge clk_core);
    #(drive_ns);
    rst_core_n = 1'b1;
    force_late(rise_late, 1'b0);
    @(posedge clk_core);
    #(drive_ns / 2.0);
    release_late(rise_late);
    #(drive_ns / 2.0);
  endtask

  task automatic cfg_reset(input int length);
    if (!clk_cfg) begin
      abort("cfg reset driven outside a cfg cycle");
    end
    rst_cfg_n = 1'b0;
    repeat (length) @(posedge clk_cfg);
    #(drive_ns);
    rst_cfg_n = 1'b1;
  endtask

  // called once the port has risen
  task automatic wait_core_window();
    while (core_in_reset || core_port != '1) begin
      @(posedge clk_core);
    end
    #(drive_ns);
  endtask

  task automatic initial_resets(input int core_length, input int cfg_length);
    fork
      begin
        repeat (core_length) @(posedge clk_core);
        #(drive_ns);
        rst_core_n = 1'b1;
      end
      begin
        repeat (cfg_length) @(posedge clk_cfg);
        #(drive_ns);
        rst_cfg_n = 1'b1;
      end
    join
    wait_free("start");
    while (!core_started || !cfg_started) begin
      @(posedge clk_core);
    end
    #(drive_ns);
  endtask

  task automatic standard_start(input int contents []);
    initial_resets(20, 10);
    foreach (contents[n]) begin
      write_content(contents[n]);
    end
    wait_chan("blocks");
  endtask

  // runs

  task automatic run_core_mid();
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    int accepted;
    int reset_edge;
    bit background;

    standard_start('{0, 1, 2, 3, 4, 5});
    set_shift(3);
    write_register(ADDR_SCRATCH, 32'h5CA7C0DE);

    note("words held in the LLR buffer");
    llr_pct = 0;
    send_frame('{0, 1, 3, 2}, 24);
    send_frame('{2}, 8);
    chan_queue.push_back(pool_beat[STALE * BEATS]);
    wait_chan("stale low half");
    core_step(500);
    if (sym_queue.size() != 0) begin
      fail("pairs still queued before the reset");
    end

    note("core reset with a write in flight and counters read");
    reset_edge = core_edge;
    fork
      core_reset(CORE_RESET);
      begin
        axi_write(ADDR_SCRATCH, 32'h600D0001, response, done, 6);
        if (!done || response !== OKAY) begin
          fail($sformatf("SCRATCH write across the core reset: done %b response %b", done, response));
        end
      end
      begin
        at_edge(reset_edge + 3);
        axi_read(ADDR_LLR_WORDS, data, response, done, accepted);
        if (!done || response !== OKAY || data !== 32'h0) begin
          fail($sformatf("LLR_WORDS read in core reset: %h response %b", data, response));
        end
        if (accepted < reset_edge + 3 || accepted > reset_edge + CORE_RESET + 2) begin
          fail($sformatf("LLR_WORDS read accepted at edge %0d, outside the core reset", accepted));
        end
      end
    join
    wait_core_window();
    wait_free("first core reset");
    check_register(ADDR_CONFIG, 32'h3);
    check_register(ADDR_SCRATCH, 32'h600D0001);
    check_register(ADDR_ID, ID_VALUE);

    // the high half of block 15 comes first, so that it pairs with the held low half that the reset cleared
    note("blocks kept, sets unloaded, low half cleared");
    write_content(CLEARED);
    write_content(RELOADED);
    wait_chan("blocks after the reset");
    llr_pct = 100;
    send_frame('{RELOADED}, 8);
    send_frame('{0, CLEARED, 1}, 24, 8);
    wait_done("after the reset");
    check_register(ADDR_LLR_WORDS, 32);

    note("core reset during block loads");
    llr_pct = 60;
    chan_gap = 30;
    for (int n = 0; n < 6; n++) begin
      write_content(4, 13);
    end
    send_frame('{0, 1, 3, 4}, 48, 2);
    background = 1'b1;
    fork
      while (background) begin
        check_register(ADDR_CONFIG, 32'h3);
        check_register(ADDR_SCRATCH, 32'h600D0001);
        check_register(ADDR_ID, ID_VALUE);
      end
      begin
        wait_words(words_since + 20, "before the second reset");
        core_reset(CORE_RESET);
        wait_core_window();
        core_step(40);
        background = 1'b0;
      end
    join
    chan_queue.delete();
    wait_chan("spare block");
    chan_gap = 0;
    sym_queue.delete();
    sym_last.delete();
    wait_done("leftover pairs");
    send_frame('{3, 4, 0}, 24);
    wait_done("after the second reset");
    check_register(ADDR_LLR_WORDS, words_since);
    if (words_since < 24) begin
      fail($sformatf("%0d LLR words after the second reset", words_since));
    end
  endtask

  task automatic run_cfg_mid();
    int pairs_before;
    int sym_low;
    int words_in_reset;
    int pairs_in_reset;
    int window_end;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int accepted;

    standard_start('{0, 1, 2, 3});
    set_shift(7);
    write_register(ADDR_SCRATCH, 32'hA5A5F00D);

    note("cfg reset in a long frame, with a write and a read unanswered");
    sym_gap = 60;
    for (int n = 0; n < 24; n++) begin
      send(pool_index(n / 6, next_number[n / 6]++), 1'b0);
    end
    wait_words(8, "frame under way");
    shift_mask = 16'h0001;

    // responses are left waiting
    @(posedge clk_cfg);
    #(drive_ns);
    axil_awaddr = ADDR_SCRATCH;
    axil_wdata = 32'h0BAD0BAD;
    axil_wstrb = 4'hF;
    axil_araddr = ADDR_CONFIG;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_arvalid = 1'b1;
    @(posedge clk_cfg);
    #(drive_ns);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    cfg_step(2);
    if (axil_bvalid !== 1'b1 || axil_rvalid !== 1'b1) begin
      fail($sformatf("responses not offered before the cfg reset: bvalid %b rvalid %b", axil_bvalid, axil_rvalid));
    end

    for (int n = 0; n < 16; n++) begin
      send(pool_index(3, next_number[3]++), n == 15);
    end
    pairs_before = pairs_total;
    words_in_reset = words_total;
    sym_low = 0;
    fork
      cfg_reset(CFG_RESET);
      begin
        repeat (2 * CFG_RESET + 6) begin
          @(posedge clk_core);
          sym_low += sym_ready !== 1'b1 ? 1 : 0;
        end
      end
    join
    pairs_in_reset = pairs_total - pairs_before;
    words_in_reset = words_total - words_in_reset;
    $display("%s: during the cfg reset %0d pairs and %0d LLR words passed, sym_ready low %0d cycles", run_name,
             pairs_in_reset, words_in_reset, sym_low);
    if (sym_low != 0 || pairs_in_reset == 0 || words_in_reset == 0) begin
      fail("the core did not run on through the cfg reset");
    end
    cfg_step(4);
    check_register(ADDR_CONFIG, 32'h0);
    check_register(ADDR_SCRATCH, 32'h0);
    axi_read(ADDR_LLR_WORDS, data, response, done, accepted);
    if (!done || response !== OKAY || data < words_since || data > pairs_since) begin
      fail($sformatf("LLR_WORDS after the cfg reset is %0d, with %0d words taken and %0d pairs sent", data,
                     words_since, pairs_since));
    end
    send_frame('{3, 2}, 12);
    wait_done("frames across the cfg reset");

    note("cfg reset with a write address alone");
    @(posedge clk_cfg);
    #(drive_ns);
    axil_awaddr = ADDR_CONFIG;
    axil_awvalid = 1'b1;
    @(posedge clk_cfg);
    #(drive_ns);
    axil_awvalid = 1'b0;
    cfg_step(1);
    cfg_reset(CFG_RESET);
    cfg_step(3);
    write_register(ADDR_SCRATCH, 32'h00001111);
    check_register(ADDR_CONFIG, 32'h0);
    check_register(ADDR_SCRATCH, 32'h00001111);

    note("new value after the reset");
    sym_gap = 0;
    set_shift(12);
    send_frame('{1, 0}, 12);
    wait_done("frame after the write");
    check_register(ADDR_LLR_WORDS, 64);
  endtask

  // offers on every port around one reset of each domain, held through it or made in its first free cycle
  task automatic first_cycle_core(input bit held, input string what);
    int fall;
    int first_free;
    int pair_at;
    int beat_at;

    note(what);
    llr_pct = 0;
    send_frame('{0, 1}, 12);
    core_step(300);
    fall = core_edge;
    first_free = fall + CORE_RESET + 3;
    fork
      core_reset(CORE_RESET);
      begin
        if (held) begin
          at_edge(fall + 2);
          #(drive_ns);
          send(pool_index(3, next_number[3]++), 1'b0);
          chan_queue.push_back(pool_beat[FIRST_BEAT * BEATS]);
        end
        at_edge(first_free - 3);
        #(drive_ns);
        if (!held) begin
          send(pool_index(3, next_number[3]++), 1'b0);
          chan_queue.push_back(pool_beat[FIRST_BEAT * BEATS]);
        end
        llr_pct = 100;
      end
    join
    pair_at = 0;
    beat_at = 0;
    while (pair_at == 0 || beat_at == 0) begin
      @(posedge clk_core);
      if (core_edge == first_free && (sym_valid !== 1'b1 || chan_valid !== 1'b1 || llr_ready !== 1'b1)) begin
        fail("pair, beat and LLR ready not offered in the first cycle after the reset");
      end
      if (sym_valid && sym_ready === 1'b1) begin
        pair_at = core_edge;
      end
      if (chan_valid && chan_ready === 1'b1) begin
        beat_at = core_edge;
      end
      if (core_edge > first_free + 20) begin
        abort($sformatf("pair or beat not taken after the reset (pair at %0d, beat at %0d)", pair_at, beat_at));
      end
    end
    #(drive_ns);
    $display("%s: first free edge %0d, pair taken at %0d, beat at %0d", run_name, first_free, pair_at, beat_at);
    if (pair_at < first_free || pair_at > first_free + SYM_RISE || beat_at < first_free ||
        beat_at > first_free + CHAN_RISE) begin
      fail($sformatf("pair taken %0d and beat %0d cycles after the first free edge", pair_at - first_free,
                     beat_at - first_free));
    end
    for (int b = 1; b < BEATS; b++) begin
      chan_queue.push_back(pool_beat[FIRST_BEAT * BEATS + b]);
    end
    wait_chan("first-beat block");
    send(pool_index(3, next_number[3]++), 1'b1);
    send_frame('{FIRST_BEAT}, 8);
    wait_done(what);
  endtask

  task automatic first_cycle_cfg(input bit held, input bit with_core, input string what);
    int fall;
    int first_free;
    int aw_at;
    int w_at;
    int ar_at;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit b_done;
    bit r_done;
    logic [31:0] value;

    note(what);
    value = 32'hF1F10000 + core_edge;
    @(posedge clk_cfg);
    #(drive_ns);
    fall = core_edge;
    fork
      cfg_reset(CFG_RESET);
      if (with_core) begin
        core_reset(CORE_RESET);
      end
      begin
        if (held) begin
          cfg_step(2);
          axil_awaddr = ADDR_CONFIG;
          axil_wdata = {28'h0, value[3:0]};
          axil_wstrb = 4'hF;
          axil_araddr = ADDR_CONFIG;
          axil_awvalid = 1'b1;
          axil_wvalid = 1'b1;
          axil_arvalid = 1'b1;
        end
      end
    join
    first_free = fall + 2 * CFG_RESET + 6;
    at_edge(first_free - 2);
    axil_awaddr = ADDR_CONFIG;
    axil_wdata = {28'h0, value[3:0]};
    axil_wstrb = 4'hF;
    axil_araddr = ADDR_CONFIG;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_arvalid = 1'b1;
    aw_at = 0;
    w_at = 0;
    ar_at = 0;
    b_done = 1'b0;
    r_done = 1'b0;
    while (!b_done || !r_done) begin
      @(posedge clk_cfg);
      if (axil_awvalid && axil_awready === 1'b1) begin
        aw_at = core_edge;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        w_at = core_edge;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        ar_at = core_edge;
      end
      if (axil_bready && axil_bvalid === 1'b1) begin
        b_done = 1'b1;
        write_response = axil_bresp;
      end
      if (axil_rready && axil_rvalid === 1'b1) begin
        r_done = 1'b1;
        read_data = axil_rdata;
        read_response = axil_rresp;
      end
      #(drive_ns);
      axil_awvalid = aw_at == 0;
      axil_wvalid = w_at == 0;
      axil_arvalid = ar_at == 0;
      axil_bready = aw_at != 0 && w_at != 0 && !b_done;
      axil_rready = ar_at != 0 && !r_done;
      if (core_edge > first_free + 40) begin
        abort($sformatf("register access not answered after the reset (aw %0d w %0d ar %0d)", aw_at, w_at, ar_at));
      end
    end
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    $display("%s: first free edge %0d, aw, w and ar taken at %0d %0d %0d", run_name, first_free, aw_at, w_at, ar_at);
    if (aw_at != first_free || w_at != first_free || ar_at != first_free) begin
      if (aw_at < first_free || w_at < first_free || ar_at < first_free || aw_at > first_free + 2 * AXI_RISE ||
          w_at > first_free + 2 * AXI_RISE || ar_at > first_free + 2 * AXI_RISE) begin
        fail($sformatf("register access taken at edges %0d %0d %0d, first free edge %0d", aw_at, w_at, ar_at,
                       first_free));
      end
    end
    if (write_response !== OKAY || read_response !== OKAY || (ar_at <= aw_at && ar_at <= w_at && read_data !== 32'h0)) begin
      fail($sformatf("first access after the reset: bresp %b, rresp %b, CONFIG read %h before its write",
                     write_response, read_response, read_data));
    end
    check_register(ADDR_CONFIG, {28'h0, value[3:0]});
    shift_mask = 16'h0001 << value[3:0];
    if (with_core) begin
      wait_core_window();
      wait_free(what);
    end
    send_frame('{4, 5}, 8);
    wait_done(what);
  endtask

  task automatic run_first_cycle();
    standard_start('{0, 1, 2, 3, 4, 5});
    set_shift(5);
    first_cycle_core(1'b1, "core port offers held through the reset");
    first_cycle_core(1'b0, "core port offers in the first free cycle");
    first_cycle_cfg(1'b1, 1'b0, "register offers held through the reset");
    first_cycle_cfg(1'b0, 1'b0, "register offers in the first free cycle");
    first_cycle_cfg(1'b0, 1'b1, "both resets, register offers in the first free cycle");
    first_cycle_core(1'b0, "core port offers after both resets");
  endtask

  // minimum lengths from the simulator's random start state
  int core_start = 0;
  int cfg_start = 0;

  // the design's own assertions describe states reached from reset, so they are off until both resets have
  // been seen, since a random start state can break them in the cycles before the synchronizers settle
  task automatic run_minimum();
    $assertoff(0, dut);
    $display("%s: start state SCRATCH %h, symbol buffer ready %b, LLR buffer valid %b", run_name,
             dut.u_regfile.scratch, dut.u_sym_buffer.ready_q, dut.u_llr_buffer.head_valid);
    $display("%s: core reset from edge %0d, cfg reset from edge %0d, %0d and %0d cycles long", run_name, core_start,
             cfg_start, CORE_RESET, CFG_RESET);
    fork
      begin
        if (core_start > 0) begin
          at_edge(core_start);
          rst_core_n = 1'b0;
        end
        repeat (CORE_RESET) @(posedge clk_core);
        #(drive_ns);
        rst_core_n = 1'b1;
      end
      begin
        if (cfg_start > 0) begin
          if (cfg_start % 2 == 0) begin
            abort("a cfg reset starts after a cfg edge, which is odd");
          end
          at_edge(cfg_start);
          rst_cfg_n = 1'b0;
        end
        repeat (CFG_RESET) @(posedge clk_cfg);
        #(drive_ns);
        rst_cfg_n = 1'b1;
      end
    join
    wait_free("minimum resets");
    while (!core_started || !cfg_started) begin
      @(posedge clk_core);
    end
    #(drive_ns);
    if (core_windows != 1 || cfg_windows != 1) begin
      fail($sformatf("%0d core and %0d cfg reset windows, one each expected", core_windows, cfg_windows));
    end
    $asserton(0, dut);

    note("after the resets");
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CONFIG, 32'h0);
    check_register(ADDR_SCRATCH, 32'h0);
    check_register(ADDR_LLR_WORDS, 32'h0);
    check_register(ADDR_EMPTY_SLOTS, 32'h0);
    write_register(ADDR_SCRATCH, 32'h13579BDF);
    check_register(ADDR_SCRATCH, 32'h13579BDF);
    for (int content = 0; content < 4; content++) begin
      write_content(content);
    end
    wait_chan("blocks");
    set_shift(6);
    llr_pct = 70;
    send_frame('{0, 1, 2, 3}, 40, 3);
    send_frame('{2}, 4);
    wait_done("pairs after the resets");
    check_register(ADDR_LLR_WORDS, 44);
  endtask

  // cfg and core resets swept across the two transfers between the clocks: the LLR shift that a frame's first
  // pair copies from CONFIG, and a counter that a register read copies from the core
  task automatic run_sweep(input bit counters);
    int reset_at;
    int pair_at;
    int read_at;
    int released;
    int outcome [int];
    int previous;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int accepted;

    standard_start('{0, 1, 2, 3});
    if (counters) begin
      sweep_counters();
      return;
    end

    // a frame whose first pair is taken 12 or more edges before the cfg port falls keeps shift 9, because a pair
    // of the loaded block is read within one slot of its transfer, and one whose first pair is taken 8 or more
    // edges after it samples 0, as the interface specification gives; between these either shift may apply, in
    // one order along the sweep
    note("cfg reset across the shift copy");
    send_frame('{0}, 2);
    wait_done("block 0 loaded");
    previous = 1;
    for (int d = -16; d <= 12; d++) begin
      set_shift(9);
      wait_done("before a sweep point");
      if (telling_pair(0, 9, 0) < 0) begin
        abort("too few pool pairs tell shift 9 from 0");
      end
      reset_at = next_cfg_edge(core_edge + 24);
      pair_at = reset_at + d;
      shift_mask = d <= -12 ? 16'h0200 : d >= 8 ? 16'h0001 : 16'h0201;
      fork
        begin
          at_edge(reset_at);
          cfg_reset(CFG_RESET);
        end
        begin
          at_edge(pair_at - 2);
          #(drive_ns);
          send(telling_pair(0, 9, 0, 2 * d + 32), 1'b0);
          send(telling_pair(0, 9, 0, 2 * d + 33), 1'b1);
        end
      join
      wait_done("sweep point");
      outcome[d] = frame_shifts[frames][9] && !frame_shifts[frames][0] ? 1 :
                   frame_shifts[frames][0] && !frame_shifts[frames][9] ? 0 : -1;
      if (sent_first_edge(frames) != pair_at) begin
        fail($sformatf("sweep point %0d: first pair planned at edge %0d taken at %0d", d, pair_at,
                       sent_first_edge(frames)));
      end
      if (outcome[d] < 0) begin
        fail($sformatf("sweep point %0d: frame left with shifts %h", d, frame_shifts[frames]));
      end
      else if (outcome[d] > previous) begin
        fail($sformatf("sweep point %0d: shift 9 after shift 0 at an earlier point", d));
      end
      previous = outcome[d];
      check_register(ADDR_CONFIG, 32'h0);
    end
    $write("%s: shift of the frame by first-pair edge minus cfg reset edge:", run_name);
    foreach (outcome[d]) begin
      $write(" %0d:%0d", d, outcome[d] > 0 ? 9 : outcome[d]);
    end
    $write("\n");

    note("core reset across the shift copy, CONFIG written in the reset");
    // a frame on the loaded block 0 is read at once, so that the reset falls inside it for the first points
    for (int d = -3; d <= 8; d++) begin
      set_shift(5);
      send_frame('{0}, 1);
      wait_done("block 0 loaded");
      reset_at = core_edge + 8;
      pair_at = reset_at + d;
      fork
        begin
          at_edge(reset_at);
          core_reset(CORE_RESET);
        end
        begin
          at_edge(reset_at + 1);
          write_register(ADDR_CONFIG, 32'hB);
          shift_mask = 16'h0800;
        end
        begin
          at_edge(pair_at - 2);
          #(drive_ns);
          send_frame('{0}, 4);
        end
      join
      wait_core_window();
      wait_free("core sweep point");
      wait_done("core sweep point");
      send_frame('{3}, 2);
      wait_done("frame after the core reset");
    end
  endtask

  task automatic sweep_counters();
    int reset_at;
    int read_at;
    int released;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int accepted;

    set_shift(11);
    note("core reset across a counter read");
    for (int d = -4; d <= 5; d++) begin
      send_frame('{0, 1}, 6);
      wait_done("counted pairs");
      @(posedge clk_cfg);
      read_at = core_edge + 8;
      reset_at = read_at + d - 1;
      fork
        begin
          at_edge(reset_at);
          core_reset(CORE_RESET);
        end
        begin
          at_edge(read_at - 4);
          axi_read(ADDR_LLR_WORDS, data, response, done, accepted);
        end
      join
      wait_core_window();
      wait_free("counter sweep point");
      if (accepted != read_at || !done || response !== OKAY) begin
        fail($sformatf("counter read planned at edge %0d accepted at %0d, done %b response %b", read_at, accepted,
                       done, response));
      end
      else if ((d <= -2 && data !== 32'h0) || (d >= 1 && data !== 32'd6) || (data !== 32'h0 && data !== 32'd6)) begin
        fail($sformatf("LLR_WORDS read with the core port falling %0d edges from the read: %0d", d, data));
      end
      $display("%s: core port falling %0d edges from the read, LLR_WORDS %0d", run_name, d, data);
    end

    // a frame drains through empty slots, so EMPTY_SLOTS is not 0 before each reset and must be 0 after it
    note("core reset release across a counter read");
    for (int d = -2; d <= 5; d++) begin
      send_frame('{1}, 2);
      wait_done("drained frame");
      core_step(20);
      axi_read(ADDR_EMPTY_SLOTS, data, response, done, accepted);
      if (!done || data == 32'h0) begin
        fail("no empty slots counted before a release sweep point");
      end
      @(posedge clk_cfg);
      reset_at = core_edge + 4;
      released = reset_at + CORE_RESET;
      read_at = next_cfg_edge(released + d - 1);
      fork
        begin
          at_edge(reset_at);
          core_reset(CORE_RESET);
        end
        begin
          at_edge(read_at - 4);
          axi_read(ADDR_EMPTY_SLOTS, data, response, done, accepted);
        end
      join
      wait_free("release sweep point");
      if (!done || response !== OKAY || accepted != read_at || data !== 32'h0) begin
        fail($sformatf("EMPTY_SLOTS read planned at %0d accepted at %0d, done %b response %b, value %0d", read_at,
                       accepted, done, response, data));
      end
      $display("%s: EMPTY_SLOTS read %0d edges after the core port rose: %0d", run_name, accepted - released, data);
    end

    note("cfg reset across a counter read");
    for (int d = -3; d <= 3; d++) begin
      send_frame('{0}, 2);
      wait_done("counted pairs");
      @(posedge clk_cfg);
      read_at = core_edge + 12;
      reset_at = read_at + 2 * d;
      fork
        begin
          at_edge(reset_at);
          cfg_reset(CFG_RESET);
        end
        begin
          at_edge(read_at - 4);
          axi_read(ADDR_LLR_WORDS, data, response, done, accepted);
        end
      join
      wait_free("cfg counter point");
      shift_mask = 16'h0001;
      cfg_step(2);
      if (done && (response !== OKAY || data !== 32'(words_since))) begin
        fail($sformatf("LLR_WORDS read across a cfg reset: %0d response %b, %0d expected", data, response,
                       words_since));
      end
      if (!done && reset_at > read_at + 2) begin
        fail($sformatf("read answered before the cfg reset at %0d edges was dropped", reset_at - read_at));
      end
      $display("%s: cfg port falling %0d edges from the read: %s", run_name, reset_at - read_at,
               done ? "answered" : "dropped");
      check_register(ADDR_LLR_WORDS, words_since);
    end
  endtask

  // the three synchronizers of rst_core_n, each on time or one cycle late, at the fall and at the rise
  task automatic run_orders();
    logic [2:0] fall_late;
    logic [2:0] rise_late;
    int pair_edge;

    standard_start('{0, 1, 2, 3});
    set_shift(4);
    for (int order = 0; order < 64; order++) begin
      fall_late = order[2:0];
      rise_late = order[5:3];
      llr_pct = 0;
      send_frame('{order % 4}, 12);
      core_step(200);
      llr_pct = 100;
      for (int n = 0; n < 3; n++) begin
        write_content(5, 13);
      end
      send_frame('{(order + 1) % 4}, 4);
      core_step(2);
      core_reset(CORE_RESET, fall_late, rise_late);
      wait_core_window();
      core_step(CORE_RESET);
      lenient_core = 1'b0;
      chan_queue.delete();
      wait_chan("spare beats");
      wait_done("order");
      send_frame('{(order + 2) % 4}, 4);
      wait_done("order");
    end
    note("all 64 orders");
  endtask

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 200000;
    end
    #1;
    #(period_ns * limit);
    abort($sformatf("watchdog after %0d core cycles", limit));
  end

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sym_valid = 1'b0;
    sym_data = '0;
    chan_valid = 1'b0;
    chan_data = '0;
    llr_ready = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    for (int n = 0; n < CONTENTS; n++) begin
      next_number[n] = 0;
    end
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "none";
    end
    if ($value$plusargs("core_start=%d", core_start) && core_start > 0) begin
      rst_core_n = 1'b1;
    end
    if ($value$plusargs("cfg_start=%d", cfg_start) && cfg_start > 0) begin
      rst_cfg_n = 1'b1;
    end
    #(period_ns / 4.0);
    case (run_name)
      "core_mid": run_core_mid();
      "cfg_mid": run_cfg_mid();
      "first_cycle": run_first_cycle();
      "minimum": run_minimum();
      "sweep_shift": run_sweep(1'b0);
      "sweep_counters": run_sweep(1'b1);
      "orders": run_orders();
      default: abort($sformatf("unknown run %s", run_name));
    endcase
    wait_done("end");
    core_step(20);
    if (sym_queue.size() != 0 || sent.size() != 0) begin
      fail($sformatf("%0d pairs queued and %0d without a word at the end", sym_queue.size(), sent.size()));
    end
    finish_run();
  end

endmodule
