// -----------------------------------------------------------------------------
// prf_handshake.sv: receiving side of a four-phase handshake
// -----------------------------------------------------------------------------

module prf_handshake #(
  // 1 where the receiver acts through a register loaded from start: the
  // acknowledge then rises one edge after start, at the edge at which that
  // register acts, so that no acknowledge is seen before its action
  parameter bit REGISTERED_ACTION = 1'b0
) (
  input  logic clock,
  input  logic reset,
  input  logic request,
  output logic start,
  output logic acknowledge
);

  logic request_sync;
  logic acting;

  prf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (clock),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request is acted on while it is up and not yet acknowledged. A core
  // reset in mid-handshake can so make one request act twice, which every
  // command and snapshot allows, but a request left waiting by a reset or a
  // stopped clock is never lost.
  assign start = request_sync & ~acknowledge & ~acting & ~reset;

  if (REGISTERED_ACTION) begin : gen_registered_action
    always_ff @(posedge clock) begin
      if (reset) begin
        acting <= 1'b0;
      end
      else begin
        acting <= start;
      end
    end
  end
  else begin : gen_direct_action
    assign acting = 1'b0;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end
    else if (REGISTERED_ACTION) begin
      acknowledge <= acting | (acknowledge & request_sync);
    end
    else begin
      acknowledge <= start | (acknowledge & request_sync);
    end
  end

endmodule
