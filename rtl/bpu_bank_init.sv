// Table initialization

module bpu_bank_init (
  input  logic       clk,
  input  logic       reset_n,
  output logic       init_active,
  output logic [7:0] init_row,
  output logic       init_done
);

  assign init_active = !init_done;

  // Step through every row once after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_row <= 8'd0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      init_done <= init_row == 8'd255;
    end
  end

endmodule
