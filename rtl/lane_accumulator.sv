module lane_accumulator (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        load,
  input  wire        step,
  input  wire [31:0] value,
  input  wire [33:0] increment,
  output wire [33:0] next,
  output wire [15:0] next_low_ahead
);

  // next is kept in parts of 11, 11 and 12 bits. The low part is also kept
  // for the two words after it and the middle part for one, so that each
  // carry between parts comes from a register and no add is wider than 12
  // bits. While load is high the parts are rebuilt from value, which takes
  // three cycles once value and increment are steady.

  logic [10:0] low1;
  logic [10:0] low2;
  logic [10:0] low3;
  logic        low_carry;
  logic [10:0] middle1;
  logic [10:0] middle2;
  logic        middle_carry;
  logic [11:0] top1;
  logic        load_low_carry;
  logic        load_middle_carry;
  logic        load_next_carry;

  logic [11:0] low_sum;
  logic [11:0] middle_sum;
  logic [11:0] top_sum;
  logic [11:0] low_load_sum;
  logic [11:0] middle_load_sum;
  logic [11:0] top_load_sum;
  logic [11:0] low_next_sum;
  logic [11:0] middle_next_sum;
  logic [11:0] low_last_sum;

  assign low_sum         = {1'b0, low3} + {1'b0, increment[10:0]};
  assign middle_sum      = {1'b0, middle2} + {1'b0, increment[21:11]} + 12'(low_carry);
  assign top_sum         = {2'd0, top1[9:0]} + increment[33:22] + 12'(middle_carry);
  assign low_load_sum    = {1'b0, value[10:0]} + {1'b0, increment[10:0]};
  assign middle_load_sum = {1'b0, value[21:11]} + {1'b0, increment[21:11]} + 12'(load_low_carry);
  assign top_load_sum    = {2'd0, value[31:22]} + increment[33:22] + 12'(load_middle_carry);
  assign low_next_sum    = {1'b0, low1} + {1'b0, increment[10:0]};
  assign middle_next_sum = {1'b0, middle1} + {1'b0, increment[21:11]} + 12'(load_next_carry);
  assign low_last_sum    = {1'b0, low2} + {1'b0, increment[10:0]};

  wire sum_clk;

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  ((load | step) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      low1              <= 11'd0;
      low2              <= 11'd0;
      low3              <= 11'd0;
      low_carry         <= 1'b0;
      middle1           <= 11'd0;
      middle2           <= 11'd0;
      middle_carry      <= 1'b0;
      top1              <= 12'd0;
      load_low_carry    <= 1'b0;
      load_middle_carry <= 1'b0;
      load_next_carry   <= 1'b0;
    end else if (load) begin
      {load_low_carry, low1}       <= low_load_sum;
      {load_middle_carry, middle1} <= middle_load_sum;
      top1                         <= top_load_sum;
      {load_next_carry, low2}      <= low_next_sum;
      {middle_carry, middle2}      <= middle_next_sum;
      {low_carry, low3}            <= low_last_sum;
    end else begin
      low1                    <= low2;
      low2                    <= low3;
      {low_carry, low3}       <= low_sum;
      middle1                 <= middle2;
      {middle_carry, middle2} <= middle_sum;
      top1                    <= top_sum;
    end
  end

  assign next = {top1, middle1, low1};
  assign next_low_ahead = {middle2[4:0], low2};

endmodule
