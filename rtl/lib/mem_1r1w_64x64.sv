module mem_1r1w_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_mode,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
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
  logic        op_read;
  logic [5:0]  op_addr;
  logic        op_data;
  logic        macro_re;
  logic        macro_we;
  logic [5:0]  macro_raddr;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  bist_collar #(
    .WORDS(64),
    .WIDTH(64),
    .ADDR_BITS(6)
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

  assign op_read = op_enable & ~op_write;

  // static selects, enables held low in test mode
  assign functional = ~bist_mode & ~test_mode;
  assign testing = bist_mode & ~test_mode;

  // one and-or level on every macro input
  assign macro_re = (re & functional) | (op_read & testing);
  assign macro_we = (we & functional) | (op_write & testing);
  assign macro_raddr = (raddr & {6{~bist_mode}}) | (op_addr & {6{bist_mode}});
  assign macro_waddr = (waddr & {6{~bist_mode}}) | (op_addr & {6{bist_mode}});
  assign macro_wdata = (wdata & {64{~bist_mode}}) | ({64{op_data & bist_mode}});
  assign macro_wmask = wmask | {64{bist_mode}};

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(macro_re),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(macro_we),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask)
  );

endmodule
