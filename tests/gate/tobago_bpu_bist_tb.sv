// =============================================================================
// tobago_bpu_bist_tb.sv
// BIST with planted macro faults on the top netlist
// =============================================================================

`timescale 1ns/1ps

module tobago_bpu_bist_tb;

  import tobago_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real PERIOD       = 1.176;
  localparam int  RESET_CYCLES = 2;
  localparam int  READY_LIMIT  = 300;
  localparam int  BIST_LIMIT   = 3500;
  localparam int  STATUS_LIMIT = 8;
  localparam int  WATCHDOG     = 6000;
  localparam int  STUCK_BIT    = 21;
  localparam bit  STUCK_VALUE  = 1'b1;
  localparam int  FLAG_BITS    = BANKS * MACROS;
  localparam int  DONE_BIT     = 28;
  localparam int  PASSED_BIT   = 29;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic                    rst_n;
  logic                    req_valid  = 1'b0;
  logic                    upd_valid  = 1'b0;
  logic [UPDATE_BITS-1:0]  upd_data   = '0;

  wire                     req_ready;
  wire                     pred_valid;
  wire  [SLOTS-1:0]        pred_taken_0;
  wire  [SLOTS-1:0]        pred_taken_1;
  wire  [SLOTS-1:0]        pred_hit_0;
  wire  [SLOTS-1:0]        pred_hit_1;
  wire  [META_BITS-1:0]    pred_meta_0;
  wire  [META_BITS-1:0]    pred_meta_1;
  wire                     upd_ready;
  wire                     status_valid;
  wire  [STATUS_BITS-1:0]  status_data;

  tobago_bpu u_bpu (
    .clk          (clk),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr_0   ('0),
    .req_addr_1   ('0),
    .pred_valid   (pred_valid),
    .pred_taken_0 (pred_taken_0),
    .pred_taken_1 (pred_taken_1),
    .pred_hit_0   (pred_hit_0),
    .pred_hit_1   (pred_hit_1),
    .pred_meta_0  (pred_meta_0),
    .pred_meta_1  (pred_meta_1),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_data     (upd_data),
    .status_valid (status_valid),
    .status_data  (status_data)
  );

  // ---------------------------------------------------------------------------
  // Port monitor
  // ---------------------------------------------------------------------------
  int                      edges       = 0;
  int                      accept_edge = 0;
  int                      updates     = 0;
  int                      statuses    = 0;
  logic [STATUS_BITS-1:0]  status_seen = '0;

  always @(posedge clk) begin
    edges++;
    if (upd_valid === 1'b1 && upd_ready === 1'b1) begin
      updates++;
      accept_edge = edges;
    end
  end

  always @(negedge clk) begin
    if (status_valid === 1'b1) begin
      statuses++;
      status_seen = status_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Fault list
  // ---------------------------------------------------------------------------
  string                  fault_names [$];
  logic [FLAG_BITS-1:0]   expected    = '0;

  // Each line gives a bank, a macro (0 for the base table) and the status bit
  // that must report it. Lines starting with # are comments.
  task automatic read_faults();
    string file_name;
    string line;
    string first;
    int    file;
    int    bank;
    int    macro;
    int    flag;

    if (!$value$plusargs("faults=%s", file_name)) begin
      $fatal(1, "bist gate: no fault list given (+faults=FILE)");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "bist gate: cannot read %s", file_name);
    end

    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", first) != 1 || first.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", bank, macro, flag) != 3) begin
        $fatal(1, "bist gate: %s has a line that is not bank, macro and status bit: %s", file_name, line);
      end
      if (bank >= BANKS || macro >= MACROS || flag >= FLAG_BITS) begin
        $fatal(1, "bist gate: %s names bank %0d macro %0d status bit %0d, beyond the design", file_name, bank, macro, flag);
      end
      fault_names.push_back($sformatf("u_bank_%0d.g_macro[%0d].u_collar.%s.u_sram.u_macro",
                                      bank, macro, macro == 0 ? "g_base" : "g_tagged"));
      expected[flag] = 1'b1;
    end
    $fclose(file);

    if (fault_names.size() == 0) begin
      $fatal(1, "bist gate: %s lists no fault", file_name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic idle(int cycles);
    upd_valid = 1'b0;
    upd_data  = '0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_update(logic [UPDATE_BITS-1:0] packet);
    int previous = updates;

    upd_valid = 1'b1;
    upd_data  = packet;
    while (updates == previous) begin
      @(negedge clk);
    end
    upd_valid = 1'b0;
    upd_data  = '0;
  endtask

  task automatic wait_ready(int limit, string phase);
    int start = edges;

    while (!(req_ready === 1'b1 && upd_ready === 1'b1)) begin
      if (edges - start > limit) begin
        $fatal(1, "bist gate: req_ready and upd_ready are not both 1 within %0d cycles %s", limit, phase);
      end
      @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    #(WATCHDOG * PERIOD);
    $fatal(1, "bist gate: the run did not end within %0d cycles", WATCHDOG);
  end

  initial begin
    logic [UPDATE_BITS-1:0] packet;
    int                     bist_cycles;

    read_faults();

    rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    wait_ready(READY_LIMIT, "after the reset");
    idle(8);

    // BIST with every listed macro stuck
    tobago_macro_fault_pkg::instance_names = fault_names;
    tobago_macro_fault_pkg::bit_index      = STUCK_BIT;
    tobago_macro_fault_pkg::stuck_value    = STUCK_VALUE;
    tobago_macro_fault_pkg::armed          = 1'b1;

    packet = '0;
    packet[UPDATE_TYPE_LSB +: 2]  = TYPE_CONFIGURATION;
    packet[CONFIG_START_BIST]     = 1'b1;
    send_update(packet);

    // Both ready outputs fall from the edge after the start
    @(negedge clk);
    if (req_ready !== 1'b0 || upd_ready !== 1'b0) begin
      $fatal(1, "bist gate: BIST did not start, req_ready %b upd_ready %b one cycle after it was accepted",
             req_ready, upd_ready);
    end
    wait_ready(BIST_LIMIT, "of the BIST start");
    bist_cycles = edges - accept_edge;
    tobago_macro_fault_pkg::armed = 1'b0;
    if (bist_cycles > BIST_LIMIT) begin
      $fatal(1, "bist gate: BIST took %0d cycles, over %0d", bist_cycles, BIST_LIMIT);
    end

    // Status page 0
    packet = '0;
    packet[UPDATE_TYPE_LSB +: 2]  = TYPE_STATUS;
    packet[STATUS_PAGE_LSB +: 2]  = 2'd0;
    send_update(packet);
    idle(STATUS_LIMIT);

    if (statuses != 1) begin
      $fatal(1, "bist gate: %0d status responses for 1 request", statuses);
    end
    if ($isunknown(status_seen)) begin
      $fatal(1, "bist gate: status page 0 is unknown: %b", status_seen);
    end
    if (status_seen[FLAG_BITS-1:0] !== expected) begin
      $fatal(1, "bist gate: status page 0 fail flags %h, expected %h", status_seen[FLAG_BITS-1:0], expected);
    end
    if (status_seen[DONE_BIT] !== 1'b1 || status_seen[PASSED_BIT] !== (expected == '0) ||
        status_seen[STATUS_BITS-1:PASSED_BIT+1] !== '0) begin
      $fatal(1, "bist gate: status page 0 is %h, with done %b and passed %b", status_seen,
             status_seen[DONE_BIT], status_seen[PASSED_BIT]);
    end

    $display("bist gate: %0d planted macro faults reported exactly, status page 0 %h, BIST done after %0d cycles",
             fault_names.size(), status_seen, bist_cycles);
    $finish;
  end

endmodule
