module mdet_llr_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  input  logic         valid_en,
  output logic         stall_full,
  output logic         stall_full_next,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [127:0] llr_data,
  output logic [31:0]  cnt_llr_words
);

  localparam int BANK_WORDS = 256;
  localparam int QUEUE_DEPTH = 3;

  // bank state
  logic       fill_bank;
  logic [8:0] fill_count;
  logic [8:0] drain_left;
  logic [7:0] drain_address;
  logic       swap;
  logic       read_en;
  logic       read_pending;
  logic [1:0] queue_count;

  assign swap = (drain_left == 9'd0) && (fill_count != 9'd0);

  // reads wait for room in the queue, which keeps llr_ready out of the memory inputs
  assign read_en = (drain_left != 9'd0) && (3'(queue_count) + 3'(read_pending) < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      fill_count <= 9'd0;
      drain_left <= 9'd0;
      drain_address <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en;
      if (swap) begin
        fill_bank <= ~fill_bank;
        fill_count <= 9'd0;
        drain_left <= fill_count + 9'(wr_en);
        drain_address <= 8'd0;
      end else begin
        fill_count <= fill_count + 9'(wr_en);
        drain_left <= drain_left - 9'(read_en);
        drain_address <= drain_address + 8'(read_en);
      end
    end
  end

  // the stall follows af a cycle later, so af rises while one word is still free
  logic af;

  assign af = !swap && (fill_count + 9'(wr_en) >= 9'(BANK_WORDS - 1));
  assign stall_full_next = af;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_full <= 1'b0;
    end else begin
      stall_full <= af;
    end
  end

  always @(posedge clk) begin
    if (rst_n)
      assert (!(wr_en && fill_count == 9'(BANK_WORDS)));
  end

  // memories
  logic         ram_ce [2];
  logic         ram_we [2];
  logic [7:0]   ram_address [2];
  logic [127:0] ram_rdata [2];
  logic [127:0] read_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_we[b] = fill_bank == b[0];
      ram_ce[b] = (fill_bank == b[0]) ? wr_en : read_en;
      ram_address[b] = (fill_bank == b[0]) ? fill_count[7:0] : drain_address;
    end
  end

  mdet_sram_llr u_llr_ram0 (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_address[0]),
    .wdata(wr_data),
    .rdata(ram_rdata[0])
  );

  mdet_sram_llr u_llr_ram1 (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_address[1]),
    .wdata(wr_data),
    .rdata(ram_rdata[1])
  );

  // the banks never swap while read data is pending
  assign read_data = fill_bank ? ram_rdata[0] : ram_rdata[1];

  // output queue
  // entry 0 drives the port, and llr_ready only chooses between loads prepared from registers
  logic         head_valid;
  logic         pop;
  logic [1:0]   queue_next;
  logic         entry_shift [QUEUE_DEPTH];
  logic         entry_load_pop [QUEUE_DEPTH];
  logic         entry_load_hold [QUEUE_DEPTH];
  logic         entry_clk [QUEUE_DEPTH];
  logic [127:0] entry [QUEUE_DEPTH];

  assign llr_valid = head_valid & valid_en;
  assign pop = llr_valid & llr_ready;

  always_comb begin
    if (pop)
      queue_next = queue_count - 2'd1 + 2'(read_pending);
    else
      queue_next = queue_count + 2'(read_pending);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      queue_count <= queue_next;
      head_valid <= queue_next != 2'd0;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    assign entry_shift[i] = 32'(i + 1) < 32'(queue_count);
    assign entry_load_pop[i] = entry_shift[i] | (read_pending && 32'(i + 1) == 32'(queue_count));
    assign entry_load_hold[i] = read_pending && 32'(i) == 32'(queue_count);

    mdet_clock_gate u_entry_gate (
      .clk(clk),
      .en(pop ? entry_load_pop[i] : entry_load_hold[i]),
      .test_en(scan_en),
      .gclk(entry_clk[i])
    );

    logic [127:0] value;

    if (i + 1 < QUEUE_DEPTH) begin : g_shift
      always_ff @(posedge entry_clk[i]) begin
        value <= (pop && entry_shift[i]) ? entry[i + 1] : read_data;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        value <= read_data;
      end
    end

    assign entry[i] = value;
  end

  assign llr_data = entry[0];

  // word counter
  logic        count_clk;
  logic [31:0] word_count;

  mdet_clock_gate u_count_gate (
    .clk(clk),
    .en(wr_en | ~rst_n),
    .test_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      word_count <= 32'd0;
    else
      word_count <= word_count + 32'd1;
  end

  assign cnt_llr_words = word_count & {32{rst_n}};

endmodule
