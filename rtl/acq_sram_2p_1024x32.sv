// Two-port 1024x32 SRAM with registers at every macro pin.
module acq_sram_2p_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        wr_en_q;
  logic [9:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        rd_en_q;
  logic [9:0]  rd_addr_q;
  logic [31:0] rd_data_q;
  logic [31:0] macro_dout;
  logic [31:0] port_a_dout_unused;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
    end else begin
      wr_en_q <= wr_en;
      rd_en_q <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    rd_addr_q <= rd_addr;
  end

  // The macro holds B_DOUT from one read to the next, so the capture register
  // loads every cycle and no enable sits in the short path from the pin.
  always_ff @(posedge clk) begin
    rd_data_q <= macro_dout;
  end

  assign rd_data = rd_data_q;

  // MACRO
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en_q),
    .A_WEN       (wr_en_q),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (rd_en_q),
    .B_WEN       (1'b0),
    .B_REN       (rd_en_q),
    .B_ADDR      (rd_addr_q),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
