// ======================================================================
// es_ref_model.sv: reference model of the ports and registers
// ======================================================================

package es_ref_model;

  import es_pkg::*;

  // ------------------------------------------------------------------
  // Errors
  // ------------------------------------------------------------------
  int error_count = 0;
  int error_limit = 20;

  // The run stops at the limit, so a broken design fails quickly
  function automatic void report_error(string text);
    error_count++;
    $display("ERROR %0t: %s", $realtime, text);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Test words
  // ------------------------------------------------------------------
  // Bits 31:0 of a word hold its tag {port, channel, sequence} and the
  // bits above a hash of the tag, so a word that is corrupted, lost,
  // repeated or misrouted is told apart from the expected one.
  localparam int JUNK_CHANNEL = 127;
  localparam int SEQ_MASK     = (1 << 22) - 1;

  function automatic logic [31:0] mix32(logic [31:0] value, logic [31:0] salt);
    logic [31:0] x;
    x = value ^ salt;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] make_tag(int port, int channel, int seq);
    logic [2:0]  tag_port;
    logic [6:0]  tag_channel;
    logic [21:0] tag_seq;
    tag_port    = port[2:0];
    tag_channel = channel[6:0];
    tag_seq     = seq[21:0];
    return {tag_port, tag_channel, tag_seq};
  endfunction

  function automatic logic [127:0] make_word(logic [31:0] tag);
    return {mix32(tag, 32'h9e37_79b9), mix32(tag, 32'h85eb_ca6b), mix32(tag, 32'hc2b2_ae35), tag};
  endfunction

  function automatic string describe_word(logic [127:0] word);
    logic [31:0] tag;
    tag = word[31:0];
    if (word != make_word(tag)) begin
      return $sformatf("corrupt word %h", word);
    end
    return $sformatf("port %0d channel %0d seq %0d", tag[31:29], tag[28:22], tag[21:0]);
  endfunction

  // First sequence number of a channel, spread so that high tag bits toggle
  function automatic int first_seq(int port, int channel);
    logic [31:0] h;
    h = mix32(port * 128 + channel, 32'h5bd1_e995);
    return int'(h[21:0]);
  endfunction

  // ------------------------------------------------------------------
  // Rate loop
  // ------------------------------------------------------------------
  // The accumulator is not visible at the pins, so the model keeps every
  // range of values that the answers so far allow, each with the stored
  // increment and, during a growth, the crossing at which it takes the
  // new segment to be linked in.
  localparam int RATE_ONE_Q16 = 65536;
  localparam int LOOP_GAIN    = 8192;
  localparam int LOOP_STATES  = 16;

  typedef struct {
    int lo;
    int hi;
    int increment;
    int crossing;
  } loop_state_t;

  function automatic int loop_increment(int fill, int target, int nominal);
    int sum;
    sum = nominal + LOOP_GAIN * (fill - target);
    if (sum < 0) begin
      return 0;
    end
    if (sum > RATE_ONE_Q16) begin
      return RATE_ONE_Q16;
    end
    return sum;
  endfunction

  // ------------------------------------------------------------------
  // One channel
  // ------------------------------------------------------------------
  class es_chan_model;
    int          number;
    bit          active;
    int          segments;
    int          next_seq;
    int          accepted;
    int          delivered;
    int          last_seq;
    int          seq_queue[$];
    longint      cycle_queue[$];

    // Source rate in Q16, with an optional ramp that mirrors BWR
    int          base_rate;
    int          acc;
    bit          hold;
    bit          ramp_on;
    longint      ramp_from;
    int          ramp_start;
    int          ramp_step;
    int          ramp_count;
    int          ramp_interval;
    int          ramp_final;

    // Drops are predicted only while no grant of the channel is pending
    bit          predict_drops;
    int          drops;

    // Rate change that the next map switch brings
    typedef enum int {SWITCH_NONE, SWITCH_GROW, SWITCH_SHRINK} switch_action_t;
    switch_action_t on_switch;
    int          next_start;
    int          next_step;
    int          next_count;
    int          next_interval;

    // Grant path's view: primed, and the accumulator ranges still possible.
    // A resized channel's fill settles on its new ring after the ramp, so
    // some of its grants may be idle at full load until strict checking
    // starts again.
    bit          loop_primed;
    loop_state_t loop [$];
    bit          settling;

    function new(int number);
      this.number = number;
      active      = 0;
      segments    = 0;
      next_seq    = 0;
      base_rate   = 65536;
      acc         = 0;
      hold        = 0;
      ramp_on     = 0;
      predict_drops = 0;
      drops       = 0;
      on_switch   = SWITCH_NONE;
    endfunction

    function void open(int port);
      active        = 1;
      segments      = 1;
      accepted      = 0;
      delivered     = 0;
      drops         = 0;
      seq_queue.delete();
      cycle_queue.delete();
      base_rate     = 65536;
      acc           = 0;
      hold          = 0;
      ramp_on       = 0;
      predict_drops = 0;
      on_switch     = SWITCH_NONE;
      loop_primed   = 0;
      settling      = 0;
      loop.delete();
      if (next_seq == 0) begin
        next_seq = first_seq(port, number);
      end
    endfunction

    function void close();
      active      = 0;
      loop_primed = 0;
      loop.delete();
      seq_queue.delete();
      cycle_queue.delete();
    endfunction

    // Nothing known of the accumulator; the next answer gives the increment
    function void loop_lost();
      loop_state_t state;
      state.lo        = 0;
      state.hi        = RATE_ONE_Q16 - 1;
      state.increment = -1;
      state.crossing  = 0;
      loop.delete();
      loop.push_back(state);
    endfunction

    function int fill();
      return seq_queue.size();
    endfunction

    function int rate_at(longint cycle);
      longint steps;
      if (!ramp_on || cycle < ramp_from) begin
        return base_rate;
      end
      steps = (cycle - ramp_from) / ramp_interval;
      if (steps > ramp_count) begin
        return ramp_final;
      end
      return clamp_rate(clamp_rate(ramp_start) + ramp_step * int'(steps));
    endfunction

    function int clamp_rate(int rate);
      return (rate < 0) ? 0 : (rate > RATE_ONE_Q16) ? RATE_ONE_Q16 : rate;
    endfunction

    function void start_ramp(longint from, int start, int step, int count, int interval, int final_rate);
      ramp_on       = 1;
      ramp_from     = from;
      ramp_start    = start;
      ramp_step     = step;
      ramp_count    = count;
      ramp_interval = interval;
      ramp_final    = clamp_rate(final_rate);
    endfunction

    function void stop_ramp(int rate);
      ramp_on   = 0;
      base_rate = rate;
    endfunction

    // After the switch a growing channel's source follows the BWR ramp
    function void grow_at_switch(int start, int step, int count, int interval);
      on_switch     = SWITCH_GROW;
      next_start    = start;
      next_step     = step;
      next_count    = count;
      next_interval = interval;
    endfunction

    // A shrinking channel's source ramped before; it runs at full rate
    // on its remaining slots from the switch on
    function void shrink_at_switch();
      on_switch = SWITCH_SHRINK;
    endfunction

    function void apply_switch(longint cycle);
      case (on_switch)
        SWITCH_GROW:   start_ramp(cycle, next_start, next_step, next_count, next_interval, 65536);
        SWITCH_SHRINK: stop_ramp(65536);
        default: ;
      endcase
      on_switch = SWITCH_NONE;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Grant record, kept until its answer is due
  // ------------------------------------------------------------------
  typedef struct {
    bit     valid;
    longint cycle;
    int     slot;
    int     channel;
    bit     lenient;
    bit     expect_data;
  } grant_record_t;

  localparam int LATENCY        = 6;
  localparam int DECISION_DELAY = 3;
  localparam int SWITCH_DELAY   = 2;
  localparam int COMMAND_DELAY  = 7;
  localparam int LINK_EARLIEST  = 2;
  localparam int LINK_LATEST    = 8;

  // ------------------------------------------------------------------
  // One port
  // ------------------------------------------------------------------
  class es_port_model;
    int            port;
    logic [7:0]    ing_standby [N_SLOT];
    logic [7:0]    gnt_standby [N_SLOT];
    logic [7:0]    ing_active  [N_SLOT];
    logic [7:0]    gnt_active  [N_SLOT];
    es_chan_model  chan        [N_CHAN];
    grant_record_t history     [16];
    longint        expect_cycles [$];

    // Registers that the bench writes and reads back
    int            ramp_start;
    int            ramp_step;
    int            ramp_count;
    int            ramp_interval;
    int            irq_enable;
    int            switch_count;

    // Checking modes
    bit            checking;
    bit            strict;
    bit            lenient;
    bit            send_junk;
    int            junk_seq;

    // Resize as the grant path follows it: the ring before the command,
    // the cycle in which the command was accepted, and the ramp taken
    bit            resize_on;
    bit            resize_shrink;
    int            resize_channel;
    int            resize_segments;
    longint        resize_accept;
    longint        resize_switch;
    longint        ramp_begin;
    longint        crossings [$];
    bit            crossing_open;
    int            ramp_values [$];
    int            ramp_hold;
    bit            ramp_flat;
    int            unit_channel;
    bit            resize_same;

    // Throughput window: answers, and the idle ones by channel
    bit            window_on;
    longint        window_words;
    longint        window_grants;
    longint        window_entered;
    longint        window_unassigned;
    longint        window_idle [N_CHAN];
    longint        window_idle_first [N_CHAN];
    longint        window_idle_last [N_CHAN];
    longint        words_out;
    longint        idle_out;
    longint        words_lost;
    longint        words_repeated;

    function new(int port);
      this.port = port;
      for (int c = 0; c < N_CHAN; c++) begin
        chan[c] = new(c);
      end
      reset_core();
      checking     = 0;
      strict       = 0;
      lenient      = 0;
      send_junk    = 1;
      junk_seq     = 0;
      words_out    = 0;
      idle_out     = 0;
      words_lost   = 0;
      words_repeated = 0;
      window_on    = 0;
    endfunction

    // Core reset: every channel closes and every core register resets
    function void reset_core();
      for (int s = 0; s < N_SLOT; s++) begin
        ing_standby[s] = '0;
        gnt_standby[s] = '0;
        ing_active[s]  = '0;
        gnt_active[s]  = '0;
      end
      for (int c = 0; c < N_CHAN; c++) begin
        chan[c].close();
        chan[c].segments = 0;
      end
      for (int i = 0; i < 16; i++) begin
        history[i].valid = 0;
      end
      expect_cycles.delete();
      ramp_start    = 32'h10000;
      ramp_step     = 0;
      ramp_count    = 0;
      ramp_interval = 32'h100;
      irq_enable    = 0;
      switch_count  = 0;
      resize_on     = 0;
      unit_channel  = 0;
    endfunction

    // Channel of the unit's last accepted command
    function void note_command(int channel);
      unit_channel = channel;
    endfunction

    function void switch_maps(longint cycle);
      for (int s = 0; s < N_SLOT; s++) begin
        ing_active[s] = ing_standby[s];
        gnt_active[s] = gnt_standby[s];
      end
      for (int c = 0; c < N_CHAN; c++) begin
        if (chan[c].active) begin
          chan[c].apply_switch(cycle);
        end
      end
      if (resize_on && resize_accept >= 0 && resize_switch < 0) begin
        resize_switch = cycle + SWITCH_DELAY;
        if (!resize_shrink) begin
          ramp_begin = resize_switch;
        end
      end
      switch_count++;
    endfunction

    // ----------------------------------------------------------------
    // Resize and ramp
    // ----------------------------------------------------------------
    // Each value of the ramp is held for RAMP_INTERVAL cycles, clamped to
    // 0 to 65536 after each step
    function void resize_command(int channel, bit shrink, int start, int step, int count, int interval);
      int value;
      resize_on       = 1;
      resize_shrink   = shrink;
      resize_channel  = channel;
      chan[channel].settling = 1;
      resize_same     = unit_channel == channel;
      unit_channel    = channel;
      resize_segments = chan[channel].segments;
      resize_accept   = -1;
      resize_switch   = -1;
      ramp_begin      = -1;
      crossings.delete();
      crossing_open   = 0;
      ramp_hold       = (interval == 0) ? 65536 : interval;
      ramp_flat       = 1;
      ramp_values.delete();
      value = (start > RATE_ONE_Q16) ? RATE_ONE_Q16 : start;
      for (int k = 0; k <= count; k++) begin
        if (k > 0) begin
          value = value + step;
          value = (value < 0) ? 0 : (value > RATE_ONE_Q16) ? RATE_ONE_Q16 : value;
        end
        ramp_values.push_back(value);
        ramp_flat = ramp_flat && value == RATE_ONE_Q16;
      end
    endfunction

    // The CMD write takes effect at the sixth core edge after the apb_clk
    // edge that ends its first access cycle, which falls in access_cycle,
    // and the command is accepted two cycles later. A shrink's ramp
    // starts in that cycle.
    function void command_accepted(longint access_cycle);
      resize_accept = access_cycle + COMMAND_DELAY;
      if (resize_shrink) begin
        ramp_begin = resize_accept;
      end
    endfunction

    // A growth links its segment in at the first crossing of a segment's
    // end by the writer, in W3, after the unit holds the segment. The
    // segment arrives 3 to 6 cycles after the acceptance, as the
    // free-segment list answers within 4 cycles, and the model allows a
    // cycle more each way. A crossing within that span leaves two possible
    // links.
    function void note_crossing(es_chan_model ch, longint cycle);
      if (resize_on && !resize_shrink && ch.number == resize_channel && resize_accept >= 0
          && cycle + 3 >= resize_accept + LINK_EARLIEST && crossings.size() < 2) begin
        crossings.push_back(cycle + 3);
      end
    endfunction

    function bit linked_at(int crossing, longint t);
      return crossing < crossings.size() && t > crossings[crossing];
    endfunction

    function void resize_end();
      es_chan_model ch;
      loop_state_t  states [$];
      if (!resize_on) begin
        return;
      end
      ch = chan[resize_channel];
      if (!resize_shrink && !ramp_flat && ramp_begin < 0) begin
        report_error($sformatf("port %0d channel %0d: growth ended without a pinned switch, so its ramp was not followed",
                               port, resize_channel));
      end
      states = ch.loop;
      ch.loop.delete();
      foreach (states[i]) begin
        loop_keep(ch.loop, states[i].lo, states[i].hi, states[i].increment, 0);
      end
      resize_on = 0;
    endfunction

    // The grant path compares each channel with the unit's in G2, one
    // cycle ahead of the decision, and the unit takes a command's channel
    // when it accepts it. A shrink of another channel than the previous
    // command's therefore reaches the decisions one cycle after its start.
    function bit resize_seen(int channel, longint t);
      if (!resize_on || channel != resize_channel || resize_accept < 0 || t <= resize_accept) begin
        return 0;
      end
      return t > resize_accept + 1 || resize_same;
    endfunction

    // Nominal rate in the G3 decision of cycle t. The ramp's first value
    // applies in the cycle after its start: the switching cycle of a
    // growth, two cycles after mf_start on the pins, or the acceptance of
    // a shrink. A growth's ramp then ends after (RAMP_COUNT + 1) *
    // RAMP_INTERVAL cycles, and a shrink holds its last value until the
    // switch.
    function int nominal_at(int channel, longint t);
      longint k;
      if (!resize_seen(channel, t) || ramp_begin < 0 || t <= ramp_begin || ramp_flat) begin
        return RATE_ONE_Q16;
      end
      k = (t - ramp_begin - 1) / ramp_hold;
      if (resize_shrink) begin
        if (resize_switch >= 0 && t > resize_switch) begin
          return RATE_ONE_Q16;
        end
        return ramp_values[(k < ramp_values.size()) ? k : ramp_values.size() - 1];
      end
      if (k >= ramp_values.size()) begin
        return RATE_ONE_Q16;
      end
      return ramp_values[k];
    endfunction

    // A shrink aims at the smaller ring from its start on, and a growth
    // at the larger one from the link
    function int target_at(int channel, longint t, int crossing);
      if (resize_on && channel == resize_channel && resize_accept >= 0) begin
        if (resize_shrink) begin
          return 2 * (resize_seen(channel, t) ? resize_segments - 1 : resize_segments);
        end
        return 2 * (resize_segments + int'(linked_at(crossing, t)));
      end
      return 2 * chan[channel].segments;
    endfunction

    // Grants of newly assigned slots in the switching multiframe must
    // carry data when their channels run at full rate and fill. The
    // switching cycle carries first_slot, which need not be slot 0.
    function void expect_new_slots(longint switch_cycle, int first_slot = 0);
      longint due [$];
      for (int s = 0; s < N_SLOT; s++) begin
        if (gnt_standby[s] != gnt_active[s] && gnt_standby[s][7]) begin
          due.push_back(switch_cycle + (s - first_slot + N_SLOT) % N_SLOT);
        end
      end
      due.sort();
      foreach (due[i]) begin
        expect_cycles.push_back(due[i]);
      end
    endfunction

    // Cycles from the start of a ramp to its end, from the ramp registers
    function longint ramp_length();
      longint interval;
      interval = (ramp_interval == 0) ? 65536 : ramp_interval;
      return (ramp_count + 1) * interval;
    endfunction

    function int segments_in_use();
      int total;
      total = 0;
      for (int c = 0; c < N_CHAN; c++) begin
        if (chan[c].active) begin
          total += chan[c].segments;
        end
      end
      return total;
    endfunction

    function int mapped_channel(logic [7:0] entry);
      if (!entry[7]) begin
        return -1;
      end
      if (entry[6:0] >= N_CHAN) begin
        return -1;
      end
      if (!chan[entry[6:0]].active) begin
        return -1;
      end
      return int'(entry[6:0]);
    endfunction

    // ----------------------------------------------------------------
    // Ingress source: one word or idle for this cycle, and its fate
    // ----------------------------------------------------------------
    function void drive_ingress(longint cycle, int slot, bit enable,
                                output bit valid, output logic [127:0] data);
      int           c;
      int           rate;
      es_chan_model ch;
      valid = 0;
      data  = make_word(mix32(cycle[31:0], 32'h1234_5678 + port));
      if (!enable) begin
        return;
      end
      c = mapped_channel(ing_active[slot]);
      if (c < 0) begin
        if (send_junk) begin
          valid = 1;
          data  = make_word(make_tag(port, JUNK_CHANNEL, junk_seq));
          junk_seq++;
        end
        return;
      end
      ch = chan[c];
      if (ch.hold) begin
        return;
      end
      rate   = ch.rate_at(cycle);
      ch.acc = ch.acc + rate;
      if (ch.acc < 65536) begin
        return;
      end
      ch.acc = ch.acc - 65536;
      valid  = 1;
      data   = make_word(make_tag(port, c, ch.next_seq));
      if (ch.predict_drops && ch.fill() >= SEG_WORDS * ch.segments) begin
        ch.drops++;
      end else begin
        ch.seq_queue.push_back(ch.next_seq);
        ch.cycle_queue.push_back(cycle);
        ch.accepted++;
        if (window_on) begin
          window_entered++;
        end
        if (ch.accepted % SEG_WORDS == 0) begin
          note_crossing(ch, cycle);
        end
      end
      ch.next_seq = (ch.next_seq + 1) & SEQ_MASK;
    endfunction

    // ----------------------------------------------------------------
    // Grant: remember which channel the active map gives
    // ----------------------------------------------------------------
    function void record_grant(longint cycle, int slot, bit valid);
      grant_record_t record;
      bit            expect_data;
      expect_data = 0;
      while (expect_cycles.size() > 0 && expect_cycles[0] <= cycle) begin
        expect_data = expect_data || (expect_cycles[0] == cycle);
        void'(expect_cycles.pop_front());
      end
      record.valid       = valid;
      record.cycle       = cycle;
      record.slot        = slot;
      record.channel     = valid ? mapped_channel(gnt_active[slot]) : -1;
      record.lenient     = lenient;
      record.expect_data = expect_data;
      history[cycle % 16] = record;
    endfunction

    // ----------------------------------------------------------------
    // Egress: the answer on the pins in this cycle
    // ----------------------------------------------------------------
    function void check_egress(longint cycle, bit valid, logic [127:0] data);
      grant_record_t record;
      es_chan_model  ch;
      logic [127:0]  expected;
      int            waiting;
      if (!checking || cycle <= LATENCY) begin
        return;
      end
      if (!valid && data != '0) begin
        report_error($sformatf("port %0d cycle %0d: egr_data %h while egr_valid is low",
                               port, cycle, data));
      end
      record = history[(cycle - LATENCY) % 16];
      record.lenient = record.lenient || lenient;
      if (!record.valid || record.cycle != cycle - LATENCY) begin
        if (valid) begin
          report_error($sformatf("port %0d cycle %0d: word (%s) with no grant %0d cycles before",
                                 port, cycle, describe_word(data), LATENCY));
        end
        return;
      end
      if (window_on) begin
        window_grants++;
        if (record.channel < 0) begin
          window_unassigned++;
        end else if (!valid) begin
          if (window_idle[record.channel] == 0) begin
            window_idle_first[record.channel] = cycle;
          end
          window_idle[record.channel]++;
          window_idle_last[record.channel] = cycle;
        end
      end
      if (record.channel < 0) begin
        if (valid && !record.lenient) begin
          report_error($sformatf("port %0d cycle %0d: grant of unassigned slot %0d answered with %s",
                                 port, cycle, record.slot, describe_word(data)));
        end
        return;
      end
      ch = chan[record.channel];
      if (record.lenient) begin
        ch.loop_lost();
      end
      if (!valid) begin
        idle_out++;
        if (!record.lenient
            && (record.expect_data || (strict && !ch.settling))) begin
          report_error($sformatf("port %0d cycle %0d: grant of slot %0d (channel %0d, fill %0d) answered idle",
                                 port, cycle, record.slot, record.channel, ch.fill()));
        end
        if (!record.lenient) begin
          loop_answer(ch, record.cycle, record.slot, 0, fill_at(ch, record.cycle));
        end
        return;
      end
      if (ch.seq_queue.size() == 0) begin
        if (!record.lenient) begin
          report_error($sformatf("port %0d cycle %0d: grant of slot %0d (channel %0d, no word due) answered with %s",
                                 port, cycle, record.slot, record.channel, describe_word(data)));
          count_slip(ch, data);
          ch.loop_lost();
        end
        return;
      end
      expected = make_word(make_tag(port, record.channel, ch.seq_queue[0]));
      if (data != expected) begin
        if (!record.lenient) begin
          report_error($sformatf("port %0d cycle %0d: grant of slot %0d expects channel %0d seq %0d, got %s",
                                 port, cycle, record.slot, record.channel, ch.seq_queue[0],
                                 describe_word(data)));
          count_slip(ch, data);
          ch.loop_lost();
        end
        return;
      end
      if (!record.lenient) begin
        loop_answer(ch, record.cycle, record.slot, 1, fill_at(ch, record.cycle));
      end
      if (ch.cycle_queue[0] > record.cycle - 2) begin
        report_error($sformatf("port %0d cycle %0d: channel %0d seq %0d read by the grant of cycle %0d, entered in cycle %0d",
                               port, cycle, record.channel, ch.seq_queue[0], record.cycle, ch.cycle_queue[0]));
      end
      if (ch.delivered == 0) begin
        waiting = 0;
        foreach (ch.cycle_queue[i]) begin
          if (ch.cycle_queue[i] <= record.cycle - 2) begin
            waiting++;
          end
        end
        if (waiting < 2 * ch.segments) begin
          report_error($sformatf("port %0d cycle %0d: channel %0d read before it was primed (%0d words, target %0d)",
                                 port, cycle, record.channel, waiting, 2 * ch.segments));
        end
      end
      void'(ch.seq_queue.pop_front());
      void'(ch.cycle_queue.pop_front());
      ch.last_seq = int'(data[21:0]);
      ch.delivered++;
      words_out++;
      if (window_on) begin
        window_words++;
      end
    endfunction

    // ----------------------------------------------------------------
    // Rate loop: one G3 decision of a channel
    // ----------------------------------------------------------------
    // Words that entered the pins by cycle g - 2 are counted when the
    // grant of cycle g is decided
    function int fill_at(es_chan_model ch, longint grant_cycle);
      int n;
      n = ch.cycle_queue.size();
      while (n > 0 && ch.cycle_queue[n - 1] > grant_cycle - 2) begin
        n--;
      end
      return n;
    endfunction

    function void loop_keep(ref loop_state_t states [$], input int lo, input int hi,
                            input int increment, input int crossing);
      loop_state_t state;
      foreach (states[i]) begin
        if (states[i].increment == increment && states[i].crossing == crossing) begin
          states[i].lo = (lo < states[i].lo) ? lo : states[i].lo;
          states[i].hi = (hi > states[i].hi) ? hi : states[i].hi;
          return;
        end
      end
      state.lo        = lo;
      state.hi        = hi;
      state.increment = increment;
      state.crossing  = crossing;
      states.push_back(state);
    endfunction

    // A carry out of 16 bits reads a word when the channel is primed and
    // its fill is above 0; with a fill of 0 it is an underflow, answered
    // idle like no carry
    function void loop_answer(es_chan_model ch, longint grant_cycle, int slot, bit took, int fill);
      longint      t;
      int          nominal;
      int          target;
      int          increment;
      int          lo;
      int          hi;
      loop_state_t states [$];
      string       states_text;
      t       = grant_cycle + DECISION_DELAY;
      nominal = nominal_at(ch.number, t);

      // Priming
      if (!ch.loop_primed) begin
        target = target_at(ch.number, t, 0);
        if (took) begin
          report_error($sformatf("port %0d cycle %0d: channel %0d read by the grant of slot %0d before it was primed (fill %0d, target %0d)",
                                 port, grant_cycle + LATENCY, ch.number, slot, fill, target));
        end
        if (fill >= target) begin
          ch.loop_primed = 1;
          ch.loop.delete();
          loop_keep(ch.loop, 0, 0, loop_increment(fill, target, nominal), 0);
        end
        return;
      end

      // With a crossing inside the span of the segment's arrival, each
      // state splits in two, one for each possible link
      if (resize_on && !resize_shrink && ch.number == resize_channel && !crossing_open
          && crossings.size() > 0 && crossings[0] < resize_accept + LINK_LATEST) begin
        crossing_open = 1;
        states = ch.loop;
        foreach (states[i]) begin
          loop_keep(ch.loop, states[i].lo, states[i].hi, states[i].increment, 1);
        end
        states.delete();
      end

      // Every state that allows this answer, advanced by its increment
      foreach (ch.loop[i]) begin
        target    = target_at(ch.number, t, ch.loop[i].crossing);
        increment = loop_increment(took ? fill - 1 : fill, target, nominal);
        if (ch.loop[i].increment < 0) begin
          loop_keep(states, 0, RATE_ONE_Q16 - 1, increment, ch.loop[i].crossing);
          continue;
        end
        if (took || fill == 0) begin
          lo = (ch.loop[i].lo > RATE_ONE_Q16 - ch.loop[i].increment) ? ch.loop[i].lo : RATE_ONE_Q16 - ch.loop[i].increment;
          hi = ch.loop[i].hi;
          if (lo <= hi) begin
            loop_keep(states, lo + ch.loop[i].increment - RATE_ONE_Q16, hi + ch.loop[i].increment - RATE_ONE_Q16,
                      increment, ch.loop[i].crossing);
          end
        end
        if (!took) begin
          lo = ch.loop[i].lo;
          hi = (ch.loop[i].hi < RATE_ONE_Q16 - 1 - ch.loop[i].increment) ? ch.loop[i].hi : RATE_ONE_Q16 - 1 - ch.loop[i].increment;
          if (lo <= hi) begin
            loop_keep(states, lo + ch.loop[i].increment, hi + ch.loop[i].increment, increment, ch.loop[i].crossing);
          end
        end
      end
      if (states.size() == 0) begin
        states_text = "";
        foreach (ch.loop[i]) begin
          states_text = {states_text, $sformatf(" [%0d..%0d]+%0d", ch.loop[i].lo, ch.loop[i].hi, ch.loop[i].increment)};
        end
        report_error($sformatf("port %0d cycle %0d: channel %0d's grant of slot %0d answered %s, which its rate loop does not allow (fill %0d, target %0d, nominal %0d, accumulator and increment%s)",
                               port, grant_cycle + LATENCY, ch.number, slot, took ? "with data" : "idle",
                               fill, target_at(ch.number, t, 0), nominal, states_text));
        ch.loop_lost();
        return;
      end
      if (states.size() > LOOP_STATES) begin
        ch.loop_lost();
        return;
      end
      ch.loop = states;
    endfunction

    // A word of the channel out of turn. One still queued means that the
    // words ahead of it were lost; they are taken off so that checking
    // goes on from it. One already read is repeated.
    function void count_slip(es_chan_model ch, logic [127:0] data);
      logic [31:0] tag;
      int          seq;
      int          queued;
      int          behind;
      tag = data[31:0];
      if (data != make_word(tag) || int'(tag[31:29]) != port || int'(tag[28:22]) != ch.number) begin
        return;
      end
      seq    = int'(tag[21:0]);
      queued = -1;
      foreach (ch.seq_queue[i]) begin
        if (queued < 0 && ch.seq_queue[i] == seq) begin
          queued = i;
        end
      end
      if (queued >= 0) begin
        words_lost += queued;
        for (int k = 0; k <= queued; k++) begin
          void'(ch.seq_queue.pop_front());
          void'(ch.cycle_queue.pop_front());
        end
        ch.last_seq = seq;
        ch.delivered++;
        words_out++;
        return;
      end
      behind = (ch.last_seq - seq) & SEQ_MASK;
      if (ch.delivered > 0 && behind < ch.delivered) begin
        words_repeated++;
      end
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  typedef enum int {REG_NONE, REG_RW, REG_RO, REG_WO, REG_W1C, REG_MIXED} access_t;

  typedef struct {
    access_t     access;
    bit          known_reset;
    logic [31:0] reset_value;
    logic [31:0] write_mask;
    string       name;
  } reg_info_t;

  function automatic reg_info_t reg_info(logic [15:0] address);
    reg_info_t   info;
    logic [11:0] offset;
    int          window;
    int          index;
    info.access      = REG_NONE;
    info.known_reset = 1;
    info.reset_value = '0;
    info.write_mask  = '0;
    info.name        = "unmapped";
    offset = {address[11:2], 2'b00};
    window = address[15:12];
    if (window == 0) begin
      case (offset)
        TOP_ID:            begin info.access = REG_RO;    info.reset_value = BLOCK_ID;          info.name = "ID";            end
        TOP_CTRL:          begin info.access = REG_RW;    info.write_mask  = 32'h1;             info.name = "CTRL";          end
        TOP_PLL_CFG:       begin info.access = REG_RW;    info.write_mask  = 32'hffff;
                                 info.reset_value = {16'h0, PLL_CFG_RESET};                     info.name = "PLL_CFG";       end
        TOP_PLL_BYPASS:    begin info.access = REG_RW;    info.write_mask  = 32'h1;             info.name = "PLL_BYPASS";    end
        TOP_STATUS:        begin info.access = REG_RO;    info.known_reset = 0;                 info.name = "STATUS";        end
        TOP_IRQ_STATUS:    begin info.access = REG_MIXED; info.write_mask  = 32'h100;           info.name = "IRQ_STATUS";    end
        TOP_IRQ_ENABLE:    begin info.access = REG_RW;    info.write_mask  = 32'h1ff;           info.name = "IRQ_ENABLE";    end
        TOP_MAP_ARM:       begin info.access = REG_RW;    info.write_mask  = 32'hff;            info.name = "MAP_ARM";       end
        TOP_SWITCH_STATUS: begin info.access = REG_RO;                                          info.name = "SWITCH_STATUS"; end
        default: begin
          if (offset >= TOP_FREE_COUNT && offset < TOP_FREE_COUNT + 4 * N_PORT) begin
            info.access      = REG_RO;
            info.reset_value = N_SEG;
            info.name        = $sformatf("FREE_COUNT%0d", (offset - TOP_FREE_COUNT) / 4);
          end
        end
      endcase
      return info;
    end
    if (window > N_PORT) begin
      return info;
    end
    index = offset[8:2];
    if (offset < 12'h800) begin
      if (index >= N_SLOT) begin
        return info;
      end
      case (offset[10:9])
        2'd0: begin info.access = REG_RW; info.write_mask = 32'hff; info.name = $sformatf("ING_MAP%0d", index);        end
        2'd1: begin info.access = REG_RW; info.write_mask = 32'hff; info.name = $sformatf("GNT_MAP%0d", index);        end
        2'd2: begin info.access = REG_RO;                           info.name = $sformatf("ING_MAP_ACTIVE%0d", index); end
        2'd3: begin info.access = REG_RO;                           info.name = $sformatf("GNT_MAP_ACTIVE%0d", index); end
      endcase
      return info;
    end
    if (offset < 12'hC00) begin
      if (offset[11:9] == 3'b100 && index < N_CHAN) begin
        info.access = REG_RO;
        info.name   = $sformatf("CHAN_STATUS%0d", index);
      end
      return info;
    end
    case (offset)
      REG_CMD:             begin info.access = REG_WO;  info.known_reset = 0;          info.name = "CMD";             end
      REG_RESIZE_STATUS:   begin info.access = REG_RO;  info.reset_value = 32'h2;      info.name = "RESIZE_STATUS";   end
      REG_IRQ_STATUS:      begin info.access = REG_W1C; info.write_mask  = 32'h3f;     info.name = "IRQ_STATUS";      end
      REG_IRQ_ENABLE:      begin info.access = REG_RW;  info.write_mask  = 32'h3f;     info.name = "IRQ_ENABLE";      end
      REG_RAMP_START:      begin info.access = REG_RW;  info.write_mask  = 32'h1ffff;
                                 info.reset_value = 32'h10000;                         info.name = "RAMP_START";      end
      REG_RAMP_STEP:       begin info.access = REG_RW;  info.write_mask  = 32'h3ffff;  info.name = "RAMP_STEP";       end
      REG_RAMP_COUNT:      begin info.access = REG_RW;  info.write_mask  = 32'hff;     info.name = "RAMP_COUNT";      end
      REG_RAMP_INTERVAL:   begin info.access = REG_RW;  info.write_mask  = 32'hffff;
                                 info.reset_value = 32'h100;                           info.name = "RAMP_INTERVAL";   end
      REG_OVERFLOW_COUNT:  begin info.access = REG_RW;  info.write_mask  = 32'h0;      info.name = "OVERFLOW_COUNT";  end
      REG_UNDERFLOW_COUNT: begin info.access = REG_RW;  info.write_mask  = 32'h0;      info.name = "UNDERFLOW_COUNT"; end
      REG_SWITCH_COUNT:    begin info.access = REG_RO;                                 info.name = "SWITCH_COUNT";    end
      default: ;
    endcase
    return info;
  endfunction

endpackage
