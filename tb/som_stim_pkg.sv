package som_stim_pkg;

  import som_model_pkg::*;

  // prototype filter of the channelizer: sinc over one channel width, Hann window
  function automatic logic [63:0] coefficient_word(int branch, int scale);
    logic [63:0] word;
    real pi;
    real offset;
    real sinc;
    real window;
    int position;
    pi = 3.14159265358979323846;
    for (int t = 0; t < 4; t++) begin
      position = 512 * (3 - t) + branch;
      offset = (position - 1023.5) / 512.0;
      sinc = $sin(pi * offset) / (pi * offset);
      window = 0.5 - 0.5 * $cos(2.0 * pi * (position + 0.5) / 2048.0);
      word[16*t +: 16] = 16'($rtoi($floor(scale * sinc * window + 0.5)));
    end
    return word;
  endfunction

  class som_tone;
    int bin;
    int amplitude;
    int phase;
    int first_frame;
    int last_frame;
    int period;
    int duty;
    int ramp;

    function bit active(int frame);
      if (frame < first_frame || frame > last_frame)
        return 1'b0;
      return ((frame - first_frame) % period) < duty;
    endfunction

    // raised-cosine edges of each pulse, so that a pulse lights no channel beside its own
    function int amplitude_at(int n);
      int offset;
      int distance;
      if (ramp == 0)
        return amplitude;
      offset = ((n / BINS - first_frame) % period) * BINS + n % BINS;
      distance = offset < duty * BINS - 1 - offset ? offset : duty * BINS - 1 - offset;
      if (distance >= ramp)
        return amplitude;
      return $rtoi(amplitude * (0.5 - 0.5 * $cos(3.14159265358979323846 * (distance + 0.5) / ramp)) + 0.5);
    endfunction
  endclass

  class som_stimulus;
    int unsigned state;
    int noise_amplitude;
    int loud_frames;
    int loud_factor;
    som_tone tones[$];
    int dc_value;
    int dc_first;
    int dc_last;
    int quiet_branch[$];
    int quiet_first;
    int quiet_last;
    int cosine[BINS];

    function new(int unsigned seed);
      state = seed | 1;
      noise_amplitude = 0;
      loud_frames = 0;
      loud_factor = 1;
      dc_value = 0;
      dc_first = 1;
      dc_last = 0;
      quiet_first = 1;
      quiet_last = 0;
      foreach (cosine[k])
        cosine[k] = cos_table(k);
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // roughly gaussian, standard deviation about 0.58 times the amplitude
    function int noise(int amplitude);
      int sum;
      sum = 0;
      for (int i = 0; i < 4; i++)
        sum += int'(next() & 511) - 256;
      return (sum * amplitude) >>> 9;
    endfunction

    function void add_tone(int bin, int amplitude, int first_frame, int last_frame,
                           int period = 1, int duty = 1, int phase = 0, int ramp = 0);
      som_tone tone;
      tone = new();
      tone.bin = bin & 511;
      tone.amplitude = amplitude;
      tone.phase = phase;
      tone.first_frame = first_frame;
      tone.last_frame = last_frame;
      tone.period = period;
      tone.duty = duty;
      tone.ramp = ramp;
      tones.push_back(tone);
    endfunction

    function void sample(int n, output int sample_i, output int sample_q);
      int frame;
      int amplitude;
      int level;
      int index;
      longint sum_i;
      longint sum_q;
      frame = n / BINS;
      amplitude = (frame < loud_frames) ? noise_amplitude * loud_factor : noise_amplitude;
      sum_i = noise(amplitude);
      sum_q = noise(amplitude);
      foreach (tones[t]) begin
        if (!tones[t].active(frame))
          continue;
        index = (tones[t].bin * (n % BINS) + tones[t].phase) & 511;
        level = tones[t].amplitude_at(n);
        sum_i += (longint'(level) * cosine[index]) >>> 15;
        sum_q += (longint'(level) * cosine[(index - 128) & 511]) >>> 15;
      end
      if (frame >= dc_first && frame <= dc_last) begin
        sum_i = dc_value;
        sum_q = dc_value;
      end
      if (n >= quiet_first && n <= quiet_last)
        foreach (quiet_branch[b])
          if (n % BINS == quiet_branch[b]) begin
            sum_i = 0;
            sum_q = 0;
          end
      sample_i = (sum_i > 2047) ? 2047 : (sum_i < -2048) ? -2048 : int'(sum_i);
      sample_q = (sum_q > 2047) ? 2047 : (sum_q < -2048) ? -2048 : int'(sum_q);
    endfunction
  endclass

endpackage
