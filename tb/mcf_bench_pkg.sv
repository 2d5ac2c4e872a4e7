// Picture contents, H.265 interpolation model and expected blocks of the fetcher testbench
`timescale 1ns/1ps

package mcf_bench_pkg;

  // Port and memory formats of the interface specification. The bench keeps
  // its own copy so that it does not share a definition with the design.
  localparam int BASE_BITS = 15;
  localparam int TILE_WIDTH = 12;
  localparam int TILE_HEIGHT = 4;
  localparam int TILE_X_BITS = 8;
  localparam int TILE_Y_BITS = 9;
  localparam int LINE_ADDR_BITS = BASE_BITS + 2 + TILE_Y_BITS + TILE_X_BITS;
  localparam int SAMPLE_BITS = 10;
  localparam int TILE_ROW_BITS = TILE_WIDTH * SAMPLE_BITS;
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_DATA_BITS = 256;
  localparam int AXI_ID_BITS = 6;
  localparam int PRED_DATA_BITS = 64;
  localparam int REG_ADDR_BITS = 10;
  localparam int REG_DATA_BITS = 32;
  localparam int SCAN_CHAINS = 12;
  localparam logic [1:0] COMP_LUMA = 2'd0;

  typedef struct packed {
    logic [1:0] tag;
    logic signed [13:0] mv_y;
    logic signed [13:0] mv_x;
    logic [10:0] y;
    logic [10:0] x;
    logic height8;
    logic width8;
    logic [1:0] comp;
    logic [3:0] picture;
    logic [3:0] stream;
  } command_t;

  localparam int BUFFERS = 1 << BASE_BITS;
  localparam int MAX_WORDS = 16;

  // A generation with this bit set holds only samples of 0 and 1023
  localparam int unsigned EXTREME_PATTERN = 32'h8000_0000;

  typedef logic [MAX_WORDS-1:0][PRED_DATA_BITS-1:0] block_words_t;
  typedef logic [LINE_ADDR_BITS-1:0] line_t;

  // What a command reads: base register, buffer contents and luma picture size
  typedef struct packed {
    logic [31:0] base;
    logic [31:0] generation;
    logic [15:0] width;
    logic [15:0] height;
  } picture_t;

  // Contents of each picture buffer, by base address. The bench raises an
  // entry when it writes a new picture into the buffer.
  int unsigned generation [BUFFERS];

  // Predictions outside 16 bits seen by the model
  int overflow_count = 0;

  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] sample_value(int unsigned base, int unsigned contents, int unsigned comp,
                                                          int unsigned x, int unsigned y);
    int unsigned hash;
    hash = mix32((base & (BUFFERS - 1)) ^ (comp << 16) ^ mix32(contents ^ 32'h5bd1e995));
    hash = mix32(hash ^ (y << 12) ^ x);
    if ((contents & EXTREME_PATTERN) != 0)
      return hash[11] ? {SAMPLE_BITS{1'b1}} : '0;
    return hash[SAMPLE_BITS-1:0];
  endfunction

  // Line address fields
  function automatic int unsigned line_base(line_t line);
    return line[LINE_ADDR_BITS-1 -: BASE_BITS];
  endfunction

  function automatic int unsigned line_comp(line_t line);
    return line[TILE_X_BITS + TILE_Y_BITS +: 2];
  endfunction

  function automatic int unsigned line_tile_y(line_t line);
    return line[TILE_X_BITS +: TILE_Y_BITS];
  endfunction

  function automatic int unsigned line_tile_x(line_t line);
    return line[TILE_X_BITS-1:0];
  endfunction

  function automatic line_t make_line(int unsigned base, int unsigned comp, int unsigned tile_y, int unsigned tile_x);
    line_t line;
    line = {base[BASE_BITS-1:0], comp[1:0], tile_y[TILE_Y_BITS-1:0], tile_x[TILE_X_BITS-1:0]};
    return line;
  endfunction

  // One AXI beat of a line: rows 2 * beat and 2 * beat + 1
  function automatic logic [AXI_DATA_BITS-1:0] line_beat(line_t line, int unsigned contents, int beat, logic [15:0] filler);
    logic [AXI_DATA_BITS-1:0] data;
    int unsigned base;
    int unsigned comp;
    int unsigned x0;
    int unsigned y0;
    base = line_base(line);
    comp = line_comp(line);
    x0 = TILE_WIDTH * line_tile_x(line);
    y0 = TILE_HEIGHT * line_tile_y(line) + 2 * beat;
    data = '0;
    for (int half = 0; half < 2; half++)
      for (int k = 0; k < TILE_WIDTH; k++)
        data[TILE_ROW_BITS * half + SAMPLE_BITS * k +: SAMPLE_BITS] = sample_value(base, contents, comp, x0 + k, y0 + half);
    data[AXI_DATA_BITS-1 -: 16] = filler;
    return data;
  endfunction

  // Command fields
  function automatic bit is_chroma(command_t command);
    return command.comp != COMP_LUMA;
  endfunction

  function automatic int block_width(command_t command);
    return (is_chroma(command) || !command.width8) ? 4 : 8;
  endfunction

  function automatic int block_height(command_t command);
    return (is_chroma(command) || !command.height8) ? 4 : 8;
  endfunction

  function automatic int block_words(command_t command);
    return block_width(command) * block_height(command) / 4;
  endfunction

  function automatic bit valid_size(picture_t picture);
    return picture.width >= 16 && picture.height >= 16 && picture.width[0] == 1'b0 && picture.height[0] == 1'b0;
  endfunction

  function automatic int clip(int low, int high, int value);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Integer and fractional parts of a motion vector component
  function automatic int integer_part(command_t command, bit vertical);
    int vector;
    int position;
    vector = vertical ? int'(command.mv_y) : int'(command.mv_x);
    position = vertical ? int'(command.y) : int'(command.x);
    if (is_chroma(command))
      vector = vector >>> 3;
    else
      vector = vector >>> 2;
    return position + vector;
  endfunction

  function automatic int fraction(command_t command, bit vertical);
    int vector;
    vector = vertical ? int'(command.mv_y) : int'(command.mv_x);
    return is_chroma(command) ? (vector & 7) : (vector & 3);
  endfunction

  // Interpolation filter coefficients of H.265, 8.5.3.3.3
  function automatic int filter_tap(bit chroma, int phase, int index);
    int taps [8];
    taps = '{0, 0, 0, 0, 0, 0, 0, 0};
    if (chroma) begin
      case (phase)
        1: taps = '{-2, 58, 10, -2, 0, 0, 0, 0};
        2: taps = '{-4, 54, 16, -2, 0, 0, 0, 0};
        3: taps = '{-6, 46, 28, -4, 0, 0, 0, 0};
        4: taps = '{-4, 36, 36, -4, 0, 0, 0, 0};
        5: taps = '{-4, 28, 46, -6, 0, 0, 0, 0};
        6: taps = '{-2, 16, 54, -4, 0, 0, 0, 0};
        7: taps = '{-2, 10, 58, -2, 0, 0, 0, 0};
        default: taps = '{0, 64, 0, 0, 0, 0, 0, 0};
      endcase
    end else begin
      case (phase)
        1: taps = '{-1, 4, -10, 58, 17, -5, 1, 0};
        2: taps = '{-1, 4, -11, 40, 40, -11, 4, -1};
        3: taps = '{0, 1, -5, 17, 58, -10, 4, -1};
        default: taps = '{0, 0, 0, 64, 0, 0, 0, 0};
      endcase
    end
    return taps[index];
  endfunction

  // predSampleLX of a block, as the words leave the fetcher: strips of four
  // columns from left to right, rows from top to bottom within a strip
  function automatic block_words_t predict_block(command_t command, picture_t picture);
    block_words_t words;
    bit chroma;
    int taps;
    int leading;
    int width;
    int height;
    int plane_width;
    int plane_height;
    int x_int;
    int y_int;
    int x_frac;
    int y_frac;
    int window [15][15];
    int partial [8];
    int sum;
    int value;

    chroma = is_chroma(command);
    taps = chroma ? 4 : 8;
    leading = taps / 2 - 1;
    width = block_width(command);
    height = block_height(command);
    plane_width = chroma ? int'(picture.width) / 2 : int'(picture.width);
    plane_height = chroma ? int'(picture.height) / 2 : int'(picture.height);
    x_int = integer_part(command, 1'b0);
    y_int = integer_part(command, 1'b1);
    x_frac = fraction(command, 1'b0);
    y_frac = fraction(command, 1'b1);

    // Reference window with edge samples repeated
    for (int row = 0; row < height + taps - 1; row++)
      for (int column = 0; column < width + taps - 1; column++)
        window[row][column] = int'(sample_value(picture.base, picture.generation, command.comp,
                                                clip(0, plane_width - 1, x_int - leading + column),
                                                clip(0, plane_height - 1, y_int - leading + row)));

    // Separable filter with BitDepth 10: shift1 2, shift2 6, shift3 4
    words = '0;
    for (int row = 0; row < height; row++)
      for (int column = 0; column < width; column++) begin
        if (x_frac == 0 && y_frac == 0) begin
          value = window[row + leading][column + leading] << 4;
        end else if (y_frac == 0) begin
          sum = 0;
          for (int i = 0; i < taps; i++)
            sum += filter_tap(chroma, x_frac, i) * window[row + leading][column + i];
          value = sum >>> 2;
        end else if (x_frac == 0) begin
          sum = 0;
          for (int i = 0; i < taps; i++)
            sum += filter_tap(chroma, y_frac, i) * window[row + i][column + leading];
          value = sum >>> 2;
        end else begin
          for (int n = 0; n < taps; n++) begin
            sum = 0;
            for (int i = 0; i < taps; i++)
              sum += filter_tap(chroma, x_frac, i) * window[row + n][column + i];
            partial[n] = sum >>> 2;
          end
          sum = 0;
          for (int n = 0; n < taps; n++)
            sum += filter_tap(chroma, y_frac, n) * partial[n];
          value = sum >>> 6;
        end
        if (value > 32767 || value < -32768)
          overflow_count++;
        words[(column / 4) * height + row][16 * (column % 4) +: 16] = value[15:0];
      end
    return words;
  endfunction

  // Command construction and random choices. They are static methods
  // because the simulator copies a plain function into every caller, which
  // made the bench take many minutes to compile.
  class stimulus;
    static int focus_x [16] = '{default: 0};
    static int focus_y [16] = '{default: 0};

    static function bit percent(int chance);
      return $urandom_range(99) < chance;
    endfunction

    static function int random_in(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    // A sequence of its own for the workload, so that its figure does not
    // move with the draws that other processes make
    static int unsigned steady_state = 1;

    static function int steady_in(int low, int high);
      steady_state++;
      return low + int'(mix32(steady_state) % (high - low + 1));
    endfunction

    static function int pick_edge(int size, int block);
      case ($urandom_range(11))
        0: return 0;
        1: return 1;
        2: return random_in(0, 7);
        3: return size - block;
        4: return size - block + 1;
        5: return size - 1;
        6: return size;
        7: return random_in(size, 2047);
        8: return 2047;
        9: return random_in(0, size - 1) | 1;
        default: return random_in(0, 2047);
      endcase
    endfunction

    static function int pick_vector(bit extreme);
      if (!extreme)
        return random_in(-64, 64);
      case ($urandom_range(9))
        0: return 8191;
        1: return -8192;
        2: return -8191;
        3: return 8188;
        4: return random_in(-8192, 8191);
        5: return random_in(-3, 3);
        6: return random_in(-200, 200);
        default: return random_in(-40, 40);
      endcase
    endfunction

    // Random block for a stream whose SIZE is valid: 0 anywhere inside, 1 at
    // and beyond the edges, 2 near the stream's last block
    static function command_t random_command(int stream, int picture, int style, int width, int height);
      int comp;
      bit width8;
      bit height8;
      int plane_width;
      int plane_height;
      int x;
      int y;
      int mv_x;
      int mv_y;
      comp = percent(35) ? 1 + $urandom_range(1) : 0;
      width8 = 1'($urandom);
      height8 = 1'($urandom);
      plane_width = comp == 0 ? width : width / 2;
      plane_height = comp == 0 ? height : height / 2;
      case (style)
        1: begin
          x = pick_edge(plane_width, 8);
          y = pick_edge(plane_height, 8);
          mv_x = pick_vector(percent(50));
          mv_y = pick_vector(percent(50));
        end
        2: begin
          if (percent(10)) begin
            focus_x[stream] = random_in(0, width - 1);
            focus_y[stream] = random_in(0, height - 1);
          end
          x = (comp == 0 ? focus_x[stream] : focus_x[stream] / 2) + random_in(-12, 12);
          y = (comp == 0 ? focus_y[stream] : focus_y[stream] / 2) + random_in(-8, 8);
          x = clip(0, 2047, x);
          y = clip(0, 2047, y);
          mv_x = random_in(-24, 24);
          mv_y = random_in(-24, 24);
        end
        default: begin
          x = random_in(0, plane_width - 4);
          y = random_in(0, plane_height - 4);
          mv_x = random_in(-64, 64);
          mv_y = random_in(-64, 64);
        end
      endcase
      return make_command(stream, picture, comp, width8, height8, x, y, mv_x, mv_y, $urandom_range(3));
    endfunction

    // Lines that H.265 needs for a block: the taps of each direction only where
    // that direction has a fractional phase
    static function void needed_lines(command_t command, picture_t picture, ref line_t lines [$]);
      bit chroma;
      int leading;
      int trailing;
      int plane_width;
      int plane_height;
      int x_first;
      int x_last;
      int y_first;
      int y_last;
      chroma = is_chroma(command);
      plane_width = chroma ? int'(picture.width) / 2 : int'(picture.width);
      plane_height = chroma ? int'(picture.height) / 2 : int'(picture.height);
      leading = fraction(command, 1'b0) != 0 ? (chroma ? 1 : 3) : 0;
      trailing = fraction(command, 1'b0) != 0 ? (chroma ? 2 : 4) : 0;
      x_first = clip(0, plane_width - 1, integer_part(command, 1'b0) - leading) / TILE_WIDTH;
      x_last = clip(0, plane_width - 1, integer_part(command, 1'b0) + block_width(command) - 1 + trailing) / TILE_WIDTH;
      leading = fraction(command, 1'b1) != 0 ? (chroma ? 1 : 3) : 0;
      trailing = fraction(command, 1'b1) != 0 ? (chroma ? 2 : 4) : 0;
      y_first = clip(0, plane_height - 1, integer_part(command, 1'b1) - leading) / TILE_HEIGHT;
      y_last = clip(0, plane_height - 1, integer_part(command, 1'b1) + block_height(command) - 1 + trailing) / TILE_HEIGHT;
      lines.delete();
      for (int tile_y = y_first; tile_y <= y_last; tile_y++)
        for (int tile_x = x_first; tile_x <= x_last; tile_x++)
          lines.push_back(make_line(picture.base[BASE_BITS-1:0], command.comp, tile_y, tile_x));
    endfunction

    static function command_t make_command(int stream, int picture, int comp, bit width8, bit height8,
                                              int x, int y, int mv_x, int mv_y, int tag);
      command_t command;
      command.stream = stream[3:0];
      command.picture = picture[3:0];
      command.comp = comp[1:0];
      command.width8 = comp == 0 ? width8 : 1'b0;
      command.height8 = comp == 0 ? height8 : 1'b0;
      command.x = x[10:0];
      command.y = y[10:0];
      command.mv_x = mv_x[13:0];
      command.mv_y = mv_y[13:0];
      command.tag = tag[1:0];
      return command;
    endfunction

    static function string describe(command_t command);
      return $sformatf("stream %0d picture %0d comp %0d %0dx%0d at (%0d,%0d) mv (%0d,%0d) tag %0d",
                       command.stream, command.picture, command.comp, block_width(command), block_height(command),
                       command.x, command.y, int'(command.mv_x), int'(command.mv_y), command.tag);
    endfunction
  endclass

  // A block the fetcher owes, with the words it may return
  class expected_block;
    command_t command;
    int group;
    int window;
    bit structure_only;
    longint accept_cycle;
    int words;
    int next_word;
    bit failed;
    longint first_cycle;
    int ready_low_cycles;

    // Each candidate is one reading of the registers that the command may
    // have seen; a register write still open at acceptance gives two
    picture_t candidates [$];
    bit candidate_new [$];
    bit alive [$];
    block_words_t predicted [$];
    int buffers [$];

    function new(command_t command, int group);
      this.command = command;
      this.group = group;
      window = 0;
      structure_only = 1'b0;
      accept_cycle = 0;
      words = block_words(command);
      next_word = 0;
      failed = 1'b0;
      first_cycle = 0;
      ready_low_cycles = 0;
    endfunction

    // Latest cycle, counted from the block's first word, in which word index
    // may leave. Reads of a granted block are never stalled and row r of strip
    // s leaves the filter s * S + r cycles after the block's first row, where
    // S is the slice count of a strip. The egress buffer only delays words, and
    // each cycle with pred_ready low delays the rest by at most one cycle.
    function int word_deadline(int index);
      int height;
      int slices;
      height = block_height(command);
      slices = (height + (is_chroma(command) ? 3 : 7) + 1) / 2;
      return (index / height) * slices + index % height + ready_low_cycles;
    endfunction

    function void add_candidate(picture_t picture, bit uses_new);
      int buffer;
      candidates.push_back(picture);
      candidate_new.push_back(uses_new);
      alive.push_back(1'b1);
      if (!valid_size(picture))
        structure_only = 1'b1;
      buffer = int'(picture.base[BASE_BITS-1:0]);
      foreach (buffers[i])
        if (buffers[i] == buffer)
          return;
      buffers.push_back(buffer);
    endfunction

    function void predict();
      predicted.delete();
      foreach (candidates[i])
        predicted.push_back(structure_only ? '0 : predict_block(command, candidates[i]));
    endfunction

    // Keeps the candidates that give this word; 0 when none does
    function bit match(int index, logic [PRED_DATA_BITS-1:0] data);
      bit any;
      any = 1'b0;
      foreach (alive[i]) begin
        if (alive[i] && predicted[i][index] !== data)
          alive[i] = 1'b0;
        any |= alive[i];
      end
      return any;
    endfunction

    // 1 when only the new register value, 2 when only the old one, can explain the block
    function int resolution();
      bit old_fits;
      bit new_fits;
      old_fits = 1'b0;
      new_fits = 1'b0;
      foreach (alive[i])
        if (alive[i]) begin
          if (candidate_new[i])
            new_fits = 1'b1;
          else
            old_fits = 1'b1;
        end
      if (new_fits && !old_fits)
        return 1;
      if (old_fits && !new_fits)
        return 2;
      return 0;
    endfunction
  endclass

endpackage
