// Release 1.0 and gated two-port wrappers side by side, with equal ports
module release_top #(
  parameter int ADDR = 6
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            ren,
  input  logic [ADDR-1:0] raddr,
  output logic [63:0]     rdata,
  input  logic            wen,
  input  logic [ADDR-1:0] waddr,
  input  logic [63:0]     wmask,
  input  logic [63:0]     wdata
);

  `RELEASE_WRAPPER u_wrapper (
    .clk   (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata),
    .wen   (wen),
    .waddr (waddr),
    .wmask (wmask),
    .wdata (wdata)
  );

endmodule

module change_top #(
  parameter int ADDR = 6
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            ren,
  input  logic [ADDR-1:0] raddr,
  output logic [63:0]     rdata,
  input  logic            wen,
  input  logic [ADDR-1:0] waddr,
  input  logic [63:0]     wmask,
  input  logic [63:0]     wdata
);

  `CHANGE_WRAPPER u_wrapper (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata),
    .wen     (wen),
    .waddr   (waddr),
    .wmask   (wmask),
    .wdata   (wdata)
  );

endmodule
