// Jannu-BPU top level

module bpu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_valid,
  input  logic [49:0]  fetch_addr,
  output logic         fetch_ready,
  output logic         pred_valid,
  output logic [7:0]   pred_taken,
  output logic [175:0] pred_meta,
  input  logic         upd_valid,
  input  logic [71:0]  upd_data,
  output logic         upd_ready,
  input  logic         axi_rst_n,
  input  logic         axi_awvalid,
  input  logic [11:0]  axi_awaddr,
  output logic         axi_awready,
  input  logic         axi_wvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_wready,
  output logic         axi_bvalid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_bready,
  input  logic         axi_arvalid,
  input  logic [11:0]  axi_araddr,
  output logic         axi_arready,
  output logic         axi_rvalid,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         axi_rready,
  output logic         axi_phase,
  output logic         sensor_alarm,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset port registers
  logic reset_port_n;
  logic axi_reset_port_n;

  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
  end

  // Sampled on clk, because the AXI clock itself depends on this reset
  always_ff @(posedge clk) begin
    axi_reset_port_n <= axi_rst_n;
  end

  // Core reset fan-out
  logic [7:0] bank_reset_n;
  logic       control_reset_n;
  logic       history_reset_n;
  logic       hash_reset_n;
  logic       tracker_reset_n;
  logic       steer_reset_n;
  logic       response_reset_n;

  always_ff @(posedge clk) begin
    bank_reset_n <= {8{reset_port_n}};
    control_reset_n <= reset_port_n;
    history_reset_n <= reset_port_n;
    hash_reset_n <= reset_port_n;
    tracker_reset_n <= reset_port_n;
    steer_reset_n <= reset_port_n;
    response_reset_n <= reset_port_n;
  end

  // AXI clock and reset
  logic axi_clk;
  logic axi_logic_reset_n;

  bpu_clock_divider u_clock_divider (
    .clk               (clk),
    .scan_en           (scan_en),
    .core_reset_n      (reset_port_n),
    .axi_reset_n       (axi_reset_port_n),
    .axi_clk           (axi_clk),
    .axi_phase         (axi_phase),
    .axi_logic_reset_n (axi_logic_reset_n)
  );

  // Bank signals
  logic [7:0]       lookup_valid;
  logic [2:0]       lookup_bank;
  logic [9:0]       lookup_bimodal_index;
  logic [27:0]      lookup_row;
  logic [43:0]      lookup_tag;
  logic [2:0]       lookup_handover_count;
  logic [7:0]       result_valid;
  logic [7:0][7:0]  result_taken;
  logic [7:0][87:0] result_meta;
  logic [7:0]       update_valid;
  logic [59:0]      update_data;
  logic [7:0]       update_credit;
  logic             prefetch_valid;
  logic [4:0]       prefetch_group;
  logic [2:0]       prefetch_handover_count;
  logic [4:0]       prefetch_new_slot;
  logic [7:0]       prefetch_new_generation;
  logic             prefetch_old_valid;
  logic [4:0]       prefetch_old_slot;
  logic [7:0]       prefetch_old_generation;
  logic [7:0]       fill_done;
  logic [7:0]       stall_request;
  logic [7:0]       init_done;

  // Wait for every bank to start and then finish its table initialization
  logic initialization_seen;
  logic initialized;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      initialization_seen <= 1'b0;
      initialized <= 1'b0;
    end else begin
      if (!(&init_done)) begin
        initialization_seen <= 1'b1;
      end
      if (initialization_seen & (&init_done)) begin
        initialized <= 1'b1;
      end
    end
  end

  // Fetch port; a starvation request of any bank takes one cycle of fetch_ready
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= initialized & ~|stall_request;
    end
  end

  logic        fetch_accept;
  logic        request_valid;
  logic [49:0] request_address;
  logic        fetch_clk;

  assign fetch_accept = fetch_valid & fetch_ready;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= fetch_accept;
    end
  end

  bpu_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_accept),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    request_address <= fetch_addr;
  end

  // Global history
  logic        history_advance;
  logic        history_taken;
  logic [31:0] index_fold;
  logic [43:0] tag_fold;
  logic [39:0] tag_fold2;

  bpu_history u_history (
    .clk        (clk),
    .rst_n      (history_reset_n),
    .advance    (history_advance),
    .taken      (history_taken),
    .index_fold (index_fold),
    .tag_fold   (tag_fold),
    .tag_fold2  (tag_fold2)
  );

  // Region tracker
  logic        fill_enable;
  logic        fill_enable_core;
  logic        region_owns_group;
  logic [6:0]  region_base_row;
  logic [2:0]  region_handover_count;
  logic        fill_busy;
  logic [15:0] landing_cycles;
  logic [31:0] handover_count;

  always_ff @(posedge clk) begin
    fill_enable_core <= fill_enable;
  end

  bpu_region_tracker u_region_tracker (
    .clk                     (clk),
    .rst_n                   (tracker_reset_n),
    .scan_en                 (scan_en),
    .fill_enable             (fill_enable_core),
    .request_valid           (request_valid),
    .request_region          (request_address[49:11]),
    .region_owns_group       (region_owns_group),
    .region_base_row         (region_base_row),
    .region_handover_count   (region_handover_count),
    .prefetch_valid          (prefetch_valid),
    .prefetch_group          (prefetch_group),
    .prefetch_handover_count (prefetch_handover_count),
    .prefetch_new_slot       (prefetch_new_slot),
    .prefetch_new_generation (prefetch_new_generation),
    .prefetch_old_valid      (prefetch_old_valid),
    .prefetch_old_slot       (prefetch_old_slot),
    .prefetch_old_generation (prefetch_old_generation),
    .fill_done               (fill_done),
    .fill_busy               (fill_busy),
    .landing_cycles          (landing_cycles),
    .handover_count          (handover_count)
  );

  // Hash
  bpu_hash u_hash (
    .clk                   (clk),
    .rst_n                 (hash_reset_n),
    .scan_en               (scan_en),
    .request_valid         (request_valid),
    .request_address       (request_address[13:0]),
    .index_fold            (index_fold),
    .tag_fold              (tag_fold),
    .tag_fold2             (tag_fold2),
    .region_owns_group     (region_owns_group),
    .region_base_row       (region_base_row),
    .region_handover_count (region_handover_count),
    .lookup_valid          (lookup_valid),
    .lookup_bank           (lookup_bank),
    .lookup_bimodal_index  (lookup_bimodal_index),
    .lookup_row            (lookup_row),
    .lookup_tag            (lookup_tag),
    .lookup_handover_count (lookup_handover_count)
  );

  // Updates
  bpu_update_steer u_update_steer (
    .clk             (clk),
    .rst_n           (steer_reset_n),
    .scan_en         (scan_en),
    .initialized     (initialized),
    .upd_valid       (upd_valid),
    .upd_data        (upd_data),
    .upd_ready       (upd_ready),
    .history_advance (history_advance),
    .history_taken   (history_taken),
    .bank_valid      (update_valid),
    .bank_data       (update_data),
    .bank_credit     (update_credit)
  );

  // Predictions
  bpu_response u_response (
    .clk           (clk),
    .rst_n         (response_reset_n),
    .scan_en       (scan_en),
    .request_valid (|lookup_valid),
    .request_meta  ({lookup_handover_count, lookup_tag, lookup_row, lookup_bimodal_index, lookup_bank}),
    .result_valid  (result_valid),
    .result_taken  (result_taken),
    .result_meta   (result_meta),
    .pred_valid    (pred_valid),
    .pred_taken    (pred_taken),
    .pred_meta     (pred_meta)
  );

  // Sensor
  logic [3:0] sensor_config;
  logic       sensor_alarm_raw;
  logic       status_alarm;

  droop_sensor u_sensor (
    .clk       (clk),
    .\config   (sensor_config),
    .alarm     (sensor_alarm_raw)
  );

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      sensor_alarm <= 1'b0;
      status_alarm <= 1'b0;
    end else begin
      sensor_alarm <= sensor_alarm_raw;
      status_alarm <= sensor_alarm_raw & initialized;
    end
  end

  // AXI4-Lite slave and registers
  logic        write_enable;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic        read_error;

  bpu_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .rst_n         (axi_logic_reset_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awaddr    (axi_awaddr),
    .axi_awready   (axi_awready),
    .axi_wvalid    (axi_wvalid),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wready    (axi_wready),
    .axi_bvalid    (axi_bvalid),
    .axi_bresp     (axi_bresp),
    .axi_bready    (axi_bready),
    .axi_arvalid   (axi_arvalid),
    .axi_araddr    (axi_araddr),
    .axi_arready   (axi_arready),
    .axi_rvalid    (axi_rvalid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rready    (axi_rready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  bpu_registers u_registers (
    .axi_clk             (axi_clk),
    .rst_n               (axi_logic_reset_n),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_error         (write_error),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_error          (read_error),
    .core_ready          (initialized),
    .core_fill_busy      (fill_busy),
    .core_alarm          (status_alarm),
    .core_landing_cycles (landing_cycles),
    .core_handover_count (handover_count),
    .fill_enable         (fill_enable),
    .sensor_config       (sensor_config)
  );

  // Banks
  bpu_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_reset_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .lk_valid     (lookup_valid[0]),
    .lk_bim_index (lookup_bimodal_index),
    .lk_row       (lookup_row),
    .lk_tag       (lookup_tag),
    .rs_valid     (result_valid[0]),
    .rs_taken     (result_taken[0]),
    .rs_meta      (result_meta[0]),
    .up_valid     (update_valid[0]),
    .up_data      (update_data),
    .up_credit    (update_credit[0]),
    .pf_valid     (prefetch_valid),
    .pf_group     (prefetch_group),
    .pf_hcount    (prefetch_handover_count),
    .pf_new_slot  (prefetch_new_slot),
    .pf_new_gen   (prefetch_new_generation),
    .pf_old_valid (prefetch_old_valid),
    .pf_old_slot  (prefetch_old_slot),
    .pf_old_gen   (prefetch_old_generation),
    .fill_done    (fill_done[0]),
    .stall_req    (stall_request[0]),
    .init_done    (init_done[0])
  );

  bpu_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_reset_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .lk_valid     (lookup_valid[1]),
    .lk_bim_index (lookup_bimodal_index),
    .lk_row       (lookup_row),
    .lk_tag       (lookup_tag),
    .rs_valid     (result_valid[1]),
    .rs_taken     (result_taken[1]),
    .rs_meta      (result_meta[1]),
    .up_valid     (update_valid[1]),
    .up_data      (update_data),
    .up_credit    (update_credit[1]),
    .pf_valid     (prefetch_valid),
    .pf_group     (prefetch_group),
    .pf_hcount    (prefetch_handover_count),
    .pf_new_slot  (prefetch_new_slot),
    .pf_new_gen   (prefetch_new_generation),
    .pf_old_valid (prefetch_old_valid),
    .pf_old_slot  (prefetch_old_slot),
    .pf_old_gen   (prefetch_old_generation),
    .fill_done    (fill_done[1]),
    .stall_req    (stall_request[1]),
    .init_done    (init_done[1])
  );

  bpu_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_reset_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .lk_valid     (lookup_valid[2]),
    .lk_bim_index (lookup_bimodal_index),
    .lk_row       (lookup_row),
    .lk_tag       (lookup_tag),
    .rs_valid     (result_valid[2]),
    .rs_taken     (result_taken[2]),
    .rs_meta      (result_meta[2]),
    .up_valid     (update_valid[2]),
    .up_data      (update_data),
    .up_credit    (update_credit[2]),
    .pf_valid     (prefetch_valid),
    .pf_group     (prefetch_group),
    .pf_hcount    (prefetch_handover_count),
    .pf_new_slot  (prefetch_new_slot),
    .pf_new_gen   (prefetch_new_generation),
    .pf_old_valid (prefetch_old_valid),
    .pf_old_slot  (prefetch_old_slot),
    .pf_old_gen   (prefetch_old_generation),
    .fill_done    (fill_done[2]),
    .stall_req    (stall_request[2]),
    .init_done    (init_done[2])
  );

  bpu_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_reset_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .lk_valid     (lookup_valid[3]),
    .lk_bim_index (lookup_bimodal_index),
    .lk_row       (lookup_row),
    .lk_tag       (lookup_tag),
    .rs_valid     (result_valid[3]),
    .rs_taken     (result_taken[3]),
    .rs_meta      (result_meta[3]),
    .up_valid     (update_valid[3]),
    .up_data      (update_data),
    .up_credit    (update_credit[3]),
    .pf_valid     (prefetch_valid),
    .pf_group     (prefetch_group),
    .pf_hcount    (prefetch_handover_count),
    .pf_new_slot  (prefetch_new_slot),
    .pf_new_gen   (prefetch_new_generation),
    .pf_old_valid (prefetch_old_valid),
    .pf_old_slot  (prefetch_old_slot),
    .pf_old_gen   (prefetch_old_generation),
    .fill_done    (fill_done[3]),
    .stall_req    (stall_request[3]),
    .init_done    (init_done[3])
  );

  bpu_bank u_bank4 (
    .clk          (clk),
    .rst_n        (bank_reset_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .lk_valid     (lookup_valid[4]),
    .lk_bim_index (lookup_bimodal_index),
    .lk_row       (lookup_row),
    .lk_tag       (lookup_tag),
    .rs_valid     (result_valid[4]),
    .rs_taken     (result_taken[4]),
    .rs_meta      (result_meta[4]),
    .up_valid     (update_valid[4]),
    .up_data      (update_data),
    .up_credit    (update_credit[4]),
    .pf_valid     (prefetch_valid),
    .pf_group     (prefetch_group),
    .pf_hcount    (prefetch_handover_count),
    .pf_new_slot  (prefetch_new_slot),
    .pf_new_gen   (prefetch_new_generation),
    .pf_old_valid (prefetch_old_valid),
    .pf_old_slot  (prefetch_old_slot),
    .pf_old_gen   (prefetch_old_generation),
    .fill_done    (fill_done[4]),
    .stall_req    (stall_request[4]),
    .init_done    (init_done[4])
  );

  bpu_bank u_bank5 (
    .clk          (clk),
    .rst_n        (bank_reset_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .lk_valid     (lookup_valid[5]),
    .lk_bim_index (lookup_bimodal_index),
    .lk_row       (lookup_row),
    .lk_tag       (lookup_tag),
    .rs_valid     (result_valid[5]),
    .rs_taken     (result_taken[5]),
    .rs_meta      (result_meta[5]),
    .up_valid     (update_valid[5]),
    .up_data      (update_data),
    .up_credit    (update_credit[5]),
    .pf_valid     (prefetch_valid),
    .pf_group     (prefetch_group),
    .pf_hcount    (prefetch_handover_count),
    .pf_new_slot  (prefetch_new_slot),
    .pf_new_gen   (prefetch_new_generation),
    .pf_old_valid (prefetch_old_valid),
    .pf_old_slot  (prefetch_old_slot),
    .pf_old_gen   (prefetch_old_generation),
    .fill_done    (fill_done[5]),
    .stall_req    (stall_request[5]),
    .init_done    (init_done[5])
  );

  bpu_bank u_bank6 (
    .clk          (clk),
    .rst_n        (bank_reset_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .lk_valid     (lookup_valid[6]),
    .lk_bim_index (lookup_bimodal_index),
    .lk_row       (lookup_row),
    .lk_tag       (lookup_tag),
    .rs_valid     (result_valid[6]),
    .rs_taken     (result_taken[6]),
    .rs_meta      (result_meta[6]),
    .up_valid     (update_valid[6]),
    .up_data      (update_data),
    .up_credit    (update_credit[6]),
    .pf_valid     (prefetch_valid),
    .pf_group     (prefetch_group),
    .pf_hcount    (prefetch_handover_count),
    .pf_new_slot  (prefetch_new_slot),
    .pf_new_gen   (prefetch_new_generation),
    .pf_old_valid (prefetch_old_valid),
    .pf_old_slot  (prefetch_old_slot),
    .pf_old_gen   (prefetch_old_generation),
    .fill_done    (fill_done[6]),
    .stall_req    (stall_request[6]),
    .init_done    (init_done[6])
  );

  bpu_bank u_bank7 (
    .clk          (clk),
    .rst_n        (bank_reset_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .lk_valid     (lookup_valid[7]),
    .lk_bim_index (lookup_bimodal_index),
    .lk_row       (lookup_row),
    .lk_tag       (lookup_tag),
    .rs_valid     (result_valid[7]),
    .rs_taken     (result_taken[7]),
    .rs_meta      (result_meta[7]),
    .up_valid     (update_valid[7]),
    .up_data      (update_data),
    .up_credit    (update_credit[7]),
    .pf_valid     (prefetch_valid),
    .pf_group     (prefetch_group),
    .pf_hcount    (prefetch_handover_count),
    .pf_new_slot  (prefetch_new_slot),
    .pf_new_gen   (prefetch_new_generation),
    .pf_old_valid (prefetch_old_valid),
    .pf_old_slot  (prefetch_old_slot),
    .pf_old_gen   (prefetch_old_generation),
    .fill_done    (fill_done[7]),
    .stall_req    (stall_request[7]),
    .init_done    (init_done[7])
  );

endmodule
