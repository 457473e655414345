// ============================================================================
// tbu_unorm_tb.sv    Unit testbench of the rounding unorm converter
// ============================================================================

`timescale 1ns/1ps

module tbu_unorm_tb;

  import tbu_ref_pkg::*;

  localparam int ERROR_LIMIT = 10;

  logic [15:0] half;
  logic [9:0]  colour_unorm10;
  logic [7:0]  colour_unorm8;
  logic [7:0]  alpha_unorm8;
  logic [1:0]  alpha_unorm2;

  int errors;
  int checked10;
  int checked8;
  int checked2;
  int directed;
  int ties_odd;
  int ties_even;

  // Converters as the pack lane sets them
  tbu_unorm #(.WIDE(10), .NARROW(8)) u_colour (
    .half         (half),
    .wide_value   (colour_unorm10),
    .narrow_value (colour_unorm8)
  );

  tbu_unorm #(.WIDE(8), .NARROW(2)) u_alpha (
    .half         (half),
    .wide_value   (alpha_unorm8),
    .narrow_value (alpha_unorm2)
  );

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // The expected fields are typed in from x (2^n - 1) rounded by hand, so
  // that these cases check the model as well as the RTL.
  typedef struct {
    string       name;
    bit [15:0]   half;
    int unsigned unorm10;
    int unsigned unorm8;
    int unsigned unorm2;
  } directed_case_t;

  localparam int DIRECTED = 31;

  directed_case_t cases [DIRECTED] = '{
    '{"positive_zero",           16'h0000,    0,   0, 0},
    '{"negative_zero",           16'h8000,    0,   0, 0},
    '{"smallest_denormal",       16'h0001,    0,   0, 0},
    '{"largest_denormal",        16'h03FF,    0,   0, 0},
    '{"negative_denormal",       16'h8001,    0,   0, 0},
    '{"smallest_normal",         16'h0400,    0,   0, 0},
    '{"below_first_step_10",     16'h1001,    0,   0, 0},
    '{"first_step_10",           16'h1002,    1,   0, 0},
    '{"below_first_step_8",      16'h1804,    2,   0, 0},
    '{"first_step_8",            16'h1805,    2,   1, 0},
    '{"below_first_step_2",      16'h3155,  170,  42, 0},
    '{"first_step_2",            16'h3156,  171,  43, 1},
    '{"one_sixteenth",           16'h2C00,   64,  16, 0},
    '{"one_third",               16'h3555,  341,  85, 1},
    '{"below_tie",               16'h37FF,  511, 127, 1},
    '{"tie_odd_floor",           16'h3800,  512, 128, 2},
    '{"above_tie",               16'h3801,  512, 128, 2},
    '{"three_quarters",          16'h3A00,  767, 191, 2},
    '{"two_below_one",           16'h3BFE, 1022, 255, 3},
    '{"just_below_one",          16'h3BFF, 1023, 255, 3},
    '{"one",                     16'h3C00, 1023, 255, 3},
    '{"negative_one",            16'hBC00,    0,   0, 0},
    '{"largest_finite",          16'h7BFF, 1023, 255, 3},
    '{"positive_infinity",       16'h7C00, 1023, 255, 3},
    '{"negative_infinity",       16'hFC00,    0,   0, 0},
    '{"quiet_nan",               16'h7E00,    0,   0, 0},
    '{"quiet_nan_payload",       16'h7FFF,    0,   0, 0},
    '{"signalling_nan",          16'h7C01,    0,   0, 0},
    '{"signalling_nan_payload",  16'h7DFF,    0,   0, 0},
    '{"negative_quiet_nan",      16'hFE00,    0,   0, 0},
    '{"negative_signalling_nan", 16'hFC01,    0,   0, 0}
  };

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void compare(string name, int width, longint unsigned seen, longint unsigned expected);
    if (seen == expected)
      return;
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("tbu_unorm_tb: %s 0x%04h at %0d bits gives %0d, expected %0d", name, half, width, seen,
               expected);
  endfunction

  // Every output against the model
  function automatic void check_model(string name);
    compare({name, " colour"}, 10, longint'(colour_unorm10), unorm_from_half(half, 10));
    compare({name, " colour"}, 8, longint'(colour_unorm8), unorm_from_half(half, 8));
    compare({name, " alpha"}, 8, longint'(alpha_unorm8), unorm_from_half(half, 8));
    compare({name, " alpha"}, 2, longint'(alpha_unorm2), unorm_from_half(half, 2));
  endfunction

  // Exact ties of x (2^n - 1), counted apart from the model
  function automatic void count_tie(int width);
    longint unsigned significand;
    longint unsigned product;
    longint unsigned remainder;
    int              exponent;
    int              shift;
    exponent = int'(half[14:10]);
    if (half[15] || exponent >= 15)
      return;
    significand = (exponent == 0) ? longint'(half[9:0]) : longint'(half[9:0]) + 1024;
    shift       = (exponent == 0) ? 24 : 25 - exponent;
    product     = significand * ((64'd1 << width) - 1);
    remainder   = product & ((64'd1 << shift) - 1);
    if (remainder != (64'd1 << (shift - 1)))
      return;
    if (((product >> shift) & 1) != 0)
      ties_odd++;
    else
      ties_even++;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    // Named cases
    foreach (cases[i]) begin
      half = cases[i].half;
      #1;
      check_model(cases[i].name);
      compare({cases[i].name, " colour"}, 10, longint'(colour_unorm10), longint'(cases[i].unorm10));
      compare({cases[i].name, " colour"}, 8, longint'(colour_unorm8), longint'(cases[i].unorm8));
      compare({cases[i].name, " alpha"}, 8, longint'(alpha_unorm8), longint'(cases[i].unorm8));
      compare({cases[i].name, " alpha"}, 2, longint'(alpha_unorm2), longint'(cases[i].unorm2));
      directed++;
    end

    // Every FP16 code
    for (int code = 0; code < 65536; code++) begin
      half = 16'(code);
      #1;
      check_model("sweep");
      checked10 += 1;
      checked8  += 2;
      checked2  += 1;
      count_tie(10);
      count_tie(8);
      count_tie(2);
    end

    $display("tbu_unorm_tb: %0d inputs at 10 bits, %0d at 8 bits (two instances), %0d at 2 bits",
             checked10, checked8, checked2);
    $display("tbu_unorm_tb: %0d directed cases", directed);
    $display("tbu_unorm_tb: exact ties over the three widths, %0d with an odd floor, %0d with an even floor",
             ties_odd, ties_even);
    if (errors != 0) begin
      $display("tbu_unorm_tb: FAIL, %0d mismatched fields", errors);
      $fatal(1);
    end
    $display("tbu_unorm_tb: PASS");
    $finish;
  end

endmodule
