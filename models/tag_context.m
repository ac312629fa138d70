-- Tag-context load and progress write-back of one port, cycle by cycle.

const
  TAGS: 3;
  SETUPS: 4;                  -- DMA Setup FIS in one run, a bad one included
  QUEUE_DEPTH: 2;             -- progress write-back queue
  LOAD_STAGES: 7;             -- RX address to word 1 data register
  SWITCH_LIMIT: 8;            -- good-CRC mark to AR register, uncontended

type
  tag_t: 0..TAGS - 1;
  progress_t: 0..SETUPS + 1;  -- Data FIS finished for the tag
  stage_t: 1..LOAD_STAGES;
  event_t: enum { NOTHING, HEADER, MARK_GOOD, MARK_BAD, DATA_END };
  receive_t: enum { WAIT_SETUP, SETUP_OPEN, WAIT_DATA, AFTER_DATA };
  walker_t: enum { EMPTY, LOADED, ACTIVE, DRAINING };

  load_t: record
    valid: boolean;
    tag: tag_t;
    progress: progress_t;     -- from the word 1 register on
  end;

  entry_t: record
    tag: tag_t;
    progress: progress_t;
  end;

var
  -- RX stream as seen by the transport
  receive: receive_t;
  setup_tag: tag_t;
  setups_left: 0..SETUPS;
  bad_left: 0..1;
  continuations_left: 0..1;   -- a second Data FIS for the same DMA Setup

  -- context load
  stage: array [stage_t] of load_t;
  mark_pending: boolean;      -- good mark seen, commit not yet done
  since_mark: 0..SWITCH_LIMIT + 1;
  contended: boolean;         -- the load waited for the walker

  -- context SRAM and write-back queue
  memory: array [tag_t] of progress_t;
  queue: array [0..QUEUE_DEPTH - 1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;

  -- PRD walker
  walker: walker_t;
  walker_tag: tag_t;
  walker_progress: progress_t;

  -- reference
  latest: array [tag_t] of progress_t;

-- BYPASS

-- Newest queued progress for a tag, else the given value.
function Bypass(tag: tag_t; value: progress_t): progress_t;
var result: progress_t;
begin
  result := value;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].tag = tag then
        result := queue[i].progress;
      endif;
    endif;
  endfor;
  return result;
end;

function BypassHit(): boolean;
begin
  if !stage[LOAD_STAGES].valid then
    return false;
  endif;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].tag = stage[LOAD_STAGES].tag then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function LoadsInFlight(): 0..LOAD_STAGES;
var n: 0..LOAD_STAGES;
begin
  n := 0;
  for s: stage_t do
    if stage[s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure ClearStage(s: stage_t);
begin
  stage[s].valid := false;
  undefine stage[s].tag;
  undefine stage[s].progress;
end;

-- ONE CORE CYCLE

ruleset event: event_t; tag: tag_t; walker_done: boolean do
  rule "core cycle"
    (event = HEADER | tag = 0)
    & (event != HEADER
       | ((receive = WAIT_SETUP | receive = AFTER_DATA) & setups_left > 0))
    & ((event != MARK_GOOD & event != MARK_BAD) | receive = SETUP_OPEN)
    & (event != MARK_BAD | bad_left > 0)
    & (event != DATA_END
       | ((receive = WAIT_DATA | (receive = AFTER_DATA & continuations_left > 0))
          & walker = ACTIVE & !mark_pending))
    & (walker = DRAINING | !walker_done)
  ==>
  var
    old_walker: walker_t;
    port_busy: boolean;
    head: entry_t;
  begin
    old_walker := walker;
    port_busy := stage[5].valid | stage[6].valid;

    -- Handover to the walker
    if stage[LOAD_STAGES].valid then
      stage[LOAD_STAGES].progress := Bypass(stage[LOAD_STAGES].tag, stage[LOAD_STAGES].progress);
      if old_walker = EMPTY | old_walker = ACTIVE then
        if stage[LOAD_STAGES].progress != latest[stage[LOAD_STAGES].tag] then
          error "walker gets stale progress for the tag";
        endif;
        walker := LOADED;
        walker_tag := stage[LOAD_STAGES].tag;
        walker_progress := stage[LOAD_STAGES].progress;
        ClearStage(LOAD_STAGES);
      else
        contended := true;
      endif;
    endif;

    -- Load pipeline
    if stage[6].valid then
      assert !stage[LOAD_STAGES].valid "load overtakes a waiting load";
      stage[LOAD_STAGES].valid := true;
      stage[LOAD_STAGES].tag := stage[6].tag;
      stage[LOAD_STAGES].progress := Bypass(stage[6].tag, memory[stage[6].tag]);
    endif;
    for s := 5 to 1 by -1 do
      if stage[s].valid then
        stage[s + 1].valid := true;
        stage[s + 1].tag := stage[s].tag;
      else
        ClearStage(s + 1);
      endif;
    endfor;
    ClearStage(1);

    -- Write-back queue drains when the load leaves the port free
    if !port_busy & queue_count > 0 then
      head := queue[0];
      if head.progress < memory[head.tag] then
        error "progress overwritten by an older value";
      endif;
      memory[head.tag] := head.progress;
      for i: 0..QUEUE_DEPTH - 2 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;

    -- Walker
    if mark_pending & old_walker = LOADED then
      if !contended & since_mark + 2 > SWITCH_LIMIT then
        error "tag switch takes more than 8 cycles";
      endif;
      walker := ACTIVE;
      mark_pending := false;
      undefine since_mark;
    elsif mark_pending then
      if since_mark <= SWITCH_LIMIT then
        since_mark := since_mark + 1;
      endif;
    endif;
    if old_walker = DRAINING & walker_done then
      if queue_count = QUEUE_DEPTH then
        error "write-back queue overflows";
      endif;
      walker_progress := walker_progress + 1;
      latest[walker_tag] := walker_progress;
      queue[queue_count].tag := walker_tag;
      queue[queue_count].progress := walker_progress;
      queue_count := queue_count + 1;
      walker := ACTIVE;
    endif;

    -- FIS marks from the RX buffer
    switch event
    case HEADER:
      receive := SETUP_OPEN;
      setup_tag := tag;
      setups_left := setups_left - 1;
      contended := false;
      stage[1].valid := true;
      stage[1].tag := tag;

    case MARK_GOOD:
      receive := WAIT_DATA;
      if old_walker = LOADED then
        walker := ACTIVE;
      else
        mark_pending := true;
        since_mark := 0;
      endif;

    case MARK_BAD:
      receive := WAIT_SETUP;
      undefine setup_tag;
      bad_left := 0;
      for s: stage_t do
        ClearStage(s);
      endfor;
      -- A context that the walker accepts in the mark's own cycle is dropped too.
      if walker = LOADED then
        walker := EMPTY;
        undefine walker_tag;
        undefine walker_progress;
      endif;

    case DATA_END:
      assert walker_tag = setup_tag "Data FIS for a tag other than the committed one";
      if receive = AFTER_DATA then
        continuations_left := 0;
      endif;
      receive := AFTER_DATA;
      walker := DRAINING;

    else
    endswitch;
  end;
endruleset;

-- END STATE

function Finished(): boolean;
begin
  return (receive = WAIT_SETUP | receive = AFTER_DATA) & setups_left = 0
       & (walker = EMPTY | walker = ACTIVE)
       & queue_count = 0 & LoadsInFlight() = 0;
end;

rule "finished"
  Finished()
==>
begin
end;

-- START

startstate
begin
  receive := WAIT_SETUP;
  undefine setup_tag;
  setups_left := SETUPS;
  bad_left := 1;
  continuations_left := 1;
  for s: stage_t do
    ClearStage(s);
  endfor;
  mark_pending := false;
  undefine since_mark;
  contended := false;
  for t: tag_t do
    memory[t] := 0;
    latest[t] := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  walker := EMPTY;
  undefine walker_tag;
  undefine walker_progress;
end;

-- PROPERTIES

invariant "one load in flight"
  LoadsInFlight() <= 1;

invariant "a loaded context belongs to the open DMA Setup"
  walker = LOADED -> (receive = SETUP_OPEN | mark_pending) & walker_tag = setup_tag;

invariant "the walker holds the committed context"
  (walker = ACTIVE & receive = WAIT_DATA & !mark_pending) -> walker_tag = setup_tag;

invariant "nothing lost once the pipeline is empty"
  Finished() -> forall t: tag_t do memory[t] = latest[t] endforall;

liveness "every run finishes"
  Finished();

cover "same tag again while its write-back waits"
  BypassHit();

cover "load waits for the walker"
  contended & stage[LOAD_STAGES].valid;
