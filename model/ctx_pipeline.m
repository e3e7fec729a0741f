-- SIZES
-- Three QPs stand for QP 0, QP 4 and QP 1. QP 0 and QP 4 share static bank 0
-- and hot bank 0, QP 1 sits on static bank 1 and hot bank 1. The hot state is
-- reduced to the expected PSN modulo 4, and a commit either advances it or
-- leaves it.
const
  QPS: 3;
  QP0: 0;                       -- model index of each QP
  QP4: 1;
  QP1: 2;
  PSN_SPACE: 4;
  TABLE_LIFE: 4;                -- cycles an entry stays after its commit
  DESC_DEPTH: 1;                -- 4 to 16 in the design
  OPEN: 4;                      -- lag of a packet whose last beat has not come

type
  qp_t: 0..QPS - 1;
  psn_t: 0..PSN_SPACE - 1;
  stage_t: 3..6;
  lag_t: 0..OPEN;
  age_t: 0..TABLE_LIFE - 1;

  hot_t: psn_t;                 -- expected PSN stands for the hot state

  record_t: record
    target: qp_t;
    lag: lag_t;                 -- beats between the record and its last beat
    stale: boolean;
    qp_valid: boolean;
    static_data: 0..1;
    hot: hot_t;
    poisoned: boolean;          -- hot read in the cycle of a write to it
    ahead: 0..4;                -- ghost, records that commit before this one
  end;

  entry_t: record
    qp: qp_t;
    hot: hot_t;
  end;

var
  -- PIPELINE
  stage: array [stage_t] of record_t;
  stage_full: array [stage_t] of boolean;
  packet_open: boolean;

  -- S7 WRITE-BACK AND DESCRIPTOR QUEUE
  writeback_full: boolean;
  writeback: entry_t;
  queue_count: 0..DESC_DEPTH;

  -- FORWARDING TABLE, INDEXED BY AGE
  table_full: array [age_t] of boolean;
  table: array [age_t] of entry_t;

  -- MEMORIES
  hot_mem: array [qp_t] of hot_t;
  static_mem: array [qp_t] of 0..1;
  qp_valid: array [qp_t] of boolean;

  -- HELD CONTEXT LOAD
  load_held: boolean;           -- ctx_ready is its inverse
  load_qp: qp_t;
  load_hot: hot_t;
  load_static: 0..1;
  load_valid: boolean;
  static_pending: boolean;
  hot_pending: boolean;
  static_free_seen: boolean;    -- ghost
  hot_free_seen: boolean;       -- ghost

  -- SEQUENTIAL REFERENCE
  ref_hot: array [qp_t] of hot_t;
  ref_static: array [qp_t] of 0..1;
  ref_valid: array [qp_t] of boolean;

-- BANKS
function static_bank(q: qp_t): 0..1;
begin
  return q = QP1 ? 1 : 0;
end;

function hot_bank(q: qp_t): 0..3;
begin
  return q = QP1 ? 1 : 0;
end;

-- INPUT CHOICES
-- Stream: 0 idle, 1 last beat of the open packet, then a new header for each
-- QP, single beat or open. A header for a QP above 511 makes no lookup and no
-- commit, so it acts as an idle cycle here.
-- Load: 0 none, 1 QP 0 with new data, 2 QP 0 destroyed. Loads go to QP 0
-- alone, because QP 4 mirrors it and QP 1 traffic already shows a load on the
-- other bank.
-- Outcome of the record at S6: 0 no change (gap or duplicate), 1 new and
-- passing, 2 bad ICRC or truncated. Choosing it at S6 rather than the PSN at
-- S2 covers every PSN and only adds behaviour.
const
  STREAM_CHOICES: 2 + QPS * 2;
  LOAD_CHOICES: 3;
  OUTCOMES: 3;

function stream_target(s: 2..STREAM_CHOICES - 1): qp_t;
begin
  return (s - 2) / 2;
end;

function stream_open(s: 2..STREAM_CHOICES - 1): boolean;
begin
  return (s - 2) % 2 = 1;
end;

-- A record that can still commit
function live(k: stage_t): boolean;
begin
  return stage_full[k] & !stage[k].stale & stage[k].qp_valid;
end;

-- SYMMETRY
-- The checks see PSNs only as distances and the static data only as changed
-- or not, so we rotate each QP's PSN and flip its static data until its
-- reference state is zero. This leaves every check unchanged.
procedure normalize();
var base: psn_t;
begin
  for q: qp_t do
    base := ref_hot[q];
    if base != 0 then
      ref_hot[q] := 0;
      hot_mem[q] := (hot_mem[q] - base + PSN_SPACE) % PSN_SPACE;
      for k: stage_t do
        if stage_full[k] & stage[k].target = q then
          if !isundefined(stage[k].hot) then
            stage[k].hot := (stage[k].hot - base + PSN_SPACE) % PSN_SPACE;
          end;
        end;
      end;
      for a: age_t do
        if table_full[a] & table[a].qp = q then
          table[a].hot := (table[a].hot - base + PSN_SPACE) % PSN_SPACE;
        end;
      end;
      if writeback_full & writeback.qp = q then
        writeback.hot := (writeback.hot - base + PSN_SPACE) % PSN_SPACE;
      end;
      if load_held & load_qp = q then
        load_hot := (load_hot - base + PSN_SPACE) % PSN_SPACE;
      end;
    end;

    if ref_static[q] = 1 then
      ref_static[q] := 0;
      static_mem[q] := 1 - static_mem[q];
      for k: stage_t do
        if stage_full[k] & stage[k].target = q then
          if !isundefined(stage[k].static_data) then
            stage[k].static_data := 1 - stage[k].static_data;
          end;
        end;
      end;
      if load_held & load_qp = q then
        load_static := 1 - load_static;
      end;
    end;
  end;
end;

-- START
startstate "reset"
begin
  for k: stage_t do
    stage_full[k] := false;
  end;
  undefine stage;
  packet_open := false;
  writeback_full := false;
  undefine writeback;
  queue_count := 0;
  for a: age_t do
    table_full[a] := false;
  end;
  undefine table;
  for q: qp_t do
    hot_mem[q] := 0;
    static_mem[q] := 0;
    qp_valid[q] := true;
  end;
  ref_hot := hot_mem;
  ref_static := static_mem;
  ref_valid := qp_valid;
  load_held := false;
  undefine load_qp;
  undefine load_hot;
  undefine load_static;
  undefine load_valid;
  static_pending := false;
  hot_pending := false;
  static_free_seen := false;
  hot_free_seen := false;
end;

-- ONE CORE CYCLE
ruleset stream: 0..STREAM_CHOICES - 1; load: 0..LOAD_CHOICES - 1;
        ready: boolean; outcome: 0..OUTCOMES - 1 do
rule "cycle"
  (stream = 0 | (stream = 1 & packet_open) | (stream >= 2 & !packet_open))
  & (load = 0 | !load_held)
  & (!ready | queue_count > 0)
  & (outcome = 0 | live(6))
==>
var
  r2: record_t;
  r2_full: boolean;
  q: qp_t;
  static_busy: boolean;
  hot_busy: boolean;
  static_write: boolean;
  hot_write: boolean;
  hot_in: hot_t;
  next: hot_t;
  commit_full: boolean;
  commit: entry_t;
  found: boolean;
begin
  -- S2 HEADER RECORD
  r2_full := stream >= 2;
  undefine r2;
  if r2_full then
    r2.target := stream_target(stream);
    r2.lag := stream_open(stream) ? OPEN : 0;
    r2.stale := false;
    r2.ahead := 0;
    for k: stage_t do
      if stage_full[k] then
        r2.ahead := r2.ahead + 1;
      end;
    end;
  end;

  -- LAST BEAT OF THE OPEN PACKET
  if stream = 1 then
    found := false;
    for k: stage_t do
      if stage_full[k] & stage[k].lag = OPEN then
        assert k <= 5 "open record past S5";
        stage[k].lag := k - 2;
        found := true;
      end;
    end;
    assert found "last beat with no open record";
  end;

  -- STALE MARKING
  -- Every record of the held load's QP from S2 to S6 is stale in each cycle
  -- the load is held or being written.
  if load_held then
    for k: stage_t do
      if stage_full[k] & stage[k].target = load_qp & !stage[k].stale then
        stage[k].stale := true;
        undefine stage[k].qp_valid;
        undefine stage[k].static_data;
        undefine stage[k].hot;
        undefine stage[k].poisoned;
      end;
    end;
    if r2_full & r2.target = load_qp then
      r2.stale := true;
    end;
  end;

  -- LOAD ARBITRATION
  static_busy := false;
  hot_busy := false;
  static_write := false;
  hot_write := false;
  if load_held then
    static_busy := r2_full;
    if static_busy then
      static_busy := static_bank(r2.target) = static_bank(load_qp);
    end;
    hot_busy := writeback_full;
    if hot_busy then
      hot_busy := hot_bank(writeback.qp) = hot_bank(load_qp);
    end;
    static_write := static_pending & !static_busy;
    hot_write := hot_pending & !hot_busy;
    static_free_seen := static_free_seen | !static_busy;
    hot_free_seen := hot_free_seen | !hot_busy;
  end;

  -- S2 LOOKUP
  if r2_full & !r2.stale then
    q := r2.target;
    r2.qp_valid := qp_valid[q];
    if r2.qp_valid then
      r2.static_data := static_mem[q];
      r2.poisoned := (writeback_full & writeback.qp = q) | (hot_write & load_qp = q);
      if !r2.poisoned then
        r2.hot := hot_mem[q];
      end;
    end;
  end;

  -- S5 MERGE AND SNOOP
  if live(5) then
    found := false;
    for a: age_t do
      if !found & table_full[a] & table[a].qp = stage[5].target then
        stage[5].hot := table[a].hot;
        stage[5].poisoned := false;
        found := true;
      end;
    end;
  end;

  -- S6 COMMIT
  commit_full := false;
  undefine commit;
  if stage_full[6] then
    assert stage[6].ahead = 0 "commit out of packet order";
    if !stage[6].stale then
      q := stage[6].target;
      assert stage[6].qp_valid = ref_valid[q] "QP valid bit differs from the reference";
    end;
    if live(6) & outcome != 2 then
      -- One-cycle loop, the previous cycle's commit is the table's newest entry
      if table_full[0] & table[0].qp = q then
        hot_in := table[0].hot;
      else
        assert !stage[6].poisoned "commit uses a hot read taken during a write";
        hot_in := stage[6].hot;
      end;
      assert stage[6].static_data = ref_static[q] "static context differs from the reference";
      assert hot_in = ref_hot[q] "hot state differs from the reference";

      -- The descriptor enters the queue at the edge ending S6, so it shows on
      -- desc_* with the last beat at S7. A take in this cycle is not counted.
      if queue_count < DESC_DEPTH then
        queue_count := queue_count + 1;
        if outcome = 1 then
          next := (hot_in + 1) % PSN_SPACE;
          commit_full := true;
          commit.qp := q;
          commit.hot := next;
          ref_hot[q] := next;
        end;
      end;
    end;
    for k: stage_t do
      if k < 6 & stage_full[k] then
        stage[k].ahead := stage[k].ahead - 1;
      end;
    end;
    if r2_full then
      r2.ahead := r2.ahead - 1;
    end;
  end;

  -- S7 WRITE-BACK AND TAKE
  if writeback_full then
    hot_mem[writeback.qp] := writeback.hot;
  end;
  if ready then
    queue_count := queue_count - 1;
  end;

  -- LOAD WRITES
  if static_write then
    static_mem[load_qp] := load_static;
    qp_valid[load_qp] := load_valid;
    static_pending := false;
  end;
  if hot_write then
    assert !(writeback_full & hot_bank(writeback.qp) = hot_bank(load_qp))
      "two writes on one regfile port";
    assert !commit_full | commit.qp != load_qp "commit lands on a QP whose load is being written";
    hot_mem[load_qp] := load_hot;
    for a: age_t do
      if table_full[a] & table[a].qp = load_qp then
        table_full[a] := false;
        undefine table[a];
      end;
    end;
    hot_pending := false;
  end;
  if load_held & !static_pending & !hot_pending then
    ref_hot[load_qp] := load_hot;
    ref_static[load_qp] := load_static;
    ref_valid[load_qp] := load_valid;
    load_held := false;
    undefine load_qp;
    undefine load_hot;
    undefine load_static;
    undefine load_valid;
    static_free_seen := false;
    hot_free_seen := false;
  end;

  -- LOAD ACCEPT
  -- The QP manager changes the static data and moves the PSN by two, so that
  -- a stale use is seen. A load with the valid bit clear destroys the QP.
  if load > 0 then
    load_held := true;
    load_qp := QP0;
    load_valid := load != 2;
    load_static := 1 - ref_static[load_qp];
    load_hot := (ref_hot[load_qp] + 2) % PSN_SPACE;
    static_pending := true;
    hot_pending := true;
  end;

  -- CLOCK EDGE
  for a := TABLE_LIFE - 1 to 1 by -1 do
    table_full[a] := table_full[a - 1];
    table[a] := table[a - 1];
  end;
  table_full[0] := commit_full;
  table[0] := commit;
  writeback_full := commit_full;
  writeback := commit;

  stage_full[6] := false;
  undefine stage[6];
  if stage_full[5] then
    if stage[5].lag = 0 then
      stage[6] := stage[5];
      stage_full[6] := true;
      stage_full[5] := false;
      undefine stage[5];
    elsif stage[5].lag < OPEN then
      stage[5].lag := stage[5].lag - 1;
    end;
  end;
  if stage_full[4] then
    assert !stage_full[5] "record meets a waiting record at S5";
    stage[5] := stage[4];
    stage_full[5] := true;
  end;
  stage[4] := stage[3];
  stage_full[4] := stage_full[3];
  stage[3] := r2;
  stage_full[3] := r2_full;

  if stream = 1 then
    packet_open := false;
  end;
  if r2_full & r2.lag = OPEN then
    packet_open := true;
  end;

  normalize();
end;
end;

-- LOAD PROGRESS
invariant "held load waits with both its banks seen free"
  !(load_held & static_free_seen & hot_free_seen);

-- DEADLOCK
liveness "pipeline drains and the load completes"
  !load_held & !packet_open & !writeback_full
  & !stage_full[3] & !stage_full[4] & !stage_full[5] & !stage_full[6];
