// ============================================================================
// dru_tb.sv : self-checking DRU top-level testbench
// ============================================================================

module dru_tb;

  import dru_fault_pkg::plant;

  // ==========================================================================
  // Limits and codes
  // ==========================================================================

  localparam int STIM_DEPTH    = 1 << 20;
  localparam int RESULT_DEPTH  = 1 << 19;
  localparam int STATUS_DEPTH  = 1 << 14;
  localparam int PREROLL       = 4;
  localparam int DRAIN_CYCLES  = 200;
  localparam int BIST_LENGTH   = 5170;
  localparam int LATENCY       = 13;
  localparam int LATENCY_LIMIT = 16;
  localparam int RESET_IGNORED = 2;
  localparam int PRINT_LIMIT   = 12;

  localparam logic [3:0] KIND_WORD  = 4'd0;
  localparam logic [3:0] KIND_RESET = 4'd1;

  localparam logic [3:0] OPCODE_BIST_START = 4'd3;
  localparam logic [2:0] TYPE_FRAME        = 3'd1;
  localparam logic [2:0] TYPE_BIST         = 3'd2;
  localparam logic [2:0] TYPE_CONFIG       = 3'd3;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [19:0]      scan_in = '0;
  logic [19:0]      scan_out;

  logic [3:0]       in_valid = '0;
  logic [3:0][8:0]  in_disparity = '0;
  logic [3:0][3:0]  in_confidence = '0;
  logic [3:0][7:0]  in_guide = '0;
  logic [3:0]       in_line_start = '0;
  logic [3:0]       in_frame_start = '0;
  logic [3:0]       in_packet = '0;
  logic [3:0]       out_valid;
  logic [3:0][14:0] out_data;
  logic [3:0]       out_packet;

  dru dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in0_valid       (in_valid[0]),
    .in0_disparity   (in_disparity[0]),
    .in0_confidence  (in_confidence[0]),
    .in0_guide       (in_guide[0]),
    .in0_line_start  (in_line_start[0]),
    .in0_frame_start (in_frame_start[0]),
    .in0_packet      (in_packet[0]),
    .out0_valid      (out_valid[0]),
    .out0_data       (out_data[0]),
    .out0_packet     (out_packet[0]),
    .in1_valid       (in_valid[1]),
    .in1_disparity   (in_disparity[1]),
    .in1_confidence  (in_confidence[1]),
    .in1_guide       (in_guide[1]),
    .in1_line_start  (in_line_start[1]),
    .in1_frame_start (in_frame_start[1]),
    .in1_packet      (in_packet[1]),
    .out1_valid      (out_valid[1]),
    .out1_data       (out_data[1]),
    .out1_packet     (out_packet[1]),
    .in2_valid       (in_valid[2]),
    .in2_disparity   (in_disparity[2]),
    .in2_confidence  (in_confidence[2]),
    .in2_guide       (in_guide[2]),
    .in2_line_start  (in_line_start[2]),
    .in2_frame_start (in_frame_start[2]),
    .in2_packet      (in_packet[2]),
    .out2_valid      (out_valid[2]),
    .out2_data       (out_data[2]),
    .out2_packet     (out_packet[2]),
    .in3_valid       (in_valid[3]),
    .in3_disparity   (in_disparity[3]),
    .in3_confidence  (in_confidence[3]),
    .in3_guide       (in_guide[3]),
    .in3_line_start  (in_line_start[3]),
    .in3_frame_start (in_frame_start[3]),
    .in3_packet      (in_packet[3]),
    .out3_valid      (out_valid[3]),
    .out3_data       (out_data[3]),
    .out3_packet     (out_packet[3])
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  // Entry 0 of every list is its length, so entry n+1 holds item n
  logic [159:0] stimulus [STIM_DEPTH];
  logic [63:0]  expected0 [RESULT_DEPTH];
  logic [63:0]  expected1 [RESULT_DEPTH];
  logic [63:0]  expected2 [RESULT_DEPTH];
  logic [63:0]  expected3 [RESULT_DEPTH];
  logic [63:0]  expected_status [STATUS_DEPTH];

  real   period_ns = 8.474;
  string case_name;
  string case_path;
  int    stimulus_count;

  // Lists 0 to 3 are the result stripes and list 4 the status words
  localparam int STATUS_LIST = 4;

  int list_count   [5];
  int list_next    [5];
  int list_words   [5];
  int list_matched [5];

  function automatic logic [63:0] list_entry(int list, int index);
    case (list)
      0:       return expected0[index + 1];
      1:       return expected1[index + 1];
      2:       return expected2[index + 1];
      3:       return expected3[index + 1];
      default: return expected_status[index + 1];
    endcase
  endfunction

  function automatic string list_name(int list);
    if (list == STATUS_LIST) begin
      return "pkt.hex";
    end
    return $sformatf("exp%0d.hex", list);
  endfunction

  // ==========================================================================
  // Checker state
  // ==========================================================================

  int     cycle;
  int     errors;
  int     status_words_left;
  int     words_received;
  int     latency_max;
  int     first_input_cycle;
  int     last_result_cycle;
  int     release_cycle;
  int     bist_start_cycle;
  int     bist_cycles_max;
  int     bist_tests;
  logic   rst_n_driven;

  function automatic void report(string text);
    errors++;
    if (errors <= PRINT_LIMIT && cycle > -PREROLL) begin
      $display("ERROR: cycle %0d: %s", cycle, text);
    end else if (errors <= PRINT_LIMIT) begin
      $display("ERROR: %s", text);
    end
  endfunction

  function automatic int packet_length(logic [2:0] packet_type);
    case (packet_type)
      TYPE_FRAME:  return 5;
      TYPE_BIST:   return 3;
      TYPE_CONFIG: return 5;
      default:     return 1;
    endcase
  endfunction

  // ==========================================================================
  // Settings
  // ==========================================================================

  task automatic read_fault_settings();
    string memory_name;
    int    lane;
    int    memory;
    int    data_bit;
    int    value;
    int    all;

    if ($value$plusargs("fault_all=%d", all) && all != 0) begin
      dru_fault_pkg::plant_all();
      for (int macro = 0; macro < dru_fault_pkg::MACROS; macro++) begin
        $display("Fault: macro %0d bit %0d stuck at %0d",
                 macro, dru_fault_pkg::all_bit(macro), dru_fault_pkg::all_value(macro));
      end
    end

    if (!$value$plusargs("fault_lane=%d", lane)) begin
      return;
    end
    if (!$value$plusargs("fault_memory=%s", memory_name)
        || !$value$plusargs("fault_bit=%d", data_bit)
        || !$value$plusargs("fault_value=%d", value)) begin
      report("+fault_lane needs +fault_memory, +fault_bit and +fault_value");
      return;
    end

    case (memory_name)
      "hist0", "0":     memory = 0;
      "hist1", "1":     memory = 1;
      "hist2", "2":     memory = 2;
      "hist3", "3":     memory = 3;
      "row_store", "4": memory = dru_fault_pkg::MEMORY_ROW_STORE;
      default:          memory = -1;
    endcase

    if (lane < 0 || lane > 3 || memory < 0 || data_bit < 0 || data_bit > 63
        || value < 0 || value > 1) begin
      report($sformatf("fault setting out of range (lane %0d, memory %s, bit %0d, value %0d)",
                       lane, memory_name, data_bit, value));
      return;
    end

    plant(lane, memory, data_bit, value[0]);
    $display("Fault: lane %0d memory %0d (macro %0d) bit %0d stuck at %0d",
             lane, memory, 5 * lane + memory, data_bit, value);
  endtask

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  // Every array is filled with ones first, which no entry can be, so that a
  // length line that disagrees with the file is found.
  function automatic void check_length(string name, int count, int depth, bit last_read, bit next_read);
    if (count >= depth - 1) begin
      report($sformatf("%s gives more entries than the bench holds (%0d)", name, depth - 2));
    end else if (!last_read || next_read) begin
      report($sformatf("%s gives %0d entries, which is not the length of the file", name, count));
    end
  endfunction

  task automatic load_case();
    string       names [6];
    logic [63:0] entry;

    names = '{"stim.hex", "exp0.hex", "exp1.hex", "exp2.hex", "exp3.hex", "pkt.hex"};
    foreach (names[n]) begin
      if (!file_exists({case_path, names[n]})) begin
        report($sformatf("cannot open %s%s", case_path, names[n]));
        return;
      end
    end

    foreach (stimulus[index]) begin
      stimulus[index] = '1;
    end
    for (int index = 0; index < RESULT_DEPTH; index++) begin
      expected0[index] = '1;
      expected1[index] = '1;
      expected2[index] = '1;
      expected3[index] = '1;
    end
    foreach (expected_status[index]) begin
      expected_status[index] = '1;
    end

    $readmemh({case_path, "stim.hex"}, stimulus);
    $readmemh({case_path, "exp0.hex"}, expected0);
    $readmemh({case_path, "exp1.hex"}, expected1);
    $readmemh({case_path, "exp2.hex"}, expected2);
    $readmemh({case_path, "exp3.hex"}, expected3);
    $readmemh({case_path, "pkt.hex"}, expected_status);

    // Lengths
    stimulus_count          = (stimulus[0] < 160'(STIM_DEPTH - 1)) ? int'(stimulus[0]) : STIM_DEPTH - 1;
    list_count[0]           = (expected0[0] < 64'(RESULT_DEPTH - 1)) ? int'(expected0[0]) : RESULT_DEPTH - 1;
    list_count[1]           = (expected1[0] < 64'(RESULT_DEPTH - 1)) ? int'(expected1[0]) : RESULT_DEPTH - 1;
    list_count[2]           = (expected2[0] < 64'(RESULT_DEPTH - 1)) ? int'(expected2[0]) : RESULT_DEPTH - 1;
    list_count[3]           = (expected3[0] < 64'(RESULT_DEPTH - 1)) ? int'(expected3[0]) : RESULT_DEPTH - 1;
    list_count[STATUS_LIST] = (expected_status[0] < 64'(STATUS_DEPTH - 1)) ? int'(expected_status[0]) : STATUS_DEPTH - 1;

    check_length("stim.hex", stimulus_count, STIM_DEPTH,
                 stimulus[stimulus_count] != '1, stimulus[stimulus_count + 1] != '1);
    check_length("exp0.hex", list_count[0], RESULT_DEPTH,
                 expected0[list_count[0]] != '1, expected0[list_count[0] + 1] != '1);
    check_length("exp1.hex", list_count[1], RESULT_DEPTH,
                 expected1[list_count[1]] != '1, expected1[list_count[1] + 1] != '1);
    check_length("exp2.hex", list_count[2], RESULT_DEPTH,
                 expected2[list_count[2]] != '1, expected2[list_count[2] + 1] != '1);
    check_length("exp3.hex", list_count[3], RESULT_DEPTH,
                 expected3[list_count[3]] != '1, expected3[list_count[3] + 1] != '1);
    check_length("pkt.hex", list_count[STATUS_LIST], STATUS_DEPTH,
                 expected_status[list_count[STATUS_LIST]] != '1,
                 expected_status[list_count[STATUS_LIST] + 1] != '1);
    if (stimulus_count == 0) begin
      report("stim.hex is empty");
    end
    if (errors > 0) begin
      return;
    end

    // Entry kinds
    for (int list = 0; list <= STATUS_LIST; list++) begin
      for (int index = 0; index < list_count[list]; index++) begin
        entry = list_entry(list, index);
        if (entry[63:60] == KIND_WORD) begin
          list_words[list]++;
        end else if (entry[63:60] != KIND_RESET) begin
          report($sformatf("%s entry %0d has unknown kind %0d", list_name(list), index, entry[63:60]));
        end
      end
    end
  endtask

  function automatic bit is_bist_start(logic [31:0] field);
    return field[24] && field[23] && field[21] && field[20:17] == OPCODE_BIST_START;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic drive(logic [159:0] entry);
    logic [31:0] field;
    for (int stripe = 0; stripe < 4; stripe++) begin
      field                  = entry[32 * stripe +: 32];
      in_valid[stripe]       = field[24];
      in_packet[stripe]      = field[23];
      in_frame_start[stripe] = field[22];
      in_line_start[stripe]  = field[21];
      in_guide[stripe]       = field[20:13];
      in_confidence[stripe]  = field[12:9];
      in_disparity[stripe]   = field[8:0];
    end

    // The SRAM models do not check the length of a test cut short by a reset
    if (rst_n && !entry[128]) begin
      dru_fault_pkg::resets++;
    end
    rst_n = entry[128];
  endtask

  // ==========================================================================
  // Reset marks
  // ==========================================================================

  // Skip the rest of the current segment. Words before a reset need only
  // form a prefix of it, because words in flight at a reset are lost.
  function automatic void skip_segment(int list);
    logic [63:0] entry;
    bit          found;
    found = 1'b0;
    while (list_next[list] < list_count[list] && !found) begin
      entry = list_entry(list, list_next[list]);
      found = entry[63:60] == KIND_RESET;
      list_next[list]++;
    end
    if (!found) begin
      report($sformatf("reset asserted but %s has no reset mark left", list_name(list)));
    end else if (int'(entry[59:32]) != cycle) begin
      report($sformatf("reset asserted but the next mark of %s is for cycle %0d",
                       list_name(list), entry[59:32]));
    end
  endfunction

  // A mark for the reset that the stimulus starts in is optional
  function automatic void skip_leading_mark(int list);
    logic [63:0] entry;
    entry = list_entry(list, 0);
    if (list_count[list] > 0 && entry[63:60] == KIND_RESET) begin
      list_next[list] = 1;
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Returns the index of the expected entry, or -1 for an extra word
  function automatic int next_word(int list, logic [14:0] word);
    logic [63:0] entry;
    string       place;
    int          index;

    index = list_next[list];
    if (list == STATUS_LIST) begin
      place = $sformatf("status index %0d", index);
    end else begin
      place = $sformatf("stripe %0d index %0d", list, index);
    end

    if (index >= list_count[list]) begin
      report($sformatf("%s: extra word 0x%04h", place, word));
      return -1;
    end
    entry = list_entry(list, index);
    if (entry[63:60] == KIND_RESET) begin
      report($sformatf("%s: word 0x%04h where a reset is expected", place, word));
      return -1;
    end
    if (entry[14:0] != word) begin
      report($sformatf("%s: expected 0x%04h got 0x%04h", place, entry[14:0], word));
    end else begin
      list_matched[list]++;
    end
    list_next[list]++;
    return index;
  endfunction

  function automatic void receive_result(int stripe, logic [14:0] word);
    logic [63:0] entry;
    logic [63:0] previous;
    int          index;
    int          latency;
    int          earliest;
    int          latest;

    words_received++;
    last_result_cycle = cycle;
    index = next_word(stripe, word);
    if (index < 0) begin
      return;
    end

    entry   = list_entry(stripe, index);
    latency = cycle - int'(entry[59:32]);
    if (latency > latency_max) begin
      latency_max = latency;
    end

    // Windows completed by one pixel leave on consecutive cycles, and a
    // line-start word can wait one cycle for the other stripes.
    earliest = LATENCY;
    for (int earlier = index - 1; earlier >= 0; earlier--) begin
      previous = list_entry(stripe, earlier);
      if (previous[63:60] != KIND_WORD || previous[59:32] != entry[59:32]) begin
        break;
      end
      earliest++;
    end
    latest = entry[13] ? earliest + 1 : earliest;
    if (latency < earliest || latency > latest || latency > LATENCY_LIMIT) begin
      report($sformatf("stripe %0d index %0d: latency %0d cycles, expected %0d to %0d",
                       stripe, index, latency, earliest, latest));
    end
  endfunction

  function automatic void receive_status(logic [14:0] word);
    // Headers are found from the packet lengths of the received stream
    if (status_words_left == 0) begin
      status_words_left = packet_length(word[14:12]);
      if (word[14:12] == TYPE_BIST && bist_start_cycle >= 0) begin
        if (cycle - bist_start_cycle > bist_cycles_max) begin
          bist_cycles_max = cycle - bist_start_cycle;
        end
        if (cycle - bist_start_cycle != BIST_LENGTH) begin
          report($sformatf("BIST packet %0d cycles after BIST_START, expected %0d",
                           cycle - bist_start_cycle, BIST_LENGTH));
        end
        bist_tests++;
        bist_start_cycle = -1;
      end
    end
    status_words_left--;

    void'(next_word(STATUS_LIST, word));
  endfunction

  function automatic void check_low(string when);
    for (int stripe = 0; stripe < 4; stripe++) begin
      if (out_valid[stripe] || out_packet[stripe] || out_data[stripe] != '0) begin
        report($sformatf("out%0d not low %s (valid %b, packet %b, data 0x%04h)",
                         stripe, when, out_valid[stripe], out_packet[stripe], out_data[stripe]));
      end
    end
  endfunction

  function automatic void check_outputs();
    logic [63:0] entry;
    logic [3:0]  line_start;

    // The synchronizer releases the unit after the second edge
    if (!rst_n_driven) begin
      check_low("while rst_n is low");
    end else if (cycle <= release_cycle + RESET_IGNORED) begin
      check_low("before the reset is released");
    end

    for (int stripe = 1; stripe < 4; stripe++) begin
      if (out_packet[stripe]) begin
        report($sformatf("out%0d_packet is high", stripe));
      end
    end

    for (int stripe = 0; stripe < 4; stripe++) begin
      line_start[stripe] = out_valid[stripe] && !out_packet[stripe] && out_data[stripe][13];
    end
    if (line_start != '0 && line_start != '1) begin
      report($sformatf("line-start words on some output stripes only (%b)", line_start));
    end

    for (int stripe = 0; stripe < 4; stripe++) begin
      if (out_valid[stripe] && !out_packet[stripe]) begin
        receive_result(stripe, out_data[stripe]);
      end
    end

    if (out_valid[0] && out_packet[0]) begin
      receive_status(out_data[0]);
    end

    if (bist_start_cycle >= 0 && cycle - bist_start_cycle > BIST_LENGTH) begin
      report($sformatf("no BIST packet within %0d cycles of the BIST_START in cycle %0d",
                       BIST_LENGTH, bist_start_cycle));
      bist_start_cycle = -1;
    end

    // A result word is missing once it is past the latency limit
    for (int stripe = 0; stripe < 4; stripe++) begin
      while (list_next[stripe] < list_count[stripe]) begin
        entry = list_entry(stripe, list_next[stripe]);
        if (entry[63:60] != KIND_WORD || cycle <= int'(entry[59:32]) + LATENCY_LIMIT) begin
          break;
        end
        report($sformatf("stripe %0d index %0d: expected 0x%04h missing, completing pixel in cycle %0d",
                         stripe, list_next[stripe], entry[14:0], entry[59:32]));
        list_next[stripe]++;
      end
    end
  endfunction

  function automatic bit all_received();
    for (int list = 0; list <= STATUS_LIST; list++) begin
      if (list_next[list] < list_count[list]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int           end_cycle;
    int           last_bist_start;
    logic [159:0] entry;

    errors            = 0;
    words_received    = 0;
    latency_max       = 0;
    first_input_cycle = -1;
    last_result_cycle = -1;
    release_cycle     = 0;
    bist_start_cycle  = -1;
    bist_cycles_max   = 0;
    bist_tests        = 0;
    status_words_left = 0;
    stimulus_count    = 0;
    rst_n_driven      = 1'b0;
    cycle             = -PREROLL;
    foreach (list_next[list]) begin
      list_next[list]    = 0;
      list_count[list]   = 0;
      list_words[list]   = 0;
      list_matched[list] = 0;
    end

    // Settings
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case=%s", case_name)) begin
      report("no +case given");
    end
    case_path = {"tests/cases/", case_name, "/"};
    read_fault_settings();
    $display("Case %s, clock period %.3f ns", case_name, period_ns);

    if (errors == 0) begin
      load_case();
    end

    // Run length, with time for the packet of the last BIST
    last_bist_start = -1;
    for (int index = 0; index < stimulus_count; index++) begin
      entry = stimulus[index + 1];
      if (is_bist_start(entry[31:0])) begin
        last_bist_start = index;
      end
      if (first_input_cycle < 0 && (entry[24] || entry[56] || entry[88] || entry[120])) begin
        first_input_cycle = index;
      end
    end
    end_cycle = stimulus_count + DRAIN_CYCLES;
    if (last_bist_start >= 0 && last_bist_start + BIST_LENGTH + DRAIN_CYCLES > end_cycle) begin
      end_cycle = last_bist_start + BIST_LENGTH + DRAIN_CYCLES;
    end
    if (errors > 0) begin
      end_cycle = 0;
    end

    // Clock and watchdog
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns * real'(PREROLL + end_cycle + 1000));
        $display("ERROR: watchdog expired at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // The unit is held in reset for a few cycles before entry 0. Inputs and
    // rst_n change at the falling edge, and outputs are sampled there first.
    for (cycle = -PREROLL; cycle < end_cycle; cycle++) begin
      @(negedge clk);
      dru_fault_pkg::cycle      = cycle;
      dru_fault_pkg::pin_checks = cycle >= 0;
      if (cycle > -PREROLL) begin
        check_outputs();
      end
      if (cycle < 0) begin
        continue;
      end
      if (cycle >= stimulus_count + DRAIN_CYCLES && all_received()) begin
        break;
      end

      if (cycle < stimulus_count) begin
        entry = stimulus[cycle + 1];
      end else begin
        entry = {31'b0, rst_n_driven, 128'b0};
      end
      drive(entry);

      // Reset marks
      if (cycle == 0 && !entry[128]) begin
        for (int list = 0; list <= STATUS_LIST; list++) begin
          skip_leading_mark(list);
        end
      end
      if (rst_n_driven && !entry[128]) begin
        for (int list = 0; list <= STATUS_LIST; list++) begin
          skip_segment(list);
        end
        status_words_left = 0;
        bist_start_cycle  = -1;
      end
      if (!rst_n_driven && entry[128]) begin
        release_cycle = cycle;
      end

      // Words sampled by the first two edges after release are ignored
      if (entry[128] && cycle >= release_cycle + RESET_IGNORED && bist_start_cycle < 0
          && is_bist_start(entry[31:0])) begin
        bist_start_cycle = cycle;
      end

      // The outputs must clear before the next edge after an assertion
      if (rst_n_driven && !entry[128]) begin
        rst_n_driven = 1'b0;
        #(period_ns / 8.0);
        check_low("after the asynchronous reset");
      end
      rst_n_driven = entry[128];
    end

    // Missing words
    for (int list = 0; list <= STATUS_LIST && end_cycle > 0; list++) begin
      $display("%s: %0d of %0d words matched", list_name(list), list_matched[list], list_words[list]);
      if (list_next[list] < list_count[list]) begin
        report($sformatf("%s: %0d entries missing from index %0d",
                         list_name(list), list_count[list] - list_next[list], list_next[list]));
      end
    end

    // Figures
    if (case_name == "workload" && first_input_cycle >= 0 && last_result_cycle > first_input_cycle) begin
      $display("FIGURE mpixels_per_s %.1f",
               1000.0 * real'(words_received)
               / (real'(last_result_cycle - first_input_cycle) * period_ns));
    end
    if (words_received > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (bist_tests > 0) begin
      $display("FIGURE bist_cycles %0d", bist_cycles_max);
    end

    if (errors > PRINT_LIMIT) begin
      $display("%0d errors, %0d not printed", errors, errors - PRINT_LIMIT);
    end

    // SRAM model pin rules
    if (dru_fault_pkg::pin_errors > dru_fault_pkg::PIN_PRINT_LIMIT) begin
      $display("%0d SRAM pin errors, %0d not printed", dru_fault_pkg::pin_errors,
               dru_fault_pkg::pin_errors - dru_fault_pkg::PIN_PRINT_LIMIT);
    end
    errors += dru_fault_pkg::pin_errors;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
