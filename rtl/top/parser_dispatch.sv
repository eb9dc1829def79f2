module parser_dispatch (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      request_valid,
  input  logic [3:0][5:0] request_tenant,
  input  logic            free_valid,
  input  logic [1:0]      free_port,

  input  logic            commit_valid,
  input  logic [5:0]      commit_index,
  input  logic [63:0]     commit_data,
  output logic            table_re,
  output logic [5:0]      table_raddr,
  input  logic [63:0]     table_rdata,

  output logic [3:0]       rsp_valid,
  output logic [3:0][63:0] rsp_context,
  output logic [3:0][4:0]  rsp_seq,
  output logic             drained
);

  logic [3:0]      request_valid_q;
  logic [3:0][5:0] request_tenant_q;
  logic            free_valid_q;
  logic [1:0]      free_port_q;
  logic [3:0]      head_valid;
  logic [3:0][5:0] head_tenant;
  logic [3:0]      port_full;
  logic [3:0]      port_nearly_full;
  logic [3:0]      commit_hit;
  logic [3:0]      eligible;
  logic [1:0]      last_lane;
  logic            grant_valid;
  logic [1:0]      grant_lane;
  logic [3:0]      grant;
  logic [3:0]      release_port;
  logic [3:0][5:0] allocated;
  logic [3:0][5:0] released;
  logic [3:0][5:0] allocated_next;
  logic [3:0][5:0] released_next;
  logic            commit_seen;
  logic [3:0][5:0] commit_mark;
  logic [3:0]      drain_pending;
  logic            lookup_valid;
  logic [1:0]      lookup_lane;
  logic [4:0]      lookup_seq;
  logic            lookup_bypass;
  logic [63:0]     lookup_context;

  // partition input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 4'd0;
      free_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid;
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_tenant_q <= request_tenant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_port_q <= 2'd0;
    else
      free_port_q <= free_port;
  end

  // up to four requests waiting per lane
  for (genvar i = 0; i < 4; i++) begin : g_queue
    parser_request_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(request_valid_q[i]),
      .push_tenant(request_tenant_q[i]),
      .pop(grant[i]),
      .head_valid(head_valid[i]),
      .head_tenant(head_tenant[i])
    );
  end

  // a port with 32 packets awaiting release holds only its own lane
  always_comb begin
    for (int p = 0; p < 4; p++)
      eligible[p] = head_valid[p] & ~port_full[p];
  end

  // round robin from the lane after the last grant
  always_comb begin
    logic [1:0] lane;
    grant_valid = 1'b0;
    grant_lane = 2'd0;
    for (int k = 4; k >= 1; k--) begin
      lane = last_lane + 2'(k);
      if (eligible[lane]) begin
        grant_valid = 1'b1;
        grant_lane = lane;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++)
      grant[p] = grant_valid && grant_lane == 2'(p);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_lane <= 2'd3;
    else if (grant_valid)
      last_lane <= grant_lane;
  end

  assign table_re = grant_valid;
  assign table_raddr = head_tenant[grant_lane];

  // sequence numbers and reorder entries, with six-bit pointers that tell 32 outstanding from none
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      release_port[p] = free_valid_q && free_port_q == 2'(p) && allocated[p] != released[p];
      allocated_next[p] = allocated[p] + 6'(grant[p]);
      released_next[p] = released[p] + 6'(release_port[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      released <= '0;
    end else begin
      allocated <= allocated_next;
      released <= released_next;
    end
  end

  // the full flag is registered to keep the count off the arbitration path
  always_comb begin
    for (int p = 0; p < 4; p++)
      port_nearly_full[p] = allocated[p] - released[p] == 6'd31;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_full <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (grant[p] && !release_port[p])
          port_full[p] <= port_nearly_full[p];
        else if (release_port[p] && !grant[p])
          port_full[p] <= 1'b0;
      end
    end
  end

  // drained once every port has released up to its allocation pointer at the last commit
  // the pointers are sampled one cycle after the table write, which no register read can
  // observe, to keep them off the arbitration path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
      commit_mark <= '0;
      drain_pending <= 4'd0;
    end else begin
      commit_seen <= commit_valid;
      for (int p = 0; p < 4; p++) begin
        if (commit_seen) begin
          commit_mark[p] <= allocated[p];
          drain_pending[p] <= allocated[p] != released[p];
        end else if (released[p] == commit_mark[p]) begin
          drain_pending[p] <= 1'b0;
        end
      end
    end
  end

  assign drained = ~|drain_pending;

  // lookup stage, table read on this edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= grant_valid;
  end

  // a commit to the entry being read lands on the same edge and the macro returns the old
  // word, so the commit register supplies the data instead
  always_comb begin
    for (int p = 0; p < 4; p++)
      commit_hit[p] = commit_valid && commit_index == head_tenant[p];
  end

  always_ff @(posedge clk) begin
    lookup_lane <= grant_lane;
    lookup_seq <= allocated[grant_lane][4:0];
    lookup_bypass <= commit_hit[grant_lane];
  end

  assign lookup_context = lookup_bypass ? commit_data : table_rdata;

  // response registers, one per lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++)
        rsp_valid[i] <= lookup_valid && lookup_lane == 2'(i);
    end
  end

  always_ff @(posedge clk) begin
    rsp_context <= {4{lookup_context}};
    rsp_seq <= {4{lookup_seq}};
  end

endmodule
