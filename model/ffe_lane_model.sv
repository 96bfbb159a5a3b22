// ----------------------------------------------------------------------
// ffe_lane_model.sv: cycle model of one lane, ADC to PCS
// ----------------------------------------------------------------------

package ffe_lane_model_pkg;

  import ffe_pkg::TAPS;
  import ffe_pkg::CURSOR;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int HIST         = TAPS - 1;
  localparam int WIN          = TAPS + 3;
  localparam int FILL_WORDS   = (TAPS + 2) / 4;
  localparam int DEPTH        = 16;
  localparam int WINDOW_WORDS = 256;
  localparam int ACC_MAX      = 524287;
  localparam int ACC_MIN      = -524288;

  // top register reset values
  localparam int TRAIN_SHIFT_RESET = 1;
  localparam int TRACK_SHIFT_RESET = 0;

  // supervisor states
  localparam int FREEZE = 0;
  localparam int PRESET = 1;
  localparam int TRAIN  = 2;
  localparam int TRACK  = 3;

  // register changes that can wait for a given edge
  localparam int EV_COMMAND      = 0;
  localparam int EV_TRAIN_SHIFT  = 1;
  localparam int EV_TRACK_SHIFT  = 2;
  localparam int EV_TRACK_THRESH = 3;
  localparam int EV_DELAY        = 4;
  localparam int EV_CLEAR        = 5;
  localparam int EV_SNAPSHOT     = 6;
  localparam int EV_CAPTURE      = 7;

  // no edge chosen among the hypotheses yet
  localparam int NOT_TAKEN = -99;

  // ----------------------------------------------------------------------
  // Lane model
  // ----------------------------------------------------------------------

  class ffe_lane_model;

    // tile registers
    int preset [TAPS];
    int level;
    int err_thresh;
    int acc [TAPS];

    // Saturation record of the metal-only ECO rehearsal, STATUS[10]. It
    // is modelled only where the bench defines ECO_SAT_STICKY.
    bit saturation_seen;

    // history, [0] oldest
    int history [HIST];
    int words_seen;

    // words in flight, index = edges since capture
    bit       dec_ok   [DEPTH];
    bit [3:0] dec_bits [DEPTH];
    bit       err_ok   [DEPTH];
    int       err_abs  [DEPTH];
    bit [3:0] err_over [DEPTH];
    bit       grad_ok  [6];
    int       grad     [6][TAPS];

    // adaptation inputs: 1 supervisor output, 2 spine, 3 tile input
    bit adapt_enable [4];
    bit adapt_load   [4];
    int adapt_shift  [4];

    // supervisor, this lane
    int     state;
    int     window_sum;
    int     window_count;
    longint auto_edge;
    bit     auto_split;
    bit     auto_pending;
    int     auto_offset_taken;
    int     change_offset_taken;
    int     read_offset_taken;

    // top registers as this lane sees them
    int train_shift;
    int track_shift;
    int track_thresh;
    bit stats_enable;
    int delay;

    // statistics
    bit [31:0] live_words;
    bit [31:0] live_errsum;
    int        live_over;
    bit [31:0] snap_words;
    bit [31:0] snap_errsum;
    int        snap_over;
    bit        clear_met;
    bit        snapshot_met;

    // tile reads taken at their execution edge
    bit [15:0] captured [$];

    // pending register changes
    longint event_edge  [$];
    int     event_kind  [$];
    int     event_value [$];

    longint   edge_count;
    bit       pcs_valid;
    bit [3:0] pcs_bits;
    int       clamped_high;
    int       clamped_low;

    function new();
      auto_split          = 0;
      auto_pending        = 0;
      auto_offset_taken   = NOT_TAKEN;
      change_offset_taken = NOT_TAKEN;
      read_offset_taken   = NOT_TAKEN;
      clear_met           = 0;
      snapshot_met        = 0;
      edge_count          = 0;
      pcs_valid           = 0;
      pcs_bits            = 0;
      clamped_high        = 0;
      clamped_low         = 0;
      dec_ok              = '{default: 0};
      dec_bits            = '{default: 0};
      err_ok              = '{default: 0};
      err_abs             = '{default: 0};
      err_over            = '{default: 0};
      grad_ok             = '{default: 0};
      adapt_enable        = '{default: 0};
      adapt_load          = '{default: 0};
      adapt_shift         = '{default: 0};
      foreach (grad[j, k])
        grad[j][k] = 0;
      reset_tile();
      reset_top();
    endfunction

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    function void reset_tile();
      for (int k = 0; k < TAPS; k++) begin
        preset[k] = (k == CURSOR) ? 64 : 0;
        acc[k]    = preset[k] * 4096;
      end
      level      = 'h0600;
      err_thresh = 64;
      for (int j = 0; j < HIST; j++)
        history[j] = 0;
      words_seen = 0;
      saturation_seen = 0;
    endfunction

    function void reset_top();
      state        = FREEZE;
      window_sum   = 0;
      window_count = 0;
      auto_edge    = -1;
      train_shift  = TRAIN_SHIFT_RESET;
      track_shift  = TRACK_SHIFT_RESET;
      track_thresh = 0;
      stats_enable = 1;
      delay        = 0;
      live_words   = 0;
      live_errsum  = 0;
      live_over    = 0;
      snap_words   = 0;
      snap_errsum  = 0;
      snap_over    = 0;
      event_edge.delete();
      event_kind.delete();
      event_value.delete();
    endfunction

    // ----------------------------------------------------------------------
    // Copy and compare
    // ----------------------------------------------------------------------

    function ffe_lane_model copy();
      ffe_lane_model other = new();
      other.preset              = preset;
      other.level               = level;
      other.err_thresh          = err_thresh;
      other.acc                 = acc;
      other.saturation_seen     = saturation_seen;
      other.history             = history;
      other.words_seen          = words_seen;
      other.dec_ok              = dec_ok;
      other.dec_bits            = dec_bits;
      other.err_ok              = err_ok;
      other.err_abs             = err_abs;
      other.err_over            = err_over;
      other.grad_ok             = grad_ok;
      other.grad                = grad;
      other.adapt_enable        = adapt_enable;
      other.adapt_load          = adapt_load;
      other.adapt_shift         = adapt_shift;
      other.state               = state;
      other.window_sum          = window_sum;
      other.window_count        = window_count;
      other.auto_edge           = auto_edge;
      other.auto_split          = auto_split;
      other.auto_pending        = auto_pending;
      other.auto_offset_taken   = auto_offset_taken;
      other.change_offset_taken = change_offset_taken;
      other.read_offset_taken   = read_offset_taken;
      other.clear_met           = clear_met;
      other.snapshot_met        = snapshot_met;
      other.captured            = captured;
      other.train_shift         = train_shift;
      other.track_shift         = track_shift;
      other.track_thresh        = track_thresh;
      other.stats_enable        = stats_enable;
      other.delay               = delay;
      other.live_words          = live_words;
      other.live_errsum         = live_errsum;
      other.live_over           = live_over;
      other.snap_words          = snap_words;
      other.snap_errsum         = snap_errsum;
      other.snap_over           = snap_over;
      other.event_edge          = event_edge;
      other.event_kind          = event_kind;
      other.event_value         = event_value;
      other.edge_count          = edge_count;
      other.pcs_valid           = pcs_valid;
      other.pcs_bits            = pcs_bits;
      other.clamped_high        = clamped_high;
      other.clamped_low         = clamped_low;
      return other;
    endfunction

    // Snapshots and clamp counters are left out, as they never change what
    // the lane does next. A strict compare keeps apart the edges still being
    // learnt.
    function bit same_as(ffe_lane_model other, bit strict = 0);
      if (strict && (change_offset_taken != other.change_offset_taken
                     || read_offset_taken != other.read_offset_taken))
        return 0;
      if (captured != other.captured)
        return 0;
      if (acc != other.acc || preset != other.preset || history != other.history)
        return 0;
`ifdef ECO_SAT_STICKY
      if (saturation_seen != other.saturation_seen)
        return 0;
`endif
      if (level != other.level || err_thresh != other.err_thresh || words_seen != other.words_seen)
        return 0;
      if (dec_ok != other.dec_ok || dec_bits != other.dec_bits)
        return 0;
      if (err_ok != other.err_ok || err_abs != other.err_abs || err_over != other.err_over)
        return 0;
      if (grad_ok != other.grad_ok || grad != other.grad)
        return 0;
      if (adapt_enable != other.adapt_enable || adapt_load != other.adapt_load || adapt_shift != other.adapt_shift)
        return 0;
      if (state != other.state || window_sum != other.window_sum || window_count != other.window_count)
        return 0;
      if (auto_edge != other.auto_edge)
        return 0;
      if (auto_pending != other.auto_pending)
        return 0;
      if (train_shift != other.train_shift || track_shift != other.track_shift || track_thresh != other.track_thresh)
        return 0;
      if (stats_enable != other.stats_enable || delay != other.delay)
        return 0;
      if (live_words != other.live_words || live_errsum != other.live_errsum || live_over != other.live_over)
        return 0;
      if (event_edge != other.event_edge || event_kind != other.event_kind || event_value != other.event_value)
        return 0;
      return 1;
    endfunction

    // ----------------------------------------------------------------------
    // Register access
    // ----------------------------------------------------------------------

    function bit [15:0] read_tile(int addr);
      if (addr < 16)
        return (addr < TAPS) ? 16'(preset[addr] & 8'hff) : 16'h0;
      if (addr == 'h10)
        return 16'(level);
      if (addr == 'h11)
        return 16'(err_thresh);
      if (addr >= 'h20 && addr < 'h30)
        return (addr - 'h20 < TAPS) ? 16'(acc[addr - 'h20] >>> 4) : 16'h0;
      if (addr == 'h30)
        return 16'(TAPS) | ((words_seen >= FILL_WORDS) ? 16'h0100 : 16'h0) | (adapt_enable[3] ? 16'h0200 : 16'h0)
`ifdef ECO_SAT_STICKY
               | (saturation_seen ? 16'h0400 : 16'h0)
`endif
               ;
      return 16'h0;
    endfunction

    function void write_tile(int addr, bit [15:0] data);
      if (addr < TAPS)
        preset[addr] = int'($signed(data[7:0]));
      else if (addr == 'h10)
        level = int'(data);
      else if (addr == 'h11)
        err_thresh = int'(data[6:0]);
    endfunction

    // field 0 takes the snapshot
    function bit [15:0] read_stats(int field);
      if (field == 0)
        take_snapshot();
      return snapshot_field(field);
    endfunction

    function void clear_stats();
      live_words  = 0;
      live_errsum = 0;
      live_over   = 0;
    endfunction

    function void take_snapshot();
      snap_words  = live_words;
      snap_errsum = live_errsum;
      snap_over   = live_over;
    endfunction

    // a field of the last snapshot, without taking one
    function bit [15:0] snapshot_field(int field);
      case (field)
        0:       return snap_words[15:0];
        1:       return snap_words[31:16];
        2:       return snap_errsum[15:0];
        3:       return snap_errsum[31:16];
        4:       return 16'(snap_over);
        default: return 16'h0;
      endcase
    endfunction

    function void apply(int kind, int value);
      case (kind)
        EV_COMMAND: begin
          if (value != 0) begin
            state        = (value == 1) ? PRESET : (value == 2) ? TRACK : FREEZE;
            auto_edge    = -1;
            auto_pending = 0;
          end
        end
        EV_TRAIN_SHIFT:  train_shift  = value;
        EV_TRACK_SHIFT:  track_shift  = value;
        EV_TRACK_THRESH: track_thresh = value;
        EV_DELAY:        delay        = value;
        EV_CLEAR:        clear_stats();
        EV_SNAPSHOT:     take_snapshot();
        EV_CAPTURE:      captured.push_back(read_tile(value));
        default: ;
      endcase
    endfunction

    function void schedule(longint at_edge, int kind, int value);
      event_edge.push_back(at_edge);
      event_kind.push_back(kind);
      event_value.push_back(value);
    endfunction

    // Applies and removes the events of one kind due at this edge.
    function bit apply_due(int kind);
      bit found = 0;
      for (int i = 0; i < event_edge.size(); i++) begin
        if (event_edge[i] == edge_count && event_kind[i] == kind) begin
          apply(kind, event_value[i]);
          event_edge.delete(i);
          event_kind.delete(i);
          event_value.delete(i);
          found = 1;
          i--;
        end
      end
      return found;
    endfunction

    // ----------------------------------------------------------------------
    // One clock edge
    // ----------------------------------------------------------------------

    function void step(bit adc_valid, bit [23:0] adc_data, bit tile_reset, bit top_reset);
      int       window [WIN];
      int       coef [TAPS];
      int       y;
      int       err [4];
      int       magnitude;
      int       new_grad [TAPS];
      int       new_abs;
      bit [3:0] new_over;
      bit [3:0] new_dec;
      bit       new_ok;
      bit       next_enable;
      bit       next_load;
      int       next_shift;
      int       term;
      int       count;

      edge_count++;

      // tile reads see the accumulators before this edge's update
      void'(apply_due(EV_CAPTURE));

      // word captured at this edge, with the copies of the last edge
      new_ok   = adc_valid && !tile_reset && (words_seen >= FILL_WORDS);
      new_abs  = 0;
      new_over = 0;
      new_dec  = 0;
      for (int j = 0; j < HIST; j++)
        window[j] = history[j];
      for (int p = 0; p < 4; p++)
        window[HIST + p] = int'($signed(adc_data[6*p +: 6]));
      for (int k = 0; k < TAPS; k++) begin
        coef[k]     = acc[k] >>> 12;
        new_grad[k] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        y = 0;
        for (int k = 0; k < TAPS; k++)
          y += coef[k] * window[HIST + p - k];
        new_dec[p] = (y >= 0);
        err[p]     = (y >= 0) ? level - y : -level - y;
        if (err[p] > 127)
          err[p] = 127;
        if (err[p] < -127)
          err[p] = -127;
        magnitude   = (err[p] < 0) ? -err[p] : err[p];
        new_abs    += magnitude;
        new_over[p] = (magnitude > err_thresh);
      end
      for (int k = 0; k < TAPS; k++)
        for (int p = 0; p < 4; p++)
          new_grad[k] += (window[HIST + p - k] >= 0) ? err[p] : -err[p];

      // accumulators
      if (tile_reset) begin
        for (int k = 0; k < TAPS; k++)
          acc[k] = ((k == CURSOR) ? 64 : 0) * 4096;
      end else if (adapt_load[3]) begin
        for (int k = 0; k < TAPS; k++)
          acc[k] = preset[k] * 4096;
      end else if (adapt_enable[3] && grad_ok[5]) begin
        for (int k = 0; k < TAPS; k++) begin
          term   = grad[5][k] * (1 << ((adapt_shift[3] > 10) ? 10 : adapt_shift[3]));
          acc[k] = acc[k] + term;
          if (acc[k] > ACC_MAX || acc[k] < ACC_MIN)
            saturation_seen |= (k == CURSOR);
          if (acc[k] > ACC_MAX) begin
            acc[k] = ACC_MAX;
            clamped_high++;
          end
          if (acc[k] < ACC_MIN) begin
            acc[k] = ACC_MIN;
            clamped_low++;
          end
        end
      end

      // statistics
      if (top_reset) begin
        clear_stats();
        snap_words  = 0;
        snap_errsum = 0;
        snap_over   = 0;
      end else begin
        // A snapshot holds the words before its edge, and a clear wins
        // over the word at its edge.
        if (apply_due(EV_SNAPSHOT) && err_ok[6] && stats_enable)
          snapshot_met = 1;
        if (err_ok[6] && stats_enable) begin
          live_words  = live_words + 1;
          live_errsum = live_errsum + 32'(err_abs[6]);
          count       = live_over + $countones(err_over[6]);
          live_over   = (count > 65535) ? 65535 : count;
        end
        if (apply_due(EV_CLEAR) && err_ok[6] && stats_enable)
          clear_met = 1;
      end

      // supervisor outputs from the state of the last edge
      next_enable = (state == TRAIN || state == TRACK);
      next_load   = (state == PRESET);
      next_shift  = (state == TRACK) ? track_shift : train_shift;

      // supervisor state
      if (top_reset) begin
        state        = FREEZE;
        window_sum   = 0;
        window_count = 0;
        auto_edge    = -1;
      end else if (state == PRESET) begin
        state        = TRAIN;
        window_sum   = 0;
        window_count = 0;
        auto_edge    = -1;
      end else if (state == TRAIN) begin
        if (err_ok[7]) begin
          window_sum += err_abs[7];
          window_count++;
          if (window_count == WINDOW_WORDS) begin
            if (((window_sum >> 8) & 'h3ff) < track_thresh) begin
              if (auto_split)
                auto_pending = 1;
              else
                auto_edge = edge_count + 1;
            end
            window_sum   = 0;
            window_count = 0;
          end
        end
        if (auto_edge == edge_count) begin
          state     = TRACK;
          auto_edge = -1;
        end
      end

      // adaptation input pipeline
      adapt_enable[3] = tile_reset ? 1'b0 : adapt_enable[2];
      adapt_load[3]   = tile_reset ? 1'b0 : adapt_load[2];
      adapt_shift[3]  = tile_reset ? 0 : adapt_shift[2];
      adapt_enable[2] = top_reset ? 1'b0 : adapt_enable[1];
      adapt_load[2]   = top_reset ? 1'b0 : adapt_load[1];
      adapt_shift[2]  = top_reset ? 0 : adapt_shift[1];
      adapt_enable[1] = top_reset ? 1'b0 : next_enable;
      adapt_load[1]   = top_reset ? 1'b0 : next_load;
      adapt_shift[1]  = top_reset ? 0 : next_shift;

      // words in flight
      for (int j = DEPTH - 1; j > 0; j--) begin
        dec_ok[j]   = dec_ok[j - 1];
        dec_bits[j] = dec_bits[j - 1];
        err_ok[j]   = err_ok[j - 1];
        err_abs[j]  = err_abs[j - 1];
        err_over[j] = err_over[j - 1];
      end
      for (int j = 5; j > 0; j--) begin
        grad_ok[j] = grad_ok[j - 1];
        grad[j]    = grad[j - 1];
      end
      dec_ok[0]   = new_ok;
      dec_bits[0] = new_dec;
      err_ok[0]   = new_ok;
      err_abs[0]  = new_abs;
      err_over[0] = new_over;
      grad_ok[0]  = new_ok;
      grad[0]     = new_grad;

      // tile stages end at edge 4 for decisions and edge 5 for errors
      if (tile_reset) begin
        for (int j = 0; j <= 4; j++)
          dec_ok[j] = 0;
        for (int j = 0; j <= 5; j++) begin
          err_ok[j]  = 0;
          grad_ok[j] = 0;
        end
      end
      if (top_reset) begin
        for (int j = 5; j < DEPTH; j++)
          dec_ok[j] = 0;
        for (int j = 6; j < DEPTH; j++)
          err_ok[j] = 0;
      end

      // history and tile registers
      if (tile_reset) begin
        reset_tile();
      end else if (adc_valid) begin
        for (int j = 0; j < HIST; j++)
          history[j] = window[j + 4];
        if (words_seen < FILL_WORDS)
          words_seen++;
      end

      // top registers
      if (top_reset) begin
        train_shift  = TRAIN_SHIFT_RESET;
        track_shift  = TRACK_SHIFT_RESET;
        track_thresh = 0;
        stats_enable = 1;
        delay        = 0;
        event_edge.delete();
        event_kind.delete();
        event_value.delete();
      end

      // register changes due at this edge
      for (int i = 0; i < event_edge.size(); i++) begin
        if (event_edge[i] == edge_count) begin
          apply(event_kind[i], event_value[i]);
          event_edge.delete(i);
          event_kind.delete(i);
          event_value.delete(i);
          i--;
        end
      end

      // aligner output
      pcs_valid = dec_ok[7 + delay];
      pcs_bits  = pcs_valid ? dec_bits[7 + delay] : 4'h0;
    endfunction

  endclass

endpackage
