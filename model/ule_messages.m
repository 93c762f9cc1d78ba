-- each slice owns one line, so two slices give two lines and two rings
const
  REQUESTS : 5;
  TIDS : 2;
  SLICES : 2;
  EPOCHS : 4;
  VALUES : 3;
  RING : 4;
  SEQS : 8;
  INPUT_LINES : 2;
  DRAM_DEPTH : 2;
  COMMITS : 2;

  -- rules of the specification, each one switched off in its own check run
  RING_ORDER : true;
  WRAP_SWEEP : true;
  TAIL_ORDER : true;
  TAIL_SEQUENCE : true;
  RUN_BUMP : true;
  OPEN_RESERVE : true;
  REFUSED_NO_MARKER : true;
  PORT_RESET : true;
  PARKED_READ_STALL : true;

type
  tid_t : 0..TIDS-1;
  slice_t : 0..SLICES-1;
  epoch_t : 0..EPOCHS-1;
  value_t : 0..VALUES-1;
  slot_t : 0..RING-1;
  seq_t : 0..SEQS-1;
  run_t : 0..1;
  commit_index : 0..COMMITS-1;
  address_t : 0..RING;

  request_op : enum { REQ_READ, REQ_WRITE, REQ_COMMIT, REQ_ABORT, REQ_SWEEP };
  request : record
    op : request_op;
    tid : tid_t;
    epoch : epoch_t;
    value : value_t;
  end;

  tid_state : enum { IDLE, OPEN, COMMITTING };
  table_row : record
    state : tid_state;
    epoch : epoch_t;
    flagged : boolean;
    failed : boolean;
    reported : array [slice_t] of boolean;
  end;

  report : record
    op : request_op;
    tid : tid_t;
  end;

  filter_way : record
    valid : boolean;
    tid : tid_t;
    epoch : epoch_t;
  end;

  snapshot : array [commit_index] of boolean;

  entry_state : enum { ENTRY_FREE, ENTRY_READING, ENTRY_READ_DONE, ENTRY_LOGGING, ENTRY_LOGGED };
  sb_entry : record
    state : entry_state;
    tid : tid_t;
    epoch : epoch_t;
    value : value_t;
    old : value_t;
    seq : seq_t;
    blocks : snapshot;
  end;

  dram_op : enum { OLD_READ, HOST_READ, LOG_WRITE, DATA_WRITE, MARKER_WRITE };
  dram_item : record
    op : dram_op;
    slot : slot_t;
    tid : tid_t;
    epoch : epoch_t;
    value : value_t;
    expect : value_t;
    seq : seq_t;
    blocks : snapshot;
  end;

  commit_state : enum { CMT_WAITING, CMT_MARKER_OUT, CMT_MARKER_DONE };
  pending_commit : record
    op : request_op;
    tid : tid_t;
    epoch : epoch_t;
    marker : boolean;
    state : commit_state;
    seq : seq_t;
  end;

  slice_state : record
    input : array [0..INPUT_LINES-1] of request;
    inputs : 0..INPUT_LINES;
    filter : array [0..1] of filter_way;
    lru : 0..1;
    entry : sb_entry;
    read_waiting : boolean;
    read_expect : value_t;
    refused : array [tid_t] of boolean;
    reserved : 0..TIDS;
    commits : array [commit_index] of pending_commit;
    commit_count : 0..COMMITS;
    expected : array [commit_index] of report;
    expected_count : 0..COMMITS;
    head : slot_t;
    next_seq : seq_t;
    dram : array [0..DRAM_DEPTH-1] of dram_item;
    dram_count : 0..DRAM_DEPTH;
    responses : array [0..DRAM_DEPTH-1] of dram_item;
    response_count : 0..DRAM_DEPTH;
  end;

  entry_kind : enum { NO_ENTRY, UNDO_RECORD, COMMIT_MARKER };
  ring_entry : record
    kind : entry_kind;
    tid : tid_t;
    epoch : epoch_t;
    old : value_t;
    seq : seq_t;
    run : run_t;
  end;

  owner_t : record
    valid : boolean;
    tid : tid_t;
    epoch : epoch_t;
    failed : boolean;
  end;

  host_line : record
    valid : boolean;
    tid : tid_t;
    frozen : boolean;
  end;

var
  requests_left : 0..REQUESTS;
  table : array [tid_t] of table_row;
  sweeping : boolean;
  sweep_tid : tid_t;
  swept : array [slice_t] of boolean;
  slices : array [slice_t] of slice_state;

  memory : array [slice_t] of value_t;
  ring : array [slice_t] of array [slot_t] of ring_entry;
  tail : array [slice_t] of slot_t;
  tail_seq : array [slice_t] of seq_t;
  run : run_t;

  owner : array [slice_t] of owner_t;
  before : array [slice_t] of value_t;
  latest : array [slice_t] of value_t;
  record_acked : array [slice_t] of owner_t;
  host_owner : array [slice_t] of host_line;
  host_value : array [slice_t] of value_t;
  durable : array [tid_t] of boolean;
  store_refused : array [tid_t] of boolean;
  read_outstanding : boolean;
  resets_left : 0..1;

-- ring views

function used_slots(s : slice_t) : 0..RING;
begin
  return (slices[s].head + RING - tail[s]) % RING;
end;

function room(s : slice_t) : boolean;
var pending : 0..1;
begin
  pending := 0;
  if slices[s].entry.state = ENTRY_READING | slices[s].entry.state = ENTRY_READ_DONE then
    pending := 1;
  end;
  return used_slots(s) + pending + slices[s].reserved < RING - 1;
end;

-- entries that recovery accepts, counted from the tail
function live_entries(s : slice_t) : 0..RING-1;
var count : 0..RING-1;
    seq : seq_t;
    stopped : boolean;
begin
  count := 0;
  seq := tail_seq[s];
  stopped := false;
  for i := 0 to RING - 2 do
    if !stopped then
      alias e : ring[s][(tail[s] + i) % RING] do
        if e.kind = NO_ENTRY | e.run != run then
          stopped := true;
        elsif i = 0 & !TAIL_SEQUENCE then
          seq := (e.seq + 1) % SEQS;
          count := count + 1;
        elsif e.seq != seq then
          stopped := true;
        else
          seq := (seq + 1) % SEQS;
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function holds(s : slice_t; kind : entry_kind; tid : tid_t; epoch : epoch_t) : boolean;
var count : 0..RING-1;
begin
  count := live_entries(s);
  for i := 0 to RING - 2 do
    if i < count then
      alias e : ring[s][(tail[s] + i) % RING] do
        if e.kind = kind & e.tid = tid & e.epoch = epoch then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function committed(tid : tid_t; epoch : epoch_t) : boolean;
begin
  for s : slice_t do
    if !holds(s, COMMIT_MARKER, tid, epoch) then
      return false;
    end;
  end;
  return true;
end;

function held_anywhere(tid : tid_t; epoch : epoch_t) : boolean;
begin
  for s : slice_t do
    if holds(s, COMMIT_MARKER, tid, epoch) | holds(s, UNDO_RECORD, tid, epoch) then
      return true;
    end;
  end;
  return false;
end;

-- the line after recovery undoes every uncommitted record, newest first
function recovered(s : slice_t) : value_t;
var value : value_t;
    count : 0..RING-1;
begin
  value := memory[s];
  count := live_entries(s);
  for i := RING - 2 to 0 by -1 do
    if i < count then
      alias e : ring[s][(tail[s] + i) % RING] do
        if e.kind = UNDO_RECORD & !committed(e.tid, e.epoch) then
          value := e.old;
        end;
      end;
    end;
  end;
  return value;
end;

function ring_write_before(s : slice_t; seq : seq_t) : boolean;
begin
  for i := 0 to DRAM_DEPTH - 1 do
    if i < slices[s].dram_count then
      alias d : slices[s].dram[i] do
        if (d.op = LOG_WRITE | d.op = MARKER_WRITE) & (seq + SEQS - d.seq) % SEQS > 0 & (seq + SEQS - d.seq) % SEQS <= RING then
          return true;
        end;
      end;
    end;
    if i < slices[s].response_count then
      alias d : slices[s].responses[i] do
        if (d.op = LOG_WRITE | d.op = MARKER_WRITE) & (seq + SEQS - d.seq) % SEQS > 0 & (seq + SEQS - d.seq) % SEQS <= RING then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function address(d : dram_item) : address_t;
begin
  if d.op = LOG_WRITE | d.op = MARKER_WRITE then
    return d.slot;
  end;
  return RING;
end;

function blocked(s : slice_t; c : commit_index) : boolean;
begin
  if slices[s].entry.state != ENTRY_FREE & slices[s].entry.blocks[c] then
    return true;
  end;
  for i := 0 to DRAM_DEPTH - 1 do
    if i < slices[s].dram_count & slices[s].dram[i].blocks[c] then
      return true;
    end;
    if i < slices[s].response_count & slices[s].responses[i].blocks[c] then
      return true;
    end;
  end;
  return false;
end;

function writes_of(s : slice_t; tid : tid_t; epoch : epoch_t) : boolean;
begin
  alias e : slices[s].entry do
    if e.state != ENTRY_FREE & e.tid = tid & e.epoch = epoch then
      return true;
    end;
  end;
  for i := 0 to DRAM_DEPTH - 1 do
    if i < slices[s].dram_count & slices[s].dram[i].op = DATA_WRITE
       & slices[s].dram[i].tid = tid & slices[s].dram[i].epoch = epoch then
      return true;
    end;
    if i < slices[s].response_count & slices[s].responses[i].op = DATA_WRITE
       & slices[s].responses[i].tid = tid & slices[s].responses[i].epoch = epoch then
      return true;
    end;
  end;
  return false;
end;

function quiet() : boolean;
begin
  if read_outstanding | sweeping then
    return false;
  end;
  for t : tid_t do
    if table[t].state = COMMITTING then
      return false;
    end;
  end;
  for s : slice_t do
    if slices[s].inputs > 0 | slices[s].commit_count > 0 | slices[s].dram_count > 0
       | slices[s].response_count > 0 | slices[s].entry.state != ENTRY_FREE | slices[s].read_waiting then
      return false;
    end;
  end;
  return true;
end;

-- queues

procedure push_input(s : slice_t; op : request_op; tid : tid_t; epoch : epoch_t);
begin
  alias q : slices[s] do
    q.input[q.inputs].op := op;
    q.input[q.inputs].tid := tid;
    q.input[q.inputs].epoch := epoch;
    q.inputs := q.inputs + 1;
    if op = REQ_COMMIT | op = REQ_ABORT | op = REQ_SWEEP then
      q.expected[q.expected_count].op := op;
      q.expected[q.expected_count].tid := tid;
      q.expected_count := q.expected_count + 1;
    end;
  end;
end;

procedure pop_input(s : slice_t);
begin
  alias q : slices[s] do
    for i := 0 to INPUT_LINES - 2 do
      q.input[i] := q.input[i + 1];
    end;
    undefine q.input[INPUT_LINES - 1];
    q.inputs := q.inputs - 1;
  end;
end;

procedure push_dram(s : slice_t; op : dram_op; tid : tid_t; epoch : epoch_t);
begin
  alias d : slices[s].dram[slices[s].dram_count] do
    d.op := op;
    d.tid := tid;
    d.epoch := epoch;
    for c : commit_index do
      d.blocks[c] := false;
    end;
  end;
  slices[s].dram_count := slices[s].dram_count + 1;
end;

procedure pop_commit(s : slice_t);
begin
  alias q : slices[s] do
    for i := 0 to COMMITS - 2 do
      q.commits[i] := q.commits[i + 1];
      q.expected[i] := q.expected[i + 1];
    end;
    undefine q.commits[COMMITS - 1];
    undefine q.expected[COMMITS - 1];
    q.commit_count := q.commit_count - 1;
    q.expected_count := q.expected_count - 1;
    if q.entry.state != ENTRY_FREE then
      for c := 0 to COMMITS - 2 do
        q.entry.blocks[c] := q.entry.blocks[c + 1];
      end;
      q.entry.blocks[COMMITS - 1] := false;
    end;
    for i := 0 to DRAM_DEPTH - 1 do
      if i < q.dram_count then
        for c := 0 to COMMITS - 2 do
          q.dram[i].blocks[c] := q.dram[i].blocks[c + 1];
        end;
        q.dram[i].blocks[COMMITS - 1] := false;
      end;
      if i < q.response_count then
        for c := 0 to COMMITS - 2 do
          q.responses[i].blocks[c] := q.responses[i].blocks[c + 1];
        end;
        q.responses[i].blocks[COMMITS - 1] := false;
      end;
    end;
  end;
end;

procedure report_to_top(s : slice_t; op : request_op; tid : tid_t; failed : boolean);
begin
  alias x : slices[s].expected[0] do
    if slices[s].expected_count = 0 | x.op != op | x.tid != tid then
      error "report out of order";
    end;
  end;
  if op = REQ_SWEEP then
    if !sweeping | swept[s] then
      error "unexpected sweep report";
    end;
    swept[s] := true;
  else
    alias row : table[tid] do
      if row.state != COMMITTING | row.reported[s] then
        error "unexpected commit report";
      end;
      row.reported[s] := true;
      if failed then
        row.failed := true;
      end;
    end;
  end;
  pop_commit(s);
end;

procedure clear_slice(s : slice_t);
begin
  undefine slices[s];
  alias q : slices[s] do
    q.inputs := 0;
    for w := 0 to 1 do
      q.filter[w].valid := false;
    end;
    q.lru := 0;
    q.entry.state := ENTRY_FREE;
    q.read_waiting := false;
    for t : tid_t do
      q.refused[t] := false;
    end;
    q.reserved := 0;
    q.commit_count := 0;
    q.expected_count := 0;
    q.head := 0;
    q.next_seq := 0;
    q.dram_count := 0;
    q.response_count := 0;
  end;
end;

procedure clear_top();
begin
  for t : tid_t do
    undefine table[t];
    table[t].state := IDLE;
    table[t].epoch := 0;
    table[t].flagged := false;
    durable[t] := false;
    store_refused[t] := false;
  end;
  sweeping := false;
  undefine sweep_tid;
  undefine swept;
  read_outstanding := false;
end;

-- completion at the top, with the host's view of it

procedure complete(t : tid_t; ok : boolean);
begin
  for l : slice_t do
    if host_owner[l].valid & host_owner[l].tid = t then
      if ok then
        undefine host_owner[l];
        host_owner[l].valid := false;
      else
        host_owner[l].frozen := true;
      end;
    end;
  end;
end;

startstate
begin
  clear_top();
  for s : slice_t do
    clear_slice(s);
    memory[s] := 0;
    for r : slot_t do
      undefine ring[s][r];
      ring[s][r].kind := NO_ENTRY;
    end;
    tail[s] := 0;
    tail_seq[s] := 0;
    undefine owner[s];
    owner[s].valid := false;
    before[s] := 0;
    latest[s] := 0;
    undefine record_acked[s];
    record_acked[s].valid := false;
    undefine host_owner[s];
    host_owner[s].valid := false;
    host_value[s] := 0;
  end;
  run := 0;
  resets_left := 1;
  requests_left := REQUESTS;

  -- tid 0 is one commit short of an epoch wrap, and its line 0 entry from four epochs ago is still in the filter
  table[0].epoch := EPOCHS - 1;
  slices[0].filter[0].valid := true;
  slices[0].filter[0].tid := 0;
  slices[0].filter[0].epoch := 0;
  slices[0].lru := 1;
end;

-- host and top

ruleset t : tid_t; l : slice_t do
  rule "host write"
    requests_left > 0 & slices[l].inputs < INPUT_LINES
    & (!host_owner[l].valid | (host_owner[l].tid = t & !host_owner[l].frozen))
    & !(table[t].state = IDLE & held_anywhere(t, table[t].epoch))
  ==>
  var open_ok : boolean;
  begin
    requests_left := requests_left - 1;
    host_value[l] := (host_value[l] + 1) % VALUES;
    host_owner[l].valid := true;
    host_owner[l].tid := t;
    host_owner[l].frozen := false;
    alias row : table[t] do
      if row.state = IDLE then
        open_ok := true;
        for s : slice_t do
          if OPEN_RESERVE & !room(s) then
            open_ok := false;
          end;
        end;
        if open_ok then
          row.state := OPEN;
          row.failed := false;
          for s : slice_t do
            row.reported[s] := false;
            if OPEN_RESERVE then
              slices[s].reserved := slices[s].reserved + 1;
            end;
          end;
        else
          row.flagged := true;
        end;
      end;
      if row.state = OPEN then
        push_input(l, REQ_WRITE, t, row.epoch);
        slices[l].input[slices[l].inputs - 1].value := host_value[l];
      end;
    end;
  end;
end;

ruleset l : slice_t do
  rule "host read"
    requests_left > 0 & !read_outstanding & slices[l].inputs < INPUT_LINES
  ==>
  begin
    requests_left := requests_left - 1;
    read_outstanding := true;
    push_input(l, REQ_READ, 0, 0);
    undefine slices[l].input[slices[l].inputs - 1].epoch;
  end;
end;

ruleset t : tid_t do
  rule "host commit"
    requests_left > 0
    & (table[t].state != OPEN | forall s : slice_t do slices[s].inputs < INPUT_LINES & slices[s].expected_count < COMMITS end)
  ==>
  begin
    requests_left := requests_left - 1;
    alias row : table[t] do
      if row.state = IDLE then
        complete(t, !row.flagged);
        row.flagged := false;
      elsif row.state = OPEN then
        row.state := COMMITTING;
        for s : slice_t do
          if row.flagged then
            push_input(s, REQ_ABORT, t, row.epoch);
          else
            push_input(s, REQ_COMMIT, t, row.epoch);
          end;
        end;
      end;
    end;
  end;

  rule "top completes commit"
    table[t].state = COMMITTING
    & forall s : slice_t do table[t].reported[s] end
    & (!WRAP_SWEEP | table[t].epoch != EPOCHS - 1 | (sweeping & sweep_tid = t & forall s : slice_t do swept[s] end))
  ==>
  var ok : boolean;
      next : epoch_t;
  begin
    alias row : table[t] do
      ok := !row.failed & !row.flagged;
      if ok & !durable[t] then
        error "commit done before every marker is persistent";
      end;
      if !ok & durable[t] then
        error "failed commit is committed in every ring";
      end;
      if ok & store_refused[t] then
        error "transaction with a refused store committed";
      end;
      durable[t] := false;
      store_refused[t] := false;
      for l : slice_t do
        if owner[l].valid & owner[l].tid = t & owner[l].epoch = row.epoch then
          if ok then
            undefine owner[l];
            owner[l].valid := false;
          else
            owner[l].failed := true;
          end;
        end;
        if record_acked[l].valid & record_acked[l].tid = t & record_acked[l].epoch = row.epoch then
          undefine record_acked[l];
          record_acked[l].valid := false;
        end;
      end;
      complete(t, ok);
      next := (row.epoch + 1) % EPOCHS;
      undefine row;
      row.state := IDLE;
      row.epoch := next;
      row.flagged := false;
      if sweeping & sweep_tid = t then
        sweeping := false;
        undefine sweep_tid;
        undefine swept;
      end;
    end;
  end;

  rule "top sends wrap sweep"
    WRAP_SWEEP & table[t].state = COMMITTING & table[t].epoch = EPOCHS - 1 & !sweeping
    & forall s : slice_t do table[t].reported[s] & slices[s].inputs < INPUT_LINES & slices[s].expected_count < COMMITS end
  ==>
  begin
    sweeping := true;
    sweep_tid := t;
    for s : slice_t do
      swept[s] := false;
      push_input(s, REQ_SWEEP, 0, 0);
      undefine slices[s].input[slices[s].inputs - 1].epoch;
    end;
  end;
end;

-- slice decision, in request order

ruleset s : slice_t do
  rule "slice decides"
    slices[s].inputs > 0
  ==>
  var hit : boolean;
      way : 0..1;
  begin
    alias q : slices[s]; r : slices[s].input[0]; e : slices[s].entry do
      switch r.op
      case REQ_WRITE:
        hit := false;
        for w := 0 to 1 do
          if q.filter[w].valid & q.filter[w].tid = r.tid & q.filter[w].epoch = r.epoch then
            hit := true;
          end;
        end;
        if e.state != ENTRY_FREE & (e.tid != r.tid | e.epoch != r.epoch) then
          error "two transactions on one pending line";
        end;
        if e.state != ENTRY_FREE then
          if !PARKED_READ_STALL | !q.read_waiting then
            e.value := r.value;
            latest[s] := r.value;
            pop_input(s);
          end;
        elsif hit then
          if q.dram_count < DRAM_DEPTH then
            push_dram(s, DATA_WRITE, r.tid, r.epoch);
            q.dram[q.dram_count - 1].value := r.value;
            latest[s] := r.value;
            pop_input(s);
          end;
        elsif room(s) then
          if q.dram_count < DRAM_DEPTH then
            e.state := ENTRY_READING;
            e.tid := r.tid;
            e.epoch := r.epoch;
            e.value := r.value;
            for c : commit_index do
              e.blocks[c] := false;
            end;
            way := q.lru;
            q.filter[way].valid := true;
            q.filter[way].tid := r.tid;
            q.filter[way].epoch := r.epoch;
            q.lru := 1 - way;
            push_dram(s, OLD_READ, r.tid, r.epoch);
            if !owner[s].valid | owner[s].tid != r.tid | owner[s].epoch != r.epoch then
              if owner[s].valid then
                error "line written by a second transaction";
              end;
              owner[s].valid := true;
              owner[s].tid := r.tid;
              owner[s].epoch := r.epoch;
              owner[s].failed := false;
              before[s] := latest[s];
            end;
            latest[s] := r.value;
            pop_input(s);
          end;
        else
          q.refused[r.tid] := true;
          store_refused[r.tid] := true;
          pop_input(s);
        end;

      case REQ_READ:
        if e.state != ENTRY_FREE then
          if !q.read_waiting then
            q.read_waiting := true;
            q.read_expect := latest[s];
            pop_input(s);
          end;
        elsif q.dram_count < DRAM_DEPTH then
          push_dram(s, HOST_READ, 0, 0);
          undefine q.dram[q.dram_count - 1].epoch;
          q.dram[q.dram_count - 1].expect := latest[s];
          pop_input(s);
        end;

      case REQ_COMMIT, REQ_ABORT:
        if q.commit_count < COMMITS then
          alias c : q.commits[q.commit_count] do
            c.op := r.op;
            c.tid := r.tid;
            c.epoch := r.epoch;
            c.marker := r.op = REQ_COMMIT & (!REFUSED_NO_MARKER | !q.refused[r.tid]);
            c.state := CMT_WAITING;
            if !c.marker & OPEN_RESERVE then
              q.reserved := q.reserved - 1;
            end;
          end;
          if e.state != ENTRY_FREE then
            e.blocks[q.commit_count] := true;
          end;
          for i := 0 to DRAM_DEPTH - 1 do
            if i < q.dram_count & q.dram[i].op = DATA_WRITE then
              q.dram[i].blocks[q.commit_count] := true;
            end;
            if i < q.response_count & q.responses[i].op = DATA_WRITE then
              q.responses[i].blocks[q.commit_count] := true;
            end;
          end;
          q.refused[r.tid] := false;
          q.commit_count := q.commit_count + 1;
          pop_input(s);
        end;

      case REQ_SWEEP:
        if q.commit_count < COMMITS then
          for w := 0 to 1 do
            undefine q.filter[w];
            q.filter[w].valid := false;
          end;
          q.commits[q.commit_count].op := REQ_SWEEP;
          q.commits[q.commit_count].tid := 0;
          q.commits[q.commit_count].marker := false;
          q.commits[q.commit_count].state := CMT_WAITING;
          q.commit_count := q.commit_count + 1;
          pop_input(s);
        end;
      end;
    end;
  end;

  rule "slice writes log record"
    slices[s].entry.state = ENTRY_READ_DONE & slices[s].dram_count < DRAM_DEPTH
  ==>
  begin
    alias q : slices[s]; e : slices[s].entry do
      if used_slots(s) >= RING - 1 then
        error "record admitted without ring room";
      end;
      push_dram(s, LOG_WRITE, e.tid, e.epoch);
      alias d : q.dram[q.dram_count - 1] do
        d.slot := q.head;
        d.value := e.old;
        d.seq := q.next_seq;
      end;
      e.seq := q.next_seq;
      q.head := (q.head + 1) % RING;
      q.next_seq := (q.next_seq + 1) % SEQS;
      e.state := ENTRY_LOGGING;
    end;
  end;

  rule "slice releases data write"
    slices[s].entry.state = ENTRY_LOGGED & slices[s].dram_count < DRAM_DEPTH
    & (!RING_ORDER | !ring_write_before(s, slices[s].entry.seq))
    & (!slices[s].read_waiting | slices[s].dram_count < DRAM_DEPTH - 1)
  ==>
  begin
    alias q : slices[s]; e : slices[s].entry do
      push_dram(s, DATA_WRITE, e.tid, e.epoch);
      q.dram[q.dram_count - 1].value := e.value;
      q.dram[q.dram_count - 1].blocks := e.blocks;
      undefine e;
      e.state := ENTRY_FREE;
      if q.read_waiting then
        push_dram(s, HOST_READ, 0, 0);
        undefine q.dram[q.dram_count - 1].epoch;
        q.dram[q.dram_count - 1].expect := q.read_expect;
        q.read_waiting := false;
        undefine q.read_expect;
      end;
    end;
  end;

  ruleset c : commit_index do
    rule "slice writes marker"
      c < slices[s].commit_count & slices[s].commits[c].marker & slices[s].commits[c].state = CMT_WAITING
      & !blocked(s, c) & slices[s].dram_count < DRAM_DEPTH
      & (OPEN_RESERVE | used_slots(s) < RING - 1)
    ==>
    begin
      alias q : slices[s]; m : slices[s].commits[c] do
        if writes_of(s, m.tid, m.epoch) then
          error "marker before the transaction's writes are acknowledged";
        end;
        if used_slots(s) >= RING - 1 then
          error "marker without ring room";
        end;
        push_dram(s, MARKER_WRITE, m.tid, m.epoch);
        alias d : q.dram[q.dram_count - 1] do
          d.slot := q.head;
          d.seq := q.next_seq;
          undefine d.value;
        end;
        m.seq := q.next_seq;
        q.head := (q.head + 1) % RING;
        q.next_seq := (q.next_seq + 1) % SEQS;
        if OPEN_RESERVE then
          q.reserved := q.reserved - 1;
        end;
        m.state := CMT_MARKER_OUT;
      end;
    end;
  end;

  rule "slice reports"
    slices[s].commit_count > 0
    & (slices[s].commits[0].op = REQ_SWEEP
       | (slices[s].commits[0].marker & slices[s].commits[0].state = CMT_MARKER_DONE
          & (!RING_ORDER | !ring_write_before(s, slices[s].commits[0].seq)))
       | (!slices[s].commits[0].marker & !blocked(s, 0)))
  ==>
  begin
    alias m : slices[s].commits[0] do
      report_to_top(s, m.op, m.tid, !m.marker);
    end;
  end;

-- DRAM controller, any order except per address

  ruleset i : 0..DRAM_DEPTH-1 do
    rule "dram performs"
      i < slices[s].dram_count & slices[s].response_count < DRAM_DEPTH
      & forall j : 0..DRAM_DEPTH-1 do j >= i | address(slices[s].dram[j]) != address(slices[s].dram[i]) end
    ==>
    begin
      alias q : slices[s]; d : slices[s].dram[i] do
        switch d.op
        case OLD_READ, HOST_READ:
          d.value := memory[s];
        case DATA_WRITE:
          if !record_acked[s].valid | record_acked[s].tid != d.tid | record_acked[s].epoch != d.epoch then
            error "line written in place before its undo record is acknowledged";
          end;
          memory[s] := d.value;
        case LOG_WRITE:
          ring[s][d.slot].kind := UNDO_RECORD;
          ring[s][d.slot].tid := d.tid;
          ring[s][d.slot].epoch := d.epoch;
          ring[s][d.slot].old := d.value;
          ring[s][d.slot].seq := d.seq;
          ring[s][d.slot].run := run;
        case MARKER_WRITE:
          ring[s][d.slot].kind := COMMIT_MARKER;
          ring[s][d.slot].tid := d.tid;
          ring[s][d.slot].epoch := d.epoch;
          undefine ring[s][d.slot].old;
          ring[s][d.slot].seq := d.seq;
          ring[s][d.slot].run := run;
        end;
        for t : tid_t do
          if table[t].state = COMMITTING & committed(t, table[t].epoch) then
            durable[t] := true;
          end;
        end;
        q.responses[q.response_count] := d;
        q.response_count := q.response_count + 1;
        for j := 0 to DRAM_DEPTH - 2 do
          if j >= i then
            q.dram[j] := q.dram[j + 1];
          end;
        end;
        undefine q.dram[DRAM_DEPTH - 1];
        q.dram_count := q.dram_count - 1;
      end;
    end;
  end;

  rule "dram response reaches slice"
    slices[s].response_count > 0
  ==>
  var found : boolean;
  begin
    alias q : slices[s]; d : slices[s].responses[0]; e : slices[s].entry do
      switch d.op
      case OLD_READ:
        if e.state != ENTRY_READING | e.tid != d.tid | e.epoch != d.epoch then
          error "unexpected old-line data";
        end;
        e.old := d.value;
        e.state := ENTRY_READ_DONE;
      case HOST_READ:
        if !read_outstanding then
          error "unexpected read data";
        end;
        if d.value != d.expect then
          error "read returned a stale line";
        end;
        read_outstanding := false;
      case LOG_WRITE:
        if e.state != ENTRY_LOGGING | e.tid != d.tid | e.epoch != d.epoch then
          error "unexpected log acknowledgement";
        end;
        e.state := ENTRY_LOGGED;
        record_acked[s].valid := true;
        record_acked[s].tid := d.tid;
        record_acked[s].epoch := d.epoch;
        record_acked[s].failed := false;
      case DATA_WRITE:
      case MARKER_WRITE:
        found := false;
        for c : commit_index do
          if !found & c < q.commit_count & q.commits[c].state = CMT_MARKER_OUT
             & q.commits[c].tid = d.tid & q.commits[c].epoch = d.epoch then
            q.commits[c].state := CMT_MARKER_DONE;
            found := true;
          end;
        end;
        if !found then
          error "unexpected marker acknowledgement";
        end;
      end;
      for j := 0 to DRAM_DEPTH - 2 do
        q.responses[j] := q.responses[j + 1];
      end;
      undefine q.responses[DRAM_DEPTH - 1];
      q.response_count := q.response_count - 1;
    end;
  end;

-- software

  rule "software retires tail entry"
    live_entries(s) > 0
    & committed(ring[s][tail[s]].tid, ring[s][tail[s]].epoch)
    & (!TAIL_ORDER | ring[s][tail[s]].kind = UNDO_RECORD
       | forall r : slice_t do !holds(r, UNDO_RECORD, ring[s][tail[s]].tid, ring[s][tail[s]].epoch) end)
  ==>
  begin
    tail[s] := (tail[s] + 1) % RING;
    tail_seq[s] := (tail_seq[s] + 1) % SEQS;
  end;
end;

-- core reset: the port drops everything owed, then software recovers and restarts logging

rule "core reset and recovery"
  resets_left > 0
==>
var value : array [slice_t] of value_t;
    owed : array [slice_t] of slice_state;
begin
  resets_left := 0;
  for s : slice_t do
    value[s] := recovered(s);
    owed[s] := slices[s];
  end;
  for s : slice_t do
    memory[s] := value[s];
    before[s] := memory[s];
    latest[s] := memory[s];
    host_value[s] := memory[s];
    undefine owner[s];
    owner[s].valid := false;
    undefine record_acked[s];
    record_acked[s].valid := false;
    undefine host_owner[s];
    host_owner[s].valid := false;
    clear_slice(s);
    if !PORT_RESET then
      slices[s].dram := owed[s].dram;
      slices[s].dram_count := owed[s].dram_count;
      slices[s].responses := owed[s].responses;
      slices[s].response_count := owed[s].response_count;
    end;
    tail[s] := 0;
    tail_seq[s] := 0;
  end;
  clear_top();
  if RUN_BUMP then
    run := 1 - run;
  end;
end;

-- power may fail in any state: recovery must leave every transaction whole or absent

invariant "whole or absent after recovery"
  forall l : slice_t do
    owner[l].valid
      ? (owner[l].failed | !durable[owner[l].tid]
           ? recovered(l) = before[l]
           : recovered(l) = latest[l])
      : recovered(l) = latest[l]
  end;

liveness "pending work drains" quiet();

cover "store refused for ring room" exists t : tid_t do store_refused[t] end;

cover "open refused for marker room" exists t : tid_t do table[t].flagged end;
