  // lookups of ports in step on one bank
  int stagger_id [PORTS][BANKS];

  // grant edges of one bank that serves only same-kind lookups: oldest arrival first, ties by
  // port number, one grant per edge
  function automatic void stagger_latency(bit present [PORTS], int offset [PORTS], output int latency [PORTS]);
    bit granted [PORTS];
    int left;
    int edge_now;
    left = 0;
    for (int p = 0; p < PORTS; p++) begin
      granted[p] = !present[p];
      latency[p] = 0;
      if (present[p]) left++;
    end
    edge_now = 2;
    while (left > 0) begin
      int best;
      best = -1;
      for (int p = 0; p < PORTS; p++)
        if (!granted[p] && offset[p] + 1 < edge_now && (best < 0 || offset[p] < offset[best])) best = p;
      if (best >= 0) begin
        granted[best] = 1'b1;
        latency[best] = edge_now - offset[best] + 2;
        left--;
      end
      edge_now++;
    end
  endfunction

  // expected lookups by latency since the last clear
  int stagger_expected [32];

  task automatic check_stagger_bins(string label, bit tolerant = 1'b0);
    int expected [5];
    int expected_max;
    for (int i = 0; i < 5; i++) expected[i] = 0;
    expected_max = 0;
    for (int l = 1; l < 32; l++) begin
      if (stagger_expected[l] == 0) continue;
      expected[l <= 4 ? 0 : l >= 8 ? 4 : l - 4] += stagger_expected[l];
      expected_max = l;
    end
    for (int l = 0; l < 32; l++) stagger_expected[l] = 0;
    check_counters(tolerant);
    for (int i = 0; i < 5; i++)
      if (lat_seen[i] != expected[i])
        fail(-1, $sformatf("%s: latency counter %s is %0d, expected %0d", label, counter_names[COUNT_LAT_4 + i],
                           lat_seen[i], expected[i]));
    if (lat_max_seen != expected_max)
      fail(-1, $sformatf("%s: LAT_MAX is %0d, expected %0d", label, lat_max_seen, expected_max));
  endtask

  task automatic stagger_lookups();
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++) begin
        stagger_id[p][b] = new_frame_id(b);
        void'(install(stagger_id[p][b], 1'b0, random_mask(p), 0, 0, 0));
      end
    host_drain();
    clear_counters();

    // in the first rounds all ports start together; then each port in turn joins one cycle
    // after five to seven others, so that it waits 8 to 10 cycles in every bank
    for (int round = 0; round < 36; round++) begin
      int b;
      int target;
      int ahead;
      bit present [PORTS];
      int offset [PORTS];
      int latency [PORTS];
      Frame frames [$];
      string label;
      b = round % BANKS;
      target = (round - 4) / 4;
      ahead = 5 + (target + b) % 3;
      for (int p = 0; p < PORTS; p++) begin
        present[p] = 1'b1;
        offset[p] = 0;
      end
      if (round >= 4) begin
        offset[target] = 1;
        for (int j = 0; j < PORTS - 1; j++) begin
          int p;
          p = (target + 1 + (j + round) % (PORTS - 1)) % PORTS;
          if (j >= ahead) begin
            offset[p] = random_range(1, 3);
            present[p] = random_chance(75);
          end
        end
      end
      label = $sformatf("lookups in step on bank %0d:", b);
      for (int p = 0; p < PORTS; p++) if (present[p]) label = {label, $sformatf(" %0d+%0d", p, offset[p])};
      stagger_latency(present, offset, latency);
      if (round >= 4 && latency[target] < 8)
        fail(-1, $sformatf("bench plan: port %0d answers in %0d cycles", target, latency[target]));
      for (int p = 0; p < PORTS; p++) begin
        Frame frame;
        if (!present[p]) continue;
        builder.start(p, ETHERTYPE_PROFINET);
        builder.profinet(stagger_id[p][b], 40);
        frame = builder.frame(p, "profinet in step");
        frame.gap = offset[p];
        frames.push_back(frame);
      end
      send_together(frames);
      for (int p = 0; p < PORTS; p++) if (present[p]) stagger_expected[latency[p]]++;
      check_stagger_bins(label);
      clear_counters();
    end
  endtask

  // datagram lookups in step. Each frame holds four LWR datagrams of one word, the k-th looked up
  // in bank k and written to bank k+2 or k+3, so that no write meets a lookup. The writes of a
  // round are spread over both image SRAMs of both banks to keep them on time. One port answers
  // in 7 cycles, as its first data byte enters the write ring, and the rounds move that byte
  // through every ring position; port 7 answers in 11 in the rounds without offsets, at the deadline.
  logic [31:0] stagger_address [PORTS][BANKS][16];

  function automatic int stagger_word(int p, int k, int half);
    int bank;
    bank = (k + 2) % BANKS;
    if (bank % 2 != half) bank = (k + 3) % BANKS;
    return 12'hC00 + 64 * p + 8 * k + 4 * ((p / 2) % 2) + bank;
  endfunction

  bit stagger_installed [PORTS][BANKS][16];

  function automatic void stagger_entry(int p, int k, int position);
    if (stagger_installed[p][k][position]) return;
    stagger_installed[p][k][position] = 1'b1;
    stagger_address[p][k][position] = new_address(k);
    void'(install(stagger_address[p][k][position], 1'b1, random_mask(p),
                  8 * stagger_word(p, k, position / 8) + position % 8, 9, random_range(1, 3)));
  endfunction

  task automatic stagger_writes();
    int words [$];
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < BANKS; k++) begin
        for (int position = 0; position < 16; position++) stagger_installed[p][k][position] = 1'b0;
        for (int half = 0; half < 2; half++) begin
          stagger_entry(p, k, 8 * half);
          void'(image_post(stagger_word(p, k, half), random64()));
          words.push_back(stagger_word(p, k, half));
        end
      end
    host_drain();
    clear_counters();

    for (int round = 0; round < 36; round++) begin
      int target;
      bit present [PORTS];
      int offset [PORTS];
      int latency [PORTS];
      int target_position [BANKS];
      int length [BANKS];
      Frame frames [$];
      target = round < 32 ? round / 4 : 7;
      for (int p = 0; p < PORTS; p++) begin
        present[p] = 1'b1;
        offset[p] = 0;
      end
      stagger_latency(present, offset, latency);
      // a lookup answered after 7 cycles moves the writes to the deadline tap, where they may be
      // late, so the ports that join later must not wait; in the rounds without offsets the
      // frames of ports 4 to 7 are judged as possibly late
      while (round < 32) begin
        bit waits;
        offset[target] = 1;
        for (int i = 1; i < PORTS; i++) begin
          int p;
          p = (target + i) % PORTS;
          if (i > 4) begin
            offset[p] = random_range(2, 6);
            present[p] = random_chance(75);
          end
        end
        stagger_latency(present, offset, latency);
        waits = 1'b0;
        for (int p = 0; p < PORTS; p++) if (present[p] && latency[p] > 7) waits = 1'b1;
        if (!waits) break;
      end
      if (latency[target] != (round < 32 ? 7 : 11))
        fail(-1, $sformatf("bench plan: port %0d answers in %0d cycles", target, latency[target]));
      for (int k = 0; k < BANKS; k++) begin
        target_position[k] = 8 * (((k + 2) % BANKS) % 2) + (2 * (round % 4) + k / 2) % 8;
        if (round % 2 == 1) target_position[k] ^= 8;
        length[k] = random_range(1, 8 - target_position[k] % 8);
        stagger_entry(target, k, target_position[k]);
      end
      host_drain();
      for (int p = 0; p < PORTS; p++) begin
        Frame frame;
        string label;
        if (!present[p]) continue;
        builder.start(p, ETHERTYPE_ETHERCAT);
        builder.ethercat_header();
        label = $sformatf("writes in step, offset %0d, latency %0d:", offset[p], latency[p]);
        for (int k = 0; k < BANKS; k++) begin
          int position;
          position = p == target ? target_position[k] : 8 * (p % 2);
          builder.datagram(CMD_LWR, stagger_address[p][k][position], length[k], k < BANKS - 1, random_range(0, 100));
          label = {label, $sformatf(" %0d/%0d", position, length[k])};
        end
        builder.ethercat_length();
        builder.pad();
        frame = builder.frame(p, label);
        frame.gap = offset[p];
        frame.tolerant = latency[p] > 7;
        frame.uncertain_writes = latency[p] > 7;
        frames.push_back(frame);
      end
      send_together(frames);
      for (int p = 0; p < PORTS; p++) if (present[p]) for (int k = 0; k < BANKS; k++) stagger_expected[latency[p]]++;
      begin
        int written [$];
        for (int p = 0; p < PORTS; p++)
          if (p == target || (present[p] && latency[p] > 7))
            for (int k = 0; k < BANKS; k++) written.push_back(stagger_word(p, k, p == target ? target_position[k] / 8 : p % 2));
        check_image(written);
      end
      if (round % 8 == 7 || round == 35) begin
        check_stagger_bins("writes in step", round >= 32);
        clear_counters();
      end
    end
    check_image(words);
  endtask

  // datagrams cut by the end of their frame, on every port and in both datagram contexts, each
  // followed by a frame whose reads need the contexts and read slots back. +cut_ports sets how many
  // ports run at once. With more than two, the writes of up to eight ports meet in one image SRAM
  // behind the reads and can answer after their deadline, so those frames are judged as
  // possibly late.
  logic [31:0] cut_address [PORTS][4];

  task automatic stagger_cuts();
    int words [$];
    int together;
    bit contended;
    if (!$value$plusargs("cut_ports=%d", together)) together = 2;
    if (together < 1 || together > PORTS) begin
      fail(-1, $sformatf("cut_ports is %0d, outside 1 to %0d", together, PORTS));
      together = 2;
    end
    contended = together > 2;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) begin
        cut_address[p][s] = new_address();
        void'(install(cut_address[p][s], 1'b1, random_mask(p), 8 * (12'hE40 + 16 * p + 4 * s) + random_range(0, 7), 24,
                      random_range(1, 3)));
      end
      for (int w = 12'hE40 + 16 * p; w < 12'hE40 + 16 * p + 16; w++) begin
        void'(image_post(w, random64()));
        words.push_back(w);
      end
    end
    host_drain();
    clear_counters();

    wait_sample();
    for (int p = 0; p < PORTS; p++) begin
      for (int round = 0; round < 12; round++) begin
        Frame frame;
        int leading;
        int cut_at;
        int command;
        leading = round % 2 + (round / 6);
        command = CMD_LRD + (round + p) % 3;
        cut_at = 1 + (3 * round + p) % 23;
        builder.start(p, ETHERTYPE_ETHERCAT);
        builder.ethercat_header();
        for (int k = 0; k < leading; k++) builder.datagram(CMD_LRD, cut_address[p][3], random_range(0, 8), 1'b1, random_range(0, 40));
        builder.datagram(command, cut_address[p][round % 3], 24, 1'b0, random_range(0, 40));
        builder.ethercat_length();
        repeat (24 - cut_at + 2) void'(builder.bytes.pop_back());
        frame = builder.frame(p, $sformatf("%02x/24 cut after %0d data bytes behind %0d datagram(s)", command, cut_at, leading));
        frame.gap = random_range(0, 3);
        frame.tolerant = contended;
        frame.uncertain_writes = contended;
        rx_queue[p].push_back(frame);
        builder.start(p, ETHERTYPE_ETHERCAT);
        builder.ethercat_header();
        for (int k = 0; k < 3; k++)
          builder.datagram(k == 1 ? CMD_LRW : CMD_LRD, cut_address[p][(round + k) % 4], random_range(1, 24), k < 2, random_range(0, 40));
        builder.ethercat_length();
        builder.pad();
        frame = builder.frame(p, "reads after a cut datagram");
        frame.gap = random_range(0, 3);
        frame.tolerant = contended;
        frame.uncertain_writes = contended;
        rx_queue[p].push_back(frame);
      end
      if (p % together == together - 1 || p == PORTS - 1) wait_ports_idle();
    end
    check_image(words);
    check_counters(contended, 1'b0);
    if (contended) $display("cut datagrams on %0d ports at once: LATE %0d, the frames show %0d to %0d", together, late_seen, late_low, late_high);
    clear_counters();
  endtask

  task automatic run_stagger();
    watchdog_cycles = 40000;
    for (int l = 0; l < 32; l++) stagger_expected[l] = 0;
    set_enable(1'b1);
    stagger_lookups();
    stagger_writes();
    stagger_cuts();
  endtask
