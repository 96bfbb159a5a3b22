// ----------------------------------------------------------------------
// ffe_top_model.sv: packets, registers and lane hypotheses
// ----------------------------------------------------------------------

package ffe_top_model_pkg;

  import ffe_pkg::TAPS;
  import ffe_lane_model_pkg::*;

  localparam int LANES          = 8;
  localparam int MAX_HYPOTHESES = 1024;

  // METAL_REV holds the base-layer revision in [15:8] and the metal
  // revision in [7:0]. A metal-only revision is checked by defining
  // METAL_REV_VALUE on the command line, with no edit here.
`ifndef METAL_REV_VALUE
`define METAL_REV_VALUE 16'h0100
`endif
  localparam bit [15:0] METAL_REV = `METAL_REV_VALUE;

  // read checks resolved when the data arrives
  localparam int CHECK_NONE     = 0;
  localparam int CHECK_TILE     = 1;
  localparam int CHECK_STATE    = 2;
  localparam int CHECK_CAPTURED = 3;
  localparam int CHECK_SNAPSHOT = 4;

  // ----------------------------------------------------------------------
  // Expected response
  // ----------------------------------------------------------------------

  class ffe_response;
    bit [15:0] value [$];
    bit [15:0] mask  [$];
    int        check [$];
    int        lane  [$];
    int        addr  [$];

    function void add(bit [15:0] word_value, bit [15:0] word_mask = 16'hffff,
                      int word_check = CHECK_NONE, int word_lane = 0, int word_addr = 0);
      value.push_back(word_value);
      mask.push_back(word_mask);
      check.push_back(word_check);
      lane.push_back(word_lane);
      addr.push_back(word_addr);
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Top model
  // ----------------------------------------------------------------------

  // Each lane keeps a list of hypotheses. A register change whose edge the
  // testbench cannot know is tried at every edge of a window, and a
  // hypothesis is dropped as soon as its decisions or read data differ.
  class ffe_top_model;

    ffe_lane_model hypo [LANES][$];

    // top registers
    bit [7:0] stats_enable;
    bit [3:0] train_shift;
    bit [3:0] track_shift;
    bit [9:0] track_thresh;
    bit [15:0] align_lo;
    bit [15:0] align_hi;

    // decoder
    bit        in_packet;
    bit [15:0] header;
    int        expected_words;
    int        received_words;
    bit [15:0] write_data [$];

    // responses
    ffe_response expect_queue [$];
    // A flag marks the open response, because Verilator 5.046 evaluates a
    // null test on a handle wrongly inside a longer && chain.
    ffe_response current;
    bit          current_open;
    int          current_index;
    bit          current_cut;
    int          responses_seen;
    int          responses_cut;

    // register changes made while data flows
    int     change_span;
    bit [7:0] change_lanes;
    int     auto_offsets [$];

    // Edges from the last word of an idle request to the effect of its
    // first access, learnt from the ports: an ALIGN write for writes and an
    // ACC read for reads. The decoder latency up to the request register
    // is not specified, so it is measured once and then held to.
    int     write_offset;
    int     read_offset;
    bit     calibrate_reads;
    int     calibrate_span;
    bit     strict_merge;

    longint edge_count;
    string  message;

    function new();
      for (int l = 0; l < LANES; l++) begin
        ffe_lane_model lane_model = new();
        hypo[l].push_back(lane_model);
      end
      change_span  = 0;
      change_lanes = 8'hff;
      auto_offsets.push_back(0);
      write_offset    = -1;
      read_offset     = -1;
      calibrate_reads = 0;
      calibrate_span  = 0;
      strict_merge    = 0;
      edge_count   = 0;
      current      = null;
      current_open = 0;
      reset_top();
    endfunction

    function void reset_top();
      stats_enable = 8'hff;
      train_shift  = 4'(TRAIN_SHIFT_RESET);
      track_shift  = 4'(TRACK_SHIFT_RESET);
      track_thresh = 0;
      align_lo     = 0;
      align_hi     = 0;
      in_packet    = 0;
      write_data.delete();
      expect_queue.delete();
      if (current_open)
        current_cut = 1;
    endfunction

    // ----------------------------------------------------------------------
    // Clock edge
    // ----------------------------------------------------------------------

    function void step(bit [7:0] adc_valid, bit [23:0] adc_data [LANES], bit tile_reset, bit top_reset);
      edge_count++;
      if (top_reset)
        reset_top();
      for (int l = 0; l < LANES; l++)
        for (int h = 0; h < hypo[l].size(); h++)
          hypo[l][h].step(adc_valid[l], adc_data[l], tile_reset, top_reset);
      split_automatic();
    endfunction

    // A window that ends below TRACK_THRESH changes the state at an edge
    // near its last error word. Each offset becomes a hypothesis, and an
    // offset of -1 acts at the edge just modelled.
    function void split_automatic();
      ffe_lane_model split [$];
      bit            found;
      for (int l = 0; l < LANES; l++) begin
        found = 0;
        for (int h = 0; h < hypo[l].size(); h++)
          if (hypo[l][h].auto_pending)
            found = 1;
        if (!found)
          continue;
        split.delete();
        for (int h = 0; h < hypo[l].size(); h++) begin
          if (!hypo[l][h].auto_pending) begin
            split.push_back(hypo[l][h]);
            continue;
          end
          foreach (auto_offsets[o]) begin
            ffe_lane_model next = hypo[l][h].copy();
            next.auto_pending      = 0;
            next.auto_offset_taken = auto_offsets[o];
            if (auto_offsets[o] < 0)
              next.state = TRACK;
            else
              next.auto_edge = edge_count + 1 + longint'(auto_offsets[o]);
            split.push_back(next);
          end
        end
        hypo[l] = split;
      end
    endfunction

    // Drops the hypotheses that disagree with the lane's PCS bits, and
    // returns 0 when none agrees.
    function bit check_pcs(int l, bit valid, bit [3:0] bits);
      ffe_lane_model kept [$];
      for (int h = 0; h < hypo[l].size(); h++)
        if (hypo[l][h].pcs_valid === valid && hypo[l][h].pcs_bits === bits)
          kept.push_back(hypo[l][h]);
      if (kept.size() == 0)
        return 0;
      hypo[l] = kept;
      return 1;
    endfunction

    function void merge_equal();
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < hypo[l].size(); i++)
          for (int j = hypo[l].size() - 1; j > i; j--)
            if (hypo[l][i].same_as(hypo[l][j], strict_merge))
              hypo[l].delete(j);
      end
    endfunction

    function int hypotheses();
      int total = 0;
      for (int l = 0; l < LANES; l++)
        total += hypo[l].size();
      return total;
    endfunction

    function ffe_lane_model lane(int l);
      return hypo[l][0];
    endfunction

    // ----------------------------------------------------------------------
    // Register changes
    // ----------------------------------------------------------------------

    // With no span the change acts at once, or after a learnt offset.
    // Otherwise every hypothesis of the lanes named is split over the next
    // span edges.
    function void change(int l, int kind, int value, int offset = -1);
      ffe_lane_model split [$];
      if (change_span == 0 || !change_lanes[l]) begin
        for (int h = 0; h < hypo[l].size(); h++)
          if (offset > 0)
            hypo[l][h].schedule(edge_count + longint'(offset), kind, value);
          else
            hypo[l][h].apply(kind, value);
        return;
      end
      for (int h = 0; h < hypo[l].size(); h++)
        for (int e = 1; e <= change_span; e++)
          begin
            ffe_lane_model next = hypo[l][h].copy();
            next.auto_split          = (auto_offsets.size() > 1);
            next.change_offset_taken = e;
            next.schedule(edge_count + longint'(e), kind, value);
            split.push_back(next);
          end
      hypo[l] = split;
    endfunction

    function bit [15:0] read_top(int addr);
      case (6'(addr))
        6'h00:   return 16'hffe0 + 16'(TAPS);
        6'h01:   return {8'h0, stats_enable};
        6'h02:   return {12'h0, train_shift};
        6'h03:   return {12'h0, track_shift};
        6'h04:   return {6'h0, track_thresh};
        6'h05:   return METAL_REV;
        6'h06:   return align_lo;
        6'h07:   return align_hi;
        default: begin
          if (addr >= 8 && addr < 16)
            return 16'(lane(addr - 8).state);
          return 16'h0;
        end
      endcase
    endfunction

    // Hands every hypothesis of a lane a tile read at its execution edge.
    // While reads are calibrated, a hypothesis without an offset is split
    // over the span.
    function void capture_read(int l, int addr);
      ffe_lane_model split [$];
      for (int h = 0; h < hypo[l].size(); h++) begin
        if (hypo[l][h].read_offset_taken != NOT_TAKEN) begin
          hypo[l][h].schedule(edge_count + longint'(hypo[l][h].read_offset_taken), EV_CAPTURE, addr);
          split.push_back(hypo[l][h]);
        end else if (calibrate_reads) begin
          for (int e = 1; e <= calibrate_span; e++) begin
            ffe_lane_model next = hypo[l][h].copy();
            next.read_offset_taken = e;
            next.schedule(edge_count + longint'(e), EV_CAPTURE, addr);
            split.push_back(next);
          end
        end else begin
          hypo[l][h].read_offset_taken = read_offset;
          hypo[l][h].schedule(edge_count + longint'(read_offset), EV_CAPTURE, addr);
          split.push_back(hypo[l][h]);
        end
      end
      hypo[l] = split;
    endfunction

    // Returns 0 unless every hypothesis of the lanes agrees on one offset.
    function bit learn_offset(bit [7:0] lanes, bit reads);
      int found = NOT_TAKEN;
      int taken;
      for (int l = 0; l < LANES; l++) begin
        if (!lanes[l])
          continue;
        for (int h = 0; h < hypo[l].size(); h++) begin
          taken = reads ? hypo[l][h].read_offset_taken : hypo[l][h].change_offset_taken;
          if (taken == NOT_TAKEN || (found != NOT_TAKEN && taken != found)) begin
            message = $sformatf("lane %0d: %0d hypotheses, %s offset not resolved",
                                l, hypo[l].size(), reads ? "read" : "write");
            return 0;
          end
          found = taken;
        end
      end
      if (reads)
        read_offset = found;
      else
        write_offset = found;
      return 1;
    endfunction

    function void write_top(int addr, bit [15:0] data, int offset = -1);
      case (6'(addr))
        6'h01: begin
          stats_enable = data[7:0];
          for (int l = 0; l < LANES; l++)
            for (int h = 0; h < hypo[l].size(); h++)
              hypo[l][h].stats_enable = stats_enable[l];
        end
        6'h02: begin
          train_shift = data[3:0];
          for (int l = 0; l < LANES; l++)
            change(l, EV_TRAIN_SHIFT, int'(train_shift));
        end
        6'h03: begin
          track_shift = data[3:0];
          for (int l = 0; l < LANES; l++)
            change(l, EV_TRACK_SHIFT, int'(track_shift));
        end
        6'h04: begin
          track_thresh = data[9:0];
          for (int l = 0; l < LANES; l++)
            change(l, EV_TRACK_THRESH, int'(track_thresh));
        end
        6'h06: begin
          align_lo = data & 16'h7777;
          for (int l = 0; l < 4; l++)
            change(l, EV_DELAY, int'(align_lo[4*l +: 3]), offset);
        end
        6'h07: begin
          align_hi = data & 16'h7777;
          for (int l = 4; l < LANES; l++)
            change(l, EV_DELAY, int'(align_hi[4*(l-4) +: 3]), offset);
        end
        default: begin
          if (addr >= 8 && addr < 16)
            change(addr - 8, EV_COMMAND, int'(data[1:0]));
        end
      endcase
    endfunction

    // ----------------------------------------------------------------------
    // Request words
    // ----------------------------------------------------------------------

    function void respond_status(int code);
      ffe_response response = new();
      response.add({4'(code), header[11:0]});
      expect_queue.push_back(response);
    endfunction

    function void execute();
      ffe_response response = new();
      bit          write  = header[15];
      int          target = int'(header[14:11]);
      int          addr   = int'(header[10:5]);
      int          count  = int'(header[2:0]) + 1;
      int          a;
      int          l;
      bit [15:0]   value;
      bit          agree;
      bit          timed;
      bit          snapshot_due;

      if (target > 9) begin
        respond_status(2);
        return;
      end
      response.add({4'h0, header[11:0]});
      snapshot_due = 0;
      for (int i = 0; i < count; i++) begin
        a = (addr + i) % 64;
        // only the first access of a request has an edge known to the bench
        timed = (i == 0) && (write ? write_offset > 0 : (read_offset > 0 || (calibrate_reads && target < 8)));
        if (target < 8) begin
          l = target;
          if (write) begin
            for (int h = 0; h < hypo[l].size(); h++)
              hypo[l][h].write_tile(a, write_data[i]);
          end else if (timed) begin
            capture_read(l, a);
            response.add(16'h0, 16'h0, CHECK_CAPTURED, l, a);
          end else begin
            value = lane(l).read_tile(a);
            agree = 1;
            for (int h = 0; h < hypo[l].size(); h++)
              if (hypo[l][h].read_tile(a) != value)
                agree = 0;
            if (agree)
              response.add(value);
            else
              response.add(value, 16'h0, CHECK_TILE, l, a);
          end
        end else if (target == 8) begin
          if (write) begin
            write_top(a, write_data[i], timed ? write_offset : -1);
          end else begin
            value = read_top(a);
            agree = 1;
            if (a >= 8 && a < 16)
              for (int h = 0; h < hypo[a - 8].size(); h++)
                if (hypo[a - 8][h].state != lane(a - 8).state)
                  agree = 0;
            if (agree)
              response.add(value);
            else
              response.add(value, 16'h0, CHECK_STATE, a - 8, a);
          end
        end else begin
          l = a / 8;
          if (write && timed) begin
            if (a % 8 == 0)
              for (int h = 0; h < hypo[l].size(); h++)
                hypo[l][h].schedule(edge_count + longint'(write_offset), EV_CLEAR, 0);
          end else if (write) begin
            if (a % 8 == 0)
              for (int h = 0; h < hypo[l].size(); h++)
                hypo[l][h].clear_stats();
          end else if ((timed && a % 8 == 0) || snapshot_due) begin
            // the statistics act one edge before a tile read of the same request
            if (!snapshot_due)
              for (int h = 0; h < hypo[l].size(); h++)
                hypo[l][h].schedule(edge_count + longint'(read_offset) - 1, EV_SNAPSHOT, 0);
            snapshot_due = 1;
            response.add(16'h0, 16'h0, CHECK_SNAPSHOT, l, a);
          end else begin
            value = lane(l).read_stats(a % 8);
            agree = 1;
            for (int h = 1; h < hypo[l].size(); h++)
              if (hypo[l][h].read_stats(a % 8) != value)
                agree = 0;
            response.add(value, (agree && a % 8 < 5) ? 16'hffff : 16'h0);
          end
        end
      end
      expect_queue.push_back(response);
    endfunction

    function void complete();
      in_packet = 0;
      execute();
    endfunction

    function void framing_error();
      in_packet = 0;
      respond_status(1);
    endfunction

    function void request_word(bit [15:0] data, bit first, bit last);
      if (first) begin
        if (in_packet)
          framing_error();
        in_packet      = 1;
        header         = data;
        received_words = 1;
        expected_words = data[15] ? int'(data[2:0]) + 2 : 1;
        write_data.delete();
        if (expected_words == 1) begin
          if (last)
            complete();
          else
            framing_error();
        end else if (last) begin
          framing_error();
        end
        return;
      end
      if (!in_packet)
        return;
      received_words++;
      write_data.push_back(data);
      if (received_words == expected_words) begin
        if (last)
          complete();
        else
          framing_error();
      end else if (last) begin
        framing_error();
      end
    endfunction

    // ----------------------------------------------------------------------
    // Response words
    // ----------------------------------------------------------------------

    // Returns 0 and sets message on a fault.
    function bit response_word(bit [15:0] data, bit first, bit last);
      ffe_lane_model kept [$];
      int            l;
      int            a;
      bit [15:0]     value;
      bit [15:0]     first_value;

      if (first) begin
        if (current_open && !current_cut) begin
          message = $sformatf("response cut after %0d of %0d words", current_index, current.value.size());
          return 0;
        end
        if (current_open)
          responses_cut++;
        if (expect_queue.size() == 0) begin
          message = $sformatf("response %04h with no request", data);
          current_open = 0;
          return 0;
        end
        current       = expect_queue.pop_front();
        current_open  = 1;
        current_index = 0;
        current_cut   = 0;
      end else if (!current_open) begin
        message = $sformatf("word %04h outside a response", data);
        return 0;
      end else if (current_cut) begin
        message = $sformatf("word %04h of a response that reset ended", data);
        return 0;
      end
      if (current_index >= current.value.size()) begin
        message = $sformatf("response longer than %0d words", current.value.size());
        return 0;
      end
      if (first != (current_index == 0) || last != (current_index == current.value.size() - 1)) begin
        message = $sformatf("word %0d of %0d has first %0b last %0b", current_index, current.value.size(), first, last);
        return 0;
      end
      if ((data & current.mask[current_index]) != (current.value[current_index] & current.mask[current_index])) begin
        message = $sformatf("word %0d is %04h, expected %04h", current_index, data, current.value[current_index]);
        return 0;
      end

      // reads that pick among hypotheses
      l = current.lane[current_index];
      a = current.addr[current_index];
      if (current.check[current_index] != CHECK_NONE) begin
        for (int h = 0; h < hypo[l].size(); h++) begin
          value = 16'h0;
          case (current.check[current_index])
            CHECK_TILE:     value = hypo[l][h].read_tile(a);
            CHECK_STATE:    value = 16'(hypo[l][h].state);
            CHECK_SNAPSHOT: value = hypo[l][h].snapshot_field(a % 8);
            default: begin
              if (hypo[l][h].captured.size() == 0)
                continue;
              value = hypo[l][h].captured.pop_front();
            end
          endcase
          if (h == 0)
            first_value = value;
          if (value == data)
            kept.push_back(hypo[l][h]);
        end
        if (kept.size() == 0) begin
          message = $sformatf("lane %0d %s read of %02h gave %04h, no hypothesis has it (first %04h)",
                              l, (current.check[current_index] == CHECK_SNAPSHOT) ? "statistics" : "register",
                              a, data, first_value);
          return 0;
        end
        hypo[l] = kept;
      end

      current_index++;
      if (last) begin
        current_open = 0;
        responses_seen++;
      end
      return 1;
    endfunction

    function bit idle();
      return expect_queue.size() == 0 && !current_open && !in_packet;
    endfunction

  endclass

endpackage
