// Bank fill lane

module bpu_bank_fill_lane #(
  parameter int CAPACITY    = 2,
  parameter int FIRST_TABLE = 0,
  parameter int TABLE_COUNT = 2
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic              start,
  input  logic              hot_hold,
  input  logic [4:0]        new_slot,
  input  logic [7:0]        new_generation,
  input  logic              old_valid,
  input  logic [4:0]        old_slot,
  input  logic [7:0]        old_generation,
  input  logic [6:0][6:0]   fill_rows,
  input  logic [3:0][63:0]  table_data,
  input  logic [1:0][127:0] store_data,
  output logic              busy,

  output logic              hot_request,
  output logic [1:0]        hot_table,
  output logic              hot_write,
  output logic [6:0]        hot_row,
  output logic [63:0]       hot_write_data,
  output logic              hot_starved,
  output logic              hot_stall,
  input  logic              hot_grant,

  output logic              store_request,
  output logic              store_select,
  output logic              store_write,
  output logic [7:0]        store_row,
  output logic [127:0]      store_write_data,
  input  logic              store_grant,

  output logic              merged_valid,
  output logic [1:0]        merged_table,
  output logic [2:0]        merged_row
);

  localparam int STEP_BITS = (TABLE_COUNT > 2) ? 2 : 1;

  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_FLIGHT,
    CONTEXT_MERGE,
    CONTEXT_WRITE
  } context_state_t;

  // Chunk k sits in place k mod CAPACITY
  function automatic logic [1:0] place_of(input logic [1:0] chunk);
    place_of = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (chunk == 2'(k)) begin
        place_of = 2'(k % CAPACITY);
      end
    end
  endfunction

  // Last row that takes entries from chunk k
  function automatic logic [2:0] last_row_of(input logic [1:0] chunk);
    last_row_of = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (chunk == 2'(k)) begin
        last_row_of = 3'((7 * k + 6) / 4);
      end
    end
  endfunction

  // Last chunk that holds entries of row r
  function automatic logic [1:0] last_chunk_of(input logic [2:0] row);
    last_chunk_of = 2'd0;
    for (int r = 0; r < 7; r++) begin
      if (row == 3'(r)) begin
        last_chunk_of = 2'((4 * r + 3) / 7);
      end
    end
  endfunction

  // Track progress through the tables
  logic [STEP_BITS-1:0] table_step;
  logic [1:0]           table_index;
  logic [2:0]           chunk_read;
  logic [2:0]           chunk_write;
  logic [2:0]           row_read;
  logic [2:0]           row_merged;

  assign table_index = 2'(FIRST_TABLE) + 2'(table_step);

  // Buffer places and row contexts
  logic [CAPACITY-1:0][6:0][15:0] buffer;
  logic [CAPACITY-1:0][6:0][15:0] buffer_next;
  logic [CAPACITY-1:0]            place_enable;
  context_state_t                 context_state [2];
  logic [1:0][2:0]                context_row;
  logic [1:0][63:0]               context_data;

  // Request the store, write-back first
  logic writeback_ready;
  logic writeback_drop;
  logic chunk_read_ready;
  logic load_flight;
  logic [1:0] load_flight_chunk;
  logic load_ready;
  logic [1:0] load_ready_chunk;

  assign writeback_ready = busy && !chunk_write[2] && row_merged > last_row_of(chunk_write[1:0]);
  assign writeback_drop = writeback_ready && !old_valid;
  assign chunk_read_ready = busy && !chunk_read[2] && 3'(chunk_read - chunk_write) < 3'(CAPACITY);

  assign store_write = writeback_ready && old_valid;
  assign store_request = store_write || chunk_read_ready;
  assign store_select = table_index[1];
  assign store_row = store_write ? {old_slot, table_index[0], chunk_write[1:0]}
                                 : {new_slot, table_index[0], chunk_read[1:0]};
  assign store_write_data = {1'b1, 7'd0, old_generation, buffer[place_of(chunk_write[1:0])]};

  // Request the hot table, reads first so two rows stay in flight
  logic       free_context;
  logic       any_free;
  logic       row_read_ready;
  logic       write_context;
  logic       any_write;
  logic [2:0] hot_row_index;

  assign any_free = context_state[0] == CONTEXT_IDLE || context_state[1] == CONTEXT_IDLE;
  assign free_context = context_state[0] != CONTEXT_IDLE;
  assign row_read_ready = busy
                          && !hot_hold
                          && row_read != 3'd7
                          && any_free
                          && chunk_read > {1'b0, last_chunk_of(row_read)};

  assign any_write = context_state[0] == CONTEXT_WRITE || context_state[1] == CONTEXT_WRITE;
  assign write_context = context_state[0] != CONTEXT_WRITE
                         || (context_state[1] == CONTEXT_WRITE && context_row[1] < context_row[0]);

  assign hot_request = row_read_ready || any_write;
  assign hot_write = !row_read_ready && any_write;
  assign hot_table = table_index;
  assign hot_row_index = hot_write ? context_row[write_context] : row_read;
  assign hot_write_data = context_data[write_context];

  always_comb begin
    hot_row = fill_rows[0];
    for (int r = 1; r < 7; r++) begin
      if (hot_row_index == 3'(r)) begin
        hot_row = fill_rows[r];
      end
    end
  end

  assign merged_valid = hot_grant && hot_write;
  assign merged_table = table_index;
  assign merged_row = context_row[write_context];

  // Merge the row that came back two cycles after its read
  logic            merge_active;
  logic            merge_context;
  logic [2:0]      merge_row;
  logic [63:0]     hot_entries;
  logic [3:0][15:0] incoming;
  logic [3:0][15:0] merged_entries;

  assign merge_active = context_state[0] == CONTEXT_MERGE || context_state[1] == CONTEXT_MERGE;
  assign merge_context = context_state[1] == CONTEXT_MERGE;
  assign merge_row = context_row[merge_context];
  assign hot_entries = table_data[table_index];

  always_comb begin
    incoming = buffer[0][3:0];
    for (int r = 1; r < 7; r++) begin
      if (merge_row == 3'(r)) begin
        for (int w = 0; w < 4; w++) begin
          incoming[w] = buffer[((4 * r + w) / 7) % CAPACITY][(4 * r + w) % 7];
        end
      end
    end
  end

  // Keep a hot entry that has the incoming tag. The buffer takes every hot entry, so the
  // written-back chunk holds exactly the old owner's entries.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [15:0] hot;

      hot = hot_entries[16*w +: 16];
      if (incoming[w] != 16'd0 && hot != 16'd0 && incoming[w][15:5] == hot[15:5]) begin
        merged_entries[w] = hot;
      end else begin
        merged_entries[w] = incoming[w];
      end
    end
  end

  // Load chunks and take the displaced hot entries into the buffer
  logic         header_valid;
  logic [111:0] chunk_entries;

  assign chunk_entries = store_data[table_index[1]][111:0];
  assign header_valid = store_data[table_index[1]][127] && store_data[table_index[1]][119:112] == new_generation;

  always_comb begin
    buffer_next = buffer;
    place_enable = '0;
    for (int p = 0; p < CAPACITY; p++) begin
      if (load_ready && place_of(load_ready_chunk) == 2'(p)) begin
        buffer_next[p] = header_valid ? chunk_entries : 112'd0;
        place_enable[p] = 1'b1;
      end
    end
    for (int r = 0; r < 7; r++) begin
      for (int w = 0; w < 4; w++) begin
        if (merge_active && merge_row == 3'(r)) begin
          buffer_next[((4 * r + w) / 7) % CAPACITY][(4 * r + w) % 7] = hot_entries[16*w +: 16];
          place_enable[((4 * r + w) / 7) % CAPACITY] = 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < CAPACITY; p++) begin : g_place
    bpu_bank_gated_register #(
      .WIDTH(112)
    ) u_place (
      .clk        (clk),
      .enable     (place_enable[p]),
      .test_enable(test_enable),
      .data_in    (buffer_next[p]),
      .data_out   (buffer[p])
    );
  end

  for (genvar c = 0; c < 2; c++) begin : g_context
    bpu_bank_gated_register #(
      .WIDTH(64)
    ) u_data (
      .clk        (clk),
      .enable     (context_state[c] == CONTEXT_MERGE),
      .test_enable(test_enable),
      .data_in    (merged_entries),
      .data_out   (context_data[c])
    );
  end

  // Sequence tables, chunks and rows
  logic table_complete;

  assign table_complete = busy
                          && chunk_write[2]
                          && context_state[0] == CONTEXT_IDLE
                          && context_state[1] == CONTEXT_IDLE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      table_step <= '0;
      chunk_read <= 3'd0;
      chunk_write <= 3'd0;
      row_read <= 3'd0;
      row_merged <= 3'd0;
      load_flight <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      load_flight <= store_grant && !store_write;
      load_ready <= load_flight;

      if (start || table_complete) begin
        chunk_read <= 3'd0;
        chunk_write <= 3'd0;
        row_read <= 3'd0;
        row_merged <= 3'd0;
      end else begin
        if ((store_grant && store_write) || writeback_drop) begin
          chunk_write <= chunk_write + 3'd1;
        end
        if (store_grant && !store_write) begin
          chunk_read <= chunk_read + 3'd1;
        end
        if (hot_grant && !hot_write) begin
          row_read <= row_read + 3'd1;
        end
        if (merge_active) begin
          row_merged <= row_merged + 3'd1;
        end
      end

      if (start) begin
        busy <= 1'b1;
        table_step <= '0;
      end else if (table_complete) begin
        if (table_step == STEP_BITS'(TABLE_COUNT - 1)) begin
          busy <= 1'b0;
        end else begin
          table_step <= table_step + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    load_flight_chunk <= chunk_read[1:0];
    load_ready_chunk <= load_flight_chunk;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!reset_n) begin
        context_state[c] <= CONTEXT_IDLE;
      end else begin
        case (context_state[c])
          CONTEXT_IDLE: begin
            if (hot_grant && !hot_write && free_context == 1'(c)) begin
              context_state[c] <= CONTEXT_FLIGHT;
            end
          end
          CONTEXT_FLIGHT: begin
            context_state[c] <= CONTEXT_MERGE;
          end
          CONTEXT_MERGE: begin
            context_state[c] <= CONTEXT_WRITE;
          end
          default: begin
            if (hot_grant && hot_write && write_context == 1'(c)) begin
              context_state[c] <= CONTEXT_IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (hot_grant && !hot_write && free_context == 1'(c)) begin
        context_row[c] <= row_read;
      end
    end
  end

  // Count waits
  bpu_bank_wait_counter u_hot_wait (
    .clk    (clk),
    .reset_n(reset_n),
    .request(hot_request),
    .grant  (hot_grant),
    .starved(hot_starved),
    .stall  (hot_stall)
  );

endmodule
