module reset_xcheck_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam int CHAINS = 80;
  localparam real PERIOD = 689.6;
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_EDGE = 20;
  localparam int WINDOW = 200;
  localparam int CONTROLS = 11;

  logic clk;
  logic rst_n;
  logic axi_phase;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic bist_mode;
  logic bist_done;
  logic bist_fail;

  logic hdr_valid [4];
  logic hdr_ready [4];
  logic [511:0] hdr_data [4];
  logic hdr_last [4];
  logic [5:0] hdr_tenant [4];
  logic [13:0] hdr_length [4];

  logic vec_valid;
  logic [511:0] vec_data;
  logic [63:0] vec_meta;
  logic vec_credit;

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

  string names [CONTROLS] = '{"hdr0_ready", "hdr1_ready", "hdr2_ready", "hdr3_ready", "vec_valid",
                              "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid",
                              "bist_done"};

  function automatic logic [CONTROLS:0] controls();
    return {bist_fail, bist_done, axi_rvalid, axi_bvalid, axi_arready, axi_wready, axi_awready,
            vec_valid, hdr_ready[3], hdr_ready[2], hdr_ready[1], hdr_ready[0]};
  endfunction

  function automatic string control_name(int index);
    return index < CONTROLS ? names[index] : "bist_fail";
  endfunction

  // inputs, all known from time 0
  initial begin
    if (!$value$plusargs("bist_mode=%b", bist_mode)) bist_mode = 1'b0;
    clk = 1'b0;
    rst_n = 1'b0;
    axi_phase = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    vec_credit = 1'b0;
    for (int i = 0; i < 4; i++) begin
      hdr_valid[i] = 1'b0;
      hdr_data[i] = '0;
      hdr_last[i] = 1'b0;
      hdr_tenant[i] = '0;
      hdr_length[i] = '0;
    end
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  always #(PERIOD / 2.0) clk = !clk;

  // axi_phase is high in every second cycle, the one that ends on a rise of the master's clock
  always @(negedge clk) axi_phase <= !axi_phase;

  // reset and check window
  int edges_after_release;
  bit released;
  int failures;
  int known_from [CONTROLS+1];
  bit reported [CONTROLS+1];
  int reset_edges;
  int known_in_reset;

  function automatic bit checking();
    return released && edges_after_release >= FIRST_EDGE && edges_after_release <= FIRST_EDGE + WINDOW;
  endfunction

  initial begin
    edges_after_release = 0;
    released = 1'b0;
    failures = 0;
    foreach (known_from[i]) known_from[i] = -1;
    foreach (reported[i]) reported[i] = 1'b0;
    reset_edges = 0;
    known_in_reset = -1;

    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    released = 1'b1;
    $display("rst_n released after %0d cycles, bist_mode %b", RESET_CYCLES, bist_mode);
    if (known_in_reset < 0)
      $display("  controls still unknown at the release");
    else
      $display("  controls known from edge %0d of reset", known_in_reset);

    wait (edges_after_release == FIRST_EDGE + WINDOW + 1);
    for (int i = 0; i <= CONTROLS; i++)
      if (known_from[i] < 0)
        $display("  %s never known", control_name(i));
      else
        $display("  %s known from edge %0d", control_name(i), known_from[i]);
    if (failures == 0)
      $display("XCHECK PASS bist_mode %b, edges %0d to %0d", bist_mode, FIRST_EDGE, FIRST_EDGE + WINDOW);
    else
      $display("XCHECK FAIL bist_mode %b, %0d unknown samples", bist_mode, failures);
    $finish;
  end

  // Samples are taken in the active region of each edge, before the edge's own
  // register updates, so each sample shows what that edge captures. Each output
  // is reported once, at its first unknown sample.
  task automatic sample(string edge_name);
    logic [CONTROLS:0] now;
    now = controls();
    for (int i = 0; i <= CONTROLS; i++) begin
      if ($isunknown(now[i])) begin
        known_from[i] = -1;
        if (checking()) begin
          failures++;
          if (!reported[i])
            $error("reset X check: %s is %b at the %s edge %0d after rst_n rose (bist_mode %b)",
                   control_name(i), now[i], edge_name, edges_after_release, bist_mode);
          reported[i] = 1'b1;
        end
      end else if (known_from[i] < 0) begin
        known_from[i] = edges_after_release;
      end
    end
  endtask

  // a start from X shows as unknown controls in the first edges of reset
  always @(posedge clk) begin
    if (!released) begin
      reset_edges++;
      if (known_in_reset < 0 && !$isunknown(controls())) known_in_reset = reset_edges;
    end
  end

  always @(posedge clk) begin
    if (released) begin
      edges_after_release++;
      sample("rising");
    end
  end

  always @(negedge clk) if (released) sample("falling");

  // with no valid response the response fields are not checked
  always @(posedge clk) begin
    if (checking() && axi_bvalid === 1'b1 && $isunknown(axi_bresp))
      $error("reset X check: axi_bresp is %b with axi_bvalid high", axi_bresp);
    if (checking() && axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
      $error("reset X check: axi_rresp or axi_rdata unknown with axi_rvalid high");
  end

endmodule
