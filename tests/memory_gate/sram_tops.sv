// Release 1.0 and gated single-port wrappers side by side, with equal ports
module release_top #(
  parameter int ADDR = 6,
  parameter int DATA = 28
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            ce,
  input  logic            we,
  input  logic [ADDR-1:0] addr,
  input  logic [DATA-1:0] wdata,
  output logic [DATA-1:0] rdata
);

  `RELEASE_WRAPPER u_wrapper (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule

module change_top #(
  parameter int ADDR = 6,
  parameter int DATA = 28
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            ce,
  input  logic            we,
  input  logic [ADDR-1:0] addr,
  input  logic [DATA-1:0] wdata,
  output logic [DATA-1:0] rdata
);

  `CHANGE_WRAPPER u_wrapper (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
  );

endmodule
