module mdet_sym_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_en,
  input  logic        span_en,
  input  logic        scan_en,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [55:0] sym_data,
  input  logic        read_en,
  input  logic        word_load,
  input  logic        fifo_pop,
  output logic        pair_avail,
  output logic        fifo_valid,
  output logic [3:0]  fifo_block,
  output logic [9:0]  fifo_seq,
  output logic [55:0] pair_word
);

  localparam int BANK_WORDS = 256;
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_LIMIT = 7;

  logic ready_q;
  logic transfer;
  logic [3:0] block;

  assign sym_ready = ready_q && ready_en;
  assign transfer = sym_valid && sym_ready;
  assign block = sym_data[54:51];

  // look-ahead fifo of block changes
  logic first_pair;
  logic [3:0] last_block;
  logic [9:0] write_seq;
  logic push;
  logic [13:0] fifo_entry [FIFO_DEPTH];
  logic [2:0] fifo_write;
  logic [2:0] fifo_read;
  logic [3:0] fifo_count;

  assign push = transfer && (first_pair || block != last_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pair <= 1'b1;
      last_block <= '0;
      write_seq <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (transfer) begin
        first_pair <= 1'b0;
        last_block <= block;
        write_seq <= write_seq + 1'b1;
      end
      if (push) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_entry[fifo_write] <= {block, write_seq};
    end
  end

  assign fifo_valid = fifo_count != '0;
  assign fifo_block = fifo_entry[fifo_read][13:10];
  assign fifo_seq = fifo_entry[fifo_read][9:0];

  // bank state
  // the fill count includes the pair in the input register, which reaches the bank a cycle after its transfer
  logic fill_sel;
  logic [8:0] fill_count;
  logic [8:0] drain_count;
  logic [8:0] drain_next;
  logic drain_empty;
  logic bank_swap;

  assign drain_empty = drain_next == drain_count;
  assign bank_swap = drain_empty && fill_count != '0;
  assign pair_avail = !drain_empty || fill_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_sel <= 1'b0;
      fill_count <= '0;
      drain_count <= '0;
      drain_next <= '0;
    end else if (bank_swap) begin
      fill_sel <= !fill_sel;
      fill_count <= 9'(transfer);
      drain_count <= fill_count;
      drain_next <= '0;
    end else begin
      fill_count <= fill_count + 9'(transfer);
      if (read_en) begin
        drain_next <= drain_next + 1'b1;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_en && drain_empty));
      assert (!(transfer && !bank_swap && fill_count == 9'(BANK_WORDS)));
      assert (!(push && !fifo_pop && fifo_count == 4'(FIFO_DEPTH)));
      assert (!(fifo_pop && fifo_count == '0));
    end
  end

  // input register
  logic in_valid;
  logic [7:0] in_addr;
  logic [55:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      in_addr <= bank_swap ? 8'd0 : fill_count[7:0];
      in_data <= sym_data;
    end
  end

  // ready
  // ready is registered from the next state, with the port's valid choosing between two terms
  logic drain_left;
  logic fill_full;
  logic fill_full_on_transfer;
  logic [3:0] fifo_base;
  logic fifo_full;

  assign drain_left = bank_swap || (read_en ? drain_next + 1'b1 != drain_count : !drain_empty);
  assign fill_full = !bank_swap && fill_count == 9'(BANK_WORDS);
  assign fill_full_on_transfer = !bank_swap && fill_count == 9'(BANK_WORDS - 1);
  assign fifo_base = fifo_count - 4'(fifo_pop);
  assign fifo_full = fifo_base >= 4'(FIFO_LIMIT) || (fifo_base == 4'(FIFO_LIMIT - 1) && push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(drain_left && (fill_full || (fill_full_on_transfer && transfer))) && !fifo_full;
    end
  end

  // banks
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [1:0][7:0] ram_addr;
  logic [1:0][63:0] ram_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic filling;

    assign filling = fill_sel == 1'(b);
    assign ram_ce[b] = filling ? in_valid : read_en;
    assign ram_we[b] = filling;
    assign ram_addr[b] = filling ? in_addr : drain_next[7:0];
  end

  mdet_sram_sym u_sym_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata ({8'd0, in_data}),
    .rdata (ram_rdata[0])
  );

  mdet_sram_sym u_sym_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata ({8'd0, in_data}),
    .rdata (ram_rdata[1])
  );

  // read data
  // a stall can delay the pipeline load past the cycle of the read data, which the holding register keeps
  logic read_valid;
  logic read_bank;
  logic [55:0] read_word;
  logic [55:0] hold_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_bank <= !fill_sel;
    end
    if (read_valid) begin
      hold_word <= read_word;
    end
  end

  assign read_word = ram_rdata[read_bank][55:0];

  // pair word register
  logic span_clk;

  mdet_clock_gate u_span_gate (
    .clk     (clk),
    .en      (span_en),
    .test_en (scan_en),
    .gclk    (span_clk)
  );

  always_ff @(posedge span_clk) begin
    if (!rst_n) begin
      pair_word <= '0;
    end else if (word_load) begin
      pair_word <= read_valid ? read_word : hold_word;
    end
  end

endmodule
