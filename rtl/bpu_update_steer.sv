// Update port and bank steering

module bpu_update_steer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        initialized,
  input  logic        upd_valid,
  input  logic [71:0] upd_data,
  output logic        upd_ready,
  output logic        history_advance,
  output logic        history_taken,
  output logic [7:0]  bank_valid,
  output logic [59:0] bank_data,
  input  logic [7:0]  bank_credit
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  // Port registers
  logic        accept;
  logic        update_valid;
  logic [71:0] update;
  logic        port_clk;

  assign accept = upd_valid & upd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= accept;
    end
  end

  bpu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    update <= upd_data;
  end

  // Update fields
  logic [2:0]  bank;
  logic [2:0]  slot;
  logic        conditional;
  logic        taken;
  logic        mispredict;
  logic        alternate;
  logic [9:0]  bimodal_index;
  logic [1:0]  bimodal_counter;
  logic [2:0]  provider;
  logic [6:0]  provider_row;
  logic [10:0] provider_tag;
  logic [2:0]  provider_counter;
  logic [1:0]  provider_useful;
  logic [2:0]  allocation;
  logic [6:0]  allocation_row;
  logic [10:0] allocation_tag;
  logic [2:0]  handover;

  assign bank = update[2:0];
  assign slot = update[5:3];
  assign conditional = update[6];
  assign taken = update[7];
  assign mispredict = update[8];
  assign alternate = update[9];
  assign bimodal_index = update[19:10];
  assign bimodal_counter = update[21:20];
  assign provider = update[24:22];
  assign provider_row = update[31:25];
  assign provider_tag = update[42:32];
  assign provider_counter = update[45:43];
  assign provider_useful = update[47:46];
  assign allocation = update[50:48];
  assign allocation_row = update[57:51];
  assign allocation_tag = update[68:58];
  assign handover = update[71:69];

  // Drop updates that would change nothing
  logic provider_tagged;
  logic allocation_requested;
  logic provider_direction;
  logic provider_right;
  logic provider_saturated;
  logic useful_unchanged;
  logic bimodal_saturated;
  logic unchanged;
  logic keep;

  assign provider_tagged = provider >= 3'd1 && provider <= 3'd4 && provider_row < 7'd126;
  assign allocation_requested = mispredict && allocation >= 3'd1 && allocation <= 3'd4 && !(provider_tagged && allocation == provider) && allocation_row < 7'd126;
  assign provider_direction = provider_counter[2];
  assign provider_right = provider_direction == taken;
  assign provider_saturated = taken ? provider_counter == 3'd7 : provider_counter == 3'd0;
  assign useful_unchanged = provider_direction == alternate || (provider_right && provider_useful == 2'd3) || (!provider_right && provider_useful == 2'd0);
  assign bimodal_saturated = taken ? bimodal_counter == 2'd3 : bimodal_counter == 2'd0;
  assign unchanged = !allocation_requested && (provider_tagged ? provider_saturated && useful_unchanged : bimodal_saturated);
  assign keep = update_valid & conditional & ~unchanged;

  // Every conditional update advances the history, kept or dropped
  assign history_advance = update_valid & conditional;
  assign history_taken = taken;

  // Bank port registers
  logic [7:0] keep_select;
  logic       bank_clk;

  assign keep_select = keep ? 8'b1 << bank : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= keep_select;
    end
  end

  bpu_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_data <= {handover, allocation_tag, allocation_row, allocation_requested ? allocation : 3'd0, provider_tag, provider_row, provider, bimodal_index, alternate, taken, slot};
  end

  // Register the credits that return from the far banks
  logic [7:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= bank_credit;
    end
  end

  // Count free queue places per bank
  logic [7:0][2:0] credits;
  logic [7:0][2:0] credits_next;
  logic [7:0]      room_for_one;
  logic [7:0]      room_for_two;
  logic [7:0]      accept_select;
  logic            ready_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      credits_next[b] = credits[b] + 3'(credit_return[b]) - 3'(keep_select[b]);
      room_for_one[b] = credits_next[b] >= 3'd1;
      room_for_two[b] = credits_next[b] >= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !initialized) begin
      credits <= {8{QUEUE_DEPTH}};
    end else begin
      credits <= credits_next;
    end
  end

  // An update accepted now is not counted yet, so its bank needs room for two
  assign accept_select = accept ? 8'b1 << upd_data[2:0] : '0;
  assign ready_next = &((accept_select & room_for_two) | (~accept_select & room_for_one));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= initialized & ready_next;
    end
  end

endmodule
