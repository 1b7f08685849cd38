module loop_multiplier #(
  parameter int WIDTH = 32,
  parameter int COUNT = 1,
  parameter int HALVES = 1
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        scan_en,
  input  wire                        start,
  input  wire [WIDTH-1:0]            multiplicand,
  input  wire [COUNT*16-1:0]         multiplier,
  output wire                        busy,
  output wire [COUNT*(WIDTH+16)-1:0] product
);

  localparam int LOW = WIDTH / 2;

  // signed multiplicand, unsigned 16-bit multipliers, one multiplier bit a cycle,
  // or a bit in two cycles with HALVES = 2, which adds the low half first and keeps its carry
  logic [WIDTH-1:0]       operand;
  logic [4:0]             count;
  logic                   high_half;
  logic                   shift;

  assign shift = count != 5'd0 && (HALVES == 1 || high_half);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      high_half <= 1'b0;
    end else if (start) begin
      count <= 5'd16;
      high_half <= 1'b0;
    end else if (count != 5'd0) begin
      high_half <= HALVES == 2 && !high_half;
      if (shift) begin
        count <= count - 5'd1;
      end
    end
  end

  // operand
  wire operand_clk;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else begin
      operand <= multiplicand;
    end
  end

  // the partial product stays within the multiplicand's range, so the shifted sum fits WIDTH bits
  for (genvar index = 0; index < COUNT; index++) begin : g_product
    logic [WIDTH-1:0] high;
    logic [15:0]      low;
    logic [WIDTH:0]   addend;

    assign addend = low[0] ? {operand[WIDTH-1], operand} : '0;

    if (HALVES == 1) begin : g_whole
      logic [WIDTH:0] sum;
      wire            product_clk;

      assign sum = {high[WIDTH-1], high} + addend;

      clock_gate u_product_gate (
        .clk     (clk),
        .enable  ((start || shift) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (product_clk)
      );

      always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
          high <= '0;
          low <= '0;
        end else if (start) begin
          high <= '0;
          low <= multiplier[index*16 +: 16];
        end else begin
          high <= sum[WIDTH:1];
          low <= {sum[0], low[15:1]};
        end
      end
    end else begin : g_split
      logic             carry;
      logic [LOW:0]     low_sum;
      logic [WIDTH-LOW:0] high_sum;
      logic [WIDTH-1:0] high_shifted;
      wire              upper_clk;
      wire              lower_clk;

      assign low_sum = {1'b0, high[LOW-1:0]} + {1'b0, addend[LOW-1:0]};
      assign high_sum = {high[WIDTH-1], high[WIDTH-1:LOW]} + addend[WIDTH:LOW] + {{(WIDTH-LOW){1'b0}}, carry};
      assign high_shifted = {high_sum, high[LOW-1:1]};

      // upper half and multiplier bits shift in the second cycle of a bit
      clock_gate u_upper_gate (
        .clk     (clk),
        .enable  ((start || shift) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (upper_clk)
      );

      always_ff @(posedge upper_clk or negedge rst_n) begin
        if (!rst_n) begin
          high[WIDTH-1:LOW] <= '0;
          low <= '0;
        end else if (start) begin
          high[WIDTH-1:LOW] <= '0;
          low <= multiplier[index*16 +: 16];
        end else begin
          high[WIDTH-1:LOW] <= high_shifted[WIDTH-1:LOW];
          low <= {high[0], low[15:1]};
        end
      end

      // lower half loads in both cycles of a bit
      clock_gate u_lower_gate (
        .clk     (clk),
        .enable  ((start || count != 5'd0) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (lower_clk)
      );

      always_ff @(posedge lower_clk or negedge rst_n) begin
        if (!rst_n) begin
          high[LOW-1:0] <= '0;
        end else if (start) begin
          high[LOW-1:0] <= '0;
        end else if (shift) begin
          high[LOW-1:0] <= high_shifted[LOW-1:0];
        end else begin
          high[LOW-1:0] <= low_sum[LOW-1:0];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          carry <= 1'b0;
        end else if (!start && !shift && count != 5'd0) begin
          carry <= low_sum[LOW];
        end
      end
    end

    assign product[index*(WIDTH+16) +: WIDTH+16] = {high, low};
  end

  assign busy = count != 5'd0;

endmodule
