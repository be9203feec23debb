// One edge-serial lane of the layered normalized min-sum.
// In pass 1 the lane issues one schedule entry per slot, reads the posterior through the read crossbar,
// subtracts the old check message, keeps Q in its FIFO and tracks min1, min2, their index and the sign and
// decision parities. At the end of the layer the new compressed message is latched, and in pass 2 the FIFO is
// replayed one position per slot (idle entries included) to write sat(Q + R_new) through the write crossbar,
// overlapping pass 1 of the next layer. During a parity sweep only the unsatisfied flags are recorded.
module bpd_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        window_start,
  input  logic        layer_start,
  input  logic        layer_first,
  input  logic        layer_stop,
  input  logic        iter_sweep,

  input  logic        syn_wr_en,
  input  logic [1:0]  syn_wr_beat,
  input  logic [15:0] syn_wr_bits,

  input  logic        chk_rd_en,
  input  logic [5:0]  chk_rd_layer,
  output logic        chk_syn,
  output logic        chk_unsat,

  input  logic        entry_valid,
  input  logic [10:0] entry_variable,
  input  logic        entry_last,
  input  logic        entry_idle,
  output logic        entry_pop,

  output logic        rd_valid,
  output logic [10:0] rd_variable,
  input  logic [15:0] rd_entry,

  output logic        wr_valid,
  output logic [10:0] wr_variable,
  output logic [15:0] wr_entry,

  output logic        dirty
);

  localparam int STAGES = 6;
  localparam int FIFO_ROWS = 16;

  // Slot t is issued in cycle t, read by its bank at the end of t+2, returns at the end of t+4, becomes Q at
  // the end of t+5 and is tracked at the end of t+6. The boundary tags travel with the slot that ends a layer.
  typedef struct packed {
    logic valid;
    logic boundary;
    logic first;
    logic stop;
  } control_tag_t;

  typedef struct packed {
    logic        idle;
    logic        last;
    logic [10:0] variable;
    logic [3:0]  edge_index;
  } data_tag_t;

  typedef struct packed {
    logic [11:0] sign;
    logic [3:0]  index;
    logic [5:0]  min2;
    logic [5:0]  min1;
  } message_t;

  typedef struct packed {
    logic        real_edge;
    logic [10:0] variable;
    logic [9:0]  q;
    logic [3:0]  state;
    logic        decision;
  } fifo_row_t;

  control_tag_t [STAGES:1] control_tag;
  data_tag_t [STAGES:1]    data_tag;
  logic         sweep_requested;
  logic         window_start_q;

  // issue
  logic       open;
  logic       can_issue;
  logic       issue;
  logic [3:0] edge_count;
  logic [3:0] edge_issue;

  assign can_issue = control_tag[1].boundary ? !control_tag[1].stop : open;
  assign issue = can_issue && entry_valid;
  assign entry_pop = issue;
  assign edge_issue = control_tag[1].boundary ? 4'd0 : edge_count;

  always_ff @(posedge clk) begin
    if (rst || window_start_q) begin
      open <= 1'b0;
    end else begin
      open <= can_issue && !(issue && entry_last);
    end
  end

  always_ff @(posedge clk) begin
    edge_count <= edge_issue + 4'(issue && !entry_idle);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_start_q <= 1'b0;
      sweep_requested <= 1'b0;
      rd_valid <= 1'b0;
      control_tag[1] <= '0;
    end else begin
      window_start_q <= window_start;
      sweep_requested <= iter_sweep;
      rd_valid <= issue && !entry_idle;
      control_tag[1].valid <= issue;
      control_tag[1].boundary <= layer_start || layer_stop;
      control_tag[1].first <= layer_start && layer_first;
      control_tag[1].stop <= layer_stop;
    end
  end

  always_ff @(posedge clk) begin
    data_tag[1].idle <= entry_idle;
    data_tag[1].last <= entry_last;
    data_tag[1].variable <= entry_variable;
    data_tag[1].edge_index <= edge_issue;
  end

  assign rd_variable = data_tag[1].variable;

  // slot pipeline
  always_ff @(posedge clk) begin
    for (int s = 2; s <= STAGES; s++) begin
      if (rst) begin
        control_tag[s] <= '0;
      end else begin
        control_tag[s] <= control_tag[s-1];
      end
      data_tag[s] <= data_tag[s-1];
    end
  end

  // iteration mode
  logic iteration_start;
  logic sweep;

  assign iteration_start = control_tag[1].boundary && control_tag[1].first;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep <= 1'b0;
    end else if (iteration_start) begin
      sweep <= sweep_requested;
    end
  end

  // syndrome and unsatisfied flags
  logic [63:0] syndrome;
  logic [63:0] unsat;
  logic        check_valid;
  logic        check_unsat;
  logic [5:0]  check_layer;

  for (genvar g = 0; g < 4; g++) begin : g_syndrome
    logic load;
    logic group_clk;

    assign load = window_start_q || (syn_wr_en && syn_wr_beat == 2'(g));

    bpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    logic [15:0] bits;

    always_ff @(posedge group_clk) begin
      bits <= (syn_wr_en && syn_wr_beat == 2'(g)) ? syn_wr_bits : 16'h0000;
    end

    assign syndrome[16*g +: 16] = bits;
  end

  for (genvar g = 0; g < 8; g++) begin : g_unsat
    logic load;
    logic group_clk;

    assign load = window_start_q || (check_valid && sweep && check_layer[5:3] == 3'(g));

    bpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    logic [7:0] bits;

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (window_start_q) begin
          bits[i] <= 1'b0;
        end else if (check_layer[2:0] == 3'(i)) begin
          bits[i] <= check_unsat;
        end
      end
    end

    assign unsat[8*g +: 8] = bits;
  end

  logic [5:0] chk_layer_q;

  always_ff @(posedge clk) begin
    if (chk_rd_en) begin
      chk_layer_q <= chk_rd_layer;
    end
  end

  assign chk_syn = syndrome[chk_layer_q];
  assign chk_unsat = unsat[chk_layer_q];

  // message RAM
  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [27:0] ram_wdata;
  logic [27:0] ram_rdata;

  bpd_sram_64x28 u_message_ram (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // message clear after window_start
  logic       clearing;
  logic [5:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_address <= '0;
    end else if (window_start_q) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clear_address != 6'd63;
      clear_address <= clear_address + 6'd1;
    end
  end

  // old message fetch
  // A check whose first entry is also its last has at most one edge, so its message is known without the RAM:
  // zero in the first iteration, then magnitude 63 with the syndrome as sign. Skipping the RAM for those
  // checks leaves a free cycle for every message write, because a layer with a longer check lasts at least
  // two slots.
  logic       begin_read;
  logic       single_entry;
  logic       message_read;
  logic [5:0] read_layer;
  logic [5:0] message_layer;
  logic       fresh;
  message_t   synthetic;
  logic       message_read_q;
  message_t   synthetic_q;
  message_t   message_old;

  assign begin_read = control_tag[3].boundary && !control_tag[3].stop;
  assign single_entry = control_tag[2].valid && data_tag[2].last;
  assign message_read = begin_read && !single_entry;
  assign read_layer = control_tag[3].first ? 6'd0 : message_layer + 6'd1;

  always_comb begin
    synthetic = '0;
    if (!fresh) begin
      synthetic.min2 = 6'd63;
      synthetic.sign[0] = syndrome[read_layer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_layer <= '0;
      message_read_q <= 1'b0;
      fresh <= 1'b0;
    end else begin
      message_read_q <= message_read;
      if (begin_read) begin
        message_layer <= read_layer;
      end
      if (window_start_q) begin
        fresh <= 1'b1;
      end else if (control_tag[3].boundary && control_tag[3].stop) begin
        fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    synthetic_q <= synthetic;
  end

  logic message_old_clk;

  bpd_clock_gate u_message_old_gate (
    .clk       (clk),
    .enable    (control_tag[4].boundary && !control_tag[4].stop),
    .scan_en   (scan_en),
    .gated_clk (message_old_clk)
  );

  always_ff @(posedge message_old_clk) begin
    message_old <= message_read_q ? message_t'(ram_rdata) : synthetic_q;
  end

  // posterior arrival and old message of the edge
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       posterior;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [6:0] r_old;
  logic [5:0]        old_magnitude;
  logic              old_negative;
  logic [3:0]        old_edge;
  logic [11:0]       old_signs;

  assign old_edge = data_tag[4].edge_index;
  assign old_signs = message_old.sign;
  assign old_magnitude = (old_edge == message_old.index) ? message_old.min2 : message_old.min1;
  assign old_negative = old_edge < 4'd12 && old_signs[old_edge];

  always_ff @(posedge clk) begin
    posterior <= rd_entry;
    r_old <= old_negative ? -$signed({1'b0, old_magnitude}) : $signed({1'b0, old_magnitude});
  end

  // Q stage
  logic signed [10:0] difference;
  logic signed [10:0] difference_negated;
  logic [9:0]         q;
  logic [8:0]         q_magnitude;

  assign difference = $signed({posterior[9], posterior[9:0]}) - $signed({{4{r_old[6]}}, r_old});
  assign difference_negated = $signed({{4{r_old[6]}}, r_old}) - $signed({posterior[9], posterior[9:0]});

  always_comb begin
    if (difference > 11'sd511) begin
      q = 10'sd511;
    end else if (difference < -11'sd511) begin
      q = -10'sd511;
    end else begin
      q = difference[9:0];
    end
    if (difference[10]) begin
      q_magnitude = difference_negated > 11'sd511 ? 9'd511 : difference_negated[8:0];
    end else begin
      q_magnitude = difference > 11'sd511 ? 9'd511 : difference[8:0];
    end
  end

  fifo_row_t q_row;

  assign q_row.real_edge = !data_tag[5].idle;
  assign q_row.variable = data_tag[5].variable;
  assign q_row.q = q;
  assign q_row.state = posterior[13:10];
  assign q_row.decision = posterior[9];

  logic [8:0] track_magnitude;
  logic       track_sign;
  logic       track_decision;

  always_ff @(posedge clk) begin
    track_magnitude <= q_magnitude;
    track_sign <= q[9];
    track_decision <= posterior[9];
  end

  // FIFO
  fifo_row_t  fifo [FIFO_ROWS];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;

  logic fifo_write;

  assign fifo_write = control_tag[5].valid;

  for (genvar r = 0; r < FIFO_ROWS; r++) begin : g_fifo
    logic row_clk;

    bpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_write && write_pointer == 4'(r)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    fifo_row_t row;

    always_ff @(posedge row_clk) begin
      row <= q_row;
    end

    assign fifo[r] = row;
  end

  // tracking
  logic        end_of_layer;
  logic        track_real;
  logic [8:0]  min1;
  logic [8:0]  min2;
  logic [5:0]  scaled1;
  logic [5:0]  scaled2;
  logic [3:0]  min_index;
  logic        sign_parity;
  logic        decision_parity;
  logic [11:0] signs;
  logic [3:0]  edges;
  logic [5:0]  track_layer;
  logic [8:0]  min1_next;
  logic [8:0]  min2_next;
  logic [5:0]  scaled1_next;
  logic [5:0]  scaled2_next;
  logic [3:0]  min_index_next;
  logic        sign_parity_next;
  logic        decision_parity_next;
  logic [11:0] signs_next;
  logic [3:0]  edges_next;
  logic [8:0]  three_quarters;
  logic [5:0]  scaled;
  logic        syndrome_bit;

  assign end_of_layer = control_tag[6].boundary && !control_tag[6].first;
  assign track_real = control_tag[6].valid && !data_tag[6].idle;
  assign three_quarters = 9'(({2'b00, track_magnitude} + {1'b0, track_magnitude, 1'b0}) >> 2);
  assign scaled = three_quarters > 9'd63 ? 6'd63 : three_quarters[5:0];
  assign syndrome_bit = syndrome[track_layer];

  always_comb begin
    min1_next = min1;
    min2_next = min2;
    scaled1_next = scaled1;
    scaled2_next = scaled2;
    min_index_next = min_index;
    sign_parity_next = sign_parity;
    decision_parity_next = decision_parity;
    signs_next = signs;
    edges_next = edges;
    if (track_real) begin
      if (track_magnitude < min1) begin
        min2_next = min1;
        scaled2_next = scaled1;
        min1_next = track_magnitude;
        scaled1_next = scaled;
        min_index_next = data_tag[6].edge_index;
      end else if (track_magnitude < min2) begin
        min2_next = track_magnitude;
        scaled2_next = scaled;
      end
      sign_parity_next = sign_parity ^ track_sign;
      decision_parity_next = decision_parity ^ track_decision;
      if (data_tag[6].edge_index < 4'd12) begin
        signs_next[data_tag[6].edge_index] = track_sign;
      end
      edges_next = edges + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (control_tag[6].boundary) begin
      min1 <= 9'd511;
      min2 <= 9'd511;
      scaled1 <= 6'd63;
      scaled2 <= 6'd63;
      min_index <= '0;
      sign_parity <= 1'b0;
      decision_parity <= 1'b0;
      signs <= '0;
      edges <= '0;
    end else begin
      min1 <= min1_next;
      min2 <= min2_next;
      scaled1 <= scaled1_next;
      scaled2 <= scaled2_next;
      min_index <= min_index_next;
      sign_parity <= sign_parity_next;
      decision_parity <= decision_parity_next;
      signs <= signs_next;
      edges <= edges_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_layer <= '0;
    end else if (control_tag[6].boundary) begin
      track_layer <= control_tag[6].first ? 6'd0 : track_layer + 6'd1;
    end
  end

  // new message of the ended layer
  logic [5:0]  new_min1;
  logic [5:0]  new_min2;
  logic [3:0]  new_index;
  logic        new_parity;
  logic [11:0] new_signs;
  logic [3:0]  new_edges;
  logic [5:0]  new_layer;
  logic        message_new_clk;

  bpd_clock_gate u_message_new_gate (
    .clk       (clk),
    .enable    (end_of_layer),
    .scan_en   (scan_en),
    .gated_clk (message_new_clk)
  );

  always_ff @(posedge message_new_clk) begin
    new_min1 <= scaled1_next;
    new_min2 <= scaled2_next;
    new_index <= min_index_next;
    new_parity <= sign_parity_next ^ syndrome_bit;
    new_signs <= signs_next;
    new_edges <= edges_next;
    new_layer <= track_layer;
  end

  always_ff @(posedge clk) begin
    check_layer <= track_layer;
    check_unsat <= decision_parity_next ^ syndrome_bit;
  end

  // replay control
  logic [4:0] layer_entries;
  logic [4:0] replay_left;
  logic       replay_read;
  logic       write_pending;
  logic       write_done;
  logic       iteration_start_tracked;

  assign iteration_start_tracked = control_tag[6].boundary && control_tag[6].first;

  assign replay_read = end_of_layer ? layer_entries != 5'd0 : replay_left != 5'd0;

  always_ff @(posedge clk) begin
    if (rst || window_start_q) begin
      layer_entries <= '0;
      replay_left <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      check_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      check_valid <= end_of_layer;
      if (control_tag[6].boundary) begin
        layer_entries <= 5'(control_tag[5].valid);
      end else begin
        layer_entries <= layer_entries + 5'(control_tag[5].valid);
      end
      if (end_of_layer) begin
        replay_left <= layer_entries - 5'(replay_read);
      end else begin
        replay_left <= replay_left - 5'(replay_read);
      end
      write_pointer <= write_pointer + 4'(control_tag[5].valid);
      if (iteration_start_tracked) begin
        read_pointer <= write_pointer;
      end else begin
        read_pointer <= read_pointer + 4'(replay_read);
      end
      if (end_of_layer) begin
        write_pending <= layer_entries > 5'd1 && edges_next != 4'd0 && !sweep;
      end else if (write_done) begin
        write_pending <= 1'b0;
      end
    end
  end

  // RAM port: clear, then read, then the pending write
  logic [11:0] new_signs_written;

  assign write_done = write_pending && !message_read && !clearing;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      new_signs_written[j] = (new_parity ^ new_signs[j]) && 4'(j) < new_edges;
    end
    ram_ce = clearing || message_read || write_pending;
    ram_we = clearing || !message_read;
    if (clearing) begin
      ram_addr = clear_address;
    end else if (message_read) begin
      ram_addr = read_layer;
    end else begin
      ram_addr = new_layer;
    end
    ram_wdata = clearing ? 28'd0 : {new_signs_written, new_index, new_min2, new_min1};
  end

  // pass 2
  fifo_row_t  replay;
  logic       replay_valid;
  logic       replay_real;
  logic       replay_clk;
  logic [3:0] replay_edge;

  assign replay_real = replay.real_edge;

  bpd_clock_gate u_replay_gate (
    .clk       (clk),
    .enable    (replay_read),
    .scan_en   (scan_en),
    .gated_clk (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay <= fifo[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst || window_start_q) begin
      replay_valid <= 1'b0;
      replay_edge <= '0;
    end else begin
      replay_valid <= replay_read;
      if (end_of_layer) begin
        replay_edge <= '0;
      end else begin
        replay_edge <= replay_edge + 4'(replay_valid && replay_real);
      end
    end
  end

  logic [5:0]         new_magnitude;
  logic               new_negative;
  logic signed [10:0] r_new;
  logic signed [10:0] sum;
  logic [9:0]         posterior_new;

  assign new_magnitude = (replay_edge == new_index) ? new_min2 : new_min1;
  assign new_negative = new_parity ^ replay.q[9];
  assign r_new = new_negative ? -$signed({5'b0, new_magnitude}) : $signed({5'b0, new_magnitude});
  assign sum = $signed({replay.q[9], replay.q}) + r_new;

  always_comb begin
    if (sum > 11'sd511) begin
      posterior_new = 10'sd511;
    end else if (sum < -11'sd511) begin
      posterior_new = -10'sd511;
    end else begin
      posterior_new = sum[9:0];
    end
  end

  logic decision_old;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= replay_valid && replay_real && !sweep;
    end
  end

  always_ff @(posedge clk) begin
    wr_variable <= replay.variable;
    wr_entry <= {2'b00, replay.state, posterior_new};
    decision_old <= replay.decision;
  end

  // iteration result
  logic changed;
  logic failed;

  assign changed = wr_valid && wr_entry[9] != decision_old;
  assign failed = check_valid && check_unsat && !sweep;

  always_ff @(posedge clk) begin
    if (rst || window_start_q || iteration_start) begin
      dirty <= 1'b0;
    end else if (changed || failed) begin
      dirty <= 1'b1;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!can_issue || entry_valid) else $error("lane issue without a buffered schedule entry");
    end
  end

endmodule
