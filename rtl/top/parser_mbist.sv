module parser_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,
  input  logic             start_request,

  output logic [5:0]       mode,
  output logic [5:0]       op_valid,
  output logic [5:0]       op_write,
  output logic [5:0][7:0]  op_addr,
  output logic [5:0]       op_data,
  output logic [5:0]       op_clear,

  input  logic [3:0][14:0] lane_fail,
  input  logic [8:0]       merge_fail,
  input  logic             table_fail,
  output logic [69:0]      fail_bits,
  output logic             done,
  output logic             fail
);

  localparam int DRAIN_CYCLES = 32;

  logic       mode_q;
  logic       first_cycle;
  logic       start;
  logic       running;
  logic       clearing;
  logic       draining;
  logic [2:0] element;
  logic [7:0] count;
  logic       descending;
  logic [7:0] address;
  logic       second;
  logic [4:0] drain_count;
  logic       step;
  logic       write;
  logic       data;
  logic       address_done;
  logic       element_end;

  // bist_mode changes only in reset and needs no reset of its own
  always_ff @(posedge clk) begin
    mode_q <= bist_mode;
    mode <= {6{mode_q}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_cycle <= 1'b1;
    else
      first_cycle <= 1'b0;
  end

  assign start = mode_q & (first_cycle | start_request);

  // March C-: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  assign step = running & ~clearing & ~draining;
  assign write = element == 3'd0 || (element != 3'd5 && second);
  assign data = write ? element[0] : ~element[0];
  assign address_done = element == 3'd0 || element == 3'd5 || second;
  assign element_end = &count;

  // elements 3 and 4 walk down, which is the count inverted
  assign address = count ^ {8{descending}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      clearing <= 1'b0;
      draining <= 1'b0;
      element <= 3'd0;
      count <= 8'd0;
      descending <= 1'b0;
      second <= 1'b0;
      drain_count <= 5'd0;
      done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      clearing <= 1'b1;
      draining <= 1'b0;
      element <= 3'd0;
      count <= 8'd0;
      descending <= 1'b0;
      second <= 1'b0;
      drain_count <= 5'd0;
      done <= 1'b0;
    end else if (running) begin
      clearing <= 1'b0;
      if (step) begin
        second <= ~address_done;
        if (address_done) begin
          count <= count + 8'd1;
          if (element_end) begin
            if (element == 3'd5)
              draining <= 1'b1;
            else
              element <= element + 3'd1;
            descending <= element == 3'd2 || element == 3'd3;
          end
        end
      end

      // the last reads reach every fail bit within the drain time
      if (draining) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // fabric, one register copy per partition and one for the tenant table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 6'd0;
      op_clear <= 6'd0;
    end else begin
      op_valid <= {6{step}};
      op_clear <= {6{running & clearing}};
    end
  end

  always_ff @(posedge clk) begin
    op_write <= {6{write}};
    op_addr <= {6{address}};
    op_data <= {6{data}};
  end

  // fail bits, registered at the partition boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_bits <= '0;
      fail <= 1'b0;
    end else begin
      fail_bits <= {table_fail, merge_fail, lane_fail};
      fail <= |fail_bits;
    end
  end

endmodule
