module parser_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        write_request,
  output logic [15:2] write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_ack,
  input  logic [1:0]  write_resp,
  output logic        read_request,
  output logic [15:2] read_addr,
  input  logic        read_ack,
  input  logic [31:0] read_data,
  input  logic [1:0]  read_resp
);

  logic aw_take;
  logic w_take;
  logic b_take;
  logic ar_take;
  logic r_take;
  logic aw_held;
  logic w_held;
  logic aw_held_next;
  logic w_held_next;
  logic write_busy;
  logic write_issue;
  logic write_answered;
  logic read_busy;
  logic read_busy_next;
  logic read_answered;
  logic unused_byte_address;

  // byte lanes within a word are not decoded
  assign unused_byte_address = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign b_take = axi_bvalid & axi_bready;
  assign ar_take = axi_arvalid & axi_arready;
  assign r_take = axi_rvalid & axi_rready;

  // write address and data, either order
  assign aw_held_next = (aw_held | aw_take) & ~b_take;
  assign w_held_next = (w_held | w_take) & ~b_take;
  assign write_issue = (aw_held | aw_take) & (w_held | w_take) & ~write_busy;

  // the core answers a toggle on the next clk edge, before the next axi_clk edge
  assign write_answered = write_busy & ~axi_bvalid & (write_ack == write_request);
  assign read_answered = read_busy & ~axi_rvalid & (read_ack == read_request);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      write_busy <= 1'b0;
      write_request <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'd0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axi_awready <= ~aw_held_next;
      axi_wready <= ~w_held_next;

      if (write_issue) begin
        write_request <= ~write_request;
        write_busy <= 1'b1;
      end else if (b_take) begin
        write_busy <= 1'b0;
      end

      if (write_answered) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= write_resp;
      end else if (b_take) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take)
      write_addr <= axi_awaddr[15:2];
    if (w_take) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // read
  assign read_busy_next = (read_busy | ar_take) & ~r_take;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      axi_arready <= 1'b0;
      read_request <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= 2'd0;
    end else begin
      read_busy <= read_busy_next;
      axi_arready <= ~read_busy_next;

      if (ar_take)
        read_request <= ~read_request;

      if (read_answered) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= read_data;
        axi_rresp <= read_resp;
      end else if (r_take) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take)
      read_addr <= axi_araddr[15:2];
  end

endmodule
