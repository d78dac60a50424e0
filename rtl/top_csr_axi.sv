// AXI4-Lite slave of the register block on csr_clk, one transfer at a time.
module top_csr_axi
  import mcf_pkg::*;
(
  input  logic                                      csr_clk,
  input  logic                                      rst_n,
  input  logic                                      core_ready,

  // AXI4-LITE
  input  logic                                      axil_awvalid,
  output logic                                      axil_awready,
  // Byte address bits 1:0 are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CSR_ADDR_BITS-1:0]                  axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                      axil_wvalid,
  output logic                                      axil_wready,
  input  logic [CSR_DATA_BITS-1:0]                  axil_wdata,
  input  logic [CSR_DATA_BITS/8-1:0]                axil_wstrb,
  output logic                                      axil_bvalid,
  input  logic                                      axil_bready,
  output logic [1:0]                                axil_bresp,
  input  logic                                      axil_arvalid,
  output logic                                      axil_arready,
  // Byte address bits 1:0 are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CSR_ADDR_BITS-1:0]                  axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                      axil_rvalid,
  input  logic                                      axil_rready,
  output logic [CSR_DATA_BITS-1:0]                  axil_rdata,
  output logic [1:0]                                axil_rresp,

  // REQUEST TO THE CORE DOMAIN
  output logic                                      csr_request,
  output logic                                      csr_write,
  output logic [CSR_ADDR_BITS-3:0]                  csr_address,
  output logic [CSR_DATA_BITS-1:0]                  csr_wdata,
  output logic [CSR_DATA_BITS/8-1:0]                csr_wstrb,
  input  logic                                      csr_ack,
  input  logic                                      csr_busy,
  input  logic                                      csr_error,
  input  logic [CSR_DATA_BITS-1:0]                  csr_rdata
);

  logic                        write_ready;
  logic                        read_ready;
  logic                        bvalid;
  logic                        rvalid;
  logic                        error;
  logic                        idle;
  logic                        core_idle;
  logic                        write_take;
  logic                        read_take;
  logic                        complete;
  logic                        abort;

  // HANDSHAKES
  // The core side may still finish an access after a reset of this domain alone, so a new
  // transfer is taken only when it is idle.
  assign idle = !(write_ready || read_ready || csr_request || bvalid || rvalid);
  assign core_idle = core_ready && !csr_ack && !csr_busy;
  assign write_take = write_ready && core_ready && axil_awvalid && axil_wvalid;
  assign read_take = read_ready && core_ready && axil_arvalid;
  assign complete = csr_request && csr_ack;
  assign abort = csr_request && !csr_ack && !core_ready;

  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      csr_request <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      write_ready <= idle && core_idle && axil_awvalid && axil_wvalid;
      read_ready <= idle && core_idle && axil_arvalid && !(axil_awvalid && axil_wvalid);

      if (write_take || read_take) begin
        csr_request <= 1'b1;
      end else if (complete || abort) begin
        csr_request <= 1'b0;
      end

      if ((complete || abort) && csr_write) begin
        bvalid <= 1'b1;
      end else if (axil_bready) begin
        bvalid <= 1'b0;
      end

      if ((complete || abort) && !csr_write) begin
        rvalid <= 1'b1;
      end else if (axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // TRANSFER FIELDS
  // The write data register carries the read data back once the core answers.
  always_ff @(posedge csr_clk) begin
    if (write_take) begin
      csr_write <= 1'b1;
      csr_address <= axil_awaddr[CSR_ADDR_BITS-1:2];
      csr_wdata <= axil_wdata;
      csr_wstrb <= axil_wstrb;
    end else if (read_take) begin
      csr_write <= 1'b0;
      csr_address <= axil_araddr[CSR_ADDR_BITS-1:2];
    end else if (complete) begin
      csr_wdata <= csr_rdata;
    end else if (abort) begin
      csr_wdata <= '0;
    end
  end

  // The response code is reset, so bresp and rresp are known from the first edge out of reset.
  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (complete) begin
      error <= csr_error;
    end else if (abort) begin
      error <= 1'b1;
    end
  end

  // PORTS
  // Ready and valid pins are gated by the registered resets, so no transfer completes on the
  // edge where a reset first acts.
  assign axil_awready = write_ready && rst_n && core_ready;
  assign axil_wready = write_ready && rst_n && core_ready;
  assign axil_arready = read_ready && rst_n && core_ready;
  assign axil_bvalid = bvalid && rst_n;
  assign axil_rvalid = rvalid && rst_n;
  assign axil_bresp = {error, 1'b0};
  assign axil_rresp = {error, 1'b0};
  assign axil_rdata = csr_wdata;

  // ASSERTIONS
  a_one_transfer: assert property (@(posedge csr_clk) disable iff (!rst_n)
    $onehot0({write_ready, read_ready, csr_request, bvalid, rvalid}));

  a_request_fields: assert property (@(posedge csr_clk) disable iff (!rst_n)
    (csr_request && !complete && !abort) |=> ($stable(csr_address) && $stable(csr_write)));

endmodule
