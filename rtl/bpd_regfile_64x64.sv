// Two-port 64x64 register file wrapper with bit write mask
module bpd_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  // Each port sees a clock edge only in a cycle that enables it.
  logic read_clk;
  logic write_clk;

  bpd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (ren),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  bpd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wen),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
