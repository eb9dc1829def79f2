module fakeregfile_64x64 (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
  localparam WORDS = 64;
  localparam WIDTH = 64;

  input rclk;
  input ren_in;
  input [5:0] raddr_in;
  output reg [WIDTH-1:0] rdata_out;
  input wclk;
  input wen_in;
  input [5:0] waddr_in;
  input [WIDTH-1:0] wdata_in;
  input [WIDTH-1:0] wmask_in;

  reg [WIDTH-1:0] memory [0:WORDS-1];
  reg [WIDTH-1:0] fault_mask;

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in) | fault_mask;
  end

  // a read of the address being written returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in] | fault_mask;
  end

  // fault injection for the testbench
  reg [2047:0] fault_spec;
  reg [2047:0] own_path;
  integer fault_bit;

  function integer text_length(input [2047:0] text);
    integer i;
    begin
      text_length = 0;
      for (i = 0; i < 256; i = i + 1)
        if (text[8*i +: 8] != 8'd0)
          text_length = i + 1;
    end
  endfunction

  function [7:0] text_char(input [2047:0] text, input integer length, input integer index);
    begin
      text_char = text[8*(length - 1 - index) +: 8];
    end
  endfunction

  // true when the path holds the partition and, after it, the wrapper followed by '.' or the end
  function fault_selected(input [2047:0] path, input [2047:0] spec);
    integer path_length;
    integer spec_length;
    integer slash;
    integer partition_end;
    integer wrapper_length;
    integer i;
    integer j;
    reg same;
    begin
      fault_selected = 1'b0;
      path_length = text_length(path);
      spec_length = text_length(spec);
      slash = -1;
      for (i = spec_length - 1; i >= 0; i = i - 1)
        if (slash < 0 && text_char(spec, spec_length, i) == "/")
          slash = i;
      partition_end = -1;
      if (slash == 0)
        partition_end = 0;
      for (i = 0; i + slash <= path_length; i = i + 1) begin
        if (slash > 0 && partition_end < 0) begin
          same = 1'b1;
          for (j = 0; j < slash; j = j + 1)
            if (text_char(path, path_length, i + j) != text_char(spec, spec_length, j))
              same = 1'b0;
          if (same)
            partition_end = i + slash;
        end
      end
      wrapper_length = spec_length - slash - 1;
      if (slash >= 0 && partition_end >= 0 && wrapper_length > 0) begin
        for (i = partition_end; i + wrapper_length <= path_length; i = i + 1) begin
          same = 1'b1;
          for (j = 0; j < wrapper_length; j = j + 1)
            if (text_char(path, path_length, i + j) != text_char(spec, spec_length, slash + 1 + j))
              same = 1'b0;
          if (i + wrapper_length < path_length)
            if (text_char(path, path_length, i + wrapper_length) != ".")
              same = 1'b0;
          if (same)
            fault_selected = 1'b1;
        end
      end
    end
  endfunction

  initial begin
    fault_mask = {WIDTH{1'b0}};
    fault_spec = 2048'd0;
    own_path = 2048'd0;
    fault_bit = 0;
    if ($value$plusargs("macro_fault=%s", fault_spec)) begin
      if (!$value$plusargs("macro_fault_bit=%d", fault_bit))
        fault_bit = 0;
      $sformat(own_path, "%m");
      if (fault_selected(own_path, fault_spec) && fault_bit >= 0 && fault_bit < WIDTH)
        fault_mask[fault_bit] = 1'b1;
    end
  end

endmodule
