// Droop and thermal sensor, black box

// The pin name config is a reserved word, so it is written as an escaped identifier.
module droop_sensor (
  input  logic       clk,
  input  logic [3:0] \config ,
  output logic       alarm
);
endmodule
