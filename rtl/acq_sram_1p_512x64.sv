// Single-port 512x64 SRAM with registers at every macro pin.
module acq_sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        wr,
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic        en_q;
  logic        wr_q;
  logic        rd_q;
  logic [8:0]  addr_q;
  logic [63:0] wr_data_q;
  logic [63:0] rd_data_q;
  logic [63:0] macro_dout;

  // PIN REGISTERS
  // Write and read enables get their own registers so that no gate sits
  // between a register and the macro's WEN and REN pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      wr_q <= 1'b0;
      rd_q <= 1'b0;
    end else begin
      en_q <= en;
      wr_q <= en && wr;
      rd_q <= en && !wr;
    end
  end

  always_ff @(posedge clk) begin
    addr_q    <= addr;
    wr_data_q <= wr_data;
  end

  // The macro holds A_DOUT through writes and idle cycles, so the capture
  // register loads every cycle and no enable sits in the short path from the pin.
  always_ff @(posedge clk) begin
    rd_data_q <= macro_dout;
  end

  assign rd_data = rd_data_q;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en_q),
    .A_WEN       (wr_q),
    .A_REN       (rd_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
