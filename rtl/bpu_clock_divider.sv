// AXI clock divider and AXI reset

module bpu_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset_n,
  input  logic axi_reset_n,
  output logic axi_clk,
  output logic axi_phase,
  output logic axi_logic_reset_n
);

  // Pass every core edge only while both resets are asserted (power-on)
  logic both_reset;
  logic gate_enable;

  always_ff @(posedge clk) begin
    both_reset <= ~core_reset_n & ~axi_reset_n;
  end

  always_ff @(posedge clk) begin
    gate_enable <= both_reset | ~gate_enable;
  end

  // Drive the phase from its own register beside the pin, with the same next state as the gate
  always_ff @(posedge clk) begin
    axi_phase <= both_reset | ~gate_enable;
  end

  bpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // Count two skipped core edges, which close two AXI cycles at half rate
  logic [1:0] half_rate_seen;

  always_ff @(posedge clk) begin
    if (!axi_reset_n || both_reset) begin
      half_rate_seen <= '0;
    end else if (!gate_enable) begin
      half_rate_seen <= {half_rate_seen[0], 1'b1};
    end
  end

  // Release the AXI logic from an AXI register
  always_ff @(posedge axi_clk) begin
    axi_logic_reset_n <= half_rate_seen[1];
  end

endmodule
