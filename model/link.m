-- side A issues the reads and side B holds the completer, over the same link logic
-- packets carry two data flits in place of four

const
  FLIGHT: 2;
  DATA_FLITS: 2;
  LOCK_TRAINS: 2 * FLIGHT + DATA_FLITS + 1;
  LOCKED_TRAINS: 2;
  FIFO_DEPTH: 3;
  TX_PACKETS: 1;
  MAILBOX_DEPTH: 1;
  OUTBOUND_DEPTH: 2;
  READ_TAGS: 1;
  EPOCHS: 2;

  -- fixes, 1 in the design and 0 for the earlier rule
  HOLD_BACK: 1;
  STORE_IN_TRAINING: 1;
  COMPLETER_DISCARD: 1;
  TRAINING_DOWN: 1;
  DOORBELL_GRANT: 1;
  FIELDS_IN_TRAINING: 1;
  KEEP_DOORBELLS: 1;
  COUNT_TAIL_WRITES: 1;
  DRAIN_DOORBELLS: 1;
  FLUSH_AFTER_REPORTS: 1;

  -- checks: FAR_DOWN_LOSS 1 accepts a packet lost at a far side that went down before it arrived,
  -- which no side can see, and LIVENESS_CHECK 0 leaves the liveness property out of a larger run
  FAR_DOWN_LOSS: 1;
  LIVENESS_CHECK: 1;

type
  side_t: enum { A, B };
  kind_t: enum { TRAIN, IDLE, WRITE, READ, READ_RESP, DOORBELL, DATA };
  phase_t: enum { FLUSHING, TRAINING, RUNNING };
  credit_t: 0..FIFO_DEPTH;
  doorbell_t: 0..MAILBOX_DEPTH;
  tag_t: 0..READ_TAGS-1;
  epoch_t: 0..EPOCHS-1;
  queue_t: 0..OUTBOUND_DEPTH;
  place_t: -OUTBOUND_DEPTH-2..OUTBOUND_DEPTH+2;

  -- stale, good and place are checker fields that the hardware does not carry. A stale WRITE has
  -- been counted as dropped, and a stale DOORBELL was cut off and will be sent again. A doorbell's
  -- place is its position in its direction, with 0 for the next one that the far mailbox expects.
  flit_t: record
    kind: kind_t;
    locked: boolean;
    credits: credit_t;
    doorbells: doorbell_t;
    tag: tag_t;
    epoch: epoch_t;
    stale: boolean;
    place: place_t;
  end;

  packet_t: record
    kind: kind_t;
    tag: tag_t;
    epoch: epoch_t;
    stale: boolean;
    good: boolean;
    place: place_t;
  end;

  end_t: record
    phase: phase_t;
    aligner_locked: boolean;
    train_run: 0..LOCK_TRAINS;
    far_locked: boolean;
    locked_sent: 0..LOCKED_TRAINS;

    credits: credit_t;
    credits_received: credit_t;
    credits_freed: credit_t;
    tx_fifo: array [0..TX_PACKETS-1] of packet_t;
    tx_count: 0..TX_PACKETS;
    tx_remaining: 0..DATA_FLITS;
    tx_kind: kind_t;

    rx_active: boolean;
    rx_keep: boolean;
    rx_packet: packet_t;
    rx_remaining: 0..DATA_FLITS;
    rx_fifo: array [0..FIFO_DEPTH-1] of packet_t;
    rx_count: 0..FIFO_DEPTH;

    mailbox: doorbell_t;
    doorbell_credits: doorbell_t;
    doorbells_received: doorbell_t;
    doorbells_freed: doorbell_t;

    outbound_unsent: queue_t;
    delivered: queue_t;
    outbound_head: place_t;
  end;

var
  ends: array [side_t] of end_t;
  wire: array [side_t] of array [0..FLIGHT-1] of flit_t;
  epoch: epoch_t;
  outstanding: array [tag_t] of boolean;
  pending: array [0..READ_TAGS-1] of packet_t;
  pending_count: 0..READ_TAGS;
  writes_open: 0..TX_PACKETS + FLIGHT + FIFO_DEPTH + 2;
  far_dropped_write: boolean;

function other(s: side_t): side_t;
begin
  if s = A then return B; else return A; end;
end;

function length(k: kind_t): credit_t;
begin
  if k = WRITE | k = READ_RESP then return 1 + DATA_FLITS; else return 1; end;
end;

function is_header(k: kind_t): boolean;
begin
  return k = WRITE | k = READ | k = READ_RESP | k = DOORBELL;
end;

function is_read(k: kind_t): boolean;
begin
  return k = READ | k = READ_RESP;
end;

function locked_bit(s: side_t): boolean;
begin
  return ends[s].aligner_locked & ends[s].phase != FLUSHING;
end;

function can_store(s: side_t): boolean;
begin
  return locked_bit(s) & (STORE_IN_TRAINING = 1 | ends[s].phase = RUNNING);
end;

function rx_flits(s: side_t): 0..FIFO_DEPTH * (1 + DATA_FLITS);
var n: 0..FIFO_DEPTH * (1 + DATA_FLITS);
begin
  n := 0;
  for i: 0..FIFO_DEPTH-1 do
    if i < ends[s].rx_count then n := n + length(ends[s].rx_fifo[i].kind); end;
  end;
  return n;
end;

-- queues

procedure tx_push(s: side_t; p: packet_t);
begin
  ends[s].tx_fifo[ends[s].tx_count] := p;
  ends[s].tx_count := ends[s].tx_count + 1;
end;

procedure tx_pop(s: side_t);
begin
  for i: 0..TX_PACKETS-1 do
    if i + 1 < ends[s].tx_count then ends[s].tx_fifo[i] := ends[s].tx_fifo[i+1]; end;
  end;
  ends[s].tx_count := ends[s].tx_count - 1;
  undefine ends[s].tx_fifo[ends[s].tx_count];
end;

procedure rx_commit(s: side_t);
begin
  assert ends[s].rx_count < FIFO_DEPTH
         & rx_flits(s) + length(ends[s].rx_packet.kind) <= FIFO_DEPTH "rx fifo overflow";
  ends[s].rx_fifo[ends[s].rx_count] := ends[s].rx_packet;
  ends[s].rx_count := ends[s].rx_count + 1;
end;

procedure rx_pop(s: side_t);
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < ends[s].rx_count then ends[s].rx_fifo[i] := ends[s].rx_fifo[i+1]; end;
  end;
  ends[s].rx_count := ends[s].rx_count - 1;
  undefine ends[s].rx_fifo[ends[s].rx_count];
end;

procedure pending_pop();
begin
  for i: 0..READ_TAGS-1 do
    if i + 1 < pending_count then pending[i] := pending[i+1]; end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

-- write and doorbell checks

function live(var p: packet_t; k: kind_t): boolean;
begin
  return p.kind = k & !p.stale;
end;

function live_flit(var f: flit_t; k: kind_t): boolean;
begin
  return f.kind = k & !f.stale;
end;

procedure write_applied(var p: packet_t);
begin
  assert p.good "write with data that is not its own";
  assert !p.stale "write applied and counted as dropped";
  writes_open := writes_open - 1;
end;

-- the packet in progress or just finished at s is marked wherever its header is
procedure write_counted(s: side_t);
var found: boolean;
begin
  found := false;
  for i: 0..FLIGHT-1 do
    if !found & is_header(wire[s][i].kind) then
      found := true;
      if live_flit(wire[s][i], WRITE) then
        wire[s][i].stale := true;
        writes_open := writes_open - 1;
      end;
    end;
  end;
  alias r: ends[other(s)] do
    if !found & r.rx_active & r.rx_keep then
      if live(r.rx_packet, WRITE) then
        r.rx_packet.stale := true;
        writes_open := writes_open - 1;
      end;
    end;
  end;
end;

-- every doorbell of the direction from s moves one place down
procedure doorbell_passed(s: side_t);
begin
  alias e: ends[s] do
  alias r: ends[other(s)] do
    for i: 0..TX_PACKETS-1 do
      if i < e.tx_count & live(e.tx_fifo[i], DOORBELL) then
        e.tx_fifo[i].place := e.tx_fifo[i].place - 1;
      end;
    end;
    for i: 0..FLIGHT-1 do
      if live_flit(wire[s][i], DOORBELL) then wire[s][i].place := wire[s][i].place - 1; end;
    end;
    if r.rx_active & r.rx_keep & live(r.rx_packet, DOORBELL) then
      r.rx_packet.place := r.rx_packet.place - 1;
    end;
    for i: 0..FIFO_DEPTH-1 do
      if i < r.rx_count & live(r.rx_fifo[i], DOORBELL) then
        r.rx_fifo[i].place := r.rx_fifo[i].place - 1;
      end;
    end;
    e.outbound_head := e.outbound_head - 1;
  end;
  end;
end;

-- inbound mailbox of s
procedure doorbell_arrived(s: side_t; var p: packet_t);
begin
  assert ends[s].mailbox < MAILBOX_DEPTH "doorbell at a full mailbox";
  assert !p.stale "cut-off doorbell passed to the mailbox";
  ends[s].mailbox := ends[s].mailbox + 1;
  doorbell_passed(other(s));
end;

procedure write_lost();
begin
  if FAR_DOWN_LOSS = 0 then error "write lost at a far side already down"; end;
  cover "write lost at a far side already down" true;
  writes_open := writes_open - 1;
end;

-- A has not yet sent the flit after the WRITE whose header B takes now, so it may still count it
function write_undecided(): boolean;
var on_wire: boolean;
begin
  on_wire := false;
  for i: 0..FLIGHT-1 do
    if is_header(wire[A][i].kind) then on_wire := true; end;
  end;
  return ends[A].tx_kind = WRITE & !on_wire;
end;

-- s stores nothing, so a packet that it frames or drops now is lost unless it was cut off
procedure lost_at_down(s: side_t; k: kind_t; place: place_t);
begin
  if k = WRITE then
    if write_undecided() then
      far_dropped_write := true;
    else
      write_lost();
    end;
  else
    if FAR_DOWN_LOSS = 0 then error "doorbell lost at a far side already down"; end;
    cover "doorbell lost at a far side already down" true;

    -- with one doorbell credit at most one doorbell is on its way, which the places rely on
    assert place = 0 "doorbell lost behind an earlier one";
    doorbell_passed(other(s));
  end;
end;

procedure flit_lost(s: side_t; var f: flit_t);
begin
  if live_flit(f, WRITE) then
    lost_at_down(s, WRITE, 0);
  elsif live_flit(f, DOORBELL) then
    lost_at_down(s, DOORBELL, f.place);
  end;
end;

procedure packet_lost(s: side_t; var p: packet_t);
begin
  if live(p, WRITE) then
    lost_at_down(s, WRITE, 0);
  elsif live(p, DOORBELL) then
    lost_at_down(s, DOORBELL, p.place);
  end;
end;

-- link down

procedure mark_stale();
begin
  for s: side_t do
    for i: 0..TX_PACKETS-1 do
      if i < ends[s].tx_count & is_read(ends[s].tx_fifo[i].kind) then
        ends[s].tx_fifo[i].stale := true;
      end;
    end;
    for i: 0..FIFO_DEPTH-1 do
      if i < ends[s].rx_count & is_read(ends[s].rx_fifo[i].kind) then
        ends[s].rx_fifo[i].stale := true;
      end;
    end;
    if ends[s].rx_active & is_read(ends[s].rx_packet.kind) then
      ends[s].rx_packet.stale := true;
    end;
    for i: 0..FLIGHT-1 do
      if is_read(wire[s][i].kind) then wire[s][i].stale := true; end;
    end;
  end;
  for i: 0..READ_TAGS-1 do
    if i < pending_count then pending[i].stale := true; end;
  end;
end;

-- link and rx domains at once
procedure link_down(s: side_t);
begin
  alias e: ends[s] do
    -- the flit after a packet's last flit is the TRAIN sent from now on
    if e.tx_kind = WRITE then
      if e.tx_remaining > 0 | COUNT_TAIL_WRITES = 1 then
        cover "write cut off after its last flit" e.tx_remaining = 0;
        if far_dropped_write then
          writes_open := writes_open - 1;
        else
          write_counted(s);
        end;
      elsif far_dropped_write then
        write_lost();
      end;
      far_dropped_write := false;
    elsif e.tx_kind = DOORBELL then
      cover "doorbell cut off" true;
      wire[s][0].stale := true;
      undefine wire[s][0].place;
    end;
    e.tx_kind := IDLE;

    if e.rx_active & e.rx_keep then packet_lost(s, e.rx_packet); end;

    e.phase := FLUSHING;
    e.aligner_locked := false;
    e.train_run := 0;
    e.far_locked := false;
    e.locked_sent := 0;
    e.credits := FIFO_DEPTH;
    e.credits_received := 0;
    e.tx_remaining := 0;
    e.rx_active := false;
    e.rx_keep := false;
    undefine e.rx_packet;
    e.rx_remaining := 0;
  end;
end;

-- core domain, some cycles later
procedure flush(s: side_t);
var p: packet_t;
begin
  alias e: ends[s] do
    while e.tx_count > 0 do
      if e.tx_fifo[0].kind = WRITE then writes_open := writes_open - 1; end;
      tx_pop(s);
    end;

    -- The RX FIFO is drained without freeing credits. The far completer applies every WRITE
    -- received whole, as it does outside a flush.
    while e.rx_count > 0 do
      p := e.rx_fifo[0];
      rx_pop(s);
      if p.kind = DOORBELL & DRAIN_DOORBELLS = 1 then
        cover "doorbell passed to the mailbox in a flush" true;
        doorbell_arrived(s, p);
      elsif p.kind = WRITE then
        write_applied(p);
      end;
    end;

    if KEEP_DOORBELLS = 1 then
      cover "doorbell sent again after a link down" e.outbound_unsent < OUTBOUND_DEPTH;
      e.outbound_unsent := OUTBOUND_DEPTH;
    end;

    e.credits_freed := 0;
    e.doorbell_credits := DOORBELL_GRANT = 1 ? 0 : MAILBOX_DEPTH;
    e.doorbells_received := 0;
    e.doorbells_freed := 0;
    e.phase := TRAINING;
  end;

  if s = A then
    for t: tag_t do outstanding[t] := false; end;
    epoch := (epoch + 1) % EPOCHS;
    mark_stale();
  elsif COMPLETER_DISCARD = 1 then
    cover "completer discards a read at link down" pending_count > 0;
    while pending_count > 0 do pending_pop(); end;
  end;
end;

function doorbells_on_way(s: side_t): 0..TX_PACKETS + FLIGHT + FIFO_DEPTH + 1;
var n: 0..TX_PACKETS + FLIGHT + FIFO_DEPTH + 1;
begin
  n := 0;
  alias e: ends[s] do
  alias r: ends[other(s)] do
    for i: 0..TX_PACKETS-1 do
      if i < e.tx_count & live(e.tx_fifo[i], DOORBELL) then n := n + 1; end;
    end;
    for i: 0..FLIGHT-1 do
      if live_flit(wire[s][i], DOORBELL) then n := n + 1; end;
    end;
    if r.rx_active & r.rx_keep & live(r.rx_packet, DOORBELL) then n := n + 1; end;
    for i: 0..FIFO_DEPTH-1 do
      if i < r.rx_count & live(r.rx_fifo[i], DOORBELL) then n := n + 1; end;
    end;
  end;
  end;
  return n;
end;

-- The reset clears the RX FIFO, the mailbox and the outbound queue, so the checks take the packets
-- that it clears as ended. New doorbells follow those still on their way.
procedure reset(s: side_t);
begin
  link_down(s);
  while ends[s].rx_count > 0 do
    if live(ends[s].rx_fifo[0], DOORBELL) then
      doorbell_passed(other(s));
    elsif live(ends[s].rx_fifo[0], WRITE) then
      writes_open := writes_open - 1;
    end;
    rx_pop(s);
  end;
  ends[s].delivered := 0;
  ends[s].outbound_unsent := OUTBOUND_DEPTH;
  flush(s);
  ends[s].mailbox := 0;
  ends[s].outbound_head := doorbells_on_way(s);
  if s = A then epoch := 0; end;
end;

-- link cycle

procedure transmit(s: side_t; var f: flit_t);
begin
  undefine f;
  alias e: ends[s] do
    if e.phase != RUNNING then
      f.kind := TRAIN;
      f.locked := locked_bit(s);
      if f.locked & e.locked_sent < LOCKED_TRAINS then e.locked_sent := e.locked_sent + 1; end;

    elsif e.tx_remaining > 0 then
      f.kind := DATA;
      e.tx_remaining := e.tx_remaining - 1;

    else
      -- the last packet is followed by a flit that is not TRAIN
      if e.tx_kind = DOORBELL & KEEP_DOORBELLS = 1 then
        e.delivered := e.delivered + 1;
      elsif e.tx_kind = WRITE & far_dropped_write then
        write_lost();
        far_dropped_write := false;
      end;
      e.tx_kind := IDLE;

      if e.tx_count > 0 & e.credits >= length(e.tx_fifo[0].kind) then
        f.kind := e.tx_fifo[0].kind;
        if is_read(f.kind) then
          f.tag := e.tx_fifo[0].tag;
          f.epoch := e.tx_fifo[0].epoch;
          f.stale := e.tx_fifo[0].stale;
        elsif f.kind = WRITE | f.kind = DOORBELL then
          f.stale := false;
          e.tx_kind := f.kind;
          if f.kind = DOORBELL then f.place := e.tx_fifo[0].place; end;
        end;
        e.credits := e.credits - length(f.kind);
        e.tx_remaining := length(f.kind) - 1;
        tx_pop(s);
      else
        f.kind := IDLE;
      end;
      f.credits := e.credits_freed;
      f.doorbells := e.doorbells_freed;
      e.credits_freed := 0;
      e.doorbells_freed := 0;
    end;
  end;
end;

procedure take_fields(s: side_t; f: flit_t);
begin
  cover "several credits in one field" f.credits > 1;
  cover "doorbell grant taken during training" f.doorbells > 0 & ends[s].phase = TRAINING;
  assert ends[s].credits + ends[s].credits_received + f.credits <= FIFO_DEPTH
         "flit credits above the far fifo depth";
  assert ends[s].doorbell_credits + ends[s].doorbells_received + f.doorbells <= MAILBOX_DEPTH
         "doorbell credits above the far mailbox depth";
  ends[s].credits_received := ends[s].credits_received + f.credits;
  ends[s].doorbells_received := ends[s].doorbells_received + f.doorbells;
end;

procedure receive(s: side_t; var f: flit_t);
begin
  alias e: ends[s] do
    if !e.aligner_locked then
      flit_lost(s, f);
      if f.kind != TRAIN then
        e.train_run := 0;
      elsif e.train_run < LOCK_TRAINS then
        e.train_run := e.train_run + 1;
      end;

    elsif e.rx_active & e.rx_remaining > 0 then
      if f.kind != DATA then e.rx_packet.good := false; end;
      e.rx_remaining := e.rx_remaining - 1;

    else
      if e.rx_active then
        if e.rx_keep & (HOLD_BACK = 0 | f.kind != TRAIN | f.locked) then
          rx_commit(s);
        else
          cover "packet cut short and discarded" e.rx_keep;
        end;
        e.rx_active := false;
        e.rx_keep := false;
        undefine e.rx_packet;
      end;

      if f.kind = TRAIN then
        if e.phase = RUNNING then
          if !f.locked then link_down(s); end;
        elsif TRAINING_DOWN = 1 & e.far_locked & !f.locked then
          link_down(s);
        else
          e.far_locked := f.locked;
        end;

      elsif f.kind = DATA then
        error "data flit outside a packet";

      else
        if locked_bit(s) then
          e.far_locked := true;
          if FIELDS_IN_TRAINING = 1 | e.phase = RUNNING then take_fields(s, f); end;
        end;

        -- packets are framed whenever aligned, and stored only behind a set locked bit
        if is_header(f.kind) then
          if s = A then
            assert f.kind = READ_RESP | f.kind = DOORBELL "unexpected packet at A";
          else
            assert f.kind != READ_RESP "unexpected packet at B";
          end;
          assert can_store(s) | !locked_bit(s) "packet sent to a side that cannot store it";
          cover "packet stored during training" can_store(s) & e.phase = TRAINING;
          e.rx_active := true;
          e.rx_keep := can_store(s);
          e.rx_packet.kind := f.kind;
          if !e.rx_keep then
            flit_lost(s, f);
          elsif is_read(f.kind) then
            e.rx_packet.tag := f.tag;
            e.rx_packet.epoch := f.epoch;
            e.rx_packet.stale := f.stale;
          elsif f.kind = WRITE | f.kind = DOORBELL then
            e.rx_packet.stale := f.stale;
            if live_flit(f, DOORBELL) then e.rx_packet.place := f.place; end;
          end;
          e.rx_packet.good := true;
          e.rx_remaining := length(f.kind) - 1;
        end;
      end;
    end;
  end;
end;

startstate
begin
  undefine ends;
  undefine pending;
  pending_count := 0;
  epoch := 0;
  writes_open := 0;
  far_dropped_write := false;
  for s: side_t do
    ends[s].tx_count := 0;
    ends[s].tx_kind := IDLE;
    ends[s].rx_count := 0;
    ends[s].rx_active := false;
    for i: 0..FLIGHT-1 do
      undefine wire[s][i];
      wire[s][i].kind := TRAIN;
      wire[s][i].locked := false;
    end;
  end;
  for s: side_t do
    reset(s);
  end;
end;

-- both link clocks and the forwarded rx clocks run at one flit per cycle
rule "link cycle"
  true
==>
var sent: array [side_t] of flit_t;
    arriving: array [side_t] of flit_t;
    i: 0..FLIGHT;
begin
  for s: side_t do
    transmit(s, sent[s]);
    arriving[s] := wire[other(s)][FLIGHT-1];
  end;
  for s: side_t do
    i := FLIGHT - 1;
    while i > 0 do
      wire[s][i] := wire[s][i-1];
      i := i - 1;
    end;
    wire[s][0] := sent[s];
  end;

  -- B first, so that a WRITE header arriving now is in B's parser if A goes down and counts it
  receive(B, arriving[B]);
  receive(A, arriving[A]);
end;

ruleset s: side_t do

  rule "leave training"
    ends[s].phase = TRAINING & ends[s].aligner_locked & ends[s].far_locked
    & ends[s].locked_sent = LOCKED_TRAINS
  ==>
  begin
    ends[s].phase := RUNNING;
    if DOORBELL_GRANT = 1 then
      ends[s].doorbells_freed := MAILBOX_DEPTH - ends[s].mailbox;
    end;
  end;

  rule "credit step"
    ends[s].credits_received > 0
  ==>
  begin
    ends[s].credits_received := ends[s].credits_received - 1;
    ends[s].credits := ends[s].credits + 1;
  end;

  rule "aligner lock"
    !ends[s].aligner_locked & ends[s].train_run = LOCK_TRAINS
  ==>
  begin
    ends[s].aligner_locked := true;
  end;

  -- the flush ends after the last delivered report has crossed
  rule "flush"
    ends[s].phase = FLUSHING & (ends[s].delivered = 0 | FLUSH_AFTER_REPORTS = 0)
  ==>
  begin
    flush(s);
  end;

  rule "doorbell credit step"
    ends[s].doorbells_received > 0
  ==>
  begin
    ends[s].doorbells_received := ends[s].doorbells_received - 1;
    ends[s].doorbell_credits := ends[s].doorbell_credits + 1;
  end;

  rule "send doorbell"
    ends[s].phase = RUNNING & ends[s].doorbell_credits > 0 & ends[s].outbound_unsent > 0
    & ends[s].tx_count < TX_PACKETS
  ==>
  var p: packet_t;
  begin
    alias e: ends[s] do
      undefine p;
      p.kind := DOORBELL;
      p.stale := false;
      p.place := e.outbound_head + OUTBOUND_DEPTH - e.outbound_unsent;
      tx_push(s, p);
      e.doorbell_credits := e.doorbell_credits - 1;
      if KEEP_DOORBELLS = 1 then
        e.outbound_unsent := e.outbound_unsent - 1;
      else
        e.outbound_head := e.outbound_head + 1;
      end;
    end;
  end;

  -- software queues a new doorbell in each entry freed
  rule "delivered step"
    ends[s].delivered > 0
  ==>
  begin
    alias e: ends[s] do
      e.delivered := e.delivered - 1;
      e.outbound_unsent := e.outbound_unsent + 1;
      e.outbound_head := e.outbound_head + 1;
    end;
  end;

  rule "software pops a doorbell"
    ends[s].mailbox > 0
  ==>
  begin
    ends[s].mailbox := ends[s].mailbox - 1;
    if ends[s].phase = RUNNING | DOORBELL_GRANT = 0 then
      assert ends[s].doorbells_freed < MAILBOX_DEPTH "doorbell grants above the free entries";
      ends[s].doorbells_freed := ends[s].doorbells_freed + 1;
    end;
  end;

  rule "dispatch"
    ends[s].rx_count > 0
    & (ends[s].rx_fifo[0].kind != READ | pending_count < READ_TAGS)
  ==>
  var p: packet_t;
  begin
    p := ends[s].rx_fifo[0];
    rx_pop(s);
    ends[s].credits_freed := ends[s].credits_freed + length(p.kind);

    if p.kind = DOORBELL then
      doorbell_arrived(s, p);

    elsif p.kind = READ_RESP then
      if outstanding[p.tag] & p.epoch = epoch then
        assert !p.stale "response of an earlier session accepted";
        assert p.good "response completed with data that is not its own";
        cover "read completed with its data" true;
        outstanding[p.tag] := false;
      else
        assert p.stale "response of the current session dropped";
      end;

    elsif p.kind = WRITE then
      write_applied(p);

    else
      pending[pending_count] := p;
      pending_count := pending_count + 1;
    end;
  end;

  rule "retrain"
    ends[s].phase != FLUSHING
  ==>
  begin
    link_down(s);
  end;

  rule "reset"
    ends[s].phase != FLUSHING
  ==>
  begin
    reset(s);
  end;

end;

-- requester at A

ruleset t: tag_t do
  rule "issue read"
    ends[A].phase = RUNNING & !outstanding[t] & ends[A].tx_count < TX_PACKETS
  ==>
  var p: packet_t;
  begin
    undefine p;
    p.kind := READ;
    p.tag := t;
    p.epoch := epoch;
    p.stale := false;
    tx_push(A, p);
    outstanding[t] := true;
  end;
end;

rule "issue write"
  ends[A].phase = RUNNING & ends[A].tx_count < TX_PACKETS
==>
var p: packet_t;
begin
  undefine p;
  p.kind := WRITE;
  p.stale := false;
  tx_push(A, p);
  writes_open := writes_open + 1;
end;

-- completer at B

rule "answer read"
  pending_count > 0 & ends[B].tx_count < TX_PACKETS
==>
var p: packet_t;
begin
  p := pending[0];
  pending_pop();
  p.kind := READ_RESP;
  tx_push(B, p);
end;

-- properties

function running(): boolean;
begin
  return ends[A].phase = RUNNING & ends[B].phase = RUNNING;
end;

function packet_flits(s: side_t): 0..FLIGHT;
var n: 0..FLIGHT;
begin
  n := 0;
  for i: 0..FLIGHT-1 do
    if is_header(wire[s][i].kind) | wire[s][i].kind = DATA then n := n + 1; end;
  end;
  return n;
end;

function credits_on_wire(s: side_t): 0..FLIGHT * FIFO_DEPTH;
var n: 0..FLIGHT * FIFO_DEPTH;
begin
  n := 0;
  for i: 0..FLIGHT-1 do
    if is_header(wire[s][i].kind) | wire[s][i].kind = IDLE then
      n := n + wire[s][i].credits;
    end;
  end;
  return n;
end;

function grants_on_wire(s: side_t): 0..FLIGHT * MAILBOX_DEPTH;
var n: 0..FLIGHT * MAILBOX_DEPTH;
begin
  n := 0;
  for i: 0..FLIGHT-1 do
    if is_header(wire[s][i].kind) | wire[s][i].kind = IDLE then
      n := n + wire[s][i].doorbells;
    end;
  end;
  return n;
end;

function doorbells_in_flight(s: side_t): 0..TX_PACKETS + FLIGHT + FIFO_DEPTH + 1;
var n: 0..TX_PACKETS + FLIGHT + FIFO_DEPTH + 1;
begin
  n := 0;
  for i: 0..TX_PACKETS-1 do
    if i < ends[s].tx_count & ends[s].tx_fifo[i].kind = DOORBELL then n := n + 1; end;
  end;
  for i: 0..FLIGHT-1 do
    if wire[s][i].kind = DOORBELL then n := n + 1; end;
  end;
  if ends[other(s)].rx_keep & ends[other(s)].rx_packet.kind = DOORBELL then n := n + 1; end;
  for i: 0..FIFO_DEPTH-1 do
    if i < ends[other(s)].rx_count & ends[other(s)].rx_fifo[i].kind = DOORBELL then n := n + 1; end;
  end;
  return n;
end;

function received_flits(s: side_t): 0..1 + DATA_FLITS;
begin
  if ends[s].rx_keep then
    return length(ends[s].rx_packet.kind) - ends[s].rx_remaining;
  else
    return 0;
  end;
end;

function current(p: packet_t; t: tag_t): boolean;
begin
  return is_read(p.kind) & p.tag = t & !p.stale;
end;

function copies(t: tag_t): 0..4 * TX_PACKETS + 2 * FLIGHT + 2 * FIFO_DEPTH + READ_TAGS + 2;
var n: 0..4 * TX_PACKETS + 2 * FLIGHT + 2 * FIFO_DEPTH + READ_TAGS + 2;
begin
  n := 0;
  for s: side_t do
    for i: 0..TX_PACKETS-1 do
      if i < ends[s].tx_count & current(ends[s].tx_fifo[i], t) then n := n + 1; end;
    end;
    for i: 0..FLIGHT-1 do
      if is_read(wire[s][i].kind) & wire[s][i].tag = t & !wire[s][i].stale then n := n + 1; end;
    end;
    if ends[s].rx_keep & current(ends[s].rx_packet, t) then n := n + 1; end;
    for i: 0..FIFO_DEPTH-1 do
      if i < ends[s].rx_count & current(ends[s].rx_fifo[i], t) then n := n + 1; end;
    end;
  end;
  for i: 0..READ_TAGS-1 do
    if i < pending_count & current(pending[i], t) then n := n + 1; end;
  end;
  return n;
end;

invariant "flit credits are conserved"
  running() ->
  forall s: side_t do
    ends[s].credits + ends[s].credits_received + ends[s].tx_remaining + packet_flits(s)
    + received_flits(other(s)) + rx_flits(other(s)) + ends[other(s)].credits_freed
    + credits_on_wire(other(s)) = FIFO_DEPTH
  end;

invariant "doorbell credits are conserved"
  running() ->
  forall s: side_t do
    ends[s].doorbell_credits + ends[s].doorbells_received + doorbells_in_flight(s)
    + ends[other(s)].mailbox + ends[other(s)].doorbells_freed
    + grants_on_wire(other(s)) = MAILBOX_DEPTH
  end;

invariant "each outstanding read has one request or response"
  running() ->
  forall t: tag_t do
    copies(t) = (outstanding[t] ? 1 : 0)
  end;

function writes_on_way(): 0..TX_PACKETS + FLIGHT + FIFO_DEPTH + 2;
var n: 0..TX_PACKETS + FLIGHT + FIFO_DEPTH + 2;
begin
  n := 0;
  if far_dropped_write then n := n + 1; end;
  for i: 0..TX_PACKETS-1 do
    if i < ends[A].tx_count & live(ends[A].tx_fifo[i], WRITE) then n := n + 1; end;
  end;
  for i: 0..FLIGHT-1 do
    if live_flit(wire[A][i], WRITE) then n := n + 1; end;
  end;
  if ends[B].rx_active & ends[B].rx_keep & live(ends[B].rx_packet, WRITE) then n := n + 1; end;
  for i: 0..FIFO_DEPTH-1 do
    if i < ends[B].rx_count & live(ends[B].rx_fifo[i], WRITE) then n := n + 1; end;
  end;
  return n;
end;

invariant "every write is applied or counted as dropped exactly once"
  writes_open = writes_on_way();

-- Each doorbell that has left the queue and is not yet in the far mailbox must be on its way, and
-- the next one to leave must come after every one on its way or in the far mailbox.
function doorbells_once_in_order(s: side_t): boolean;
var n: 0..TX_PACKETS + FLIGHT + FIFO_DEPTH + 1;
begin
  n := doorbells_on_way(s);
  return ends[s].outbound_head <= n
         & ends[s].outbound_head + OUTBOUND_DEPTH - ends[s].outbound_unsent >= n;
end;

invariant "every doorbell reaches the far mailbox once and in order"
  forall s: side_t do
    doorbells_once_in_order(s)
  end;

liveness "link comes up and traffic completes"
  LIVENESS_CHECK = 0
  | running() & pending_count = 0
  & (forall t: tag_t do !outstanding[t] end)
  & (forall s: side_t do
       ends[s].tx_count = 0 & ends[s].tx_remaining = 0 & !ends[s].rx_active
       & ends[s].rx_count = 0 & packet_flits(s) = 0
     end);
