module lane_funnel #(
  parameter int ELEMENT_BITS = 1,
  parameter int IN_ELEMENTS = 544,
  parameter int OUT_ELEMENTS = 16,
  parameter int SHIFT_BITS = 10
) (
  input  logic [IN_ELEMENTS*ELEMENT_BITS-1:0]  data,
  input  logic [SHIFT_BITS-1:0]                shift,
  output logic [OUT_ELEMENTS*ELEMENT_BITS-1:0] result
);

  // elements still needed once the shift bits from this level up are applied
  function automatic int kept(input int level);
    int needed;
    if (level >= SHIFT_BITS)
      return IN_ELEMENTS;
    needed = OUT_ELEMENTS + (1 << level) - 1;
    return (needed < IN_ELEMENTS) ? needed : IN_ELEMENTS;
  endfunction

  // the largest step is taken first, so every level is only as wide as its cone
  for (genvar level = 0; level <= SHIFT_BITS; level++) begin : stage
    localparam int WIDTH = kept(level);
    logic [WIDTH*ELEMENT_BITS-1:0] value;

    if (level == SHIFT_BITS) begin : source
      assign value = data;
    end else begin : select
      localparam int PREVIOUS = kept(level + 1);
      localparam int STEP = 1 << level;
      for (genvar i = 0; i < WIDTH; i++) begin : element
        if (i + STEP < PREVIOUS) begin : moved
          assign value[i*ELEMENT_BITS +: ELEMENT_BITS] = shift[level]
              ? stage[level+1].value[(i+STEP)*ELEMENT_BITS +: ELEMENT_BITS]
              : stage[level+1].value[i*ELEMENT_BITS +: ELEMENT_BITS];
        end else begin : filled
          assign value[i*ELEMENT_BITS +: ELEMENT_BITS] = shift[level]
              ? {ELEMENT_BITS{1'b0}}
              : stage[level+1].value[i*ELEMENT_BITS +: ELEMENT_BITS];
        end
      end
    end
  end

  assign result = stage[0].value;

endmodule
