// Starvation wait counter

module bpu_bank_wait_counter (
  input  logic clk,
  input  logic reset_n,
  input  logic request,
  input  logic grant,
  output logic starved,
  output logic stall
);

  logic [3:0] wait_count;

  // Request a free cycle on the sixteenth cycle without a grant
  assign stall = request && !grant && wait_count == 4'd15;

  // Count again after a request, so a claim that loses its free cycle asks for another
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= 4'd0;
      starved <= 1'b0;
    end else if (!request || grant) begin
      wait_count <= 4'd0;
      starved <= 1'b0;
    end else begin
      wait_count <= wait_count + 4'd1;
      starved <= starved || stall;
    end
  end

endmodule
