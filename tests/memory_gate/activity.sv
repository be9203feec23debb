// Memory clock edges against memory enables in a run of the locked testbench
`timescale 1ns/1ps

module memory_gate_activity;

  colusa_bpd_tb tb ();

  localparam int PINS = 31;

  // One entry per macro clock pin: its clock and the enable that must gate it
  logic [PINS-1:0] pin_clock;
  logic [PINS-1:0] pin_enable;
  string           pin_name [PINS];

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign pin_clock[l] = tb.dut.u_array.g_lane[l].u_lane.u_message_ram.u_macro.clk;
    assign pin_enable[l] = tb.dut.u_array.g_lane[l].u_lane.u_message_ram.u_macro.ce_in;
    assign pin_clock[8 + l] = tb.dut.u_array.g_bank[l].u_bank.u_regfile.u_macro.rclk;
    assign pin_enable[8 + l] = tb.dut.u_array.g_bank[l].u_bank.u_regfile.u_macro.ren_in;
    assign pin_clock[16 + l] = tb.dut.u_array.g_bank[l].u_bank.u_regfile.u_macro.wclk;
    assign pin_enable[16 + l] = tb.dut.u_array.g_bank[l].u_bank.u_regfile.u_macro.wen_in;
    initial begin
      pin_name[l] = $sformatf("message_ram[%0d].clk", l);
      pin_name[8 + l] = $sformatf("bank[%0d].rclk", l);
      pin_name[16 + l] = $sformatf("bank[%0d].wclk", l);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_sched
    assign pin_clock[24 + k] = tb.dut.u_array.u_sched.g_ram[k].u_ram.u_macro.clk;
    assign pin_enable[24 + k] = tb.dut.u_array.u_sched.g_ram[k].u_ram.u_macro.ce_in;
    initial pin_name[24 + k] = $sformatf("schedule_ram[%0d].clk", k);
  end

  assign pin_clock[28] = tb.dut.u_peel.u_list.u_macro.clk;
  assign pin_enable[28] = tb.dut.u_peel.u_list.u_macro.ce_in;
  assign pin_clock[29] = tb.dut.u_peel.u_counter.u_macro.rclk;
  assign pin_enable[29] = tb.dut.u_peel.u_counter.u_macro.ren_in;
  assign pin_clock[30] = tb.dut.u_peel.u_counter.u_macro.wclk;
  assign pin_enable[30] = tb.dut.u_peel.u_counter.u_macro.wen_in;

  initial begin
    pin_name[28] = "check_list_ram.clk";
    pin_name[29] = "counter.rclk";
    pin_name[30] = "counter.wclk";
  end

  // Counts
  // An enable counts in a cycle when it is high at the rising edge of clk and scan_en is low.
  longint cycles = 0;
  longint edges [PINS];
  longint enables [PINS];

  initial begin
    for (int i = 0; i < PINS; i++) begin
      edges[i] = 0;
      enables[i] = 0;
    end
  end

  always @(posedge tb.dut.clk) begin
    cycles <= cycles + 1;
    for (int i = 0; i < PINS; i++) begin
      if (pin_enable[i] || tb.dut.scan_en) enables[i] <= enables[i] + 1;
    end
  end

  for (genvar i = 0; i < PINS; i++) begin : g_edges
    always @(posedge pin_clock[i]) edges[i] <= edges[i] + 1;
  end

  final begin
    int extra;

    extra = 0;
    for (int i = 0; i < PINS; i++) begin
      $display("ACTIVITY %-22s edges %0d enabled cycles %0d of %0d (%.1f%%)", pin_name[i], edges[i], enables[i], cycles,
               100.0 * real'(edges[i]) / real'(cycles));
      if (edges[i] != enables[i]) extra++;
    end
    if (extra == 0) $display("ACTIVITY PASS every memory clock pin has an edge exactly in its enabled cycles");
    else $display("ACTIVITY FAIL %0d memory clock pins have edges outside their enabled cycles or miss some", extra);
  end

endmodule
