// -----------------------------------------------------------------------------
// prf_handshake.sv: receiving side of a four-phase handshake
// -----------------------------------------------------------------------------

module prf_handshake (
  input  logic clock,
  input  logic reset,
  input  logic request,
  output logic start,
  output logic acknowledge
);

  logic request_sync;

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
  assign start = request_sync & ~acknowledge & ~reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end
    else begin
      acknowledge <= start | (acknowledge & request_sync);
    end
  end

endmodule
