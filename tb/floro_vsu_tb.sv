`timescale 1ns/1ps

module floro_vsu_tb;

  localparam int OUT_CREDITS = 20;
  localparam int LATENCY_BOUND = 18;
  localparam real RESET_MIN_NS = 40.0;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam logic [31:0] ID_VALUE = 32'h5653_0001;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam int STATUS_ERROR = 0;
  localparam int STATUS_QUERY = 1;
  localparam int STATUS_CONFIGURED = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int DEST_VOXEL = 0;
  localparam int DEST_OFFSET = 1;
  localparam int DEST_WEIGHT = 2;
  localparam int DEST_NONE = 3;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         query_valid = 1'b0;
  logic         query_ready;
  logic [63:0]  query_data = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [127:0] result_data;
  logic [1:0]   result_lane_valid;
  logic         axis_tvalid = 1'b0;
  logic         axis_tready;
  logic         axis_tlast = 1'b0;
  logic [1:0]   axis_tdest = '0;
  logic         axis_tuser = 1'b0;
  logic [127:0] axis_tdata = '0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  floro_vsu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .query_valid       (query_valid),
    .query_ready       (query_ready),
    .query_data        (query_data),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .result_lane_valid (result_lane_valid),
    .axis_tvalid       (axis_tvalid),
    .axis_tready       (axis_tready),
    .axis_tlast        (axis_tlast),
    .axis_tdest        (axis_tdest),
    .axis_tuser        (axis_tuser),
    .axis_tdata        (axis_tdata),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run control
  string       test_name = "workload";
  int          seed = 1;
  real         period_ns = 0.98;
  bit          verbose = 1'b0;
  int          errors = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  longint unsigned cycle = 0;
  longint unsigned pclk_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s cycle %0d at %0t: %s", test_name, cycle, $realtime, message);
    if (errors == 40)
      $display("BENCH FAIL %s: further failures not printed", test_name);
  endfunction

  // reference tables as loaded through the stream port
  logic [31:0] tile [4096];
  bit          tile_known [4096];
  logic [63:0] offsets [256];
  bit          offsets_known [256];
  logic [31:0] weights [256];
  bit          weights_known [256];

  // tables to be sent next
  logic [31:0] next_tile [4096];
  logic [63:0] next_offsets [256];
  logic [31:0] next_weights [256];

  function automatic int voxel_index(int x, int y, int z);
    return z * 256 + y * 16 + x;
  endfunction

  function automatic bit in_tile(int x, int y, int z);
    return x >= 0 && x < 16 && y >= 0 && y < 16 && z >= 0 && z < 16;
  endfunction

  function automatic int signed_byte(logic [31:0] word, int channel);
    logic signed [7:0] value;
    value = word[8 * channel +: 8];
    return int'(value);
  endfunction

  // one lane, bit exact, returning 0 when the result depends on a word never loaded
  function automatic bit lane_expect(logic [31:0] slot, int dilation, output logic [63:0] data);
    int  voxel [3];
    int  corner [3];
    int  fraction [3];
    int  value [8][4];
    int  position;
    int  offset;
    int  point;
    bit  known;
    int  dx, dy, dz, x, y, z;
    bit  matters;
    int  xlerp [4];
    int  ylerp [2];
    int  zlerp;
    int  sample;
    int  weight;
    int  product;
    logic signed [15:0] axis_offset;
    data = '0;
    known = 1'b1;
    if (!slot[31])
      return 1'b1;
    voxel[0] = int'(slot[3:0]);
    voxel[1] = int'(slot[7:4]);
    voxel[2] = int'(slot[11:8]);
    point = int'(slot[19:12]);
    if (!offsets_known[point] || !weights_known[point])
      known = 1'b0;
    for (int a = 0; a < 3; a++) begin
      axis_offset = offsets[point][16 * a +: 16];
      offset = int'(axis_offset);
      position = 256 * voxel[a] + dilation * offset;
      corner[a] = position >>> 8;
      fraction[a] = position & 255;
    end

    for (int k = 0; k < 8; k++) begin
      dx = k & 1;
      dy = (k >> 1) & 1;
      dz = (k >> 2) & 1;
      x = corner[0] + dx;
      y = corner[1] + dy;
      z = corner[2] + dz;
      matters = (dx == 0 || fraction[0] != 0) && (dy == 0 || fraction[1] != 0) && (dz == 0 || fraction[2] != 0);
      for (int channel = 0; channel < 4; channel++)
        value[k][channel] = 0;
      if (in_tile(x, y, z)) begin
        if (matters && !tile_known[voxel_index(x, y, z)])
          known = 1'b0;
        for (int channel = 0; channel < 4; channel++)
          value[k][channel] = signed_byte(tile[voxel_index(x, y, z)], channel);
      end
    end

    for (int channel = 0; channel < 4; channel++) begin
      for (int j = 0; j < 4; j++)
        xlerp[j] = 256 * value[2 * j][channel] + (value[2 * j + 1][channel] - value[2 * j][channel]) * fraction[0];
      for (int h = 0; h < 2; h++)
        ylerp[h] = (256 * xlerp[2 * h] + (xlerp[2 * h + 1] - xlerp[2 * h]) * fraction[1] + 128) >>> 8;
      zlerp = (256 * ylerp[0] + (ylerp[1] - ylerp[0]) * fraction[2] + 128) >>> 8;
      sample = (zlerp + 128) >>> 8;
      if (sample < -128 || sample > 127)
        fail($sformatf("reference model: sample %0d out of INT8 range", sample));
      weight = signed_byte(weights[point], channel);
      product = sample * weight;
      data[16 * channel +: 16] = product[15:0];
    end
    return known;
  endfunction

  // dilations that a query accepted now may carry, one bit per value
  logic [15:0] dilation_mask = 16'h0002;
  int          apb_dilation = 1;

  typedef struct packed {
    logic [31:0]      index;
    logic [63:0]      accept_cycle;
    logic [63:0]      first_valid;
    logic             seen;
    logic [1:0]       lanes;
    logic [3:0]       count;
    logic [7:0][127:0] candidate;
    logic [63:0]      query;
    logic [15:0]      mask;
  } expect_t;

  expect_t expected [$];
  int      beat_index = 0;

  function automatic expect_t make_expect(logic [63:0] query, logic [15:0] mask);
    expect_t entry;
    logic [63:0] lane0;
    logic [63:0] lane1;
    logic [127:0] data;
    bit known;
    bit duplicate;
    entry = '0;
    entry.query = query;
    entry.mask = mask;
    entry.lanes = {query[63], query[31]};
    entry.accept_cycle = cycle;
    for (int d = 0; d < 16; d++) begin
      if (mask[d]) begin
        known = lane_expect(query[31:0], d, lane0);
        known &= lane_expect(query[63:32], d, lane1);
        if (!known)
          fail($sformatf("bench: query %016h at dilation %0d depends on table words never loaded", query, d));
        data = {lane1, lane0};
        duplicate = 1'b0;
        for (int c = 0; c < int'(entry.count); c++)
          if (entry.candidate[c] == data)
            duplicate = 1'b1;
        if (!duplicate && entry.count < 8) begin
          entry.candidate[entry.count] = data;
          entry.count++;
        end
      end
    end
    return entry;
  endfunction

  // stimulus queues
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] gap;
  } query_item_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [1:0]   dest;
    logic         user;
    logic [15:0]  gap;
  } beat_item_t;

  query_item_t query_stimulus [$];
  beat_item_t  beat_stimulus [$];

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_LOW;
  int          ready_percent = 100;

  // expected mode of the core
  bit  query_mode = 1'b0;
  bit  packet_open = 1'b0;
  int  packet_dest = 0;
  int  packet_beat = 0;

  // core reset window
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  bit  core_window = 1'b0;
  bit  checks_on = 1'b0;
  int  core_resets = 0;

  // observation
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [127:0] previous_data = '0;
  logic [1:0]  previous_lanes = '0;
  int          accepted_beats = 0;
  int          accepted_samples = 0;
  int          results_checked = 0;
  int          max_latency = 0;
  bit          latency_check = 1'b0;
  bit          record_accepts = 1'b0;
  longint unsigned accept_cycles [$];
  real         accept_times [$];
  bit          ready_watch_armed = 1'b0;
  bit          ready_watch = 1'b0;
  bit          ready_low_seen = 1'b0;
  int          max_outstanding = 0;
  bit          capture_on = 1'b0;
  longint unsigned capture_accept [$];
  longint unsigned capture_valid [$];

  task automatic core_reset_begins();
    if (verbose)
      $display("%0t: core reset window opens, %0d results dropped", $realtime, expected.size());
    checks_on = 1'b1;
    core_resets++;
    expected.delete();
    query_mode = 1'b0;
    packet_open = 1'b0;
    for (int i = 0; i < 4096; i++)
      tile_known[i] = 1'b0;
    for (int i = 0; i < 256; i++) begin
      offsets_known[i] = 1'b0;
      weights_known[i] = 1'b0;
    end
    beat_stimulus.delete();
    axis_tvalid <= 1'b0;
    if (query_stimulus.size() > 0)
      query_stimulus.delete();
  endtask

  task automatic accept_query();
    logic [1:0] lanes;
    if (!query_mode)
      fail($sformatf("query %016h accepted while the core should be in LOAD mode", query_data));
    lanes = {query_data[63], query_data[31]};
    accepted_beats++;
    if (lanes != 2'b00) begin
      expect_t entry;
      entry = make_expect(query_data, dilation_mask);
      entry.index = beat_index;
      beat_index++;
      expected.push_back(entry);
      accepted_samples += int'(lanes[0]) + int'(lanes[1]);
      if (record_accepts) begin
        accept_cycles.push_back(cycle);
        accept_times.push_back($realtime);
      end
      if (verbose)
        $display("%0t: accept %0d query %016h mask %04h", $realtime, entry.index, query_data, dilation_mask);
    end
    if (query_data[30])
      query_mode = 1'b0;
    if (ready_watch_armed)
      ready_watch = 1'b1;
  endtask

  task automatic accept_beat();
    if (query_mode)
      fail("stream beat accepted in QUERY mode");
    if (expected.size() != 0)
      fail($sformatf("stream beat accepted with %0d results still outstanding", expected.size()));
    if (!packet_open) begin
      packet_open = 1'b1;
      packet_dest = int'(axis_tdest);
      packet_beat = 0;
    end
    case (packet_dest)
      DEST_VOXEL:
        if (packet_beat < 1024)
          for (int j = 0; j < 4; j++) begin
            int index;
            index = voxel_index(4 * (packet_beat & 3) + j, (packet_beat >> 2) & 15, (packet_beat >> 6) & 15);
            tile[index] = axis_tdata[32 * j +: 32];
            tile_known[index] = 1'b1;
          end
      DEST_OFFSET:
        if (packet_beat < 128)
          for (int j = 0; j < 2; j++) begin
            offsets[2 * packet_beat + j] = axis_tdata[64 * j +: 64];
            offsets_known[2 * packet_beat + j] = 1'b1;
          end
      DEST_WEIGHT:
        if (packet_beat < 64)
          for (int j = 0; j < 4; j++) begin
            weights[4 * packet_beat + j] = axis_tdata[32 * j +: 32];
            weights_known[4 * packet_beat + j] = 1'b1;
          end
      default: ;
    endcase
    packet_beat++;
    if (axis_tlast) begin
      packet_open = 1'b0;
      if (axis_tuser)
        query_mode = 1'b1;
    end
  endtask

  task automatic accept_result();
    expect_t entry;
    bit match;
    int latency;
    if (expected.size() == 0) begin
      fail($sformatf("result %032h lanes %b with no query outstanding", result_data, result_lane_valid));
      return;
    end
    entry = expected.pop_front();
    results_checked++;
    match = 1'b0;
    for (int c = 0; c < int'(entry.count); c++)
      if (result_data == entry.candidate[c])
        match = 1'b1;
    if (!match || result_lane_valid != entry.lanes) begin
      fail($sformatf("result %0d of query %016h (accepted cycle %0d, dilations %04h): got lanes %b data %032h, expected lanes %b data %032h%s",
                     entry.index, entry.query, entry.accept_cycle, entry.mask, result_lane_valid, result_data,
                     entry.lanes, entry.candidate[0], entry.count > 1 ? $sformatf(" or %032h", entry.candidate[1]) : ""));
    end
    if (capture_on) begin
      capture_accept.push_back(entry.accept_cycle);
      capture_valid.push_back(entry.first_valid);
    end
    latency = int'(entry.first_valid - entry.accept_cycle);
    if (verbose)
      $display("%0t: result %0d after %0d cycles", $realtime, entry.index, latency);
    if (latency > max_latency)
      max_latency = latency;
    if (latency_check && latency > LATENCY_BOUND)
      fail($sformatf("query %0d latency %0d cycles, bound %0d", entry.index, latency, LATENCY_BOUND));
  endtask

  // query driver: holds each beat until accepted
  task automatic drive_query();
    if (!query_valid || query_ready) begin
      if (query_stimulus.size() == 0) begin
        query_valid <= 1'b0;
        if (query_valid && ready_watch) begin
          ready_watch = 1'b0;
          ready_watch_armed = 1'b0;
        end
      end else if (query_stimulus[0].gap != 0) begin
        query_item_t item;
        item = query_stimulus[0];
        item.gap--;
        query_stimulus[0] = item;
        query_valid <= 1'b0;
      end else begin
        query_item_t item;
        item = query_stimulus.pop_front();
        query_valid <= 1'b1;
        query_data <= item.data;
      end
    end
  endtask

  task automatic drive_beat();
    if (!axis_tvalid || axis_tready) begin
      if (beat_stimulus.size() == 0) begin
        axis_tvalid <= 1'b0;
      end else if (beat_stimulus[0].gap != 0) begin
        beat_item_t item;
        item = beat_stimulus[0];
        item.gap--;
        beat_stimulus[0] = item;
        axis_tvalid <= 1'b0;
      end else begin
        beat_item_t item;
        item = beat_stimulus.pop_front();
        axis_tvalid <= 1'b1;
        axis_tdata <= item.data;
        axis_tlast <= item.last;
        axis_tdest <= item.dest;
        axis_tuser <= item.user;
      end
    end
  endtask

  // port outputs move only at their clock's rising edge
  // A reset pin that gated a port directly would move it between edges, where a
  // running neighbour can sample it inside its setup window.
  realtime clk_edge_time = -1.0;
  realtime pclk_edge_time = -1.0;

  always @(posedge clk) clk_edge_time = $realtime;

  always @(posedge pclk) pclk_edge_time = $realtime;

  always @(query_ready or axis_tready or result_valid) begin
    if (clk_edge_time >= 0.0 && $realtime != clk_edge_time)
      fail($sformatf("core port output changed between clk edges (query_ready %b, axis_tready %b, result_valid %b)", query_ready, axis_tready, result_valid));
  end

  always @(apb_pready or apb_pslverr) begin
    if (pclk_edge_time >= 0.0 && $realtime != pclk_edge_time)
      fail($sformatf("APB port output changed between pclk edges (pready %b, pslverr %b)", apb_pready, apb_pslverr));
  end

  // core clock domain: sample, check, then drive
  always @(posedge clk) begin
    cycle++;

    // the synchronizer takes the pin on both edges, so a handshake may still complete at the
    // first two edges after rst_n falls. The ports must stay quiet from the third edge after
    // the fall up to and including the second edge after the rise.
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges > 2)
        core_low_edges = 0;
    end
    core_window = core_low_edges >= 3;
    if (core_low_edges == 3 && !rst_n)
      core_reset_begins();

    if (checks_on) begin
      if (core_window && (query_ready || axis_tready || result_valid))
        fail($sformatf("port active while the core reset is applied: query_ready %b axis_tready %b result_valid %b",
                       query_ready, axis_tready, result_valid));

      if (previous_valid && !previous_ready && !core_window && core_low_edges == 0) begin
        if (!result_valid)
          fail("result_valid dropped before the result was accepted");
        else if (result_data != previous_data || result_lane_valid != previous_lanes)
          fail("result changed while waiting for result_ready");
      end

      if (result_valid && expected.size() > 0 && !expected[0].seen) begin
        expect_t entry;
        entry = expected[0];
        entry.seen = 1'b1;
        entry.first_valid = cycle;
        expected[0] = entry;
      end
      if (result_valid && result_ready)
        accept_result();
      if (query_valid && query_ready)
        accept_query();
      if (axis_tvalid && axis_tready)
        accept_beat();
      if (expected.size() > OUT_CREDITS)
        fail($sformatf("%0d results outstanding, more than the %0d output credits", expected.size(), OUT_CREDITS));
      if (expected.size() > max_outstanding)
        max_outstanding = expected.size();
      if (!query_ready)
        ready_low_seen = 1'b1;
      if (ready_watch && query_valid && !query_ready)
        fail("query_ready dropped in the conflict-free stream");
    end

    previous_valid = result_valid;
    previous_ready = result_ready;
    previous_data = result_data;
    previous_lanes = result_lane_valid;

    drive_query();
    drive_beat();
    case (ready_mode)
      READY_HIGH: result_ready <= 1'b1;
      READY_LOW: result_ready <= 1'b0;
      default: result_ready <= chance(ready_percent);
    endcase
  end

  // APB master
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] id;
  } apb_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        slverr;
    logic        aborted;
    logic [63:0] start_cycle;
    logic [63:0] done_cycle;
    logic [63:0] start_pclk;
    logic [63:0] done_pclk;
  } apb_response_t;

  apb_request_t  apb_requests [$];
  apb_response_t apb_done [int];
  logic [63:0]   apb_started [int];
  int            apb_next_id = 0;
  apb_request_t  apb_current;
  int            apb_state = 0;
  logic [63:0]   apb_start_cycle = 0;
  logic [63:0]   apb_start_pclk = 0;
  int            apb_low_edges = 0;
  int            apb_high_edges = 0;
  bit            apb_window = 1'b0;
  bit            apb_checks_on = 1'b0;

  function automatic bit is_ctrl_write(apb_request_t request);
    return request.write && request.addr == ADDR_CTRL;
  endfunction

  task automatic apb_start();
    if (apb_requests.size() == 0) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      apb_state = 0;
      return;
    end
    apb_current = apb_requests.pop_front();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_current.write;
    apb_paddr <= apb_current.addr;
    apb_pwdata <= apb_current.wdata;
    apb_start_cycle = cycle;
    apb_start_pclk = pclk_cycle;
    apb_started[int'(apb_current.id)] = cycle;
    if (is_ctrl_write(apb_current))
      dilation_mask |= 16'(1) << apb_current.wdata[3:0];
    apb_state = 1;
  endtask

  task automatic apb_finish(bit aborted);
    apb_response_t response;
    response.rdata = apb_prdata;
    response.slverr = apb_pslverr;
    response.aborted = aborted;
    response.start_cycle = apb_start_cycle;
    response.done_cycle = cycle;
    response.start_pclk = apb_start_pclk;
    response.done_pclk = pclk_cycle;
    apb_done[int'(apb_current.id)] = response;
    if (!aborted && !apb_pslverr && is_ctrl_write(apb_current)) begin
      dilation_mask = 16'(1) << apb_current.wdata[3:0];
      apb_dilation = int'(apb_current.wdata[3:0]);
    end
  endtask

  always @(posedge pclk) begin
    pclk_cycle++;

    // same window rule as the core clock, counted in pclk edges
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
      if (apb_high_edges == 1 && apb_low_edges > 0) begin
        dilation_mask = 16'h0002;
        apb_dilation = 1;
      end
      if (apb_high_edges > 2)
        apb_low_edges = 0;
    end
    apb_window = apb_low_edges >= 3;
    if (apb_low_edges == 3 && !presetn)
      apb_checks_on = 1'b1;

    if (apb_checks_on) begin
      if (apb_window && apb_pready)
        fail("apb_pready high while the APB reset is applied");
      if (!apb_psel && apb_prdata != 32'h0)
        fail($sformatf("apb_prdata %08h while no read is in progress", apb_prdata));
    end

    case (apb_state)
      0: apb_start();
      1: begin
        apb_penable <= 1'b1;
        apb_state = 2;
      end
      default:
        if (apb_pready && !apb_window) begin
          apb_finish(1'b0);
          apb_start();
        end else if (apb_window) begin
          apb_finish(1'b1);
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_state = 0;
        end
    endcase
  end

  task automatic apb_post(bit write, logic [11:0] addr, logic [31:0] wdata, output int id);
    apb_request_t request;
    id = apb_next_id;
    apb_next_id++;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.id = 32'(id);
    apb_requests.push_back(request);
  endtask

  task automatic apb_wait(int id, output apb_response_t response);
    int waited;
    waited = 0;
    while (!apb_done.exists(id)) begin
      @(posedge pclk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access %0d did not complete in 400 pclk cycles", id));
        response = '0;
        response.aborted = 1'b1;
        return;
      end
    end
    response = apb_done[id];
    apb_done.delete(id);
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output apb_response_t response);
    int id;
    apb_post(write, addr, wdata, id);
    apb_wait(id, response);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    apb_response_t response;
    apb_access(1'b0, addr, 32'h0, response);
    if (response.aborted)
      fail($sformatf("read of %03h aborted", addr));
    if (response.slverr)
      fail($sformatf("read of %03h gave pslverr", addr));
    data = response.rdata;
  endtask

  task automatic apb_expect_read(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value)
      fail($sformatf("read of %03h gave %08h, expected %08h", addr, data, value));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] addr);
    apb_response_t response;
    apb_access(write, addr, random32(), response);
    if (!response.slverr)
      fail($sformatf("%s of %03h completed without pslverr", write ? "write" : "read", addr));
    if (!write && response.rdata != 32'h0)
      fail($sformatf("failed read of %03h returned %08h, expected 0", addr, response.rdata));
  endtask

  task automatic ctrl_write(int dilation, bit clear_error = 1'b0);
    apb_response_t response;
    apb_access(1'b1, ADDR_CTRL, {23'h0, clear_error, 4'h0, 4'(dilation)}, response);
    if (response.aborted || response.slverr)
      fail($sformatf("CTRL write of dilation %0d failed (aborted %b, pslverr %b)", dilation, response.aborted, response.slverr));
  endtask

  task automatic poll_status(int field, bit value, int reads = 40);
    logic [31:0] data;
    for (int i = 0; i < reads; i++) begin
      apb_read(ADDR_STATUS, data);
      if (data[field] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d did not read %0d within %0d reads (last %08h)", field, value, reads, data));
  endtask

  task automatic clock_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // stimulus builders
  function automatic logic [31:0] make_slot(int x, int y, int z, int point, bit enable, bit noise);
    logic [31:0] slot;
    slot = '0;
    slot[3:0] = 4'(x);
    slot[7:4] = 4'(y);
    slot[11:8] = 4'(z);
    slot[19:12] = 8'(point);
    if (noise)
      slot[29:20] = 10'(random32());
    slot[31] = enable;
    return slot;
  endfunction

  function automatic logic [31:0] random_slot(bit enable, bit noise);
    return make_slot(random_range(0, 15), random_range(0, 15), random_range(0, 15), random_range(0, 255), enable, noise);
  endfunction

  function automatic logic [63:0] make_beat(logic [31:0] slot0, logic [31:0] slot1, bit tile_end, bit noise);
    logic [63:0] beat;
    beat = {slot1, slot0};
    beat[30] = tile_end;
    beat[62] = noise ? random32() % 2 == 1 : 1'b0;
    return beat;
  endfunction

  task automatic push_query(logic [63:0] beat, int gap = 0);
    query_item_t item;
    item.data = beat;
    item.gap = 16'(gap);
    query_stimulus.push_back(item);
  endtask

  task automatic push_random_queries(int count, int enable_percent, int gap_percent, bit noise);
    for (int i = 0; i < count; i++) begin
      logic [31:0] slot0;
      logic [31:0] slot1;
      slot0 = random_slot(chance(enable_percent), noise);
      slot1 = random_slot(chance(enable_percent), noise);
      push_query(make_beat(slot0, slot1, 1'b0, noise), chance(gap_percent) ? random_range(1, 6) : 0);
    end
  endtask

  // after a core reset the rest of every table is undefined, so these queries stay inside
  // what small_load writes
  function automatic logic [31:0] small_region_slot(bit enable);
    return make_slot(random_range(0, 15), random_range(0, 15), 0, random_range(0, 15), enable, 1'b1);
  endfunction

  task automatic push_small_region_queries(int count);
    for (int i = 0; i < count; i++)
      push_query(make_beat(small_region_slot(chance(90)), small_region_slot(chance(90)), 1'b0, 1'b1),
                 chance(20) ? random_range(1, 4) : 0);
  endtask

  task automatic push_beat(logic [127:0] data, bit last, int dest, bit user, int gap = 0);
    beat_item_t item;
    item.data = data;
    item.last = last;
    item.dest = 2'(dest);
    item.user = user;
    item.gap = 16'(gap);
    beat_stimulus.push_back(item);
  endtask

  // beats past the end of the table carry noise. With noise set, tdest after the first beat
  // and tuser before the last are random, because the core must take them only from those
  task automatic push_packet(int dest, int count, bit user, int gap_percent = 0, bit noise = 1'b0);
    logic [127:0] data;
    int beat_dest;
    bit beat_user;
    for (int i = 0; i < count; i++) begin
      data = {random32(), random32(), random32(), random32()};
      case (dest)
        DEST_VOXEL:
          if (i < 1024)
            for (int j = 0; j < 4; j++)
              data[32 * j +: 32] = next_tile[voxel_index(4 * (i & 3) + j, (i >> 2) & 15, (i >> 6) & 15)];
        DEST_OFFSET:
          if (i < 128)
            for (int j = 0; j < 2; j++)
              data[64 * j +: 64] = next_offsets[2 * i + j];
        DEST_WEIGHT:
          if (i < 64)
            for (int j = 0; j < 4; j++)
              data[32 * j +: 32] = next_weights[4 * i + j];
        default: ;
      endcase
      beat_dest = noise && i != 0 ? random_range(0, 3) : dest;
      beat_user = i == count - 1 ? user : noise && chance(50);
      push_beat(data, i == count - 1, beat_dest, beat_user, chance(gap_percent) ? random_range(1, 3) : 0);
    end
  endtask

  task automatic wait_beats_sent(int limit = 20000);
    int waited;
    waited = 0;
    while (beat_stimulus.size() != 0 || axis_tvalid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stream stalled with %0d beats left", beat_stimulus.size()));
        beat_stimulus.delete();
        return;
      end
    end
  endtask

  task automatic wait_query_mode(int limit = 2000);
    int waited;
    waited = 0;
    while (!query_mode) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("the core did not enter QUERY mode");
        return;
      end
    end
  endtask

  task automatic wait_queries_done(int limit = 20000);
    int waited;
    waited = 0;
    while (query_stimulus.size() != 0 || query_valid || expected.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("queries stalled: %0d to send, %0d results outstanding, query_ready %b, result_valid %b",
                       query_stimulus.size(), expected.size(), query_ready, result_valid));
        query_stimulus.delete();
        return;
      end
    end
  endtask

  // table contents
  task automatic fill_tile_random();
    for (int i = 0; i < 4096; i++)
      next_tile[i] = random32();
  endtask

  function automatic logic [15:0] random_offset(int low, int high);
    return 16'(random_range(low, high));
  endfunction

  task automatic fill_offsets_uniform(int low, int high);
    for (int i = 0; i < 256; i++)
      next_offsets[i] = {16'(random32()), random_offset(low, high), random_offset(low, high), random_offset(low, high)};
  endtask

  task automatic fill_offsets_extreme();
    int edge_values [20] = '{32767, -32768, -32767, 32512, -32513, 0, 1, -1, 255, 256,
                             -256, -255, 128, -128, 4095, -4096, 1024, -1024, 16, -16};
    for (int i = 0; i < 256; i++) begin
      if (i < 64)
        next_offsets[i] = {16'(random32()), 16'(edge_values[random_range(0, 19)]),
                           16'(edge_values[random_range(0, 19)]), 16'(edge_values[random_range(0, 19)])};
      else if (i < 160)
        next_offsets[i] = {random32(), random32()};
      else
        next_offsets[i] = {16'(random32()), random_offset(-1024, 1024), random_offset(-1024, 1024), random_offset(-1024, 1024)};
    end
  endtask

  task automatic fill_weights_random(bit nonzero);
    for (int i = 0; i < 256; i++) begin
      next_weights[i] = random32();
      if (nonzero)
        for (int c = 0; c < 4; c++)
          if (next_weights[i][8 * c +: 8] == 8'h00)
            next_weights[i][8 * c +: 8] = 8'h5a;
    end
  endtask

  task automatic full_load(int gap_percent = 0);
    push_packet(DEST_VOXEL, 1024, 1'b0, gap_percent);
    push_packet(DEST_OFFSET, 128, 1'b0, gap_percent);
    push_packet(DEST_WEIGHT, 64, 1'b1, gap_percent);
    wait_beats_sent();
    wait_query_mode();
  endtask

  // short packets covering z 0..1 and points 0..15, with offsets small enough that every
  // sample of those points stays on loaded words at any dilation
  task automatic small_load();
    fill_tile_random();
    for (int i = 0; i < 16; i++) begin
      next_offsets[i] = {16'(random32()), random_offset(0, 16), random_offset(-16, 16), random_offset(-16, 16)};
      next_weights[i] = random32();
    end
    push_packet(DEST_VOXEL, 128, 1'b0);
    push_packet(DEST_OFFSET, 8, 1'b0);
    push_packet(DEST_WEIGHT, 4, 1'b1);
    wait_beats_sent();
    wait_query_mode();
  endtask

  task automatic end_tile();
    push_query(make_beat(random_slot(1'b0, 1'b1), random_slot(1'b0, 1'b1), 1'b1, 1'b1));
    wait_queries_done();
  endtask

  // resets
  task automatic pulse_resets(bit core, bit apb, real length_ns);
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
  endtask

  task automatic start_up(int dilation);
    #(50.0 + real'(random_range(0, 900)) / 1000.0);
    presetn = 1'b1;
    #(real'(random_range(0, 9000)) / 1000.0);
    rst_n = 1'b1;
    ready_mode = READY_HIGH;
    clock_cycles(4);
    if (dilation != 1)
      ctrl_write(dilation);
  endtask

  // tests
  task automatic run_workload();
    int first;
    int last;
    real rate;
    start_up(1);
    fill_tile_random();
    fill_offsets_uniform(-1024, 1024);
    fill_weights_random(1'b0);
    full_load();

    record_accepts = 1'b1;
    for (int i = 0; i < 2300; i++)
      push_query(make_beat(random_slot(1'b1, 1'b0), random_slot(1'b1, 1'b0), 1'b0, 1'b0));
    wait_queries_done();
    record_accepts = 1'b0;

    first = 100;
    last = 2200;
    if (accept_cycles.size() <= last) begin
      fail($sformatf("only %0d beats accepted", accept_cycles.size()));
      return;
    end
    rate = real'(2 * (last - first)) / real'(accept_cycles[last] - accept_cycles[first]);
    $display("FIGURE samples_per_cycle %0.3f", rate);
    $display("FIGURE measure_start_ns %0.1f", accept_times[first]);
    $display("FIGURE measure_end_ns %0.1f", accept_times[last]);
    if (rate < 1.3)
      fail($sformatf("throughput %0.3f samples per cycle, below 1.3", rate));
  endtask

  task automatic run_latency();
    int x;
    int y;
    int z;
    start_up(1);
    fill_tile_random();
    fill_offsets_uniform(0, 255);
    fill_weights_random(1'b0);
    full_load();

    // lane 1 sits two voxels along x, so each class pair of banks serves one lane each
    latency_check = 1'b1;
    for (int i = 0; i < 624; i++) begin
      x = random_range(0, 15);
      y = random_range(0, 15);
      z = random_range(0, 15);
      if (i == 24) begin
        wait_queries_done();
        ready_watch_armed = 1'b1;
      end
      push_query(make_beat(make_slot(x, y, z, random_range(0, 255), 1'b1, 1'b0),
                           make_slot((x + 2) & 15, y, z, random_range(0, 255), 1'b1, 1'b0), 1'b0, 1'b0),
                 i < 24 ? 24 : 0);
    end
    wait_queries_done();
    if (ready_watch_armed || ready_watch)
      fail("the conflict-free stream did not run to its end");
    latency_check = 1'b0;
    $display("FIGURE conflict_free_latency_cycles %0d", max_latency);
  endtask

  // four back-to-back beats, each result timed from the first accept
  task automatic timed_sequence(string name, logic [63:0] beats [4], int valid_after [4], int gap, output bit parity);
    wait_queries_done();
    capture_on = 1'b1;
    capture_accept.delete();
    capture_valid.delete();
    foreach (beats[i])
      push_query(beats[i], i == 0 ? gap : 0);
    wait_queries_done();
    capture_on = 1'b0;
    if (capture_accept.size() != 4) begin
      fail($sformatf("%s: %0d results captured, expected 4", name, capture_accept.size()));
      parity = 1'b0;
      return;
    end
    parity = capture_accept[0][0];
    for (int i = 0; i < 4; i++) begin
      if (capture_accept[i] - capture_accept[0] != longint'(i))
        fail($sformatf("%s: beat %0d accepted %0d cycles after beat 0, expected %0d",
                       name, i, capture_accept[i] - capture_accept[0], i));
      if (capture_valid[i] - capture_accept[0] != longint'(valid_after[i]))
        fail($sformatf("%s: result %0d valid %0d cycles after the first accept, expected %0d (cycle parity %0d)",
                       name, i, capture_valid[i] - capture_accept[0], valid_after[i], parity));
    end
  endtask

  // at dilation 0 voxel (4,4,4) reads the eight even banks, (6,4,4) the eight odd banks and
  // (5,4,4) banks 1, 2, 5, 6, 9, 10, 13 and 14. the ties of beat 0 and beat 1 put lane 1 of
  // beat 1 against lane 0 of beat 2 on banks 2, 6, 10 and 14 at grant edge 6, and lane 1 of
  // beat 2 against lane 0 of beat 3 on banks 1, 5, 9 and 13 at edge 7. the older
  // sample must win both, so each result follows the one before by one cycle whatever the
  // tie bit. the mirrored sequence swaps the lanes, and each runs at both cycle parities.
  task automatic run_arbitration_order();
    logic [31:0] even_banks;
    logic [31:0] odd_banks;
    logic [31:0] mixed_banks;
    logic [31:0] idle_slot;
    logic [63:0] forward [4];
    logic [63:0] mirrored [4];
    int          valid_after [4] = '{18, 19, 20, 21};
    bit          phase_seen [2][2];
    bit          parity;
    int          padding;

    ready_mode = READY_HIGH;
    ctrl_write(0);
    phase_seen = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
    for (int order = 0; order < 2; order++) begin
      for (int attempt = 0; attempt < 4; attempt++) begin
        even_banks = make_slot(4, 4, 4, random_range(0, 255), 1'b1, 1'b0);
        odd_banks = make_slot(6, 4, 4, random_range(0, 255), 1'b1, 1'b0);
        mixed_banks = make_slot(5, 4, 4, random_range(0, 255), 1'b1, 1'b0);
        idle_slot = make_slot(5, 4, 4, random_range(0, 255), 1'b0, 1'b0);
        forward[0] = {even_banks, even_banks};
        forward[1] = {mixed_banks, odd_banks};
        forward[2] = {odd_banks, even_banks};
        forward[3] = {idle_slot, odd_banks};
        for (int i = 0; i < 4; i++)
          mirrored[i] = {forward[i][31:0], forward[i][63:32]};

        // conflict-free beats first, so that the tags of beats 1 and 2 are 31 and 0.
        // this run has no core reset, so beat_index counts from tag 0
        padding = (30 - beat_index) & 31;
        for (int i = 0; i < padding; i++)
          push_query(make_beat(make_slot(4, 4, 4, random_range(0, 255), 1'b1, 1'b1),
                               make_slot(6, 4, 4, random_range(0, 255), 1'b1, 1'b1), 1'b0, 1'b0));
        if (order == 0)
          timed_sequence("forward arbitration", forward, valid_after, attempt, parity);
        else
          timed_sequence("mirrored arbitration", mirrored, valid_after, attempt, parity);
        phase_seen[order][parity] = 1'b1;
        if (phase_seen[order][0] && phase_seen[order][1])
          break;
      end
    end
    foreach (phase_seen[order, phase])
      if (!phase_seen[order][phase])
        fail($sformatf("arbitration sequence %0d never ran at cycle parity %0d", order, phase));
  endtask

  task automatic run_conflicts();
    int dilations [5];
    logic [31:0] slot;
    int x, y, z, point;
    dilations = '{15, 0, 1, 7, random_range(2, 14)};
    start_up(15);
    fill_tile_random();
    fill_offsets_extreme();
    fill_weights_random(1'b0);
    full_load();
    run_arbitration_order();
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    foreach (dilations[n]) begin
      ctrl_write(dilations[n]);

      // both lanes on the same eight banks, repeated so that each lane also conflicts with itself
      for (int group = 0; group < 6; group++) begin
        slot = random_slot(1'b1, 1'b1);
        for (int i = 0; i < 5; i++)
          push_query(make_beat(slot, slot, 1'b0, 1'b1));
      end

      // partly shared banks
      for (int i = 0; i < 30; i++) begin
        x = random_range(0, 15);
        y = random_range(0, 15);
        z = random_range(0, 15);
        point = random_range(0, 255);
        push_query(make_beat(make_slot(x, y, z, point, 1'b1, 1'b1),
                             make_slot(x ^ (random_range(0, 1) << 2), y ^ (random_range(0, 1) << 2), z, random_range(0, 255), 1'b1, 1'b1),
                             1'b0, 1'b1));
      end

      // tile edges with the extreme offsets, including negative positions
      for (int i = 0; i < 40; i++) begin
        logic [31:0] edge_slot [2];
        for (int lane = 0; lane < 2; lane++) begin
          int corner_values [4] = '{0, 1, 14, 15};
          edge_slot[lane] = make_slot(corner_values[random_range(0, 3)], corner_values[random_range(0, 3)],
                                      corner_values[random_range(0, 3)], random_range(0, 63), 1'b1, 1'b1);
        end
        push_query(make_beat(edge_slot[0], edge_slot[1], 1'b0, 1'b1));
      end

      push_random_queries(40, 85, 10, 1'b1);
      wait_queries_done();
    end
  endtask

  task automatic run_backpressure();
    int accepted_before;
    start_up(2);
    fill_tile_random();
    fill_offsets_uniform(-1024, 1024);
    fill_weights_random(1'b0);
    full_load();

    // every output credit taken, then released
    for (int stretch = 0; stretch < 3; stretch++) begin
      ready_mode = READY_LOW;
      push_random_queries(120, 100, 0, 1'b1);
      clock_cycles(60);
      ready_low_seen = 1'b0;
      accepted_before = accepted_beats;
      clock_cycles(240 + 100 * stretch);
      if (!ready_low_seen)
        fail("query_ready stayed high with result_ready held low");
      if (accepted_beats != accepted_before)
        fail($sformatf("%0d beats accepted after every credit was taken", accepted_beats - accepted_before));
      if (expected.size() != OUT_CREDITS)
        fail($sformatf("%0d results outstanding under backpressure, expected %0d", expected.size(), OUT_CREDITS));
      ready_mode = READY_HIGH;
      wait_queries_done();
    end

    // random ready
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    push_random_queries(250, 90, 15, 1'b1);
    wait_queries_done();
    ready_percent = 75;
    push_random_queries(250, 90, 0, 1'b1);
    wait_queries_done();

    // long stalls between short bursts of ready
    for (int i = 0; i < 4; i++) begin
      push_random_queries(60, 95, 0, 1'b1);
      ready_mode = READY_LOW;
      clock_cycles(random_range(80, 200));
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      clock_cycles(random_range(5, 30));
    end
    ready_mode = READY_HIGH;
    wait_queries_done();
  endtask

  // dilation 0 puts every sample on its voxel, so the result is the voxel times a non-zero weight
  task automatic sweep_voxels(int z_first, int z_last);
    int x;
    for (int z = z_first; z <= z_last; z++)
      for (int y = 0; y < 16; y++)
        for (int xq = 0; xq < 8; xq++) begin
          x = (xq & 1) | ((xq >> 1) << 2);
          push_query(make_beat(make_slot(x, y, z, random_range(0, 255), 1'b1, 1'b1),
                               make_slot(x ^ 2, y, z, random_range(0, 255), 1'b1, 1'b1), 1'b0, 1'b1));
        end
    wait_queries_done();
  endtask

  task automatic sweep_points();
    for (int point = 0; point < 256; point += 2)
      push_query(make_beat(make_slot(random_range(0, 15), random_range(0, 15), random_range(0, 15), point, 1'b1, 1'b1),
                           make_slot(random_range(0, 15), random_range(0, 15), random_range(0, 15), point + 1, 1'b1, 1'b1),
                           1'b0, 1'b1));
    wait_queries_done();
  endtask

  task automatic run_loads();
    start_up(2);

    // LOAD mode after reset: an offered query waits for the load set
    push_query(make_beat(random_slot(1'b1, 1'b1), random_slot(1'b1, 1'b1), 1'b0, 1'b1));
    poll_status(STATUS_CONFIGURED, 1'b1);
    poll_status(STATUS_QUERY, 1'b0, 1);
    clock_cycles(100);
    fill_tile_random();
    fill_offsets_uniform(-1024, 1024);
    fill_weights_random(1'b1);
    full_load(10);
    poll_status(STATUS_QUERY, 1'b1);

    // status crosses back once a round trip, so wait for two before trusting a clear flag
    clock_cycles(300);
    poll_status(STATUS_ERROR, 1'b0, 1);
    wait_queries_done();

    // a new load set offered with queries in flight, queries offered during it
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    push_random_queries(150, 90, 5, 1'b1);
    push_query(make_beat(random_slot(1'b1, 1'b1), random_slot(1'b1, 1'b1), 1'b1, 1'b1));
    push_random_queries(100, 90, 5, 1'b1);
    clock_cycles(20);
    fill_tile_random();
    fill_offsets_uniform(-1024, 1024);
    fill_weights_random(1'b1);
    push_packet(DEST_WEIGHT, 64, 1'b0, 0, 1'b1);
    push_packet(DEST_VOXEL, 1024, 1'b0, 0, 1'b1);
    push_packet(DEST_OFFSET, 128, 1'b1, 0, 1'b1);
    wait_queries_done(40000);
    wait_beats_sent();
    clock_cycles(300);
    poll_status(STATUS_ERROR, 1'b0, 1);

    // every table word through queries
    ready_mode = READY_HIGH;
    ctrl_write(0);
    sweep_voxels(0, 15);
    ctrl_write(3);
    sweep_points();

    // packets of the wrong length and an unused destination
    end_tile();
    poll_status(STATUS_QUERY, 1'b0);
    push_query(make_beat(random_slot(1'b1, 1'b1), random_slot(1'b1, 1'b1), 1'b0, 1'b1));
    fill_tile_random();
    fill_offsets_uniform(-1024, 1024);
    fill_weights_random(1'b1);
    push_packet(DEST_VOXEL, 1030, 1'b0, 0, 1'b1);
    wait_beats_sent();
    poll_status(STATUS_ERROR, 1'b1);
    ctrl_write(3, 1'b1);
    poll_status(STATUS_ERROR, 1'b0);
    push_packet(DEST_OFFSET, 40, 1'b0, 0, 1'b1);
    wait_beats_sent();
    poll_status(STATUS_ERROR, 1'b1);
    push_packet(DEST_WEIGHT, 64, 1'b0, 0, 1'b1);
    wait_beats_sent();
    clock_cycles(40);
    poll_status(STATUS_ERROR, 1'b1, 1);
    ctrl_write(3, 1'b1);
    poll_status(STATUS_ERROR, 1'b0);
    fill_weights_random(1'b1);
    push_packet(DEST_WEIGHT, 70, 1'b0);
    wait_beats_sent();
    poll_status(STATUS_ERROR, 1'b1);
    ctrl_write(3, 1'b1);
    poll_status(STATUS_ERROR, 1'b0);
    if (query_mode || expected.size() != 0)
      fail("bench: query accepted before the load set ended");
    push_packet(DEST_NONE, 7, 1'b1);
    wait_beats_sent();
    wait_query_mode();
    poll_status(STATUS_ERROR, 1'b1);
    poll_status(STATUS_QUERY, 1'b1);
    ctrl_write(0, 1'b1);
    poll_status(STATUS_ERROR, 1'b0);
    wait_queries_done();
    sweep_voxels(0, 2);
    sweep_points();
    ctrl_write(3);
    sweep_points();
    ctrl_write(5);
    push_random_queries(100, 90, 10, 1'b1);
    wait_queries_done();

    // a single-packet load set leaves the other tables as they were
    end_tile();
    fill_offsets_uniform(-2048, 2048);
    push_packet(DEST_OFFSET, 128, 1'b1, 20);
    wait_beats_sent();
    wait_query_mode();
    push_random_queries(100, 90, 10, 1'b1);
    wait_queries_done();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h00c, 12'h010, 12'h020, 12'h100, 12'h800, 12'hffc, 12'h001, 12'h006};
    int first_id;
    int second_id;
    apb_response_t response;
    start_up(1);

    // register reads after reset
    apb_expect_read(ADDR_ID, ID_VALUE);
    apb_expect_read(ADDR_CTRL, 32'h1);
    poll_status(STATUS_CONFIGURED, 1'b1);
    apb_read(ADDR_STATUS, data);
    if (data[3:0] != 4'b0100)
      fail($sformatf("STATUS %08h after reset, expected query mode 0, configured 1, error 0, core reset 0", data));

    // errors
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i]);
      apb_expect_error(1'b1, unmapped[i]);
    end
    apb_expect_error(1'b1, ADDR_ID);
    apb_expect_error(1'b1, ADDR_STATUS);
    apb_expect_read(ADDR_ID, ID_VALUE);
    apb_expect_read(ADDR_CTRL, 32'h1);

    // error clear reads back as 0
    ctrl_write(7, 1'b1);
    apb_expect_read(ADDR_CTRL, 32'h7);

    fill_tile_random();
    fill_offsets_uniform(-1024, 1024);
    fill_weights_random(1'b0);
    full_load();
    poll_status(STATUS_QUERY, 1'b1);

    // back-to-back configuration writes, queries behind them
    apb_post(1'b1, ADDR_CTRL, 32'h3, first_id);
    apb_post(1'b1, ADDR_CTRL, 32'h4, second_id);
    push_random_queries(80, 95, 0, 1'b1);
    apb_wait(first_id, response);
    apb_wait(second_id, response);
    if (response.slverr || response.aborted)
      fail("back-to-back CTRL write failed");
    push_random_queries(40, 95, 0, 1'b1);
    apb_expect_read(ADDR_CTRL, 32'h4);
    wait_queries_done();

    // dilation changes under traffic
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    push_random_queries(900, 90, 5, 1'b1);
    for (int i = 0; i < 14; i++) begin
      ctrl_write(random_range(0, 15));
      clock_cycles(random_range(0, 40));
    end
    wait_queries_done();
    ready_mode = READY_HIGH;

    // core held in reset: STATUS shows it and a configuration write completes at once
    end_tile();
    rst_n = 1'b0;
    poll_status(STATUS_CORE_RESET, 1'b1);
    apb_access(1'b1, ADDR_CTRL, 32'h9, response);
    if (response.aborted || response.slverr || response.done_pclk - response.start_pclk > 3)
      fail($sformatf("CTRL write with the core in reset took %0d pclk cycles", response.done_pclk - response.start_pclk));
    apb_expect_read(ADDR_CTRL, 32'h9);
    #(3.3);
    rst_n = 1'b1;
    poll_status(STATUS_CORE_RESET, 1'b0);
    poll_status(STATUS_CONFIGURED, 1'b1);
    apb_read(ADDR_STATUS, data);
    if (data[STATUS_QUERY])
      fail("STATUS shows QUERY mode after a core reset");
    fill_tile_random();
    full_load();
    push_random_queries(100, 90, 5, 1'b1);
    wait_queries_done();
  endtask

  // reset of the given pins in the middle of traffic, with an access in the first cycle after
  task automatic reset_in_traffic(bit core, bit apb);
    int read_id;
    apb_response_t response;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    push_random_queries(400, 90, 0, 1'b1);
    clock_cycles(random_range(60, 160));
    #(real'(random_range(50, 900)) / 1000.0 * period_ns);
    pulse_resets(core, apb, RESET_MIN_NS + real'(random_range(0, 20)));
    if (core) begin
      fill_tile_random();
      fill_offsets_uniform(-1024, 1024);
      fill_weights_random(1'b0);
      push_packet(DEST_VOXEL, 1024, 1'b0);
      push_packet(DEST_OFFSET, 128, 1'b0);
      push_packet(DEST_WEIGHT, 64, 1'b1);
    end
    apb_post(1'b0, apb ? ADDR_ID : ADDR_CTRL, 32'h0, read_id);
    push_query(make_beat(random_slot(1'b1, 1'b1), random_slot(1'b1, 1'b1), 1'b0, 1'b1));
    apb_wait(read_id, response);
    if (response.aborted || response.slverr || response.rdata != (apb ? ID_VALUE : 32'(apb_dilation)))
      fail($sformatf("first APB read after the reset gave %08h (aborted %b, pslverr %b)", response.rdata, response.aborted, response.slverr));
    if (core) begin
      wait_beats_sent();
      wait_query_mode();
    end
    push_random_queries(100, 90, 0, 1'b1);
    wait_queries_done();
    apb_expect_read(ADDR_CTRL, 32'(apb_dilation));
    ready_mode = READY_HIGH;
  endtask

  // back-to-back STATUS reads across a minimum-length core reset. Each trial moves the fall four
  // clk cycles and 0.055 of a cycle later, so the trials span three reads and the whole clk cycle.
  // The status handshake repeats on its own, and odd trials start the reads a pclk cycle later so
  // that each of its phases meets both pclk cycles of a read.
  task automatic status_across_core_reset();
    int ids [10];
    apb_response_t response;
    logic [31:0] data;
    realtime fall_time;
    realtime fall_edge;
    longint unsigned fall_pclk;
    longint unsigned rise_pclk;
    string phase;
    string read;
    bit rise_seen;
    bit fall_seen;
    for (int trial = 0; trial < 16; trial++) begin
      ctrl_write(apb_dilation, 1'b1);
      poll_status(STATUS_ERROR, 1'b0);
      apb_expect_read(ADDR_STATUS, 32'h6);

      // a request posted at a pclk edge races the APB master, so post half a cycle away
      #((2.5 + real'(trial % 2)) * PCLK_PERIOD_NS);
      foreach (ids[i])
        apb_post(1'b0, ADDR_STATUS, 32'h0, ids[i]);
      while (!apb_started.exists(ids[1]))
        @(posedge clk);
      clock_cycles(4 * trial);
      #((0.05 + 0.055 * trial) * period_ns);
      fall_time = $realtime;
      fall_edge = pclk_edge_time;
      fall_pclk = pclk_cycle;
      phase = $sformatf("rst_n fell at %0t, %0.3f ns after pclk and %0.3f ns after clk",
                        fall_time, fall_time - fall_edge, fall_time - clk_edge_time);
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      rise_pclk = pclk_cycle;

      // every read in order
      rise_seen = 1'b0;
      fall_seen = 1'b0;
      foreach (ids[i]) begin
        apb_wait(ids[i], response);
        apb_started.delete(ids[i]);
        data = response.rdata;
        read = $sformatf("STATUS read %0d, %0.1f ns after the fall,", i,
                         fall_edge + real'(longint'(response.done_pclk) - longint'(fall_pclk)) * PCLK_PERIOD_NS - fall_time);
        if (response.aborted || response.slverr) begin
          fail($sformatf("%s failed (aborted %b, pslverr %b, %s)", read, response.aborted, response.slverr, phase));
        end else if (data[STATUS_CORE_RESET]) begin
          if (data[2:0] != 3'b000)
            fail($sformatf("%s gave %08h, bits 0 to 2 must read 0 while bit 3 reads 1 (%s)", read, data, phase));
          if (response.done_pclk <= fall_pclk)
            fail($sformatf("%s gave bit 3 set before rst_n fell (%s)", read, phase));
          if (fall_seen)
            fail($sformatf("%s gave bit 3 set again after it had cleared (%s)", read, phase));
          rise_seen = 1'b1;
        end else if (!rise_seen) begin
          if (data[3:0] != 4'h6)
            fail($sformatf("%s gave %08h before bit 3 rose, expected the status before the reset, 6 (%s)", read, data, phase));
          if (response.done_pclk > rise_pclk)
            fail($sformatf("%s gave bit 3 clear after rst_n was held low for %0.1f ns (%s)", read, RESET_MIN_NS, phase));
        end else begin
          if (!fall_seen && response.done_pclk <= rise_pclk)
            fail($sformatf("%s gave bit 3 clear while rst_n was still low (%s)", read, phase));
          if (data[STATUS_QUERY])
            fail($sformatf("%s gave %08h after bit 3 cleared, but the core leaves reset in LOAD mode (%s)", read, data, phase));
          fall_seen = 1'b1;
        end
      end
      if (!rise_seen)
        fail($sformatf("STATUS bit 3 never read 1 across a core reset (%s)", phase));
      else if (!fall_seen)
        fail($sformatf("STATUS bit 3 did not clear within %0d reads (%s)", $size(ids), phase));
      if (verbose)
        $display("%0t: STATUS across a core reset, trial %0d, %s", $realtime, trial, phase);

      poll_status(STATUS_CONFIGURED, 1'b1);
      small_load();
    end

    poll_status(STATUS_QUERY, 1'b1);
    push_small_region_queries(8);
    wait_queries_done();
  endtask

  task automatic run_resets();
    apb_response_t response;
    int id;
    int duration;
    int value;
    start_up(5);
    fill_tile_random();
    fill_offsets_uniform(-1024, 1024);
    fill_weights_random(1'b0);
    full_load();

    // each reset alone and both together, after a non-default configuration
    reset_in_traffic(1'b1, 1'b0);
    if (apb_dilation != 5)
      fail("bench: dilation lost by the core reset");
    ctrl_write(6);
    reset_in_traffic(1'b0, 1'b1);
    ctrl_write(11);
    reset_in_traffic(1'b1, 1'b1);

    // core reset part way through a packet, then an APB reset part way through the reload
    end_tile();
    fill_tile_random();
    push_packet(DEST_VOXEL, 1024, 1'b0, 5, 1'b1);
    clock_cycles(random_range(200, 600));
    #(real'(random_range(50, 900)) / 1000.0 * period_ns);
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    fill_tile_random();
    fill_offsets_uniform(-1024, 1024);
    fill_weights_random(1'b0);
    push_packet(DEST_VOXEL, 1024, 1'b0, 0, 1'b1);
    push_packet(DEST_OFFSET, 128, 1'b0, 0, 1'b1);
    push_packet(DEST_WEIGHT, 64, 1'b1, 0, 1'b1);
    clock_cycles(random_range(200, 1200));
    #(real'(random_range(50, 900)) / 1000.0 * period_ns);
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    wait_beats_sent();
    wait_query_mode();
    push_random_queries(100, 90, 0, 1'b1);
    wait_queries_done();

    // length of one configuration transfer, in core cycles
    apb_access(1'b1, ADDR_CTRL, 32'h2, response);
    duration = int'(response.done_cycle - response.start_cycle);
    if (verbose)
      $display("CTRL write takes %0d core cycles", duration);

    // minimum-length resets started at each core cycle of a configuration transfer
    end_tile();
    small_load();
    value = 2;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= duration + 2; offset++) begin
        bit core;
        bit apb;
        core = kind != 1;
        apb = kind != 0;
        value = value == 15 ? 2 : value + 1;
        push_small_region_queries(12);
        apb_post(1'b1, ADDR_CTRL, 32'(value), id);
        while (!apb_started.exists(id))
          @(posedge clk);
        apb_started.delete(id);
        clock_cycles(offset);
        #(0.25 * period_ns);
        pulse_resets(core, apb, RESET_MIN_NS);
        apb_wait(id, response);
        if (!apb && (response.aborted || response.slverr))
          fail($sformatf("CTRL write across a core reset at cycle offset %0d failed", offset));
        if (apb && !response.aborted && verbose)
          $display("CTRL write at offset %0d completed before the APB reset took hold", offset);
        apb_expect_read(ADDR_CTRL, apb ? 32'h1 : 32'(value));
        if (core)
          small_load();
        push_small_region_queries(8);
        wait_queries_done();
      end
    end

    status_across_core_reset();

    // test mode with both resets released must leave the core as it was
    test_mode = 1'b1;
    clock_cycles(20);
    test_mode = 1'b0;
    push_small_region_queries(20);
    wait_queries_done();
  endtask

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 200000.0;
    #1;
    if (test_name == "resets")
      limit_ns = 600000.0;
    #(limit_ns);
    fail($sformatf("watchdog: %0.0f ns elapsed", limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.313);
    #(real'(seed % 97) / 10.0);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state ^= 64'(seed) * 64'h1000_0000_01b3;
    void'(random32());
    for (int i = 0; i < 4096; i++) begin
      tile[i] = '0;
      tile_known[i] = 1'b0;
      next_tile[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      offsets[i] = '0;
      offsets_known[i] = 1'b0;
      weights[i] = '0;
      weights_known[i] = 1'b0;
      next_offsets[i] = '0;
      next_weights[i] = '0;
    end

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "conflicts": run_conflicts();
      "backpressure": run_backpressure();
      "loads": run_loads();
      "apb": run_apb();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_queries_done();
    clock_cycles(10);
    if (expected.size() != 0)
      fail($sformatf("%0d results never arrived", expected.size()));
    if (results_checked == 0)
      fail("no result was checked");
    $display("%s: %0d beats accepted, %0d results checked, %0d core resets, at most %0d outstanding, longest latency %0d",
             test_name, accepted_beats, results_checked, core_resets, max_outstanding, max_latency);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
