// Lane 1's unsatisfied flags as repair takes them, with the flags of mutant 102 kept beside the real ones
module flag_reads (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] syn_data,
  input  logic         syn_valid,
  input  logic         syn_last,
  output logic         syn_ready,
  output logic [63:0]  cor_data,
  output logic         cor_valid,
  output logic         cor_last,
  input  logic         cor_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  colusa_bpd u_dut (.*);

  // window and iteration state
  localparam logic [3:0] Idle    = 4'd0;
  localparam logic [3:0] Ingest  = 4'd1;
  localparam logic [3:0] Settle  = 4'd2;
  localparam logic [3:0] Peel    = 4'd3;
  localparam logic [3:0] Iterate = 4'd4;
  localparam logic [3:0] Sweep   = 4'd5;
  localparam logic [3:0] Repair  = 4'd6;
  localparam logic [3:0] Output  = 4'd8;

  localparam logic [1:0] EngineOff    = 2'd0;
  localparam logic [1:0] EngineLayers = 2'd1;
  localparam logic [1:0] EngineTail   = 2'd2;
  localparam logic [1:0] EngineLast   = 2'd3;

  localparam logic [4:0] RepairIdle     = 5'd0;
  localparam logic [4:0] RepairMapInit  = 5'd14;
  localparam logic [4:0] RepairRowWait  = 5'd17;
  localparam logic [4:0] RepairRowWrite = 5'd18;
  localparam logic [4:0] RepairCover    = 5'd21;

  logic [3:0] state;
  logic [1:0] engine;
  logic [6:0] layer_count;
  logic [6:0] issue_layer;
  logic [4:0] gap;
  logic [9:0] checks;
  logic       layer_start;
  logic       layer_first;
  logic       layer_stop;

  assign state       = u_dut.u_ctrl.state;
  assign engine      = u_dut.u_ctrl.engine;
  assign layer_count = u_dut.u_ctrl.layer_count;
  assign issue_layer = u_dut.u_ctrl.issue_layer;
  assign gap         = u_dut.u_ctrl.gap;
  assign checks      = u_dut.win_checks;
  assign layer_start = u_dut.u_ctrl.layer_start;
  assign layer_first = u_dut.u_ctrl.layer_first;
  assign layer_stop  = u_dut.u_ctrl.layer_stop;

  // lane 1
  logic       window_start_q;
  logic       sweep;
  logic       sweep_requested;
  logic       check_valid;
  logic [5:0] track_layer;
  logic [5:0] check_layer;
  logic [7:0] differ;
  logic [6:1] boundary;
  logic [6:1] first;
  logic [6:1] stop;

  assign window_start_q  = u_dut.u_array.g_lane[1].u_lane.window_start_q;
  assign sweep           = u_dut.u_array.g_lane[1].u_lane.sweep;
  assign sweep_requested = u_dut.u_array.g_lane[1].u_lane.sweep_requested;
  assign check_valid     = u_dut.u_array.g_lane[1].u_lane.check_valid;
  assign track_layer     = u_dut.u_array.g_lane[1].u_lane.track_layer;
  assign check_layer     = u_dut.u_array.g_lane[1].u_lane.check_layer;
  assign differ          = u_dut.u_array.g_lane[1].u_lane.g_unsat[1].bits
                         ^ u_dut.u_array.g_lane[1].u_lane.mutant_bits;

  for (genvar k = 1; k <= 6; k++) begin : g_tag
    assign boundary[k] = u_dut.u_array.g_lane[1].u_lane.control_tag[k].boundary;
    assign first[k]    = u_dut.u_array.g_lane[1].u_lane.control_tag[k].first;
    assign stop[k]     = u_dut.u_array.g_lane[1].u_lane.control_tag[k].stop;
  end

  // layer boundaries between the control and stage 6 of lane 1
  logic       first_out;
  logic       end_out;
  logic       first_flying;
  logic       first_late;
  logic [3:0] ends;

  assign first_out    = layer_start && layer_first;
  assign end_out      = (layer_start && !layer_first) || layer_stop;
  assign first_flying = first_out || |(boundary & first);
  assign first_late   = |(boundary[6:2] & first[6:2]);

  always_comb begin
    ends = 4'(end_out);
    for (int k = 1; k <= 6; k++) begin
      ends = ends + 4'(boundary[k] && !first[k]);
    end
  end

  // Layers ended since the first boundary of the iteration, counted like track_layer but without the
  // wrap at 64, and delayed like check_layer.
  logic [6:0] passed;
  logic [6:0] check_passed;
  logic [6:0] counted;
  logic [6:0] floor;

  always_ff @(posedge clk) begin
    if (u_dut.rst) begin
      passed <= '0;
    end else if (boundary[6]) begin
      passed <= first[6] ? 7'd0 : passed + 7'd1;
    end
    check_passed <= passed;
  end

  assign counted = (first_flying ? 7'd0 : passed) + 7'(ends);
  assign floor   = check_passed < passed ? check_passed : passed;

  // flag of the array as the mutant would register it
  logic mutant_flag;

  always_ff @(posedge clk) begin
    mutant_flag <= u_dut.u_array.chk_half_q ? u_dut.u_array.lane_chk_unsat[5]
                                            : u_dut.u_array.g_lane[1].u_lane.chk_unsat_mutant;
  end

  // the reads of repair that use bit 1 of the flags
  logic [8:0] last_check;
  logic [6:0] scan_word;
  logic [8:0] check;
  logic       scan_range;
  logic       row_range;
  logic       used;

  assign last_check = u_dut.u_repair.last_check;
  assign scan_word  = u_dut.u_repair.scan_word_d2;
  assign check      = u_dut.u_repair.check;
  assign scan_range = scan_word < last_check[8:2] || (scan_word == last_check[8:2] && last_check[1:0] != 2'd0);
  assign row_range  = check <= last_check;
  assign used       = (u_dut.u_repair.scan_valid[1] && scan_range)
                   || (u_dut.u_repair.state == RepairRowWrite && u_dut.u_repair.map_entry == 7'h7f
                       && check[1:0] == 2'd1 && row_range);

  // core reset for the first four clock edges, checks from then on
  logic [2:0] reset_edges = 3'd0;
  logic       armed;

  assign armed = reset_edges == 3'd4;

  always_ff @(posedge clk) begin
    if (!armed) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  always_comb begin
    if (!armed) begin
      assume (!rst_n);
    end
    if (armed) begin
      // window start only around an idle control
      assert (u_dut.u_ingest.port_state != 2'd0 || state == Idle);
      assert (!u_dut.u_ingest.window_start || state == Idle || state == Ingest);
      assert (!window_start_q || state == Idle || state == Ingest || state == Settle || state == Output);

      // iteration engine and window state
      assert (engine == EngineOff || state == Iterate || state == Sweep);
      assert (state != Sweep || (engine != EngineOff && u_dut.u_ctrl.iter_sweep));
      assert (state != Iterate || !u_dut.u_ctrl.iter_sweep);
      assert (state == Idle || (layer_count == 7'((checks + 10'd7) >> 3) && checks != 10'd0 && checks <= 10'd512));

      // boundaries in flight
      assert (!(layer_start && layer_stop));
      assert (!layer_first || layer_start);
      assert ((first & ~boundary) == 6'd0);
      assert ((first & stop) == 6'd0);
      if (engine == EngineOff || engine == EngineLast) begin
        assert (!layer_start && !layer_stop && boundary == 6'd0);
      end
      if (first_out) begin
        assert (boundary == 6'd0);
      end
      for (int k = 1; k <= 6; k++) begin
        for (int j = k + 1; j <= 6; j++) begin
          if (boundary[k] && first[k]) begin
            assert (!boundary[j]);
          end
        end
      end
      if (engine == EngineLayers) begin
        assert (!layer_stop && stop == 6'd0);
        assert (issue_layer != 7'd0 && issue_layer <= layer_count);
        assert (counted == issue_layer - 7'd1);
      end
      if (engine == EngineTail) begin
        assert (!layer_start);
        assert (!layer_stop || gap >= 5'd11);
        for (int k = 1; k <= 6; k++) begin
          assert (!boundary[k] || 6'(gap) + 6'(k) >= 6'd11);
        end
        assert (counted == layer_count);
        assert (gap >= 5'd4 || passed == check_passed);
      end
      if (engine == EngineLast) begin
        assert (passed == layer_count && check_passed == passed);
      end
      if (state == Sweep && !first_out) begin
        assert (sweep_requested);
      end
      if (state == Sweep && !first_out && !(boundary[1] && first[1])) begin
        assert (sweep);
      end

      // Lane 1 against the count. In a sweep, the flags of the two builds differ only at the layer in
      // progress and above, because a stray load hits that layer and its own load at the end follows.
      assert (track_layer == passed[5:0] && check_layer == check_passed[5:0]);
      assert (passed <= 7'd64 && check_passed <= 7'd64);
      assert (passed == check_passed || passed == 7'd0 || (passed == check_passed + 7'd1 && check_valid));
      if (sweep && !first_late) begin
        for (int i = 0; i < 8; i++) begin
          assert (!differ[i] || 7'(8 + i) >= floor);
        end
      end

      // repair window
      if (state == Repair) begin
        assert (engine == EngineOff && sweep && passed == layer_count && check_passed == passed);
        for (int i = 0; i < 8; i++) begin
          assert (!differ[i] || 7'(8 + i) >= layer_count);
        end
      end

      // peeling and repair run only in their own window states
      assert (u_dut.u_peel.state == 4'd0 || (state == Peel && !u_dut.u_ctrl.peel_finished));
      assert (!u_dut.peel_done || (u_dut.u_peel.state == 4'd0 && state == Peel && !u_dut.u_ctrl.peel_finished));
      assert (!u_dut.peel_start || (u_dut.u_peel.state == 4'd0 && state == Peel && !u_dut.u_ctrl.peel_finished));
      assert (u_dut.u_repair.state == RepairIdle || (state == Repair && last_check == 9'(checks - 10'd1)));
      assert (!u_dut.repair_done || (u_dut.u_repair.state == RepairIdle && state == Repair));
      assert (!u_dut.repair_start || (u_dut.u_repair.state == RepairIdle && state == Repair));
      assert (u_dut.u_repair.align_return == RepairIdle || u_dut.u_repair.align_return == RepairMapInit
              || u_dut.u_repair.align_return == RepairCover);
      if (u_dut.u_repair.state == RepairRowWait || u_dut.u_repair.state == RepairRowWrite) begin
        assert (u_dut.u_array.g_lane[1].u_lane.chk_layer_q == check[8:3] && u_dut.u_array.chk_half_q == check[2]);
      end

      // the flag that repair uses is the same in both builds
      assert (!used || mutant_flag == u_dut.u_array.chk_rd_unsat[1]);
    end
  end

endmodule
