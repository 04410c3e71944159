// Bit-exact frame model of the streaming FFT's fixed-point algorithm.

localparam int MODEL_C = CHANNELS;
localparam int MODEL_N = POINTS;
localparam int MODEL_L = $clog2(POINTS);
localparam int MODEL_F = CHANNELS * POINTS;

int model_re [MODEL_F];       // frame in, channel interleaved; natural bins out
int model_im [MODEL_F];

function automatic int saturate(int value);
  int top = (1 << (WIDTH - 1)) - 1;
  if (value > top) return top;
  if (value < -top - 1) return -top - 1;
  return value;
endfunction

function automatic int requantise(int value, bit scale, bit truncate);
  if (scale) return saturate(truncate ? (value >>> 1) : ((value + 1) >>> 1));
  return saturate(value);
endfunction

function automatic int quantise(real value);
  int  limit  = (1 << (WIDTH - 1)) - 1;
  real scaled = value * (2.0 ** (WIDTH - 1));
  int  rounded;
  rounded = scaled >= 0.0 ? $rtoi($floor(scaled + 0.5)) : -$rtoi($floor(-scaled + 0.5));
  if (rounded > limit) return limit;
  if (rounded < -limit) return -limit;
  return rounded;
endfunction

function automatic int bit_reverse(int value, int bits);
  int result = 0;
  for (int b = 0; b < bits; b++)
    result |= ((value >> b) & 1) << (bits - 1 - b);
  return result;
endfunction

function automatic void model_frame(bit inverse, bit truncate, int scale);
  int x_re [MODEL_N];
  int x_im [MODEL_N];
  int out_re [MODEL_F];
  int out_im [MODEL_F];

  for (int c = 0; c < MODEL_C; c++) begin
    for (int p = 0; p < MODEL_N; p++) begin
      x_re[p] = inverse ? model_im[p * MODEL_C + c] : model_re[p * MODEL_C + c];
      x_im[p] = inverse ? model_re[p * MODEL_C + c] : model_im[p * MODEL_C + c];
    end

    for (int k = 0; k < MODEL_L; k++) begin
      int  span = MODEL_N >> k;
      int  half = span / 2;
      bit  halve = scale[k];

      // BUTTERFLIES
      for (int block = 0; block < MODEL_N; block += span)
        for (int i = 0; i < half; i++) begin
          int  p1 = block + i;
          int  p2 = block + i + half;
          bit  rotate = (k % 2 == 1) && (((p2 >> $clog2(span)) & 1) == 1);
          int  b_re = rotate ? x_im[p2] : x_re[p2];
          int  b_im = rotate ? x_re[p2] : x_im[p2];
          int  sum_re  = x_re[p1] + b_re;
          int  diff_re = x_re[p1] - b_re;
          int  sum_im  = rotate ? x_im[p1] - b_im : x_im[p1] + b_im;
          int  diff_im = rotate ? x_im[p1] + b_im : x_im[p1] - b_im;
          x_re[p1] = requantise(sum_re, halve, truncate);
          x_im[p1] = requantise(sum_im, halve, truncate);
          x_re[p2] = requantise(diff_re, halve, truncate);
          x_im[p2] = requantise(diff_im, halve, truncate);
        end

      // TWIDDLES AFTER BF2II
      if (k % 2 == 1 && k < MODEL_L - 1) begin
        int tw_span = MODEL_N >> (k - 1);
        int bits    = $clog2(tw_span);
        for (int p = 0; p < MODEL_N; p++) begin
          int      index    = p % tw_span;
          int      exponent = (index % (tw_span / 4)) *
                              (((index >> (bits - 1)) & 1) + 2 * ((index >> (bits - 2)) & 1));
          real     angle    = 2.0 * 3.14159265358979323846 * exponent / tw_span;
          longint  c_re     = quantise($cos(angle));
          longint  c_im     = quantise(-$sin(angle));
          longint  acc_re   = x_re[p] * c_re - x_im[p] * c_im;
          longint  acc_im   = x_re[p] * c_im + x_im[p] * c_re;
          if (!truncate) begin
            acc_re += longint'(1) << (WIDTH - 2);
            acc_im += longint'(1) << (WIDTH - 2);
          end
          x_re[p] = saturate(int'(acc_re >>> (WIDTH - 1)));
          x_im[p] = saturate(int'(acc_im >>> (WIDTH - 1)));
        end
      end
    end

    for (int bin = 0; bin < MODEL_N; bin++) begin
      int p = bit_reverse(bin, MODEL_L);
      out_re[bin * MODEL_C + c] = inverse ? x_im[p] : x_re[p];
      out_im[bin * MODEL_C + c] = inverse ? x_re[p] : x_im[p];
    end
  end

  for (int s = 0; s < MODEL_F; s++) begin
    model_re[s] = out_re[s];
    model_im[s] = out_im[s];
  end
endfunction

// Compares the model with a floating-point DFT scaled by 1/N, so that the model
// itself is known to be a transform before the design is checked against it.
function automatic int model_error(bit inverse, int seed);
  real in_re [MODEL_F];
  real in_im [MODEL_F];
  int  worst = 0;
  int  state = seed;

  for (int s = 0; s < MODEL_F; s++) begin
    state = state * 1103515245 + 12345;
    model_re[s] = (state >>> 8) % (1 << (WIDTH - 1));
    state = state * 1103515245 + 12345;
    model_im[s] = (state >>> 8) % (1 << (WIDTH - 1));
    in_re[s] = model_re[s];
    in_im[s] = model_im[s];
  end

  model_frame(inverse, 1'b0, (1 << MODEL_L) - 1);

  for (int c = 0; c < MODEL_C; c++)
    for (int bin = 0; bin < MODEL_N; bin++) begin
      real sum_re = 0.0;
      real sum_im = 0.0;
      for (int n = 0; n < MODEL_N; n++) begin
        real angle = (inverse ? 2.0 : -2.0) * 3.14159265358979323846 * n * bin / MODEL_N;
        sum_re += in_re[n * MODEL_C + c] * $cos(angle) - in_im[n * MODEL_C + c] * $sin(angle);
        sum_im += in_re[n * MODEL_C + c] * $sin(angle) + in_im[n * MODEL_C + c] * $cos(angle);
      end
      sum_re /= MODEL_N;
      sum_im /= MODEL_N;
      begin
        real error_re = sum_re - model_re[bin * MODEL_C + c];
        real error_im = sum_im - model_im[bin * MODEL_C + c];
        if (error_re < 0.0) error_re = -error_re;
        if (error_im < 0.0) error_im = -error_im;
        if ($rtoi($ceil(error_re)) > worst) worst = $rtoi($ceil(error_re));
        if ($rtoi($ceil(error_im)) > worst) worst = $rtoi($ceil(error_im));
      end
    end
  return worst;
endfunction
