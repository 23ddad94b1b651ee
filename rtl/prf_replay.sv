// -----------------------------------------------------------------------------
// prf_replay.sv: written scoreboard, op outcome and replay port
// -----------------------------------------------------------------------------

module prf_replay
  import prf_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             test_enable,

  input  logic [SLOTS-1:0]                 iss_valid,
  input  logic [SLOTS-1:0]                 iss_dst_valid,
  input  logic [SLOTS*TAG_WIDTH-1:0]       iss_dst_tag,
  input  logic [LANES-1:0]                 write_enable,
  input  logic [LANES*ENTRY_WIDTH-1:0]     write_address,

  input  logic [SLOTS-1:0]                 request_valid,
  input  logic [SLOTS*ID_WIDTH-1:0]        request_id,
  input  logic [SLOTS-1:0]                 request_reissue,
  input  logic [SOURCES-1:0]               request_source_valid,
  input  logic [SOURCES-1:0]               request_bypass,
  input  logic [SOURCES*TAG_WIDTH-1:0]     request_tag,
  input  logic [SLOTS*PIDX_WIDTH-1:0]      request_pidx,
  input  logic [SLOTS-1:0]                 destination_wrong,
  input  logic [SLOTS-1:0]                 granted,

  input  logic [PORTS-1:0]                 port_enable,
  input  logic [SOURCES-1:0]               source_port,
  input  logic [SOURCES-1:0]               write_through,
  input  logic [SOURCES-1:0]               bypass_hit,
  input  logic [LANES-1:0]                 result_wrong,

  output logic [SLOTS-1:0]                 replayed_valid,
  output logic [SLOTS*ENTRY_WIDTH-1:0]     replayed_entry,

  output logic [SLOTS-1:0]                 read_valid,
  output logic [SOURCES-1:0]               operand_load,

  output logic [SLOTS-1:0]                 opd_valid,
  output logic [SLOTS-1:0]                 rpl_valid,
  output logic [SLOTS*ID_WIDTH-1:0]        rpl_id,
  output logic [SLOTS*2-1:0]               rpl_cause,

  output logic [SLOTS-1:0]                 train_valid,
  output logic [SLOTS*PIDX_WIDTH-1:0]      train_index,
  output logic [SOURCES-1:0]               train_source_valid,
  output logic [SOURCES-1:0]               train_hit,

  output logic [2:0]                       event_issued,
  output logic [2:0]                       event_delivered,
  output logic [2:0]                       event_denied,
  output logic [2:0]                       event_bypass_miss,
  output logic [2:0]                       event_not_ready,
  output logic [3:0]                       event_operand_bypass,
  output logic [3:0]                       event_operand_file,
  output logic [3:0]                       event_grants,
  output logic [3:0]                       event_protocol
);

  // -----------------------------------------------------------------------------
  // Written scoreboard
  // -----------------------------------------------------------------------------

  localparam int ENTRIES = 1 << ENTRY_WIDTH;

  // Tags of banks 6 and 7 name no register and read as never written.
  logic [ENTRIES-1:0]     written [1 << BANK_WIDTH];

  for (genvar b = BANKS; b < (1 << BANK_WIDTH); b++) begin : gen_no_bank
    assign written[b] = '0;
  end

  // Destinations in the op's own bank
  logic [SLOTS-1:0]       destination_valid;

  always_comb
    for (int i = 0; i < SLOTS; i++)
      destination_valid[i] = iss_valid[i] & iss_dst_valid[i]
                           & (iss_dst_tag[i*TAG_WIDTH+ENTRY_WIDTH +: BANK_WIDTH] == BANK_WIDTH'(i));

  // The clear comes from the issue pins and wins over a set on the same edge.
  for (genvar b = 0; b < BANKS; b++) begin : gen_scoreboard
    logic                 clear_valid;
    logic [ENTRIES-1:0]   clear;
    logic [ENTRIES-1:0]   set;
    logic                 scoreboard_clock;

    assign clear_valid = destination_valid[b];

    always_comb
      for (int e = 0; e < ENTRIES; e++) begin
        clear[e] = clear_valid & (iss_dst_tag[b*TAG_WIDTH +: ENTRY_WIDTH] == ENTRY_WIDTH'(e));
        set[e]   = write_enable[b] & (write_address[b*ENTRY_WIDTH +: ENTRY_WIDTH] == ENTRY_WIDTH'(e));
      end

    prf_clock_gate u_scoreboard_gate (
      .clock       (clock),
      .enable      (reset | clear_valid | write_enable[b]),
      .test_enable (test_enable),
      .gated_clock (scoreboard_clock)
    );

    logic [ENTRIES-1:0]   written_q;

    always_ff @(posedge scoreboard_clock)
      if (reset)
        written_q <= '1;
      else
        written_q <= (written_q | set) & ~clear;

    assign written[b] = written_q;
  end

  // -----------------------------------------------------------------------------
  // IS: destinations captured for the outcome
  // -----------------------------------------------------------------------------

  logic [SLOTS-1:0]       request_dst_valid;
  logic [ENTRY_WIDTH-1:0] request_dst_entry [SLOTS];

  always_ff @(posedge clock)
    request_dst_valid <= {SLOTS{~reset}} & destination_valid;

  for (genvar k = 0; k < SLOTS; k++) begin : gen_issue_slot
    logic                   issue_clock;
    logic [ENTRY_WIDTH-1:0] entry_q;

    prf_clock_gate u_issue_gate (
      .clock       (clock),
      .enable      (iss_valid[k]),
      .test_enable (test_enable),
      .gated_clock (issue_clock)
    );

    always_ff @(posedge issue_clock)
      entry_q <= iss_dst_tag[k*TAG_WIDTH +: ENTRY_WIDTH];

    assign request_dst_entry[k] = entry_q;
  end

  // -----------------------------------------------------------------------------
  // AR: scoreboard read into the read stage
  // -----------------------------------------------------------------------------

  logic [SOURCES-1:0]     source_written;

  always_comb
    for (int x = 0; x < SOURCES; x++)
      source_written[x] = written[request_tag[x*TAG_WIDTH+ENTRY_WIDTH +: BANK_WIDTH]]
                                 [request_tag[x*TAG_WIDTH +: ENTRY_WIDTH]];

  logic [SLOTS-1:0]       read_valid_q;
  logic [SLOTS-1:0]       read_granted;
  logic [SLOTS*ID_WIDTH-1:0]   read_id;
  logic [SLOTS*PIDX_WIDTH-1:0] read_pidx;
  logic [SLOTS-1:0]       read_reissue;
  logic [SOURCES-1:0]     read_source_valid;
  logic [SOURCES-1:0]     read_bypass;
  logic [SOURCES-1:0]     read_written;
  logic [SLOTS-1:0]       read_dst_valid;
  logic [ENTRY_WIDTH-1:0] read_dst_entry [SLOTS];

  always_ff @(posedge clock)
    read_valid_q <= {SLOTS{~reset}} & request_valid;

  for (genvar k = 0; k < SLOTS; k++) begin : gen_read_slot
    logic read_clock;

    prf_clock_gate u_read_gate (
      .clock       (clock),
      .enable      (request_valid[k]),
      .test_enable (test_enable),
      .gated_clock (read_clock)
    );

    logic                    granted_q;
    logic [ID_WIDTH-1:0]     id_q;
    logic [PIDX_WIDTH-1:0]   pidx_q;
    logic                    reissue_q;
    logic [1:0]              source_valid_q;
    logic [1:0]              bypass_q;
    logic [1:0]              written_q;
    logic                    dst_valid_q;
    logic [ENTRY_WIDTH-1:0]  dst_entry_q;

    always_ff @(posedge read_clock) begin
      granted_q      <= granted[k];
      id_q           <= request_id[k*ID_WIDTH +: ID_WIDTH];
      pidx_q         <= request_pidx[k*PIDX_WIDTH +: PIDX_WIDTH];
      reissue_q      <= request_reissue[k];
      source_valid_q <= request_source_valid[2*k +: 2];
      bypass_q       <= request_bypass[2*k +: 2];
      written_q      <= source_written[2*k +: 2];
      dst_valid_q    <= request_dst_valid[k];
      dst_entry_q    <= request_dst_entry[k];
    end

    assign read_granted[k]                       = granted_q;
    assign read_id[k*ID_WIDTH +: ID_WIDTH]       = id_q;
    assign read_pidx[k*PIDX_WIDTH +: PIDX_WIDTH] = pidx_q;
    assign read_reissue[k]                       = reissue_q;
    assign read_source_valid[2*k +: 2]           = source_valid_q;
    assign read_bypass[2*k +: 2]                 = bypass_q;
    assign read_written[2*k +: 2]                = written_q;
    assign read_dst_valid[k]                     = dst_valid_q;
    assign read_dst_entry[k]                     = dst_entry_q;
  end

  assign read_valid = read_valid_q;

  // -----------------------------------------------------------------------------
  // RD: file use into the select stage
  // -----------------------------------------------------------------------------

  logic [SLOTS-1:0]       select_valid;
  logic [SLOTS-1:0]       select_granted;
  logic [SLOTS*ID_WIDTH-1:0]   select_id;
  logic [SLOTS*PIDX_WIDTH-1:0] select_pidx;
  logic [SLOTS-1:0]       select_reissue;
  logic [SOURCES-1:0]     select_source_valid;
  logic [SOURCES-1:0]     select_bypass;
  logic [SOURCES-1:0]     select_port;
  logic [SOURCES-1:0]     select_file_ok;
  logic [SLOTS-1:0]       select_dst_valid;
  logic [ENTRY_WIDTH-1:0] select_dst_entry [SLOTS];

  always_ff @(posedge clock)
    select_valid <= {SLOTS{~reset}} & read_valid_q;

  for (genvar k = 0; k < SLOTS; k++) begin : gen_select_slot
    logic select_clock;

    prf_clock_gate u_select_gate (
      .clock       (clock),
      .enable      (read_valid_q[k]),
      .test_enable (test_enable),
      .gated_clock (select_clock)
    );

    logic                    granted_q;
    logic [ID_WIDTH-1:0]     id_q;
    logic [PIDX_WIDTH-1:0]   pidx_q;
    logic                    reissue_q;
    logic [1:0]              source_valid_q;
    logic [1:0]              bypass_q;
    logic [1:0]              port_q;
    logic [1:0]              file_ok_q;
    logic                    dst_valid_q;
    logic [ENTRY_WIDTH-1:0]  dst_entry_q;

    always_ff @(posedge select_clock) begin
      granted_q      <= read_granted[k];
      id_q           <= read_id[k*ID_WIDTH +: ID_WIDTH];
      pidx_q         <= read_pidx[k*PIDX_WIDTH +: PIDX_WIDTH];
      reissue_q      <= read_reissue[k];
      source_valid_q <= read_source_valid[2*k +: 2];
      bypass_q       <= read_bypass[2*k +: 2];
      port_q         <= source_port[2*k +: 2];
      file_ok_q      <= source_port[2*k +: 2] & (read_written[2*k +: 2] | write_through[2*k +: 2]);
      dst_valid_q    <= read_dst_valid[k];
      dst_entry_q    <= read_dst_entry[k];
    end

    assign select_granted[k]                       = granted_q;
    assign select_id[k*ID_WIDTH +: ID_WIDTH]       = id_q;
    assign select_pidx[k*PIDX_WIDTH +: PIDX_WIDTH] = pidx_q;
    assign select_reissue[k]                       = reissue_q;
    assign select_source_valid[2*k +: 2]           = source_valid_q;
    assign select_bypass[2*k +: 2]                 = bypass_q;
    assign select_port[2*k +: 2]                   = port_q;
    assign select_file_ok[2*k +: 2]                = file_ok_q;
    assign select_dst_valid[k]                     = dst_valid_q;
    assign select_dst_entry[k]                     = dst_entry_q;
  end

  // -----------------------------------------------------------------------------
  // OS: outcome
  // -----------------------------------------------------------------------------

  logic [SOURCES-1:0]     source_hit;
  logic [SOURCES-1:0]     source_miss;
  logic [SOURCES-1:0]     source_resolved;
  logic [SLOTS-1:0]       deliver;
  logic [SLOTS-1:0]       replay;
  logic [SLOTS-1:0]       replay_denied;
  logic [SLOTS-1:0]       replay_miss;
  logic [SLOTS-1:0]       replay_not_ready;
  logic [SLOTS*2-1:0]     cause;
  logic [SLOTS-1:0]       train;

  always_comb begin
    source_hit      = select_source_valid & bypass_hit;
    source_miss     = select_source_valid & select_bypass & ~bypass_hit & ~select_port;
    source_resolved = ~select_source_valid | bypass_hit | select_file_ok;

    for (int i = 0; i < SLOTS; i++) begin
      deliver[i]          = select_valid[i] & select_granted[i] & source_resolved[2*i] & source_resolved[2*i+1];
      replay[i]           = select_valid[i] & ~deliver[i];
      replay_denied[i]    = replay[i] & ~select_granted[i];
      replay_miss[i]      = replay[i] & select_granted[i] & (source_miss[2*i] | source_miss[2*i+1]);
      replay_not_ready[i] = replay[i] & select_granted[i] & ~source_miss[2*i] & ~source_miss[2*i+1];
      cause[2*i +: 2]     = replay_denied[i] ? CAUSE_DENIED
                          : (replay_miss[i] ? CAUSE_BYPASS_MISS : CAUSE_NOT_READY);
      operand_load[2*i]   = deliver[i] & select_source_valid[2*i] & ~reset;
      operand_load[2*i+1] = deliver[i] & select_source_valid[2*i+1] & ~reset;
      train[i]            = select_valid[i] & ~select_reissue[i];
    end
  end

  // -----------------------------------------------------------------------------
  // Output registers
  // -----------------------------------------------------------------------------

  logic [SLOTS-1:0]       opd_valid_q;
  logic [SLOTS-1:0]       rpl_valid_q;
  logic [SLOTS-1:0]       train_valid_q;

  logic [SLOTS-1:0]       replayed_valid_q;

  // A one-cycle lane sends its result tag at the edge after the outcome, before it
  // can see opd_valid. The destination of each replayed op is kept for that edge,
  // so that the bypass drops the tag.
  always_ff @(posedge clock) begin
    opd_valid_q      <= {SLOTS{~reset}} & deliver;
    rpl_valid_q      <= {SLOTS{~reset}} & replay;
    train_valid_q    <= {SLOTS{~reset}} & train;
    replayed_valid_q <= {SLOTS{~reset}} & replay & select_dst_valid;
  end

  assign replayed_valid = replayed_valid_q;

  for (genvar k = 0; k < SLOTS; k++) begin : gen_output_slot
    logic replay_clock;
    logic train_clock;

    // The replay registers keep their value through a core reset
    prf_clock_gate u_replay_gate (
      .clock       (clock),
      .enable      (replay[k] & ~reset),
      .test_enable (test_enable),
      .gated_clock (replay_clock)
    );

    logic [ID_WIDTH-1:0]     id_q;
    logic [1:0]              cause_q;
    logic [ENTRY_WIDTH-1:0]  entry_q;

    always_ff @(posedge replay_clock) begin
      id_q    <= select_id[k*ID_WIDTH +: ID_WIDTH];
      cause_q <= cause[2*k +: 2];
      entry_q <= select_dst_entry[k];
    end

    assign rpl_id[k*ID_WIDTH +: ID_WIDTH]                = id_q;
    assign rpl_cause[2*k +: 2]                           = cause_q;
    assign replayed_entry[k*ENTRY_WIDTH +: ENTRY_WIDTH] = entry_q;

    prf_clock_gate u_train_gate (
      .clock       (clock),
      .enable      (train[k]),
      .test_enable (test_enable),
      .gated_clock (train_clock)
    );

    logic [PIDX_WIDTH-1:0]   index_q;
    logic [1:0]              source_valid_q;
    logic [1:0]              hit_q;

    always_ff @(posedge train_clock) begin
      index_q        <= select_pidx[k*PIDX_WIDTH +: PIDX_WIDTH];
      source_valid_q <= select_source_valid[2*k +: 2];
      hit_q          <= source_hit[2*k +: 2];
    end

    assign train_index[k*PIDX_WIDTH +: PIDX_WIDTH] = index_q;
    assign train_source_valid[2*k +: 2]            = source_valid_q;
    assign train_hit[2*k +: 2]                     = hit_q;
  end

  assign opd_valid   = opd_valid_q;
  assign rpl_valid   = rpl_valid_q;
  assign train_valid = train_valid_q;

  // -----------------------------------------------------------------------------
  // Event registers
  // -----------------------------------------------------------------------------

  function automatic logic [3:0] count_ones(input logic [SOURCES-1:0] bits);
    count_ones = '0;
    for (int n = 0; n < SOURCES; n++)
      count_ones = count_ones + 4'(bits[n]);
  endfunction

  always_ff @(posedge clock)
    if (reset) begin
      event_issued         <= '0;
      event_delivered      <= '0;
      event_denied         <= '0;
      event_bypass_miss    <= '0;
      event_not_ready      <= '0;
      event_operand_bypass <= '0;
      event_operand_file   <= '0;
      event_grants         <= '0;
      event_protocol       <= '0;
    end else begin
      event_issued         <= 3'(count_ones({6'b0, request_valid}));
      event_delivered      <= 3'(count_ones({6'b0, deliver}));
      event_denied         <= 3'(count_ones({6'b0, replay_denied}));
      event_bypass_miss    <= 3'(count_ones({6'b0, replay_miss}));
      event_not_ready      <= 3'(count_ones({6'b0, replay_not_ready}));
      event_operand_bypass <= count_ones(operand_load & bypass_hit);
      event_operand_file   <= count_ones(operand_load & ~bypass_hit);
      event_grants         <= count_ones(port_enable);
      event_protocol       <= count_ones({result_wrong, destination_wrong});
    end

endmodule
