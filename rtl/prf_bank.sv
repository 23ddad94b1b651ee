// -----------------------------------------------------------------------------
// prf_bank.sv: one register bank of two macro copies
// -----------------------------------------------------------------------------

module prf_bank (
  input  logic         clock,
  input  logic [1:0]   read_enable,
  input  logic [11:0]  read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [63:0]  write_data
);

  // both copies hold the same words
  prf_ram_64x64 u_copy0 (
    .clock         (clock),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[5:0]),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  prf_ram_64x64 u_copy1 (
    .clock         (clock),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[11:6]),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
