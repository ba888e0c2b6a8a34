// =============================================================================
// tobago_bank_scan_tb.sv
// Scan shift bench of the bank netlist
// =============================================================================

`timescale 1ns/1ps

// CHAINS is set from the netlist under test, which can differ from the package
module tobago_bank_scan_tb #(
  parameter int CHAINS = tobago_pkg::BANK_SCAN_CHAINS
);

  import tobago_pkg::*;

  // scan_clk at 100 MHz
  logic scan_clk = 1'b0;
  always #5 scan_clk = ~scan_clk;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // In shift the bank's clk port carries scan_clk
  tobago_bank u_bank (
    .clk               (scan_clk),
    .sync_rst_n        (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lookup_valid      (1'b0),
    .lookup_row        ('0),
    .lookup_tag        ('0),
    .lookup_base_row   ('0),
    .lookup_base_block ('0),
    .response_valid    (),
    .response_hit      (),
    .response_counter  (),
    .response_base     (),
    .update_valid      (1'b0),
    .update_command    ('0),
    .credit_return     (),
    .credit_claim      (),
    .bist_active       (1'b0),
    .bist_write        (1'b0),
    .bist_read         (1'b0),
    .bist_address      ('0),
    .bist_data         (1'b0),
    .bist_clear        (1'b0),
    .bist_fail         ()
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
