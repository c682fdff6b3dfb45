`timescale 1ns/1fs

module ftc_tb;
  import ftc_model_pkg::*;

  localparam int FCLK = 0;
  localparam int CCLK = 1;
  localparam int RCLK = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_WAIT = 2;
  localparam int READY_LOW = 3;
  localparam int READY_SWEEP = 4;

  localparam int OPEN = 0;
  localparam int TRACED = 1;
  localparam int SKIPPED = 2;

  localparam int PERFORMED = 1;
  localparam int UNCERTAIN = 2;
  localparam int LOST = 3;
  localparam int EARLY = 4;

  localparam int CONTENT_READY = 0;
  localparam int CONTENT_RANDOM = 1;
  localparam int CONTENT_ALL_HIT = 2;
  localparam int CONTENT_ALL_MISS = 3;

  localparam int NO_FCLK_RESET = 0;
  localparam int MARK_LOST = 1;
  localparam int IGNORED = 2;
  localparam int IGNORED_OR_REFUSED = 3;
  localparam int REFUSED = 4;

  localparam realtime NEVER = 1.0e15;

  // RUN SETTINGS
  string test_name = "random";
  int unsigned seed = 1;
  real period_argument = 1.0;
  realtime cclk_period = 1.0;
  realtime fclk_period = 0.9997;
  realtime rclk_period = 10.0;
  realtime fclk_offset = 0.37;
  realtime rclk_offset = 1.13;
  realtime run_limit = 100000.0;
  bit clocks_on = 1'b0;
  bit cclk_stopped = 1'b0;
  bit failed = 1'b0;
  string active_case = "";

  // PORTS
  logic cclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;
  logic cclk_rst_n = 1'b0;
  logic fclk_rst_n = 1'b0;
  logic rclk_rst_n = 1'b0;
  logic ing_valid = 1'b0;
  logic ing_first = 1'b0;
  logic [511:0] ing_data = '0;
  logic egr_valid;
  logic egr_ready = 1'b0;
  logic [511:0] egr_data;
  logic [31:0] egr_side;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_done = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_done;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [3:0] ring_node_id = 4'h0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ftc dut (
    .cclk(cclk),
    .fclk(fclk),
    .rclk(rclk),
    .sclk(sclk),
    .cclk_rst_n(cclk_rst_n),
    .fclk_rst_n(fclk_rst_n),
    .rclk_rst_n(rclk_rst_n),
    .ing_valid(ing_valid),
    .ing_first(ing_first),
    .ing_data(ing_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_side(egr_side),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RECORDS OF STIMULUS AND STATE
  class ResetEvent;
    int domain;
    realtime fall;
    realtime rise;
    bit risen;
    longint fall_edges;
    int edges_after_rise;
    realtime service;
  endclass

  class SentFlit;
    int index;
    int content;
    flit_t data;
    int beats;
    int strays;
    int gap;
    int inner_gap[3];
    realtime not_before;
    bit must_accept;
    realtime beat_time[4];
    realtime last_beat_time;
    bit abandoned;
    realtime abandon_time;
    int state;
    bit [7:0] record_tag[SLOTS];
    int record_mark;
    bit record_cleared;
    realtime record_present;
    realtime record_end;

    function new();
      index = -1;
      content = CONTENT_READY;
      data = '0;
      beats = 4;
      strays = 0;
      gap = 0;
      for (int k = 0; k < 3; k++) inner_gap[k] = 0;
      not_before = 0.0;
      must_accept = 1'b0;
      for (int k = 0; k < 4; k++) beat_time[k] = 0.0;
      last_beat_time = 0.0;
      abandoned = 1'b0;
      abandon_time = 0.0;
      state = OPEN;
    endfunction
  endclass

  class PendingApply;
    settings_t settings;
    bit must;
    realtime written;
    realtime taken;
    int records_after;
  endclass

  class ModelOption;
    settings_t settings;
    Dictionary dictionary;
    int consumed;
  endclass

  class DropEvent;
    realtime time_ns;
    int low;
    int high;
  endclass

  class Snapshot;
    realtime command_time;
    realtime clear_time;
    bit [31:0] value[8];
    bit complete;
    bit counted;
  endclass

  // CLOCK EDGES
  longint cclk_edges = 0;
  longint fclk_edges = 0;
  longint rclk_edges = 0;

  // RESETS
  ResetEvent reset_log[$];
  ResetEvent open_reset[3];
  ResetEvent rising[3];
  int reset_counts[3] = '{default: 0};

  // INGRESS
  SentFlit sent[$];
  SentFlit directed[$];
  bit traffic_on = 1'b0;
  bit traffic_busy = 1'b0;
  bit follow_abandon = 1'b0;
  bit predict_on = 1'b0;
  Dictionary predictor = new();
  realtime last_beat0_time = 0.0;
  realtime last_beat3_time = 0.0;

  // TRAFFIC PROFILE
  int gap_low = 0;
  int gap_high = 0;
  int inner_gap_percent = 0;
  int stray_percent = 0;
  int abandon_percent = 0;
  int reuse_percent = 70;
  int churn_percent = 2;
  int skip_every = 0;
  bit known_first_group = 1'b0;
  int code_weight[16] = '{default: 1};
  bit [63:0] field_pool[16][$];

  // MODEL
  Decoder decoder = new();
  ModelOption options[$];
  PendingApply pending[$];
  DropEvent drop_events[$];
  Snapshot snapshots[$];
  bit clear_due = 1'b0;
  realtime clear_due_after = 0.0;
  bit reset_candidate = 1'b0;

  // TRACED RECORDS
  int match_next = 0;
  int matched_count = 0;
  realtime matched_present[$];
  realtime last_record_end = 0.0;
  int cum_epoch = 0;
  int cum_hit[$];
  int cum_conflict[$];
  realtime record_end_time[$];
  int record_end_slots[$];
  longint total_hits = 0;
  longint total_literals = 0;
  longint total_conflicts = 0;
  longint cleared_records = 0;
  longint marked_records = 0;
  longint discarded_records = 0;
  longint latency_checked = 0;
  bit figure_on = 1'b0;
  longint figure_first_edge = -1;
  longint figure_last_edge = -1;
  longint figure_records = 0;

  // TRACE WRITER
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_wait_low = 0;
  int ready_wait_high = 2;
  int ready_wait_target = 0;
  int valid_cycles = 0;
  realtime ready_low_time = 0.0;
  int sweep_offset = 0;
  int sweep_length_index = 0;
  longint sweep_from = -1;
  longint sweep_until = -1;
  int sweep_phase_count[4] = '{default: 0};
  int sweep_lengths[8] = '{1, 3, 5, 6, 7, 8, 9, 12};

  // EGRESS MONITOR
  bit assembling = 1'b0;
  bit [511:0] record_data[$];
  bit [31:0] record_side[$];
  realtime record_present = 0.0;
  realtime record_begin = 0.0;
  longint record_begin_edge = 0;
  bit start_presented = 1'b0;
  realtime start_present_time = 0.0;
  bit held = 1'b0;
  bit [511:0] held_data = '0;
  bit [31:0] held_side = '0;
  realtime previous_negedge = 0.0;
  realtime last_cclk_fall = -1.0;
  longint egress_words = 0;
  realtime last_valid_time = 0.0;

  // RING MASTER
  ring_word_t ring_queue[$];
  int ring_queue_tag[$];
  int ring_next_tag = 1;
  int ring_state[int];
  bit [31:0] ring_result[int];
  realtime ring_time[int];
  bit ring_paused = 1'b0;
  int ring_background_percent = 40;
  ring_word_t ring_driven = '0;
  int ring_driven_tag = 0;
  realtime ring_driven_sample = 0.0;
  bit ring_driven_any = 1'b0;
  ring_word_t ring_last_out = '0;
  bit ring_last_known = 1'b0;
  bit [31:0] shadow_control = CONTROL_RESET;
  bit [31:0] shadow_map0 = SLOT_MAP0_RESET;
  bit [31:0] shadow_map1 = SLOT_MAP1_RESET;
  realtime seen_zero_from = -1.0;
  bit seen_zero_certain = 1'b0;
  bit command_outstanding = 1'b0;
  realtime command_time = 0.0;
  longint ring_checked = 0;
  longint ring_passed = 0;

  // PIN UPDATES
  event reset_drive;
  event ingress_drive;

  class Bench;

    // NEXT PIN VALUES
    bit reset_level[3] = '{default: 1'b0};
    bit beat_valid;
    bit beat_first;
    bit [511:0] beat_data;
    bit ready_level;

    // FAILURES
    function automatic void fail(string check, string message);
      if (failed) return;
      failed = 1'b1;
      if (active_case != "")
        $display("BENCH FAIL [%s] at %0.3f ns (%s): %s", check, $realtime, active_case, message);
      else
        $display("BENCH FAIL [%s] at %0.3f ns: %s", check, $realtime, message);
      $finish;
    endfunction

    // RANDOM DRAWS
    function automatic int random_range(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return int'($urandom % 100) < percent;
    endfunction

    function automatic bit [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    function automatic bit [511:0] random_beat();
      bit [511:0] beat;
      for (int i = 0; i < 16; i++) beat[32 * i +: 32] = $urandom;
      return beat;
    endfunction

    // CLOCKS AND RESETS
    function automatic realtime domain_period(int domain);
      case (domain)
        FCLK: return fclk_period;
        CCLK: return cclk_period;
        default: return rclk_period;
      endcase
    endfunction

    function automatic longint domain_edges(int domain);
      case (domain)
        FCLK: return fclk_edges;
        CCLK: return cclk_edges;
        default: return rclk_edges;
      endcase
    endfunction

    task automatic wait_posedge(int domain);
      case (domain)
        FCLK: @(posedge fclk);
        CCLK: @(posedge cclk);
        default: @(posedge rclk);
      endcase
    endtask

    task automatic wait_cycles(int domain, int cycles);
      repeat (cycles) wait_posedge(domain);
    endtask

    function automatic realtime reset_end(ResetEvent entry);
      return entry.risen ? entry.rise : NEVER;
    endfunction

    function automatic void set_reset_pin(int domain, bit value);
      reset_level[domain] = value;
      -> reset_drive;
    endfunction

    function automatic void assert_reset(int domain);
      ResetEvent entry = new();
      if (open_reset[domain] != null) return;
      entry.domain = domain;
      entry.fall = $realtime;
      entry.rise = 0.0;
      entry.risen = 1'b0;
      entry.fall_edges = domain_edges(domain);
      entry.edges_after_rise = 0;
      entry.service = NEVER;
      reset_log.push_back(entry);
      open_reset[domain] = entry;
      reset_counts[domain]++;
      set_reset_pin(domain, 1'b0);
      reset_fell(domain);
    endfunction

    function automatic void release_reset(int domain);
      if (open_reset[domain] == null) return;
      open_reset[domain].rise = $realtime;
      open_reset[domain].risen = 1'b1;
      rising[domain] = open_reset[domain];
      open_reset[domain] = null;
      set_reset_pin(domain, 1'b1);
      reset_rose(domain);
    endfunction

    // The logic behind a reset pin leaves reset at the third rising edge after
    // the pin rises, so its port takes the fourth. An edge at the very time of
    // the rise is not counted, since the synchronizer may miss it.
    function automatic void count_edge(int domain);
      ResetEvent entry = rising[domain];
      if (entry == null || $realtime <= entry.rise) return;
      entry.edges_after_rise++;
      if (entry.edges_after_rise == 4) begin
        entry.service = $realtime;
        rising[domain] = null;
      end
    endfunction

    // Falls a fraction of a period after a rising edge and stays low for
    // exactly the given number of periods, so that many rising edges.
    task automatic reset_pulse(int domain, int cycles);
      realtime period = domain_period(domain);
      wait_posedge(domain);
      #(period * (0.1 + 0.8 * real'($urandom % 1000) / 1000.0));
      assert_reset(domain);
      #(period * cycles);
      release_reset(domain);
    endtask

    // Latest rise of the ingress-side resets, or 0.
    function automatic realtime ingress_resets_high_since();
      realtime latest = 0.0;
      foreach (reset_log[r])
        if (reset_log[r].domain != RCLK) begin
          if (!reset_log[r].risen) return NEVER;
          if (reset_log[r].rise > latest) latest = reset_log[r].rise;
        end
      return latest;
    endfunction

    // Window in which a reset of fclk or cclk makes a drop or a discard
    // uncertain: from a few cycles before the fall to the end of the
    // re-alignment after the rise.
    function automatic void ingress_window(ResetEvent entry, output realtime start, output realtime finish);
      start = entry.fall - 12.0 * fclk_period;
      finish = reset_end(entry) + 66.0 * fclk_period;
    endfunction

    // 1: the span overlaps a window. 2: a window starts after the span and
    // before the later time. 0: neither.
    function automatic int reset_relation(realtime first, realtime last, realtime later, output bit fclk_involved);
      int relation = 0;
      fclk_involved = 1'b0;
      foreach (reset_log[r]) begin
        realtime start;
        realtime finish;
        if (reset_log[r].domain == RCLK) continue;
        ingress_window(reset_log[r], start, finish);
        if (start <= last && finish >= first) return 1;
        if (start > last && start < later) begin
          relation = 2;
          if (reset_log[r].domain == FCLK) fclk_involved = 1'b1;
        end
      end
      return relation;
    endfunction

    function automatic bit core_reset_related(realtime first, realtime last, realtime later);
      foreach (reset_log[r]) begin
        realtime start;
        realtime finish;
        if (reset_log[r].domain != CCLK) continue;
        ingress_window(reset_log[r], start, finish);
        if (start <= last && finish >= first) return 1'b1;
        if (start > last && start < later) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Effect of the front-end resets that fell before the later time on a
    // flit whose beat 0 came at the first time. A flit from before a reset
    // loses its place in the drop mark. One whose beat 0 came while the pin
    // was low was never seen, and one from the end of the synchronizer to
    // the re-alignment was refused.
    function automatic int fclk_reset_effect(realtime first, realtime later);
      int effect = NO_FCLK_RESET;
      foreach (reset_log[r]) begin
        ResetEvent entry = reset_log[r];
        if (entry.domain != FCLK || entry.fall >= later) continue;
        if (first < entry.fall + 5.0 * fclk_period) return MARK_LOST;
        if (first < reset_end(entry)) effect = IGNORED;
        else if (first < entry.service - 0.25 * fclk_period) effect = IGNORED_OR_REFUSED;
        else if (first < reset_end(entry) + 66.0 * fclk_period) effect = REFUSED;
        else effect = NO_FCLK_RESET;
      end
      return effect;
    endfunction

    function automatic bit reset_near(int domain, realtime first, realtime last, realtime margin);
      foreach (reset_log[r])
        if (reset_log[r].domain == domain && reset_log[r].fall <= last && reset_end(reset_log[r]) + margin >= first)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic bit any_ingress_reset_near(realtime first, realtime last);
      return reset_near(FCLK, first, last, 66.0 * fclk_period) || reset_near(CCLK, first, last, 66.0 * fclk_period);
    endfunction

    // STIMULUS
    function automatic bit [63:0] new_field(int code);
      bit [63:0] field = random64();
      field[3:0] = 4'(code);
      return field;
    endfunction

    function automatic void set_pool(int code, int size);
      field_pool[code].delete();
      repeat (size) field_pool[code].push_back(new_field(code));
    endfunction

    function automatic void set_pools(int size_low, int size_high);
      for (int c = 0; c < 16; c++) set_pool(c, random_range(size_low, size_high));
    endfunction

    function automatic void set_code_weights(int bank_weight, int other_weight);
      for (int c = 0; c < 16; c++) code_weight[c] = c < BANKS ? bank_weight : other_weight;
    endfunction

    function automatic int pick_code();
      int total = 0;
      int pick;
      for (int c = 0; c < 16; c++) total += code_weight[c];
      pick = int'($urandom % total);
      for (int c = 0; c < 16; c++) begin
        if (pick < code_weight[c]) return c;
        pick -= code_weight[c];
      end
      return 15;
    endfunction

    function automatic bit [63:0] pick_field(int code);
      if (field_pool[code].size() > 0 && chance(reuse_percent)) begin
        int i = int'($urandom % field_pool[code].size());
        if (chance(churn_percent)) field_pool[code][i] = new_field(code);
        return field_pool[code][i];
      end
      return new_field(code);
    endfunction

    function automatic flit_t random_flit();
      flit_t flit;
      for (int i = 0; i < 64; i++) flit[32 * i +: 32] = $urandom;
      for (int s = 0; s < SLOTS; s++) flit[8 * (2 + 16 * s) +: 64] = pick_field(pick_code());
      if (known_first_group)
        for (int s = 0; s < GROUP_SLOTS; s++)
          flit[8 * (2 + 16 * s) +: 64] = field_pool[s][$urandom % field_pool[s].size()];
      return flit;
    endfunction

    function automatic flit_t all_miss_flit();
      flit_t flit;
      for (int i = 0; i < 64; i++) flit[32 * i +: 32] = $urandom;
      for (int s = 0; s < SLOTS; s++) flit[8 * (2 + 16 * s) +: 64] = new_field(random_range(0, 15));
      return flit;
    endfunction

    // Every slot takes a field that the generator's copy of the banks holds.
    function automatic flit_t all_hit_flit();
      flit_t flit;
      for (int i = 0; i < 64; i++) flit[32 * i +: 32] = $urandom;
      for (int s = 0; s < SLOTS; s++) begin
        int bank = random_range(0, BANKS - 1);
        int entry = random_range(0, ENTRIES - 1);
        for (int tries = 0; tries < BANKS * ENTRIES && !predictor.valid[bank][entry]; tries++) begin
          entry++;
          if (entry == ENTRIES) begin
            entry = 0;
            bank = (bank + 1) % BANKS;
          end
        end
        if (predictor.valid[bank][entry])
          flit[8 * (2 + 16 * s) +: 64] = predictor.field[bank][entry];
      end
      return flit;
    endfunction

    function automatic SentFlit make_item(int content);
      SentFlit item = new();
      item.content = content;
      if (content == CONTENT_READY) item.data = random_flit();
      return item;
    endfunction

    function automatic SentFlit random_item();
      SentFlit item = make_item(CONTENT_RANDOM);
      item.gap = random_range(gap_low, gap_high);
      if (skip_every > 0 && sent.size() % skip_every == skip_every - 1) item.gap++;
      for (int k = 0; k < 3; k++) item.inner_gap[k] = chance(inner_gap_percent) ? random_range(1, 3) : 0;
      item.strays = chance(stray_percent) ? random_range(1, 2) : 0;
      item.beats = chance(abandon_percent) ? random_range(1, 3) : 4;
      return item;
    endfunction

    // INGRESS DRIVER
    task automatic fclk_idle();
      @(negedge fclk);
      beat_valid = 1'b0;
      beat_first = 1'b0;
      beat_data = random_beat();
      -> ingress_drive;
    endtask

    task automatic fclk_beat(bit first, bit [511:0] data, output realtime sampled);
      @(negedge fclk);
      beat_valid = 1'b1;
      beat_first = first;
      beat_data = data;
      -> ingress_drive;
      sampled = $realtime + fclk_period / 2.0;
    endtask

    task automatic send_item(SentFlit item);
      realtime sampled;
      if (follow_abandon) item.strays = 0;
      repeat (item.strays) fclk_beat(1'b0, random_beat(), sampled);
      repeat (item.gap) fclk_idle();
      while ($realtime + fclk_period < item.not_before - 0.001) fclk_idle();

      for (int k = 0; k < item.beats; k++) begin
        if (k > 0) repeat (item.inner_gap[k - 1]) fclk_idle();
        if (k == 0) begin
          if (item.content == CONTENT_RANDOM) item.data = random_flit();
          else if (item.content == CONTENT_ALL_HIT) item.data = all_hit_flit();
          else if (item.content == CONTENT_ALL_MISS) item.data = all_miss_flit();
          item.index = sent.size();
          item.data[15:0] = 16'(item.index);
          if (predict_on && item.beats == 4) void'(encode_flit(item.data, reset_settings(), predictor));
        end
        fclk_beat(k == 0, item.data[512 * k +: 512], sampled);
        item.beat_time[k] = sampled;
        item.last_beat_time = sampled;
        if (k == 0) begin
          if (sent.size() > 0 && sent[sent.size() - 1].abandoned)
            sent[sent.size() - 1].abandon_time = sampled;
          sent.push_back(item);
          last_beat0_time = sampled;
        end
        if (k == 3) last_beat3_time = sampled;
      end
      item.abandoned = item.beats < 4;
      follow_abandon = item.abandoned;
    endtask

    task automatic wait_traffic_idle();
      while (directed.size() > 0 || traffic_busy || follow_abandon) fclk_idle_wait();
    endtask

    task automatic fclk_idle_wait();
      @(negedge fclk);
    endtask

    task automatic send_directed(SentFlit item);
      directed.push_back(item);
    endtask

    // TRACE WRITER
    function automatic bit choose_ready(bit valid, bit new_start);
      case (ready_mode)
        READY_ALWAYS: return 1'b1;
        READY_LOW: return 1'b0;
        READY_RANDOM: return chance(ready_percent);
        READY_WAIT: begin
          if (!valid) begin
            valid_cycles = 0;
            return 1'b0;
          end
          if (valid_cycles >= ready_wait_target) begin
            valid_cycles = 0;
            ready_wait_target = random_range(ready_wait_low, ready_wait_high);
            return 1'b1;
          end
          valid_cycles++;
          return 1'b0;
        end
        READY_SWEEP: begin
          if (new_start && cclk_edges >= sweep_until) begin
            sweep_from = cclk_edges + sweep_offset;
            sweep_until = sweep_from + sweep_lengths[sweep_length_index];
            sweep_phase_count[sweep_offset % 4]++;
            sweep_offset++;
            if (sweep_offset == 16) begin
              sweep_offset = 0;
              sweep_length_index = (sweep_length_index + 1) % 8;
            end
          end
          return !(cclk_edges >= sweep_from && cclk_edges < sweep_until);
        end
        default: return 1'b1;
      endcase
    endfunction

    // EGRESS MONITOR
    function automatic void egress_step();
      bit valid = (egr_valid === 1'b1);
      bit [511:0] data = egr_data;
      bit [31:0] side = egr_side;
      bit ready;
      bit new_start;
      bit in_reset = (cclk_rst_n !== 1'b1);
      longint since_fall = in_reset && open_reset[CCLK] != null ? cclk_edges - open_reset[CCLK].fall_edges : 0;
      bit ready_taken = 1'b1;

      // egr_ready counts from the fourth rising edge after a core reset
      if (!in_reset && rising[CCLK] != null)
        if (rising[CCLK].edges_after_rise < 3) ready_taken = 1'b0;

      if (cclk_edges < 6) begin
        ready_level = 1'b0;
        held = 1'b0;
        previous_negedge = $realtime;
        return;
      end

      if (in_reset && since_fall >= 4) begin
        if (valid) fail("R6 reset-valid", "egr_valid is 1 four cycles after cclk_rst_n fell");
        if (assembling) begin
          assembling = 1'b0;
          discarded_records++;
        end
        start_presented = 1'b0;
      end

      if (held && !in_reset && last_cclk_fall < previous_negedge) begin
        if (!valid)
          fail("hold", "egr_valid fell while egr_ready was low");
        else if (data != held_data || side != held_side)
          fail("hold", $sformatf("word changed while egr_ready was low: side %08h became %08h", held_side, side));
      end

      new_start = valid && side[15] && !start_presented;
      if (new_start) begin
        start_presented = 1'b1;
        start_present_time = $realtime;
      end
      ready = choose_ready(valid, new_start);
      ready_level = ready;
      if (!ready) ready_low_time = $realtime;
      if (valid) last_valid_time = $realtime;

      if (valid && ready && ready_taken) begin
        if (side[15]) start_presented = 1'b0;
        accept_word(data, side, $realtime + cclk_period / 2.0);
      end
      held = valid && !(ready && ready_taken);
      held_data = data;
      held_side = side;
      previous_negedge = $realtime;
    endfunction

    function automatic void accept_word(bit [511:0] data, bit [31:0] side, realtime moved);
      egress_words++;
      if (side[15]) begin
        if (assembling) begin
          if (last_cclk_fall > record_begin) discarded_records++;
          else fail("structure", $sformatf("record start after %0d words of a record without its end (header %04h)", record_data.size(), record_side[0][31:16]));
        end
        assembling = 1'b1;
        record_data.delete();
        record_side.delete();
        record_present = start_present_time;
        record_begin = moved;
        record_begin_edge = cclk_edges + 1;
      end else if (!assembling) begin
        fail("structure", $sformatf("word without a record start, side %08h", side));
        return;
      end
      record_data.push_back(data);
      record_side.push_back(side);
      if (record_data.size() > 4) fail("structure", "record longer than four words");
      if (side[7]) begin
        assembling = 1'b0;
        check_record(moved);
      end
    endfunction

    // RECORD CHECKS
    function automatic int find_flit(bit [15:0] header);
      for (int i = match_next; i < sent.size(); i++)
        if (sent[i].data[15:0] == header) return i;
      return -1;
    endfunction

    function automatic int presented_before(realtime limit);
      int low = 0;
      int high = matched_present.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (matched_present[middle] < limit) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function automatic void add_drop(realtime time_ns, int low, int high);
      DropEvent entry = new();
      entry.time_ns = time_ns;
      entry.low = low;
      entry.high = high;
      drop_events.push_back(entry);
    endfunction

    function automatic string word_difference(TraceRecord expected);
      if (expected.data.size() != record_data.size())
        return $sformatf("%0d words, expected %0d", record_data.size(), expected.data.size());
      for (int w = 0; w < record_data.size(); w++) begin
        if (record_side[w] != expected.side[w])
          return $sformatf("word %0d side %08h, expected %08h", w, record_side[w], expected.side[w]);
        for (int i = 0; i < WORD_BYTES; i++)
          if (record_data[w][8 * i +: 8] != expected.data[w][8 * i +: 8])
            return $sformatf("word %0d byte %0d (record byte %0d) is %02h, expected %02h",
                             w, i, WORD_BYTES * w + i, record_data[w][8 * i +: 8], expected.data[w][8 * i +: 8]);
      end
      return "";
    endfunction

    function automatic string try_settings(flit_t flit, settings_t settings, bit cleared, int mark, Dictionary dictionary);
      Encoding encoding = encode_flit(flit, settings, dictionary);
      TraceRecord expected = pack_record(encoding, flit[15:0], cleared, mark);
      return word_difference(expected);
    endfunction

    // A record that egress still offers in the four cycles after a core reset
    // falls was encoded, and counted, before the reset.
    function automatic int record_epoch(realtime present);
      int epoch = 0;
      foreach (reset_log[r])
        if (reset_log[r].domain == CCLK && reset_log[r].fall + 4.0 * cclk_period < present) epoch++;
      return epoch;
    endfunction

    function automatic void check_record(realtime moved);
      int words = record_data.size();
      bit [15:0] header = record_side[0][31:16];
      bit [7:0] bytes[$];
      bit cleared;
      int mark;
      int index;
      int mark_low = 0;
      int mark_high = 0;
      SentFlit flit;
      string difference;
      string content_check;
      bit after_reset;

      // STRUCTURE
      if (words < 3) fail("structure", $sformatf("record of %0d words, header %04h", words, header));
      for (int w = 0; w < words; w++) begin
        bit [31:0] side = record_side[w];
        int count = int'(side[14:8]);
        if (side[31:16] != header) fail("structure", $sformatf("word %0d header %04h differs from %04h", w, side[31:16], header));
        if (side[15] != (w == 0)) fail("structure", $sformatf("word %0d start bit %0d", w, side[15]));
        if (side[7] != (w == words - 1)) fail("structure", $sformatf("word %0d end bit %0d", w, side[7]));
        if (count < 1 || count > WORD_BYTES) fail("structure", $sformatf("word %0d count %0d", w, count));
        if (w < words - 1 && count != WORD_BYTES) fail("R2 structure", $sformatf("word %0d of %0d holds %0d bytes", w, words, count));
        if (w < words - 1 && side[6:0] != 0) fail("structure", $sformatf("word %0d status %02h before the last word", w, side[6:0]));
        for (int i = 0; i < WORD_BYTES; i++) begin
          if (i < count) bytes.push_back(record_data[w][8 * i +: 8]);
          else if (record_data[w][8 * i +: 8] != 8'h00)
            fail("structure", $sformatf("word %0d byte %0d above the count %0d is %02h", w, i, count, record_data[w][8 * i +: 8]));
        end
      end
      if (failed) return;
      if (bytes.size() < MIN_RECORD_BYTES || bytes.size() > MAX_RECORD_BYTES)
        fail("structure", $sformatf("record of %0d bytes", bytes.size()));
      cleared = record_side[words - 1][6];
      mark = int'(record_side[words - 1][5:0]);

      // ORDER
      index = find_flit(header);
      if (index < 0) begin
        fail("R5 order", $sformatf("record header %04h matches no flit after flit %0d: lost, duplicated, reordered or spliced", header, match_next - 1));
        return;
      end
      flit = sent[index];
      if (flit.abandoned) fail("order", $sformatf("record of flit %0d, which was abandoned after %0d beats", index, flit.beats));

      // DROPS BEFORE THIS RECORD
      for (int j = match_next; j < index; j++) begin
        SentFlit skipped = sent[j];
        realtime first = skipped.beat_time[0];
        realtime last = skipped.abandoned ? skipped.abandon_time : skipped.last_beat_time;
        realtime drop_time = skipped.abandoned ? skipped.abandon_time : first;
        bit fclk_involved;
        int relation = reset_relation(first, last, flit.beat_time[0], fclk_involved);
        int effect = core_reset_related(first, last, flit.beat_time[0]) ? NO_FCLK_RESET : fclk_reset_effect(first, flit.beat_time[0]);
        skipped.state = SKIPPED;
        if (skipped.must_accept)
          fail("recovery", $sformatf("flit %0d, beat 0 at %0.3f ns after the re-alignment time, was not traced", j, first));
        if (effect == MARK_LOST) begin
          add_drop(drop_time, 0, 1);
        end else if (effect == IGNORED_OR_REFUSED) begin
          mark_high++;
          add_drop(drop_time, 0, 1);
        end else if (effect == REFUSED) begin
          mark_low++;
          mark_high++;
          add_drop(drop_time, 0, 1);
        end else if (effect == IGNORED) begin
          // never seen by the block
        end else if (relation == 1) begin
          mark_high++;
          add_drop(drop_time, 0, 1);
        end else if (relation == 2) begin
          if (!fclk_involved) mark_high++;
          add_drop(drop_time, 0, 1);
        end else begin
          if (!skipped.abandoned) begin
            int waiting = matched_count - presented_before(first - 10.0);
            if (waiting < BUFFER_WAITING)
              fail("drop", $sformatf("flit %0d dropped at %0.3f ns while at most %0d flits can have been waiting", j, first, waiting));
          end
          mark_low++;
          mark_high++;
          add_drop(drop_time, 1, 1);
        end
      end
      if (mark_low > MARK_LIMIT) mark_low = MARK_LIMIT;
      if (mark_high > MARK_LIMIT) mark_high = MARK_LIMIT;
      if (mark < mark_low || mark > mark_high)
        fail("R3 drop-mark", $sformatf("record of flit %0d marks %0d dropped flits, expected %0d to %0d", index, mark, mark_low, mark_high));
      if (mark > 0) marked_records++;

      // ACCEPTED DURING A RESET
      foreach (reset_log[r]) begin
        ResetEvent entry = reset_log[r];
        if (entry.domain == FCLK) begin
          for (int k = 0; k < 4; k++)
            if (flit.beat_time[k] >= entry.fall + 5.0 * fclk_period && flit.beat_time[k] < reset_end(entry))
              fail("R5 reset-accept", $sformatf("flit %0d traced although its beat %0d came while fclk_rst_n was low", index, k));
        end else if (entry.domain == CCLK) begin
          if (flit.beat_time[0] >= entry.fall + 5.0 * cclk_period + 4.0 * fclk_period && flit.beat_time[0] < reset_end(entry))
            fail("reset-accept", $sformatf("flit %0d traced although its beat 0 came while cclk_rst_n was low", index));
        end
      end

      // DECODE
      after_reset = reset_candidate && record_present > clear_due_after;
      if (clear_due && record_present > clear_due_after) content_check = "R6 first record after a core reset";
      else if (cleared) content_check = "R4 first record after an apply";
      else content_check = "record";
      if (cleared) decoder.clear();
      if (!decoder.decode(bytes)) fail({content_check, " decode"}, $sformatf("flit %0d: %s", index, decoder.error));
      for (int s = 0; s < SLOTS && !failed; s++)
        if (decoder.decoded_field[s] != slot_field(flit.data, s) || decoder.decoded_other[s] != slot_other(flit.data, s))
          fail({content_check, " content"}, $sformatf("flit %0d slot %0d decodes to %016h %016h, sent %016h %016h", index, s,
                                    decoder.decoded_field[s], decoder.decoded_other[s], slot_field(flit.data, s), slot_other(flit.data, s)));
      if (failed) return;

      // MODEL
      // Each option is one reading of which settings the core holds. Two
      // readings survive a cleared record when both encode it alike.
      if (cleared) begin
        ModelOption next[$];
        string first_difference = "";
        cleared_records++;
        foreach (options[o]) begin
          for (int p = pending.size() - 1; p >= options[o].consumed; p--) begin
            if (pending[p].written >= record_present) continue;
            add_option(next, flit.data, pending[p].settings, p + 1, mark, first_difference);
          end
          if (after_reset) add_option(next, flit.data, reset_settings(), options[o].consumed, mark, first_difference);
        end
        if (next.size() == 0) begin
          if (first_difference == "")
            fail("R4 config", $sformatf("record of flit %0d has the cleared mark, but no apply command or core reset came before it", index));
          else
            fail(content_check, $sformatf("cleared record of flit %0d (%0d apply commands, reset settings %0s): %s",
                                        index, pending.size() - options[0].consumed, after_reset ? "possible" : "excluded", first_difference));
          return;
        end
        options = next;
        if (after_reset) begin
          clear_due = 1'b0;
          reset_candidate = 1'b0;
        end
      end else begin
        ModelOption next[$];
        string first_difference = "";
        if (clear_due && record_present > clear_due_after)
          fail("R6 reset-clear", $sformatf("first record after the core reset (flit %0d) lacks the cleared mark", index));
        foreach (options[o]) begin
          Dictionary dictionary = new();
          dictionary.copy_from(options[o].dictionary);
          difference = try_settings(flit.data, options[o].settings, 1'b0, mark, dictionary);
          if (difference == "") begin
            options[o].dictionary = dictionary;
            next.push_back(options[o]);
          end else if (first_difference == "") begin
            first_difference = $sformatf("with %s: %s", settings_text(options[o].settings), difference);
          end
        end
        if (next.size() == 0) begin
          fail(content_check, $sformatf("record of flit %0d %s", index, first_difference));
          return;
        end
        options = next;
      end

      foreach (pending[p]) begin
        if (p >= taken_applies() && pending[p].must && pending[p].taken > 0.0 && record_present > pending[p].taken) begin
          pending[p].records_after++;
          if (pending[p].records_after > 6)
            fail("R4 config", $sformatf("apply command written at %0.3f ns not seen in the six records after busy cleared", pending[p].written));
        end
      end

      // BOOKKEEPING
      flit.state = TRACED;
      for (int s = 0; s < SLOTS; s++) flit.record_tag[s] = bytes_tag(bytes, s);
      flit.record_mark = mark;
      flit.record_cleared = cleared;
      flit.record_present = record_present;
      flit.record_end = moved;
      match_next = index + 1;
      matched_count++;
      matched_present.push_back(record_present);

      begin
        int epoch = record_epoch(record_present);
        if (epoch > cum_epoch) begin
          evaluate_counts(cum_epoch);
          cum_epoch = epoch;
          cum_hit.delete();
          cum_conflict.delete();
          record_end_time.delete();
          record_end_slots.delete();
        end
        if (epoch == cum_epoch) begin
          if (cum_hit.size() == 0) begin
            cum_hit.push_back(0);
            cum_conflict.push_back(0);
          end
          for (int s = 0; s < SLOTS; s++) begin
            bit [7:0] tag = bytes_tag(bytes, s);
            cum_hit.push_back(cum_hit[cum_hit.size() - 1] + (tag[4] ? 1 : 0));
            cum_conflict.push_back(cum_conflict[cum_conflict.size() - 1] + (tag[7:5] == 3'd7 ? 1 : 0));
            if (tag[4]) total_hits++;
            else total_literals++;
            if (tag[7:5] == 3'd7) total_conflicts++;
          end
          record_end_time.push_back(moved);
          record_end_slots.push_back(cum_hit.size() - 1);
        end
      end

      // LATENCY
      if (flit.beat_time[3] > last_record_end && ready_low_time < flit.beat_time[3] &&
          !any_ingress_reset_near(flit.beat_time[3] - 200.0, moved)) begin
        latency_checked++;
        if (moved - flit.beat_time[3] > 25.0 * cclk_period)
          fail("latency", $sformatf("flit %0d: last word %0.3f ns after beat 3 on an idle core", index, moved - flit.beat_time[3]));
      end
      last_record_end = moved;

      if (figure_on) begin
        if (figure_first_edge < 0) figure_first_edge = record_begin_edge;
        figure_last_edge = record_begin_edge;
        figure_records++;
      end
    endfunction

    function automatic void add_option(ref ModelOption next[$], input flit_t flit, input settings_t settings, input int consumed,
                                       input int mark, ref string first_difference);
      ModelOption option = new();
      string difference;
      foreach (next[n]) if (next[n].settings == settings && next[n].consumed == consumed) return;
      option.settings = settings;
      option.consumed = consumed;
      option.dictionary = new();
      difference = try_settings(flit, settings, 1'b1, mark, option.dictionary);
      if (difference == "") next.push_back(option);
      else if (first_difference == "") first_difference = $sformatf("with %s: %s", settings_text(settings), difference);
    endfunction

    // Apply commands that some reading of the trace has used up.
    function automatic int taken_applies();
      int most = 0;
      foreach (options[o]) if (options[o].consumed > most) most = options[o].consumed;
      return most;
    endfunction

    // Tag of slot s, found by walking the record.
    function automatic bit [7:0] bytes_tag(bit [7:0] bytes[$], int slot);
      int position = 0;
      for (int s = 0; s < slot; s++) position += bytes[position][4] ? 9 : 17;
      return bytes[position];
    endfunction

    // COUNTER SNAPSHOTS
    // Snapshot registers may read any value while the core is in reset.
    function automatic bit core_reset_near(realtime sample);
      foreach (reset_log[r])
        if (reset_log[r].domain == CCLK && sample >= reset_log[r].fall && sample < reset_end(reset_log[r]) + 15.0 * rclk_period)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic bit snapshot_near_core_reset(Snapshot snap);
      foreach (reset_log[r])
        if (reset_log[r].domain == CCLK && reset_log[r].fall < snap.clear_time + 20.0 * rclk_period &&
            reset_end(reset_log[r]) + 100.0 > snap.command_time - 10.0)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic void evaluate_counts(int epoch);
      foreach (snapshots[n]) begin
        Snapshot snap = snapshots[n];
        longint hits;
        longint literals;
        longint conflicts;
        int slots;
        int least = 0;
        if (!snap.complete || snap.counted) continue;
        if (record_epoch(snap.command_time) != epoch) continue;
        snap.counted = 1'b1;
        if (snapshot_near_core_reset(snap)) continue;
        hits = {snap.value[1], snap.value[0]};
        literals = {snap.value[3], snap.value[2]};
        conflicts = {snap.value[5], snap.value[4]};
        foreach (record_end_time[r])
          if (record_end_time[r] < snap.command_time) least = record_end_slots[r];
        slots = int'(hits + literals);
        if (cum_hit.size() == 0) begin
          cum_hit.push_back(0);
          cum_conflict.push_back(0);
        end
        if (slots < least || slots >= cum_hit.size() || cum_hit[slots] != hits || cum_conflict[slots] != conflicts)
          fail("snapshot", $sformatf("snapshot at %0.3f ns: hit %0d literal %0d conflict %0d matches no slot boundary at or after slot %0d (of %0d)",
                                     snap.command_time, hits, literals, conflicts, least, cum_hit.size() - 1));
      end
    endfunction

    function automatic void evaluate_drops();
      foreach (snapshots[n]) begin
        Snapshot snap = snapshots[n];
        longint dropped;
        longint low = 0;
        longint high = 0;
        realtime base_fall = -1.0;
        realtime base_rise = -1.0;
        if (!snap.complete || snapshot_near_core_reset(snap)) continue;
        dropped = {snap.value[7], snap.value[6]};
        foreach (reset_log[r])
          if (reset_log[r].domain == CCLK && reset_log[r].fall < snap.command_time) begin
            base_fall = reset_log[r].fall;
            base_rise = reset_end(reset_log[r]);
          end
        foreach (drop_events[e]) begin
          DropEvent entry = drop_events[e];
          if (entry.time_ns < base_fall) continue;
          if (entry.time_ns <= base_rise + 9.0 * cclk_period) high += entry.high;
          else if (entry.time_ns <= snap.command_time - 9.0 * cclk_period) begin
            low += entry.low;
            high += entry.high;
          end else if (entry.time_ns <= snap.clear_time) high += entry.high;
        end
        if (dropped < low || dropped > high)
          fail("R3 drop-count", $sformatf("snapshot at %0.3f ns: dropped-flit counter %0d, expected %0d to %0d", snap.command_time, dropped, low, high));
      end
    endfunction

    // RING MASTER
    function automatic ring_word_t background_word();
      ring_word_t word;
      word.valid = chance(ring_background_percent);
      word.write = chance(50);
      word.done = chance(30);
      word.addr = 16'($urandom);
      word.data = $urandom;
      if (word.valid && !word.done && word.addr[15:12] == ring_node_id) word.addr[15:12] = ring_node_id + 4'd1;
      if (!word.valid && chance(20)) word.addr = {ring_node_id, CONTROL_OFFSET};
      return word;
    endfunction

    function automatic int ring_expectation(realtime sample);
      int expectation = PERFORMED;
      foreach (reset_log[r])
        if (reset_log[r].domain == RCLK) begin
          realtime fall = reset_log[r].fall;
          if (sample >= fall + 5.0 * rclk_period && sample < reset_end(reset_log[r])) return LOST;
          if (sample >= fall && sample < fall + 5.0 * rclk_period && sample < reset_end(reset_log[r])) expectation = UNCERTAIN;
          else if (reset_log[r].risen && sample >= reset_log[r].rise && sample < reset_log[r].service - 0.25 * rclk_period &&
                   expectation == PERFORMED)
            expectation = EARLY;
        end
      return expectation;
    endfunction

    function automatic void check_register_read(bit [11:0] offset, bit [31:0] data, realtime sample);
      bit [31:0] expected;
      case (offset)
        ID_OFFSET: expected = ID_VALUE;
        CONTROL_OFFSET: expected = shadow_control;
        SLOT_MAP0_OFFSET: expected = shadow_map0;
        SLOT_MAP1_OFFSET: expected = shadow_map1;
        STATUS_OFFSET: begin
          check_status(data, sample);
          return;
        end
        HIT_LO_OFFSET, LITERAL_LO_OFFSET, CONFLICT_LO_OFFSET, DROP_LO_OFFSET: return;
        HIT_HI_OFFSET, LITERAL_HI_OFFSET, CONFLICT_HI_OFFSET, DROP_HI_OFFSET: begin
          if (core_reset_near(sample)) return;
          expected = 32'h0;
        end
        default: expected = 32'h0;
      endcase
      if (data != expected)
        fail("register", $sformatf("read of offset %03h gave %08h, expected %08h", offset, data, expected));
    endfunction

    // A core reset that the ring node sees only while it is in reset itself
    // may or may not set STATUS.core_reset_seen.
    function automatic bit ring_reset_overlaps(realtime first, realtime last);
      foreach (reset_log[r])
        if (reset_log[r].domain == RCLK && reset_log[r].fall <= last && reset_log[r].service >= first)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic void check_status(bit [31:0] data, realtime sample);
      bit in_reset_expected = 1'b0;
      bit in_reset_known = 1'b1;
      bit seen_expected = 1'b0;
      bit seen_known = seen_zero_from >= 0.0 && seen_zero_certain;
      if (data[31:3] != 0) fail("register", $sformatf("STATUS reads %08h", data));
      foreach (reset_log[r])
        if (reset_log[r].domain == CCLK) begin
          realtime fall = reset_log[r].fall;
          realtime rise = reset_end(reset_log[r]);
          if (sample >= fall + 4.0 * rclk_period && sample < rise) in_reset_expected = 1'b1;
          else if (sample >= fall && sample < rise + 15.0 * rclk_period) in_reset_known = 1'b0;
          if (fall > seen_zero_from - rclk_period) begin
            if (ring_reset_overlaps(fall - rclk_period, rise + 15.0 * rclk_period)) begin
              seen_known = 1'b0;
            end else if (reset_log[r].risen && sample > rise + 15.0 * rclk_period) begin
              seen_expected = 1'b1;
              seen_known = 1'b1;
            end else if (sample >= fall - rclk_period) begin
              seen_known = 1'b0;
            end
          end
        end
      if (data[STATUS_CORE_IN_RESET] && !data[STATUS_CORE_RESET_SEEN])
        fail("register", "STATUS.core_reset_seen is 0 while STATUS.core_in_reset is 1");
      if (in_reset_known && data[STATUS_CORE_IN_RESET] != in_reset_expected)
        fail("register", $sformatf("STATUS.core_in_reset is %0d, expected %0d", data[STATUS_CORE_IN_RESET], in_reset_expected));
      if (seen_known && data[STATUS_CORE_RESET_SEEN] != seen_expected)
        fail("register", $sformatf("STATUS.core_reset_seen is %0d, expected %0d", data[STATUS_CORE_RESET_SEEN], seen_expected));
    endfunction

    function automatic void register_written(bit [11:0] offset, bit [31:0] data, realtime sample);
      case (offset)
        CONTROL_OFFSET: shadow_control = data & CONTROL_MASK;
        SLOT_MAP0_OFFSET: shadow_map0 = data & SLOT_MAP_MASK;
        SLOT_MAP1_OFFSET: shadow_map1 = data & SLOT_MAP_MASK;
        STATUS_OFFSET: if (data[STATUS_CORE_RESET_SEEN]) begin
          seen_zero_from = sample;
          seen_zero_certain = !core_reset_near(sample);
        end
        default: ;
      endcase
    endfunction

    function automatic void ring_judge();
      ring_word_t word = ring_driven;
      ring_word_t out;
      int expectation = ring_expectation(ring_driven_sample);
      bit addressed = word.valid && !word.done && word.addr[15:12] == ring_node_id;
      out.valid = (ring_out_valid === 1'b1);
      out.write = ring_out_write;
      out.done = ring_out_done;
      out.addr = ring_out_addr;
      out.data = ring_out_data;

      // Before the fourth edge after a ring reset a word is lost or handled,
      // and ring_out_valid tells which.
      if (expectation == EARLY) expectation = out.valid ? PERFORMED : LOST;

      if (expectation == LOST) begin
        if (out.valid) fail("ring", "ring_out_valid is 1 while rclk_rst_n is low");
      end else if (expectation == UNCERTAIN) begin
        if (addressed && word.write && word.addr[11:0] == COMMAND_OFFSET && word.data[0])
          add_possible_apply(ring_driven_sample);
        if (addressed && word.write && word.addr[11:0] == STATUS_OFFSET && word.data[STATUS_CORE_RESET_SEEN]) begin
          seen_zero_from = ring_driven_sample;
          seen_zero_certain = 1'b0;
        end
      end else if (expectation == PERFORMED) begin
        ring_checked++;
        if (addressed) begin
          if (!out.valid || !out.done || out.write != word.write || out.addr != word.addr)
            fail("ring", $sformatf("access to %04h (write %0d) came back as valid %0d done %0d write %0d addr %04h",
                                   word.addr, word.write, out.valid, out.done, out.write, out.addr));
          else if (!word.write) check_register_read(word.addr[11:0], out.data, ring_driven_sample);
          else begin
            register_written(word.addr[11:0], word.data, ring_driven_sample);
            if (word.addr[11:0] == COMMAND_OFFSET && word.data[1:0] != 0 && !command_outstanding)
              command_performed(word.data, ring_driven_sample);
          end
        end else if (word.valid) begin
          ring_passed++;
          if (out != word)
            fail("ring", $sformatf("passing word %0d/%0d/%0d %04h %08h came back as %0d/%0d/%0d %04h %08h",
                                   word.valid, word.write, word.done, word.addr, word.data,
                                   out.valid, out.write, out.done, out.addr, out.data));
        end else if (out.valid || (ring_last_known &&
                     {out.write, out.done, out.addr, out.data} != {ring_last_out.write, ring_last_out.done, ring_last_out.addr, ring_last_out.data})) begin
          fail("ring", $sformatf("after invalid word %0d/%0d %04h %08h the output went from %0d/%0d/%0d %04h %08h to %0d/%0d/%0d %04h %08h",
                                 word.write, word.done, word.addr, word.data,
                                 ring_last_out.valid, ring_last_out.write, ring_last_out.done, ring_last_out.addr, ring_last_out.data,
                                 out.valid, out.write, out.done, out.addr, out.data));
        end
      end
      ring_last_out = out;
      ring_last_known = 1'b1;

      if (ring_driven_tag != 0) begin
        ring_state[ring_driven_tag] = expectation;
        ring_result[ring_driven_tag] = out.data;
        ring_time[ring_driven_tag] = ring_driven_sample;
      end
    endfunction

    function automatic void ring_step();
      ring_word_t word;
      int tag = 0;
      if (ring_driven_any) ring_judge();
      if (!ring_paused && ring_queue.size() > 0) begin
        word = ring_queue.pop_front();
        tag = ring_queue_tag.pop_front();
      end else begin
        word = background_word();
      end
      ring_driven = word;
      ring_driven_tag = tag;
      ring_driven_sample = $realtime + rclk_period / 2.0;
      ring_driven_any = 1'b1;
    endfunction

    function automatic int ring_issue(bit write, bit [11:0] offset, bit [31:0] data);
      ring_word_t word;
      int tag = ring_next_tag++;
      word.valid = 1'b1;
      word.write = write;
      word.done = 1'b0;
      word.addr = {ring_node_id, offset};
      word.data = write ? data : $urandom;
      ring_state[tag] = 0;
      ring_queue.push_back(word);
      ring_queue_tag.push_back(tag);
      return tag;
    endfunction

    function automatic void ring_flush();
      foreach (ring_queue_tag[i]) ring_state[ring_queue_tag[i]] = LOST;
      ring_queue.delete();
      ring_queue_tag.delete();
    endfunction

    task automatic ring_wait(int tag, output bit [31:0] data, output int state, output realtime sample);
      while (ring_state[tag] == 0) @(negedge rclk);
      data = ring_result[tag];
      state = ring_state[tag];
      sample = ring_time[tag];
    endtask

    task automatic ring_read(bit [11:0] offset, output bit [31:0] data);
      int state;
      realtime sample;
      int tag = ring_issue(1'b0, offset, 32'h0);
      ring_wait(tag, data, state, sample);
      if (state != PERFORMED) fail("ring", $sformatf("read of %03h not performed", offset));
    endtask

    task automatic ring_write(bit [11:0] offset, bit [31:0] data);
      int state;
      realtime sample;
      bit [31:0] ignored;
      int tag = ring_issue(1'b1, offset, data);
      ring_wait(tag, ignored, state, sample);
      if (state != PERFORMED) fail("ring", $sformatf("write of %03h not performed", offset));
    endtask

    task automatic ring_expect(bit [11:0] offset, bit [31:0] expected);
      bit [31:0] data;
      ring_read(offset, data);
      if (data != expected) fail("register", $sformatf("offset %03h reads %08h, expected %08h", offset, data, expected));
    endtask

    task automatic write_settings(settings_t settings);
      ring_write(CONTROL_OFFSET, {26'h3ffffff, settings.enable});
      ring_write(SLOT_MAP0_OFFSET, {8'hff, settings.map[23:0]});
      ring_write(SLOT_MAP1_OFFSET, {8'hff, settings.map[47:24]});
    endtask

    function automatic void add_possible_apply(realtime sample);
      PendingApply apply = new();
      apply.settings = settings_from_registers(shadow_control, shadow_map0, shadow_map1);
      apply.must = 1'b0;
      apply.written = sample;
      apply.taken = 0.0;
      apply.records_after = 0;
      pending.push_back(apply);
    endfunction

    function automatic void command_performed(bit [31:0] command, realtime sample);
      command_outstanding = 1'b1;
      command_time = sample;
      if (command[0]) begin
        PendingApply apply = new();
        apply.settings = settings_from_registers(shadow_control, shadow_map0, shadow_map1);
        apply.must = 1'b1;
        apply.written = sample;
        apply.taken = 0.0;
        apply.records_after = 0;
        pending.push_back(apply);
      end
      if (command[1]) begin
        Snapshot snap = new();
        snap.command_time = sample;
        snap.clear_time = 0.0;
        snap.complete = 1'b0;
        snap.counted = 1'b0;
        snapshots.push_back(snap);
      end
    endfunction

    // Ring words before the fourth rclk edge after a ring reset may be lost.
    task automatic wait_ring_service();
      while (rising[RCLK] != null) @(posedge rclk);
    endtask

    // Polls STATUS until busy clears, at most 10 rclk cycles after the command.
    task automatic wait_not_busy(output bit cleared);
      bit [31:0] data;
      int state;
      realtime sample;
      cleared = 1'b0;
      forever begin
        int tag = ring_issue(1'b0, STATUS_OFFSET, 32'h0);
        ring_wait(tag, data, state, sample);
        if (state == LOST || state == UNCERTAIN) return;
        if (!data[STATUS_BUSY]) begin
          command_outstanding = 1'b0;
          foreach (pending[p]) if (pending[p].taken == 0.0) pending[p].taken = sample;
          foreach (snapshots[n]) if (!snapshots[n].complete && snapshots[n].clear_time == 0.0) snapshots[n].clear_time = sample;
          cleared = 1'b1;
          return;
        end
        if (sample > command_time + 10.5 * rclk_period)
          fail("busy", $sformatf("STATUS.busy still 1 %0.1f rclk cycles after the command", (sample - command_time) / rclk_period));
      end
    endtask

    task automatic read_snapshot();
      int tags[8];
      bit [31:0] data;
      int state;
      realtime sample;
      Snapshot snap = null;
      foreach (snapshots[n]) if (!snapshots[n].complete && snapshots[n].clear_time > 0.0) snap = snapshots[n];
      for (int i = 0; i < 8; i++) tags[i] = ring_issue(1'b0, HIT_LO_OFFSET + 12'(i), 32'h0);
      for (int i = 0; i < 8; i++) begin
        ring_wait(tags[i], data, state, sample);
        if (state != PERFORMED) return;
        if (snap != null) snap.value[i] = data;
      end
      if (snap != null) snap.complete = 1'b1;
    endtask

    task automatic ring_command_only(bit [31:0] command);
      bit [31:0] ignored;
      int state;
      realtime sample;
      int tag = ring_issue(1'b1, COMMAND_OFFSET, command);
      ring_wait(tag, ignored, state, sample);
      if (state != PERFORMED) fail("ring", "command write not performed");
    endtask

    task automatic ring_command(bit [31:0] command);
      bit [31:0] ignored;
      int state;
      realtime sample;
      bit cleared;
      int tag;
      if (command_outstanding) wait_not_busy(cleared);
      tag = ring_issue(1'b1, COMMAND_OFFSET, command);
      ring_wait(tag, ignored, state, sample);
      if (state != PERFORMED) return;
      wait_not_busy(cleared);
      if (cleared && command[1]) read_snapshot();
    endtask

    task automatic apply_settings(settings_t settings);
      write_settings(settings);
      ring_command(COMMAND_APPLY);
    endtask

    task automatic take_snapshot();
      ring_command(COMMAND_SNAPSHOT);
    endtask

    function automatic bit must_pending();
      foreach (pending[p]) if (p >= taken_applies() && pending[p].must) return 1'b1;
      return 1'b0;
    endfunction

    task automatic wait_applied(realtime limit);
      realtime start = $realtime;
      while (must_pending()) begin
        @(negedge cclk);
        if ($realtime - start > limit) fail("R4 config", "apply command not seen in a cleared record");
      end
    endtask

    function automatic settings_t random_settings();
      settings_t settings;
      for (int c = 0; c < 16; c++) settings.map[3 * c +: 3] = chance(80) ? 3'(random_range(0, 5)) : 3'(random_range(6, 7));
      settings.enable = chance(70) ? 6'h3f : 6'($urandom);
      return settings;
    endfunction

    // RESET REACTIONS
    function automatic void reset_fell(int domain);
      if (domain == CCLK) begin
        last_cclk_fall = $realtime;
        clear_due = 1'b1;
        clear_due_after = $realtime + 4.0 * cclk_period;
        reset_candidate = 1'b1;
        foreach (pending[p]) pending[p].must = 1'b0;
      end
      if (domain == RCLK) begin
        foreach (pending[p]) if (pending[p].taken == 0.0) pending[p].must = 1'b0;
        foreach (snapshots[n]) if (!snapshots[n].complete) snapshots[n].counted = 1'b1;
      end
    endfunction

    function automatic void reset_rose(int domain);
      if (domain == RCLK) begin
        shadow_control = CONTROL_RESET;
        shadow_map0 = SLOT_MAP0_RESET;
        shadow_map1 = SLOT_MAP1_RESET;
        command_outstanding = 1'b0;
        for (int n = snapshots.size() - 1; n >= 0; n--) if (!snapshots[n].complete) snapshots.delete(n);
      end
    endfunction

    // RUN FRAME
    task automatic start_run();
      ModelOption option = new();
      option.settings = reset_settings();
      option.dictionary = new();
      option.consumed = 0;
      options.push_back(option);
      clocks_on = 1'b1;
      assert_reset(FCLK);
      assert_reset(CCLK);
      assert_reset(RCLK);
      #(100.0);
      fork
        begin #(real'($urandom % 5000) / 1000.0); release_reset(RCLK); end
        begin #(real'($urandom % 5000) / 1000.0); release_reset(CCLK); end
        begin #(real'($urandom % 5000) / 1000.0); release_reset(FCLK); end
      join
      wait_cycles(RCLK, 20);
      ring_write(STATUS_OFFSET, 32'h4);
    endtask

    task automatic drain(realtime limit);
      realtime start = $realtime;
      forever begin
        @(negedge cclk);
        if (!assembling && !egr_valid && $realtime - last_valid_time > 300.0 * cclk_period && !traffic_busy && directed.size() == 0) return;
        if ($realtime - start > limit) begin
          fail("deadlock", $sformatf("egress not idle %0.0f ns after traffic stopped, %0d flits not traced", limit, sent.size() - match_next));
          return;
        end
      end
    endtask

    task automatic wait_traced(realtime limit);
      realtime start = $realtime;
      while (match_next < sent.size() || directed.size() > 0 || traffic_busy) begin
        @(negedge cclk);
        if ($realtime - start > limit) begin
          fail("deadlock", $sformatf("%0d flits not traced %0.0f ns after the last was sent", sent.size() - match_next, limit));
          return;
        end
      end
    endtask

    task automatic finish_run();
      bit cleared;
      traffic_on = 1'b0;
      wait_traffic_idle();
      ready_mode = READY_ALWAYS;
      drain(20000.0);
      figure_on = 1'b0;
      for (int i = 0; i < 2; i++) begin
        SentFlit item = make_item(CONTENT_READY);
        item.gap = 30;
        item.must_accept = 1'b1;
        send_directed(item);
      end
      wait_traffic_idle();
      wait_traced(2000.0);
      take_snapshot();
      evaluate_counts(cum_epoch);
      evaluate_drops();
      if (must_pending()) fail("R4 config", "an apply command never reached a record");
      if (failed) return;
      $display("records %0d, words %0d, hits %0d, literals %0d, conflicts %0d, cleared %0d, marked %0d, discarded %0d",
               matched_count, egress_words, total_hits, total_literals, total_conflicts, cleared_records, marked_records, discarded_records);
      $display("flits sent %0d, drops %0d, latency checks %0d, ring words checked %0d (%0d passing), resets f/c/r %0d/%0d/%0d",
               sent.size(), drop_events.size(), latency_checked, ring_checked, ring_passed,
               reset_counts[FCLK], reset_counts[CCLK], reset_counts[RCLK]);
      $display("BENCH PASS");
      $finish;
    endtask

    // TEST: WORKLOAD
    task automatic test_workload();
      real figure;
      set_code_weights(10, 1);
      set_pools(4, 10);
      reuse_percent = 75;
      churn_percent = 2;
      start_run();
      ready_mode = READY_LOW;
      for (int i = 0; i < 1200; i++) send_directed(make_item(CONTENT_RANDOM));
      wait_cycles(CCLK, 60);
      ready_mode = READY_ALWAYS;
      figure_on = 1'b1;
      wait_traffic_idle();
      wait_traced(2000.0);
      figure_on = 1'b0;
      if (figure_records < 1000) fail("throughput", $sformatf("only %0d records measured", figure_records));
      figure = real'(figure_last_edge - figure_first_edge) / real'(figure_records - 1);
      $display("FIGURE cycles_per_flit %0.3f", figure);
      if (figure > 4.0) fail("throughput", $sformatf("%0.3f cclk cycles per flit, above 4.0", figure));
      finish_run();
    endtask

    // TEST: RANDOM
    task automatic test_random();
      set_pools(1, 12);
      for (int c = 0; c < 16; c++) code_weight[c] = random_range(c < BANKS ? 4 : 0, c < BANKS ? 12 : 3);
      reuse_percent = 65;
      churn_percent = 5;
      gap_low = 0;
      gap_high = 5;
      inner_gap_percent = 5;
      stray_percent = 3;
      abandon_percent = 2;
      start_run();
      traffic_on = 1'b1;
      for (int phase = 0; phase < 24; phase++) begin
        case (phase % 4)
          0: ready_mode = READY_ALWAYS;
          1: begin ready_mode = READY_RANDOM; ready_percent = random_range(40, 95); end
          2: begin ready_mode = READY_WAIT; ready_wait_low = 0; ready_wait_high = random_range(0, 3); end
          default: begin ready_mode = READY_RANDOM; ready_percent = random_range(20, 60); end
        endcase
        gap_high = phase % 6 == 5 ? 60 : random_range(0, 8);
        case (random_range(0, 3))
          0: take_snapshot();
          1: begin
            apply_settings(random_settings());
            wait_applied(5000.0);
          end
          default: wait_cycles(RCLK, 20);
        endcase
        wait_cycles(CCLK, random_range(300, 700));
      end
      finish_run();
    endtask

    // TEST: CONFLICT
    function automatic SentFlit fields_item(bit [63:0] fields[SLOTS]);
      SentFlit item = make_item(CONTENT_READY);
      for (int s = 0; s < SLOTS; s++) item.data[8 * (2 + 16 * s) +: 64] = fields[s];
      return item;
    endfunction

    task automatic test_conflict();
      bit [63:0] fields[SLOTS];
      bit [63:0] chain[$];
      set_code_weights(10, 1);
      set_pool(0, 1);
      set_pool(1, 2);
      set_pool(2, 3);
      set_pool(3, ENTRIES + 1);
      set_pool(4, ENTRIES + 2);
      set_pool(5, 4);
      for (int c = BANKS; c < 16; c++) set_pool(c, 2);
      reuse_percent = 90;
      churn_percent = 1;
      start_run();

      // one field in several lanes, and fresh fields past two updates
      for (int round = 0; round < 40; round++) begin
        int bank = round % BANKS;
        bit [63:0] same = new_field(bank);
        for (int s = 0; s < SLOTS; s++) begin
          case ((s / GROUP_SLOTS + round) % 4)
            0: fields[s] = same;
            1: fields[s] = new_field(bank);
            2: fields[s] = (s % 2 == 0) ? same : new_field(bank);
            default: fields[s] = field_pool[bank][s % field_pool[bank].size()];
          endcase
        end
        send_directed(fields_item(fields));
      end

      // chain one longer than a bank, each group evicting what the next needs
      for (int i = 0; i < ENTRIES + 1; i++) chain.push_back(new_field(3));
      for (int round = 0; round < 30; round++) begin
        for (int s = 0; s < SLOTS; s++) fields[s] = (s % 2 == 0) ? chain[(round * 8 + s / 2) % chain.size()] : pick_field(pick_code());
        send_directed(fields_item(fields));
      end
      for (int round = 0; round < 30; round++) begin
        for (int s = 0; s < SLOTS; s++) fields[s] = chain[(round * SLOTS + s) % chain.size()];
        send_directed(fields_item(fields));
      end
      wait_traffic_idle();

      // small pools, back to back
      traffic_on = 1'b1;
      gap_low = 0;
      gap_high = 0;
      ready_mode = READY_ALWAYS;
      wait_cycles(CCLK, 3000);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      gap_high = 2;
      wait_cycles(CCLK, 2000);
      traffic_on = 1'b0;
      wait_traffic_idle();

      // counters past 2^16 and 2^17
      // Fresh fields of one bank per group give 7 conflicts a flit, and ten
      // fields kept in banks 4 and 5 give 15 hits a flit, so 9500 pairs carry
      // every counter out of its low 16 bits. The final snapshot must match.
      ready_mode = READY_ALWAYS;
      begin
        bit [63:0] kept[10];
        for (int i = 0; i < 10; i++) kept[i] = new_field(i < ENTRIES ? 4 : 5);
        for (int pair = 0; pair < 9500; pair++) begin
          SentFlit item;
          for (int s = 0; s < SLOTS; s++) fields[s] = new_field(s / GROUP_SLOTS);
          item = fields_item(fields);
          if (pair % 32 == 31) item.gap = 4;
          send_directed(item);
          for (int s = 0; s < SLOTS; s++) fields[s] = kept[s % 10];
          send_directed(fields_item(fields));
          if (pair % 500 == 499) wait_traffic_idle();
        end
        wait_traffic_idle();
        wait_traced(5000.0);
      end
      if (total_conflicts < 65536 || total_hits < 131072 || total_literals < 131072)
        fail("counter", $sformatf("hit %0d literal %0d conflict %0d do not pass the low 16 bits", total_hits, total_literals, total_conflicts));
      finish_run();
    endtask

    // TEST: OVERFLOW
    task automatic test_overflow();
      int drops_before;
      set_code_weights(10, 2);
      set_pools(2, 10);
      reuse_percent = 70;
      start_run();
      traffic_on = 1'b1;
      gap_low = 0;
      gap_high = 0;
      wait_cycles(CCLK, 200);

      // long stall: the mark saturates
      active_case = "stall of 1500 cycles";
      ready_mode = READY_LOW;
      wait_cycles(CCLK, 1500);
      ready_mode = READY_ALWAYS;
      wait_cycles(CCLK, 400);
      take_snapshot();
      if (drop_events.size() < 100) fail("R3 overflow", $sformatf("only %0d flits dropped in a 1500-cycle stall", drop_events.size()));

      // short stalls with small gaps
      for (int stall = 0; stall < 12; stall++) begin
        active_case = $sformatf("stall %0d", stall);
        ready_mode = READY_LOW;
        wait_cycles(CCLK, random_range(40, 160));
        ready_mode = stall % 2 ? READY_WAIT : READY_ALWAYS;
        wait_cycles(CCLK, random_range(150, 400));
        if (stall % 4 == 3) take_snapshot();
      end

      // stall with a slower sender and random ready
      active_case = "random ready";
      gap_high = 3;
      ready_mode = READY_RANDOM;
      ready_percent = 35;
      wait_cycles(CCLK, 2000);
      take_snapshot();
      active_case = "";
      finish_run();
    endtask

    // TEST: PPM
    task automatic test_ppm();
      set_code_weights(10, 2);
      set_pools(3, 10);
      start_run();
      ready_mode = READY_ALWAYS;
      gap_low = 0;
      gap_high = 0;
      skip_every = 32;

      active_case = "fclk +300 ppm";
      fclk_period = 1.0 / (1.0 + 300.0e-6);
      traffic_on = 1'b1;
      wait_cycles(CCLK, 6000);
      active_case = "fclk -300 ppm";
      fclk_period = 1.0 / (1.0 - 300.0e-6);
      wait_cycles(CCLK, 6000);
      traffic_on = 1'b0;
      wait_traffic_idle();
      wait_traced(2000.0);
      if (drop_events.size() != 0) fail("ppm", $sformatf("%0d flits dropped with SKP gaps", drop_events.size()));
      active_case = "";
      finish_run();
    endtask

    // TEST: RING
    task automatic test_ring();
      bit [31:0] data;
      int tags[$];
      int state;
      realtime sample;
      settings_t first;
      settings_t second;
      bit [11:0] unlisted[5] = '{12'h006, 12'h007, 12'h010, 12'h3ff, 12'hfff};
      set_code_weights(10, 2);
      set_pools(3, 8);
      for (int c = 0; c < 4; c++) set_pool(c, 2);
      reuse_percent = 85;
      known_first_group = 1'b1;
      start_run();

      // RESET VALUES
      active_case = "reset values";
      ring_expect(ID_OFFSET, ID_VALUE);
      ring_expect(CONTROL_OFFSET, CONTROL_RESET);
      ring_expect(SLOT_MAP0_OFFSET, SLOT_MAP0_RESET);
      ring_expect(SLOT_MAP1_OFFSET, SLOT_MAP1_RESET);
      ring_expect(COMMAND_OFFSET, 32'h0);
      ring_expect(STATUS_OFFSET, 32'h0);
      for (int i = 0; i < 8; i++) ring_expect(HIT_LO_OFFSET + 12'(i), 32'h0);

      // WRITES, MASKS AND UNLISTED OFFSETS
      active_case = "register access";
      ring_write(CONTROL_OFFSET, 32'hffff_ffc5);
      ring_expect(CONTROL_OFFSET, 32'h0000_0005);
      ring_write(SLOT_MAP0_OFFSET, 32'hffff_ffff);
      ring_expect(SLOT_MAP0_OFFSET, 32'h00ff_ffff);
      ring_write(SLOT_MAP1_OFFSET, 32'h1234_5678);
      ring_expect(SLOT_MAP1_OFFSET, 32'h0034_5678);
      foreach (unlisted[i]) begin
        ring_write(unlisted[i], $urandom);
        ring_expect(unlisted[i], 32'h0);
        ring_expect(CONTROL_OFFSET, 32'h0000_0005);
      end
      ring_write(ID_OFFSET, 32'h0);
      ring_expect(ID_OFFSET, ID_VALUE);
      ring_write(STATUS_OFFSET, 32'h3);
      ring_expect(STATUS_OFFSET, 32'h0);
      for (int i = 0; i < 8; i++) ring_write(HIT_LO_OFFSET + 12'(i), $urandom);
      for (int i = 0; i < 8; i++) ring_expect(HIT_LO_OFFSET + 12'(i), 32'h0);

      // back-to-back write and read
      tags.delete();
      tags.push_back(ring_issue(1'b1, CONTROL_OFFSET, 32'h0000_0012));
      tags.push_back(ring_issue(1'b0, CONTROL_OFFSET, 32'h0));
      tags.push_back(ring_issue(1'b1, CONTROL_OFFSET, 32'h0000_003f));
      tags.push_back(ring_issue(1'b0, CONTROL_OFFSET, 32'h0));
      tags.push_back(ring_issue(1'b1, SLOT_MAP0_OFFSET, SLOT_MAP0_RESET));
      tags.push_back(ring_issue(1'b1, SLOT_MAP1_OFFSET, SLOT_MAP1_RESET));
      foreach (tags[i]) begin
        ring_wait(tags[i], data, state, sample);
        if (state != PERFORMED) fail("ring", "back-to-back access not performed");
      end
      ring_expect(CONTROL_OFFSET, 32'h3f);

      // SNAPSHOTS WHILE COUNTING
      traffic_on = 1'b1;
      gap_low = 0;
      gap_high = 0;
      wait_cycles(RCLK, 30);
      for (int round = 0; round < 4; round++) begin
        bit [31:0] early_hit;
        bit [31:0] early_literal;
        bit [31:0] status;
        int command_tag;
        bit cleared;
        active_case = $sformatf("snapshot %0d while counting", round);
        command_tag = ring_issue(1'b1, COMMAND_OFFSET, COMMAND_SNAPSHOT);
        tags.delete();
        tags.push_back(ring_issue(1'b0, HIT_LO_OFFSET, 32'h0));
        tags.push_back(ring_issue(1'b0, LITERAL_LO_OFFSET, 32'h0));
        tags.push_back(ring_issue(1'b0, STATUS_OFFSET, 32'h0));
        ring_wait(command_tag, data, state, sample);
        ring_wait(tags[0], early_hit, state, sample);
        ring_wait(tags[1], early_literal, state, sample);
        ring_wait(tags[2], status, state, sample);
        if (status[STATUS_BUSY] && (early_hit != 0 || early_literal != 0))
          fail("snapshot", $sformatf("snapshot registers read %08h %08h while busy", early_hit, early_literal));
        wait_not_busy(cleared);
        read_snapshot();
        wait_cycles(RCLK, random_range(5, 20));
      end

      // COMMAND WHILE BUSY
      // The core clock is held low, so the core cannot take the first
      // command and busy must stay set through the second one.
      begin
        bit [31:0] status;
        bit cleared;
        active_case = "command while busy";
        first = random_settings();
        second = random_settings();
        first.enable = 6'h3f;
        second.map = ~first.map;
        traffic_on = 1'b0;
        wait_traffic_idle();
        drain(5000.0);
        write_settings(first);
        cclk_stopped = 1'b1;
        wait_cycles(RCLK, 2);
        ring_command_only(COMMAND_APPLY);
        ring_write(CONTROL_OFFSET, {26'h0, second.enable});
        ring_write(SLOT_MAP0_OFFSET, {8'h0, second.map[23:0]});
        ring_command_only(COMMAND_APPLY | COMMAND_SNAPSHOT);
        for (int i = 0; i < 12; i++) begin
          ring_read(STATUS_OFFSET, status);
          if (!status[STATUS_BUSY]) fail("busy", "STATUS.busy cleared while the core clock was stopped");
          ring_expect(HIT_LO_OFFSET + 12'(i % 8), 32'h0);
        end
        cclk_stopped = 1'b0;
        command_time = $realtime;
        wait_not_busy(cleared);
        traffic_on = 1'b1;
        wait_applied(3000.0);
        ring_write(SLOT_MAP1_OFFSET, {8'h0, second.map[47:24]});
        ring_command(COMMAND_APPLY);
        wait_applied(3000.0);
      end

      // APPLY DURING BACK-TO-BACK TRAFFIC
      for (int round = 0; round < 14; round++) begin
        settings_t settings = random_settings();
        active_case = $sformatf("apply %0d during traffic", round);
        if (round == 3) settings.enable = 6'h00;
        if (round == 4) settings = reset_settings();
        if (round == 6) for (int c = 0; c < 16; c++) settings.map[3 * c +: 3] = 3'd6;
        if (round == 7) for (int c = 0; c < 16; c++) settings.map[3 * c +: 3] = 3'(c % 2);
        if (round % 5 == 2) begin
          write_settings(settings);
          ring_command(COMMAND_APPLY | COMMAND_SNAPSHOT);
        end else begin
          apply_settings(settings);
        end
        wait_applied(3000.0);
        wait_cycles(CCLK, random_range(8, 60));
      end

      // apply while the settings registers change behind it
      active_case = "settings written after apply";
      first = random_settings();
      write_settings(first);
      tags.delete();
      tags.push_back(ring_issue(1'b1, COMMAND_OFFSET, COMMAND_APPLY));
      tags.push_back(ring_issue(1'b1, CONTROL_OFFSET, 32'h0));
      tags.push_back(ring_issue(1'b1, SLOT_MAP0_OFFSET, 32'h0));
      tags.push_back(ring_issue(1'b1, SLOT_MAP1_OFFSET, 32'h0));
      ring_wait(tags[0], data, state, sample);
      for (int i = 1; i < 4; i++) ring_wait(tags[i], data, state, sample);
      begin
        bit cleared;
        wait_not_busy(cleared);
      end
      wait_applied(3000.0);
      apply_settings(reset_settings());
      wait_applied(3000.0);
      active_case = "";
      finish_run();
    endtask

    // TEST: BACKPRESSURE
    task automatic test_backpressure();
      set_code_weights(10, 1);
      for (int c = 0; c < 16; c++) set_pool(c, c < BANKS ? ENTRIES : 4);
      reuse_percent = 80;
      predict_on = 1'b1;
      start_run();

      active_case = "writer waits for egr_valid";
      ready_mode = READY_LOW;
      begin
        SentFlit item = make_item(CONTENT_RANDOM);
        send_directed(item);
        wait_traffic_idle();
        wait_cycles(CCLK, 40);
        if (egr_valid !== 1'b1) fail("deadlock", "egr_valid not raised while egr_ready is low");
      end
      ready_mode = READY_WAIT;
      ready_wait_low = 0;
      ready_wait_high = 3;
      traffic_on = 1'b1;
      gap_low = 0;
      gap_high = 2;
      wait_cycles(CCLK, 2500);
      ready_wait_low = 1;
      ready_wait_high = 1;
      wait_cycles(CCLK, 1000);
      traffic_on = 1'b0;
      wait_traffic_idle();

      active_case = "R1 stall sweep";
      gap_high = 0;
      ready_mode = READY_SWEEP;
      traffic_on = 1'b1;
      wait_cycles(CCLK, 4000);
      traffic_on = 1'b0;
      wait_traffic_idle();
      for (int p = 0; p < 4; p++)
        if (sweep_phase_count[p] < 20) fail("R1 stall sweep", $sformatf("only %0d stalls at phase %0d", sweep_phase_count[p], p));

      active_case = "R2 all-hit then all-miss";
      ready_mode = READY_ALWAYS;
      for (int round = 0; round < 120; round++) begin
        int run = 1 + round % 3;
        repeat (run) send_directed(make_item(CONTENT_ALL_HIT));
        repeat (run) send_directed(make_item(CONTENT_ALL_MISS));
      end
      wait_traffic_idle();
      ready_mode = READY_SWEEP;
      for (int round = 0; round < 60; round++) begin
        send_directed(make_item(CONTENT_ALL_HIT));
        send_directed(make_item(CONTENT_ALL_MISS));
      end
      wait_traffic_idle();

      active_case = "long stalls";
      traffic_on = 1'b1;
      for (int stall = 0; stall < 24; stall++) begin
        ready_mode = READY_LOW;
        wait_cycles(CCLK, random_range(5, 45));
        ready_mode = READY_ALWAYS;
        wait_cycles(CCLK, random_range(5, 80));
      end
      active_case = "";
      finish_run();
    endtask

    // RESET ROUTINES
    // Releases the fclk reset a quarter period after a falling edge, no earlier
    // than the given time, with beat 0 of a flit on the first rising edge.
    task automatic fclk_release_with_beat(realtime earliest);
      SentFlit item = make_item(CONTENT_RANDOM);
      realtime edge_time;
      @(negedge fclk);
      while ($realtime + 2.25 * fclk_period < earliest) @(negedge fclk);
      edge_time = $realtime + 2.0 * fclk_period;
      #(0.1 * fclk_period);
      item.not_before = edge_time;
      send_directed(item);
      @(negedge fclk);
      @(negedge fclk);
      #(0.25 * fclk_period);
      release_reset(FCLK);
    endtask

    task automatic send_after_realignment();
      SentFlit item = make_item(CONTENT_RANDOM);
      realtime target = ingress_resets_high_since() + 64.0 * fclk_period;
      item.not_before = target - fclk_period / 2.0;
      item.must_accept = 1'b1;
      send_directed(item);
      wait_traffic_idle();
    endtask

    task automatic wait_until_after_beat3(int cycles);
      realtime reference;
      @(negedge fclk);
      reference = last_beat3_time;
      while (last_beat3_time == reference) @(negedge fclk);
      repeat (cycles) @(posedge fclk);
    endtask

    // FLITS WAITING AT A RESET
    // Stalls the trace writer, with traffic running, until the given number
    // of flits have arrived behind the stall.
    task automatic build_waiting(int count);
      int stall_index;
      gap_low = 0;
      gap_high = 2;
      inner_gap_percent = 0;
      ready_mode = READY_ALWAYS;
      traffic_on = 1'b1;
      wait_cycles(CCLK, 300);
      ready_mode = READY_LOW;
      wait_cycles(CCLK, 2);
      stall_index = sent.size();
      while (sent.size() < stall_index + count) @(negedge fclk);
    endtask

    // One slot of each format code 0 to 14, so that two settings that map
    // a code differently give different tag types.
    function automatic SentFlit probe_item();
      SentFlit item = make_item(CONTENT_READY);
      for (int s = 0; s < SLOTS; s++) item.data[8 * (2 + 16 * s) +: 64] = new_field(s);
      return item;
    endfunction

    task automatic wait_flit_traced(SentFlit item, realtime limit);
      realtime start = $realtime;
      while (item.state != TRACED && !failed) begin
        @(negedge cclk);
        if (item.state == SKIPPED) fail("recovery", $sformatf("flit %0d was not traced", item.index));
        else if ($realtime - start > limit) fail("deadlock", $sformatf("flit %0d not traced %0.0f ns after it was queued", item.index, limit));
      end
    endtask

    // Slot whose tag the settings cannot give, or -1.
    function automatic int settings_misfit(int index, settings_t settings);
      for (int s = 0; s < SLOTS; s++)
        if (!tag_fits(settings, slot_field(sent[index].data, s), sent[index].record_tag[s])) return s;
      return -1;
    endfunction

    function automatic int check_settings_used(int first, int last, settings_t settings, string check);
      int records = 0;
      for (int i = first; i <= last; i++) begin
        int slot = sent[i].state == TRACED ? settings_misfit(i, settings) : -1;
        if (sent[i].state == TRACED) records++;
        if (slot >= 0)
          fail(check, $sformatf("record of flit %0d: slot %0d (format code %0d) has tag %02h, which %s cannot give",
                                i, slot, int'(sent[i].data[8 * (2 + 16 * slot) +: 4]), sent[i].record_tag[slot], settings_text(settings)));
      end
      return records;
    endfunction

    function automatic void check_model_settings(settings_t settings, string check);
      foreach (options[o])
        if (options[o].settings != settings)
          fail(check, $sformatf("the model still holds %s, expected %s", settings_text(options[o].settings), settings_text(settings)));
    endfunction

    // Dropped-flit counter in the latest snapshot, or -1 when none was read
    // after the given time.
    function automatic longint snapshot_drops(realtime after);
      Snapshot snap = snapshots.size() > 0 ? snapshots[snapshots.size() - 1] : null;
      if (snap == null || !snap.complete || snap.command_time < after) return -1;
      return {snap.value[7], snap.value[6]};
    endfunction

    function automatic int first_cleared_after(int from, realtime after);
      for (int i = from; i < sent.size(); i++)
        if (sent[i].state == TRACED && sent[i].record_cleared && sent[i].record_present > after) return i;
      return -1;
    endfunction

    // First traced flit whose beat 0 came after the given time, or -1.
    function automatic int first_arrival_traced(int from, realtime after);
      for (int i = from; i < sent.size(); i++)
        if (sent[i].state == TRACED && sent[i].beat_time[0] > after) return i;
      return -1;
    endfunction

    // S4: FCLK RESET WITH FLITS WAITING
    // The trace writer stays stalled through the reset, so the core can
    // start no flit from the fall of the pin to its rise.
    task automatic s4_fclk_waiting();
      ResetEvent entry;
      int first_open;
      int started = 0;
      int waiting = 0;
      int written = 0;
      int refused = 0;
      int uncertain = 0;
      int first_record = -1;
      int realigned = -1;
      int after_reset = 0;
      int mark;
      longint counter_before;
      longint counter_after;
      bit discarding = 1'b0;
      active_case = "S4 fclk reset with flits waiting";
      take_snapshot();
      counter_before = snapshot_drops(0.0);
      build_waiting(13);
      first_open = match_next;
      reset_pulse(FCLK, 40);
      entry = reset_log[reset_log.size() - 1];
      ready_mode = READY_ALWAYS;
      wait_cycles(CCLK, 400);
      traffic_on = 1'b0;
      wait_traffic_idle();
      wait_traced(3000.0);
      take_snapshot();
      counter_after = snapshot_drops(entry.rise);
      if (failed) return;

      // flits by beat 0 time
      for (int i = first_open; i < sent.size(); i++) begin
        SentFlit item = sent[i];
        realtime first = item.beat_time[0];
        bit traced = item.state == TRACED;
        if (traced && item.record_end > entry.rise) after_reset++;
        if (first < entry.fall + 5.0 * fclk_period) begin
          if (!traced) begin
            discarding = 1'b1;
            if (item.beat_time[3] < entry.fall) waiting++;
            else written++;
          end else if (discarding) begin
            fail("S4 fclk order", $sformatf("flit %0d traced although an earlier waiting flit was discarded", i));
          end else begin
            started++;
            if (item.record_mark != 0)
              fail("S4 fclk drop-mark", $sformatf("record of flit %0d, started before the reset, marks %0d dropped flits", i, item.record_mark));
          end
        end else if (first_record < 0) begin
          if (traced) first_record = i;
          else if (first >= entry.rise && first < entry.service - 0.25 * fclk_period) uncertain++;
          else if (first >= entry.rise) refused++;
        end
        if (realigned < 0 && first >= entry.rise + 64.0 * fclk_period) realigned = i;
      end

      if (waiting == 0 || waiting >= BUFFER_WAITING)
        fail("S4 fclk setup", $sformatf("%0d flits waiting at the reset, expected 1 to %0d", waiting, BUFFER_WAITING - 1));
      if (realigned < 0 || sent[realigned].state != TRACED)
        fail("S4 fclk recovery", "the first flit after the re-alignment time was not traced");
      if (first_record < 0) fail("S4 fclk recovery", "no record of a flit that arrived after the reset fell");
      if (failed) return;
      mark = sent[first_record].record_mark;
      if (mark < refused || mark > refused + uncertain)
        fail("S4 fclk drop-mark", $sformatf("first record after the reset (flit %0d) marks %0d dropped flits, expected %0d to %0d with none for the %0d discarded flits",
                                            first_record, mark, refused, refused + uncertain, waiting + written));
      if (counter_before < 0 || counter_after < 0)
        fail("S4 fclk drop-count", "no counter snapshot before and after the reset");
      else if (counter_after - counter_before > refused + uncertain)
        fail("S4 fclk drop-count", $sformatf("dropped-flit counter rose by %0d over the reset, at most %0d flits were refused",
                                             counter_after - counter_before, refused + uncertain));
      if (after_reset < 20) fail("S4 fclk", $sformatf("only %0d records after the reset", after_reset));
      if (failed) return;
      $display("S4 fclk: %0d waiting flits discarded, no drop mark for them", waiting);
      $display("S4 fclk: %0d started flits traced, %0d being written discarded, %0d refused and %0d more that may be, first record after the reset marks %0d, counter rose by %0d, %0d records after the reset decoded",
               started, written, refused, uncertain, mark, counter_after - counter_before, after_reset);
      active_case = "";
    endtask

    // S4: CCLK RESET WITH FLITS WAITING
    task automatic s4_cclk_waiting();
      ResetEvent entry;
      int first_open;
      int valid_edges = -1;
      int discarded = 0;
      int written = 0;
      int dropped = 0;
      int uncertain = 0;
      int counted_low = 0;
      int counted_high = 0;
      int first_record = -1;
      int realigned = -1;
      int after_reset = 0;
      int mark;
      longint counter;
      active_case = "S4 cclk reset with flits waiting";
      build_waiting(12);
      @(posedge cclk);
      #(cclk_period * (0.1 + 0.8 * real'($urandom % 1000) / 1000.0));
      if (egr_valid !== 1'b1) fail("S4 cclk setup", "no word waits in egress at the reset");
      first_open = match_next;
      assert_reset(CCLK);
      entry = reset_log[reset_log.size() - 1];
      while ($realtime < entry.fall + 6.0 * cclk_period) begin
        @(negedge cclk);
        if (valid_edges < 0 && egr_valid !== 1'b1) valid_edges = int'(cclk_edges - entry.fall_edges);
      end
      if (valid_edges < 0 || valid_edges > 4)
        fail("S4 cclk egr_valid", $sformatf("egr_valid still 1 %0d cycles after cclk_rst_n fell", valid_edges < 0 ? 6 : valid_edges));
      #(entry.fall + 40.0 * cclk_period - $realtime);
      ready_mode = READY_ALWAYS;
      release_reset(CCLK);

      // an overflow well after the reset, which the counter must take
      wait_cycles(CCLK, 150);
      ready_mode = READY_LOW;
      wait_cycles(CCLK, 200);
      ready_mode = READY_ALWAYS;
      wait_cycles(CCLK, 300);
      traffic_on = 1'b0;
      wait_traffic_idle();
      wait_traced(3000.0);
      take_snapshot();
      counter = snapshot_drops(entry.rise);
      if (failed) return;

      // flits by beat 0 time
      for (int i = first_open; i < sent.size(); i++) begin
        SentFlit item = sent[i];
        realtime first = item.beat_time[0];
        bit traced = item.state == TRACED;
        if (traced && item.record_end > entry.rise) after_reset++;
        if (first < entry.fall) begin
          if (traced) fail("S4 cclk discard", $sformatf("flit %0d, in the block when cclk_rst_n fell, was traced", i));
          else if (item.beat_time[3] < entry.fall) discarded++;
          else begin
            written++;
            counted_high++;
          end
        end else if (first_record < 0) begin
          if (traced) begin
            first_record = i;
            if (first < entry.rise) fail("S4 cclk reset-accept", $sformatf("flit %0d traced although its beat 0 came while cclk_rst_n was low", i));
          end else if (first < entry.fall + 5.0 * cclk_period + 4.0 * fclk_period) begin
            uncertain++;
          end else begin
            dropped++;
          end
        end
        if (!traced && first >= entry.fall) begin
          counted_high++;
          if (first > entry.rise + 8.0 * cclk_period) counted_low++;
        end
        if (realigned < 0 && first >= entry.rise + 64.0 * fclk_period) realigned = i;
      end

      if (discarded == 0) fail("S4 cclk setup", "no flit waited at the reset");
      if (realigned < 0 || sent[realigned].state != TRACED)
        fail("S4 cclk recovery", "the first flit after the re-alignment time was not traced");
      if (first_record < 0) fail("S4 cclk recovery", "no record of a flit that arrived after the reset fell");
      if (failed) return;
      mark = sent[first_record].record_mark;
      if (!sent[first_record].record_cleared)
        fail("S4 cclk reset-clear", $sformatf("first record after the reset (flit %0d) lacks egr_side bit 6", first_record));
      if (mark < dropped || mark > dropped + uncertain + written)
        fail("S4 cclk drop-mark", $sformatf("first record after the reset (flit %0d) marks %0d dropped flits, expected %0d to %0d with none for the %0d discarded flits",
                                            first_record, mark, dropped, dropped + uncertain + written, discarded));
      if (counter < 0)
        fail("S4 cclk drop-count", "no counter snapshot after the reset");
      else if (counter < counted_low || counter > counted_high)
        fail("S4 cclk drop-count", $sformatf("dropped-flit counter %0d after the reset, expected %0d to %0d", counter, counted_low, counted_high));
      if (after_reset < 20) fail("S4 cclk", $sformatf("only %0d records after the reset", after_reset));
      if (failed) return;
      $display("S4 cclk: egr_valid 0 after %0d cycles, %0d flits in egress, core or buffer discarded with no drop mark for them, %0d dropped during the reset",
               valid_edges, discarded + written, dropped + uncertain);
      $display("S4 cclk: first record after the reset marks %0d with bit 6 set, dropped-flit counter %0d (%0d to %0d), %0d records after the reset decoded",
               mark, counter, counted_low, counted_high, after_reset);
      active_case = "";
    endtask

    // S5: SETTINGS AFTER A CCLK RESET
    task automatic s5_settings_after_reset();
      settings_t programmed;
      SentFlit probe;
      ResetEvent entry;
      bit [31:0] status;
      realtime apply_time;
      int from;
      int first;
      int records;
      int reads;

      // codes 0 to 5 move to other banks, bank 2 is off
      programmed.enable = 6'b111011;
      for (int c = 0; c < 16; c++)
        programmed.map[3 * c +: 3] = c < 6 ? 3'((c + 3) % 6) : c < 12 ? 3'(c - 6) : c == 12 ? 3'd7 : c == 13 ? 3'd6 : 3'(c - 12);

      // settings applied
      active_case = "S5 settings applied";
      gap_low = 0;
      gap_high = 3;
      ready_mode = READY_ALWAYS;
      traffic_on = 1'b1;
      ring_write(STATUS_OFFSET, 32'h4);
      ring_read(STATUS_OFFSET, status);
      if (status[STATUS_CORE_RESET_SEEN]) fail("S5 setup", "STATUS.core_reset_seen still 1 after it was cleared");
      from = match_next;
      apply_time = $realtime;
      apply_settings(programmed);
      wait_applied(3000.0);
      probe = probe_item();
      send_directed(probe);
      wait_flit_traced(probe, 3000.0);
      first = first_cleared_after(from, apply_time);
      if (first < 0) fail("S5 apply", "no cleared record after the apply");
      if (failed) return;
      records = check_settings_used(first, probe.index, programmed, "S5 apply");
      if (settings_misfit(probe.index, reset_settings()) < 0) fail("S5 setup", "the probe flit does not tell the programmed settings from the reset ones");
      check_model_settings(programmed, "S5 apply");
      if (failed) return;
      $display("S5: %0d records after the apply use the programmed settings (%s)", records, settings_text(programmed));

      // cclk reset alone, in traffic
      active_case = "S5 core reset";
      wait_cycles(CCLK, random_range(50, 150));
      from = match_next;
      reset_pulse(CCLK, 40);
      entry = reset_log[reset_log.size() - 1];
      wait_cycles(RCLK, 16);
      probe = probe_item();
      send_directed(probe);
      ring_read(STATUS_OFFSET, status);
      if (!status[STATUS_CORE_RESET_SEEN]) fail("S5 status", $sformatf("STATUS reads %08h after the core reset, core_reset_seen is 0", status));
      ring_expect(CONTROL_OFFSET, {26'h0, programmed.enable});
      ring_expect(SLOT_MAP0_OFFSET, {8'h0, programmed.map[23:0]});
      ring_expect(SLOT_MAP1_OFFSET, {8'h0, programmed.map[47:24]});
      wait_flit_traced(probe, 3000.0);
      wait_cycles(CCLK, 300);
      first = first_arrival_traced(from, entry.fall);
      if (first < 0) fail("S5 reset settings", "no record of a flit that arrived after the reset");
      if (failed) return;
      if (!sent[first].record_cleared) fail("S5 reset-clear", $sformatf("first record after the reset (flit %0d) lacks egr_side bit 6", first));
      records = check_settings_used(first, match_next - 1, reset_settings(), "S5 reset settings");
      if (settings_misfit(probe.index, programmed) < 0) fail("S5 setup", "the probe flit does not tell the reset settings from the programmed ones");
      check_model_settings(reset_settings(), "S5 reset settings");
      if (failed) return;
      $display("S5: after the core reset STATUS reads %08h, the registers keep the programmed settings, %0d records use the reset settings",
               status, records);

      // clear core_reset_seen, then apply without rewriting
      active_case = "S5 apply after the reset";
      reads = 0;
      do begin
        ring_read(STATUS_OFFSET, status);
        reads++;
        if (reads > 20) fail("S5 status", "STATUS.core_in_reset still 1 twenty reads after the reset");
      end while (status[STATUS_CORE_IN_RESET] && !failed);
      ring_write(STATUS_OFFSET, 32'h4);
      ring_read(STATUS_OFFSET, status);
      if (status[STATUS_CORE_RESET_SEEN]) fail("S5 status", $sformatf("STATUS reads %08h after core_reset_seen was cleared", status));
      from = match_next;
      apply_time = $realtime;
      ring_command(COMMAND_APPLY);
      wait_applied(3000.0);
      probe = probe_item();
      send_directed(probe);
      wait_flit_traced(probe, 3000.0);
      first = first_cleared_after(from, apply_time);
      if (first < 0) fail("S5 apply", "no cleared record after the apply");
      if (failed) return;
      void'(check_settings_used(from, first - 1, reset_settings(), "S5 before the apply"));
      records = check_settings_used(first, probe.index, programmed, "S5 apply after the reset");
      check_model_settings(programmed, "S5 apply after the reset");
      for (int i = 0; i < 4; i++) begin
        wait_cycles(RCLK, 8);
        ring_read(STATUS_OFFSET, status);
        if (status[STATUS_CORE_RESET_SEEN]) fail("S5 status", $sformatf("STATUS reads %08h, core_reset_seen set again with no reset", status));
      end
      if (failed) return;
      $display("S5: after core_reset_seen was cleared and an apply without rewrites, %0d records use the programmed settings and STATUS reads %08h",
               records, status);
      active_case = "";
    endtask

    // TEST: FCLK RESET
    task automatic test_reset_fclk();
      set_code_weights(10, 2);
      set_pools(2, 10);
      reuse_percent = 70;
      start_run();
      gap_low = 0;
      gap_high = 4;
      inner_gap_percent = 5;
      for (int round = 0; round < 20; round++) begin
        int length = round % 2 == 0 ? 40 : random_range(41, 250);
        bit stalled = round % 4 == 3;
        realtime fall;
        active_case = $sformatf("fclk reset %0d, %0d cycles", round, length);
        if (stalled) active_case = {active_case, ", egress stalled"};
        traffic_on = 1'b1;
        ready_mode = round % 3 == 0 ? READY_RANDOM : READY_ALWAYS;
        ready_percent = 75;
        wait_cycles(FCLK, random_range(60, 300));
        if (stalled) begin
          ready_mode = READY_LOW;
          wait_cycles(CCLK, random_range(12, 40));
        end
        wait_until_after_beat3(round % 12);
        #(fclk_period * (0.1 + 0.8 * real'($urandom % 1000) / 1000.0));
        assert_reset(FCLK);
        fall = $realtime;
        traffic_on = 1'b0;
        wait_traffic_idle();
        if (stalled) begin
          wait_cycles(CCLK, random_range(5, 30));
          ready_mode = READY_ALWAYS;
        end
        fclk_release_with_beat(fall + length * fclk_period);

        // a flit while the buffer re-aligns
        if (round % 2 == 1) begin
          SentFlit item = make_item(CONTENT_RANDOM);
          item.not_before = $realtime + random_range(8, 50) * fclk_period;
          send_directed(item);
        end
        send_after_realignment();
      end
      s4_fclk_waiting();
      traffic_on = 1'b1;
      wait_cycles(CCLK, 500);
      active_case = "";
      finish_run();
    endtask

    // TEST: CCLK RESET
    task automatic test_reset_cclk();
      set_code_weights(10, 2);
      set_pools(2, 6);
      reuse_percent = 80;
      start_run();
      gap_low = 0;
      gap_high = 3;
      for (int round = 0; round < 20; round++) begin
        int length = round % 2 == 0 ? 40 : round % 4 == 3 ? 200 : random_range(41, 200);
        bit cleared_in_reset = round % 4 == 3;
        bit ring_reset_after = round % 4 == 1;
        bit held_low = round % 3 == 1;
        realtime fall;
        realtime rise;
        bit [31:0] status;
        bit [63:0] fields[SLOTS];
        active_case = $sformatf("cclk reset %0d, %0d cycles", round, length);
        if (held_low) active_case = {active_case, ", egr_ready low"};
        if (cleared_in_reset) active_case = {active_case, ", STATUS cleared in reset"};
        if (ring_reset_after) active_case = {active_case, ", ring reset after"};
        traffic_on = 1'b1;
        ready_mode = round % 4 == 2 ? READY_RANDOM : READY_ALWAYS;
        ready_percent = 70;

        // Settings applied before the reset must not return after it. One
        // apply a round makes the number of commands before a reset both
        // even and odd across the rounds.
        apply_settings(random_settings());
        wait_applied(3000.0);
        wait_cycles(CCLK, random_range(100, 400));
        if (held_low) begin
          ready_mode = READY_LOW;
          wait_cycles(CCLK, random_range(8, 60));
        end else begin
          longint start = cclk_edges;
          while (!(egr_valid === 1'b1 && egr_side[15]) && cclk_edges - start < 100) @(negedge cclk);
          repeat (round % 8) @(posedge cclk);
        end
        // fields the banks hold now, for the first flit after the reset
        for (int s = 0; s < SLOTS; s++) fields[s] = slot_field(sent[sent.size() - 1].data, s);
        @(posedge cclk);
        #(cclk_period * (0.1 + 0.8 * real'($urandom % 1000) / 1000.0));
        assert_reset(CCLK);
        fall = $realtime;
        if (length > 100) begin
          wait_cycles(RCLK, 6);
          ring_read(STATUS_OFFSET, status);
        end

        // a clear of core_reset_seen while the core is still in reset
        if (cleared_in_reset) begin
          ring_write(STATUS_OFFSET, 32'h4);
          ring_read(STATUS_OFFSET, status);
        end
        while ($realtime < fall + length * cclk_period - cclk_period) @(negedge cclk);
        @(negedge cclk);
        #(0.25 * cclk_period);
        ready_mode = READY_ALWAYS;
        release_reset(CCLK);
        rise = $realtime;
        traffic_on = 1'b0;
        wait_traffic_idle();
        begin
          SentFlit item = fields_item(fields);
          item.not_before = rise + 64.0 * fclk_period - fclk_period / 2.0;
          item.must_accept = 1'b1;
          send_directed(item);
          wait_traffic_idle();
        end
        wait_cycles(RCLK, 16);

        // core_reset_seen outlasts a ring reset
        if (ring_reset_after) begin
          reset_pulse(RCLK, 8);
          wait_cycles(RCLK, 4);
        end
        ring_read(STATUS_OFFSET, status);
        if (!status[STATUS_CORE_RESET_SEEN] && !cleared_in_reset)
          fail("register", $sformatf("STATUS.core_reset_seen not set after a core reset%s", ring_reset_after ? " and a ring reset" : ""));
        ring_write(STATUS_OFFSET, 32'h4);
        ring_expect(STATUS_OFFSET, 32'h0);
        for (int i = 0; i < 8; i++) ring_expect(HIT_LO_OFFSET + 12'(i), 32'h0);
        if (round % 5 == 4) take_snapshot();
      end
      s4_cclk_waiting();
      s5_settings_after_reset();
      traffic_on = 1'b1;
      wait_cycles(CCLK, 500);
      active_case = "";
      finish_run();
    endtask

    // TEST: RCLK RESET
    task automatic test_reset_rclk();
      settings_t kept;
      set_code_weights(10, 2);
      set_pools(2, 8);
      start_run();
      gap_low = 0;
      gap_high = 2;
      traffic_on = 1'b1;
      kept = random_settings();
      kept.enable = 6'h3f;
      apply_settings(kept);
      wait_applied(3000.0);
      for (int round = 0; round < 14; round++) begin
        int length = round % 2 == 0 ? 8 : random_range(9, 30);
        realtime fall;
        ResetEvent released;
        int tags[$];
        bit [31:0] data;
        int state;
        realtime sample;
        active_case = $sformatf("rclk reset %0d, %0d cycles", round, length);
        wait_cycles(RCLK, random_range(5, 20));
        while (ring_queue.size() > 0) @(negedge rclk);

        // a command in flight
        case (round % 3)
          0: begin
            write_settings(random_settings());
            void'(ring_issue(1'b1, COMMAND_OFFSET, COMMAND_APPLY));
          end
          1: void'(ring_issue(1'b1, COMMAND_OFFSET, COMMAND_SNAPSHOT));
          default: void'(ring_issue(1'b1, CONTROL_OFFSET, $urandom));
        endcase
        wait_cycles(RCLK, round % 6);
        @(posedge rclk);
        #(rclk_period * (0.1 + 0.8 * real'($urandom % 1000) / 1000.0));
        assert_reset(RCLK);
        fall = $realtime;
        ring_paused = 1'b1;
        ring_flush();

        // accesses from the first cycle after the reset
        // The first three may be lost. The fourth edge must take its word.
        @(negedge rclk);
        while ($realtime + 1.25 * rclk_period < fall + length * rclk_period) @(negedge rclk);
        #(0.1 * rclk_period);
        tags.delete();
        tags.push_back(ring_issue(1'b0, ID_OFFSET, 32'h0));
        tags.push_back(ring_issue(1'b1, CONTROL_OFFSET, 32'h0000_0015));
        tags.push_back(ring_issue(1'b0, CONTROL_OFFSET, 32'h0));
        tags.push_back(ring_issue(1'b1, CONTROL_OFFSET, 32'h0000_002a));
        tags.push_back(ring_issue(1'b0, CONTROL_OFFSET, 32'h0));
        ring_paused = 1'b0;
        @(negedge rclk);
        #(0.25 * rclk_period);
        release_reset(RCLK);
        released = rising[RCLK];
        foreach (tags[i]) begin
          ring_wait(tags[i], data, state, sample);
          if (i == 3 && (sample < released.service - 0.25 * rclk_period || sample > released.service + 0.25 * rclk_period))
            fail("setup", $sformatf("access at %0.3f ns is not on the fourth rclk edge after the reset", sample));
          if (i >= 3 && state != PERFORMED)
            fail("ring", $sformatf("access on rclk edge %0d after the reset was not performed", i + 1));
        end
        ring_expect(SLOT_MAP0_OFFSET, SLOT_MAP0_RESET);
        ring_expect(SLOT_MAP1_OFFSET, SLOT_MAP1_RESET);
        ring_read(STATUS_OFFSET, data);
        if (data[STATUS_BUSY]) fail("register", "STATUS.busy set after a ring reset");
        if (round % 3 != 1)
          for (int i = 0; i < 8; i++) ring_expect(HIT_LO_OFFSET + 12'(i), 32'h0);
        ring_write(CONTROL_OFFSET, CONTROL_RESET);
        if (round % 4 == 3) begin
          kept = random_settings();
          apply_settings(kept);
          wait_applied(3000.0);
        end
      end
      wait_cycles(CCLK, 500);
      active_case = "";
      finish_run();
    endtask

    // TEST: ALL RESETS
    task automatic test_reset_all();
      set_code_weights(10, 2);
      set_pools(2, 10);
      start_run();
      for (int round = 0; round < 10; round++) begin
        realtime latest;
        active_case = $sformatf("all resets %0d", round);
        gap_high = random_range(0, 4);
        traffic_on = 1'b1;
        ready_mode = round % 2 ? READY_RANDOM : READY_ALWAYS;
        ready_percent = 60;
        wait_cycles(CCLK, random_range(200, 500));
        if (round % 3 == 0) begin
          write_settings(random_settings());
          void'(ring_issue(1'b1, COMMAND_OFFSET, COMMAND_APPLY));
          wait_cycles(RCLK, random_range(0, 3));
        end
        while (ring_queue.size() > 0) @(negedge rclk);
        ring_paused = 1'b1;
        if (round == 0) begin
          assert_reset(FCLK);
          assert_reset(CCLK);
          assert_reset(RCLK);
          #(8.0 * rclk_period);
          release_reset(FCLK);
          release_reset(CCLK);
          release_reset(RCLK);
        end else begin
          fork
            begin #(real'($urandom % 60000) / 1000.0); reset_pulse(FCLK, 40); end
            begin #(real'($urandom % 60000) / 1000.0); reset_pulse(CCLK, 40); end
            begin #(real'($urandom % 60000) / 1000.0); reset_pulse(RCLK, 8); end
          join
        end
        ring_paused = 1'b0;
        wait_ring_service();
        ready_mode = READY_ALWAYS;
        traffic_on = 1'b0;
        wait_traffic_idle();
        if (command_outstanding) begin
          bit cleared;
          wait_not_busy(cleared);
        end
        send_after_realignment();
        ring_expect(CONTROL_OFFSET, CONTROL_RESET);
        ring_write(STATUS_OFFSET, 32'h4);
        traffic_on = 1'b1;
        wait_cycles(CCLK, random_range(100, 300));
      end
      active_case = "";
      finish_run();
    endtask

  endclass

  Bench bench = new();

  // WATCHDOG
  initial begin
    #(run_limit);
    bench.fail("watchdog", $sformatf("run not finished after %0.0f ns", run_limit));
  end

  // CLOCK GENERATORS
  initial begin
    wait (clocks_on);
    forever begin
      #(cclk_period / 2.0);
      if (cclk_stopped && !cclk) wait (!cclk_stopped);
      cclk = ~cclk;
      if (cclk) begin
        cclk_edges++;
        bench.count_edge(CCLK);
      end
    end
  end

  initial begin
    wait (clocks_on);
    #(fclk_offset);
    forever begin
      #(fclk_period / 2.0);
      fclk = ~fclk;
      if (fclk) begin
        fclk_edges++;
        bench.count_edge(FCLK);
      end
    end
  end

  initial begin
    wait (clocks_on);
    #(rclk_offset);
    forever begin
      #(rclk_period / 2.0);
      rclk = ~rclk;
      if (rclk) begin
        rclk_edges++;
        bench.count_edge(RCLK);
      end
    end
  end

  // DUT INPUTS
  // Every input is written by the module processes below, from values that
  // the class leaves behind. Verilator schedules the logic behind a pin only
  // after the processes that it sees writing the pin, and it does not see a
  // class method's writes, so a clock gate's latch would keep a stale enable.
  always @(reset_drive) begin
    fclk_rst_n = bench.reset_level[FCLK];
    cclk_rst_n = bench.reset_level[CCLK];
    rclk_rst_n = bench.reset_level[RCLK];
  end

  always @(ingress_drive) begin
    ing_valid = bench.beat_valid;
    ing_first = bench.beat_first;
    ing_data = bench.beat_data;
  end

  // INGRESS DRIVER
  initial begin
    wait (clocks_on);
    bench.fclk_idle();
    forever begin
      if (directed.size() > 0) begin
        traffic_busy = 1'b1;
        bench.send_item(directed.pop_front());
      end else if (traffic_on || follow_abandon) begin
        traffic_busy = 1'b1;
        bench.send_item(bench.random_item());
      end else begin
        traffic_busy = 1'b0;
        bench.fclk_idle();
      end
    end
  end

  // TRACE WRITER AND EGRESS MONITOR
  initial begin
    wait (clocks_on);
    forever begin
      @(negedge cclk);
      bench.egress_step();
      egr_ready = bench.ready_level;
    end
  end

  // RING MASTER
  initial begin
    wait (clocks_on);
    forever begin
      @(negedge rclk);
      bench.ring_step();
      ring_in_valid = ring_driven.valid;
      ring_in_write = ring_driven.write;
      ring_in_done = ring_driven.done;
      ring_in_addr = ring_driven.addr;
      ring_in_data = ring_driven.data;
    end
  end

  // MAIN
  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period_argument)) cclk_period = period_argument;
    void'($urandom(seed));
    ring_node_id = 4'(3 + seed % 11);
    fclk_offset = 0.1 + real'($urandom % 800) / 1000.0;
    rclk_offset = 0.1 + real'($urandom % 9000) / 1000.0;
    $display("test %s seed %0d node %0d", test_name, seed, ring_node_id);
    case (test_name)
      "workload": begin
        fclk_period = 1.0;
        cclk_period = 1.0;
        bench.test_workload();
      end
      "random": bench.test_random();
      "conflict": bench.test_conflict();
      "overflow": bench.test_overflow();
      "ppm": bench.test_ppm();
      "ring": bench.test_ring();
      "backpressure": bench.test_backpressure();
      "reset_fclk": bench.test_reset_fclk();
      "reset_cclk": bench.test_reset_cclk();
      "reset_rclk": bench.test_reset_rclk();
      "reset_all": bench.test_reset_all();
      default: bench.fail("setup", $sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
