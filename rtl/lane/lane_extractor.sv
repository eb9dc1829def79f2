module lane_extractor (
  input  logic [543:0]      stream_bits,
  input  logic [11:0]       instruction,
  input  logic [7:0][5:0]   widths,
  input  logic [11:0]       remaining,
  output logic [39:0]       field_window,
  output logic [5:0]        field_shift,
  output logic [5:0]        field_width,
  output logic              used,
  output logic              truncated
);

  logic [8:0]  source_offset;
  logic [2:0]  code;
  logic [39:0] taken;
  logic [9:0]  field_end;

  assign source_offset = instruction[8:0];
  assign code = instruction[11:9];

  // width table, values above 32 act as 32
  assign field_width = (widths[code] > 6'd32) ? 6'd32 : widths[code];
  assign used = (field_width != 6'd0);

  // whole bytes here, the bit offset within the byte and the width in L2
  lane_funnel #(
    .ELEMENT_BITS(8),
    .IN_ELEMENTS(68),
    .OUT_ELEMENTS(5),
    .SHIFT_BITS(6)
  ) u_funnel (
    .data(stream_bits),
    .shift(source_offset[8:3]),
    .result(taken)
  );

  // first packet bit becomes the most significant
  for (genvar k = 0; k < 40; k++) begin : order
    assign field_window[39-k] = taken[k];
  end

  assign field_shift = 6'd40 - {3'd0, source_offset[2:0]} - field_width;

  assign field_end = {1'b0, source_offset} + {4'd0, field_width};
  assign truncated = used & (signed'({2'b00, field_end}) > signed'(remaining));

endmodule
