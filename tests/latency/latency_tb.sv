module mdet_latency_tb;

  import mdet_pkg::*;

  localparam int MAX_BEATS = 256;
  localparam int MAX_PAIRS = 1024;
  localparam int WATCHDOG = 100000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;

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
  logic llr_ready = 1'b1;
  logic [127:0] llr_data;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b1;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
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
    .scan_en      (1'b0),
    .scan_in      (33'd0),
    .scan_out     (scan_out)
  );

  // clocks
  // clk_cfg toggles on every rising edge of clk_core, so both rise together
  always #5 clk_core = !clk_core;

  always @(posedge clk_core) begin
    clk_cfg <= !clk_cfg;
  end

  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG) begin
      $display("FAIL watchdog: %0d cycles, %0d pairs read, %0d words written", cycle, reads, writes);
      $fatal(1);
    end
  end

  // stimulus
  logic [127:0] beats [MAX_BEATS + 1];
  logic [55:0] pairs [MAX_PAIRS + 1];
  logic [127:0] expected [MAX_PAIRS + 1];
  logic [3:0] shift [1];
  int beat_count;
  int pair_count;
  int bound = 44;
  string stimulus;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      $display("FAIL no +stimulus=DIR given");
      $fatal(1);
    end
    void'($value$plusargs("bound=%d", bound));
    $readmemh({stimulus, "/chan.hex"}, beats);
    $readmemh({stimulus, "/sym.hex"}, pairs);
    $readmemh({stimulus, "/llr.hex"}, expected);
    $readmemh({stimulus, "/shift.hex"}, shift);
    beat_count = int'(beats[0]);
    pair_count = int'(pairs[0]);
    if (pair_count == 0 || pair_count > MAX_PAIRS || beat_count > MAX_BEATS || int'(expected[0]) != pair_count) begin
      $display("FAIL stimulus in %s is empty or malformed", stimulus);
      $fatal(1);
    end
  end

  // measurement
  // strobes are sampled at the falling edge, where they hold the value of the cycle just begun
  logic read_strobe;
  logic write_strobe;
  logic [127:0] write_word;
  logic stall;

  assign read_strobe = (dut.u_sym_buffer.u_sym_ram0.ce && !dut.u_sym_buffer.u_sym_ram0.we)
                    || (dut.u_sym_buffer.u_sym_ram1.ce && !dut.u_sym_buffer.u_sym_ram1.we);
  assign write_strobe = (dut.u_llr_buffer.u_llr_ram0.ce && dut.u_llr_buffer.u_llr_ram0.we)
                     || (dut.u_llr_buffer.u_llr_ram1.ce && dut.u_llr_buffer.u_llr_ram1.we);
  assign write_word = dut.u_llr_buffer.wr_data;
  assign stall = dut.u_sequencer.stall;

  int read_cycle [$];
  int read_stalls [$];
  int stall_cycles = 0;
  int reads = 0;
  int writes = 0;
  int measured = 0;
  int stalled = 0;
  int over = 0;
  int mismatches = 0;
  int latency_min = 0;
  int latency_max = 0;

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      if (stall) begin
        stall_cycles++;
      end
      if (read_strobe) begin
        read_cycle.push_back(cycle);
        read_stalls.push_back(stall_cycles);
        reads++;
      end
      if (write_strobe) begin
        if (read_cycle.size() == 0) begin
          $display("FAIL cycle %0d: LLR word written with no pair read before it", cycle);
          mismatches++;
        end else begin
          int latency;
          bit held;
          latency = cycle - read_cycle.pop_front();
          held = read_stalls.pop_front() != stall_cycles;
          if (writes < pair_count && write_word !== expected[writes + 1]) begin
            $display("FAIL pair %0d: LLR word %h, model %h", writes, write_word, expected[writes + 1]);
            mismatches++;
          end
          if (held) begin
            stalled++;
            $display("pair %0d: latency %0d cycles with stall, not measured", writes, latency);
          end else begin
            if (measured == 0 || latency < latency_min) begin
              latency_min = latency;
            end
            if (latency > latency_max) begin
              latency_max = latency;
            end
            measured++;
            if (latency > bound) begin
              over++;
              $display("FAIL pair %0d: latency %0d cycles, bound %0d", writes, latency, bound);
            end else begin
              $display("pair %0d: latency %0d cycles", writes, latency);
            end
          end
        end
        writes++;
      end
    end
  end

  // ports
  task automatic send_beat(input logic [127:0] value);
    chan_valid = 1'b1;
    chan_data = value;
    while (!chan_ready) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    chan_valid = 1'b0;
  endtask

  task automatic send_pair(input logic [55:0] value);
    sym_valid = 1'b1;
    sym_data = value;
    while (!sym_ready) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    sym_valid = 1'b0;
  endtask

  // inputs change at a falling edge of clk_core inside the clk_cfg cycle
  task automatic cfg_step();
    @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    bit address_open;
    bit data_open;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = value;
    axil_wstrb = 4'hF;
    address_open = 1'b1;
    data_open = 1'b1;
    while (address_open || data_open) begin
      if (axil_awready) begin
        address_open = 1'b0;
      end
      if (axil_wready) begin
        data_open = 1'b0;
      end
      cfg_step();
      axil_awvalid = address_open;
      axil_wvalid = data_open;
    end
    while (!axil_bvalid) begin
      cfg_step();
    end
    if (axil_bresp != 2'b00) begin
      $display("FAIL register write to %h answered %b", address, axil_bresp);
      $fatal(1);
    end
    cfg_step();
  endtask

  // sequence
  initial begin
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(negedge clk_core);

    cfg_step();
    write_register(ADDR_CONFIG, 32'(shift[0]));

    @(negedge clk_core);
    for (int n = 1; n <= beat_count; n++) begin
      send_beat(beats[n]);
    end
    repeat (4) @(negedge clk_core);

    for (int n = 1; n <= pair_count; n++) begin
      send_pair(pairs[n]);
    end

    while (writes < pair_count) begin
      @(negedge clk_core);
    end
    repeat (64) @(negedge clk_core);

    $display("latency LANES=%0d SLOT=%0d: %0d pairs read, %0d words written, %0d measured, min %0d, max %0d cycles, bound %0d",
             LANES, SLOT, reads, writes, measured, latency_min, latency_max, bound);
    if (stalled != 0) begin
      $display("%0d pairs saw a stall and were not measured", stalled);
    end
    if (writes != pair_count || reads != pair_count) begin
      $display("FAIL %0d of %0d pairs read and %0d written by cycle %0d", reads, pair_count, writes, cycle);
      $fatal(1);
    end
    if (measured == 0) begin
      $display("FAIL no pair was measured without stall");
      $fatal(1);
    end
    if (over != 0 || mismatches != 0) begin
      $display("FAIL %0d pairs over the bound, %0d words differ from the model", over, mismatches);
      $fatal(1);
    end
    $display("PASS latency LANES=%0d: max %0d cycles, bound %0d", LANES, latency_max, bound);
    $finish;
  end

endmodule
