// Single-port 64x28 SRAM wrapper
module bpd_sram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  // The macro sees a clock edge only in a cycle that selects it, and holds its output otherwise.
  logic macro_clk;

  bpd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
