module vsu_cdc
  import vsu_pkg::*;
(
  input  logic                pclk,
  input  logic                prst,
  input  logic [DIL_BITS-1:0] cfg_dilation,
  input  logic                cfg_write,
  input  logic                cfg_error_clear,
  output logic                cfg_busy,
  output logic [3:0]          core_status,
  input  logic                clk,
  input  logic                rst,
  input  logic                mode_query,
  input  logic                load_error,
  output logic [DIL_BITS-1:0] dilation,
  output logic                configured,
  output logic                error_clear
);

  logic                req;
  logic [DIL_BITS:0]   req_data;
  logic                ack;
  logic [2:0]          ack_data;

  logic                ack_seen;
  logic                core_reset_seen;
  logic                launch;
  logic                complete;
  logic                clear_pending;
  logic                update_pending;
  logic                update_sent;
  logic [2:0]          status_data;

  logic                req_seen;
  logic                apb_reset_seen;
  logic                capture;
  logic                captured;
  logic                clear_captured;

  // pclk side
  vsu_sync u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  vsu_sync u_sync_core_reset (
    .clk (pclk),
    .d   (rst),
    .q   (core_reset_seen)
  );

  // the request repeats without pause, so status is refreshed and the whole configuration is
  // sent again after a reset of either domain
  assign launch = ~req & ~ack_seen;
  assign complete = req & ack_seen;

  always_ff @(posedge pclk) begin
    if (prst | core_reset_seen) begin
      req <= 1'b0;
      req_data <= {1'b0, DIL_BITS'(1)};
      clear_pending <= 1'b0;
      update_pending <= 1'b0;
      update_sent <= 1'b0;
      status_data <= '0;
    end else begin
      if (launch) begin
        req <= 1'b1;
        req_data <= {clear_pending, cfg_dilation};
      end else if (complete) begin
        req <= 1'b0;
      end
      if (complete) begin
        status_data <= ack_data;
      end
      clear_pending <= (cfg_write & cfg_error_clear) | (clear_pending & ~launch);
      update_pending <= cfg_write | (update_pending & ~launch);
      update_sent <= (update_pending & launch) | (update_sent & ~complete);
    end
  end

  // a write is busy until a request launched after it has been acknowledged
  assign cfg_busy = update_pending | update_sent;

  // the status register clears one pclk edge after the synchronized core reset rises, so the
  // status bits are masked by it to read 0 in the same read
  assign core_status = {core_reset_seen, status_data & {3{~core_reset_seen}}};

  // clk side
  vsu_sync u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  vsu_sync u_sync_apb_reset (
    .clk (clk),
    .d   (prst),
    .q   (apb_reset_seen)
  );

  assign capture = req_seen & ~ack & ~captured & ~apb_reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      dilation <= DIL_BITS'(1);
      clear_captured <= 1'b0;
    end else if (capture) begin
      dilation <= req_data[DIL_BITS-1:0];
      clear_captured <= req_data[DIL_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | apb_reset_seen) begin
      captured <= 1'b0;
      configured <= 1'b0;
      ack <= 1'b0;
    end else begin
      captured <= capture;
      if (capture) begin
        configured <= 1'b1;
      end
      if (captured) begin
        ack <= 1'b1;
      end else if (~req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // error_clear is high for the one cycle after a capture, so the status taken at that edge
  // already shows the flag cleared
  assign error_clear = captured & clear_captured;

  // ack_data has no reset, since the pclk side can still capture it for two pclk edges after a
  // core reset drops ack. It changes only one cycle after a capture, while the pclk side sees ack
  // low.
  always_ff @(posedge clk) begin
    if (captured) begin
      ack_data <= {configured, mode_query, load_error & ~error_clear};
    end
  end

endmodule
