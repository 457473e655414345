// ============================================================================
// tbu_resolve_collector.sv    Resolve requests to slices and output stream
// ============================================================================

module tbu_resolve_collector
  import tbu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_enable,

  // Tile control
  input  logic                     resolve_start,
  input  logic                     resolve_buffer,
  input  logic [1:0]               resolve_attachment,
  output logic                     resolve_done,

  // Slice requests and data
  output logic [SLICES-1:0]        res_valid,
  output logic                     res_buffer,
  output logic [4:0]               res_row,
  output logic [1:0]               res_column,
  output logic [1:0]               res_attachment,
  input  logic [SLICES-1:0]        res_data_valid,
  input  logic [SLICES-1:0][63:0]  res_data,

  // Resolve stream pins
  output logic                     resolve_valid,
  input  logic                     resolve_ready,
  output logic [255:0]             resolve_data,
  output logic                     resolve_last
);

  // The credit loop is the request register, the request station, the slice
  // latency, the data station and the output register, seven cycles, so
  // seven beats of storage (FIFO and output register) keep one beat a cycle
  // flowing. The FIFO depth is rounded up to an even number, because the
  // parity of a slot selects its slice group.
  localparam int CREDITS = SLICE_RESOLVE_LATENCY + 4;
  localparam int FIFO_DEPTH = 2 * (CREDITS / 2);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam logic [7:0] LAST_BEAT = 8'(RESOLVE_BEATS - 1);

  logic                    active_q;
  logic [7:0]              request_beat_q;
  logic [CREDIT_WIDTH-1:0] credits_q;
  logic                    request;
  logic                    handshake;

  logic [FIFO_DEPTH-1:0][255:0] fifo_data;
  logic [FIFO_DEPTH-1:0]        fifo_last;
  logic [FIFO_DEPTH-1:0]        write_slot_q;
  logic [FIFO_DEPTH-1:0]        read_slot_q;
  logic [COUNT_WIDTH-1:0]       fifo_count;
  logic [7:0]                   arrival_beat_q;
  logic                         arriving_last;
  logic                         fifo_write;
  logic                         fifo_empty;
  logic                         out_load;
  logic                         odd_slot;
  logic [255:0]                 even_beat;
  logic [255:0]                 odd_beat;
  logic [255:0]                 arriving_beat;
  logic [255:0]                 head_beat;
  logic                         head_last;

  logic         out_valid_q;
  logic [255:0] out_data_q;
  logic         out_last_q;
  logic         resolve_done_q;

  assign resolve_valid = out_valid_q & port_enable;
  assign resolve_data = out_data_q;
  assign resolve_last = out_last_q;
  assign handshake = resolve_valid & resolve_ready;

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Beat n is row n[7:3], column k = n[2:0]. Even k reads slices 0 to 3,
  // odd k slices 4 to 7.
  //
  // The first request goes out in the cycle of resolve_start, not a cycle
  // later, to win back one of the two cycles that the stations add before
  // the first beat. Every credit has returned by then, because a tile enters
  // resolve only after the one before it has finished.
  //
  // A handshake frees its credit for a request in the same cycle. The late
  // resolve_ready therefore reaches the request registers, which sit beside
  // it in the south band, and never the wires to the stations.
  assign request = (active_q | resolve_start) & (credits_q != '0 | handshake);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      request_beat_q <= '0;
      credits_q <= CREDIT_WIDTH'(CREDITS);
      res_valid <= '0;
    end else begin
      if (resolve_start) begin
        active_q <= 1'b1;
      end else if (request && request_beat_q == LAST_BEAT) begin
        active_q <= 1'b0;
      end
      if (request) begin
        request_beat_q <= request_beat_q + 8'd1;
      end
      credits_q <= credits_q - CREDIT_WIDTH'(request) + CREDIT_WIDTH'(handshake);
      if (!request) begin
        res_valid <= '0;
      end else if (request_beat_q[0]) begin
        res_valid <= 8'hF0;
      end else begin
        res_valid <= 8'h0F;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_buffer <= 1'b0;
      res_attachment <= '0;
      res_row <= '0;
      res_column <= '0;
    end else begin
      if (resolve_start) begin
        res_buffer <= resolve_buffer;
        res_attachment <= resolve_attachment;
      end
      if (request) begin
        res_row <= request_beat_q[7:3];
        res_column <= request_beat_q[2:1];
      end
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  // The station valids go straight into the write enables. They leave
  // registers beside the slices, so the wire from either end of the row and
  // the decode fit in one cycle.
  //
  // Even slots take slices 0 to 3 and odd slots slices 4 to 7. The beats
  // alternate between the two columns, a tile has an even number of them and
  // the depth is even, so the parity of the write slot always matches the
  // column of the arriving beat.
  //
  // Slice j gives pixels 2(j mod 4) and 2(j mod 4)+1 of the beat, so the
  // four slices of a column concatenate in pixel order.
  assign fifo_write = |res_data_valid;
  assign even_beat = res_data[3:0];
  assign odd_beat = res_data[7:4];
  assign odd_slot = |(write_slot_q & {(FIFO_DEPTH / 2){2'b10}});
  assign arriving_beat = odd_slot ? odd_beat : even_beat;
  assign arriving_last = arrival_beat_q == LAST_BEAT;

  // Every arriving beat is written, even one that goes straight on to an
  // empty output register, so the FIFO write enables do not depend on
  // resolve_ready. Such a beat is read out of its slot at the same edge.
  assign fifo_empty = fifo_count == '0;
  assign out_load = (!fifo_empty | fifo_write) & (!out_valid_q | handshake);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= FIFO_DEPTH'(1);
      read_slot_q <= FIFO_DEPTH'(1);
      fifo_count <= '0;
      arrival_beat_q <= '0;
    end else begin
      if (fifo_write) begin
        write_slot_q <= {write_slot_q[FIFO_DEPTH-2:0], write_slot_q[FIFO_DEPTH-1]};
        arrival_beat_q <= arrival_beat_q + 8'd1;
      end
      if (out_load) begin
        read_slot_q <= {read_slot_q[FIFO_DEPTH-2:0], read_slot_q[FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + COUNT_WIDTH'(fifo_write) - COUNT_WIDTH'(out_load);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      if (fifo_write && write_slot_q[slot]) begin
        fifo_data[slot] <= (slot % 2 == 1) ? odd_beat : even_beat;
        fifo_last[slot] <= arriving_last;
      end
    end
  end

  always_comb begin
    head_beat = '0;
    head_last = 1'b0;
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      head_beat = head_beat | (fifo_data[slot] & {256{read_slot_q[slot]}});
      head_last = head_last | (fifo_last[slot] & read_slot_q[slot]);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      resolve_done_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= 1'b1;
        out_last_q <= fifo_empty ? arriving_last : head_last;
      end else if (handshake) begin
        out_valid_q <= 1'b0;
        out_last_q <= 1'b0;
      end
      resolve_done_q <= handshake & out_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && fifo_empty) begin
      out_data_q <= arriving_beat;
    end else if (out_load) begin
      out_data_q <= head_beat;
    end
  end

  assign resolve_done = resolve_done_q;

endmodule
