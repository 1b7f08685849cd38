module reg_ring (
  input  wire         tck,
  input  wire         tck_rst_n,
  input  wire         tdi,
  input  wire         sel_ring,
  input  wire         sel_mbist,
  input  wire         capture_dr,
  input  wire         shift_dr,
  input  wire         update_dr,
  output wire         dr_tdo,
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         core_ready,
  output wire         req_valid,
  output wire         req_we,
  output wire [11:0]  req_addr,
  output wire [31:0]  req_wdata,
  input  wire         rsp_valid,
  input  wire [31:0]  rsp_rdata,
  output wire         mbist_start,
  input  wire [15:0]  mbist_status
);

  // core_clk side registers
  logic        core_ready_q;
  logic        core_armed;
  logic        request_ref;
  logic        start_ref;
  logic        response_toggle;
  logic [31:0] response_data;
  logic [13:0] status_held;
  logic        status_toggle;

  // tck side registers
  logic [47:0] data_shift;
  logic        update_dropped;
  logic        pending;
  logic        request_toggle;
  logic        request_we;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        response_ref;
  logic        result_we;
  logic [11:0] result_addr;
  logic [31:0] result_data;
  logic        start_toggle;
  logic [13:0] status_copy;
  logic        status_ack;

  // synchronizers
  wire core_ready_tck;
  wire request_level;
  wire start_level;
  wire response_level;
  wire status_level;
  wire status_ack_level;

  sync_cell u_ready_sync (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (core_ready_q),
    .q     (core_ready_tck)
  );

  sync_cell u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_level)
  );

  sync_cell u_start_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (start_toggle),
    .q     (start_level)
  );

  sync_cell u_response_sync (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (response_toggle),
    .q     (response_level)
  );

  sync_cell u_status_sync (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (status_toggle),
    .q     (status_level)
  );

  sync_cell u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_level)
  );

  // shift, capture and update
  wire ring_capture  = sel_ring && capture_dr;
  wire ring_shift    = sel_ring && shift_dr;
  wire ring_update   = sel_ring && update_dr;
  wire mbist_capture = sel_mbist && capture_dr;
  wire mbist_shift   = sel_mbist && shift_dr;
  wire mbist_update  = sel_mbist && update_dr;

  // the mbist register is the low 16 bits of the ring register
  wire ring_high_load = ring_capture || (ring_shift && !mbist_capture);
  wire ring_low_load = ring_high_load || mbist_capture || mbist_shift;
  wire ring_high_clk;
  wire ring_low_clk;

  clock_gate u_ring_high_gate (
    .clk     (tck),
    .enable  (ring_high_load | ~tck_rst_n),
    .scan_en (scan_en),
    .gclk    (ring_high_clk)
  );

  clock_gate u_ring_low_gate (
    .clk     (tck),
    .enable  (ring_low_load | ~tck_rst_n),
    .scan_en (scan_en),
    .gclk    (ring_low_clk)
  );

  always_ff @(posedge ring_high_clk or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      data_shift[47:16] <= '0;
    end else if (ring_capture) begin
      data_shift[47:16] <= {update_dropped, !core_ready_tck, pending, result_we, result_addr, result_data[31:16]};
    end else begin
      data_shift[47:16] <= {tdi, data_shift[47:17]};
    end
  end

  always_ff @(posedge ring_low_clk or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      data_shift[15:0] <= '0;
    end else if (ring_capture) begin
      data_shift[15:0] <= result_data[15:0];
    end else if (mbist_capture) begin
      data_shift[15:0] <= {2'b00, status_copy};
    end else if (ring_shift) begin
      data_shift[15:0] <= data_shift[16:1];
    end else begin
      data_shift[15:0] <= {tdi, data_shift[15:1]};
    end
  end

  assign dr_tdo = data_shift[0];

  // ring request
  wire accept   = ring_update && !pending && core_ready_tck;
  wire response = pending && (response_level != response_ref);

  wire request_clk;
  wire result_clk;

  clock_gate u_request_gate (
    .clk     (tck),
    .enable  (accept | ~tck_rst_n),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  clock_gate u_result_gate (
    .clk     (tck),
    .enable  (response | ~tck_rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      update_dropped <= 1'b0;
      pending <= 1'b0;
      request_toggle <= 1'b0;
      response_ref <= 1'b0;
    end else begin
      if (ring_capture) begin
        update_dropped <= 1'b0;
      end else if (ring_update && !accept) begin
        update_dropped <= 1'b1;
      end

      if (accept) begin
        pending <= 1'b1;
        request_toggle <= !request_toggle;
      end else if (response) begin
        pending <= 1'b0;
      end

      response_ref <= response_level;
    end
  end

  always_ff @(posedge request_clk or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      request_we <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_we <= data_shift[44];
      request_addr <= data_shift[43:32];
      request_wdata <= data_shift[31:0];
    end
  end

  // a write reports the data it wrote, whatever the core returned
  always_ff @(posedge result_clk or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      result_we <= 1'b0;
      result_addr <= '0;
      result_data <= '0;
    end else begin
      result_we <= request_we;
      result_addr <= request_addr;
      result_data <= request_we ? request_wdata : response_data;
    end
  end

  // mbist start and status
  wire status_new = (status_level != status_ack);
  wire status_copy_clk;

  clock_gate u_status_copy_gate (
    .clk     (tck),
    .enable  (status_new | ~tck_rst_n),
    .scan_en (scan_en),
    .gclk    (status_copy_clk)
  );

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      start_toggle <= 1'b0;
      status_ack <= 1'b0;
    end else begin
      if (mbist_update && data_shift[0] && core_ready_tck) begin
        start_toggle <= !start_toggle;
      end
      if (status_new) begin
        status_ack <= status_level;
      end
    end
  end

  always_ff @(posedge status_copy_clk or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_held;
    end
  end

  // core side
  // the receivers follow the synchronized levels until the core has been ready
  // once, so a toggle left over from before a core reset makes no transfer
  wire request_new = core_armed && (request_level != request_ref);
  wire start_new   = core_armed && (start_level != start_ref);
  wire status_idle = (status_toggle == status_ack_level);

  wire status_load = status_idle && (mbist_status[13:0] != status_held);
  wire response_data_clk;
  wire status_held_clk;

  clock_gate u_response_data_gate (
    .clk     (core_clk),
    .enable  (rsp_valid | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (response_data_clk)
  );

  clock_gate u_status_held_gate (
    .clk     (core_clk),
    .enable  (status_load | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (status_held_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready_q <= 1'b0;
      core_armed <= 1'b0;
      request_ref <= 1'b0;
      start_ref <= 1'b0;
      response_toggle <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
      core_armed <= core_armed || core_ready_q;
      request_ref <= request_level;
      start_ref <= start_level;

      if (rsp_valid) begin
        response_toggle <= !response_toggle;
      end

      // one status word is in flight at a time, because two changes closer than a
      // tck period would cancel in the toggle, so the next word waits for the acknowledge
      if (status_load) begin
        status_toggle <= !status_toggle;
      end
    end
  end

  always_ff @(posedge response_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_data <= '0;
    end else begin
      response_data <= rsp_rdata;
    end
  end

  always_ff @(posedge status_held_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_held <= '0;
    end else begin
      status_held <= mbist_status[13:0];
    end
  end

  assign req_valid = request_new;
  assign req_we = request_we;
  assign req_addr = request_addr;
  assign req_wdata = request_wdata;
  assign mbist_start = start_new;

endmodule
