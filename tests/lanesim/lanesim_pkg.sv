// Clock periods and the sample stream shared by the lane model and the checker
package lanesim_pkg;

  localparam real CORE_PS = 888.9;
  localparam real WORD_PS = 2.0 * CORE_PS;
  localparam real TWO_PI = 6.283185307179586;

  // Frequency hops: the tone period in samples steps through these values,
  // one hop every HOP_SAMPLES, phase continuous across each hop.
  localparam int HOP_SAMPLES = 6400;
  localparam int TONE_COUNT = 3;
  localparam int TONE_PERIOD [TONE_COUNT] = '{40, 56, 72};
  localparam real AMPLITUDE = 400.0;

  function automatic real tone_cycles(input int tone, input longint samples);
    return real'(samples) / real'(TONE_PERIOD[tone]);
  endfunction

  // Sample g of the stream; samples before the start are 0, between the thresholds.
  function automatic int sample_at(input longint g);
    longint sequence_samples;
    longint sequence_index;
    longint offset;
    int     tone;
    longint position;
    real    cycles;
    real    sequence_cycles;
    if (g < 0) begin
      return 0;
    end
    sequence_samples = longint'(HOP_SAMPLES) * TONE_COUNT;
    sequence_cycles = 0.0;
    for (int t = 0; t < TONE_COUNT; t++) begin
      sequence_cycles += tone_cycles(t, HOP_SAMPLES);
    end
    sequence_index = g / sequence_samples;
    offset = g % sequence_samples;
    tone = int'(offset / HOP_SAMPLES);
    position = offset % HOP_SAMPLES;
    cycles = real'(sequence_index) * sequence_cycles;
    for (int t = 0; t < tone; t++) begin
      cycles += tone_cycles(t, HOP_SAMPLES);
    end
    cycles += tone_cycles(tone, position);
    cycles -= $floor(cycles);
    return $rtoi($floor(AMPLITUDE * $sin(TWO_PI * cycles) + 0.5));
  endfunction

  // Frequency code of a tone, 2^25 / (256 x period)
  function automatic int tone_code(input int tone);
    return 131072 / TONE_PERIOD[tone];
  endfunction

endpackage
