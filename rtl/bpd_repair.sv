// GF(2) elimination repair over the variables that min-sum left unconverged.
// We mark the unsatisfied checks, then scan the variables in ascending order, repeatedly, selecting
// each low-confidence variable that touches a marked check, up to 32. The checks of a selected variable
// are marked apart and merged at the end of the pass, so the selection grows breadth-first.
// Each check of a selected variable becomes one row (32 coefficient bits and its unsatisfied flag)
// in the counter regfile, the rows are eliminated by streaming them once per pivot column, and back
// substitution with free variables at 0 gives the variables whose flipped bit is set.
module bpd_repair (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [9:0]   cfg_checks,
  input  logic [11:0]  cfg_vars,

  input  logic         repair_start,
  output logic         repair_done,
  output logic         repair_ran,
  output logic         repair_failed,
  output logic [5:0]   repair_selected,
  output logic [7:0]   repair_rows,

  output logic         chk_rd_en,
  output logic [6:0]   chk_rd_word,
  input  logic [3:0]   chk_rd_unsat,

  output logic         host_rd_en,
  output logic [5:0]   host_rd_word,
  input  logic [127:0] host_rd_flags,

  output logic         host_one_en,
  output logic [10:0]  host_one_var,
  output logic [15:0]  host_one_data,
  output logic [15:0]  host_one_mask,

  output logic         rep_cl_rd_en,
  output logic [10:0]  rep_cl_addr,
  input  logic [38:0]  rep_cl_rd_data,
  output logic         rep_cnt_rd_en,
  output logic [6:0]   rep_cnt_rd_addr,
  input  logic [63:0]  rep_cnt_rd_data,
  output logic         rep_cnt_wr_en,
  output logic [6:0]   rep_cnt_wr_addr,
  output logic [63:0]  rep_cnt_wr_mask,
  output logic [63:0]  rep_cnt_wr_data
);

  // Regfile layout during selection: marks of checks 64b..64b+63 in word b, the marks set in the
  // current pass in word NEXT_BASE+b, and the selected flags of variables 64a..64a+63 in word
  // SELECTED_BASE+a. From the row build on, word r holds row r in
  // bits [32:0] (bit 32 is the right-hand side) and its pivot flag in bit 61, and word w holds the
  // row numbers of checks 4w..4w+3 in bits [60:33]. Once the rows are built, word j bits [39:33]
  // keep the pivot row of column j.
  localparam logic [6:0] SELECTED_BASE = 7'd8;
  localparam logic [6:0] NEXT_BASE     = 7'd40;
  localparam int         MAP_LSB       = 33;
  localparam int         PIVOT_FLAG    = 61;
  localparam int         POINTER_LSB   = 33;

  // An unused map entry reads 127. Row 127 is only ever given to the last of 128 distinct
  // checks, so no later lookup can confuse it with an empty entry.
  localparam logic [6:0] MAP_EMPTY = 7'h7f;

  typedef enum logic [4:0] {
    IDLE,
    CLEAR,
    SCAN,
    SCAN_DRAIN,
    SELECT_FETCH,
    SELECT_WAIT,
    SELECT_LOAD,
    SELECT_NEXT,
    SELECT_LIST,
    SELECT_DECIDE,
    SELECT_MARK,
    SELECT_FLAG,
    MERGE,
    ALIGN,
    MAP_INIT,
    ROW_VARIABLE,
    ROW_LOOKUP,
    ROW_WAIT,
    ROW_WRITE,
    ROW_MAP,
    ROW_NEXT,
    COVER,
    ELIM_READ,
    ELIM_DRAIN,
    ELIM_PROCESS,
    ELIM_END,
    BACK_POINTER,
    BACK_ROW,
    BACK_SOLVE,
    FLIP,
    FINISH
  } state_t;

  state_t state;
  state_t align_return;

  // The top bit is the answer whenever the lower bits are clear, so it is never read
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
  /* verilator lint_on UNUSEDSIGNAL */

  // Configuration limits, taken at start
  logic [10:0] last_var;
  logic [8:0]  last_check;

  always_ff @(posedge clk) begin
    if (state == IDLE && repair_start) begin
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

  // Check list held at the RAM output
  logic [1:0]  list_step;
  logic [2:0]  list_degree;
  logic [1:0]  list_last;
  logic        list_empty;
  logic [8:0]  list_check;

  assign list_degree = (rep_cl_rd_data[38:36] > 3'd4) ? 3'd4 : rep_cl_rd_data[38:36];
  assign list_empty  = (list_degree == 3'd0);
  assign list_last   = 2'(list_degree - 3'd1);
  assign list_check  = rep_cl_rd_data[9*list_step +: 9];

  // A list may name one check twice. The coefficient of a variable in a check's row is the parity of
  // the entries that name the check, written at its first entry; a later entry of the same check is
  // skipped.
  logic list_repeat;
  logic list_parity;

  always_comb begin
    list_repeat = 1'b0;
    list_parity = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (2'(t) <= list_last && rep_cl_rd_data[9*t +: 9] == list_check) begin
        list_parity = !list_parity;
        if (2'(t) < list_step) list_repeat = 1'b1;
      end
    end
  end

  // Counters and indices
  logic [6:0]  word;
  logic [5:0]  selected;
  logic [7:0]  rows;
  logic [9:0]  unsat_total;
  logic [7:0]  unsat_rows;
  logic        added;
  logic [10:0] variable;
  logic [4:0]  index;
  logic [4:0]  align_count;
  logic [8:0]  check;
  logic [6:0]  map_entry;
  logic        coefficient;
  logic [4:0]  column;
  logic [6:0]  elim_row;
  logic        inconsistent;

  // Unsatisfied flags of four checks, masked to the configured checks
  logic [1:0]  scan_valid;
  logic [6:0]  scan_word_d1;
  logic [6:0]  scan_word_d2;
  logic [3:0]  scan_unsat;
  logic [2:0]  scan_count;

  logic       count_valid;
  logic [2:0] count_add;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid  <= 2'b00;
      count_valid <= 1'b0;
    end else begin
      scan_valid  <= {scan_valid[0], state == SCAN};
      count_valid <= scan_valid[1];
    end
    scan_word_d1 <= word;
    scan_word_d2 <= scan_word_d1;
    count_add    <= scan_count;
  end

  always_comb begin
    scan_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      scan_unsat[s] = chk_rd_unsat[s] && check_in_range(scan_word_d2, 2'(s), last_check);
      scan_count    = scan_count + 3'(scan_unsat[s]);
    end
  end

  // Unsatisfied flag of the check under lookup in the row build
  logic check_unsat;

  assign check_unsat = chk_rd_unsat[check[1:0]] && (check <= last_check);

  // Candidates of one bank word: low confidence and not yet selected
  logic [31:0] candidates;
  logic [31:0] candidate_in;
  logic [4:0]  candidate_first;
  logic        candidate_load;
  logic        candidate_take;
  logic        candidate_gated_clk;
  logic [31:0] selected_flags;

  assign selected_flags = word[0] ? rep_cnt_rd_data[63:32] : rep_cnt_rd_data[31:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      candidate_in[i] = host_rd_flags[4*i + 3] && !selected_flags[i]
                     && var_in_range(word[5:0], 5'(i), last_var);
    end
  end

  assign candidate_first = lowest32(candidates);
  assign candidate_load  = (state == SELECT_LOAD);
  assign candidate_take  = (state == SELECT_NEXT) && (candidates != 32'd0) && (selected != 6'd32);

  bpd_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (candidate_load | candidate_take),
    .scan_en   (scan_en),
    .gated_clk (candidate_gated_clk)
  );

  always_ff @(posedge candidate_gated_clk) begin
    if (candidate_load) candidates <= candidate_in;
    else                candidates[candidate_first] <= 1'b0;
  end

  // Mark lookup, one cycle behind the read
  logic       mark_valid;
  logic [5:0] mark_bit;
  logic       marked;

  always_ff @(posedge clk) begin
    if (rst) mark_valid <= 1'b0;
    else     mark_valid <= (state == SELECT_LIST) && !list_empty;
    mark_bit <= list_check[5:0];
  end

  // Merge of the new marks, one word behind the read
  logic       merge_valid;
  logic [2:0] merge_word;

  always_ff @(posedge clk) begin
    if (rst) merge_valid <= 1'b0;
    else     merge_valid <= (state == MERGE);
    merge_word <= word[2:0];
  end

  // Selected variables, oldest first once aligned. The list rotates by one entry a step and is
  // aligned by rotating it back to 32 steps in total, so no 32-way write decode is needed.
  logic [10:0] selection [32];
  logic        selection_shift;
  logic        selection_append;
  logic        selection_gated_clk;

  assign selection_append = (state == SELECT_FLAG);
  assign selection_shift  = selection_append || (state == ALIGN && align_count != 5'd0)
                         || (state == ROW_VARIABLE) || (state == FLIP);

  bpd_clock_gate u_selection_gate (
    .clk       (clk),
    .enable    (selection_shift),
    .scan_en   (scan_en),
    .gated_clk (selection_gated_clk)
  );

  always_ff @(posedge selection_gated_clk) begin
    for (int i = 0; i < 31; i++) begin
      selection[i] <= selection[i+1];
    end
    selection[31] <= selection_append ? variable : selection[0];
  end

  // Elimination pipeline: read, capture, process
  logic        elim_capture;
  logic [6:0]  capture_row;
  logic        process_valid;
  logic [6:0]  process_row;
  logic [33:0] row_word;
  logic        row_gated_clk;
  logic [32:0] pivot_word;
  logic        pivot_gated_clk;
  logic        pivot_found;
  logic [6:0]  pivot_row;
  logic [31:0] column_pivot;
  logic        row_bit;
  logic        row_free;
  logic        become_pivot;
  logic        eliminate;
  logic        last_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      elim_capture  <= 1'b0;
      process_valid <= 1'b0;
    end else begin
      elim_capture  <= (state == ELIM_READ);
      process_valid <= elim_capture;
    end
    capture_row <= elim_row;
    process_row <= capture_row;
  end

  bpd_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (elim_capture),
    .scan_en   (scan_en),
    .gated_clk (row_gated_clk)
  );

  always_ff @(posedge row_gated_clk) begin
    row_word <= {rep_cnt_rd_data[PIVOT_FLAG], rep_cnt_rd_data[32:0]};
  end

  assign last_column  = ({1'b0, column} == 6'(selected - 6'd1));
  assign row_bit      = row_word[6'(column)];
  assign row_free     = process_valid && !row_word[33];
  assign become_pivot = row_free && row_bit && !pivot_found;
  assign eliminate    = row_free && row_bit && pivot_found;

  bpd_clock_gate u_pivot_gate (
    .clk       (clk),
    .enable    (become_pivot),
    .scan_en   (scan_en),
    .gated_clk (pivot_gated_clk)
  );

  always_ff @(posedge pivot_gated_clk) begin
    pivot_word <= row_word[32:0];
  end

  // Back substitution
  logic [31:0] solution;
  logic        solved_bit;

  assign solved_bit = rep_cnt_rd_data[32] ^ (^(rep_cnt_rd_data[31:0] & solution));

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      align_return    <= IDLE;
      repair_done     <= 1'b0;
      repair_ran      <= 1'b0;
      repair_failed   <= 1'b0;
      word            <= 7'd0;
      selected        <= 6'd0;
      rows            <= 8'd0;
      unsat_total     <= 10'd0;
      unsat_rows      <= 8'd0;
      added           <= 1'b0;
      list_step       <= 2'd0;
      index           <= 5'd0;
      align_count     <= 5'd0;
      marked          <= 1'b0;
      column          <= 5'd0;
      elim_row        <= 7'd0;
      pivot_found     <= 1'b0;
      column_pivot    <= 32'd0;
      inconsistent    <= 1'b0;
      solution        <= 32'd0;
    end else begin
      repair_done <= 1'b0;

      if (count_valid) unsat_total <= unsat_total + 10'(count_add);

      case (state)
        IDLE: begin
          if (repair_start) begin
            state         <= CLEAR;
            word          <= 7'd0;
            repair_ran    <= 1'b0;
            repair_failed <= 1'b0;
            selected      <= 6'd0;
            rows          <= 8'd0;
            unsat_total   <= 10'd0;
            unsat_rows    <= 8'd0;
            column_pivot  <= 32'd0;
            solution      <= 32'd0;
            inconsistent  <= 1'b0;
          end
        end

        // Selected flags and new marks cleared, then marks loaded from the unsatisfied flags
        CLEAR: begin
          word <= word + 7'd1;
          if (word == 7'd39) begin
            word  <= 7'd0;
            state <= SCAN;
          end
        end

        SCAN: begin
          word <= word + 7'd1;
          if (word == 7'd127) state <= SCAN_DRAIN;
        end

        SCAN_DRAIN: begin
          if (scan_valid == 2'b00 && !count_valid) begin
            if (unsat_total == 10'd0) begin
              state       <= IDLE;
              repair_done <= 1'b1;
            end else begin
              state      <= SELECT_FETCH;
              repair_ran <= 1'b1;
              word       <= 7'd0;
              added      <= 1'b0;
            end
          end
        end

        // Candidate selection
        SELECT_FETCH: state <= SELECT_WAIT;

        SELECT_WAIT: state <= SELECT_LOAD;

        SELECT_LOAD: state <= SELECT_NEXT;

        SELECT_NEXT: begin
          list_step <= 2'd0;
          marked    <= 1'b0;
          if (selected == 6'd32) begin
            state        <= ALIGN;
            align_count  <= 5'd0;
            align_return <= MAP_INIT;
          end else if (candidates != 32'd0) begin
            variable <= {word[5:0], candidate_first};
            state    <= SELECT_LIST;
          end else if (word[5:0] != last_var[10:5]) begin
            word  <= word + 7'd1;
            state <= SELECT_FETCH;
          end else if (added) begin
            word  <= 7'd0;
            state <= MERGE;
          end else if (selected == 6'd0) begin
            state <= COVER;
          end else begin
            state        <= ALIGN;
            align_count  <= 5'(6'd32 - selected);
            align_return <= MAP_INIT;
          end
        end

        SELECT_LIST: begin
          if (mark_valid) marked <= marked | rep_cnt_rd_data[mark_bit];
          list_step <= list_step + 2'd1;
          if (list_empty) begin
            state <= SELECT_NEXT;
          end else if (list_step == list_last) begin
            state <= SELECT_DECIDE;
          end
        end

        SELECT_DECIDE: begin
          if (mark_valid) marked <= marked | rep_cnt_rd_data[mark_bit];
          list_step <= 2'd0;
          state     <= SELECT_MARK;
        end

        // Marks of the new variable written one per cycle, then its selected flag
        SELECT_MARK: begin
          list_step <= list_step + 2'd1;
          if (!marked) begin
            state <= SELECT_NEXT;
          end else if (list_step == list_last) begin
            state <= SELECT_FLAG;
          end
        end

        SELECT_FLAG: begin
          selected <= selected + 6'd1;
          added    <= 1'b1;
          state    <= SELECT_NEXT;
        end

        // New marks of the pass merged into the marks before the next pass
        MERGE: begin
          word <= word + 7'd1;
          if (word == 7'd7) begin
            word  <= 7'd0;
            added <= 1'b0;
            state <= SELECT_FETCH;
          end
        end

        ALIGN: begin
          align_count <= align_count - 5'd1;
          word        <= 7'd0;
          if (align_count == 5'd0) state <= align_return;
        end

        // Row build
        MAP_INIT: begin
          word <= word + 7'd1;
          if (word == 7'd127) begin
            state <= ROW_VARIABLE;
            index <= 5'd0;
          end
        end

        ROW_VARIABLE: begin
          list_step <= 2'd0;
          state     <= ROW_LOOKUP;
        end

        ROW_LOOKUP: begin
          check       <= list_check;
          coefficient <= list_parity;
          if (list_empty || list_repeat) state <= ROW_NEXT;
          else                           state <= ROW_WAIT;
        end

        ROW_WAIT: begin
          map_entry <= rep_cnt_rd_data[MAP_LSB + 7*check[1:0] +: 7];
          state     <= ROW_WRITE;
        end

        ROW_WRITE: begin
          if (map_entry == MAP_EMPTY) begin
            rows  <= rows + 8'd1;
            state <= ROW_MAP;
            if (check_unsat) unsat_rows <= unsat_rows + 8'd1;
          end else begin
            state <= ROW_NEXT;
          end
        end

        ROW_MAP: state <= ROW_NEXT;

        ROW_NEXT: begin
          list_step <= list_step + 2'd1;
          if (!list_empty && list_step != list_last) begin
            state <= ROW_LOOKUP;
          end else if (6'(index) + 6'd1 != selected) begin
            index <= index + 5'd1;
            state <= ROW_VARIABLE;
          end else begin
            state        <= ALIGN;
            align_count  <= 5'(6'd32 - selected);
            align_return <= COVER;
          end
        end

        // Every unsatisfied check must hold a selected variable
        COVER: begin
          if (selected == 6'd0 || {2'b00, unsat_rows} != unsat_total) begin
            state         <= FINISH;
            repair_failed <= 1'b1;
          end else begin
            state       <= ELIM_READ;
            column      <= 5'd0;
            elim_row    <= 7'd0;
            pivot_found <= 1'b0;
          end
        end

        // Elimination, one stream over the rows per column
        ELIM_READ: begin
          elim_row <= elim_row + 7'd1;
          if (8'(elim_row) + 8'd1 == rows) state <= ELIM_DRAIN;
        end

        ELIM_DRAIN: state <= ELIM_PROCESS;

        ELIM_PROCESS: state <= ELIM_END;

        ELIM_END: begin
          column_pivot[column] <= pivot_found;
          pivot_found          <= 1'b0;
          elim_row             <= 7'd0;
          if (!last_column) begin
            column <= column + 5'd1;
            state  <= ELIM_READ;
          end else if (inconsistent) begin
            state         <= FINISH;
            repair_failed <= 1'b1;
          end else begin
            state <= BACK_POINTER;
          end
        end

        // Back substitution from the last column down
        BACK_POINTER: begin
          if (column_pivot[column]) begin
            state <= BACK_ROW;
          end else if (column == 5'd0) begin
            state <= FLIP;
            index <= 5'd0;
          end else begin
            column <= column - 5'd1;
          end
        end

        BACK_ROW: state <= BACK_SOLVE;

        BACK_SOLVE: begin
          solution[column] <= solved_bit;
          if (column == 5'd0) begin
            state <= FLIP;
            index <= 5'd0;
          end else begin
            column <= column - 5'd1;
            state  <= BACK_POINTER;
          end
        end

        FLIP: begin
          index    <= index + 5'd1;
          solution <= {1'b0, solution[31:1]};
          if (6'(index) + 6'd1 == selected) state <= FINISH;
        end

        FINISH: begin
          state       <= IDLE;
          repair_done <= 1'b1;
        end

        default: state <= IDLE;
      endcase

      // Elimination pipeline state
      if (become_pivot) begin
        pivot_found <= 1'b1;
        pivot_row   <= process_row;
      end
      if (last_column && row_free && !become_pivot && (row_word[32] ^ (eliminate & pivot_word[32]))) begin
        inconsistent <= 1'b1;
      end
    end
  end

  // Array and memory ports
  always_comb begin
    chk_rd_en       = 1'b0;
    chk_rd_word     = 7'd0;
    host_rd_en      = 1'b0;
    host_rd_word    = 6'd0;
    host_one_en     = 1'b0;
    host_one_var    = 11'd0;
    host_one_data   = 16'd0;
    host_one_mask   = 16'd0;
    rep_cl_rd_en    = 1'b0;
    rep_cl_addr     = 11'd0;
    rep_cnt_rd_en   = 1'b0;
    rep_cnt_rd_addr = 7'd0;
    rep_cnt_wr_en   = 1'b0;
    rep_cnt_wr_addr = 7'd0;
    rep_cnt_wr_mask = 64'd0;
    rep_cnt_wr_data = 64'd0;

    case (state)
      CLEAR: begin
        rep_cnt_wr_en   = 1'b1;
        rep_cnt_wr_addr = SELECTED_BASE + word;
        rep_cnt_wr_mask = {64{1'b1}};
      end

      SCAN: begin
        chk_rd_en   = 1'b1;
        chk_rd_word = word;
      end

      SELECT_FETCH: begin
        host_rd_en   = 1'b1;
        host_rd_word = word[5:0];
      end

      SELECT_WAIT: begin
        rep_cnt_rd_en   = 1'b1;
        rep_cnt_rd_addr = SELECTED_BASE + 7'(word[5:1]);
      end

      SELECT_NEXT: begin
        if (candidate_take) begin
          rep_cl_rd_en = 1'b1;
          rep_cl_addr  = {word[5:0], candidate_first};
        end
      end

      SELECT_LIST: begin
        if (!list_empty) begin
          rep_cnt_rd_en   = 1'b1;
          rep_cnt_rd_addr = 7'(list_check[8:6]);
        end
      end

      SELECT_MARK: begin
        if (marked) begin
          rep_cnt_wr_en   = 1'b1;
          rep_cnt_wr_addr = NEXT_BASE + 7'(list_check[8:6]);
          rep_cnt_wr_mask = 64'd1 << list_check[5:0];
          rep_cnt_wr_data = {64{1'b1}};
        end
      end

      MAP_INIT: begin
        rep_cnt_wr_en   = 1'b1;
        rep_cnt_wr_addr = word;
        rep_cnt_wr_mask = {3'b000, {28{1'b1}}, 33'd0};
        rep_cnt_wr_data = {64{1'b1}};
      end

      ROW_VARIABLE: begin
        rep_cl_rd_en = 1'b1;
        rep_cl_addr  = selection[0];
      end

      ROW_LOOKUP: begin
        if (!list_empty && !list_repeat) begin
          rep_cnt_rd_en   = 1'b1;
          rep_cnt_rd_addr = list_check[8:2];
          chk_rd_en       = 1'b1;
          chk_rd_word     = list_check[8:2];
        end
      end

      ROW_WRITE: begin
        rep_cnt_wr_en = 1'b1;
        if (map_entry == MAP_EMPTY) begin
          rep_cnt_wr_addr = rows[6:0];
          rep_cnt_wr_mask = {2'b00, 1'b1, 28'd0, {33{1'b1}}};
          rep_cnt_wr_data = {31'd0, check_unsat, 32'(coefficient) << index};
        end else begin
          rep_cnt_wr_addr = map_entry;
          rep_cnt_wr_mask = 64'd1 << index;
          rep_cnt_wr_data = {64{coefficient}};
        end
      end

      ROW_MAP: begin
        rep_cnt_wr_en   = 1'b1;
        rep_cnt_wr_addr = check[8:2];
        rep_cnt_wr_mask = 64'(7'h7f) << (MAP_LSB + 7*check[1:0]);
        rep_cnt_wr_data = 64'(7'(rows - 8'd1)) << (MAP_LSB + 7*check[1:0]);
      end

      ELIM_READ: begin
        rep_cnt_rd_en   = 1'b1;
        rep_cnt_rd_addr = elim_row;
      end

      ELIM_END: begin
        if (pivot_found) begin
          rep_cnt_wr_en   = 1'b1;
          rep_cnt_wr_addr = 7'(column);
          rep_cnt_wr_mask = 64'(7'h7f) << POINTER_LSB;
          rep_cnt_wr_data = 64'(pivot_row) << POINTER_LSB;
        end
      end

      BACK_POINTER: begin
        if (column_pivot[column]) begin
          rep_cnt_rd_en   = 1'b1;
          rep_cnt_rd_addr = 7'(column);
        end
      end

      BACK_ROW: begin
        rep_cnt_rd_en   = 1'b1;
        rep_cnt_rd_addr = rep_cnt_rd_data[POINTER_LSB +: 7];
      end

      FLIP: begin
        if (solution[0]) begin
          host_one_en   = 1'b1;
          host_one_var  = selection[0];
          host_one_data = 16'h2000;
          host_one_mask = 16'h2000;
        end
      end

      SELECT_FLAG: begin
        rep_cnt_wr_en   = 1'b1;
        rep_cnt_wr_addr = SELECTED_BASE + 7'(variable[10:6]);
        rep_cnt_wr_mask = 64'd1 << variable[5:0];
        rep_cnt_wr_data = {64{1'b1}};
      end

      MERGE: begin
        rep_cnt_rd_en   = 1'b1;
        rep_cnt_rd_addr = NEXT_BASE + word;
      end

      default: ;
    endcase

    // Mark loading, mark merging and the elimination writes run behind their own read streams.
    // A merge writes the new marks as the write mask, so the marks already set are kept.
    if (scan_valid[1]) begin
      rep_cnt_wr_en   = 1'b1;
      rep_cnt_wr_addr = 7'(scan_word_d2[6:4]);
      rep_cnt_wr_mask = 64'(4'hf) << (4 * scan_word_d2[3:0]);
      rep_cnt_wr_data = 64'(scan_unsat) << (4 * scan_word_d2[3:0]);
    end
    if (merge_valid) begin
      rep_cnt_wr_en   = 1'b1;
      rep_cnt_wr_addr = 7'(merge_word);
      rep_cnt_wr_mask = rep_cnt_rd_data;
      rep_cnt_wr_data = {64{1'b1}};
    end
    if (become_pivot) begin
      rep_cnt_wr_en   = 1'b1;
      rep_cnt_wr_addr = process_row;
      rep_cnt_wr_mask = 64'd1 << PIVOT_FLAG;
      rep_cnt_wr_data = 64'd1 << PIVOT_FLAG;
    end else if (eliminate) begin
      rep_cnt_wr_en   = 1'b1;
      rep_cnt_wr_addr = process_row;
      rep_cnt_wr_mask = {31'd0, {33{1'b1}}};
      rep_cnt_wr_data = {31'd0, row_word[32:0] ^ pivot_word};
    end
  end

  assign repair_selected = selected;
  assign repair_rows     = rows;

endmodule
