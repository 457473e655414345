// ============================================================================
// tbu_pin_buffer.sv    Input pin register with skid entry
// ============================================================================

module tbu_pin_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             open,

  // Pins
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             accept,

  // Head of the buffer
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             ready_q;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             head_load;
  logic             skid_valid_next;

  assign in_ready = ready_q & port_enable;
  assign accept = in_valid & in_ready;

  // Head and skid control
  assign head_load = !head_valid | pop;
  assign skid_valid_next = skid_valid ? !head_load : (accept & !head_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= open & !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (head_load & skid_valid) begin
      head_data <= skid_data;
    end else if (head_load & accept) begin
      head_data <= in_data;
    end
    // The skid entry takes every accepted beat while it is empty, so its
    // load enable never waits for the head's pop, which the slices' ready
    // outputs decide late in the cycle.
    if (accept & !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
