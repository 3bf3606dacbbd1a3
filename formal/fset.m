-- ----------------------------------------------------------------------------
-- fset.m  Final-set pipeline, G4 to G6, cycle by cycle
-- ----------------------------------------------------------------------------

-- Sizes
const
  -- Layout 0: one bank of two sets, keys 0 to 2 in set 0 and key 3 in set 1.
  -- Layout 1: two banks of one set, keys 0 to 2 in bank 0 and key 3 in bank 1.
  -- Layout 2: two banks of two sets, five keys, the last in bank 1.
  KEYS     : 4;
  BANKS    : 2;
  SETS     : 1;
  LAYOUT   : 1;
  WAYS     : 2;
  QDEPTH   : 2;      -- write queue entries per bank

  -- Full rule 0 counts the queue and the push at G6. Rule 1 also counts this
  -- cycle's write, which is exact but puts the write decision in the G5 path.
  FULL_RULE : 0;

  -- 0 is the pipeline as specified. 1 to 4 are known-bad variants that must
  -- fail: 1 no bypass from G6, 2 oldest queue entry wins, 3 full check ignores
  -- the push at G6, 4 compare drops the entry written this cycle.
  MUTANT   : 0;

type
  key_t   : 0..KEYS-1;
  slot_t  : 0..KEYS;         -- KEYS is an invalid word or a bubble
  bank_t  : 0..BANKS-1;
  set_t   : 0..SETS-1;
  way_t   : 0..WAYS-1;
  count_t : 0..QDEPTH;

  word_t  : array [way_t] of slot_t;

  entry_t : record
    set : set_t;
    way : way_t;
    key : key_t;
  end;

  queue_t : record
    count : count_t;
    entry : array [0..QDEPTH-1] of entry_t;
  end;

  decision_t : record
    valid     : boolean;
    key       : key_t;
    hit       : boolean;
    insert    : boolean;     -- push at G6
    way       : way_t;
    victim    : slot_t;      -- evicted key, KEYS if none
    spillself : boolean;     -- queue full: emitted and spilled at once
  end;

var
  sram   : array [bank_t] of array [set_t] of word_t;
  queue  : array [bank_t] of queue_t;
  g4     : slot_t;                   -- row reading its bank
  g5     : slot_t;                   -- row comparing
  g5data : word_t;                   -- both ways read at G4
  g6     : decision_t;               -- registered decision
  held   : array [key_t] of boolean; -- emitted and not spilled since

-- Key to bank and set
function KeyBank(k : key_t) : bank_t;
begin
  if LAYOUT >= 1 & k = KEYS-1 then
    return BANKS-1;
  endif;
  return 0;
end;

function KeySet(k : key_t) : set_t;
begin
  if LAYOUT = 0 & k = KEYS-1 then
    return SETS-1;
  endif;
  if LAYOUT = 2 & k = KEYS-2 then
    return SETS-1;
  endif;
  return 0;
end;

function WrittenNow(b : bank_t) : boolean;
begin
  return queue[b].count > 0 & !(g4 != KEYS & KeyBank(g4) = b);
end;

-- SRAM words overlaid with the queue and the push at G6
function View(b : bank_t; s : set_t; base : word_t; compare : boolean; skip_head : boolean) : word_t;
var
  w : word_t;
  i : 0..QDEPTH;
begin
  w := base;
  for j := 0 to QDEPTH-1 do
    if compare & MUTANT = 2 then
      i := QDEPTH-1-j;
    else
      i := j;
    endif;
    if i < queue[b].count & !(skip_head & i = 0) then
      if queue[b].entry[i].set = s then
        w[queue[b].entry[i].way] := queue[b].entry[i].key;
      endif;
    endif;
  end;
  if !(compare & MUTANT = 1) & g6.valid then
    if g6.insert & KeyBank(g6.key) = b & KeySet(g6.key) = s then
      w[g6.way] := g6.key;
    endif;
  endif;
  return w;
end;

function StoredView(b : bank_t; s : set_t) : word_t;
begin
  return View(b, s, sram[b][s], false, false);
end;

function Holds(k : key_t) : boolean;
var
  w : word_t;
begin
  w := StoredView(KeyBank(k), KeySet(k));
  return exists x : way_t do w[x] = k end;
end;

function Distinct(w : word_t) : boolean;
begin
  return w[0] = KEYS | w[0] != w[1];
end;

function DistinctView(b : bank_t; s : set_t) : boolean;
var
  w : word_t;
begin
  w := StoredView(b, s);
  return Distinct(w);
end;

-- One core cycle
ruleset arrival : slot_t; choice : way_t do
  rule "cycle"
    true
  ==>
  var
    write    : array [bank_t] of boolean;
    next     : decision_t;
    view     : word_t;
    readdata : word_t;
    b        : bank_t;
    s        : set_t;
    pending  : 0..QDEPTH+1;
    e        : entry_t;
  begin
    -- writes in cycles without a read of the bank
    for x : bank_t do
      write[x] := WrittenNow(x);
    end;

    -- G5 compare and victim choice
    undefine next;
    next.valid := false;
    if g5 != KEYS then
      b := KeyBank(g5);
      s := KeySet(g5);
      view := View(b, s, g5data, true, MUTANT = 4 & write[b]);
      next.valid := true;
      next.key := g5;
      next.hit := exists x : way_t do view[x] = g5 end;
      next.insert := false;
      next.spillself := false;
      next.victim := KEYS;
      if !next.hit then
        pending := queue[b].count;
        if MUTANT != 3 & g6.valid then
          if g6.insert & KeyBank(g6.key) = b then
            pending := pending + 1;
          endif;
        endif;
        if FULL_RULE = 1 & write[b] then
          pending := pending - 1;
        endif;
        if pending >= QDEPTH then
          next.spillself := true;
        else
          next.insert := true;
          if view[0] = KEYS then
            next.way := 0;
          elsif view[1] = KEYS then
            next.way := 1;
          else
            next.way := choice;
          endif;
          next.victim := view[next.way];
        endif;
      endif;
    endif;

    -- G4 read, both ways
    undefine readdata;
    if g4 != KEYS then
      assert !write[KeyBank(g4)] "write in a cycle that reads the bank";
      readdata := sram[KeyBank(g4)][KeySet(g4)];
    endif;

    -- queue write to the SRAM
    for x : bank_t do
      if write[x] then
        e := queue[x].entry[0];
        sram[x][e.set][e.way] := e.key;
        for i := 0 to QDEPTH-2 do
          queue[x].entry[i] := queue[x].entry[i+1];
        end;
        undefine queue[x].entry[QDEPTH-1];
        queue[x].count := queue[x].count - 1;
      endif;
    end;

    -- G6 push
    if g6.valid then
      if g6.insert then
        b := KeyBank(g6.key);
        assert queue[b].count < QDEPTH "write queue overflow";
        queue[b].entry[queue[b].count].set := KeySet(g6.key);
        queue[b].entry[queue[b].count].way := g6.way;
        queue[b].entry[queue[b].count].key := g6.key;
        queue[b].count := queue[b].count + 1;
      endif;
    endif;

    -- outputs registered at G6
    if next.valid & !next.hit then
      assert !held[next.key] "key emitted twice without a spill between";
      held[next.key] := true;
      if next.victim != KEYS then
        assert held[next.victim] "evicted key spilled twice or never emitted";
        held[next.victim] := false;
      endif;
      if next.spillself then
        held[next.key] := false;
      endif;
    endif;

    -- advance
    g6 := next;
    if !next.valid then
      undefine g6;
      g6.valid := false;
    endif;
    g5 := g4;
    g5data := readdata;
    g4 := arrival;
  end;
end;

startstate "cleared"
begin
  for x : bank_t do
    for y : set_t do
      for z : way_t do
        sram[x][y][z] := KEYS;
      end;
    end;
    undefine queue[x].entry;
    queue[x].count := 0;
  end;
  g4 := KEYS;
  g5 := KEYS;
  undefine g5data;
  undefine g6;
  g6.valid := false;
  for k : key_t do
    held[k] := false;
  end;
end;

-- Properties
invariant "a key in two ways of one set"
  forall x : bank_t do forall y : set_t do
    Distinct(sram[x][y]) & DistinctView(x, y)
  end end;

invariant "an emitted key not held, or a held key not emitted"
  forall k : key_t do held[k] = Holds(k) end;

invariant "queue count in range"
  forall x : bank_t do queue[x].count <= QDEPTH end;
