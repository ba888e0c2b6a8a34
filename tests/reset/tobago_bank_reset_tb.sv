// =============================================================================
// tobago_bank_reset_tb.sv
// Four-state reset bench of the bank netlist
// =============================================================================

`timescale 1ns/1ps

module tobago_bank_reset_tb;

  import tobago_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real PERIOD        = 1.176;
  localparam int  RESET_CYCLES  = 2;
  localparam int  RESET_LATENCY = 1;
  localparam int  IDLE_CYCLES   = 32;
  localparam int  LOOKUPS       = 16;
  localparam int  COMMANDS      = 3;
  localparam int  DRAIN_CYCLES  = 96;
  localparam int  WATCHDOG      = 5000;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic                                 sync_rst_n;
  logic                                 lookup_valid;
  logic [TABLES*ROW_BITS-1:0]           lookup_row;
  logic [TABLES*TAG_BITS-1:0]           lookup_tag;
  logic [ROW_BITS-1:0]                  lookup_base_row;
  logic [1:0]                           lookup_base_block;
  logic                                 update_valid;
  command_t                             update_command;
  logic                                 bist_active;
  logic                                 bist_write;
  logic                                 bist_read;
  logic [ROW_BITS-1:0]                  bist_address;
  logic                                 bist_data;
  logic                                 bist_clear;

  wire                                  response_valid;
  wire  [TABLES*SLOTS-1:0]              response_hit;
  wire  [TABLES*SLOTS*COUNTER_BITS-1:0] response_counter;
  wire  [SLOTS*BASE_COUNTER_BITS-1:0]   response_base;
  wire                                  credit_return;
  wire                                  credit_claim;
  wire  [MACROS-1:0]                    bist_fail;

  tobago_bank u_bank (
    .clk               (clk),
    .sync_rst_n        (sync_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (),
    .lookup_valid      (lookup_valid),
    .lookup_row        (lookup_row),
    .lookup_tag        (lookup_tag),
    .lookup_base_row   (lookup_base_row),
    .lookup_base_block (lookup_base_block),
    .response_valid    (response_valid),
    .response_hit      (response_hit),
    .response_counter  (response_counter),
    .response_base     (response_base),
    .update_valid      (update_valid),
    .update_command    (update_command),
    .credit_return     (credit_return),
    .credit_claim      (credit_claim),
    .bist_active       (bist_active),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  wire [MACROS+2:0] control = {response_valid, credit_return, credit_claim, bist_fail};

  int  edges       = 0;
  int  x_cycles    = 0;
  int  responses   = 0;
  int  credits     = 0;

  always @(posedge clk) begin
    edges++;
  end

  // The reset has acted once the flops have loaded it, so every control output
  // must be known from the falling edge after that on.
  always @(negedge clk) begin
    if (edges > RESET_LATENCY) begin
      if ($isunknown(control)) begin
        x_cycles++;
        if (x_cycles <= 10) begin
          $error("reset x: cycle %0d: control outputs are unknown: response_valid %b credit_return %b credit_claim %b bist_fail %b",
                 edges, response_valid, credit_return, credit_claim, bist_fail);
        end
      end
      responses += (response_valid === 1'b1);
      credits   += (credit_return === 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // The spine's registers are unknown until its own reset acts, so every input
  // but the reset is unknown while sync_rst_n is low.
  task automatic drive_unknown();
    lookup_valid      = 1'bx;
    lookup_row        = 'x;
    lookup_tag        = 'x;
    lookup_base_row   = 'x;
    lookup_base_block = 'x;
    update_valid      = 1'bx;
    update_command    = 'x;
    bist_active       = 1'bx;
    bist_write        = 1'bx;
    bist_read         = 1'bx;
    bist_address      = 'x;
    bist_data         = 1'bx;
    bist_clear        = 1'bx;
  endtask

  task automatic drive_idle();
    lookup_valid      = 1'b0;
    lookup_row        = '0;
    lookup_tag        = '0;
    lookup_base_row   = '0;
    lookup_base_block = '0;
    update_valid      = 1'b0;
    update_command    = '0;
    bist_active       = 1'b0;
    bist_write        = 1'b0;
    bist_read         = 1'b0;
    bist_address      = '0;
    bist_data         = 1'b0;
    bist_clear        = 1'b0;
  endtask

  task automatic idle(int cycles);
    drive_idle();
    repeat (cycles) @(negedge clk);
  endtask

  // Zeroing sweep as the spine's sequencer sends it after reset
  task automatic sweep();
    for (int row = 0; row < ROWS; row++) begin
      bist_active  = 1'b1;
      bist_write   = 1'b1;
      bist_address = ROW_BITS'(row);
      bist_data    = 1'b0;
      @(negedge clk);
    end
  endtask

  task automatic lookups(int count);
    for (int n = 0; n < count; n++) begin
      lookup_valid      = 1'b1;
      lookup_row        = (TABLES * ROW_BITS)'({$urandom, $urandom});
      lookup_tag        = (TABLES * TAG_BITS)'({$urandom, $urandom, $urandom});
      lookup_base_row   = ROW_BITS'($urandom);
      lookup_base_block = 2'($urandom);
      @(negedge clk);
    end
    lookup_valid = 1'b0;
  endtask

  // Commands stay within the queue depth, so no credit is needed
  task automatic commands(int count);
    command_t command;

    for (int n = 0; n < count; n++) begin
      command = '0;
      for (int t = 0; t < TABLES; t++) begin
        command.rows[t] = ROW_BITS'($urandom);
      end
      command.base_row   = ROW_BITS'($urandom);
      command.base_block = 2'($urandom);
      for (int s = 0; s < SLOTS; s++) begin
        command.slots[s].valid       = 1'($urandom);
        command.slots[s].table_index = 3'($urandom_range(TABLES));
        command.slots[s].direction   = 1'($urandom);
        command.slots[s].alternate   = 1'($urandom);
      end
      command.alloc_table     = 3'($urandom_range(TABLES));
      command.alloc_slot      = 2'($urandom);
      command.alloc_tag       = TAG_BITS'($urandom);
      command.alloc_direction = 1'($urandom);

      update_valid   = 1'b1;
      update_command = command;
      @(negedge clk);
      update_valid   = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    #(WATCHDOG * PERIOD);
    $fatal(1, "reset x: the run did not end within %0d cycles", WATCHDOG);
  end

  initial begin
    sync_rst_n = 1'b0;
    drive_unknown();
    repeat (RESET_CYCLES) @(negedge clk);
    sync_rst_n = 1'b1;
    idle(1);

    sweep();
    idle(IDLE_CYCLES);
    lookups(LOOKUPS);
    idle(8);
    commands(COMMANDS);
    idle(DRAIN_CYCLES);

    if (x_cycles != 0) begin
      $fatal(1, "reset x: bank control outputs were unknown in %0d cycles after the reset acted", x_cycles);
    end
    if (responses != LOOKUPS || credits != COMMANDS) begin
      $fatal(1, "reset x: bank gave %0d responses for %0d lookups and %0d credits for %0d commands",
             responses, LOOKUPS, credits, COMMANDS);
    end
    $display("reset x: bank control outputs known for %0d cycles from edge %0d, %0d responses, %0d credits",
             edges - RESET_LATENCY, RESET_LATENCY + 1, responses, credits);
    $finish;
  end

endmodule
