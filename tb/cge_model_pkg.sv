package cge_model_pkg;

  // BEAT FORMAT
  localparam logic [1:0] KIND_CREDIT      = 2'd0;
  localparam logic [1:0] KIND_WORD        = 2'd1;
  localparam logic [1:0] KIND_CREDIT_WORD = 2'd2;
  localparam logic [1:0] KIND_CONFIG      = 2'd3;

  typedef struct packed {
    logic [1:0]   kind;       // 329:328
    logic [5:0]   device;     // 327:322
    logic         reserved;   // 321
    logic         response;   // 320
    logic [63:0]  field;      // 319:256, credit or configuration field
    logic [255:0] word;       // byte i is port group i
  } beat_t;

  typedef struct packed {
    logic        write;
    logic [2:0]  target;
    logic [3:0]  reserved_high;
    logic [7:0]  tag;
    logic [7:0]  address;
    logic [1:0]  reserved_low;
    logic [5:0]  own_device;  // response only
    logic [31:0] data;
  } config_field_t;

  // RECORD FORMAT
  typedef struct packed {
    logic [19:0] filtered;    // unsigned 16.4 ns
    logic [15:0] start;
    logic [15:0] minimum;
    logic [3:0]  tag;
    logic [7:0]  count;
  } record_t;

  // REGISTER MAP
  localparam int TARGET_TOP = 0;

  localparam int ADDR_ID             = 'h00;
  localparam int ADDR_OWN_DEVICE     = 'h01;
  localparam int ADDR_EPOCH_SHIFT    = 'h02;
  localparam int ADDR_SCALE          = 'h03;
  localparam int ADDR_STATUS         = 'h04;
  localparam int ADDR_TAP_DROPS      = 'h05;
  localparam int ADDR_BEAT_DROPS     = 'h06;
  localparam int ADDR_RESPONSE_DROPS = 'h07;
  localparam int ADDR_CONFIG_DROPS   = 'h08;
  localparam int ADDR_LANES          = 'h09;
  localparam int TOP_REGISTERS       = 10;

  localparam int ADDR_FILTER         = 'h00;
  localparam int ADDR_MAX_DELAY      = 'h01;
  localparam int ADDR_STALE_COUNT    = 'h02;
  localparam int ADDR_RANGE_DROPS    = 'h03;
  localparam int ADDR_QUEUE_DROPS    = 'h04;
  localparam int SLICE_REGISTERS     = 5;

  localparam logic [31:0] ID_VALUE          = 32'h4347_4530;
  localparam logic [4:0]  EPOCH_SHIFT_RESET = 5'd16;
  localparam logic [23:0] SCALE_RESET       = 24'h00_1080;
  localparam logic [2:0]  FILTER_SHIFT_RESET = 3'd3;
  localparam logic [7:0]  MIN_COUNT_RESET   = 8'd2;
  localparam logic [15:0] MAX_DELAY_RESET   = 16'hFFFF;
  localparam logic [7:0]  SCALE_INIT        = 8'd128;

  localparam int STATUS_TAP      = 0;
  localparam int STATUS_BEAT     = 1;
  localparam int STATUS_RESPONSE = 2;
  localparam int STATUS_REQUEST  = 3;

  // ARITHMETIC
  function automatic int floor_log2(int value);
    int result = 0;
    for (int bit_index = 0; bit_index < 31; bit_index++)
      if (value >= (1 << bit_index)) result = bit_index;
    return result;
  endfunction

  function automatic logic signed [7:0] saturate8(longint value);
    if (value > 127) return 8'sd127;
    if (value < -128) return -8'sd128;
    return 8'(value);
  endfunction

  // Gradient from the new filtered value and minimum and the start value as read
  function automatic logic signed [7:0] gradient_of(logic [19:0] filtered_new, logic [15:0] start_old,
                                                    logic [15:0] minimum_new);
    longint d, m, e, h, r, p, g;
    d = longint'(filtered_new >> 4) - longint'(start_old);
    m = (minimum_new == 16'd0) ? 1 : longint'(minimum_new);
    e = floor_log2(int'(m));
    h = (m << (15 - e)) >> 8;
    r = 65535 / h;
    p = d * r;
    g = (p + (longint'(1) << (e + 2))) >>> (e + 3);
    return saturate8(g);
  endfunction

  function automatic record_t filter_step(record_t old_record, logic [15:0] delay, logic [3:0] epoch_tag,
                                          bit same_epoch, int filter_shift);
    record_t next;
    logic [19:0] scaled = {delay, 4'd0};
    if (old_record.count == 8'd0) begin
      next.filtered = scaled;
      next.start    = delay;
      next.minimum  = delay;
      next.tag      = epoch_tag;
      next.count    = 8'd1;
      return next;
    end
    next.filtered = old_record.filtered - (old_record.filtered >> filter_shift) + (scaled >> filter_shift);
    next.minimum  = (delay < old_record.minimum) ? delay : old_record.minimum;
    next.start    = same_epoch ? old_record.start : old_record.filtered[19:4];
    next.tag      = epoch_tag;
    next.count    = (old_record.count == 8'd255) ? 8'd255 : old_record.count + 8'd1;
    return next;
  endfunction

  // One scale lane, a clamp of the old scale into the band around the target
  function automatic logic [7:0] scale_lane(logic [7:0] old_scale, logic signed [7:0] gradient,
                                            logic [7:0] base, logic [7:0] gain, logic [7:0] band);
    int product, target, low, high, result;
    product = int'(gradient) * int'(gain);
    target  = int'(base) - (product >>> 4);
    if (target < 0) target = 0;
    if (target > 255) target = 255;
    low  = target - int'(band);
    high = target + int'(band);
    if (low < 0) low = 0;
    if (high > 255) high = 255;
    result = int'(old_scale);
    if (result < low) result = low;
    if (result > high) result = high;
    return 8'(result);
  endfunction

  // A word of 32 lanes, each updated with one SCALE value
  function automatic logic [255:0] scale_word_update(logic [255:0] old_scales, logic [255:0] gradients,
                                                     logic [23:0] setting);
    logic [255:0] scales;
    for (int lane = 0; lane < 32; lane++)
      scales[8*lane +: 8] = scale_lane(old_scales[8*lane +: 8], gradients[8*lane +: 8], setting[7:0],
                                       setting[15:8], setting[23:16]);
    return scales;
  endfunction

  function automatic int unsigned add16(int unsigned counter, int unsigned amount);
    return (counter + amount > 65535) ? 65535 : counter + amount;
  endfunction

  // BEATS
  function automatic logic [329:0] credit_beat(logic [1:0] kind, logic [63:0] credit, logic [255:0] word);
    beat_t beat = '0;
    beat.kind   = kind;
    beat.device = credit[63:58];
    beat.field  = credit;
    beat.word   = word;
    return beat;
  endfunction

  function automatic logic [329:0] word_beat(logic [1:0] kind, logic [5:0] device, logic [63:0] credit,
                                             logic [255:0] word);
    beat_t beat = '0;
    beat.kind   = kind;
    beat.device = device;
    beat.field  = (kind == KIND_CREDIT_WORD) ? credit : 64'd0;
    beat.word   = word;
    return beat;
  endfunction

  function automatic logic [329:0] config_beat(logic [5:0] device, bit response, config_field_t field);
    beat_t beat = '0;
    beat.kind     = KIND_CONFIG;
    beat.device   = device;
    beat.response = response;
    beat.field    = field;
    return beat;
  endfunction

  // TAP OUTCOMES
  typedef enum int {TAP_ACCEPTED, TAP_DROPPED, RANGE_DROPPED, QUEUE_DROPPED} tap_outcome_e;

  typedef struct {
    tap_outcome_e      outcome;
    int                slice;
    longint            delay;
    bit                stale;
    logic signed [7:0] gradient;
    record_t           record;
  } tap_result_t;

  // ENGINE STATE
  class cge_model;
    logic [5:0]  own_device;
    logic [4:0]  epoch_shift;
    logic [23:0] scale_config;
    logic [2:0]  filter_shift [4];
    logic [7:0]  min_count [4];
    logic [15:0] max_delay [4];

    int unsigned tap_drops;
    int unsigned beat_drops;
    int unsigned response_drops;
    int unsigned config_drops;
    int unsigned stale_count [4];
    int unsigned range_drops [4];
    int unsigned queue_drops [4];
    logic [3:0]  status;
    int          lanes;          // SCALE_LANES, learned from the first LANES read

    record_t     record [64][32];
    longint      last_epoch [64][32];
    logic [7:0]  gradient_byte [64][32];
    logic [7:0]  scale_byte [64][32];

    longint      last_word_beat;
    bit          word_beat_seen;

    // Bank queues in cycles at the pins: a sample of cycle P enters its queue
    // in P, may dispatch from P+1 on, and its bank is busy in P+3.
    longint      queue_cycle [4][4][$];
    int          queue_lane [4][4][$];
    longint      dispatch_ring [4][4][4];    // dispatch cycles, indexed by cycle mod 4

    function new();
      lanes = -1;
      reset();
    endfunction

    function void reset();
      own_device     = '0;
      epoch_shift    = EPOCH_SHIFT_RESET;
      scale_config   = SCALE_RESET;
      tap_drops      = 0;
      beat_drops     = 0;
      response_drops = 0;
      config_drops   = 0;
      status         = '0;
      word_beat_seen = 0;
      last_word_beat = 0;
      for (int slice = 0; slice < 4; slice++) begin
        filter_shift[slice] = FILTER_SHIFT_RESET;
        min_count[slice]    = MIN_COUNT_RESET;
        max_delay[slice]    = MAX_DELAY_RESET;
        stale_count[slice]  = 0;
        range_drops[slice]  = 0;
        queue_drops[slice]  = 0;
        for (int bank = 0; bank < 4; bank++) begin
          queue_cycle[slice][bank].delete();
          queue_lane[slice][bank].delete();
          for (int index = 0; index < 4; index++) dispatch_ring[slice][bank][index] = -100;
        end
      end
      for (int source = 0; source < 64; source++)
        for (int group = 0; group < 32; group++) begin
          record[source][group]        = '0;
          last_epoch[source][group]    = 0;
          gradient_byte[source][group] = 8'd0;
          scale_byte[source][group]    = SCALE_INIT;
        end
    endfunction

    function logic [255:0] credit_word(int source);
      logic [255:0] word;
      for (int group = 0; group < 32; group++) word[8*group +: 8] = gradient_byte[source][group];
      return word;
    endfunction

    function logic [255:0] scale_word(int sender);
      logic [255:0] word;
      for (int lane = 0; lane < 32; lane++) word[8*lane +: 8] = scale_byte[sender][lane];
      return word;
    endfunction

    function void scale_store(int sender, logic [255:0] scales);
      for (int lane = 0; lane < 32; lane++) scale_byte[sender][lane] = scales[8*lane +: 8];
    endfunction

    // Sample update without side effects
    function tap_result_t evaluate(int source, int group, longint delay, longint local_time);
      tap_result_t result;
      longint epoch_number;
      record_t old_record;
      bit same_epoch;
      int slice = group >> 3;

      result.outcome  = TAP_ACCEPTED;
      result.slice    = slice;
      result.delay    = delay;
      result.stale    = 0;
      result.gradient = 8'sd0;
      result.record   = '0;
      if (delay < 0 || delay > longint'(max_delay[slice])) begin
        result.outcome = RANGE_DROPPED;
        return result;
      end

      // Stale rule on epoch numbers without wrap
      epoch_number = local_time >> epoch_shift;
      old_record   = record[source][group];
      same_epoch   = (old_record.count != 0) && (epoch_number == last_epoch[source][group]);
      result.stale = (old_record.count != 0) && (epoch_number > last_epoch[source][group] + 1);

      result.record   = filter_step(old_record, 16'(delay), 4'(epoch_number), same_epoch,
                                    int'(filter_shift[slice]));
      result.gradient = gradient_of(result.record.filtered, old_record.start, result.record.minimum);
      if (old_record.count == 0 || result.record.count < min_count[slice]) result.gradient = 8'sd0;
      return result;
    endfunction

    // BANK QUEUES AND DISPATCH
    // Lanes of one cycle fill the free entries in lane order
    function bit queue_take(int slice, int bank, longint cycle, int lane);
      if (queue_cycle[slice][bank].size() >= 8) return 0;
      queue_cycle[slice][bank].push_back(cycle);
      queue_lane[slice][bank].push_back(lane);
      return 1;
    endfunction

    // Oldest head whose bank is free, one per slice, after the lanes of the cycle
    function void dispatch(longint cycle);
      for (int slice = 0; slice < 4; slice++) begin
        int chosen = -1;
        for (int bank = 0; bank < 4; bank++) begin
          if (queue_cycle[slice][bank].size() == 0 || queue_cycle[slice][bank][0] >= cycle ||
              dispatch_ring[slice][bank][(cycle - 3) & 3] == cycle - 3) continue;
          if (chosen < 0 || queue_cycle[slice][bank][0] < queue_cycle[slice][chosen][0] ||
              (queue_cycle[slice][bank][0] == queue_cycle[slice][chosen][0] &&
               queue_lane[slice][bank][0] < queue_lane[slice][chosen][0]))
            chosen = bank;
        end
        if (chosen < 0) continue;
        void'(queue_cycle[slice][chosen].pop_front());
        void'(queue_lane[slice][chosen].pop_front());
        dispatch_ring[slice][chosen][cycle & 3] = cycle;
      end
    endfunction

    // Tap of one lane in a cycle at the pins. time_ok is low when local time is
    // invalid or init runs, and count_drop is low while the top is still in reset.
    function tap_result_t tap(int source, int group, logic [31:0] stamp_now, logic [31:0] stamp,
                              longint local_time, bit time_ok, bit count_drop, longint cycle, int lane);
      tap_result_t result;
      longint delay = longint'($signed(stamp_now - stamp));

      if (!time_ok) begin
        result.outcome  = TAP_DROPPED;
        result.slice    = group >> 3;
        result.delay    = delay;
        result.stale    = 0;
        result.gradient = 8'sd0;
        result.record   = '0;
        if (count_drop) begin
          tap_drops = add16(tap_drops, 1);
          status[STATUS_TAP] = 1'b1;
        end
        return result;
      end

      result = evaluate(source, group, delay, local_time);
      if (result.outcome == RANGE_DROPPED) begin
        range_drops[result.slice] = add16(range_drops[result.slice], 1);
        return result;
      end
      if (!queue_take(result.slice, source & 3, cycle, lane)) begin
        queue_drops[result.slice] = add16(queue_drops[result.slice], 1);
        result.outcome = QUEUE_DROPPED;
        return result;
      end
      if (result.stale) stale_count[result.slice] = add16(stale_count[result.slice], 1);
      record[source][group]        = result.record;
      last_epoch[source][group]    = local_time >> epoch_shift;
      gradient_byte[source][group] = result.gradient;
      return result;
    endfunction

    // Word beat of kind 1 or 2. Returns 1 when accepted, with the new scales.
    function bit word_beat_in(longint cycle, int sender, logic [255:0] word, bit running, bit count_drop,
                              output logic [255:0] scales);
      scales = '0;
      if (!running) begin
        if (count_drop) begin
          beat_drops = add16(beat_drops, 1);
          status[STATUS_BEAT] = 1'b1;
        end
        return 0;
      end
      if (word_beat_seen && cycle - last_word_beat < 4) begin
        beat_drops = add16(beat_drops, 1);
        status[STATUS_BEAT] = 1'b1;
        return 0;
      end
      word_beat_seen = 1;
      last_word_beat = cycle;
      scales = scale_word_update(scale_word(sender), word, scale_config);
      scale_store(sender, scales);
      return 1;
    endfunction

    // Any other beat dropped during init
    function void init_beat_drop(bit count_drop);
      if (!count_drop) return;
      beat_drops = add16(beat_drops, 1);
      status[STATUS_BEAT] = 1'b1;
    endfunction

    function void response_drop();
      response_drops = add16(response_drops, 1);
      status[STATUS_RESPONSE] = 1'b1;
    endfunction

    function void config_drop();
      config_drops = add16(config_drops, 1);
      status[STATUS_REQUEST] = 1'b1;
    endfunction

    // Register access. Returns the read data, 0 for a write. LANES returns 0
    // while it is still unknown, and the bench learns it from the response.
    function logic [31:0] config_access(bit write, int target, int address, logic [31:0] data);
      logic [31:0] read_data = '0;
      if (target == TARGET_TOP) begin
        if (write) begin
          case (address)
            ADDR_OWN_DEVICE:  own_device = data[5:0];
            ADDR_EPOCH_SHIFT: if (data >= 8 && data <= 28) epoch_shift = data[4:0];
            ADDR_SCALE:       scale_config = data[23:0];
            default: ;
          endcase
          return '0;
        end
        case (address)
          ADDR_ID:             read_data = ID_VALUE;
          ADDR_OWN_DEVICE:     read_data = 32'(own_device);
          ADDR_EPOCH_SHIFT:    read_data = 32'(epoch_shift);
          ADDR_SCALE:          read_data = 32'(scale_config);
          ADDR_STATUS: begin
            read_data = 32'(status);
            status    = '0;
          end
          ADDR_TAP_DROPS:      read_data = tap_drops;
          ADDR_BEAT_DROPS:     read_data = beat_drops;
          ADDR_RESPONSE_DROPS: read_data = response_drops;
          ADDR_CONFIG_DROPS:   read_data = config_drops;
          ADDR_LANES:          read_data = (lanes < 0) ? 0 : lanes;
          default:             read_data = '0;
        endcase
        return read_data;
      end
      if (target >= 1 && target <= 4) begin
        int slice = target - 1;
        if (write) begin
          case (address)
            ADDR_FILTER: begin
              filter_shift[slice] = data[2:0];
              min_count[slice]    = data[15:8];
            end
            ADDR_MAX_DELAY: max_delay[slice] = data[15:0];
            default: ;
          endcase
          return '0;
        end
        case (address)
          ADDR_FILTER:      read_data = {16'd0, min_count[slice], 5'd0, filter_shift[slice]};
          ADDR_MAX_DELAY:   read_data = 32'(max_delay[slice]);
          ADDR_STALE_COUNT: read_data = stale_count[slice];
          ADDR_RANGE_DROPS: read_data = range_drops[slice];
          ADDR_QUEUE_DROPS: read_data = queue_drops[slice];
          default:          read_data = '0;
        endcase
      end
      return read_data;
    endfunction

    function config_field_t response_field(config_field_t request, logic [31:0] read_data,
                                           logic [5:0] own);
      config_field_t field = '0;
      field.write      = request.write;
      field.target     = request.target;
      field.tag        = request.tag;
      field.address    = request.address;
      field.own_device = own;
      field.data       = request.write ? 32'd0 : read_data;
      return field;
    endfunction
  endclass

endpackage
