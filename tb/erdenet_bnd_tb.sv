`timescale 1ns/1ps

module erdenet_bnd_tb;
  import bnd_ref_model::*;

  localparam real RX_PERIOD = 1.28;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real SETTLE_NS = 60.0;
  localparam real WRITE_NS = 150.0;
  localparam int MOST_ERRORS = 20;

  typedef struct {
    logic [15:0] tag;
    int          channel;
    int          id;
    int          beats;
    real         first_ns;
    real         end_ns;
    longint      first_cycle;
    longint      last_cycle;
  } sent_t;

  typedef struct {
    bit          write;
    bit          done;
    logic [3:0]  node;
    logic [3:0]  addr;
    logic [31:0] data;
  } ring_msg_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_TOGGLE
  } ready_mode_t;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         rx_fclk [8];
  logic         rx_rst_n [8];
  logic [63:0]  rx_data [8];
  logic [7:0]   rx_ctrl [8];
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic         ring_in_done;
  logic [3:0]   ring_in_node;
  logic [3:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic [3:0]   ring_out_node;
  logic [3:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  // every clock root takes scan_clk while scan_mode is high, and the bench follows the roots
  logic         core_root;
  logic         ring_root;
  logic         rx_root [8];

  assign core_root = scan_mode ? scan_clk : core_clk;
  assign ring_root = scan_mode ? scan_clk : ring_clk;

  erdenet_bnd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_fclk0       (rx_fclk[0]),
    .rx_fclk1       (rx_fclk[1]),
    .rx_fclk2       (rx_fclk[2]),
    .rx_fclk3       (rx_fclk[3]),
    .rx_fclk4       (rx_fclk[4]),
    .rx_fclk5       (rx_fclk[5]),
    .rx_fclk6       (rx_fclk[6]),
    .rx_fclk7       (rx_fclk[7]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_rst_n4      (rx_rst_n[4]),
    .rx_rst_n5      (rx_rst_n[5]),
    .rx_rst_n6      (rx_rst_n[6]),
    .rx_rst_n7      (rx_rst_n[7]),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .rx_data4       (rx_data[4]),
    .rx_data5       (rx_data[5]),
    .rx_data6       (rx_data[6]),
    .rx_data7       (rx_data[7]),
    .rx_ctrl0       (rx_ctrl[0]),
    .rx_ctrl1       (rx_ctrl[1]),
    .rx_ctrl2       (rx_ctrl[2]),
    .rx_ctrl3       (rx_ctrl[3]),
    .rx_ctrl4       (rx_ctrl[4]),
    .rx_ctrl5       (rx_ctrl[5]),
    .rx_ctrl6       (rx_ctrl[6]),
    .rx_ctrl7       (rx_ctrl[7]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string        test_name = "workload";
  int           test_length = 160;
  int unsigned  rng_state = 1;
  real          core_period = 0.941176;
  real          rx_period [8];
  real          rx_phase [8];
  bit           configured = 0;
  real          watchdog_ns = 150000.0;
  bit           verbose = 0;

  // bench state; failures are queued and printed by one process, so that each call site stays small
  longint       cycle = 0;
  int           errors = 0;
  string        error_log [$];
  int           printed = 0;
  bit           finish_request = 0;
  merge_checker model;
  rx_parser     parser [8];

  // far end
  logic [15:0]  far_tag = 0;
  int           lose_request = 0;
  int           lost_tags = 0;
  int           frame_serial = 0;
  frame_spec    items [8][$];
  frame_spec    on_wire [8];
  int           word_index [8];
  bit           auto_on [8];
  int           auto_min [8];
  int           auto_max [8];
  int           auto_gap_max [8];
  fate_t        auto_fate = FATE_MUST;
  bit           auto_allow_drop = 0;
  bit           auto_allow_late = 0;
  bit           rx_stop [8];
  bit           functional_stop = 0;
  bit           scan_running = 0;
  int           restart_stage [8];
  real          reset_from [8][$];
  real          reset_to [8][$];
  bit           reset_while_stopped [8];
  real          last_end_ns [8];

  // egress
  bit           monitor_on = 0;
  bit           egress_blocked = 0;
  bit           core_reset_pending = 0;
  string        phase = "startup";
  ready_mode_t  ready_mode = READY_HIGH;
  int           ready_percent = 100;
  bit           hold_valid = 0;
  logic [511:0] hold_data = '0;
  logic [63:0]  hold_keep = '0;
  logic [15:0]  hold_user = '0;
  logic         hold_last = 0;
  bit           in_packet = 0;
  bit           junk_packet = 0;
  frame_rec     packet;
  int           beat_index = 0;
  sent_t        sent_log [$];
  longint       last_beat_cycle = 0;

  // throughput window
  bit           window_open = 0;
  longint       window_in_bytes = 0;
  longint       window_out_bytes = 0;

  // ring
  bit           ring_monitor_on = 0;
  ring_msg_t    ring_returns [$];
  int           ring_outstanding = 0;
  bit           ring_send_done = 0;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    error_log.push_back($sformatf("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text));
  endfunction

  initial begin
    forever begin
      wait (errors > printed || finish_request);
      while (error_log.size() > 0) begin
        $display("%s", error_log.pop_front());
        printed++;
        if (printed == 1) begin
          show_context();
        end
      end
      if (finish_request || errors >= MOST_ERRORS) begin
        flush_model();
        while (error_log.size() > 0) begin
          $display("%s", error_log.pop_front());
        end
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
      end
    end
  end

  // what led up to the first error
  function automatic void show_context();
    string line;
    for (int i = sent_log.size() > 6 ? sent_log.size() - 6 : 0; i < sent_log.size(); i++) begin
      $display("  sent tag %0d channel %0d frame %0d, cycles %0d to %0d", sent_log[i].tag, sent_log[i].channel,
               sent_log[i].id, sent_log[i].first_cycle, sent_log[i].last_cycle);
    end
    for (int c = 0; c < 8; c++) begin
      line = "";
      for (int i = 0; i < model.pending[c].size() && i < 4; i++) begin
        line = {line, $sformatf(" %0d/%0d%s%s ended %0.0f", model.pending[c][i].tag, model.pending[c][i].id,
                                model.pending[c][i].err ? "e" : "", model.pending[c][i].fate == FATE_MUST ? "" : "?",
                                model.pending[c][i].end_ns)};
      end
      $display("  channel %0d waiting:%s", c, line);
    end
  endfunction

  function automatic void flush_model();
    while (model.message.size() > 0) begin
      fail(model.message.pop_front());
    end
  endfunction

  function automatic void finish_run();
    finish_request = 1;
  endfunction

  // settings and clocks
  initial begin
    string text;
    int    number;
    real   value;
    core_clk = 0;
    ring_clk = 0;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    m_axis_tready = 1;
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_done = 0;
    ring_in_node = 0;
    ring_in_addr = 0;
    ring_in_data = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    for (int c = 0; c < 8; c++) begin
      rx_fclk[c] = 0;
      rx_rst_n[c] = 0;
      rx_data[c] = {8{8'h07}};
      rx_ctrl[c] = 8'hFF;
      on_wire[c] = null;
      word_index[c] = 0;
      auto_on[c] = 0;
      auto_min[c] = 64;
      auto_max[c] = 64;
      auto_gap_max[c] = 1;
      rx_stop[c] = 0;
      restart_stage[c] = 0;
      reset_while_stopped[c] = 0;
      last_end_ns[c] = 0;
      parser[c] = new(c);
    end
    model = new();
    packet = null;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    if ($value$plusargs("len=%d", number)) begin
      test_length = number;
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
    rng_state = 32'h1234567;
    foreach (test_name[i]) begin
      rng_state = rng_state * 31 + test_name[i];
    end
    if ($value$plusargs("seed=%d", number)) begin
      rng_state = rng_state ^ (number * 32'h9E3779B1);
    end
    if (rng_state == 0) begin
      rng_state = 1;
    end

    // forwarded clocks: nominal within a quarter percent, each with its own phase
    for (int c = 0; c < 8; c++) begin
      rx_period[c] = RX_PERIOD * (1.0 + 0.0005 * real'(random_range(-5, 5)));
      rx_phase[c] = real'(random_range(0, 1279)) / 1000.0;
    end
    configured = 1;
  end

  initial begin
    real next_edge;
    wait (configured);
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
      if (core_clk == 1'b0 && functional_stop) begin
        wait (!functional_stop);
        next_edge = $realtime;
      end
      core_clk = ~core_clk;
    end
  end

  initial begin
    real next_edge;
    wait (configured);
    next_edge = 3.3;
    forever begin
      next_edge = next_edge + RING_PERIOD / 2.0;
      #(next_edge - $realtime);
      if (ring_clk == 1'b0 && functional_stop) begin
        wait (!functional_stop);
        next_edge = $realtime;
      end
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    wait (configured);
    forever begin
      wait (scan_running);
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_channel
    assign rx_root[g] = scan_mode ? scan_clk : rx_fclk[g];

    initial begin
      real next_edge;
      wait (configured);
      next_edge = rx_phase[g];
      forever begin
        next_edge = next_edge + rx_period[g] / 2.0;
        #(next_edge - $realtime);
        if (rx_fclk[g] == 1'b0 && (rx_stop[g] || functional_stop)) begin
          wait (!rx_stop[g] && !functional_stop);
          next_edge = $realtime + rx_period[g] / 2.0;
          #(rx_period[g] / 2.0);
        end
        rx_fclk[g] = ~rx_fclk[g];
      end
    end

    // the phy launches on the falling edge
    always @(negedge rx_root[g]) begin
      drive_word(g);
    end
  end

  always @(posedge core_root) begin
    cycle <= cycle + 1;
  end

  initial begin
    wait (configured);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns, in step %s", watchdog_ns, phase));
    finish_run();
  end

  // far end: next frame of a channel
  function automatic frame_spec next_frame(int c);
    frame_spec spec;
    int        length;
    spec = null;
    if (items[c].size() > 0) begin
      spec = items[c].pop_front();
    end else if (auto_on[c]) begin
      // the length goes through a variable: Verilator 5.046 passes a function call in new() as its low bound
      length = random_range(auto_min[c], auto_max[c]);
      spec = new(length);
      spec.gap = random_range(1, auto_gap_max[c]);
      spec.fate = auto_fate;
      spec.allow_drop = auto_allow_drop;
      spec.allow_late = auto_allow_late;
    end
    if (spec == null) begin
      return null;
    end
    if (spec.auto_tag) begin
      while (lose_request > 0) begin
        far_tag = far_tag + 1;
        lose_request--;
        lost_tags++;
      end
      spec.tag = far_tag;
      far_tag = far_tag + 1;
    end
    spec.id = frame_serial;
    frame_serial++;
    spec.seed = random32();
    spec.build();
    return spec;
  endfunction

  function automatic void drive_word(int c);
    frame_rec    record;
    logic [63:0] data;
    logic [7:0]  ctrl;

    data = {8{8'h07}};
    ctrl = 8'hFF;
    if (restart_stage[c] == 2) begin
      on_wire[c] = null;
      word_index[c] = 0;
      restart_stage[c] = 1;
    end else begin
      if (restart_stage[c] == 1 || on_wire[c] == null || word_index[c] >= on_wire[c].data.size()) begin
        on_wire[c] = next_frame(c);
        word_index[c] = 0;
        restart_stage[c] = 0;
      end
      if (on_wire[c] != null) begin
        data = on_wire[c].data[word_index[c]];
        ctrl = on_wire[c].ctrl[word_index[c]];
        word_index[c]++;
      end
    end
    rx_data[c] = data;
    rx_ctrl[c] = ctrl;
    record = parser[c].push(data, ctrl, $realtime);
    if (record != null) begin
      take_record(c, record);
    end
  endfunction

  function automatic bit channel_busy(int c);
    return items[c].size() > 0 || (on_wire[c] != null && word_index[c] < on_wire[c].data.size());
  endfunction

  // a frame that the receive side completes: its fate, after the resets around it
  function automatic void take_record(int c, frame_rec record);
    frame_spec spec;
    real       sampled;

    spec = on_wire[c];
    record.id = spec != null ? spec.id : -1;
    if (record.err) begin
      record.fate = FATE_NEVER;
    end else if (spec != null) begin
      record.fate = spec.fate;
      record.allow_drop = spec.allow_drop;
      record.allow_late = spec.allow_late;
    end else begin
      record.fate = FATE_MAY;
      record.uncertain = 1;
    end
    sampled = record.start_ns + rx_period[c] / 2.0;
    foreach (reset_from[c][i]) begin
      if (sampled < reset_to[c][i] && record.end_ns >= reset_from[c][i] - WRITE_NS) begin
        if (record.end_ns >= reset_from[c][i]) begin
          record.fate = FATE_DEAD;
        end else begin
          record.uncertain = 1;
        end
      end else if (sampled >= reset_to[c][i] && sampled < reset_to[c][i] + SETTLE_NS) begin
        record.uncertain = 1;
      end
    end
    last_end_ns[c] = record.end_ns;
    if (window_open && !record.err) begin
      window_in_bytes += record.length;
    end
    model.add(record);
  endfunction

  // egress
  always @(negedge core_root) begin
    monitor_step();
  end

  function automatic bit choose_ready();
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_TOGGLE: return cycle[0];
      default: return random_range(0, 99) < ready_percent;
    endcase
  endfunction

  function automatic void monitor_step();
    logic         valid;
    logic [511:0] data;
    logic [63:0]  keep;
    logic [15:0]  user;
    logic         last;
    bit           ready;

    valid = m_axis_tvalid;
    data = m_axis_tdata;
    keep = m_axis_tkeep;
    user = m_axis_tuser;
    last = m_axis_tlast;
    ready = choose_ready();
    m_axis_tready = ready;
    if (!monitor_on) begin
      hold_valid = 0;
      return;
    end
    if ($isunknown(valid)) begin
      fail("m_axis_tvalid is unknown");
      return;
    end
    if (egress_blocked) begin
      if (valid) begin
        fail("m_axis_tvalid is high while core_rst_n holds the design in reset");
      end
      hold_valid = 0;
      return;
    end
    if (hold_valid && !core_reset_pending) begin
      if (!valid) begin
        fail("m_axis_tvalid fell before the beat was accepted");
      end else if (data != hold_data || keep != hold_keep || user != hold_user || last != hold_last) begin
        fail("an egress beat changed before it was accepted");
      end
    end
    if (valid && ready) begin
      take_beat(data, keep, user, last);
    end
    hold_valid = valid && !ready;
    hold_data = data;
    hold_keep = keep;
    hold_user = user;
    hold_last = last;
    flush_model();
  endfunction

  function automatic logic [63:0] keep_of(int length, int beat);
    int count;
    if (beat < lines_of(length) - 1) begin
      return '1;
    end
    count = ((length - 1) % 64) + 1;
    return count == 64 ? '1 : ((64'd1 << count) - 1);
  endfunction

  function automatic void take_beat(logic [511:0] data, logic [63:0] keep, logic [15:0] user, logic last);
    logic [63:0] expected_keep;
    int          beats;
    sent_t       entry;

    if ($isunknown({keep, user, last})) begin
      fail("tkeep, tuser or tlast is unknown on a valid beat");
    end
    if (!in_packet) begin
      packet = model.identify(user, data, keep, cycle);
      flush_model();
      in_packet = 1;
      beat_index = 0;
      junk_packet = packet == null;
      if (packet != null) begin
        entry.tag = user;
        entry.channel = packet.channel;
        entry.id = packet.id;
        entry.beats = packet.beats();
        entry.first_ns = $realtime;
        entry.end_ns = packet.end_ns;
        entry.first_cycle = cycle;
        entry.last_cycle = cycle;
        sent_log.push_back(entry);
        if (verbose) begin
          $display("sent tag %0d channel %0d frame %0d bytes %0d at cycle %0d", user, packet.channel, packet.id,
                   packet.length, cycle);
        end
      end
    end
    if (!junk_packet) begin
      beats = packet.beats();
      expected_keep = keep_of(packet.length, beat_index);
      if (user != packet.tag) begin
        fail($sformatf("beat %0d of tag %0d carries tuser %0d", beat_index, packet.tag, user));
      end
      if (keep != expected_keep) begin
        fail($sformatf("beat %0d of tag %0d (%0d bytes) has tkeep %h, expected %h", beat_index, packet.tag, packet.length,
                       keep, expected_keep));
      end
      if (last != (beat_index == beats - 1)) begin
        fail($sformatf("beat %0d of %0d of tag %0d has tlast %0d", beat_index, beats, packet.tag, last));
      end
      for (int i = 0; i < 64; i++) begin
        if (expected_keep[i] && data[8 * i +: 8] != packet.payload[64 * beat_index + i]) begin
          fail($sformatf("tag %0d beat %0d byte %0d is %h, expected %h (frame %0d, channel %0d)", packet.tag, beat_index, i,
                         data[8 * i +: 8], packet.payload[64 * beat_index + i], packet.id, packet.channel));
          break;
        end
      end
      sent_log[$].last_cycle = cycle;
      if (window_open) begin
        window_out_bytes += $countones(keep);
      end
      if (beat_index == beats - 1) begin
        in_packet = 0;
      end
    end else if (last) begin
      in_packet = 0;
    end
    beat_index++;
    last_beat_cycle = cycle;
  endfunction

  // A partition of the bench's own on channel 3's bus and resets, so that its descriptor ports can be watched
  // from outside the design. Its lines are written at once, and released and its credits returned as its
  // descriptors come out.
  logic         bench_desc_valid;
  logic         bench_desc_credit = 0;
  logic [15:0]  bench_desc_tag;
  logic [7:0]   bench_desc_line;
  logic [13:0]  bench_desc_len;
  logic         bench_desc_down;
  logic [7:0]   bench_free_ptr = 0;
  bit           bench_down_before = 0;
  // with bench_hold_lines set, descriptors are taken but no line is released; bench_seen_* record what comes out
  bit           bench_hold_lines = 0;
  logic [15:0]  bench_seen_tags [$];
  logic [7:0]   bench_seen_lines [$];

  bnd_channel u_bench_channel (
    .rx_fclk        (rx_fclk[3]),
    .rx_rst_n       (rx_rst_n[3]),
    .rx_data        (rx_data[3]),
    .rx_ctrl        (rx_ctrl[3]),
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n),
    .chan_id        (3'd3),
    .wr_valid       (),
    .wr_ready       (1'b1),
    .wr_addr        (),
    .wr_data        (),
    .wr_full        (),
    .desc_valid     (bench_desc_valid),
    .desc_credit    (bench_desc_credit),
    .desc_tag       (bench_desc_tag),
    .desc_line      (bench_desc_line),
    .desc_len       (bench_desc_len),
    .desc_err       (),
    .desc_down      (bench_desc_down),
    .free_ptr       (bench_free_ptr),
    .ring_clk       (ring_root),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_done   (1'b0),
    .ring_in_node   (4'd0),
    .ring_in_addr   (4'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_done  (),
    .ring_out_node  (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  // sampled between rising edges, so that each sample is what the next edge takes
  always @(negedge core_root) begin
    bench_desc_credit <= 0;
    if (monitor_on && bench_down_before && bench_desc_valid === 1'b1) begin
      fail($sformatf("the bench's partition on channel 3 delivered tag %0d in the cycle after desc_down was high",
                     bench_desc_tag));
    end
    bench_down_before = bench_desc_down === 1'b1;
    if (!core_rst_n) begin
      bench_free_ptr <= 0;
    end else if (bench_desc_valid === 1'b1) begin
      if (!bench_hold_lines) begin
        bench_free_ptr <= bench_desc_line + 8'(lines_of(int'(bench_desc_len)));
      end
      bench_desc_credit <= 1;
      bench_seen_tags.push_back(bench_desc_tag);
      bench_seen_lines.push_back(bench_desc_line);
    end
  end

  // ring host
  always @(negedge ring_root) begin
    ring_msg_t message;
    if (ring_monitor_on) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (ring_out_valid) begin
        message.write = ring_out_write;
        message.done = ring_out_done;
        message.node = ring_out_node;
        message.addr = ring_out_addr;
        message.data = ring_out_data;
        if ($isunknown({ring_out_write, ring_out_done, ring_out_node, ring_out_addr})) begin
          fail("a ring message returned with unknown fields");
        end
        if (ring_outstanding == 0) begin
          fail($sformatf("a ring message for node %0d returned that was not sent", message.node));
        end else begin
          ring_outstanding--;
        end
        ring_returns.push_back(message);
      end
    end
  end

  task automatic ring_send(bit write, int node, int addr, logic [31:0] data);
    @(negedge ring_root);
    ring_in_valid = 1;
    ring_in_write = write;
    ring_in_done = ring_send_done;
    ring_in_node = node[3:0];
    ring_in_addr = addr[3:0];
    ring_in_data = data;
    ring_outstanding++;
    @(negedge ring_root);
    ring_in_done = 0;
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_data = 0;
  endtask

  task automatic ring_collect(output bit got, output ring_msg_t message, input int limit);
    got = 0;
    message = '{0, 0, 0, 0, 0};
    for (int i = 0; i < limit && ring_returns.size() == 0; i++) begin
      @(negedge ring_root);
    end
    #0.1;
    if (ring_returns.size() > 0) begin
      got = 1;
      message = ring_returns.pop_front();
    end
  endtask

  // one access at a time, served by one process; done=0 is reported to the caller
  bit          request_valid = 0;
  bit          request_write = 0;
  int          request_node = 0;
  int          request_addr = 0;
  logic [31:0] request_data = 0;
  bit          reply_done = 0;
  logic [31:0] reply_data = 0;

  initial begin
    bit        got;
    ring_msg_t message;
    forever begin
      wait (request_valid);
      ring_send(request_write, request_node, request_addr, request_data);
      ring_collect(got, message, 200);
      reply_done = 0;
      reply_data = 0;
      if (!got) begin
        fail($sformatf("ring message to node %0d addr %0d did not return", request_node, request_addr));
        ring_outstanding = 0;
      end else begin
        if (message.node != request_node[3:0] || message.addr != request_addr[3:0] || message.write != request_write) begin
          fail($sformatf("ring message to node %0d addr %0d returned as node %0d addr %0d write %0d", request_node,
                         request_addr, message.node, message.addr, message.write));
        end
        reply_done = message.done;
        reply_data = message.data;
      end
      request_valid = 0;
    end
  end

  task automatic ring_access(bit write, int node, int addr, logic [31:0] data, output bit done, output logic [31:0] value);
    request_write = write;
    request_node = node;
    request_addr = addr;
    request_data = data;
    request_valid = 1;
    wait (!request_valid);
    done = reply_done;
    value = reply_data;
  endtask

  task automatic reg_read(int node, int addr, output logic [31:0] value);
    bit done;
    ring_access(0, node, addr, 0, done, value);
    if (!done) begin
      fail($sformatf("read of node %0d addr %0d returned with done low", node, addr));
    end
  endtask

  task automatic reg_write(int node, int addr, logic [31:0] data, output logic [31:0] value);
    bit done;
    ring_access(1, node, addr, data, done, value);
    if (!done) begin
      fail($sformatf("write of node %0d addr %0d returned with done low", node, addr));
    end
  endtask

  task automatic expect_reg(int node, int addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(node, addr, value);
    if (value != expected) begin
      fail($sformatf("%s: node %0d addr %0d reads %h, expected %h", what, node, addr, value, expected));
    end
  endtask

  task automatic set_timeout(int value);
    logic [31:0] back;
    reg_write(8, 0, value, back);
    if (back != (value & 32'hFFFF)) begin
      fail($sformatf("TIMEOUT write of %0d returned %0d", value, back));
    end
    model.timeout_cycles = value & 32'hFFFF;
  endtask

  function automatic void step(string name);
    phase = name;
    $display("step %s at %0.0f ns", name, $realtime);
  endfunction

  // time
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_root);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // resets
  task automatic note_reset(int c, real from_ns);
    reset_from[c].push_back(from_ns);
    reset_to[c].push_back(1.0e30);
    foreach (model.pending[c][i]) begin
      if (model.pending[c][i].end_ns >= from_ns - WRITE_NS) begin
        model.make_uncertain(model.pending[c][i]);
      end
    end
    if (rx_stop[c]) begin
      reset_while_stopped[c] = 1;
    end
  endtask

  task automatic note_release(int c, real to_ns);
    if (!rx_stop[c] && !reset_while_stopped[c]) begin
      reset_to[c][$] = to_ns;
    end
  endtask

  // the core side sees assertion after its synchronizer and two stages
  task automatic core_reset_effect();
    repeat (4) @(negedge core_root);
    #0.01;
    egress_blocked = 1;
    in_packet = 0;
    junk_packet = 0;
    hold_valid = 0;
    model.core_reset();
  endtask

  task automatic pulse_core_reset(real low_ns);
    real from_ns;
    from_ns = $realtime;
    core_rst_n = 0;
    core_reset_pending = 1;
    for (int c = 0; c < 8; c++) begin
      note_reset(c, from_ns);
      model.rx_reset(c);
    end
    fork
      core_reset_effect();
    join_none
    #(low_ns);
    wait (egress_blocked);
    core_rst_n = 1;
    egress_blocked = 0;
    core_reset_pending = 0;
    for (int c = 0; c < 8; c++) begin
      note_release(c, $realtime);
    end
  endtask

  // assertion just after a launch, so that the release is followed at once by a new frame
  task automatic pulse_rx_reset(int c, int cycles, bit restart);
    real from_ns;
    @(negedge rx_fclk[c]);
    #0.1;
    from_ns = $realtime;
    rx_rst_n[c] = 0;
    note_reset(c, from_ns);
    model.rx_reset(c);
    repeat (cycles - 2) @(negedge rx_fclk[c]);
    #0.1;
    if (restart) begin
      restart_stage[c] = 2;
    end
    repeat (2) @(negedge rx_fclk[c]);
    #0.1;
    rx_rst_n[c] = 1;
    note_release(c, $realtime);
  endtask

  task automatic pulse_ring_reset(real low_ns);
    ring_rst_n = 0;
    #(low_ns);
    ring_rst_n = 1;
  endtask

  // every reset together at its minimum length
  task automatic reset_everything();
    real from_ns;
    from_ns = $realtime;
    core_rst_n = 0;
    core_reset_pending = 1;
    ring_rst_n = 0;
    for (int c = 0; c < 8; c++) begin
      rx_rst_n[c] = 0;
      note_reset(c, from_ns);
      model.rx_reset(c);
    end
    fork
      core_reset_effect();
    join_none
    for (int c = 0; c < 8; c++) begin
      automatic int channel = c;
      fork
        begin
          #(8.0 * rx_period[channel]);
          rx_rst_n[channel] = 1;
        end
      join_none
    end
    #20.0;
    wait (egress_blocked);
    core_rst_n = 1;
    egress_blocked = 0;
    core_reset_pending = 0;
    for (int c = 0; c < 8; c++) begin
      note_release(c, $realtime);
    end
    #20.0;
    ring_rst_n = 1;
    ring_returns.delete();
    ring_outstanding = 0;
  endtask

  task automatic stop_clock(int c);
    @(negedge rx_fclk[c]);
    #0.2;
    rx_stop[c] = 1;
  endtask

  task automatic start_clock(int c);
    foreach (reset_to[c][i]) begin
      if (reset_to[c][i] > 1.0e29) begin
        reset_to[c][i] = $realtime;
      end
    end
    reset_while_stopped[c] = 0;
    rx_stop[c] = 0;
  endtask

  task automatic startup(bit minimum);
    real from_ns;
    if (minimum) begin
      #(real'(random_range(0, 4000)) / 1000.0);
      reset_everything();
    end else begin
      core_rst_n = 0;
      ring_rst_n = 0;
      from_ns = $realtime;
      for (int c = 0; c < 8; c++) begin
        rx_rst_n[c] = 0;
        note_reset(c, from_ns);
      end
      egress_blocked = 1;
      #50.0;
      model.core_reset();
      for (int c = 0; c < 8; c++) begin
        rx_rst_n[c] = 1;
        #(real'(random_range(0, 3000)) / 1000.0);
      end
      core_rst_n = 1;
      egress_blocked = 0;
      for (int c = 0; c < 8; c++) begin
        note_release(c, $realtime);
      end
      #(real'(random_range(0, 5000)) / 1000.0);
      ring_rst_n = 1;
    end
    monitor_on = 1;
    ring_monitor_on = 1;
    #100.0;
  endtask

  // traffic
  task automatic traffic(int mask, int length_min, int length_max, int gap_max);
    for (int c = 0; c < 8; c++) begin
      auto_on[c] = mask[c];
      auto_min[c] = length_min;
      auto_max[c] = length_max;
      auto_gap_max[c] = gap_max;
    end
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < 8; c++) begin
      auto_on[c] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      while (channel_busy(c) && !rx_stop[c]) begin
        @(posedge core_root);
      end
    end
  endtask

  function automatic frame_spec make_frame(int length, fate_t fate);
    frame_spec spec;
    spec = new(length);
    spec.fate = fate;
    return spec;
  endfunction

  function automatic frame_spec fixed_frame(int length, logic [15:0] tag, fate_t fate);
    frame_spec spec;
    spec = new(length);
    spec.fate = fate;
    spec.auto_tag = 0;
    spec.tag = tag;
    return spec;
  endfunction

  // wait until the egress is quiet and nothing is left to send
  task automatic drain(int patience);
    longint quiet_from;
    quiet_from = cycle;
    forever begin
      wait_cycles(50);
      if (in_packet || cycle - last_beat_cycle < 50) begin
        quiet_from = cycle;
      end
      if (model.waiting() == 0 && cycle - quiet_from >= 200) begin
        break;
      end
      if (cycle - quiet_from >= patience) begin
        break;
      end
    end
  endtask

  // one frame on every channel, so that every lost tag is skipped at once
  task automatic flush_round();
    for (int c = 0; c < 8; c++) begin
      items[c].push_back(make_frame(64, FATE_MUST));
    end
    for (int c = 0; c < 8; c++) begin
      while (channel_busy(c)) begin
        @(posedge core_root);
      end
    end
    drain(model.timeout_cycles + 1000);
  endtask

  task automatic quiesce();
    stop_traffic();
    drain(300);
    flush_round();
  endtask

  // counters over the ring against the model; the whole set only where errors or line release are at stake
  bit           full_checks = 1;

  task automatic end_checks();
    int          frames [8];
    int          bad [8];
    int          drops [8];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] sent_count;
    logic [31:0] late;
    logic [31:0] skip_count;
    logic [31:0] error_count;
    int          next_line;
    int          free_ptr;
    int          held;

    step("counters");
    model.settle_pending();
    reg_read(8, 1, sent_count);
    reg_read(8, 2, late);
    reg_read(8, 3, skip_count);
    reg_read(8, 4, error_count);
    reg_read(8, 5, status);
    for (int c = 0; c < 8; c++) begin
      reg_read(c, 0, value);
      frames[c] = value;
      reg_read(c, 2, value);
      drops[c] = value;
      bad[c] = -1;
      if (!full_checks) begin
        continue;
      end
      reg_read(c, 1, value);
      bad[c] = value;
      reg_read(c, 3, value);
      next_line = value[7:0];
      free_ptr = value[15:8];
      held = value[21:16];
      if (held != 0 || free_ptr != next_line) begin
        fail($sformatf("channel %0d STATUS %h after draining: %0d descriptors held, free_ptr %0d, next line %0d", c, value,
                       held, free_ptr, next_line));
      end
      if (model.lines_known[c] && next_line != model.lines_next[c]) begin
        fail($sformatf("channel %0d next line %0d, expected %0d", c, next_line, model.lines_next[c]));
      end
      if (value[31:22] != 0) begin
        fail($sformatf("channel %0d STATUS %h has bits above 21 set", c, value));
      end
    end
    $display("counters: SENT %0d LATE %0d SKIPS %0d ERRORS %0d STATUS %h", sent_count, late, skip_count, error_count, status);
    if (full_checks) begin
      $display("channels: FRAMES %p BAD %p DROPS %p", frames, bad, drops);
    end else begin
      $display("channels: FRAMES %p DROPS %p", frames, drops);
    end
    model.reconcile(frames, bad, drops, sent_count, late, error_count, skip_count, 1);
    if (model.expected_set && status != {15'd0, 1'b1, model.expected}) begin
      fail($sformatf("STATUS %h where the expected tag is %0d", status, model.expected));
    end
    flush_model();
  endtask

  function automatic int total_drops_read(int drops [8]);
    int total;
    total = 0;
    for (int c = 0; c < 8; c++) begin
      total += drops[c];
    end
    return total;
  endfunction

  task automatic read_drops(output int drops [8], output int total);
    logic [31:0] value;
    total = 0;
    for (int c = 0; c < 8; c++) begin
      reg_read(c, 2, value);
      drops[c] = value;
      total += value;
    end
  endtask

  // the largest gap between packets in a stretch of the log
  function automatic longint largest_gap(int from_entry);
    longint gap;
    gap = 0;
    for (int i = from_entry + 1; i < sent_log.size(); i++) begin
      if (sent_log[i].first_cycle - sent_log[i - 1].last_cycle > gap) begin
        gap = sent_log[i].first_cycle - sent_log[i - 1].last_cycle;
      end
    end
    return gap;
  endfunction

  function automatic int find_sent(logic [15:0] tag, int from_entry);
    for (int i = from_entry; i < sent_log.size(); i++) begin
      if (sent_log[i].tag == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  // the tags sent since an entry of the log against a list
  function automatic void expect_order(int from_entry, logic [15:0] tags [$], string what);
    if (sent_log.size() - from_entry != tags.size()) begin
      fail($sformatf("%s: %0d packets left, expected %0d", what, sent_log.size() - from_entry, tags.size()));
    end
    for (int i = 0; i < tags.size() && from_entry + i < sent_log.size(); i++) begin
      if (sent_log[from_entry + i].tag != tags[i]) begin
        fail($sformatf("%s: packet %0d has tag %0d, expected %0d", what, i, sent_log[from_entry + i].tag, tags[i]));
        break;
      end
    end
  endfunction

  // the merge model on descriptors that are all at hand
  function automatic void predicted_sends(logic [15:0] tags [8][$], bit expected_set, logic [15:0] expected,
                                          output logic [15:0] order [$]);
    head_t        heads [8][$];
    merge_event_t events [$];
    head_t        head;
    order.delete();
    for (int c = 0; c < 8; c++) begin
      foreach (tags[c][i]) begin
        head.id = i;
        head.tag = tags[c][i];
        head.err = 0;
        heads[c].push_back(head);
      end
    end
    predict_merge(heads, expected_set, expected, events);
    foreach (events[i]) begin
      if (events[i].action == ACTION_SEND) begin
        order.push_back(events[i].tag);
      end
    end
  endfunction

  // waits that poll, since their conditions read class members
  task automatic wait_idle(int c);
    while (channel_busy(c) && !rx_stop[c]) begin
      @(posedge core_root);
    end
  endtask

  task automatic wait_packets(int count);
    while (sent_log.size() < count && errors == 0) begin
      @(posedge core_root);
    end
  endtask

  task automatic wait_mid_frame(int c, int word);
    while (!(on_wire[c] != null && word_index[c] == word && on_wire[c].data.size() > word + 4)) begin
      @(negedge rx_fclk[c]);
      #0.05;
      if (verbose && on_wire[c] != null) begin
        $display("channel %0d word %0d of %0d", c, word_index[c], on_wire[c].data.size());
      end
    end
  endtask

  task automatic ring_launch(bit write, int node, int addr, logic [31:0] data);
    ring_in_valid = 1;
    ring_in_write = write;
    ring_in_done = 0;
    ring_in_node = node[3:0];
    ring_in_addr = addr[3:0];
    ring_in_data = data;
    ring_outstanding++;
    fork
      begin
        @(negedge ring_root);
        ring_in_valid = 0;
        ring_in_write = 0;
        ring_in_data = 0;
      end
    join_none
  endtask

  // cycles from a frame's terminate word at the pins to its first beat
  function automatic real arrival_to_send(int entry);
    return (sent_log[entry].first_ns - sent_log[entry].end_ns) / core_period;
  endfunction

  // a lost tag while one channel is idle waits for TIMEOUT
  task automatic timeout_skip(int timeout, int idle_channel);
    int          index;
    logic [15:0] expected;
    real         taken;
    int          mask;
    mask = 8'hFF & ~(1 << idle_channel);
    traffic(mask, 160, 160, 500);
    wait_ns(800.0);
    index = sent_log.size();
    lose_request++;
    expected = far_tag + 1;
    wait_ns(real'(timeout) * core_period + 1000.0);
    stop_traffic();
    index = find_sent(expected, index);
    if (index < 0) begin
      fail($sformatf("tag %0d after a lost tag never left with TIMEOUT %0d", expected, timeout));
    end else begin
      taken = arrival_to_send(index);
      $display("TIMEOUT %0d: tag %0d left %0.0f cycles after its frame ended", timeout, expected, taken);
      if (taken < real'(timeout) || taken > real'(timeout) + 250.0) begin
        fail($sformatf("with TIMEOUT %0d the tag after a lost one left %0.0f cycles after its frame", timeout, taken));
      end
    end
    flush_round();
  endtask

  // TIMEOUT at its top value, with a few heads waiting and the forwarded clocks stopped meanwhile, so that
  // 65,535 idle cycles stay cheap to simulate
  task automatic largest_timeout_skip();
    int          mark;
    int          index;
    real         taken;
    logic [15:0] expected;
    logic [15:0] order [$];

    set_timeout(65535);
    expected = model.expected;
    mark = sent_log.size();
    for (int c = 0; c < 6; c++) begin
      items[c].push_back(fixed_frame(64, expected + 16'(c + 1), FATE_MUST));
      order.push_back(expected + 16'(c + 1));
    end
    far_tag = expected + 7;
    for (int c = 0; c < 6; c++) begin
      wait_idle(c);
    end
    wait_ns(300.0);
    for (int c = 0; c < 8; c++) begin
      stop_clock(c);
    end
    wait_cycles(65000);
    if (sent_log.size() != mark) begin
      fail("with TIMEOUT 65535 a packet left within 65,000 cycles of a lost tag");
    end
    for (int c = 0; c < 8; c++) begin
      start_clock(c);
    end
    wait_packets(mark + 6);
    drain(1000);
    expect_order(mark, order, "the skip after TIMEOUT 65535");
    index = find_sent(expected + 1, mark);
    if (index >= 0) begin
      taken = arrival_to_send(index);
      $display("TIMEOUT 65535: tag %0d left %0.0f cycles after its frame ended", expected + 1, taken);
      if (taken < 65535.0 || taken > 65535.0 + 700.0) begin
        fail($sformatf("with TIMEOUT 65535 the tag after a lost one left %0.0f cycles after its frame", taken));
      end
    end
    set_timeout(4096);
  endtask

  // throughput at full rate
  task automatic run_workload(int length);
    real pace;
    step("full rate");
    traffic(8'hFF, length, length, 1);
    wait_ns(2000.0);
    window_in_bytes = 0;
    window_out_bytes = 0;
    window_open = 1;
    wait_ns(10000.0);
    window_open = 0;
    pace = window_in_bytes == 0 ? 0.0 : 100.0 * real'(window_out_bytes) / real'(window_in_bytes);
    $display("window: %0d payload bytes in, %0d out", window_in_bytes, window_out_bytes);
    $display("FIGURE pace_pct %0.2f", pace);
    if (pace < 99.0) begin
      fail($sformatf("egress kept %0.2f%% of the ingress payload, below 99%%", pace));
    end
    quiesce();
    end_checks();
  endtask

  // jumbo frames among short ones
  task automatic run_mixed();
    int          drops [8];
    int          total;
    int          drops_before;
    int          depth;
    logic [31:0] value;
    int          jumbo [3] = '{2, 6, 5};
    frame_spec   spec;

    auto_fate = FATE_MAY;
    auto_allow_drop = 1;
    traffic(8'hFF, 40, 300, 1);
    wait_ns(1000.0);
    depth = 0;
    read_drops(drops, drops_before);
    step("jumbo frames among short ones");
    for (int j = 0; j < 3; j++) begin
      spec = make_frame(MAX_LEN, FATE_MAY);
      spec.allow_drop = 1;
      items[jumbo[j]].push_back(spec);
      if (j == 2) begin
        spec = make_frame(MAX_LEN, FATE_MAY);
        spec.allow_drop = 1;
        items[3].push_back(spec);
      end
      wait_ns(1200.0);
      for (int c = 0; c < 8; c++) begin
        if (c != jumbo[j] && !(j == 2 && c == 3)) begin
          reg_read(c, 3, value);
          if (value[21:16] > depth) begin
            depth = value[21:16];
          end
        end
      end
      wait_ns(700.0);
    end
    read_drops(drops, total);
    $display("FIGURE mixed_drops %0d", total - drops_before);
    $display("FIGURE desc_depth %0d", depth);
    if (total - drops_before == 0) begin
      fail("short frames behind jumbo frames were never dropped");
    end
    if (depth < 8 || depth > 32) begin
      fail($sformatf("descriptor FIFO held at most %0d entries, outside 8 to 32", depth));
    end
    auto_fate = FATE_MUST;
    auto_allow_drop = 0;
    traffic(8'hFF, 40, 300, 1);
    wait_ns(1500.0);
    quiesce();
    end_checks();
    jumbo_pace(MAX_LEN);
    end_checks();
  endtask

  // lost and late tags
  task automatic run_lost_late();
    int          mark;
    longint      gap;
    logic [15:0] expected;
    logic [15:0] order [$];
    real         resume_ns;
    logic [31:0] status;

    step("lost tags under full load skip at once");
    traffic(8'hFF, 160, 160, 1);
    wait_ns(1000.0);
    mark = sent_log.size();
    for (int i = 0; i < 10; i++) begin
      lose_request++;
      wait_ns(150.0 + real'(random_range(0, 100)));
    end
    wait_ns(300.0);
    gap = largest_gap(mark);
    $display("lost tags at full load: %0d lost, largest gap %0d cycles", lost_tags, gap);
    if (gap > 100) begin
      fail($sformatf("a lost tag at full load held the egress for %0d cycles", gap));
    end
    quiesce();

    step("one channel idle: the timeout skips");
    timeout_skip(model.timeout_cycles, 7);

    step("an idle port longer than the timeout, then a jumbo with the expected tag");
    set_timeout(2000);
    reg_read(8, 5, status);
    expected = model.expected;
    if (status != {15'd0, 1'b1, expected}) begin
      fail($sformatf("STATUS %h where the expected tag is %0d", status, expected));
    end
    wait_cycles(model.timeout_cycles + 500);
    mark = sent_log.size();
    items[0].push_back(fixed_frame(MAX_LEN, expected, FATE_MUST));
    wait_ns(200.0);
    items[1].push_back(fixed_frame(100, expected + 1, FATE_MUST));
    far_tag = expected + 2;
    stop_traffic();
    drain(model.timeout_cycles + 1000);
    order.delete();
    order.push_back(expected);
    order.push_back(expected + 1);
    expect_order(mark, order, "jumbo after an idle port");
    set_timeout(1000);

    step("late heads, and either side of the late boundary");
    expected = model.expected;
    mark = sent_log.size();
    items[2].push_back(fixed_frame(80, expected + 16'd32768, FATE_NEVER));
    items[2].push_back(fixed_frame(80, expected - 1, FATE_NEVER));
    wait_ns(150.0);
    items[3].push_back(fixed_frame(120, expected, FATE_MUST));
    items[4].push_back(fixed_frame(60, expected + 1, FATE_MUST));
    items[5].push_back(fixed_frame(200, expected + 2 + 16'd32767, FATE_MUST));
    far_tag = expected + 3 + 16'd32767;
    stop_traffic();
    drain(model.timeout_cycles + 1000);
    order.delete();
    order.push_back(expected);
    order.push_back(expected + 1);
    order.push_back(expected + 2 + 16'd32767);
    expect_order(mark, order, "late heads");

    step("every link out, then the far end 40,000 tags on");
    wait_ns(1000.0);
    far_tag = far_tag + 16'd40000;
    mark = sent_log.size();
    auto_allow_late = 1;
    resume_ns = $realtime;
    traffic(8'hFF, 160, 160, 1);
    wait_cycles(model.timeout_cycles + 600);
    auto_allow_late = 0;
    wait_ns(1500.0);
    if (sent_log.size() == mark) begin
      fail("traffic did not resume after the far end jumped by 40,000 tags");
    end else begin
      $display("after the jump the first packet left %0.0f cycles after traffic resumed",
               (sent_log[mark].first_ns - resume_ns) / core_period);
      if ((sent_log[mark].first_ns - resume_ns) / core_period > real'(model.timeout_cycles + 600)) begin
        fail("traffic resumed later than TIMEOUT after the far end jumped");
      end
    end
    quiesce();
    set_timeout(4096);
    end_checks();
  endtask

  // errors in the tag field and elsewhere
  task automatic run_crc_tag();
    frame_spec spec;
    frame_spec target;
    int        c;

    step("errors among traffic");
    traffic(8'hFF, 64, 300, 1);
    wait_ns(800.0);
    for (int i = 0; i < 28; i++) begin
      c = random_range(0, 7);
      spec = make_frame(random_range(20, 200), FATE_NEVER);
      case (i % 14)
        0: spec.tag_flip = 16'd1 << random_range(0, 13);
        1: spec.tag_flip = 16'h4000;
        2: spec.tag_flip = 16'h8000;
        3: spec.flip_byte = 8 + random_range(0, spec.payload_length() - 1);
        4: spec.flip_byte = spec.wire_length - 1 - random_range(0, 3);
        5: spec.flip_byte = 5;
        6: spec.malformed_word = random_range(1, spec.wire_length / 8 - 1);
        7: begin
          spec.malformed_word = random_range(1, spec.wire_length / 8 - 1);
          spec.malformed_kind = 1;
          spec.malformed_resume = 1;
        end
        8: begin
          spec.malformed_word = random_range(1, spec.wire_length / 8 - 1);
          spec.malformed_kind = 2;
        end
        9: spec.wire_length = 8 + random_range(0, 3);
        10: spec.wire_length = 12;
        12: begin
          spec.malformed_word = random_range(1, spec.wire_length / 8 - 1);
          spec.malformed_kind = 0;
          spec.malformed_resume = 1;
        end
        11: begin

          // a long frame keeps its channel without a head, so no lost tag may wait for a skip meanwhile
          spec.wire_length = i < 14 ? MAX_LEN + 13 : MAX_LEN + 112;
          spec.auto_tag = 0;
          spec.tag = i < 14 ? far_tag + 16'd20000 : far_tag - 16'd9;
          wait_ns(400.0);
          items[c].push_back(spec);
          while (items[c].size() > 0 || on_wire[c] == spec) begin
            @(posedge core_root);
          end
          spec = null;
        end
        default: begin

          // a good long frame, and an error frame elsewhere whose tag reads as the good one's
          target = make_frame(1500, FATE_MUST);
          items[5].push_back(target);
          while (items[5].size() > 0) begin
            @(posedge core_root);
          end
          spec.alias_target = target;
          spec.wire_length = 100;
          c = 2;
          wait_ns(40.0);
        end
      endcase
      if (spec != null) begin
        items[c].push_back(spec);
      end
      wait_ns(real'(random_range(100, 300)));
    end
    wait_ns(1000.0);
    quiesce();
    end_checks();
  endtask

  // descriptor FIFO and line buffer full
  task automatic run_overflow();
    int          drops [8];
    int          total;
    int          drops_before;
    int          depth;
    int          used;
    logic [31:0] value;

    traffic(8'hFF, 64, 400, 1);
    wait_ns(300.0);
    quiesce();

    step("descriptors");
    auto_fate = FATE_MAY;
    auto_allow_drop = 1;
    read_drops(drops, drops_before);
    ready_mode = READY_LOW;
    traffic(8'hFF, 64, 64, 1);
    wait_ns(1100.0);
    depth = 0;
    for (int c = 1; c < 8; c += 3) begin
      reg_read(c, 3, value);
      if (value[21:16] > depth) begin
        depth = value[21:16];
      end
    end
    read_drops(drops, total);
    $display("FIGURE desc_depth %0d", depth);
    $display("FIGURE overflow_desc_drops %0d", total - drops_before);
    if (depth < 8 || depth > 32) begin
      fail($sformatf("descriptor FIFO held at most %0d entries, outside 8 to 32", depth));
    end
    for (int c = 0; c < 8; c++) begin
      if (drops[c] == 0) begin
        fail($sformatf("channel %0d dropped nothing with its descriptor FIFO full", c));
      end
    end
    stop_traffic();
    ready_mode = READY_HIGH;
    quiesce();

    step("lines");
    drops_before = total;
    auto_fate = FATE_MAY;
    auto_allow_drop = 1;
    ready_mode = READY_LOW;
    traffic(8'hFF, 2000, 2000, 1);
    wait_ns(2900.0);
    for (int c = 0; c < 8; c += 2) begin
      reg_read(c, 3, value);
      used = (value[7:0] - value[15:8]) & 8'hFF;
      if (used < 200 || value[21:16] >= depth) begin
        fail($sformatf("channel %0d STATUS %h: %0d lines in use with 2,000-byte frames held back", c, value, used));
      end
    end
    read_drops(drops, total);
    $display("FIGURE overflow_line_drops %0d", total - drops_before);
    if (total == drops_before) begin
      fail("nothing was dropped with the line buffers full");
    end
    stop_traffic();
    ready_mode = READY_HIGH;
    auto_fate = FATE_MUST;
    auto_allow_drop = 0;
    quiesce();

    drop_leaves_writer();

    step("and on as before");
    traffic(8'hFF, 64, 400, 1);
    wait_ns(600.0);
    quiesce();
    end_checks();
  endtask

  // The interface's drop rule at the partition's ports, on the bench's partition, which here takes descriptors but
  // releases no line, as when the top's merge waits for another channel. Frames of 2,560 bytes (40 lines) with 30 idle
  // words between them fill the line buffer: the seventh finds no room at its sixteenth line and is dropped whole. The
  // eighth, of 932 bytes (15 lines), fits the lines that the seventh returned and is stored. The ninth, of 44 bytes,
  // waits in the writer for its line and is delivered once the top releases it.
  task automatic drop_leaves_writer();
    int          lengths [9] = '{2560, 2560, 2560, 2560, 2560, 2560, 2560, 932, 44};
    frame_spec   specs [9];
    logic [7:0]  base;
    logic [15:0] expected_tags [$];
    logic [7:0]  expected_lines [$];

    step("a frame dropped at a full line buffer leaves the writer");
    base = bench_free_ptr;
    bench_hold_lines = 1;
    bench_seen_tags.delete();
    bench_seen_lines.delete();
    for (int k = 0; k < 9; k++) begin
      specs[k] = make_frame(lengths[k], FATE_MUST);
      specs[k].gap = 30;
      items[3].push_back(specs[k]);
    end
    while (channel_busy(3)) begin
      @(posedge core_root);
    end
    wait_ns(500.0);
    for (int k = 0; k < 8; k++) begin
      if (k != 6) begin
        expected_tags.push_back(specs[k].tag);
        expected_lines.push_back(base + 8'(k == 7 ? 240 : 40 * k));
      end
    end
    if (bench_seen_tags != expected_tags || bench_seen_lines != expected_lines) begin
      fail($sformatf("with no line released, the bench's partition delivered tags %p at lines %p, expected %p at %p",
                     bench_seen_tags, bench_seen_lines, expected_tags, expected_lines));
    end

    // the first line of the buffer is released, and the ninth frame's line is written and its descriptor delivered
    @(posedge core_root);
    bench_free_ptr = base + 8'd1;
    wait_ns(200.0);
    expected_tags.push_back(specs[8].tag);
    expected_lines.push_back(base + 8'd255);
    if (bench_seen_tags != expected_tags || bench_seen_lines != expected_lines) begin
      fail($sformatf("after a line's release, the bench's partition delivered tags %p at lines %p, expected %p at %p",
                     bench_seen_tags, bench_seen_lines, expected_tags, expected_lines));
    end
    @(posedge core_root);
    bench_free_ptr = base;
    bench_hold_lines = 0;
    bench_seen_tags.delete();
    bench_seen_lines.delete();
  endtask

  // A long packet is read while the same channel ends one-line packets, so that its writer is full
  // and the read must cede cycles to it. Once the long frame is on the wire, every other channel
  // gets a later head, so that a dropped short frame's tag is skipped at once.
  task automatic long_read_round(int c, int length, int count, output int beats, output longint span);
    logic [15:0] first;
    frame_spec   spec;
    int          mark;
    int          index;
    int          other;

    first = model.expected_set ? model.expected : far_tag;
    mark = sent_log.size();
    items[c].push_back(fixed_frame(length, first, FATE_MUST));
    for (int i = 1; i <= count; i++) begin
      spec = fixed_frame(random_range(1, 8), first + i, FATE_MAY);
      spec.allow_drop = 1;
      items[c].push_back(spec);
    end
    while (items[c].size() >= count) begin
      @(posedge core_root);
    end
    other = 0;
    for (int d = 0; d < 8; d++) begin
      if (d != c) begin
        items[d].push_back(fixed_frame(64, first + count + 1 + other, FATE_MUST));
        other++;
      end
    end
    far_tag = first + count + 8;
    stop_traffic();
    drain(model.timeout_cycles + 500);
    beats = lines_of(length);
    span = 0;
    index = find_sent(first, mark);
    if (index < 0) begin
      fail($sformatf("the long packet of tag %0d on channel %0d never left", first, c));
    end else begin
      span = sent_log[index].last_cycle - sent_log[index].first_cycle + 1;
    end
  endtask

  task automatic long_reads();
    int     beats;
    longint span;
    longint gaps;

    set_timeout(300);
    for (int c = 0; c < 8; c++) begin
      long_read_round(c, 2048, 12, beats, span);
    end

    // the spacing of one cede in eight, measured over 150 beats
    long_read_round(3, MAX_LEN, 50, beats, span);
    gaps = span - beats;
    $display("a %0d-beat packet read while its writer was full took %0d cycles", beats, span);
    if (gaps == 0) begin
      fail("no cycle was ceded to the writer during a long read with the writer full");
    end
    if (gaps * 8 > span + 7) begin
      fail($sformatf("a %0d-beat packet left over %0d cycles with tready high: more than one cycle in eight ceded", beats,
                     span));
    end
    set_timeout(4096);
  endtask

  // tready low, random and released in mid-packet
  task automatic run_backpressure();
    int          lows [6] = '{1, 2, 7, 50, 300, 3};
    int          mark;
    longint      idle;
    logic [15:0] expected;
    frame_spec   spec;
    real         sent_ns;

    step("random tready");
    traffic(8'hFF, 1, 700, 24);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_ns(2000.0);
    ready_mode = READY_HIGH;
    step("tready low in mid-packet");
    for (int i = 0; i < 6; i++) begin
      while (!(in_packet && packet != null && beat_index >= 1 && beat_index < packet.beats() - 1)) begin
        @(posedge core_root);
      end
      ready_mode = READY_LOW;
      wait_cycles(lows[i]);
      ready_mode = READY_HIGH;
      wait_ns(200.0);
    end
    ready_mode = READY_TOGGLE;
    wait_ns(700.0);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_ns(1000.0);
    ready_mode = READY_HIGH;
    quiesce();

    step("a discarded packet behind one still being read must not free its lines");
    spec = make_frame(9000, FATE_MUST);
    items[0].push_back(spec);
    spec = make_frame(100, FATE_NEVER);
    spec.flip_byte = 40;
    items[0].push_back(spec);
    for (int i = 0; i < 8; i++) begin
      spec = make_frame(1200, FATE_MAY);
      spec.allow_drop = 1;
      items[0].push_back(spec);
    end
    mark = sent_log.size();
    while (!(sent_log.size() > mark && in_packet && beat_index >= 4) && errors == 0) begin
      @(posedge core_root);
    end
    ready_mode = READY_LOW;
    wait_ns(3500.0);
    ready_mode = READY_HIGH;
    quiesce();

    step("latency of one packet into an idle design");
    items[3].push_back(make_frame(48, FATE_MUST));
    wait_idle(3);
    mark = sent_log.size();
    wait_packets(mark + 1);
    if (sent_log.size() > mark) begin
      sent_ns = sent_log[mark].first_ns;
      $display("FIGURE latency_ns %0.1f", sent_ns - sent_log[mark].end_ns);
      if ((sent_ns - sent_log[mark].end_ns) / core_period > 120.0) begin
        fail($sformatf("one packet into an idle design took %0.1f ns from its terminate word", sent_ns - sent_log[mark].end_ns));
      end
    end
    drain(1000);

    step("single-beat packets waiting at the heads leave on consecutive cycles");
    expected = model.expected;
    ready_mode = READY_LOW;
    for (int k = 0; k < 6; k++) begin
      for (int c = 0; c < 8; c++) begin
        items[c].push_back(fixed_frame(random_range(1, 64), expected + 8 * k + c, FATE_MUST));
      end
    end
    far_tag = expected + 48;
    stop_traffic();
    wait_ns(300.0);
    mark = sent_log.size();
    ready_mode = READY_HIGH;
    wait_packets(mark + 48);
    wait_cycles(5);
    idle = 0;
    for (int i = mark + 1; i < mark + 48 && i < sent_log.size(); i++) begin
      idle += sent_log[i].first_cycle - sent_log[i - 1].first_cycle - 1;
    end
    $display("FIGURE b2b_idle_cycles %0d", idle);
    if (idle != 0) begin
      fail($sformatf("48 single-beat packets waiting at the heads left with %0d idle cycles among them", idle));
    end
    drain(1000);

    step("long reads while the same channel ends one-line packets");
    long_reads();
    end_checks();
  endtask

  // a stopped forwarded clock, with each reset pulsed while it stands
  task automatic run_rx_stop();
    logic [31:0] value;
    bit          done;
    traffic(8'hFF, 160, 160, 1);
    wait_ns(2000.0);

    step("stopped and restarted with no reset");
    wait_mid_frame(3, 8);
    stop_clock(3);
    wait_ns(200.0);
    start_clock(3);
    wait_ns(1000.0);

    step("stopped, then every reset in turn");
    wait_mid_frame(3, 8);
    stop_clock(3);
    wait_ns(100.0);
    rx_rst_n[3] = 0;
    note_reset(3, $realtime);
    model.rx_reset(3);
    wait_ns(8.0 * rx_period[3]);
    rx_rst_n[3] = 1;
    note_release(3, $realtime);
    wait_ns(1000.0);
    reg_read(3, 0, value);
    pulse_core_reset(20.0);
    wait_ns(1000.0);
    pulse_ring_reset(40.0);
    wait_ns(100.0);
    ring_access(0, 8, 0, 0, done, value);
    if (!done || value != 4096) begin
      fail($sformatf("TIMEOUT read after the ring reset: done %0d value %0d", done, value));
    end
    wait_ns(500.0);
    start_clock(3);
    wait_ns(2000.0);
    quiesce();
    end_checks();
    scan_capture();
  endtask

  // scan_mode with scan_en low, every functional clock stopped and every reset held low: each clock root takes
  // scan_clk and each reset synchronizer stays released, so the design keeps its state and runs on scan_clk alone
  task automatic scan_capture();
    logic [31:0] frames [8];
    logic [15:0] expected;
    logic [15:0] order [$];
    int          mark;

    step("scan_mode on scan_clk alone, with every reset low");
    set_timeout(1234);
    for (int c = 0; c < 8; c++) begin
      reg_read(c, 0, frames[c]);
    end
    if (!model.expected_set) begin
      fail("the expected tag is unset before the scan_mode step");
    end
    expected = model.expected;

    // the roots switch while every clock is low
    functional_stop = 1;
    wait_ns(2.0 * RING_PERIOD);
    scan_mode = 1;
    core_rst_n = 0;
    ring_rst_n = 0;
    for (int c = 0; c < 8; c++) begin
      rx_rst_n[c] = 0;
    end
    scan_running = 1;
    wait_cycles(10);

    expect_reg(8, 0, 1234, "TIMEOUT in scan_mode with core_rst_n low");
    expect_reg(8, 5, {15'd0, 1'b1, expected}, "STATUS in scan_mode with core_rst_n low");

    // one frame a channel, in tag order across the channels
    mark = sent_log.size();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int c = 0; c < 8; c++) begin
      items[c].push_back(fixed_frame(random_range(1, 200), expected + 16'(c), FATE_MUST));
      order.push_back(expected + 16'(c));
    end
    far_tag = expected + 8;
    wait_packets(mark + 8);
    drain(300);
    ready_mode = READY_HIGH;
    expect_order(mark, order, "packets in scan_mode");
    for (int c = 0; c < 8; c++) begin
      expect_reg(c, 0, frames[c] + 1, "FRAMES after a frame in scan_mode");
    end
    if (model.waiting() != 0) begin
      fail($sformatf("%0d frames still wait after the scan_mode step", model.waiting()));
    end
  endtask

  // a receive reset of an idle channel leaves its next line where the last packet ended; the
  // pointers are first moved to a different value with bit 7 set on every channel
  task automatic rewind_check();
    logic [31:0] value;
    int          next_line [8];
    int          target [8];
    int          lines;
    int          chunk;

    for (int c = 0; c < 8; c++) begin
      reg_read(c, 3, value);
      target[c] = 8'h80 | ((c * 8'h11) ^ 8'h5A);
      lines = (target[c] - value[7:0]) & 8'hFF;
      while (lines > 0) begin
        chunk = lines > 150 ? 150 : lines;
        items[c].push_back(make_frame(64 * chunk, FATE_MUST));
        lines -= chunk;
      end
    end
    stop_traffic();
    drain(2000);
    for (int c = 0; c < 8; c++) begin
      reg_read(c, 3, value);
      next_line[c] = value[7:0];
      if (value[7:0] != target[c] || value[15:8] != target[c] || value[21:16] != 0) begin
        fail($sformatf("channel %0d STATUS %h before the receive reset, expected next line and free_ptr %0d", c, value,
                       target[c]));
      end
    end
    fork
      pulse_rx_reset(0, 8, 0);
      pulse_rx_reset(1, 8, 0);
      pulse_rx_reset(2, 8, 0);
      pulse_rx_reset(3, 8, 0);
      pulse_rx_reset(4, 8, 0);
      pulse_rx_reset(5, 8, 0);
      pulse_rx_reset(6, 8, 0);
      pulse_rx_reset(7, 8, 0);
    join
    wait_ns(200.0);
    for (int c = 0; c < 8; c++) begin
      reg_read(c, 3, value);
      if (value[7:0] != next_line[c] || value[15:8] != next_line[c] || value[21:16] != 0) begin
        fail($sformatf("channel %0d STATUS %h after a receive reset of the idle channel, expected next line %0d", c, value,
                       next_line[c]));
      end
    end
  endtask

  // each reset alone in mid-traffic, with an access right after it
  task automatic run_reset_each();
    bit          got;
    ring_msg_t   message;
    logic [31:0] value;
    frame_spec   spec;
    real         begun;

    far_tag = 16'd39990 + random_range(0, 20);
    traffic(8'hFF, 64, 400, 1);
    wait_ns(1000.0);

    step("core reset with the far end near 40,000, and a ring access that reaches the top as it ends");
    @(negedge ring_root);
    #3.0;
    fork
      pulse_core_reset(20.0);
    join_none
    @(negedge ring_root);
    ring_send(0, 8, 0, 0);
    ring_collect(got, message, 100);
    if (!got) begin
      fail("the read of TIMEOUT right after the core reset did not return");
      ring_outstanding = 0;
    end else if (message.done && message.data != 4096) begin
      fail($sformatf("TIMEOUT reads %0d right after the core reset", message.data));
    end
    wait_ns(1000.0);

    step("each receive reset, a new frame in the first cycle after it");
    for (int c = 0; c < 8; c++) begin
      pulse_rx_reset(c, 8, 1);
      reg_read(c, 0, value);
      wait_ns(300.0);
    end

    step("ring reset during a message, and a message in the first cycle after it");
    @(negedge ring_root);
    ring_launch(0, 5, 1, 0);
    repeat (2) @(negedge ring_root);
    #0.1;
    ring_rst_n = 0;
    repeat (3) @(negedge ring_root);
    ring_returns.delete();
    ring_outstanding = 0;
    @(negedge ring_root);
    ring_launch(0, 8, 0, 0);
    #0.1;
    ring_rst_n = 1;
    ring_collect(got, message, 60);
    if (got && (!message.done || message.data != 4096 || message.node != 8)) begin
      fail($sformatf("a message sent as the ring reset ended came back as node %0d done %0d data %0d", message.node,
                     message.done, message.data));
    end
    ring_outstanding = 0;
    ring_returns.delete();
    expect_reg(8, 0, 4096, "TIMEOUT after the ring reset");
    wait_ns(800.0);

    step("a receive reset between a packet's end and its last line write");
    quiesce();
    for (int k = 0; k < 3; k++) begin
      ready_mode = READY_LOW;
      for (int i = 0; i < 2; i++) begin
        items[5].push_back(make_frame(1500, FATE_MUST));
      end
      wait_idle(5);
      wait_ns(200.0);
      spec = make_frame(40, FATE_MUST);
      items[5].push_back(spec);
      while (on_wire[5] != spec) begin
        @(posedge core_root);
      end
      begun = $realtime;
      ready_mode = READY_HIGH;
      while (last_end_ns[5] < begun) begin
        @(posedge core_root);
      end
      wait_ns(real'(k) * 15.0);
      pulse_rx_reset(5, 8, 0);
      drain(300);
    end
    quiesce();

    step("a receive reset of an idle channel keeps its next line");
    rewind_check();

    step("core reset again with the far end near the wrap");
    far_tag = 16'hFFF0 - random_range(0, 40);
    traffic(8'hFF, 64, 400, 1);
    wait_ns(1000.0);
    pulse_core_reset(20.0);
    wait_ns(2000.0);
    quiesce();
    end_checks();

    reset_end_sweep();
    end_checks();
  endtask

  // every reset together from random states, and swept across crossings
  task automatic run_reset_all();
    real offset;
    real offsets [6] = '{5.0, 8.0, 22.0, 26.0, 31.0, 36.0};

    ready_mode = READY_RANDOM;
    ready_percent = 85;
    step("random traffic and resets");
    traffic(8'hFF, 1, 2000, 12);
    for (int i = 0; i < 4; i++) begin
      wait_ns(real'(random_range(600, 1200)) + real'(random_range(0, 999)) / 1000.0);
      reset_everything();
    end

    step("across a ring access");
    // one step a core cycle while the top's node hands the access to core_clk, coarser steps around it
    for (int k = 0; k < 14; k++) begin
      offset = k < 8 ? 12.0 + 0.94 * real'(k) : offsets[k - 8];
      wait_ns(200.0);
      @(negedge ring_root);
      ring_launch(0, k < 8 ? 8 : 1, 0, 0);
      #(offset);
      reset_everything();
      ring_returns.delete();
      ring_outstanding = 0;
      wait_ns(150.0);
      expect_reg(8, 0, 4096, $sformatf("TIMEOUT after all resets %0.2f ns into a ring access", offset));
    end

    step("across words of receive traffic");
    for (int k = 0; k < 8; k++) begin
      wait_ns(200.0);
      wait_mid_frame(2, 10);
      #(0.55 * real'(k));
      reset_everything();
    end
    wait_ns(1000.0);
    ready_mode = READY_HIGH;
    quiesce();
    end_checks();
  endtask

  // the register ring
  task automatic run_ring();
    int          node;
    real         offset;
    logic [31:0] value;
    bit          done;
    bit          got;
    ring_msg_t   message;
    int          top_addr [9] = '{0, 1, 2, 3, 4, 5, 6, 7, 15};
    int          channel_addr [4] = '{0, 1, 2, 3};

    step("every register of every node after reset");
    foreach (top_addr[i]) begin
      expect_reg(8, top_addr[i], top_addr[i] == 0 ? 4096 : 0, "top register after reset");
    end
    for (int c = 0; c < 8; c++) begin
      foreach (channel_addr[i]) begin
        expect_reg(c, channel_addr[i], 0, "channel register after reset");
      end
    end
    expect_reg(0, 4, 0, "unlisted channel register");
    expect_reg(7, 15, 0, "unlisted channel register");

    step("writes");
    reg_write(8, 0, 32'hABCD1234, value);
    if (value != 32'h1234) begin
      fail($sformatf("TIMEOUT write of ABCD1234 returned %h", value));
    end
    expect_reg(8, 0, 32'h1234, "TIMEOUT after a write");
    for (int addr = 1; addr < 10; addr += 4) begin
      reg_write(8, addr, 32'h5A5A0000 + addr, value);
      if (value != 0) begin
        fail($sformatf("write of read-only or unlisted top addr %0d returned %h", addr, value));
      end
    end
    for (int c = 0; c < 8; c += 2) begin
      reg_write(c, c % 5, 32'hFFFF_FFFF, value);
      if (value != 0) begin
        fail($sformatf("write of channel %0d addr %0d returned %h", c, c % 5, value));
      end
    end
    set_timeout(4096);

    step("nodes that are not there");
    for (int absent = 9; absent < 16; absent += 3) begin
      ring_access(0, absent, 1, 32'h1111_0000 + absent, done, value);
      if (done) begin
        fail($sformatf("a message for node %0d came back done", absent));
      end
    end

    // a node takes only a message that no node has served yet
    step("messages already done pass every node unchanged");
    ring_send_done = 1;
    for (int n = 0; n < 9; n++) begin
      ring_access(n == 8, n, 0, 32'hD0E0_0000 + n, done, value);
      if (!done || value != 32'hD0E0_0000 + n) begin
        fail($sformatf("a message for node %0d sent with done high came back with done %0d data %h", n, done, value));
      end
    end
    ring_send_done = 0;
    expect_reg(8, 0, 4096, "TIMEOUT after a write sent with done high");

    step("a second message reaching a node that holds the first is discarded");
    @(negedge ring_root);
    ring_launch(0, 3, 0, 0);
    @(negedge ring_root);
    ring_launch(0, 9, 0, 0);
    ring_collect(got, message, 100);
    if (!got || message.node != 3 || !message.done) begin
      fail("a read of node 3 did not come back with a second message close behind it");
    end
    wait_ns(400.0);
    if (ring_returns.size() != 0) begin
      fail("a message that reached a node holding another came back");
    end
    ring_returns.delete();
    ring_outstanding = 0;

    step("nodes whose domain is in reset");
    core_rst_n = 0;
    core_reset_pending = 1;
    for (int c = 0; c < 8; c++) begin
      note_reset(c, $realtime);
      model.rx_reset(c);
    end
    fork
      core_reset_effect();
    join_none
    wait_ns(50.0);
    ring_access(0, 8, 0, 0, done, value);
    if (done) begin
      fail("a read of the top came back done while core_rst_n was low");
    end
    ring_access(0, 4, 0, 0, done, value);
    if (done) begin
      fail("a read of channel 4 came back done while core_rst_n was low");
    end
    core_rst_n = 1;
    egress_blocked = 0;
    core_reset_pending = 0;
    for (int c = 0; c < 8; c++) begin
      note_release(c, $realtime);
    end
    wait_ns(100.0);

    // the domain enters reset during the access: the message still comes back, with done low unless it was served
    step("the domain enters reset during the access");
    for (int k = 0; k < 12; k++) begin
      node = k < 4 ? 8 : (k < 8 ? 4 : 5);
      @(negedge ring_root);
      ring_launch(0, node, 0, 0);
      offset = 3.0 + 4.0 * real'(k % 4) + (node < 8 ? 10.0 * real'(node + 1) : 0.0);
      #(offset);
      fork
        pulse_core_reset(20.0);
      join_none
      ring_collect(got, message, 100);
      if (!got) begin
        fail($sformatf("a read of node %0d that entered reset during the access never came back", node));
        ring_outstanding = 0;
      end else if (message.node != node || message.addr != 0 || message.write) begin
        fail($sformatf("a read of node %0d that entered reset came back as node %0d addr %0d write %0d", node,
                       message.node, message.addr, message.write));
      end else if (message.done && message.data != (node == 8 ? 4096 : 0)) begin
        fail($sformatf("a read of node %0d that entered reset came back done with %h", node, message.data));
      end
      if (verbose) begin
        $display("read of node %0d with a core reset %0.1f ns in: returned %0d done %0d", node, offset, got, message.done);
      end
      wait_ns(100.0);
    end

    step("TIMEOUT sets how long a lost tag waits while a channel is idle");
    set_timeout(300);
    timeout_skip(300, 6);
    set_timeout(800);
    timeout_skip(800, 1);
    largest_timeout_skip();

    step("one channel read back to back while it ends short packets");
    for (int i = 0; i < 6; i++) begin
      if (i % 4 == 3) begin
        ready_mode = READY_LOW;
      end
      items[2].push_back(make_frame(random_range(1500, 2500), FATE_MUST));
      for (int k = 0; k < 4; k++) begin
        items[2].push_back(make_frame(random_range(1, 64), FATE_MUST));
      end
      while (items[2].size() > 3) begin
        @(posedge core_root);
      end
      ready_mode = READY_HIGH;
      reg_read(2, 3, value);
    end
    quiesce();
    end_checks();
    answer_then_next();
  endtask

  // A node that has just sent its answer on takes the next message for it, even before the acknowledge
  // of the last access has fallen, while one that arrives as the node still holds a message is discarded.
  // The two reads of a pair ask for registers of different values, so that an answer is tied to its request.
  task automatic answer_then_next();
    int          sweep_node [2] = '{8, 0};
    int          first_addr [2] = '{1, 0};
    int          second_addr [2] = '{0, 3};
    logic [31:0] first_value;
    logic [31:0] second_value;
    ring_msg_t   message;
    int          returned;
    int          served;
    int          dropped;

    step("a message that reaches a node just after it answered the previous one");
    foreach (sweep_node[n]) begin
      reg_read(sweep_node[n], first_addr[n], first_value);
      reg_read(sweep_node[n], second_addr[n], second_value);
      if (first_value == second_value) begin
        fail($sformatf("node %0d registers %0d and %0d both read %h, so their answers cannot be told apart", sweep_node[n],
                       first_addr[n], second_addr[n], first_value));
      end
      served = 0;
      dropped = 0;
      for (int k = 2; k <= 9; k++) begin
        @(negedge ring_root);
        ring_launch(0, sweep_node[n], first_addr[n], 0);
        repeat (k) @(negedge ring_root);
        ring_launch(0, sweep_node[n], second_addr[n], 0);
        wait_ns(400.0);
        returned = ring_returns.size();
        served += returned == 2;
        dropped += returned == 1;
        if (returned == 0 || returned > 2) begin
          fail($sformatf("two reads of node %0d %0d ring cycles apart returned %0d messages", sweep_node[n], k, returned));
        end
        for (int r = 0; r < returned; r++) begin
          message = ring_returns.pop_front();
          if (!message.done || message.node != sweep_node[n] || message.write
              || message.addr != (r == 0 ? first_addr[n] : second_addr[n])
              || message.data != (r == 0 ? first_value : second_value)) begin
            fail($sformatf("answer %0d of two reads of node %0d %0d ring cycles apart: node %0d addr %0d done %0d data %h", r,
                           sweep_node[n], k, message.node, message.addr, message.done, message.data));
          end
        end
        ring_outstanding = 0;
        if (verbose) begin
          $display("reads of node %0d %0d ring cycles apart: %0d returned", sweep_node[n], k, returned);
        end
      end
      if (served == 0 || dropped == 0) begin
        fail($sformatf("reads of node %0d 2 to 9 ring cycles apart: %0d pairs both served, %0d with one discarded",
                       sweep_node[n], served, dropped));
      end
    end
  endtask

  // tags across the wrap after a core reset, and a channel long in reset
  task automatic run_wrap();
    logic [15:0] order [$];
    logic [15:0] tags [8][$];
    int          mark;
    longint      gap;
    int          lengths [8];
    int          perm [8];
    int          other;
    int          swap;
    logic [15:0] first;

    for (int round = 0; round < 3; round++) begin
      step($sformatf("heads across the wrap, round %0d", round));
      if (round > 0) begin
        quiesce();
        pulse_core_reset(20.0);
        wait_ns(200.0);
      end
      for (int c = 0; c < 8; c++) begin
        perm[c] = c;
        tags[c].delete();
      end
      for (int c = 7; c > 0; c--) begin
        other = random_range(0, c);
        swap = perm[c];
        perm[c] = perm[other];
        perm[other] = swap;
      end
      first = round == 2 ? 16'hFFFD : 16'hFFFE;
      if (round == 2) begin
        set_timeout(1500);
      end
      mark = sent_log.size();
      for (int c = 0; c < 8; c++) begin
        lengths[c] = round == 1 ? 1300 - 150 * perm[c] : 100;
        if (round == 2 && c == 6) begin
          continue;
        end
        items[c].push_back(fixed_frame(lengths[c], first + perm[c], FATE_MUST));
        tags[c].push_back(first + perm[c]);
      end
      stop_traffic();
      drain(model.timeout_cycles + 1500);
      predicted_sends(tags, 0, 0, order);
      expect_order(mark, order, $sformatf("heads across the wrap, round %0d", round));
      far_tag = first + 8;
      traffic(8'hFF, 64, 300, 1);
      wait_ns(600.0);
    end

    step("one channel held in reset while the others run at full rate");
    traffic(8'hFF, 160, 160, 1);
    wait_ns(500.0);
    mark = sent_log.size();
    rx_rst_n[4] = 0;
    note_reset(4, $realtime);
    model.rx_reset(4);
    wait_ns(4000.0);
    gap = largest_gap(mark);
    rx_rst_n[4] = 1;
    note_release(4, $realtime);
    $display("channel 4 in reset: largest gap %0d cycles", gap);
    if (gap > 150) begin
      fail($sformatf("with channel 4 in reset the egress stood for %0d cycles", gap));
    end
    wait_ns(1500.0);
    quiesce();
    end_checks();
  endtask

  // A receive reset just after a frame's terminate word, while every other channel holds a later head, so that the
  // expected tag can be on its way in the channel being reset. Its start is swept over the frame's end.
  function automatic bit expected_in_flight(int victim, logic [15:0] tag, real now);
    bit found;
    if (!model.expected_set || model.expected != tag) begin
      return 0;
    end
    for (int c = 0; c < 8; c++) begin
      found = 0;
      foreach (model.pending[c][i]) begin
        if (c == victim && model.pending[c][i].tag == tag) begin
          found = 1;
        end
        if (c != victim && !model.pending[c][i].err && model.pending[c][i].end_ns < now - 10.0
            && distance(model.pending[c][i].tag, tag) > 0 && distance(model.pending[c][i].tag, tag) < HALF) begin
          found = 1;
        end
      end
      if (!found) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic reset_end_sweep();
    int          victim;
    int          cases;
    int          mark;
    real         offset;
    real         terminate_ns;
    frame_spec   spec;
    logic [31:0] late;
    logic [31:0] late_before;

    // from here to the end of the run, a frame that a reset may take is lost or sent in order, never late
    victim = 3;
    model.reset_may_late = 0;

    // the victim's frames are longer than every other channel's, so the next tag is the victim's at its end
    step("frames back to back, longer on one channel");
    for (int c = 0; c < 8; c++) begin
      auto_on[c] = 1;
      auto_min[c] = c == victim ? 300 : 56;
      auto_max[c] = c == victim ? 300 : 64;
      auto_gap_max[c] = 1;
    end
    wait_ns(1000.0);
    reg_read(8, 2, late_before);
    cases = 0;

    // 2 ns steps up to the terminate word, then 0.5 ns steps over the cycles in which the frame's last line is written
    // and its descriptor pushed, so that one reset reaches the core side in the very cycle of the push
    for (int k = 0; k < 27; k++) begin
      offset = k < 6 ? -10.0 + 2.0 * real'(k) : 2.0 + 0.5 * real'(k - 6);
      step($sformatf("receive reset %0.0f ns from a terminate word", offset));
      wait_ns(400.0);

      // a frame's terminate word is twelve words ahead, well beyond the earliest start
      do begin
        @(negedge rx_fclk[victim]);
        #0.05;
      end while (!(on_wire[victim] != null && on_wire[victim].wire_length / 8 - word_index[victim] == 11));
      spec = on_wire[victim];
      mark = sent_log.size();
      terminate_ns = $realtime - 0.05 + 12.0 * rx_period[victim];
      wait_ns(terminate_ns + offset - $realtime);
      if (expected_in_flight(victim, spec.tag, $realtime)) begin
        cases++;
      end
      rx_rst_n[victim] = 0;
      note_reset(victim, $realtime);
      model.rx_reset(victim);
      wait_ns(10.0 * rx_period[victim]);
      rx_rst_n[victim] = 1;
      note_release(victim, $realtime);

      wait_ns(200.0);
      if (find_sent(spec.tag, mark) < 0) begin
        $display("tag %0d did not leave", spec.tag);
      end else begin
        $display("tag %0d left in order", spec.tag);
      end
      reg_read(8, 2, late);
      if (late != late_before) begin
        fail($sformatf("LATE moved from %0d to %0d after a receive reset of channel %0d %0.1f ns from the terminate word of tag %0d",
                       late_before, late, victim, offset, spec.tag));
      end
      late_before = late;
    end
    $display("FIGURE reset_end_cases %0d", cases);
    if (cases == 0) begin
      fail("no receive reset found the expected tag on its way in its channel with every other channel holding a later head");
    end
    quiesce();
  endtask

  task automatic run_rx_reset_end();
    reset_end_sweep();
    end_checks();
  endtask

  // Eight channels of equal frames at full rate, started together, so that their packets end together. The window
  // opens and closes with nothing waiting, so that it holds whole packets.
  task automatic wait_nothing_waiting(real limit_ns);
    real until_ns;
    until_ns = $realtime + limit_ns;
    while ((model.waiting() != 0 || in_packet) && $realtime < until_ns) begin
      @(posedge core_root);
    end
  endtask

  task automatic jumbo_pace(int length);
    int  drops [8];
    int  total;
    int  drops_before;
    real pace;
    real frame_ns;

    frame_ns = real'((length + 12 + 7) / 8 + 1) * RX_PERIOD;
    step($sformatf("eight channels of %0d-byte frames at full rate", length));
    read_drops(drops, drops_before);
    auto_allow_drop = 1;
    traffic(8'hFF, length, length, 1);
    wait_ns(2.0 * frame_ns);
    wait_nothing_waiting(frame_ns);
    window_in_bytes = 0;
    window_out_bytes = 0;
    window_open = 1;
    wait_ns(8.0 * frame_ns);
    wait_nothing_waiting(2.0 * frame_ns);
    window_open = 0;
    pace = window_in_bytes == 0 ? 0.0 : 100.0 * real'(window_out_bytes) / real'(window_in_bytes);
    $display("window: %0d payload bytes in, %0d out", window_in_bytes, window_out_bytes);
    $display("FIGURE jumbo_pace_pct %0.2f", pace);
    if (pace < 99.0) begin
      fail($sformatf("egress kept %0.2f%% of the ingress payload of %0d-byte frames, below 99%%", pace, length));
    end
    stop_traffic();
    read_drops(drops, total);
    $display("FIGURE jumbo_drops %0d", total - drops_before);
    if (total != drops_before) begin
      fail($sformatf("%0d frames of %0d bytes were dropped at full rate, DROPS %p", total - drops_before, length, drops));
    end
    auto_allow_drop = 0;
    quiesce();
  endtask

  task automatic run_jumbo(int length);
    jumbo_pace(length);
    end_checks();
  endtask

  // each test in a process of its own, which keeps every process small enough to compile quickly
  initial begin
    wait (configured);
    $display("test %s length %0d core period %0.6f ns", test_name, test_length, core_period);
    if (!(test_name inside {"workload", "pace193", "mixed", "lost_late", "crc_tag", "overflow", "backpressure", "rx_stop", "reset_each", "reset_all", "ring", "wrap", "rx_reset_end", "jumbo"})) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "workload") begin
      full_checks = 0;
      startup(0);
      run_workload(test_length);
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "pace193") begin
      full_checks = 0;
      startup(0);
      run_workload(test_length);
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "mixed") begin
      startup(0);
      run_mixed();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "lost_late") begin
      full_checks = 0;
      startup(0);
      run_lost_late();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "crc_tag") begin
      startup(0);
      run_crc_tag();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "overflow") begin
      startup(0);
      run_overflow();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "backpressure") begin
      startup(0);
      run_backpressure();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "rx_stop") begin
      full_checks = 0;
      startup(0);
      run_rx_stop();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "reset_each") begin
      startup(0);
      run_reset_each();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "reset_all") begin
      full_checks = 0;
      startup(1);
      run_reset_all();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "ring") begin
      startup(0);
      run_ring();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "wrap") begin
      full_checks = 0;
      startup(0);
      run_wrap();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "rx_reset_end") begin
      startup(0);
      run_rx_reset_end();
      conclude();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "jumbo") begin
      startup(0);
      run_jumbo(test_length);
      conclude();
    end
  end

  task automatic conclude();
    $display("%0d frames, %0d packets sent, %0d tags lost at the far end", frame_serial, model.sent_all, lost_tags);
    finish_run();
  endtask

endmodule
