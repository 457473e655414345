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

  // A request takes a credit, and the handshake of its beat gives it back
  // in the next cycle. The loop is the request register, the request
  // station, the slice latency, the data station, the arrival register, the
  // output register and the credit update, nine cycles, so nine beats of
  // storage (FIFO and output register) keep one beat a cycle flowing.
  localparam int CREDITS = SLICE_RESOLVE_LATENCY + 6;
  localparam int FIFO_DEPTH = CREDITS - 1;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam logic [7:0] LAST_BEAT = 8'(RESOLVE_BEATS - 1);

  logic                    active_q;
  logic [7:0]              request_beat_q;
  logic [CREDIT_WIDTH-1:0] credits_q;
  logic                    request;
  logic                    handshake;

  logic [FIFO_DEPTH-1:0][255:0] fifo_data;
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [COUNT_WIDTH-1:0]       fifo_count;
  logic [FIFO_DEPTH-1:0]        fifo_last;
  logic [SLICES-1:0]            arrival_valid_q;
  logic [7:0]                   arrival_beat_q;
  logic                         arriving_last;
  logic                         fifo_write;
  logic                         fifo_empty;
  logic                         out_load;
  logic                         odd_column;
  logic [255:0]                 arriving_beat;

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
  assign request = (active_q | resolve_start) & (credits_q != '0);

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

  // The valids are registered before they are decoded into the FIFO write
  // enables, because their OR from both ends of the row did not fit in one
  // cycle with the decode. The data is taken from the stations one cycle
  // after it arrived. A slice is read at most every other cycle, since the
  // beats alternate between the columns, and holds res_data until its next
  // read, so its station holds it as long.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid_q <= '0;
    end else begin
      arrival_valid_q <= res_data_valid;
    end
  end

  // Slice j gives pixels 2(j mod 4) and 2(j mod 4)+1 of the beat, so the
  // four slices of a column concatenate in pixel order.
  assign fifo_write = |arrival_valid_q;
  assign odd_column = |arrival_valid_q[7:4];
  assign arriving_beat = odd_column ? res_data[7:4] : res_data[3:0];
  assign arriving_last = arrival_beat_q == LAST_BEAT;

  // Every arriving beat is written, even one that goes straight on to an
  // empty output register, so the FIFO write enables do not depend on
  // resolve_ready. Such a beat is read out of its entry at the same edge.
  assign fifo_empty = fifo_count == '0;
  assign out_load = (!fifo_empty | fifo_write) & (!out_valid_q | handshake);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      arrival_beat_q <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        arrival_beat_q <= arrival_beat_q + 8'd1;
      end
      if (out_load) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_WIDTH'(fifo_write) - COUNT_WIDTH'(out_load);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_data[write_pointer] <= arriving_beat;
      fifo_last[write_pointer] <= arriving_last;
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
        out_last_q <= fifo_empty ? arriving_last : fifo_last[read_pointer];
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
      out_data_q <= fifo_data[read_pointer];
    end
  end

  assign resolve_done = resolve_done_q;

endmodule
