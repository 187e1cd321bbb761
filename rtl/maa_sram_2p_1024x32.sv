// Wrapper of the 1024x32 two-port macro (capture rings)
module maa_sram_2p_1024x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        mem_hold,
  input  logic        wreq,
  input  logic [9:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        rreq,
  input  logic [9:0]  raddr,
  output logic [31:0] rdata,
  input  logic [14:0] bist_ctl,
  output logic        bist_mismatch
);

  // write request register, port A
  logic        wreq_q;
  logic [9:0]  waddr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    wreq_q <= wreq;
    if (wreq) begin
      waddr_q <= waddr;
      wdata_q <= wdata;
    end
  end

  // read request register, port B
  logic       rreq_q;
  logic [9:0] raddr_q;

  always_ff @(posedge clk) begin
    rreq_q <= rreq;
    if (rreq) begin
      raddr_q <= raddr;
    end
  end

  // BIST request register
  logic       bist_en_q;
  logic       bist_req_q;
  logic       bist_we_q;
  logic       bist_pattern_q;
  logic       bist_compare_q;
  logic [9:0] bist_addr_q;

  always_ff @(posedge clk) begin
    bist_en_q      <= bist_ctl[14];
    bist_req_q     <= bist_ctl[13];
    bist_we_q      <= bist_ctl[12];
    bist_pattern_q <= bist_ctl[11];
    bist_compare_q <= bist_ctl[10];
    bist_addr_q    <= bist_ctl[9:0];
  end

  // The enables are gated after their registers, because those registers
  // sit on scan chains and shift would otherwise write the array.
  logic a_men;
  logic b_men;
  logic a_bist_men;
  logic b_bist_men;
  logic macro_read;

  assign a_men = wreq_q & ~scan_en & ~mem_hold;
  assign b_men = rreq_q & ~scan_en & ~mem_hold;
  assign a_bist_men = bist_req_q & bist_we_q & ~scan_en;
  assign b_bist_men = bist_req_q & ~bist_we_q & ~scan_en;
  assign macro_read = bist_en_q ? b_bist_men : b_men;

  logic [31:0] macro_dout;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_men),
    .A_WEN      (1'b1),
    .A_REN      (1'b0),
    .A_ADDR     (waddr_q),
    .A_DIN      (wdata_q),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en_q),
    .A_BIST_MEN (a_bist_men),
    .A_BIST_WEN (1'b1),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN ({32{bist_pattern_q}}),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (b_men),
    .B_WEN      (1'b0),
    .B_REN      (1'b1),
    .B_ADDR     (raddr_q),
    .B_DIN      ({32{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en_q),
    .B_BIST_MEN (b_bist_men),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b1),
    .B_BIST_ADDR(bist_addr_q),
    .B_BIST_DIN ({32{1'b0}}),
    .B_BIST_BM  ({32{1'b1}})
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
    bist_mismatch <= compare_q3 & (rdata != {32{expect_q3}});
  end

endmodule
