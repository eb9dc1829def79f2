module lane_config
  import parser_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_valid,
  input  logic [15:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [15:0][22:0]   rules,
  output logic [7:0][5:0]     widths,
  output logic                bank_commit,
  output logic [1:0]          bank_commit_bank,
  output logic                extract_commit,
  output logic [7:0]          commit_index,
  output logic [63:0]         bank_commit_data,
  output logic [127:0]        extract_commit_data
);

  logic        valid;
  logic [15:2] address;
  logic [31:0] data;
  logic [31:0] stage [3];
  logic [31:0] commit_word;
  logic [5:0]  width_table [1:7];
  logic        tenant_window;
  logic        transition_window;
  logic        extract_window;
  logic        stage_write;
  logic        rule_write;
  logic        width_write;
  logic [1:0]  stage_index;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    address <= cfg_addr[15:2];
    data <= cfg_wdata;
  end

  // address decode
  assign tenant_window = (address[15:9] == ADDR_TENANT[15:9]);
  assign transition_window = (address[15:13] == ADDR_TRANSITION[15:13]);
  assign extract_window = (address[15:12] == ADDR_EXTRACT[15:12]);

  always_comb begin
    stage_write = 1'b0;
    stage_index = 2'd0;
    if (address[15:4] == ADDR_STAGE0[15:4] && address[3:2] != 2'd3) begin
      stage_write = 1'b1;
      stage_index = address[3:2];
    end else if ((tenant_window || transition_window) && !address[2]) begin
      stage_write = 1'b1;
    end else if (extract_window && address[3:2] != 2'd3) begin
      stage_write = 1'b1;
      stage_index = address[3:2];
    end
  end

  assign rule_write = (address[15:6] == ADDR_LENGTH_RULE[15:6]);
  assign width_write = (address[15:5] == ADDR_WIDTH[15:5]) && (address[4:2] != 3'd0);

  // staging words, length rules and widths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[0] <= '0;
      stage[1] <= '0;
      stage[2] <= '0;
      rules <= '0;
      width_table <= '{default: '0};
    end else if (valid) begin
      if (stage_write)
        stage[stage_index] <= data;
      if (rule_write)
        rules[address[5:2]] <= data[22:0];
      if (width_write)
        width_table[address[4:2]] <= data[5:0];
    end
  end

  // commits are applied one cycle after decode, with the staging words then in force
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_commit <= 1'b0;
      extract_commit <= 1'b0;
    end else begin
      bank_commit <= valid & transition_window & address[2];
      extract_commit <= valid & extract_window & (address[3:2] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    commit_word <= data;
    bank_commit_bank <= address[12:11];
    commit_index <= extract_window ? address[11:4] : address[10:3];
  end

  // code 0 means unused
  assign widths[0] = 6'd0;

  for (genvar c = 1; c < 8; c++) begin : width
    assign widths[c] = width_table[c];
  end

  assign bank_commit_data = {commit_word, stage[0]};
  assign extract_commit_data = {commit_word, stage[2], stage[1], stage[0]};

endmodule
