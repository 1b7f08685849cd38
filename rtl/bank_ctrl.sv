module bank_ctrl (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         word_valid,
  input  wire [63:0]  word_data,
  input  wire         word_mark,
  input  wire [2:0]   word_mark_sample,
  input  wire         word_mark_dropped,
  input  wire         word_restart,
  input  wire         halt_writes,
  input  wire         init_done,
  output wire         bank_ready,
  output wire [15:0]  ready_bank_num,
  output wire         ready_mark_valid,
  output wire [7:0]   ready_mark_word,
  output wire [2:0]   ready_mark_sample,
  output wire [15:0]  ready_mark_epoch,
  output wire         ready_restart,
  input  wire         rd_en,
  input  wire [7:0]   rd_addr,
  output wire [63:0]  rd_data,
  input  wire         bank_release,
  output wire [3:0]   bank_men,
  output wire [3:0]   bank_wen,
  output wire [3:0]   bank_ren,
  output wire [31:0]  bank_addr,
  output wire [63:0]  bank_din,
  input  wire [255:0] bank_dout,
  output wire [15:0]  bank_count,
  output wire [15:0]  epoch_count,
  output wire [15:0]  last_mark_bank,
  output wire [10:0]  last_mark_sample,
  output wire         overrun_pulse,
  output wire         restart_pulse,
  output wire         too_soon_pulse
);

  // ring pointers
  // write_number is the bank being written and read_number the oldest full
  // bank. held counts the full banks, and at four the writer's bank is the
  // reader's, so words are dropped until the reader releases it. write_next
  // holds the successor and write_after the one after it, so that a halt
  // reaches the bank count through an enable alone and never through a carry
  // chain. Banks fill hundreds of cycles apart, so write_after is always
  // settled when it is taken.
  reg [15:0] write_number;
  reg [15:0] write_next;
  reg [15:0] write_after;
  reg [15:0] read_number;
  reg [15:0] read_next;
  reg [7:0]  write_addr;
  reg [2:0]  held;
  reg        overrun;

  wire       write_free = !held[2];
  wire       write_en   = word_valid && !halt_writes && write_free;
  wire       write_last = write_en && write_addr == 8'd255;
  wire [1:0] write_bank = write_number[1:0];

  wire write_clk;
  wire write_number_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_en | ~rst_n),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_write_number_gate (
    .clk     (clk),
    .enable  (write_last | ~rst_n),
    .scan_en (scan_en),
    .gclk    (write_number_clk)
  );

  // bits that reset to one, on the free clock
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_next[0] <= 1'b1;
      write_after   <= 16'd2;
      overrun       <= 1'b0;
    end else begin
      if (write_last)
        write_next[0] <= write_after[0];
      write_after <= write_next + 16'd1;
      if (write_en)
        overrun <= 1'b0;
      else if (word_valid && !halt_writes)
        overrun <= 1'b1;
    end
  end

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n)
      write_addr <= 8'd0;
    else
      write_addr <= write_addr + 8'd1;
  end

  always @(posedge write_number_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_number     <= 16'd0;
      write_next[15:1] <= 15'd0;
    end else begin
      write_number     <= write_next;
      write_next[15:1] <= write_after[15:1];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held <= 3'd0;
    else if (write_last && !bank_release)
      held <= held + 3'd1;
    else if (bank_release && !write_last)
      held <= held - 3'd1;
  end

  // per-bank mark and restart
  reg [3:0] mark_valid;
  reg [7:0] mark_word   [4];
  reg [2:0] mark_sample [4];
  reg [3:0] restart;

  wire bank_start = write_addr == 8'd0;
  wire mark_write = write_en && word_mark;

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 4'd0;
      restart    <= 4'd0;
    end else begin
      mark_valid[write_bank] <= word_mark || (mark_valid[write_bank] && !bank_start);
      restart[write_bank]    <= word_restart || overrun || (restart[write_bank] && !bank_start);
    end
  end

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_mark
      wire bank_mark_write = mark_write && write_bank == 2'(bank);
      wire bank_mark_clk;

      clock_gate u_bank_mark_gate (
        .clk     (clk),
        .enable  (bank_mark_write | ~rst_n),
        .scan_en (scan_en),
        .gclk    (bank_mark_clk)
      );

      always @(posedge bank_mark_clk or negedge rst_n) begin
        if (!rst_n) begin
          mark_word[bank]   <= 8'd0;
          mark_sample[bank] <= 3'd0;
        end else begin
          mark_word[bank]   <= write_addr;
          mark_sample[bank] <= word_mark_sample;
        end
      end
    end
  endgenerate

  // marks
  reg [15:0] marks;
  reg [15:0] mark_bank;
  reg [10:0] mark_position;

  wire mark_clk;

  clock_gate u_mark_gate (
    .clk     (clk),
    .enable  (mark_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (mark_clk)
  );

  always @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      marks         <= 16'd0;
      mark_bank     <= 16'd0;
      mark_position <= 11'd0;
    end else begin
      marks         <= marks + 16'd1;
      mark_bank     <= write_number;
      mark_position <= {write_addr, word_mark_sample};
    end
  end

  // reader
  // marks_read counts the marks of released banks, so the ready bank's mark
  // is number marks_read + 1. read_next and marks_next hold the successors,
  // so the ready outputs and the release only select between registers
  reg [15:0] marks_read;
  reg [15:0] marks_next;
  reg [3:0]  read_select;

  wire        read_mark = |(mark_valid & read_select);
  wire [15:0] read_successor = read_next + 16'd1;
  wire [15:0] marks_successor = marks_next + 16'd1;
  wire release_mark = bank_release && read_mark;
  wire read_clk;
  wire marks_read_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (bank_release | ~rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_marks_read_gate (
    .clk     (clk),
    .enable  (release_mark | ~rst_n),
    .scan_en (scan_en),
    .gclk    (marks_read_clk)
  );

  // bit 0 of each successor and of read_select resets to one and keeps the
  // free clock, as the write pointer's does
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_next[0]   <= 1'b1;
      read_select[0] <= 1'b1;
      marks_next[0]  <= 1'b1;
    end else begin
      if (bank_release) begin
        read_next[0]   <= read_successor[0];
        read_select[0] <= read_select[3];
      end
      if (release_mark)
        marks_next[0] <= marks_successor[0];
    end
  end

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_number      <= 16'd0;
      read_next[15:1]  <= 15'd0;
      read_select[3:1] <= 3'b000;
    end else begin
      read_number      <= read_next;
      read_next[15:1]  <= read_successor[15:1];
      read_select[3:1] <= read_select[2:0];
    end
  end

  always @(posedge marks_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      marks_read       <= 16'd0;
      marks_next[15:1] <= 15'd0;
    end else begin
      marks_read       <= marks_next;
      marks_next[15:1] <= marks_successor[15:1];
    end
  end

  // reader's bank, selected by the one-hot read_select
  logic [63:0] bank_word;
  logic [7:0]  select_mark_word;
  logic [2:0]  select_mark_sample;
  logic        select_restart;

  always_comb begin
    bank_word          = '0;
    select_mark_word   = '0;
    select_mark_sample = '0;
    select_restart     = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (read_select[b]) begin
        bank_word          = bank_word | bank_dout[b*64 +: 64];
        select_mark_word   = select_mark_word | mark_word[b];
        select_mark_sample = select_mark_sample | mark_sample[b];
        select_restart     = select_restart | restart[b];
      end
    end
  end

  // read data, three cycles after rd_en
  reg [63:0] read_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= 64'd0;
    else
      read_data <= bank_word;
  end

  // macro ports
  // a write reaches the macro one cycle after the word is accepted, so the
  // bank enables leave flops. a bank whose last write is still in flight is
  // not yet offered to the reader
  reg [3:0]  write_select;
  reg [7:0]  write_word_addr;
  reg [63:0] write_word;
  reg        write_closing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select    <= 4'd0;
      write_word_addr <= 8'd0;
      write_word      <= 64'd0;
      write_closing   <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++)
        write_select[b] <= write_en && write_bank == 2'(b);
      write_word_addr <= write_addr;
      write_word      <= word_data;
      write_closing   <= write_last;
    end
  end

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_port
      wire reading = rd_en && read_select[bank];
      assign bank_wen[bank] = write_select[bank];
      assign bank_ren[bank] = reading;
      assign bank_men[bank] = write_select[bank] || reading;
      assign bank_addr[bank*8 +: 8] = write_select[bank] ? write_word_addr : rd_addr;
    end
  endgenerate

  assign bank_din = write_word;

  // scan_en opens every clock gate, so the pointers hold together only in
  // functional mode
  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert ((write_select & read_select & {4{rd_en}}) == 4'd0);
      assert (!bank_release || held != 3'd0);
      assert (held == 3'(write_number - read_number));
      assert (read_select == 4'b0001 << read_number[1:0]);
    end
  end

  assign bank_ready        = held != 3'd0 && !(held == 3'd1 && write_closing);
  assign ready_bank_num    = read_number;
  assign ready_mark_valid  = read_mark;
  assign ready_mark_word   = select_mark_word;
  assign ready_mark_sample = select_mark_sample;
  assign ready_mark_epoch  = read_mark ? marks_next : marks_read;
  assign ready_restart     = select_restart;
  assign rd_data           = read_data;

  assign bank_count       = write_number;
  assign epoch_count      = marks;
  assign last_mark_bank   = mark_bank;
  assign last_mark_sample = mark_position;
  assign overrun_pulse    = word_valid && !halt_writes && !write_free && !overrun;
  assign restart_pulse    = word_valid && word_restart;
  assign too_soon_pulse   = word_valid && word_mark_dropped;

endmodule
