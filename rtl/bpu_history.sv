// Global history and folds

module bpu_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        taken,
  output logic [31:0] index_fold,
  output logic [43:0] tag_fold,
  output logic [39:0] tag_fold2
);

  // The longest component reads h[139], so the bits above it feed nothing and are not kept.
  localparam int HISTORY_BITS = 140;

  function automatic int history_length(input int component);
    case (component)
      0:       history_length = 8;
      1:       history_length = 21;
      2:       history_length = 54;
      default: history_length = 140;
    endcase
  endfunction

  logic [HISTORY_BITS-1:0] history;

  // Shift history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (advance) begin
      history <= {history[HISTORY_BITS-2:0], taken};
    end
  end

  // Advance folds with the history
  for (genvar t = 0; t < 4; t++) begin : g_component
    localparam int LENGTH = history_length(t);

    logic        leaving;
    logic [7:0]  index_value;
    logic [10:0] tag_value;
    logic [9:0]  tag2_value;
    logic [7:0]  index_trimmed;
    logic [10:0] tag_trimmed;
    logic [9:0]  tag2_trimmed;

    assign leaving = history[LENGTH-1];

    // Remove the bit that leaves the window, then rotate and insert the new bit
    assign index_trimmed = index_value ^ (8'(leaving) << ((LENGTH - 1) % 8));
    assign tag_trimmed = tag_value ^ (11'(leaving) << ((LENGTH - 1) % 11));
    assign tag2_trimmed = tag2_value ^ (10'(leaving) << ((LENGTH - 1) % 10));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        index_value <= '0;
        tag_value <= '0;
        tag2_value <= '0;
      end else if (advance) begin
        index_value <= {index_trimmed[6:0], index_trimmed[7] ^ taken};
        tag_value <= {tag_trimmed[9:0], tag_trimmed[10] ^ taken};
        tag2_value <= {tag2_trimmed[8:0], tag2_trimmed[9] ^ taken};
      end
    end

    assign index_fold[8*t +: 8] = index_value;
    assign tag_fold[11*t +: 11] = tag_value;
    assign tag_fold2[10*t +: 10] = tag2_value;
  end

endmodule
