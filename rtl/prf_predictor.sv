// -----------------------------------------------------------------------------
// prf_predictor.sv: operand predictor with six lookups a cycle
// -----------------------------------------------------------------------------

module prf_predictor (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        pred_enable,
  input  logic        clear,
  input  logic [5:0]  lookup_valid,
  input  logic [35:0] lookup_index,
  output logic [5:0]  predict_valid,
  output logic [11:0] predict_bypass,
  input  logic [5:0]  train_valid,
  input  logic [35:0] train_index,
  input  logic [11:0] train_source_valid,
  input  logic [11:0] train_hit
);

  localparam int         ENTRIES       = 64;
  localparam int         SLOTS         = prf_pkg::SLOTS;
  localparam int         POSITIONS     = 2;
  localparam logic [1:0] COUNTER_RESET = 2'd1;
  localparam logic [1:0] COUNTER_MAX   = 2'd3;

  // -----------------------------------------------------------------------------
  // Training slots
  // -----------------------------------------------------------------------------

  // A slot trains only when no lower slot of the group names its entry, so
  // that every entry has at most one trainer.
  logic [SLOTS-1:0] shadowed;
  logic [SLOTS-1:0] train_live;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      shadowed[slot] = 1'b0;
      for (int lower = 0; lower < SLOTS; lower++) begin
        if (lower < slot) begin
          shadowed[slot] = shadowed[slot] | (train_valid[lower] & (train_index[6*lower +: 6] == train_index[6*slot +: 6]));
        end
      end
    end
  end

  assign train_live = train_valid & ~shadowed;

  // Entry decode per slot
  logic [ENTRIES-1:0] entry_select [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_select[slot][entry] = (train_index[6*slot +: 6] == 6'(entry));
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Counter array, one group per source position
  // -----------------------------------------------------------------------------

  logic [POSITIONS-1:0][ENTRIES-1:0] predict_high;

  for (genvar position = 0; position < POSITIONS; position++) begin : gen_position

    logic [ENTRIES-1:0] count_up;
    logic [ENTRIES-1:0] count_down;
    logic [SLOTS-1:0]   trains;
    logic [SLOTS-1:0]   trains_up;
    logic [SLOTS-1:0]   trains_down;
    logic               array_enable;
    logic               array_clock;
    logic [1:0]         counter [ENTRIES];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_trains
      assign trains[slot]      = train_valid[slot] & train_source_valid[2*slot+position];
      assign trains_up[slot]   = train_live[slot] & trains[slot] & train_hit[2*slot+position];
      assign trains_down[slot] = train_live[slot] & trains[slot] & ~train_hit[2*slot+position];
    end

    always_comb begin
      count_up   = '0;
      count_down = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        count_up   = count_up | (entry_select[slot] & {ENTRIES{trains_up[slot]}});
        count_down = count_down | (entry_select[slot] & {ENTRIES{trains_down[slot]}});
      end
    end

    // Root gate, enabled from registered training and clear
    assign array_enable = reset | clear | (|trains);

    prf_clock_gate u_array_gate (
      .clock       (clock),
      .enable      (array_enable),
      .test_enable (test_enable),
      .gated_clock (array_clock)
    );

    always_ff @(posedge array_clock) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (reset | clear) begin
          counter[entry] <= COUNTER_RESET;
        end
        else if (count_up[entry] & (counter[entry] != COUNTER_MAX)) begin
          counter[entry] <= counter[entry] + 2'd1;
        end
        else if (count_down[entry] & (counter[entry] != 2'd0)) begin
          counter[entry] <= counter[entry] - 2'd1;
        end
      end
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
      assign predict_high[position][entry] = counter[entry][1];
    end

  end

  // -----------------------------------------------------------------------------
  // Lookup
  // -----------------------------------------------------------------------------

  logic [11:0] lookup_bypass;
  logic        lookup_enable;
  logic        lookup_clock;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_lookup
    for (genvar position = 0; position < POSITIONS; position++) begin : gen_source
      assign lookup_bypass[2*slot+position] = lookup_valid[slot] & pred_enable & predict_high[position][lookup_index[6*slot +: 6]];
    end
  end

  // Leaf gate from the lookup pins. It stays open for one more cycle after
  // the last lookup, so that the outputs return to 0.
  assign lookup_enable = reset | (|lookup_valid) | (|predict_valid);

  prf_clock_gate u_lookup_gate (
    .clock       (clock),
    .enable      (lookup_enable),
    .test_enable (test_enable),
    .gated_clock (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    if (reset) begin
      predict_valid  <= '0;
      predict_bypass <= '0;
    end
    else begin
      predict_valid  <= lookup_valid;
      predict_bypass <= lookup_bypass;
    end
  end

endmodule
