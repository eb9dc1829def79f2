module merge_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        limit_write,
  input  logic [7:0]  limit_value,
  input  logic        credit,
  input  logic        decide,
  input  logic        sent,
  output logic        allow,
  output logic [8:0]  outstanding
);

  logic       sent_late;
  logic       any_outstanding;
  logic       credit_taken;
  logic [8:0] outstanding_more;
  logic [8:0] outstanding_less;
  logic       decide_late;
  logic       credit_taken_late;
  logic [8:0] reserved;
  logic [8:0] reserved_toggle;
  logic [9:0] limit [5];
  logic [4:0] under;
  logic [2:0] steps;
  logic       room;
  logic       limit_clk;
  logic       gate_reset;

  // outstanding counts vectors one cycle after they leave, in step with the registered credit
  assign credit_taken = credit & (sent_late | any_outstanding);
  assign outstanding_more = outstanding + 9'd1;
  assign outstanding_less = outstanding - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_late <= 1'b0;
      outstanding <= 9'd0;
      any_outstanding <= 1'b0;
    end else begin
      sent_late <= sent;
      if (sent_late && !credit_taken) begin
        outstanding <= outstanding_more;
        any_outstanding <= 1'b1;
      end else if (credit_taken && !sent_late) begin
        outstanding <= outstanding_less;
        any_outstanding <= outstanding_less != 9'd0;
      end else begin
        outstanding <= outstanding;
        any_outstanding <= any_outstanding;
      end
    end
  end

  // reserved counts released vectors not yet credited, a cycle late so that
  // no adder follows the release decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_late <= 1'b0;
      credit_taken_late <= 1'b0;
      reserved <= 9'd0;
    end else begin
      decide_late <= decide;
      credit_taken_late <= credit_taken;
      reserved <= reserved ^ reserved_toggle;
    end
  end

  // up and down count written out bit by bit, to keep the carry short
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      reserved_toggle[i] = (decide_late & ~credit_taken_late & (&(reserved | ~(9'h1ff >> (9 - i)))))
                         | (credit_taken_late & ~decide_late & ~(|(reserved & (9'h1ff >> (9 - i)))));
    end
  end

  // registered reset for the limit's clock gate, so that its enable does not
  // start at the rst_n pin; it follows rst_n one cycle late, well inside the
  // reset's 16 cycles
  always_ff @(posedge clk) begin
    gate_reset <= ~rst_n;
  end

  // limit[k] holds the limit plus k less 2, so under[k] means reserved may still grow by 2 - k.
  // The gate also opens in the cycle after reset, while limit_write is still
  // low, so the limit loads a value only with limit_write and otherwise
  // reloads its reset value.
  clock_gate u_limit_gate (
    .clk(clk),
    .enable(limit_write | gate_reset),
    .test_enable(test_mode),
    .gclk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    for (int k = 0; k < 5; k++) begin
      if (!rst_n || !limit_write)
        limit[k] <= 10'(k) - 10'd2;
      else
        limit[k] <= {2'b00, limit_value} + 10'(k) - 10'd2;
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++)
      under[k] = ~limit[k][9] & ({1'b0, reserved} < limit[k]);
  end

  assign steps = 3'd2 + {2'b00, decide_late} - {2'b00, credit_taken_late} + {2'b00, decide} - {2'b00, credit_taken};

  always_comb begin
    case (steps)
      3'd0: room = under[4];
      3'd1: room = under[3];
      3'd2: room = under[2];
      3'd3: room = under[1];
      default: room = under[0];
    endcase
  end

  // a new limit holds releases for one cycle while the compares catch up
  always_ff @(posedge clk) begin
    if (!rst_n)
      allow <= 1'b0;
    else
      allow <= room & ~limit_write;
  end

endmodule
