// Wrapper of the 512x64 single-port macro (burst buffers, reference)
module maa_sram_1p_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        mem_hold,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic [14:0] bist_ctl,
  output logic        bist_mismatch
);

  // functional request register
  logic        req_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    req_q <= req;
    if (req) begin
      we_q    <= we;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  // BIST request register
  logic       bist_en_q;
  logic       bist_req_q;
  logic       bist_we_q;
  logic       bist_pattern_q;
  logic       bist_compare_q;
  logic [8:0] bist_addr_q;

  always_ff @(posedge clk) begin
    bist_en_q      <= bist_ctl[14];
    bist_req_q     <= bist_ctl[13];
    bist_we_q      <= bist_ctl[12];
    bist_pattern_q <= bist_ctl[11];
    bist_compare_q <= bist_ctl[10];
    bist_addr_q    <= bist_ctl[8:0];
  end

  // The enables are gated after their registers, because those registers
  // sit on scan chains and shift would otherwise write the array.
  logic macro_men;
  logic macro_bist_men;
  logic macro_read;

  assign macro_men = req_q & ~scan_en & ~mem_hold;
  assign macro_bist_men = bist_req_q & ~scan_en;
  assign macro_read = bist_en_q ? (macro_bist_men & ~bist_we_q) : (macro_men & ~we_q);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (macro_men),
    .A_WEN      (we_q),
    .A_REN      (~we_q),
    .A_ADDR     (addr_q),
    .A_DIN      (wdata_q),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en_q),
    .A_BIST_MEN (macro_bist_men),
    .A_BIST_WEN (bist_we_q),
    .A_BIST_REN (~bist_we_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN ({64{bist_pattern_q}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  // read data register
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= macro_read;
    if (read_q) begin
      rdata <= macro_dout;
    end
  end

  // BIST compare, carried along with the read
  logic compare_q2;
  logic compare_q3;
  logic expect_q2;
  logic expect_q3;

  always_ff @(posedge clk) begin
    compare_q2    <= bist_compare_q;
    compare_q3    <= compare_q2;
    expect_q2     <= bist_pattern_q;
    expect_q3     <= expect_q2;
    bist_mismatch <= compare_q3 & (rdata != {64{expect_q3}});
  end

endmodule
