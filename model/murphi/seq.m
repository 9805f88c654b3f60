-- Cycle model of the triangle sequencer window, bank arbitration and output stage

const
  SLOTS: 2;
  BANKS: 2;
  INDICES: 4;
  CORNERS: 2;
  WINDOW: 2;
  TAGS: 3;
  MAX_PAIRS: 2;
  OUT_DEPTH: 3;          -- output register and a two-entry skid buffer
  CROSS_REUSE: false;    -- a new pair takes vertices already held by older entries
  LATE_READY: false;     -- the output register loads on last cycle's tri_ready

type
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  index_t: 0..INDICES-1;
  corner_t: 0..CORNERS-1;
  entry_t: 0..WINDOW-1;
  tag_t: 0..TAGS-1;
  pair_t: 0..MAX_PAIRS-1;
  pairs_t: 1..MAX_PAIRS;
  out_count_t: 0..OUT_DEPTH;
  slot_state_t: enum { FREE, COMPLETE };
  entry_rec: record
    valid: boolean;
    age: 0..WINDOW-1;
    slot: slot_t;
    tag: tag_t;
    pair: pair_t;
    last: boolean;
    index: array [corner_t] of index_t;
    first: array [corner_t] of boolean;
    issued: array [corner_t] of boolean;
    filled: array [corner_t] of boolean;
    data: array [corner_t] of tag_t;
  end;
  grant_rec: record
    valid: boolean;
    entry: entry_t;
    index: index_t;
    data: tag_t;
  end;
  out_rec: record
    tag: tag_t;
    pair: pair_t;
    last: boolean;
    data: array [corner_t] of tag_t;
  end;
  meshlet_rec: record
    slot: slot_t;
    tag: tag_t;
    pairs: pairs_t;
  end;

var
  slot_state: array [slot_t] of slot_state_t;
  bank: array [slot_t] of array [index_t] of tag_t;
  fill_slot: slot_t;
  fill_tag: tag_t;
  mq: array [slot_t] of meshlet_rec;
  mq_count: 0..SLOTS;
  next_pair: pair_t;
  window: array [entry_t] of entry_rec;
  grant: array [bank_t] of grant_rec;
  out: array [0..OUT_DEPTH-1] of out_rec;
  out_count: out_count_t;
  pack_ready: boolean;
  ready_last: boolean;
  expect_tag: tag_t;
  expect_pair: pair_t;

procedure clear_entry(e: entry_t);
begin
  window[e].valid := false;
  undefine window[e].age;
  undefine window[e].slot;
  undefine window[e].tag;
  undefine window[e].pair;
  undefine window[e].last;
  for c: corner_t do
    undefine window[e].index[c];
    undefine window[e].first[c];
    undefine window[e].issued[c];
    undefine window[e].filled[c];
    undefine window[e].data[c];
  endfor;
end;

function entry_done(e: entry_t): boolean;
begin
  for c: corner_t do
    if !window[e].filled[c] then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  for s: slot_t do
    slot_state[s] := FREE;
    for i: index_t do
      undefine bank[s][i];
    endfor;
    undefine mq[s];
  endfor;
  fill_slot := 0;
  fill_tag := 0;
  mq_count := 0;
  next_pair := 0;
  for e: entry_t do
    clear_entry(e);
  endfor;
  for b: bank_t do
    grant[b].valid := false;
    undefine grant[b].entry;
    undefine grant[b].index;
    undefine grant[b].data;
  endfor;
  for o: 0..OUT_DEPTH-1 do
    undefine out[o];
  endfor;
  out_count := 0;
  pack_ready := true;
  ready_last := true;
  expect_tag := 0;
  expect_pair := 0;
end;

-- ONE CLOCK CYCLE
-- Inputs chosen freely each cycle: tri_ready, whether the gather side
-- completes its next slot, the new pair's local indices and a new meshlet's
-- pair count.
ruleset ready: boolean; fill: boolean; i0: index_t; i1: index_t; pairs: pairs_t do
  rule "cycle"
    true
  ==>
  var
    free_at_start: array [entry_t] of boolean;
    slot_free_at_start: array [slot_t] of boolean;
    load: boolean;
    oldest: entry_t;
    found: boolean;
    best_age: 0..WINDOW;
    best_entry: entry_t;
    best_corner: corner_t;
    new_grant: array [bank_t] of grant_rec;
    target: entry_t;
    count: 0..WINDOW;
  begin
    for e: entry_t do
      free_at_start[e] := !window[e].valid;
    endfor;
    for s: slot_t do
      slot_free_at_start[s] := slot_state[s] = FREE;
    endfor;

    -- OUTPUT REGISTER
    if LATE_READY then
      load := ready_last;
    else
      load := ready;
    endif;
    if out_count > 0 & load then
      if !ready then
        error "output register reloaded while tri_ready is low, so a pair is lost";
      endif;
      if out[0].tag != expect_tag | out[0].pair != expect_pair then
        error "pair out of order, lost or repeated";
      endif;
      for c: corner_t do
        if out[0].data[c] != out[0].tag then
          error "vertex of another meshlet";
        endif;
      endfor;
      if out[0].last then
        expect_pair := 0;
        expect_tag := (expect_tag + 1) % TAGS;
      else
        expect_pair := expect_pair + 1;
      endif;
      for o: 0..OUT_DEPTH-1 do
        if o < OUT_DEPTH - 1 then
          out[o] := out[o + 1];
        endif;
      endfor;
      undefine out[OUT_DEPTH - 1];
      out_count := out_count - 1;
    endif;
    ready_last := ready;

    -- PACK THE OLDEST COMPLETE ENTRY
    found := false;
    for e: entry_t do
      if window[e].valid & window[e].age = 0 then
        oldest := e;
        found := true;
      endif;
    endfor;
    if found & pack_ready & entry_done(oldest) then
      if out_count = OUT_DEPTH then
        error "output stage overflow";
      endif;
      out[out_count].tag := window[oldest].tag;
      out[out_count].pair := window[oldest].pair;
      out[out_count].last := window[oldest].last;
      for c: corner_t do
        out[out_count].data[c] := window[oldest].data[c];
      endfor;
      out_count := out_count + 1;
      if window[oldest].last then
        slot_state[window[oldest].slot] := FREE;
        for i: index_t do
          undefine bank[window[oldest].slot][i];
        endfor;
      endif;
      clear_entry(oldest);
      for e: entry_t do
        if window[e].valid then
          window[e].age := window[e].age - 1;
        endif;
      endfor;
    endif;

    -- LOAD FROM LAST CYCLE'S BANK READS
    for b: bank_t do
      if grant[b].valid then
        for c: corner_t do
          if window[grant[b].entry].index[c] = grant[b].index then
            window[grant[b].entry].filled[c] := true;
            window[grant[b].entry].data[c] := grant[b].data;
          endif;
        endfor;
      endif;
    endfor;

    -- BANK ARBITRATION, OLDEST ENTRY AND LOWEST CORNER FIRST
    for b: bank_t do
      best_age := WINDOW;
      undefine best_entry;
      undefine best_corner;
      for e: entry_t do
        if window[e].valid then
          for c: corner_t do
            if window[e].first[c] & !window[e].issued[c] & window[e].index[c] % BANKS = b then
              if window[e].age < best_age then
                best_age := window[e].age;
                best_entry := e;
                best_corner := c;
              endif;
            endif;
          endfor;
        endif;
      endfor;
      if best_age < WINDOW then
        if slot_state[window[best_entry].slot] != COMPLETE then
          error "bank read from a slot that is not complete";
        endif;
        window[best_entry].issued[best_corner] := true;
        new_grant[b].valid := true;
        new_grant[b].entry := best_entry;
        new_grant[b].index := window[best_entry].index[best_corner];
        new_grant[b].data := bank[window[best_entry].slot][window[best_entry].index[best_corner]];
      else
        new_grant[b].valid := false;
        undefine new_grant[b].entry;
        undefine new_grant[b].index;
        undefine new_grant[b].data;
      endif;
    endfor;
    grant := new_grant;

    -- INDEX READ INTO A FREE ENTRY
    found := false;
    for e: entry_t do
      if free_at_start[e] & !found then
        target := e;
        found := true;
      endif;
    endfor;
    if found & mq_count > 0 then
      if slot_state[mq[0].slot] = COMPLETE then
        count := 0;
        for e: entry_t do
          if window[e].valid then
            count := count + 1;
          endif;
        endfor;
        window[target].valid := true;
        window[target].age := count;
        window[target].slot := mq[0].slot;
        window[target].tag := mq[0].tag;
        window[target].pair := next_pair;
        window[target].last := next_pair = mq[0].pairs - 1;
        window[target].index[0] := i0;
        window[target].index[1] := i1;
        window[target].first[0] := true;
        window[target].first[1] := i1 != i0;
        for c: corner_t do
          window[target].issued[c] := false;
          window[target].filled[c] := false;
          undefine window[target].data[c];
        endfor;
        if CROSS_REUSE then
          for e: entry_t do
            if e != target & window[e].valid then
              for c: corner_t do
                for k: corner_t do
                  if window[e].filled[k] & window[e].index[k] = window[target].index[c] & window[target].first[c] then
                    window[target].first[c] := false;
                    window[target].filled[c] := true;
                    window[target].data[c] := window[e].data[k];
                  endif;
                endfor;
              endfor;
            endif;
          endfor;
        endif;
        if next_pair = mq[0].pairs - 1 then
          next_pair := 0;
          for s: 0..SLOTS-1 do
            if s < SLOTS - 1 then
              mq[s] := mq[s + 1];
            endif;
          endfor;
          undefine mq[SLOTS - 1];
          mq_count := mq_count - 1;
        else
          next_pair := next_pair + 1;
        endif;
      endif;
    endif;

    -- GATHER FILLS THE NEXT SLOT
    if fill & slot_free_at_start[fill_slot] & mq_count < SLOTS then
      slot_state[fill_slot] := COMPLETE;
      for i: index_t do
        bank[fill_slot][i] := fill_tag;
      endfor;
      mq[mq_count].slot := fill_slot;
      mq[mq_count].tag := fill_tag;
      mq[mq_count].pairs := pairs;
      mq_count := mq_count + 1;
      fill_slot := (fill_slot + 1) % SLOTS;
      fill_tag := (fill_tag + 1) % TAGS;
    endif;

    pack_ready := out_count <= 1;
  end;
endruleset;

invariant "window ages are distinct"
  forall e: entry_t do forall f: entry_t do
    (e != f & window[e].valid & window[f].valid) -> window[e].age != window[f].age
  endforall endforall;
