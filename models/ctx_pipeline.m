-- Directory, log and pipelines, cycle by cycle

const
  QPN_COUNT: 3;
  WAYS: 2;
  FILLS: 2;
  LOG_ENTRIES: 2;
  CREDITS: 2;
  UPDATE_BUDGET: 3;
  LOOKUP_BUDGET: 2;
  RETRY_DEPTH: 2;
  RESUME_CYCLES: 4;
  LOST_LIMIT: 4;
  NO_FOREIGN: 4;
  MATCHES: CREDITS - 1;

type
  Qpn: scalarset(QPN_COUNT);
  Way: 0..WAYS - 1;
  Half: 0..1;
  Seq: 1..UPDATE_BUDGET;
  FillNumber: 0..FILLS - 1;
  Count: 0..UPDATE_BUDGET;
  Order: 0..LOOKUP_BUDGET;
  Match: 0..MATCHES - 1;
  TagWord: array[Way] of Qpn;
  Context: array[Half] of Count;

  LookupStage: record
    busy: boolean;
    qpn: Qpn;
    since: Count;
    order: Order;
    replay: boolean;
    tags: TagWord;
    way: Way;
  end;

  UpdateStage: record
    busy: boolean;
    qpn: Qpn;
    seq: Count;
    half: Half;
    mergeable: boolean;
    retried: boolean;
    tags: TagWord;
    way: Way;
    value: Count;
  end;

  WaitKind: enum { WAIT_FILL, WAIT_ANY, WOKEN, LOADED, REPLAYING };

  Waiter: record
    busy: boolean;
    qpn: Qpn;
    since: Count;
    order: Order;
    wait: WaitKind;
    fill: FillNumber;
    claimed: boolean;
  end;

  LogEntry: record
    busy: boolean;
    qpn: Qpn;
    first: Count;
    last: Count;
  end;

  FillState: enum { FILL_FREE, FILL_OPEN, FILL_SENT, FILL_RETURNED };

  Fill: record
    state: FillState;
    qpn: Qpn;
    way: Way;
    value: Count;
    merged: boolean;
  end;

  WriteBuffer: record
    busy: boolean;
    value: Count;
  end;

  Phase: enum { INSTALL_IDLE, INSTALL_MERGE, INSTALL_DRAIN, INSTALL_VICTIM, INSTALL_WRITE };

  UpdateInput: enum { NO_UPDATE, UPDATE_SEPARATE, UPDATE_MERGEABLE };

var
  -- transport side
  truth: array[Qpn] of Count;
  halfOf: array[Qpn] of array[Seq] of Half;
  nextOrder: array[Qpn] of Order;
  nextResponse: array[Qpn] of Order;
  updatesLeft: 0..UPDATE_BUDGET;
  lookupsLeft: 0..LOOKUP_BUDGET;
  inFlight: 0..CREDITS;

  -- directory and store
  tags: TagWord;
  valid: array[Way] of boolean;
  dirty: array[Way] of boolean;
  store: array[Way] of Context;
  writeBuffers: array[Way] of array[Half] of WriteBuffer;

  -- lookup pipeline
  lookupPort: LookupStage;
  lookup1: LookupStage;
  lookup2: LookupStage;
  lookup3: LookupStage;
  waiters: array[0..CREDITS - 1] of Waiter;
  claimOver: boolean;
  updateTurn: boolean;
  updateClaim: boolean;
  retryLogOnly: boolean;
  passedOver: 0..2;
  preferHead: boolean;
  lost: 0..LOST_LIMIT;

  -- update pipeline
  updatePort: UpdateStage;
  update1: UpdateStage;
  update2: UpdateStage;
  update3: UpdateStage;
  update4: UpdateStage;
  retries: array[0..RETRY_DEPTH - 1] of UpdateStage;
  retryCount: 0..RETRY_DEPTH;
  retryInFlight: boolean;
  retryWoken: boolean;

  -- log and fill tracker
  log: array[0..LOG_ENTRIES - 1] of LogEntry;
  fills: array[FillNumber] of Fill;

  -- install sequence
  phase: Phase;
  installing: FillNumber;
  victimTags: TagWord;
  resume: 0..RESUME_CYCLES;
  lfsr: Way;
  finished: boolean;

  -- spill buffer and host memory
  spillBusy: boolean;
  spillQpn: Qpn;
  spillValue: Count;
  memory: array[Qpn] of Count;

-- Queries

function hits(t: TagWord; q: Qpn): 0..WAYS;
begin
  for w: Way do
    if valid[w] then
      if t[w] = q then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function fillOf(q: Qpn): 0..FILLS;
begin
  for f: FillNumber do
    if fills[f].state != FILL_FREE then
      if fills[f].qpn = q then
        return f;
      end;
    end;
  end;
  return FILLS;
end;

function freeFill(): 0..FILLS;
begin
  for f: FillNumber do
    if fills[f].state = FILL_FREE then
      return f;
    end;
  end;
  return FILLS;
end;

function reserved(w: Way): boolean;
begin
  for f: FillNumber do
    if fills[f].state != FILL_FREE then
      if fills[f].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Lowest invalid unreserved way first, else the LFSR pick among unreserved ways.
function victim(pick: Way): 0..WAYS;
begin
  for w: Way do
    if !valid[w] & !reserved(w) then
      return w;
    end;
  end;
  if !reserved(pick) then
    return pick;
  end;
  for w: Way do
    if !reserved(w) then
      return w;
    end;
  end;
  return WAYS;
end;

function logCount(): 0..LOG_ENTRIES;
var
  n: 0..LOG_ENTRIES;
begin
  n := 0;
  for i: 0..LOG_ENTRIES - 1 do
    if log[i].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function newestEntry(q: Qpn): 0..LOG_ENTRIES;
var
  found: 0..LOG_ENTRIES;
begin
  found := LOG_ENTRIES;
  for i: 0..LOG_ENTRIES - 1 do
    if log[i].busy then
      if log[i].qpn = q then
        found := i;
      end;
    end;
  end;
  return found;
end;

function lookupFor(s: LookupStage; q: Qpn): boolean;
begin
  if s.busy then
    return s.qpn = q;
  end;
  return false;
end;

function newLookupIn(s: LookupStage): boolean;
begin
  if s.busy then
    return !s.replay;
  end;
  return false;
end;

function updateFor(s: UpdateStage; q: Qpn): boolean;
begin
  if s.busy then
    return s.qpn = q;
  end;
  return false;
end;

function anyBuffer(): boolean;
begin
  for w: Way do
    for h: Half do
      if writeBuffers[w][h].busy then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Conflict rule at issue: a lookup waits while an update to its QPN is in
-- update stages 1 to 4 or the retry queue, and while any write buffer holds a
-- context of its set, which in this model is every busy buffer.
function updateConflict(q: Qpn): boolean;
begin
  for i: 0..RETRY_DEPTH - 1 do
    if i < retryCount then
      if retries[i].qpn = q then
        return true;
      end;
    end;
  end;
  return anyBuffer() | updateFor(update1, q) | updateFor(update2, q)
    | updateFor(update3, q) | updateFor(update4, q);
end;

-- A new lookup also waits for an update of its QPN accepted no later than it
-- that is still in the update port. A replay never does.
function portConflict(s: LookupStage): boolean;
begin
  if updatePort.busy then
    return updatePort.qpn = s.qpn & updatePort.seq <= s.since;
  end;
  return false;
end;

-- Seq of the newest of the first k updates of q that wrote half h, else 0
function lastOf(q: Qpn; h: Half; k: Count): Count;
var
  found: Count;
begin
  found := 0;
  for n: Seq do
    if n <= k then
      if halfOf[q][n] = h then
        found := n;
      end;
    end;
  end;
  return found;
end;

function contextAfter(q: Qpn; k: Count): Context;
var
  c: Context;
begin
  for h: Half do
    c[h] := lastOf(q, h, k);
  end;
  return c;
end;

-- Number of updates of q that a context holds when it is a prefix of them
function prefixOf(q: Qpn; c: Context): Count;
var
  k: Count;
begin
  if c[0] > c[1] then
    k := c[0];
  else
    k := c[1];
  end;
  for h: Half do
    if lastOf(q, h, k) != c[h] then
      error "context is no prefix of its QPN's updates";
    end;
  end;
  return k;
end;

function claimHeld(): boolean;
begin
  for i: 0..CREDITS - 1 do
    if waiters[i].busy & waiters[i].claimed then
      return true;
    end;
  end;
  return false;
end;

function isWaiter(i: 0..CREDITS - 1; s: LookupStage): boolean;
begin
  return waiters[i].busy & waiters[i].wait = REPLAYING & s.busy & s.replay
    & waiters[i].qpn = s.qpn & waiters[i].order = s.order;
end;

-- Take the wait of the older entry j. An entry that is woken or in flight has
-- had its wake, so the taker is woken at once.
procedure takeWait(i: 0..CREDITS - 1; j: 0..CREDITS - 1);
begin
  if waiters[j].wait = WAIT_FILL then
    waiters[i].wait := WAIT_FILL;
    waiters[i].fill := waiters[j].fill;
  elsif waiters[j].wait = WAIT_ANY then
    waiters[i].wait := WAIT_ANY;
    undefine waiters[i].fill;
  else
    waiters[i].wait := WOKEN;
    undefine waiters[i].fill;
  end;
end;

-- Enter a new lookup into the first free entry, behind every entry held
procedure newWaiter(s: LookupStage; var i: 0..CREDITS);
begin
  i := 0;
  while waiters[i].busy do
    i := i + 1;
  end;
  waiters[i].busy := true;
  waiters[i].qpn := s.qpn;
  waiters[i].since := s.since;
  waiters[i].order := s.order;
  waiters[i].claimed := false;
end;

-- The freed fill is kept for the claimed entry until its replay is in stage 2.
function withheld(): boolean;
begin
  for i: 0..CREDITS - 1 do
    if waiters[i].busy & waiters[i].claimed then
      return !isWaiter(i, lookup2);
    end;
  end;
  return false;
end;

-- Update in stage 2 that reads a macro of way w in stage 3
function updateClaims(w: Way): boolean;
begin
  if !update2.busy then
    return false;
  end;
  if !update2.retried & retryCount > 0 then
    return false;
  end;
  return hits(update2.tags, update2.qpn) = w;
end;

-- Entry of q before entry limit whose wait a lookup takes: the youngest, or
-- with skip n the n-th older one, the oldest when there are fewer. The RTL
-- takes the lowest-numbered match, and its entry numbers do not follow age.
function waiterAhead(q: Qpn; limit: 0..CREDITS; skip: Match): 0..CREDITS;
var
  found: 0..CREDITS;
  passed: 0..CREDITS;
begin
  found := CREDITS;
  passed := 0;
  for i := CREDITS - 1 to 0 by -1 do
    if i < limit & waiters[i].busy then
      if waiters[i].qpn = q & passed <= skip then
        found := i;
        passed := passed + 1;
      end;
    end;
  end;
  return found;
end;

function sameWait(a: Waiter; b: Waiter): boolean;
begin
  if a.wait = WAIT_FILL & b.wait = WAIT_FILL then
    return a.fill = b.fill;
  end;
  if a.wait = WAIT_FILL | b.wait = WAIT_FILL then
    return false;
  end;
  return (a.wait = WAIT_ANY) = (b.wait = WAIT_ANY);
end;

-- Two entries of one QPN with different waits, so a lookup that takes the wait
-- of an older entry has a choice
function waitChoice(): boolean;
begin
  for i: 0..CREDITS - 1 do
    for j: 0..CREDITS - 1 do
      if i < j & waiters[i].busy & waiters[j].busy then
        if waiters[i].qpn = waiters[j].qpn & !sameWait(waiters[i], waiters[j]) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function pipelineEmpty(): boolean;
var
  empty: boolean;
begin
  empty := !lookup2.busy & !lookup3.busy & !update2.busy & !update3.busy
    & !update4.busy;
  return empty & !anyBuffer();
end;

function holdsInstalling(q: Qpn): boolean;
begin
  if phase = INSTALL_MERGE then
    return fills[installing].qpn = q;
  end;
  return false;
end;

function idle(): boolean;
begin
  for f: FillNumber do
    if fills[f].state != FILL_FREE then
      return false;
    end;
  end;
  return inFlight = 0 & logCount() = 0 & retryCount = 0 & !updatePort.busy
    & !update1.busy & pipelineEmpty() & !spillBusy;
end;

-- Queue procedures

procedure clearLookup(var s: LookupStage);
begin
  undefine s;
  s.busy := false;
end;

procedure clearUpdate(var s: UpdateStage);
begin
  undefine s;
  s.busy := false;
end;

procedure removeWaiter(index: 0..CREDITS - 1);
begin
  for i: 0..CREDITS - 2 do
    if i >= index then
      waiters[i] := waiters[i + 1];
    end;
  end;
  undefine waiters[CREDITS - 1];
  waiters[CREDITS - 1].busy := false;
end;

procedure removeEntry(index: 0..LOG_ENTRIES - 1);
begin
  for i: 0..LOG_ENTRIES - 2 do
    if i >= index then
      log[i] := log[i + 1];
    end;
  end;
  undefine log[LOG_ENTRIES - 1];
  log[LOG_ENTRIES - 1].busy := false;
end;

-- The LFSR advances at each allocation rather than every cycle, so that a
-- waiting state repeats and the deadlock check sees it.
procedure openFill(f: FillNumber; q: Qpn; w: Way);
begin
  lfsr := WAYS - 1 - lfsr;
  fills[f].state := FILL_OPEN;
  fills[f].qpn := q;
  fills[f].way := w;
  fills[f].merged := false;
  undefine fills[f].value;
end;

procedure appendEntry(s: UpdateStage);
var
  n: 0..LOG_ENTRIES;
begin
  n := logCount();
  log[n].busy := true;
  log[n].qpn := s.qpn;
  log[n].first := s.seq;
  log[n].last := s.seq;
end;

procedure pushRetry(s: UpdateStage; atHead: boolean);
begin
  assert retryCount < RETRY_DEPTH "update retry register overflow";
  if retryCount = 0 & !retryInFlight & !s.retried then
    retryWoken := true;
  end;
  if atHead then
    for i: 1..RETRY_DEPTH - 1 do
      if RETRY_DEPTH - i < retryCount + 1 then
        retries[RETRY_DEPTH - i] := retries[RETRY_DEPTH - i - 1];
      end;
    end;
    retries[0] := s;
    undefine retries[0].tags;
  else
    retries[retryCount] := s;
    undefine retries[retryCount].tags;
  end;
  retryCount := retryCount + 1;
end;

procedure popRetry();
begin
  for i: 0..RETRY_DEPTH - 2 do
    if i + 1 < retryCount then
      retries[i] := retries[i + 1];
    end;
  end;
  retryCount := retryCount - 1;
  undefine retries[retryCount];
  retries[retryCount].busy := false;
end;

-- Stage 2 of the update side: hit, log, or the retry queue. An update that
-- finds an older one waiting for retry joins it, to keep acceptance order.
procedure updateStage2(pick: Way; withhold: boolean);
var
  w: 0..WAYS;
  f: 0..FILLS;
  e: 0..LOG_ENTRIES;
  logged: boolean;
  logOnly: boolean;
begin
  if update2.retried then
    retryInFlight := false;
  elsif retryCount > 0 then
    pushRetry(update2, false);
    return;
  end;

  w := hits(update2.tags, update2.qpn);
  if w != WAYS then
    update3 := update2;
    update3.way := w;
    undefine update3.tags;
    if update2.retried then
      retryWoken := true;
      retryLogOnly := false;
    end;
    return;
  end;

  logged := false;
  logOnly := false;
  f := fillOf(update2.qpn);
  if f != FILLS then
    e := newestEntry(update2.qpn);
    if update2.mergeable & e != LOG_ENTRIES then
      assert log[e].last + 1 = update2.seq "log merge out of order";
      log[e].last := update2.seq;
      logged := true;
    elsif logCount() < LOG_ENTRIES then
      appendEntry(update2);
      logged := true;
    else
      logOnly := true;
    end;
  elsif !withhold then
    f := freeFill();
    w := victim(pick);
    if f != FILLS & w != WAYS then
      if logCount() < LOG_ENTRIES then
        openFill(f, update2.qpn, w);
        appendEntry(update2);
        logged := true;
      else
        logOnly := true;
      end;
    end;
  end;

  -- the retry head records whether it lacks only a log entry
  if !logged then
    if update2.retried | (retryCount = 0 & !retryInFlight) then
      retryLogOnly := logOnly;
    end;
    pushRetry(update2, update2.retried);
  elsif update2.retried then
    retryWoken := true;
    retryLogOnly := false;
  end;
end;

-- A hit waits in stage 2 while the update in stage 2, or one of another set,
-- claims a macro of its column, and while a write buffer of its column holds
-- its set.
function frozen(w: Way; foreign: 0..NO_FOREIGN): boolean;
begin
  if foreign != NO_FOREIGN then
    if foreign / 2 = w then
      return true;
    end;
  end;
  return updateClaims(w) | writeBuffers[w][0].busy | writeBuffers[w][1].busy;
end;

-- Stage 2 of the lookup side: hit, or wait in the miss queue. A claimed replay
-- ends its claim when it leaves, hit or miss.
procedure lookupStage2(pick: Way; withhold: boolean; foreign: 0..NO_FOREIGN;
                       skip: Match; var claimEnd: boolean);
var
  w: 0..WAYS;
  f: 0..FILLS;
  i: 0..CREDITS;
  j: 0..CREDITS;
begin
  i := CREDITS;
  if lookup2.replay then
    for j: 0..CREDITS - 1 do
      if isWaiter(j, lookup2) then
        i := j;
      end;
    end;
    assert i != CREDITS "replay without its miss-queue entry";

    -- a replay that finds an older entry of its QPN takes that entry's wait
    j := waiterAhead(lookup2.qpn, i, skip);
    if j != CREDITS then
      if waiters[i].claimed then
        waiters[i].claimed := false;
        claimEnd := true;
      end;
      takeWait(i, j);
      clearLookup(lookup2);
      return;
    end;
  else
    -- a new lookup that finds an entry of its QPN, which is older, takes its wait
    j := waiterAhead(lookup2.qpn, CREDITS, skip);
    if j != CREDITS then
      newWaiter(lookup2, i);
      takeWait(i, j);
      clearLookup(lookup2);
      return;
    end;
  end;

  w := hits(lookup2.tags, lookup2.qpn);
  if w != WAYS then
    if frozen(w, foreign) then
      return;
    end;
    if i != CREDITS then
      if waiters[i].claimed then
        waiters[i].claimed := false;
        claimEnd := true;
      end;
    end;
    lookup3 := lookup2;
    lookup3.way := w;
    undefine lookup3.tags;
    clearLookup(lookup2);
    return;
  end;

  if i != CREDITS then
    if waiters[i].claimed then
      waiters[i].claimed := false;
      claimEnd := true;
    end;
  else
    newWaiter(lookup2, i);
  end;

  f := fillOf(lookup2.qpn);
  if f = FILLS then
    f := freeFill();
    w := victim(pick);
    if f != FILLS & w != WAYS & !withhold then
      openFill(f, lookup2.qpn, w);
    else
      f := FILLS;
    end;
  end;
  if f != FILLS then
    waiters[i].wait := WAIT_FILL;
    waiters[i].fill := f;
  else
    waiters[i].wait := WAIT_ANY;
    undefine waiters[i].fill;
  end;
  clearLookup(lookup2);
end;

-- Response leaves stage 3 with both halves of the way it hit, read from the
-- macros only.
procedure respond();
var
  q: Qpn;
  k: Count;
begin
  q := lookup3.qpn;
  if !valid[lookup3.way] then
    error "lookup returns an invalid way";
  end;
  if tags[lookup3.way] != q then
    error "lookup returns another QPN's context";
  end;
  k := prefixOf(q, store[lookup3.way]);
  assert k >= lookup3.since "response misses an earlier update";
  assert k <= truth[q] "response holds an update not yet accepted";
  assert lookup3.order = nextResponse[q] "responses out of order for one QPN";
  nextResponse[q] := nextResponse[q] + 1;
  inFlight := inFlight - 1;
  if lookup3.replay then
    for j: 0..CREDITS - 1 do
      if waiters[j].busy & waiters[j].wait = REPLAYING then
        if waiters[j].qpn = q & waiters[j].order = lookup3.order then
          removeWaiter(j);
        end;
      end;
    end;
  end;
  clearLookup(lookup3);
end;

-- Install steps

procedure mergeOneEntry();
var
  f: FillNumber;
begin
  f := installing;
  for i: 0..LOG_ENTRIES - 1 do
    if log[i].busy then
      if log[i].qpn = fills[f].qpn then
        assert fills[f].value + 1 = log[i].first "log entry merged out of order";
        fills[f].value := log[i].last;
        fills[f].merged := true;
        removeEntry(i);
        retryWoken := true;
        return;
      end;
    end;
  end;
end;

function entriesOf(q: Qpn): boolean;
begin
  for i: 0..LOG_ENTRIES - 1 do
    if log[i].busy then
      if log[i].qpn = q then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The install wakes the entries that wait on its fill and the oldest entry that
-- waits on any install, which claims the freed fill. A new claim replaces an
-- old one. With one set, waiting on the set and on any install are one wait.
-- While the retry head can use an install, installs give the freed fill to the
-- update side and the lookup side in turn, and to the update side when no entry
-- waits on any install. An update turn chooses no entry.
procedure writeInstall(updateWants: boolean);
var
  f: FillNumber;
  w: Way;
  chosen: boolean;
  anyWaiter: boolean;
  updateFirst: boolean;
begin
  f := installing;
  w := fills[f].way;
  tags := victimTags;
  tags[w] := fills[f].qpn;
  valid[w] := true;
  dirty[w] := fills[f].merged;
  store[w] := contextAfter(fills[f].qpn, fills[f].value);
  anyWaiter := false;
  for i: 0..CREDITS - 1 do
    if waiters[i].busy & waiters[i].wait = WAIT_ANY then
      anyWaiter := true;
    end;
  end;
  updateFirst := updateWants & (updateTurn | !anyWaiter);
  chosen := false;
  for i: 0..CREDITS - 1 do
    if waiters[i].busy then
      waiters[i].claimed := false;
      if waiters[i].wait = WAIT_ANY & !chosen & !updateFirst then
        chosen := true;
        waiters[i].wait := WOKEN;
        waiters[i].claimed := true;
      elsif waiters[i].wait = WAIT_FILL then
        if waiters[i].fill = f then
          waiters[i].wait := WOKEN;
          undefine waiters[i].fill;
        end;
      end;
    end;
  end;
  undefine fills[f];
  fills[f].state := FILL_FREE;
  retryWoken := true;
  if updateWants & chosen then
    updateTurn := !updateTurn;
  end;
  updateClaim := updateFirst;

  -- count installs in a row that pass over an update that can use them
  if updateWants & chosen then
    passedOver := passedOver + 1;
  else
    passedOver := 0;
  end;
  undefine installing;
  undefine victimTags;
  resume := 0;
end;

startstate
begin
  undefine tags;
  undefine store;
  undefine writeBuffers;
  undefine waiters;
  undefine log;
  undefine fills;
  undefine installing;
  undefine victimTags;
  undefine spillQpn;
  undefine spillValue;
  undefine halfOf;
  for q: Qpn do
    truth[q] := 0;
    nextOrder[q] := 0;
    nextResponse[q] := 0;
    memory[q] := 0;
  end;
  for w: Way do
    valid[w] := false;
    dirty[w] := false;
    for h: Half do
      writeBuffers[w][h].busy := false;
    end;
  end;
  for i: 0..CREDITS - 1 do
    waiters[i].busy := false;
  end;
  for i: 0..LOG_ENTRIES - 1 do
    log[i].busy := false;
  end;
  for f: FillNumber do
    fills[f].state := FILL_FREE;
  end;
  clearLookup(lookupPort);
  clearLookup(lookup1);
  clearLookup(lookup2);
  clearLookup(lookup3);
  clearUpdate(updatePort);
  clearUpdate(update1);
  clearUpdate(update2);
  clearUpdate(update3);
  clearUpdate(update4);
  undefine retries;
  for i: 0..RETRY_DEPTH - 1 do
    retries[i].busy := false;
  end;
  retryCount := 0;
  retryInFlight := false;
  retryWoken := false;
  claimOver := false;
  updateTurn := false;
  updateClaim := false;
  retryLogOnly := false;
  passedOver := 0;
  preferHead := false;
  lost := 0;
  updatesLeft := UPDATE_BUDGET;
  lookupsLeft := LOOKUP_BUDGET;
  inFlight := 0;
  phase := INSTALL_IDLE;
  resume := RESUME_CYCLES;
  lfsr := 0;
  finished := false;
  spillBusy := false;
end;

-- Replay register: the claimed entry first when it is woken, else the oldest
-- woken entry
function replayPick(): 0..CREDITS;
var
  found: 0..CREDITS;
begin
  found := CREDITS;
  for i: 0..CREDITS - 1 do
    if waiters[i].busy & waiters[i].wait = WOKEN then
      if waiters[i].claimed then
        return i;
      end;
      if found = CREDITS then
        found := i;
      end;
    end;
  end;
  return found;
end;

function replayLoaded(): 0..CREDITS;
begin
  for i: 0..CREDITS - 1 do
    if waiters[i].busy & waiters[i].wait = LOADED then
      return i;
    end;
  end;
  return CREDITS;
end;

-- One core_clk cycle with its inputs: a new lookup, a new update and the half
-- it writes, a returned fill, host_wr_ready, store traffic of another set, and
-- the lapse of a claim.
procedure clockCycle(wantLookup: boolean; lookupQpn: Qpn; updateKind: UpdateInput;
                     updateQpn: Qpn; updateHalf: Half; fillBack: 0..FILLS;
                     spillReady: boolean; foreign: 0..NO_FOREIGN; lapse: boolean;
                     skip: Match);
var
  mergeReady: boolean;
  drained: boolean;
  readMacro: array[Way] of array[Half] of boolean;
  base: Count;
  w: Way;
  hitWay: 0..WAYS;
  h: Half;
  issued: boolean;
  retryWaiting: boolean;
  updateWaits: boolean;
  updateWants: boolean;
  retryDone: boolean;
  withhold: boolean;
  claimEnd: boolean;
  updateEnd: boolean;
  woke: boolean;
  blocked: boolean;
  waitReset: boolean;
  takeReplay: boolean;
  gate: boolean;
  held: boolean;
  portWait: boolean;
  headPop: boolean;
  cand: LookupStage;
  r: 0..CREDITS;
  j: 0..CREDITS;
  k: 0..CREDITS;
  q: Qpn;
  pick: Way;
  rechoose: boolean;
  choice: 0..CREDITS;
  choiceQpn: Qpn;
  choiceOrder: Order;
begin
  pick := lfsr;
  claimEnd := false;
  woke := false;
  blocked := false;
  headPop := false;
  portWait := false;

  -- sample conditions before the edge
  rechoose := claimOver & freeFill() != FILLS & !claimHeld() & !updateClaim;
  choice := CREDITS;
  for i: 0..CREDITS - 1 do
    if choice = CREDITS & waiters[i].busy & waiters[i].wait = WAIT_ANY then
      choice := i;
      choiceQpn := waiters[i].qpn;
      choiceOrder := waiters[i].order;
    end;
  end;
  mergeReady := true;
  retryWaiting := retryCount > 0 & !retryInFlight;
  updateWaits := retryCount > 0 | retryInFlight;
  updateWants := updateWaits & !retryLogOnly;
  retryDone := update2.busy & update2.retried;
  drained := pipelineEmpty();
  withhold := withheld();
  if phase = INSTALL_MERGE then
    q := fills[installing].qpn;
    mergeReady := !(lookupFor(lookup2, q) | lookupFor(lookup3, q) | updateFor(update2, q)
      | updateFor(update3, q) | updateFor(update4, q));
  end;
  for v: Way do
    for g: Half do
      readMacro[v][g] := false;
      if lookup3.busy then
        readMacro[v][g] := lookup3.way = v;
      end;
      if update3.busy then
        if update3.way = v & update3.half = g then
          readMacro[v][g] := true;
        end;
      end;
      if foreign = 2 * v + g then
        readMacro[v][g] := true;
      end;
    end;
  end;

  -- lookup stage 3
  if lookup3.busy then
    respond();
  end;

  -- update stage 4 merges with forwarding from its buffer, then each buffer
  -- whose macro is not read writes back, then stage 4 deposits
  if update4.busy then
    w := update4.way;
    h := update4.half;
    if writeBuffers[w][h].busy then
      base := writeBuffers[w][h].value;
    else
      base := store[w][h];
    end;
    if !valid[w] then
      error "update written into an invalid way";
    end;
    if tags[w] != update4.qpn then
      error "update written into another QPN's context";
    end;
    assert base = lastOf(update4.qpn, h, update4.seq - 1) "update applied to a stale context";
  end;
  for v: Way do
    for g: Half do
      if writeBuffers[v][g].busy & !readMacro[v][g] then
        store[v][g] := writeBuffers[v][g].value;
        dirty[v] := true;
        undefine writeBuffers[v][g];
        writeBuffers[v][g].busy := false;
      end;
    end;
  end;
  if update4.busy then
    writeBuffers[update4.way][update4.half].busy := true;
    writeBuffers[update4.way][update4.half].value := update4.seq;
  end;
  update4 := update3;
  clearUpdate(update3);

  -- stage 2 and the allocator, lookup side first, where an update claim keeps
  -- the freed fill from every lookup
  if lookup2.busy then
    hitWay := hits(lookup2.tags, lookup2.qpn);
    if hitWay != WAYS then
      blocked := frozen(hitWay, foreign);
    end;
    lookupStage2(pick, withhold | updateClaim, foreign, skip, claimEnd);
  end;
  if update2.busy then
    updateStage2(pick, withhold);
    clearUpdate(update2);
  end;

  -- stage 1 tag reads, before any install writes the tags
  if update1.busy then
    update2 := update1;
    update2.tags := tags;
    clearUpdate(update1);
  end;
  if lookup1.busy & !lookup2.busy then
    lookup2 := lookup1;
    lookup2.tags := tags;
    clearLookup(lookup1);
  end;

  -- install sequence
  switch phase
  case INSTALL_IDLE:
    for f: FillNumber do
      if phase = INSTALL_IDLE & fills[f].state = FILL_RETURNED then
        phase := INSTALL_MERGE;
        installing := f;
      end;
    end;
  case INSTALL_MERGE:
    if mergeReady then
      if entriesOf(fills[installing].qpn) then
        mergeOneEntry();
      elsif resume = RESUME_CYCLES then
        phase := INSTALL_DRAIN;
      end;
    end;
  case INSTALL_DRAIN:
    if drained then
      phase := INSTALL_VICTIM;
    end;
  case INSTALL_VICTIM:
    w := fills[installing].way;
    if !(valid[w] & dirty[w]) then
      victimTags := tags;
      phase := INSTALL_WRITE;
    elsif !spillBusy then
      victimTags := tags;
      spillBusy := true;
      spillQpn := tags[w];
      spillValue := prefixOf(tags[w], store[w]);
      phase := INSTALL_WRITE;
    end;
  case INSTALL_WRITE:
    writeInstall(updateWants);
    woke := true;
    phase := INSTALL_IDLE;
  end;

  -- end of a claim, of which only a lookup claim wakes the retry queue
  if lapse & !woke & claimHeld() then
    for i: 0..CREDITS - 1 do
      waiters[i].claimed := false;
    end;
    claimEnd := true;
  end;
  if claimEnd & !woke then
    retryWoken := true;
  end;
  updateEnd := updateClaim & !woke & (retryDone | !updateWaits | lapse);
  if updateEnd then
    updateClaim := false;
  end;

  -- choose again in the cycle after a claim ends with a fill still free
  if rechoose & !woke & choice != CREDITS then
    for i: 0..CREDITS - 1 do
      if waiters[i].busy & waiters[i].wait = WAIT_ANY then
        if waiters[i].qpn = choiceQpn & waiters[i].order = choiceOrder then
          waiters[i].wait := WOKEN;
          waiters[i].claimed := true;
        end;
      end;
    end;
  end;
  claimOver := (claimEnd | updateEnd) & !woke;

  -- issue into stage 1, update side
  if phase = INSTALL_IDLE | phase = INSTALL_MERGE then
    if resume < RESUME_CYCLES then
      resume := resume + 1;
    end;
    if retryCount > 0 | retryInFlight then
      if retryWaiting & retryWoken & !holdsInstalling(retries[0].qpn) then
        update1 := retries[0];
        update1.retried := true;
        popRetry();
        retryInFlight := true;
        retryWoken := false;
      end;
    elsif updatePort.busy & lost < LOST_LIMIT & !holdsInstalling(updatePort.qpn) then
      update1 := updatePort;
      clearUpdate(updatePort);
    end;
  end;

  -- issue into stage 1, lookup side: the replay register, except in the cycle
  -- after a replay turn, then the port
  r := replayLoaded();
  takeReplay := r != CREDITS & !(preferHead & lookupPort.busy);
  gate := takeReplay | preferHead | replayPick() = CREDITS;
  held := !(phase = INSTALL_IDLE | phase = INSTALL_MERGE);
  issued := lookup1.busy;
  if takeReplay then
    held := held | holdsInstalling(waiters[r].qpn);
    if !held & !issued then
      if updateConflict(waiters[r].qpn) then
        blocked := true;
      else
        issued := true;
        waiters[r].wait := REPLAYING;
        lookup1.busy := true;
        lookup1.qpn := waiters[r].qpn;
        lookup1.since := waiters[r].since;
        lookup1.order := waiters[r].order;
        lookup1.replay := true;
      end;
    end;
  elsif lookupPort.busy then
    j := waiterAhead(lookupPort.qpn, CREDITS, skip);
    held := held | holdsInstalling(lookupPort.qpn);
    portWait := portConflict(lookupPort);
    if !gate | held | portWait then
      -- a woken entry is not yet in the replay register, or the head is held
    elsif updateConflict(lookupPort.qpn) then
      blocked := true;
    elsif !issued & j != CREDITS & !newLookupIn(lookup2) then
      -- join the queue behind the older waiter without a tag read, unless a
      -- new lookup in stage 2 would then enter the queue behind it
      issued := true;
      newWaiter(lookupPort, k);
      takeWait(k, j);
      clearLookup(lookupPort);
      headPop := true;
    elsif !issued then
      lookup1 := lookupPort;
      lookup1.replay := false;
      clearLookup(lookupPort);
      headPop := true;
    end;
  end;
  preferHead := takeReplay;

  -- count the cycles that the lookup side loses to updates
  waitReset := headPop | portWait | (!lookupPort.busy & !headPop & !blocked);
  if blocked then
    if lost < LOST_LIMIT then
      lost := lost + 1;
    end;
  elsif waitReset then
    lost := 0;
  end;

  -- load the replay register
  if replayLoaded() = CREDITS then
    r := replayPick();
    if r != CREDITS then
      waiters[r].wait := LOADED;
    end;
  end;

  -- fill requests, returns and spills on the host port
  if spillBusy & spillReady then
    memory[spillQpn] := spillValue;
    spillBusy := false;
    undefine spillQpn;
    undefine spillValue;
  end;
  for f: FillNumber do
    if fills[f].state = FILL_SENT & fillBack = f then
      fills[f].state := FILL_RETURNED;
    end;
  end;
  for f: FillNumber do
    if fills[f].state = FILL_OPEN then
      if !spillBusy | spillQpn != fills[f].qpn then
        fills[f].state := FILL_SENT;
        fills[f].value := memory[fills[f].qpn];
      end;
    end;
  end;

  -- accept new requests, the update first so that a same-cycle lookup sees it
  if updateKind != NO_UPDATE & !updatePort.busy & updatesLeft > 0 then
    updatesLeft := updatesLeft - 1;
    truth[updateQpn] := truth[updateQpn] + 1;
    halfOf[updateQpn][truth[updateQpn]] := updateHalf;
    updatePort.busy := true;
    updatePort.qpn := updateQpn;
    updatePort.seq := truth[updateQpn];
    updatePort.half := updateHalf;
    updatePort.mergeable := updateKind = UPDATE_MERGEABLE;
    updatePort.retried := false;
  end;
  if wantLookup & !lookupPort.busy & lookupsLeft > 0 & inFlight < CREDITS then
    lookupsLeft := lookupsLeft - 1;
    inFlight := inFlight + 1;
    lookupPort.busy := true;
    lookupPort.qpn := lookupQpn;
    lookupPort.since := truth[lookupQpn];
    lookupPort.order := nextOrder[lookupQpn];
    nextOrder[lookupQpn] := nextOrder[lookupQpn] + 1;
  end;

  -- start the count again once the retry queue is empty
  if retryCount = 0 & !retryInFlight then
    passedOver := 0;
  end;
end;

-- Inputs of a cycle

-- Skip input choices that cannot change the outcome of a cycle.
function inputsUseful(fillBack: 0..FILLS; spillReady: boolean; foreign: 0..NO_FOREIGN;
                      lapse: boolean; skip: Match): boolean;
begin
  if skip != 0 & !waitChoice() then
    return false;
  end;
  if spillReady & !spillBusy then
    return false;
  end;
  if lapse & !claimHeld() & !updateClaim then
    return false;
  end;
  if foreign != NO_FOREIGN then
    if !lookup2.busy then
      return false;
    end;
    if hits(lookup2.tags, lookup2.qpn) != foreign / 2 then
      return false;
    end;
  end;
  if fillBack != FILLS then
    return fills[fillBack].state = FILL_SENT;
  end;
  return true;
end;

-- A mergeable update writes the field of the QPN's update before it, so it
-- writes the same half. The halves of a context are symmetric, so the first
-- update of each QPN writes half 0.
function updateUseful(u: Qpn; merge: boolean; half: Half): boolean;
begin
  if truth[u] = 0 & half != 0 then
    return false;
  end;
  if merge then
    if truth[u] = 0 then
      return false;
    end;
    return halfOf[u][truth[u]] = half;
  end;
  return true;
end;

ruleset l: Qpn; u: Qpn; merge: boolean; half: Half; fillBack: 0..FILLS; spillReady: boolean;
        skip: Match do
  rule "lookup and update"
    lookupsLeft > 0 & updatesLeft > 0 & updateUseful(u, merge, half)
    & inputsUseful(fillBack, spillReady, NO_FOREIGN, false, skip)
  ==>
  begin
    clockCycle(true, l, merge ? UPDATE_MERGEABLE : UPDATE_SEPARATE, u, half, fillBack,
               spillReady, NO_FOREIGN, false, skip);
  end;
end;

ruleset l: Qpn; fillBack: 0..FILLS; spillReady: boolean; skip: Match do
  rule "lookup"
    lookupsLeft > 0 & inputsUseful(fillBack, spillReady, NO_FOREIGN, false, skip)
  ==>
  begin
    clockCycle(true, l, NO_UPDATE, l, 0, fillBack, spillReady, NO_FOREIGN, false, skip);
  end;
end;

ruleset u: Qpn; merge: boolean; half: Half; fillBack: 0..FILLS; spillReady: boolean;
        skip: Match do
  rule "update"
    updatesLeft > 0 & updateUseful(u, merge, half)
    & inputsUseful(fillBack, spillReady, NO_FOREIGN, false, skip)
  ==>
  begin
    clockCycle(false, u, merge ? UPDATE_MERGEABLE : UPDATE_SEPARATE, u, half, fillBack,
               spillReady, NO_FOREIGN, false, skip);
  end;
end;

-- Store traffic of other sets and the lapse of a claim come only in cycles
-- without a new request. The QPN of such a cycle is never read. It is a rule
-- parameter only because a scalarset has no constant to pass.
ruleset q: Qpn; fillBack: 0..FILLS; spillReady: boolean; foreign: 0..NO_FOREIGN;
        lapse: boolean; skip: Match do
  rule "no request"
    inputsUseful(fillBack, spillReady, foreign, lapse, skip)
    & !(idle() & lookupsLeft = 0 & updatesLeft = 0)
  ==>
  begin
    clockCycle(false, q, NO_UPDATE, q, 0, fillBack, spillReady, foreign, lapse, skip);
  end;
end;

-- Every request has completed. The toggle keeps this end state from reading
-- as a deadlock.
rule "finished"
  idle() & lookupsLeft = 0 & updatesLeft = 0
==>
begin
  finished := !finished;
end;

-- Ownership

invariant "one fill per QPN"
  forall f: FillNumber do
    forall g: FillNumber do
      f = g | fills[f].state = FILL_FREE | fills[g].state = FILL_FREE
      | (fills[f].qpn != fills[g].qpn & fills[f].way != fills[g].way)
    end
  end;

invariant "every valid way has a tag"
  forall w: Way do
    !valid[w] | !isundefined(tags[w])
  end;

invariant "no two valid ways with one tag"
  forall v: Way do
    forall w: Way do
      v = w | !valid[v] | !valid[w] | tags[v] != tags[w]
    end
  end;

invariant "no fill for a cached QPN"
  forall f: FillNumber do
    fills[f].state = FILL_FREE | hits(tags, fills[f].qpn) = WAYS
  end;

invariant "every log entry has its fill"
  forall i: 0..LOG_ENTRIES - 1 do
    !log[i].busy | fillOf(log[i].qpn) != FILLS
  end;

invariant "every waiter has its fill"
  forall i: 0..CREDITS - 1 do
    !waiters[i].busy | waiters[i].wait != WAIT_FILL
    | (fills[waiters[i].fill].state != FILL_FREE & fills[waiters[i].fill].qpn = waiters[i].qpn)
  end;

-- Fairness

invariant "no two installs in a row pass over a waiting update"
  passedOver <= 1;

-- Data

invariant "idle cache and memory hold every update"
  idle() ->
    forall q: Qpn do
      (hits(tags, q) != WAYS & store[hits(tags, q)][0] = lastOf(q, 0, truth[q])
        & store[hits(tags, q)][1] = lastOf(q, 1, truth[q]))
      | (hits(tags, q) = WAYS & memory[q] = truth[q])
    end;
