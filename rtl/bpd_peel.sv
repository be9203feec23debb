// Erasure peeling engine with the counter regfile and the check-list RAM.
// A window starts by loading every counter slot with its check's syndrome, then adds each erased
// variable, in ascending order, to the counters of its checks. The peeling loop pops the lowest
// pending check through a two-stage priority encoder over a 512-bit map, resolves the single erased
// variable of a degree-one check and updates the counters of all of that variable's checks.
// Both memories are lent to the repair unit through the rep_ ports while the engine is idle.
module bpd_peel (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [9:0]   cfg_checks,
  input  logic [11:0]  cfg_vars,
  input  logic [8:0]   cfg_prior,

  input  logic         peel_start,
  output logic         peel_done,
  output logic [11:0]  peel_count,
  output logic [3:0]   peel_cycles_max,

  input  logic         cl_wr_en,
  input  logic         cl_rd_en,
  input  logic [10:0]  cl_addr,
  input  logic [38:0]  cl_wr_data,
  output logic [38:0]  cl_rd_data,

  output logic         chk_rd_en,
  output logic [6:0]   chk_rd_word,
  input  logic [3:0]   chk_rd_syn,

  output logic         host_rd_en,
  output logic [5:0]   host_rd_word,
  input  logic [127:0] host_rd_flags,

  output logic         host_one_en,
  output logic [10:0]  host_one_var,
  output logic [15:0]  host_one_data,
  output logic [15:0]  host_one_mask,

  input  logic         rep_cl_rd_en,
  input  logic [10:0]  rep_cl_addr,
  output logic [38:0]  rep_cl_rd_data,
  input  logic         rep_cnt_rd_en,
  input  logic [6:0]   rep_cnt_rd_addr,
  output logic [63:0]  rep_cnt_rd_data,
  input  logic         rep_cnt_wr_en,
  input  logic [6:0]   rep_cnt_wr_addr,
  input  logic [63:0]  rep_cnt_wr_mask,
  input  logic [63:0]  rep_cnt_wr_data
);

  typedef enum logic [3:0] {
    IDLE,
    INIT,
    BUILD_FETCH,
    BUILD_WAIT,
    BUILD_LOAD,
    BUILD_SCAN,
    BUILD_LIST,
    LOOP_ENCODE,
    LOOP_POP,
    LOOP_COUNT,
    LOOP_LIST,
    LOOP_DRAIN
  } state_t;

  state_t state;

  typedef struct packed {
    logic        syndrome;
    logic [10:0] index_xor;
    logic [3:0]  count;
  } slot_t;

  function automatic slot_t select_slot(input logic [63:0] word, input logic [1:0] index);
    return word[16*index +: 16];
  endfunction

  // Lowest set bit, built as a tree. The top bit is the answer whenever the lower bits are
  // clear, so it is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] lowest4(input logic [3:0] bits);
    return {!(bits[0] || bits[1]), !bits[0] && (bits[1] || !bits[2])};
  endfunction

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    return (|bits[3:0]) ? {1'b0, lowest4(bits[3:0])} : {1'b1, lowest4(bits[7:4])};
  endfunction

  function automatic logic [4:0] lowest32(input logic [31:0] bits);
    logic [2:0] any;
    logic [1:0] quarter;
    for (int q = 0; q < 3; q++) begin
      any[q] = |bits[8*q +: 8];
    end
    quarter = any[0] ? 2'd0 : any[1] ? 2'd1 : any[2] ? 2'd2 : 2'd3;
    return {quarter, lowest8(bits[8*quarter +: 8])};
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    return (|bits[7:0]) ? {1'b0, lowest8(bits[7:0])} : {1'b1, lowest8(bits[15:8])};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Memories
  logic        list_ce;
  logic        list_we;
  logic [10:0] list_addr;
  logic [38:0] list_rdata;

  logic        count_ren;
  logic [6:0]  count_raddr;
  logic [63:0] count_rdata;
  logic        count_wen;
  logic [6:0]  count_waddr;
  logic [63:0] count_wmask;
  logic [63:0] count_wdata;

  bpd_sram_2048x39 u_list (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (list_ce),
    .we    (list_we),
    .addr  (list_addr),
    .wdata (cl_wr_data),
    .rdata (list_rdata)
  );

  bpd_regfile_128x64 u_counter (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (count_ren),
    .raddr (count_raddr),
    .rdata (count_rdata),
    .wen   (count_wen),
    .waddr (count_waddr),
    .wmask (count_wmask),
    .wdata (count_wdata)
  );

  assign rep_cl_rd_data  = list_rdata;
  assign rep_cnt_rd_data = count_rdata;

  // Host check-list read-back
  logic       host_list_read;
  logic       host_list_gated_clk;
  logic [38:0] host_list_data;

  always_ff @(posedge clk) begin
    if (rst) host_list_read <= 1'b0;
    else     host_list_read <= cl_rd_en;
  end

  bpd_clock_gate u_host_list_gate (
    .clk       (clk),
    .enable    (host_list_read),
    .scan_en   (scan_en),
    .gated_clk (host_list_gated_clk)
  );

  always_ff @(posedge host_list_gated_clk) begin
    host_list_data <= list_rdata;
  end

  assign cl_rd_data = host_list_data;

  // Configuration limits, taken at start
  logic [10:0] last_var;
  logic [8:0]  last_check;

  always_ff @(posedge clk) begin
    if (state == IDLE && peel_start) begin
      last_var   <= 11'(cfg_vars - 12'd1);
      last_check <= 9'(cfg_checks - 10'd1);
    end
  end

  function automatic logic var_in_range(input logic [5:0] word_index, input logic [4:0] bit_index,
                                        input logic [10:0] last);
    return (word_index < last[10:5]) || (word_index == last[10:5] && bit_index <= last[4:0]);
  endfunction

  function automatic logic check_in_range(input logic [6:0] word_index, input logic [1:0] slot,
                                          input logic [8:0] last);
    return (word_index < last[8:2]) || (word_index == last[8:2] && slot <= last[1:0]);
  endfunction

  // Sequencer registers
  logic [6:0]  init_word;
  logic [5:0]  build_word;
  logic [1:0]  list_step;
  logic [10:0] variable;
  logic        value;
  logic [8:0]  popped;
  logic [3:0]  pop_cycles;

  // Entries of the check list held at the RAM output
  logic [2:0]  list_degree;
  logic [1:0]  list_last;
  logic        list_empty;
  logic [8:0]  list_check;

  assign list_degree = (list_rdata[38:36] > 3'd4) ? 3'd4 : list_rdata[38:36];
  assign list_empty  = (list_degree == 3'd0);
  assign list_last   = 2'(list_degree - 3'd1);
  assign list_check  = list_rdata[9*list_step +: 9];

  // Counter init pipeline, two cycles behind the syndrome read
  logic [1:0] init_valid;
  logic [6:0] init_word_d1;
  logic [6:0] init_word_d2;
  logic [63:0] init_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_valid <= 2'b00;
    end else begin
      init_valid <= {init_valid[0], state == INIT};
    end
    init_word_d1 <= init_word;
    init_word_d2 <= init_word_d1;
  end

  always_comb begin
    init_data = '0;
    for (int s = 0; s < 4; s++) begin
      if (check_in_range(init_word_d2, 2'(s), last_check)) begin
        init_data[16*s + 15] = chk_rd_syn[s];
      end
    end
  end

  assign chk_rd_en   = (state == INIT);
  assign chk_rd_word = (state == INIT) ? init_word : 7'd0;

  // Erased flags of one bank word
  logic [31:0] erased_in_range;
  logic [31:0] erase_mask;
  logic [4:0]  erase_first;
  logic        erase_load;
  logic        erase_take;
  logic        erase_gated_clk;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      erased_in_range[i] = host_rd_flags[4*i + 1] && var_in_range(build_word, 5'(i), last_var);
    end
  end

  assign erase_first = lowest32(erase_mask);
  assign erase_load  = (state == BUILD_LOAD);
  assign erase_take  = (state == BUILD_SCAN) && (erase_mask != 32'd0);

  bpd_clock_gate u_erase_gate (
    .clk       (clk),
    .enable    (erase_load | erase_take),
    .scan_en   (scan_en),
    .gated_clk (erase_gated_clk)
  );

  always_ff @(posedge erase_gated_clk) begin
    if (erase_load) erase_mask <= erased_in_range;
    else            erase_mask[erase_first] <= 1'b0;
  end

  assign host_rd_en   = (state == BUILD_FETCH);
  assign host_rd_word = (state == BUILD_FETCH) ? build_word : 6'd0;

  // Counter read-modify-write, stage 0 issues the read and stage 1 writes.
  // Writes are masked to one slot, so only a back-to-back hit on the same slot needs the bypass.
  logic        rmw_issue;
  logic [8:0]  rmw_check;
  logic        rmw_peel;

  logic        rmw_valid;
  logic [8:0]  rmw_check_q;
  logic        rmw_peel_q;
  logic [10:0] rmw_variable;
  logic        rmw_value;
  logic        rmw_hit;
  slot_t       rmw_bypass;
  slot_t       rmw_old;
  slot_t       rmw_new;
  logic        rmw_becomes_one;

  assign rmw_issue = ((state == BUILD_LIST) || (state == LOOP_LIST)) && !list_empty;
  assign rmw_check = list_check;
  assign rmw_peel  = (state == LOOP_LIST);

  always_ff @(posedge clk) begin
    if (rst) rmw_valid <= 1'b0;
    else     rmw_valid <= rmw_issue;
    rmw_check_q  <= rmw_check;
    rmw_peel_q   <= rmw_peel;
    rmw_variable <= variable;
    rmw_value    <= value;
    rmw_hit      <= rmw_valid && (rmw_check_q == rmw_check);
    rmw_bypass   <= rmw_new;
  end

  assign rmw_old = rmw_hit ? rmw_bypass : select_slot(count_rdata, rmw_check_q[1:0]);

  always_comb begin
    rmw_new.count     = rmw_peel_q ? rmw_old.count - 4'd1 : rmw_old.count + 4'd1;
    rmw_new.index_xor = rmw_old.index_xor ^ rmw_variable;
    rmw_new.syndrome  = rmw_old.syndrome ^ (rmw_peel_q & rmw_value);
  end

  assign rmw_becomes_one = rmw_peel_q ? (rmw_old.count == 4'd2) : (rmw_old.count == 4'd0);

  // Pending map and its set event, registered one cycle after the counter write
  logic         event_valid;
  logic [8:0]   event_check;
  logic [511:0] pending;
  logic [511:0] pending_view;
  logic         pending_gated_clk;
  logic         pending_clear;

  always_ff @(posedge clk) begin
    if (rst) event_valid <= 1'b0;
    else     event_valid <= rmw_valid && rmw_becomes_one;
    event_check <= rmw_check_q;
  end

  // The encoder reads the map with the latest set event merged in, so the pop that follows the
  // last counter write of a check does not wait for the map update.
  always_comb begin
    pending_view = pending;
    if (event_valid) pending_view[event_check] = 1'b1;
  end

  assign pending_clear = (state == LOOP_COUNT);

  bpd_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    ((state != IDLE) || peel_start),
    .scan_en   (scan_en),
    .gated_clk (pending_gated_clk)
  );

  always_ff @(posedge pending_gated_clk) begin
    if (state == IDLE) begin
      pending <= '0;
    end else begin
      pending <= pending_view;
      if (pending_clear) pending[popped] <= 1'b0;
    end
  end

  // Priority encoder stage A, per group of 32
  logic [15:0]    group_any;
  logic [4:0]     group_first [16];
  logic           encode_gated_clk;

  bpd_clock_gate u_encode_gate (
    .clk       (clk),
    .enable    (state == LOOP_ENCODE),
    .scan_en   (scan_en),
    .gated_clk (encode_gated_clk)
  );

  always_ff @(posedge encode_gated_clk) begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]   <= |pending_view[32*g +: 32];
      group_first[g] <= lowest32(pending_view[32*g +: 32]);
    end
  end

  // Priority encoder stage B
  logic [3:0] pop_group;
  logic [8:0] pop_check;
  logic       pop_any;

  assign pop_any   = |group_any;
  assign pop_group = lowest16(group_any);
  assign pop_check = {pop_group, group_first[pop_group]};

  // Popped counter slot
  slot_t       popped_slot;
  logic        popped_single;

  assign popped_slot   = select_slot(count_rdata, popped[1:0]);
  assign popped_single = (popped_slot.count == 4'd1);

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      peel_done       <= 1'b0;
      peel_count      <= 12'd0;
      peel_cycles_max <= 4'd0;
      init_word       <= 7'd0;
      build_word      <= 6'd0;
      list_step       <= 2'd0;
      pop_cycles      <= 4'd0;
    end else begin
      peel_done  <= 1'b0;
      pop_cycles <= (state == LOOP_ENCODE) ? 4'd2 : pop_cycles + 4'd1;

      case (state)
        IDLE: begin
          if (peel_start) begin
            state           <= INIT;
            init_word       <= 7'd0;
            build_word      <= 6'd0;
            peel_count      <= 12'd0;
            peel_cycles_max <= 4'd0;
          end
        end

        INIT: begin
          init_word <= init_word + 7'd1;
          if (init_word == 7'd127) state <= BUILD_FETCH;
        end

        BUILD_FETCH: state <= BUILD_WAIT;

        BUILD_WAIT: state <= BUILD_LOAD;

        BUILD_LOAD: state <= BUILD_SCAN;

        BUILD_SCAN: begin
          list_step <= 2'd0;
          if (erase_mask != 32'd0) begin
            state <= BUILD_LIST;
          end else if (build_word == last_var[10:5]) begin
            state <= LOOP_ENCODE;
          end else begin
            build_word <= build_word + 6'd1;
            state      <= BUILD_FETCH;
          end
        end

        BUILD_LIST: begin
          list_step <= list_step + 2'd1;
          if (list_empty || list_step == list_last) state <= BUILD_SCAN;
        end

        LOOP_ENCODE: state <= LOOP_POP;

        LOOP_POP: begin
          if (pop_any) begin
            state <= LOOP_COUNT;
          end else begin
            state     <= IDLE;
            peel_done <= 1'b1;
          end
        end

        LOOP_COUNT: begin
          list_step <= 2'd0;
          if (popped_single) begin
            state      <= LOOP_LIST;
            peel_count <= peel_count + 12'd1;
          end else begin
            state <= LOOP_ENCODE;
            if (pop_cycles > peel_cycles_max) peel_cycles_max <= pop_cycles;
          end
        end

        LOOP_LIST: begin
          list_step <= list_step + 2'd1;
          if (list_empty || list_step == list_last) state <= LOOP_DRAIN;
        end

        LOOP_DRAIN: begin
          state <= LOOP_ENCODE;
          if (pop_cycles > peel_cycles_max) peel_cycles_max <= pop_cycles;
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUILD_SCAN) begin
      variable <= {build_word, erase_first};
      value    <= 1'b0;
    end else if (state == LOOP_COUNT) begin
      variable <= popped_slot.index_xor;
      value    <= popped_slot.syndrome;
    end
    if (state == LOOP_POP) popped <= pop_check;
  end

  // Check-list RAM port, shared by host, engine and repair
  logic        engine_list_read;
  logic [10:0] engine_list_addr;

  always_comb begin
    engine_list_read = 1'b0;
    engine_list_addr = 11'd0;
    if (erase_take) begin
      engine_list_read = 1'b1;
      engine_list_addr = {build_word, erase_first};
    end else if (state == LOOP_COUNT && popped_single) begin
      engine_list_read = 1'b1;
      engine_list_addr = popped_slot.index_xor;
    end
  end

  assign list_ce   = cl_rd_en | cl_wr_en | engine_list_read | rep_cl_rd_en;
  assign list_we   = cl_wr_en;
  assign list_addr = ((cl_rd_en | cl_wr_en) ? cl_addr : 11'd0) | engine_list_addr
                   | (rep_cl_rd_en ? rep_cl_addr : 11'd0);

  // Counter regfile ports, shared with repair
  logic       engine_count_read;
  logic [6:0] engine_count_raddr;

  always_comb begin
    engine_count_read  = 1'b0;
    engine_count_raddr = 7'd0;
    if (rmw_issue) begin
      engine_count_read  = 1'b1;
      engine_count_raddr = rmw_check[8:2];
    end else if (state == LOOP_POP && pop_any) begin
      engine_count_read  = 1'b1;
      engine_count_raddr = pop_check[8:2];
    end
  end

  assign count_ren   = engine_count_read | rep_cnt_rd_en;
  assign count_raddr = engine_count_raddr | (rep_cnt_rd_en ? rep_cnt_rd_addr : 7'd0);

  always_comb begin
    count_wen   = rep_cnt_wr_en;
    count_waddr = rep_cnt_wr_en ? rep_cnt_wr_addr : 7'd0;
    count_wmask = rep_cnt_wr_en ? rep_cnt_wr_mask : 64'd0;
    count_wdata = rep_cnt_wr_en ? rep_cnt_wr_data : 64'd0;
    if (init_valid[1]) begin
      count_wen   = 1'b1;
      count_waddr = init_word_d2;
      count_wmask = {64{1'b1}};
      count_wdata = init_data;
    end else if (rmw_valid) begin
      count_wen   = 1'b1;
      count_waddr = rmw_check_q[8:2];
      count_wmask = 64'(16'hffff) << (16 * rmw_check_q[1:0]);
      count_wdata = {4{rmw_new}};
    end
  end

  // Peeled posterior entry, written in the first list cycle
  logic [9:0] peeled_llr;

  assign peeled_llr = value ? -{1'b0, cfg_prior} : {1'b0, cfg_prior};

  assign host_one_en   = (state == LOOP_LIST) && (list_step == 2'd0);
  assign host_one_var  = host_one_en ? variable : 11'd0;
  assign host_one_data = host_one_en ? {3'b000, value, 2'b11, peeled_llr} : 16'd0;
  assign host_one_mask = host_one_en ? 16'hffff : 16'd0;

  // Ownership of the shared memories
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rep_cnt_wr_en && (init_valid[1] || rmw_valid)))
        else $error("bpd_peel: counter write from repair during peeling");
      assert (!(rep_cl_rd_en && engine_list_read))
        else $error("bpd_peel: check-list read from repair during peeling");
    end
  end

endmodule
