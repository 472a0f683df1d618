package bnd_ref_model;

  localparam int MAX_LEN = 9600;
  localparam int HALF = 32768;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // what the bench allows for a frame
  typedef enum int {
    FATE_MUST,
    FATE_MAY,
    FATE_NEVER,
    FATE_DEAD
  } fate_t;

  // crc-32 of ieee 802.3, reflected, table driven
  logic [31:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic void crc_table_init();
    logic [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = i;
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      end
      crc_table[i] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] data);
    if (!crc_table_ready) begin
      crc_table_init();
    end
    return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
  endfunction

  // filler bytes of a frame, a function of its seed
  function automatic logic [7:0] fill_byte(int unsigned seed, int index);
    logic [31:0] x;
    x = seed * 32'h9E3779B1 + 32'(index >> 2) * 32'h85EBCA6B + 32'h165667B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x[8 * (index % 4) +: 8];
  endfunction

  function automatic int lines_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int distance(logic [15:0] tag, logic [15:0] expected);
    logic [15:0] difference;
    difference = tag - expected;
    return int'(difference);
  endfunction

  function automatic int signed_difference(logic [15:0] tag, logic [15:0] reference);
    logic signed [15:0] difference;
    difference = tag - reference;
    return int'(difference);
  endfunction

  // far end: one frame as it is sent
  class frame_spec;
    int          id;
    int unsigned seed;
    logic [15:0] tag;
    logic [15:0] tag_flip;
    int          wire_length;
    int          flip_byte;
    int          malformed_word;
    int          malformed_kind;
    bit          malformed_resume;
    int          gap;
    fate_t       fate;
    bit          allow_drop;
    bit          allow_late;
    bit          auto_tag;
    frame_spec   alias_target;
    bit          [63:0] data [];
    bit          [7:0] ctrl [];

    function new(int length);
      id = 0;
      seed = 0;
      tag = 0;
      tag_flip = 0;
      wire_length = length + 12;
      flip_byte = -1;
      malformed_word = -1;
      malformed_kind = 0;
      malformed_resume = 0;
      gap = 1;
      fate = FATE_MUST;
      allow_drop = 0;
      allow_late = 0;
      auto_tag = 1;
      alias_target = null;
    endfunction

    function int payload_length();
      return wire_length - 12;
    endfunction

    // header, payload and check sequence, then the words with their idle gap
    function void build();
      byte unsigned bytes [];
      logic [31:0]  crc;
      int           length;
      int           words;
      int           rest;
      int           total;

      if (alias_target != null) begin
        tag_flip = tag ^ alias_target.tag;
      end
      length = wire_length;
      bytes = new[length];
      crc = '1;
      for (int i = 0; i < length; i++) begin
        if (i == 0) begin
          bytes[i] = tag[15:8];
        end else if (i == 1) begin
          bytes[i] = tag[7:0];
        end else begin
          bytes[i] = fill_byte(seed, i);
        end
        if (i < length - 4) begin
          crc = crc_step(crc, bytes[i]);
        end
      end
      if (length >= 12) begin
        crc = ~crc;
        for (int i = 0; i < 4; i++) begin
          bytes[length - 4 + i] = crc[8 * i +: 8];
        end
      end

      // errors made on the wire, after the check sequence is taken
      if (length >= 2) begin
        bytes[0] = bytes[0] ^ tag_flip[15:8];
        bytes[1] = bytes[1] ^ tag_flip[7:0];
      end
      if (flip_byte >= 0 && flip_byte < length) begin
        bytes[flip_byte] = bytes[flip_byte] ^ 8'h10;
      end

      words = length / 8;
      rest = length % 8;
      total = words + 1 + gap;
      data = new[total];
      ctrl = new[total];
      for (int w = 0; w < words; w++) begin
        for (int k = 0; k < 8; k++) begin
          data[w][8 * k +: 8] = bytes[8 * w + k];
        end
        ctrl[w] = 8'h00;
      end
      for (int k = 0; k < 8; k++) begin
        if (k < rest) begin
          data[words][8 * k +: 8] = bytes[8 * words + k];
        end else if (k == rest) begin
          data[words][8 * k +: 8] = 8'hFD;
        end else begin
          data[words][8 * k +: 8] = 8'h07;
        end
      end
      ctrl[words] = 8'hFF << rest;
      for (int w = words + 1; w < total; w++) begin
        data[w] = {8{8'h07}};
        ctrl[w] = 8'hFF;
      end

      // a control word inside the frame
      if (malformed_word >= 1 && malformed_word < words) begin
        case (malformed_kind)
          0: begin
            data[malformed_word][31:24] = 8'hFE;
            ctrl[malformed_word] = 8'h08;
          end
          1: begin
            data[malformed_word] = {8{8'h07}};
            ctrl[malformed_word] = 8'hFF;
          end
          default: begin
            data[malformed_word][7:0] = 8'h9C;
            ctrl[malformed_word] = 8'h01;
          end
        endcase
        if (!malformed_resume) begin
          for (int w = malformed_word + 1; w < total; w++) begin
            data[w] = {8{8'h07}};
            ctrl[w] = 8'hFF;
          end
        end
      end
    endfunction
  endclass

  // receive side: what one frame leaves in the line buffer and the descriptor
  class frame_rec;
    int          id;
    int          channel;
    logic [15:0] tag;
    int          length;
    bit          err;
    bit          malformed;
    byte unsigned payload [];
    real         start_ns;
    real         end_ns;
    fate_t       fate;
    bit          allow_drop;
    bit          allow_late;
    bit          uncertain;
    bit          sent;

    function new();
      id = -1;
      channel = 0;
      tag = 0;
      length = 0;
      err = 0;
      malformed = 0;
      start_ns = 0;
      end_ns = 0;
      fate = FATE_MUST;
      allow_drop = 0;
      allow_late = 0;
      uncertain = 0;
      sent = 0;
    endfunction

    function int beats();
      return lines_of(length);
    endfunction
  endclass

  // framing rules of the receive bus, word by word
  class rx_parser;
    int           channel;
    bit           saw_control;
    bit           in_frame;
    byte unsigned bytes [$];
    logic [31:0]  crc;
    real          start_ns;

    function new(int number);
      channel = number;
      saw_control = 0;
      in_frame = 0;
      crc = '1;
      start_ns = 0;
    endfunction

    function void take(logic [7:0] value);
      bytes.push_back(value);
      crc = crc_step(crc, value);
    endfunction

    function frame_rec finish(bit malformed, real now);
      frame_rec record;
      int       total;
      int       length;

      record = new();
      total = bytes.size();
      length = total - 12;
      record.channel = channel;
      record.tag = {bytes[0], bytes[1]};
      record.malformed = malformed;
      record.err = malformed || total < 12 || crc != RESIDUE || length < 1 || length > MAX_LEN;
      record.length = malformed ? -1 : (length < 0 ? 0 : (length > MAX_LEN ? MAX_LEN : length));
      record.start_ns = start_ns;
      record.end_ns = now;
      if (record.length > 0) begin
        record.payload = new[record.length];
        for (int i = 0; i < record.length; i++) begin
          record.payload[i] = bytes[8 + i];
        end
      end else if (malformed && total > 8) begin
        record.payload = new[total - 8];
        for (int i = 0; i < total - 8; i++) begin
          record.payload[i] = bytes[8 + i];
        end
      end
      in_frame = 0;
      bytes.delete();
      return record;
    endfunction

    function frame_rec push(logic [63:0] data, logic [7:0] ctrl, real now);
      frame_rec record;
      int       terminate;

      record = null;
      terminate = -1;
      for (int k = 0; k < 8; k++) begin
        if (ctrl == (8'hFF << k) && data[8 * k +: 8] == 8'hFD) begin
          terminate = k;
        end
      end
      if (!in_frame) begin
        if (ctrl == 8'h00 && saw_control) begin
          in_frame = 1;
          bytes.delete();
          crc = '1;
          start_ns = now;
          for (int k = 0; k < 8; k++) begin
            take(data[8 * k +: 8]);
          end
        end
      end else if (ctrl == 8'h00) begin
        for (int k = 0; k < 8; k++) begin
          take(data[8 * k +: 8]);
        end
      end else if (terminate >= 0) begin
        for (int k = 0; k < terminate; k++) begin
          take(data[8 * k +: 8]);
        end
        record = finish(0, now);
      end else begin
        record = finish(1, now);
      end
      saw_control = ctrl != 8'h00;
      return record;
    endfunction
  endclass

  // one descriptor for the transaction-level merge
  typedef struct {
    int          id;
    logic [15:0] tag;
    bit          err;
  } head_t;

  typedef struct {
    int          id;
    int          channel;
    logic [15:0] tag;
    int          action;
  } merge_event_t;

  localparam int ACTION_SEND = 0;
  localparam int ACTION_ERROR = 1;
  localparam int ACTION_LATE = 2;
  localparam int ACTION_SKIP = 3;

  // merge rules on a set of descriptors that are all at hand, none down
  function automatic void predict_merge(ref head_t heads [8][$], ref bit expected_set,
                                        ref logic [15:0] expected, ref merge_event_t events [$]);
    merge_event_t event_now;
    bit           busy;
    int           chosen;
    int           best;
    int           reference;
    logic [15:0]  reference_tag;

    busy = 1;
    while (busy) begin
      busy = 0;

      // error heads go first
      for (int c = 0; c < 8; c++) begin
        while (heads[c].size() > 0 && heads[c][0].err) begin
          event_now = '{heads[c][0].id, c, heads[c][0].tag, ACTION_ERROR};
          events.push_back(event_now);
          void'(heads[c].pop_front());
        end
      end

      // match, lowest channel first
      chosen = -1;
      if (expected_set) begin
        for (int c = 7; c >= 0; c--) begin
          if (heads[c].size() > 0 && heads[c][0].tag == expected) begin
            chosen = c;
          end
        end
      end
      if (chosen >= 0) begin
        event_now = '{heads[chosen][0].id, chosen, heads[chosen][0].tag, ACTION_SEND};
        events.push_back(event_now);
        void'(heads[chosen].pop_front());
        expected = expected + 1;
        busy = 1;
        continue;
      end

      // late heads
      if (expected_set) begin
        for (int c = 0; c < 8; c++) begin
          if (heads[c].size() > 0 && distance(heads[c][0].tag, expected) >= HALF) begin
            event_now = '{heads[c][0].id, c, heads[c][0].tag, ACTION_LATE};
            events.push_back(event_now);
            void'(heads[c].pop_front());
            busy = 1;
          end
        end
        if (busy) begin
          continue;
        end
      end

      // skip to the oldest head, by timeout when a channel is empty
      reference = -1;
      for (int c = 7; c >= 0; c--) begin
        if (heads[c].size() > 0) begin
          reference = c;
        end
      end
      if (reference < 0) begin
        break;
      end
      reference_tag = heads[reference][0].tag;
      chosen = -1;
      best = 0;
      for (int c = 0; c < 8; c++) begin
        if (heads[c].size() > 0) begin
          int key;
          key = expected_set ? distance(heads[c][0].tag, expected)
                             : signed_difference(heads[c][0].tag, reference_tag);
          if (chosen < 0 || key < best) begin
            chosen = c;
            best = key;
          end
        end
      end
      event_now = '{-1, chosen, heads[chosen][0].tag, ACTION_SKIP};
      events.push_back(event_now);
      expected = heads[chosen][0].tag;
      expected_set = 1;
      busy = 1;
    end
  endfunction

  // egress order, per channel order, fates and counters
  class merge_checker;
    frame_rec    pending [8][$];
    bit          expected_set;
    logic [15:0] expected;
    longint      last_send_cycle;
    int          timeout_cycles;
    bit          reset_may_late;
    string       message [$];

    // since the last core reset
    int          sent;
    int          skips;
    int          sent_by_channel [8];
    int          certain_good [8];
    int          certain_err [8];
    int          uncertain [8];
    int          garbage [8];
    int          good_total [8];
    int          err_total [8];
    int          drop_room [8];
    int          late_low;
    int          late_high;
    int          lines_next [8];
    bit          lines_known [8];
    bit          drop_free [8];

    // whole run
    int          sent_all;
    int          resets_seen;

    function new();
      expected_set = 0;
      expected = 0;
      last_send_cycle = 0;
      timeout_cycles = 4096;
      reset_may_late = 1;
      sent_all = 0;
      resets_seen = 0;
      for (int c = 0; c < 8; c++) begin
        pending[c].delete();
      end
      clear_counts();
    endfunction

    function void clear_counts();
      sent = 0;
      skips = 0;
      late_low = 0;
      late_high = 0;
      for (int c = 0; c < 8; c++) begin
        sent_by_channel[c] = 0;
        certain_good[c] = 0;
        certain_err[c] = 0;
        uncertain[c] = 0;
        garbage[c] = 0;
        good_total[c] = 0;
        err_total[c] = 0;
        drop_room[c] = 0;
        lines_next[c] = 0;
        lines_known[c] = 1;
        drop_free[c] = 1;
      end
    endfunction

    function void complain(string text);
      message.push_back(text);
    endfunction

    // a frame that the receive side completed
    function void add(frame_rec record);
      int c;
      c = record.channel;
      if (record.err) begin
        err_total[c]++;
      end else begin
        good_total[c]++;
      end
      if (record.fate == FATE_DEAD) begin
        lines_known[c] = 0;
        return;
      end
      if (record.uncertain) begin
        uncertain[c]++;
        lines_known[c] = 0;
        drop_free[c] = 0;
      end else if (record.err) begin
        certain_err[c]++;
      end else begin
        certain_good[c]++;
      end
      if (record.allow_drop || record.uncertain) begin
        drop_room[c]++;
        lines_known[c] = 0;
        drop_free[c] = 0;
      end else if (record.length >= 0) begin
        lines_next[c] = (lines_next[c] + lines_of(record.length)) % 256;
      end else begin
        lines_known[c] = 0;
      end
      pending[c].push_back(record);
    endfunction

    // a reset that may have taken a frame already counted
    function void make_uncertain(frame_rec record);
      int c;
      c = record.channel;
      if (record.uncertain || record.fate == FATE_DEAD || record.sent) begin
        return;
      end
      if (record.err) begin
        certain_err[c]--;
      end else begin
        certain_good[c]--;
      end
      uncertain[c]++;
      record.uncertain = 1;
      lines_known[c] = 0;
      drop_free[c] = 0;
    endfunction

    function void core_reset();
      for (int c = 0; c < 8; c++) begin
        foreach (pending[c][i]) begin
          pending[c][i].fate = FATE_DEAD;
        end
      end
      expected_set = 0;
      timeout_cycles = 4096;
      resets_seen++;
      clear_counts();
      for (int c = 0; c < 8; c++) begin
        garbage[c] = 1;
      end
    endfunction

    function void rx_reset(int c);
      garbage[c]++;
      drop_free[c] = 0;
      lines_known[c] = 0;
    endfunction

    function bit same_data(frame_rec record, logic [511:0] data, logic [63:0] keep);
      int count;
      count = record.payload.size() < 64 ? record.payload.size() : 64;
      if (count == 0) begin
        return keep == 0;
      end
      for (int i = 0; i < count; i++) begin
        if (data[8 * i +: 8] != record.payload[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // a frame left unsent behind one that was sent, or at the end
    function void resolve_unsent(frame_rec record, string why);
      if (record.fate == FATE_DEAD) begin
        return;
      end
      if (record.err) begin
        return;
      end
      if (record.fate == FATE_NEVER) begin
        late_low++;
        late_high++;
        return;
      end
      // with reset_may_late clear, a frame that a receive reset may have taken is lost or sent in order, never late
      if ((record.uncertain && reset_may_late) || record.allow_late) begin
        late_high++;
      end
      if (record.fate == FATE_MUST && !record.uncertain && !record.allow_drop && !record.allow_late) begin
        complain($sformatf("frame %0d tag %0d on channel %0d was never sent (%s)", record.id, record.tag, record.channel, why));
      end
    endfunction

    function int rank(frame_rec record);
      if (record.err) begin
        return 3;
      end
      if (record.fate == FATE_DEAD || record.fate == FATE_NEVER) begin
        return 2;
      end
      return 1;
    endfunction

    // the first beat of a packet: which frame it is, and whether it may leave now
    function frame_rec identify(logic [15:0] tag, logic [511:0] data, logic [63:0] keep, longint cycle);
      frame_rec record;
      frame_rec nearest;
      int       channel;
      int       index;
      int       gap;

      record = null;
      nearest = null;
      channel = -1;
      index = -1;
      for (int c = 0; c < 8; c++) begin
        foreach (pending[c][i]) begin
          if (pending[c][i].tag == tag) begin
            if (same_data(pending[c][i], data, keep)) begin
              if (record == null || rank(pending[c][i]) < rank(record)) begin
                record = pending[c][i];
                channel = c;
                index = i;
              end
              break;
            end else if (nearest == null) begin
              nearest = pending[c][i];
            end
          end
        end
      end
      if (record == null) begin
        if (nearest != null) begin
          complain($sformatf("packet tag %0d matches no frame; frame %0d on channel %0d carries that tag with other data",
                             tag, nearest.id, nearest.channel));
        end else begin
          complain($sformatf("packet tag %0d matches no frame that is waiting", tag));
        end
        return null;
      end
      if (record.err) begin
        complain($sformatf("frame %0d on channel %0d with error set was sent as tag %0d", record.id, channel, tag));
      end
      if (record.fate == FATE_DEAD) begin
        complain($sformatf("frame %0d on channel %0d tag %0d was sent though a reset took it", record.id, channel, tag));
      end
      if (record.fate == FATE_NEVER && !record.err) begin
        complain($sformatf("frame %0d on channel %0d tag %0d was sent though it is late", record.id, channel, tag));
      end

      // channel order
      for (int i = 0; i < index; i++) begin
        resolve_unsent(pending[channel][i], $sformatf("frame %0d tag %0d of the same channel left before it", record.id, tag));
      end
      for (int i = 0; i <= index; i++) begin
        void'(pending[channel].pop_front());
      end

      // tag order
      if (!expected_set) begin
        skips++;
      end else begin
        gap = distance(tag, expected);
        if (gap >= HALF) begin
          if (cycle - last_send_cycle >= timeout_cycles) begin
            skips++;
          end else begin
            complain($sformatf("tag %0d sent while %0d was expected, %0d cycles after the last packet", tag, expected, cycle - last_send_cycle));
          end
        end else if (gap > 0) begin
          skips++;
          for (int c = 0; c < 8; c++) begin
            foreach (pending[c][i]) begin
              frame_rec other;
              other = pending[c][i];
              if (!other.err && other.fate == FATE_MUST && !other.uncertain && !other.allow_late && !other.allow_drop
                  && distance(other.tag, expected) < gap) begin
                complain($sformatf("tag %0d sent while frame %0d with tag %0d on channel %0d had to leave first",
                                   tag, other.id, other.tag, c));
              end
            end
          end
        end
      end
      expected = tag + 1;
      expected_set = 1;
      last_send_cycle = cycle;
      record.sent = 1;
      sent++;
      sent_all++;
      sent_by_channel[channel]++;
      return record;
    endfunction

    // after the design has drained
    function void settle_pending();
      for (int c = 0; c < 8; c++) begin
        foreach (pending[c][i]) begin
          resolve_unsent(pending[c][i], "still waiting at the end");
        end
        pending[c].delete();
      end
    endfunction

    function int waiting_must();
      int count;
      count = 0;
      for (int c = 0; c < 8; c++) begin
        foreach (pending[c][i]) begin
          if (!pending[c][i].err && pending[c][i].fate == FATE_MUST && !pending[c][i].uncertain
              && !pending[c][i].allow_drop && !pending[c][i].allow_late) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function int waiting();
      int count;
      count = 0;
      for (int c = 0; c < 8; c++) begin
        count += pending[c].size();
      end
      return count;
    endfunction

    // counter registers against what was sent and what may have happened; a BAD of -1 was not read
    function void reconcile(int frames [8], int bad [8], int drops [8], int sent_count, int late, int errors, int skip_count,
                            bit check_skips);
      int frames_sum;
      int bad_sum;
      int low;
      int high;
      int err_low;
      int err_high;
      bit bad_known;

      frames_sum = 0;
      bad_sum = 0;
      err_low = 0;
      err_high = 0;
      bad_known = 1;
      for (int c = 0; c < 8; c++) begin
        frames_sum += frames[c];
        bad_sum += bad[c];
        bad_known = bad_known && bad[c] >= 0;
        err_low += certain_err[c] - (drop_room[c] > 0 ? drops[c] : 0);
        err_high += err_total[c] + uncertain[c] + garbage[c];
        if (frames[c] < sent_by_channel[c]) begin
          complain($sformatf("channel %0d FRAMES %0d is below its %0d packets sent", c, frames[c], sent_by_channel[c]));
        end
        if (frames[c] > good_total[c]) begin
          complain($sformatf("channel %0d FRAMES %0d exceeds its %0d good frames", c, frames[c], good_total[c]));
        end
        if (bad[c] < 0) begin
          low = certain_good[c];
          if (frames[c] + drops[c] < low) begin
            complain($sformatf("channel %0d FRAMES %0d and DROPS %0d fall short of its %0d good frames", c, frames[c],
                               drops[c], low));
          end
          if (drop_free[c] && drop_room[c] == 0 && garbage[c] == 0 && drops[c] != 0) begin
            complain($sformatf("channel %0d dropped %0d frames where none may be dropped", c, drops[c]));
          end
          continue;
        end
        low = certain_good[c] + certain_err[c];
        high = low + uncertain[c] + garbage[c];
        if (frames[c] + bad[c] + drops[c] < low || frames[c] + bad[c] + drops[c] > high) begin
          complain($sformatf("channel %0d FRAMES %0d BAD %0d DROPS %0d do not add up to its frames, %0d to %0d",
                             c, frames[c], bad[c], drops[c], low, high));
        end
        if (drop_free[c] && drop_room[c] == 0 && garbage[c] == 0 && drops[c] != 0) begin
          complain($sformatf("channel %0d dropped %0d frames where none may be dropped", c, drops[c]));
        end
        if (drops[c] > drop_room[c] + uncertain[c] + garbage[c]) begin
          complain($sformatf("channel %0d DROPS %0d exceeds the %0d frames that may be dropped", c, drops[c], drop_room[c]));
        end
        if (bad[c] > err_total[c] + uncertain[c] + garbage[c]) begin
          complain($sformatf("channel %0d BAD %0d exceeds its %0d frames with errors", c, bad[c], err_total[c]));
        end
        if (drop_room[c] == 0 && uncertain[c] == 0 && garbage[c] == 0 && bad[c] != certain_err[c]) begin
          complain($sformatf("channel %0d BAD %0d where %0d frames had errors", c, bad[c], certain_err[c]));
        end
      end
      if (sent_count != sent) begin
        complain($sformatf("SENT %0d where %0d packets left since the last core reset", sent_count, sent));
      end
      if (frames_sum - sent_count != late) begin
        complain($sformatf("LATE %0d where the channels delivered %0d good descriptors and %0d were sent", late, frames_sum, sent_count));
      end
      if (bad_known && bad_sum != errors) begin
        complain($sformatf("ERRORS %0d where the channels delivered %0d descriptors with error set", errors, bad_sum));
      end
      if (!bad_known && (errors < err_low || errors > err_high)) begin
        complain($sformatf("ERRORS %0d where %0d to %0d heads had errors", errors, err_low, err_high));
      end
      if (late < late_low || late > late_high) begin
        complain($sformatf("LATE %0d where %0d to %0d heads could be late", late, late_low, late_high));
      end
      if (check_skips && skip_count != skips) begin
        complain($sformatf("SKIPS %0d where the egress showed %0d skips", skip_count, skips));
      end
    endfunction
  endclass

endpackage
