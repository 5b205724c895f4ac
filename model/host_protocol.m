-- -----------------------------------------------------------------------------
-- host_protocol.m: CXL.cache host protocol and line rules
-- -----------------------------------------------------------------------------
--
-- Every agent action is atomic here, and the issue pipeline is modelled in
-- issue_pipeline.m. Left out: barriers and compare-and-swap (a lock acquire
-- stands for both), host-side writers of the lines, credits and channel
-- back-pressure, and the clearing pass. The host grants E or M only, snoops
-- only lines that it has granted, and sends no snoop kind because the agent
-- answers every kind alike. A snoop response and its D2H data travel as one
-- message.
--
-- make model checks three sizes: one way with two lines (evictions, the
-- victim rules and a nested lock on a full set), two ways with two lines (a
-- refetch while the other way is free), and three tiles on one line (two
-- waiters in order). Each switch below is true in the checked model, and
-- make model also runs it with each one false and expects the error named
-- beside it.

-- =============================================================================
-- Sizes and switches
-- =============================================================================

const
  TILE_COUNT  : 2;
  LINE_COUNT  : 2;
  WAY_COUNT   : 1;
  ENTRY_COUNT : 2;
  COUNT_LIMIT : 2;

  VICTIM_MATCH           : true;  -- "snoop on victim answered without its data"
  FILL_NEEDS_GO_AND_DATA : true;  -- "replay reads a row that the fill has not written"
  REPLAY_BEFORE_SNOOP    : true;  -- "snoop takes a fetched line before its replay"
  REFETCH_INTO_SAME_WAY  : true;  -- "line held in two ways"
  THIRD_LINE_WITHOUT_WAY : true;  -- deadlock, a nested acquire retried forever
  VICTIM_SKIPS_REPLAY    : true;  -- "replay reads a row that the fill has not written"

-- =============================================================================
-- Types
-- =============================================================================

type
  Tile      : scalarset(TILE_COUNT);
  Entry     : scalarset(ENTRY_COUNT);
  Line      : 0..LINE_COUNT-1;
  Way       : 0..WAY_COUNT-1;
  QueueSlot : 0..TILE_COUNT-2;
  QueueSize : 0..TILE_COUNT-1;
  Count     : 0..COUNT_LIMIT-1;

  LineValue : record
    held   : boolean;
    holder : Tile;
    count  : Count;
  end;

  WaiterQueue : record
    size  : QueueSize;
    tiles : array [QueueSlot] of Tile;
  end;

  Operation     : enum { Acquire, Release, FetchAdd };
  SnoopResponse : enum { RspIHitI, RspIHitSE, RspIFwdM };
  WayState      : enum { WayEmpty, WayTaken, WayFetching, WayExclusive, WayModified };
  FetchPhase    : enum { FetchIdle, FetchRequested, FetchFilled };
  VictimState   : enum { VictimNone, VictimDirty, VictimTaken };
  TileState     : enum { TileIdle, TileSent, TileWaiting };

  -- WayTaken keeps the tag and queue of a snooped line with waiters
  CacheWay : record
    state : WayState;
    line  : Line;
    data  : LineValue;
    queue : WaiterQueue;
  end;

  -- Message flags sit with the CQID or UQID that tags them
  TrackerEntry : record
    phase         : FetchPhase;
    line          : Line;
    has_way       : boolean;
    way           : Way;
    tile          : Tile;
    operation     : Operation;
    go_received   : boolean;
    go_modified   : boolean;
    data_received : boolean;
    victim        : VictimState;
    victim_line   : Line;
    buffer        : LineValue;
    rdown_sent    : boolean;
    evict_sent    : boolean;
    go_sent       : boolean;
    go_sent_modified : boolean;
    data_sent     : boolean;
    data_value    : LineValue;
    pull_sent     : boolean;
  end;

  TileRecord : record
    state     : TileState;
    operation : Operation;
    line      : Line;
    holds     : array [Line] of boolean;
  end;

  HostLine : record
    device_owns : boolean;
    memory      : LineValue;
    snoop_open  : boolean;
    pull_open   : boolean;
  end;

  SnoopChannel : record
    snoop_sent     : boolean;
    response_sent  : boolean;
    response       : SnoopResponse;
    response_value : LineValue;
  end;

  -- One host write-pull slot per UQID
  PullSlot : record
    open            : boolean;
    line            : Line;
    writeback_sent  : boolean;
    writeback_value : LineValue;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  ways     : array [Way] of CacheWay;
  lru      : Way;
  entries  : array [Entry] of TrackerEntry;
  tiles    : array [Tile] of TileRecord;
  hosts    : array [Line] of HostLine;
  channels : array [Line] of SnoopChannel;
  pulls    : array [Entry] of PullSlot;

  -- Reference: last value written by an atomic, and waiters in arrival order
  ghost_value : array [Line] of LineValue;
  ghost_queue : array [Line] of WaiterQueue;

-- =============================================================================
-- Functions
-- =============================================================================

function OtherWay(way: Way): Way;
begin
  return (way + 1) % WAY_COUNT;
end;

procedure ClearQueue(var queue: WaiterQueue);
begin
  undefine queue;
  queue.size := 0;
end;

procedure Enqueue(var queue: WaiterQueue; tile: Tile);
begin
  queue.tiles[queue.size] := tile;
  queue.size := queue.size + 1;
end;

procedure Dequeue(var queue: WaiterQueue);
begin
  for slot: QueueSlot do
    if slot + 1 < queue.size then
      queue.tiles[slot] := queue.tiles[slot + 1];
    end;
  end;
  queue.size := queue.size - 1;
  undefine queue.tiles[queue.size];
end;

procedure ClearWay(way: Way);
begin
  undefine ways[way];
  ways[way].state := WayEmpty;
  ClearQueue(ways[way].queue);
end;

procedure ClearFetch(entry: Entry);
begin
  entries[entry].phase := FetchIdle;
  undefine entries[entry].line;
  entries[entry].has_way := false;
  undefine entries[entry].way;
  undefine entries[entry].tile;
  undefine entries[entry].operation;
  entries[entry].go_received := false;
  entries[entry].go_modified := false;
  entries[entry].data_received := false;
end;

procedure ClearVictim(entry: Entry);
begin
  entries[entry].victim := VictimNone;
  undefine entries[entry].victim_line;
  undefine entries[entry].buffer;
end;

function EntryFree(entry: Entry): boolean;
begin
  return entries[entry].phase = FetchIdle
       & entries[entry].victim = VictimNone
       & !entries[entry].rdown_sent
       & !entries[entry].evict_sent
       & !entries[entry].go_sent
       & !entries[entry].data_sent
       & !entries[entry].pull_sent;
end;

function FetchingLine(line: Line): boolean;
begin
  return exists entry: Entry do
    entries[entry].phase != FetchIdle & entries[entry].line = line
  end;
end;

function VictimLine(line: Line): boolean;
begin
  return exists entry: Entry do
    entries[entry].victim != VictimNone & entries[entry].victim_line = line
  end;
end;

function ReplayDue(line: Line): boolean;
begin
  return exists entry: Entry do
    entries[entry].phase = FetchFilled & entries[entry].line = line
  end;
end;

-- A snoop waits once the GO for its line is in, until the fill and replay end
function SnoopHeld(line: Line): boolean;
begin
  return exists entry: Entry do
    ((entries[entry].phase = FetchRequested & entries[entry].go_received)
     | (entries[entry].phase = FetchFilled & REPLAY_BEFORE_SNOOP))
    & entries[entry].line = line
  end;
end;

-- A filled way stays pinned until its parked request has replayed
function WayPinned(way: Way): boolean;
begin
  return ways[way].state = WayFetching
       | ways[way].queue.size > 0
       | (VICTIM_SKIPS_REPLAY
          & exists entry: Entry do
              entries[entry].phase = FetchFilled & entries[entry].has_way
              & entries[entry].way = way
            end);
end;

function GoInFlight(line: Line): boolean;
begin
  return exists entry: Entry do
    entries[entry].go_sent & entries[entry].line = line
  end;
end;

function ValidCopies(line: Line): 0..4;
var copies: 0..4;
begin
  copies := 0;
  for way: Way do
    if (ways[way].state = WayExclusive | ways[way].state = WayModified)
       & ways[way].line = line then
      copies := copies + 1;
    end;
  end;
  for entry: Entry do
    if entries[entry].victim = VictimDirty & entries[entry].victim_line = line then
      copies := copies + 1;
    end;
    if entries[entry].phase = FetchFilled & !entries[entry].has_way
       & entries[entry].line = line then
      copies := copies + 1;
    end;
  end;
  return copies;
end;

-- =============================================================================
-- Tile grants and atomics
-- =============================================================================

procedure GrantLock(tile: Tile; line: Line);
begin
  for other: Tile do
    assert !tiles[other].holds[line] "lock granted to two tiles";
  end;
  tiles[tile].holds[line] := true;
  tiles[tile].state := TileIdle;
  undefine tiles[tile].operation;
  undefine tiles[tile].line;
end;

procedure Acknowledge(tile: Tile);
begin
  tiles[tile].state := TileIdle;
  undefine tiles[tile].operation;
  undefine tiles[tile].line;
end;

-- Executes on a held copy. Without a queue (a line run in a tracker entry),
-- an acquire that would wait is sent back with a retry grant.
procedure Execute(tile: Tile; operation: Operation; line: Line;
                  var value: LineValue; var queue: WaiterQueue;
                  has_queue: boolean; var modified: boolean);
var next: Tile;
begin
  assert !isundefined(value.count) "replay reads a row that the fill has not written";
  assert value = ghost_value[line] "atomic reads a stale value";
  assert hosts[line].device_owns "atomic on a line that the host has not granted";
  modified := false;

  if operation = Acquire then
    if !value.held then
      value.held := true;
      value.holder := tile;
      modified := true;
      GrantLock(tile, line);
    elsif has_queue then
      Enqueue(queue, tile);
      Enqueue(ghost_queue[line], tile);
      tiles[tile].state := TileWaiting;
    else
      tiles[tile].state := TileSent;
    end;

  elsif operation = Release then
    assert value.held & value.holder = tile "release by a tile that does not hold the lock";
    tiles[tile].holds[line] := false;
    if has_queue & queue.size > 0 then
      next := queue.tiles[0];
      assert next = ghost_queue[line].tiles[0] "waiters granted out of order";
      Dequeue(queue);
      Dequeue(ghost_queue[line]);
      value.holder := next;
      GrantLock(next, line);
    else
      assert ghost_queue[line].size = 0 "lock freed with waiters left behind";
      value.held := false;
      undefine value.holder;
    end;
    modified := true;
    Acknowledge(tile);

  else
    value.count := (value.count + 1) % COUNT_LIMIT;
    modified := true;
    Acknowledge(tile);
  end;

  ghost_value[line] := value;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "all lines at the host"
begin
  for way: Way do
    ClearWay(way);
  end;
  lru := 0;

  for entry: Entry do
    undefine entries[entry];
    ClearFetch(entry);
    ClearVictim(entry);
    entries[entry].rdown_sent := false;
    entries[entry].evict_sent := false;
    entries[entry].go_sent := false;
    entries[entry].go_sent_modified := false;
    entries[entry].data_sent := false;
    entries[entry].pull_sent := false;
    undefine pulls[entry];
    pulls[entry].open := false;
    pulls[entry].writeback_sent := false;
  end;

  for tile: Tile do
    undefine tiles[tile];
    tiles[tile].state := TileIdle;
    for line: Line do
      tiles[tile].holds[line] := false;
    end;
  end;

  for line: Line do
    undefine hosts[line];
    hosts[line].device_owns := false;
    hosts[line].memory.held := false;
    hosts[line].memory.count := 0;
    hosts[line].snoop_open := false;
    hosts[line].pull_open := false;
    undefine channels[line];
    channels[line].snoop_sent := false;
    channels[line].response_sent := false;
    ghost_value[line] := hosts[line].memory;
    ClearQueue(ghost_queue[line]);
  end;
end;

-- =============================================================================
-- Tiles
-- =============================================================================

-- Locks are taken in line order, so that the tiles themselves cannot deadlock
ruleset tile: Tile; line: Line do

  rule "tile sends acquire"
    tiles[tile].state = TileIdle
    & !(exists held: Line do held >= line & tiles[tile].holds[held] end)
  ==>
  begin
    tiles[tile].state := TileSent;
    tiles[tile].operation := Acquire;
    tiles[tile].line := line;
  end;

  rule "tile sends release"
    tiles[tile].state = TileIdle & tiles[tile].holds[line]
  ==>
  begin
    tiles[tile].state := TileSent;
    tiles[tile].operation := Release;
    tiles[tile].line := line;
  end;

  rule "tile sends fetch-add"
    tiles[tile].state = TileIdle
  ==>
  begin
    tiles[tile].state := TileSent;
    tiles[tile].operation := FetchAdd;
    tiles[tile].line := line;
  end;

end;

-- =============================================================================
-- Agent: tile requests
-- =============================================================================

ruleset tile: Tile do
  rule "agent takes a tile request"
    tiles[tile].state = TileSent
  ==>
  var line      : Line;
  var operation : Operation;
  var found     : boolean;
  var way       : Way;
  var entry     : Entry;
  var modified  : boolean;
  var run_without_way : boolean;
  begin
    line := tiles[tile].line;
    operation := tiles[tile].operation;

    -- Retry: line in fetch, or victim not yet written back
    if FetchingLine(line) | (VICTIM_MATCH & VictimLine(line)) then
      return;
    end;

    -- Hit
    for candidate: Way do
      if (ways[candidate].state = WayExclusive | ways[candidate].state = WayModified)
         & ways[candidate].line = line then
        Execute(tile, operation, line, ways[candidate].data, ways[candidate].queue,
                true, modified);
        if modified then
          ways[candidate].state := WayModified;
        end;
        lru := OtherWay(candidate);
        return;
      end;
    end;

    -- Every path below needs a tracker entry
    found := false;
    for candidate: Entry do
      if !found & EntryFree(candidate) then
        entry := candidate;
        found := true;
      end;
    end;
    if !found then
      return;
    end;

    -- Taken line with waiters: refetch into its own way, queue kept
    found := false;
    if REFETCH_INTO_SAME_WAY then
      for candidate: Way do
        if ways[candidate].state = WayTaken & ways[candidate].line = line then
          way := candidate;
          found := true;
        end;
      end;
    end;

    -- Miss: LRU way without waiters, fetch or replay
    run_without_way := false;
    if !found then
      if !WayPinned(lru) then
        way := lru;
        found := true;
      elsif !WayPinned(OtherWay(lru)) then
        way := OtherWay(lru);
        found := true;
      elsif THIRD_LINE_WITHOUT_WAY
            & forall candidate: Way do ways[candidate].queue.size > 0 end then
        run_without_way := true;
      else
        return;
      end;

      -- Victim: dirty lines are copied and written back, clean ones dropped
      if found then
        if ways[way].state = WayModified then
          entries[entry].victim := VictimDirty;
          entries[entry].victim_line := ways[way].line;
          entries[entry].buffer := ways[way].data;
          entries[entry].evict_sent := true;
        end;
        ClearWay(way);
        ways[way].line := line;
      end;
    end;

    if found then
      ways[way].state := WayFetching;
      undefine ways[way].data;
      entries[entry].has_way := true;
      entries[entry].way := way;
    end;

    entries[entry].phase := FetchRequested;
    entries[entry].line := line;
    entries[entry].tile := tile;
    entries[entry].operation := operation;
    entries[entry].rdown_sent := true;
    tiles[tile].state := TileWaiting;
  end;
end;

-- =============================================================================
-- Agent: host messages
-- =============================================================================

procedure CompleteFill(entry: Entry);
begin
  if entries[entry].go_received
     & (entries[entry].data_received | !FILL_NEEDS_GO_AND_DATA) then
    entries[entry].phase := FetchFilled;
    if entries[entry].has_way then
      if entries[entry].go_modified then
        ways[entries[entry].way].state := WayModified;
      else
        ways[entries[entry].way].state := WayExclusive;
      end;
      lru := OtherWay(entries[entry].way);
    end;
  end;
end;

ruleset entry: Entry do

  rule "agent takes GO"
    entries[entry].go_sent
  ==>
  begin
    assert entries[entry].phase = FetchRequested & !entries[entry].go_received
      "GO for no outstanding request";
    entries[entry].go_received := true;
    entries[entry].go_modified := entries[entry].go_sent_modified;
    entries[entry].go_sent := false;
    entries[entry].go_sent_modified := false;
    CompleteFill(entry);
  end;

  -- The fill goes to the data banks as it arrives, under an unhittable tag
  rule "agent takes fill data"
    entries[entry].data_sent
  ==>
  begin
    assert entries[entry].phase != FetchIdle & !entries[entry].data_received
      "fill data for no outstanding request";
    entries[entry].data_received := true;
    if entries[entry].has_way then
      ways[entries[entry].way].data := entries[entry].data_value;
    else
      entries[entry].buffer := entries[entry].data_value;
    end;
    entries[entry].data_sent := false;
    undefine entries[entry].data_value;
    CompleteFill(entry);
  end;

  -- A line run without a way is written back as soon as the request ends
  rule "agent replays the parked request"
    entries[entry].phase = FetchFilled
  ==>
  var line     : Line;
  var way      : Way;
  var modified : boolean;
  var no_queue : WaiterQueue;
  begin
    line := entries[entry].line;
    if entries[entry].has_way then
      way := entries[entry].way;
      Execute(entries[entry].tile, entries[entry].operation, line,
              ways[way].data, ways[way].queue, true, modified);
      if modified then
        ways[way].state := WayModified;
      end;
    else
      ClearQueue(no_queue);
      Execute(entries[entry].tile, entries[entry].operation, line,
              entries[entry].buffer, no_queue, false, modified);
      if modified | entries[entry].go_modified then
        entries[entry].victim := VictimDirty;
        entries[entry].victim_line := line;
        entries[entry].evict_sent := true;
      else
        undefine entries[entry].buffer;
      end;
    end;
    ClearFetch(entry);
  end;

  rule "agent takes GO_WritePull"
    entries[entry].pull_sent
  ==>
  begin
    assert entries[entry].victim != VictimNone "GO_WritePull for no DirtyEvict";
    pulls[entry].writeback_sent := true;
    pulls[entry].writeback_value := entries[entry].buffer;
    entries[entry].pull_sent := false;
    ClearVictim(entry);
  end;

end;

-- Snoops take every line to I. A victim is answered from its line buffer.
ruleset line: Line do
  rule "agent takes a snoop"
    channels[line].snoop_sent & !SnoopHeld(line)
  ==>
  var response : SnoopResponse;
  var value    : LineValue;
  var done     : boolean;
  begin
    assert !ReplayDue(line) "snoop takes a fetched line before its replay";
    response := RspIHitI;
    undefine value;
    done := false;

    if VICTIM_MATCH then
      for entry: Entry do
        if entries[entry].victim = VictimDirty & entries[entry].victim_line = line then
          response := RspIFwdM;
          value := entries[entry].buffer;
          entries[entry].victim := VictimTaken;
          done := true;
        end;
      end;
    end;

    if !done then
      for way: Way do
        if (ways[way].state = WayExclusive | ways[way].state = WayModified)
           & ways[way].line = line then
          if ways[way].state = WayModified then
            response := RspIFwdM;
            value := ways[way].data;
          else
            response := RspIHitSE;
          end;
          if ways[way].queue.size > 0 then
            ways[way].state := WayTaken;
            undefine ways[way].data;
          else
            ClearWay(way);
          end;
        end;
      end;
    end;

    channels[line].snoop_sent := false;
    channels[line].response_sent := true;
    channels[line].response := response;
    channels[line].response_value := value;
  end;
end;

-- =============================================================================
-- Host
-- =============================================================================

-- The host holds a RdOwn while a snoop or a write pull of its line is open
ruleset entry: Entry; modified: boolean do
  rule "host answers RdOwn"
    entries[entry].rdown_sent
    & !hosts[entries[entry].line].snoop_open
    & !hosts[entries[entry].line].pull_open
  ==>
  var line: Line;
  begin
    line := entries[entry].line;
    -- A RdOwn for a granted line follows a silent drop of a clean copy
    assert !hosts[line].device_owns | hosts[line].memory = ghost_value[line]
      "RdOwn for a line whose modified copy the device holds";
    hosts[line].device_owns := true;
    entries[entry].rdown_sent := false;
    entries[entry].go_sent := true;
    entries[entry].go_sent_modified := modified;
    entries[entry].data_sent := true;
    entries[entry].data_value := hosts[line].memory;
  end;
end;

ruleset entry: Entry do

  rule "host answers DirtyEvict"
    entries[entry].evict_sent & !pulls[entry].open
  ==>
  begin
    entries[entry].evict_sent := false;
    entries[entry].pull_sent := true;
    pulls[entry].open := true;
    pulls[entry].line := entries[entry].victim_line;
    hosts[entries[entry].victim_line].pull_open := true;
  end;

  -- Data for a line that a snoop has already taken is a copy and is dropped
  rule "host takes write-back data"
    pulls[entry].writeback_sent
  ==>
  var line: Line;
  begin
    line := pulls[entry].line;
    if hosts[line].device_owns then
      assert pulls[entry].writeback_value = ghost_value[line]
        "write-back data differs from the last atomic";
      hosts[line].memory := pulls[entry].writeback_value;
      hosts[line].device_owns := false;
    else
      assert pulls[entry].writeback_value = hosts[line].memory
        "late write-back data differs from the snooped data";
    end;
    hosts[line].pull_open := false;
    undefine pulls[entry];
    pulls[entry].open := false;
    pulls[entry].writeback_sent := false;
  end;

end;

-- The host snoops only lines that it has granted, and a snoop never passes a
-- GO to the same line
ruleset line: Line do
  rule "host snoops a line"
    hosts[line].device_owns & !hosts[line].snoop_open & !GoInFlight(line)
  ==>
  begin
    hosts[line].snoop_open := true;
    channels[line].snoop_sent := true;
  end;
end;

ruleset line: Line do
  rule "host takes a snoop response"
    channels[line].response_sent
  ==>
  var value: LineValue;
  begin
    value := channels[line].response_value;
    if channels[line].response = RspIFwdM then
      if hosts[line].device_owns then
        assert value = ghost_value[line] "forwarded data differs from the last atomic";
        hosts[line].memory := value;
        hosts[line].device_owns := false;
      else
        assert value = hosts[line].memory "late forwarded data differs from the write-back";
      end;
    elsif channels[line].response = RspIHitSE then
      assert hosts[line].device_owns "RspIHitSE for a line that the host has not granted";
      assert hosts[line].memory = ghost_value[line] "clean response for a modified line";
      hosts[line].device_owns := false;
    elsif hosts[line].device_owns & !hosts[line].pull_open then
      -- A silently dropped clean line
      assert hosts[line].memory = ghost_value[line] "snoop on victim answered without its data";
      hosts[line].device_owns := false;
    end;
    hosts[line].snoop_open := false;
    undefine channels[line];
    channels[line].snoop_sent := false;
    channels[line].response_sent := false;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "line held in two ways"
  forall first: Way do forall second: Way do
    first < second & ways[first].state != WayEmpty & ways[second].state != WayEmpty
    -> ways[first].line != ways[second].line
  end end;

invariant "one valid copy of each line"
  forall line: Line do ValidCopies(line) <= 1 end;

invariant "valid copy without the host's grant"
  forall line: Line do ValidCopies(line) > 0 -> hosts[line].device_owns end;

invariant "lock word disagrees with its holder"
  forall line: Line do forall tile: Tile do
    tiles[tile].holds[line]
    = (ghost_value[line].held & ghost_value[line].holder = tile)
  end end;

invariant "host memory stale while the device holds nothing"
  forall line: Line do
    !hosts[line].device_owns -> hosts[line].memory = ghost_value[line]
  end;

liveness "every request completes"
  forall tile: Tile do tiles[tile].state = TileIdle end;
