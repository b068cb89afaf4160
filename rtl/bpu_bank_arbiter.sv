// Bank macro arbiter

module bpu_bank_arbiter #(
  parameter int LANES = 2
) (
  input  logic                    init_active,
  input  logic [7:0]              init_row,

  input  logic                    lookup_valid,
  input  logic [7:0]              lookup_bimodal_row,
  input  logic [3:0]              lookup_claim,
  input  logic [3:0][6:0]         lookup_rows,

  input  logic                    provider_request,
  input  logic                    provider_bimodal,
  input  logic [1:0]              provider_table,
  input  logic                    provider_write,
  input  logic [7:0]              provider_row,
  input  logic [63:0]             provider_write_data,
  input  logic                    provider_starved,
  output logic                    provider_grant,

  input  logic                    allocation_request,
  input  logic [1:0]              allocation_table,
  input  logic                    allocation_write,
  input  logic [6:0]              allocation_row,
  input  logic [63:0]             allocation_write_data,
  input  logic                    allocation_starved,
  output logic                    allocation_grant,

  input  logic [LANES-1:0]        lane_hot_request,
  input  logic [LANES-1:0][1:0]   lane_hot_table,
  input  logic [LANES-1:0]        lane_hot_write,
  input  logic [LANES-1:0][6:0]   lane_hot_row,
  input  logic [LANES-1:0][63:0]  lane_hot_write_data,
  input  logic [LANES-1:0]        lane_hot_starved,
  output logic [LANES-1:0]        lane_hot_grant,

  input  logic [LANES-1:0]        lane_store_request,
  input  logic [LANES-1:0]        lane_store_select,
  input  logic [LANES-1:0]        lane_store_write,
  input  logic [LANES-1:0][7:0]   lane_store_row,
  input  logic [LANES-1:0][127:0] lane_store_write_data,
  output logic [LANES-1:0]        lane_store_grant,

  output logic                    bimodal_enable,
  output logic                    bimodal_write_enable,
  output logic [7:0]              bimodal_address,
  output logic [63:0]             bimodal_write_data,

  output logic [3:0]              table_enable,
  output logic [3:0]              table_write_enable,
  output logic [3:0][6:0]         table_address,
  output logic [3:0][63:0]        table_write_data,

  output logic [1:0]              store_enable,
  output logic [1:0]              store_write_enable,
  output logic [1:0][7:0]         store_address,
  output logic [1:0][127:0]       store_write_data
);

  // Bimodal table
  logic bimodal_update_grant;

  assign bimodal_update_grant = !init_active && !lookup_valid && provider_request && provider_bimodal;
  assign bimodal_enable = init_active || lookup_valid || (provider_request && provider_bimodal);
  assign bimodal_write_enable = init_active || (bimodal_update_grant && provider_write);
  assign bimodal_address = init_active ? init_row : (lookup_valid ? lookup_bimodal_row : provider_row);
  assign bimodal_write_data = init_active ? {32{2'b01}} : provider_write_data;

  // Tagged tables
  logic [3:0] update_grant;
  logic [3:0] lane_grant;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic        provider_hit;
      logic        allocation_hit;
      logic        lane_hit;
      logic        lane_starved;
      logic        lane_write;
      logic [6:0]  lane_row;
      logic [63:0] lane_data;
      logic        open;
      logic        update_wins;

      provider_hit = provider_request && !provider_bimodal && provider_table == 2'(t);
      allocation_hit = allocation_request && allocation_table == 2'(t);

      lane_hit = 1'b0;
      lane_starved = 1'b0;
      lane_write = 1'b0;
      lane_row = 7'd0;
      lane_data = 64'd0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_hot_request[l] && lane_hot_table[l] == 2'(t)) begin
          lane_hit = 1'b1;
          lane_starved = lane_hot_starved[l];
          lane_write = lane_hot_write[l];
          lane_row = lane_hot_row[l];
          lane_data = lane_hot_write_data[l];
        end
      end

      // Let a starved fill access pass an update that is not starved
      open = !init_active && !lookup_claim[t];
      update_wins = (provider_hit && (provider_starved || !lane_starved))
                    || (allocation_hit && (allocation_starved || !lane_starved));
      update_grant[t] = open && update_wins;
      lane_grant[t] = open && lane_hit && !update_wins;

      table_enable[t] = init_active ? !init_row[7] : (lookup_claim[t] || provider_hit || allocation_hit || lane_hit);

      if (init_active) begin
        table_write_enable[t] = 1'b1;
        table_address[t] = init_row[6:0];
        table_write_data[t] = 64'd0;
      end else if (lookup_claim[t]) begin
        table_write_enable[t] = 1'b0;
        table_address[t] = lookup_rows[t];
        table_write_data[t] = 64'd0;
      end else if (provider_hit && update_wins) begin
        table_write_enable[t] = provider_write;
        table_address[t] = provider_row[6:0];
        table_write_data[t] = provider_write_data;
      end else if (allocation_hit && update_wins) begin
        table_write_enable[t] = allocation_write;
        table_address[t] = allocation_row;
        table_write_data[t] = allocation_write_data;
      end else begin
        table_write_enable[t] = lane_write;
        table_address[t] = lane_row;
        table_write_data[t] = lane_data;
      end
    end
  end

  assign provider_grant = provider_request && (provider_bimodal ? bimodal_update_grant : update_grant[provider_table]);
  assign allocation_grant = allocation_request && update_grant[allocation_table];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_hot_grant[l] = lane_hot_request[l] && lane_grant[lane_hot_table[l]];
      lane_store_grant[l] = lane_store_request[l] && !init_active;
    end
  end

  // Second-level stores
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic         hit;
      logic         write;
      logic [7:0]   row;
      logic [127:0] data;

      hit = 1'b0;
      write = 1'b0;
      row = 8'd0;
      data = 128'd0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_store_request[l] && lane_store_select[l] == 1'(s)) begin
          hit = 1'b1;
          write = lane_store_write[l];
          row = lane_store_row[l];
          data = lane_store_write_data[l];
        end
      end

      store_enable[s] = init_active || hit;
      store_write_enable[s] = init_active || write;
      store_address[s] = init_active ? init_row : row;
      store_write_data[s] = init_active ? 128'd0 : data;
    end
  end

endmodule
