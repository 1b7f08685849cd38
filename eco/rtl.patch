--- a/rtl/corr_lane.sv
+++ b/rtl/corr_lane.sv
@@ -31,6 +31,7 @@
   output wire [23:0]  snap_chip,
   output wire         snap_active,
   output wire         snap_seeded,
+  output wire         snap_parity,
   input  wire         seed_valid,
   input  wire [3:0]   seed_channel,
   input  wire [15:0]  seed_bank,
@@ -959,6 +960,7 @@
   logic [23:0] snap_chip_q;
   logic        snap_active_q;
   logic        snap_seeded_q;
+  logic        snap_parity_q;
 
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
@@ -971,6 +973,7 @@
       snap_valid_q  <= 1'b0;
       snap_active_q <= 1'b0;
       snap_seeded_q <= 1'b0;
+      snap_parity_q <= 1'b0;
     end else begin
       if (capture[1]) begin
         parity <= ls_dout[63];
@@ -996,6 +999,7 @@
       if (mark1) begin
         snap_active_q <= active;
         snap_seeded_q <= seeded;
+        snap_parity_q <= ~parity;
       end
     end
   end
@@ -1529,5 +1533,6 @@
   assign snap_chip      = snap_chip_q;
   assign snap_active    = snap_active_q;
   assign snap_seeded    = snap_seeded_q;
+  assign snap_parity    = snap_parity_q;
 
 endmodule
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -37,7 +37,7 @@
   input  wire [15:0]  unlocked
 );
 
-  localparam logic [31:0] IDENTITY = 32'h10E50001;
+  localparam logic [31:0] IDENTITY = 32'h20E50001;
 
   localparam logic [11:0] ADDRESS_ID          = 12'h100;
   localparam logic [11:0] ADDRESS_CONTROL     = 12'h101;
--- a/rtl/squarer.sv
+++ b/rtl/squarer.sv
@@ -6,6 +6,9 @@
   input  wire                 scan_en,
   output wire                 init_done,
   input  wire [3:0]           power_shift,
+  input  wire [LANES-1:0]     snap_valid,
+  input  wire [LANES*4-1:0]   snap_channel,
+  input  wire [LANES-1:0]     snap_parity,
   input  wire [LANES*3-1:0]   dump_valid,
   input  wire [LANES*48-1:0]  dump_i,
   input  wire [LANES*48-1:0]  dump_q,
@@ -279,6 +282,42 @@
     end
   end
 
+  // epoch scale
+  // each channel and parity keeps the power_shift in force when its epoch
+  // opened, taken with the lane's snapshot of the crossing. a mark word can
+  // hold dumps of both epochs and the old epoch's last dumps are still in the
+  // queue when the next one opens, so the scale is kept per parity
+  reg   [3:0]  epoch_shift [32];
+  logic [31:0] open_hit;
+
+  always_comb begin
+    open_hit = '0;
+    for (int l = 0; l < LANES; l++)
+      if (snap_valid[l])
+        open_hit[{snap_parity[l], snap_channel[l*4 +: 4]}] = 1'b1;
+  end
+
+  genvar entry;
+  generate
+    for (entry = 0; entry < 32; entry = entry + 1) begin : g_scale
+      wire scale_clk;
+
+      clock_gate u_scale_gate (
+        .clk     (clk),
+        .enable  (open_hit[entry] | ~rst_n),
+        .scan_en (scan_en),
+        .gclk    (scale_clk)
+      );
+
+      always @(posedge scale_clk or negedge rst_n) begin
+        if (!rst_n)
+          epoch_shift[entry] <= 4'd0;
+        else
+          epoch_shift[entry] <= power_shift;
+      end
+    end
+  endgenerate
+
   // terms: Re or |E|^2 on accumulator 0, Im or |L|^2 on accumulator 1.
   // all sums are taken modulo 2^33, where every term fits as a signed value.
   // for a prompt dump Q^2 arrives inverted and the cross product arrives
@@ -324,6 +363,7 @@
   reg [1:0]         term_valid;
   reg [1:0]         term_first;
   reg [4:0]         term_address [2];
+  reg [3:0]         term_shift [2];
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -333,6 +373,7 @@
       for (int p = 0; p < 2; p++) begin
         term[p]         <= 33'sd0;
         term_address[p] <= 5'd0;
+        term_shift[p]   <= 4'd0;
       end
     end else begin
       term[0]     <= sum0;
@@ -340,8 +381,10 @@
       term_prompt <= product_prompt;
       term_valid  <= product_valid;
       term_first  <= product_first;
-      for (int p = 0; p < 2; p++)
+      for (int p = 0; p < 2; p++) begin
         term_address[p] <= product_address[p];
+        term_shift[p]   <= epoch_shift[product_address[p]];
+      end
     end
   end
 
@@ -353,7 +396,7 @@
   generate
     for (side = 0; side < 2; side = side + 1) begin : g_total
       wire [31:0] old     = term_first[side] ? 32'd0 : acc_a_dout[side*32 +: 32];
-      wire [32:0] shifted = term[side] >>> power_shift;
+      wire [32:0] shifted = term[side] >>> term_shift[side];
 
       prefix_adder #(.WIDTH(34)) u_total (
         .augend   ({{2{old[31]}}, old}),
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -35,7 +35,7 @@
   localparam logic [3:0]  IR_IDCODE = 4'b0001;
   localparam logic [3:0]  IR_RING   = 4'b0010;
   localparam logic [3:0]  IR_MBIST  = 4'b0011;
-  localparam logic [31:0] IDCODE    = 32'h10E50001;
+  localparam logic [31:0] IDCODE    = 32'h20E50001;
 
   // binary state codes, smaller here than a one-hot recoding
   (* fsm_encoding = "none" *) logic [3:0] state;
--- a/rtl/trk_core.sv
+++ b/rtl/trk_core.sv
@@ -267,6 +267,7 @@
   wire [LANES*4-1:0]  dump_channel;
   wire [LANES-1:0]    snap_valid;
   wire [LANES*4-1:0]  snap_channel;
+  wire [LANES-1:0]    snap_parity;
   wire [LANES*32-1:0] snap_carrier;
   wire [LANES*32-1:0] snap_code_frac;
   wire [LANES*24-1:0] snap_chip;
@@ -328,6 +329,7 @@
         .snap_chip      (snap_chip[lane*24 +: 24]),
         .snap_active    (snap_active[lane]),
         .snap_seeded    (snap_seeded[lane]),
+        .snap_parity    (snap_parity[lane]),
         .seed_valid     (seed_valid),
         .seed_channel   (seed_channel),
         .seed_bank      (seed_bank),
@@ -411,6 +413,9 @@
     .rst_n        (core_rst_n),
     .init_done    (squarer_init_done),
     .power_shift  (power_shift),
+    .snap_valid   (snap_valid),
+    .snap_channel (snap_channel),
+    .snap_parity  (snap_parity),
     .dump_valid   (dump_valid),
     .dump_i       (dump_i),
     .dump_q       (dump_q),
