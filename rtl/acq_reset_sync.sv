// Reset synchronizer, asserted at once and released after two clock edges.
module acq_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the pin drives the domain reset directly, because these two
  // flops sit on a scan chain and a shifted 0 would clear the whole domain.
  assign rst_n = test_mode ? rst_pin_n : stage2_q;

endmodule
