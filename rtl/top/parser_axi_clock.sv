module parser_axi_clock (
  input  logic clk,
  input  logic axi_phase,
  input  logic test_mode,
  output logic axi_clk
);

  logic phase;
  logic enable;

  // no reset, since the register follows the pin in every cycle
  always_ff @(posedge clk) begin
    phase <= axi_phase;
  end

  // the registered phase is low in each cycle that ends on a rising edge of the master's
  // clock, so its inverse opens the gate for exactly those edges
  assign enable = ~phase;

  clock_gate u_axi_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gclk(axi_clk)
  );

endmodule
