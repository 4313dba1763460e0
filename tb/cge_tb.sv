module cge_tb;
  import cge_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FILLER_DEVICE = 63;   // never a tap source, so its credits return kind 0
  localparam int READY_LATENCY = 8;
  localparam int OFFSET_LIMIT  = 40;   // ns between local time and time of day
  localparam int ERROR_LIMIT   = 200;

  // PINS
  logic         core_clk;
  logic         core_rst_n;
  logic         tod_clk;
  logic         tod_rst_n;
  logic [47:0]  tod_time;
  logic [3:0]   fab_hdr_valid;
  logic [191:0] fab_hdr_data;
  logic [31:0]  fab_stamp;
  logic         fab_stamp_valid;
  logic         fab_cin_valid;
  logic [329:0] fab_cin_data;
  logic         fab_cout_valid;
  logic [329:0] fab_cout_data;
  logic         qm_credit_valid;
  logic [63:0]  qm_credit_data;
  logic         qm_credit_ready;
  logic         qm_scale_valid;
  logic [5:0]   qm_scale_device;
  logic [255:0] qm_scale_data;
  logic         scan_en;
  logic         scan_mode;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  cge_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tod_clk         (tod_clk),
    .tod_rst_n       (tod_rst_n),
    .tod_time        (tod_time),
    .fab_hdr_valid   (fab_hdr_valid),
    .fab_hdr_data    (fab_hdr_data),
    .fab_stamp       (fab_stamp),
    .fab_stamp_valid (fab_stamp_valid),
    .fab_cin_valid   (fab_cin_valid),
    .fab_cin_data    (fab_cin_data),
    .fab_cout_valid  (fab_cout_valid),
    .fab_cout_data   (fab_cout_data),
    .qm_credit_valid (qm_credit_valid),
    .qm_credit_data  (qm_credit_data),
    .qm_credit_ready (qm_credit_ready),
    .qm_scale_valid  (qm_scale_valid),
    .qm_scale_device (qm_scale_device),
    .qm_scale_data   (qm_scale_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN CONTROL
  // Loop bounds held in variables keep the simulator from unrolling loops with
  // large bodies at every call site.
  int              device_count;
  int              group_count;
  int              slice_count;
  int              top_register_count;
  int              slice_register_count;
  string           test_name;
  int              trace_word;       // +trace_word=N prints the traffic of one word
  int              seed;
  real             quarter_ns;
  longint          cycle;
  longint          cycle_limit;
  int              errors;
  cge_model        model;
  longint unsigned rng_state;

  function automatic real plusarg_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 0.8888;
    return value;
  endfunction

  function automatic int plusarg_seed();
    int value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return value;
  endfunction

  // CLOCKS
  initial begin
    real half_ns;
    half_ns  = plusarg_period() / 2.0;
    core_clk = 1'b0;
    forever #(half_ns) core_clk = ~core_clk;
  end

  longint tod_jump_ns;
  int     tod_step_ns = 4;       // time of day per tod_clk cycle
  real    tod_stretch_ns = 0.0;  // added once to the next tod_clk phase

  // A stretched phase moves tod_clk against core_clk, as a phase step of the
  // time source would
  initial begin
    real phase_ns;
    phase_ns = 0.3 + 0.113 * (plusarg_seed() % 29);
    tod_clk  = 1'b0;
    #(phase_ns);
    forever begin
      #(2.0 + tod_stretch_ns);
      tod_stretch_ns = 0.0;
      tod_clk = ~tod_clk;
      if (!tod_clk) advance_tod();
    end
  end

  // Time of day changes on the falling edge, away from its capture edge. The
  // clock loop calls this, as an event control on negedge tod_clk would also
  // take the first assignment of tod_clk, from a power-up value of one.
  function automatic void advance_tod();
    tod_time <= tod_time + 48'(tod_step_ns) + 48'(tod_jump_ns);
    tod_jump_ns = 0;
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % $unsigned(limit));
  endfunction

  // FAILURES
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // SAMPLED OUTPUTS
  logic [31:0]  stamp_now;
  logic         stamp_valid_now;
  logic         ready_now;
  logic         cout_valid_now;
  logic [329:0] cout_data_now;
  logic         scale_valid_now;
  logic [5:0]   scale_device_now;
  logic [255:0] scale_data_now;
  logic [47:0]  tod_now;
  longint       tod_extended;    // time of day counted on past its 48-bit wrap
  longint       local_now;

  function automatic longint extend_stamp(logic [31:0] stamp, longint reference);
    longint best = 0;
    longint best_distance = -1;
    for (int step = -1; step <= 1; step++) begin
      longint candidate = (((reference >>> 32) + step) << 32) | longint'(stamp);
      longint distance  = candidate - reference;
      if (distance < 0) distance = -distance;
      if (best_distance < 0 || distance < best_distance) begin
        best = candidate;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  function automatic void sample();
    stamp_now        = fab_stamp;
    stamp_valid_now  = fab_stamp_valid;
    ready_now        = qm_credit_ready;
    cout_valid_now   = fab_cout_valid;
    cout_data_now    = fab_cout_data;
    scale_valid_now  = qm_scale_valid;
    scale_device_now = qm_scale_device;
    scale_data_now   = qm_scale_data;
    tod_extended    += longint'($signed(tod_time - tod_now));
    tod_now          = tod_time;
    local_now        = extend_stamp(stamp_now, tod_extended);
    if (!tod_rst_n && !tod_low_before) tod_fall_cycle = cycle;
    if (tod_rst_n && tod_low_before) tod_release_cycle = cycle;
    tod_low_before = !tod_rst_n;
  endfunction

  // RESET PHASES
  typedef enum int {PH_RESET, PH_INIT, PH_RUN} phase_e;

  phase_e phase;
  int     sync_delay;      // cycles from the reset pin to the top's registers, 0 with scan_mode
  longint assert_cycle;    // cycle in which core_rst_n fell, 0 at power-up
  bit     power_up;        // reset held since power-up, with no traffic before it
  longint release_cycle;
  bit     tod_low_before;  // tod_rst_n seen low in the previous cycle
  longint tod_fall_cycle;
  longint tod_release_cycle;
  longint run_cycle;
  int     init_cycles_seen;

  // STAGED INPUTS
  typedef struct {
    bit          valid;
    int          source;
    int          group;
    logic [31:0] stamp;
  } lane_tap_t;

  lane_tap_t    lane_tap [4];
  bit           beat_staged;
  logic [329:0] beat_data;

  // QUEUE MANAGER CREDITS
  logic [63:0] credit_queue [$];
  bit          credit_taken [8];
  longint      credit_cycle [8];
  logic [63:0] credit_value [8];
  longint      credits_accepted;
  longint      credit_log_cycle [$];
  logic [63:0] credit_log_data [$];

  function automatic bit credit_taken_at(longint at, output logic [63:0] value);
    int index = int'(at & 7);
    value = credit_value[index];
    return credit_cycle[index] == at && credit_taken[index];
  endfunction

  // CONFIGURATION RESPONSES
  typedef struct {
    longint        cycle;
    longint        slot;
    logic [5:0]    requester;
    config_field_t request;
    logic [31:0]   read_data;
    bit            lanes_read;
    int            drops_slice;   // QUEUE_DROPS read of this slice, else -1
    int            drops_low;
  } request_t;

  request_t waiting [$];
  request_t scheduled [$];
  longint   last_response_slot;
  int       responses_checked;
  int       requests_dropped;
  longint   queue_drop_cycles [4][$];

  // SCALE UPDATES
  typedef struct {
    longint       cycle;
    logic [5:0]   device;
    logic [255:0] gradients;
    logic [255:0] old_scales;      // scales of the sender ahead of this beat
    logic [255:0] scales;          // with the newest SCALE
    logic [23:0]  settings [16];   // SCALE values the beat may take, newest last
    int           setting_count;
  } scale_update_t;

  // A beat less than 16 cycles after a SCALE write may take any SCALE value
  // since the one that stood 16 cycles before it, the same in all its lanes.
  // The model goes on with the newest value and is corrected at the update.
  scale_update_t scale_expected [$];
  longint        scale_latency;
  int            scale_updates;
  int            word_beats_dropped;
  int            scale_old_taken [32];   // beats in the window by cycles after the write
  int            scale_new_taken [32];

  // REGISTER WRITES AGAINST TRAFFIC
  // OWN_DEVICE goes into responses whose idle slot is at least 3 cycles after
  // its write at the pins, SCALE into word beats at least 16 cycles after it.
  localparam int OWN_DELAY   = 3;
  localparam int SCALE_DELAY = 16;

  logic [5:0]  own_settled;            // value ahead of the writes still listed
  longint      own_settled_cycle;      // its write, -1 for the reset value
  longint      own_write_cycle [$];
  logic [5:0]  own_write_value [$];
  logic [23:0] scale_settled;
  longint      scale_write_cycle [$];
  logic [23:0] scale_write_value [$];
  longint      scale_write_log [$];    // recent SCALE writes, for messages

  // READY DROPS
  bit          ready_before;           // qm_credit_ready in the previous cycle
  int          ready_drops;
  longint      ready_low_log [$];

  // CREDIT WORD HISTORY
  logic [7:0]   history [64][32][$];
  int           writes [64];
  int           sends [64];
  longint       tap_cycles [64][$];   // accepted taps per source, newest last
  longint       last_send_read [64];
  logic [255:0] last_sent [64];
  bit           sweep_exact;
  bit           sweep_empty;

  // Pending words must leave within 64 idle slots
  bit     deadline_check;
  longint write_due [64][$];
  longint idle_count_ring [4096];
  longint idle_slots;
  longint longest_wait;

  // RESPONSES OF INTEREST TO THE RATE WINDOWS
  longint queue_read_cycle [$];
  int     queue_read_data [$];
  longint scale_cycles [$];

  // BEAT LOG
  typedef struct {
    longint       cycle;
    logic [329:0] data;
  } logged_beat_t;

  logged_beat_t beat_log [$];

  // STATISTICS
  int taps_accepted [4];
  int taps_range_dropped;
  int taps_queue_dropped;
  int taps_time_dropped;
  int stale_predicted;
  logic [31:0] stamp_ones [4][4];    // bits seen high in accepted stamps, by lane and slice
  logic [31:0] stamp_zeros [4][4];
  int nonzero_gradients;
  int kind_count [4];

  // TIME BASE STATE
  bit     stamp_seen;
  logic [31:0] stamp_previous;
  longint time_grace_until;
  longint stamp_valid_delay;
  int     stamp_jumps;
  int     stamp_holds;
  bit     stamp_late_reported;
  bit     free_running;       // ToD reset held, no sample can load
  longint free_cycles;
  longint free_holds;
  bit     pace_watch;         // log the cycles of jumps and holds
  longint pace_jumps [$];
  longint pace_holds [$];

  // BENCH STATE RESET
  function automatic void clear_tracking();
    credit_queue.delete();
    for (int index = 0; index < 8; index++) begin
      credit_taken[index] = 0;
      credit_cycle[index] = -1;
      credit_value[index] = '0;
    end
    waiting.delete();
    scheduled.delete();
    last_response_slot = -100;
    scale_expected.delete();
    for (int source = 0; source < device_count; source++) begin
      for (int group = 0; group < group_count; group++) begin
        history[source][group].delete();
        history[source][group].push_back(8'd0);
      end
      writes[source] = 0;
      sends[source] = 0;
      tap_cycles[source].delete();
      last_send_read[source] = -1;
      last_sent[source] = '0;
      write_due[source].delete();
    end
    for (int slice = 0; slice < 4; slice++) queue_drop_cycles[slice].delete();
    own_settled = '0;
    own_settled_cycle = -1;
    own_write_cycle.delete();
    own_write_value.delete();
    scale_settled = SCALE_RESET;
    scale_write_cycle.delete();
    scale_write_value.delete();
    scale_write_log.delete();
  endfunction

  // MODEL SELF-CHECK
  // Values worked by hand from the gradient and scale rules
  function automatic void check_value(string what, longint got, longint expected);
    if (got != expected) fail($sformatf("model self-check %s: got %0d, expected %0d", what, got, expected));
  endfunction

  function automatic void model_self_check();
    cge_model    probe = new();
    tap_result_t result;
    record_t     record;

    // x = 100 then 200, k = 3: F' = 1600 - 200 + 400, d = 12, m = 100, e = 6, h = 200, r = 327
    result = probe.tap(1, 2, 32'd1000, 32'd900, 48'h100, 1, 1, 0, 0);
    check_value("first gradient", result.gradient, 0);
    check_value("first filtered", result.record.filtered, 1600);
    result = probe.tap(1, 2, 32'd1000, 32'd800, 48'h101, 1, 1, 10, 0);
    check_value("second filtered", result.record.filtered, 1800);
    check_value("second count", result.record.count, 2);
    check_value("second gradient", result.gradient, 8);

    // Epoch change takes F >> 4 as the new start: S' = 112, F' = 1800 - 225 + 40
    result = probe.tap(1, 2, 32'd1000, 32'd980, 48'h1_0000, 1, 1, 20, 0);
    check_value("epoch change start", result.record.start, 112);
    check_value("epoch change filtered", result.record.filtered, 1615);
    check_value("epoch change minimum", result.record.minimum, 20);
    check_value("epoch change stale", result.stale, 0);

    // Three epochs later: stale, F' = 1454, d = 90 - 112, m = 20, e = 4, h = 160, r = 409
    result = probe.tap(1, 2, 32'd1000, 32'd980, 48'h4_0000, 1, 1, 30, 0);
    check_value("stale flag", result.stale, 1);
    check_value("stale gradient", result.gradient, -70);
    check_value("stale count", probe.stale_count[0], 1);

    // m = 1: r = 511, d = -1 gives -64, d = 5 saturates
    check_value("unit minimum", gradient_of(20'd0, 16'd1, 16'd0), -64);
    check_value("positive saturation", gradient_of(20'd96, 16'd1, 16'd1), 127);
    check_value("negative saturation", gradient_of(20'd0, 16'd5, 16'd1), -128);
    check_value("largest minimum", gradient_of(20'(1000 * 16), 16'd0, 16'hFFFF), 1);

    // Filter with k = 0 takes the new delay
    record = '{filtered: 20'd4000, start: 16'd250, minimum: 16'd10, tag: 4'd0, count: 8'd255};
    record = filter_step(record, 16'd77, 4'd0, 1, 0);
    check_value("k = 0 filter", record.filtered, 77 * 16);
    check_value("count saturation", record.count, 255);

    // Scale lanes: target 118, band clamps, saturation and idempotence
    check_value("scale target", scale_lane(8'd128, 8'sd10, 8'd128, 8'd16, 8'd0), 118);
    check_value("scale band", scale_lane(8'd128, 8'sd10, 8'd128, 8'd16, 8'd5), 123);
    check_value("scale band again", scale_lane(8'd123, 8'sd10, 8'd128, 8'd16, 8'd5), 123);
    check_value("scale high", scale_lane(8'd0, -8'sd128, 8'd128, 8'd255, 8'd0), 255);
    check_value("scale low", scale_lane(8'd200, 8'sd127, 8'd128, 8'd255, 8'd0), 0);
    check_value("scale rounding", scale_lane(8'd0, -8'sd1, 8'd128, 8'd1, 8'd0), 129);
  endfunction

  // STAGING
  function automatic void tap_stamp(int lane, int source, int group, logic [31:0] stamp);
    if (lane_tap[lane].valid) fail("bench drove two taps on one lane");
    lane_tap[lane].valid  = 1'b1;
    lane_tap[lane].source = source;
    lane_tap[lane].group  = group;
    lane_tap[lane].stamp  = stamp;
    fab_hdr_valid[lane]   = 1'b1;
    fab_hdr_data[48*lane +: 48] = {5'd0, 6'(source), 5'(group), stamp};
  endfunction

  function automatic void tap(int lane, int source, int group, longint delay);
    tap_stamp(lane, source, group, stamp_now - 32'(delay));
  endfunction

  function automatic void stage_beat(logic [329:0] data);
    if (beat_staged) fail("bench drove two beats in one cycle");
    beat_staged   = 1'b1;
    beat_data     = data;
    fab_cin_valid = 1'b1;
    fab_cin_data  = data;
  endfunction

  function automatic logic [63:0] random_credit(int device);
    return {6'(device), 26'(random32()), random32()};
  endfunction

  function automatic void credit(int device);
    credit_queue.push_back(random_credit(device));
  endfunction

  function automatic void send_word(logic [1:0] kind, int sender, logic [255:0] word);
    stage_beat(word_beat(kind, 6'(sender), random_credit(random_below(64)), word));
  endfunction

  function automatic config_field_t request_field(bit write, int target, int address, logic [31:0] data);
    config_field_t field = '0;
    field.write   = write;
    field.target  = 3'(target);
    field.tag     = 8'(random32());
    field.address = 8'(address);
    field.data    = data;
    return field;
  endfunction

  function automatic bit stage_config(bit write, int target, int address, logic [31:0] data);
    if (beat_staged || waiting.size() + scheduled.size() >= 4) return 0;
    stage_beat(config_beat(6'(random_below(64)), 1'b0, request_field(write, target, address, data)));
    return 1;
  endfunction

  function automatic void stage_response_beat(bit write, int target, int address, logic [31:0] data);
    config_field_t field = request_field(write, target, address, data);
    field.own_device = 6'(random32());
    stage_beat(config_beat(6'(random_below(64)), 1'b1, field));
  endfunction

  // TRANSACTIONS AT THE PINS
  function automatic void process_tap(int lane);
    tap_result_t result;
    bit time_ok;
    bit count_drop;
    int source = lane_tap[lane].source;
    int group  = lane_tap[lane].group;

    if (phase == PH_RESET) return;
    time_ok    = (phase == PH_RUN) && stamp_valid_now;
    count_drop = (phase == PH_RUN) || (cycle - release_cycle >= sync_delay);
    result = model.tap(source, group, stamp_now, lane_tap[lane].stamp, local_now, time_ok, count_drop, cycle, lane);
    case (result.outcome)
      TAP_ACCEPTED: begin
        if (source == trace_word)
          $display("TRACE %0d tap lane %0d group %0d delay %0d gradient %0d stale %0b", cycle, lane, group,
                   result.delay, result.gradient, result.stale);
        taps_accepted[result.slice]++;
        writes[source]++;
        tap_cycles[source].push_back(cycle);
        if (tap_cycles[source].size() > 64) void'(tap_cycles[source].pop_front());
        history[source][group].push_back(result.gradient);
        if (deadline_check) write_due[source].push_back(cycle + 14);
        if (result.stale) stale_predicted++;
        if (result.gradient != 0) nonzero_gradients++;
        stamp_ones[lane][result.slice] |= lane_tap[lane].stamp;
        stamp_zeros[lane][result.slice] |= ~lane_tap[lane].stamp;
      end
      RANGE_DROPPED: taps_range_dropped++;
      QUEUE_DROPPED: begin
        taps_queue_dropped++;
        queue_drop_cycles[result.slice].push_back(cycle);
        if (queue_drop_cycles[result.slice].size() > 256) void'(queue_drop_cycles[result.slice].pop_front());
      end
      default:       taps_time_dropped++;
    endcase
  endfunction

  // A counter read against traffic may count the drops of taps from 32 cycles
  // before the request up to its ready cycle.
  function automatic int queue_drops_until(int slice, longint at);
    int count = int'(model.queue_drops[slice]);
    foreach (queue_drop_cycles[slice][index])
      if (queue_drop_cycles[slice][index] > at) count--;
    return count;
  endfunction

  function automatic void accept_request(beat_t beat);
    request_t      request;
    config_field_t field = beat.field;
    int            definite = waiting.size();
    int            maybe = 0;
    logic [5:0]    own_before;

    foreach (scheduled[index]) begin
      if (scheduled[index].slot >= cycle - 2) maybe++;
    end
    if (definite >= 4) begin
      model.config_drop();
      requests_dropped++;
      return;
    end
    if (definite + maybe >= 4) begin
      fail("bench sent a request while the outstanding count was unclear");
      return;
    end

    own_before           = model.own_device;
    request.cycle        = cycle;
    request.slot         = -1;
    request.requester    = beat.device;
    request.request      = field;
    request.read_data    = model.config_access(field.write, int'(field.target), int'(field.address), field.data);
    request.lanes_read   = !field.write && field.target == 0 && field.address == ADDR_LANES && model.lanes < 0;
    request.drops_slice  = (!field.write && field.target >= 1 && field.target <= 4 &&
                            field.address == ADDR_QUEUE_DROPS) ? int'(field.target) - 1 : -1;
    request.drops_low    = (request.drops_slice < 0) ? 0 : queue_drops_until(request.drops_slice, cycle - 32);

    // Writes that apply later
    if (own_before != model.own_device) begin
      own_write_cycle.push_back(cycle);
      own_write_value.push_back(model.own_device);
    end
    if (field.write && field.target == TARGET_TOP && field.address == ADDR_SCALE) begin
      scale_write_cycle.push_back(cycle);
      scale_write_value.push_back(model.scale_config);
      scale_write_log.push_back(cycle);
      if (scale_write_log.size() > 8) void'(scale_write_log.pop_front());
    end
    waiting.push_back(request);
  endfunction

  // SCALE values that a word beat in this cycle may take
  function automatic void take_settings(inout scale_update_t update);
    while (scale_write_cycle.size() > 0 && scale_write_cycle[0] + SCALE_DELAY <= cycle) begin
      void'(scale_write_cycle.pop_front());
      scale_settled = scale_write_value.pop_front();
    end
    update.settings[0]   = scale_settled;
    update.setting_count = 1;
    foreach (scale_write_value[index])
      if (update.setting_count < 16) update.settings[update.setting_count++] = scale_write_value[index];
    if (update.settings[update.setting_count - 1] != model.scale_config)
      fail($sformatf("bench: SCALE 0x%06h in the model, 0x%06h in the write list", model.scale_config,
                     update.settings[update.setting_count - 1]));
  endfunction

  function automatic void process_beat();
    beat_t        beat = beat_data;
    bit           running = phase == PH_RUN;
    bit           count_drop = running || (phase == PH_INIT && cycle - release_cycle >= sync_delay);
    logic [255:0] scales;

    if (phase == PH_RESET) return;
    case (beat.kind)
      KIND_CREDIT: ;
      KIND_WORD, KIND_CREDIT_WORD: begin
        scale_update_t update;
        update.old_scales = model.scale_word(int'(beat.device));
        if (model.word_beat_in(cycle, int'(beat.device), beat.word, running, count_drop, scales)) begin
          update.cycle     = cycle;
          update.device    = beat.device;
          update.gradients = beat.word;
          update.scales    = scales;
          take_settings(update);
          scale_expected.push_back(update);
        end else begin
          word_beats_dropped++;
        end
      end
      default: begin
        if (!running) model.init_beat_drop(count_drop);
        else if (beat.response) model.response_drop();
        else accept_request(beat);
      end
    endcase
  endfunction

  function automatic void commit();
    int index = int'(cycle & 7);
    credit_cycle[index] = cycle;
    credit_taken[index] = 0;
    if (credit_queue.size() > 0) begin
      qm_credit_valid = 1'b1;
      qm_credit_data  = credit_queue[0];
      if (ready_now) begin
        credit_taken[index] = 1;
        credit_value[index] = credit_queue[0];
        credit_log_cycle.push_back(cycle);
        credit_log_data.push_back(credit_queue[0]);
        if (credit_log_cycle.size() > 256) begin
          void'(credit_log_cycle.pop_front());
          void'(credit_log_data.pop_front());
        end
        void'(credit_queue.pop_front());
        credits_accepted++;
      end
    end
    for (int lane = 0; lane < 4; lane++)
      if (lane_tap[lane].valid) process_tap(lane);
    model.dispatch(cycle);
    if (beat_staged) process_beat();
  endfunction

  // OUTPUT CHECKS
  function automatic string register_name(int target, int address);
    string top_names [TOP_REGISTERS] = '{"ID", "OWN_DEVICE", "EPOCH_SHIFT", "SCALE", "STATUS", "TAP_DROPS",
                                         "BEAT_DROPS", "RESPONSE_DROPS", "CONFIG_DROPS", "LANES"};
    string slice_names [SLICE_REGISTERS] = '{"FILTER", "MAX_DELAY", "STALE_COUNT", "RANGE_DROPS", "QUEUE_DROPS"};
    if (target == 0 && address < TOP_REGISTERS) return top_names[address];
    if (target >= 1 && target <= 4 && address < SLICE_REGISTERS)
      return $sformatf("slice %0d %s", target - 1, slice_names[address]);
    return $sformatf("target %0d address 0x%02h", target, address);
  endfunction

  // A send needs a gradient write since the previous send, or in its own cycle.
  // A write lands 14 cycles after its tap, later under contention.
  localparam int WRITE_DELAY     = 14;
  localparam int CONTENTION_SLACK = 40;

  function automatic bit write_between(int device, longint first_read, longint second_read);
    foreach (tap_cycles[device][index])
      if (tap_cycles[device][index] + WRITE_DELAY <= second_read &&
          tap_cycles[device][index] + WRITE_DELAY + CONTENTION_SLACK >= first_read) return 1;
    return 0;
  endfunction

  function automatic void check_word(int device, logic [255:0] word, string what);
    longint read_cycle = cycle - 2;
    sends[device]++;
    if (sends[device] > 2 * writes[device])
      fail($sformatf("%s: word %0d sent %0d times after %0d gradient writes", what, device, sends[device],
                     writes[device]));
    else if (!write_between(device, last_send_read[device] < 0 ? 0 : last_send_read[device], read_cycle))
      fail($sformatf("%s: word %0d sent with no gradient write since its send in %0d", what, device,
                     last_send_read[device]));
    last_send_read[device] = read_cycle;
    for (int group = 0; group < group_count; group++) begin
      logic [7:0] value;
      int found;
      value = word[8*group +: 8];
      found = -1;
      for (int index = 0; index < history[device][group].size(); index++)
        if (history[device][group][index] == value) begin
          found = index;
          break;
        end
      if (found < 0) begin
        fail($sformatf("%s: word %0d byte %0d is %0d, not a gradient of the pair at or after %0d (newest %0d)",
                       what, device, group, $signed(value), $signed(history[device][group][0]),
                       $signed(history[device][group][$])));
        continue;
      end
      for (int index = 0; index < found; index++) void'(history[device][group].pop_front());
    end
    if (sweep_exact) begin
      logic [255:0] expected;
      expected = model.credit_word(device);
      for (int group = 0; group < group_count; group++)
        if (word[8*group +: 8] != expected[8*group +: 8])
          fail($sformatf("sweep: word %0d byte %0d is %0d, expected final %0d", device, group,
                         $signed(word[8*group +: 8]), $signed(expected[8*group +: 8])));
    end
    last_sent[device] = word;
    if (deadline_check && write_due[device].size() > 0 && write_due[device][0] < read_cycle) begin
      longint waited = idle_count_ring[read_cycle & 4095] - idle_count_ring[write_due[device][0] & 4095];
      if (waited > longest_wait) longest_wait = waited;
    end
    while (write_due[device].size() > 0 && write_due[device][0] <= read_cycle) void'(write_due[device].pop_front());
  endfunction

  // OWN_DEVICE in a response of a given idle slot. Writes that no later slot
  // can precede are folded into the settled value.
  function automatic logic [5:0] own_at_slot(longint slot);
    while (own_write_cycle.size() > 0 && own_write_cycle[0] + OWN_DELAY <= slot) begin
      own_settled_cycle = own_write_cycle.pop_front();
      own_settled = own_write_value.pop_front();
    end
    return own_settled;
  endfunction

  function automatic string own_write_note(longint slot);
    longint write_cycle = (own_write_cycle.size() > 0) ? own_write_cycle[0] : own_settled_cycle;
    if (write_cycle < 0 || slot - write_cycle > 20) return "";
    return $sformatf(" (OWN_DEVICE write at I = %0d, slot I%s%0d)", write_cycle, (slot < write_cycle) ? "-" : "+",
                     (slot < write_cycle) ? write_cycle - slot : slot - write_cycle);
  endfunction

  function automatic void check_response(request_t request, beat_t beat);
    config_field_t field = beat.field;
    logic [5:0]    own = own_at_slot(request.slot);
    config_field_t expected = model.response_field(request.request, request.read_data, own);
    string name = register_name(int'(request.request.target), int'(request.request.address));

    responses_checked++;
    if (!request.request.write && request.request.target == 1 && request.request.address == ADDR_QUEUE_DROPS) begin
      queue_read_cycle.push_back(request.cycle);
      queue_read_data.push_back(int'(field.data));
    end
    if (beat.kind != KIND_CONFIG || !beat.response || beat.reserved || beat.word != '0 ||
        beat.device != request.requester)
      fail($sformatf("response for %s (request at %0d): kind %0d response %0b reserved %0b device %0d, expected device %0d",
                     name, request.cycle, beat.kind, beat.response, beat.reserved, beat.device, request.requester));
    if (field.write != expected.write || field.target != expected.target || field.tag != expected.tag ||
        field.address != expected.address || field.reserved_high != 0 || field.reserved_low != 0)
      fail($sformatf("response for %s (request at %0d): field %h, expected %h", name, request.cycle, field, expected));
    if (field.own_device != own)
      fail($sformatf("response for %s in slot %0d: own device %0d, expected %0d%s", name, request.slot,
                     field.own_device, own, own_write_note(request.slot)));
    if (request.lanes_read) begin
      if (!(field.data inside {32'd8, 32'd16, 32'd32}))
        fail($sformatf("LANES reads %0d, which can't take one word beat every four cycles", field.data));
      model.lanes = int'(field.data);
    end else if (request.drops_slice >= 0) begin
      int high = queue_drops_until(request.drops_slice, request.cycle + READY_LATENCY);
      if (field.data < request.drops_low || field.data > high)
        fail($sformatf("read %s reads %0d, expected %0d to %0d (request at %0d)", name, field.data, request.drops_low,
                       high, request.cycle));
    end else if (field.data != expected.data) begin
      fail($sformatf("%s %s reads 0x%08h, expected 0x%08h (request at %0d)", request.request.write ? "write" : "read",
                     name, field.data, expected.data, request.cycle));
    end
  endfunction

  function automatic void check_credit_beat(logic [63:0] credit_data, longint accepted);
    beat_t beat = cout_data_now;
    string what = $sformatf("beat for credit to %0d accepted at %0d", credit_data[63:58], accepted);
    if (!(beat.kind inside {KIND_CREDIT, KIND_CREDIT_WORD}) || beat.device != credit_data[63:58] ||
        beat.field != credit_data || beat.reserved || beat.response) begin
      fail($sformatf("%s: kind %0d device %0d credit %h response %0b", what, beat.kind, beat.device, beat.field,
                     beat.response));
      return;
    end
    if (beat.kind == KIND_CREDIT) begin
      if (beat.word != '0) fail($sformatf("%s: kind 0 with a non-zero word", what));
      return;
    end
    if (sweep_empty) fail($sformatf("%s: word %0d still pending after the drain", what, beat.device));
    check_word(int'(beat.device), beat.word, what);
  endfunction

  // The first cycles of a reset still carry the traffic before it. At
  // power-up there is none, and the outputs are undefined until reset acts.
  function automatic bit reset_window();
    return phase == PH_RESET && !power_up && cycle < assert_cycle + 3;
  endfunction

  function automatic void check_reset_outputs();
    if (phase == PH_RESET && cycle >= assert_cycle + 3) begin
      if (cout_valid_now || scale_valid_now || ready_now || stamp_valid_now)
        fail($sformatf("in reset: fab_cout_valid %0b qm_scale_valid %0b qm_credit_ready %0b fab_stamp_valid %0b",
                       cout_valid_now, scale_valid_now, ready_now, stamp_valid_now));
    end
    if (phase == PH_INIT && (cout_valid_now || scale_valid_now))
      fail($sformatf("during init: fab_cout_valid %0b qm_scale_valid %0b", cout_valid_now, scale_valid_now));
  endfunction

  function automatic void check_time_base();
    longint offset;
    logic [31:0] delta;
    if (phase == PH_RESET) begin
      stamp_seen = 0;
      return;
    end
    if (!stamp_valid_now) begin
      if (stamp_seen) fail("fab_stamp_valid fell without a core reset");
      stamp_seen = 0;
      if (!stamp_late_reported && cycle - release_cycle > 400) begin
        fail("local time still invalid 400 cycles after the core reset");
        stamp_late_reported = 1;
      end
      return;
    end
    if (stamp_seen) begin
      delta = stamp_now - stamp_previous;
      if (delta[31]) fail($sformatf("fab_stamp ran backwards from %0d to %0d", stamp_previous, stamp_now));
      if (stamp_now < stamp_previous) $display("INFO fab_stamp wrapped in cycle %0d", cycle);
      else if (delta > 1) stamp_jumps++;
      else if (delta == 0) stamp_holds++;
      if (pace_watch && delta > 1) pace_jumps.push_back(cycle);
      if (pace_watch && delta == 0) pace_holds.push_back(cycle);
      if (free_running) begin
        free_cycles++;
        if (delta == 0) free_holds++;
        if (delta > 1) fail($sformatf("local time jumped by %0d ns under the ToD reset", delta));
      end
    end else begin
      // Where both resets were low together and tod_rst_n fell at least
      // 16 ns before the core's release, local time is valid no sooner than
      // 28 ns after the ToD release. A ToD reset that was over before the
      // core reset began has no such bound.
      stamp_valid_delay = cycle - release_cycle;
      if (tod_release_cycle > assert_cycle &&
          tod_fall_cycle <= release_cycle - longint'(16.0 / plusarg_period()) &&
          cycle - tod_release_cycle < longint'(28.0 / plusarg_period()))
        fail($sformatf("fab_stamp_valid rose %0d cycles after tod_rst_n, within the first ToD handshake after the resets",
                       cycle - tod_release_cycle));
    end
    stamp_seen = 1;
    stamp_previous = stamp_now;
    offset = local_now - tod_extended;
    if ((offset > OFFSET_LIMIT || offset < -OFFSET_LIMIT) && cycle > time_grace_until) begin
      fail($sformatf("local time %0d ns from time of day (fab_stamp %0d, tod_time %0d)", offset, stamp_now,
                     tod_now));
      time_grace_until = cycle + 200;
    end
  endfunction

  // In RUN qm_credit_ready falls for one cycle when the oldest response still
  // unsent has been ready for two cycles, and is high in the next cycle, whose
  // slot is idle and sends that response.
  function automatic void check_ready();
    bit overdue = waiting.size() > 0 && waiting[0].cycle + READY_LATENCY <= cycle - 2;
    bit was_ready = ready_before;
    ready_before = ready_now;
    if (phase != PH_RUN) return;
    if (!ready_now) begin
      ready_drops++;
      ready_low_log.push_back(cycle);
      if (ready_low_log.size() > 16) void'(ready_low_log.pop_front());
    end
    if (ready_now && was_ready && overdue)
      fail($sformatf("qm_credit_ready high, though the response to the request at %0d has waited since %0d",
                     waiting[0].cycle, waiting[0].cycle + READY_LATENCY));
    else if (!ready_now && !was_ready)
      fail($sformatf("qm_credit_ready low for a second cycle%s", (waiting.size() > 0) ?
                     $sformatf(", response to the request at %0d ready since %0d", waiting[0].cycle,
                               waiting[0].cycle + READY_LATENCY) : ""));
    else if (!ready_now && !overdue)
      fail("qm_credit_ready low with no configuration response waiting two cycles");
  endfunction

  function automatic void assign_slot();
    logic [63:0] unused;
    bit idle = (phase == PH_RUN) && !credit_taken_at(cycle - 1, unused);
    if (idle) idle_slots++;
    idle_count_ring[cycle & 4095] = idle_slots;
    if (!idle) return;
    if (waiting.size() > 0 && waiting[0].cycle + READY_LATENCY <= cycle) begin
      request_t request = waiting.pop_front();
      longint start = request.cycle + READY_LATENCY;
      if (last_response_slot + 1 > start) start = last_response_slot + 1;
      if (cycle > start + 4)
        fail($sformatf("response to the request at %0d takes slot %0d, more than six cycles after it could go (%0d)",
                       request.cycle, cycle, start));
      request.slot = cycle;
      last_response_slot = cycle;
      scheduled.push_back(request);
    end
  endfunction

  function automatic void check_cout();
    logic [63:0] credit_data;
    beat_t beat = cout_data_now;
    bit window = reset_window();

    if (phase == PH_RESET && power_up) return;
    if (cout_valid_now && beat.kind != KIND_CONFIG && beat.device == trace_word)
      $display("TRACE %0d beat kind %0d word %h", cycle, beat.kind, beat.word);
    if (cout_valid_now) begin
      beat_log.push_back('{cycle: cycle, data: cout_data_now});
      if (beat_log.size() > 512) void'(beat_log.pop_front());
      kind_count[beat.kind]++;
    end
    if ((phase == PH_RESET && !window) || phase == PH_INIT) return;

    if (credit_taken_at(cycle - 3, credit_data)) begin
      if (!cout_valid_now) begin
        if (!window) fail($sformatf("no beat for the credit to %0d accepted at %0d", credit_data[63:58], cycle - 3));
        return;
      end
      check_credit_beat(credit_data, cycle - 3);
      return;
    end

    if (scheduled.size() > 0 && scheduled[0].slot + 2 == cycle) begin
      request_t request = scheduled.pop_front();
      if (!cout_valid_now) begin
        if (!window) fail($sformatf("no response for the request at %0d in its idle slot %0d", request.cycle,
                                    request.slot));
        return;
      end
      check_response(request, beat);
      return;
    end

    if (!cout_valid_now) return;
    if (beat.kind != KIND_WORD || beat.reserved || beat.response || beat.field != '0) begin
      fail($sformatf("beat kind %0d device %0d in an idle slot with no response due", beat.kind, beat.device));
      return;
    end
    if (cycle - 2 < run_cycle) fail("kind 1 beat from a slot before init ended");
    if (sweep_empty) fail($sformatf("word %0d sent in an idle slot after the drain", beat.device));
    check_word(int'(beat.device), beat.word, $sformatf("idle-slot beat for word %0d", beat.device));
  endfunction

  // Runs of equal lanes, the first four of them
  function automatic string lane_runs(logic [255:0] word);
    string text = "";
    int    first = 0;
    int    runs = 0;
    for (int lane = 1; lane <= 32 && runs < 4; lane++)
      if (lane == 32 || word[8*lane +: 8] != word[8*first +: 8]) begin
        text = {text, (runs > 0) ? ", " : "", (lane - 1 == first) ? $sformatf("lane %0d ", first) :
                $sformatf("lanes %0d-%0d ", first, lane - 1), $sformatf("%0d", word[8*first +: 8])};
        runs++;
        first = lane;
      end
    return (first < 32) ? {text, ", ..."} : text;
  endfunction

  // Latest SCALE write at or before a cycle, else -1
  function automatic longint scale_write_before(longint at);
    longint latest = -1;
    foreach (scale_write_log[index])
      if (scale_write_log[index] <= at) latest = scale_write_log[index];
    return latest;
  endfunction

  // A beat's place against the nearest SCALE write
  function automatic string scale_place(longint beat_cycle);
    longint nearest = 0;
    longint distance;
    if (scale_write_log.size() == 0) return $sformatf("beat at %0d", beat_cycle);
    foreach (scale_write_log[index]) begin
      distance = beat_cycle - scale_write_log[index];
      if (index == 0 || (distance < 0 ? -distance : distance) < (nearest < 0 ? -nearest : nearest))
        nearest = distance;
    end
    if (nearest <= -SCALE_DELAY || nearest >= 2 * SCALE_DELAY) return $sformatf("beat at %0d", beat_cycle);
    return $sformatf("beat at I%s%0d, SCALE write at I = %0d", (nearest < 0) ? "-" : "+",
                     (nearest < 0) ? -nearest : nearest, beat_cycle - nearest);
  endfunction

  // The word must take one of the beat's SCALE values in all its lanes. When
  // that is not the newest, the model and the later beats of the sender in
  // flight are worked again from it.
  function automatic void check_scale_word(scale_update_t expected);
    int           taken = -1;
    logic [255:0] candidate;
    longint       write_cycle;

    for (int index = expected.setting_count - 1; index >= 0 && taken < 0; index--) begin
      candidate = scale_word_update(expected.old_scales, expected.gradients, expected.settings[index]);
      if (scale_data_now == candidate) taken = index;
    end
    if (taken < 0) begin
      string text = "";
      if (expected.setting_count == 1) begin
        for (int lane = 0; lane < group_count; lane++)
          if (scale_data_now[8*lane +: 8] != expected.scales[8*lane +: 8]) begin
            fail($sformatf("scale of device %0d lane %0d is %0d, expected %0d (%s)", expected.device, lane,
                           scale_data_now[8*lane +: 8], expected.scales[8*lane +: 8], scale_place(expected.cycle)));
            break;
          end
        return;
      end
      for (int index = 0; index < expected.setting_count; index++) begin
        candidate = scale_word_update(expected.old_scales, expected.gradients, expected.settings[index]);
        text = {text, (index > 0) ? ", " : "", $sformatf("SCALE 0x%06h gives %s", expected.settings[index],
                                                          lane_runs(candidate))};
      end
      fail($sformatf("scales of device %0d take no one SCALE value (%s): %s; %s", expected.device,
                     scale_place(expected.cycle), lane_runs(scale_data_now), text));
      return;
    end

    if (expected.setting_count > 1) begin
      write_cycle = scale_write_before(expected.cycle);
      if (write_cycle >= 0 && expected.cycle - write_cycle < 32) begin
        if (taken == expected.setting_count - 1) scale_new_taken[expected.cycle - write_cycle]++;
        else scale_old_taken[expected.cycle - write_cycle]++;
      end
    end
    if (candidate != expected.scales) begin
      logic [255:0] current = candidate;
      foreach (scale_expected[index])
        if (scale_expected[index].device == expected.device) begin
          scale_expected[index].old_scales = current;
          current = scale_word_update(current, scale_expected[index].gradients,
                                      scale_expected[index].settings[scale_expected[index].setting_count - 1]);
          scale_expected[index].scales = current;
        end
      model.scale_store(int'(expected.device), current);
    end
  endfunction

  function automatic void check_scale();
    bit window = reset_window();
    if ((phase == PH_RESET && !window) || phase == PH_INIT) return;
    if (scale_valid_now) begin
      if (scale_expected.size() == 0) begin
        fail($sformatf("qm_scale_valid for device %0d with no word beat", scale_device_now));
      end else begin
        scale_update_t expected = scale_expected.pop_front();
        longint latency = cycle - expected.cycle;
        scale_updates++;
        scale_cycles.push_back(cycle);
        if (scale_latency < 0) scale_latency = latency;
        else if (latency != scale_latency)
          fail($sformatf("scale update of the beat at %0d after %0d cycles, earlier ones after %0d", expected.cycle,
                         latency, scale_latency));
        if (scale_device_now != expected.device)
          fail($sformatf("qm_scale_device %0d, expected %0d (beat at %0d)", scale_device_now, expected.device,
                         expected.cycle));
        check_scale_word(expected);
      end
    end
    if (window || scale_expected.size() == 0) return;
    if ((scale_latency >= 0 && cycle > scale_expected[0].cycle + scale_latency) ||
        cycle > scale_expected[0].cycle + 64) begin
      fail($sformatf("no scale update for the word beat at %0d", scale_expected[0].cycle));
      void'(scale_expected.pop_front());
    end
  endfunction

  function automatic void check_deadlines();
    longint reference = cycle - 2;
    if (!deadline_check || phase != PH_RUN) return;
    for (int device = 0; device < device_count; device++) begin
      if (write_due[device].size() == 0 || write_due[device][0] >= reference) continue;
      if (idle_count_ring[reference & 4095] - idle_count_ring[write_due[device][0] & 4095] > 64) begin
        fail($sformatf("word %0d pending since cycle %0d was not sent within 64 idle slots", device,
                       write_due[device][0]));
        write_due[device].delete();
      end
    end
  endfunction

  function automatic void monitor();
    if (phase == PH_INIT && ready_now) begin
      phase = PH_RUN;
      run_cycle = cycle;
      init_cycles_seen = int'(cycle - release_cycle);
      // Synchronizer cycles, then 136 cycles of init
      if (init_cycles_seen != sync_delay + 136)
        fail($sformatf("qm_credit_ready rose %0d cycles after core_rst_n, expected %0d + 136 for init",
                       init_cycles_seen, sync_delay));
    end
    check_reset_outputs();
    check_time_base();
    check_ready();
    assign_slot();
    check_cout();
    check_scale();
    check_deadlines();
  endfunction

  // CYCLE
  // Outputs are sampled and checked a quarter period after the rising edge, the
  // runs stage their inputs at half a period, and the staged inputs enter the
  // model at three quarters, so the three never meet in one time step.
  always begin
    @(posedge core_clk);
    #(quarter_ns);
    cycle++;
    fab_hdr_valid   = '0;
    fab_hdr_data    = '0;
    fab_cin_valid   = 1'b0;
    fab_cin_data    = '0;
    qm_credit_valid = 1'b0;
    qm_credit_data  = '0;
    for (int lane = 0; lane < 4; lane++) lane_tap[lane].valid = 0;
    beat_staged = 0;
    sample();
    monitor();
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL %s watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
    if (errors > ERROR_LIMIT) begin
      $display("BENCH FAIL %s stopped after %0d mismatches", test_name, errors);
      $finish;
    end
    #(2 * quarter_ns);
    commit();
  end

  task automatic tick();
    @(posedge core_clk);
    #(2 * quarter_ns);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // RESETS
  function automatic void core_assert();
    core_rst_n   = 1'b0;
    phase        = PH_RESET;
    assert_cycle = cycle;
    power_up     = 0;
  endfunction

  function automatic void core_release();
    core_rst_n    = 1'b1;
    phase         = PH_INIT;
    release_cycle = cycle;
    stamp_seen    = 0;
    stamp_late_reported = 0;
    model.reset();
    clear_tracking();
  endfunction

  task automatic wait_run();
    int guard = 0;
    while (!(phase == PH_RUN && stamp_valid_now)) begin
      tick();
      if (++guard > 600) begin
        fail("engine not running with valid local time 600 cycles after reset");
        return;
      end
    end
  endtask

  task automatic startup(logic [47:0] tod_start);
    tod_time <= tod_start;
    tod_now = tod_start;
    tod_extended = longint'(tod_start);
    phase = PH_RESET;
    assert_cycle = 0;
    power_up = 1;
    // The interface asks for tod_rst_n low for at least four tod_clk cycles
    // (16 ns): 20 core cycles are 17.8 ns.
    idle(20);
    tod_rst_n = 1'b1;
    idle(3);
    core_release();
    tick();
    wait_run();
  endtask

  // CONFIGURATION ACCESS
  task automatic config_access(bit write, int target, int address, logic [31:0] data);
    int guard = 0;
    while (!stage_config(write, target, address, data)) begin
      tick();
      if (++guard > 300) begin
        fail("configuration request could not be sent");
        return;
      end
    end
    tick();
  endtask

  task automatic config_write(int target, int address, logic [31:0] data);
    config_access(1'b1, target, address, data);
  endtask

  task automatic config_read(int target, int address);
    config_access(1'b0, target, address, '0);
  endtask

  task automatic wait_responses();
    int guard = 0;
    while (waiting.size() + scheduled.size() > 0 || scale_expected.size() > 0) begin
      tick();
      if (++guard > 400) begin
        fail($sformatf("%0d responses and %0d scale updates never arrived", waiting.size() + scheduled.size(),
                       scale_expected.size()));
        return;
      end
    end
  endtask

  task automatic read_all_registers();
    for (int address = 0; address < top_register_count; address++) config_read(0, address);
    for (int target = 1; target <= slice_count; target++)
      for (int address = 0; address < slice_register_count; address++) config_read(target, address);
    wait_responses();
  endtask

  // Rotating start, so that each register in turn is read first
  task automatic read_registers_from(int first);
    for (int offset = 0; offset < top_register_count + 4 * slice_register_count; offset++) begin
      int index = (first + offset) % (TOP_REGISTERS + 4 * SLICE_REGISTERS);
      if (index < TOP_REGISTERS) config_read(0, index);
      else config_read(1 + (index - TOP_REGISTERS) / SLICE_REGISTERS, (index - TOP_REGISTERS) % SLICE_REGISTERS);
    end
  endtask

  task automatic config_settle();
    wait_responses();
    idle(34);
  endtask

  // TRAFFIC
  int      bank_order [4][4];
  int      bank_position [4];
  int      base_delay [64][32];
  int      drift [64][32];
  int      special_percent;
  longint  special_delays [$];
  logic [255:0] sender_word [64];

  function automatic int next_bank(int slice);
    if (bank_position[slice] == 0) begin
      for (int index = 0; index < 4; index++) bank_order[slice][index] = index;
      for (int index = 3; index > 0; index--) begin
        int other = random_below(index + 1);
        int keep = bank_order[slice][index];
        bank_order[slice][index] = bank_order[slice][other];
        bank_order[slice][other] = keep;
      end
    end
    bank_position[slice] = (bank_position[slice] + 1) % 4;
    return bank_order[slice][(bank_position[slice] + 3) % 4];
  endfunction

  function automatic int source_in_bank(int bank);
    int upper = (random_below(4) != 0) ? random_below(4) : random_below(16);
    int source = bank + 4 * upper;
    return (source == FILLER_DEVICE) ? source - 4 : source;
  endfunction

  function automatic longint pair_delay(int source, int group);
    longint delay;
    if (base_delay[source][group] == 0) base_delay[source][group] = 40 + random_below(3000);
    drift[source][group] += random_below(41) - 20;
    if (drift[source][group] > 600) drift[source][group] = 600;
    if (drift[source][group] < -600) drift[source][group] = -600;
    delay = base_delay[source][group] + drift[source][group] + random_below(48);
    return (delay < 0) ? 0 : delay;
  endfunction

  function automatic longint traffic_delay(int source, int group);
    if (special_delays.size() > 0 && (group >> 3) != 0 && random_below(100) < special_percent)
      return special_delays[random_below(special_delays.size())];
    return pair_delay(source, group);
  endfunction

  // Lane k carries slice k, spread over the slice's banks
  function automatic void spread_tap(int lane);
    int bank = next_bank(lane);
    int source = source_in_bank(bank);
    int group = 8 * lane + ((random_below(4) != 0) ? random_below(2) : random_below(8));
    tap(lane, source, group, traffic_delay(source, group));
  endfunction

  function automatic logic [255:0] next_sender_word(int sender);
    logic [255:0] word = sender_word[sender];
    repeat (4) word[8 * random_below(32) +: 8] = 8'(random32());
    sender_word[sender] = word;
    return word;
  endfunction

  function automatic int pick_sender();
    return (random_below(2) != 0) ? 1 + random_below(4) : random_below(64);
  endfunction

  function automatic void random_word_beat();
    int sender = pick_sender();
    send_word((random_below(10) == 0) ? KIND_CREDIT_WORD : KIND_WORD, sender, next_sender_word(sender));
  endfunction

  function automatic void random_credit_cycle(int percent);
    if (credit_queue.size() == 0 && random_below(100) < percent) credit(random_below(64));
  endfunction

  // A register that no traffic changes
  function automatic bit stage_stable_read();
    int choice = random_below(12);
    case (choice)
      0, 1, 2, 3: return stage_config(0, 0, choice == 3 ? ADDR_LANES : choice, '0);
      4:  return stage_config(0, 0, ADDR_SCALE, '0);
      5:  return stage_config(0, 1 + random_below(4), ADDR_FILTER, '0);
      6:  return stage_config(0, 1 + random_below(4), ADDR_MAX_DELAY, '0);
      7:  return stage_config(0, 1 + random_below(4), ADDR_QUEUE_DROPS, '0);
      8:  return stage_config(0, 0, 8'h0A + random_below(200), '0);
      9:  return stage_config(0, 5 + random_below(3), random_below(8), '0);
      10: return stage_config(0, 1 + random_below(4), 8'h05 + random_below(100), '0);
      default: return stage_config(1, 5 + random_below(3), random_below(8), 32'(random32()));
    endcase
  endfunction

  // FINAL DRAIN AND SWEEP
  // Credits to the filler keep every slot merged while the last gradients land,
  // so the first sweep still finds the pending words.
  task automatic drain_and_sweep();
    for (int index = 0; index < 80; index++) begin
      credit(FILLER_DEVICE);
      tick();
    end
    sweep_exact = 1;
    for (int device = 0; device < device_count; device++) begin
      credit(device);
      tick();
    end
    idle(8);
    sweep_exact = 0;
    idle(140);
    sweep_empty = 1;
    for (int device = 0; device < device_count; device++) begin
      credit(device);
      tick();
    end
    idle(8);
    sweep_empty = 0;
    for (int device = 0; device < device_count; device++) begin
      logic [255:0] expected;
      expected = model.credit_word(device);
      for (int group = 0; group < group_count; group++)
        if (last_sent[device][8*group +: 8] != expected[8*group +: 8])
          fail($sformatf("word %0d byte %0d last sent as %0d, final gradient %0d", device, group,
                         $signed(last_sent[device][8*group +: 8]), $signed(expected[8*group +: 8])));
    end
  endtask

  // Counters against the model
  task automatic finish_checks();
    wait_responses();
    read_all_registers();
  endtask

  // GRADIENT LATENCY AND THE SAME-CYCLE BYPASS
  // For each k the only credit for word d is accepted k cycles after the tap, with
  // d pending from an earlier gradient. The read in cycle T+14 meets the write.
  function automatic logic [329:0] logged_beat(longint at, output bit found);
    found = 0;
    for (int index = beat_log.size() - 1; index >= 0; index--)
      if (beat_log[index].cycle == at) begin
        found = 1;
        return beat_log[index].data;
      end
    return '0;
  endfunction

  task automatic latency_trials(int first_device, int groups, output int best_latency);
    best_latency = -1;
    idle(140);
    for (int k = 11; k <= 16; k++) begin
      int           device = first_device + k - 11;
      int           group = random_below(groups);
      int           other = (group + 8 * (1 + random_below(groups / 8 - 1))) % groups;
      logic [7:0]   old_byte;
      logic [7:0]   new_byte;
      longint       tap_cycle = 0;
      logic [329:0] data;
      beat_t        beat;
      bit           found;

      for (int relative = -60; relative <= 30; relative++) begin
        if (relative == -60 || relative == -54) tap(group >> 3, device, group, 300 + random_below(1500));
        if (relative == -30) tap(other >> 3, device, other, 300 + random_below(1500));
        if (relative == 0) begin
          tap_result_t preview;
          longint delay;
          old_byte = model.gradient_byte[device][group];
          for (int attempt = 0; attempt < 50; attempt++) begin
            delay = 20 + random_below(2400);
            preview = model.evaluate(device, group, delay, local_now);
            if (preview.gradient != old_byte && preview.gradient != 0) break;
          end
          if (preview.gradient == old_byte || preview.gradient == 0)
            fail($sformatf("latency trial %0d: no delay gives a new gradient for pair %0d/%0d", k, device, group));
          new_byte = preview.gradient;
          tap(group >> 3, device, group, delay);
          tap_cycle = cycle;
        end
        if (relative >= -50 && relative <= 26)
          credit((relative == k || relative == 22) ? device : FILLER_DEVICE);
        tick();
      end

      // Credit timing as planned
      found = 0;
      foreach (credit_log_cycle[index])
        if (credit_log_cycle[index] == tap_cycle + k && credit_log_data[index][63:58] == device) found = 1;
      if (!found) begin
        fail($sformatf("latency trial %0d: credit not accepted in cycle T+%0d", k, k));
        continue;
      end
      data = logged_beat(tap_cycle + k + 3, found);
      beat = data;
      if (!found || beat.kind != KIND_CREDIT_WORD) begin
        fail($sformatf("latency trial %0d: no kind 2 beat for pending word %0d", k, device));
        continue;
      end
      if (beat.word[8*group +: 8] == new_byte) begin
        if (best_latency < 0) best_latency = k + 2;
        if (k < 13) fail($sformatf("latency trial %0d: read in T+%0d already has the new gradient", k, k + 1));
      end else begin
        if (k >= 13)
          fail($sformatf("latency trial %0d: read in T+%0d returns %0d, expected the new gradient %0d (old %0d)", k,
                         k + 1, $signed(beat.word[8*group +: 8]), $signed(new_byte), $signed(old_byte)));
      end

      // Pending after the read: set again by the write unless the read came later
      data = logged_beat(tap_cycle + 25, found);
      beat = data;
      if (!found) fail($sformatf("latency trial %0d: no beat for the credit in T+22", k));
      else if (k <= 13 && (beat.kind != KIND_CREDIT_WORD || beat.word != model.credit_word(device)))
        fail($sformatf("latency trial %0d: word %0d not resent with its final content (kind %0d)", k, device,
                       beat.kind));
      else if (k > 13 && beat.kind != KIND_CREDIT)
        fail($sformatf("latency trial %0d: word %0d sent again though the read followed the write", k, device));
      idle(30);
    end
  endtask

  // Slice 0 QUEUE_DROPS as answered to the request of a given cycle
  function automatic int queue_read_at(longint request_cycle);
    foreach (queue_read_cycle[index])
      if (queue_read_cycle[index] == request_cycle) return queue_read_data[index];
    fail($sformatf("no QUEUE_DROPS response for the request at %0d", request_cycle));
    return 0;
  endfunction

  // One sample offered to slice 0 in every cycle of the window
  function automatic real window_rate(longint first_read, longint second_read);
    int  drops = queue_read_at(second_read) - queue_read_at(first_read);
    real window = real'(second_read - first_read);
    $display("INFO slice 0 queue drops over %0d cycles: %0d", second_read - first_read, drops);
    return (window - drops) / window;
  endfunction

  // RUNS

  // WORKLOAD
  task automatic run_workload();
    longint window_start;
    longint window_end;
    int     latency;
    int     phase_cycle;

    startup(48'h0000_3F00_0000 + 48'(random32() % 100000));
    config_read(0, ADDR_LANES);
    config_read(0, ADDR_ID);
    config_write(0, ADDR_EPOCH_SHIFT, 8);
    config_write(0, ADDR_SCALE, {8'd6, 8'd24, 8'd120});
    config_write(4, ADDR_MAX_DELAY, 2500);
    config_write(3, ADDR_FILTER, {16'd0, 8'd3, 8'd2});
    config_settle();
    special_percent = 2;
    special_delays = '{-1, -300, 2501, 2600, 65535, 65536};

    // Full traffic, word beats every four cycles
    window_start = 0;
    window_end = 0;
    for (phase_cycle = 0; phase_cycle < 3200; phase_cycle++) begin
      for (int lane = 0; lane < 4; lane++) spread_tap(lane);
      random_credit_cycle(50);
      if (phase_cycle % 4 == 0) random_word_beat();
      else if (phase_cycle == 1001 || phase_cycle == 2025) begin
        if (!stage_config(0, 1, ADDR_QUEUE_DROPS, '0)) fail("window read not sent");
      end else if (phase_cycle % 53 == 27) void'(stage_stable_read());
      if (phase_cycle == 1001) window_start = cycle;
      if (phase_cycle == 2025) window_end = cycle;
      tick();
    end
    special_percent = 0;
    config_settle();
    $display("FIGURE spread_rate %0.3f", window_rate(window_start, window_end));
    $display("FIGURE scale_rate %0.3f", real'(count_scale_window(window_start)) / 1024.0);

    latency_trials(20, 32, latency);
    $display("FIGURE gradient_latency %0d", latency);

    // Word beats closer than four cycles
    for (int index = 0; index < 24; index++) begin
      if (index % 3 != 1) random_word_beat();
      tick();
    end
    drain_and_sweep();
    finish_checks();
  endtask

  function automatic int count_scale_window(longint start);
    int count = 0;
    foreach (scale_cycles[index])
      if (scale_cycles[index] >= start + scale_latency && scale_cycles[index] < start + scale_latency + 1024)
        count++;
    return count;
  endfunction

  // BANK PATTERNS AND THE ONE-BANK RATE
  task automatic run_banks();
    int     pattern [8] = '{0, 1, 2, 0, 3, 1, 2, 3};
    longint reads [2];
    real    rate;

    startup(48'h0001_0000_0000 - 48'd40_000_000 + 48'(random32() % 1000));
    config_read(0, ADDR_LANES);
    config_settle();

    // Fixed pattern on every slice, one sample per cycle
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 1100; index++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (round == 0) begin
            int source = source_in_bank(pattern[(index + lane) % 8]);
            int group = 8 * lane + random_below(8);
            tap(lane, source, group, pair_delay(source, group));
          end else begin
            spread_tap(lane);
          end
        end
        random_credit_cycle(40);
        if (index % 6 == 0) random_word_beat();
        else if (index == 37 || index == 1061) begin
          if (!stage_config(0, 1, ADDR_QUEUE_DROPS, '0)) fail("window read not sent");
          reads[index == 37 ? 0 : 1] = cycle;
        end
        tick();
      end
      config_settle();
      rate = window_rate(reads[0], reads[1]);
      $display("INFO %s pattern: slice 0 takes %0.3f samples per cycle", round == 0 ? "fixed" : "balanced random",
               rate);
      if (rate < 1.0) fail("spread traffic at one sample per cycle was not taken without drops");
    end
    read_all_registers();

    // One bank of slice 0 at one sample per cycle, the others spread. A bank
    // dispatches three samples in six cycles, so the window is a multiple of six.
    for (int index = 0; index < 1300; index++) begin
      int source = 4 * random_below(15);
      int group = random_below(8);
      tap(0, source, group, pair_delay(source, group));
      for (int lane = 1; lane < 4; lane++) spread_tap(lane);
      random_credit_cycle(50);
      if (index == 101 || index == 1127) begin
        if (!stage_config(0, 1, ADDR_QUEUE_DROPS, '0)) fail("window read not sent");
        reads[index == 101 ? 0 : 1] = cycle;
      end
      tick();
    end
    config_settle();
    rate = window_rate(reads[0], reads[1]);
    $display("FIGURE one_bank_rate %0.3f", rate);
    if (rate < 0.49) fail("one bank takes fewer than one sample every two cycles");
    queue_fill();
    queue_offsets();
    drain_and_sweep();
    finish_checks();
  endtask

  // LANES INTO A PART-FILLED QUEUE
  // A queue that took one to three samples in one cycle takes two to four
  // lanes in the next, before its first dispatch. Every lane carries a pair of
  // its own, seen twice, so a lane written into the wrong entry shows in the
  // final words.
  task automatic queue_offsets();
    int counts [6][2] = '{'{1, 2}, '{1, 3}, '{1, 4}, '{2, 3}, '{2, 4}, '{3, 4}};
    for (int pass = 0; pass < 2; pass++)
      foreach (counts[pattern])
        for (int bank = 0; bank < 4; bank++)
          for (int slice = 0; slice < 4; slice++) begin
            for (int step = 0; step < 2; step++) begin
              for (int lane = 0; lane < counts[pattern][step]; lane++) begin
                int source = bank + 4 * (4 * step + lane);
                int group = 8 * slice + pattern;
                tap(lane, source, group, 400 + random_below(1200));
              end
              random_credit_cycle(30);
              tick();
            end
            tick();
          end
    config_settle();
  endtask

  // QUEUE FILL ON EVERY BANK OF EVERY SLICE
  // Three lanes in four go to one bank, which keeps its queue full while the
  // head passes every entry. A sample lost or overwritten in the queue shows
  // in its pair's gradient.
  task automatic queue_fill();
    for (int target = 1; target <= slice_count; target++) config_write(target, ADDR_FILTER, {16'd0, 8'd1, 8'd2});
    config_settle();
    for (int pass = 0; pass < 2; pass++)
      for (int slice = 0; slice < 4; slice++)
        for (int bank = 0; bank < 4; bank++) begin
          for (int index = 0; index < 17 + 6 * pass; index++) begin
            for (int lane = 0; lane < 4; lane++) begin
              int lane_slice = slice;
              int lane_bank = bank;
              int source;
              int group;
              // Spread lane
              if (random_below(4) == 0) begin
                lane_slice = random_below(4);
                lane_bank = random_below(4);
              end
              source = source_in_bank(lane_bank);
              group = 8 * lane_slice + random_below(8);
              tap(lane, source, group, 1000 + random_below(500));
            end
            random_credit_cycle(30);
            tick();
          end
          idle(20);
        end
    config_settle();
    for (int target = 1; target <= slice_count; target++) config_read(target, ADDR_QUEUE_DROPS);
  endtask

  // SCALE LANES
  task automatic scale_beats(int sender, int count, int spacing, int stale_lane, int busy_lane, logic [7:0] stale_value);
    logic [255:0] word = sender_word[sender];
    logic [7:0]   settled = 0;
    word[8*stale_lane +: 8] = stale_value;
    for (int index = 0; index < count; index++) begin
      word[8*busy_lane +: 8] = 8'(random32());
      send_word(index % 3 == 2 ? KIND_CREDIT_WORD : KIND_WORD, sender, word);
      tick();
      if (index == 0) settled = model.scale_byte[sender][stale_lane];
      else if (model.scale_byte[sender][stale_lane] != settled) fail("model: stale lane moved on a resend");
      idle(spacing - 1);
    end
    sender_word[sender] = word;
  endtask

  task automatic resend_unchanged(int sender, int spacing);
    logic [255:0] previous;
    send_word(KIND_WORD, sender, sender_word[sender]);
    tick();
    previous = model.scale_word(sender);
    idle(spacing - 1);
    for (int index = 0; index < 3; index++) begin
      send_word(KIND_WORD, sender, sender_word[sender]);
      tick();
      if (model.scale_word(sender) != previous) fail("model: unchanged word moved a scale");
      idle(spacing - 1);
    end
  endtask

  // SCALE WRITTEN WHILE WORDS ARE IN THE LANES
  // Word beats four cycles apart pass a SCALE write at the pins in cycle I,
  // from I-8+offset to I+20+offset, and each must take one SCALE value in all
  // of its lanes: the old one before I, the new one from I+16. A second train
  // from I+32 on updates the same senders, so that with a band a scale stored
  // from mixed values shows again. The first change, with every gradient +10,
  // gives 118 in every lane with the old value and 44 with the new one.
  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int lane = 0; lane < 32; lane++) word[8*lane +: 8] = 8'(random32());
    return word;
  endfunction

  task automatic scale_write_trains();
    logic [23:0] changes [4][2] = '{'{24'h00_1080, 24'h00_2040}, '{24'h0C_2040, 24'h0C_7090},
                                    '{24'h00_1080, 24'h1E_1080}, '{24'h28_FF00, 24'h03_01FF}};
    string       text = "";

    foreach (changes[change])
      for (int offset = 0; offset < 4; offset++) begin
        // Old value at least 16 cycles ahead of the first beat
        config_write(0, ADDR_SCALE, changes[change][0]);
        wait_responses();
        idle(8);
        for (int relative = -8; relative < 64; relative++) begin
          int step = (relative < 32) ? relative - offset + 8 : relative - 32;
          if (relative == 0 && !stage_config(1, 0, ADDR_SCALE, changes[change][1])) fail("SCALE write not sent");
          if (relative != 0 && step >= 0 && step % 4 == 0 && step < 32)
            send_word(KIND_WORD, 44 + step / 4, (change == 0) ? {32{8'd10}} : random_word());
          tick();
        end
        wait_responses();
      end

    // Value taken by cycles after the write
    for (int offset = 1; offset < SCALE_DELAY; offset++)
      text = {text, $sformatf(" %0d:%0d/%0d", offset, scale_old_taken[offset], scale_new_taken[offset])};
    $display("INFO beats after a SCALE write, cycles:old/new taken%s", text);
  endtask

  task automatic run_scale();
    startup(48'h0000_0100_0000 + 48'(random32() % 5000));
    config_read(0, ADDR_LANES);
    config_settle();
    for (int sender = 0; sender < device_count; sender++)
      for (int lane = 0; lane < group_count; lane++) sender_word[sender][8*lane +: 8] = 8'(random32());

    // Reset settings: band 0, the stale lane goes straight to its target
    scale_beats(5, 24, 4, 0, 1, 8'sd40);
    scale_beats(6, 12, 5, 7, 31, -8'sd90);
    resend_unchanged(5, 4);
    resend_unchanged(6, 9);

    // With a band, a stale lane stops at the band edge and stays
    config_write(0, ADDR_SCALE, {8'd10, 8'd40, 8'd100});
    config_settle();
    scale_beats(5, 24, 4, 0, 1, 8'sd40);
    scale_beats(9, 16, 4, 12, 13, -8'sd128);
    resend_unchanged(9, 4);

    // Interleaved senders four cycles apart, and one sender at four cycles
    for (int index = 0; index < 60; index++) begin
      int sender = (index % 3 == 0) ? 11 : ((random_below(2) != 0) ? 11 : 12 + random_below(3));
      send_word(KIND_WORD, sender, next_sender_word(sender));
      idle(4);
    end

    // Saturation and extreme settings
    config_write(0, ADDR_SCALE, {8'd0, 8'd255, 8'd0});
    config_settle();
    send_word(KIND_WORD, 20, {32{8'h80}});
    idle(4);
    send_word(KIND_WORD, 21, {32{8'h7F}});
    idle(4);
    config_write(0, ADDR_SCALE, {8'd255, 8'd255, 8'd255});
    config_settle();
    for (int index = 0; index < 8; index++) begin
      send_word(KIND_WORD, 20 + index % 2, next_sender_word(20 + index % 2));
      idle(4);
    end
    config_write(0, ADDR_SCALE, {8'd3, 8'd1, 8'd255});
    config_settle();
    for (int index = 0; index < 16; index++) begin
      send_word(KIND_CREDIT_WORD, 30, next_sender_word(30));
      idle(4 + random_below(3));
    end

    // Word beats closer than four cycles, kind 0 and kind 3 between them
    config_write(0, ADDR_SCALE, {8'd4, 8'd20, 8'd128});
    config_settle();
    for (int gap = 1; gap <= 5; gap++) begin
      send_word(KIND_WORD, 40, next_sender_word(40));
      idle(gap);
      send_word(KIND_WORD, 41, next_sender_word(41));
      idle(gap);
      send_word(KIND_WORD, 40, next_sender_word(40));
      idle(8);
    end
    send_word(KIND_WORD, 42, next_sender_word(42));
    tick();
    void'(stage_config(0, 0, ADDR_ID, '0));
    tick();
    stage_beat(credit_beat(KIND_CREDIT, random_credit(42), '0));
    tick();
    idle(1);
    send_word(KIND_WORD, 42, next_sender_word(42));
    idle(6);
    config_read(0, ADDR_BEAT_DROPS);
    config_read(0, ADDR_STATUS);
    config_read(0, ADDR_STATUS);
    scale_write_trains();

    // One word beat every four cycles with gradients flowing
    for (int index = 0; index < 400; index++) begin
      if (index % 4 == 0) random_word_beat();
      if (index % 3 == 0) spread_tap(random_below(4));
      random_credit_cycle(30);
      tick();
    end
    drain_and_sweep();
    finish_checks();
  endtask

  // STALE RULE AND EPOCH EDGES
  typedef struct {
    int     source;
    int     group;
    longint prime_epoch;
    longint revisit_epoch;
    int     position;   // 0 first cycle, 1 middle, 2 last cycle of the epoch
  } stale_pair_t;

  typedef struct {
    longint due;
    int     source;
    int     group;
    longint delay;      // 0 for the pair's own delay
  } queued_tap_t;

  queued_tap_t queued_taps [$];

  function automatic longint epoch_now();
    return local_now >> model.epoch_shift;
  endfunction

  function automatic int epoch_position();
    longint mask = (longint'(1) << model.epoch_shift) - 1;
    longint offset = local_now & mask;
    if (offset == mask) return 2;
    if (offset >= (mask + 1) / 2) return 1;
    return 0;
  endfunction

  function automatic int first_free_lane();
    for (int lane = 0; lane < 4; lane++) if (!lane_tap[lane].valid) return lane;
    return -1;
  endfunction

  function automatic void issue_queued_taps();
    for (int index = 0; index < queued_taps.size(); index++) begin
      if (first_free_lane() < 0) return;
      if (queued_taps[index].due > cycle) continue;
      tap(first_free_lane(), queued_taps[index].source, queued_taps[index].group,
          queued_taps[index].delay > 0 ? queued_taps[index].delay :
                                         pair_delay(queued_taps[index].source, queued_taps[index].group));
      queued_taps.delete(index);
      index--;
    end
  endfunction

  task automatic run_stale();
    int          gaps [9] = '{1, 2, 3, 7, 8, 9, 15, 16, 17};
    int          offsets [4] = '{0, 1, 3, 6};
    stale_pair_t pairs [$];
    longint      base_epoch;
    longint      last_epoch;
    longint      current;
    int          done_position;
    int          revisits [3] = '{0, 0, 0};
    stale_pair_t edge_pairs [$];
    longint      edge_epoch;
    int          edge_done = -1;
    longint      mask;

    startup(48'h0000_2000_0000 + 48'(random32() % 100000));
    config_write(0, ADDR_EPOCH_SHIFT, 8);
    config_write(1, ADDR_FILTER, {16'd0, 8'd1, 8'd2});
    config_settle();
    base_epoch = epoch_now() + 2;

    for (int offset_index = 0; offset_index < 4; offset_index++)
      for (int gap_index = 0; gap_index < 9; gap_index++) begin
        stale_pair_t pair;
        int index = offset_index * 9 + gap_index;
        pair.source        = index + 1;
        pair.group         = (index * 5) % 32;
        pair.prime_epoch   = base_epoch + offsets[offset_index];
        pair.revisit_epoch = pair.prime_epoch + gaps[gap_index];
        pair.position      = (gap_index + offset_index) % 3;
        pairs.push_back(pair);
      end
    last_epoch = base_epoch + 6 + 17 + 1;

    // Pairs tapped in the last cycles of the last epoch of a half are written
    // after the next half has begun, and come back 16 epochs later
    edge_epoch = base_epoch;
    while (edge_epoch % 8 != 7) edge_epoch++;
    if (last_epoch < edge_epoch + 8 + 16) last_epoch = edge_epoch + 8 + 16;

    // Walk the epochs, acting in the first cycle, the middle and the last cycle of each
    while (epoch_now() < base_epoch) tick();
    mask = (longint'(1) << model.epoch_shift) - 1;
    current = -1;
    done_position = -1;
    while (epoch_now() <= last_epoch) begin
      int position = epoch_position();
      if (epoch_now() != current) begin
        current = epoch_now();
        done_position = -1;
      end
      if (position > done_position) begin
        done_position = position;
        foreach (pairs[index]) begin
          if (current == pairs[index].revisit_epoch && position == pairs[index].position) begin
            if (first_free_lane() < 0) fail("stale test: more revisits than lanes in one cycle");
            else begin
              revisits[position]++;
              tap(first_free_lane(), pairs[index].source, pairs[index].group,
                  pair_delay(pairs[index].source, pairs[index].group));
              queued_taps.push_back('{due: cycle + 5, source: pairs[index].source, group: pairs[index].group,
                                      delay: 0});
            end
          end
          if (current == pairs[index].prime_epoch && position == 1) begin
            queued_taps.push_back('{due: cycle, source: pairs[index].source, group: pairs[index].group,
                                    delay: 600 + 40 * index});
            queued_taps.push_back('{due: cycle + 6, source: pairs[index].source, group: pairs[index].group,
                                    delay: 2400 + 40 * index});
          end
        end
      end
      issue_queued_taps();

      // Epoch edge pairs, sources 0 and 37 to 39 for banks 0 to 3
      if ((current == edge_epoch || current == edge_epoch + 8) &&
          (local_now & mask) >= mask - 13) begin
        while (first_free_lane() >= 0 && edge_pairs.size() < 128) begin
          int index = edge_pairs.size();
          int bank = (index / 4) % 4;
          int source = (bank == 0) ? 0 : 36 + bank;
          int group = 8 * (index % 4) + (index / 16) % 8;
          tap(first_free_lane(), source, group, pair_delay(source, group));
          edge_pairs.push_back('{source: source, group: group, prime_epoch: current, revisit_epoch: current + 16,
                                 position: 1});
        end
      end
      foreach (edge_pairs[index])
        if (current == edge_pairs[index].revisit_epoch && position == 1 && position > edge_done)
          queued_taps.push_back('{due: cycle, source: edge_pairs[index].source, group: edge_pairs[index].group,
                                  delay: 0});
      edge_done = position;

      // Light background on other pairs
      if (first_free_lane() >= 0 && random_below(6) == 0) begin
        int source = 40 + random_below(23);
        int group = random_below(32);
        tap(first_free_lane(), source, group, pair_delay(source, group));
      end
      random_credit_cycle(30);
      tick();
    end
    while (queued_taps.size() > 0) begin
      issue_queued_taps();
      tick();
    end
    $display("INFO revisits in the first cycle of an epoch %0d, in the middle %0d, in the last cycle %0d", revisits[0],
             revisits[1], revisits[2]);
    $display("INFO %0d pairs tapped at the end of epochs %0d and %0d", edge_pairs.size(), edge_epoch, edge_epoch + 8);
    if (revisits[0] + revisits[1] + revisits[2] != pairs.size()) fail("stale test: some revisits were not made");
    drain_and_sweep();
    finish_checks();

    core_assert();
    idle(8);
    core_release();
    wait_run();
    stale_sweeps();
    drain_and_sweep();
    finish_checks();
  endtask

  // STALE SWEEPS OVER EVERY ROW
  // One sweep takes every pair of every slice within one epoch of 576 cycles
  // (EPOCH_SHIFT 9). Between two visits of a row, the sweep order sets how
  // many other rows of its bank set the same half flag. Gaps of one epoch
  // inside a half and across both half edges, in both orders, give every row
  // an odd and an even count; gaps of 16 and 9 epochs follow.
  function automatic void sweep_cycle(int index, bit descending);
    int bank = index % 4;
    int row = descending ? 127 - index / 4 : index / 4;
    int source = ((row & 15) << 2) | bank;
    for (int slice = 0; slice < 4; slice++) begin
      int group = 8 * slice + (row >> 4);
      tap(slice, source, group, pair_delay(source, group));
    end
  endfunction

  task automatic stale_sweeps();
    int     offsets [6] = '{0, 1, 2, 18, 19, 28};
    bit     descending [6] = '{0, 0, 1, 0, 0, 0};
    longint first;

    config_write(0, ADDR_EPOCH_SHIFT, 9);
    config_settle();
    first = epoch_now() + 1;
    while (first % 8 != 6) first++;
    foreach (offsets[sweep]) begin
      // First cycle of the epoch
      while (epoch_now() < first + offsets[sweep]) tick();
      for (int index = 0; index < 512; index++) begin
        sweep_cycle(index, descending[sweep]);
        random_credit_cycle(20);
        tick();
      end
      if (epoch_now() != first + offsets[sweep]) fail($sformatf("stale sweep %0d ran past its epoch", sweep));
      idle(30);
      // Stale counts of the sweep
      for (int target = 1; target <= slice_count; target++) config_read(target, ADDR_STALE_COUNT);
    end
  endtask

  // IDLE-SLOT POINTER
  // Word 50 is written in every cycle (slices 2 and 3 in turn, so no bank waits)
  // and word 40 takes every other slot merged. Word 10 and the other single
  // writes must still leave within 64 idle slots.
  task automatic run_pointer();
    startup(48'h0000_0400_0000 + 48'(random32() % 5000));
    deadline_check = 1;
    tap(0, 10, 3, 500);
    tap(1, 20, 12, 700);
    tap(2, 33, 17, 900);
    tap(3, 3, 30, 1100);
    tick();
    for (int index = 0; index < 900; index++) begin
      int other = 1 + random_below(62);
      if (index % 2 == 0) credit(40);
      if (index % 41 == 7) credit(50);
      tap(2 + index % 2, 50, 16 + 8 * (index % 2) + random_below(8), pair_delay(50, 16));
      if (index % 4 == 0) tap(0, 40, random_below(16), pair_delay(40, 0));
      if (index % 200 == 101) tap(1, 10, 8 + random_below(8), pair_delay(10, 8));
      if (index % 4 == 2 && !(other inside {10, 40, 50})) tap(0, other, random_below(8), 300);
      tick();
    end
    idle(200);
    deadline_check = 0;
    $display("INFO longest wait of a pending word: %0d idle slots", longest_wait);
    drain_and_sweep();
    finish_checks();
  endtask

  // REGISTER MAP, RESPONSE BEATS AND REQUEST DROPS
  task automatic run_registers();
    int shift_values [8] = '{7, 8, 29, 28, 31, 0, 20, 16};
    int read_only [6] = '{ADDR_ID, ADDR_TAP_DROPS, ADDR_BEAT_DROPS, ADDR_RESPONSE_DROPS, ADDR_CONFIG_DROPS,
                          ADDR_LANES};
    int absent [5] = '{8'h0A, 8'h0F, 8'h10, 8'h80, 8'hFF};
    startup(48'h0000_0000_1000 + 48'(random32() % 5000));
    read_all_registers();

    // Field masks
    config_write(0, ADDR_OWN_DEVICE, 32'hFFFF_FFFF);
    config_read(0, ADDR_OWN_DEVICE);
    config_write(0, ADDR_SCALE, 32'hFFFF_FFFF);
    config_read(0, ADDR_SCALE);
    config_write(0, ADDR_SCALE, 32'h0012_3456);
    config_read(0, ADDR_SCALE);
    for (int target = 1; target <= 4; target++) begin
      config_write(target, ADDR_FILTER, 32'hFFFF_FFFF);
      config_read(target, ADDR_FILTER);
      config_write(target, ADDR_MAX_DELAY, 32'hFFFF_0000 | (target * 32'h1111));
      config_read(target, ADDR_MAX_DELAY);
    end

    // EPOCH_SHIFT range
    foreach (shift_values[index]) begin
      config_write(0, ADDR_EPOCH_SHIFT, shift_values[index]);
      config_read(0, ADDR_EPOCH_SHIFT);
    end
    // One high bit over a value in range
    for (int bit_index = 5; bit_index < 32; bit_index++) begin
      config_write(0, ADDR_EPOCH_SHIFT, 32'd12 | (32'd1 << bit_index));
      config_read(0, ADDR_EPOCH_SHIFT);
    end

    // Read-only and absent registers
    foreach (read_only[index]) begin
      config_write(0, read_only[index], 32'hA5A5_5A5A);
      config_read(0, read_only[index]);
    end
    for (int target = 1; target <= 4; target++)
      for (int address = ADDR_STALE_COUNT; address <= ADDR_QUEUE_DROPS; address++) begin
        config_write(target, address, 32'hFFFF_FFFF);
        config_read(target, address);
      end

    // Address 0x02 with data that EPOCH_SHIFT would take, at other targets and in a read
    for (int target = 1; target <= 7; target++) begin
      config_write(target, ADDR_EPOCH_SHIFT, 32'd20);
      config_read(0, ADDR_EPOCH_SHIFT);
    end
    config_access(1'b0, 0, ADDR_EPOCH_SHIFT, 32'd24);
    config_read(0, ADDR_EPOCH_SHIFT);
    foreach (absent[index]) begin
      config_write(0, absent[index], 32'hFFFF_FFFF);
      config_read(0, absent[index]);
      config_write(1 + index % 4, absent[index], 32'hFFFF_FFFF);
      config_read(1 + index % 4, absent[index]);
    end
    for (int target = 5; target <= 7; target++)
      for (int address = 0; address < 10; address++) begin
        config_write(target, address, 32'hFFFF_FFFF);
        config_read(target, address);
      end
    read_all_registers();

    // Response beats are never executed
    config_write(0, ADDR_OWN_DEVICE, 32'd9);
    config_settle();
    stage_response_beat(1, 0, ADDR_OWN_DEVICE, 32'd42);
    tick();
    stage_response_beat(1, 0, ADDR_EPOCH_SHIFT, 32'd9);
    tick();
    stage_response_beat(1, 0, ADDR_SCALE, 32'h0055_6677);
    tick();
    stage_response_beat(1, 1, ADDR_FILTER, 32'h0000_0101);
    tick();
    stage_response_beat(1, 3, ADDR_MAX_DELAY, 32'd5);
    tick();
    stage_response_beat(0, 0, ADDR_STATUS, 32'd0);
    tick();
    void'(stage_config(0, 0, ADDR_RESPONSE_DROPS, '0));
    tick();
    stage_response_beat(1, 0, ADDR_OWN_DEVICE, 32'd43);
    tick();
    idle(40);
    config_read(0, ADDR_STATUS);
    config_read(0, ADDR_STATUS);
    read_all_registers();

    // Requests beyond four outstanding
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 5 + round; index++) begin
        stage_beat(config_beat(6'(random_below(64)), 1'b0,
                               request_field(0, index % 5, (round + index) % 10, '0)));
        tick();
      end
      wait_responses();
    end
    config_read(0, ADDR_CONFIG_DROPS);
    config_read(0, ADDR_STATUS);
    idle(4);
    config_read(0, ADDR_STATUS);

    // Responses against traffic, requester fields and OWN_DEVICE changes
    for (int index = 0; index < 400; index++) begin
      if (index % 2 == 0) spread_tap(random_below(4));
      random_credit_cycle(50);
      if (index % 100 == 30) begin
        void'(stage_config(1, 0, ADDR_OWN_DEVICE, 32'(random_below(64))));
      end else if (index % 9 == 0) void'(stage_stable_read());
      else if (index % 37 == 5) stage_response_beat(random_below(2), random_below(5), random_below(10), random32());
      tick();
    end
    drain_and_sweep();
    finish_checks();
  endtask

  // LONG CORE RESET, STAMP WRAP AND RANGE
  task automatic traffic_burst(int cycles, int word_spacing);
    for (int index = 0; index < cycles; index++) begin
      for (int lane = 0; lane < 4; lane++) if (random_below(4) != 0) spread_tap(lane);
      random_credit_cycle(50);
      if (word_spacing > 0 && index % word_spacing == 0) random_word_beat();
      tick();
    end
  endtask

  task automatic run_core_reset();
    logic [47:0] wrap_start = 48'h0001_0000_0000 - 48'd4500 + 48'(random32() % 200);
    startup(wrap_start);
    config_write(2, ADDR_MAX_DELAY, 1000);
    config_write(3, ADDR_MAX_DELAY, 32'h7FFF);
    config_settle();
    special_percent = 4;
    special_delays = '{999, 1000, 1001, 32'h7FFF, 32'h8000, 65535, 65536, -1, -1000, 64'h7FFF_FFFF,
                       -64'h8000_0000};
    traffic_burst(1500, 8);

    // Long reset in mid-traffic
    core_assert();
    for (int index = 0; index < 1200; index++) begin
      for (int lane = 0; lane < 4; lane++) spread_tap(lane);
      if (index % 5 == 0) credit(random_below(64));
      if (index % 7 == 0) random_word_beat();
      tick();
    end
    core_release();
    for (int lane = 0; lane < 4; lane++) spread_tap(lane);
    random_word_beat();
    credit(12);
    tick();
    void'(stage_config(0, 0, ADDR_ID, '0));
    tap(1, 5, 9, 200);
    tick();
    for (int index = 2; phase != PH_RUN; index++) begin
      if (index <= 90) tap(index % 4, 7, 8 * (index % 4) + 1, 300);
      if (index == 4 || index == 12 || index == 60) random_word_beat();
      tick();
      if (index > 400) break;
    end

    // First cycle after init, and later samples of the same pairs to show that it was taken
    for (int lane = 0; lane < 4; lane++) tap(lane, 2 + lane, 8 * lane + 5, 250 + lane);
    random_word_beat();
    credit(2);
    tick();
    idle(6);
    for (int lane = 0; lane < 4; lane++) tap(lane, 2 + lane, 8 * lane + 5, 900 + 100 * lane);
    tick();
    config_read(0, ADDR_TAP_DROPS);
    config_read(0, ADDR_BEAT_DROPS);
    config_write(2, ADDR_MAX_DELAY, 1000);
    config_write(3, ADDR_MAX_DELAY, 32'h7FFF);
    config_settle();

    // Across the 2^32 wrap of the stamp
    special_percent = 5;
    while (stamp_now >= 32'h0000_2000) begin
      traffic_burst(1, 8);
      if (cycle > 19000) break;
    end
    traffic_burst(1200, 8);
    special_percent = 0;
    drain_and_sweep();
    finish_checks();

    core_assert();
    idle(8);
    core_release();
    wait_run();
    stamp_sweep();
    drain_and_sweep();
    finish_checks();
  endtask

  // STAMPS AND THE RANGE CHECK
  // Local time follows forward jumps of the time of day, so that every stamp
  // bit takes both values in accepted lanes of every lane and slice. Jumps stay
  // below one epoch at EPOCH_SHIFT 28, which keeps the stale rule exact.
  function automatic void random_stamp_tap(int lane);
    int     source = random_below(16);
    int     group = random_below(32);
    longint limit = longint'(model.max_delay[group >> 3]);
    longint edges [9] = '{0, limit, limit + 1, -1, 65535, 65536, -65536, 64'h7FFF_FFFF, -64'h8000_0000};
    case (random_below(10))
      0, 1, 2, 3, 4: tap(lane, source, group, longint'(random_below(int'(limit) + 1)));
      5:             tap(lane, source, group, edges[random_below(9)]);
      6:             tap(lane, source, group, limit + 1 + random_below(1 << 20));
      7:             tap(lane, source, group, -1 - random_below(1 << 20));
      default:       tap_stamp(lane, source, group, random32());
    endcase
  endfunction

  function automatic logic [15:0] random_limit();
    case (random_below(4))
      0:       return 16'hFFFF;
      1:       return 16'h8000 | 16'(random32());
      2:       return 16'(200 + random_below(2000));
      default: return 16'(random32());
    endcase
  endfunction

  task automatic stamp_sweep();
    config_write(0, ADDR_EPOCH_SHIFT, 28);
    config_settle();
    for (int round = 0; round < 48; round++) begin
      int guard = 0;
      // New limits
      if (round % 8 == 0) begin
        for (int target = 1; target <= slice_count; target++) config_write(target, ADDR_MAX_DELAY, random_limit());
        config_settle();
        for (int target = 1; target <= slice_count; target++) config_read(target, ADDR_RANGE_DROPS);
      end
      tod_jump_ns = (longint'(1) << 26) + longint'(random32() % (3 << 26));
      time_grace_until = cycle + 300;
      idle(4);
      // Local time catches up
      while (local_now - tod_extended < -OFFSET_LIMIT && guard < 300) begin
        if (random_below(2) == 0) random_stamp_tap(random_below(4));
        tick();
        guard++;
      end
      for (int index = 0; index < 30; index++) begin
        for (int lane = 0; lane < 4; lane++) random_stamp_tap(lane);
        random_credit_cycle(30);
        tick();
      end
    end
    for (int lane = 0; lane < 4; lane++)
      for (int slice = 0; slice < 4; slice++)
        if (stamp_ones[lane][slice] != '1 || stamp_zeros[lane][slice] != '1)
          fail($sformatf("stamps: lane %0d of slice %0d never accepted a stamp with bits %h high or %h low", lane,
                         slice, ~stamp_ones[lane][slice], ~stamp_zeros[lane][slice]));
  endtask

  // EVERY REGISTER READ IN THE FIRST CYCLE AFTER INIT
  task automatic disturb_registers();
    config_write(0, ADDR_OWN_DEVICE, 32'(1 + random_below(63)));
    config_write(0, ADDR_EPOCH_SHIFT, 32'(9 + random_below(19)));
    config_write(0, ADDR_SCALE, 32'(random32() | 32'h0001_0000));
    config_write(1 + random_below(4), ADDR_FILTER, 32'h0000_0A05);
    config_write(1 + random_below(4), ADDR_MAX_DELAY, 32'd77);
    send_word(KIND_WORD, 3, next_sender_word(3));
    tick();
    send_word(KIND_WORD, 3, next_sender_word(3));
    tick();
    stage_response_beat(0, 0, 0, 0);
    tick();
    for (int lane = 0; lane < 4; lane++) tap(lane, 4 * lane + 1, 8 * lane + 2, -5);
    tick();
    wait_responses();
    for (int index = 0; index < 6; index++) begin
      stage_beat(config_beat(6'(random_below(64)), 1'b0, request_field(0, 0, ADDR_ID, '0)));
      tick();
    end
    for (int index = 0; index < 60; index++) begin
      for (int lane = 0; lane < 4; lane++) spread_tap(lane);
      random_credit_cycle(50);
      if (index % 4 == 0) random_word_beat();
      tick();
    end
  endtask

  task automatic run_init_read();
    startup(48'h0000_0010_0000 + 48'(random32() % 5000));
    config_read(0, ADDR_LANES);
    config_settle();
    for (int first = 0; first < top_register_count + 4 * slice_register_count; first++) begin
      disturb_registers();
      core_assert();
      for (int index = 0; index < 4 + random_below(6); index++) begin
        for (int lane = 0; lane < 4; lane++) spread_tap(lane);
        tick();
      end
      core_release();
      tap(0, 6, 6, 100);
      random_word_beat();
      tick();
      tap(2, 6, 22, 100);
      tick();
      while (phase != PH_RUN) tick();
      tap(1, 6, 14, 500);
      read_registers_from(first);
      tap(1, 6, 14, 1500);
      wait_responses();
      if (first % 5 == 0) begin
        // Scales and credit words are back at their reset values
        config_write(0, ADDR_SCALE, {8'd255, 8'd16, 8'd128});
        config_settle();
        send_word(KIND_WORD, 3, next_sender_word(3));
        credit(6);
        tick();
        credit(3);
        idle(8);
      end
    end
    traffic_burst(200, 5);
    drain_and_sweep();
    finish_checks();
  endtask

  // RESPONSES AGAINST A SATURATING QUEUE MANAGER
  task automatic run_config_credit();
    startup(48'h0000_0800_0000 + 48'(random32() % 5000));
    config_write(0, ADDR_OWN_DEVICE, 32'd42);
    config_read(0, ADDR_LANES);
    config_settle();
    for (int index = 0; index < 1200; index++) begin
      while (credit_queue.size() < 2) credit(random_below(64));
      if (random_below(2) == 0) spread_tap(random_below(4));
      if (index % 4 == 0) begin
        if (index % 200 == 100) begin
          if (!stage_config(1, 0, ADDR_OWN_DEVICE, 32'(random_below(64)))) fail("request not sent");
        end else if (!stage_stable_read()) fail("request not sent with four outstanding");
      end else if (index % 8 == 2) random_word_beat();
      tick();
    end

    // Four requests back to back, still against a credit in every cycle
    for (int round = 0; round < 4; round++) begin
      wait_responses_with_credits();
      for (int index = 0; index < 4; index++) begin
        while (credit_queue.size() < 2) credit(random_below(64));
        if (!stage_config(0, 0, random_below(10), '0)) fail("request not sent");
        tick();
      end
    end
    wait_responses_with_credits();
    ready_trials();
    own_device_slots();
    reset_held_response();
    credit_queue.delete();
    wait_responses();
    drain_and_sweep();
    finish_checks();
  endtask

  // CORE RESET AGAINST A HELD RESPONSE
  // A read at the pins in cycle I, against a credit in every cycle, is held
  // from I+8 until its idle slot I+11 (see ready_trials). Nine trials lower
  // core_rst_n in I+5 to I+13, for five cycles, so that the reset reaches the
  // top's registers before, while and after the response is held. The
  // response is lost with the reset, or leaves in the first cycles of the
  // reset. After init, with no request made, no response may leave and
  // qm_credit_ready may not fall, both against saturating credits and with
  // every slot idle. A read then shows that responses run again.
  task automatic reset_held_response();
    for (int lead = 5; lead <= 13; lead++) begin
      bit saturate = lead % 2 == 1;
      wait_responses_with_credits();
      for (int index = 0; index < lead; index++) begin
        while (credit_queue.size() < 2) credit(random_below(64));
        if (index == 0 && !stage_config(0, 0, ADDR_ID, '0)) fail("read not sent");
        tick();
      end
      core_assert();
      idle(5);
      core_release();
      wait_run();
      for (int index = 0; index < 40; index++) begin
        if (saturate) while (credit_queue.size() < 2) credit(random_below(64));
        tick();
      end
      if (!stage_config(0, 0, ADDR_ID, '0)) fail("read after the reset not sent");
      tick();
      wait_responses_with_credits();
    end
  endtask

  // ONE LOW CYCLE FOR EACH HELD RESPONSE
  // With a credit offered in every cycle, a read at the pins in cycle I is
  // ready in I+8 and waits through slots I+8 and I+9. qm_credit_ready is then
  // low in I+10 alone, and slot I+11 is idle, sends the response and takes a
  // credit again. Up to four reads one to three cycles apart cost one low
  // cycle each.
  task automatic ready_trials();
    for (int count = 1; count <= 4; count++)
      for (int spacing = 1; spacing <= 3; spacing++) begin
        longint first = 0;
        int     drops;
        bit     found;
        beat_t  beat;

        wait_responses_with_credits();
        drops = ready_drops;
        for (int index = 0; index < 40; index++) begin
          while (credit_queue.size() < 2) credit(random_below(64));
          if (index % spacing == 0 && index / spacing < count) begin
            if (index == 0) first = cycle;
            if (!stage_config(0, 0, random_below(10), '0)) fail("request not sent");
          end
          tick();
        end
        if (waiting.size() + scheduled.size() > 0)
          fail($sformatf("%0d of %0d held responses not sent 40 cycles after the first request", waiting.size() +
                         scheduled.size(), count));
        if (ready_drops - drops != count)
          fail($sformatf("held responses %0d, %0d cycles apart, cost %0d low cycles under saturating credits", count,
                         spacing, ready_drops - drops));
        if (count > 1) continue;

        // Single response, as worked above
        foreach (ready_low_log[index])
          if (ready_low_log[index] >= first && ready_low_log[index] != first + 10)
            fail($sformatf("qm_credit_ready low in I+%0d for a read at the pins in I = %0d, expected I+10 alone",
                           ready_low_log[index] - first, first));
        found = 0;
        foreach (credit_log_cycle[index])
          if (credit_log_cycle[index] == first + 11) found = 1;
        if (!found) fail($sformatf("no credit accepted in I+11, the slot after the low cycle (I = %0d)", first));
        beat = logged_beat(first + 13, found);
        if (!found || beat.kind != KIND_CONFIG || !beat.response)
          fail($sformatf("response to the read at %0d not sent in idle slot I+11", first));
      end
  endtask

  // OWN_DEVICE AT THE IDLE SLOT
  // Reads at the pins leave in idle slots around an OWN_DEVICE write in cycle
  // I: with no credits, reads in I-8 to I-4 take slots I to I+4, and against
  // saturating credits reads in I-9 to I-7 take slots I+2, I+4 and I+6. The
  // response check wants the old value up to slot I+2 and the new one from I+3.
  task automatic own_device_slots();
    int  lead [4] = '{8, 7, 6, 9};
    for (int trial = 0; trial < 4; trial++) begin
      bit saturate = trial == 3;
      credit_queue.delete();
      wait_responses();
      for (int index = 0; index <= lead[trial]; index++) begin
        if (saturate) while (credit_queue.size() < 2) credit(random_below(64));
        if (index < 3) begin
          if (!stage_config(0, 0, ADDR_ID, '0)) fail("read not sent");
        end else if (index == lead[trial]) begin
          if (!stage_config(1, 0, ADDR_OWN_DEVICE, 32'(model.own_device ^ (6'd1 << trial))))
            fail("OWN_DEVICE write not sent");
        end
        tick();
      end
      for (int index = 0; index < 30; index++) begin
        if (saturate) while (credit_queue.size() < 2) credit(random_below(64));
        tick();
      end
    end
  endtask

  task automatic wait_responses_with_credits();
    int guard = 0;
    while (waiting.size() + scheduled.size() > 0) begin
      while (credit_queue.size() < 2) credit(random_below(64));
      tick();
      if (++guard > 200) begin
        fail("responses never arrived against the saturating queue manager");
        return;
      end
    end
  endtask

  // SAME-PAIR SPACING, LANES OF ONE CYCLE, FILTER SETTINGS AND BYPASS
  task automatic run_pairs();
    int latency;
    int source;
    int group;
    int pair_source [3];
    int pair_group [3];
    startup(48'h0000_0040_0000 + 48'(random32() % 5000));
    config_write(1, ADDR_FILTER, {16'd0, 8'd0, 8'd0});
    config_write(2, ADDR_FILTER, {16'd0, 8'd1, 8'd7});
    config_write(3, ADDR_FILTER, {16'd0, 8'd5, 8'd3});
    config_write(4, ADDR_FILTER, {16'd0, 8'd255, 8'd5});
    config_settle();

    // Samples of one pair one, two and three cycles apart, with a neighbour in the bank
    for (int round = 0; round < 60; round++) begin
      int spacing = 1 + round % 3;
      int burst = 3 + random_below(2);
      for (int slice = 0; slice < 3; slice++) begin
        pair_source[slice] = source_in_bank(round % 4);
        pair_group[slice] = 8 * slice + random_below(8);
      end
      for (int index = 0; index < burst; index++) begin
        for (int slice = 0; slice < 3; slice++)
          tap(slice, pair_source[slice], pair_group[slice], pair_delay(pair_source[slice], pair_group[slice]));
        if (index == 1) tap(3, pair_source[0] ^ 4, 24 + random_below(8), 400);
        credit(pair_source[random_below(3)]);
        idle(spacing);
      end
      if (round % 4 == 3) begin
        // Neighbour rows of one bank on alternate cycles
        for (int index = 0; index < 6; index++) begin
          source = (index % 2 == 0) ? 8 : 12;
          tap(0, source, 3, pair_delay(source, 3));
          credit(source);
          tick();
        end
      end
      idle(6);
    end

    // Lanes of one cycle
    for (int round = 0; round < 40; round++) begin
      int slice = round % 4;
      int lanes = 2 + round % 3;
      source = source_in_bank(random_below(4));
      group = 8 * slice + random_below(8);
      for (int lane = 0; lane < lanes; lane++) tap(lane, source, group, pair_delay(source, group));
      if (lanes < 4) tap(3, source ^ 16, group, pair_delay(source ^ 16, group));
      credit(source);
      tick();
      if (round % 2 == 0) begin
        tap(0, source, group, pair_delay(source, group));
        tap(1, source, group, 0);
        tick();
      end
      idle(16);
    end

    // Count saturation at MIN_COUNT 255 and extreme delays
    for (int index = 0; index < 300; index++) begin
      tap(3, 17, 29, (index % 50 == 0) ? 65535 : pair_delay(17, 29));
      if (index % 7 == 0) tap(0, 21, 2, (index % 14 == 0) ? 0 : 1);
      if (index % 5 == 0) tap(1, 22, 9, (index % 10 == 0) ? 0 : 65535);
      if (index % 16 == 0) credit(17);
      idle(3);
    end

    same_pair_bursts();
    latency_trials(30, 16, latency);
    $display("INFO gradient latency %0d", latency);
    drain_and_sweep();
    finish_checks();
  endtask

  // SAME-PAIR BURSTS ON EVERY BANK OF EVERY SLICE
  // Three samples of one pair in each slice, one or two cycles apart. With
  // FILTER_SHIFT 1 and MIN_COUNT 1 every sample moves the gradient, so one
  // that missed the record before it shows in the word.
  task automatic same_pair_bursts();
    int gaps [4][2] = '{'{1, 1}, '{1, 2}, '{2, 1}, '{2, 2}};
    int sources [4];
    int groups [4];

    for (int target = 1; target <= slice_count; target++) config_write(target, ADDR_FILTER, {16'd0, 8'd1, 8'd1});
    config_settle();
    for (int round = 0; round < 64; round++) begin
      int bank = round % 4;
      int pattern = (round / 4) % 4;
      for (int slice = 0; slice < 4; slice++) begin
        sources[slice] = source_in_bank(bank);
        groups[slice] = 8 * slice + random_below(8);
      end
      for (int index = 0; index < 3; index++) begin
        for (int slice = 0; slice < 4; slice++) tap(slice, sources[slice], groups[slice], 900 + random_below(700));
        tick();
        if (index < 2 && gaps[pattern][index] == 2) begin
          // Another row of the bank in the gap
          if (round >= 32)
            for (int slice = 0; slice < 4; slice++) begin
              int other = source_in_bank(bank);
              if (other == sources[slice]) other = (other + 4) % 60;
              tap(slice, other, groups[slice], 900 + random_below(700));
            end
          tick();
        end
      end
      idle(16);
      for (int slice = 0; slice < 4; slice++) credit(sources[slice]);
      idle(4);
    end
  endtask

  // TIME OF DAY ACROSS THE 48-BIT WRAP
  // Each round resets the core 160 ns short of the wrap, so that local time
  // is loaded afresh and reaches the wrap tracking the time of day.
  localparam longint TOD_WRAP = longint'(1) << 48;

  int jumps_across;   // local time short of the wrap taking a sample past it

  function automatic void move_tod(longint value);
    tod_jump_ns = longint'(48'(value) - tod_time - 48'(tod_step_ns));
  endfunction

  // A step back of back_ns, 30 ns before the wrap, leaves local time ahead of
  // the samples, so that it wraps before the time of day. A time of day that
  // runs at fast_step_ns a ToD cycle puts every sample ahead of local time,
  // which must then take each one and hold only in its one-in-nine pattern.
  task automatic wrap_round(longint start, int back_ns, int fast_step_ns);
    bit          stepped = 0;
    bit          watching = 0;
    int          regular = -1;
    logic [31:0] previous = '0;
    longint      local_before = 0;

    // Reload short of the wrap
    core_assert();
    traffic_burst(9, 6);
    move_tod(start);
    traffic_burst(9, 6);

    // A change of the time of day by more than 2^47 counts as a step back,
    // so a long jump to the first round is counted afresh
    if (tod_extended < TOD_WRAP / 2) tod_extended = longint'(tod_time);
    core_release();
    if (fast_step_ns > 0) tod_step_ns = fast_step_ns;

    // Through the wrap
    while (tod_extended < TOD_WRAP + 40) begin
      if (!stepped && tod_extended >= TOD_WRAP - 30) begin
        if (!stamp_valid_now) fail("wrap: local time still invalid 30 ns before the wrap");
        if (back_ns > 0) tod_jump_ns = -back_ns;
        stepped = 1;
      end
      traffic_burst(1, 6);

      // Holds and jumps under a fast time of day
      if (fast_step_ns > 0 && watching && stamp_valid_now) begin
        if (stamp_now == previous) begin
          if (regular < 0) regular = int'(cycle % 9);
          else if (cycle % 9 != regular)
            fail($sformatf("wrap: local time held at %0d in cycle %0d, out of its one-in-nine pattern with every sample ahead",
                           stamp_now, cycle));
        end
        if (local_now - local_before > 1 && local_before < TOD_WRAP && local_now >= TOD_WRAP) jumps_across++;
      end
      watching = stamp_valid_now;
      previous = stamp_now;
      local_before = local_now;
    end
    tod_step_ns = 4;
  endtask

  // Samples come 24 ns apart. Each start is moved on by 4 ns and by its step
  // back, so that over seven rounds some sample taken before the wrap falls
  // within the lead of local time. The fast time of day moves 36 ns between
  // samples, each 12 ns ahead of local time, so four starts 11 ns apart put
  // some sample just past the wrap while local time is short of it.
  task automatic wrap_checks();
    for (int round = 0; round < 7; round++) begin
      int back_ns = 6 + round % 3;
      wrap_round(TOD_WRAP - 168 + 4 * round + back_ns, back_ns, 0);
    end
    jumps_across = 0;
    for (int round = 0; round < 4; round++) wrap_round(TOD_WRAP - 160 + 11 * round, 0, 6);
    if (jumps_across == 0) fail("wrap: local time never took a sample past the wrap while short of it");
    wait_run();
  endtask

  task automatic run_wrap();
    startup(TOD_WRAP - 2000);
    wrap_checks();
    drain_and_sweep();
    finish_checks();
  endtask

  // RESETS OF ONE DOMAIN IN MID-TRAFFIC
  task automatic run_resets();
    startup(48'h0000_7000_0000 + 48'(random32() % 5000));
    config_settle();
    traffic_burst(400, 6);

    // Short core reset, with accesses in the first cycle after it and after init
    for (int round = 0; round < 2; round++) begin
      core_assert();
      for (int index = 0; index < 5; index++) begin
        for (int lane = 0; lane < 4; lane++) spread_tap(lane);
        credit(random_below(64));
        tick();
      end
      core_release();
      for (int lane = 0; lane < 4; lane++) spread_tap(lane);
      if (round == 0) random_word_beat();
      else void'(stage_config(0, 0, ADDR_ID, '0));
      credit(random_below(64));
      tick();
      while (phase != PH_RUN) tick();
      for (int lane = 0; lane < 4; lane++) tap(lane, 5 + lane, 8 * lane + 6, 400 + 10 * lane);
      if (round == 0) void'(stage_config(0, 0, ADDR_TAP_DROPS, '0));
      else random_word_beat();
      credit(random_below(64));
      tick();
      idle(5);
      for (int lane = 0; lane < 4; lane++) tap(lane, 5 + lane, 8 * lane + 6, 1400 - 10 * lane);
      tick();
      traffic_burst(300, 6);
    end

    // Credit words after a short core reset. Slice k's last gradient before the
    // reset is for word 10 + k, and after init one slice writes the words of
    // the others, whose bytes of slice k must be back at zero.
    for (int writer = 0; writer < 2; writer++) begin
      idle(20);
      for (int index = 0; index < 3; index++) begin
        for (int slice = 0; slice < 4; slice++) tap(slice, 10 + slice, 8 * slice + 3, 500 + 300 * index);
        idle(4);
      end
      idle(30);
      core_assert();
      idle(3);
      core_release();
      wait_run();
      for (int slice = 0; slice < 4; slice++)
        if (slice != writer) begin
          tap(writer, 10 + slice, 8 * writer + 5, 400);
          tick();
        end
      idle(40);
    end

    // Core reset with scan_mode high, which bypasses the reset synchronizers
    scan_mode = 1'b1;
    sync_delay = 0;
    traffic_burst(10, 6);
    core_assert();
    traffic_burst(6, 6);
    core_release();
    for (int lane = 0; lane < 4; lane++) spread_tap(lane);
    random_word_beat();
    tick();
    while (phase != PH_RUN) traffic_burst(1, 0);
    traffic_burst(20, 6);
    scan_mode = 1'b0;
    sync_delay = 2;
    traffic_burst(300, 6);

    // ToD reset alone, with the time of day moved while it lasts. From 30
    // cycles after the pin until the release no sample loads, so local time
    // holds in one cycle of nine and never jumps. Round 3 asserts the reset
    // right after a sample was taken, with req still high.
    for (int round = 0; round < 4; round++) begin
      longint offset_before;
      longint offset_after;
      traffic_burst(100, 6);
      // Handshake in flight
      if (round == 3) begin
        int jumps = stamp_jumps;
        tod_jump_ns = 300;
        time_grace_until = cycle + 400;
        for (int guard = 0; guard < 300 && stamp_jumps == jumps; guard++) traffic_burst(1, 6);
        if (stamp_jumps == jumps) fail("local time did not follow a jump of the time of day");
      end
      offset_before = local_now - tod_extended;
      tod_rst_n = 1'b0;
      for (int index = 0; index < 120 + 40 * round; index++) begin
        if (index == 30) begin
          free_running = 1;
          free_cycles = 0;
          free_holds = 0;
        end
        if (index == 40) begin
          tod_jump_ns = (round == 2) ? -20 : 1500 + 1000 * round;
          time_grace_until = cycle + 400;
        end
        traffic_burst(1, 6);
      end
      free_running = 0;
      if (9 * free_holds < free_cycles - 8 || 9 * free_holds > free_cycles + 8)
        fail($sformatf("local time held in %0d of %0d cycles under the ToD reset, not one in nine", free_holds,
                       free_cycles));
      tod_rst_n = 1'b1;
      time_grace_until = cycle + 200;
      for (int lane = 0; lane < 4; lane++) spread_tap(lane);
      void'(stage_config(0, 0, ADDR_EPOCH_SHIFT, '0));
      credit(random_below(64));
      tick();
      traffic_burst(round == 2 ? 1200 : 500, 6);

      // Behind the target, local time slews back by skipping advances
      offset_after = local_now - tod_extended;
      $display("INFO ToD reset %0d: local time %0d ns from time of day before, %0d ns after", round, offset_before,
               offset_after);
      if (offset_after - offset_before > 4 || offset_after - offset_before < -4)
        fail($sformatf("local time did not return to time of day after the ToD reset (%0d ns, was %0d ns)",
                       offset_after, offset_before));
    end
    core_before_tod();
    sample_pace();
    drain_and_sweep();
    finish_checks();
  endtask

  // CORE RELEASED BEFORE THE TOD RESET
  // Both resets fall together and core_rst_n rises 24 cycles later, once the
  // ToD reset has taken req low. No handshake is in flight when the core
  // leaves reset, and the first one after the ToD release must still be
  // discarded (see check_time_base). The ToD release comes during init and
  // after it.
  task automatic core_before_tod();
    int gap [4] = '{10, 40, 150, 200};
    for (int round = 0; round < 4; round++) begin
      traffic_burst(50, 6);
      core_assert();
      tod_rst_n = 1'b0;
      traffic_burst(24, 6);
      core_release();
      for (int index = 0; index < gap[round]; index++) traffic_burst(1, 6);
      tod_rst_n = 1'b1;
      time_grace_until = cycle + 100;
      wait_run();
      $display("INFO core_rst_n rose %0d cycles before tod_rst_n: local time valid %0d cycles after tod_rst_n rose",
               gap[round], release_cycle + stamp_valid_delay - tod_release_cycle);
      traffic_burst(100, 6);
    end
  endtask

  // TOD SAMPLE PACE AND SLEW
  // A new sample waits until ack has risen and fallen through the two-flop
  // synchronizers, so samples are at least six tod_clk cycles apart. With the
  // time of day running fast every sample is ahead and shows as a jump, which
  // gives the pace. Stepped back, every sample must skip exactly one advance.
  // Each of nine rounds first stretches one tod_clk phase by a core period,
  // so that the samples move by a cycle against the advance pattern and some
  // land in the cycle without an advance.
  task automatic sample_pace();
    int     least = int'(24.0 / plusarg_period()) - 1;
    longint shortest = -1;
    longint longest = 0;
    longint limit;
    int     regular = -1;
    int     skips = 0;

    tod_step_ns = 5;
    time_grace_until = cycle + 100;
    idle(80);
    pace_jumps.delete();
    pace_holds.delete();
    pace_watch = 1;
    idle(540);
    pace_watch = 0;
    tod_step_ns = 4;

    // Pace and the advance pattern
    for (int index = 1; index < pace_jumps.size(); index++) begin
      longint gap = pace_jumps[index] - pace_jumps[index - 1];
      if (shortest < 0 || gap < shortest) shortest = gap;
      if (gap > longest) longest = gap;
    end
    $display("INFO ToD samples %0d to %0d cycles apart, %0d jumps", shortest, longest, pace_jumps.size());
    if (pace_jumps.size() < 12) fail($sformatf("%0d jumps in 540 cycles of a fast time of day", pace_jumps.size()));
    if (shortest >= 0 && shortest < least)
      fail($sformatf("ToD samples %0d cycles apart, the handshake takes at least %0d", shortest, least));
    foreach (pace_holds[index]) begin
      if (regular < 0) regular = int'(pace_holds[index] % 9);
      else if (pace_holds[index] % 9 != regular)
        fail($sformatf("local time held in cycle %0d, out of its one-in-nine pattern", pace_holds[index]));
    end
    if (regular < 0) fail("local time never held under a fast time of day");
    limit = longest + 2;

    // Stepped back, a skip for every sample
    tod_jump_ns = -100;
    time_grace_until = cycle + 9 * 7 * limit + 300;
    for (int round = 0; round < 9; round++) begin
      longint previous;
      tod_stretch_ns = plusarg_period();
      idle(2 * int'(limit));
      pace_holds.delete();
      pace_watch = 1;
      previous = cycle;
      idle(5 * int'(limit));
      pace_watch = 0;
      foreach (pace_holds[index]) begin
        if (pace_holds[index] % 9 == regular) continue;
        if (pace_holds[index] - previous > limit)
          fail($sformatf("ToD round %0d: no skip from cycle %0d to %0d, samples come every %0d cycles at most", round,
                         previous, pace_holds[index], longest));
        previous = pace_holds[index];
        skips++;
      end
      if (cycle - previous > limit)
        fail($sformatf("ToD round %0d: no skip from cycle %0d to %0d, samples come every %0d cycles at most", round,
                       previous, cycle, longest));
    end
    $display("INFO %0d skips behind the time of day", skips);
    tod_jump_ns = local_now - tod_extended;
    idle(120);
  endtask

  // MAIN

  initial begin
    core_rst_n      = 1'b0;
    tod_rst_n       = 1'b0;
    tod_time       <= '0;
    tod_jump_ns     = 0;
    fab_hdr_valid   = '0;
    fab_hdr_data    = '0;
    fab_cin_valid   = 1'b0;
    fab_cin_data    = '0;
    qm_credit_valid = 1'b0;
    qm_credit_data  = '0;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;

    device_count         = 64;
    group_count          = 32;
    slice_count          = 4;
    top_register_count   = TOP_REGISTERS;
    slice_register_count = SLICE_REGISTERS;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace_word=%d", trace_word)) trace_word = -1;
    seed       = plusarg_seed();
    quarter_ns = plusarg_period() / 4.0;
    rng_state  = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (rng_state == 0) rng_state = 1;

    cycle = 0;
    errors = 0;
    cycle_limit = 6000;
    phase = PH_RESET;
    sync_delay = 2;
    assert_cycle = 0;
    power_up = 1;
    release_cycle = 0;
    run_cycle = 0;
    init_cycles_seen = 0;
    beat_staged = 0;
    for (int lane = 0; lane < 4; lane++) lane_tap[lane].valid = 0;
    credits_accepted = 0;
    responses_checked = 0;
    requests_dropped = 0;
    scale_latency = -1;
    scale_updates = 0;
    word_beats_dropped = 0;
    for (int offset = 0; offset < 32; offset++) begin
      scale_old_taken[offset] = 0;
      scale_new_taken[offset] = 0;
    end
    ready_before = 0;
    ready_drops = 0;
    sweep_exact = 0;
    sweep_empty = 0;
    deadline_check = 0;
    idle_slots = 0;
    longest_wait = 0;
    for (int index = 0; index < 4096; index++) idle_count_ring[index] = 0;
    for (int index = 0; index < 4; index++) begin
      taps_accepted[index] = 0;
      for (int slice = 0; slice < 4; slice++) begin
        stamp_ones[index][slice] = '0;
        stamp_zeros[index][slice] = '0;
      end
      kind_count[index] = 0;
      bank_position[index] = 0;
    end
    taps_range_dropped = 0;
    taps_queue_dropped = 0;
    taps_time_dropped = 0;
    stale_predicted = 0;
    nonzero_gradients = 0;
    stamp_seen = 0;
    stamp_previous = 0;
    time_grace_until = 0;
    stamp_valid_delay = -1;
    tod_low_before = 0;
    tod_fall_cycle = 0;
    tod_release_cycle = 0;
    stamp_jumps = 0;
    stamp_holds = 0;
    stamp_late_reported = 0;
    free_running = 0;
    free_cycles = 0;
    free_holds = 0;
    pace_watch = 0;
    special_percent = 0;
    for (int source = 0; source < device_count; source++) begin
      sender_word[source] = '0;
      for (int group = 0; group < group_count; group++) begin
        base_delay[source][group] = 0;
        drift[source][group] = 0;
      end
    end

    model = new();
    clear_tracking();
    model_self_check();

    // Watchdog at about one and a half times the cycles of a passing run
    if (test_name inside {"workload", "banks"}) cycle_limit = 10000;
    else if (test_name == "resets") cycle_limit = 14000;
    else if (test_name == "core_reset") cycle_limit = 15000;
    else if (test_name == "stale") cycle_limit = 42000;
    else if (test_name == "wrap") cycle_limit = 4500;
    else if (test_name == "init_read") cycle_limit = 16000;
    else if (test_name == "pairs") cycle_limit = 9000;
    else if (test_name == "config_credit") cycle_limit = 7000;
    else cycle_limit = 6000;

    case (test_name)
      "workload":      run_workload();
      "banks":         run_banks();
      "scale":         run_scale();
      "stale":         run_stale();
      "pointer":       run_pointer();
      "registers":     run_registers();
      "core_reset":    run_core_reset();
      "init_read":     run_init_read();
      "wrap":          run_wrap();
      "config_credit": run_config_credit();
      "pairs":         run_pairs();
      "resets":        run_resets();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    $display("INFO %s: %0d cycles, taps accepted %0d %0d %0d %0d, range drops %0d, queue drops %0d, time drops %0d, stale %0d",
             test_name, cycle, taps_accepted[0], taps_accepted[1], taps_accepted[2], taps_accepted[3],
             taps_range_dropped, taps_queue_dropped, taps_time_dropped, stale_predicted);
    $display("INFO beats out: kind0 %0d kind1 %0d kind2 %0d kind3 %0d, responses %0d, scale updates %0d (latency %0d)",
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], responses_checked, scale_updates,
             scale_latency);
    $display("INFO non-zero gradients %0d, init %0d cycles, local time valid after %0d, stamp jumps %0d",
             nonzero_gradients, init_cycles_seen, stamp_valid_delay, stamp_jumps);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  end

  // Time watchdog, in case the clocks stop
  initial begin
    #(100us);
    $display("BENCH FAIL %s watchdog at %0t", test_name, $time);
    $finish;
  end

endmodule
