// RE stimulus: multipath channels scrambled with the Gold sequence
package moonbow_stimulus_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import moonbow_model_pkg::*;

  typedef struct {
    logic [47:0] data;
    logic [15:0] index;
    int gap;
    int wait_post;
  } re_item_t;

  // taps in hypotheses, phases in radians, noise in LSB
  typedef struct {
    int paths;
    real tap[4];
    real amplitude[4];
    real phase0[4];
    real phase1[4];
    real noise;
  } channel_t;

  class occasion_builder;
    int unsigned random_state;
    re_item_t items[$];

    function new(int unsigned seed);
      /* verilator no_inline_task */
      random_state = seed == 0 ? 32'h1234_5679 : seed;
    endfunction

    function int unsigned random_next();
      /* verilator no_inline_task */
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      /* verilator no_inline_task */
      return low + int'(random_next() % (high - low + 1));
    endfunction

    function real random_real();
      /* verilator no_inline_task */
      return real'(random_next() % 1000000) / 1000000.0;
    endfunction

    function int quantize_s12(real value);
      /* verilator no_inline_task */
      int rounded;
      rounded = int'(value);
      if (rounded > 2047) begin
        rounded = 2047;
      end
      if (rounded < -2048) begin
        rounded = -2048;
      end
      return rounded;
    endfunction

    function real noise_sample(real noise);
      /* verilator no_inline_task */
      if (noise <= 0.0) begin
        return 0.0;
      end
      return (2.0 * random_real() - 1.0) * noise;
    endfunction

    // a first path and later, stronger ones
    function channel_t make_channel(real first_tap, int extra_paths, real noise);
      /* verilator no_inline_task */
      channel_t channel;
      channel.paths = 1 + extra_paths;
      channel.tap[0] = first_tap;
      channel.amplitude[0] = 500.0 + 400.0 * random_real();
      channel.phase0[0] = 6.2831853 * random_real();
      channel.phase1[0] = 6.2831853 * random_real();
      for (int path = 1; path <= extra_paths; path++) begin
        channel.tap[path] = first_tap + 2.0 + 12.0 * random_real() + 3.0 * real'(path);
        channel.amplitude[path] = 700.0 + 500.0 * random_real();
        channel.phase0[path] = 6.2831853 * random_real();
        channel.phase1[path] = 6.2831853 * random_real();
      end
      channel.noise = noise;
      return channel;
    endfunction

    // the REs of one occasion in sending order
    function void build(logic [3:0] tag, logic [30:0] seed, channel_t channel, logic [19:0] hyp_step,
                        logic [19:0] hyp_base, int gap_percent);
      /* verilator no_inline_task */
      logic [407:0] bits;
      re_item_t item;
      int position;
      real slope;
      real angle;
      real channel_i[2];
      real channel_q[2];
      real x;
      real y;
      int values[4];
      items.delete();
      for (int symbol = 0; symbol < 4; symbol++) begin
        bits = gold_bits(symbol_c_init(seed, symbol));
        for (int m = 0; m < SYMBOL_RES; m++) begin
          position = 4 * m + comb_offset(symbol);
          for (int antenna = 0; antenna < 2; antenna++) begin
            channel_i[antenna] = 0.0;
            channel_q[antenna] = 0.0;
            for (int path = 0; path < channel.paths; path++) begin
              slope = real'(hyp_base) + channel.tap[path] * real'(hyp_step);
              angle = (antenna == 0 ? channel.phase0[path] : channel.phase1[path])
                      - 2.0 * 3.14159265358979 * (real'(position) - 407.5) * slope / 1048576.0;
              channel_i[antenna] += channel.amplitude[path] * $cos(angle);
              channel_q[antenna] += channel.amplitude[path] * $sin(angle);
            end
          end
          x = bits[2 * m] ? -1.0 : 1.0;
          y = bits[2 * m + 1] ? -1.0 : 1.0;
          // RE = H (x + jy) / 2, so that the descrambled estimate is H
          for (int antenna = 0; antenna < 2; antenna++) begin
            values[2 * antenna] = quantize_s12((channel_i[antenna] * x - channel_q[antenna] * y) / 2.0
                                               + noise_sample(channel.noise));
            values[2 * antenna + 1] = quantize_s12((channel_i[antenna] * y + channel_q[antenna] * x) / 2.0
                                                   + noise_sample(channel.noise));
          end
          item.data = {values[3][11:0], values[2][11:0], values[1][11:0], values[0][11:0]};
          item.index = make_index(position, symbol, tag);
          item.gap = (gap_percent > 0 && random_range(0, 99) < gap_percent) ? random_range(1, 3) : 0;
          item.wait_post = -1;
          items.push_back(item);
        end
      end
    endfunction
  endclass

endpackage
