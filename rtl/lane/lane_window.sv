module lane_window #(
  parameter int WINDOWS = 8
) (
  input  logic                clk,
  input  logic                test_mode,
  input  logic [WINDOWS-1:0]  load_low,
  input  logic [WINDOWS-1:0]  load_high,
  input  logic [511:0]        load_data,
  input  logic [WINDOWS-1:0]  select,
  input  logic [1:0]          shift,
  output logic [1023:0]       window
);

  logic [WINDOWS*1024-1:0] contents;
  logic [1023:0]           selected;

  // window pool, each half loaded once a packet through its own gate
  for (genvar w = 0; w < WINDOWS; w++) begin : pool
    logic         low_clock;
    logic         high_clock;
    logic [511:0] low;
    logic [511:0] high;

    clock_gate u_gate_low (
      .clk(clk),
      .enable(load_low[w]),
      .test_enable(test_mode),
      .gclk(low_clock)
    );

    clock_gate u_gate_high (
      .clk(clk),
      .enable(load_high[w]),
      .test_enable(test_mode),
      .gclk(high_clock)
    );

    always_ff @(posedge low_clock) begin
      low <= load_data;
    end

    always_ff @(posedge high_clock) begin
      high <= load_data;
    end

    assign contents[w*1024 +: 1024] = {high, low};
  end

  // one-hot select for the pass that enters the loop next
  always_comb begin
    selected = '0;
    for (int w = 0; w < WINDOWS; w++)
      selected = selected | (contents[w*1024 +: 1024] & {1024{select[w]}});
  end

  // the step's offset in whole 64-byte units is applied here, the rest in L0
  always_ff @(posedge clk) begin
    case (shift)
      2'd0: window <= selected;
      2'd1: window <= {512'd0, selected[1023:512]};
      default: window <= '0;
    endcase
  end

endmodule
