`timescale 1ns/1ps

module mbist_tb;

  localparam integer MAX_VECTORS = 65536;

  reg        core_clk = 1'b0;
  reg        smp_clk = 1'b0;
  reg        tck = 1'b0;
  reg        rst_n = 1'b0;
  reg        tms = 1'b1;
  reg        tdi = 1'b0;
  reg  [7:0] smp_data = 8'h00;
  wire       tdo;
  wire [7:0] scan_out;

  geneseo_trk dut (
    .core_clk  (core_clk),
    .smp_clk   (smp_clk),
    .smp_data  (smp_data),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .rst_n     (rst_n),
    .epoch     (1'b0),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_out  (scan_out)
  );

  integer core_ps;
  integer sample_ps;
  integer tck_ps;
  integer vector_count;
  integer start_vector;

  initial begin
    if (!$value$plusargs("core_ps=%d", core_ps) || !$value$plusargs("sample_ps=%d", sample_ps)
        || !$value$plusargs("tck_ps=%d", tck_ps) || !$value$plusargs("vectors=%d", vector_count)
        || !$value$plusargs("start_vector=%d", start_vector)) begin
      $display("mbist_tb: needs +core_ps, +sample_ps, +tck_ps, +vectors and +start_vector");
      $finish;
    end
  end

  // clocks, with unrelated phases
  initial begin
    #1.3;
    forever #(core_ps / 2000.0) core_clk = !core_clk;
  end

  initial begin
    #4.1;
    forever #(sample_ps / 2000.0) smp_clk = !smp_clk;
  end

  initial begin
    #7.0;
    forever #(tck_ps / 2000.0) tck = !tck;
  end

  integer sample_seed = 11;

  always @(negedge smp_clk) begin
    smp_data <= $random(sample_seed);
  end

  // core edges counted from the rising TCK edge that leaves Update-DR with the start
  integer core_edges = -1000000;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
  end

  // BIST pins are sampled in the middle of each core cycle
  `include "mbist_probes.vh"

  always @(negedge core_clk) begin
    count_bist;
  end

  // each vector is rst_n, tms, tdi and a strobe flag, applied at a falling edge
  // of tck; tdo is strobed 2 ns before the next falling edge
  reg [3:0] vectors [0:MAX_VECTORS - 1];
  integer   index;

  initial begin
    #1;
    $readmemb("mbist_vectors.mem", vectors);
    for (index = 0; index < vector_count; index = index + 1) begin
      @(negedge tck);
      {rst_n, tms, tdi} = vectors[index][3:1];
      @(posedge tck);
      if (index == start_vector) begin
        core_edges = 0;
      end
      #(tck_ps / 2000.0 - 2.0);
      if (vectors[index][0]) begin
        $display("TDO %0d %b", index, tdo);
      end
    end
    @(negedge tck);
    report_bist;
    $display("SIMULATION END");
    $finish;
  end

endmodule
