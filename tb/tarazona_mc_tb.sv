`timescale 1ns/1ps

module tarazona_mc_tb;

  import tmc_model_pkg::*;
  import tmc_stream_pkg::*;
  import tmc_bus_pkg::*;

  localparam int PARTITIONS = 8;
  localparam int PIXEL_LATENCY = 18;
  localparam int LAST_PIXEL = PIXEL_LATENCY + 2 * (BLOCK_PIXELS - 1);
  localparam real HCLK_PERIOD = 3.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int FAILURE_LIMIT = 8;

  // the configuration crossing has no stated bound, so a new word is only relied on 40 hclk cycles
  // after the last write or reset; until then a START may see the old word or the new one
  localparam real SETTLE_NS = 40 * HCLK_PERIOD;

  // ERROR and BLOCKS are not compared within this time of a change, which covers the merge stages
  // and the two to three hclk cycles of the crossing
  localparam real STATUS_LAG_NS = 60.0;

  // pixels already in the pipeline may still leave after a reset or an MBIST start
  localparam int RESET_CUT_CYCLES = 12;
  localparam int MBIST_CUT_CYCLES = 60;

  localparam int NOT_SEEN = 0;
  localparam int PRESENT = 1;
  localparam int ABSENT = 2;

  localparam int MBIST_OFF = 0;
  localparam int MBIST_ON = 1;
  localparam int MBIST_EDGE = 2;
  localparam int MBIST_SPRAY = 3;

  // test_mode swaps the banks' read data, so pixel values are not compared while it is high or just after
  localparam int TEST_MODE_CUT_CYCLES = 40;

  // a spray of STARTs runs through the end of an MBIST run, whose cycle at the pins is not known
  localparam int SPRAY_FIRST = MBIST_CYCLES - 40;
  localparam int SPRAY_LENGTH = 120;
  localparam int SPRAY_COUNT_MARGIN = 16;

  localparam int SIDE_WINDOW_TESTS = 2 * PARTITIONS;

  // a core reset this long after the MBIST request lands as the first down element ends, while
  // every macro holds all ones
  localparam int MBIST_ABORT_CYCLES = 1800;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic fill_valid;
  logic [511:0] fill_data;
  logic side_valid;
  logic [127:0] side_data;
  logic [PARTITIONS-1:0] pix_valid;
  logic [30*PARTITIONS-1:0] pix_data;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_en;
  logic test_mode;
  logic scan_en;
  logic [4*PARTITIONS+1:0] scan_in;
  logic [4*PARTITIONS+1:0] scan_out;

  tarazona_mc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .side_valid (side_valid),
    .side_data  (side_data),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real watchdog_ns = 100000.0;

  longint cycle = 0;
  longint hcycle = 0;
  int failures = 0;
  bit monitors_on = 1'b0;
  bit quiet_buses = 1'b0;

  // reports

  function automatic void fail(string text);
    failures++;
    if (failures <= FAILURE_LIMIT) $display("FAIL %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures in test %s", failures, test_name);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  always @(negedge core_clk) begin
    if (failures >= FAILURE_LIMIT) finish_run();
  end

  // idle bus values, kept apart from the stimulus draws
  longint unsigned noise_state = 64'h2545f4914f6cdd1d;

  function automatic bit [31:0] noise_word();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[31:0];
  endfunction

  function automatic bit [127:0] noise128();
    return {noise_word(), noise_word(), noise_word(), noise_word()};
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_seed(seed);
    noise_state = noise_state ^ (64'(unsigned'(seed)) << 17);
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.37 + 0.11 * (seed % 7));
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #(1.3 + 0.7 * (seed % 5));
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // partition state as the bench expects it, by the cycle in which a beat is at the top's pins

  tmc_block set_content [PARTITIONS][2];
  tmc_block buffer_content [PARTITIONS][2];
  bit [WINDOW_SIZE*WINDOW_SIZE-1:0] window_known [PARTITIONS][2];
  bit vertex_known [PARTITIONS][2][2];
  bit flags_known [PARTITIONS][2];
  bit matte_known [PARTITIONS][2][32];
  bit [63:0] tile_mask [PARTITIONS][2];
  bit [34:0] side_mask [PARTITIONS][2];
  bit tile_mask_unsure [PARTITIONS][2];
  bit side_mask_unsure [PARTITIONS][2];
  longint writer_take [PARTITIONS];
  bit hold_valid [PARTITIONS];
  bit [511:0] hold_beat [PARTITIONS];
  longint last_start = NEVER;
  longint set_start [2] = '{NEVER, NEVER};
  longint buffer_start [2] = '{NEVER, NEVER};
  bit last_start_optional = 1'b0;
  bit set_start_optional [2] = '{1'b0, 1'b0};
  bit buffer_start_optional [2] = '{1'b0, 1'b0};

  // configuration: AHB registers and every word that the core may hold
  bit shadow_enable = 1'b0;
  bit [1:0] shadow_mode = 2'd0;
  bit [7:0] allowed_words = 8'b0000_0001;
  bit settle_pending = 1'b0;
  real settle_at = 0.0;
  real last_config_event = 0.0;
  real status_one_until = -1.0;

  // sticky errors
  bit [31:0] error_value = '0;
  bit [31:0] error_unsure = '0;
  real error_changed [32];
  bit [31:0] clear_pending = '0;
  bit [31:0] clear_hit = '0;
  bit clear_disturbed = 1'b0;

  // block count
  typedef struct {
    real at;
    int low;
    int high;
    int epoch;
  } count_point_t;
  count_point_t count_history [$];
  int blocks_low = 0;
  int blocks_high = 0;
  int count_epoch = 0;

  int mbist_state = MBIST_OFF;
  longint values_from = 0;
  bit [127:0] spray_beats [longint];
  bit spray_waiting = 1'b0;
  longint spray_from = 0;
  longint spray_deadline = 0;
  bit count_unsure = 1'b0;
  bit core_in_reset = 1'b1;
  longint beats_from = 0;
  longint core_reset_first = 0;
  longint core_reset_last = 15;

  initial begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int s = 0; s < 2; s++) begin
        set_content[p][s] = new();
        buffer_content[p][s] = new();
      end
    end
    foreach (error_changed[b]) error_changed[b] = 0.0;
    tracker::clear_partition_state();
    tracker::forget_contents();
    count_history.push_back('{at: 0.0, low: 0, high: 0, epoch: 0});
  end

  function automatic int word_of(bit enable, bit [1:0] mode);
    return {enable, mode};
  endfunction

  function automatic bit enable_possible();
    return allowed_words[7:4] != 4'b0000;
  endfunction

  function automatic bit enable_certain();
    return allowed_words[3:0] == 4'b0000;
  endfunction

  function automatic bit [3:0] enabled_modes();
    return allowed_words[7:4];
  endfunction

  function automatic void config_event(real settle_delay = SETTLE_NS);
    last_config_event = $realtime;
    if ($realtime + settle_delay > settle_at || !settle_pending) settle_at = $realtime + settle_delay;
    settle_pending = 1'b1;
  endfunction

  function automatic void resolve_config();
    allowed_words = 8'(1) << word_of(shadow_enable, shadow_mode);
    settle_pending = 1'b0;
    for (int b = 0; b < 32; b++) begin
      if (clear_pending[b] && !clear_hit[b] && !clear_disturbed) begin
        error_value[b] = 1'b0;
        error_unsure[b] = 1'b0;
      end
    end
    clear_pending = '0;
    clear_hit = '0;
    clear_disturbed = 1'b0;
  endfunction

  function automatic void raise_error(int partition, int bit_index, bit unsure);
    int b;
    b = 4 * partition + bit_index;
    if (!error_value[b] || clear_pending[b]) error_changed[b] = $realtime;
    error_value[b] = 1'b1;
    if (unsure) begin
      error_unsure[b] = 1'b1;
    end else if (clear_pending[b]) begin
      error_unsure[b] = 1'b1;
      clear_hit[b] = 1'b1;
    end else begin
      error_unsure[b] = 1'b0;
    end
  endfunction

  function automatic void count_start(bit certain);
    if (certain) blocks_low++;
    blocks_high++;
    count_history.push_back('{at: $realtime, low: blocks_low, high: blocks_high, epoch: count_epoch});
    while (count_history.size() > 2 && count_history[1].at < $realtime - 4 * STATUS_LAG_NS) begin
      void'(count_history.pop_front());
    end
  endfunction

  // pixel expectations

  class block_record;
    int number;
    longint start_cycle;
    longint first_due;
    bit optional;
    int state;
    longint cut_from;
    longint gone_from;
    bit [3:0] modes;
    pixel_t value [PARTITIONS][BLOCK_PIXELS][4];
    bit known [PARTITIONS][BLOCK_PIXELS][4];
    real first_seen_at;
    longint pixels_before;
    bit same_lanes;
  endclass

  block_record active_blocks [$];
  block_record finished_blocks [$];
  int blocks_made = 0;
  longint pixels_seen = 0;
  bit pixel_check_on = 1'b0;
  longint same_lanes_start = NEVER;

  function automatic bit pixel_known(tmc_block snapshot, int partition, bit set, bit buffer, int mode, int i, int j);
    for (int layer = 0; layer < 2; layer++) begin
      int p;
      int q;
      if ((layer == 0 && mode == 2) || (layer == 1 && mode == 1) || mode == 3) continue;
      if (!vertex_known[partition][buffer][layer]) return 1'b0;
      p = 16 * (i + 8) + snapshot.vector(layer, 0, i, j);
      q = 16 * (j + 8) + snapshot.vector(layer, 1, i, j);
      for (int dy = 0; dy < 2; dy++) begin
        for (int dx = 0; dx < 2; dx++) begin
          if (!window_known[partition][set][WINDOW_SIZE * (q / 16 + dy) + p / 16 + dx]) return 1'b0;
        end
      end
    end
    if (mode == 0 || mode == 3) begin
      if (!matte_known[partition][buffer][2 * j] || !matte_known[partition][buffer][2 * j + 1]) return 1'b0;
    end
    if (mode == 0 && !flags_known[partition][buffer]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void make_block(longint c, bit set, bit buffer, bit optional);
    block_record record;
    record = new();
    record.number = blocks_made++;
    record.start_cycle = c;
    record.first_due = c + PIXEL_LATENCY;
    record.optional = optional;
    record.state = NOT_SEEN;
    record.cut_from = 64'h7fffffffffffffff;
    record.gone_from = 64'h7fffffffffffffff;
    record.modes = enabled_modes();
    record.same_lanes = c == same_lanes_start;
    for (int p = 0; p < PARTITIONS; p++) begin
      tmc_block snapshot;
      snapshot = new();
      snapshot.copy_window(set_content[p][set]);
      snapshot.copy_side(buffer_content[p][buffer]);
      for (int n = 0; n < BLOCK_PIXELS; n++) begin
        for (int mode = 0; mode < 4; mode++) begin
          record.value[p][n][mode] = snapshot.pixel(mode, n % 16, n / 16);
          record.known[p][n][mode] = pixel_known(snapshot, p, set, buffer, mode, n % 16, n / 16);
        end
      end
    end
    active_blocks.push_back(record);
  endfunction

  function automatic string pixel_choices(block_record record, int partition, int n, bit [3:0] modes);
    string text;
    text = "";
    for (int mode = 0; mode < 4; mode++) begin
      if (!modes[mode]) continue;
      text = {text, $sformatf(" mode %0d %s", mode,
                              record.known[partition][n][mode] ? pixel_text(record.value[partition][n][mode]) : "any")};
    end
    return text;
  endfunction

  function automatic void check_pixels(longint c);
    block_record due;
    logic [PARTITIONS-1:0] valid;
    int n;
    bit absent_required;
    bit absent_allowed;
    bit [3:0] modes;

    if (!pixel_check_on) return;
    valid = pix_valid;
    if (spray_waiting) begin
      if (valid === '1) begin
        tracker::resolve_spray(c - PIXEL_LATENCY);
      end else if (c > spray_deadline) begin
        fail("no block starts after the MBIST run, though a START came in every cycle");
        spray_waiting = 1'b0;
        mbist_state = MBIST_OFF;
        spray_beats.delete();
      end
    end
    if (test_mode !== 1'b0) values_from = c + TEST_MODE_CUT_CYCLES;
    while (active_blocks.size() > 0 && active_blocks[0].first_due + 2 * (BLOCK_PIXELS - 1) < c) begin
      finished_blocks.push_back(active_blocks.pop_front());
    end

    due = null;
    foreach (active_blocks[k]) begin
      if (c >= active_blocks[k].first_due && c <= active_blocks[k].first_due + 2 * (BLOCK_PIXELS - 1) &&
          (c - active_blocks[k].first_due) % 2 == 0) begin
        if (due != null) fail($sformatf("bench: blocks %0d and %0d due in one cycle", due.number, active_blocks[k].number));
        due = active_blocks[k];
      end
    end

    if (valid !== '0 && valid !== '1) begin
      fail($sformatf("pix_valid is %b, lanes must be valid together", valid));
      return;
    end
    if (due == null) begin
      if (valid !== '0) fail($sformatf("pix_valid is %b outside a block", valid));
      return;
    end

    n = int'((c - due.first_due) / 2);
    absent_required = due.state == ABSENT || c >= due.gone_from;
    absent_allowed = (due.optional && due.state == NOT_SEEN) || c >= due.cut_from;
    if (valid === '0) begin
      if (absent_required) return;
      if (absent_allowed) due.state = ABSENT;
      else fail($sformatf("block %0d (START in cycle %0d) pixel %0d missing", due.number, due.start_cycle, n));
      return;
    end
    if (absent_required) begin
      fail($sformatf("block %0d pixel %0d valid after the block was dropped", due.number, n));
      due.state = ABSENT;
      return;
    end
    due.state = PRESENT;
    if (n == 0) begin
      due.first_seen_at = $realtime;
      due.pixels_before = pixels_seen;
    end
    pixels_seen += PARTITIONS;
    if (c < values_from) return;

    if (due.same_lanes) begin
      for (int p = 1; p < PARTITIONS; p++) begin
        if (pix_data[30 * p +: 30] !== pix_data[29:0]) begin
          fail($sformatf("block %0d pixel %0d: lane %0d reads %h and lane 0 %h, though every partition holds the same data",
                         due.number, n, p, pix_data[30 * p +: 30], pix_data[29:0]));
          return;
        end
      end
    end

    modes = due.modes;
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [29:0] got;
      bit [3:0] matching;
      got = pix_data[30 * p +: 30];
      matching = '0;
      for (int mode = 0; mode < 4; mode++) begin
        if (modes[mode] && (!due.known[p][n][mode] || got === due.value[p][n][mode])) matching[mode] = 1'b1;
      end
      if (matching == '0) begin
        fail($sformatf("block %0d lane %0d pixel %0d (i %0d, j %0d): expected%s, got %03x/%03x/%03x",
                       due.number, p, n, n % 16, n / 16, pixel_choices(due, p, n, modes),
                       got[29:20], got[19:10], got[9:0]));
        return;
      end
      modes = matching;
    end
    due.modes = modes;
  endfunction

  // stream beats as the partitions take them

  function automatic void take_tile(int p, longint c, bit [511:0] beat);
    int tile;
    bit set;
    tile = fill_tile(beat);
    set = fill_set(beat);
    writer_take[p] = c;
    set_content[p][set].write_tile(beat);
    tile_mask[p][set][tile] = 1'b1;
    for (int k = 0; k < 16; k++) window_known[p][set][WINDOW_SIZE * (4 * (tile / 8) + k / 4) + 4 * (tile % 8) + k % 4] = 1'b1;
  endfunction

  function automatic bit writer_idle(int p, longint c);
    return c >= writer_take[p] + WRITER_CYCLES;
  endfunction

  function automatic bit set_free(bit set, longint c);
    return c >= set_start[set] + SET_FREE_CYCLES;
  endfunction

  function automatic void model_start(longint c, bit [127:0] beat);
    bit set;
    bit buffer;
    bit optional;
    set = side_set(beat);
    buffer = side_buffer(beat);
    if (!enable_possible()) return;
    optional = !enable_certain();
    count_start(!optional && !count_unsure);

    if (c < last_start + BLOCK_CYCLES) begin
      if (last_start_optional) fail("bench: START within 512 cycles of a START that may have been ignored");
      for (int p = 0; p < PARTITIONS; p++) raise_error(p, EARLY_START, optional);
      return;
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      if (tile_mask[p][set] != '1 || side_mask[p][buffer] != '1) begin
        raise_error(p, START_INCOMPLETE, optional || tile_mask_unsure[p][set] || side_mask_unsure[p][buffer]);
      end
      if (hold_valid[p] && fill_set(hold_beat[p]) == set) begin
        if (optional) fail("bench: a START that may be ignored names the set of a held beat");
        hold_valid[p] = 1'b0;
        raise_error(p, BUSY, 1'b0);
      end
    end
    make_block(c, set, buffer, optional);
    for (int p = 0; p < PARTITIONS; p++) begin
      tile_mask[p][set] = '0;
      side_mask[p][buffer] = '0;
      tile_mask_unsure[p][set] = optional;
      side_mask_unsure[p][buffer] = optional;
    end
    last_start = c;
    set_start[set] = c;
    buffer_start[buffer] = c;
    last_start_optional = optional;
    set_start_optional[set] = optional;
    buffer_start_optional[buffer] = optional;
  endfunction

  function automatic void model_fill(longint c, bit [511:0] beat);
    int p;
    bit set;
    p = int'(beat[498:496]);
    set = fill_set(beat);
    if (c < set_start[set] + SET_BUSY_CYCLES) begin
      if (set_start_optional[set]) fail("bench: fill beat for a set that a START may have taken");
      raise_error(p, BUSY, 1'b0);
      return;
    end
    if (!hold_valid[p] && writer_idle(p, c) && set_free(set, c)) begin
      take_tile(p, c, beat);
    end else if (!hold_valid[p]) begin
      hold_valid[p] = 1'b1;
      hold_beat[p] = beat;
    end else begin
      raise_error(p, HOLD_OVERFLOW, 1'b0);
    end
  endfunction

  function automatic void model_side(longint c, bit [127:0] beat);
    int p;
    int word;
    bit buffer;
    p = int'(beat[122:120]);
    buffer = side_buffer(beat);
    word = side_word(beat);
    if (word < 0) begin
      if (c < buffer_start[buffer] + BUFFER_BUSY_CYCLES) fail("bench: ignored side beat for a buffer in use");
      return;
    end
    if (c < buffer_start[buffer] + BUFFER_BUSY_CYCLES) begin
      if (buffer_start_optional[buffer]) fail("bench: side beat for a buffer that a START may have taken");
      raise_error(p, BUSY, 1'b0);
      return;
    end
    buffer_content[p][buffer].write_side(beat);
    side_mask[p][buffer][word] = 1'b1;
    if (word < WORD_FLAGS) vertex_known[p][buffer][word] = 1'b1;
    else if (word == WORD_FLAGS) flags_known[p][buffer] = 1'b1;
    else matte_known[p][buffer][word - WORD_MATTE] = 1'b1;
  endfunction

  function automatic void model_beats(longint c, bit fill_on, bit [511:0] fill_beat, bit side_on, bit [127:0] side_beat);
    bit drained [PARTITIONS];
    if (core_in_reset || c < beats_from) return;
    if (mbist_state == MBIST_SPRAY) begin
      if (fill_on || (side_on && side_type(side_beat) != SIDE_START)) fail("bench: stream beat other than a START in a spray");
      if (side_on) spray_beats[c] = side_beat;
      return;
    end
    if (mbist_state == MBIST_ON) return;
    if (mbist_state == MBIST_EDGE && (fill_on || side_on)) fail("bench: stream beat while an MBIST run may start or end");

    if (side_on && side_type(side_beat) == SIDE_START) model_start(c, side_beat);
    for (int p = 0; p < PARTITIONS; p++) begin
      drained[p] = 1'b0;
      if (hold_valid[p] && writer_idle(p, c) && set_free(fill_set(hold_beat[p]), c)) begin
        take_tile(p, c, hold_beat[p]);
        hold_valid[p] = 1'b0;
        drained[p] = 1'b1;
      end
    end
    if (fill_on) begin
      if (drained[int'(fill_beat[498:496])]) fail("bench: fill beat in the cycle that the hold drains");
      model_fill(c, fill_beat);
    end
    if (side_on && side_type(side_beat) inside {SIDE_VERTEX, SIDE_MATTE, SIDE_FLAGS}) model_side(c, side_beat);
  endfunction

  // resets and MBIST starts clear large arrays; static methods keep them from being inlined
  class tracker;

    static function void cut_blocks(longint from, longint gone);
      foreach (active_blocks[k]) begin
        if (active_blocks[k].cut_from > from) active_blocks[k].cut_from = from;
        if (active_blocks[k].gone_from > gone) active_blocks[k].gone_from = gone;
      end
    endfunction

    static function void forget_contents();
      foreach (window_known[p, s]) window_known[p][s] = '0;
      foreach (vertex_known[p, u, layer]) vertex_known[p][u][layer] = 1'b0;
      foreach (flags_known[p, u]) flags_known[p][u] = 1'b0;
      foreach (matte_known[p, u, w]) matte_known[p][u][w] = 1'b0;
    endfunction

    static function void clear_partition_state();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int s = 0; s < 2; s++) begin
          tile_mask[p][s] = '0;
          side_mask[p][s] = '0;
          tile_mask_unsure[p][s] = 1'b0;
          side_mask_unsure[p][s] = 1'b0;
        end
        writer_take[p] = NEVER;
        hold_valid[p] = 1'b0;
      end
    endfunction

    static function void model_core_reset(longint c);
      cut_blocks(c + 1, c + RESET_CUT_CYCLES);
      clear_partition_state();
      forget_contents();
      last_start = NEVER;
      set_start = '{NEVER, NEVER};
      buffer_start = '{NEVER, NEVER};
      last_start_optional = 1'b0;
      set_start_optional = '{1'b0, 1'b0};
      buffer_start_optional = '{1'b0, 1'b0};
      allowed_words = 8'b0000_0001;
      for (int b = 0; b < 32; b++) begin
        if (error_value[b] || error_unsure[b]) error_changed[b] = $realtime;
      end
      error_value = '0;
      error_unsure = '0;
      blocks_low = 0;
      blocks_high = 0;
      count_epoch++;
      count_history.push_back('{at: $realtime, low: 0, high: 0, epoch: count_epoch});
      mbist_state = MBIST_OFF;
    endfunction

    // STARTs before the first one taken were ignored and those after it are early. BLOCKS counts at the
    // spine, whose view of the run may differ from the partitions' by a few cycles.
    static function void resolve_spray(longint first);
      spray_waiting = 1'b0;
      mbist_state = MBIST_OFF;
      if (!spray_beats.exists(first)) begin
        fail($sformatf("pixels from cycle %0d, but no START was sent in cycle %0d", first + PIXEL_LATENCY, first));
        spray_beats.delete();
        return;
      end
      $display("first START taken after the MBIST run: cycle %0d, START %0d of the spray", first,
               first - spray_from + 1);
      foreach (spray_beats[x]) begin
        if (x < first - SPRAY_COUNT_MARGIN) continue;
        if (x < first) begin
          count_start(1'b0);
          continue;
        end
        count_unsure = x <= first + SPRAY_COUNT_MARGIN;
        model_start(x, spray_beats[x]);
      end
      count_unsure = 1'b0;
      spray_beats.delete();
    endfunction

    static function void model_mbist_start(longint c);
      cut_blocks(c, c + MBIST_CUT_CYCLES);
      clear_partition_state();
      forget_contents();
      mbist_state = MBIST_EDGE;
    endfunction
  endclass

  // core_clk stimulus

  bit [511:0] fill_plan [longint];
  bit [127:0] side_plan [longint];

  function automatic void core_reset(longint first, int length);
    core_reset_first = first;
    core_reset_last = first + length - 1;
  endfunction

  function automatic void drive_core(longint c);
    bit reset_low;
    bit fill_on;
    bit side_on;
    bit [511:0] fill_beat;
    bit [127:0] side_beat;

    reset_low = c >= core_reset_first && c <= core_reset_last;
    if (settle_pending && !reset_low && $realtime >= settle_at) resolve_config();
    if (reset_low && !core_in_reset) tracker::model_core_reset(c);
    if (!reset_low && core_in_reset) begin
      beats_from = c + 2;
      allowed_words = allowed_words | (8'(1) << word_of(shadow_enable, shadow_mode));
      config_event();
    end
    core_in_reset = reset_low;
    core_rst_n = !reset_low;

    fill_on = fill_plan.exists(c);
    side_on = side_plan.exists(c);
    if (fill_on) begin
      fill_beat = fill_plan[c];
      fill_plan.delete(c);
      fill_valid = 1'b1;
      fill_data = fill_beat;
    end else begin
      fill_valid = 1'b0;
      if (!quiet_buses) fill_data = {noise128(), noise128(), noise128(), noise128()};
    end
    if (side_on) begin
      side_beat = side_plan[c];
      side_plan.delete(c);
      side_valid = 1'b1;
      side_data = side_beat;
    end else begin
      side_valid = 1'b0;
      if (!quiet_buses) side_data = noise128();
    end
    if (!quiet_buses) scan_in = {noise_word(), noise_word()};
    model_beats(c, fill_on, fill_beat, side_on, side_beat);
  endfunction

  always @(negedge core_clk) begin
    check_pixels(cycle);
    if (monitors_on && scan_en === 1'b0 && scan_out !== '0) fail($sformatf("scan_out is %h with scan_en low", scan_out));
    drive_core(cycle);
  end

  // AHB-Lite master

  class ahb_transfer;
    logic [11:0] address;
    bit write;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    bit select;
    bit ready;
    longint at_edge;
    bit taken;
    bit done;
    logic [31:0] read_data;

    function new(logic [11:0] address, bit write, logic [31:0] data = '0, logic [2:0] size = HSIZE_WORD,
                 logic [1:0] trans = HTRANS_NONSEQ);
      this.address = address;
      this.write = write;
      this.data = data;
      this.size = size;
      this.trans = trans;
      select = 1'b1;
      ready = 1'b1;
      at_edge = 0;
      taken = 1'b0;
      done = 1'b0;
    endfunction
  endclass

  ahb_transfer ahb_queue [$];
  ahb_transfer address_phase = null;
  bit hresetn_at_edge = 1'b0;
  longint hreset_first = 0;
  longint hreset_last = 3;

  function automatic logic [11:0] register_of(logic [11:0] address);
    return {address[11:2], 2'b00};
  endfunction

  function automatic void ahb_write_effect(logic [11:0] address, logic [31:0] data);
    case (register_of(address))
      REG_CTRL, REG_OUTMODE: begin
        if (register_of(address) == REG_CTRL) shadow_enable = data[0];
        else shadow_mode = data[1:0];
        allowed_words = allowed_words | (8'(1) << word_of(shadow_enable, shadow_mode));
        status_one_until = $realtime + 1.6 * HCLK_PERIOD;
        config_event();
      end
      REG_ERROR_CLEAR: begin
        for (int b = 0; b < 32; b++) begin
          if (data[b]) begin
            clear_pending[b] = 1'b1;
            if (error_value[b]) error_unsure[b] = 1'b1;
            error_changed[b] = $realtime;
          end
        end
        config_event();
      end
      default: ;
    endcase
  endfunction

  function automatic void ahb_reset_effect();
    shadow_enable = 1'b0;
    shadow_mode = 2'd0;
    allowed_words = allowed_words | 8'b0000_0001;
    if (clear_pending != '0) clear_disturbed = 1'b1;
    config_event(SETTLE_NS + HCLK_PERIOD);
  endfunction

  function automatic void check_blocks_read(logic [31:0] got);
    int low;
    int high;
    int epoch;
    int span;
    int offset;
    if (got[31:16] !== '0) fail($sformatf("BLOCKS reads %h, bits 31:16 must be 0", got));
    if ($isunknown(got[15:0])) begin
      fail($sformatf("BLOCKS reads %h", got));
      return;
    end
    high = blocks_high;
    epoch = count_epoch;
    low = -1;
    foreach (count_history[k]) begin
      if (count_history[k].at <= $realtime - STATUS_LAG_NS) begin
        low = count_history[k].low;
        if (count_history[k].epoch != epoch) low = -1;
      end
    end
    if (low < 0) begin
      foreach (count_history[k]) begin
        if (count_history[k].epoch == epoch && count_history[k].at <= $realtime - STATUS_LAG_NS) low = count_history[k].low;
      end
      if (low < 0) return;
    end
    span = high - low;
    offset = (int'(got[15:0]) - low) & 16'hffff;
    if (offset > span) begin
      fail($sformatf("BLOCKS reads %0d (0x%04h), expected %0d to %0d (mod 65536)", got[15:0], got[15:0],
                     low & 16'hffff, high & 16'hffff));
    end
  endfunction

  function automatic void check_read(ahb_transfer transfer);
    logic [31:0] got;
    logic [31:0] expected;
    got = transfer.read_data;
    case (register_of(transfer.address))
      REG_CTRL: expected = {31'b0, shadow_enable};
      REG_OUTMODE: expected = {30'b0, shadow_mode};
      REG_ERROR_CLEAR: expected = '0;
      REG_IDENT: expected = {IDENT_PART, IDENT_REVISION, 8'(PARTITIONS)};
      REG_ERROR: begin
        for (int b = 0; b < 32; b++) begin
          if (error_unsure[b] || $realtime - error_changed[b] < STATUS_LAG_NS) continue;
          if (got[b] !== error_value[b]) begin
            fail($sformatf("ERROR reads %h, bit %0d (partition %0d bit %0d) expected %b", got, b, b / 4, b % 4,
                           error_value[b]));
            break;
          end
        end
        return;
      end
      REG_BLOCKS: begin
        check_blocks_read(got);
        return;
      end
      REG_STATUS: begin
        if (got[31:1] !== '0) fail($sformatf("STATUS reads %h, bits 31:1 must be 0", got));
        if ($realtime < status_one_until && got[0] !== 1'b1) begin
          fail($sformatf("STATUS.pending is %b just after a configuration write", got[0]));
        end
        if (!core_in_reset && $realtime - last_config_event > SETTLE_NS && got[0] !== 1'b0) begin
          fail($sformatf("STATUS.pending is %b %0.1f ns after the last configuration write", got[0],
                         $realtime - last_config_event));
        end
        return;
      end
      default: expected = '0;
    endcase
    if (got !== expected) begin
      fail($sformatf("read of 0x%03h returns %h, expected %h", transfer.address, got, expected));
    end
  endfunction

  function automatic void drive_idle_address(bit data_phase_busy);
    if (quiet_buses) begin
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hready = 1'b1;
      return;
    end
    haddr = 12'(noise_word());
    hwrite = noise_word() & 1;
    hsize = 3'(noise_word());
    hready = 1'b1;
    case (noise_word() % 4)
      0: begin
        hsel = 1'b0;
        htrans = 2'(noise_word());
      end
      1: begin
        hsel = 1'b1;
        htrans = HTRANS_IDLE;
      end
      2: begin
        hsel = 1'b1;
        htrans = HTRANS_BUSY;
      end
      default: begin
        hsel = 1'b1;
        htrans = HTRANS_NONSEQ;
        if (!data_phase_busy) hready = 1'b0;
        else htrans = HTRANS_IDLE;
      end
    endcase
  endfunction

  function automatic void ahb_cycle();
    longint next_edge;
    bit reset_next;
    ahb_transfer data_phase;

    next_edge = hcycle + 1;
    reset_next = next_edge >= hreset_first && next_edge <= hreset_last;
    if (monitors_on) begin
      if (hreadyout !== 1'b1) fail($sformatf("hreadyout is %b", hreadyout));
      if (hresp !== 1'b0) fail($sformatf("hresp is %b", hresp));
    end

    // data phase of the transfer sampled at the last edge
    data_phase = null;
    if (address_phase != null) begin
      address_phase.taken = address_phase.select && address_phase.ready && address_phase.trans[1] && hresetn_at_edge;
      if (address_phase.taken) data_phase = address_phase;
      else address_phase.done = 1'b1;
      address_phase = null;
    end
    if (data_phase != null) begin
      if (data_phase.write) hwdata = data_phase.data;
      else if (!quiet_buses) hwdata = noise_word();
      if (reset_next) begin
        data_phase.taken = 1'b0;
      end else if (data_phase.write) begin
        ahb_write_effect(data_phase.address, data_phase.data);
      end else begin
        data_phase.read_data = hrdata;
        check_read(data_phase);
      end
      data_phase.done = 1'b1;
    end else if (!quiet_buses) begin
      hwdata = noise_word();
    end

    // next address phase
    if (ahb_queue.size() > 0 && ahb_queue[0].at_edge != 0 && ahb_queue[0].at_edge < next_edge) begin
      fail($sformatf("bench: AHB transfer planned for edge %0d issued late", ahb_queue[0].at_edge));
      ahb_queue[0].at_edge = 0;
    end
    if (ahb_queue.size() > 0 && (ahb_queue[0].at_edge == 0 || ahb_queue[0].at_edge == next_edge)) begin
      address_phase = ahb_queue.pop_front();
      hsel = address_phase.select;
      haddr = address_phase.address;
      hwrite = address_phase.write;
      hsize = address_phase.size;
      htrans = address_phase.trans;
      hready = (data_phase != null) ? 1'b1 : address_phase.ready;
      address_phase.ready = hready;
    end else begin
      drive_idle_address(data_phase != null);
    end

    if (reset_next) ahb_reset_effect();
    hresetn = !reset_next;
    hresetn_at_edge = !reset_next;
  endfunction

  always @(negedge hclk) ahb_cycle();

  function automatic ahb_transfer ahb_read_transfer(logic [11:0] address);
    ahb_transfer transfer;
    transfer = new(address, 1'b0);
    return transfer;
  endfunction

  function automatic ahb_transfer ahb_write_transfer(logic [11:0] address, logic [31:0] data);
    ahb_transfer transfer;
    transfer = new(address, 1'b1, data);
    return transfer;
  endfunction

  task automatic ahb_wait_done(ahb_transfer transfer);
    while (!transfer.done) @(negedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = HSIZE_WORD);
    ahb_transfer transfer;
    transfer = new(address, 1'b1, data, size);
    ahb_queue.push_back(transfer);
    ahb_wait_done(transfer);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_transfer transfer;
    transfer = new(address, 1'b0);
    ahb_queue.push_back(transfer);
    ahb_wait_done(transfer);
    data = transfer.read_data;
  endtask

  task automatic ahb_check(logic [11:0] address);
    logic [31:0] data;
    ahb_read(address, data);
  endtask

  task automatic ahb_read_all();
    for (int offset = 0; offset <= 12'h018; offset += 4) ahb_check(12'(offset));
  endtask

  // polls STATUS, then waits until the bench's own settle time has passed
  task automatic ahb_wait_config();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 64);
    if (status[0] !== 1'b0) fail("STATUS.pending never clears");
    while (settle_pending) @(negedge core_clk);
  endtask

  task automatic ahb_configure(bit enable, bit [1:0] mode);
    ahb_write(REG_OUTMODE, {30'b0, mode});
    ahb_write(REG_CTRL, {31'b0, enable});
    ahb_wait_config();
  endtask

  // resets by hclk edge; the transfer sampled at the first high edge must be taken
  task automatic ahb_reset_pulse(longint first_edge, int length);
    hreset_first = first_edge;
    hreset_last = first_edge + length - 1;
    while (hcycle < hreset_last + 1) @(negedge hclk);
  endtask

  // TAP

  tap_state_t tap_state = TAP_RESET;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) tap_state <= TAP_RESET;
    else tap_state <= tap_next(tap_state, tms);
  end

  // TAP pins, one entry per tck cycle from the falling edge. They are driven from this process and the
  // entries are plain bit vectors, because in Verilator 5.046 a pin written from a class method did not
  // reach the design's combinational logic, and class fields read from a queue came back wrong.
  bit tap_driver_on = 1'b0;

  // the state after the next rising edge, as the queued cycles lead to it
  tap_state_t tap_planned = TAP_RESET;
  logic tap_request = 1'b0;
  longint mbist_request_cycle = 0;
  real mbist_request_time = 0.0;

  // one entry per tck cycle: {trst low, tms, tdi}
  logic [2:0] tap_pins [$];
  logic tap_tdo [$];
  int tap_issued = 0;
  int tap_sampled = 0;

  initial begin
    #(2 * TCK_PERIOD);
    @(negedge tck);
    tap_driver_on = 1'b1;
    forever begin
      @(negedge tck);
      if (tap_pins.size() > 0) begin
        logic [2:0] pins;
        pins = tap_pins.pop_front();
        trst_n = !pins[2];
        tms = pins[1];
        tdi = pins[0];
        tap_issued++;
        #(TCK_PERIOD / 4.0);
        tap_tdo.push_back(tdo);
        tap_sampled++;
      end else begin
        trst_n = 1'b1;
        #(TCK_PERIOD / 4.0);
      end
      if (monitors_on && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
      end
    end
  end

  // queues count cycles back to back and returns tdo as sampled in each
  task automatic tap_run(int count, logic [127:0] tms_bits, logic [127:0] tdi_bits, logic [127:0] trst_bits,
                         output logic [127:0] tdo_bits);
    int target;
    target = tap_issued + tap_pins.size() + count;
    for (int n = 0; n < count; n++) begin
      logic [2:0] entry;
      entry[2] = trst_bits[n];
      entry[1] = tms_bits[n];
      entry[0] = tdi_bits[n];
      tap_planned = trst_bits[n] ? TAP_RESET : tap_next(tap_planned, tms_bits[n]);
      tap_pins.push_back(entry);
    end
    wait (tap_sampled >= target);
    tdo_bits = '0;
    for (int n = 0; n < count; n++) tdo_bits[n] = tap_tdo.pop_front();
  endtask

  function automatic logic [127:0] tap_noise();
    return {noise_word(), noise_word(), noise_word(), noise_word()};
  endfunction

  task automatic tap_steps(logic [15:0] tms_bits, int count);
    logic [127:0] ignored;
    tap_run(count, 128'(tms_bits), tap_noise(), '0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    tap_steps(16'b0_11111, 6);
  endtask

  task automatic tap_leave_reset();
    if (tap_planned == TAP_RESET) tap_steps(16'b0, 1);
  endtask

  task automatic tap_scan_ir(logic [3:0] instruction);
    logic [127:0] tms_bits;
    logic [127:0] tdi_bits;
    logic [127:0] tdo_bits;
    if (tap_planned != TAP_IDLE) fail($sformatf("bench: IR scan from TAP state %s", tap_planned.name()));
    tms_bits = 128'b01_1000_0011;
    tdi_bits = tap_noise();
    tdi_bits[7:4] = instruction;
    tap_run(10, tms_bits, tdi_bits, '0, tdo_bits);
    if (tdo_bits[7:4] !== IR_CAPTURE) fail($sformatf("IR capture reads %b, expected %b", tdo_bits[7:4], IR_CAPTURE));
  endtask

  task automatic tap_scan_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic [127:0] tms_bits;
    logic [127:0] tdi_bits;
    logic [127:0] tdo_bits;
    if (tap_planned != TAP_IDLE) fail($sformatf("bench: DR scan from TAP state %s", tap_planned.name()));
    tms_bits = '0;
    tms_bits[0] = 1'b1;
    tms_bits[length + 2] = 1'b1;
    tms_bits[length + 3] = 1'b1;
    tdi_bits = tap_noise();
    for (int n = 0; n < length; n++) tdi_bits[3 + n] = data_in[n];
    tap_run(length + 5, tms_bits, tdi_bits, '0, tdo_bits);
    data_out = '0;
    for (int n = 0; n < length; n++) data_out[n] = tdo_bits[3 + n];
  endtask

  task automatic tap_check_idcode();
    logic [63:0] data_out;
    tap_scan_dr(32, {noise_word(), noise_word()}, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads %h, expected %h", data_out[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_check_bypass(logic [3:0] instruction);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = {noise_word(), noise_word()};
    tap_scan_ir(instruction);
    tap_scan_dr(24, data_in, data_out);
    if (data_out[23:0] !== {data_in[22:0], 1'b0}) begin
      fail($sformatf("bypass with IR %b shifts out %h for %h", instruction, data_out[23:0], data_in[23:0]));
    end
  endtask

  // one tck cycle low; the first rising edge after release takes TMS low to Run-Test/Idle
  task automatic tap_trst_pulse();
    logic [127:0] ignored;
    tap_run(2, '0, '0, 128'b01, ignored);
  endtask

  // the request is loaded on the falling edge in Update-DR, a quarter tck cycle before the scan returns
  task automatic tap_mbist_request(logic level, bit record = 1'b1);
    logic [63:0] data_out;
    tap_scan_dr(1, {63'b0, level}, data_out);
    if (record && level && !tap_request) begin
      mbist_request_time = $realtime - TCK_PERIOD / 4.0;
      mbist_request_cycle = cycle - longint'(TCK_PERIOD / 4.0 / core_period) - 1;
    end
    tap_request = level;
  endtask

  task automatic tap_mbist_poll(output logic done);
    logic [63:0] data_out;
    tap_scan_dr(1, '0, data_out);
    done = data_out[0];
  endtask

  task automatic tap_mbist_status(output logic [MBIST_STATUS_BITS-1:0] status);
    logic [63:0] data_out;
    tap_scan_ir(IR_MBIST_STATUS);
    tap_scan_dr(MBIST_STATUS_BITS, '0, data_out);
    status = data_out[MBIST_STATUS_BITS-1:0];
  endtask

  task automatic mbist_start_run();
    tap_scan_ir(IR_MBIST_RUN);
    tap_mbist_request(1'b1);
    tracker::model_mbist_start(mbist_request_cycle);
    wait_cycle(mbist_request_cycle + MBIST_CUT_CYCLES);
    mbist_state = MBIST_ON;
  endtask

  // polls done until it rises; returns the time from the request
  task automatic tap_mbist_wait_done(real limit_ns, output real elapsed_ns);
    logic done;
    tap_scan_ir(IR_MBIST_STATUS);
    elapsed_ns = -1.0;
    while ($realtime - mbist_request_time < limit_ns) begin
      tap_mbist_poll(done);
      if (done === 1'b1) begin
        elapsed_ns = $realtime - mbist_request_time;
        break;
      end
      if (done !== 1'b0) fail($sformatf("MBIST_STATUS done reads %b", done));
    end
  endtask

  // stimulus

  class partition_blocks;
    tmc_block content [PARTITIONS];
  endclass

  // static methods, so that each generator is compiled once and not inlined at every call
  class stimulus;

    static function int clamp(int value, int low, int high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    // smooth pictures with some noise, moderate motion and soft matte edges, as the fetcher sends
    static function tmc_block picture_block(int motion);
      tmc_block block;
      int luma;
      int blue;
      int red;
      int slope_x;
      int slope_y;
      int edge_x;
      int edge_y;
      int edge_offset;
      block = new();
      luma = random_range(64, 960);
      blue = random_range(300, 720);
      red = random_range(300, 720);
      slope_x = random_range(-12, 12);
      slope_y = random_range(-12, 12);
      for (int n = 0; n < WINDOW_SIZE * WINDOW_SIZE; n++) begin
        int x;
        int y;
        x = n % WINDOW_SIZE;
        y = n / WINDOW_SIZE;
        block.window[y][x] = make_pixel(clamp(luma + slope_x * (x - 16) + slope_y * (y - 16) + random_range(-40, 40), 0, 1023),
                                        clamp(blue + (x - y) * 2 + random_range(-20, 20), 0, 1023),
                                        clamp(red + (y - x) * 3 + random_range(-20, 20), 0, 1023));
      end
      for (int layer = 0; layer < 2; layer++) begin
        int move_x;
        int move_y;
        move_x = random_range(-motion, motion);
        move_y = random_range(-motion, motion);
        for (int corner = 0; corner < 4; corner++) begin
          block.vertex[layer][corner][0] = clamp(move_x + random_range(-24, 24), -2048, 2047);
          block.vertex[layer][corner][1] = clamp(move_y + random_range(-24, 24), -2048, 2047);
        end
      end
      edge_x = random_range(-8, 8);
      edge_y = random_range(-8, 8);
      edge_offset = random_range(-60, 60);
      for (int j = 0; j < BLOCK_SIZE; j++) begin
        for (int i = -1; i <= BLOCK_SIZE; i++) begin
          int value;
          value = clamp(128 + 24 * (edge_x * (2 * i - 15) + edge_y * (2 * j - 15) + edge_offset), 0, 255);
          if (i < 0) block.edge_alpha[j][0] = 8'(value);
          else if (i == BLOCK_SIZE) block.edge_alpha[j][1] = 8'(value);
          else block.alpha[j][i] = 8'(value);
        end
      end
      block.order = random_bit();
      return block;
    endfunction

    static function partition_blocks picture_blocks(int number, int motion);
      partition_blocks blocks;
      blocks = new();
      for (int p = 0; p < PARTITIONS; p++) blocks.content[p] = picture_block(motion);

      // a matte edge on the block boundary, a rounding tie and clamped vectors
      if (number % 3 == 1) begin
        for (int j = 0; j < BLOCK_SIZE; j++) begin
          for (int i = 0; i < BLOCK_SIZE; i++) blocks.content[3].alpha[j][i] = 8'hff;
          blocks.content[3].edge_alpha[j][0] = 8'hff;
          blocks.content[3].edge_alpha[j][1] = 8'h00;
        end
      end
      if (number % 3 == 2) begin
        int tie [4] = '{0, 4, 4, 7};
        for (int corner = 0; corner < 4; corner++) begin
          blocks.content[5].vertex[0][corner][0] = tie[corner];
          blocks.content[5].vertex[1][corner][1] = -tie[corner];
          blocks.content[6].vertex[0][corner][0] = (corner % 2 == 0) ? -2048 : 2047;
          blocks.content[6].vertex[1][corner][1] = (corner < 2) ? 2047 : -2048;
        end
      end
      return blocks;
    endfunction

    // noise pictures; matte rows are full, empty, stepped, near opaque or noise so that f = 255 is common
    static function tmc_block random_block(int vertex_low, int vertex_high);
      tmc_block block;
      block = new();
      for (int n = 0; n < WINDOW_SIZE * WINDOW_SIZE; n++) block.window[n / WINDOW_SIZE][n % WINDOW_SIZE] = pixel_t'(random_word());
      foreach (block.vertex[layer, corner, component]) block.vertex[layer][corner][component] = random_range(vertex_low, vertex_high);
      for (int j = 0; j < BLOCK_SIZE; j++) begin
        int pattern;
        int step;
        pattern = random_range(0, 5);
        step = random_range(0, 16);
        for (int i = 0; i < BLOCK_SIZE; i++) begin
          case (pattern)
            0: block.alpha[j][i] = 8'hff;
            1: block.alpha[j][i] = 8'h00;
            2: block.alpha[j][i] = (i < step) ? 8'h00 : 8'hff;
            3: block.alpha[j][i] = 8'(random_range(248, 255));
            default: block.alpha[j][i] = 8'(random_word());
          endcase
        end
        for (int h = 0; h < 2; h++) begin
          case (random_range(0, 3))
            0: block.edge_alpha[j][h] = 8'hff;
            1: block.edge_alpha[j][h] = 8'h00;
            2: block.edge_alpha[j][h] = block.alpha[j][15 * h];
            default: block.edge_alpha[j][h] = 8'(random_word());
          endcase
        end
      end
      block.order = random_bit();
      return block;
    endfunction

    static function partition_blocks random_blocks(int vertex_low = -160, int vertex_high = 160);
      partition_blocks blocks;
      blocks = new();
      for (int p = 0; p < PARTITIONS; p++) blocks.content[p] = random_block(vertex_low, vertex_high);
      return blocks;
    endfunction

    // side beats of the idle types, which change nothing
    static function bit [127:0] idle_side_beat();
      int kind;
      kind = random_range(4, 15);
      return side_header(random_bits128(), (kind == 4) ? SIDE_IDLE : 4'(kind), random_bit(), random_bit(),
                         random_range(0, 31), 3'(random_word()));
    endfunction
  endclass

  longint stream_start [$];

  class plan;

    static function void fill(longint c, bit [511:0] beat);
      if (fill_plan.exists(c)) fail($sformatf("bench: two fill beats planned for cycle %0d", c));
      if (c <= cycle) fail($sformatf("bench: fill beat planned for past cycle %0d", c));
      fill_plan[c] = beat;
    endfunction

    static function void side(longint c, bit [127:0] beat);
      if (side_plan.exists(c)) fail($sformatf("bench: two side beats planned for cycle %0d", c));
      if (c <= cycle) fail($sformatf("bench: side beat planned for past cycle %0d", c));
      side_plan[c] = beat;
    endfunction

    static function void start(longint c, bit set, bit buffer);
      side(c, start_beat(set, buffer, 3'(random_word()), random_bits128()));
    endfunction

    // tiles of partition p at first + 8 n + p, in raster order or shuffled
    static function void window(longint first, bit set, partition_blocks blocks, bit shuffle = 1'b0,
                                int skip_partition = -1, int skip_tile = -1);
      for (int p = 0; p < PARTITIONS; p++) begin
        index_queue_t order;
        if (shuffle) order = random_permutation(TILE_COUNT);
        else for (int t = 0; t < TILE_COUNT; t++) order.push_back(t);
        for (int n = 0; n < TILE_COUNT; n++) begin
          if (p == skip_partition && order[n] == skip_tile) continue;
          fill(first + 8 * n + p, blocks.content[p].fill_beat(order[n], set, 3'(p), random_bits512()));
        end
      end
    endfunction

    // 35 words for each partition, or all but sent_word, spread over the free side cycles from low to high
    static function void side_data(longint low, longint high, bit buffer, partition_blocks blocks,
                                   bit shuffle = 1'b0, int skip_partition = -1, int skip_word = -1,
                                   int sent_word = -1);
      longint slots [$];
      index_queue_t order;
      index_queue_t items;
      int total;
      for (int n = 0; n < PARTITIONS * SIDE_WORD_COUNT; n++) begin
        if (n % SIDE_WORD_COUNT != sent_word) items.push_back(n);
      end
      total = items.size();
      for (longint c = low; c <= high; c++) begin
        if (!side_plan.exists(c)) slots.push_back(c);
      end
      if (slots.size() < total) begin
        fail($sformatf("bench: no room for the side data in cycles %0d to %0d", low, high));
        return;
      end
      if (shuffle) order = random_permutation(total);
      else for (int n = 0; n < total; n++) order.push_back(n);
      for (int n = 0; n < total; n++) begin
        int p;
        int word;
        int slot;
        p = items[order[n]] / SIDE_WORD_COUNT;
        word = items[order[n]] % SIDE_WORD_COUNT;
        if (p == skip_partition && word == skip_word) continue;
        slot = (n * slots.size()) / total;
        side(slots[slot], blocks.content[p].side_beat(word, buffer, 3'(p), random_bits128()));
      end
    endfunction

    // STARTs in every cycle from first, named alternately for both sets and buffers
    static function void spray(longint first);
      spray_from = first;
      for (int n = 0; n < SPRAY_LENGTH; n++) start(first + n, n[0], !n[0]);
    endfunction

    // both windows and both side buffers in the 1024 cycles from first; every lane takes its first tile of
    // each set and its first word of each buffer in the first 16 cycles, those of set and buffer lead first
    static function void reload(longint first, bit lead, partition_blocks set_blocks [2], partition_blocks buffer_blocks [2]);
      for (int n = 0; n < 2 * PARTITIONS * TILE_COUNT; n++) begin
        int p;
        bit set;
        p = n % PARTITIONS;
        set = ((n / PARTITIONS) % 2 == 0) ? lead : !lead;
        fill(first + n, set_blocks[set].content[p].fill_beat(n / (2 * PARTITIONS), set, 3'(p), random_bits512()));
      end
      for (int n = 0; n < 2 * PARTITIONS; n++) begin
        int p;
        bit buffer;
        p = lead ? PARTITIONS - 1 - n % PARTITIONS : n % PARTITIONS;
        buffer = (n < PARTITIONS) ? lead : !lead;
        side(first + n, buffer_blocks[buffer].content[p].side_beat(WORD_VERTEX, buffer, 3'(p), random_bits128()));
      end
      side_data(first + 2 * PARTITIONS, first + 1023, 1'b0, buffer_blocks[0], 1'b1, -1, -1, WORD_VERTEX);
      side_data(first + 2 * PARTITIONS, first + 1023, 1'b1, buffer_blocks[1], 1'b1, -1, -1, WORD_VERTEX);
    endfunction

    // a preload and then blocks at the full rate; returns the cycle after the last pixel
    static function longint stream(longint first, int count, bit first_set, int style, int motion = 96);
      partition_blocks blocks;
      longint start_cycle;
      stream_start.delete();
      blocks = (style == 0) ? stimulus::picture_blocks(0, motion) : stimulus::random_blocks();
      window(first, first_set, blocks, style != 0);
      side_data(first + 12, first + BLOCK_CYCLES - 1, first_set, blocks, style != 0);
      for (int k = 0; k < count; k++) begin
        bit set;
        set = first_set ^ k[0];
        start_cycle = first + BLOCK_CYCLES * (k + 1);
        stream_start.push_back(start_cycle);
        start(start_cycle, set, set);
        if (k + 1 < count) begin
          blocks = (style == 0) ? stimulus::picture_blocks(k + 1, motion) : stimulus::random_blocks();
          window(start_cycle, !set, blocks, style != 0);
          side_data(start_cycle + 12, start_cycle + BLOCK_CYCLES - 1, !set, blocks, style != 0);
        end
      end
      return start_cycle + LAST_PIXEL + 1;
    endfunction
  endclass

  // pins at power-up, with every reset asserted
  initial begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    fill_valid = 1'b0;
    side_valid = 1'b0;
    fill_data = '0;
    side_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hwdata = '0;
    hready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // runs
  task automatic wait_cycle(longint c);
    while (cycle < c) @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic initialize();
    while (!tap_driver_on) @(negedge tck);
    wait_cycle(core_reset_last + 2);
    while (hcycle <= hreset_last) @(negedge hclk);
    monitors_on = 1'b1;
    pixel_check_on = 1'b1;
  endtask

  task automatic final_checks();
    wait_cycles(80);
    ahb_read_all();
    foreach (active_blocks[k]) begin
      if (active_blocks[k].first_due + 2 * (BLOCK_PIXELS - 1) >= cycle && active_blocks[k].gone_from > cycle) begin
        fail($sformatf("bench: run ends before the pixels of block %0d", active_blocks[k].number));
      end
    end
    if (fill_plan.size() != 0 || side_plan.size() != 0) fail("bench: run ends with beats still planned");
  endtask

  // STARTs in every cycle through the end of the run; every lane must take the same one
  task automatic mbist_end_with_spray(output real elapsed_ns);
    wait_cycle(mbist_request_cycle + SPRAY_FIRST - 4);
    mbist_state = MBIST_SPRAY;
    spray_waiting = 1'b1;
    spray_deadline = mbist_request_cycle + SPRAY_FIRST + SPRAY_LENGTH + PIXEL_LATENCY;
    plan::spray(mbist_request_cycle + SPRAY_FIRST);
    tap_mbist_wait_done(40000.0, elapsed_ns);
  endtask

  task automatic run_workload();
    longint first;
    longint last;
    longint latency_start;
    int latency;
    real rate;
    block_record first_block;
    block_record last_block;

    quiet_buses = 1'b1;
    initialize();
    ahb_configure(1'b1, 2'd0);

    first = cycle + 16;
    last = plan::stream(first, 6, 1'b0, 0);
    latency_start = stream_start[0];
    wait_cycle(latency_start);
    latency = -1;
    for (int n = 0; n <= 40; n++) begin
      @(negedge core_clk);
      if (pix_valid !== '0) begin
        latency = int'(cycle - latency_start);
        break;
      end
    end
    wait_cycle(last + 4);
    final_checks();

    // blocks 1 to 4 are whole blocks in steady state
    rate = 0.0;
    foreach (finished_blocks[k]) begin
      if (finished_blocks[k].start_cycle == stream_start[1]) first_block = finished_blocks[k];
      if (finished_blocks[k].start_cycle == stream_start[5]) last_block = finished_blocks[k];
    end
    if (first_block == null || last_block == null || last_block.state != PRESENT || first_block.state != PRESENT) begin
      fail("workload blocks missing, no throughput figure");
    end else begin
      rate = real'(last_block.pixels_before - first_block.pixels_before) / (last_block.first_seen_at - first_block.first_seen_at);
    end
    $display("FIGURE gpix_per_s %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != PIXEL_LATENCY) fail($sformatf("latency is %0d cycles at the pins, expected %0d", latency, PIXEL_LATENCY));
    if (rate < 3.98 / core_period) fail($sformatf("throughput %0.3f Gpix/s is below the goal", rate));
  endtask

  task automatic run_ahb_registers();
    logic [31:0] data;
    logic [31:0] patterns [4] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    logic [11:0] registers [7] = '{REG_CTRL, REG_OUTMODE, REG_ERROR, REG_ERROR_CLEAR, REG_BLOCKS, REG_IDENT, REG_STATUS};

    initialize();

    // reset values
    ahb_read_all();

    // every size and byte address acts on the whole register
    foreach (patterns[n]) begin
      for (int size = 0; size < 3; size++) begin
        ahb_write(REG_CTRL | 12'(n % 4), patterns[n] ^ size, 3'(size));
        ahb_check(REG_CTRL | 12'((n + 1) % 4));
        ahb_write(REG_OUTMODE | 12'((n + size) % 4), patterns[n] ^ (size << 1), 3'(size));
        ahb_check(REG_OUTMODE);
      end
    end
    ahb_wait_config();

    // write then read of the same register, back to back
    foreach (registers[r]) begin
      ahb_transfer write_transfer;
      ahb_transfer read_transfer;
      write_transfer = new(registers[r], 1'b1, noise_word());
      read_transfer = new(registers[r], 1'b0);
      ahb_queue.push_back(write_transfer);
      ahb_queue.push_back(read_transfer);
      ahb_wait_done(read_transfer);
      ahb_wait_config();
    end
    for (int n = 0; n < 12; n++) begin
      ahb_transfer transfer;
      transfer = new((n % 2 == 0) ? REG_OUTMODE : REG_CTRL, n % 3 != 2, noise_word(), HSIZE_WORD,
                     (n % 4 == 3) ? HTRANS_SEQ : HTRANS_NONSEQ);
      ahb_queue.push_back(transfer);
      ahb_queue.push_back(ahb_read_transfer(REG_STATUS));
    end
    ahb_queue.push_back(ahb_read_transfer(REG_CTRL));
    ahb_wait_done(ahb_queue[$]);
    ahb_wait_config();

    // read-only registers and unmapped offsets ignore writes
    ahb_configure(1'b1, 2'd2);
    for (int r = 2; r < 7; r++) begin
      if (registers[r] == REG_ERROR_CLEAR) continue;
      ahb_write(registers[r], 32'hffff_ffff);
      ahb_check(registers[r]);
    end
    for (int offset = 12'h01c; offset < 12'h040; offset += 4) begin
      ahb_write(12'(offset), 32'hffff_ffff);
      ahb_check(12'(offset));
    end
    foreach (registers[r]) begin
      for (int b = 5; b < 12; b++) begin
        ahb_write(registers[r] | (12'(1) << b), 32'h0000_0000);
        ahb_check(registers[r] | (12'(1) << b));
        ahb_check(registers[r]);
      end
    end
    ahb_wait_config();
    ahb_read_all();

    // transfers that must not be taken
    for (int n = 0; n < 16; n++) begin
      ahb_transfer transfer;
      transfer = new((n % 2 == 0) ? REG_CTRL : REG_OUTMODE, 1'b1, 32'h0000_0000);
      case (n % 4)
        0: transfer.trans = HTRANS_IDLE;
        1: transfer.trans = HTRANS_BUSY;
        2: transfer.select = 1'b0;
        default: transfer.ready = 1'b0;
      endcase
      ahb_queue.push_back(transfer);
      ahb_queue.push_back(ahb_read_transfer(REG_STATUS));
      ahb_queue.push_back(ahb_read_transfer(REG_CTRL));
      ahb_queue.push_back(ahb_read_transfer(REG_OUTMODE));
      ahb_wait_done(ahb_queue[$]);
    end

    // writes while a word is in flight: the latest values are sent
    for (int n = 0; n < 6; n++) begin
      ahb_write(REG_OUTMODE, n);
      ahb_write(REG_CTRL, n + 1);
      ahb_check(REG_STATUS);
    end
    ahb_wait_config();
    ahb_read(REG_STATUS, data);
    ahb_read_all();
    final_checks();
  endtask

  task automatic run_config_resets();
    longint first;
    longint last;
    longint reset_cycle;
    logic [31:0] data;

    initialize();
    ahb_configure(1'b1, 2'd1);

    // core reset alone in mid-block: the core sends for the registers' values again
    first = cycle + 16;
    last = plan::stream(first, 2, 1'b0, 1);
    reset_cycle = stream_start[1] + 200;
    core_reset(reset_cycle, 4);
    wait_cycle(reset_cycle + 4);
    fill_plan.delete();
    side_plan.delete();
    ahb_read_all();
    last = plan::stream(cycle + 8, 2, 1'b1, 1);
    wait_cycle(stream_start[0] - 40);
    ahb_read_all();
    wait_cycle(last);
    ahb_read_all();

    // hresetn alone: registers to reset values, sticky errors and count kept, the core stops
    plan::start(cycle + 16 + BLOCK_CYCLES + 100, 1'b1, 1'b1);
    last = plan::stream(cycle + 16, 3, 1'b0, 1);
    wait_cycle(stream_start[1] + 150);
    ahb_read_all();
    begin
      ahb_transfer first_transfer;
      longint release_edge;
      @(posedge hclk);
      #0.01;
      release_edge = hcycle + 3;
      first_transfer = new(REG_OUTMODE, 1'b1, 32'h2);
      first_transfer.at_edge = release_edge;
      ahb_queue.push_back(first_transfer);
      ahb_queue.push_back(ahb_read_transfer(REG_CTRL));
      ahb_queue.push_back(ahb_read_transfer(REG_OUTMODE));
      ahb_queue.push_back(ahb_read_transfer(REG_ERROR));
      ahb_queue.push_back(ahb_read_transfer(REG_BLOCKS));
      ahb_reset_pulse(release_edge - 2, 2);
      ahb_wait_done(ahb_queue[$]);
      if (!first_transfer.taken) fail("bench: write in the first cycle after hresetn not issued");
    end
    wait_cycle(last);
    ahb_read_all();
    ahb_configure(1'b1, 2'd2);
    last = plan::stream(cycle + 16, 2, 1'b1, 1);
    wait_cycle(last);

    // hresetn in each cycle of a configuration handshake, then the first cycle's rewrite
    last = plan::stream(cycle + 16, 13, 1'b0, 1);
    for (int offset = 0; offset < 12; offset++) begin
      ahb_transfer write_new;
      ahb_transfer rewrite_mode;
      ahb_transfer rewrite_enable;
      bit [1:0] new_mode;
      longint address_edge;
      new_mode = (offset % 2 == 0) ? 2'd1 : 2'd2;
      wait_cycle(stream_start[offset + 1] - 24);
      @(posedge hclk);
      #0.01;
      address_edge = hcycle + 1;
      write_new = new(REG_OUTMODE, 1'b1, {30'b0, new_mode});
      write_new.at_edge = address_edge;
      rewrite_mode = new(REG_OUTMODE, 1'b1, {30'b0, new_mode});
      rewrite_mode.at_edge = address_edge + offset + 2;
      rewrite_enable = new(REG_CTRL, 1'b1, 32'h1);
      rewrite_enable.at_edge = address_edge + offset + 3;
      ahb_queue.push_back(write_new);
      ahb_queue.push_back(rewrite_mode);
      ahb_queue.push_back(rewrite_enable);
      ahb_queue.push_back(ahb_read_transfer(REG_STATUS));
      ahb_reset_pulse(address_edge + offset, 2);
      ahb_wait_done(rewrite_enable);
      ahb_wait_config();
      ahb_read_all();
    end
    wait_cycle(last);

    // core reset in each cycle of a handshake: the register's value reaches the core afterwards
    for (int offset = 0; offset < 6; offset++) begin
      bit [1:0] new_mode;
      longint address_edge;
      new_mode = 2'(offset + 1);
      @(posedge hclk);
      #0.01;
      address_edge = hcycle + 1;
      begin
        ahb_transfer write_new;
        write_new = new(REG_OUTMODE, 1'b1, {30'b0, new_mode});
        write_new.at_edge = address_edge;
        ahb_queue.push_back(write_new);
        wait_cycle(cycle + 1 + int'(offset * HCLK_PERIOD / core_period));
        core_reset(cycle + 1, 4);
        ahb_wait_done(write_new);
      end
      wait_cycle(core_reset_last + 2);
      last = plan::stream(cycle + 4, 1, offset[0], 1);
      ahb_wait_config();
      wait_cycle(last);
      ahb_read_all();
    end

    // a write while the core is held in reset completes at once and acts after release
    core_reset(cycle + 1, 300);
    wait_cycles(20);
    ahb_write(REG_OUTMODE, 32'h3);
    ahb_read(REG_STATUS, data);
    wait_cycles(60);
    ahb_read(REG_STATUS, data);
    if (data[0] !== 1'b1) fail("STATUS.pending clears while the core is in reset");
    ahb_read_all();
    wait_cycle(core_reset_last + 2);
    last = plan::stream(cycle + 2, 2, 1'b0, 1);
    ahb_wait_config();
    wait_cycle(last);
    final_checks();
  endtask

  task automatic run_errors();
    longint start_a;
    longint last;
    int partition;
    partition_blocks blocks [4];
    logic [31:0] data;

    initialize();
    ahb_configure(1'b1, 2'd0);

    // both sets and both buffers loaded
    for (int k = 0; k < 4; k++) blocks[k] = stimulus::random_blocks();
    plan::window(cycle + 8, 1'b1, blocks[1], 1'b1);
    plan::side_data(cycle + 8, cycle + 8 + 511, 1'b1, blocks[1], 1'b1);
    plan::window(cycle + 8 + 512, 1'b0, blocks[0], 1'b1);
    plan::side_data(cycle + 8 + 512, cycle + 8 + 1023, 1'b0, blocks[0], 1'b1);
    wait_cycle(cycle + 8 + 1030);
    ahb_read_all();

    // one HOLD_OVERFLOW pulse in one partition
    partition = random_range(0, PARTITIONS - 1);
    for (int n = 0; n < 3; n++) begin
      plan::fill(cycle + 4 + n, blocks[1].content[partition].fill_beat(n, 1'b1, 3'(partition), random_bits512()));
    end
    wait_cycles(40);
    ahb_check(REG_ERROR);
    wait_cycles(40);
    ahb_check(REG_ERROR);

    // blocks A (set 0), B (set 1), C (set 0), D (set 1) at the full rate
    start_a = cycle + 16;
    plan::start(start_a, 1'b0, 1'b0);
    plan::start(start_a + 512, 1'b1, 1'b1);
    plan::start(start_a + 1024, 1'b0, 1'b0);
    plan::start(start_a + 1536, 1'b1, 1'b1);

    // BUSY in every partition from a late fill beat and a late side beat for what A still reads; their
    // data differs from A's, so a beat taken by mistake also shows in A's last rows
    for (int p = 0; p < PARTITIONS; p++) begin
      plan::fill(start_a + 400 + 14 * p, blocks[3].content[p].fill_beat(48 + p, 1'b0, 3'(p), random_bits512()));
      plan::side(start_a + 380 + 20 * p, blocks[3].content[p].side_beat(WORD_MATTE + 31, 1'b0, 3'(p), random_bits128()));
    end

    // EARLY_START in every partition
    plan::start(start_a + 300, 1'b1, 1'b1);

    // window and side data of C during B, then of D during C with a tile and a word missing;
    // partition 7's last tile of C gives its slot to the early beat below
    plan::window(start_a + 512, 1'b0, blocks[2], 1'b0, 7, 63);
    plan::side_data(start_a + 524, start_a + 1023, 1'b0, blocks[2], 1'b1);
    plan::window(start_a + 1024, 1'b1, blocks[3], 1'b1, 4, 17);
    plan::side_data(start_a + 1036, start_a + 1535, 1'b1, blocks[3], 1'b1, 1, WORD_MATTE + 9);

    // a fill beat one cycle before C's START, for the set that B still reads
    plan::fill(start_a + 1023, blocks[3].content[7].fill_beat(40, 1'b1, 3'd7, random_bits512()));

    wait_cycle(start_a + 400);
    ahb_check(REG_ERROR);
    wait_cycle(start_a + 1100);
    ahb_check(REG_ERROR);
    last = start_a + 1536 + LAST_PIXEL + 1;
    wait_cycle(last + 20);
    ahb_check(REG_ERROR);
    ahb_check(REG_BLOCKS);

    // ERROR_CLEAR clears exactly the bits written
    ahb_read(REG_ERROR, data);
    ahb_write(REG_ERROR_CLEAR, 32'h0000_8888 | (32'h2 << (4 * partition)));
    ahb_wait_config();
    wait_cycles(80);
    ahb_check(REG_ERROR);
    ahb_write(REG_ERROR_CLEAR, 32'hffff_ffff);
    ahb_wait_config();
    wait_cycles(80);
    ahb_check(REG_ERROR);

    // STARTs in every cycle: counted across the carry at 0x0100, early ones pulse EARLY_START
    // while the clear of that bit is in flight
    begin
      longint burst;
      int burst_length;
      burst = cycle + 20;
      burst_length = 300 - blocks_high;
      for (int n = 0; n < burst_length; n++) plan::start(burst + n, 1'b0, 1'b0);
      wait_cycle(burst + 40);
      ahb_write(REG_ERROR_CLEAR, 32'h8888_8888);
      fork
        begin
          for (int n = 0; n < 100; n++) ahb_check(REG_BLOCKS);
        end
      join
      wait_cycle(burst + burst_length + 4);
      ahb_check(REG_ERROR);
      wait_cycles(80);
      ahb_check(REG_ERROR);
      ahb_check(REG_BLOCKS);
      wait_cycle(burst + LAST_PIXEL + 4);
    end
    ahb_write(REG_ERROR_CLEAR, 32'hffff_ffff);
    ahb_wait_config();
    final_checks();
  endtask

  task automatic run_tap_mbist();
    logic [MBIST_STATUS_BITS-1:0] status;
    logic [MBIST_STATUS_BITS-1:0] pass;
    logic [3:0] bypass_codes [7] = '{4'b1111, 4'b0000, 4'b0010, 4'b0101, 4'b0111, 4'b1010, 4'b1110};
    real first_run;
    real elapsed;
    real request_time;
    longint last;
    logic done;
    partition_blocks same;

    pass = mbist_status_pass(PARTITIONS);
    initialize();

    // IDCODE after Test-Logic-Reset, IR capture, bypass for every other code
    tap_leave_reset();
    tap_check_idcode();
    tap_scan_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_check_idcode();
    foreach (bypass_codes[n]) tap_check_bypass(bypass_codes[n]);
    tap_scan_ir(IR_IDCODE);
    tap_check_idcode();
    tap_mbist_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS reads %h before any run", status));

    // first run: drops the block in flight, and streams during the run change nothing
    ahb_configure(1'b1, 2'd0);
    last = plan::stream(cycle + 8, 1, 1'b1, 1);
    tap_scan_ir(IR_MBIST_RUN);
    wait_cycle(stream_start[0] + 150);
    tap_mbist_request(1'b1);
    tracker::model_mbist_start(mbist_request_cycle);
    wait_cycle(mbist_request_cycle + MBIST_CUT_CYCLES);
    mbist_state = MBIST_ON;
    for (int n = 0; n < 3; n++) plan::start(mbist_request_cycle + 300 + 600 * n, n[0], n[0]);
    plan::start(mbist_request_cycle + 2480, 1'b0, 1'b1);
    plan::window(mbist_request_cycle + 200, 1'b0, stimulus::random_blocks());
    plan::side_data(mbist_request_cycle + 200, mbist_request_cycle + 800, 1'b0, stimulus::random_blocks());
    wait_cycle(mbist_request_cycle + 2000);
    ahb_check(REG_BLOCKS);

    // the first START after the run is incomplete, because the run cleared the masks, and it would be early
    // had the START sent late in the run been taken
    mbist_end_with_spray(first_run);
    if (first_run < 0) fail("MBIST done never rises");

    // ten single-port accesses for each of the 256 words take at least 2560 cycles
    if (first_run < MBIST_CYCLES * core_period) fail($sformatf("MBIST run took only %0.1f ns", first_run));
    $display("MBIST run: %0.1f ns from Update-DR to done at the TAP", first_run);
    tap_mbist_status(status);
    if (status !== pass) fail($sformatf("MBIST_STATUS reads %h after the run, expected %h", status, pass));
    ahb_check(REG_BLOCKS);
    wait_cycle(cycle + LAST_PIXEL + 80);
    ahb_check(REG_ERROR);

    // a second rising edge during the run is ignored
    tap_scan_ir(IR_MBIST_RUN);
    tap_mbist_request(1'b0);
    tap_mbist_request(1'b1);
    request_time = mbist_request_time;
    tracker::model_mbist_start(mbist_request_cycle);
    fork
      begin
        wait_cycle(mbist_request_cycle + MBIST_CUT_CYCLES);
        mbist_state = MBIST_ON;
      end
    join_none
    tap_scan_ir(IR_MBIST_STATUS);
    tap_mbist_poll(done);
    if (done !== 1'b0) fail($sformatf("MBIST done reads %b after a new run starts", done));
    while ($realtime - request_time < first_run / 2) @(negedge tck);
    tap_scan_ir(IR_MBIST_RUN);
    tap_mbist_request(1'b0, 1'b0);
    tap_mbist_request(1'b1, 1'b0);
    wait_cycle(mbist_request_cycle + MBIST_CYCLES - 60);
    mbist_state = MBIST_EDGE;
    tap_mbist_wait_done(40000.0, elapsed);
    mbist_state = MBIST_OFF;
    if (elapsed < 0 || elapsed > first_run + 400.0) begin
      fail($sformatf("MBIST run with a second request took %0.1f ns, alone %0.1f ns", elapsed, first_run));
    end
    tap_mbist_status(status);
    if (status !== pass) fail($sformatf("MBIST_STATUS reads %h after the second run", status));

    // trst_n alone during a run lowers the request, and the run completes
    tap_scan_ir(IR_MBIST_RUN);
    tap_mbist_request(1'b0);
    tap_mbist_request(1'b1);
    tracker::model_mbist_start(mbist_request_cycle);
    wait_cycle(mbist_request_cycle + MBIST_CUT_CYCLES);
    mbist_state = MBIST_ON;
    wait_cycle(mbist_request_cycle + 1000);
    tap_trst_pulse();
    tap_request = 1'b0;
    tap_check_idcode();
    wait_cycle(mbist_request_cycle + MBIST_CYCLES - 60);
    mbist_state = MBIST_EDGE;
    tap_mbist_wait_done(40000.0, elapsed);
    mbist_state = MBIST_OFF;
    if (elapsed < 0 || elapsed > first_run + 400.0) fail($sformatf("MBIST run with trst_n took %0.1f ns", elapsed));
    tap_mbist_status(status);
    if (status !== pass) fail($sformatf("MBIST_STATUS reads %h after the run with trst_n", status));

    // two windows again, then blocks as usual
    last = plan::stream(cycle + 8, 2, 1'b0, 1);
    wait_cycle(last);

    // a core reset aborts a run and done stays low
    tap_scan_ir(IR_MBIST_RUN);
    tap_mbist_request(1'b0);
    tap_mbist_request(1'b1);
    tracker::model_mbist_start(mbist_request_cycle);
    wait_cycle(mbist_request_cycle + MBIST_ABORT_CYCLES);
    core_reset(cycle + 1, 6);
    wait_cycle(core_reset_last + 2);
    tap_mbist_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS reads %h after a core reset aborted the run", status));
    while ($realtime - mbist_request_time < first_run + 600.0) begin
      tap_mbist_poll(done);
      if (done !== 1'b0) fail($sformatf("MBIST done reads %b after a core reset aborted the run", done));
    end

    // the partitions took the run in step, so with one set of side data and no fill a block gives the
    // same pixels in every lane, whatever the aborted run left in the windows
    ahb_wait_config();
    same = stimulus::random_blocks(-32, 32);
    for (int p = 1; p < PARTITIONS; p++) same.content[p] = same.content[0];
    plan::side_data(cycle + 8, cycle + 8 + PARTITIONS * SIDE_WORD_COUNT + 20, 1'b0, same, 1'b1);
    same_lanes_start = cycle + 40 + PARTITIONS * SIDE_WORD_COUNT;
    plan::start(same_lanes_start, 1'b0, 1'b0);
    wait_cycle(same_lanes_start + LAST_PIXEL + 80);
    ahb_check(REG_ERROR);

    // the request held high through the reset starts nothing until it falls and rises again
    last = plan::stream(cycle + 8, 1, 1'b1, 1);
    wait_cycle(last);
    tap_scan_ir(IR_MBIST_RUN);
    tap_mbist_request(1'b0);
    tap_mbist_request(1'b1);
    tracker::model_mbist_start(mbist_request_cycle);
    wait_cycle(mbist_request_cycle + MBIST_CYCLES - 60);
    tap_mbist_wait_done(40000.0, elapsed);
    mbist_state = MBIST_OFF;
    if (elapsed < 0) fail("MBIST done never rises after the request fell and rose");
    tap_mbist_status(status);
    if (status !== pass) fail($sformatf("MBIST_STATUS reads %h after the last run", status));
    final_checks();
  endtask

  task automatic run_resets();
    initialize();
    ahb_configure(1'b1, 2'd1);

    for (int round = 0; round < 5; round++) begin
      longint last;
      longint reset_cycle;
      bit core_alone;
      bit ahb_alone;
      bit tap_alone;
      int kind;
      kind = round % 4;
      core_alone = kind == 0 || kind == 3;
      ahb_alone = kind == 1 || kind == 3;
      tap_alone = kind == 2 || kind == 3;

      // traffic on every port
      last = plan::stream(cycle + 8, 2, round[0], 1);
      if (round == 4) plan::start(stream_start[0] + 1, 1'b1, 1'b1);
      fork
        begin
          repeat (4) begin
            ahb_write(REG_OUTMODE, {30'b0, shadow_mode});
            ahb_read_all();
          end
        end
        begin
          tap_leave_reset();
          tap_check_bypass(4'b0110);
          tap_scan_ir(IR_IDCODE);
        end
      join
      reset_cycle = stream_start[1] + random_range(30, 400);
      wait_cycle(reset_cycle - 12);

      // beats in the last cycles before a core reset have no defined fate
      if (core_alone) begin
        for (longint c = reset_cycle - 5; c <= last; c++) begin
          if (fill_plan.exists(c)) fill_plan.delete(c);
          if (side_plan.exists(c)) side_plan.delete(c);
        end
        core_reset(reset_cycle, 4);
        plan::start(reset_cycle + 1, 1'b1, 1'b1);
        plan::start(reset_cycle + 3, 1'b0, 1'b0);
        plan::start(reset_cycle + 4, 1'b1, 1'b1);
      end

      fork
        if (core_alone) reset_after_core(reset_cycle + 4);
        if (ahb_alone) begin
          ahb_transfer first_transfer;
          longint release_edge;
          wait_cycle(reset_cycle);
          @(posedge hclk);
          #0.01;
          release_edge = hcycle + 3;
          first_transfer = new(REG_OUTMODE, 1'b1, {30'b0, 2'(round)});
          first_transfer.at_edge = release_edge;
          ahb_queue.push_back(first_transfer);
          ahb_queue.push_back(ahb_read_transfer(REG_OUTMODE));
          ahb_queue.push_back(ahb_write_transfer(REG_CTRL, 32'h1));
          ahb_queue.push_back(ahb_read_transfer(REG_CTRL));
          ahb_queue.push_back(ahb_read_transfer(REG_ERROR));
          ahb_queue.push_back(ahb_read_transfer(REG_BLOCKS));
          ahb_reset_pulse(release_edge - 2, 2);
          ahb_wait_done(ahb_queue[$]);
          if (!first_transfer.taken) fail("write in the first hclk cycle after hresetn not taken");
        end
        if (tap_alone) begin
          wait_cycle(reset_cycle);
          tap_trst_pulse();
          tap_check_idcode();
          tap_check_bypass(4'b1100);
        end
      join
      ahb_wait_config();
      if (!core_alone) wait_cycle(last);
      ahb_read_all();
    end
    final_checks();
  endtask

  // after a core reset: the beat at e0 + 1 is ignored and the one at e0 + 2 is taken; the block
  // names window set 0 and side buffer 1
  task automatic reset_after_core(longint release_cycle);
    partition_blocks blocks;
    longint first;
    int partition;
    blocks = stimulus::random_blocks();
    partition = random_range(0, PARTITIONS - 1);
    plan::fill(release_cycle + 1, blocks.content[partition].fill_beat(63, 1'b0, 3'(partition), random_bits512()) ^ 512'h1);
    plan::fill(release_cycle + 2, blocks.content[partition].fill_beat(0, 1'b0, 3'(partition), random_bits512()));
    plan::fill(release_cycle + 3, blocks.content[partition].fill_beat(1, 1'b0, 3'(partition), random_bits512()));
    plan::side(release_cycle + 2, blocks.content[3].side_beat(WORD_VERTEX, 1'b1, 3'd3, random_bits128()));
    first = release_cycle + 8;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int n = 0; n < TILE_COUNT; n++) begin
        if (p == partition && n < 2) continue;
        plan::fill(first + 8 * n + p, blocks.content[p].fill_beat(n, 1'b0, 3'(p), random_bits512()));
      end
    end
    plan::side_data(first + 12, first + 511, 1'b1, blocks, 1'b1, 3, WORD_VERTEX);
    plan::start(first + 512, 1'b0, 1'b1);
    wait_cycle(first + 512 + LAST_PIXEL + 80);
    ahb_check(REG_ERROR);
  endtask

  // every lane gets a beat in S_k + 4 to S_k + 11 for the buffer that block k - 1 still holds, and then the
  // first word of block k + 1 from S_k + 12. Lane (k - 1) / 2 takes the beats at S_k + 11 and S_k + 12, so
  // 16 blocks cover both edges of each buffer in every lane.
  task automatic run_side_window();
    longint first;
    longint starts [SIDE_WINDOW_TESTS + 2];
    partition_blocks blocks;

    initialize();
    ahb_configure(1'b1, 2'd0);

    first = cycle + 16;
    blocks = stimulus::random_blocks();
    plan::window(first, 1'b0, blocks, 1'b1);
    plan::side_data(first + 12, first + BLOCK_CYCLES - 1, 1'b0, blocks, 1'b1);
    foreach (starts[k]) begin
      starts[k] = first + BLOCK_CYCLES * (k + 1);
      plan::start(starts[k], k[0], k[0]);
    end
    for (int k = 0; k < SIDE_WINDOW_TESTS + 1; k++) begin
      bit buffer;
      int lane;
      partition_blocks wrong;
      buffer = !k[0];
      lane = (k - 1) / 2;
      blocks = stimulus::random_blocks();
      wrong = stimulus::random_blocks();
      plan::window(starts[k], buffer, blocks, 1'b1);
      if (k > 0) begin
        for (int n = 0; n < PARTITIONS; n++) begin
          int p;
          p = (lane + 1 + n) % PARTITIONS;
          plan::side(starts[k] + 4 + n, wrong.content[p].side_beat(random_range(0, SIDE_WORD_COUNT - 1), buffer, 3'(p),
                                                                   random_bits128()));
        end
      end
      for (int n = 0; n < PARTITIONS; n++) begin
        int p;
        p = (lane + n + PARTITIONS) % PARTITIONS;
        plan::side(starts[k] + 12 + n, blocks.content[p].side_beat(WORD_VERTEX, buffer, 3'(p), random_bits128()));
      end
      plan::side_data(starts[k] + 12 + PARTITIONS, starts[k + 1] - 1, buffer, blocks, 1'b1, -1, -1, WORD_VERTEX);
    end

    for (int k = 1; k < SIDE_WINDOW_TESTS + 1; k++) begin
      wait_cycle(starts[k] + 100);
      ahb_check(REG_ERROR);
      ahb_write(REG_ERROR_CLEAR, 32'h4444_4444);
      ahb_wait_config();
      if (cycle > starts[k + 1]) fail("bench: ERROR read and clear overran the block");
    end
    wait_cycle(starts[SIDE_WINDOW_TESTS + 1] + LAST_PIXEL + 1);
    final_checks();
  endtask

  // after each core reset both windows and both side buffers are sent from the first cycle that takes beats,
  // and a block runs on each. The last round is in test_mode, where only the timing of pixels is checked.
  task automatic run_after_reset();
    partition_blocks set_blocks [2];
    partition_blocks buffer_blocks [2];
    longint first;
    longint block_start;

    first = core_reset_last + 3;
    for (int round = 0; round < 3; round++) begin
      bit lead;
      lead = round != 1;
      for (int s = 0; s < 2; s++) begin
        set_blocks[s] = stimulus::random_blocks();
        buffer_blocks[s] = stimulus::random_blocks();
      end
      plan::reload(first, lead, set_blocks, buffer_blocks);
      block_start = first + 2 * BLOCK_CYCLES;
      plan::start(block_start, lead, lead);
      plan::start(block_start + BLOCK_CYCLES, !lead, !lead);
      if (round == 0) begin
        initialize();
        ahb_configure(1'b1, 2'(random_range(0, 3)));
      end
      if (round < 2) begin
        wait_cycle(block_start + BLOCK_CYCLES + LAST_PIXEL + 20);
        ahb_check(REG_ERROR);
        ahb_check(REG_BLOCKS);
        if (round == 1) begin
          test_mode = 1'b1;
          wait_cycles(20);
        end
        core_reset(cycle + 8, 4);
        first = core_reset_last + 3;
      end else begin
        // a core reset in mid-block, still in test_mode
        wait_cycle(block_start + BLOCK_CYCLES + 200);
        core_reset(cycle + 2, 4);
        wait_cycle(core_reset_last + 40);
        test_mode = 1'b0;
        ahb_check(REG_ERROR);
      end
    end
    final_checks();
  endtask

  // index of the macro that +macro_fault names, and its partition, or -1 for every partition
  function automatic int number_after(string text, string key);
    for (int first = 0; first + key.len() <= text.len(); first++) begin
      if (text.substr(first, first + key.len() - 1) == key) begin
        int value;
        value = 0;
        for (int n = first + key.len(); n < text.len() && text.getc(n) >= "0" && text.getc(n) <= "9"; n++) begin
          value = 10 * value + (text.getc(n) - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  task automatic run_mbist_fault();
    string text;
    int index;
    int partition;
    logic [MBIST_STATUS_BITS-1:0] status;
    logic [MBIST_STATUS_BITS-1:0] expected;
    real elapsed;

    initialize();
    text = "";
    void'($value$plusargs("macro_fault=%s", text));
    partition = number_after(text, "g_partition[");
    if (number_after(text, "u_matte_store") >= 0) index = 8;
    else if (number_after(text, "g_set[") >= 0 && number_after(text, "g_bank[") >= 0) index = 4 * number_after(text, "g_set[") + number_after(text, "g_bank[");
    else index = -1;
    if (index < 0) begin
      fail($sformatf("bench: +macro_fault=%s names no macro", text));
      return;
    end
    expected = mbist_status_pass(PARTITIONS);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (partition >= 0 && p != partition) continue;
      expected[6 * p + 2] = 1'b1;
      expected[6 * p + 3 +: 4] = 4'(index);
    end

    // nothing is reported before the first run
    ahb_configure(1'b1, 2'd0);
    tap_leave_reset();
    tap_mbist_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS reads %h before any run", status));

    // the run wipes the windows, so the block taken from the spray has no known pixels
    mbist_start_run();
    mbist_end_with_spray(elapsed);
    if (elapsed < 0) fail("MBIST done never rises with a planted fault");
    tap_mbist_status(status);
    if (status !== expected) fail($sformatf("MBIST_STATUS reads %h with a fault in %s, expected %h", status, text, expected));
    wait_cycles(400);
    tap_mbist_status(status);
    if (status !== expected) fail($sformatf("MBIST_STATUS reads %h later, the results must hold", status));

    // a core reset clears the results, and the request must fall and rise for the next run
    while (spray_waiting) @(negedge core_clk);
    core_reset(cycle + 1, 4);
    wait_cycle(core_reset_last + 2);
    tap_mbist_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS reads %h after a core reset", status));
    tap_scan_ir(IR_MBIST_RUN);
    tap_mbist_request(1'b0);
    mbist_start_run();
    wait_cycle(mbist_request_cycle + MBIST_CYCLES - 60);
    mbist_state = MBIST_EDGE;
    tap_mbist_wait_done(40000.0, elapsed);
    mbist_state = MBIST_OFF;
    if (elapsed < 0) fail("MBIST done never rises in the run after the core reset");
    tap_mbist_status(status);
    if (status !== expected) fail($sformatf("MBIST_STATUS reads %h in the second run, expected %h", status, expected));
    final_checks();
  endtask

  task automatic run_random_traffic();
    longint starts [$];
    longint next_start;
    longint last;
    bit set;
    bit phase;
    partition_blocks blocks;

    initialize();
    ahb_configure(1'b1, 2'(random_range(0, 3)));

    // the whole stream is planned first, with gaps, idle beats and faults at random; a block's side
    // buffer is its window set or the other one, by the run's phase
    set = random_bit();
    phase = random_bit();
    blocks = stimulus::random_blocks(-300, 300);
    next_start = cycle + 8 + 512;
    plan::window(cycle + 8, set, blocks, 1'b1);
    plan::side_data(cycle + 20, next_start - 1, set ^ phase, blocks, 1'b1);
    for (int k = 0; k < 8; k++) begin
      longint start_cycle;
      int gap;
      int event_kind;
      start_cycle = next_start;
      starts.push_back(start_cycle);
      gap = random_bit() ? 0 : random_range(1, 120);
      next_start = start_cycle + 512 + gap;
      event_kind = random_range(0, 7);
      plan::start(start_cycle, set, set ^ phase);
      if (event_kind == 3) plan::start(start_cycle + random_range(1, 500), !set, random_bit());
      if (event_kind == 6) begin
        longint c;
        c = start_cycle + random_range(1, 523);
        if (!side_plan.exists(c)) begin
          plan::side(c, blocks.content[0].side_beat(random_range(0, SIDE_WORD_COUNT - 1), set ^ phase, 3'(random_range(0, 7)),
                                                    random_bits128()));
        end
      end

      // the next window and its side data, with a tile or a word missing at times
      blocks = stimulus::random_blocks(-300, 300);
      if (k < 7) begin
        plan::window(start_cycle + random_range(0, gap), !set, blocks, 1'b1,
                     (event_kind == 1) ? random_range(0, 7) : -1, random_range(0, 63));
        for (longint c = start_cycle + 12; c < next_start; c++) begin
          if (!side_plan.exists(c) && random_range(0, 15) == 0) plan::side(c, stimulus::idle_side_beat());
        end
        plan::side_data(start_cycle + 12, next_start - 1, !set ^ phase, blocks, 1'b1,
                        (event_kind == 2) ? random_range(0, 7) : -1, random_range(0, 34));
      end

      // three beats in a row for one partition overflow its hold
      if (event_kind == 4 && k < 7) begin
        int partition;
        longint first;
        partition = random_range(0, 7);
        first = start_cycle + random_range(20, 400);
        for (longint c = first; c < first + 40; c++) begin
          if (fill_plan.exists(c)) fill_plan.delete(c);
        end
        for (int n = 0; n < 3; n++) begin
          plan::fill(first + 8 + n, blocks.content[partition].fill_beat(random_range(0, 63), !set, 3'(partition),
                                                                        random_bits512()));
        end
      end

      // a beat for the set that the running block reads
      if (event_kind == 5) begin
        longint c;
        int partition;
        c = start_cycle + random_range(1, 511);
        partition = random_range(0, 7);
        if (!fill_plan.exists(c)) plan::fill(c, blocks.content[partition].fill_beat(3, set, 3'(partition), random_bits512()));
      end
      set = !set;
    end
    last = starts[$] + LAST_PIXEL + 1;

    // register traffic and mode changes between STARTs, TAP traffic throughout
    fork
      begin
        foreach (starts[k]) begin
          wait_cycle(starts[k] + 40);
          if (random_bit()) ahb_read_all();
          if (k % 3 == 2) begin
            ahb_write(REG_OUTMODE, random_range(0, 3));
            ahb_check(REG_STATUS);
            if (random_bit()) ahb_write(REG_ERROR_CLEAR, noise_word());
            ahb_wait_config();
          end
        end
      end
      begin
        tap_leave_reset();
        while (cycle < last - 1200) tap_check_bypass(4'(random_range(10, 15)));
      end
    join
    wait_cycle(last + 80);
    final_checks();
  endtask

  // test selection and watchdog

  initial begin
    #0.001;
    case (test_name)
      "workload": run_workload();
      "ahb": run_ahb_registers();
      "config_resets": run_config_resets();
      "errors": run_errors();
      "tap_mbist": run_tap_mbist();
      "resets": run_resets();
      "random": run_random_traffic();
      "mbist_fault": run_mbist_fault();
      "side_window": run_side_window();
      "after_reset": run_after_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #0.001;
    case (test_name)
      "workload": watchdog_ns = 20000.0;
      "tap_mbist": watchdog_ns = 120000.0;
      "config_resets", "resets": watchdog_ns = 60000.0;
      default: watchdog_ns = 30000.0;
    endcase
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
