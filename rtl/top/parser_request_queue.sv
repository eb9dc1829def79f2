module parser_request_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [5:0] push_tenant,
  input  logic       pop,
  output logic       head_valid,
  output logic [5:0] head_tenant
);

  logic [3:0][5:0] entries;
  logic [1:0]      read_pointer;
  logic [1:0]      write_pointer;
  logic [3:0]      occupied;
  logic            stored;
  logic            enqueue;
  logic            dequeue;

  // an empty queue passes the new request straight to the head
  assign stored = occupied[0];
  assign head_valid = stored | push;
  assign head_tenant = stored ? entries[read_pointer] : push_tenant;

  assign enqueue = push & (stored | ~pop);
  assign dequeue = pop & stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      occupied <= 4'd0;
    end else begin
      if (enqueue)
        write_pointer <= write_pointer + 2'd1;
      if (dequeue)
        read_pointer <= read_pointer + 2'd1;
      // thermometer occupancy keeps the head flag in one register
      if (enqueue && !dequeue)
        occupied <= {occupied[2:0], 1'b1};
      else if (dequeue && !enqueue)
        occupied <= {1'b0, occupied[3:1]};
    end
  end

  // the free slot at the write pointer takes every request, and only the pointer waits
  // for the grant
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_tenant;
  end

endmodule
