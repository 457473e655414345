// ============================================================================
// reset_tb.sv    Four-state reset test of the control outputs
// ============================================================================
`timescale 1ns/10ps

module reset_tb;

  localparam real CORE_HALF = 1.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE_CYCLES = 24;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;

  // Every input idle, with the sinks ready
  logic [255:0] zero_data = '0;
  logic         zero = 1'b0;
  logic         one = 1'b1;

  wire [3:0]  frag_ready;
  wire [3:0]  subpass_req_ready;
  wire [3:0]  subpass_rsp_valid;
  wire        resolve_valid;
  wire        resolve_last;
  wire        tile_start_ready;
  wire        tile_done_ready;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire        s_axi_rvalid;

  tbu_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .aclk               (aclk),
    .aresetn            (aresetn),
    .scan_en            (zero),
    .test_mode          (zero),
    .scan_in            (20'd0),
    .scan_out           (),
    .frag0_valid        (zero),
    .frag0_ready        (frag_ready[0]),
    .frag0_data         (zero_data),
    .frag0_mask         (16'd0),
    .frag0_quad         (7'd0),
    .frag0_index        (2'd0),
    .frag0_group        (zero),
    .subpass0_req_valid (zero),
    .subpass0_req_ready (subpass_req_ready[0]),
    .subpass0_req_quad  (7'd0),
    .subpass0_req_index (2'd0),
    .subpass0_req_group (zero),
    .subpass0_rsp_valid (subpass_rsp_valid[0]),
    .subpass0_rsp_data  (),
    .frag1_valid        (zero),
    .frag1_ready        (frag_ready[1]),
    .frag1_data         (zero_data),
    .frag1_mask         (16'd0),
    .frag1_quad         (7'd0),
    .frag1_index        (2'd0),
    .frag1_group        (zero),
    .subpass1_req_valid (zero),
    .subpass1_req_ready (subpass_req_ready[1]),
    .subpass1_req_quad  (7'd0),
    .subpass1_req_index (2'd0),
    .subpass1_req_group (zero),
    .subpass1_rsp_valid (subpass_rsp_valid[1]),
    .subpass1_rsp_data  (),
    .frag2_valid        (zero),
    .frag2_ready        (frag_ready[2]),
    .frag2_data         (zero_data),
    .frag2_mask         (16'd0),
    .frag2_quad         (7'd0),
    .frag2_index        (2'd0),
    .frag2_group        (zero),
    .subpass2_req_valid (zero),
    .subpass2_req_ready (subpass_req_ready[2]),
    .subpass2_req_quad  (7'd0),
    .subpass2_req_index (2'd0),
    .subpass2_req_group (zero),
    .subpass2_rsp_valid (subpass_rsp_valid[2]),
    .subpass2_rsp_data  (),
    .frag3_valid        (zero),
    .frag3_ready        (frag_ready[3]),
    .frag3_data         (zero_data),
    .frag3_mask         (16'd0),
    .frag3_quad         (7'd0),
    .frag3_index        (2'd0),
    .frag3_group        (zero),
    .subpass3_req_valid (zero),
    .subpass3_req_ready (subpass_req_ready[3]),
    .subpass3_req_quad  (7'd0),
    .subpass3_req_index (2'd0),
    .subpass3_req_group (zero),
    .subpass3_rsp_valid (subpass_rsp_valid[3]),
    .subpass3_rsp_data  (),
    .resolve_valid      (resolve_valid),
    .resolve_ready      (one),
    .resolve_data       (),
    .resolve_last       (resolve_last),
    .tile_start_valid   (zero),
    .tile_start_ready   (tile_start_ready),
    .tile_done_valid    (zero),
    .tile_done_ready    (tile_done_ready),
    .s_axi_awvalid      (zero),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (12'd0),
    .s_axi_wvalid       (zero),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (32'd0),
    .s_axi_wstrb        (4'd0),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (one),
    .s_axi_bresp        (),
    .s_axi_arvalid      (zero),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (12'd0),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (one),
    .s_axi_rdata        (),
    .s_axi_rresp        ()
  );

  // aclk is clk divided by two, edge aligned
  always #(CORE_HALF) clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;

  // ----------------------------------------------------------------------------
  // Control outputs by domain
  // ----------------------------------------------------------------------------
  wire [15:0] core_controls = {frag_ready, subpass_req_ready, subpass_rsp_valid,
                               resolve_valid, resolve_last, tile_start_ready, tile_done_ready};
  wire [4:0]  axi_controls  = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};

  // resolve_last qualifies a beat and is no handshake, so it is left out of
  // the check that handshakes are low in reset.
  wire [15:0] core_handshakes = core_controls & 16'hFFFB;

  int failures = 0;

  function automatic string core_name(input int index);
    if (index >= 12)
      return $sformatf("frag%0d_ready", index - 12);
    if (index >= 8)
      return $sformatf("subpass%0d_req_ready", index - 8);
    if (index >= 4)
      return $sformatf("subpass%0d_rsp_valid", index - 4);
    case (index)
      3: return "resolve_valid";
      2: return "resolve_last";
      1: return "tile_start_ready";
      default: return "tile_done_ready";
    endcase
  endfunction

  function automatic string axi_name(input int index);
    case (index)
      4: return "s_axi_awready";
      3: return "s_axi_wready";
      2: return "s_axi_bvalid";
      1: return "s_axi_arready";
      default: return "s_axi_rvalid";
    endcase
  endfunction

  task automatic expect_known(input string step, input bit core, input bit axi);
    string unknown;
    unknown = "";
    if (core)
      for (int index = 0; index < 16; index++)
        if (core_controls[index] !== 1'b0 && core_controls[index] !== 1'b1)
          unknown = {unknown, " ", core_name(index)};
    if (axi)
      for (int index = 0; index < 5; index++)
        if (axi_controls[index] !== 1'b0 && axi_controls[index] !== 1'b1)
          unknown = {unknown, " ", axi_name(index)};
    $display("  %-40s core %b  axi %b", step, core_controls, axi_controls);
    if (unknown != "") begin
      $display("      unknown:%s", unknown);
      failures++;
    end
  endtask

  task automatic expect_idle_in_reset(input string step, input bit core, input bit axi);
    bit busy;
    busy = (core && core_handshakes !== 16'd0) || (axi && axi_controls !== 5'd0);
    $display("  %-40s core %b  axi %b", step, core_controls, axi_controls);
    if (busy) begin
      $display("      a handshake output is not low in reset");
      failures++;
    end
  endtask

  task automatic pulse(input bit core, input bit axi);
    @(negedge clk);
    if (core)
      rst_n = 1'b0;
    if (axi)
      aresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    if (core && axi)
      expect_idle_in_reset("during both resets", 1, 1);
    else if (core)
      expect_idle_in_reset("during rst_n", 1, 0);
    else
      expect_idle_in_reset("during aresetn", 0, 1);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  // Each run starts with every flop unknown. The first reset is the one that
  // +first names, and only its domain is known after it. The other domain
  // follows, and then each reset alone from a known state.
  initial begin
    string first;
    if (!$value$plusargs("first=%s", first) || (first != "core" && first != "axi" && first != "both")) begin
      $display("reset_four_state: FAIL, +first=core, axi or both is required");
      $finish;
    end
    $display("Reset from unknown state, %s first", first);

    repeat (4) @(negedge clk);
    if (first == "core") begin
      pulse(1, 0);
      expect_known("after rst_n alone, core outputs", 1, 0);
      pulse(0, 1);
      expect_known("after aresetn alone", 1, 1);
    end else if (first == "axi") begin
      pulse(0, 1);
      expect_known("after aresetn alone, AXI outputs", 0, 1);
      pulse(1, 0);
      expect_known("after rst_n alone", 1, 1);
    end else begin
      pulse(1, 1);
      expect_known("after both resets", 1, 1);
    end

    pulse(1, 0);
    expect_known("after rst_n alone from a known state", 1, 1);
    pulse(0, 1);
    expect_known("after aresetn alone from a known state", 1, 1);

    if (failures == 0)
      $display("reset_four_state %s: PASS", first);
    else
      $display("reset_four_state %s: FAIL, %0d steps with unknown or busy outputs", first, failures);
    $finish;
  end

endmodule
