`timescale 1ns/1ps

package tmc_stream_pkg;

  import tmc_model_pkg::*;

  typedef longint cycle_queue_t [$];
  typedef int index_queue_t [$];

  // xorshift64*, so that every simulator draws the same stimulus from a seed
  longint unsigned random_state = 64'h1;

  function automatic void random_seed(int seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(unsigned'(seed)) * 64'hbf58476d1ce4e5b9);
    if (random_state == 0) random_state = 64'h1;
  endfunction

  function automatic bit [31:0] random_word();
    longint unsigned product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545f4914f6cdd1d;
    return product[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    bit [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_bit();
    return random_word() >= 32'h8000_0000;
  endfunction

  function automatic bit [127:0] random_bits128();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic bit [511:0] random_bits512();
    return {random_bits128(), random_bits128(), random_bits128(), random_bits128()};
  endfunction

  function automatic index_queue_t random_permutation(int size);
    index_queue_t order;
    /*verilator unroll_disable*/ for (int n = 0; n < size; n++) order.push_back(n);
    /*verilator unroll_disable*/ for (int n = size - 1; n > 0; n--) begin
      int other;
      int swap;
      other = random_range(0, n);
      swap = order[n];
      order[n] = order[other];
      order[other] = swap;
    end
    return order;
  endfunction

  // block contents

  function automatic tmc_block random_block(int vertex_low = -128, int vertex_high = 127);
    tmc_block block;
    block = new();
    /*verilator unroll_disable*/ for (int n = 0; n < WINDOW_SIZE * WINDOW_SIZE; n++) block.window[n / WINDOW_SIZE][n % WINDOW_SIZE] = random_word();
    foreach (block.vertex[layer, corner, component]) block.vertex[layer][corner][component] = random_range(vertex_low, vertex_high);
    /*verilator unroll_disable*/ for (int j = 0; j < BLOCK_SIZE; j++) random_matte_row(block, j);
    block.order = random_bit();
    return block;
  endfunction

  // full, empty, stepped and near-opaque rows make f = 255 and sharp edges common
  function automatic void random_matte_row(tmc_block block, int j);
    int pattern;
    int step;
    pattern = random_range(0, 5);
    step = random_range(0, 16);
    /*verilator unroll_disable*/ for (int i = 0; i < BLOCK_SIZE; i++) begin
      case (pattern)
        0: block.alpha[j][i] = 8'hff;
        1: block.alpha[j][i] = 8'h00;
        2: block.alpha[j][i] = (i < step) ? 8'h00 : 8'hff;
        3: block.alpha[j][i] = 8'(random_range(250, 255));
        default: block.alpha[j][i] = 8'(random_word());
      endcase
    end
    /*verilator unroll_disable*/ for (int h = 0; h < 2; h++) begin
      case (random_range(0, 3))
        0: block.edge_alpha[j][h] = 8'hff;
        1: block.edge_alpha[j][h] = 8'h00;
        2: block.edge_alpha[j][h] = block.alpha[j][h * 15];
        default: block.edge_alpha[j][h] = 8'(random_word());
      endcase
    end
  endfunction

  // side beats that must change nothing

  function automatic bit [127:0] idle_side_beat();
    int kind;
    kind = random_range(4, 15);
    return side_header(random_bits128(), (kind == 4) ? SIDE_IDLE : 4'(kind), random_bit(), random_bit(),
                       random_range(0, 31), 3'(random_word()));
  endfunction

  function automatic bit [127:0] ignored_side_beat(bit buffer);
    if (random_bit()) return side_header(random_bits128(), SIDE_VERTEX, buffer, random_bit(), random_range(2, 31), 3'(random_word()));
    return side_header(random_bits128(), SIDE_FLAGS, buffer, random_bit(), random_range(1, 31), 3'(random_word()));
  endfunction

  // stimulus of one run

  class tmc_plan;
    bit [511:0] fill [longint];
    bit [127:0] side [longint];
    bit reset_level [longint];
    bit enable_level [longint];
    bit [1:0] mode_level [longint];
    bit mbist_level [longint];
    bit test_mode_level [longint];
    longint last_cycle;
    int partition;

    // a negative partition puts random values in the partition fields
    function new(int partition = -1);
      this.partition = partition;
      last_cycle = 0;
    endfunction

    function void touch(longint cycle);
      if (cycle > last_cycle) last_cycle = cycle;
    endfunction

    function bit [2:0] partition_field();
      return (partition < 0) ? 3'(random_word()) : 3'(partition);
    endfunction

    // Beats are given by arrival, the cycle in which they reach the west input register.

    function bit fill_free(longint arrival);
      return !fill.exists(arrival - 1);
    endfunction

    function bit side_free(longint arrival);
      return !side.exists(arrival - 1);
    endfunction

    function void fill_beat(longint arrival, bit [511:0] beat);
      if (!fill_free(arrival)) $fatal(1, "plan: two fill beats arrive in cycle %0d", arrival);
      fill[arrival - 1] = beat;
      touch(arrival);
    endfunction

    function void side_beat(longint arrival, bit [127:0] beat);
      if (!side_free(arrival)) $fatal(1, "plan: two side beats arrive in cycle %0d", arrival);
      side[arrival - 1] = beat;
      touch(arrival);
    endfunction

    function void start(longint arrival, bit set, bit buffer);
      side_beat(arrival, start_beat(set, buffer, partition_field(), random_bits128()));
      touch(arrival + FIRST_PIXEL_CYCLE + 2 * BLOCK_PIXELS);
    endfunction

    function void tile(tmc_block block, longint arrival, int tile_index, bit set);
      fill_beat(arrival, block.fill_beat(tile_index, set, partition_field(), random_bits512()));
    endfunction

    function void word(tmc_block block, longint arrival, int word_index, bit buffer);
      side_beat(arrival, block.side_beat(word_index, buffer, partition_field(), random_bits128()));
    endfunction

    // tiles in random order, returned as sent
    function index_queue_t window(tmc_block block, bit set, cycle_queue_t arrivals, index_queue_t skip);
      index_queue_t order;
      order = random_permutation(TILE_COUNT);
      foreach (skip[n]) begin
        foreach (order[m]) begin
          if (order[m] == skip[n]) begin
            order.delete(m);
            break;
          end
        end
      end
      /*verilator unroll_disable*/ for (int n = 0; n < order.size() && n < arrivals.size(); n++) tile(block, arrivals[n], order[n], set);
      return order;
    endfunction

    function void side_data(tmc_block block, bit buffer, cycle_queue_t arrivals, index_queue_t skip);
      index_queue_t order;
      order = random_permutation(SIDE_WORD_COUNT);
      foreach (skip[n]) begin
        foreach (order[m]) begin
          if (order[m] == skip[n]) begin
            order.delete(m);
            break;
          end
        end
      end
      /*verilator unroll_disable*/ for (int n = 0; n < order.size() && n < arrivals.size(); n++) word(block, arrivals[n], order[n], buffer);
    endfunction

    // levels at the pins

    function void drive_reset(longint cycle, bit level);
      reset_level[cycle] = level;
      touch(cycle);
    endfunction

    function void drive_enable(longint cycle, bit level);
      enable_level[cycle] = level;
      touch(cycle);
    endfunction

    function void drive_mode(longint cycle, bit [1:0] level);
      mode_level[cycle] = level;
      touch(cycle);
    endfunction

    function void drive_mbist(longint cycle, bit level);
      mbist_level[cycle] = level;
      touch(cycle);
    endfunction

    function void drive_test_mode(longint cycle, bit level);
      test_mode_level[cycle] = level;
      touch(cycle);
    endfunction

    // arrival cycles

    // fully loaded round-robin stream
    function cycle_queue_t round_robin(longint first, int phase, int count = TILE_COUNT);
      cycle_queue_t slots;
      /*verilator unroll_disable*/ for (int n = 0; n < count; n++) slots.push_back(first + 8 * n + phase);
      return slots;
    endfunction

    // Three cycles are left at the end because a beat may wait up to three cycles in the hold.
    function cycle_queue_t spaced_slots(longint low, longint high, int count, int spacing = WRITER_CYCLES);
      cycle_queue_t offsets;
      cycle_queue_t slots;
      longint slack;
      slack = (high - 3 - low) - longint'(spacing) * (count - 1);
      if (slack < 0) $fatal(1, "plan: %0d beats do not fit in cycles %0d to %0d", count, low, high);
      /*verilator unroll_disable*/ for (int n = 0; n < count; n++) offsets.push_back(longint'(random_word()) % (slack + 1));
      offsets.sort();
      foreach (offsets[n]) slots.push_back(low + offsets[n] + longint'(spacing) * n);
      return slots;
    endfunction

    // free side cycles
    function cycle_queue_t side_slots(longint low, longint high, int count);
      cycle_queue_t slots;
      bit taken [longint];
      int tries;
      tries = 0;
      while (slots.size() < count && tries < 20 * count) begin
        longint arrival;
        arrival = low + longint'(random_word()) % (high - low + 1);
        if (side_free(arrival) && !taken.exists(arrival)) begin
          taken[arrival] = 1'b1;
          slots.push_back(arrival);
        end
        tries++;
      end
      for (longint arrival = low; arrival <= high && slots.size() < count; arrival++) begin
        if (side_free(arrival) && !taken.exists(arrival)) begin
          taken[arrival] = 1'b1;
          slots.push_back(arrival);
        end
      end
      if (slots.size() < count) $fatal(1, "plan: no room for %0d side beats in cycles %0d to %0d", count, low, high);
      slots.sort();
      return slots;
    endfunction
  endclass

endpackage
