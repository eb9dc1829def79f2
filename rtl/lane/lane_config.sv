module lane_config
  import parser_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gate_reset,
  input  logic                scan_en,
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
  logic [2:0][31:0] stage;
  logic [31:0] commit_word;
  logic [5:0]  width_table [1:7];
  logic        tenant_window;
  logic        transition_window;
  logic        extract_window;
  logic        stage_write;
  logic        rule_write;
  logic        width_write;
  logic [1:0]  stage_index;
  logic        width_clock;
  logic        commit_clock;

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

  // Staging words and length rules, one gate each. The gates also open in
  // the cycle after reset, while valid is still low, so a word loads data
  // only with valid and otherwise reloads its reset value of zero.
  for (genvar k = 0; k < 3; k++) begin : staging
    logic stage_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable((valid & stage_write & (stage_index == 2'(k))) | gate_reset),
      .test_enable(scan_en),
      .gclk(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (!rst_n || !valid)
        stage[k] <= '0;
      else
        stage[k] <= data;
    end
  end

  for (genvar r = 0; r < 16; r++) begin : rule
    logic rule_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable((valid & rule_write & (address[5:2] == 4'(r))) | gate_reset),
      .test_enable(scan_en),
      .gclk(rule_clock)
    );

    always_ff @(posedge rule_clock) begin
      if (!rst_n || !valid)
        rules[r] <= '0;
      else
        rules[r] <= data[22:0];
    end
  end

  // widths, one gate for all seven
  clock_gate u_width_gate (
    .clk(clk),
    .enable((valid & width_write) | gate_reset),
    .test_enable(scan_en),
    .gclk(width_clock)
  );

  always_ff @(posedge width_clock) begin
    if (!rst_n)
      width_table <= '{default: '0};
    else if (valid)
      width_table[address[4:2]] <= data[5:0];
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

  // commit words are read only while bank_commit or extract_commit is high
  clock_gate u_commit_gate (
    .clk(clk),
    .enable(valid & ((transition_window & address[2]) | (extract_window & (address[3:2] == 2'd3)))),
    .test_enable(scan_en),
    .gclk(commit_clock)
  );

  always_ff @(posedge commit_clock) begin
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
