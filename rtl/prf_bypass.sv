// -----------------------------------------------------------------------------
// prf_bypass.sv: held results, operand select and operand registers
// -----------------------------------------------------------------------------

module prf_bypass
  import prf_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             test_enable,

  input  logic [LANES-1:0]                 res_tag_valid,
  input  logic [LANES*TAG_WIDTH-1:0]       res_tag,
  input  logic [LANES*DATA_WIDTH-1:0]      res_data,
  input  logic [LANES-1:0]                 replayed_valid,
  input  logic [LANES*ENTRY_WIDTH-1:0]     replayed_entry,

  input  logic [SLOTS-1:0]                 request_valid,
  input  logic [SOURCES*TAG_WIDTH-1:0]     request_tag,
  input  logic [SLOTS-1:0]                 read_valid,
  input  logic [SOURCES*DATA_WIDTH-1:0]    slot_read_data,
  input  logic [SOURCES-1:0]               operand_load,

  output logic [LANES-1:0]                 write_enable,
  output logic [LANES*ENTRY_WIDTH-1:0]     write_address,
  output logic [LANES-1:0]                 held_valid,
  output logic [LANES*ENTRY_WIDTH-1:0]     held_entry,
  output logic [LANES*DATA_WIDTH-1:0]      held_data,
  output logic [LANES-1:0]                 result_wrong,
  output logic [SOURCES-1:0]               bypass_hit,
  output logic [SOURCES*DATA_WIDTH-1:0]    opd_data
);

  // Tags are kept for the stages that an early compare still reads, and for
  // stage 1, which also gives the write-through address.
  localparam int TAG_STAGES = (HELD_STAGES > 1) ? HELD_STAGES - 1 : 1;
  localparam int CHOICES    = HELD_STAGES + 1;

  // -----------------------------------------------------------------------------
  // Result tag capture and file write
  // -----------------------------------------------------------------------------

  logic [LANES-1:0]       result_valid_q;
  logic [LANES-1:0]       result_wrong_q;
  logic [ENTRY_WIDTH-1:0] result_entry_q [LANES];
  logic [LANES-1:0]       live_valid;
  logic [LANES-1:0]       live_dropped;

  // The tag of a producer replayed at the edge before is dropped, and is no
  // protocol error. The live compare below checks the source against the
  // replayed destination instead, off the tag's path.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      live_valid[k]   = res_tag_valid[k] & (res_tag[k*TAG_WIDTH+ENTRY_WIDTH +: BANK_WIDTH] == BANK_WIDTH'(k));
      live_dropped[k] = replayed_valid[k]
                      & (res_tag[k*TAG_WIDTH +: ENTRY_WIDTH] == replayed_entry[k*ENTRY_WIDTH +: ENTRY_WIDTH]);
    end
  end

  always_ff @(posedge clock) begin
    result_valid_q <= {LANES{~reset}} & live_valid & ~live_dropped;
    result_wrong_q <= {LANES{~reset}} & res_tag_valid & ~live_valid;
  end

  for (genvar k = 0; k < LANES; k++) begin : gen_result
    logic tag_clock;

    prf_clock_gate u_tag_gate (
      .clock       (clock),
      .enable      (res_tag_valid[k]),
      .test_enable (test_enable),
      .gated_clock (tag_clock)
    );

    logic [ENTRY_WIDTH-1:0] entry_q;

    always_ff @(posedge tag_clock)
      entry_q <= res_tag[k*TAG_WIDTH +: ENTRY_WIDTH];

    assign result_entry_q[k] = entry_q;

    assign write_enable[k]                            = result_valid_q[k] & ~reset;
    assign write_address[k*ENTRY_WIDTH +: ENTRY_WIDTH] = result_entry_q[k];
  end

  assign result_wrong = result_wrong_q;

  // -----------------------------------------------------------------------------
  // Held stages
  // -----------------------------------------------------------------------------

  // Index s holds stage s+1.
  logic [DATA_WIDTH-1:0]  stage_data  [HELD_STAGES][LANES];
  logic [ENTRY_WIDTH-1:0] stage_entry [TAG_STAGES][LANES];
  logic [LANES-1:0]       stage_valid [TAG_STAGES];

  always_ff @(posedge clock) begin
    stage_valid[0] <= {LANES{~reset}} & write_enable;
    for (int s = 1; s < TAG_STAGES; s++)
      stage_valid[s] <= {LANES{~reset}} & stage_valid[s-1];
  end

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    for (genvar s = 0; s < HELD_STAGES; s++) begin : gen_stage
      logic                   stage_clock;
      logic                   stage_enable;
      logic [DATA_WIDTH-1:0]  data_q;

      if (s == 0) begin : gen_first
        assign stage_enable = write_enable[k];
      end else begin : gen_later
        assign stage_enable = stage_valid[s-1][k];
      end

      prf_clock_gate u_stage_gate (
        .clock       (clock),
        .enable      (stage_enable),
        .test_enable (test_enable),
        .gated_clock (stage_clock)
      );

      if (s == 0) begin : gen_first_data
        always_ff @(posedge stage_clock)
          data_q <= res_data[k*DATA_WIDTH +: DATA_WIDTH];
      end else begin : gen_later_data
        always_ff @(posedge stage_clock)
          data_q <= stage_data[s-1][k];
      end

      assign stage_data[s][k] = data_q;

      if (s < TAG_STAGES) begin : gen_tag
        logic [ENTRY_WIDTH-1:0] entry_q;

        if (s == 0) begin : gen_first_tag
          always_ff @(posedge stage_clock)
            entry_q <= result_entry_q[k];
        end else begin : gen_later_tag
          always_ff @(posedge stage_clock)
            entry_q <= stage_entry[s-1][k];
        end

        assign stage_entry[s][k] = entry_q;
      end
    end

    assign held_data[k*DATA_WIDTH +: DATA_WIDTH]     = stage_data[0][k];
    assign held_entry[k*ENTRY_WIDTH +: ENTRY_WIDTH]  = stage_entry[0][k];
  end

  assign held_valid = stage_valid[0];

  // -----------------------------------------------------------------------------
  // RD: early tag compare
  // -----------------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0] source_entry_q [SOURCES];
  logic [BANKS-1:0]       source_bank_q  [SOURCES];

  for (genvar k = 0; k < SLOTS; k++) begin : gen_read_slot
    logic read_clock;

    prf_clock_gate u_read_gate (
      .clock       (clock),
      .enable      (request_valid[k]),
      .test_enable (test_enable),
      .gated_clock (read_clock)
    );

    logic [ENTRY_WIDTH-1:0] entry_q [2];
    logic [BANKS-1:0]       bank_q  [2];

    always_ff @(posedge read_clock)
      for (int s = 0; s < 2; s++) begin
        entry_q[s] <= request_tag[(2*k+s)*TAG_WIDTH +: ENTRY_WIDTH];
        for (int b = 0; b < BANKS; b++)
          bank_q[s][b] <= request_tag[(2*k+s)*TAG_WIDTH+ENTRY_WIDTH +: BANK_WIDTH] == BANK_WIDTH'(b);
      end

    for (genvar s = 0; s < 2; s++) begin : gen_source
      assign source_entry_q[2*k+s] = entry_q[s];
      assign source_bank_q[2*k+s]  = bank_q[s];
    end
  end

  // Choice 0 is the live result of the next cycle, choice j its held stage j.
  // Each is seen here one stage earlier: on res_tag, in the registered early
  // tag, or in held stage j-1.
  logic [LANES-1:0]       early_valid [CHOICES];
  logic [ENTRY_WIDTH-1:0] early_entry [CHOICES][LANES];
  logic [LANES-1:0]       source_dropped [SOURCES];
  logic [CHOICES-1:0]     match       [SOURCES][LANES];
  logic [CHOICES-1:0]     choose      [SOURCES][LANES];
  logic [SOURCES-1:0]     hit;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      early_valid[0][k] = live_valid[k];
      early_entry[0][k] = res_tag[k*TAG_WIDTH +: ENTRY_WIDTH];
      early_valid[1][k] = result_valid_q[k];
      early_entry[1][k] = result_entry_q[k];
      for (int j = 2; j < CHOICES; j++) begin
        early_valid[j][k] = stage_valid[j-2][k];
        early_entry[j][k] = stage_entry[j-2][k];
      end
    end

    // youngest match of the source's own lane wins
    for (int x = 0; x < SOURCES; x++) begin
      hit[x] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        source_dropped[x][k] = replayed_valid[k]
                             & (replayed_entry[k*ENTRY_WIDTH +: ENTRY_WIDTH] == source_entry_q[x]);
        for (int j = 0; j < CHOICES; j++) begin
          match[x][k][j]  = source_bank_q[x][k] & early_valid[j][k] & (early_entry[j][k] == source_entry_q[x])
                          & ~(j == 0 && source_dropped[x][k]);
          choose[x][k][j] = match[x][k][j];
          for (int m = 0; m < j; m++)
            if (match[x][k][m])
              choose[x][k][j] = 1'b0;
          hit[x] = hit[x] | match[x][k][j];
        end
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Operand select registers
  // -----------------------------------------------------------------------------

  logic [CHOICES-1:0]     select_q      [SOURCES][LANES];
  logic [SOURCES-1:0]     select_file_q;
  logic [SOURCES-1:0]     bypass_hit_q;

  for (genvar k = 0; k < SLOTS; k++) begin : gen_select_slot
    logic select_clock;

    prf_clock_gate u_select_gate (
      .clock       (clock),
      .enable      (read_valid[k]),
      .test_enable (test_enable),
      .gated_clock (select_clock)
    );

    logic [CHOICES-1:0]     choice_q [2][LANES];
    logic [1:0]             file_q;
    logic [1:0]             hit_q;

    always_ff @(posedge select_clock)
      for (int s = 0; s < 2; s++) begin
        for (int lane = 0; lane < LANES; lane++)
          choice_q[s][lane] <= choose[2*k+s][lane];
        file_q[s] <= ~hit[2*k+s];
        hit_q[s]  <= hit[2*k+s];
      end

    for (genvar s = 0; s < 2; s++) begin : gen_source
      for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        assign select_q[2*k+s][lane] = choice_q[s][lane];
      end
    end

    assign select_file_q[2*k +: 2] = file_q;
    assign bypass_hit_q[2*k +: 2]  = hit_q;
  end

  assign bypass_hit = bypass_hit_q;

  // -----------------------------------------------------------------------------
  // OS: operand select into the operand registers
  // -----------------------------------------------------------------------------

  logic [DATA_WIDTH-1:0]  operand_next [SOURCES];

  always_comb begin
    for (int x = 0; x < SOURCES; x++) begin
      operand_next[x] = {DATA_WIDTH{select_file_q[x]}} & slot_read_data[x*DATA_WIDTH +: DATA_WIDTH];
      for (int k = 0; k < LANES; k++) begin
        operand_next[x] = operand_next[x]
                        | ({DATA_WIDTH{select_q[x][k][0]}} & res_data[k*DATA_WIDTH +: DATA_WIDTH]);
        for (int j = 1; j < CHOICES; j++)
          operand_next[x] = operand_next[x]
                          | ({DATA_WIDTH{select_q[x][k][j]}} & stage_data[j-1][k]);
      end
    end
  end

  for (genvar x = 0; x < SOURCES; x++) begin : gen_operand
    logic operand_clock;

    prf_clock_gate u_operand_gate (
      .clock       (clock),
      .enable      (operand_load[x]),
      .test_enable (test_enable),
      .gated_clock (operand_clock)
    );

    logic [DATA_WIDTH-1:0] operand_q;

    always_ff @(posedge operand_clock)
      operand_q <= operand_next[x];

    assign opd_data[x*DATA_WIDTH +: DATA_WIDTH] = operand_q;
  end

endmodule
