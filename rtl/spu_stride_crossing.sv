// Four-phase handshake that carries the stride register from the ring into the core.
module spu_stride_crossing (
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic [2:0] stride_register,
  input  logic       clk,
  input  logic       reset,
  output logic [2:0] stride,
  output logic       stride_valid
);

  logic       request;
  logic       acknowledge_sync;
  logic [2:0] transfer_stride;
  logic       request_sync;
  logic       acknowledge;
  logic       transfer_seen;
  logic       first_seen;

  // RING SIDE
  spu_sync_bit u_acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // A transfer starts whenever the last one has closed, so the core follows every write without a trigger.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (acknowledge_sync == request) begin
      request <= ~request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!request && !acknowledge_sync) begin
      transfer_stride <= stride_register;
    end
  end

  // CORE SIDE
  spu_sync_bit u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  assign transfer_seen = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // The first transfer after a core reset may have been loaded before the host's last write, so it is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_seen <= 1'b0;
    end else if (transfer_seen) begin
      first_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stride_valid <= 1'b0;
    end else if (transfer_seen && first_seen) begin
      stride_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_seen && first_seen) begin
      stride <= transfer_stride;
    end
  end

endmodule
