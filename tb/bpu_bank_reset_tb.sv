// Jannu-BPU bank reset testbench

`timescale 1ns/1ps

module bpu_bank_reset_tb;

  localparam int WATCHDOG_CYCLES = 8000;
  localparam int ERROR_LIMIT = 8;
  localparam int RESULT_CYCLES = 4;
  localparam int INIT_CYCLES = 256;
  localparam int INIT_MARGIN = 16;
  localparam int POWER_ON_TIMEOUT = 600;
  localparam int UPDATE_CYCLES = 20;
  localparam int STREAM_BEFORE_RESET = 12;
  localparam int CHECK_LOOKUPS = 16;

  // The bank registers rst_n once, so a reset first low at the pin in cycle R acts in R + 1.
  // The result register still shows the lookup of R - 3 in R + 1 and is cleared from R + 2.
  localparam int RESET_ACTS = 1;
  localparam int FIRST_DISCARDED = RESET_ACTS + 1 - RESULT_CYCLES;

  // Entry placed before every reset
  localparam int ENTRY_TABLE = 1;
  localparam int ENTRY_ROW = 5;
  localparam int ENTRY_TAG = 11'h3A6;
  localparam int ENTRY_SLOT = 0;
  localparam int BIMODAL_INDEX = 10'h2D6;

  // Update fields, from bit 0 of up_data
  localparam int UP_SLOT = 0;
  localparam int UP_TAKEN = 3;
  localparam int UP_ALTERNATE = 4;
  localparam int UP_BIMODAL_INDEX = 5;
  localparam int UP_PROVIDER = 15;
  localparam int UP_PROVIDER_ROW = 18;
  localparam int UP_PROVIDER_TAG = 25;
  localparam int UP_ALLOCATION = 36;
  localparam int UP_ALLOCATION_ROW = 39;
  localparam int UP_ALLOCATION_TAG = 46;
  localparam int UP_COUNT = 57;

  // Clock
  real period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic        rst_n;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        lk_valid;
  logic [9:0]  lk_bim_index;
  logic [27:0] lk_row;
  logic [43:0] lk_tag;
  logic        rs_valid;
  logic [7:0]  rs_taken;
  logic [87:0] rs_meta;
  logic        up_valid;
  logic [59:0] up_data;
  logic        up_credit;
  logic        pf_valid;
  logic [4:0]  pf_group;
  logic [2:0]  pf_hcount;
  logic [4:0]  pf_new_slot;
  logic [7:0]  pf_new_gen;
  logic        pf_old_valid;
  logic [4:0]  pf_old_slot;
  logic [7:0]  pf_old_gen;
  logic        fill_done;
  logic        stall_req;
  logic        init_done;

  bpu_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lk_valid    (lk_valid),
    .lk_bim_index(lk_bim_index),
    .lk_row      (lk_row),
    .lk_tag      (lk_tag),
    .rs_valid    (rs_valid),
    .rs_taken    (rs_taken),
    .rs_meta     (rs_meta),
    .up_valid    (up_valid),
    .up_data     (up_data),
    .up_credit   (up_credit),
    .pf_valid    (pf_valid),
    .pf_group    (pf_group),
    .pf_hcount   (pf_hcount),
    .pf_new_slot (pf_new_slot),
    .pf_new_gen  (pf_new_gen),
    .pf_old_valid(pf_old_valid),
    .pf_old_slot (pf_old_slot),
    .pf_old_gen  (pf_old_gen),
    .fill_done   (fill_done),
    .stall_req   (stall_req),
    .init_done   (init_done)
  );

  // Run state
  string test_name;
  int cycle;
  int errors;
  bit run_finished;
  bit judging;
  int credit_count;

  // Lookups by the cycle in which lk_valid is high at the pin, with their expected results
  bit streaming;
  bit stream_entry;
  bit issued [int];
  logic [7:0]  expected_taken [int];
  logic [87:0] expected_meta [int];
  int result_count;
  int discarded_count;

  // Reset driven by the cycle loop: low at the pin from reset_start to reset_end
  int reset_start;
  int reset_end;
  bit reset_pending;
  bit initializing;

  // Reporting

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("run %s: %0d cycles, %0d results, %0d lookups discarded by resets", test_name, cycle,
             result_count, discarded_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // Fields

  function automatic logic [59:0] update_word(input int slot, input bit taken, input bit alternate,
                                              input int bimodal_index, input int provider,
                                              input int provider_row, input int provider_tag,
                                              input int allocation, input int allocation_row,
                                              input int allocation_tag, input int count);
    logic [59:0] word;
    word = '0;
    word[UP_SLOT +: 3] = 3'(slot);
    word[UP_TAKEN] = taken;
    word[UP_ALTERNATE] = alternate;
    word[UP_BIMODAL_INDEX +: 10] = 10'(bimodal_index);
    word[UP_PROVIDER +: 3] = 3'(provider);
    word[UP_PROVIDER_ROW +: 7] = 7'(provider_row);
    word[UP_PROVIDER_TAG +: 11] = 11'(provider_tag);
    word[UP_ALLOCATION +: 3] = 3'(allocation);
    word[UP_ALLOCATION_ROW +: 7] = 7'(allocation_row);
    word[UP_ALLOCATION_TAG +: 11] = 11'(allocation_tag);
    word[UP_COUNT +: 3] = 3'(count);
    return word;
  endfunction

  function automatic logic [10:0] slot_meta(input int provider, input int counter, input int useful,
                                            input int bimodal_counter, input bit alternate);
    return {alternate, 2'(bimodal_counter), 2'(useful), 3'(counter), 3'(provider)};
  endfunction

  // Expected result of the streamed lookup. Every slot reads bimodal counter 1 after the
  // initialization. The placed entry gives slot 0 a provider with counter 4 and steps its
  // bimodal counter to 2, which is also the alternate direction.
  task automatic expected_result(input bit with_entry, output logic [7:0] taken,
                                 output logic [87:0] meta);
    for (int s = 0; s < 8; s++)
      meta[11 * s +: 11] = slot_meta(0, 0, 0, 1, 1'b0);
    taken = '0;
    if (with_entry) begin
      meta[11 * ENTRY_SLOT +: 11] = slot_meta(ENTRY_TABLE, 4, 0, 2, 1'b1);
      taken[ENTRY_SLOT] = 1'b1;
    end
  endtask

  // A lookup is discarded when its result would leave after the cycle in which the reset acts
  function automatic bit discarded(input int lookup_cycle);
    return reset_start > 0 && lookup_cycle >= reset_start + FIRST_DISCARDED && lookup_cycle <= reset_end;
  endfunction

  // Check the result port in one cycle
  task automatic check_result();
    int lookup_cycle;
    bit due;
    lookup_cycle = cycle - RESULT_CYCLES;
    due = issued.exists(lookup_cycle) && !discarded(lookup_cycle);
    if (rs_valid !== due) begin
      if (rs_valid === 1'b1 && reset_start > 0 && cycle > reset_start)
        fail($sformatf("rs_valid high after the reset, %0d cycles after rst_n fell", cycle - reset_start));
      else if (rs_valid === 1'b1)
        fail("rs_valid high without a lookup");
      else if (due && reset_start > 0 && cycle > reset_start)
        fail($sformatf("rs_valid %b for the lookup of cycle %0d, %0d cycles after rst_n fell", rs_valid,
                       lookup_cycle, cycle - reset_start));
      else
        fail($sformatf("rs_valid %b for the lookup of cycle %0d", rs_valid, lookup_cycle));
    end else if (due) begin
      result_count++;
      if (rs_taken !== expected_taken[lookup_cycle] || rs_meta !== expected_meta[lookup_cycle])
        fail($sformatf("result of the lookup of cycle %0d: taken %h meta %h, expected %h and %h",
                       lookup_cycle, rs_taken, rs_meta, expected_taken[lookup_cycle],
                       expected_meta[lookup_cycle]));
    end else if (rs_taken !== '0 || rs_meta !== '0) begin
      fail($sformatf("rs_taken %h and rs_meta %h with rs_valid low", rs_taken, rs_meta));
    end
  endtask

  // Check init_done from the cycle after the reset acts until it rises again
  task automatic check_init();
    if (initializing) begin
      if (cycle < reset_start + RESET_ACTS + 1)
        return;
      if (init_done === 1'b1 && cycle > reset_end + INIT_CYCLES) begin
        initializing = 1'b0;
        $display("cycle %0d: init_done high again, %0d cycles after rst_n rose", cycle, cycle - reset_end - 1);
      end else if (init_done !== 1'b0) begin
        fail($sformatf("init_done %b %0d cycles after rst_n fell, %0d after it rose", init_done,
                       cycle - reset_start, cycle - reset_end - 1));
      end else if (cycle > reset_end + INIT_CYCLES + INIT_MARGIN) begin
        fail("init_done does not rise after the reset");
        finish_run();
      end
    end else if (init_done !== 1'b1) begin
      fail($sformatf("init_done %b outside a reset", init_done));
    end
  endtask

  // Cycle loop: observe the outputs, then drive the reset and the lookup of the next edge

  always @(negedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_run();
    end
    if (up_credit === 1'b1)
      credit_count++;
    if (judging) begin
      check_result();
      check_init();
    end

    // Drive the reset, and stop the lookups when it ends
    if (reset_pending && cycle > reset_end) begin
      rst_n = 1'b1;
      reset_pending = 1'b0;
      streaming = 1'b0;
    end else if (reset_pending && cycle >= reset_start) begin
      rst_n = 1'b0;
      initializing = 1'b1;
    end

    // Drive the lookup
    if (streaming) begin
      logic [7:0]  taken;
      logic [87:0] meta;
      expected_result(stream_entry, taken, meta);
      lk_valid = 1'b1;
      issued[cycle] = 1'b1;
      expected_taken[cycle] = taken;
      expected_meta[cycle] = meta;
      if (discarded(cycle))
        discarded_count++;
    end else begin
      lk_valid = 1'b0;
    end
  end

  // Steps. Each drives its inputs a little after a falling edge, once the cycle loop has
  // observed the outputs of that edge.

  task automatic tick(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      #(period_ns / 8.0);
    end
  endtask

  task automatic power_on();
    int start;
    rst_n = 1'b0;
    tick(4);
    rst_n = 1'b1;
    start = cycle;
    while (init_done !== 1'b1) begin
      if (cycle - start > POWER_ON_TIMEOUT) begin
        fail("init_done does not rise after the power-on reset");
        finish_run();
      end
      tick(1);
    end
    judging = 1'b1;
    $display("cycle %0d: tables initialized", cycle);
  endtask

  // Place the entry and step the bimodal counter with one update, while no lookup runs
  task automatic place_entry();
    int credits;
    credits = credit_count;
    up_valid = 1'b1;
    up_data = update_word(ENTRY_SLOT, 1'b1, 1'b0, BIMODAL_INDEX, 0, 127, 0, ENTRY_TABLE, ENTRY_ROW,
                          ENTRY_TAG, 0);
    tick(1);
    up_valid = 1'b0;
    tick(UPDATE_CYCLES);
    if (credit_count != credits + 1)
      fail($sformatf("%0d credits for one update", credit_count - credits));
    $display("cycle %0d: entry placed in table %0d row %0d", cycle, ENTRY_TABLE, ENTRY_ROW);
  endtask

  // Stream lookups of the entry for a number of cycles and let their results come back
  task automatic stream(input bit with_entry, input int cycles);
    int results;
    string contents;
    results = result_count;
    contents = with_entry ? "with" : "without";
    stream_entry = with_entry;
    streaming = 1'b1;
    tick(cycles);
    streaming = 1'b0;
    tick(RESULT_CYCLES + 2);
    $display("cycle %0d: %0d lookups %s the entry returned", cycle, result_count - results, contents);
    if (result_count - results != cycles)
      fail($sformatf("%0d results for %0d lookups", result_count - results, cycles));
  endtask

  // Reset the bank for some cycles among back-to-back lookups, and wait for the initialization
  task automatic reset_among_lookups(input int length);
    int discarded_before;
    discarded_before = discarded_count;
    stream_entry = 1'b1;
    streaming = 1'b1;
    tick(1);
    reset_start = cycle + STREAM_BEFORE_RESET;
    reset_end = reset_start + length - 1;
    reset_pending = 1'b1;
    $display("cycle %0d: lookups running, rst_n low for %0d cycles from cycle %0d", cycle, length,
             reset_start);
    while (reset_pending || initializing) begin
      if (run_finished)
        return;
      tick(1);
    end
    $display("cycle %0d: %0d lookups discarded by the reset", cycle, discarded_count - discarded_before);
    if (discarded_count - discarded_before != length - FIRST_DISCARDED)
      fail($sformatf("%0d lookups discarded, expected %0d", discarded_count - discarded_before,
                     length - FIRST_DISCARDED));
  endtask

  // Runs

  task automatic run_reset_mid_lookup();
    for (int length = 1; length <= 3; length++) begin
      place_entry();
      stream(1'b1, CHECK_LOOKUPS);
      reset_among_lookups(length);
      stream(1'b0, CHECK_LOOKUPS);
    end
    place_entry();
    stream(1'b1, CHECK_LOOKUPS);
  endtask

  // Run

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lk_valid = 1'b0;
    lk_bim_index = 10'(BIMODAL_INDEX);
    lk_row = {4{7'd127}};
    lk_row[7 * (ENTRY_TABLE - 1) +: 7] = 7'(ENTRY_ROW);
    lk_tag = '0;
    lk_tag[11 * (ENTRY_TABLE - 1) +: 11] = 11'(ENTRY_TAG);
    up_valid = 1'b0;
    up_data = '0;
    pf_valid = 1'b0;
    pf_group = '0;
    pf_hcount = '0;
    pf_new_slot = '0;
    pf_new_gen = '0;
    pf_old_valid = 1'b0;
    pf_old_slot = '0;
    pf_old_gen = '0;
    cycle = 0;
    errors = 0;
    run_finished = 1'b0;
    judging = 1'b0;
    credit_count = 0;
    streaming = 1'b0;
    stream_entry = 1'b0;
    result_count = 0;
    discarded_count = 0;
    reset_start = 0;
    reset_end = 0;
    reset_pending = 1'b0;
    initializing = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL");
      $error("no +test=NAME given");
      $finish;
    end
    $display("run %s: clock period %0.3f ns", test_name, period_ns);

    tick(2);
    power_on();
    case (test_name)
      "reset_mid_lookup": run_reset_mid_lookup();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
