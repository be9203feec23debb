// Single-port 2048x39 SRAM wrapper
module bpd_sram_2048x39 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0]  addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  // The macro sees a clock edge only in a cycle that selects it, and holds its output otherwise.
  logic macro_clk;

  bpd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
