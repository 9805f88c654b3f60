`timescale 1ns/1ps

module mfe_tb;

  // SIZES AND LIMITS
  localparam int MAX_WRITES = 1024;
  localparam int MAX_ITEMS = 4096;
  localparam int MAX_PAIRS = 16384;
  localparam int MAX_ERROR_LINES = 4096;
  localparam int MAX_READ_KEYS = 8192;
  localparam int MEMORY_LINES = 16384;
  localparam int QUEUE_DEPTH = 128;
  localparam int READ_LATENCY = 24;
  localparam int RANDOM_LATENCY_LOW = 5;
  localparam int RANDOM_LATENCY_HIGH = 120;
  localparam int SLOW_LIST_LOW = 250;
  localparam int SLOW_LIST_HIGH = 400;
  localparam int STALL_CYCLES = 20000;
  localparam longint CYCLE_CAP = 3000000;
  localparam int APB_CYCLE_CAP = 3000;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_FIRST_RISE = 3.137;
  localparam real RESET_LOW = 40.0;
  localparam real MAIN_RETURN_NS = 40.0;
  localparam int STATE_REGISTERS = 33;

  // REGISTER OFFSETS
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MESHLETS = 12'h010;
  localparam logic [11:0] CULLED = 12'h014;
  localparam logic [11:0] PAIRS = 12'h018;
  localparam logic [11:0] ERRORS = 12'h01C;
  localparam logic [11:0] VI_BASE_LO = 12'h020;
  localparam logic [11:0] CAMERA_Y = 12'h044;

  // STATUS BITS
  localparam int DESC_ERROR = 0;
  localparam int COUNT_ERROR = 1;
  localparam int INDEX_ERROR = 2;
  localparam int VERTEX_ERROR = 3;
  localparam int RANGE_ERROR = 4;
  localparam int ID_ERROR = 5;
  localparam int BUSY = 8;

  // APB CHECKS
  localparam int CHECK_NONE = 0;
  localparam int CHECK_ERROR = 1;
  localparam int CHECK_DATA = 2;

  // READ LATENCY MODES
  localparam int LATENCY_FIXED = 0;
  localparam int LATENCY_RANDOM = 1;
  localparam int LATENCY_SLOW_LIST = 2;

  // READY AND GAP MODES
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_LOW = 3;
  localparam int READY_GATED = 4;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  // WORK ITEMS
  logic wi_valid = 1'b0;
  wire wi_ready;
  logic [63:0] wi_data = 64'd0;

  // AXI READ
  wire axi_arvalid;
  logic axi_arready = 1'b0;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire [5:0] axi_arid;
  logic axi_rvalid = 1'b0;
  wire axi_rready;
  logic [511:0] axi_rdata = 512'd0;
  logic [5:0] axi_rid = 6'd0;
  logic [1:0] axi_rresp = 2'd0;
  logic axi_rlast = 1'b0;

  // TRIANGLE PAIRS
  wire tri_valid;
  logic tri_ready = 1'b0;
  wire [383:0] tri_data;
  wire [39:0] tri_tag;

  // APB
  logic [11:0] apb_paddr = 12'd0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // SCAN
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  mfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .wi_valid(wi_valid),
    .wi_ready(wi_ready),
    .wi_data(wi_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .tri_tag(tri_tag),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  bit failed = 1'b0;
  string failure_text = "";
  bit verbose = 1'b0;
  bit bench_ready = 1'b0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] poll_state = 64'hD1B5_4A32_D192_ED03;

  // CASE DATA
  logic [31:0] info [0:15];
  logic [31:0] config_words [0:2*MAX_WRITES-1];
  logic [63:0] work_items [0:MAX_ITEMS-1];
  logic [423:0] expected [0:MAX_PAIRS-1];
  logic [511:0] memory [0:MEMORY_LINES-1];
  logic [31:0] error_list [0:MAX_ERROR_LINES-1];
  bit error_line [0:MEMORY_LINES-1];
  int write_total = 0;
  int item_total = 0;
  int pair_total = 0;
  int error_total = 0;
  logic [19:0] window_tag = 20'd0;
  logic [31:0] ctrl_value = 32'd0;
  int triangle_total = 0;
  int last_pair_total = 0;
  int error_meshlet_total = 0;
  int data_error_pair_total = 0;
  logic [31:0] case_status [0:5];
  bit status_known = 1'b0;
  logic [31:0] item_pairs [0:MAX_ITEMS-1];
  int pairs_before_item [0:MAX_ITEMS];
  int item_of_pair [0:MAX_PAIRS-1];

  // EXPECTED READS
  // A key is the read kind (0 descriptor, 1 triangle list, 2 vertex-index list, 3 vertex records) and the address.
  logic [75:0] read_list [0:MAX_READ_KEYS-1];
  int read_key_total = 0;
  int free_record_reads = 0;
  int reads_fewest [logic [43:0]];
  int reads_most [logic [43:0]];
  int reads_seen [logic [43:0]];
  int record_reads_unlisted = 0;

  // STATE REGISTER SHADOW
  logic [31:0] shadow [0:STATE_REGISTERS-1];

  // CLOCK BOOKKEEPING
  real clk_period = 0.941;
  int clk_high_ps = 470;
  int clk_low_ps = 471;
  realtime clk_rise_time = -1.0;
  realtime pclk_rise_time = -1.0;
  longint cycle = 0;
  longint progress_cycle = 0;
  bit edge_checks = 1'b0;

  // RESET BOOKKEEPING
  int main_low_run = 0;
  int apb_low_run = 0;
  realtime main_fall_time = -1000.0;
  realtime main_rise_time = -1000.0;

  // From the fall of rst_n until 40 ns after its release the APB side may see the clk side in reset.
  function automatic bit in_main_reset_window(input realtime start);
    return start >= main_fall_time && (main_rise_time < main_fall_time || start < main_rise_time + MAIN_RETURN_NS);
  endfunction
  realtime apb_fall_time = -1000.0;
  realtime apb_rise_time = -1000.0;
  int pairs_at_fall = 0;
  int reads_at_fall = 0;

  // SOURCE STATE
  bit source_on = 1'b0;
  bit gap_mode = 1'b0;
  bit long_gaps = 1'b0;
  bit offering = 1'b0;
  int gap_left = 0;
  int item_next = 0;
  int item_gate = MAX_ITEMS;
  bit restart_pending = 1'b0;
  bit restart_valid = 1'b0;
  bit hold_until_release = 1'b0;
  bit expect_wi_closed = 1'b0;
  bit reset_acted = 1'b0;
  bit first_item_seen = 1'b0;
  longint first_item_cycle = 0;

  // SINK STATE
  int tri_mode = READY_HIGH;
  int pair_next = 0;
  int triangles_seen = 0;
  longint last_pair_cycle = 0;
  bit tri_held = 1'b0;
  logic [39:0] held_tag = 40'd0;
  logic [383:0] held_data = 384'd0;
  int ready_percent = 50;
  int stretch_left = 0;
  bit stretch_level = 1'b0;

  // L1 MODEL STATE
  int ar_mode = READY_HIGH;
  int latency_mode = LATENCY_FIXED;
  logic [39:0] read_address [0:63][0:QUEUE_DEPTH-1];
  longint read_due [0:63][0:QUEUE_DEPTH-1];
  int read_head [0:63];
  int read_count [0:63];
  bit beat_valid = 1'b0;
  int beat_id = 0;
  bit stray_valid = 1'b0;
  int stray_id = -1;
  int stray_beats = 0;
  bit stray_traffic = 1'b0;
  bit ar_held = 1'b0;
  logic [57:0] held_request = 58'd0;
  int reads_accepted = 0;
  int descriptor_error_beats = 0;
  int list_error_beats = 0;
  int vertex_error_beats = 0;

  // STRAY BEATS BEFORE THE ADDRESS HANDSHAKE
  logic [63:0] ar_hold_ids = 64'd0;            // requests that wait while ar_mode is READY_GATED
  logic [63:0] stray_ids = 64'd0;
  bit stray_repeat = 1'b0;
  bit strays_until_offered = 1'b0;
  logic [1:0] stray_response = 2'd0;
  int stray_next = 0;
  int stray_sent_id = -1;
  int strays_offered = 0;
  int strays_unoffered = 0;
  int strays_at_handshake = 0;
  bit stray_with_release = 1'b0;
  bit stray_before_read [0:63];
  int reads_after_stray = 0;
  bit phase_held = 1'b1;
  bit phase_early = 1'b1;
  bit phase_handshake = 1'b1;
  bit cull_watch = 1'b0;

  // APB MASTER STATE
  bit apb_request = 1'b0;
  bit request_write = 1'b0;
  logic [11:0] request_address = 12'd0;
  logic [31:0] request_data = 32'd0;
  logic [31:0] response_data = 32'd0;
  bit response_error = 1'b0;
  bit response_aborted = 1'b0;
  int request_check = 0;
  bit request_expect_error = 1'b0;
  logic [31:0] request_want = 32'd0;
  logic [31:0] request_mask = 32'd0;
  string request_what = "";
  int apb_starts = 0;
  realtime apb_start_time = 0.0;
  realtime apb_end_time = 0.0;

  // MESSAGES

  function automatic void note(input string text);
    if (!failed) $display("%s", text);
  endfunction

  // The first failure is printed by one process, so a call costs two assignments wherever it is made.
  function automatic void fail(input string text);
    if (failed) return;
    failed = 1'b1;
    failure_text = text;
  endfunction

  initial begin : failure_report
    wait (failed);
    $display("BENCH FAIL at %0.3f ns (clk cycle %0d) in test %s: %s", $realtime, cycle, test_name, failure_text);
    $finish;
  end

  // RANDOM NUMBERS

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = xorshift(random_state);
    if (limit == 0) return 0;
    return random_state[63:32] % limit;
  endfunction

  // STATUS polls draw from their own sequence, so they leave the traffic of a run as it was.
  function automatic int unsigned poll_below(input int unsigned limit);
    poll_state = xorshift(poll_state);
    return poll_state[63:32] % limit;
  endfunction

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'(random_below(1000000)) / 1000000.0;
  endfunction

  // STATE REGISTER MAP

  function automatic logic [11:0] state_offset(input int index);
    if (index < 6) return 12'h020 + 12'(4 * index);
    if (index < 9) return 12'h040 + 12'(4 * (index - 6));
    return 12'h080 + 12'(4 * (index - 9));
  endfunction

  function automatic logic [31:0] state_mask(input int index);
    if (index == 1 || index == 3 || index == 5) return 32'h0000_00FF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic int state_index(input logic [31:0] address);
    for (int index = 0; index < STATE_REGISTERS; index++)
      if ({20'd0, state_offset(index)} == {address[31:2], 2'b00}) return index;
    return -1;
  endfunction

  // CASE FILES

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("case file %s cannot be read", path));
    else $fclose(handle);
  endtask

  task automatic load_case(input string default_name);
    string name;
    string base;
    int handle;
    name = case_name != "" ? case_name : default_name;
    base = {"tests/cases/", name, "/"};
    require_file({base, "info.hex"});
    for (int i = 0; i < 16; i++) info[i] = 32'hFFFF_FFFF;
    $readmemh({base, "info.hex"}, info);
    if (info[8] == 32'hFFFF_FFFF) fail({base, "info.hex holds fewer than nine words"});
    write_total = int'(info[0]);
    item_total = int'(info[1]);
    pair_total = int'(info[2]);
    window_tag = info[3][19:0];
    error_total = int'(info[4]);
    ctrl_value = info[5];
    read_key_total = int'(info[7]);
    free_record_reads = int'(info[8]);
    if (write_total > MAX_WRITES || item_total > MAX_ITEMS || pair_total > MAX_PAIRS || error_total > MAX_ERROR_LINES
        || read_key_total > MAX_READ_KEYS)
      fail($sformatf("case %s is larger than the bench's arrays", name));
    if (item_total == 0 || pair_total == 0) fail($sformatf("case %s has no work items or no pairs", name));

    for (int i = 0; i < 2 * MAX_WRITES; i++) config_words[i] = 32'hFFFF_FFFF;
    if (write_total > 0) begin
      require_file({base, "cfg.hex"});
      $readmemh({base, "cfg.hex"}, config_words);
      if (config_words[2 * write_total - 2] == 32'hFFFF_FFFF) fail({base, "cfg.hex is shorter than info.hex says"});
    end

    for (int i = 0; i < MAX_ITEMS; i++) work_items[i] = '1;
    require_file({base, "wi.hex"});
    $readmemh({base, "wi.hex"}, work_items);
    if (work_items[item_total - 1] == '1) fail({base, "wi.hex is shorter than info.hex says"});
    if (item_total < MAX_ITEMS && work_items[item_total] != '1) fail({base, "wi.hex is longer than info.hex says"});

    for (int i = 0; i < MAX_PAIRS; i++) expected[i] = '1;
    require_file({base, "exp.hex"});
    $readmemh({base, "exp.hex"}, expected);
    if (expected[pair_total - 1] == '1) fail({base, "exp.hex is shorter than info.hex says"});
    if (pair_total < MAX_PAIRS && expected[pair_total] != '1) fail({base, "exp.hex is longer than info.hex says"});

    for (int i = 0; i < MEMORY_LINES; i++) begin
      memory[i] = 512'd0;
      error_line[i] = 1'b0;
    end
    require_file({base, "mem.hex"});
    $readmemh({base, "mem.hex"}, memory);

    for (int i = 0; i < MAX_ERROR_LINES; i++) error_list[i] = 32'hFFFF_FFFF;
    if (error_total > 0) begin
      require_file({base, "err.hex"});
      $readmemh({base, "err.hex"}, error_list);
      for (int i = 0; i < error_total; i++) begin
        if (error_list[i] >= MEMORY_LINES) fail({base, "err.hex is shorter than info.hex says"});
        else error_line[error_list[i]] = 1'b1;
      end
    end

    // read_list.hex: kind, address, fewest and most reads, added up over the work items
    reads_fewest.delete();
    reads_most.delete();
    for (int i = 0; i < MAX_READ_KEYS; i++) read_list[i] = '1;
    require_file({base, "read_list.hex"});
    $readmemh({base, "read_list.hex"}, read_list);
    if (read_key_total > 0 && read_list[read_key_total - 1] == '1) fail({base, "read_list.hex is shorter than info.hex says"});
    if (read_key_total < MAX_READ_KEYS && read_list[read_key_total] != '1) fail({base, "read_list.hex is longer than info.hex says"});
    for (int i = 0; i < read_key_total; i++) begin
      logic [43:0] key;
      key = read_list[i][75:32];
      if (reads_most.exists(key)) fail($sformatf("%sread_list.hex lists kind %0d at %010h twice", base, key[43:40], key[39:0]));
      reads_fewest[key] = int'(read_list[i][31:16]);
      reads_most[key] = int'(read_list[i][15:0]);
    end

    // status.hex is optional: MESHLETS, CULLED, PAIRS, ERRORS, STATUS and the STATUS bits that the model knows
    for (int i = 0; i < 6; i++) case_status[i] = 32'd0;
    status_known = 1'b0;
    handle = $fopen({base, "status.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      for (int i = 0; i < 6; i++) case_status[i] = 32'hFFFF_FFFF;
      $readmemh({base, "status.hex"}, case_status);
      if (case_status[5] == 32'hFFFF_FFFF) fail({base, "status.hex holds fewer than six words"});
      status_known = 1'b1;
    end

    // pairs that each work item sends, zero for a culled meshlet
    for (int i = 0; i < MAX_ITEMS; i++) item_pairs[i] = 32'hFFFF_FFFF;
    require_file({base, "item_pairs.hex"});
    $readmemh({base, "item_pairs.hex"}, item_pairs);
    pairs_before_item[0] = 0;
    for (int i = 0; i < item_total; i++) begin
      if (item_pairs[i] == 32'hFFFF_FFFF) begin
        fail({base, "item_pairs.hex is shorter than info.hex says"});
        break;
      end
      for (int k = 0; k < int'(item_pairs[i]) && pairs_before_item[i] + k < MAX_PAIRS; k++)
        item_of_pair[pairs_before_item[i] + k] = i;
      pairs_before_item[i + 1] = pairs_before_item[i] + int'(item_pairs[i]);
    end
    if (pairs_before_item[item_total] != pair_total) fail({base, "item_pairs.hex disagrees with the pairs in exp.hex"});

    triangle_total = 0;
    last_pair_total = 0;
    error_meshlet_total = 0;
    data_error_pair_total = 0;
    for (int i = 0; i < pair_total; i++) begin
      if (expected[i][423:419] != 5'd0) fail($sformatf("exp.hex pair %0d has tag bits [39:35] set", i));
      if (expected[i][384 + 32]) last_pair_total++;
      if (expected[i][384 + 34]) error_meshlet_total++;
      else triangle_total += 1 + int'(expected[i][384 + 31]);
      if (expected[i][384 + 33] && !expected[i][384 + 34]) data_error_pair_total++;
    end
    if (status_known && (case_status[0] != 32'(item_total) || case_status[1] != 32'(item_total - last_pair_total)
                         || case_status[2] != 32'(pair_total) || case_status[3] != 32'(error_meshlet_total)))
      fail({base, "status.hex disagrees with the counts in info.hex and exp.hex"});
    if (info[6] != 32'(triangle_total))
      note($sformatf("note: info.hex gives %0d valid triangles and exp.hex holds %0d", info[6], triangle_total));
    note($sformatf("case %s: %0d writes, %0d work items, %0d pairs, %0d meshlets sent, %0d error meshlets, %0d error lines, CTRL %0h",
                   name, write_total, item_total, pair_total, last_pair_total, error_meshlet_total, error_total, ctrl_value));
  endtask

  // CLOCKS

  initial begin : main_clock
    int period_ps;
    real period_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 100) period_ps = 941;
    clk_period = real'(period_ps) / 1000.0;
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    #(0.213);
    forever begin
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(clk_low_ps) / 1000.0);
    end
  end

  // The APB clock has its own odd phase, so its edges drift across clk cycles.
  initial begin : apb_clock
    #(PCLK_FIRST_RISE);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  function automatic int pclk_edges_up_to(input realtime when);
    if (when < PCLK_FIRST_RISE) return 0;
    return $rtoi((when - PCLK_FIRST_RISE) / PCLK_PERIOD + 0.000001) + 1;
  endfunction

  function automatic bit near_edge();
    realtime now;
    now = $realtime;
    if (now - clk_rise_time < 0.004) return 1'b1;
    if (clk_rise_time + clk_period - now < 0.004) return 1'b1;
    if (now - pclk_rise_time < 0.004) return 1'b1;
    if (pclk_rise_time + PCLK_PERIOD - now < 0.004) return 1'b1;
    return 1'b0;
  endfunction

  // Reset pins move only between edges of both clocks, so the bench never races a sample.
  task automatic step_off_edges();
    while (near_edge()) #(0.003);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // RESET PULSES

  task automatic pulse_main_reset(input real low_ns);
    step_off_edges();
    rst_n = 1'b0;
    main_fall_time = $realtime;
    pairs_at_fall = pair_next;
    reads_at_fall = outstanding_reads();
    restart_pending = 1'b1;
    restart_valid = random_below(2) == 0;
    #(low_ns);
    step_off_edges();
    rst_n = 1'b1;
    main_rise_time = $realtime;
    pair_next = 0;
    triangles_seen = 0;
    first_item_seen = 1'b0;
    expect_wi_closed = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real low_ns);
    step_off_edges();
    preset_n = 1'b0;
    apb_fall_time = $realtime;
    #(low_ns);
    step_off_edges();
    preset_n = 1'b1;
    apb_rise_time = $realtime;
  endtask

  // CLOCK-SIDE MONITOR

  always @(posedge clk) begin : clock_monitor
    bit closed;
    cycle <= cycle + 1;

    if (!rst_n) begin
      main_low_run = main_low_run + 1;
      closed = main_low_run >= 3;
    end else begin
      closed = main_low_run >= 3;
      main_low_run = 0;
    end

    // Reset acts two edges after rst_n falls, and from then until the first edge after its release nothing may be offered.
    if (closed) begin
      if (wi_ready) fail("wi_ready is high while the main reset holds the ports closed");
      if (axi_arvalid) fail("axi_arvalid is high while the main reset holds the ports closed");
      if (axi_rready) fail("axi_rready is high while the main reset holds the ports closed");
      if (tri_valid) fail("tri_valid is high while the main reset holds the ports closed");
    end

    // Nothing is judged before the first reset has acted, since a netlist starts in a random state.
    if (closed) reset_acted = 1'b1;
    if (expect_wi_closed && wi_ready && !closed && reset_acted)
      fail("wi_ready is high while CTRL.ENABLE is 0");

    if (cycle - progress_cycle > STALL_CYCLES)
      fail($sformatf("no transfer on any port for %0d clk cycles (work items %0d of %0d, pairs %0d of %0d, reads outstanding %0d)",
                     STALL_CYCLES, item_next, item_total, pair_next, pair_total, outstanding_reads()));
    if (cycle > CYCLE_CAP) fail($sformatf("the run exceeded %0d clk cycles", CYCLE_CAP));
  end

  // APB-SIDE MONITOR

  always @(posedge pclk) begin : apb_monitor
    bit closed;
    if (!preset_n) begin
      apb_low_run = apb_low_run + 1;
      closed = apb_low_run >= 3;
    end else begin
      closed = apb_low_run >= 3;
      apb_low_run = 0;
    end
    if (closed && (apb_pready || apb_pslverr)) fail("apb_pready or apb_pslverr is high while preset_n holds the APB port in reset");
  end

  // PORT CHANGES ONLY AT CLOCK EDGES

  always @(wi_ready, axi_arvalid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_rready, tri_valid, tri_tag, tri_data) begin
    if (edge_checks && $realtime != clk_rise_time)
      fail($sformatf("a clk-side output changed between clk edges (last rising edge at %0.3f ns)", clk_rise_time));
  end

  always @(apb_pready, apb_pslverr) begin
    if (edge_checks && $realtime != pclk_rise_time)
      fail($sformatf("apb_pready or apb_pslverr changed between pclk edges (last rising edge at %0.3f ns)", pclk_rise_time));
  end

  initial begin : edge_check_start
    #(5.0);
    edge_checks = 1'b1;
  end

  // WORK-ITEM SOURCE

  always @(posedge clk) begin : work_item_source
    if (offering && wi_ready) begin
      if (!first_item_seen) begin
        first_item_seen = 1'b1;
        first_item_cycle = cycle;
      end
      item_next = item_next + 1;
      progress_cycle = cycle;
      offering = 1'b0;
    end

    if (restart_pending && main_low_run >= 3) begin
      restart_pending = 1'b0;
      item_next = 0;
      gap_left = 0;
      offering = restart_valid && source_on;
      hold_until_release = !offering;
      if (offering) wi_data <= work_items[0];
    end else if (!offering) begin
      if (hold_until_release && rst_n) hold_until_release = 1'b0;
      if (!hold_until_release && source_on && item_next < item_total && item_next < item_gate) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
        end else if (gap_mode && random_below(4) == 0) begin
          // long gaps leave a work item alone in the block, so each unit holds it by itself in turn
          gap_left = long_gaps && random_below(3) == 0 ? 300 + int'(random_below(300)) : int'(random_below(12));
        end else begin
          offering = 1'b1;
          wi_data <= work_items[item_next];
        end
      end
    end
    wi_valid <= offering;
  end

  // TRIANGLE SINK

  task automatic check_pair();
    logic [39:0] want_tag;
    logic [383:0] want_data;
    if (pair_next >= pair_total) begin
      fail($sformatf("an extra pair after all %0d expected pairs: tag %010h", pair_total, tri_tag));
      return;
    end
    want_tag = expected[pair_next][423:384];
    want_data = expected[pair_next][383:0];
    if (tri_tag != want_tag) begin
      note($sformatf("  expected tag %010h (meshlet %06h, triangle %0d, second %0b, last %0b, error %0b, error meshlet %0b)",
                     want_tag, want_tag[23:0], want_tag[30:24], want_tag[31], want_tag[32], want_tag[33], want_tag[34]));
      note($sformatf("  seen tag     %010h (meshlet %06h, triangle %0d, second %0b, last %0b, error %0b, error meshlet %0b)",
                     tri_tag, tri_tag[23:0], tri_tag[30:24], tri_tag[31], tri_tag[32], tri_tag[33], tri_tag[34]));
      note($sformatf("  expected pair %0d comes from work item %0d, which sends %0d pairs; %0d work items before it are culled",
                     pair_next, item_of_pair[pair_next], item_pairs[item_of_pair[pair_next]], culled_before(item_of_pair[pair_next])));
      fail($sformatf("pair %0d of %0d has the wrong tag", pair_next, pair_total));
      return;
    end
    if (!(want_tag[33] && !want_tag[34]) && tri_data != want_data) begin
      for (int corner = 0; corner < 6; corner++)
        note($sformatf("  record %0d: expected %016h seen %016h%s", corner, want_data[64*corner +: 64], tri_data[64*corner +: 64],
                       want_data[64*corner +: 64] != tri_data[64*corner +: 64] ? "  <-" : ""));
      fail($sformatf("pair %0d of %0d (tag %010h) has the wrong vertex data", pair_next, pair_total, tri_tag));
      return;
    end
    if (!want_tag[34]) triangles_seen += 1 + int'(want_tag[31]);
    pair_next = pair_next + 1;
    last_pair_cycle = cycle;
    progress_cycle = cycle;
  endtask

  function automatic int culled_before(input int item);
    int total;
    total = 0;
    for (int i = 0; i < item && i < item_total; i++) total += int'(item_pairs[i] == 32'd0);
    return total;
  endfunction

  // A request on a held ID waits. Any other waits one cycle with axi_arready low, so it can be seen before its transfer.
  function automatic bit gated_ready();
    if (axi_arready || !axi_arvalid) return 1'b0;
    return !ar_hold_ids[axi_arid];
  endfunction

  function automatic bit next_ready(input int mode);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_GATED: return gated_ready();
      READY_RANDOM: begin
        if (random_below(400) == 0) ready_percent = 10 + 20 * int'(random_below(5));
        return random_below(100) < ready_percent;
      end
      default: begin
        if (stretch_left == 0) begin
          stretch_level = !stretch_level;
          if (stretch_level) stretch_left = random_below(3) == 0 ? 1 : 1 + int'(random_below(30));
          else stretch_left = 200 + int'(random_below(1000));
        end
        stretch_left = stretch_left - 1;
        return stretch_level;
      end
    endcase
  endfunction

  always @(posedge clk) begin : triangle_sink
    if (rst_n && tri_held) begin
      if (!tri_valid) fail("tri_valid fell without a transfer");
      else if (tri_tag != held_tag || tri_data != held_data) fail("tri_tag or tri_data changed while tri_valid waited for tri_ready");
    end
    if (tri_valid && tri_ready) check_pair();
    tri_held = rst_n && tri_valid && !tri_ready;
    held_tag = tri_tag;
    held_data = tri_data;
    tri_ready <= bench_ready && next_ready(tri_mode);
  end

  // L1 MODEL

  function automatic int outstanding_reads();
    int total;
    total = 0;
    for (int id = 0; id < 64; id++) total += read_count[id];
    return total;
  endfunction

  function automatic logic [1:0] read_response(input logic [39:0] address);
    if (address[39:20] != window_tag) return 2'd3;
    if (error_line[address[19:6]]) return 2'd2;
    return 2'd0;
  endfunction

  task automatic check_request();
    logic [5:0] id;
    id = axi_arid;
    if (axi_arlen != 8'd0) fail($sformatf("axi_arlen is %0d on ID %0d; every read is one beat", axi_arlen, id));
    if (axi_arburst != 2'd1) fail($sformatf("axi_arburst is %0d on ID %0d; it must be 1 (INCR)", axi_arburst, id));
    if (!(id <= 6'd2 || id >= 6'd32)) fail($sformatf("axi_arid %0d is not one of 0, 1, 2 or 32 to 63", id));
    if (id == 6'd0 && axi_arsize != 3'd5) fail($sformatf("descriptor read with axi_arsize %0d", axi_arsize));
    if (id != 6'd0 && axi_arsize != 3'd6) fail($sformatf("read on ID %0d with axi_arsize %0d", id, axi_arsize));
    if (axi_arsize == 3'd5 && axi_araddr[4:0] != 5'd0) fail($sformatf("read address %010h is not aligned to 32 bytes", axi_araddr));
    if (axi_arsize == 3'd6 && axi_araddr[5:0] != 6'd0) fail($sformatf("read address %010h is not aligned to 64 bytes", axi_araddr));
    if ({1'b0, axi_araddr[11:0]} + (13'd1 << axi_arsize) > 13'h1000) fail($sformatf("read at %010h crosses a 4 KB boundary", axi_araddr));
  endtask

  // Beats of one ID keep issue order, since only the head of each queue is offered.
  function automatic int read_latency(input int id);
    if (latency_mode == LATENCY_FIXED) return READ_LATENCY;
    if (latency_mode == LATENCY_SLOW_LIST && id == 1) return SLOW_LIST_LOW + int'(random_below(SLOW_LIST_HIGH - SLOW_LIST_LOW + 1));
    return RANDOM_LATENCY_LOW + int'(random_below(RANDOM_LATENCY_HIGH - RANDOM_LATENCY_LOW + 1));
  endfunction

  task automatic accept_request();
    int id;
    int slot;
    id = int'(axi_arid);
    if (id >= 32 && read_count[id] != 0)
      fail($sformatf("a second read on ID %0d while its first is outstanding (address %010h)", id, axi_araddr));
    if (read_count[id] >= QUEUE_DEPTH) fail($sformatf("more than %0d reads outstanding on ID %0d", QUEUE_DEPTH, id));
    slot = (read_head[id] + read_count[id]) % QUEUE_DEPTH;
    read_address[id][slot] = axi_araddr;
    read_due[id][slot] = cycle + read_latency(id);
    read_count[id] = read_count[id] + 1;
    reads_accepted = reads_accepted + 1;
    progress_cycle = cycle;
    tally_read(id, axi_araddr);
  endtask

  // READ LIST
  // Every read must be on the reference model's list, no more often than it allows. A vertex-record read that
  // is not on it counts against the reads that a failed vertex-index read leaves free.
  task automatic tally_read(input int id, input logic [39:0] address);
    logic [43:0] key;
    int seen;
    int most;
    key = {id >= 32 ? 4'd3 : 4'(id), address};
    seen = reads_seen.exists(key) ? reads_seen[key] + 1 : 1;
    reads_seen[key] = seen;
    most = reads_most.exists(key) ? reads_most[key] : 0;
    if (seen <= most) return;
    if (id >= 32 && record_reads_unlisted < free_record_reads) begin
      record_reads_unlisted++;
      return;
    end
    if (most == 0) fail($sformatf("a read on ID %0d at %010h that the reference model does not make", id, address));
    else fail($sformatf("read %0d on ID %0d at %010h, where the reference model allows %0d", seen, id, address, most));
  endtask

  task automatic check_reads(input string what);
    int missing;
    int seen;
    missing = 0;
    foreach (reads_fewest[key]) begin
      seen = reads_seen.exists(key) ? reads_seen[key] : 0;
      if (seen < reads_fewest[key]) begin
        if (missing < 8)
          note($sformatf("  kind %0d at %010h read %0d times, at least %0d expected", key[43:40], key[39:0], seen, reads_fewest[key]));
        missing++;
      end
    end
    if (missing > 0) fail($sformatf("%s: %0d addresses of the reference model's read list were read too few times", what, missing));
  endtask

  task automatic present_beat();
    int candidates [0:63];
    int candidate_total;
    int id;
    logic [39:0] address;
    logic [1:0] response;
    candidate_total = 0;
    for (int i = 0; i < 64; i++)
      if (read_count[i] > 0 && read_due[i][read_head[i]] <= cycle + 1) begin
        candidates[candidate_total] = i;
        candidate_total++;
      end
    if (candidate_total == 0) return;
    id = candidates[random_below(candidate_total)];
    address = read_address[id][read_head[id]];
    response = read_response(address);
    beat_valid = 1'b1;
    beat_id = id;
    axi_rid <= 6'(id);
    axi_rresp <= response == 2'd0 && ar_mode == READY_RANDOM && random_below(4) == 0 ? 2'd1 : response;
    axi_rlast <= ar_mode == READY_RANDOM ? random_below(2) == 0 : 1'b1;
    axi_rdata <= response == 2'd0 ? memory[address[19:6]] : {512{1'b1}};
  endtask

  task automatic take_beat();
    logic [1:0] response;
    response = read_response(read_address[beat_id][read_head[beat_id]]);
    if (response != 2'd0) begin
      if (beat_id == 0) descriptor_error_beats++;
      else if (beat_id == 1) list_error_beats++;
      else vertex_error_beats++;
    end
    read_head[beat_id] = (read_head[beat_id] + 1) % QUEUE_DEPTH;
    read_count[beat_id] = read_count[beat_id] - 1;
    beat_valid = 1'b0;
    progress_cycle = cycle;
  endtask

  task automatic present_strays();
    int id;
    if (strays_until_offered && axi_arvalid) stray_ids[axi_arid] = 1'b0;
    for (int step = 0; step < 64; step++) begin
      id = (stray_next + step) % 64;
      if (stray_ids[id] && read_count[id] == 0) begin
        if (!stray_repeat) stray_ids[id] = 1'b0;
        if (stray_with_release) ar_mode = READY_HIGH;
        stray_with_release = 1'b0;
        stray_next = (id + 1) % 64;
        stray_sent_id = id;
        stray_valid = 1'b1;
        random_state = xorshift(random_state);
        axi_rid <= 6'(id);
        axi_rresp <= stray_response;
        axi_rlast <= 1'b1;
        axi_rdata <= {8{random_state}};
        return;
      end
    end
  endtask

  // A read whose AR transfer is at this edge is already in read_count, and is not yet outstanding.
  task automatic count_stray_beat();
    bit handshake;
    handshake = axi_arvalid && axi_arready && int'(axi_arid) == stray_sent_id;
    if (read_count[stray_sent_id] != int'(handshake))
      fail($sformatf("bench: a stray beat on ID %0d went out while a read on it was outstanding", stray_sent_id));
    if (handshake) strays_at_handshake++;
    else if (axi_arvalid && int'(axi_arid) == stray_sent_id) strays_offered++;
    else strays_unoffered++;
    stray_before_read[stray_sent_id] = 1'b1;
    stray_sent_id = -1;
  endtask

  task automatic reset_l1();
    for (int id = 0; id < 64; id++) begin
      read_head[id] = 0;
      read_count[id] = 0;
    end
    beat_valid = 1'b0;
    stray_valid = 1'b0;
    stray_id = -1;
    stray_beats = 0;
    ar_held = 1'b0;
    reads_seen.delete();
    record_reads_unlisted = 0;
    descriptor_error_beats = 0;
    list_error_beats = 0;
    vertex_error_beats = 0;
  endtask

  always @(posedge clk) begin : l1_model
    logic [57:0] request;
    request = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst[0]};
    if (!rst_n) begin
      reset_l1();
    end else begin
      if (ar_held) begin
        if (!axi_arvalid) fail($sformatf("axi_arvalid fell before its transfer (ID %0d, address %010h)", held_request[57:52], held_request[51:12]));
        else if (request != held_request) fail("axi_araddr, axi_arid, axi_arlen, axi_arsize or axi_arburst changed while axi_arvalid waited");
      end
      if (axi_arvalid) check_request();
      if (axi_arvalid && axi_arready) accept_request();
      ar_held = axi_arvalid && !axi_arready;
      held_request = request;

      if (stray_valid && axi_rready) begin
        stray_valid = 1'b0;
        stray_beats = stray_beats + 1;
        progress_cycle = cycle;
        if (stray_sent_id >= 0) count_stray_beat();
      end else if (beat_valid && axi_rready) begin
        take_beat();
      end
      if (!beat_valid && !stray_valid && stray_id >= 0) begin
        stray_valid = 1'b1;
        axi_rid <= 6'(stray_id);
        axi_rresp <= 2'd0;
        axi_rlast <= 1'b1;
        axi_rdata <= {16{32'hA5A5_0F0F}};
        stray_id = -1;
      end
      if (!beat_valid && !stray_valid && stray_traffic && random_below(64) == 0) begin
        // IDs 3 to 31 are never issued, so such a beat can never answer a read in flight.
        stray_valid = 1'b1;
        axi_rid <= 6'(3 + random_below(29));
        axi_rresp <= 2'(random_below(4));
        axi_rlast <= 1'b1;
        axi_rdata <= {8{random_state}};
      end
      if (!beat_valid && !stray_valid && stray_ids != 64'd0) present_strays();
      if (!beat_valid && !stray_valid) present_beat();
    end
    axi_rvalid <= beat_valid || stray_valid;
    axi_arready <= next_ready(ar_mode);
  end

  always @(posedge clk) begin : reads_after_stray_beats
    if (rst_n && axi_arvalid && axi_arready && stray_before_read[axi_arid]) begin
      stray_before_read[axi_arid] = 1'b0;
      reads_after_stray++;
    end
  end

  // APB MASTER

  // One process drives the bus, so the protocol code exists once and every access goes through it.
  initial begin : apb_master
    int edges;
    string direction;
    forever begin
      wait (apb_request);
      direction = request_write ? "write" : "read";
      response_data = 32'd0;
      response_error = 1'b0;
      response_aborted = 1'b0;
      @(posedge pclk);
      while (!preset_n) @(posedge pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request_write;
      apb_paddr <= request_address;
      apb_pwdata <= request_data;
      apb_start_time = $realtime;
      apb_starts = apb_starts + 1;
      edges = 0;
      forever begin
        @(posedge pclk);
        edges = edges + 1;
        if (!preset_n) begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          response_aborted = 1'b1;
          break;
        end
        if (edges == 1) begin
          apb_penable <= 1'b1;
        end else if (apb_pready) begin
          response_data = apb_prdata;
          response_error = apb_pslverr;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          if (verbose)
            note($sformatf("APB %s %03h data %08h pslverr %0b, %0d pclk cycles from %0.3f ns (rst_n fell %0.3f, rose %0.3f)",
                           direction, request_address, request_write ? request_data : response_data,
                           response_error, edges, apb_start_time, main_fall_time, main_rise_time));
          if (edges < 4 && !(response_error && in_main_reset_window(apb_start_time)))
            fail($sformatf("APB %s of %03h ended with pslverr %0b after %0d pclk cycles; every access takes at least four (started %0.3f ns, rst_n last fell %0.3f ns and rose %0.3f ns)",
                           direction, request_address, response_error, edges, apb_start_time,
                           main_fall_time, main_rise_time));
          if (response_error && response_data != 32'd0)
            fail($sformatf("APB access to %03h ended with pslverr and prdata %08h, not zero", request_address, response_data));
          break;
        end else if (edges > APB_CYCLE_CAP) begin
          fail($sformatf("APB access to %03h has waited %0d pclk cycles for pready", request_address, edges));
        end
      end
      apb_end_time = $realtime;
      progress_cycle = cycle;

      // checks that the caller asked for
      if (request_check != CHECK_NONE) begin
        string prefix;
        prefix = request_what == "" ? "" : {request_what, ": "};
        if (response_aborted)
          fail($sformatf("%sAPB access to %03h was cut by preset_n", prefix, request_address));
        else if (response_error != request_expect_error)
          fail($sformatf("%sAPB %s of %03h (data %08h) ended with pslverr %0b; expected %0b", prefix,
                         direction, request_address, request_data, response_error, request_expect_error));
        else if (request_check == CHECK_DATA && (response_data & request_mask) != (request_want & request_mask))
          fail($sformatf("%sregister %03h reads %08h, expected %08h (mask %08h)", prefix, request_address,
                         response_data, request_want, request_mask));
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_post(input bit write, input logic [11:0] address, input logic [31:0] write_data, input int check,
                          input bit expect_error, input logic [31:0] want, input logic [31:0] mask, input string what);
    if (apb_request) fail("two APB accesses overlap in the bench");
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_check = check;
    request_expect_error = expect_error;
    request_want = want;
    request_mask = mask;
    request_what = what;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    apb_post(write, address, write_data, CHECK_NONE, 1'b0, 32'd0, 32'd0, "");
    read_data = response_data;
    error = response_error;
    aborted = response_aborted;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    apb_post(1'b1, address, data, CHECK_ERROR, expect_error, 32'd0, 32'd0, "");
  endtask

  task automatic apb_read(input logic [11:0] address, input bit expect_error, output logic [31:0] data);
    apb_post(1'b0, address, 32'd0, CHECK_ERROR, expect_error, 32'd0, 32'd0, "");
    data = response_data;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask, input string what);
    apb_post(1'b0, address, 32'd0, CHECK_DATA, 1'b0, want, mask, what);
  endtask

  task automatic write_state(input int index, input logic [31:0] data, input bit expect_error);
    apb_write(state_offset(index), data, expect_error);
    if (!expect_error) shadow[index] = data & state_mask(index);
  endtask

  task automatic check_state_registers(input string what);
    for (int index = 0; index < STATE_REGISTERS; index++)
      apb_expect(state_offset(index), shadow[index], 32'hFFFF_FFFF, what);
  endtask

  // COMMON STEPS

  task automatic initial_reset();
    rst_n = 1'b0;
    preset_n = 1'b0;
    expect_wi_closed = 1'b1;
    #(60.0 + random_ns(0.0, 7.0));
    step_off_edges();
    if (random_below(2) == 0) rst_n = 1'b1;
    else preset_n = 1'b1;
    #(random_ns(0.5, 9.0));
    step_off_edges();
    rst_n = 1'b1;
    preset_n = 1'b1;
    main_rise_time = $realtime;
    apb_rise_time = $realtime;
    wait_pclk(2);
    bench_ready = 1'b1;
  endtask

  task automatic configure();
    for (int i = 0; i < write_total; i++) begin
      logic [31:0] address;
      logic [31:0] data;
      int index;
      address = config_words[2 * i];
      data = config_words[2 * i + 1];
      if (address > 32'h0000_0FFF) fail($sformatf("cfg.hex write %0d has address %08h", i, address));
      index = state_index(address);
      if (index < 0) fail($sformatf("cfg.hex write %0d to %03h is not a state register", i, address[11:0]));
      write_state(index, data, 1'b0);
    end
  endtask

  task automatic enable();
    expect_wi_closed = 1'b0;
    apb_write(CTRL, ctrl_value, 1'b0);
    expect_wi_closed = !ctrl_value[0];
  endtask

  task automatic start_traffic();
    pair_next = 0;
    triangles_seen = 0;
    first_item_seen = 1'b0;
    item_next = 0;
    gap_left = 0;
    source_on = 1'b1;
  endtask

  function automatic bit traffic_done();
    return pair_next == pair_total && item_next == item_total;
  endfunction

  // A random point in the traffic, measured in pairs so that it lands mid-stream at any throughput.
  task automatic wait_mid_traffic();
    int target;
    target = random_below(pair_total * 3 / 4 + 1);
    while (pair_next < target && !traffic_done()) @(posedge clk);
    wait_clk(int'(random_below(60)));
  endtask

  task automatic wait_done();
    while (!traffic_done()) @(posedge clk);
    wait_clk(300);
    if (!traffic_done()) fail("bench: traffic counters moved after the end of the case");
  endtask

  task automatic check_counters(input string what);
    apb_expect(MESHLETS, 32'(item_total), 32'hFFFF_FFFF, {what, ": MESHLETS"});
    apb_expect(PAIRS, 32'(pair_total), 32'hFFFF_FFFF, {what, ": PAIRS"});
    apb_expect(ERRORS, 32'(error_meshlet_total), 32'hFFFF_FFFF, {what, ": ERRORS"});
    apb_expect(CULLED, 32'(item_total - last_pair_total), 32'hFFFF_FFFF, {what, ": CULLED"});
  endtask

  // The sticky bits follow from the responses that the L1 model gave and from the expected tags.
  task automatic check_status(input string what, output logic [31:0] status);
    logic [31:0] want;
    logic [31:0] mask;
    apb_read(STATUS, 1'b0, status);
    if (status[BUSY] && traffic_done() && outstanding_reads() == 0)
      fail($sformatf("%s: STATUS.BUSY reads 1 after every pair has been sent, with no read outstanding", what));
    want = 32'd0;
    mask = 32'hFFFF_FFFF;
    want[DESC_ERROR] = descriptor_error_beats > 0;
    want[INDEX_ERROR] = list_error_beats > 0;
    want[VERTEX_ERROR] = vertex_error_beats > 0;
    want[ID_ERROR] = stray_beats > 0;
    if (error_meshlet_total > descriptor_error_beats) want[COUNT_ERROR] = 1'b1;
    else if (error_meshlet_total > 0) mask[COUNT_ERROR] = 1'b0;
    if (data_error_pair_total > 0 && list_error_beats == 0 && vertex_error_beats == 0) want[RANGE_ERROR] = 1'b1;
    else if (data_error_pair_total > 0) mask[RANGE_ERROR] = 1'b0;
    if ((status & mask) != (want & mask))
      fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h (L1 error beats: descriptor %0d, list %0d, vertex %0d)",
                     what, status, want, mask, descriptor_error_beats, list_error_beats, vertex_error_beats));
    if (status_known && ((status ^ case_status[4]) & case_status[5] & ~(stray_beats > 0 ? 32'd1 << ID_ERROR : 32'd0)) != 32'd0)
      fail($sformatf("%s: STATUS reads %08h, the reference model gives %08h under mask %08h", what, status, case_status[4], case_status[5]));
  endtask

  task automatic finish_case(input string what);
    logic [31:0] status;
    wait_done();
    if (outstanding_reads() != 0) fail($sformatf("%0d reads still outstanding after the last pair", outstanding_reads()));
    check_reads(what);
    check_status(what, status);
    check_counters(what);
  endtask

  task automatic print_rate(input bit figure);
    longint cycles;
    real rate;
    cycles = last_pair_cycle - first_item_cycle;
    if (cycles <= 0) cycles = 1;
    rate = real'(triangles_seen) / real'(cycles);
    if (figure) begin
      note($sformatf("FIGURE triangles_per_cycle %0.3f", rate));
      note($sformatf("FIGURE cycles %0d", cycles));
      if (rate < 1.5) note($sformatf("warning: %0.3f triangles a cycle is below the 1.5 that the requirement asks for", rate));
    end else begin
      note($sformatf("%s: %0d triangles in %0d cycles, %0.3f triangles a cycle", test_name, triangles_seen, cycles, rate));
    end
  endtask

  // BUSY is 1 from the acceptance of a work item until its last pair has been sent or it has been culled.
  // Pairs still owed at the end of a STATUS read by work items accepted before its start, or a CULLED
  // count read after it below the culled work items among them, mean that BUSY was 1 all through the read,
  // wherever the clk side took its sample.
  task automatic poll_busy_in_traffic();
    int accepted;
    int owed;
    int judged;
    int polls;
    logic [31:0] status;
    logic [31:0] culled;
    judged = 0;
    polls = 0;
    while (!traffic_done()) begin
      case (poll_below(3))
        0: begin
          accepted = item_next;
          while (item_next == accepted && item_next < item_total && !traffic_done()) @(posedge clk);
          wait_clk(int'(poll_below(200)));
        end
        1: wait_clk(int'(poll_below(100)));
        default: ;
      endcase
      if (traffic_done()) break;
      accepted = item_next;
      owed = pairs_before_item[accepted];
      apb_read(STATUS, 1'b0, status);
      apb_read(CULLED, 1'b0, culled);
      polls++;
      if (int'(culled) > culled_before(item_next)) begin
        fail($sformatf("CULLED reads %0d while the %0d work items accepted so far hold %0d that the reference model culls",
                       culled, item_next, culled_before(item_next)));
        break;
      end
      if (pair_next < owed || int'(culled) < culled_before(accepted)) begin
        judged++;
        if (!status[BUSY])
          fail($sformatf("STATUS.BUSY reads 0 while %0d accepted work items still owe %0d pairs and %0d culls (STATUS %08h)",
                         accepted, owed - pair_next, culled_before(accepted) - int'(culled), status));
      end
    end
    note($sformatf("STATUS polled %0d times in traffic, %0d of them with work items in flight", polls, judged));
    if (judged == 0) fail("bench: no STATUS poll fell while accepted work items were in flight");
  endtask

  // TESTS

  task automatic test_stream(input int tri_setting, input int ar_setting, input bit gaps, input bit figure);
    tri_mode = tri_setting;
    ar_mode = ar_setting;
    gap_mode = gaps;
    apb_expect(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after reset");
    configure();
    enable();
    start_traffic();
    poll_busy_in_traffic();
    finish_case(test_name);
    print_rate(figure);
  endtask

  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] after;
    tri_mode = READY_HIGH;
    ar_mode = READY_HIGH;
    gap_mode = 1'b0;
    configure();
    enable();
    start_traffic();
    finish_case("errors");
    print_rate(1'b0);
    if (error_meshlet_total == 0) fail("the errors case holds no error meshlet");

    // RW1C clearing one bit at a time
    check_status("errors", status);
    apb_write(STATUS, 32'd0, 1'b0);
    apb_expect(STATUS, status, 32'hFFFF_FFFF, "STATUS after writing zero");
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (status[bit_index]) begin
        apb_write(STATUS, 32'd1 << bit_index, 1'b0);
        status[bit_index] = 1'b0;
        apb_expect(STATUS, status, 32'hFFFF_FFFF, $sformatf("STATUS after writing 1 to bit %0d", bit_index));
      end
    end
    apb_read(STATUS, 1'b0, after);
    if (after != 32'd0) fail($sformatf("STATUS reads %08h after every sticky bit was cleared", after));
  endtask

  // Judges an APB access that met a main reset: one that started in the reset fails, one in progress fails once
  // the reset has had time to cross, and any that succeeds returns the right data.
  function automatic void judge_main_reset_access(input bit write, input realtime start, input realtime finish,
                                                  input bit error, input logic [31:0] data, input logic [31:0] want,
                                                  input realtime fall, input realtime rise);
    int edges_after_fall;
    edges_after_fall = pclk_edges_up_to(finish) - pclk_edges_up_to(fall);
    if (start > fall && start < rise - PCLK_PERIOD && !error)
      fail($sformatf("an APB access that started %0.3f ns into the main reset ended without pslverr", start - fall));
    if (start < fall && finish > fall && edges_after_fall >= 6 && !error)
      fail($sformatf("an APB access in progress at the main reset ended %0d pclk cycles later without pslverr", edges_after_fall));
    if (!error && !write && data != want)
      fail($sformatf("an APB read that met the main reset returned %08h, expected %08h", data, want));
  endfunction

  // The APB side sees the clk side in reset until the release of rst_n has crossed back: an access that starts
  // in the first pclk cycle after the release ends with pslverr (judged only where the APB side was up for the
  // whole main reset), and one that starts 40 ns after it is carried out.
  task automatic read_after_main_reset(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    apb_access(1'b0, address, 32'd0, data, error, aborted);
    if (aborted) fail($sformatf("%s: APB read of %03h was cut by preset_n", what, address));
    if (!error && apb_start_time < main_rise_time + PCLK_PERIOD && apb_rise_time + MAIN_RETURN_NS < main_fall_time)
      fail($sformatf("%s: APB read of %03h that started %0.3f ns after the release of rst_n was carried out",
                     what, address, apb_start_time - main_rise_time));
    tries = 0;
    while (error && apb_start_time < main_rise_time + MAIN_RETURN_NS && tries < 8) begin
      apb_access(1'b0, address, 32'd0, data, error, aborted);
      tries = tries + 1;
    end
    if (error) fail($sformatf("%s: APB read of %03h that started %0.3f ns after the release of rst_n ended with pslverr",
                              what, address, apb_start_time - main_rise_time));
    if (data != want) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, want));
  endtask

  // After a main reset the registers return to zero and the state registers keep their values.
  task automatic check_after_main_reset(input string what);
    int index;
    index = random_below(STATE_REGISTERS);
    read_after_main_reset(state_offset(index), shadow[index], {what, ": state register kept through the main reset"});
    apb_expect(CTRL, 32'd0, 32'hFFFF_FFFF, {what, ": CTRL after the main reset"});
    apb_expect(STATUS, 32'd0, 32'hFFFF_FFFF, {what, ": STATUS after the main reset"});
    apb_expect(MESHLETS, 32'd0, 32'hFFFF_FFFF, {what, ": MESHLETS after the main reset"});
    apb_expect(PAIRS, 32'd0, 32'hFFFF_FFFF, {what, ": PAIRS after the main reset"});
  endtask

  task automatic main_reset_in_traffic(input int number);
    int kind;
    int index;
    logic [31:0] data;
    bit error;
    bit aborted;
    int starts;
    realtime access_start;
    realtime access_end;
    kind = random_below(3);
    index = random_below(STATE_REGISTERS);
    starts = apb_starts;
    case (kind)
      0: begin
        pulse_main_reset(RESET_LOW);
        read_after_main_reset(state_offset(index), shadow[index], "first APB access after the main reset");
      end
      1: begin
        fork
          begin
            apb_access(1'b0, state_offset(index), 32'd0, data, error, aborted);
            access_start = apb_start_time;
            access_end = apb_end_time;
          end
          begin
            wait (apb_starts != starts);
            #(random_ns(0.1, 38.0));
            pulse_main_reset(RESET_LOW);
          end
        join
        judge_main_reset_access(1'b0, access_start, access_end, error, data, shadow[index], main_fall_time, main_rise_time);
        read_after_main_reset(state_offset(index), shadow[index], "APB access after the main reset");
      end
      default: begin
        fork
          pulse_main_reset(RESET_LOW);
          begin
            wait (!rst_n);
            apb_access(1'b0, state_offset(index), 32'd0, data, error, aborted);
            access_start = apb_start_time;
            access_end = apb_end_time;
          end
        join
        judge_main_reset_access(1'b0, access_start, access_end, error, data, shadow[index], main_fall_time, main_rise_time);
        read_after_main_reset(state_offset(index), shadow[index], "APB access after the main reset");
      end
    endcase
    note($sformatf("main reset %0d at %0.3f ns with %0d of %0d pairs seen, %0d reads outstanding, APB case %0d",
                   number, main_fall_time, pairs_at_fall, pair_total, reads_at_fall, kind));
  endtask

  task automatic test_reset_main();
    int resets;
    configure();
    resets = 4 + int'(random_below(2));
    for (int round = 0; round <= resets; round++) begin
      tri_mode = random_below(2) == 0 ? READY_HIGH : READY_RANDOM;
      ar_mode = random_below(2) == 0 ? READY_HIGH : READY_RANDOM;
      gap_mode = random_below(2) == 0;
      enable();
      if (round == 0) start_traffic();
      if (round == resets) break;
      wait_mid_traffic();
      main_reset_in_traffic(round);
      check_after_main_reset("reset_main");
    end
    finish_case("reset_main");
  endtask

  task automatic apb_reset_round(input int round);
    int offset;
    int kind;
    int starts;
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [11:0] address;
    bit write;
    logic [31:0] write_data;
    bit expect_error;
    offset = round % 8;
    kind = (round / 8 + round) % 5;
    case (kind)
      0: begin write = 1'b0; address = CTRL; write_data = 32'd0; expect_error = 1'b0; end
      1: begin write = 1'b0; address = PAIRS; write_data = 32'd0; expect_error = 1'b0; end
      2: begin write = 1'b1; address = CTRL; write_data = ctrl_value; expect_error = 1'b0; end
      3: begin write = 1'b1; address = STATUS; write_data = 32'd0; expect_error = 1'b0; end
      default: begin write = 1'b1; address = VI_BASE_LO; write_data = ~shadow[0]; expect_error = 1'b1; end
    endcase
    starts = apb_starts;
    fork
      apb_access(write, address, write_data, data, error, aborted);
      begin
        wait (apb_starts != starts);
        #(real'(offset) * PCLK_PERIOD + random_ns(0.1, 9.9));
        pulse_apb_reset(RESET_LOW);
      end
    join
    if (!aborted) begin
      if (error != expect_error) fail($sformatf("APB access to %03h finished before preset_n with pslverr %0b", address, error));
      if (!write && address == CTRL && data != ctrl_value) fail($sformatf("CTRL reads %08h before preset_n", data));
    end
    apb_expect(CTRL, ctrl_value, 32'hFFFF_FFFF, "first APB access after preset_n");
  endtask

  task automatic test_reset_apb();
    tri_mode = READY_RANDOM;
    ar_mode = READY_RANDOM;
    gap_mode = 1'b1;
    configure();
    enable();
    start_traffic();
    for (int round = 0; round < 16 || !traffic_done(); round++) begin
      apb_reset_round(round);
      if (round > 200) break;
    end
    finish_case("reset_apb");
    check_state_registers("state registers after the APB resets");
  endtask

  task automatic both_resets_in_traffic(input int round);
    int pattern;
    real main_delay;
    real apb_delay;
    real main_low;
    real apb_low;
    int index;
    pattern = round % 3;
    main_low = RESET_LOW + (random_below(2) == 0 ? 0.0 : random_ns(0.0, 30.0));
    apb_low = RESET_LOW + (random_below(2) == 0 ? 0.0 : random_ns(0.0, 30.0));
    main_delay = 0.0;
    apb_delay = 0.0;
    if (pattern == 0) apb_low = main_low;
    if (pattern == 1) apb_delay = random_ns(0.0, 35.0);
    if (pattern == 2) main_delay = random_ns(0.0, 35.0);
    fork
      begin
        #(main_delay);
        pulse_main_reset(main_low);
      end
      begin
        #(apb_delay);
        pulse_apb_reset(apb_low);
      end
    join
    index = random_below(STATE_REGISTERS);
    read_after_main_reset(state_offset(index), shadow[index], "first APB access after both resets");
    note($sformatf("both resets %0d: pattern %0d, rst_n low %0.3f to %0.3f ns, preset_n low %0.3f to %0.3f ns, %0d pairs seen, %0d reads outstanding",
                   round, pattern, main_fall_time, main_rise_time, apb_fall_time, apb_rise_time, pairs_at_fall, reads_at_fall));
    check_after_main_reset("reset_both");
  endtask

  // Moves the fall of rst_n across one APB access, one clk cycle per step, with the block idle.
  task automatic main_reset_sweep_step(input int step);
    bit write;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    bit aborted;
    int starts;
    realtime access_start;
    realtime access_end;
    logic [31:0] now_value;
    write = step % 2 == 1;
    new_value = random_below(32'hFFFF_FFFF);
    starts = apb_starts;
    fork
      begin
        apb_access(write, CAMERA_Y, new_value, data, error, aborted);
        access_start = apb_start_time;
        access_end = apb_end_time;
      end
      begin
        wait (apb_starts != starts);
        #(real'(step / 2) * clk_period + random_ns(0.01, clk_period - 0.01));
        pulse_main_reset(RESET_LOW);
      end
    join
    judge_main_reset_access(write, access_start, access_end, error, data, shadow[7], main_fall_time, main_rise_time);
    now_value = shadow[7];
    if (write && !error) now_value = new_value;
    if (write && error) begin
      apb_access(1'b0, CAMERA_Y, 32'd0, now_value, error, aborted);
      for (int tries = 0; tries < 8 && error && apb_start_time < main_rise_time + MAIN_RETURN_NS; tries++)
        apb_access(1'b0, CAMERA_Y, 32'd0, now_value, error, aborted);
      if (error) fail("an APB read of CAMERA_Y after the main reset ended with pslverr");
    end
    read_after_main_reset(CAMERA_Y, now_value, "CAMERA_Y after a main reset");
    if (now_value != shadow[7] && !(write && now_value == new_value))
      fail($sformatf("CAMERA_Y reads %08h after an interrupted write of %08h, expected one of the two or %08h", now_value, new_value, shadow[7]));
    shadow[7] = now_value;
    apb_expect(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after the main reset");
  endtask

  task automatic test_reset_both();
    int rounds;
    logic [31:0] camera;
    configure();
    rounds = 4;
    for (int round = 0; round <= rounds; round++) begin
      tri_mode = random_below(2) == 0 ? READY_HIGH : READY_RANDOM;
      ar_mode = random_below(2) == 0 ? READY_HIGH : READY_RANDOM;
      gap_mode = random_below(2) == 0;
      enable();
      if (round == 0) start_traffic();
      if (round == rounds) break;
      wait_mid_traffic();
      both_resets_in_traffic(round);
    end
    finish_case("reset_both traffic");

    // rst_n across each clk and pclk cycle of an APB access
    source_on = 1'b0;
    camera = shadow[7];
    for (int step = 0; step < 140; step++) main_reset_sweep_step(step);
    check_state_registers("state registers after the reset sweep");
    write_state(7, camera, 1'b0);

    tri_mode = READY_RANDOM;
    ar_mode = READY_RANDOM;
    enable();
    start_traffic();
    finish_case("reset_both replay");
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [0:15];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] meshlets_before;
    logic [31:0] status;
    logic [31:0] disabled_ctrl;
    tri_mode = READY_LOW;
    ar_mode = READY_HIGH;
    gap_mode = 1'b0;

    // RESET VALUES
    apb_expect(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL reset value");
    apb_expect(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS reset value");
    apb_expect(MESHLETS, 32'd0, 32'hFFFF_FFFF, "MESHLETS reset value");
    apb_expect(CULLED, 32'd0, 32'hFFFF_FFFF, "CULLED reset value");
    apb_expect(PAIRS, 32'd0, 32'hFFFF_FFFF, "PAIRS reset value");
    apb_expect(ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS reset value");

    // STATE REGISTERS WHILE DISABLED
    for (int index = 0; index < STATE_REGISTERS; index++) begin
      value = random_below(32'hFFFF_FFFF);
      value[15:8] = 8'(index);
      write_state(index, value, 1'b0);
    end
    check_state_registers("state register read-back");
    for (int index = 0; index < STATE_REGISTERS; index++)
      apb_expect(state_offset(index) | 12'(random_below(4)), shadow[index], 32'hFFFF_FFFF, "address bits [1:0] ignored on read");
    apb_write(state_offset(6) | 12'd3, 32'h3F80_0000, 1'b0);
    shadow[6] = 32'h3F80_0000;
    apb_write(state_offset(1) | 12'd2, 32'hFFFF_FF5A, 1'b0);
    shadow[1] = 32'h0000_005A;
    check_state_registers("writes with address bits [1:0] set");

    // UNMAPPED ADDRESSES
    unmapped = '{12'h008, 12'h00C, 12'h038, 12'h03C, 12'h04C, 12'h050, 12'h07C, 12'h0E0,
                 12'h0E4, 12'h0FC, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h060};
    for (int i = 0; i < 16; i++) begin
      apb_read(unmapped[i], 1'b1, data);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    check_state_registers("state registers after writes to unmapped addresses");

    // READ-ONLY REGISTERS
    apb_write(MESHLETS, 32'h0000_0005, 1'b1);
    apb_write(CULLED, 32'h0000_0006, 1'b1);
    apb_write(PAIRS, 32'h0000_0007, 1'b1);
    apb_write(ERRORS, 32'h0000_0008, 1'b1);
    apb_expect(MESHLETS, 32'd0, 32'hFFFF_FFFF, "MESHLETS after a write");
    apb_expect(CULLED, 32'd0, 32'hFFFF_FFFF, "CULLED after a write");
    apb_expect(PAIRS, 32'd0, 32'hFFFF_FFFF, "PAIRS after a write");
    apb_expect(ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after a write");

    // STATUS AND CTRL WHILE IDLE
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_expect(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after writing ones while clear");
    apb_write(CTRL, 32'd6, 1'b0);
    apb_expect(CTRL, 32'd6, 32'h0000_0007, "CTRL written while disabled");
    apb_write(CTRL, 32'd2, 1'b0);
    apb_expect(CTRL, 32'd2, 32'h0000_0007, "CTRL written while disabled");
    apb_write(CTRL, 32'd0, 1'b0);
    apb_expect(CTRL, 32'd0, 32'h0000_0007, "CTRL written while disabled");

    // ENABLED
    configure();
    enable();
    if (!ctrl_value[0]) fail("the case's CTRL value does not enable the block");
    write_state(2, ~shadow[2], 1'b1);
    apb_write(state_offset(12), 32'h4000_0000, 1'b1);
    apb_write(CTRL, ctrl_value ^ 32'd2, 1'b1);
    apb_write(CTRL, ctrl_value ^ 32'd4, 1'b1);
    apb_expect(CTRL, ctrl_value, 32'h0000_0007, "CTRL after refused writes");
    check_state_registers("state registers after writes while enabled");

    // BUSY WITH TRI_READY LOW, WITH BEATS ON UNUSED IDS
    stray_traffic = 1'b1;
    start_traffic();
    wait_clk(3000);
    apb_read(STATUS, 1'b0, status);
    if (!status[BUSY]) fail($sformatf("STATUS.BUSY is 0 while tri_ready has been low with work items accepted (STATUS %08h)", status));
    apb_expect(PAIRS, 32'd0, 32'hFFFF_FFFF, "PAIRS while tri_ready is low");
    apb_read(MESHLETS, 1'b0, meshlets_before);
    if (meshlets_before == 32'd0) fail("MESHLETS is 0 after work items were offered to an enabled block");

    // DISABLED BUT BUSY
    disabled_ctrl = ctrl_value & ~32'd1;
    apb_write(CTRL, disabled_ctrl, 1'b0);
    wait_clk(4);
    expect_wi_closed = 1'b1;
    apb_expect(CTRL, disabled_ctrl, 32'h0000_0007, "CTRL after disabling");
    apb_read(STATUS, 1'b0, status);
    if (!status[BUSY]) fail($sformatf("STATUS.BUSY fell while pairs were waiting for tri_ready (STATUS %08h)", status));
    write_state(3, ~shadow[3], 1'b1);
    apb_write(CTRL, disabled_ctrl ^ 32'd2, 1'b1);
    apb_expect(CTRL, disabled_ctrl, 32'h0000_0007, "CTRL after a refused mode change while busy");
    check_state_registers("state registers after writes while busy");

    // DRAIN WHILE DISABLED
    tri_mode = READY_RANDOM;
    data = 32'd0;
    for (int poll = 0; poll < 500; poll++) begin
      apb_read(STATUS, 1'b0, status);
      if (!status[BUSY]) break;
      wait_clk(200);
    end
    if (status[BUSY]) fail("STATUS.BUSY stays 1 after the accepted work items should have drained");
    if (pair_next != pairs_before_item[item_next])
      fail($sformatf("STATUS.BUSY reads 0 while %0d accepted work items still owe %0d pairs",
                     item_next, pairs_before_item[item_next] - pair_next));
    apb_read(MESHLETS, 1'b0, data);
    apb_expect(PAIRS, 32'(pair_next), 32'hFFFF_FFFF, "PAIRS after draining");
    if (item_next != int'(data)) fail($sformatf("MESHLETS is %0d but %0d work items were accepted", data, item_next));
    wait_clk(200);
    apb_expect(MESHLETS, data, 32'hFFFF_FFFF, "MESHLETS while disabled");
    write_state(3, shadow[3], 1'b0);
    apb_write(CTRL, disabled_ctrl, 1'b0);

    // ENABLED AGAIN
    enable();
    while (!traffic_done()) @(posedge clk);
    stray_traffic = 1'b0;
    if (stray_beats == 0) fail("bench: no beat on an unused ID was sent during the traffic");
    finish_case("apb");

    // RW1C
    apb_read(STATUS, 1'b0, status);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (status[bit_index]) begin
        apb_write(STATUS, 32'd1 << bit_index, 1'b0);
        status[bit_index] = 1'b0;
        apb_expect(STATUS, status, 32'hFFFF_FFFF, $sformatf("STATUS after writing 1 to bit %0d", bit_index));
      end
    end
    if (status != 32'd0) fail($sformatf("STATUS reads %08h after clearing", status));

    // BEATS WITH NO READ OUTSTANDING
    tri_mode = READY_HIGH;
    for (int i = 0; i < 4; i++) begin
      int ids [0:3];
      int beats;
      ids = '{40, 5, 63, 0};
      beats = stray_beats;
      stray_id = ids[i];
      while (stray_beats == beats) @(posedge clk);
      wait_clk(50);
      if (pair_next != pair_total) fail($sformatf("a beat on ID %0d with no read outstanding produced a pair", ids[i]));
      apb_expect(STATUS, 32'd1 << ID_ERROR, 32'hFFFF_FFFF, $sformatf("STATUS after a beat on ID %0d with no read outstanding", ids[i]));
      apb_write(STATUS, 32'd1 << ID_ERROR, 1'b0);
      apb_expect(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after clearing ID_ERROR");
    end
  endtask

  // BEATS BEFORE THE ADDRESS HANDSHAKE
  // A read is outstanding from its AR transfer until its beat, so a beat on ID 0 or 32 to 63 that comes before
  // that transfer must be discarded with STATUS.ID_ERROR, and the read must then take its own beat.

  localparam logic [63:0] RECORD_IDS = {32'hFFFF_FFFF, 32'd0};

  task automatic hold_reads(input logic [63:0] ids);
    ar_hold_ids = ids;
    ar_mode = READY_GATED;
  endtask

  task automatic send_strays(input logic [63:0] ids, input bit repeat_beats, input bit until_offered, input logic [1:0] response);
    stray_repeat = repeat_beats;
    strays_until_offered = until_offered;
    stray_response = response;
    stray_ids = ids;
  endtask

  task automatic wait_strays_sent(input string what);
    int waited;
    waited = 0;
    while ((stray_ids != 64'd0 || stray_valid) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (stray_ids != 64'd0 || stray_valid) fail($sformatf("bench: %s: stray beats still waiting after %0d cycles", what, waited));
  endtask

  task automatic wait_held_read(input logic [63:0] ids, input string what, output int id);
    int waited;
    waited = 0;
    while (!(axi_arvalid && ids[axi_arid]) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!(axi_arvalid && ids[axi_arid])) fail($sformatf("bench: no read of %s was offered within %0d cycles", what, waited));
    id = int'(axi_arid);
  endtask

  task automatic wait_items_done(input int items);
    while (!(pair_next >= pairs_before_item[items] && item_next >= items && outstanding_reads() == 0)) @(posedge clk);
    wait_clk(50);
  endtask

  // The held read is released at the edge that presents the beat, so both transfers fall on the next edge
  // while axi_rready stays high.
  task automatic stray_at_handshake(input int id, input string what);
    int earlier;
    earlier = strays_at_handshake;
    stray_with_release = 1'b1;
    send_strays(64'd1 << id, 1'b0, 1'b0, 2'd3);
    wait_strays_sent(what);
    if (strays_at_handshake == earlier)
      note($sformatf("warning: the %s fell after its read's AR transfer, since axi_rready was low", what));
  endtask

  task automatic check_id_error(input string what, input bit clear);
    logic [31:0] status;
    apb_read(STATUS, 1'b0, status);
    if (!status[ID_ERROR]) fail($sformatf("STATUS.ID_ERROR is 0 after %s (STATUS %08h)", what, status));
    if (clear) apb_write(STATUS, 32'd1 << ID_ERROR, 1'b0);
  endtask

  task automatic test_early_descriptor();
    int id;
    int waited;
    int earlier;
    int accepted;
    tri_mode = READY_HIGH;
    ar_mode = READY_HIGH;
    configure();
    enable();

    // HELD ON AR
    // Work items 0 and 1 are taken while the read of item 0 waits for axi_arready.
    hold_reads(64'd1);
    item_gate = 2;
    start_traffic();
    wait_held_read(64'd1, "work item 0", id);
    for (waited = 0; waited < 100 && item_next < 2; waited++) @(posedge clk);
    wait_clk(4);
    if (phase_held) begin
      send_strays(64'd1, 1'b0, 1'b0, 2'd3);
      wait_strays_sent("beat on ID 0 while its read waits on AR");
      if (strays_offered == 0) fail("bench: the beat on ID 0 did not go out while the descriptor read waited on AR");
      wait_clk(40);
    end
    ar_mode = READY_HIGH;
    wait_items_done(2);
    if (phase_held) check_id_error("a beat on ID 0 while the descriptor read waited for axi_arready", phase_early || phase_handshake);

    // BEFORE THE OFFER
    // Beats on ID 0 go out back to back from before work item 2 is taken until its read shows on AR.
    hold_reads(64'd1);
    earlier = strays_unoffered;
    if (phase_early) send_strays(64'd1, 1'b1, 1'b1, 2'd0);
    wait_clk(4);
    item_gate = 3;
    for (waited = 0; waited < 5000 && item_next < 3; waited++) @(posedge clk);
    if (item_next < 3) fail("bench: work item 2 was not taken within 5000 cycles");
    accepted = strays_unoffered;
    wait_held_read(64'd1, "work item 2", id);
    if (phase_early) begin
      wait_strays_sent("beats on ID 0 before the descriptor read is offered");
      if (strays_unoffered == earlier) fail("bench: no beat on ID 0 went out before the descriptor read was offered");
      note($sformatf("%0d beats on ID 0 before the read of work item 2 was offered, %0d of them after the item was taken",
                     strays_unoffered - earlier, strays_unoffered - accepted));
      wait_clk(40);
    end
    ar_mode = READY_HIGH;
    wait_items_done(3);
    if (phase_early) check_id_error("beats on ID 0 before the descriptor read was offered", phase_handshake);

    // AT THE HANDSHAKE
    hold_reads(64'd1);
    item_gate = 4;
    wait_held_read(64'd1, "work item 3", id);
    wait_clk(4);
    if (phase_handshake) stray_at_handshake(0, "beat on ID 0 at the descriptor read's AR transfer");
    ar_mode = READY_HIGH;
    wait_items_done(4);
    if (phase_handshake) check_id_error("a beat on ID 0 at the edge of the descriptor read's AR transfer", 1'b0);

    item_gate = MAX_ITEMS;
    finish_case(test_name);
    note($sformatf("%s: %0d stray beats, %0d while their read waited on AR, %0d at its AR transfer, %0d reads after a stray beat on their ID",
                   test_name, stray_beats, strays_offered, strays_at_handshake, reads_after_stray));
  endtask

  task automatic test_early_record();
    int id;
    int reads_before;
    tri_mode = READY_HIGH;
    ar_mode = READY_HIGH;
    configure();
    enable();

    // HELD ON AR
    hold_reads(RECORD_IDS);
    item_gate = 3;
    start_traffic();
    wait_held_read(RECORD_IDS, "vertex records", id);
    wait_clk(4);
    if (phase_held) begin
      send_strays(64'd1 << id, 1'b0, 1'b0, 2'd3);
      wait_strays_sent($sformatf("beat on ID %0d while its read waits on AR", id));
      if (strays_offered == 0) fail($sformatf("bench: the beat on ID %0d did not go out while its read waited on AR", id));
      wait_clk(40);
    end
    ar_mode = READY_HIGH;
    wait_items_done(3);
    if (phase_held) check_id_error($sformatf("a beat on ID %0d while its read waited for axi_arready", id), phase_early || phase_handshake);

    // BEFORE THE OFFER
    // Work items 3 and 4 read each record in a line of its own. While their first record read waits on AR,
    // every other record ID gets one beat, including the IDs that the block has chosen but not yet offered.
    hold_reads(RECORD_IDS);
    item_gate = 5;
    wait_held_read(RECORD_IDS, "work item 3", id);
    wait_clk(16);
    reads_before = reads_after_stray;
    if (phase_early) begin
      send_strays(RECORD_IDS & ~(64'd1 << id), 1'b0, 1'b1, 2'd0);
      wait_strays_sent("beats on record IDs before their reads are offered");
      wait_clk(40);
    end
    ar_mode = READY_HIGH;
    wait_items_done(5);
    if (phase_early) begin
      if (reads_after_stray == reads_before) fail("bench: no record read was offered on an ID after its stray beat");
      check_id_error("beats on record IDs before their reads were offered", phase_handshake);
    end

    // AT THE HANDSHAKE
    hold_reads(RECORD_IDS);
    item_gate = 6;
    wait_held_read(RECORD_IDS, "work item 5", id);
    wait_clk(4);
    if (phase_handshake) stray_at_handshake(id, $sformatf("beat on ID %0d at its read's AR transfer", id));
    ar_mode = READY_HIGH;
    wait_items_done(6);
    if (phase_handshake) check_id_error($sformatf("a beat on ID %0d at the edge of its read's AR transfer", id), 1'b0);

    item_gate = MAX_ITEMS;
    finish_case(test_name);
    note($sformatf("%s: %0d stray beats, %0d while their read waited on AR, %0d at its AR transfer, %0d reads after a stray beat on their ID",
                   test_name, stray_beats, strays_offered, strays_at_handshake, reads_after_stray));
  endtask

  // CONE TEST AT NEGATIVE ZERO
  // Work items 0, 1 and 3 have p = -0, which culls. Every read waits one cycle on AR, so a read after their
  // descriptors is seen before its transfer.

  always @(posedge clk) begin : culled_read_watch
    if (cull_watch && axi_arvalid && axi_arid != 6'd0)
      fail($sformatf("meshlets %06h and %06h, which the cone test culls with p = -0, were not culled: a read on ID %0d at %010h followed their descriptors",
                     work_items[0][63:40], work_items[1][63:40], axi_arid, axi_araddr));
  end

  task automatic test_cone_negative_zero();
    logic [31:0] culled;
    tri_mode = READY_HIGH;
    hold_reads(64'd0);
    apb_expect(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after reset");
    configure();
    enable();
    cull_watch = 1'b1;
    item_gate = 2;
    start_traffic();
    while (item_next < 2) @(posedge clk);
    culled = 32'd0;
    for (int poll = 0; poll < 50 && culled != 32'd2; poll++) begin
      wait_clk(20);
      apb_read(CULLED, 1'b0, culled);
    end
    if (culled != 32'd2)
      fail($sformatf("CULLED reads %0d after meshlets %06h and %06h, which the cone test culls with p = -0", culled,
                     work_items[0][63:40], work_items[1][63:40]));
    cull_watch = 1'b0;
    item_gate = MAX_ITEMS;
    finish_case(test_name);
  endtask

  // TEST
  // Loads the test's case, resets both domains and runs the test.

  task automatic run_test();
    bit stream;
    int stream_tri;
    int stream_ar;
    bit stream_gaps;
    bit stream_figure;
    string latency_name;
    case (test_name)
      "errors", "apb": load_case("errors");
      "reset_main", "reset_apb", "reset_both", "ready_random": load_case("mixed");
      "workload", "workload_stall": load_case("workload");
      "grid_patch", "unaligned", "dup_index", "slot_reuse", "cull_edges", "cone_negative_zero": load_case(test_name);
      "early_beat_descriptor", "early_beat_record": load_case("early_beat");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    initial_reset();

    // L1 read latency: the workload's fixed figure, or random per read, with triangle lists held back
    case (test_name)
      "ready_random", "unaligned", "dup_index": latency_mode = LATENCY_SLOW_LIST;
      "reset_main", "reset_apb", "reset_both", "cull_edges": latency_mode = LATENCY_RANDOM;
      default: latency_mode = LATENCY_FIXED;
    endcase
    if ($value$plusargs("latency=%s", latency_name)) begin
      case (latency_name)
        "fixed": latency_mode = LATENCY_FIXED;
        "random": latency_mode = LATENCY_RANDOM;
        "slow_list": latency_mode = LATENCY_SLOW_LIST;
        default: fail($sformatf("unknown latency mode %s", latency_name));
      endcase
    end
    note($sformatf("L1 latency mode %0d", latency_mode));

    stream = 1'b1;
    stream_tri = READY_HIGH;
    stream_ar = READY_HIGH;
    stream_gaps = 1'b0;
    stream_figure = 1'b0;
    case (test_name)
      "grid_patch", "unaligned": stream = 1'b1;
      "workload": stream_figure = 1'b1;
      "workload_stall", "ready_random": begin
        stream_tri = READY_RANDOM;
        stream_ar = READY_RANDOM;
        stream_gaps = 1'b1;
      end
      "dup_index": begin
        stream_tri = READY_RANDOM;
        stream_gaps = 1'b1;
      end
      "cull_edges": begin
        stream_tri = READY_RANDOM;
        stream_gaps = 1'b1;
        long_gaps = 1'b1;
      end
      "slot_reuse": stream_tri = READY_STRETCHES;
      default: stream = 1'b0;
    endcase
    if (stream) test_stream(stream_tri, stream_ar, stream_gaps, stream_figure);
    else if (test_name == "errors") test_errors();
    else if (test_name == "reset_main") test_reset_main();
    else if (test_name == "reset_apb") test_reset_apb();
    else if (test_name == "reset_both") test_reset_both();
    else if (test_name == "apb") test_apb();
    else if (test_name == "early_beat_descriptor") test_early_descriptor();
    else if (test_name == "early_beat_record") test_early_record();
    else if (test_name == "cone_negative_zero") test_cone_negative_zero();
  endtask

  // FOLLOWING TESTS
  // +then=A,B runs tests A and B after the first one, each from CTRL.ENABLE = 0 and a reset of both domains on its own
  // case, so that the bench keeps to twelve runs. A following test starts only when every test before it has passed.

  task automatic run_following_tests();
    string names;
    string name;
    if (!$value$plusargs("then=%s", names)) return;
    names = {names, ","};
    name = "";
    for (int i = 0; i < names.len(); i++) begin
      if (names[i] != ",") begin
        name = {name, names.substr(i, i)};
      end else if (name != "") begin
        if (failed) return;
        source_on = 1'b0;
        long_gaps = 1'b0;
        expect_wi_closed = 1'b0;
        apb_write(CTRL, ctrl_value & ~32'd1, 1'b0);
        expect_wi_closed = 1'b1;
        case_name = "";
        test_name = name;
        note($sformatf("test %s follows", test_name));
        run_test();
        name = "";
      end
    end
  endtask

  // RUN

  initial begin : run
    string phase_name;
    for (int index = 0; index < STATE_REGISTERS; index++) shadow[index] = 32'd0;
    for (int id = 0; id < 64; id++) begin
      read_head[id] = 0;
      read_count[id] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("phase=%s", phase_name)) begin
      phase_held = phase_name == "held";
      phase_early = phase_name == "early";
      phase_handshake = phase_name == "handshake";
      if (!phase_held && !phase_early && !phase_handshake) fail($sformatf("unknown phase %s", phase_name));
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed} ^ ({32'd0, seed} << 29);
    if (random_state == 64'd0) random_state = 64'd1;
    poll_state = poll_state ^ {seed, 32'd0};
    note($sformatf("test %s, seed %0d", test_name, seed));

    run_test();
    run_following_tests();

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
