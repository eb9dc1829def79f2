module lane_loader #(
  parameter int WINDOWS = 8
) (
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
  output logic [1:0]   bist_fail,
  input  logic         write_phase,
  input  logic         write_valid,
  input  logic [5:0]   write_address,
  input  logic [511:0] write_data,
  input  logic         write_single,
  input  logic         info_push,
  input  logic [5:0]   info_tenant,
  input  logic [13:0]  info_length,
  input  logic         start,
  input  logic         release_valid,
  input  logic [WINDOWS-1:0]   release_window,
  output logic         ready_valid,
  output logic [WINDOWS-1:0]   ready_window,
  output logic [7:0]   ready_visible,
  output logic [5:0]   ready_tenant,
  output logic [13:0]  ready_length,
  output logic [WINDOWS-1:0]   load_low,
  output logic [WINDOWS-1:0]   load_high,
  output logic [511:0] load_data
);

  typedef enum logic [1:0] {
    FIRST_READ,
    FIRST_LOAD,
    SECOND_READ,
    SECOND_LOAD
  } phase_t;

  phase_t              phase;
  logic                read_cycle;
  logic                read_enable;
  logic [5:0]          read_address;
  logic [4:0]          read_slot;
  logic [511:0]        read_data;
  logic                log_empty;
  logic                log_single;
  logic                log_pop;
  logic                info_empty;
  logic [27:0]         info_head;
  logic [7:0]          info_clipped;
  logic [7:0]          clipped;
  logic [7:0]          visible;
  logic [7:0]          packet_visible;
  logic                single;
  logic [WINDOWS-1:0]  busy;
  logic [WINDOWS-1:0]  free_window;
  logic [WINDOWS-1:0]  window;
  logic [63:0]         byte_mask;
  logic                mask_clock;
  logic [63:0]         low_mask;
  logic [63:0]         high_mask;
  logic                take_first;
  logic                take_second;
  logic                finish;
  logic                ready_empty;
  logic [WINDOWS+27:0] ready_head;

  assign read_cycle = ~write_phase;

  // header buffer, writes on even cycles and reads on odd ones
  mem_1rw_64x256 u_header_low (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(write_valid | read_enable),
    .we(write_valid),
    .addr(write_valid ? write_address : read_address),
    .wdata(write_data[255:0]),
    .rdata(read_data[255:0]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mem_1rw_64x256 u_header_high (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(write_valid | read_enable),
    .we(write_valid),
    .addr(write_valid ? write_address : read_address),
    .wdata(write_data[511:256]),
    .rdata(read_data[511:256]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  // one entry a written beat, flagging a first beat that is also the last
  lane_fifo #(
    .WIDTH(1),
    .ADDRESS_BITS(4)
  ) u_log (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push(write_valid),
    .entry_load(write_valid),
    .push_data(write_single),
    .pop(log_pop),
    .head(log_single),
    .empty(log_empty)
  );

  lane_fifo #(
    .WIDTH(28),
    .ADDRESS_BITS(3),
    .GATED(1'b1)
  ) u_info (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(info_push),
    .entry_load(info_push),
    .push_data({info_clipped, info_tenant, info_length}),
    .pop(finish),
    .head(info_head),
    .empty(info_empty)
  );

  // the length is clipped to 128 bytes on its way in
  assign info_clipped = (info_length > 14'd128) ? 8'd128 : info_length[7:0];
  assign clipped = info_head[27:20];

  // lowest free window register
  always_comb begin
    free_window = '0;
    for (int w = WINDOWS - 1; w >= 0; w--)
      if (!busy[w])
        free_window = WINDOWS'(1 << w);
  end

  // read sequence
  assign take_first = (phase == FIRST_READ) & read_cycle & ~log_empty & ~info_empty & (free_window != '0);
  assign take_second = (phase == SECOND_READ) & read_cycle & (single | ~log_empty);
  assign finish = (phase == SECOND_LOAD);
  assign log_pop = take_first | (take_second & ~single);
  assign read_enable = take_first | (take_second & ~single);
  assign read_address = {read_slot, take_second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= FIRST_READ;
      read_slot <= 5'd0;
      busy <= '0;
      load_low <= '0;
      load_high <= '0;
    end else begin
      case (phase)
        FIRST_READ:
          if (take_first)
            phase <= FIRST_LOAD;
        FIRST_LOAD:
          phase <= SECOND_READ;
        SECOND_READ:
          if (take_second)
            phase <= SECOND_LOAD;
        default:
          phase <= FIRST_READ;
      endcase
      if (finish)
        read_slot <= read_slot + 5'd1;
      busy <= (busy | (take_first ? free_window : '0)) & ~(release_valid ? release_window : '0);
      load_low <= take_first ? free_window : '0;
      load_high <= take_second ? window : '0;
    end
  end

  // visible length and byte masks
  assign visible = (log_single && clipped > 8'd64) ? 8'd64 : clipped;

  for (genvar i = 0; i < 64; i++) begin : mask
    assign low_mask[i] = (visible > 8'(i));
    assign high_mask[i] = (packet_visible > 8'(i + 64));
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      window <= free_window;
      single <= log_single;
      packet_visible <= visible;
    end
  end

  clock_gate u_mask_gate (
    .clk(clk),
    .enable(take_first | take_second),
    .test_enable(scan_en),
    .gclk(mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    byte_mask <= take_first ? low_mask : high_mask;
  end

  // bytes at or past the visible length load as zero
  for (genvar i = 0; i < 64; i++) begin : zero
    assign load_data[8*i +: 8] = read_data[8*i +: 8] & {8{byte_mask[i]}};
  end

  lane_fifo #(
    .WIDTH(WINDOWS + 28),
    .ADDRESS_BITS(3),
    .GATED(1'b1)
  ) u_ready (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(finish),
    .entry_load(finish),
    .push_data({window, packet_visible, info_head[19:0]}),
    .pop(start),
    .head(ready_head),
    .empty(ready_empty)
  );

  assign ready_valid = ~ready_empty;
  assign ready_window = ready_head[WINDOWS+27:28];
  assign ready_visible = ready_head[27:20];
  assign ready_tenant = ready_head[19:14];
  assign ready_length = ready_head[13:0];

endmodule
