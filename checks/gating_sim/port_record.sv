// =============================================================================
// port_record.sv
// Change record of every output port of aswan_cqc
// =============================================================================

module port_record (
  input logic         clk,
  input logic         pclk,
  input logic         cpl_tx_ready,
  input logic         cpl_rx_ready,
  input logic         db_ready,
  input logic         ev_valid,
  input logic [7:0]   ev_eqn,
  input logic [15:0]  ev_cqn,
  input logic [1:0]   ev_kind,
  input logic         cs_req_valid,
  input logic         cs_req_evict,
  input logic [15:0]  cs_req_cqn,
  input logic [127:0] cs_req_data,
  input logic         cs_rsp_ready,
  input logic         axi_awvalid,
  input logic [4:0]   axi_awid,
  input logic [53:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic         axi_wvalid,
  input logic [511:0] axi_wdata,
  input logic [63:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_bready,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic [15:0]  scan_out
);

  int           record;
  longint       clk_cycle  = 0;
  longint       pclk_cycle = 0;
  logic [511:0] last[string];

  initial begin
    string path;
    if (!$value$plusargs("port_record=%s", path)) begin
      $fatal(1, "port_record: no +port_record=<file> given");
    end
    record = $fopen(path, "w");
    if (record == 0) begin
      $fatal(1, "port_record: cannot write %s", path);
    end
  end

  // One line per port and cycle in which its value changed, every port in its first cycle
  function automatic void note(string clock, longint cycle, string port, logic [511:0] value);
    if (cycle == 1 || last[port] !== value) begin
      $fwrite(record, "%s %0d %s %0h\n", clock, cycle, port, value);
      last[port] = value;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock ports
  // ---------------------------------------------------------------------------

  // Cycles are counted as the bench counts them, the first rising edge being 1.
  always @(posedge clk) begin
    clk_cycle++;
    note("clk", clk_cycle, "cpl_tx_ready", 512'(cpl_tx_ready));
    note("clk", clk_cycle, "cpl_rx_ready", 512'(cpl_rx_ready));
    note("clk", clk_cycle, "db_ready",     512'(db_ready));
    note("clk", clk_cycle, "ev_valid",     512'(ev_valid));
    note("clk", clk_cycle, "ev_eqn",       512'(ev_eqn));
    note("clk", clk_cycle, "ev_cqn",       512'(ev_cqn));
    note("clk", clk_cycle, "ev_kind",      512'(ev_kind));
    note("clk", clk_cycle, "cs_req_valid", 512'(cs_req_valid));
    note("clk", clk_cycle, "cs_req_evict", 512'(cs_req_evict));
    note("clk", clk_cycle, "cs_req_cqn",   512'(cs_req_cqn));
    note("clk", clk_cycle, "cs_req_data",  512'(cs_req_data));
    note("clk", clk_cycle, "cs_rsp_ready", 512'(cs_rsp_ready));
    note("clk", clk_cycle, "axi_awvalid",  512'(axi_awvalid));
    note("clk", clk_cycle, "axi_awid",     512'(axi_awid));
    note("clk", clk_cycle, "axi_awaddr",   512'(axi_awaddr));
    note("clk", clk_cycle, "axi_awlen",    512'(axi_awlen));
    note("clk", clk_cycle, "axi_wvalid",   512'(axi_wvalid));
    note("clk", clk_cycle, "axi_wdata",    512'(axi_wdata));
    note("clk", clk_cycle, "axi_wstrb",    512'(axi_wstrb));
    note("clk", clk_cycle, "axi_wlast",    512'(axi_wlast));
    note("clk", clk_cycle, "axi_bready",   512'(axi_bready));
    note("clk", clk_cycle, "scan_out",     512'(scan_out));
  end

  // ---------------------------------------------------------------------------
  // APB clock ports
  // ---------------------------------------------------------------------------

  always @(posedge pclk) begin
    pclk_cycle++;
    note("pclk", pclk_cycle, "apb_prdata",  512'(apb_prdata));
    note("pclk", pclk_cycle, "apb_pready",  512'(apb_pready));
    note("pclk", pclk_cycle, "apb_pslverr", 512'(apb_pslverr));
  end

  final begin
    $fwrite(record, "end %0d %0d\n", clk_cycle, pclk_cycle);
    $fclose(record);
  end

endmodule

bind aswan_cqc port_record u_port_record (.*);
