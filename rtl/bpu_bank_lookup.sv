// Bank lookup pipeline

module bpu_bank_lookup (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             lookup_valid,
  input  logic [1:0]       quarter,
  input  logic [3:0][6:0]  rows,
  input  logic [3:0][10:0] tags,
  input  logic [6:0][6:0]  fill_rows,
  input  logic [3:0][6:0]  merged,
  output logic [3:0]       claim,

  input  logic [63:0]      bimodal_data,
  input  logic [3:0][63:0] table_data,

  output logic             result_valid,
  output logic [7:0]       result_taken,
  output logic [87:0]      result_meta
);

  // Claim the tagged tables that take part
  logic [3:0] blocked;

  for (genvar t = 0; t < 4; t++) begin : g_table
    bpu_bank_row_block u_row_block (
      .row      (rows[t]),
      .fill_rows(fill_rows),
      .merged   (merged[t]),
      .blocked  (blocked[t])
    );

    assign claim[t] = lookup_valid && rows[t][6:1] != 6'b111111 && !blocked[t];
  end

  // Carry the request past the read
  logic             read_valid;
  logic [1:0]       read_quarter;
  logic [3:0][10:0] read_tags;
  logic [3:0]       read_claim;
  logic             compare_valid;
  logic [1:0]       compare_quarter;
  logic [3:0][10:0] compare_tags;
  logic [3:0]       compare_claim;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_quarter <= quarter;
    read_tags <= tags;
    read_claim <= claim;
    compare_quarter <= read_quarter;
    compare_tags <= read_tags;
    compare_claim <= read_claim;
  end

  // Compare the low tag bits once per way
  logic [3:0][3:0]      low_match;
  logic [3:0][3:0][2:0] slot_bits;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int w = 0; w < 4; w++) begin
        low_match[t][w] = compare_claim[t]
                          && table_data[t][16*w +: 16] != 16'd0
                          && table_data[t][16*w+5 +: 8] == compare_tags[t][7:0];
        slot_bits[t][w] = table_data[t][16*w+13 +: 3] ^ compare_tags[t][10:8];
      end
    end
  end

  // Pick provider and alternate for each slot
  logic [7:0]       taken;
  logic [7:0][10:0] meta;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [1:0] bimodal_counter;
      logic       provider_found;
      logic       alternate_found;
      logic [2:0] provider_component;
      logic [2:0] provider_counter;
      logic [1:0] provider_useful;
      logic       alternate_direction;

      bimodal_counter = bimodal_data[{compare_quarter, 3'(s), 1'b0} +: 2];
      provider_found = 1'b0;
      alternate_found = 1'b0;
      provider_component = 3'd0;
      provider_counter = 3'd0;
      provider_useful = 2'd0;
      alternate_direction = bimodal_counter[1];

      for (int t = 3; t >= 0; t--) begin
        logic       hit;
        logic [2:0] counter;
        logic [1:0] useful;

        // Scan ways downward so the lowest matching way wins
        hit = 1'b0;
        counter = 3'd0;
        useful = 2'd0;
        for (int w = 3; w >= 0; w--) begin
          if (low_match[t][w] && slot_bits[t][w] == 3'(s)) begin
            hit = 1'b1;
            counter = table_data[t][16*w+2 +: 3];
            useful = table_data[t][16*w +: 2];
          end
        end

        if (hit && provider_found && !alternate_found) begin
          alternate_found = 1'b1;
          alternate_direction = counter[2];
        end
        if (hit && !provider_found) begin
          provider_found = 1'b1;
          provider_component = 3'(t + 1);
          provider_counter = counter;
          provider_useful = useful;
        end
      end

      taken[s] = provider_found ? provider_counter[2] : bimodal_counter[1];
      meta[s] = {alternate_direction, bimodal_counter, provider_useful, provider_counter, provider_component};
    end
  end

  // Register the result, zero while not valid
  always_ff @(posedge clk) begin
    if (!reset_n || !compare_valid) begin
      result_valid <= 1'b0;
      result_taken <= 8'd0;
      result_meta <= 88'd0;
    end else begin
      result_valid <= 1'b1;
      result_taken <= taken;
      result_meta <= meta;
    end
  end

endmodule
