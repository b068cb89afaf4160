// Droop sensor simulation model

// The 280 ps alarm delay and the threshold compare are estimates from the specification's sensor figures.
package droop_sensor_model;
  int unsigned droop_level = 0;
endpackage

module droop_sensor (
  input  wire       clk,
  input  wire [3:0] \config ,
  output reg        alarm
);

  // Sample the threshold and report a droop above it
  always @(posedge clk) begin
    alarm <= #280ps droop_sensor_model::droop_level > 32'(\config );
  end

endmodule
