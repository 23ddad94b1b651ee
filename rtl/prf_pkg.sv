// -----------------------------------------------------------------------------
// prf_pkg.sv: shared sizes and codes of the register file
// -----------------------------------------------------------------------------

package prf_pkg;

  // -----------------------------------------------------------------------------
  // Sizing parameter
  // -----------------------------------------------------------------------------

  // Result stages held per lane, 1 to 3
  parameter int HELD_STAGES = 1;

  // -----------------------------------------------------------------------------
  // Sizes
  // -----------------------------------------------------------------------------

  parameter int SLOTS        = 6;
  parameter int SOURCES      = 12;
  parameter int LANES        = 6;
  parameter int BANKS        = 6;
  parameter int PORTS        = 12;
  parameter int TAG_WIDTH    = 9;
  parameter int ENTRY_WIDTH  = 6;
  parameter int BANK_WIDTH   = 3;
  parameter int DATA_WIDTH   = 64;
  parameter int ID_WIDTH     = 8;
  parameter int PIDX_WIDTH   = 6;

  // -----------------------------------------------------------------------------
  // Replay causes
  // -----------------------------------------------------------------------------

  parameter logic [1:0] CAUSE_DENIED      = 2'b01;
  parameter logic [1:0] CAUSE_BYPASS_MISS = 2'b10;
  parameter logic [1:0] CAUSE_NOT_READY   = 2'b11;

endpackage
