module mbist_engine #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter bit TWO_PORT  = 1'b0
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 start,
  output wire                 done,
  output wire                 fail,
  output wire                 a_men,
  output wire                 a_wen,
  output wire                 a_ren,
  output wire [ADDR_BITS-1:0] a_addr,
  output wire [DATA_BITS-1:0] a_din,
  input  wire [DATA_BITS-1:0] a_dout,
  output wire                 b_men,
  output wire                 b_wen,
  output wire                 b_ren,
  output wire [ADDR_BITS-1:0] b_addr,
  output wire [DATA_BITS-1:0] b_din
);

  // march c- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0),
  // 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] address;
  logic                 active;
  logic                 write;
  logic [1:0]           check;
  logic [1:0]           expect_one;
  logic                 fail_q;
  logic                 done_q;

  // sequence
  wire single_op    = (element == 3'd0) || (element == 3'd5);
  wire descending   = (element == 3'd3) || (element == 3'd4);
  wire address_done = single_op || write;
  wire at_end       = descending ? (address == '0) : (&address);
  wire last_element = (element == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= 3'd0;
      write <= 1'b0;
    end else if (start && !active) begin
      active <= 1'b1;
      element <= 3'd0;
      write <= 1'b1;
    end else if (active) begin
      if (!address_done) begin
        write <= 1'b1;
      end else if (!at_end) begin
        write <= (element == 3'd0);
      end else if (last_element) begin
        active <= 1'b0;
        write <= 1'b0;
      end else begin
        element <= element + 3'd1;
        write <= 1'b0;
      end
    end
  end

  // address, gated where it is a full clock leaf
  localparam bit GATE_ADDRESS = ADDR_BITS >= 8;

  wire starting     = start && !active;
  wire address_load = starting || (active && address_done && !(at_end && last_element));
  wire address_clk;

  generate
    if (GATE_ADDRESS) begin : g_address_gate
      clock_gate u_address_gate (
        .clk     (clk),
        .enable  (address_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (address_clk)
      );
    end else begin : g_address_clock
      assign address_clk = clk;
    end
  endgenerate

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (GATE_ADDRESS || address_load) begin
      if (starting) begin
        address <= '0;
      end else if (!at_end) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else begin
        address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
      end
    end
  end

  // compare, two cycles behind the read
  // write is low whenever the engine is idle
  wire read_op  = active && !write;
  wire mismatch = expect_one[1] ? !(&a_dout) : (|a_dout);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 2'b00;
      expect_one <= 2'b00;
      fail_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      check <= {check[0], read_op};
      expect_one <= {expect_one[0], ~element[0]};
      if (check[1] && mismatch) begin
        fail_q <= 1'b1;
      end
      done_q <= last_element && !active && !check[0] && !check[1];
    end
  end

  assign done = done_q;
  assign fail = fail_q;

  // written data is element[0]: 0 in elements 0, 2 and 4, 1 in elements 1 and 3
  wire [DATA_BITS-1:0] pattern = {DATA_BITS{element[0]}};

  generate
    if (TWO_PORT) begin : g_two_port
      assign a_men = read_op;
      assign a_wen = 1'b0;
      assign a_ren = read_op;
      assign a_addr = address;
      assign a_din = '0;
      assign b_men = write;
      assign b_wen = write;
      assign b_ren = 1'b0;
      assign b_addr = address;
      assign b_din = pattern;
    end else begin : g_one_port
      assign a_men = active;
      assign a_wen = write;
      assign a_ren = read_op;
      assign a_addr = address;
      assign a_din = pattern;
      assign b_men = 1'b0;
      assign b_wen = 1'b0;
      assign b_ren = 1'b0;
      assign b_addr = '0;
      assign b_din = '0;
    end
  endgenerate

endmodule
