module smp_port (
  input  wire        smp_clk,
  input  wire        smp_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        rst_n_raw,
  input  wire        test_mode,
  input  wire [7:0]  smp_data,
  input  wire        epoch_pin,
  input  wire        packer_reset,
  output wire        word_valid,
  output wire [63:0] word_data,
  output wire        word_mark,
  output wire [2:0]  word_mark_sample,
  output wire        word_mark_dropped,
  output wire        word_restart
);

  // the epoch synchronizer runs from the raw reset, so its level is already
  // valid when smp_rst_n ends and a pin held high then gives no mark
  wire epoch_level;
  wire hold;

  sync_cell u_epoch_sync (
    .clk   (smp_clk),
    .rst_n (rst_n_raw),
    .d     (epoch_pin),
    .q     (epoch_level)
  );

  sync_cell u_hold_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (packer_reset),
    .q     (hold)
  );

  // packer
  reg [63:0] shift;
  reg [2:0]  slot;
  reg        live;
  reg        full;

  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      shift <= 64'd0;
      slot  <= 3'd0;
      live  <= 1'b0;
      full  <= 1'b0;
    end else begin
      shift <= {smp_data, shift[63:8]};
      slot  <= hold ? 3'd0 : slot + 3'd1;
      live  <= !hold;
      full  <= !hold && slot == 3'd7;
    end
  end

  // epoch edge and spacing
  reg        epoch_last;
  reg [12:0] spacing;

  wire epoch_rise = epoch_level && !epoch_last && live;
  wire accept     = epoch_rise && spacing[12];
  wire too_soon   = epoch_rise && !spacing[12];
  wire [2:0] sample_taken = slot - 3'd1;

  wire        spacing_load = accept || (!hold && !spacing[12]);
  wire [12:0] spacing_next = accept ? {12'd0, !hold} : spacing + 13'd1;
  wire        spacing_clk;

  clock_gate u_spacing_gate (
    .clk     (smp_clk),
    .enable  (spacing_load | ~smp_rst_n),
    .scan_en (scan_en),
    .gclk    (spacing_clk)
  );

  // top bit resets to one, on the free clock
  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      epoch_last  <= 1'b1;
      spacing[12] <= 1'b1;
    end else begin
      epoch_last <= epoch_level;
      if (spacing_load)
        spacing[12] <= spacing_next[12];
    end
  end

  always @(posedge spacing_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      spacing[11:0] <= 12'd0;
    else
      spacing[11:0] <= spacing_next[11:0];
  end

  // flags of the word being packed
  reg       mark_pending;
  reg [2:0] mark_at;
  reg       dropped_pending;
  reg       restart_pending;

  wire       next_mark        = mark_pending || accept;
  wire [2:0] next_mark_sample = accept ? sample_taken : mark_at;
  wire       next_dropped     = dropped_pending || too_soon;

  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      mark_pending    <= 1'b0;
      mark_at         <= 3'd0;
      dropped_pending <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      mark_pending    <= next_mark && !full && !hold;
      mark_at         <= next_mark_sample;
      dropped_pending <= next_dropped && !full;
      if (hold)
        restart_pending <= 1'b1;
      else if (full)
        restart_pending <= 1'b0;
    end
  end

  // held word and toggle
  reg [63:0] held_data;
  reg        held_mark;
  reg [2:0]  held_mark_sample;
  reg        held_dropped;
  reg        held_restart;
  reg        toggle;

  wire held_clk;

  clock_gate u_held_gate (
    .clk     (smp_clk),
    .enable  (full | ~smp_rst_n),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // the toggle keeps the free clock, as it feeds the core's synchronizer
  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      toggle <= 1'b0;
    else if (full)
      toggle <= !toggle;
  end

  always @(posedge held_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      held_data        <= 64'd0;
      held_mark        <= 1'b0;
      held_mark_sample <= 3'd0;
      held_dropped     <= 1'b0;
      held_restart     <= 1'b0;
    end else begin
      held_data        <= shift;
      held_mark        <= next_mark;
      held_mark_sample <= next_mark_sample;
      held_dropped     <= next_dropped;
      held_restart     <= restart_pending;
    end
  end

  // core side
  // a word is held for eight sample clocks (97.8 ns) and the core takes it
  // about three core cycles after the toggle, so no acknowledge is returned
  wire toggle_level;

  sync_cell u_toggle_sync (
    .clk   (core_clk),
    .rst_n (rst_n_raw),
    .d     (toggle),
    .q     (toggle_level)
  );

  reg        started;
  reg        toggle_seen;
  reg        valid_q;
  reg [63:0] data_q;
  reg        mark_q;
  reg [2:0]  mark_sample_q;
  reg        dropped_q;
  reg        restart_q;

  wire take = started && toggle_level != toggle_seen;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started     <= 1'b0;
      toggle_seen <= 1'b0;
      valid_q     <= 1'b0;
    end else begin
      started     <= 1'b1;
      toggle_seen <= toggle_level;
      valid_q     <= take;
    end
  end

  wire word_clk;

  clock_gate u_word_gate (
    .clk     (core_clk),
    .enable  (take | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_q        <= 64'd0;
      mark_q        <= 1'b0;
      mark_sample_q <= 3'd0;
      dropped_q     <= 1'b0;
      restart_q     <= 1'b0;
    end else begin
      data_q        <= held_data;
      mark_q        <= held_mark;
      mark_sample_q <= held_mark_sample;
      dropped_q     <= held_dropped;
      restart_q     <= held_restart;
    end
  end

  assign word_valid        = valid_q;
  assign word_data         = data_q;
  assign word_mark         = mark_q;
  assign word_mark_sample  = mark_sample_q;
  assign word_mark_dropped = dropped_q;
  assign word_restart      = restart_q;

endmodule
