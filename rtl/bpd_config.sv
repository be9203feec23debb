// Core side of the register ring.
// Entries leave the configuration FIFO one a cycle into a holding register and are applied the cycle
// after, to the configuration registers, the layer length table, the schedule starts, or as graph writes
// to the schedule and check-list memories. The copy of CTRL.LOAD drives the load acknowledgement, and
// read-back requests are served while no window runs, with the result handed to the ring side by toggle.
module bpd_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_rst,
  input  logic         scan_en,

  // configuration FIFO
  input  logic         fifo_valid,
  input  logic [47:0]  fifo_entry,
  output logic         fifo_pop,

  // registers
  output logic [9:0]   cfg_checks,
  output logic [11:0]  cfg_vars,
  output logic [3:0]   cfg_max_iter,
  output logic [8:0]   cfg_prior,
  output logic [9:0]   cfg_threshold,
  output logic [255:0] layer_table,
  output logic [63:0]  sched_start,

  // load handshake
  input  logic         window_busy,
  output logic         load_hold,
  output logic         load_ack,
  output logic [1:0]   load_state,

  // graph memories
  output logic         sched_wr_en,
  output logic         sched_rd_en,
  output logic [9:0]   sched_addr,
  output logic [63:0]  sched_wr_data,
  input  logic [63:0]  sched_rd_data,
  output logic         cl_wr_en,
  output logic         cl_rd_en,
  output logic [10:0]  cl_addr,
  output logic [38:0]  cl_wr_data,
  input  logic [38:0]  cl_rd_data,

  // read-back hand-over
  output logic         readback_busy,
  output logic [67:0]  readback_data,
  output logic         readback_toggle,
  input  logic         readback_seen
);

  // holding register
  logic        entry_valid;
  logic [15:0] entry_address;
  logic [31:0] entry_data;
  logic        entry_clk;
  logic        apply;
  logic        drain;
  logic        serve_hold;

  // A core reset stops the drain but keeps a held entry, so that every accepted write is applied once.
  // A read-back also pauses it for four cycles, because the memories share one port for both.
  assign drain    = !rst && !serve_hold;
  assign fifo_pop = fifo_valid && drain;
  assign apply    = entry_valid && drain;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      entry_valid <= 1'b0;
    end else if (drain) begin
      entry_valid <= fifo_valid;
    end
  end

  bpd_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (fifo_pop),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_address <= fifo_entry[47:32];
    entry_data    <= fifo_entry[31:0];
  end

  // address decode
  function automatic logic is_checklist(input logic [15:0] address);
    return (address & 16'hF800) == 16'h1000;
  endfunction

  function automatic logic is_schedule(input logic [15:0] address);
    return (address & 16'hFC00) == 16'h2000;
  endfunction

  function automatic logic is_layer(input logic [15:0] address);
    return (address & 16'hFFC0) == 16'h3000;
  endfunction

  function automatic logic is_start(input logic [15:0] address);
    return (address & 16'hFFF8) == 16'h3100;
  endfunction

  // configuration registers
  logic        load_copy;
  logic        epoch_copy;
  logic [31:0] wide_high;
  logic        wide_clk;
  logic [15:0] readback_address;
  logic [3:0]  readback_tag;
  logic        readback_pending;
  logic        readback_request;

  logic        register_clk;

  assign readback_request = apply && entry_address == 16'h0040;

  bpd_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (cfg_rst || apply),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (cfg_rst) begin
      load_copy        <= 1'b0;
      epoch_copy       <= 1'b0;
      cfg_checks       <= 10'd512;
      cfg_vars         <= 12'd2048;
      cfg_max_iter     <= 4'd12;
      cfg_prior        <= 9'd64;
      cfg_threshold    <= 10'd32;
      readback_address <= '0;
      readback_tag     <= '0;
    end else if (apply) begin
      case (entry_address)
        16'h0001: begin
          load_copy  <= entry_data[0];
          epoch_copy <= entry_data[31];
        end
        16'h0010: cfg_checks    <= entry_data[9:0];
        16'h0011: cfg_vars      <= entry_data[11:0];
        16'h0012: cfg_max_iter  <= entry_data[3:0];
        16'h0013: cfg_prior     <= entry_data[8:0];
        16'h0014: cfg_threshold <= entry_data[9:0];
        16'h0040: begin
          readback_address <= entry_data[15:0];
          readback_tag     <= entry_data[31:28];
        end
        default: ;
      endcase
    end
  end

  bpd_clock_gate u_wide_gate (
    .clk       (clk),
    .enable    (cfg_rst || (apply && entry_address == 16'h0020)),
    .scan_en   (scan_en),
    .gated_clk (wide_clk)
  );

  always_ff @(posedge wide_clk) begin
    if (cfg_rst) begin
      wide_high <= '0;
    end else begin
      wide_high <= entry_data;
    end
  end

  // layer lengths and schedule starts, never reset
  logic layer_clk;
  logic start_clk;

  bpd_clock_gate u_layer_gate (
    .clk       (clk),
    .enable    (apply && is_layer(entry_address)),
    .scan_en   (scan_en),
    .gated_clk (layer_clk)
  );

  for (genvar i = 0; i < 64; i++) begin : g_layer
    always_ff @(posedge layer_clk) begin
      if (apply && is_layer(entry_address) && entry_address[5:0] == i[5:0]) begin
        layer_table[4*i +: 4] <= entry_data[3:0];
      end
    end
  end

  bpd_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (apply && is_start(entry_address)),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_start
    always_ff @(posedge start_clk) begin
      if (apply && is_start(entry_address) && entry_address[2:0] == i[2:0]) begin
        sched_start[8*i +: 8] <= entry_data[7:0];
      end
    end
  end

  // load handshake
  // The pair {load_ack, ack_epoch} moves one bit at a time and at most once a cycle, so the ring side
  // can synchronize it as a Gray code and ignore an acknowledgement left over from an earlier request.
  logic ack_epoch;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      ack_epoch <= 1'b0;
    end else if (!load_ack) begin
      ack_epoch <= epoch_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_rst) begin
      load_ack <= 1'b0;
    end else begin
      load_ack <= load_copy && !window_busy && ack_epoch == epoch_copy;
    end
  end

  assign load_state = {load_ack, ack_epoch};
  assign load_hold  = load_copy || (entry_valid && entry_address == 16'h0001 && entry_data[0]);

  // graph writes and read-back reads
  typedef enum logic [1:0] {
    ServeIdle,
    ServeIssue,
    ServeWait,
    ServeDone
  } serve_state_t;

  serve_state_t serve_state;
  logic [15:0]  serve_address;
  logic [3:0]   serve_tag;
  logic         serve_start;
  logic         handover_free;
  logic         readback_seen_core;

  bpd_sync u_readback_seen_sync (
    .clk (clk),
    .d   (readback_seen),
    .q   (readback_seen_core)
  );

  assign handover_free = readback_toggle == readback_seen_core;
  assign serve_start   = serve_state == ServeIdle && readback_pending && handover_free
                      && (!window_busy || load_ack) && !rst;

  always_ff @(posedge clk) begin
    if (rst || cfg_rst) begin
      sched_wr_en <= 1'b0;
      sched_rd_en <= 1'b0;
      cl_wr_en    <= 1'b0;
      cl_rd_en    <= 1'b0;
    end else begin
      sched_wr_en <= apply && is_schedule(entry_address);
      cl_wr_en    <= apply && is_checklist(entry_address);
      sched_rd_en <= serve_start && is_schedule(readback_address);
      cl_rd_en    <= serve_start && is_checklist(readback_address);
    end
  end

  always_ff @(posedge clk) begin
    if (serve_start) begin
      sched_addr <= readback_address[9:0];
      cl_addr    <= readback_address[10:0];
    end else begin
      sched_addr <= entry_address[9:0];
      cl_addr    <= entry_address[10:0];
    end
    sched_wr_data <= {wide_high, entry_data};
    cl_wr_data    <= {wide_high[6:0], entry_data};
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_rst) begin
      serve_state <= ServeIdle;
    end else begin
      case (serve_state)
        ServeIdle: begin
          if (serve_start) begin
            serve_state <= ServeIssue;
          end
        end
        ServeIssue: serve_state <= ServeWait;
        ServeWait:  serve_state <= ServeDone;
        default:    serve_state <= ServeIdle;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (serve_start) begin
      serve_address <= readback_address;
      serve_tag     <= readback_tag;
    end
  end

  // A request is cleared only in the cycle that hands its result over, so a core reset in the serve's
  // last cycle leaves it pending and it is served again after the reset.
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      readback_pending <= 1'b0;
    end else if (readback_request) begin
      readback_pending <= 1'b1;
    end else if (serve_state == ServeDone && serve_tag == readback_tag && !rst) begin
      readback_pending <= 1'b0;
    end
  end

  assign serve_hold    = serve_start || serve_state != ServeIdle;
  assign readback_busy = readback_pending || serve_state != ServeIdle;

  // read-back value
  logic [63:0] serve_value;

  always_comb begin
    serve_value = '0;
    case (serve_address)
      16'h0001: serve_value = {63'd0, load_copy};
      16'h0010: serve_value = {54'd0, cfg_checks};
      16'h0011: serve_value = {52'd0, cfg_vars};
      16'h0012: serve_value = {60'd0, cfg_max_iter};
      16'h0013: serve_value = {55'd0, cfg_prior};
      16'h0014: serve_value = {54'd0, cfg_threshold};
      16'h0020: serve_value = {32'd0, wide_high};
      16'h0040: serve_value = {48'd0, readback_address};
      default: begin
        if (is_checklist(serve_address)) begin
          serve_value = {25'd0, cl_rd_data};
        end else if (is_schedule(serve_address)) begin
          serve_value = sched_rd_data;
        end else if (is_layer(serve_address)) begin
          serve_value = {60'd0, layer_table[4*serve_address[5:0] +: 4]};
        end else if (is_start(serve_address)) begin
          serve_value = {56'd0, sched_start[8*serve_address[2:0] +: 8]};
        end
      end
    endcase
  end

  // hand-over to the ring side
  logic readback_clk;

  bpd_clock_gate u_readback_gate (
    .clk       (clk),
    .enable    (serve_state == ServeDone),
    .scan_en   (scan_en),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_data <= {serve_tag, serve_value};
  end

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      readback_toggle <= 1'b0;
    end else if (serve_state == ServeDone && !rst) begin
      readback_toggle <= !readback_toggle;
    end
  end

endmodule
