-- ----------------------------------------------------------------------------
-- window.m  Window pipeline, one rule per core cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  STREAMS             : 2;
  TILES               : 2;
  WINDOW_DEPTH        : 3;
  FETCHES             : 5;
  MAX_COPIES          : 2;

  -- 1 selects the decided rule, 0 removes it
  COMPARE_BYPASS      : 1;
  INSERT_RECHECK      : 1;

type
  Stream  : 0..STREAMS-1;
  Tile    : 0..TILES-1;
  Burst   : 0..1;
  Index   : 0..WINDOW_DEPTH-1;
  Choice  : 0..WINDOW_DEPTH;
  Mask    : array [Stream] of boolean;
  Copies  : 0..MAX_COPIES;

  Entry : record
    valid : boolean;
    tile  : Tile;
    mask  : Mask;
    next  : Burst;
  end;

  Stage : record
    valid  : boolean;
    stream : Stream;
    tile   : Tile;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  entries      : array [Index] of Entry;
  older        : array [Index] of array [Index] of boolean;
  compare      : Stage;
  insert       : Stage;
  match        : array [Index] of boolean;
  selected     : boolean;
  selection    : Index;
  fetches_left : 0..FETCHES;
  owed         : array [Stream] of array [Tile] of array [Burst] of Copies;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function LastBurst(t : Tile) : Burst;
begin
  return t;
end;

function Qualifies(i : Index) : boolean;
begin
  if INSERT_RECHECK = 1 then
    return match[i] & entries[i].valid & entries[i].next = 0
           & !(selected & selection = i);
  else
    return match[i] & entries[i].valid;
  endif;
end;

function Eligible(i : Index) : boolean;
begin
  return entries[i].valid & !(selected & selection = i);
end;

procedure ClearEntry(i : Index);
begin
  entries[i].valid := false;
  undefine entries[i].tile;
  undefine entries[i].mask;
  undefine entries[i].next;
  for j : Index do
    older[i][j] := false;
    older[j][i] := false;
  endfor;
end;

procedure ClearStage(var stage : Stage);
begin
  stage.valid := false;
  undefine stage.stream;
  undefine stage.tile;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for i : Index do
    ClearEntry(i);
    undefine match[i];
  endfor;
  ClearStage(compare);
  ClearStage(insert);
  selected := false;
  undefine selection;
  fetches_left := FETCHES;
  for s : Stream do
    for t : Tile do
      for b : Burst do
        owed[s][t][b] := 0;
      endfor;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Core cycle
-- ----------------------------------------------------------------------------

-- offer = 0 is an idle st_valid, otherwise stream and tile come from offer - 1;
-- pick = WINDOW_DEPTH leaves the select register empty.
ruleset offer : 0..STREAMS*TILES; room : boolean; pick : Choice do
  rule "cycle"
    (offer = 0
     | (fetches_left > 0
        & forall b : Burst do owed[(offer - 1) / TILES][(offer - 1) % TILES][b] < MAX_COPIES endforall))
    & (pick = WINDOW_DEPTH | (room & !selected & Eligible(pick)))
  ==>
  var
    before        : array [Index] of Entry;
    merge_target  : Choice;
    free_target   : Choice;
    written       : Choice;
    insert_done   : boolean;
    compare_moves : boolean;
    next_selected : boolean;
    next_selection: Index;
  begin
    before := entries;

    -- insert or merge stage
    merge_target := WINDOW_DEPTH;
    free_target := WINDOW_DEPTH;
    written := WINDOW_DEPTH;
    insert_done := false;
    if insert.valid then
      for i : Index do
        if Qualifies(i)
           & !(exists j : Index do Qualifies(j) & older[j][i] endexists) then
          merge_target := i;
        endif;
      endfor;
      for i : Index do
        if !before[i].valid & free_target = WINDOW_DEPTH then
          free_target := i;
        endif;
      endfor;
      if merge_target != WINDOW_DEPTH then
        if entries[merge_target].next != 0 then
          error "merge into an entry that has issued a burst";
        endif;
        entries[merge_target].mask[insert.stream] := true;
        written := merge_target;
        insert_done := true;
      elsif free_target != WINDOW_DEPTH then
        entries[free_target].valid := true;
        entries[free_target].tile := insert.tile;
        for k : Stream do
          entries[free_target].mask[k] := (k = insert.stream);
        endfor;
        entries[free_target].next := 0;
        for j : Index do
          older[j][free_target] := before[j].valid;
          older[free_target][j] := false;
        endfor;
        written := free_target;
        insert_done := true;
      endif;
    endif;

    -- issue stage, from the select register
    next_selected := false;
    if selected then
      alias entry : before[selection] do
        for s : Stream do
          if entry.mask[s] then
            if owed[s][entry.tile][entry.next] = 0 then
              error "burst issued to a stream that is owed none";
            endif;
            owed[s][entry.tile][entry.next] := owed[s][entry.tile][entry.next] - 1;
          endif;
        endfor;
        if entry.next = LastBurst(entry.tile) then
          if written = selection then
            error "insert wrote the entry being freed";
          endif;
          ClearEntry(selection);
        else
          entries[selection].next := entry.next + 1;
        endif;
      endalias;
    elsif pick != WINDOW_DEPTH then
      next_selected := true;
      next_selection := pick;
    endif;

    -- compare stage, with the same-cycle write of the insert stage bypassed
    compare_moves := compare.valid & (!insert.valid | insert_done);
    if compare_moves then
      for i : Index do
        if COMPARE_BYPASS = 1 & written = i then
          match[i] := entries[i].valid & entries[i].tile = compare.tile
                      & !entries[i].mask[compare.stream];
        else
          match[i] := before[i].valid & before[i].tile = compare.tile
                      & !before[i].mask[compare.stream];
        endif;
      endfor;
      insert := compare;
    elsif insert_done | !insert.valid then
      ClearStage(insert);
      for i : Index do
        undefine match[i];
      endfor;
    endif;

    -- st handshake into the compare stage
    if !compare.valid | compare_moves then
      if offer != 0 then
        compare.valid := true;
        compare.stream := (offer - 1) / TILES;
        compare.tile := (offer - 1) % TILES;
        fetches_left := fetches_left - 1;
        for b : Burst do
          if b <= LastBurst(compare.tile) then
            owed[compare.stream][compare.tile][b] := owed[compare.stream][compare.tile][b] + 1;
          endif;
        endfor;
      else
        ClearStage(compare);
      endif;
    endif;

    -- select register
    selected := next_selected;
    if next_selected then
      selection := next_selection;
    else
      undefine selection;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "empty pipeline owes nothing"
  (!compare.valid & !insert.valid
   & forall i : Index do !entries[i].valid endforall)
  -> forall s : Stream do forall t : Tile do forall b : Burst do
       owed[s][t][b] = 0
     endforall endforall endforall;

invariant "entry masks are not empty"
  forall i : Index do
    entries[i].valid -> exists s : Stream do entries[i].mask[s] endexists
  endforall;

invariant "select register names a valid entry"
  selected -> entries[selection].valid;

liveness "every accepted tile fetch issues"
  fetches_left = 0 & !compare.valid & !insert.valid
  & forall i : Index do !entries[i].valid endforall;
