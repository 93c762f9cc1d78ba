// reference model shared by the slice and top testbenches
//
// types        beat_t, line_t, beat_addr_t, line_addr_t, txn_key_t ({tid, epoch})
// ref_rng      new(seed), next(), below(n), range(lo, hi), chance(percent), beat(), line()
// memory       initial_beat(addr), initial_line(addr), line_beat(line)
//              class mem_image: get_beat, put_beat(addr, data, strb), has_beat,
//              get_line, put_line(line, data, be), copy_from(other), clear()
// crc          crc32_update(crc, byte), crc32_bytes(crc, beat, count),
//              record_crc(old0, old1, header), marker_crc(header)
// log format   make_record(tid, epoch, seq, addr, run, old0, old1) and
//              make_marker(tid, epoch, seq, run) return a header beat;
//              parse_header(header) returns log_header_t;
//              record_ok(old0, old1, header) and marker_ok(header) check type, zero bits and crc
// rings        scan_ring(image, base, size, tail, run, first_seq, entries, next_offset)
//              recover(images, bases, sizes, tails, first_seqs, run, committed, entries)
// dram         class dram_channel, the state behind ule_dram_model (handle u_model.state)
// host model   class host_model: on_read, on_write, on_commit, on_response, settle,
//              reset, outstanding; class txn_info and write_info describe its records
// errors       report_error(text), error_count, error_limit

package ule_ref_pkg;

  import ule_pkg::*;

  typedef logic [BEAT_W-1:0] beat_t;
  typedef logic [LINE_W-1:0] line_t;
  typedef logic [BEAT_ADDR_W-1:0] beat_addr_t;
  typedef logic [ADDR_W-1:0] line_addr_t;
  typedef logic [TID_W+EPOCH_W-1:0] txn_key_t;

  // errors

  int unsigned error_count = 0;
  int unsigned error_limit = 20;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR: %s", text);
  endfunction

  function automatic txn_key_t txn_key(logic [TID_W-1:0] tid, logic [EPOCH_W-1:0] epoch);
    return {tid, epoch};
  endfunction

  function automatic beat_addr_t line_beat(line_addr_t line);
    return {line, 1'b0};
  endfunction

  // random numbers

  class ref_rng;
    logic [63:0] state;

    function new(longint unsigned seed = 1);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int unsigned below(int unsigned count);
      if (count == 0)
        return 0;
      return next() % count;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(below(100)) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < BEAT_W / 32; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction

    function line_t line();
      return {beat(), beat()};
    endfunction
  endclass

  // initial memory contents, the same in every model and image

  function automatic logic [31:0] mix32(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x ^= x >> 33;
    x *= 64'hFF51_AFD7_ED55_8CCD;
    x ^= x >> 33;
    x *= 64'hC4CE_B9FE_1A85_EC53;
    x ^= x >> 33;
    return x[31:0];
  endfunction

  function automatic beat_t initial_beat(beat_addr_t addr);
    beat_t value;
    for (int i = 0; i < BEAT_W / 32; i++)
      value[32*i +: 32] = mix32({20'h5A3C1, i[2:0], addr});
    return value;
  endfunction

  function automatic line_t initial_line(line_addr_t line);
    return {initial_beat({line, 1'b1}), initial_beat({line, 1'b0})};
  endfunction

  // memory image of one channel, in beats

  class mem_image;
    beat_t beats[beat_addr_t];

    function beat_t get_beat(beat_addr_t addr);
      if (beats.exists(addr))
        return beats[addr];
      return initial_beat(addr);
    endfunction

    function bit has_beat(beat_addr_t addr);
      return beats.exists(addr);
    endfunction

    function void put_beat(beat_addr_t addr, beat_t data, logic [BEAT_W/8-1:0] strb);
      beat_t value;
      if (strb == '1) begin
        beats[addr] = data;
        return;
      end
      value = get_beat(addr);
      for (int i = 0; i < BEAT_W / 8; i++)
        if (strb[i])
          value[8*i +: 8] = data[8*i +: 8];
      beats[addr] = value;
    endfunction

    function line_t get_line(line_addr_t line);
      return {get_beat({line, 1'b1}), get_beat({line, 1'b0})};
    endfunction

    function void put_line(line_addr_t line, line_t data, logic [LINE_W/8-1:0] be);
      put_beat({line, 1'b0}, data[BEAT_W-1:0], be[BEAT_W/8-1:0]);
      put_beat({line, 1'b1}, data[LINE_W-1:BEAT_W], be[LINE_W/8-1:BEAT_W/8]);
    endfunction

    function void copy_from(mem_image other);
      beats = other.beats;
    endfunction

    function void clear();
      beats.delete();
    endfunction
  endclass

  function automatic line_t merge_line(line_t old, line_t data, logic [LINE_W/8-1:0] be);
    line_t value;
    value = old;
    for (int i = 0; i < LINE_W / 8; i++)
      if (be[i])
        value[8*i +: 8] = data[8*i +: 8];
    return value;
  endfunction

  // crc-32 (ieee 802.3, reflected)

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

  function automatic logic [31:0] crc32_bytes(logic [31:0] crc, beat_t beat, int count);
    logic [31:0] value;
    value = crc;
    for (int j = 0; j < count; j++)
      value = crc32_update(value, beat[8*j +: 8]);
    return value;
  endfunction

  function automatic logic [31:0] record_crc(beat_t old0, beat_t old1, beat_t header);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    value = crc32_bytes(value, old0, 32);
    value = crc32_bytes(value, old1, 32);
    value = crc32_bytes(value, header, 28);
    return ~value;
  endfunction

  function automatic logic [31:0] marker_crc(beat_t header);
    return ~crc32_bytes(32'hFFFF_FFFF, header, 28);
  endfunction

  // log headers

  typedef struct {
    logic [7:0] kind;
    logic [TID_W-1:0] tid;
    logic [EPOCH_W-1:0] epoch;
    logic [SEQ_W-1:0] seq;
    line_addr_t addr;
    logic [RUN_W-1:0] run;
    logic [31:0] crc;
  } log_header_t;

  function automatic beat_t header_fields(logic [7:0] kind, logic [TID_W-1:0] tid,
                                          logic [EPOCH_W-1:0] epoch, logic [SEQ_W-1:0] seq,
                                          line_addr_t addr, logic [RUN_W-1:0] run);
    beat_t header;
    header = '0;
    header[7:0] = kind;
    header[15:8] = tid;
    header[31:16] = epoch;
    header[63:32] = seq;
    header[103:64] = addr;
    header[119:104] = run;
    return header;
  endfunction

  function automatic beat_t make_record(logic [TID_W-1:0] tid, logic [EPOCH_W-1:0] epoch,
                                        logic [SEQ_W-1:0] seq, line_addr_t addr,
                                        logic [RUN_W-1:0] run, beat_t old0, beat_t old1);
    beat_t header;
    header = header_fields(ENTRY_RECORD, tid, epoch, seq, addr, run);
    header[255:224] = record_crc(old0, old1, header);
    return header;
  endfunction

  function automatic beat_t make_marker(logic [TID_W-1:0] tid, logic [EPOCH_W-1:0] epoch,
                                        logic [SEQ_W-1:0] seq, logic [RUN_W-1:0] run);
    beat_t header;
    header = header_fields(ENTRY_MARKER, tid, epoch, seq, '0, run);
    header[255:224] = marker_crc(header);
    return header;
  endfunction

  function automatic log_header_t parse_header(beat_t header);
    log_header_t fields;
    fields.kind = header[7:0];
    fields.tid = header[15:8];
    fields.epoch = header[31:16];
    fields.seq = header[63:32];
    fields.addr = header[103:64];
    fields.run = header[119:104];
    fields.crc = header[255:224];
    return fields;
  endfunction

  function automatic bit record_ok(beat_t old0, beat_t old1, beat_t header);
    if (header[7:0] != ENTRY_RECORD || header[223:120] != '0)
      return 0;
    return header[255:224] == record_crc(old0, old1, header);
  endfunction

  function automatic bit marker_ok(beat_t header);
    if (header[7:0] != ENTRY_MARKER || header[223:120] != '0 || header[103:64] != '0)
      return 0;
    return header[255:224] == marker_crc(header);
  endfunction

  // ring scan and recovery

  typedef struct {
    int unsigned offset;
    int unsigned beats;
    bit marker;
    logic [TID_W-1:0] tid;
    logic [EPOCH_W-1:0] epoch;
    logic [SEQ_W-1:0] seq;
    line_addr_t addr;
    line_t old;
  } log_entry_t;

  // walks a ring from the tail while entries of this run have a good crc and
  // consecutive sequence numbers; first_seq < 0 accepts any first sequence number
  function automatic void scan_ring(mem_image image, beat_addr_t base, int unsigned size,
                                    int unsigned tail, logic [RUN_W-1:0] run, longint first_seq,
                                    ref log_entry_t entries[$], output int unsigned next_offset);
    int unsigned offset;
    int unsigned start;
    int unsigned used;
    int unsigned skip;
    longint expect_seq;
    beat_t header;
    beat_t old0;
    beat_t old1;
    log_header_t fields;
    log_entry_t entry;
    entries.delete();
    offset = tail;
    used = 0;
    expect_seq = first_seq;
    next_offset = tail;
    if (size == 0 || tail >= size)
      return;
    while (1) begin
      header = image.get_beat(base + offset);
      fields = parse_header(header);
      if (marker_ok(header) && fields.run == run && (expect_seq < 0 || fields.seq == expect_seq[SEQ_W-1:0])
          && used + 1 <= size - 1) begin
        entry.offset = offset;
        entry.beats = 1;
        entry.marker = 1;
        entry.tid = fields.tid;
        entry.epoch = fields.epoch;
        entry.seq = fields.seq;
        entry.addr = '0;
        entry.old = '0;
        entries.push_back(entry);
        used += 1;
        offset = (offset + 1) % size;
      end else begin
        if (size < 3)
          break;
        start = (offset + 3 > size) ? 0 : offset;
        skip = (start == 0 && offset != 0) ? size - offset : 0;
        old0 = image.get_beat(base + start);
        old1 = image.get_beat(base + start + 1);
        header = image.get_beat(base + start + 2);
        fields = parse_header(header);
        if (!(record_ok(old0, old1, header) && fields.run == run
              && (expect_seq < 0 || fields.seq == expect_seq[SEQ_W-1:0])))
          break;
        if (used + skip + 3 > size - 1)
          break;
        used += skip + 3;
        entry.offset = start;
        entry.beats = 3;
        entry.marker = 0;
        entry.tid = fields.tid;
        entry.epoch = fields.epoch;
        entry.seq = fields.seq;
        entry.addr = fields.addr;
        entry.old = {old1, old0};
        entries.push_back(entry);
        offset = (start + 3) % size;
      end
      expect_seq = longint'(fields.seq) + 1;
      next_offset = offset;
    end
  endfunction

  typedef log_entry_t entry_queue_t[$];

  // recovery of four rings in place: returns the committed transactions and
  // the entries found; every record of another transaction is undone newest first
  function automatic void recover(mem_image images[4], beat_addr_t bases[4], int unsigned sizes[4],
                                  int unsigned tails[4], longint first_seqs[4], logic [RUN_W-1:0] run,
                                  ref bit committed[txn_key_t], ref entry_queue_t entries[4]);
    int unsigned next_offset;
    int marker_rings[txn_key_t];
    bit seen[txn_key_t];
    log_entry_t found[$];
    committed.delete();
    for (int n = 0; n < 4; n++) begin
      scan_ring(images[n], bases[n], sizes[n], tails[n], run, first_seqs[n], found, next_offset);
      entries[n] = found;
      seen.delete();
      foreach (found[i])
        if (found[i].marker)
          seen[txn_key(found[i].tid, found[i].epoch)] = 1;
      foreach (seen[key])
        marker_rings[key] = marker_rings.exists(key) ? marker_rings[key] + 1 : 1;
    end
    foreach (marker_rings[key])
      if (marker_rings[key] == 4)
        committed[key] = 1;
    for (int n = 0; n < 4; n++)
      for (int i = entries[n].size() - 1; i >= 0; i--)
        if (!entries[n][i].marker && !committed.exists(txn_key(entries[n][i].tid, entries[n][i].epoch)))
          images[n].put_line(entries[n][i].addr, entries[n][i].old, '1);
  endfunction

  // one DRAM-controller channel: ule_dram_model drives its ports from this state,
  // and benches reach it through the model's handle

  class dram_request;
    bit write;
    logic [DRAM_TAG_W-1:0] tag;
    beat_addr_t addr;
    int beats;
    beat_t data[3];
    logic [BEAT_W/8-1:0] strb[3];
    longint taken;
    longint order;
    longint due;
    bit held;
    int latency;
    longint deadline;
    bit shifted;
  endclass

  class dram_channel;
    int channel;

    // writes reach the visible image when taken, the persistent one when acknowledged
    mem_image visible;
    mem_image persistent;

    ref_rng rng;
    ref_rng junk;
    longint cycle;
    longint order;
    bit stopped;

    // latency and flow control
    // a latency counts rising edges from the edge that takes the request's last beat to the
    // edge at which the slice samples the read's second beat or the acknowledgement
    int read_min;
    int read_max;
    int ack_min;
    int ack_max;
    int ready_percent;
    bit ready_low;
    bit acks_held;
    int init_delay;
    int init_count;
    int gap_percent;

    // ring and write-ahead checks
    beat_addr_t ring_base;
    int unsigned ring_size;
    bit logging;
    longint acked_record[logic [63:0]];
    longint acked_marker[txn_key_t];
    txn_key_t owners[line_addr_t][$];
    longint reset_cycle;

    // recovery stops at the first entry missing from the ring, so only an
    // acknowledged prefix of the ring counts as persistent
    longint entry_seq[logic [63:0]];
    longint marker_seq[txn_key_t];
    bit seq_acked[longint];
    longint prefix_seq;
    bit prefix_rule;

    // requests in flight
    // writes by the edge of their acknowledgement, reads not yet started
    dram_request by_due[longint][$];
    dram_request reads_waiting[$];
    dram_request acks_ready[$];
    dram_request held[$];
    dram_request burst;
    dram_request reading;
    bit tag_busy[256];
    longint ack_due[beat_addr_t];
    int in_flight;

    // port outputs as driven
    bit req_ready;
    bit rd_valid;
    logic [DRAM_TAG_W-1:0] rd_tag;
    beat_t rd_data;
    bit rd_last;
    bit ack_valid;
    logic [DRAM_TAG_W-1:0] ack_tag;
    bit init_done;

    int unsigned read_count;
    int unsigned write_count;
    int unsigned beat_count;
    int unsigned protocol_errors;

    // answers as the slice samples them
    bit answer_owed[256];
    bit answer_write[256];
    bit answer_shifted[256];
    longint answer_taken[256];
    int answer_latency[256];
    int unsigned answers_sampled;
    int unsigned answers_sooner;
    int unsigned answers_later;
    int read_edges_min;
    int read_edges_max;
    int ack_edges_max;

    function new(int number);
      channel = number;
      visible = new();
      persistent = new();
      rng = new(64'd77 + number);
      junk = new(64'd91 + number);
      gap_percent = 0;
      cycle = 0;
      order = 0;
      stopped = 0;
      read_min = 64;
      read_max = 64;
      ack_min = 64;
      ack_max = 64;
      ready_percent = 100;
      ready_low = 0;
      acks_held = 0;
      init_delay = 16;
      init_count = 0;
      ring_base = '0;
      ring_size = 0;
      logging = 0;
      burst = null;
      reading = null;
      in_flight = 0;
      reset_cycle = 0;
      read_count = 0;
      write_count = 0;
      beat_count = 0;
      protocol_errors = 0;
      prefix_seq = -1;
      prefix_rule = 1;
      for (int t = 0; t < 256; t++) begin
        tag_busy[t] = 0;
        answer_owed[t] = 0;
      end
      clear_answer_counts();
      req_ready = 0;
      rd_valid = 0;
      rd_tag = '0;
      rd_data = '0;
      rd_last = 0;
      ack_valid = 0;
      ack_tag = '0;
      init_done = 0;
    endfunction

    // control

    function void set_seed(longint unsigned seed);
      rng = new(seed ^ longint'(channel));
    endfunction

    function void set_latency(int cycles);
      set_latency_range(cycles, cycles);
    endfunction

    function void set_latency_range(int low, int high);
      read_min = low;
      read_max = high;
      ack_min = low;
      ack_max = high;
    endfunction

    function void set_latencies(int read, int ack);
      read_min = read;
      read_max = read;
      ack_min = ack;
      ack_max = ack;
    endfunction

    function void clear_answer_counts();
      answers_sampled = 0;
      answers_sooner = 0;
      answers_later = 0;
      read_edges_min = 0;
      read_edges_max = 0;
      ack_edges_max = 0;
    endfunction

    // percent of cycles with ready high; 100 keeps it high
    function void set_ready(int percent);
      ready_percent = percent;
    endfunction

    function void hold_ready(bit low);
      ready_low = low;
    endfunction

    // percent of read answers with idle cycles between their two beats
    function void set_read_gaps(int percent);
      gap_percent = percent;
    endfunction

    function void set_init_delay(int cycles);
      init_delay = cycles;
    endfunction

    function void set_ring(beat_addr_t base, int unsigned size, bit enable);
      ring_base = base;
      ring_size = size;
      logging = enable;
    endfunction

    // names the transaction whose data writes the line may next receive;
    // append keeps the earlier owners, for lines that two transactions share
    function void set_owner(line_addr_t line, logic [TID_W-1:0] tid, logic [EPOCH_W-1:0] epoch, bit append);
      if (!append)
        owners[line].delete();
      owners[line].push_back(txn_key(tid, epoch));
    endfunction

    function void hold_acks(bit on);
      acks_held = on;
    endfunction

    // held acknowledgements leave newest first (or oldest first), but never
    // ahead of an older write to an overlapping beat
    function void release_acks(bit reverse);
      dram_request pending[$];
      dram_request chosen;
      int pick;
      longint due;
      bit blocked;
      acks_held = 0;
      pending = held;
      held.delete();
      due = cycle + 1;
      while (pending.size() > 0) begin
        pick = -1;
        for (int k = 0; k < pending.size(); k++) begin
          int i;
          i = reverse ? pending.size() - 1 - k : k;
          blocked = 0;
          for (int j = 0; j < i; j++)
            if (overlaps(pending[j], pending[i]))
              blocked = 1;
          if (!blocked && pick < 0)
            pick = i;
        end
        chosen = pending[pick];
        pending.delete(pick);
        chosen.held = 0;
        chosen.due = due;
        for (int b = 0; b < chosen.beats; b++)
          ack_due[chosen.addr + b] = due;
        by_due[due].push_back(chosen);
        due++;
      end
    endfunction

    // power failure: nothing more is taken or answered, and the persistent image stays as it is
    function void power_fail();
      stopped = 1;
    endfunction

    // restart after a power failure from the given image
    function void restore(mem_image image);
      visible.copy_from(image);
      persistent.copy_from(image);
      drop_pending(0);
      stopped = 0;
    endfunction

    function bit idle();
      return in_flight == 0 && burst == null;
    endfunction

    function bit in_ring(beat_addr_t addr);
      return ring_size != 0 && addr >= ring_base && addr < ring_base + ring_size;
    endfunction

    function bit overlaps(dram_request a, dram_request b);
      return a.addr < b.addr + b.beats && b.addr < a.addr + a.beats;
    endfunction

    function void fail(string text);
      protocol_errors++;
      report_error($sformatf("dram%0d cycle %0d: %s", channel, cycle, text));
    endfunction

    // a read's two beats take two edges, so no read is answered in fewer
    function int pick_latency(bit write);
      int cycles;
      if (write)
        return rng.range(ack_min, ack_max);
      cycles = rng.range(read_min, read_max);
      return cycles < 2 ? 2 : cycles;
    endfunction

    // the answer is on the pins until the next edge, which samples it
    function void owe_answer(dram_request request);
      answer_owed[request.tag] = 1;
      answer_write[request.tag] = request.write;
      answer_shifted[request.tag] = request.shifted;
      answer_taken[request.tag] = request.taken;
      answer_latency[request.tag] = request.latency;
    endfunction

    // the port's outputs at a rising edge, before the model moves on: an answer that
    // neither waited nor was moved ahead for a later read must come exactly its latency
    // after the edge that took its request
    function void sample(logic rd_valid_pin, logic [DRAM_TAG_W-1:0] rd_tag_pin, logic rd_last_pin,
                         logic ack_valid_pin, logic [DRAM_TAG_W-1:0] ack_tag_pin);
      if (rd_valid_pin === 1'b1 && rd_last_pin === 1'b1)
        sample_answer(0, rd_tag_pin);
      if (ack_valid_pin === 1'b1)
        sample_answer(1, ack_tag_pin);
    endfunction

    function void sample_answer(bit write, logic [DRAM_TAG_W-1:0] tag);
      longint edges;
      string kind;
      kind = write ? "acknowledgement" : "read's second beat";
      if (!answer_owed[tag] || answer_write[tag] != write) begin
        fail($sformatf("%s with tag %h on the pins with no such answer owed", kind, tag));
        return;
      end
      answer_owed[tag] = 0;
      edges = cycle + 1 - answer_taken[tag];
      answers_sampled++;
      if (!answer_shifted[tag] && edges != answer_latency[tag])
        fail($sformatf("%s with tag %h sampled %0d edges after its request was taken, %0d set",
                       kind, tag, edges, answer_latency[tag]));
      if (edges < answer_latency[tag])
        answers_sooner++;
      if (edges > answer_latency[tag])
        answers_later++;
      if (write && edges > ack_edges_max)
        ack_edges_max = int'(edges);
      if (!write && edges > read_edges_max)
        read_edges_max = int'(edges);
      if (!write && (read_edges_min == 0 || edges < read_edges_min))
        read_edges_min = int'(edges);
    endfunction

    function void apply_persistent(dram_request request);
      for (int b = 0; b < request.beats; b++)
        persistent.put_beat(request.addr + b, request.data[b], request.strb[b]);
    endfunction

    // responses owed are dropped; writes already taken stay in memory
    function void drop_pending(bit keep_writes);
      if (keep_writes) begin
        foreach (by_due[due])
          for (int i = 0; i < by_due[due].size(); i++)
            if (by_due[due][i].write)
              apply_persistent(by_due[due][i]);
        foreach (acks_ready[i])
          apply_persistent(acks_ready[i]);
        foreach (held[i])
          apply_persistent(held[i]);
      end
      by_due.delete();
      reads_waiting.delete();
      acks_ready.delete();
      held.delete();
      ack_due.delete();
      burst = null;
      reading = null;
      in_flight = 0;
      for (int t = 0; t < 256; t++) begin
        tag_busy[t] = 0;
        answer_owed[t] = 0;
      end
    endfunction

    // an acknowledged log write: its record or marker counts for the write-ahead check
    function void note_log_write(dram_request request);
      log_header_t fields;
      if (!in_ring(request.addr))
        return;
      if (request.beats == 3 && record_ok(request.data[0], request.data[1], request.data[2])) begin
        fields = parse_header(request.data[2]);
        acked_record[{fields.addr, fields.tid, fields.epoch}] = cycle;
        entry_seq[{fields.addr, fields.tid, fields.epoch}] = fields.seq;
        seq_acked[fields.seq] = 1;
      end
      if (request.beats == 1 && marker_ok(request.data[0])) begin
        fields = parse_header(request.data[0]);
        acked_marker[txn_key(fields.tid, fields.epoch)] = cycle;
        marker_seq[txn_key(fields.tid, fields.epoch)] = fields.seq;
        seq_acked[fields.seq] = 1;
      end
      while (seq_acked.exists(prefix_seq + 1)) begin
        seq_acked.delete(prefix_seq + 1);
        prefix_seq++;
      end
    endfunction

    // a marker counts once it and every entry before it in the ring are acknowledged
    function bit marker_persistent(txn_key_t key);
      return acked_marker.exists(key) && (!prefix_rule || marker_seq[key] <= prefix_seq);
    endfunction

    function void check_write_shape(dram_request request);
      bit in_log;
      bit in_place;
      in_log = in_ring(request.addr) && in_ring(request.addr + request.beats - 1);
      in_place = !in_ring(request.addr) && !in_ring(request.addr + request.beats - 1)
                 && !(ring_size != 0 && request.addr < ring_base && request.addr + request.beats > ring_base);
      if (!in_log && !in_place)
        fail($sformatf("write of %0d beats at %h straddles the ring", request.beats, request.addr));
      if (logging && in_log) begin
        if (request.beats == 2)
          fail($sformatf("two-beat write at %h inside the ring while logging is on", request.addr));
        for (int b = 0; b < request.beats; b++)
          if (request.strb[b] != '1)
            fail($sformatf("log write at %h beat %0d without full strobes", request.addr, b));
        if (request.beats == 3 && !record_ok(request.data[0], request.data[1], request.data[2]))
          fail($sformatf("three-beat log write at %h is not a well-formed record", request.addr));
        if (request.beats == 1 && !marker_ok(request.data[0]))
          fail($sformatf("one-beat log write at %h is not a well-formed marker", request.addr));
      end else if (request.beats != 2 || request.addr[0] != 1'b0)
        fail($sformatf("data write of %0d beats at beat address %h (two beats at an even address expected)",
                       request.beats, request.addr));
    endfunction

    // write-ahead rule: an in-place write needs an acknowledged record of its line
    // from a transaction that the bench named for the line
    function void check_write_ahead(dram_request request);
      line_addr_t line;
      bit found;
      bit gap;
      if (!logging || in_ring(request.addr))
        return;
      line = request.addr[BEAT_ADDR_W-1:1];
      found = 0;
      gap = 0;
      if (owners.exists(line))
        for (int i = 0; i < owners[line].size(); i++)
          if (acked_record.exists({line, owners[line][i]}) && acked_record[{line, owners[line][i]}] < cycle) begin
            if (!prefix_rule || entry_seq[{line, owners[line][i]}] <= prefix_seq)
              found = 1;
            else
              gap = 1;
          end
      if (!found && gap) begin
        fail($sformatf("data write to line %h while ring entry %0d, ahead of its record, is not acknowledged (recovery would stop there and not undo the line)",
                       line, prefix_seq + 1));
        return;
      end
      if (!found)
        fail($sformatf("data write to line %h with no acknowledged log record of the line from its transaction%s",
                       line, owners.exists(line) && owners[line].size() > 0
                       ? $sformatf(" (TID %0d epoch %0d)", owners[line][0][EPOCH_W +: TID_W], owners[line][0][EPOCH_W-1:0])
                       : " (no transaction wrote it)"));
    endfunction

    function void take_beat(logic op, beat_addr_t addr, logic [DRAM_TAG_W-1:0] tag, beat_t data,
                            logic [BEAT_W/8-1:0] strb, logic last);
      dram_request request;
      beat_count++;
      if (!init_done)
        fail("request beat taken before init_done");
      if (burst != null) begin
        if (op != DRAM_WRITE)
          fail("read inside a write burst");
        request = burst;
        if (request.beats == 3) begin
          fail("write of more than three beats");
          return;
        end
        request.data[request.beats] = data;
        request.strb[request.beats] = strb;
        request.beats++;
      end else begin
        request = new();
        request.write = op == DRAM_WRITE;
        request.tag = tag;
        request.addr = addr;
        request.beats = 1;
        request.data[0] = data;
        request.strb[0] = strb;
        request.held = 0;
        request.shifted = 0;
        if (tag_busy[tag])
          fail($sformatf("tag %h reused while outstanding", tag));
        tag_busy[tag] = 1;
        if (!request.write) begin
          if (!last)
            fail("read with last = 0");
          if (addr[0] != 1'b0)
            fail($sformatf("read at odd beat address %h", addr));
          if (logging && in_ring(addr))
            fail($sformatf("read inside the ring at %h while logging is on", addr));
        end else
          check_write_ahead(request);
      end
      if (request.write && !last) begin
        burst = request;
        return;
      end
      burst = null;
      request.taken = cycle;
      request.order = order++;
      in_flight++;
      if (request.write) begin
        write_count++;
        check_write_shape(request);
        for (int b = 0; b < request.beats; b++)
          visible.put_beat(request.addr + b, request.data[b], request.strb[b]);
        request.latency = pick_latency(1);
        request.due = cycle + request.latency - 1;
        for (int b = 0; b < request.beats; b++)
          if (ack_due.exists(request.addr + b) && ack_due[request.addr + b] >= request.due) begin
            request.due = ack_due[request.addr + b] + 1;
            request.shifted = 1;
          end
        if (acks_held) begin
          request.held = 1;
          request.shifted = 1;
          held.push_back(request);
        end else begin
          for (int b = 0; b < request.beats; b++)
            ack_due[request.addr + b] = request.due;
          by_due[request.due].push_back(request);
        end
      end else begin
        read_count++;
        request.data[0] = visible.get_beat(request.addr);
        request.data[1] = visible.get_beat(request.addr + 1);
        request.latency = pick_latency(0);
        request.deadline = cycle + request.latency;
        queue_read(request);
      end
    endfunction

    // reads wait in the order of their deadlines, the earliest first
    function void queue_read(dram_request request);
      int place;
      place = reads_waiting.size();
      while (place > 0 && reads_waiting[place - 1].deadline > request.deadline)
        place--;
      reads_waiting.insert(place, request);
    endfunction

    // the read port carries one beat an edge, so a read starts two edges before its second
    // beat is sampled; the head starts as late as that allows, unless a read behind it
    // would then miss its own deadline, and then it goes sooner
    function longint read_start();
      longint latest;
      latest = reads_waiting[reads_waiting.size() - 1].deadline;
      for (int i = reads_waiting.size() - 2; i >= 0; i--)
        if (reads_waiting[i].deadline < latest - 2)
          latest = reads_waiting[i].deadline;
        else
          latest = latest - 2;
      return latest - 2;
    endfunction

    // one rising edge: the port's inputs as sampled; the outputs change after it
    function void clock(logic rst_n, logic valid, logic op, beat_addr_t addr, logic [DRAM_TAG_W-1:0] tag,
                        beat_t data, logic [BEAT_W/8-1:0] strb, logic last);
      dram_request request;
      bit next_init_done;
      cycle = cycle + 1;
      next_init_done = init_done;

      if (rst_n !== 1'b1) begin
        if (!stopped)
          drop_pending(1);
        reset_cycle = cycle;
        init_count = 0;
        acked_record.delete();
        acked_marker.delete();
        owners.delete();
        entry_seq.delete();
        marker_seq.delete();
        seq_acked.delete();
        prefix_seq = -1;
        init_done = 0;
        req_ready = 0;
        rd_valid = 0;
        rd_last = 0;
        ack_valid = 0;
        return;
      end
      if (stopped) begin
        req_ready = 0;
        rd_valid = 0;
        rd_last = 0;
        ack_valid = 0;
        return;
      end

      if (valid === 1'bx)
        fail("dram_req_valid is unknown");
      if (!init_done && valid === 1'b1 && cycle - reset_cycle > 64)
        fail("request valid before init_done");
      if (valid === 1'b1 && req_ready)
        take_beat(op, addr, tag, data, strb, last);

      if (by_due.exists(cycle)) begin
        for (int i = 0; i < by_due[cycle].size(); i++)
          acks_ready.push_back(by_due[cycle][i]);
        by_due.delete(cycle);
      end

      if (reads_waiting.size() > 0 && reads_waiting[0].deadline - 2 <= cycle && reading != null)
        reads_waiting[0].shifted = 1;
      if (reading != null && gap_percent > 0 && rng.chance(gap_percent)) begin
        reading.shifted = 1;
        rd_valid = 0;
        rd_tag = DRAM_TAG_W'(junk.next());
        rd_data = junk.beat();
        rd_last = junk.chance(50);
      end else if (reading != null) begin
        rd_valid = 1;
        rd_tag = reading.tag;
        rd_data = reading.data[1];
        rd_last = 1;
        owe_answer(reading);
        tag_busy[reading.tag] = 0;
        in_flight--;
        reading = null;
      end else if (reads_waiting.size() > 0 && read_start() <= cycle) begin
        if (reads_waiting[0].deadline - 2 > cycle)
          reads_waiting[0].shifted = 1;
        reading = reads_waiting.pop_front();
        rd_valid = 1;
        rd_tag = reading.tag;
        rd_data = reading.data[0];
        rd_last = 0;
      end else begin
        // fields without their valid carry anything
        rd_valid = 0;
        rd_tag = DRAM_TAG_W'(junk.next());
        rd_data = junk.beat();
        rd_last = junk.chance(50);
      end

      if (acks_ready.size() > 0) begin
        request = acks_ready.pop_front();
        ack_valid = 1;
        ack_tag = request.tag;
        owe_answer(request);
        apply_persistent(request);
        note_log_write(request);
        tag_busy[request.tag] = 0;
        in_flight--;
      end else begin
        ack_valid = 0;
        ack_tag = DRAM_TAG_W'(junk.next());
      end
      foreach (acks_ready[i])
        acks_ready[i].shifted = 1;

      if (!init_done) begin
        init_count++;
        if (init_count >= init_delay)
          next_init_done = 1;
      end

      req_ready = init_done && !ready_low && (ready_percent >= 100 || rng.chance(ready_percent));
      init_done = next_init_done;
    endfunction
  endclass

  // host-level model

  typedef enum int {TID_IDLE, TID_OPEN, TID_COMMITTING, TID_UNRESOLVED} tid_state_e;

  typedef enum int {WRITE_UNCERTAIN, WRITE_PERFORMED, WRITE_REFUSED} write_status_e;

  typedef class write_info;

  // one transaction of one TID, from its opening write to its completion
  class txn_info;
    int id;
    logic [TID_W-1:0] tid;
    logic [EPOCH_W-1:0] epoch;
    bit logging;
    bit flagged;
    bit refused;
    int uncertain;
    bit open_refused;
    bit commit_taken;
    longint commit_cycle;
    logic [31:0] tag;
    int result;
    longint done_cycle;
    line_addr_t lines[$];
    line_t pre[line_addr_t][$];
    bit pre_unknown[line_addr_t];
    bit marker_ring[4];
    bit refused_ring[4];
    int logged[line_addr_t];
    bit first_checked[line_addr_t];
    write_info writes[$];
    bit checked;
    bit retired;
    bit whole;
    bit kind_checked;
  endclass

  // one host write and its outcome
  class write_info;
    int id;
    longint cycle;
    logic [TID_W-1:0] tid;
    line_addr_t addr;
    logic [LINE_W/8-1:0] be;
    line_t data;
    txn_info txn;
    write_status_e status;
    bit [3:0] reasons;
    bit mandatory;
    int reason;
    bit opening;
  endclass

  class read_info;
    longint cycle;
    logic [TID_W-1:0] tid;
    line_addr_t addr;
    line_t candidates[$];
  endclass

  class commit_info;
    longint cycle;
    logic [TID_W-1:0] tid;
    logic [31:0] tag;
    txn_info txn;
    int kind;
  endclass

  class line_info;
    line_t base;
    write_info writes[$];
    int uncertain;
    bit conflicted;
    txn_info owner;
  endclass

  class host_model;
    tid_state_e state[256];
    logic [EPOCH_W-1:0] epoch[256];
    bit flag[256];
    txn_info current[256];
    longint completed_cycle[256];
    write_info unresolved_open[256];

    bit logging;
    bit ring_errors;
    bit reserve_errors;
    int forced_reason;

    line_info lines[line_addr_t];
    read_info reads[$];
    commit_info commits[$];
    write_info expect_errors[$];
    txn_info txns[$];
    txn_info kind_pending[$];
    txn_info by_key[txn_key_t];
    int next_write_id;
    int next_txn_id;

    int unsigned error_seen[4];
    int unsigned conflict_writes;
    int unsigned unchecked_reads;
    txn_info last_completed;
    longint last_response_cycle;

    function new();
      forced_reason = -1;
      next_write_id = 0;
      next_txn_id = 0;
      reset();
    endfunction

    // core reset: table cleared, responses owed dropped; the image is kept
    // and the bench resynchronizes it from the memory models
    function void reset();
      for (int t = 0; t < 256; t++) begin
        state[t] = TID_IDLE;
        epoch[t] = '0;
        flag[t] = 0;
        current[t] = null;
        completed_cycle[t] = -10;
        unresolved_open[t] = null;
      end
      reads.delete();
      commits.delete();
      expect_errors.delete();
      kind_pending.delete();
      txns.delete();
      by_key.delete();
      foreach (lines[addr])
        fold_line(lines[addr], 1);
      for (int r = 0; r < 4; r++)
        error_seen[r] = 0;
      logging = 0;
      forced_reason = -1;
      last_completed = null;
    endfunction

    function line_info line_of(line_addr_t addr);
      line_info info;
      if (!lines.exists(addr)) begin
        info = new();
        info.base = initial_line(addr);
        info.uncertain = 0;
        info.conflicted = 0;
        info.owner = null;
        lines[addr] = info;
      end
      return lines[addr];
    endfunction

    function void set_line(line_addr_t addr, line_t value);
      line_info info;
      info = line_of(addr);
      info.base = value;
      info.writes.delete();
      info.uncertain = 0;
    endfunction

    // folds resolved writes into the base; drop also discards uncertain ones
    function void fold_line(line_info info, bit drop);
      while (info.writes.size() > 0) begin
        if (info.writes[0].status == WRITE_UNCERTAIN && !drop)
          break;
        if (info.writes[0].status != WRITE_REFUSED)
          info.base = merge_line(info.base, info.writes[0].data, info.writes[0].be);
        void'(info.writes.pop_front());
      end
      if (drop)
        info.uncertain = 0;
    endfunction

    // every value that the line can hold now, one for each outcome of its uncertain writes
    function void line_values(line_addr_t addr, ref line_t values[$]);
      line_info info;
      line_t value;
      int count;
      int index;
      bit duplicate;
      info = line_of(addr);
      values.delete();
      count = info.uncertain;
      if (count > 8) begin
        unchecked_reads++;
        return;
      end
      for (int pattern = 0; pattern < (1 << count); pattern++) begin
        value = info.base;
        index = 0;
        foreach (info.writes[i]) begin
          if (info.writes[i].status == WRITE_PERFORMED)
            value = merge_line(value, info.writes[i].data, info.writes[i].be);
          else if (info.writes[i].status == WRITE_UNCERTAIN) begin
            if (pattern[index])
              value = merge_line(value, info.writes[i].data, info.writes[i].be);
            index++;
          end
        end
        duplicate = 0;
        foreach (values[j])
          if (values[j] == value)
            duplicate = 1;
        if (!duplicate)
          values.push_back(value);
      end
    endfunction

    function line_t line_value(line_addr_t addr);
      line_t values[$];
      line_values(addr, values);
      if (values.size() == 0)
        return 'x;
      return values[values.size() - 1];
    endfunction

    function bit line_certain(line_addr_t addr);
      return line_of(addr).uncertain == 0;
    endfunction

    function txn_info open_txn(logic [TID_W-1:0] tid);
      txn_info txn;
      txn = new();
      txn.id = next_txn_id++;
      txn.tid = tid;
      txn.epoch = epoch[tid];
      txn.logging = logging;
      txn.flagged = flag[tid];
      txn.refused = 0;
      txn.uncertain = 0;
      txn.open_refused = 0;
      txn.commit_taken = 0;
      txn.result = -1;
      txn.retired = 0;
      txn.whole = 0;
      txn.done_cycle = -1;
      txn.kind_checked = 0;
      txn.checked = 0;
      for (int n = 0; n < 4; n++) begin
        txn.marker_ring[n] = 0;
        txn.refused_ring[n] = 0;
      end
      txns.push_back(txn);
      by_key[txn_key(tid, epoch[tid])] = txn;
      current[tid] = txn;
      state[tid] = TID_OPEN;
      return txn;
    endfunction

    function void on_read(longint cycle, logic [TID_W-1:0] tid, line_addr_t addr);
      read_info read;
      read = new();
      read.cycle = cycle;
      read.tid = tid;
      read.addr = addr;
      line_values(addr, read.candidates);
      reads.push_back(read);
    endfunction

    // a write taken at the host port; returns its record, whose status may be uncertain
    function write_info on_write(longint cycle, logic [TID_W-1:0] tid, line_addr_t addr,
                                 logic [LINE_W/8-1:0] be, line_t data);
      write_info write;
      line_info info;
      txn_info txn;
      bit ambiguous;
      write = new();
      write.id = next_write_id++;
      write.cycle = cycle;
      write.tid = tid;
      write.addr = addr;
      write.be = be;
      write.data = data;
      write.txn = null;
      write.status = WRITE_PERFORMED;
      write.reasons = '0;
      write.mandatory = 0;
      write.reason = 0;
      write.opening = 0;
      info = line_of(addr);

      if (state[tid] == TID_UNRESOLVED) begin
        report_error($sformatf("bench: write to TID %0d while its opening write is unresolved", tid));
        write.status = WRITE_REFUSED;
        return write;
      end

      if (state[tid] == TID_COMMITTING) begin
        write.status = WRITE_REFUSED;
        write.reason = ERR_COMMITTING;
        write.reasons[ERR_COMMITTING] = 1;
        write.mandatory = 1;
        write.txn = current[tid];
        expect_errors.push_back(write);
        return write;
      end

      ambiguous = 0;
      if (state[tid] == TID_IDLE) begin
        write.opening = 1;
        // the completion left in the same cycle: either outcome is allowed
        ambiguous = completed_cycle[tid] == cycle;
        txn = open_txn(tid);
        if (ambiguous)
          write.reasons[ERR_COMMITTING] = 1;
        if (reserve_errors)
          write.reasons[ERR_NO_RESERVE] = 1;
      end else
        txn = current[tid];
      write.txn = txn;
      if (ring_errors && logging)
        write.reasons[ERR_RING_FULL] = 1;

      if (forced_reason >= 0) begin
        write.reasons = '0;
        if (forced_reason > 0) begin
          write.reasons[forced_reason] = 1;
          write.mandatory = 1;
        end
        forced_reason = -1;
      end

      if (write.reasons != '0) begin
        write.status = WRITE_UNCERTAIN;
        info.uncertain++;
        txn.uncertain++;
        expect_errors.push_back(write);
        if (write.reasons[ERR_NO_RESERVE] || write.reasons[ERR_COMMITTING]) begin
          state[tid] = TID_UNRESOLVED;
          unresolved_open[tid] = write;
        end
      end

      if (info.owner != null && info.owner != txn && info.owner.result < 0)
        info.conflicted = 1;
      if (!txn.pre.exists(addr))
        txn.lines.push_back(addr);
      if (info.uncertain > (write.status == WRITE_UNCERTAIN ? 1 : 0) || info.conflicted)
        txn.pre_unknown[addr] = 1;
      txn.pre[addr].push_back(line_value(addr));
      info.owner = txn;
      txn.writes.push_back(write);
      info.writes.push_back(write);
      fold_line(info, 0);
      return write;
    endfunction

    // a commit taken at the host port
    function void on_commit(longint cycle, logic [TID_W-1:0] tid, logic [31:0] tag);
      commit_info commit;
      commit = new();
      commit.cycle = cycle;
      commit.tid = tid;
      commit.tag = tag;
      commit.txn = null;
      case (state[tid])
        TID_OPEN: begin
          commit.txn = current[tid];
          commit.txn.commit_taken = 1;
          commit.txn.commit_cycle = cycle;
          commit.txn.tag = tag;
          commit.kind = -1;
          flag[tid] = 0;
          state[tid] = TID_COMMITTING;
        end
        TID_IDLE: begin
          commit.kind = flag[tid] ? RSP_COMMIT_ERROR : RSP_COMMIT_OK;
          flag[tid] = 0;
        end
        TID_COMMITTING:
          commit.kind = RSP_COMMIT_ERROR;
        default:
          report_error($sformatf("bench: commit of TID %0d while its opening write is unresolved", tid));
      endcase
      commits.push_back(commit);
    endfunction

    function void resolve_write(write_info write, bit refused, int reason);
      line_info info;
      info = line_of(write.addr);
      write.status = refused ? WRITE_REFUSED : WRITE_PERFORMED;
      write.reason = reason;
      info.uncertain--;
      if (write.txn != null) begin
        write.txn.uncertain--;
        if (refused && reason == ERR_RING_FULL) begin
          write.txn.refused = 1;
          write.txn.refused_ring[write.addr[1:0]] = 1;
        end
      end
      if (unresolved_open[write.tid] == write) begin
        unresolved_open[write.tid] = null;
        if (refused && reason != ERR_RING_FULL) begin
          // the TID stays idle; an open refusal flags it
          write.txn.open_refused = 1;
          write.txn.result = -2;
          state[write.tid] = TID_IDLE;
          current[write.tid] = null;
          if (reason == ERR_NO_RESERVE)
            flag[write.tid] = 1;
        end else
          state[write.tid] = TID_OPEN;
      end
      fold_line(info, 0);
    endfunction

    // checks one host response; returns 0 when it matches no expectation
    function bit on_response(longint cycle, logic [1:0] kind, logic [TID_W-1:0] tid, line_t data);
      int reason;
      line_addr_t addr;
      int found;
      txn_info txn;
      last_completed = null;
      last_response_cycle = cycle;
      case (kind)
        RSP_READ_DATA: begin
          found = -1;
          foreach (reads[i])
            if (found < 0 && reads[i].tid == tid && reads[i].cycle < cycle) begin
              if (reads[i].candidates.size() == 0)
                found = i;
              foreach (reads[i].candidates[j])
                if (reads[i].candidates[j] == data)
                  found = i;
            end
          if (found < 0) begin
            report_error($sformatf("cycle %0d: read data for TID %0d matches no outstanding read (%0d outstanding), data %h",
                                   cycle, tid, reads.size(), data));
            foreach (reads[i])
              if (reads[i].tid == tid && reads[i].candidates.size() > 0)
                $display("  read of line %h taken in cycle %0d expects %h", reads[i].addr, reads[i].cycle,
                         reads[i].candidates[0]);
            return 0;
          end
          reads.delete(found);
        end
        RSP_WRITE_ERROR: begin
          reason = data[43:40];
          addr = data[39:0];
          if (data[LINE_W-1:44] != '0)
            report_error($sformatf("cycle %0d: write error for TID %0d has nonzero bits above [43:0]", cycle, tid));
          found = -1;
          foreach (expect_errors[i])
            if (found < 0 && expect_errors[i].tid == tid && expect_errors[i].addr == addr
                && expect_errors[i].cycle < cycle && reason < 4 && expect_errors[i].reasons[reason])
              found = i;
          if (found < 0) begin
            report_error($sformatf("cycle %0d: unexpected write error, TID %0d line %h reason %0d", cycle, tid, addr, reason));
            return 0;
          end
          error_seen[reason]++;
          if (expect_errors[found].status == WRITE_UNCERTAIN)
            resolve_write(expect_errors[found], 1, reason);
          expect_errors.delete(found);
        end
        RSP_COMMIT_OK, RSP_COMMIT_ERROR: begin
          if (data[LINE_W-1:32] != '0)
            report_error($sformatf("cycle %0d: commit response for TID %0d has nonzero bits above [31:0]", cycle, tid));
          found = -1;
          foreach (commits[i])
            if (found < 0 && commits[i].tid == tid && commits[i].tag == data[31:0] && commits[i].cycle < cycle)
              found = i;
          if (found < 0) begin
            report_error($sformatf("cycle %0d: commit response kind %0d for TID %0d tag %h matches no commit",
                                   cycle, kind, tid, data[31:0]));
            return 0;
          end
          txn = commits[found].txn;
          if (txn == null) begin
            if (commits[found].kind != kind)
              report_error($sformatf("cycle %0d: commit of TID %0d tag %h: kind %0d, expected %0d",
                                     cycle, tid, data[31:0], kind, commits[found].kind));
          end else begin
            txn.result = kind;
            txn.done_cycle = cycle;
            if (txn.uncertain == 0)
              check_commit_kind(txn);
            else
              kind_pending.push_back(txn);
            state[tid] = TID_IDLE;
            current[tid] = null;
            epoch[tid] = epoch[tid] + 1;
            completed_cycle[tid] = cycle;
            last_completed = txn;
          end
          commits.delete(found);
        end
        default: ;
      endcase
      return 1;
    endfunction

    function void check_commit_kind(txn_info txn);
      int expected;
      txn.kind_checked = 1;
      expected = (txn.flagged || txn.refused) ? RSP_COMMIT_ERROR : RSP_COMMIT_OK;
      if (txn.result != expected)
        report_error($sformatf("commit of TID %0d epoch %0d tag %h completed in cycle %0d with kind %0d, expected %0d (flagged %0d, refused store %0d)",
                               txn.tid, txn.epoch, txn.tag, txn.done_cycle, txn.result, expected, txn.flagged, txn.refused));
    endfunction

    // every response has had time to arrive: uncertain writes without an
    // error were performed, and missing mandatory responses are errors
    function void settle(longint cycle);
      write_info pending[$];
      pending = expect_errors;
      expect_errors.delete();
      foreach (pending[i]) begin
        if (pending[i].mandatory)
          report_error($sformatf("cycle %0d: no write error (reason %0d) for the write of TID %0d line %h taken in cycle %0d",
                                 cycle, pending[i].reasons[3] ? 3 : pending[i].reasons[2] ? 2 : 1,
                                 pending[i].tid, pending[i].addr, pending[i].cycle));
        if (pending[i].status == WRITE_UNCERTAIN)
          resolve_write(pending[i], 0, 0);
      end
      foreach (kind_pending[i])
        check_commit_kind(kind_pending[i]);
      kind_pending.delete();
      foreach (reads[i])
        report_error($sformatf("cycle %0d: no response to the read of TID %0d line %h taken in cycle %0d",
                               cycle, reads[i].tid, reads[i].addr, reads[i].cycle));
      reads.delete();
      foreach (commits[i])
        report_error($sformatf("cycle %0d: no completion for the commit of TID %0d tag %h taken in cycle %0d",
                               cycle, commits[i].tid, commits[i].tag, commits[i].cycle));
      commits.delete();
    endfunction

    function int outstanding();
      int count;
      count = reads.size() + commits.size();
      foreach (expect_errors[i])
        if (expect_errors[i].mandatory)
          count++;
      return count;
    endfunction

    function int open_count();
      int count;
      count = 0;
      for (int t = 0; t < 256; t++)
        if (state[t] != TID_IDLE)
          count++;
      return count;
    endfunction
  endclass

endpackage
