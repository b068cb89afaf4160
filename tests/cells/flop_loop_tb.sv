// Flop cells in a loop of two

`timescale 1ns/1ps

// Two flops of one cell as a two-bit Johnson counter, so that every D pin changes at the edge that
// samples it and the loop walks through all four states. With SE high the loop runs through SI,
// wired the other way round.
module flop_loop #(parameter string CELL = "DFFHQNx1") (
  input  logic       clk,
  input  logic       scan,
  output logic [1:0] qn
);
  if (CELL == "DFFHQNx1") begin : g_cell
    DFFHQNx1_ASAP7_75t_R u_first (.QN(qn[0]), .D(qn[1]), .CLK(clk));
    DFFHQNx1_ASAP7_75t_R u_second (.QN(qn[1]), .D(!qn[0]), .CLK(clk));
  end else if (CELL == "DFFHQNx2") begin : g_cell
    DFFHQNx2_ASAP7_75t_R u_first (.QN(qn[0]), .D(qn[1]), .CLK(clk));
    DFFHQNx2_ASAP7_75t_R u_second (.QN(qn[1]), .D(!qn[0]), .CLK(clk));
  end else if (CELL == "SDFHx1") begin : g_cell
    SDFHx1_ASAP7_75t_R u_first (.QN(qn[0]), .D(qn[1]), .SE(scan), .SI(!qn[1]), .CLK(clk));
    SDFHx1_ASAP7_75t_R u_second (.QN(qn[1]), .D(!qn[0]), .SE(scan), .SI(qn[0]), .CLK(clk));
  end else begin : g_cell
    SDFHx2_ASAP7_75t_R u_first (.QN(qn[0]), .D(qn[1]), .SE(scan), .SI(!qn[1]), .CLK(clk));
    SDFHx2_ASAP7_75t_R u_second (.QN(qn[1]), .D(!qn[0]), .SE(scan), .SI(qn[0]), .CLK(clk));
  end
endmodule

module flop_loop_tb;
  localparam int CELLS = 4;
  localparam string NAMES [CELLS] = '{"DFFHQNx1", "DFFHQNx2", "SDFHx1", "SDFHx2"};
  localparam int EDGES = 8;

  logic clk = 0;
  logic scan = 0;
  logic [1:0] qn [CELLS];

  for (genvar c = 0; c < CELLS; c++) begin : g_loop
    flop_loop #(.CELL(NAMES[c])) u_loop (.clk, .scan, .qn(qn[c]));
  end

  // Liberty next_state of IQN, which QN follows
  function automatic logic liberty_next(string name, logic d, logic se, logic si);
    if (name.substr(0, 3) == "SDFH")
      return (!d && !se) || (!d && !si) || (se && !si);
    return !d;
  endfunction

  int errors = 0;

  initial begin
    for (int c = 0; c < CELLS; c++) begin
      automatic int modes = NAMES[c].substr(0, 3) == "SDFH" ? 2 : 1;
      automatic int checks = 0;
      automatic int mismatches = 0;
      automatic logic [3:0] seen = '0;

      for (int mode = 0; mode < modes; mode++) begin
        scan = mode[0];
        for (int edge_count = 0; edge_count < EDGES; edge_count++) begin
          automatic logic [1:0] state, d, si, expect_qn;

          // Take the pins from the loop's wiring before the edge
          #1;
          state = qn[c];
          d = {!state[0], state[1]};
          si = {state[0], !state[1]};
          for (int i = 0; i < 2; i++)
            expect_qn[i] = liberty_next(NAMES[c], d[i], scan, si[i]);

          #1 clk = 1;
          #1 clk = 0;

          // Judge each flop once the loop has been through its first edge
          if (edge_count == 0)
            continue;
          seen[state] = 1;
          for (int i = 0; i < 2; i++) begin
            checks++;
            if (qn[c][i] !== expect_qn[i]) begin
              mismatches++;
              if (modes == 2)
                $display("MISMATCH %s flop %0d: QN %b before the edge, D %b SE %b SI %b, model QN %b, Liberty QN %b",
                         NAMES[c], i, state[i], d[i], scan, si[i], qn[c][i], expect_qn[i]);
              else
                $display("MISMATCH %s flop %0d: QN %b before the edge, D %b, model QN %b, Liberty QN %b",
                         NAMES[c], i, state[i], d[i], qn[c][i], expect_qn[i]);
            end
          end
        end
      end

      if (seen != 4'b1111) begin
        $display("ERROR %s: the loop visited states %b, not all four", NAMES[c], seen);
        errors++;
      end
      $display("cell %s: %0d flop edges checked, %0d mismatches", NAMES[c], checks, mismatches);
      errors += mismatches;
    end

    if (errors != 0)
      $fatal(1, "CELL MODELS FAIL: %0d errors against Liberty", errors);
    $display("CELL MODELS PASS");
    $finish;
  end
endmodule
