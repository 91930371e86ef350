-- The tick count stops at COLUMNS * PERIODS and the formatter takes no strip
-- beyond STRIPS, so an exposure ends by a falling ENABLE or a core reset.
-- Left out: the words inside a strip (a first, any middle and an ending word
-- stand for 2,048), the tile's blocks, the 40 cycles between a strip's last
-- word and the first tick that may show it (a tick may come before or after
-- the strip becomes full), frame contents beyond half and strip, STATUS, and
-- the wrap of T.

const
  COLUMNS: 2;
  PERIODS: 3;
  STRIPS: 4;
  LAST_TICK: COLUMNS * PERIODS;

  -- draft rules that the model showed to be wrong (see the readme)
  FIRST_TICK_ALWAYS_ACCEPTED: false;
  LOAD_RISE_KEEPS_FULL_HALVES: false;
  LOAD_RISES_WITH_ENABLE_HIGH: false;

type
  half_id: 0..1;
  half_state: enum { FREE, FILLING, FULL, SHOWN };
  strip_number: 0..STRIPS - 1;
  load_number: 0..2;
  half_record: record
    state: half_state;
    strip: strip_number;
    load: load_number;
    good: boolean;
    -- started while a frame is in flight, so not complete before that frame
    -- ends (2,048 words against 72 cycles)
    fresh: boolean;
    stale: boolean;
    retired: boolean;
  end;
  formatter_state: enum { WAITING, RECEIVING, FLUSHING };
  transfer_state: enum { NO_TRANSFER, CURRENT, OLD };
  word_kind: enum { MIDDLE, LAST_GOOD, LAST_BAD };

var
  enable: boolean;
  load: boolean;
  load_count: load_number;
  tick: 0..LAST_TICK;
  strip_count: 0..STRIPS;
  halves: array [half_id] of half_record;

  formatter: formatter_state;
  fill_half: half_id;
  fill_good: boolean;
  transfer: transfer_state;

  in_flight: boolean;
  frame_dark: boolean;
  frame_half: half_id;
  frame_strip: strip_number;
  frame_load: load_number;
  -- less than 80 cycles since the last accepted tick
  window: boolean;
  first_tick: boolean;
  release_after_frame: boolean;
  last_shown: strip_number;

procedure free_half(h: half_id);
begin
  undefine halves[h];
  halves[h].state := FREE;
end;

procedure return_half(h: half_id);
begin
  assert halves[h].state = FULL | halves[h].state = SHOWN "filling half returned";
  assert !(enable & halves[h].good & halves[h].load = load_count & halves[h].strip >= tick / COLUMNS)
    "good strip returned before its period ended";
  free_half(h);
end;

procedure release_full_and_shown();
begin
  for h: half_id do
    if halves[h].state = FULL | halves[h].state = SHOWN then
      free_half(h);
    end;
  end;
end;

procedure load_falls();
begin
  load := false;
  strip_count := 0;
  if formatter != WAITING then
    assert halves[fill_half].state = FILLING "formatter lost its half";
    free_half(fill_half);
    formatter := WAITING;
    undefine fill_half;
    undefine fill_good;
  end;
  if transfer = CURRENT then
    transfer := OLD;
  end;
end;

procedure load_rises();
begin
  load := true;
  load_count := (load_count + 1) % 3;
  strip_count := 0;
  if !LOAD_RISE_KEEPS_FULL_HALVES then
    for h: half_id do
      if halves[h].state = FULL then
        return_half(h);
      end;
    end;
  end;
end;

procedure core_reset();
begin
  enable := false;
  load := false;
  load_count := 0;
  tick := 0;
  strip_count := 0;
  for h: half_id do
    free_half(h);
  end;
  formatter := WAITING;
  undefine fill_half;
  undefine fill_good;
  if transfer = CURRENT then
    transfer := OLD;
  end;
  in_flight := false;
  undefine frame_dark;
  undefine frame_half;
  undefine frame_strip;
  undefine frame_load;
  window := false;
  first_tick := false;
  release_after_frame := false;
  undefine last_shown;
end;

function holds(h: half_id; strip: strip_number): boolean;
begin
  return halves[h].state != FREE & halves[h].strip = strip;
end;

startstate "power up"
begin
  transfer := NO_TRANSFER;
  core_reset();
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- raster transfer

rule "transfer starts"
  transfer = NO_TRANSFER & load
==>
begin
  transfer := CURRENT;
end;

rule "transfer ends"
  transfer != NO_TRANSFER
==>
begin
  transfer := NO_TRANSFER;
end;

-- formatter

ruleset kind: word_kind do
  rule "raster word"
    transfer != NO_TRANSFER
    & (!load
       | formatter = RECEIVING
       | (formatter = WAITING
          & strip_count < STRIPS
          & kind != LAST_GOOD
          & (halves[0].state = FREE | halves[1].state = FREE)))
  ==>
  var
    h: half_id;
  begin
    if !load then
      -- discarded
    elsif formatter = WAITING then
      h := (halves[0].state = FREE) ? 0 : 1;
      halves[h].state := FILLING;
      halves[h].strip := strip_count;
      halves[h].load := load_count;
      halves[h].fresh := in_flight;
      halves[h].stale := transfer = OLD;
      halves[h].retired := false;
      strip_count := strip_count + 1;
      fill_half := h;
      if kind = LAST_BAD then
        formatter := FLUSHING;
        fill_good := false;
      else
        formatter := RECEIVING;
      end;
    else
      assert halves[fill_half].state = FILLING "formatter writes a half it does not own";
      assert !(in_flight & !frame_dark & frame_half = fill_half) "formatter writes a half that a frame reads";
      if transfer = OLD then
        halves[fill_half].stale := true;
      end;
      if kind != MIDDLE then
        formatter := FLUSHING;
        fill_good := kind = LAST_GOOD;
      end;
    end;
  end;
end;

rule "strip complete"
  formatter = FLUSHING & !halves[fill_half].fresh
==>
begin
  assert halves[fill_half].state = FILLING "formatter writes a half it does not own";
  assert !(in_flight & !frame_dark & frame_half = fill_half) "formatter writes a half that a frame reads";
  halves[fill_half].state := FULL;
  halves[fill_half].good := fill_good;
  undefine halves[fill_half].fresh;
  formatter := WAITING;
  undefine fill_half;
  undefine fill_good;
end;

-- CONTROL writes

ruleset new_enable: boolean; new_load: boolean do
  rule "CONTROL write"
    (new_enable != enable | new_load != load)
    & ((new_load & !load) -> transfer != OLD)
    & ((new_load & !load & enable & new_enable) -> LOAD_RISES_WITH_ENABLE_HIGH)
  ==>
  begin
    if enable & !new_enable then
      enable := false;
      first_tick := false;
      for h: half_id do
        if halves[h].state != FREE then
          halves[h].retired := true;
        end;
      end;
      if load then
        load_falls();
      end;
      if in_flight then
        release_after_frame := true;
      else
        release_full_and_shown();
      end;
    else
      if !enable & new_enable then
        enable := true;
        tick := 0;
        first_tick := true;
        undefine last_shown;
      end;
      if load & !new_load then
        load_falls();
      elsif !load & new_load then
        load_rises();
      end;
    end;
  end;
end;

-- scheduler

rule "drum tick"
  enable & tick < LAST_TICK
==>
var
  period: 0..PERIODS - 1;
  column: 0..COLUMNS - 1;
  matched: boolean;
  underrun: boolean;
begin
  if window & !(FIRST_TICK_ALWAYS_ACCEPTED & first_tick) then
    -- early: counted, nothing else
    tick := tick + 1;
  else
    assert !in_flight "accepted tick while a frame is in flight";
    period := tick / COLUMNS;
    column := tick % COLUMNS;

    for h: half_id do
      if (halves[h].state = FULL | halves[h].state = SHOWN) & halves[h].strip < period then
        return_half(h);
      end;
    end;

    assert !(holds(0, period) & holds(1, period)) "both halves hold the strip of the period";

    matched := false;
    for h: half_id do
      if !matched & halves[h].state = SHOWN & halves[h].strip = period then
        matched := true;
        frame_dark := false;
        frame_half := h;
      end;
    end;
    for h: half_id do
      if !matched & halves[h].state = FULL & halves[h].strip = period then
        matched := true;
        if halves[h].good then
          halves[h].state := SHOWN;
          frame_dark := false;
          frame_half := h;
        else
          free_half(h);
          frame_dark := true;
        end;
      end;
    end;
    if !matched then
      frame_dark := true;
      underrun := holds(0, period) | holds(1, period) | strip_count <= period;
      assert forall h: half_id do
               (halves[h].state = FILLING & halves[h].strip = period) -> underrun
             end
        "filling strip of the period without UNDERRUN";
    end;

    if !frame_dark then
      assert halves[frame_half].good "bad strip shown";
      assert halves[frame_half].load = load_count "strip of an earlier load shown";
      assert !halves[frame_half].stale "raster words of an old transfer shown";
      assert !halves[frame_half].retired "strip of an ended exposure shown";
      assert isundefined(last_shown) | last_shown <= period "strips shown out of order";
      frame_strip := halves[frame_half].strip;
      frame_load := halves[frame_half].load;
      last_shown := period;
    end;

    -- a free half for the next strip
    assert !load
           | strip_count > period + 1
           | halves[0].state = FREE | halves[0].state = FILLING
           | halves[1].state = FREE | halves[1].state = FILLING
      "no half left for the next strip";

    tick := tick + 1;
    first_tick := false;
    window := true;
    in_flight := true;
  end;
end;

rule "frame ends"
  in_flight
==>
begin
  in_flight := false;
  undefine frame_dark;
  undefine frame_half;
  undefine frame_strip;
  undefine frame_load;
  for h: half_id do
    if halves[h].state = FILLING then
      halves[h].fresh := false;
    end;
  end;
  if release_after_frame then
    release_after_frame := false;
    release_full_and_shown();
  end;
end;

rule "tick window ends"
  window & !in_flight
==>
begin
  window := false;
end;

-- checks

invariant "a frame reads only the shown half of its strip"
  (in_flight & !frame_dark)
  -> (halves[frame_half].state = SHOWN
      & halves[frame_half].strip = frame_strip
      & halves[frame_half].load = frame_load);

invariant "the formatter writes only its own filling half"
  formatter != WAITING -> halves[fill_half].state = FILLING;

invariant "one filling half"
  !(halves[0].state = FILLING & halves[1].state = FILLING);

invariant "a filling half belongs to the formatter"
  forall h: half_id do
    halves[h].state = FILLING -> (formatter != WAITING & fill_half = h)
  end;

invariant "stale raster words are never stored"
  forall h: half_id do
    halves[h].state != FREE -> !halves[h].stale
  end;

invariant "halves of one load hold different strips"
  !release_after_frame
  -> !(halves[0].state != FREE & halves[1].state != FREE
    & halves[0].load = halves[1].load
    & halves[0].strip = halves[1].strip);
