// Bank region fill

module bpu_bank_fill #(
  parameter  int FILL_DEPTH = 4,
  localparam int LANES      = (FILL_DEPTH >= 4) ? 2 : 1
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,

  input  logic                    prefetch_valid,
  input  logic [4:0]              prefetch_group,
  input  logic [2:0]              prefetch_count,
  input  logic [4:0]              prefetch_new_slot,
  input  logic [7:0]              prefetch_new_generation,
  input  logic                    prefetch_old_valid,
  input  logic [4:0]              prefetch_old_slot,
  input  logic [7:0]              prefetch_old_generation,

  input  logic                    update_engaged,
  input  logic                    update_finish,

  input  logic [3:0][63:0]        table_data,
  input  logic [1:0][127:0]       store_data,

  output logic [LANES-1:0]        hot_request,
  output logic [LANES-1:0][1:0]   hot_table,
  output logic [LANES-1:0]        hot_write,
  output logic [LANES-1:0][6:0]   hot_row,
  output logic [LANES-1:0][63:0]  hot_write_data,
  output logic [LANES-1:0]        hot_starved,
  output logic [LANES-1:0]        hot_stall,
  input  logic [LANES-1:0]        hot_grant,

  output logic [LANES-1:0]        store_request,
  output logic [LANES-1:0]        store_select,
  output logic [LANES-1:0]        store_write,
  output logic [LANES-1:0][7:0]   store_row,
  output logic [LANES-1:0][127:0] store_write_data,
  input  logic [LANES-1:0]        store_grant,

  output logic [17:0][2:0]        handover_counts,
  output logic [6:0][6:0]         fill_rows,
  output logic [3:0][6:0]         merged,
  output logic                    fill_done
);

  // Accept every prefetch, because the top starts no handover while a bank is filling
  logic fill_active;
  logic accept;

  assign accept = prefetch_valid;

  // Record the prefetch
  logic [4:0] new_slot;
  logic [7:0] new_generation;
  logic       old_valid;
  logic [4:0] old_slot;
  logic [7:0] old_generation;

  always_ff @(posedge clk) begin
    if (accept) begin
      new_slot <= prefetch_new_slot;
      new_generation <= prefetch_new_generation;
      old_valid <= prefetch_old_valid;
      old_slot <= prefetch_old_slot;
      old_generation <= prefetch_old_generation;
    end
  end

  // An update checked before the prefetch may still write a row of the group, so its
  // hot rows are not read until that update is finished.
  logic hot_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hot_hold <= 1'b0;
    end else if (accept) begin
      hot_hold <= update_engaged && !update_finish;
    end else if (update_finish) begin
      hot_hold <= 1'b0;
    end
  end

  // Lanes
  logic [LANES-1:0]      lane_busy;
  logic [LANES-1:0]      merged_valid;
  logic [LANES-1:0][1:0] merged_table;
  logic [LANES-1:0][2:0] merged_row;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bpu_bank_fill_lane #(
      .CAPACITY   ((LANES == 1) ? FILL_DEPTH : ((l == 0) ? (FILL_DEPTH + 1) / 2 : FILL_DEPTH / 2)),
      .FIRST_TABLE(2 * l),
      .TABLE_COUNT(4 / LANES)
    ) u_lane (
      .clk             (clk),
      .reset_n         (reset_n),
      .test_enable     (test_enable),
      .start           (accept),
      .hot_hold        (hot_hold),
      .new_slot        (new_slot),
      .new_generation  (new_generation),
      .old_valid       (old_valid),
      .old_slot        (old_slot),
      .old_generation  (old_generation),
      .fill_rows       (fill_rows),
      .table_data      (table_data),
      .store_data      (store_data),
      .busy            (lane_busy[l]),
      .hot_request     (hot_request[l]),
      .hot_table       (hot_table[l]),
      .hot_write       (hot_write[l]),
      .hot_row         (hot_row[l]),
      .hot_write_data  (hot_write_data[l]),
      .hot_starved     (hot_starved[l]),
      .hot_stall       (hot_stall[l]),
      .hot_grant       (hot_grant[l]),
      .store_request   (store_request[l]),
      .store_select    (store_select[l]),
      .store_write     (store_write[l]),
      .store_row       (store_row[l]),
      .store_write_data(store_write_data[l]),
      .store_grant     (store_grant[l]),
      .merged_valid    (merged_valid[l]),
      .merged_table    (merged_table[l]),
      .merged_row      (merged_row[l])
    );
  end

  // Group state seen by lookups and updates
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_active <= 1'b0;
      fill_done <= 1'b0;
      handover_counts <= '0;
      merged <= '1;
      for (int r = 0; r < 7; r++) begin
        fill_rows[r] <= 7'(r);
      end
    end else begin
      fill_done <= 1'b0;
      if (accept) begin
        fill_active <= 1'b1;
        merged <= '0;
        for (int g = 0; g < 18; g++) begin
          if (prefetch_group == 5'(g)) begin
            handover_counts[g] <= prefetch_count;
          end
        end
        for (int r = 0; r < 7; r++) begin
          fill_rows[r] <= 7'(7 * prefetch_group + r);
        end
      end else if (fill_active && lane_busy == '0) begin
        fill_active <= 1'b0;
        fill_done <= 1'b1;
      end

      for (int l = 0; l < LANES; l++) begin
        if (merged_valid[l]) begin
          merged[merged_table[l]][merged_row[l]] <= 1'b1;
        end
      end
    end
  end

endmodule
