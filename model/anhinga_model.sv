// Reference model of Anhinga-LLRF at its core_clk pins and register map

package anhinga_model_pkg;

  // Edge times are kept in ps to place a clearing write on its landing edge.
  timeunit 1ps;
  timeprecision 1ps;

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int CAVITIES = 4;
  localparam int SLOTS = 8;

  // reg_clk of the testbench, 50 MHz
  localparam longint REG_PERIOD = 20000;

  // saturation flags by index: loop_sat, then drive_sat of cavities 0 to 3
  localparam int FLAGS = CAVITIES + 1;
  localparam int HISTORY = 1024;

  // arithmetic helpers
  function automatic longint wrap(longint a, int n);
    longint size = longint'(1) << n;
    longint low = a & (size - 1);
    return (low >= size / 2) ? low - size : low;
  endfunction

  function automatic longint sat(longint a, int n);
    longint top = (longint'(1) << (n - 1)) - 1;
    longint bottom = -(longint'(1) << (n - 1));
    if (a > top)
      return top;
    if (a < bottom)
      return bottom;
    return a;
  endfunction

  function automatic longint sra(longint a, int n);
    return a >>> n;
  endfunction

  function automatic void fold(input longint cos_in, input longint sin_in, input int quadrant,
                               output longint cos_out, output longint sin_out);
    case (quadrant & 3)
      0: begin cos_out = cos_in;  sin_out = sin_in;  end
      1: begin cos_out = -sin_in; sin_out = cos_in;  end
      2: begin cos_out = -cos_in; sin_out = -sin_in; end
      default: begin cos_out = sin_in; sin_out = -cos_in; end
    endcase
  endfunction

  function automatic int log2_floor(longint a);
    int n = 0;
    while ((longint'(1) << (n + 1)) <= a)
      n++;
    return n;
  endfunction

  function automatic int log2_ceil(longint a);
    int n = 0;
    while ((longint'(1) << n) < a)
      n++;
    return n;
  endfunction

  localparam int CIC_WIDTH = 18 + log2_ceil(R * R * R);
  localparam int CIC_SCALE = log2_floor(R * R * R);

  // image canceller, built for R = 8 only
  localparam bit IMAGE_CANCEL = (R == 8);
  localparam int IMAGE_LOWEST = 8;
  localparam int IMAGE_POINTS = 65;

  // CIC gain at twice the frequency n / 512 of the clock, 8192 = 1.0
  function automatic longint image_gain_point(int n);
    real angle = 2.0 * $acos(-1.0) * real'(n) / 512.0;
    real ratio = $sin(8.0 * angle) / (8.0 * $sin(angle));
    return longint'($floor(8192.0 * ratio * ratio * ratio + 0.5));
  endfunction

  // atan(2^-i) in 16-bit turns
  function automatic longint cordic_angle(int i);
    case (i)
      0: return 8192;   1: return 4836;  2: return 2555;  3: return 1297;
      4: return 651;    5: return 326;   6: return 163;   7: return 81;
      8: return 41;     9: return 20;    10: return 10;   11: return 5;
      12: return 3;     default: return 1;
    endcase
  endfunction

  // CORDIC vectoring, angle in 16-bit turns
  function automatic longint vector_angle(longint x0, longint y0);
    longint x, y, z, x_next;
    if (x0 < 0) begin
      x = wrap(-x0, 18);
      y = wrap(-y0, 18);
      z = 32768;
    end else begin
      x = x0;
      y = y0;
      z = 0;
    end
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_next = wrap(x + sra(y, i), 18);
        y = wrap(y - sra(x, i), 18);
        z = z + cordic_angle(i);
      end else begin
        x_next = wrap(x - sra(y, i), 18);
        y = wrap(y + sra(x, i), 18);
        z = z - cordic_angle(i);
      end
      x = x_next;
    end
    return z & 65535;
  endfunction

  // CORDIC rotation to the unit phasor, folded by quadrant
  function automatic void unit_phasor(input longint phase, output longint u_cos, output longint u_sin);
    longint x = 19898;
    longint y = 0;
    longint z = phase & 16383;
    longint x_next;
    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        x_next = wrap(x - sra(y, i), 18);
        y = wrap(y + sra(x, i), 18);
        z = wrap(z - cordic_angle(i), 18);
      end else begin
        x_next = wrap(x + sra(y, i), 18);
        y = wrap(y - sra(x, i), 18);
        z = wrap(z + cordic_angle(i), 18);
      end
      x = x_next;
    end
    fold(sat(x, 16), sat(y, 16), int'((phase >> 14) & 3), u_cos, u_sin);
  endfunction

  function automatic longint isqrt(longint a);
    longint root = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      longint trial = root | (longint'(1) << bit_index);
      if (trial * trial <= a)
        root = trial;
    end
    return root;
  endfunction

  typedef struct {
    longint bin;
    longint gain_i;
    longint gain_q;
    longint bias;
    longint image_cos;
    longint image_sin;
    longint image_i;
    longint image_q;
    longint image_gain;
  } cavity_frame_t;

  typedef struct {
    longint amp;
    longint phase;
    longint setpoint_i;
    longint setpoint_q;
    longint quad_i;
    longint quad_q;
    longint sum_i;
    longint sum_q;
    longint error_i;
    longint error_q;
    longint loop_setpoint_i;
    longint loop_setpoint_q;
    bit loop_en;
    longint loop_kp;
    longint loop_ki;
  } top_frame_t;

  class anhinga_model;

    // pins and observed registers
    logic signed [15:0] drive [4];
    logic signed [15:0] tune [4];
    logic tune_valid [4];
    longint unsigned cycle;
    logic in_reset;
    logic signed [15:0] volt_i [4];
    logic signed [15:0] volt_q [4];
    logic volt_valid [4];
    logic signed [17:0] sum_i, sum_q, drive_total_i, drive_total_q;
    logic signed [15:0] setpoint_i [4];
    logic signed [15:0] setpoint_q [4];
    logic signed [17:0] program_setpoint_i, program_setpoint_q;
    logic signed [15:0] quad_i, quad_q;
    logic [31:0] program_freq;
    logic [15:0] program_amp, program_phase;
    logic [7:0] bin [4];

    // reset synchronizer and time
    bit core_sync1, core_sync2, core_sync3;
    longint now;
    longint next_edge;

    // tables, kept across a core reset
    logic [31:0] nco_table [4][256];
    logic [31:0] cal_table [4][256];
    logic [31:0] bias_table [4][256];
    logic [63:0] capture_table [4][256];
    logic [63:0] program_table [512];
    logic [63:0] pm_table [512];

    // top registers
    bit loop_en, seq_wait;
    logic [15:0] loop_kp, loop_ki, amin;
    logic [15:0] drive_gain_i, drive_gain_q;
    logic [8:0] seq_last;
    logic [3:0] seq_shift;
    logic [31:0] evt_codes;
    logic [7:0] evt_code_capture;
    logic [15:0] evt_count;
    logic [8:0] pm_post;

    // cavity registers
    bit run [4];
    bit tune_en [4];
    logic [15:0] phase_offset [4];
    logic [31:0] bin_base [4];
    logic [4:0] bin_shift [4];
    logic [15:0] tune_kp [4];
    logic [15:0] tune_ki [4];
    logic [7:0] capture_post [4];
    bit table_busy [4];
    logic drive_sat [4];

    // cavity input registers
    longint sample_in [4];
    longint freq_in [4];
    bit trigger_in [4];

    // offset removal
    longint offset_acc [4];
    longint offset_out [4];

    // NCO
    longint phase_acc [4];
    longint angle_delay [4][3];
    bit run_delay [4][3];
    longint nco_cos [4];
    longint nco_sin [4];

    // demodulator
    longint demod_sample [4];
    longint demod_cos [4];
    longint demod_sin [4];
    longint demod_out [4][2];

    // CIC, index 0 for I and 1 for Q
    longint integ1 [4][2];
    longint integ2 [4][2];
    longint integ3 [4][2];
    longint comb_last [4][2];
    longint comb1 [4][2];
    longint comb2 [4][2];
    longint comb2_last [4][2];
    longint decim [4][2];

    // image canceller
    longint image_gain_table [IMAGE_POINTS];

    // calibration
    longint cal_out_i [4];
    longint cal_out_q [4];

    // tuning loop
    longint tune_acc [4];

    // upconverter
    longint up_sp_i [4][3];
    longint up_sp_q [4][3];
    longint up_cos [4][3];
    longint up_sin [4][3];

    // capture buffer
    logic [7:0] capture_pointer [4];
    bit capture_frozen [4];
    bit capture_counting [4];
    longint capture_left [4];

    cavity_frame_t cavity_frame [4][SLOTS];

    // events
    bit evt_sync1, evt_sync2, evt_last;
    bit pending_start, pending_stop, pending_advance;
    bit pm_freeze_pulse;
    bit capture_trigger;

    // program sequencer
    bit seq_running, seq_waiting, seq_fetching;
    longint seq_entry;
    longint seq_count;
    longint seg_freq, seg_amp, seg_phase;
    longint diff_freq, diff_amp, diff_phase;
    longint sum_freq, sum_amp, sum_phase;

    logic [31:0] freq_out;

    // sum loop and split
    longint loop_integ_i, loop_integ_q;
    logic loop_sat;
    bit loop_sat_next;
    longint split_plus_i, split_plus_q, split_minus_i, split_minus_q;
    longint setpoint_out_i [4];
    longint setpoint_out_q [4];

    // post-mortem buffer
    logic [8:0] pm_pointer;
    bit pm_frozen, pm_counting;
    longint pm_left;

    top_frame_t top_frame [SLOTS];

    // core edges seen, with their time, domain reset and flags
    longint edges;
    int edge_slot;
    longint edge_time [HISTORY];
    bit held_before [HISTORY];
    bit held_after [HISTORY];
    bit [FLAGS-1:0] flag_set [HISTORY];
    logic [FLAGS-1:0] flag_trace [HISTORY];

    // landing edges that fit the last clearing write, latest first, and the
    // clearing writes that left a flag unknown
    longint landings [$];
    int uncertain_clears;
    longint write_phase;

    function new();
      for (int c = 0; c < CAVITIES; c++)
        for (int i = 0; i < 256; i++) begin
          nco_table[c][i] = '0;
          cal_table[c][i] = '0;
          bias_table[c][i] = '0;
          capture_table[c][i] = '0;
        end
      for (int i = 0; i < 512; i++) begin
        program_table[i] = '0;
        pm_table[i] = '0;
      end
      for (int n = 0; n < IMAGE_POINTS; n++)
        image_gain_table[n] = (n < IMAGE_LOWEST) ? 0 : image_gain_point(n);
      core_sync1 = 0;
      core_sync2 = 0;
      core_sync3 = 0;
      edges = 0;
      uncertain_clears = 0;
      write_phase = -1;
      clear();
    endfunction

    // reset values
    function void clear();
      in_reset = 1;
      cycle = 0;
      now = 0;
      next_edge = 0;

      loop_en = 0;
      seq_wait = 0;
      loop_kp = 0;
      loop_ki = 0;
      amin = 0;
      drive_gain_i = 16'h4000;
      drive_gain_q = 0;
      seq_last = 0;
      seq_shift = 0;
      evt_codes = 32'h0403_0201;
      evt_code_capture = 8'h05;
      evt_count = 0;
      pm_post = 0;

      for (int c = 0; c < CAVITIES; c++) begin
        run[c] = 0;
        tune_en[c] = 0;
        phase_offset[c] = 0;
        bin_base[c] = 0;
        bin_shift[c] = 0;
        tune_kp[c] = 0;
        tune_ki[c] = 0;
        capture_post[c] = 0;
        table_busy[c] = 0;
        drive_sat[c] = 0;

        sample_in[c] = 0;
        freq_in[c] = 0;
        setpoint_i[c] = 0;
        setpoint_q[c] = 0;
        trigger_in[c] = 0;

        offset_acc[c] = 0;
        offset_out[c] = 0;

        phase_acc[c] = 0;
        for (int i = 0; i < 3; i++) begin
          angle_delay[c][i] = 0;
          run_delay[c][i] = 0;
          up_sp_i[c][i] = 0;
          up_sp_q[c][i] = 0;
          up_cos[c][i] = 0;
          up_sin[c][i] = 0;
        end
        nco_cos[c] = 0;
        nco_sin[c] = 0;

        demod_sample[c] = 0;
        demod_cos[c] = 0;
        demod_sin[c] = 0;
        for (int iq = 0; iq < 2; iq++) begin
          demod_out[c][iq] = 0;
          integ1[c][iq] = 0;
          integ2[c][iq] = 0;
          integ3[c][iq] = 0;
          comb_last[c][iq] = 0;
          comb1[c][iq] = 0;
          comb2[c][iq] = 0;
          comb2_last[c][iq] = 0;
          decim[c][iq] = 0;
        end

        bin[c] = 0;
        cal_out_i[c] = 0;
        cal_out_q[c] = 0;
        volt_i[c] = 0;
        volt_q[c] = 0;
        volt_valid[c] = 0;
        tune_acc[c] = 0;
        tune[c] = 0;
        tune_valid[c] = 0;
        drive[c] = 0;

        capture_pointer[c] = 0;
        capture_frozen[c] = 0;
        capture_counting[c] = 0;
        capture_left[c] = 0;

        for (int s = 0; s < SLOTS; s++)
          cavity_frame[c][s] = '{default: 0};

        setpoint_out_i[c] = 0;
        setpoint_out_q[c] = 0;
      end

      // a strobe already high when the core leaves reset is no event
      evt_sync1 = 1;
      evt_sync2 = 1;
      evt_last = 1;
      pending_start = 0;
      pending_stop = 0;
      pending_advance = 0;
      pm_freeze_pulse = 0;
      capture_trigger = 0;

      seq_running = 0;
      seq_waiting = 0;
      seq_fetching = 0;
      seq_entry = 0;
      seq_count = 0;
      seg_freq = 0;
      seg_amp = 0;
      seg_phase = 0;
      diff_freq = 0;
      diff_amp = 0;
      diff_phase = 0;
      sum_freq = 0;
      sum_amp = 0;
      sum_phase = 0;
      program_freq = 0;
      program_amp = 0;
      program_phase = 0;
      freq_out = 0;

      program_setpoint_i = 0;
      program_setpoint_q = 0;
      quad_i = 0;
      quad_q = 0;
      sum_i = 0;
      sum_q = 0;
      loop_integ_i = 0;
      loop_integ_q = 0;
      loop_sat = 0;
      loop_sat_next = 0;
      drive_total_i = 0;
      drive_total_q = 0;
      split_plus_i = 0;
      split_plus_q = 0;
      split_minus_i = 0;
      split_minus_q = 0;

      pm_pointer = 0;
      pm_frozen = 0;
      pm_counting = 0;
      pm_left = 0;

      for (int s = 0; s < SLOTS; s++)
        top_frame[s] = '{default: 0};
    endfunction

    // Frame k is due at this edge when now = T_k + offset with k >= 0.
    function bit due(int offset, output int slot);
      longint distance = now - 2 - longint'(offset);
      slot = 0;
      if (distance < 0 || distance % longint'(R) != 0)
        return 0;
      slot = int'((distance / longint'(R)) % longint'(SLOTS));
      return 1;
    endfunction

    function void core_edge(input logic core_rst_n,
                            input logic signed [13:0] sample [4],
                            input logic evt_strobe,
                            input logic [7:0] evt_code);
      edge_slot = int'(edges % HISTORY);
      edge_time[edge_slot] = $time;
      held_before[edge_slot] = !core_sync3;
      flag_set[edge_slot] = '0;

      step(core_rst_n, sample, evt_strobe, evt_code);

      held_after[edge_slot] = !core_sync3;
      flag_trace[edge_slot] = flags();
      edges++;
    endfunction

    function void step(input logic core_rst_n,
                       input logic signed [13:0] sample [4],
                       input logic evt_strobe,
                       input logic [7:0] evt_code);
      logic signed [15:0] volt_seen_i [4];
      logic signed [15:0] volt_seen_q [4];
      bit active = core_sync3;

      core_sync3 = core_sync2;
      core_sync2 = core_sync1;
      core_sync1 = (core_rst_n === 1'b1);

      if (!core_sync3) begin
        clear();
        return;
      end
      if (!active)
        return;

      now = next_edge;
      next_edge = now + 1;
      cycle = longint'(now);
      in_reset = 0;

      // Units run consumers first, so that each reads its producers as they were before the edge.
      volt_seen_i = volt_i;
      volt_seen_q = volt_q;

      for (int c = 0; c < CAVITIES; c++) begin
        upconvert(c);
        tuning_loop(c);
        capture_record(c);
        calibrate(c);
        decimate(c);
        demodulate(c);
        remove_offset(c);
        oscillate(c);
        image_inputs(c);
        frequency_bin(c);
        cavity_inputs(c, sample[c]);
      end

      setpoint_outputs();
      split();
      post_mortem();
      sum_loop(volt_seen_i, volt_seen_q);
      program_setpoint();
      frequency_output();
      sequence_program();
      decode_event(evt_strobe, evt_code);
    endfunction

    // cavity input registers
    function void cavity_inputs(int c, logic signed [13:0] sample_pin);
      sample_in[c] = longint'(sample_pin);
      freq_in[c] = longint'(freq_out);
      setpoint_i[c] = setpoint_out_i[c][15:0];
      setpoint_q[c] = setpoint_out_q[c][15:0];
      trigger_in[c] = capture_trigger;
    endfunction

    // offset removal
    function void remove_offset(int c);
      longint mean = sra(offset_acc[c] + 2048, 12);
      longint difference = sample_in[c] - mean;
      offset_acc[c] = wrap(offset_acc[c] + difference, 27);
      offset_out[c] = sat(difference, 14);
    endfunction

    // NCO
    function void oscillate(int c);
      longint table_word;
      longint angle_now;

      if (run_delay[c][2]) begin
        table_word = longint'(nco_table[c][angle_delay[c][2][7:0]]);
        fold(wrap(table_word & 64'hFFFF, 16), wrap(table_word >> 16, 16),
             int'(angle_delay[c][2] >> 8), nco_cos[c], nco_sin[c]);
      end else begin
        nco_cos[c] = 0;
        nco_sin[c] = 0;
      end

      angle_now = ((phase_acc[c] + (longint'(phase_offset[c]) << 16)) & 64'hFFFF_FFFF) >> 22;
      for (int i = 2; i > 0; i--) begin
        angle_delay[c][i] = angle_delay[c][i - 1];
        run_delay[c][i] = run_delay[c][i - 1];
      end
      angle_delay[c][0] = angle_now;
      run_delay[c][0] = run[c];

      phase_acc[c] = (phase_acc[c] + freq_in[c]) & 64'hFFFF_FFFF;
    endfunction

    // demodulator
    function void demodulate(int c);
      demod_out[c][0] = sra(demod_sample[c] * demod_cos[c], 12);
      demod_out[c][1] = sra(-demod_sample[c] * demod_sin[c], 12);
      demod_sample[c] = offset_out[c];
      demod_cos[c] = nco_cos[c];
      demod_sin[c] = nco_sin[c];
    endfunction

    // CIC decimator
    function void decimate(int c);
      int slot;
      longint stage_out;
      longint volt [2];

      if (due(1, slot)) begin
        for (int iq = 0; iq < 2; iq++) begin
          stage_out = wrap(comb2[c][iq] - comb2_last[c][iq], CIC_WIDTH);
          volt[iq] = sat(sra(stage_out, CIC_SCALE), 18);
        end
        cancel_image(c, slot, volt);
      end

      for (int iq = 0; iq < 2; iq++) begin
        if (due(0, slot)) begin
          stage_out = wrap(integ3[c][iq] - comb_last[c][iq], CIC_WIDTH);
          comb_last[c][iq] = integ3[c][iq];
          comb2_last[c][iq] = comb2[c][iq];
          comb2[c][iq] = wrap(stage_out - comb1[c][iq], CIC_WIDTH);
          comb1[c][iq] = stage_out;
        end

        integ3[c][iq] = wrap(integ3[c][iq] + integ2[c][iq], CIC_WIDTH);
        integ2[c][iq] = wrap(integ2[c][iq] + integ1[c][iq], CIC_WIDTH);
        integ1[c][iq] = wrap(integ1[c][iq] + demod_out[c][iq], CIC_WIDTH);
      end
    endfunction

    // image gain of frequency word fw, linear between table points
    function longint image_gain(longint fw);
      longint n = (fw >> 23) & 511;
      longint r = (fw >> 12) & 2047;
      if (n < IMAGE_LOWEST || n >= IMAGE_POINTS - 1)
        return 0;
      return image_gain_table[n] + sra((image_gain_table[n + 1] - image_gain_table[n]) * r, 11);
    endfunction

    // Canceller inputs of frame k. nco_cos is c(now) here, and freq_in still
    // holds fw(now - 1) because the input registers are taken last.
    function void image_inputs(int c);
      int slot;
      longint cos_a, sin_a;

      if (!IMAGE_CANCEL)
        return;

      if (due(-17, slot)) begin
        cavity_frame[c][slot].image_cos = nco_cos[c];
        cavity_frame[c][slot].image_sin = nco_sin[c];
      end

      // middle-tap phasor
      if (due(-16, slot)) begin
        cos_a = cavity_frame[c][slot].image_cos;
        sin_a = cavity_frame[c][slot].image_sin;
        cavity_frame[c][slot].image_i = wrap(sra(cos_a * nco_cos[c] - sin_a * nco_sin[c], 15), 17);
        cavity_frame[c][slot].image_q = wrap(sra(-(sin_a * nco_cos[c] + cos_a * nco_sin[c]), 15), 17);
      end

      if (due(-7, slot))
        cavity_frame[c][slot].image_gain = image_gain(freq_in[c]);
    endfunction

    // Image canceller. decim still holds u of the previous frame. Frames 0 and
    // 1 have no samples at T_k - 17 and T_k - 16, so their phasor is 0.
    function void cancel_image(int c, int slot, longint volt [2]);
      longint phasor_i = cavity_frame[c][slot].image_i;
      longint phasor_q = cavity_frame[c][slot].image_q;
      longint gain = cavity_frame[c][slot].image_gain;
      longint image_i, image_q;

      if (!IMAGE_CANCEL) begin
        decim[c][0] = volt[0];
        decim[c][1] = volt[1];
        return;
      end

      image_i = wrap(sra(decim[c][0] * phasor_i + decim[c][1] * phasor_q, 15), 20);
      image_q = wrap(sra(decim[c][0] * phasor_q - decim[c][1] * phasor_i, 15), 20);
      image_i = wrap(sra(gain * image_i, 13), 20);
      image_q = wrap(sra(gain * image_q, 13), 20);
      decim[c][0] = sat(volt[0] - image_i, 18);
      decim[c][1] = sat(volt[1] - image_q, 18);
    endfunction

    // frequency bin
    function void frequency_bin(int c);
      int slot;
      longint difference;

      if (!due(-3, slot))
        return;
      difference = freq_in[c] - longint'(bin_base[c]);
      if (difference < 0)
        bin[c] = 0;
      else if ((difference >> bin_shift[c]) > 255)
        bin[c] = 255;
      else
        bin[c] = 8'(difference >> bin_shift[c]);
    endfunction

    // calibration
    function void calibrate(int c);
      int slot;
      longint word;
      longint gain_i, gain_q;

      if (due(6, slot)) begin
        volt_i[c] = 16'(cal_out_i[c]);
        volt_q[c] = 16'(cal_out_q[c]);
        volt_valid[c] = 1;
      end else begin
        volt_valid[c] = 0;
      end

      if (due(5, slot)) begin
        gain_i = cavity_frame[c][slot].gain_i;
        gain_q = cavity_frame[c][slot].gain_q;
        cal_out_i[c] = sat(sra(decim[c][0] * gain_i - decim[c][1] * gain_q, 16), 16);
        cal_out_q[c] = sat(sra(decim[c][0] * gain_q + decim[c][1] * gain_i, 16), 16);
      end

      if (due(0, slot)) begin
        word = longint'(cal_table[c][bin[c]]);
        cavity_frame[c][slot].bin = longint'(bin[c]);
        cavity_frame[c][slot].gain_i = wrap(word & 64'hFFFF, 16);
        cavity_frame[c][slot].gain_q = wrap(word >> 16, 16);
      end
    endfunction

    // tuning loop
    function void tuning_loop(int c);
      int slot;
      longint word, feed_forward, target, error, bias;

      if (due(R + 8, slot)) begin
        tune[c] = 16'(cavity_frame[c][slot].bias);
        tune_valid[c] = 1;
      end else begin
        tune_valid[c] = 0;
      end

      if (!due(7, slot))
        return;

      word = longint'(bias_table[c][cavity_frame[c][slot].bin[7:0]]);
      feed_forward = wrap(word & 64'hFFFF, 16);
      target = word >> 16;
      error = wrap(vector_angle(longint'(volt_i[c]), longint'(volt_q[c]))
                   - vector_angle(longint'(setpoint_i[c]), longint'(setpoint_q[c])) - target, 16);
      if (run[c] && tune_en[c]) begin
        tune_acc[c] = sat(tune_acc[c] + longint'($signed(tune_ki[c])) * error, 32);
        bias = sat(feed_forward + sra(longint'($signed(tune_kp[c])) * error, 12)
                   + sra(tune_acc[c], 16), 16);
      end else begin
        tune_acc[c] = 0;
        bias = feed_forward;
      end
      cavity_frame[c][slot].bias = bias;
    endfunction

    // upconverter
    function void upconvert(int c);
      longint unclamped;

      // The flag rises with the clamped sample at the drive register.
      unclamped = sra(up_sp_i[c][2] * up_cos[c][2] - up_sp_q[c][2] * up_sin[c][2], 15);
      drive[c] = 16'(sat(unclamped, 16));
      if (unclamped != sat(unclamped, 16)) begin
        drive_sat[c] = 1;
        flag_set[edge_slot][1 + c] = 1;
      end
      for (int i = 2; i > 0; i--) begin
        up_sp_i[c][i] = up_sp_i[c][i - 1];
        up_sp_q[c][i] = up_sp_q[c][i - 1];
        up_cos[c][i] = up_cos[c][i - 1];
        up_sin[c][i] = up_sin[c][i - 1];
      end
      up_sp_i[c][0] = longint'(setpoint_i[c]);
      up_sp_q[c][0] = longint'(setpoint_q[c]);
      up_cos[c][0] = nco_cos[c];
      up_sin[c][0] = nco_sin[c];
    endfunction

    // capture buffer
    function void capture_record(int c);
      int slot;

      if (due(7, slot) && !capture_frozen[c]) begin
        capture_table[c][capture_pointer[c]] = {setpoint_q[c], setpoint_i[c], volt_q[c], volt_i[c]};
        capture_pointer[c] = capture_pointer[c] + 1;
        if (capture_counting[c]) begin
          capture_left[c] = capture_left[c] - 1;
          if (capture_left[c] == 0) begin
            capture_counting[c] = 0;
            capture_frozen[c] = 1;
          end
        end
      end

      if (trigger_in[c])
        capture_trigger_take(c);
    endfunction

    function void capture_trigger_take(int c);
      if (capture_frozen[c] || capture_counting[c])
        return;
      if (capture_post[c] == 0) begin
        capture_frozen[c] = 1;
      end else begin
        capture_counting[c] = 1;
        capture_left[c] = longint'(capture_post[c]);
      end
    endfunction

    function void capture_rearm(int c);
      capture_frozen[c] = 0;
      capture_counting[c] = 0;
    endfunction

    // top setpoint output registers
    function void setpoint_outputs();
      int slot;
      if (!due(14, slot))
        return;
      for (int c = 0; c < CAVITIES; c++) begin
        setpoint_out_i[c] = (c % 2 == 0) ? split_plus_i : split_minus_i;
        setpoint_out_q[c] = (c % 2 == 0) ? split_plus_q : split_minus_q;
      end
    endfunction

    // counterphasing split
    function void split();
      int slot;
      if (!due(13, slot))
        return;
      split_plus_i = sat(sra(longint'(drive_total_i), 2) + longint'(quad_i), 16);
      split_plus_q = sat(sra(longint'(drive_total_q), 2) + longint'(quad_q), 16);
      split_minus_i = sat(sra(longint'(drive_total_i), 2) - longint'(quad_i), 16);
      split_minus_q = sat(sra(longint'(drive_total_q), 2) - longint'(quad_q), 16);
    endfunction

    // post-mortem buffer
    function void post_mortem();
      int slot;
      logic [15:0] sum_i_word, sum_q_word, drive_i_word, drive_q_word;

      if (due(13, slot) && !pm_frozen) begin
        sum_i_word = 16'(sra(top_frame[slot].sum_i, 2));
        sum_q_word = 16'(sra(top_frame[slot].sum_q, 2));
        drive_i_word = 16'(sra(longint'(drive_total_i), 2));
        drive_q_word = 16'(sra(longint'(drive_total_q), 2));
        pm_table[pm_pointer] = {drive_q_word, drive_i_word, sum_q_word, sum_i_word};
        pm_pointer = pm_pointer + 1;
        if (pm_counting) begin
          pm_left = pm_left - 1;
          if (pm_left == 0) begin
            pm_counting = 0;
            pm_frozen = 1;
          end
        end
      end

      if (pm_freeze_pulse)
        pm_freeze_take();
    endfunction

    function void pm_freeze_take();
      if (pm_frozen || pm_counting)
        return;
      if (pm_post == 0) begin
        pm_frozen = 1;
      end else begin
        pm_counting = 1;
        pm_left = longint'(pm_post);
      end
    endfunction

    function void pm_rearm();
      pm_frozen = 0;
      pm_counting = 0;
    endfunction

    // vector sum and I/Q PI
    function void sum_loop(logic signed [15:0] volts_i [4], logic signed [15:0] volts_q [4]);
      int slot;
      longint total_i, total_q;

      // A saturating update reaches the flag one edge later. The integrator
      // loads at T_k + 11 and D at T_k + 12.
      if (loop_sat_next) begin
        loop_sat = 1;
        flag_set[edge_slot][0] = 1;
      end
      loop_sat_next = 0;

      if (due(11, slot) && top_frame[slot].loop_en) begin
        longint integ_i, integ_q;
        integ_i = loop_integ_i + sra(top_frame[slot].loop_ki * top_frame[slot].error_i, 4);
        integ_q = loop_integ_q + sra(top_frame[slot].loop_ki * top_frame[slot].error_q, 4);
        if (integ_i != sat(integ_i, 32) || integ_q != sat(integ_q, 32))
          loop_sat_next = 1;
      end

      if (due(12, slot)) begin
        if (top_frame[slot].loop_en) begin
          longint unclamped_i, unclamped_q;
          loop_integ_i = sat(loop_integ_i + sra(top_frame[slot].loop_ki * top_frame[slot].error_i, 4), 32);
          loop_integ_q = sat(loop_integ_q + sra(top_frame[slot].loop_ki * top_frame[slot].error_q, 4), 32);
          unclamped_i = sra(top_frame[slot].loop_kp * top_frame[slot].error_i, 12) + sra(loop_integ_i, 12);
          unclamped_q = sra(top_frame[slot].loop_kp * top_frame[slot].error_q, 12) + sra(loop_integ_q, 12);
          if (unclamped_i != sat(unclamped_i, 18) || unclamped_q != sat(unclamped_q, 18))
            loop_sat_next = 1;
          drive_total_i = 18'(sat(unclamped_i, 18));
          drive_total_q = 18'(sat(unclamped_q, 18));
        end else begin
          loop_integ_i = 0;
          loop_integ_q = 0;
          drive_total_i = 18'(top_frame[slot].loop_setpoint_i);
          drive_total_q = 18'(top_frame[slot].loop_setpoint_q);
        end
      end

      // Sp, the gains and loop_en are the values just after T_k + 7, so they are taken one edge later.
      if (due(8, slot)) begin
        top_frame[slot].loop_setpoint_i = longint'(program_setpoint_i);
        top_frame[slot].loop_setpoint_q = longint'(program_setpoint_q);
        top_frame[slot].error_i = sat(longint'(program_setpoint_i) - top_frame[slot].sum_i, 18);
        top_frame[slot].error_q = sat(longint'(program_setpoint_q) - top_frame[slot].sum_q, 18);
        top_frame[slot].loop_en = loop_en;
        top_frame[slot].loop_kp = longint'($signed(loop_kp));
        top_frame[slot].loop_ki = longint'($signed(loop_ki));
      end

      if (due(7, slot)) begin
        total_i = 0;
        total_q = 0;
        for (int c = 0; c < CAVITIES; c++) begin
          total_i += longint'(volts_i[c]);
          total_q += longint'(volts_q[c]);
        end
        sum_i = 18'(total_i);
        sum_q = 18'(total_q);
        top_frame[slot].sum_i = total_i;
        top_frame[slot].sum_q = total_q;
      end
    endfunction

    // program setpoint and quadrature term
    function void program_setpoint();
      int slot;
      longint u_cos, u_sin, share, min_amp, root, w_i, w_q, gain_i, gain_q;

      if (due(3 * R, slot)) begin
        program_setpoint_i = 18'(top_frame[slot].setpoint_i);
        program_setpoint_q = 18'(top_frame[slot].setpoint_q);
        quad_i = 16'(top_frame[slot].quad_i);
        quad_q = 16'(top_frame[slot].quad_q);
      end

      // AMIN and DRIVE_GAIN are the values just after T_k + 1
      if (due(2, slot)) begin
        unit_phasor(top_frame[slot].phase, u_cos, u_sin);
        top_frame[slot].setpoint_i = wrap(sra(top_frame[slot].amp * u_cos, 14), 18);
        top_frame[slot].setpoint_q = wrap(sra(top_frame[slot].amp * u_sin, 14), 18);

        share = top_frame[slot].amp >> 1;
        min_amp = longint'(amin);
        root = (share < min_amp) ? isqrt(min_amp * min_amp - share * share) : 0;
        w_i = wrap(sra(-(root * u_sin), 15), 17);
        w_q = wrap(sra(root * u_cos, 15), 17);
        gain_i = longint'($signed(drive_gain_i));
        gain_q = longint'($signed(drive_gain_q));
        top_frame[slot].quad_i = sat(sra(gain_i * w_i - gain_q * w_q, 14), 16);
        top_frame[slot].quad_q = sat(sra(gain_i * w_q + gain_q * w_i, 14), 16);
      end

      if (due(1, slot)) begin
        top_frame[slot].amp = longint'(program_amp);
        top_frame[slot].phase = longint'(program_phase);
      end
    endfunction

    // freq_word output register
    function void frequency_output();
      int slot;
      if (due(1, slot))
        freq_out = program_freq;
    endfunction

    // program sequencer
    function void load_segment();
      longint next_entry = seq_entry + 1;
      logic [63:0] first = program_table[seq_entry[8:0]];
      logic [63:0] second = program_table[next_entry[8:0]];
      seg_freq = longint'(first[31:0]);
      seg_amp = longint'(first[47:32]);
      seg_phase = longint'(first[63:48]);
      diff_freq = longint'(second[31:0]) - seg_freq;
      diff_amp = longint'(second[47:32]) - seg_amp;
      diff_phase = wrap(longint'(second[63:48]) - seg_phase, 16);
      seq_count = 0;
      sum_freq = 0;
      sum_amp = 0;
      sum_phase = 0;
    endfunction

    function void program_values();
      program_freq = 32'(seg_freq + sra(sum_freq, int'(seq_shift)));
      program_amp = 16'(seg_amp + sra(sum_amp, int'(seq_shift)));
      program_phase = 16'(seg_phase + sra(sum_phase, int'(seq_shift)));
    endfunction

    function void sequence_program();
      int slot;
      bit start, stop, advance;

      if (!due(0, slot))
        return;
      start = pending_start;
      stop = pending_stop;
      advance = pending_advance;
      pending_start = 0;
      pending_stop = 0;
      pending_advance = 0;

      // end of the fetch frame, pending commands are dropped
      if (seq_fetching) begin
        seq_fetching = 0;
        seq_entry = 0;
        load_segment();
        seq_running = (seq_last != 0);
        seq_waiting = 0;
        program_values();
        return;
      end

      // An ADVANCE that finds the sequencer not waiting leaves the step alone.
      if (start || stop || (advance && seq_waiting)) begin
        if (start)
          seq_fetching = 1;
        if (stop)
          seq_running = 0;
        if (advance && seq_waiting)
          seq_waiting = 0;
        return;
      end

      if (!seq_running || seq_waiting)
        return;

      seq_count = seq_count + 1;
      sum_freq = sum_freq + diff_freq;
      sum_amp = sum_amp + diff_amp;
      sum_phase = sum_phase + diff_phase;
      if (seq_count >= (longint'(1) << seq_shift)) begin
        seq_entry = (seq_entry + 1) & 511;
        load_segment();
        if (seq_entry == longint'(seq_last))
          seq_running = 0;
        else if (seq_wait)
          seq_waiting = 1;
      end
      program_values();
    endfunction

    // event synchronizer and decode
    function void decode_event(logic evt_strobe, logic [7:0] evt_code);
      bit rise = evt_sync2 && !evt_last;

      pm_freeze_pulse = 0;
      capture_trigger = 0;
      if (rise) begin
        evt_count = evt_count + 1;
        if (evt_code == evt_codes[7:0])
          pending_start = 1;
        if (evt_code == evt_codes[15:8])
          pending_stop = 1;
        if (evt_code == evt_codes[23:16])
          pending_advance = 1;
        if (evt_code == evt_codes[31:24])
          pm_freeze_pulse = 1;
        if (evt_code == evt_code_capture)
          capture_trigger = 1;
      end

      evt_last = evt_sync2;
      evt_sync2 = evt_sync1;
      evt_sync1 = (evt_strobe === 1'b1);
    endfunction

    // saturation flags
    function logic [FLAGS-1:0] flags();
      return {drive_sat[3], drive_sat[2], drive_sat[1], drive_sat[0], loop_sat};
    endfunction

    function void put_flag(int flag, logic value);
      if (flag == 0)
        loop_sat = value;
      else
        drive_sat[flag - 1] = value;
    endfunction

    // a flag just after core edge index (the count of core_edge calls)
    function logic flag_at(int flag, longint index);
      if (index < 0 || index >= edges || index < edges - HISTORY)
        return 1'bx;
      return flag_trace[int'(index % HISTORY)][flag];
    endfunction

    // The testbench reports a write when it sees reg_ack, some seven core
    // edges after the write landed in the RTL. We rebuild the flag from the
    // landing edge on, so that a saturation at or after that edge leaves it
    // set. Where the acknowledge fits more than one landing edge, as a core
    // reset during the access can make it, an edge keeps the value on which
    // every landing agrees and is unknown where they differ.
    function void clear_flag(int flag, bit partition);
      longint first;
      logic trace [$];
      logic value;
      bit uncertain;

      place_write(partition);
      if (landings.size() == 0) begin
        uncertain_clears++;
        $display("model: the clearing write of flag %0d acknowledged at %0d ps fits no landing edge,",
                 flag, $time, " the flag is unknown");
        put_flag(flag, 1'bx);
        return;
      end

      first = landings[landings.size() - 1];
      foreach (landings[n]) begin
        value = 1'b0;
        for (int position = 0; position < int'(edges - first); position++) begin
          int slot = int'((first + position) % HISTORY);
          logic rebuilt;
          rebuilt = flag_trace[slot][flag];
          if (first + position >= landings[n]) begin
            value = held_after[slot] ? 1'b0 : value | flag_set[slot][flag];
            rebuilt = value;
          end
          if (n == 0)
            trace.push_back(rebuilt);
          else if (trace[position] !== rebuilt)
            trace[position] = 1'bx;
        end
      end

      uncertain = 0;
      foreach (trace[position]) begin
        flag_trace[int'((first + position) % HISTORY)][flag] = trace[position];
        uncertain |= trace[position] === 1'bx;
      end
      put_flag(flag, trace[trace.size() - 1]);
      if (uncertain) begin
        uncertain_clears++;
        $display("model: the clearing write of flag %0d acknowledged at %0d ps fits landing edges %0d to %0d,",
                 flag, $time, first, landings[0], " which leave the flag unknown");
      end
    endfunction

    // Landing edges of the write acknowledged now. reg_ack rose half a
    // reg_clk period ago. Every earlier reg_clk edge is tried as the one at
    // which the request rose, and the crossing is replayed on the recorded
    // core edges. The launches whose acknowledge rises exactly then give the
    // landing edges, unless the oldest launch that the history holds is one
    // of them, since the access may then be older than the history.
    function void place_write(bit partition);
      longint now_time = longint'($time);
      longint acknowledged = now_time - REG_PERIOD / 2;
      longint oldest = edges > HISTORY ? edges - HISTORY : 0;
      longint first = edges - 1;
      bit matched = 0;

      landings.delete();

      // The write is reported on a falling reg_clk edge, so every report
      // must keep the phase of the first.
      if (write_phase < 0)
        write_phase = now_time % REG_PERIOD;
      if (edges == 0 || now_time % REG_PERIOD != write_phase)
        return;

      // An earlier launch never lands later, so equal landings come together.
      for (longint launch = acknowledged - REG_PERIOD;
           launch - 2 * REG_PERIOD > edge_time[int'(oldest % HISTORY)];
           launch -= REG_PERIOD) begin
        longint candidate;
        while (edge_time[int'(first % HISTORY)] >= launch - 2 * REG_PERIOD)
          first--;
        matched = replay(launch, acknowledged, first, partition, candidate) == acknowledged;
        if (matched && (landings.size() == 0 || landings[landings.size() - 1] != candidate))
          landings.push_back(candidate);
      end

      if (matched)
        landings.delete();
    endfunction

    // The register port and the access pipeline of the RTL, for a request
    // that rises at the reg_clk edge launch. The replay starts two reg_clk
    // periods earlier, after core edge first, to fill the synchronizer of the
    // core reset, and returns the reg_clk edge that raises reg_ack (-1 if
    // none by limit) with the last edge at which the write landed. Edges of
    // both clocks at one time sample each other's registers as they were
    // before that time.
    function longint replay(longint launch, longint limit, longint first, bit partition, output longint landing);
      longint index = first + 1;
      longint reg_edge = launch - 2 * REG_PERIOD;
      bit reset_level = !held_after[int'(first % HISTORY)];

      // reg_clk side
      bit request = 0;
      bit acknowledge_meta = 0;
      bit acknowledge_seen = 0;
      bit ready_meta = 0;
      bit core_ready = 0;

      // core_clk side
      bit request_meta = 0;
      bit request_seen = 0;
      bit acc_req = 0;
      bit port_active = 0;
      bit acknowledge = 0;
      bit decoded = 0;
      bit rb_req = 0;
      bit rb_req_q = 0;
      bit rb_ack = 0;
      bit acc_ack = 0;

      landing = -1;
      forever begin
        longint core_time = index < edges ? edge_time[int'(index % HISTORY)] : limit + 1;
        longint step_time = core_time < reg_edge ? core_time : reg_edge;
        bit complete = 0;
        bit request_next = request;
        bit acknowledge_meta_next = acknowledge_meta;
        bit ready_meta_next = ready_meta;

        if (step_time > limit)
          return -1;

        if (reg_edge == step_time) begin
          complete = request && acknowledge_seen && core_ready;
          request_next = (reg_edge == launch) || (request && !complete);
          acknowledge_meta_next = acknowledge;
          ready_meta_next = reset_level;
        end

        if (core_time == step_time) begin
          int slot = int'(index % HISTORY);
          if (!held_before[slot]) begin
            bit issue = request_seen && !port_active && !acknowledge;
            if (partition ? rb_req_q : decoded)
              landing = index;
            acknowledge = (port_active && acc_ack) || (acknowledge && request_seen);
            port_active = issue || (port_active && !acc_ack);
            acc_ack = partition ? rb_ack : decoded;
            rb_ack = rb_req_q;
            rb_req_q = rb_req;
            rb_req = decoded;
            decoded = acc_req;
            acc_req = issue;
            request_seen = request_meta;
            request_meta = request;
          end
          if (held_before[slot] || held_after[slot]) begin
            request_meta = 0;
            request_seen = 0;
            acc_req = 0;
            port_active = 0;
            acknowledge = 0;
            decoded = 0;
            rb_req = 0;
            rb_req_q = 0;
            rb_ack = 0;
            acc_ack = 0;
          end
          reset_level = !held_after[slot];
          index++;
        end

        if (reg_edge == step_time) begin
          if (complete)
            return reg_edge;
          request = request_next;
          acknowledge_seen = acknowledge_meta;
          acknowledge_meta = acknowledge_meta_next;
          core_ready = ready_meta;
          ready_meta = ready_meta_next;
          reg_edge += REG_PERIOD;
        end
      end
    endfunction

    // Register writes, reported by the testbench at their acknowledge. One
    // acknowledged while the core is in reset was performed before the reset,
    // so a table keeps it and a register has lost it.
    function void write(input logic [15:0] addr, input logic [31:0] data);
      int c;
      logic [11:0] offset;

      if (addr[15:12] >= 1 && addr[15:12] <= 4) begin
        c = int'(addr[15:12]) - 1;
        offset = addr[11:0];
        if (offset >= 12'h100 && offset < 12'h200) begin
          if (run[c])
            table_busy[c] = 1;
          else
            nco_table[c][offset[7:0]] = data;
        end else if (offset >= 12'h200 && offset < 12'h300) begin
          cal_table[c][offset[7:0]] = data;
        end else if (offset >= 12'h300 && offset < 12'h400) begin
          bias_table[c][offset[7:0]] = data;
        end else if (!in_reset) begin
          case (offset)
            12'h001: begin run[c] = data[0]; tune_en[c] = data[1]; end
            12'h002: begin
              if (data[0])
                table_busy[c] = 0;
              if (data[2])
                clear_flag(1 + c, 1);
            end
            12'h003: phase_offset[c] = data[15:0];
            12'h004: bin_base[c] = data;
            12'h005: bin_shift[c] = data[4:0];
            12'h006: tune_kp[c] = data[15:0];
            12'h007: tune_ki[c] = data[15:0];
            12'h008: capture_post[c] = data[7:0];
            12'h009: begin
              if (data[1])
                capture_rearm(c);
              else if (data[0])
                capture_trigger_take(c);
            end
            default: ;
          endcase
        end
        return;
      end

      if (addr >= 16'h0400 && addr < 16'h0800) begin
        if (addr[0])
          program_table[addr[9:1]][63:32] = data;
        else
          program_table[addr[9:1]][31:0] = data;
        return;
      end

      if (in_reset)
        return;

      case (addr)
        16'h0001: begin loop_en = data[0]; seq_wait = data[1]; end
        16'h0002: if (data[3]) clear_flag(0, 0);
        16'h0003: loop_kp = data[15:0];
        16'h0004: loop_ki = data[15:0];
        16'h0005: amin = data[15:0];
        16'h0006: begin drive_gain_i = data[15:0]; drive_gain_q = data[31:16]; end
        16'h0007: seq_last = data[8:0];
        16'h0008: seq_shift = data[3:0];
        16'h0009: begin
          if (data[0])
            pending_start = 1;
          else if (data[1])
            pending_stop = 1;
          else if (data[2])
            pending_advance = 1;
        end
        16'h000A: evt_codes = data;
        16'h000B: evt_code_capture = data[7:0];
        16'h000D: pm_post = data[8:0];
        16'h000E: begin
          if (data[1])
            pm_rearm();
          else if (data[0])
            pm_freeze_take();
        end
        default: ;
      endcase
    endfunction

    // register reads
    function logic [31:0] read(input logic [15:0] addr);
      int c;
      logic [11:0] offset;

      if (addr[15:12] >= 1 && addr[15:12] <= 4) begin
        c = int'(addr[15:12]) - 1;
        offset = addr[11:0];
        if (offset >= 12'h100 && offset < 12'h200) begin
          if (run[c]) begin
            table_busy[c] = 1;
            return 0;
          end
          return nco_table[c][offset[7:0]];
        end
        if (offset >= 12'h200 && offset < 12'h300)
          return cal_table[c][offset[7:0]];
        if (offset >= 12'h300 && offset < 12'h400)
          return bias_table[c][offset[7:0]];
        if (offset >= 12'h400 && offset < 12'h600)
          return offset[0] ? capture_table[c][offset[8:1]][63:32] : capture_table[c][offset[8:1]][31:0];
        case (offset)
          12'h000: return 32'h4341_0100;
          12'h001: return {30'b0, tune_en[c], run[c]};
          12'h002: return {16'b0, capture_pointer[c], 5'b0, drive_sat[c], capture_frozen[c], table_busy[c]};
          12'h003: return {16'b0, phase_offset[c]};
          12'h004: return bin_base[c];
          12'h005: return {27'b0, bin_shift[c]};
          12'h006: return {16'b0, tune_kp[c]};
          12'h007: return {16'b0, tune_ki[c]};
          12'h008: return {24'b0, capture_post[c]};
          12'h00A: return {24'b0, bin[c]};
          12'h00B: return {16'b0, tune[c]};
          12'h00D: return {8'b0, CAVITY_REVISION};
          default: return 0;
        endcase
      end

      if (addr >= 16'h0400 && addr < 16'h0800)
        return addr[0] ? program_table[addr[9:1]][63:32] : program_table[addr[9:1]][31:0];
      if (addr >= 16'h0800 && addr < 16'h0C00)
        return addr[0] ? pm_table[addr[9:1]][63:32] : pm_table[addr[9:1]][31:0];

      case (addr)
        16'h0000: return 32'h414E_0100;
        16'h0001: return {30'b0, seq_wait, loop_en};
        16'h0002: return {7'b0, pm_pointer, 3'b0, seq_entry[8:0], loop_sat, pm_frozen, seq_waiting, seq_running};
        16'h0003: return {16'b0, loop_kp};
        16'h0004: return {16'b0, loop_ki};
        16'h0005: return {16'b0, amin};
        16'h0006: return {drive_gain_q, drive_gain_i};
        16'h0007: return {23'b0, seq_last};
        16'h0008: return {28'b0, seq_shift};
        16'h000A: return evt_codes;
        16'h000B: return {24'b0, evt_code_capture};
        16'h000C: return {16'b0, evt_count};
        16'h000D: return {23'b0, pm_post};
        16'h000F: return program_freq;
        16'h0010: return {program_phase, program_amp};
        16'h0013: return {8'b0, TOP_REVISION};
        default: return 0;
      endcase
    endfunction

  endclass

endpackage
