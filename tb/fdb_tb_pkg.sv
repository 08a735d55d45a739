package fdb_tb_pkg;

  import fdb_pkg::*;

  localparam int IMAGE_BYTES = 32768;
  localparam int IMAGE_WORDS = 4096;
  localparam int ENTRIES = 2048;

  localparam byte unsigned CMD_LRD = 8'h0A;
  localparam byte unsigned CMD_LWR = 8'h0B;
  localparam byte unsigned CMD_LRW = 8'h0C;

  localparam int ETHERTYPE_VLAN = 16'h8100;
  localparam int ETHERTYPE_PROFINET = 16'h8892;
  localparam int ETHERTYPE_ETHERCAT = 16'h88A4;

  localparam int CLASS_OTHER = 0;
  localparam int CLASS_PROFINET = 1;
  localparam int CLASS_ETHERCAT = 2;

  // random numbers, the same sequence in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // hash and entries
  function automatic logic [10:0] key_hash(logic [31:0] key, logic key_type);
    return key[10:0] ^ key[21:11] ^ {key[31:22], key_type};
  endfunction

  function automatic logic [63:0] with_parity(logic [63:0] entry);
    logic [63:0] result;
    result = entry;
    result[0] = ^entry[63:1];
    return result;
  endfunction

  function automatic logic [63:0] make_entry(logic [31:0] key, logic key_type, logic [7:0] mask,
                                             int offset, int length, int increment);
    logic [63:0] entry;
    entry = '0;
    entry[63] = 1'b1;
    entry[62] = key_type;
    entry[61:41] = key[31:11];
    entry[40:33] = mask;
    entry[32:18] = offset[14:0];
    entry[17:7] = length[10:0];
    entry[6:5] = increment[1:0];
    return with_parity(entry);
  endfunction

  function automatic logic [7:0] reset_default_mask(int port);
    return 8'hFF & ~(8'h01 << port);
  endfunction

  // one processed or passed datagram, as the reference saw it
  class Datagram;
    int command;
    int start;
    int data_start;
    int length;
    int wkc_position;
    bit lookup;
    bit hit;
    bit processed;
    int offset;
    int increment;
    logic [15:0] wkc_in;
    logic [15:0] wkc_out;
    int read_word[$];
    int read_first[$];
    int read_last[$];
    int write_word[$];
    logic [63:0] write_old[$];
    logic [63:0] write_new[$];
  endclass

  // expected transmit frame for one set of assumptions
  class Outcome;
    byte unsigned tx[$];
    bit first_lookup;
    bit first_hit;
    logic [7:0] first_mask;
    int frame_class;
    Datagram datagrams[$];
  endclass

  class Frame;
    int port;
    int serial;
    string label;
    byte unsigned rx[$];
    bit error;
    int gap;
    bit tolerant;
    bit uncertain_writes;
    bit precomputed;
    bit custom;
    Outcome outcomes[$];
    int first_cycle;
    int last_cycle;
    bit dropped;
    bit judged;
    bit cut;
    byte unsigned seen[$];
    logic [7:0] seen_mask;
    bit any_late;
    int late_low;
    int late_high;
    int reads_on_time;
  endclass

  // reference model of the table, the image, the registers and the counters
  class Model;
    logic [63:0] table_entry [ENTRIES];
    bit table_known [ENTRIES];
    logic [7:0] image [IMAGE_BYTES];
    bit image_known [IMAGE_WORDS];
    logic [63:0] image_alternative [IMAGE_WORDS];
    bit image_uncertain [IMAGE_WORDS];
    bit enable;
    logic [7:0] default_mask [PORTS];
    int count [PORTS][COUNTERS];
    int reads [PORTS];
    int bench_errors;
    string bench_error_text;

    function new();
      for (int p = 0; p < PORTS; p++) default_mask[p] = reset_default_mask(p);
      for (int h = 0; h < ENTRIES; h++) table_known[h] = 1'b0;
      for (int w = 0; w < IMAGE_WORDS; w++) begin
        image_known[w] = 1'b0;
        image_uncertain[w] = 1'b0;
      end
      enable = 1'b0;
      bench_errors = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < COUNTERS; c++) count[p][c] = 0;
        reads[p] = 0;
      end
    endfunction

    function Model copy();
      Model other;
      other = new();
      other.table_entry = table_entry;
      other.table_known = table_known;
      other.image = image;
      other.image_known = image_known;
      other.image_alternative = image_alternative;
      other.image_uncertain = image_uncertain;
      other.enable = enable;
      other.default_mask = default_mask;
      other.count = count;
      other.reads = reads;
      return other;
    endfunction

    function void bench_error(string text);
      bench_errors++;
      bench_error_text = text;
    endfunction

    function logic [63:0] word(int index);
      logic [63:0] value;
      for (int k = 0; k < 8; k++) value[8*k +: 8] = image[8*index + k];
      return value;
    endfunction

    function void set_word(int index, logic [63:0] value, logic [7:0] lanes = 8'hFF);
      for (int k = 0; k < 8; k++) if (lanes[k]) image[8*index + k] = value[8*k +: 8];
      image_known[index] = 1'b1;
    endfunction

    function void set_entry(int index, logic [63:0] entry);
      table_entry[index] = entry;
      table_known[index] = 1'b1;
    endfunction

    // lookup outcome: 0 miss, 1 hit; parity reports odd parity
    function bit lookup(logic [31:0] key, logic key_type, output logic [63:0] entry, output bit parity);
      int index;
      index = key_hash(key, key_type);
      if (!table_known[index]) bench_error($sformatf("lookup of unwritten index 0x%03x", index));
      entry = table_entry[index];
      parity = ^entry;
      return !parity && entry[63] && entry[62] == key_type && entry[61:41] == key[31:11];
    endfunction

    function Outcome process(Frame frame);
      Outcome result;
      int n;
      int p;
      int position;
      int ether_type;
      bit wrote;
      result = new();
      p = frame.port;
      n = frame.rx.size();
      result.tx = frame.rx;
      result.frame_class = CLASS_OTHER;
      result.first_lookup = 1'b0;
      result.first_hit = 1'b0;
      result.first_mask = '0;
      count[p][COUNT_FRAMES]++;
      wrote = 1'b0;

      // class
      position = 14;
      ether_type = -1;
      if (n >= 14) ether_type = {frame.rx[12], frame.rx[13]};
      if (ether_type == ETHERTYPE_VLAN) begin
        ether_type = -1;
        if (n >= 18) ether_type = {frame.rx[16], frame.rx[17]};
        position = 18;
      end
      if (!enable) ether_type = -1;

      if (ether_type == ETHERTYPE_PROFINET && n >= position + 2) begin
        logic [63:0] entry;
        bit parity;
        bit hit;
        result.frame_class = CLASS_PROFINET;
        hit = lookup({16'h0, frame.rx[position], frame.rx[position + 1]}, 1'b0, entry, parity);
        count_lookup(p, hit, parity);
        result.first_lookup = 1'b1;
        result.first_hit = hit;
        result.first_mask = entry[40:33];
      end

      if (ether_type == ETHERTYPE_ETHERCAT && n >= position + 2 && frame.rx[position + 1][7:4] == 4'h1) begin
        int q;
        bit more;
        result.frame_class = CLASS_ETHERCAT;
        q = position + 2;
        more = 1'b1;
        while (more && q + 10 <= n) begin
          Datagram datagram;
          logic [15:0] length_field;
          datagram = new();
          datagram.command = frame.rx[q];
          datagram.start = q;
          datagram.data_start = q + 10;
          length_field = {frame.rx[q + 7], frame.rx[q + 6]};
          datagram.length = length_field[10:0];
          more = length_field[15];
          datagram.wkc_position = q + 10 + datagram.length;
          datagram.lookup = datagram.command inside {CMD_LRD, CMD_LWR, CMD_LRW};
          if (datagram.wkc_position + 2 <= n)
            datagram.wkc_in = {frame.rx[datagram.wkc_position + 1], frame.rx[datagram.wkc_position]};
          if (datagram.lookup) begin
            logic [31:0] address;
            logic [63:0] entry;
            bit parity;
            address = {frame.rx[q + 5], frame.rx[q + 4], frame.rx[q + 3], frame.rx[q + 2]};
            datagram.hit = lookup(address, 1'b1, entry, parity);
            count_lookup(p, datagram.hit, parity);
            if (!result.first_lookup) begin
              result.first_lookup = 1'b1;
              result.first_hit = datagram.hit;
              result.first_mask = entry[40:33];
            end
            datagram.offset = entry[32:18];
            datagram.increment = entry[6:5];
            if (datagram.hit) begin
              if (datagram.length <= int'(entry[17:7]) && datagram.offset + datagram.length <= IMAGE_BYTES)
                datagram.processed = 1'b1;
              else
                count[p][COUNT_LENGTH]++;
            end
          end
          if (datagram.processed) begin
            if (splice(frame, result, datagram)) wrote = 1'b1;
          end
          result.datagrams.push_back(datagram);
          q = datagram.wkc_position + 2;
        end
      end

      if (frame.error && wrote) count[p][COUNT_RX_ERROR_WRITE]++;
      return result;
    endfunction

    function void count_lookup(int p, bit hit, bit parity);
      count[p][COUNT_LOOKUPS]++;
      if (hit) count[p][COUNT_HITS]++;
      else count[p][COUNT_MISSES]++;
      if (parity) count[p][COUNT_PARITY]++;
    endfunction

    // reads and writes of one processed datagram; returns 1 when a write was sent
    function bit splice(Frame frame, Outcome result, Datagram datagram);
      int n;
      int first_word;
      int last_word;
      bit wrote;
      bit reading;
      bit writing;
      n = frame.rx.size();
      wrote = 1'b0;
      reading = datagram.command inside {CMD_LRD, CMD_LRW};
      writing = datagram.command inside {CMD_LWR, CMD_LRW};
      if (datagram.length > 0) begin
        first_word = datagram.offset >> 3;
        last_word = (datagram.offset + datagram.length - 1) >> 3;
        for (int w = first_word; w <= last_word; w++) begin
          int first_byte;
          int last_byte;
          first_byte = (w == first_word) ? datagram.data_start : datagram.data_start + 8 * w - datagram.offset;
          last_byte = (w == last_word) ? datagram.data_start + datagram.length - 1
                                       : datagram.data_start + 8 * w + 7 - datagram.offset;
          if (reading) begin
            if (!image_known[w]) bench_error($sformatf("read of unwritten image word 0x%03x", w));
            datagram.read_word.push_back(w);
            datagram.read_first.push_back(first_byte);
            datagram.read_last.push_back(last_byte);
            reads[frame.port]++;
            for (int b = first_byte; b <= last_byte && b < n; b++)
              result.tx[b] = image[datagram.offset + b - datagram.data_start];
          end
        end
        if (writing) begin
          for (int w = first_word; w <= last_word; w++) begin
            int first_byte;
            int last_byte;
            logic [63:0] old_word;
            first_byte = (w == first_word) ? datagram.data_start : datagram.data_start + 8 * w - datagram.offset;
            last_byte = (w == last_word) ? datagram.data_start + datagram.length - 1
                                         : datagram.data_start + 8 * w + 7 - datagram.offset;
            if (last_byte < n) begin
              old_word = word(w);
              for (int b = first_byte; b <= last_byte; b++)
                image[datagram.offset + b - datagram.data_start] = frame.rx[b];
              if (frame.uncertain_writes && !image_uncertain[w]) begin
                image_alternative[w] = old_word;
                image_uncertain[w] = 1'b1;
              end
              datagram.write_word.push_back(w);
              datagram.write_old.push_back(old_word);
              datagram.write_new.push_back(word(w));
              wrote = 1'b1;
            end
          end
        end
      end
      if (datagram.wkc_position + 2 <= n) begin
        datagram.wkc_out = datagram.wkc_in + 16'(datagram.increment);
        result.tx[datagram.wkc_position] = datagram.wkc_out[7:0];
        result.tx[datagram.wkc_position + 1] = datagram.wkc_out[15:8];
      end
      return wrote;
    endfunction
  endclass

  // one access of a requester to an image word, for the arrival-order reference
  class WordAccess;
    int requester;
    int word;
    bit write;
    logic [7:0] lanes;
    logic [63:0] data;
    logic [63:0] seen;
  endclass

  function automatic logic [63:0] lane_bits(logic [7:0] lanes);
    logic [63:0] bits;
    for (int k = 0; k < 8; k++) bits[8*k +: 8] = {8{lanes[k]}};
    return bits;
  endfunction

  function automatic logic [63:0] merge_lanes(logic [63:0] old_value, logic [63:0] data, logic [7:0] lanes);
    return (old_value & ~lane_bits(lanes)) | (data & lane_bits(lanes));
  endfunction

  // every interleaving of up to five requesters' accesses to one word (listed in each requester's
  // own order), from every possible starting value; returns how many of them give each read the
  // value it saw, and the word values that those leave
  function automatic int word_orders(WordAccess accesses [$], logic [63:0] starts [$], ref logic [63:0] finals [$]);
    int n;
    int requesters;
    int codes;
    int orders;
    int own [5][8];
    int count [5];
    n = accesses.size();
    requesters = 0;
    for (int r = 0; r < 5; r++) count[r] = 0;
    foreach (accesses[i]) begin
      own[accesses[i].requester][count[accesses[i].requester]] = i;
      count[accesses[i].requester]++;
      if (accesses[i].requester + 1 > requesters) requesters = accesses[i].requester + 1;
    end
    codes = 1;
    for (int k = 0; k < n; k++) codes *= requesters;
    finals.delete();
    orders = 0;
    foreach (starts[s]) begin
      for (int code = 0; code < codes; code++) begin
        int order [16];
        int taken [5];
        int rest;
        bit consistent;
        bit known;
        logic [63:0] value;
        rest = code;
        for (int r = 0; r < 5; r++) taken[r] = 0;
        for (int k = 0; k < n; k++) begin
          order[k] = rest % requesters;
          taken[rest % requesters]++;
          rest /= requesters;
        end
        consistent = 1'b1;
        for (int r = 0; r < 5; r++) if (taken[r] != count[r]) consistent = 1'b0;
        if (!consistent) continue;
        for (int r = 0; r < 5; r++) taken[r] = 0;
        value = starts[s];
        for (int k = 0; k < n && consistent; k++) begin
          WordAccess access;
          access = accesses[own[order[k]][taken[order[k]]]];
          taken[order[k]]++;
          if (access.write) value = merge_lanes(value, access.data, access.lanes);
          else if (((access.seen ^ value) & lane_bits(access.lanes)) != 0) consistent = 1'b0;
        end
        if (!consistent) continue;
        orders++;
        known = 1'b0;
        foreach (finals[f]) if (finals[f] == value) known = 1'b1;
        if (!known) finals.push_back(value);
      end
    end
    return orders;
  endfunction

  // frame building
  class Builder;
    byte unsigned bytes[$];
    int header_position;

    function void start(int port, int ether_type, bit vlan = 1'b0);
      bytes.delete();
      bytes.push_back(8'h01);
      bytes.push_back(8'h0E);
      bytes.push_back(8'hCF);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(8'h02);
      bytes.push_back(8'h00);
      bytes.push_back(8'h5E);
      bytes.push_back(8'h10);
      bytes.push_back(8'(port));
      bytes.push_back(8'(random32()));
      if (vlan) begin
        bytes.push_back(8'h81);
        bytes.push_back(8'h00);
        bytes.push_back(8'(random_range(8'hA0, 8'hE0)));
        bytes.push_back(8'(random32()));
      end
      bytes.push_back(8'(ether_type >> 8));
      bytes.push_back(8'(ether_type));
    endfunction

    function void add_byte(int value);
      bytes.push_back(8'(value));
    endfunction

    function void add_random(int count);
      for (int i = 0; i < count; i++) bytes.push_back(8'(random32()));
    endfunction

    function void profinet(int frame_id, int data_bytes);
      add_byte(frame_id >> 8);
      add_byte(frame_id);
      add_random(data_bytes);
      add_byte(random32());
      add_byte(random32());
      add_byte(8'h35);
      add_byte(8'h00);
    endfunction

    function void ethercat_header(int type_field = 1);
      header_position = bytes.size();
      add_byte(0);
      add_byte(type_field << 4);
    endfunction

    // appends one datagram; data comes from the queue, or at random when it is short
    function void datagram(int command, logic [31:0] address, int length, bit more,
                           int wkc, byte unsigned data[$] = {}, int length_extra = 0);
      logic [15:0] length_field;
      add_byte(command);
      add_byte(random32());
      add_byte(address[7:0]);
      add_byte(address[15:8]);
      add_byte(address[23:16]);
      add_byte(address[31:24]);
      length_field = 16'(length & 16'h07FF) | 16'(length_extra) | (more ? 16'h8000 : 16'h0000);
      add_byte(length_field[7:0]);
      add_byte(length_field[15:8]);
      add_byte(random32());
      add_byte(random32());
      for (int i = 0; i < length; i++) bytes.push_back(i < data.size() ? data[i] : 8'(random32()));
      add_byte(wkc);
      add_byte(wkc >> 8);
    endfunction

    function void ethercat_length();
      int length;
      length = bytes.size() - header_position - 2;
      bytes[header_position] = 8'(length);
      bytes[header_position + 1] = (bytes[header_position + 1] & 8'hF8) | 8'((length >> 8) & 7);
    endfunction

    function void pad(int minimum = 60);
      while (bytes.size() < minimum) bytes.push_back(8'h00);
    endfunction

    function Frame frame(int port, string label, bit error = 1'b0);
      Frame result;
      result = new();
      result.port = port;
      result.label = label;
      result.rx = bytes;
      result.error = error;
      return result;
    endfunction
  endclass

endpackage
