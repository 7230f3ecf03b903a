module mdet_sym_reset_property #(
  parameter int RESET_MIN = 8
) (
  input logic clk,
  input logic rst_port_n,
  input logic rst_n,
  input logic sym_valid,
  input logic sym_ready
);

  // first reset and every later one at least the minimum length
  logic [7:0] cycle = 8'd0;
  logic [7:0] low_cycles = 8'd0;

  always_ff @(posedge clk) begin
    if (cycle != 8'hFF) begin
      cycle <= cycle + 8'd1;
    end
    low_cycles <= rst_port_n ? 8'd0 : (low_cycles == 8'hFF ? low_cycles : low_cycles + 8'd1);
  end

  always_comb begin
    if (32'(cycle) < RESET_MIN) begin
      assume (!rst_port_n);
    end
    if (low_cycles != 8'd0 && 32'(low_cycles) < RESET_MIN) begin
      assume (!rst_port_n);
    end
  end

  // no transfer while the symbol buffer is in reset
  // The check starts in cycle 3, when the synchronizers hold only samples of the port and no state from the start.
  always_comb begin
    if (cycle >= 8'd3 && !rst_n) begin
      assert (!(sym_valid && sym_ready));
    end
  end

  // transfers around a reset, which the assumptions must allow
  logic rst_n_last = 1'b1;
  logic [1:0] transfer_last = 2'b00;

  always_ff @(posedge clk) begin
    rst_n_last <= rst_n;
    transfer_last <= {transfer_last[0], sym_valid && sym_ready};
  end

  always_comb begin
    cover (cycle >= 8'd12 && !rst_n && rst_n_last && transfer_last[1]);
    cover (cycle >= 8'd12 && rst_n && !rst_n_last && sym_valid);
  end

endmodule

bind mdet_top mdet_sym_reset_property #(.RESET_MIN(`SYM_RESET_MIN)) u_sym_reset_property (
  .clk        (clk_core),
  .rst_port_n (rst_core_n),
  .rst_n      (core_rst_n),
  .sym_valid  (sym_valid),
  .sym_ready  (sym_ready)
);
