module loop_divider (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         start,
  input  wire [32:0]  numerator,
  input  wire [31:0]  denominator,
  output wire         busy,
  output wire [15:0]  quotient,
  output wire         within_half
);

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] NEGATE      = 3'd1;
  localparam logic [2:0] NEGATE_HIGH = 3'd2;
  localparam logic [2:0] FIRST       = 3'd3;
  localparam logic [2:0] STEP        = 3'd4;
  localparam logic [2:0] CHECK       = 3'd5;
  localparam logic [2:0] REMAINDER   = 3'd6;
  localparam logic [2:0] FINISH      = 3'd7;

  logic [2:0]  phase;
  logic [33:0] value;
  logic        fill;
  logic [31:0] divisor;
  logic        negative;
  logic        carry;
  logic        subtract;
  logic        clamp;
  logic [14:0] bits;
  logic [4:0]  count;
  logic        low_zero;
  logic        high_zero;
  logic        low_restored_zero;
  logic        high_restored_zero;
  logic        remainder;
  logic [15:0] quotient_q;
  logic        within_half_q;
  logic [15:0] magnitude_high;
  logic [16:0] high_addend;
  logic [17:0] high_sum;
  logic        high_positive;
  logic [16:0] low_operand;
  logic [17:0] low_difference;
  logic [17:0] low_total;
  logic [17:0] low_next;
  logic [32:0] restored_match;
  logic [15:0] bits_magnitude;
  logic [15:0] bits_negated;
  logic [33:0] value_start;
  logic [33:0] value_magnitude;
  logic [33:0] value_shift;
  logic        clamp_found;
  logic        divisor_load;
  logic        upper_load;
  logic        lower_load;
  logic        bits_load;
  logic        quotient_load;

  // the magnitude is formed a half word a cycle to keep the carry chains short
  assign magnitude_high = negative ? ~value[31:16] + {15'd0, carry} : value[31:16];

  // non-restoring division of the magnitude, the first step catches |x| >= y
  // each step adds the high half of the partial remainder while both choices for the low
  // half of the next step are formed, and the sign of the high half picks one of them
  // the magnitude's low half is loaded shifted with its low bit in fill, so every step shifts the same way
  assign high_addend = {2'b00, divisor[31:17]} ^ {17{subtract}};
  assign low_operand = {value[15:0], fill};

  loop_select_adder #(.WIDTH(17)) u_high (
    .augend   (value[33:17]),
    .addend   (high_addend),
    .carry_in (carry),
    .sum      (high_sum)
  );

  loop_select_adder #(.WIDTH(17)) u_low_difference (
    .augend   (low_operand),
    .addend   (~divisor[16:0]),
    .carry_in (1'b1),
    .sum      (low_difference)
  );

  loop_select_adder #(.WIDTH(17)) u_low_total (
    .augend   (low_operand),
    .addend   (divisor[16:0]),
    .carry_in (1'b0),
    .sum      (low_total)
  );

  assign high_positive = !high_sum[16];
  assign low_next = ({18{high_positive}} & low_difference) | ({18{!high_positive}} & low_total);

  // a negative remainder r is restored to r + y, which is zero exactly when every sum bit of r + y is zero
  assign restored_match = ~((value[33:1] ^ {2'b00, divisor[31:1]}) ^ (value[32:0] | {1'b0, divisor}));

  // next values of the partial remainder
  assign value_start = {numerator[32], numerator};
  assign value_magnitude = {2'b00, magnitude_high[15:1], magnitude_high[0], magnitude_high[0], value[15:1]};
  assign value_shift = {high_sum[15:0], value[16], low_next[16:0]};

  // load conditions
  // the upper and lower enables hold for a clamp, which is found from the carry of the high sum
  assign clamp_found = count == 5'd16 && high_positive;
  assign divisor_load = phase == IDLE && start;
  assign upper_load = divisor_load || phase == NEGATE_HIGH || (phase == STEP && !clamp_found);
  assign lower_load = divisor_load || (phase == NEGATE && value[32]) || phase == NEGATE_HIGH || phase == FIRST || (phase == STEP && !clamp_found && count != 5'd1);
  assign bits_load = phase == NEGATE || (phase == STEP && count != 5'd16);
  assign quotient_load = phase == FINISH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      value[16] <= 1'b0;
      fill <= 1'b0;
      negative <= 1'b0;
      carry <= 1'b0;
      subtract <= 1'b0;
      clamp <= 1'b0;
      count <= '0;
      low_zero <= 1'b0;
      high_zero <= 1'b0;
      low_restored_zero <= 1'b0;
      high_restored_zero <= 1'b0;
      remainder <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            value[16] <= value_start[16];
            phase <= NEGATE;
          end
        end
        NEGATE: begin
          negative <= value[32];
          carry <= value[15:0] == 16'd0;
          phase <= NEGATE_HIGH;
        end
        NEGATE_HIGH: begin
          value[16] <= value_magnitude[16];
          fill <= value[0];
          phase <= FIRST;
        end
        FIRST: begin
          value[16] <= low_difference[16];
          fill <= 1'b0;
          carry <= low_difference[17];
          subtract <= 1'b1;
          count <= 5'd16;
          phase <= STEP;
        end
        STEP: begin
          if (count == 5'd16) begin
            clamp <= high_positive;
          end
          count <= count - 5'd1;
          if (count == 5'd16 && high_positive) begin
            phase <= FINISH;
          end else if (count == 5'd1) begin
            phase <= CHECK;
          end else begin
            value[16] <= value_shift[16];
            carry <= low_next[17];
            subtract <= high_positive;
          end
        end
        CHECK: begin
          low_zero <= value[15:0] == 16'd0;
          high_zero <= value[31:16] == 16'd0;
          low_restored_zero <= value[0] == divisor[0] && &restored_match[15:0];
          high_restored_zero <= &restored_match[32:16];
          phase <= REMAINDER;
        end
        REMAINDER: begin
          remainder <= value[33] ? !(low_restored_zero && high_restored_zero) : !(low_zero && high_zero);
          phase <= FINISH;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // divisor
  wire divisor_clk;

  clock_gate u_divisor_gate (
    .clk     (clk),
    .enable  (divisor_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
    end else begin
      divisor <= denominator;
    end
  end

  // upper remainder
  wire upper_clk;

  clock_gate u_upper_gate (
    .clk     (clk),
    .enable  (upper_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (upper_clk)
  );

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      value[33:17] <= '0;
    end else if (phase == IDLE) begin
      value[33:17] <= value_start[33:17];
    end else if (phase == NEGATE_HIGH) begin
      value[33:17] <= value_magnitude[33:17];
    end else if (count == 5'd1) begin
      value[33:17] <= high_sum[16:0];
    end else begin
      value[33:17] <= value_shift[33:17];
    end
  end

  // lower remainder
  wire lower_clk;

  clock_gate u_lower_gate (
    .clk     (clk),
    .enable  (lower_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (lower_clk)
  );

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      value[15:0] <= '0;
    end else begin
      case (phase)
        IDLE: value[15:0] <= value_start[15:0];
        NEGATE: value[15:0] <= ~value[15:0] + 16'd1;
        NEGATE_HIGH: value[15:0] <= value_magnitude[15:0];
        FIRST: value[15:0] <= low_difference[15:0];
        default: value[15:0] <= value_shift[15:0];
      endcase
    end
  end

  // quotient bits
  wire bits_clk;

  clock_gate u_bits_gate (
    .clk     (clk),
    .enable  (bits_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (bits_clk)
  );

  always_ff @(posedge bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
    end else if (phase == NEGATE) begin
      bits <= '0;
    end else begin
      bits <= {bits[13:0], high_positive};
    end
  end

  // floor for a negative numerator rounds the magnitude up when a remainder is left
  assign bits_magnitude = {1'b0, bits};
  assign bits_negated = remainder ? ~bits_magnitude : ~bits_magnitude + 16'd1;

  // result
  wire quotient_clk;

  clock_gate u_quotient_gate (
    .clk     (clk),
    .enable  (quotient_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (quotient_clk)
  );

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_q <= '0;
      within_half_q <= 1'b0;
    end else begin
      if (clamp) begin
        quotient_q <= negative ? 16'h8000 : 16'h7fff;
      end else begin
        quotient_q <= negative ? bits_negated : bits_magnitude;
      end
      // 2 |x| <= y read from the quotient bits and the remainder
      within_half_q <= !clamp && (!bits[14] || (bits[13:0] == 14'd0 && !remainder));
    end
  end

  assign quotient = quotient_q;
  assign within_half = within_half_q;

  assign busy = phase != IDLE;

endmodule
