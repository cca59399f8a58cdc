// ============================================================================
// slice_codec_pkg.sv : slice encode and decode for filled slices
// ============================================================================

package slice_codec_pkg;

  typedef logic [79:0] slice_t [192];

  localparam int SLOT_BITS = 4096;
  localparam int OFFSET    [8] = '{-6, -3, -1, 0, 1, 3, 6, 12};
  localparam int MULTIPLY  [4] = '{16, 13, 11, 10};
  localparam int DIVIDE    [4] = '{16, 20, 23, 26};

  // The bench calls these from many places, so they are kept out of line and use no shared state
  function automatic int dct(int k, int n);
    /*verilator no_inline_task*/
    if (k == 0) begin
      return 45;
    end
    return int'(64.0 * $cos(real'((2 * n + 1) * k) * 3.14159265358979323846 / 16.0));
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int quantize(int coefficient, int scale);
    int magnitude;
    magnitude = ((coefficient < 0 ? -coefficient : coefficient) * MULTIPLY[scale & 3]) >>> (4 + (scale >> 2));
    return coefficient < 0 ? -magnitude : magnitude;
  endfunction

  function automatic int dequantize(int level, int scale);
    int magnitude;
    if (level == 0) begin
      return 0;
    end
    magnitude = (((2 * (level < 0 ? -level : level) + 1) * DIVIDE[scale & 3]) <<< (scale >> 2)) >>> 5;
    return clamp(level < 0 ? -magnitude : magnitude, -32768, 32767);
  endfunction

  function automatic int golomb_length(int value);
    int exponent;
    exponent = 0;
    while ((value + 1) >> (exponent + 1) != 0) begin
      exponent++;
    end
    return 2 * exponent + 1;
  endfunction

  // Code length of one lane of 192 coefficients at one scale
  function automatic int lane_length(int coefficient [192], int scale);
    /*verilator no_inline_task*/
    int bits;
    int run;
    int last;
    int level;
    bits = 0;
    run  = 0;
    last = -1;
    for (int p = 0; p < 192; p++) begin
      level = quantize(coefficient[p], scale);
      if (level == 0) begin
        run++;
      end else begin
        bits += golomb_length(run);
        bits += golomb_length(2 * (level < 0 ? -level : level) - 2 + (level < 0 ? 1 : 0));
        run  = 0;
        last = p;
      end
    end
    if (last < 191) begin
      bits += golomb_length(191 - last);
    end
    return bits;
  endfunction

  // Slice through the encoder and a decoder, with the stream's last scale
  function automatic void code_slice(input slice_t samples, input int last_scale,
                                     output slice_t decoded, output int scale);
    /*verilator no_inline_task*/
    int matrix [8][8];
    int x      [24][8][8];
    int rows   [24][8][8];
    int coef   [24][8][8];
    int lanes  [8][192];
    int recon  [24][8][8];
    int total;
    int candidate;
    int sum;
    int b;
    int r;
    int k;

    for (int entry = 0; entry < 64; entry++) begin
      matrix[entry / 8][entry % 8] = dct(entry / 8, entry % 8);
    end

    // Level shift. Each loop runs over all blocks at once, because the simulator
    // unrolls short nested loops into very large code.
    for (int entry = 0; entry < 24 * 64; entry++) begin
      b = entry / 64;
      r = entry / 8 % 8;
      k = entry % 8;
      x[b][r][k] = int'(samples[8 * b + r][10 * k +: 10]) - 512;
    end

    // Forward transform, rows then columns
    for (int entry = 0; entry < 24 * 64; entry++) begin
      b = entry / 64;
      r = entry / 8 % 8;
      k = entry % 8;
      sum = 0;
      for (int n = 0; n < 8; n++) begin
        sum += matrix[k][n] * x[b][r][n];
      end
      rows[b][r][k] = (sum + 64) >>> 7;
    end
    for (int entry = 0; entry < 24 * 64; entry++) begin
      b = entry / 64;
      r = entry / 8 % 8;
      k = entry % 8;
      sum = 0;
      for (int n = 0; n < 8; n++) begin
        sum += matrix[r][n] * rows[b][n][k];
      end
      coef[b][r][k] = (sum + 64) >>> 7;
      lanes[r][8 * b + k] = coef[b][r][k];
    end

    // Scale choice
    scale = 31;
    for (int i = 0; i < 8; i++) begin
      candidate = clamp(last_scale + OFFSET[i], 0, 30);
      total = 0;
      for (int v = 0; v < 8; v++) begin
        total += lane_length(lanes[v], candidate);
      end
      if (total <= SLOT_BITS && candidate < scale) begin
        scale = candidate;
      end
    end

    // Reconstruction
    for (int entry = 0; entry < 24 * 64; entry++) begin
      b = entry / 64;
      r = entry / 8 % 8;
      k = entry % 8;
      if (scale < 31) begin
        recon[b][r][k] = dequantize(quantize(coef[b][r][k], scale), scale);
      end else if (r == 0 && k == 0) begin
        recon[b][r][k] = 2 * clamp(coef[b][0][0] >>> 1, -2048, 2047);
      end else begin
        recon[b][r][k] = 0;
      end
    end

    // Inverse transform, columns then rows
    for (int entry = 0; entry < 24 * 64; entry++) begin
      b = entry / 64;
      r = entry / 8 % 8;
      k = entry % 8;
      sum = 0;
      for (int v = 0; v < 8; v++) begin
        sum += matrix[v][r] * recon[b][v][k];
      end
      rows[b][r][k] = clamp((sum + 64) >>> 7, -32768, 32767);
    end
    for (int entry = 0; entry < 24 * 64; entry++) begin
      b = entry / 64;
      r = entry / 8 % 8;
      k = entry % 8;
      sum = 0;
      for (int n = 0; n < 8; n++) begin
        sum += matrix[n][k] * rows[b][r][n];
      end
      decoded[8 * b + r][10 * k +: 10] = 10'(clamp(((sum + 64) >>> 7) + 512, 0, 1023));
    end
  endfunction

endpackage
