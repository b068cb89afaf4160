// DFFHQNx2 written from the kit's Liberty function

`timescale 1ns/10ps
module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;

  reg IQN;

  // Update the state at the end of the time step. The kit's model updates it at once in the
  // simulator, so a flop that reads another flop on the same edge can take its new value.
  always @(posedge CLK)
    IQN <= !D;

  assign QN = IQN;
endmodule
