// Unmerged row check

module bpu_bank_row_block (
  input  logic [6:0]      row,
  input  logic [6:0][6:0] fill_rows,
  input  logic [6:0]      merged,
  output logic            blocked
);

  always_comb begin
    blocked = 1'b0;
    for (int r = 0; r < 7; r++) begin
      if (row == fill_rows[r] && !merged[r]) begin
        blocked = 1'b1;
      end
    end
  end

endmodule
