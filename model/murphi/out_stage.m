-- vaa output stage: port flops, registered stall, two-beat holding, read skid

const
  SKID: 1;
  CREDITS: SKID + 1;
  STAGES: 2;
  SEQS: 8;
  PATIENCE: STAGES + 5;

type
  seq_t: 0 .. SEQS - 1;
  receiver_t: enum { ANY_TIME, WAITS_FOR_VALID };

  item_r: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- staging read, offer to read register
  waiting: boolean;
  address: item_r;
  macro: item_r;
  read_reg: item_r;
  skid: array [0 .. SKID - 1] of item_r;

  -- pipeline registers held by the stall
  pipe: array [1 .. STAGES] of item_r;

  -- output stage and port flops
  held: array [0 .. 1] of seq_t;
  held_count: 0 .. 2;
  tvalid: boolean;
  taken_q: boolean;
  refused_q: boolean;

  -- receiver and checker
  receiver: receiver_t;
  issue_seq: seq_t;
  expect_seq: seq_t;
  quiet: 0 .. PATIENCE;

procedure vacate(var item: item_r);
begin
  undefine item;
  item.valid := false;
end;

procedure load(var item: item_r; seq: seq_t);
begin
  item.valid := true;
  item.seq := seq;
end;

function skid_count(): 0 .. SKID;
var
  n: 0 .. SKID;
begin
  n := 0;
  for i: 0 .. SKID - 1 do
    if skid[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function presented(): seq_t;
begin
  if taken_q then
    return held[1];
  else
    return held[0];
  end;
end;

-- reset, one start state per receiver

ruleset kind: receiver_t do
  startstate "reset"
  begin
    waiting := false;
    vacate(address);
    vacate(macro);
    vacate(read_reg);
    for i: 0 .. SKID - 1 do
      vacate(skid[i]);
    end;
    for i: 1 .. STAGES do
      vacate(pipe[i]);
    end;
    undefine held;
    held_count := 0;
    tvalid := false;
    taken_q := false;
    refused_q := false;
    receiver := kind;
    issue_seq := 0;
    expect_seq := 0;
    quiet := 0;
  end;
end;

-- one clock cycle

ruleset offer: boolean; tready: boolean do
  rule "cycle"
    receiver = WAITS_FOR_VALID -> (tready -> tvalid)
  ==>
  var
    stall: boolean;
    in_front: 0 .. SKID + 3;
    issue: boolean;
    transfer: boolean;
    beat: seq_t;
    front: item_r;
    out: item_r;
    next_count: 0 .. 3;
    n: 0 .. SKID;
  begin
    stall := refused_q;
    in_front := skid_count();
    if address.valid then in_front := in_front + 1; end;
    if macro.valid then in_front := in_front + 1; end;
    if read_reg.valid then in_front := in_front + 1; end;

    -- receiver side of the port
    transfer := tvalid & tready;
    if tvalid then
      beat := presented();
    end;
    if transfer then
      assert "beat skipped or taken twice" beat = expect_seq;
      expect_seq := (expect_seq + 1) % SEQS;
    end;

    -- holdable pipeline and its entry from the skid or read register
    vacate(out);
    vacate(front);
    if !stall then
      out := pipe[STAGES];
      for i := STAGES to 2 by -1 do
        pipe[i] := pipe[i - 1];
      end;
      if skid[0].valid then
        front := skid[0];
        for i: 0 .. SKID - 1 do
          if i + 1 < SKID then
            skid[i] := skid[i + 1];
          else
            vacate(skid[i]);
          end;
        end;
      elsif read_reg.valid then
        front := read_reg;
        vacate(read_reg);
      end;
      pipe[1] := front;
    end;

    -- read register is never held, so a word it cannot pass on goes to the skid
    if macro.valid & read_reg.valid then
      n := skid_count();
      assert "skid overflow, read word lost" n < SKID;
      skid[n] := read_reg;
    end;
    if macro.valid then
      read_reg := macro;
    end;
    macro := address;

    -- staging read issue, held by the stall and limited by credits
    issue := waiting & !stall & in_front < CREDITS;
    vacate(address);
    if issue then
      load(address, issue_seq);
      issue_seq := (issue_seq + 1) % SEQS;
    end;
    waiting := (waiting & !issue) | offer;

    -- output stage holds two beats, the older one leaves a cycle after it is taken
    next_count := held_count;
    if taken_q then
      if held_count = 2 then
        held[0] := held[1];
      else
        undefine held[0];
      end;
      undefine held[1];
      next_count := next_count - 1;
    end;
    if out.valid then
      assert "output stage overflow" next_count < 2;
      held[next_count] := out.seq;
      next_count := next_count + 1;
    end;
    held_count := next_count;

    taken_q := transfer;
    refused_q := tvalid & !tready;
    tvalid := held_count > (transfer ? 1 : 0);

    -- AXI4-Stream hold rule
    if refused_q then
      assert "refused beat dropped or changed"
        tvalid & presented() = beat;
    end;

    -- watchdog, not counting cycles in which the receiver refuses a beat
    if (waiting | issue_seq != expect_seq) & !transfer & !refused_q then
      assert "no beat taken for too long" quiet < PATIENCE;
      quiet := quiet + 1;
    else
      quiet := 0;
    end;

    cover "beat arrives while the presented beat is refused"
      refused_q & held_count = 2;
    cover "read word parked in the skid" skid[0].valid;
    cover "receiver that waits for tvalid takes a beat"
      receiver = WAITS_FOR_VALID & transfer;
  end;
end;

invariant "tvalid exactly when a held beat is not yet taken"
  tvalid = (held_count > (taken_q ? 1 : 0));

liveness "every offered word can leave as a beat"
  !waiting & issue_seq = expect_seq;
