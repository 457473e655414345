// ============================================================================
// tbu_slice_probe.sv    Clock and SRAM pin counters of the slice testbench
// ============================================================================

// The counters are bound to the SRAM macro and clock-gate cells by module
// name, so they find the same pins in the RTL and in a flattened netlist.
package tbu_slice_probe_pkg;

  int unsigned sram_probes     = 0;
  int unsigned gate_probes     = 0;
  int unsigned sram_enables    = 0;
  int unsigned sram_writes     = 0;
  int unsigned sram_idle_edges = 0;
  int unsigned gate_edges      = 0;

  // Set by the testbench while the slice's clock gates are forced open
  bit          reset_window    = 1'b1;

endpackage

// ============================================================================
// SRAM pins
// ============================================================================

module tbu_sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  import tbu_slice_probe_pkg::*;

  initial sram_probes++;

  always @(posedge clk) begin
    if (ce_in)
      sram_enables++;
    if (ce_in && we_in)
      sram_writes++;
    if (!ce_in && !reset_window)
      sram_idle_edges++;
  end

endmodule

// ============================================================================
// Clock-gate output
// ============================================================================

module tbu_gate_probe (
  input logic gated_clk
);

  import tbu_slice_probe_pkg::*;

  initial gate_probes++;

  always @(posedge gated_clk) begin
    gate_edges++;
  end

endmodule
