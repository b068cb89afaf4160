// SRAM clock check

`timescale 1ns/1ps

package bpu_sram_clock_pkg;

  localparam int SRAM_COUNT = 56;

  string paths[$];
  string kinds[$];
  int watched_cycles[$];
  int enabled_cycles[$];
  int edge_counts[$];
  int error_count = 0;

endpackage

module bpu_sram_clock_check #(
  parameter string KIND = "unknown"
) (
  input logic sram_clk,
  input logic chip_enable
);

  import bpu_sram_clock_pkg::*;

  // A core reset reaches the bank registers four cycles after rst_n falls, so judging starts later
  localparam int ARM_CYCLES = 8;
  localparam int ERROR_LIMIT = 4;

  int index;
  string path;
  int reset_cycles;
  bit armed;
  bit window_scan;
  logic window_enable;
  int window_edges;
  int window_low_edges;
  int errors;

  // Name the macro without the escapes of a netlist
  function automatic string macro_path(input string checker_path);
    string name;
    int last_dot;
    last_dot = -1;
    for (int position = 0; position < checker_path.len(); position++)
      if (checker_path[position] == ".")
        last_dot = position;
    name = "";
    for (int position = 0; position < last_dot; position++)
      if (checker_path[position] != "\\" && checker_path[position] != " ")
        name = {name, checker_path.substr(position, position)};
    return name;
  endfunction

  initial begin
    path = macro_path($sformatf("%m"));
    index = paths.size();
    paths.push_back(path);
    kinds.push_back(KIND);
    watched_cycles.push_back(0);
    enabled_cycles.push_back(0);
    edge_counts.push_back(0);
    reset_cycles = 0;
    armed = 1'b0;
    window_scan = 1'b0;
    window_enable = 1'b0;
    window_edges = 0;
    window_low_edges = 0;
    errors = 0;
  end

  // Count the macro's rising edges, and those that come while the core clock is low
  always @(posedge sram_clk) begin
    window_edges++;
    if (bpu_tb.clk !== 1'b1)
      window_low_edges++;
  end

  always @(posedge bpu_tb.clk)
    if (bpu_tb.scan_en !== 1'b0)
      window_scan = 1'b1;

  // Judge the cycle that ends here against the chip enable that its rising edge sampled
  task automatic judge();
    int cycle;
    int expected;
    cycle = int'($realtime / bpu_tb.period_ns) - 1;
    watched_cycles[index]++;
    edge_counts[index] += window_edges;
    if (window_enable === 1'b1)
      enabled_cycles[index]++;
    expected = window_enable === 1'b1 ? 1 : 0;
`ifndef BPU_SRAM_DUTY_ONLY
    if (window_edges != expected || window_low_edges != 0) begin
      errors++;
      error_count++;
      if (errors <= ERROR_LIMIT)
        $error("SRAM clock %s cycle %0d: %0d rising edges (%0d in the low phase) with ce_in %b, expected %0d",
               path, cycle, window_edges, window_low_edges, window_enable, expected);
    end
`endif
  endtask

  // Skip the falling edge that a random start can give the bench's clock at time zero
  always @(negedge bpu_tb.clk) begin
    if ($realtime > 0.0) begin
      if (armed && !window_scan && bpu_tb.scan_en === 1'b0)
        judge();

      // Open the next cycle
      if (bpu_tb.rst_n === 1'b0)
        reset_cycles++;
      if (reset_cycles >= ARM_CYCLES)
        armed = 1'b1;
      window_enable = chip_enable;
      window_scan = bpu_tb.scan_en !== 1'b0;
      window_edges = 0;
      window_low_edges = 0;
    end
  end

endmodule

module bpu_sram_clock_summary;

  import bpu_sram_clock_pkg::*;

  // Print one line per SRAM and the total, and fail when a macro was missed or never watched
  final begin
    int total_watched;
    int total_enabled;
    int total_edges;
    int idle_srams;
    total_watched = 0;
    total_enabled = 0;
    total_edges = 0;
    idle_srams = 0;
    for (int index = 0; index < paths.size(); index++) begin
      $display("SRAM_CLOCK %s kind %s cycles %0d enabled %0d edges %0d", paths[index], kinds[index],
               watched_cycles[index], enabled_cycles[index], edge_counts[index]);
      total_watched += watched_cycles[index];
      total_enabled += enabled_cycles[index];
      total_edges += edge_counts[index];
      if (watched_cycles[index] == 0)
        idle_srams++;
    end
    $display("SRAM_CLOCK_TOTAL srams %0d cycles %0d enabled %0d edges %0d errors %0d", paths.size(),
             total_watched, total_enabled, total_edges, error_count);
    if (paths.size() != SRAM_COUNT)
      $error("SRAM clock check watches %0d SRAMs, expected %0d", paths.size(), SRAM_COUNT);
    if (idle_srams != 0)
      $error("SRAM clock check judged no cycle of %0d SRAMs", idle_srams);
  end

endmodule

// Bind only with BPU_SRAM_CLOCK_CHECK defined, because the sign-off's main bench must not reach
// inside the design
`ifdef BPU_SRAM_CLOCK_CHECK
bind fakeram_256x64 bpu_sram_clock_check #(.KIND("256x64")) u_sram_clock_check (
  .sram_clk   (clk),
  .chip_enable(ce_in)
);

bind fakeram7_128x64 bpu_sram_clock_check #(.KIND("128x64")) u_sram_clock_check (
  .sram_clk   (clk),
  .chip_enable(ce_in)
);

bind fakeram_256x128 bpu_sram_clock_check #(.KIND("256x128")) u_sram_clock_check (
  .sram_clk   (clk),
  .chip_enable(ce_in)
);

bind bpu_tb bpu_sram_clock_summary u_sram_clock_summary ();
`endif
