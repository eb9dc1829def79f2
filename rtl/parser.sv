module parser
  import parser_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_phase,

  input  logic         hdr0_valid,
  output logic         hdr0_ready,
  input  logic [511:0] hdr0_data,
  input  logic         hdr0_last,
  input  logic [5:0]   hdr0_tenant,
  input  logic [13:0]  hdr0_length,

  input  logic         hdr1_valid,
  output logic         hdr1_ready,
  input  logic [511:0] hdr1_data,
  input  logic         hdr1_last,
  input  logic [5:0]   hdr1_tenant,
  input  logic [13:0]  hdr1_length,

  input  logic         hdr2_valid,
  output logic         hdr2_ready,
  input  logic [511:0] hdr2_data,
  input  logic         hdr2_last,
  input  logic [5:0]   hdr2_tenant,
  input  logic [13:0]  hdr2_length,

  input  logic         hdr3_valid,
  output logic         hdr3_ready,
  input  logic [511:0] hdr3_data,
  input  logic         hdr3_last,
  input  logic [5:0]   hdr3_tenant,
  input  logic [13:0]  hdr3_length,

  output logic         vec_valid,
  output logic [511:0] vec_data,
  output logic [63:0]  vec_meta,
  input  logic         vec_credit,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic         bist_mode,
  output logic         bist_done,
  output logic         bist_fail
);

  logic                axi_clk;
  logic [3:0]          lane_rst_n;
  logic                merge_rst_n;
  logic                top_rst_n;

  logic                write_request;
  logic [15:2]         write_addr;
  logic [31:0]         write_data;
  logic [3:0]          write_strobe;
  logic                write_ack;
  logic [1:0]          write_resp;
  logic                read_request;
  logic [15:2]         read_addr;
  logic                read_ack;
  logic [31:0]         read_data;
  logic [1:0]          read_resp;

  logic [4:0]          cfg_valid;
  logic [4:0][15:0]    cfg_addr;
  logic [4:0][31:0]    cfg_wdata;
  logic                commit_valid;
  logic [5:0]          commit_index;
  logic [63:0]         commit_data;
  logic                bist_start;
  logic                drained;
  logic [69:0]         fail_bits;
  logic [8:0]          merge_outstanding;

  logic [3:0]          tenant_req_valid;
  logic [3:0][5:0]     tenant_req_tenant;
  logic [3:0]          tenant_rsp_valid;
  logic [3:0][63:0]    tenant_rsp_context;
  logic [3:0][4:0]     tenant_rsp_seq;
  logic                free_valid;
  logic [1:0]          free_port;
  logic                table_re;
  logic [5:0]          table_raddr;
  logic [63:0]         table_rdata;
  logic                table_fail;

  logic [3:0]          lane_vec_valid;
  logic [3:0][511:0]   lane_vec_data;
  logic [3:0][63:0]    lane_vec_meta;
  logic [3:0]          lane_vec_credit;
  logic                merge_vec_credit;

  logic [5:0]          bist_mode_copy;
  logic [5:0]          bist_valid_copy;
  logic [5:0]          bist_write_copy;
  logic [5:0][7:0]     bist_addr_copy;
  logic [5:0]          bist_data_copy;
  logic [5:0]          bist_clear_copy;
  logic [3:0][14:0]    lane_bist_fail;
  logic [8:0]          merge_bist_fail;
  logic                unused_scan_in;

  // clock and reset
  parser_axi_clock u_axi_clock (
    .clk(clk),
    .axi_phase(axi_phase),
    .test_mode(test_mode),
    .axi_clk(axi_clk)
  );

  parser_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .lane_rst_n(lane_rst_n),
    .merge_rst_n(merge_rst_n),
    .top_rst_n(top_rst_n)
  );

  // register access
  parser_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .rst_n(top_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .write_request(write_request),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_ack(write_ack),
    .write_resp(write_resp),
    .read_request(read_request),
    .read_addr(read_addr),
    .read_ack(read_ack),
    .read_data(read_data),
    .read_resp(read_resp)
  );

  parser_registers u_registers (
    .clk(clk),
    .rst_n(top_rst_n),
    .write_request(write_request),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_ack(write_ack),
    .write_resp(write_resp),
    .read_request(read_request),
    .read_addr(read_addr),
    .read_ack(read_ack),
    .read_data(read_data),
    .read_resp(read_resp),
    .drained(drained),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .fail_bits(fail_bits),
    .merge_outstanding(merge_outstanding),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .commit_valid(commit_valid),
    .commit_index(commit_index),
    .commit_data(commit_data),
    .bist_start(bist_start)
  );

  // tenant lookup and dispatch
  parser_dispatch u_dispatch (
    .clk(clk),
    .rst_n(top_rst_n),
    .request_valid(tenant_req_valid),
    .request_tenant(tenant_req_tenant),
    .free_valid(free_valid),
    .free_port(free_port),
    .commit_valid(commit_valid),
    .commit_index(commit_index),
    .commit_data(commit_data),
    .table_re(table_re),
    .table_raddr(table_raddr),
    .table_rdata(table_rdata),
    .rsp_valid(tenant_rsp_valid),
    .rsp_context(tenant_rsp_context),
    .rsp_seq(tenant_rsp_seq),
    .drained(drained)
  );

  mem_1r1w_64x64 u_tenant_table (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode_copy[5]),
    .re(table_re),
    .raddr(table_raddr),
    .rdata(table_rdata),
    .we(commit_valid),
    .waddr(commit_index),
    .wdata(commit_data),
    .wmask({64{1'b1}}),
    .bist_valid(bist_valid_copy[5]),
    .bist_write(bist_write_copy[5]),
    .bist_addr(bist_addr_copy[5]),
    .bist_data(bist_data_copy[5]),
    .bist_clear(bist_clear_copy[5]),
    .bist_fail(table_fail)
  );

  // memory test
  parser_mbist u_mbist (
    .clk(clk),
    .rst_n(top_rst_n),
    .bist_mode(bist_mode),
    .start_request(bist_start),
    .mode(bist_mode_copy),
    .op_valid(bist_valid_copy),
    .op_write(bist_write_copy),
    .op_addr(bist_addr_copy),
    .op_data(bist_data_copy),
    .op_clear(bist_clear_copy),
    .lane_fail(lane_bist_fail),
    .merge_fail(merge_bist_fail),
    .table_fail(table_fail),
    .fail_bits(fail_bits),
    .done(bist_done),
    .fail(bist_fail)
  );

  // partitions
  parser_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .hdr_valid(hdr0_valid),
    .hdr_ready(hdr0_ready),
    .hdr_data(hdr0_data),
    .hdr_last(hdr0_last),
    .hdr_tenant(hdr0_tenant),
    .hdr_length(hdr0_length),
    .tenant_req_valid(tenant_req_valid[0]),
    .tenant_req_tenant(tenant_req_tenant[0]),
    .tenant_rsp_valid(tenant_rsp_valid[0]),
    .tenant_rsp_context(tenant_rsp_context[0]),
    .tenant_rsp_seq(tenant_rsp_seq[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .vec_valid(lane_vec_valid[0]),
    .vec_data(lane_vec_data[0]),
    .vec_meta(lane_vec_meta[0]),
    .vec_credit(lane_vec_credit[0]),
    .bist_mode(bist_mode_copy[0]),
    .bist_valid(bist_valid_copy[0]),
    .bist_write(bist_write_copy[0]),
    .bist_addr(bist_addr_copy[0]),
    .bist_data(bist_data_copy[0]),
    .bist_clear(bist_clear_copy[0]),
    .bist_fail(lane_bist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:0]),
    .scan_out(scan_out[15:0])
  );

  parser_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .hdr_valid(hdr1_valid),
    .hdr_ready(hdr1_ready),
    .hdr_data(hdr1_data),
    .hdr_last(hdr1_last),
    .hdr_tenant(hdr1_tenant),
    .hdr_length(hdr1_length),
    .tenant_req_valid(tenant_req_valid[1]),
    .tenant_req_tenant(tenant_req_tenant[1]),
    .tenant_rsp_valid(tenant_rsp_valid[1]),
    .tenant_rsp_context(tenant_rsp_context[1]),
    .tenant_rsp_seq(tenant_rsp_seq[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .vec_valid(lane_vec_valid[1]),
    .vec_data(lane_vec_data[1]),
    .vec_meta(lane_vec_meta[1]),
    .vec_credit(lane_vec_credit[1]),
    .bist_mode(bist_mode_copy[1]),
    .bist_valid(bist_valid_copy[1]),
    .bist_write(bist_write_copy[1]),
    .bist_addr(bist_addr_copy[1]),
    .bist_data(bist_data_copy[1]),
    .bist_clear(bist_clear_copy[1]),
    .bist_fail(lane_bist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:16]),
    .scan_out(scan_out[31:16])
  );

  parser_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .hdr_valid(hdr2_valid),
    .hdr_ready(hdr2_ready),
    .hdr_data(hdr2_data),
    .hdr_last(hdr2_last),
    .hdr_tenant(hdr2_tenant),
    .hdr_length(hdr2_length),
    .tenant_req_valid(tenant_req_valid[2]),
    .tenant_req_tenant(tenant_req_tenant[2]),
    .tenant_rsp_valid(tenant_rsp_valid[2]),
    .tenant_rsp_context(tenant_rsp_context[2]),
    .tenant_rsp_seq(tenant_rsp_seq[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .vec_valid(lane_vec_valid[2]),
    .vec_data(lane_vec_data[2]),
    .vec_meta(lane_vec_meta[2]),
    .vec_credit(lane_vec_credit[2]),
    .bist_mode(bist_mode_copy[2]),
    .bist_valid(bist_valid_copy[2]),
    .bist_write(bist_write_copy[2]),
    .bist_addr(bist_addr_copy[2]),
    .bist_data(bist_data_copy[2]),
    .bist_clear(bist_clear_copy[2]),
    .bist_fail(lane_bist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[47:32]),
    .scan_out(scan_out[47:32])
  );

  parser_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .hdr_valid(hdr3_valid),
    .hdr_ready(hdr3_ready),
    .hdr_data(hdr3_data),
    .hdr_last(hdr3_last),
    .hdr_tenant(hdr3_tenant),
    .hdr_length(hdr3_length),
    .tenant_req_valid(tenant_req_valid[3]),
    .tenant_req_tenant(tenant_req_tenant[3]),
    .tenant_rsp_valid(tenant_rsp_valid[3]),
    .tenant_rsp_context(tenant_rsp_context[3]),
    .tenant_rsp_seq(tenant_rsp_seq[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .vec_valid(lane_vec_valid[3]),
    .vec_data(lane_vec_data[3]),
    .vec_meta(lane_vec_meta[3]),
    .vec_credit(lane_vec_credit[3]),
    .bist_mode(bist_mode_copy[3]),
    .bist_valid(bist_valid_copy[3]),
    .bist_write(bist_write_copy[3]),
    .bist_addr(bist_addr_copy[3]),
    .bist_data(bist_data_copy[3]),
    .bist_clear(bist_clear_copy[3]),
    .bist_fail(lane_bist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[63:48]),
    .scan_out(scan_out[63:48])
  );

  // the credit return, registered at the die's north pin
  parser_credit_pin u_credit_pin (
    .clk(clk),
    .merge_rst_n(merge_rst_n),
    .vec_credit(vec_credit),
    .credit(merge_vec_credit)
  );

  parser_merge u_merge (
    .clk(clk),
    .rst_n(merge_rst_n),
    .lane0_valid(lane_vec_valid[0]),
    .lane0_data(lane_vec_data[0]),
    .lane0_meta(lane_vec_meta[0]),
    .lane0_credit(lane_vec_credit[0]),
    .lane1_valid(lane_vec_valid[1]),
    .lane1_data(lane_vec_data[1]),
    .lane1_meta(lane_vec_meta[1]),
    .lane1_credit(lane_vec_credit[1]),
    .lane2_valid(lane_vec_valid[2]),
    .lane2_data(lane_vec_data[2]),
    .lane2_meta(lane_vec_meta[2]),
    .lane2_credit(lane_vec_credit[2]),
    .lane3_valid(lane_vec_valid[3]),
    .lane3_data(lane_vec_data[3]),
    .lane3_meta(lane_vec_meta[3]),
    .lane3_credit(lane_vec_credit[3]),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .vec_meta(vec_meta),
    .vec_credit(merge_vec_credit),
    .free_valid(free_valid),
    .free_port(free_port),
    .cfg_valid(cfg_valid[4]),
    .cfg_addr(cfg_addr[4]),
    .cfg_wdata(cfg_wdata[4]),
    .cfg_outstanding(merge_outstanding),
    .bist_mode(bist_mode_copy[4]),
    .bist_valid(bist_valid_copy[4]),
    .bist_write(bist_write_copy[4]),
    .bist_addr(bist_addr_copy[4]),
    .bist_data(bist_data_copy[4]),
    .bist_clear(bist_clear_copy[4]),
    .bist_fail(merge_bist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[71:64]),
    .scan_out(scan_out[71:64])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[79:72] = 8'd0;
  assign unused_scan_in = ^scan_in[79:72];

endmodule
