// =============================================================================
// scan_shift_check.sv
// Shift patterns through every scan chain at once
// =============================================================================

module scan_shift_check #(
  parameter int CHAINS = 1,
  parameter int LIMIT  = 200
) (
  input  logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  // A chain up to twice the limit is flushed and measured, so that a chain that
  // is too long is reported with its length rather than as broken.
  localparam int FLUSH   = 2 * LIMIT + 20;
  localparam int PATTERN = 128;
  localparam int CYCLES  = 2 * FLUSH + PATTERN + 1;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  int                expected [CHAINS];
  int                failures = 0;
  string             lengths_file;
  string             report_file;

  // ---------------------------------------------------------------------------
  // Expected lengths
  // ---------------------------------------------------------------------------
  task automatic read_lengths();
    int file;
    int chain;
    int length;
    int count = 0;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: no +lengths= file of expected chain lengths");
    end
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", lengths_file);
    end
    foreach (expected[c]) begin
      expected[c] = -1;
    end
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || expected[chain] != -1) begin
        $fatal(1, "scan shift: %s names chain %0d twice or outside 0 to %0d", lengths_file, chain, CHAINS - 1);
      end
      expected[chain] = length;
      count++;
    end
    if (!$feof(file)) begin
      $fatal(1, "scan shift: %s has a line that is not a chain and a length", lengths_file);
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan shift: %s lists %0d chains, the netlist has %0d", lengths_file, count, CHAINS);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Zeros flush every chain, then one cycle of ones walks through it, then an
  // independent random stream per chain shows that no chain feeds another.
  task automatic build_stimulus();
    for (int n = 0; n < CYCLES; n++) begin
      stimulus[n] = '0;
    end
    stimulus[FLUSH] = '1;
    for (int n = FLUSH + 1; n <= FLUSH + PATTERN; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        stimulus[n][c] = 1'($urandom);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // scan_out is sampled at the falling edge before scan_in changes, so a bit
  // driven at falling edge n appears there at falling edge n + length.
  task automatic shift();
    scan_in = '0;
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge scan_clk);
      observed[n] = scan_out;
      scan_in     = stimulus[n];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Chain check
  // ---------------------------------------------------------------------------
  // Every stage drives QN, so a chain of odd length returns the complement of
  // its input. The expected polarity is taken from the measured length, and an
  // inverting or non-inverting cell added to a chain shows as a mismatch.
  function automatic int measure(int c);
    logic settled;

    settled = observed[FLUSH][c];
    if ($isunknown(settled)) begin
      return -1;
    end
    for (int k = 1; FLUSH + k < CYCLES; k++) begin
      if (observed[FLUSH + k][c] !== settled) begin
        return k;
      end
    end
    return 0;
  endfunction

  task automatic check_chain(int c, int report);
    int    length;
    int    mismatches = 0;
    int    first_bad  = -1;
    logic  invert;
    string polarity;
    string message    = "";

    length = measure(c);
    if (length < 0) begin
      message = $sformatf("scan_out[%0d] is still unknown after %0d shift cycles: broken or longer than %0d",
                          c, FLUSH, FLUSH);
    end else if (length == 0) begin
      message = $sformatf("scan_out[%0d] never shows the walking one: broken chain", c);
    end else begin
      invert = length[0];
      for (int n = FLUSH - 10; n + length < CYCLES; n++) begin
        if (observed[n + length][c] !== (stimulus[n][c] ^ invert)) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = n;
          end
        end
      end
      if (length > LIMIT) begin
        message = $sformatf("chain %0d holds %0d flops, over the specification's limit of %0d", c, length, LIMIT);
      end else if (mismatches != 0) begin
        message = $sformatf("chain %0d of %0d flops returns %0d wrong bits, first at shift cycle %0d (%s polarity expected)",
                            c, length, mismatches, first_bad, invert ? "inverted" : "true");
      end else if (length != expected[c]) begin
        message = $sformatf("chain %0d holds %0d flops, the stitch report says %0d", c, length, expected[c]);
      end
    end

    polarity = length <= 0 ? "-       " : length[0] ? "inverted" : "true    ";
    $fdisplay(report, "%5d  %8d  %8d  %s  %s", c, expected[c], length, polarity, message == "" ? "pass" : "FAIL");
    if (message != "") begin
      $error("scan shift: %s", message);
      failures++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin : run
    automatic int report;
    automatic int shortest = LIMIT + 1;
    automatic int longest  = 0;

    read_lengths();
    build_stimulus();
    shift();

    if (!$value$plusargs("report=%s", report_file)) begin
      report_file = "scan_shift.rpt";
    end
    report = $fopen(report_file, "w");
    if (report == 0) begin
      $fatal(1, "scan shift: cannot write %s", report_file);
    end
    $fdisplay(report, "chain  expected  measured  polarity  result");
    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c, report);
      shortest = expected[c] < shortest ? expected[c] : shortest;
      longest  = expected[c] > longest ? expected[c] : longest;
    end
    $fdisplay(report, "%0d chains, %0d to %0d flops, %0d failing", CHAINS, shortest, longest, failures);
    $fclose(report);

    if (failures != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains fail, see %s", failures, CHAINS, report_file);
    end
    $display("scan shift: %0d chains of %0d to %0d flops pass", CHAINS, shortest, longest);
    $finish;
  end

endmodule
