-- one slice, cycle by cycle; both lines fall in the one filter set
const
  REQUESTS : 4;
  LINES : 2;
  TIDS : 2;
  ENTRIES : 2;
  EPOCHS : 4;
  VALUES : 3;
  INPUT_LINES : 2;
  ISSUE_DEPTH : 2;
  DRAM_DEPTH : 2;
  COMMITS : 2;
  RING_WRITES : 3;

  -- rules of the specification, each one switched off in its own check run
  MERGE_LOCK : true;
  PARKED_READ_STALL : true;
  WAIT_UNTIL_FREED : true;
  WRAP_SWEEP : true;

type
  line_t : 0..LINES-1;
  tid_t : 0..TIDS-1;
  entry_t : 0..ENTRIES-1;
  epoch_t : 0..EPOCHS-1;
  value_t : 0..VALUES-1;
  half_t : 0..1;
  commit_index : 0..COMMITS-1;

  line_data : record
    value : array [half_t] of value_t;
    strobe : array [half_t] of boolean;
  end;

  snapshot : array [commit_index] of boolean;

  request_op : enum { REQ_READ, REQ_WRITE, REQ_COMMIT, REQ_SWEEP };
  request : record
    op : request_op;
    line : line_t;
    tid : tid_t;
    epoch : epoch_t;
    data : line_data;
  end;

  decision_stage : record
    valid : boolean;
    looked_up : boolean;
    hit : boolean;
    request : request;
  end;

  filter_way : record
    valid : boolean;
    line : line_t;
    tid : tid_t;
    epoch : epoch_t;
  end;

  entry_state : enum { ENTRY_FREE, ENTRY_READING, ENTRY_RECORD, ENTRY_LOGGING, ENTRY_LOGGED, ENTRY_WRITING };
  sb_entry : record
    state : entry_state;
    line : line_t;
    tid : tid_t;
    epoch : epoch_t;
    hold : line_data;
    old_expect : array [half_t] of value_t;
    merging : 0..2;
    merge : line_data;
    blocks : snapshot;
  end;

  issue_op : enum { HOST_READ, OLD_READ, REPEAT_WRITE };
  issue_item : record
    op : issue_op;
    line : line_t;
    tid : tid_t;
    epoch : epoch_t;
    entry : entry_t;
    data : line_data;
    expect : array [half_t] of value_t;
    blocks : snapshot;
  end;

  dram_op : enum { DRAM_HOST_READ, DRAM_OLD_READ, DRAM_LOG, DRAM_DATA, DRAM_MARKER };
  dram_item : record
    op : dram_op;
    line : line_t;
    tid : tid_t;
    epoch : epoch_t;
    entry : entry_t;
    data : line_data;
    expect : array [half_t] of value_t;
    blocks : snapshot;
  end;

  source : enum { IDLE_PORT, FROM_ISSUE, FROM_LOG, FROM_DATA, FROM_MARKER };
  burst : record
    source : source;
    beat : 0..2;
    entry : entry_t;
    commit : commit_index;
    item : issue_item;
  end;

  commit_state : enum { CMT_WAITING, CMT_MARKER_OUT, CMT_MARKER_DONE };
  pending_commit : record
    op : request_op;
    tid : tid_t;
    epoch : epoch_t;
    state : commit_state;
  end;

  ring_write : record
    marker : boolean;
    entry : entry_t;
    tid : tid_t;
    epoch : epoch_t;
    acked : boolean;
  end;

  tid_state : enum { IDLE, OPEN, COMMITTING };
  table_row : record
    state : tid_state;
    epoch : epoch_t;
  end;

var
  requests_left : 0..REQUESTS;
  input : array [0..INPUT_LINES-1] of request;
  inputs : 0..INPUT_LINES;
  decide : decision_stage;
  input_stall : 0..2;
  filter : array [0..1] of filter_way;
  lru : 0..1;
  entries : array [entry_t] of sb_entry;
  issue : array [0..ISSUE_DEPTH-1] of issue_item;
  issue_count : 0..ISSUE_DEPTH;
  parked : boolean;
  parked_entry : entry_t;
  parked_line : line_t;
  parked_expect : array [half_t] of value_t;
  parked_released : boolean;
  log_queue : array [entry_t] of entry_t;
  log_count : 0..ENTRIES;
  data_queue : array [entry_t] of entry_t;
  data_count : 0..ENTRIES;
  port : burst;
  commits : array [commit_index] of pending_commit;
  commit_count : 0..COMMITS;
  ring : array [0..RING_WRITES-1] of ring_write;
  ring_count : 0..RING_WRITES;

  dram : array [0..DRAM_DEPTH-1] of dram_item;
  dram_count : 0..DRAM_DEPTH;
  read_return : boolean;
  read_item : dram_item;
  ack_return : boolean;
  ack_item : dram_item;
  memory : array [line_t] of array [half_t] of value_t;

  table : array [tid_t] of table_row;
  sweep_owed : boolean;
  sweep_pending : boolean;
  sweep_tid : tid_t;
  offer : boolean;
  offer_request : request;
  host_value : value_t;
  read_outstanding : boolean;

  latest : array [line_t] of array [half_t] of value_t;
  logged : array [line_t] of array [tid_t] of boolean;
  logged_epoch : array [line_t] of array [tid_t] of epoch_t;

-- views

function match(line : line_t) : 0..ENTRIES;
begin
  for k : entry_t do
    if entries[k].state != ENTRY_FREE & entries[k].line = line then
      return k;
    end;
  end;
  return ENTRIES;
end;

function free_entry() : 0..ENTRIES;
begin
  for k : entry_t do
    if entries[k].state = ENTRY_FREE then
      return k;
    end;
  end;
  return ENTRIES;
end;

function filter_hit(line : line_t; tid : tid_t; epoch : epoch_t) : boolean;
begin
  for w := 0 to 1 do
    if filter[w].valid & filter[w].line = line & filter[w].tid = tid & filter[w].epoch = epoch then
      return true;
    end;
  end;
  return false;
end;

function blocked(c : commit_index) : boolean;
begin
  for k : entry_t do
    if entries[k].state != ENTRY_FREE & entries[k].blocks[c] then
      return true;
    end;
  end;
  for i := 0 to ISSUE_DEPTH - 1 do
    if i < issue_count & issue[i].blocks[c] then
      return true;
    end;
  end;
  for i := 0 to DRAM_DEPTH - 1 do
    if i < dram_count & dram[i].blocks[c] then
      return true;
    end;
  end;
  if ack_return & ack_item.blocks[c] then
    return true;
  end;
  if port.source = FROM_ISSUE & port.item.blocks[c] then
    return true;
  end;
  return false;
end;

function writes_of(tid : tid_t; epoch : epoch_t) : boolean;
begin
  for k : entry_t do
    if entries[k].state != ENTRY_FREE & entries[k].tid = tid & entries[k].epoch = epoch then
      return true;
    end;
  end;
  for i := 0 to ISSUE_DEPTH - 1 do
    if i < issue_count & issue[i].op = REPEAT_WRITE & issue[i].tid = tid & issue[i].epoch = epoch then
      return true;
    end;
  end;
  for i := 0 to DRAM_DEPTH - 1 do
    if i < dram_count & dram[i].op = DRAM_DATA & dram[i].tid = tid & dram[i].epoch = epoch then
      return true;
    end;
  end;
  if ack_return & ack_item.op = DRAM_DATA & ack_item.tid = tid & ack_item.epoch = epoch then
    return true;
  end;
  if port.source = FROM_ISSUE & port.item.op = REPEAT_WRITE & port.item.tid = tid & port.item.epoch = epoch then
    return true;
  end;
  return false;
end;

function quiet() : boolean;
begin
  return inputs = 0 & !decide.valid & !offer & !sweep_owed & !sweep_pending & issue_count = 0 & !parked
    & log_count = 0 & data_count = 0 & port.source = IDLE_PORT & commit_count = 0
    & ring_count = 0 & dram_count = 0 & !read_return & !ack_return & !read_outstanding
    & forall k : entry_t do entries[k].state = ENTRY_FREE end
    & forall t : tid_t do table[t].state != COMMITTING end;
end;

-- queues

procedure push_issue(op : issue_op; r : request);
begin
  alias i : issue[issue_count] do
    i.op := op;
    i.line := r.line;
    for c : commit_index do
      i.blocks[c] := false;
    end;
    if op != HOST_READ then
      i.tid := r.tid;
      i.epoch := r.epoch;
    end;
  end;
  issue_count := issue_count + 1;
end;

procedure pop_issue();
begin
  for i := 0 to ISSUE_DEPTH - 2 do
    issue[i] := issue[i + 1];
  end;
  undefine issue[ISSUE_DEPTH - 1];
  issue_count := issue_count - 1;
end;

procedure push_dram(op : dram_op; line : line_t; tid : tid_t; epoch : epoch_t);
begin
  if dram_count = DRAM_DEPTH then
    error "dram request port overrun";
  end;
  alias d : dram[dram_count] do
    d.op := op;
    d.line := line;
    d.tid := tid;
    d.epoch := epoch;
    for c : commit_index do
      d.blocks[c] := false;
    end;
  end;
  dram_count := dram_count + 1;
end;

procedure shift_blocks(var b : snapshot);
begin
  for c := 0 to COMMITS - 2 do
    b[c] := b[c + 1];
  end;
  b[COMMITS - 1] := false;
end;

procedure pop_commit();
begin
  for c := 0 to COMMITS - 2 do
    commits[c] := commits[c + 1];
  end;
  undefine commits[COMMITS - 1];
  commit_count := commit_count - 1;
  for k : entry_t do
    if entries[k].state != ENTRY_FREE then
      shift_blocks(entries[k].blocks);
    end;
  end;
  for i := 0 to ISSUE_DEPTH - 1 do
    if i < issue_count then
      shift_blocks(issue[i].blocks);
    end;
  end;
  for i := 0 to DRAM_DEPTH - 1 do
    if i < dram_count then
      shift_blocks(dram[i].blocks);
    end;
  end;
  if ack_return then
    shift_blocks(ack_item.blocks);
  end;
  if port.source = FROM_ISSUE then
    shift_blocks(port.item.blocks);
  end;
end;

procedure write_half(var d : line_data; h : half_t; from : line_data);
begin
  if from.strobe[h] then
    d.value[h] := from.value[h];
    d.strobe[h] := true;
  end;
end;

procedure free_entry_at(k : entry_t);
begin
  undefine entries[k];
  entries[k].state := ENTRY_FREE;
  if parked & parked_entry = k then
    parked_released := true;
  end;
end;

-- one beat on the DRAM request port

procedure send_beat();
var k : entry_t;
begin
  switch port.source
  case FROM_ISSUE:
    alias i : port.item do
      if i.op = REPEAT_WRITE & port.beat = 0 then
        port.beat := 1;
      else
        switch i.op
        case HOST_READ:
          push_dram(DRAM_HOST_READ, i.line, 0, 0);
          dram[dram_count - 1].expect := i.expect;
        case OLD_READ:
          push_dram(DRAM_OLD_READ, i.line, i.tid, i.epoch);
          dram[dram_count - 1].entry := i.entry;
        case REPEAT_WRITE:
          if !logged[i.line][i.tid] | logged_epoch[i.line][i.tid] != i.epoch then
            error "repeat store written in place without an acknowledged undo record";
          end;
          push_dram(DRAM_DATA, i.line, i.tid, i.epoch);
          dram[dram_count - 1].data := i.data;
          dram[dram_count - 1].blocks := i.blocks;
        end;
        undefine port;
        port.source := IDLE_PORT;
      end;
    end;
  case FROM_LOG:
    if port.beat < 2 then
      port.beat := port.beat + 1;
    else
      k := port.entry;
      push_dram(DRAM_LOG, entries[k].line, entries[k].tid, entries[k].epoch);
      dram[dram_count - 1].entry := k;
      ring[ring_count].marker := false;
      ring[ring_count].entry := k;
      ring[ring_count].tid := entries[k].tid;
      ring[ring_count].epoch := entries[k].epoch;
      ring[ring_count].acked := false;
      ring_count := ring_count + 1;
      entries[k].state := ENTRY_LOGGING;
      undefine port;
      port.source := IDLE_PORT;
    end;
  case FROM_DATA:
    k := port.entry;
    if MERGE_LOCK & entries[k].merging > 0 then
      error "entry data write read a hold slot under a merge";
    end;
    if port.beat = 0 then
      port.item.data.strobe[0] := entries[k].hold.strobe[0];
      if entries[k].hold.strobe[0] then
        port.item.data.value[0] := entries[k].hold.value[0];
      end;
      port.beat := 1;
    else
      port.item.data.strobe[1] := entries[k].hold.strobe[1];
      if entries[k].hold.strobe[1] then
        port.item.data.value[1] := entries[k].hold.value[1];
      end;
      if !logged[entries[k].line][entries[k].tid] | logged_epoch[entries[k].line][entries[k].tid] != entries[k].epoch then
        error "line written in place before its undo record is acknowledged";
      end;
      push_dram(DRAM_DATA, entries[k].line, entries[k].tid, entries[k].epoch);
      dram[dram_count - 1].data := port.item.data;
      dram[dram_count - 1].blocks := entries[k].blocks;
      undefine port;
      port.source := IDLE_PORT;
      free_entry_at(k);
    end;
  case FROM_MARKER:
    alias m : commits[port.commit] do
      if writes_of(m.tid, m.epoch) then
        error "marker before the transaction's writes are acknowledged";
      end;
      push_dram(DRAM_MARKER, 0, m.tid, m.epoch);
      undefine dram[dram_count - 1].line;
      ring[ring_count].marker := true;
      ring[ring_count].tid := m.tid;
      ring[ring_count].epoch := m.epoch;
      ring[ring_count].acked := false;
      ring_count := ring_count + 1;
      m.state := CMT_MARKER_OUT;
    end;
    undefine port;
    port.source := IDLE_PORT;
  end;
end;

function source_ready(s : source) : boolean;
begin
  switch s
  case IDLE_PORT:
    return true;
  case FROM_ISSUE:
    return issue_count > 0 & dram_count < DRAM_DEPTH;
  case FROM_LOG:
    return log_count > 0 & ring_count < RING_WRITES & dram_count < DRAM_DEPTH;
  case FROM_DATA:
    return data_count > 0 & dram_count < DRAM_DEPTH & (!MERGE_LOCK | entries[data_queue[0]].merging = 0);
  case FROM_MARKER:
    return ring_count < RING_WRITES & dram_count < DRAM_DEPTH
      & exists c : commit_index do c < commit_count & commits[c].op = REQ_COMMIT
          & commits[c].state = CMT_WAITING & !blocked(c) end;
  end;
end;

procedure start_burst(s : source);
begin
  port.source := s;
  port.beat := 0;
  switch s
  case FROM_ISSUE:
    port.item := issue[0];
    pop_issue();
  case FROM_LOG:
    port.entry := log_queue[0];
    for i := 0 to ENTRIES - 2 do
      if i + 1 < log_count then
        log_queue[i] := log_queue[i + 1];
      end;
    end;
    undefine log_queue[log_count - 1];
    log_count := log_count - 1;
  case FROM_DATA:
    port.entry := data_queue[0];
    for i := 0 to ENTRIES - 2 do
      if i + 1 < data_count then
        data_queue[i] := data_queue[i + 1];
      end;
    end;
    undefine data_queue[data_count - 1];
    data_count := data_count - 1;
    entries[port.entry].state := ENTRY_WRITING;
  case FROM_MARKER:
    for c := COMMITS - 1 to 0 by -1 do
      if c < commit_count & commits[c].op = REQ_COMMIT & commits[c].state = CMT_WAITING & !blocked(c) then
        port.commit := c;
      end;
    end;
  end;
end;

-- the decision stage; it returns false when the request must stay

function decide_request() : boolean;
var k : 0..ENTRIES;
    w : 0..1;
begin
  alias r : decide.request do
    switch r.op
    case REQ_WRITE:
      k := match(r.line);
      if k < ENTRIES then
        alias e : entries[k] do
          if e.tid != r.tid | e.epoch != r.epoch then
            if !WAIT_UNTIL_FREED & e.state = ENTRY_WRITING then
              -- released at the first data beat
            else
              decide.looked_up := false;
              return false;
            end;
          elsif e.state = ENTRY_WRITING | e.merging > 0 | (PARKED_READ_STALL & parked & parked_entry = k) then
            decide.looked_up := false;
            return false;
          else
            e.merging := 2;
            e.merge := r.data;
            input_stall := 2;
            for h : half_t do
              if r.data.strobe[h] then
                latest[r.line][h] := r.data.value[h];
              end;
            end;
            return true;
          end;
        end;
      end;
      if decide.hit then
        if issue_count = ISSUE_DEPTH then
          return false;
        end;
        push_issue(REPEAT_WRITE, r);
        issue[issue_count - 1].data := r.data;
      else
        k := free_entry();
        if k = ENTRIES | issue_count = ISSUE_DEPTH then
          return false;
        end;
        for j : entry_t do
          if entries[j].state != ENTRY_FREE & entries[j].line = r.line then
            error "two transactions own one pending line";
          end;
        end;
        alias e : entries[k] do
          e.state := ENTRY_READING;
          e.line := r.line;
          e.tid := r.tid;
          e.epoch := r.epoch;
          e.hold := r.data;
          e.old_expect := latest[r.line];
          e.merging := 0;
          for c : commit_index do
            e.blocks[c] := false;
          end;
        end;
        w := lru;
        filter[w].valid := true;
        filter[w].line := r.line;
        filter[w].tid := r.tid;
        filter[w].epoch := r.epoch;
        lru := 1 - w;
        push_issue(OLD_READ, r);
        issue[issue_count - 1].entry := k;
      end;
      for h : half_t do
        if r.data.strobe[h] then
          latest[r.line][h] := r.data.value[h];
        end;
      end;
      return true;

    case REQ_READ:
      k := match(r.line);
      if k < ENTRIES then
        if parked then
          return false;
        end;
        parked := true;
        parked_entry := k;
        parked_line := r.line;
        parked_expect := latest[r.line];
        return true;
      end;
      if issue_count = ISSUE_DEPTH then
        return false;
      end;
      push_issue(HOST_READ, r);
      issue[issue_count - 1].expect := latest[r.line];
      return true;

    case REQ_COMMIT, REQ_SWEEP:
      if commit_count = COMMITS then
        return false;
      end;
      alias c : commits[commit_count] do
        c.op := r.op;
        c.state := CMT_WAITING;
        if r.op = REQ_COMMIT then
          c.tid := r.tid;
          c.epoch := r.epoch;
        end;
      end;
      if r.op = REQ_COMMIT then
        for j : entry_t do
          if entries[j].state != ENTRY_FREE then
            entries[j].blocks[commit_count] := true;
          end;
        end;
        for i := 0 to ISSUE_DEPTH - 1 do
          if i < issue_count & issue[i].op = REPEAT_WRITE then
            issue[i].blocks[commit_count] := true;
          end;
        end;
        for i := 0 to DRAM_DEPTH - 1 do
          if i < dram_count & dram[i].op = DRAM_DATA then
            dram[i].blocks[commit_count] := true;
          end;
        end;
        if ack_return & ack_item.op = DRAM_DATA then
          ack_item.blocks[commit_count] := true;
        end;
        if port.source = FROM_ISSUE & port.item.op = REPEAT_WRITE then
          port.item.blocks[commit_count] := true;
        end;
      else
        for w2 := 0 to 1 do
          undefine filter[w2];
          filter[w2].valid := false;
        end;
      end;
      commit_count := commit_count + 1;
      return true;
    end;
  end;
  return true;
end;

procedure clear_decide();
begin
  undefine decide;
  decide.valid := false;
end;

procedure report(c : pending_commit);
var next : epoch_t;
begin
  if c.op = REQ_SWEEP then
    if !sweep_pending then
      error "unexpected sweep report";
    end;
    table[sweep_tid].state := IDLE;
    table[sweep_tid].epoch := 0;
    sweep_pending := false;
    undefine sweep_tid;
    return;
  end;
  alias row : table[c.tid] do
    if row.state != COMMITTING | row.epoch != c.epoch then
      error "unexpected commit report";
    end;
    for l : line_t do
      if logged[l][c.tid] & logged_epoch[l][c.tid] = c.epoch then
        logged[l][c.tid] := false;
        undefine logged_epoch[l][c.tid];
      end;
    end;
    if WRAP_SWEEP & row.epoch = EPOCHS - 1 then
      sweep_owed := true;
      sweep_tid := c.tid;
    else
      next := (row.epoch + 1) % EPOCHS;
      row.state := IDLE;
      row.epoch := next;
    end;
  end;
end;

startstate
begin
  undefine input;
  inputs := 0;
  clear_decide();
  input_stall := 0;
  for w := 0 to 1 do
    undefine filter[w];
    filter[w].valid := false;
  end;
  lru := 0;
  for k : entry_t do
    undefine entries[k];
    entries[k].state := ENTRY_FREE;
  end;
  undefine issue;
  issue_count := 0;
  parked := false;
  undefine parked_entry;
  undefine parked_line;
  undefine parked_expect;
  parked_released := false;
  undefine log_queue;
  log_count := 0;
  undefine data_queue;
  data_count := 0;
  undefine port;
  port.source := IDLE_PORT;
  undefine commits;
  commit_count := 0;
  undefine ring;
  ring_count := 0;
  undefine dram;
  dram_count := 0;
  read_return := false;
  undefine read_item;
  ack_return := false;
  undefine ack_item;
  for l : line_t do
    for h : half_t do
      memory[l][h] := 0;
      latest[l][h] := 0;
    end;
    for t : tid_t do
      logged[l][t] := false;
      undefine logged_epoch[l][t];
    end;
  end;
  for t : tid_t do
    table[t].state := IDLE;
    table[t].epoch := 0;
  end;
  sweep_owed := false;
  sweep_pending := false;
  undefine sweep_tid;
  offer := false;
  undefine offer_request;
  host_value := 0;
  read_outstanding := false;
  requests_left := REQUESTS;

  -- tid 0 is one commit short of an epoch wrap, and its line 0 entry from four epochs ago is still in the filter
  table[0].epoch := EPOCHS - 1;
  filter[0].valid := true;
  filter[0].line := 0;
  filter[0].tid := 0;
  filter[0].epoch := 0;
  lru := 1;
end;

-- host side: one request offered a cycle

ruleset t : tid_t; l : line_t; low_only : boolean do
  rule "host offers write"
    requests_left > 0 & !offer & !sweep_owed & table[t].state != COMMITTING
  ==>
  begin
    requests_left := requests_left - 1;
    host_value := (host_value + 1) % VALUES;
    offer := true;
    offer_request.op := REQ_WRITE;
    offer_request.line := l;
    offer_request.tid := t;
    offer_request.epoch := table[t].epoch;
    for h : half_t do
      offer_request.data.strobe[h] := !low_only | h = 0;
      if offer_request.data.strobe[h] then
        offer_request.data.value[h] := host_value;
      end;
    end;
    table[t].state := OPEN;
  end;
end;

ruleset l : line_t do
  rule "host offers read"
    requests_left > 0 & !offer & !sweep_owed & !read_outstanding
  ==>
  begin
    requests_left := requests_left - 1;
    offer := true;
    read_outstanding := true;
    offer_request.op := REQ_READ;
    offer_request.line := l;
  end;
end;

ruleset t : tid_t do
  rule "host offers commit"
    requests_left > 0 & !offer & !sweep_owed & table[t].state = OPEN
  ==>
  begin
    requests_left := requests_left - 1;
    offer := true;
    offer_request.op := REQ_COMMIT;
    offer_request.tid := t;
    offer_request.epoch := table[t].epoch;
    table[t].state := COMMITTING;
  end;
end;

rule "top offers wrap sweep"
  !offer & sweep_owed & table[sweep_tid].state = COMMITTING
==>
begin
  offer := true;
  offer_request.op := REQ_SWEEP;
  sweep_owed := false;
  sweep_pending := true;
end;

-- DRAM controller, any order except per line

ruleset i : 0..DRAM_DEPTH-1 do
  rule "dram performs"
    i < dram_count
    & (dram[i].op = DRAM_LOG | dram[i].op = DRAM_MARKER
       | forall j : 0..DRAM_DEPTH-1 do
           j >= i | dram[j].op = DRAM_LOG | dram[j].op = DRAM_MARKER | dram[j].line != dram[i].line
         end)
    & ((dram[i].op = DRAM_HOST_READ | dram[i].op = DRAM_OLD_READ) ? !read_return : !ack_return)
  ==>
  begin
    alias d : dram[i] do
      switch d.op
      case DRAM_HOST_READ, DRAM_OLD_READ:
        for h : half_t do
          d.data.value[h] := memory[d.line][h];
        end;
        read_return := true;
        read_item := d;
      case DRAM_DATA:
        for h : half_t do
          if d.data.strobe[h] then
            memory[d.line][h] := d.data.value[h];
          end;
        end;
        ack_return := true;
        ack_item := d;
      else
        ack_return := true;
        ack_item := d;
      end;
    end;
    for j := 0 to DRAM_DEPTH - 2 do
      if j >= i then
        dram[j] := dram[j + 1];
      end;
    end;
    undefine dram[DRAM_DEPTH - 1];
    dram_count := dram_count - 1;
  end;
end;

-- the clock edge; the arbiter's choice among ready sources is left open

ruleset choice : source do
  rule "clock"
    (port.source != IDLE_PORT & choice = IDLE_PORT)
    | (port.source = IDLE_PORT & source_ready(choice)
       & (choice != IDLE_PORT | forall s : source do s = IDLE_PORT | !source_ready(s) end))
  ==>
  var k : entry_t;
      done : boolean;
      head_hit : boolean;
      relook_hit : boolean;
  begin
    -- responses
    if ack_return then
      switch ack_item.op
      case DRAM_LOG, DRAM_MARKER:
        done := false;
        for i := 0 to RING_WRITES - 1 do
          if !done & i < ring_count & !ring[i].acked & ring[i].tid = ack_item.tid & ring[i].epoch = ack_item.epoch
             & ring[i].marker = (ack_item.op = DRAM_MARKER)
             & (ring[i].marker | ring[i].entry = ack_item.entry) then
            ring[i].acked := true;
            done := true;
          end;
        end;
        if !done then
          error "unexpected ring acknowledgement";
        end;
      else
      end;
      ack_return := false;
      undefine ack_item;
    end;
    -- ring writes count as persistent only in ring order
    while ring_count > 0 & ring[0].acked do
      if ring[0].marker then
        for c : commit_index do
          if c < commit_count & commits[c].state = CMT_MARKER_OUT & commits[c].tid = ring[0].tid
             & commits[c].epoch = ring[0].epoch then
            commits[c].state := CMT_MARKER_DONE;
          end;
        end;
      else
        k := ring[0].entry;
        if entries[k].state != ENTRY_LOGGING then
          error "log acknowledgement for an entry not logging";
        end;
        entries[k].state := ENTRY_LOGGED;
        logged[entries[k].line][entries[k].tid] := true;
        logged_epoch[entries[k].line][entries[k].tid] := entries[k].epoch;
        data_queue[data_count] := k;
        data_count := data_count + 1;
      end;
      for j := 0 to RING_WRITES - 2 do
        ring[j] := ring[j + 1];
      end;
      undefine ring[RING_WRITES - 1];
      ring_count := ring_count - 1;
    end;
    if read_return then
      if read_item.op = DRAM_OLD_READ then
        k := read_item.entry;
        if entries[k].state != ENTRY_READING then
          error "old-line data for an entry not reading";
        end;
        if read_item.data.value[0] != entries[k].old_expect[0] | read_item.data.value[1] != entries[k].old_expect[1] then
          error "undo record holds the wrong old line";
        end;
        entries[k].state := ENTRY_RECORD;
        log_queue[log_count] := k;
        log_count := log_count + 1;
      else
        if !read_outstanding then
          error "unexpected read data";
        end;
        if read_item.data.value[0] != read_item.expect[0] | read_item.data.value[1] != read_item.expect[1] then
          error "read returned a stale line";
        end;
        read_outstanding := false;
      end;
      read_return := false;
      undefine read_item;
    end;

    -- arbiter and port
    if port.source = IDLE_PORT & choice != IDLE_PORT then
      start_burst(choice);
    end;
    if port.source != IDLE_PORT then
      send_beat();
    end;

    -- merge writes into the hold slot, one half a cycle
    for j : entry_t do
      alias e : entries[j] do
        if e.state != ENTRY_FREE & e.merging > 0 then
          write_half(e.hold, 2 - e.merging, e.merge);
          e.merging := e.merging - 1;
          if e.merging = 0 then
            undefine e.merge;
          end;
        end;
      end;
    end;

    -- commit reports, in order
    if commit_count > 0 & (commits[0].op = REQ_SWEEP | commits[0].state = CMT_MARKER_DONE) then
      report(commits[0]);
      pop_commit();
    end;

    -- wait-buffer release goes ahead of the decision
    if parked & parked_released & issue_count < ISSUE_DEPTH then
      alias i : issue[issue_count] do
        i.op := HOST_READ;
        i.line := parked_line;
        i.expect := parked_expect;
        for c : commit_index do
          i.blocks[c] := false;
        end;
      end;
      issue_count := issue_count + 1;
      parked := false;
      parked_released := false;
      undefine parked_entry;
      undefine parked_line;
      undefine parked_expect;
    end;

    -- lookup reads the filter before this cycle's decision writes it
    head_hit := false;
    if inputs > 0 & input[0].op = REQ_WRITE then
      head_hit := filter_hit(input[0].line, input[0].tid, input[0].epoch);
    end;
    relook_hit := false;
    if decide.valid & !decide.looked_up then
      relook_hit := filter_hit(decide.request.line, decide.request.tid, decide.request.epoch);
    end;

    -- decision
    if input_stall > 0 then
      input_stall := input_stall - 1;
    elsif decide.valid & decide.looked_up then
      if decide_request() then
        clear_decide();
      end;
    elsif decide.valid then
      decide.looked_up := true;
      decide.hit := relook_hit;
    end;
    if !decide.valid & inputs > 0 & input_stall = 0 then
      decide.valid := true;
      decide.looked_up := true;
      decide.request := input[0];
      decide.hit := head_hit;
      for i := 0 to INPUT_LINES - 2 do
        input[i] := input[i + 1];
      end;
      undefine input[INPUT_LINES - 1];
      inputs := inputs - 1;
    end;

    -- input buffer
    if offer & inputs < INPUT_LINES then
      input[inputs] := offer_request;
      inputs := inputs + 1;
      offer := false;
      undefine offer_request;
    end;
  end;
end;

invariant "one owner per pending line"
  forall j : entry_t do forall k : entry_t do
    j = k | entries[j].state = ENTRY_FREE | entries[k].state = ENTRY_FREE
      | entries[j].line != entries[k].line
      | entries[j].state = ENTRY_WRITING | entries[k].state = ENTRY_WRITING
  end end;

invariant "memory ends with the later bytes"
  !quiet() | forall l : line_t do forall h : half_t do memory[l][h] = latest[l][h] end end;

liveness "pending work drains" quiet();
