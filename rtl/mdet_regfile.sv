module mdet_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic [3:0]  cfg_shift,
  input  logic [31:0] cnt_llr_words,
  input  logic [31:0] cnt_empty_slots,
  input  logic [31:0] cnt_stall_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_4554;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // register map, word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_SCRATCH = 10'h002;
  localparam logic [9:0] ADDR_LLR_WORDS = 10'h004;
  localparam logic [9:0] ADDR_EMPTY_SLOTS = 10'h005;
  localparam logic [9:0] ADDR_STALL_CYCLES = 10'h006;

  logic [3:0]  config_shift;
  logic [31:0] scratch;

  // write channels
  // the register is written at the edge that completes address and data
  logic        aw_open;
  logic        w_open;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        b_pending;
  logic [1:0]  b_response;
  logic        aw_accept;
  logic        w_accept;
  logic        write_fire;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_mapped;
  logic        aw_held_next;
  logic        w_held_next;
  logic        b_pending_next;

  assign axil_awready = aw_open & rst_n;
  assign axil_wready = w_open & rst_n;
  assign axil_bvalid = b_pending & rst_n;
  assign axil_bresp = b_response;

  assign aw_accept = axil_awvalid & axil_awready;
  assign w_accept = axil_wvalid & axil_wready;
  assign write_fire = (aw_held | aw_accept) & (w_held | w_accept);

  assign write_address = aw_held ? held_address : axil_awaddr[11:2];
  assign write_data = w_held ? held_data : axil_wdata;
  assign write_strobe = w_held ? held_strobe : axil_wstrb;

  always_comb begin
    case (write_address)
      ADDR_ID, ADDR_CONFIG, ADDR_SCRATCH, ADDR_LLR_WORDS, ADDR_EMPTY_SLOTS, ADDR_STALL_CYCLES:
        write_mapped = 1'b1;
      default:
        write_mapped = 1'b0;
    endcase
  end

  assign aw_held_next = (aw_held | aw_accept) & ~write_fire;
  assign w_held_next = (w_held | w_accept) & ~write_fire;
  assign b_pending_next = write_fire | (b_pending & ~axil_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_pending <= 1'b0;
      aw_open <= 1'b1;
      w_open <= 1'b1;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      b_pending <= b_pending_next;
      aw_open <= ~aw_held_next & ~b_pending_next;
      w_open <= ~w_held_next & ~b_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept)
      held_address <= axil_awaddr[11:2];
    if (w_accept) begin
      held_data <= axil_wdata;
      held_strobe <= axil_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      b_response <= OKAY;
    else if (write_fire)
      b_response <= write_mapped ? OKAY : SLVERR;
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_shift <= 4'd0;
      scratch <= 32'd0;
    end else if (write_fire) begin
      if (write_address == ADDR_CONFIG && write_strobe[0])
        config_shift <= write_data[3:0];
      if (write_address == ADDR_SCRATCH) begin
        for (int i = 0; i < 4; i++) begin
          if (write_strobe[i])
            scratch[8*i +: 8] <= write_data[8*i +: 8];
        end
      end
    end
  end

  assign cfg_shift = config_shift;

  // read channel
  // data is taken at the edge that accepts the address, before a write at that edge
  logic        ar_open;
  logic        r_pending;
  logic [31:0] r_data;
  logic [1:0]  r_response;
  logic        ar_accept;
  logic        r_pending_next;
  logic [31:0] read_value;
  logic        read_mapped;

  assign axil_arready = ar_open & rst_n;
  assign axil_rvalid = r_pending & rst_n;
  assign axil_rdata = r_data;
  assign axil_rresp = r_response;

  assign ar_accept = axil_arvalid & axil_arready;
  assign r_pending_next = ar_accept | (r_pending & ~axil_rready);

  always_comb begin
    read_mapped = 1'b1;
    case (axil_araddr[11:2])
      ADDR_ID:
        read_value = ID_VALUE;
      ADDR_CONFIG:
        read_value = {28'd0, config_shift};
      ADDR_SCRATCH:
        read_value = scratch;
      ADDR_LLR_WORDS:
        read_value = cnt_llr_words;
      ADDR_EMPTY_SLOTS:
        read_value = cnt_empty_slots;
      ADDR_STALL_CYCLES:
        read_value = cnt_stall_cycles;
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_pending <= 1'b0;
      ar_open <= 1'b1;
    end else begin
      r_pending <= r_pending_next;
      ar_open <= ~r_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accept)
      r_data <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      r_response <= OKAY;
    else if (ar_accept)
      r_response <= read_mapped ? OKAY : SLVERR;
  end

endmodule
