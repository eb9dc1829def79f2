module lane_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_mode,
  input  logic         hdr_valid,
  input  logic         hdr_last,
  input  logic [511:0] hdr_data,
  input  logic [5:0]   hdr_tenant,
  input  logic [13:0]  hdr_length,
  output logic         hdr_ready,
  output logic         tenant_req_valid,
  output logic [5:0]   tenant_req_tenant,
  input  logic         start,
  input  logic         response,
  output logic         write_phase,
  output logic         write_valid,
  output logic [5:0]   write_address,
  output logic [511:0] write_data,
  output logic         write_single,
  output logic         info_push,
  output logic [5:0]   info_tenant,
  output logic [13:0]  info_length
);

  localparam int PENDING_LIMIT = 8;
  localparam int REQUEST_LIMIT = 4;

  logic         pin_valid;
  logic         pin_last;
  logic [511:0] pin_data;
  logic [5:0]   pin_tenant;
  logic [13:0]  pin_length;
  logic         ready_seen;
  logic         accepted;
  logic         first_beat;
  logic         kept;
  logic [1:0]   beat_number;
  logic [1:0]   beat_number_next;
  logic [4:0]   slot;
  logic [5:0]   pin_address;
  logic         pin_single;
  logic [3:0]   pending;
  logic [3:0]   pending_next;
  logic [2:0]   outstanding;
  logic [2:0]   outstanding_next;
  logic         first_next;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_head;
  logic         skid_tail;
  logic         skid_push;
  logic         skid_pop;
  logic         direct;
  logic         ready_next;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid <= hdr_valid;
      ready_seen <= hdr_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_last <= hdr_last;
    pin_data <= hdr_data;
    pin_tenant <= hdr_tenant;
    pin_length <= hdr_length;
  end

  assign accepted = pin_valid & ready_seen;

  // beat numbering, beats after the second are dropped
  assign first_beat = (beat_number == 2'd0);
  assign kept = accepted & (beat_number != 2'd2);
  assign pin_address = {slot, beat_number[0]};
  assign pin_single = pin_last;

  always_comb begin
    beat_number_next = beat_number;
    if (accepted) begin
      if (pin_last)
        beat_number_next = 2'd0;
      else if (beat_number != 2'd2)
        beat_number_next = beat_number + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_number <= 2'd0;
      slot <= 5'd0;
    end else begin
      beat_number <= beat_number_next;
      if (kept && (pin_last || beat_number == 2'd1))
        slot <= slot + 5'd1;
    end
  end

  // tenant request and packet information
  always_ff @(posedge clk) begin
    if (!rst_n)
      tenant_req_valid <= 1'b0;
    else
      tenant_req_valid <= info_push;
  end

  always_ff @(posedge clk) begin
    tenant_req_tenant <= pin_tenant;
  end

  assign info_push = accepted & first_beat;
  assign info_tenant = pin_tenant;
  assign info_length = pin_length;

  // packets between acceptance and start, and requests without a response
  assign pending_next = pending + {3'd0, info_push} - {3'd0, start};
  assign outstanding_next = outstanding + {2'd0, tenant_req_valid} - {2'd0, response};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      outstanding <= 3'd0;
    end else begin
      pending <= pending_next;
      outstanding <= outstanding_next;
    end
  end

  // write phase, even cycles write the header buffer
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_phase <= 1'b1;
    else
      write_phase <= ~write_phase;
  end

  // skid, the pin beat is written directly when the skid is empty
  assign direct = write_phase & (skid_count == 2'd0) & kept;
  assign skid_push = kept & ~direct;
  assign skid_pop = write_phase & (skid_count != 2'd0);

  assign write_valid = skid_pop | direct;

  always_comb begin
    write_address = pin_address;
    write_data = pin_data;
    write_single = pin_single;
    if (skid_pop && skid_head) begin
      write_address = skid[1].address;
      write_data = skid[1].data;
      write_single = skid[1].single;
    end else if (skid_pop) begin
      write_address = skid[0].address;
      write_data = skid[0].data;
      write_single = skid[0].single;
    end
  end

  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop)
        skid_head <= ~skid_head;
      if (skid_push)
        skid_tail <= ~skid_tail;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : skid
    logic         gated_clock;
    logic [511:0] data;
    logic [5:0]   address;
    logic         single;

    clock_gate u_gate (
      .clk(clk),
      .enable(skid_push & (skid_tail == entry[0])),
      .test_enable(test_mode),
      .gclk(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= pin_data;
      address <= pin_address;
      single <= pin_single;
    end
  end

  // ready is decided before the edge that may bring a beat, so a beat is
  // assumed wherever ready was high
  assign first_next = hdr_ready & (beat_number_next == 2'd0);
  assign ready_next = ~bist_mode
                    & ({1'b0, skid_count_next} + {2'b00, hdr_ready} <= 3'd2)
                    & ({1'b0, pending_next} + {4'd0, first_next} < 5'(PENDING_LIMIT))
                    & ({1'b0, outstanding_next} + {3'd0, first_next} + {3'd0, info_push} < 4'(REQUEST_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n)
      hdr_ready <= 1'b0;
    else
      hdr_ready <= ready_next;
  end

endmodule
