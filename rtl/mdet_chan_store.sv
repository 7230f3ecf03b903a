module mdet_chan_store
  import mdet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready_en,
  input  logic                   span_en,
  input  logic                   scan_en,
  input  logic                   chan_valid,
  output logic                   chan_ready,
  input  logic [127:0]           chan_data,
  input  logic                   fifo_valid,
  input  logic [3:0]             fifo_block,
  input  logic                   read_en,
  input  logic                   read_set,
  input  logic                   swap,
  output logic                   current_set,
  output logic                   next_loaded,
  output logic [1:0][196:0]      set_word,
  output logic                   tw_valid,
  output logic                   tw_set,
  output logic [3:0]             tw_index,
  output logic [WEIGHT_W-1:0]    tw_ant1,
  output logic [WEIGHT_W-1:0]    tw_ant2
);

  // ages count span cycles since the slot start of the last pair that used a set
  // that pair reads the set up to slot cycle 13 and the table up to 14 + SLOT
  // a copy takes effect one edge after its cycle, and the first table write goes out in the cycle
  // after the wait and takes effect three edges later, which gives the thresholds 13 and 11 + SLOT
  localparam int AGE_W = 5;
  localparam logic [AGE_W-1:0] AGE_MAX = '1;
  localparam logic [AGE_W-1:0] SET_FREE = AGE_W'(13);
  localparam logic [AGE_W-1:0] TABLE_FREE = AGE_W'(11 + SLOT);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT_SET,
    WAIT_TABLE,
    TABLE,
    LOADED
  } load_state_t;

  logic span_clk;

  mdet_clock_gate u_span_gate (
    .clk     (clk),
    .en      (span_en),
    .test_en (scan_en),
    .gclk    (span_clk)
  );

  // beat register
  logic ready_q;
  logic beat_valid;
  logic [127:0] beat;
  logic [119:0] low_half;
  logic beat_write;

  assign chan_ready = ready_q && ready_en;
  assign beat_write = beat_valid && beat[121];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= chan_valid && chan_ready;
    end
  end

  // the beat loads whenever the port is ready, so the port's valid drives no enable
  always_ff @(posedge clk) begin
    if (chan_ready) begin
      beat <= chan_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_half <= '0;
    end else if (beat_valid && !beat[121]) begin
      low_half <= beat[119:0];
    end
  end

  // load sequence
  load_state_t state;
  load_state_t state_next;
  logic [1:0] read_word;
  logic read_issue;
  logic [AGE_W-1:0] age [2];
  logic [AGE_W-1:0] next_age;
  logic next_set;
  logic set_copy;
  logic [1:0] set_free;

  assign next_set = !current_set;
  assign next_age = age[next_set];
  assign read_issue = span_en && state == READ && !beat_write;
  assign next_loaded = state == LOADED;
  assign set_copy = state == WAIT_SET && set_free[next_set];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (fifo_valid) begin
          state_next = READ;
        end
      end
      READ: begin
        if (!beat_write && read_word == 2'd2) begin
          state_next = WAIT_SET;
        end
      end
      WAIT_SET: begin
        if (set_copy) begin
          state_next = WAIT_TABLE;
        end
      end
      WAIT_TABLE: begin
        if (next_age >= TABLE_FREE) begin
          state_next = TABLE;
        end
      end
      TABLE: begin
        if (tw_index == 4'd15) begin
          state_next = LOADED;
        end
      end
      LOADED: begin
        if (swap) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge span_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_word <= '0;
      tw_index <= '0;
      current_set <= 1'b0;
    end else begin
      state <= state_next;
      if (state == READ && !beat_write) begin
        read_word <= read_word == 2'd2 ? 2'd0 : read_word + 1'b1;
      end
      if (state == TABLE) begin
        tw_index <= tw_index + 1'b1;
      end
      if (swap) begin
        current_set <= next_set;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(swap && state != LOADED));
    end
  end

  // set ages
  // the compare with SET_FREE is registered from the next age, so that the wide copy enable starts from registers
  always_ff @(posedge span_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        age[s] <= AGE_MAX;
        set_free[s] <= 1'b1;
      end else if (read_en && read_set == 1'(s)) begin
        age[s] <= AGE_W'(1);
        set_free[s] <= AGE_W'(1) >= SET_FREE;
      end else if (age[s] != AGE_MAX) begin
        age[s] <= age[s] + 1'b1;
        set_free[s] <= age[s] + 1'b1 >= SET_FREE;
      end
    end
  end

  // a load holds the port from its start to its last read, stalls included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (span_en) begin
      ready_q <= state_next != READ;
    end else begin
      ready_q <= state != READ;
    end
  end

  // channel sram
  logic [255:0] ram_rdata;

  mdet_sram_chan u_chan_ram (
    .clk   (clk),
    .ce    (beat_write || read_issue),
    .we    (beat_write),
    .addr  (beat_write ? beat[127:122] : {fifo_block, read_word}),
    .wdata ({16'd0, beat[119:0], low_half}),
    .rdata (ram_rdata)
  );

  // staging
  // words are captured one cycle after their read whatever the span does
  logic read_valid;
  logic [1:0] read_word_q;
  logic [196:0] stage_word0;
  logic [191:0] stage_word1;
  logic [191:0] stage_word2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= read_word;
    if (read_valid && read_word_q == 2'd0) begin
      stage_word0 <= ram_rdata[196:0];
    end
    if (read_valid && read_word_q == 2'd1) begin
      stage_word1 <= ram_rdata[191:0];
    end
    if (read_valid && read_word_q == 2'd2) begin
      stage_word2 <= ram_rdata[191:0];
    end
  end

  // front-end sets
  always_ff @(posedge span_clk) begin
    if (!rst_n) begin
      set_word <= '0;
    end else if (set_copy) begin
      set_word[next_set] <= stage_word0;
    end
  end

  // table writes
  assign tw_valid = state == TABLE;
  assign tw_set = next_set;
  assign tw_ant1 = stage_word1[WEIGHT_W * tw_index +: WEIGHT_W];
  assign tw_ant2 = stage_word2[WEIGHT_W * tw_index +: WEIGHT_W];

endmodule
