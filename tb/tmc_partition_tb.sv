`timescale 1ns/1ps

package tmc_partition_tb_pkg;

  import tmc_model_pkg::*;
  import tmc_stream_pkg::*;

  localparam int FAILURE_LIMIT = 5;
  localparam longint RESET_CYCLES = 8;
  localparam longint FIRST_ARRIVAL = RESET_CYCLES + 2;
  localparam longint FIRST_START = 300;
  localparam longint DRAIN_CYCLES = 24;

  // macro pins that the macro models record at their own clock edges, and which macros have sampled since the
  // last cycle
  macro_pins_t macro_pins;
  bit [MACRO_COUNT-1:0] pins_sampled;

  function void collect_pins();
    foreach (tmc_macro_pins_pkg::macros[id]) begin
      int index;
      if (!tmc_macro_pins_pkg::macros[id].sampled) continue;
      tmc_macro_pins_pkg::macros[id].sampled = 1'b0;
      index = macro_index(tmc_macro_pins_pkg::macros[id].name);
      if (index >= 0 && index < 8) begin
        macro_pins.bank_enable[index] = tmc_macro_pins_pkg::macros[id].enable;
        macro_pins.bank_write[index] = tmc_macro_pins_pkg::macros[id].write;
      end else if (index == 8) begin
        macro_pins.matte_read = tmc_macro_pins_pkg::macros[id].enable;
        macro_pins.matte_write = tmc_macro_pins_pkg::macros[id].write;
        macro_pins.matte_read_address = tmc_macro_pins_pkg::macros[id].read_address;
        macro_pins.matte_write_address = tmc_macro_pins_pkg::macros[id].write_address;
      end
      if (index >= 0) pins_sampled[index] = 1'b1;
    end
  endfunction

  // plan, model and pin values of one run
  class tmc_partition_runs;
    string test_name;
    int seed;
    tmc_plan plan;
    tmc_partition_model model;
    int intended_events [string];
    int intended_blocks;
    int intended_compared;
    int intent_faults;
    bit enables_requested;
    bit enables_decided;
    bit models_counted;

    bit rst_n;
    bit fill_valid;
    bit [511:0] fill_data;
    bit side_valid;
    bit [127:0] side_data;
    bit enable;
    bit [1:0] mode;
    bit mbist_run;
    bit test_mode;
    bit [3:0] scan_in;

    function new(string test_name, int seed);
      this.test_name = test_name;
      this.seed = seed;
      random_seed(seed * 7919 + name_hash(test_name));
      plan = new();
      model = new("partition");
      intended_blocks = -1;
      intended_compared = 0;
      intent_faults = 0;
      enables_requested = 1'b0;
      enables_decided = 1'b0;
      models_counted = 1'b0;
      rst_n = 1'b0;
      fill_valid = 1'b0;
      fill_data = '0;
      side_valid = 1'b0;
      side_data = '0;
      enable = 1'b0;
      mode = 2'd0;
      mbist_run = 1'b0;
      test_mode = 1'b0;
      scan_in = '0;
    endfunction

    function int name_hash(string text);
      int hash;
      hash = 17;
      for (int n = 0; n < text.len(); n++) hash = hash * 31 + int'(text.getc(n));
      return hash;
    endfunction

    // returns 0 for a test it does not know
    function bit build();
      plan.drive_reset(0, 1'b0);
      plan.drive_reset(RESET_CYCLES, 1'b1);
      plan.drive_enable(0, 1'b1);
      plan.drive_mode(0, 2'd0);
      plan.drive_mbist(0, 1'b0);
      plan.drive_test_mode(0, 1'b0);
      case (test_name)
        "workload": build_workload();
        "schedule": build_schedule();
        "rounding": build_rounding();
        "matte_edge": build_matte_edge();
        "errors": build_errors();
        "side_reuse": build_side_reuse();
        "resets": build_resets();
        "mbist": build_mbist();
        "modes": build_modes();
        "random": build_random();
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    function longint last_cycle();
      return plan.last_cycle + DRAIN_CYCLES;
    endfunction

    // the outputs of cycle k are sampled before its inputs are driven
    function void advance(longint k, logic observed_valid, logic [29:0] observed_data, logic [3:0] observed_error,
                          logic observed_done, logic observed_fail, logic [3:0] observed_macro);
      if (plan.reset_level.exists(k)) rst_n = plan.reset_level[k];
      if (plan.enable_level.exists(k)) enable = plan.enable_level[k];
      if (plan.mode_level.exists(k)) mode = plan.mode_level[k];
      if (plan.mbist_level.exists(k)) mbist_run = plan.mbist_level[k];
      if (plan.test_mode_level.exists(k)) test_mode = plan.test_mode_level[k];

      // data on an idle stream is noise
      if (plan.fill.exists(k)) begin
        fill_valid = 1'b1;
        fill_data = plan.fill[k];
      end else begin
        fill_valid = 1'b0;
        fill_data = random_bits512();
      end
      if (plan.side.exists(k)) begin
        side_valid = 1'b1;
        side_data = plan.side[k];
      end else begin
        side_valid = 1'b0;
        side_data = random_bits128();
      end
      scan_in = 4'(random_word());

      // Decide here, not at time 0, because the macro models register in their own initial blocks. Without
      // the models' records the enable check is off unless +check_enables asks for it, which then fails on the
      // missing macros.
      if (!enables_decided) begin
        enables_decided = 1'b1;
        model.enables_on = enables_requested || tmc_macro_pins_pkg::macros.size() > 0;
      end

      model.step(k, rst_n, fill_valid, fill_data, side_valid, side_data, enable, mode, mbist_run, test_mode);
      model.check(k, observed_valid, observed_data, observed_error, observed_done, observed_fail, observed_macro);

      // the models sampled the pins of cycle k - 1 at the edge that began cycle k
      if (model.enables_on) begin
        collect_pins();
        check_models(k - 1);
        model.check_enables(k - 1, macro_pins);
      end
      pins_sampled = '0;
    endfunction

    // each macro has one model instance, which samples its pins once a cycle
    function void check_models(longint cycle);
      int found [MACRO_COUNT];
      if (cycle < model.enables_from) return;
      if (!models_counted) begin
        models_counted = 1'b1;
        foreach (found[m]) found[m] = 0;
        foreach (tmc_macro_pins_pkg::macros[id]) begin
          int index;
          index = macro_index(tmc_macro_pins_pkg::macros[id].name);
          if (index < 0) begin
            intent_faults++;
            $display("FAIL run set-up: macro %s has no macro index in its instance name",
                     tmc_macro_pins_pkg::macros[id].name);
          end else begin
            found[index]++;
          end
        end
        foreach (found[m]) begin
          if (found[m] != 1) begin
            intent_faults++;
            $display("FAIL run set-up: %0d macro models in %s, expected 1", found[m], model.macro_instance(m));
          end
        end
      end
      for (int m = 0; m < MACRO_COUNT; m++) begin
        if (!pins_sampled[m]) model.fail(cycle, $sformatf("macro enable: no sample of the pins of %s", model.macro_instance(m)));
      end
    endfunction

    function void finish(longint cycle, string reason);
      model.finish(cycle);
      if (reason == "") check_intent();
      if (model.latency_max >= 0) $display("FIGURE latency_cycles %0d", model.latency_max);
      if (model.error_latency_max >= 0) begin
        $display("error pulses %0d to %0d cycles after the cause reaches the west register",
                 model.error_latency_min, model.error_latency_max);
      end
      $display("blocks %0d (%0d incomplete), pixels %0d seen and %0d compared, error pulses %0d/%0d/%0d/%0d, mbist runs done %0d",
               model.blocks_started, model.blocks_incomplete, model.pixels_seen, model.pixels_compared,
               model.errors_seen[0], model.errors_seen[1], model.errors_seen[2], model.errors_seen[3],
               model.mbist_runs_done);
      if (model.mbist_latency >= 0) $display("last mbist run done %0d cycles after mbist_run rose", model.mbist_latency);
      if (model.enables_on) begin
        $display("macro enables checked in %0d cycles: bank reads %0d, bank writes %0d, matte reads %0d, matte writes %0d",
                 model.enable_cycles, model.enables_seen[0], model.enables_seen[1], model.enables_seen[2],
                 model.enables_seen[3]);
      end
      if (model.march_offset >= 0) $display("last march enabled the banks %0d cycles after mbist_run rose", model.march_offset);
      if (reason != "") $display("stopped at cycle %0d: %s", cycle, reason);
      if (model.failures == 0 && intent_faults == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endfunction

    // run set-up checks, so that a stimulus mistake cannot pass unnoticed

    function void intend(string event_name, int count);
      intended_events[event_name] = count;
    endfunction

    function void intend_no_errors();
      intend("start incomplete", 0);
      intend("hold overflow", 0);
      intend("fill beat busy", 0);
      intend("side beat busy", 0);
      intend("held beat discarded", 0);
      intend("early start", 0);
    endfunction

    function void check_intent();
      foreach (intended_events[event_name]) begin
        if (model.event_count(event_name) != intended_events[event_name]) begin
          intent_faults++;
          $display("FAIL run set-up: %s happened %0d times, expected %0d", event_name,
                   model.event_count(event_name), intended_events[event_name]);
        end
      end
      if (intended_blocks >= 0 && model.blocks_started != intended_blocks) begin
        intent_faults++;
        $display("FAIL run set-up: %0d blocks started, expected %0d", model.blocks_started, intended_blocks);
      end
      if (model.enables_on && model.enable_cycles == 0) begin
        intent_faults++;
        $display("FAIL run set-up: no cycle of macro enables was checked");
      end
      if (model.pixels_compared < intended_compared) begin
        intent_faults++;
        $display("FAIL run set-up: %0d pixels compared, expected at least %0d", model.pixels_compared, intended_compared);
      end
    endfunction

    // stimulus helpers

    function cycle_queue_t regular_starts(int count, longint first = FIRST_START);
      cycle_queue_t starts;
      for (int k = 0; k < count; k++) starts.push_back(first + BLOCK_CYCLES * k);
      return starts;
    endfunction

    // ignored-index beats go last, so that a wrong decode would overwrite real words
    function void side_block(tmc_block block, bit buffer, longint low, longint high, index_queue_t skip);
      cycle_queue_t spare;
      plan.side_data(block, buffer, plan.side_slots(low, high - 3, SIDE_WORD_COUNT - skip.size()), skip);
      for (longint arrival = high - 2; arrival <= high; arrival++) begin
        if (plan.side_free(arrival) && random_bit()) plan.side_beat(arrival, ignored_side_beat(buffer));
      end
      spare = plan.side_slots(low, high, 2);
      foreach (spare[n]) plan.side_beat(spare[n], idle_side_beat());
    endfunction

    // Block k uses set k % 2 and gets its data while block k - 1 runs. A negative phase spaces the tiles at random.
    function void pipeline(tmc_block blocks [$], cycle_queue_t starts, index_queue_t phases, bit buffer_offset);
      index_queue_t none;
      for (int k = 0; k < blocks.size(); k++) plan.start(starts[k], k % 2, (k + buffer_offset) % 2);
      for (int k = 0; k < blocks.size(); k++) begin
        cycle_queue_t tiles;
        longint side_low;
        if (k == 0) begin
          tiles = plan.spaced_slots(FIRST_ARRIVAL, starts[0] - 1, TILE_COUNT);
          side_low = FIRST_ARRIVAL;
        end else begin
          if (phases[k] >= 0) tiles = plan.round_robin(starts[k - 1], phases[k]);
          else tiles = plan.spaced_slots(starts[k - 1], starts[k] - 1, TILE_COUNT, random_range(4, 7));
          side_low = (k == 1) ? starts[0] + 1 : starts[k - 2] + BUFFER_BUSY_CYCLES;
          if (side_low <= starts[k - 1]) side_low = starts[k - 1] + 1;
        end
        void'(plan.window(blocks[k], k % 2, tiles, none));
        side_block(blocks[k], (k + buffer_offset) % 2, side_low, starts[k] - 1, none);
      end
    endfunction

    // output mode for a START
    function void mode_for_start(longint start, bit [1:0] mode);
      plan.drive_mode(start - 3, mode);
    endfunction

    // runs

    function void build_workload();
      tmc_block blocks [$];
      index_queue_t phases;
      for (int k = 0; k < 8; k++) begin
        blocks.push_back(random_block());
        phases.push_back(random_range(0, 7));
      end
      pipeline(blocks, regular_starts(8), phases, random_bit());
      intend_no_errors();
      intended_blocks = 8;
      intended_compared = 8 * BLOCK_PIXELS;
    endfunction

    // fill schedule at its limits
    function void build_schedule();
      tmc_block blocks [$];
      tmc_block wrong;
      cycle_queue_t starts;
      index_queue_t phases;
      index_queue_t none;
      index_queue_t missing;
      int late_tile;

      // Phase 8 sends a beat every 4 cycles from S(k), each through the hold, and phase 9 the same from S(k) + 3.
      phases = '{-1, 7, 0, 1, 2, 3, 4, 5, 6, 7, 7, 8, 9};
      starts = regular_starts(phases.size());
      for (int k = 0; k < phases.size(); k++) blocks.push_back(random_block());
      wrong = random_block();
      late_tile = random_range(0, TILE_COUNT - 1);
      missing.push_back(late_tile);

      for (int k = 0; k < blocks.size(); k++) plan.start(starts[k], k % 2, k % 2);

      // one beat a cycle early
      plan.tile(wrong, starts[8] - 1, late_tile, 1'b1);

      void'(plan.window(blocks[0], 1'b0, plan.spaced_slots(FIRST_ARRIVAL, starts[0] - 1, TILE_COUNT), none));
      plan.side_data(blocks[0], 1'b0, plan.side_slots(FIRST_ARRIVAL, starts[0] - 1, SIDE_WORD_COUNT), none);
      for (int k = 1; k < blocks.size(); k++) begin
        cycle_queue_t words;
        if (k == 9) begin
          void'(plan.window(blocks[k], 1'b1, plan.round_robin(starts[k - 1], phases[k], TILE_COUNT - 1), missing));
        end else if (phases[k] >= 8) begin
          cycle_queue_t tiles;
          for (int n = 0; n < TILE_COUNT; n++) tiles.push_back(starts[k - 1] + 3 * (phases[k] - 8) + WRITER_CYCLES * n);
          void'(plan.window(blocks[k], k % 2, tiles, none));
        end else begin
          void'(plan.window(blocks[k], k % 2, plan.round_robin(starts[k - 1], phases[k]), none));
        end

        // side words at the first and the last legal cycle
        words = plan.side_slots(starts[k - 1] + 13, starts[k] - 2, SIDE_WORD_COUNT - 2);
        words.push_front(starts[k - 1] + 12);
        words.push_back(starts[k] - 1);
        plan.side_data(blocks[k], k % 2, words, none);
      end

      intend("start incomplete", 1);
      intend("fill beat busy", 1);
      intend("fill beat held", 3 + TILE_COUNT);
      intend("hold overflow", 0);
      intend("side beat busy", 0);
      intend("early start", 0);
      intended_blocks = blocks.size();
      intended_compared = (blocks.size() - 1) * BLOCK_PIXELS;
    endfunction

    // rounding ties and clamps, on the layer that the mode shows
    function void build_rounding();
      int corners [$];
      int modes [$];
      tmc_block blocks [$];
      index_queue_t phases;
      int ties_up;
      int ties_down;
      int clamped_high;
      int clamped_low;
      int set_index;

      corners = '{0, 4, 4, 7,   0, -4, -4, -7,   1, 0, 0, 0,   -1, 0, 0, 0,
                  8, -8, -8, 8,   3, -5, 7, -9,   2047, 2047, 2047, 2047,   -2048, -2048, -2048, -2048,
                  128, 128, 128, 128,   -129, -129, -129, -129,   127, 127, 127, 127,   -128, -128, -128, -128,
                  -2048, 2047, 2047, -2048,   24, -40, -72, 120,   -1, -1, -1, -1,   5, 5, -3, 11};
      modes = '{1, 2, 1, 2, 1, 2, 0, 0};
      set_index = 0;
      for (int k = 0; k < modes.size(); k++) begin
        tmc_block block;
        block = random_block();
        for (int layer = 0; layer < 2; layer++) begin
          if ((layer == 0 && modes[k] == 2) || (layer == 1 && modes[k] == 1)) continue;
          for (int component = 0; component < 2; component++) begin
            // the last block repeats the first sets with x and y swapped
            int base;
            base = (k == 7) ? 4 * ((2 * layer + 1 - component) % 4) : 4 * (set_index % 16);
            for (int corner = 0; corner < 4; corner++) block.vertex[layer][corner][component] = corners[base + corner];
            set_index++;
          end
        end
        blocks.push_back(block);
        phases.push_back(random_range(0, 7));
      end

      pipeline(blocks, regular_starts(modes.size()), phases, 1'b0);
      foreach (modes[k]) mode_for_start(FIRST_START + BLOCK_CYCLES * k, 2'(modes[k]));

      // ties and clamps reached through the checked layers
      ties_up = 0;
      ties_down = 0;
      clamped_high = 0;
      clamped_low = 0;
      foreach (blocks[k]) begin
        for (int layer = 0; layer < 2; layer++) begin
          if ((layer == 0 && modes[k] == 2) || (layer == 1 && modes[k] == 1)) continue;
          for (int component = 0; component < 2; component++) begin
            for (int n = 0; n < BLOCK_PIXELS; n++) begin
              int sum;
              sum = mesh_sum(blocks[k].vertex[layer][0][component], blocks[k].vertex[layer][1][component],
                             blocks[k].vertex[layer][2][component], blocks[k].vertex[layer][3][component], n % 16, n / 16);
              if (((sum + 128) & 255) == 0 && sum > 0) ties_up++;
              if (((sum + 128) & 255) == 0 && sum < 0) ties_down++;
              if (((sum + 128) >>> 8) > 127) clamped_high++;
              if (((sum + 128) >>> 8) < -128) clamped_low++;
            end
          end
        end
      end
      $display("rounding cases: %0d positive ties, %0d negative ties, %0d clamped high, %0d clamped low",
               ties_up, ties_down, clamped_high, clamped_low);
      if (ties_up < 8 || ties_down < 8 || clamped_high < 256 || clamped_low < 256) begin
        intent_faults++;
        $display("FAIL run set-up: too few rounding ties or clamps");
      end
      intend_no_errors();
      intended_blocks = modes.size();
      intended_compared = modes.size() * BLOCK_PIXELS;
    endfunction

    function void matte_pattern(tmc_block block, int pattern);
      for (int j = 0; j < BLOCK_SIZE; j++) begin
        for (int i = 0; i < BLOCK_SIZE; i++) begin
          case (pattern)
            0: block.alpha[j][i] = (i < 8) ? 8'd0 : 8'd255;
            1: block.alpha[j][i] = (i < 8) ? 8'd255 : 8'd0;
            2: block.alpha[j][i] = 8'd255;
            3: block.alpha[j][i] = 8'd0;
            default: block.alpha[j][i] = ((i + j) % 3 == 0) ? 8'd255 : 8'(252 + i % 4);
          endcase
        end
        case (pattern)
          0: block.edge_alpha[j] = '{8'd0, 8'd255};
          1: block.edge_alpha[j] = '{8'd255, 8'd0};
          2: block.edge_alpha[j] = '{8'd0, 8'd0};
          3: block.edge_alpha[j] = '{8'd255, 8'd255};
          default: block.edge_alpha[j] = '{8'(17 * j), 8'(255 - 3 * j)};
        endcase
      end
    endfunction

    // matte edges at x = 8 and on the block boundary
    function void build_matte_edge();
      int patterns [$];
      int orders [$];
      int modes [$];
      tmc_block blocks [$];
      index_queue_t phases;
      patterns = '{0, 1, 2, 3, 4, 0, 2, 4, 0, 1, 2, 4};
      orders = '{0, 1, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0};
      modes = '{0, 0, 0, 0, 0, 0, 0, 0, 3, 3, 3, 3};
      foreach (patterns[k]) begin
        tmc_block block;
        block = random_block();
        matte_pattern(block, patterns[k]);
        block.order = orders[k][0];
        blocks.push_back(block);
        phases.push_back(random_range(0, 7));
      end
      pipeline(blocks, regular_starts(blocks.size()), phases, 1'b1);
      foreach (modes[k]) mode_for_start(FIRST_START + BLOCK_CYCLES * k, 2'(modes[k]));
      intend_no_errors();
      intended_blocks = blocks.size();
      intended_compared = blocks.size() * BLOCK_PIXELS;
    endfunction

    // error cases
    function void build_errors();
      tmc_block blocks [$];
      tmc_block wrong;
      cycle_queue_t starts;
      cycle_queue_t burst;
      index_queue_t none;
      index_queue_t missing_tile;
      index_queue_t missing_word;
      index_queue_t sent;
      longint disabled_start;

      starts = regular_starts(9);
      starts.push_back(starts[8] + 700);
      for (int k = 0; k < starts.size(); k++) blocks.push_back((k == 7) ? random_block(-32, 32) : random_block());
      wrong = random_block();
      missing_tile.push_back(random_range(0, TILE_COUNT - 1));
      missing_word.push_back(WORD_MATTE + 17);
      disabled_start = starts[8] + 600;

      // directed beats first, so that random slots avoid them
      for (int k = 0; k < starts.size(); k++) plan.start(starts[k], k % 2, k % 2);
      plan.side_beat(starts[3] + 100, start_beat(1'b0, 1'b0, 3'd0, random_bits128()));
      plan.side_beat(starts[4] - 1, start_beat(1'b0, 1'b0, 3'd0, random_bits128()));
      plan.word(wrong, starts[3] + 300, WORD_VERTEX, 1'b1);
      plan.drive_enable(disabled_start - 10, 1'b0);
      plan.side_beat(disabled_start, start_beat(1'b1, 1'b1, 3'd0, random_bits128()));
      plan.drive_enable(disabled_start + 10, 1'b1);
      plan.side_beat(starts[8] + 50, side_header(random_bits128(), SIDE_IDLE, 1'b0, 1'b0, 0, 3'd0));
      plan.side_beat(starts[8] + 51, side_header(random_bits128(), 4'd9, 1'b0, 1'b1, 1, 3'd0));

      // windows with the fill cases
      void'(plan.window(blocks[0], 1'b0, plan.spaced_slots(FIRST_ARRIVAL, starts[0] - 1, TILE_COUNT), none));
      void'(plan.window(blocks[1], 1'b1, plan.round_robin(starts[0], 5, TILE_COUNT - 1), missing_tile));
      void'(plan.window(blocks[2], 1'b0, plan.round_robin(starts[1], 3), none));
      burst = plan.round_robin(starts[2], 4, 60);
      burst.push_back(starts[2] + 480);
      burst.push_back(starts[2] + 481);
      burst.push_back(starts[2] + 490);
      burst.push_back(starts[2] + 498);
      sent = plan.window(blocks[3], 1'b1, burst, none);
      plan.tile(wrong, starts[2] + 482, sent[0], 1'b1);
      plan.tile(wrong, starts[2] + 483, sent[1], 1'b0);
      plan.tile(wrong, starts[2] + 200, random_range(0, TILE_COUNT - 1), 1'b0);
      void'(plan.window(blocks[4], 1'b0, plan.round_robin(starts[3], 6), none));
      sent = plan.window(blocks[5], 1'b1, plan.round_robin(starts[4], 0), none);
      plan.tile(blocks[5], starts[5] - 2, sent[7], 1'b1);
      plan.tile(wrong, starts[5] - 1, sent[9], 1'b1);
      sent = plan.window(blocks[6], 1'b0, plan.round_robin(starts[5], 1), none);
      plan.tile(wrong, starts[6], sent[11], 1'b0);
      void'(plan.window(blocks[7], 1'b1, plan.round_robin(starts[6], 4), none));
      void'(plan.window(blocks[8], 1'b0, plan.round_robin(starts[7], 0), none));

      // The writer turns idle in the cycle of the START, which must still discard the held beat. Block 7 has small
      // vectors, so its pixels read tile 27 and show whether the held copy was written.
      plan.tile(wrong, starts[7] - 3, 27, 1'b1);
      sent = plan.window(blocks[9], 1'b1, plan.round_robin(starts[8], 4), none);

      // a beat held for its set blocks a beat for the free set
      plan.tile(wrong, starts[8] + BLOCK_CYCLES, 0, 1'b0);
      plan.tile(wrong, starts[8] + BLOCK_CYCLES + 1, sent[2], 1'b1);

      // side data, one word short for block 2
      plan.side_data(blocks[0], 1'b0, plan.side_slots(FIRST_ARRIVAL, starts[0] - 1, SIDE_WORD_COUNT), none);
      side_block(blocks[1], 1'b1, starts[0] + 1, starts[1] - 1, none);
      for (int k = 2; k < starts.size(); k++) begin
        side_block(blocks[k], k % 2, starts[k - 2] + BUFFER_BUSY_CYCLES, starts[k] - 1, (k == 2) ? missing_word : none);
      end

      intend("start incomplete", 2);
      intend("hold overflow", 2);
      intend("fill beat busy", 3);
      intend("side beat busy", 1);
      intend("held beat discarded", 2);
      intend("early start", 2);
      intend("start disabled", 1);
      intend("fill beat held", 7);
      intended_blocks = starts.size();
      intended_compared = (starts.size() - 1) * BLOCK_PIXELS;
    endfunction

    // side buffer reuse
    function void build_side_reuse();
      tmc_block blocks [$];
      tmc_block wrong;
      tmc_block flipped;
      cycle_queue_t starts;
      index_queue_t none;
      index_queue_t skip4;
      index_queue_t skip5;

      starts = regular_starts(7);
      for (int k = 0; k < starts.size(); k++) blocks.push_back(random_block());
      wrong = random_block();
      flipped = new();
      flipped.order = !blocks[2].order;
      skip4 = '{WORD_VERTEX, WORD_FLAGS, WORD_MATTE + 5, WORD_MATTE + 30};
      skip5 = '{WORD_MATTE + 31};

      for (int k = 0; k < starts.size(); k++) plan.start(starts[k], k % 2, k % 2);
      plan.word(wrong, starts[2] + 400, WORD_MATTE + 5, 1'b0);
      plan.word(wrong, starts[2] + 520, WORD_VERTEX, 1'b0);
      plan.word(wrong, starts[2] + 522, WORD_MATTE + 30, 1'b0);
      plan.word(flipped, starts[2] + 523, WORD_FLAGS, 1'b0);
      plan.word(blocks[4], starts[2] + 524, WORD_FLAGS, 1'b0);
      plan.word(wrong, starts[3] + 523, WORD_MATTE + 31, 1'b1);
      plan.word(blocks[5], starts[3] + 524, WORD_MATTE + 31, 1'b1);

      void'(plan.window(blocks[0], 1'b0, plan.spaced_slots(FIRST_ARRIVAL, starts[0] - 1, TILE_COUNT), none));
      plan.side_data(blocks[0], 1'b0, plan.side_slots(FIRST_ARRIVAL, starts[0] - 1, SIDE_WORD_COUNT), none);
      for (int k = 1; k < starts.size(); k++) begin
        longint side_low;
        void'(plan.window(blocks[k], k % 2, plan.round_robin(starts[k - 1], random_range(0, 7)), none));
        side_low = (k == 1) ? starts[0] + 1 : starts[k - 2] + BUFFER_BUSY_CYCLES + 1;
        side_block(blocks[k], k % 2, side_low, starts[k] - 1, (k == 4) ? skip4 : (k == 5) ? skip5 : none);
      end

      intend("side beat busy", 5);
      intend("start incomplete", 1);
      intend("hold overflow", 0);
      intend("fill beat busy", 0);
      intend("early start", 0);
      intended_blocks = starts.size();
      intended_compared = starts.size() * BLOCK_PIXELS;
    endfunction

    // core reset alone
    function void build_resets();
      tmc_block blocks [$];
      tmc_block spare;
      cycle_queue_t starts;
      cycle_queue_t tiles;
      index_queue_t none;
      index_queue_t missing;
      index_queue_t phases;
      longint reset_one;
      longint restart;
      longint clean_start;
      longint next_start;
      longint reset_two;
      longint release_two;
      longint resent_first;
      longint resent_second;
      longint cut_start;
      longint release_three;
      longint last_start;
      int reset_length;

      // two blocks, then the next block's data complete before the reset
      for (int k = 0; k < 3; k++) blocks.push_back(random_block());
      starts = regular_starts(2);
      phases = '{-1, random_range(0, 7)};
      pipeline(blocks[0:1], starts, phases, 1'b0);
      void'(plan.window(blocks[2], 1'b0, plan.spaced_slots(starts[1], starts[1] + 330, TILE_COUNT), none));
      plan.side_data(blocks[2], 1'b0, plan.side_slots(starts[1] + 12, starts[1] + 380, SIDE_WORD_COUNT), none);
      plan.tile(blocks[2], starts[1] + 440, 3, 1'b0);
      plan.tile(blocks[2], starts[1] + 441, 4, 1'b0);

      // minimum reset in mid-block, then a START and a beat in the first cycle after release
      reset_one = starts[1] + 442;
      plan.drive_reset(reset_one, 1'b0);
      plan.drive_reset(reset_one + 4, 1'b1);
      restart = reset_one + 5;
      plan.start(restart, 1'b0, 1'b0);
      spare = random_block();
      tiles = plan.spaced_slots(restart + 4, restart + 480, TILE_COUNT - 1);
      tiles.push_front(restart);
      void'(plan.window(spare, 1'b1, tiles, none));
      plan.side_data(spare, 1'b1, plan.side_slots(restart + 1, restart + 500, SIDE_WORD_COUNT), none);
      clean_start = restart + BLOCK_CYCLES;
      plan.start(clean_start, 1'b1, 1'b1);
      blocks[0] = random_block();
      next_start = clean_start + BLOCK_CYCLES;
      plan.start(next_start, 1'b0, 1'b0);
      void'(plan.window(blocks[0], 1'b0, plan.round_robin(clean_start, random_range(0, 7)), none));
      side_block(blocks[0], 1'b0, clean_start + 12, next_start - 1, none);

      // longer reset with traffic before it and three STARTs while it is low
      reset_two = next_start + 200;
      blocks[1] = random_block();
      void'(plan.window(blocks[1], 1'b1, plan.spaced_slots(next_start, reset_two - 10, 40), none));
      plan.drive_reset(reset_two, 1'b0);
      plan.start(reset_two + 3, 1'b1, 1'b1);
      plan.start(reset_two + 6, 1'b0, 1'b0);
      plan.start(reset_two + 9, 1'b1, 1'b0);
      plan.tile(blocks[1], reset_two + 4, 0, 1'b0);
      plan.tile(blocks[1], reset_two + 7, 1, 1'b1);
      release_two = reset_two + 12;
      plan.drive_reset(release_two, 1'b1);

      // both windows sent again
      blocks[1] = random_block();
      blocks[2] = random_block();
      resent_first = release_two + 330;
      resent_second = resent_first + BLOCK_CYCLES;
      cut_start = resent_second + BLOCK_CYCLES;
      plan.start(resent_first, 1'b1, 1'b1);
      plan.start(resent_second, 1'b0, 1'b0);
      plan.start(cut_start, 1'b1, 1'b1);
      void'(plan.window(blocks[1], 1'b1, plan.spaced_slots(release_two + 2, resent_first - 1, TILE_COUNT), none));
      side_block(blocks[1], 1'b1, release_two + 2, resent_first - 1, none);
      void'(plan.window(blocks[2], 1'b0, plan.round_robin(resent_first, random_range(0, 7)), none));
      side_block(blocks[2], 1'b0, resent_first + 1, resent_second - 1, none);
      spare = random_block();
      void'(plan.window(spare, 1'b1, plan.round_robin(resent_second, random_range(0, 7)), none));
      side_block(spare, 1'b1, resent_second + 12, cut_start - 1, none);

      // reset as a START reaches the west register
      reset_length = random_range(4, 9);
      plan.drive_reset(cut_start, 1'b0);
      release_three = cut_start + reset_length;
      plan.drive_reset(release_three, 1'b1);
      spare = random_block();
      tiles = plan.spaced_slots(release_three + 5, release_three + 300, TILE_COUNT - 1);
      tiles.push_front(release_three + 1);
      void'(plan.window(spare, 1'b0, tiles, none));
      plan.word(spare, release_three + 1, WORD_FLAGS, 1'b0);
      missing.push_back(WORD_FLAGS);
      side_block(spare, 1'b0, release_three + 2, release_three + 320, missing);
      last_start = release_three + 330;
      plan.start(last_start, 1'b0, 1'b0);

      intend("reset", 4);
      intend("start incomplete", 1);
      intend("hold overflow", 0);
      intend("early start", 0);
      intended_blocks = 9;
      intended_compared = 4 * BLOCK_PIXELS;
    endfunction

    // The simulation models plant the fault. The bench needs it for the results and for the pixels it changes.
    function string plant_fault(string text, int first_failing);
      int marked;
      if (text.len() == 0) return "+expect_macro needs +macro_fault";
      if (first_failing < 0 || first_failing >= MACRO_COUNT) return "+macro_fault needs +expect_macro from 0 to 8";
      marked = model.plant_fault(text, first_failing);
      if (marked == 0) return $sformatf("+macro_fault=%s names no macro", text);
      if (!model.macro_faulty[first_failing]) return $sformatf("+macro_fault=%s does not name macro %0d", text, first_failing);
      $display("macro fault %s in %0d macros, first failing macro %0d", text, marked, first_failing);
      return "";
    endfunction

    // both windows in one stream, their tiles mixed at random
    function void both_windows(tmc_block set_zero, tmc_block set_one, longint low, longint high);
      cycle_queue_t slots;
      cycle_queue_t zero_slots;
      cycle_queue_t one_slots;
      index_queue_t order;
      index_queue_t none;
      slots = plan.spaced_slots(low, high, 2 * TILE_COUNT);
      order = random_permutation(2 * TILE_COUNT);
      foreach (order[n]) begin
        if (n < TILE_COUNT) zero_slots.push_back(slots[order[n]]);
        else one_slots.push_back(slots[order[n]]);
      end
      void'(plan.window(set_zero, 1'b0, zero_slots, none));
      void'(plan.window(set_one, 1'b1, one_slots, none));
    endfunction

    function void build_mbist();
      tmc_block blocks [$];
      tmc_block wrong;
      tmc_block lost;
      cycle_queue_t starts;
      index_queue_t none;
      index_queue_t phases;
      longint rise;
      longint fall;
      longint done_by;
      longint first_start;

      // first run in mid-block, with the next block's data complete
      for (int k = 0; k < 3; k++) blocks.push_back(random_block());
      wrong = random_block();
      lost = random_block();
      starts = regular_starts(2);
      phases = '{-1, random_range(0, 7)};
      pipeline(blocks[0:1], starts, phases, 1'b0);
      void'(plan.window(blocks[2], 1'b0, plan.spaced_slots(starts[1], starts[1] + 330, TILE_COUNT), none));
      plan.side_data(blocks[2], 1'b0, plan.side_slots(starts[1] + 12, starts[1] + 380, SIDE_WORD_COUNT), none);
      rise = starts[1] + 450;
      plan.drive_mbist(rise, 1'b1);

      // Each of these would raise BUSY, HOLD_OVERFLOW or EARLY_START if it were not ignored.
      plan.tile(wrong, rise + 5, random_range(0, TILE_COUNT - 1), 1'b1);
      plan.word(wrong, rise + 6, random_range(0, SIDE_WORD_COUNT - 1), 1'b1);
      plan.word(wrong, rise + 20, random_range(0, SIDE_WORD_COUNT - 1), 1'b1);
      plan.side_beat(rise + 40, start_beat(1'b0, 1'b0, 3'd0, random_bits128()));
      for (int n = 0; n < 6; n++) plan.tile(wrong, rise + 50 + n, n, 1'b0);

      // a whole window, its side data and three STARTs
      void'(plan.window(lost, 1'b0, plan.spaced_slots(rise + 100, rise + 700, TILE_COUNT), none));
      plan.side_data(lost, 1'b0, plan.side_slots(rise + 100, rise + 700, SIDE_WORD_COUNT), none);
      plan.start(rise + 800, 1'b0, 1'b0);
      plan.start(rise + 1400, 1'b1, 1'b1);
      plan.start(rise + 2000, 1'b0, 1'b0);

      // buffer 1 and part of set 1 after done, while mbist_run is still high
      done_by = rise + MBIST_CYCLES + MBIST_SLACK;
      plan.side_data(lost, 1'b1, plan.side_slots(done_by + 10, done_by + 150, SIDE_WORD_COUNT), none);
      void'(plan.window(lost, 1'b1, plan.spaced_slots(done_by + 10, done_by + 150, 16), none));
      plan.side_beat(done_by + 160, start_beat(1'b0, 1'b1, 3'd0, random_bits128()));
      fall = done_by + 170;
      plan.drive_mbist(fall, 1'b0);

      // Both windows are sent again. Set 1 and buffer 0 must survive the clear of set 0 and buffer 1.
      blocks[0] = random_block();
      blocks[1] = random_block();
      first_start = fall + 560;
      both_windows(blocks[0], blocks[1], fall + 2, first_start - 1);
      plan.side_data(blocks[1], 1'b0, plan.side_slots(fall + 2, first_start - 1, SIDE_WORD_COUNT), none);
      plan.start(first_start, 1'b0, 1'b1);
      plan.start(first_start + BLOCK_CYCLES, 1'b1, 1'b0);

      // second run while idle, with buffer 0 sent during it
      rise = first_start + BLOCK_CYCLES + 600;
      plan.drive_mbist(rise, 1'b1);
      plan.side_data(lost, 1'b0, plan.side_slots(rise + 100, rise + 600, SIDE_WORD_COUNT), none);
      plan.start(rise + 700, 1'b1, 1'b0);
      done_by = rise + MBIST_CYCLES + MBIST_SLACK;
      for (int n = 0; n < 6; n++) plan.tile(wrong, done_by + 10 + n, n, 1'b1);
      plan.side_beat(done_by + 30, start_beat(1'b1, 1'b0, 3'd0, random_bits128()));
      fall = done_by + 40;
      plan.drive_mbist(fall, 1'b0);

      // set 0 and buffer 1 must survive the clear of set 1 and buffer 0
      blocks[0] = random_block();
      blocks[1] = random_block();
      first_start = fall + 560;

      // With a vector of (0, -7), background pixel (2, 0) is window pixel (10, 1) alone, held in word 5 of bank 2.
      // Its Cr bit 0 is cleared, so a bit stuck at 1 there always shows.
      for (int corner = 0; corner < 4; corner++) begin
        blocks[1].vertex[0][corner][0] = 0;
        blocks[1].vertex[0][corner][1] = -112;
      end
      blocks[1].window[1][10][0] = 1'b0;
      mode_for_start(first_start + BLOCK_CYCLES, 2'd1);

      both_windows(blocks[1], blocks[0], fall + 2, first_start - 1);
      plan.side_data(blocks[1], 1'b1, plan.side_slots(fall + 2, first_start - 1, SIDE_WORD_COUNT), none);
      plan.start(first_start, 1'b1, 1'b0);
      plan.start(first_start + BLOCK_CYCLES, 1'b0, 1'b1);

      // a run aborted before its first read, then one aborted later while set 1 is sent
      rise = first_start + BLOCK_CYCLES + 600;
      plan.drive_mbist(rise, 1'b1);
      plan.drive_mbist(rise + 30, 1'b0);
      rise = rise + 300;
      plan.drive_mbist(rise, 1'b1);
      void'(plan.window(lost, 1'b1, plan.spaced_slots(rise + 100, rise + 500, TILE_COUNT), none));
      fall = rise + 1500;
      plan.drive_mbist(fall, 1'b0);

      // buffer 1 complete, set 1 only sent while the run was selected
      blocks[0] = random_block();
      first_start = fall + 200;
      plan.side_data(blocks[0], 1'b1, plan.side_slots(fall + 2, first_start - 1, SIDE_WORD_COUNT), none);
      plan.start(first_start, 1'b1, 1'b1);
      mode_for_start(first_start, 2'd0);

      // last run cut short by a core reset
      rise = first_start + 600;
      plan.drive_mbist(rise, 1'b1);
      plan.drive_reset(rise + 2500, 1'b0);
      plan.drive_mbist(rise + 2502, 1'b0);
      plan.drive_reset(rise + 2506, 1'b1);
      plan.touch(rise + MBIST_CYCLES + MBIST_SLACK + 100);

      intend("mbist run", 5);
      intend("mbist done", 2);
      intend("mbist abort", 2);
      intend("reset", 2);
      intend("start incomplete", 3);
      intend("start disabled", 0);
      intend("hold overflow", 0);
      intend("fill beat busy", 0);
      intend("side beat busy", 0);
      intend("held beat discarded", 0);
      intend("early start", 0);
      intended_blocks = 7;
      intended_compared = 3 * BLOCK_PIXELS;
    endfunction

    // random traffic with rule breaks
    function void build_random();
      tmc_block blocks [$];
      tmc_block wrong;
      cycle_queue_t starts;
      index_queue_t none;
      int count;
      bit buffer_offset;
      int fill_busy;
      int side_busy;
      int early;
      int incomplete;

      count = random_range(20, 26);
      buffer_offset = random_bit();
      wrong = random_block();
      starts.push_back(FIRST_START);
      for (int k = 0; k < count; k++) begin
        blocks.push_back((random_range(0, 4) == 0) ? random_block(-2048, 2047) : random_block());
        if (k > 0) begin
          case (random_range(0, 5))
            0, 1: starts.push_back(starts[k - 1] + BLOCK_CYCLES);
            2: starts.push_back(starts[k - 1] + random_range(1100, 2600));
            default: starts.push_back(starts[k - 1] + random_range(BLOCK_CYCLES, 720));
          endcase
        end
      end
      for (int k = 0; k < count; k++) plan.start(starts[k], k % 2, (k + buffer_offset) % 2);

      // legal traffic, some blocks a tile or a side word short
      incomplete = 0;
      for (int k = 0; k < count; k++) begin
        cycle_queue_t tiles;
        index_queue_t skip_tiles;
        index_queue_t skip_words;
        longint side_low;
        if (k >= 2 && random_range(0, 3) == 0) skip_tiles.push_back(random_range(0, TILE_COUNT - 1));
        if (k >= 2 && random_range(0, 3) == 0) skip_words.push_back(random_range(0, SIDE_WORD_COUNT - 1));
        if (skip_tiles.size() > 0 || skip_words.size() > 0) incomplete++;
        if (k == 0) begin
          tiles = plan.spaced_slots(FIRST_ARRIVAL, starts[0] - 1, TILE_COUNT);
          side_low = FIRST_ARRIVAL;
        end else begin
          if (starts[k] - starts[k - 1] == BLOCK_CYCLES && random_bit()) tiles = plan.round_robin(starts[k - 1], random_range(0, 7));
          else tiles = plan.spaced_slots(starts[k - 1], starts[k] - 1, TILE_COUNT, random_range(4, 7));
          side_low = (k == 1) ? starts[0] + 1 : starts[k - 2] + BUFFER_BUSY_CYCLES;
          if (side_low <= starts[k - 1]) side_low = starts[k - 1] + 1;
        end
        void'(plan.window(blocks[k], k % 2, tiles, skip_tiles));
        side_block(blocks[k], (k + buffer_offset) % 2, side_low, starts[k] - 1, skip_words);
      end

      // modes, and STARTs while disabled in the longer gaps
      for (int k = 0; k < count; k++) begin
        mode_for_start(starts[k], 2'(random_range(0, 3)));
        if (k + 1 < count) plan.drive_mode(random_range(int'(starts[k]), int'(starts[k + 1]) - 6), 2'(random_range(0, 3)));
        if (k + 1 < count && starts[k + 1] - starts[k] >= 560 && plan.side_free(starts[k] + 530)) begin
          plan.drive_enable(starts[k] + 524, 1'b0);
          plan.side_beat(starts[k] + 530, start_beat(random_bit(), random_bit(), 3'd0, random_bits128()));
          plan.drive_enable(starts[k] + 533, 1'b1);
        end
      end

      // a beat for the running set, a side beat for the running buffer, an early START
      fill_busy = 0;
      side_busy = 0;
      early = 0;
      for (int k = 0; k + 1 < count; k++) begin
        longint arrival;
        arrival = starts[k] + random_range(20, 240);
        if (random_range(0, 2) == 0 && plan.fill_free(arrival)) begin
          plan.tile(wrong, arrival, random_range(0, TILE_COUNT - 1), k % 2);
          fill_busy++;
        end
        arrival = starts[k] + random_range(260, 480);
        if (random_range(0, 2) == 0 && plan.side_free(arrival)) begin
          plan.word(wrong, arrival, random_range(0, SIDE_WORD_COUNT - 1), (k + buffer_offset) % 2);
          side_busy++;
        end
        arrival = starts[k] + random_range(1, BLOCK_CYCLES - 1);
        if (random_range(0, 3) == 0 && plan.side_free(arrival)) begin
          plan.side_beat(arrival, start_beat(k % 2, (k + buffer_offset) % 2, 3'd0, random_bits128()));
          early++;
        end
      end

      intend("fill beat busy", fill_busy);
      intend("side beat busy", side_busy);
      intend("early start", early);
      intend("start incomplete", incomplete);
      intend("hold overflow", 0);
      intend("held beat discarded", 0);
      intended_blocks = count;
      intended_compared = count * BLOCK_PIXELS;
    endfunction

    // output modes from block to block, then capture mode over two blocks
    function void build_modes();
      int modes [$];
      int mode_count [4];
      tmc_block blocks [$];
      index_queue_t phases;
      cycle_queue_t starts;
      modes = '{1, 2, 3, 0, 2, 1, 0, 3, 3, 1, 2, 0};
      starts = regular_starts(8);
      starts.push_back(starts[7] + 600);
      starts.push_back(starts[8] + BLOCK_CYCLES);
      starts.push_back(starts[9] + 600);
      starts.push_back(starts[10] + BLOCK_CYCLES);
      foreach (modes[k]) begin
        blocks.push_back(random_block());
        phases.push_back((k < 8) ? random_range(0, 7) : -1);
      end
      pipeline(blocks, starts, phases, 1'b0);

      // the mode may change in the cycle after a START and in mid-block
      foreach (mode_count[mode]) mode_count[mode] = 0;
      foreach (modes[k]) begin
        mode_for_start(starts[k], 2'(modes[k]));
        if (k == 4) plan.drive_mode(starts[k], 2'(modes[k] + 1));
        plan.drive_mode(starts[k] + 100 + 37 * k, 2'(modes[k] + 1 + k % 3));
        mode_count[modes[k]]++;
      end
      plan.drive_test_mode(starts[7] + 540, 1'b1);
      plan.drive_test_mode(starts[9] + 540, 1'b0);

      foreach (mode_count[mode]) intend($sformatf("start mode %0d", mode), mode_count[mode]);
      intend("test mode change", 2);
      intend_no_errors();
      intended_blocks = starts.size();
      intended_compared = (starts.size() - 2) * BLOCK_PIXELS;
    endfunction

  endclass

endpackage

module tmc_partition_tb;

  import tmc_partition_tb_pkg::*;

  logic core_clk;
  logic core_rst_n;
  logic fill_valid;
  logic [511:0] fill_data;
  logic side_valid;
  logic [127:0] side_data;
  logic cfg_enable;
  logic [1:0] cfg_out_mode;
  logic mbist_run;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic pix_valid;
  logic [29:0] pix_data;
  logic [3:0] stat_error;
  logic mbist_done;
  logic mbist_fail;
  logic [3:0] mbist_fail_macro;
  logic [3:0] scan_out;

  tmc_partition dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .side_valid       (side_valid),
    .side_data        (side_data),
    .cfg_enable       (cfg_enable),
    .cfg_out_mode     (cfg_out_mode),
    .mbist_run        (mbist_run),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .stat_error       (stat_error),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_macro (mbist_fail_macro),
    .scan_out         (scan_out)
  );

  real period_ns;
  longint cycle = -1;
  bit running = 1'b0;
  tmc_partition_runs runs;

  // clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // watchdog
  initial begin
    wait (running);
    #((runs.last_cycle() + 1000) * period_ns);
    $display("FAIL watchdog: the run did not end by cycle %0d", runs.last_cycle() + 1000);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string test_name;
    string fault_text;
    string fault_problem;
    int seed;
    int first_failing;
    int self_check_failures;
    core_rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    side_valid = 1'b0;
    side_data = '0;
    cfg_enable = 1'b0;
    cfg_out_mode = 2'd0;
    mbist_run = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    self_check_failures = tmc_model_pkg::self_check();
    runs = new(test_name, seed);
    runs.enables_requested = $test$plusargs("check_enables");
    fault_problem = "";
    if (!$value$plusargs("macro_fault=%s", fault_text)) fault_text = "";
    if (!$value$plusargs("expect_macro=%d", first_failing)) first_failing = -1;
    if (fault_text.len() > 0 || first_failing >= 0) fault_problem = runs.plant_fault(fault_text, first_failing);
    if (self_check_failures != 0) begin
      $display("FAIL model self-check: %0d known values differ", self_check_failures);
      $display("BENCH FAIL");
      $finish;
    end else if (fault_problem != "") begin
      $display("FAIL run set-up: %s", fault_problem);
      $display("BENCH FAIL");
      $finish;
    end else if (!runs.build()) begin
      $display("FAIL unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end else begin
      $display("test %s seed %0d: %0d cycles at %0.3f ns", test_name, seed, runs.last_cycle(), period_ns);
      running = 1'b1;
      forever begin
        @(negedge core_clk);
        runs.advance(cycle, pix_valid, pix_data, stat_error, mbist_done, mbist_fail, mbist_fail_macro);
        core_rst_n = runs.rst_n;
        fill_valid = runs.fill_valid;
        fill_data = runs.fill_data;
        side_valid = runs.side_valid;
        side_data = runs.side_data;
        cfg_enable = runs.enable;
        cfg_out_mode = runs.mode;
        mbist_run = runs.mbist_run;
        test_mode = runs.test_mode;
        scan_in = runs.scan_in;
        if (runs.model.failures >= FAILURE_LIMIT) runs.finish(cycle, "failure limit reached");
        else if (cycle >= runs.last_cycle()) runs.finish(cycle, "");
      end
    end
  end

endmodule
