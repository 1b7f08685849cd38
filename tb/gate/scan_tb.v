`timescale 1ns/10ps

module scan_tb;

  localparam real PERIOD = 40.0;
  localparam real HIGH = 20.0;

  reg        core_clk = 1'b0;
  reg        smp_clk = 1'b0;
  reg        tck = 1'b0;
  reg        scan_en = 1'b1;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire       tdo;

  geneseo_trk dut (
    .core_clk  (core_clk),
    .smp_clk   (smp_clk),
    .smp_data  (scan_in),
    .tck       (tck),
    .tms       (1'b0),
    .tdi       (1'b0),
    .tdo       (tdo),
    .rst_n     (1'b1),
    .epoch     (1'b0),
    .scan_en   (scan_en),
    .test_mode (1'b1),
    .scan_out  (scan_out)
  );

  // one tester cycle a word: input delay in ns [20:16], pulsed clocks {tck, smp_clk, core_clk}
  // [11:9], scan_en [8], scan inputs [7:0]
  reg [23:0] stimulus [0:65535];
  integer    cycles;
  integer    cycle;
  integer    response;
  real       delay;
  reg [1023:0] stimulus_file;
  reg [1023:0] response_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_tb: needs +cycles, +stimulus and +response");
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // The clocks of a cycle rise together at its start and fall at 20 ns. Inputs and
    // scan_en change after the rising edge, as the tester changes them, so a rising
    // edge sees the values of the cycle before and a falling edge those of its own
    // cycle. The outputs are read 1 ns before the next rising edge.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      {tck, smp_clk, core_clk} = stimulus[cycle][11:9];
      delay = stimulus[cycle][20:16];
      #(delay);
      scan_en = stimulus[cycle][8];
      scan_in = stimulus[cycle][7:0];
      #(HIGH - delay);
      {tck, smp_clk, core_clk} = 3'b000;
      #(PERIOD - HIGH - 1.0);
      $fdisplay(response, "%b", scan_out);
      #1.0;
    end

    $fclose(response);
    $display("SIMULATION END");
    $finish;
  end

endmodule
