`timescale 1ns / 1ps

module fdb_tb;

  import fdb_pkg::*;
  import fdb_tb_pkg::*;

  localparam logic [31:0] RESET_NOTICE = 32'hF300_0000;
  localparam logic [31:0] INFO_VALUE = {20'h0, 8'(DELAY), 4'(QUEUE_DEPTH)};
  localparam int RING = 64;

  // clock
  real period_ns = 8.0;
  logic clk = 1'b0;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ports of the design
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_bank_in = '0;
  logic [3:0] scan_bank0_out;
  logic [3:0] scan_bank1_out;
  logic [3:0] scan_bank2_out;
  logic [3:0] scan_bank3_out;
  logic [7:0] scan_top_in = '0;
  logic [7:0] scan_top_out;
  logic [7:0] rx_valid;
  logic [63:0] rx_data;
  logic [7:0] rx_last;
  logic [7:0] rx_error;
  logic [7:0] tx_valid;
  logic [63:0] tx_data;
  logic [7:0] tx_last;
  logic [7:0] tx_error;
  logic [7:0] egress_valid;
  logic [63:0] egress_mask;
  logic [135:0] fbs_in = '0;
  logic [135:0] fbs_out;
  logic [135:0] fbn_in = '0;
  logic [135:0] fbn_out;
  logic [31:0] host_in_data = '0;
  logic host_in_valid = 1'b0;
  logic host_in_last = 1'b0;
  logic host_in_ready;
  logic [31:0] host_out_data;
  logic host_out_valid;
  logic host_out_last;
  logic host_out_ready = 1'b1;

  fdb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_bank_in(scan_bank_in),
    .scan_bank0_out(scan_bank0_out),
    .scan_bank1_out(scan_bank1_out),
    .scan_bank2_out(scan_bank2_out),
    .scan_bank3_out(scan_bank3_out),
    .scan_top_in(scan_top_in),
    .scan_top_out(scan_top_out),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_last(rx_last),
    .rx_error(rx_error),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_last(tx_last),
    .tx_error(tx_error),
    .egress_valid(egress_valid),
    .egress_mask(egress_mask),
    .fbs_in(fbs_in),
    .fbs_out(fbs_out),
    .fbn_in(fbn_in),
    .fbn_out(fbn_out),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_last(host_in_last),
    .host_in_ready(host_in_ready),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_last(host_out_last),
    .host_out_ready(host_out_ready)
  );

  Model model = new();
  int watchdog_cycles = 60000;

  // errors
  int errors = 0;
  int port_errors [PORTS];
  string test_name = "workload";
  int unsigned seed = 1;

  function automatic void fail(int port, string text);
    errors++;
    if (port >= 0 && port < PORTS) port_errors[port]++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void check_model();
    if (model.bench_errors > 0) begin
      fail(-1, $sformatf("bench setup: %s", model.bench_error_text));
      model.bench_errors = 0;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // the sampling point, a quarter period after the falling edge
  task automatic wait_sample();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  // reset control: the cycles in which rst_n was driven low and high
  int reset_fall = 0;
  int reset_rise = 1 << 30;
  int resets = 0;

  function automatic bit in_reset(int c);
    return c >= reset_fall + 2 && c <= reset_rise + 1;
  endfunction

  task automatic assert_reset();
    @(negedge clk);
    rst_n = 1'b0;
    reset_fall = cycle;
    reset_rise = 1 << 30;
    resets++;
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise = cycle;
  endtask

  // cycle-by-cycle drivers: receive ports and frame-buffer buses
  Frame rx_queue [PORTS][$];
  Frame driving [PORTS];
  int driving_position [PORTS];
  int idle_left [PORTS];
  Frame sent_frames [$];
  int serial = 0;

  Frame slot_frame [PORTS][RING];
  int slot_index [PORTS][RING];
  bit slot_valid [PORTS][RING];

  logic [135:0] fbs_history [4];
  logic [135:0] fbn_history [4];

  logic [7:0] drive_valid;
  logic [7:0] drive_last;
  logic [7:0] drive_error;
  logic [7:0] drive_data [PORTS];

  always_comb begin
    rx_valid = drive_valid;
    rx_last = drive_last;
    rx_error = drive_error;
    for (int p = 0; p < PORTS; p++) rx_data[8*p +: 8] = drive_data[p];
  end

  function automatic logic [135:0] random136();
    return {random32()[7:0], random32(), random32(), random32(), random32()};
  endfunction

  function automatic void start_frame(Frame frame, int c);
    int p;
    p = frame.port;
    frame.first_cycle = c;
    frame.serial = serial++;
    sent_frames.push_back(frame);
    if (in_reset(c)) begin
      frame.dropped = 1'b1;
      return;
    end
    if (!frame.precomputed) begin
      frame.outcomes.delete();
      frame.outcomes.push_back(model.process(frame));
      check_model();
    end
  endfunction

  initial begin
    drive_valid = '0;
    drive_last = '0;
    drive_error = '0;
    for (int p = 0; p < PORTS; p++) begin
      drive_data[p] = '0;
      port_errors[p] = 0;
    end
    forever begin
      @(negedge clk);

      // internal reset clears the model's registers
      if (cycle == reset_fall + 2) begin
        model.clear_counters();
        model.enable = 1'b0;
        for (int p = 0; p < PORTS; p++) model.default_mask[p] = reset_default_mask(p);
      end

      fbs_in = random136();
      fbn_in = random136();
      fbs_history[cycle % 4] = fbs_in;
      fbn_history[cycle % 4] = fbn_in;

      for (int p = 0; p < PORTS; p++) begin
        if (driving[p] == null && rx_queue[p].size() > 0) begin
          driving[p] = rx_queue[p].pop_front();
          driving_position[p] = 0;
          idle_left[p] = driving[p].gap;
        end
        if (driving[p] != null && idle_left[p] == 0) begin
          Frame frame;
          int i;
          frame = driving[p];
          i = driving_position[p];
          if (i == 0) start_frame(frame, cycle);
          drive_valid[p] = 1'b1;
          drive_data[p] = frame.rx[i];
          drive_last[p] = (i == frame.rx.size() - 1);
          drive_error[p] = (i == frame.rx.size() - 1) ? frame.error : random_chance(10);
          if (!frame.dropped && in_reset(cycle)) frame.cut = 1'b1;
          else if (!frame.dropped && frame.cut && cycle > reset_rise)
            fail(p, $sformatf("bench schedule: port %0d frame %0d continues after the reset that cut it", p, frame.serial));
          if (!frame.dropped && !frame.cut) begin
            slot_frame[p][(cycle + DELAY) % RING] = frame;
            slot_index[p][(cycle + DELAY) % RING] = i;
            slot_valid[p][(cycle + DELAY) % RING] = 1'b1;
          end
          driving_position[p] = i + 1;
          if (i == frame.rx.size() - 1) begin
            frame.last_cycle = cycle;
            if (frame.dropped && cycle >= reset_rise + 2) model.count[p][COUNT_DROPPED]++;
            driving[p] = null;
          end
        end else begin
          if (driving[p] != null) idle_left[p]--;
          drive_valid[p] = 1'b0;
          drive_last[p] = random_chance(5);
          drive_error[p] = random_chance(5);
          drive_data[p] = 8'(random32());
        end
      end
    end
  end

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++)
      if (driving[p] != null || rx_queue[p].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_ports_idle(int extra = DELAY + 4);
    while (!ports_idle()) @(negedge clk);
    wait_cycles(extra);
  endtask

  // default masks that a presented mask may hold, while a register write is on its way
  logic [7:0] mask_previous [PORTS];
  bit mask_changing [PORTS];

  // transmit monitor
  Frame tx_frame [PORTS];
  bit tx_open [PORTS];
  int check_start = 1 << 30;
  int frames_judged = 0;
  int frames_checked_bytes = 0;

  function automatic bit mask_allowed(int p, logic [7:0] mask);
    return mask == model.default_mask[p] || (mask_changing[p] && mask == mask_previous[p]);
  endfunction

  function automatic string hex_bytes(byte unsigned data[$], int first, int last);
    string text;
    text = "";
    for (int i = first; i <= last && i < data.size(); i++) text = {text, $sformatf("%02x ", data[i])};
    return text;
  endfunction

  function automatic void judge_strict(Frame frame);
    int p;
    int best;
    int best_index;
    p = frame.port;
    best = -1;
    best_index = 0;
    foreach (frame.outcomes[k]) begin
      Outcome outcome;
      bit mask_ok;
      bit bytes_ok;
      outcome = frame.outcomes[k];
      bytes_ok = frame.cut ? frame.seen.size() <= outcome.tx.size() : frame.seen.size() == outcome.tx.size();
      for (int i = 0; i < frame.seen.size() && bytes_ok; i++) if (frame.seen[i] != outcome.tx[i]) bytes_ok = 1'b0;
      if (frame.cut) mask_ok = 1'b1;
      else if (outcome.first_hit) mask_ok = frame.seen_mask == outcome.first_mask;
      else mask_ok = mask_allowed(p, frame.seen_mask);
      if (bytes_ok && mask_ok) return;
      if (best < 0) best_index = k;
      best = k;
    end
    begin
      Outcome outcome;
      int first_difference;
      outcome = frame.outcomes[best_index];
      first_difference = -1;
      for (int i = 0; i < frame.seen.size(); i++)
        if (first_difference < 0 && (i >= outcome.tx.size() || frame.seen[i] != outcome.tx[i])) first_difference = i;
      if (first_difference >= 0)
        fail(p, $sformatf("port %0d frame %0d (%s): byte %0d is %02x, expected %02x; received %s; transmitted %s; expected %s",
                          p, frame.serial, frame.label, first_difference, frame.seen[first_difference],
                          outcome.tx[first_difference],
                          hex_bytes(frame.rx, first_difference - 4, first_difference + 12),
                          hex_bytes(frame.seen, first_difference - 4, first_difference + 12),
                          hex_bytes(outcome.tx, first_difference - 4, first_difference + 12)));
      else
        fail(p, $sformatf("port %0d frame %0d (%s): egress mask %02x, expected %02x (first lookup %0d, hit %0d, default %02x)",
                          p, frame.serial, frame.label, frame.seen_mask,
                          outcome.first_hit ? outcome.first_mask : model.default_mask[p],
                          outcome.first_lookup, outcome.first_hit, model.default_mask[p]));
    end
  endfunction

  // late accesses: each read word shows either the image or the received bytes
  function automatic void judge_tolerant(Frame frame);
    Outcome outcome;
    int p;
    int n;
    bit covered [$];
    bit first_processing_seen;
    bit first_datagram_done;
    p = frame.port;
    outcome = frame.outcomes[0];
    n = frame.seen.size();
    for (int i = 0; i < n; i++) covered.push_back(1'b0);
    first_processing_seen = 1'b0;
    first_datagram_done = 1'b0;
    frame.late_low = 0;
    frame.late_high = 0;
    foreach (outcome.datagrams[k]) begin
      Datagram datagram;
      int late_words;
      int on_time_words;
      bit incremented;
      bit processing_seen;
      datagram = outcome.datagrams[k];
      if (datagram.lookup) frame.late_high++;
      if (!datagram.processed) begin
        if (datagram.lookup && !first_datagram_done) first_datagram_done = 1'b1;
        continue;
      end
      late_words = 0;
      on_time_words = 0;
      foreach (datagram.read_word[r]) begin
        bit all_on_time;
        bit all_late;
        all_on_time = 1'b1;
        all_late = 1'b1;
        for (int b = datagram.read_first[r]; b <= datagram.read_last[r] && b < n; b++) begin
          covered[b] = 1'b1;
          if (frame.seen[b] != outcome.tx[b]) all_on_time = 1'b0;
          if (frame.seen[b] != frame.rx[b]) all_late = 1'b0;
        end
        if (all_on_time && !all_late) on_time_words++;
        else if (all_late && !all_on_time) late_words++;
        else if (!all_on_time && !all_late)
          fail(p, $sformatf("port %0d frame %0d (%s): datagram %0d word 0x%03x is neither the image nor the received bytes",
                            p, frame.serial, frame.label, k, datagram.read_word[r]));
      end
      frame.late_high += datagram.read_word.size() + datagram.write_word.size();
      frame.reads_on_time += on_time_words;
      incremented = 1'b0;
      if (datagram.wkc_position + 2 <= n) begin
        logic [15:0] seen_wkc;
        covered[datagram.wkc_position] = 1'b1;
        covered[datagram.wkc_position + 1] = 1'b1;
        seen_wkc = {frame.seen[datagram.wkc_position + 1], frame.seen[datagram.wkc_position]};
        if (seen_wkc == datagram.wkc_out && datagram.increment != 0) incremented = 1'b1;
        else if (seen_wkc != datagram.wkc_in)
          fail(p, $sformatf("port %0d frame %0d (%s): datagram %0d working counter %04x, expected %04x or unchanged %04x",
                            p, frame.serial, frame.label, k, seen_wkc, datagram.wkc_out, datagram.wkc_in));
        if (incremented && late_words > 0)
          fail(p, $sformatf("port %0d frame %0d (%s): datagram %0d working counter increased although %0d read(s) were late",
                            p, frame.serial, frame.label, k, late_words));
        if (!incremented && datagram.increment != 0) begin
          frame.any_late = 1'b1;
          if (late_words == 0 || on_time_words == 0) frame.late_low += 1;
          else frame.late_low += late_words;
        end
        if (incremented) begin
          foreach (datagram.write_word[w])
            if (model.word(datagram.write_word[w]) == datagram.write_new[w])
              model.image_uncertain[datagram.write_word[w]] = 1'b0;
        end
      end
      processing_seen = on_time_words > 0 || incremented;
      if (late_words > 0) frame.any_late = 1'b1;
      if (!first_datagram_done) begin
        first_processing_seen = processing_seen;
        first_datagram_done = 1'b1;
      end
    end
    if (outcome.frame_class == CLASS_PROFINET) frame.late_high++;
    for (int i = 0; i < n; i++)
      if (!covered[i] && frame.seen[i] != outcome.tx[i])
        fail(p, $sformatf("port %0d frame %0d (%s): byte %0d is %02x, expected %02x",
                          p, frame.serial, frame.label, i, frame.seen[i], outcome.tx[i]));
    if (!frame.cut) begin
      if (!outcome.first_hit) begin
        if (!mask_allowed(p, frame.seen_mask))
          fail(p, $sformatf("port %0d frame %0d (%s): egress mask %02x, expected the default %02x",
                            p, frame.serial, frame.label, frame.seen_mask, model.default_mask[p]));
      end else if (frame.seen_mask != outcome.first_mask) begin
        if (!mask_allowed(p, frame.seen_mask))
          fail(p, $sformatf("port %0d frame %0d (%s): egress mask %02x, expected %02x or the default %02x",
                            p, frame.serial, frame.label, frame.seen_mask, outcome.first_mask, model.default_mask[p]));
        else if (outcome.frame_class == CLASS_ETHERCAT && first_processing_seen)
          fail(p, $sformatf("port %0d frame %0d (%s): default egress mask although the first lookup was on time",
                            p, frame.serial, frame.label));
        else if (outcome.frame_class == CLASS_PROFINET) begin
          frame.any_late = 1'b1;
          frame.late_low += 1;
        end
      end
    end
  endfunction

  function automatic void judge(Frame frame);
    frame.judged = 1'b1;
    frames_judged++;
    frames_checked_bytes += frame.seen.size();
    if (frame.custom) return;
    if (frame.outcomes.size() == 0) begin
      fail(frame.port, $sformatf("port %0d frame %0d (%s) transmitted without a reference", frame.port, frame.serial, frame.label));
      return;
    end
    if (frame.tolerant) judge_tolerant(frame);
    else judge_strict(frame);
    if (!frame.tolerant && !frame.cut && frame.outcomes.size() == 1) begin
      foreach (frame.outcomes[0].datagrams[k])
        foreach (frame.outcomes[0].datagrams[k].write_word[w])
          if (model.word(frame.outcomes[0].datagrams[k].write_word[w]) == frame.outcomes[0].datagrams[k].write_new[w])
            model.image_uncertain[frame.outcomes[0].datagrams[k].write_word[w]] = 1'b0;
    end
  endfunction

  function automatic logic [31:0] raw_word(logic [31:0] value);
    return value;
  endfunction

  function automatic bit is_any(logic [63:0] value, logic [63:0] options [$]);
    foreach (options[i]) if (value === options[i]) return 1'b1;
    return 1'b0;
  endfunction

  logic [31:0] no_words [$];
  byte unsigned no_bytes [$];

  // host streams
  class HostOp;
    logic [31:0] words [$];
    logic [31:0] reply [$];
    logic [31:0] expected [$];
    bit check;
    bit done;
    bit lost;
    bit cut;
    int accepted;
    int gap;
    int first_cycle;
    int last_cycle;
    int reply_cycle;
    string label;
  endclass

  // the host streams must move at least once in this many cycles while a request waits
  int host_progress = 0;
  bit host_stuck;

  HostOp host_queue [$];
  HostOp host_pending [$];
  HostOp host_current;
  int host_index;
  int host_gap_left;
  int host_ready_mode = 0;
  int host_ready_percent = 100;
  bit host_ready_force = 1'b0;
  logic [31:0] host_partial [$];
  bit expect_notice = 1'b1;
  int notice_prefix = 0;
  int notices = 0;
  int replies = 0;
  logic [31:0] previous_out_data;
  bit previous_out_stalled = 1'b0;

  function automatic void host_reset_bookkeeping();
    foreach (host_pending[i]) host_pending[i].lost = 1'b1;
    host_pending.delete();
    if (host_current != null) if (host_current.accepted > 0) host_current.cut = 1'b1;
    expect_notice = 1'b1;
    notice_prefix = host_partial.size();
  endfunction

  function automatic void host_packet_done(logic [31:0] packet [$]);
    if (expect_notice) begin
      if (packet.size() != notice_prefix + 1 || packet[packet.size() - 1] != RESET_NOTICE)
        fail(-1, $sformatf("first host packet after reset is %0d word(s) ending %08x; expected the reset notice %08x after %0d cut word(s)",
                           packet.size(), packet[packet.size() - 1], RESET_NOTICE, notice_prefix));
      expect_notice = 1'b0;
      notices++;
      return;
    end
    if (host_pending.size() == 0) begin
      fail(-1, $sformatf("host reply without a request: %0d word(s), first %08x", packet.size(), packet[0]));
      return;
    end
    begin
      HostOp op;
      op = host_pending.pop_front();
      op.reply = packet;
      op.done = 1'b1;
      op.reply_cycle = cycle;
      replies++;
      if (op.check) begin
        bit same;
        same = op.reply.size() == op.expected.size();
        foreach (op.expected[i]) if (same && op.reply[i] != op.expected[i]) same = 1'b0;
        if (!same) begin
          string got;
          string want;
          got = "";
          want = "";
          foreach (op.reply[i]) got = {got, $sformatf("%08x ", op.reply[i])};
          foreach (op.expected[i]) want = {want, $sformatf("%08x ", op.expected[i])};
          fail(-1, $sformatf("host %s (request %08x): reply %s, expected %s", op.label, op.words[0], got, want));
        end
      end
    end
  endfunction

  // host request sender
  initial begin
    forever begin
      @(negedge clk);
      if (host_current == null && host_queue.size() > 0) begin
        host_current = host_queue.pop_front();
        host_index = 0;
        host_gap_left = host_current.gap;
      end
      if (host_current != null && host_gap_left > 0) begin
        host_gap_left--;
        host_in_valid = 1'b0;
        host_in_data = random32();
        host_in_last = random_chance(50);
        continue;
      end
      if (host_current != null) begin
        host_in_valid = 1'b1;
        host_in_data = host_current.words[host_index];
        host_in_last = host_index == host_current.words.size() - 1;
        if (host_index == 0 && host_current.first_cycle < 0) host_current.first_cycle = cycle;
      end else begin
        host_in_valid = 1'b0;
        host_in_data = random32();
        host_in_last = random_chance(50);
      end
      #(period_ns / 4.0);
      if (host_current != null && host_in_ready) begin
        host_progress = cycle;
        host_current.accepted++;
        host_index++;
        if (host_index == host_current.words.size()) begin
          host_current.last_cycle = cycle;
          if (!host_current.cut) host_pending.push_back(host_current);
          host_current = null;
        end
      end
    end
  end

  // host reply ready
  initial begin
    forever begin
      @(negedge clk);
      case (host_ready_mode)
        0: host_out_ready = 1'b1;
        1: host_out_ready = random_chance(host_ready_percent);
        3: host_out_ready = host_ready_force;
        default: host_out_ready = 1'b0;
      endcase
    end
  end

  // output monitor
  initial begin
    forever begin
      wait_sample();

      if (cycle == reset_fall + 3) host_reset_bookkeeping();

      // frame-buffer stations, also in reset
      if (cycle >= 4) begin
        if (fbs_out !== fbs_history[(cycle - 2) % 4])
          fail(-1, $sformatf("fbs_out %034x, expected %034x from two cycles before", fbs_out, fbs_history[(cycle - 2) % 4]));
        if (fbn_out !== fbn_history[(cycle - 2) % 4])
          fail(-1, $sformatf("fbn_out %034x, expected %034x from two cycles before", fbn_out, fbn_history[(cycle - 2) % 4]));
      end

      // host side during reset
      if (cycle >= reset_fall + 3 && cycle <= reset_rise + 1 && cycle >= 4) begin
        if (host_in_ready !== 1'b0) fail(-1, "host_in_ready high during reset");
        if (host_out_valid !== 1'b0) fail(-1, "host_out_valid high during reset");
      end else if (cycle >= check_start) begin
        // the reset notice stays until it is accepted
        if (previous_out_stalled && previous_out_data == RESET_NOTICE && expect_notice &&
            (host_out_valid !== 1'b1 || host_out_data !== RESET_NOTICE || host_out_last !== 1'b1))
          fail(-1, "reset notice withdrawn before it was accepted");
        if (host_out_valid === 1'b1 && host_out_ready) begin
          host_progress = cycle;
          host_partial.push_back(host_out_data);
          if (host_out_last) begin
            host_packet_done(host_partial);
            host_partial.delete();
          end
        end
      end
      previous_out_stalled = host_out_valid === 1'b1 && !host_out_ready;
      previous_out_data = host_out_data;

      // transmit ports
      for (int p = 0; p < PORTS; p++) begin
        int s;
        s = cycle % RING;
        if (cycle < 4) begin
          slot_valid[p][s] = 1'b0;
          continue;
        end
        if (cycle >= reset_fall + 3 && cycle <= reset_rise + 1) begin
          if (slot_valid[p][s]) slot_frame[p][s].cut = 1'b1;
          slot_valid[p][s] = 1'b0;
          if (cycle == reset_fall + 3 && resets > 1) begin
            if (tx_open[p]) begin
              if (tx_valid[p] !== 1'b1 || tx_last[p] !== 1'b1 || tx_error[p] !== 1'b1 || tx_data[8*p +: 8] !== 8'h00 ||
                  egress_valid[p] !== 1'b1 || egress_mask[8*p +: 8] !== reset_default_mask(p))
                fail(p, $sformatf("port %0d: closing byte at reset is valid %b last %b error %b data %02x egress %b mask %02x; expected 1 1 1 00 1 %02x",
                                  p, tx_valid[p], tx_last[p], tx_error[p], tx_data[8*p +: 8], egress_valid[p],
                                  egress_mask[8*p +: 8], reset_default_mask(p)));
              if (tx_frame[p] != null) begin
                if (!tx_frame[p].judged) begin
                  tx_frame[p].cut = 1'b1;
                  judge(tx_frame[p]);
                end
              end
            end else if (tx_valid[p] !== 1'b0 || egress_valid[p] !== 1'b0)
              fail(p, $sformatf("port %0d: transmit byte at reset outside a frame", p));
          end else if (cycle > reset_fall + 3 || resets == 1) begin
            if (cycle >= 4 && (tx_valid[p] !== 1'b0 || egress_valid[p] !== 1'b0))
              fail(p, $sformatf("port %0d: tx_valid %b egress_valid %b during reset", p, tx_valid[p], egress_valid[p]));
          end
          tx_open[p] = 1'b0;
          tx_frame[p] = null;
          continue;
        end
        if (cycle < check_start) begin
          slot_valid[p][s] = 1'b0;
          continue;
        end
        if (tx_valid[p] !== slot_valid[p][s]) begin
          fail(p, $sformatf("port %0d: tx_valid %b, expected %b", p, tx_valid[p], slot_valid[p][s]));
        end
        if (slot_valid[p][s]) begin
          Frame frame;
          int i;
          bit last;
          frame = slot_frame[p][s];
          i = slot_index[p][s];
          last = i == frame.rx.size() - 1;
          if (i == 0) begin
            if (tx_frame[p] != null)
              if (!tx_frame[p].judged)
                fail(p, $sformatf("port %0d: frame %0d starts before frame %0d ended", p, frame.serial, tx_frame[p].serial));
            tx_frame[p] = frame;
          end
          if (tx_last[p] !== last || tx_error[p] !== (last && frame.error))
            fail(p, $sformatf("port %0d frame %0d byte %0d: tx_last %b tx_error %b, expected %b %b",
                              p, frame.serial, i, tx_last[p], tx_error[p], last, last && frame.error));
          if (egress_valid[p] !== last)
            fail(p, $sformatf("port %0d frame %0d byte %0d: egress_valid %b, expected %b", p, frame.serial, i, egress_valid[p], last));
          frame.seen.push_back(tx_data[8*p +: 8]);
          if (last) begin
            frame.seen_mask = egress_mask[8*p +: 8];
            judge(frame);
          end
        end else if (egress_valid[p] !== 1'b0) begin
          fail(p, $sformatf("port %0d: egress_valid outside a last byte", p));
        end
        if (tx_valid[p] === 1'b1) tx_open[p] = tx_last[p] !== 1'b1;
        slot_valid[p][s] = 1'b0;
      end
    end
  end

  // host helpers
  function automatic logic [31:0] header(logic [3:0] operation, logic [15:0] address, logic [7:0] lanes = 8'h00);
    return {operation, 4'h0, lanes, address};
  endfunction

  function automatic logic [31:0] status(logic [3:0] operation, logic [3:0] code, logic [15:0] address);
    return {operation, code, 8'h00, address};
  endfunction

  function automatic HostOp host_post(logic [31:0] words [$], string label, logic [31:0] expected [$] = {}, bit check = 1'b1);
    HostOp op;
    op = new();
    op.first_cycle = -1;
    op.words = words;
    op.expected = expected;
    op.check = check;
    op.label = label;
    if (host_queue.size() == 0 && host_current == null && host_pending.size() == 0) host_progress = cycle;
    host_queue.push_back(op);
    return op;
  endfunction

  task automatic host_wait(HostOp op, int limit = 1000);
    while (!op.done && !op.lost) begin
      @(negedge clk);
      if (cycle - host_progress > limit && !in_reset(cycle) && !host_stuck) begin
        fail(-1, $sformatf("host %s (request %08x): the host streams stopped for %0d cycles", op.label, op.words[0], limit));
        host_stuck = 1'b1;
      end
      if (host_stuck) op.lost = 1'b1;
    end
  endtask

  task automatic host_drain();
    while ((host_queue.size() > 0 || host_current != null) && !host_stuck) @(negedge clk);
    while (host_pending.size() > 0 && !host_stuck) host_wait(host_pending[host_pending.size() - 1]);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    HostOp op;
    op = host_post({header(HOST_REG_WRITE, address), data}, "register write", {status(HOST_REG_WRITE, STATUS_OK, address)});
    host_wait(op);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    HostOp op;
    op = host_post({header(HOST_REG_READ, address)}, "register read", no_words, 1'b0);
    host_wait(op);
    data = 'x;
    if (op.reply.size() != 2 || op.reply[0] != status(HOST_REG_READ, STATUS_OK, address))
      fail(-1, $sformatf("register read of %04x: reply of %0d word(s) starting %08x", address, op.reply.size(),
                         op.reply.size() > 0 ? op.reply[0] : 32'h0));
    else data = op.reply[1];
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail(-1, $sformatf("register %s (%04x) reads %08x, expected %08x", name, address, value, expected));
  endtask

  function automatic HostOp entry_post(int index, logic [63:0] entry);
    model.set_entry(index, entry);
    return host_post({header(HOST_ENTRY_WRITE, 16'(index)), entry[31:0], entry[63:32]}, "entry write",
                     {status(HOST_ENTRY_WRITE, STATUS_OK, 16'(index))});
  endfunction

  function automatic HostOp image_post(int index, logic [63:0] value, logic [7:0] lanes = 8'hFF);
    model.set_word(index, value, lanes);
    return host_post({header(HOST_IMAGE_WRITE, 16'(index), lanes), value[31:0], value[63:32]}, "image write",
                     {status(HOST_IMAGE_WRITE, STATUS_OK, 16'(index))});
  endfunction

  // image read checked against the model, or against the value before an uncertain write
  function automatic HostOp image_check_post(int index);
    HostOp op;
    op = host_post({header(HOST_IMAGE_READ, 16'(index))}, $sformatf("image read of word 0x%03x", index), no_words, 1'b0);
    return op;
  endfunction

  function automatic void image_check_reply(HostOp op, int index);
    logic [63:0] value;
    logic [63:0] expected;
    if (op.reply.size() != 3 || op.reply[0] != status(HOST_IMAGE_READ, STATUS_OK, 16'(index))) begin
      fail(-1, $sformatf("image read of word 0x%03x: reply of %0d word(s) starting %08x", index, op.reply.size(),
                         op.reply.size() > 0 ? op.reply[0] : 32'h0));
      return;
    end
    value = {op.reply[2], op.reply[1]};
    expected = model.word(index);
    if (value == expected) begin
      model.image_uncertain[index] = 1'b0;
      return;
    end
    if (model.image_uncertain[index] && value == model.image_alternative[index]) begin
      model.set_word(index, value);
      model.image_uncertain[index] = 1'b0;
      return;
    end
    fail(-1, $sformatf("image word 0x%03x (bank %0d) reads %016x, expected %016x%s", index, index % 4, value, expected,
                       model.image_uncertain[index] ? $sformatf(" or %016x", model.image_alternative[index]) : ""));
  endfunction

  task automatic check_image(int words [$]);
    HostOp ops [$];
    foreach (words[i]) ops.push_back(image_check_post(words[i]));
    foreach (ops[i]) begin
      host_wait(ops[i]);
      if (ops[i].done) image_check_reply(ops[i], words[i]);
    end
  endtask

  task automatic set_enable(bit value);
    reg_write(16'h0000, 32'(value));
    model.enable = value;
  endtask

  task automatic set_default_mask(int p, logic [7:0] mask);
    HostOp op;
    mask_previous[p] = model.default_mask[p];
    mask_changing[p] = 1'b1;
    model.default_mask[p] = mask;
    op = host_post({header(HOST_REG_WRITE, 16'h0010 + 16'(p)), 32'(mask)}, "default mask write",
                   {status(HOST_REG_WRITE, STATUS_OK, 16'h0010 + 16'(p))});
    host_wait(op);
    @(negedge clk);
    mask_changing[p] = 1'b0;
  endtask

  // block counters: read all and compare with the model's sum over the ports
  localparam int COUNTER_TOP = 24'hFF_FFFF;

  task automatic read_counters(output int values [COUNTERS]);
    HostOp ops [COUNTERS];
    for (int c = 0; c < COUNTERS; c++)
      ops[c] = host_post({header(HOST_REG_READ, 16'h0100 + 16'(c))}, "counter read", no_words, 1'b0);
    for (int c = 0; c < COUNTERS; c++) begin
      host_wait(ops[c]);
      values[c] = -1;
      if (ops[c].reply.size() != 2 || ops[c].reply[0] != status(HOST_REG_READ, STATUS_OK, 16'h0100 + 16'(c)))
        fail(-1, $sformatf("counter %0d: reply of %0d word(s) starting %08x", c, ops[c].reply.size(),
                           ops[c].reply.size() > 0 ? ops[c].reply[0] : 32'h0));
      else begin
        values[c] = ops[c].reply[1];
        if (c == COUNT_LAT_MAX && ops[c].reply[1][31:5] != 0) fail(-1, $sformatf("LAT_MAX reads %08x, wider than 5 bits", ops[c].reply[1]));
        if (c != COUNT_LAT_MAX && ops[c].reply[1][31:24] != 0) fail(-1, $sformatf("counter %0d reads %08x, wider than 24 bits", c, ops[c].reply[1]));
      end
    end
  endtask

  string counter_names [COUNTERS] = '{"FRAMES", "LOOKUPS", "HITS", "MISSES", "PARITY", "LENGTH", "LATE",
                                      "RX_ERROR_WRITE", "DROPPED", "LAT_4", "LAT_5", "LAT_6", "LAT_7", "LAT_OVER", "LAT_MAX"};

  int late_low;
  int late_high;
  int reads_on_time;
  int lat_seen [5];
  int lat_max_seen;
  int late_seen;

  function automatic int expected_count(int c);
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) total += model.count[p][c];
    return total > COUNTER_TOP ? COUNTER_TOP : total;
  endfunction

  function automatic int expected_reads();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) total += model.reads[p];
    return total;
  endfunction

  // bounds on late accesses from the tolerant frames judged since the last clear
  int counters_cleared_serial = 0;

  function automatic void collect_late();
    late_low = 0;
    late_high = 0;
    reads_on_time = 0;
    foreach (sent_frames[i]) begin
      if (!sent_frames[i].tolerant || !sent_frames[i].judged || sent_frames[i].serial < counters_cleared_serial) continue;
      late_low += sent_frames[i].late_low;
      late_high += sent_frames[i].late_high;
      reads_on_time += sent_frames[i].reads_on_time;
    end
  endfunction

  task automatic check_counters(bit tolerant = 1'b0, bit latency_exact = 1'b1);
    int values [COUNTERS];
    int lat_sum;
    int lat_top;
    int lookups;
    read_counters(values);
    lat_sum = 0;
    for (int c = COUNT_LAT_4; c <= COUNT_LAT_OVER; c++) begin
      lat_sum += values[c];
      lat_seen[c - COUNT_LAT_4] = values[c];
    end
    lat_max_seen = values[COUNT_LAT_MAX];
    late_seen = values[COUNT_LATE];
    lookups = expected_count(COUNT_LOOKUPS);

    if (!tolerant) begin
      for (int c = COUNT_FRAMES; c <= COUNT_DROPPED; c++)
        if (values[c] != expected_count(c) && (latency_exact || c != COUNT_LATE))
          fail(-1, $sformatf("counter %s is %0d, expected %0d", counter_names[c], values[c], expected_count(c)));
      if (latency_exact && lat_sum != lookups + expected_reads())
        fail(-1, $sformatf("latency counters add up to %0d, expected %0d lookups and %0d reads", lat_sum, lookups, expected_reads()));
    end else begin
      collect_late();
      for (int i = 0; i < 5; i++) begin
        int c;
        c = i == 0 ? COUNT_FRAMES : i == 1 ? COUNT_PARITY : i == 2 ? COUNT_LENGTH : i == 3 ? COUNT_RX_ERROR_WRITE : COUNT_DROPPED;
        if (values[c] != expected_count(c))
          fail(-1, $sformatf("counter %s is %0d, expected %0d", counter_names[c], values[c], expected_count(c)));
      end
      if (values[COUNT_LOOKUPS] > lookups)
        fail(-1, $sformatf("LOOKUPS is %0d, more than the %0d lookups that arose", values[COUNT_LOOKUPS], lookups));
      if (values[COUNT_HITS] + values[COUNT_MISSES] != values[COUNT_LOOKUPS])
        fail(-1, $sformatf("HITS %0d and MISSES %0d do not add up to LOOKUPS %0d", values[COUNT_HITS], values[COUNT_MISSES], values[COUNT_LOOKUPS]));
      if (values[COUNT_LATE] < late_low || values[COUNT_LATE] > late_high)
        fail(-1, $sformatf("LATE is %0d; the frames show between %0d and %0d late accesses", values[COUNT_LATE], late_low, late_high));
      if ((values[COUNT_LATE] == 0) != (late_low == 0))
        fail(-1, $sformatf("LATE is %0d, but the frames show %0s late access", values[COUNT_LATE], late_low == 0 ? "no" : "a"));
      if (latency_exact && (lat_sum < values[COUNT_LOOKUPS] + reads_on_time || lat_sum > values[COUNT_LOOKUPS] + expected_reads()))
        fail(-1, $sformatf("latency counters add up to %0d; expected between %0d and %0d", lat_sum,
                           values[COUNT_LOOKUPS] + reads_on_time, values[COUNT_LOOKUPS] + expected_reads()));
    end

    // the largest latency agrees with the distribution
    lat_top = 0;
    if (values[COUNT_LAT_4] > 0) lat_top = 4;
    if (values[COUNT_LAT_5] > 0) lat_top = 5;
    if (values[COUNT_LAT_6] > 0) lat_top = 6;
    if (values[COUNT_LAT_7] > 0) lat_top = 7;
    if (values[COUNT_LAT_OVER] > 0) begin
      if (values[COUNT_LAT_MAX] < 8) fail(-1, $sformatf("LAT_MAX is %0d although LAT_OVER is %0d", values[COUNT_LAT_MAX], values[COUNT_LAT_OVER]));
    end else if (lat_top > 4 && values[COUNT_LAT_MAX] != lat_top) begin
      fail(-1, $sformatf("LAT_MAX is %0d, but the largest latency bin is %0d", values[COUNT_LAT_MAX], lat_top));
    end else if (lat_top == 4 && (values[COUNT_LAT_MAX] > 4 || values[COUNT_LAT_MAX] == 0)) begin
      fail(-1, $sformatf("LAT_MAX is %0d, but every latency is 4 or fewer", values[COUNT_LAT_MAX]));
    end else if (lat_top == 0 && values[COUNT_LAT_MAX] != 0) begin
      fail(-1, $sformatf("LAT_MAX is %0d without a counted latency", values[COUNT_LAT_MAX]));
    end
  endtask

  // clears every counter while the ports are quiet
  task automatic clear_counters();
    HostOp ops [COUNTERS];
    for (int c = 0; c < COUNTERS; c++)
      ops[c] = host_post({header(HOST_REG_WRITE, 16'h0100 + 16'(c)), random32()}, "counter clear",
                         {status(HOST_REG_WRITE, STATUS_OK, 16'h0100 + 16'(c))});
    host_wait(ops[COUNTERS - 1]);
    model.clear_counters();
    counters_cleared_serial = serial;
  endtask

  // table plan: keys are placed so that no two share an index
  bit index_used [ENTRIES];

  function automatic bit key_free(logic [31:0] key, logic key_type);
    return !index_used[key_hash(key, key_type)];
  endfunction

  function automatic logic [31:0] new_address(int bank = -1);
    logic [31:0] address;
    do begin
      address = random32();
      if (random_chance(50)) address = address & 32'h00FF_FFFF;
    end while (!key_free(address, 1'b1) || (bank >= 0 && key_hash(address, 1'b1) % 4 != bank));
    return address;
  endfunction

  function automatic int new_frame_id(int bank = -1);
    int frame_id;
    do frame_id = random_range(16'h8000, 16'hBFFF);
    while (!key_free(frame_id, 1'b0) || (bank >= 0 && key_hash(frame_id, 1'b0) % 4 != bank));
    return frame_id;
  endfunction

  function automatic HostOp install(logic [31:0] key, logic key_type, logic [7:0] mask, int offset, int length, int increment);
    int index;
    index = key_hash(key, key_type);
    index_used[index] = 1'b1;
    return entry_post(index, make_entry(key, key_type, mask, offset, length, increment));
  endfunction

  // an entry that misses every key of this index but is written, so that its parity is known
  function automatic HostOp install_empty(int index);
    logic [63:0] entry;
    index_used[index] = 1'b1;
    entry = random64();
    entry[63] = 1'b0;
    return entry_post(index, with_parity(entry));
  endfunction

  function automatic logic [7:0] random_mask(int p);
    logic [7:0] mask;
    do mask = 8'(random32()) & ~(8'h01 << p);
    while (mask == 0 || mask == reset_default_mask(p));
    return mask;
  endfunction

  // workload plan: segments of the image per port
  localparam int SEGMENTS = 6;
  localparam int AREA_WORDS = 32;

  logic [31:0] segment_address [PORTS][SEGMENTS];
  int segment_offset [PORTS][SEGMENTS];
  int segment_length [PORTS][SEGMENTS];
  int profinet_id [PORTS][2];
  int profinet_miss [PORTS];
  int area_base [PORTS];

  task automatic plan_workload(int area_stride = 128);
    for (int p = 0; p < PORTS; p++) begin
      int offset;
      area_base[p] = p * area_stride;
      offset = area_base[p] * 8 + random_range(0, 7);
      for (int s = 0; s < SEGMENTS; s++) begin
        segment_address[p][s] = new_address();
        segment_length[p][s] = s < 2 ? random_range(1, 8) : random_range(8, 40);
        segment_offset[p][s] = offset;
        void'(install(segment_address[p][s], 1'b1, random_mask(p), offset, segment_length[p][s], random_range(1, 3)));
        offset += segment_length[p][s] + random_range(0, 6);
        if (offset + 48 > (area_base[p] + AREA_WORDS) * 8) offset = area_base[p] * 8 + random_range(0, 7);
      end
      for (int k = 0; k < 2; k++) begin
        profinet_id[p][k] = new_frame_id();
        void'(install(profinet_id[p][k], 1'b0, random_mask(p), 0, 0, 0));
      end
      profinet_miss[p] = new_frame_id();
      void'(install_empty(key_hash(profinet_miss[p], 1'b0)));
      for (int w = 0; w < AREA_WORDS; w++) void'(image_post(area_base[p] + w, random64()));
    end
  endtask

  // every bank holds entries of the plan
  function automatic void check_banks_used();
    int per_bank [4];
    for (int b = 0; b < 4; b++) per_bank[b] = 0;
    for (int h = 0; h < ENTRIES; h++) if (index_used[h]) per_bank[h % 4]++;
    for (int b = 0; b < 4; b++) if (per_bank[b] == 0) fail(-1, $sformatf("bench plan: no entry in bank %0d", b));
    $display("table entries by bank: %0d %0d %0d %0d", per_bank[0], per_bank[1], per_bank[2], per_bank[3]);
  endfunction

  function automatic int area_words(output int words [$]);
    words.delete();
    for (int p = 0; p < PORTS; p++) for (int w = 0; w < AREA_WORDS; w++) words.push_back(area_base[p] + w);
    return words.size();
  endfunction

  // shared image plan: the segments of all ports lie end to end in one area, so that the words at
  // their borders hold lanes of two or more ports. Every lane has one writer (its port, or the host
  // in lanes that no segment covers), so each read byte has one value whatever the arrival order.
  localparam int SHARED_BASE = 256;
  localparam int HOST_WORDS = 16;

  logic [7:0] port_lanes [IMAGE_WORDS];
  logic [7:0] word_ports [IMAGE_WORDS];
  int shared_last;
  int host_target [$];
  logic [7:0] host_target_lanes [$];

  task automatic plan_shared_image();
    int order [$];
    int offset;
    int last_byte;
    int by_ports [4];

    for (int w = 0; w < IMAGE_WORDS; w++) begin
      port_lanes[w] = '0;
      word_ports[w] = '0;
    end

    // segments of all ports in random order
    for (int i = 0; i < PORTS * SEGMENTS; i++) order.push_back(i);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end

    // segments end to end, gaps left to the host
    offset = SHARED_BASE * 8 + random_range(0, 7);
    foreach (order[i]) begin
      int p;
      int s;
      p = order[i] / SEGMENTS;
      s = order[i] % SEGMENTS;
      segment_address[p][s] = new_address();
      segment_length[p][s] = s < 2 ? random_range(1, 8) : random_range(8, 40);
      segment_offset[p][s] = offset;
      void'(install(segment_address[p][s], 1'b1, random_mask(p), offset, segment_length[p][s], random_range(1, 3)));
      for (int b = offset; b < offset + segment_length[p][s]; b++) begin
        port_lanes[b / 8][b % 8] = 1'b1;
        word_ports[b / 8][p] = 1'b1;
      end
      last_byte = offset + segment_length[p][s] - 1;
      offset = last_byte + 1 + (random_chance(50) ? 0 : random_range(1, 3));
    end
    shared_last = last_byte / 8;

    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 2; k++) begin
        profinet_id[p][k] = new_frame_id();
        void'(install(profinet_id[p][k], 1'b0, random_mask(p), 0, 0, 0));
      end
      profinet_miss[p] = new_frame_id();
      void'(install_empty(key_hash(profinet_miss[p], 1'b0)));
    end
    for (int w = SHARED_BASE; w <= shared_last + HOST_WORDS; w++) void'(image_post(w, random64()));

    // host targets: free lanes of the shared words, then words of the host alone
    host_target.delete();
    host_target_lanes.delete();
    for (int b = 0; b < 4; b++) by_ports[b] = 0;
    for (int w = SHARED_BASE; w <= shared_last; w++) begin
      by_ports[$countones(word_ports[w]) < 3 ? $countones(word_ports[w]) : 3]++;
      if (port_lanes[w] != 8'hFF) begin
        host_target.push_back(w);
        host_target_lanes.push_back(~port_lanes[w]);
      end
    end
    for (int w = shared_last + 1; w <= shared_last + HOST_WORDS; w++) begin
      host_target.push_back(w);
      host_target_lanes.push_back(8'hFF);
    end
    $display("image plan: ports in words 0x%03x to 0x%03x, %0d words of one port, %0d of two, %0d of three or more, %0d with host lanes, %0d host words after them",
             SHARED_BASE, shared_last, by_ports[1], by_ports[2], by_ports[3], host_target.size() - HOST_WORDS, HOST_WORDS);
    if (by_ports[0] != 0) fail(-1, $sformatf("bench plan: %0d word(s) of the shared area without a segment", by_ports[0]));
  endtask

  // host image writes, kept queued for as long as host_writing is set
  bit host_writing;
  HostOp host_writes [$];

  task automatic host_image_writes();
    host_writes.delete();
    while (host_writing) begin
      if (host_queue.size() < 2) begin
        int i;
        logic [7:0] lanes;
        i = random_range(0, host_target.size() - 1);
        lanes = host_target_lanes[i] & 8'(random32());
        if (lanes == 0) lanes = host_target_lanes[i];
        host_writes.push_back(image_post(host_target[i], random64(), lanes));
      end
      if (cycle - host_progress > 1000 && !host_stuck) begin
        fail(-1, "host image writes: the host streams stopped for 1000 cycles");
        host_stuck = 1'b1;
      end
      @(negedge clk);
    end
  endtask

  // words that the frames read or wrote from more than one port
  function automatic void report_sharing(int first_serial);
    logic [7:0] readers [IMAGE_WORDS];
    logic [7:0] writers [IMAGE_WORDS];
    int read_shared;
    int write_shared;
    int read_and_written;
    for (int w = 0; w < IMAGE_WORDS; w++) begin
      readers[w] = '0;
      writers[w] = '0;
    end
    foreach (sent_frames[i]) begin
      if (sent_frames[i].serial < first_serial || sent_frames[i].outcomes.size() == 0) continue;
      foreach (sent_frames[i].outcomes[0].datagrams[k]) begin
        Datagram datagram;
        datagram = sent_frames[i].outcomes[0].datagrams[k];
        foreach (datagram.read_word[r]) readers[datagram.read_word[r]][sent_frames[i].port] = 1'b1;
        foreach (datagram.write_word[r]) writers[datagram.write_word[r]][sent_frames[i].port] = 1'b1;
      end
    end
    read_shared = 0;
    write_shared = 0;
    read_and_written = 0;
    for (int w = 0; w < IMAGE_WORDS; w++) begin
      if ($countones(readers[w]) > 1) read_shared++;
      if ($countones(writers[w]) > 1) write_shared++;
      if (writers[w] != 0 && readers[w] != 0 && !(writers[w] == readers[w] && $countones(readers[w]) == 1))
        read_and_written++;
    end
    $display("image words read by two or more ports %0d, written by two or more %0d, written by one port and read by another %0d",
             read_shared, write_shared, read_and_written);
  endfunction

  // frame generators
  Builder builder = new();

  function automatic Frame other_frame(int p, int length = 0);
    int types [4] = '{16'h0800, 16'h0806, 16'h88CC, 16'h86DD};
    builder.start(p, types[random_range(0, 3)], random_chance(10));
    builder.add_random(length > 0 ? length : random_range(46, 160));
    return builder.frame(p, "other");
  endfunction

  function automatic Frame profinet_frame(int p, int frame_id = -1);
    if (frame_id < 0) frame_id = random_chance(92) ? profinet_id[p][random_range(0, 1)] : profinet_miss[p];
    builder.start(p, ETHERTYPE_PROFINET, random_chance(20));
    builder.profinet(frame_id, random_range(36, 90));
    return builder.frame(p, $sformatf("profinet %04x", frame_id));
  endfunction

  // traffic mode 1 keeps the image predictable across a reset: segments 0 to 2 are only read,
  // and segments 3 to 5 are written whole with the same data every time
  int traffic_mode = 0;

  function automatic Frame ethercat_frame(int p, int datagrams = 0);
    string label;
    if (datagrams == 0) datagrams = random_range(1, 4);
    builder.start(p, ETHERTYPE_ETHERCAT, random_chance(5));
    builder.ethercat_header();
    label = "ethercat";
    for (int k = 0; k < datagrams; k++) begin
      int s;
      int command;
      int length;
      s = random_range(0, SEGMENTS - 1);
      if (traffic_mode == 1) begin
        byte unsigned data [$];
        command = s < 3 ? CMD_LRD : CMD_LWR;
        length = segment_length[p][s];
        for (int i = 0; i < length; i++) data.push_back(8'(37 * p + 11 * s + 3 * i + 1));
        builder.datagram(command, segment_address[p][s], length, k < datagrams - 1, random_range(0, 40), data);
      end else if (random_chance(88)) begin
        command = random_range(CMD_LRD, CMD_LRW);
        length = random_chance(75) ? segment_length[p][s] : random_range(0, segment_length[p][s]);
        builder.datagram(command, segment_address[p][s], length, k < datagrams - 1, random_range(0, 40));
      end else begin
        command = random_chance(50) ? 8'h01 + random_range(0, 8) : 8'h0E;
        length = random_range(0, 24);
        builder.datagram(command, random32(), length, k < datagrams - 1, random_range(0, 40));
      end
      label = {label, $sformatf(" %02x/%0d", command, length)};
    end
    builder.ethercat_length();
    builder.pad();
    return builder.frame(p, label);
  endfunction

  function automatic Frame workload_frame(int p);
    int choice;
    Frame frame;
    choice = random_range(0, 99);
    if (choice < 30) frame = profinet_frame(p);
    else if (choice < 88) frame = ethercat_frame(p);
    else frame = other_frame(p);
    frame.error = random_chance(2);
    return frame;
  endfunction

  // fills a port with back-to-back frames for about the given number of cycles
  task automatic queue_traffic(int p, int cycles, int first_gap);
    int total;
    total = 0;
    while (total < cycles) begin
      Frame frame;
      frame = workload_frame(p);
      frame.gap = total == 0 ? first_gap : 0;
      total += frame.rx.size() + frame.gap;
      rx_queue[p].push_back(frame);
    end
  endtask

  // start of every run
  // The design's assertions are held off until the internal reset has been
  // asserted: registers start unknown, and the reset takes two clock edges to
  // reach them.
  task automatic power_on();
    $assertoff(0, dut);
    rst_n = 1'b0;
    reset_fall = 0;
    resets = 1;
    wait_cycles(6);
    $asserton(0, dut);
    release_reset();
    check_start = reset_rise + 2;
    wait_cycles(3);
  endtask

  task automatic wait_notice();
    int start;
    start = cycle;
    while (expect_notice) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        fail(-1, "no reset notice on host_out");
        expect_notice = 1'b0;
      end
    end
  endtask

  task automatic check_all_judged();
    int missing;
    missing = 0;
    foreach (sent_frames[i]) begin
      Frame frame;
      frame = sent_frames[i];
      if (!frame.dropped && !frame.cut && !frame.judged) begin
        missing++;
        if (missing <= 5)
          fail(frame.port, $sformatf("port %0d frame %0d (%s) was never transmitted whole", frame.port, frame.serial, frame.label));
      end
    end
  endtask

  task automatic finish_run();
    host_drain();
    wait_ports_idle();
    check_all_judged();
    $display("FIGURE cycles %0d", cycle);
    $display("frames judged %0d, bytes checked %0d, host replies %0d, reset notices %0d", frames_judged,
             frames_checked_bytes, replies, notices);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d mismatch(es)", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // frames that start together: each frame starts its gap after the common start
  task automatic send_together(Frame frames [$]);
    wait_sample();
    foreach (frames[i]) rx_queue[frames[i].port].push_back(frames[i]);
    wait_ports_idle();
  endtask

  function automatic Frame datagram_frame(int p, int command, logic [31:0] address, int length,
                                          byte unsigned data [$] = {}, int wkc = 0, bit pad = 1'b0);
    builder.start(p, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(command, address, length, 1'b0, wkc, data);
    builder.ethercat_length();
    if (pad) builder.pad();
    return builder.frame(p, $sformatf("%02x/%0d at %08x", command, length, address));
  endfunction

  function automatic void print_latency();
    $display("latency of lookups and reads, all ports: %0d in 4 cycles or fewer, %0d in 5, %0d in 6, %0d in 7, %0d in 8 or more, largest %0d",
             lat_seen[0], lat_seen[1], lat_seen[2], lat_seen[3], lat_seen[4], lat_max_seen);
  endfunction

  // sustained workload
  task automatic run_workload();
    int words [$];
    int duration;
    int latency_max;
    int at_line_rate;
    int first_serial;
    int start_cycle;
    int end_cycle;
    int in_window;
    int in_shared;
    int reply_max;
    watchdog_cycles = 40000;
    if (!$value$plusargs("duration=%d", duration)) duration = 6000;
    plan_shared_image();
    check_banks_used();
    host_drain();
    for (int p = 0; p < PORTS; p++) set_default_mask(p, random_mask(p));
    set_enable(1'b1);
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    start_cycle = cycle;
    first_serial = serial;
    for (int p = 0; p < PORTS; p++) queue_traffic(p, duration, random_range(0, 200));
    host_writing = 1'b1;
    fork
      host_image_writes();
    join_none
    wait_ports_idle();
    host_writing = 1'b0;
    end_cycle = cycle;
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    host_drain();

    // host writes that the block took during the traffic
    in_window = 0;
    in_shared = 0;
    reply_max = 0;
    foreach (host_writes[i]) begin
      HostOp op;
      op = host_writes[i];
      if (!op.done) continue;
      if (op.reply_cycle - op.last_cycle > reply_max) reply_max = op.reply_cycle - op.last_cycle;
      if (op.last_cycle < start_cycle || op.last_cycle > end_cycle) continue;
      in_window++;
      if (port_lanes[op.words[0][11:0]] != 0) in_shared++;
    end
    $display("host image writes during the traffic %0d, %0d of them in words of the ports, longest reply %0d cycles after the last request word",
             in_window, in_shared, reply_max);
    if (in_window == 0 || in_shared == 0)
      fail(-1, $sformatf("host image writes during the traffic %0d, in words of the ports %0d", in_window, in_shared));
    report_sharing(first_serial);

    for (int w = SHARED_BASE; w <= shared_last + HOST_WORDS; w++) words.push_back(w);
    check_image(words);
    check_counters();
    latency_max = lat_max_seen;
    at_line_rate = 0;
    for (int p = 0; p < PORTS; p++) if (port_errors[p] == 0) at_line_rate++;
    if (late_seen != 0) at_line_rate = 0;
    print_latency();
    $display("LATE %0d", late_seen);
    $display("FIGURE access_latency_max %0d", latency_max);
    $display("FIGURE ports_at_line_rate %0d", at_line_rate);
  endtask

  // all ports in step on bank 0
  task automatic run_instep();
    logic [31:0] read_address [PORTS][3];
    logic [31:0] write_address [PORTS];
    int frame_id [PORTS];
    int read_word [PORTS][3];
    int write_word [PORTS];
    byte unsigned write_data [PORTS][$];
    int words [$];
    int late_total;
    watchdog_cycles = 20000;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 3; k++) begin
        read_word[p][k] = 12'h800 + 4 * (4 * p + k);
        read_address[p][k] = new_address(0);
        void'(install(read_address[p][k], 1'b1, random_mask(p), 8 * read_word[p][k], 8, random_range(1, 3)));
        void'(image_post(read_word[p][k], random64()));
        words.push_back(read_word[p][k]);
      end
      write_word[p] = 12'h800 + 4 * (4 * p + 3);
      write_address[p] = new_address(0);
      void'(install(write_address[p], 1'b1, random_mask(p), 8 * write_word[p], 8, random_range(1, 3)));
      void'(image_post(write_word[p], random64()));
      words.push_back(write_word[p]);
      for (int i = 0; i < 8; i++) write_data[p].push_back(8'(random32()));
      frame_id[p] = new_frame_id(0);
      void'(install(frame_id[p], 1'b0, random_mask(p), 0, 0, 0));
    end
    set_enable(1'b1);
    host_drain();

    for (int f = 0; f < 14; f++) begin
      wait_sample();
      for (int p = 0; p < PORTS; p++) begin
        Frame frame;
        if (f % 5 == 4) begin
          builder.start(p, ETHERTYPE_PROFINET);
          builder.profinet(frame_id[p], 40);
          frame = builder.frame(p, "profinet in step");
        end else begin
          builder.start(p, ETHERTYPE_ETHERCAT);
          builder.ethercat_header();
          for (int k = 0; k < 3; k++) begin
            byte unsigned data [$];
            logic [63:0] image_word;
            image_word = model.word(read_word[p][k]);
            for (int i = 0; i < 8; i++) data.push_back(image_word[8*i +: 8] ^ 8'(random_range(1, 255)));
            builder.datagram(CMD_LRD, read_address[p][k], 8, 1'b1, random_range(0, 200), data);
          end
          builder.datagram(CMD_LWR, write_address[p], 8, 1'b0, random_range(0, 200), write_data[p]);
          builder.ethercat_length();
          frame = builder.frame(p, "three reads and a write in step");
        end
        frame.tolerant = 1'b1;
        frame.uncertain_writes = 1'b1;
        rx_queue[p].push_back(frame);
      end
    end
    wait_ports_idle();
    check_image(words);
    check_counters(1'b1);
    print_latency();
    $display("late accesses in step: LATE %0d, the frames show %0d to %0d", late_seen, late_low, late_high);
  endtask

  // short LRW datagrams at image offset 7 mod 8
  logic [31:0] short_address [PORTS][2];

  function automatic Frame short_frame(int p, int datagrams, int command = CMD_LRW);
    string label;
    builder.start(p, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    label = "short";
    for (int k = 0; k < datagrams; k++) begin
      int s;
      s = random_range(0, 1);
      builder.datagram(command, short_address[p][s], s + 1, k < datagrams - 1, random_range(0, 100));
      label = {label, $sformatf(" %0d", s + 1)};
    end
    builder.ethercat_length();
    builder.pad();
    return builder.frame(p, label);
  endfunction

  task automatic run_short();
    int words [$];
    watchdog_cycles = 30000;
    plan_workload();
    for (int p = 0; p < PORTS; p++) begin
      int word;
      word = area_base[p] + 40 + p;
      for (int s = 0; s < 2; s++) begin
        short_address[p][s] = new_address();
        void'(install(short_address[p][s], 1'b1, random_mask(p), 8 * (word + 2 * s) + 7, s + 1, 3));
      end
      for (int w = word; w < word + 4; w++) begin
        void'(image_post(w, random64()));
        words.push_back(w);
      end
    end
    set_enable(1'b1);
    host_drain();

    // each port alone
    for (int p = 0; p < PORTS; p++) begin
      Frame frames [$];
      builder.start(p, ETHERTYPE_ETHERCAT);
      builder.ethercat_header();
      builder.datagram(CMD_LRW, short_address[p][0], 1, 1'b0, 7);
      builder.ethercat_length();
      builder.pad();
      frames.push_back(builder.frame(p, "one byte LRW alone"));
      builder.start(p, ETHERTYPE_ETHERCAT);
      builder.ethercat_header();
      builder.datagram(CMD_LRW, short_address[p][1], 2, 1'b0, 9);
      builder.ethercat_length();
      builder.pad();
      frames.push_back(builder.frame(p, "two byte LRW alone"));
      frames.push_back(short_frame(p, 4));
      frames.push_back(short_frame(p, 6));
      frames.push_back(short_frame(p, 3, CMD_LWR));
      frames.push_back(short_frame(p, 3, CMD_LRD));
      foreach (frames[i]) frames[i].gap = 3;
      foreach (frames[i]) rx_queue[p].push_back(frames[i]);
      wait_ports_idle();
    end

    // one byte lane per port in words shared by all ports: the result does not depend on the
    // order of the ports, so a merge or forwarding fault shows as another port's lane changed
    begin
      logic [31:0] lane_address [PORTS][8];
      int shared [8];
      for (int k = 0; k < 8; k++) begin
        shared[k] = 12'hA00 + 8 * k + k % 4;
        void'(image_post(shared[k], random64()));
        words.push_back(shared[k]);
      end
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 8; k++) begin
          lane_address[p][k] = new_address();
          void'(install(lane_address[p][k], 1'b1, random_mask(p), 8 * shared[k] + p, 1, random_range(1, 3)));
        end
      host_drain();
      wait_sample();
      for (int p = 0; p < PORTS; p++) begin
        int total;
        total = 0;
        while (total < 2500) begin
          Frame frame;
          int count;
          string label;
          count = random_range(1, 4);
          label = "shared lanes";
          builder.start(p, ETHERTYPE_ETHERCAT);
          builder.ethercat_header();
          for (int d = 0; d < count; d++) begin
            int k;
            int command;
            k = random_range(0, 7);
            command = random_range(CMD_LRD, CMD_LRW);
            builder.datagram(command, lane_address[p][k], 1, d < count - 1 || random_chance(30), random_range(0, 50));
            if (d == count - 1 && builder.bytes[builder.bytes.size() - 6] & 8'h80) begin
              builder.datagram(CMD_LRD, lane_address[p][k], 1, 1'b0, random_range(0, 50));
              label = {label, " and a read"};
            end
            label = {label, $sformatf(" %0d/%02x", k, command)};
          end
          builder.ethercat_length();
          builder.pad(random_range(60, 110));
          frame = builder.frame(p, label);
          frame.gap = total == 0 ? random_range(0, 60) : 0;
          total += frame.rx.size() + frame.gap;
          rx_queue[p].push_back(frame);
        end
      end
      wait_ports_idle();
    end

    // ports 0 and 1 under the workload of the other ports
    wait_sample();
    for (int p = 2; p < PORTS; p++) queue_traffic(p, 3000, random_range(0, 150));
    for (int p = 0; p < 2; p++) begin
      int total;
      total = 0;
      while (total < 3000) begin
        Frame frame;
        frame = random_chance(70) ? short_frame(p, random_range(2, 8)) : workload_frame(p);
        frame.gap = total == 0 ? random_range(0, 40) : 0;
        total += frame.rx.size() + frame.gap;
        rx_queue[p].push_back(frame);
      end
    end
    wait_ports_idle();
    void'(area_words(words));
    for (int p = 0; p < PORTS; p++) for (int w = area_base[p] + 40 + p; w < area_base[p] + 44 + p; w++) words.push_back(w);
    for (int k = 0; k < 8; k++) words.push_back(12'hA00 + 8 * k + k % 4);
    check_image(words);
    check_counters();
    print_latency();
  endtask

  // ordering cases; frames are judged here from what they transmitted
  function automatic logic [63:0] seen_word(Frame frame, int first);
    logic [63:0] value;
    for (int i = 0; i < 8; i++) value[8*i +: 8] = frame.seen[first + i];
    return value;
  endfunction

  function automatic logic [15:0] seen_wkc(Frame frame, int position);
    return {frame.seen[position + 1], frame.seen[position]};
  endfunction

  function automatic logic [15:0] received_wkc(Frame frame, int position);
    return {frame.rx[position + 1], frame.rx[position]};
  endfunction

  // a custom frame with one datagram: data at byte 26, working counter after it
  function automatic Frame custom_frame(int p, int command, logic [31:0] address, int length, byte unsigned data [$], int gap);
    Frame frame;
    if (gap < 0) fail(-1, "bench schedule: negative gap");
    frame = datagram_frame(p, command, address, length, data, random_range(0, 1000));
    frame.custom = 1'b1;
    frame.precomputed = 1'b1;
    frame.gap = gap;
    return frame;
  endfunction

  function automatic void check_custom(Frame frame, int length, int increment, logic [7:0] mask, string name);
    int p;
    p = frame.port;
    if (!frame.judged) begin
      fail(p, $sformatf("%s: frame on port %0d was not transmitted", name, p));
      return;
    end
    if (seen_wkc(frame, 26 + length) != received_wkc(frame, 26 + length) + 16'(increment))
      fail(p, $sformatf("%s: port %0d working counter %04x, expected %04x", name, p, seen_wkc(frame, 26 + length),
                        received_wkc(frame, 26 + length) + 16'(increment)));
    if (frame.seen_mask != mask) fail(p, $sformatf("%s: port %0d egress mask %02x, expected %02x", name, p, frame.seen_mask, mask));
    for (int i = 0; i < 26; i++)
      if (frame.seen[i] != frame.rx[i]) fail(p, $sformatf("%s: port %0d header byte %0d changed", name, p, i));
  endfunction

  function automatic void word_to_bytes(logic [63:0] value, output byte unsigned data [$]);
    data.delete();
    for (int i = 0; i < 8; i++) data.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [63:0] distinct_word(logic [63:0] a, logic [63:0] b = 64'h0, logic [63:0] c = 64'h0);
    logic [63:0] value;
    for (int i = 0; i < 8; i++) begin
      logic [7:0] lane;
      do lane = 8'(random32());
      while (lane == a[8*i +: 8] || lane == b[8*i +: 8] || lane == c[8*i +: 8]);
      value[8*i +: 8] = lane;
    end
    return value;
  endfunction

  task automatic read_word_now(int index, output logic [63:0] value);
    HostOp op;
    op = image_check_post(index);
    host_wait(op);
    value = 'x;
    if (op.reply.size() == 3 && op.reply[0] == status(HOST_IMAGE_READ, STATUS_OK, 16'(index))) value = {op.reply[2], op.reply[1]};
    else fail(-1, $sformatf("image read of word 0x%03x failed", index));
  endtask

  // design review R2: P0 writes X while P1 reads X, then P1 writes X and P2 reads X
  task automatic ordering_r2();
    int x;
    logic [31:0] address [3];
    logic [7:0] mask [3];
    logic [63:0] old_word;
    logic [63:0] p0_word;
    logic [7:0] p1_byte;
    logic [63:0] after_both;
    logic [63:0] p1_only;
    int saw_p1 [int][$];
    int p1_after_p0;
    int p2_after_p1;
    x = 12'hC00;
    p1_after_p0 = 0;
    p2_after_p1 = 0;
    address[0] = new_address(1);
    address[1] = new_address(2);
    address[2] = new_address(3);
    for (int p = 0; p < 3; p++) mask[p] = random_mask(p);
    void'(install(address[0], 1'b1, mask[0], 8 * x, 8, 1));
    void'(install(address[1], 1'b1, mask[1], 8 * x + 7, 1, 3));
    void'(install(address[2], 1'b1, mask[2], 8 * x, 8, 1));
    old_word = random64();
    p0_word = distinct_word(old_word);
    do p1_byte = 8'(random32());
    while (p1_byte == old_word[63:56] || p1_byte == p0_word[63:56]);
    after_both = {p1_byte, p0_word[55:0]};
    p1_only = {p1_byte, old_word[55:0]};
    host_drain();
    for (int d0 = -14; d0 <= -3; d0++) begin
      for (int d2 = -1; d2 <= 8; d2++) begin
        Frame frames [$];
        byte unsigned data [$];
        logic [63:0] final_word;
        logic [7:0] p1_got;
        logic [63:0] p2_got;
        bit with_p0;
        with_p0 = d0 < -3;
        void'(image_post(x, old_word));
        host_drain();
        word_to_bytes(p0_word, data);
        if (with_p0) frames.push_back(custom_frame(0, CMD_LWR, address[0], 8, data, 20 + d0));
        frames.push_back(custom_frame(1, CMD_LRW, address[1], 1, {p1_byte}, 20));
        frames.push_back(custom_frame(2, CMD_LRD, address[2], 8, no_bytes, 20 + d2));
        send_together(frames);
        read_word_now(x, final_word);
        if (with_p0) check_custom(frames[0], 8, 1, mask[0], "R2 writer");
        check_custom(frames[with_p0], 1, 3, mask[1], "R2 read and write");
        check_custom(frames[with_p0 + 1], 8, 1, mask[2], "R2 reader");
        p1_got = frames[with_p0].seen[26];
        p2_got = seen_word(frames[with_p0 + 1], 26);
        if (!with_p0) begin
          if (p1_got != old_word[63:56] || final_word != p1_only || !(is_any(p2_got, {old_word, p1_only})))
            fail(1, $sformatf("R2 without P0, P2 at %0d: P1 read %02x, P2 read %016x, word %016x", d2, p1_got, p2_got, final_word));
          saw_p1[d2].push_back(p2_got == p1_only);
          continue;
        end
        if (!(is_any(p1_got, {old_word[63:56], p0_word[63:56]})) || !(is_any(final_word, {after_both, p0_word})) ||
            !(is_any(p2_got, {old_word, p0_word, p1_only, after_both})))
          fail(1, $sformatf("R2 P0 at %0d, P2 at %0d: P1 read %02x, P2 read %016x, word %016x; not a result of any order",
                            d0, d2, p1_got, p2_got, final_word));
        else if (p1_got == p0_word[63:56] && final_word != after_both)
          fail(1, $sformatf("R2 P0 at %0d: P1 read the word after P0's write, but its own write came first", d0));
        else if (final_word == after_both && p2_got == p1_only)
          fail(2, $sformatf("R2 P0 at %0d, P2 at %0d: P2 read P1's write without P0's, which came before it", d0, d2));
        if (final_word == after_both) saw_p1[d2].push_back(p2_got == after_both);
        if (p1_got == p0_word[63:56]) p1_after_p0++;
        if ($test$plusargs("trace_r2")) $display("R2 P0 %0d P2 %0d: P1 read %02x, P2 read %016x, word %016x", d0, d2, p1_got, p2_got, final_word);
        if (p2_got == after_both) p2_after_p1++;
      end
    end
    foreach (saw_p1[d2]) begin
      for (int i = 1; i < saw_p1[d2].size(); i++)
        if (saw_p1[d2][i] != saw_p1[d2][0])
          fail(2, $sformatf("R2: P2's read at offset %0d sees P1's write in some cases and not in others; the order of P1's write and P2's read depends on P0",
                            d2));
    end
    $display("ordering R2: %0d offsets of P2 compared; P1 read after P0's write in %0d cases, P2 read after both writes in %0d",
             saw_p1.num(), p1_after_p0, p2_after_p1);
  endtask

  // two ports writing one word in one cycle, and two readers at a sweep of offsets
  task automatic ordering_two_writers();
    int y;
    logic [31:0] address [PORTS];
    logic [7:0] mask [PORTS];
    logic [63:0] old_word;
    logic [63:0] data3;
    logic [63:0] data4;
    logic [63:0] both;
    bit split_seen;
    y = 12'hC04;
    address[3] = new_address(1);
    address[4] = new_address(2);
    address[2] = new_address(3);
    address[5] = new_address(0);
    for (int p = 2; p < 6; p++) mask[p] = random_mask(p);
    void'(install(address[3], 1'b1, mask[3], 8 * y + 2, 4, 1));
    void'(install(address[4], 1'b1, mask[4], 8 * y + 4, 4, 1));
    void'(install(address[2], 1'b1, mask[2], 8 * y, 8, 1));
    void'(install(address[5], 1'b1, mask[5], 8 * y, 8, 1));
    old_word = random64();
    data3 = distinct_word(old_word);
    data4 = distinct_word(old_word, data3 << 16);
    both = old_word;
    both[47:16] = data3[31:0];
    both[63:32] = data4[31:0];
    split_seen = 1'b0;
    host_drain();
    for (int d = -6; d <= 14; d++) begin
      Frame frames [$];
      byte unsigned data [$];
      logic [63:0] final_word;
      logic [63:0] got2;
      logic [63:0] got5;
      void'(image_post(y, old_word));
      host_drain();
      word_to_bytes(data3, data);
      frames.push_back(custom_frame(3, CMD_LWR, address[3], 4, data, 8));
      word_to_bytes(data4, data);
      frames.push_back(custom_frame(4, CMD_LWR, address[4], 4, data, 8));
      frames.push_back(custom_frame(2, CMD_LRD, address[2], 8, no_bytes, 8 + d));
      frames.push_back(custom_frame(5, CMD_LRD, address[5], 8, no_bytes, 8 + d));
      send_together(frames);
      read_word_now(y, final_word);
      check_custom(frames[0], 4, 1, mask[3], "writer P3");
      check_custom(frames[1], 4, 1, mask[4], "writer P4");
      check_custom(frames[2], 8, 1, mask[2], "reader P2");
      check_custom(frames[3], 8, 1, mask[5], "reader P5");
      got2 = seen_word(frames[2], 26);
      got5 = seen_word(frames[3], 26);
      if (final_word != both)
        fail(4, $sformatf("two writers in one cycle: word %016x, expected %016x (P3 then P4)", final_word, both));
      if (!(is_any(got2, {old_word, both})) || !(is_any(got5, {old_word, both})))
        fail(2, $sformatf("two writers, readers at %0d: P2 read %016x, P5 read %016x; expected %016x or %016x",
                          d, got2, got5, old_word, both));
      if (got2 == both && got5 == old_word)
        fail(5, $sformatf("two writers, readers at %0d: P2 saw both writes but P5, arriving with it, saw none", d));
      if (got2 == old_word && got5 == both) split_seen = 1'b1;
    end
    if (!split_seen)
      fail(2, "two writers: no offset put P2 before and P5 after the writes of the same cycle");
  endtask

  // two ports exchange data through LRW on one word
  task automatic ordering_exchange();
    int z;
    logic [31:0] address [2];
    logic [7:0] mask [2];
    logic [63:0] old_word;
    logic [63:0] data0;
    logic [63:0] data1;
    z = 12'hC08;
    address[0] = new_address(1);
    address[1] = new_address(2);
    for (int p = 0; p < 2; p++) mask[p] = random_mask(p);
    void'(install(address[0], 1'b1, mask[0], 8 * z, 8, 3));
    void'(install(address[1], 1'b1, mask[1], 8 * z, 8, 3));
    old_word = random64();
    data0 = distinct_word(old_word);
    data1 = distinct_word(old_word, data0);
    host_drain();
    for (int d = -12; d <= 12; d++) begin
      Frame frames [$];
      byte unsigned data [$];
      logic [63:0] final_word;
      logic [63:0] got0;
      logic [63:0] got1;
      void'(image_post(z, old_word));
      host_drain();
      word_to_bytes(data0, data);
      frames.push_back(custom_frame(0, CMD_LRW, address[0], 8, data, 14));
      word_to_bytes(data1, data);
      frames.push_back(custom_frame(1, CMD_LRW, address[1], 8, data, 14 + d));
      send_together(frames);
      read_word_now(z, final_word);
      check_custom(frames[0], 8, 3, mask[0], "exchange P0");
      check_custom(frames[1], 8, 3, mask[1], "exchange P1");
      got0 = seen_word(frames[0], 26);
      got1 = seen_word(frames[1], 26);
      if (!(is_any(got0, {old_word, data1})) || !(is_any(got1, {old_word, data0})) || !(is_any(final_word, {data0, data1})) ||
          (got0 == data1 && (got1 != old_word || final_word != data0)) ||
          (got1 == data0 && (got0 != old_word || final_word != data1)))
        fail(0, $sformatf("LRW exchange at %0d: P0 read %016x, P1 read %016x, word %016x; not a result of any order",
                          d, got0, got1, final_word));
    end
  endtask

  // host and port on one word, and on one entry
  task automatic ordering_host();
    int v;
    int u;
    logic [31:0] read_address;
    logic [31:0] write_address;
    logic [31:0] lookup_address;
    logic [7:0] read_mask;
    logic [7:0] write_mask;
    logic [63:0] old_word;
    logic [63:0] host_word;
    logic [63:0] merged;
    logic [63:0] port_word;
    logic [63:0] entry_old;
    logic [63:0] entry_new;
    int entry_index;
    int switches;
    bit previous_new;
    v = 12'hC09;
    u = 12'hC0A;
    read_address = new_address(2);
    write_address = new_address(3);
    read_mask = random_mask(0);
    write_mask = random_mask(1);
    void'(install(read_address, 1'b1, read_mask, 8 * v, 8, 1));
    void'(install(write_address, 1'b1, write_mask, 8 * u, 8, 1));
    old_word = random64();
    host_word = distinct_word(old_word);
    merged = old_word;
    for (int i = 0; i < 8; i++) if (8'h5A & (1 << i)) merged[8*i +: 8] = host_word[8*i +: 8];
    host_drain();

    // port read during a host image write
    switches = 0;
    for (int h = -2; h <= 24; h++) begin
      Frame frames [$];
      logic [63:0] got;
      logic [63:0] final_word;
      HostOp op;
      void'(image_post(v, old_word));
      host_drain();
      frames.push_back(custom_frame(0, CMD_LRD, read_address, 8, no_bytes, 4));
      wait_sample();
      rx_queue[0].push_back(frames[0]);
      wait_cycles(4 + h);
      op = host_post({header(HOST_IMAGE_WRITE, 16'(v), 8'h5A), host_word[31:0], host_word[63:32]}, "image write during a read",
                     {status(HOST_IMAGE_WRITE, STATUS_OK, 16'(v))});
      model.set_word(v, host_word, 8'h5A);
      host_wait(op);
      wait_ports_idle();
      read_word_now(v, final_word);
      check_custom(frames[0], 8, 1, read_mask, "port read during a host write");
      got = seen_word(frames[0], 26);
      if (final_word != merged) fail(-1, $sformatf("host write %0d cycles after the frame: word %016x, expected %016x", h, final_word, merged));
      if (!(is_any(got, {old_word, merged})))
        fail(0, $sformatf("port read during a host write at %0d: read %016x, expected %016x or %016x whole", h, got, old_word, merged));
      if (h > -2 && (got == merged) != previous_new) switches++;
      previous_new = got == merged;
    end
    if (switches > 1) fail(0, "port read during a host write: the result changes more than once along the sweep");

    // host read during a port write
    switches = 0;
    for (int h = -2; h <= 24; h++) begin
      Frame frames [$];
      byte unsigned data [$];
      logic [63:0] got;
      HostOp op;
      void'(image_post(u, old_word));
      host_drain();
      port_word = distinct_word(old_word);
      word_to_bytes(port_word, data);
      frames.push_back(custom_frame(1, CMD_LWR, write_address, 8, data, 4));
      wait_sample();
      rx_queue[1].push_back(frames[0]);
      wait_cycles(4 + h);
      op = image_check_post(u);
      host_wait(op);
      wait_ports_idle();
      model.set_word(u, port_word);
      check_custom(frames[0], 8, 1, write_mask, "port write during a host read");
      if (op.reply.size() != 3 || op.reply[0] != status(HOST_IMAGE_READ, STATUS_OK, 16'(u)))
        fail(1, $sformatf("host read during a port write at %0d: reply of %0d word(s) starting %08x", h, op.reply.size(),
                          op.reply.size() > 0 ? op.reply[0] : 32'h0));
      got = {op.reply[2], op.reply[1]};
      if (!(is_any(got, {old_word, port_word})))
        fail(1, $sformatf("host read during a port write at %0d: read %016x, expected %016x or %016x whole", h, got, old_word, port_word));
      if (h > -2 && (got == port_word) != previous_new) switches++;
      previous_new = got == port_word;
      check_image({u});
    end
    if (switches > 1) fail(1, "host read during a port write: the result changes more than once along the sweep");

    // lookup during a host entry write: the frame follows the old or the new entry whole
    lookup_address = new_address(3);
    entry_index = key_hash(lookup_address, 1'b1);
    index_used[entry_index] = 1'b1;
    entry_old = make_entry(lookup_address, 1'b1, random_mask(2), 8 * v, 8, 1);
    entry_new = make_entry(lookup_address, 1'b1, random_mask(2), 8 * u, 8, 2);
    while (entry_new[40:33] == entry_old[40:33]) entry_new = make_entry(lookup_address, 1'b1, random_mask(2), 8 * u, 8, 2);
    void'(image_post(v, random64()));
    void'(image_post(u, distinct_word(model.word(v))));
    for (int h = -2; h <= 24; h++) begin
      Frame frame;
      Model old_table;
      Model new_table;
      HostOp op;
      void'(entry_post(entry_index, entry_old));
      host_drain();
      builder.start(2, ETHERTYPE_ETHERCAT);
      builder.ethercat_header();
      builder.datagram(CMD_LRD, lookup_address, 8, 1'b0, random_range(0, 100));
      builder.ethercat_length();
      frame = builder.frame(2, $sformatf("lookup during an entry write at %0d", h));
      old_table = model.copy();
      new_table = model.copy();
      new_table.set_entry(entry_index, entry_new);
      frame.outcomes.push_back(old_table.process(frame));
      frame.outcomes.push_back(new_table.process(frame));
      frame.precomputed = 1'b1;
      frame.gap = 4;
      wait_sample();
      rx_queue[2].push_back(frame);
      wait_cycles(h + 4);
      op = entry_post(entry_index, entry_new);
      host_wait(op);
      wait_ports_idle();
    end
  endtask

  task automatic run_ordering();
    watchdog_cycles = 50000;
    set_enable(1'b1);
    ordering_r2();
    ordering_two_writers();
    ordering_exchange();
    ordering_host();
    begin
      int values [COUNTERS];
      read_counters(values);
      if (values[COUNT_LATE] != 0) fail(-1, $sformatf("LATE is %0d after the ordering cases", values[COUNT_LATE]));
      if (values[COUNT_MISSES] != 0) fail(-1, $sformatf("MISSES is %0d after the ordering cases", values[COUNT_MISSES]));
    end
    ordering_entries();
    host_against_ports();
    clear_counters();
    for (int bank = 0; bank < 2; bank++) host_behind_ports(bank);
    check_counters();
  endtask

  // groups of two to five ports on the words of one bank: each port has a role in a template, and
  // every bank runs a group through the same cases at once. Outcomes follow from the arrival order
  // alone, and the eight port pipelines are alike, so groups whose ports rise (or fall) with the role
  // must see the same outcome in every case; groups are compared with the first of their kind.
  localparam int GROUP_ROLES = 5;
  localparam int GROUP_STEPS = 2;
  localparam int GROUP_TEMPLATES = 9;
  localparam int GROUP_WORDS = 4;

  class GroupStep;
    int command;
    int word;
    int lane;
    int length;
    int entry_bank;
  endclass

  class GroupTemplate;
    string name;
    int roles;
    int count [GROUP_ROLES];
    GroupStep steps [GROUP_ROLES][GROUP_STEPS];
  endclass

  class GroupCase;
    int template_index;
    int offset [GROUP_ROLES];
    int suffix [GROUP_ROLES];
    Frame frames [BANKS][GROUP_ROLES];
    logic [63:0] data [BANKS][GROUP_ROLES][GROUP_STEPS];
  endclass

  GroupTemplate group_templates [$];
  logic [31:0] group_key [BANKS][GROUP_TEMPLATES][GROUP_ROLES][GROUP_STEPS];
  logic [63:0] group_entry [BANKS][GROUP_TEMPLATES][GROUP_ROLES][GROUP_STEPS];
  logic [31:0] group_suffix_key [BANKS][2];
  logic [63:0] group_suffix_entry [BANKS][2];
  int group_word [BANKS][GROUP_WORDS];
  logic [63:0] group_values [BANKS][GROUP_WORDS][$];
  string group_reference [string];
  int group_trace = 0;

  // bytes that a lane may hold before the next case: those of the last case that wrote it; one set
  // for making write data as cases are queued, one for naming what reads show as cases are checked
  byte unsigned group_recent [BANKS][GROUP_WORDS][8][$];
  byte unsigned group_checked [BANKS][GROUP_WORDS][8][$];
  string group_checked_label [BANKS][GROUP_WORDS][8][$];

  // entry_bank places the step's entry that many banks further on, so that its lookup meets no other
  function automatic GroupStep group_step(int command, int word, int lane, int length, int entry_bank = 0);
    GroupStep step;
    step = new();
    step.command = command;
    step.word = word;
    step.lane = lane;
    step.length = length;
    step.entry_bank = entry_bank;
    return step;
  endfunction

  function automatic int group_template(string name, GroupStep steps [$], int roles_of [$]);
    GroupTemplate template;
    template = new();
    template.name = name;
    template.roles = 0;
    for (int r = 0; r < GROUP_ROLES; r++) template.count[r] = 0;
    foreach (steps[i]) begin
      template.steps[roles_of[i]][template.count[roles_of[i]]] = steps[i];
      template.count[roles_of[i]]++;
      if (roles_of[i] + 1 > template.roles) template.roles = roles_of[i] + 1;
    end
    group_templates.push_back(template);
    return group_templates.size() - 1;
  endfunction

  // an EtherCAT key whose table index is given
  function automatic logic [31:0] key_at(int index);
    logic [31:0] key;
    key = random32();
    key[10:0] = 11'(index) ^ key[21:11] ^ {key[31:22], 1'b1};
    if (key_hash(key, 1'b1) != 11'(index)) fail(-1, $sformatf("bench plan: key %08x does not hash to 0x%03x", key, index));
    index_used[index] = 1'b1;
    return key;
  endfunction

  function automatic int free_row(int bank);
    int row;
    do row = random_range(0, 511);
    while (index_used[4 * row + bank]);
    return row;
  endfunction

  function automatic logic [7:0] group_mask();
    logic [7:0] mask;
    do mask = 8'(random32());
    while (mask == 0 || mask == 8'hFF || $countones(mask) == 7);
    return mask;
  endfunction

  function automatic bit step_reads(GroupStep step);
    return step.length > 0 && (step.command == CMD_LRD || step.command == CMD_LRW);
  endfunction

  function automatic bit step_writes(GroupStep step);
    return step.length > 0 && (step.command == CMD_LWR || step.command == CMD_LRW);
  endfunction

  function automatic logic [7:0] step_lanes(GroupStep step);
    return 8'(((1 << step.length) - 1) << step.lane);
  endfunction

  // requests that a role's frame sends to its bank, without the datagram that sets the queue slots
  function automatic int group_requests(GroupTemplate template, int role);
    int count;
    count = 0;
    for (int i = 0; i < template.count[role]; i++)
      count += (template.steps[role][i].entry_bank == 0) + step_reads(template.steps[role][i]) + step_writes(template.steps[role][i]);
    return count;
  endfunction

  task automatic plan_groups();
    int row_x;
    int row_w;
    int sram_x;
    // x and y share a row in the two image SRAMs, w is x's neighbour row in x's SRAM, and v is only
    // read, by the datagram at the end of a frame that sets the queue slots of the next case
    row_x = 9'h1FF;
    row_w = row_x ^ (1 << random_range(0, 8));
    sram_x = random_range(0, 1);
    for (int b = 0; b < BANKS; b++) begin
      group_word[b][0] = 8 * row_x + 4 * sram_x + b;
      group_word[b][1] = 8 * row_x + 4 * (1 - sram_x) + b;
      group_word[b][2] = 8 * row_w + 4 * sram_x + b;
      group_word[b][3] = 8 * free_row(b) + 4 * random_range(0, 1) + b;
      for (int w = 0; w < GROUP_WORDS; w++) begin
        void'(image_post(group_word[b][w], random64()));
        group_values[b][w].delete();
        group_values[b][w].push_back(model.word(group_word[b][w]));
      end
      // the zero-length lookup that sets the queue slots reads the table row of x and y
      group_suffix_key[b][0] = key_at(4 * row_x + b);
      group_suffix_key[b][1] = key_at(4 * free_row(b) + b);
      for (int k = 0; k < 2; k++) begin
        group_suffix_entry[b][k] = make_entry(group_suffix_key[b][k], 1'b1, group_mask(), 8 * group_word[b][3] + k, 1, random_range(1, 3));
        void'(entry_post(key_hash(group_suffix_key[b][k], 1'b1), group_suffix_entry[b][k]));
      end
      foreach (group_templates[t])
        for (int role = 0; role < group_templates[t].roles; role++)
          for (int i = 0; i < group_templates[t].count[role]; i++) begin
            GroupStep step;
            logic [31:0] key;
            step = group_templates[t].steps[role][i];
            key = key_at(4 * free_row((b + step.entry_bank) % 4) + (b + step.entry_bank) % 4);
            group_key[b][t][role][i] = key;
            group_entry[b][t][role][i] = make_entry(key, 1'b1, group_mask(), 8 * group_word[b][step.word] + step.lane,
                                                    step.length, random_range(1, 3));
            void'(entry_post(key_hash(key, 1'b1), group_entry[b][t][role][i]));
          end
      host_drain();
    end
  endtask

  function automatic void group_recent_from_values();
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < GROUP_WORDS; w++)
        for (int k = 0; k < 8; k++) begin
          group_recent[b][w][k].delete();
          group_checked[b][w][k].delete();
          group_checked_label[b][w][k].delete();
          for (int v = 0; v < group_values[b][w].size(); v++) begin
            group_recent[b][w][k].push_back(group_values[b][w][v][8*k +: 8]);
            group_checked[b][w][k].push_back(group_values[b][w][v][8*k +: 8]);
            group_checked_label[b][w][k].push_back("o");
          end
        end
  endfunction

  // lanes written in a case hold one of its writes before the next case
  function automatic void group_lanes_written(int bank, GroupCase group, bit checked);
    GroupTemplate template;
    bit cleared [GROUP_WORDS][8];
    template = group_templates[group.template_index];
    for (int w = 0; w < GROUP_WORDS; w++) for (int k = 0; k < 8; k++) cleared[w][k] = 1'b0;
    for (int r = 0; r < template.roles; r++)
      for (int i = 0; i < template.count[r]; i++) begin
        GroupStep step;
        step = template.steps[r][i];
        if (!step_writes(step)) continue;
        for (int k = step.lane; k < step.lane + step.length; k++) begin
          if (!cleared[step.word][k]) begin
            if (checked) begin
              group_checked[bank][step.word][k].delete();
              group_checked_label[bank][step.word][k].delete();
            end else group_recent[bank][step.word][k].delete();
          end
          cleared[step.word][k] = 1'b1;
          if (checked) begin
            group_checked[bank][step.word][k].push_back(group.data[bank][r][i][8*k +: 8]);
            group_checked_label[bank][step.word][k].push_back($sformatf("%c%0d", 8'h61 + r, i));
          end else group_recent[bank][step.word][k].push_back(group.data[bank][r][i][8*k +: 8]);
        end
      end
  endfunction

  // write data that differ in every lane from what the word may hold and from the case's other writes
  function automatic logic [63:0] group_data(int bank, GroupCase group, int role, int index);
    GroupTemplate template;
    GroupStep step;
    logic [63:0] value;
    template = group_templates[group.template_index];
    step = template.steps[role][index];
    for (int k = 0; k < 8; k++) begin
      bit clash;
      do begin
        value[8*k +: 8] = 8'(random32());
        clash = 1'b0;
        for (int v = 0; v < group_recent[bank][step.word][k].size(); v++)
          if (group_recent[bank][step.word][k][v] == value[8*k +: 8]) clash = 1'b1;
        for (int r = 0; r <= role; r++)
          for (int i = 0; i < template.count[r] && (r < role || i < index); i++)
            if (template.steps[r][i].word == step.word && group.data[bank][r][i][8*k +: 8] == value[8*k +: 8]) clash = 1'b1;
      end while (clash);
    end
    return value;
  endfunction

  function automatic Frame group_frame(int p, int bank, GroupCase group, int role);
    GroupTemplate template;
    Frame frame;
    template = group_templates[group.template_index];
    builder.start(p, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    for (int i = 0; i < template.count[role]; i++) begin
      GroupStep step;
      byte unsigned data [$];
      data.delete();
      step = template.steps[role][i];
      for (int k = step.lane; k < step.lane + step.length; k++) data.push_back(group.data[bank][role][i][8*k +: 8]);
      builder.datagram(step.command, group_key[bank][group.template_index][role][i], step.length,
                       i < template.count[role] - 1 || group.suffix[role] > 0, random32(), data);
    end
    // one request (a lookup) or two (a lookup and a read) move the queue slots of the next case
    if (group.suffix[role] > 0)
      builder.datagram(CMD_LRD, group_suffix_key[bank][group.suffix[role] - 1], group.suffix[role] - 1, 1'b0, random32());
    builder.ethercat_length();
    frame = builder.frame(p, $sformatf("%s, role %0d", template.name, role));
    frame.custom = 1'b1;
    frame.precomputed = 1'b1;
    return frame;
  endfunction

  // checks one bank's frames of a case against the arrival-order reference; returns the outcome as
  // the write that each byte read shows: this case's (a0 is role 0's first step), the last case's
  // that wrote the lane (pa0), or the value at the start of the round (po)
  function automatic string group_check(GroupCase group, int bank);
    GroupTemplate template;
    WordAccess accesses [$];
    string outcome;
    string name;
    template = group_templates[group.template_index];
    accesses.delete();
    name = $sformatf("%s, ports", template.name);
    for (int role = 0; role < template.roles; role++) name = {name, $sformatf(" %0d", group.frames[bank][role].port)};
    name = {name, " at offsets"};
    for (int role = 0; role < template.roles; role++) name = {name, $sformatf(" %0d", group.offset[role])};
    outcome = "";
    for (int role = 0; role < template.roles; role++) begin
      Frame frame;
      int p;
      int position;
      int count;
      frame = group.frames[bank][role];
      p = frame.port;
      if (!frame.judged || frame.seen.size() != frame.rx.size()) begin
        fail(p, $sformatf("%s: port %0d frame was not transmitted whole", name, p));
        return "";
      end
      for (int i = 0; i < 16; i++)
        if (frame.seen[i] != frame.rx[i]) fail(p, $sformatf("%s: port %0d byte %0d changed", name, p, i));
      if (frame.seen_mask != group_entry[bank][group.template_index][role][0][40:33])
        fail(p, $sformatf("%s: port %0d egress mask %02x, expected %02x", name, p, frame.seen_mask,
                          group_entry[bank][group.template_index][role][0][40:33]));
      position = 16;
      count = template.count[role];
      for (int i = 0; i < count + (group.suffix[role] > 0); i++) begin
        logic [63:0] entry;
        logic [15:0] expected_wkc;
        logic [63:0] value;
        GroupStep step;
        if (i < count) begin
          step = template.steps[role][i];
          entry = group_entry[bank][group.template_index][role][i];
        end else begin
          step = group_step(CMD_LRD, 3, group.suffix[role] - 1, group.suffix[role] - 1);
          entry = group_suffix_entry[bank][group.suffix[role] - 1];
        end
        for (int k = 0; k < 10; k++)
          if (frame.seen[position + k] != frame.rx[position + k])
            fail(p, $sformatf("%s: port %0d datagram %0d header byte %0d changed", name, p, i, k));
        expected_wkc = received_wkc(frame, position + 10 + step.length) + 16'(entry[6:5]);
        if (seen_wkc(frame, position + 10 + step.length) != expected_wkc)
          fail(p, $sformatf("%s: port %0d datagram %0d working counter %04x, expected %04x", name, p, i,
                            seen_wkc(frame, position + 10 + step.length), expected_wkc));
        value = '0;
        for (int k = 0; k < step.length; k++) value[8*(step.lane + k) +: 8] = frame.seen[position + 10 + k];
        if (i == count || (step_reads(step) && step.word == 3)) begin
          for (int k = 0; k < step.length; k++)
            if (value[8*(step.lane + k) +: 8] != model.word(group_word[bank][3])[8*(step.lane + k) +: 8])
              fail(p, $sformatf("%s: port %0d read %02x from word 0x%03x lane %0d, expected %02x", name, p,
                                value[8*(step.lane + k) +: 8], group_word[bank][3], step.lane + k,
                                model.word(group_word[bank][3])[8*(step.lane + k) +: 8]));
        end else if (step_reads(step)) begin
          WordAccess access;
          access = new();
          access.requester = role;
          access.write = 1'b0;
          access.lanes = step_lanes(step);
          access.seen = value;
          access.word = step.word;
          accesses.push_back(access);
        end else begin
          for (int k = 0; k < step.length; k++)
            if (frame.seen[position + 10 + k] != frame.rx[position + 10 + k])
              fail(p, $sformatf("%s: port %0d datagram %0d data byte %0d changed", name, p, i, k));
        end
        if (i < count && step_writes(step)) begin
          WordAccess access;
          access = new();
          access.requester = role;
          access.write = 1'b1;
          access.lanes = step_lanes(step);
          access.data = group.data[bank][role][i];
          access.word = step.word;
          accesses.push_back(access);
        end
        position += 12 + step.length;
      end
    end

    // each word: some order of the ports' accesses, each port's own kept, explains every read
    for (int w = 0; w < GROUP_WORDS; w++) begin
      WordAccess word_accesses [$];
      logic [63:0] finals [$];
      string text;
      word_accesses.delete();
      foreach (accesses[a]) if (accesses[a].word == w) word_accesses.push_back(accesses[a]);
      if (word_accesses.size() == 0) continue;
      if (word_orders(word_accesses, group_values[bank][w], finals) > 0) begin
        group_values[bank][w] = finals;
        continue;
      end
      text = "";
      foreach (word_accesses[a])
        text = {text, $sformatf(" P%0d %s %016x lanes %02x;", group.frames[bank][word_accesses[a].requester].port,
                                word_accesses[a].write ? "wrote" : "read", word_accesses[a].write ?
                                word_accesses[a].data : word_accesses[a].seen, word_accesses[a].lanes)};
      fail(group.frames[bank][template.roles - 1].port,
           $sformatf("%s: no order of the accesses to word 0x%03x explains the reads (%0d start value(s), first %016x):%s",
                     name, group_word[bank][w], group_values[bank][w].size(), group_values[bank][w][0], text));
    end

    for (int role = 0; role < template.roles; role++) begin
      int position;
      position = 16;
      for (int i = 0; i < template.count[role]; i++) begin
        GroupStep step;
        step = template.steps[role][i];
        if (step_reads(step)) begin
          outcome = {outcome, " "};
          for (int k = step.lane; k < step.lane + step.length; k++) begin
            byte unsigned seen;
            string label;
            seen = group.frames[bank][role].seen[position + 10 + k - step.lane];
            label = "?";
            for (int v = 0; v < group_checked[bank][step.word][k].size(); v++)
              if (group_checked[bank][step.word][k][v] == seen) label = {"p", group_checked_label[bank][step.word][k][v]};
            for (int r = 0; r < template.roles; r++)
              for (int j = 0; j < template.count[r]; j++)
                if (step_writes(template.steps[r][j]) && template.steps[r][j].word == step.word &&
                    step_lanes(template.steps[r][j])[k] && group.data[bank][r][j][8*k +: 8] == seen)
                  label = $sformatf("%c%0d", 8'h61 + r, j);
            outcome = {outcome, label};
          end
        end
        position += 12 + step.length;
      end
    end
    group_lanes_written(bank, group, 1'b1);
    return outcome;
  endfunction

  // runs the cases of a plan with one group of ports in each bank that has one (ports[b][0] >= 0);
  // a plan entry is the template, then per role its offset in cycles and its queue slot relative to
  // the round's start
  task automatic group_round(string label, int round, int ports [BANKS][GROUP_ROLES], int plan [$][1 + 2 * GROUP_ROLES]);
    int counts_before [COUNTERS];
    int counts [COUNTERS];
    int lookups;
    int reads;
    int frames;
    int slots [GROUP_ROLES];
    int ends [GROUP_ROLES];
    int groups;
    string kind;
    GroupCase cases [$];

    // groups are of one kind when their ports rise with the role, or all fall
    cases.delete();
    groups = 0;
    kind = "";
    for (int b = 0; b < BANKS; b++)
      if (ports[b][0] >= 0) begin
        groups++;
        kind = {kind, ports[b][0] < ports[b][1] ? "r" : "f"};
      end
    read_counters(counts_before);
    group_recent_from_values();
    lookups = 0;
    reads = 0;
    frames = 0;
    for (int r = 0; r < GROUP_ROLES; r++) slots[r] = 0;

    // every case of the round is queued at once; gaps put the frames of a case at their offsets,
    // after the longest frame of the case before
    wait_ports_idle(4);
    wait_sample();
    for (int r = 0; r < GROUP_ROLES; r++) ends[r] = cycle;
    foreach (plan[c]) begin
      GroupTemplate template;
      GroupCase group;
      int start;
      int first_offset;
      template = group_templates[plan[c][0]];
      group = new();
      group.template_index = plan[c][0];
      first_offset = 0;
      for (int role = 0; role < template.roles; role++) begin
        int next;
        group.offset[role] = plan[c][1 + role];
        if (group.offset[role] < first_offset) first_offset = group.offset[role];
        next = c + 1 < plan.size() ? plan[c + 1][1 + GROUP_ROLES + role] : 0;
        group.suffix[role] = (next - slots[role] - group_requests(template, role) + 30) % 3;
        slots[role] = next;
        lookups += groups * (template.count[role] + (group.suffix[role] > 0));
        reads += groups * (group.suffix[role] == 2);
        for (int i = 0; i < template.count[role]; i++) reads += groups * step_reads(template.steps[role][i]);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (ports[b][0] < 0) continue;
        for (int role = 0; role < template.roles; role++)
          for (int i = 0; i < template.count[role]; i++)
            if (step_writes(template.steps[role][i])) group.data[b][role][i] = group_data(b, group, role, i);
        group_lanes_written(b, group, 1'b0);
      end
      start = 0;
      for (int role = 0; role < template.roles; role++) if (ends[role] + 1 > start) start = ends[role] + 1;
      for (int b = 0; b < BANKS; b++) begin
        if (ports[b][0] < 0) continue;
        for (int role = 0; role < template.roles; role++) begin
          group.frames[b][role] = group_frame(ports[b][role], b, group, role);
          group.frames[b][role].gap = start + group.offset[role] - first_offset - ends[role] - 1;
          rx_queue[ports[b][role]].push_back(group.frames[b][role]);
          frames++;
        end
      end
      for (int b = 0; b < BANKS; b++)
        if (ports[b][0] >= 0) begin
          for (int role = 0; role < template.roles; role++)
            ends[role] += group.frames[b][role].gap + group.frames[b][role].rx.size();
          break;
        end
      cases.push_back(group);
    end
    wait_ports_idle();

    // outcomes, compared with the same case of the first group of the same kind
    foreach (cases[c])
      for (int b = 0; b < BANKS; b++) begin
        string outcome;
        string key;
        string ports_text;
        string offsets_text;
        if (ports[b][0] < 0) continue;
        outcome = group_check(cases[c], b);
        ports_text = "";
        for (int role = 0; role < group_templates[cases[c].template_index].roles; role++)
          ports_text = {ports_text, $sformatf(" %0d", ports[b][role])};
        offsets_text = "";
        for (int role = 0; role < group_templates[cases[c].template_index].roles; role++)
          offsets_text = {offsets_text, $sformatf(" %0d", cases[c].offset[role])};
        key = $sformatf("%s %s %0d", label, ports[b][0] < ports[b][1] ? "rising" : "falling", c);
        if (group_trace > 0 && b == 0) $display("%s round %0d case %0d: %s, ports%s, offsets%s:%s", label, round, c,
                                                group_templates[cases[c].template_index].name, ports_text, offsets_text, outcome);
        if (!group_reference.exists(key)) group_reference[key] = outcome;
        else if (group_reference[key] != outcome)
          fail(ports[b][1], $sformatf("%s, ports%s, case %0d at offsets%s: reads show%s, the first group of this kind%s",
                                      group_templates[cases[c].template_index].name, ports_text, c, offsets_text, outcome,
                                      group_reference[key]));
      end

    // the words end as the outcomes allow
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < GROUP_WORDS; w++) begin
        logic [63:0] value;
        bit allowed;
        if (ports[b][0] < 0) continue;
        read_word_now(group_word[b][w], value);
        allowed = 1'b0;
        for (int v = 0; v < group_values[b][w].size(); v++) if (group_values[b][w][v] == value) allowed = 1'b1;
        if (!allowed)
          fail(-1, $sformatf("%s round %0d: word 0x%03x is %016x, not a result of the orders that the reads allow", label, round,
                             group_word[b][w], value));
        group_values[b][w].delete();
        group_values[b][w].push_back(value);
        model.set_word(group_word[b][w], value);
      end

    // counters; the latencies must match those of the first round of the same kinds
    read_counters(counts);
    for (int c = 0; c < COUNTERS; c++) counts[c] -= counts_before[c];
    if (counts[COUNT_FRAMES] != frames || counts[COUNT_LOOKUPS] != lookups || counts[COUNT_HITS] != lookups ||
        counts[COUNT_MISSES] != 0 || counts[COUNT_PARITY] != 0 || counts[COUNT_LENGTH] != 0 || counts[COUNT_LATE] != 0)
      fail(-1, $sformatf("%s round %0d: FRAMES %0d LOOKUPS %0d HITS %0d MISSES %0d PARITY %0d LENGTH %0d LATE %0d; expected %0d %0d %0d 0 0 0 0",
                         label, round, counts[COUNT_FRAMES], counts[COUNT_LOOKUPS], counts[COUNT_HITS], counts[COUNT_MISSES],
                         counts[COUNT_PARITY], counts[COUNT_LENGTH], counts[COUNT_LATE], frames, lookups, lookups));
    begin
      string latency;
      string key;
      string text;
      int total;
      total = 0;
      for (int c = COUNT_LAT_4; c <= COUNT_LAT_OVER; c++) total += counts[c];
      if (total != lookups + reads)
        fail(-1, $sformatf("%s round %0d: latency counters add up to %0d, expected %0d lookups and reads", label, round, total,
                           lookups + reads));
      latency = $sformatf("%0d %0d %0d %0d %0d", counts[COUNT_LAT_4], counts[COUNT_LAT_5], counts[COUNT_LAT_6], counts[COUNT_LAT_7],
                          counts[COUNT_LAT_OVER]);
      text = "";
      for (int b = 0; b < BANKS; b++)
        if (ports[b][0] >= 0) begin
          text = {text, " "};
          for (int role = 0; role < GROUP_ROLES && ports[b][role] >= 0; role++)
            text = {text, $sformatf("%s%0d", role > 0 ? "-" : "", ports[b][role])};
        end
      $display("%s round %0d: ports%s, %0d cases, latency %s", label, round, text, cases.size(), latency);
      key = $sformatf("%s latency %s", label, kind);
      if (!group_reference.exists(key)) group_reference[key] = latency;
      else if (group_reference[key] != latency)
        fail(-1, $sformatf("%s round %0d: latencies of 4, 5, 6, 7 and more cycles %s, the first round of this kind %s",
                           label, round, latency, group_reference[key]));
    end
  endtask

  // ascending and descending triples in which no port is in both (found by a search): blocker,
  // later reader, earlier writer; every pair of reader and writer below and above each other is here
  localparam int TRIPLES [21][6] = '{
    '{0, 1, 2, 7, 4, 3}, '{0, 1, 3, 7, 4, 2}, '{0, 1, 4, 7, 3, 2}, '{0, 1, 5, 7, 6, 2}, '{0, 1, 6, 7, 5, 2},
    '{0, 1, 7, 6, 5, 3}, '{1, 2, 3, 7, 4, 0}, '{1, 2, 4, 7, 6, 0}, '{0, 2, 5, 7, 6, 1}, '{1, 2, 6, 7, 3, 0},
    '{0, 2, 7, 6, 3, 1}, '{0, 3, 4, 7, 6, 5}, '{0, 3, 5, 7, 6, 4}, '{2, 3, 6, 7, 1, 0}, '{0, 3, 7, 6, 5, 4},
    '{0, 4, 5, 7, 6, 3}, '{1, 4, 6, 7, 5, 0}, '{0, 4, 7, 6, 5, 1}, '{1, 5, 6, 7, 2, 0}, '{0, 5, 7, 6, 2, 1},
    '{0, 6, 7, 5, 4, 1}};

  // quads whose highest port is port 4, and the other four ports
  localparam int QUADS [4][8] = '{'{0, 1, 2, 4, 3, 5, 6, 7}, '{0, 1, 3, 4, 2, 5, 6, 7}, '{0, 2, 3, 4, 1, 5, 6, 7},
                                  '{1, 2, 3, 4, 0, 5, 6, 7}};

  task automatic run_pairs();
    int rounds;
    int triples;
    int pair_plan [$][1 + 2 * GROUP_ROLES];
    int triple_plan [$][1 + 2 * GROUP_ROLES];
    int quad_plan [$][1 + 2 * GROUP_ROLES];
    int held_plan [$][1 + 2 * GROUP_ROLES];
    int t;
    watchdog_cycles = 200000;
    if (!$value$plusargs("pair_rounds=%d", rounds)) rounds = 14;
    if (!$value$plusargs("triple_rounds=%d", triples)) triples = 21;
    void'($value$plusargs("group_trace=%d", group_trace));

    // pairs on x: each port reads and writes, one writes and the other reads, or the other reads y
    t = group_template("LRW against LRW", '{group_step(CMD_LRW, 0, 3, 1), group_step(CMD_LRW, 0, 3, 1)}, '{0, 1});
    for (int offset = -5; offset <= 5; offset++)
      if (offset != -2 && offset != 2)
        for (int slot = 0; slot < 9; slot++) pair_plan.push_back('{t, 0, offset, 0, 0, 0, slot / 3, slot % 3, 0, 0, 0});
    t = group_template("LRW against LRW of the other SRAM", '{group_step(CMD_LRW, 0, 3, 1), group_step(CMD_LRW, 1, 3, 1)}, '{0, 1});
    for (int offset = -5; offset <= 5; offset++)
      if (offset != -2 && offset != 2)
        for (int slot = 0; slot < 3; slot++) pair_plan.push_back('{t, 0, offset, 0, 0, 0, slot, slot, 0, 0, 0});
    t = group_template("LWR against LRD", '{group_step(CMD_LWR, 0, 3, 1), group_step(CMD_LRD, 0, 3, 1)}, '{0, 1});
    for (int offset = 3; offset <= 5; offset++)
      for (int slot = 0; slot < 9; slot++) pair_plan.push_back('{t, 0, offset, 0, 0, 0, slot / 3, slot % 3, 0, 0, 0});

    // triples on y: the blocker's read takes the edge at which the writer's write could go, so the
    // write still waits when the reader's read of the same word (or of x, in the same row) arrives
    t = group_template("read behind a write held by a read",
                       '{group_step(CMD_LRD, 3, 2, 1), group_step(CMD_LRD, 1, 3, 1), group_step(CMD_LWR, 1, 3, 1)}, '{0, 1, 2});
    for (int offset = 5; offset <= 6; offset++)
      for (int slot = 0; slot < 9; slot++) triple_plan.push_back('{t, 4, offset, 0, 0, 0, 0, slot / 3, slot % 3, 0, 0});
    t = group_template("read of the same row behind a write held by a read",
                       '{group_step(CMD_LRD, 3, 2, 1), group_step(CMD_LRD, 0, 3, 1), group_step(CMD_LWR, 1, 3, 1)}, '{0, 1, 2});
    for (int slot = 0; slot < 3; slot++) triple_plan.push_back('{t, 4, 5, 0, 0, 0, 0, slot, slot, 0, 0});
    // a read of x waits for the write-back of the writer's write while a lookup of the same age from
    // a higher port goes, so the table is addressed beside a head that is ahead but held
    t = group_template("lookup beside a read held by a write-back",
                       '{group_step(CMD_LRD, 0, 3, 1), group_step(CMD_LRD, 3, 0, 0), group_step(CMD_LWR, 0, 3, 1)}, '{0, 1, 2});
    for (int offset = 5; offset <= 7; offset++)
      for (int lookup = 10; lookup <= 12; lookup++) triple_plan.push_back('{t, offset, lookup, 0, 0, 0, 0, 0, 0, 0, 0});

    // quads: as in the triples, a read waits for a write held by a blocker, and the highest port's
    // read of the other image SRAM arrives with it (its entry in another bank, so that both lookups
    // go unhindered) and is granted while the held read, older by port number, waits
    for (int word = 0; word < 2; word++) begin
      t = group_template(word == 0 ? "read of y beside a read of x held by a write" : "read of x beside a read of y held by a write",
                         '{group_step(CMD_LRD, 3, 2, 1), group_step(CMD_LRD, word, 3, 1), group_step(CMD_LWR, word, 3, 1),
                           group_step(CMD_LRD, 1 - word, 5, 1, 2)}, '{0, 1, 2, 3});
      for (int offset = 4; offset <= 6; offset++)
        for (int slot = 0; slot < 3; slot++) quad_plan.push_back('{t, 4, 5, 0, offset, 0, 0, slot, slot, 0, 0});
    end

    // four lookups of higher ports, arriving an edge ahead of port 0's write of an LRW, hold the write
    // until the edge at which the lookup of port 0's next datagram arrives
    t = group_template("LRW whose write is held by four lookups, then a lookup",
                       '{group_step(CMD_LRW, 0, 3, 1), group_step(CMD_LRD, 3, 0, 0), group_step(CMD_LRD, 3, 0, 0),
                         group_step(CMD_LRD, 3, 0, 0), group_step(CMD_LRD, 3, 0, 0), group_step(CMD_LRD, 3, 0, 0)},
                       '{0, 0, 1, 2, 3, 4});
    for (int offset = 7; offset <= 9; offset++)
      for (int slot = 0; slot < 3; slot++)
        held_plan.push_back('{t, 0, offset, offset, offset, offset, slot, 0, 0, 0, 0});
    plan_groups();
    set_enable(1'b1);

    // the pair rounds go through a one-factorization of the eight ports, each matching both ways round
    for (int round = 0; round < rounds; round++) begin
      int ports [BANKS][GROUP_ROLES];
      int matching;
      matching = round / 2;
      for (int b = 0; b < BANKS; b++) begin
        int x;
        int y;
        x = b == 0 ? 7 : (matching + b) % 7;
        y = b == 0 ? matching : (matching - b + 7) % 7;
        ports[b][0] = (round % 2 == 0) == (x < y) ? x : y;
        ports[b][1] = ports[b][0] == x ? y : x;
        ports[b][2] = -1;
        ports[b][3] = -1;
        ports[b][4] = -1;
      end
      group_round("pairs", round, ports, pair_plan);
    end

    for (int round = 0; round < triples; round++) begin
      int ports [BANKS][GROUP_ROLES];
      for (int r = 0; r < GROUP_ROLES; r++) begin
        ports[0][r] = r < 3 ? TRIPLES[round][r] : -1;
        ports[1][r] = r < 3 ? TRIPLES[round][3 + r] : -1;
        ports[2][r] = -1;
        ports[3][r] = -1;
      end
      group_round("triples", round, ports, triple_plan);
    end

    for (int round = 0; round < 4; round++) begin
      int ports [BANKS][GROUP_ROLES];
      for (int r = 0; r < GROUP_ROLES; r++) begin
        ports[0][r] = r < 4 ? QUADS[round][r] : -1;
        ports[1][r] = r < 4 ? QUADS[round][4 + r] : -1;
        ports[2][r] = -1;
        ports[3][r] = -1;
      end
      group_round("quads", round, ports, quad_plan);
    end

    for (int round = 0; round < 2; round++) begin
      int ports [BANKS][GROUP_ROLES];
      for (int r = 0; r < GROUP_ROLES; r++) begin
        ports[0][r] = r == 0 ? 0 : round == 0 ? r : 3 + r;
        ports[1][r] = -1;
        ports[2][r] = -1;
        ports[3][r] = -1;
      end
      group_round("port 0 held", round, ports, held_plan);
    end
  endtask

  // host writes and reads in one bank while every port keeps a head in that bank's queues; the host
  // is granted only when no port head can be, so its requests can wait in its queue
  task automatic host_behind_ports(int bank);
    logic [31:0] read_key [PORTS][2];
    logic [31:0] lookup_key [PORTS];
    int read_word [PORTS][2];
    int host_word [8];
    int host_index [8];
    HostOp ops [$];
    ops.delete();
    for (int p = 0; p < PORTS; p++) begin
      lookup_key[p] = new_address(bank);
      void'(install(lookup_key[p], 1'b1, random_mask(p), 8 * (12'h340 + 4 * p + bank), 8, random_range(1, 3)));
      for (int k = 0; k < 2; k++) begin
        read_word[p][k] = 12'h380 + 32 * k + 4 * p + bank;
        void'(image_post(read_word[p][k], random64()));
        read_key[p][k] = new_address(bank);
        void'(install(read_key[p][k], 1'b1, random_mask(p), 8 * read_word[p][k] + k, 1 + 6 * k, random_range(1, 3)));
      end
    end
    for (int k = 0; k < 8; k++) begin
      host_word[k] = 12'h3C0 + 4 * k + bank;
      void'(image_post(host_word[k], random64()));
      do host_index[k] = 4 * random_range(0, 511) + bank;
      while (index_used[host_index[k]]);
      index_used[host_index[k]] = 1'b1;
      void'(entry_post(host_index[k], with_parity(random64())));
    end
    host_drain();

    // zero-length lookups and short reads from every port, back to back
    wait_sample();
    for (int p = 0; p < PORTS; p++) begin
      int total;
      total = 0;
      while (total < 400) begin
        Frame frame;
        builder.start(p, ETHERTYPE_ETHERCAT);
        builder.ethercat_header();
        builder.datagram(CMD_LRD, lookup_key[p], 0, 1'b1, random32());
        builder.datagram(CMD_LRD, read_key[p][0], 1, 1'b1, random32());
        builder.datagram(CMD_LRD, lookup_key[p], 0, 1'b1, random32());
        builder.datagram(CMD_LRD, read_key[p][1], 7, 1'b0, random32());
        builder.ethercat_length();
        frame = builder.frame(p, "lookups and reads in the host's bank");
        frame.gap = total == 0 ? p : 0;
        total += frame.rx.size() + frame.gap;
        rx_queue[p].push_back(frame);
      end
    end
    wait_cycles(40);
    for (int k = 0; k < 12; k++) begin
      int w;
      logic [63:0] entry;
      w = k % 8;
      case (k % 3)
        0: ops.push_back(image_post(host_word[w], random64(), 8'(random32())));
        1: begin
          entry = random64();
          if (k % 2) entry = with_parity(entry);
          ops.push_back(entry_post(host_index[w], entry));
        end
        default: ops.push_back(host_post({header(HOST_IMAGE_READ, 16'(host_word[w]))}, "image read behind port traffic",
                                         {status(HOST_IMAGE_READ, STATUS_OK, 16'(host_word[w])), model.word(host_word[w])[31:0],
                                          model.word(host_word[w])[63:32]}));
      endcase
      if (k % 4 == 3)
        ops.push_back(host_post({header(HOST_ENTRY_READ, 16'(host_index[w]))}, "entry read behind port traffic",
                                {status(HOST_ENTRY_READ, ^model.table_entry[host_index[w]] ? STATUS_PARITY : STATUS_OK, 16'(host_index[w])),
                                 model.table_entry[host_index[w]][31:0], model.table_entry[host_index[w]][63:32]}));
    end
    while (!ports_idle()) @(negedge clk);
    begin
      int answered;
      answered = 0;
      foreach (ops[i]) answered += ops[i].done;
      if (answered < 4) fail(-1, $sformatf("bench schedule: only %0d host requests were answered during the port traffic", answered));
    end
    host_drain();
    wait_ports_idle();
    check_image({host_word[0], host_word[1], host_word[2], host_word[3], host_word[4], host_word[5], host_word[6], host_word[7]});
    for (int k = 0; k < 8; k++)
      ops.push_back(host_post({header(HOST_ENTRY_READ, 16'(host_index[k]))}, "entry read after port traffic",
                              {status(HOST_ENTRY_READ, ^model.table_entry[host_index[k]] ? STATUS_PARITY : STATUS_OK, 16'(host_index[k])),
                               model.table_entry[host_index[k]][31:0], model.table_entry[host_index[k]][63:32]}));
    host_drain();
  endtask

  // outcome of a frame judged against two outcomes: 0 or 1, or -1 for neither
  function automatic int outcome_seen(Frame frame);
    foreach (frame.outcomes[k]) begin
      Outcome outcome;
      bit same;
      outcome = frame.outcomes[k];
      same = frame.seen.size() == outcome.tx.size() &&
             frame.seen_mask == (outcome.first_hit ? outcome.first_mask : model.default_mask[frame.port]);
      for (int i = 0; i < frame.seen.size() && same; i++) if (frame.seen[i] != outcome.tx[i]) same = 1'b0;
      if (same) return k;
    end
    return -1;
  endfunction

  // an entry for the key with its fields drawn at random, its data in the words given
  function automatic logic [63:0] random_entry(logic [31:0] key, int word, int length);
    return make_entry(key, 1'b1, group_mask(), 8 * word + random_range(0, 7), random_range(length, length + 40), random_range(1, 3));
  endfunction

  // the ways an entry written over a valid one can read: valid, odd parity, not valid, other type
  function automatic logic [63:0] entry_variant(logic [63:0] entry, int variant);
    case (variant)
      1: entry[random_range(1, 63)] ^= 1'b1;
      2: begin
        entry[63] = 1'b0;
        entry = with_parity(entry);
      end
      3: begin
        entry[62] = ~entry[62];
        entry = with_parity(entry);
      end
      default: ;
    endcase
    return entry;
  endfunction

  int forward_host_delay = 20;
  bit trace_forwarding = 1'b0;

  // the host against every port on one image word: eight ports, two cycles apart, read the word
  // while the host writes it, or write one lane each while the host reads it; the host's access
  // takes one place in the arrival order, so the readers see the write from one port on, and the
  // host's read shows the lanes of a first run of the writers
  task automatic host_against_ports();
    logic [31:0] read_key [PORTS];
    logic [31:0] write_key [PORTS];
    int word;
    int straddled;
    word = 12'h3E0;
    for (int p = 0; p < PORTS; p++) begin
      read_key[p] = new_address((p + 1) % 4);
      void'(install(read_key[p], 1'b1, random_mask(p), 8 * word, 8, random_range(1, 3)));
      write_key[p] = new_address((p + 2) % 4);
      void'(install(write_key[p], 1'b1, random_mask(p), 8 * word + p, 1, random_range(1, 3)));
    end
    straddled = 0;
    for (int point = 0; point < 16; point++) begin
      Frame frames [PORTS];
      HostOp op;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [7:0] lanes;
      string seen_text;
      old_word = random64();
      new_word = distinct_word(old_word);
      void'(image_post(word, old_word));
      host_drain();
      wait_sample();
      if (point % 2 == 0) begin
        // port reads during a host image write
        lanes = 8'(random32()) | 8'h01;
        for (int p = 0; p < PORTS; p++) begin
          Model old_image;
          Model new_image;
          frames[p] = datagram_frame(p, CMD_LRD, read_key[p], 8, no_bytes, random32());
          old_image = model.copy();
          new_image = model.copy();
          new_image.set_word(word, new_word, lanes);
          frames[p].outcomes.push_back(old_image.process(frames[p]));
          frames[p].outcomes.push_back(new_image.process(frames[p]));
          frames[p].precomputed = 1'b1;
          frames[p].gap = 2 * p;
          rx_queue[p].push_back(frames[p]);
        end
        wait_cycles(forward_host_delay + 4 + point / 2);
        op = image_post(word, new_word, lanes);
        host_wait(op);
        wait_ports_idle();
        seen_text = "";
        for (int p = 0; p < PORTS; p++) begin
          seen_text = {seen_text, outcome_seen(frames[p]) == 1 ? "n" : outcome_seen(frames[p]) == 0 ? "o" : "?"};
          if (p > 0 && outcome_seen(frames[p]) == 0 && outcome_seen(frames[p - 1]) == 1)
            fail(p, $sformatf("host image write %0d: port %0d read the old word after port %0d read the new one", point, p, p - 1));
        end
      end else begin
        // port writes of one lane each during a host image read
        logic [63:0] got;
        int first_old;
        for (int p = 0; p < PORTS; p++) begin
          frames[p] = datagram_frame(p, CMD_LWR, write_key[p], 1, {new_word[8*p +: 8]}, random32());
          frames[p].gap = 2 * p;
          rx_queue[p].push_back(frames[p]);
        end
        wait_cycles(forward_host_delay + 10 + point / 2);
        op = image_check_post(word);
        host_wait(op);
        wait_ports_idle();
        got = 'x;
        if (op.reply.size() != 3 || op.reply[0] != status(HOST_IMAGE_READ, STATUS_OK, 16'(word)))
          fail(-1, $sformatf("host image read %0d during port writes: reply of %0d word(s) starting %08x", point, op.reply.size(),
                             op.reply.size() > 0 ? op.reply[0] : 32'h0));
        else got = {op.reply[2], op.reply[1]};
        first_old = PORTS;
        seen_text = "";
        for (int p = PORTS - 1; p >= 0; p--) if (got[8*p +: 8] == old_word[8*p +: 8]) first_old = p;
        for (int p = 0; p < PORTS; p++) begin
          seen_text = {seen_text, got[8*p +: 8] == new_word[8*p +: 8] ? "n" : got[8*p +: 8] == old_word[8*p +: 8] ? "o" : "?"};
          if (got[8*p +: 8] != (p < first_old ? new_word[8*p +: 8] : old_word[8*p +: 8]))
            fail(-1, $sformatf("host image read %0d during port writes: lane %0d is %02x; the read shows %016x, not the lanes of the first writers over %016x",
                               point, p, got[8*p +: 8], got, old_word));
        end
        model.set_word(word, new_word);
      end
      if (seen_text[0] != seen_text[PORTS - 1]) straddled++;
      if (trace_forwarding) $display("host %s %0d: ports 0 to 7 show %s", point % 2 ? "read" : "write", point, seen_text);
    end
    $display("host against every port: %0d of 16 host accesses fell between the first and the last port access", straddled);
  endtask


  task automatic ordering_entries();
    logic [31:0] key;
    logic [31:0] hit_key [PORTS];
    int base;
    int index;
    int lookups;
    int values [COUNTERS];
    int words [$];
    int straddled;
    string seen_text;
    void'($value$plusargs("forward_delay=%d", forward_host_delay));
    trace_forwarding = $test$plusargs("trace_forwarding");
    base = 12'h300;
    for (int w = base; w < base + 32; w++) begin
      void'(image_post(w, random64()));
      words.push_back(w);
    end
    for (int p = 0; p < PORTS; p++) begin
      hit_key[p] = new_address();
      void'(install(hit_key[p], 1'b1, random_mask(p), 8 * (base + 4 * p) + p, 12, random_range(1, 3)));
    end
    host_drain();
    clear_counters();

    // entries whose tag matches the key but that must miss: not valid, the other type, odd parity
    for (int variant = 1; variant < 4; variant++)
      for (int k = 0; k < 8; k++) begin
        logic [63:0] entry;
        Frame frame;
        key = new_address(k % 4);
        index = key_hash(key, 1'b1);
        index_used[index] = 1'b1;
        entry = entry_variant(random_entry(key, base + random_range(0, 30), 8), variant);
        void'(entry_post(index, entry));
        host_drain();
        builder.start(k, ETHERTYPE_ETHERCAT);
        builder.ethercat_header();
        builder.datagram(CMD_LRW, key, 8, 1'b1, random32());
        builder.datagram(CMD_LRD, hit_key[k], 12, 1'b0, random32());
        builder.ethercat_length();
        frame = builder.frame(k, $sformatf("entry that must miss (%s) ahead of a hit", variant == 1 ? "odd parity" :
                                           variant == 2 ? "not valid" : "other type"));
        rx_queue[k].push_back(frame);
      end
    wait_ports_idle();
    check_counters();
    clear_counters();

    // a host entry write met by lookups of all eight ports, two cycles apart, so that one lookup is
    // granted at the edge after the write whatever the host's timing; the entry that replaces a
    // valid one is valid, has odd parity, is not valid or is of the other type
    lookups = 0;
    straddled = 0;
    for (int point = 0; point < 32; point++) begin
      logic [63:0] entry_old;
      logic [63:0] entry_new;
      Model old_table;
      Model new_table;
      Frame frames [PORTS];
      HostOp op;
      int bank;
      bank = point % 4;
      key = new_address(bank);
      index = key_hash(key, 1'b1);
      index_used[index] = 1'b1;
      entry_old = random_entry(key, base + random_range(0, 30), 8);
      // bit 23, bit 5 of the image offset, alternates
      do entry_new = random_entry(key, base + random_range(0, 30), 8);
      while (entry_new[23] != point[2] || entry_new[40:33] == entry_old[40:33]);
      entry_new = entry_variant(entry_new, point / 8);
      void'(entry_post(index, entry_old));
      host_drain();
      old_table = model.copy();
      new_table = model.copy();
      new_table.set_entry(index, entry_new);
      wait_sample();
      for (int p = 0; p < PORTS; p++) begin
        builder.start(p, ETHERTYPE_ETHERCAT);
        builder.ethercat_header();
        builder.datagram(CMD_LRD, key, 8, 1'b0, random32());
        builder.ethercat_length();
        frames[p] = builder.frame(p, $sformatf("lookup %0d cycles after port 0's, during an entry write", 2 * p));
        frames[p].outcomes.push_back(old_table.process(frames[p]));
        frames[p].outcomes.push_back(new_table.process(frames[p]));
        frames[p].precomputed = 1'b1;
        frames[p].gap = 2 * p;
        rx_queue[p].push_back(frames[p]);
        lookups++;
      end
      wait_cycles(forward_host_delay + point % 8);
      op = entry_post(index, entry_new);
      host_wait(op);
      wait_ports_idle();

      // lookups of one entry are applied in arrival order, so the write is seen from one port on
      seen_text = "";
      for (int p = 0; p < PORTS; p++) begin
        int seen;
        seen = outcome_seen(frames[p]);
        seen_text = {seen_text, seen == 0 ? "o" : seen == 1 ? "n" : "?"};
        if (p > 0 && seen == 0 && outcome_seen(frames[p - 1]) == 1)
          fail(p, $sformatf("entry write %0d: port %0d's lookup saw the old entry after port %0d's saw the new one", point, p, p - 1));
      end
      if (seen_text[0] == "o" && seen_text[PORTS - 1] == "n") straddled++;
      if (trace_forwarding) $display("entry write %0d, variant %0d, bit 23 %0d: lookups of ports 0 to 7 saw %s", point, point / 8,
                                     entry_new[23], seen_text);
    end
    $display("entry writes met by lookups: %0d of 32 fell between the first and the last lookup", straddled);
    read_counters(values);
    if (values[COUNT_LOOKUPS] != lookups || values[COUNT_HITS] + values[COUNT_MISSES] != lookups || values[COUNT_LATE] != 0)
      fail(-1, $sformatf("entry writes met by lookups: LOOKUPS %0d HITS %0d MISSES %0d LATE %0d, expected %0d lookups and none late",
                         values[COUNT_LOOKUPS], values[COUNT_HITS], values[COUNT_MISSES], values[COUNT_LATE], lookups));
    clear_counters();
    check_entries();
    check_image(words);
  endtask

  task automatic wait_host_out_valid();
    int start;
    start = cycle;
    while (host_out_valid !== 1'b1) begin
      wait_sample();
      if (cycle > start + 200) begin
        fail(-1, "no reply word on host_out within 200 cycles");
        return;
      end
    end
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic mark_uncertain();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < rx_queue[p].size(); i++) rx_queue[p][i].uncertain_writes = 1'b1;
  endtask

  task automatic check_reset_registers();
    check_register(16'h0000, 32'h0, "CONTROL after reset");
    for (int p = 0; p < PORTS; p++) check_register(16'h0010 + 16'(p), {24'h0, reset_default_mask(p)}, "DEFAULT_MASK after reset");
  endtask

  task automatic check_entries();
    HostOp ops [$];
    int indices [$];
    for (int h = 0; h < ENTRIES; h++) begin
      if (!model.table_known[h]) continue;
      indices.push_back(h);
      ops.push_back(host_post({header(HOST_ENTRY_READ, 16'(h))}, $sformatf("entry read of 0x%03x", h),
                              {status(HOST_ENTRY_READ, ^model.table_entry[h] ? STATUS_PARITY : STATUS_OK, 16'(h)),
                               model.table_entry[h][31:0], model.table_entry[h][63:32]}));
    end
    if (ops.size() > 0) host_wait(ops[ops.size() - 1]);
  endtask

  // sets the gap so that the frame starts in the given cycle, when pushed at the sampling point of this cycle
  function automatic void start_at(Frame frame, int target);
    frame.gap = target - cycle - 1;
    if (frame.gap < 0) begin
      fail(-1, "bench schedule: start cycle already passed");
      frame.gap = 0;
    end
  endfunction

  task automatic run_reset();
    HostOp op;
    int n;
    int m;
    int words [$];
    watchdog_cycles = 30000;
    traffic_mode = 1;
    plan_workload();
    for (int p = 0; p < PORTS; p++) set_default_mask(p, random_mask(p));
    set_enable(1'b1);
    host_drain();

    // reset in mid-traffic on every port, with a reply waiting on host_out
    wait_sample();
    for (int p = 0; p < PORTS; p++) queue_traffic(p, 1500, random_range(0, 100));
    mark_uncertain();
    wait_cycles(600);
    host_ready_mode = 2;
    op = host_post({header(HOST_REG_READ, 16'h0000)}, "register read cut by reset", no_words, 1'b0);
    wait_host_out_valid();
    wait_cycles(random_range(0, 5));
    for (int p = 0; p < PORTS; p++) rx_queue[p].delete();
    assert_reset();
    n = reset_fall;
    m = n + 300;
    wait_until_cycle(n + 260);
    wait_sample();
    if (!ports_idle()) fail(-1, "bench schedule: a frame is still being received late in reset");
    for (int p = 0; p < PORTS; p++) begin
      Frame frame;
      frame = workload_frame(p);
      start_at(frame, p < 6 ? m + 1 - random_range(0, 20) : m + 2);
      frame.label = {frame.label, p < 6 ? " (starts in reset)" : " (starts in the first cycle after reset)"};
      rx_queue[p].push_back(frame);
      for (int k = 0; k < 2; k++) rx_queue[p].push_back(workload_frame(p));
    end
    wait_until_cycle(m);
    rst_n = 1'b1;
    reset_rise = m;
    wait_until_cycle(m + 14);
    wait_sample();
    if (host_out_valid !== 1'b1 || host_out_data !== RESET_NOTICE || host_out_last !== 1'b1)
      fail(-1, $sformatf("12 cycles after reset host_out holds valid %b data %08x last %b; expected the reset notice",
                         host_out_valid, host_out_data, host_out_last));
    host_ready_mode = 0;
    wait_notice();
    if (!op.lost || op.done) fail(-1, "the reply cut by reset was not replaced by the reset notice");
    wait_ports_idle();
    check_reset_registers();
    check_counters();
    void'(area_words(words));
    check_image(words);
    check_entries();

    // the table still works
    set_enable(1'b1);
    wait_sample();
    for (int p = 0; p < PORTS; p++) queue_traffic(p, 800, random_range(0, 50));
    mark_uncertain();
    wait_ports_idle();
    check_counters();

    // a reply packet cut after its first word, and a frame cut on one port
    host_ready_mode = 2;
    op = host_post({header(HOST_REG_READ, 16'h0001)}, "register read cut after its status", no_words, 1'b0);
    wait_host_out_valid();
    host_ready_mode = 3;
    host_ready_force = 1'b1;
    wait_sample();
    host_ready_force = 1'b0;
    wait_sample();
    if (host_partial.size() != 1) fail(-1, $sformatf("%0d reply words accepted, expected 1", host_partial.size()));
    begin
      Frame frame;
      frame = other_frame(3, 200);
      frame.gap = 0;
      rx_queue[3].push_back(frame);
    end
    wait_cycles(60);
    assert_reset();
    n = reset_fall;
    wait_cycles(200);
    release_reset();
    host_ready_mode = 0;
    wait_notice();
    if (!op.lost || op.done) fail(-1, "the reply cut after its status word was not ended by the reset notice");
    wait_ports_idle();

    // a request packet cut by reset; its tail must not be taken for packets
    begin
      logic [31:0] words [$];
      words.push_back(header(HOST_REG_WRITE, 16'h0011));
      for (int i = 0; i < 15; i++) words.push_back(header(HOST_REG_WRITE, 16'h0011));
      op = host_post(words, "request cut by reset", no_words, 1'b0);
    end
    begin
      int start;
      start = cycle;
      while (op.accepted < 3 && cycle < start + 200) wait_sample();
    end
    assert_reset();
    wait_cycles(30);
    release_reset();
    wait_notice();
    host_drain();
    if (!op.cut) fail(-1, "the request packet was not cut by the reset as planned");
    check_register(16'h0011, {24'h0, reset_default_mask(1)}, "DEFAULT_MASK 1 after the cut request");
    check_register(16'h0001, INFO_VALUE, "INFO after the cut request");

    // a frame and a host packet in the first cycle after reset
    for (int p = 0; p < PORTS; p++) set_default_mask(p, random_mask(p));
    set_enable(1'b1);
    clear_counters();
    assert_reset();
    n = reset_fall;
    m = n + 40;
    wait_until_cycle(n + 20);
    wait_sample();
    for (int p = 0; p < PORTS; p++) begin
      Frame frame;
      frame = workload_frame(p);
      start_at(frame, p < 4 ? m + 2 : m + 1);
      frame.label = {frame.label, p < 4 ? " (starts in the first cycle after reset)" : " (starts in the last reset cycle)"};
      rx_queue[p].push_back(frame);
      if (p >= 4) rx_queue[p].push_back(workload_frame(p));
    end
    // an image read, so that the request reaches a bank that leaves reset a cycle after the top
    op = host_post({header(HOST_IMAGE_READ, 16'(area_base[5] + 3))}, "image read in the first cycle after reset",
                   {status(HOST_IMAGE_READ, STATUS_OK, 16'(area_base[5] + 3)), model.word(area_base[5] + 3)[31:0],
                    model.word(area_base[5] + 3)[63:32]});
    if (model.image_uncertain[area_base[5] + 3]) op.check = 1'b0;
    op.gap = m + 2 - cycle - 1;
    wait_until_cycle(m);
    rst_n = 1'b1;
    reset_rise = m;
    wait_notice();
    host_wait(op);
    if (op.first_cycle != m + 2) fail(-1, $sformatf("bench schedule: host packet started in cycle %0d, not %0d", op.first_cycle, m + 2));
    wait_ports_idle();
    foreach (sent_frames[i])
      if (sent_frames[i].first_cycle >= m + 1 && sent_frames[i].first_cycle <= m + 2)
        if (sent_frames[i].dropped != (sent_frames[i].first_cycle == m + 1))
          fail(-1, "bench schedule: frame around the end of reset");
    check_reset_registers();
    check_counters();
    traffic_mode = 0;
  endtask

  // host operations and status codes
  task automatic expect_reply(logic [31:0] words [$], logic [31:0] expected [$], string label);
    HostOp op;
    op = host_post(words, label, expected);
    host_wait(op);
  endtask

  task automatic run_host();
    logic [31:0] value;
    logic [63:0] entry;
    int index;
    int word;
    int values [COUNTERS];
      HostOp clear_op;
    watchdog_cycles = 30000;

    // registers after reset
    check_register(16'h0001, INFO_VALUE, "INFO");
    check_register(16'h0000, 32'h0, "CONTROL");
    for (int p = 0; p < PORTS; p++) check_register(16'h0010 + 16'(p), {24'h0, reset_default_mask(p)}, "DEFAULT_MASK");
    read_counters(values);
    for (int c = 0; c < COUNTERS; c++)
      if (values[c] != 0) fail(-1, $sformatf("counter %s is %0d after reset", counter_names[c], values[c]));

    // register read-back
    reg_write(16'h0000, 32'hFFFF_FFFF);
    check_register(16'h0000, 32'h1, "CONTROL");
    reg_write(16'h0000, 32'hFFFF_FFFE);
    check_register(16'h0000, 32'h0, "CONTROL");
    for (int p = 0; p < PORTS; p++) begin
      logic [7:0] mask;
      mask = 8'(random32());
      reg_write(16'h0010 + 16'(p), {24'hFFFFFF, mask});
      check_register(16'h0010 + 16'(p), {24'h0, mask}, "DEFAULT_MASK");
      model.default_mask[p] = mask;
    end

    // a write to INFO is answered OK and changes nothing
    begin
      HostOp op;
      op = host_post({header(HOST_REG_WRITE, 16'h0001), 32'h0000_0000}, "INFO write", no_words, 1'b0);
      host_wait(op);
      if (op.reply.size() != 1 || op.reply[0] != status(HOST_REG_WRITE, STATUS_OK, 16'h0001))
        fail(-1, $sformatf("INFO write: reply %08x of %0d word(s)", op.reply.size() > 0 ? op.reply[0] : 0, op.reply.size()));
      check_register(16'h0001, INFO_VALUE, "INFO after a write");
    end

    // addresses without a register
    for (int i = 0; i < 13; i++) begin
      logic [15:0] address;
      logic [15:0] list [13];
      list = '{16'h0002, 16'h000F, 16'h0018, 16'h0110, 16'h0020, 16'h00FF, 16'h010F, 16'h017F, 16'h0180,
               16'h0200, 16'h1000, 16'h8000, 16'hFFFF};
      address = list[i];
      expect_reply({header(HOST_REG_READ, address)}, {status(HOST_REG_READ, STATUS_BAD_ADDRESS, address)}, "read without a register");
      expect_reply({header(HOST_REG_WRITE, address), 32'h0000_00A5}, {status(HOST_REG_WRITE, STATUS_BAD_ADDRESS, address)},
                   "write without a register");
    end
    check_register(16'h0000, 32'h0, "CONTROL after bad writes");
    for (int p = 0; p < PORTS; p++) check_register(16'h0010 + 16'(p), {24'h0, model.default_mask[p]}, "DEFAULT_MASK after bad writes");

    // table entries in every bank, with ignored address bits, and one with odd parity
    for (int k = 0; k < 12; k++) begin
      logic [15:0] address;
      index = random_range(0, ENTRIES - 1);
      if (k < 4) index = (index & ~3) | k;
      entry = k == 11 ? random64() : with_parity(random64());
      if (k == 11 && !(^entry)) entry[5] = ~entry[5];
      address = 16'(index) | (k % 3 == 0 ? 16'hF800 : 16'h0000);
      model.set_entry(index, entry);
      index_used[index] = 1'b1;
      expect_reply({header(HOST_ENTRY_WRITE, address), entry[31:0], entry[63:32]},
                   {status(HOST_ENTRY_WRITE, STATUS_OK, address)}, "entry write");
      expect_reply({header(HOST_ENTRY_READ, address)},
                   {status(HOST_ENTRY_READ, ^entry ? STATUS_PARITY : STATUS_OK, address), entry[31:0], entry[63:32]},
                   "entry read");
    end
    check_entries();

    // image words in every bank, with byte masks and ignored address bits
    for (int k = 0; k < 12; k++) begin
      logic [15:0] address;
      logic [7:0] lanes;
      logic [63:0] data;
      word = 12'h100 + k;
      data = random64();
      lanes = k < 4 ? 8'hFF : k == 4 ? 8'h00 : 8'(random32());
      void'(image_post(word, random64()));
      address = 16'(word) | (k % 3 == 0 ? 16'hF000 : 16'h0000);
      model.set_word(word, data, lanes);
      expect_reply({header(HOST_IMAGE_WRITE, address, lanes), data[31:0], data[63:32]},
                   {status(HOST_IMAGE_WRITE, STATUS_OK, address)}, "masked image write");
      expect_reply({header(HOST_IMAGE_READ, address)},
                   {status(HOST_IMAGE_READ, STATUS_OK, address), model.word(word)[31:0], model.word(word)[63:32]}, "image read");
    end

    // unknown operations
    for (int i = 0; i < 6; i++) begin
      logic [3:0] codes [6];
      codes = '{4'h0, 4'h7, 4'h8, 4'hA, 4'hE, 4'hF};
      expect_reply({raw_word({codes[i], 4'h0, 8'h00, 16'h0010})}, {status(codes[i], STATUS_BAD_OPERATION, 16'h0010)}, "unknown operation");
      expect_reply({raw_word({codes[i], 4'h0, 8'hFF, 16'h0000}), 32'h1, 32'h1}, {status(codes[i], STATUS_BAD_OPERATION, 16'h0000)},
                   "unknown operation with data");
    end
    check_register(16'h0000, 32'h0, "CONTROL after unknown operations");
    check_register(16'h0010, {24'h0, model.default_mask[0]}, "DEFAULT_MASK 0 after unknown operations");

    // wrong lengths change nothing
    index = 12'h123 & 11'h7FF;
    word = 12'h180;
    void'(entry_post(index, with_parity(random64())));
    void'(image_post(word, random64()));
    host_drain();
    expect_reply({header(HOST_REG_WRITE, 16'h0000)}, {status(HOST_REG_WRITE, STATUS_BAD_LENGTH, 16'h0000)}, "short register write");
    expect_reply({header(HOST_REG_WRITE, 16'h0000), 32'h1, 32'h1}, {status(HOST_REG_WRITE, STATUS_BAD_LENGTH, 16'h0000)},
                 "long register write");
    expect_reply({header(HOST_REG_READ, 16'h0001), 32'h0}, {status(HOST_REG_READ, STATUS_BAD_LENGTH, 16'h0001)}, "long register read");
    expect_reply({header(HOST_ENTRY_WRITE, 16'(index)), 32'h0}, {status(HOST_ENTRY_WRITE, STATUS_BAD_LENGTH, 16'(index))},
                 "short entry write");
    expect_reply({header(HOST_ENTRY_WRITE, 16'(index)), 32'h0, 32'h0, 32'h0}, {status(HOST_ENTRY_WRITE, STATUS_BAD_LENGTH, 16'(index))},
                 "long entry write");
    expect_reply({header(HOST_ENTRY_READ, 16'(index)), 32'h0}, {status(HOST_ENTRY_READ, STATUS_BAD_LENGTH, 16'(index))},
                 "long entry read");
    expect_reply({header(HOST_IMAGE_WRITE, 16'(word), 8'hFF), 32'h0}, {status(HOST_IMAGE_WRITE, STATUS_BAD_LENGTH, 16'(word))},
                 "short image write");
    expect_reply({header(HOST_IMAGE_WRITE, 16'(word), 8'hFF), 32'h0, 32'h0, 32'h0},
                 {status(HOST_IMAGE_WRITE, STATUS_BAD_LENGTH, 16'(word))}, "long image write");
    expect_reply({header(HOST_IMAGE_READ, 16'(word)), 32'h0}, {status(HOST_IMAGE_READ, STATUS_BAD_LENGTH, 16'(word))},
                 "long image read");
    check_register(16'h0000, 32'h0, "CONTROL after wrong lengths");
    check_entries();
    check_image({word});

    // ignored header bits
    expect_reply({raw_word({HOST_REG_READ, 4'hA, 8'h5C, 16'h0001})}, {status(HOST_REG_READ, STATUS_OK, 16'h0001), INFO_VALUE},
                 "register read with ignored bits");
    expect_reply({raw_word({HOST_REG_WRITE, 4'h5, 8'h33, 16'h0000}), 32'h0}, {status(HOST_REG_WRITE, STATUS_OK, 16'h0000)},
                 "register write with ignored bits");

    // packets back to back under a slow reader
    for (int w = 12'h140; w < 12'h150; w++) void'(image_post(w, random64()));
    host_drain();
    host_ready_mode = 1;
    host_ready_percent = 40;
    for (int k = 0; k < 40; k++) begin
      int choice;
      choice = random_range(0, 3);
      word = 12'h140 + random_range(0, 15);
      index = 11'h400 + random_range(0, 15);
      case (choice)
        0: void'(image_post(word, random64(), 8'(random32())));
        1: void'(host_post({header(HOST_IMAGE_READ, 16'(word))}, "image read back to back",
                           {status(HOST_IMAGE_READ, STATUS_OK, 16'(word)), model.word(word)[31:0], model.word(word)[63:32]}));
        2: void'(entry_post(index, with_parity(random64())));
        default: void'(host_post({header(HOST_REG_READ, 16'h0001)}, "INFO back to back",
                                 {status(HOST_REG_READ, STATUS_OK, 16'h0001), INFO_VALUE}));
      endcase
    end
    host_drain();
    host_ready_mode = 0;
    check_entries();

    // table and image work during traffic; counters clear on write
    plan_workload();
    for (int p = 0; p < PORTS; p++) set_default_mask(p, random_mask(p));
    set_enable(1'b1);
    host_drain();
    wait_sample();
    for (int p = 0; p < PORTS; p++) queue_traffic(p, 3000, random_range(0, 100));
    wait_cycles(800);
    for (int k = 0; k < 30; k++) begin
      word = 12'hE00 + random_range(0, 63);
      index = random_range(0, ENTRIES - 1);
      if (index_used[index]) continue;
      if (!model.image_known[word]) void'(image_post(word, random64()));
      void'(image_post(word, random64(), 8'(random32())));
      void'(host_post({header(HOST_IMAGE_READ, 16'(word))}, "image read during traffic",
                      {status(HOST_IMAGE_READ, STATUS_OK, 16'(word)), model.word(word)[31:0], model.word(word)[63:32]}));
      entry = with_parity(random64());
      void'(entry_post(index, entry));
      void'(host_post({header(HOST_ENTRY_READ, 16'(index))}, "entry read during traffic",
                      {status(HOST_ENTRY_READ, STATUS_OK, 16'(index)), entry[31:0], entry[63:32]}));
    end
    host_drain();
    begin
      int p;
      p = random_range(0, PORTS - 1);
      set_default_mask(p, random_mask(p));
    end
    clear_op = host_post({header(HOST_REG_WRITE, 16'h0100), 32'hFFFF_FFFF}, "FRAMES clear during traffic",
                         {status(HOST_REG_WRITE, STATUS_OK, 16'h0100)});
    host_wait(clear_op);
    wait_ports_idle();
    read_counters(values);
    begin
      int low;
      int high;
      low = 0;
      high = 0;
      foreach (sent_frames[i]) begin
        if (sent_frames[i].dropped) continue;
        if (sent_frames[i].first_cycle > clear_op.reply_cycle) low++;
        if (sent_frames[i].last_cycle + 2 * DELAY >= clear_op.first_cycle - 4) high++;
      end
      if (values[COUNT_FRAMES] < low || values[COUNT_FRAMES] > high)
        fail(-1, $sformatf("FRAMES is %0d after a clear during traffic; expected %0d to %0d", values[COUNT_FRAMES], low, high));
      for (int c = COUNT_LOOKUPS; c <= COUNT_DROPPED; c++)
        if (values[c] != expected_count(c))
          fail(-1, $sformatf("counter %s is %0d after traffic, expected %0d", counter_names[c], values[c], expected_count(c)));
    end
    clear_counters();
    read_counters(values);
    for (int c = 0; c < COUNTERS; c++)
      if (values[c] != 0) fail(-1, $sformatf("counter %s is %0d after it was written", counter_names[c], values[c]));
    begin
      int words [$];
      void'(area_words(words));
      check_image(words);
    end
  endtask

  // error and special cases, each port with its own cases
  function automatic Frame frame_of(int p, string label, bit error = 1'b0);
    Frame frame;
    frame = builder.frame(p, label, error);
    frame.gap = random_range(0, 3);
    return frame;
  endfunction

  task automatic run_errors();
    logic [31:0] address [$];
    logic [31:0] key;
    logic [63:0] entry;
    int frame_id;
    int bad_frame_id;
    int words [$];
    int base;
    Frame frame;
    watchdog_cycles = 30000;

    // the hash pairs of the design review, reserved before the plan
    index_used[key_hash(32'h0100_0000, 1'b1)] = 1'b1;
    index_used[key_hash(32'h0200_0000, 1'b1)] = 1'b1;
    index_used[key_hash(32'h0000_C000, 1'b0)] = 1'b1;
    index_used[key_hash(32'h0000_C000, 1'b1)] = 1'b1;
    plan_workload();
    for (int w = 12'h600; w < 12'h640; w++) void'(image_post(w, random64()));
    void'(image_post(12'hFFF, random64()));
    void'(image_post(12'hFFE, random64()));
    for (int p = 0; p < PORTS; p++) set_default_mask(p, random_mask(p));
    set_enable(1'b1);
    host_drain();

    // parity: an entry whose tag matches but whose parity is odd
    key = new_address();
    entry = make_entry(key, 1'b1, random_mask(0), 8 * 12'h600, 16, 1);
    entry[20] = ~entry[20];
    index_used[key_hash(key, 1'b1)] = 1'b1;
    void'(entry_post(key_hash(key, 1'b1), entry));
    bad_frame_id = new_frame_id();
    entry = make_entry(bad_frame_id, 1'b0, random_mask(0), 0, 0, 0);
    entry[40] = ~entry[40];
    index_used[key_hash(bad_frame_id, 1'b0)] = 1'b1;
    void'(entry_post(key_hash(bad_frame_id, 1'b0), entry));
    host_drain();
    builder.start(0, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LRD, key, 8, 1'b1, 5);
    builder.datagram(CMD_LRW, segment_address[0][3], segment_length[0][3], 1'b0, 5);
    builder.ethercat_length();
    builder.pad();
    rx_queue[0].push_back(frame_of(0, "parity error, then a hit"));
    builder.start(0, ETHERTYPE_PROFINET);
    builder.profinet(bad_frame_id, 40);
    rx_queue[0].push_back(frame_of(0, "profinet parity error"));

    // length rules
    key = new_address();
    void'(install(key, 1'b1, random_mask(1), 8 * 12'h608 + 3, 8, 2));
    address.push_back(key);
    key = new_address();
    void'(install(key, 1'b1, random_mask(1), IMAGE_BYTES - 8, 16, 1));
    address.push_back(key);
    key = new_address();
    void'(install(key, 1'b1, random_mask(1), IMAGE_BYTES - 3, 40, 1));
    address.push_back(key);
    host_drain();
    for (int k = 0; k < 6; k++) begin
      int lengths [6];
      int which [6];
      lengths = '{9, 8, 9, 8, 4, 3};
      which = '{0, 0, 1, 1, 2, 2};
      builder.start(1, ETHERTYPE_ETHERCAT);
      builder.ethercat_header();
      builder.datagram(k % 2 ? CMD_LRW : CMD_LRD, address[which[k]], lengths[k], 1'b1, 100);
      builder.datagram(CMD_LWR, segment_address[1][2], segment_length[1][2], 1'b0, 100);
      builder.ethercat_length();
      builder.pad();
      rx_queue[1].push_back(frame_of(1, $sformatf("length rule %0d", k)));
    end

    // frame errors after writes (design review R9)
    builder.start(2, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LWR, segment_address[2][4], segment_length[2][4], 1'b1, 0);
    builder.datagram(CMD_LWR, segment_address[2][5], segment_length[2][5], 1'b0, 0);
    builder.ethercat_length();
    builder.add_random(30);
    rx_queue[2].push_back(frame_of(2, "two writes and rx_error", 1'b1));
    builder.start(2, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LRD, segment_address[2][3], segment_length[2][3], 1'b0, 0);
    builder.ethercat_length();
    builder.pad();
    rx_queue[2].push_back(frame_of(2, "read only and rx_error", 1'b1));
    builder.start(2, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LWR, new_address(), 8, 1'b1, 0);
    builder.datagram(CMD_LWR, segment_address[2][4], 0, 1'b0, 0);
    builder.ethercat_length();
    builder.pad();
    frame = frame_of(2, "missed write, empty write and rx_error", 1'b1);
    void'(install_empty(key_hash({frame.rx[21], frame.rx[20], frame.rx[19], frame.rx[18]}, 1'b1)));
    host_drain();
    rx_queue[2].push_back(frame);
    builder.start(2, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LRW, segment_address[2][2], segment_length[2][2], 1'b0, 0);
    builder.ethercat_length();
    rx_queue[2].push_back(frame_of(2, "read and write with rx_error", 1'b1));

    // hash pairs of the design review: first 0x01000000 and 0x02000000
    void'(install(32'h0100_0000, 1'b1, random_mask(3), 8 * 12'h610, 8, 1));
    void'(install(32'h0200_0000, 1'b1, random_mask(3), 8 * 12'h611, 8, 2));
    void'(image_post(12'h610, random64()));
    void'(image_post(12'h611, random64()));
    host_drain();
    builder.start(3, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LRD, 32'h0100_0000, 8, 1'b1, 1);
    builder.datagram(CMD_LRD, 32'h0200_0000, 8, 1'b0, 1);
    builder.ethercat_length();
    builder.pad();
    rx_queue[3].push_back(frame_of(3, "0x01000000 and 0x02000000"));
    wait_ports_idle();

    // then PROFINET 0xC000 and EtherCAT 0x01000018, which takes the index of 0x02000000
    void'(install(32'h0000_C000, 1'b0, random_mask(3), 0, 0, 0));
    void'(install(32'h0100_0018, 1'b1, random_mask(3), 8 * 12'h612 + 5, 8, 3));
    void'(image_post(12'h612, random64()));
    void'(image_post(12'h613, random64()));
    host_drain();
    builder.start(3, ETHERTYPE_PROFINET);
    builder.profinet(16'hC000, 40);
    rx_queue[3].push_back(frame_of(3, "profinet 0xC000"));
    builder.start(3, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LRW, 32'h0100_0018, 8, 1'b1, 1);
    builder.datagram(CMD_LRD, 32'h0200_0000, 8, 1'b1, 1);
    builder.datagram(CMD_LRD, 32'h0100_0000, 8, 1'b0, 1);
    builder.ethercat_length();
    builder.pad();
    rx_queue[3].push_back(frame_of(3, "0x01000018, then 0x02000000 missing, then 0x01000000"));
    builder.start(3, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LRD, 32'h0000_C000, 8, 1'b0, 1);
    builder.ethercat_length();
    builder.pad();
    frame = frame_of(3, "EtherCAT 0x0000C000 against the PROFINET entry");
    void'(install_empty(key_hash(32'h0000_C000, 1'b1)));
    host_drain();
    rx_queue[3].push_back(frame);

    // VLAN
    frame_id = profinet_id[4][0];
    builder.start(4, ETHERTYPE_PROFINET, 1'b1);
    builder.profinet(frame_id, 40);
    rx_queue[4].push_back(frame_of(4, "profinet with a tag"));
    builder.start(4, ETHERTYPE_ETHERCAT, 1'b1);
    builder.ethercat_header();
    builder.datagram(CMD_LRW, segment_address[4][3], segment_length[4][3], 1'b0, 9);
    builder.ethercat_length();
    builder.pad();
    rx_queue[4].push_back(frame_of(4, "ethercat with a tag"));
    builder.start(4, ETHERTYPE_VLAN, 1'b1);
    builder.add_random(2);
    builder.add_byte(8'h88);
    builder.add_byte(8'hA4);
    builder.ethercat_header();
    builder.datagram(CMD_LRD, segment_address[4][2], segment_length[4][2], 1'b0, 9);
    builder.pad();
    rx_queue[4].push_back(frame_of(4, "ethercat with two tags"));
    builder.start(4, ETHERTYPE_VLAN, 1'b1);
    builder.add_random(2);
    builder.add_byte(8'h88);
    builder.add_byte(8'h92);
    builder.profinet(frame_id, 40);
    rx_queue[4].push_back(frame_of(4, "profinet with two tags"));
    builder.start(4, 16'h0800, 1'b1);
    builder.add_random(60);
    rx_queue[4].push_back(frame_of(4, "IPv4 with a tag"));
    builder.start(4, ETHERTYPE_VLAN);
    builder.add_byte(8'h00);
    builder.add_byte(8'h05);
    builder.add_byte(8'h08);
    builder.add_byte(8'h06);
    builder.add_random(56);
    rx_queue[4].push_back(frame_of(4, "tag and ARP"));

    // unaligned datagrams, empty datagrams, other commands in a chain, wrong header type
    base = 8 * 12'h620;
    for (int k = 0; k < 8; k++) begin
      key = new_address();
      void'(install(key, 1'b1, random_mask(5), base + 9 * k + k % 8, 20, random_range(0, 3)));
      address.push_back(key);
    end
    host_drain();
    for (int f = 0; f < 16; f++) begin
      int count;
      string label;
      count = random_range(1, 6);
      label = "unaligned";
      builder.start(5, ETHERTYPE_ETHERCAT);
      builder.ethercat_header();
      for (int k = 0; k < count; k++) begin
        int command;
        int length;
        int extra;
        extra = random_chance(30) ? (random_range(1, 15) << 11) : 0;
        if (random_chance(75)) begin
          command = random_range(CMD_LRD, CMD_LRW);
          length = random_chance(20) ? 0 : random_range(1, 20);
          builder.datagram(command, address[address.size() - 8 + random_range(0, 7)], length, k < count - 1, random32(), no_bytes, extra);
        end else begin
          command = random_chance(50) ? random_range(0, 9) : random_range(13, 255);
          length = random_range(0, 30);
          builder.datagram(command, address[address.size() - 8 + random_range(0, 7)], length, k < count - 1, random32(), no_bytes, extra);
        end
        label = {label, $sformatf(" %02x/%0d", command, length)};
      end
      builder.ethercat_length();
      if (random_chance(50)) begin
        builder.datagram(CMD_LRD, address[address.size() - 1], 8, 1'b0, 0);
        label = {label, " and a datagram after the last"};
      end
      builder.pad();
      rx_queue[5].push_back(frame_of(5, label));
    end
    builder.start(5, ETHERTYPE_ETHERCAT);
    builder.ethercat_header(2);
    builder.datagram(CMD_LRD, address[address.size() - 1], 8, 1'b0, 0);
    builder.pad();
    rx_queue[5].push_back(frame_of(5, "header type 2"));
    builder.start(5, ETHERTYPE_ETHERCAT);
    builder.ethercat_header(0);
    builder.datagram(CMD_LWR, address[address.size() - 1], 8, 1'b0, 0);
    builder.pad();
    rx_queue[5].push_back(frame_of(5, "header type 0"));

    // other frame types and commands
    for (int k = 0; k < 8; k++) begin
      int types [8];
      types = '{16'h0800, 16'h0806, 16'h8893, 16'h88A5, 16'h9100, 16'h88A3, 16'h0000, 16'hFFFF};
      builder.start(6, types[k]);
      builder.ethercat_header();
      builder.datagram(CMD_LRD, segment_address[6][0], segment_length[6][0], 1'b0, 0);
      builder.pad();
      rx_queue[6].push_back(frame_of(6, $sformatf("ether type %04x", types[k])));
    end
    builder.start(6, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    for (int c = 0; c < 16; c++) begin
      if (is_any(c, {CMD_LRD, CMD_LWR, CMD_LRW})) continue;
      builder.datagram(c, segment_address[6][1], 4, c < 15, 0);
    end
    builder.ethercat_length();
    rx_queue[6].push_back(frame_of(6, "every other command"));
    builder.start(6, ETHERTYPE_ETHERCAT);
    builder.add_byte(8'h10);
    rx_queue[6].push_back(frame_of(6, "ethercat cut in its header"));

    // first lookup rules, increments and working-counter wrap
    key = new_address();
    void'(install_empty(key_hash(key, 1'b1)));
    host_drain();
    builder.start(7, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LRD, key, 4, 1'b1, 0);
    builder.datagram(CMD_LRD, segment_address[7][2], segment_length[7][2], 1'b0, 0);
    builder.ethercat_length();
    builder.pad();
    rx_queue[7].push_back(frame_of(7, "first lookup misses, second hits"));
    builder.start(7, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(8'h04, key, 4, 1'b1, 0);
    builder.datagram(CMD_LRW, segment_address[7][3], segment_length[7][3], 1'b1, 16'hFFFF);
    builder.datagram(CMD_LRD, segment_address[7][4], segment_length[7][4], 1'b0, 16'hFFFE);
    builder.ethercat_length();
    builder.pad();
    rx_queue[7].push_back(frame_of(7, "other command, then hits with wrapping counters"));
    builder.start(7, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LRD, segment_address[7][0], segment_length[7][0] + 1, 1'b1, 0);
    builder.datagram(CMD_LRD, segment_address[7][1], segment_length[7][1], 1'b0, 0);
    builder.ethercat_length();
    builder.pad();
    rx_queue[7].push_back(frame_of(7, "first lookup hits but is too long"));
    wait_ports_idle();

    // long datagrams over many words, alone and behind a short one
    key = new_address();
    void'(install(key, 1'b1, random_mask(4), 8 * 12'h700 + 5, 600, 2));
    for (int w = 12'h700; w < 12'h700 + 80; w++) void'(image_post(w, random64()));
    host_drain();
    for (int k = 0; k < 6; k++) begin
      int length;
      length = k < 3 ? 600 - 37 * k : random_range(200, 600);
      builder.start(4, ETHERTYPE_ETHERCAT);
      builder.ethercat_header();
      if (k >= 3) builder.datagram(CMD_LRW, segment_address[4][0], segment_length[4][0], 1'b1, 3);
      builder.datagram(CMD_LRD + k % 3, key, length, 1'b0, random32());
      builder.ethercat_length();
      rx_queue[4].push_back(frame_of(4, $sformatf("long datagram %02x/%0d", CMD_LRD + k % 3, length)));
    end

    // frames too short for an EtherType or a datagram, back to back
    for (int k = 0; k < 24; k++) begin
      int length;
      length = random_range(1, 16);
      builder.start(6, k % 2 ? ETHERTYPE_ETHERCAT : ETHERTYPE_PROFINET);
      if (length >= 16) builder.ethercat_header();
      while (builder.bytes.size() > length) void'(builder.bytes.pop_back());
      frame = frame_of(6, $sformatf("%0d-byte frame", length));
      // a PROFINET frame without its frame ID has no stated handling, so it is made class other
      if (length >= 14 && k % 2 == 0) frame.rx[12] = 8'h08;
      frame.gap = 0;
      rx_queue[6].push_back(frame);
    end
    wait_ports_idle();

    // a datagram cut by the end of the frame; its latency counts are not stated, so port 7 is read before
    check_counters();
    key = new_address();
    void'(install(key, 1'b1, random_mask(7), 8 * 12'h630, 20, 1));
    host_drain();
    builder.start(7, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LRW, key, 20, 1'b0, 0);
    builder.ethercat_length();
    repeat (11) void'(builder.bytes.pop_back());
    rx_queue[7].push_back(frame_of(7, "read and write cut after eleven bytes"));
    wait_ports_idle();
    check_counters(1'b0, 1'b0);
    clear_counters();

    // enable off
    set_enable(1'b0);
    wait_sample();
    for (int p = 0; p < PORTS; p++) queue_traffic(p, 600, random_range(0, 20));
    wait_ports_idle();

    // enable changed in the middle of a frame
    for (int change = 0; change < 2; change++) begin
      HostOp op;
      set_enable(change == 0);
      wait_sample();
      for (int p = 0; p < 2; p++) begin
        builder.start(p, ETHERTYPE_ETHERCAT);
        builder.ethercat_header();
        for (int k = 0; k < 6; k++) builder.datagram(CMD_LRD, segment_address[p][2 + k % 4], segment_length[p][2 + k % 4], k < 5, k);
        builder.ethercat_length();
        builder.add_random(60);
        frame = frame_of(p, $sformatf("long frame started with enable %0d", change == 0));
        frame.gap = 0;
        rx_queue[p].push_back(frame);
      end
      wait_cycles(4);
      op = host_post({header(HOST_REG_WRITE, 16'h0000), 32'(change == 1)}, "enable change", {status(HOST_REG_WRITE, STATUS_OK, 16'h0000)});
      host_wait(op);
      if (driving[0] == null) fail(-1, "bench schedule: the long frame ended before the enable changed");
      model.enable = change == 1;
      wait_ports_idle(2);
      for (int p = 0; p < 2; p++) rx_queue[p].push_back(ethercat_frame(p, 2));
      wait_ports_idle();
    end

    check_counters();
    void'(area_words(words));
    for (int w = 12'h600; w < 12'h640; w++) words.push_back(w);
    for (int w = 12'h700; w < 12'h700 + 80; w++) words.push_back(w);
    words.push_back(12'hFFF);
    words.push_back(12'hFFE);
    check_image(words);
  endtask

  // watchdog
  initial begin
    wait_cycles(10);
    while (cycle < watchdog_cycles) @(negedge clk);
    fail(-1, $sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // bench state starts defined even when the simulator fills variables at random
  task automatic initialize_bench();
    for (int p = 0; p < PORTS; p++) begin
      driving_position[p] = 0;
      idle_left[p] = 0;
      mask_changing[p] = 1'b0;
      mask_previous[p] = '0;
      tx_open[p] = 1'b0;
      for (int s = 0; s < RING; s++) slot_valid[p][s] = 1'b0;
    end
    for (int h = 0; h < ENTRIES; h++) index_used[h] = 1'b0;
  endtask

  `include "fdb_tb_bank_cases.svh"
  `include "fdb_tb_port_cases.svh"
  `include "fdb_tb_cut_cases.svh"
  // Each run has a process of its own, started once the reset notice is seen. With all runs in
  // one process, Verilator made one C++ function of 260,000 lines of them, which took longer to
  // compile than sign-off's time-out.
  string run_names [$] = {"workload", "instep", "ordering", "pairs", "short", "reset", "host", "errors", "conflict", "stagger", "cuts"};
  int run_selected = -1;
  bit run_finished = 1'b0;

  initial begin
    initialize_bench();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_on();
    wait_notice();
    foreach (run_names[i]) begin
      if (run_names[i] == test_name) begin
        run_selected = i;
      end
    end
    if (run_selected < 0) begin
      fail(-1, $sformatf("unknown test %s", test_name));
    end else begin
      wait (run_finished);
    end
    finish_run();
  end

  initial begin
    wait (run_selected == 0);
    run_workload();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_selected == 1);
    run_instep();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_selected == 2);
    run_ordering();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_selected == 3);
    run_pairs();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_selected == 4);
    run_short();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_selected == 5);
    run_reset();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_selected == 6);
    run_host();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_selected == 7);
    run_errors();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_selected == 8);
    run_conflict();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_selected == 9);
    run_stagger();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_selected == 10);
    run_cuts();
    run_finished = 1'b1;
  end

endmodule
