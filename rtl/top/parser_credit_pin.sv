module parser_credit_pin (
  input  logic clk,
  input  logic merge_rst_n,
  input  logic vec_credit,
  output logic credit
);

  // The credit return's pin register, beside the die's north pin. It takes
  // over from the merge's own pin register, so the credit reaches the
  // merge's count in the same cycle as before. It is cleared while the
  // merge's reset, as the merge's pin register of rst_n holds it, is low,
  // so a credit during the merge's reset is dropped as before.
  logic merge_reset_pin;

  always_ff @(posedge clk) begin
    merge_reset_pin <= merge_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!merge_reset_pin) begin
      credit <= 1'b0;
    end else begin
      credit <= vec_credit;
    end
  end

endmodule
