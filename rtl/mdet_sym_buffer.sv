module mdet_sym_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_en,
  input  logic             span_en,
  input  logic             scan_en,
  input  logic             sym_valid,
  output logic             sym_ready,
  input  logic [55:0]      sym_data,
  input  logic             read_en,
  input  logic             word_load,
  input  logic             fifo_pop,
  output logic             pair_avail,
  output logic             fifo_valid,
  output logic [3:0]       fifo_block,
  output logic [9:0]       fifo_seq,
  output logic [55:0]      pair_word,
  output logic [3:0][47:0] pair_samples
);

  localparam int BANK_WORDS = 256;
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_LIMIT = 7;

  logic ready_q;
  logic transfer;

  assign sym_ready = ready_q && ready_en;
  assign transfer = sym_valid && sym_ready;

  // port register
  // a pair is registered before any decision on it, with the result of its block compare
  // the data register loads whenever the port is ready, so the port's valid drives no enable
  logic port_valid;
  logic port_push;
  logic [55:0] port_data;
  logic change_offered;
  logic [3:0] block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_push <= 1'b0;
    end else begin
      port_valid <= transfer;
      port_push <= transfer && change_offered;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_ready) begin
      port_data <= sym_data;
    end
  end

  assign block = port_data[54:51];

  // look-ahead fifo of block changes
  logic first_pair;
  logic [3:0] last_block;
  logic [9:0] write_seq;
  logic push;
  logic [13:0] fifo_entry [FIFO_DEPTH];
  logic [2:0] fifo_write;
  logic [2:0] fifo_read;
  logic [3:0] fifo_count;

  assign push = port_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pair <= 1'b1;
      last_block <= '0;
      write_seq <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (port_valid) begin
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

  // head entry
  // the head is kept in a register of its own, so that its readers start from a register and not from the read
  // mux, and the pop only chooses between the entries at the read pointer and after it
  logic [2:0] read_after;
  logic [13:0] head_stay;
  logic [13:0] head_move;
  logic [13:0] fifo_head;

  assign read_after = fifo_read + 1'b1;
  assign head_stay = push && fifo_write == fifo_read ? {block, write_seq} : fifo_entry[fifo_read];
  assign head_move = push && fifo_write == read_after ? {block, write_seq} : fifo_entry[read_after];

  always_ff @(posedge clk) begin
    fifo_head <= fifo_pop ? head_move : head_stay;
  end

  assign fifo_block = fifo_head[13:10];
  assign fifo_seq = fifo_head[9:0];

  // bank state
  // the fill count includes the pair in the input register, which reaches the bank a cycle after the port register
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
      fill_count <= 9'(port_valid);
      drain_count <= fill_count;
      drain_next <= '0;
    end else begin
      fill_count <= fill_count + 9'(port_valid);
      if (read_en) begin
        drain_next <= drain_next + 1'b1;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_en && drain_empty));
      assert (!(port_valid && !bank_swap && fill_count == 9'(BANK_WORDS)));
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
      in_valid <= port_valid;
    end
  end

  // the address and data load in every cycle and are written only after a valid one
  always_ff @(posedge clk) begin
    in_addr <= bank_swap ? 8'd0 : fill_count[7:0];
    in_data <= port_data;
  end

  // ready
  // ready is registered from the next state, which counts the pair in the port register and the pair being
  // transferred, so the port's valid and the block compare of its data only choose between terms
  logic drain_left;
  logic [8:0] fill_waiting;
  logic fill_full;
  logic fill_full_on_transfer;
  logic [3:0] fifo_base;
  logic next_first;
  logic [3:0] next_last_block;
  logic ready_kept;
  logic ready_lost;

  assign drain_left = bank_swap || (read_en ? drain_next + 1'b1 != drain_count : !drain_empty);
  assign fill_waiting = fill_count + 9'(port_valid);
  assign fill_full = !bank_swap && fill_waiting >= 9'(BANK_WORDS);
  assign fill_full_on_transfer = !bank_swap && fill_waiting == 9'(BANK_WORDS - 1);
  assign fifo_base = fifo_count + 4'(push) - 4'(fifo_pop);
  assign next_first = first_pair && !port_valid;
  assign next_last_block = port_valid ? block : last_block;
  assign change_offered = next_first || sym_data[54:51] != next_last_block;
  assign ready_kept = !(drain_left && fill_full) && fifo_base < 4'(FIFO_LIMIT);
  assign ready_lost = (drain_left && fill_full_on_transfer) || (fifo_base == 4'(FIFO_LIMIT - 1) && change_offered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_kept && !(transfer && ready_lost);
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

  // the pair word and each sample copy have their own copy of the read strobe to select with
  logic [4:0] read_valid_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_valid_copy <= '0;
    end else begin
      read_valid <= read_en;
      read_valid_copy <= {5{read_en}};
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

  // the samples are registered four times over, one copy for the multipliers of each zero-forcing sum, to keep their fanout low
  always_ff @(posedge span_clk) begin
    if (!rst_n) begin
      pair_word <= '0;
      pair_samples <= '0;
    end else if (word_load) begin
      pair_word <= read_valid_copy[4] ? read_word : hold_word;
      for (int c = 0; c < 4; c++) begin
        pair_samples[c] <= read_valid_copy[c] ? read_word[47:0] : hold_word[47:0];
      end
    end
  end

endmodule
