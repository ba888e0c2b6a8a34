// =============================================================================
// tobago_bpu_reset_tb.sv
// Four-state reset bench of the top netlist
// =============================================================================

`timescale 1ns/1ps

module tobago_bpu_reset_tb;

  import tobago_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real PERIOD        = 1.176;
  localparam int  RESET_CYCLES  = 2;
  localparam int  RESET_LATENCY = 3;
  localparam int  READY_LIMIT   = 300;
  localparam int  IDLE_CYCLES   = 32;
  localparam int  REQUESTS      = 24;
  localparam int  DRAIN_CYCLES  = 96;
  localparam int  WATCHDOG      = 5000;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic                    rst_n;
  logic                    req_valid;
  logic [ADDR_BITS-1:0]    req_addr_0;
  logic [ADDR_BITS-1:0]    req_addr_1;
  logic                    upd_valid;
  logic [UPDATE_BITS-1:0]  upd_data;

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
    .req_addr_0   (req_addr_0),
    .req_addr_1   (req_addr_1),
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
  // Control outputs
  // ---------------------------------------------------------------------------
  wire [3:0] control = {req_ready, upd_ready, pred_valid, status_valid};

  int               edges        = 0;
  int               release_edge = 0;
  int               ready_count  = 0;
  int               x_cycles     = 0;
  int               accepted     = 0;
  int               updates      = 0;
  int               predictions  = 0;
  int               statuses     = 0;
  logic [ADDR_BITS-1:0] returned_address [$];
  logic [META_BITS-1:0] returned_meta    [$];
  logic [ADDR_BITS-1:0] sent_address     [$];

  always @(posedge clk) begin
    edges++;
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      accepted++;
      sent_address.push_back(req_addr_0);
    end
    if (upd_valid === 1'b1 && upd_ready === 1'b1) begin
      updates++;
    end
  end

  // The reset has acted once every flop has loaded it, so every control
  // output must be known from the falling edge after that on.
  always @(negedge clk) begin
    if (edges > RESET_LATENCY) begin
      if ($isunknown(control)) begin
        x_cycles++;
        if (x_cycles <= 10) begin
          $error("reset x: cycle %0d: control outputs are unknown: req_ready %b upd_ready %b pred_valid %b status_valid %b",
                 edges, req_ready, upd_ready, pred_valid, status_valid);
        end
      end
      if (pred_valid === 1'b1) begin
        predictions++;
        if (sent_address.size() != 0) begin
          returned_address.push_back(sent_address.pop_front());
          returned_meta.push_back(pred_meta_0);
        end
      end
      statuses += (status_valid === 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic idle(int cycles);
    req_valid = 1'b0;
    upd_valid = 1'b0;
    upd_data  = '0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic requests(int count);
    int sent = accepted;

    while (accepted - sent < count) begin
      req_valid  = 1'b1;
      req_addr_0 = {$urandom, $urandom} & ~ADDR_BITS'(15);
      req_addr_1 = {$urandom, $urandom} & ~ADDR_BITS'(15);
      @(negedge clk);
    end
    req_valid = 1'b0;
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

  // Branch updates carry the metadata of returned predictions, and one of them
  // also repairs the history.
  task automatic updates_and_status();
    logic [UPDATE_BITS-1:0] packet;

    for (int n = 0; n < 2; n++) begin
      packet = '0;
      packet[UPDATE_TYPE_LSB +: 2]        = n == 0 ? TYPE_UPDATE : TYPE_MISPREDICT;
      packet[UPDATE_ADDRESS_LSB +: ADDR_BITS] = returned_address[n];
      packet[UPDATE_META_LSB +: META_BITS]    = returned_meta[n];
      packet[UPDATE_RESOLVED_LSB +: SLOTS]    = 4'b1111;
      packet[UPDATE_DIRECTION_LSB +: SLOTS]   = 4'($urandom);
      packet[UPDATE_MISPREDICT_LSB +: 2]      = 2'($urandom);
      send_update(packet);
    end

    packet = '0;
    packet[UPDATE_TYPE_LSB +: 2]            = TYPE_CONFIGURATION;
    packet[CONFIG_WRITE_ENABLES]            = 1'b1;
    packet[CONFIG_ENABLES_LSB +: TABLES]    = '1;
    send_update(packet);

    packet = '0;
    packet[UPDATE_TYPE_LSB +: 2]            = TYPE_STATUS;
    packet[STATUS_PAGE_LSB +: 2]            = 2'd1;
    send_update(packet);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    #(WATCHDOG * PERIOD);
    $fatal(1, "reset x: the run did not end within %0d cycles", WATCHDOG);
  end

  initial begin
    rst_n      = 1'b0;
    req_addr_0 = '0;
    req_addr_1 = '0;
    idle(RESET_CYCLES);
    rst_n        = 1'b1;
    release_edge = edges;

    // Ready edge, counted from the first edge that sees rst_n high
    while (!(req_ready === 1'b1 && upd_ready === 1'b1)) begin
      if (edges - release_edge > READY_LIMIT) begin
        $fatal(1, "reset x: req_ready and upd_ready are not both 1 by edge %0d after the reset", READY_LIMIT);
      end
      @(negedge clk);
    end
    ready_count = edges - release_edge;

    idle(IDLE_CYCLES);
    requests(REQUESTS);
    idle(16);
    updates_and_status();
    requests(4);
    idle(DRAIN_CYCLES);

    if (x_cycles != 0) begin
      $fatal(1, "reset x: top control outputs were unknown in %0d cycles after the reset acted", x_cycles);
    end
    if (predictions != accepted || statuses != 1) begin
      $fatal(1, "reset x: top gave %0d predictions for %0d requests and %0d status responses for 1 request",
             predictions, accepted, statuses);
    end
    $display("reset x: top control outputs known for %0d cycles from edge %0d, ready at edge %0d, %0d predictions, %0d updates",
             edges - RESET_LATENCY, RESET_LATENCY + 1, ready_count, predictions, updates);
    $finish;
  end

endmodule
