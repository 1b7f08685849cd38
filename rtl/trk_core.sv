module trk_core #(
  parameter int LANES = 2
) (
  input  wire       core_clk,
  input  wire       smp_clk,
  input  wire       tck,
  input  wire       rst_n,
  input  wire       epoch,
  input  wire [7:0] smp_data,
  input  wire       tms,
  input  wire       tdi,
  output wire       tdo,
  output wire       tdo_en,
  input  wire       scan_en,
  input  wire       test_mode,
  output wire [7:0] scan_out
);

  localparam int MACROS = 7 + LANES;

  // resets
  wire core_rst_n;
  wire smp_rst_n;
  wire tck_rst_n;

  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  reset_sync u_smp_reset (.clk(smp_clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(smp_rst_n));
  reset_sync u_tck_reset (.clk(tck), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(tck_rst_n));

  // scan outputs; chains are stitched in after placement
  assign scan_out = smp_data & {8{test_mode}};

  // control
  wire [15:0]  channel_enable;
  wire         packer_reset;
  wire [3:0]   power_shift;
  wire [63:0]  gains;
  wire [255:0] seed_data;
  wire         seed_cmd;
  wire [3:0]   seed_cmd_channel;
  wire [15:0]  seed_cmd_bank;
  wire         seed_busy;
  wire         seed_late_pulse;
  wire [15:0]  unlocked;

  // mbist
  wire              mem_block;
  wire              bist_en;
  wire              halt_req;
  wire              sched_halted;
  wire              mbist_halted;
  wire              mbist_start;
  wire [15:0]       mbist_status;
  wire              engine_start;
  wire [MACROS-1:0] engine_done;
  wire [MACROS-1:0] engine_fail;

  // init
  wire              squarer_init_done;
  wire              loop_init_done;
  wire [LANES-1:0]  lane_init_done;
  wire              init_done = squarer_init_done & loop_init_done & (&lane_init_done);

  // sample port
  wire        smp_word_valid;
  wire [63:0] smp_word_data;
  wire        smp_word_mark;
  wire [2:0]  smp_word_mark_sample;
  wire        smp_word_mark_dropped;
  wire        smp_word_restart;

  smp_port u_smp_port (
    .scan_en           (scan_en),
    .smp_clk           (smp_clk),
    .smp_rst_n         (smp_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rst_n_raw         (rst_n),
    .test_mode         (test_mode),
    .smp_data          (smp_data),
    .epoch_pin         (epoch),
    .packer_reset      (packer_reset),
    .word_valid        (smp_word_valid),
    .word_data         (smp_word_data),
    .word_mark         (smp_word_mark),
    .word_mark_sample  (smp_word_mark_sample),
    .word_mark_dropped (smp_word_mark_dropped),
    .word_restart      (smp_word_restart)
  );

  // banks
  wire         bank_ready;
  wire [15:0]  ready_bank_num;
  wire         ready_mark_valid;
  wire [7:0]   ready_mark_word;
  wire [2:0]   ready_mark_sample;
  wire [15:0]  ready_mark_epoch;
  wire         ready_restart;
  wire         rd_en;
  wire [7:0]   rd_addr;
  wire [63:0]  rd_data;
  wire         bank_release;
  wire [3:0]   bank_men;
  wire [3:0]   bank_wen;
  wire [3:0]   bank_ren;
  wire [31:0]  bank_addr;
  wire [63:0]  bank_din;
  wire [255:0] bank_dout;
  wire [15:0]  bank_count;
  wire [15:0]  epoch_count;
  wire [15:0]  last_mark_bank;
  wire [10:0]  last_mark_sample;
  wire         overrun_pulse;
  wire         restart_pulse;
  wire         too_soon_pulse;

  bank_ctrl u_bank_ctrl (
    .scan_en           (scan_en),
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .word_valid        (smp_word_valid),
    .word_data         (smp_word_data),
    .word_mark         (smp_word_mark),
    .word_mark_sample  (smp_word_mark_sample),
    .word_mark_dropped (smp_word_mark_dropped),
    .word_restart      (smp_word_restart),
    .halt_writes       (halt_req),
    .init_done         (init_done),
    .bank_ready        (bank_ready),
    .ready_bank_num    (ready_bank_num),
    .ready_mark_valid  (ready_mark_valid),
    .ready_mark_word   (ready_mark_word),
    .ready_mark_sample (ready_mark_sample),
    .ready_mark_epoch  (ready_mark_epoch),
    .ready_restart     (ready_restart),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .bank_release      (bank_release),
    .bank_men          (bank_men),
    .bank_wen          (bank_wen),
    .bank_ren          (bank_ren),
    .bank_addr         (bank_addr),
    .bank_din          (bank_din),
    .bank_dout         (bank_dout),
    .bank_count        (bank_count),
    .epoch_count       (epoch_count),
    .last_mark_bank    (last_mark_bank),
    .last_mark_sample  (last_mark_sample),
    .overrun_pulse     (overrun_pulse),
    .restart_pulse     (restart_pulse),
    .too_soon_pulse    (too_soon_pulse)
  );

  // bank macros and their self-test
  wire [3:0]   bank_bist_men;
  wire [3:0]   bank_bist_wen;
  wire [3:0]   bank_bist_ren;
  wire [31:0]  bank_bist_addr;
  wire [255:0] bank_bist_din;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      sram_bank u_sram (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .mem_block (mem_block),
        .bist_en   (bist_en),
        .men       (bank_men[bank]),
        .wen       (bank_wen[bank]),
        .ren       (bank_ren[bank]),
        .addr      (bank_addr[bank*8 +: 8]),
        .din       (bank_din),
        .dout      (bank_dout[bank*64 +: 64]),
        .bist_men  (bank_bist_men[bank]),
        .bist_wen  (bank_bist_wen[bank]),
        .bist_ren  (bank_bist_ren[bank]),
        .bist_addr (bank_bist_addr[bank*8 +: 8]),
        .bist_din  (bank_bist_din[bank*64 +: 64])
      );

      mbist_engine #(.ADDR_BITS(8), .DATA_BITS(64), .TWO_PORT(1'b0)) u_mbist (
        .scan_en(scan_en),
        .clk    (core_clk),
        .rst_n  (core_rst_n),
        .start  (engine_start),
        .done   (engine_done[bank]),
        .fail   (engine_fail[bank]),
        .a_men  (bank_bist_men[bank]),
        .a_wen  (bank_bist_wen[bank]),
        .a_ren  (bank_bist_ren[bank]),
        .a_addr (bank_bist_addr[bank*8 +: 8]),
        .a_din  (bank_bist_din[bank*64 +: 64]),
        .a_dout (bank_dout[bank*64 +: 64]),
        .b_men  (),
        .b_wen  (),
        .b_ren  (),
        .b_addr (),
        .b_din  ()
      );
    end
  endgenerate

  // pass scheduler
  wire             pass_load;
  wire             pass_store;
  wire [3:0]       pass_index;
  wire [15:0]      bank_num;
  wire             mark_valid;
  wire [7:0]       mark_word;
  wire [2:0]       mark_sample;
  wire             bank_restart;
  wire             word_valid;
  wire [7:0]       word_index;
  wire [63:0]      word_data;
  wire [LANES-1:0] lane_ready;
  wire             bank_done;
  wire [15:0]      done_bank_num;
  wire             done_mark_valid;
  wire [15:0]      done_mark_epoch;
  wire [15:0]      bank_cycles;

  pass_sched #(.LANES(LANES)) u_pass_sched (
    .scan_en           (scan_en),
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .init_done         (init_done),
    .bank_ready        (bank_ready),
    .ready_bank_num    (ready_bank_num),
    .ready_mark_valid  (ready_mark_valid),
    .ready_mark_word   (ready_mark_word),
    .ready_mark_sample (ready_mark_sample),
    .ready_mark_epoch  (ready_mark_epoch),
    .ready_restart     (ready_restart),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .bank_release      (bank_release),
    .pass_load         (pass_load),
    .pass_store        (pass_store),
    .pass_index        (pass_index),
    .bank_num          (bank_num),
    .mark_valid        (mark_valid),
    .mark_word         (mark_word),
    .mark_sample       (mark_sample),
    .bank_restart      (bank_restart),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word_data         (word_data),
    .lane_ready        (lane_ready),
    .bank_done         (bank_done),
    .done_bank_num     (done_bank_num),
    .done_mark_valid   (done_mark_valid),
    .done_mark_epoch   (done_mark_epoch),
    .halt_req          (halt_req),
    .halted            (sched_halted),
    .bank_cycles       (bank_cycles)
  );

  // correlator lanes
  wire [LANES*3-1:0]  dump_valid;
  wire [LANES*48-1:0] dump_i;
  wire [LANES*48-1:0] dump_q;
  wire [LANES*3-1:0]  dump_first;
  wire [LANES*3-1:0]  dump_parity;
  wire [LANES*4-1:0]  dump_channel;
  wire [LANES-1:0]    snap_valid;
  wire [LANES*4-1:0]  snap_channel;
  wire [LANES*32-1:0] snap_carrier;
  wire [LANES*32-1:0] snap_code_frac;
  wire [LANES*24-1:0] snap_chip;
  wire [LANES-1:0]    snap_active;
  wire [LANES-1:0]    snap_seeded;
  wire                seed_valid;
  wire [3:0]          seed_channel;
  wire [15:0]         seed_bank;
  wire [63:0]         seed_rates;
  wire [LANES-1:0]    seed_taken;
  wire [LANES-1:0]    seed_late;
  wire [LANES-1:0]    rate_wr_req;
  wire [2:0]          rate_wr_slot;
  wire [63:0]         rate_wr_data;
  wire [LANES-1:0]    rate_wr_ack;

  wire [LANES-1:0]    ls_men;
  wire [LANES-1:0]    ls_wen;
  wire [LANES-1:0]    ls_ren;
  wire [LANES*6-1:0]  ls_addr;
  wire [LANES*64-1:0] ls_din;
  wire [LANES*64-1:0] ls_dout;
  wire [LANES-1:0]    ls_bist_men;
  wire [LANES-1:0]    ls_bist_wen;
  wire [LANES-1:0]    ls_bist_ren;
  wire [LANES*6-1:0]  ls_bist_addr;
  wire [LANES*64-1:0] ls_bist_din;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      corr_lane #(.LANES(LANES), .LANE(lane)) u_lane (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .init_done      (lane_init_done[lane]),
        .pass_load      (pass_load),
        .pass_store     (pass_store),
        .pass_index     (pass_index),
        .bank_num       (bank_num),
        .mark_valid     (mark_valid),
        .mark_word      (mark_word),
        .mark_sample    (mark_sample),
        .word_valid     (word_valid),
        .word_index     (word_index),
        .word_data      (word_data),
        .ready          (lane_ready[lane]),
        .channel_enable (channel_enable),
        .dump_valid     (dump_valid[lane*3 +: 3]),
        .dump_i         (dump_i[lane*48 +: 48]),
        .dump_q         (dump_q[lane*48 +: 48]),
        .dump_first     (dump_first[lane*3 +: 3]),
        .dump_parity    (dump_parity[lane*3 +: 3]),
        .dump_channel   (dump_channel[lane*4 +: 4]),
        .snap_valid     (snap_valid[lane]),
        .snap_channel   (snap_channel[lane*4 +: 4]),
        .snap_carrier   (snap_carrier[lane*32 +: 32]),
        .snap_code_frac (snap_code_frac[lane*32 +: 32]),
        .snap_chip      (snap_chip[lane*24 +: 24]),
        .snap_active    (snap_active[lane]),
        .snap_seeded    (snap_seeded[lane]),
        .seed_valid     (seed_valid),
        .seed_channel   (seed_channel),
        .seed_bank      (seed_bank),
        .seed_data      (seed_data),
        .seed_rates     (seed_rates),
        .seed_taken     (seed_taken[lane]),
        .seed_late      (seed_late[lane]),
        .rate_wr_req    (rate_wr_req[lane]),
        .rate_wr_slot   (rate_wr_slot),
        .rate_wr_data   (rate_wr_data),
        .rate_wr_ack    (rate_wr_ack[lane]),
        .mem_block      (mem_block),
        .ls_men         (ls_men[lane]),
        .ls_wen         (ls_wen[lane]),
        .ls_ren         (ls_ren[lane]),
        .ls_addr        (ls_addr[lane*6 +: 6]),
        .ls_din         (ls_din[lane*64 +: 64]),
        .ls_dout        (ls_dout[lane*64 +: 64])
      );

      sram_lane u_sram (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .mem_block (mem_block),
        .bist_en   (bist_en),
        .men       (ls_men[lane]),
        .wen       (ls_wen[lane]),
        .ren       (ls_ren[lane]),
        .addr      (ls_addr[lane*6 +: 6]),
        .din       (ls_din[lane*64 +: 64]),
        .dout      (ls_dout[lane*64 +: 64]),
        .bist_men  (ls_bist_men[lane]),
        .bist_wen  (ls_bist_wen[lane]),
        .bist_ren  (ls_bist_ren[lane]),
        .bist_addr (ls_bist_addr[lane*6 +: 6]),
        .bist_din  (ls_bist_din[lane*64 +: 64])
      );

      mbist_engine #(.ADDR_BITS(6), .DATA_BITS(64), .TWO_PORT(1'b0)) u_mbist (
        .scan_en(scan_en),
        .clk    (core_clk),
        .rst_n  (core_rst_n),
        .start  (engine_start),
        .done   (engine_done[7 + lane]),
        .fail   (engine_fail[7 + lane]),
        .a_men  (ls_bist_men[lane]),
        .a_wen  (ls_bist_wen[lane]),
        .a_ren  (ls_bist_ren[lane]),
        .a_addr (ls_bist_addr[lane*6 +: 6]),
        .a_din  (ls_bist_din[lane*64 +: 64]),
        .a_dout (ls_dout[lane*64 +: 64]),
        .b_men  (),
        .b_wen  (),
        .b_ren  (),
        .b_addr (),
        .b_din  ()
      );
    end
  endgenerate

  // squarer and accumulators
  wire        squarer_idle;
  wire        acc_rd_req;
  wire [7:0]  acc_rd_addr;
  wire        acc_rd_gnt;
  wire        acc_rd_valid;
  wire [31:0] acc_rd_data0;
  wire [31:0] acc_rd_data1;
  wire [1:0]  acc_a_men;
  wire [1:0]  acc_a_ren;
  wire [15:0] acc_a_addr;
  wire [63:0] acc_a_dout;
  wire [1:0]  acc_b_men;
  wire [1:0]  acc_b_wen;
  wire [15:0] acc_b_addr;
  wire [63:0] acc_b_din;

  squarer #(.LANES(LANES)) u_squarer (
    .scan_en      (scan_en),
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .init_done    (squarer_init_done),
    .power_shift  (power_shift),
    .dump_valid   (dump_valid),
    .dump_i       (dump_i),
    .dump_q       (dump_q),
    .dump_first   (dump_first),
    .dump_parity  (dump_parity),
    .dump_channel (dump_channel),
    .idle         (squarer_idle),
    .acc_rd_req   (acc_rd_req),
    .acc_rd_addr  (acc_rd_addr),
    .acc_rd_gnt   (acc_rd_gnt),
    .acc_rd_valid (acc_rd_valid),
    .acc_rd_data0 (acc_rd_data0),
    .acc_rd_data1 (acc_rd_data1),
    .acc_a_men    (acc_a_men),
    .acc_a_ren    (acc_a_ren),
    .acc_a_addr   (acc_a_addr),
    .acc_a_dout   (acc_a_dout),
    .acc_b_men    (acc_b_men),
    .acc_b_wen    (acc_b_wen),
    .acc_b_addr   (acc_b_addr),
    .acc_b_din    (acc_b_din)
  );

  wire [1:0]  acc_bist_a_men;
  wire [1:0]  acc_bist_a_wen;
  wire [1:0]  acc_bist_a_ren;
  wire [15:0] acc_bist_a_addr;
  wire [63:0] acc_bist_a_din;
  wire [1:0]  acc_bist_b_men;
  wire [1:0]  acc_bist_b_wen;
  wire [1:0]  acc_bist_b_ren;
  wire [15:0] acc_bist_b_addr;
  wire [63:0] acc_bist_b_din;

  genvar acc;
  generate
    for (acc = 0; acc < 2; acc = acc + 1) begin : g_acc
      sram_acc u_sram (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .mem_block   (mem_block),
        .bist_en     (bist_en),
        .a_men       (acc_a_men[acc]),
        .a_ren       (acc_a_ren[acc]),
        .a_addr      (acc_a_addr[acc*8 +: 8]),
        .a_dout      (acc_a_dout[acc*32 +: 32]),
        .b_men       (acc_b_men[acc]),
        .b_wen       (acc_b_wen[acc]),
        .b_addr      (acc_b_addr[acc*8 +: 8]),
        .b_din       (acc_b_din[acc*32 +: 32]),
        .bist_a_men  (acc_bist_a_men[acc]),
        .bist_a_wen  (acc_bist_a_wen[acc]),
        .bist_a_ren  (acc_bist_a_ren[acc]),
        .bist_a_addr (acc_bist_a_addr[acc*8 +: 8]),
        .bist_a_din  (acc_bist_a_din[acc*32 +: 32]),
        .bist_b_men  (acc_bist_b_men[acc]),
        .bist_b_wen  (acc_bist_b_wen[acc]),
        .bist_b_ren  (acc_bist_b_ren[acc]),
        .bist_b_addr (acc_bist_b_addr[acc*8 +: 8]),
        .bist_b_din  (acc_bist_b_din[acc*32 +: 32])
      );

      mbist_engine #(.ADDR_BITS(8), .DATA_BITS(32), .TWO_PORT(1'b1)) u_mbist (
        .scan_en(scan_en),
        .clk    (core_clk),
        .rst_n  (core_rst_n),
        .start  (engine_start),
        .done   (engine_done[4 + acc]),
        .fail   (engine_fail[4 + acc]),
        .a_men  (acc_bist_a_men[acc]),
        .a_wen  (acc_bist_a_wen[acc]),
        .a_ren  (acc_bist_a_ren[acc]),
        .a_addr (acc_bist_a_addr[acc*8 +: 8]),
        .a_din  (acc_bist_a_din[acc*32 +: 32]),
        .a_dout (acc_a_dout[acc*32 +: 32]),
        .b_men  (acc_bist_b_men[acc]),
        .b_wen  (acc_bist_b_wen[acc]),
        .b_ren  (acc_bist_b_ren[acc]),
        .b_addr (acc_bist_b_addr[acc*8 +: 8]),
        .b_din  (acc_bist_b_din[acc*32 +: 32])
      );
    end
  endgenerate

  // loop engine and loop state
  wire        host_req;
  wire        host_we;
  wire [7:0]  host_addr;
  wire [31:0] host_wdata;
  wire        host_ack;
  wire [31:0] host_rdata;
  wire        loop_idle;
  wire        lsm_men;
  wire        lsm_wen;
  wire        lsm_ren;
  wire [7:0]  lsm_addr;
  wire [31:0] lsm_din;
  wire [31:0] lsm_dout;

  loop_engine #(.LANES(LANES)) u_loop_engine (
    .scan_en          (scan_en),
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .init_done        (loop_init_done),
    .gains            (gains),
    .host_req         (host_req),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .seed_cmd         (seed_cmd),
    .seed_cmd_channel (seed_cmd_channel),
    .seed_cmd_bank    (seed_cmd_bank),
    .seed_busy        (seed_busy),
    .seed_late_pulse  (seed_late_pulse),
    .seed_valid       (seed_valid),
    .seed_channel     (seed_channel),
    .seed_bank        (seed_bank),
    .seed_rates       (seed_rates),
    .seed_taken       (seed_taken),
    .seed_late        (seed_late),
    .snap_valid       (snap_valid),
    .snap_channel     (snap_channel),
    .snap_carrier     (snap_carrier),
    .snap_code_frac   (snap_code_frac),
    .snap_chip        (snap_chip),
    .snap_active      (snap_active),
    .snap_seeded      (snap_seeded),
    .pass_load        (pass_load),
    .pass_index       (pass_index),
    .bank_num         (bank_num),
    .bank_restart     (bank_restart),
    .bank_done        (bank_done),
    .done_bank_num    (done_bank_num),
    .done_mark_valid  (done_mark_valid),
    .done_mark_epoch  (done_mark_epoch),
    .squarer_idle     (squarer_idle),
    .acc_rd_req       (acc_rd_req),
    .acc_rd_addr      (acc_rd_addr),
    .acc_rd_gnt       (acc_rd_gnt),
    .acc_rd_valid     (acc_rd_valid),
    .acc_rd_data0     (acc_rd_data0),
    .acc_rd_data1     (acc_rd_data1),
    .rate_wr_req      (rate_wr_req),
    .rate_wr_slot     (rate_wr_slot),
    .rate_wr_data     (rate_wr_data),
    .rate_wr_ack      (rate_wr_ack),
    .halt_req         (halt_req),
    .idle             (loop_idle),
    .unlocked         (unlocked),
    .mem_block        (mem_block),
    .lsm_men          (lsm_men),
    .lsm_wen          (lsm_wen),
    .lsm_ren          (lsm_ren),
    .lsm_addr         (lsm_addr),
    .lsm_din          (lsm_din),
    .lsm_dout         (lsm_dout)
  );

  wire        loop_bist_men;
  wire        loop_bist_wen;
  wire        loop_bist_ren;
  wire [7:0]  loop_bist_addr;
  wire [31:0] loop_bist_din;

  sram_loop u_sram_loop (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .mem_block (mem_block),
    .bist_en   (bist_en),
    .men       (lsm_men),
    .wen       (lsm_wen),
    .ren       (lsm_ren),
    .addr      (lsm_addr),
    .din       (lsm_din),
    .dout      (lsm_dout),
    .bist_men  (loop_bist_men),
    .bist_wen  (loop_bist_wen),
    .bist_ren  (loop_bist_ren),
    .bist_addr (loop_bist_addr),
    .bist_din  (loop_bist_din)
  );

  mbist_engine #(.ADDR_BITS(8), .DATA_BITS(32), .TWO_PORT(1'b0)) u_loop_mbist (
    .scan_en(scan_en),
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .start  (engine_start),
    .done   (engine_done[6]),
    .fail   (engine_fail[6]),
    .a_men  (loop_bist_men),
    .a_wen  (loop_bist_wen),
    .a_ren  (loop_bist_ren),
    .a_addr (loop_bist_addr),
    .a_din  (loop_bist_din),
    .a_dout (lsm_dout),
    .b_men  (),
    .b_wen  (),
    .b_ren  (),
    .b_addr (),
    .b_din  ()
  );

  // registers and tap
  wire        req_valid;
  wire        req_we;
  wire [11:0] req_addr;
  wire [31:0] req_wdata;
  wire        rsp_valid;
  wire [31:0] rsp_rdata;

  ctrl_regs u_ctrl_regs (
    .scan_en          (scan_en),
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .init_done        (init_done),
    .req_valid        (req_valid),
    .req_we           (req_we),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .host_req         (host_req),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .channel_enable   (channel_enable),
    .packer_reset     (packer_reset),
    .power_shift      (power_shift),
    .gains            (gains),
    .seed_data        (seed_data),
    .seed_cmd         (seed_cmd),
    .seed_cmd_channel (seed_cmd_channel),
    .seed_cmd_bank    (seed_cmd_bank),
    .seed_busy        (seed_busy),
    .seed_late_pulse  (seed_late_pulse),
    .overrun_pulse    (overrun_pulse),
    .restart_pulse    (restart_pulse),
    .too_soon_pulse   (too_soon_pulse),
    .mbist_halted     (mbist_halted),
    .last_mark_bank   (last_mark_bank),
    .last_mark_sample (last_mark_sample),
    .epoch_count      (epoch_count),
    .bank_count       (bank_count),
    .bank_cycles      (bank_cycles),
    .unlocked         (unlocked)
  );

  wire sel_ring;
  wire sel_mbist;
  wire capture_dr;
  wire shift_dr;
  wire update_dr;
  wire dr_tdo;

  tap_ctrl u_tap_ctrl (
    .tck        (tck),
    .tck_rst_n  (tck_rst_n),
    .test_mode  (test_mode),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .sel_ring   (sel_ring),
    .sel_mbist  (sel_mbist),
    .capture_dr (capture_dr),
    .shift_dr   (shift_dr),
    .update_dr  (update_dr),
    .dr_tdo     (dr_tdo)
  );

  reg_ring u_reg_ring (
    .scan_en      (scan_en),
    .tck          (tck),
    .tck_rst_n    (tck_rst_n),
    .tdi          (tdi),
    .sel_ring     (sel_ring),
    .sel_mbist    (sel_mbist),
    .capture_dr   (capture_dr),
    .shift_dr     (shift_dr),
    .update_dr    (update_dr),
    .dr_tdo       (dr_tdo),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_ready   (init_done),
    .req_valid    (req_valid),
    .req_we       (req_we),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_rdata    (rsp_rdata),
    .mbist_start  (mbist_start),
    .mbist_status (mbist_status)
  );

  mbist_ctrl #(.MACROS(MACROS)) u_mbist_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (mbist_start),
    .halt_req     (halt_req),
    .sched_halted (sched_halted),
    .squarer_idle (squarer_idle),
    .loop_idle    (loop_idle),
    .mem_block    (mem_block),
    .bist_en      (bist_en),
    .engine_start (engine_start),
    .engine_done  (engine_done),
    .engine_fail  (engine_fail),
    .halted       (mbist_halted),
    .status       (mbist_status)
  );

endmodule
