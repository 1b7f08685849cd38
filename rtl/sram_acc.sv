module sram_acc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        mem_block,
  input  wire        bist_en,
  input  wire        a_men,
  input  wire        a_ren,
  input  wire [7:0]  a_addr,
  output wire [31:0] a_dout,
  input  wire        b_men,
  input  wire        b_wen,
  input  wire [7:0]  b_addr,
  input  wire [31:0] b_din,
  input  wire        bist_a_men,
  input  wire        bist_a_wen,
  input  wire        bist_a_ren,
  input  wire [7:0]  bist_a_addr,
  input  wire [31:0] bist_a_din,
  input  wire        bist_b_men,
  input  wire        bist_b_wen,
  input  wire        bist_b_ren,
  input  wire [7:0]  bist_b_addr,
  input  wire [31:0] bist_b_din
);

  wire        macro_a_men = a_men & ~mem_block;
  wire        macro_a_ren = a_ren & ~mem_block;
  wire        macro_b_men = b_men & ~mem_block;
  wire        macro_b_wen = b_wen & ~mem_block;
  wire [31:0] macro_a_dout;
  logic [31:0] a_dout_q;

  // port a reads, port b writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (1'b0),
    .A_REN       (macro_a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (macro_b_wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // output register at the macro pins
  always_ff @(posedge clk) begin
    a_dout_q <= macro_a_dout;
  end

  assign a_dout = a_dout_q;

  // no access on either port in the cycle before or after a change of bist_en
  logic bist_en_last;
  logic access_last;
  wire  access = macro_a_men | macro_b_men | bist_a_men | bist_b_men;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
      access_last <= 1'b0;
    end else begin
      bist_en_last <= bist_en;
      access_last <= access;
      if (bist_en != bist_en_last) begin
        assert (!access && !access_last);
      end
    end
  end

endmodule
