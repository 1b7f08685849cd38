module pass_sched #(
  parameter int LANES = 2
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire              init_done,
  input  wire              bank_ready,
  input  wire [15:0]       ready_bank_num,
  input  wire              ready_mark_valid,
  input  wire [7:0]        ready_mark_word,
  input  wire [2:0]        ready_mark_sample,
  input  wire [15:0]       ready_mark_epoch,
  input  wire              ready_restart,
  output wire              rd_en,
  output wire [7:0]        rd_addr,
  input  wire [63:0]       rd_data,
  output wire              bank_release,
  output wire              pass_load,
  output wire              pass_store,
  output wire [3:0]        pass_index,
  output wire [15:0]       bank_num,
  output wire              mark_valid,
  output wire [7:0]        mark_word,
  output wire [2:0]        mark_sample,
  output wire              bank_restart,
  output wire              word_valid,
  output wire [7:0]        word_index,
  output wire [63:0]       word_data,
  input  wire [LANES-1:0]  lane_ready,
  output wire              bank_done,
  output wire [15:0]       done_bank_num,
  output wire              done_mark_valid,
  output wire [15:0]       done_mark_epoch,
  input  wire              halt_req,
  output wire              halted,
  output wire [15:0]       bank_cycles
);

  localparam int PASSES  = (16 + LANES - 1) / LANES;
  localparam int LATENCY = 3;

  localparam logic [3:0] IDLE        = 4'd0;
  localparam logic [3:0] LOAD        = 4'd1;
  localparam logic [3:0] LOAD_WAIT   = 4'd2;
  localparam logic [3:0] STREAM      = 4'd3;
  localparam logic [3:0] STREAM_WAIT = 4'd4;
  localparam logic [3:0] STORE       = 4'd5;
  localparam logic [3:0] STORE_WAIT  = 4'd6;
  localparam logic [3:0] PAUSE       = 4'd7;
  localparam logic [3:0] DONE        = 4'd8;

  reg [3:0] state;
  reg [3:0] pass;
  reg [7:0] read_addr;
  reg       reading;

  reg [LATENCY-1:0] in_flight;
  reg [7:0]         index;

  wire all_ready = &lane_ready;
  wire last_pass = pass == 4'(PASSES - 1);
  wire take      = state == IDLE && init_done && bank_ready && !halt_req;
  wire streaming = state == STREAM;

  // pass sequence
  // reading is the read enable and is high exactly in STREAM, so the bank
  // enables start from a flop
  // lane_ready is looked at from the cycle after each load, store or last
  // word, so a lane must drop it by then while it is busy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      pass      <= 4'd0;
      reading   <= 1'b0;
    end else begin
      reading <= state == LOAD_WAIT ? all_ready : state == STREAM && read_addr != 8'd255;
      case (state)
        IDLE: begin
          pass <= 4'd0;
          if (take)
            state <= LOAD;
        end
        LOAD:
          state <= LOAD_WAIT;
        LOAD_WAIT:
          if (all_ready)
            state <= STREAM;
        STREAM:
          if (read_addr == 8'd255)
            state <= STREAM_WAIT;
        STREAM_WAIT:
          if (in_flight == '0 && all_ready)
            state <= STORE;
        STORE:
          state <= STORE_WAIT;
        STORE_WAIT:
          if (all_ready) begin
            if (last_pass)
              state <= DONE;
            else begin
              pass  <= pass + 4'd1;
              state <= halt_req ? PAUSE : LOAD;
            end
          end
        PAUSE:
          if (!halt_req)
            state <= LOAD;
        DONE:
          state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // read address
  wire read_addr_clk;

  clock_gate u_read_addr_gate (
    .clk     (clk),
    .enable  (streaming | ~rst_n),
    .scan_en (scan_en),
    .gclk    (read_addr_clk)
  );

  always @(posedge read_addr_clk or negedge rst_n) begin
    if (!rst_n)
      read_addr <= 8'd0;
    else
      read_addr <= read_addr + 8'd1;
  end

  // word stream
  wire index_clk;

  clock_gate u_index_gate (
    .clk     (clk),
    .enable  ((in_flight[LATENCY-1]) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= {in_flight[LATENCY-2:0], reading};
  end

  always @(posedge index_clk or negedge rst_n) begin
    if (!rst_n)
      index <= 8'd0;
    else
      index <= index + 8'd1;
  end

  // bank in hand
  reg [15:0] held_bank_num;
  reg        held_mark_valid;
  reg [7:0]  held_mark_word;
  reg [2:0]  held_mark_sample;
  reg [15:0] held_mark_epoch;
  reg        held_restart;

  wire held_clk;

  clock_gate u_held_gate (
    .clk     (clk),
    .enable  (take | ~rst_n),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_bank_num    <= 16'd0;
      held_mark_valid  <= 1'b0;
      held_mark_word   <= 8'd0;
      held_mark_sample <= 3'd0;
      held_mark_epoch  <= 16'd0;
      held_restart     <= 1'b0;
    end else begin
      held_bank_num    <= ready_bank_num;
      held_mark_valid  <= ready_mark_valid;
      held_mark_word   <= ready_mark_word;
      held_mark_sample <= ready_mark_sample;
      held_mark_epoch  <= ready_mark_epoch;
      held_restart     <= ready_restart;
    end
  end

  // bank time
  reg [15:0] cycles;
  reg [15:0] last_cycles;

  wire last_cycles_clk;

  clock_gate u_last_cycles_gate (
    .clk     (clk),
    .enable  (bank_done | ~rst_n),
    .scan_en (scan_en),
    .gclk    (last_cycles_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycles <= 16'd0;
    else if (state == IDLE)
      cycles <= 16'd0;
    else
      cycles <= cycles + 16'd1;
  end

  always @(posedge last_cycles_clk or negedge rst_n) begin
    if (!rst_n)
      last_cycles <= 16'd0;
    else
      last_cycles <= cycles;
  end

  assign rd_en        = reading;
  assign rd_addr      = read_addr;
  assign bank_release = state == DONE;

  assign pass_load    = state == LOAD;
  assign pass_store   = state == STORE;
  assign pass_index   = pass;
  assign bank_num     = held_bank_num;
  assign mark_valid   = held_mark_valid;
  assign mark_word    = held_mark_word;
  assign mark_sample  = held_mark_sample;
  assign bank_restart = held_restart;

  assign word_valid   = in_flight[LATENCY-1];
  assign word_index   = index;
  assign word_data    = rd_data;

  assign bank_done       = state == DONE;
  assign done_bank_num   = held_bank_num;
  assign done_mark_valid = held_mark_valid;
  assign done_mark_epoch = held_mark_epoch;

  always @(posedge clk) begin
    if (rst_n)
      assert (reading == (state == STREAM));
  end

  assign halted      = state == PAUSE || (state == IDLE && halt_req);
  assign bank_cycles = last_cycles;

endmodule
