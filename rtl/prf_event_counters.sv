// -----------------------------------------------------------------------------
// prf_event_counters.sv: event counters, lane errors and counter snapshot
// -----------------------------------------------------------------------------

module prf_event_counters (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        count_enable,
  input  logic        clear,

  input  logic [2:0]  event_issued,
  input  logic [2:0]  event_delivered,
  input  logic [2:0]  event_denied,
  input  logic [2:0]  event_bypass_miss,
  input  logic [2:0]  event_not_ready,
  input  logic [3:0]  event_operand_bypass,
  input  logic [3:0]  event_operand_file,
  input  logic [3:0]  event_grants,
  input  logic [3:0]  event_protocol,
  input  logic [5:0]  event_lane_error,
  output logic [5:0]  lane_error,

  input  logic        snapshot_load,
  input  logic [3:0]  snapshot_select,
  output logic [31:0] snapshot
);

  localparam int         COUNTERS     = 9;
  localparam logic [3:0] FIRST_SELECT = 4'd4;

  // -----------------------------------------------------------------------------
  // Event counts in register map order
  // -----------------------------------------------------------------------------

  logic [3:0] increment [COUNTERS];

  assign increment[0] = {1'b0, event_issued};
  assign increment[1] = {1'b0, event_delivered};
  assign increment[2] = {1'b0, event_denied};
  assign increment[3] = {1'b0, event_bypass_miss};
  assign increment[4] = {1'b0, event_not_ready};
  assign increment[5] = event_operand_bypass;
  assign increment[6] = event_operand_file;
  assign increment[7] = event_grants;
  assign increment[8] = event_protocol;

  // -----------------------------------------------------------------------------
  // Counters
  // -----------------------------------------------------------------------------

  logic [31:0] counter [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter

    logic [31:0] count;
    logic        counter_enable;
    logic        counter_clock;

    assign counter_enable = reset | clear | (count_enable & (increment[index] != 4'd0));

    prf_clock_gate u_counter_gate (
      .clock       (clock),
      .enable      (counter_enable),
      .test_enable (test_enable),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset | clear) begin
        count <= '0;
      end
      else if (count_enable) begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counter[index] = count;

  end

  // -----------------------------------------------------------------------------
  // Sticky lane errors
  // -----------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset | clear) begin
      lane_error <= '0;
    end
    else begin
      lane_error <= lane_error | event_lane_error;
    end
  end

  // -----------------------------------------------------------------------------
  // Snapshot
  // -----------------------------------------------------------------------------

  logic [31:0] selected_counter;
  logic        snapshot_clock;

  always_comb begin
    selected_counter = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (snapshot_select == FIRST_SELECT + 4'(index)) begin
        selected_counter = counter[index];
      end
    end
  end

  prf_clock_gate u_snapshot_gate (
    .clock       (clock),
    .enable      (snapshot_load),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  // Loaded only at the start of a snapshot request and held until the next
  always_ff @(posedge snapshot_clock) begin
    if (snapshot_load) begin
      snapshot <= selected_counter;
    end
  end

endmodule
