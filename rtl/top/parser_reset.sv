module parser_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] lane_rst_n,
  output logic       merge_rst_n,
  output logic       top_rst_n
);

  logic synced;
  logic held;

  sync_2ff u_sync (
    .clk(clk),
    .d(rst_n),
    .q(synced)
  );

  // one distribution register per partition and one for the top
  always_ff @(posedge clk) begin
    held <= synced;
    lane_rst_n <= {4{held}};
    merge_rst_n <= held;
    top_rst_n <= held;
  end

endmodule
