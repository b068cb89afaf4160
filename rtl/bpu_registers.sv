// Control and status registers

module bpu_registers (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [11:0] write_address,
  // Every writable field lies in byte 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        write_error,
  input  logic [11:0] read_address,
  output logic [31:0] read_data,
  output logic        read_error,
  input  logic        core_ready,
  input  logic        core_fill_busy,
  input  logic        core_alarm,
  input  logic [15:0] core_landing_cycles,
  input  logic [31:0] core_handover_count,
  output logic        fill_enable,
  output logic [3:0]  sensor_config
);

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] SENSOR_CONFIG_OFFSET = 12'h00C;
  localparam logic [11:0] LANDING_CYCLES_OFFSET = 12'h010;
  localparam logic [11:0] HANDOVER_COUNT_OFFSET = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4A42_5055;

  // Copy the core fields on every AXI edge, with no logic between the clocks
  logic [2:0]  status;
  logic [15:0] landing_cycles;
  logic [31:0] handover_count;

  always_ff @(posedge axi_clk) begin
    status <= {core_alarm, core_fill_busy, core_ready};
    landing_cycles <= core_landing_cycles;
    handover_count <= core_handover_count;
  end

  // Decode addresses
  function automatic logic listed(input logic [11:0] address);
    case (address)
      ID_OFFSET,
      CONTROL_OFFSET,
      STATUS_OFFSET,
      SENSOR_CONFIG_OFFSET,
      LANDING_CYCLES_OFFSET,
      HANDOVER_COUNT_OFFSET: listed = 1'b1;
      default:               listed = 1'b0;
    endcase
  endfunction

  assign write_error = ~listed(write_address);
  assign read_error = ~listed(read_address);

  // Writable fields, all in byte 0
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      fill_enable <= 1'b1;
      sensor_config <= 4'h8;
    end else if (write_enable & write_strobe[0]) begin
      if (write_address == CONTROL_OFFSET) begin
        fill_enable <= write_data[0];
      end
      if (write_address == SENSOR_CONFIG_OFFSET) begin
        sensor_config <= write_data[3:0];
      end
    end
  end

  // Read data
  always_comb begin
    case (read_address)
      ID_OFFSET:             read_data = ID_VALUE;
      CONTROL_OFFSET:        read_data = {31'b0, fill_enable};
      STATUS_OFFSET:         read_data = {29'b0, status};
      SENSOR_CONFIG_OFFSET:  read_data = {28'b0, sensor_config};
      LANDING_CYCLES_OFFSET: read_data = {16'b0, landing_cycles};
      HANDOVER_COUNT_OFFSET: read_data = handover_count;
      default:               read_data = '0;
    endcase
  end

endmodule
