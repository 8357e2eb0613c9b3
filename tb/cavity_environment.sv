// Cavity stand-in for the testbench: drive samples in, gap-voltage samples out

package cavity_environment_pkg;

  localparam int HISTORY = 40;
  localparam real PI = 3.14159265358979;

  // Each cavity is a two-tap filter on the delayed drive stream. With the second
  // tap a quarter period behind the first, the pair gives any complex gain at
  // one frequency, and the response at other frequencies follows from the taps.
  class cavity_environment;

    int near_delay;
    int far_delay;
    longint near_gain;
    longint far_gain;
    int noise;
    int offset;
    int saturations;
    longint history [HISTORY];
    bit [31:0] lfsr;

    function new(int seed);
      near_delay = 2;
      far_delay = 3;
      near_gain = 0;
      far_gain = 0;
      noise = 0;
      offset = 0;
      saturations = 0;
      lfsr = 32'h1D87_2B41 ^ (32'(seed) * 32'h9E37_79B9);
      if (lfsr == 0)
        lfsr = 1;
      clear();
    endfunction

    function void clear();
      foreach (history[i])
        history[i] = 0;
    endfunction

    function void set_taps(longint near_value, longint far_value, int near_cycles, int far_cycles);
      near_gain = near_value;
      far_gain = far_value;
      near_delay = near_cycles;
      far_delay = far_cycles;
    endfunction

    // Gain is referred to the NCO angles that the partition pairs with the drive
    // and with the sample, which lie 6 cycles plus the cavity delay apart.
    function void set_gain(real magnitude, real phase_turns, real freq_turns, int delay);
      real omega = 2.0 * PI * freq_turns;
      real theta = 2.0 * PI * phase_turns + omega * (delay + 6);
      real target_re = magnitude * 32768.0 * $cos(theta);
      real target_im = magnitude * 32768.0 * $sin(theta);
      int quarter = int'(0.25 / freq_turns);
      real a, b;

      if (quarter < 1)
        quarter = 1;
      if (quarter > HISTORY - 1 - delay)
        quarter = HISTORY - 1 - delay;
      b = -target_im / $sin(omega * quarter);
      a = target_re - b * $cos(omega * quarter);
      set_taps(longint'(a), longint'(b), delay, delay + quarter);
    endfunction

    function void response(real freq_turns, output real re, output real im);
      real omega = 2.0 * PI * freq_turns;
      real base = -omega * (near_delay + 6);
      real spread = -omega * (far_delay - near_delay);
      real sum_re = near_gain + far_gain * $cos(spread);
      real sum_im = far_gain * $sin(spread);
      re = (sum_re * $cos(base) - sum_im * $sin(base)) / 32768.0;
      im = (sum_re * $sin(base) + sum_im * $cos(base)) / 32768.0;
    endfunction

    function int next_noise();
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      if (noise == 0)
        return 0;
      return int'(lfsr % (2 * noise + 1)) - noise;
    endfunction

    // One core cycle: takes the drive just after an edge, gives the sample for the next edge.
    function int step(int drive);
      longint total;
      int value;

      for (int i = HISTORY - 1; i > 0; i--)
        history[i] = history[i - 1];
      history[0] = drive;
      total = near_gain * history[near_delay] + far_gain * history[far_delay];
      value = int'((total + 16384) >>> 15) + offset + next_noise();
      if (value > 8191) begin
        value = 8191;
        saturations++;
      end else if (value < -8192) begin
        value = -8192;
        saturations++;
      end
      return value;
    endfunction

  endclass

endpackage
