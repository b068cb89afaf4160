// AXI4-Lite slave

module bpu_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_awvalid,
  input  logic [11:0] axi_awaddr,
  output logic        axi_awready,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_wready,
  output logic        axi_bvalid,
  output logic [1:0]  axi_bresp,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [11:0] axi_araddr,
  output logic        axi_arready,
  output logic        axi_rvalid,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        axi_rready,
  output logic        write_enable,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Take address and data together, one write at a time
  logic write_ready;
  logic write_fire;

  assign write_fire = write_ready & axi_awvalid & axi_wvalid;
  assign write_enable = write_fire;
  assign write_address = axi_awaddr;
  assign write_data = axi_wdata;
  assign write_strobe = axi_wstrb;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      write_ready <= ~write_ready & ~axi_bvalid & axi_awvalid & axi_wvalid;
      if (write_fire) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= write_error ? SLVERR : OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  // One read at a time
  logic read_ready;
  logic read_fire;

  assign read_fire = read_ready & axi_arvalid;
  assign read_address = axi_araddr;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= OKAY;
    end else begin
      read_ready <= ~read_ready & ~axi_rvalid & axi_arvalid;
      if (read_fire) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= read_data;
        axi_rresp <= read_error ? SLVERR : OKAY;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign axi_arready = read_ready;

endmodule
