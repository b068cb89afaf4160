// Bank update queue and table writes

module bpu_bank_update (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             update_valid,
  input  logic [59:0]      update_data,
  output logic             update_credit,

  input  logic [17:0][2:0] handover_counts,
  input  logic [6:0][6:0]  fill_rows,
  input  logic [3:0][6:0]  merged,
  input  logic [63:0]      bimodal_data,
  input  logic [3:0][63:0] table_data,

  output logic             provider_request,
  output logic             provider_bimodal,
  output logic [1:0]       provider_table,
  output logic             provider_write,
  output logic [7:0]       provider_row,
  output logic [63:0]      provider_write_data,
  output logic             provider_starved,
  output logic             provider_stall,
  input  logic             provider_grant,

  output logic             allocation_request,
  output logic [1:0]       allocation_table,
  output logic             allocation_write,
  output logic [6:0]       allocation_row,
  output logic [63:0]      allocation_write_data,
  output logic             allocation_starved,
  output logic             allocation_stall,
  input  logic             allocation_grant,

  output logic             engaged,
  output logic             finish
);

  typedef enum logic [2:0] {
    PART_IDLE,
    PART_READ,
    PART_FLIGHT,
    PART_MODIFY,
    PART_WRITE
  } part_state_t;

  // Store the queue. The top holds one credit per entry, so a push never finds it full.
  logic [3:0][59:0] entries;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             push;

  assign push = update_valid;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    bpu_bank_gated_register #(
      .WIDTH(60)
    ) u_entry (
      .clk        (clk),
      .enable     (push && write_pointer == 2'(i)),
      .test_enable(test_enable),
      .data_in    (update_data),
      .data_out   (entries[i])
    );
  end

  // Unpack the head. It stays in the queue until it is applied, and its credit returns then.
  logic [59:0] head;
  logic [2:0]  slot;
  logic        taken;
  logic        alternate_direction;
  logic [9:0]  bimodal_index;
  logic [2:0]  provider_component;
  logic [6:0]  provider_table_row;
  logic [10:0] provider_tag;
  logic [2:0]  allocation_component;
  logic [6:0]  allocation_table_row;
  logic [10:0] allocation_tag;
  logic [2:0]  handover_count;

  assign head = entries[read_pointer];
  assign slot = head[2:0];
  assign taken = head[3];
  assign alternate_direction = head[4];
  assign bimodal_index = head[14:5];
  assign provider_component = head[17:15];
  assign provider_table_row = head[24:18];
  assign provider_tag = head[35:25];
  assign allocation_component = head[38:36];
  assign allocation_table_row = head[45:39];
  assign allocation_tag = head[56:46];
  assign handover_count = head[59:57];

  // Classify the parts
  logic provider_tagged;
  logic allocation_requested;

  assign provider_tagged = provider_component != 3'd0 && provider_component <= 3'd4 && provider_table_row < 7'd126;
  assign allocation_requested = allocation_component != 3'd0
                                && allocation_component <= 3'd4
                                && allocation_table_row < 7'd126
                                && !(provider_tagged && allocation_component == provider_component);

  assign provider_bimodal = !provider_tagged;
  assign provider_table = provider_component[1:0] - 2'd1;
  assign provider_row = provider_tagged ? {1'b0, provider_table_row} : bimodal_index[9:2];
  assign allocation_table = allocation_component[1:0] - 2'd1;
  assign allocation_row = allocation_table_row;

  // Check the handover count of each tagged part's group
  function automatic logic count_matches(
    input logic [6:0]       row,
    input logic [17:0][2:0] counts,
    input logic [2:0]       count_at_prediction
  );
    count_matches = 1'b0;
    for (int g = 0; g < 18; g++) begin
      if (row >= 7'(7 * g) && row < 7'(7 * g + 7) && counts[g] == count_at_prediction) begin
        count_matches = 1'b1;
      end
    end
  endfunction

  logic provider_blocked;
  logic allocation_blocked;

  bpu_bank_row_block u_provider_block (
    .row      (provider_table_row),
    .fill_rows(fill_rows),
    .merged   (merged[provider_table]),
    .blocked  (provider_blocked)
  );

  bpu_bank_row_block u_allocation_block (
    .row      (allocation_table_row),
    .fill_rows(fill_rows),
    .merged   (merged[allocation_table]),
    .blocked  (allocation_blocked)
  );

  logic provider_active;
  logic allocation_active;

  assign provider_active = !provider_tagged
                           || (count_matches(provider_table_row, handover_counts, handover_count) && !provider_blocked);
  assign allocation_active = allocation_requested
                             && count_matches(allocation_table_row, handover_counts, handover_count)
                             && !allocation_blocked;

  // Decode the head in the first cycle it is seen
  logic        running;
  logic        decode;
  part_state_t provider_state;
  part_state_t allocation_state;
  logic        provider_changed;
  logic        allocation_changed;

  assign decode = !running && count != 3'd0;
  assign engaged = running || count != 3'd0;
  assign finish = running
                  && (provider_state == PART_IDLE || (provider_state == PART_WRITE && provider_grant))
                  && (allocation_state == PART_IDLE || (allocation_state == PART_WRITE && allocation_grant));

  assign provider_request = provider_state == PART_READ || provider_state == PART_WRITE;
  assign provider_write = provider_state == PART_WRITE;
  assign allocation_request = allocation_state == PART_READ || allocation_state == PART_WRITE;
  assign allocation_write = allocation_state == PART_WRITE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      provider_state <= PART_IDLE;
      allocation_state <= PART_IDLE;
    end else begin
      if (decode) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end

      case (provider_state)
        PART_IDLE: begin
          if (decode && provider_active) begin
            provider_state <= PART_READ;
          end
        end
        PART_READ: begin
          if (provider_grant) begin
            provider_state <= PART_FLIGHT;
          end
        end
        PART_FLIGHT: begin
          provider_state <= PART_MODIFY;
        end
        PART_MODIFY: begin
          provider_state <= provider_changed ? PART_WRITE : PART_IDLE;
        end
        PART_WRITE: begin
          if (provider_grant) begin
            provider_state <= PART_IDLE;
          end
        end
        default: begin
          provider_state <= PART_IDLE;
        end
      endcase

      case (allocation_state)
        PART_IDLE: begin
          if (decode && allocation_active) begin
            allocation_state <= PART_READ;
          end
        end
        PART_READ: begin
          if (allocation_grant) begin
            allocation_state <= PART_FLIGHT;
          end
        end
        PART_FLIGHT: begin
          allocation_state <= PART_MODIFY;
        end
        PART_MODIFY: begin
          allocation_state <= allocation_changed ? PART_WRITE : PART_IDLE;
        end
        PART_WRITE: begin
          if (allocation_grant) begin
            allocation_state <= PART_IDLE;
          end
        end
        default: begin
          allocation_state <= PART_IDLE;
        end
      endcase
    end
  end

  // Advance the queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      update_credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (finish) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !finish) begin
        count <= count + 3'd1;
      end else if (finish && !push) begin
        count <= count - 3'd1;
      end
      update_credit <= finish;
    end
  end

  // Step the tagged provider
  logic [10:0] provider_slot_tag;
  logic [63:0] provider_old_row;
  logic [63:0] tagged_new_row;
  logic        tagged_changed;

  assign provider_slot_tag = provider_tag ^ {slot, 8'd0};
  assign provider_old_row = table_data[provider_table];

  always_comb begin
    logic found;

    found = 1'b0;
    tagged_new_row = provider_old_row;
    tagged_changed = 1'b0;
    for (int w = 0; w < 4; w++) begin
      logic [15:0] entry;
      logic [2:0]  counter;
      logic [1:0]  useful;

      entry = provider_old_row[16*w +: 16];
      counter = entry[4:2];
      useful = entry[1:0];
      if (!found && entry != 16'd0 && entry[15:5] == provider_slot_tag) begin
        found = 1'b1;
        if (taken && counter != 3'd7) begin
          counter = counter + 3'd1;
        end else if (!taken && counter != 3'd0) begin
          counter = counter - 3'd1;
        end
        if (entry[4] != alternate_direction) begin
          if (entry[4] == taken && useful != 2'd3) begin
            useful = useful + 2'd1;
          end else if (entry[4] != taken && useful != 2'd0) begin
            useful = useful - 2'd1;
          end
        end
        tagged_new_row[16*w +: 16] = {entry[15:5], counter, useful};
        tagged_changed = {counter, useful} != entry[4:0];
      end
    end
  end

  // Step the bimodal counter
  logic [4:0]  counter_index;
  logic [1:0]  bimodal_counter;
  logic [1:0]  bimodal_next;
  logic [63:0] bimodal_new_row;

  assign counter_index = {bimodal_index[1:0], slot};
  assign bimodal_counter = bimodal_data[{counter_index, 1'b0} +: 2];

  always_comb begin
    bimodal_next = bimodal_counter;
    if (taken && bimodal_counter != 2'd3) begin
      bimodal_next = bimodal_counter + 2'd1;
    end else if (!taken && bimodal_counter != 2'd0) begin
      bimodal_next = bimodal_counter - 2'd1;
    end

    // Write the counter with a constant select per position. A variable select on the
    // left is netlisted as a negative-offset select, which some simulators read wrongly.
    bimodal_new_row = bimodal_data;
    for (int c = 0; c < 32; c++) begin
      if (counter_index == 5'(c)) begin
        bimodal_new_row[2*c +: 2] = bimodal_next;
      end
    end
  end

  assign provider_changed = provider_tagged ? tagged_changed : bimodal_next != bimodal_counter;

  bpu_bank_gated_register #(
    .WIDTH(64)
  ) u_provider_data (
    .clk        (clk),
    .enable     (provider_state == PART_MODIFY),
    .test_enable(test_enable),
    .data_in    (provider_tagged ? tagged_new_row : bimodal_new_row),
    .data_out   (provider_write_data)
  );

  // Allocate, or age the set when no way is free
  logic [10:0] allocation_slot_tag;
  logic [63:0] allocation_old_row;
  logic [63:0] allocation_new_row;

  assign allocation_slot_tag = allocation_tag ^ {slot, 8'd0};
  assign allocation_old_row = table_data[allocation_table];

  always_comb begin
    logic present;
    logic free_found;

    present = 1'b0;
    free_found = 1'b0;
    allocation_new_row = allocation_old_row;
    for (int w = 0; w < 4; w++) begin
      logic [15:0] entry;

      entry = allocation_old_row[16*w +: 16];
      if (entry != 16'd0 && entry[15:5] == allocation_slot_tag) begin
        present = 1'b1;
      end
      if (!free_found && entry[1:0] == 2'd0) begin
        free_found = 1'b1;
        allocation_new_row[16*w +: 16] = {allocation_slot_tag, taken ? 3'd4 : 3'd3, 2'd0};
      end
    end
    if (!free_found) begin
      for (int w = 0; w < 4; w++) begin
        allocation_new_row[16*w +: 2] = allocation_old_row[16*w +: 2] - 2'd1;
      end
    end
    allocation_changed = !present;
  end

  bpu_bank_gated_register #(
    .WIDTH(64)
  ) u_allocation_data (
    .clk        (clk),
    .enable     (allocation_state == PART_MODIFY),
    .test_enable(test_enable),
    .data_in    (allocation_new_row),
    .data_out   (allocation_write_data)
  );

  // Count waits
  bpu_bank_wait_counter u_provider_wait (
    .clk    (clk),
    .reset_n(reset_n),
    .request(provider_request),
    .grant  (provider_grant),
    .starved(provider_starved),
    .stall  (provider_stall)
  );

  bpu_bank_wait_counter u_allocation_wait (
    .clk    (clk),
    .reset_n(reset_n),
    .request(allocation_request),
    .grant  (allocation_grant),
    .starved(allocation_starved),
    .stall  (allocation_stall)
  );

endmodule
