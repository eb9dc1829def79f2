module parser_registers
  import parser_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write_request,
  input  logic [15:2]      write_addr,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  output logic             write_ack,
  output logic [1:0]       write_resp,
  input  logic             read_request,
  input  logic [15:2]      read_addr,
  output logic             read_ack,
  output logic [31:0]      read_data,
  output logic [1:0]       read_resp,

  input  logic             drained,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [69:0]      fail_bits,
  input  logic [8:0]       merge_outstanding,

  output logic [4:0]       cfg_valid,
  output logic [4:0][15:0] cfg_addr,
  output logic [4:0][31:0] cfg_wdata,
  output logic             commit_valid,
  output logic [5:0]       commit_index,
  output logic [63:0]      commit_data,
  output logic             bist_start
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  logic             write_pending;
  logic             read_pending;
  logic             write_in_map;
  logic             write_credit_limit;
  logic             write_bist_ctrl;
  logic [2:0]       write_stage;
  logic             write_length_rule;
  logic             write_width;
  logic             write_tenant;
  logic             write_transition;
  logic             write_extract;
  logic             strobe_full;
  logic             accept;
  logic [1:0]       resp;
  logic [2:0]       stage_load;
  logic             tenant_commit;
  logic [7:0]       credit_limit;
  logic [2:0][31:0] stage;
  logic [15:0][22:0] length_rules;
  logic [7:1][5:0]  widths;
  logic [8:0]       outstanding;
  logic [31:0]      read_value;

  // register map
  function automatic logic in_map(input logic [15:2] addr);
    in_map = addr == ADDR_ID[15:2]
           || addr == ADDR_ID_CONFIG[15:2]
           || addr == ADDR_STATUS[15:2]
           || addr == ADDR_CREDIT_LIMIT[15:2]
           || addr == ADDR_CREDIT_OUTSTANDING[15:2]
           || (addr >= ADDR_BIST_CTRL[15:2] && addr <= ADDR_STAGE0[15:2] + 14'd2)
           || addr[15:6] == ADDR_LENGTH_RULE[15:6]
           || addr[15:5] == ADDR_WIDTH[15:5]
           || addr[15:9] == ADDR_TENANT[15:9]
           || addr[15:13] == ADDR_TRANSITION[15:13]
           || addr[15:12] == ADDR_EXTRACT[15:12];
  endfunction

  // write decode
  assign write_in_map = in_map(write_addr);
  assign write_credit_limit = write_addr == ADDR_CREDIT_LIMIT[15:2];
  assign write_bist_ctrl = write_addr == ADDR_BIST_CTRL[15:2];
  assign write_length_rule = write_addr[15:6] == ADDR_LENGTH_RULE[15:6];
  assign write_width = write_addr[15:5] == ADDR_WIDTH[15:5];
  assign write_tenant = write_addr[15:9] == ADDR_TENANT[15:9];
  assign write_transition = write_addr[15:13] == ADDR_TRANSITION[15:13];
  assign write_extract = write_addr[15:12] == ADDR_EXTRACT[15:12];

  always_comb begin
    for (int k = 0; k < 3; k++)
      write_stage[k] = write_addr == ADDR_STAGE0[15:2] + 14'(k);
  end

  // a toggle from the slave is a new request, served on the next clk edge
  assign write_pending = write_request ^ write_ack;
  assign read_pending = read_request ^ read_ack;

  // write outcome
  assign strobe_full = &write_strobe;
  assign accept = write_pending & write_in_map & strobe_full;

  always_comb begin
    if (!write_in_map)
      resp = RESP_DECERR;
    else if (!strobe_full)
      resp = RESP_SLVERR;
    else
      resp = RESP_OKAY;
  end

  // staging words: direct writes and the lower words of every entry
  assign stage_load[0] = write_stage[0] | ((write_tenant | write_transition) & ~write_addr[2])
                       | (write_extract & (write_addr[3:2] == 2'd0));
  assign stage_load[1] = write_stage[1] | (write_extract & (write_addr[3:2] == 2'd1));
  assign stage_load[2] = write_stage[2] | (write_extract & (write_addr[3:2] == 2'd2));
  assign tenant_commit = write_tenant & write_addr[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ack <= 1'b0;
      write_resp <= RESP_OKAY;
    end else if (write_pending) begin
      write_ack <= write_request;
      write_resp <= resp;
    end
  end

  // software registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_limit <= 8'd0;
      stage <= '0;
      length_rules <= '0;
      widths <= '0;
    end else if (accept) begin
      if (write_credit_limit)
        credit_limit <= write_data[7:0];
      for (int k = 0; k < 3; k++)
        if (stage_load[k])
          stage[k] <= write_data;
      if (write_length_rule)
        length_rules[write_addr[5:2]] <= write_data[22:0];
      for (int c = 1; c < 8; c++)
        if (write_width && write_addr[4:2] == 3'(c))
          widths[c] <= write_data[5:0];
    end
  end

  // configuration broadcast, one copy per partition
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= '0;
    else
      cfg_valid <= {5{accept}};
  end

  always_ff @(posedge clk) begin
    cfg_addr <= {5{write_addr, 2'b00}};
    cfg_wdata <= {5{write_data}};
  end

  // tenant commit, written to the table on the next edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_valid <= 1'b0;
    else
      commit_valid <= accept & tenant_commit;
  end

  always_ff @(posedge clk) begin
    if (accept && tenant_commit) begin
      commit_index <= write_addr[8:3];
      commit_data <= {write_data, stage[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_start <= 1'b0;
    else
      bist_start <= accept & write_bist_ctrl & write_data[0];
  end

  // read-back
  always_ff @(posedge clk) begin
    outstanding <= merge_outstanding;
  end

  // entry windows, BIST_CTRL and WIDTH[0] read as zero
  always_comb begin
    read_value = 32'd0;
    case (read_addr)
      ADDR_ID[15:2]: read_value = ID_VALUE;
      ADDR_ID_CONFIG[15:2]: read_value = 32'(EXTRACTORS);
      ADDR_STATUS[15:2]: read_value = {29'd0, bist_fail, bist_done, drained};
      ADDR_CREDIT_LIMIT[15:2]: read_value = {24'd0, credit_limit};
      ADDR_CREDIT_OUTSTANDING[15:2]: read_value = {23'd0, outstanding};
      ADDR_BIST_FAIL0[15:2]: read_value = fail_bits[31:0];
      ADDR_BIST_FAIL1[15:2]: read_value = fail_bits[63:32];
      ADDR_BIST_FAIL2[15:2]: read_value = {26'd0, fail_bits[69:64]};
      ADDR_STAGE0[15:2]: read_value = stage[0];
      ADDR_STAGE0[15:2] + 14'd1: read_value = stage[1];
      ADDR_STAGE0[15:2] + 14'd2: read_value = stage[2];
      default: begin
        if (read_addr[15:6] == ADDR_LENGTH_RULE[15:6])
          read_value = {9'd0, length_rules[read_addr[5:2]]};
        for (int c = 1; c < 8; c++)
          if (read_addr[15:5] == ADDR_WIDTH[15:5] && read_addr[4:2] == 3'(c))
            read_value = {26'd0, widths[c]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
      read_data <= 32'd0;
      read_resp <= RESP_OKAY;
    end else if (read_pending) begin
      read_ack <= read_request;
      read_data <= read_value;
      read_resp <= in_map(read_addr) ? RESP_OKAY : RESP_DECERR;
    end
  end

endmodule
