module squarer #(
  parameter int LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  output wire                 init_done,
  input  wire [3:0]           power_shift,
  input  wire [LANES*3-1:0]   dump_valid,
  input  wire [LANES*48-1:0]  dump_i,
  input  wire [LANES*48-1:0]  dump_q,
  input  wire [LANES*3-1:0]   dump_first,
  input  wire [LANES*3-1:0]   dump_parity,
  input  wire [LANES*4-1:0]   dump_channel,
  output wire                 idle,
  input  wire                 acc_rd_req,
  input  wire [7:0]           acc_rd_addr,
  output wire                 acc_rd_gnt,
  output wire                 acc_rd_valid,
  output wire [31:0]          acc_rd_data0,
  output wire [31:0]          acc_rd_data1,
  output wire [1:0]           acc_a_men,
  output wire [1:0]           acc_a_ren,
  output wire [15:0]          acc_a_addr,
  input  wire [63:0]          acc_a_dout,
  output wire [1:0]           acc_b_men,
  output wire [1:0]           acc_b_wen,
  output wire [15:0]          acc_b_addr,
  output wire [63:0]          acc_b_din
);

  // sources are numbered lane * 3 + slot, with slots early, prompt and late,
  // and each has one queue entry. an arm dumps once per 20 chips, which is at
  // least 13 words at the highest code rate, and an entry leaves within five
  // cycles of its dump, so a second dump never finds its entry still full
  localparam int SOURCES = LANES * 3;
  localparam int EARLY   = 0;
  localparam int PROMPT  = 1;
  localparam int LATE    = 2;

  // initialization
  reg       clearing;
  reg [7:0] clear_addr;

  wire clear_clk;

  clock_gate u_clear_gate (
    .clk     (clk),
    .enable  (clearing | ~rst_n),
    .scan_en (scan_en),
    .gclk    (clear_clk)
  );

  always @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255)
        clearing <= 1'b0;
    end
  end

  // queue entries
  // every dump is registered here before it competes, so the choice below
  // starts from flops only. older holds the age comparisons that the choice
  // needs, kept as flops so that the choice is a few gates deep. age counts
  // cycles since the entry was loaded and is read only by the checks
  reg [SOURCES-1:0] queued;
  reg [SOURCES-1:0] older     [SOURCES];
  reg [2:0]         age       [SOURCES];
  reg [15:0]        queue_i   [SOURCES];
  reg [15:0]        queue_q   [SOURCES];
  reg [SOURCES-1:0] queue_first;
  reg [SOURCES-1:0] queue_parity;
  reg [3:0]         queue_channel [SOURCES];

  // oldest of each slot, lowest lane on a tie
  logic [SOURCES-1:0] best;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      best[s] = queued[s];
      for (int m = 0; m < LANES; m++) begin
        if (m < s / 3)
          best[s] = best[s] && (!queued[m*3+s%3] || older[s][m*3+s%3]);
        else if (m > s / 3)
          best[s] = best[s] && (!queued[m*3+s%3] || !older[m*3+s%3][s]);
      end
    end
  end

  // a prompt goes only when it is strictly older than every queued early and
  // late dump, since those can go as a pair
  logic               take_prompt;
  logic [SOURCES-1:0] chosen;

  always_comb begin
    take_prompt = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      logic ahead;
      ahead = queued[l*3+PROMPT];
      for (int t = 0; t < SOURCES; t++)
        if (t % 3 != PROMPT)
          ahead = ahead && (!queued[t] || older[l*3+PROMPT][t]);
      take_prompt = take_prompt || ahead;
    end
    for (int s = 0; s < SOURCES; s++)
      chosen[s] = best[s] && ((s % 3 == PROMPT) == take_prompt);
  end

  // port 0 takes the early or prompt choice, port 1 the late or prompt choice
  logic [1:0]  next_valid;
  logic [15:0] next_i     [2];
  logic [15:0] next_q     [2];
  logic [1:0]  next_first;
  logic [4:0]  next_address [2];

  always_comb begin
    next_valid = '0;
    next_first = '0;
    for (int p = 0; p < 2; p++) begin
      next_i[p]       = '0;
      next_q[p]       = '0;
      next_address[p] = '0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      for (int p = 0; p < 2; p++) begin
        if (chosen[s] && (s % 3 == PROMPT || s % 3 == (p == 0 ? EARLY : LATE))) begin
          next_valid[p]   = 1'b1;
          next_i[p]       = next_i[p] | queue_i[s];
          next_q[p]       = next_q[p] | queue_q[s];
          next_first[p]   = next_first[p] | queue_first[s];
          next_address[p] = next_address[p] | {queue_parity[s], queue_channel[s]};
        end
      end
    end
  end

  // queue update
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      for (int s = 0; s < SOURCES; s++) begin
        older[s] <= '0;
        age[s]   <= 3'd0;
      end
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        queued[s] <= dump_valid[s] || (queued[s] && !chosen[s]);
        age[s]    <= dump_valid[s] ? 3'd0 : age[s] + 3'd1;
        for (int t = 0; t < SOURCES; t++)
          older[s][t] <= !dump_valid[s] && (dump_valid[t] || older[s][t]);
      end
    end
  end

  // queue entries, one gate each
  genvar source;
  generate
    for (source = 0; source < SOURCES; source = source + 1) begin : g_queue
      wire queue_clk;

      clock_gate u_queue_gate (
        .clk     (clk),
        .enable  (dump_valid[source] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (queue_clk)
      );

      always @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_i[source]       <= 16'd0;
          queue_q[source]       <= 16'd0;
          queue_first[source]   <= 1'b0;
          queue_parity[source]  <= 1'b0;
          queue_channel[source] <= 4'd0;
        end else begin
          queue_i[source]       <= dump_i[source*16 +: 16];
          queue_q[source]       <= dump_q[source*16 +: 16];
          queue_first[source]   <= dump_first[source];
          queue_parity[source]  <= dump_parity[source];
          queue_channel[source] <= dump_channel[(source/3)*4 +: 4];
        end
      end
    end
  endgenerate

  // issue: read the old words and square
  reg        issue_prompt;
  reg [1:0]  issue_valid;
  reg [15:0] issue_i [2];
  reg [15:0] issue_q [2];
  reg [1:0]  issue_first;
  reg [4:0]  issue_address [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_prompt <= 1'b0;
      issue_valid  <= 2'b00;
      issue_first  <= 2'b00;
      for (int p = 0; p < 2; p++) begin
        issue_i[p]       <= 16'd0;
        issue_q[p]       <= 16'd0;
        issue_address[p] <= 5'd0;
      end
    end else begin
      issue_prompt <= take_prompt;
      issue_valid  <= next_valid;
      issue_first  <= next_first;
      for (int p = 0; p < 2; p++) begin
        issue_i[p]       <= next_i[p];
        issue_q[p]       <= next_q[p];
        issue_address[p] <= next_address[p];
      end
    end
  end

  // products in carry-save form: I^2 and Q^2 of port 0, and of port 1 the
  // late Q^2 and a product that is the late I^2 or the prompt cross term
  wire [30:0] square_i0_sum;
  wire [30:0] square_i0_carry;
  wire [30:0] square_q0_sum;
  wire [30:0] square_q0_carry;
  wire [30:0] square_q1_sum;
  wire [30:0] square_q1_carry;
  wire [32:0] cross_sum;
  wire [32:0] cross_carry;

  square_carry_save u_square_i0 (.x(issue_i[0]), .sum(square_i0_sum), .carry(square_i0_carry));
  square_carry_save u_square_q0 (.x(issue_q[0]), .sum(square_q0_sum), .carry(square_q0_carry));
  square_carry_save u_square_q1 (.x(issue_q[1]), .sum(square_q1_sum), .carry(square_q1_carry));

  wire [15:0] cross_operand = issue_prompt ? issue_q[1] : issue_i[1];

  product_carry_save u_cross (
    .x     (issue_i[1]),
    .y     (cross_operand),
    .sum   (cross_sum),
    .carry (cross_carry)
  );

  reg [30:0] product_a [2];
  reg [32:0] product_b [2];
  reg [32:0] product_c [2];
  reg [32:0] product_d [2];
  reg        product_prompt;
  reg [1:0]  product_valid;
  reg [1:0]  product_first;
  reg [4:0]  product_address [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_prompt <= 1'b0;
      product_valid  <= 2'b00;
      product_first  <= 2'b00;
      for (int p = 0; p < 2; p++) begin
        product_a[p]       <= 31'd0;
        product_b[p]       <= 33'd0;
        product_c[p]       <= 33'd0;
        product_d[p]       <= 33'd0;
        product_address[p] <= 5'd0;
      end
    end else begin
      product_a[0]   <= square_i0_sum;
      product_a[1]   <= square_i0_carry;
      product_b[0]   <= {2'b00, square_q0_sum} ^ {33{issue_prompt}};
      product_b[1]   <= {2'b00, square_q0_carry} ^ {33{issue_prompt}};
      product_c[0]   <= cross_sum;
      product_c[1]   <= cross_carry;
      product_d[0]   <= issue_prompt ? cross_sum : {2'b00, square_q1_sum};
      product_d[1]   <= issue_prompt ? cross_carry : {2'b00, square_q1_carry};
      product_prompt <= issue_prompt;
      product_valid  <= issue_valid;
      product_first  <= issue_first;
      for (int p = 0; p < 2; p++)
        product_address[p] <= issue_address[p];
    end
  end

  // terms: Re or |E|^2 on accumulator 0, Im or |L|^2 on accumulator 1.
  // all sums are taken modulo 2^33, where every term fits as a signed value.
  // for a prompt dump Q^2 arrives inverted and the cross product arrives
  // twice, so that the prompt flag drives only two bits here. the inverted
  // pair is completed by adding two, one in the free low bit of the carry
  // and one as the carry in
  wire [32:0] partial0_sum;
  wire [32:0] partial0_carry;
  wire [32:0] partial1_sum;
  wire [32:0] partial1_carry;

  carry_save_tree #(.ROWS(4), .WIDTH(33)) u_partial0 (
    .rows  ({product_b[1], product_b[0], {2'b00, product_a[1]}, {2'b00, product_a[0]}}),
    .sum   (partial0_sum),
    .carry (partial0_carry)
  );

  carry_save_tree #(.ROWS(4), .WIDTH(33)) u_partial1 (
    .rows  ({product_d[1], product_d[0], product_c[1], product_c[0]}),
    .sum   (partial1_sum),
    .carry (partial1_carry)
  );

  wire [32:0] sum0;
  wire [32:0] sum1;

  prefix_adder #(.WIDTH(33)) u_sum0 (
    .augend   (partial0_sum),
    .addend   ({partial0_carry[32:1], product_prompt}),
    .carry_in (product_prompt),
    .sum      (sum0)
  );

  prefix_adder #(.WIDTH(33)) u_sum1 (
    .augend   (partial1_sum),
    .addend   (partial1_carry),
    .carry_in (1'b0),
    .sum      (sum1)
  );

  reg signed [32:0] term [2];
  reg               term_prompt;
  reg [1:0]         term_valid;
  reg [1:0]         term_first;
  reg [4:0]         term_address [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_prompt <= 1'b0;
      term_valid  <= 2'b00;
      term_first  <= 2'b00;
      for (int p = 0; p < 2; p++) begin
        term[p]         <= 33'sd0;
        term_address[p] <= 5'd0;
      end
    end else begin
      term[0]     <= sum0;
      term[1]     <= sum1;
      term_prompt <= product_prompt;
      term_valid  <= product_valid;
      term_first  <= product_first;
      for (int p = 0; p < 2; p++)
        term_address[p] <= product_address[p];
    end
  end

  // shift, add and saturate
  wire [33:0] wide [2];
  logic [31:0] total [2];

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_total
      wire [31:0] old     = term_first[side] ? 32'd0 : acc_a_dout[side*32 +: 32];
      wire [32:0] shifted = term[side] >>> power_shift;

      prefix_adder #(.WIDTH(34)) u_total (
        .augend   ({{2{old[31]}}, old}),
        .addend   ({shifted[32], shifted}),
        .carry_in (1'b0),
        .sum      (wide[side])
      );
    end
  endgenerate

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (wide[p][33:31] == 3'b000 || wide[p][33:31] == 3'b111)
        total[p] = wide[p][31:0];
      else
        total[p] = {wide[p][33], {31{!wide[p][33]}}};
    end
  end

  // write stage
  // the sum is registered ahead of the macro because the old word arrives
  // late in its cycle. this stage is why dumps enter the queue before
  // competing and the worst write lands eight cycles after its dump
  reg [31:0] write_data [2];
  reg [1:0]  write_valid;
  reg [7:0]  write_address [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 2'b00;
      for (int p = 0; p < 2; p++) begin
        write_data[p]    <= 32'd0;
        write_address[p] <= 8'd0;
      end
    end else begin
      write_valid <= term_valid;
      for (int p = 0; p < 2; p++) begin
        write_data[p]    <= total[p];
        write_address[p] <= {term_address[p], 2'b00, !term_prompt};
      end
    end
  end

  // loop engine reads, only with nothing issued or queued
  reg [1:0] read_pipe;

  assign acc_rd_gnt = acc_rd_req && issue_valid == 2'b00 && queued == '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pipe <= 2'b00;
    else
      read_pipe <= {read_pipe[0], acc_rd_gnt};
  end

  assign acc_rd_valid = read_pipe[1];
  assign acc_rd_data0 = acc_a_dout[31:0];
  assign acc_rd_data1 = acc_a_dout[63:32];

  // macro ports, address {parity, channel, slot}
  genvar port;
  generate
    for (port = 0; port < 2; port = port + 1) begin : g_port
      assign acc_a_men[port] = issue_valid[port] || acc_rd_gnt;
      assign acc_a_ren[port] = issue_valid[port] || acc_rd_gnt;
      assign acc_a_addr[port*8 +: 8] = issue_valid[port] ? {issue_address[port], 2'b00, !issue_prompt} : acc_rd_addr;

      assign acc_b_men[port] = clearing || write_valid[port];
      assign acc_b_wen[port] = clearing || write_valid[port];
      assign acc_b_addr[port*8 +: 8] = clearing ? clear_addr : write_address[port];
      assign acc_b_din[port*32 +: 32] = clearing ? 32'd0 : write_data[port];
    end
  endgenerate

  // checks
  // an entry chosen at age k is written k + 5 cycles after its dump, so an
  // entry still queued at age 4 misses the eight-cycle bound.
  // dumps to one address (channel, arm and parity) are at least 13 words
  // apart, so two updates in flight never share an address. a read that
  // overtook a write would lose that update
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SOURCES; s++) begin
        assert (!queued[s] || age[s] <= 3'd3);
        for (int t = 0; t < SOURCES; t++)
          assert (!(queued[s] && queued[t]) || older[s][t] == (age[s] > age[t]));
        assert (!(dump_valid[s] && queued[s] && !chosen[s]));
      end
      assert (!clearing || (dump_valid == '0 && queued == '0 && issue_valid == 2'b00));
      for (int q = 0; q < 2; q++) begin
        assert (!(issue_valid[q] && product_valid[q] && acc_a_addr[q*8 +: 8] == {product_address[q], 2'b00, !product_prompt}));
        assert (!(issue_valid[q] && term_valid[q] && acc_a_addr[q*8 +: 8] == {term_address[q], 2'b00, !term_prompt}));
        assert (!(issue_valid[q] && write_valid[q] && acc_a_addr[q*8 +: 8] == write_address[q]));
      end
    end
  end

  assign init_done = !clearing;
  assign idle      = !clearing && dump_valid == '0 && queued == '0 && issue_valid == 2'b00 && product_valid == 2'b00 && term_valid == 2'b00 && write_valid == 2'b00;

endmodule
