// Reference model of the Bluffton-EOC event building, at the level of west words and east events
package bluffton_model_pkg;

  localparam int LB_DEPTH = 4;
  localparam int QUEUE_DEPTH = 16;
  // 512 SRAM words and the two-word head; free words count the SRAM alone
  localparam int FIFO_WORDS = 514;
  localparam int AGE_LIMIT = 120;
  localparam real NEVER = 1.0e15;
  // setup and hold window taken around a flop's sampling edge
  localparam real SKEW = 1.0;
  // a register write acts within these core cycles after its 24th SPI edge
  localparam real WRITE_FIRST = 1.0;
  localparam real WRITE_LAST = 8.0;
  // core cycles from a reset's release until the busy synchronizer can set BUSY_SEEN again
  localparam real REFILL = 5.0;

  // Fault of the SRAM model tb/sram_macro_model.sv, set by the bench: bit sram_stuck_bit of the SRAM of column
  // sram_stuck_column reads as sram_stuck_value, at sram_stuck_address or at every address when that is negative.
  // A negative column leaves every SRAM fault-free.
  int sram_stuck_column = -1;
  int sram_stuck_address = -1;
  int sram_stuck_bit = 0;
  bit sram_stuck_value = 1'b1;

  typedef enum int {WORD_HIT, WORD_TRIGGER} word_kind_t;

  // A word is sent for sure, may be lost at a reset edge, or is sent while a reset holds the link
  typedef enum int {SENT_SURE, SENT_MAYBE, SENT_NEVER} sent_t;

  function automatic int dist8(int a, int b);
    int d;
    d = (a - b) & 255;
    return (d > 127) ? d - 256 : d;
  endfunction

  function automatic real rmax(real a, real b);
    return (a > b) ? a : b;
  endfunction

  function automatic real rmin(real a, real b);
    return (a < b) ? a : b;
  endfunction

  class word_rec;
    word_kind_t kind;
    sent_t sent;
    int index;
    int epoch;
    real t_first;
    real t_last;

    // hit
    int column;
    int region;
    int tag;
    int tot;
    int tag_u;
    int stored = -1;
    bit occupancy_unsure;
    real store_min;
    real store_max;
    int owner = -1;
    int owner_early = -1;
    real free_min = NEVER;
    real free_max = NEVER;
    real maybe_free_min = NEVER;

    // trigger
    int number;
    int drop = -1;
    int resolved;
    int window;
    int trig_tag_u;
    bit locked;
    real dec_min;
    real dec_max;
    real bc_min;
    real bc_max;
    real end_min;
    real end_max;
  endclass

  class bluffton_model;
    real period;
    real dec_lo;
    real dec_hi;
    real dec_nom;
    int window = 8;
    int step = 22216;
    int epoch;
    int errors;
    int must_missing;
    int verbose;

    word_rec stream[$];
    int proc_ptr;
    int pair_ptr;
    int next_number;
    word_rec regions[32][$];
    word_rec trig_list[$];
    int last_trigger = -1;

    // crossing counter replica
    real sim_t;
    int now_u;
    int newest_u;
    int idle;
    int phase;
    bit hit_seen;
    bit locked;
    real reach[int];

    // builder pop order, with the time each entry has surely left its FIFO
    int pop_column[$];
    real pop_time[$];
    int written[8];

    // counter expectations since the last clear: [min, max]
    int cnt_min[16];
    int cnt_max[16];
    int events_checked;
    int hits_checked;

    // BUSY_SEEN. A busy level may set the bit at any core edge in [set_lo, set_hi] and surely sets it at every
    // edge in [run_lo, run_hi]. A clear may act anywhere in [clear_lo, clear_hi] and surely acts once in it, and
    // a reset holds the bit at zero over [zero_lo, zero_hi] (empty for a write).
    real set_lo[$];
    real set_hi[$];
    real run_lo[$];
    real run_hi[$];
    real clear_lo[$];
    real clear_hi[$];
    real zero_lo[$];
    real zero_hi[$];
    int busy_open = -1;
    int chip_hold = -1;
    int event_hold = -1;
    int bist_hold = -1;
    bit bist_level;
    bit bist_run;

    function new(real core_period);
      period = core_period;
      dec_lo = 2.0 * period;
      dec_hi = 14.0 * period;
      dec_nom = 6.0 * period;
      epoch_start(0.0, 1);
      chip_hold = hold_start(0.0, 0.0);
    endfunction

    function void fail(string text);
      errors++;
      $display("MODEL ERROR @%0t: %s", $realtime, text);
    endfunction

    // chip reset or event-path reset: a new epoch of numbers, regions, FIFOs and counter
    function void epoch_start(real t_release, bit chip);
      foreach (stream[i])
        if (stream[i].kind == WORD_TRIGGER && stream[i].resolved == 0 && stream[i].epoch == epoch)
          stream[i].resolved = 2;
      epoch++;
      proc_ptr = stream.size();
      pair_ptr = stream.size();
      next_number = 0;
      last_trigger = -1;
      foreach (regions[r]) regions[r].delete();
      trig_list.delete();
      pop_column.delete();
      pop_time.delete();
      foreach (written[c]) written[c] = 0;
      restart_clock(t_release);
      if (chip) begin
        window = 8;
        step = 22216;
      end
      for (int a = 8; a < 16; a++) begin
        cnt_min[a] = 0;
        cnt_max[a] = 0;
      end
    endfunction

    // the crossing counter leaves reset
    function void restart_clock(real t);
      sim_t = t;
      now_u = 0;
      newest_u = 0;
      idle = 0;
      phase = 0;
      hit_seen = 0;
      locked = 0;
      reach.delete();
      reach[0] = t;
    endfunction

    function void clear_counter(int address);
      cnt_min[address] = 0;
      cnt_max[address] = 0;
    endfunction

    function void set_window(int value);
      window = value & 127;
    endfunction

    function void set_step(int value);
      step = value & 16'hffff;
    endfunction

    // crossing counter: follows the newest hit, runs freely after 64 cycles without hits
    function void advance(real t);
      while (sim_t + period <= t) begin
        bit take;
        sim_t += period;
        take = 0;
        idle++;
        if (dist8(newest_u, now_u) > 0)
          take = 1;
        if (idle > 64 && step != 0) begin
          phase += step;
          if (phase >= 65536) begin
            phase -= 65536;
            take = 1;
            if (((now_u - newest_u) & 255) == 0) newest_u++;
          end
        end
        if (take) begin
          now_u++;
          reach[now_u] = sim_t;
        end
      end
    endfunction

    function real reach_time(int value);
      if (reach.exists(value))
        return reach[value];
      if (value <= now_u)
        return 0.0;
      return NEVER;
    endfunction

    function real age_margin();
      real crossing;
      crossing = (step != 0) ? 65536.0 / step : 0.0;
      if (crossing > 40.0)
        crossing = 40.0;
      return (16.0 + 2.0 * crossing) * period;
    endfunction

    // first and last time at which the counter passes value, as seen by the regions
    function void pass_window(int value, output real lo, output real hi);
      real t;
      t = reach_time(value);
      if (t >= NEVER) begin
        lo = rmax(sim_t - age_margin() + (value - now_u - 1) * period, 0.0);
        hi = NEVER;
      end else begin
        lo = t - age_margin();
        hi = t + age_margin();
      end
    endfunction

    // stream input
    function int push_hit(int column, int region, int tag, int tot, real t_first, real t_last, sent_t sent);
      word_rec w;
      w = new();
      w.kind = WORD_HIT;
      w.sent = sent;
      w.index = stream.size();
      w.epoch = epoch;
      w.t_first = t_first;
      w.t_last = t_last;
      w.column = column;
      w.region = region;
      w.tag = tag & 255;
      w.tot = tot & 16'hffff;
      w.store_min = t_last + dec_lo + 2.0 * period;
      w.store_max = t_last + dec_hi + 3.0 * period;
      if (sent != SENT_NEVER) begin
        advance(t_last + dec_nom);
        if (!hit_seen) begin
          hit_seen = 1;
          now_u = w.tag;
          newest_u = w.tag;
          reach.delete();
          reach[now_u] = sim_t;
        end else if (dist8(w.tag, newest_u) > 0)
          newest_u = newest_u + dist8(w.tag, newest_u);
        idle = 0;
        cnt_max[15]++;
        if (sent == SENT_SURE) begin
          cnt_min[15]++;
          locked = 1;
        end
      end
      w.tag_u = now_u + dist8(w.tag, now_u);
      stream.push_back(w);
      return w.index;
    endfunction

    function int push_trigger(int tag, real t_first, real t_last);
      word_rec w;
      w = new();
      w.kind = WORD_TRIGGER;
      w.sent = SENT_SURE;
      w.index = stream.size();
      w.epoch = epoch;
      w.t_first = t_first;
      w.t_last = t_last;
      w.tag = tag & 255;
      w.number = next_number;
      next_number = (next_number + 1) & 255;
      w.window = window;
      w.locked = locked;
      advance(t_last + dec_nom);
      w.trig_tag_u = now_u + dist8(w.tag, now_u);
      w.dec_min = t_last + dec_lo;
      w.dec_max = t_last + dec_hi;
      stream.push_back(w);
      trig_list.push_back(w);
      return w.number;
    endfunction

    function void push_malformed(sent_t sent);
      if (sent == SENT_NEVER) return;
      cnt_max[10]++;
      if (sent == SENT_SURE) cnt_min[10]++;
    endfunction

    function void push_cut(sent_t sent);
      if (sent == SENT_NEVER) return;
      cnt_max[11]++;
      if (sent == SENT_SURE) cnt_min[11]++;
    endfunction

    // fill of a column as far as the builder has surely or possibly taken words
    function int popped_upto(int column, int entries);
      int n;
      n = 0;
      for (int i = 0; i < entries && i < pop_column.size(); i++)
        if (pop_column[i] == column) n++;
      return n;
    endfunction

    // earliest and latest times at which at least need words of column have left the FIFO
    function void pop_window(int column, int need, output real lo, output real hi);
      int slack;
      slack = 2;
      lo = NEVER;
      hi = NEVER;
      if (need <= 0) begin
        lo = 0.0;
        hi = 0.0;
        return;
      end
      for (int r = 0; r <= pop_column.size(); r++) begin
        real t;
        t = (r == 0) ? 0.0 : pop_time[r-1];
        if (lo >= NEVER && popped_upto(column, r + slack) >= need) lo = t;
        if (hi >= NEVER && popped_upto(column, r) >= need) hi = t;
      end
    endfunction

    function bit trigger_live(word_rec t);
      return t.kind == WORD_TRIGGER && t.epoch == epoch && t.drop != 1 && t.resolved != 2;
    endfunction

    // earliest broadcast of a trigger that has not been resolved yet
    function real bc_lower(word_rec t);
      if (t.resolved == 1) return t.bc_min;
      return t.dec_min + 4.0 * period;
    endfunction

    function real bc_upper(word_rec t);
      if (t.resolved == 1) return t.bc_max;
      return NEVER;
    endfunction

    // window in which an entry leaves its region, not counting a trigger still to be served
    // The window rule compares unwrapped tags, since d(now, t) - d(now, c) is c - t for any entry the age rule has
    // kept. A column's window opens when it takes a trigger that is not stale, with now locked to a hit, and closes
    // at the next trigger or once now has passed the trigger's tag by the age limit, whichever comes first.
    function void death_window(word_rec h, output real lo, output real hi);
      real a_lo;
      real a_hi;
      lo = NEVER;
      hi = NEVER;
      if (h.owner >= 0) begin
        lo = h.free_min;
        hi = h.free_max;
      end
      lo = rmin(lo, h.maybe_free_min);
      pass_window(h.tag_u + AGE_LIMIT + 1, a_lo, a_hi);
      lo = rmin(lo, a_lo);
      hi = rmin(hi, a_hi);
      for (int j = 0; j < trig_list.size(); j++) begin
        word_rec t;
        word_rec nxt;
        real c_lo;
        real c_hi;
        bit sure;
        t = trig_list[j];
        if (!trigger_live(t)) continue;
        if (t.dec_min > h.store_max + 1000.0 * period && t.index > h.index) break;
        if (t.trig_tag_u - h.tag_u <= t.window) continue;
        nxt = null;
        for (int k = j + 1; k < trig_list.size(); k++)
          if (trigger_live(trig_list[k])) begin
            nxt = trig_list[k];
            break;
          end
        if (nxt != null && bc_upper(nxt) < h.store_min) continue;

        // closed, or stale when taken
        pass_window(t.trig_tag_u + AGE_LIMIT + 1, c_lo, c_hi);
        c_lo -= 4.0 * period;
        c_hi += 4.0 * period;
        if (c_hi < rmax(h.store_min, bc_lower(t))) continue;

        lo = rmin(lo, rmax(h.store_min, bc_lower(t)));
        sure = t.drop == 0 && t.locked && c_lo > rmax(h.store_max, bc_upper(t)) + 2.0 * period &&
               (bc_lower(t) >= h.store_max || (bc_upper(t) <= h.store_min && (nxt == null || bc_lower(nxt) >= h.store_max)));
        if (sure) hi = rmin(hi, rmax(h.store_max, bc_upper(t)) + 2.0 * period);
      end
    endfunction

    // a hit in stream order: stored, lost or either
    function void store_hit(word_rec h);
      int alive;
      int maybe;
      int r;
      word_rec kept[$];
      r = h.column * 4 + h.region;
      if (h.sent == SENT_NEVER) begin
        h.stored = 0;
        return;
      end
      alive = 0;
      maybe = 0;
      foreach (regions[r][i]) begin
        real lo;
        real hi;
        death_window(regions[r][i], lo, hi);
        if (hi < h.store_min) continue;
        kept.push_back(regions[r][i]);
        if (lo > h.store_max) alive++;
        else maybe++;
      end
      regions[r] = kept;
      if (alive + maybe < LB_DEPTH) h.stored = 1;
      else if (alive >= LB_DEPTH) h.stored = 0;
      else begin
        h.stored = 2;
        h.occupancy_unsure = 1;
      end
      if (h.stored == 0 || h.occupancy_unsure) begin
        cnt_max[12]++;
        if (h.stored == 0 && h.sent == SENT_SURE) cnt_min[12]++;
      end
      if (h.stored == 1 && h.sent == SENT_MAYBE) h.stored = 2;
      if (h.stored != 0) regions[r].push_back(h);
      if (h.owner_early >= 0) begin
        h.owner = h.owner_early;
        if (h.stored == 0) fail($sformatf("hit col %0d region %0d tag %0d tot %04h appeared in an event but its region was full", h.column, h.region, h.tag, h.tot));
      end
    endfunction

    // number of triggers that may or surely are in the queue when trigger t is decoded
    function void queue_depth(word_rec t, output int sure, output int maybe);
      sure = 0;
      maybe = 0;
      for (int j = 0; j < t.index; j++) begin
        word_rec o;
        o = stream[j];
        if (!trigger_live(o)) continue;
        if (o.resolved == 1 && o.end_max < t.dec_min) continue;
        if (o.drop == 0 && o.resolved == 1 && o.end_min > t.dec_max) sure++;
        else if (o.drop == 0 && o.resolved == 0) sure++;
        else maybe++;
      end
    endfunction

    // a trigger passed in stream order without an event of its own
    function void skip_trigger(word_rec t);
      int sure;
      int maybe;
      queue_depth(t, sure, maybe);
      if (sure >= QUEUE_DEPTH) begin
        t.drop = 1;
        cnt_min[9]++;
        cnt_max[9]++;
      end else if (sure + maybe >= QUEUE_DEPTH) begin
        t.drop = 1;
        cnt_max[9]++;
        cnt_max[8]++;
      end else begin
        t.drop = 1;
        fail($sformatf("no event for trigger number %0d tag %0d (sent at %0t, %0d triggers outstanding at most)", t.number, t.tag, t.t_last, sure + maybe));
        cnt_max[8]++;
        cnt_min[8]++;
      end
    endfunction

    function void process_to(int stop);
      while (proc_ptr < stop && proc_ptr < stream.size()) begin
        word_rec w;
        w = stream[proc_ptr];
        if (w.epoch == epoch) begin
          if (w.kind == WORD_HIT) store_hit(w);
          else if (w.resolved == 0 && w.drop != 1) skip_trigger(w);
        end
        proc_ptr++;
      end
    endfunction

    // everything that no event still waits for
    // called with the east link quiet: a trigger still without an event has none
    function void settle(real t);
      advance(t);
      process_to(stream.size());
    endfunction

    // triggers still waiting for their event; an error each at the end of a run
    function int unserved();
      int n;
      n = 0;
      foreach (stream[i])
        if (stream[i].kind == WORD_TRIGGER && stream[i].epoch == epoch && stream[i].resolved == 0 && stream[i].drop != 1) n++;
      return n;
    endfunction

    function void finish(real t);
      settle(t);
      for (int i = proc_ptr; i < stream.size(); i++) begin
        word_rec w;
        w = stream[i];
        if (w.epoch != epoch) continue;
        if (w.kind == WORD_TRIGGER && w.resolved == 0 && w.drop != 1) skip_trigger(w);
        else if (w.kind == WORD_HIT) store_hit(w);
      end
      proc_ptr = stream.size();
    endfunction

    // one event seen at the east pads, header first and trailer last
    function void check_event(logic [31:0] words[$], real times[$]);
      logic [31:0] header;
      logic [31:0] trailer;
      int number;
      int index;
      word_rec t;
      int flags;
      int count;
      int obs_column[$];
      int obs_region[$];
      int obs_tag[$];
      int obs_tot[$];
      real obs_time[$];
      word_rec must[8][$];
      word_rec may[8][$];
      word_rec late[8][$];
      real start_min[8];
      real start_max[8];
      real end_c_min[8];
      real end_c_max[8];
      int stale[8];
      int seen_in[8];
      int n_hits;
      real t_trailer;
      int errors_before;
      int refused;
      int refused_lo[8];
      int refused_hi[8];
      int refused_min;
      int refused_max;

      errors_before = errors;
      header = words[0];
      trailer = words[words.size() - 1];
      t_trailer = times[times.size() - 1];
      advance(t_trailer);
      number = trailer[23:16];
      flags = trailer[15:8];
      count = trailer[7:0];
      refused = trailer[29:24];
      if (header[31:30] != 2'b10 || header[29:16] != 0 || header[7:5] != 0)
        fail($sformatf("header %08h is malformed", header));
      if (trailer[31:30] != 2'b11)
        fail($sformatf("trailer %08h is malformed", trailer));
      n_hits = 0;
      for (int i = 1; i < words.size() - 1; i++) begin
        if (words[i][31:30] != 2'b01 || words[i][24] != 0) begin
          fail($sformatf("event %0d word %0d is %08h, not a hit", number, i, words[i]));
          continue;
        end
        obs_column.push_back(words[i][29:27]);
        obs_region.push_back(words[i][26:25]);
        obs_tag.push_back(words[i][23:16]);
        obs_tot.push_back(words[i][15:0]);
        obs_time.push_back(times[i]);
        n_hits++;
      end
      if (count != ((n_hits > 255) ? 255 : n_hits))
        fail($sformatf("trailer %08h counts %0d hits, the event holds %0d", trailer, count, n_hits));
      for (int i = 1; i < obs_column.size(); i++)
        if (obs_column[i] < obs_column[i-1])
          fail($sformatf("event %0d: column %0d follows column %0d", number, obs_column[i], obs_column[i-1]));

      // pair with the next trigger of that number
      index = -1;
      for (int i = pair_ptr; i < stream.size(); i++) begin
        word_rec s;
        s = stream[i];
        if (s.kind != WORD_TRIGGER || s.epoch != epoch || s.resolved != 0 || s.drop == 1) continue;
        if (s.number == number) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("event with trailer %08h matches no trigger sent", trailer));
        return;
      end
      t = stream[index];
      process_to(index);
      pair_ptr = index + 1;
      proc_ptr = index + 1;
      if (header[15:8] != t.tag || header[4:0] != t.number[4:0])
        fail($sformatf("header %08h, expected tag %0d number %0d", header, t.tag, t.number));

      // queue entry and broadcast
      begin
        int sure;
        int maybe;
        queue_depth(t, sure, maybe);
        if (sure >= QUEUE_DEPTH)
          fail($sformatf("trigger number %0d made an event with %0d triggers outstanding", t.number, sure));
        cnt_max[8]++;
        if (sure + maybe < QUEUE_DEPTH) begin
          cnt_min[8]++;
        end else begin
          cnt_max[9]++;
        end
        t.drop = 0;
      end
      t.bc_min = t.dec_min + 4.0 * period;
      t.bc_max = t.dec_max + 4.0 * period;
      if (last_trigger >= 0) begin
        t.bc_min = rmax(t.bc_min, stream[last_trigger].end_min + period);
        t.bc_max = rmax(t.bc_max, stream[last_trigger].end_max + 6.0 * period);
      end

      // candidates per column
      for (int c = 0; c < 8; c++) begin
        real lo;
        real hi;
        real a_lo;
        real a_hi;
        pop_window(c, written[c] - (FIFO_WORDS - 2), lo, hi);
        start_min[c] = rmax(t.bc_min, lo);
        start_max[c] = rmin(rmax(t.bc_max, hi) + 2.0 * period, t_trailer);
        pass_window(t.trig_tag_u + AGE_LIMIT + 1, a_lo, a_hi);
        if (a_hi + 4.0 * period < start_min[c]) stale[c] = 1;
        else if (a_lo - 4.0 * period > start_max[c]) stale[c] = 0;
        else stale[c] = 2;
        for (int r = c * 4; r < c * 4 + 4; r++)
          foreach (regions[r][i]) begin
            word_rec h;
            real d_lo;
            real d_hi;
            h = regions[r][i];
            if (h.owner >= 0 || h.tag != t.tag) continue;
            death_window(h, d_lo, d_hi);
            if (d_hi < start_min[c]) continue;
            if (stale[c] == 1) continue;
            if (h.stored == 1 && d_lo > start_max[c] && stale[c] == 0) must[c].push_back(h);
            else may[c].push_back(h);
          end
        end_c_max[c] = start_max[c] + (must[c].size() + may[c].size() + 12) * period;
        end_c_min[c] = start_min[c] + period;
      end

      // hits that follow the trigger in the stream and may still join
      for (int i = index + 1; i < stream.size(); i++) begin
        word_rec h;
        int c;
        h = stream[i];
        if (h.epoch != epoch) break;
        if (h.kind != WORD_HIT || h.sent == SENT_NEVER || h.tag != t.tag) continue;
        c = h.column;
        if (h.store_min > end_c_max[c] + 16.0 * period) continue;
        if (stale[c] == 1) continue;
        late[c].push_back(h);
      end

      // match each hit seen
      foreach (seen_in[c]) seen_in[c] = 0;
      for (int i = 0; i < obs_column.size(); i++) begin
        int c;
        bit found;
        c = obs_column[i];
        found = 0;
        foreach (must[c][k])
          if (must[c][k].region == obs_region[i] && must[c][k].tot == obs_tot[i] && must[c][k].tag == obs_tag[i] && must[c][k].owner < 0) begin
            must[c][k].owner = t.index;
            must[c][k].free_min = rmax(must[c][k].store_min, start_min[c]);
            must[c][k].free_max = rmin(obs_time[i], end_c_max[c]);
            found = 1;
            break;
          end
        if (!found)
          foreach (may[c][k])
            if (may[c][k].region == obs_region[i] && may[c][k].tot == obs_tot[i] && may[c][k].tag == obs_tag[i] && may[c][k].owner < 0) begin
              may[c][k].owner = t.index;
              may[c][k].free_min = rmax(may[c][k].store_min, start_min[c]);
              may[c][k].free_max = rmin(obs_time[i], end_c_max[c]);
              found = 1;
              break;
            end
        if (!found)
          foreach (late[c][k])
            if (late[c][k].region == obs_region[i] && late[c][k].tot == obs_tot[i] && late[c][k].owner_early < 0) begin
              late[c][k].owner_early = t.index;
              late[c][k].free_min = late[c][k].store_min;
              late[c][k].free_max = rmin(obs_time[i], end_c_max[c]);
              found = 1;
              break;
            end
        if (!found)
          fail($sformatf("event %0d (tag %0d) holds hit col %0d region %0d tag %0d tot %04h, which does not belong to it", t.number, t.tag, c, obs_region[i], obs_tag[i], obs_tot[i]));
        else
          seen_in[c]++;
      end

      // per column: order, truncation, the two-free-words rule
      for (int c = 0; c < 8; c++) begin
        bit flag;
        int unseen;
        int accept_min;
        int accept_max;
        int fill_hi;
        int fill_lo;
        int missing;
        int first_missing_region;
        real p_lo;
        real p_hi;
        flag = flags[c];
        missing = 0;
        first_missing_region = 4;
        foreach (must[c][k])
          if (must[c][k].owner != t.index) begin
            missing++;
            if (must[c][k].region < first_missing_region) first_missing_region = must[c][k].region;
          end
        fill_hi = written[c] - popped_upto(c, pop_count_by(start_min[c]));
        fill_lo = written[c] - popped_upto(c, pop_count_by(end_c_max[c]) + 2);
        accept_min = (FIFO_WORDS - 2) - fill_hi;
        accept_max = (FIFO_WORDS - 2) - fill_lo;
        if (stale[c] == 1 && !flag)
          fail($sformatf("event %0d column %0d: stale trigger (tag %0d) without the truncation flag", t.number, c, t.tag));
        if (!flag && missing > 0) begin
          fail($sformatf("event %0d (tag %0d) column %0d misses %0d hits without the truncation flag", t.number, t.tag, c, missing));
          must_missing += missing;
          foreach (must[c][k])
            if (must[c][k].owner != t.index) begin
              $display("  missing: col %0d region %0d tag %0d tot %04h sent at %0t", c, must[c][k].region, must[c][k].tag, must[c][k].tot, must[c][k].t_last);
              must[c][k].owner = t.index;
              must[c][k].free_min = start_min[c];
              must[c][k].free_max = end_c_max[c];
            end
        end
        if (seen_in[c] > accept_max && stale[c] != 1)
          fail($sformatf("event %0d column %0d: %0d hits written into a FIFO with room for %0d", t.number, c, seen_in[c], accept_max));
        if (flag && stale[c] == 0) begin
          if (missing == 0 && may[c].size() + late[c].size() == 0)
            fail($sformatf("event %0d column %0d flagged truncated, but no hit was refused", t.number, c));
          if (seen_in[c] < accept_min && seen_in[c] < must[c].size())
            fail($sformatf("event %0d column %0d truncated after %0d hits, room for %0d", t.number, c, seen_in[c], accept_min));
          foreach (must[c][k])
            if (must[c][k].owner == t.index && must[c][k].region > first_missing_region)
              fail($sformatf("event %0d column %0d: region %0d hit written after a refused region %0d hit", t.number, c, must[c][k].region, first_missing_region));
          foreach (must[c][k])
            if (must[c][k].owner != t.index) begin
              must[c][k].owner = t.index;
              must[c][k].free_min = start_min[c];
              must[c][k].free_max = end_c_max[c];
            end
        end

        // refused hits: every must hit left out, and at most the may and late hits left out
        unseen = 0;
        foreach (may[c][k])
          if (may[c][k].owner < 0) unseen++;
        foreach (late[c][k])
          if (late[c][k].owner_early < 0) unseen++;
        refused_lo[c] = 0;
        refused_hi[c] = 0;
        if (flag && stale[c] != 1) begin
          refused_lo[c] = (stale[c] == 0 && missing == 0 && unseen > 0) ? 1 : missing;
          refused_hi[c] = missing + unseen;
          if (stale[c] == 2) refused_lo[c] = 0;
        end
        foreach (may[c][k])
          if (may[c][k].owner < 0) may[c][k].maybe_free_min = rmin(may[c][k].maybe_free_min, start_min[c]);
        foreach (late[c][k])
          if (late[c][k].owner_early < 0) late[c][k].maybe_free_min = rmin(late[c][k].maybe_free_min, late[c][k].store_min);
        end_c_min[c] = start_min[c] + (seen_in[c] + 1) * period;
      end

      // trailer refused field: end marker counts saturate at 255, their sum at 63
      refused_min = 0;
      refused_max = 0;
      for (int c = 0; c < 8; c++) begin
        refused_min += (refused_lo[c] > 255) ? 255 : refused_lo[c];
        refused_max += (refused_hi[c] > 255) ? 255 : refused_hi[c];
      end
      if (refused < ((refused_min > 63) ? 63 : refused_min) || refused > ((refused_max > 63) ? 63 : refused_max))
        fail($sformatf("event %0d trailer %08h: %0d refused hits, expected %0d to %0d", t.number, trailer, refused, refused_min, refused_max));
      if (refused < 63 && refused >= refused_min && refused <= refused_max) begin
        cnt_min[13] += refused;
        cnt_max[13] += refused;
      end else begin
        cnt_min[13] += refused_min;
        cnt_max[13] += refused_max;
      end

      // the words this event left in the FIFOs, in the order the builder takes them
      begin
        int hit_at;
        hit_at = 0;
        for (int c = 0; c < 8; c++) begin
          for (int k = 0; k < seen_in[c]; k++) begin
            pop_column.push_back(c);
            pop_time.push_back(obs_time[hit_at]);
            hit_at++;
          end
          pop_column.push_back(c);
          pop_time.push_back((hit_at < obs_time.size()) ? obs_time[hit_at] : t_trailer);
          written[c] += seen_in[c] + 1;
        end
      end
      t.end_min = 0.0;
      t.end_max = 0.0;
      for (int c = 0; c < 8; c++) begin
        t.end_min = rmax(t.end_min, end_c_min[c]);
        t.end_max = rmax(t.end_max, end_c_max[c] + 4.0 * period);
      end
      t.end_max = rmin(t.end_max, t_trailer);
      t.resolved = 1;
      last_trigger = index;
      events_checked++;
      hits_checked += n_hits;
      cnt_min[14]++;
      cnt_max[14]++;
      if (verbose || errors != errors_before) begin
        $display("event %0d tag %0d: %0d hits, flags %02h, at %0t%s", t.number, t.tag, n_hits, flags, t_trailer, (errors != errors_before) ? " (errors)" : "");
        for (int c = 0; c < 8; c++)
          if (seen_in[c] + must[c].size() + may[c].size() + late[c].size() != 0 || flags[c])
            $display("  column %0d: %0d seen, %0d must, %0d may, %0d late, stale %0d, refused %0d..%0d, written %0d, start %0.1f..%0.1f", c, seen_in[c], must[c].size(), may[c].size(), late[c].size(), stale[c], refused_lo[c], refused_hi[c], written[c], start_min[c], start_max[c]);
      end
    endfunction

    function int pop_count_by(real t);
      int n;
      n = 0;
      foreach (pop_time[i])
        if (pop_time[i] <= t) n = i + 1;
      return n;
    endfunction

    // a register read against the expected range of a counter
    function void check_counter(int address, int value, string name);
      if (value < cnt_min[address] || value > cnt_max[address])
        fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, cnt_min[address], cnt_max[address]));
    endfunction

    // BUSY_SEEN inputs
    function void busy_rise(real t);
      busy_open = set_lo.size();
      set_lo.push_back(t + 2.0 * period - SKEW);
      set_hi.push_back(NEVER);
      run_lo.push_back(t + 2.0 * period + SKEW);
      run_hi.push_back(NEVER);
    endfunction

    // A level that no core edge samples cleanly is dropped; one shorter than two periods may set the bit but need not
    function void busy_fall(real t, real t_rise, bit missed);
      if (busy_open < 0) return;
      if (missed) begin
        set_lo[busy_open] = NEVER;
        run_lo[busy_open] = NEVER;
      end else begin
        set_hi[busy_open] = t + 2.0 * period + SKEW;
        run_hi[busy_open] = t + 2.0 * period - SKEW;
        if (t - t_rise < 2.0 * period) run_lo[busy_open] = NEVER;
      end
      busy_open = -1;
    endfunction

    function int hold_start(real lo, real hi);
      clear_lo.push_back(lo);
      clear_hi.push_back(NEVER);
      zero_lo.push_back(hi);
      zero_hi.push_back(NEVER);
      return clear_lo.size() - 1;
    endfunction

    // returns -1, the index of no open hold
    function int hold_end(int index, real lo, real hi);
      if (index >= 0) begin
        zero_hi[index] = lo;
        clear_hi[index] = hi + REFILL * period;
      end
      return -1;
    endfunction

    // rst_n clears CONTROL, so an event-path reset written there ends with it, and it stops a BIST run
    function void chip_reset_fall(real t);
      bist_run = 0;
      if (!bist_level) bist_hold = hold_end(bist_hold, t, t);
      if (chip_hold >= 0) return;
      event_hold = hold_end(event_hold, t, t);
      chip_hold = hold_start(t, t + 0.5);
    endfunction

    function void chip_reset_rise(real t);
      chip_hold = hold_end(chip_hold, t, t + 3.0 * period);
    endfunction

    // A rise starts a run unless one is under way, and the event path stays in reset until the run has ended,
    // however early test_bist_en falls
    function void bist_enable(real t, bit level);
      bist_level = level;
      if (level && bist_hold < 0) bist_hold = hold_start(t, t + 8.0 * period);
      if (level) bist_run = 1;
      if (!level && !bist_run) bist_hold = hold_end(bist_hold, t, t + 8.0 * period);
    endfunction

    // test_bist_done rose, one port register behind the end of the run
    function void bist_finished(real t);
      bist_run = 0;
      if (!bist_level) bist_hold = hold_end(bist_hold, t - 3.0 * period, t + 8.0 * period);
    endfunction

    function void register_write(int address, int data, real t24);
      if (address == 1 && data[1] && event_hold < 0) event_hold = hold_start(t24, t24 + 12.0 * period);
      if (address == 1 && !data[1]) event_hold = hold_end(event_hold, t24, t24 + 12.0 * period);
      if (address == 4) begin
        clear_lo.push_back(t24 + WRITE_FIRST * period);
        clear_hi.push_back(t24 + WRITE_LAST * period);
        zero_lo.push_back(NEVER);
        zero_hi.push_back(0.0);
      end
    endfunction

    // latest time in [lo, hi] that no reset holds, below lo if there is none
    function real last_free(real lo, real hi);
      real t;
      bit moved;
      t = hi;
      do begin
        moved = 0;
        foreach (zero_lo[i])
          if (t >= lo && zero_lo[i] <= t && t <= zero_hi[i]) begin
            t = zero_lo[i] - 0.001;
            moved = 1;
          end
      end while (moved);
      return t;
    endfunction

    function bit surely_cleared(real a, real b);
      foreach (clear_lo[i]) begin
        if (clear_lo[i] > a && clear_hi[i] <= b) return 1;
        if (zero_lo[i] <= zero_hi[i] && zero_lo[i] <= b && zero_hi[i] > a) return 1;
      end
      return 0;
    endfunction

    function bit maybe_cleared(real a, real b);
      foreach (clear_lo[i])
        if (clear_lo[i] <= b && clear_hi[i] >= a) return 1;
      return 0;
    endfunction

    // STATUS[5] for a read that the core takes at some edge in [s_lo, s_hi]: 1, 0, or -1 where either can come
    function int busy_seen_expect(real s_lo, real s_hi);
      bit may_be_set;
      bit surely_set;
      may_be_set = 0;
      surely_set = 0;
      foreach (set_lo[i]) begin
        real t;
        if (set_lo[i] > s_hi) continue;
        t = last_free(set_lo[i], rmin(set_hi[i], s_hi));
        if (t >= set_lo[i] && !surely_cleared(t, rmax(t, s_lo))) may_be_set = 1;
        // the last edge of the run before the read, and nothing that may clear from there on
        t = rmin(run_hi[i], s_lo);
        if (t - period >= run_lo[i] && !maybe_cleared(t - period - SKEW, s_hi)) surely_set = 1;
      end
      if (!may_be_set) return 0;
      return surely_set ? 1 : -1;
    endfunction

  endclass

endpackage
