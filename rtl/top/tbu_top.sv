// ============================================================================
// tbu_top.sv    Tile buffer unit top level
// ============================================================================

module tbu_top
  import tbu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // Core port 0
  input  logic         frag0_valid,
  output logic         frag0_ready,
  input  logic [255:0] frag0_data,
  input  logic [15:0]  frag0_mask,
  input  logic [6:0]   frag0_quad,
  input  logic [1:0]   frag0_index,
  input  logic         frag0_group,
  input  logic         subpass0_req_valid,
  output logic         subpass0_req_ready,
  input  logic [6:0]   subpass0_req_quad,
  input  logic [1:0]   subpass0_req_index,
  input  logic         subpass0_req_group,
  output logic         subpass0_rsp_valid,
  output logic [255:0] subpass0_rsp_data,

  // Core port 1
  input  logic         frag1_valid,
  output logic         frag1_ready,
  input  logic [255:0] frag1_data,
  input  logic [15:0]  frag1_mask,
  input  logic [6:0]   frag1_quad,
  input  logic [1:0]   frag1_index,
  input  logic         frag1_group,
  input  logic         subpass1_req_valid,
  output logic         subpass1_req_ready,
  input  logic [6:0]   subpass1_req_quad,
  input  logic [1:0]   subpass1_req_index,
  input  logic         subpass1_req_group,
  output logic         subpass1_rsp_valid,
  output logic [255:0] subpass1_rsp_data,

  // Core port 2
  input  logic         frag2_valid,
  output logic         frag2_ready,
  input  logic [255:0] frag2_data,
  input  logic [15:0]  frag2_mask,
  input  logic [6:0]   frag2_quad,
  input  logic [1:0]   frag2_index,
  input  logic         frag2_group,
  input  logic         subpass2_req_valid,
  output logic         subpass2_req_ready,
  input  logic [6:0]   subpass2_req_quad,
  input  logic [1:0]   subpass2_req_index,
  input  logic         subpass2_req_group,
  output logic         subpass2_rsp_valid,
  output logic [255:0] subpass2_rsp_data,

  // Core port 3
  input  logic         frag3_valid,
  output logic         frag3_ready,
  input  logic [255:0] frag3_data,
  input  logic [15:0]  frag3_mask,
  input  logic [6:0]   frag3_quad,
  input  logic [1:0]   frag3_index,
  input  logic         frag3_group,
  input  logic         subpass3_req_valid,
  output logic         subpass3_req_ready,
  input  logic [6:0]   subpass3_req_quad,
  input  logic [1:0]   subpass3_req_index,
  input  logic         subpass3_req_group,
  output logic         subpass3_rsp_valid,
  output logic [255:0] subpass3_rsp_data,

  // Resolve stream
  output logic         resolve_valid,
  input  logic         resolve_ready,
  output logic [255:0] resolve_data,
  output logic         resolve_last,

  // Tile scheduler
  input  logic         tile_start_valid,
  output logic         tile_start_ready,
  input  logic         tile_done_valid,
  output logic         tile_done_ready,

  // AXI4-Lite, aclk
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // Resets
  logic              core_rst_n_sync;
  logic              axi_rst_n_sync;
  logic [7:0]        slice_rst_n;
  logic [3:0]        port_rst_n;
  logic              control_rst_n;
  logic              collector_rst_n;

  // Port commands to slices
  logic [3:0][1:0]   port_wr_valid;
  logic [3:0]        port_wr_buffer;
  logic [3:0][5:0]   port_wr_quad;
  logic [3:0][1:0]   port_wr_index;
  logic [3:0]        port_wr_group;
  logic [3:0][15:0]  port_wr_mask;
  logic [3:0][255:0] port_wr_data;
  logic [3:0][2:0]   port_wr_entry;
  logic [3:0][1:0]   port_rd_valid;
  logic [3:0]        port_rd_buffer;
  logic [3:0][5:0]   port_rd_quad;
  logic [3:0][1:0]   port_rd_index;
  logic [3:0]        port_rd_group;

  // Slice returns
  logic [7:0]        slice_wr_ready;
  logic [7:0]        slice_rsp_valid;
  logic [7:0][255:0] slice_rsp_data;
  logic [7:0]        slice_retire_valid;
  logic [7:0][2:0]   slice_retire_entry;
  logic [7:0]        slice_res_data_valid;
  logic [7:0][63:0]  slice_res_data;
  logic [7:0]        station_res_data_valid;
  logic [7:0][63:0]  station_res_data;

  // Tile control and ports
  logic              render_valid;
  logic              render_buffer;
  logic              close_request;
  logic [3:0]        port_render_valid;
  logic [3:0]        port_render_buffer;
  logic [3:0]        port_close_request;
  logic [3:0]        port_close_ack;
  logic [3:0][1:0]   port_buffer_idle;
  logic [3:0]        close_ack;
  logic [3:0]        buffer0_idle;
  logic [3:0]        buffer1_idle;

  // Formats and configuration
  logic [11:0]       format0;
  logic [11:0]       format1;
  logic [3:0][11:0]  pair_format0;
  logic [3:0][11:0]  pair_format1;
  logic [11:0]       register_format;
  logic [1:0]        register_attachment;
  logic [11:0]       config_format;
  logic [1:0]        config_attachment;

  // Resolve
  logic              resolve_start;
  logic              resolve_buffer;
  logic [1:0]        resolve_attachment;
  logic              resolve_done;
  logic [7:0]        res_valid;
  logic              res_buffer;
  logic [4:0]        res_row;
  logic [1:0]        res_column;
  logic [1:0]        res_attachment;
  logic [7:0]        station_res_valid;
  logic [7:0]        station_res_buffer;
  logic [7:0][4:0]   station_res_row;
  logic [7:0][1:0]   station_res_column;
  logic [7:0][1:0]   station_res_attachment;

  // Status
  logic [1:0]        buffer0_state;
  logic [1:0]        buffer1_state;
  logic              core_reset;
  logic [31:0]       tiles;
  logic [31:0]       done_ignored;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Bits 16 to 19 belong to the top's own chains, which the flow stitches.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] scan_in_top;
  assign scan_in_top = scan_in[19:16];
  // verilator lint_on UNUSEDSIGNAL

  assign scan_out[19:16] = 4'b0000;

  // ==========================================================================
  // Reset synchronizers and stations
  // ==========================================================================

  tbu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  // Each core port gates its own pins from a synchronizer in the north band,
  // because the copy at the south centre reaches the far ports' ready pins
  // too late for their 360 ps budget. Only assertion matters there, since
  // the registered readies stay low until the stations release the ports.
  logic [3:0] port_rst_n_sync;

  tbu_reset_sync u_port0_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n_sync[0])
  );

  tbu_reset_sync u_port1_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n_sync[1])
  );

  tbu_reset_sync u_port2_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n_sync[2])
  );

  tbu_reset_sync u_port3_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n_sync[3])
  );

  // The resolve and tile pins on the south edge get their own copy in the
  // same way, so that their gates need not wait for the core
  // synchronizer's output to cross the die.
  logic south_rst_n_sync;

  tbu_reset_sync u_south_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (south_rst_n_sync)
  );

  tbu_reset_sync u_axi_reset_sync (
    .clk        (aclk),
    .rst_n      (aresetn),
    .test_mode  (test_mode),
    .rst_n_sync (axi_rst_n_sync)
  );

  // Every core block gets the synchronized reset through one station, so
  // the slices, the ports, tile control and the collector leave reset at
  // the same edge.
  tbu_station u_reset_station_slice0 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (slice_rst_n[0])
  );

  tbu_station u_reset_station_slice1 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (slice_rst_n[1])
  );

  tbu_station u_reset_station_slice2 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (slice_rst_n[2])
  );

  tbu_station u_reset_station_slice3 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (slice_rst_n[3])
  );

  tbu_station u_reset_station_slice4 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (slice_rst_n[4])
  );

  tbu_station u_reset_station_slice5 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (slice_rst_n[5])
  );

  tbu_station u_reset_station_slice6 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (slice_rst_n[6])
  );

  tbu_station u_reset_station_slice7 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (slice_rst_n[7])
  );

  tbu_station u_reset_station_port0 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (port_rst_n[0])
  );

  tbu_station u_reset_station_port1 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (port_rst_n[1])
  );

  tbu_station u_reset_station_port2 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (port_rst_n[2])
  );

  tbu_station u_reset_station_port3 (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (port_rst_n[3])
  );

  tbu_station u_reset_station_control (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (control_rst_n)
  );

  tbu_station u_reset_station_collector (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (collector_rst_n)
  );

  // ==========================================================================
  // Stations along the row
  // ==========================================================================

  // Render state and close request to each port, and its acknowledge and
  // idle flags back. The close handshake covers their latency.
  tbu_station #(
    .WIDTH (3)
  ) u_control_station_port0 (
    .clk (clk),
    .d   ({render_valid, render_buffer, close_request}),
    .q   ({port_render_valid[0], port_render_buffer[0], port_close_request[0]})
  );

  tbu_station #(
    .WIDTH (3)
  ) u_control_station_port1 (
    .clk (clk),
    .d   ({render_valid, render_buffer, close_request}),
    .q   ({port_render_valid[1], port_render_buffer[1], port_close_request[1]})
  );

  tbu_station #(
    .WIDTH (3)
  ) u_control_station_port2 (
    .clk (clk),
    .d   ({render_valid, render_buffer, close_request}),
    .q   ({port_render_valid[2], port_render_buffer[2], port_close_request[2]})
  );

  tbu_station #(
    .WIDTH (3)
  ) u_control_station_port3 (
    .clk (clk),
    .d   ({render_valid, render_buffer, close_request}),
    .q   ({port_render_valid[3], port_render_buffer[3], port_close_request[3]})
  );

  tbu_station #(
    .WIDTH (3)
  ) u_status_station_port0 (
    .clk (clk),
    .d   ({port_close_ack[0], port_buffer_idle[0]}),
    .q   ({close_ack[0], buffer1_idle[0], buffer0_idle[0]})
  );

  tbu_station #(
    .WIDTH (3)
  ) u_status_station_port1 (
    .clk (clk),
    .d   ({port_close_ack[1], port_buffer_idle[1]}),
    .q   ({close_ack[1], buffer1_idle[1], buffer0_idle[1]})
  );

  tbu_station #(
    .WIDTH (3)
  ) u_status_station_port2 (
    .clk (clk),
    .d   ({port_close_ack[2], port_buffer_idle[2]}),
    .q   ({close_ack[2], buffer1_idle[2], buffer0_idle[2]})
  );

  tbu_station #(
    .WIDTH (3)
  ) u_status_station_port3 (
    .clk (clk),
    .d   ({port_close_ack[3], port_buffer_idle[3]}),
    .q   ({close_ack[3], buffer1_idle[3], buffer0_idle[3]})
  );

  // Buffer formats to each slice pair. A format changes only at a
  // tile_start of a free buffer, several cycles before a port can accept a
  // beat for it.
  tbu_station #(
    .WIDTH (24)
  ) u_format_station_port0 (
    .clk (clk),
    .d   ({format1, format0}),
    .q   ({pair_format1[0], pair_format0[0]})
  );

  tbu_station #(
    .WIDTH (24)
  ) u_format_station_port1 (
    .clk (clk),
    .d   ({format1, format0}),
    .q   ({pair_format1[1], pair_format0[1]})
  );

  tbu_station #(
    .WIDTH (24)
  ) u_format_station_port2 (
    .clk (clk),
    .d   ({format1, format0}),
    .q   ({pair_format1[2], pair_format0[2]})
  );

  tbu_station #(
    .WIDTH (24)
  ) u_format_station_port3 (
    .clk (clk),
    .d   ({format1, format0}),
    .q   ({pair_format1[3], pair_format0[3]})
  );

  // FORMAT and RESOLVE cross from aclk to clk here. The clocks are related,
  // so this is a timed path, and the value is sampled at tile_start.
  tbu_station #(
    .WIDTH (14)
  ) u_config_station (
    .clk (clk),
    .d   ({register_format, register_attachment}),
    .q   ({config_format, config_attachment})
  );

  // Resolve requests to each slice and its data back. A station stands at
  // every slice, so that no resolve path crosses more than half the row in
  // one cycle. The slices beside the collector get theirs as well, so that
  // the four slices of a beat still arrive together.
  tbu_station #(
    .WIDTH (11)
  ) u_request_station_slice0 (
    .clk (clk),
    .d   ({res_valid[0], res_buffer, res_row, res_column, res_attachment}),
    .q   ({station_res_valid[0], station_res_buffer[0], station_res_row[0], station_res_column[0], station_res_attachment[0]})
  );

  tbu_station #(
    .WIDTH (11)
  ) u_request_station_slice1 (
    .clk (clk),
    .d   ({res_valid[1], res_buffer, res_row, res_column, res_attachment}),
    .q   ({station_res_valid[1], station_res_buffer[1], station_res_row[1], station_res_column[1], station_res_attachment[1]})
  );

  tbu_station #(
    .WIDTH (11)
  ) u_request_station_slice2 (
    .clk (clk),
    .d   ({res_valid[2], res_buffer, res_row, res_column, res_attachment}),
    .q   ({station_res_valid[2], station_res_buffer[2], station_res_row[2], station_res_column[2], station_res_attachment[2]})
  );

  tbu_station #(
    .WIDTH (11)
  ) u_request_station_slice3 (
    .clk (clk),
    .d   ({res_valid[3], res_buffer, res_row, res_column, res_attachment}),
    .q   ({station_res_valid[3], station_res_buffer[3], station_res_row[3], station_res_column[3], station_res_attachment[3]})
  );

  tbu_station #(
    .WIDTH (11)
  ) u_request_station_slice4 (
    .clk (clk),
    .d   ({res_valid[4], res_buffer, res_row, res_column, res_attachment}),
    .q   ({station_res_valid[4], station_res_buffer[4], station_res_row[4], station_res_column[4], station_res_attachment[4]})
  );

  tbu_station #(
    .WIDTH (11)
  ) u_request_station_slice5 (
    .clk (clk),
    .d   ({res_valid[5], res_buffer, res_row, res_column, res_attachment}),
    .q   ({station_res_valid[5], station_res_buffer[5], station_res_row[5], station_res_column[5], station_res_attachment[5]})
  );

  tbu_station #(
    .WIDTH (11)
  ) u_request_station_slice6 (
    .clk (clk),
    .d   ({res_valid[6], res_buffer, res_row, res_column, res_attachment}),
    .q   ({station_res_valid[6], station_res_buffer[6], station_res_row[6], station_res_column[6], station_res_attachment[6]})
  );

  tbu_station #(
    .WIDTH (11)
  ) u_request_station_slice7 (
    .clk (clk),
    .d   ({res_valid[7], res_buffer, res_row, res_column, res_attachment}),
    .q   ({station_res_valid[7], station_res_buffer[7], station_res_row[7], station_res_column[7], station_res_attachment[7]})
  );

  tbu_station #(
    .WIDTH (65)
  ) u_resolve_station_slice0 (
    .clk (clk),
    .d   ({slice_res_data_valid[0], slice_res_data[0]}),
    .q   ({station_res_data_valid[0], station_res_data[0]})
  );

  tbu_station #(
    .WIDTH (65)
  ) u_resolve_station_slice1 (
    .clk (clk),
    .d   ({slice_res_data_valid[1], slice_res_data[1]}),
    .q   ({station_res_data_valid[1], station_res_data[1]})
  );

  tbu_station #(
    .WIDTH (65)
  ) u_resolve_station_slice2 (
    .clk (clk),
    .d   ({slice_res_data_valid[2], slice_res_data[2]}),
    .q   ({station_res_data_valid[2], station_res_data[2]})
  );

  tbu_station #(
    .WIDTH (65)
  ) u_resolve_station_slice3 (
    .clk (clk),
    .d   ({slice_res_data_valid[3], slice_res_data[3]}),
    .q   ({station_res_data_valid[3], station_res_data[3]})
  );

  tbu_station #(
    .WIDTH (65)
  ) u_resolve_station_slice4 (
    .clk (clk),
    .d   ({slice_res_data_valid[4], slice_res_data[4]}),
    .q   ({station_res_data_valid[4], station_res_data[4]})
  );

  tbu_station #(
    .WIDTH (65)
  ) u_resolve_station_slice5 (
    .clk (clk),
    .d   ({slice_res_data_valid[5], slice_res_data[5]}),
    .q   ({station_res_data_valid[5], station_res_data[5]})
  );

  tbu_station #(
    .WIDTH (65)
  ) u_resolve_station_slice6 (
    .clk (clk),
    .d   ({slice_res_data_valid[6], slice_res_data[6]}),
    .q   ({station_res_data_valid[6], station_res_data[6]})
  );

  tbu_station #(
    .WIDTH (65)
  ) u_resolve_station_slice7 (
    .clk (clk),
    .d   ({slice_res_data_valid[7], slice_res_data[7]}),
    .q   ({station_res_data_valid[7], station_res_data[7]})
  );

  // ==========================================================================
  // Core ports
  // ==========================================================================

  tbu_core_port u_port0 (
    .clk               (clk),
    .rst_n             (port_rst_n[0]),
    .port_enable       (port_rst_n_sync[0]),
    .frag_valid        (frag0_valid),
    .frag_ready        (frag0_ready),
    .frag_data         (frag0_data),
    .frag_mask         (frag0_mask),
    .frag_quad         (frag0_quad),
    .frag_index        (frag0_index),
    .frag_group        (frag0_group),
    .subpass_req_valid (subpass0_req_valid),
    .subpass_req_ready (subpass0_req_ready),
    .subpass_req_quad  (subpass0_req_quad),
    .subpass_req_index (subpass0_req_index),
    .subpass_req_group (subpass0_req_group),
    .subpass_rsp_valid (subpass0_rsp_valid),
    .subpass_rsp_data  (subpass0_rsp_data),
    .render_valid      (port_render_valid[0]),
    .render_buffer     (port_render_buffer[0]),
    .close_request     (port_close_request[0]),
    .close_ack         (port_close_ack[0]),
    .buffer_idle       (port_buffer_idle[0]),
    .wr_valid          (port_wr_valid[0]),
    .wr_ready          (slice_wr_ready[1:0]),
    .wr_buffer         (port_wr_buffer[0]),
    .wr_quad           (port_wr_quad[0]),
    .wr_index          (port_wr_index[0]),
    .wr_group          (port_wr_group[0]),
    .wr_mask           (port_wr_mask[0]),
    .wr_data           (port_wr_data[0]),
    .wr_entry          (port_wr_entry[0]),
    .rd_valid          (port_rd_valid[0]),
    .rd_buffer         (port_rd_buffer[0]),
    .rd_quad           (port_rd_quad[0]),
    .rd_index          (port_rd_index[0]),
    .rd_group          (port_rd_group[0]),
    .rsp_valid         (slice_rsp_valid[1:0]),
    .rsp_data          (slice_rsp_data[1:0]),
    .retire_valid      (slice_retire_valid[1:0]),
    .retire_entry      (slice_retire_entry[1:0])
  );

  tbu_core_port u_port1 (
    .clk               (clk),
    .rst_n             (port_rst_n[1]),
    .port_enable       (port_rst_n_sync[1]),
    .frag_valid        (frag1_valid),
    .frag_ready        (frag1_ready),
    .frag_data         (frag1_data),
    .frag_mask         (frag1_mask),
    .frag_quad         (frag1_quad),
    .frag_index        (frag1_index),
    .frag_group        (frag1_group),
    .subpass_req_valid (subpass1_req_valid),
    .subpass_req_ready (subpass1_req_ready),
    .subpass_req_quad  (subpass1_req_quad),
    .subpass_req_index (subpass1_req_index),
    .subpass_req_group (subpass1_req_group),
    .subpass_rsp_valid (subpass1_rsp_valid),
    .subpass_rsp_data  (subpass1_rsp_data),
    .render_valid      (port_render_valid[1]),
    .render_buffer     (port_render_buffer[1]),
    .close_request     (port_close_request[1]),
    .close_ack         (port_close_ack[1]),
    .buffer_idle       (port_buffer_idle[1]),
    .wr_valid          (port_wr_valid[1]),
    .wr_ready          (slice_wr_ready[3:2]),
    .wr_buffer         (port_wr_buffer[1]),
    .wr_quad           (port_wr_quad[1]),
    .wr_index          (port_wr_index[1]),
    .wr_group          (port_wr_group[1]),
    .wr_mask           (port_wr_mask[1]),
    .wr_data           (port_wr_data[1]),
    .wr_entry          (port_wr_entry[1]),
    .rd_valid          (port_rd_valid[1]),
    .rd_buffer         (port_rd_buffer[1]),
    .rd_quad           (port_rd_quad[1]),
    .rd_index          (port_rd_index[1]),
    .rd_group          (port_rd_group[1]),
    .rsp_valid         (slice_rsp_valid[3:2]),
    .rsp_data          (slice_rsp_data[3:2]),
    .retire_valid      (slice_retire_valid[3:2]),
    .retire_entry      (slice_retire_entry[3:2])
  );

  tbu_core_port u_port2 (
    .clk               (clk),
    .rst_n             (port_rst_n[2]),
    .port_enable       (port_rst_n_sync[2]),
    .frag_valid        (frag2_valid),
    .frag_ready        (frag2_ready),
    .frag_data         (frag2_data),
    .frag_mask         (frag2_mask),
    .frag_quad         (frag2_quad),
    .frag_index        (frag2_index),
    .frag_group        (frag2_group),
    .subpass_req_valid (subpass2_req_valid),
    .subpass_req_ready (subpass2_req_ready),
    .subpass_req_quad  (subpass2_req_quad),
    .subpass_req_index (subpass2_req_index),
    .subpass_req_group (subpass2_req_group),
    .subpass_rsp_valid (subpass2_rsp_valid),
    .subpass_rsp_data  (subpass2_rsp_data),
    .render_valid      (port_render_valid[2]),
    .render_buffer     (port_render_buffer[2]),
    .close_request     (port_close_request[2]),
    .close_ack         (port_close_ack[2]),
    .buffer_idle       (port_buffer_idle[2]),
    .wr_valid          (port_wr_valid[2]),
    .wr_ready          (slice_wr_ready[5:4]),
    .wr_buffer         (port_wr_buffer[2]),
    .wr_quad           (port_wr_quad[2]),
    .wr_index          (port_wr_index[2]),
    .wr_group          (port_wr_group[2]),
    .wr_mask           (port_wr_mask[2]),
    .wr_data           (port_wr_data[2]),
    .wr_entry          (port_wr_entry[2]),
    .rd_valid          (port_rd_valid[2]),
    .rd_buffer         (port_rd_buffer[2]),
    .rd_quad           (port_rd_quad[2]),
    .rd_index          (port_rd_index[2]),
    .rd_group          (port_rd_group[2]),
    .rsp_valid         (slice_rsp_valid[5:4]),
    .rsp_data          (slice_rsp_data[5:4]),
    .retire_valid      (slice_retire_valid[5:4]),
    .retire_entry      (slice_retire_entry[5:4])
  );

  tbu_core_port u_port3 (
    .clk               (clk),
    .rst_n             (port_rst_n[3]),
    .port_enable       (port_rst_n_sync[3]),
    .frag_valid        (frag3_valid),
    .frag_ready        (frag3_ready),
    .frag_data         (frag3_data),
    .frag_mask         (frag3_mask),
    .frag_quad         (frag3_quad),
    .frag_index        (frag3_index),
    .frag_group        (frag3_group),
    .subpass_req_valid (subpass3_req_valid),
    .subpass_req_ready (subpass3_req_ready),
    .subpass_req_quad  (subpass3_req_quad),
    .subpass_req_index (subpass3_req_index),
    .subpass_req_group (subpass3_req_group),
    .subpass_rsp_valid (subpass3_rsp_valid),
    .subpass_rsp_data  (subpass3_rsp_data),
    .render_valid      (port_render_valid[3]),
    .render_buffer     (port_render_buffer[3]),
    .close_request     (port_close_request[3]),
    .close_ack         (port_close_ack[3]),
    .buffer_idle       (port_buffer_idle[3]),
    .wr_valid          (port_wr_valid[3]),
    .wr_ready          (slice_wr_ready[7:6]),
    .wr_buffer         (port_wr_buffer[3]),
    .wr_quad           (port_wr_quad[3]),
    .wr_index          (port_wr_index[3]),
    .wr_group          (port_wr_group[3]),
    .wr_mask           (port_wr_mask[3]),
    .wr_data           (port_wr_data[3]),
    .wr_entry          (port_wr_entry[3]),
    .rd_valid          (port_rd_valid[3]),
    .rd_buffer         (port_rd_buffer[3]),
    .rd_quad           (port_rd_quad[3]),
    .rd_index          (port_rd_index[3]),
    .rd_group          (port_rd_group[3]),
    .rsp_valid         (slice_rsp_valid[7:6]),
    .rsp_data          (slice_rsp_data[7:6]),
    .retire_valid      (slice_retire_valid[7:6]),
    .retire_entry      (slice_retire_entry[7:6])
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  tbu_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .wr_valid       (port_wr_valid[0][0]),
    .wr_ready       (slice_wr_ready[0]),
    .wr_buffer      (port_wr_buffer[0]),
    .wr_quad        (port_wr_quad[0]),
    .wr_index       (port_wr_index[0]),
    .wr_group       (port_wr_group[0]),
    .wr_mask        (port_wr_mask[0]),
    .wr_data        (port_wr_data[0]),
    .wr_entry       (port_wr_entry[0]),
    .rd_valid       (port_rd_valid[0][0]),
    .rd_buffer      (port_rd_buffer[0]),
    .rd_quad        (port_rd_quad[0]),
    .rd_index       (port_rd_index[0]),
    .rd_group       (port_rd_group[0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp_data       (slice_rsp_data[0]),
    .retire_valid   (slice_retire_valid[0]),
    .retire_entry   (slice_retire_entry[0]),
    .format0        (pair_format0[0]),
    .format1        (pair_format1[0]),
    .res_valid      (station_res_valid[0]),
    .res_buffer     (station_res_buffer[0]),
    .res_row        (station_res_row[0]),
    .res_column     (station_res_column[0]),
    .res_attachment (station_res_attachment[0]),
    .res_data_valid (slice_res_data_valid[0]),
    .res_data       (slice_res_data[0])
  );

  tbu_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .wr_valid       (port_wr_valid[0][1]),
    .wr_ready       (slice_wr_ready[1]),
    .wr_buffer      (port_wr_buffer[0]),
    .wr_quad        (port_wr_quad[0]),
    .wr_index       (port_wr_index[0]),
    .wr_group       (port_wr_group[0]),
    .wr_mask        (port_wr_mask[0]),
    .wr_data        (port_wr_data[0]),
    .wr_entry       (port_wr_entry[0]),
    .rd_valid       (port_rd_valid[0][1]),
    .rd_buffer      (port_rd_buffer[0]),
    .rd_quad        (port_rd_quad[0]),
    .rd_index       (port_rd_index[0]),
    .rd_group       (port_rd_group[0]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp_data       (slice_rsp_data[1]),
    .retire_valid   (slice_retire_valid[1]),
    .retire_entry   (slice_retire_entry[1]),
    .format0        (pair_format0[0]),
    .format1        (pair_format1[0]),
    .res_valid      (station_res_valid[1]),
    .res_buffer     (station_res_buffer[1]),
    .res_row        (station_res_row[1]),
    .res_column     (station_res_column[1]),
    .res_attachment (station_res_attachment[1]),
    .res_data_valid (slice_res_data_valid[1]),
    .res_data       (slice_res_data[1])
  );

  tbu_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .wr_valid       (port_wr_valid[1][0]),
    .wr_ready       (slice_wr_ready[2]),
    .wr_buffer      (port_wr_buffer[1]),
    .wr_quad        (port_wr_quad[1]),
    .wr_index       (port_wr_index[1]),
    .wr_group       (port_wr_group[1]),
    .wr_mask        (port_wr_mask[1]),
    .wr_data        (port_wr_data[1]),
    .wr_entry       (port_wr_entry[1]),
    .rd_valid       (port_rd_valid[1][0]),
    .rd_buffer      (port_rd_buffer[1]),
    .rd_quad        (port_rd_quad[1]),
    .rd_index       (port_rd_index[1]),
    .rd_group       (port_rd_group[1]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp_data       (slice_rsp_data[2]),
    .retire_valid   (slice_retire_valid[2]),
    .retire_entry   (slice_retire_entry[2]),
    .format0        (pair_format0[1]),
    .format1        (pair_format1[1]),
    .res_valid      (station_res_valid[2]),
    .res_buffer     (station_res_buffer[2]),
    .res_row        (station_res_row[2]),
    .res_column     (station_res_column[2]),
    .res_attachment (station_res_attachment[2]),
    .res_data_valid (slice_res_data_valid[2]),
    .res_data       (slice_res_data[2])
  );

  tbu_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .wr_valid       (port_wr_valid[1][1]),
    .wr_ready       (slice_wr_ready[3]),
    .wr_buffer      (port_wr_buffer[1]),
    .wr_quad        (port_wr_quad[1]),
    .wr_index       (port_wr_index[1]),
    .wr_group       (port_wr_group[1]),
    .wr_mask        (port_wr_mask[1]),
    .wr_data        (port_wr_data[1]),
    .wr_entry       (port_wr_entry[1]),
    .rd_valid       (port_rd_valid[1][1]),
    .rd_buffer      (port_rd_buffer[1]),
    .rd_quad        (port_rd_quad[1]),
    .rd_index       (port_rd_index[1]),
    .rd_group       (port_rd_group[1]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp_data       (slice_rsp_data[3]),
    .retire_valid   (slice_retire_valid[3]),
    .retire_entry   (slice_retire_entry[3]),
    .format0        (pair_format0[1]),
    .format1        (pair_format1[1]),
    .res_valid      (station_res_valid[3]),
    .res_buffer     (station_res_buffer[3]),
    .res_row        (station_res_row[3]),
    .res_column     (station_res_column[3]),
    .res_attachment (station_res_attachment[3]),
    .res_data_valid (slice_res_data_valid[3]),
    .res_data       (slice_res_data[3])
  );

  tbu_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .wr_valid       (port_wr_valid[2][0]),
    .wr_ready       (slice_wr_ready[4]),
    .wr_buffer      (port_wr_buffer[2]),
    .wr_quad        (port_wr_quad[2]),
    .wr_index       (port_wr_index[2]),
    .wr_group       (port_wr_group[2]),
    .wr_mask        (port_wr_mask[2]),
    .wr_data        (port_wr_data[2]),
    .wr_entry       (port_wr_entry[2]),
    .rd_valid       (port_rd_valid[2][0]),
    .rd_buffer      (port_rd_buffer[2]),
    .rd_quad        (port_rd_quad[2]),
    .rd_index       (port_rd_index[2]),
    .rd_group       (port_rd_group[2]),
    .rsp_valid      (slice_rsp_valid[4]),
    .rsp_data       (slice_rsp_data[4]),
    .retire_valid   (slice_retire_valid[4]),
    .retire_entry   (slice_retire_entry[4]),
    .format0        (pair_format0[2]),
    .format1        (pair_format1[2]),
    .res_valid      (station_res_valid[4]),
    .res_buffer     (station_res_buffer[4]),
    .res_row        (station_res_row[4]),
    .res_column     (station_res_column[4]),
    .res_attachment (station_res_attachment[4]),
    .res_data_valid (slice_res_data_valid[4]),
    .res_data       (slice_res_data[4])
  );

  tbu_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .wr_valid       (port_wr_valid[2][1]),
    .wr_ready       (slice_wr_ready[5]),
    .wr_buffer      (port_wr_buffer[2]),
    .wr_quad        (port_wr_quad[2]),
    .wr_index       (port_wr_index[2]),
    .wr_group       (port_wr_group[2]),
    .wr_mask        (port_wr_mask[2]),
    .wr_data        (port_wr_data[2]),
    .wr_entry       (port_wr_entry[2]),
    .rd_valid       (port_rd_valid[2][1]),
    .rd_buffer      (port_rd_buffer[2]),
    .rd_quad        (port_rd_quad[2]),
    .rd_index       (port_rd_index[2]),
    .rd_group       (port_rd_group[2]),
    .rsp_valid      (slice_rsp_valid[5]),
    .rsp_data       (slice_rsp_data[5]),
    .retire_valid   (slice_retire_valid[5]),
    .retire_entry   (slice_retire_entry[5]),
    .format0        (pair_format0[2]),
    .format1        (pair_format1[2]),
    .res_valid      (station_res_valid[5]),
    .res_buffer     (station_res_buffer[5]),
    .res_row        (station_res_row[5]),
    .res_column     (station_res_column[5]),
    .res_attachment (station_res_attachment[5]),
    .res_data_valid (slice_res_data_valid[5]),
    .res_data       (slice_res_data[5])
  );

  tbu_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12]),
    .wr_valid       (port_wr_valid[3][0]),
    .wr_ready       (slice_wr_ready[6]),
    .wr_buffer      (port_wr_buffer[3]),
    .wr_quad        (port_wr_quad[3]),
    .wr_index       (port_wr_index[3]),
    .wr_group       (port_wr_group[3]),
    .wr_mask        (port_wr_mask[3]),
    .wr_data        (port_wr_data[3]),
    .wr_entry       (port_wr_entry[3]),
    .rd_valid       (port_rd_valid[3][0]),
    .rd_buffer      (port_rd_buffer[3]),
    .rd_quad        (port_rd_quad[3]),
    .rd_index       (port_rd_index[3]),
    .rd_group       (port_rd_group[3]),
    .rsp_valid      (slice_rsp_valid[6]),
    .rsp_data       (slice_rsp_data[6]),
    .retire_valid   (slice_retire_valid[6]),
    .retire_entry   (slice_retire_entry[6]),
    .format0        (pair_format0[3]),
    .format1        (pair_format1[3]),
    .res_valid      (station_res_valid[6]),
    .res_buffer     (station_res_buffer[6]),
    .res_row        (station_res_row[6]),
    .res_column     (station_res_column[6]),
    .res_attachment (station_res_attachment[6]),
    .res_data_valid (slice_res_data_valid[6]),
    .res_data       (slice_res_data[6])
  );

  tbu_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14]),
    .wr_valid       (port_wr_valid[3][1]),
    .wr_ready       (slice_wr_ready[7]),
    .wr_buffer      (port_wr_buffer[3]),
    .wr_quad        (port_wr_quad[3]),
    .wr_index       (port_wr_index[3]),
    .wr_group       (port_wr_group[3]),
    .wr_mask        (port_wr_mask[3]),
    .wr_data        (port_wr_data[3]),
    .wr_entry       (port_wr_entry[3]),
    .rd_valid       (port_rd_valid[3][1]),
    .rd_buffer      (port_rd_buffer[3]),
    .rd_quad        (port_rd_quad[3]),
    .rd_index       (port_rd_index[3]),
    .rd_group       (port_rd_group[3]),
    .rsp_valid      (slice_rsp_valid[7]),
    .rsp_data       (slice_rsp_data[7]),
    .retire_valid   (slice_retire_valid[7]),
    .retire_entry   (slice_retire_entry[7]),
    .format0        (pair_format0[3]),
    .format1        (pair_format1[3]),
    .res_valid      (station_res_valid[7]),
    .res_buffer     (station_res_buffer[7]),
    .res_row        (station_res_row[7]),
    .res_column     (station_res_column[7]),
    .res_attachment (station_res_attachment[7]),
    .res_data_valid (slice_res_data_valid[7]),
    .res_data       (slice_res_data[7])
  );

  // ==========================================================================
  // Tile control and resolve
  // ==========================================================================

  tbu_tile_control u_tile_control (
    .clk                (clk),
    .rst_n              (control_rst_n),
    .port_enable        (south_rst_n_sync),
    .tile_start_valid   (tile_start_valid),
    .tile_start_ready   (tile_start_ready),
    .tile_done_valid    (tile_done_valid),
    .tile_done_ready    (tile_done_ready),
    .config_format      (config_format),
    .config_attachment  (config_attachment),
    .render_valid       (render_valid),
    .render_buffer      (render_buffer),
    .close_request      (close_request),
    .close_ack          (close_ack),
    .buffer0_idle       (buffer0_idle),
    .buffer1_idle       (buffer1_idle),
    .format0            (format0),
    .format1            (format1),
    .resolve_start      (resolve_start),
    .resolve_buffer     (resolve_buffer),
    .resolve_attachment (resolve_attachment),
    .resolve_done       (resolve_done),
    .buffer0_state      (buffer0_state),
    .buffer1_state      (buffer1_state),
    .core_reset         (core_reset),
    .tiles              (tiles),
    .done_ignored       (done_ignored)
  );

  tbu_resolve_collector u_resolve_collector (
    .clk                (clk),
    .rst_n              (collector_rst_n),
    .port_enable        (south_rst_n_sync),
    .resolve_start      (resolve_start),
    .resolve_buffer     (resolve_buffer),
    .resolve_attachment (resolve_attachment),
    .resolve_done       (resolve_done),
    .res_valid          (res_valid),
    .res_buffer         (res_buffer),
    .res_row            (res_row),
    .res_column         (res_column),
    .res_attachment     (res_attachment),
    .res_data_valid     (station_res_data_valid),
    .res_data           (station_res_data),
    .resolve_valid      (resolve_valid),
    .resolve_ready      (resolve_ready),
    .resolve_data       (resolve_data),
    .resolve_last       (resolve_last)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  // STATUS, TILES and DONE_IGNORED are read from the clk domain as timed
  // paths, since aclk is clk divided by two.
  tbu_axi_regs u_axi_regs (
    .aclk              (aclk),
    .rst_n             (axi_rst_n_sync),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .buffer0_state     (buffer0_state),
    .buffer1_state     (buffer1_state),
    .core_reset        (core_reset),
    .tiles             (tiles),
    .done_ignored      (done_ignored),
    .config_format     (register_format),
    .config_attachment (register_attachment)
  );

endmodule
