// Window sequencing, iteration timing and status on the core clock.
// A window runs ingest, then counter build and peeling while the array clears its messages, then up to
// MAX_ITER min-sum iterations, a parity sweep and repair when min-sum does not converge, and finally the
// output. Each iteration walks the layer length table and pulses layer_start one cycle before each layer's
// first slot, so iteration i+1 starts exactly T_iter cycles after iteration i. After the last output beat the
// window's status is handed to the ring side as a held snapshot and a toggle.
module bpd_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_rst,
  input  logic         scan_en,

  // configuration FIFO and ring hand-over
  input  logic         fifo_valid,
  input  logic [47:0]  fifo_entry,
  output logic         fifo_pop,
  output logic [1:0]   load_state,
  output logic [95:0]  snap_data,
  output logic         snap_toggle,
  input  logic         snap_seen,
  output logic [67:0]  readback_data,
  output logic         readback_toggle,
  input  logic         readback_seen,

  // window configuration
  output logic [9:0]   win_checks,
  output logic [11:0]  win_vars,
  output logic [8:0]   win_prior,
  output logic [9:0]   win_threshold,
  output logic [63:0]  sched_start,

  // ingest
  output logic         start_allowed,
  output logic         window_end,
  input  logic         ingest_active,
  input  logic         ingest_done,
  input  logic         ingest_misframed,

  // array
  input  logic         array_busy,
  output logic         layer_start,
  output logic [3:0]   layer_len_m1,
  output logic         layer_first,
  output logic         layer_stop,
  output logic         iter_sweep,
  input  logic         iter_clean,
  input  logic         collision,
  output logic         sched_wr_en,
  output logic         sched_rd_en,
  output logic [9:0]   sched_addr,
  output logic [63:0]  sched_wr_data,
  input  logic [63:0]  sched_rd_data,

  // peel
  output logic         peel_start,
  input  logic         peel_done,
  input  logic [11:0]  peel_count,
  input  logic [3:0]   peel_cycles_max,
  output logic         cl_wr_en,
  output logic         cl_rd_en,
  output logic [10:0]  cl_addr,
  output logic [38:0]  cl_wr_data,
  input  logic [38:0]  cl_rd_data,

  // repair
  output logic         repair_start,
  input  logic         repair_done,
  input  logic         repair_ran,
  input  logic         repair_failed,
  input  logic [5:0]   repair_selected,
  input  logic [7:0]   repair_rows,

  // output
  output logic         output_start,
  output logic         output_zero,
  input  logic         output_done
);

  // configuration registers
  logic [9:0]   cfg_checks;
  logic [11:0]  cfg_vars;
  logic [3:0]   cfg_max_iter;
  logic [8:0]   cfg_prior;
  logic [9:0]   cfg_threshold;
  logic [255:0] layer_table;
  logic         window_busy;
  logic         load_hold;
  logic         load_ack;
  logic         readback_busy;

  bpd_config u_config (
    .clk             (clk),
    .rst             (rst),
    .cfg_rst         (cfg_rst),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_valid),
    .fifo_entry      (fifo_entry),
    .fifo_pop        (fifo_pop),
    .cfg_checks      (cfg_checks),
    .cfg_vars        (cfg_vars),
    .cfg_max_iter    (cfg_max_iter),
    .cfg_prior       (cfg_prior),
    .cfg_threshold   (cfg_threshold),
    .layer_table     (layer_table),
    .sched_start     (sched_start),
    .window_busy     (window_busy),
    .load_hold       (load_hold),
    .load_ack        (load_ack),
    .load_state      (load_state),
    .sched_wr_en     (sched_wr_en),
    .sched_rd_en     (sched_rd_en),
    .sched_addr      (sched_addr),
    .sched_wr_data   (sched_wr_data),
    .sched_rd_data   (sched_rd_data),
    .cl_wr_en        (cl_wr_en),
    .cl_rd_en        (cl_rd_en),
    .cl_addr         (cl_addr),
    .cl_wr_data      (cl_wr_data),
    .cl_rd_data      (cl_rd_data),
    .readback_busy   (readback_busy),
    .readback_data   (readback_data),
    .readback_toggle (readback_toggle),
    .readback_seen   (readback_seen)
  );

  // window state
  typedef enum logic [3:0] {
    Idle,
    Ingest,
    Settle,
    Peel,
    Iterate,
    Sweep,
    Repair,
    Drain,
    Output,
    Publish
  } state_t;

  state_t state;
  state_t state_next;

  assign window_busy   = state != Idle || ingest_active;
  assign start_allowed = state == Idle && !load_hold && !load_ack && !readback_busy;

  // Window registers follow the configuration while no window runs, so they hold the values of the
  // cycle before the first beat. Values outside the specified ranges are clamped.
  logic [3:0] win_max_iter;
  logic [6:0] layer_count;

  always_ff @(posedge clk) begin
    if (!window_busy) begin
      win_checks    <= (cfg_checks == 10'd0) ? 10'd1 : ((cfg_checks > 10'd512) ? 10'd512 : cfg_checks);
      win_vars      <= (cfg_vars == 12'd0) ? 12'd1 : ((cfg_vars > 12'd2048) ? 12'd2048 : cfg_vars);
      win_max_iter  <= (cfg_max_iter > 4'd12) ? 4'd12 : cfg_max_iter;
      win_prior     <= cfg_prior;
      win_threshold <= cfg_threshold;
    end
  end

  always_ff @(posedge clk) begin
    layer_count <= 7'((win_checks + 10'd7) >> 3);
  end

  // iteration engine
  typedef enum logic [1:0] {
    EngineOff,
    EngineLayers,
    EngineTail,
    EngineLast
  } engine_t;

  engine_t    engine;
  logic [4:0] gap;
  logic [6:0] issue_layer;
  logic [6:0] issue_layer_next;
  logic [3:0] issue_len_m1;
  logic [3:0] first_len_m1;
  logic [3:0] last_len_m1;
  logic [10:0] iter_cycle;
  logic       go;
  logic       go_sweep;

  // The table is read one layer ahead. Layer 0 has its own register, so the lookahead index never
  // depends on iter_clean, which arrives late from the array.
  always_comb begin
    issue_layer_next = 7'd1;
    if (engine == EngineLayers) begin
      issue_layer_next = issue_layer;
      if (gap == 5'd0 && issue_layer != layer_count) begin
        issue_layer_next = issue_layer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_len_m1 <= layer_table[4*issue_layer_next[5:0] +: 4];
    first_len_m1 <= layer_table[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine       <= EngineOff;
      gap          <= '0;
      issue_layer  <= '0;
      last_len_m1  <= '0;
      iter_cycle   <= '0;
      layer_start  <= 1'b0;
      layer_first  <= 1'b0;
      layer_stop   <= 1'b0;
      layer_len_m1 <= '0;
      iter_sweep   <= 1'b0;
    end else begin
      layer_start <= 1'b0;
      layer_first <= 1'b0;
      layer_stop  <= 1'b0;
      issue_layer <= issue_layer_next;
      iter_cycle  <= iter_cycle + 11'd1;
      if ((engine == EngineOff || engine == EngineLast) && go) begin
        engine       <= EngineLayers;
        layer_start  <= 1'b1;
        layer_first  <= 1'b1;
        layer_len_m1 <= first_len_m1;
        last_len_m1  <= first_len_m1;
        gap          <= {1'b0, first_len_m1};
        iter_cycle   <= '0;
        iter_sweep   <= go_sweep;
      end else begin
        case (engine)
          EngineLayers: begin
            if (gap != 5'd0) begin
              gap <= gap - 5'd1;
            end else if (issue_layer == layer_count) begin
              engine     <= EngineTail;
              layer_stop <= 1'b1;
              gap        <= 5'(last_len_m1) + 5'd11;
            end else begin
              layer_start  <= 1'b1;
              layer_len_m1 <= issue_len_m1;
              last_len_m1  <= issue_len_m1;
              gap          <= {1'b0, issue_len_m1};
            end
          end
          EngineTail: begin
            if (gap != 5'd0) begin
              gap <= gap - 5'd1;
            end else begin
              engine <= EngineLast;
            end
          end
          EngineLast: begin
            engine     <= EngineOff;
            iter_sweep <= 1'b0;
          end
          default: ;
        endcase
      end
    end
  end

  // window sequence
  logic       peel_finished;
  logic [2:0] wait_count;
  logic [3:0] iterations;
  logic       iteration_end;
  logic       converged;
  logic       ready_to_iterate;
  logic       snap_seen_core;
  logic       handover_free;

  bpd_sync u_snap_seen_sync (
    .clk (clk),
    .d   (snap_seen),
    .q   (snap_seen_core)
  );

  assign handover_free    = snap_toggle == snap_seen_core;
  assign window_end       = state == Publish && state_next == Idle;
  assign iteration_end    = engine == EngineLast;
  assign converged        = iteration_end && iter_clean;
  assign ready_to_iterate = state == Peel && peel_finished && !array_busy && engine == EngineOff;

  always_comb begin
    state_next = state;
    go         = 1'b0;
    go_sweep   = 1'b0;
    case (state)
      Idle: begin
        if (ingest_active) begin
          state_next = Ingest;
        end
      end
      Ingest: begin
        if (ingest_done && ingest_misframed) begin
          state_next = Output;
        end else if (ingest_done) begin
          state_next = Settle;
        end
      end
      Settle: begin
        if (wait_count == 3'd0) begin
          state_next = Peel;
        end
      end
      Peel: begin
        if (ready_to_iterate) begin
          go         = 1'b1;
          go_sweep   = win_max_iter == 4'd0;
          state_next = Iterate;
          if (go_sweep) begin
            state_next = Sweep;
          end
        end
      end
      Iterate: begin
        if (converged) begin
          state_next = Drain;
        end else if (iteration_end) begin
          go         = 1'b1;
          go_sweep   = iterations + 4'd1 >= win_max_iter;
          if (go_sweep) begin
            state_next = Sweep;
          end
        end
      end
      Sweep: begin
        if (iteration_end) begin
          state_next = Repair;
        end
      end
      Repair: begin
        if (repair_done) begin
          state_next = Drain;
        end
      end
      Drain: begin
        if (wait_count == 3'd0) begin
          state_next = Output;
        end
      end
      Output: begin
        if (output_done) begin
          state_next = Publish;
        end
      end
      Publish: begin
        if (handover_free || cfg_rst) begin
          state_next = Idle;
        end
      end
      default: state_next = Idle;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= Idle;
      wait_count    <= '0;
      peel_finished <= 1'b0;
      peel_start    <= 1'b0;
      repair_start  <= 1'b0;
      output_start  <= 1'b0;
      output_zero   <= 1'b0;
    end else begin
      state        <= state_next;
      peel_start   <= state == Settle && state_next == Peel;
      repair_start <= state == Sweep && state_next == Repair;
      output_start <= state != Output && state_next == Output;
      output_zero  <= state == Ingest;
      if (state_next != state) begin
        wait_count <= 3'd4;
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
      if (state == Settle) begin
        peel_finished <= 1'b0;
      end else if (peel_done) begin
        peel_finished <= 1'b1;
      end
    end
  end

  // window results
  logic        result_misframed;
  logic        result_converged;
  logic        result_repair_ran;
  logic        result_repair_failed;
  logic [5:0]  result_selected;
  logic [7:0]  result_rows;
  logic [11:0] result_peeled;
  logic [3:0]  result_peel_cycles;
  logic [9:0]  result_iter_cycles;
  logic [15:0] window_count;
  logic [11:0] misframed_count;
  logic        window_begin;
  logic        result_clk;

  assign window_begin = state == Idle && ingest_active;

  bpd_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (rst || window_begin || (state == Ingest && ingest_done) || (state == Peel && peel_done)
                || (state == Iterate && iteration_end) || (state == Repair && repair_done)),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst || window_begin) begin
      result_misframed     <= 1'b0;
      result_converged     <= 1'b0;
      result_repair_ran    <= 1'b0;
      result_repair_failed <= 1'b0;
      result_selected      <= '0;
      result_rows          <= '0;
      result_peeled        <= '0;
      result_peel_cycles   <= '0;
      result_iter_cycles   <= '0;
      iterations           <= '0;
    end else begin
      if (state == Ingest && ingest_done) begin
        result_misframed <= ingest_misframed;
      end
      if (state == Peel && peel_done) begin
        result_peeled      <= peel_count;
        result_peel_cycles <= peel_cycles_max;
      end
      if (state == Iterate && iteration_end) begin
        iterations         <= iterations + 4'd1;
        result_converged   <= iter_clean;
        result_iter_cycles <= (iter_cycle >= 11'd1023) ? 10'd1023 : 10'(iter_cycle + 11'd1);
      end
      if (state == Repair && repair_done) begin
        result_repair_ran    <= repair_ran;
        result_repair_failed <= repair_failed;
        result_selected      <= repair_selected;
        result_rows          <= repair_rows;
      end
    end
  end

  logic count_clk;

  bpd_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (rst || window_end),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      window_count    <= '0;
      misframed_count <= '0;
    end else if (window_end) begin
      window_count <= window_count + 16'd1;
      if (result_misframed && misframed_count != 12'hFFF) begin
        misframed_count <= misframed_count + 12'd1;
      end
    end
  end

  // status snapshot
  logic        publish;
  logic        snap_clk;
  logic [15:0] count_published;
  logic [11:0] misframed_published;

  assign publish             = state == Publish && handover_free && !cfg_rst;
  assign count_published     = window_count + 16'd1;
  assign misframed_published = (result_misframed && misframed_count != 12'hFFF)
                             ? misframed_count + 12'd1 : misframed_count;

  bpd_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (publish),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_data[31:0]  <= {count_published, 7'd0, collision, result_misframed, result_repair_failed,
                         result_repair_ran, result_converged, iterations};
    snap_data[63:32] <= {result_rows, 2'd0, result_selected, 4'd0, result_peeled};
    snap_data[95:64] <= {misframed_published, result_peel_cycles, 6'd0, result_iter_cycles};
  end

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      snap_toggle <= 1'b0;
    end else if (publish && !rst) begin
      snap_toggle <= !snap_toggle;
    end
  end

endmodule
