// Index and tag hash

module bpu_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [13:0] request_address,
  input  logic [31:0] index_fold,
  input  logic [43:0] tag_fold,
  input  logic [39:0] tag_fold2,
  input  logic        region_owns_group,
  input  logic [6:0]  region_base_row,
  input  logic [2:0]  region_handover_count,
  output logic [7:0]  lookup_valid,
  output logic [2:0]  lookup_bank,
  output logic [9:0]  lookup_bimodal_index,
  output logic [27:0] lookup_row,
  output logic [43:0] lookup_tag,
  output logic [2:0]  lookup_handover_count
);

  localparam logic [6:0] NO_GROUP_ROW = 7'd127;

  // Reduce modulo 7 by summing octal digits, since 8 is 1 modulo 7
  function automatic logic [2:0] modulo7(input logic [7:0] value);
    logic [4:0] digits;
    logic [3:0] folded;
    digits = 5'(value[7:6]) + 5'(value[5:3]) + 5'(value[2:0]);
    folded = 4'(digits[4:3]) + 4'(digits[2:0]);
    modulo7 = (folded >= 4'd7) ? 3'(folded - 4'd7) : folded[2:0];
  endfunction

  logic [27:0] row;
  logic [43:0] tag;

  // Form rows and tags per table
  for (genvar t = 0; t < 4; t++) begin : g_table
    logic [2:0] offset;

    assign offset = modulo7(request_address[10:3] ^ index_fold[8*t +: 8]);
    assign row[7*t +: 7] = region_owns_group ? region_base_row + 7'(offset) : NO_GROUP_ROW;
    assign tag[11*t +: 11] = request_address[13:3] ^ tag_fold[11*t +: 11] ^ {tag_fold2[10*t +: 10], 1'b0};
  end

  // Bank select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
    end else if (request_valid) begin
      lookup_valid <= 8'b1 << request_address[2:0];
    end else begin
      lookup_valid <= '0;
    end
  end

  logic data_clk;

  bpu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Hash registers
  always_ff @(posedge data_clk) begin
    lookup_bank <= request_address[2:0];
    lookup_bimodal_index <= request_address[12:3];
    lookup_row <= row;
    lookup_tag <= tag;
    lookup_handover_count <= region_handover_count;
  end

endmodule
