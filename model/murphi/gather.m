-- Message model of the gather, fill and release protocol of the vertex banks

const
  SLOTS: 2;
  IDS: 2;
  VERTS: 2;
  LANES: 2;
  TAGS: 3;
  RDEPTH: 2;
  LANE_CHECK: true;     -- a local index joins a read only if its lane is free
  LIST_CREDIT: true;    -- a list read is issued only with a free list buffer entry
  L1_RESET: true;       -- the L1 read port is reset with the block

type
  slot_t: 0..SLOTS-1;
  id_t: 0..IDS-1;
  vert_t: 0..VERTS-1;
  lane_t: 0..LANES-1;
  tag_t: 0..TAGS-1;
  count_t: 0..VERTS;
  fill_t: 0..SLOTS;
  rcount_t: 0..RDEPTH;
  slot_state_t: enum { FREE, FILLING, COMPLETE };
  beat_kind_t: enum { VERTEX_BEAT, LIST_BEAT };
  beat_t: record
    kind: beat_kind_t;
    id: id_t;
  end;
  meshlet_t: record
    slot: slot_t;
    tag: tag_t;
  end;

var
  -- SLOTS AND BANKS
  slot_state: array [slot_t] of slot_state_t;
  slot_tag: array [slot_t] of tag_t;
  written: array [slot_t] of count_t;
  bank: array [slot_t] of array [vert_t] of tag_t;

  -- ALLOCATION
  alloc_slot: slot_t;
  alloc_tag: tag_t;
  gq: array [slot_t] of meshlet_t;       -- allocated, list not yet grouped
  gq_count: fill_t;
  mq: array [slot_t] of meshlet_t;       -- allocated, not yet sequenced
  mq_count: fill_t;

  -- LIST BUFFER AND GROUPING
  list_credit: boolean;                  -- list buffer entry reserved or full
  list_full: boolean;
  grouping: boolean;
  g_next: vert_t;
  g_lane: array [vert_t] of lane_t;
  group_open: boolean;
  group_lane: array [lane_t] of boolean;
  group_index: array [lane_t] of vert_t;
  group_bank: array [vert_t] of boolean;

  -- ID TABLE
  id_busy: array [id_t] of boolean;
  table_slot: array [id_t] of slot_t;
  table_valid: array [id_t] of array [lane_t] of boolean;
  table_index: array [id_t] of array [lane_t] of vert_t;

  -- L1 AND R CHANNEL
  l1_vertex: array [id_t] of boolean;
  l1_tag: array [id_t] of tag_t;
  l1_list: 0..SLOTS;
  rq: array [0..RDEPTH-1] of beat_t;
  rq_count: rcount_t;
  vertex_tag: array [id_t] of tag_t;     -- data of a returned vertex beat

  -- SEQUENCER
  reading: boolean;
  read_done: array [vert_t] of boolean;
  expect_tag: tag_t;

  -- one main reset at any point, so that deadlock stays visible after it
  reset_done: boolean;

procedure push_beat(kind: beat_kind_t; id: id_t);
begin
  rq[rq_count].kind := kind;
  if kind = VERTEX_BEAT then
    rq[rq_count].id := id;
  else
    undefine rq[rq_count].id;
  endif;
  rq_count := rq_count + 1;
end;

procedure pop_beat();
begin
  for i: 0..RDEPTH-1 do
    if i < RDEPTH - 1 then
      rq[i] := rq[i + 1];
    endif;
  endfor;
  undefine rq[RDEPTH - 1];
  rq_count := rq_count - 1;
end;

procedure clear_group();
begin
  group_open := false;
  for l: lane_t do
    group_lane[l] := false;
    undefine group_index[l];
  endfor;
  for v: vert_t do
    group_bank[v] := false;
  endfor;
end;

procedure reset_all();
begin
  for s: slot_t do
    slot_state[s] := FREE;
    undefine slot_tag[s];
    written[s] := 0;
    for v: vert_t do
      undefine bank[s][v];
    endfor;
    undefine gq[s];
    undefine mq[s];
  endfor;
  alloc_slot := 0;
  alloc_tag := 0;
  expect_tag := 0;
  gq_count := 0;
  mq_count := 0;
  list_credit := false;
  list_full := false;
  grouping := false;
  undefine g_next;
  for v: vert_t do
    undefine g_lane[v];
    read_done[v] := false;
  endfor;
  clear_group();
  for i: id_t do
    id_busy[i] := false;
    undefine table_slot[i];
    undefine vertex_tag[i];
    for l: lane_t do
      table_valid[i][l] := false;
      undefine table_index[i][l];
    endfor;
  endfor;
  if L1_RESET then
    for i: id_t do
      l1_vertex[i] := false;
      undefine l1_tag[i];
    endfor;
    l1_list := 0;
    rq_count := 0;
    for i: 0..RDEPTH-1 do
      undefine rq[i];
    endfor;
  endif;
  reading := false;
end;

startstate
begin
  for i: id_t do
    l1_vertex[i] := false;
    undefine l1_tag[i];
  endfor;
  l1_list := 0;
  rq_count := 0;
  for i: 0..RDEPTH-1 do
    undefine rq[i];
  endfor;
  reset_all();
  reset_done := false;
end;

-- ALLOCATION AND LIST READ
rule "allocate a slot and read its list"
  slot_state[alloc_slot] = FREE & mq_count < SLOTS & gq_count < SLOTS & (!LIST_CREDIT | !list_credit)
==>
begin
  slot_state[alloc_slot] := FILLING;
  slot_tag[alloc_slot] := alloc_tag;
  written[alloc_slot] := 0;
  gq[gq_count].slot := alloc_slot;
  gq[gq_count].tag := alloc_tag;
  gq_count := gq_count + 1;
  mq[mq_count].slot := alloc_slot;
  mq[mq_count].tag := alloc_tag;
  mq_count := mq_count + 1;
  list_credit := true;
  l1_list := l1_list + 1;
  alloc_slot := (alloc_slot + 1) % SLOTS;
  alloc_tag := (alloc_tag + 1) % TAGS;
end;

-- L1 RETURNS, ANY ORDER ACROSS IDS
rule "L1 returns a list beat"
  l1_list > 0 & rq_count < RDEPTH
==>
begin
  l1_list := l1_list - 1;
  push_beat(LIST_BEAT, 0);
end;

ruleset i: id_t do
  rule "L1 returns a vertex beat"
    l1_vertex[i] & rq_count < RDEPTH
  ==>
  begin
    l1_vertex[i] := false;
    vertex_tag[i] := l1_tag[i];
    undefine l1_tag[i];
    push_beat(VERTEX_BEAT, i);
  end;
endruleset;

-- R CHANNEL HEAD
rule "list beat into the list buffer"
  rq_count > 0 & rq[0].kind = LIST_BEAT & !list_full
==>
begin
  if gq_count = 0 then
    error "list beat with no meshlet waiting for it";
  endif;
  list_full := true;
  list_credit := true;
  pop_beat();
end;

rule "vertex beat written into the banks"
  rq_count > 0 & rq[0].kind = VERTEX_BEAT
==>
var
  id: id_t;
  s: slot_t;
begin
  id := rq[0].id;
  if !id_busy[id] then
    error "vertex beat on an ID with no read outstanding";
  endif;
  s := table_slot[id];
  if slot_state[s] != FILLING then
    error "bank write to a slot that is not filling";
  endif;
  for l: lane_t do
    if table_valid[id][l] then
      bank[s][table_index[id][l]] := vertex_tag[id];
      if written[s] = VERTS then
        error "more records written than the slot holds";
      endif;
      written[s] := written[s] + 1;
    endif;
  endfor;
  if written[s] = VERTS then
    slot_state[s] := COMPLETE;
  endif;
  id_busy[id] := false;
  undefine table_slot[id];
  undefine vertex_tag[id];
  for l: lane_t do
    table_valid[id][l] := false;
    undefine table_index[id][l];
  endfor;
  pop_beat();
end;

-- GROUPING
ruleset l0: lane_t; l1: lane_t do
  rule "take the list of the oldest meshlet"
    list_full & !grouping & !group_open & gq_count > 0
  ==>
  begin
    grouping := true;
    g_next := 0;
    g_lane[0] := l0;
    g_lane[1] := l1;
    list_full := false;
    list_credit := false;
    clear_group();
  end;
endruleset;

rule "local index joins the open group"
  grouping & group_open & !group_bank[g_next] & (!LANE_CHECK | !group_lane[g_lane[g_next]])
==>
begin
  group_lane[g_lane[g_next]] := true;
  group_index[g_lane[g_next]] := g_next;
  group_bank[g_next] := true;
  if g_next = VERTS - 1 then
    grouping := false;
  else
    g_next := g_next + 1;
  endif;
end;

rule "local index opens a group"
  grouping & !group_open
==>
begin
  group_open := true;
  group_lane[g_lane[g_next]] := true;
  group_index[g_lane[g_next]] := g_next;
  group_bank[g_next] := true;
  if g_next = VERTS - 1 then
    grouping := false;
  else
    g_next := g_next + 1;
  endif;
end;

ruleset i: id_t do
  rule "close the group and issue its read"
    group_open & !id_busy[i]
    & (!grouping | group_bank[g_next] | (LANE_CHECK & group_lane[g_lane[g_next]]))
  ==>
  begin
    id_busy[i] := true;
    table_slot[i] := gq[0].slot;
    for l: lane_t do
      table_valid[i][l] := group_lane[l];
      if group_lane[l] then
        table_index[i][l] := group_index[l];
      else
        undefine table_index[i][l];
      endif;
    endfor;
    l1_vertex[i] := true;
    l1_tag[i] := gq[0].tag;
    clear_group();
    if !grouping then
      for s: 0..SLOTS-2 do
        gq[s] := gq[s + 1];
      endfor;
      undefine gq[SLOTS - 1];
      gq_count := gq_count - 1;
      undefine g_next;
      for v: vert_t do
        undefine g_lane[v];
      endfor;
    endif;
  end;
endruleset;

-- SEQUENCER
rule "start the oldest complete meshlet"
  !reading & mq_count > 0 & slot_state[mq[0].slot] = COMPLETE
==>
begin
  if mq[0].tag != expect_tag then
    error "meshlets out of order";
  endif;
  reading := true;
  for v: vert_t do
    read_done[v] := false;
  endfor;
end;

ruleset v: vert_t do
  rule "read one vertex"
    reading & !read_done[v]
  ==>
  begin
    if slot_state[mq[0].slot] != COMPLETE then
      error "bank read from a slot that is not complete";
    endif;
    if bank[mq[0].slot][v] != mq[0].tag then
      error "vertex of another meshlet";
    endif;
    read_done[v] := true;
  end;
endruleset;

rule "release the slot after the last read"
  reading & forall v: vert_t do read_done[v] endforall
==>
begin
  slot_state[mq[0].slot] := FREE;
  undefine slot_tag[mq[0].slot];
  for v: vert_t do
    undefine bank[mq[0].slot][v];
    read_done[v] := false;
  endfor;
  for s: 0..SLOTS-2 do
    mq[s] := mq[s + 1];
  endfor;
  undefine mq[SLOTS - 1];
  mq_count := mq_count - 1;
  expect_tag := (expect_tag + 1) % TAGS;
  reading := false;
end;

-- MAIN RESET
rule "main reset"
  !reset_done
==>
begin
  reset_all();
  reset_done := true;
end;
