module loop_engine #(
  parameter int LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  output wire                 init_done,
  input  wire [63:0]          gains,
  input  wire                 host_req,
  input  wire                 host_we,
  input  wire [7:0]           host_addr,
  input  wire [31:0]          host_wdata,
  output wire                 host_ack,
  output wire [31:0]          host_rdata,
  input  wire                 seed_cmd,
  input  wire [3:0]           seed_cmd_channel,
  input  wire [15:0]          seed_cmd_bank,
  output wire                 seed_busy,
  output wire                 seed_late_pulse,
  output wire                 seed_valid,
  output wire [3:0]           seed_channel,
  output wire [15:0]          seed_bank,
  output wire [63:0]          seed_rates,
  input  wire [LANES-1:0]     seed_taken,
  input  wire [LANES-1:0]     seed_late,
  input  wire [LANES-1:0]     snap_valid,
  input  wire [LANES*4-1:0]   snap_channel,
  input  wire [LANES*32-1:0]  snap_carrier,
  input  wire [LANES*32-1:0]  snap_code_frac,
  input  wire [LANES*24-1:0]  snap_chip,
  input  wire [LANES-1:0]     snap_active,
  input  wire [LANES-1:0]     snap_seeded,
  input  wire                 pass_load,
  input  wire [3:0]           pass_index,
  input  wire [15:0]          bank_num,
  input  wire                 bank_restart,
  input  wire                 bank_done,
  input  wire [15:0]          done_bank_num,
  input  wire                 done_mark_valid,
  input  wire [15:0]          done_mark_epoch,
  input  wire                 squarer_idle,
  output wire                 acc_rd_req,
  output wire [7:0]           acc_rd_addr,
  input  wire                 acc_rd_gnt,
  input  wire                 acc_rd_valid,
  input  wire [31:0]          acc_rd_data0,
  input  wire [31:0]          acc_rd_data1,
  output wire [LANES-1:0]     rate_wr_req,
  output wire [2:0]           rate_wr_slot,
  output wire [63:0]          rate_wr_data,
  input  wire [LANES-1:0]     rate_wr_ack,
  input  wire                 halt_req,
  output wire                 idle,
  output wire [15:0]          unlocked,
  input  wire                 mem_block,
  output wire                 lsm_men,
  output wire                 lsm_wen,
  output wire                 lsm_ren,
  output wire [7:0]           lsm_addr,
  output wire [31:0]          lsm_din,
  input  wire [31:0]          lsm_dout
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  localparam logic [31:0] HIGH_LIMIT = 32'h7fffffff;
  localparam logic [31:0] LOW_LIMIT  = 32'h80000000;
  localparam logic [15:0] AID_SCALE  = 16'd51066;
  localparam logic [15:0] CODE_SCALE = 16'd546;

  localparam logic [3:0] IDLE           = 4'd0;
  localparam logic [3:0] FETCH          = 4'd1;
  localparam logic [3:0] DIVIDE_CARRIER = 4'd2;
  localparam logic [3:0] DIVIDE_CODE    = 4'd3;
  localparam logic [3:0] SUM_CARRIER    = 4'd4;
  localparam logic [3:0] GAIN_CODE      = 4'd5;
  localparam logic [3:0] SUM_CODE       = 4'd6;
  localparam logic [3:0] DECIDE         = 4'd7;
  localparam logic [3:0] WRITE          = 4'd8;
  localparam logic [3:0] RATE           = 4'd9;
  localparam logic [3:0] SEED_AID       = 4'd10;
  localparam logic [3:0] SEED_SUM       = 4'd11;

  localparam logic [6:0] TERM_CARRIER_INTEG = 7'b0000001;
  localparam logic [6:0] TERM_INTEGRAL      = 7'b0000010;
  localparam logic [6:0] TERM_AID           = 7'b0000100;
  localparam logic [6:0] TERM_CARRIER_BASE  = 7'b0001000;
  localparam logic [6:0] TERM_PROPORTIONAL  = 7'b0010000;
  localparam logic [6:0] TERM_CODE_INTEG    = 7'b0100000;
  localparam logic [6:0] TERM_CODE_BASE     = 7'b1000000;

  // initialization
  logic       initializing;
  logic [7:0] init_address;

  wire initialization_clk;

  clock_gate u_initialization_gate (
    .clk     (clk),
    .enable  (initializing | ~rst_n),
    .scan_en (scan_en),
    .gclk    (initialization_clk)
  );

  always_ff @(posedge initialization_clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_address <= '0;
    end else begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hff) begin
        initializing <= 1'b0;
      end
    end
  end

  assign init_done = !initializing;

  // engine state
  logic [3:0]  state;
  logic [3:0]  channel;
  logic        seed_job;
  logic [2:0]  fetch_count;
  logic [2:0]  step;
  logic        update_active;
  logic        update_started;
  logic [15:0] update_bank;
  logic [15:0] update_epoch;

  // per-channel flags
  logic [15:0] parity;
  logic [15:0] closed_active;
  logic [15:0] closed_seeded;
  logic [15:0] seeded_since_mark;
  logic [15:0] unlocked_flags;
  logic        unlocked_restart;
  logic        unlocked_clear;

  // seed
  logic        seed_busy_q;
  logic        seed_prepare;
  logic        seed_offered;
  logic        seed_finishing;
  logic [2:0]  seed_writes;
  logic        seed_at_load;
  logic        seed_late_q;
  logic [3:0]  seed_channel_q;
  logic [15:0] seed_bank_q;
  logic [63:0] seed_rates_q;
  logic [LANE_BITS-1:0] seed_lane;
  logic [3:0]  seed_slot;
  logic [15:0] seed_distance;
  logic        seed_taken_hit;
  logic        seed_late_hit;
  logic        seed_ready;
  logic        seed_write_request;

  // rate word writes
  logic [LANES-1:0] rate_request;
  logic             rate_for_seed;
  logic             rate_for_update;
  logic             seed_rate_pending;
  logic             update_rate_pending;
  logic             seed_rate_load;
  logic             update_rate_load;
  logic             seed_rate_done;
  logic             update_rate_done;
  logic [LANE_BITS-1:0] update_lane;
  logic [2:0]       update_slot;

  // snapshot buffer
  logic [LANES-1:0]    snap_pending;
  logic [LANES*4-1:0]  snap_buffer_channel;
  logic [LANES*32-1:0] snap_buffer_carrier;
  logic [LANES*32-1:0] snap_buffer_code;
  logic [LANES*24-1:0] snap_buffer_chip;
  logic [1:0]          snap_word;
  logic [LANE_BITS-1:0] snap_lane;
  logic [LANES*3-1:0]  snap_select;
  logic [LANES-1:0]    snap_pending_next;
  logic [1:0]          snap_word_next;
  logic [LANE_BITS-1:0] snap_lane_next;
  logic [31:0]         snap_data;

  // loop-state port
  logic        snap_grant;
  logic        engine_grant;
  logic        seed_grant;
  logic        host_grant;
  logic        port_open_next;
  logic        host_open_next;
  logic        port_free;
  logic        host_free;
  logic        engine_request;
  logic        engine_write;
  logic [3:0]  engine_word;
  logic [15:0] engine_select;
  logic [31:0] engine_data;
  logic [3:0]  engine_channel;
  logic        port_men;
  logic        port_wen;
  logic        port_ren;
  logic [7:0]  port_addr;
  logic [31:0] port_din;
  logic        port_load;
  logic [7:0]  snap_address;
  logic [7:0]  seed_address;
  logic [31:0] seed_data;
  logic [7:0]  port_addr_next;
  logic [31:0] port_din_next;
  logic [2:0]  read_stage;
  logic [8:0]  read_word;
  logic [2:0]  host_stage;

  // closed epoch
  logic        acc_request;
  logic        acc_slot;
  logic [1:0]  acc_count;
  logic        prompt_load;
  logic        power_load;
  logic [31:0] prompt_re;
  logic [31:0] prompt_im;
  logic [31:0] early_power;
  logic [31:0] late_power;

  // loop words and results
  logic [31:0] carrier_base;
  logic [31:0] code_base;
  logic [31:0] carrier_integ;
  logic [31:0] code_integ;
  logic [31:0] total;
  logic [15:0] carrier_error;
  logic [15:0] code_error;
  logic        carrier_half;
  logic        lock_q;
  logic        valid_q;
  logic        saturated_q;
  logic        unlocked_q;

  // arithmetic units
  logic        aid_start;
  logic [31:0] aid_operand;
  logic [15:0] aid_scale;
  logic        aid_busy;
  logic [47:0] aid_product;
  logic [31:0] aid_high;
  logic        gain_start;
  logic        gain_for_code;
  logic [15:0] gain_error;
  logic [15:0] integral_gain;
  logic [15:0] proportional_gain;
  logic        gain_busy;
  logic [31:0] integral_product;
  logic [31:0] proportional_product;
  logic [31:0] integral_term;
  logic [31:0] proportional_term;
  logic        divide_start;
  logic [32:0] divide_numerator;
  logic [31:0] divide_denominator;
  logic        divide_busy;
  logic [15:0] divide_quotient;
  logic        divide_half;
  logic [6:0]  term;
  logic [31:0] total_operand;
  logic        sum_high;
  logic        sum_carry;
  logic        sum_wait;
  logic        sum_last;
  logic        sum_add;
  logic [16:0] sum_low;
  logic [16:0] sum_upper;

  // decision terms
  logic [16:0] power_low_difference;
  logic [16:0] power_low_sum;
  logic [32:0] code_difference;
  logic [32:0] code_sum;
  logic        code_positive_q;
  logic        carrier_positive;
  logic [15:0] carrier_result;
  logic [15:0] code_result;
  logic        saturated;
  logic        valid;
  logic        lock;
  logic        closed_parity;
  logic [31:0] status_word;
  logic [3:0]  channel_slot;
  logic [15:0] load_distance;
  logic [15:0] load_bank;
  logic [3:0]  load_index;
  logic        load_seen;
  logic        channel_loaded;
  logic        channel_ready;
  logic        channel_changed;
  logic        channel_go;
  logic        fetch_done;
  logic        seed_blocks;

  // gated load conditions
  logic        update_load;
  logic        carrier_error_load;
  logic        code_error_load;
  logic        engine_select_load;
  logic        carrier_base_sum;
  logic        code_base_sum;
  logic        carrier_integ_sum;
  logic        code_integ_sum;
  logic        total_clear;

  // snapshots
  // the lane and word of the next snapshot word are decoded ahead into one-hot selects,
  // so that the data multiplexer in front of the loop-state port is steered by flops
  always_comb begin
    snap_word_next = snap_word;
    if (snap_grant) begin
      snap_word_next = (snap_word == 2'd2) ? 2'd0 : snap_word + 2'd1;
    end
    snap_pending_next = snap_pending;
    snap_lane_next = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (snap_valid[lane]) begin
        snap_pending_next[lane] = 1'b1;
      end else if (snap_grant && snap_lane == LANE_BITS'(lane) && snap_word == 2'd2) begin
        snap_pending_next[lane] = 1'b0;
      end
      if (snap_pending_next[lane]) begin
        snap_lane_next = LANE_BITS'(lane);
      end
    end
  end

  always_comb begin
    snap_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      snap_data = snap_data | ({32{snap_select[lane*3]}} & snap_buffer_carrier[lane*32 +: 32]) | ({32{snap_select[lane*3+1]}} & snap_buffer_code[lane*32 +: 32]) | ({32{snap_select[lane*3+2]}} & {8'd0, snap_buffer_chip[lane*24 +: 24]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_pending <= '0;
      snap_lane <= '0;
      snap_select <= (LANES*3)'(1);
      snap_word <= '0;
    end else begin
      snap_pending <= snap_pending_next;
      snap_lane <= snap_lane_next;
      snap_word <= snap_word_next;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int word = 0; word < 3; word++) begin
          snap_select[lane*3+word] <= snap_lane_next == LANE_BITS'(lane) && snap_word_next == 2'(word);
        end
      end
    end
  end

  // snapshot words, one gate a lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_snapshot
    wire snapshot_clk;

    clock_gate u_snapshot_gate (
      .clk     (clk),
      .enable  (snap_valid[lane] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_buffer_channel[lane*4 +: 4] <= '0;
        snap_buffer_carrier[lane*32 +: 32] <= '0;
        snap_buffer_code[lane*32 +: 32] <= '0;
        snap_buffer_chip[lane*24 +: 24] <= '0;
      end else begin
        snap_buffer_channel[lane*4 +: 4] <= snap_channel[lane*4 +: 4];
        snap_buffer_carrier[lane*32 +: 32] <= snap_carrier[lane*32 +: 32];
        snap_buffer_code[lane*32 +: 32] <= snap_code_frac[lane*32 +: 32];
        snap_buffer_chip[lane*24 +: 24] <= snap_chip[lane*24 +: 24];
      end
    end
  end

  // channel flags
  // one gate serves all sixteen channels, so each flag keeps its own load condition behind it
  wire flags_clk;

  clock_gate u_flags_gate (
    .clk     (clk),
    .enable  ((snap_valid != '0 || seed_taken_hit) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= '0;
      closed_active <= '0;
      closed_seeded <= '0;
      seeded_since_mark <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (snap_valid[lane] && snap_channel[lane*4 +: 4] == 4'(index)) begin
            parity[index] <= !parity[index];
            closed_active[index] <= snap_active[lane];
            closed_seeded[index] <= snap_seeded[lane];
            seeded_since_mark[index] <= 1'b0;
          end
        end
        if (seed_taken_hit && seed_channel_q == 4'(index)) begin
          seeded_since_mark[index] <= 1'b1;
        end
      end
    end
  end

  // a restart wins over an aiding write in the same cycle
  assign unlocked_restart = pass_load && bank_restart && pass_index == 4'd0;
  assign unlocked_clear = host_grant && host_we && host_addr[3:0] == 4'd1;

  wire unlocked_clk;

  clock_gate u_unlocked_gate (
    .clk     (clk),
    .enable  ((unlocked_restart || unlocked_clear) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (unlocked_clk)
  );

  always_ff @(posedge unlocked_clk or negedge rst_n) begin
    if (!rst_n) begin
      unlocked_flags <= '0;
    end else if (unlocked_restart) begin
      unlocked_flags <= '1;
    end else begin
      unlocked_flags[host_addr[7:4]] <= 1'b0;
    end
  end

  assign unlocked = unlocked_flags;

  // loads seen from the scheduler
  wire load_clk;

  clock_gate u_load_gate (
    .clk     (clk),
    .enable  (pass_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_seen <= 1'b0;
      load_bank <= '0;
      load_index <= '0;
    end else begin
      load_seen <= 1'b1;
      load_bank <= bank_num;
      load_index <= pass_index;
    end
  end

  assign channel_slot = 4'(channel / LANES);
  assign load_distance = load_bank - update_bank;
  assign channel_loaded = load_seen && !load_distance[15] && load_distance != 16'd0 && (load_distance != 16'd1 || load_index >= channel_slot);

  // the load test is registered, and ignored for a cycle after the channel or bank changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_ready <= 1'b0;
      channel_changed <= 1'b0;
    end else begin
      channel_ready <= channel_loaded;
      channel_changed <= (bank_done && done_mark_valid && !update_active) || (state == RATE && update_rate_done);
    end
  end

  assign channel_go = channel_ready && !channel_changed;

  // seed
  assign seed_lane = LANE_BITS'(seed_channel_q % LANES);
  assign seed_slot = 4'(seed_channel_q / LANES);
  assign seed_distance = bank_num - seed_bank_q;
  assign seed_taken_hit = seed_offered && seed_taken[seed_lane];
  assign seed_late_hit = seed_offered && !seed_taken_hit && seed_late[seed_lane];
  assign seed_ready = state == SEED_SUM && step == 3'd2;
  assign seed_write_request = seed_finishing && seed_writes != 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_busy_q <= 1'b0;
      seed_prepare <= 1'b0;
      seed_offered <= 1'b0;
      seed_finishing <= 1'b0;
      seed_writes <= '0;
      seed_late_q <= 1'b0;
    end else begin
      seed_late_q <= seed_late_hit;

      if (seed_cmd && !seed_busy_q) begin
        seed_busy_q <= 1'b1;
        seed_prepare <= 1'b1;
      end

      if (seed_prepare && state == IDLE) begin
        seed_prepare <= 1'b0;
        if (halt_req) begin
          seed_busy_q <= 1'b0;
        end
      end

      if (seed_ready) begin
        if (halt_req) begin
          seed_busy_q <= 1'b0;
        end else begin
          seed_offered <= 1'b1;
        end
      end

      if (seed_taken_hit) begin
        seed_offered <= 1'b0;
        seed_finishing <= 1'b1;
        seed_writes <= '0;
      end else if (seed_offered && (seed_late_hit || halt_req)) begin
        seed_offered <= 1'b0;
        seed_busy_q <= 1'b0;
      end

      if (seed_grant) begin
        seed_writes <= seed_writes + 3'd1;
      end

      if (seed_finishing && seed_writes == 3'd4 && seed_rate_done) begin
        seed_finishing <= 1'b0;
        seed_busy_q <= 1'b0;
      end
    end
  end

  // seed command
  wire seed_command_clk;

  clock_gate u_seed_command_gate (
    .clk     (clk),
    .enable  ((seed_cmd && !seed_busy_q) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (seed_command_clk)
  );

  always_ff @(posedge seed_command_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_channel_q <= '0;
      seed_bank_q <= '0;
    end else begin
      seed_channel_q <= seed_cmd_channel;
      seed_bank_q <= seed_cmd_bank;
    end
  end

  // seed rates
  wire seed_rates_clk;

  clock_gate u_seed_rates_gate (
    .clk     (clk),
    .enable  (seed_ready | ~rst_n),
    .scan_en (scan_en),
    .gclk    (seed_rates_clk)
  );

  always_ff @(posedge seed_rates_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_rates_q <= '0;
    end else begin
      seed_rates_q <= {total, carrier_base};
    end
  end

  // a seed offered for the load in hand holds the update of its channel until the lane answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_at_load <= 1'b0;
    end else if (!seed_offered) begin
      seed_at_load <= 1'b0;
    end else if (pass_load && pass_index == seed_slot && !seed_distance[15]) begin
      seed_at_load <= 1'b1;
    end
  end

  assign seed_blocks = seed_at_load && seed_channel_q == channel;

  assign seed_busy = seed_busy_q;
  assign seed_late_pulse = seed_late_q;
  assign seed_valid = seed_offered;
  assign seed_channel = seed_channel_q;
  assign seed_bank = seed_bank_q;
  assign seed_rates = seed_rates_q;

  // rate word writes, one lane at a time
  assign update_lane = LANE_BITS'(channel % LANES);
  assign update_slot = 3'(channel / LANES);
  assign seed_rate_load = rate_request == '0 && seed_rate_pending;
  assign update_rate_load = rate_request == '0 && !seed_rate_pending && update_rate_pending;
  assign seed_rate_done = !seed_rate_pending && !(rate_request != '0 && rate_for_seed);
  assign update_rate_done = !update_rate_pending && !(rate_request != '0 && !rate_for_seed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_request <= '0;
      rate_for_seed <= 1'b0;
      rate_for_update <= 1'b1;
      seed_rate_pending <= 1'b0;
      update_rate_pending <= 1'b0;
    end else begin
      if (seed_taken_hit) begin
        seed_rate_pending <= 1'b1;
      end else if (seed_rate_load) begin
        seed_rate_pending <= 1'b0;
      end

      if (state == DECIDE && !seed_blocks) begin
        update_rate_pending <= valid;
      end else if (update_rate_load) begin
        update_rate_pending <= 1'b0;
      end

      if ((rate_request & rate_wr_ack) != '0) begin
        rate_request <= '0;
      end else if (seed_rate_load) begin
        rate_request <= LANES'(1) << seed_lane;
        rate_for_seed <= 1'b1;
        rate_for_update <= 1'b0;
      end else if (update_rate_load) begin
        rate_request <= LANES'(1) << update_lane;
        rate_for_seed <= 1'b0;
        rate_for_update <= 1'b1;
      end
    end
  end

  // both sources hold still until the lane acknowledges, and the data halves are selected by
  // two flops of one polarity each, because a select and its inverse would stack two fanout trees
  assign rate_wr_req = rate_request;
  assign rate_wr_slot = rate_for_seed ? seed_slot[2:0] : update_slot;
  assign rate_wr_data = ({64{rate_for_seed}} & seed_rates_q) | ({64{rate_for_update}} & {code_base, carrier_base});

  // mem_block comes a long way with a large fanout, so it is registered here with the end of
  // initialization, and the core has drained before it rises, so seeing it a cycle late costs nothing
  assign port_open_next = !(initializing && init_address != 8'hff) && !mem_block;
  assign host_open_next = !(initializing && init_address != 8'hff);

  // the snapshot grant and the free port for the other sources are registered from the next
  // snapshot state, because their selects fan out to every port bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_grant <= 1'b0;
      port_free <= 1'b0;
      host_free <= 1'b0;
    end else begin
      snap_grant <= port_open_next && snap_pending_next != '0;
      port_free <= port_open_next && snap_pending_next == '0;
      host_free <= host_open_next && snap_pending_next == '0;
    end
  end

  // host requests are served while MBIST holds the memory too, so that the ring
  // never stalls; the wrapper blocks the access, a write is lost and a read is undefined

  // loop-state port: snapshots, engine, seed words, then the host
  assign engine_grant = port_free && engine_request;
  assign seed_grant = port_free && !engine_request && seed_write_request;
  assign host_grant = host_free && !engine_request && !seed_write_request && host_req && host_stage == 3'd0;

  // the grants never overlap, so each port word is an and-or of its sources
  assign port_load = initializing || snap_grant || engine_grant || seed_grant || host_grant;
  assign snap_address = {snap_buffer_channel[snap_lane*4 +: 4], 4'd7 + {2'd0, snap_word}};
  assign seed_address = {seed_channel_q, 4'd3 + {2'd0, seed_writes[1:0]}};
  assign seed_data = seed_writes[1] ? (seed_writes[0] ? seed_rates_q[63:32] : seed_rates_q[31:0]) : 32'd0;
  assign port_addr_next = ({8{initializing}} & init_address) | ({8{snap_grant}} & snap_address) | ({8{engine_grant}} & {engine_channel, engine_word}) | ({8{seed_grant}} & seed_address) | ({8{host_grant}} & host_addr);
  assign port_din_next = ({32{snap_grant}} & snap_data) | ({32{engine_grant}} & engine_data) | ({32{seed_grant}} & seed_data) | ({32{host_grant}} & host_wdata);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
    end else begin
      port_men <= port_load;
      port_wen <= initializing || snap_grant || (engine_grant && engine_write) || seed_grant || (host_grant && host_we);
      port_ren <= (engine_grant && !engine_write) || (host_grant && !host_we);
    end
  end

  wire port_clk;

  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (port_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_addr <= '0;
      port_din <= '0;
    end else begin
      port_addr <= port_addr_next;
      port_din <= port_din_next;
    end
  end

  assign lsm_men = port_men;
  assign lsm_wen = port_wen;
  assign lsm_ren = port_ren;
  assign lsm_addr = port_addr;
  assign lsm_din = port_din;

  // read data arrives two cycles after the access is presented
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_word <= '0;
      host_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], engine_grant && !engine_write};
      read_word <= {read_word[5:0], engine_word[2:0]};
      host_stage <= {host_stage[1:0], host_grant};
    end
  end

  assign host_ack = host_stage[2];
  assign host_rdata = lsm_dout;

  // engine port requests
  assign engine_channel = seed_job ? seed_channel_q : channel;

  // the request, word and one-hot data select are registered with the state, so that the
  // port multiplexers are steered by flops and no state decode sits ahead of their fanout trees
  assign engine_write = state == WRITE;
  assign engine_data = ({32{engine_select[3]}} & carrier_integ) | ({32{engine_select[4]}} & code_integ) | ({32{engine_select[5]}} & carrier_base) | ({32{engine_select[6]}} & code_base) | ({32{engine_select[10]}} & status_word) | ({32{engine_select[11]}} & {code_error, carrier_error}) | ({32{engine_select[12]}} & prompt_re) | ({32{engine_select[13]}} & prompt_im) | ({32{engine_select[14]}} & early_power) | ({32{engine_select[15]}} & late_power);

  assign fetch_done = fetch_count == 3'd5 && read_stage == 3'd0 && (seed_job || acc_count == 2'd2);

  // closed epoch reads
  assign closed_parity = !parity[channel];
  assign acc_rd_req = acc_request;
  assign acc_rd_addr = {closed_parity, channel, 2'd0, acc_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_request <= 1'b0;
      acc_slot <= 1'b0;
      acc_count <= '0;
    end else begin
      if (state == IDLE && !seed_prepare && update_active && update_started && channel_go && !halt_req) begin
        acc_request <= 1'b1;
        acc_slot <= 1'b0;
        acc_count <= '0;
      end else if (acc_request && acc_rd_gnt) begin
        acc_slot <= 1'b1;
        if (acc_slot) begin
          acc_request <= 1'b0;
        end
      end

      if (acc_rd_valid && state == FETCH) begin
        acc_count <= acc_count + 2'd1;
      end
    end
  end

  // the first read returns the prompt words, the second the powers
  assign prompt_load = acc_rd_valid && state == FETCH && acc_count == 2'd0;
  assign power_load = acc_rd_valid && state == FETCH && acc_count != 2'd0;

  wire prompt_clk;

  clock_gate u_prompt_gate (
    .clk     (clk),
    .enable  (prompt_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (prompt_clk)
  );

  always_ff @(posedge prompt_clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_re <= '0;
      prompt_im <= '0;
    end else begin
      prompt_re <= acc_rd_data0;
      prompt_im <= acc_rd_data1;
    end
  end

  wire power_clk;

  clock_gate u_power_gate (
    .clk     (clk),
    .enable  (power_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_power <= '0;
      late_power <= '0;
    end else begin
      early_power <= acc_rd_data0;
      late_power <= acc_rd_data1;
    end
  end

  // discriminators
  // E and L hold still from the fetch to the next channel, so E - L and E + L are formed
  // a half word a cycle and their sign test a cycle later, long before the code divide
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_low_difference <= '0;
      power_low_sum <= '0;
      code_difference <= '0;
      code_sum <= '0;
      code_positive_q <= 1'b0;
    end else begin
      power_low_difference <= {1'b0, early_power[15:0]} + {1'b0, ~late_power[15:0]} + 17'd1;
      power_low_sum <= {1'b0, early_power[15:0]} + {1'b0, late_power[15:0]};
      code_difference <= {{early_power[31], early_power[31:16]} + ~{late_power[31], late_power[31:16]} + {16'd0, power_low_difference[16]}, power_low_difference[15:0]};
      code_sum <= {{early_power[31], early_power[31:16]} + {late_power[31], late_power[31:16]} + {16'd0, power_low_sum[16]}, power_low_sum[15:0]};
      code_positive_q <= !code_sum[32] && code_sum != 33'd0;
    end
  end

  // a zero Re clamps in the divider, which gives the same result as the sign rule
  assign carrier_positive = !prompt_re[31];
  assign carrier_result = carrier_positive ? divide_quotient : (prompt_im[31] ? 16'h8000 : 16'h7fff);
  assign code_result = code_positive_q ? divide_quotient : 16'd0;

  assign divide_start = (state == FETCH && fetch_done && !seed_job) || (state == DIVIDE_CARRIER && !divide_busy);
  assign divide_numerator = (state == FETCH) ? {prompt_im[31], prompt_im} : code_difference;
  assign divide_denominator = (state == FETCH) ? prompt_re : code_sum[31:0];

  loop_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .busy        (divide_busy),
    .quotient    (divide_quotient),
    .within_half (divide_half)
  );

  // aid and code aid
  always_comb begin
    aid_start = 1'b0;
    aid_operand = lsm_dout;
    aid_scale = AID_SCALE;
    if (read_stage[2] && read_word[8:6] == 3'd1) begin
      aid_start = 1'b1;
    end else if (state == SUM_CARRIER && step == 3'd3 && !sum_high) begin
      aid_start = 1'b1;
      aid_operand = total;
      aid_scale = CODE_SCALE;
    end else if (state == SEED_AID && step == 3'd2) begin
      aid_start = 1'b1;
      aid_operand = aid_high;
      aid_scale = CODE_SCALE;
    end
  end

  loop_multiplier #(.WIDTH(32), .HALVES(2)) u_aid (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (aid_start),
    .multiplicand (aid_operand),
    .multiplier   (aid_scale),
    .busy         (aid_busy),
    .product      (aid_product)
  );

  assign aid_high = aid_product[47:16];

  // loop filter gains
  // the gains start a cycle after their error is registered, so the start leaves a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_start <= 1'b0;
      gain_for_code <= 1'b0;
    end else begin
      gain_start <= (state == DIVIDE_CARRIER && !divide_busy) || (state == SUM_CARRIER && step == 3'd5);
      gain_for_code <= state == SUM_CARRIER;
    end
  end

  assign gain_error = gain_for_code ? code_error : carrier_error;
  assign integral_gain = gain_for_code ? gains[63:48] : gains[31:16];
  assign proportional_gain = gain_for_code ? gains[47:32] : gains[15:0];

  loop_multiplier #(.WIDTH(16), .COUNT(2)) u_gain (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (gain_start),
    .multiplicand (gain_error),
    .multiplier   ({proportional_gain, integral_gain}),
    .busy         (gain_busy),
    .product      ({proportional_product, integral_product})
  );

  assign integral_term = {{10{integral_product[31]}}, integral_product[31:10]};
  assign proportional_term = {{10{proportional_product[31]}}, proportional_product[31:10]};

  // shared sum, one term in two cycles, low half first, picked by a one-hot register set with the step
  assign total_operand = ({32{term[0]}} & carrier_integ) | ({32{term[1]}} & integral_term) | ({32{term[2]}} & aid_high) | ({32{term[3]}} & carrier_base) | ({32{term[4]}} & proportional_term) | ({32{term[5]}} & code_integ) | ({32{term[6]}} & code_base);

  loop_select_adder #(.WIDTH(16)) u_sum_low (
    .augend   (total[15:0]),
    .addend   (total_operand[15:0]),
    .carry_in (1'b0),
    .sum      (sum_low)
  );

  loop_select_adder #(.WIDTH(16)) u_sum_upper (
    .augend   (total[31:16]),
    .addend   (total_operand[31:16]),
    .carry_in (sum_carry),
    .sum      (sum_upper)
  );

  // the aid term waits for its product before its low half
  assign sum_wait = !sum_high && aid_busy && ((state == SUM_CARRIER && step == 3'd2) || (state == SUM_CODE && step == 3'd4) || ((state == SEED_AID || state == SEED_SUM) && step == 3'd1));

  assign sum_last = ((state == SUM_CARRIER || state == SUM_CODE) && step == 3'd5) || ((state == SEED_AID || state == SEED_SUM) && step == 3'd2);
  assign sum_add = (state == SUM_CARRIER || state == SUM_CODE || state == SEED_AID || state == SEED_SUM) && !sum_last && !sum_wait;

  // lock and validity
  assign saturated = prompt_re == HIGH_LIMIT || prompt_re == LOW_LIMIT || prompt_im == HIGH_LIMIT || prompt_im == LOW_LIMIT || early_power == HIGH_LIMIT || late_power == HIGH_LIMIT;
  assign valid = closed_active[channel] && !closed_seeded[channel] && !seeded_since_mark[channel] && !saturated;
  assign lock = closed_active[channel] && carrier_positive && carrier_half && !saturated && !unlocked_flags[channel];
  assign status_word = {11'd0, closed_parity, unlocked_q, saturated_q, valid_q, lock_q, update_epoch};

  // engine sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= '0;
      seed_job <= 1'b0;
      fetch_count <= '0;
      step <= '0;
      engine_request <= 1'b0;
      engine_word <= '0;
      update_active <= 1'b0;
      update_started <= 1'b0;
      term <= '0;
      sum_high <= 1'b0;
      sum_carry <= 1'b0;
      lock_q <= 1'b0;
      valid_q <= 1'b0;
      saturated_q <= 1'b0;
      unlocked_q <= 1'b0;
    end else begin
      if (bank_done && done_mark_valid && !update_active) begin
        update_active <= 1'b1;
        update_started <= 1'b0;
        channel <= '0;
      end else if (update_active && !update_started && squarer_idle) begin
        update_started <= 1'b1;
      end

      // fetch order is words 1, 0, 2, 3, 4
      if (engine_grant && state == FETCH) begin
        fetch_count <= fetch_count + 3'd1;
        engine_word <= (fetch_count == 3'd0) ? 4'd0 : {1'b0, fetch_count + 3'd1};
        engine_request <= fetch_count != 3'd4;
      end

      // shared sum, a step ends with its high half
      if (sum_add) begin
        sum_high <= !sum_high;
        if (!sum_high) begin
          sum_carry <= sum_low[16];
        end else begin
          step <= step + 3'd1;
        end
      end

      case (state)
        IDLE: begin
          fetch_count <= '0;
          step <= '0;
          term <= '0;
          if (seed_prepare) begin
            if (!halt_req) begin
              seed_job <= 1'b1;
              state <= FETCH;
              engine_request <= 1'b1;
              engine_word <= 4'd1;
            end
          end else if (update_active && halt_req) begin
            update_active <= 1'b0;
          end else if (update_active && update_started && channel_go) begin
            seed_job <= 1'b0;
            state <= FETCH;
            engine_request <= 1'b1;
            engine_word <= 4'd1;
          end
        end

        FETCH: begin
          if (fetch_done) begin
            engine_word <= '0;
            state <= seed_job ? SEED_AID : DIVIDE_CARRIER;
            term <= seed_job ? TERM_CARRIER_BASE : '0;
          end
        end

        DIVIDE_CARRIER: begin
          if (!divide_busy) begin
            state <= DIVIDE_CODE;
          end
        end

        DIVIDE_CODE: begin
          if (!divide_busy && !gain_busy) begin
            state <= SUM_CARRIER;
            term <= TERM_CARRIER_INTEG;
          end
        end

        SUM_CARRIER: begin
          if (sum_add && sum_high) begin
            case (step)
              3'd0: term <= TERM_INTEGRAL;
              3'd1: term <= TERM_AID;
              3'd2: term <= TERM_CARRIER_BASE;
              3'd3: term <= TERM_PROPORTIONAL;
              default: term <= '0;
            endcase
          end
          if (step == 3'd5) begin
            step <= '0;
            state <= GAIN_CODE;
          end
        end

        GAIN_CODE: begin
          if (!gain_busy && !gain_start) begin
            state <= SUM_CODE;
            term <= TERM_CODE_INTEG;
          end
        end

        SUM_CODE: begin
          if (sum_add && sum_high) begin
            case (step)
              3'd0: term <= TERM_INTEGRAL;
              3'd1: term <= TERM_CODE_BASE;
              3'd2: term <= TERM_PROPORTIONAL;
              3'd3: term <= TERM_AID;
              default: term <= '0;
            endcase
          end
          if (step == 3'd5) begin
            step <= '0;
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (!seed_blocks) begin
            lock_q <= lock;
            valid_q <= valid;
            saturated_q <= saturated;
            unlocked_q <= unlocked_flags[channel];
            engine_request <= 1'b1;
            engine_word <= valid ? 4'd3 : 4'd11;
            state <= WRITE;
          end
        end

        WRITE: begin
          // words 3 to 6 of a valid channel, then 11 to 15, and STATUS last
          if (engine_grant) begin
            case (engine_word)
              4'd6: begin
                engine_word <= 4'd11;
              end
              4'd10: begin
                engine_request <= 1'b0;
                engine_word <= '0;
                state <= RATE;
              end
              4'd15: begin
                engine_word <= 4'd10;
              end
              default: begin
                engine_word <= engine_word + 4'd1;
              end
            endcase
          end
        end

        RATE: begin
          if (update_rate_done) begin
            channel <= channel + 4'd1;
            if (channel == 4'd15 || halt_req) begin
              update_active <= 1'b0;
            end
            state <= IDLE;
          end
        end

        SEED_AID: begin
          if (sum_add && sum_high) begin
            term <= TERM_AID;
          end
          if (step == 3'd2) begin
            step <= '0;
            state <= SEED_SUM;
            term <= TERM_CODE_BASE;
          end
        end

        SEED_SUM: begin
          if (sum_add && sum_high) begin
            term <= TERM_AID;
          end
          if (step == 3'd2) begin
            step <= '0;
            state <= IDLE;
            term <= '0;
          end
        end

        default: begin
          state <= IDLE;
          term <= '0;
          engine_request <= 1'b0;
          engine_word <= '0;
        end
      endcase
    end
  end

  // load conditions of the gated engine registers
  assign update_load = bank_done && done_mark_valid && !update_active;
  assign carrier_error_load = state == DIVIDE_CARRIER && !divide_busy;
  assign code_error_load = state == DIVIDE_CODE && !divide_busy && !gain_busy;
  assign engine_select_load = (state == DECIDE && !seed_blocks) || (state == WRITE && engine_grant) || state > SEED_SUM;
  assign carrier_base_sum = (state == SUM_CARRIER && step == 3'd5) || (state == SEED_AID && step == 3'd2);
  assign code_base_sum = (state == SUM_CODE && step == 3'd5) || (state == SEED_SUM && step == 3'd2);
  assign carrier_integ_sum = state == SUM_CARRIER && step == 3'd2 && !sum_high;
  assign code_integ_sum = state == SUM_CODE && step == 3'd2 && !sum_high;
  assign total_clear = (state == FETCH && fetch_done) || code_error_load || (state == GAIN_CODE && !gain_busy && !gain_start) || (state == SEED_AID && step == 3'd2);

  // bank and epoch of the update
  wire update_clk;

  clock_gate u_update_gate (
    .clk     (clk),
    .enable  (update_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_bank <= '0;
      update_epoch <= '0;
    end else begin
      update_bank <= done_bank_num;
      update_epoch <= done_mark_epoch;
    end
  end

  // carrier error
  wire carrier_error_clk;

  clock_gate u_carrier_error_gate (
    .clk     (clk),
    .enable  (carrier_error_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (carrier_error_clk)
  );

  always_ff @(posedge carrier_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_error <= '0;
      carrier_half <= 1'b0;
    end else begin
      carrier_error <= carrier_result;
      carrier_half <= divide_half;
    end
  end

  // code error
  wire code_error_clk;

  clock_gate u_code_error_gate (
    .clk     (clk),
    .enable  (code_error_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (code_error_clk)
  );

  always_ff @(posedge code_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_error <= '0;
    end else begin
      code_error <= code_result;
    end
  end

  // port data select
  wire engine_select_clk;

  clock_gate u_engine_select_gate (
    .clk     (clk),
    .enable  (engine_select_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (engine_select_clk)
  );

  always_ff @(posedge engine_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_select <= '0;
    end else if (state == DECIDE) begin
      engine_select <= 16'd1 << (valid ? 4'd3 : 4'd11);
    end else if (state == WRITE) begin
      case (engine_word)
        4'd6: engine_select <= 16'd1 << 11;
        4'd10: engine_select <= '0;
        4'd15: engine_select <= 16'd1 << 10;
        default: engine_select <= 16'd1 << (engine_word + 4'd1);
      endcase
    end else begin
      engine_select <= '0;
    end
  end

  // loop words, read from the loop state or taken from the sum
  wire carrier_base_clk;

  clock_gate u_carrier_base_gate (
    .clk     (clk),
    .enable  (((read_stage[2] && read_word[8:6] == 3'd0) || carrier_base_sum) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (carrier_base_clk)
  );

  always_ff @(posedge carrier_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_base <= '0;
    end else if (carrier_base_sum) begin
      carrier_base <= total;
    end else begin
      carrier_base <= lsm_dout;
    end
  end

  wire code_base_clk;

  clock_gate u_code_base_gate (
    .clk     (clk),
    .enable  (((read_stage[2] && read_word[8:6] == 3'd2) || code_base_sum) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (code_base_clk)
  );

  always_ff @(posedge code_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_base <= '0;
    end else if (code_base_sum) begin
      code_base <= total;
    end else begin
      code_base <= lsm_dout;
    end
  end

  wire carrier_integ_clk;

  clock_gate u_carrier_integ_gate (
    .clk     (clk),
    .enable  (((read_stage[2] && read_word[8:6] == 3'd3) || carrier_integ_sum) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (carrier_integ_clk)
  );

  always_ff @(posedge carrier_integ_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_integ <= '0;
    end else if (carrier_integ_sum) begin
      carrier_integ <= total;
    end else begin
      carrier_integ <= lsm_dout;
    end
  end

  wire code_integ_clk;

  clock_gate u_code_integ_gate (
    .clk     (clk),
    .enable  (((read_stage[2] && read_word[8:6] == 3'd4) || code_integ_sum) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (code_integ_clk)
  );

  always_ff @(posedge code_integ_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_integ <= '0;
    end else if (code_integ_sum) begin
      code_integ <= total;
    end else begin
      code_integ <= lsm_dout;
    end
  end

  // shared sum, each half behind its own gate
  wire total_lower_clk;

  clock_gate u_total_lower_gate (
    .clk     (clk),
    .enable  (((sum_add && !sum_high) || total_clear) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (total_lower_clk)
  );

  always_ff @(posedge total_lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      total[15:0] <= '0;
    end else if (total_clear) begin
      total[15:0] <= '0;
    end else begin
      total[15:0] <= sum_low[15:0];
    end
  end

  wire total_upper_clk;

  clock_gate u_total_upper_gate (
    .clk     (clk),
    .enable  (((sum_add && sum_high) || total_clear) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (total_upper_clk)
  );

  always_ff @(posedge total_upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      total[31:16] <= '0;
    end else if (total_clear) begin
      total[31:16] <= '0;
    end else begin
      total[31:16] <= sum_upper[15:0];
    end
  end

  assign idle = !initializing && state == IDLE && !update_active && !seed_busy_q && snap_pending == '0 && host_stage == 3'd0 && rate_request == '0;

endmodule
