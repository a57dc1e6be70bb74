`timescale 1ns/1ps

module spu_tb;

  // SETTINGS
  localparam real RING_HALF_NS = 2.0;
  localparam int  RING_LATENCY = 1;           // ring cycles from ring_in to ring_out
  localparam real RELEASE_READY_NS = 8.0;     // two ring cycles, half the least time the strides take
  localparam int  HISTORY_DEPTH = 512;
  localparam int  WORKLOAD_TILES = 12;
  localparam int  ALONE_CYCLES = 1000;        // a lone full tile from its first beat to its last map record

  localparam int COORD_DISTINCT = 0;
  localparam int COORD_BOX = 1;
  localparam int COORD_POOL = 2;
  localparam int COORD_SAME = 3;
  localparam int COORD_UNIFORM = 4;

  localparam int FEAT_RANDOM = 0;
  localparam int FEAT_EXTREME = 1;

  localparam int FLIT_EXACT = 0;
  localparam int FLIT_COUNTER_LOW = 1;
  localparam int FLIT_COUNTER_HIGH = 2;

  typedef struct packed {
    logic [31:0]  coord;
    logic [511:0] feat;
    logic         last;
    logic [7:0]   gap;
  } beat_t;

  typedef struct {
    logic [31:0]  coord;
    logic [7:0]   mask;
    logic [511:0] feat;
    logic         last;
    int           tile;
    int           number;
    int           serial;
  } parent_expectation;

  typedef struct {
    logic [31:0] data;
    logic        last;
    int          tile;
  } map_expectation;

  // Loop bounds held in variables keep the compiled bench small, because constant loops are unrolled
  // at every call site.
  int channels = 64;
  int feature_words = 16;

  // RUN ARGUMENTS
  string test_name = "";
  int    seed = 1;
  real   period_ns = 0.889;
  real   clk_high_ns = 0.444;
  real   clk_low_ns = 0.445;

  // Inputs change a quarter period after the edge, so that no flop can take a new value at the edge
  // that should sample the old one.
  real   drive_delay_ns = 0.222;
  real   ring_drive_delay_ns = 1.0;

  // Bounds of the crossings, in ring cycles R and core cycles C
  real   stride_settle_ns = 42.668;     // 8R + 12C from a stride write to the core
  real   ready_bound_ns = 59.557;       // 12R + 13C from a core reset to vox_ready
  int    snapshot_cycles = 65;          // 12R + 11C, the oldest event a counter read may miss

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         vox_valid = 1'b0;
  logic         vox_ready;
  logic [31:0]  vox_coord = '0;
  logic [511:0] vox_feat = '0;
  logic         vox_last = 1'b0;
  logic         par_valid;
  logic         par_ready = 1'b0;
  logic [31:0]  par_coord;
  logic [7:0]   par_mask;
  logic [511:0] par_feat;
  logic         par_last;
  logic         map_valid;
  logic         map_ready = 1'b0;
  logic [31:0]  map_data;
  logic         map_last;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  spu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vox_valid      (vox_valid),
    .vox_ready      (vox_ready),
    .vox_coord      (vox_coord),
    .vox_feat       (vox_feat),
    .vox_last       (vox_last),
    .par_valid      (par_valid),
    .par_ready      (par_ready),
    .par_coord      (par_coord),
    .par_mask       (par_mask),
    .par_feat       (par_feat),
    .par_last       (par_last),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_data       (map_data),
    .map_last       (map_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    drive_delay_ns = clk_high_ns / 2.0;
    stride_settle_ns = 16.0 * RING_HALF_NS + 12.0 * period_ns;
    ready_bound_ns = 24.0 * RING_HALF_NS + 13.0 * period_ns;
    snapshot_cycles = $rtoi($ceil(24.0 * RING_HALF_NS / period_ns)) + 11;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // Ring edges are offset from the core edges because the clocks are unrelated.
  initial begin
    #0.7;
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  // RESULT
  int error_count = 0;
  int first_error_cycle = 0;
  bit run_ended = 1'b0;
  int cycle = 0;
  int watchdog_cycles = 400000;

  task automatic end_run();
    if (!run_ended) begin
      run_ended = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL: %0d errors in test=%s", error_count, test_name);
        $error("spu_tb: test=%s failed", test_name);
      end
      $finish;
    end
  endtask

  task automatic fail(input string message);
    $display("ERROR %0.3f ns cycle %0d test=%s: %s", $realtime, cycle, test_name, message);
    error_count++;
    if (error_count == 1)
      first_error_cycle = cycle;
    if (error_count >= 10)
      end_run();
  endtask

  // STRIDE BOOKKEEPING
  logic [2:0] ring_stride = 3'b111;     // the ring's stride register
  logic [2:0] model_stride = 3'b111;    // strides in force in the core
  real        stride_settle_end = 0.0;  // no first beat may transfer before this time
  bit         stride_write_wanted = 1'b0;
  bit         first_beat_offered = 1'b0;
  bit         core_waiting_strides = 1'b1;  // from a core reset until vox_ready first rises
  real        ready_deadline = 0.0;          // vox_ready must have risen by then, 0 when unbounded

  // COUNTERS SEEN AT THE PORTS
  // Index is the ring address: 1 tiles, 2 children, 3 parents, 4 map records,
  // 5 input stalls, 6 output stalls, 7 errors.
  logic [31:0] count [8];
  logic [31:0] history_low [8][HISTORY_DEPTH];
  logic [31:0] history_high [8][HISTORY_DEPTH];
  logic [31:0] frozen_low [8];
  logic [31:0] frozen_high [8];
  int          input_stall_slack = 0;

  initial begin
    for (int a = 0; a < 8; a++) begin
      count[a] = '0;
      frozen_low[a] = '0;
      frozen_high[a] = '0;
      for (int h = 0; h < HISTORY_DEPTH; h++) begin
        history_low[a][h] = '0;
        history_high[a][h] = '0;
      end
    end
  end

  function automatic string counter_name(input int address);
    case (address)
      1: return "TILES";
      2: return "CHILDREN";
      3: return "PARENTS";
      4: return "MAP_RECORDS";
      5: return "INPUT_STALLS";
      6: return "OUTPUT_STALLS";
      7: return "ERRORS";
      default: return "?";
    endcase
  endfunction

  // VOXEL DRIVER
  beat_t beat_queue [$];
  beat_t driver_beat = '0;
  bit    driver_busy = 1'b0;
  bit    driver_pause = 1'b0;
  bit    driver_flush_request = 1'b0;
  bit    driver_gap_loaded = 1'b0;
  int    driver_gap_left = 0;
  int    driver_position = 0;

  always @(posedge clk) begin
    if (vox_valid === 1'b1 && vox_ready === 1'b1) begin
      driver_busy = 1'b0;
      first_beat_offered = 1'b0;
      if (driver_beat.last || driver_position == 255)
        driver_position = 0;
      else
        driver_position++;
    end

    if (driver_flush_request) begin
      driver_flush_request = 1'b0;
      beat_queue.delete();
      driver_busy = 1'b0;
      first_beat_offered = 1'b0;
      driver_position = 0;
      driver_gap_loaded = 1'b0;
      vox_valid <= #(drive_delay_ns) 1'b0;
    end
    else if (!driver_busy) begin
      vox_valid <= #(drive_delay_ns) 1'b0;
      if (!driver_pause && beat_queue.size() != 0) begin
        if (!driver_gap_loaded) begin
          driver_gap_left = beat_queue[0].gap;
          driver_gap_loaded = 1'b1;
        end
        if (driver_gap_left != 0) begin
          driver_gap_left--;
        end
        else if (driver_position != 0 || (!stride_write_wanted && $realtime >= stride_settle_end)) begin
          driver_beat = beat_queue.pop_front();
          driver_gap_loaded = 1'b0;
          driver_busy = 1'b1;
          if (driver_position == 0)
            first_beat_offered = 1'b1;
          vox_valid <= #(drive_delay_ns) 1'b1;
          vox_coord <= #(drive_delay_ns) driver_beat.coord;
          vox_feat <= #(drive_delay_ns) driver_beat.feat;
          vox_last <= #(drive_delay_ns) driver_beat.last;
        end
      end
    end
  end

  // OUTPUT READY DRIVERS
  int par_ready_percent = 100;
  int par_ready_run = 1;
  int par_ready_left = 0;
  int map_ready_percent = 100;
  int map_ready_run = 1;
  int map_ready_left = 0;

  always @(posedge clk) begin
    if (par_ready_left != 0) begin
      par_ready_left--;
    end
    else begin
      par_ready <= #(drive_delay_ns) ($urandom_range(99, 0) < par_ready_percent);
      par_ready_left = (par_ready_run > 1) ? $urandom_range(par_ready_run - 1, 0) : 0;
    end
    if (map_ready_left != 0) begin
      map_ready_left--;
    end
    else begin
      map_ready <= #(drive_delay_ns) ($urandom_range(99, 0) < map_ready_percent);
      map_ready_left = (map_ready_run > 1) ? $urandom_range(map_ready_run - 1, 0) : 0;
    end
  end

  // REFERENCE MODEL
  logic [31:0]  tile_coord [256];
  logic [511:0] tile_feat [256];
  int           tile_beats = 0;
  logic [2:0]   tile_stride = 3'b111;
  logic [12:0]  tile_sequence = '0;
  int           tile_ordinal = 0;

  parent_expectation par_expected [$];
  map_expectation    map_expected [$];

  // per tile of the run, in order of first beats
  int         tile_first_cycle [$];
  real        tile_first_time [$];
  int         tile_last_cycle [$];
  real        tile_last_time [$];
  logic [2:0] tile_stride_used [$];
  int         first_parent_cycle [$];
  int         last_parent_cycle [$];
  int         first_map_cycle [$];

  function automatic logic [31:0] parent_key(input logic [31:0] coord, input logic [2:0] stride);
    logic [10:0] x;
    logic [10:0] y;
    logic [9:0]  z;
    x = coord[10:0] >> stride[0];
    y = coord[21:11] >> stride[1];
    z = coord[31:22] >> stride[2];
    return {z, y, x};
  endfunction

  function automatic logic [2:0] child_offset(input logic [31:0] coord, input logic [2:0] stride);
    return {coord[22] & stride[2], coord[11] & stride[1], coord[0] & stride[0]};
  endfunction

  function automatic logic [511:0] channel_max(input logic [511:0] a, input logic [511:0] b);
    logic [511:0] result;
    for (int c = 0; c < channels; c++) begin
      if ($signed(b[8*c +: 8]) > $signed(a[8*c +: 8]))
        result[8*c +: 8] = b[8*c +: 8];
      else
        result[8*c +: 8] = a[8*c +: 8];
    end
    return result;
  endfunction

  // Parents leave in ascending key order with siblings in child order, map records in child order.
  task automatic close_tile();
    logic [31:0] key [256];
    logic [2:0]  offset [256];
    int          order [256];
    int          parent_of [256];
    int          parents;
    int          j;
    parent_expectation parent;
    map_expectation    record;

    for (int i = 0; i < tile_beats; i++) begin
      key[i] = parent_key(tile_coord[i], tile_stride);
      offset[i] = child_offset(tile_coord[i], tile_stride);
      j = i;
      while (j > 0 && key[order[j - 1]] > key[i]) begin
        order[j] = order[j - 1];
        j--;
      end
      order[j] = i;
    end

    parents = 0;
    for (int n = 0; n < tile_beats; n++) begin
      int c;
      c = order[n];
      if (n == 0 || key[c] != key[order[n - 1]]) begin
        if (n != 0)
          par_expected.push_back(parent);
        parent.coord = key[c];
        parent.mask = '0;
        parent.feat = tile_feat[c];
        parent.last = 1'b0;
        parent.tile = tile_ordinal;
        parent.number = parents;
        parent.serial = int'(tile_sequence);
        parents++;
      end
      else begin
        parent.feat = channel_max(parent.feat, tile_feat[c]);
      end
      parent.mask[offset[c]] = 1'b1;
      parent_of[c] = parents - 1;
    end
    parent.last = 1'b1;
    par_expected.push_back(parent);

    for (int i = 0; i < tile_beats; i++) begin
      logic [7:0] index;
      logic [7:0] number;
      index = i[7:0];
      number = parent_of[i][7:0];
      record.data = {tile_sequence, offset[i], index, number};
      record.last = (i == tile_beats - 1);
      record.tile = tile_ordinal;
      map_expected.push_back(record);
    end

    tile_last_cycle[tile_ordinal] = cycle;
    tile_last_time[tile_ordinal] = $realtime;
    count[1]++;
    tile_sequence++;
    tile_beats = 0;
  endtask

  task automatic monitor_beat();
    if (tile_beats == 0) begin
      if ($realtime < stride_settle_end)
        fail("bench: a first beat transferred while a stride change was still crossing");
      tile_stride = model_stride;
      tile_ordinal = tile_first_cycle.size();
      tile_first_cycle.push_back(cycle);
      tile_first_time.push_back($realtime);
      tile_last_cycle.push_back(-1);
      tile_last_time.push_back(0.0);
      tile_stride_used.push_back(tile_stride);
      first_parent_cycle.push_back(-1);
      last_parent_cycle.push_back(-1);
      first_map_cycle.push_back(-1);
    end
    tile_coord[tile_beats] = vox_coord;
    tile_feat[tile_beats] = vox_feat;
    tile_beats++;
    count[2]++;
    if (vox_last || tile_beats == 256) begin
      if (!vox_last)
        count[7]++;
      close_tile();
    end
  endtask

  function automatic string feature_difference(input logic [511:0] expected, input logic [511:0] seen);
    for (int c = 0; c < channels; c++) begin
      if (seen[8*c +: 8] !== expected[8*c +: 8])
        return $sformatf("channel %0d expected %0d seen %0d", c, $signed(expected[8*c +: 8]), $signed(seen[8*c +: 8]));
    end
    return "features equal";
  endfunction

  task automatic check_parent();
    parent_expectation e;
    count[3]++;
    if (par_expected.size() == 0) begin
      fail($sformatf("parent with none expected: coord %08h mask %08b last %b", par_coord, par_mask, par_last));
      return;
    end
    e = par_expected.pop_front();
    if (par_coord !== e.coord || par_mask !== e.mask || par_last !== e.last || par_feat !== e.feat)
      fail($sformatf("parent %0d of tile %0d (sequence %0d): expected coord %08h mask %08b last %b, seen coord %08h mask %08b last %b, %s",
                     e.number, e.tile, e.serial, e.coord, e.mask, e.last, par_coord, par_mask, par_last,
                     feature_difference(e.feat, par_feat)));
    if (e.number == 0)
      first_parent_cycle[e.tile] = cycle;
    if (e.last)
      last_parent_cycle[e.tile] = cycle;
  endtask

  task automatic check_map();
    map_expectation e;
    count[4]++;
    if (map_expected.size() == 0) begin
      fail($sformatf("map record with none expected: data %08h last %b", map_data, map_last));
      return;
    end
    e = map_expected.pop_front();
    if (map_data !== e.data || map_last !== e.last)
      fail($sformatf("map record of tile %0d child %0d: expected %08h (sequence %0d offset %0d child %0d parent %0d) last %b, seen %08h (sequence %0d offset %0d child %0d parent %0d) last %b",
                     e.tile, e.data[15:8], e.data, e.data[31:19], e.data[18:16], e.data[15:8], e.data[7:0], e.last,
                     map_data, map_data[31:19], map_data[18:16], map_data[15:8], map_data[7:0], map_last));
    if (first_map_cycle[e.tile] < 0)
      first_map_cycle[e.tile] = cycle;
  endtask

  // A core reset drops every tile in flight and clears the counters and the sequence.
  task automatic flush_model();
    int oldest;
    par_expected.delete();
    map_expected.delete();
    tile_beats = 0;
    tile_sequence = '0;
    oldest = (cycle > snapshot_cycles) ? (cycle - snapshot_cycles) % HISTORY_DEPTH : 0;
    for (int a = 1; a < 8; a++) begin
      frozen_low[a] = (cycle > snapshot_cycles) ? history_low[a][oldest] : '0;
      frozen_high[a] = count[a];
      count[a] = '0;
    end
  endtask

  // Stop soon after the first error, so that the log shows a few related ones.
  always @(posedge clk) begin
    if (error_count != 0 && cycle > first_error_cycle + 1000)
      end_run();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles (%0d parents, %0d map records outstanding, %0d beats queued)",
                     watchdog_cycles, par_expected.size(), map_expected.size(), beat_queue.size()));
      end_run();
    end
  end

  // CORE-SIDE MONITOR
  int     core_reset_edges = 0;
  bit     core_armed = 1'b0;
  real    core_release_time = 0.0;
  bit     par_waiting = 1'b0;
  bit     map_waiting = 1'b0;
  logic [552:0] par_held = '0;
  logic [32:0]  map_held = '0;
  int     vox_ready_low_run = 0;
  int     vox_ready_low_longest = 0;
  bit     par_data_zero = 1'b0;
  bit     map_data_zero = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (core_reset_edges == 4)
      core_armed = 1'b1;

    if (core_armed) begin
      if ($isunknown({vox_ready, par_valid, map_valid}))
        fail($sformatf("unknown control output: vox_ready %b par_valid %b map_valid %b", vox_ready, par_valid, map_valid));

      // Port registers clear on the synchronised reset, so the third edge of a reset may still transfer.
      if (core_reset_edges >= 4 && (vox_ready !== 1'b0 || par_valid !== 1'b0 || map_valid !== 1'b0))
        fail($sformatf("port open during core reset: vox_ready %b par_valid %b map_valid %b", vox_ready, par_valid, map_valid));
      if (rst_n && $realtime - core_release_time < RELEASE_READY_NS && vox_ready !== 1'b0)
        fail($sformatf("vox_ready high %0.3f ns after the core reset ended, before the strides could arrive",
                       $realtime - core_release_time));
      if (rst_n && core_waiting_strides && ready_deadline != 0.0 && $realtime > ready_deadline) begin
        fail($sformatf("vox_ready still low %0.3f ns after rst_n rose, beyond the 12R + 13C bound",
                       $realtime - core_release_time));
        ready_deadline = 0.0;
      end

      // Data outputs read 0 from the reset's action until the first record. The output register may
      // still load a parent, with valid already low, at the edge that clears the valid, so a reset
      // that meets an armed check disarms it until the reset acts.
      if (core_reset_edges == 1) begin
        par_data_zero = 1'b0;
        map_data_zero = 1'b0;
      end
      if (core_reset_edges == 5) begin
        par_data_zero = 1'b1;
        map_data_zero = 1'b1;
      end
      if (par_valid === 1'b1)
        par_data_zero = 1'b0;
      if (map_valid === 1'b1)
        map_data_zero = 1'b0;
      if (par_data_zero && {par_coord, par_mask, par_feat, par_last} !== '0)
        fail($sformatf("par_ data not 0 after a core reset: coord %08h mask %08b last %b", par_coord, par_mask, par_last));
      if (map_data_zero && {map_data, map_last} !== '0)
        fail($sformatf("map_ data not 0 after a core reset: %08h last %b", map_data, map_last));

      if (vox_valid === 1'b1 && vox_ready === 1'b1)
        monitor_beat();
      if (par_valid === 1'b1 && par_ready === 1'b1)
        check_parent();
      if (map_valid === 1'b1 && map_ready === 1'b1)
        check_map();

      // outputs hold until taken
      if (rst_n && par_waiting) begin
        if (par_valid !== 1'b1)
          fail("par_valid withdrawn before the parent was taken");
        else if ({par_coord, par_mask, par_feat, par_last} !== par_held)
          fail("parent record changed while waiting for par_ready");
      end
      if (rst_n && map_waiting) begin
        if (map_valid !== 1'b1)
          fail("map_valid withdrawn before the record was taken");
        else if ({map_data, map_last} !== map_held)
          fail("map record changed while waiting for map_ready");
      end
      par_waiting = rst_n && par_valid === 1'b1 && par_ready !== 1'b1;
      map_waiting = rst_n && map_valid === 1'b1 && map_ready !== 1'b1;
      par_held = {par_coord, par_mask, par_feat, par_last};
      map_held = {map_data, map_last};

      if (rst_n && vox_valid === 1'b1 && vox_ready !== 1'b1)
        count[5]++;
      if ((par_valid === 1'b1 && par_ready !== 1'b1) || (map_valid === 1'b1 && map_ready !== 1'b1))
        count[6]++;

      if (rst_n && vox_valid === 1'b1 && vox_ready !== 1'b1) begin
        vox_ready_low_run++;
        if (vox_ready_low_run > vox_ready_low_longest)
          vox_ready_low_longest = vox_ready_low_run;
      end
      else begin
        vox_ready_low_run = 0;
      end
    end

    if (core_reset_edges == 3)
      flush_model();

    // After a core reset the core takes a fresh transfer of the ring's strides before vox_ready rises.
    if (!rst_n)
      core_waiting_strides = 1'b1;
    else if (vox_ready === 1'b1)
      core_waiting_strides = 1'b0;
    if (!rst_n || core_waiting_strides) begin
      model_stride = ring_stride;
      stride_settle_end = 0.0;
    end
    else if ($realtime >= stride_settle_end) begin
      model_stride = ring_stride;
    end

    // Snapshot history. During a core reset the ring still holds a snapshot from before it.
    for (int a = 1; a < 8; a++) begin
      if (core_reset_edges >= 3) begin
        history_low[a][cycle % HISTORY_DEPTH] = frozen_low[a];
        history_high[a][cycle % HISTORY_DEPTH] = frozen_high[a];
      end
      else begin
        history_low[a][cycle % HISTORY_DEPTH] = count[a];
        history_high[a][cycle % HISTORY_DEPTH] = count[a];
      end
    end
  end

  // OUTPUT TIMING
  // Valid and ready outputs of every cycle from a tile's first transfer, for runs that compare the
  // same traffic under two conditions.
  int         timing_length = 0;
  logic [2:0] timing_seen [$];

  always @(posedge clk) begin
    if (timing_length != 0 && timing_seen.size() < timing_length) begin
      if (timing_seen.size() != 0 || (vox_valid === 1'b1 && vox_ready === 1'b1))
        timing_seen.push_back({vox_ready, par_valid, map_valid});
    end
  end

  // PARENT TRANSFERS
  // Cycle of every parent transfer since the log was last cleared, for the drain-rate runs
  int parent_transfer_cycles [$];

  always @(posedge clk) begin
    if (core_armed && rst_n && par_valid === 1'b1 && par_ready === 1'b1)
      parent_transfer_cycles.push_back(cycle);
  end

  // RING CHECKER
  // Each flit sampled on ring_in must leave on ring_out exactly RING_LATENCY ring cycles later,
  // changed only as the hop-count rules say.
  typedef struct {
    bit          valid;
    int          kind;
    int          position;
    logic [15:0] data;
    int          address;
    int          low_cycle;   // core cycle count at the edge that took the data-low flit
  } flit_expectation;

  flit_expectation ring_pending [$];
  int          ring_reset_edges = 0;
  int          ring_release_edges = 0;
  bit          ring_armed = 1'b0;
  int          ring_position = 0;
  bit          packet_mine = 1'b0;
  bit          packet_write = 1'b0;
  int          packet_address = 0;
  logic [15:0] packet_low = '0;
  int          packet_low_cycle = 0;
  logic [15:0] counter_low = '0;
  logic [15:0] reply_flits [3];
  logic [47:0] ring_replies [$];
  real         ring_release_time = 0.0;

  // A read holds every event more than 12R + 11C before the edge that took its data-low flit, and
  // none after that edge.
  task automatic check_counter(input int address, input logic [31:0] value, input int low_cycle);
    logic [31:0] low;
    logic [31:0] high;
    bit          zero_allowed;
    int          slack;
    low = 32'hffff_ffff;
    high = '0;
    for (int back = 0; back <= snapshot_cycles && back <= low_cycle; back++) begin
      int slot;
      slot = (low_cycle - back) % HISTORY_DEPTH;
      if (history_low[address][slot] < low)
        low = history_low[address][slot];
      if (history_high[address][slot] > high)
        high = history_high[address][slot];
    end
    slack = (address == 5) ? input_stall_slack : 0;
    low = (low > slack) ? low - slack : 0;
    high = high + slack;

    // Tiles and children are counted as beats leave the skid buffer, up to two beats after the port.
    if (address == 1 || address == 2)
      low = (low > 2) ? low - 2 : 0;
    if (address == 7)
      low = (low > 1) ? low - 1 : 0;

    // After a ring reset the ring's copy reads 0 until the first snapshot, which arrives at once.
    zero_allowed = ($realtime - ring_release_time) < 8.0 * 2.0 * RING_HALF_NS;
    if ($isunknown(value) || ((value < low || value > high) && !(zero_allowed && value == 0)))
      fail($sformatf("ring read of %s returned %0d, expected %0d to %0d from the ports", counter_name(address), value, low, high));
  endtask

  task automatic apply_stride_write(input logic [2:0] value);
    ring_stride = value;
    if (rst_n && !core_waiting_strides)
      stride_settle_end = $realtime + stride_settle_ns;
  endtask

  task automatic check_flit(input flit_expectation e);
    if (ring_out_valid !== e.valid) begin
      if (e.valid)
        fail($sformatf("ring flit %0d lost: expected %04h on ring_out %0d ring cycle after its input, ring_out_valid %b",
                       e.position, e.data, RING_LATENCY, ring_out_valid));
      else
        fail($sformatf("ring_out_valid %b with no flit due (ring_rst_n %b)", ring_out_valid, ring_rst_n));
      return;
    end
    if (!e.valid)
      return;
    case (e.kind)
      FLIT_EXACT: begin
        if (ring_out_data !== e.data)
          fail($sformatf("ring flit %0d: expected %04h, seen %04h", e.position, e.data, ring_out_data));
      end
      FLIT_COUNTER_LOW: begin
        counter_low = ring_out_data;
      end
      FLIT_COUNTER_HIGH: begin
        check_counter(e.address, {ring_out_data, counter_low}, e.low_cycle);
      end
      default: begin
      end
    endcase
    reply_flits[e.position] = ring_out_data;
    if (e.position == 2)
      ring_replies.push_back({reply_flits[0], reply_flits[2], reply_flits[1]});
  endtask

  always @(posedge ring_clk) begin
    bit              ignore;
    flit_expectation e;

    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
    end
    else begin
      ring_reset_edges = 0;
      if (ring_release_edges < 100)
        ring_release_edges++;
    end

    if (ring_pending.size() >= RING_LATENCY) begin
      e = ring_pending.pop_front();
      if (ring_armed)
        check_flit(e);
    end

    // Flits are dropped from the reset's first edge until the third edge after ring_rst_n rises.
    ignore = !ring_rst_n || ring_release_edges <= 3;
    e.valid = 1'b0;
    e.kind = FLIT_EXACT;
    e.position = ring_position;
    e.data = ring_in_data;
    e.address = 0;
    e.low_cycle = packet_low_cycle;
    if (ignore || ring_in_valid !== 1'b1) begin
      ring_position = 0;
    end
    else begin
      e.valid = 1'b1;
      if (ring_position == 0) begin
        logic [3:0] hop;
        hop = ring_in_data[15:12];
        packet_write = ring_in_data[10];
        packet_address = ring_in_data[7:0];
        packet_mine = 1'b0;
        if (!ring_in_data[11] && hop == 0) begin
          packet_mine = 1'b1;
          e.data[11] = 1'b1;
        end
        else if (!ring_in_data[11]) begin
          e.data[15:12] = hop - 1;
        end
      end
      else begin
        if (ring_position == 1) begin
          packet_low = ring_in_data;
          packet_low_cycle = cycle;
          e.low_cycle = cycle;
        end
        if (packet_mine && !packet_write) begin
          e.address = packet_address;
          if (packet_address == 0)
            e.data = (ring_position == 1) ? {13'd0, ring_stride} : 16'd0;
          else if (packet_address <= 7)
            e.kind = (ring_position == 1) ? FLIT_COUNTER_LOW : FLIT_COUNTER_HIGH;
          else
            e.data = 16'd0;
        end
        if (ring_position == 2 && packet_mine && packet_write && packet_address == 0)
          apply_stride_write(packet_low[2:0]);
      end
      ring_position = (ring_position == 2) ? 0 : ring_position + 1;
    end
    ring_pending.push_back(e);

    if (ring_reset_edges == 4)
      ring_armed = 1'b1;
  end

  // RESET AND RING DRIVERS
  // Every input is driven from a module process, because Verilator does not update the design's
  // combinational logic after a value written from a class method. The class asks through these.
  bit          core_reset_wanted = 1'b1;
  bit          ring_reset_wanted = 1'b1;
  logic [16:0] flit_queue [$];            // {valid, flit}, one a ring cycle

  // The core's reset ends three core edges after rst_n rises, the ring's three ring edges after
  // ring_rst_n rises, and vox_ready follows within the bound once both have ended.
  always @(posedge clk) begin
    if (!rst_n && !core_reset_wanted) begin
      real ends;
      core_release_time = $realtime;
      ends = $realtime + 3.0 * period_ns;
      if (ring_release_time + 6.0 * RING_HALF_NS > ends)
        ends = ring_release_time + 6.0 * RING_HALF_NS;
      ready_deadline = (ring_rst_n === 1'b1 && !ring_reset_wanted) ? ends + ready_bound_ns : 0.0;
    end
    rst_n <= #(drive_delay_ns) !core_reset_wanted;
  end

  always @(posedge ring_clk) begin
    logic [16:0] flit;
    if (ring_rst_n && ring_reset_wanted)
      ready_deadline = 0.0;
    if (!ring_rst_n && !ring_reset_wanted) begin
      ring_release_time = $realtime;
      ring_stride = 3'b111;
      if (rst_n && !core_waiting_strides)
        stride_settle_end = $realtime + stride_settle_ns;
      else if (rst_n)
        ready_deadline = $realtime + 6.0 * RING_HALF_NS + ready_bound_ns;
    end
    ring_rst_n <= #(ring_drive_delay_ns) !ring_reset_wanted;

    flit = {1'b0, 16'($urandom())};
    if (flit_queue.size() != 0)
      flit = flit_queue.pop_front();
    ring_in_valid <= #(ring_drive_delay_ns) flit[16];
    ring_in_data <= #(ring_drive_delay_ns) flit[15:0];
  end

  // SEQUENCES
  // The host side and the tests sit in a class, because its methods are compiled once rather than
  // expanded at every call.
  class sequences;

    bit ring_busy = 1'b0;

    function automatic logic [15:0] ring_header(input int hop, input bit served, input bit write, input int address);
      logic [3:0] hop_bits;
      logic [7:0] address_bits;
      hop_bits = hop[3:0];
      address_bits = address[7:0];
      return {hop_bits, served, write, 2'b00, address_bits};
    endfunction

    task automatic ring_acquire();
      while (ring_busy)
        @(posedge ring_clk);
      ring_busy = 1'b1;
    endtask

    // The first flit goes out at the next ring edge, the rest on consecutive edges, then valid falls.
    task automatic ring_drive(input logic [15:0] flits [6], input int length);
      #(0.1);
      for (int i = 0; i < length; i++)
        flit_queue.push_back({1'b1, flits[i]});
      flit_queue.push_back({1'b0, 16'h0000});
      while (flit_queue.size() != 0)
        @(posedge ring_clk);
    endtask

    // One or two packets back to back, with each reply returned as {header, data}
    task automatic ring_access(input int packets, input logic [15:0] header [2], input logic [31:0] data [2],
                               output logic [47:0] reply [2]);
      logic [15:0] flits [6];
      int          waited;
      ring_acquire();
      ring_replies.delete();
      for (int p = 0; p < packets; p++) begin
        flits[3*p] = header[p];
        flits[3*p + 1] = data[p][15:0];
        flits[3*p + 2] = data[p][31:16];
      end
      ring_drive(flits, 3 * packets);
      waited = 0;
      while (ring_replies.size() < packets && waited < 6) begin
        @(posedge ring_clk);
        waited++;
      end
      for (int p = 0; p < 2; p++)
        reply[p] = '0;
      if (ring_replies.size() < packets)
        fail($sformatf("ring packet with header %04h did not come back", header[0]));
      for (int p = 0; p < packets && p < ring_replies.size(); p++)
        reply[p] = ring_replies[p];
      ring_busy = 1'b0;
    endtask

    task automatic ring_packet(input logic [15:0] header, input logic [31:0] data, output logic [47:0] reply);
      logic [15:0] headers [2];
      logic [31:0] words [2];
      logic [47:0] replies [2];
      headers[0] = header;
      headers[1] = '0;
      words[0] = data;
      words[1] = '0;
      ring_access(1, headers, words, replies);
      reply = replies[0];
    endtask

    task automatic read_register(input int address, output logic [31:0] value);
      logic [47:0] reply;
      ring_packet(ring_header(0, 1'b0, 1'b0, address), $urandom(), reply);
      value = reply[31:0];
    endtask

    task automatic write_register(input int address, input logic [31:0] value);
      logic [47:0] reply;
      ring_packet(ring_header(0, 1'b0, 1'b1, address), value, reply);
    endtask

    // Keeps first beats off the port while the new strides cross, so every tile's strides are known.
    task automatic write_stride(input logic [2:0] value);
      logic [31:0] word;
      stride_write_wanted = 1'b1;
      repeat (2)
        @(posedge clk);
      while (first_beat_offered)
        @(posedge clk);
      word = $urandom();
      word[2:0] = value;
      write_register(0, word);
      stride_write_wanted = 1'b0;
    endtask

    // RESETS
    // Each reset request takes effect at the next edge of its clock, where the task returns.
    task automatic assert_core_reset();
      #(0.1);
      core_reset_wanted = 1'b1;
      @(posedge clk);
    endtask

    task automatic release_core_reset();
      #(0.1);
      core_reset_wanted = 1'b0;
      @(posedge clk);
    endtask

    task automatic assert_ring_reset();
      #(0.1);
      ring_reset_wanted = 1'b1;
      @(posedge ring_clk);
    endtask

    task automatic release_ring_reset();
      stride_write_wanted = 1'b1;
      repeat (2)
        @(posedge clk);
      while (first_beat_offered && !core_waiting_strides)
        @(posedge clk);
      #(0.1);
      ring_reset_wanted = 1'b0;
      @(posedge ring_clk);
      stride_write_wanted = 1'b0;
    endtask

    task automatic wait_ready(input int limit);
      int waited;
      waited = 0;
      while (vox_ready !== 1'b1 && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("vox_ready still low %0d cycles after the core reset ended", limit));
    endtask

    // Both resets are low from time zero, and the ring comes out first.
    task automatic boot();
      repeat (8)
        @(posedge ring_clk);
      release_ring_reset();
      repeat (12)
        @(posedge clk);
      release_core_reset();
      wait_ready(2000);
    endtask

    // STIMULUS
    function automatic logic [31:0] pack_coord(input int x, input int y, input int z);
      logic [10:0] xb;
      logic [10:0] yb;
      logic [9:0]  zb;
      xb = x[10:0];
      yb = y[10:0];
      zb = z[9:0];
      return {zb, yb, xb};
    endfunction

    function automatic logic [511:0] random_feature(input int mode);
      logic [511:0] value;
      for (int w = 0; w < feature_words; w++)
        value[32*w +: 32] = $urandom();
      if (mode == FEAT_EXTREME) begin
        for (int c = 0; c < channels; c++) begin
          case ($urandom_range(4, 0))
            0: value[8*c +: 8] = 8'h80;
            1: value[8*c +: 8] = 8'hff;
            2: value[8*c +: 8] = 8'h00;
            3: value[8*c +: 8] = 8'h01;
            default: value[8*c +: 8] = 8'h7f;
          endcase
        end
      end
      return value;
    endfunction

    // Beats with vox_last on the final one only, so sizes above 256 make over-long tiles.
    task automatic queue_tile(input int size, input int coord_mode, input int feat_mode, input logic [2:0] stride,
                              input int gap_percent, input int gap_max);
      bit          used [logic [31:0]];
      logic [31:0] pool [16];
      int          pool_size;
      int          base_x;
      int          base_y;
      int          base_z;
      beat_t       beat;
      base_x = $urandom_range(2047 - 8, 0);
      base_y = $urandom_range(2047 - 8, 0);
      base_z = $urandom_range(1023 - 4, 0);
      pool_size = (size / 16 < 1) ? 1 : ((size / 16 > 16) ? 16 : size / 16);
      for (int p = 0; p < 16; p++)
        pool[p] = pack_coord(base_x + $urandom_range(7, 0), base_y + $urandom_range(7, 0), base_z + $urandom_range(3, 0));
      for (int i = 0; i < size; i++) begin
        case (coord_mode)
          COORD_DISTINCT: begin
            logic [31:0] key;
            int px;
            int py;
            int pz;
            do begin
              px = $urandom_range((2048 >> stride[0]) - 1, 0);
              py = $urandom_range((2048 >> stride[1]) - 1, 0);
              pz = $urandom_range((1024 >> stride[2]) - 1, 0);
              key = pack_coord(px, py, pz);
            end while (used.exists(key));
            used[key] = 1'b1;
            beat.coord = pack_coord((px << stride[0]) | (stride[0] ? $urandom_range(1, 0) : 0),
                                    (py << stride[1]) | (stride[1] ? $urandom_range(1, 0) : 0),
                                    (pz << stride[2]) | (stride[2] ? $urandom_range(1, 0) : 0));
          end
          COORD_BOX: beat.coord = pack_coord(base_x + $urandom_range(7, 0), base_y + $urandom_range(7, 0), base_z + $urandom_range(3, 0));
          COORD_POOL: beat.coord = pool[$urandom_range(pool_size - 1, 0)];
          COORD_SAME: beat.coord = pool[0];
          default: beat.coord = $urandom();
        endcase
        beat.feat = random_feature(feat_mode);
        beat.last = (i == size - 1);
        beat.gap = ($urandom_range(99, 0) < gap_percent) ? 8'($urandom_range(gap_max, 1)) : 8'd0;
        beat_queue.push_back(beat);
      end
    endtask

    // Full tiles whose merge takes one leaf's records in blocks. Children are ranked by merge order,
    // and the ranks are dealt to the runs in blocks of block_length, with the blocks in leaf order
    // (rising or falling) or shuffled. A parent takes siblings consecutive ranks, so its children
    // leave the tree next to each other.
    localparam int BLOCKS_RISING = 0;
    localparam int BLOCKS_FALLING = 1;
    localparam int BLOCKS_SHUFFLED = 2;

    task automatic queue_blocky_tile(input int block_length, input int block_order, input int siblings);
      int    block_leaf [$];
      int    position [16][16];
      int    filled [16];
      int    child_rank [256];
      int    base_x;
      int    base_y;
      int    base_z;
      beat_t beat;

      for (int leaf = 0; leaf < 16; leaf++) begin
        for (int b = 0; b < 16 / block_length; b++)
          block_leaf.push_back((block_order == BLOCKS_FALLING) ? 15 - leaf : leaf);
        filled[leaf] = 0;
      end
      if (block_order == BLOCKS_SHUFFLED)
        block_leaf.shuffle();

      // hash order inside each run
      for (int leaf = 0; leaf < 16; leaf++) begin
        for (int p = 0; p < 16; p++)
          position[leaf][p] = 16 * leaf + p;
        for (int p = 15; p > 0; p--) begin
          int other;
          int held;
          other = $urandom_range(p, 0);
          held = position[leaf][p];
          position[leaf][p] = position[leaf][other];
          position[leaf][other] = held;
        end
      end

      for (int b = 0; b < block_leaf.size(); b++) begin
        for (int k = 0; k < block_length; k++) begin
          int leaf;
          leaf = block_leaf[b];
          child_rank[position[leaf][filled[leaf]]] = b * block_length + k;
          filled[leaf]++;
        end
      end

      // Parent keys rise with the rank in a box of 8 x 8 x 4 parents at stride 2.
      base_x = $urandom_range(1023 - 8, 0);
      base_y = $urandom_range(1023 - 8, 0);
      base_z = $urandom_range(511 - 4, 0);
      for (int i = 0; i < 256; i++) begin
        int parent;
        int offset;
        parent = child_rank[i] / siblings;
        offset = (siblings == 1) ? $urandom_range(7, 0) : child_rank[i] % siblings;
        beat.coord = pack_coord(2 * (base_x + parent % 8) + offset % 2, 2 * (base_y + parent / 8 % 8) + offset / 2 % 2,
                                2 * (base_z + parent / 64) + offset / 4);
        beat.feat = random_feature(FEAT_RANDOM);
        beat.last = (i == 255);
        beat.gap = 8'd0;
        beat_queue.push_back(beat);
      end
    endtask

    task automatic wait_cycles(input int cycles);
      repeat (cycles)
        @(posedge clk);
    endtask

    // Full tiles of distinct parents whose keys rise or fall with the child index, so that the merge
    // takes the runs one after another, first to last or last to first.
    beat_t ordered [2][256];

    function automatic void order_tiles();
      for (int i = 0; i < 256; i++) begin
        for (int k = 0; k < 2; k++) begin
          int rank;
          rank = (k == 0) ? 255 - i : i;
          ordered[k][i].coord = pack_coord(2 * rank, 0, 0);
          ordered[k][i].feat = random_feature(FEAT_RANDOM);
          ordered[k][i].last = (i == 255);
          ordered[k][i].gap = 8'd0;
        end
      end
    endfunction

    // The tile enters an idle unit and is drained before the task returns.
    task automatic run_alone(input int tile, output logic [2:0] timing [$]);
      timing_seen.delete();
      timing_length = ALONE_CYCLES;
      for (int i = 0; i < 256; i++)
        beat_queue.push_back(ordered[tile][i]);
      while (timing_seen.size() < timing_length)
        @(posedge clk);
      timing = timing_seen;
      timing_length = 0;
      wait_drained(2000);
      wait_cycles(20);
    endtask

    function automatic int first_difference(input logic [2:0] expected [$], input logic [2:0] seen [$]);
      if (seen.size() != expected.size())
        return 0;
      for (int i = 0; i < expected.size(); i++)
        if (seen[i] !== expected[i])
          return i;
      return -1;
    endfunction

    // Every beat taken and every expected record delivered.
    task automatic wait_drained(input int limit);
      int waited;
      waited = 0;
      while ((beat_queue.size() != 0 || driver_busy || par_expected.size() != 0 || map_expected.size() != 0 || tile_beats != 0)
             && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("not drained after %0d cycles: %0d beats queued, %0d beats in an open tile, %0d parents and %0d map records outstanding",
                       limit, beat_queue.size() + driver_busy, tile_beats, par_expected.size(), map_expected.size()));
    endtask

    // With the ports quiet for longer than a snapshot's age, every counter read is exact.
    task automatic check_counters();
      logic [31:0] value;
      logic [31:0] seen [8];
      wait_cycles(snapshot_cycles + 40);
      for (int a = 1; a <= 7; a++) begin
        read_register(a, value);
        seen[a] = value;
      end
      read_register(0, value);
      read_register(8, value);
      $display("counters at %0.3f ns: tiles %0d children %0d parents %0d map %0d input stalls %0d output stalls %0d errors %0d",
               $realtime, seen[1], seen[2], seen[3], seen[4], seen[5], seen[6], seen[7]);
    endtask

    task automatic finish_test(input int drain_limit);
      wait_drained(drain_limit);
      par_ready_percent = 100;
      map_ready_percent = 100;
      check_counters();
      end_run();
    endtask

    function automatic real tile_rate(input int first, input int tiles);
      return real'(tile_first_cycle[first + tiles - 1] - tile_first_cycle[first + 1]) / real'(tiles - 2);
    endfunction

    // TESTS
    task automatic test_workload();
      int  base;
      real cycles_per_tile;
      int  lanes;
      watchdog_cycles = 60000;
      boot();
      base = tile_first_cycle.size();
      for (int t = 0; t < WORKLOAD_TILES; t++)
        queue_tile(256, COORD_DISTINCT, FEAT_RANDOM, 3'b111, 0, 0);
      wait_drained(20000);
      cycles_per_tile = tile_rate(base, WORKLOAD_TILES);
      // The lane count comes from the build, never from the period under test, so that a slow build fails.
      lanes = 64;
      void'($value$plusargs("reduce_lanes=%d", lanes));
      $display("FIGURE tile_cycles %0.2f", cycles_per_tile);
      $display("FIGURE reduce_lanes %0d", lanes);
      $display("FIGURE peak_start_ns %0.3f", tile_first_time[base + 1]);
      $display("FIGURE peak_end_ns %0.3f", tile_last_time[base + WORKLOAD_TILES - 2]);
      if (cycles_per_tile * lanes / 64.0 > 272.0)
        fail($sformatf("throughput: %0.2f cycles a full tile at %0d lanes, above 272 at full width", cycles_per_tile, lanes));
      run_blocky(lanes);
      finish_test(5000);
    endtask

    // Tiles arrive in hash order, so the rate must also hold for key orders in which the merge takes
    // one leaf's records in long blocks. Each kind runs back to back, and the slowest gives the figure.
    task automatic run_blocky(input int lanes);
      int    base [$];
      real   cycles_per_tile;
      real   worst;
      int    tiles = 6;
      int    block_length [6] = '{16, 16, 16, 8, 4, 16};
      int    block_order [6] = '{BLOCKS_RISING, BLOCKS_FALLING, BLOCKS_SHUFFLED, BLOCKS_SHUFFLED, BLOCKS_SHUFFLED,
                                 BLOCKS_RISING};
      int    siblings [6] = '{1, 1, 1, 1, 1, 2};
      string order_name [3] = '{"rising", "falling", "shuffled"};
      for (int k = 0; k < 6; k++) begin
        base.push_back(tile_first_cycle.size() + k * tiles);
        for (int t = 0; t < tiles; t++)
          queue_blocky_tile(block_length[k], block_order[k], siblings[k]);
      end
      wait_drained(20000);
      worst = 0.0;
      for (int k = 0; k < 6; k++) begin
        cycles_per_tile = tile_rate(base[k], tiles);
        $display("blocks of %0d, %s leaf order, %0d-child parents: %0.2f cycles a tile",
                 block_length[k], order_name[block_order[k]], siblings[k], cycles_per_tile);
        if (cycles_per_tile > worst)
          worst = cycles_per_tile;
      end
      $display("FIGURE blocky_tile_cycles %0.2f", worst);
      if (worst * lanes / 64.0 > 272.0)
        fail($sformatf("throughput: %0.2f cycles a full tile in blocky key order at %0d lanes, above 272 at full width",
                       worst, lanes));
    endtask

    // LONE BLOCKY TILES
    // The merge of a blocky tile depends on the order in which the leaves' key store reads are
    // served, so its output cycles show the state of both refill arbiters.
    task automatic take_blocky_tile(input int block_length, input int block_order, output beat_t beats [256]);
      queue_blocky_tile(block_length, block_order, 1);
      for (int i = 255; i >= 0; i--)
        beats[i] = beat_queue.pop_back();
    endtask

    task automatic run_beats_alone(input beat_t beats [256], output logic [2:0] timing [$]);
      timing_seen.delete();
      timing_length = ALONE_CYCLES;
      for (int i = 0; i < 256; i++)
        beat_queue.push_back(beats[i]);
      while (timing_seen.size() < timing_length)
        @(posedge clk);
      timing = timing_seen;
      timing_length = 0;
      wait_drained(2000);
      wait_cycles(20);
    endtask

    // Each tile runs as an even and then an odd tile, so both key stores see the same tiles in the
    // same order and must serve them in the same cycles. A reset clears the arbiters, so the same
    // tiles must also take the same cycles after a reset at idle and after one in mid-merge.
    task automatic check_refill_order();
      beat_t      tiles [4][256];
      logic [2:0] reference [8][$];
      logic [2:0] timing [$];
      int         block_length [4] = '{16, 8, 4, 4};
      int         block_order [4] = '{BLOCKS_RISING, BLOCKS_SHUFFLED, BLOCKS_SHUFFLED, BLOCKS_SHUFFLED};
      string      parity [2] = '{"even", "odd"};
      int         difference;
      int         base;
      watchdog_cycles = cycle + 30000;
      par_ready_percent = 100;
      map_ready_percent = 100;
      for (int k = 0; k < 4; k++)
        take_blocky_tile(block_length[k], block_order[k], tiles[k]);

      // both parities after a reset at idle
      assert_core_reset();
      wait_cycles(20);
      release_core_reset();
      for (int r = 0; r < 8; r++)
        run_beats_alone(tiles[r / 2], reference[r]);
      for (int r = 1; r < 8; r += 2) begin
        difference = first_difference(reference[r - 1], reference[r]);
        if (difference >= 0)
          fail($sformatf("lone blocky tile %0d: outputs differ %0d cycles after the first beat between its even and odd run",
                         r / 2, difference));
      end

      // The rising tile drains its runs one after another. A few cycles after its first parent the
      // first run is leaving the tree and the second still has all its key store reads to come.
      base = tile_first_cycle.size();
      for (int i = 0; i < 256; i++)
        beat_queue.push_back(tiles[0][i]);
      while (first_parent_cycle.size() <= base || first_parent_cycle[base] < 0)
        @(posedge clk);
      wait_cycles(4);
      driver_pause = 1'b1;
      assert_core_reset();
      wait_cycles(3);
      driver_flush_request = 1'b1;
      release_core_reset();
      driver_pause = 1'b0;
      for (int r = 0; r < 8; r++) begin
        run_beats_alone(tiles[r / 2], timing);
        difference = first_difference(reference[r], timing);
        if (difference >= 0)
          fail($sformatf("lone %s blocky tile %0d: outputs differ %0d cycles after the first beat between a 4-cycle core reset in mid-merge and a reset at idle",
                         parity[r % 2], r / 2, difference));
      end
    endtask

    task automatic test_strides();
      logic [31:0] value;
      logic [47:0] reply;
      logic [15:0] headers [2];
      logic [31:0] words [2];
      logic [47:0] replies [2];
      logic [15:0] flits [6];
      int          order [$];
      logic [2:0]  old_stride;
      logic [2:0]  new_stride;
      int          skid_tile;
      watchdog_cycles = 40000;
      boot();

      // register map and hop rules on an idle core
      read_register(0, value);
      read_register(8, value);
      read_register(255, value);
      write_register(1, 32'hffff_ffff);
      read_register(1, value);
      write_register(32, 32'h1234_5678);
      read_register(32, value);
      ring_packet(ring_header(3, 1'b0, 1'b0, 2), 32'hdead_beef, reply);
      ring_packet(ring_header(1, 1'b0, 1'b1, 0), 32'h0000_0000, reply);
      ring_packet(ring_header(0, 1'b1, 1'b1, 0), 32'h0000_0002, reply);
      ring_packet(ring_header(5, 1'b1, 1'b0, 3), 32'h5555_aaaa, reply);
      ring_packet(ring_header(15, 1'b0, 1'b1, 0), 32'h0000_0001, reply);
      ring_acquire();
      flits[0] = ring_header(0, 1'b0, 1'b1, 0);
      flits[1] = 16'h0000;
      ring_drive(flits, 2);
      repeat (3)
        @(posedge ring_clk);
      ring_busy = 1'b0;
      read_register(0, value);
      if (value !== 32'h7)
        fail($sformatf("STRIDE reads %08h after writes that no node should serve, expected 00000007", value));
      headers[0] = ring_header(0, 1'b0, 1'b0, 0);
      headers[1] = ring_header(0, 1'b0, 1'b0, 2);
      words[0] = $urandom();
      words[1] = $urandom();
      ring_access(2, headers, words, replies);

      // every stride setting, some written in the middle of a tile
      for (int s = 0; s < 8; s++)
        order.push_back(s);
      order.shuffle();
      for (int s = 0; s < 8; s++) begin
        logic [2:0] stride;
        stride = order[s][2:0];
        write_stride(stride);
        read_register(0, value);
        queue_tile(64, COORD_BOX, FEAT_RANDOM, stride, 0, 0);
        queue_tile($urandom_range(256, 1), COORD_UNIFORM, FEAT_RANDOM, stride, 5, 3);
        queue_tile(48, COORD_DISTINCT, FEAT_RANDOM, stride, 0, 0);
        while (beat_queue.size() > $urandom_range(40, 0))
          @(posedge clk);
      end
      wait_drained(8000);

      // A first beat that waits in the skid buffer keeps the strides of its port transfer.
      old_stride = ring_stride;
      new_stride = ~old_stride;
      par_ready_percent = 0;
      queue_tile(256, COORD_DISTINCT, FEAT_RANDOM, old_stride, 0, 0);
      queue_tile(256, COORD_DISTINCT, FEAT_RANDOM, old_stride, 0, 0);
      skid_tile = tile_first_cycle.size() + 2;
      queue_tile(64, COORD_UNIFORM, FEAT_RANDOM, old_stride, 0, 0);
      while (tile_first_cycle.size() <= skid_tile)
        @(posedge clk);
      wait_cycles(8);
      if (vox_ready !== 1'b0)
        fail("bench: the unit did not stall with par_ready low, so the skid-buffer case was not reached");
      write_stride(new_stride);
      if (tile_beats > 4 || tile_ordinal != skid_tile)
        fail($sformatf("bench: %0d beats of the waiting tile went in before the stride write", tile_beats));
      wait_cycles(300);
      par_ready_percent = 100;
      queue_tile(64, COORD_BOX, FEAT_RANDOM, new_stride, 0, 0);
      wait_drained(8000);
      if (tile_stride_used[skid_tile] !== old_stride || tile_stride_used[skid_tile + 1] !== new_stride)
        fail("bench: strides of the skid-buffer tiles not as planned");
      finish_test(2000);
    endtask

    task automatic test_sizes();
      int sizes [16] = '{1, 15, 16, 17, 255, 256, 300, 257, 1, 1, 1, 2, 512, 256, 16, 1};
      watchdog_cycles = 30000;
      boot();
      for (int t = 0; t < 16; t++)
        queue_tile(sizes[t], (t % 3 == 0) ? COORD_DISTINCT : ((t % 3 == 1) ? COORD_BOX : COORD_UNIFORM), FEAT_RANDOM, 3'b111, 0, 0);
      wait_drained(20000);
      if (count[7] != 3)
        fail($sformatf("bench: %0d over-long tiles seen, 3 planned", count[7]));
      finish_test(2000);
    endtask

    task automatic test_par_backpressure();
      int percent [6] = '{75, 50, 25, 10, 50, 0};
      int run [6] = '{1, 1, 1, 1, 40, 1};
      watchdog_cycles = 60000;
      boot();
      for (int phase = 0; phase < 6; phase++) begin
        par_ready_percent = percent[phase];
        par_ready_run = run[phase];
        map_ready_percent = (phase >= 4) ? 70 : 100;
        if (phase == 3) begin
          queue_tile(64, COORD_DISTINCT, FEAT_RANDOM, 3'b111, 0, 0);
          queue_tile(30, COORD_BOX, FEAT_RANDOM, 3'b111, 0, 0);
          queue_tile(80, COORD_UNIFORM, FEAT_RANDOM, 3'b111, 0, 0);
        end
        else begin
          queue_tile(256, COORD_DISTINCT, FEAT_RANDOM, 3'b111, 0, 0);
          queue_tile(100, COORD_BOX, FEAT_RANDOM, 3'b111, 0, 0);
          queue_tile(256, COORD_UNIFORM, FEAT_RANDOM, 3'b111, 0, 0);
          queue_tile(40, COORD_POOL, FEAT_RANDOM, 3'b111, 0, 0);
        end
        if (phase == 5) begin
          // par_ready low long enough to fill the output buffer and hold the gather
          wait_cycles(1500);
          par_ready_percent = 100;
        end
        wait_drained(20000);
      end
      finish_test(2000);
    endtask

    task automatic test_map_backpressure();
      int accepted;
      watchdog_cycles = 40000;
      boot();

      // map_ready low far beyond the 2P - 526 cycles a tile that the map store allows
      map_ready_percent = 0;
      for (int t = 0; t < 6; t++)
        queue_tile(256, COORD_DISTINCT, FEAT_RANDOM, 3'b111, 0, 0);
      vox_ready_low_longest = 0;
      wait_cycles(3500);
      accepted = count[2];
      if (vox_ready_low_longest < 1000)
        fail($sformatf("input did not stall under map back-pressure: longest vox_ready low run %0d cycles", vox_ready_low_longest));
      $display("map held off 3500 cycles: %0d beats taken, longest input stall %0d cycles", accepted, vox_ready_low_longest);
      map_ready_percent = 100;
      wait_drained(10000);

      // bursts of map back-pressure
      map_ready_percent = 40;
      map_ready_run = 60;
      for (int t = 0; t < 4; t++)
        queue_tile(256, (t % 2 == 0) ? COORD_DISTINCT : COORD_BOX, FEAT_RANDOM, 3'b111, 0, 0);
      wait_drained(15000);

      // both outputs held at once
      map_ready_percent = 70;
      map_ready_run = 30;
      par_ready_percent = 60;
      par_ready_run = 20;
      for (int t = 0; t < 3; t++)
        queue_tile(256, COORD_UNIFORM, FEAT_RANDOM, 3'b111, 0, 0);
      finish_test(15000);
    endtask

    task automatic test_mixed();
      int  base;
      real sum;
      int  sizes [3] = '{1, 20, 64};
      watchdog_cycles = 30000;
      boot();

      // small tiles back to back
      for (int k = 0; k < 3; k++) begin
        base = tile_first_cycle.size();
        for (int t = 0; t < 12; t++)
          queue_tile(sizes[k], (t % 2 == 0) ? COORD_UNIFORM : COORD_BOX, FEAT_RANDOM, 3'b111, 0, 0);
        wait_drained(10000);
        $display("FIGURE children_per_cycle_tile%0d %0.3f", sizes[k], real'(sizes[k]) / tile_rate(base, 12));
      end

      // a 20-child tile after each full one
      base = tile_first_cycle.size();
      for (int t = 0; t < 5; t++) begin
        queue_tile(256, COORD_DISTINCT, FEAT_RANDOM, 3'b111, 0, 0);
        queue_tile(20, COORD_UNIFORM, FEAT_RANDOM, 3'b111, 0, 0);
      end
      queue_tile(256, COORD_DISTINCT, FEAT_RANDOM, 3'b111, 0, 0);
      wait_drained(15000);
      // The full tile after a small one waits for the slot of the full tile before it, so the
      // stall is the time that a full tile and a small one take beyond their 276 beats.
      sum = real'(tile_last_cycle[base + 10] - tile_last_cycle[base + 2]) / 4.0;
      $display("FIGURE stall_cycles_tile20_after_full %0.1f", sum - 276.0);
      $display("FIGURE children_per_cycle_full_and_tile20 %0.3f", 276.0 / sum);

      // sizes at random, with gaps on the input
      for (int t = 0; t < 10; t++)
        queue_tile($urandom_range(256, 1), COORD_UNIFORM, FEAT_RANDOM, 3'b111, 20, 4);
      finish_test(10000);
    endtask

    // Counter reads across a reset, each held by the checker to the snapshot window
    task automatic read_counters_repeatedly(input int reads);
      logic [31:0] value;
      for (int r = 0; r < reads; r++)
        read_register($urandom_range(7, 1), value);
    endtask

    task automatic test_core_reset();
      logic [31:0] value;
      logic [2:0]  reference [4][$];
      logic [2:0]  timing [$];
      int          difference;
      int          base;
      string       keys [2] = '{"falling", "rising"};
      string       parity [2] = '{"even", "odd"};
      watchdog_cycles = 40000;
      boot();
      write_stride(3'b101);
      par_ready_percent = 80;
      map_ready_percent = 80;
      for (int t = 0; t < 4; t++)
        queue_tile((t % 2 == 0) ? 256 : $urandom_range(200, 20), COORD_UNIFORM, FEAT_RANDOM, 3'b101, 5, 2);
      wait_cycles(700);

      // reset in mid-tile, with counter reads running across it
      fork
        read_counters_repeatedly(12);
      join_none
      wait_cycles(10);
      if (tile_beats == 0 || par_expected.size() == 0 || map_expected.size() == 0)
        fail("bench: the first core reset should meet an open tile and records on both outputs");
      assert_core_reset();
      driver_pause = 1'b1;
      wait_cycles(6);
      driver_flush_request = 1'b1;
      wait_cycles(30);
      read_register(0, value);
      if (value !== 32'h5)
        fail($sformatf("STRIDE reads %08h during a core reset, expected 00000005", value));
      wait_cycles(10);
      input_stall_slack = 4;

      // the first beat is offered in the first cycle after the reset ends
      queue_tile(256, COORD_UNIFORM, FEAT_RANDOM, 3'b101, 0, 0);
      @(posedge clk);
      driver_pause <= 1'b0;
      release_core_reset();
      for (int t = 0; t < 3; t++)
        queue_tile($urandom_range(256, 1), COORD_UNIFORM, FEAT_RANDOM, 3'b101, 5, 2);
      wait_cycles(600);

      // Reset while both outputs wait with valid high. The small tile can finish its gather into
      // the output buffer, so its map read-out starts too.
      wait_drained(10000);
      par_ready_percent = 0;
      map_ready_percent = 0;
      queue_tile(40, COORD_UNIFORM, FEAT_RANDOM, 3'b101, 0, 0);
      queue_tile(256, COORD_UNIFORM, FEAT_RANDOM, 3'b101, 0, 0);
      for (int waited = 0; waited < 2000 && (par_valid !== 1'b1 || map_valid !== 1'b1); waited++)
        @(posedge clk);
      wait_cycles(20);
      if (par_valid !== 1'b1 || map_valid !== 1'b1)
        fail("bench: both outputs should be waiting with valid high before the second core reset");
      assert_core_reset();
      driver_pause = 1'b1;
      wait_cycles(6);
      driver_flush_request = 1'b1;
      wait_cycles(20);
      release_core_reset();
      wait_cycles(20);
      driver_pause = 1'b0;
      par_ready_percent = 90;
      map_ready_percent = 90;
      for (int t = 0; t < 3; t++)
        queue_tile($urandom_range(256, 1), COORD_BOX, FEAT_RANDOM, 3'b101, 0, 0);
      wait_drained(10000);

      // Lone tiles after a reset at idle, each run as an even and then an odd tile. Parity only
      // selects the slot, key store and map store, so both runs of a tile take the same cycles.
      par_ready_percent = 100;
      map_ready_percent = 100;
      order_tiles();
      assert_core_reset();
      wait_cycles(20);
      release_core_reset();
      for (int k = 0; k < 4; k++)
        run_alone(k / 2, reference[k]);
      for (int k = 1; k < 4; k += 2) begin
        difference = first_difference(reference[k - 1], reference[k]);
        if (difference >= 0)
          fail($sformatf("lone tile with %s keys: outputs differ %0d cycles after the first beat between its even and odd run",
                         keys[k / 2], difference));
      end

      // The shortest reset in the merge of a full tile leaves nothing behind, so the same lone tiles
      // take the same cycles as after the reset at idle.
      base = tile_first_cycle.size();
      for (int t = 0; t < 2; t++)
        queue_tile(256, COORD_DISTINCT, FEAT_RANDOM, 3'b101, 0, 0);
      while (first_parent_cycle.size() <= base || first_parent_cycle[base] < 0)
        @(posedge clk);
      wait_cycles(40);
      if (tile_beats == 0 || par_expected.size() < 200)
        fail("bench: the short core reset should meet a tile in its merge and the next one in its ingest");
      driver_pause = 1'b1;
      assert_core_reset();
      wait_cycles(3);
      driver_flush_request = 1'b1;
      release_core_reset();
      driver_pause = 1'b0;
      for (int k = 0; k < 4; k++) begin
        run_alone(k / 2, timing);
        difference = first_difference(reference[k], timing);
        if (difference >= 0)
          fail($sformatf("lone %s tile with %s keys: outputs differ %0d cycles after the first beat between a 4-cycle core reset in mid-merge and a reset at idle",
                         parity[k % 2], keys[k / 2], difference));
      end
      check_refill_order();
      finish_test(10000);
    endtask

    task automatic test_ring_reset();
      logic [31:0] value;
      logic [15:0] flits [6];
      int          during;
      watchdog_cycles = 40000;
      boot();
      write_stride(3'b000);
      par_ready_percent = 85;
      map_ready_percent = 85;
      for (int t = 0; t < 30; t++)
        queue_tile($urandom_range(40, 1), (t % 2 == 0) ? COORD_BOX : COORD_UNIFORM, FEAT_RANDOM, 3'b000, 0, 0);
      wait_cycles(400);

      // ring reset alone, with the datapath running on its strides
      during = tile_first_cycle.size();
      ring_acquire();
      assert_ring_reset();
      repeat (4)
        @(posedge ring_clk);
      flits[0] = ring_header(0, 1'b0, 1'b1, 0);
      flits[1] = 16'h0002;
      flits[2] = 16'h0000;
      ring_drive(flits, 3);
      repeat (30)
        @(posedge ring_clk);
      if (tile_first_cycle.size() == during)
        fail("bench: no tile started during the ring reset");
      during = tile_first_cycle.size();
      release_ring_reset();

      // a packet in the first ring cycle after the reset ends
      @(posedge ring_clk);
      @(posedge ring_clk);
      ring_busy = 1'b0;
      read_register(0, value);
      if (value !== 32'h7)
        fail($sformatf("STRIDE reads %08h right after a ring reset, expected 00000007", value));
      read_counters_repeatedly(4);
      for (int t = 0; t < 6; t++)
        queue_tile($urandom_range(120, 1), COORD_BOX, FEAT_RANDOM, 3'b111, 0, 0);
      wait_drained(15000);
      if (tile_stride_used[during - 1] !== 3'b000 || tile_stride_used[tile_first_cycle.size() - 1] !== 3'b111)
        fail("bench: tiles around the ring reset did not use the planned strides");
      finish_test(5000);
    endtask

    task automatic test_boot_order();
      logic [31:0] value;
      watchdog_cycles = 30000;

      // ring out of reset first, stride 1 written while the core is still in reset
      repeat (8)
        @(posedge ring_clk);
      release_ring_reset();
      repeat (10)
        @(posedge ring_clk);
      write_register(0, 32'h0);
      read_register(0, value);
      queue_tile(200, COORD_BOX, FEAT_RANDOM, 3'b000, 0, 0);
      queue_tile(256, COORD_UNIFORM, FEAT_RANDOM, 3'b000, 0, 0);
      repeat (10)
        @(posedge ring_clk);
      input_stall_slack = 4;
      wait_cycles(20);
      if (vox_valid !== 1'b1)
        fail("bench: vox_valid not offered during the core reset");
      release_core_reset();
      wait_drained(10000);
      if (tile_stride_used[0] !== 3'b000)
        fail("bench: first tile not planned with stride 1");

      // core out of reset first, no strides until the ring reset ends
      ring_acquire();
      assert_ring_reset();
      assert_core_reset();
      wait_cycles(20);
      release_core_reset();
      queue_tile(100, COORD_BOX, FEAT_RANDOM, 3'b111, 0, 0);
      wait_cycles(200);
      if (count[2] != 0)
        fail("vox_ready rose while the ring was still in reset, before any strides could be sent");
      input_stall_slack = 8;
      ring_busy = 1'b0;
      release_ring_reset();
      queue_tile(256, COORD_UNIFORM, FEAT_RANDOM, 3'b111, 5, 3);
      finish_test(10000);
    endtask

    task automatic test_duplicates();
      watchdog_cycles = 40000;
      boot();
      par_ready_percent = 90;
      queue_tile(256, COORD_SAME, FEAT_RANDOM, 3'b111, 0, 0);
      queue_tile(2, COORD_SAME, FEAT_EXTREME, 3'b111, 0, 0);
      queue_tile(256, COORD_POOL, FEAT_EXTREME, 3'b111, 0, 0);
      queue_tile(64, COORD_POOL, FEAT_RANDOM, 3'b111, 0, 0);
      queue_tile(40, COORD_BOX, FEAT_EXTREME, 3'b111, 0, 0);
      wait_drained(10000);
      write_stride(3'b000);
      queue_tile(256, COORD_POOL, FEAT_RANDOM, 3'b000, 0, 0);
      queue_tile(17, COORD_SAME, FEAT_EXTREME, 3'b000, 0, 0);
      queue_tile(128, COORD_BOX, FEAT_EXTREME, 3'b000, 0, 0);
      wait_drained(10000);
      write_stride(3'b011);
      queue_tile(256, COORD_BOX, FEAT_RANDOM, 3'b011, 0, 0);
      queue_tile(33, COORD_POOL, FEAT_EXTREME, 3'b011, 0, 0);
      finish_test(10000);
    endtask

    // Parent latency runs from the edge at which the slot macro takes the last child's read address
    // to the edge at which the parent transfers. The read is inside the unit, so the ports bound it
    // from both sides. A tile's map is read out only after its gather has issued its last read, and
    // the map record then passes the map store's registered read and the map output register, so it
    // transfers no earlier than three edges after that read. For a one-child tile the single read R
    // therefore satisfies R <= M - 3, where M is the edge at which its map record transfers, and the
    // parent transferring at edge P has a latency of at least P - M + 3 (parent_latency_floor_cycles,
    // which must not exceed six). From above it is at most P - B, where B is the edge at which the
    // tile's only beat transfers (beat_to_parent_cycles), which also holds the ingest, the sort and
    // the merge.
    task automatic test_latency();
      int worst;
      int floor_worst;
      int tile;
      int base;
      watchdog_cycles = 20000;
      boot();
      worst = 0;
      floor_worst = -100;
      for (int t = 0; t < 4; t++) begin
        tile = tile_first_cycle.size();
        queue_tile(1, COORD_UNIFORM, FEAT_RANDOM, 3'b111, 0, 0);
        wait_drained(2000);
        wait_cycles(300);
        if (last_parent_cycle[tile] - tile_first_cycle[tile] > worst)
          worst = last_parent_cycle[tile] - tile_first_cycle[tile];
        if (last_parent_cycle[tile] - first_map_cycle[tile] + 3 > floor_worst)
          floor_worst = last_parent_cycle[tile] - first_map_cycle[tile] + 3;
      end
      $display("FIGURE beat_to_parent_cycles %0d", worst);
      $display("FIGURE parent_latency_floor_cycles %0d", floor_worst);
      if (floor_worst > 6)
        fail($sformatf("parent latency: the ports show at least %0d cycles from the last child's feature read to the parent's transfer, above 6", floor_worst));

      // last beat of a full tile of distinct parents to its last parent
      base = tile_first_cycle.size();
      queue_tile(256, COORD_DISTINCT, FEAT_RANDOM, 3'b111, 0, 0);
      wait_drained(3000);
      $display("FIGURE tile_drain_cycles %0d", last_parent_cycle[base] - tile_last_cycle[base]);
      finish_test(2000);
    endtask

    // DRAIN RATE
    // A full tile of 256 / children parents, each with that many distinct child offsets, in random
    // order. One child a parent is the peak workload.
    task automatic queue_pooled_tile(input int children);
      bit          used [logic [31:0]];
      logic [31:0] coords [$];
      int          offsets [8];
      beat_t       beat;
      for (int p = 0; p < 256 / children; p++) begin
        logic [31:0] key;
        int px;
        int py;
        int pz;
        do begin
          px = $urandom_range(1023, 0);
          py = $urandom_range(1023, 0);
          pz = $urandom_range(511, 0);
          key = pack_coord(px, py, pz);
        end while (used.exists(key));
        used[key] = 1'b1;
        foreach (offsets[k])
          offsets[k] = k;
        offsets.shuffle();
        for (int c = 0; c < children; c++)
          coords.push_back(pack_coord(2 * px + offsets[c] % 2, 2 * py + (offsets[c] / 2) % 2, 2 * pz + offsets[c] / 4));
      end
      coords.shuffle();
      for (int i = 0; i < 256; i++) begin
        beat.coord = coords[i];
        beat.feat = random_feature(FEAT_RANDOM);
        beat.last = (i == 255);
        beat.gap = 8'd0;
        beat_queue.push_back(beat);
      end
    endtask

    // Parents a cycle from the first parent of the second tile to the first parent of the last,
    // with par_ready high in each cycle with the given chance and map_ready always high.
    task automatic measure_drain(input int duty, input int children, input int tiles);
      int  base;
      int  parents;
      int  first;
      int  last;
      real rate;
      par_ready_percent = duty;
      par_ready_run = 1;
      map_ready_percent = 100;
      parent_transfer_cycles.delete();
      base = tile_first_cycle.size();
      parents = 256 / children;
      for (int t = 0; t < tiles; t++)
        queue_pooled_tile(children);
      wait_drained(tiles * 1200);
      first = parents;
      last = parents * (tiles - 1);
      if (parent_transfer_cycles.size() != parents * tiles) begin
        fail($sformatf("bench: %0d parents seen in the drain run, %0d planned", parent_transfer_cycles.size(), parents * tiles));
        return;
      end
      rate = real'(last - first) / real'(parent_transfer_cycles[last] - parent_transfer_cycles[first]);
      $display("FIGURE drain_parents_per_cycle_duty%0d_children%0d %0.3f", duty, children, rate);
      $display("FIGURE drain_tile_cycles_duty%0d_children%0d %0.1f", duty, children, tile_rate(base, tiles));
      if (rate > real'(duty) / 100.0 + 0.02)
        fail($sformatf("drain: %0.3f parents a cycle at %0d%% par_ready, more than the port can take", rate, duty));
      par_ready_percent = 100;
    endtask

    task automatic test_drain();
      int duty = 90;
      int children = 1;
      watchdog_cycles = 60000;
      void'($value$plusargs("duty=%d", duty));
      void'($value$plusargs("children=%d", children));
      if (duty < 1 || duty > 100 || !(children inside {1, 2, 4, 8})) begin
        fail($sformatf("bench: drain run needs +duty from 1 to 100 and +children of 1, 2, 4 or 8, not %0d and %0d", duty, children));
        end_run();
      end
      boot();
      measure_drain(duty, children, (children == 1) ? 6 : 12);
      finish_test(5000);
    endtask

    bit noise_running = 1'b0;

    // Ring traffic that changes no register: reads, writes to read-only and unused addresses, and
    // packets addressed to later nodes or already served.
    task automatic ring_noise();
      logic [31:0] value;
      logic [47:0] reply;
      logic [15:0] headers [2];
      logic [31:0] words [2];
      logic [47:0] replies [2];
      while (noise_running) begin
        repeat ($urandom_range(30, 0))
          @(posedge ring_clk);
        case ($urandom_range(6, 0))
          0: read_register($urandom_range(7, 1), value);
          1: read_register(0, value);
          2: read_register($urandom_range(255, 8), value);
          3: ring_packet(ring_header($urandom_range(15, 1), 1'b0, 1'($urandom_range(1, 0)), $urandom_range(8, 0)), $urandom(), reply);
          4: ring_packet(ring_header($urandom_range(15, 0), 1'b1, 1'($urandom_range(1, 0)), $urandom_range(8, 0)), $urandom(), reply);
          5: write_register($urandom_range(255, 1), $urandom());
          default: begin
            headers[0] = ring_header(0, 1'b0, 1'b0, $urandom_range(7, 1));
            headers[1] = ring_header($urandom_range(3, 0), 1'b0, 1'b0, $urandom_range(8, 0));
            words[0] = $urandom();
            words[1] = $urandom();
            ring_access(2, headers, words, replies);
          end
        endcase
      end
    endtask

    task automatic test_random();
      logic [2:0] stride;
      int         size;
      int         mode;
      watchdog_cycles = 120000;
      boot();
      noise_running = 1'b1;
      fork
        ring_noise();
      join_none
      stride = 3'b111;
      for (int t = 0; t < 60; t++) begin
        if (t % 6 == 0) begin
          par_ready_percent = $urandom_range(100, 30);
          par_ready_run = $urandom_range(30, 1);
          map_ready_percent = $urandom_range(100, 40);
          map_ready_run = $urandom_range(30, 1);
        end
        if ($urandom_range(7, 0) == 0) begin
          while (beat_queue.size() > $urandom_range(300, 0))
            @(posedge clk);
          stride = 3'($urandom());
          write_stride(stride);
        end
        case ($urandom_range(9, 0))
          0, 1, 2: size = 256;
          3: size = $urandom_range(400, 257);
          4: size = $urandom_range(4, 1);
          5, 6: size = $urandom_range(64, 5);
          default: size = $urandom_range(255, 65);
        endcase
        mode = $urandom_range(4, 0);
        queue_tile(size, mode, $urandom_range(1, 0), stride, $urandom_range(20, 0), $urandom_range(6, 1));
        while (beat_queue.size() > 600)
          @(posedge clk);
      end
      wait_drained(40000);
      noise_running = 1'b0;
      wait_cycles(200);
      finish_test(2000);
    endtask

  endclass

  // MAIN
  sequences host;

  initial begin
    host = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("spu_tb: test=%s seed=%0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": host.test_workload();
      "strides": host.test_strides();
      "sizes": host.test_sizes();
      "par_backpressure": host.test_par_backpressure();
      "map_backpressure": host.test_map_backpressure();
      "mixed": host.test_mixed();
      "core_reset": host.test_core_reset();
      "ring_reset": host.test_ring_reset();
      "drain": host.test_drain();
      "boot_order": host.test_boot_order();
      "duplicates": host.test_duplicates();
      "latency": host.test_latency();
      "random": host.test_random();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        end_run();
      end
    endcase
  end

endmodule
