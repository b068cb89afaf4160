// Predictor bank partition

module bpu_bank #(
  parameter int FILL_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        lk_valid,
  input  logic [9:0]  lk_bim_index,
  input  logic [27:0] lk_row,
  input  logic [43:0] lk_tag,

  output logic        rs_valid,
  output logic [7:0]  rs_taken,
  output logic [87:0] rs_meta,

  input  logic        up_valid,
  input  logic [59:0] up_data,
  output logic        up_credit,

  input  logic        pf_valid,
  input  logic [4:0]  pf_group,
  input  logic [2:0]  pf_hcount,
  input  logic [4:0]  pf_new_slot,
  input  logic [7:0]  pf_new_gen,
  input  logic        pf_old_valid,
  input  logic [4:0]  pf_old_slot,
  input  logic [7:0]  pf_old_gen,

  output logic        fill_done,
  output logic        stall_req,
  output logic        init_done
);

  localparam int LANES = (FILL_DEPTH >= 4) ? 2 : 1;

  // Tie off scan until the chains are stitched after placement
  assign scan_out = 2'b00;

  // Register the reset once more
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the ports
  logic             lookup_valid;
  logic [9:0]       lookup_bimodal_index;
  logic [3:0][6:0]  lookup_rows;
  logic [3:0][10:0] lookup_tags;
  logic             update_valid;
  logic [59:0]      update_data;
  logic             prefetch_valid;
  logic [4:0]       prefetch_group;
  logic [2:0]       prefetch_count;
  logic [4:0]       prefetch_new_slot;
  logic [7:0]       prefetch_new_generation;
  logic             prefetch_old_valid;
  logic [4:0]       prefetch_old_slot;
  logic [7:0]       prefetch_old_generation;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      update_valid <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      lookup_valid <= lk_valid;
      update_valid <= up_valid;
      prefetch_valid <= pf_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_bimodal_index <= lk_bim_index;
    lookup_rows <= lk_row;
    lookup_tags <= lk_tag;
    update_data <= up_data;
    prefetch_group <= pf_group;
    prefetch_count <= pf_hcount;
    prefetch_new_slot <= pf_new_slot;
    prefetch_new_generation <= pf_new_gen;
    prefetch_old_valid <= pf_old_valid;
    prefetch_old_slot <= pf_old_slot;
    prefetch_old_generation <= pf_old_gen;
  end

  // Initialize the tables
  logic       init_active;
  logic [7:0] init_row;

  bpu_bank_init u_init (
    .clk        (clk),
    .reset_n    (reset_n),
    .init_active(init_active),
    .init_row   (init_row),
    .init_done  (init_done)
  );

  // Macro pins
  logic              bimodal_enable;
  logic              bimodal_write_enable;
  logic [7:0]        bimodal_address;
  logic [63:0]       bimodal_write_data;
  logic [63:0]       bimodal_read;
  logic [3:0]        table_enable;
  logic [3:0]        table_write_enable;
  logic [3:0][6:0]   table_address;
  logic [3:0][63:0]  table_write_data;
  logic [3:0][63:0]  table_read;
  logic [1:0]        store_enable;
  logic [1:0]        store_write_enable;
  logic [1:0][7:0]   store_address;
  logic [1:0][127:0] store_write_data;
  logic [1:0][127:0] store_read;

  bpu_sram_256x64 u_bimodal (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (bimodal_enable),
    .write_enable(bimodal_write_enable),
    .address     (bimodal_address),
    .write_data  (bimodal_write_data),
    .read_data   (bimodal_read)
  );

  bpu_sram_128x64 u_table1 (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (table_enable[0]),
    .write_enable(table_write_enable[0]),
    .address     (table_address[0]),
    .write_data  (table_write_data[0]),
    .read_data   (table_read[0])
  );

  bpu_sram_128x64 u_table2 (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (table_enable[1]),
    .write_enable(table_write_enable[1]),
    .address     (table_address[1]),
    .write_data  (table_write_data[1]),
    .read_data   (table_read[1])
  );

  bpu_sram_128x64 u_table3 (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (table_enable[2]),
    .write_enable(table_write_enable[2]),
    .address     (table_address[2]),
    .write_data  (table_write_data[2]),
    .read_data   (table_read[2])
  );

  bpu_sram_128x64 u_table4 (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (table_enable[3]),
    .write_enable(table_write_enable[3]),
    .address     (table_address[3]),
    .write_data  (table_write_data[3]),
    .read_data   (table_read[3])
  );

  bpu_sram_256x128 u_store_a (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (store_enable[0]),
    .write_enable(store_write_enable[0]),
    .address     (store_address[0]),
    .write_data  (store_write_data[0]),
    .read_data   (store_read[0])
  );

  bpu_sram_256x128 u_store_b (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (store_enable[1]),
    .write_enable(store_write_enable[1]),
    .address     (store_address[1]),
    .write_data  (store_write_data[1]),
    .read_data   (store_read[1])
  );

  // Capture read data only in the cycle after a read
  logic              bimodal_read_issued;
  logic [3:0]        table_read_issued;
  logic [1:0]        store_read_issued;
  logic [63:0]       bimodal_data;
  logic [3:0][63:0]  table_data;
  logic [1:0][127:0] store_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bimodal_read_issued <= 1'b0;
      table_read_issued <= 4'd0;
      store_read_issued <= 2'd0;
    end else begin
      bimodal_read_issued <= bimodal_enable && !bimodal_write_enable;
      table_read_issued <= table_enable & ~table_write_enable;
      store_read_issued <= store_enable & ~store_write_enable;
    end
  end

  bpu_bank_gated_register #(
    .WIDTH(64)
  ) u_bimodal_data (
    .clk        (clk),
    .enable     (bimodal_read_issued),
    .test_enable(scan_en),
    .data_in    (bimodal_read),
    .data_out   (bimodal_data)
  );

  for (genvar t = 0; t < 4; t++) begin : g_table_data
    bpu_bank_gated_register #(
      .WIDTH(64)
    ) u_data (
      .clk        (clk),
      .enable     (table_read_issued[t]),
      .test_enable(scan_en),
      .data_in    (table_read[t]),
      .data_out   (table_data[t])
    );
  end

  for (genvar s = 0; s < 2; s++) begin : g_store_data
    bpu_bank_gated_register #(
      .WIDTH(128)
    ) u_data (
      .clk        (clk),
      .enable     (store_read_issued[s]),
      .test_enable(scan_en),
      .data_in    (store_read[s]),
      .data_out   (store_data[s])
    );
  end

  // Fill
  logic [17:0][2:0]        handover_counts;
  logic [6:0][6:0]         fill_rows;
  logic [3:0][6:0]         merged;
  logic                    update_engaged;
  logic                    update_finish;
  logic [LANES-1:0]        hot_request;
  logic [LANES-1:0][1:0]   hot_table;
  logic [LANES-1:0]        hot_write;
  logic [LANES-1:0][6:0]   hot_row;
  logic [LANES-1:0][63:0]  hot_write_data;
  logic [LANES-1:0]        hot_starved;
  logic [LANES-1:0]        hot_stall;
  logic [LANES-1:0]        hot_grant;
  logic [LANES-1:0]        store_request;
  logic [LANES-1:0]        store_select;
  logic [LANES-1:0]        store_write;
  logic [LANES-1:0][7:0]   store_row;
  logic [LANES-1:0][127:0] store_fill_data;
  logic [LANES-1:0]        store_grant;

  bpu_bank_fill #(
    .FILL_DEPTH(FILL_DEPTH)
  ) u_fill (
    .clk                    (clk),
    .reset_n                (reset_n),
    .test_enable            (scan_en),
    .prefetch_valid         (prefetch_valid),
    .prefetch_group         (prefetch_group),
    .prefetch_count         (prefetch_count),
    .prefetch_new_slot      (prefetch_new_slot),
    .prefetch_new_generation(prefetch_new_generation),
    .prefetch_old_valid     (prefetch_old_valid),
    .prefetch_old_slot      (prefetch_old_slot),
    .prefetch_old_generation(prefetch_old_generation),
    .update_engaged         (update_engaged),
    .update_finish          (update_finish),
    .table_data             (table_data),
    .store_data             (store_data),
    .hot_request            (hot_request),
    .hot_table              (hot_table),
    .hot_write              (hot_write),
    .hot_row                (hot_row),
    .hot_write_data         (hot_write_data),
    .hot_starved            (hot_starved),
    .hot_stall              (hot_stall),
    .hot_grant              (hot_grant),
    .store_request          (store_request),
    .store_select           (store_select),
    .store_write            (store_write),
    .store_row              (store_row),
    .store_write_data       (store_fill_data),
    .store_grant            (store_grant),
    .handover_counts        (handover_counts),
    .fill_rows              (fill_rows),
    .merged                 (merged),
    .fill_done              (fill_done)
  );

  // Lookup
  logic [3:0] lookup_claim;

  bpu_bank_lookup u_lookup (
    .clk         (clk),
    .reset_n     (reset_n),
    .lookup_valid(lookup_valid),
    .quarter     (lookup_bimodal_index[1:0]),
    .rows        (lookup_rows),
    .tags        (lookup_tags),
    .fill_rows   (fill_rows),
    .merged      (merged),
    .claim       (lookup_claim),
    .bimodal_data(bimodal_data),
    .table_data  (table_data),
    .result_valid(rs_valid),
    .result_taken(rs_taken),
    .result_meta (rs_meta)
  );

  // Update
  logic        provider_request;
  logic        provider_bimodal;
  logic [1:0]  provider_table;
  logic        provider_write;
  logic [7:0]  provider_row;
  logic [63:0] provider_write_data;
  logic        provider_starved;
  logic        provider_stall;
  logic        provider_grant;
  logic        allocation_request;
  logic [1:0]  allocation_table;
  logic        allocation_write;
  logic [6:0]  allocation_row;
  logic [63:0] allocation_write_data;
  logic        allocation_starved;
  logic        allocation_stall;
  logic        allocation_grant;

  bpu_bank_update u_update (
    .clk                  (clk),
    .reset_n              (reset_n),
    .test_enable          (scan_en),
    .update_valid         (update_valid),
    .update_data          (update_data),
    .update_credit        (up_credit),
    .handover_counts      (handover_counts),
    .fill_rows            (fill_rows),
    .merged               (merged),
    .bimodal_data         (bimodal_data),
    .table_data           (table_data),
    .provider_request     (provider_request),
    .provider_bimodal     (provider_bimodal),
    .provider_table       (provider_table),
    .provider_write       (provider_write),
    .provider_row         (provider_row),
    .provider_write_data  (provider_write_data),
    .provider_starved     (provider_starved),
    .provider_stall       (provider_stall),
    .provider_grant       (provider_grant),
    .allocation_request   (allocation_request),
    .allocation_table     (allocation_table),
    .allocation_write     (allocation_write),
    .allocation_row       (allocation_row),
    .allocation_write_data(allocation_write_data),
    .allocation_starved   (allocation_starved),
    .allocation_stall     (allocation_stall),
    .allocation_grant     (allocation_grant),
    .engaged              (update_engaged),
    .finish               (update_finish)
  );

  // Arbitration
  bpu_bank_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .init_active          (init_active),
    .init_row             (init_row),
    .lookup_valid         (lookup_valid),
    .lookup_bimodal_row   (lookup_bimodal_index[9:2]),
    .lookup_claim         (lookup_claim),
    .lookup_rows          (lookup_rows),
    .provider_request     (provider_request),
    .provider_bimodal     (provider_bimodal),
    .provider_table       (provider_table),
    .provider_write       (provider_write),
    .provider_row         (provider_row),
    .provider_write_data  (provider_write_data),
    .provider_starved     (provider_starved),
    .provider_grant       (provider_grant),
    .allocation_request   (allocation_request),
    .allocation_table     (allocation_table),
    .allocation_write     (allocation_write),
    .allocation_row       (allocation_row),
    .allocation_write_data(allocation_write_data),
    .allocation_starved   (allocation_starved),
    .allocation_grant     (allocation_grant),
    .lane_hot_request     (hot_request),
    .lane_hot_table       (hot_table),
    .lane_hot_write       (hot_write),
    .lane_hot_row         (hot_row),
    .lane_hot_write_data  (hot_write_data),
    .lane_hot_starved     (hot_starved),
    .lane_hot_grant       (hot_grant),
    .lane_store_request   (store_request),
    .lane_store_select    (store_select),
    .lane_store_write     (store_write),
    .lane_store_row       (store_row),
    .lane_store_write_data(store_fill_data),
    .lane_store_grant     (store_grant),
    .bimodal_enable       (bimodal_enable),
    .bimodal_write_enable (bimodal_write_enable),
    .bimodal_address      (bimodal_address),
    .bimodal_write_data   (bimodal_write_data),
    .table_enable         (table_enable),
    .table_write_enable   (table_write_enable),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .store_enable         (store_enable),
    .store_write_enable   (store_write_enable),
    .store_address        (store_address),
    .store_write_data     (store_write_data)
  );

  // Raise a starvation request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_req <= 1'b0;
    end else begin
      stall_req <= provider_stall || allocation_stall || |hot_stall;
    end
  end

endmodule
