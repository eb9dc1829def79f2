module lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail,
  input  logic         allocate,
  output logic         slot_available,
  output logic [2:0]   slot_free,
  input  logic         vector_write,
  input  logic [2:0]   vector_slot,
  input  logic [511:0] vector_data,
  input  logic [15:0]  vector_mask,
  input  logic         complete,
  input  logic [2:0]   complete_slot,
  input  logic [63:0]  complete_meta,
  output logic         vec_valid,
  output logic [511:0] vec_data,
  output logic [63:0]  vec_meta,
  input  logic         vec_credit
);

  // a small slot pool, since the completion queue holds every slot in use
  localparam int SLOTS = 8;

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] released;
  logic [SLOTS-1:0] claimed;
  logic             queue_empty;
  logic [52:0]      queue_head;
  logic [2:0]       read_slot;
  logic             issue;
  logic [1:0]       credits;
  logic             credit_returned;
  logic             read_valid;
  logic [49:0]      read_meta;
  logic [49:0]      meta;
  logic [511:0]     read_data;
  logic [511:0]     write_mask;
  logic             read_enable;
  logic             read_meta_clock;

  // vector slots, lowest free first
  always_comb begin
    slot_free = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!busy[s])
        slot_free = 3'(s);
  end

  assign slot_available = ~(&busy);
  assign claimed = allocate ? SLOTS'(1 << slot_free) : '0;
  assign released = issue ? SLOTS'(1 << read_slot) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= '0;
    else
      busy <= (busy | claimed) & ~released;
  end

  // completion queue, as deep as there are slots
  lane_fifo #(
    .WIDTH(53),
    .ADDRESS_BITS(3),
    .GATED(1'b1)
  ) u_completion (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(complete),
    .entry_load(complete),
    .push_data({complete_slot, complete_meta[51:8], complete_meta[5:0]}),
    .pop(issue),
    .head(queue_head),
    .empty(queue_empty)
  );

  assign read_slot = queue_head[52:50];

  // readout on credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_returned <= 1'b0;
    else
      credit_returned <= vec_credit;
  end

  assign read_enable = ~queue_empty & (credits != 2'd0);
  assign issue = read_enable & ~bist_mode;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 2'd2;
    else if (issue && !credit_returned)
      credits <= credits - 2'd1;
    else if (!issue && credit_returned && credits != 2'd2)
      credits <= credits + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      vec_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      vec_valid <= read_valid;
    end
  end

  // read_meta is taken on the read enable, which leaves out the bist_mode pin
  clock_gate u_read_meta_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gclk(read_meta_clock)
  );

  always_ff @(posedge read_meta_clock) begin
    read_meta <= queue_head[49:0];
  end

  // The vector registers drive the lane's pins and stay on the free clock.
  // Behind gates they launched 61 ps after the lane's mean clock arrival at
  // SS, and setup at the vector pins missed by 5.3 ps.
  always_ff @(posedge clk) begin
    vec_data <= read_data;
    meta <= read_meta;
  end

  // port and reserved bits are zero
  assign vec_meta = {12'd0, meta[49:6], 2'b00, meta[5:0]};

  // vector buffer, macro m holds containers 2m and 2m+1. The read enables
  // leave bist_mode out: the collar selects the fabric's enable in memory
  // test, and a second gate ahead of it broke the collar rule.
  for (genvar c = 0; c < 16; c++) begin : container
    assign write_mask[c*32 +: 32] = {32{vector_mask[c]}};
  end

  mem_1r1w_64x64 u_vector0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(read_enable),
    .raddr({3'd0, read_slot}),
    .rdata(read_data[63:0]),
    .we(vector_write & (|vector_mask[1:0])),
    .waddr({3'd0, vector_slot}),
    .wdata(vector_data[63:0]),
    .wmask(write_mask[63:0]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mem_1r1w_64x64 u_vector1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(read_enable),
    .raddr({3'd0, read_slot}),
    .rdata(read_data[127:64]),
    .we(vector_write & (|vector_mask[3:2])),
    .waddr({3'd0, vector_slot}),
    .wdata(vector_data[127:64]),
    .wmask(write_mask[127:64]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  mem_1r1w_64x64 u_vector2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(read_enable),
    .raddr({3'd0, read_slot}),
    .rdata(read_data[191:128]),
    .we(vector_write & (|vector_mask[5:4])),
    .waddr({3'd0, vector_slot}),
    .wdata(vector_data[191:128]),
    .wmask(write_mask[191:128]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  mem_1r1w_64x64 u_vector3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(read_enable),
    .raddr({3'd0, read_slot}),
    .rdata(read_data[255:192]),
    .we(vector_write & (|vector_mask[7:6])),
    .waddr({3'd0, vector_slot}),
    .wdata(vector_data[255:192]),
    .wmask(write_mask[255:192]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  mem_1r1w_64x64 u_vector4 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(read_enable),
    .raddr({3'd0, read_slot}),
    .rdata(read_data[319:256]),
    .we(vector_write & (|vector_mask[9:8])),
    .waddr({3'd0, vector_slot}),
    .wdata(vector_data[319:256]),
    .wmask(write_mask[319:256]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4])
  );

  mem_1r1w_64x64 u_vector5 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(read_enable),
    .raddr({3'd0, read_slot}),
    .rdata(read_data[383:320]),
    .we(vector_write & (|vector_mask[11:10])),
    .waddr({3'd0, vector_slot}),
    .wdata(vector_data[383:320]),
    .wmask(write_mask[383:320]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5])
  );

  mem_1r1w_64x64 u_vector6 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(read_enable),
    .raddr({3'd0, read_slot}),
    .rdata(read_data[447:384]),
    .we(vector_write & (|vector_mask[13:12])),
    .waddr({3'd0, vector_slot}),
    .wdata(vector_data[447:384]),
    .wmask(write_mask[447:384]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[6])
  );

  mem_1r1w_64x64 u_vector7 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(read_enable),
    .raddr({3'd0, read_slot}),
    .rdata(read_data[511:448]),
    .we(vector_write & (|vector_mask[15:14])),
    .waddr({3'd0, vector_slot}),
    .wdata(vector_data[511:448]),
    .wmask(write_mask[511:448]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[7])
  );

endmodule
