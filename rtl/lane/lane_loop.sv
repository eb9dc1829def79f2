module lane_loop
  import parser_pkg::*;
#(
  parameter int WINDOWS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               bist_mode,
  input  logic               bist_valid,
  input  logic               bist_write,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_clear,
  output logic [4:0]         bist_fail,
  input  logic [1023:0]      window,
  output logic [WINDOWS-1:0]         window_select,
  output logic [1:0]         window_shift,
  input  logic               ready_valid,
  input  logic [WINDOWS-1:0]         ready_window,
  input  logic [7:0]         ready_visible,
  input  logic [5:0]         ready_tenant,
  input  logic [13:0]        ready_length,
  input  logic               context_valid,
  input  logic [63:0]        context_entry,
  input  logic [4:0]         context_sequence,
  input  logic               slot_available,
  input  logic [2:0]         slot_free,
  output logic               start,
  input  logic [15:0][22:0]  rules,
  input  logic [7:0][5:0]    widths,
  input  logic               bank_commit,
  input  logic [1:0]         bank_commit_bank,
  input  logic               extract_commit,
  input  logic [7:0]         commit_index,
  input  logic [63:0]        bank_commit_data,
  input  logic [127:0]       extract_commit_data,
  output logic               vector_write,
  output logic [2:0]         vector_slot,
  output logic [511:0]       vector_data,
  output logic [15:0]        vector_mask,
  output logic               complete,
  output logic [2:0]         complete_slot,
  output logic [63:0]        complete_meta,
  output logic [WINDOWS-1:0]         complete_window
);

  localparam int E = EXTRACTORS;

  typedef struct packed {
    logic [7:0]         offset;
    logic [7:0]         state;
    logic [4:0]         step;
    logic [8:0]         key_offset;
    logic [4:0]         key_width;
    logic [3:0]         rule;
    logic [7:0]         extract;
    logic               last_header;
    logic               first;
    logic [7:0]         base;
    logic [3:0]         size;
    logic [3:0]         seed;
    logic [4:0]         depth;
    logic [3:0]         slice_first;
    logic [3:0]         slice_last;
    logic               slice_drop;
    logic [5:0]         tenant;
    logic [4:0]         sequence_number;
    logic [13:0]        length;
    logic [7:0]         visible;
    logic [WINDOWS-1:0] window;
    logic [2:0]         slot;
  } context_t;

  typedef struct packed {
    logic [7:0] next_state;
    logic [8:0] key_offset;
    logic [4:0] key_width;
    logic [3:0] rule;
    logic [7:0] extract;
    logic       last_header;
  } transition_t;

  // ring of five contexts, one per stage
  context_t   context0;
  context_t   context1;
  context_t   context2;
  context_t   context3;
  context_t   context4;
  logic [4:0] active;
  logic [4:0] idle_pass;

  // writeback and start (L4)
  context_t    fresh;
  context_t    next_context;
  transition_t entry4;
  logic         stepped;
  logic         continuing;
  logic         holding;
  logic         next_active;
  logic         next_idle;
  logic [7:0]   next_offset4;
  logic [7:0]   pass_offset;
  logic         ends4;
  logic [2:0]   status4;
  logic         writes4;
  logic [511:0] data4;
  logic [15:0]  mask4;
  logic         slice_drop4;
  logic [127:0] instruction_data;

  assign stepped = active[4] & ~idle_pass[4];
  assign continuing = stepped & ~ends4;
  assign holding = active[4] & idle_pass[4];
  assign start = (~active[4] | (stepped & ends4)) & ready_valid & context_valid & slot_available & ~extract_commit;
  assign next_active = start | continuing | holding;

  // an extract commit takes this slot's instruction read, so the next pass idles
  assign next_idle = (continuing | holding) & extract_commit;

  always_comb begin
    fresh.offset = 8'd0;
    fresh.state = context_entry[23:16];
    fresh.step = 5'd1;
    fresh.key_offset = context_entry[32:24];
    fresh.key_width = context_entry[37:33];
    fresh.rule = context_entry[41:38];
    fresh.extract = context_entry[49:42];
    fresh.last_header = context_entry[63];
    fresh.first = 1'b1;
    fresh.base = context_entry[7:0];
    fresh.size = context_entry[11:8];
    fresh.seed = context_entry[15:12];
    fresh.depth = context_entry[54:50];
    fresh.slice_first = context_entry[58:55];
    fresh.slice_last = context_entry[62:59];
    fresh.slice_drop = 1'b0;
    fresh.tenant = ready_tenant;
    fresh.sequence_number = context_sequence;
    fresh.length = ready_length;
    fresh.visible = ready_visible;
    fresh.window = ready_window;
    fresh.slot = slot_free;
  end

  // window and offset of the next pass do not wait for the start decision,
  // because a pass that neither continues nor holds either starts at offset 0
  // or idles
  assign pass_offset = continuing ? next_offset4 : (holding ? context4.offset : 8'd0);
  assign window_select = (continuing | holding) ? context4.window : ready_window;
  assign window_shift = pass_offset[7:6];

  always_comb begin
    next_context = context4;
    next_context.offset = pass_offset;
    if (start) begin
      next_context = fresh;
    end else if (continuing) begin
      next_context.state = entry4.next_state;
      next_context.step = context4.step + 5'd1;
      next_context.key_offset = entry4.key_offset;
      next_context.key_width = entry4.key_width;
      next_context.rule = entry4.rule;
      next_context.extract = entry4.extract;
      next_context.last_header = entry4.last_header;
      next_context.first = 1'b0;
      next_context.slice_drop = context4.slice_drop | (writes4 & slice_drop4);
    end
  end

  mem_1rw_256x128 u_extract (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(extract_commit | (next_active & ~next_idle)),
    .we(extract_commit),
    .addr(extract_commit ? commit_index : next_context.extract),
    .wdata(extract_commit_data),
    .rdata(instruction_data),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4])
  );

  // vector write and completion
  assign vector_write = stepped;
  assign vector_slot = context4.slot;
  assign vector_data = writes4 ? data4 : '0;
  assign vector_mask = {16{context4.first}} | (writes4 ? mask4 : 16'd0);
  assign complete = stepped & ends4;
  assign complete_slot = context4.slot;
  assign complete_window = context4.window;
  assign complete_meta = {12'd0, context4.length, context4.offset, context4.state, context4.step,
                          context4.slice_drop | (writes4 & slice_drop4), status4,
                          context4.sequence_number, 2'b00, context4.tenant};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      idle_pass <= '0;
    end else begin
      active <= {active[3:0], next_active};
      idle_pass <= {idle_pass[3], idle_pass[2] | bank_commit, idle_pass[1:0], next_idle};
    end
  end

  // rule and bytes left past the header of the next pass are found here, so
  // L0 starts from registers
  logic [22:0] rule0;
  logic [8:0]  remaining0;
  logic [11:0] remaining_bits0;

  always_ff @(posedge clk) begin
    rule0 <= rules[next_context.rule];
    remaining0 <= {1'b0, next_context.visible} - {1'b0, pass_offset};
  end

  always_ff @(posedge clk) begin
    context0 <= next_context;
    context1 <= context0;
    context2 <= context1;
    context3 <= context2;
    context4 <= context3;
  end

  // L0: byte shift to the header, shift amounts and early checks
  logic [543:0] header0;
  logic [8:0]   field_offset0;
  logic [3:0]   field_width0;
  logic [4:0]   key_width0;
  logic [9:0]   key_shift0;
  logic [9:0]   length_shift0;
  logic [9:0]   key_end0;
  logic [9:0]   field_end0;
  logic         early_truncated0;
  logic         depth_error0;

  lane_funnel #(
    .ELEMENT_BITS(8),
    .IN_ELEMENTS(128),
    .OUT_ELEMENTS(68),
    .SHIFT_BITS(6)
  ) u_coarse (
    .data(window),
    .shift(context0.offset[5:0]),
    .result(header0)
  );

  assign field_offset0 = rule0[8:0];
  assign field_width0 = (rule0[12:9] > 4'd8) ? 4'd8 : rule0[12:9];
  assign key_width0 = (context0.key_width > 5'd16) ? 5'd16 : context0.key_width;
  assign key_shift0 = 10'd544 - {1'b0, context0.key_offset} - {5'd0, key_width0};
  assign length_shift0 = 10'd544 - {1'b0, field_offset0} - {6'd0, field_width0};
  assign key_end0 = {1'b0, context0.key_offset} + {5'd0, key_width0};
  assign field_end0 = {1'b0, field_offset0} + {6'd0, field_width0};
  assign remaining_bits0 = {remaining0, 3'b000};
  assign early_truncated0 = ~context0.last_header
                          & (((key_width0 != 5'd0) & (signed'({2'b00, key_end0}) > signed'(remaining_bits0)))
                           | ((field_width0 != 4'd0) & (signed'({2'b00, field_end0}) > signed'(remaining_bits0))));

  // A depth limit of 0 leaves only the limit of 16 steps, because software
  // writes 0 for a tenant that sets no limit of its own (release 1.2).
  assign depth_error0 = ((context0.depth != 5'd0) & (context0.step > context0.depth)) | (context0.step > 5'd16);

  logic [543:0]                header1;
  logic [9:0]                  key_shift1;
  logic [9:0]                  length_shift1;
  logic [4:0]                  key_width1;
  logic [3:0]                  field_width1;
  logic [1:0]                  rule_shift1;
  logic [7:0]                  rule_add1;
  logic [8:0]                  remaining1;
  logic                        early_truncated1;
  logic                        depth_error1;
  logic [INSTRUCTION_BITS-1:0] instruction1;

  always_ff @(posedge clk) begin
    header1 <= header0;
    key_shift1 <= key_shift0;
    length_shift1 <= length_shift0;
    key_width1 <= key_width0;
    field_width1 <= field_width0;
    rule_shift1 <= rule0[14:13];
    rule_add1 <= rule0[22:15];
    remaining1 <= remaining0;
    early_truncated1 <= early_truncated0;
    depth_error1 <= depth_error0;
    instruction1 <= instruction_data[INSTRUCTION_BITS-1:0];
  end

  // L1: fine shifts of key, length field and extractor fields
  logic [543:0]       stream_bits;
  logic [543:0]       reversed_bits;
  logic [15:0]        key_raw;
  logic [7:0]         length_raw;
  logic [15:0]        key1;
  logic [7:0]         length_field1;
  logic [E-1:0][39:0] field_window1;
  logic [E-1:0][5:0]  extract_shift1;
  logic [E-1:0][5:0]  extract_width1;
  logic [E-1:0]       used1;
  logic [E-1:0]       field_truncated1;

  // packet bit p of the header sits at stream_bits[p] and reversed_bits[543-p]
  for (genvar b = 0; b < 544; b++) begin : order
    assign stream_bits[b] = header1[8*(b/8) + 7 - (b%8)];
    assign reversed_bits[543-b] = stream_bits[b];
  end

  lane_funnel #(
    .ELEMENT_BITS(1),
    .IN_ELEMENTS(544),
    .OUT_ELEMENTS(16),
    .SHIFT_BITS(10)
  ) u_key (
    .data(reversed_bits),
    .shift(key_shift1),
    .result(key_raw)
  );

  lane_funnel #(
    .ELEMENT_BITS(1),
    .IN_ELEMENTS(544),
    .OUT_ELEMENTS(8),
    .SHIFT_BITS(10)
  ) u_length (
    .data(reversed_bits),
    .shift(length_shift1),
    .result(length_raw)
  );

  assign key1 = key_raw & 16'((17'd1 << key_width1) - 17'd1);
  assign length_field1 = length_raw & 8'((9'd1 << field_width1) - 9'd1);

  for (genvar j = 0; j < E; j++) begin : extractor
    lane_extractor u_extractor (
      .stream_bits(stream_bits),
      .instruction(instruction1[4+12*j +: 12]),
      .widths(widths),
      .remaining({remaining1, 3'b000}),
      .field_window(field_window1[j]),
      .field_shift(extract_shift1[j]),
      .field_width(extract_width1[j]),
      .used(used1[j]),
      .truncated(field_truncated1[j])
    );
  end

  logic [15:0]        key2;
  logic [7:0]         length_field2;
  logic [1:0]         rule_shift2;
  logic [7:0]         rule_add2;
  logic [E-1:0][39:0] field_window2;
  logic [E-1:0][5:0]  extract_shift2;
  logic [E-1:0][5:0]  extract_width2;
  logic [E-1:0]       used2;
  logic [3:0]         first_container2;
  logic               truncated2;
  logic               depth_error2;

  always_ff @(posedge clk) begin
    key2 <= key1;
    length_field2 <= length_field1;
    rule_shift2 <= rule_shift1;
    rule_add2 <= rule_add1;
    field_window2 <= field_window1;
    extract_shift2 <= extract_shift1;
    extract_width2 <= extract_width1;
    used2 <= used1;
    first_container2 <= instruction1[3:0];
    truncated2 <= early_truncated1 | (|field_truncated1);
    depth_error2 <= depth_error1;
  end

  // L2: hash into the tenant's region and read the four banks
  logic [7:0]         rotated_high;
  logic [7:0]         state_mix;
  logic [7:0]         hash;
  logic [7:0]         size_mask;
  logic [7:0]         bank_index;
  logic               bank_read;
  logic [7:0]         bank_address;
  logic [3:0]         bank_enable;
  logic [3:0]         bank_write;
  logic [11:0]        header_length;
  logic [11:0]        offset_sum;
  logic [7:0]         next_offset2;
  logic [E-1:0][31:0] field2;

  always_comb begin
    rotated_high = key2[15:8];
    case (context2.seed[2:0])
      3'd1: rotated_high = {key2[14:8], key2[15]};
      3'd2: rotated_high = {key2[13:8], key2[15:14]};
      3'd3: rotated_high = {key2[12:8], key2[15:13]};
      3'd4: rotated_high = {key2[11:8], key2[15:12]};
      3'd5: rotated_high = {key2[10:8], key2[15:11]};
      3'd6: rotated_high = {key2[9:8], key2[15:10]};
      3'd7: rotated_high = {key2[8], key2[15:9]};
      default: rotated_high = key2[15:8];
    endcase
  end

  assign state_mix = context2.seed[3] ? {context2.state[3:0], context2.state[7:4]} : context2.state;
  assign hash = key2[7:0] ^ rotated_high ^ state_mix;
  assign size_mask = (context2.size >= 4'd8) ? 8'hFF : 8'((9'd1 << context2.size) - 9'd1);
  assign bank_index = context2.base + (hash & size_mask);

  // a final header takes no lookup, and a bank commit takes the bank port
  // from the step at L2, which then idles
  assign bank_read = active[2] & ~idle_pass[2] & ~context2.last_header;
  assign bank_address = bank_commit ? commit_index : bank_index;

  for (genvar b = 0; b < 4; b++) begin : bank_port
    assign bank_enable[b] = bank_commit ? (bank_commit_bank == 2'(b)) : bank_read;
    assign bank_write[b] = bank_commit & (bank_commit_bank == 2'(b));
  end

  logic [63:0] bank_data [4];

  mem_1rw_256x64 u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(bank_enable[0]),
    .we(bank_write[0]),
    .addr(bank_address),
    .wdata(bank_commit_data),
    .rdata(bank_data[0]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mem_1rw_256x64 u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(bank_enable[1]),
    .we(bank_write[1]),
    .addr(bank_address),
    .wdata(bank_commit_data),
    .rdata(bank_data[1]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  mem_1rw_256x64 u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(bank_enable[2]),
    .we(bank_write[2]),
    .addr(bank_address),
    .wdata(bank_commit_data),
    .rdata(bank_data[2]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  mem_1rw_256x64 u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(bank_enable[3]),
    .we(bank_write[3]),
    .addr(bank_address),
    .wdata(bank_commit_data),
    .rdata(bank_data[3]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  // header length and next offset
  assign header_length = ({4'd0, length_field2} << rule_shift2) + {4'd0, rule_add2};
  assign offset_sum = {4'd0, context2.offset} + header_length;
  assign next_offset2 = (offset_sum > 12'd255) ? 8'd255 : offset_sum[7:0];

  // fields right-aligned and cut to their width
  for (genvar j = 0; j < E; j++) begin : align
    logic [31:0] shifted;

    lane_funnel #(
      .ELEMENT_BITS(1),
      .IN_ELEMENTS(40),
      .OUT_ELEMENTS(32),
      .SHIFT_BITS(6)
    ) u_funnel (
      .data(field_window2[j]),
      .shift(extract_shift2[j]),
      .result(shifted)
    );

    assign field2[j] = shifted & 32'((33'd1 << extract_width2[j]) - 33'd1);
  end

  logic [15:0]        key3;
  logic [7:0]         next_offset3;
  logic [E-1:0][31:0] field3;
  logic [E-1:0]       used3;
  logic [3:0]         first_container3;
  logic               truncated3;
  logic               depth_error3;

  always_ff @(posedge clk) begin
    key3 <= key2;
    next_offset3 <= next_offset2;
    field3 <= field2;
    used3 <= used2;
    first_container3 <= first_container2;
    truncated3 <= truncated2;
    depth_error3 <= depth_error2;
  end

  // L3: four-way tag compare and container placement
  logic [3:0]   match;
  logic [3:0]   pick;
  logic         hit;
  logic [59:25] chosen;
  transition_t  entry3;
  logic              ends3;
  logic [2:0]        status3;
  logic              writes3;
  logic [15:0][31:0] placed [5];
  logic [15:0]       placed_used [5];
  logic [15:0]       in_slice;
  logic [15:0]       mask3;
  logic [511:0]      data3;
  logic              slice_drop3;

  for (genvar b = 0; b < 4; b++) begin : way
    assign match[b] = bank_data[b][0]
                    & (bank_data[b][8:1] == context3.state)
                    & (bank_data[b][24:9] == key3);
  end

  assign pick[0] = match[0];
  assign pick[1] = match[1] & ~match[0];
  assign pick[2] = match[2] & ~(|match[1:0]);
  assign pick[3] = match[3] & ~(|match[2:0]);
  assign hit = |match;

  assign chosen = ({35{pick[0]}} & bank_data[0][59:25])
                | ({35{pick[1]}} & bank_data[1][59:25])
                | ({35{pick[2]}} & bank_data[2][59:25])
                | ({35{pick[3]}} & bank_data[3][59:25]);

  assign entry3.next_state = chosen[32:25];
  assign entry3.key_offset = chosen[41:33];
  assign entry3.key_width = chosen[46:42];
  assign entry3.rule = chosen[50:47];
  assign entry3.extract = chosen[58:51];
  assign entry3.last_header = chosen[59];

  assign ends3 = depth_error3 | truncated3 | context3.last_header | ~hit;
  assign writes3 = ~depth_error3 & ~truncated3 & (context3.last_header | hit);

  always_comb begin
    if (depth_error3)
      status3 = STATUS_DEPTH;
    else if (truncated3)
      status3 = STATUS_TRUNCATED;
    else if (context3.last_header)
      status3 = STATUS_DONE;
    else
      status3 = STATUS_MISS;
  end

  // extractor j lands in container first + j, as a rotation of sixteen
  for (genvar c = 0; c < 16; c++) begin : source
    if (c < E) begin : field
      assign placed[0][c] = field3[c];
      assign placed_used[0][c] = used3[c];
    end else begin : empty
      assign placed[0][c] = 32'd0;
      assign placed_used[0][c] = 1'b0;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : rotate
    for (genvar c = 0; c < 16; c++) begin : container
      assign placed[s+1][c] = first_container3[s] ? placed[s][(c + 16 - (1 << s)) % 16] : placed[s][c];
      assign placed_used[s+1][c] = first_container3[s] ? placed_used[s][(c + 16 - (1 << s)) % 16] : placed_used[s][c];
    end
  end

  for (genvar c = 0; c < 16; c++) begin : container
    assign mask3[c] = placed_used[4][c] & in_slice[c];
    assign data3[32*c +: 32] = mask3[c] ? placed[4][c] : 32'd0;
  end

  assign in_slice = (16'hFFFF << context3.slice_first) & (16'hFFFF >> (4'd15 - context3.slice_last));
  assign slice_drop3 = |(placed_used[4] & ~in_slice);

  always_ff @(posedge clk) begin
    entry4 <= entry3;
    next_offset4 <= next_offset3;
    ends4 <= ends3;
    status4 <= status3;
    writes4 <= writes3;
    data4 <= data3;
    mask4 <= mask3;
    slice_drop4 <= slice_drop3;
  end

endmodule
