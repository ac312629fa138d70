-- SATA link handshake between the host and device link layers.

const
  HOST: 0;
  DEVICE: 1;
  DEPTH: 3;                   -- primitive changes in flight per direction
  MAX_LENGTH: 2;              -- data dwords per frame

type
  side_t: 0..1;
  prim_t: enum { SYNC, X_RDY, R_RDY, SOF, DATA1, DATA2, EOF, WTRM,
                 R_IP, R_OK, R_ERR, HOLD, HOLDA };
  state_t: enum { IDLE,
                  TX_RDY, TX_DATA, TX_HOLD, TX_HOLDA, TX_EOF, TX_WAIT,
                  RX_RDY, RX_DATA, RX_HOLDA, RX_CRC, RX_END };
  result_t: enum { NONE, GOOD, BAD, ABORT };

  link_t: record
    st: state_t;
    sending: prim_t;
    quiet: boolean;           -- peer SYNC seen since the last frame
    pending: boolean;         -- own frame waiting to be sent
    length: 1..MAX_LENGTH;
    sent: 0..MAX_LENGTH;
    received: 0..MAX_LENGTH;
    held: boolean;            -- own HOLD sent in this frame
    holding: boolean;         -- receiver HOLD on the wire now
  end;

  frame_t: record             -- the frame that a side transmits
    length: 1..MAX_LENGTH;
    attempts: 0..2;           -- frames started with SOF
    tx_result: result_t;
    rx_result: result_t;
    delivered: 0..2;
  end;

var
  link: array [side_t] of link_t;
  frame: array [side_t] of frame_t;
  queue: array [side_t] of array [0..DEPTH - 1] of prim_t;
  count: array [side_t] of 0..DEPTH;
  holds: 0..1;                -- HOLD budget, either side
  escapes: 0..1;              -- SYNC escape budget, either side
  crc_errors: 0..1;
  overflow: boolean;

-- CHANNEL

procedure Send(s: side_t; p: prim_t);
begin
  if link[s].sending != p then
    if count[s] = DEPTH then
      overflow := true;
    else
      queue[s][count[s]] := p;
      count[s] := count[s] + 1;
    endif;
    link[s].sending := p;
  endif;
end;

function Room(s: side_t): boolean;
begin
  return count[s] < DEPTH;
end;

function DataWord(index: 1..MAX_LENGTH): prim_t;
begin
  if index = 1 then
    return DATA1;
  else
    return DATA2;
  endif;
end;

function IsData(p: prim_t): boolean;
begin
  return p = DATA1 | p = DATA2;
end;

function InTransmit(s: side_t): boolean;
begin
  return link[s].st = TX_DATA | link[s].st = TX_HOLD | link[s].st = TX_HOLDA
       | link[s].st = TX_EOF | link[s].st = TX_WAIT;
end;

function InReceive(s: side_t): boolean;
begin
  return link[s].st = RX_RDY | link[s].st = RX_DATA | link[s].st = RX_HOLDA
       | link[s].st = RX_CRC | link[s].st = RX_END;
end;

-- FRAME ENDS

procedure GoIdle(s: side_t; peer_sync: boolean);
begin
  link[s].st := IDLE;
  link[s].quiet := peer_sync;
  link[s].holding := false;
  undefine link[s].sent;
  undefine link[s].received;
  undefine link[s].held;
  Send(s, SYNC);
end;

procedure TransmitEnd(s: side_t; r: result_t; peer_sync: boolean);
begin
  if link[s].st != TX_RDY then
    frame[s].tx_result := r;
  endif;
  if r = GOOD | s = HOST | frame[s].attempts = 2 then
    link[s].pending := false;
    undefine link[s].length;
  endif;
  GoIdle(s, peer_sync);
end;

procedure ReceiveEnd(s: side_t; r: result_t);
begin
  frame[1 - s].rx_result := r;
end;

-- A receiver that escaped before it saw SOF has no result to give.
function Agree(s: side_t): boolean;
begin
  return frame[s].tx_result = frame[s].rx_result
       | (frame[s].tx_result = ABORT & frame[s].rx_result = NONE);
end;

-- RECEIVER OF A WIRE CHANGE

procedure Unexpected(s: side_t; p: prim_t);
begin
  error "primitive not expected in this state";
end;

procedure TakeData(s: side_t; p: prim_t);
begin
  if (p = DATA1 & link[s].received != 0) | (p = DATA2 & link[s].received != 1) then
    error "data dword lost or repeated";
  endif;
  link[s].received := link[s].received + 1;
end;

procedure React(s: side_t; p: prim_t);
begin
  switch link[s].st

  case IDLE:
    -- Until the peer is seen idle, whatever it still sends of the last frame
    -- is ignored. The host answers X_RDY even then, because a device that
    -- collided never gives way and may still wait for R_RDY after the host
    -- escaped. The device ignores it, because an X_RDY from a host that has
    -- not been seen idle is always a collision the host has given up.
    if p = SYNC then
      link[s].quiet := true;
    elsif p = X_RDY & (s = HOST | link[s].quiet) then
      link[s].st := RX_RDY;
      link[s].held := false;
      Send(s, R_RDY);
    elsif link[s].quiet then
      Unexpected(s, p);
    endif;

  case TX_RDY:
    if p = R_RDY then
      if frame[s].attempts > 0 & !Agree(s) then
        error "host and device disagree on the outcome of a frame";
      endif;
      frame[s].attempts := frame[s].attempts + 1;
      frame[s].tx_result := NONE;
      frame[s].rx_result := NONE;
      link[s].st := TX_DATA;
      link[s].sent := 0;
      link[s].held := false;
      Send(s, SOF);
    elsif p = X_RDY then
      -- Collision: the host gives way and receives, its frame stays pending.
      if s = HOST then
        cover "host gives way in a collision" true;
        link[s].st := RX_RDY;
        link[s].held := false;
        Send(s, R_RDY);
      endif;
    elsif p = SYNC then
    else
      Unexpected(s, p);
    endif;

  case TX_DATA, TX_HOLD:
    if p = R_IP then
    elsif p = HOLD & link[s].st = TX_DATA then
      cover "transmitter answers HOLD" true;
      link[s].st := TX_HOLDA;
      Send(s, HOLDA);
    elsif p = HOLDA & link[s].held then
    elsif p = SYNC then
      TransmitEnd(s, ABORT, true);
    else
      Unexpected(s, p);
    endif;

  case TX_HOLDA:
    if p = R_IP then
      link[s].st := TX_DATA;
    elsif p = SYNC then
      TransmitEnd(s, ABORT, true);
    else
      Unexpected(s, p);
    endif;

  case TX_EOF, TX_WAIT:
    -- A receiver HOLD that crosses the EOF is ignored, there is no data left to stop.
    cover "HOLD seen after EOF" p = HOLD;
    if p = R_IP | p = HOLD then
    elsif p = HOLDA & link[s].held then
    elsif p = R_OK then
      TransmitEnd(s, GOOD, false);
    elsif p = R_ERR then
      TransmitEnd(s, BAD, false);
    elsif p = SYNC then
      TransmitEnd(s, ABORT, true);
    else
      Unexpected(s, p);
    endif;

  case RX_RDY:
    if p = SOF then
      link[s].st := RX_DATA;
      link[s].received := 0;
      Send(s, R_IP);
    elsif p = SYNC then
      GoIdle(s, true);
    else
      Unexpected(s, p);
    endif;

  case RX_DATA:
    if IsData(p) then
      TakeData(s, p);
    elsif p = HOLD then
      cover "receiver answers HOLD" true;
      link[s].st := RX_HOLDA;
      Send(s, HOLDA);
    elsif p = HOLDA & link[s].held then
    elsif p = EOF then
      link[s].st := RX_CRC;
      link[s].holding := false;
      Send(s, R_IP);
    elsif p = SYNC then
      ReceiveEnd(s, ABORT);
      GoIdle(s, true);
    else
      Unexpected(s, p);
    endif;

  case RX_HOLDA:
    if IsData(p) then
      TakeData(s, p);
      link[s].st := RX_DATA;
      Send(s, R_IP);
    elsif p = EOF then
      link[s].st := RX_CRC;
      Send(s, R_IP);
    elsif p = SYNC then
      ReceiveEnd(s, ABORT);
      GoIdle(s, true);
    else
      Unexpected(s, p);
    endif;

  case RX_CRC:
    if p = WTRM then
    elsif p = SYNC then
      ReceiveEnd(s, ABORT);
      GoIdle(s, true);
    else
      Unexpected(s, p);
    endif;

  case RX_END:
    if p = WTRM then
    elsif p = SYNC then
      GoIdle(s, true);
    else
      Unexpected(s, p);
    endif;

  endswitch;
end;

ruleset s: side_t do
  rule "deliver"
    count[s] > 0
  ==>
  var p: prim_t;
  begin
    p := queue[s][0];
    for i: 0..DEPTH - 2 do
      if i + 1 < count[s] then
        queue[s][i] := queue[s][i + 1];
      endif;
    endfor;
    count[s] := count[s] - 1;
    undefine queue[s][count[s]];
    React(1 - s, p);
  end;
endruleset;

-- TRANSMITTER

ruleset s: side_t do

  rule "send X_RDY"
    link[s].st = IDLE & link[s].quiet & link[s].pending & Room(s)
  ==>
  begin
    link[s].st := TX_RDY;
    Send(s, X_RDY);
  end;

  rule "send data"
    link[s].st = TX_DATA & link[s].sent < link[s].length & Room(s)
  ==>
  begin
    link[s].sent := link[s].sent + 1;
    Send(s, DataWord(link[s].sent));
  end;

  rule "send EOF"
    link[s].st = TX_DATA & link[s].sent = link[s].length & Room(s)
  ==>
  begin
    link[s].st := TX_EOF;
    Send(s, EOF);
  end;

  rule "send WTRM"
    link[s].st = TX_EOF & Room(s)
  ==>
  begin
    link[s].st := TX_WAIT;
    Send(s, WTRM);
  end;

  rule "transmit buffer runs dry"
    link[s].st = TX_DATA & link[s].sent < link[s].length & holds > 0 & Room(s)
  ==>
  begin
    holds := holds - 1;
    link[s].st := TX_HOLD;
    link[s].held := true;
    Send(s, HOLD);
  end;

  rule "transmit buffer refilled"
    link[s].st = TX_HOLD & Room(s)
  ==>
  begin
    link[s].st := TX_DATA;
    link[s].sent := link[s].sent + 1;
    Send(s, DataWord(link[s].sent));
  end;

  rule "transmitter escapes"
    (link[s].st = TX_RDY | link[s].st = TX_DATA | link[s].st = TX_HOLD
     | link[s].st = TX_HOLDA)
    & escapes > 0 & Room(s)
  ==>
  begin
    escapes := escapes - 1;
    TransmitEnd(s, ABORT, false);
  end;

endruleset;

-- RECEIVER

ruleset s: side_t do

  rule "receive buffer above high-water mark"
    link[s].st = RX_DATA & !link[s].holding & holds > 0 & Room(s)
  ==>
  begin
    holds := holds - 1;
    link[s].holding := true;
    link[s].held := true;
    Send(s, HOLD);
  end;

  rule "receive buffer drained"
    link[s].st = RX_DATA & link[s].holding & Room(s)
  ==>
  begin
    link[s].holding := false;
    Send(s, R_IP);
  end;

  rule "CRC good"
    link[s].st = RX_CRC & Room(s)
  ==>
  begin
    if link[s].received != frame[1 - s].length then
      error "frame delivered with missing data";
    endif;
    frame[1 - s].delivered := frame[1 - s].delivered + 1;
    ReceiveEnd(s, GOOD);
    link[s].st := RX_END;
    Send(s, R_OK);
  end;

  rule "CRC bad"
    link[s].st = RX_CRC & crc_errors > 0 & Room(s)
  ==>
  begin
    crc_errors := crc_errors - 1;
    ReceiveEnd(s, BAD);
    link[s].st := RX_END;
    Send(s, R_ERR);
  end;

  rule "receiver escapes"
    (link[s].st = RX_RDY | link[s].st = RX_DATA | link[s].st = RX_HOLDA
     | link[s].st = RX_CRC)
    & escapes > 0 & Room(s)
  ==>
  begin
    escapes := escapes - 1;
    if link[s].st != RX_RDY then
      ReceiveEnd(s, ABORT);
    endif;
    GoIdle(s, false);
  end;

endruleset;

-- END STATE

function Quiescent(): boolean;
begin
  return link[HOST].st = IDLE & link[DEVICE].st = IDLE
       & !link[HOST].pending & !link[DEVICE].pending
       & count[HOST] = 0 & count[DEVICE] = 0;
end;

rule "both idle"
  Quiescent()
==>
begin
end;

-- START

ruleset host_frame: boolean; host_length: 1..MAX_LENGTH;
        device_frame: boolean; device_length: 1..MAX_LENGTH do
  startstate
  begin
    for s: side_t do
      link[s].st := IDLE;
      link[s].sending := SYNC;
      link[s].quiet := true;
      link[s].holding := false;
      undefine link[s].sent;
      undefine link[s].received;
      undefine link[s].held;
      frame[s].attempts := 0;
      frame[s].tx_result := NONE;
      frame[s].rx_result := NONE;
      frame[s].delivered := 0;
      count[s] := 0;
      undefine queue[s];
    endfor;
    link[HOST].pending := host_frame;
    link[HOST].length := host_length;
    frame[HOST].length := host_length;
    link[DEVICE].pending := device_frame;
    link[DEVICE].length := device_length;
    frame[DEVICE].length := device_length;
    if !host_frame then
      undefine link[HOST].length;
      undefine frame[HOST].length;
    endif;
    if !device_frame then
      undefine link[DEVICE].length;
      undefine frame[DEVICE].length;
    endif;
    holds := 1;
    escapes := 1;
    crc_errors := 1;
    overflow := false;
  end;
endruleset;

-- PROPERTIES

assume "changes in flight stay within the channel depth"
  !overflow;

invariant "one transmitter at a time"
  !(InTransmit(HOST) & InTransmit(DEVICE));

invariant "a transmitter's peer is receiving or has left the frame"
  forall s: side_t do
    InTransmit(s) -> (InReceive(1 - s) | link[1 - s].st = IDLE)
  endforall;

invariant "no frame delivered twice"
  forall s: side_t do
    frame[s].delivered <= 1
  endforall;

invariant "R_OK only for a delivered frame"
  forall s: side_t do
    frame[s].tx_result = GOOD -> frame[s].delivered = 1
  endforall;

invariant "both sides see the same outcome"
  Quiescent() ->
    forall s: side_t do
      frame[s].attempts > 0 -> Agree(s)
    endforall;

liveness "both sides get back to idle"
  Quiescent();

cover "device frame sent twice"
  frame[DEVICE].attempts = 2;

cover "host frame delivered after a collision"
  frame[HOST].delivered = 1 & frame[DEVICE].delivered = 1;
