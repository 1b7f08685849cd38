module ctrl_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         init_done,
  input  wire         req_valid,
  input  wire         req_we,
  input  wire [11:0]  req_addr,
  input  wire [31:0]  req_wdata,
  output wire         rsp_valid,
  output wire [31:0]  rsp_rdata,
  output wire         host_req,
  output wire         host_we,
  output wire [7:0]   host_addr,
  output wire [31:0]  host_wdata,
  input  wire         host_ack,
  input  wire [31:0]  host_rdata,
  output wire [15:0]  channel_enable,
  output wire         packer_reset,
  output wire [3:0]   power_shift,
  output wire [63:0]  gains,
  output wire [255:0] seed_data,
  output wire         seed_cmd,
  output wire [3:0]   seed_cmd_channel,
  output wire [15:0]  seed_cmd_bank,
  input  wire         seed_busy,
  input  wire         seed_late_pulse,
  input  wire         overrun_pulse,
  input  wire         restart_pulse,
  input  wire         too_soon_pulse,
  input  wire         mbist_halted,
  input  wire [15:0]  last_mark_bank,
  input  wire [10:0]  last_mark_sample,
  input  wire [15:0]  epoch_count,
  input  wire [15:0]  bank_count,
  input  wire [15:0]  bank_cycles,
  input  wire [15:0]  unlocked
);

  localparam logic [31:0] IDENTITY = 32'h10E50001;

  localparam logic [11:0] ADDRESS_ID          = 12'h100;
  localparam logic [11:0] ADDRESS_CONTROL     = 12'h101;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h102;
  localparam logic [11:0] ADDRESS_LAST_MARK   = 12'h103;
  localparam logic [11:0] ADDRESS_EPOCHS      = 12'h104;
  localparam logic [11:0] ADDRESS_BANKS       = 12'h105;
  localparam logic [11:0] ADDRESS_CYCLES      = 12'h106;
  localparam logic [11:0] ADDRESS_UNLOCKED    = 12'h107;
  localparam logic [11:0] ADDRESS_CARRIER     = 12'h108;
  localparam logic [11:0] ADDRESS_CODE        = 12'h109;
  localparam logic [11:0] ADDRESS_SEED_CMD    = 12'h118;

  logic         loop_access;
  logic         seed_access;
  logic         local_read;
  logic         local_write;
  logic [31:0]  read_data;
  logic [31:0]  status_word;
  logic         status_write;
  logic         seed_reject;

  logic         host_req_q;
  logic         host_we_q;
  logic [7:0]   host_addr_q;
  logic [31:0]  host_wdata_q;
  logic         rsp_valid_q;
  logic [31:0]  rsp_rdata_q;

  logic [15:0]  enable_q;
  logic         packer_reset_q;
  logic [3:0]   power_shift_q;
  logic [31:0]  carrier_gain;
  logic [31:0]  code_gain;
  logic [255:0] seed_words;
  logic         seed_cmd_q;
  logic [3:0]   seed_channel_q;
  logic [15:0]  seed_bank_q;

  logic         overrun_q;
  logic         too_soon_q;
  logic         restart_q;
  logic         seed_late_q;
  logic         seed_rejected_q;

  // decode
  assign loop_access = req_valid && !host_req_q && req_addr[11:8] == 4'h0;
  assign seed_access = req_addr[11:3] == 9'h022;
  assign local_read = req_valid && !host_req_q && !req_we && req_addr[11:8] != 4'h0;
  assign local_write = req_valid && !host_req_q && req_we && req_addr[11:8] != 4'h0;

  assign status_word = {24'd0, seed_rejected_q, init_done, mbist_halted, seed_late_q, seed_busy, restart_q, too_soon_q, overrun_q};

  always_comb begin
    read_data = 32'd0;
    if (seed_access) begin
      for (int word = 0; word < 8; word++) begin
        if (req_addr[2:0] == 3'(word)) begin
          read_data = seed_words[32*word +: 32];
        end
      end
    end else begin
      case (req_addr)
        ADDRESS_ID: read_data = IDENTITY;
        ADDRESS_CONTROL: read_data = {8'd0, power_shift_q, 3'd0, packer_reset_q, enable_q};
        ADDRESS_STATUS: read_data = status_word;
        ADDRESS_LAST_MARK: read_data = {5'd0, last_mark_sample, last_mark_bank};
        ADDRESS_EPOCHS: read_data = {16'd0, epoch_count};
        ADDRESS_BANKS: read_data = {16'd0, bank_count};
        ADDRESS_CYCLES: read_data = {16'd0, bank_cycles};
        ADDRESS_UNLOCKED: read_data = {16'd0, unlocked};
        ADDRESS_CARRIER: read_data = carrier_gain;
        ADDRESS_CODE: read_data = code_gain;
        default: read_data = 32'd0;
      endcase
    end
  end

  // responses
  wire response_load = (host_req_q && host_ack) || local_read || local_write;
  wire host_clk;
  wire response_clk;

  clock_gate u_host_gate (
    .clk     (clk),
    .enable  (loop_access | ~rst_n),
    .scan_en (scan_en),
    .gclk    (host_clk)
  );

  clock_gate u_response_gate (
    .clk     (clk),
    .enable  (response_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= 1'b0;
      if (loop_access) begin
        host_req_q <= 1'b1;
      end else if (host_req_q && host_ack) begin
        host_req_q <= 1'b0;
        rsp_valid_q <= 1'b1;
      end else if (local_read || local_write) begin
        rsp_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_we_q <= 1'b0;
      host_addr_q <= '0;
      host_wdata_q <= '0;
    end else begin
      host_we_q <= req_we;
      host_addr_q <= req_addr[7:0];
      host_wdata_q <= req_wdata;
    end
  end

  // loop_access never meets a host response or a local access, so it is left
  // out of the response enable
  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_rdata_q <= '0;
    end else if (host_req_q && host_ack) begin
      rsp_rdata_q <= host_we_q ? host_wdata_q : host_rdata;
    end else if (local_read) begin
      rsp_rdata_q <= read_data;
    end else begin
      rsp_rdata_q <= req_wdata;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_rdata = rsp_rdata_q;
  assign host_req = host_req_q;
  assign host_we = host_we_q;
  assign host_addr = host_addr_q;
  assign host_wdata = host_wdata_q;

  // control, gains and seed buffer
  wire control_write = local_write && req_addr == ADDRESS_CONTROL;
  wire carrier_write = local_write && req_addr == ADDRESS_CARRIER;
  wire code_write = local_write && req_addr == ADDRESS_CODE;
  wire control_clk;
  wire carrier_gain_clk;
  wire code_gain_clk;

  clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  clock_gate u_carrier_gain_gate (
    .clk     (clk),
    .enable  (carrier_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (carrier_gain_clk)
  );

  clock_gate u_code_gain_gate (
    .clk     (clk),
    .enable  (code_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (code_gain_clk)
  );

  // packer_reset feeds a synchronizer and keeps the free clock, as does the
  // power shift bit that resets to one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packer_reset_q <= 1'b0;
      power_shift_q[3] <= 1'b1;
    end else if (control_write) begin
      packer_reset_q <= req_wdata[16];
      power_shift_q[3] <= req_wdata[23];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      power_shift_q[2:0] <= 3'd0;
    end else begin
      enable_q <= req_wdata[15:0];
      power_shift_q[2:0] <= req_wdata[22:20];
    end
  end

  always_ff @(posedge carrier_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_gain <= '0;
    end else begin
      carrier_gain <= req_wdata;
    end
  end

  always_ff @(posedge code_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_gain <= '0;
    end else begin
      code_gain <= req_wdata;
    end
  end

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_seed_word
      wire seed_word_write = local_write && seed_access && req_addr[2:0] == 3'(word);
      wire seed_word_clk;

      clock_gate u_seed_word_gate (
        .clk     (clk),
        .enable  (seed_word_write | ~rst_n),
        .scan_en (scan_en),
        .gclk    (seed_word_clk)
      );

      always_ff @(posedge seed_word_clk or negedge rst_n) begin
        if (!rst_n) begin
          seed_words[32*word +: 32] <= '0;
        end else begin
          seed_words[32*word +: 32] <= req_wdata;
        end
      end
    end
  endgenerate

  assign channel_enable = enable_q;
  assign packer_reset = packer_reset_q;
  assign power_shift = power_shift_q;
  assign gains = {code_gain, carrier_gain};
  assign seed_data = seed_words;

  // seed command
  wire seed_command_write = local_write && req_addr == ADDRESS_SEED_CMD && !seed_busy;
  wire seed_command_clk;

  clock_gate u_seed_command_gate (
    .clk     (clk),
    .enable  (seed_command_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (seed_command_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_cmd_q <= 1'b0;
    end else begin
      seed_cmd_q <= seed_command_write;
    end
  end

  always_ff @(posedge seed_command_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_channel_q <= '0;
      seed_bank_q <= '0;
    end else begin
      seed_channel_q <= req_wdata[3:0];
      seed_bank_q <= req_wdata[31:16];
    end
  end

  assign seed_cmd = seed_cmd_q;
  assign seed_cmd_channel = seed_channel_q;
  assign seed_cmd_bank = seed_bank_q;

  // sticky status, an event wins over a clear in the same cycle
  assign status_write = local_write && req_addr == ADDRESS_STATUS;
  assign seed_reject = local_write && req_addr == ADDRESS_SEED_CMD && seed_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
      too_soon_q <= 1'b0;
      restart_q <= 1'b0;
      seed_late_q <= 1'b0;
      seed_rejected_q <= 1'b0;
    end else begin
      overrun_q <= overrun_pulse || (overrun_q && !(status_write && req_wdata[0]));
      too_soon_q <= too_soon_pulse || (too_soon_q && !(status_write && req_wdata[1]));
      restart_q <= restart_pulse || (restart_q && !(status_write && req_wdata[2]));
      seed_late_q <= seed_late_pulse || (seed_late_q && !(status_write && req_wdata[4]));
      seed_rejected_q <= seed_reject || (seed_rejected_q && !(status_write && req_wdata[7]));
    end
  end

endmodule
