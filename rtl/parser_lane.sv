module parser_lane
  import parser_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hdr_valid,
  input  logic         hdr_last,
  input  logic [511:0] hdr_data,
  input  logic [5:0]   hdr_tenant,
  input  logic [13:0]  hdr_length,
  output logic         hdr_ready,
  output logic         tenant_req_valid,
  output logic [5:0]   tenant_req_tenant,
  input  logic         tenant_rsp_valid,
  input  logic [63:0]  tenant_rsp_context,
  input  logic [4:0]   tenant_rsp_seq,
  input  logic         cfg_valid,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         vec_valid,
  output logic [511:0] vec_data,
  output logic [63:0]  vec_meta,
  input  logic         vec_credit,
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [14:0]  bist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // three windows more than contexts, so that the completions that bunch after
  // a commit's idle pass still find a loaded window at full rate
  localparam int WINDOWS = 8;

  initial assert (INSTRUCTION_BITS <= 128);

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // MBIST fabric at the pins, bist_mode is static and stays a constant for timing
  logic        fabric_valid;
  logic        fabric_write;
  logic [7:0]  fabric_addr;
  logic        fabric_data;
  logic        fabric_clear;
  logic [14:0] fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_valid <= 1'b0;
      fabric_clear <= 1'b0;
      bist_fail <= '0;
    end else begin
      fabric_valid <= bist_valid;
      fabric_clear <= bist_clear;
      bist_fail <= fail;
    end
  end

  always_ff @(posedge clk) begin
    fabric_write <= bist_write;
    fabric_addr <= bist_addr;
    fabric_data <= bist_data;
  end

  // registered reset for the clock gate enables, so that no enable starts at
  // the rst_n pin. It follows rst_n one cycle late, well inside the reset's
  // 16 cycles.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= ~rst_n;
  end

  // tenant responses at the pins
  logic        response_valid;
  logic [63:0] response_context;
  logic [4:0]  response_sequence;
  logic        context_empty;
  logic [68:0] context_head;
  logic        context_direct;
  logic [68:0] context_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= tenant_rsp_valid;
  end

  always_ff @(posedge clk) begin
    response_context <= tenant_rsp_context;
    response_sequence <= tenant_rsp_seq;
  end

  // header stream, skid and tenant requests
  logic         start;
  logic         write_phase;
  logic         write_valid;
  logic [5:0]   write_address;
  logic [511:0] write_data;
  logic         write_single;
  logic         info_push;
  logic [5:0]   info_tenant;
  logic [13:0]  info_length;

  lane_stream u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .hdr_valid(hdr_valid),
    .hdr_last(hdr_last),
    .hdr_data(hdr_data),
    .hdr_tenant(hdr_tenant),
    .hdr_length(hdr_length),
    .hdr_ready(hdr_ready),
    .tenant_req_valid(tenant_req_valid),
    .tenant_req_tenant(tenant_req_tenant),
    .start(start),
    .response(response_valid),
    .write_phase(write_phase),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_single(write_single),
    .info_push(info_push),
    .info_tenant(info_tenant),
    .info_length(info_length)
  );

  // one entry a packet between its response and its start; a response that
  // finds the queue empty is offered at once and only queued if not taken
  assign context_direct = context_empty & response_valid;
  assign context_entry = context_empty ? {response_sequence, response_context} : context_head;

  // the push waits for start, late in the cycle, so the entries load on
  // every response
  lane_fifo #(
    .WIDTH(69),
    .ADDRESS_BITS(3),
    .GATED(1'b1)
  ) u_context (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(response_valid & ~(context_direct & start)),
    .entry_load(response_valid),
    .push_data({response_sequence, response_context}),
    .pop(start & ~context_direct),
    .head(context_head),
    .empty(context_empty)
  );

  // header buffer and window loads
  logic               ready_valid;
  logic [WINDOWS-1:0] ready_window;
  logic [7:0]         ready_visible;
  logic [5:0]         ready_tenant;
  logic [13:0]        ready_length;
  logic [WINDOWS-1:0] load_low;
  logic [WINDOWS-1:0] load_high;
  logic [511:0]       load_data;
  logic               complete;
  logic [WINDOWS-1:0] complete_window;

  lane_loader #(
    .WINDOWS(WINDOWS)
  ) u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_valid(fabric_valid),
    .bist_write(fabric_write),
    .bist_addr(fabric_addr),
    .bist_data(fabric_data),
    .bist_clear(fabric_clear),
    .bist_fail(fail[1:0]),
    .write_phase(write_phase),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_single(write_single),
    .info_push(info_push),
    .info_tenant(info_tenant),
    .info_length(info_length),
    .start(start),
    .release_valid(complete),
    .release_window(complete_window),
    .ready_valid(ready_valid),
    .ready_window(ready_window),
    .ready_visible(ready_visible),
    .ready_tenant(ready_tenant),
    .ready_length(ready_length),
    .load_low(load_low),
    .load_high(load_high),
    .load_data(load_data)
  );

  logic [WINDOWS-1:0] window_select;
  logic [1:0]         window_shift;
  logic [1023:0]      window;

  lane_window #(
    .WINDOWS(WINDOWS)
  ) u_window (
    .clk(clk),
    .test_mode(test_mode),
    .load_low(load_low),
    .load_high(load_high),
    .load_data(load_data),
    .select(window_select),
    .shift(window_shift),
    .window(window)
  );

  // configuration writes
  logic [15:0][22:0] rules;
  logic [7:0][5:0]   widths;
  logic              bank_commit;
  logic [1:0]        bank_commit_bank;
  logic              extract_commit;
  logic [7:0]        commit_index;
  logic [63:0]       bank_commit_data;
  logic [127:0]      extract_commit_data;

  lane_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .gate_reset(gate_reset),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .rules(rules),
    .widths(widths),
    .bank_commit(bank_commit),
    .bank_commit_bank(bank_commit_bank),
    .extract_commit(extract_commit),
    .commit_index(commit_index),
    .bank_commit_data(bank_commit_data),
    .extract_commit_data(extract_commit_data)
  );

  // parse loop
  logic         slot_available;
  logic [2:0]   slot_free;
  logic         vector_write;
  logic [2:0]   vector_slot;
  logic [511:0] vector_data;
  logic [15:0]  vector_mask;
  logic [2:0]   complete_slot;
  logic [63:0]  complete_meta;

  lane_loop #(
    .WINDOWS(WINDOWS)
  ) u_loop (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_valid(fabric_valid),
    .bist_write(fabric_write),
    .bist_addr(fabric_addr),
    .bist_data(fabric_data),
    .bist_clear(fabric_clear),
    .bist_fail(fail[6:2]),
    .window(window),
    .window_select(window_select),
    .window_shift(window_shift),
    .ready_valid(ready_valid),
    .ready_window(ready_window),
    .ready_visible(ready_visible),
    .ready_tenant(ready_tenant),
    .ready_length(ready_length),
    .context_valid(~context_empty | response_valid),
    .context_entry(context_entry[63:0]),
    .context_sequence(context_entry[68:64]),
    .slot_available(slot_available),
    .slot_free(slot_free),
    .start(start),
    .rules(rules),
    .widths(widths),
    .bank_commit(bank_commit),
    .bank_commit_bank(bank_commit_bank),
    .extract_commit(extract_commit),
    .commit_index(commit_index),
    .bank_commit_data(bank_commit_data),
    .extract_commit_data(extract_commit_data),
    .vector_write(vector_write),
    .vector_slot(vector_slot),
    .vector_data(vector_data),
    .vector_mask(vector_mask),
    .complete(complete),
    .complete_slot(complete_slot),
    .complete_meta(complete_meta),
    .complete_window(complete_window)
  );

  // vector buffer and readout
  lane_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_valid(fabric_valid),
    .bist_write(fabric_write),
    .bist_addr(fabric_addr),
    .bist_data(fabric_data),
    .bist_clear(fabric_clear),
    .bist_fail(fail[14:7]),
    .allocate(start),
    .slot_available(slot_available),
    .slot_free(slot_free),
    .vector_write(vector_write),
    .vector_slot(vector_slot),
    .vector_data(vector_data),
    .vector_mask(vector_mask),
    .complete(complete),
    .complete_slot(complete_slot),
    .complete_meta(complete_meta),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .vec_meta(vec_meta),
    .vec_credit(vec_credit)
  );

endmodule
