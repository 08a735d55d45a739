  // one LRD datagram of length 0, so that the frame issues its lookup and nothing else
  function automatic Frame lookup_frame(int p, logic [31:0] address, int gap);
    Frame frame;
    builder.start(p, ETHERTYPE_ETHERCAT);
    builder.ethercat_header();
    builder.datagram(CMD_LRD, address, 0, 1'b0, random_range(0, 1000));
    builder.ethercat_length();
    frame = builder.frame(p, $sformatf("lookup of %08x", address));
    frame.gap = gap;
    return frame;
  endfunction

  function automatic Frame profinet_lookup_frame(int p, int frame_id, int gap);
    Frame frame;
    builder.start(p, ETHERTYPE_PROFINET);
    builder.profinet(frame_id, 36);
    frame = builder.frame(p, $sformatf("profinet %04x", frame_id));
    frame.gap = gap;
    return frame;
  endfunction

  // latency counters: LATE and the five bins, as last read
  localparam int LATENCY_VALUES = 6;

  int latency_counter [LATENCY_VALUES] = '{COUNT_LATE, COUNT_LAT_4, COUNT_LAT_5, COUNT_LAT_6, COUNT_LAT_7, COUNT_LAT_OVER};
  int latency_before [LATENCY_VALUES];
  int latency_rounds = 0;
  int latency_misses = 0;

  task automatic read_latency(output int values [LATENCY_VALUES]);
    HostOp ops [LATENCY_VALUES];
    for (int i = 0; i < LATENCY_VALUES; i++)
      ops[i] = host_post({header(HOST_REG_READ, 16'h0100 + 16'(latency_counter[i]))}, "counter read", no_words, 1'b0);
    for (int i = 0; i < LATENCY_VALUES; i++) begin
      host_wait(ops[i]);
      values[i] = -1;
      if (ops[i].reply.size() != 2 || ops[i].reply[0] != status(HOST_REG_READ, STATUS_OK, 16'h0100 + 16'(latency_counter[i])))
        fail(-1, $sformatf("counter %s: reply of %0d word(s)", counter_names[latency_counter[i]], ops[i].reply.size()));
      else values[i] = ops[i].reply[1];
    end
  endtask

  // the growth of LATE and the bins since the last check must be exactly as given
  task automatic check_latency(string label, int late, int growth [5]);
    int now [LATENCY_VALUES];
    int expected [LATENCY_VALUES];
    bit same;
    string got;
    string want;
    read_latency(now);
    expected[0] = late;
    for (int i = 0; i < 5; i++) expected[i + 1] = growth[i];
    same = 1'b1;
    got = "";
    want = "";
    for (int i = 0; i < LATENCY_VALUES; i++) begin
      if (now[i] - latency_before[i] != expected[i]) same = 1'b0;
      got = {got, $sformatf(" %0d", now[i] - latency_before[i])};
      want = {want, $sformatf(" %0d", expected[i])};
    end
    latency_rounds++;
    if (!same) begin
      latency_misses++;
      fail(-1, $sformatf("%s: LATE and the latency bins 4, 5, 6, 7 and 8+ grew by%s, expected%s", label, got, want));
    end
    latency_before = now;
  endtask

  // lookups that hit and, granted right after them in the same bank, lookups with the same tag
  // and type that miss; the miss entry is invalid, of the other type, of odd parity or of another tag
  task automatic conflict_hits();
    logic [31:0] hit_key [BANKS];
    logic [31:0] miss_key [BANKS][3];
    int frame_hit [BANKS];
    int frame_miss [BANKS];
    int rounds;
    rounds = 0;
    for (int b = 0; b < BANKS; b++) begin
      bit found;
      do begin
        hit_key[b] = new_address(b);
        found = 1'b1;
        for (int k = 0; k < 3; k++) begin
          miss_key[b][k] = hit_key[b] ^ (32'h4 << k);
          if (!key_free(miss_key[b][k], 1'b1)) found = 1'b0;
        end
      end while (!found);
      void'(install(hit_key[b], 1'b1, random_mask(0), 8 * random_range(0, 4000), 8, random_range(1, 3)));
      do begin
        frame_hit[b] = random_range(16'h8000, 16'hBFFF);
        frame_miss[b] = frame_hit[b] ^ 4;
      end while (key_hash(frame_hit[b], 1'b0) % 4 != b || !key_free(frame_hit[b], 1'b0) || !key_free(frame_miss[b], 1'b0));
      void'(install(frame_hit[b], 1'b0, random_mask(0), 0, 0, 0));
    end
    host_drain();

    for (int kind = 0; kind < 4; kind++) begin
      // plant the misses of this kind
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 3; k++) begin
          logic [63:0] entry;
          logic [31:0] key;
          key = kind == 3 ? miss_key[b][k] ^ 32'h0010_0000 : miss_key[b][k];
          entry = make_entry(key, 1'b1, random_mask(0), 8 * random_range(0, 4000), 8, random_range(1, 3));
          case (kind)
            0: entry = with_parity({1'b0, entry[62:0]});
            1: entry = with_parity({entry[63], 1'b0, entry[61:0]});
            2: entry[0] = !entry[0];
            default: ;
          endcase
          index_used[key_hash(miss_key[b][k], 1'b1)] = 1'b1;
          void'(entry_post(key_hash(miss_key[b][k], 1'b1), entry));
        end
        begin
          logic [63:0] entry;
          entry = make_entry(frame_miss[b], 1'b0, random_mask(0), 0, 0, 0);
          if (kind == 0) entry = with_parity({1'b0, entry[62:0]});
          else if (kind == 1) entry = with_parity({entry[63], 1'b1, entry[61:0]});
          else if (kind == 2) entry[0] = !entry[0];
          else entry = make_entry(frame_miss[b] ^ 32'h0020_0000, 1'b0, random_mask(0), 0, 0, 0);
          index_used[key_hash(frame_miss[b], 1'b0)] = 1'b1;
          void'(entry_post(key_hash(frame_miss[b], 1'b0), entry));
        end
      end
      host_drain();

      // two groups of four ports, each group in one bank in the same cycle, a hit ahead of each miss
      for (int r = 0; r < 4; r++) begin
        Frame frames [$];
        int order [PORTS];
        int bank_of [2];
        for (int p = 0; p < PORTS; p++) order[p] = p;
        order.shuffle();
        bank_of[0] = (r + kind) % BANKS;
        bank_of[1] = (r + kind + 1 + r % 3) % BANKS;
        for (int g = 0; g < 2; g++) begin
          int ports [4];
          for (int i = 0; i < 4; i++) ports[i] = order[4 * g + i];
          ports.sort();
          for (int i = 0; i < 4; i++) begin
            bit hit;
            int b;
            b = bank_of[g];
            hit = (i % 2 == 0) ^ (r >= 2 && i >= 2);
            if (r == 3) frames.push_back(profinet_lookup_frame(ports[i], hit ? frame_hit[b] : frame_miss[b], 0));
            else frames.push_back(lookup_frame(ports[i], hit ? hit_key[b] : miss_key[b][random_range(0, 2)], 0));
          end
        end
        send_together(frames);
        check_latency($sformatf("hits and misses, kind %0d round %0d", kind, r), 0, '{2, 2, 2, 2, 0});
        rounds++;
      end
    end
    $display("conflict hits: %0d rounds of lookups that miss right behind hits with the same tag", rounds);
  endtask

  // chains of lookups in one bank: two ports arrive together, then one port per edge, so that the
  // older of two waiting heads is always the next port of the chain. The nine chains place every
  // ordered pair of ports next to each other. They are fixed, since random chains left a pair out
  // in one simulator and not in another: several processes draw from one generator at the same
  // edge, in an order that the simulator chooses.
  localparam int AGE_CHAINS = 9;
  localparam int age_chain [AGE_CHAINS][PORTS] = '{
    '{1, 6, 2, 0, 3, 5, 7, 4}, '{5, 6, 3, 1, 4, 0, 2, 7}, '{1, 7, 3, 0, 5, 4, 2, 6},
    '{0, 6, 1, 3, 4, 5, 2, 7}, '{4, 6, 5, 1, 0, 7, 2, 3}, '{4, 7, 5, 0, 1, 2, 3, 6},
    '{2, 5, 3, 7, 6, 4, 1, 0}, '{6, 7, 0, 4, 3, 2, 1, 5}, '{2, 4, 7, 1, 6, 0, 5, 3}};

  task automatic conflict_age();
    logic [31:0] key [BANKS][PORTS];
    int rounds;
    rounds = 0;
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++) begin
        key[b][p] = new_address(b);
        void'(install(key[b][p], 1'b1, random_mask(p), 0, 0, random_range(1, 3)));
      end
    host_drain();
    for (int b = 0; b < BANKS; b++) begin
      bit covered [PORTS][PORTS];
      int missing;
      for (int a = 0; a < PORTS; a++) for (int c = 0; c < PORTS; c++) covered[a][c] = a == c;
      missing = PORTS * (PORTS - 1);
      for (int n = 0; n < AGE_CHAINS; n++) begin
        int chain [$];
        Frame frames [$];
        for (int i = 0; i < PORTS; i++) chain.push_back(age_chain[n][i]);
        if (chain[0] > chain[1]) fail(-1, $sformatf("bench plan: chain %0d starts with the higher port", n));
        for (int i = 0; i + 1 < PORTS; i++)
          if (!covered[chain[i]][chain[i + 1]]) begin
            covered[chain[i]][chain[i + 1]] = 1'b1;
            missing--;
          end
        foreach (chain[i]) frames.push_back(lookup_frame(chain[i], key[b][chain[i]], i < 2 ? 0 : i - 1));
        send_together(frames);
        check_latency($sformatf("age chain in bank %0d, ports %p", b, chain), 0, '{1, 7, 0, 0, 0});
        rounds++;
      end
      if (missing > 0) fail(-1, $sformatf("bench plan: %0d ordered pairs of ports were not chained in bank %0d", missing, b));
    end
    $display("conflict age: %0d chains of lookups", rounds);
  endtask

  // a write and a read of one word that reach the bank at the same edge: the read sees the write
  // when its port is the higher one, and then waits one edge for it
  int same_edge_offset;

  function automatic int word_at(int bank, int sram, int row);
    return row * 8 + sram * 4 + bank;
  endfunction

  task automatic conflict_calibrate(logic [31:0] key [PORTS][BANKS][2], int row);
    int first_new [2];
    int writer [2] = '{0, 3};
    int reader [2] = '{1, 2};
    first_new = '{-1, -1};
    for (int d = 4; d <= 20; d++) begin
      Frame frames [$];
      logic [63:0] old_word [2];
      logic [63:0] new_word [2];
      for (int k = 0; k < 2; k++) begin
        byte unsigned data [$];
        old_word[k] = model.word(word_at(k, 0, row));
        new_word[k] = distinct_word(old_word[k]);
        word_to_bytes(new_word[k], data);
        frames.push_back(custom_frame(writer[k], CMD_LWR, key[writer[k]][k][0], 8, data, 2));
        frames.push_back(custom_frame(reader[k], CMD_LRD, key[reader[k]][k][0], 8, no_bytes, 2 + d));
      end
      send_together(frames);
      for (int k = 0; k < 2; k++) begin
        logic [63:0] got;
        check_custom(frames[2 * k], 8, 1, model.table_entry[key_hash(key[writer[k]][k][0], 1'b1)][40:33], "same-edge writer");
        check_custom(frames[2 * k + 1], 8, 1, model.table_entry[key_hash(key[reader[k]][k][0], 1'b1)][40:33], "same-edge reader");
        got = seen_word(frames[2 * k + 1], 26);
        if (got == new_word[k]) begin
          if (first_new[k] < 0) first_new[k] = d;
        end else if (got != old_word[k] || first_new[k] >= 0)
          fail(reader[k], $sformatf("same-edge sweep, port %0d reads %016x at offset %0d after port %0d's write; expected %016x%s",
                                    reader[k], got, d, writer[k], first_new[k] >= 0 ? new_word[k] : old_word[k],
                                    first_new[k] >= 0 ? ", as at a smaller offset" : " or the written word"));
        model.set_word(word_at(k, 0, row), new_word[k]);
      end
    end
    if (first_new[0] < 0 || first_new[1] != first_new[0] + 1)
      fail(-1, $sformatf("same-edge sweep: port 1 first reads port 0's write at offset %0d and port 2 first reads port 3's at %0d; the higher reader must see a write of the same edge, the lower one not",
                         first_new[0], first_new[1]));
    // after a failed sweep the run goes on with the offset that the port pipelines show at present
    same_edge_offset = first_new[0] < 0 ? 11 : first_new[0];
    $display("conflict same edge: a read started %0d cycles after a write reaches the bank with it", same_edge_offset);
    read_latency(latency_before);
  endtask

  // a random number of lookups from each port into each bank, so that the queue slots in which the
  // next requests land differ from pass to pass; one port per edge, so that none of them waits
  task automatic conflict_shift_slots(logic [31:0] shift_key [BANKS], output int lookups);
    Frame frames [$];
    lookups = 0;
    for (int p = 0; p < PORTS; p++) begin
      int banks [$];
      for (int b = 0; b < BANKS; b++) begin
        int n;
        n = random_range(0, 2);
        repeat (n) banks.push_back(b);
      end
      if (banks.size() == 0) continue;
      banks.shuffle();
      builder.start(p, ETHERTYPE_ETHERCAT);
      builder.ethercat_header();
      foreach (banks[i]) builder.datagram(CMD_LRD, shift_key[banks[i]], 0, i < banks.size() - 1, random_range(0, 1000));
      builder.ethercat_length();
      frames.push_back(builder.frame(p, "slot shift"));
      frames[frames.size() - 1].gap = p;
      lookups += banks.size();
    end
    send_together(frames);
  endtask

  // triples in one bank: a write and a read of one word and a blocker's read of the other image
  // SRAM's word in the same row reach the bank at the same edge. the blocker's read goes first, so
  // that the write waits one edge at its head. a read from the higher port waits for the write and
  // sees it, one from the lower port goes before it
  task automatic conflict_same_edge();
    logic [31:0] key [PORTS][BANKS][2];
    logic [31:0] blocker_key [PORTS][BANKS][2];
    int row;
    int runs;
    int pairs [14][4][2];
    int growth [5];
    logic [31:0] shift_key [BANKS];
    row = 9'h1D3;
    runs = 0;
    for (int p = 0; p < PORTS; p++)
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < 2; s++) begin
          key[p][b][s] = new_address(b);
          void'(install(key[p][b][s], 1'b1, random_mask(p), 8 * word_at(b, s, row), 8, 1));
          blocker_key[p][b][s] = new_address((b + 2) % BANKS);
          void'(install(blocker_key[p][b][s], 1'b1, random_mask(p), 8 * word_at(b, 1 - s, row), 8, 2));
        end
    for (int b = 0; b < BANKS; b++) begin
      shift_key[b] = new_address(b);
      void'(install(shift_key[b], 1'b1, random_mask(0), 0, 0, 1));
      for (int s = 0; s < 2; s++) void'(image_post(word_at(b, s, row), random64()));
    end
    host_drain();

    // every ordered pair once in 14 rounds of four disjoint pairs
    for (int r = 0; r < 7; r++) begin
      pairs[r][0] = '{PORTS - 1, r};
      for (int k = 1; k < 4; k++) pairs[r][k] = '{(r + k) % 7, (r + 7 - k) % 7};
      for (int k = 0; k < 4; k++) pairs[r + 7][k] = '{pairs[r][k][1], pairs[r][k][0]};
    end

    conflict_calibrate(key, row);

    for (int i = 0; i < 5; i++) growth[i] = 0;
    for (int s = 0; s < 2; s++)
      for (int rotation = 0; rotation < BANKS; rotation++) begin
        int shifted;
        conflict_shift_slots(shift_key, shifted);
        growth[0] += shifted;
        for (int r = 0; r < 14; r++)
          for (int half = 0; half < 2; half++) begin
            Frame frames [$];
            int writer [2];
            int reader [2];
            int blocker [2];
            int bank [2];
            logic [63:0] old_word [2];
            logic [63:0] new_word [2];
            for (int j = 0; j < 2; j++) begin
              byte unsigned data [$];
              writer[j] = pairs[r][2 * half + j][0];
              reader[j] = pairs[r][2 * half + j][1];
              blocker[j] = pairs[r][2 * (1 - half) + j][r % 2];
              bank[j] = (rotation + 2 * half + j) % BANKS;
              old_word[j] = model.word(word_at(bank[j], s, row));
              new_word[j] = distinct_word(old_word[j]);
              word_to_bytes(new_word[j], data);
              frames.push_back(custom_frame(writer[j], CMD_LWR, key[writer[j]][bank[j]][s], 8, data, 2));
              frames.push_back(custom_frame(reader[j], CMD_LRD, key[reader[j]][bank[j]][s], 8, no_bytes, 2 + same_edge_offset));
              frames.push_back(custom_frame(blocker[j], CMD_LRD, blocker_key[blocker[j]][bank[j]][s], 8, no_bytes,
                                            2 + same_edge_offset));
            end
            send_together(frames);
            for (int j = 0; j < 2; j++) begin
              logic [63:0] got;
              logic [63:0] expected;
              logic [63:0] beside;
              string where;
              where = $sformatf("bank %0d image SRAM %0d, writer %0d, reader %0d, blocker %0d", bank[j], s, writer[j], reader[j], blocker[j]);
              check_custom(frames[3 * j], 8, 1, model.table_entry[key_hash(key[writer[j]][bank[j]][s], 1'b1)][40:33], "same-edge writer");
              check_custom(frames[3 * j + 1], 8, 1, model.table_entry[key_hash(key[reader[j]][bank[j]][s], 1'b1)][40:33], "same-edge reader");
              check_custom(frames[3 * j + 2], 8, 2, model.table_entry[key_hash(blocker_key[blocker[j]][bank[j]][s], 1'b1)][40:33],
                           "same-edge blocker");
              got = seen_word(frames[3 * j + 1], 26);
              expected = writer[j] < reader[j] ? new_word[j] : old_word[j];
              if (got != expected)
                fail(reader[j], $sformatf("same edge, %s: the reader sees %016x, expected %016x, the word %s the write",
                                          where, got, expected, writer[j] < reader[j] ? "after" : "before"));
              beside = model.word(word_at(bank[j], 1 - s, row));
              if (seen_word(frames[3 * j + 2], 26) != beside)
                fail(blocker[j], $sformatf("same edge, %s: the blocker sees %016x, expected %016x",
                                           where, seen_word(frames[3 * j + 2], 26), beside));
              model.set_word(word_at(bank[j], s, row), new_word[j]);

              // three lookups alone in their banks; the blocker and the reader meet at their bank
              growth[0] += 3;
              if (writer[j] < reader[j]) begin
                growth[0]++;
                growth[2]++;
              end else begin
                growth[0]++;
                growth[1]++;
              end
            end
            runs++;
          end
        check_latency($sformatf("same edge, image SRAM %0d, rotation %0d", s, rotation), 0, growth);
        for (int i = 0; i < 5; i++) growth[i] = 0;
      end
    begin
      int words [$];
      for (int b = 0; b < BANKS; b++) for (int s = 0; s < 2; s++) words.push_back(word_at(b, s, row));
      check_image(words);
    end
    $display("conflict same edge: %0d rounds of two triples", runs);
  endtask

  // all ports look up one entry on consecutive edges, so that no port request waits, while the host
  // reads the image word of the same row; the host goes after every port head, and a port request
  // never waits for a host request to another word
  task automatic conflict_host_rows();
    logic [31:0] key [BANKS];
    int rounds;
    rounds = 0;
    for (int b = 0; b < BANKS; b++) begin
      int row;
      key[b] = new_address(b);
      void'(install(key[b], 1'b1, random_mask(0), 0, 0, 1));
      row = key_hash(key[b], 1'b1) >> 2;
      for (int s = 0; s < 2; s++) void'(image_post(word_at(b, s, row), random64()));
    end
    host_drain();
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < 2; s++) begin
        for (int lead = 0; lead < 3; lead++)
          for (int k = 0; k < 3; k++) begin
            int order [PORTS];
            int word;
            HostOp op;
            word = word_at(b, s, key_hash(key[b], 1'b1) >> 2);
            for (int p = 0; p < PORTS; p++) order[p] = p;
            order.shuffle();
            wait_sample();
            for (int i = 0; i < PORTS; i++) rx_queue[order[i]].push_back(lookup_frame(order[i], key[b], i));

            // with the present host path this lands the read in the bank with one of the first three
            // lookups, so that the later ones arrive while it is queued; the checks hold for any arrival
            wait_cycles(20 + lead);
            op = image_check_post(word);
            host_wait(op);
            if (op.done) image_check_reply(op, word);
            wait_ports_idle();
            rounds++;
          end
        check_latency($sformatf("lookups on consecutive edges in bank %0d beside host reads of image SRAM %0d", b, s), 0,
                      '{9 * PORTS, 0, 0, 0, 0});
      end
    $display("conflict host rows: %0d chains of lookups with a host read of the same row", rounds);
  endtask

  task automatic run_conflict();
    watchdog_cycles = 60000;
    set_enable(1'b1);
    host_drain();
    read_latency(latency_before);
    conflict_hits();
    conflict_age();
    check_counters();

    // the same-edge frames are judged by the run itself, outside the model's counters
    conflict_same_edge();
    clear_counters();
    read_latency(latency_before);
    conflict_host_rows();
    check_counters();
    $display("conflict: %0d latency checks, %0d of them failed", latency_rounds, latency_misses);
  endtask
