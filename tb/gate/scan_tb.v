`timescale 1ns/10ps

module scan_tb;

  // all three clocks pulse together at the shift period, rising at the start of each cycle
  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 16.0;

  reg        clock = 1'b0;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire       tdo;

  geneseo_trk dut (
    .core_clk  (clock),
    .smp_clk   (clock),
    .smp_data  (scan_in),
    .tck       (clock),
    .tms       (1'b0),
    .tdi       (1'b0),
    .tdo       (tdo),
    .rst_n     (1'b1),
    .epoch     (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_out  (scan_out)
  );

  reg [7:0] stimulus [0:65535];
  integer   cycles;
  integer   cycle;
  integer   response;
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

    // The tester changes the scan inputs 0 to 16 ns after a rising edge, never after a
    // falling one, so they change here at 16 ns, the latest it may, and a falling-edge
    // retiming flop at a chain head takes them 4 ns later. The output is read just before
    // the next rising edge.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      clock = 1'b1;
      #(INPUT_DELAY);
      scan_in = stimulus[cycle];
      #(PERIOD / 2.0 - INPUT_DELAY);
      clock = 1'b0;
      #(PERIOD / 2.0 - 1.0);
      $fdisplay(response, "%b", scan_out);
      #1.0;
    end

    $fclose(response);
    $display("SIMULATION END");
    $finish;
  end

endmodule
