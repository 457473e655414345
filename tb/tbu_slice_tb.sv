// ============================================================================
// tbu_slice_tb.sv    Self-checking testbench of one slice alone
// ============================================================================

`timescale 1ns/1ps

module tbu_slice_tb;

  import tbu_ref_pkg::*;
  import tbu_tb_pkg::*;
  import tbu_slice_probe_pkg::*;

  localparam int     ERROR_LIMIT     = 10;
  localparam longint WATCHDOG_CYCLES = 4000;
  localparam int     WAIT_LIMIT      = 400;
  localparam int     READ_LATENCY    = 4;
  localparam int     RESOLVE_LATENCY = 3;
  localparam int     RESET_CYCLES    = 8;
  localparam int     IDLE_CYCLES     = 16;
  localparam int     SRAMS           = 8;
  localparam int     CLOCK_GATES     = 9;

  // Attachment 0 RG16F, 1 RGBA8, 2 R11G11B10F, 3 R32F
  localparam bit [31:0] FORMAT_VALUE = 32'h0000_4203;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  wire  [1:0]   scan_out;

  logic         wr_valid;
  wire          wr_ready;
  logic         wr_buffer;
  logic [5:0]   wr_quad;
  logic [1:0]   wr_index;
  logic         wr_group;
  logic [15:0]  wr_mask;
  logic [255:0] wr_data;
  logic [2:0]   wr_entry;

  logic         rd_valid;
  logic         rd_buffer;
  logic [5:0]   rd_quad;
  logic [1:0]   rd_index;
  logic         rd_group;
  wire          rsp_valid;
  wire  [255:0] rsp_data;

  wire          retire_valid;
  wire  [2:0]   retire_entry;

  logic [11:0]  format0;
  logic [11:0]  format1;

  logic         res_valid;
  logic         res_buffer;
  logic [4:0]   res_row;
  logic [1:0]   res_column;
  logic [1:0]   res_attachment;
  wire          res_data_valid;
  wire  [63:0]  res_data;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  tbu_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_buffer      (wr_buffer),
    .wr_quad        (wr_quad),
    .wr_index       (wr_index),
    .wr_group       (wr_group),
    .wr_mask        (wr_mask),
    .wr_data        (wr_data),
    .wr_entry       (wr_entry),
    .rd_valid       (rd_valid),
    .rd_buffer      (rd_buffer),
    .rd_quad        (rd_quad),
    .rd_index       (rd_index),
    .rd_group       (rd_group),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .retire_valid   (retire_valid),
    .retire_entry   (retire_entry),
    .format0        (format0),
    .format1        (format1),
    .res_valid      (res_valid),
    .res_buffer     (res_buffer),
    .res_row        (res_row),
    .res_column     (res_column),
    .res_attachment (res_attachment),
    .res_data_valid (res_data_valid),
    .res_data       (res_data)
  );

  bind fakeram7_256x32 tbu_sram_probe u_probe (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
  );

  bind ICGx1_ASAP7_75t_R tbu_gate_probe u_probe (
    .gated_clk (GCLK)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    tbu_beat_t beat;
    bit        buffer;
  } slice_request_t;

  typedef struct {
    bit       buffer;
    bit [4:0] row;
    bit [1:0] column;
    bit [1:0] attachment;
  } resolve_request_t;

  typedef struct {
    longint      due;
    int unsigned tag;
    bit [255:0]  data;
    bit [255:0]  checked;
  } read_expected_t;

  typedef struct {
    longint    due;
    bit [63:0] data;
    bit [63:0] checked;
  } resolve_expected_t;

  string             test_name;
  int                seed;
  real               period_ns;
  real               clk_high_ns;

  tbu_random         content;
  tbu_memory         memory;
  bit [11:0]         formats;
  longint            cycle;
  int                errors;
  string             first_error;
  int unsigned       next_tag;
  bit [2:0]          next_entry;

  slice_request_t    write_queue[$];
  slice_request_t    read_queue[$];
  resolve_request_t  resolve_queue[$];
  bit [2:0]          retire_expected[$];
  read_expected_t    read_expected[$];
  resolve_expected_t resolve_expected[$];
  longint            write_accepted [int unsigned];

  bit                rst_n_previous;
  bit                reset_seen;
  bit                outputs_known;
  longint            reset_first_edge;
  bit                resolve_seen;
  bit [63:0]         resolve_last;
  int                reads_answered;
  int                resolves_answered;
  int                retires_seen;
  bit [2:0]          rst_n_history;
  bit [2:0]          retire_entry_last;
  int unsigned       idle_edges_seen;
  int unsigned       enables_before;
  int unsigned       writes_before;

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

  function automatic void finish_run();
    if (write_queue.size() != 0 || read_queue.size() != 0 || resolve_queue.size() != 0)
      fail("requests left unsent at the end");
    if (read_expected.size() != 0 || resolve_expected.size() != 0 || retire_expected.size() != 0)
      fail("responses or retires still owed at the end");
    $display("Run %s ended at cycle %0d: %0d retires, %0d reads and %0d resolve reads checked",
             test_name, cycle, retires_seen, reads_answered, resolves_answered);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  // ==========================================================================
  // Clock and start-up
  // ==========================================================================

  initial begin : clock_generator
    if (!$value$plusargs("test=%s", test_name))
      test_name = "merges";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;

    content          = new(64'h2545_F491_4F6C_DD1D ^ 64'(seed));
    memory           = new();
    formats          = formats_from_register(FORMAT_VALUE);
    cycle            = 0;
    errors           = 0;
    first_error      = "";
    next_tag         = 1;
    next_entry       = 3'd0;
    rst_n_previous   = 1'b1;
    reset_seen       = 1'b0;
    outputs_known    = 1'b0;
    reset_first_edge = 0;
    resolve_seen     = 1'b0;
    resolve_last     = '0;
    reads_answered    = 0;
    resolves_answered = 0;
    retires_seen      = 0;
    rst_n_history     = 3'b000;
    retire_entry_last = 3'd0;
    idle_edges_seen   = 0;
    enables_before    = 0;
    writes_before     = 0;

    clk            = 1'b0;
    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 2'b00;
    wr_valid       = 1'b0;
    wr_buffer      = 1'b0;
    wr_quad        = '0;
    wr_index       = '0;
    wr_group       = 1'b0;
    wr_mask        = '0;
    wr_data        = '0;
    wr_entry       = '0;
    rd_valid       = 1'b0;
    rd_buffer      = 1'b0;
    rd_quad        = '0;
    rd_index       = '0;
    rd_group       = 1'b0;
    format0        = formats;
    format1        = formats;
    res_valid      = 1'b0;
    res_buffer     = 1'b0;
    res_row        = '0;
    res_column     = '0;
    res_attachment = '0;

    forever begin
      #(period_ns - clk_high_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Edge monitor and drivers
  // ==========================================================================

  function automatic void check_outputs();
    read_expected_t    read;
    resolve_expected_t beat;

    if (retire_valid) begin
      retires_seen++;
      if (retire_expected.size() == 0)
        fail($sformatf("retire_valid with entry %0d and no write outstanding", retire_entry));
      else if (retire_entry != retire_expected.pop_front())
        fail($sformatf("retire_entry %0d out of order", retire_entry));
    end

    if (read_expected.size() > 0 && read_expected[0].due < cycle)
      fail($sformatf("no rsp_valid %0d cycles after rd_valid of read %0d", READ_LATENCY, read_expected.pop_front().tag));
    if (rsp_valid) begin
      if (read_expected.size() == 0 || read_expected[0].due != cycle) begin
        fail("rsp_valid with no read due in this cycle");
      end else begin
        read = read_expected.pop_front();
        reads_answered++;
        if (((rsp_data ^ read.data) & read.checked) != '0)
          fail($sformatf("read %0d returned %h, expected %h under %h", read.tag, rsp_data, read.data, read.checked));
      end
    end

    // res_data holds from its beat until the next one
    if (resolve_expected.size() > 0 && resolve_expected[0].due < cycle)
      fail($sformatf("no res_data_valid %0d cycles after res_valid", RESOLVE_LATENCY));
    if (res_data_valid) begin
      if (resolve_expected.size() == 0 || resolve_expected[0].due != cycle) begin
        fail("res_data_valid with no resolve read due in this cycle");
      end else begin
        beat = resolve_expected.pop_front();
        resolves_answered++;
        if (((res_data ^ beat.data) & beat.checked) != '0)
          fail($sformatf("resolve read returned %h, expected %h under %h", res_data, beat.data, beat.checked));
      end
      resolve_seen = 1'b1;
      resolve_last = res_data;
    end else if (resolve_seen && res_data != resolve_last) begin
      fail($sformatf("res_data changed from %h to %h without res_data_valid", resolve_last, res_data));
      resolve_last = res_data;
    end
  endfunction

  // retire_entry may also change at the slice's first reset edge, which
  // can load a write caught in W. From a random start the gates can pulse
  // before the first edge, and retire_entry settles by the fourth.
  function automatic void check_quiet_pins();
    bit first_reset_edge;

    first_reset_edge = !rst_n_history[1] && rst_n_history[2];
    if (cycle > 3 && retire_entry != retire_entry_last && !retire_valid && !first_reset_edge)
      fail($sformatf("retire_entry changed from %0d to %0d without retire_valid", retire_entry_last, retire_entry));
    retire_entry_last = retire_entry;

    if (cycle == 1)
      idle_edges_seen = sram_idle_edges;
    if (sram_idle_edges != idle_edges_seen) begin
      fail($sformatf("%0d SRAM clock edges with the chip enable low outside a reset", sram_idle_edges - idle_edges_seen));
      idle_edges_seen = sram_idle_edges;
    end
  endfunction

  function automatic void expected_resolve(resolve_request_t request);
    resolve_expected_t beat;
    int                pixel;
    int                bank;
    int                address;

    beat.due = cycle + RESOLVE_LATENCY;
    for (int half = 0; half < 2; half++) begin
      pixel   = 2 * int'(request.row[0]) + half;
      bank    = bank_of(pixel, int'(request.attachment));
      address = word_address({1'b0, request.row[4:1], request.column}, pixel);
      beat.data[32 * half +: 32]    = memory.value[0][request.buffer][bank][address];
      beat.checked[32 * half +: 32] = memory.known[0][request.buffer][bank][address];
    end
    resolve_expected.push_back(beat);
  endfunction

  function automatic void take_requests();
    read_expected_t read;

    if (wr_valid && wr_ready) begin
      memory.write_beat(0, int'(write_queue[0].buffer), formats, write_queue[0].beat, cycle);
      write_accepted[write_queue[0].beat.tag] = cycle;
      retire_expected.push_back(wr_entry);
      void'(write_queue.pop_front());
    end

    if (rd_valid) begin
      read.due = cycle + READ_LATENCY;
      read.tag = read_queue[0].beat.tag;
      memory.read_beat(0, int'(read_queue[0].buffer), formats, read_queue[0].beat, read.data, read.checked);
      read_expected.push_back(read);
      void'(read_queue.pop_front());
    end

    if (res_valid) begin
      expected_resolve(resolve_queue[0]);
      void'(resolve_queue.pop_front());
    end
  endfunction

  // The slice registers rst_n once, so it resets at every edge that follows
  // an edge with rst_n low. A write accepted up to that edge may be lost.
  function automatic void slice_reset();
    reset_seen = 1'b1;
    if (reset_first_edge == 0) begin
      reset_first_edge = cycle;
      memory.forget_since(cycle - 16);
    end
    retire_expected.delete();
    read_expected.delete();
    resolve_expected.delete();
    resolve_seen = 1'b0;
  endfunction

  function automatic void drive();
    if (write_queue.size() > 0) begin
      wr_valid  <= 1'b1;
      wr_buffer <= write_queue[0].buffer;
      wr_quad   <= write_queue[0].beat.quad[5:0];
      wr_index  <= write_queue[0].beat.index;
      wr_group  <= write_queue[0].beat.group;
      wr_mask   <= write_queue[0].beat.mask;
      wr_data   <= write_queue[0].beat.data;
      wr_entry  <= next_entry;
    end else begin
      wr_valid <= 1'b0;
    end

    // never two reads or two resolve reads in consecutive cycles
    if (read_queue.size() > 0 && !rd_valid) begin
      rd_valid  <= 1'b1;
      rd_buffer <= read_queue[0].buffer;
      rd_quad   <= read_queue[0].beat.quad[5:0];
      rd_index  <= read_queue[0].beat.index;
      rd_group  <= read_queue[0].beat.group;
    end else begin
      rd_valid <= 1'b0;
    end

    if (resolve_queue.size() > 0 && !res_valid) begin
      res_valid      <= 1'b1;
      res_buffer     <= resolve_queue[0].buffer;
      res_row        <= resolve_queue[0].row;
      res_column     <= resolve_queue[0].column;
      res_attachment <= resolve_queue[0].attachment;
    end else begin
      res_valid <= 1'b0;
    end
  endfunction

  always @(posedge clk) begin : edge_monitor
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      $finish;
    end

    // A reset of the slice must close its write port
    if (cycle > 1 && !rst_n && !rst_n_previous && wr_ready)
      fail("wr_ready is high while the slice is held in reset");

    if (outputs_known)
      check_outputs();
    check_quiet_pins();
    take_requests();
    if (wr_valid && wr_ready)
      next_entry++;
    if (!rst_n_previous)
      slice_reset();
    else
      reset_first_edge = 0;
    rst_n_previous = rst_n;
    rst_n_history  = {rst_n_history[1:0], rst_n};
    outputs_known  = reset_seen;
    drive();
  end

  // The gates are forced open in every cycle in which the slice's own
  // reset register is low, which is the cycle after an edge with rst_n low.
  always @(negedge clk) begin : gate_window
    reset_window = !rst_n_previous;
  end

  // ==========================================================================
  // Requests and waits
  // ==========================================================================

  function automatic int unsigned write(bit buffer, bit [5:0] quad, int index, bit group, bit [15:0] mask);
    slice_request_t request;
    request.buffer     = buffer;
    request.beat.tag   = next_tag++;
    request.beat.quad  = {1'b0, quad};
    request.beat.index = 2'(index);
    request.beat.group = group;
    request.beat.mask  = mask;
    request.beat.data  = content.data();
    write_queue.push_back(request);
    return request.beat.tag;
  endfunction

  function automatic void read(bit buffer, bit [5:0] quad, int index, bit group);
    slice_request_t request;
    request.buffer     = buffer;
    request.beat.tag   = next_tag++;
    request.beat.quad  = {1'b0, quad};
    request.beat.index = 2'(index);
    request.beat.group = group;
    request.beat.mask  = '0;
    request.beat.data  = '0;
    read_queue.push_back(request);
  endfunction

  function automatic void resolve(bit buffer, int row, int column, int attachment);
    resolve_request_t request;
    request.buffer     = buffer;
    request.row        = 5'(row);
    request.column     = 2'(column);
    request.attachment = 2'(attachment);
    resolve_queue.push_back(request);
  endfunction

  task automatic step(inout int budget, input string what);
    @(negedge clk);
    budget--;
    if (budget <= 0) begin
      fail({"timed out waiting for ", what});
      finish_run();
    end
  endtask

  task automatic wait_quiet(int extra);
    int budget;
    budget = WAIT_LIMIT;
    while (write_queue.size() != 0 || read_queue.size() != 0 || resolve_queue.size() != 0 ||
           retire_expected.size() != 0 || read_expected.size() != 0 || resolve_expected.size() != 0 ||
           wr_valid || rd_valid || res_valid)
      step(budget, "the slice to finish its requests");
    repeat (extra) @(negedge clk);
  endtask

  task automatic reset_slice(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Full writes of every attachment of the first quads of both buffers
  function automatic void fill(int quads);
    for (int b = 0; b < 2; b++)
      for (int q = 0; q < quads; q++)
        for (int k = 0; k < 4; k++)
          void'(write(1'(b), 6'(q), k, 1'b0, 16'hFFFF));
  endfunction

  function automatic void back_to_back(string what, int unsigned first, int unsigned last, int beats);
    if (write_accepted[last] - write_accepted[first] != longint'(beats - 1))
      fail($sformatf("%s: %0d beats took %0d cycles to be accepted, so they did not meet in the bank stage",
                     what, beats, write_accepted[last] - write_accepted[first] + 1));
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Partial, full and partial writes to one word, back to back, so that the
  // second partial write meets the full write in W. Then a full write of
  // buffer 1, a partial write of buffer 0 and a partial write of buffer 1 to
  // one address, where the word in W belongs to the other buffer. Then a
  // partial write that finds the other buffer's word in the kept register.
  // Each word is a pixel of attachment 0, so one bank takes part.
  task automatic run_merges();
    int unsigned first;
    int unsigned last;
    bit [15:0]   red;
    bit [15:0]   green;
    bit [15:0]   whole;

    fill(8);
    wait_quiet(2);

    for (int b = 0; b < 2; b++)
      for (int pixel = 0; pixel < 4; pixel++) begin
        red   = 16'h0001 << (4 * pixel);
        green = 16'h0002 << (4 * pixel);
        whole = 16'h000F << (4 * pixel);
        void'(write(1'(b), 6'd5, 1, 1'b0, 16'hFFFF));
        first = write(1'(b), 6'd1, 0, 1'b0, red);
        void'(write(1'(b), 6'd1, 0, 1'b0, whole));
        last  = write(1'(b), 6'd1, 0, 1'b0, green);
        wait_quiet(0);
        back_to_back($sformatf("partial, full, partial in bank %0d of buffer %0d", pixel, b), first, last, 3);
        read(1'(b), 6'd1, 0, 1'b0);
        wait_quiet(1);
      end

    for (int b = 0; b < 2; b++)
      for (int pixel = 0; pixel < 4; pixel++) begin
        red   = 16'h0001 << (4 * pixel);
        green = 16'h0002 << (4 * pixel);
        whole = 16'h000F << (4 * pixel);
        first = write(1'(b), 6'd2, 0, 1'b0, whole);
        void'(write(1'(~b), 6'd2, 0, 1'b0, red));
        last  = write(1'(b), 6'd2, 0, 1'b0, green);
        wait_quiet(0);
        back_to_back($sformatf("one word in both buffers in bank %0d", pixel), first, last, 3);
        read(1'b0, 6'd2, 0, 1'b0);
        read(1'b1, 6'd2, 0, 1'b0);
        wait_quiet(1);
      end

    for (int b = 0; b < 2; b++)
      for (int pixel = 0; pixel < 4; pixel++) begin
        void'(write(1'(b), 6'd3, 0, 1'b0, 16'h0001 << (4 * pixel)));
        wait_quiet(4);
        void'(write(1'(~b), 6'd3, 0, 1'b0, 16'h0002 << (4 * pixel)));
        wait_quiet(0);
        read(1'b0, 6'd3, 0, 1'b0);
        read(1'b1, 6'd3, 0, 1'b0);
        wait_quiet(1);
      end
  endtask

  // Resolve reads of buffer 0 while buffer 1 takes writes, first every other
  // cycle and then spaced, so that res_data must hold between its beats.
  task automatic run_resolve();
    fill(8);
    wait_quiet(2);

    for (int k = 0; k < 4; k++)
      for (int row = 0; row < 4; row++)
        for (int column = 0; column < 4; column++)
          resolve(1'b0, row, column, k);
    for (int n = 0; n < 48; n++)
      void'(write(1'b1, 6'(content.below(8)), content.below(4), 1'(content.below(2)), content.mask()));
    wait_quiet(2);

    for (int n = 0; n < 12; n++) begin
      resolve(1'(n % 2), content.below(4), content.below(4), content.below(4));
      repeat (2 + n % 4) @(negedge clk);
    end
    wait_quiet(2);
  endtask

  // Resets in the middle of a write stream, with a beat offered through the
  // reset so that the first cycle of wr_ready accepts it
  task automatic run_reset();
    fill(8);
    wait_quiet(2);

    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 24; n++)
        void'(write(1'(n % 2), 6'(8 + content.below(8)), content.below(4), 1'(content.below(2)),
                    (n % 3 == 0) ? content.mask() : 16'hFFFF));
      read(1'(round % 2), 6'(content.below(8)), 0, 1'b0);
      repeat (6 + 3 * round) @(negedge clk);
      reset_slice(RESET_CYCLES + round);
      wait_quiet(2);
      for (int q = 0; q < 8; q++)
        read(1'b0, 6'(q), q % 4, 1'b0);
      for (int q = 8; q < 16; q++)
        for (int b = 0; b < 2; b++)
          read(1'(b), 6'(q), 0, 1'b0);
      wait_quiet(2);
    end
  endtask

  // ==========================================================================
  // SRAM and clock activity
  // ==========================================================================

  function automatic void count_from_here();
    enables_before = sram_enables;
    writes_before  = sram_writes;
  endfunction

  // The edge that lowers the last output valid is the last one through the
  // root gate, so the count starts at the following falling edge.
  task automatic expect_idle(string what);
    int unsigned gates;

    gates = gate_edges;
    repeat (IDLE_CYCLES) @(negedge clk);
    if (gate_edges != gates)
      fail($sformatf("%s: %0d gated clock edges in %0d idle cycles", what, gate_edges - gates, IDLE_CYCLES));
  endtask

  // SRAM enables and writes since count_from_here, then an idle stretch
  task automatic expect_sram(string what, int unsigned enables, int unsigned writes);
    wait_quiet(0);
    if (sram_enables - enables_before != enables || sram_writes - writes_before != writes)
      fail($sformatf("%s: %0d SRAM enables and %0d writes, expected %0d and %0d", what,
                     sram_enables - enables_before, sram_writes - writes_before, enables, writes));
    expect_idle(what);
  endtask

  // Each request alone, with the SRAMs that the specification names for it.
  // A stream of full writes then meets a reset, so that a write advances
  // into W at the edge at which the slice enters reset.
  task automatic run_activity();
    fill(2);
    wait_quiet(0);
    expect_idle("after the first writes");

    for (int b = 0; b < 2; b++) begin
      count_from_here();
      void'(write(1'(b), 6'd4, 0, 1'b0, 16'hFFFF));
      expect_sram($sformatf("full quad-group write to buffer %0d", b), 4, 4);

      count_from_here();
      void'(write(1'(b), 6'd5, 2, 1'b1, 16'hFFFF));
      expect_sram($sformatf("full pixel-group write to buffer %0d", b), 4, 4);
    end

    for (int b = 0; b < 2; b++)
      for (int pixel = 0; pixel < 4; pixel++) begin
        count_from_here();
        void'(write(1'(b), 6'd1, 0, 1'b0, 16'h0001 << (4 * pixel)));
        expect_sram($sformatf("partial write missing the kept word in bank %0d of buffer %0d", pixel, b), 2, 1);

        count_from_here();
        void'(write(1'(b), 6'd1, 0, 1'b0, 16'h0002 << (4 * pixel)));
        expect_sram($sformatf("partial write to the kept word in bank %0d of buffer %0d", pixel, b), 1, 1);
      end

    for (int b = 0; b < 2; b++) begin
      count_from_here();
      read(1'(b), 6'd1, 0, 1'b0);
      expect_sram($sformatf("subpass read of buffer %0d", b), 4, 0);
    end

    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 4; k++)
        for (int row = 0; row < 2; row++) begin
          count_from_here();
          resolve(1'(b), row, 0, k);
          expect_sram($sformatf("resolve read of buffer %0d, attachment %0d, row %0d", b, k, row), 2, 0);
        end

    for (int n = 0; n < 16; n++)
      void'(write(1'(n % 2), 6'(8 + n % 4), n % 4, 1'b0, 16'hFFFF));
    repeat (8) @(negedge clk);
    reset_slice(RESET_CYCLES);
    wait_quiet(0);
    expect_idle("after a reset in a write stream");
  endtask

  initial begin : test_sequence
    @(negedge clk);
    if (sram_probes != SRAMS || gate_probes != CLOCK_GATES)
      fail($sformatf("%0d SRAM and %0d clock-gate monitors bound, expected %0d and %0d",
                     sram_probes, gate_probes, SRAMS, CLOCK_GATES));
    reset_slice(RESET_CYCLES);
    repeat (4) @(negedge clk);

    case (test_name)
      "merges":   run_merges();
      "resolve":  run_resolve();
      "reset":    run_reset();
      "activity": run_activity();
      default:    fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
