module mdet_fourstate_tb;

  import mdet_pkg::*;

  localparam int CORE_RESET = 8;
  localparam int CFG_RESET = 4;
  localparam int SYNC_STAGES = 2;
  localparam int IDLE_CYCLES = 150;
  localparam int TAIL_CYCLES = 100;
  localparam int WATCHDOG = 4000;
  localparam int REPORT_LIMIT = 20;
  localparam int DEFINED_PAIRS = 10;
  localparam logic [3:0] UNWRITTEN_BLOCK = 4'd9;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // every input is defined from time 0, and every register of the design starts unknown
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic sym_valid = 1'b0;
  logic sym_ready;
  logic [55:0] sym_data = '0;
  logic chan_valid = 1'b0;
  logic chan_ready;
  logic [127:0] chan_data = '0;
  logic llr_valid;
  logic llr_ready = 1'b0;
  logic [127:0] llr_data;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic [32:0] scan_in = '0;
  logic [32:0] scan_out;

  mdet_top dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_data     (sym_data),
    .chan_valid   (chan_valid),
    .chan_ready   (chan_ready),
    .chan_data    (chan_data),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  // clk_cfg toggles on every rising edge of clk_core, so both rise together
  always #5 clk_core = !clk_core;

  always @(posedge clk_core) begin
    clk_cfg <= !clk_cfg;
  end

  // traffic counts
  int pairs_sent = 0;
  int words_taken = 0;
  int accesses = 0;
  int wrong_responses = 0;
  int violations = 0;

  // resets at their minimum lengths
  int core_edges = 0;
  int cfg_edges = 0;
  int core_after_release = -1;
  int cfg_after_release = -1;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    if (rst_core_n) begin
      core_after_release <= core_after_release + 1;
    end
    if (core_edges == WATCHDOG) begin
      $error("watchdog at core cycle %0d: %0d pairs sent, %0d words taken, %0d register accesses, %0d violations",
             core_edges, pairs_sent, words_taken, accesses, violations);
      $finish;
    end
  end

  always @(posedge clk_cfg) begin
    cfg_edges <= cfg_edges + 1;
    if (rst_cfg_n) begin
      cfg_after_release <= cfg_after_release + 1;
    end
  end

  initial begin
    repeat (CORE_RESET) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET) @(posedge clk_cfg);
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
  end

  // the logic is in reset from two cycles after the port falls and leaves it two cycles after the port rises
  logic core_held;
  logic core_live;
  logic cfg_held;
  logic cfg_live;

  assign core_live = core_after_release >= SYNC_STAGES - 1;
  assign core_held = core_edges >= SYNC_STAGES && !core_live;
  assign cfg_live = cfg_after_release >= SYNC_STAGES - 1;
  assign cfg_held = cfg_edges >= SYNC_STAGES && !cfg_live;

  // checks at the falling edge of clk_core, where every output is settled
  int core_checked = 0;
  int cfg_checked = 0;

  function automatic void violation(input string name, input string value, input string rule);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $error("core cycle %0d: %s is %s, %s", core_edges, name, value, rule);
    end
  endfunction

  function automatic void check_defined(input string name, input logic value);
    if ($isunknown(value)) begin
      violation(name, $sformatf("%b", value), "must be defined after reset");
    end
  endfunction

  function automatic void check_low(input string name, input logic value);
    if (value !== 1'b0) begin
      violation(name, $sformatf("%b", value), "must be 0 in reset");
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_live) begin
      core_checked++;
      check_defined("sym_ready", sym_ready);
      check_defined("chan_ready", chan_ready);
      check_defined("llr_valid", llr_valid);
      check_defined("stall", dut.u_sequencer.stall);
      for (int i = 0; i < TILES; i++) begin
        check_defined($sformatf("tile %0d mo_valid", i), dut.mo_valid[i]);
      end
    end else if (core_held) begin
      check_low("sym_ready", sym_ready);
      check_low("chan_ready", chan_ready);
      check_low("llr_valid", llr_valid);
    end

    if (cfg_live) begin
      cfg_checked++;
      check_defined("axil_awready", axil_awready);
      check_defined("axil_wready", axil_wready);
      check_defined("axil_bvalid", axil_bvalid);
      check_defined("axil_arready", axil_arready);
      check_defined("axil_rvalid", axil_rvalid);
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) begin
        violation("axil_bresp", $sformatf("%b", axil_bresp), "must be defined with axil_bvalid");
      end
      if (axil_rvalid === 1'b1 && $isunknown(axil_rresp)) begin
        violation("axil_rresp", $sformatf("%b", axil_rresp), "must be defined with axil_rvalid");
      end
    end else if (cfg_held) begin
      check_low("axil_awready", axil_awready);
      check_low("axil_wready", axil_wready);
      check_low("axil_bvalid", axil_bvalid);
      check_low("axil_arready", axil_arready);
      check_low("axil_rvalid", axil_rvalid);
    end
  end

  // llr port, ready at random
  // words of pairs whose block was written must be defined as well
  always @(negedge clk_core) begin
    llr_ready = core_live && $urandom_range(99) < 70;
    if (llr_valid === 1'b1 && llr_ready) begin
      if (words_taken < DEFINED_PAIRS && $isunknown(llr_data)) begin
        violations++;
        $error("core cycle %0d: LLR word %0d is %h", core_edges, words_taken, llr_data);
      end
      words_taken++;
    end
  end

  // stream ports
  // inputs change at a falling edge, where the ready seen is the one of the next rising edge
  task automatic send_beat(input logic [3:0] block, input logic [1:0] word, input bit high);
    chan_valid = 1'b1;
    chan_data = {block, word, high, 1'b0, 24'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
    while (chan_ready !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    chan_valid = 1'b0;
  endtask

  task automatic send_pair(input logic [3:0] block, input bit last);
    sym_valid = 1'b1;
    sym_data = {last, block, 3'($urandom_range(4)), 16'($urandom), 32'($urandom)};
    while (sym_ready !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    sym_valid = 1'b0;
    repeat ($urandom_range(3)) @(negedge clk_core);
  endtask

  // register port
  task automatic cfg_step();
    @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value,
                                input logic [3:0] strobe, input logic [1:0] response);
    bit address_open;
    bit data_open;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = value;
    axil_wstrb = strobe;
    address_open = 1'b1;
    data_open = 1'b1;
    while (address_open || data_open) begin
      if (axil_awready === 1'b1) begin
        address_open = 1'b0;
      end
      if (axil_wready === 1'b1) begin
        data_open = 1'b0;
      end
      cfg_step();
      axil_awvalid = address_open;
      axil_wvalid = data_open;
    end
    repeat ($urandom_range(3)) cfg_step();
    axil_bready = 1'b1;
    while (axil_bvalid !== 1'b1) begin
      cfg_step();
    end
    if (axil_bresp !== response) begin
      wrong_responses++;
      $error("write to %h answered %b, expected %b", address, axil_bresp, response);
    end
    cfg_step();
    axil_bready = 1'b0;
    accesses++;
  endtask

  task automatic read_register(input logic [11:0] address, input logic [1:0] response);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    while (axil_arready !== 1'b1) begin
      cfg_step();
    end
    cfg_step();
    axil_arvalid = 1'b0;
    repeat ($urandom_range(3)) cfg_step();
    axil_rready = 1'b1;
    while (axil_rvalid !== 1'b1) begin
      cfg_step();
    end
    if (axil_rresp !== response) begin
      wrong_responses++;
      $error("read of %h answered %b, expected %b", address, axil_rresp, response);
    end
    cfg_step();
    axil_rready = 1'b0;
    accesses++;
  endtask

  // idle, then light traffic on every port
  initial begin
    wait (core_live && cfg_live);
    repeat (IDLE_CYCLES) @(negedge clk_core);

    fork
      begin
        write_register(12'h004, 32'd2, 4'hF, OKAY);
        read_register(12'h000, OKAY);
        write_register(12'h100, 32'hFFFF_FFFF, 4'hF, SLVERR);
        read_register(12'h100, SLVERR);
        write_register(12'h008, 32'h1234_5678, 4'h5, OKAY);
        read_register(12'h010, OKAY);
      end
      begin
        for (int block = 0; block < 2; block++) begin
          for (int word = 0; word < 4; word++) begin
            send_beat(4'(block), 2'(word), 1'b0);
            send_beat(4'(block), 2'(word), 1'b1);
          end
        end
        repeat (4) @(negedge clk_core);
        for (int n = 0; n < DEFINED_PAIRS; n++) begin
          send_pair(n < 6 ? 4'd0 : 4'd1, n == 5 || n == DEFINED_PAIRS - 1);
          pairs_sent++;
        end
        for (int n = 0; n < 3; n++) begin
          send_pair(UNWRITTEN_BLOCK, n == 2);
          pairs_sent++;
        end
      end
    join

    while (words_taken < pairs_sent) begin
      @(negedge clk_core);
    end
    repeat (TAIL_CYCLES) @(negedge clk_core);

    $display("four-state: %0d core and %0d cfg samples after reset, %0d pairs, %0d words, %0d register accesses, %0d violations",
             core_checked, cfg_checked, pairs_sent, words_taken, accesses, violations);
    if (violations != 0 || wrong_responses != 0) begin
      $error("FOURSTATE FAIL: %0d unknown or unexpected control values, %0d wrong responses", violations, wrong_responses);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
