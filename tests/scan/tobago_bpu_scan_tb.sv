// =============================================================================
// tobago_bpu_scan_tb.sv
// Scan shift bench of the top netlist
// =============================================================================

`timescale 1ns/1ps

// CHAINS is set from the netlist under test, which can differ from the package
module tobago_bpu_scan_tb #(
  parameter int CHAINS = tobago_pkg::TOP_SCAN_CHAINS
);

  import tobago_pkg::*;

  // scan_clk at 100 MHz, clk stopped low
  logic scan_clk = 1'b0;
  always #5 scan_clk = ~scan_clk;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  tobago_bpu u_bpu (
    .clk          (1'b0),
    .scan_clk     (scan_clk),
    .rst_n        (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (1'b0),
    .req_ready    (),
    .req_addr_0   ('0),
    .req_addr_1   ('0),
    .pred_valid   (),
    .pred_taken_0 (),
    .pred_taken_1 (),
    .pred_hit_0   (),
    .pred_hit_1   (),
    .pred_meta_0  (),
    .pred_meta_1  (),
    .upd_valid    (1'b0),
    .upd_ready    (),
    .upd_data     ('0),
    .status_valid (),
    .status_data  ()
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
