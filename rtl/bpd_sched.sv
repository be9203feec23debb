// Edge schedule memories and the per-lane prefetch buffers.
// Schedule RAM k holds the streams of lanes 2k and 2k+1 and fetches one word per cycle, alternating between
// the two lanes when both ask. Each lane keeps a head word and a next word and presents the entry at its head
// index, for five-entry words and for four-entry words with idle marks. We restart every stream on
// window_start and on layer_stop, so the first entries are already buffered when the next iteration begins.
module bpd_sched #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [63:0]            cfg_sched_start,
  input  logic                   window_start,
  input  logic                   layer_stop,

  output logic [LANES-1:0]       entry_valid,
  output logic [LANES-1:0][10:0] entry_variable,
  output logic [LANES-1:0]       entry_last,
  output logic [LANES-1:0]       entry_idle,
  input  logic [LANES-1:0]       entry_pop,

  input  logic                   host_wr_en,
  input  logic                   host_rd_en,
  input  logic [9:0]             host_addr,
  input  logic [63:0]            host_wr_data,
  output logic [63:0]            host_rd_data
);

  localparam int RAMS = LANES / 2;

  logic restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= window_start | layer_stop;
    end
  end

  // fetch state per lane
  logic [LANES-1:0][7:0]  pointer;
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0]       next_valid;
  logic [LANES-1:0]       pending;
  logic [LANES-1:0][2:0]  index;
  logic [LANES-1:0][63:0] head_word;
  logic [LANES-1:0]       request;
  logic [LANES-1:0]       grant;
  logic [RAMS-1:0][63:0]  ram_rdata;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request[l] = !restart && (2'(head_valid[l]) + 2'(next_valid[l]) + 2'(pending[l])) < 2'd2;
    end
  end

  // RAM port per lane pair, host first
  logic [RAMS-1:0] prefer_odd;
  logic [RAMS-1:0] host_select;
  logic            host_rd_q;
  logic [1:0]      host_ram_q;

  for (genvar k = 0; k < RAMS; k++) begin : g_ram
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign host_select[k] = (host_wr_en | host_rd_en) && host_addr[9:8] == 2'(k);
    assign grant[2*k] = !host_select[k] && request[2*k] && (!request[2*k+1] || !prefer_odd[k]);
    assign grant[2*k+1] = !host_select[k] && request[2*k+1] && !grant[2*k];

    always_ff @(posedge clk) begin
      if (rst) begin
        prefer_odd[k] <= 1'b0;
      end else if (grant[2*k]) begin
        prefer_odd[k] <= 1'b1;
      end else if (grant[2*k+1]) begin
        prefer_odd[k] <= 1'b0;
      end
    end

    always_comb begin
      ce = host_select[k] | grant[2*k] | grant[2*k+1];
      we = host_select[k] & host_wr_en;
      if (host_select[k]) begin
        addr = host_addr[7:0];
      end else if (grant[2*k]) begin
        addr = pointer[2*k];
      end else begin
        addr = pointer[2*k+1];
      end
    end

    bpd_sram_256x64 u_ram (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (host_wr_data),
      .rdata (ram_rdata[k])
    );
  end

  // prefetch buffers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0]  last_index;
    logic        word_done;
    logic        arrive;
    logic        head_kept;
    logic        head_shifted;
    logic        head_after;
    logic        head_load;
    logic        next_load;
    logic [63:0] fetched;
    logic        head_clk;
    logic        next_clk;

    assign fetched = ram_rdata[l / 2];
    assign last_index = head_word[l][63] ? 3'd3 : 3'd4;
    assign word_done = entry_pop[l] && head_valid[l] && index[l] == last_index;
    assign arrive = pending[l] && !restart;
    assign head_kept = head_valid[l] && !word_done;
    assign head_shifted = word_done && next_valid[l];
    assign head_after = head_kept || head_shifted;
    assign head_load = head_shifted || (arrive && !head_after);
    assign next_load = arrive && head_after;

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer[l] <= '0;
        head_valid[l] <= 1'b0;
        next_valid[l] <= 1'b0;
        pending[l] <= 1'b0;
        index[l] <= '0;
      end else if (restart) begin
        pointer[l] <= cfg_sched_start[8*l +: 8];
        head_valid[l] <= 1'b0;
        next_valid[l] <= 1'b0;
        pending[l] <= 1'b0;
        index[l] <= '0;
      end else begin
        pending[l] <= grant[l];
        if (grant[l]) begin
          pointer[l] <= pointer[l] + 8'd1;
        end
        if (word_done) begin
          index[l] <= '0;
        end else if (entry_pop[l] && head_valid[l]) begin
          index[l] <= index[l] + 3'd1;
        end
        head_valid[l] <= head_after || arrive;
        next_valid[l] <= (head_kept && next_valid[l]) || next_load;
      end
    end

    bpd_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    bpd_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (next_load),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    logic [63:0] head;
    logic [63:0] next;

    always_ff @(posedge head_clk) begin
      head <= head_shifted ? next : fetched;
    end

    always_ff @(posedge next_clk) begin
      next <= fetched;
    end

    assign head_word[l] = head;

    // head entry
    logic [11:0] entry;
    logic [3:0]  idle_marks;

    always_comb begin
      case (index[l])
        3'd0: entry = head_word[l][11:0];
        3'd1: entry = head_word[l][23:12];
        3'd2: entry = head_word[l][35:24];
        3'd3: entry = head_word[l][47:36];
        default: entry = head_word[l][59:48];
      endcase
    end

    assign entry_valid[l] = head_valid[l];
    assign entry_variable[l] = entry[10:0];
    assign entry_last[l] = entry[11];
    assign idle_marks = head[51:48];
    assign entry_idle[l] = head[63] && idle_marks[index[l][1:0]];
  end

  // host read data
  logic host_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_rd_q <= 1'b0;
    end else begin
      host_rd_q <= host_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    host_ram_q <= host_addr[9:8];
  end

  bpd_clock_gate u_host_data_gate (
    .clk       (clk),
    .enable    (host_rd_q),
    .scan_en   (scan_en),
    .gated_clk (host_data_clk)
  );

  always_ff @(posedge host_data_clk) begin
    host_rd_data <= ram_rdata[host_ram_q];
  end

endmodule
