module sram_bank (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           mem_block,
  input  wire           bist_en,
  input  wire           men,
  input  wire           wen,
  input  wire           ren,
  input  wire [7:0]     addr,
  input  wire [63:0]    din,
  output wire [63:0]    dout,
  input  wire           bist_men,
  input  wire           bist_wen,
  input  wire           bist_ren,
  input  wire [7:0]     bist_addr,
  input  wire [63:0]    bist_din
);

  wire        macro_men = men & ~mem_block;
  wire        macro_wen = wen & ~mem_block;
  wire        macro_ren = ren & ~mem_block;
  wire [63:0] macro_dout;
  logic [63:0] dout_q;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // output register at the macro pins
  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
  end

  assign dout = dout_q;

  // no access in the cycle before or after a change of bist_en
  logic bist_en_last;
  logic access_last;
  wire  access = macro_men | bist_men;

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
