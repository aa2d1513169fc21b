`timescale 1ns/1ps

package tmc_model_pkg;

  localparam int WINDOW_SIZE = 32;
  localparam int BLOCK_SIZE = 16;
  localparam int TILE_COUNT = 64;
  localparam int SIDE_WORD_COUNT = 35;
  localparam int BLOCK_PIXELS = 256;
  localparam int BLOCK_CYCLES = 512;
  localparam int FIRST_PIXEL_CYCLE = 13;
  localparam int SET_BUSY_CYCLES = 512;
  localparam int SET_FREE_CYCLES = 515;
  localparam int BUFFER_BUSY_CYCLES = 524;
  localparam int WRITER_CYCLES = 4;
  localparam int MBIST_CYCLES = 2567;
  localparam int MACRO_COUNT = 9;
  localparam int ERROR_CYCLES = 2;

  // March C- writes every word of the 64-word register file before its first read
  localparam int MBIST_FIRST_READ = 64;

  // The run length is given without saying which edges it counts, so one cycle either way is accepted.
  localparam int MBIST_SLACK = 1;

  // causes of one error bit closer than this would make pulses ambiguous
  localparam int ERROR_LATENCY_MAX = 4;

  // Macro enables, counted in the cycle in which the enable pin holds them, one cycle before the SRAM edge.
  // A block that starts in S reads at edges S + 5 to S + 516, and a tile taken in c is written at c + 2 to c + 5.
  localparam int READ_FIRST_ENABLE = 4;
  localparam int READ_ENABLE_CYCLES = 512;
  localparam int WRITE_FIRST_ENABLE = 1;
  localparam int MATTE_WORDS = 64;
  localparam int MARCH_WORDS = 256;
  localparam int MARCH_CYCLES = 10 * MARCH_WORDS;

  // The cycles below are not given by the specification, so the bench bounds them. A MATTE beat is written
  // within four cycles of its arrival, as a tile is. Accesses scheduled before a reset may still be made up to
  // three cycles after the reset pin falls, which allows one register of the reset between the west input
  // register and the macros. The march must start within six cycles of the rise of mbist_run, or its last read
  // could not reach mbist_done in time.
  localparam int MATTE_WRITE_LATEST = 4;
  localparam int RESET_SETTLE_CYCLES = 3;
  localparam int MARCH_START_LATEST = 6;

  // error bits
  localparam int START_INCOMPLETE = 0;
  localparam int HOLD_OVERFLOW = 1;
  localparam int BUSY = 2;
  localparam int EARLY_START = 3;

  // side beat types
  localparam bit [3:0] SIDE_IDLE = 4'd0;
  localparam bit [3:0] SIDE_VERTEX = 4'd1;
  localparam bit [3:0] SIDE_MATTE = 4'd2;
  localparam bit [3:0] SIDE_FLAGS = 4'd3;
  localparam bit [3:0] SIDE_START = 4'd4;

  // received-mask order of the side words
  localparam int WORD_VERTEX = 0;
  localparam int WORD_FLAGS = 2;
  localparam int WORD_MATTE = 3;

  localparam longint NEVER = -64'sd1000000000;

  typedef bit [29:0] pixel_t;

  // pixel fields

  function automatic pixel_t make_pixel(int luma, int blue, int red);
    pixel_t p;
    p[29:20] = luma[9:0];
    p[19:10] = blue[9:0];
    p[9:0] = red[9:0];
    return p;
  endfunction

  function automatic int channel(pixel_t p, int n);
    case (n)
      0: return int'(p[29:20]);
      1: return int'(p[19:10]);
      default: return int'(p[9:0]);
    endcase
  endfunction

  function automatic string pixel_text(pixel_t p);
    return $sformatf("%03x/%03x/%03x", p[29:20], p[19:10], p[9:0]);
  endfunction

  // arithmetic

  function automatic int mesh_sum(int v00, int v10, int v01, int v11, int i, int j);
    return (16 - i) * (16 - j) * v00 + i * (16 - j) * v10 + (16 - i) * j * v01 + i * j * v11;
  endfunction

  function automatic int mesh_vector(int v00, int v10, int v01, int v11, int i, int j);
    int v;
    v = (mesh_sum(v00, v10, v01, v11, i, j) + 128) >>> 8;
    if (v < -128) v = -128;
    if (v > 127) v = 127;
    return v;
  endfunction

  function automatic pixel_t bilinear(pixel_t p00, pixel_t p10, pixel_t p01, pixel_t p11, int fx, int fy);
    int result [3];
    /*verilator unroll_disable*/ for (int n = 0; n < 3; n++) begin
      int top;
      int bottom;
      top = (16 - fx) * channel(p00, n) + fx * channel(p10, n);
      bottom = (16 - fx) * channel(p01, n) + fx * channel(p11, n);
      result[n] = ((16 - fy) * top + fy * bottom + 128) >> 8;
    end
    return make_pixel(result[0], result[1], result[2]);
  endfunction

  function automatic int feather(int left, int centre, int right);
    return (left + 2 * centre + right + 2) >> 2;
  endfunction

  function automatic int alpha_weight(int f);
    return (f == 255) ? 256 : f;
  endfunction

  function automatic pixel_t blend(int weight, pixel_t front, pixel_t back);
    int result [3];
    /*verilator unroll_disable*/ for (int n = 0; n < 3; n++) begin
      result[n] = (weight * channel(front, n) + (256 - weight) * channel(back, n) + 128) >> 8;
    end
    return make_pixel(result[0], result[1], result[2]);
  endfunction

  function automatic pixel_t grey(int f);
    return make_pixel(4 * f + f / 64, 512, 512);
  endfunction

  // fill beat fields

  function automatic int fill_tile(bit [511:0] beat);
    return int'(beat[485:480]);
  endfunction

  function automatic bit fill_set(bit [511:0] beat);
    return beat[488];
  endfunction

  function automatic pixel_t fill_pixel(bit [511:0] beat, int k);
    return beat[30 * k +: 30];
  endfunction

  // side beat fields

  function automatic bit [3:0] side_type(bit [127:0] beat);
    return beat[127:124];
  endfunction

  function automatic bit side_buffer(bit [127:0] beat);
    return beat[116];
  endfunction

  function automatic bit side_set(bit [127:0] beat);
    return beat[112];
  endfunction

  function automatic int side_index(bit [127:0] beat);
    return int'(beat[100:96]);
  endfunction

  function automatic int vertex_component(bit [127:0] beat, int corner, int component);
    bit [11:0] raw;
    raw = beat[24 * corner + 12 * component +: 12];
    return int'($signed(raw));
  endfunction

  // reserved header bits and unused payload come from noise
  function automatic bit [127:0] side_header(bit [127:0] noise, bit [3:0] kind, bit buffer, bit set,
                                              int index, bit [2:0] partition);
    bit [127:0] beat;
    beat = noise;
    beat[127:124] = kind;
    beat[122:120] = partition;
    beat[116] = buffer;
    beat[112] = set;
    beat[100:96] = index[4:0];
    return beat;
  endfunction

  function automatic bit [127:0] start_beat(bit set, bit buffer, bit [2:0] partition, bit [127:0] noise);
    return side_header(noise, SIDE_START, buffer, set, int'(noise[100:96]), partition);
  endfunction

  // mask word to beat type and index
  function automatic bit [3:0] word_type(int word);
    if (word < WORD_FLAGS) return SIDE_VERTEX;
    if (word == WORD_FLAGS) return SIDE_FLAGS;
    return SIDE_MATTE;
  endfunction

  function automatic int word_index(int word);
    if (word < WORD_FLAGS) return word;
    if (word == WORD_FLAGS) return 0;
    return word - WORD_MATTE;
  endfunction

  // beat to mask word, -1 when the beat is ignored
  function automatic int side_word(bit [127:0] beat);
    int index;
    index = side_index(beat);
    case (side_type(beat))
      SIDE_VERTEX: return (index <= 1) ? WORD_VERTEX + index : -1;
      SIDE_FLAGS: return (index == 0) ? WORD_FLAGS : -1;
      SIDE_MATTE: return WORD_MATTE + index;
      default: return -1;
    endcase
  endfunction

  // block description

  class tmc_block;
    pixel_t window [WINDOW_SIZE][WINDOW_SIZE];
    int vertex [2][4][2];
    bit [7:0] alpha [BLOCK_SIZE][BLOCK_SIZE];
    bit [7:0] edge_alpha [BLOCK_SIZE][2];
    bit order;

    function new();
      /*verilator unroll_disable*/ for (int n = 0; n < WINDOW_SIZE * WINDOW_SIZE; n++) window[n / WINDOW_SIZE][n % WINDOW_SIZE] = '0;
      foreach (vertex[layer, corner, component]) vertex[layer][corner][component] = 0;
      /*verilator unroll_disable*/ for (int n = 0; n < BLOCK_SIZE * BLOCK_SIZE; n++) alpha[n / BLOCK_SIZE][n % BLOCK_SIZE] = '0;
      foreach (edge_alpha[j, h]) edge_alpha[j][h] = '0;
      order = 1'b0;
    endfunction

    function void copy_window(tmc_block other);
      /*verilator unroll_disable*/ for (int n = 0; n < WINDOW_SIZE * WINDOW_SIZE; n++) window[n / WINDOW_SIZE][n % WINDOW_SIZE] = other.window[n / WINDOW_SIZE][n % WINDOW_SIZE];
    endfunction

    function void copy_side(tmc_block other);
      foreach (vertex[layer, corner, component]) vertex[layer][corner][component] = other.vertex[layer][corner][component];
      /*verilator unroll_disable*/ for (int n = 0; n < BLOCK_SIZE * BLOCK_SIZE; n++) alpha[n / BLOCK_SIZE][n % BLOCK_SIZE] = other.alpha[n / BLOCK_SIZE][n % BLOCK_SIZE];
      foreach (edge_alpha[j, h]) edge_alpha[j][h] = other.edge_alpha[j][h];
      order = other.order;
    endfunction

    // beats

    function bit [511:0] fill_beat(int tile, bit set, bit [2:0] partition, bit [511:0] noise);
      bit [511:0] beat;
      beat = noise;
      /*verilator unroll_disable*/ for (int k = 0; k < 16; k++) begin
        beat[30 * k +: 30] = window[4 * (tile / 8) + k / 4][4 * (tile % 8) + k % 4];
      end
      beat[485:480] = tile[5:0];
      beat[488] = set;
      beat[498:496] = partition;
      return beat;
    endfunction

    function bit [127:0] side_beat(int word, bit buffer, bit [2:0] partition, bit [127:0] noise);
      bit [127:0] beat;
      beat = side_header(noise, word_type(word), buffer, noise[112], word_index(word), partition);
      if (word < WORD_FLAGS) begin
        /*verilator unroll_disable*/ for (int corner = 0; corner < 4; corner++) begin
          beat[24 * corner +: 12] = vertex[word][corner][0][11:0];
          beat[24 * corner + 12 +: 12] = vertex[word][corner][1][11:0];
        end
      end else if (word == WORD_FLAGS) begin
        beat[0] = order;
      end else begin
        int row;
        int half;
        row = (word - WORD_MATTE) / 2;
        half = (word - WORD_MATTE) % 2;
        /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) beat[8 * i +: 8] = alpha[row][8 * half + i];
        beat[71:64] = edge_alpha[row][half];
      end
      return beat;
    endfunction

    // beats into the description

    function void write_tile(bit [511:0] beat);
      int tile;
      tile = fill_tile(beat);
      /*verilator unroll_disable*/ for (int k = 0; k < 16; k++) begin
        window[4 * (tile / 8) + k / 4][4 * (tile % 8) + k % 4] = fill_pixel(beat, k);
      end
    endfunction

    function void write_side(bit [127:0] beat);
      int word;
      word = side_word(beat);
      if (word < 0) return;
      if (word < WORD_FLAGS) begin
        /*verilator unroll_disable*/ for (int corner = 0; corner < 4; corner++) begin
          vertex[word][corner][0] = vertex_component(beat, corner, 0);
          vertex[word][corner][1] = vertex_component(beat, corner, 1);
        end
      end else if (word == WORD_FLAGS) begin
        order = beat[0];
      end else begin
        int row;
        int half;
        row = (word - WORD_MATTE) / 2;
        half = (word - WORD_MATTE) % 2;
        /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) alpha[row][8 * half + i] = beat[8 * i +: 8];
        edge_alpha[row][half] = beat[71:64];
      end
    endfunction

    // output pixels

    function int vector(int layer, int component, int i, int j);
      return mesh_vector(vertex[layer][0][component], vertex[layer][1][component],
                         vertex[layer][2][component], vertex[layer][3][component], i, j);
    endfunction

    function pixel_t layer_pixel(int layer, int i, int j);
      int p;
      int q;
      p = 16 * (i + 8) + vector(layer, 0, i, j);
      q = 16 * (j + 8) + vector(layer, 1, i, j);
      return bilinear(window[q / 16][p / 16], window[q / 16][p / 16 + 1],
                      window[q / 16 + 1][p / 16], window[q / 16 + 1][p / 16 + 1], p % 16, q % 16);
    endfunction

    function int alpha_at(int row, int column);
      if (column < 0) return int'(edge_alpha[row][0]);
      if (column >= BLOCK_SIZE) return int'(edge_alpha[row][1]);
      return int'(alpha[row][column]);
    endfunction

    function int feathered_alpha(int i, int j);
      return feather(alpha_at(j, i - 1), alpha_at(j, i), alpha_at(j, i + 1));
    endfunction

    function pixel_t pixel(int mode, int i, int j);
      pixel_t background;
      pixel_t foreground;
      int f;
      background = layer_pixel(0, i, j);
      foreground = layer_pixel(1, i, j);
      f = feathered_alpha(i, j);
      case (mode)
        1: return background;
        2: return foreground;
        3: return grey(f);
        default: begin
          if (order) return blend(alpha_weight(f), background, foreground);
          return blend(alpha_weight(f), foreground, background);
        end
      endcase
    endfunction
  endclass

  // known values from the specification

  function automatic int self_check();
    int failures;
    tmc_block block;
    tmc_block copy;
    failures = 0;

    // mesh rounding
    if (mesh_sum(0, 4, 4, 7, 1, 1) != 127) failures++;
    if (mesh_vector(0, 4, 4, 7, 1, 1) != 0) failures++;
    if (mesh_vector(1, 0, 0, 0, 8, 0) != 1) failures++;
    if (mesh_vector(-1, 0, 0, 0, 8, 0) != 0) failures++;
    if (mesh_vector(-3, 0, 0, 0, 8, 0) != -1) failures++;
    if (mesh_vector(2047, 2047, 2047, 2047, 5, 9) != 127) failures++;
    if (mesh_vector(-2048, -2048, -2048, -2048, 5, 9) != -128) failures++;
    if (mesh_vector(128, 128, 128, 128, 0, 0) != 127) failures++;
    if (mesh_vector(-128, -128, -128, -128, 15, 15) != -128) failures++;

    // filter, feather, blend and grey
    if (bilinear(make_pixel(0, 0, 0), make_pixel(1023, 16, 0), 0, 0, 8, 0) != make_pixel(512, 8, 0)) failures++;
    if (bilinear(make_pixel(1, 0, 0), make_pixel(0, 0, 0), 0, 0, 8, 0) != make_pixel(1, 0, 0)) failures++;
    if (alpha_weight(feather(255, 255, 255)) != 256) failures++;
    if (feather(0, 0, 255) != 64 || feather(0, 255, 255) != 191) failures++;
    if (blend(256, make_pixel(7, 8, 9), make_pixel(1023, 1023, 1023)) != make_pixel(7, 8, 9)) failures++;
    if (blend(128, make_pixel(1, 0, 0), make_pixel(0, 0, 0)) != make_pixel(1, 0, 0)) failures++;
    if (grey(255) != make_pixel(1023, 512, 512) || grey(64) != make_pixel(257, 512, 512)) failures++;

    // beats round trip
    block = new();
    copy = new();
    /*verilator unroll_disable*/ for (int n = 0; n < WINDOW_SIZE * WINDOW_SIZE; n++) block.window[n / WINDOW_SIZE][n % WINDOW_SIZE] = make_pixel((n % WINDOW_SIZE) * 32 + n / WINDOW_SIZE, n % WINDOW_SIZE, n / WINDOW_SIZE);
    foreach (block.vertex[layer, corner, component]) block.vertex[layer][corner][component] = (corner - 2) * 700 + layer * 9 - component;
    /*verilator unroll_disable*/ for (int n = 0; n < BLOCK_SIZE * BLOCK_SIZE; n++) block.alpha[n / BLOCK_SIZE][n % BLOCK_SIZE] = 8'(n);
    foreach (block.edge_alpha[j, h]) block.edge_alpha[j][h] = 8'(200 + j + h);
    block.order = 1'b1;
    /*verilator unroll_disable*/ for (int tile = 0; tile < TILE_COUNT; tile++) copy.write_tile(block.fill_beat(tile, 1'b1, 3'd5, {16{32'hdeadbeef}}));
    /*verilator unroll_disable*/ for (int word = 0; word < SIDE_WORD_COUNT; word++) copy.write_side(block.side_beat(word, 1'b0, 3'd2, {4{32'h5a5a5a5a}}));
    if (fill_pixel(block.fill_beat(9, 1'b0, 0, '0), 6) != block.window[5][6]) failures++;
    /*verilator unroll_disable*/ for (int n = 0; n < WINDOW_SIZE * WINDOW_SIZE; n++) if (copy.window[n / WINDOW_SIZE][n % WINDOW_SIZE] != block.window[n / WINDOW_SIZE][n % WINDOW_SIZE]) failures++;
    foreach (block.vertex[layer, corner, component]) if (copy.vertex[layer][corner][component] != block.vertex[layer][corner][component]) failures++;
    if (copy.pixel(0, 3, 4) != block.pixel(0, 3, 4) || copy.feathered_alpha(15, 7) != feather(7 * 16 + 14, 7 * 16 + 15, 208)) failures++;
    if (side_word(side_header('0, SIDE_VERTEX, 0, 0, 2, 0)) != -1 || side_word(side_header('0, SIDE_FLAGS, 0, 0, 1, 0)) != -1) failures++;
    return failures;
  endfunction

  // partition cycle model at the pins

  typedef struct {
    pixel_t value;
    bit known;
    bit optional;
    int block;
    int index;
    longint start_cycle;
  } pixel_expect_t;

  typedef struct {
    int bit_index;
    longint arrival;
    longint earliest;
    longint latest;
    bit optional;
    string cause;
  } error_expect_t;

  typedef enum int {DONE_UNCHECKED, DONE_LOW, DONE_RUNNING, DONE_HIGH} done_state_e;

  // macro pins as the macros sample them at one clock edge
  typedef struct {
    logic [7:0] bank_enable;
    logic [7:0] bank_write;
    logic       matte_read;
    logic       matte_write;
    logic [5:0] matte_read_address;
    logic [5:0] matte_write_address;
  } macro_pins_t;

  typedef struct {
    longint arrival;
    longint latest;
    bit [5:0] address;
    bit optional;
  } matte_write_t;

  // a block's reads of its side buffer's matte words
  typedef struct {
    longint start;
    longint last;
    bit buffer;
    bit needed;
    bit [31:0] read;
    int next_word;
  } matte_window_t;

  function automatic bit name_contains(string name, string text);
    if (text.len() == 0 || text.len() > name.len()) return 1'b0;
    for (int first = 0; first + text.len() <= name.len(); first++) begin
      if (name.substr(first, first + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  // macro index from a hierarchical name inside the macro, -1 for none
  function automatic int macro_index(string name);
    if (name_contains(name, "u_matte_store")) return 8;
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (name_contains(name, $sformatf("g_set[%0d]", s)) && name_contains(name, $sformatf("g_bank[%0d]", b))) begin
          return 4 * s + b;
        end
      end
    end
    return -1;
  endfunction

  // March C- at offset n of the run: the op's address and whether it writes
  function automatic void march_op(int n, output int address, output bit write);
    int element;
    int first [7] = '{0, 1, 3, 5, 7, 9, 10};
    element = 0;
    while (n >= first[element + 1] * MARCH_WORDS) element++;
    n -= first[element] * MARCH_WORDS;
    if (element == 0 || element == 5) begin
      address = n;
      write = (element == 0);
    end else begin
      address = (element == 3 || element == 4) ? MARCH_WORDS - 1 - n / 2 : n / 2;
      write = n % 2;
    end
  endfunction

  // what mbist_fail and mbist_fail_macro must show: 0 and 0, the run's result, anything, or a held value
  typedef enum int {RESULTS_CLEAR, RESULTS_FINAL, RESULTS_FREE, RESULTS_HELD} results_rule_e;

  class tmc_partition_model;
    string name;
    int report_limit;
    int failures;
    int stimulus_faults;

    // counts
    int blocks_started;
    int blocks_incomplete;
    int pixels_seen;
    int pixels_compared;
    int errors_seen [4];
    int events [string];
    int mbist_runs_done;
    int mbist_latency;
    int latency_max;
    int error_latency_min;
    int error_latency_max;

    pixel_expect_t expected_pixel [longint];
    error_expect_t expected_error [$];

    // stored data and its known parts
    tmc_block set_content [2];
    tmc_block buffer_content [2];
    bit window_known [2][WINDOW_SIZE][WINDOW_SIZE];
    bit vertex_known [2][2];
    bit flags_known [2];
    bit matte_known [2][32];

    bit [63:0] tile_mask [2];
    bit [34:0] side_mask [2];
    longint last_start;
    longint set_start [2];
    longint buffer_start [2];
    longint writer_take;
    bit hold_valid;
    bit [511:0] hold_beat;
    longint last_raise [4];
    string last_cause [4];

    bit in_reset;
    bit powered;
    bit mbist_level;
    bit test_level;
    longint last_beat_cycle;
    longint check_from;
    done_state_e done_state;
    longint done_from;
    longint rise_earliest;
    longint rise_latest;
    bit macro_held;
    logic [3:0] macro_value;
    logic macro_fail_value;
    results_rule_e results_rule;
    string results_reason;
    longint results_from;
    longint clear_until;
    longint run_rise;

    // planted macro fault
    bit macro_faulty [MACRO_COUNT];
    bit fault_planted;
    logic [3:0] expected_macro;

    // macro enables, by the cycle in which the pins hold them, kept only while the bench checks them
    bit enables_on;
    bit [7:0] bank_reads [longint];
    bit [7:0] bank_writes [longint];
    matte_write_t matte_writes [$];
    matte_window_t matte_windows [$];
    longint enables_from;
    longint reset_fall;
    longint march_rise;
    longint march_end;
    longint march_first;
    int march_offset;
    bit [2:0] test_history;
    int enable_cycles;
    int enables_seen [4];

    function new(string name);
      this.name = name;
      report_limit = 5;
      failures = 0;
      stimulus_faults = 0;
      blocks_started = 0;
      blocks_incomplete = 0;
      pixels_seen = 0;
      pixels_compared = 0;
      foreach (errors_seen[b]) begin
        errors_seen[b] = 0;
        last_raise[b] = NEVER;
        last_cause[b] = "";
      end
      mbist_runs_done = 0;
      mbist_latency = -1;
      latency_max = -1;
      error_latency_min = ERROR_LATENCY_MAX + 1;
      error_latency_max = -1;
      /*verilator unroll_disable*/ for (int s = 0; s < 2; s++) begin
        set_content[s] = new();
        buffer_content[s] = new();
      end
      in_reset = 1'b0;
      powered = 1'b0;
      mbist_level = 1'b0;
      test_level = 1'b0;
      last_beat_cycle = NEVER;
      check_from = 64'h7fffffffffffffff;
      done_state = DONE_UNCHECKED;
      done_from = 0;
      macro_held = 1'b0;
      macro_value = '0;
      macro_fail_value = 1'b0;
      results_rule = RESULTS_CLEAR;
      results_reason = "reset values";
      results_from = 0;
      clear_until = 0;
      run_rise = NEVER;
      foreach (macro_faulty[m]) macro_faulty[m] = 1'b0;
      fault_planted = 1'b0;
      expected_macro = '0;
      enables_on = 1'b0;
      enables_from = 64'h7fffffffffffffff;
      reset_fall = NEVER;
      march_rise = NEVER;
      march_end = NEVER;
      march_first = NEVER;
      march_offset = -1;
      test_history = '0;
      enable_cycles = 0;
      foreach (enables_seen[n]) enables_seen[n] = 0;
      clear_state();
      forget_data();
    endfunction

    // macro faults

    function string macro_instance(int index);
      if (index < 8) return $sformatf("g_set[%0d].g_bank[%0d].u_bank.u_sram.u_macro", index / 4, index % 4);
      return "u_matte_store.u_rf.u_macro";
    endfunction

    // Marks every macro whose instance name contains text, as the simulation models do, and returns how many.
    function int plant_fault(string text, int first_failing);
      int marked;
      marked = 0;
      /*verilator unroll_disable*/ for (int m = 0; m < MACRO_COUNT; m++) begin
        string instance_name;
        instance_name = macro_instance(m);
        macro_faulty[m] = 1'b0;
        /*verilator unroll_disable*/ for (int first = 0; text.len() > 0 && first + text.len() <= instance_name.len(); first++) begin
          if (instance_name.substr(first, first + text.len() - 1) == text) macro_faulty[m] = 1'b1;
        end
        if (macro_faulty[m]) marked++;
      end
      fault_planted = marked > 0;
      expected_macro = 4'(first_failing);
      return marked;
    endfunction

    // Word 5 of bank b holds window pixel (10 + b mod 2, b div 2), and its bit 0 is the pixel's Cr bit 0.
    function void apply_bank_faults(bit set);
      /*verilator unroll_disable*/ for (int b = 0; b < 4; b++) begin
        if (macro_faulty[4 * set + b]) set_content[set].window[b / 2][10 + b % 2][0] = 1'b1;
      end
    endfunction

    // where each bit of the matte word sits is left open, so matte word 5 of buffer 0 is never compared
    function bit matte_word_faulty(bit buffer, int w);
      return macro_faulty[8] && buffer == 1'b0 && w == 5;
    endfunction

    // reports

    function void fail(longint cycle, string text);
      failures++;
      if (failures <= report_limit) $display("FAIL %s cycle %0d: %s", name, cycle, text);
    endfunction

    function void stimulus_fault(longint cycle, string text);
      stimulus_faults++;
      fail(cycle, {"stimulus outside the specification: ", text});
    endfunction

    function void count(string event_name);
      if (events.exists(event_name)) events[event_name]++;
      else events[event_name] = 1;
    endfunction

    function int event_count(string event_name);
      return events.exists(event_name) ? events[event_name] : 0;
    endfunction

    // state

    function void clear_state();
      tile_mask[0] = '0;
      tile_mask[1] = '0;
      side_mask[0] = '0;
      side_mask[1] = '0;
      last_start = NEVER;
      set_start[0] = NEVER;
      set_start[1] = NEVER;
      buffer_start[0] = NEVER;
      buffer_start[1] = NEVER;
      writer_take = NEVER;
      hold_valid = 1'b0;
      hold_beat = '0;
    endfunction

    function void forget_data();
      foreach (window_known[s, y, x]) window_known[s][y][x] = 1'b0;
      foreach (vertex_known[u, layer]) vertex_known[u][layer] = 1'b0;
      foreach (flags_known[u]) flags_known[u] = 1'b0;
      foreach (matte_known[u, w]) matte_known[u][w] = 1'b0;
    endfunction

    // Pixels from cycle + 2 on are dropped. The two before may still leave the registered outputs.
    function void drop_blocks(longint cycle);
      longint pending [$];
      foreach (expected_pixel[k]) pending.push_back(k);
      foreach (pending[n]) begin
        if (pending[n] >= cycle + 2) expected_pixel.delete(pending[n]);
        else if (pending[n] >= cycle) expected_pixel[pending[n]].optional = 1'b1;
      end
      foreach (expected_error[n]) begin
        if (expected_error[n].latest >= cycle) expected_error[n].optional = 1'b1;
      end
    endfunction

    function void raise(int bit_index, longint arrival, string cause);
      if (arrival - last_raise[bit_index] < ERROR_LATENCY_MAX &&
          (last_cause[bit_index] != cause || last_raise[bit_index] == arrival)) begin
        stimulus_fault(arrival - 1, $sformatf("error bit %0d raised by %s and by %s within %0d cycles",
                                             bit_index, last_cause[bit_index], cause, ERROR_LATENCY_MAX));
      end
      last_raise[bit_index] = arrival;
      last_cause[bit_index] = cause;
      expected_error.push_back('{bit_index: bit_index, arrival: arrival, earliest: arrival + ERROR_CYCLES,
                                 latest: arrival + ERROR_CYCLES, optional: 1'b0, cause: cause});
      count(cause);
    endfunction

    // Inputs are at the pins in cycle and reach the west input register in cycle + 1.

    function void step(longint cycle, bit rst_n, bit fill_valid, bit [511:0] fill_data, bit side_valid,
                       bit [127:0] side_data, bit enable, bit [1:0] mode, bit mbist_run, bit test_mode = 1'b0);
      longint arrival;
      arrival = cycle + 1;

      test_history = {test_history[1:0], test_mode};

      // test_mode replaces the banks' read data, so pixel values in flight are not compared
      if (test_mode != test_level) begin
        foreach (expected_pixel[k]) expected_pixel[k].known = 1'b0;
        count("test mode change");
      end
      test_level = test_mode;

      // core reset
      if (!rst_n) begin
        if (!in_reset) begin
          drop_blocks(cycle);
          clear_state();
          forget_data();
          done_state = DONE_LOW;
          done_from = cycle + 2;
          results_rule = RESULTS_CLEAR;
          results_reason = "reset values";
          enables_reset(cycle);
          count("reset");
        end
        in_reset = 1'b1;
        mbist_level = mbist_run;
        return;
      end
      if (in_reset && mbist_run) stimulus_fault(cycle, "mbist_run high when the core reset is released");

      // outputs are judged from the release of the first reset, since the start state is unknown
      if (in_reset && !powered) begin
        powered = 1'b1;
        check_from = cycle;
      end
      in_reset = 1'b0;

      // mbist select
      if (mbist_run != mbist_level && last_beat_cycle == cycle - 1) begin
        stimulus_fault(cycle, "stream beat in the last cycle before mbist_run changes");
      end
      if (mbist_run && !mbist_level) begin
        if (hold_valid) stimulus_fault(cycle, "a fill beat is held when mbist_run rises");
        drop_blocks(cycle);
        clear_state();
        forget_data();
        done_state = DONE_RUNNING;
        done_from = cycle + 2;
        rise_earliest = cycle + MBIST_CYCLES - MBIST_SLACK;
        rise_latest = cycle + MBIST_CYCLES + MBIST_SLACK;
        run_rise = cycle;
        clear_until = cycle + MBIST_FIRST_READ;
        results_rule = fault_planted ? RESULTS_FREE : RESULTS_CLEAR;
        results_reason = fault_planted ? "cleared by the rise, before any read" : "run with no planted fault";
        enables_mbist_rise(cycle);
        count("mbist run");
      end

      // A fall before done aborts the run. Results of a run cut after its first read are only required to hold.
      if (!mbist_run && mbist_level && done_state == DONE_RUNNING) begin
        if (cycle >= rise_earliest - 16) stimulus_fault(cycle, "mbist_run falls too close to the end of the run");
        done_state = DONE_LOW;
        if (fault_planted && cycle > clear_until) begin
          // a read in flight may still record its failure
          results_rule = RESULTS_HELD;
          results_from = cycle + 4;
          macro_held = 1'b0;
        end else begin
          results_rule = RESULTS_CLEAR;
          results_reason = fault_planted ? "run aborted before its first read" : "aborted run with no planted fault";
        end
        count("mbist abort");
      end
      if (!mbist_run && mbist_level && march_end > cycle) march_end = cycle;
      mbist_level = mbist_run;
      if (fill_valid || side_valid) last_beat_cycle = cycle;
      if (mbist_run) return;

      if (side_valid) side_arrival(cycle, arrival, side_data, enable, mode);
      fill_arrival(arrival, fill_valid, fill_data);
    endfunction

    function void side_arrival(longint cycle, longint arrival, bit [127:0] beat, bit enable, bit [1:0] mode);
      int word;
      bit buffer;
      if (side_type(beat) == SIDE_START) begin
        start_block(cycle, arrival, side_set(beat), side_buffer(beat), enable, mode);
        return;
      end
      if (side_type(beat) != SIDE_VERTEX && side_type(beat) != SIDE_MATTE && side_type(beat) != SIDE_FLAGS) return;
      buffer = side_buffer(beat);
      word = side_word(beat);
      if (word < 0) begin
        if (arrival < buffer_start[buffer] + BUFFER_BUSY_CYCLES) begin
          stimulus_fault(cycle, "side beat with an ignored index for a buffer in use");
        end
        return;
      end
      if (arrival < buffer_start[buffer] + BUFFER_BUSY_CYCLES) begin
        raise(BUSY, arrival, "side beat busy");
        return;
      end
      buffer_content[buffer].write_side(beat);
      side_mask[buffer][word] = 1'b1;
      if (word < WORD_FLAGS) vertex_known[buffer][word] = 1'b1;
      else if (word == WORD_FLAGS) flags_known[buffer] = 1'b1;
      else if (!matte_word_faulty(buffer, word - WORD_MATTE)) matte_known[buffer][word - WORD_MATTE] = 1'b1;
      if (enables_on && word >= WORD_MATTE) begin
        matte_writes.push_back('{arrival: arrival, latest: arrival + MATTE_WRITE_LATEST,
                                 address: {buffer, 5'(word - WORD_MATTE)}, optional: 1'b0});
      end
    endfunction

    function void start_block(longint cycle, longint arrival, bit set, bit buffer, bit enable, bit [1:0] mode);
      tmc_block snapshot;
      if (!enable) begin
        count("start disabled");
        return;
      end
      if (arrival < last_start + BLOCK_CYCLES) begin
        if (hold_valid && fill_set(hold_beat) == set) stimulus_fault(cycle, "early START names the set of the held beat");
        raise(EARLY_START, arrival, "early start");
        return;
      end

      // accepted
      last_start = arrival;
      if (tile_mask[set] != '1 || side_mask[buffer] != '1) begin
        raise(START_INCOMPLETE, arrival, "start incomplete");
        blocks_incomplete++;
      end
      if (hold_valid && fill_set(hold_beat) == set) begin
        hold_valid = 1'b0;
        raise(BUSY, arrival, "held beat discarded");
      end
      set_start[set] = arrival;
      buffer_start[buffer] = arrival;
      if (enables_on) begin
        for (longint t = arrival + READ_FIRST_ENABLE; t < arrival + READ_FIRST_ENABLE + READ_ENABLE_CYCLES; t++) begin
          bank_reads[t] = (bank_reads.exists(t) ? bank_reads[t] : 8'h00) | (8'hf << (4 * set));
        end
        matte_windows.push_back('{start: arrival, last: arrival + BUFFER_BUSY_CYCLES - 2, buffer: buffer,
                                  needed: !test_level && (mode == 2'd0 || mode == 2'd3), read: '0, next_word: 0});
      end

      snapshot = new();
      snapshot.copy_window(set_content[set]);
      snapshot.copy_side(buffer_content[buffer]);
      /*verilator unroll_disable*/ for (int n = 0; n < BLOCK_PIXELS; n++) begin
        pixel_expect_t expect_entry;
        expect_entry.value = snapshot.pixel(int'(mode), n % 16, n / 16);
        expect_entry.known = !test_level && pixel_known(snapshot, set, buffer, int'(mode), n % 16, n / 16);
        expect_entry.optional = 1'b0;
        expect_entry.block = blocks_started;
        expect_entry.index = n;
        expect_entry.start_cycle = cycle;
        expected_pixel[arrival + FIRST_PIXEL_CYCLE + 2 * n] = expect_entry;
      end
      blocks_started++;
      count($sformatf("start mode %0d", mode));
      tile_mask[set] = '0;
      side_mask[buffer] = '0;
    endfunction

    // compared only when every stored value that reaches the pixel is known
    function bit pixel_known(tmc_block snapshot, bit set, bit buffer, int mode, int i, int j);
      /*verilator unroll_disable*/ for (int layer = 0; layer < 2; layer++) begin
        int p;
        int q;
        if ((layer == 0 && mode == 2) || (layer == 1 && mode == 1) || mode == 3) continue;
        if (!vertex_known[buffer][layer]) return 1'b0;
        p = 16 * (i + 8) + snapshot.vector(layer, 0, i, j);
        q = 16 * (j + 8) + snapshot.vector(layer, 1, i, j);
        if (!window_known[set][q / 16][p / 16] || !window_known[set][q / 16][p / 16 + 1] ||
            !window_known[set][q / 16 + 1][p / 16] || !window_known[set][q / 16 + 1][p / 16 + 1]) return 1'b0;
      end
      if (mode == 0 || mode == 3) begin
        if (!matte_known[buffer][2 * j] || !matte_known[buffer][2 * j + 1]) return 1'b0;
      end
      if (mode == 0 && !flags_known[buffer]) return 1'b0;
      return 1'b1;
    endfunction

    function void fill_arrival(longint arrival, bit valid, bit [511:0] beat);
      bit drained;
      bit set;
      drained = 1'b0;
      if (hold_valid && writer_idle(arrival) && set_free(fill_set(hold_beat), arrival)) begin
        take(arrival, hold_beat);
        hold_valid = 1'b0;
        drained = 1'b1;
      end
      if (!valid) return;
      set = fill_set(beat);
      if (arrival < set_start[set] + SET_BUSY_CYCLES) begin
        raise(BUSY, arrival, "fill beat busy");
        return;
      end
      if (drained) stimulus_fault(arrival - 1, "fill beat arrives in the cycle that the hold drains");
      if (!hold_valid && writer_idle(arrival) && set_free(set, arrival)) begin
        take(arrival, beat);
      end else if (!hold_valid) begin
        hold_valid = 1'b1;
        hold_beat = beat;
        count("fill beat held");
      end else begin
        raise(HOLD_OVERFLOW, arrival, "hold overflow");
      end
    endfunction

    function bit writer_idle(longint arrival);
      return arrival >= writer_take + WRITER_CYCLES;
    endfunction

    function bit set_free(bit set, longint arrival);
      return arrival >= set_start[set] + SET_FREE_CYCLES;
    endfunction

    function void take(longint arrival, bit [511:0] beat);
      int tile;
      bit set;
      tile = fill_tile(beat);
      set = fill_set(beat);
      writer_take = arrival;
      if (enables_on) begin
        for (longint t = arrival + WRITE_FIRST_ENABLE; t < arrival + WRITE_FIRST_ENABLE + WRITER_CYCLES; t++) begin
          bank_writes[t] = (bank_writes.exists(t) ? bank_writes[t] : 8'h00) | (8'hf << (4 * set));
        end
      end
      set_content[set].write_tile(beat);
      apply_bank_faults(set);
      tile_mask[set][tile] = 1'b1;
      /*verilator unroll_disable*/ for (int k = 0; k < 16; k++) window_known[set][4 * (tile / 8) + k / 4][4 * (tile % 8) + k % 4] = 1'b1;
    endfunction

    // macro enables

    // A reset that falls in cycle k leaves the requests of cycle k in force. Later ones may be cut at once or
    // up to the end of the settling cycles, and none is made after that while the reset lasts.
    function void enables_reset(longint cycle);
      longint scheduled [$];
      if (enables_from > cycle + RESET_SETTLE_CYCLES) enables_from = cycle + RESET_SETTLE_CYCLES + 1;
      reset_fall = cycle;
      foreach (bank_reads[t]) if (t > cycle + RESET_SETTLE_CYCLES) scheduled.push_back(t);
      foreach (scheduled[n]) bank_reads.delete(scheduled[n]);
      scheduled.delete();
      foreach (bank_writes[t]) if (t > cycle + RESET_SETTLE_CYCLES) scheduled.push_back(t);
      foreach (scheduled[n]) bank_writes.delete(scheduled[n]);
      foreach (matte_writes[n]) begin
        matte_writes[n].optional = 1'b1;
        if (matte_writes[n].latest > cycle + RESET_SETTLE_CYCLES) matte_writes[n].latest = cycle + RESET_SETTLE_CYCLES;
      end
      foreach (matte_windows[n]) begin
        matte_windows[n].needed = 1'b0;
        if (matte_windows[n].last > cycle + RESET_SETTLE_CYCLES) matte_windows[n].last = cycle + RESET_SETTLE_CYCLES;
      end
      if (march_end > cycle + RESET_SETTLE_CYCLES) march_end = cycle + RESET_SETTLE_CYCLES;
    endfunction

    // mbist_run drives the macro multiplexers, so from the cycle after its rise the enables are the march's alone
    function void enables_mbist_rise(longint cycle);
      longint scheduled [$];
      foreach (bank_reads[t]) if (t > cycle) scheduled.push_back(t);
      foreach (scheduled[n]) bank_reads.delete(scheduled[n]);
      scheduled.delete();
      foreach (bank_writes[t]) if (t > cycle) scheduled.push_back(t);
      foreach (scheduled[n]) bank_writes.delete(scheduled[n]);
      foreach (matte_writes[n]) begin
        matte_writes[n].optional = 1'b1;
        if (matte_writes[n].latest > cycle) matte_writes[n].latest = cycle;
      end
      foreach (matte_windows[n]) begin
        matte_windows[n].needed = 1'b0;
        if (matte_windows[n].last > cycle) matte_windows[n].last = cycle;
      end
      march_rise = cycle;
      march_end = 64'h7fffffffffffffff;
      march_first = NEVER;
    endfunction

    // The march starts in the first cycle after the rise in which a window bank is enabled.
    function void march_expect(longint cycle, logic [7:0] bank_enable, output bit [7:0] reads,
                               output bit [7:0] writes, output bit matte_read, output bit matte_write);
      int address;
      bit write;
      reads = '0;
      writes = '0;
      matte_read = 1'b0;
      matte_write = 1'b0;
      if (march_first == NEVER) begin
        bit enabled;
        enabled = 1'b0;
        for (int m = 0; m < 8; m++) if (bank_enable[m] === 1'b1) enabled = 1'b1;
        if (!enabled && cycle < march_rise + MARCH_START_LATEST) return;
        if (!enabled) fail(cycle, $sformatf("macro enable: no window bank enabled in the %0d cycles after mbist_run rose",
                                           MARCH_START_LATEST));
        march_first = cycle;
        march_offset = int'(cycle - march_rise);
      end
      if (cycle - march_first >= MARCH_CYCLES) return;
      march_op(int'(cycle - march_first), address, write);
      if (write) writes = '1;
      else reads = '1;
      if (address < MATTE_WORDS) begin
        matte_read = !write;
        matte_write = write;
      end
    endfunction

    function string request_name(bit read, bit write);
      if (read && write) return "read and write";
      if (write) return "write";
      return "read";
    endfunction

    function void check_enables(longint cycle, macro_pins_t pins);
      bit [7:0] reads;
      bit [7:0] writes;
      bit settling;
      bit marching;
      bit exempt;
      bit march_read;
      bit march_write;

      if (cycle < enables_from) return;
      reads = bank_reads.exists(cycle) ? bank_reads[cycle] : '0;
      writes = bank_writes.exists(cycle) ? bank_writes[cycle] : '0;
      bank_reads.delete(cycle);
      bank_writes.delete(cycle);
      settling = cycle >= reset_fall + 2 && cycle <= reset_fall + RESET_SETTLE_CYCLES;
      marching = cycle > march_rise && cycle <= march_end;
      march_read = 1'b0;
      march_write = 1'b0;
      if (marching) march_expect(cycle, pins.bank_enable, reads, writes, march_read, march_write);

      // The enables are scan bits in test mode. A write there is taken as made, and no matte read is required.
      exempt = test_history[1] || test_history[2];
      if (exempt) begin
        foreach (matte_writes[n]) matte_writes[n].optional = 1'b1;
        foreach (matte_windows[n]) matte_windows[n].needed = 1'b0;
      end
      check_matte_rows(cycle);
      if (exempt) return;
      enable_cycles++;

      // window banks
      for (int m = 0; m < 8; m++) begin
        string macro;
        macro = macro_instance(m);
        if (pins.bank_enable[m] === 1'b1) begin
          if (!reads[m] && !writes[m]) begin
            fail(cycle, $sformatf("macro enable: %s ce is 1 with no read or write requested", macro));
          end else if (!settling && pins.bank_write[m] !== writes[m]) begin
            fail(cycle, $sformatf("macro enable: %s we is %b for a requested %s", macro, pins.bank_write[m],
                                  request_name(reads[m], writes[m])));
          end
          if (writes[m]) enables_seen[1]++;
          else enables_seen[0]++;
        end else if (pins.bank_enable[m] !== 1'b0) begin
          fail(cycle, $sformatf("macro enable: %s ce is %b", macro, pins.bank_enable[m]));
        end else if ((reads[m] || writes[m]) && !settling) begin
          fail(cycle, $sformatf("macro enable: %s ce is 0 for a requested %s", macro, request_name(reads[m], writes[m])));
        end
      end

      // matte store
      if (marching) begin
        check_matte_pin(cycle, "ren", pins.matte_read, march_read, settling);
        check_matte_pin(cycle, "wen", pins.matte_write, march_write, settling);
        return;
      end
      while (matte_writes.size() > 0 && matte_writes[0].latest < cycle) begin
        if (!matte_writes[0].optional) begin
          fail(cycle, $sformatf("macro enable: the MATTE beat of cycle %0d was not written to word %0d by cycle %0d",
                                matte_writes[0].arrival, matte_writes[0].address, cycle - 1));
        end
        void'(matte_writes.pop_front());
      end
      if (pins.matte_write === 1'b1) begin
        if (matte_writes.size() == 0 || matte_writes[0].arrival >= cycle) begin
          fail(cycle, $sformatf("macro enable: %s wen is 1 with no MATTE beat to store", macro_instance(8)));
        end else begin
          if (pins.matte_write_address !== matte_writes[0].address) begin
            fail(cycle, $sformatf("macro enable: %s writes word %0d for the MATTE beat of word %0d", macro_instance(8),
                                  pins.matte_write_address, matte_writes[0].address));
          end
          void'(matte_writes.pop_front());
          enables_seen[3]++;
        end
      end else if (pins.matte_write !== 1'b0) begin
        fail(cycle, $sformatf("macro enable: %s wen is %b", macro_instance(8), pins.matte_write));
      end
      if (pins.matte_read === 1'b1) begin
        int window;
        window = -1;
        foreach (matte_windows[n]) begin
          if (window < 0 && cycle > matte_windows[n].start && cycle <= matte_windows[n].last &&
              pins.matte_read_address[5] === matte_windows[n].buffer) window = n;
        end
        if (window < 0) begin
          fail(cycle, $sformatf("macro enable: %s ren is 1 for word %0d with no block using its buffer",
                                macro_instance(8), pins.matte_read_address));
        end else begin
          matte_windows[window].read[pins.matte_read_address[4:0]] = 1'b1;
          enables_seen[2]++;
        end
      end else if (pins.matte_read !== 1'b0) begin
        fail(cycle, $sformatf("macro enable: %s ren is %b", macro_instance(8), pins.matte_read));
      end
    endfunction

    function void check_matte_pin(longint cycle, string pin, logic value, bit requested, bit settling);
      if (value === 1'b1) begin
        if (!requested) fail(cycle, $sformatf("macro enable: %s %s is 1 with no MBIST access", macro_instance(8), pin));
        else enables_seen[(pin == "wen") ? 3 : 2]++;
      end else if (value !== 1'b0) begin
        fail(cycle, $sformatf("macro enable: %s %s is %b", macro_instance(8), pin, value));
      end else if (requested && !settling) begin
        fail(cycle, $sformatf("macro enable: %s %s is 0 for an MBIST access", macro_instance(8), pin));
      end
    endfunction

    // In a block whose mode shows the matte, half row h of row j must be read before the first pixel that
    // feathers over it leaves: pixel (0, j) for h = 0 and pixel (7, j) for h = 1.
    function void check_matte_rows(longint cycle);
      int n;
      foreach (matte_windows[w]) begin
        while (matte_windows[w].next_word < 2 * BLOCK_SIZE) begin
          int word;
          int column;
          word = matte_windows[w].next_word;
          column = (word % 2 == 1) ? 7 : 0;
          if (cycle < matte_windows[w].start + FIRST_PIXEL_CYCLE + 2 * (BLOCK_SIZE * (word / 2) + column)) break;
          if (matte_windows[w].needed && !matte_windows[w].read[word]) begin
            fail(cycle, $sformatf("macro enable: %s did not read word %0d of buffer %0d before pixel (%0d, %0d) of the block started in cycle %0d",
                                  macro_instance(8), word, matte_windows[w].buffer, column, word / 2, matte_windows[w].start));
          end
          matte_windows[w].next_word++;
        end
      end
      n = 0;
      while (n < matte_windows.size()) begin
        if (cycle > matte_windows[n].last && (matte_windows[n].next_word == 2 * BLOCK_SIZE || !matte_windows[n].needed)) begin
          matte_windows.delete(n);
        end else begin
          n++;
        end
      end
    endfunction

    // outputs

    function void check(longint cycle, logic pix_valid, logic [29:0] pix_data, logic [3:0] stat_error,
                        logic done, logic fail_flag, logic [3:0] fail_macro);
      if (cycle < check_from) return;
      check_pixel(cycle, pix_valid, pix_data);
      check_errors(cycle, stat_error);
      check_mbist(cycle, done, fail_flag, fail_macro);
    endfunction

    function void check_pixel(longint cycle, logic pix_valid, logic [29:0] pix_data);
      pixel_expect_t expect_entry;
      if (!expected_pixel.exists(cycle)) begin
        if (pix_valid !== 1'b0) fail(cycle, $sformatf("pix_valid is %b outside a block", pix_valid));
        return;
      end
      expect_entry = expected_pixel[cycle];
      expected_pixel.delete(cycle);
      if (pix_valid === 1'b1) begin
        pixels_seen++;
        if (expect_entry.index == 0 && cycle - expect_entry.start_cycle - 1 > latency_max) begin
          latency_max = int'(cycle - expect_entry.start_cycle - 1);
        end
        if (expect_entry.known) begin
          pixels_compared++;
          if (pix_data !== expect_entry.value) begin
            fail(cycle, $sformatf("block %0d pixel %0d (i %0d, j %0d): expected %s, got %03x/%03x/%03x",
                                  expect_entry.block, expect_entry.index, expect_entry.index % 16,
                                  expect_entry.index / 16, pixel_text(expect_entry.value),
                                  pix_data[29:20], pix_data[19:10], pix_data[9:0]));
          end
        end
      end else if (pix_valid !== 1'b0 || !expect_entry.optional) begin
        fail(cycle, $sformatf("block %0d pixel %0d: pix_valid is %b, expected 1",
                              expect_entry.block, expect_entry.index, pix_valid));
      end
    endfunction

    function void check_errors(longint cycle, logic [3:0] stat_error);
      /*verilator unroll_disable*/ for (int b = 0; b < 4; b++) begin
        int head;
        int n;

        // closed windows
        n = 0;
        while (n < expected_error.size()) begin
          if (expected_error[n].bit_index == b && expected_error[n].latest < cycle) begin
            if (!expected_error[n].optional) begin
              fail(cycle, $sformatf("stat_error[%0d] (%s, arrival %0d) did not pulse by cycle %0d",
                                    b, expected_error[n].cause, expected_error[n].arrival, expected_error[n].latest));
            end
            expected_error.delete(n);
          end else begin
            n++;
          end
        end

        if (stat_error[b] === 1'b0) continue;
        if (stat_error[b] !== 1'b1) begin
          fail(cycle, $sformatf("stat_error[%0d] is %b", b, stat_error[b]));
          continue;
        end
        errors_seen[b]++;
        head = -1;
        foreach (expected_error[m]) begin
          if (head < 0 && expected_error[m].bit_index == b) head = m;
        end
        if (head >= 0 && expected_error[head].earliest <= cycle) begin
          if (cycle - expected_error[head].arrival > error_latency_max) error_latency_max = int'(cycle - expected_error[head].arrival);
          if (cycle - expected_error[head].arrival < error_latency_min) error_latency_min = int'(cycle - expected_error[head].arrival);
          expected_error.delete(head);
        end else begin
          fail(cycle, $sformatf("stat_error[%0d] pulses with no cause", b));
        end
      end
    endfunction

    function void check_mbist(longint cycle, logic done, logic fail_flag, logic [3:0] fail_macro);
      logic expected_fail;
      logic [3:0] expected_index;
      if (done_state == DONE_UNCHECKED || cycle < done_from) return;
      case (done_state)
        DONE_LOW: begin
          if (done !== 1'b0) fail(cycle, $sformatf("mbist_done is %b with no finished run", done));
        end
        DONE_RUNNING: begin
          if (done === 1'b1 && cycle >= rise_earliest) begin
            done_state = DONE_HIGH;
            results_rule = RESULTS_FINAL;
            results_reason = "result of the finished run";
            mbist_runs_done++;
            mbist_latency = int'(cycle - run_rise);
            count("mbist done");
          end else if (done !== 1'b0) begin
            fail(cycle, $sformatf("mbist_done is %b %0d cycles into the run", done, cycle - run_rise));
          end else if (cycle >= rise_latest) begin
            fail(cycle, $sformatf("mbist_done still low %0d cycles after mbist_run rose", cycle - run_rise));
            done_state = DONE_UNCHECKED;
            return;
          end
        end
        DONE_HIGH: begin
          if (done !== 1'b1) fail(cycle, $sformatf("mbist_done is %b while results must hold", done));
        end
        default: ;
      endcase

      expected_fail = 1'b0;
      expected_index = '0;
      case (results_rule)
        RESULTS_FINAL: begin
          expected_fail = fault_planted;
          expected_index = fault_planted ? expected_macro : 4'd0;
        end
        RESULTS_FREE: begin
          if (cycle > clear_until) return;
        end
        RESULTS_HELD: begin
          if (cycle < results_from) return;
          if (!macro_held) begin
            macro_held = 1'b1;
            macro_fail_value = fail_flag;
            macro_value = fail_macro;
          end else if (fail_flag !== macro_fail_value || fail_macro !== macro_value) begin
            fail(cycle, $sformatf("mbist_fail/mbist_fail_macro changed from %b/%0d to %b/%0d after an aborted run",
                                  macro_fail_value, macro_value, fail_flag, fail_macro));
            macro_fail_value = fail_flag;
            macro_value = fail_macro;
          end
          return;
        end
        default: ;
      endcase
      if (fail_flag !== expected_fail || fail_macro !== expected_index) begin
        fail(cycle, $sformatf("mbist_fail/mbist_fail_macro are %b/%0d, expected %b/%0d (%s)", fail_flag, fail_macro,
                              expected_fail, expected_index, results_reason));
      end
    endfunction

    // leftovers
    function void finish(longint cycle);
      foreach (expected_error[n]) begin
        if (!expected_error[n].optional) begin
          fail(cycle, $sformatf("stat_error[%0d] (%s, arrival %0d) never checked",
                                expected_error[n].bit_index, expected_error[n].cause, expected_error[n].arrival));
        end
      end
      foreach (expected_pixel[k]) begin
        if (!expected_pixel[k].optional) begin
          fail(cycle, $sformatf("block %0d pixel %0d due in cycle %0d never checked",
                                expected_pixel[k].block, expected_pixel[k].index, k));
        end
      end
    endfunction
  endclass

endpackage
