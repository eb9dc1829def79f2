module mem_1rw_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        functional;
  logic        testing;
  logic        op_enable;
  logic        op_write;
  logic [7:0]  op_addr;
  logic        op_data;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  bist_collar #(
    .WORDS(256),
    .WIDTH(64),
    .ADDR_BITS(8)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .op_enable(op_enable),
    .op_write(op_write),
    .op_addr(op_addr),
    .op_data(op_data),
    .rdata(rdata),
    .bist_fail(bist_fail)
  );

  // static selects, enables held low in test mode
  assign functional = ~bist_mode & ~test_mode;
  assign testing = bist_mode & ~test_mode;

  // one and-or level on every macro input
  assign macro_ce = (ce & functional) | (op_enable & testing);
  assign macro_we = (we & functional) | (op_write & testing);
  assign macro_addr = (addr & {8{~bist_mode}}) | (op_addr & {8{bist_mode}});
  assign macro_wdata = (wdata & {64{~bist_mode}}) | ({64{op_data & bist_mode}});

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
