  // datagrams cut by the end of their frame
  localparam int CUT_AREA = 12'h400;
  localparam int CUT_AREA_WORDS = 16;
  localparam int CUT_REGISTER_LATE = 16'h0100 + COUNT_LATE;

  logic [31:0] cut_read_address [PORTS];
  int cut_read_offset [PORTS];
  int cut_base [PORTS];

  // what the cut datagrams leave free since the last counter check
  int cut_late;
  int cut_header_lookups;
  int cut_header_lengths;
  int cut_unarrived_counted;
  int cut_unarrived_uncounted;
  int cut_cases;
  Frame cut_previous;

  // data bytes that differ from the image in every lane
  function automatic void cut_data(int offset, int length, output byte unsigned data [$]);
    data.delete();
    for (int i = 0; i < length; i++) data.push_back(model.image[offset + i] ^ 8'(random_range(1, 255)));
  endfunction

  function automatic void cut_read_datagram(int p, bit more);
    byte unsigned data [$];
    cut_data(cut_read_offset[p], 20, data);
    builder.datagram(CMD_LRD, cut_read_address[p], 20, more, random_range(0, 1000), data);
  endfunction

  // a frame that ends after the first kept bytes of its last datagram
  function automatic Frame cut_frame(int p, int command, logic [31:0] address, int offset, int length, int kept,
                                     bit leading, string label);
    byte unsigned data [$];
    builder.start(p, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    if (leading) cut_read_datagram(p, 1'b1);
    cut_data(offset, length, data);
    builder.datagram(command, address, length, 1'b0, random_range(0, 1000), data);
    builder.ethercat_length();
    repeat (length + 12 - kept) void'(builder.bytes.pop_back());
    return builder.frame(p, label);
  endfunction

  function automatic Frame cut_follow_frame(int p, logic [31:0] address, int offset, int length, int gap, string label);
    byte unsigned data [$];
    Frame frame;
    builder.start(p, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    cut_read_datagram(p, 1'b1);
    cut_data(offset, length, data);
    builder.datagram(CMD_LRD, address, length, 1'b0, random_range(0, 1000), data);
    builder.ethercat_length();
    frame = builder.frame(p, $sformatf("reads %0d idle cycles after %s", gap, label));
    frame.gap = gap;
    return frame;
  endfunction

  task automatic cut_wait_start(Frame frame);
    while (frame.first_cycle == 0) wait_sample();
  endtask

  task automatic cut_wait_end(Frame frame);
    while (frame.first_cycle == 0 || driving[frame.port] == frame) wait_sample();
  endtask

  task automatic cut_read_late(output int value, output HostOp op);
    op = host_post({header(HOST_REG_READ, 16'(CUT_REGISTER_LATE))}, "LATE read", no_words, 1'b0);
    host_wait(op);
    value = -1;
    if (op.reply.size() != 2 || op.reply[0] != status(HOST_REG_READ, STATUS_OK, 16'(CUT_REGISTER_LATE)))
      fail(-1, $sformatf("LATE read: reply of %0d word(s)", op.reply.size()));
    else value = op.reply[1];
  endtask

  // LATE is read after the reads behind the previous cut, before the next frame's first deadline
  task automatic cut_close_previous(Frame next);
    int value;
    HostOp op;
    if (cut_previous == null) return;
    wait_until_cycle(cut_previous.last_cycle + 20);
    cut_read_late(value, op);
    if (next != null) begin
      cut_wait_start(next);
      if (op.reply_cycle >= next.first_cycle + 34)
        fail(-1, $sformatf("bench schedule: LATE read answered in cycle %0d, after frame %0d's first deadline", op.reply_cycle,
                           next.serial));
    end
    if (value != cut_late)
      fail(cut_previous.port, $sformatf("port %0d: LATE went from %0d to %0d in the frames of reads up to frame %0d (%s)",
                                        cut_previous.port, cut_late, value, cut_previous.serial, cut_previous.label));
    cut_late = value;
    cut_previous = null;
  endtask

  // one cut frame and the frames of reads behind it; LATE is read between the two, so that what the
  // cut datagram adds to it is kept apart from what the reads add
  task automatic cut_case(Frame cut, Frame follows [$], int free_late);
    int p;
    int value;
    HostOp op;
    p = cut.port;
    rx_queue[p].push_back(cut);
    foreach (follows[i]) rx_queue[p].push_back(follows[i]);
    cut_close_previous(cut);

    cut_wait_start(follows[0]);
    wait_until_cycle(follows[0].first_cycle + 20);
    cut_read_late(value, op);
    if (op.first_cycle < cut.last_cycle + 20 || op.reply_cycle >= follows[0].first_cycle + 34)
      fail(-1, $sformatf("bench schedule: LATE read in cycles %0d to %0d, outside %0d to %0d", op.first_cycle,
                         op.reply_cycle, cut.last_cycle + 20, follows[0].first_cycle + 33));
    if (value < cut_late || value - cut_late > free_late)
      fail(p, $sformatf("port %0d frame %0d (%s): LATE went from %0d to %0d; the cut datagram may add 0 to %0d", p,
                        cut.serial, cut.label, cut_late, value, free_late));
    cut_late = value;
    cut_previous = follows[follows.size() - 1];
    cut_wait_end(cut_previous);
    cut_cases++;
  endtask

  // counters: exact where the cut datagrams leave nothing free
  task automatic cut_check_counters(string label);
    int values [COUNTERS];
    int lookups;
    int reads;
    int sum;
    int slow;
    int top;
    wait_ports_idle();
    read_counters(values);
    foreach (values[c]) begin
      if (!(c inside {COUNT_FRAMES, COUNT_MISSES, COUNT_PARITY, COUNT_RX_ERROR_WRITE, COUNT_DROPPED})) continue;
      if (values[c] != expected_count(c))
        fail(-1, $sformatf("%s: counter %s is %0d, expected %0d", label, counter_names[c], values[c], expected_count(c)));
    end
    lookups = expected_count(COUNT_LOOKUPS);
    if (values[COUNT_LOOKUPS] < lookups || values[COUNT_LOOKUPS] > lookups + cut_header_lookups)
      fail(-1, $sformatf("%s: LOOKUPS is %0d, expected %0d and up to %0d more for datagrams cut in their header", label,
                         values[COUNT_LOOKUPS], lookups, cut_header_lookups));
    if (values[COUNT_HITS] - expected_count(COUNT_HITS) != values[COUNT_LOOKUPS] - lookups)
      fail(-1, $sformatf("%s: HITS is %0d with LOOKUPS %0d, expected %0d and %0d", label, values[COUNT_HITS],
                         values[COUNT_LOOKUPS], expected_count(COUNT_HITS), lookups));
    if (values[COUNT_LENGTH] < expected_count(COUNT_LENGTH) ||
        values[COUNT_LENGTH] > expected_count(COUNT_LENGTH) + cut_header_lengths)
      fail(-1, $sformatf("%s: LENGTH is %0d, expected %0d and up to %0d more", label, values[COUNT_LENGTH],
                         expected_count(COUNT_LENGTH), cut_header_lengths));
    if (values[COUNT_LATE] != cut_late)
      fail(-1, $sformatf("%s: LATE is %0d, but read %0d after the last frame", label, values[COUNT_LATE], cut_late));

    // every lookup and read answered in 4 cycles, apart from reads of words that never arrived
    reads = expected_reads();
    sum = 0;
    for (int c = COUNT_LAT_4; c <= COUNT_LAT_OVER; c++) sum += values[c];
    slow = sum - values[COUNT_LAT_4];
    if (sum < values[COUNT_LOOKUPS] + reads - cut_unarrived_counted ||
        sum > values[COUNT_LOOKUPS] + reads + cut_unarrived_uncounted)
      fail(-1, $sformatf("%s: latency counters add up to %0d, expected %0d lookups and %0d to %0d reads", label, sum,
                         values[COUNT_LOOKUPS], reads - cut_unarrived_counted, reads + cut_unarrived_uncounted));
    if (slow > cut_unarrived_counted + cut_unarrived_uncounted)
      fail(-1, $sformatf("%s: %0d lookups and reads answered in more than 4 cycles on a port of its own", label, slow));
    top = 0;
    for (int c = COUNT_LAT_4; c <= COUNT_LAT_7; c++) if (values[c] > 0) top = c - COUNT_LAT_4 + 4;
    if (values[COUNT_LAT_OVER] > 0 ? values[COUNT_LAT_MAX] < 8
        : top == 4 ? values[COUNT_LAT_MAX] == 0 || values[COUNT_LAT_MAX] > 4 : values[COUNT_LAT_MAX] != top)
      fail(-1, $sformatf("%s: LAT_MAX is %0d, but the latency counters read %0d %0d %0d %0d %0d", label,
                         values[COUNT_LAT_MAX], values[COUNT_LAT_4], values[COUNT_LAT_5], values[COUNT_LAT_6],
                         values[COUNT_LAT_7], values[COUNT_LAT_OVER]));
    $display("%s: %0d cut frame(s), LATE %0d, latency 4 or fewer %0d, more %0d", label, cut_cases, values[COUNT_LATE],
             values[COUNT_LAT_4], slow);
  endtask

  task automatic cut_clear_counters();
    clear_counters();
    cut_late = 0;
    cut_header_lookups = 0;
    cut_header_lengths = 0;
    cut_unarrived_counted = 0;
    cut_unarrived_uncounted = 0;
    cut_cases = 0;
  endtask

  // an LRD on port 6 cut after image byte 8, in lane 0 of its second word, then four frames that
  // read it whole behind a read of another entry
  task automatic cut_first_case();
    logic [31:0] address;
    Frame cut;
    Frame follows [$];
    int words [$];
    address = new_address();
    cut_read_address[6] = new_address();
    cut_read_offset[6] = 64;
    void'(install(address, 1'b1, random_mask(6), 5, 40, 1));
    void'(install(cut_read_address[6], 1'b1, random_mask(6), 64, 20, random_range(1, 3)));
    for (int w = 0; w <= 10; w++) begin
      void'(image_post(w, random64()));
      words.push_back(w);
    end
    host_drain();
    cut_clear_counters();

    wait_sample();
    cut = cut_frame(6, CMD_LRD, address, 5, 30, 14, 1'b0, "0a/30 at image offset 5 cut after image byte 8 (word 1 lane 0)");
    if (cut.rx.size() != 30) fail(-1, $sformatf("bench plan: the cut frame has %0d bytes", cut.rx.size()));
    for (int k = 0; k < 4; k++) follows.push_back(cut_follow_frame(6, address, 5, 30, 30, cut.label));
    cut_unarrived_counted += 3;
    cut_case(cut, follows, 3);
    cut_close_previous(null);
    cut_check_counters("cut after image byte 8");
    check_image(words);
  endtask

  // the cuts of one datagram, by the bytes of it that arrive, each followed by a frame of reads
  int cut_gaps [6] = '{0, 1, 2, 5, 11, 30};
  int cut_gap_index = 0;

  task automatic cut_block(int p, int command, int words, int lane, int kept_list [$]);
    logic [31:0] address;
    int offset;
    int length;
    int checked [$];
    offset = 8 * (cut_base[p] + (words + lane) % 4) + lane;
    length = 8 * words - lane - (3 * words + lane + command) % 8;
    address = new_address();
    void'(install(address, 1'b1, random_mask(p), offset, length + (lane + words) % 3, random_range(1, 3)));
    host_drain();
    wait_sample();
    foreach (kept_list[i]) begin
      Frame cut;
      Frame follows [$];
      int kept;
      int free_late;
      kept = kept_list[i];
      if (kept > length + 10) continue;
      if (kept <= 10) begin
        cut = cut_frame(p, command, address, offset, length, kept, 1'b1,
                        $sformatf("%02x/%0d at image offset %0d behind a read, cut after header byte %0d", command,
                                  length, offset, kept - 1));
        cut_header_lookups++;
        if (kept == 7) cut_header_lengths++;
        cut_unarrived_uncounted += words;
        free_late = 1 + words;
      end else begin
        int last_word;
        last_word = (offset % 8 + kept - 11) / 8;
        cut = cut_frame(p, command, address, offset, length, kept, 1'b0,
                        $sformatf("%02x/%0d at image offset %0d cut after image byte %0d (word %0d lane %0d)",
                                  command, length, offset, offset + kept - 11, last_word, (offset + kept - 11) % 8));
        cut_unarrived_counted += words - 1 - last_word;
        free_late = words - 1 - last_word;
      end
      if (command == CMD_LRW) free_late += words;
      cut.gap = kept % 2;
      follows.push_back(cut_follow_frame(p, address, offset, length, cut_gaps[cut_gap_index], cut.label));
      cut_gap_index = (cut_gap_index + 1) % 6;
      cut_case(cut, follows, free_late);
    end
    cut_close_previous(null);
    wait_ports_idle();
    for (int w = offset / 8; w <= (offset + length - 1) / 8; w++) checked.push_back(w);
    for (int w = cut_read_offset[p] / 8; w <= (cut_read_offset[p] + 19) / 8; w++) checked.push_back(w);
    check_image(checked);
  endtask

  // LRD and LRW datagrams of two to five words at every image alignment, cut at every data byte, and
  // at the header bytes after the address at alignments 0 and 7; then datagrams of eight words cut
  // at the first two bytes of their second to fifth words, since a port reads four words ahead.
  // Each datagram runs on a port of its own.
  task automatic cut_sweep();
    for (int p = 0; p < PORTS; p++) begin
      cut_base[p] = CUT_AREA + CUT_AREA_WORDS * p;
      if (p != 6) begin
        cut_read_address[p] = new_address();
        cut_read_offset[p] = 8 * (cut_base[p] + 12) + random_range(0, 7);
        void'(install(cut_read_address[p], 1'b1, random_mask(p), cut_read_offset[p], 20, random_range(1, 3)));
      end
      for (int w = cut_base[p]; w < cut_base[p] + CUT_AREA_WORDS; w++) void'(image_post(w, random64()));
    end
    host_drain();

    for (int words = 2; words <= 5; words++) begin
      cut_clear_counters();
      for (int lane = 0; lane < 8; lane++)
        for (int command = CMD_LRD; command <= CMD_LRW; command += CMD_LRW - CMD_LRD) begin
          int kept_list [$];
          for (int kept = (lane == 0 || lane == 7) ? 7 : 11; kept <= 8 * words + 10; kept++) kept_list.push_back(kept);
          cut_block((words + lane + (command == CMD_LRW ? 4 : 0)) % PORTS, command, words, lane, kept_list);
        end
      cut_check_counters($sformatf("cuts of %0d-word datagrams", words));
    end

    cut_clear_counters();
    for (int lane = 0; lane < 8; lane++)
      for (int command = CMD_LRD; command <= CMD_LRW; command += CMD_LRW - CMD_LRD) begin
        int kept_list [$];
        for (int word = 1; word < 5; word++)
          for (int k = 0; k < 2; k++) kept_list.push_back(11 + 8 * word - lane + k);
        cut_block((lane + (command == CMD_LRW ? 4 : 0)) % PORTS, command, 8, lane, kept_list);
      end
    cut_check_counters("cuts of 8-word datagrams");
  endtask

  task automatic run_cuts();
    watchdog_cycles = 320000;
    set_enable(1'b1);
    cut_first_case();
    cut_sweep();
  endtask
