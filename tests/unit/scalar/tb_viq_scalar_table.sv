// ==========================================================================
// tb_viq_scalar_table.sv : unit testbench of the scalar operand table
// ==========================================================================

module tb_viq_scalar_table
  import viq_pkg::*;
#(
  parameter int DEPTH = 24
);

  localparam int SLOT_W = $clog2(DEPTH);

  // ------------------------------------------------------------------------
  // Table under test
  // ------------------------------------------------------------------------

  logic                                      clk = 1'b0;
  logic                                      rst;
  logic [NUM_WB-1:0]                         wb_valid;
  logic [NUM_WB-1:0][STAG_W-1:0]             wb_tag;
  logic [NUM_WB-1:0][SCALAR_W-1:0]           wb_value;
  logic                                      replay_valid;
  logic [STAG_W-1:0]                         replay_tag;
  logic                                      kill_valid;
  logic [MASK_W-1:0]                         kill_mask;
  logic                                      resolve_valid;
  logic [MASK_W-1:0]                         resolve_mask;
  logic                                      flush;
  logic [1:0]                                alloc_valid;
  logic [1:0][SLOT_W-1:0]                    alloc_slot;
  logic [1:0]                                alloc_is_tag;
  logic [1:0][SCALAR_W-1:0]                  alloc_scalar;
  logic [1:0][MASK_W-1:0]                    alloc_mask;
  logic [1:0]                                alloc_held;
  logic [DEPTH-1:0]                          free_vec;
  logic [DEPTH-1:0]                          capture_vec;
  logic [DEPTH-1:0]                          replay_vec;
  logic [NUM_BANKS-1:0]                      grant_valid;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]          grant_slot;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]          read_slot;
  logic [NUM_BANKS-1:0][SCALAR_W-1:0]        read_value;

  viq_scalar_table #(.DEPTH(DEPTH)) dut (
    .clk           (clk),
    .rst           (rst),
    .wb_valid      (wb_valid),
    .wb_tag        (wb_tag),
    .wb_value      (wb_value),
    .replay_valid  (replay_valid),
    .replay_tag    (replay_tag),
    .kill_valid    (kill_valid),
    .kill_mask     (kill_mask),
    .resolve_valid (resolve_valid),
    .resolve_mask  (resolve_mask),
    .flush         (flush),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_is_tag  (alloc_is_tag),
    .alloc_scalar  (alloc_scalar),
    .alloc_mask    (alloc_mask),
    .alloc_held    (alloc_held),
    .free_vec      (free_vec),
    .capture_vec   (capture_vec),
    .replay_vec    (replay_vec),
    .grant_valid   (grant_valid),
    .grant_slot    (grant_slot),
    .read_slot     (read_slot),
    .read_value    (read_value)
  );

  always #5 clk = ~clk;

  // ------------------------------------------------------------------------
  // Stimulus tasks
  // ------------------------------------------------------------------------

  int errors = 0;

  // Inputs change one time unit after the edge and are checked one unit
  // later.
  task automatic idle();
    rst           = 1'b0;
    wb_valid      = '0;
    wb_tag        = '0;
    wb_value      = '0;
    replay_valid  = 1'b0;
    replay_tag    = '0;
    kill_valid    = 1'b0;
    kill_mask     = '0;
    resolve_valid = 1'b0;
    resolve_mask  = '0;
    flush         = 1'b0;
    alloc_valid   = '0;
    alloc_slot    = '0;
    alloc_is_tag  = '0;
    alloc_scalar  = '0;
    alloc_mask    = '0;
    grant_valid   = '0;
    grant_slot    = '0;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
    idle();
  endtask

  task automatic settle();
    #1;
  endtask

  task automatic check(input logic ok, input string what);
    if (ok !== 1'b1) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  task automatic writeback(input int port, input logic [STAG_W-1:0] tag, input logic [SCALAR_W-1:0] value);
    wb_valid[port] = 1'b1;
    wb_tag[port]   = tag;
    wb_value[port] = value;
  endtask

  task automatic alloc_tag(input int lane, input int slot, input logic [STAG_W-1:0] tag, input logic [MASK_W-1:0] mask);
    alloc_valid[lane]  = 1'b1;
    alloc_slot[lane]   = SLOT_W'(slot);
    alloc_is_tag[lane] = 1'b1;
    alloc_scalar[lane] = {56'h5a5a_5a5a_5a5a_5a, tag};
    alloc_mask[lane]   = mask;
  endtask

  task automatic alloc_value(input int lane, input int slot, input logic [SCALAR_W-1:0] value, input logic [MASK_W-1:0] mask);
    alloc_valid[lane]  = 1'b1;
    alloc_slot[lane]   = SLOT_W'(slot);
    alloc_is_tag[lane] = 1'b0;
    alloc_scalar[lane] = value;
    alloc_mask[lane]   = mask;
  endtask

  task automatic grant(input int bank, input int slot);
    grant_valid[bank] = 1'b1;
    grant_slot[bank]  = SLOT_W'(slot);
  endtask

  task automatic check_read(input int bank, input int slot, input logic [SCALAR_W-1:0] value, input string what);
    read_slot[bank] = SLOT_W'(slot);
    settle();
    check(read_value[bank] == value, $sformatf("%s: read port %0d slot %0d gives %h, expected %h", what, bank, slot, read_value[bank], value));
  endtask

  function automatic logic [DEPTH-1:0] bit_of(input int slot);
    bit_of = '0;
    bit_of[slot] = 1'b1;
  endfunction

  function automatic logic [SCALAR_W-1:0] value_of(input int seed);
    value_of = {32'(seed) * 32'h9e37_79b9, 32'(seed) ^ 32'hc0de_0000};
  endfunction

  // Frees every used slot by grants, four a cycle
  task automatic free_all();
    int slot;
    slot = 0;
    while (slot < DEPTH) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (slot < DEPTH) begin
          grant(b, slot);
          slot++;
        end
      end
      next_cycle();
    end
    check(free_vec == '1, "free_all: every slot free");
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  // Capture from each port, four reads and four grant frees in one cycle
  task automatic test_each_port();
    for (int p = 0; p < NUM_WB; p++) begin
      alloc_tag(p % 2, p, STAG_W'(8'h10 + p), '0);
      if (p % 2 == 1) begin
        next_cycle();
      end
    end
    check(free_vec[3:0] == 4'b0000, "each port: four slots used");

    for (int p = 0; p < NUM_WB; p++) begin
      writeback(p, STAG_W'(8'h10 + p), value_of(p));
    end
    settle();
    check(capture_vec == '0, "each port: no capture before the pin register");
    next_cycle();

    settle();
    check(capture_vec == DEPTH'(4'b1111), "each port: four slots capture");
    check(replay_vec == '0, "each port: no replay");
    next_cycle();

    settle();
    check(capture_vec == '0, "each port: capture lasts one cycle");
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_read(b, b, value_of(b), "each port");
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      grant(b, b);
    end
    settle();
    check(free_vec[3:0] == 4'b0000, "each port: slots used in the grant cycle");
    next_cycle();
    check(free_vec == '1, "each port: four slots freed at one edge");
  endtask

  // Lowest port wins among ports with one tag
  task automatic test_port_priority();
    for (int low = 0; low < NUM_WB; low++) begin
      alloc_tag(0, 6, 8'h33, '0);
      next_cycle();

      for (int p = low; p < NUM_WB; p++) begin
        writeback(p, 8'h33, value_of(100 + 10 * low + p));
      end
      next_cycle();

      settle();
      check(capture_vec == bit_of(6), $sformatf("priority %0d: slot captures", low));
      next_cycle();

      check_read(1, 6, value_of(100 + 11 * low), $sformatf("priority %0d", low));
      grant(1, 6);
      next_cycle();
    end
  endtask

  // Capture at allocation from the same-cycle and previous writebacks
  task automatic test_capture_at_alloc();
    writeback(3, 8'h46, value_of(46));
    next_cycle();
    writeback(1, 8'h45, value_of(45));
    next_cycle();
    writeback(2, 8'h44, value_of(44));
    next_cycle();

    alloc_tag(0, 2, 8'h44, '0);
    alloc_tag(1, 3, 8'h45, '0);
    settle();
    check((alloc_held & alloc_valid) == 2'b11, "at alloc: same-cycle and previous writebacks held");
    next_cycle();

    alloc_tag(0, 4, 8'h46, '0);
    alloc_value(1, 5, value_of(47), '0);
    writeback(0, 8'h44, value_of(144));
    settle();
    check((alloc_held & alloc_valid) == 2'b10, "at alloc: older writeback missed, value held");
    check(free_vec[5:2] == 4'b1100, "at alloc: two slots per cycle");
    next_cycle();

    settle();
    check(capture_vec == '0, "at alloc: held slot ignores a later writeback");
    check_read(0, 2, value_of(44), "at alloc same cycle");
    check_read(1, 3, value_of(45), "at alloc previous cycle");
    check_read(2, 5, value_of(47), "at alloc value");

    // One writeback captured by a waiting slot and at allocation
    writeback(1, 8'h46, value_of(146));
    next_cycle();

    alloc_tag(1, 7, 8'h46, '0);
    settle();
    check(capture_vec == bit_of(4), "at alloc: waiting slot captures");
    check((alloc_held & alloc_valid) == 2'b10, "at alloc: new slot held from the same writeback");
    next_cycle();
    check_read(3, 4, value_of(146), "at alloc late writeback");
    check_read(0, 7, value_of(146), "at alloc same writeback");
    free_all();
  endtask

  // Replay registered with its writeback
  task automatic test_replay_same_cycle();
    alloc_tag(0, 1, 8'h55, '0);
    next_cycle();

    writeback(0, 8'h55, value_of(55));
    writeback(2, 8'h56, value_of(56));
    next_cycle();

    replay_valid = 1'b1;
    replay_tag   = 8'h55;
    alloc_tag(0, 2, 8'h55, '0);
    alloc_tag(1, 3, 8'h56, '0);
    settle();
    check(capture_vec == '0, "replay same cycle: no capture");
    check(replay_vec == '0, "replay same cycle: waiting slot not replayed");
    check((alloc_held & alloc_valid) == 2'b10, "replay same cycle: only the other tag held at alloc");
    next_cycle();

    alloc_tag(1, 4, 8'h55, '0);
    alloc_tag(0, 5, 8'h56, '0);
    settle();
    check((alloc_held & alloc_valid) == 2'b01, "replay same cycle: replayed previous writeback not held");
    next_cycle();

    writeback(3, 8'h55, value_of(155));
    next_cycle();

    settle();
    check(capture_vec == (bit_of(1) | bit_of(2) | bit_of(4)), "replay same cycle: writeback after replay captured by three slots");
    next_cycle();
    check_read(0, 1, value_of(155), "replay same cycle, slot 1");
    check_read(1, 2, value_of(155), "replay same cycle, slot 2");
    check_read(2, 4, value_of(155), "replay same cycle, slot 4");
    check_read(3, 3, value_of(56), "replay same cycle, slot 3");
    free_all();
  endtask

  // Replay registered a cycle after its writeback
  task automatic test_replay_next_cycle();
    alloc_tag(0, 1, 8'h66, '0);
    alloc_value(1, 2, 64'h0123_4567_89ab_cd66, '0);
    next_cycle();
    alloc_tag(0, 3, 8'h67, '0);
    next_cycle();

    writeback(0, 8'h66, value_of(66));
    writeback(1, 8'h67, value_of(67));
    next_cycle();

    alloc_tag(0, 4, 8'h66, '0);
    settle();
    check(capture_vec == (bit_of(1) | bit_of(3)), "replay next cycle: slots capture");
    check((alloc_held & alloc_valid) == 2'b01, "replay next cycle: new slot held at alloc");
    next_cycle();

    replay_valid = 1'b1;
    replay_tag   = 8'h66;
    alloc_tag(1, 5, 8'h66, '0);
    settle();
    check(replay_vec == (bit_of(1) | bit_of(4)), "replay next cycle: held slots of the tag masked");
    check((alloc_held & alloc_valid) == 2'b00, "replay next cycle: previous writeback voided at alloc");
    next_cycle();

    settle();
    check(replay_vec == '0, "replay next cycle: replay lasts one cycle");
    check(free_vec[5:1] == 5'b00000, "replay next cycle: slots stay used");
    writeback(2, 8'h66, value_of(166));
    next_cycle();

    settle();
    check(capture_vec == (bit_of(1) | bit_of(4) | bit_of(5)), "replay next cycle: slots back in wait capture again");
    next_cycle();
    check_read(0, 1, value_of(166), "replay next cycle, slot 1");
    check_read(1, 2, 64'h0123_4567_89ab_cd66, "replay next cycle, value slot");
    check_read(2, 3, value_of(67), "replay next cycle, other tag");
    check_read(3, 4, value_of(166), "replay next cycle, slot 4");
    free_all();
  endtask

  // Kill, resolve and flush
  task automatic test_cancel();
    alloc_value(0, 0, value_of(0), 6'b000001);
    alloc_value(1, 1, value_of(1), 6'b000010);
    next_cycle();
    alloc_value(0, 2, value_of(2), 6'b000011);
    alloc_tag(1, 3, 8'h77, 6'b000000);
    next_cycle();
    alloc_value(0, 4, value_of(4), 6'b000100);
    alloc_value(1, 5, value_of(5), 6'b001000);
    next_cycle();

    // Kill of bit 0 with a resolve of bit 1, and kill and resolve of bit 2
    kill_valid    = 1'b1;
    kill_mask     = 6'b000101;
    resolve_valid = 1'b1;
    resolve_mask  = 6'b000110;
    next_cycle();
    check(free_vec[5:0] == 6'b010101, "kill: slots 0, 2 and 4 freed");

    resolve_valid = 1'b1;
    resolve_mask  = 6'b001000;
    next_cycle();

    kill_valid = 1'b1;
    kill_mask  = 6'b001010;
    next_cycle();
    check(free_vec[5:0] == 6'b010101, "resolve: resolved bits no longer killed");

    // Reuse of a freed slot whose stale mask matches the kill
    kill_valid = 1'b1;
    kill_mask  = 6'b000001;
    alloc_value(0, 0, value_of(10), 6'b000000);
    next_cycle();
    check(free_vec[5:0] == 6'b010100, "kill: allocation of a free slot wins over its stale mask");

    // Flush keeps the writeback registers
    writeback(0, 8'h78, value_of(78));
    next_cycle();
    flush = 1'b1;
    writeback(1, 8'h79, value_of(79));
    next_cycle();
    check(free_vec == '1, "flush: every slot freed");

    alloc_tag(0, 6, 8'h78, '0);
    alloc_tag(1, 7, 8'h79, '0);
    settle();
    check((alloc_held & alloc_valid) == 2'b11, "flush: writebacks across the flush edge held at alloc");
    next_cycle();
    check_read(0, 6, value_of(78), "flush, previous writeback");
    check_read(1, 7, value_of(79), "flush, same-cycle writeback");
    free_all();
  endtask

  // Slot freed at grant and written again at the next edge while read
  task automatic test_grant_reuse();
    alloc_value(0, 9, value_of(90), '0);
    next_cycle();

    grant(2, 9);
    settle();
    check(free_vec[9] == 1'b0, "reuse: slot used in the grant cycle");
    next_cycle();

    check(free_vec[9] == 1'b1, "reuse: slot free after the grant");
    alloc_value(1, 9, value_of(91), '0);
    check_read(2, 9, value_of(90), "reuse: old value read in the allocation cycle");
    next_cycle();

    check(free_vec[9] == 1'b0, "reuse: slot used again");
    check_read(2, 9, value_of(91), "reuse: new value");
    free_all();
  endtask

  // Reset in mid-traffic clears slots and writeback registers
  task automatic test_reset();
    alloc_tag(0, 0, 8'h88, '0);
    writeback(0, 8'h89, value_of(89));
    next_cycle();

    rst = 1'b1;
    writeback(1, 8'h88, value_of(88));
    next_cycle();

    settle();
    check(free_vec == '1, "reset: every slot free");
    alloc_tag(0, 1, 8'h88, '0);
    alloc_tag(1, 2, 8'h89, '0);
    settle();
    check((alloc_held & alloc_valid) == 2'b00, "reset: writebacks before reset dropped");
    check(capture_vec == '0, "reset: no capture");
    next_cycle();
    free_all();
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    idle();
    read_slot = '0;
    rst       = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    idle();
    check(free_vec == '1, "reset: every slot free");

    test_each_port();
    test_port_priority();
    test_capture_at_alloc();
    test_replay_same_cycle();
    test_replay_next_cycle();
    test_cancel();
    test_grant_reuse();
    test_reset();

    if (errors == 0) begin
      $display("PASS tb_viq_scalar_table DEPTH=%0d", DEPTH);
    end else begin
      $display("FAIL tb_viq_scalar_table DEPTH=%0d errors=%0d", DEPTH, errors);
    end
    $finish;
  end

endmodule
