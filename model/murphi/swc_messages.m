-- ============================================================================
-- swc_messages.m
-- Messages between ports, scoreboard and refill
-- ============================================================================

const
  NUM_PORTS     : 2;
  NUM_SLOTS     : 2;
  NUM_PICS      : 2;
  NUM_TX        : 2;
  QUEUE_DEPTH   : 2;
  MAX_DESCS     : 4;
  NUM_EPOCHS    : 2;
  MAX_BURSTS    : 2;
  NOC_RESETS    : 2;
  SWC_RESETS    : 0;

  -- Scenario and variant switches
  SCENARIO      : 3;
  ONE_BIT_EPOCH : false;
  WAIT_FOR_ACK  : true;
  KEEP_COUNTS   : false;

  -- Descriptor codes of the core programs
  B0 : 0;
  B1 : 1;
  P00 : 2;
  P01 : 3;
  P10 : 4;
  P11 : 5;
  NONE : 6;

  -- Port reset and picture rebase
  CORE_RESETS    : 0;
  RESET_RELEASED : true;
  REBASES        : 0;
  TAG_CHECK      : true;

  -- Release 1.2 resets and grant
  RESET_KEEPS_VALID   : false;
  RESET_FINISHES_FILL : false;
  GRANT_WAITS_RESET   : false;

  -- A FILLING column named with another tile keeps its tag to the fill end
  RETAG_AT_FILL_END   : false;

type
  port_t   : 0..NUM_PORTS-1;
  slot_t   : 0..NUM_SLOTS-1;
  pic_t    : 0..NUM_PICS-1;
  tx_t     : 0..NUM_TX-1;
  column_t : 0..1;
  strip_t  : 0..NUM_TX;
  epoch_t  : 0..NUM_EPOCHS-1;
  burst_t  : 0..MAX_BURSTS;
  count_t  : 0..QUEUE_DEPTH;
  sent_t   : 0..MAX_DESCS;
  code_t   : 0..NONE;
  gen_t    : 0..REBASES;

  tile_t : record
    pic   : pic_t;
    strip : strip_t;
  end;

  kind_t  : enum { BLOCK, POSITION };
  state_t : enum { EMPTY, QUEUED, FILLING, VALID, FAILED };

  desc_t : record
    kind      : kind_t;
    column    : column_t;
    pic       : pic_t;
    tx        : tx_t;
    has_area  : boolean;
    expect    : tile_t;
  end;

  slot_rec_t : record
    tag      : tile_t;
    state    : state_t;
    word     : tile_t;
    word_gen : gen_t;
    requeue  : boolean;
  end;

  port_rec_t : record
    -- Core and front half
    in_reset   : boolean;
    restarted  : boolean;
    queue      : array [0..QUEUE_DEPTH-1] of desc_t;
    count      : count_t;
    sent       : sent_t;
    given      : boolean;
    given_pic  : pic_t;
    given_tx   : tx_t;

    -- Back half
    held       : boolean;
    pic        : pic_t;
    tx         : tx_t;
    toggle     : boolean;
    read_busy  : boolean;
    read_slot  : slot_t;
    read_tile  : tile_t;

    -- Position message to the scoreboard
    message    : boolean;
    msg_pic    : pic_t;
    msg_tx     : tx_t;
    msg_toggle : boolean;

    -- Status register of the scoreboard view
    view_valid  : array [column_t] of boolean;
    view_failed : array [column_t] of boolean;
    view_ack    : boolean;
  end;

  sb_rec_t : record
    held  : boolean;
    pic   : pic_t;
    tx    : tx_t;
    ack   : boolean;
    slots : array [slot_t] of slot_rec_t;
  end;

  burst_rec_t : record
    epoch : epoch_t;
    tile  : tile_t;
    gen   : gen_t;
    stale : boolean;
  end;

var
  ports        : array [port_t] of port_rec_t;
  sb           : array [port_t] of sb_rec_t;

  -- Refill engine
  fetch_active : boolean;
  fetch_issued : boolean;
  fetch_port   : port_t;
  fetch_slot   : slot_t;
  fetch_tile   : tile_t;
  fetch_gen    : gen_t;
  next_port    : port_t;

  -- AXI master and slave
  epoch        : epoch_t;
  epoch_ready  : boolean;
  outstanding  : array [epoch_t] of burst_t;
  bursts       : array [0..MAX_BURSTS-1] of burst_rec_t;
  burst_count  : burst_t;

  noc_resets   : 0..NOC_RESETS;
  swc_resets   : 0..SWC_RESETS;
  core_resets  : 0..CORE_RESETS;

  -- Picture generation, one step for every PIC_BASE rewrite
  gen          : array [pic_t] of gen_t;
  rebases      : 0..REBASES;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function slot_of(strip : strip_t) : slot_t;
begin
  return strip % NUM_SLOTS;
end;

-- Core programs: 1 wavefront with aliased rows, 2 position change with
-- reads queued, 3 two resets of the refill path with a burst outstanding,
-- 4 rst_swc_n in mid-refill and mid-block, 5 positions back to back,
-- 6 port reset beside a moving port, 7 a core moved off a picture and back.
-- A core that was reset runs its second program.
function program(p : port_t; i : sent_t; restarted : boolean) : code_t;
var code : array [0..MAX_DESCS-1] of code_t;
begin
  for j := 0 to MAX_DESCS - 1 do code[j] := NONE; end;
  if SCENARIO = 6 & restarted then
    if p = 0 then code[0] := P00; code[1] := B0; code[2] := B1;
    else          code[0] := P10; code[1] := B1; end;
  elsif SCENARIO = 6 then
    if p = 0 then code[0] := P00; code[1] := B0; code[2] := B1;
    else          code[0] := P10; code[1] := B0; code[2] := P11; code[3] := B1; end;
  elsif SCENARIO = 7 then
    if p = 0 then code[0] := P00; code[1] := P10; code[2] := P00; code[3] := B1;
    else          code[0] := P11; code[1] := B0; end;
  elsif SCENARIO = 1 then
    if p = 0 then code[0] := P00; code[1] := B1; code[2] := P01; code[3] := B0;
    else          code[0] := P00; code[1] := B1; code[2] := P01; code[3] := B1; end;
  elsif SCENARIO = 2 then
    if p = 0 then code[0] := P00; code[1] := B0; code[2] := P11; code[3] := B1;
    else          code[0] := P01; code[1] := B0; end;
  elsif SCENARIO = 3 then
    if p = 0 then code[0] := P00; code[1] := B0; code[2] := B1;
    else          code[0] := P11; code[1] := B1; end;
  elsif SCENARIO = 4 then
    if p = 0 then code[0] := P00; code[1] := B0; code[2] := B1;
    else          code[0] := P01; code[1] := B1; end;
  else
    if p = 0 then code[0] := P00; code[1] := P01; code[2] := P00; code[3] := B0;
    else          code[0] := P10; end;
  end;
  if i < MAX_DESCS then return code[i]; else return NONE; end;
end;

procedure pop(p : port_t);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    ports[p].queue[i] := ports[p].queue[i + 1];
  end;
  undefine ports[p].queue[QUEUE_DEPTH - 1];
  ports[p].count := ports[p].count - 1;
end;

procedure clear_view(p : port_t);
begin
  for k : column_t do
    ports[p].view_valid[k] := false;
    ports[p].view_failed[k] := false;
  end;
  ports[p].view_ack := false;
end;

-- Epoch move on any reset of the refill path: counted version takes a
-- value without outstanding bursts, or waits until one drains.
procedure move_epoch();
begin
  for i := 0 to MAX_BURSTS - 1 do
    if i < burst_count then
      bursts[i].stale := true;
    end;
  end;
  if ONE_BIT_EPOCH then
    epoch := (epoch + 1) % NUM_EPOCHS;
    epoch_ready := true;
  else
    epoch_ready := false;
    if outstanding[(epoch + 1) % NUM_EPOCHS] = 0 then
      epoch := (epoch + 1) % NUM_EPOCHS;
      epoch_ready := true;
    elsif outstanding[epoch] = 0 then
      epoch_ready := true;
    end;
  end;
end;

procedure empty_slot(p : port_t; s : slot_t);
begin
  sb[p].slots[s].state := EMPTY;
  sb[p].slots[s].requeue := false;
  undefine sb[p].slots[s].tag;
  undefine sb[p].slots[s].word;
  undefine sb[p].slots[s].word_gen;
end;

procedure end_fetch();
begin
  fetch_active := false;
  fetch_issued := false;
  undefine fetch_port;
  undefine fetch_slot;
  undefine fetch_tile;
  undefine fetch_gen;
end;

-- A fetch stopped by a reset of the refill path queues its column again
-- while the port holds a position. A column that was emptied or retagged
-- under the fetch stays as it is.
procedure abort_fetch();
begin
  if fetch_active then
    if sb[fetch_port].slots[fetch_slot].state = FILLING then
      if sb[fetch_port].held then
        sb[fetch_port].slots[fetch_slot].state := QUEUED;
      else
        empty_slot(fetch_port, fetch_slot);
      end;
    end;
  end;
  end_fetch();
end;

-- Area update in the scoreboard. A FILLING slot named with another tile is
-- retagged and queued at once, and its running fetch no longer fills it.
procedure apply_position(p : port_t);
var tile : tile_t;
begin
  for k : column_t do
    tile.pic := sb[p].pic;
    tile.strip := sb[p].tx + k;
    alias slot : sb[p].slots[slot_of(tile.strip)] do
      if RETAG_AT_FILL_END & slot.state = FILLING then
        slot.requeue := !(slot.tag = tile);
      elsif slot.state = EMPTY | slot.state = FAILED | !(slot.tag = tile) then
        assert !(ports[p].read_busy & ports[p].read_slot = slot_of(tile.strip))
          "column retagged with a read in flight";
        slot.tag := tile;
        slot.state := QUEUED;
        undefine slot.word;
        undefine slot.word_gen;
      end;
    end;
  end;
end;

-- rst_coreN_n at the scoreboard. Release 1.2 kept VALID and FAILED columns
-- with their tags and let a FILLING column finish.
procedure reset_columns(p : port_t);
begin
  for s : slot_t do
    alias slot : sb[p].slots[s] do
      if !(RESET_KEEPS_VALID & (slot.state = VALID | slot.state = FAILED)) &
         !(RESET_FINISHES_FILL & slot.state = FILLING) then
        empty_slot(p, s);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core: descriptors
-- ----------------------------------------------------------------------------
ruleset p : port_t do
  rule "core sends descriptor"
    !ports[p].in_reset & ports[p].count < QUEUE_DEPTH &
    program(p, ports[p].sent, ports[p].restarted) != NONE
  ==>
  var code : code_t;
  begin
    code := program(p, ports[p].sent, ports[p].restarted);
    alias d : ports[p].queue[ports[p].count] do
      if code <= B1 then
        d.kind := BLOCK;
        d.column := code;
        undefine d.pic;
        undefine d.tx;
        d.has_area := ports[p].given;
        if ports[p].given then
          d.expect.pic := ports[p].given_pic;
          d.expect.strip := ports[p].given_tx + code;
        else
          undefine d.expect;
        end;
      else
        d.kind := POSITION;
        d.pic := (code - P00) / 2;
        d.tx := (code - P00) % 2;
        undefine d.column;
        d.has_area := false;
        undefine d.expect;
        ports[p].given := true;
        ports[p].given_pic := d.pic;
        ports[p].given_tx := d.tx;
      end;
    end;
    ports[p].count := ports[p].count + 1;
    ports[p].sent := ports[p].sent + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Port back half
-- ----------------------------------------------------------------------------
ruleset p : port_t do
  rule "port sends position"
    ports[p].count > 0 & ports[p].queue[0].kind = POSITION &
    !ports[p].read_busy & !ports[p].message &
    (!WAIT_FOR_ACK | !ports[p].held | ports[p].view_ack = ports[p].toggle)
  ==>
  begin
    ports[p].toggle := !ports[p].toggle;
    ports[p].held := true;
    ports[p].pic := ports[p].queue[0].pic;
    ports[p].tx := ports[p].queue[0].tx;
    ports[p].message := true;
    ports[p].msg_pic := ports[p].pic;
    ports[p].msg_tx := ports[p].tx;
    ports[p].msg_toggle := ports[p].toggle;
    pop(p);
  end;

  rule "port answers block without position"
    ports[p].count > 0 & ports[p].queue[0].kind = BLOCK & !ports[p].held
  ==>
  begin
    assert !ports[p].queue[0].has_area "error beat for a block after a position";
    pop(p);
  end;

  rule "port answers block on failed column"
    ports[p].count > 0 & ports[p].queue[0].kind = BLOCK & ports[p].held &
    !ports[p].read_busy & ports[p].view_ack = ports[p].toggle &
    ports[p].view_failed[ports[p].queue[0].column]
  ==>
  begin
    pop(p);
  end;

  rule "port issues read"
    ports[p].count > 0 & ports[p].queue[0].kind = BLOCK & ports[p].held &
    !ports[p].read_busy & ports[p].view_ack = ports[p].toggle &
    ports[p].view_valid[ports[p].queue[0].column]
  ==>
  var tile : tile_t;
  begin
    tile.pic := ports[p].pic;
    tile.strip := ports[p].tx + ports[p].queue[0].column;
    assert sb[p].held & sb[p].pic = ports[p].pic & sb[p].tx = ports[p].tx
      "read outside the current area";
    assert sb[p].slots[slot_of(tile.strip)].state = VALID &
           sb[p].slots[slot_of(tile.strip)].tag = tile
      "read of a column that is not valid";
    ports[p].read_busy := true;
    ports[p].read_slot := slot_of(tile.strip);
    ports[p].read_tile := tile;
  end;

  rule "bank returns read"
    ports[p].read_busy
  ==>
  begin
    assert ports[p].count > 0 & ports[p].queue[0].kind = BLOCK "response without block";
    assert sb[p].slots[ports[p].read_slot].word = ports[p].read_tile
      "read returns data of another tile";
    assert ports[p].queue[0].has_area & ports[p].queue[0].expect = ports[p].read_tile
      "block served from another area than the core named";
    assert sb[p].slots[ports[p].read_slot].word_gen = gen[ports[p].read_tile.pic]
      "block returns a sample of a retired picture";
    ports[p].read_busy := false;
    undefine ports[p].read_slot;
    undefine ports[p].read_tile;
    pop(p);
  end;
end;

-- ----------------------------------------------------------------------------
-- Scoreboard
-- ----------------------------------------------------------------------------
ruleset p : port_t do
  rule "scoreboard takes position"
    ports[p].message
  ==>
  begin
    sb[p].held := true;
    sb[p].pic := ports[p].msg_pic;
    sb[p].tx := ports[p].msg_tx;
    sb[p].ack := ports[p].msg_toggle;
    ports[p].message := false;
    undefine ports[p].msg_pic;
    undefine ports[p].msg_tx;
    undefine ports[p].msg_toggle;
    apply_position(p);
  end;

  rule "scoreboard status reaches port"
    sb[p].held
  ==>
  var tile : tile_t;
  begin
    for k : column_t do
      tile.pic := sb[p].pic;
      tile.strip := sb[p].tx + k;
      ports[p].view_valid[k] := sb[p].slots[slot_of(tile.strip)].tag = tile &
                                sb[p].slots[slot_of(tile.strip)].state = VALID;
      ports[p].view_failed[k] := sb[p].slots[slot_of(tile.strip)].tag = tile &
                                 sb[p].slots[slot_of(tile.strip)].state = FAILED;
    end;
    ports[p].view_ack := sb[p].ack;
  end;
end;

-- ----------------------------------------------------------------------------
-- Refill
-- ----------------------------------------------------------------------------
-- Release 1.2 held the grant while any port was in reset
function grant_open() : boolean;
begin
  return !GRANT_WAITS_RESET | forall i : port_t do !ports[i].in_reset end;
end;

ruleset s : slot_t do
  rule "refill starts column"
    !fetch_active & grant_open() &
    exists i : port_t do
      i = next_port & sb[i].slots[s].state = QUEUED &
      forall j : slot_t do j < s -> sb[i].slots[j].state != QUEUED end
    end
  ==>
  begin
    fetch_active := true;
    fetch_issued := false;
    fetch_port := next_port;
    fetch_slot := s;
    fetch_tile := sb[next_port].slots[s].tag;
    fetch_gen := gen[fetch_tile.pic];
    sb[next_port].slots[s].state := FILLING;
    next_port := (next_port + 1) % NUM_PORTS;
  end;
end;

rule "refill skips port without queued column"
  !fetch_active & grant_open() &
  (forall s : slot_t do sb[next_port].slots[s].state != QUEUED end) &
  (exists i : port_t do exists s : slot_t do sb[i].slots[s].state = QUEUED end end)
==>
begin
  next_port := (next_port + 1) % NUM_PORTS;
end;

rule "master issues burst"
  fetch_active & !fetch_issued & epoch_ready & burst_count < MAX_BURSTS
==>
begin
  bursts[burst_count].epoch := epoch;
  bursts[burst_count].tile := fetch_tile;
  bursts[burst_count].gen := fetch_gen;
  bursts[burst_count].stale := false;
  burst_count := burst_count + 1;
  if !ONE_BIT_EPOCH then
    outstanding[epoch] := outstanding[epoch] + 1;
  end;
  fetch_issued := true;
end;

rule "master finds free epoch"
  !epoch_ready & exists e : epoch_t do outstanding[e] = 0 end
==>
begin
  if outstanding[(epoch + 1) % NUM_EPOCHS] = 0 then
    epoch := (epoch + 1) % NUM_EPOCHS;
  end;
  epoch_ready := true;
end;

ruleset failed : boolean do
  rule "slave returns beat"
    burst_count > 0
  ==>
  var beat : burst_rec_t;
  begin
    beat := bursts[0];
    for i := 0 to MAX_BURSTS - 2 do
      bursts[i] := bursts[i + 1];
    end;
    undefine bursts[MAX_BURSTS - 1];
    burst_count := burst_count - 1;
    if !ONE_BIT_EPOCH then
      outstanding[beat.epoch] := outstanding[beat.epoch] - 1;
    end;

    if epoch_ready & beat.epoch = epoch then
      if !(fetch_active & fetch_issued) then
        error "beat of the current epoch with no fetch";
      end;
      assert !beat.stale "beat of a burst from before the reset stored";
      assert !(ports[fetch_port].read_busy & ports[fetch_port].read_slot = fetch_slot)
        "column written with a read in flight";
      alias slot : sb[fetch_port].slots[fetch_slot] do
        if slot.state = FILLING then
          assert slot.tag = fetch_tile "fill of a column not filling";
          slot.word := beat.tile;
          slot.word_gen := beat.gen;
          if failed then
            slot.state := FAILED;
          else
            slot.state := VALID;
          end;
          if slot.requeue then
            slot.requeue := false;
            slot.tag.pic := sb[fetch_port].pic;
            slot.tag.strip := sb[fetch_port].tx;
            if slot_of(sb[fetch_port].tx) != fetch_slot then
              slot.tag.strip := sb[fetch_port].tx + 1;
            end;
            slot.state := QUEUED;
            undefine slot.word;
            undefine slot.word_gen;
          end;
        else
          -- Column emptied or retagged under the fetch. Its rows are written
          -- but no block reads them before a later fetch fills the column,
          -- so the model keeps no word for them.
          assert slot.state = EMPTY | slot.state = QUEUED
            "fetch of an emptied column ends in a column in use";
        end;
      end;
      end_fetch();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets, each as a pulse of at least the minimum length
-- ----------------------------------------------------------------------------
-- The interconnect port is reset with rst_noc_n and drops every burst, so
-- the master clears its counts and its epoch. The variant that keeps the
-- counts leaks one for every burst dropped.
rule "rst_noc_n pulse"
  noc_resets < NOC_RESETS
==>
begin
  noc_resets := noc_resets + 1;
  abort_fetch();
  for i := 0 to MAX_BURSTS - 1 do
    undefine bursts[i];
  end;
  burst_count := 0;
  if KEEP_COUNTS then
    move_epoch();
  else
    for e : epoch_t do
      outstanding[e] := 0;
    end;
    epoch := 0;
    epoch_ready := true;
  end;
end;

rule "rst_swc_n pulse"
  swc_resets < SWC_RESETS
==>
var keep : desc_t;
begin
  swc_resets := swc_resets + 1;
  abort_fetch();
  move_epoch();
  next_port := 0;
  for p : port_t do
    -- Scoreboard empties every column
    sb[p].held := false;
    undefine sb[p].pic;
    undefine sb[p].tx;
    sb[p].ack := false;
    for s : slot_t do
      empty_slot(p, s);
    end;

    -- Back half drops reads and its position
    ports[p].held := false;
    undefine ports[p].pic;
    undefine ports[p].tx;
    ports[p].toggle := false;
    ports[p].read_busy := false;
    undefine ports[p].read_slot;
    undefine ports[p].read_tile;
    ports[p].message := false;
    undefine ports[p].msg_pic;
    undefine ports[p].msg_tx;
    undefine ports[p].msg_toggle;
    clear_view(p);

    -- Front half ends every accepted block with an error beat and gives
    -- the last position again
    for i := 0 to QUEUE_DEPTH - 1 do
      undefine ports[p].queue[i];
    end;
    ports[p].count := 0;
    if ports[p].given then
      keep.kind := POSITION;
      keep.pic := ports[p].given_pic;
      keep.tx := ports[p].given_tx;
      undefine keep.column;
      keep.has_area := false;
      undefine keep.expect;
      ports[p].queue[0] := keep;
      ports[p].count := 1;
    end;
  end;
end;

-- rst_coreN_n is a level that may be held for any time. It resets the core
-- with its port, so the core runs its second program after the release.
-- The scoreboard drops the position, and a position in flight is lost.
ruleset p : port_t do
  rule "rst_coreN_n asserted"
    core_resets < CORE_RESETS & !ports[p].in_reset
  ==>
  begin
    core_resets := core_resets + 1;
    ports[p].in_reset := true;
    ports[p].restarted := true;
    ports[p].sent := 0;

    -- Front half drops every accepted descriptor
    for i := 0 to QUEUE_DEPTH - 1 do
      undefine ports[p].queue[i];
    end;
    ports[p].count := 0;
    ports[p].given := false;
    undefine ports[p].given_pic;
    undefine ports[p].given_tx;

    -- Back half
    ports[p].held := false;
    undefine ports[p].pic;
    undefine ports[p].tx;
    ports[p].toggle := false;
    ports[p].read_busy := false;
    undefine ports[p].read_slot;
    undefine ports[p].read_tile;
    ports[p].message := false;
    undefine ports[p].msg_pic;
    undefine ports[p].msg_tx;
    undefine ports[p].msg_toggle;
    clear_view(p);

    -- Scoreboard
    sb[p].held := false;
    undefine sb[p].pic;
    undefine sb[p].tx;
    sb[p].ack := false;
    reset_columns(p);
  end;

  rule "rst_coreN_n released"
    RESET_RELEASED & ports[p].in_reset
  ==>
  begin
    ports[p].in_reset := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Software
-- ----------------------------------------------------------------------------
-- A position on picture q held at the scoreboard, on its way or queued
function holds_picture(p : port_t; q : pic_t) : boolean;
begin
  return (sb[p].held & sb[p].pic = q) |
         (ports[p].message & ports[p].msg_pic = q) |
         exists i : 0..QUEUE_DEPTH-1 do
           i < ports[p].count & ports[p].queue[i].kind = POSITION & ports[p].queue[i].pic = q
         end;
end;

-- Software rewrites PIC_BASE[q] once no port holds, sends or has queued a
-- position on q. A fetch takes the generation current at its start.
ruleset q : pic_t do
  rule "PIC_BASE rewrite"
    rebases < REBASES &
    forall p : port_t do !holds_picture(p, q) end
  ==>
  begin
    rebases := rebases + 1;
    gen[q] := gen[q] + 1;
  end;
end;

-- The scenario ends in a quiet state; this rule keeps that state from
-- counting as a deadlock.
rule "quiet"
  burst_count = 0 & !fetch_active &
  forall p : port_t do ports[p].count = 0 & !ports[p].message & !ports[p].read_busy end
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for p : port_t do
    ports[p].in_reset := false;
    ports[p].restarted := false;
    for i := 0 to QUEUE_DEPTH - 1 do
      undefine ports[p].queue[i];
    end;
    ports[p].count := 0;
    ports[p].sent := 0;
    ports[p].given := false;
    undefine ports[p].given_pic;
    undefine ports[p].given_tx;
    ports[p].held := false;
    undefine ports[p].pic;
    undefine ports[p].tx;
    ports[p].toggle := false;
    ports[p].read_busy := false;
    undefine ports[p].read_slot;
    undefine ports[p].read_tile;
    ports[p].message := false;
    undefine ports[p].msg_pic;
    undefine ports[p].msg_tx;
    undefine ports[p].msg_toggle;
    clear_view(p);

    sb[p].held := false;
    undefine sb[p].pic;
    undefine sb[p].tx;
    sb[p].ack := false;
    for s : slot_t do
      empty_slot(p, s);
    end;
  end;

  end_fetch();
  next_port := 0;
  epoch := 0;
  epoch_ready := true;
  for e : epoch_t do
    outstanding[e] := 0;
  end;
  for i := 0 to MAX_BURSTS - 1 do
    undefine bursts[i];
  end;
  burst_count := 0;
  noc_resets := 0;
  swc_resets := 0;
  core_resets := 0;
  for q : pic_t do
    gen[q] := 0;
  end;
  rebases := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "valid column holds its tile"
  forall p : port_t do forall s : slot_t do
    sb[p].slots[s].state = VALID -> sb[p].slots[s].word = sb[p].slots[s].tag
  end end;

invariant "one column in fill"
  forall p : port_t do forall s : slot_t do
    sb[p].slots[s].state = FILLING -> fetch_active & fetch_port = p & fetch_slot = s
  end end;

-- Every column that is not EMPTY belongs to the area of its port's held
-- position, which POSITION[N] shows.
invariant "every column carries a tag of its port's position"
  !TAG_CHECK |
  forall p : port_t do forall s : slot_t do
    sb[p].slots[s].state != EMPTY ->
      (sb[p].held & sb[p].slots[s].tag.pic = sb[p].pic &
       (sb[p].slots[s].tag.strip = sb[p].tx | sb[p].slots[s].tag.strip = sb[p].tx + 1))
  end end;

liveness "every accepted descriptor is answered"
  forall p : port_t do ports[p].count = 0 & !ports[p].message end;

liveness "every queued column of a port out of reset is fetched"
  forall p : port_t do forall s : slot_t do
    !ports[p].in_reset -> sb[p].slots[s].state != QUEUED
  end end;
