module bist_collar #(
  parameter int WORDS = 64,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_mode,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic                 op_enable,
  output logic                 op_write,
  output logic [ADDR_BITS-1:0] op_addr,
  output logic                 op_data,
  input  logic [WIDTH-1:0]     rdata,
  output logic                 bist_fail
);

  logic in_range;
  logic clear;
  logic check;
  logic expected;
  logic mismatch;

  // an operation beyond the macro's depth is dropped here
  assign in_range = {24'd0, bist_addr} < WORDS;

  // fabric register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_enable <= 1'b0;
      op_write <= 1'b0;
      clear <= 1'b0;
    end else begin
      op_enable <= bist_mode & bist_valid & in_range;
      op_write <= bist_mode & bist_valid & bist_write & in_range;
      clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    op_addr <= bist_addr[ADDR_BITS-1:0];
    op_data <= bist_data;
  end

  // read compare, one cycle after the macro samples
  always_ff @(posedge clk) begin
    if (!rst_n)
      check <= 1'b0;
    else
      check <= op_enable & ~op_write;
  end

  always_ff @(posedge clk) begin
    expected <= op_data;
  end

  assign mismatch = expected ? ~&rdata : |rdata;

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      bist_fail <= 1'b0;
    else if (check && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
