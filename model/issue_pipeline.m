-- -----------------------------------------------------------------------------
-- issue_pipeline.m: issue pipeline P0 to P5, cycle by cycle
-- -----------------------------------------------------------------------------
--
-- One rule is one clk_core cycle, and arbitration is free among the ready
-- sources. Left out: barriers and so the release walk (a lock handoff is the
-- release's own grant), the second way and the line run without a way (both
-- in host_protocol.m), data rows other than words 0, 2 and 3, the ingress
-- queue (a request may issue in any cycle), the two flits of a
-- compare-and-swap, and the order of GO and data (a fill is ready when both
-- are in). An enqueue writes the new pool entry and the old tail's link in
-- one P5 pool write.
--
-- The whole model runs past five minutes, so make model checks it in three
-- parts: lock operations on line A with three tiles, compare-and-swap and
-- fetch-add on line A with four tiles, and fetch-adds on both lines (misses,
-- victims and fills) with two tiles.
--
-- PENDING_TAG_BYPASS and GRANT_HOLDS_SNOOP close two hazards that S1 to S3,
-- B1 and B2 leave open. make model also runs the model with each of these
-- seven switches false and expects the error named beside it.

-- =============================================================================
-- Sizes and switches
-- =============================================================================

const
  TILE_COUNT    : 3;
  ENTRY_COUNT   : 2;
  POOL_COUNT    : 2;
  EGRESS_DEPTH  : 3;
  CREDIT_COUNT  : 3;
  D2H_DEPTH     : 1;
  LINE_B_USED   : true;
  LOCKS_USED    : true;
  CAS_USED      : true;
  COUNTERS_USED : true;
  WORD3_USED    : true;
  START_CACHED  : true;

  PENDING_TAG_BYPASS : true;  -- "atomic on a line that the host has taken"
  GRANT_HOLDS_SNOOP  : true;  -- "grant leaves for a line not held in M or E"

  PORT_STALL   : true;  -- S1, "two accesses to one macro in a cycle"
  LINE_STALL   : true;  -- S2, "grant leaves for a line not held in M or E"
  SLOT_RESERVE : true;  -- S3, "grant formed with no egress slot"
  ROW_BYPASS   : true;  -- B1, "atomic reads a stale row"
  QUEUE_BYPASS : true;  -- B2, "queue read is stale"

-- =============================================================================
-- Types
-- =============================================================================

type
  Tile      : scalarset(TILE_COUNT);
  Entry     : 0..ENTRY_COUNT-1;
  Pool      : 0..POOL_COUNT-1;
  Stage     : 1..5;
  Bit       : 0..1;
  QueueSize : 0..POOL_COUNT;
  EgressSlot: 0..EGRESS_DEPTH-1;
  EgressSize: 0..EGRESS_DEPTH;
  CreditSize: 0..CREDIT_COUNT;
  D2hSize   : 0..D2H_DEPTH;

  -- Line A holds the lock in word 0. Both lines have words 2 and 3.
  Line : enum { LineA, LineB };
  Word : enum { Word0, Word2, Word3 };

  LockWord : record
    held   : boolean;
    holder : Tile;
  end;

  -- Row 0 is in data bank 0 (word 0), row 1 in data bank 1 (words 2 and 3)
  LineValue : record
    lock  : LockWord;
    word2 : Bit;
    word3 : Bit;
  end;

  QueueValue : record
    count : QueueSize;
    head  : Pool;
    tail  : Pool;
  end;

  PoolValue : record
    tile : Tile;
    next : Pool;
  end;

  OpKind  : enum { OpNone, OpAcquire, OpRelease, OpCas, OpFetchAdd,
                   OpSnoop, OpVictimCopy, OpFill };
  Outcome : enum { OutNone, OutHit, OutRetry, OutPark,
                   OutSnoopHit, OutSnoopVictim, OutSnoopMiss };
  GrantKind : enum { GrantNone, GrantLock, GrantValue, GrantRetry };
  TagState  : enum { TagEmpty, TagInvalid, TagExclusive, TagModified };
  FetchPhase  : enum { FetchFree, FetchCopy, FetchRequested, FetchReady, FetchFilled };
  VictimState : enum { VictimNone, VictimCopyDue, VictimPull, VictimTaken };
  TileState   : enum { TileIdle, TileBusy, TileQueued };
  SnoopState  : enum { SnoopNone, SnoopPending, SnoopIssued };

  Operation : record
    kind        : OpKind;
    replay      : boolean;
    entry       : Entry;
    line        : Line;
    word        : Word;
    tile        : Tile;
    matched     : boolean;      -- P1 tracker match
    outcome     : Outcome;      -- P2
    line_dirty  : boolean;      -- snoop: line in M; miss: victim in M
    waiters     : boolean;      -- snoop: line has waiters
    has_victim  : boolean;
    victim_line : Line;
    allocation  : Entry;
    operand     : LineValue;    -- P3
    result      : LineValue;
    writes_row0 : boolean;
    writes_row1 : boolean;
    queue       : QueueValue;
    writes_queue: boolean;
    pool_entry  : Pool;         -- enqueue: new entry; release: head
    link_from   : Pool;         -- enqueue: old tail
    has_link    : boolean;
    writes_pool : boolean;
    expected    : Tile;         -- release: next holder by the reference
    grant       : GrantKind;    -- P4
    grant_tile  : Tile;
  end;

  TrackerEntry : record
    phase       : FetchPhase;
    line        : Line;
    tile        : Tile;
    kind        : OpKind;
    word        : Word;
    modified    : boolean;
    fill        : LineValue;
    victim      : VictimState;
    victim_line : Line;
    buffer      : LineValue;
  end;

  Grant : record
    kind : GrantKind;
    tile : Tile;
    line : Line;
  end;

  TileRecord : record
    state : TileState;
    holds : boolean;
  end;

  Ghost : record
    size  : QueueSize;
    tiles : array [Pool] of Tile;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  stages      : array [Stage] of Operation;

  -- Macros (one way of one set)
  tag_line    : Line;
  tag_state   : TagState;
  data_row0   : LockWord;
  data_row1   : LineValue;   -- word2 and word3 only
  queue_table : QueueValue;
  pool        : array [Pool] of PoolValue;

  -- Flops
  fetching    : boolean;
  dirty       : boolean;
  waiter_bit  : boolean;
  pool_free   : array [Pool] of boolean;
  entries     : array [Entry] of TrackerEntry;

  -- Tile port and host port
  egress          : array [EgressSlot] of Grant;
  egress_count    : EgressSize;
  egress_reserved : EgressSize;
  flit            : Grant;
  half_edge       : boolean;
  credits_free    : CreditSize;
  credits_out     : CreditSize;
  d2h_count       : D2hSize;
  d2h_reserved    : D2hSize;

  -- Host and tiles
  host_owns   : array [Line] of boolean;
  host_memory : array [Line] of LineValue;
  snoops      : array [Line] of SnoopState;
  tiles       : array [Tile] of TileRecord;

  -- Reference in execution order
  ghost_line  : array [Line] of LineValue;
  ghost_queue : Ghost;

-- =============================================================================
-- Operation classes and fixed-stage macro use
-- =============================================================================

function IsTileOp(kind: OpKind): boolean;
begin
  return kind = OpAcquire | kind = OpRelease | kind = OpCas | kind = OpFetchAdd;
end;

function UsesRow0(kind: OpKind): boolean;
begin
  return kind = OpAcquire | kind = OpRelease | kind = OpCas
       | kind = OpSnoop | kind = OpVictimCopy | kind = OpFill;
end;

function UsesRow1(kind: OpKind): boolean;
begin
  return kind = OpFetchAdd | kind = OpSnoop | kind = OpVictimCopy | kind = OpFill;
end;

-- Tags read in P1, data and queue table in P2, pool in P3, all written in P5
function ReadsTag(kind: OpKind): boolean;
begin
  return IsTileOp(kind) | kind = OpSnoop;
end;

function MayWriteTag(kind: OpKind): boolean;
begin
  return kind = OpSnoop | kind = OpFill;
end;

function ReadsRow(kind: OpKind; row: Bit): boolean;
begin
  if kind = OpFill then
    return false;
  end;
  if row = 0 then
    return UsesRow0(kind);
  end;
  return UsesRow1(kind);
end;

function MayWriteRow(kind: OpKind; row: Bit): boolean;
begin
  if kind = OpSnoop | kind = OpVictimCopy then
    return false;
  end;
  if row = 0 then
    return UsesRow0(kind);
  end;
  return UsesRow1(kind);
end;

function UsesQueue(kind: OpKind): boolean;
begin
  return kind = OpAcquire | kind = OpRelease;
end;

function MayWritePool(kind: OpKind): boolean;
begin
  return kind = OpAcquire;
end;

function ReadsPool(kind: OpKind): boolean;
begin
  return kind = OpRelease;
end;

-- =============================================================================
-- Issue rules: S1, S2, S3 and the order rules
-- =============================================================================

-- S1: the new operation's fixed-stage access meets an older one's P5 write
function PortStall(kind: OpKind): boolean;
begin
  if !PORT_STALL then
    return false;
  end;
  return (ReadsTag(kind) & MayWriteTag(stages[4].kind))
       | (ReadsRow(kind, 0) & MayWriteRow(stages[3].kind, 0))
       | (ReadsRow(kind, 1) & MayWriteRow(stages[3].kind, 1))
       | (UsesQueue(kind) & UsesQueue(stages[3].kind))
       | (ReadsPool(kind) & MayWritePool(stages[2].kind));
end;

-- S2: a snoop, fill or victim copy waits for pending writes to its line
function LineStall(line: Line): boolean;
begin
  if !LINE_STALL then
    return false;
  end;
  return exists stage: Stage do
    (IsTileOp(stages[stage].kind) | stages[stage].kind = OpSnoop
     | stages[stage].kind = OpFill)
    & stages[stage].line = line
  end;
end;

function GrantSlotFree(): boolean;
begin
  return !SLOT_RESERVE
       | (egress_count + egress_reserved < EGRESS_DEPTH & credits_free > 0);
end;

function HostSlotFree(): boolean;
begin
  return !SLOT_RESERVE | d2h_count + d2h_reserved < D2H_DEPTH;
end;

function GrantQueuedFor(line: Line): boolean;
begin
  return (flit.kind != GrantNone & flit.kind != GrantRetry & flit.line = line)
       | exists slot: EgressSlot do
           slot < egress_count & egress[slot].kind != GrantRetry
           & egress[slot].line = line
         end;
end;

-- A snoop waits for the replay of a fill that is in, and (fix B) for any
-- queued grant on its line
function SnoopBlocked(line: Line): boolean;
begin
  return (exists entry: Entry do
            (entries[entry].phase = FetchReady | entries[entry].phase = FetchFilled)
            & entries[entry].line = line
          end)
       | (GRANT_HOLDS_SNOOP & GrantQueuedFor(line));
end;

function TileLineHeld(line: Line): boolean;
begin
  return GRANT_HOLDS_SNOOP & snoops[line] = SnoopPending & SnoopBlocked(line);
end;

-- =============================================================================
-- Functions
-- =============================================================================

procedure ClearOperation(var operation: Operation);
begin
  undefine operation;
  operation.kind := OpNone;
  operation.replay := false;
  operation.matched := false;
  operation.outcome := OutNone;
  operation.line_dirty := false;
  operation.waiters := false;
  operation.has_victim := false;
  operation.writes_row0 := false;
  operation.writes_row1 := false;
  operation.writes_queue := false;
  operation.has_link := false;
  operation.writes_pool := false;
  operation.grant := GrantNone;
end;

procedure ClearEntry(entry: Entry);
begin
  undefine entries[entry];
  entries[entry].phase := FetchFree;
  entries[entry].modified := false;
  entries[entry].victim := VictimNone;
end;

procedure ClearFetch(entry: Entry);
begin
  entries[entry].phase := FetchFree;
  undefine entries[entry].line;
  undefine entries[entry].tile;
  undefine entries[entry].kind;
  undefine entries[entry].word;
  undefine entries[entry].fill;
  entries[entry].modified := false;
end;

function RowEqual(a: LineValue; b: LineValue; word: Word): boolean;
begin
  if word = Word0 then
    return a.lock = b.lock;
  end;
  return a.word2 = b.word2 & a.word3 = b.word3;
end;

function TableRows(): LineValue;
var value: LineValue;
begin
  value.lock := data_row0;
  value.word2 := data_row1.word2;
  value.word3 := data_row1.word3;
  return value;
end;

-- B1, applied where the P2 read returns in P3. The older operations now in
-- P4 and P5 were in P3 and P4 at the read, and one in P5 then is held off by S1.
function ReadRows(): LineValue;
var value: LineValue;
begin
  value := TableRows();
  if ROW_BYPASS then
    for stage := 5 to 4 by -1 do
      if stages[stage].writes_row0 then
        value.lock := stages[stage].result.lock;
      end;
      if stages[stage].writes_row1 then
        value.word2 := stages[stage].result.word2;
        value.word3 := stages[stage].result.word3;
      end;
    end;
  end;
  return value;
end;

-- B2 for the queue table, applied in P3 like B1
function ReadQueue(): QueueValue;
var queue: QueueValue;
begin
  queue := queue_table;
  if QUEUE_BYPASS then
    for stage := 5 to 4 by -1 do
      if stages[stage].writes_queue then
        queue := stages[stage].queue;
      end;
    end;
  end;
  return queue;
end;

-- B2 for the pool, applied where the P3 read returns in P4
function ReadPool(index: Pool): PoolValue;
var value: PoolValue;
begin
  value := pool[index];
  if QUEUE_BYPASS & stages[5].writes_pool then
    if stages[5].pool_entry = index then
      value.tile := stages[5].tile;
      undefine value.next;
    end;
    if stages[5].has_link & stages[5].link_from = index then
      value.next := stages[5].pool_entry;
    end;
  end;
  return value;
end;

procedure Deliver(grant: Grant);
begin
  if grant.kind = GrantLock then
    for other: Tile do
      assert !tiles[other].holds "lock granted to two tiles";
    end;
    tiles[grant.tile].holds := true;
  end;
  tiles[grant.tile].state := TileIdle;
end;

procedure PushGrant(kind: GrantKind; tile: Tile; line: Line);
begin
  if kind != GrantRetry then
    assert host_owns[line] "grant formed for a line not held in M or E";
  end;
  if SLOT_RESERVE then
    egress_reserved := egress_reserved - 1;
  else
    assert egress_count < EGRESS_DEPTH "grant formed with no egress slot";
  end;
  egress[egress_count].kind := kind;
  egress[egress_count].tile := tile;
  egress[egress_count].line := line;
  egress_count := egress_count + 1;
end;

procedure DropGrantSlot();
begin
  if SLOT_RESERVE then
    egress_reserved := egress_reserved - 1;
    credits_free := credits_free + 1;
  end;
end;

procedure PushHostMessage();
begin
  if SLOT_RESERVE then
    d2h_reserved := d2h_reserved - 1;
  else
    assert d2h_count < D2H_DEPTH "host message formed with no D2H slot";
  end;
  d2h_count := d2h_count + 1;
end;

-- =============================================================================
-- P1: tag read and tracker address match
-- =============================================================================

procedure StageTagRead(var operation: Operation);
var line: Line;
begin
  if IsTileOp(operation.kind) | operation.kind = OpSnoop then
    line := operation.line;
    operation.matched := exists entry: Entry do
      (!operation.replay | entry != operation.entry)
      & ((entries[entry].phase != FetchFree & entries[entry].line = line)
         | (entries[entry].victim != VictimNone & entries[entry].victim != VictimTaken
            & entries[entry].victim_line = line))
    end;
  end;
end;

-- =============================================================================
-- P2: compare and way choice
-- =============================================================================

procedure StageCompare(var operation: Operation);
var line          : Line;
var view_line     : Line;
var view_state    : TagState;
var view_fetching : boolean;
var view_dirty    : boolean;
var view_waiters  : boolean;
var matched       : boolean;
var victim_match  : boolean;
var entry_taken   : array [Entry] of boolean;
var found         : boolean;
var chosen        : Entry;
var older         : Operation;
begin
  if !(IsTileOp(operation.kind) | operation.kind = OpSnoop) then
    return;
  end;
  line := operation.line;

  -- Line state as the macros and flops show it
  undefine view_line;
  if tag_state != TagEmpty then
    view_line := tag_line;
  end;
  view_state := tag_state;
  view_fetching := fetching;
  view_dirty := dirty;
  view_waiters := waiter_bit;
  matched := operation.matched;
  victim_match := false;
  for entry: Entry do
    entry_taken[entry] := entries[entry].phase != FetchFree
                        | entries[entry].victim != VictimNone;
    if entries[entry].victim = VictimCopyDue | entries[entry].victim = VictimPull then
      if entries[entry].victim_line = line then
        victim_match := true;
      end;
    end;
  end;

  -- Pending tag state and allocations from P5, P4 and P3, oldest first
  if PENDING_TAG_BYPASS then
    for stage := 5 to 3 by -1 do
      older := stages[stage];
      if older.outcome = OutSnoopHit then
        if older.waiters then
          view_state := TagInvalid;
        else
          view_state := TagEmpty;
        end;
        view_dirty := false;
      elsif older.outcome = OutPark then
        view_fetching := true;
        entry_taken[older.allocation] := true;
        if older.line = line then
          matched := true;
        end;
        if older.has_victim & older.victim_line = line then
          matched := true;
          if older.line_dirty then
            victim_match := true;
          end;
        end;
      elsif older.kind = OpFill then
        view_line := older.line;
        if entries[older.entry].modified then
          view_state := TagModified;
        else
          view_state := TagExclusive;
        end;
        view_fetching := false;
        view_dirty := false;
      elsif older.outcome = OutHit then
        if older.writes_row0 | older.writes_row1 then
          view_dirty := true;
        end;
        if older.writes_queue then
          view_waiters := older.queue.count > 0;
        end;
      end;
    end;
  end;

  -- Snoop: victim from its entry, or the line from the way
  if operation.kind = OpSnoop then
    if victim_match then
      operation.outcome := OutSnoopVictim;
    elsif (view_state = TagExclusive | view_state = TagModified)
          & !view_fetching & view_line = line then
      operation.outcome := OutSnoopHit;
      operation.line_dirty := view_state = TagModified | view_dirty;
      operation.waiters := view_waiters;
    else
      operation.outcome := OutSnoopMiss;
    end;
    return;
  end;

  -- Tile request
  if (view_state = TagExclusive | view_state = TagModified)
     & !view_fetching & view_line = line & !matched then
    operation.outcome := OutHit;
    if operation.replay then
      ClearFetch(operation.entry);
    end;
    return;
  end;

  assert !operation.replay "replay misses its own fill";

  if matched then
    operation.outcome := OutRetry;
    return;
  end;

  found := false;
  for entry: Entry do
    if !found & !entry_taken[entry] then
      chosen := entry;
      found := true;
    end;
  end;

  -- A taken line with waiters refetches into its own way
  if found & view_state = TagInvalid & view_line = line & !view_fetching then
    operation.outcome := OutPark;
    operation.allocation := chosen;
    operation.has_victim := false;
    return;
  end;

  -- The way stays pinned from allocation until its replay leaves P2
  if !found | view_fetching | view_waiters
     | exists entry: Entry do entries[entry].phase != FetchFree end then
    operation.outcome := OutRetry;
    return;
  end;

  operation.outcome := OutPark;
  operation.allocation := chosen;
  if view_state = TagExclusive | view_state = TagModified then
    operation.has_victim := true;
    operation.victim_line := view_line;
    operation.line_dirty := view_state = TagModified | view_dirty;
  end;
end;

-- =============================================================================
-- P3: atomic unit, queue head taken, pool read issued
-- =============================================================================

procedure StageExecute(var operation: Operation);
var line  : Line;
var value : LineValue;
var queue : QueueValue;
var index : Pool;
var found : boolean;
begin
  -- A copied victim is answered from its line buffer, otherwise from the banks
  if operation.kind = OpSnoop & operation.outcome != OutSnoopMiss then
    operation.operand := ReadRows();
    if operation.outcome = OutSnoopVictim then
      for candidate: Entry do
        if entries[candidate].victim = VictimPull
           & entries[candidate].victim_line = operation.line then
          operation.operand := entries[candidate].buffer;
        end;
      end;
    end;
    return;
  end;

  if operation.kind = OpVictimCopy then
    operation.operand := ReadRows();
    return;
  end;

  if !(IsTileOp(operation.kind) & operation.outcome = OutHit) then
    return;
  end;
  line := operation.line;

  -- Checks against the reference
  value := ReadRows();
  operation.operand := value;
  assert host_owns[line] "atomic on a line that the host has taken";
  assert RowEqual(value, ghost_line[line], operation.word) "atomic reads a stale row";
  if UsesQueue(operation.kind) then
    queue := ReadQueue();
    assert queue.count = ghost_queue.size "queue read is stale";
  end;

  operation.result := value;

  if operation.kind = OpFetchAdd then
    if operation.word = Word2 then
      operation.result.word2 := (value.word2 + 1) % 2;
    else
      operation.result.word3 := (value.word3 + 1) % 2;
    end;
    operation.writes_row1 := true;
    operation.grant := GrantValue;

  elsif operation.kind = OpCas then
    if !value.lock.held then
      operation.result.lock.held := true;
      operation.result.lock.holder := operation.tile;
      operation.writes_row0 := true;
      operation.grant := GrantLock;
    else
      operation.grant := GrantValue;
    end;

  elsif operation.kind = OpAcquire then
    if !value.lock.held then
      operation.result.lock.held := true;
      operation.result.lock.holder := operation.tile;
      operation.writes_row0 := true;
      operation.grant := GrantLock;
    else
      -- Take a free pool entry and link it behind the tail
      found := false;
      for entry: Pool do
        if !found & pool_free[entry] then
          index := entry;
          found := true;
        end;
      end;
      assert found "waiter pool overflow";
      pool_free[index] := false;
      operation.pool_entry := index;
      operation.writes_pool := true;
      if queue.count > 0 then
        operation.has_link := true;
        operation.link_from := queue.tail;
      else
        queue.head := index;
      end;
      queue.tail := index;
      queue.count := queue.count + 1;
      operation.queue := queue;
      operation.writes_queue := true;
      ghost_queue.tiles[ghost_queue.size] := operation.tile;
      ghost_queue.size := ghost_queue.size + 1;
    end;

  else
    assert value.lock.held & value.lock.holder = operation.tile
      "release by a tile that does not hold the lock";
    tiles[operation.tile].holds := false;
    operation.writes_row0 := true;
    if queue.count > 0 then
      -- Head taken now, its pool entry read for P4
      operation.pool_entry := queue.head;
      operation.queue := queue;
      operation.expected := ghost_queue.tiles[0];
      operation.result.lock.holder := ghost_queue.tiles[0];
      for slot: Pool do
        if slot + 1 < ghost_queue.size then
          ghost_queue.tiles[slot] := ghost_queue.tiles[slot + 1];
        end;
      end;
      ghost_queue.size := ghost_queue.size - 1;
      undefine ghost_queue.tiles[ghost_queue.size];
    else
      operation.result.lock.held := false;
      undefine operation.result.lock.holder;
      operation.grant := GrantValue;
    end;
  end;

  -- The reference moves in execution order
  if operation.writes_row0 then
    ghost_line[line].lock := operation.result.lock;
  end;
  if operation.writes_row1 then
    ghost_line[line].word2 := operation.result.word2;
    ghost_line[line].word3 := operation.result.word3;
  end;
end;

-- =============================================================================
-- P4: pool entry taken, grant or host message formed
-- =============================================================================

procedure StageGrant(var operation: Operation);
var line   : Line;
var link   : PoolValue;
var entry  : Entry;
var victim : Line;
begin
  if operation.kind != OpVictimCopy then
    line := operation.line;
  end;

  -- Handoff: the head waiter's entry arrives from the pool
  if operation.kind = OpRelease & operation.outcome = OutHit & operation.grant = GrantNone then
    link := ReadPool(operation.pool_entry);
    assert !isundefined(link.tile) & link.tile = operation.expected "waiter link is stale";
    pool_free[operation.pool_entry] := true;
    operation.result.lock.holder := link.tile;
    operation.queue.count := operation.queue.count - 1;
    if operation.queue.count > 0 then
      assert !isundefined(link.next) "waiter link is stale";
      operation.queue.head := link.next;
    else
      undefine operation.queue.head;
      undefine operation.queue.tail;
    end;
    operation.writes_queue := true;
    operation.grant := GrantLock;
    operation.grant_tile := link.tile;
    PushGrant(GrantLock, link.tile, line);
    tiles[operation.tile].state := TileIdle;
    return;
  end;

  if IsTileOp(operation.kind) then
    if operation.outcome = OutRetry then
      operation.grant := GrantRetry;
    end;
    if operation.grant != GrantNone then
      operation.grant_tile := operation.tile;
      PushGrant(operation.grant, operation.tile, line);
    else
      DropGrantSlot();
      if operation.outcome = OutHit then
        tiles[operation.tile].state := TileQueued;
      end;
    end;
    return;
  end;

  -- Snoop response: the host takes the line now
  if operation.kind = OpSnoop then
    PushHostMessage();
    if operation.outcome = OutSnoopHit & !operation.line_dirty then
      assert host_memory[line] = ghost_line[line] "clean response for a modified line";
    elsif operation.outcome != OutSnoopMiss then
      if host_owns[line] then
        assert operation.operand = ghost_line[line] "snooped data differs from the last atomic";
        host_memory[line] := operation.operand;
      else
        assert operation.operand = host_memory[line] "late snooped data differs from the host's";
      end;
    end;
    if operation.outcome = OutSnoopMiss & host_owns[line] then
      -- A silently dropped clean line
      assert host_memory[line] = ghost_line[line] "snoop missed a line with modified data";
    end;
    host_owns[line] := false;
    snoops[line] := SnoopNone;
    return;
  end;

  -- Victim copy: line buffer written, DirtyEvict formed, then RdOwn
  if operation.kind = OpVictimCopy then
    entry := operation.entry;
    victim := entries[entry].victim_line;
    PushHostMessage();
    if entries[entry].victim = VictimCopyDue then
      if host_owns[victim] then
        assert operation.operand = ghost_line[victim] "victim copy misses a pending write";
      end;
      entries[entry].victim := VictimPull;
      entries[entry].buffer := operation.operand;
    end;
    entries[entry].phase := FetchRequested;
  end;
end;

-- =============================================================================
-- P5: data bank, tag, queue table and pool written
-- =============================================================================

procedure StageWrite(operation: Operation);
var entry: Entry;
begin
  if operation.writes_row0 then
    data_row0 := operation.result.lock;
  end;
  if operation.writes_row1 then
    data_row1.word2 := operation.result.word2;
    data_row1.word3 := operation.result.word3;
  end;
  if operation.writes_row0 | operation.writes_row1 then
    dirty := true;
  end;
  if operation.writes_queue then
    queue_table := operation.queue;
    waiter_bit := operation.queue.count > 0;
  end;
  if operation.writes_pool then
    pool[operation.pool_entry].tile := operation.tile;
    undefine pool[operation.pool_entry].next;
    if operation.has_link then
      pool[operation.link_from].next := operation.pool_entry;
    end;
  end;

  -- Miss: allocate the entry and make the way unhittable
  if operation.outcome = OutPark then
    entry := operation.allocation;
    assert entries[entry].phase = FetchFree "tracker entry allocated twice";
    entries[entry].line := operation.line;
    entries[entry].tile := operation.tile;
    entries[entry].kind := operation.kind;
    entries[entry].word := operation.word;
    fetching := true;
    if operation.has_victim & operation.line_dirty then
      entries[entry].phase := FetchCopy;
      entries[entry].victim := VictimCopyDue;
      entries[entry].victim_line := operation.victim_line;
    else
      if operation.has_victim then
        assert host_memory[operation.victim_line] = ghost_line[operation.victim_line]
          "clean victim dropped with modified data";
      end;
      entries[entry].phase := FetchRequested;
    end;
  end;

  -- Snoop: the line goes to I, keeping its tag when it has waiters
  if operation.outcome = OutSnoopHit then
    if operation.waiters then
      tag_state := TagInvalid;
    else
      tag_state := TagEmpty;
      undefine tag_line;
    end;
    dirty := false;
  end;

  -- A victim taken before its copy is answered from the banks
  if operation.outcome = OutSnoopVictim then
    for candidate: Entry do
      if entries[candidate].victim = VictimCopyDue
         & entries[candidate].victim_line = operation.line then
        entries[candidate].victim := VictimTaken;
        entries[candidate].phase := FetchRequested;
      end;
    end;
  end;

  if operation.kind = OpFill then
    entry := operation.entry;
    data_row0 := entries[entry].fill.lock;
    data_row1.word2 := entries[entry].fill.word2;
    data_row1.word3 := entries[entry].fill.word3;
    tag_line := entries[entry].line;
    if entries[entry].modified then
      tag_state := TagModified;
    else
      tag_state := TagExclusive;
    end;
    fetching := false;
    dirty := false;
    entries[entry].phase := FetchFilled;
    entries[entry].modified := false;
    undefine entries[entry].fill;
  end;
end;

-- =============================================================================
-- One core cycle
-- =============================================================================

procedure CheckPorts();
var tag_uses   : 0..2;
var row0_uses  : 0..2;
var row1_uses  : 0..2;
var queue_uses : 0..2;
var pool_uses  : 0..2;
begin
  tag_uses := 0;
  row0_uses := 0;
  row1_uses := 0;
  queue_uses := 0;
  pool_uses := 0;
  if ReadsTag(stages[1].kind) then
    tag_uses := tag_uses + 1;
  end;
  if stages[5].outcome = OutSnoopHit | stages[5].kind = OpFill then
    tag_uses := tag_uses + 1;
  end;
  if (stages[2].outcome = OutHit | stages[2].outcome = OutSnoopHit
      | stages[2].outcome = OutSnoopVictim | stages[2].kind = OpVictimCopy) then
    if ReadsRow(stages[2].kind, 0) then
      row0_uses := row0_uses + 1;
    end;
    if ReadsRow(stages[2].kind, 1) then
      row1_uses := row1_uses + 1;
    end;
    if UsesQueue(stages[2].kind) then
      queue_uses := queue_uses + 1;
    end;
  end;
  if stages[5].writes_row0 | stages[5].kind = OpFill then
    row0_uses := row0_uses + 1;
  end;
  if stages[5].writes_row1 | stages[5].kind = OpFill then
    row1_uses := row1_uses + 1;
  end;
  if stages[5].writes_queue then
    queue_uses := queue_uses + 1;
  end;
  if stages[3].kind = OpRelease & stages[3].outcome = OutHit & stages[3].grant = GrantNone then
    pool_uses := pool_uses + 1;
  end;
  if stages[5].writes_pool then
    pool_uses := pool_uses + 1;
  end;
  assert tag_uses <= 1 & row0_uses <= 1 & row1_uses <= 1
       & queue_uses <= 1 & pool_uses <= 1 "two accesses to one macro in a cycle";
end;

-- The grant flit register sends on each clk_half edge and then refills
procedure TilePort();
begin
  half_edge := !half_edge;
  if !half_edge then
    return;
  end;
  if flit.kind != GrantNone then
    if flit.kind != GrantRetry then
      assert host_owns[flit.line] "grant leaves for a line not held in M or E";
    end;
    Deliver(flit);
    credits_out := credits_out + 1;
    undefine flit;
    flit.kind := GrantNone;
  end;
  if egress_count > 0 & (SLOT_RESERVE | credits_free > 0) then
    if !SLOT_RESERVE then
      credits_free := credits_free - 1;
    end;
    flit := egress[0];
    for slot: EgressSlot do
      if slot + 1 < egress_count then
        egress[slot] := egress[slot + 1];
      end;
    end;
    egress_count := egress_count - 1;
    undefine egress[egress_count];
    egress[egress_count].kind := GrantNone;
  end;
end;

procedure Reserve(kind: OpKind);
begin
  if SLOT_RESERVE then
    if IsTileOp(kind) then
      egress_reserved := egress_reserved + 1;
      credits_free := credits_free - 1;
    elsif kind = OpSnoop | kind = OpVictimCopy then
      d2h_reserved := d2h_reserved + 1;
    end;
  end;
end;

-- Fields that no later stage reads are cleared, so that equal pipelines
-- compare equal
procedure Retire(var operation: Operation; stage: Stage);
begin
  if stage = 2 then
    operation.matched := false;
  elsif stage = 3 & IsTileOp(operation.kind) then
    undefine operation.operand;
    if !operation.writes_row0 & !(operation.kind = OpRelease & operation.outcome = OutHit) then
      undefine operation.result.lock;
    end;
    if !operation.writes_row1 then
      undefine operation.result.word2;
      undefine operation.result.word3;
    end;
  elsif stage = 4 then
    undefine operation.operand;
    undefine operation.expected;
    undefine operation.grant_tile;
    operation.grant := GrantNone;
  end;
end;

-- Stages run from P4 back to P1, so that each sees what the older ones form
-- in the same cycle, and P5 writes land at the end of the cycle.
procedure Cycle(issued: Operation);
begin
  Reserve(issued.kind);
  TilePort();
  if stages[4].kind != OpNone then
    StageGrant(stages[4]);
  end;
  if stages[3].kind != OpNone then
    StageExecute(stages[3]);
  end;
  if stages[2].kind != OpNone then
    StageCompare(stages[2]);
  end;
  Retire(stages[2], 2);
  Retire(stages[4], 4);
  if stages[1].kind != OpNone then
    StageTagRead(stages[1]);
  end;
  CheckPorts();
  Retire(stages[3], 3);
  if stages[5].kind != OpNone then
    StageWrite(stages[5]);
  end;
  for stage := 5 to 2 by -1 do
    stages[stage] := stages[stage - 1];
  end;
  stages[1] := issued;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "line A in the way or at the host"
begin
  for stage: Stage do
    ClearOperation(stages[stage]);
  end;

  if START_CACHED then
    tag_line := LineA;
    tag_state := TagExclusive;
  else
    undefine tag_line;
    tag_state := TagEmpty;
  end;
  data_row0.held := false;
  undefine data_row0.holder;
  undefine data_row1;
  data_row1.word2 := 0;
  data_row1.word3 := 0;
  undefine queue_table;
  queue_table.count := 0;
  for entry: Pool do
    undefine pool[entry];
    pool_free[entry] := true;
  end;

  fetching := false;
  dirty := false;
  waiter_bit := false;
  for entry: Entry do
    ClearEntry(entry);
  end;

  for slot: EgressSlot do
    undefine egress[slot];
    egress[slot].kind := GrantNone;
  end;
  egress_count := 0;
  egress_reserved := 0;
  undefine flit;
  flit.kind := GrantNone;
  half_edge := false;
  credits_free := CREDIT_COUNT;
  credits_out := 0;
  d2h_count := 0;
  d2h_reserved := 0;

  for line: Line do
    host_memory[line].lock.held := false;
    undefine host_memory[line].lock.holder;
    host_memory[line].word2 := 0;
    host_memory[line].word3 := 0;
    ghost_line[line] := host_memory[line];
    snoops[line] := SnoopNone;
  end;
  host_owns[LineA] := START_CACHED;
  host_owns[LineB] := false;

  for tile: Tile do
    tiles[tile].state := TileIdle;
    tiles[tile].holds := false;
  end;
  undefine ghost_queue;
  ghost_queue.size := 0;
end;

-- =============================================================================
-- P0: issue
-- =============================================================================

rule "no issue"
  true
==>
var issued: Operation;
begin
  ClearOperation(issued);
  Cycle(issued);
end;

ruleset tile: Tile; kind: OpKind; line: Line; word: Word do
  rule "issue a tile request"
    IsTileOp(kind)
    & (kind = OpFetchAdd -> COUNTERS_USED)
    & (kind = OpCas -> CAS_USED)
    & ((kind = OpAcquire | kind = OpRelease) -> LOCKS_USED)
    & tiles[tile].state = TileIdle
    & (line = LineA | LINE_B_USED)
    & (kind = OpFetchAdd -> (word = Word2 | (word = Word3 & line = LineA & WORD3_USED)))
    & (kind != OpFetchAdd -> (word = Word0 & line = LineA))
    & ((kind = OpAcquire | kind = OpCas) -> !tiles[tile].holds)
    & (kind = OpRelease -> tiles[tile].holds)
    & !PortStall(kind)
    & GrantSlotFree()
    & !TileLineHeld(line)
  ==>
  var issued: Operation;
  begin
    ClearOperation(issued);
    issued.kind := kind;
    issued.line := line;
    issued.word := word;
    issued.tile := tile;
    tiles[tile].state := TileBusy;
    Cycle(issued);
  end;
end;

ruleset line: Line do
  rule "issue a snoop"
    snoops[line] = SnoopPending
    & !SnoopBlocked(line)
    & !PortStall(OpSnoop)
    & !LineStall(line)
    & HostSlotFree()
  ==>
  var issued: Operation;
  begin
    ClearOperation(issued);
    issued.kind := OpSnoop;
    issued.line := line;
    snoops[line] := SnoopIssued;
    Cycle(issued);
  end;
end;

ruleset entry: Entry do

  rule "issue a victim copy"
    entries[entry].victim = VictimCopyDue
    & !(exists stage: Stage do stages[stage].kind = OpVictimCopy end)
    & !PortStall(OpVictimCopy)
    & !LineStall(entries[entry].victim_line)
    & HostSlotFree()
  ==>
  var issued: Operation;
  begin
    ClearOperation(issued);
    issued.kind := OpVictimCopy;
    issued.entry := entry;
    Cycle(issued);
  end;

  rule "issue a fill"
    entries[entry].phase = FetchReady
    & !(exists stage: Stage do stages[stage].kind = OpFill end)
    & !PortStall(OpFill)
    & !LineStall(entries[entry].line)
  ==>
  var issued: Operation;
  begin
    ClearOperation(issued);
    issued.kind := OpFill;
    issued.entry := entry;
    issued.line := entries[entry].line;
    Cycle(issued);
  end;

  rule "issue a replay"
    entries[entry].phase = FetchFilled
    & !(exists stage: Stage do stages[stage].replay & stages[stage].entry = entry end)
    & !PortStall(entries[entry].kind)
    & GrantSlotFree()
  ==>
  var issued: Operation;
  begin
    ClearOperation(issued);
    issued.kind := entries[entry].kind;
    issued.replay := true;
    issued.entry := entry;
    issued.line := entries[entry].line;
    issued.word := entries[entry].word;
    issued.tile := entries[entry].tile;
    Cycle(issued);
  end;

end;

-- =============================================================================
-- Host and tile network, between cycles
-- =============================================================================

ruleset line: Line do
  rule "host sends a snoop"
    host_owns[line] & snoops[line] = SnoopNone
  ==>
  begin
    snoops[line] := SnoopPending;
  end;
end;

ruleset entry: Entry; modified: boolean do
  rule "host answers RdOwn with GO and data"
    entries[entry].phase = FetchRequested
    & snoops[entries[entry].line] = SnoopNone
    & !(exists other: Entry do
          entries[other].victim = VictimPull
          & entries[other].victim_line = entries[entry].line
        end)
  ==>
  var line: Line;
  begin
    line := entries[entry].line;
    assert !host_owns[line] | host_memory[line] = ghost_line[line]
      "RdOwn for a line whose modified copy the device holds";
    host_owns[line] := true;
    entries[entry].phase := FetchReady;
    entries[entry].modified := modified;
    entries[entry].fill := host_memory[line];
  end;
end;

-- The line buffer stays until a snoop to the victim in P1 to P4 has answered
ruleset entry: Entry do
  rule "host pulls a victim"
    (entries[entry].victim = VictimPull | entries[entry].victim = VictimTaken)
    & snoops[entries[entry].victim_line] != SnoopIssued
  ==>
  var line: Line;
  begin
    line := entries[entry].victim_line;
    if entries[entry].victim = VictimPull then
      if host_owns[line] then
        assert entries[entry].buffer = ghost_line[line]
          "write-back data differs from the last atomic";
        host_memory[line] := entries[entry].buffer;
        host_owns[line] := false;
      else
        assert entries[entry].buffer = host_memory[line]
          "late write-back data differs from the host's";
      end;
    end;
    entries[entry].victim := VictimNone;
    undefine entries[entry].victim_line;
    undefine entries[entry].buffer;
  end;
end;

rule "host takes a D2H message"
  d2h_count > 0
==>
begin
  d2h_count := d2h_count - 1;
end;

rule "tile network returns a grant credit"
  credits_out > 0
==>
begin
  credits_out := credits_out - 1;
  credits_free := credits_free + 1;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "two tracker entries for one line"
  forall first: Entry do forall second: Entry do
    first < second & entries[first].phase != FetchFree & entries[second].phase != FetchFree
    -> entries[first].line != entries[second].line
  end end;

invariant "way allocated to two entries"
  forall first: Entry do forall second: Entry do
    first < second -> (entries[first].phase = FetchFree | entries[second].phase = FetchFree)
  end end;

invariant "lock word disagrees with its holder"
  forall tile: Tile do
    tiles[tile].holds -> (ghost_line[LineA].lock.held & ghost_line[LineA].lock.holder = tile)
  end;

invariant "host memory stale while the device holds nothing"
  forall line: Line do
    !host_owns[line] -> host_memory[line] = ghost_line[line]
  end;
