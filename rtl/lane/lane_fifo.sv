module lane_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 2,
  parameter bit GATED = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic                  entry_load,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  empty
);

  localparam int DEPTH = 2 ** ADDRESS_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [ADDRESS_BITS-1:0]     write_pointer;
  logic [ADDRESS_BITS-1:0]     read_pointer;
  logic [ADDRESS_BITS-1:0]     read_pointer_next;
  logic [ADDRESS_BITS:0]       count;
  logic                        refill;

  assign read_pointer_next = pop ? read_pointer + 1'b1 : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      read_pointer <= read_pointer_next;
      if (push && !pop) begin
        count <= count + 1'b1;
        empty <= 1'b0;
      end else if (pop && !push) begin
        count <= count - 1'b1;
        empty <= (count == 1);
      end
    end
  end

  // a gated entry loads whenever entry_load is high, which must cover every
  // push and may add cycles only while the queue is not full. Such a load
  // lands in the free entry at the write pointer, which no reader sees
  // before the next push overwrites it.
  if (GATED) begin : gated
    for (genvar e = 0; e < DEPTH; e++) begin : entry
      logic entry_clock;

      clock_gate u_gate (
        .clk(clk),
        .enable(entry_load & (write_pointer == ADDRESS_BITS'(e))),
        .test_enable(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entries[e] <= push_data;
      end
    end
  end else begin : plain
    always_ff @(posedge clk) begin
      if (push)
        entries[write_pointer] <= push_data;
    end
  end

  // the head is a register of its own, so readers see no read mux
  assign refill = (count == '0) || (count == 1 && pop);

  always_ff @(posedge clk) begin
    if (refill)
      head <= push_data;
    else
      head <= entries[read_pointer_next];
  end

endmodule
