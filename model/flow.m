-- ----------------------------------------------------------------------------
-- flow.m  Message flow across both clock domains
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  STREAMS             : 2;
  TILES               : 2;
  WINDOW_DEPTH        : 2;
  AR_DEPTH            : 2;
  R_DEPTH             : 4;
  CREDITS             : 2;
  MAX_COPIES          : 2;
  FETCHES             : 4;
  RESETS              : 2;

  -- The controller never refuses an AR, so only the AXI side bounds the
  -- reads it holds. Each clk_core reset can leave a full set of credits there.
  CONTROLLER_DEPTH    : (RESETS + 1) * CREDITS;

  -- 1 selects the decided rule, 0 removes it
  CROSS_RESET_WAKE    : 1;
  COUNT_PRESENTED_AR  : 1;
  RESET_LEADS_POINTER : 1;
  BOUND_AR_BY_CREDITS : 1;

type
  Stream     : 0..STREAMS-1;
  Tile       : 0..TILES-1;
  Burst      : 0..1;
  Beat       : 0..1;
  Mask       : array [Stream] of boolean;
  Copies     : 0..MAX_COPIES;
  ArPointer  : 0..2*AR_DEPTH-1;
  RPointer   : 0..2*R_DEPTH-1;
  View       : enum { Off, Pending, Active };

  Entry : record
    tile  : Tile;
    mask  : Mask;
    next  : Burst;
  end;

  Address : record
    tile  : Tile;
    burst : Burst;
  end;

  InFlight : record
    mask  : Mask;
    tile  : Tile;
    burst : Burst;
    cut   : boolean;
  end;

  Data : record
    tile  : Tile;
    burst : Burst;
    beat  : Beat;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- reset inputs and synchronized views
  rst_core_in    : boolean;
  rst_mc_in      : boolean;
  core_rst       : View;
  core_mc_rst    : View;
  mc_rst         : View;
  mc_core_rst    : View;
  resets_left    : 0..RESETS;
  fetches_left   : 0..FETCHES;

  -- clock gates
  core_awake     : boolean;
  mc_awake       : boolean;

  -- window
  window         : array [0..WINDOW_DEPTH-1] of Entry;
  window_count   : 0..WINDOW_DEPTH;

  -- in-flight records and return
  records        : array [0..CREDITS-1] of InFlight;
  record_count   : 0..CREDITS;
  return_beat    : Beat;

  -- AR crossing FIFO
  ar_mem         : array [0..AR_DEPTH-1] of Address;
  ar_wptr        : ArPointer;
  ar_rptr_sync   : ArPointer;
  ar_rptr        : ArPointer;
  ar_wptr_sync   : ArPointer;

  -- read-data crossing FIFO
  r_mem          : array [0..R_DEPTH-1] of Data;
  r_wptr         : RPointer;
  r_wptr_sync    : RPointer;
  r_rptr         : RPointer;

  -- AXI side
  ar_valid       : boolean;
  ar_reg         : Address;
  discard        : 0..CONTROLLER_DEPTH+1;

  -- memory controller
  controller     : array [0..CONTROLLER_DEPTH-1] of Address;
  controller_count : 0..CONTROLLER_DEPTH;
  controller_beat  : Beat;

  -- bursts owed to each stream by accepted fetches
  owed           : array [Stream] of array [Tile] of array [Burst] of Copies;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function LastBurst(t : Tile) : Burst;
begin
  return t;
end;

function ArUsed(write : ArPointer; read : ArPointer) : 0..2*AR_DEPTH-1;
begin
  return (write + 2*AR_DEPTH - read) % (2*AR_DEPTH);
end;

function RUsed(write : RPointer; read : RPointer) : 0..2*R_DEPTH-1;
begin
  return (write + 2*R_DEPTH - read) % (2*R_DEPTH);
end;

-- bursts accepted by the controller and not completed, plus the presented AR
function AxiOutstanding() : 0..CONTROLLER_DEPTH+1;
begin
  if ar_valid then
    return controller_count + 1;
  endif;
  return controller_count;
end;

function CoreInReset() : boolean;
begin
  return core_rst != Off | core_mc_rst != Off;
end;

function McInReset() : boolean;
begin
  return mc_rst != Off | mc_core_rst != Off;
end;

-- A reset reaches the other domain no later than the cleared pointers do,
-- because the reset synchronizer has no more stages than the pointer one.
function CoreAheadOfMc() : boolean;
begin
  return RESET_LEADS_POINTER = 1
         & ((core_rst = Active & mc_core_rst = Off) | (core_mc_rst = Active & mc_rst = Off));
end;

function McAheadOfCore() : boolean;
begin
  return RESET_LEADS_POINTER = 1
         & ((mc_core_rst = Active & core_rst = Off) | (mc_rst = Active & core_mc_rst = Off));
end;

function CoreWakeCause() : boolean;
begin
  return core_rst != Off | (CROSS_RESET_WAKE = 1 & core_mc_rst != Off);
end;

function McWakeCause() : boolean;
begin
  return mc_rst != Off
       | (CROSS_RESET_WAKE = 1 & mc_core_rst != Off)
       | ArUsed(ar_wptr_sync, ar_rptr) != 0;
end;

function CoreBusy() : boolean;
begin
  return window_count > 0
       | record_count > 0
       | ArUsed(ar_wptr, ar_rptr_sync) != 0
       | RUsed(r_wptr_sync, r_rptr) != 0;
end;

function McBusy() : boolean;
begin
  return ar_valid
       | controller_count > 0
       | discard > 0
       | ArUsed(ar_wptr_sync, ar_rptr) != 0;
end;

-- a view may drop only after its domain saw it, or could never see it
function ViewDone(view : View; awake : boolean; wake : boolean) : boolean;
begin
  return view = Active | (view = Pending & !awake & !wake);
end;

procedure PopWindow(i : 0..WINDOW_DEPTH-1);
begin
  for j : 0..WINDOW_DEPTH-2 do
    if j >= i & j + 1 < window_count then
      window[j] := window[j + 1];
    endif;
  endfor;
  undefine window[window_count - 1];
  window_count := window_count - 1;
end;

procedure PopRecord();
begin
  for j : 0..CREDITS-2 do
    if j + 1 < record_count then
      records[j] := records[j + 1];
    endif;
  endfor;
  undefine records[record_count - 1];
  record_count := record_count - 1;
end;

procedure PopController();
begin
  for j : 0..CONTROLLER_DEPTH-2 do
    if j + 1 < controller_count then
      controller[j] := controller[j + 1];
    endif;
  endfor;
  undefine controller[controller_count - 1];
  controller_count := controller_count - 1;
end;

procedure Deliver(mask : Mask; tile : Tile; burst : Burst);
begin
  for s : Stream do
    if mask[s] then
      if owed[s][tile][burst] = 0 then
        error "beat delivered to a stream that is owed none";
      endif;
      if return_beat = 1 then
        owed[s][tile][burst] := owed[s][tile][burst] - 1;
      endif;
    endif;
  endfor;
  if return_beat = 1 then
    return_beat := 0;
    PopRecord();
  else
    return_beat := 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  rst_core_in := false;
  rst_mc_in := false;
  core_rst := Off;
  core_mc_rst := Off;
  mc_rst := Off;
  mc_core_rst := Off;
  resets_left := RESETS;
  fetches_left := FETCHES;
  core_awake := false;
  mc_awake := false;
  undefine window;
  window_count := 0;
  undefine records;
  record_count := 0;
  return_beat := 0;
  undefine ar_mem;
  ar_wptr := 0;
  ar_rptr_sync := 0;
  ar_rptr := 0;
  ar_wptr_sync := 0;
  undefine r_mem;
  r_wptr := 0;
  r_wptr_sync := 0;
  r_rptr := 0;
  ar_valid := false;
  undefine ar_reg;
  discard := 0;
  undefine controller;
  controller_count := 0;
  controller_beat := 0;
  for s : Stream do
    for t : Tile do
      for b : Burst do
        owed[s][t][b] := 0;
      endfor;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Reset inputs
-- ----------------------------------------------------------------------------

rule "assert rst_core_n"
  !rst_core_in & resets_left > 0
==>
begin
  rst_core_in := true;
  resets_left := resets_left - 1;
end;

rule "assert rst_mc_n"
  !rst_mc_in & resets_left > 0
==>
begin
  rst_mc_in := true;
  resets_left := resets_left - 1;
end;

rule "core_rst seen"
  rst_core_in & core_rst = Off
==>
begin
  core_rst := Pending;
end;

rule "mc_core_rst seen"
  rst_core_in & mc_core_rst = Off
==>
begin
  mc_core_rst := Pending;
  ar_wptr_sync := 0;
end;

rule "mc_rst seen"
  rst_mc_in & mc_rst = Off
==>
begin
  mc_rst := Pending;
  ar_wptr_sync := 0;
end;

rule "core_mc_rst seen"
  rst_mc_in & core_mc_rst = Off
==>
begin
  core_mc_rst := Pending;
end;

-- The minimum assertion length lets both domains act on the reset before it
-- is released, and a view never acted on is lost at the release.
rule "release rst_core_n"
  rst_core_in
  & ViewDone(core_rst, core_awake, CoreWakeCause())
  & ViewDone(mc_core_rst, mc_awake, McWakeCause())
==>
begin
  rst_core_in := false;
  if core_rst = Pending then core_rst := Off; endif;
  if mc_core_rst = Pending then mc_core_rst := Off; endif;
  undefine ar_mem;
  undefine r_mem;
end;

rule "release rst_mc_n"
  rst_mc_in
  & ViewDone(mc_rst, mc_awake, McWakeCause())
  & ViewDone(core_mc_rst, core_awake, CoreWakeCause())
==>
begin
  rst_mc_in := false;
  if mc_rst = Pending then mc_rst := Off; endif;
  if core_mc_rst = Pending then core_mc_rst := Off; endif;
  undefine ar_mem;
  undefine r_mem;
end;

rule "core_rst released"
  !rst_core_in & core_rst = Active
==>
begin
  core_rst := Off;
end;

rule "mc_core_rst released"
  !rst_core_in & mc_core_rst = Active
==>
begin
  mc_core_rst := Off;
end;

rule "mc_rst released"
  !rst_mc_in & mc_rst = Active
==>
begin
  mc_rst := Off;
end;

rule "core_mc_rst released"
  !rst_mc_in & core_mc_rst = Active
==>
begin
  core_mc_rst := Off;
end;

-- ----------------------------------------------------------------------------
-- Clock gates
-- ----------------------------------------------------------------------------

rule "core gate opens"
  !core_awake & (CoreWakeCause() | (fetches_left > 0 & !CoreInReset()))
==>
begin
  core_awake := true;
end;

rule "core gate closes"
  core_awake & !CoreBusy() & !CoreWakeCause()
==>
begin
  core_awake := false;
end;

rule "mc gate opens"
  !mc_awake & McWakeCause()
==>
begin
  mc_awake := true;
end;

rule "mc gate closes"
  mc_awake & !McBusy() & !McWakeCause()
==>
begin
  mc_awake := false;
end;

-- ----------------------------------------------------------------------------
-- Core resets
-- ----------------------------------------------------------------------------

rule "core reset acts"
  core_awake & rst_core_in & core_rst = Pending
==>
begin
  core_rst := Active;
  undefine window;
  window_count := 0;
  undefine records;
  record_count := 0;
  return_beat := 0;
  ar_wptr := 0;
  ar_rptr_sync := 0;
  r_wptr_sync := 0;
  r_rptr := 0;
  for s : Stream do
    for t : Tile do
      for b : Burst do
        owed[s][t][b] := 0;
      endfor;
    endfor;
  endfor;
end;

rule "core cut on mc reset"
  core_awake & rst_mc_in & core_mc_rst = Pending
==>
begin
  core_mc_rst := Active;
  for i : 0..CREDITS-1 do
    if i < record_count then
      records[i].cut := true;
    endif;
  endfor;
  ar_wptr := 0;
  ar_rptr_sync := 0;
  r_wptr_sync := 0;
  r_rptr := 0;
end;

-- ----------------------------------------------------------------------------
-- Core: fetch, merge, insert
-- ----------------------------------------------------------------------------

ruleset s : Stream; t : Tile do
  rule "fetch"
    core_awake & core_rst = Off & fetches_left > 0
    & (forall b : Burst do owed[s][t][b] < MAX_COPIES endforall)
    & (window_count < WINDOW_DEPTH
       | exists i : 0..WINDOW_DEPTH-1 do
           i < window_count & window[i].tile = t & window[i].next = 0 & !window[i].mask[s]
         endexists)
  ==>
  var merged : boolean;
  begin
    fetches_left := fetches_left - 1;
    merged := false;
    for i : 0..WINDOW_DEPTH-1 do
      if !merged & i < window_count then
        if window[i].tile = t & window[i].next = 0 & !window[i].mask[s] then
          window[i].mask[s] := true;
          merged := true;
        endif;
      endif;
    endfor;
    if !merged then
      window[window_count].tile := t;
      for k : Stream do
        window[window_count].mask[k] := (k = s);
      endfor;
      window[window_count].next := 0;
      window_count := window_count + 1;
    endif;
    for b : Burst do
      if b <= LastBurst(t) then
        owed[s][t][b] := owed[s][t][b] + 1;
      endif;
    endfor;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Core: issue
-- ----------------------------------------------------------------------------

ruleset i : 0..WINDOW_DEPTH-1 do
  rule "issue"
    core_awake & !CoreInReset() & i < window_count
    & record_count < CREDITS & ArUsed(ar_wptr, ar_rptr_sync) < AR_DEPTH
  ==>
  begin
    if !McInReset() & ArUsed(ar_wptr, ar_rptr) >= AR_DEPTH then
      error "AR FIFO overwritten";
    endif;
    ar_mem[ar_wptr % AR_DEPTH].tile := window[i].tile;
    ar_mem[ar_wptr % AR_DEPTH].burst := window[i].next;
    ar_wptr := (ar_wptr + 1) % (2*AR_DEPTH);
    records[record_count].mask := window[i].mask;
    records[record_count].tile := window[i].tile;
    records[record_count].burst := window[i].next;
    records[record_count].cut := false;
    record_count := record_count + 1;
    if window[i].next = LastBurst(window[i].tile) then
      PopWindow(i);
    else
      window[i].next := window[i].next + 1;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Core: pointer synchronizers
-- ----------------------------------------------------------------------------

rule "core sees AR read pointer"
  core_awake & !CoreInReset() & !McAheadOfCore() & ar_rptr_sync != ar_rptr
==>
begin
  ar_rptr_sync := ar_rptr;
end;

rule "core sees R write pointer"
  core_awake & !CoreInReset() & !McAheadOfCore() & r_wptr_sync != r_wptr
==>
begin
  r_wptr_sync := r_wptr;
end;

-- ----------------------------------------------------------------------------
-- Core: return
-- ----------------------------------------------------------------------------

rule "return cut beat"
  core_awake & core_rst = Off & record_count > 0 & records[0].cut
==>
begin
  Deliver(records[0].mask, records[0].tile, records[0].burst);
end;

rule "return beat"
  core_awake & !CoreInReset() & RUsed(r_wptr_sync, r_rptr) != 0
  & (record_count = 0 | !records[0].cut)
==>
var slot : 0..R_DEPTH-1;
begin
  slot := r_rptr % R_DEPTH;
  if record_count = 0 then
    error "beat with no in-flight record";
  endif;
  if isundefined(r_mem[slot].tile) then
    error "read of an empty R FIFO slot";
  endif;
  if r_mem[slot].tile != records[0].tile
     | r_mem[slot].burst != records[0].burst
     | r_mem[slot].beat != return_beat then
    error "good beat carries data of another address";
  endif;
  undefine r_mem[slot];
  r_rptr := (r_rptr + 1) % (2*R_DEPTH);
  Deliver(records[0].mask, records[0].tile, records[0].burst);
end;

-- ----------------------------------------------------------------------------
-- MC resets
-- ----------------------------------------------------------------------------

rule "mc discard count"
  mc_awake & rst_core_in & mc_core_rst = Pending
==>
begin
  mc_core_rst := Active;
  discard := controller_count;
  if COUNT_PRESENTED_AR = 1 & ar_valid then
    discard := discard + 1;
  endif;
  ar_rptr := 0;
  ar_wptr_sync := 0;
  r_wptr := 0;
end;

rule "mc reset acts"
  mc_awake & rst_mc_in & mc_rst = Pending
==>
begin
  mc_rst := Active;
  ar_valid := false;
  undefine ar_reg;
  discard := 0;
  undefine controller;
  controller_count := 0;
  controller_beat := 0;
  ar_rptr := 0;
  ar_wptr_sync := 0;
  r_wptr := 0;
end;

-- ----------------------------------------------------------------------------
-- MC: AR path
-- ----------------------------------------------------------------------------

-- The AR write-pointer synchronizer is on the ungated clock, so it follows
-- both reset views even while the region sleeps.
rule "mc sees AR write pointer"
  !McInReset() & !CoreAheadOfMc() & ar_wptr_sync != ar_wptr
==>
begin
  ar_wptr_sync := ar_wptr;
end;

-- A clk_core reset frees the credits of the bursts still at the controller,
-- so the credits alone do not bound the reads on AXI. The load therefore
-- waits until the outstanding reads leave room for one more.
rule "AR FIFO read"
  mc_awake & !McInReset() & !ar_valid & ArUsed(ar_wptr_sync, ar_rptr) != 0
  & (BOUND_AR_BY_CREDITS = 0 | AxiOutstanding() < CREDITS)
==>
var slot : 0..AR_DEPTH-1;
begin
  slot := ar_rptr % AR_DEPTH;
  if isundefined(ar_mem[slot].tile) then
    error "read of an empty AR FIFO slot";
  endif;
  ar_reg := ar_mem[slot];
  undefine ar_mem[slot];
  ar_valid := true;
  ar_rptr := (ar_rptr + 1) % (2*AR_DEPTH);
end;

rule "controller accepts AR"
  mc_awake & mc_rst = Off & ar_valid
==>
begin
  if controller_count = CONTROLLER_DEPTH then
    error "controller queue of the model too small";
  endif;
  controller[controller_count] := ar_reg;
  controller_count := controller_count + 1;
  ar_valid := false;
  undefine ar_reg;
end;

-- ----------------------------------------------------------------------------
-- MC: R path
-- ----------------------------------------------------------------------------

rule "controller returns beat"
  mc_rst = Off & controller_count > 0
==>
var slot : 0..R_DEPTH-1;
begin
  if !mc_awake then
    error "beat arrives at a sleeping region";
  endif;

  if mc_core_rst = Active | discard > 0 then
    if discard = 0 then
      error "beat during discard with a count of zero";
    endif;
    if controller_beat = 1 then
      discard := discard - 1;
    endif;
  else
    if !CoreInReset() & RUsed(r_wptr, r_rptr) >= R_DEPTH then
      error "R FIFO overwritten";
    endif;
    slot := r_wptr % R_DEPTH;
    r_mem[slot].tile := controller[0].tile;
    r_mem[slot].burst := controller[0].burst;
    r_mem[slot].beat := controller_beat;
    r_wptr := (r_wptr + 1) % (2*R_DEPTH);
  endif;

  if controller_beat = 1 then
    controller_beat := 0;
    PopController();
  else
    controller_beat := 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Budgets end the traffic, so a state with no enabled rule is a deadlock.
rule "drained"
  fetches_left = 0 & resets_left = 0 & !rst_core_in & !rst_mc_in
  & !CoreInReset() & !McInReset() & !core_awake & !mc_awake
  & window_count = 0 & record_count = 0
  & (forall s : Stream do forall t : Tile do forall b : Burst do
       owed[s][t][b] = 0
     endforall endforall endforall)
==>
begin
end;

invariant "AXI reads within the credits"
  AxiOutstanding() <= CREDITS;

invariant "discard count within the credits"
  discard <= CREDITS;

invariant "idle window owes nothing"
  (!rst_core_in & !rst_mc_in & window_count = 0 & record_count = 0)
  -> forall s : Stream do forall t : Tile do forall b : Burst do
       owed[s][t][b] = 0
     endforall endforall endforall;

invariant "entry masks are not empty"
  forall i : 0..WINDOW_DEPTH-1 do
    i < window_count -> exists s : Stream do window[i].mask[s] endexists
  endforall;
