package fec_tb_pkg;

  localparam int CODE_LENGTH = 256;
  localparam int DATA_LENGTH = 240;
  localparam int CHECK_LENGTH = 16;
  localparam int STRUCTURAL_DELAY = 3840;
  localparam int MAX_PACKET = 1024;

  localparam int TYPE_IDLE = 0;
  localparam int TYPE_FIRST = 1;
  localparam int TYPE_MIDDLE = 2;
  localparam int TYPE_LAST = 3;

  // gf(2^10) tables over x^10 + x^3 + 1
  int exp_table[2046];
  int log_table[1024];
  int generator[17];
  bit tables_ready = 0;

  // set once a run has stopped, so that nothing prints after its verdict
  bit quiet = 0;

  // xorshift generator, so that every simulator draws the same traffic
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    for (int i = 0; i < 8; i++) begin
      void'(next_random());
    end
  endfunction

  function automatic int unsigned next_random();
    int unsigned value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic int gf_inv(int a);
    return exp_table[(1023 - log_table[a]) % 1023];
  endfunction

  function automatic int gf_pow(int exponent);
    int reduced;
    reduced = exponent % 1023;
    if (reduced < 0) begin
      reduced = reduced + 1023;
    end
    return exp_table[reduced];
  endfunction

  function automatic void setup_tables();
    int value;
    int product[17];
    if (tables_ready) begin
      return;
    end
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      exp_table[i] = value;
      exp_table[i + 1023] = value;
      log_table[value] = i;
      value = value << 1;
      if (value & 'h400) begin
        value = value ^ 'h409;
      end
    end
    log_table[0] = 0;

    // generator with roots alpha^0 to alpha^15, index = power of x
    for (int i = 0; i < 17; i++) begin
      generator[i] = 0;
    end
    generator[0] = 1;
    for (int root = 0; root < CHECK_LENGTH; root++) begin
      for (int i = 0; i < 17; i++) begin
        product[i] = gf_mul(generator[i], gf_pow(root));
        if (i > 0) begin
          product[i] = product[i] ^ generator[i - 1];
        end
      end
      generator = product;
    end
    tables_ready = 1;
  endfunction

  typedef int codeword_t[CODE_LENGTH];
  typedef int check_t[CHECK_LENGTH];
  typedef int syndrome_t[CHECK_LENGTH];

  // systematic encoder: symbol k carries x^(255-k)
  function automatic codeword_t encode(input int data[DATA_LENGTH]);
    codeword_t codeword;
    int parity[CHECK_LENGTH];
    int feedback;
    for (int i = 0; i < CHECK_LENGTH; i++) begin
      parity[i] = 0;
    end
    for (int k = 0; k < DATA_LENGTH; k++) begin
      codeword[k] = data[k];
      feedback = data[k] ^ parity[CHECK_LENGTH - 1];
      for (int i = CHECK_LENGTH - 1; i > 0; i--) begin
        parity[i] = parity[i - 1] ^ gf_mul(feedback, generator[i]);
      end
      parity[0] = gf_mul(feedback, generator[0]);
    end
    for (int m = 0; m < CHECK_LENGTH; m++) begin
      codeword[DATA_LENGTH + m] = parity[CHECK_LENGTH - 1 - m];
    end
    return codeword;
  endfunction

  function automatic syndrome_t syndromes(input codeword_t received);
    syndrome_t result;
    int root;
    int accumulator;
    for (int i = 0; i < CHECK_LENGTH; i++) begin
      root = gf_pow(i);
      accumulator = 0;
      for (int k = 0; k < CODE_LENGTH; k++) begin
        accumulator = gf_mul(accumulator, root) ^ received[k];
      end
      result[i] = accumulator;
    end
    return result;
  endfunction

  function automatic bit is_codeword(input codeword_t received);
    syndrome_t s;
    s = syndromes(received);
    foreach (s[i]) begin
      if (s[i] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  typedef struct {
    bit failed;
    bit fail_early;
    int degree;
    int roots;
    int erasure_count;
    int corrected;
    codeword_t delivered;
  } decode_result_t;

  // errors and erasures decoder with the failure rules of the receive path
  function automatic decode_result_t decode(input codeword_t received, input bit erased[CODE_LENGTH]);
    decode_result_t result;
    syndrome_t s;
    int lambda[33];
    int previous[33];
    int next[33];
    int omega[CHECK_LENGTH];
    int length;
    int delta;
    int scale;
    int locator;
    int inverse;
    int value;
    int numerator;
    int denominator;
    int errors[CODE_LENGTH];

    result.delivered = received;
    result.failed = 0;
    result.fail_early = 0;
    result.degree = 0;
    result.roots = 0;
    result.corrected = 0;
    result.erasure_count = 0;
    for (int k = 0; k < CODE_LENGTH; k++) begin
      if (erased[k]) begin
        result.erasure_count++;
      end
    end
    if (result.erasure_count > CHECK_LENGTH) begin
      result.failed = 1;
      result.fail_early = 1;
      return result;
    end

    s = syndromes(received);

    // erasure locator
    for (int i = 0; i < 33; i++) begin
      lambda[i] = 0;
    end
    lambda[0] = 1;
    for (int k = 0; k < CODE_LENGTH; k++) begin
      if (erased[k]) begin
        locator = gf_pow(255 - k);
        for (int i = 32; i > 0; i--) begin
          lambda[i] = lambda[i] ^ gf_mul(lambda[i - 1], locator);
        end
      end
    end
    previous = lambda;
    length = result.erasure_count;

    // berlekamp-massey seeded with the erasure locator
    for (int r = result.erasure_count + 1; r <= CHECK_LENGTH; r++) begin
      delta = 0;
      for (int j = 0; j <= 32; j++) begin
        if (r - 1 - j >= 0) begin
          delta = delta ^ gf_mul(lambda[j], s[r - 1 - j]);
        end
      end
      if (delta == 0) begin
        for (int i = 32; i > 0; i--) begin
          previous[i] = previous[i - 1];
        end
        previous[0] = 0;
      end else begin
        next[0] = lambda[0];
        for (int i = 1; i < 33; i++) begin
          next[i] = lambda[i] ^ gf_mul(delta, previous[i - 1]);
        end
        if (2 * length <= r - 1 + result.erasure_count) begin
          scale = gf_inv(delta);
          for (int i = 0; i < 33; i++) begin
            previous[i] = gf_mul(scale, lambda[i]);
          end
          length = r - length + result.erasure_count;
        end else begin
          for (int i = 32; i > 0; i--) begin
            previous[i] = previous[i - 1];
          end
          previous[0] = 0;
        end
        lambda = next;
      end
    end
    result.degree = length;

    if (2 * length - result.erasure_count > CHECK_LENGTH) begin
      result.failed = 1;
      result.fail_early = 1;
      return result;
    end

    // errata evaluator, omega = s * lambda mod x^16
    for (int i = 0; i < CHECK_LENGTH; i++) begin
      omega[i] = 0;
      for (int j = 0; j <= i; j++) begin
        omega[i] = omega[i] ^ gf_mul(lambda[j], s[i - j]);
      end
    end

    // chien search over the shortened code and forney values
    for (int k = 0; k < CODE_LENGTH; k++) begin
      errors[k] = 0;
      inverse = gf_pow(-(255 - k));
      value = 0;
      for (int i = 32; i >= 0; i--) begin
        value = gf_mul(value, inverse) ^ lambda[i];
      end
      if (value == 0) begin
        result.roots++;
        numerator = 0;
        for (int i = CHECK_LENGTH - 1; i >= 0; i--) begin
          numerator = gf_mul(numerator, inverse) ^ omega[i];
        end
        denominator = 0;
        for (int i = 31; i >= 1; i -= 2) begin
          denominator = denominator ^ gf_mul(lambda[i], gf_pow(-(255 - k) * i));
        end
        if (denominator != 0) begin
          errors[k] = gf_mul(numerator, gf_inv(denominator));
        end
      end
    end
    if (result.roots != length) begin
      result.failed = 1;
      return result;
    end
    for (int k = 0; k < CODE_LENGTH; k++) begin
      if (errors[k] != 0) begin
        result.corrected++;
        result.delivered[k] = received[k] ^ errors[k];
      end
    end
    return result;
  endfunction

  // one event on dn_*: a byte, or an abort marker (dn_valid 0, dn_last 1, dn_error 1)
  typedef struct {
    bit abort;
    bit first;
    bit last;
    bit error;
    int data;
    int codeword;
    int position;
  } downlink_event_t;

  // packet framing of corrected data symbols, one instance a port
  class delineator_model;
    bit open;
    int count;
    downlink_event_t events[$];

    function new();
      open = 0;
      count = 0;
    endfunction

    function void emit(bit abort, bit first, bit last, bit error, int data, int codeword, int position);
      downlink_event_t item;
      item.abort = abort;
      item.first = first;
      item.last = last;
      item.error = error;
      item.data = data;
      item.codeword = codeword;
      item.position = position;
      events.push_back(item);
    endfunction

    function void symbol(int value, bit error, int codeword, int position);
      int kind;
      int data;
      kind = (value >> 8) & 3;
      data = value & 'hFF;
      if (!open) begin
        if (kind == TYPE_FIRST) begin
          emit(0, 1, 0, error, data, codeword, position);
          open = 1;
          count = 1;
        end
      end else begin
        case (kind)
          TYPE_IDLE: begin
            emit(1, 0, 1, 1, 0, codeword, position);
            open = 0;
          end
          TYPE_FIRST: begin
            emit(0, 1, 0, error, data, codeword, position);
            count = 1;
          end
          default: begin
            if (count == MAX_PACKET) begin
              emit(1, 0, 1, 1, 0, codeword, position);
              open = 0;
            end else if (kind == TYPE_LAST) begin
              emit(0, 0, 1, error, data, codeword, position);
              open = 0;
            end else begin
              emit(0, 0, 0, error, data, codeword, position);
              count++;
            end
          end
        endcase
      end
    endfunction

    // a codeword that is not delivered breaks the stream
    function void stream_break(int codeword);
      if (open) begin
        emit(1, 0, 1, 1, 0, codeword, -1);
        open = 0;
      end
    endfunction
  endclass

  // expected output packet of one TDEST
  class packet_record;
    int bytes[$];
    longint ready_cycle[$];
    bit tuser;
    bit cut;

    function new();
      tuser = 0;
      cut = 0;
    endfunction
  endclass

  // downlink traffic of one link: data symbols, codewords, errors and what the port must deliver
  class link_stream;
    int data[$];
    int sent[$];
    int received[$];
    bit erased[$];
    int codewords;
    decode_result_t results[$];
    downlink_event_t events[$];
    packet_record packets[$];
    longint origin;
    bit junk_erasures;
    link_stream previous;
    bit no_marker[longint];

    function new();
      codewords = 0;
      origin = 0;
      junk_erasures = 1;
      previous = null;
    endfunction

    function void add_symbol(int kind, int value);
      data.push_back((kind << 8) | (value & 'hFF));
    endfunction

    function void add_packet(int length);
      for (int i = 0; i < length; i++) begin
        if (i == 0) begin
          add_symbol(TYPE_FIRST, random_below(256));
        end else if (i == length - 1) begin
          add_symbol(TYPE_LAST, random_below(256));
        end else begin
          add_symbol(TYPE_MIDDLE, random_below(256));
        end
      end
    endfunction

    function void add_idle(int count);
      for (int i = 0; i < count; i++) begin
        add_symbol(TYPE_IDLE, 0);
      end
    endfunction

    function void pad_codeword();
      while (data.size() % DATA_LENGTH != 0) begin
        add_symbol(TYPE_IDLE, 0);
      end
    endfunction

    function void add_traffic(int codeword_count, int shortest, int longest, int gap);
      int target;
      int length;
      target = (codewords_of_data() + codeword_count) * DATA_LENGTH;
      while (data.size() < target - 2) begin
        length = random_range(shortest, longest);
        if (data.size() + length > target) begin
          length = target - data.size();
        end
        if (length < 2) begin
          break;
        end
        add_packet(length);
        if (gap > 0) begin
          add_idle(random_below(gap + 1));
        end
      end
      pad_codeword();
    endfunction

    function int codewords_of_data();
      return (data.size() + DATA_LENGTH - 1) / DATA_LENGTH;
    endfunction

    // encode every complete group of 240 data symbols not yet encoded
    function void encode_all();
      int block[DATA_LENGTH];
      codeword_t codeword;
      pad_codeword();
      while (codewords < data.size() / DATA_LENGTH) begin
        for (int k = 0; k < DATA_LENGTH; k++) begin
          block[k] = data[codewords * DATA_LENGTH + k];
        end
        codeword = encode(block);
        for (int k = 0; k < CODE_LENGTH; k++) begin
          sent.push_back(codeword[k]);
          received.push_back(codeword[k]);
          erased.push_back(0);
        end
        codewords++;
      end
    endfunction

    function void inject_error(int codeword, int position);
      int index;
      index = codeword * CODE_LENGTH + position;
      received[index] = sent[index] ^ random_range(1, 1023);
    endfunction

    function void inject_erasure(int codeword, int position);
      int index;
      index = codeword * CODE_LENGTH + position;
      received[index] = random_below(1024);
      erased[index] = 1;
    endfunction

    // errors and erasures at distinct random positions, from a first position on
    function void corrupt(int codeword, int errors, int erasures, int lowest = 0);
      bit used[CODE_LENGTH];
      int position;
      for (int k = 0; k < CODE_LENGTH; k++) begin
        used[k] = 0;
      end
      for (int i = 0; i < errors + erasures; i++) begin
        do begin
          position = random_range(lowest, CODE_LENGTH - 1);
        end while (used[position]);
        used[position] = 1;
        if (i < errors) begin
          inject_error(codeword, position);
        end else begin
          inject_erasure(codeword, position);
        end
      end
    endfunction

    function void corrupt_random(int codeword);
      int erasures;
      int errors;
      erasures = random_range(0, 16);
      errors = random_range(0, (16 - erasures) / 2);
      corrupt(codeword, errors, erasures);
    endfunction

    function bit marker_missing(longint slot);
      return no_marker.exists(slot);
    endfunction

    // keep the first codewords only
    function void truncate(int count);
      while (codewords > count) begin
        for (int k = 0; k < CODE_LENGTH; k++) begin
          void'(sent.pop_back());
          void'(received.pop_back());
          void'(erased.pop_back());
        end
        codewords--;
      end
      while (data.size() > codewords * DATA_LENGTH) begin
        void'(data.pop_back());
      end
    endfunction

    function int symbol_value(int index);
      return received[index] | (erased[index] << 10);
    endfunction

    // value on the phy pins at stream time tau (0 = first frame marker), interleaved
    function int pin_value(longint tau);
      longint branch;
      longint t;
      if (tau < 0 && previous != null) begin
        return previous.pin_value(tau + origin - previous.origin);
      end
      if (tau < 0) begin
        return random_below(2048);
      end
      branch = tau % 16;
      t = tau - 256 * branch;
      if (t < 0 && previous != null) begin
        return previous.pin_value(tau + origin - previous.origin);
      end
      if (t < 0) begin
        if (junk_erasures) begin
          return random_below(2048);
        end
        return random_below(1024);
      end
      if (t >= received.size()) begin
        return 0;
      end
      return symbol_value(int'(t));
    endfunction

    // decode every codeword, then frame packets over the delivered codewords
    function void predict(int first_codeword = 0, int last_codeword = -1, bit erasure_enable = 1);
      delineator_model framer;
      codeword_t word;
      bit flags[CODE_LENGTH];
      decode_result_t result;
      if (last_codeword < 0) begin
        last_codeword = codewords - 1;
      end
      framer = new();
      results.delete();
      for (int i = 0; i < codewords; i++) begin
        for (int k = 0; k < CODE_LENGTH; k++) begin
          word[k] = received[i * CODE_LENGTH + k];
          flags[k] = erasure_enable && erased[i * CODE_LENGTH + k];
        end
        result = decode(word, flags);
        results.push_back(result);
        if (i >= first_codeword && i <= last_codeword) begin
          for (int k = 0; k < DATA_LENGTH; k++) begin
            framer.symbol(result.delivered[k], result.failed, i, k);
          end
        end
      end
      if (last_codeword < codewords - 1) begin
        framer.stream_break(last_codeword + 1);
      end else begin
        // idle codewords follow the link's data
        framer.symbol(0, 0, codewords, 0);
      end
      events = framer.events;
      build_packets();
    endfunction

    // cycle in which the byte of data symbol k of codeword i is on dn_data
    function longint event_cycle(int codeword, int position, int latency);
      return origin + longint'(codeword) * CODE_LENGTH + position + STRUCTURAL_DELAY + latency;
    endfunction

    // packets as the top delivers them
    function void build_packets();
      packet_record current;
      current = null;
      packets.delete();
      foreach (events[i]) begin
        if (events[i].abort) begin
          if (current != null) begin
            current.tuser = 1;
            current.cut = 1;
            current = null;
          end
          continue;
        end
        if (events[i].first && current != null) begin
          current.tuser = 1;
          current.cut = 1;
          current = null;
        end
        if (current == null) begin
          current = new();
          packets.push_back(current);
        end
        current.bytes.push_back(events[i].data);
        current.ready_cycle.push_back(events[i].position >= 0 ?
          event_cycle(events[i].codeword, events[i].position, 626) : 0);
        if (events[i].error) begin
          current.tuser = 1;
        end
        if (events[i].last) begin
          current = null;
        end
      end
    endfunction

    function void shift_ready(longint offset);
      foreach (packets[i]) begin
        foreach (packets[i].ready_cycle[j]) begin
          packets[i].ready_cycle[j] += offset;
        end
      end
    endfunction
  endclass

  // uplink packet as the host sends it, and what reaches the link
  class uplink_packet;
    int bytes[$];
    bit keep[$];
    int destination;
    bit cut;

    function new();
      destination = 0;
      cut = 0;
    endfunction

    function void fill(int length, int null_percent);
      for (int i = 0; i < length; i++) begin
        bytes.push_back(random_below(256));
        keep.push_back(random_below(100) >= null_percent);
      end
    endfunction

    function int kept();
      int count;
      count = 0;
      foreach (keep[i]) begin
        count += keep[i];
      end
      return count;
    endfunction

    // the bytes that leave on the link, empty when the packet is dropped
    function void on_link(ref int result[$]);
      result.delete();
      foreach (bytes[i]) begin
        if (keep[i] && result.size() < MAX_PACKET) begin
          result.push_back(bytes[i]);
        end
      end
      if (result.size() < 2) begin
        result.delete();
      end
    endfunction

    function bit malformed();
      int count;
      count = kept();
      return count < 2 || count > MAX_PACKET;
    endfunction
  endclass

  // checks one uplink symbol stream: framing, check symbols and packets
  class uplink_monitor;
    string name;
    int position;
    bit locked;
    int codeword[CODE_LENGTH];
    int expected[$][$];
    int current[$];
    bit in_packet;
    bit tolerate_cut;
    bit tolerate_strays;
    int packets_seen;
    int codewords_seen;
    int errors;
    int idle_symbols;
    int data_symbols;

    function new(string label);
      name = label;
      locked = 0;
      position = 0;
      in_packet = 0;
      tolerate_cut = 0;
      tolerate_strays = 0;
      packets_seen = 0;
      codewords_seen = 0;
      errors = 0;
      idle_symbols = 0;
      data_symbols = 0;
    endfunction

    function void fail(string message);
      if (!quiet) begin
        $display("ERROR %0t %s: %s", $time, name, message);
      end
      errors++;
    endfunction

    function void expect_packet(ref int bytes[$]);
      int copy[$];
      copy = bytes;
      if (copy.size() > 0) begin
        expected.push_back(copy);
      end
    endfunction

    // restart framing, as after a reset of the encoder sequence
    function void restart();
      locked = 0;
      position = 0;
      if (in_packet) begin
        tolerate_cut = 1;
      end
    endfunction

    function void finish_packet(bit cut);
      if (cut && tolerate_cut) begin
        tolerate_cut = 0;
      end else if (expected.size() == 0) begin
        fail($sformatf("packet of %0d bytes with none expected", current.size()));
      end else if (cut) begin
        fail($sformatf("packet cut after %0d bytes", current.size()));
        expected.pop_front();
      end else begin
        if (current.size() != expected[0].size()) begin
          fail($sformatf("packet of %0d bytes, expected %0d", current.size(), expected[0].size()));
        end
        for (int i = 0; i < current.size() && i < expected[0].size(); i++) begin
          if (current[i] != expected[0][i]) begin
            fail($sformatf("packet byte %0d is %02h, expected %02h", i, current[i], expected[0][i]));
            break;
          end
        end
        expected.pop_front();
        packets_seen++;
      end
      current.delete();
      in_packet = 0;
    endfunction

    function void data_symbol(int value);
      int kind;
      kind = (value >> 8) & 3;
      if (kind == TYPE_IDLE) begin
        idle_symbols++;
        if (in_packet) begin
          finish_packet(1);
        end
        return;
      end
      data_symbols++;
      if (kind == TYPE_FIRST) begin
        if (in_packet) begin
          finish_packet(1);
        end
        in_packet = 1;
        tolerate_strays = 0;
        current.push_back(value & 'hFF);
      end else if (!in_packet && tolerate_strays) begin
        return;
      end else if (!in_packet) begin
        fail($sformatf("type %0d symbol outside a packet", kind));
      end else begin
        current.push_back(value & 'hFF);
        if (kind == TYPE_LAST) begin
          finish_packet(0);
        end
      end
    endfunction

    function void sample(int symbol, bit frame);
      if (!locked) begin
        if (!frame) begin
          return;
        end
        locked = 1;
        position = 0;
      end else if (frame != (position == 0)) begin
        fail($sformatf("phy_tx_frame %0d at codeword position %0d", frame, position));
        position = frame ? 0 : position;
      end
      codeword[position] = symbol;
      if (position < DATA_LENGTH) begin
        data_symbol(symbol);
      end
      position++;
      if (position == CODE_LENGTH) begin
        if (!is_codeword(codeword)) begin
          fail($sformatf("uplink codeword %0d has nonzero syndromes", codewords_seen));
        end
        codewords_seen++;
        position = 0;
      end
    endfunction
  endclass

endpackage
