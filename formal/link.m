-- ----------------------------------------------------------------------------
-- link.m  Link protocol between two ends, rows one way
-- ----------------------------------------------------------------------------

-- End A sends rows to end B. Both ends run the link state machine and send
-- status blocks; B's carry its credit limit, A's its sequence and end count.

const
  ROWS     : 2;     -- rows that A's input offers in one run
  BUF      : 2;     -- receive buffer rows
  FIFO     : 2;     -- transmit FIFO rows
  FRAME    : 2;     -- rows per frame at most
  SEQMOD   : 8;     -- sequence numbers and limits modulo this
  ABDEPTH  : 2;     -- blocks in flight from A to B
  BADEPTH  : 2;     -- status blocks in flight from B to A
  FAULTS   : 2;     -- faults in one run at most
  LIVE     : 1;     -- 0: the liveness property holds trivially (safety runs)

  -- Protocol options, 0 is the protocol as first written
  FIX_DOWN   : 1;   -- 1: going down from up sets stat_error at both ends
  FIX_LIMIT  : 1;   -- 1: limit restarts at 0 when the end goes down, moves only while up
  FIX_FRAME  : 1;   -- 1: a status block inside a frame aborts the frame
  FIX_START  : 1;   -- 1: start blocks carry ends and get the marker check
  CREDIT     : 2;   -- after an abort or lost rows: 0 nothing, 1 one row of
                    -- credit held back, 2 the limit stands still until a
                    -- marker check finds no marker missing
  FIX_RESYNC : 1;   -- 1: a start block that finds more than one marker
                    --    missing, or one that it cannot write, starts a
                    --    resynchronisation; 0: it writes one if it can
  FIX_DROP   : 1;   -- 1: a frame that completes during a resynchronisation
                    --    is discarded; 0: it is committed
  FIX_JUMP   : 1;   -- 1: the limit's jump to 0 after going down comes before
                    --    the end can align again (8 cycles against 64)
  FIX_HOLD   : 1;   -- 1: the transmit domain's copy of the limit is held at 0
                    --    while it sees the state not up
  FIX_RESTART: 1;   -- 1: markers are inserted while down, before going up
  FIX_HANDSHAKE: 0; -- 1: an end sends aligned only once it has heard the peer's
                    --    down or aligned, and without FIX_EPOCH only a status
                    --    down ends a session (not needed with FIX_EPOCH)
  CREDIT_CHECKS : 1; -- 0: only the receive buffer's overflow check on credit
  BAD        : 0;   -- known-bad change: 1 an inserted marker is not counted
                    -- as written
  FIX_EPOCH  : 1;   -- 1: status blocks carry the sender's epoch and echo the
                    --    peer's, start blocks the sender's epoch; an end goes up
                    --    only on its own epoch echoed, and down on state down
                    --    or another peer epoch

type
  seq_t    : 0..SEQMOD-1;
  id_t     : 0..ROWS;          -- ROWS marks an inserted end marker
  ends_t   : 0..ROWS;
  fifo_n   : 0..FIFO;
  buf_n    : 0..BUF;
  frame_n  : 0..FRAME;
  state_t  : enum { DOWN, ALIGNED, UP };

  -- An epoch is held as the number of restarts of its owner since this copy
  -- was taken, so the current epoch is 0 and OLD stands for OLD or more. Only
  -- equality is used, and a copy in flight is at most 2 restarts old: before
  -- its next restart an end must send a status block with state down in its
  -- new epoch, and a channel of 2 blocks holds 2 epochs at most. Copies kept
  -- in registers can be any age, which is why no modulo count of 2 bits is
  -- sound here. In the RTL a 4-bit count is compared instead (see 5.6).
  age_t    : 0..3;
  kind_t   : enum { STATUS, START, ROW, TERM, GARBLED };
  ghost_t  : enum { FRESH, INFLIGHT, DELIVERED, LOST, REPLACED };

  block_t : record
    kind  : kind_t;
    state : state_t;     -- status
    seq   : seq_t;       -- status, start
    ends  : ends_t;      -- status, and start with FIX_START
    id    : id_t;        -- row
    bad   : boolean;     -- row payload corrupted
    count : frame_n;     -- terminate
    epoch : age_t;       -- status, start: sender's epoch
    echo  : age_t;       -- status: last epoch of B heard by A
  end;

  status_t : record
    state : state_t;
    limit : seq_t;
    epoch : age_t;       -- B's epoch
    echo  : age_t;       -- last epoch of A heard by B
  end;

  end_t : record
    rx_reset : boolean;
    tx_reset : boolean;
    aligned  : boolean;  -- receiver lanes aligned
    state    : state_t;
    sent_down: boolean;  -- a status block with state down has left since going down
    heard    : boolean;  -- a status down or aligned received since going down
    latest   : state_t;  -- latest status state received after heard
    sticky   : boolean;  -- stat_error
    peer     : age_t;    -- last epoch of the peer heard, sent as the echo
  end;

  slot_t : record
    id        : id_t;
    committed : boolean;
  end;

var
  a : end_t;
  b : end_t;

  -- A transmit side
  a_seq      : seq_t;     -- framer: next row's sequence number
  a_limit    : seq_t;
  a_fifo     : array [0..FIFO-1] of id_t;
  a_count    : fifo_n;
  a_in_frame : boolean;
  a_frame    : frame_n;   -- rows sent in the open frame
  a_closed   : boolean;   -- open frame must close (marker sent)
  a_idle_ok  : boolean;   -- a status block left since the last frame
  a_ends_core: ends_t;
  a_ends_sent: ends_t;

  -- B receive side
  b_accounted: seq_t;
  b_limit    : seq_t;     -- advertised, core domain
  b_tx_limit : seq_t;     -- as seen by B's transmit domain
  b_buf      : array [0..BUF-1] of slot_t;
  b_held     : buf_n;
  b_open     : buf_n;     -- uncommitted rows at the tail
  b_in_frame : boolean;
  b_frame    : frame_n;
  b_bad      : boolean;
  b_ends     : ends_t;
  b_hold     : boolean;   -- credit held back after an abort or lost rows
  b_owed     : boolean;   -- markers still missing after the last down status
  b_jump     : boolean;   -- limit still to jump to 0 after going down
  b_recent   : boolean;   -- a marker inserted by the last block is still being written

  -- resynchronisation
  b_resync   : boolean;
  b_window   : boolean;   -- decoder still takes blocks, start blocks included
  b_debt     : ends_t;    -- markers still to write

  -- channels
  ab       : array [0..ABDEPTH-1] of block_t;
  ab_count : 0..ABDEPTH;
  ba       : array [0..BADEPTH-1] of status_t;
  ba_count : 0..BADEPTH;

  -- checker
  offered  : 0..ROWS;
  marker   : array [0..ROWS-1] of boolean;
  fate     : array [0..ROWS-1] of ghost_t;
  quiet    : boolean;
  faults   : 0..FAULTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Ahead(x : seq_t; y : seq_t) : 0..SEQMOD-1;
begin
  return (x - y + SEQMOD) % SEQMOD;
end;

function Older(x : age_t) : age_t;
begin
  return x = 3 ? 3 : x + 1;
end;

-- an epoch copy from a block in flight
function InFlight(x : age_t) : age_t;
begin
  assert x < 3 "epoch in flight from more than two restarts back";
  return x;
end;

-- A restarts: every copy of its epoch becomes one restart older
procedure AgeA();
begin
  for i := 0 to ABDEPTH-1 do
    if i < ab_count & (ab[i].kind = STATUS | ab[i].kind = START) then
      ab[i].epoch := InFlight(Older(ab[i].epoch));
    endif;
  end;
  for i := 0 to BADEPTH-1 do
    if i < ba_count then
      ba[i].echo := Older(ba[i].echo);
    endif;
  end;
  b.peer := Older(b.peer);
end;

procedure AgeB();
begin
  for i := 0 to BADEPTH-1 do
    if i < ba_count then
      ba[i].epoch := InFlight(Older(ba[i].epoch));
    endif;
  end;
  for i := 0 to ABDEPTH-1 do
    if i < ab_count & ab[i].kind = STATUS then
      ab[i].echo := Older(ab[i].echo);
    endif;
  end;
  a.peer := Older(a.peer);
end;

function AnyError() : boolean;
begin
  return a.sticky | b.sticky;
end;

procedure Lose(id : id_t);
begin
  if id < ROWS then
    fate[id] := LOST;
  endif;
end;

procedure PopAB();
begin
  for i := 0 to ABDEPTH-2 do
    ab[i] := ab[i+1];
  end;
  undefine ab[ABDEPTH-1];
  ab_count := ab_count - 1;
end;

procedure PopBA();
begin
  for i := 0 to BADEPTH-2 do
    ba[i] := ba[i+1];
  end;
  undefine ba[BADEPTH-1];
  ba_count := ba_count - 1;
end;

procedure PushAB(blk : block_t);
begin
  ab[ab_count] := blk;
  ab_count := ab_count + 1;
end;

-- delivery check at commit: in order, once, and a gap only with an error
procedure Deliver(id : id_t);
begin
  if id < ROWS then
    assert fate[id] = INFLIGHT "row delivered twice";
    for j := 0 to ROWS-1 do
      if j < id then
        assert fate[j] != INFLIGHT & fate[j] != FRESH "row delivered out of order";
        assert fate[j] != LOST | AnyError() "row lost without an error";
      endif;
    end;
    fate[id] := DELIVERED;
  endif;
end;

-- an inserted marker stands for the oldest lost marker
procedure Replace();
var
  found : boolean;
begin
  found := false;
  for j := 0 to ROWS-1 do
    if !found & fate[j] = LOST & marker[j] then
      found := true;
      fate[j] := REPLACED;
      for k := 0 to ROWS-1 do
        if k > j then
          assert fate[k] != DELIVERED "marker inserted after later rows";
        endif;
      end;
    endif;
  end;
  assert found "end marker inserted without a lost marker";
end;

-- ----------------------------------------------------------------------------
-- Receive buffer
-- ----------------------------------------------------------------------------

procedure BufWrite(id : id_t);
begin
  assert b_held < BUF "receive buffer overflow";
  b_buf[b_held].id := id;
  b_buf[b_held].committed := false;
  b_held := b_held + 1;
  b_open := b_open + 1;
end;

procedure BufCommit();
begin
  for i := 0 to BUF-1 do
    if i < b_held then
      if !b_buf[i].committed then
        b_buf[i].committed := true;
        if b_buf[i].id = ROWS then
          if BAD != 1 then
            b_ends := b_ends + 1;
          endif;
          Replace();
        else
          if marker[b_buf[i].id] then
            b_ends := b_ends + 1;
          endif;
          Deliver(b_buf[i].id);
        endif;
      endif;
    endif;
  end;
  b_open := 0;
end;

procedure BufAbort();
begin
  for i := 0 to BUF-1 do
    if i < b_held & i >= b_held - b_open then
      Lose(b_buf[i].id);
      undefine b_buf[i];
    endif;
  end;
  b_held := b_held - b_open;
  b_open := 0;
end;

-- rows lost or dropped: credit is held back until a marker check
procedure Loss();
begin
  if CREDIT != 0 then
    b_hold := true;
  endif;
end;

procedure FrameAbort();
begin
  if b_in_frame then
    if CREDIT = 1 | b_open > 0 then
      Loss();
    endif;
    BufAbort();
    b.sticky := true;
    b_in_frame := false;
    undefine b_frame;
    undefine b_bad;
  endif;
end;

-- a frame discarded by a resynchronisation: its markers are owed
procedure ResyncDrop();
begin
  for i := 0 to BUF-1 do
    if i < b_held & i >= b_held - b_open then
      if b_buf[i].id = ROWS then
        b_debt := b_debt + 1;
      elsif marker[b_buf[i].id] then
        b_debt := b_debt + 1;
      endif;
    endif;
  end;
  FrameAbort();
end;

-- a missing marker written and committed as a frame of one row
procedure InsertFrame();
begin
  assert b_open = 0 "marker inserted into an open frame";
  BufWrite(ROWS);
  BufCommit();
  b.sticky := true;
  b_recent := b.state = UP;
end;

-- result of a marker check: with CREDIT 1 a check while up always releases
-- the reserved row, as first written
procedure Checked(still : boolean; up : boolean);
begin
  if CREDIT = 1 & up then
    b_hold := false;
  else
    b_hold := still & CREDIT != 0;
  endif;
end;

function Missing(ends : ends_t) : ends_t;
begin
  assert ends >= b_ends "more markers written than the peer sent";
  return ends - b_ends;
end;

-- status block of the session: one missing marker written unless a row
-- follows closely (busy) or the buffer is full
procedure EndsCheck(ends : ends_t; busy : boolean);
var
  missing : ends_t;
begin
  missing := Missing(ends);
  if missing > 0 & !busy & b_held < BUF then
    InsertFrame();
    Checked(missing > 1, true);
  else
    Checked(missing > 0, true);
  endif;
end;

-- start block: one missing marker becomes the first row of its frame;
-- ended: the start block ended a frame whose terminate was lost; busy: a
-- marker inserted just before is still being written
procedure StartCheck(ends : ends_t; ended : boolean; busy : boolean);
var
  missing : ends_t;
begin
  missing := Missing(ends);
  if missing = 0 then
    Checked(false, true);
  elsif FIX_RESYNC = 1 & (missing > 1 | ended | busy) then
    cover ROWS < 3 | BUF < 3 | missing > 1 "start block finds two markers missing";
    cover ended "start block ends a frame and finds a marker missing";
    b_resync := true;
    b_window := true;
    b_debt := missing;
    Checked(true, true);
  elsif !ended & !busy then
    cover true "start block writes a missing marker";
    BufWrite(ROWS);
    b.sticky := true;
    Checked(missing > 1, true);
  else
    Checked(true, true);
  endif;
end;

function Reserved() : 0..1;
begin
  return CREDIT = 1 & b_hold ? 1 : 0;
end;

procedure ResyncClear();
begin
  b_resync := false;
  undefine b_window;
  undefine b_debt;
end;

-- ----------------------------------------------------------------------------
-- Link state
-- ----------------------------------------------------------------------------

procedure DownA();
begin
  if FIX_DOWN = 1 & a.state = UP then
    a.sticky := true;
  endif;
  if a.state != DOWN then
    AgeA();
  endif;
  a.state := DOWN;
  a.sent_down := false;
  a.heard := false;
  undefine a.latest;
  undefine a_limit;

  -- flush the transmit FIFO; flushed markers count as sent
  if a_count > 0 then
    a.sticky := true;
  endif;
  for i := 0 to FIFO-1 do
    if i < a_count then
      Lose(a_fifo[i]);
    endif;
  end;
  undefine a_fifo;
  a_count := 0;
  a_ends_sent := a_ends_core;

  -- an open frame is abandoned
  a_in_frame := false;
  undefine a_frame;
  undefine a_closed;
end;

procedure DownB();
begin
  if FIX_DOWN = 1 & b.state = UP then
    b.sticky := true;
  endif;
  if b.state != DOWN then
    AgeB();
  endif;
  b.state := DOWN;
  b.sent_down := false;
  b.heard := false;
  undefine b.latest;
  FrameAbort();
  ResyncClear();
  -- the transmit domain sees the state down and holds its copy of the
  -- limit at 0; the core's limit jumps to 0 some cycles later
  if FIX_LIMIT = 1 then
    if b_limit != 0 then
      b_jump := true;
    endif;
    if FIX_HOLD = 1 then
      b_tx_limit := 0;
    endif;
  endif;
end;

procedure UpA();
begin
  a.state := UP;
  a_seq := 0;
  a_limit := 0;
  a_idle_ok := true;
end;

procedure UpB();
begin
  b.state := UP;
  b_accounted := 0;
  if FIX_LIMIT = 0 then
    b_limit := BUF - b_held - Reserved();
  endif;
end;

-- state field of a status block
function Sent(e : end_t) : state_t;
begin
  if FIX_HANDSHAKE = 1 & e.state = ALIGNED & !e.heard then
    return DOWN;
  endif;
  return e.state;
end;

-- a status block that ends the session of an end that is up
function Ends(s : state_t) : boolean;
begin
  if FIX_HANDSHAKE = 1 then
    return s = DOWN;
  endif;
  return s != UP;
end;

function Settled(e : end_t) : boolean;
begin
  return e.aligned & !e.rx_reset & !e.tx_reset & e.sent_down;
end;

function MayGoUp(e : end_t) : boolean;
begin
  return e.state != UP & Settled(e) & e.heard & e.latest != DOWN;
end;

-- a status block that is not up: markers lost with the ended session
procedure RestartEnds(ends : ends_t);
begin
  if FIX_RESTART = 1 then
    if ends > b_ends & b_held < BUF & !b_in_frame then
      InsertFrame();
    endif;
    b_owed := ends > b_ends;
    Checked(b_owed, false);
  endif;
end;

-- status state seen by an end that is not up
procedure Hear(var e : end_t; s : state_t);
begin
  if s != UP then
    e.heard := true;
  endif;
  if e.heard then
    e.latest := s;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Row source and transmit side of A
-- ----------------------------------------------------------------------------

ruleset is_marker : boolean do
  rule "txq accepts a row"
    a.state = UP & !a.tx_reset & offered < ROWS & a_count < FIFO &
    Ahead(a_limit, (a_seq + a_count) % SEQMOD) > 0 &
    Ahead(a_limit, (a_seq + a_count) % SEQMOD) <= BUF
  ==>
  begin
    a_fifo[a_count] := offered;
    a_count := a_count + 1;
    marker[offered] := is_marker;
    fate[offered] := INFLIGHT;
    if is_marker then
      a_ends_core := a_ends_core + 1;
    endif;
    offered := offered + 1;
  end;
end;

rule "A sends a status block"
  !a.tx_reset & !a_in_frame & ab_count < ABDEPTH
==>
var
  blk : block_t;
begin
  undefine blk;
  blk.kind := STATUS;
  blk.state := Sent(a);
  blk.ends := a_ends_sent;
  blk.epoch := 0;
  blk.echo := a.peer;
  if a.state = UP then
    blk.seq := a_seq;
  else
    undefine blk.seq;
  endif;
  PushAB(blk);
  if blk.state = DOWN then
    a.sent_down := true;
  endif;
  a_idle_ok := true;
end;

rule "A starts a frame"
  a.state = UP & !a.tx_reset & !a_in_frame & a_idle_ok & a_count > 0 &
  ab_count < ABDEPTH
==>
var
  blk : block_t;
begin
  undefine blk;
  blk.kind := START;
  blk.seq := a_seq;
  blk.epoch := 0;
  if FIX_START = 1 then
    blk.ends := a_ends_sent;
  endif;
  PushAB(blk);
  a_in_frame := true;
  a_frame := 0;
  a_closed := false;
  a_idle_ok := false;
end;

rule "A sends a row"
  a_in_frame & !a.tx_reset & a_count > 0 & a_frame < FRAME & !a_closed &
  ab_count < ABDEPTH
==>
var
  blk : block_t;
begin
  undefine blk;
  blk.kind := ROW;
  blk.id := a_fifo[0];
  blk.bad := false;
  PushAB(blk);
  if marker[a_fifo[0]] then
    a_closed := true;
    a_ends_sent := a_ends_sent + 1;
  endif;
  for i := 0 to FIFO-2 do
    if i+1 < a_count then
      a_fifo[i] := a_fifo[i+1];
    endif;
  end;
  undefine a_fifo[a_count-1];
  a_count := a_count - 1;
  a_seq := (a_seq + 1) % SEQMOD;
  a_frame := a_frame + 1;
end;

rule "A ends a frame"
  a_in_frame & !a.tx_reset & a_frame > 0 &
  (a_closed | a_frame = FRAME | a_count = 0) & ab_count < ABDEPTH
==>
var
  blk : block_t;
begin
  undefine blk;
  blk.kind := TERM;
  blk.count := a_frame;
  PushAB(blk);
  a_in_frame := false;
  undefine a_frame;
  undefine a_closed;
end;

-- ----------------------------------------------------------------------------
-- Receive side of B
-- ----------------------------------------------------------------------------

-- sequence number of A's next row: lost rows or a sequence behind
function SeqGood(seq : seq_t) : boolean;
var
  gap : seq_t;
begin
  gap := Ahead(seq, b_accounted);
  if gap >= SEQMOD/2 then
    b.sticky := true;
    DownB();
    return false;
  endif;
  if gap > 0 then
    b_accounted := seq;
    b.sticky := true;
    Loss();
  endif;
  return true;
end;

-- status block of the session; no marker check when the block ended an
-- open frame or during a resynchronisation
procedure SessionStatusB(blk : block_t; ended : boolean; busy : boolean);
begin
  if SeqGood(blk.seq) & !ended & !b_resync then
    EndsCheck(blk.ends, busy);
  endif;
end;

procedure ReceiveStatusB(blk : block_t; ended : boolean; busy : boolean);
begin
  if b.state = UP then
    if blk.state = DOWN | blk.epoch != b.peer then
      b.peer := InFlight(blk.epoch);
      DownB();
      RestartEnds(blk.ends);
    elsif blk.state = UP & blk.echo = 0 then
      SessionStatusB(blk, ended, busy);
    endif;
  else
    -- every frame sent before this block has arrived, and none is taken
    -- while not up, so a marker still missing was lost
    b.peer := InFlight(blk.epoch);
    RestartEnds(blk.ends);
    if blk.state != UP then
      b.heard := FIX_HANDSHAKE = 1;
    endif;
    if b.state = ALIGNED & blk.state != DOWN & blk.echo = 0 & !b_owed then
      UpB();
    endif;
  endif;
end;

procedure StartB(blk : block_t; busy : boolean);
var
  ended : boolean;
begin
  ended := b_in_frame;
  FrameAbort();
  if SeqGood(blk.seq) then
    if FIX_START = 1 & !b_resync then
      StartCheck(blk.ends, ended, busy);
    endif;
    b_in_frame := true;
    b_frame := 0;
    b_bad := false;
  endif;
end;

procedure TermB(blk : block_t);
begin
  if b_bad | blk.count != b_frame then
    FrameAbort();
  elsif b_resync & FIX_DROP = 1 then
    cover b_open > 0 "completed frame discarded by a resynchronisation";
    ResyncDrop();
  else
    BufCommit();
    b_in_frame := false;
    undefine b_frame;
    undefine b_bad;
  endif;
end;

-- choice: for a start block, a marker inserted just before is still being
-- written; for a status block, that or a block follows closely
ruleset choice : boolean do
rule "B receives a block"
  ab_count > 0 &
  (!choice | ab[0].kind = START & b_recent | ab[0].kind = STATUS & (b_recent | ab_count > 1)) &
  -- a paused decoder holds the next start block
  !(b_resync & !b_window & ab[0].kind = START)
==>
var
  blk   : block_t;
  ended : boolean;
begin
  blk := ab[0];
  PopAB();
  b_recent := false;

  -- lanes not aligned or in reset: the block is lost
  if !b.aligned | b.rx_reset then
    if blk.kind = ROW then
      Lose(blk.id);
    endif;
    return;
  endif;

  switch blk.kind
  case STATUS:
    ended := b_in_frame;
    if FIX_FRAME = 1 then
      FrameAbort();
    endif;
    if FIX_EPOCH = 1 then
      ReceiveStatusB(blk, ended, choice);
    elsif b.state = UP then
      if Ends(blk.state) then
        -- the block that takes an end down is not one heard since
        DownB();
        RestartEnds(blk.ends);
      elsif blk.state = UP then
        SessionStatusB(blk, ended, choice);
      endif;
    else
      Hear(b, blk.state);
      if blk.state != UP then
        RestartEnds(blk.ends);
      endif;
    endif;

  case START:
    if b.state != UP then
      b.sticky := true;
    elsif FIX_EPOCH = 1 & blk.epoch != b.peer then
      -- a frame of another session of A is discarded
      FrameAbort();
      b.sticky := true;
    else
      StartB(blk, choice);
    endif;

  case ROW:
    if b.state != UP | !b_in_frame then
      b.sticky := true;
      Lose(blk.id);
    elsif b_frame = FRAME then
      Lose(blk.id);
      FrameAbort();
    else
      BufWrite(blk.id);
      b_accounted := (b_accounted + 1) % SEQMOD;
      b_frame := b_frame + 1;
      if blk.bad then
        b_bad := true;
      endif;
    endif;

  case TERM:
    if b.state != UP then
      b.sticky := true;
    elsif b_in_frame then
      TermB(blk);
    endif;

  case GARBLED:
    FrameAbort();
  endswitch;
end;
end;

-- ----------------------------------------------------------------------------
-- Resynchronisation
-- ----------------------------------------------------------------------------

-- The decoder pauses some blocks after the start block that began the
-- resynchronisation; a frame still open then is discarded.
rule "B decoder pauses"
  b_resync & b_window
==>
begin
  b_window := false;
  ResyncDrop();
end;

rule "B writes an owed marker"
  b_resync & !b_window & b_debt > 0 & b_held < BUF
==>
begin
  cover b_debt > 1 "resynchronisation owes two markers";
  InsertFrame();
  b_debt := b_debt - 1;
  if b_debt = 0 then
    ResyncClear();
  endif;
end;

-- credits: the advertised limit steps by one toward accounted + BUF - held
rule "B limit steps"
  (FIX_LIMIT = 0 | b.state = UP) & !(CREDIT = 2 & b_hold) &
  Ahead((b_accounted + SEQMOD + BUF - b_held - Reserved()) % SEQMOD, b_limit) > 0 &
  Ahead((b_accounted + SEQMOD + BUF - b_held - Reserved()) % SEQMOD, b_limit) <= BUF
==>
begin
  b_limit := (b_limit + 1) % SEQMOD;
end;

rule "B limit reaches the transmit domain"
  !b.tx_reset & b_tx_limit != b_limit & (FIX_HOLD = 0 | b.state = UP)
==>
begin
  b_tx_limit := b_limit;
end;

-- Nothing reads the core's limit while the end is down, so the jump is
-- taken as the end aligns, the latest time allowed. Without FIX_JUMP it can
-- come at any later time.
procedure JumpB();
begin
  b_limit := 0;
  b_jump := false;
end;

rule "B limit jumps to 0"
  FIX_JUMP = 0 & b_jump
==>
begin
  JumpB();
end;

rule "merge reads a row"
  b_held > 0 & b_buf[0].committed
==>
begin
  for i := 0 to BUF-2 do
    b_buf[i] := b_buf[i+1];
  end;
  undefine b_buf[BUF-1];
  b_held := b_held - 1;
end;

rule "B sends a status block"
  !b.tx_reset & ba_count < BADEPTH
==>
begin
  ba[ba_count].state := Sent(b);
  ba[ba_count].epoch := 0;
  ba[ba_count].echo := b.peer;
  ba[ba_count].limit := b_tx_limit;
  if b.state != UP then
    undefine ba[ba_count].limit;
  endif;
  ba_count := ba_count + 1;
  if Sent(b) = DOWN then
    b.sent_down := true;
  endif;
end;

rule "A receives a status block"
  ba_count > 0
==>
var
  st : status_t;
begin
  st := ba[0];
  PopBA();
  if !a.aligned | a.rx_reset then
    return;
  endif;
  if FIX_EPOCH = 1 then
    if a.state = UP then
      if st.state = DOWN | st.epoch != a.peer then
        a.peer := InFlight(st.epoch);
        DownA();
      elsif st.state = UP & st.echo = 0 then
        a_limit := st.limit;
      endif;
    else
      a.peer := InFlight(st.epoch);
      if st.state != UP then
        a.heard := FIX_HANDSHAKE = 1;
      endif;
      if a.state = ALIGNED & st.state != DOWN & st.echo = 0 then
        UpA();
      endif;
    endif;
  elsif a.state = UP then
    if Ends(st.state) then
      DownA();
    elsif st.state = UP then
      a_limit := st.limit;
    endif;
  else
    Hear(a, st.state);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Link state changes
-- ----------------------------------------------------------------------------

rule "A aligned"
  a.state = DOWN & Settled(a)
==>
begin
  a.state := ALIGNED;
end;

rule "B aligned"
  b.state = DOWN & Settled(b)
==>
begin
  cover b_jump "limit jumps to 0 as the end aligns";
  if FIX_JUMP = 1 & b_jump then
    JumpB();
  endif;
  b.state := ALIGNED;
end;

rule "A goes up"
  FIX_EPOCH = 0 & MayGoUp(a) & a.state = ALIGNED
==>
begin
  UpA();
end;

rule "B goes up"
  FIX_EPOCH = 0 & MayGoUp(b) & b.state = ALIGNED & !b_owed
==>
begin
  UpB();
end;

rule "A lanes align"
  !a.aligned & !a.rx_reset & !b.tx_reset
==>
begin
  a.aligned := true;
end;

rule "B lanes align"
  !b.aligned & !b.rx_reset & !a.tx_reset
==>
begin
  b.aligned := true;
end;

-- ----------------------------------------------------------------------------
-- Resets, released at any time
-- ----------------------------------------------------------------------------

rule "A receive reset ends"
  a.rx_reset
==>
begin
  a.rx_reset := false;
end;

rule "A transmit reset ends"
  a.tx_reset
==>
begin
  a.tx_reset := false;
end;

rule "B receive reset ends"
  b.rx_reset
==>
begin
  b.rx_reset := false;
end;

rule "B transmit reset ends"
  b.tx_reset
==>
begin
  b.tx_reset := false;
  if FIX_HOLD = 0 | b.state = UP then
    b_tx_limit := b_limit;
  endif;
end;

rule "faults stop"
  !quiet
==>
begin
  quiet := true;
end;

-- ----------------------------------------------------------------------------
-- Faults
-- ----------------------------------------------------------------------------

rule "A receive reset"
  !quiet & faults < FAULTS & !a.rx_reset
==>
begin
  faults := faults + 1;
  a.rx_reset := true;
  a.aligned := false;
  DownA();
end;

rule "A transmit reset"
  !quiet & faults < FAULTS & !a.tx_reset
==>
begin
  faults := faults + 1;
  a.tx_reset := true;
  a_seq := 0;
  DownA();
end;

rule "B receive reset"
  !quiet & faults < FAULTS & !b.rx_reset
==>
begin
  faults := faults + 1;
  b.rx_reset := true;
  b.aligned := false;
  DownB();
end;

rule "B transmit reset"
  !quiet & faults < FAULTS & !b.tx_reset
==>
begin
  faults := faults + 1;
  b.tx_reset := true;
  b_tx_limit := 0;
  DownB();
end;

rule "A loses alignment"
  !quiet & faults < FAULTS & a.aligned
==>
begin
  faults := faults + 1;
  a.aligned := false;
  DownA();
end;

rule "B loses alignment"
  !quiet & faults < FAULTS & b.aligned
==>
begin
  faults := faults + 1;
  b.aligned := false;
  DownB();
end;

-- lost: a terminate block read as a data block, so the frame stays open
ruleset lost : boolean do
rule "block from A corrupted"
  !quiet & faults < FAULTS & ab_count > 0 & (!lost | ab[0].kind = TERM)
==>
begin
  faults := faults + 1;
  switch ab[0].kind
  case STATUS:
    PopAB();
  case ROW:
    ab[0].bad := true;
  else
    if lost then
      PopAB();
    else
      undefine ab[0];
      ab[0].kind := GARBLED;
    endif;
  endswitch;
end;
end;

rule "status block from B corrupted"
  !quiet & faults < FAULTS & ba_count > 0
==>
begin
  faults := faults + 1;
  PopBA();
end;

-- ----------------------------------------------------------------------------
-- Start: both ends down, aligned lanes, nothing in flight
-- ----------------------------------------------------------------------------

startstate "after core reset"
begin
  undefine a;
  a.rx_reset := false;
  a.tx_reset := false;
  a.aligned := false;
  a.state := DOWN;
  a.sent_down := false;
  a.heard := false;
  a.sticky := false;
  a.peer := 0;
  b := a;

  a_seq := 0;
  undefine a_limit;
  undefine a_fifo;
  a_count := 0;
  a_in_frame := false;
  undefine a_frame;
  undefine a_closed;
  a_idle_ok := true;
  a_ends_core := 0;
  a_ends_sent := 0;

  b_accounted := 0;
  b_limit := 0;
  b_tx_limit := 0;
  undefine b_buf;
  b_held := 0;
  b_open := 0;
  b_in_frame := false;
  undefine b_frame;
  undefine b_bad;
  b_ends := 0;
  b_hold := false;
  b_owed := false;
  b_jump := false;
  b_recent := false;
  b_resync := false;
  undefine b_window;
  undefine b_debt;

  undefine ab;
  ab_count := 0;
  undefine ba;
  ba_count := 0;

  offered := 0;
  undefine marker;
  for j := 0 to ROWS-1 do
    fate[j] := FRESH;
  end;
  quiet := false;
  faults := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "more end markers written than accepted"
  b_ends <= a_ends_core;

-- the advertised limit never runs ahead of accounted + BUF - held
invariant "credit over-issued"
  CREDIT_CHECKS = 0 | b.state != UP |
  Ahead((b_accounted + SEQMOD + BUF - b_held) % SEQMOD, b_limit) <= BUF;

-- the limit that A holds never falls below the rows that it has accepted
invariant "credit below the rows accepted"
  CREDIT_CHECKS = 0 | a.state != UP | Ahead(a_limit, (a_seq + a_count) % SEQMOD) <= BUF;

-- with faults stopped the link comes up and drains: every row delivered or
-- reported lost, every marker delivered or inserted, full credit at A
liveness "link comes up and drains"
  LIVE = 0 | quiet & a.state = UP & b.state = UP & a_count = 0 & !a_in_frame &
  ab_count = 0 & !b_in_frame & b_held = 0 &
  Ahead(a_limit, a_seq) = BUF &
  (forall j : 0..ROWS-1 do
     fate[j] != INFLIGHT &
     (fate[j] != LOST | (AnyError() & !marker[j]))
   end);
