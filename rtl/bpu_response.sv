// Prediction merge

module bpu_response (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            request_valid,
  input  logic [87:0]     request_meta,
  input  logic [7:0]      result_valid,
  input  logic [7:0][7:0] result_taken,
  input  logic [7:0][87:0] result_meta,
  output logic            pred_valid,
  output logic [7:0]      pred_taken,
  output logic [175:0]    pred_meta
);

  // Cycles 3 to 6 of the request-side fields, matching the bank's latency
  localparam int STAGES = 4;

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][87:0] stage_meta;
  logic [STAGES-1:0]       stage_load;

  assign stage_load = {stage_valid[STAGES-2:0], request_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  // Delay line, gated per stage
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic        stage_clk;
    logic [87:0] meta;

    bpu_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (k == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        meta <= request_meta;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        meta <= stage_meta[k-1];
      end
    end

    assign stage_meta[k] = meta;
  end

  // Merge the eight banks, whose outputs are zero while not valid
  logic            merged_valid;
  logic [7:0]      merged_taken;
  logic [87:0]     merged_meta;
  logic [87:0]     request_fields;

  always_comb begin
    merged_valid = |result_valid;
    merged_taken = '0;
    merged_meta = '0;
    for (int b = 0; b < 8; b++) begin
      merged_taken = merged_taken | result_taken[b];
      merged_meta = merged_meta | result_meta[b];
    end
  end

  assign request_fields = stage_valid[STAGES-1] ? stage_meta[STAGES-1] : '0;

  // Prediction port registers. They take a bank's result only while its request
  // is in the last stage, because a one-cycle core reset clears the top's stages
  // a cycle before it reaches the banks.
  always_ff @(posedge clk) begin
    if (!rst_n || !stage_valid[STAGES-1]) begin
      pred_valid <= 1'b0;
      pred_taken <= '0;
      pred_meta <= '0;
    end else begin
      pred_valid <= merged_valid;
      pred_taken <= merged_taken;
      pred_meta <= {merged_meta, request_fields};
    end
  end

endmodule
