// Region tracker

module bpu_region_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fill_enable,
  input  logic        request_valid,
  input  logic [38:0] request_region,
  output logic        region_owns_group,
  output logic [6:0]  region_base_row,
  output logic [2:0]  region_handover_count,
  output logic        prefetch_valid,
  output logic [4:0]  prefetch_group,
  output logic [2:0]  prefetch_handover_count,
  output logic [4:0]  prefetch_new_slot,
  output logic [7:0]  prefetch_new_generation,
  output logic        prefetch_old_valid,
  output logic [4:0]  prefetch_old_slot,
  output logic [7:0]  prefetch_old_generation,
  input  logic [7:0]  fill_done,
  output logic        fill_busy,
  output logic [15:0] landing_cycles,
  output logic [31:0] handover_count
);

  localparam int SLOTS = 32;
  localparam int GROUPS = 18;
  localparam int PAIRS = GROUPS * (GROUPS - 1) / 2;

  // Bit of the age matrix that is set while group older was used before group newer
  function automatic int pair_index(input int older, input int newer);
    pair_index = older * GROUPS - older * (older + 1) / 2 + newer - older - 1;
  endfunction

  // Slot state
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][38:0] slot_region;
  logic [SLOTS-1:0][7:0]  slot_generation;
  logic [SLOTS-1:0]       slot_owns;
  logic [SLOTS-1:0][4:0]  slot_group;
  logic [SLOTS-1:0][6:0]  slot_base_row;
  logic [SLOTS-1:0][2:0]  slot_handover_count;
  logic [SLOTS-1:0]       successor_valid;
  logic [SLOTS-1:0][4:0]  successor_slot;
  logic [SLOTS-1:0]       replace_select;
  logic [4:0]             replace_slot;
  logic [SLOTS-1:0]       previous_select;
  logic [4:0]             previous_slot;

  // Group state
  logic [GROUPS-1:0]      group_recorded;
  logic [GROUPS-1:0][4:0] group_owner_slot;
  logic [GROUPS-1:0][7:0] group_owner_generation;
  logic [GROUPS-1:0][2:0] group_handover_count;
  logic [PAIRS-1:0]       age;
  logic [GROUPS-1:0]      lru_select;
  logic [GROUPS-1:0]      second_select;

  // Look up the region
  logic [SLOTS-1:0] hit_select;
  logic             hit;
  logic [4:0]       hit_slot;
  logic [4:0]       hit_group;
  logic [GROUPS-1:0] hit_group_select;
  logic             request_miss;
  logic [SLOTS-1:0] current_select;
  logic [4:0]       current_slot;
  logic             entered;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      hit_select[s] = slot_valid[s] && slot_region[s] == request_region;
    end
  end

  assign hit = |hit_select;
  assign request_miss = request_valid & ~hit;

  always_comb begin
    region_owns_group = 1'b0;
    region_base_row = '0;
    region_handover_count = '0;
    hit_slot = '0;
    hit_group = '0;
    for (int s = 0; s < SLOTS; s++) begin
      region_owns_group = region_owns_group | (hit_select[s] & slot_owns[s]);
      region_base_row = region_base_row | ({7{hit_select[s] & slot_owns[s]}} & slot_base_row[s]);
      region_handover_count = region_handover_count | ({3{hit_select[s] & slot_owns[s]}} & slot_handover_count[s]);
      hit_slot = hit_slot | ({5{hit_select[s]}} & 5'(s));
      hit_group = hit_group | ({5{hit_select[s]}} & slot_group[s]);
    end
  end

  assign hit_group_select = GROUPS'(1) << hit_group;

  // A miss takes the slot at the replacement pointer
  assign current_select = hit ? hit_select : replace_select;
  assign current_slot = hit ? hit_slot : replace_slot;
  assign entered = ~|(current_select & previous_select);

  // Lookup result for the handover cycle
  logic              looked_valid;
  logic [4:0]        looked_slot;
  logic [SLOTS-1:0]  looked_select;
  logic              looked_owns;
  logic [GROUPS-1:0] looked_group_select;
  logic              looked_entered;
  logic              looked_learn;
  logic [4:0]        looked_previous_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      looked_valid <= 1'b0;
    end else begin
      looked_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    looked_slot <= current_slot;
    looked_select <= current_select;
    looked_owns <= region_owns_group;
    looked_group_select <= hit_group_select;
    looked_entered <= entered;
    looked_learn <= entered & |previous_select;
    looked_previous_slot <= previous_slot;
  end

  // Read the looked-up slot and its successor
  logic [7:0]       looked_generation;
  logic             successor_known;
  logic [4:0]       successor_target;
  logic [SLOTS-1:0] target_select;
  logic [7:0]       target_generation;
  logic             target_owns;
  logic [SLOTS-1:0] learn_select;

  assign learn_select = (looked_valid & looked_learn) ? SLOTS'(1) << looked_previous_slot : '0;

  always_comb begin
    looked_generation = '0;
    successor_known = 1'b0;
    successor_target = '0;
    for (int s = 0; s < SLOTS; s++) begin
      looked_generation = looked_generation | ({8{looked_select[s]}} & slot_generation[s]);
      successor_known = successor_known | (looked_select[s] & successor_valid[s]);
      successor_target = successor_target | ({5{looked_select[s]}} & successor_slot[s]);
    end
  end

  assign target_select = SLOTS'(1) << successor_target;

  always_comb begin
    target_generation = '0;
    target_owns = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      target_generation = target_generation | ({8{target_select[s]}} & slot_generation[s]);
      target_owns = target_owns | (target_select[s] & slot_owns[s]);
    end
  end

  // Choose the handover candidate
  logic             demand;
  logic             follow;
  logic [4:0]       candidate_slot;
  logic [7:0]       candidate_generation;
  logic [SLOTS-1:0] candidate_select;
  logic             handover_start;

  assign demand = looked_valid & ~looked_owns;
  assign follow = looked_valid & looked_owns & looked_entered & successor_known & ~target_owns;
  assign candidate_slot = demand ? looked_slot : successor_target;
  assign candidate_generation = demand ? looked_generation : target_generation;
  assign candidate_select = demand ? looked_select : target_select;
  assign handover_start = (demand | follow) & fill_enable & ~fill_busy;

  // Mark the request's group as used
  logic [GROUPS-1:0] group_use;
  logic [PAIRS-1:0]  age_used;
  logic [GROUPS-1:0] lru_next;
  logic [GROUPS-1:0] second_next;
  logic [GROUPS-1:0] victim;
  logic [PAIRS-1:0]  age_next;

  assign group_use = (looked_valid & looked_owns) ? looked_group_select : '0;

  always_comb begin
    age_used = age;
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = i + 1; j < GROUPS; j++) begin
        if (group_use[i]) begin
          age_used[pair_index(i, j)] = 1'b0;
        end
        if (group_use[j]) begin
          age_used[pair_index(i, j)] = 1'b1;
        end
      end
    end
  end

  // Find the two least recently used groups for the next cycle
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      lru_next[i] = 1'b1;
      for (int j = 0; j < GROUPS; j++) begin
        if (j < i) begin
          lru_next[i] = lru_next[i] & ~age_used[pair_index(j, i)];
        end else if (j > i) begin
          lru_next[i] = lru_next[i] & age_used[pair_index(i, j)];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      second_next[i] = ~lru_next[i];
      for (int j = 0; j < GROUPS; j++) begin
        if (j < i) begin
          second_next[i] = second_next[i] & (~age_used[pair_index(j, i)] | lru_next[j]);
        end else if (j > i) begin
          second_next[i] = second_next[i] & (age_used[pair_index(i, j)] | lru_next[j]);
        end
      end
    end
  end

  // A handover never starts in the cycle after another, so the registered order is exact apart from this cycle's use
  assign victim = |(group_use & lru_select) ? second_select : lru_select;

  // The handed-over group becomes the most recently used
  always_comb begin
    age_next = age_used;
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = i + 1; j < GROUPS; j++) begin
        if (handover_start & victim[i]) begin
          age_next[pair_index(i, j)] = 1'b0;
        end
        if (handover_start & victim[j]) begin
          age_next[pair_index(i, j)] = 1'b1;
        end
      end
    end
  end

  // Read the victim group and its old owner
  logic [4:0]       victim_group;
  logic [6:0]       victim_base_row;
  logic             victim_recorded;
  logic [4:0]       victim_owner_slot;
  logic [7:0]       victim_owner_generation;
  logic [2:0]       victim_handover_count;
  logic [2:0]       next_handover_count;
  logic [SLOTS-1:0] owner_select;
  logic [7:0]       owner_generation;
  logic             old_owner_valid;

  always_comb begin
    victim_group = '0;
    victim_base_row = '0;
    victim_recorded = 1'b0;
    victim_owner_slot = '0;
    victim_owner_generation = '0;
    victim_handover_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      victim_group = victim_group | ({5{victim[g]}} & 5'(g));
      victim_base_row = victim_base_row | ({7{victim[g]}} & 7'(7 * g));
      victim_recorded = victim_recorded | (victim[g] & group_recorded[g]);
      victim_owner_slot = victim_owner_slot | ({5{victim[g]}} & group_owner_slot[g]);
      victim_owner_generation = victim_owner_generation | ({8{victim[g]}} & group_owner_generation[g]);
      victim_handover_count = victim_handover_count | ({3{victim[g]}} & group_handover_count[g]);
    end
  end

  assign next_handover_count = victim_handover_count + 3'd1;
  assign owner_select = SLOTS'(1) << victim_owner_slot;

  always_comb begin
    owner_generation = '0;
    for (int s = 0; s < SLOTS; s++) begin
      owner_generation = owner_generation | ({8{owner_select[s]}} & slot_generation[s]);
    end
  end

  assign old_owner_valid = victim_recorded & owner_generation == victim_owner_generation;

  // Slot control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_generation <= '0;
      slot_owns <= '0;
      successor_valid <= '0;
      replace_select <= SLOTS'(1);
      replace_slot <= '0;
      previous_select <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        // Hand the victim group from its owner to the candidate
        if (handover_start & slot_owns[s] & slot_group[s] == victim_group) begin
          slot_owns[s] <= 1'b0;
        end
        if (handover_start & candidate_select[s]) begin
          slot_owns[s] <= 1'b1;
        end

        // A successor is forgotten when its slot is renewed
        if (request_miss & successor_slot[s] == replace_slot) begin
          successor_valid[s] <= 1'b0;
        end

        // Learn the successor of the previous region
        if (learn_select[s]) begin
          successor_valid[s] <= ~(request_miss & |(replace_select & looked_select));
        end

        // A miss renews the slot last, so it wins over a handover or a successor in the same cycle
        if (request_miss & replace_select[s]) begin
          slot_valid[s] <= 1'b1;
          slot_generation[s] <= slot_generation[s] + 8'd1;
          slot_owns[s] <= 1'b0;
          successor_valid[s] <= 1'b0;
        end
      end

      if (request_miss) begin
        replace_select <= {replace_select[SLOTS-2:0], replace_select[SLOTS-1]};
        replace_slot <= replace_slot + 5'd1;
      end

      if (request_valid) begin
        previous_select <= current_select;
      end
    end
  end

  // Slot data
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (handover_start & candidate_select[s]) begin
        slot_group[s] <= victim_group;
        slot_base_row[s] <= victim_base_row;
        slot_handover_count[s] <= next_handover_count;
      end
      if (learn_select[s]) begin
        successor_slot[s] <= looked_slot;
      end
    end

    if (request_valid) begin
      previous_slot <= current_slot;
    end
  end

  // Region numbers, written only on a miss
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        region_clk;
    logic [38:0] region;

    bpu_clock_gate u_region_gate (
      .clk         (clk),
      .enable      (request_miss & replace_select[s]),
      .test_enable (scan_en),
      .gated_clk   (region_clk)
    );

    always_ff @(posedge region_clk) begin
      region <= request_region;
    end

    assign slot_region[s] = region;
  end

  // Group control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_recorded <= '0;
      group_handover_count <= '0;
      age <= '1;
      lru_select <= GROUPS'(1);
      second_select <= GROUPS'(2);
    end else begin
      age <= age_next;
      lru_select <= lru_next;
      second_select <= second_next;
      for (int g = 0; g < GROUPS; g++) begin
        if (handover_start & victim[g]) begin
          group_recorded[g] <= 1'b1;
          group_handover_count[g] <= next_handover_count;
        end
      end
    end
  end

  // Group owners
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (handover_start & victim[g]) begin
        group_owner_slot[g] <= candidate_slot;
        group_owner_generation[g] <= candidate_generation;
      end
    end
  end

  // Prefetch broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end else begin
      prefetch_valid <= handover_start;
    end
  end

  always_ff @(posedge clk) begin
    if (handover_start) begin
      prefetch_group <= victim_group;
      prefetch_handover_count <= next_handover_count;
      prefetch_new_slot <= candidate_slot;
      prefetch_new_generation <= candidate_generation;
      prefetch_old_valid <= old_owner_valid;
      prefetch_old_slot <= victim_owner_slot;
      prefetch_old_generation <= victim_owner_generation;
    end
  end

  // Track the fills of the eight banks
  logic [7:0]  fill_pending;
  logic [7:0]  fill_remaining;
  logic [15:0] landing_count;

  assign fill_remaining = fill_pending & ~fill_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= '0;
      fill_busy <= 1'b0;
      landing_cycles <= '0;
      handover_count <= '0;
    end else if (handover_start) begin
      fill_pending <= '1;
      fill_busy <= 1'b1;
      handover_count <= handover_count + 32'd1;
    end else begin
      fill_pending <= fill_remaining;
      fill_busy <= |fill_remaining;
      if (fill_busy & ~|fill_remaining) begin
        landing_cycles <= landing_count;
      end
    end
  end

  // Count from the broadcast cycle, saturating
  always_ff @(posedge clk) begin
    if (handover_start) begin
      landing_count <= '0;
    end else if (fill_busy & ~&landing_count) begin
      landing_count <= landing_count + 16'd1;
    end
  end

endmodule
