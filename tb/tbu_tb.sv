// ============================================================================
// tbu_tb.sv    Self-checking top-level testbench of tbu_top
// ============================================================================

`timescale 1ns/1ps

module tbu_tb;

  import tbu_ref_pkg::*;
  import tbu_tb_pkg::*;

  localparam int     ERROR_LIMIT     = 10;
  localparam longint WATCHDOG_CYCLES = 16000;
  localparam int     WAIT_LIMIT      = 4000;
  localparam int     WINDOW_CYCLES   = 768;
  localparam int     QUIET_CYCLES    = 64;
  localparam int     DRAIN_CYCLES    = 12;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  logic         frag_valid [PORTS];
  wire          frag_ready [PORTS];
  logic [255:0] frag_data  [PORTS];
  logic [15:0]  frag_mask  [PORTS];
  logic [6:0]   frag_quad  [PORTS];
  logic [1:0]   frag_index [PORTS];
  logic         frag_group [PORTS];

  logic         request_valid  [PORTS];
  wire          request_ready  [PORTS];
  logic [6:0]   request_quad   [PORTS];
  logic [1:0]   request_index  [PORTS];
  logic         request_group  [PORTS];
  wire          response_valid [PORTS];
  wire  [255:0] response_data  [PORTS];

  wire          resolve_valid;
  logic         resolve_ready;
  wire  [255:0] resolve_data;
  wire          resolve_last;

  logic         tile_start_valid;
  wire          tile_start_ready;
  logic         tile_done_valid;
  wire          tile_done_ready;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  tbu_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .aclk               (aclk),
    .aresetn            (aresetn),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .frag0_valid        (frag_valid[0]),
    .frag0_ready        (frag_ready[0]),
    .frag0_data         (frag_data[0]),
    .frag0_mask         (frag_mask[0]),
    .frag0_quad         (frag_quad[0]),
    .frag0_index        (frag_index[0]),
    .frag0_group        (frag_group[0]),
    .frag1_valid        (frag_valid[1]),
    .frag1_ready        (frag_ready[1]),
    .frag1_data         (frag_data[1]),
    .frag1_mask         (frag_mask[1]),
    .frag1_quad         (frag_quad[1]),
    .frag1_index        (frag_index[1]),
    .frag1_group        (frag_group[1]),
    .frag2_valid        (frag_valid[2]),
    .frag2_ready        (frag_ready[2]),
    .frag2_data         (frag_data[2]),
    .frag2_mask         (frag_mask[2]),
    .frag2_quad         (frag_quad[2]),
    .frag2_index        (frag_index[2]),
    .frag2_group        (frag_group[2]),
    .frag3_valid        (frag_valid[3]),
    .frag3_ready        (frag_ready[3]),
    .frag3_data         (frag_data[3]),
    .frag3_mask         (frag_mask[3]),
    .frag3_quad         (frag_quad[3]),
    .frag3_index        (frag_index[3]),
    .frag3_group        (frag_group[3]),
    .subpass0_req_valid (request_valid[0]),
    .subpass0_req_ready (request_ready[0]),
    .subpass0_req_quad  (request_quad[0]),
    .subpass0_req_index (request_index[0]),
    .subpass0_req_group (request_group[0]),
    .subpass0_rsp_valid (response_valid[0]),
    .subpass0_rsp_data  (response_data[0]),
    .subpass1_req_valid (request_valid[1]),
    .subpass1_req_ready (request_ready[1]),
    .subpass1_req_quad  (request_quad[1]),
    .subpass1_req_index (request_index[1]),
    .subpass1_req_group (request_group[1]),
    .subpass1_rsp_valid (response_valid[1]),
    .subpass1_rsp_data  (response_data[1]),
    .subpass2_req_valid (request_valid[2]),
    .subpass2_req_ready (request_ready[2]),
    .subpass2_req_quad  (request_quad[2]),
    .subpass2_req_index (request_index[2]),
    .subpass2_req_group (request_group[2]),
    .subpass2_rsp_valid (response_valid[2]),
    .subpass2_rsp_data  (response_data[2]),
    .subpass3_req_valid (request_valid[3]),
    .subpass3_req_ready (request_ready[3]),
    .subpass3_req_quad  (request_quad[3]),
    .subpass3_req_index (request_index[3]),
    .subpass3_req_group (request_group[3]),
    .subpass3_rsp_valid (response_valid[3]),
    .subpass3_rsp_data  (response_data[3]),
    .resolve_valid      (resolve_valid),
    .resolve_ready      (resolve_ready),
    .resolve_data       (resolve_data),
    .resolve_last       (resolve_last),
    .tile_start_valid   (tile_start_valid),
    .tile_start_ready   (tile_start_ready),
    .tile_done_valid    (tile_done_valid),
    .tile_done_ready    (tile_done_ready),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    int unsigned tag;
    bit [11:0]   address;
    bit [31:0]   data;
    bit [3:0]    strobe;
  } axi_request_t;

  typedef struct {
    int unsigned tag;
    longint      due;
    bit [1:0]    response;
    bit [31:0]   data;
    bit          data_known;
  } axi_response_t;

  string         test_name;
  int            seed;
  real           period_ns;
  real           clk_high_ns;
  real           clk_low_ns;
  bit            bench_ready;

  tbu_model      model;
  longint        cycle;
  longint        axi_cycle;
  int            errors;
  string         first_error;
  tbu_random     content;
  tbu_random     timing;
  tbu_stimulus   stimulus;

  bit            core_reset_armed;
  bit            axi_reset_armed;
  bit            core_in_reset;
  bit            axi_in_reset;

  // core drivers
  tbu_beat_t     write_shown [PORTS];
  tbu_beat_t     read_shown  [PORTS];
  int            write_gap_percent [PORTS];
  int            read_gap_percent  [PORTS];
  int            resolve_ready_percent;
  int            tile_start_requests;
  int            tile_done_requests;

  // core records
  longint        write_accepted [int unsigned];
  longint        read_accepted  [int unsigned];
  longint        read_returned  [int unsigned];
  int            read_latency   [int unsigned];
  longint        tile_started   [int];
  longint        tile_done_at   [int];
  longint        resolve_first  [int];
  longint        resolve_final  [int];
  longint        last_write_of  [BUFFERS];
  longint        last_answer_of [BUFFERS];
  longint        last_final;
  longint        last_ignored_done;
  longint        window_start;
  longint        window_end;
  int            window_beats;
  int            beats_in_axi_reset;
  bit            resolve_stalled;
  bit [255:0]    stalled_data;
  bit            stalled_last;
  int            start_offered;
  int            done_offered;

  // AXI drivers and records
  axi_request_t  axi_write_queue[$];
  axi_request_t  axi_read_queue[$];
  axi_request_t  axi_write_shown;
  axi_request_t  axi_read_shown;
  axi_response_t write_responses[$];
  axi_response_t read_responses[$];
  bit [1:0]      axi_response [int unsigned];
  bit [31:0]     axi_data     [int unsigned];
  longint        axi_accepted [int unsigned];
  bit            axi_lost     [int unsigned];
  int            bready_percent;
  int            rready_percent;
  bit            bvalid_stalled;
  bit [1:0]      bresp_stalled;
  bit            rvalid_stalled;
  bit [1:0]      rresp_stalled;
  bit [31:0]     rdata_stalled;
  int            write_offered;
  int            read_offered;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void fail(string reason);
    errors++;
    if (errors == 1)
      first_error = reason;
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $error("%s", reason);
    if (errors >= ERROR_LIMIT)
      $finish;
  endfunction

  function automatic void note(string text);
    $display("NOTE %s (cycle %0d)", text, cycle);
  endfunction

  function automatic void finish_run();
    for (int p = 0; p < PORTS; p++) begin
      if (stimulus.write_queue[p].size() != 0 || stimulus.read_queue[p].size() != 0)
        fail($sformatf("port %0d still holds %0d writes and %0d reads at the end", p,
                       stimulus.write_queue[p].size(), stimulus.read_queue[p].size()));
      if (model.expected[p].size() != 0)
        fail($sformatf("subpass%0d still owes %0d responses at the end", p, model.expected[p].size()));
    end
    if (axi_write_queue.size() != 0 || axi_read_queue.size() != 0)
      fail("AXI requests left at the end");
    $display("Run %s ended at cycle %0d: %0d reads answered, %0d channels and %0d resolve bits compared",
             test_name, cycle, model.reads_answered, model.channels_compared, model.resolve_bits_compared);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  // ==========================================================================
  // Clocks and start-up
  // ==========================================================================

  function automatic void initialize();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_high_ns   = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns    = period_ns - clk_high_ns;
    content       = new(64'h9E37_79B9_7F4A_7C15 ^ 64'(seed));
    timing        = new(64'hC2B2_AE3D_27D4_EB4F ^ (64'(seed) << 17));
    stimulus      = new(content);

    model            = new();
    cycle            = 0;
    axi_cycle        = 0;
    errors           = 0;
    first_error      = "";
    core_reset_armed = 1'b0;
    axi_reset_armed  = 1'b0;
    core_in_reset    = 1'b0;
    axi_in_reset     = 1'b0;
    last_ignored_done = -1;
    last_write_of    = '{default: -1};
    last_answer_of   = '{default: -1};
    last_final       = -1;
    window_start     = 0;
    window_end       = 0;
    window_beats     = 0;
    beats_in_axi_reset = 0;
    resolve_stalled  = 1'b0;
    stalled_data     = '0;
    stalled_last     = 1'b0;
    start_offered    = 0;
    done_offered     = 0;
    write_offered    = 0;
    read_offered     = 0;
    resolve_ready_percent = 100;
    tile_start_requests   = 0;
    tile_done_requests    = 0;
    bready_percent   = 100;
    rready_percent   = 100;
    bvalid_stalled   = 1'b0;
    bresp_stalled    = 2'b00;
    rvalid_stalled   = 1'b0;
    rresp_stalled    = 2'b00;
    rdata_stalled    = 32'h0;
    axi_write_shown  = '{default: 0};
    axi_read_shown   = '{default: 0};

    clk              = 1'b0;
    aclk             = 1'b0;
    rst_n            = 1'b0;
    aresetn          = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = 20'h0;
    for (int p = 0; p < PORTS; p++) begin
      write_gap_percent[p] = 0;
      read_gap_percent[p]  = 0;
      write_shown[p]       = '0;
      read_shown[p]        = '0;
      frag_valid[p]        = 1'b0;
      frag_data[p]         = '0;
      frag_mask[p]         = '0;
      frag_quad[p]         = '0;
      frag_index[p]        = '0;
      frag_group[p]        = 1'b0;
      request_valid[p]     = 1'b0;
      request_quad[p]      = '0;
      request_index[p]     = '0;
      request_group[p]     = 1'b0;
    end
    resolve_ready    = 1'b1;
    tile_start_valid = 1'b0;
    tile_done_valid  = 1'b0;
    s_axi_awvalid    = 1'b0;
    s_axi_awaddr     = 12'h0;
    s_axi_wvalid     = 1'b0;
    s_axi_wdata      = 32'h0;
    s_axi_wstrb      = 4'h0;
    s_axi_bready     = 1'b1;
    s_axi_arvalid    = 1'b0;
    s_axi_araddr     = 12'h0;
    s_axi_rready     = 1'b1;
  endfunction

  // The AXI clock toggles on every rising core edge, so both rise together.
  initial begin : clock_generator
    initialize();
    bench_ready = 1'b1;
    forever begin
      #(clk_low_ns);
      clk  = 1'b1;
      aclk = ~aclk;
      #(clk_high_ns);
      clk  = 1'b0;
    end
  end

  // ==========================================================================
  // Core monitor and drivers
  // ==========================================================================

  function automatic bit core_outputs_active();
    bit active;
    active = resolve_valid || tile_start_ready || tile_done_ready;
    for (int p = 0; p < PORTS; p++)
      active |= frag_ready[p] || request_ready[p] || response_valid[p];
    return active;
  endfunction

  function automatic void core_responses();
    tbu_read_t answer;
    string     message;
    for (int p = 0; p < PORTS; p++) begin
      if (!response_valid[p])
        continue;
      if (model.expected[p].size() == 0) begin
        fail($sformatf("subpass%0d_rsp_valid with no read outstanding", p));
        continue;
      end
      message = model.response(p, cycle, response_data[p], answer);
      if (message != "")
        fail(message);
      read_returned[answer.beat.tag] = cycle;
      read_latency[answer.beat.tag]  = int'(cycle - answer.cycle);
      last_answer_of[answer.buffer]  = cycle;
    end
  endfunction

  function automatic void core_beats(bit [PORTS-1:0] write_take, bit [PORTS-1:0] read_take);
    string message;
    if ((write_take | read_take) != '0) begin
      message = model.accept(cycle, write_take, write_shown, read_take, read_shown);
      if (message != "")
        fail(message);
    end
    if (write_take != '0 && model.render_buffer() >= 0)
      last_write_of[model.render_buffer()] = cycle;
    for (int p = 0; p < PORTS; p++) begin
      if (write_take[p]) begin
        write_accepted[write_shown[p].tag] = cycle;
        void'(stimulus.write_queue[p].pop_front());
        if (cycle >= window_start && cycle < window_end)
          window_beats++;
        if (!aresetn)
          beats_in_axi_reset++;
      end
      if (read_take[p]) begin
        read_accepted[read_shown[p].tag] = cycle;
        void'(stimulus.read_queue[p].pop_front());
        if (!aresetn)
          beats_in_axi_reset++;
      end
    end
  endfunction

  // Counts edges at which a tile handshake was due and did not happen. The
  // reset synchronizer's two edges are allowed on top of the eight cycles.
  function automatic void tile_control_timing();
    if (tile_done_valid && !tile_done_ready)
      done_offered++;
    else
      done_offered = 0;
    if (done_offered > 10)
      fail("tile_done_ready stayed low for more than 8 cycles");
    if (tile_start_valid && !tile_start_ready && model.render_buffer() < 0 && model.free_buffer() >= 0)
      start_offered++;
    else
      start_offered = 0;
    if (start_offered > 10)
      fail("tile_start_ready stayed low for more than 8 cycles with a buffer free and none in render");
  endfunction

  function automatic void core_tile_control();
    string message;
    int    buffer;
    if (tile_done_valid && tile_done_ready) begin
      buffer = model.tile_done();
      if (buffer >= 0)
        tile_done_at[model.tile_of_buffer[buffer]] = cycle;
      else
        last_ignored_done = cycle;
      tile_done_requests--;
    end
    if (tile_start_valid && tile_start_ready) begin
      message = model.tile_start(buffer);
      if (message != "")
        fail(message);
      else
        tile_started[model.tile_of_buffer[buffer]] = cycle;
      tile_start_requests--;
    end
  endfunction

  // A drain that ends late changes no data, so a quiet tile is held to a
  // bound. Its first beat must be valid within DRAIN_CYCLES of the last of
  // its tile_done, the older tile's last beat and its last response. A tile
  // with a write in the QUIET_CYCLES before is not judged, because retires
  // are not seen at the pins.
  function automatic void drain_timing(int tile, int buffer);
    longint ready_at;
    if (!tile_done_at.exists(tile))
      return;
    ready_at = tile_done_at[tile];
    if (last_final > ready_at)
      ready_at = last_final;
    if (ready_at - last_write_of[buffer] < QUIET_CYCLES)
      return;
    if (last_answer_of[buffer] > ready_at)
      ready_at = last_answer_of[buffer];
    if (cycle - ready_at > DRAIN_CYCLES)
      fail($sformatf("first resolve beat of tile %0d (buffer %0d) valid %0d cycles after its drain could end, limit %0d",
                     tile, buffer, cycle - ready_at, DRAIN_CYCLES));
  endfunction

  function automatic void core_resolve();
    string message;
    int    tile;
    bit    handshake;
    bit    first_beat;
    bit    final_beat;
    if (resolve_stalled && (!resolve_valid || resolve_data != stalled_data || resolve_last != stalled_last))
      fail("resolve beat withdrawn or changed before its handshake");
    resolve_stalled = 1'b0;
    if (!resolve_valid)
      return;
    tile = (model.order.size() > 0) ? model.tile_of_buffer[model.order[0]] : -1;
    if (tile >= 0 && !model.resolve_seen)
      drain_timing(tile, model.order[0]);
    message = model.resolve(resolve_ready, resolve_data, resolve_last, handshake, first_beat, final_beat);
    if (message != "")
      fail(message);
    if (first_beat)
      resolve_first[tile] = cycle;
    if (final_beat) begin
      resolve_final[tile] = cycle;
      last_final          = cycle;
    end
    if (!resolve_ready) begin
      resolve_stalled = 1'b1;
      stalled_data    = resolve_data;
      stalled_last    = resolve_last;
    end
  endfunction

  function automatic void core_drive(bit [PORTS-1:0] write_take, bit [PORTS-1:0] read_take);
    for (int p = 0; p < PORTS; p++) begin
      if (write_take[p] || !frag_valid[p]) begin
        if (stimulus.write_queue[p].size() > 0 && !timing.chance(write_gap_percent[p])) begin
          write_shown[p] = stimulus.write_queue[p][0];
          frag_valid[p] <= 1'b1;
          frag_quad[p]  <= write_shown[p].quad;
          frag_index[p] <= write_shown[p].index;
          frag_group[p] <= write_shown[p].group;
          frag_mask[p]  <= write_shown[p].mask;
          frag_data[p]  <= write_shown[p].data;
        end else begin
          frag_valid[p] <= 1'b0;
        end
      end
      if (read_take[p] || !request_valid[p]) begin
        if (stimulus.read_queue[p].size() > 0 && !timing.chance(read_gap_percent[p])) begin
          read_shown[p] = stimulus.read_queue[p][0];
          request_valid[p] <= 1'b1;
          request_quad[p]  <= read_shown[p].quad;
          request_index[p] <= read_shown[p].index;
          request_group[p] <= read_shown[p].group;
        end else begin
          request_valid[p] <= 1'b0;
        end
      end
    end
    tile_start_valid <= (tile_start_requests > 0);
    tile_done_valid  <= (tile_done_requests > 0);
    resolve_ready    <= timing.chance(resolve_ready_percent);
  endfunction

  always @(posedge clk) begin : core_edge
    bit [PORTS-1:0] write_take;
    bit [PORTS-1:0] read_take;

    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      $finish;
    end

    for (int p = 0; p < PORTS; p++) begin
      write_take[p] = frag_valid[p] && frag_ready[p];
      read_take[p]  = request_valid[p] && request_ready[p];
    end

    if (!rst_n) begin
      if (core_reset_armed && core_outputs_active())
        fail("a core ready or valid output is high while rst_n is low");
      if (!core_in_reset) begin
        model.core_reset(cycle);
        resolve_stalled = 1'b0;
        core_in_reset   = 1'b1;
      end
      write_take    = '0;
      read_take     = '0;
      done_offered  = 0;
      start_offered = 0;
    end else begin
      if (core_in_reset) begin
        core_in_reset       = 1'b0;
        model.core_in_reset = 1'b0;
      end
      core_responses();
      core_beats(write_take, read_take);
      tile_control_timing();
      core_tile_control();
      core_resolve();
    end

    core_drive(write_take, read_take);
  end

  // ==========================================================================
  // AXI4-Lite monitor and drivers
  // ==========================================================================

  function automatic void axi_write_responses();
    if (bvalid_stalled && (!s_axi_bvalid || s_axi_bresp != bresp_stalled))
      fail("bvalid withdrawn or bresp changed before bready");
    bvalid_stalled = 1'b0;
    if (write_responses.size() > 0 && write_responses[0].due == axi_cycle && !s_axi_bvalid)
      fail("bvalid is not high in the aclk cycle after the write handshake");
    if (!s_axi_bvalid)
      return;
    if (write_responses.size() == 0) begin
      fail("bvalid with no write outstanding");
      return;
    end
    if (s_axi_bresp != write_responses[0].response)
      fail($sformatf("write to 0x%03h answered bresp %0d, expected %0d", axi_write_shown.address,
                     s_axi_bresp, write_responses[0].response));
    if (s_axi_bready) begin
      axi_response[write_responses[0].tag] = s_axi_bresp;
      void'(write_responses.pop_front());
    end else begin
      bvalid_stalled = 1'b1;
      bresp_stalled  = s_axi_bresp;
    end
  endfunction

  function automatic void axi_read_responses();
    if (rvalid_stalled && (!s_axi_rvalid || s_axi_rresp != rresp_stalled || s_axi_rdata != rdata_stalled))
      fail("rvalid withdrawn or the read response changed before rready");
    rvalid_stalled = 1'b0;
    if (read_responses.size() > 0 && read_responses[0].due == axi_cycle && !s_axi_rvalid)
      fail("rvalid is not high in the aclk cycle after the read handshake");
    if (!s_axi_rvalid)
      return;
    if (read_responses.size() == 0) begin
      fail("rvalid with no read outstanding");
      return;
    end
    if (s_axi_rresp != read_responses[0].response)
      fail($sformatf("read tag %0d answered rresp %0d, expected %0d", read_responses[0].tag, s_axi_rresp,
                     read_responses[0].response));
    if (read_responses[0].data_known && s_axi_rdata != read_responses[0].data)
      fail($sformatf("read tag %0d returned 0x%08h, expected 0x%08h", read_responses[0].tag, s_axi_rdata,
                     read_responses[0].data));
    if (s_axi_rready) begin
      axi_response[read_responses[0].tag] = s_axi_rresp;
      axi_data[read_responses[0].tag]     = s_axi_rdata;
      void'(read_responses.pop_front());
    end else begin
      rvalid_stalled = 1'b1;
      rresp_stalled  = s_axi_rresp;
      rdata_stalled  = s_axi_rdata;
    end
  endfunction

  // A request offered with no response waiting must be taken within 4 aclk cycles.
  function automatic void axi_request_timing(bit write_take, bit read_take);
    if (s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !write_take)
      write_offered++;
    else
      write_offered = 0;
    if (write_offered > 4)
      fail("a write was not accepted within 4 aclk cycles");
    if (s_axi_arvalid && !s_axi_rvalid && !read_take)
      read_offered++;
    else
      read_offered = 0;
    if (read_offered > 4)
      fail("a read was not accepted within 4 aclk cycles");
  endfunction

  function automatic void axi_requests(bit address_take, bit data_take, bit read_take);
    axi_response_t reply;
    bit [31:0]     value;
    bit [1:0]      response;
    bit            known;

    // A read and a write taken at one edge: the read sees the old value.
    if (read_take) begin
      if (s_axi_rvalid && !s_axi_rready)
        fail("read address accepted while a read response waits");
      model.register_read(axi_read_shown.address, value, response, known);
      reply.tag        = axi_read_shown.tag;
      reply.due        = axi_cycle + 1;
      reply.response   = response;
      reply.data       = value;
      reply.data_known = known;
      read_responses.push_back(reply);
      axi_accepted[axi_read_shown.tag] = axi_cycle;
      void'(axi_read_queue.pop_front());
    end

    if (address_take || data_take) begin
      if (!(address_take && data_take))
        fail("awready and wready differ while awvalid and wvalid are both high");
      if (s_axi_bvalid && !s_axi_bready)
        fail("write accepted while a write response waits");
      response = model.register_write(axi_write_shown.address, axi_write_shown.data, axi_write_shown.strobe);
      reply.tag        = axi_write_shown.tag;
      reply.due        = axi_cycle + 1;
      reply.response   = response;
      reply.data       = 32'h0;
      reply.data_known = 1'b0;
      write_responses.push_back(reply);
      axi_accepted[axi_write_shown.tag] = axi_cycle;
      void'(axi_write_queue.pop_front());
    end
  endfunction

  function automatic void axi_drive(bit write_take, bit read_take);
    if (write_take || !s_axi_awvalid) begin
      if (axi_write_queue.size() > 0) begin
        axi_write_shown = axi_write_queue[0];
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid  <= 1'b1;
        s_axi_awaddr  <= axi_write_shown.address;
        s_axi_wdata   <= axi_write_shown.data;
        s_axi_wstrb   <= axi_write_shown.strobe;
      end else begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
      end
    end
    if (read_take || !s_axi_arvalid) begin
      if (axi_read_queue.size() > 0) begin
        axi_read_shown = axi_read_queue[0];
        s_axi_arvalid <= 1'b1;
        s_axi_araddr  <= axi_read_shown.address;
      end else begin
        s_axi_arvalid <= 1'b0;
      end
    end
    s_axi_bready <= timing.chance(bready_percent);
    s_axi_rready <= timing.chance(rready_percent);
  endfunction

  always @(posedge aclk) begin : axi_edge
    bit address_take;
    bit data_take;
    bit read_take;

    axi_cycle++;
    address_take = s_axi_awvalid && s_axi_awready;
    data_take    = s_axi_wvalid && s_axi_wready;
    read_take    = s_axi_arvalid && s_axi_arready;

    if (!aresetn) begin
      if (axi_reset_armed && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("an AXI ready or valid output is high while aresetn is low");
      if (!axi_in_reset) begin
        model.axi_reset();
        foreach (write_responses[i])
          axi_lost[write_responses[i].tag] = 1'b1;
        foreach (read_responses[i])
          axi_lost[read_responses[i].tag] = 1'b1;
        write_responses.delete();
        read_responses.delete();
        bvalid_stalled = 1'b0;
        rvalid_stalled = 1'b0;
        axi_in_reset   = 1'b1;
      end
      address_take = 1'b0;
      data_take    = 1'b0;
      read_take    = 1'b0;
      write_offered = 0;
      read_offered  = 0;
    end else begin
      axi_in_reset = 1'b0;
      axi_request_timing(address_take, read_take);
      axi_write_responses();
      axi_read_responses();
      axi_requests(address_take, data_take, read_take);
    end

    axi_drive(address_take || data_take, read_take);
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic step(inout int budget, input string what);
    @(negedge clk);
    budget--;
    if (budget <= 0) begin
      fail({"timed out waiting for ", what});
      $finish;
    end
  endtask

  function automatic bit core_quiet();
    for (int p = 0; p < PORTS; p++)
      if (stimulus.write_queue[p].size() != 0 || stimulus.read_queue[p].size() != 0 || model.expected[p].size() != 0 ||
          frag_valid[p] || request_valid[p])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_core_quiet(int extra);
    int budget;
    budget = WAIT_LIMIT;
    while (!core_quiet())
      step(budget, "the core ports to finish their beats");
    repeat (extra) @(negedge clk);
  endtask

  task automatic wait_port_written(int port);
    int budget;
    budget = WAIT_LIMIT;
    while (stimulus.write_queue[port].size() != 0 || frag_valid[port])
      step(budget, $sformatf("frag%0d to accept its beats", port));
  endtask

  task automatic wait_read_accepted(int unsigned tag);
    int budget;
    budget = WAIT_LIMIT;
    while (!read_accepted.exists(tag))
      step(budget, $sformatf("read tag %0d to be accepted", tag));
  endtask

  task automatic wait_read_returned(int unsigned tag);
    int budget;
    budget = WAIT_LIMIT;
    while (!read_returned.exists(tag))
      step(budget, $sformatf("the response of read tag %0d", tag));
  endtask

  task automatic start_tile();
    int budget;
    budget = WAIT_LIMIT;
    tile_start_requests++;
    while (tile_start_requests > 0)
      step(budget, "a tile_start handshake");
  endtask

  task automatic finish_tile();
    int budget;
    budget = WAIT_LIMIT;
    tile_done_requests++;
    while (tile_done_requests > 0)
      step(budget, "a tile_done handshake");
  endtask

  task automatic wait_resolved(int count);
    int budget;
    budget = WAIT_LIMIT;
    while (model.tiles_resolved < count)
      step(budget, $sformatf("tile resolve number %0d", count));
  endtask

  // ==========================================================================
  // AXI4-Lite helpers
  // ==========================================================================

  function automatic int unsigned axi_send_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    axi_request_t request;
    request.tag     = stimulus.take_tag();
    request.address = address;
    request.data    = data;
    request.strobe  = strobe;
    axi_write_queue.push_back(request);
    return request.tag;
  endfunction

  function automatic int unsigned axi_send_read(bit [11:0] address);
    axi_request_t request;
    request.tag     = stimulus.take_tag();
    request.address = address;
    request.data    = 32'h0;
    request.strobe  = 4'h0;
    axi_read_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic axi_wait(int unsigned tag);
    int budget;
    budget = WAIT_LIMIT;
    while (!axi_response.exists(tag) && !axi_lost.exists(tag))
      step(budget, $sformatf("AXI request tag %0d", tag));
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected);
    int unsigned tag;
    tag = axi_send_write(address, data, strobe);
    axi_wait(tag);
    if (axi_lost.exists(tag))
      fail($sformatf("write to 0x%03h lost its response", address));
    else if (axi_response[tag] != expected)
      fail($sformatf("write of 0x%08h strobe %b to 0x%03h answered %0d, expected %0d", data, strobe, address,
                     axi_response[tag], expected));
  endtask

  task automatic axi_read(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, bit [1:0] expected_response);
    int unsigned tag;
    tag = axi_send_read(address);
    axi_wait(tag);
    if (axi_lost.exists(tag))
      fail($sformatf("read of 0x%03h lost its response", address));
    else if (axi_response[tag] != expected_response || ((axi_data[tag] ^ expected) & mask) != 32'h0)
      fail($sformatf("read of 0x%03h returned 0x%08h response %0d, expected 0x%08h (mask 0x%08h) response %0d",
                     address, axi_data[tag], axi_response[tag], expected, mask, expected_response));
  endtask

  task automatic check_register(bit [11:0] address, bit [31:0] expected);
    axi_read(address, expected, 32'hFFFF_FFFF, RESPONSE_OKAY);
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  // The reset pin falls 200 ps ahead of a clock edge, so a registered ready
  // would still be high at that edge without the reset gating.
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns - 0.2);
    rst_n = 1'b0;
    #0.02;
    if (core_outputs_active())
      fail("a core ready or valid output stayed high after rst_n fell");
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic assert_axi_reset();
    @(posedge aclk);
    #(2.0 * period_ns - 0.2);
    aresetn = 1'b0;
    #0.02;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("an AXI ready or valid output stayed high after aresetn fell");
  endtask

  task automatic release_axi_reset(int cycles);
    repeat (cycles) @(posedge aclk);
    #(period_ns * 0.7);
    aresetn = 1'b1;
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  // Four beats a quad (G-buffer pass) or one beat a quad (lighting pass),
  // full masks, every port busy in every cycle.
  task automatic run_workload(bit lighting);
    int unsigned first_tags [PORTS];
    longint      first_accept;
    int          budget;
    int          tag;
    real         rate;

    start_tile();

    // Partial writes to every slice ahead of the window. Slice 0 of each port
    // goes last, so that its stall runs straight into the first full writes.
    for (int p = 0; p < PORTS; p++)
      for (int s = 1; s >= 0; s--)
        for (int n = 0; n < 4; n++)
          void'(stimulus.write_random(p, stimulus.spread_quad(s + 2 * (n / 2)), n, 1'b0, 16'h1111 << n));

    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 1024; n++) begin
        if (lighting)
          tag = stimulus.write_random(p, stimulus.spread_quad(n % QUADS_PER_PORT), 0, 1'b0, 16'hFFFF);
        else
          tag = stimulus.write_random(p, stimulus.spread_quad((n / 4) % QUADS_PER_PORT), n % 4, 1'b0, 16'hFFFF);
        if (n == 0)
          first_tags[p] = tag;
      end

    budget = WAIT_LIMIT;
    for (int p = 0; p < PORTS; p++)
      while (!write_accepted.exists(first_tags[p]))
        step(budget, "the first workload beats");
    first_accept = 0;
    for (int p = 0; p < PORTS; p++)
      if (write_accepted[first_tags[p]] > first_accept)
        first_accept = write_accepted[first_tags[p]];
    window_start = first_accept + 32;
    window_end   = window_start + WINDOW_CYCLES;
    while (cycle < window_end)
      step(budget, "the end of the measurement window");
    rate = real'(window_beats) / real'(WINDOW_CYCLES);
    $display("FIGURE quad_writes_per_cycle %0.3f", rate);
    if (window_beats < PORTS * WINDOW_CYCLES)
      fail($sformatf("%0d quad writes accepted in %0d cycles, expected %0d", window_beats, WINDOW_CYCLES,
                     PORTS * WINDOW_CYCLES));
    wait_core_quiet(8);

    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 16; n++)
        void'(stimulus.read(p, stimulus.spread_quad(content.below(QUADS_PER_PORT)), content.below(4), 1'(n % 2)));
    wait_core_quiet(0);
    finish_tile();
    wait_resolved(1);
  endtask

  // ==========================================================================
  // Subpass latency and full-tile addressing
  // ==========================================================================

  // Back-to-back writes to new quads hold only six tracker entries. Each burst
  // opens with partial writes that stall in the bank stage, five to one slice
  // and four to the other, and runs two to nine quads past eight, so that all
  // eight entries are taken when the last eight quads issue.
  task automatic tracker_bursts();
    bit [6:0]    quads [PORTS][$];
    int unsigned write_tags [PORTS][$];
    int unsigned read_tags [$];
    int unsigned read_writes [$];
    int unsigned first_reads [$];
    int          length;
    int          first;
    int          waited;
    bit [5:0]    base;
    bit [6:0]    quad;
    bit [6:0]    ones;
    bit [6:0]    zeros;
    bit          slice;
    bit          invert;

    for (int round = 0; round < 32; round++) begin
      length = 10 + round % 8;
      first  = length - 1 - (round / 8) % 2;
      invert = (round >= 16);

      // quads, the last eight varying every bit
      for (int p = 0; p < PORTS; p++)
        do begin
          base = 6'(content.below(64));
          quads[p].delete();
          ones  = 7'h7F;
          zeros = 7'h7F;
          for (int i = 0; i < length; i++) begin
            slice = (i < 5) ? 1'b0 : (i < 9) ? 1'b1 : 1'(i % 2 == 0);
            quad  = {slice, base + 6'(37 * i)} ^ {7{invert}};
            quads[p].push_back(quad);
            if (i >= length - 8) begin
              ones  &= quad;
              zeros &= ~quad;
            end
          end
        end while (ones != 7'h00 || zeros != 7'h00);

      for (int p = 0; p < PORTS; p++) begin
        write_tags[p].delete();
        foreach (quads[p][i])
          write_tags[p].push_back(stimulus.write_random(p, quads[p][i], round % 4, 1'b0,
                                                        (round % 2 == 0) ? 16'h1111 : 16'h2222));
      end
      for (int p = 0; p < PORTS; p++)
        wait_port_written(p);

      // reads of the last eight quads, the last or second last first
      for (int p = 0; p < PORTS; p++) begin
        first_reads.push_back(stimulus.read(p, quads[p][first], round % 4, 1'b0));
        read_tags.push_back(first_reads[$]);
        read_writes.push_back(write_tags[p][first]);
        for (int i = length - 8; i < length; i++)
          if (i != first) begin
            read_tags.push_back(stimulus.read(p, quads[p][i], round % 4, 1'b0));
            read_writes.push_back(write_tags[p][i]);
          end
      end
      wait_core_quiet(2);
    end

    // a read issues only after its write retires, 6 cycles after acceptance
    foreach (read_tags[i])
      if (read_returned[read_tags[i]] - write_accepted[read_writes[i]] < 12)
        fail($sformatf("read tag %0d returned %0d cycles after the write to its quad was accepted, at least 12 expected",
                       read_tags[i], read_returned[read_tags[i]] - write_accepted[read_writes[i]]));
    waited = 0;
    foreach (first_reads[i])
      if (read_latency[first_reads[i]] > 6)
        waited++;
    note($sformatf("tracker bursts: %0d of %0d first reads waited for their writes", waited, first_reads.size()));
    if (waited == 0)
      fail("no read behind a tracker burst had to wait for its write");
  endtask

  task automatic run_subpass();
    int unsigned tags [PORTS];
    int unsigned tag;
    int          worst;
    int          budget;
    bit [6:0]    stress_quads [PORTS][12];
    int unsigned stress_tags [PORTS][12];
    int unsigned stress_reads [$];
    int          waited;

    axi_write(ADDRESS_FORMAT, 32'h0000_3210, 4'hF, RESPONSE_OKAY);
    start_tile();
    stimulus.fill(1'b0, 4'hF, QUADS_PER_PORT);
    wait_core_quiet(16);

    // uncontended reads, one port at a time and then all ports together
    worst = 0;
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 8; n++) begin
        tag = stimulus.read(p, stimulus.spread_quad(content.below(QUADS_PER_PORT)), n % 4, 1'(n / 4));
        wait_read_returned(tag);
        if (read_latency[tag] > worst)
          worst = read_latency[tag];
        repeat (2) @(negedge clk);
      end
    for (int n = 0; n < 8; n++) begin
      for (int p = 0; p < PORTS; p++)
        tags[p] = stimulus.read(p, stimulus.spread_quad(content.below(QUADS_PER_PORT)), content.below(4), 1'(n % 2));
      for (int p = 0; p < PORTS; p++) begin
        wait_read_returned(tags[p]);
        if (read_latency[tags[p]] > worst)
          worst = read_latency[tags[p]];
      end
      repeat (2) @(negedge clk);
    end
    $display("FIGURE subpass_latency_cycles %0d", worst);
    if (worst > 8)
      fail($sformatf("uncontended subpass read took %0d cycles, limit 8", worst));
    budget = WAIT_LIMIT;

    // reads of quads whose writes are in flight, with most tracker entries taken
    for (int round = 0; round < 12; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < 12; j++) begin
          stress_quads[p][j] = stimulus.spread_quad(content.below(QUADS_PER_PORT));
          stress_tags[p][j]  = stimulus.write_random(p, stress_quads[p][j], round % 4, 1'b0, 16'hFFFF);
        end
      for (int p = 0; p < PORTS; p++)
        while (!write_accepted.exists(stress_tags[p][4 + round % 6]))
          step(budget, "writes ahead of the reads");
      for (int p = 0; p < PORTS; p++)
        for (int j = 4 + round % 6; j < 12; j++)
          stress_reads.push_back(stimulus.read(p, stress_quads[p][j], round % 4, 1'(j % 2)));
      wait_core_quiet(0);
    end
    waited = 0;
    foreach (stress_reads[i])
      if (read_latency[stress_reads[i]] > 6)
        waited++;
    if (waited == 0)
      fail("no read behind the writes in flight had to wait for them");

    // every tracker entry of every port in use
    tracker_bursts();

    // every word of the tile, read back as quad groups and as pixel groups
    stimulus.read_all(1'b0, QUADS_PER_PORT);
    stimulus.read_all(1'b1, QUADS_PER_PORT);
    wait_core_quiet(0);
    finish_tile();

    axi_write(ADDRESS_FORMAT, 32'h0000_0124, 4'hF, RESPONSE_OKAY);
    axi_write(ADDRESS_RESOLVE, 32'h0000_0002, 4'hF, RESPONSE_OKAY);
    start_tile();
    stimulus.fill(1'b1, 4'hF, QUADS_PER_PORT);
    wait_core_quiet(4);
    stimulus.read_all(1'b0, QUADS_PER_PORT);
    stimulus.read_all(1'b1, QUADS_PER_PORT);
    wait_core_quiet(0);
    finish_tile();
    wait_resolved(2);
  endtask

  // ==========================================================================
  // Resolve
  // ==========================================================================

  task automatic run_resolve();
    longint cycles;

    axi_write(ADDRESS_RESOLVE, 32'h0000_0001, 4'hF, RESPONSE_OKAY);
    start_tile();
    stimulus.fill(1'b0, 4'b0011, QUADS_PER_PORT);
    wait_core_quiet(4);
    resolve_ready_percent = 100;
    finish_tile();
    wait_resolved(1);
    cycles = resolve_final[0] - resolve_first[0] + 1;
    $display("FIGURE resolve_cycles %0d", cycles);
    if (cycles > RESOLVE_BEATS)
      fail($sformatf("resolve took %0d cycles with resolve_ready high, limit %0d", cycles, RESOLVE_BEATS));
    repeat (8) @(negedge clk);
    check_register(ADDRESS_TILES, 32'd1);

    // random backpressure on the second tile
    axi_write(ADDRESS_RESOLVE, 32'h0000_0003, 4'hF, RESPONSE_OKAY);
    start_tile();
    stimulus.fill(1'b1, 4'hF, QUADS_PER_PORT);
    wait_core_quiet(4);
    resolve_ready_percent = 45;
    finish_tile();
    wait_resolved(2);
    repeat (8) @(negedge clk);
    check_register(ADDRESS_TILES, 32'd2);
    check_register(ADDRESS_STATUS, 32'h0000_0000);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Tries a write and a read of one register at several skews, so that the
  // handshakes meet in one aclk cycle whatever the ready timing.
  task automatic same_cycle_case(bit [11:0] address, bit [31:0] first_value, bit [31:0] second_value);
    int unsigned write_tag;
    int unsigned read_tag;
    bit [31:0]   old_value;
    bit [31:0]   new_value;
    bit          met;
    int          skews [5] = '{0, 1, -1, 2, -2};

    met = 1'b0;
    foreach (skews[i]) begin
      new_value = (i % 2 == 0) ? first_value : second_value;
      old_value = (address == ADDRESS_FORMAT) ? model.format_register : model.resolve_register;
      @(negedge aclk);
      if (skews[i] >= 0) begin
        write_tag = axi_send_write(address, new_value, 4'hF);
        repeat (skews[i]) @(negedge aclk);
        read_tag = axi_send_read(address);
      end else begin
        read_tag = axi_send_read(address);
        repeat (-skews[i]) @(negedge aclk);
        write_tag = axi_send_write(address, new_value, 4'hF);
      end
      axi_wait(write_tag);
      axi_wait(read_tag);
      if (axi_accepted[write_tag] == axi_accepted[read_tag]) begin
        met = 1'b1;
        if (axi_data[read_tag] != old_value)
          fail($sformatf("read of 0x%03h in the cycle of a write returned 0x%08h, expected the old 0x%08h",
                         address, axi_data[read_tag], old_value));
      end
    end
    if (!met)
      fail($sformatf("a read and a write of 0x%03h were never accepted in one cycle", address));
  endtask

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [1:0]  response;
  } register_step_t;

  register_step_t register_script [$];

  function automatic void expect_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] response);
    register_script.push_back('{1'b1, address, data, strobe, response});
  endfunction

  function automatic void expect_read(bit [11:0] address, bit [31:0] data, bit [1:0] response);
    register_script.push_back('{1'b0, address, data, 4'h0, response});
  endfunction

  function automatic void build_register_script();
    // defaults
    expect_read(ADDRESS_FORMAT, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_RESOLVE, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_STATUS, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_TILES, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_DONE_IGNORED, 32'h0, RESPONSE_OKAY);

    // read and write
    expect_write(ADDRESS_FORMAT, 32'h0000_4321, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_FORMAT, 32'h0000_4321, RESPONSE_OKAY);
    expect_write(ADDRESS_FORMAT, 32'hFFFF_8888, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_FORMAT, 32'h0000_0000, RESPONSE_OKAY);
    expect_write(ADDRESS_FORMAT, 32'h0000_3412, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_FORMAT, 32'h0000_3412, RESPONSE_OKAY);
    expect_write(ADDRESS_RESOLVE, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_RESOLVE, 32'h0000_0003, RESPONSE_OKAY);
    expect_write(ADDRESS_RESOLVE, 32'h0000_0001, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_RESOLVE, 32'h0000_0001, RESPONSE_OKAY);

    // byte strobes
    expect_write(ADDRESS_FORMAT, 32'h0000_0000, 4'b0010, RESPONSE_OKAY);
    expect_read(ADDRESS_FORMAT, 32'h0000_0012, RESPONSE_OKAY);
    expect_write(ADDRESS_FORMAT, 32'h0000_4343, 4'b0001, RESPONSE_OKAY);
    expect_read(ADDRESS_FORMAT, 32'h0000_0043, RESPONSE_OKAY);
    expect_write(ADDRESS_FORMAT, 32'h0000_4444, 4'b0000, RESPONSE_OKAY);
    expect_read(ADDRESS_FORMAT, 32'h0000_0043, RESPONSE_OKAY);
    expect_write(ADDRESS_FORMAT, 32'hFFFF_2100, 4'b1110, RESPONSE_OKAY);
    expect_read(ADDRESS_FORMAT, 32'h0000_2143, RESPONSE_OKAY);
    expect_write(ADDRESS_RESOLVE, 32'h0000_0302, 4'b0010, RESPONSE_OKAY);
    expect_read(ADDRESS_RESOLVE, 32'h0000_0001, RESPONSE_OKAY);

    // reserved format codes in enabled bytes
    expect_write(ADDRESS_FORMAT, 32'h0000_0005, 4'hF, RESPONSE_SLVERR);
    expect_write(ADDRESS_FORMAT, 32'h0000_7000, 4'hF, RESPONSE_SLVERR);
    expect_write(ADDRESS_FORMAT, 32'h0000_0061, 4'b0011, RESPONSE_SLVERR);
    expect_write(ADDRESS_FORMAT, 32'h0000_5011, 4'b0011, RESPONSE_SLVERR);
    expect_read(ADDRESS_FORMAT, 32'h0000_2143, RESPONSE_OKAY);
    expect_write(ADDRESS_FORMAT, 32'h0000_6012, 4'b0001, RESPONSE_OKAY);
    expect_read(ADDRESS_FORMAT, 32'h0000_2112, RESPONSE_OKAY);

    // read-only and unmapped offsets
    expect_write(ADDRESS_STATUS, 32'h0000_0033, 4'hF, RESPONSE_SLVERR);
    expect_write(ADDRESS_TILES, 32'h0000_0005, 4'hF, RESPONSE_SLVERR);
    expect_write(ADDRESS_DONE_IGNORED, 32'h0000_0007, 4'hF, RESPONSE_SLVERR);
    expect_read(ADDRESS_STATUS, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_TILES, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_DONE_IGNORED, 32'h0, RESPONSE_OKAY);
    expect_write(12'h014, 32'h0000_0001, 4'hF, RESPONSE_SLVERR);
    expect_write(12'h800, 32'h0000_0001, 4'hF, RESPONSE_SLVERR);
    expect_write(12'hFFC, 32'h0000_0001, 4'hF, RESPONSE_SLVERR);
    expect_read(12'h014, 32'h0, RESPONSE_SLVERR);
    expect_read(12'h100, 32'h0, RESPONSE_SLVERR);
    expect_read(12'h7F0, 32'h0, RESPONSE_SLVERR);
    expect_read(12'hFFC, 32'h0, RESPONSE_SLVERR);
    expect_read(ADDRESS_FORMAT, 32'h0000_2112, RESPONSE_OKAY);
    expect_read(ADDRESS_RESOLVE, 32'h0000_0001, RESPONSE_OKAY);

    // address bits 1 and 0 are ignored on reads
    expect_read(12'h001, 32'h0000_2112, RESPONSE_OKAY);
    expect_read(12'h002, 32'h0000_2112, RESPONSE_OKAY);
    expect_read(12'h003, 32'h0000_2112, RESPONSE_OKAY);
    expect_read(12'h005, 32'h0000_0001, RESPONSE_OKAY);
    expect_read(12'h007, 32'h0000_0001, RESPONSE_OKAY);
  endfunction

  task automatic run_registers();
    int unsigned first_tag;
    int unsigned second_tag;
    int unsigned tag;

    build_register_script();
    foreach (register_script[i])
      if (register_script[i].write)
        axi_write(register_script[i].address, register_script[i].data, register_script[i].strobe,
                  register_script[i].response);
      else
        axi_read(register_script[i].address, register_script[i].data, 32'hFFFF_FFFF, register_script[i].response);

    // a read and a write in one cycle
    same_cycle_case(ADDRESS_FORMAT, 32'h0000_1234, 32'h0000_4000);
    same_cycle_case(ADDRESS_RESOLVE, 32'h0000_0002, 32'h0000_0003);

    // held responses
    bready_percent = 0;
    first_tag  = axi_send_write(ADDRESS_RESOLVE, 32'h2, 4'hF);
    second_tag = axi_send_write(ADDRESS_RESOLVE, 32'h3, 4'hF);
    repeat (20) @(negedge clk);
    if (!axi_accepted.exists(first_tag) || axi_accepted.exists(second_tag))
      fail("a write was accepted while the previous write response was held");
    bready_percent = 100;
    axi_wait(second_tag);
    check_register(ADDRESS_RESOLVE, 32'h3);
    rready_percent = 0;
    first_tag  = axi_send_read(ADDRESS_RESOLVE);
    second_tag = axi_send_read(ADDRESS_FORMAT);
    repeat (20) @(negedge clk);
    if (!axi_accepted.exists(first_tag) || axi_accepted.exists(second_tag))
      fail("a read was accepted while the previous read response was held");
    rready_percent = 100;
    axi_wait(second_tag);

    // mixed traffic with random response backpressure
    bready_percent = 50;
    rready_percent = 50;
    for (int n = 0; n < 24; n++) begin
      case (content.below(4))
        0: tag = axi_send_write(ADDRESS_FORMAT, (content.below(4) == 0) ? 32'(content.bits())
                                                                         : content.formats(), 4'(content.below(16)));
        1: tag = axi_send_write(ADDRESS_RESOLVE, 32'(content.bits()), 4'(content.below(16)));
        2: tag = axi_send_read(ADDRESS_FORMAT);
        default: tag = axi_send_read(ADDRESS_RESOLVE);
      endcase
      if (content.below(2) == 0)
        axi_wait(tag);
    end
    axi_wait(tag);
    repeat (8) @(negedge clk);
    bready_percent = 100;
    rready_percent = 100;
    axi_write(ADDRESS_FORMAT, 32'h0000_0000, 4'hF, RESPONSE_OKAY);
    axi_write(ADDRESS_RESOLVE, 32'h0000_0000, 4'hF, RESPONSE_OKAY);

    // buffer states, tile count and ignored tile_done
    start_tile();
    repeat (8) @(negedge clk);
    check_register(ADDRESS_STATUS, 32'h0000_0001);
    resolve_ready_percent = 0;
    finish_tile();
    repeat (40) @(negedge clk);
    check_register(ADDRESS_STATUS, 32'h0000_0003);
    start_tile();
    repeat (8) @(negedge clk);
    check_register(ADDRESS_STATUS, 32'h0000_0013);
    resolve_ready_percent = 100;
    wait_resolved(1);
    repeat (8) @(negedge clk);
    check_register(ADDRESS_STATUS, 32'h0000_0010);
    check_register(ADDRESS_TILES, 32'd1);
    finish_tile();
    wait_resolved(2);
    repeat (8) @(negedge clk);
    check_register(ADDRESS_STATUS, 32'h0000_0000);
    check_register(ADDRESS_TILES, 32'd2);
    finish_tile();
    finish_tile();
    repeat (8) @(negedge clk);
    check_register(ADDRESS_DONE_IGNORED, 32'd2);
    check_register(ADDRESS_STATUS, 32'h0000_0000);
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Writes to a few quads of the even slices while the odd slices idle, then a
  // core reset a chosen number of cycles after the last write was accepted.
  task automatic gated_reset_case(int delay, ref bit [6:0] burst_quads [PORTS][2]);
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < 2; j++) begin
        burst_quads[p][j] = {1'b0, 6'(content.below(64))};
        void'(stimulus.write_random(p, burst_quads[p][j], content.below(4), 1'b0,
                                    (j == 0) ? 16'hFFFF : content.mask()));
      end
    for (int p = 0; p < PORTS; p++)
      wait_port_written(p);
    repeat (delay) @(negedge clk);
    assert_core_reset();
    release_core_reset(10);
    repeat (4) @(negedge clk);
  endtask

  // Every tracker entry of every port is taken again, each write followed by
  // a read of its quad, so that a stale entry blocks or misorders a read.
  task automatic tracker_check(bit [6:0] burst_quads [PORTS][2]);
    bit [6:0] quad;
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < 16; j++) begin
        quad = (j < 2) ? burst_quads[p][j] : stimulus.spread_quad(8 * j + content.below(8));
        void'(stimulus.write_random(p, quad, j % 4, 1'b0, 16'hFFFF));
        void'(stimulus.read(p, quad, j % 4, 1'b0));
      end
    wait_core_quiet(2);
  endtask

  // Holds a tile_start and one beat a port through a core reset that is
  // already asserted, releases it and counts the edges from the rise of
  // rst_n to each transfer.
  task automatic core_first_access(output longint start_edges, output longint beat_edges [PORTS]);
    int unsigned tags [PORTS];
    longint      rise;
    int          budget;

    tile_start_requests++;
    for (int p = 0; p < PORTS; p++)
      tags[p] = stimulus.write_random(p, stimulus.spread_quad(0), 2, 1'b0, 16'hFFFF);
    release_core_reset(8);
    rise = cycle;

    budget = 20;
    while (tile_start_requests > 0)
      step(budget, "the tile_start held through the core reset");
    start_edges = tile_started[model.tiles_started - 1] - rise;
    for (int p = 0; p < PORTS; p++) begin
      wait_port_written(p);
      beat_edges[p] = write_accepted[tags[p]] - rise;
    end
  endtask

  // With test_mode high the synchronizers pass rst_n straight through, so
  // every first access after the release comes exactly two edges earlier
  // than after a synchronized release from the same state.
  task automatic core_reset_bypass();
    longint start_synchronized;
    longint start_bypassed;
    longint beat_synchronized [PORTS];
    longint beat_bypassed     [PORTS];
    bit     port_open;
    int     budget;

    // synchronized release from idle
    assert_core_reset();
    core_first_access(start_synchronized, beat_synchronized);

    // resolve and render with test_mode high
    test_mode = 1'b1;
    stimulus.fill(1'b0, 4'b0100, QUADS_PER_PORT);
    wait_core_quiet(4);
    resolve_ready_percent = 20;
    finish_tile();
    start_tile();
    stimulus.choose_hot_quads();
    for (int p = 0; p < PORTS; p++)
      stimulus.random_traffic(p, 40);
    wait_core_quiet(0);

    // fall with resolve_valid and a ready high
    budget = WAIT_LIMIT;
    do begin
      @(posedge clk);
      #(period_ns - 0.2);
      port_open = 1'b0;
      for (int p = 0; p < PORTS; p++)
        port_open |= frag_ready[p] || request_ready[p];
      if (--budget == 0) begin
        fail("resolve_valid and a port ready were never high together before the bypassed reset");
        $finish;
      end
    end while (!(resolve_valid && port_open));
    rst_n = 1'b0;
    #0.02;
    if (core_outputs_active())
      fail("a core ready or valid output stayed high after rst_n fell with test_mode high");

    // bypassed release
    core_first_access(start_bypassed, beat_bypassed);

    // tile_start_ready is due within 8 cycles of the core leaving reset, which
    // is the third edge after the rise, or the first when bypassed.
    if (start_synchronized > 11)
      fail($sformatf("tile_start took %0d edges after a synchronized release, limit 11", start_synchronized));
    if (start_bypassed > 9)
      fail($sformatf("tile_start took %0d edges after a bypassed release, limit 9", start_bypassed));
    if (start_bypassed != start_synchronized - 2)
      fail($sformatf("tile_start came %0d edges after a bypassed release and %0d after a synchronized one",
                     start_bypassed, start_synchronized));
    for (int p = 0; p < PORTS; p++) begin
      if (beat_bypassed[p] - start_bypassed > 8)
        fail($sformatf("frag%0d took its first beat %0d edges after tile_start, limit 8", p,
                       beat_bypassed[p] - start_bypassed));
      if (beat_bypassed[p] != beat_synchronized[p] - 2)
        fail($sformatf("frag%0d took its first beat %0d edges after a bypassed release and %0d after a synchronized one",
                       p, beat_bypassed[p], beat_synchronized[p]));
    end

    // resolve with test_mode high
    resolve_ready_percent = 100;
    stimulus.fill(1'b0, 4'b0100, QUADS_PER_PORT);
    wait_core_quiet(4);
    finish_tile();
    wait_resolved(1);
    repeat (8) @(negedge clk);
    check_register(ADDRESS_TILES, 32'd1);

    // test_mode falls inside an ordinary reset
    assert_core_reset();
    test_mode = 1'b0;
    release_core_reset(8);
    repeat (8) @(negedge clk);
    check_register(ADDRESS_STATUS, 32'h0000_0000);
  endtask

  task automatic run_reset_core();
    bit [6:0] burst_quads [PORTS][2];
    int       budget;

    // a resolved tile and an ignored tile_done before the reset
    finish_tile();
    start_tile();
    stimulus.fill(1'b0, 4'b0001, QUADS_PER_PORT);
    wait_core_quiet(4);
    finish_tile();
    wait_resolved(1);
    repeat (8) @(negedge clk);
    check_register(ADDRESS_TILES, 32'd1);
    check_register(ADDRESS_DONE_IGNORED, 32'd1);

    // a tile held in resolve and a tile in render with full-rate traffic
    start_tile();
    stimulus.fill(1'b0, 4'b0001, QUADS_PER_PORT);
    wait_core_quiet(4);
    resolve_ready_percent = 20;
    finish_tile();
    start_tile();
    stimulus.choose_hot_quads();
    for (int p = 0; p < PORTS; p++)
      stimulus.random_traffic(p, 200);
    repeat (40) @(negedge clk);
    tile_done_requests++;
    assert_core_reset();

    // registers stay accessible while the core is in reset
    repeat (6) @(negedge clk);
    check_register(ADDRESS_STATUS, 32'h0000_0100);
    check_register(ADDRESS_TILES, 32'd0);
    check_register(ADDRESS_DONE_IGNORED, 32'd0);
    axi_write(ADDRESS_RESOLVE, 32'h0000_0002, 4'hF, RESPONSE_OKAY);
    check_register(ADDRESS_RESOLVE, 32'h0000_0002);
    axi_write(ADDRESS_FORMAT, 32'h0000_1234, 4'hF, RESPONSE_OKAY);
    check_register(ADDRESS_FORMAT, 32'h0000_1234);

    // test_mode hands the reset pins straight through, and rst_n is still low
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    if (core_outputs_active())
      fail("a core ready or valid output is high with test_mode and rst_n low");
    test_mode = 1'b0;
    release_core_reset(2);

    // the tile_done held through the reset finds no buffer in render
    budget = 20;
    while (tile_done_requests > 0)
      step(budget, "the tile_done held through the core reset");
    repeat (8) @(negedge clk);
    check_register(ADDRESS_DONE_IGNORED, 32'd1);
    check_register(ADDRESS_STATUS, 32'h0000_0000);

    // the beats held through the reset go to the next tile
    resolve_ready_percent = 100;
    start_tile();
    stimulus.fill(1'b0, 4'b0100, QUADS_PER_PORT);
    wait_core_quiet(4);
    finish_tile();
    wait_resolved(1);
    repeat (8) @(negedge clk);
    check_register(ADDRESS_TILES, 32'd1);

    // resets with writes in flight while other slices are gated off
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < 2; j++)
        burst_quads[p][j] = stimulus.spread_quad(2 * j);
    for (int delay = 0; delay < 8; delay++) begin
      start_tile();
      tracker_check(burst_quads);
      repeat (24) @(negedge clk);
      gated_reset_case(delay, burst_quads);
    end
    start_tile();
    tracker_check(burst_quads);
    finish_tile();
    wait_resolved(1);

    core_reset_bypass();
  endtask

  // ==========================================================================
  // AXI reset
  // ==========================================================================

  // Holds a write and a read behind held responses, resets the AXI domain
  // with bvalid and rvalid high and counts the aclk edges from the rise of
  // aresetn to each transfer.
  task automatic axi_first_access(output longint write_edges, output longint read_edges);
    int unsigned held_write;
    int unsigned held_read;
    int unsigned write_tag;
    int unsigned read_tag;
    longint      rise;
    int          budget;

    bready_percent = 0;
    rready_percent = 0;
    held_write = axi_send_write(ADDRESS_RESOLVE, 32'h1, 4'hF);
    held_read  = axi_send_read(ADDRESS_RESOLVE);
    budget = 40;
    while (!(s_axi_bvalid && s_axi_rvalid))
      step(budget, "the held write and read responses");

    write_tag = axi_send_write(ADDRESS_RESOLVE, 32'h2, 4'hF);
    read_tag  = axi_send_read(ADDRESS_FORMAT);
    assert_axi_reset();
    bready_percent = 100;
    rready_percent = 100;
    release_axi_reset(4);
    rise = axi_cycle;

    axi_wait(write_tag);
    axi_wait(read_tag);
    if (!axi_lost.exists(held_write) || !axi_lost.exists(held_read))
      fail("a response held at the AXI reset was still delivered");
    write_edges = axi_accepted[write_tag] - rise;
    read_edges  = axi_accepted[read_tag] - rise;
    check_register(ADDRESS_RESOLVE, 32'h2);
  endtask

  // The slave is reset straight from its synchronizer. Bypassed, the first
  // edge after the rise already sees the requests, and the transfers take
  // place at the second edge instead of the fourth.
  task automatic axi_reset_bypass();
    longint write_synchronized;
    longint read_synchronized;
    longint write_bypassed;
    longint read_bypassed;

    axi_first_access(write_synchronized, read_synchronized);
    test_mode = 1'b1;
    axi_first_access(write_bypassed, read_bypassed);
    if (write_bypassed != 2 || read_bypassed != 2)
      fail($sformatf("write and read taken %0d and %0d aclk edges after a bypassed release, expected 2",
                     write_bypassed, read_bypassed));
    if (write_synchronized != 4 || read_synchronized != 4)
      fail($sformatf("write and read taken %0d and %0d aclk edges after a synchronized release, expected 4",
                     write_synchronized, read_synchronized));

    // test_mode falls inside an ordinary reset
    assert_axi_reset();
    test_mode = 1'b0;
    release_axi_reset(4);
    axi_write(ADDRESS_RESOLVE, 32'h0000_0003, 4'hF, RESPONSE_OKAY);
    check_register(ADDRESS_RESOLVE, 32'h0000_0003);
  endtask

  task automatic run_reset_axi();
    int unsigned write_tag;
    int unsigned read_tag;
    int unsigned lost_tag;
    int unsigned tag;

    axi_write(ADDRESS_FORMAT, 32'h0000_3241, 4'hF, RESPONSE_OKAY);
    axi_write(ADDRESS_RESOLVE, 32'h0000_0002, 4'hF, RESPONSE_OKAY);
    start_tile();
    stimulus.fill(1'b0, 4'b0100, QUADS_PER_PORT);
    stimulus.choose_hot_quads();
    for (int p = 0; p < PORTS; p++) begin
      write_gap_percent[p] = 20;
      read_gap_percent[p]  = 20;
      stimulus.random_traffic(p, 200);
    end

    // AXI traffic, then a reset with a write response held and a read waiting
    for (int n = 0; n < 12; n++) begin
      write_tag = axi_send_write(ADDRESS_RESOLVE, 32'(content.below(4)), 4'hF);
      read_tag  = axi_send_read((n % 2 == 0) ? ADDRESS_FORMAT : ADDRESS_RESOLVE);
      axi_wait(write_tag);
      axi_wait(read_tag);
    end
    bready_percent = 0;
    lost_tag = axi_send_write(ADDRESS_RESOLVE, 32'h1, 4'hF);
    while (!axi_accepted.exists(lost_tag))
      @(negedge aclk);
    @(negedge aclk);
    read_tag = axi_send_read(ADDRESS_RESOLVE);
    beats_in_axi_reset = 0;
    assert_axi_reset();
    bready_percent = 100;
    release_axi_reset(6);
    axi_wait(read_tag);
    if (!axi_lost.exists(lost_tag))
      fail("the write response held at the AXI reset was still delivered");
    if (axi_data[read_tag] != 32'h0)
      fail($sformatf("RESOLVE read 0x%08h after the AXI reset, expected the default 0", axi_data[read_tag]));

    // a reset with a write and a read presented at its edge
    @(negedge aclk);
    write_tag = axi_send_write(ADDRESS_RESOLVE, 32'h3, 4'hF);
    read_tag  = axi_send_read(ADDRESS_FORMAT);
    assert_axi_reset();
    release_axi_reset(5);
    axi_wait(write_tag);
    axi_wait(read_tag);
    if (beats_in_axi_reset == 0)
      fail("no core beat was accepted while aresetn was low");
    check_register(ADDRESS_FORMAT, 32'h0);
    check_register(ADDRESS_RESOLVE, 32'h3);

    // the tile in progress keeps the settings of its tile_start
    wait_core_quiet(4);
    resolve_ready_percent = 100;
    finish_tile();
    wait_resolved(1);

    // the next tile takes the defaults
    axi_write(ADDRESS_RESOLVE, 32'h0, 4'hF, RESPONSE_OKAY);
    start_tile();
    stimulus.fill(1'b0, 4'b0001, 32);
    for (int p = 0; p < PORTS; p++)
      stimulus.random_traffic(p, 60);
    wait_core_quiet(4);
    finish_tile();
    wait_resolved(2);

    axi_reset_bypass();
  endtask

  // ==========================================================================
  // Ordering and merges
  // ==========================================================================

  // Partial, full and partial writes to one quad, back to back and spaced,
  // ending on a partial write.
  task automatic merge_sequences(int port, bit [6:0] quad);
    for (int k = 0; k < 3; k++) begin
      void'(stimulus.write_random(port, quad, k, 1'b0, 16'h1111));
      void'(stimulus.write_random(port, quad, k, 1'b0, 16'hFFFF));
      void'(stimulus.write_random(port, quad, k, 1'b0, 16'h2222));
      wait_port_written(port);
      void'(stimulus.read(port, quad, k, 1'b0));
      wait_core_quiet(1);
    end
    for (int gap = 0; gap < 4; gap++) begin
      void'(stimulus.write_random(port, quad, 1, 1'b0, 16'h4141));
      wait_port_written(port);
      repeat (gap) @(negedge clk);
      void'(stimulus.write_random(port, quad, 1, 1'b0, 16'hFFFF));
      wait_port_written(port);
      repeat (gap) @(negedge clk);
      void'(stimulus.write_random(port, quad, 1, 1'b0, 16'h8282));
      wait_port_written(port);
      void'(stimulus.read(port, quad, 1, 1'b0));
      wait_core_quiet(1);
    end
    void'(stimulus.write_random(port, quad, 2, 1'b0, 16'h1111));
    void'(stimulus.write_random(port, quad, 2, 1'b0, 16'h2424));
    void'(stimulus.write_random(port, quad, 2, 1'b0, 16'h4242));
    void'(stimulus.read(port, quad, 2, 1'b0));
    for (int i = 0; i < 4; i++)
      void'(stimulus.read(port, quad, i, 1'b1));
    wait_core_quiet(1);
    void'(stimulus.write_random(port, quad, 1, 1'b0, 16'h2222));
    wait_core_quiet(1);
  endtask

  // Partial, full and partial writes to one word, accepted in consecutive
  // cycles, so that the second partial write is in the bank stage while the
  // full write is in W. Each word is a pixel of attachment 0, so one bank
  // takes part, and every bank of every slice is used in turn.
  task automatic full_between_partials();
    int unsigned first_tags [PORTS];
    int unsigned last_tags [PORTS];
    longint      span;
    bit [6:0]    quad;

    for (int s = 0; s < 2; s++) begin
      quad = stimulus.spread_quad(s);
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int p = 0; p < PORTS; p++) begin
          first_tags[p] = stimulus.write_random(p, quad, 0, 1'b0, 16'h0001 << (4 * pixel));
          void'(stimulus.write_random(p, quad, 0, 1'b0, 16'h000F << (4 * pixel)));
          last_tags[p]  = stimulus.write_random(p, quad, 0, 1'b0, 16'h0002 << (4 * pixel));
        end
        for (int p = 0; p < PORTS; p++)
          wait_port_written(p);
        for (int p = 0; p < PORTS; p++) begin
          span = write_accepted[last_tags[p]] - write_accepted[first_tags[p]];
          if (span != 2)
            fail($sformatf("partial, full, partial to bank %0d of slice %0d were accepted over %0d cycles, not 3",
                           pixel, 2 * p + s, span + 1));
          void'(stimulus.read(p, quad, 0, 1'b0));
        end
        wait_core_quiet(1);
      end
    end
  endtask

  // The first write to each slice is a partial one to the address that the
  // slice last wrote, with a partial write, in the other buffer.
  task automatic merge_after_switch(int buffer, bit [15:0] mask);
    bit [6:0] quad;

    if (model.render_buffer() != buffer)
      fail($sformatf("the tile renders in buffer %0d, not %0d", model.render_buffer(), buffer));
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < 2; s++) begin
        quad = stimulus.spread_quad(4 + s);
        void'(stimulus.write_random(p, quad, 1, 1'b0, mask));
        void'(stimulus.read(p, quad, 1, 1'b0));
        for (int i = 0; i < 4; i++)
          void'(stimulus.read(p, quad, i, 1'b1));
      end
    wait_core_quiet(2);
  endtask

  // One quad in each slice, so that every bank controller forwards
  task automatic merge_every_slice();
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < 2; s++)
        merge_sequences(p, stimulus.spread_quad(4 + s));
  endtask

  // Every beat after the first hits the kept word, so no bank reads its SRAM.
  task automatic forwarding_rate();
    localparam int BEATS  = 80;
    localparam int SETTLE = 16;
    int unsigned stream_tags [PORTS][$];
    longint      span;
    bit [6:0]    quad;

    for (int s = 0; s < 2; s++) begin
      quad = stimulus.spread_quad(8 + s);
      for (int p = 0; p < PORTS; p++) begin
        stream_tags[p].delete();
        for (int n = 0; n < BEATS; n++)
          stream_tags[p].push_back(stimulus.write_random(p, quad, 0, 1'b0, (n % 2 == 0) ? 16'h1111 : 16'h2222));
      end
      for (int p = 0; p < PORTS; p++)
        wait_port_written(p);
      for (int p = 0; p < PORTS; p++) begin
        span = write_accepted[stream_tags[p][BEATS - 1]] - write_accepted[stream_tags[p][SETTLE]];
        note($sformatf("forwarding stream on slice %0d: %0d partial writes accepted in %0d cycles (%0.3f a cycle)",
                       2 * p + s, BEATS - 1 - SETTLE, span, real'(BEATS - 1 - SETTLE) / real'(span)));
        if (span != BEATS - 1 - SETTLE)
          fail($sformatf("partial writes hitting the kept word on slice %0d took %0d cycles for %0d beats",
                         2 * p + s, span, BEATS - 1 - SETTLE));
        void'(stimulus.read(p, quad, 0, 1'b0));
      end
      wait_core_quiet(1);
    end
  endtask

  // One partial write that misses the kept word, then three full writes, all
  // to one slice. Only the partial write waits for the SRAM port, so a group
  // takes five cycles.
  task automatic mixed_rate();
    localparam int GROUPS = 16;
    localparam int SETTLE = 4;
    int unsigned stream_tags [PORTS][$];
    longint      span;
    bit [6:0]    quad;

    for (int s = 0; s < 2; s++) begin
      quad = stimulus.spread_quad(14 + s);
      for (int p = 0; p < PORTS; p++) begin
        stream_tags[p].delete();
        for (int n = 0; n < 4 * GROUPS; n++)
          stream_tags[p].push_back(stimulus.write_random(p, quad, n % 4, 1'b0, (n % 4 == 0) ? 16'h1111 : 16'hFFFF));
      end
      for (int p = 0; p < PORTS; p++)
        wait_port_written(p);
      for (int p = 0; p < PORTS; p++) begin
        span = write_accepted[stream_tags[p][4 * GROUPS - 4]] - write_accepted[stream_tags[p][4 * SETTLE]];
        note($sformatf("partial and full writes on slice %0d: %0d groups of four accepted in %0d cycles",
                       2 * p + s, GROUPS - 1 - SETTLE, span));
        if (span > 5 * (GROUPS - 1 - SETTLE))
          fail($sformatf("full writes behind a partial write on slice %0d took %0d cycles for %0d groups, at most %0d expected",
                         2 * p + s, span, GROUPS - 1 - SETTLE, 5 * (GROUPS - 1 - SETTLE)));
        for (int i = 0; i < 4; i++)
          void'(stimulus.read(p, quad, i, 1'b1));
      end
      wait_core_quiet(1);
    end
  endtask

  // A read of another quad of the slice changes the SRAM read data between
  // two partial writes to one word. The second must still merge into the
  // first, with the rest of the word as it was.
  task automatic forwarding_after_read();
    bit [6:0] quad;
    bit [6:0] other;

    for (int gap = 0; gap < 8; gap += 4)
      for (int s = 0; s < 2; s++) begin
        quad  = stimulus.spread_quad(10 + s);
        other = stimulus.spread_quad(12 + s);
        for (int p = 0; p < PORTS; p++)
          void'(stimulus.write_random(p, quad, 0, 1'b0, 16'h1111));
        wait_core_quiet(8);
        for (int p = 0; p < PORTS; p++)
          void'(stimulus.read(p, other, 0, 1'b0));
        wait_core_quiet(gap);
        for (int p = 0; p < PORTS; p++) begin
          void'(stimulus.write_random(p, quad, 0, 1'b0, 16'h2222));
          void'(stimulus.read(p, quad, 0, 1'b0));
        end
        wait_core_quiet(2);
      end
  endtask

  // Partial writes alternate between two words of one quad, so that each
  // bank meets its kept word across a beat that leaves the bank alone. A
  // read of another quad of the slice is offered after every pair, and it
  // holds the SRAMs while the next pair's first write is in the bank stage.
  // Forwarding hits need no SRAM read, so the port takes one beat a cycle
  // and nothing stalls. A stall would hide in the gap that the read leaves in
  // the write stream, so the last write's retire is timed by a read of its
  // quad, which must return 12 cycles after that write was accepted.
  task automatic forwarding_beside_reads();
    localparam int GROUPS = 16;
    localparam int SETTLE = 2;
    int unsigned first_tags [PORTS][GROUPS];
    int unsigned last_write [PORTS];
    int unsigned last_read [PORTS];
    longint      span;
    longint      wait_cycles;
    bit [15:0]   near_mask;
    bit [15:0]   far_mask;
    bit [6:0]    quad;
    bit [6:0]    other;

    for (int s = 0; s < 2; s++)
      for (int bank = 0; bank < 4; bank++) begin
        quad      = stimulus.spread_quad(16 + s);
        other     = stimulus.spread_quad(18 + s);
        near_mask = 16'h0001 << (4 * bank);
        far_mask  = 16'h0001 << (4 * ((bank + 1) % 4));
        for (int p = 0; p < PORTS; p++) begin
          void'(stimulus.write_random(p, quad, 0, 1'b0, near_mask));
          void'(stimulus.write_random(p, quad, 0, 1'b0, far_mask));
        end
        wait_core_quiet(4);

        // one item a cycle at each port
        for (int g = 0; g < GROUPS; g++) begin
          for (int p = 0; p < PORTS; p++)
            first_tags[p][g] = stimulus.write_random(p, quad, 0, 1'b0, near_mask);
          @(negedge clk);
          for (int p = 0; p < PORTS; p++)
            last_write[p] = stimulus.write_random(p, quad, 0, 1'b0, far_mask);
          @(negedge clk);
          for (int p = 0; p < PORTS; p++)
            void'(stimulus.read(p, other, 0, 1'b0));
          @(negedge clk);
        end
        for (int p = 0; p < PORTS; p++)
          last_read[p] = stimulus.read(p, quad, 0, 1'b0);
        wait_core_quiet(2);

        for (int p = 0; p < PORTS; p++) begin
          span        = write_accepted[first_tags[p][GROUPS - 1]] - write_accepted[first_tags[p][SETTLE]];
          wait_cycles = read_returned[last_read[p]] - write_accepted[last_write[p]];
          if (span != 3 * (GROUPS - 1 - SETTLE))
            fail($sformatf("forwarding beside reads in bank %0d of slice %0d: %0d groups of three beats took %0d cycles, expected %0d",
                           bank, 2 * p + s, GROUPS - 1 - SETTLE, span, 3 * (GROUPS - 1 - SETTLE)));
          if (wait_cycles != 12)
            fail($sformatf("forwarding beside reads in bank %0d of slice %0d: read of the quad returned %0d cycles after its last write was accepted, expected 12",
                           bank, 2 * p + s, wait_cycles));
        end
      end
  endtask

  task automatic run_ordering();
    bit [6:0]    quad_a;
    bit [6:0]    quad_b;
    bit [6:0]    quad;
    int unsigned first_write;
    int unsigned second_write;
    int unsigned read_tag;
    int unsigned read_b;
    int          budget;

    axi_write(ADDRESS_FORMAT, 32'h0000_4210, 4'hF, RESPONSE_OKAY);
    start_tile();
    stimulus.fill(1'b0, 4'hF, 16);
    wait_core_quiet(8);

    // partial, full, partial in buffer 0
    merge_every_slice();
    full_between_partials();

    // back-to-back partial writes to one word at full rate
    forwarding_rate();
    forwarding_after_read();
    forwarding_beside_reads();
    mixed_rate();

    // words with no enabled channel are not written
    quad = stimulus.spread_quad(6);
    void'(stimulus.write_random(1, quad, 0, 1'b0, 16'h00F0));
    void'(stimulus.write_random(1, quad, 0, 1'b0, 16'h0000));
    void'(stimulus.write_random(1, quad, 3, 1'b0, 16'hEEEE));
    void'(stimulus.write_random(1, quad, 2, 1'b0, 16'h8888));
    void'(stimulus.write_random(1, quad, 2, 1'b1, 16'hE800));
    void'(stimulus.write_random(1, quad, 1, 1'b1, 16'hE8F1));
    for (int i = 0; i < 4; i++) begin
      void'(stimulus.read(1, quad, i, 1'b0));
      void'(stimulus.read(1, quad, i, 1'b1));
    end
    wait_core_quiet(2);

    // reads within a continuous write stream to their quad
    quad = stimulus.spread_quad(3);
    for (int n = 0; n < 48; n++)
      void'(stimulus.write_random(1, quad, 0, 1'b0, 16'hFFFF));
    for (int n = 0; n < 12; n++) begin
      void'(stimulus.read(1, quad, 0, 1'(n % 2)));
      repeat (4) @(negedge clk);
    end
    wait_core_quiet(2);

    // W1, R, W2 to one quad, W2 accepted behind the waiting read
    first_write  = stimulus.write_random(1, quad, 0, 1'b0, 16'hFFFF);
    read_tag     = stimulus.read(1, quad, 0, 1'b0);
    second_write = stimulus.write_random(1, quad, 0, 1'b0, 16'hFFFF);
    wait_core_quiet(2);
    if (read_accepted[read_tag] >= write_accepted[second_write])
      note("W1, R, W2: W2 was accepted no later than R");
    else if (write_accepted[second_write] >= read_returned[read_tag])
      note("W1, R, W2: W2 was accepted only after R returned");
    void'(stimulus.read(1, quad, 0, 1'b0));
    wait_core_quiet(2);

    // read of quad B behind a waiting read of quad A, then a write to B
    for (int variant = 0; variant < 2; variant++) begin
      quad_a = stimulus.spread_quad(3);
      quad_b = stimulus.spread_quad((variant == 0) ? 4 : 5);
      void'(stimulus.write_random(2, quad_a, 0, 1'b0, 16'hFFFF));
      void'(stimulus.write_random(2, quad_a, 1, 1'b0, 16'hFFFF));
      void'(stimulus.read(2, quad_a, 0, 1'b0));
      read_b = stimulus.read(2, quad_b, 0, 1'b0);
      wait_read_accepted(read_b);
      second_write = stimulus.write_random(2, quad_b, 0, 1'b0, 16'hFFFF);
      wait_core_quiet(2);
      if (write_accepted[second_write] >= read_returned[read_b])
        note("read behind a waiting read: the write to B was accepted only after the read of B returned");
      void'(stimulus.read(2, quad_b, 0, 1'b0));
      wait_core_quiet(2);
    end

    // tile_done and tile_start while a read waits
    quad = stimulus.spread_quad(7);
    for (int n = 0; n < 6; n++)
      void'(stimulus.write_random(3, quad, n % 4, 1'b0, 16'hFFFF));
    wait_port_written(3);
    read_tag = stimulus.read(3, quad, 0, 1'b1);
    tile_done_requests++;
    tile_start_requests++;
    budget = WAIT_LIMIT;
    while (tile_start_requests > 0 || tile_done_requests > 0)
      step(budget, "tile_done and tile_start behind a waiting read");
    wait_read_returned(read_tag);
    if (tile_done_at[0] > read_returned[read_tag])
      note("tile_done completed only after the waiting read returned");

    // tile 1 in buffer 1
    stimulus.fill(1'b0, 4'hF, 16);
    wait_core_quiet(4);
    for (int i = 0; i < 4; i++)
      void'(stimulus.read(3, quad, i, 1'b1));
    wait_core_quiet(2);
    full_between_partials();
    merge_every_slice();
    finish_tile();
    wait_resolved(1);

    // tile 2 in buffer 0 and tile 3 in buffer 1, each opening on the last
    // merge of the other buffer. Tile 3 starts before tile 2 has resolved,
    // since a start with both buffers free takes buffer 0. The two tiles
    // write other channels, so that a merge into the wrong buffer's word in
    // tile 2 is not undone by the same mistake in tile 3.
    start_tile();
    merge_after_switch(0, 16'h2222);
    finish_tile();
    wait_resolved(2);
    start_tile();
    merge_after_switch(1, 16'h1111);
    finish_tile();
    wait_resolved(4);
  endtask

  // ==========================================================================
  // Tile control
  // ==========================================================================

  task automatic run_tiles();
    int unsigned early_tags [$];
    int          budget;
    int          before_done;
    int          after_start;
    bit [6:0]    quad;

    // beats wait while no buffer is in render
    for (int p = 0; p < PORTS; p++) begin
      early_tags.push_back(stimulus.write_random(p, stimulus.spread_quad(0), 0, 1'b0, 16'hFFFF));
      early_tags.push_back(stimulus.write_random(p, stimulus.spread_quad(1), 0, 1'b0, 16'hFFFF));
      void'(stimulus.read(p, stimulus.spread_quad(0), 0, 1'b0));
    end
    repeat (24) @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      if (frag_ready[p] || request_ready[p])
        fail($sformatf("port %0d is ready with no buffer in render", p));

    // two tile_start requests back to back, the first offered together with
    // a tile_done, which finds no buffer in render and is ignored
    budget = WAIT_LIMIT;
    tile_done_requests++;
    tile_start_requests += 2;
    while (tile_start_requests > 1 || tile_done_requests > 0)
      step(budget, "the first of two tile_start requests");
    if (last_ignored_done < 0)
      fail("the tile_done offered with the first tile_start was not ignored");
    repeat (24) @(negedge clk);
    if (tile_start_requests != 1)
      fail("a second tile_start was accepted while a buffer is in render");
    stimulus.fill(1'b0, 4'b0001, QUADS_PER_PORT);
    wait_core_quiet(4);
    foreach (early_tags[i])
      if (write_accepted[early_tags[i]] <= tile_started[0])
        fail("a beat was accepted before its tile_start");
    tile_done_requests++;
    while (tile_start_requests > 0 || tile_done_requests > 0)
      step(budget, "tile_done and the second tile_start");

    // tile_done while beats are in flight; ports 0 and 1 write the pixels of
    // the first resolve beat, so a drain that ends early shows in that beat
    stimulus.fill(1'b0, 4'b0001, QUADS_PER_PORT);
    wait_core_quiet(4);
    wait_resolved(1);
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 64; n++)
        void'(stimulus.write_random(p, (p < 2) ? {1'(n % 2), 6'h00} : stimulus.spread_quad(n % 16), 0, 1'b0,
                                    16'hFFFF));
    repeat (20) @(negedge clk);
    tile_done_requests++;
    tile_start_requests++;
    budget = WAIT_LIMIT;
    while (tile_start_requests > 0 || tile_done_requests > 0)
      step(budget, "tile_done and tile_start in mid-stream");
    wait_core_quiet(4);
    before_done = 0;
    after_start = 0;
    foreach (write_accepted[tag]) begin
      if (write_accepted[tag] <= tile_done_at[1] && write_accepted[tag] > tile_started[1])
        before_done++;
      if (write_accepted[tag] > tile_started[2])
        after_start++;
    end
    if (before_done == 0 || after_start == 0)
      fail($sformatf("the stream did not straddle tile_done (%0d beats before, %0d after)", before_done,
                     after_start));

    // a short empty tile right after a long one
    wait_resolved(2);
    quad = stimulus.spread_quad(20);
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 8; n++)
        void'(stimulus.write_random(p, quad, n % 4, 1'b0, 16'hFFFF));
    for (int p = 0; p < PORTS; p++)
      wait_port_written(p);
    for (int p = 0; p < PORTS; p++)
      void'(stimulus.read(p, quad, 0, 1'b1));
    tile_done_requests++;
    tile_start_requests++;
    budget = WAIT_LIMIT;
    while (tile_start_requests > 0)
      step(budget, "the tile_start of the short tile");
    finish_tile();
    wait_resolved(4);
    if (resolve_first[3] < resolve_first[2])
      fail("the short tile resolved ahead of the long one");
    check_register(ADDRESS_DONE_IGNORED, 32'd1);
    check_register(ADDRESS_TILES, 32'd4);

    drain_rounds(4);
  endtask

  // Slices that alternate beat by beat never retire in the same cycle,
  // because the write latency is fixed. Pairs of partial writes to one slice
  // stall a cycle and line the retires up. Each stream then slows to partial
  // writes on pixels 0 and 1 of the first resolve beat in one slice, and two
  // reads of that quad are offered just before tile_done. The reads wait for
  // the writes, so the port still holds both when its tile enters drain, and
  // a drain that ends early shows as a resolve ahead of a response or in the
  // first beat.
  //
  // One port streams at a time, after the tile before has resolved, and
  // withdraws the rest of its stream at tile_done, so that no later retire
  // of the port can make up a miscount. Tiles alternate between the buffers,
  // so every slice is drained once in each.
  task automatic drain_rounds(int first_tile);
    localparam int ROUNDS = 4 * PORTS;
    int unsigned stream_first [ROUNDS];
    int unsigned stream_end [ROUNDS];
    int unsigned last_read [ROUNDS];
    int          withdrawn [ROUNDS];
    int          before_done;
    int          budget;
    int          port;
    int          tile;
    bit          slice;
    longint      last_write;

    start_tile();
    for (int round = 0; round < ROUNDS; round++) begin
      port  = round / 4;
      slice = 1'((round / 2) % 2);
      wait_resolved(first_tile + round);
      for (int n = 0; n < 8; n++)
        void'(stimulus.write_random(port, {1'(n / 4), 4'h0, 2'(n % 4)}, 0, 1'b0, 16'hFFFF));
      stream_first[round] = stimulus.next_tag;
      for (int n = 0; n < 40; n++)
        void'(stimulus.write_random(port, {1'((n / 2) % 2), 4'h0, 2'((n / 8) % 4)}, n % 2 + 2 * ((n / 4) % 2),
                                    1'b1, 16'h7777));
      for (int n = 0; n < 60; n++)
        void'(stimulus.write_random(port, {slice, 6'h00}, n % 2, 1'b1, 16'h7777));
      repeat (60) @(negedge clk);
      void'(stimulus.read(port, {slice, 6'h00}, 0, 1'b1));
      repeat (4) @(negedge clk);
      last_read[round]  = stimulus.read(port, {slice, 6'h00}, 1, 1'b1);
      stream_end[round] = stimulus.next_tag;
      tile_done_requests++;
      tile_start_requests++;
      budget = WAIT_LIMIT;
      while (tile_done_requests > 0)
        step(budget, $sformatf("tile_done in the stream of slice %0d", 2 * port + slice));
      withdrawn[round] = stimulus.write_queue[port].size() + int'(frag_valid[port]);
      stimulus.write_queue[port].delete();
      frag_valid[port] <= 1'b0;
      while (tile_start_requests > 0)
        step(budget, "the tile_start after a withdrawn stream");
      wait_core_quiet(4);
    end
    finish_tile();
    wait_resolved(first_tile + ROUNDS + 1);

    for (int round = 0; round < ROUNDS; round++) begin
      tile        = first_tile + round;
      last_write  = 0;
      before_done = 0;
      for (int unsigned tag = stream_first[round]; tag < stream_end[round]; tag++)
        if (write_accepted.exists(tag)) begin
          if (write_accepted[tag] > tile_done_at[tile])
            fail($sformatf("write tag %0d was accepted after its stream was withdrawn", tag));
          before_done++;
          if (write_accepted[tag] > last_write)
            last_write = write_accepted[tag];
        end
      if (before_done <= 40 || withdrawn[round] == 0 || read_accepted[last_read[round]] > tile_done_at[tile])
        fail($sformatf("tile_done of tile %0d missed the tail of its stream (%0d beats before, %0d withdrawn)",
                       tile, before_done, withdrawn[round]));
      note($sformatf("tile %0d: last write of slice %0d accepted at %0d, tile_done at %0d, last response at %0d, resolve from %0d",
                     tile, round / 2, last_write, tile_done_at[tile], read_returned[last_read[round]],
                     resolve_first[tile]));
      if (resolve_first[tile] < last_write + 7)
        fail($sformatf("resolve of tile %0d started %0d cycles after its last write was accepted, before it can retire",
                       tile, resolve_first[tile] - last_write));
    end
    check_register(ADDRESS_TILES, 32'(first_tile + ROUNDS + 1));
  endtask

  // ==========================================================================
  // Random mixed traffic
  // ==========================================================================

  task automatic run_random();
    int budget;
    int remaining;

    stimulus.choose_hot_quads();
    resolve_ready_percent = 30 + content.below(71);
    for (int tile = 0; tile < 4; tile++) begin
      axi_write(ADDRESS_FORMAT, content.formats(), 4'hF, RESPONSE_OKAY);
      axi_write(ADDRESS_RESOLVE, 32'(content.below(4)), 4'hF, RESPONSE_OKAY);
      check_register(ADDRESS_FORMAT, model.format_register);
      start_tile();
      if (tile < 2)
        stimulus.prefill_hot_quads();
      if (tile == 3)
        break;
      for (int p = 0; p < PORTS; p++) begin
        write_gap_percent[p] = content.below(40);
        read_gap_percent[p]  = content.below(60);
        stimulus.random_traffic(p, 150 + content.below(100));
      end
      remaining = stimulus.queued() / 4;
      budget = WAIT_LIMIT;
      while (stimulus.queued() > remaining)
        step(budget, "random traffic");
      finish_tile();
    end
    wait_core_quiet(4);
    finish_tile();
    wait_resolved(4);
  endtask

  // ==========================================================================
  // Unorm conversion sweep
  // ==========================================================================

  // Attachments 0 and 2 are RGBA8, 1 and 3 RGB10A2. Every word and channel
  // of a beat runs through the whole sweep of its width, in both slices of
  // every port, and each batch of 128 quad slots a slice is read back before
  // the next one overwrites it.
  task automatic run_conversion();
    localparam int SLOTS = 128;
    bit [15:0]  sweep [3][$];
    bit [255:0] data;
    bit [5:0]   quad;
    int         list;
    int         slot;
    int         index;

    unorm_sweep(8, sweep[0]);
    unorm_sweep(10, sweep[1]);
    unorm_sweep(2, sweep[2]);

    axi_write(ADDRESS_FORMAT, 32'h0000_1010, 4'hF, RESPONSE_OKAY);
    axi_write(ADDRESS_RESOLVE, 32'h0000_0001, 4'hF, RESPONSE_OKAY);
    start_tile();

    for (int format = 0; format < 2; format++)
      for (int beat = 0; beat < sweep[format].size(); beat++) begin
        for (int word = 0; word < 4; word++)
          for (int channel = 0; channel < 4; channel++) begin
            list = (format == 1 && channel == 3) ? 2 : format;
            data[64 * word + 16 * channel +: 16] = sweep[list][(beat + 5 * word + 67 * channel) % sweep[list].size()];
          end
        slot  = beat % SLOTS;
        quad  = 6'(slot % 64);
        index = format + 2 * (slot / 64);
        for (int p = 0; p < PORTS; p++)
          for (int s = 0; s < 2; s++)
            void'(stimulus.write(p, {1'(s), quad}, index, 1'b0, 16'hFFFF, data));

        // read back
        if (slot == SLOTS - 1 || beat == sweep[format].size() - 1) begin
          for (int p = 0; p < PORTS; p++)
            wait_port_written(p);
          for (int written = 0; written <= slot; written++)
            for (int p = 0; p < PORTS; p++)
              for (int s = 0; s < 2; s++)
                void'(stimulus.read(p, {1'(s), 6'(written % 64)}, format + 2 * (written / 64), 1'b0));
          wait_core_quiet(0);
        end
      end

    note($sformatf("unorm sweep: %0d, %0d and %0d values for widths 8, 10 and 2", sweep[0].size(),
                   sweep[1].size(), sweep[2].size()));
    finish_tile();
    wait_resolved(1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    wait (bench_ready);
    repeat (4) @(posedge clk);
    core_reset_armed = 1'b1;
    axi_reset_armed  = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    aresetn = 1'b1;
    rst_n   = 1'b1;
    repeat (6) @(negedge clk);

    case (test_name)
      "workload":          run_workload(1'b0);
      "workload_lighting": run_workload(1'b1);
      "subpass":           run_subpass();
      "resolve":           run_resolve();
      "registers":         run_registers();
      "reset_core":        run_reset_core();
      "reset_axi":         run_reset_axi();
      "ordering":          run_ordering();
      "tiles":             run_tiles();
      "random":            run_random();
      "conversion":        run_conversion();
      default:             fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
