// One posterior bank with its read slot select, write path and host port.
// A bank word holds four 16-bit entries (slots). The lane read port picks one slot from the word that the
// regfile returns, and the lane write port turns the slot into a 16-bit write mask. The host port serves
// window init, single-entry writes and a flag read of whole words, and it has priority over the lane ports,
// which it never meets in normal operation.
module bpd_bank (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [5:0]  rd_word,
  input  logic [1:0]  rd_slot,
  output logic [15:0] rd_entry,

  input  logic        wr_en,
  input  logic [5:0]  wr_word,
  input  logic [1:0]  wr_slot,
  input  logic [15:0] wr_entry,

  input  logic [8:0]  cfg_prior,
  input  logic        threshold_nonzero,
  input  logic [9:0]  threshold_less_one,

  input  logic        host_rd_en,
  input  logic [5:0]  host_rd_word,
  output logic [15:0] host_rd_flags,
  input  logic        host_init_en,
  input  logic [5:0]  host_init_word,
  input  logic [3:0]  host_init_erased,
  input  logic        host_one_en,
  input  logic [5:0]  host_one_word,
  input  logic [1:0]  host_one_slot,
  input  logic [15:0] host_one_data,
  input  logic [15:0] host_one_mask
);

  logic        ren;
  logic [5:0]  raddr;
  logic [63:0] rdata;
  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wmask;
  logic [63:0] wdata;

  bpd_regfile_64x64 u_regfile (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata),
    .wen   (wen),
    .waddr (waddr),
    .wmask (wmask),
    .wdata (wdata)
  );

  // read port
  assign ren = host_rd_en | rd_en;
  assign raddr = host_rd_en ? host_rd_word : rd_word;

  logic [1:0] rd_slot_q;
  logic       host_rd_q;

  always_ff @(posedge clk) begin
    rd_slot_q <= rd_slot;
    host_rd_q <= host_rd_en;
  end

  always_comb begin
    case (rd_slot_q)
      2'd0: rd_entry = rdata[15:0];
      2'd1: rd_entry = rdata[31:16];
      2'd2: rd_entry = rdata[47:32];
      default: rd_entry = rdata[63:48];
    endcase
  end

  // host flags per slot
  // The low-confidence test |llr| < threshold follows the regfile read in the same cycle, so it is done as a
  // single compare of the sign-folded LLR against threshold - 1.
  logic [15:0] flags;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [9:0] llr;
      logic [9:0] folded;

      llr = rdata[16*s +: 10];
      folded = {1'b0, llr[8:0] ^ {9{llr[9]}}};
      flags[4*s] = llr[9] ^ rdata[16*s + 13];
      flags[4*s + 1] = rdata[16*s + 10];
      flags[4*s + 2] = rdata[16*s + 11];
      flags[4*s + 3] = threshold_nonzero && (folded < threshold_less_one || (!llr[9] && folded == threshold_less_one));
    end
  end

  logic flags_clk;

  bpd_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (host_rd_q),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    host_rd_flags <= flags;
  end

  // lane write entry
  // The LLR and the state bits stay separate up to the write data so that a rule on the state bits can
  // replace the LLR right here.
  logic [9:0]  lane_llr;
  logic [3:0]  lane_state;
  logic [15:0] lane_entry;

  assign lane_llr = wr_entry[9:0];
  assign lane_state = wr_entry[13:10];
  assign lane_entry = {wr_entry[15:14], lane_state, lane_llr};

  // host init entries
  logic [63:0] init_data;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      init_data[16*s +: 16] = host_init_erased[s] ? 16'h0400 : {7'b0, cfg_prior};
    end
  end

  // write port
  always_comb begin
    wen = host_init_en | host_one_en | wr_en;
    if (host_init_en) begin
      waddr = host_init_word;
      wmask = '1;
      wdata = init_data;
    end else if (host_one_en) begin
      waddr = host_one_word;
      wmask = {48'b0, host_one_mask} << (16 * host_one_slot);
      wdata = {4{host_one_data}};
    end else begin
      waddr = wr_word;
      wmask = {48'b0, 16'hffff} << (16 * wr_slot);
      wdata = {4{lane_entry}};
    end
  end

endmodule
