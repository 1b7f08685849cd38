module corr_lane #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  output wire         init_done,
  input  wire         pass_load,
  input  wire         pass_store,
  input  wire [3:0]   pass_index,
  input  wire [15:0]  bank_num,
  input  wire         mark_valid,
  input  wire [7:0]   mark_word,
  input  wire [2:0]   mark_sample,
  input  wire         word_valid,
  input  wire [7:0]   word_index,
  input  wire [63:0]  word_data,
  output wire         ready,
  input  wire [15:0]  channel_enable,
  output wire [2:0]   dump_valid,
  output wire [47:0]  dump_i,
  output wire [47:0]  dump_q,
  output wire [2:0]   dump_first,
  output wire [2:0]   dump_parity,
  output wire [3:0]   dump_channel,
  output wire         snap_valid,
  output wire [3:0]   snap_channel,
  output wire [31:0]  snap_carrier,
  output wire [31:0]  snap_code_frac,
  output wire [23:0]  snap_chip,
  output wire         snap_active,
  output wire         snap_seeded,
  input  wire         seed_valid,
  input  wire [3:0]   seed_channel,
  input  wire [15:0]  seed_bank,
  input  wire [255:0] seed_data,
  input  wire [63:0]  seed_rates,
  output wire         seed_taken,
  output wire         seed_late,
  input  wire         rate_wr_req,
  input  wire [2:0]   rate_wr_slot,
  input  wire [63:0]  rate_wr_data,
  output wire         rate_wr_ack,
  input  wire         mem_block,
  output wire         ls_men,
  output wire         ls_wen,
  output wire         ls_ren,
  output wire [5:0]   ls_addr,
  output wire [63:0]  ls_din,
  input  wire [63:0]  ls_dout
);

  localparam [1:0] PORT_INIT  = 2'd0;
  localparam [1:0] PORT_FREE  = 2'd1;
  localparam [1:0] PORT_LOAD  = 2'd2;
  localparam [1:0] PORT_STORE = 2'd3;

  // 15,345,000 less 4, so that a wrapped chip count keeps its two low bits
  localparam [23:0] CHIP_WRAP    = 24'd15344996;

  // lane-state port

  logic [1:0]  port_state;
  logic [6:0]  count;
  logic        init_done_q;
  logic        ready_q;
  logic        engaged;
  logic [3:0]  channel;
  logic [2:0]  slot;
  logic        load_wait;
  logic        store_wait;
  logic        seed_take;
  logic        seed_drop;
  logic        seed_taken_q;
  logic        seed_late_q;
  logic        rate_ack_q;
  logic        mem_en_q;
  logic        write_en_q;
  logic        read_en_q;
  logic [5:0]  addr_q;
  logic [63:0] din_q;
  logic        load_active;
  logic        read_valid1;
  logic [2:0]  read_word1;
  logic [7:0]  capture;

  logic        block;
  logic [5:0]  channel_now;
  logic        idle_now;
  logic        seed_match;
  logic [15:0] bank_ahead;
  logic        start_load;
  logic        start_store;
  logic [63:0] store_word;
  logic [6:0]  store_pick;
  logic        rate_data_next;

  assign channel_now = 6'(pass_index * LANES + LANE);
  assign idle_now    = channel_now >= 6'd16;
  assign seed_match  = seed_valid & ~idle_now & (seed_channel == channel_now[3:0]);
  assign bank_ahead  = bank_num - seed_bank;
  assign start_load  = (port_state == PORT_FREE) & (pass_load | load_wait) & ~block;
  assign start_store = (port_state == PORT_FREE) & (pass_store | store_wait) & ~block;

  // the write data follows the store word except where a rate write can start,
  // so that the select of all 64 bits is a single gate. The pick is zero during
  // the initialization, so the store word is then zero too.
  assign rate_data_next = (port_state == PORT_FREE) & ~pass_store & ~store_wait;

  // mem_block comes from across the die and only rises once the core has
  // drained, so it is taken through a local register before the port logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 1'b0;
    end else begin
      block <= mem_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state   <= PORT_INIT;
      count        <= 7'd0;
      init_done_q  <= 1'b0;
      ready_q      <= 1'b0;
      engaged      <= 1'b0;
      channel      <= 4'd0;
      slot         <= 3'd0;
      load_wait    <= 1'b0;
      store_wait   <= 1'b0;
      seed_take    <= 1'b0;
      seed_drop    <= 1'b0;
      seed_taken_q <= 1'b0;
      seed_late_q  <= 1'b0;
      rate_ack_q   <= 1'b0;
      mem_en_q     <= 1'b0;
      write_en_q   <= 1'b0;
      read_en_q    <= 1'b0;
      addr_q       <= 6'd0;
      din_q        <= 64'd0;
      store_pick   <= 7'd0;
      load_active  <= 1'b0;
    end else begin
      mem_en_q     <= 1'b0;
      write_en_q   <= 1'b0;
      read_en_q    <= 1'b0;
      rate_ack_q   <= 1'b0;
      seed_taken_q <= 1'b0;
      seed_late_q  <= 1'b0;
      load_wait    <= (pass_load | load_wait) & block;
      store_wait   <= (pass_store | store_wait) & block;
      din_q        <= rate_data_next ? rate_wr_data : store_word;

      if (pass_load | pass_store) begin
        ready_q <= 1'b0;
      end

      case (port_state)
        PORT_INIT: begin
          count <= count + 7'd1;
          if (count == 7'd64) begin
            port_state  <= PORT_FREE;
            init_done_q <= 1'b1;
            ready_q     <= 1'b1;
            store_pick  <= 7'd1;
          end else begin
            mem_en_q   <= 1'b1;
            write_en_q <= 1'b1;
            addr_q     <= count[5:0];
          end
        end

        PORT_FREE: begin
          if (start_load) begin
            channel   <= channel_now[3:0];
            slot      <= pass_index[2:0];
            seed_take <= seed_match & (bank_ahead == 16'd0);
            seed_drop <= seed_match & (bank_ahead != 16'd0) & ~bank_ahead[15];
            engaged   <= ~idle_now;
            if (idle_now) begin
              ready_q <= 1'b1;
            end else begin
              port_state  <= PORT_LOAD;
              load_active <= 1'b1;
              count       <= 7'd1;
              mem_en_q   <= 1'b1;
              read_en_q  <= 1'b1;
              addr_q     <= {pass_index[2:0], 3'd7};
            end
          end else if (start_store) begin
            if (engaged) begin
              port_state <= PORT_STORE;
              store_pick <= 7'd2;
              count      <= 7'd1;
              mem_en_q   <= 1'b1;
              write_en_q <= 1'b1;
              addr_q     <= {slot, 3'd0};
            end else begin
              ready_q <= 1'b1;
            end
          end else if (rate_wr_req & ~rate_ack_q & ~block) begin
            rate_ack_q <= 1'b1;
            mem_en_q   <= 1'b1;
            write_en_q <= 1'b1;
            addr_q     <= {rate_wr_slot, 3'd7};
          end
        end

        // rate word first, open sums last
        PORT_LOAD: begin
          count <= count + 7'd1;
          if (count == 7'd8) begin
            port_state   <= PORT_FREE;
            load_active  <= 1'b0;
            ready_q      <= 1'b1;
            seed_taken_q <= seed_take;
            seed_late_q  <= seed_drop;
          end else begin
            mem_en_q  <= 1'b1;
            read_en_q <= 1'b1;
            addr_q    <= {slot, count[2:0] - 3'd1};
          end
        end

        PORT_STORE: begin
          count      <= count + 7'd1;
          store_pick <= {store_pick[5:0], 1'b0};
          if (count == 7'd7) begin
            port_state <= PORT_FREE;
            store_pick <= 7'd1;
            ready_q    <= 1'b1;
            engaged    <= 1'b0;
          end else begin
            mem_en_q   <= 1'b1;
            write_en_q <= 1'b1;
            addr_q     <= {slot, count[2:0]};
          end
        end
      endcase
    end
  end

  // read data lands two cycles after the read is presented, and the word it
  // holds is decoded a cycle ahead so that each capture enable is a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_word1  <= 3'd0;
      capture     <= 8'd0;
    end else begin
      read_valid1 <= read_en_q;
      read_word1  <= addr_q[2:0];
      for (int word = 0; word < 8; word++) begin
        capture[word] <= read_valid1 & (read_word1 == 3'(word));
      end
    end
  end

  assign init_done   = init_done_q;
  assign ready       = ready_q;
  assign seed_taken  = seed_taken_q;
  assign seed_late   = seed_late_q;
  assign rate_wr_ack = rate_ack_q;
  assign ls_men      = mem_en_q;
  assign ls_wen      = write_en_q;
  assign ls_ren      = read_en_q;
  assign ls_addr     = addr_q;
  assign ls_din      = din_q;

  // datapath clock
  // the gate stays open in reset so that the datapath registers take their
  // reset values on a running clock whatever state they power up in

  wire gclk;
  wire gate_enable = engaged | ~rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic       loading;
  logic       take_word;

  // load_active sits with the port by the lane-state macro, so the datapath
  // takes its own copy a cycle later. The phases are in place five cycles
  // after pass_load, and the copy stays high for five cycles from then, of
  // which the NCO sums need three to settle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else begin
      loading <= load_active;
    end
  end

  // the word stream is registered on entry, so that the take of each word
  // comes from a flop of this lane and not from the scheduler across the die
  logic        word_valid_q;
  logic [7:0]  word_index_q;
  logic [63:0] word_data_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_index_q <= 8'd0;
      word_data_q  <= 64'd0;
    end else begin
      word_valid_q <= word_valid;
      word_index_q <= word_index;
      word_data_q  <= word_data;
    end
  end

  assign take_word = word_valid_q & engaged;

  // channel state

  logic [31:0] carrier_rate;
  logic [31:0] code_rate;
  logic [31:0] carrier_phase;
  logic [31:0] code_frac;
  logic [33:0] code_sum;
  logic [15:0] code_sum_ahead;
  logic [33:0] carrier_sum;
  logic [23:0] t;
  logic [23:0] u;
  logic [11:0] a1;
  logic [11:0] b1;
  logic [11:0] a2;
  logic [11:0] b2;
  logic [11:0] x1a;
  logic [11:0] x1b;
  logic [11:0] x2a;
  logic [11:0] x2b;
  logic [37:0] hist;
  logic [5:0]  prn;
  logic [4:0]  w;
  logic [3:0]  window;
  logic        parity;
  logic [2:0]  first;
  logic        seeded;
  logic        active;
  logic [15:0] open_i [0:2];
  logic [15:0] open_q [0:2];

  logic [63:0] stored_word [0:6];

  assign stored_word[0] = {code_frac, carrier_phase};
  assign stored_word[1] = {parity, window, w, prn, u, t};
  assign stored_word[2] = {11'd0, active, seeded, first, b2, a2, b1, a1};
  assign stored_word[3] = {16'd0, x2b, x2a, x1b, x1a};
  assign stored_word[4] = {26'd0, hist};
  assign stored_word[5] = {open_q[1], open_i[1], open_q[0], open_i[0]};
  assign stored_word[6] = {32'd0, open_q[2], open_i[2]};

  // the word to store is picked by a one-hot register that follows the count
  always_comb begin
    store_word = 64'd0;
    for (int word = 0; word < 7; word++) begin
      if (store_pick[word]) begin
        store_word = store_word | stored_word[word];
      end
    end
  end

  // code generator

  logic [1:0]  advance;
  logic [23:0] t_next;
  logic [23:0] u_next;
  logic [11:0] a1_next;
  logic [11:0] b1_next;
  logic [11:0] a2_next;
  logic [11:0] b2_next;
  logic [11:0] x1a_next;
  logic [11:0] x1b_next;
  logic [11:0] x2a_next;
  logic [11:0] x2b_next;
  logic [37:0] hist_next;
  logic [4:0]  w_next;
  logic [3:0]  window_next;

  // code_sum holds f + 8 rate_k, so the advance of each word is a register,
  // and carrier_sum holds the next carrier phase
  lane_accumulator u_code_sum (
    .clk            (gclk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (loading),
    .step           (take_word),
    .value          (code_frac),
    .increment      ({code_rate[30:0], 3'd0}),
    .next           (code_sum),
    .next_low_ahead (code_sum_ahead)
  );

  lane_accumulator u_carrier_sum (
    .clk            (gclk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (loading),
    .step           (take_word),
    .value          (carrier_phase),
    .increment      ({2'd0, carrier_rate[28:0], 3'd0}),
    .next           (carrier_sum),
    .next_low_ahead ()
  );

  assign advance = code_sum[33:32];

  pcode_step u_pcode_step (
    .adv         (advance),
    .prn         (prn),
    .t           (t),
    .u           (u),
    .a1          (a1),
    .b1          (b1),
    .a2          (a2),
    .b2          (b2),
    .x1a         (x1a),
    .x1b         (x1b),
    .x2a         (x2a),
    .x2b         (x2b),
    .hist        (hist),
    .w           (w),
    .window      (window),
    .t_next      (t_next),
    .u_next      (u_next),
    .a1_next     (a1_next),
    .b1_next     (b1_next),
    .a2_next     (a2_next),
    .b2_next     (b2_next),
    .x1a_next    (x1a_next),
    .x1b_next    (x1b_next),
    .x2a_next    (x2a_next),
    .x2b_next    (x2b_next),
    .hist_next   (hist_next),
    .w_next      (w_next),
    .window_next (window_next)
  );

  // state load and advance

  wire rate_clk;
  wire phase_clk;
  wire chip_count_clk;
  wire register_count_clk;
  wire shift_register_clk;
  wire history_clk;

  clock_gate u_rate_gate (
    .clk     (gclk),
    .enable  (capture[7] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (rate_clk)
  );

  clock_gate u_phase_gate (
    .clk     (gclk),
    .enable  ((capture[0] | take_word) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  clock_gate u_chip_count_gate (
    .clk     (gclk),
    .enable  ((capture[1] | take_word) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (chip_count_clk)
  );

  clock_gate u_register_count_gate (
    .clk     (gclk),
    .enable  ((capture[2] | take_word) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (register_count_clk)
  );

  clock_gate u_shift_register_gate (
    .clk     (gclk),
    .enable  ((capture[3] | take_word) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (shift_register_clk)
  );

  clock_gate u_history_gate (
    .clk     (gclk),
    .enable  ((capture[4] | take_word) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_rate <= 32'd0;
      code_rate    <= 32'd0;
    end else begin
      carrier_rate <= seed_take ? seed_rates[31:0] : ls_dout[31:0];
      code_rate    <= seed_take ? seed_rates[63:32] : ls_dout[63:32];
    end
  end

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= 32'd0;
      code_frac     <= 32'd0;
    end else if (capture[0]) begin
      carrier_phase <= seed_take ? 32'd0 : ls_dout[31:0];
      code_frac     <= seed_take ? seed_data[31:0] : ls_dout[63:32];
    end else begin
      carrier_phase <= carrier_sum[31:0];
      code_frac     <= code_sum[31:0];
    end
  end

  always_ff @(posedge chip_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      t      <= 24'd0;
      u      <= 24'd0;
      w      <= 5'd0;
      window <= 4'd0;
    end else if (capture[1]) begin
      t      <= seed_take ? seed_data[55:32] : ls_dout[23:0];
      u      <= seed_take ? seed_data[79:56] : ls_dout[47:24];
      w      <= seed_take ? seed_data[90:86] : ls_dout[58:54];
      window <= seed_take ? seed_data[94:91] : ls_dout[62:59];
    end else begin
      t      <= t_next;
      u      <= u_next;
      w      <= w_next;
      window <= window_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prn <= 6'd0;
    end else if (capture[1]) begin
      prn <= seed_take ? seed_data[85:80] : ls_dout[53:48];
    end
  end

  always_ff @(posedge register_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      a1 <= 12'd0;
      b1 <= 12'd0;
      a2 <= 12'd0;
      b2 <= 12'd0;
    end else if (capture[2]) begin
      a1 <= seed_take ? seed_data[106:95] : ls_dout[11:0];
      b1 <= seed_take ? seed_data[118:107] : ls_dout[23:12];
      a2 <= seed_take ? seed_data[130:119] : ls_dout[35:24];
      b2 <= seed_take ? seed_data[142:131] : ls_dout[47:36];
    end else begin
      a1 <= a1_next;
      b1 <= b1_next;
      a2 <= a2_next;
      b2 <= b2_next;
    end
  end

  always_ff @(posedge shift_register_clk or negedge rst_n) begin
    if (!rst_n) begin
      x1a <= 12'd0;
      x1b <= 12'd0;
      x2a <= 12'd0;
      x2b <= 12'd0;
    end else if (capture[3]) begin
      x1a <= seed_take ? seed_data[154:143] : ls_dout[11:0];
      x1b <= seed_take ? seed_data[166:155] : ls_dout[23:12];
      x2a <= seed_take ? seed_data[178:167] : ls_dout[35:24];
      x2b <= seed_take ? seed_data[190:179] : ls_dout[47:36];
    end else begin
      x1a <= x1a_next;
      x1b <= x1b_next;
      x2a <= x2a_next;
      x2b <= x2b_next;
    end
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist <= 38'd0;
    end else if (capture[4]) begin
      hist <= seed_take ? seed_data[228:191] : ls_dout[37:0];
    end else begin
      hist <= hist_next;
    end
  end

  // code offsets of samples -1 to 7, as (offset + 1) in half chips
  // f + k rate_k is added in two halves split at bit 16, and the carry out of
  // each low half is registered a word ahead from the fraction the next word
  // takes. The rate changes only at a load, so 3 rate_k is a register, and
  // samples 5 and 7 are taken back from f + 8 rate_k, which the code NCO
  // already holds.

  localparam logic [8:0] CODE_FROM_SUM = 9'b101000000;
  localparam logic [8:0] CODE_CARRY_IN = 9'b101000001;

  logic [33:0] code_triple;
  logic [33:0] code_multiple [0:8];
  logic [15:0] code_low_next;
  logic [15:0] code_sum_low_next;
  logic [8:0]  code_low_carry;
  logic [2:0]  half_now [0:8];
  logic [3:0]  index_now [0:7];
  logic [3:0]  zero_now;
  logic        mark_now;

  lane_rate_adder #(.WIDTH(34)) u_code_triple (
    .clk      (gclk),
    .rst_n    (rst_n),
    .augend   ({2'd0, code_rate}),
    .addend   ({1'b0, code_rate, 1'b0}),
    .carry_in (1'b0),
    .sum      (code_triple)
  );

  // a complement with a carry in subtracts
  assign code_multiple[0] = ~{2'd0, code_rate};
  assign code_multiple[1] = 34'd0;
  assign code_multiple[2] = {2'd0, code_rate};
  assign code_multiple[3] = {1'b0, code_rate, 1'b0};
  assign code_multiple[4] = code_triple;
  assign code_multiple[5] = {code_rate, 2'd0};
  assign code_multiple[6] = ~code_triple;
  assign code_multiple[7] = {code_triple[32:0], 1'b0};
  assign code_multiple[8] = ~{2'd0, code_rate};

  assign code_low_next     = take_word ? code_sum[15:0] : code_frac[15:0];
  assign code_sum_low_next = take_word ? code_sum_ahead : code_sum[15:0];

  genvar sample;
  generate
    for (sample = 0; sample < 9; sample = sample + 1) begin : g_code_at
      wire [16:0] low_sum;
      wire [17:0] high_sum;

      if (CODE_FROM_SUM[sample]) begin : g_from_sum
        // f + 2^32 + k rate_k = (f + 8 rate_k) + 2^32 - (8 - k) rate_k
        assign low_sum  = {1'b0, code_sum_low_next} + {1'b0, code_multiple[sample][15:0]} + 17'(CODE_CARRY_IN[sample]);
        assign high_sum = code_sum[33:16] + code_multiple[sample][33:16] + 18'(code_low_carry[sample]);
        assign half_now[sample] = {high_sum[17:16] + 2'd1, high_sum[15]};
      end else begin : g_from_fraction
        assign low_sum  = {1'b0, code_low_next} + {1'b0, code_multiple[sample][15:0]} + 17'(CODE_CARRY_IN[sample]);
        assign high_sum = {2'b01, code_frac[31:16]} + code_multiple[sample][33:16] + 18'(code_low_carry[sample]);
        assign half_now[sample] = high_sum[17:15];
      end

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          code_low_carry[sample] <= 1'b0;
        end else begin
          code_low_carry[sample] <= low_sum[16];
        end
      end
    end
  endgenerate

  // carrier table index, which takes no carry from the low half of the phase
  // and uses the odd multiples of the rate from registers
  logic [31:0] carrier_triple;
  logic [31:0] carrier_five;
  logic [31:0] carrier_seven;
  logic [15:0] carrier_multiple [1:7];

  lane_rate_adder #(.WIDTH(32)) u_carrier_triple (
    .clk      (gclk),
    .rst_n    (rst_n),
    .augend   (carrier_rate),
    .addend   ({carrier_rate[30:0], 1'b0}),
    .carry_in (1'b0),
    .sum      (carrier_triple)
  );

  lane_rate_adder #(.WIDTH(32)) u_carrier_five (
    .clk      (gclk),
    .rst_n    (rst_n),
    .augend   (carrier_rate),
    .addend   ({carrier_rate[29:0], 2'd0}),
    .carry_in (1'b0),
    .sum      (carrier_five)
  );

  lane_rate_adder #(.WIDTH(32)) u_carrier_seven (
    .clk      (gclk),
    .rst_n    (rst_n),
    .augend   ({carrier_rate[28:0], 3'd0}),
    .addend   (~carrier_rate),
    .carry_in (1'b1),
    .sum      (carrier_seven)
  );

  assign carrier_multiple[1] = carrier_rate[31:16];
  assign carrier_multiple[2] = carrier_rate[30:15];
  assign carrier_multiple[3] = carrier_triple[31:16];
  assign carrier_multiple[4] = carrier_rate[29:14];
  assign carrier_multiple[5] = carrier_five[31:16];
  assign carrier_multiple[6] = carrier_triple[30:15];
  assign carrier_multiple[7] = carrier_seven[31:16];

  assign index_now[0] = carrier_phase[31:28];

  generate
    for (sample = 1; sample < 8; sample = sample + 1) begin : g_phase_at
      wire [15:0] phase_sum;

      assign phase_sum = carrier_phase[31:16] + carrier_multiple[sample];

      assign index_now[sample] = phase_sum[15:12];
    end
  endgenerate

  // (w + chip - 1) mod 20 = 0 for window chips 0 to 3
  always_comb begin
    for (int chip = 0; chip < 4; chip++) begin
      zero_now[chip] = ({1'b0, w} + 6'(chip) == 6'd1) | ({1'b0, w} + 6'(chip) == 6'd21);
    end
  end

  // the bank's mark is steady from pass_load on, so each lane takes its own
  // copy on its datapath clock, which also keeps the copies of the lanes apart
  logic       mark_valid_q;
  logic [7:0] mark_word_q;
  logic [2:0] mark_sample_q;
  logic [7:0] mark_onward;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid_q  <= 1'b0;
      mark_word_q   <= 8'd0;
      mark_sample_q <= 3'd0;
      mark_onward   <= 8'd0;
    end else begin
      mark_valid_q  <= mark_valid;
      mark_word_q   <= mark_word;
      mark_sample_q <= mark_sample;
      for (int k = 0; k < 8; k++) begin
        mark_onward[k] <= 3'(k) >= mark_sample;
      end
    end
  end

  assign mark_now = mark_valid_q & (word_index_q == mark_word_q);

  // first stage

  logic        valid1;
  logic [63:0] data1;
  logic [1:0]  chip1 [0:2][0:8];
  logic [3:0]  index1 [0:7];
  logic [2:0]  half_arm;
  logic [1:0]  chip_now [0:2][0:8];

  // each arm's chip of each sample is formed before the register, to keep the
  // close and boundary logic of the next stage short
  always_comb begin
    for (int arm = 0; arm < 3; arm++) begin
      for (int k = 0; k < 9; k++) begin
        half_arm          = half_now[k] + 3'(1 - arm);
        chip_now[arm][k] = half_arm[2:1];
      end
    end
  end
  logic [3:0]  window1;
  logic [3:0]  zero1;
  logic        mark1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid1  <= 1'b0;
      data1   <= 64'd0;
      window1 <= 4'd0;
      zero1   <= 4'd0;
      mark1   <= 1'b0;
      for (int arm = 0; arm < 3; arm++) begin
        for (int k = 0; k < 9; k++) begin
          chip1[arm][k] <= 2'd0;
        end
      end
      for (int k = 0; k < 8; k++) begin
        index1[k] <= 4'd0;
      end
    end else begin
      valid1  <= take_word;
      data1   <= word_data_q;
      window1 <= window;
      zero1   <= zero_now;
      mark1   <= take_word & mark_now;
      for (int arm = 0; arm < 3; arm++) begin
        for (int k = 0; k < 9; k++) begin
          chip1[arm][k] <= chip_now[arm][k];
        end
      end
      for (int k = 0; k < 8; k++) begin
        index1[k] <= index_now[k];
      end
    end
  end

  // carrier wipe-off

  // a quadrant of the table holds (7, 1), (6, 4), (4, 6) and (1, 7), the last two
  // being the first two with I and Q exchanged and Q' negated, and each further
  // quadrant turns the result by 90 degrees, so only 7I + Q and 7Q - I or
  // 6I + 4Q and 6Q - 4I are built
  function automatic [15:0] rotate(input [7:0] sample, input [3:0] index);
    logic              mirror;
    logic              wide;
    logic signed [7:0] a;
    logic signed [7:0] b;
    logic signed [7:0] sum;
    logic signed [7:0] diff;
    logic signed [7:0] out_a;
    logic signed [7:0] out_b;
    logic signed [7:0] out_i;
    logic signed [7:0] out_q;
    logic              negate_i;
    logic              negate_q;
    mirror   = index[1];
    wide     = index[1] ^ index[0];
    a        = mirror ? 8'($signed(sample[7:4])) : 8'($signed(sample[3:0]));
    b        = mirror ? 8'($signed(sample[3:0])) : 8'($signed(sample[7:4]));
    sum      = a + b;
    diff     = b - a;
    out_a    = wide ? (sum <<< 2) + (a <<< 1) : (a <<< 3) + diff;
    out_b    = wide ? (diff <<< 2) + (b <<< 1) : (b <<< 3) - sum;
    out_i    = index[2] ? out_b : out_a;
    out_q    = index[2] ? out_a : out_b;
    negate_i = index[2] ? mirror ^ index[3] : index[3];
    negate_q = index[2] ? ~index[3] : mirror ^ index[3];
    rotate   = {negate_q ? -out_q : out_q, negate_i ? -out_i : out_i};
  endfunction

  // arm chips and closes, arms 0 to 2 being early, prompt and late

  logic [1:0] chip_index [0:2][0:8];
  logic [7:0] close_at [0:2];
  logic [2:0] close_now;
  logic [2:0] after_mark;
  logic [2:0] dump_now;
  logic       enable_now;

  assign chip_index = chip1;

  always_comb begin
    for (int arm = 0; arm < 3; arm++) begin
      for (int k = 0; k < 8; k++) begin
        close_at[arm][k] = (chip_index[arm][k+1] > chip_index[arm][k]) & zero1[chip_index[arm][k+1]];
      end
      close_now[arm]  = |close_at[arm];
      after_mark[arm] = mark1 & |(close_at[arm] & mark_onward);
      dump_now[arm]   = close_now[arm] & (after_mark[arm] ? enable_now : active);
    end
  end

  assign enable_now = channel_enable[channel];

  // a word holds at most three chip runs, split at the first and second
  // boundary (prefix index 8 if there is none), and an arm closes only where a
  // run starts
  logic [7:0] boundary_first [0:1];
  logic [7:0] boundary_second [0:1];
  logic [2:0] run_sign [0:2];
  logic [2:0] run_head [0:2];
  logic       boundary;
  logic [1:0] boundaries;

  // the early and late arms change chip at the same samples and share group 0
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      boundaries = 2'd0;
      for (int k = 1; k < 8; k++) begin
        boundary                      = chip_index[group][k+1] > chip_index[group][k];
        boundary_first[group][k-1]    = boundary & (boundaries == 2'd0);
        boundary_second[group][k-1]   = boundary & (boundaries == 2'd1);
        boundaries                    = boundaries + 2'(boundary & (boundaries != 2'd2));
      end
      boundary_first[group][7]  = boundaries == 2'd0;
      boundary_second[group][7] = boundaries != 2'd2;
    end
    for (int arm = 0; arm < 3; arm++) begin
      for (int run = 0; run < 3; run++) begin
        run_sign[arm][run] = window1[chip_index[arm][1] + 2'(run)];
      end
      run_head[arm][0] = ~close_at[arm][0];
      run_head[arm][1] = ~close_at[arm][0] & ~|(close_at[arm][7:1] & boundary_first[arm == 1][6:0]);
      run_head[arm][2] = ~close_now[arm];
    end
  end

  // second stage

  logic        valid2;
  logic [63:0] wiped_i2;
  logic [63:0] wiped_q2;
  logic [7:0]  boundary_first2 [0:1];
  logic [7:0]  boundary_second2 [0:1];
  logic [2:0]  run_sign2 [0:2];
  logic [2:0]  run_head2 [0:2];
  logic [2:0]  close2;
  logic [2:0]  dump2;
  logic [2:0]  first2;
  logic [2:0]  parity2;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid2   <= 1'b0;
      wiped_i2 <= 64'd0;
      wiped_q2 <= 64'd0;
      close2   <= 3'd0;
      dump2    <= 3'd0;
      first2   <= 3'd0;
      parity2  <= 3'd0;
      for (int group = 0; group < 2; group++) begin
        boundary_first2[group]  <= 8'd0;
        boundary_second2[group] <= 8'd0;
      end
      for (int arm = 0; arm < 3; arm++) begin
        run_sign2[arm] <= 3'd0;
        run_head2[arm] <= 3'd0;
      end
    end else begin
      valid2 <= valid1;
      close2 <= close_now;
      for (int k = 0; k < 8; k++) begin
        {wiped_q2[8*k +: 8], wiped_i2[8*k +: 8]} <= rotate(data1[8*k +: 8], index1[k]);
      end
      for (int group = 0; group < 2; group++) begin
        boundary_first2[group]  <= boundary_first[group];
        boundary_second2[group] <= boundary_second[group];
      end
      for (int arm = 0; arm < 3; arm++) begin
        run_sign2[arm] <= run_sign[arm];
        run_head2[arm] <= run_head[arm];
        parity2[arm]   <= parity ^ after_mark[arm];
        first2[arm]    <= first[arm] | after_mark[arm];
        dump2[arm]     <= dump_now[arm];
      end
    end
  end

  // epoch parity, flags and snapshot

  logic        mark2;
  logic        mark3;
  logic        snap_valid_q;
  logic [15:0] snap_carrier_low;
  logic [15:0] snap_carrier_high;
  logic        carrier_carry;
  logic [15:0] snap_code_low;
  logic [15:0] snap_code_high;
  logic        code_carry;
  logic [23:0] snap_chip_q;
  logic        snap_active_q;
  logic        snap_seeded_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mark2         <= 1'b0;
      mark3         <= 1'b0;
      parity        <= 1'b0;
      first         <= 3'd0;
      seeded        <= 1'b0;
      active        <= 1'b0;
      snap_valid_q  <= 1'b0;
      snap_active_q <= 1'b0;
      snap_seeded_q <= 1'b0;
    end else begin
      if (capture[1]) begin
        parity <= ls_dout[63];
      end else if (mark1) begin
        parity <= ~parity;
      end

      if (capture[2]) begin
        first  <= seed_take ? 3'b111 : ls_dout[50:48];
        seeded <= seed_take | ls_dout[51];
        active <= ls_dout[52];
      end else if (mark1) begin
        first  <= ~(after_mark & dump_now);
        seeded <= 1'b0;
        active <= enable_now;
      end else if (valid1) begin
        first <= first & ~dump_now;
      end

      mark2        <= mark1;
      mark3        <= mark2;
      snap_valid_q <= mark3;
      if (mark1) begin
        snap_active_q <= active;
        snap_seeded_q <= seeded;
      end
    end
  end

  // phase and fraction at sample j
  // outside a snapshot the registers follow the lane's own state every cycle,
  // so the mark word's state is held from the cycle after it. j * rate is then
  // added one bit of j a cycle, and each add is split into a low and a high
  // half one cycle apart to keep the carry chains short.
  logic        mark_start;
  logic [15:0] carrier_low_add;
  logic [15:0] carrier_high_add;
  logic [15:0] code_low_add;
  logic [15:0] code_high_add;
  logic [16:0] carrier_low_sum;
  logic [16:0] code_low_sum;
  logic        snap_adding;
  logic        snap_low_enable;
  logic        snap_high_adding;
  logic        snap_following;
  logic [2:0]  low_pick;
  logic [2:0]  high_pick_next;

  assign mark_start = take_word & mark_now;

  // the enables, the low term picks and the whole high terms are formed a
  // cycle ahead, because each of them drives many flops
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      snap_adding      <= 1'b0;
      snap_low_enable  <= 1'b0;
      snap_high_adding <= 1'b0;
      snap_following   <= 1'b0;
      low_pick         <= 3'd0;
      carrier_high_add <= 16'd0;
      code_high_add    <= 16'd0;
    end else begin
      snap_adding      <= mark_start | mark1;
      snap_low_enable  <= mark_start | mark1 | (~mark2 & ~mark3);
      snap_high_adding <= mark_start | mark1 | mark2;
      snap_following   <= ~(mark_start | mark1 | mark2 | mark3);
      low_pick[0]      <= ~mark_start & ~mark1 & mark_sample_q[0];
      low_pick[1]      <= mark_start & mark_sample_q[1];
      low_pick[2]      <= mark1 & mark_sample_q[2];
      carrier_high_add <= ({16{high_pick_next[0]}} & carrier_rate[31:16]) | ({16{high_pick_next[1]}} & carrier_rate[30:15]) | ({16{high_pick_next[2]}} & carrier_rate[29:14]);
      code_high_add    <= ({16{high_pick_next[0]}} & code_rate[31:16]) | ({16{high_pick_next[1]}} & code_rate[30:15]) | ({16{high_pick_next[2]}} & code_rate[29:14]);
    end
  end

  assign high_pick_next[0] = mark_start & mark_sample_q[0];
  assign high_pick_next[1] = mark1 & mark_sample_q[1];
  assign high_pick_next[2] = mark2 & mark_sample_q[2];

  assign carrier_low_add  = ({16{low_pick[0]}} & carrier_rate[15:0]) | ({16{low_pick[1]}} & {carrier_rate[14:0], 1'b0}) | ({16{low_pick[2]}} & {carrier_rate[13:0], 2'd0});
  assign code_low_add     = ({16{low_pick[0]}} & code_rate[15:0]) | ({16{low_pick[1]}} & {code_rate[14:0], 1'b0}) | ({16{low_pick[2]}} & {code_rate[13:0], 2'd0});
  assign carrier_low_sum  = {1'b0, snap_adding ? snap_carrier_low : carrier_phase[15:0]} + {1'b0, carrier_low_add};
  assign code_low_sum     = {1'b0, snap_adding ? snap_code_low : code_frac[15:0]} + {1'b0, code_low_add};

  wire snap_low_clk;
  wire snap_high_clk;

  clock_gate u_snap_low_gate (
    .clk     (gclk),
    .enable  (snap_low_enable | ~rst_n),
    .scan_en (scan_en),
    .gclk    (snap_low_clk)
  );

  clock_gate u_snap_high_gate (
    .clk     (gclk),
    .enable  ((snap_high_adding | snap_following) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (snap_high_clk)
  );

  always_ff @(posedge snap_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_carrier_low <= 16'd0;
      carrier_carry    <= 1'b0;
      snap_code_low    <= 16'd0;
      code_carry       <= 1'b0;
    end else begin
      {carrier_carry, snap_carrier_low} <= carrier_low_sum;
      {code_carry, snap_code_low}       <= code_low_sum;
    end
  end

  always_ff @(posedge snap_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_carrier_high <= 16'd0;
      snap_code_high    <= 16'd0;
    end else if (snap_high_adding) begin
      snap_carrier_high <= snap_carrier_high + carrier_high_add + 16'(carrier_carry);
      snap_code_high    <= snap_code_high + code_high_add + 16'(code_carry);
    end else begin
      snap_carrier_high <= carrier_phase[31:16];
      snap_code_high    <= code_frac[31:16];
    end
  end

  // prompt chip at the mark, (t - 2 + ofs_P(j)) mod 15,345,000, as t less
  // (3 - chip index) with the low and high halves a cycle apart
  logic [1:0]  chip_back;
  logic        chip_borrow;
  logic        chip_wrap;
  logic [12:0] chip_low_diff;

  assign chip_low_diff = {1'b0, snap_chip_q[11:0]} - 13'(chip_back);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      snap_chip_q[1:0] <= 2'd0;
      chip_back        <= 2'd0;
      chip_borrow      <= 1'b0;
      chip_wrap        <= 1'b0;
    end else begin
      if (mark1) begin
        chip_back <= 2'd3 - chip_index[1][4'(mark_sample_q) + 4'd1];
      end

      if (mark2) begin
        snap_chip_q[1:0] <= chip_low_diff[1:0];
        chip_borrow      <= chip_low_diff[12];
        chip_wrap        <= (snap_chip_q[23:2] == 22'd0) & (snap_chip_q[1:0] < chip_back);
      end else if (~mark3 & snap_following) begin
        snap_chip_q[1:0] <= t[1:0];
      end
    end
  end

  // the three parts of the chip load under different conditions, so the low
  // two bits keep their enable and the others get a gate each
  wire snap_chip_middle_clk;
  wire snap_chip_high_clk;

  clock_gate u_snap_chip_middle_gate (
    .clk     (gclk),
    .enable  ((mark2 | (mark3 & chip_wrap) | (~mark3 & snap_following)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (snap_chip_middle_clk)
  );

  clock_gate u_snap_chip_high_gate (
    .clk     (gclk),
    .enable  ((~mark2 & (mark3 | snap_following)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (snap_chip_high_clk)
  );

  always_ff @(posedge snap_chip_middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_chip_q[11:2] <= 10'd0;
    end else if (mark2) begin
      snap_chip_q[11:2] <= chip_low_diff[11:2];
    end else if (mark3) begin
      snap_chip_q[11:2] <= CHIP_WRAP[11:2];
    end else begin
      snap_chip_q[11:2] <= t[11:2];
    end
  end

  always_ff @(posedge snap_chip_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_chip_q[23:12] <= 12'd0;
    end else if (mark3) begin
      if (chip_wrap) begin
        snap_chip_q[23:12] <= CHIP_WRAP[23:12];
      end else begin
        snap_chip_q[23:12] <= snap_chip_q[23:12] - 12'(chip_borrow);
      end
    end else begin
      snap_chip_q[23:12] <= t[23:12];
    end
  end

  // run sums from prefix sums of the wiped samples

  // the prefix sums of each half word, two adders deep: prefix m of samples 0
  // to m - 1 for m up to 4, then the same over samples 4 to 7
  function automatic [87:0] half_sums(input [63:0] samples);
    logic [7:0][10:0] value;
    logic [3:0][10:0] pair;
    for (int k = 0; k < 8; k++) begin
      value[k] = 11'($signed(samples[8*k +: 8]));
    end
    for (int k = 0; k < 4; k++) begin
      pair[k] = value[2*k] + value[2*k+1];
    end
    half_sums[10:0]  = value[0];
    half_sums[21:11] = pair[0];
    half_sums[32:22] = pair[0] + value[2];
    half_sums[43:33] = pair[0] + pair[1];
    half_sums[54:44] = value[4];
    half_sums[65:55] = pair[2];
    half_sums[76:66] = pair[2] + value[6];
    half_sums[87:77] = pair[2] + pair[3];
  endfunction

  function automatic [10:0] select(input [87:0] sums, input [7:0] choice);
    select = 11'd0;
    for (int m = 0; m < 8; m++) begin
      select = select | (sums[11*m +: 11] & {11{choice[m]}});
    end
  endfunction

  logic [87:0] half_i;
  logic [87:0] half_q;

  assign half_i = half_sums(wiped_i2);
  assign half_q = half_sums(wiped_q2);

  // third stage
  // a boundary in the upper half of the word still needs the lower half's
  // total added, which is left to the next stage

  logic        valid3;
  logic [10:0] part_first_i3 [0:1];
  logic [10:0] part_first_q3 [0:1];
  logic [10:0] part_second_i3 [0:1];
  logic [10:0] part_second_q3 [0:1];
  logic [1:0]  upper_first3;
  logic [1:0]  upper_second3;
  logic [10:0] low_four_i3;
  logic [10:0] low_four_q3;
  logic [10:0] high_four_i3;
  logic [10:0] high_four_q3;
  logic [2:0]  run_sign3 [0:2];
  logic [2:0]  run_head3 [0:2];
  logic [2:0]  close3;
  logic [2:0]  dump3;
  logic [2:0]  first3;
  logic [2:0]  parity3;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid3        <= 1'b0;
      upper_first3  <= 2'd0;
      upper_second3 <= 2'd0;
      low_four_i3   <= 11'd0;
      low_four_q3   <= 11'd0;
      high_four_i3  <= 11'd0;
      high_four_q3  <= 11'd0;
      close3        <= 3'd0;
      dump3         <= 3'd0;
      first3        <= 3'd0;
      parity3       <= 3'd0;
      for (int group = 0; group < 2; group++) begin
        part_first_i3[group]  <= 11'd0;
        part_first_q3[group]  <= 11'd0;
        part_second_i3[group] <= 11'd0;
        part_second_q3[group] <= 11'd0;
      end
      for (int arm = 0; arm < 3; arm++) begin
        run_sign3[arm] <= 3'd0;
        run_head3[arm] <= 3'd0;
      end
    end else begin
      valid3       <= valid2;
      low_four_i3  <= half_i[43:33];
      low_four_q3  <= half_q[43:33];
      high_four_i3 <= half_i[87:77];
      high_four_q3 <= half_q[87:77];
      close3       <= close2;
      dump3        <= dump2;
      first3       <= first2;
      parity3      <= parity2;
      for (int group = 0; group < 2; group++) begin
        part_first_i3[group]  <= select(half_i, boundary_first2[group]);
        part_first_q3[group]  <= select(half_q, boundary_first2[group]);
        part_second_i3[group] <= select(half_i, boundary_second2[group]);
        part_second_q3[group] <= select(half_q, boundary_second2[group]);
        upper_first3[group]   <= |boundary_first2[group][7:4];
        upper_second3[group]  <= |boundary_second2[group][7:4];
      end
      for (int arm = 0; arm < 3; arm++) begin
        run_sign3[arm] <= run_sign2[arm];
        run_head3[arm] <= run_head2[arm];
      end
    end
  end

  logic [10:0] upto_first_i [0:1];
  logic [10:0] upto_first_q [0:1];
  logic [10:0] upto_second_i [0:1];
  logic [10:0] upto_second_q [0:1];
  logic [10:0] whole_i;
  logic [10:0] whole_q;
  logic [10:0] run_i [0:1][0:2];
  logic [10:0] run_q [0:1][0:2];

  always_comb begin
    whole_i = low_four_i3 + high_four_i3;
    whole_q = low_four_q3 + high_four_q3;
    for (int group = 0; group < 2; group++) begin
      upto_first_i[group]  = part_first_i3[group] + (low_four_i3 & {11{upper_first3[group]}});
      upto_first_q[group]  = part_first_q3[group] + (low_four_q3 & {11{upper_first3[group]}});
      upto_second_i[group] = part_second_i3[group] + (low_four_i3 & {11{upper_second3[group]}});
      upto_second_q[group] = part_second_q3[group] + (low_four_q3 & {11{upper_second3[group]}});
      run_i[group][0]      = upto_first_i[group];
      run_i[group][1]      = upto_second_i[group] - upto_first_i[group];
      run_i[group][2]      = whole_i - upto_second_i[group];
      run_q[group][0]      = upto_first_q[group];
      run_q[group][1]      = upto_second_q[group] - upto_first_q[group];
      run_q[group][2]      = whole_q - upto_second_q[group];
    end
  end

  // fourth stage

  logic        valid4;
  logic [10:0] run_i4 [0:1][0:2];
  logic [10:0] run_q4 [0:1][0:2];
  logic [2:0]  run_sign4 [0:2];
  logic [2:0]  run_head4 [0:2];
  logic [2:0]  close4;
  logic [2:0]  dump4;
  logic [2:0]  first4;
  logic [2:0]  parity4;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid4  <= 1'b0;
      close4  <= 3'd0;
      dump4   <= 3'd0;
      first4  <= 3'd0;
      parity4 <= 3'd0;
      for (int group = 0; group < 2; group++) begin
        for (int run = 0; run < 3; run++) begin
          run_i4[group][run] <= 11'd0;
          run_q4[group][run] <= 11'd0;
        end
      end
      for (int arm = 0; arm < 3; arm++) begin
        run_sign4[arm] <= 3'd0;
        run_head4[arm] <= 3'd0;
      end
    end else begin
      valid4  <= valid3;
      close4  <= close3;
      dump4   <= dump3;
      first4  <= first3;
      parity4 <= parity3;
      for (int group = 0; group < 2; group++) begin
        for (int run = 0; run < 3; run++) begin
          run_i4[group][run] <= run_i[group][run];
          run_q4[group][run] <= run_q[group][run];
        end
      end
      for (int arm = 0; arm < 3; arm++) begin
        run_sign4[arm] <= run_sign3[arm];
        run_head4[arm] <= run_head3[arm];
      end
    end
  end

  // prefilter sums

  logic [10:0] sign_run_i [0:2][0:2];
  logic [10:0] sign_run_q [0:2][0:2];
  logic [10:0] two_runs_i [0:2];
  logic [10:0] two_runs_q [0:2];
  logic [10:0] last_two_i [0:2];
  logic [10:0] last_two_q [0:2];
  logic [10:0] total_i [0:2];
  logic [10:0] total_q [0:2];
  logic [10:0] head_i [0:2];
  logic [10:0] head_q [0:2];
  logic [10:0] rest_i [0:2];
  logic [10:0] rest_q [0:2];

  // the head is the part of the word before the close and the rest the part
  // from it, each picked from run sums rather than subtracted
  always_comb begin
    for (int arm = 0; arm < 3; arm++) begin
      for (int run = 0; run < 3; run++) begin
        sign_run_i[arm][run] = (run_i4[arm == 1][run] ^ {11{run_sign4[arm][run]}}) + 11'(run_sign4[arm][run]);
        sign_run_q[arm][run] = (run_q4[arm == 1][run] ^ {11{run_sign4[arm][run]}}) + 11'(run_sign4[arm][run]);
      end
      two_runs_i[arm] = sign_run_i[arm][0] + sign_run_i[arm][1];
      two_runs_q[arm] = sign_run_q[arm][0] + sign_run_q[arm][1];
      last_two_i[arm] = sign_run_i[arm][1] + sign_run_i[arm][2];
      last_two_q[arm] = sign_run_q[arm][1] + sign_run_q[arm][2];
      total_i[arm]    = two_runs_i[arm] + sign_run_i[arm][2];
      total_q[arm]    = two_runs_q[arm] + sign_run_q[arm][2];
      head_i[arm]     = run_head4[arm][2] ? total_i[arm] : run_head4[arm][1] ? two_runs_i[arm] : run_head4[arm][0] ? sign_run_i[arm][0] : 11'd0;
      head_q[arm]     = run_head4[arm][2] ? total_q[arm] : run_head4[arm][1] ? two_runs_q[arm] : run_head4[arm][0] ? sign_run_q[arm][0] : 11'd0;
      rest_i[arm]     = run_head4[arm][1] ? sign_run_i[arm][2] : run_head4[arm][0] ? last_two_i[arm] : total_i[arm];
      rest_q[arm]     = run_head4[arm][1] ? sign_run_q[arm][2] : run_head4[arm][0] ? last_two_q[arm] : total_q[arm];
    end
  end

  // fifth stage
  // the open sums of a pass's last word settle in the cycle before the store
  // picks up word 5, so this pipeline can take no further stage

  logic        valid5;
  logic [10:0] head_i5 [0:2];
  logic [10:0] head_q5 [0:2];
  logic [10:0] rest_i5 [0:2];
  logic [10:0] rest_q5 [0:2];
  logic [2:0]  close5;
  logic [2:0]  dump5;
  logic [2:0]  first5;
  logic [2:0]  parity5;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid5  <= 1'b0;
      close5  <= 3'd0;
      dump5   <= 3'd0;
      first5  <= 3'd0;
      parity5 <= 3'd0;
      for (int arm = 0; arm < 3; arm++) begin
        head_i5[arm] <= 11'd0;
        head_q5[arm] <= 11'd0;
        rest_i5[arm] <= 11'd0;
        rest_q5[arm] <= 11'd0;
      end
    end else begin
      valid5  <= valid4;
      close5  <= close4;
      dump5   <= dump4;
      first5  <= first4;
      parity5 <= parity4;
      for (int arm = 0; arm < 3; arm++) begin
        head_i5[arm] <= head_i[arm];
        head_q5[arm] <= head_q[arm];
        rest_i5[arm] <= rest_i[arm];
        rest_q5[arm] <= rest_q[arm];
      end
    end
  end

  logic [15:0] sum_i [0:2];
  logic [15:0] sum_q [0:2];

  always_comb begin
    for (int arm = 0; arm < 3; arm++) begin
      sum_i[arm] = open_i[arm] + 16'($signed(head_i5[arm]));
      sum_q[arm] = open_q[arm] + 16'($signed(head_q5[arm]));
    end
  end

  logic [2:0]  dump_valid_q;
  logic [47:0] dump_i_q;
  logic [47:0] dump_q_q;
  logic [2:0]  dump_first_q;
  logic [2:0]  dump_parity_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid_q  <= 3'd0;
      dump_i_q      <= 48'd0;
      dump_q_q      <= 48'd0;
      dump_first_q  <= 3'd0;
      dump_parity_q <= 3'd0;
    end else begin
      dump_valid_q  <= valid5 ? dump5 : 3'd0;
      dump_first_q  <= first5;
      dump_parity_q <= parity5;
      for (int arm = 0; arm < 3; arm++) begin
        dump_i_q[16*arm +: 16] <= sum_i[arm];
        dump_q_q[16*arm +: 16] <= sum_q[arm];
      end
    end
  end

  // open sums
  // the early and prompt sums load from word 5 and the late sums from word 6,
  // and a load of one word holds the other's sums

  wire open_early_prompt_clk;
  wire open_late_clk;

  clock_gate u_open_early_prompt_gate (
    .clk     (gclk),
    .enable  ((capture[5] | (~capture[6] & valid5)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (open_early_prompt_clk)
  );

  clock_gate u_open_late_gate (
    .clk     (gclk),
    .enable  ((~capture[5] & (capture[6] | valid5)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (open_late_clk)
  );

  always_ff @(posedge open_early_prompt_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_i[0] <= 16'd0;
      open_q[0] <= 16'd0;
      open_i[1] <= 16'd0;
      open_q[1] <= 16'd0;
    end else if (capture[5]) begin
      open_i[0] <= seed_take ? 16'd0 : ls_dout[15:0];
      open_q[0] <= seed_take ? 16'd0 : ls_dout[31:16];
      open_i[1] <= seed_take ? 16'd0 : ls_dout[47:32];
      open_q[1] <= seed_take ? 16'd0 : ls_dout[63:48];
    end else begin
      open_i[0] <= close5[0] ? 16'($signed(rest_i5[0])) : sum_i[0];
      open_q[0] <= close5[0] ? 16'($signed(rest_q5[0])) : sum_q[0];
      open_i[1] <= close5[1] ? 16'($signed(rest_i5[1])) : sum_i[1];
      open_q[1] <= close5[1] ? 16'($signed(rest_q5[1])) : sum_q[1];
    end
  end

  always_ff @(posedge open_late_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_i[2] <= 16'd0;
      open_q[2] <= 16'd0;
    end else if (capture[6]) begin
      open_i[2] <= seed_take ? 16'd0 : ls_dout[15:0];
      open_q[2] <= seed_take ? 16'd0 : ls_dout[31:16];
    end else begin
      open_i[2] <= close5[2] ? 16'($signed(rest_i5[2])) : sum_i[2];
      open_q[2] <= close5[2] ? 16'($signed(rest_q5[2])) : sum_q[2];
    end
  end

  assign dump_valid     = dump_valid_q;
  assign dump_i         = dump_i_q;
  assign dump_q         = dump_q_q;
  assign dump_first     = dump_first_q;
  assign dump_parity    = dump_parity_q;
  assign dump_channel   = channel;
  assign snap_valid     = snap_valid_q;
  assign snap_channel   = channel;
  assign snap_carrier   = {snap_carrier_high, snap_carrier_low};
  assign snap_code_frac = {snap_code_high, snap_code_low};
  assign snap_chip      = snap_chip_q;
  assign snap_active    = snap_active_q;
  assign snap_seeded    = snap_seeded_q;

endmodule
