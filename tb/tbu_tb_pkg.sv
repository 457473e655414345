// ============================================================================
// tbu_tb_pkg.sv    Stimulus generators of the tile buffer testbench
// ============================================================================

package tbu_tb_pkg;

  import tbu_ref_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64, so that a seed gives the same stimulus on every simulator.
  class tbu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = (seed == 64'h0) ? 64'h1 : seed;
    endfunction

    function bit [63:0] bits();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(bits() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // FP16 values weighted toward the cases the conversions treat apart
    function bit [15:0] half();
      bit [63:0] value;
      value = bits();
      case (value[63:60])
        4'd0:    return {value[0], 15'h0};
        4'd1:    return {value[0], 5'h1F, 10'h0};
        4'd2:    return {value[0], 5'h1F, value[9:0] | 10'h1};
        4'd3:    return {value[0], 5'h00, value[9:0]};
        4'd4:    return 16'h3C00;
        4'd5:    return {1'b0, 5'(15 + value[12:10]), value[9:0]};
        4'd6:    return {1'b1, value[14:0]};
        4'd7,
        4'd8,
        4'd9,
        4'd10:   return {1'b0, 5'(14 - value[12:10]), value[9:0]};
        4'd11:   return {1'b0, 5'((value[13:10] < 4'd15) ? value[13:10] : 4'd14), value[9:0]};
        default: return value[15:0];
      endcase
    endfunction

    function bit [255:0] data();
      bit [255:0] words;
      for (int i = 0; i < 16; i++)
        words[16 * i +: 16] = half();
      return words;
    endfunction

    function bit [15:0] mask();
      bit [15:0] value;
      case (below(10))
        0, 1, 2, 3: value = 16'hFFFF;
        4, 5:       value = 16'(bits());
        6: begin
          for (int w = 0; w < 4; w++)
            value[4 * w +: 4] = (below(2) != 0) ? 4'hF : 4'h0;
        end
        7:          value = {4{4'(4'b0001 << below(4))}};
        8:          value = {4{4'(bits())}};
        default:    value = (below(3) == 0) ? 16'h0000 : 16'(bits()) & 16'h0F0F;
      endcase
      return value;
    endfunction

    // FORMAT register value with a defined code in every field
    function bit [31:0] formats();
      bit [31:0] value;
      value = 32'h0;
      for (int k = 0; k < 4; k++)
        value[4 * k +: 3] = 3'(below(5));
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Unorm step values
  // ==========================================================================

  // Exact test of x (2^n - 1) >= step for a positive finite FP16 x
  function automatic bit half_reaches(int half, longint unsigned steps, longint unsigned step);
    longint unsigned significand;
    int              exponent;
    exponent    = half >> 10;
    significand = (exponent == 0) ? longint'(half & 'h3FF) : longint'(1024 + (half & 'h3FF));
    if (exponent == 0)
      exponent = 1;
    return ((significand * steps) << exponent) >= (step << 25);
  endfunction

  // The FP16 values on both sides of every step of floor(x (2^n - 1)), then
  // the first, second and last mantissa of every exponent in both signs
  function automatic void unorm_sweep(int width, ref bit [15:0] values [$]);
    longint unsigned steps;
    int              low;
    int              high;
    int              middle;

    values.delete();
    steps = (64'd1 << width) - 1;
    for (longint unsigned step = 1; step <= steps; step++) begin
      low  = 0;
      high = 'h3C00;
      while (low < high) begin
        middle = (low + high) / 2;
        if (half_reaches(middle, steps, step))
          high = middle;
        else
          low = middle + 1;
      end
      values.push_back(16'(low - 1));
      values.push_back(16'(low));
    end

    for (int sign = 0; sign < 2; sign++)
      for (int exponent = 0; exponent < 32; exponent++) begin
        values.push_back({1'(sign), 5'(exponent), 10'h000});
        values.push_back({1'(sign), 5'(exponent), 10'h001});
        values.push_back({1'(sign), 5'(exponent), 10'h3FF});
      end
  endfunction

  // ==========================================================================
  // Beat queues of the four core ports
  // ==========================================================================

  class tbu_stimulus;
    tbu_random   random;
    tbu_beat_t   write_queue [PORTS][$];
    tbu_beat_t   read_queue  [PORTS][$];
    bit [6:0]    hot_quads   [PORTS][6];
    int unsigned next_tag;

    function new(tbu_random source);
      random   = source;
      next_tag = 1;
    endfunction

    // Quad n of a port, with consecutive n in alternate slices
    function bit [6:0] spread_quad(int n);
      bit [6:0] value;
      value = 7'(n);
      return {value[0], value[6:1]};
    endfunction

    function int unsigned take_tag();
      next_tag++;
      return next_tag - 1;
    endfunction

    function int unsigned write(int port, bit [6:0] quad, int index, bit group, bit [15:0] mask,
                                bit [255:0] data);
      tbu_beat_t beat;
      beat.tag   = take_tag();
      beat.quad  = quad;
      beat.index = 2'(index);
      beat.group = group;
      beat.mask  = mask;
      beat.data  = data;
      write_queue[port].push_back(beat);
      return beat.tag;
    endfunction

    function int unsigned write_random(int port, bit [6:0] quad, int index, bit group, bit [15:0] mask);
      return write(port, quad, index, group, mask, random.data());
    endfunction

    function int unsigned read(int port, bit [6:0] quad, int index, bit group);
      tbu_beat_t beat;
      beat.tag   = take_tag();
      beat.quad  = quad;
      beat.index = 2'(index);
      beat.group = group;
      beat.mask  = 16'h0;
      beat.data  = '0;
      read_queue[port].push_back(beat);
      return beat.tag;
    endfunction

    function int queued();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++)
        total += write_queue[p].size() + read_queue[p].size();
      return total;
    endfunction

    // Full-mask writes of the chosen attachments to the first quads of every port
    function void fill(bit group, bit [3:0] attachments, int quads);
      bit [15:0] mask;
      for (int w = 0; w < 4; w++)
        mask[4 * w +: 4] = attachments[w] ? 4'hF : 4'h0;
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < quads; n++)
          for (int i = 0; i < 4; i++)
            if (group)
              void'(write_random(p, spread_quad(n), i, 1'b1, mask));
            else if (attachments[i])
              void'(write_random(p, spread_quad(n), i, 1'b0, 16'hFFFF));
    endfunction

    // Reads alternate between the two slices of a port
    function void read_all(bit group, int quads);
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < quads; n += 2)
          for (int i = 0; i < 4; i++)
            for (int s = 0; s < 2; s++)
              void'(read(p, spread_quad(n + s), i, group));
    endfunction

    // Six distinct quads a port, three in each slice
    function void choose_hot_quads();
      bit taken;
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < 6; j++)
          do begin
            hot_quads[p][j] = {1'(j % 2), 6'(random.below(64))};
            taken = 1'b0;
            for (int i = 0; i < j; i++)
              taken |= (hot_quads[p][i] == hot_quads[p][j]);
          end while (taken);
    endfunction

    function void prefill_hot_quads();
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < 6; j++)
          for (int i = 0; i < 4; i++)
            void'(write_random(p, hot_quads[p][j], i, 1'b0, 16'hFFFF));
    endfunction

    // Seven writes to three reads, mostly to the hot quads
    function void random_traffic(int port, int items);
      bit [6:0] quad;
      for (int n = 0; n < items; n++) begin
        quad = (random.below(4) != 0) ? hot_quads[port][random.below(6)] : 7'(random.below(128));
        if (random.below(10) < 7)
          void'(write_random(port, quad, random.below(4), 1'(random.below(2)), random.mask()));
        else
          void'(read(port, quad, random.below(4), 1'(random.below(2))));
      end
    endfunction
  endclass

endpackage
