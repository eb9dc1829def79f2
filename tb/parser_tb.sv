module parser_tb;

  import parser_model_pkg::*;
  import parser_bench_pkg::*;

  localparam int EXTRACTORS = parser_pkg::EXTRACTORS;
  localparam int CHAINS = parser_pkg::SCAN_CHAINS;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // a write to a lane's tables or rules is taken to be in force this many edges after its
  // response; a tenant commit is in force from its response on, since every lookup follows
  // the acceptance of its packet
  localparam int SETTLE = 12;

  localparam int CREDIT_AT_ONCE = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_STALL = 2;
  localparam int CREDIT_SLOW = 3;

  // one-beat packets from a lone stream
  localparam int SHORT_PACKET_CYCLES = 4;
  localparam int SHORT_WINDOW = 400;

  // clock, reset and test pins
  real period_ns;
  logic clk;
  logic sample;
  logic mclk;
  logic axi_phase;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic bist_mode;
  logic bist_done;
  logic bist_fail;

  // header streams
  logic hdr_valid [4];
  logic hdr_ready [4];
  logic [511:0] hdr_data [4];
  logic hdr_last [4];
  logic [5:0] hdr_tenant [4];
  logic [13:0] hdr_length [4];

  // vector out
  logic vec_valid;
  logic [511:0] vec_data;
  logic [63:0] vec_meta;
  logic vec_credit;

  // register access
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  parser dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_ready(hdr_ready[0]),
    .hdr0_data(hdr_data[0]),
    .hdr0_last(hdr_last[0]),
    .hdr0_tenant(hdr_tenant[0]),
    .hdr0_length(hdr_length[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_ready(hdr_ready[1]),
    .hdr1_data(hdr_data[1]),
    .hdr1_last(hdr_last[1]),
    .hdr1_tenant(hdr_tenant[1]),
    .hdr1_length(hdr_length[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_ready(hdr_ready[2]),
    .hdr2_data(hdr_data[2]),
    .hdr2_last(hdr_last[2]),
    .hdr2_tenant(hdr_tenant[2]),
    .hdr2_length(hdr_length[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_ready(hdr_ready[3]),
    .hdr3_data(hdr_data[3]),
    .hdr3_last(hdr_last[3]),
    .hdr3_tenant(hdr_tenant[3]),
    .hdr3_length(hdr_length[3]),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .vec_meta(vec_meta),
    .vec_credit(vec_credit),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // bench state
  string test_name;
  int seed;
  bench_random random;
  int errors;
  longint edge_count;
  bit mclk_rises;
  int reset_epoch;
  longint release_edge;
  longint watchdog_edge;
  bit started;
  longint bist_done_edge;

  parser_registers registers;
  parser_tables versions[$];
  longint version_start[$];
  longint version_end[$];
  longint ambiguous_packets;

  bench_packet stream_queue [4][$];
  bit stream_busy [4];
  bench_packet expected [4][$];
  int next_sequence [4];
  int packet_identifier;
  longint vectors_seen;
  longint port_vectors [4];
  longint last_vector_edge;
  longint last_progress_edge;
  bit log_checked;
  bench_packet checked [$];

  int held;
  int limit_check;
  int limit_pending;
  longint limit_pending_edge;
  int credit_mode;
  int credit_percent;
  int credit_interval;
  bit credit_force;
  bit credit_spurious;


  parser_loader standard_loader;
  bit [63:0] standard_tenant_entry;

  // clock: sample is raised just before each rising edge of clk, where every output
  // shows what the coming edge will see
  initial begin
    real half;
    real lead;
    clk = 1'b0;
    sample = 1'b0;
    mclk = 1'b0;
    axi_phase = 1'b1;
    edge_count = 0;
    mclk_rises = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6896;
    half = period_ns / 2.0;
    lead = half / 4.0;
    forever begin
      #((half - lead) * 1ns);
      edge_count = edge_count + 1;
      mclk_rises = !mclk;
      sample = 1'b1;
      #(lead * 1ns);
      clk = 1'b1;
      mclk = !mclk;
      #(half * 1ns);
      clk = 1'b0;
      sample = 1'b0;
      axi_phase = !mclk;
    end
  end

  // checks

  function automatic void error(string text);
    errors++;
    if (errors <= 25) $display("BENCH FAIL %s (edge %0d)", text, edge_count);
    if (errors >= 60) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("%0d vectors checked, %0d packets sent, %0d edges", vectors_seen, packet_identifier, edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  always @(posedge sample) begin
    if (edge_count > watchdog_edge) begin
      $display("BENCH FAIL watchdog in %s at edge %0d", test_name, edge_count);
      $finish;
    end
    if (outstanding() > 0 && edge_count - last_progress_edge > 4000 && credit_mode != CREDIT_STALL) begin
      $display("BENCH FAIL no vector for 4000 cycles with %0d packets outstanding", outstanding());
      $finish;
    end
  end

  function automatic int outstanding();
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) count += expected[i].size();
    return count;
  endfunction

  function automatic bit traffic_busy();
    for (int i = 0; i < 4; i++)
      if (stream_queue[i].size() > 0 || stream_busy[i] || expected[i].size() > 0) return 1'b1;
    return 1'b0;
  endfunction

  // table versions

  function automatic void record_change(longint at, parser_tables previous);
    versions[versions.size() - 1] = previous;
    versions.push_back(registers.tables);
    version_start.push_back(at);
    version_end.push_back(NEVER);
  endfunction

  function automatic void collapse_versions();
    versions.delete();
    version_start.delete();
    version_end.delete();
    versions.push_back(registers.tables);
    version_start.push_back(0);
    version_end.push_back(0);
  endfunction

  function automatic void prune_versions();
    longint oldest;
    oldest = edge_count;
    for (int i = 0; i < 4; i++)
      if (expected[i].size() > 0 && expected[i][0].accept_edge < oldest) oldest = expected[i][0].accept_edge;
    while (versions.size() > 1 && version_end[1] <= oldest) begin
      void'(versions.pop_front());
      void'(version_start.pop_front());
      void'(version_end.pop_front());
    end
  endfunction

  function automatic void expected_results(bench_packet item, longint at, ref parser_result_t results[$]);
    int first;
    int last;
    parser_tables window[$];
    first = 0;
    last = 0;
    for (int v = 0; v < versions.size(); v++) begin
      if (version_end[v] <= item.accept_edge) first = v;
      if (version_start[v] < at) last = v;
    end
    if (last < first) last = first;
    results.delete();
    if (first == last) begin
      results.push_back(parse(versions[first], item.packet));
      return;
    end
    ambiguous_packets++;
    for (int v = first; v <= last; v++) window.push_back(versions[v]);
    parse_versions(window, item.packet, results);
  endfunction

  // vector out and stage 0

  function automatic void handle_vector();
    parser_result_t seen;
    parser_result_t results[$];
    bench_packet item;
    int port;
    bit match;
    seen.vector = vec_data;
    seen.meta = vec_meta;
    port = vec_meta[7:6];
    vectors_seen++;
    last_vector_edge = edge_count;
    last_progress_edge = edge_count;
    if ($isunknown(vec_meta[7:6])) begin
      error($sformatf("vector with unknown port, meta %h", vec_meta));
      return;
    end
    if (expected[port].size() == 0) begin
      error($sformatf("vector on port %0d with no packet outstanding: %s", port, result_text(seen)));
      return;
    end
    port_vectors[port]++;
    item = expected[port].pop_front();
    item.out_edge = edge_count;
    expected_results(item, edge_count, results);
    match = 1'b0;
    foreach (results[i]) if (results[i] === seen) match = 1'b1;
    item.seen = seen;
    if (log_checked) checked.push_back(item);
    if (item.expected_status >= 0 && results.size() == 1 && results[0].meta[15:13] != item.expected_status)
      error($sformatf("packet %0d ends with status %0d in the model, the case needs %0d", item.identifier,
                      results[0].meta[15:13], item.expected_status));
    if (!match) begin
      error($sformatf("vector of packet %0d (port %0d, accepted at edge %0d) differs from the model", item.identifier, port, item.accept_edge));
      $display("  seen     %s", result_text(seen));
      foreach (results[i]) $display("  expected %s", result_text(results[i]));
    end
  endfunction

  int reset_low_edges;

  always @(posedge sample) begin
    if (rst_n !== 1'b1) begin
      reset_low_edges++;
      if (reset_low_edges == 6) check_entered();
      if (reset_low_edges == 10) check_quiet();
    end else begin
      reset_low_edges = 0;
      if (limit_pending_edge <= edge_count) begin
        limit_check = limit_pending;
        limit_pending_edge = NEVER;
      end
      if (vec_valid === 1'b1) begin
        if (bist_mode) error("vec_valid in MBIST mode");
        if (held + 1 > limit_check)
          error($sformatf("vector sent with %0d outstanding at a credit limit of %0d", held, limit_check));
        handle_vector();
        held++;
      end else if (vec_valid !== 1'b0 && edge_count - release_edge > 8) begin
        error("vec_valid unknown");
      end
      if (vec_credit === 1'b1) begin
        if (credit_spurious) credit_spurious = 1'b0;
        else if (held > 0) held--;
      end
      if (edge_count - release_edge > 8 && mclk_rises) begin
        if (axi_bvalid === 1'b1 && !write_active) error("write response with no write outstanding");
        if (axi_rvalid === 1'b1 && !read_active) error("read response with no read outstanding");
      end
      if (!bist_mode && edge_count - release_edge > 8 && (bist_done !== 1'b0 || bist_fail !== 1'b0))
        error("MBIST outputs not low in functional mode");
      if (bist_mode) begin
        for (int i = 0; i < 4; i++)
          if (hdr_ready[i] === 1'b1 && edge_count - release_edge > 8) error($sformatf("hdr%0d_ready in MBIST mode", i));
      end
      prune_versions();
    end
  end

  // every level enters reset four clk edges after rst_n falls, so the registers behind
  // these outputs are cleared at the fifth and the sixth sample of a reset sees them low
  task automatic check_entered();
    for (int i = 0; i < 4; i++)
      if (hdr_ready[i] !== 1'b0) error($sformatf("hdr%0d_ready not low at the fifth edge of reset", i));
    if (vec_valid !== 1'b0) error("vec_valid not low at the fifth edge of reset");
  endtask

  task automatic check_quiet();
    for (int i = 0; i < 4; i++)
      if (hdr_ready[i] !== 1'b0) error($sformatf("hdr%0d_ready not low in reset", i));
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) error("AXI ready not low in reset");
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) error("AXI response valid in reset");
    if (vec_valid !== 1'b0) error("vec_valid not low in reset");
  endtask

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      vec_credit = 1'b0;
    end else if (credit_force) begin
      credit_force = 1'b0;
      credit_spurious = held == 0;
      vec_credit = 1'b1;
    end else begin
      case (credit_mode)
        CREDIT_AT_ONCE: vec_credit = held > 0;
        CREDIT_RANDOM: vec_credit = held > 0 && random.chance(credit_percent);
        CREDIT_SLOW: vec_credit = held > 0 && edge_count % credit_interval == 0;
        default: vec_credit = 1'b0;
      endcase
    end
  end

  // the parser's AXI outputs may change only on edges where the master's clock rises
  logic [40:0] axi_outputs_before;
  bit axi_edge_before_rises;
  bit axi_check_armed;
  bit reset_fell;

  always @(negedge rst_n) reset_fell = 1'b1;

  always @(posedge sample) begin
    logic [40:0] now;
    now = {axi_awready, axi_wready, axi_bvalid, axi_bvalid === 1'b1 ? axi_bresp : 2'b00, axi_arready, axi_rvalid,
           axi_rvalid === 1'b1 ? {axi_rdata, axi_rresp} : 34'd0};
    if (axi_check_armed && rst_n === 1'b1 && !reset_fell && now !== axi_outputs_before && !axi_edge_before_rises)
      error($sformatf("AXI outputs changed on edge %0d, where the master's clock falls", edge_count - 1));
    axi_outputs_before = now;
    axi_edge_before_rises = mclk_rises;
    axi_check_armed = rst_n === 1'b1 && !reset_fell;
    reset_fell = 1'b0;
  end

  // reset

  task automatic reset_asserted();
    reset_epoch++;
    for (int i = 0; i < 4; i++) begin
      hdr_valid[i] = 1'b0;
      stream_queue[i].delete();
      expected[i].delete();
      next_sequence[i] = 0;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    vec_credit = 1'b0;
    held = 0;
    limit_check = 0;
    limit_pending_edge = NEVER;
    credit_force = 1'b0;
    credit_spurious = 1'b0;
    bist_done_edge = -1;
    registers.reset();
    collapse_versions();
    cancel_requests();
  endtask

  // reset is asserted early in a cycle, so that the release lands before a falling edge
  // and the bench can offer transfers from the first edge on
  task automatic pulse_reset(int cycles, real phase);
    @(posedge clk);
    #(phase * period_ns * 1ns);
    rst_n = 1'b0;
    reset_asserted();
    #(cycles * period_ns * 1ns);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    last_progress_edge = edge_count;
  endtask

  // streams

  task automatic accept_first_beat(int i, bench_packet item);
    item.packet.port = i;
    item.packet.sequence_number = next_sequence[i];
    next_sequence[i] = (next_sequence[i] + 1) % 32;
    item.accept_edge = edge_count;
    last_progress_edge = edge_count;
    expected[i].push_back(item);
  endtask

  task automatic stream_driver(int i);
    bench_packet item;
    int epoch;
    bit at_drive_point;
    bit aborted;
    at_drive_point = 1'b0;
    forever begin
      if (!at_drive_point) @(negedge clk);
      at_drive_point = 1'b0;
      if (rst_n !== 1'b1 || stream_queue[i].size() == 0) begin
        hdr_valid[i] = 1'b0;
        stream_busy[i] = 1'b0;
        continue;
      end
      item = stream_queue[i].pop_front();
      stream_busy[i] = 1'b1;
      epoch = reset_epoch;
      aborted = 1'b0;
      if (item.gap > 0) begin
        hdr_valid[i] = 1'b0;
        repeat (item.gap) @(negedge clk);
        aborted = epoch != reset_epoch;
      end
      for (int beat = 0; beat < item.beats && !aborted; beat++) begin
        if (beat > 0 && item.beat_gap > 0) begin
          hdr_valid[i] = 1'b0;
          repeat (item.beat_gap) @(negedge clk);
          aborted = epoch != reset_epoch;
          if (aborted) break;
        end
        hdr_valid[i] = 1'b1;
        hdr_data[i] = item.beat_data(beat);
        hdr_last[i] = beat == item.beats - 1;
        hdr_tenant[i] = beat == 0 ? item.packet.tenant : item.later_tenant;
        hdr_length[i] = beat == 0 ? item.packet.length : item.later_length;
        if (beat == 0) item.offer_edge = edge_count + 1;
        do @(posedge sample); while (hdr_ready[i] !== 1'b1 && epoch == reset_epoch);
        if (epoch != reset_epoch) begin
          aborted = 1'b1;
          break;
        end
        if (beat == 0) accept_first_beat(i, item);
        @(negedge clk);
        aborted = epoch != reset_epoch;
      end
      hdr_valid[i] = 1'b0;
      stream_busy[i] = 1'b0;
      at_drive_point = !aborted;
    end
  endtask

  initial begin
    for (int i = 0; i < 4; i++) begin
      hdr_valid[i] = 1'b0;
      hdr_data[i] = '0;
      hdr_last[i] = 1'b0;
      hdr_tenant[i] = '0;
      hdr_length[i] = '0;
      stream_busy[i] = 1'b0;
      next_sequence[i] = 0;
    end
  end

  initial fork
    stream_driver(0);
    stream_driver(1);
    stream_driver(2);
    stream_driver(3);
  join_none

  function automatic void send(int stream, bench_packet item);
    packet_identifier++;
    item.identifier = packet_identifier;
    stream_queue[stream].push_back(item);
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge sample);
  endtask

  task automatic wait_idle(int limit = 30000);
    int count;
    count = 0;
    while (traffic_busy() || (held > 0 && credit_mode != CREDIT_STALL)) begin
      @(posedge sample);
      count++;
      if (count > limit) begin
        error($sformatf("traffic did not drain, %0d packets outstanding", outstanding()));
        finish_run();
      end
    end
    wait_edges(4);
  endtask

  // AXI4-Lite master on the divided clock

  task automatic wait_master_edge();
    do @(posedge sample); while (!mclk_rises);
  endtask

  task automatic model_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, longint at,
                             output bit [1:0] response, output bit changed);
    parser_tables previous;
    register_target_t target;
    int index;
    int word;
    target = parser_registers::decode(address, index, word);
    if (target inside {TARGET_LENGTH_RULE, TARGET_WIDTH, TARGET_TENANT, TARGET_TRANSITION, TARGET_EXTRACT})
      previous = registers.tables.copy();
    response = registers.write(address, data, strobe, changed);
    if (changed) record_change(at, previous);
    if (target == TARGET_CREDIT_LIMIT && response == RESPONSE_OKAY) begin
      if (data[7:0] > limit_check) limit_check = data[7:0];
      limit_pending = data[7:0];
    end
  endtask

  // Two master processes serve the write and read channels, one transfer at a time each,
  // and callers queue a request and wait for its result. Verilator inlines every task that
  // waits, so the transfer code must stay in one place to keep the build small.
  typedef struct {
    longint identifier;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int order;
    int delay;
  } axi_request_t;

  typedef struct {
    bit completed;
    bit [1:0] response;
    bit [31:0] data;
    longint address_edge;
    longint data_edge;
    longint response_edge;
  } axi_result_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  axi_result_t write_results[longint];
  axi_result_t read_results[longint];
  longint write_issued;
  longint write_finished;
  longint read_issued;
  longint read_finished;
  axi_result_t last_write;
  bit write_active;
  bit read_active;

  function automatic void cancel_requests();
    axi_result_t result;
    result.completed = 1'b0;
    result.response = 2'b00;
    result.data = '0;
    result.address_edge = -1;
    result.data_edge = -1;
    result.response_edge = -1;
    foreach (write_requests[k]) write_results[write_requests[k].identifier] = result;
    foreach (read_requests[k]) read_results[read_requests[k].identifier] = result;
    if (write_requests.size() > 0) write_finished = write_requests[write_requests.size() - 1].identifier;
    if (read_requests.size() > 0) read_finished = read_requests[read_requests.size() - 1].identifier;
    write_requests.delete();
    read_requests.delete();
  endfunction

  // order 0 offers address and data together, 1 the address first, 2 the data first
  initial begin : write_master
    axi_request_t request;
    axi_result_t result;
    int epoch;
    bit address_sent;
    bit data_sent;
    bit changed;
    bit limit_write;
    bit tenant_write;
    bit [1:0] wanted;
    int waited;
    int index;
    int word;
    write_issued = 0;
    write_finished = 0;
    write_active = 1'b0;
    forever begin
      @(negedge clk);
      if (write_requests.size() == 0 || rst_n !== 1'b1) continue;
      request = write_requests.pop_front();
      write_active = 1'b1;
      epoch = reset_epoch;
      result.completed = 1'b0;
      result.response = 2'b00;
      result.data = request.data;
      result.address_edge = -1;
      result.data_edge = -1;
      result.response_edge = -1;
      wanted = 2'b00;
      changed = 1'b0;
      limit_write = parser_registers::decode(request.address, index, word) == TARGET_CREDIT_LIMIT;
      tenant_write = parser_registers::decode(request.address, index, word) == TARGET_TENANT;
      address_sent = request.order != 2;
      data_sent = request.order != 1;
      if (address_sent) begin
        axi_awvalid = 1'b1;
        axi_awaddr = request.address;
      end
      if (data_sent) begin
        axi_wvalid = 1'b1;
        axi_wdata = request.data;
        axi_wstrb = request.strobe;
      end
      axi_bready = request.delay == 0;
      waited = 0;
      while (result.response_edge < 0) begin
        wait_master_edge();
        if (epoch != reset_epoch) break;
        if (axi_bvalid === 1'b1 && (result.address_edge < 0 || result.data_edge < 0))
          error("write response before its address and data");
        if (axi_bready && axi_bvalid === 1'b1 && result.address_edge >= 0 && result.data_edge >= 0) begin
          result.response = axi_bresp;
          result.response_edge = edge_count;
        end
        if (axi_awvalid && axi_awready === 1'b1 && result.address_edge < 0) result.address_edge = edge_count;
        if (axi_wvalid && axi_wready === 1'b1 && result.data_edge < 0) result.data_edge = edge_count;
        if (result.address_edge >= 0 && result.data_edge >= 0 &&
            (result.address_edge == edge_count || result.data_edge == edge_count))
          model_write(request.address, request.data, request.strobe, edge_count, wanted, changed);
        @(negedge clk);
        if (epoch != reset_epoch) break;
        if (result.address_edge >= 0) axi_awvalid = 1'b0;
        if (result.data_edge >= 0) axi_wvalid = 1'b0;
        if (!data_sent && result.address_edge >= 0) begin
          axi_wvalid = 1'b1;
          axi_wdata = request.data;
          axi_wstrb = request.strobe;
          data_sent = 1'b1;
        end
        if (!address_sent && result.data_edge >= 0) begin
          axi_awvalid = 1'b1;
          axi_awaddr = request.address;
          address_sent = 1'b1;
        end
        if (result.address_edge >= 0 && result.data_edge >= 0 && result.response_edge < 0) begin
          waited++;
          if (waited >= request.delay) axi_bready = 1'b1;
        end
        if (result.response_edge >= 0) axi_bready = 1'b0;
      end
      if (epoch == reset_epoch) begin
        result.completed = 1'b1;
        if (changed) version_end[version_end.size() - 1] = result.response_edge + (tenant_write ? 0 : SETTLE);
        if (limit_write && wanted == RESPONSE_OKAY) limit_pending_edge = result.response_edge + 2;
        if (result.response !== wanted)
          error($sformatf("write of %h to %h answered %0d, expected %0d", request.data, request.address, result.response, wanted));
      end
      write_active = 1'b0;
      write_results[request.identifier] = result;
      if (request.identifier > write_finished) write_finished = request.identifier;
    end
  end

  initial begin : read_master
    axi_request_t request;
    axi_result_t result;
    int epoch;
    int waited;
    read_issued = 0;
    read_finished = 0;
    read_active = 1'b0;
    forever begin
      @(negedge clk);
      if (read_requests.size() == 0 || rst_n !== 1'b1) continue;
      request = read_requests.pop_front();
      read_active = 1'b1;
      epoch = reset_epoch;
      result.completed = 1'b0;
      result.response = 2'b00;
      result.data = '0;
      result.address_edge = -1;
      result.data_edge = -1;
      result.response_edge = -1;
      axi_arvalid = 1'b1;
      axi_araddr = request.address;
      axi_rready = request.delay == 0;
      waited = 0;
      while (result.response_edge < 0) begin
        wait_master_edge();
        if (epoch != reset_epoch) break;
        if (axi_rvalid === 1'b1 && result.address_edge < 0) error("read response before its address");
        if (axi_rready && axi_rvalid === 1'b1 && result.address_edge >= 0) begin
          result.data = axi_rdata;
          result.response = axi_rresp;
          result.response_edge = edge_count;
        end
        if (axi_arvalid && axi_arready === 1'b1 && result.address_edge < 0) result.address_edge = edge_count;
        @(negedge clk);
        if (epoch != reset_epoch) break;
        if (result.address_edge >= 0) axi_arvalid = 1'b0;
        if (result.address_edge >= 0 && result.response_edge < 0) begin
          waited++;
          if (waited >= request.delay) axi_rready = 1'b1;
        end
        if (result.response_edge >= 0) axi_rready = 1'b0;
      end
      result.completed = epoch == reset_epoch;
      read_active = 1'b0;
      read_results[request.identifier] = result;
      if (request.identifier > read_finished) read_finished = request.identifier;
    end
  end

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           input int order, input int delay, output axi_result_t result);
    axi_request_t request;
    write_issued++;
    request.identifier = write_issued;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.delay = delay;
    write_requests.push_back(request);
    while (write_finished < request.identifier) @(write_finished);
    result = write_results[request.identifier];
    write_results.delete(request.identifier);
  endtask

  task automatic axi_read(input bit [15:0] address, input int delay, output axi_result_t result);
    axi_request_t request;
    read_issued++;
    request.identifier = read_issued;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.order = 0;
    request.delay = delay;
    read_requests.push_back(request);
    while (read_finished < request.identifier) @(read_finished);
    result = read_results[request.identifier];
    read_results.delete(request.identifier);
  endtask

  task automatic cfg_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    axi_result_t result;
    axi_write(address, data, strobe, random.range(0, 2), random.range(0, 1), result);
    if (!result.completed) error($sformatf("write to %h cut short", address));
    last_write = result;
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    axi_result_t result;
    axi_read(address, random.range(0, 1), result);
    data = result.data;
    if (!result.completed) error($sformatf("read of %h cut short", address));
    else if (result.response != RESPONSE_OKAY) error($sformatf("read of %h answered %0d", address, result.response));
  endtask

  task automatic check_register(bit [15:0] address, bit [31:0] wanted, bit [1:0] wanted_response = RESPONSE_OKAY);
    axi_result_t result;
    axi_read(address, random.range(0, 1), result);
    if (!result.completed) error($sformatf("read of %h cut short", address));
    else if (result.response !== wanted_response || result.data !== wanted)
      error($sformatf("read of %h gave %h with response %0d, expected %h with %0d", address, result.data,
                      result.response, wanted, wanted_response));
  endtask

  task automatic check_model_register(bit [15:0] address);
    bit [31:0] wanted;
    bit [1:0] response;
    bit known;
    response = registers.read(address, wanted, known);
    check_register(address, wanted, response);
  endtask

  task automatic set_credit_limit(int limit);
    cfg_write(parser_pkg::ADDR_CREDIT_LIMIT, limit);
  endtask

  // tables

  task automatic write_words(bit [15:0] address, bit [31:0] words[$], bit skip_staged);
    for (int w = 0; w + 1 < words.size(); w++)
      if (!skip_staged || registers.stage[w] != words[w]) cfg_write(address + 4 * w, words[w]);
    cfg_write(address + 4 * (words.size() - 1), words[words.size() - 1]);
  endtask

  function automatic bit [15:0] tenant_address(int tenant);
    return 16'h1000 + 8 * tenant;
  endfunction

  function automatic bit [15:0] transition_address(int bank, int index);
    return 16'h4000 + 16'h0800 * bank + 8 * index;
  endfunction

  function automatic bit [15:0] extract_address(int index);
    return 16'h8000 + 16 * index;
  endfunction

  task automatic write_tenant(int tenant, bit [63:0] entry);
    bit [31:0] words[$];
    words = '{entry[31:0], entry[63:32]};
    write_words(tenant_address(tenant), words, 1'b1);
  endtask

  task automatic write_transition(int bank, int index, bit [63:0] entry);
    bit [31:0] words[$];
    words = '{entry[31:0], entry[63:32]};
    write_words(transition_address(bank, index), words, 1'b1);
  endtask

  task automatic write_extract(int index, bit [127:0] entry);
    bit [31:0] words[$];
    words = '{entry[31:0], entry[63:32], entry[95:64], entry[127:96]};
    write_words(extract_address(index), words, 1'b1);
  endtask

  // empty entries first, so that one staged zero serves all of them
  task automatic write_region(parser_loader loader, int base, int indices);
    int index;
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < indices; i++)
        for (int b = 0; b < 4; b++) begin
          index = (base + i) % 256;
          if ((loader.bank[b][index] == 0) == (pass == 0))
            write_transition(b, index, loader.bank[b][index]);
        end
  endtask

  task automatic load_rules_and_widths();
    for (int r = 0; r < 16; r++)
      if (standard_rule(r) != registers.tables.length_rule[r]) cfg_write(parser_pkg::ADDR_LENGTH_RULE + 4 * r, standard_rule(r));
    for (int c = 1; c < 8; c++)
      if (standard_width(c) != registers.tables.width[c]) cfg_write(parser_pkg::ADDR_WIDTH + 4 * c, standard_width(c));
  endtask

  task automatic load_standard(int tenants[$]);
    parser_graph graph;
    bit [63:0] entry;
    load_rules_and_widths();
    for (int x = 1; x <= EXTRACT_CHAIN; x++) write_extract(x, standard_instruction(x, EXTRACTORS));
    write_extract(EXTRACT_NONE, '0);
    standard_loader = new();
    entry = standard_tenant(0, 3, 31, 0, 15);
    graph = new(entry);
    add_standard_transitions(graph);
    if (!standard_loader.place(graph)) error("standard graph does not fit its region");
    standard_tenant_entry = graph.tenant;
    write_region(standard_loader, 0, 8);
    foreach (tenants[i]) write_tenant(tenants[i], standard_tenant_entry);
  endtask

  // tenant entry of the standard graph with other limits
  function automatic bit [63:0] standard_variant(int depth, int slice_first, int slice_last);
    bit [63:0] entry;
    entry = standard_tenant_entry;
    entry[54:50] = depth[4:0];
    entry[58:55] = slice_first[3:0];
    entry[62:59] = slice_last[3:0];
    return entry;
  endfunction

  // packets

  function automatic bench_packet stack_packet(header_kind_t kinds[$], int tenant, int length = 128,
                                               int beats = 2, int ihl = 5, int hop_words = 0);
    return make_stack_packet(random, kinds, tenant, length, beats, ihl, hop_words);
  endfunction

  function automatic bench_packet data_packet(bit [1023:0] data, int tenant, int length, int beats);
    return make_packet(random, data, tenant, length, beats);
  endfunction

  function automatic bench_packet random_traffic_packet(int tenant);
    return make_traffic_packet(random, tenant);
  endfunction

  function automatic bit [1023:0] four_header_data();
    return make_four_header_data(random);
  endfunction

  function automatic bench_packet chain_packet(int tenant, int headers, bit last_final);
    return make_chain_packet(random, tenant, headers, last_final);
  endfunction

  // lookups

  function automatic void find_transition(parser_loader loader, int state, int key, output int bank, output int index);
    bank = -1;
    index = -1;
    for (int x = 0; x < 256; x++)
      for (int b = 0; b < 4; b++)
        if (loader.bank[b][x][0] && loader.bank[b][x][8:1] == state[7:0] && loader.bank[b][x][24:9] == key[15:0]) begin
          bank = b;
          index = x;
        end
  endfunction

  // common start

  task automatic power_on_reset();
    rst_n = 1'b0;
    reset_asserted();
    repeat (20) @(negedge clk);
    @(posedge clk);
    #(0.25 * period_ns * 1ns);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    last_progress_edge = edge_count;
    wait_edges(10);
  endtask

  task automatic check_identity();
    check_register(parser_pkg::ADDR_ID, parser_pkg::ID_VALUE);
    check_register(parser_pkg::ADDR_ID_CONFIG, EXTRACTORS);
  endtask

  // workload: all streams saturated with four-header packets

  task automatic test_workload();
    int tenants[$];
    longint start_edge;
    longint start_count;
    longint counted;
    bit [1023:0] data;
    bench_packet item;
    tenants = '{0, 1, 2, 3};
    check_identity();
    load_standard(tenants);
    set_credit_limit(64);
    credit_mode = CREDIT_AT_ONCE;
    wait_edges(SETTLE);
    for (int n = 0; n < 660; n++)
      for (int i = 0; i < 4; i++) begin
        data = four_header_data();
        item = data_packet(data, random.range(0, 3), 128, 2);
        item.expected_status = MODEL_DONE;
        send(i, item);
      end
    while (vectors_seen == 0) @(posedge sample);
    wait_edges(300);
    start_edge = edge_count;
    start_count = vectors_seen;
    wait_edges(2000);
    counted = vectors_seen - start_count;
    for (int i = 0; i < 4; i++)
      if (stream_queue[i].size() == 0) error($sformatf("stream %0d ran dry inside the measured window", i));
    $display("FIGURE packets_per_cycle %0.3f", real'(counted) / 2000.0);
    $display("FIGURE workload_start_ns %0.1f", real'(start_edge) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(edge_count) * period_ns);
    if (counted < 2000) error($sformatf("%0d vectors in 2000 saturated cycles, one a cycle expected", counted));
    wait_idle();
    short_packets();
  endtask

  // rate of one-beat packets of one header from a stream alone
  task automatic short_packets();
    bit [63:0] entry;
    bench_packet item;
    longint start_count;
    longint counted;
    entry = standard_tenant_entry;
    entry[63] = 1'b1;
    write_tenant(4, entry);
    for (int n = 0; n < 400; n++) begin
      item = data_packet(four_header_data(), 4, random.range(14, 64), 1);
      item.expected_status = MODEL_DONE;
      send(1, item);
    end
    start_count = vectors_seen;
    while (vectors_seen == start_count) @(posedge sample);
    wait_edges(100);
    start_count = vectors_seen;
    wait_edges(SHORT_WINDOW);
    counted = vectors_seen - start_count;
    if (stream_queue[1].size() == 0) error("stream 1 ran dry inside the short-packet window");
    $display("FIGURE short_packets_per_cycle %0.3f", real'(counted) / real'(SHORT_WINDOW));

    // A vector that leaves a cycle late at the end of the window is not
    // counted, so one vector fewer than the window's packet times is allowed.
    if (counted < SHORT_WINDOW / SHORT_PACKET_CYCLES - 1)
      error($sformatf("%0d one-beat packets in %0d cycles, one every %0d cycles expected",
                      counted, SHORT_WINDOW, SHORT_PACKET_CYCLES));
    wait_idle();
  endtask

  // latency of lone packets at every start phase

  task automatic lone_packet(int stream, int phase, header_kind_t kinds[$], output int latency);
    bench_packet item;
    wait_idle();
    wait_edges(6);
    do @(posedge sample); while ((edge_count + 1) % 10 != phase);
    item = stack_packet(kinds, 0);
    item.expected_status = MODEL_DONE;
    send(stream, item);
    wait_idle();
    latency = item.out_edge - item.accept_edge;
  endtask

  task automatic test_latency();
    int tenants[$];
    header_kind_t four[$];
    header_kind_t five[$];
    int latency4;
    int latency5;
    int worst4;
    int worst5;
    int best4;
    tenants = '{0};
    load_standard(tenants);
    set_credit_limit(16);
    credit_mode = CREDIT_AT_ONCE;
    wait_edges(SETTLE);
    four = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_IPV4, HEADER_TCP};
    five = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_VLAN, HEADER_IPV4, HEADER_TCP};
    worst4 = 0;
    worst5 = 0;
    best4 = 1000;
    for (int stream = 0; stream < 4; stream++)
      for (int phase = 0; phase < (stream == 0 ? 10 : 5); phase++) begin
        lone_packet(stream, phase, four, latency4);
        lone_packet(stream, phase, five, latency5);
        if (latency4 > worst4) worst4 = latency4;
        if (latency4 < best4) best4 = latency4;
        if (latency5 > worst5) worst5 = latency5;
      end
    $display("latency of a four-header packet: %0d to %0d cycles, five headers up to %0d", best4, worst4, worst5);
    $display("FIGURE latency_cycles %0d", worst4);
    $display("FIGURE parse_loop_cycles %0d", worst5 - worst4);
    if (worst4 > 37) error($sformatf("latency %0d cycles, at most 37 allowed", worst4));

    // 34 cycles in the worse write phase of the header buffer and 33 in the other, so that a
    // cycle lost on the way shows although 37 still holds
    if (worst4 > 34 || best4 > 33)
      error($sformatf("latency %0d to %0d cycles, 33 to 34 expected", best4, worst4));
    if (worst5 - worst4 > 5) error($sformatf("parse loop %0d cycles, at most 5 allowed", worst5 - worst4));
  endtask

  // MBIST

  always @(posedge sample)
    if (rst_n === 1'b1 && bist_done === 1'b1 && bist_done_edge < 0) bist_done_edge = edge_count;

  function automatic int macro_number(string name);
    string rest;
    int lane;
    int digit;
    if (name == "u_tenant_table") return 69;
    if (name.len() > 17 && name.substr(0, 16) == "u_merge/u_reorder") return 60 + (name.getc(17) - 8'h30);
    if (name.len() < 9 || name.substr(0, 5) != "u_lane") return -1;
    lane = name.getc(6) - 8'h30;
    rest = name.substr(8, name.len() - 1);
    digit = rest.getc(rest.len() - 1) - 8'h30;
    if (rest == "u_header_low") return 15 * lane;
    if (rest == "u_header_high") return 15 * lane + 1;
    if (rest == "u_extract") return 15 * lane + 6;
    if (rest.len() == 7 && rest.substr(0, 5) == "u_bank") return 15 * lane + 2 + digit;
    if (rest.len() == 9 && rest.substr(0, 7) == "u_vector") return 15 * lane + 7 + digit;
    return -1;
  endfunction

  task automatic wait_bist(int limit);
    int count;
    count = 0;
    while (bist_done_edge < 0) begin
      @(posedge sample);
      count++;
      if (count > limit) begin
        error("bist_done did not rise");
        finish_run();
      end
    end
  endtask

  task automatic check_bist_results(bit [95:0] failing);
    if (bist_fail !== (failing != 0)) error($sformatf("bist_fail is %b", bist_fail));
    check_register(parser_pkg::ADDR_BIST_FAIL0, failing[31:0]);
    check_register(parser_pkg::ADDR_BIST_FAIL1, failing[63:32]);
    check_register(parser_pkg::ADDR_BIST_FAIL2, failing[95:64]);
    check_register(parser_pkg::ADDR_STATUS, failing != 0 ? 32'h7 : 32'h3);
  endtask

  task automatic run_march(bit [95:0] failing, bit figure);
    bit [31:0] status;
    bench_packet item;
    for (int i = 0; i < 4; i++) begin
      item = stack_packet('{HEADER_ETHERNET, HEADER_IPV4, HEADER_TCP}, 0);
      send(i, item);
    end
    wait_edges(40);
    if (bist_done_edge < 0) begin
      read_register(parser_pkg::ADDR_STATUS, status);
      if (bist_done_edge < 0 && status[1] !== 1'b0) error("STATUS shows MBIST done while the march runs");
    end
    wait_bist(25000);
    if (figure) begin
      $display("FIGURE bist_cycles %0d", bist_done_edge - release_edge + 1);
      if (bist_done_edge - release_edge + 1 > 20000) error("march longer than 20000 cycles");
      if (bist_done_edge - release_edge + 1 < 2560) error("march shorter than ten operations on 256 words");
    end
    wait_edges(4);
    check_bist_results(failing);
    for (int i = 0; i < 4; i++)
      if (expected[i].size() > 0) error("header beat accepted in MBIST mode");
  endtask

  // test_mode may be raised for a number of cycles from a given cycle of the march
  task automatic restart_march(bit [95:0] failing, int test_at = -1, int test_cycles = 0);
    int count;
    bist_done_edge = -1;
    cfg_write(parser_pkg::ADDR_BIST_CTRL, 1);
    count = 0;
    while (bist_done === 1'b1) begin
      @(posedge sample);
      count++;
      if (count > 64) begin
        error("bist_done stayed high after a write to BIST_CTRL");
        break;
      end
    end
    if (test_at >= 0) begin
      repeat (test_at) @(negedge clk);
      test_mode = 1'b1;
      repeat (test_cycles) @(negedge clk);
      test_mode = 1'b0;
    end
    bist_done_edge = -1;
    wait_bist(25000);
    wait_edges(4);
    check_bist_results(failing);
  endtask

  task automatic test_mbist();
    bit [95:0] every;
    run_march('0, 1'b1);

    // Test mode during the second element, at addresses that every macro has. The collars
    // hold all enables low in test mode, so the writes of ones there are lost and the reads
    // of the third element fail in every macro. A clean march then clears the fail bits.
    every = '0;
    every[parser_pkg::MACROS-1:0] = '1;
    restart_march(every, 280, 40);
    restart_march('0);
  endtask

  task automatic test_mbist_fault();
    string name;
    int number;
    bit [95:0] failing;
    if (!$value$plusargs("macro_fault=%s", name)) name = "u_lane2/u_bank1";
    number = macro_number(name);
    if (number < 0) begin
      error($sformatf("no macro named %s", name));
      return;
    end
    $display("fault in %s, macro %0d", name, number);
    failing = '0;
    failing[number] = 1'b1;
    run_march(failing, 1'b0);
    restart_march(failing);
  endtask

  // resets in mid-traffic

  bit first_write_done;
  bit first_read_done;
  axi_result_t first_write;
  axi_result_t first_read;
  axi_result_t cut_result;

  // chains keep every context busy, so that loaded windows wait for one
  task automatic background_traffic(int packets, bit chains = 1'b0);
    bench_packet item;
    for (int n = 0; n < packets; n++)
      for (int i = 0; i < 4; i++) begin
        if (chains && random.chance(30)) item = chain_packet(16, random.range(8, 16), 1'b1);
        else item = random_traffic_packet(random.range(0, 3));
        item.gap = random.chance(60) ? 0 : random.range(1, 4);
        send(i, item);
      end
  endtask

  bit release_rises;

  // edge 8 after a release on a rising edge of the master's clock is a falling one, so a
  // ready that is up by then is taken at edge 9
  function automatic bit accepted_in_window(longint at, bit master);
    longint last;
    last = release_edge + 7;
    if (master && release_rises) last = release_edge + 8;
    return at >= release_edge + 3 && at <= last;
  endfunction

  localparam int STATE_SPLIT = 8'h50;
  localparam int SPLIT_KEY = 16'h5a3c;
  localparam int SPLIT_BASE = 192;
  localparam int TENANT_SPLIT = 21;

  // the first key spans bytes 63 and 64, so it needs both beats of the packet
  task automatic load_split_key_tables();
    write_transition(0, SPLIT_BASE, transition_entry(STATE_SPLIT, SPLIT_KEY, STATE_SPLIT + 1, 0, 0, RULE_ZERO,
                                                     EXTRACT_ETHERNET, 1'b1));
    write_tenant(TENANT_SPLIT, tenant_entry(SPLIT_BASE, 0, 0, STATE_SPLIT, 504, 16, RULE_ZERO, EXTRACT_NONE, 31, 0, 15,
                                            1'b0));
  endtask

  function automatic bench_packet split_key_packet();
    bit [1023:0] data;
    data = random.bits1024();
    data[8 * 63 +: 8] = SPLIT_KEY[15:8];
    data[8 * 64 +: 8] = SPLIT_KEY[7:0];
    return data_packet(data, TENANT_SPLIT, 128, 2);
  endfunction

  task automatic test_reset();
    int tenants[$];
    bench_packet first[4];
    int phases[2];
    tenants = '{0, 1, 2, 3};
    load_standard(tenants);
    load_chain_tables();
    load_split_key_tables();
    set_credit_limit(8);
    credit_mode = CREDIT_RANDOM;
    credit_percent = 50;
    wait_edges(SETTLE);
    phases = '{0, 0};
    for (int pulse = 0; pulse < 10; pulse++) begin
      background_traffic(40, 1'b1);
      wait_edges(random.range(60, 140));

      // cut an AXI transfer at one of its cycles
      fork
        begin
          if (pulse < 8) axi_write(pulse % 2 ? parser_pkg::ADDR_STAGE0 + 4 : parser_pkg::ADDR_LENGTH_RULE + 60,
                                   random.word(), 4'hf, pulse % 3, pulse % 2, cut_result);
          else axi_read(parser_pkg::ADDR_ID, pulse % 2, cut_result);
        end
        begin
          repeat (pulse < 8 ? pulse : 2 * (pulse - 8) + 1) @(negedge clk);
          pulse_reset(16, 0.1 + 0.3 * random.range(0, 100) / 100.0);
        end
      join

      // transfers on every interface from the first cycle; every other time the first packet
      // pauses before its second beat, which its context must wait for
      release_rises = !mclk;
      phases[release_rises]++;
      for (int i = 0; i < 4; i++) begin
        if (pulse % 2) begin
          first[i] = split_key_packet();
          first[i].beat_gap = random.range(8, 16);
        end else begin
          first[i] = random_traffic_packet(random.range(0, 3));
        end
        send(i, first[i]);
      end
      credit_force = 1'b1;
      first_write_done = 1'b0;
      first_read_done = 1'b0;
      fork
        begin
          axi_write(parser_pkg::ADDR_CREDIT_LIMIT, 8, 4'hf, 0, 0, first_write);
          first_write_done = 1'b1;
        end
        begin
          axi_read(parser_pkg::ADDR_ID, 0, first_read);
          first_read_done = 1'b1;
        end
      join
      for (int i = 0; i < 4; i++)
        while (first[i].accept_edge < 0 && rst_n) @(posedge sample);
      for (int i = 0; i < 4; i++)
        if (!accepted_in_window(first[i].accept_edge, 1'b0))
          error($sformatf("stream %0d first beat accepted at edge %0d after reset, between 4 and 8 expected", i,
                          first[i].accept_edge - release_edge + 1));
      if (!first_write.completed || first_write.response !== RESPONSE_OKAY) error("first write after reset failed");
      if (!accepted_in_window(first_write.address_edge, 1'b1) || !accepted_in_window(first_write.data_edge, 1'b1))
        error($sformatf("first write after reset accepted at edges %0d and %0d", first_write.address_edge - release_edge + 1,
                        first_write.data_edge - release_edge + 1));
      if (!first_read.completed || first_read.response !== RESPONSE_OKAY || first_read.data !== parser_pkg::ID_VALUE)
        error($sformatf("first read after reset gave %h", first_read.data));
      if (!accepted_in_window(first_read.address_edge, 1'b1))
        error($sformatf("first read after reset accepted at edge %0d", first_read.address_edge - release_edge + 1));

      // the packets parse with the length rules and widths at their reset values
      wait_idle();
      check_register(parser_pkg::ADDR_CREDIT_OUTSTANDING, held);
      check_register(parser_pkg::ADDR_CREDIT_LIMIT, 8);
      check_register(parser_pkg::ADDR_STAGE0, 0);
      check_register(parser_pkg::ADDR_STAGE0 + 4, 0);
      load_rules_and_widths();
      wait_edges(SETTLE);
    end

    // vectors leaving one a cycle when rst_n falls
    credit_mode = CREDIT_AT_ONCE;
    for (int pulse = 0; pulse < 4; pulse++) begin
      set_credit_limit(0);
      background_traffic(6);
      wait_edges(400);
      set_credit_limit(255);
      for (int count = 0; vec_valid !== 1'b1; count++) begin
        if (count > 200) begin
          error("no vector left after CREDIT_LIMIT was raised");
          break;
        end
        @(posedge sample);
      end
      wait_edges(random.range(0, 3));
      pulse_reset(16, 0.1 + 0.3 * random.range(0, 100) / 100.0);
      wait_edges(12);
      load_rules_and_widths();
      wait_edges(SETTLE);
    end
    set_credit_limit(8);
    credit_mode = CREDIT_RANDOM;

    background_traffic(20);
    wait_idle();
    $display("resets released on a rising edge of the master's clock: %0d, on a falling edge: %0d", phases[1], phases[0]);
    if (phases[0] == 0 || phases[1] == 0) error("resets did not cover both phases of the divided clock");
  endtask

  // configuration writes during traffic

  typedef struct {
    bit extract;
    int bank;
    int index;
    bit [127:0] first;
    bit [127:0] second;
  } toggle_t;

  toggle_t toggles[$];
  longint commit_edges[$];
  bit commits_stop;

  function automatic void add_transition_toggle(int state, int key, bit [63:0] second);
    toggle_t toggle;
    find_transition(standard_loader, state, key, toggle.bank, toggle.index);
    toggle.extract = 1'b0;
    toggle.first = standard_loader.bank[toggle.bank][toggle.index];
    toggle.second = second;
    toggles.push_back(toggle);
  endfunction

  function automatic void add_extract_toggle(int index, bit [127:0] second);
    toggle_t toggle;
    toggle.extract = 1'b1;
    toggle.bank = 0;
    toggle.index = index;
    toggle.first = standard_instruction(index, EXTRACTORS);
    toggle.second = second;
    toggles.push_back(toggle);
  endfunction

  function automatic void build_toggles();
    bit [63:0] entry;
    bit [127:0] instruction;
    toggles.delete();
    entry = transition_entry(STATE_IPV4, 6, STATE_TCP, 0, 0, RULE_TCP, EXTRACT_UDP, 1'b1);
    add_transition_toggle(STATE_IPV4, 6, entry);
    entry = transition_entry(STATE_ETHERNET, 16'h8100, STATE_VLAN, 16, 12, RULE_VLAN, EXTRACT_VLAN, 1'b0);
    add_transition_toggle(STATE_ETHERNET, 16'h8100, entry);
    entry = transition_entry(STATE_VLAN, 16'h0800, STATE_IPV4, 72, 8, RULE_IPV4, EXTRACT_IPV4, 1'b0);
    entry[0] = 1'b0;
    add_transition_toggle(STATE_VLAN, 16'h0800, entry);
    instruction = standard_instruction(EXTRACT_UDP, EXTRACTORS);
    instruction[3:0] = 4'd9;
    add_extract_toggle(EXTRACT_TCP, instruction);
    instruction = standard_instruction(EXTRACT_SHORT, EXTRACTORS);
    instruction[3:0] = 4'd1;
    add_extract_toggle(EXTRACT_VLAN, instruction);
  endfunction

  // rewrites toggled entries until stopped, either with their current value or flipped
  // between their two values
  task automatic live_commits(bit keep, int spacing_low, int spacing_high);
    toggle_t toggle;
    bit [127:0] current;
    bit [127:0] value;
    bit [31:0] words[4];
    int count;
    int order[$];
    int swap;
    int other;
    bit staged;
    while (!commits_stop) begin
      toggle = toggles[random.range(0, toggles.size() - 1)];
      count = toggle.extract ? 4 : 2;
      current = toggle.extract ? registers.tables.extract[toggle.index] : registers.tables.bank[toggle.bank][toggle.index];
      value = keep ? current : (current == toggle.first ? toggle.second : toggle.first);
      for (int w = 0; w < 4; w++) words[w] = value[32 * w +: 32];
      order.delete();
      for (int w = 0; w < count; w++) order.push_back(w);
      staged = 1'b1;
      for (int w = 0; w + 1 < count; w++) if (registers.stage[w] != words[w]) staged = 1'b0;
      if (!keep || staged)
        for (int w = count - 1; w > 0; w--) begin
          other = random.range(0, w);
          swap = order[w];
          order[w] = order[other];
          order[other] = swap;
        end
      foreach (order[k]) begin
        repeat (random.range(spacing_low, spacing_high)) @(negedge clk);
        if (toggle.extract) cfg_write(extract_address(toggle.index) + 4 * order[k], words[order[k]]);
        else cfg_write(transition_address(toggle.bank, toggle.index) + 4 * order[k], words[order[k]]);
        if (order[k] == count - 1)
          commit_edges.push_back(last_write.address_edge > last_write.data_edge ? last_write.address_edge : last_write.data_edge);
      end
    end
  endtask

  // commits of one unchanged transition entry as fast as the register port takes them: its
  // lower word is staged once and every later write is to its last word
  task automatic fast_commits();
    toggle_t toggle;
    bit [63:0] current;
    toggle = toggles[0];
    current = registers.tables.bank[toggle.bank][toggle.index];
    cfg_write(transition_address(toggle.bank, toggle.index), current[31:0]);
    while (!commits_stop) begin
      cfg_write(transition_address(toggle.bank, toggle.index) + 4, current[63:32]);
      commit_edges.push_back(last_write.address_edge > last_write.data_edge ? last_write.address_edge : last_write.data_edge);
    end
  endtask

  // vectors of each stream over a window of steady traffic of four or five headers, with no
  // commits (0), commits of unchanged entries (1) or a run of commits at full rate (2)
  task automatic timed_window(int commits, int headers, int window, output longint vectors[4],
                              output int commit_count);
    header_kind_t kinds[$];
    bit [1023:0] data;
    longint start;
    longint stop;
    longint at_start[4];
    if (headers == 5) kinds = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_VLAN, HEADER_IPV4, HEADER_TCP};
    else kinds = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_IPV4, HEADER_TCP};
    for (int n = 0; n < (window + 400) / headers; n++)
      for (int i = 0; i < 4; i++) begin
        void'(build_stack(data, kinds, random));
        send(i, data_packet(data, random.range(0, 3), 128, 2));
      end
    start = vectors_seen;
    while (vectors_seen == start) @(posedge sample);
    wait_edges(200);
    commit_edges.delete();
    commits_stop = 1'b0;
    if (commits == 1)
      fork
        live_commits(1'b1, 1, 3);
      join_none
    if (commits == 2)
      fork
        fast_commits();
      join_none
    start = edge_count;
    at_start = port_vectors;
    wait_edges(window);
    stop = edge_count;
    for (int i = 0; i < 4; i++) vectors[i] = port_vectors[i] - at_start[i];
    commits_stop = 1'b1;
    for (int i = 0; i < 4; i++)
      if (stream_queue[i].size() == 0) error($sformatf("stream %0d ran dry inside the timed window", i));
    wait_idle();
    while (write_finished < write_issued) @(posedge sample);
    commit_count = 0;
    foreach (commit_edges[k]) if (commit_edges[k] > start && commit_edges[k] <= stop - 8) commit_count++;
  endtask

  task automatic test_config_live();
    int tenants[$];
    longint plain_vectors[4];
    longint commit_vectors[4];
    longint plain_total;
    longint commit_total;
    int commit_count;
    int unused;
    real cost;
    real worst;
    bench_packet item;
    longint start;
    tenants = '{0, 1, 2, 3};
    load_standard(tenants);
    build_toggles();
    set_credit_limit(64);
    credit_mode = CREDIT_AT_ONCE;
    wait_edges(SETTLE);

    // five-header packets keep every step slot of every lane busy, so each slot that a
    // commit takes shows as a fifth of a packet fewer in each lane
    timed_window(0, 5, 1500, plain_vectors, unused);
    timed_window(1, 5, 1500, commit_vectors, commit_count);
    plain_total = plain_vectors.sum();
    commit_total = commit_vectors.sum();
    $display("timed window: %0d vectors alone, %0d with %0d commits", plain_total, commit_total, commit_count);
    if (commit_count < 40) error($sformatf("only %0d commits landed inside the timed window", commit_count));
    else begin
      cost = real'(plain_total - commit_total) * 5.0 / 4.0 / real'(commit_count);
      $display("FIGURE commit_cost_cycles %0.2f", cost);
      if (cost > 1.2) error($sformatf("a commit costs %0.2f step slots in each lane, one expected", cost));
    end

    // A run of commits at full rate against four-header packets, which start a packet in every
    // fourth slot of each lane and need the spare windows to do so. Every lane on its own
    // must still lose one slot a commit.
    timed_window(0, 4, 1500, plain_vectors, unused);
    timed_window(2, 4, 1500, commit_vectors, commit_count);
    $display("timed window: %0d vectors alone, %0d with %0d commits at full rate", plain_vectors.sum(),
             commit_vectors.sum(), commit_count);
    if (commit_count < 100) error($sformatf("only %0d commits at full rate landed inside the timed window", commit_count));
    else begin
      worst = 0.0;
      for (int i = 0; i < 4; i++) begin
        cost = real'(plain_vectors[i] - commit_vectors[i]) * 4.0 / real'(commit_count);
        if (cost > worst) worst = cost;
        if (cost > 1.2) error($sformatf("a commit in a run at full rate costs lane %0d %0.2f step slots, one expected", i, cost));
      end
      $display("FIGURE commit_run_cost_cycles %0.2f", worst);
    end

    // entries that change under traffic, words in any order and spacing
    ambiguous_packets = 0;
    for (int n = 0; n < 220; n++)
      for (int i = 0; i < 4; i++) begin
        item = random_traffic_packet(random.range(0, 3));
        send(i, item);
      end
    commits_stop = 1'b0;
    fork
      live_commits(1'b0, 1, 20);
    join_none
    while (stream_queue[0].size() > 0 || stream_queue[3].size() > 0) @(posedge sample);
    commits_stop = 1'b1;
    wait_idle();
    while (write_finished < write_issued) @(posedge sample);
    $display("packets whose lookups could meet a commit: %0d", ambiguous_packets);
    if (ambiguous_packets < 20) error("too few packets met a commit");

    // credit limit lowered with vectors outstanding
    set_credit_limit(16);
    background_traffic(30);
    start = vectors_seen;
    while (vectors_seen < start + 10) @(posedge sample);
    credit_mode = CREDIT_STALL;
    start = edge_count;
    while (held < 16 && edge_count - start < 2000) @(posedge sample);
    if (held != 16) error($sformatf("stage 0 holds %0d vectors, 16 expected", held));
    set_credit_limit(4);
    check_register(parser_pkg::ADDR_CREDIT_OUTSTANDING, held);
    credit_mode = CREDIT_SLOW;
    credit_interval = 9;
    wait_edges(300);
    credit_mode = CREDIT_STALL;
    wait_edges(40);
    check_register(parser_pkg::ADDR_CREDIT_OUTSTANDING, held);
    if (held > 4) error($sformatf("%0d vectors outstanding over the limit of 4", held));
    set_credit_limit(32);
    credit_mode = CREDIT_AT_ONCE;
    wait_idle();
    check_register(parser_pkg::ADDR_CREDIT_OUTSTANDING, 0);
  endtask

  // error outcomes, slot reuse, lengths and widths

  localparam int STATE_SELECT = 8'h40;
  localparam int STATE_FINAL = 8'h41;
  localparam int STATE_KEY = 8'h42;
  localparam int STATE_RULE = 8'h43;
  localparam int STATE_RULE_END = 8'h44;
  localparam int STATE_FAR = 8'h45;
  localparam int STATE_CHAIN = 8'h60;
  localparam int SELECT_BASE = 64;
  localparam int CHAIN_BASE = 128;
  localparam int FAR_INSTRUCTION = 160;
  localparam int WIDE_INSTRUCTION = 64;
  localparam int WIDE_KEYS = 48;
  localparam int KEY_KEYS = 64;
  localparam int RULE_KEYS = 72;
  localparam int FAR_KEYS = 84;
  localparam int RANDOM_KEYS = 116;
  localparam int RANDOM_INSTRUCTION = 200;
  localparam int STATE_RANDOM = 8'h46;
  localparam int STATE_FILL = 8'h70;
  localparam int STATE_IDLE = 8'h71;
  localparam int STATE_IDLE_END = 8'h72;
  localparam int STATE_WAYS = 8'h78;
  localparam int IDLE_BASE = 144;
  localparam int WAYS_BASE = 176;
  localparam int IDLE_INSTRUCTION = 232;
  localparam int FILL_INSTRUCTION = 248;
  localparam int TENANT_IDLE_FULL = 18;
  localparam int TENANT_IDLE_SLICE = 19;
  localparam int TENANT_WAYS = 20;

  task automatic register_checks();
    axi_result_t result;
    check_identity();
    check_register(parser_pkg::ADDR_STATUS, 32'h1);
    check_register(parser_pkg::ADDR_CREDIT_LIMIT, 0);
    check_register(parser_pkg::ADDR_CREDIT_OUTSTANDING, 0);
    for (int w = 0; w < 3; w++) check_model_register(parser_pkg::ADDR_STAGE0 + 4 * w);
    cfg_write(parser_pkg::ADDR_CREDIT_LIMIT, 32'hffff_ffa5);
    check_model_register(parser_pkg::ADDR_CREDIT_LIMIT);
    for (int w = 0; w < 3; w++) begin
      cfg_write(parser_pkg::ADDR_STAGE0 + 4 * w, random.word());
      check_model_register(parser_pkg::ADDR_STAGE0 + 4 * w);
    end
    cfg_write(parser_pkg::ADDR_LENGTH_RULE + 4 * 5, 32'hffff_ffff);
    check_model_register(parser_pkg::ADDR_LENGTH_RULE + 4 * 5);
    cfg_write(parser_pkg::ADDR_WIDTH + 4 * 3, 32'hffff_ffff);
    check_model_register(parser_pkg::ADDR_WIDTH + 4 * 3);
    cfg_write(parser_pkg::ADDR_WIDTH, 32'h0000_0011);
    check_model_register(parser_pkg::ADDR_WIDTH);

    // partial strobes are refused and change nothing
    cfg_write(parser_pkg::ADDR_LENGTH_RULE + 4 * 5, 32'h0000_1234, 4'h3);
    check_model_register(parser_pkg::ADDR_LENGTH_RULE + 4 * 5);
    cfg_write(parser_pkg::ADDR_STAGE0, 32'h5555_aaaa, 4'h0);
    check_model_register(parser_pkg::ADDR_STAGE0);

    // write-only tables read as zero, holes in the map are refused
    check_model_register(tenant_address(3));
    check_model_register(transition_address(2, 17) + 4);
    check_model_register(extract_address(200) + 8);
    check_model_register(16'h000c);
    check_model_register(16'h0018);
    check_model_register(16'h0040);
    check_model_register(16'h0180);
    check_model_register(16'h2000);
    check_model_register(16'h6000);
    check_model_register(16'h9000);
    check_model_register(16'hfffc);
    cfg_write(16'h000c, 32'hffff_ffff);
    cfg_write(16'h7ff0, 32'hffff_ffff);
    for (int w = 0; w < 3; w++) check_register(parser_pkg::ADDR_BIST_FAIL0 + 4 * w, 0);

    // reads with slow ready, writes with every channel order
    axi_read(parser_pkg::ADDR_ID, 3, result);
    if (result.data !== parser_pkg::ID_VALUE || result.response !== RESPONSE_OKAY) error("read with a late ready failed");
    for (int order = 0; order < 3; order++) begin
      axi_write(parser_pkg::ADDR_STAGE0 + 8, 32'h0f0f_0000 + order, 4'hf, order, 3, result);
      check_model_register(parser_pkg::ADDR_STAGE0 + 8);
    end
    cfg_write(parser_pkg::ADDR_LENGTH_RULE + 4 * 5, 0);
    cfg_write(parser_pkg::ADDR_WIDTH + 4 * 3, 0);
    cfg_write(parser_pkg::ADDR_CREDIT_LIMIT, 0);
  endtask

  // source offsets of single 32-bit fields in a header at byte 100, ending at packet bits 1017 to 1343
  function automatic int far_offset(int index);
    int offsets[12];
    offsets = '{185, 190, 191, 192, 193, 200, 250, 300, 400, 472, 480, 511};
    return offsets[index];
  endfunction

  function automatic int width_of_set(int set, int code);
    int values[7];
    if (set < 4) return 7 * set + code;
    values = '{29, 30, 31, 32, 0, 33, 63};
    return values[code - 1];
  endfunction

  // instructions that place every width code at offsets 0 and 511 minus the width, and at 481 to 511
  task automatic load_wide_instructions(int set, output int count);
    int offsets[$];
    int codes[$];
    int chunk_offsets[$];
    int chunk_codes[$];
    int width;
    int step;
    bit [127:0] instruction;
    for (int code = 1; code < 8; code++) begin
      width = width_of_set(set, code);
      if (width > 32) width = 32;
      offsets.push_back(0);
      codes.push_back(code);
      offsets.push_back(511 - (width == 0 ? 1 : width));
      codes.push_back(code);
    end
    for (int offset = 481; offset < 512; offset++)
      for (int code = 1; code < 8; code++) begin
        offsets.push_back(offset);
        codes.push_back(code);
      end
    step = (offsets.size() + WIDE_KEYS * EXTRACTORS - 1) / (WIDE_KEYS * EXTRACTORS);
    count = 0;
    for (int k = 0; k < offsets.size(); k += step * EXTRACTORS) begin
      chunk_offsets.delete();
      chunk_codes.delete();
      for (int j = 0; j < EXTRACTORS && k + j * step < offsets.size(); j++) begin
        chunk_offsets.push_back(offsets[k + j * step]);
        chunk_codes.push_back(codes[k + j * step]);
      end
      instruction = extract_instruction(random.range(0, 15), chunk_offsets, chunk_codes, EXTRACTORS);
      write_extract(WIDE_INSTRUCTION + count, instruction);
      count++;
    end
  endtask

  task automatic load_error_tables();
    parser_loader loader;
    parser_graph graph;
    bit [63:0] entry;
    int seed;
    int offsets[$];
    int codes[$];
    int tenants[$];
    tenants = '{0, 15};
    load_standard(tenants);
    seed = standard_tenant_entry[15:12];
    write_tenant(1, standard_variant(31, 2, 9));
    write_tenant(2, standard_variant(31, 9, 3));
    write_tenant(3, standard_variant(2, 0, 15));
    write_tenant(4, standard_variant(0, 0, 15));
    write_tenant(14, standard_variant(1, 0, 15));
    write_tenant(5, tenant_entry(0, 3, seed, 8'h77, 96, 16, RULE_ETHERNET, EXTRACT_ETHERNET, 31, 0, 15, 1'b0));
    write_tenant(6, tenant_entry(0, 3, seed, STATE_ETHERNET, 96, 16, RULE_ETHERNET, EXTRACT_ETHERNET, 31, 0, 15, 1'b1));
    write_tenant(7, tenant_entry(0, 3, seed, STATE_ETHERNET, 500, 16, RULE_ETHERNET, EXTRACT_ETHERNET, 31, 0, 15, 1'b0));
    write_tenant(8, tenant_entry(0, 3, seed, STATE_ETHERNET, 96, 16, RULE_ETHERNET, EXTRACT_ETHERNET, 31, 0, 2, 1'b1));

    // selector: byte 0 of the packet picks the second header
    cfg_write(parser_pkg::ADDR_LENGTH_RULE + 4 * 10, length_rule_word(0, 0, 0, 14));
    cfg_write(parser_pkg::ADDR_LENGTH_RULE + 4 * 11, length_rule_word(0, 0, 0, 58));
    cfg_write(parser_pkg::ADDR_LENGTH_RULE + 4 * 12, length_rule_word(0, 0, 0, 100));
    cfg_write(parser_pkg::ADDR_LENGTH_RULE + 4 * 13, length_rule_word(8, 8, 0, 0));
    cfg_write(parser_pkg::ADDR_LENGTH_RULE + 4 * 14, length_rule_word(200, 13, 0, 0));
    cfg_write(parser_pkg::ADDR_LENGTH_RULE + 4 * 15, length_rule_word(500, 8, 1, 3));
    loader = new();
    entry = tenant_entry(SELECT_BASE, 6, 0, STATE_SELECT, 0, 8, RULE_ZERO, EXTRACT_NONE, 31, 0, 15, 1'b0);
    graph = new(entry);
    for (int k = 0; k < WIDE_KEYS; k++) graph.add(STATE_SELECT, k, STATE_FINAL, 0, 0, RULE_ZERO, WIDE_INSTRUCTION + k, 1'b1);
    for (int k = WIDE_KEYS; k < KEY_KEYS; k++)
      graph.add(STATE_SELECT, k, STATE_KEY, 160 + 22 * (k - WIDE_KEYS), k % 3 ? 16 : 17 + k % 15, RULE_ZERO, EXTRACT_NONE, 1'b0);
    for (int k = KEY_KEYS; k < RULE_KEYS; k++) graph.add(STATE_SELECT, k, STATE_RULE, 0, 0, 14 + k % 2, EXTRACT_NONE, 1'b0);
    graph.add(STATE_RULE, 0, STATE_RULE_END, 0, 0, RULE_ZERO, EXTRACT_SHORT, 1'b1);
    for (int k = RULE_KEYS; k < FAR_KEYS; k++) begin
      graph.add(STATE_SELECT, k, STATE_FAR, 0, 0, RULE_ZERO, FAR_INSTRUCTION + k - RULE_KEYS, 1'b1);
      offsets = '{far_offset(k - RULE_KEYS)};
      codes = '{W32};
      write_extract(FAR_INSTRUCTION + k - RULE_KEYS, extract_instruction(k % 16, offsets, codes, EXTRACTORS));
    end

    // random key positions, widths, rules and instructions
    for (int k = FAR_KEYS; k < RANDOM_KEYS; k++) begin
      offsets.delete();
      codes.delete();
      for (int j = 0; j < 10; j++) begin
        offsets.push_back(random.range(0, 511));
        codes.push_back(random.range(0, 7));
      end
      write_extract(RANDOM_INSTRUCTION + k - FAR_KEYS, extract_instruction(random.range(0, 15), offsets, codes, EXTRACTORS));
      graph.add(STATE_SELECT, k, STATE_RANDOM, random.range(0, 511), random.range(0, 31), random.range(10, 15),
                RANDOM_INSTRUCTION + k - FAR_KEYS, random.chance(50));
    end
    if (!loader.place(graph)) error("selector graph does not fit");
    write_region(loader, SELECT_BASE, 64);
    for (int t = 9; t <= 13; t++) begin
      entry = graph.tenant;
      entry[41:38] = t == 9 ? RULE_ZERO : t;
      write_tenant(t, entry);
    end
    load_chain_tables();
    load_idle_extractor_tables();
    load_way_tables();
  endtask

  // chain of four-byte headers keyed by their first byte
  task automatic load_chain_tables();
    parser_loader loader;
    parser_graph graph;
    bit [63:0] entry;
    loader = new();
    entry = tenant_entry(CHAIN_BASE, 4, 0, STATE_CHAIN, 0, 8, RULE_FOUR, EXTRACT_CHAIN, 31, 0, 15, 1'b0);
    graph = new(entry);
    for (int i = 0; i < 16; i++)
      graph.add(STATE_CHAIN + i, 8'h10 + i, STATE_CHAIN + i + 1, 0, 8, RULE_FOUR, i % 2 ? EXTRACT_CHAIN : EXTRACT_SHORT, i == 15);
    graph.add(STATE_CHAIN + 14, 8'hee, STATE_CHAIN + 15, 0, 8, RULE_FOUR, EXTRACT_VXLAN, 1'b1);
    if (!loader.place(graph)) error("chain graph does not fit");
    write_region(loader, CHAIN_BASE, 16);
    write_tenant(16, graph.tenant);
    entry = graph.tenant;
    entry[54:50] = 5;
    write_tenant(17, entry);
  endtask


  // Two steps fill every container, then key k picks a final instruction with first container
  // k whose only used extractor writes container 8, if it has one. The others have code 0 and
  // source offsets past the end of a one-beat packet. A second tenant starts at the key with
  // a slice of container 8 alone.
  task automatic load_idle_extractor_tables();
    parser_loader loader;
    parser_graph graph;
    bit [63:0] entry;
    int offsets[$];
    int codes[$];
    int used;
    for (int k = 0; k < 16; k++) begin
      offsets.delete();
      codes.delete();
      used = (24 - k) % 16;
      for (int j = 0; j < EXTRACTORS; j++) begin
        offsets.push_back(j == used ? 8 : 511 - j);
        codes.push_back(j == used ? W16 : 0);
      end
      write_extract(IDLE_INSTRUCTION + k, extract_instruction(k, offsets, codes, EXTRACTORS));
    end
    for (int half = 0; half < 2; half++) begin
      offsets.delete();
      codes.delete();
      for (int j = 0; j < EXTRACTORS; j++) begin
        offsets.push_back(32 * j + 16 * half);
        codes.push_back(W32);
      end
      write_extract(FILL_INSTRUCTION + half, extract_instruction(half ? 16 - EXTRACTORS : 0, offsets, codes, EXTRACTORS));
    end
    loader = new();
    entry = tenant_entry(IDLE_BASE, 4, 0, STATE_FILL, 0, 0, RULE_FOUR, FILL_INSTRUCTION, 31, 0, 15, 1'b0);
    graph = new(entry);
    graph.add(STATE_FILL, 0, STATE_IDLE, 0, 8, RULE_FOUR, FILL_INSTRUCTION + 1, 1'b0);
    for (int k = 0; k < 16; k++) graph.add(STATE_IDLE, k, STATE_IDLE_END, 0, 0, RULE_ZERO, IDLE_INSTRUCTION + k, 1'b1);
    if (!loader.place(graph)) error("idle extractor graph does not fit");
    write_region(loader, IDLE_BASE, 16);
    write_tenant(TENANT_IDLE_FULL, graph.tenant);
    write_tenant(TENANT_IDLE_SLICE, tenant_entry(IDLE_BASE, 4, graph.tenant[15:12], STATE_IDLE, 0, 8, RULE_FOUR,
                                                 EXTRACT_NONE, 31, 8, 8, 1'b0));
  endtask

  // Key k of the first header hits in the ways of mask k (two or more), each entry with its
  // own next state and instruction. Keys 11 and 12 add entries that almost match: invalid
  // ones, and ones with another key or state.
  task automatic load_way_tables();
    int masks[11];
    bit [7:0] index;
    bit [63:0] entry;
    masks = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15};
    for (int k = 0; k < 13; k++) begin
      index = transition_index(WAYS_BASE, 4, 0, STATE_WAYS, k);
      for (int w = 0; w < 4; w++) begin
        entry = transition_entry(STATE_WAYS, k, (16 << w) | k, 0, 0, RULE_ZERO, EXTRACT_ETHERNET + w, 1'b1);
        if (k < 11 && !masks[k][w]) entry = '0;
        if (k == 11 && w < 3) entry[0] = 1'b0;
        if (k == 12 && w == 0) entry[24:9] = k + 256;
        if (k == 12 && w == 1) entry[8:1] = STATE_WAYS + 1;
        write_transition(w, index, entry);
      end
    end
    write_tenant(TENANT_WAYS, tenant_entry(WAYS_BASE, 4, 0, STATE_WAYS, 0, 8, RULE_FOUR, EXTRACT_NONE, 31, 0, 15, 1'b0));
  endtask

  task automatic send_checked(int stream, bench_packet item, int status);
    item.expected_status = status;
    send(stream, item);
  endtask

  task automatic test_errors();
    bench_packet item;
    bit [1023:0] data;
    int kinds;
    int wide_count;
    header_kind_t stack[$];
    int length;

    register_checks();
    load_error_tables();
    set_credit_limit(32);
    credit_mode = CREDIT_AT_ONCE;
    wait_edges(SETTLE);

    // first-step endings reusing slots of full vectors
    for (int i = 0; i < 4; i++) begin
      for (int n = 0; n < 48; n++) begin
        item = data_packet(four_header_data(), 0, 128, 2);
        send_checked(i, item, MODEL_DONE);
      end
      for (int n = 0; n < 60; n++) begin
        item = data_packet(four_header_data(), 0, 128, 2);
        send_checked(i, item, MODEL_DONE);
        data = four_header_data();
        case (n % 6)
          0: send_checked(i, data_packet(data, 5, 128, 2), MODEL_MISS);
          1: send_checked(i, data_packet(data, 4, 128, 2), MODEL_DONE);
          2: send_checked(i, data_packet(data, 7, 64, 1), MODEL_TRUNCATED);
          3: send_checked(i, data_packet(data, 8, 128, 2), MODEL_DONE);
          4: send_checked(i, data_packet(data, 6, 128, 2), MODEL_DONE);
          default: send_checked(i, data_packet(data, 2, 128, 2), MODEL_DONE);
        endcase
      end
    end
    wait_idle();

    // depth, misses and slices later in the parse
    for (int i = 0; i < 4; i++) begin
      send_checked(i, data_packet(four_header_data(), 3, 128, 2), MODEL_DEPTH);
      send_checked(i, data_packet(four_header_data(), 14, 128, 2), MODEL_DEPTH);
      send_checked(i, data_packet(four_header_data(), 1, 128, 2), MODEL_DONE);
      stack = '{HEADER_ETHERNET, HEADER_IPV4, HEADER_IPV6};
      send_checked(i, stack_packet(stack, 0), MODEL_MISS);
      stack = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_IPV4, HEADER_UDP, HEADER_TCP};
      send_checked(i, stack_packet(stack, 0), MODEL_MISS);
      stack = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_VLAN, HEADER_VLAN, HEADER_IPV4, HEADER_TCP};
      send_checked(i, stack_packet(stack, 3), MODEL_DEPTH);
      send_checked(i, chain_packet(16, 16, 1'b1), MODEL_DONE);
      send_checked(i, chain_packet(16, 17, 1'b0), MODEL_DEPTH);
      send_checked(i, chain_packet(17, 16, 1'b1), MODEL_DEPTH);
      send_checked(i, chain_packet(16, 9, 1'b0), MODEL_MISS);
    end
    wait_idle();

    // extractors with code 0 write nothing, set no slice bit and never truncate
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 16; k++)
        for (int beats = 1; beats <= 2; beats++) begin
          data = random.bits1024();
          data[39:32] = k;
          send_checked(i, data_packet(data, TENANT_IDLE_FULL, 64 * beats, beats), MODEL_DONE);
          data = random.bits1024();
          data[7:0] = k;
          send_checked(i, data_packet(data, TENANT_IDLE_SLICE, 64 * beats, beats), MODEL_DONE);
        end

    // several ways hit, the lowest wins
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 13; k++) begin
        data = random.bits1024();
        data[7:0] = k;
        send_checked(i, data_packet(data, TENANT_WAYS, 128, 2), MODEL_DONE);
      end
    wait_idle();

    // a short packet after a full one of another tenant, back to back and alone
    stack = '{HEADER_ETHERNET, HEADER_IPV4, HEADER_TCP};
    for (int n = 0; n < 24; n++)
      for (int i = 0; i < 4; i++) begin
        send(i, data_packet(four_header_data(), 0, 128, 2));
        item = stack_packet(stack, 15, 60, n % 5 == 4 ? 2 : 1, random.range(5, 8));
        if (n >= 20) item.gap = 30;
        send(i, item);
      end
    wait_idle();

    // IPv4 header lengths and IPv6 hop-by-hop lengths
    for (int ihl = 5; ihl < 16; ihl++)
      for (int i = 0; i < 4; i++) begin
        if (i % 2) stack = '{HEADER_ETHERNET, HEADER_IPV4, HEADER_TCP};
        else stack = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_IPV4, HEADER_TCP};
        send_checked(i, stack_packet(stack, 0, 128, 2, ihl), MODEL_DONE);
      end
    for (int words = 0; words < 8; words++)
      for (int i = 0; i < 4; i++) begin
        if (i % 2) stack = '{HEADER_ETHERNET, HEADER_IPV6, HEADER_HOP, HEADER_TCP};
        else stack = '{HEADER_ETHERNET, HEADER_IPV6, HEADER_HOP, HEADER_UDP, HEADER_VXLAN};
        send(i, stack_packet(stack, i % 2 ? 0 : 15, 128, 2, 5, words));
      end
    wait_idle();

    // lengths and beat counts
    for (int i = 0; i < 4; i++) begin
      stack = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_IPV4, HEADER_TCP};
      send_checked(i, stack_packet(stack, 0, 0, 1), MODEL_TRUNCATED);
      send_checked(i, stack_packet(stack, 0, 13, 1), MODEL_TRUNCATED);
      send(i, stack_packet(stack, 0, 14, 1));
      send(i, stack_packet(stack, 0, 40, 2));
      send(i, stack_packet(stack, 0, 56, 1));
      send(i, stack_packet(stack, 0, 300, 1));
      send(i, stack_packet(stack, 0, 300, 3));
      send(i, stack_packet(stack, 0, 9000, 4));
      send(i, stack_packet(stack, 0, 16383, 2));
    end
    wait_idle();

    // selector: keys, length fields and extracted fields that end past the data
    for (int i = 0; i < 4; i++)
      for (int k = WIDE_KEYS; k < RANDOM_KEYS; k++)
        for (int t = 9; t <= 13; t++) begin
          data = random.bits1024();
          data[7:0] = k;
          length = random.chance(70) ? 128 : random.range(65, 127);
          if (random.chance(25) && t != 12) continue;
          item = data_packet(data, t, length, 2);
          if (t == 12 && k >= RULE_KEYS && k < FAR_KEYS)
            item.expected_status = 800 + far_offset(k - RULE_KEYS) + 32 <= 8 * length ? MODEL_DONE : MODEL_TRUNCATED;
          send(i, item);
        end
    wait_idle();

    // every width at offsets 0, 511 minus the width and 481 to 511
    for (int set = 0; set < 5; set++) begin
      for (int code = 1; code < 8; code++) cfg_write(parser_pkg::ADDR_WIDTH + 4 * code, width_of_set(set, code));
      load_wide_instructions(set, wide_count);
      wait_edges(SETTLE);
      for (int k = 0; k < wide_count; k++)
        for (int t = 9; t <= 13; t++) begin
          if (t == 12) continue;
          data = random.bits1024();
          data[7:0] = k;
          send(k % 4, data_packet(data, t, t == 13 && k % 3 == 0 ? random.range(64, 127) : 128, 2));
        end
      wait_idle();
    end
  endtask

  // depth limit 0 beside limits 1, 16 and 31

  function automatic int depth_limit(int index);
    int limits[4];
    limits = '{0, 1, 16, 31};
    return limits[index];
  endfunction

  // a limit of 0 leaves only the limit of 16 steps
  function automatic int depth_status(int limit, int headers);
    if (headers > 16 || (limit != 0 && headers > limit)) return MODEL_DEPTH;
    return MODEL_DONE;
  endfunction

  // Ethernet, VLAN tags, IPv4 and TCP
  function automatic bench_packet vlan_stack_packet(int tenant, int headers);
    header_kind_t stack[$];
    stack = '{HEADER_ETHERNET};
    repeat (headers - 3) stack.push_back(HEADER_VLAN);
    stack.push_back(HEADER_IPV4);
    stack.push_back(HEADER_TCP);
    return stack_packet(stack, tenant, 128, 2);
  endfunction

  // Tenants 0 to 3 take the standard graph, 4 to 7 its first header alone
  // and 8 to 11 the chain, each group at limits 0, 1, 16 and 31. The stacks
  // end after 3 to 20 headers and the chains after 16 and 17.
  task automatic test_depth0();
    int tenants[$];
    int stacks[$];
    int limit;
    bit [63:0] entry;
    bit [63:0] chain_entry;
    tenants.delete();
    load_standard(tenants);
    load_chain_tables();
    chain_entry = registers.tables.tenant[16];
    for (int d = 0; d < 4; d++) begin
      write_tenant(d, standard_variant(depth_limit(d), 0, 15));
      entry = standard_variant(depth_limit(d), 0, 15);
      entry[63] = 1'b1;
      write_tenant(4 + d, entry);
      entry = chain_entry;
      entry[54:50] = depth_limit(d);
      write_tenant(8 + d, entry);
    end
    set_credit_limit(32);
    credit_mode = CREDIT_AT_ONCE;
    wait_edges(SETTLE);

    stacks = '{3, 5, 16, 17, 20};
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < 4; i++)
        for (int d = 0; d < 4; d++) begin
          limit = depth_limit(d);
          send_checked(i, data_packet(four_header_data(), 4 + d, 128, 2), depth_status(limit, 1));
          foreach (stacks[k]) send_checked(i, vlan_stack_packet(d, stacks[k]), depth_status(limit, stacks[k]));
          send_checked(i, chain_packet(8 + d, 16, 1'b1), depth_status(limit, 16));
          send_checked(i, chain_packet(8 + d, 17, 1'b0), depth_status(limit, 17));
        end
    wait_idle();
  endtask

  // two protocol stacks with random fields, small credit limit

  task automatic test_traffic();
    int tenants[$];
    bench_packet item;
    tenants = '{0, 1, 2, 3};
    load_standard(tenants);
    set_credit_limit(3);
    credit_mode = CREDIT_RANDOM;
    credit_percent = 45;
    wait_edges(SETTLE);
    for (int n = 0; n < 150; n++)
      for (int i = 0; i < 4; i++) begin
        item = random_traffic_packet(random.range(0, 3));
        item.expected_status = MODEL_DONE;
        item.gap = random.chance(80) ? 0 : random.range(1, 6);
        send(i, item);
      end
    wait_idle();
  endtask

  // sixty-four tenants at half load of their regions

  task automatic test_hash();
    parser_loader loader;
    parser_graph graph;
    bit [63:0] entry;
    bit [63:0] entries[64];
    int base;
    int size;
    int slots;
    bit [15:0] first_keys[64][$];
    bit [15:0] second_keys[64][$];
    bit [15:0] key;
    int states[3];
    bit [1023:0] data;
    bench_packet item;
    int packets;
    int seeded;
    bit [7:0] used_states[$];

    load_rules_and_widths();
    write_extract(EXTRACT_NONE, '0);
    write_extract(EXTRACT_SHORT, standard_instruction(EXTRACT_SHORT, EXTRACTORS));
    loader = new();
    base = 200;
    seeded = 0;
    for (int t = 0; t < 64; t++) begin
      size = t < 16 ? 1 : (t < 56 ? 2 : 3);
      slots = 4 << size;
      used_states.delete();
      for (int s = 0; s < 3; s++) begin
        do states[s] = random.range(1, 255); while (states[s] inside {used_states});
        used_states.push_back(states[s]);
      end
      entry = tenant_entry(base % 256, size, 0, states[0], 0, t % 8 ? 16 : 16 + t % 16, RULE_TWO, EXTRACT_NONE, 31, 0, 15, 1'b0);
      graph = new(entry);
      for (int k = 0; k < slots / 4; k++) begin
        do key = random.word(); while (key inside {first_keys[t]});
        first_keys[t].push_back(key);
        graph.add(states[0], key, states[1], 0, 16, RULE_TWO, EXTRACT_NONE, 1'b0);
        do key = random.word(); while (key inside {second_keys[t]});
        second_keys[t].push_back(key);
        graph.add(states[1], key, states[2], 0, 0, RULE_TWO, EXTRACT_SHORT, 1'b1);
      end
      if (!loader.place(graph)) error($sformatf("no hash seed places tenant %0d", t));
      if (graph.tenant[15:12] != 0) seeded++;
      entries[t] = graph.tenant;
      base += 1 << size;
    end
    $display("loader: %0d of 64 tenants needed a seed other than 0", seeded);
    write_region(loader, 0, 256);
    for (int t = 0; t < 64; t++) write_tenant(t, entries[t]);
    set_credit_limit(32);
    credit_mode = CREDIT_AT_ONCE;
    wait_edges(SETTLE);

    packets = 0;
    for (int t = 0; t < 64; t++)
      for (int k = 0; k < first_keys[t].size(); k++) begin
        data = random.bits1024();
        data[7:0] = first_keys[t][k][15:8];
        data[15:8] = first_keys[t][k][7:0];
        data[23:16] = second_keys[t][k][15:8];
        data[31:24] = second_keys[t][k][7:0];
        item = data_packet(data, t, 64, 1);
        item.expected_status = MODEL_DONE;
        send(packets % 4, item);
        packets++;
      end
    wait_idle();
    $display("%0d packets walked %0d transitions", packets, 2 * packets);

    // a region size above 8 spans every index
    for (int t = 0; t < 4; t++) begin
      entry = entries[t];
      entry[11:8] = 9 + 2 * t;
      write_tenant(t, entry);
    end
    wait_edges(SETTLE);
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < first_keys[t].size(); k++) begin
        data = random.bits1024();
        data[7:0] = first_keys[t][k][15:8];
        data[15:8] = first_keys[t][k][7:0];
        data[23:16] = second_keys[t][k][15:8];
        data[31:24] = second_keys[t][k][7:0];
        send(k % 4, data_packet(data, t, 64, 1));
      end
    wait_idle();
  endtask

  // tenant drained after a region is reassigned

  task automatic test_drain();
    parser_loader loader;
    parser_graph graph;
    bit [63:0] entry;
    bit [63:0] old_entry;
    bit [63:0] new_entry;
    bit [63:0] other_entry;
    parser_tables old_tables;
    parser_result_t old_result;
    bench_packet item;
    longint commit_edge;
    longint commit_done_edge;
    longint last_old;
    longint read_edges[$];
    longint answer_edges[$];
    bit [31:0] read_values[$];
    axi_result_t result;
    int old_count;
    int in_flight;
    bit seen_new[4];
    int tenants[$];
    bit checked_late;

    tenants.delete();
    load_standard(tenants);
    old_entry = standard_variant(31, 0, 15);
    write_tenant(5, old_entry);

    // the same graph in a second region; the narrower slice marks the packets that use it
    loader = new();
    entry = standard_tenant(8, 3, 31, 0, 14);
    entry[49:42] = EXTRACT_SHORT;
    graph = new(entry);
    add_standard_transitions(graph);
    if (!loader.place(graph)) error("second region does not fit");
    write_region(loader, 8, 8);
    new_entry = graph.tenant;

    set_credit_limit(4);
    credit_mode = CREDIT_SLOW;
    credit_interval = 6;
    wait_edges(SETTLE);
    log_checked = 1'b1;
    checked.delete();
    for (int n = 0; n < 24; n++)
      for (int i = 0; i < 4; i++) send(i, data_packet(four_header_data(), 5, 128, 2));
    wait_edges(150);

    old_tables = registers.tables.copy();
    write_tenant(5, new_entry);
    commit_done_edge = last_write.response_edge;
    commit_edge = last_write.address_edge > last_write.data_edge ? last_write.address_edge : last_write.data_edge;
    for (int n = 0; n < 6; n++)
      for (int i = 0; i < 4; i++) send(i, data_packet(four_header_data(), 5, 128, 2));

    // poll STATUS while the old packets drain
    fork
      begin
        wait_edges(250);
        credit_mode = CREDIT_AT_ONCE;
      end
    join_none
    while (traffic_busy() || read_values.size() < 4) begin
      axi_read(parser_pkg::ADDR_STATUS, 0, result);
      read_edges.push_back(result.address_edge);
      answer_edges.push_back(result.response_edge);
      read_values.push_back(result.data);
      if (read_values.size() > 2000) break;
    end
    wait_edges(24);
    axi_read(parser_pkg::ADDR_STATUS, 0, result);
    read_edges.push_back(result.address_edge);
    answer_edges.push_back(result.response_edge);
    read_values.push_back(result.data);
    log_checked = 1'b0;

    // sort the packets by the tenant entry they used
    last_old = -1;
    old_count = 0;
    in_flight = 0;
    seen_new = '{0, 0, 0, 0};
    foreach (checked[k]) begin
      item = checked[k];
      old_result = parse(old_tables, item.packet);
      if (item.seen === old_result) begin
        old_count++;
        if (item.out_edge > last_old) last_old = item.out_edge;
        if (item.out_edge > commit_edge) in_flight++;
        if (seen_new[item.packet.port]) error($sformatf("packet %0d used the old entry after a newer packet of its stream", item.identifier));
      end else begin
        seen_new[item.packet.port] = 1'b1;
      end
    end
    $display("old entry: %0d packets, %0d left after the commit, the last at edge %0d (commit at %0d)", old_count, in_flight, last_old, commit_edge);
    if (in_flight == 0) error("no packet of the old entry was in flight at the commit");
    checked_late = 1'b0;
    foreach (read_values[k]) begin
      if (read_edges[k] <= commit_done_edge) continue;
      if (read_values[k][0] && answer_edges[k] <= last_old)
        error($sformatf("STATUS[0] read 1 at edge %0d before the last old packet left at %0d", answer_edges[k], last_old));
      if (!read_values[k][0] && read_edges[k] >= last_old + 16)
        error($sformatf("STATUS[0] read 0 at edge %0d, the last old packet left at %0d", read_edges[k], last_old));
      if (read_values[k][0] == 0 && answer_edges[k] <= last_old) checked_late = 1'b1;
    end
    if (!checked_late) error("no read of STATUS[0] fell between the commit and the last old packet");

    // reuse the released rows for another tenant
    loader = new();
    entry = tenant_entry(0, 3, 0, STATE_VLAN, 96, 16, RULE_ETHERNET, EXTRACT_IPV4, 31, 0, 15, 1'b0);
    graph = new(entry);
    graph.add(STATE_VLAN, 16'h8100, STATE_ETHERNET, 16, 16, RULE_VLAN, EXTRACT_TCP, 1'b0);
    graph.add(STATE_ETHERNET, 16'h0800, STATE_TCP, 72, 8, RULE_IPV4, EXTRACT_VLAN, 1'b0);
    graph.add(STATE_TCP, 6, STATE_IPV4, 0, 0, RULE_TCP, EXTRACT_ETHERNET, 1'b1);
    if (!loader.place(graph)) error("reused region does not fit");
    write_region(loader, 0, 8);
    other_entry = graph.tenant;
    write_tenant(6, other_entry);
    check_register(parser_pkg::ADDR_STATUS, 32'h1);
    wait_edges(SETTLE);
    set_credit_limit(16);
    for (int n = 0; n < 20; n++)
      for (int i = 0; i < 4; i++) begin
        send_checked(i, data_packet(four_header_data(), 5 + (n + i) % 2, 128, 2), MODEL_DONE);
      end
    wait_idle();
  endtask

  // one-header and sixteen-header packets, commits and credit stalls

  task automatic test_stress();
    int tenants[$];
    bench_packet item;
    int pick;
    tenants = '{0, 1, 2, 3};
    load_standard(tenants);
    write_tenant(6, tenant_entry(0, 3, standard_tenant_entry[15:12], STATE_ETHERNET, 96, 16, RULE_ETHERNET,
                                 EXTRACT_ETHERNET, 31, 0, 15, 1'b1));
    load_chain_tables();
    build_toggles();
    set_credit_limit(random.range(2, 16));
    credit_mode = CREDIT_AT_ONCE;
    wait_edges(SETTLE);
    for (int n = 0; n < 110; n++)
      for (int i = 0; i < 4; i++) begin
        pick = random.range(0, 99);
        if (pick < 30) item = data_packet(four_header_data(), 6, random.range(14, 64), 1);
        else if (pick < 55) item = chain_packet(16, 16, 1'b1);
        else if (pick < 60) item = chain_packet(16, 17, 1'b0);
        else item = random_traffic_packet(random.range(0, 3));
        item.gap = random.chance(70) ? 0 : random.range(1, 3);
        send(i, item);
      end
    commits_stop = 1'b0;
    fork
      live_commits(1'b0, 1, 12);
    join_none
    while (traffic_busy()) begin
      credit_mode = random.range(0, 3);
      credit_percent = random.range(20, 90);
      credit_interval = random.range(2, 6);
      wait_edges(credit_mode == CREDIT_STALL ? random.range(20, 120) : random.range(60, 240));
    end
    commits_stop = 1'b1;
    credit_mode = CREDIT_AT_ONCE;
    wait_idle();
    while (write_finished < write_issued) @(posedge sample);
    $display("packets whose lookups could meet a commit: %0d", ambiguous_packets);
  endtask

  initial begin
    errors = 0;
    started = 1'b0;
    bist_done_edge = -1;
    reset_epoch = 0;
    release_edge = 0;
    watchdog_edge = 60000;
    ambiguous_packets = 0;
    packet_identifier = 0;
    vectors_seen = 0;
    port_vectors = '{0, 0, 0, 0};
    last_vector_edge = 0;
    last_progress_edge = 0;
    log_checked = 1'b0;
    held = 0;
    limit_check = 0;
    limit_pending = 0;
    limit_pending_edge = NEVER;
    credit_mode = CREDIT_AT_ONCE;
    credit_percent = 50;
    credit_interval = 4;
    credit_force = 1'b0;
    credit_spurious = 1'b0;
    reset_low_edges = 0;
    axi_check_armed = 1'b0;
    axi_edge_before_rises = 1'b0;
    axi_outputs_before = '0;
    reset_fell = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    vec_credit = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));
    registers = new(EXTRACTORS);
    collapse_versions();
    bist_mode = test_name == "mbist" || test_name == "mbist_fault";

    power_on_reset();
    started = 1'b1;
    if (!(test_name inside {"workload", "latency", "mbist", "mbist_fault", "reset", "config_live", "errors",
                            "depth0", "traffic", "hash", "drain", "stress"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // one process a test keeps each in a function of its own in the build
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset") begin
      test_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config_live") begin
      test_config_live();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "depth0") begin
      test_depth0();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "traffic") begin
      test_traffic();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "hash") begin
      test_hash();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "drain") begin
      test_drain();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stress") begin
      test_stress();
      finish_run();
    end
  end

endmodule
