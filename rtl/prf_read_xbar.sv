// -----------------------------------------------------------------------------
// prf_read_xbar.sv: macro ports to slot read registers
// -----------------------------------------------------------------------------

module prf_read_xbar
  import prf_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             test_enable,

  input  logic [SLOTS-1:0]                 request_valid,
  input  logic                             request_any,
  input  logic [SOURCES*TAG_WIDTH-1:0]     request_tag,
  input  logic [SOURCES*2-1:0]             port_select,
  input  logic [PORTS-1:0]                 read_enable,
  input  logic [PORTS*ENTRY_WIDTH-1:0]     read_address,
  input  logic [SLOTS-1:0]                 read_valid,

  input  logic [PORTS*DATA_WIDTH-1:0]      read_data,
  input  logic [LANES-1:0]                 held_valid,
  input  logic [LANES*ENTRY_WIDTH-1:0]     held_entry,
  input  logic [LANES*DATA_WIDTH-1:0]      held_data,

  output logic [PORTS-1:0]                 port_enable,
  output logic [SOURCES-1:0]               source_port,
  output logic [SOURCES-1:0]               write_through,
  output logic [SOURCES*DATA_WIDTH-1:0]    slot_read_data
);

  // -----------------------------------------------------------------------------
  // Port and select registers
  // -----------------------------------------------------------------------------

  logic [PORTS-1:0]       port_enable_q;
  logic [ENTRY_WIDTH-1:0] port_address_q [PORTS];
  logic [1:0]             select_copy_q  [SOURCES];
  logic [BANKS-1:0]       select_bank_q  [SOURCES];
  logic                   address_clock;

  // Cleared in core reset, so that the ports of an op dropped by the reset
  // never reach CNT_GRANTS
  always_ff @(posedge clock)
    port_enable_q <= {PORTS{~reset}} & read_enable;

  prf_clock_gate u_address_gate (
    .clock       (clock),
    .enable      (request_any),
    .test_enable (test_enable),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock)
    for (int p = 0; p < PORTS; p++)
      port_address_q[p] <= read_address[p*ENTRY_WIDTH +: ENTRY_WIDTH];

  for (genvar k = 0; k < SLOTS; k++) begin : gen_select_slot
    logic select_clock;

    prf_clock_gate u_select_gate (
      .clock       (clock),
      .enable      (request_valid[k]),
      .test_enable (test_enable),
      .gated_clock (select_clock)
    );

    logic [1:0]       copy_q [2];
    logic [BANKS-1:0] bank_q [2];

    always_ff @(posedge select_clock)
      for (int s = 0; s < 2; s++) begin
        copy_q[s] <= port_select[(2*k+s)*2 +: 2];
        for (int b = 0; b < BANKS; b++)
          bank_q[s][b] <= request_tag[(2*k+s)*TAG_WIDTH+ENTRY_WIDTH +: BANK_WIDTH] == BANK_WIDTH'(b);
      end

    for (genvar s = 0; s < 2; s++) begin : gen_source
      assign select_copy_q[2*k+s] = copy_q[s];
      assign select_bank_q[2*k+s] = bank_q[s];
    end
  end

  assign port_enable = port_enable_q;

  // -----------------------------------------------------------------------------
  // RD: write-through and crossbar
  // -----------------------------------------------------------------------------

  // A port read on the write edge of its own address gets a corrupted word from
  // the macro, so held stage 1 of the bank's lane stands in for it.
  logic [PORTS-1:0]       port_through;
  logic [DATA_WIDTH-1:0]  port_data [PORTS];
  logic [PORTS-1:0]       source_select [SOURCES];
  logic [DATA_WIDTH-1:0]  slot_next [SOURCES];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_through[p] = port_enable_q[p] & held_valid[p/2]
                      & (port_address_q[p] == held_entry[(p/2)*ENTRY_WIDTH +: ENTRY_WIDTH]);
      port_data[p]    = port_through[p] ? held_data[(p/2)*DATA_WIDTH +: DATA_WIDTH]
                                        : read_data[p*DATA_WIDTH +: DATA_WIDTH];
    end

    for (int x = 0; x < SOURCES; x++) begin
      for (int p = 0; p < PORTS; p++)
        source_select[x][p] = select_bank_q[x][p/2] & select_copy_q[x][p%2];
      source_port[x]   = |select_copy_q[x];
      write_through[x] = |(source_select[x] & port_through);
      slot_next[x]     = '0;
      for (int p = 0; p < PORTS; p++)
        slot_next[x] = slot_next[x] | ({DATA_WIDTH{source_select[x][p]}} & port_data[p]);
    end
  end

  // -----------------------------------------------------------------------------
  // Slot read registers
  // -----------------------------------------------------------------------------

  for (genvar x = 0; x < SOURCES; x++) begin : gen_slot_read
    logic slot_clock;

    prf_clock_gate u_slot_gate (
      .clock       (clock),
      .enable      (source_port[x] & read_valid[x/2]),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    logic [DATA_WIDTH-1:0] slot_q;

    always_ff @(posedge slot_clock)
      slot_q <= slot_next[x];

    assign slot_read_data[x*DATA_WIDTH +: DATA_WIDTH] = slot_q;
  end

endmodule
