module merge_half #(
  parameter logic [1:0] FIRST_PORT = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         first_valid,
  input  logic [575:0] first_word,
  input  logic         second_valid,
  input  logic [575:0] second_word,
  output logic         first_take,
  output logic         second_take,
  input  logic [4:0]   first_head,
  input  logic [4:0]   second_head,
  input  logic         take,
  output logic         out_valid,
  output logic         out_at_head,
  output logic [575:0] out_word
);

  logic         pick_second;
  logic         second_last;
  logic         load;
  logic         out_clk;
  logic [575:0] picked;
  logic [1:0]   port;
  logic         picked_at_head;

  // round robin between the two lanes
  assign pick_second = second_valid & (~first_valid | ~second_last);
  assign load = (first_valid | second_valid) & (~out_valid | take);
  assign first_take = load & ~pick_second;
  assign second_take = load & pick_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      second_last <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~take);
      if (load)
        second_last <= pick_second;
    end
  end

  // port number goes into meta[7:6]
  assign port = FIRST_PORT | {1'b0, pick_second};
  always_comb begin
    picked = pick_second ? second_word : first_word;
    picked[519:518] = port;
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_mode),
    .gclk(out_clk)
  );

  // a vector at its port's head when loaded stays there until it leaves,
  // and one that becomes the head later goes through the reorder buffer
  assign picked_at_head = pick_second ? (second_word[524:520] == second_head) : (first_word[524:520] == first_head);

  always_ff @(posedge out_clk) begin
    out_word <= picked;
    out_at_head <= picked_at_head;
  end

endmodule
