module merge_lane_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [575:0] in_word,
  input  logic         take,
  output logic         head_valid,
  output logic [575:0] head_word,
  output logic         credit
);

  logic [1:0]   filled;
  logic [1:0]   occupied;
  logic         arrived;
  logic         write_slot;
  logic         read_slot;
  logic         select_slot;
  logic [1:0]   load;
  logic [1:0]   slot_clk;
  logic [575:0] slot0_word;
  logic [575:0] slot1_word;

  assign load[0] = in_valid & ~write_slot;
  assign load[1] = in_valid & write_slot;

  // slots are the pin registers, loaded through their own clock gates
  clock_gate u_gate0 (
    .clk(clk),
    .enable(load[0]),
    .test_enable(test_mode),
    .gclk(slot_clk[0])
  );

  clock_gate u_gate1 (
    .clk(clk),
    .enable(load[1]),
    .test_enable(test_mode),
    .gclk(slot_clk[1])
  );

  always_ff @(posedge slot_clk[0]) begin
    slot0_word <= in_word;
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1_word <= in_word;
  end

  // a vector that arrived in the last cycle sits in the slot before the write pointer
  assign occupied[0] = filled[0] | (arrived & write_slot);
  assign occupied[1] = filled[1] | (arrived & ~write_slot);
  assign head_valid = read_slot ? occupied[1] : occupied[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      select_slot <= 1'b0;
      filled <= 2'b00;
      credit <= 1'b0;
    end else begin
      arrived <= in_valid;
      write_slot <= write_slot ^ in_valid;
      read_slot <= read_slot ^ take;
      select_slot <= select_slot ^ take;
      filled[0] <= occupied[0] & ~(take & ~read_slot);
      filled[1] <= occupied[1] & ~(take & read_slot);
      credit <= take;
    end
  end

  // a copy of the read pointer drives the wide select
  assign head_word = select_slot ? slot1_word : slot0_word;

endmodule
