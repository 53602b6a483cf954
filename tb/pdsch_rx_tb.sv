// pdsch_rx top-level testbench

module pdsch_rx_tb;

  import pdsch_rx_tb_pkg::*;

  localparam int BEATS_PER_SUBFRAME = 252;
  localparam int PAIRS_PER_SUBFRAME = 504;
  localparam int SUBCARRIERS = 72;
  localparam int ACCUMULATOR_WORDS = 252;
  localparam int LATENCY_LIMIT = 12;
  localparam int SUBFRAME_LIMIT = 560;
  localparam int RESET_BEAT = 3 * BEATS_PER_SUBFRAME + 130;
  localparam int READY_LIMIT = 16;
  localparam int STALL_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 400;
  localparam int ERROR_LIMIT = 20;
  localparam int MACRO_LIMIT = 16;
  localparam int RELEASE_CYCLES = 4;
  localparam real FFT_PERIOD_NS = 16.276;
  localparam real FFT_PHASE_NS = 3.7;
  localparam real SAMPLE_GUARD_NS = 0.2;
  localparam real DRIVE_DELAY_NS = 1.0;

  // Demapper stalls at chosen output beats, which model/make_cases.py places (PAD_CUT_BEATS and
  // STREAM_RESET_DELIVERED there): in reset_core, 200 beats into the final repetition of the third block, where a
  // core reset follows; in backpressure, at the fifth pad of the third block's final repetition, which a
  // configuration beat ends after element beat 100
  localparam int STREAM_RESET_OUTPUTS = PAIRS_PER_SUBFRAME + 200;
  localparam int STREAM_STALL_CYCLES = 100;
  localparam int PAD_STALL_OUTPUTS = 2 * PAIRS_PER_SUBFRAME + 2 * 100 + 4;
  localparam int PAD_STALL_CYCLES = 200;

  typedef enum int {
    ROLE_EST_LO,
    ROLE_EST_HI,
    ROLE_ACC_LO,
    ROLE_ACC_HI,
    ROLE_NONE
  } role_t;

  typedef struct {
    realtime captured;
    int      subcarrier;
  } estimate_read_t;

  // Ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_fft = 1'b0;
  logic         rst_fft_n = 1'b1;
  logic         fft_valid = 1'b0;
  wire          fft_ready;
  logic         fft_cfg = 1'b0;
  logic [159:0] fft_data = '0;
  wire          dm_valid;
  logic         dm_ready = 1'b1;
  wire          dm_last;
  wire  [63:0]  dm_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  wire  [7:0]   scan_out;

  pdsch_rx dut (
    .clk_fft    (clk_fft),
    .rst_fft_n  (rst_fft_n),
    .fft_valid  (fft_valid),
    .fft_ready  (fft_ready),
    .fft_cfg    (fft_cfg),
    .fft_data   (fft_data),
    .dm_valid   (dm_valid),
    .dm_ready   (dm_ready),
    .dm_last    (dm_last),
    .dm_data    (dm_data),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings and vectors, all set here because gate-level runs start other state at random
  string        test_name = "none";
  int           seed = 1;
  real          period_ns = 12.5;
  bit           random_ready = 1'b0;
  bit           random_gaps = 1'b0;
  logic [160:0] input_beats[$];
  logic [64:0]  expected_beats[$];
  int           element_beats = 0;

  // Progress
  event         core_sample;
  event         fft_sample;
  longint       core_cycle = 0;
  longint       last_progress = 0;
  int           input_index = 0;
  int           received = 0;
  int           configurations = 0;
  bit           checking = 1'b0;
  bit           draining = 1'b0;
  bit           finishing = 1'b0;
  int           errors = 0;
  string        first_error = "";

  // Parts of a run, named in +test with commas between them. Each part starts from both resets with the bench as
  // at time zero, and its times are counted from run_origin.
  string        run_name = "none";
  string        part_names[$];
  int           part_index = 0;
  bit           part_over = 1'b0;
  realtime      run_origin = 0.0;
  string        failed_parts[$];
  int           failed_errors[$];
  string        failed_first_errors[$];

  // Demapper port state
  bit           stalled = 1'b0;
  bit           hold_ready = 1'b0;
  bit           core_quiet = 1'b0;
  int           stream_resets = 0;
  int           pad_stalls = 0;
  logic [63:0]  stalled_data = '0;
  logic         stalled_last = 1'b0;
  bit           weight_window = 1'b0;

  // Reset observation
  realtime      ready_fell_at = -1.0;
  realtime      valid_fell_at = -1.0;
  realtime      released_at = -1.0;
  int           resets_applied = 0;

  // Macro accesses, judged outside core resets
  realtime        core_reset_from[$];
  realtime        core_reset_to[$];
  realtime        dropped_before = 0.0;
  role_t          macro_role[int];
  string          macro_key[int];
  int             lane_of_key[string];
  estimate_read_t estimate_reads[2][$];
  access_t        estimate_writes[2][2][$];
  access_t        unplaced_writes[$];
  logic [7:0]     accumulator_reads[MACRO_LIMIT][$];
  int             pairs_measured = 0;
  int             longest_latency = 0;
  int             subframes_started = 0;
  int             longest_subframe = 0;
  bit             subframe_open = 1'b0;
  realtime        subframe_started_at = 0.0;
  int             single_subcarriers[$];
  int             single_latencies[$];
  realtime        single_reads[$];

  // Report an error and keep running up to the limit. A part's processes run on after its verdict until the
  // restart, so their errors are dropped then.
  function automatic void fail(string message);
    if (finishing) begin
      return;
    end
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= ERROR_LIMIT && part_names.size() > 1) begin
      $display("ERROR in %s at %0.3f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
    end else if (errors <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  function automatic int cycles_between(realtime from, realtime to);
    return $rtoi((to - from) / period_ns + 0.5);
  endfunction

  function automatic int find_text(string text, string token);
    for (int at = 0; at + token.len() <= text.len(); at++) begin
      if (text.substr(at, at + token.len() - 1) == token) begin
        return at;
      end
    end
    return -1;
  endfunction

  // Read a vector file of lines "flag value", the value in hex of at most width bits, into beats whose top bit
  // is the flag
  task automatic read_beats(string path, int width, output logic [160:0] beats[$]);
    int           handle;
    int           count;
    int           flag;
    string        line;
    logic [159:0] value;

    beats = {};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if (line.len() == 0 || line.getc(0) inside {"#", "\n", "\r"}) begin
        continue;
      end
      count = $sscanf(line, "%d %h", flag, value);
      if (count != 2 || !(flag inside {0, 1}) || $isunknown(value) || (value >> width) != 0) begin
        fail({"unparsed line in ", path, ": ", line});
        continue;
      end
      beats.push_back({flag[0], value});
    end
    $fclose(handle);
  endtask

  // Read the vector files
  task automatic load_vectors(string name);
    logic [160:0] beats[$];

    read_beats({"tests/cases/", name, "_in.hex"}, 160, input_beats);
    foreach (input_beats[index]) begin
      if (!input_beats[index][160]) begin
        element_beats++;
      end
    end
    read_beats({"tests/cases/", name, "_out.hex"}, 64, beats);
    foreach (beats[index]) begin
      expected_beats.push_back({beats[index][160], beats[index][63:0]});
    end

    if (input_beats.size() == 0) begin
      fail({"no input beats in tests/cases/", name, "_in.hex"});
    end
  endtask

  // Clocks, with a sample event just ahead of each rising edge
  task automatic run_core_clock();
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0 - SAMPLE_GUARD_NS);
      ->core_sample;
      #(SAMPLE_GUARD_NS);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_fft_clock();
    clk_fft = 1'b0;
    #(FFT_PHASE_NS);
    forever begin
      clk_fft = 1'b1;
      #(FFT_PERIOD_NS / 2.0);
      clk_fft = 1'b0;
      #(FFT_PERIOD_NS / 2.0 - SAMPLE_GUARD_NS);
      ->fft_sample;
      #(SAMPLE_GUARD_NS);
    end
  endtask

  // Time since the part's start, rounded to the bench's 1 ps precision. A later part's times carry rounding errors
  // of their own, which would otherwise move a choice made at a clearance of exactly 1 ns.
  function automatic real since_origin(realtime at);
    return $floor((at - run_origin) * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic real until_fft_edge();
    real since;
    since = since_origin($realtime) - FFT_PHASE_NS;
    since = since - FFT_PERIOD_NS * $floor(since / FFT_PERIOD_NS);
    return FFT_PERIOD_NS - since;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
  end

  // Classify a macro by its instance name
  function automatic void classify(int macro);
    string path;
    string tokens[4];
    int    at;
    tokens = '{"est_lo", "est_hi", "acc_lo", "acc_hi"};
    path = macro_paths[macro];
    macro_role[macro] = ROLE_NONE;
    macro_key[macro] = path;
    for (int role = 0; role < 4; role++) begin
      at = find_text(path, tokens[role]);
      if (at >= 0) begin
        macro_role[macro] = role_t'(role);
        macro_key[macro] = {path.substr(0, at - 1), "*", path.substr(at + tokens[role].len(), path.len() - 1)};
        return;
      end
    end
  endfunction

  function automatic void clear_pipeline();
    for (int lane = 0; lane < 2; lane++) begin
      estimate_reads[lane].delete();
      estimate_writes[0][lane].delete();
      estimate_writes[1][lane].delete();
    end
    for (int macro = 0; macro < MACRO_LIMIT; macro++) begin
      accumulator_reads[macro].delete();
    end
    unplaced_writes.delete();
    subframe_open = 1'b0;
  endfunction

  // Replay the estimate writes that came before their macro's lane was known. The replay calls
  // take_estimate_write, not take_estimate, because a recursive function broke sign-off's bench build once the main
  // process grew: its C++ declared the function outside its class.
  function automatic void place_writes();
    access_t waiting[$];
    waiting = unplaced_writes;
    unplaced_writes.delete();
    foreach (waiting[index]) begin
      take_estimate_write(waiting[index], macro_role[waiting[index].macro]);
    end
  endfunction

  // Estimate macros: port 1 is the lane read, port 0 the track update
  function automatic void take_estimate(access_t access, role_t role);
    int    subcarrier;
    int    lane;
    string key;

    key = macro_key[access.macro];
    if (access.port == 1) begin
      subcarrier = int'(access.address[6:0]);
      if (subcarrier >= SUBCARRIERS) begin
        fail($sformatf("estimate read of address %0d on %s names no subcarrier", access.address, macro_paths[access.macro]));
        return;
      end
      lane = subcarrier % 2;
      if (!lane_of_key.exists(key)) begin
        lane_of_key[key] = lane;
      end else if (lane_of_key[key] != lane) begin
        fail($sformatf("%s reads subcarrier %0d, which belongs to the other lane", macro_paths[access.macro], subcarrier));
        return;
      end
      estimate_reads[lane].push_back('{access.captured, subcarrier});
      place_writes();
      return;
    end
    if (access.write) begin
      take_estimate_write(access, role);
    end
  endfunction

  // Pair each estimate write with its copy in the other lane
  function automatic void take_estimate_write(access_t access, role_t role);
    int      lane;
    int      half;
    string   key;
    access_t copy;

    key = macro_key[access.macro];
    if (!lane_of_key.exists(key)) begin
      unplaced_writes.push_back(access);
      return;
    end
    lane = lane_of_key[key];
    half = (role == ROLE_EST_HI) ? 1 : 0;
    estimate_writes[half][lane].push_back(access);
    while (estimate_writes[half][0].size() > 0 && estimate_writes[half][1].size() > 0) begin
      access = estimate_writes[half][0].pop_front();
      copy = estimate_writes[half][1].pop_front();
      if (access.captured != copy.captured || access.address != copy.address || access.data !== copy.data
          || access.mask !== copy.mask) begin
        fail($sformatf("estimate copies differ: lane 0 writes %h to %0d at %0.3f ns, lane 1 writes %h to %0d at %0.3f ns",
                       access.data, access.address, access.captured, copy.data, copy.address, copy.captured));
      end
    end
  endfunction

  // Accumulator macros: port 1 reads and port 0 writes each element pair once, in order
  function automatic void take_accumulator(access_t access, role_t role);
    int             lane;
    int             latency;
    int             pair;
    logic [7:0]     read_address;
    estimate_read_t read;
    string          key;

    key = macro_key[access.macro];
    if (!lane_of_key.exists(key)) begin
      fail($sformatf("%s shares its lane name with no estimate macro that was read", macro_paths[access.macro]));
      return;
    end
    lane = lane_of_key[key];
    if (access.address >= ACCUMULATOR_WORDS) begin
      fail($sformatf("accumulator access to unused address %0d on %s", access.address, macro_paths[access.macro]));
      return;
    end
    if (access.port == 1) begin
      accumulator_reads[access.macro].push_back(access.address);
      return;
    end
    if (!access.write) begin
      fail($sformatf("port 0 read of accumulator address %0d on %s", access.address, macro_paths[access.macro]));
      return;
    end

    if (accumulator_reads[access.macro].size() == 0) begin
      fail($sformatf("accumulator write of address %0d on %s without a read", access.address, macro_paths[access.macro]));
    end else begin
      read_address = accumulator_reads[access.macro].pop_front();
      if (read_address != access.address) begin
        fail($sformatf("accumulator write of address %0d on %s follows a read of address %0d",
                       access.address, macro_paths[access.macro], read_address));
      end
    end

    if (estimate_reads[lane].size() == 0) begin
      fail($sformatf("accumulator write of address %0d in lane %0d without an estimate read", access.address, lane));
      return;
    end
    read = estimate_reads[lane].pop_front();
    if (access.address % 36 != read.subcarrier / 2) begin
      fail($sformatf("accumulator write of address %0d in lane %0d follows the estimate read of subcarrier %0d",
                     access.address, lane, read.subcarrier));
    end

    pair = (read.subcarrier >> 1) & 1;
    latency = cycles_between(read.captured, access.captured) + 2 + pair;
    pairs_measured++;
    if (latency > longest_latency) begin
      longest_latency = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles for subcarrier %0d in lane %0d (estimate read %0.3f ns, write %0.3f ns), limit %0d",
                     latency, read.subcarrier, lane, read.captured, access.captured, LATENCY_LIMIT));
    end
    if (test_name == "single_beat") begin
      single_subcarriers.push_back(read.subcarrier);
      single_latencies.push_back(latency);
      single_reads.push_back(read.captured);
    end

    // Symbol 0, subcarrier 0 opens a subframe
    if (role == ROLE_ACC_LO && access.address == 0 && lane == 0) begin
      if (subframe_open && cycles_between(subframe_started_at, read.captured) > longest_subframe) begin
        longest_subframe = cycles_between(subframe_started_at, read.captured);
      end
      subframe_open = 1'b1;
      subframe_started_at = read.captured;
      subframes_started++;
    end
  endfunction

  function automatic bit in_core_reset(realtime captured);
    for (int index = 0; index < core_reset_from.size(); index++) begin
      if (captured >= core_reset_from[index] && captured < core_reset_to[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void take_accesses();
    access_t access;
    role_t   role;
    while (accesses.size() > 0) begin
      access = accesses.pop_front();
      if (access.captured < dropped_before || in_core_reset(access.captured)) begin
        continue;
      end
      if (access.macro >= MACRO_LIMIT) begin
        fail($sformatf("more than %0d macro instances", MACRO_LIMIT));
        continue;
      end
      if (!macro_role.exists(access.macro)) begin
        classify(access.macro);
      end
      role = macro_role[access.macro];
      if ($isunknown({access.select, access.write, access.address}) || (access.write === 1'b1 && $isunknown(access.mask))) begin
        fail($sformatf("unknown pins at port %0d of %s: select %b, write %b, address %b, mask %b", access.port,
                       macro_paths[access.macro], access.select, access.write, access.address, access.mask));
      end else if (role == ROLE_NONE) begin
        fail($sformatf("macro %s is neither an estimate nor an accumulator macro by name", macro_paths[access.macro]));
      end else if (role == ROLE_EST_LO || role == ROLE_EST_HI) begin
        take_estimate(access, role);
      end else begin
        take_accumulator(access, role);
      end
    end
  endfunction

  // Demapper port
  function automatic void take_output();
    logic [64:0] got;
    logic [64:0] expected;
    int          subframe;
    int          beat;

    got = {dm_last, dm_data};
    last_progress = core_cycle;
    subframe = received / PAIRS_PER_SUBFRAME;
    beat = received % PAIRS_PER_SUBFRAME;
    if (weight_window && (dm_data[31:24] != 8'h00 || dm_data[63:56] != 8'h00)) begin
      fail($sformatf("output beat %0d has weights %0d and %0d after a reset, before the next configuration beat",
                     received, dm_data[31:24], dm_data[63:56]));
    end
    if (received >= expected_beats.size()) begin
      fail($sformatf("extra output beat %0d (last %b, data %h); only %0d are expected",
                     received, dm_last, dm_data, expected_beats.size()));
    end else begin
      expected = expected_beats[received];
      if (got !== expected) begin
        fail($sformatf("output beat %0d (subframe %0d, symbol %0d, subcarriers %0d and %0d): expected last %b data %h, got last %b data %h",
                       received, subframe, beat / 36, 2 * (beat % 36), 2 * (beat % 36) + 1,
                       expected[64], expected[63:0], got[64], got[63:0]));
      end
    end
    received++;
    if (received % PAIRS_PER_SUBFRAME == 0) begin
      $display("%0.3f ns: %0d output beats received", $realtime, received);
    end
  endfunction

  function automatic void check_demapper_port();
    if (rst_core_n !== 1'b1) begin
      if (dm_valid !== 1'b0) begin
        fail("dm_valid is not low while rst_core_n is asserted");
      end
      stalled = 1'b0;
      return;
    end
    if ($isunknown(dm_valid)) begin
      fail("dm_valid is unknown");
      stalled = 1'b0;
      return;
    end
    // Only a block's final repetition streams, so nothing does between a core reset and the next configuration
    // beat: a subframe that was streaming stops without its remaining beats and without dm_last
    if (core_quiet && dm_valid !== 1'b0) begin
      fail($sformatf("dm_valid is %b after a core reset, before any configuration beat was accepted (last %b, data %h, %0d beats received)",
                     dm_valid, dm_last, dm_data, received));
    end
    if (stalled && (dm_valid !== 1'b1 || dm_data !== stalled_data || dm_last !== stalled_last)) begin
      fail($sformatf("output beat %0d changed while dm_ready was low: valid %b last %b data %h, held last %b data %h",
                     received, dm_valid, dm_last, dm_data, stalled_last, stalled_data));
    end
    if (dm_valid && $isunknown({dm_last, dm_data})) begin
      fail($sformatf("output beat %0d has unknown bits: last %b data %h", received, dm_last, dm_data));
    end
    if (dm_valid && dm_ready) begin
      take_output();
    end
    stalled = dm_valid && !dm_ready;
    stalled_data = dm_data;
    stalled_last = dm_last;
  endfunction

  always @(core_sample) begin
    if (checking) begin
      take_accesses();
      check_demapper_port();
    end
  end

  // Reset observation
  always @(negedge fft_ready) begin
    ready_fell_at = $realtime;
  end

  always @(negedge dm_valid) begin
    valid_fell_at = $realtime;
  end

  always @(posedge fft_ready) begin
    if (checking) begin
      if (rst_core_n !== 1'b1 || rst_fft_n !== 1'b1) begin
        fail("fft_ready rose while a reset is asserted");
      end else if ($realtime == released_at) begin
        fail("fft_ready rose in the same step as the reset release");
      end
    end
  end

  // No port accepts a transfer while the logic behind it is in reset
  always @(fft_sample) begin
    if (checking && (rst_core_n !== 1'b1 || rst_fft_n !== 1'b1) && fft_ready !== 1'b0) begin
      fail($sformatf("fft_ready is %b at a clk_fft edge while %s is asserted", fft_ready,
                     rst_core_n !== 1'b1 ? "rst_core_n" : "rst_fft_n"));
    end
  end

  always @(posedge dm_valid) begin
    if (checking && rst_core_n !== 1'b1) begin
      fail("dm_valid rose while rst_core_n is asserted");
    end
  end

  task automatic assert_reset(bit core);
    logic    ready_before;
    logic    valid_before;
    realtime asserted_at;
    string   name;

    name = core ? "rst_core_n" : "rst_fft_n";
    if (core) begin
      take_accesses();
    end
    ready_before = fft_ready;
    valid_before = dm_valid;
    asserted_at = $realtime;
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_fft_n = 1'b0;
    end
    weight_window = 1'b1;
    resets_applied++;
    $display("%0.3f ns: %s asserted after %0d input beats", $realtime, name, input_index);

    // Check the ports in the step of the reset
    #(0.001);
    if (fft_ready !== 1'b0) begin
      fail($sformatf("fft_ready is %b after %s was asserted", fft_ready, name));
    end else if (ready_before !== 1'b0 && ready_fell_at != asserted_at) begin
      fail($sformatf("fft_ready fell at %0.3f ns, not with %s at %0.3f ns", ready_fell_at, name, asserted_at));
    end
    if (core) begin
      if (dm_valid !== 1'b0) begin
        fail($sformatf("dm_valid is %b after rst_core_n was asserted", dm_valid));
      end else if (valid_before !== 1'b0 && valid_fell_at != asserted_at) begin
        fail($sformatf("dm_valid fell at %0.3f ns, not with rst_core_n at %0.3f ns", valid_fell_at, asserted_at));
      end
      core_quiet = 1'b1;
      core_reset_from.push_back(asserted_at);
      core_reset_to.push_back(1.0e15);
      // Drop accesses captured before the reset but performed after it, since they belong to the lost pipeline
      dropped_before = asserted_at;
      clear_pipeline();
      stalled = 1'b0;
    end
  endtask

  // Judge the macros again a few cycles after the release, which passes a synchronizer first
  task automatic release_reset(bit core);
    released_at = $realtime;
    if (core) begin
      rst_core_n = 1'b1;
      core_reset_to[core_reset_to.size() - 1] = released_at + RELEASE_CYCLES * period_ns;
    end else begin
      rst_fft_n = 1'b1;
    end
    $display("%0.3f ns: %s released", $realtime, core ? "rst_core_n" : "rst_fft_n");
    fork
      await_ready();
      check_first_cycle(core);
    join_none
  endtask

  // In the first cycle after a reset ends, fft_ready is still low, three clk_fft cycles before the synchronizer
  // releases it, so a beat offered then waits, and after a core reset dm_valid is low
  task automatic check_first_cycle(bit core);
    string name;
    name = core ? "rst_core_n" : "rst_fft_n";
    fork
      begin
        @(fft_sample);
        if (fft_ready !== 1'b0) begin
          fail($sformatf("fft_ready is %b at the first clk_fft edge after %s was released, so a beat offered in the first cycle is taken at once",
                         fft_ready, name));
        end
      end
      begin
        if (core) begin
          @(core_sample);
          if (dm_valid !== 1'b0) begin
            fail($sformatf("dm_valid is %b at the first clk_core edge after rst_core_n was released", dm_valid));
          end
        end
      end
    join
  endtask

  task automatic await_ready();
    for (int edge_count = 0; edge_count < READY_LIMIT; edge_count++) begin
      @(posedge clk_fft);
      if (fft_ready === 1'b1 || rst_core_n !== 1'b1 || rst_fft_n !== 1'b1) begin
        return;
      end
    end
    fail($sformatf("fft_ready still low %0d clk_fft cycles after the reset release", READY_LIMIT));
  endtask

  // Core reset in mid-traffic while the FFT goes on
  task automatic pulse_core_reset();
    @(posedge clk_core);
    #(4.1);
    if (until_fft_edge() < 0.5) begin
      #(1.0);
    end
    assert_reset(1'b1);
    repeat (10) @(posedge clk_core);
    #(7.3);
    release_reset(1'b1);
  endtask

  // Core reset while a final repetition streams, run reset_core. The demapper stops taking beats 200 beats into the
  // subframe and the core fills its queues, so that dm_valid is high with dm_ready low when the reset asserts.
  // dm_ready rises during the reset, which the port ignores. The bench checks that dm_valid falls with the reset
  // (assert_reset), that no port takes a transfer during it, that nothing streams until the next configuration
  // beat, so the subframe ends without dm_last (check_demapper_port), and the first cycle after it
  // (check_first_cycle); the model's output beats of the blocks after it show that it cleared the core.
  task automatic reset_stalled_stream();
    wait (received >= STREAM_RESET_OUTPUTS);
    hold_ready = 1'b1;
    repeat (STREAM_STALL_CYCLES) @(posedge clk_core);
    #(4.1);
    if (until_fft_edge() < 0.5) begin
      #(1.0);
    end
    if (received != STREAM_RESET_OUTPUTS || dm_valid !== 1'b1 || dm_ready !== 1'b0 || dm_last !== 1'b0) begin
      fail($sformatf("reset_core: the core reset does not meet a stalled stream: %0d output beats received, expected %0d, dm_valid %b, dm_ready %b, dm_last %b",
                     received, STREAM_RESET_OUTPUTS, dm_valid, dm_ready, dm_last));
    end
    if (fft_ready !== 1'b0) begin
      fail($sformatf("reset_core: fft_ready is still high after %0d cycles of demapper backpressure with the FFT offering beats",
                     STREAM_STALL_CYCLES));
    end
    $display("%0.3f ns: core reset with output beat %0d waiting at the demapper port for %0d cycles", $realtime, received,
             STREAM_STALL_CYCLES);
    assert_reset(1'b1);
    repeat (3) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    hold_ready = 1'b0;
    dm_ready = 1'b1;
    repeat (7) @(posedge clk_core);
    #(7.3);
    release_reset(1'b1);
    stream_resets++;
  endtask

  // Demapper stall during the pads of a final repetition, run backpressure. The pads of a final repetition that a
  // configuration beat ends take output credits like its beats, so they wait for credits while the demapper
  // stalls: the pad at the port holds, the FIFO read waits until fft_ready falls, and no pad is lost or repeated.
  task automatic stall_in_padding();
    wait (received >= PAD_STALL_OUTPUTS);
    hold_ready = 1'b1;
    @(core_sample);
    if (received != PAD_STALL_OUTPUTS || dm_valid !== 1'b1 || dm_last !== 1'b0 || dm_data !== 64'd0) begin
      fail($sformatf("backpressure: the stall does not meet a pad: %0d output beats received, expected %0d, dm_valid %b, dm_last %b, dm_data %h",
                     received, PAD_STALL_OUTPUTS, dm_valid, dm_last, dm_data));
    end
    repeat (PAD_STALL_CYCLES) @(posedge clk_core);
    if (received != PAD_STALL_OUTPUTS || fft_ready !== 1'b0) begin
      fail($sformatf("backpressure: after %0d cycles of stall during the pads, %0d output beats received (expected %0d) and fft_ready is %b (expected 0)",
                     PAD_STALL_CYCLES, received, PAD_STALL_OUTPUTS, fft_ready));
    end
    $display("%0.3f ns: demapper stalled for %0d cycles with pad beat %0d of subframe %0d waiting", $realtime, PAD_STALL_CYCLES,
             received % PAIRS_PER_SUBFRAME, received / PAIRS_PER_SUBFRAME);
    #(DRIVE_DELAY_NS);
    hold_ready = 1'b0;
    pad_stalls++;
  endtask

  // FFT reset in mid-traffic; the FFT restarts at its next configuration beat
  task automatic pulse_fft_reset();
    offer_idle();
    #(2.1);
    assert_reset(1'b0);
    repeat (6) @(posedge clk_fft);
    #(4.4);
    while (input_index < input_beats.size() && !input_beats[input_index][160]) begin
      input_index++;
    end
    release_reset(1'b0);
    offer(1'b0);
  endtask

  // FFT stream
  function automatic void offer_idle();
    fft_valid = 1'b0;
    fft_cfg = 1'($urandom_range(0, 1));
    fft_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void offer(bit allow_gap);
    if (input_index >= input_beats.size() || (allow_gap && random_gaps && $urandom_range(0, 7) == 0)) begin
      offer_idle();
    end else begin
      fft_valid = 1'b1;
      fft_cfg = input_beats[input_index][160];
      fft_data = input_beats[input_index][159:0];
    end
  endfunction

  task automatic drive_fft();
    bit           accepted;
    bit           reset_pending;
    int           beats_since_config;
    logic [160:0] beat;

    reset_pending = test_name == "reset_core" || test_name == "reset_fft";
    beats_since_config = 0;
    offer(1'b1);
    forever begin
      @(fft_sample);
      accepted = fft_valid === 1'b1 && fft_ready === 1'b1;
      @(posedge clk_fft);
      #(DRIVE_DELAY_NS);
      if (accepted) begin
        beat = input_beats[input_index];
        input_index++;
        last_progress = core_cycle;
        if (beat[160]) begin
          beats_since_config = 0;
          configurations++;
          weight_window = 1'b0;
          core_quiet = 1'b0;
          $display("%0.3f ns: configuration beat %0d accepted (%0d hops, %0d repetitions, first hop %0d, new channel %0d, cell %0d, first subframe %0d)",
                   $realtime, configurations, beat[0] ? 4 : 2, beat[14:4] + 1, beat[3:2], beat[1], beat[42:34], beat[46:43]);
        end else begin
          beats_since_config++;
        end
        if (reset_pending && !beat[160] && beats_since_config == RESET_BEAT) begin
          reset_pending = 1'b0;
          if (test_name == "reset_core") begin
            fork
              pulse_core_reset();
            join_none
          end else begin
            pulse_fft_reset();
            continue;
          end
        end
      end
      if (accepted || fft_valid !== 1'b1) begin
        offer(1'b1);
      end
    end
  endtask

  // FFT resets at the edges of a final repetition, run reset_fft_edges
  //
  // Each cut names the element beat, counted from 0 since its configuration beat, that the reset follows. The FFT
  // holds that beat back until the beats before it have been read (their output beats received, or a long idle
  // time where nothing is streamed), so that it is the only beat in flight. The reset then asserts either 3.1 ns
  // after the clk_fft edge that accepts it, before the second clk_core edge after that acceptance, or 3 ns after
  // the third clk_core edge after it.
  typedef struct {
    int configuration;
    int beat;
    int outputs;
    int idle_cycles;
    bit late;
  } edge_cut_t;

  localparam int  EDGE_IDLE_CYCLES = 2000;
  localparam int  EDGE_LATE_EDGES = 3;
  localparam real EDGE_SOON_NS = 2.1;
  localparam real EDGE_LATE_NS = 3.0;

  bit        edge_run = 1'b0;
  edge_cut_t edge_cuts[$];
  int        edge_cuts_done = 0;
  realtime   edge_core_at = -1.0;

  always @(posedge clk_core) begin
    edge_core_at = $realtime;
  end

  function automatic void plan_edge_cuts();
    edge_run = test_name == "reset_fft_edges";
    if (edge_run) begin
      // Last beat lost, beat 100 kept at the late edge, first beat lost before its subframe starts
      edge_cuts.push_back('{configuration: 1, beat: 2 * BEATS_PER_SUBFRAME + 251, outputs: 502, idle_cycles: 0, late: 1'b0});
      edge_cuts.push_back('{configuration: 2, beat: BEATS_PER_SUBFRAME + 100, outputs: 504 + 200, idle_cycles: 0, late: 1'b1});
      edge_cuts.push_back('{configuration: 3, beat: BEATS_PER_SUBFRAME, outputs: 0, idle_cycles: EDGE_IDLE_CYCLES, late: 1'b0});
      // First beat of a final repetition, after its subframe has started
      edge_cuts.push_back('{configuration: 5, beat: 5 * BEATS_PER_SUBFRAME, outputs: 0, idle_cycles: EDGE_IDLE_CYCLES, late: 1'b1});
    end
  endfunction

  function automatic bit edge_cut_due(int beat);
    return edge_cuts_done < edge_cuts.size() && configurations == edge_cuts[edge_cuts_done].configuration
           && beat == edge_cuts[edge_cuts_done].beat;
  endfunction

  // Offer the cut beat once the beats before it have been read
  task automatic hold_for_cut(edge_cut_t cut);
    longint held_from;
    offer_idle();
    held_from = core_cycle;
    while (received < cut.outputs || core_cycle - held_from < longint'(cut.idle_cycles)) begin
      @(posedge clk_core);
    end
    $display("%0.3f ns: FFT held for %0d core cycles, %0d output beats received", $realtime, core_cycle - held_from, received);
    @(posedge clk_fft);
    #(DRIVE_DELAY_NS);
    offer(1'b0);
  endtask

  // Assert rst_fft_n at the chosen distance from the acceptance, then restart at the next configuration beat
  task automatic cut_after_accept(edge_cut_t cut);
    realtime accepted_at;
    int      core_edges;
    accepted_at = $realtime - DRIVE_DELAY_NS;
    offer_idle();
    if (cut.late) begin
      core_edges = edge_core_at > accepted_at ? 1 : 0;
      while (core_edges < EDGE_LATE_EDGES) begin
        @(posedge clk_core);
        core_edges++;
      end
      #(EDGE_LATE_NS);
    end else begin
      #(EDGE_SOON_NS);
    end
    $display("%0.3f ns: FFT reset %0.3f ns after element beat %0d of configuration %0d was accepted",
             $realtime, $realtime - accepted_at, cut.beat, cut.configuration);
    assert_reset(1'b0);

    // Beats read before the flush still stream with their weights, which the model's output checks
    if (cut.late) begin
      weight_window = 1'b0;
    end

    repeat (6) @(posedge clk_fft);
    #(4.4);
    while (input_index < input_beats.size() && !input_beats[input_index][160]) begin
      input_index++;
    end
    release_reset(1'b0);
    offer(1'b0);
  endtask

  task automatic drive_fft_edges();
    bit           accepted;
    int           since_config;
    logic [160:0] beat;

    since_config = 0;
    offer(1'b0);
    forever begin
      @(fft_sample);
      accepted = fft_valid === 1'b1 && fft_ready === 1'b1;
      @(posedge clk_fft);
      #(DRIVE_DELAY_NS);
      if (accepted) begin
        beat = input_beats[input_index];
        input_index++;
        last_progress = core_cycle;
        if (beat[160]) begin
          since_config = 0;
          configurations++;
          weight_window = 1'b0;
          core_quiet = 1'b0;
          $display("%0.3f ns: configuration beat %0d accepted", $realtime, configurations);
        end else begin
          since_config++;
          if (edge_cut_due(since_config - 1)) begin
            cut_after_accept(edge_cuts[edge_cuts_done]);
            edge_cuts_done++;
            continue;
          end
        end
        if (edge_cut_due(since_config) && input_index < input_beats.size() && !input_beats[input_index][160]) begin
          hold_for_cut(edge_cuts[edge_cuts_done]);
          continue;
        end
      end
      if (accepted || fft_valid !== 1'b1) begin
        offer(1'b0);
      end
    end
  endtask

  function automatic void check_edge_cuts();
    if (edge_cuts_done != edge_cuts.size() || resets_applied != edge_cuts.size()) begin
      fail($sformatf("%s: %0d of %0d FFT resets applied", test_name, edge_cuts_done, edge_cuts.size()));
    end
  endfunction

  // End of the FFT reset edge runs

  // FFT resets that meet a configuration beat already read, run reset_fft_states
  //
  // The flush ends the block that the core has taken, so the FFT's beats after each reset are discarded until the
  // next configuration beat, and the block after the reset shows in its output what the ended block changed. The
  // FFT runs at full rate except where a cut below holds it, and no beat is skipped after a reset.
  //   Pads: a configuration beat cuts a final repetition after element beat 60 (140 in the second instance, whose
  //   configuration beat sets new_channel), and rst_fft_n is low for two clk_fft cycles from the 48th pad.
  //   Configuration: the FFT holds the fifth configuration beat until the core is idle, then sends on. rst_fft_n
  //   falls between clk_core edges 2 and 3 counted from the beat's acceptance, near the middle, and is low for two
  //   clk_fft cycles. The flush arrives from edge 4, where the beat is read. With a write pointer synchronizer one
  //   edge later the flush would take the beat unread, so it carries no new_channel and no gap, which gives the
  //   same output either way.
  //   First beat: the FFT holds the first element beat of the seventh block until the core is idle. rst_fft_n is
  //   low for 2 to 4 ns between clk_core edges 2 and 3 counted from the beat's acceptance, and the FFT sends on
  //   after it. The flush arrives from edge 4, in the start checks, or before them with a synchronizer one edge
  //   later, and in both cases before the read at edge 7.
  // Every pulse keeps 2 ns from the clk_core edges that bound its window, and its edges keep 1 ns from every clock
  // edge.
  localparam int  STATE_PAD_LEAD = 48;
  localparam int  STATE_PAD_FIRST_CUT = 60;
  localparam int  STATE_PAD_SECOND_CUT = 140;
  localparam int  STATE_CONFIG_CUT = 5;
  localparam int  STATE_CONFIG_OUTPUTS = 3 * PAIRS_PER_SUBFRAME;
  localparam int  STATE_FIRST_CUT = 7;
  localparam int  STATE_FIRST_OUTPUTS = 4 * PAIRS_PER_SUBFRAME;
  localparam int  STATE_IDLE_CYCLES = 2000;
  localparam int  STATE_CUTS = 4;
  localparam int  STATE_WINDOW_EDGE = 2;
  localparam real STATE_WINDOW_MARGIN_NS = 2.0;
  localparam real STATE_CLEAR_NS = 1.0;
  localparam real STATE_STEP_NS = 0.25;
  localparam real STATE_PAD_PHASE_NS = 4.1;
  localparam real STATE_SHORT_NS = 4.0;
  localparam real STATE_SHORT_MIN_NS = 2.0;

  bit      state_run = 1'b0;
  int      state_cuts_done = 0;
  realtime state_config_at = -1.0;

  // Distance from a time to the nearest rising or falling edge of either clock
  function automatic real edge_clearance(realtime at);
    real half;
    real since;
    real nearest;
    real run_time;
    run_time = since_origin(at);
    half = period_ns / 2.0;
    since = run_time - half * $floor(run_time / half);
    nearest = since < half - since ? since : half - since;
    half = FFT_PERIOD_NS / 2.0;
    since = (run_time - FFT_PHASE_NS) - half * $floor((run_time - FFT_PHASE_NS) / half);
    if (since < nearest) begin
      nearest = since;
    end
    if (half - since < nearest) begin
      nearest = half - since;
    end
    return nearest;
  endfunction

  function automatic bit pulse_clear(realtime from, real width);
    return edge_clearance(from) >= STATE_CLEAR_NS && edge_clearance(from + width) >= STATE_CLEAR_NS;
  endfunction

  // Wait for clk_core edge 2 counted from an acceptance, and return its time
  task automatic await_window(realtime accepted_at, output realtime window_from);
    int core_edges;
    core_edges = edge_core_at > accepted_at ? 1 : 0;
    while (core_edges < STATE_WINDOW_EDGE) begin
      @(posedge clk_core);
      core_edges++;
    end
    window_from = $realtime;
  endtask

  task automatic pulse_fft_reset_for(real width);
    assert_reset(1'b0);
    #(width);
    release_reset(1'b0);
    state_cuts_done++;
  endtask

  // Reset during the pads of a final repetition that a configuration beat has ended
  task automatic reset_in_pads(int ended, int cut_beats, int outputs_before);
    int pads_from;
    int pads_to;
    pads_from = outputs_before + 2 * cut_beats;
    pads_to = outputs_before + PAIRS_PER_SUBFRAME;
    wait (received >= pads_from + STATE_PAD_LEAD);
    @(posedge clk_core);
    #(STATE_PAD_PHASE_NS);
    while (!pulse_clear($realtime, 2.0 * FFT_PERIOD_NS)) begin
      #(STATE_STEP_NS);
    end
    if (configurations != ended || received < pads_from || received > pads_to - STATE_PAD_LEAD) begin
      fail($sformatf("reset_fft_states: the FFT reset misses the pads: %0d output beats received, pads from %0d to %0d, %0d configuration beats accepted, expected %0d",
                     received, pads_from, pads_to, configurations, ended));
    end
    $display("%0.3f ns: FFT reset with pad %0d of %0d streaming, after configuration beat %0d ended the final repetition at element beat %0d",
             $realtime, received - pads_from, pads_to - pads_from, ended, cut_beats);
    pulse_fft_reset_for(2.0 * FFT_PERIOD_NS);
  endtask

  task automatic reset_pads_twice();
    reset_in_pads(3, STATE_PAD_FIRST_CUT, PAIRS_PER_SUBFRAME);
    reset_in_pads(10, STATE_PAD_SECOND_CUT, 5 * PAIRS_PER_SUBFRAME);
  endtask

  // Reset between clk_core edges 2 and 3 after a configuration beat was accepted, while the FFT sends on
  task automatic reset_after_config();
    realtime window_from;
    real     offset;
    int      step;
    await_window(state_config_at, window_from);

    // Search outward from the middle of the window for a fall and a release clear of every edge
    step = 0;
    offset = period_ns / 2.0;
    while (!pulse_clear(window_from + offset, 2.0 * FFT_PERIOD_NS) && offset > STATE_WINDOW_MARGIN_NS) begin
      step++;
      offset = period_ns / 2.0 + (step % 2 == 1 ? 1.0 : -1.0) * ((step + 1) / 2) * STATE_STEP_NS;
    end
    if (!pulse_clear(window_from + offset, 2.0 * FFT_PERIOD_NS) || offset < STATE_WINDOW_MARGIN_NS
        || offset > period_ns - STATE_WINDOW_MARGIN_NS) begin
      fail($sformatf("reset_fft_states: no fall clear of the clock edges between clk_core edges 2 and 3 after %0.3f ns",
                     window_from));
    end
    #(window_from + offset - $realtime);
    $display("%0.3f ns: FFT reset %0.3f ns after clk_core edge %0d counted from configuration beat %0d, accepted at %0.3f ns",
             $realtime, offset, STATE_WINDOW_EDGE, STATE_CONFIG_CUT, state_config_at);
    pulse_fft_reset_for(2.0 * FFT_PERIOD_NS);
  endtask

  // Short reset between clk_core edges 2 and 3 after the first beat of a subframe was accepted, with the FFT idle
  task automatic reset_before_start(realtime accepted_at);
    realtime window_from;
    real     offset;
    real     width;
    bit      found;
    offer_idle();
    await_window(accepted_at, window_from);

    // Find the widest pulse up to STATE_SHORT_NS inside the window whose edges are clear of every clock edge
    found = 1'b0;
    width = STATE_SHORT_NS;
    offset = 0.0;
    while (!found && width >= STATE_SHORT_MIN_NS) begin
      offset = STATE_WINDOW_MARGIN_NS + STATE_CLEAR_NS;
      while (!found && offset + width <= period_ns - STATE_WINDOW_MARGIN_NS) begin
        found = pulse_clear(window_from + offset, width);
        if (!found) begin
          offset = offset + STATE_STEP_NS;
        end
      end
      if (!found) begin
        width = width - 2.0 * STATE_STEP_NS;
      end
    end
    if (!found) begin
      fail($sformatf("reset_fft_states: no short pulse clear of the clock edges between clk_core edges 2 and 3 after %0.3f ns",
                     window_from));
      width = STATE_SHORT_MIN_NS;
      offset = STATE_WINDOW_MARGIN_NS + STATE_CLEAR_NS;
    end
    #(window_from + offset - $realtime);
    $display("%0.3f ns: FFT reset for %0.3f ns, %0.3f ns after clk_core edge %0d counted from the first element beat of configuration beat %0d, accepted at %0.3f ns",
             $realtime, width, offset, STATE_WINDOW_EDGE, STATE_FIRST_CUT, accepted_at);
    pulse_fft_reset_for(width);
  endtask

  function automatic bit state_hold_due(int since_config);
    if (input_index >= input_beats.size()) begin
      return 1'b0;
    end
    if (input_beats[input_index][160]) begin
      return configurations == STATE_CONFIG_CUT - 1;
    end
    return configurations == STATE_FIRST_CUT && since_config == 0;
  endfunction

  task automatic drive_fft_states();
    bit           accepted;
    int           since_config;
    logic [160:0] beat;
    edge_cut_t    hold;

    since_config = 0;
    offer(1'b0);
    forever begin
      @(fft_sample);
      accepted = fft_valid === 1'b1 && fft_ready === 1'b1;
      @(posedge clk_fft);
      #(DRIVE_DELAY_NS);
      if (accepted) begin
        beat = input_beats[input_index];
        input_index++;
        last_progress = core_cycle;
        if (beat[160]) begin
          since_config = 0;
          configurations++;
          weight_window = 1'b0;
          core_quiet = 1'b0;
          $display("%0.3f ns: configuration beat %0d accepted", $realtime, configurations);
          if (configurations == STATE_CONFIG_CUT) begin
            state_config_at = $realtime - DRIVE_DELAY_NS;
            fork
              reset_after_config();
            join_none
          end
        end else begin
          since_config++;
          if (configurations == STATE_FIRST_CUT && since_config == 1) begin
            reset_before_start($realtime - DRIVE_DELAY_NS);
            offer(1'b0);
            continue;
          end
        end

        // Hold the cut beat until the core is idle
        if (state_hold_due(since_config)) begin
          hold = '{configuration: configurations, beat: since_config, outputs: input_beats[input_index][160]
                   ? STATE_CONFIG_OUTPUTS : STATE_FIRST_OUTPUTS, idle_cycles: STATE_IDLE_CYCLES, late: 1'b0};
          hold_for_cut(hold);
          continue;
        end
      end
      if (accepted || fft_valid !== 1'b1) begin
        offer(1'b0);
      end
    end
  endtask

  // End of the FFT reset state runs

  // Start the FFT stream of the run's kind
  task automatic drive_fft_stream();
    if (edge_run) begin
      drive_fft_edges();
    end else if (state_run) begin
      drive_fft_states();
    end else begin
      drive_fft();
    end
  endtask

  // Demapper: always ready, or random backpressure with long stalls
  task automatic drive_demapper();
    int mode;
    int remaining;
    remaining = 0;
    mode = 3;
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY_NS);
      if (random_ready) begin
        if (remaining == 0) begin
          mode = $urandom_range(0, 3);
          remaining = (mode == 2) ? $urandom_range(20, 100) : $urandom_range(20, 300);
        end
        remaining--;
        case (mode)
          0: dm_ready = 1'($urandom_range(0, 1));
          1: dm_ready = $urandom_range(0, 9) != 0;
          2: dm_ready = 1'b0;
          default: dm_ready = 1'b1;
        endcase
      end else begin
        dm_ready = 1'b1;
      end
      if (hold_ready) begin
        dm_ready = 1'b0;
      end
    end
  endtask

  // Watchdogs
  task automatic watch_time(longint budget);
    #(budget * period_ns);
    fail($sformatf("watchdog: the run did not end within %0d core cycles (%0d of %0d input beats sent, %0d of %0d output beats received)",
                   budget, input_index, input_beats.size(), received, expected_beats.size()));
    finish_run();
  endtask

  task automatic watch_progress();
    forever begin
      repeat (500) @(posedge clk_core);
      if (!draining && core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no transfer on either port for %0d core cycles (%0d of %0d input beats sent, %0d of %0d output beats received)",
                       core_cycle - last_progress, input_index, input_beats.size(), received, expected_beats.size()));
        finish_run();
      end
    end
  endtask

  task automatic watch_errors();
    wait (errors >= ERROR_LIMIT);
    $display("stopping after %0d errors", errors);
    finish_run();
  endtask

  // Checks at the end of a run
  function automatic void check_single_beat();
    int expected_latency[4];
    expected_latency = '{11, 11, 12, 12};
    if (single_subcarriers.size() != 4) begin
      fail($sformatf("single_beat: %0d element pairs written, expected 4", single_subcarriers.size()));
      return;
    end
    for (int index = 0; index < 4; index++) begin
      if (single_subcarriers[index] > 3) begin
        fail($sformatf("single_beat: subcarrier %0d written, expected 0 to 3", single_subcarriers[index]));
      end else if (single_latencies[index] != expected_latency[single_subcarriers[index] % 4]) begin
        fail($sformatf("single_beat: subcarrier %0d written %0d cycles after the FIFO read, expected %0d",
                       single_subcarriers[index], single_latencies[index], expected_latency[single_subcarriers[index] % 4]));
      end
      $display("single_beat: subcarrier %0d written %0d cycles after the FIFO read", single_subcarriers[index], single_latencies[index]);
    end
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        if (single_subcarriers[second] == single_subcarriers[first] + 2
            && cycles_between(single_reads[first], single_reads[second]) != 1) begin
          fail($sformatf("single_beat: subcarrier %0d is read %0d cycles after subcarrier %0d, expected 1",
                         single_subcarriers[second], cycles_between(single_reads[first], single_reads[second]),
                         single_subcarriers[first]));
        end
      end
    end
  endfunction

  function automatic void final_checks();
    take_accesses();
    if (received < expected_beats.size()) begin
      fail($sformatf("only %0d of %0d output beats received", received, expected_beats.size()));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (estimate_reads[lane].size() != 0) begin
        fail($sformatf("%0d estimate reads in lane %0d never reached an accumulator write", estimate_reads[lane].size(), lane));
      end
      for (int half = 0; half < 2; half++) begin
        if (estimate_writes[half][lane].size() != 0) begin
          fail($sformatf("%0d estimate writes in lane %0d have no copy in the other lane", estimate_writes[half][lane].size(), lane));
        end
      end
    end
    if (unplaced_writes.size() != 0) begin
      fail($sformatf("%0d estimate writes on %s, which no lane read", unplaced_writes.size(), macro_paths[unplaced_writes[0].macro]));
    end
    for (int macro = 0; macro < MACRO_LIMIT; macro++) begin
      if (accumulator_reads[macro].size() != 0) begin
        fail($sformatf("%0d accumulator reads on %s were never written", accumulator_reads[macro].size(), macro_paths[macro]));
      end
    end
    if (collisions != 0) begin
      fail($sformatf("%0d macro cycles read and wrote one address", collisions));
    end
    if (pairs_measured == 0) begin
      fail("no element pair reached an accumulator write, so no latency was measured");
    end
    foreach (macro_role[macro]) begin
      $display("macro %s: %s, lane %0d", macro_paths[macro], macro_role[macro].name(),
               lane_of_key.exists(macro_key[macro]) ? lane_of_key[macro_key[macro]] : -1);
    end
    $display("latency: longest %0d cycles over %0d lane writes", longest_latency, pairs_measured);
    $display("subframes: %0d started, longest %0d cycles between starts", subframes_started, longest_subframe);

    if (test_name == "single_beat") begin
      check_single_beat();
    end
    if (test_name == "workload") begin
      if (subframes_started != element_beats / BEATS_PER_SUBFRAME) begin
        fail($sformatf("workload: %0d subframes started, expected %0d", subframes_started, element_beats / BEATS_PER_SUBFRAME));
      end
      if (longest_subframe > SUBFRAME_LIMIT) begin
        fail($sformatf("workload: a subframe took %0d cycles, limit %0d", longest_subframe, SUBFRAME_LIMIT));
      end
      $display("FIGURE subframe_cycles %0d", longest_subframe);
      $display("FIGURE latency_cycles %0d", longest_latency);
    end
    if ((test_name == "reset_core" || test_name == "reset_fft") && resets_applied - stream_resets != 1) begin
      fail($sformatf("%s: the reset at beat 130 of subframe 3 was never applied", test_name));
    end
    if (test_name == "reset_core" && stream_resets != 1) begin
      fail("reset_core: the core reset in a stalled final repetition was never applied");
    end
    if (test_name == "backpressure" && pad_stalls != 1) begin
      fail("backpressure: the demapper stall during the pads was never applied");
    end
    if (edge_run) begin
      check_edge_cuts();
    end
    if (state_run && (state_cuts_done != STATE_CUTS || resets_applied != STATE_CUTS)) begin
      fail($sformatf("reset_fft_states: %0d of %0d FFT resets applied", state_cuts_done, STATE_CUTS));
    end
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    $display("%s: %0d of %0d input beats sent, %0d of %0d output beats received, %0d core cycles",
             test_name, input_index, input_beats.size(), received, expected_beats.size(), core_cycle);
    if (part_names.size() == 1) begin
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
        $error("%s failed", test_name);
      end
      $finish;
      return;
    end

    // Keep the part's verdict, and go on to the next part
    if (errors == 0) begin
      $display("PART PASS: %s", test_name);
    end else begin
      $display("PART FAIL: %s, %0d errors, the first: %s", test_name, errors, first_error);
      failed_parts.push_back(test_name);
      failed_errors.push_back(errors);
      failed_first_errors.push_back(first_error);
    end
    if (part_index + 1 < part_names.size()) begin
      part_over = 1'b1;
      return;
    end
    finish_parts();
  endtask

  // Verdict of a run of several parts, which names every part that failed
  task automatic finish_parts();
    string names;
    if (failed_parts.size() == 0) begin
      $display("BENCH PASS");
    end else if (failed_parts.size() == 1) begin
      $display("BENCH FAIL: part %s, %0d errors, the first: %s", failed_parts[0], failed_errors[0], failed_first_errors[0]);
      $error("%s failed", failed_parts[0]);
    end else begin
      names = "";
      foreach (failed_parts[index]) begin
        if (index > 0 && index + 1 == failed_parts.size()) begin
          names = {names, " and "};
        end else if (index > 0) begin
          names = {names, ", "};
        end
        names = {names, $sformatf("%s (%0d errors)", failed_parts[index], failed_errors[index])};
      end
      $display("BENCH FAIL: parts %s, the first error in %s: %s", names, failed_parts[0], failed_first_errors[0]);
      $error("%s failed", names);
    end
    $finish;
  endtask

  // Put every variable of the bench back to its value at time zero
  function automatic void clear_bench();
    // Ports
    fft_valid = 1'b0;
    fft_cfg = 1'b0;
    fft_data = '0;
    dm_ready = 1'b1;

    // Vectors and progress
    input_beats.delete();
    expected_beats.delete();
    element_beats = 0;
    core_cycle = 0;
    last_progress = 0;
    input_index = 0;
    received = 0;
    configurations = 0;
    checking = 1'b0;
    draining = 1'b0;
    finishing = 1'b0;
    part_over = 1'b0;
    errors = 0;
    first_error = "";

    // Demapper port
    stalled = 1'b0;
    hold_ready = 1'b0;
    core_quiet = 1'b0;
    stream_resets = 0;
    pad_stalls = 0;
    stalled_data = '0;
    stalled_last = 1'b0;
    weight_window = 1'b0;

    // Reset observation
    ready_fell_at = -1.0;
    valid_fell_at = -1.0;
    released_at = -1.0;
    resets_applied = 0;

    // Macro accesses and figures. Accesses before the restart belong to the part before.
    accesses.delete();
    collisions = 0;
    core_reset_from.delete();
    core_reset_to.delete();
    dropped_before = run_origin;
    macro_role.delete();
    macro_key.delete();
    lane_of_key.delete();
    clear_pipeline();
    pairs_measured = 0;
    longest_latency = 0;
    subframes_started = 0;
    longest_subframe = 0;
    subframe_started_at = 0.0;
    single_subcarriers.delete();
    single_latencies.delete();
    single_reads.delete();

    // FFT reset edge and state runs
    edge_run = 1'b0;
    edge_cuts.delete();
    edge_cuts_done = 0;
    edge_core_at = -1.0;
    state_run = 1'b0;
    state_cuts_done = 0;
    state_config_at = -1.0;
  endfunction

  // Stop the part before at an instant where both clocks are low, so that restarting them low adds no edge, then
  // begin again as at time zero. Both resets fall 1 ns later, before the first rising edge of either clock.
  task automatic restart_bench();
    do begin
      @(negedge clk_core or negedge clk_fft);
    end while (clk_core !== 1'b0 || clk_fft !== 1'b0);
    disable fork;
    run_origin = $realtime;
    clear_bench();
    $display("%0.3f ns: bench restarted for part %0d of %0d, %s", $realtime, part_index + 1, part_names.size(),
             part_names[part_index]);
  endtask

  // Initial reset of both domains, released apart
  task automatic initial_reset();
    rst_core_n = 1'b1;
    rst_fft_n = 1'b1;
    #(1.0);
    core_reset_from.push_back(run_origin);
    core_reset_to.push_back(1.0e15);
    core_quiet = 1'b1;
    rst_core_n = 1'b0;
    rst_fft_n = 1'b0;

    // Judge the ports once both clocks have ticked in reset, because a flop that starts at random with its reset already low sees no reset edge
    @(posedge clk_core);
    @(posedge clk_fft);
    #(0.001);
    checking = 1'b1;
    if (fft_ready !== 1'b0 || dm_valid !== 1'b0) begin
      fail($sformatf("fft_ready %b and dm_valid %b are not low in reset", fft_ready, dm_valid));
    end
    repeat (8) @(posedge clk_core);
    #(3.3);
    release_reset(1'b0);
    fork
      drive_fft_stream();
    join_none
    repeat (4) @(posedge clk_core);
    #(5.1);
    release_reset(1'b1);
  endtask

  // Split +test at its commas
  function automatic void split_parts(string text);
    int from;
    part_names.delete();
    from = 0;
    for (int at = 0; at <= text.len(); at++) begin
      if (at == text.len() || text.getc(at) == ",") begin
        part_names.push_back(text.substr(from, at - 1));
        from = at + 1;
      end
    end
  endfunction

  // One part of a run, from the initial reset to its verdict
  task automatic run_part(string name);
    longint budget;

    test_name = name;
    random_ready = test_name == "backpressure";
    random_gaps = test_name == "backpressure";
    plan_edge_cuts();
    state_run = test_name == "reset_fft_states";
    void'($urandom(seed));

    load_vectors(test_name);
    budget = 3 * longint'(input_beats.size()) + (random_ready ? 8 : 2) * longint'(expected_beats.size()) + 20000;
    $display("%s: %0d input beats, %0d expected output beats, clk_core %0.3f ns, clk_fft %0.3f ns, seed %0d",
             test_name, input_beats.size(), expected_beats.size(), period_ns, FFT_PERIOD_NS, seed);

    fork
      run_core_clock();
      run_fft_clock();
      watch_time(budget);
      watch_errors();
    join_none
    initial_reset();
    fork
      drive_demapper();
      watch_progress();
    join_none
    if (test_name == "reset_core") begin
      fork
        reset_stalled_stream();
      join_none
    end
    if (test_name == "backpressure") begin
      fork
        stall_in_padding();
      join_none
    end
    if (state_run) begin
      fork
        reset_pads_twice();
      join_none
    end

    // A watchdog or the error limit can end the part early
    wait ((input_index >= input_beats.size() && received >= expected_beats.size()) || part_over);
    if (part_over) begin
      return;
    end
    $display("%0.3f ns: all input beats sent and all output beats received, draining", $realtime);
    draining = 1'b1;
    repeat (DRAIN_CYCLES) begin
      @(posedge clk_core);
      if (part_over) begin
        return;
      end
    end
    final_checks();
    finish_run();
  endtask

  initial begin
    bit known;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    fft_valid = 1'b0;
    fft_cfg = 1'b0;
    fft_data = '0;
    dm_ready = 1'b1;
    rst_core_n = 1'b1;
    rst_fft_n = 1'b1;
    released_at = -1.0;

    // Read the run's settings
    period_ns = 12.5;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "none";
    end
    split_parts(run_name);
    known = 1'b1;
    foreach (part_names[part]) begin
      if (!(part_names[part] inside {"workload", "single_beat", "backpressure", "blocks", "reset_core", "reset_fft",
                                     "config_inside", "full_scale", "config_pairs", "cell_sequence", "reset_fft_edges",
                                     "reset_fft_states"})) begin
        $display("BENCH FAIL: unknown run +test=%s", part_names[part]);
        known = 1'b0;
      end
    end
    if (!known) begin
      $error("unknown run");
      $finish;
      part_names.delete();
    end
    if (part_names.size() > 1) begin
      $display("%s: %0d parts, each from both resets", run_name, part_names.size());
    end

    // Run the parts one after the other
    for (part_index = 0; part_index < part_names.size(); part_index++) begin
      if (part_index > 0) begin
        restart_bench();
      end
      run_part(part_names[part_index]);
    end
  end

endmodule
