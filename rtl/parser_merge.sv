module parser_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane0_valid,
  input  logic [511:0] lane0_data,
  input  logic [63:0]  lane0_meta,
  output logic         lane0_credit,
  input  logic         lane1_valid,
  input  logic [511:0] lane1_data,
  input  logic [63:0]  lane1_meta,
  output logic         lane1_credit,
  input  logic         lane2_valid,
  input  logic [511:0] lane2_data,
  input  logic [63:0]  lane2_meta,
  output logic         lane2_credit,
  input  logic         lane3_valid,
  input  logic [511:0] lane3_data,
  input  logic [63:0]  lane3_meta,
  output logic         lane3_credit,
  output logic         vec_valid,
  output logic [511:0] vec_data,
  output logic [63:0]  vec_meta,
  input  logic         vec_credit,
  output logic         free_valid,
  output logic [1:0]   free_port,
  input  logic         cfg_valid,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [8:0]   cfg_outstanding,
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [8:0]   bist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         cfg_valid_pin;
  logic [15:0]  cfg_addr_pin;
  logic [7:0]   cfg_wdata_pin;
  logic         limit_write;
  logic [7:0]   limit_value;
  logic         credit_pin;
  logic         bist_mode_pin;
  logic         bist_valid_pin;
  logic         bist_write_pin;
  logic [7:0]   bist_addr_pin;
  logic         bist_data_pin;
  logic         bist_clear_pin;
  logic [8:0]   bist_fail_collar;
  logic [3:0]   lane_take;
  logic [3:0]   lane_head_valid;
  logic [575:0] lane_head_word [4];
  logic [19:0]  heads;
  logic         west_valid;
  logic         west_at_head;
  logic [575:0] west_word;
  logic         west_take;
  logic         east_valid;
  logic         east_at_head;
  logic [575:0] east_word;
  logic         east_take;
  logic         allow;
  logic         decide;
  logic         release_valid;
  logic [1:0]   release_port;
  logic         release_bypass;
  logic [575:0] read_word;
  logic [575:0] bypass_word;
  logic [575:0] out_word;
  logic         vec_valid_n;
  logic [511:0] vec_data_n;
  logic [63:0]  vec_meta_n;
  logic         unused_inputs;

  // Every register takes rst_n from the top's distribution register
  // directly, with 75% of the period for its fanout, so that the merge
  // enters and leaves reset on the same edge as the lanes and the top.

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_pin <= 1'b0;
      credit_pin <= 1'b0;
      bist_valid_pin <= 1'b0;
      bist_clear_pin <= 1'b0;
    end else begin
      cfg_valid_pin <= cfg_valid;
      credit_pin <= vec_credit;
      bist_valid_pin <= bist_valid;
      bist_clear_pin <= bist_clear;
    end
  end

  // bist_mode is static and changes only in reset, so its register needs none
  always_ff @(posedge clk) begin
    cfg_addr_pin <= cfg_addr;
    cfg_wdata_pin <= cfg_wdata[7:0];
    bist_mode_pin <= bist_mode;
    bist_write_pin <= bist_write;
    bist_addr_pin <= bist_addr;
    bist_data_pin <= bist_data;
  end

  // register decode, a cycle after the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      limit_write <= 1'b0;
    else
      limit_write <= cfg_valid_pin && cfg_addr_pin == parser_pkg::ADDR_CREDIT_LIMIT;
  end

  always_ff @(posedge clk) begin
    limit_value <= cfg_wdata_pin;
  end

  // lane buffers
  merge_lane_buffer u_buffer0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(lane0_valid),
    .in_word({lane0_meta, lane0_data}),
    .take(lane_take[0]),
    .head_valid(lane_head_valid[0]),
    .head_word(lane_head_word[0]),
    .credit(lane0_credit)
  );

  merge_lane_buffer u_buffer1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(lane1_valid),
    .in_word({lane1_meta, lane1_data}),
    .take(lane_take[1]),
    .head_valid(lane_head_valid[1]),
    .head_word(lane_head_word[1]),
    .credit(lane1_credit)
  );

  merge_lane_buffer u_buffer2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(lane2_valid),
    .in_word({lane2_meta, lane2_data}),
    .take(lane_take[2]),
    .head_valid(lane_head_valid[2]),
    .head_word(lane_head_word[2]),
    .credit(lane2_credit)
  );

  merge_lane_buffer u_buffer3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(lane3_valid),
    .in_word({lane3_meta, lane3_data}),
    .take(lane_take[3]),
    .head_valid(lane_head_valid[3]),
    .head_word(lane_head_word[3]),
    .credit(lane3_credit)
  );

  // first round robin stage at each end
  merge_half #(
    .FIRST_PORT(2'd0)
  ) u_west (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .first_valid(lane_head_valid[0]),
    .first_word(lane_head_word[0]),
    .second_valid(lane_head_valid[1]),
    .second_word(lane_head_word[1]),
    .first_take(lane_take[0]),
    .second_take(lane_take[1]),
    .first_head(heads[4:0]),
    .second_head(heads[9:5]),
    .take(west_take),
    .out_valid(west_valid),
    .out_at_head(west_at_head),
    .out_word(west_word)
  );

  merge_half #(
    .FIRST_PORT(2'd2)
  ) u_east (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .first_valid(lane_head_valid[2]),
    .first_word(lane_head_word[2]),
    .second_valid(lane_head_valid[3]),
    .second_word(lane_head_word[3]),
    .first_take(lane_take[2]),
    .second_take(lane_take[3]),
    .first_head(heads[14:10]),
    .second_head(heads[19:15]),
    .take(east_take),
    .out_valid(east_valid),
    .out_at_head(east_at_head),
    .out_word(east_word)
  );

  // reorder buffer and release
  merge_order u_order (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode_pin),
    .allow(allow),
    .west_valid(west_valid),
    .west_at_head(west_at_head),
    .west_word(west_word),
    .east_valid(east_valid),
    .east_at_head(east_at_head),
    .east_word(east_word),
    .west_take(west_take),
    .east_take(east_take),
    .heads(heads),
    .decide(decide),
    .release_valid(release_valid),
    .release_port(release_port),
    .release_bypass(release_bypass),
    .read_word(read_word),
    .bypass_word(bypass_word),
    .bist_valid(bist_valid_pin),
    .bist_write(bist_write_pin),
    .bist_addr(bist_addr_pin),
    .bist_data(bist_data_pin),
    .bist_clear(bist_clear_pin),
    .bist_fail(bist_fail_collar)
  );

  // credit limit and outstanding count
  merge_credit u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .limit_write(limit_write),
    .limit_value(limit_value),
    .credit(credit_pin),
    .decide(decide),
    .sent(vec_valid),
    .allow(allow),
    .outstanding(cfg_outstanding)
  );

  // output registers, placed at the north pins
  assign out_word = release_bypass ? bypass_word : read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_port <= 2'd0;
      bist_fail <= 9'd0;
    end else begin
      free_valid <= release_valid;
      free_port <= release_port;
      bist_fail <= bist_fail_collar;
    end
  end

  // the vector registers hold inverted values, because the library's flops have
  // only an inverted output and no gate may sit between them and the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      vec_valid_n <= 1'b1;
    else
      vec_valid_n <= ~release_valid;
  end

  always_ff @(posedge clk) begin
    vec_data_n <= ~out_word[511:0];
    vec_meta_n <= ~out_word[575:512];
  end

  assign vec_valid = ~vec_valid_n;
  assign vec_data = ~vec_data_n;
  assign vec_meta = ~vec_meta_n;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  assign unused_inputs = ^{cfg_wdata[31:8], scan_en, scan_in};

endmodule
