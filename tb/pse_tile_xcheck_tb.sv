`timescale 1ns/1ps

module pse_tile_xcheck_tb;

  import pse_pkg::*;

  // ID register value from the Dolly-PSE interface, section Registers, written
  // here and not taken from pse_pkg.
  localparam logic [31:0] SPEC_ID = 32'h5053_4501;

  // CLOCKS
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk = ~clk;
      if (clk) begin
        s_axil_aclk = ~s_axil_aclk;
      end
    end
  end

  // DUT
  logic                   rst_n = 1'b0;
  logic [255:0]           s_axis_tdata = '0;
  logic [31:0]            s_axis_tkeep = '0;
  logic                   s_axis_tlast = 1'b0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tready;
  logic [63:0]            m_result_data;
  logic                   m_result_valid;
  logic                   m_result_ready = 1'b0;
  logic                   s_axil_aresetn = 1'b0;
  logic [11:0]            s_axil_awaddr = '0;
  logic                   s_axil_awvalid = 1'b0;
  logic                   s_axil_awready;
  logic [31:0]            s_axil_wdata = '0;
  logic [3:0]             s_axil_wstrb = '0;
  logic                   s_axil_wvalid = 1'b0;
  logic                   s_axil_wready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready = 1'b0;
  logic [11:0]            s_axil_araddr = '0;
  logic                   s_axil_arvalid = 1'b0;
  logic                   s_axil_arready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready = 1'b0;
  logic                   scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  pse_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_result_data(m_result_data),
    .m_result_valid(m_result_valid),
    .m_result_ready(m_result_ready),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // UNKNOWN OUTPUTS
  bit released = 1'b0;
  int unknowns = 0;

  always @(posedge clk) begin
    if (released) begin
      if ($isunknown(s_axis_tready)) begin
        unknowns++;
        $display("s_axis_tready is %b at %0t", s_axis_tready, $time);
      end
      if ($isunknown(m_result_valid)) begin
        unknowns++;
        $display("m_result_valid is %b at %0t", m_result_valid, $time);
      end
    end
  end

  always @(posedge s_axil_aclk) begin
    if (released) begin
      if ($isunknown(s_axil_awready) || $isunknown(s_axil_wready) || $isunknown(s_axil_bvalid)
          || $isunknown(s_axil_bresp) || $isunknown(s_axil_arready) || $isunknown(s_axil_rvalid)
          || $isunknown(s_axil_rresp)) begin
        unknowns++;
        $display("awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b at %0t",
                 s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                 s_axil_arready, s_axil_rvalid, s_axil_rresp, $time);
      end
    end
  end

  // SEQUENCE
  int count;
  int beat;

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    @(posedge s_axil_aclk);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    count = 0;
    @(posedge s_axil_aclk);
    while (s_axil_awready !== 1'b1 && count < 200) begin
      @(posedge s_axil_aclk);
      count++;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    while (s_axil_bvalid !== 1'b1 && count < 400) begin
      @(posedge s_axil_aclk);
      count++;
    end
    if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== 2'b00) begin
      unknowns++;
      $display("write to %h gave bvalid %b bresp %b", address, s_axil_bvalid, s_axil_bresp);
    end
    @(posedge s_axil_aclk);
  endtask

  initial begin

    // BOTH RESETS AT THEIR MINIMUM LENGTHS
    @(posedge s_axil_aclk);
    rst_n <= 1'b0;
    s_axil_aresetn <= 1'b0;
    repeat (8) @(posedge s_axil_aclk);
    s_axil_aresetn <= 1'b1;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    released <= 1'b1;

    // IDLE
    repeat (100) @(posedge clk);

    // DEFAULT ROUTE IN GROUP 0
    // The table SRAMs start unknown, so a walk needs one group written before it can end.
    write_register(12'h200, 32'h0000_0000);
    write_register(12'h204, 32'hC000_0000);
    for (int w = 2; w < 8; w++) begin
      write_register(12'h200 + 12'(4 * w), 32'h0);
    end
    write_register(12'h220, 32'h0);
    write_register(12'h224, 32'h1);

    // ONE PACKET
    m_result_ready <= 1'b1;
    count = 0;
    while (s_axis_tready !== 1'b1 && count < 200) begin
      @(posedge clk);
      count++;
    end
    s_axis_tdata <= {8{32'h0102_0304}};
    s_axis_tkeep <= '1;
    s_axis_tlast <= 1'b0;
    s_axis_tvalid <= 1'b1;
    beat = 0;
    while (beat < 2 && count < 400) begin
      @(posedge clk);
      count++;
      if (s_axis_tready === 1'b1) begin
        beat++;
        s_axis_tdata <= {8{32'h0506_0708}};
        s_axis_tlast <= 1'b1;
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
    count = 0;
    while (!(m_result_valid === 1'b1 && m_result_ready) && count < 2000) begin
      @(posedge clk);
      count++;
    end
    if (count >= 2000) begin
      unknowns++;
      $display("no result for the packet");
    end

    // ONE REGISTER READ
    @(posedge s_axil_aclk);
    s_axil_araddr <= 12'h000;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    s_axil_bready <= 1'b1;
    count = 0;
    @(posedge s_axil_aclk);
    while (s_axil_arready !== 1'b1 && count < 200) begin
      @(posedge s_axil_aclk);
      count++;
    end
    s_axil_arvalid <= 1'b0;
    while (s_axil_rvalid !== 1'b1 && count < 400) begin
      @(posedge s_axil_aclk);
      count++;
    end
    if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== SPEC_ID) begin
      unknowns++;
      $display("register read gave rvalid %b rdata %h", s_axil_rvalid, s_axil_rdata);
    end
    repeat (20) @(posedge clk);

    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d unknown samples)", unknowns);
    end
    $finish;
  end

endmodule
