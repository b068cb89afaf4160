// Bimodal table SRAM, 256 x 64

module bpu_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Clock the SRAM only in the cycles in which its chip enable is high, and on every edge while
  // scan shifts. The chip enable meets setup at the gate, so the gate needs no logic of its own.
  logic gated_clk;

  bpu_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (chip_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  fakeram_256x64 u_ram (
    .clk    (gated_clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
