// AHB-Lite register slave with the configuration copy and status crossings.
module acq_ahb (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic [31:0]       hrdata,
  output logic              hresp,

  input  logic              clk_acq,
  input  logic              acq_rst_n,
  input  logic              config_fetch,
  output logic              config_ready,
  output logic              config_half_bin_enable,
  output logic signed [3:0] config_doppler_centre,
  input  logic              status_engine_ready,
  input  logic              status_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h4641_4351;

  // ADDRESS PHASE
  logic       transfer;
  logic [1:0] byte_lanes;          // lanes 1 and 0, the only ones CONFIG uses
  logic       id_read_q;
  logic       config_read_q;
  logic       status_read_q;
  logic       config_write_q;
  logic [1:0] write_lanes_q;

  assign transfer = hsel && htrans[1] && hready;

  always_comb begin
    case (hsize[1:0])
      2'd0:    byte_lanes = {haddr[1:0] == 2'd1, haddr[1:0] == 2'd0};
      2'd1:    byte_lanes = {2{!haddr[1]}};
      default: byte_lanes = 2'b11;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      id_read_q      <= 1'b0;
      config_read_q  <= 1'b0;
      status_read_q  <= 1'b0;
      config_write_q <= 1'b0;
      write_lanes_q  <= '0;
    end else if (hready) begin
      id_read_q      <= transfer && !hwrite && (haddr[11:2] == 10'd0);
      config_read_q  <= transfer && !hwrite && (haddr[11:2] == 10'd1);
      status_read_q  <= transfer && !hwrite && (haddr[11:2] == 10'd2);
      config_write_q <= transfer && hwrite && (haddr[11:2] == 10'd1);
      write_lanes_q  <= byte_lanes;
    end
  end

  // CONFIG REGISTER
  logic       half_bin_enable_q;
  logic [3:0] doppler_centre_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      half_bin_enable_q <= 1'b1;
      doppler_centre_q  <= '0;
    end else if (config_write_q) begin
      if (write_lanes_q[0]) begin
        half_bin_enable_q <= hwdata[0];
      end
      if (write_lanes_q[1]) begin
        doppler_centre_q <= hwdata[11:8];
      end
    end
  end

  // STATUS SYNCHRONIZERS
  logic engine_ready_sync;
  logic busy_sync;

  acq_sync #(.RESET_VALUE(1'b0)) u_sync_ready (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_engine_ready),
    .q     (engine_ready_sync)
  );

  acq_sync #(.RESET_VALUE(1'b0)) u_sync_busy (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_busy),
    .q     (busy_sync)
  );

  // READ DATA
  always_comb begin
    hrdata = '0;
    if (id_read_q) begin
      hrdata = BLOCK_ID;
    end
    if (config_read_q) begin
      hrdata = {20'd0, doppler_centre_q, 7'd0, half_bin_enable_q};
    end
    if (status_read_q) begin
      hrdata = {30'd0, busy_sync, engine_ready_sync};
    end
  end

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // CONFIGURATION COPY, HCLK SIDE
  // The holding register has no reset, so that a copy already acknowledged
  // stays intact through an hresetn that arrives before the engine takes it.
  logic       request_sync;
  logic       ack_q;
  logic       hold_half_bin_enable_q;
  logic [3:0] hold_doppler_centre_q;
  logic       request_q;          // clk_acq domain

  acq_sync #(.RESET_VALUE(1'b0)) u_sync_request (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (request_q),
    .q     (request_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_sync;
    end
  end

  always_ff @(posedge hclk) begin
    if (request_sync && !ack_q) begin
      hold_half_bin_enable_q <= half_bin_enable_q;
      hold_doppler_centre_q  <= doppler_centre_q;
    end
  end

  // CONFIGURATION COPY, CLK_ACQ SIDE
  // The acknowledge synchronizer resets to 1, so after a reset of this domain
  // alone the request waits for a low acknowledge and a stale one is never
  // taken as a copy.
  logic       ack_sync;
  logic       pending_q;
  logic       take;
  logic       raise;
  logic       ready_q;
  logic       half_bin_enable_copy_q;
  logic [3:0] doppler_centre_copy_q;

  acq_sync #(.RESET_VALUE(1'b1)) u_sync_ack (
    .clk   (clk_acq),
    .rst_n (acq_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  assign take  = request_q && ack_sync;
  assign raise = pending_q && !request_q && !ack_sync;

  // A fetch in the cycle of a take leaves that copy unready, because it may
  // have been made before the fetch. A fetch in the cycle of a raise is
  // already served by that request.
  always_ff @(posedge clk_acq or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      request_q <= 1'b0;
      pending_q <= 1'b1;
      ready_q   <= 1'b0;
    end else begin
      if (take) begin
        request_q <= 1'b0;
      end else if (raise) begin
        request_q <= 1'b1;
      end

      if (raise) begin
        pending_q <= 1'b0;
      end else if (config_fetch) begin
        pending_q <= 1'b1;
      end

      if (config_fetch) begin
        ready_q <= 1'b0;
      end else if (take && !pending_q) begin
        ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_acq or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      half_bin_enable_copy_q <= 1'b1;
      doppler_centre_copy_q  <= '0;
    end else if (take) begin
      half_bin_enable_copy_q <= hold_half_bin_enable_q;
      doppler_centre_copy_q  <= hold_doppler_centre_q;
    end
  end

  assign config_ready           = ready_q;
  assign config_half_bin_enable = half_bin_enable_copy_q;
  assign config_doppler_centre  = doppler_centre_copy_q;

endmodule
