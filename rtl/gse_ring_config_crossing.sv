// Configuration handshake from the ring registers to the core copy.
module gse_ring_config_crossing #(
  parameter int CFG_WORDS = 1,
  parameter logic [CFG_WORDS*16-1:0] CFG_RESET = '0
) (
  // RING DOMAIN
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_restart,
  input  logic                    ring_running,
  input  logic                    config_changed,  // a ring register was written
  input  logic [CFG_WORDS*16-1:0] config_ring,

  // CORE DOMAIN
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    core_running,
  output logic [CFG_WORDS*16-1:0] config_core
);

  // CROSSING FLOPS
  logic                    config_request;      // ring toggle
  logic                    config_acknowledge;  // core toggle
  logic [CFG_WORDS*16-1:0] config_hold;

  // SYNCHRONISED TOGGLES
  logic config_request_core;
  logic config_acknowledge_ring;

  gse_sync u_config_request_sync (
    .clk (core_clk),
    .d   (config_request),
    .q   (config_request_core)
  );

  gse_sync u_config_acknowledge_sync (
    .clk (ring_clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_ring)
  );

  // RING SIDE SEND
  // Every transfer carries all words. A write in the cycle a transfer starts
  // leaves the pending flag set, so the new value follows in the next transfer.
  logic config_pending;  // ring registers not yet sent
  logic config_start;

  assign config_start = ring_running && config_pending && (config_request == config_acknowledge_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
    end else if (ring_restart) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
    end else begin
      if (config_start) begin
        config_request <= !config_request;
      end
      if (config_changed) begin
        config_pending <= 1'b1;
      end else if (config_start) begin
        config_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_hold <= config_ring;
    end
  end

  // CORE SIDE RECEIVE
  logic config_arrived;

  assign config_arrived = core_running && (config_request_core != config_acknowledge);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_acknowledge <= 1'b0;
    end else if (!core_running) begin
      config_acknowledge <= 1'b0;
    end else if (config_arrived) begin
      config_acknowledge <= !config_acknowledge;
    end
  end

  // The core copy returns to the defaults in a core reset, so the core never
  // runs on an unknown value while the ring node sends the registers again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_core <= CFG_RESET;
    end else if (config_arrived) begin
      config_core <= config_hold;
    end
  end

endmodule
