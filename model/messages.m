-- Line scheduler, message-level model: host, block and one channel sequencer

const
  TAGS: 3;
  ENTRIES: 2;
  GROUPS: 2;
  XFERS: 2;
  PLANES: 2;
  CMD_POOL: 2;
  DATA_POOL: 2;
  RETURN_SIZE: 4;
  SEQUENCER_OUT_SIZE: 2;

  -- Line 0 is on plane 0 row 0, line 1 on plane 1 row 0, line 2 on plane 0
  -- row 1, and line 3 is outside the address map.
  OUT_OF_RANGE: 3;

type
  Tag: scalarset(TAGS);
  Line: 0..3;
  Plane: 0..PLANES-1;
  Row: 0..1;
  Entry: scalarset(ENTRIES);
  Group: 1..GROUPS;
  GroupPtr: 0..GROUPS;
  Xfer: scalarset(XFERS);
  Beat: 0..1;

  HostTag: record
    busy: boolean;
    line: Line;
    next_beat: Beat;
  end;

  Request: record
    valid: boolean;
    tag: Tag;
    line: Line;
  end;

  GroupState: enum { G_FREE, G_QUEUED, G_JOINED };

  GroupRecord: record
    state: GroupState;
    plane: Plane;
    row: Row;
  end;

  PlaneQueue: record
    count: 0..GROUPS;
    slot: array [0..GROUPS-1] of Group;
  end;

  EntryRecord: record
    busy: boolean;
    tag: Tag;
    line: Line;
    group: Group;
  end;

  DieState: enum { D_IDLE, D_PAGE, D_ARRAY, D_COLUMN };

  DieRecord: record
    state: DieState;
    joined: array [Plane] of GroupPtr;
    page_due: array [Plane] of boolean;
  end;

  CmdKind: enum { PAGE_READ, COLUMN_READ };

  CmdWord: record
    kind: CmdKind;
    plane: Plane;
    row: Row;
    last: boolean;
    xfer: Xfer;
    line: Line;
  end;

  CmdChannel: record
    count: 0..CMD_POOL;
    slot: array [0..CMD_POOL-1] of CmdWord;
  end;

  DataBeat: record
    xfer: Xfer;
    beat: Beat;
    data: Line;
  end;

  DataChannel: record
    count: 0..DATA_POOL;
    slot: array [0..DATA_POOL-1] of DataBeat;
  end;

  SequencerOutput: record
    count: 0..SEQUENCER_OUT_SIZE;
    slot: array [0..SEQUENCER_OUT_SIZE-1] of DataBeat;
  end;

  SequencerState: enum { S_IDLE, S_ARRAY, S_READY };

  PageRegister: record
    valid: boolean;
    row: Row;
  end;

  XferState: enum { X_FREE, X_ISSUED, X_HALF, X_FULL };

  XferRecord: record
    state: XferState;
    tag: Tag;
    line: Line;
  end;

  ReturnBeat: record
    xfer: Xfer;
    tag: Tag;
    data: Line;
    beat: Beat;
  end;

  ReturnBuffer: record
    count: 0..RETURN_SIZE;
    slot: array [0..RETURN_SIZE-1] of ReturnBeat;
  end;

  ErrorSlot: record
    valid: boolean;
    tag: Tag;
    next_beat: Beat;
  end;

  Completion: record
    valid: boolean;
    tag: Tag;
    data: Line;
    beat: Beat;
    error_flag: boolean;
  end;

  OutputOwner: enum { OUT_FREE, OUT_DATA, OUT_ERROR };

var
  -- host
  host: array [Tag] of HostTag;
  req: Request;

  -- block
  groups: array [Group] of GroupRecord;
  open_group: array [Plane] of GroupPtr;
  plane_queue: array [Plane] of PlaneQueue;
  entries: array [Entry] of EntryRecord;
  die: DieRecord;
  cmd_credits: 0..CMD_POOL;
  xfers: array [Xfer] of XferRecord;
  half_line: record
    valid: boolean;
    xfer: Xfer;
  end;
  return_fifo: ReturnBuffer;
  error_slot: ErrorSlot;
  cpl: Completion;
  cpl_owner: OutputOwner;
  stray_status: boolean;

  -- channels
  cmd: CmdChannel;
  cmd_credit_return: 0..CMD_POOL;
  data: DataChannel;
  data_credit_return: 0..DATA_POOL;

  -- channel sequencer
  sequencer_state: SequencerState;
  page_register: array [Plane] of PageRegister;
  page_address: array [Plane] of PageRegister;
  sequencer_out: SequencerOutput;
  sequencer_credits: 0..DATA_POOL;

-- address map

function PlaneOf(l: Line): Plane;
begin
  if l = 1 then return 1; end;
  return 0;
end;

function RowOf(l: Line): Row;
begin
  if l = 2 then return 1; end;
  return 0;
end;

-- group allocation, lowest index first

function FreeGroup(): GroupPtr;
begin
  for g: Group do
    if groups[g].state = G_FREE then return g; end;
  end;
  return 0;
end;

function OpenMatch(l: Line): GroupPtr;
var g: GroupPtr;
begin
  g := open_group[PlaneOf(l)];
  if g != 0 then
    if groups[g].plane = PlaneOf(l) & groups[g].row = RowOf(l) then
      return g;
    end;
  end;
  return 0;
end;

function GroupHasEntry(g: Group): boolean;
begin
  return exists e: Entry do entries[e].busy & entries[e].group = g end;
end;

function Holders(t: Tag): 0..8;
var n: 0..8;
begin
  n := 0;
  if req.valid & req.tag = t then n := n + 1; end;
  if error_slot.valid & error_slot.tag = t then n := n + 1; end;
  if cpl.valid & cpl.tag = t & cpl.beat = 1 then n := n + 1; end;
  for e: Entry do
    if entries[e].busy & entries[e].tag = t then n := n + 1; end;
  end;
  for x: Xfer do
    if xfers[x].state != X_FREE & xfers[x].tag = t then n := n + 1; end;
  end;
  return n;
end;

-- queues

procedure PushCmd(w: CmdWord);
begin
  if cmd.count = CMD_POOL then error "command channel overrun"; end;
  cmd.slot[cmd.count] := w;
  cmd.count := cmd.count + 1;
end;

procedure PopCmd();
begin
  for i := 1 to CMD_POOL - 1 do
    if i < cmd.count then cmd.slot[i-1] := cmd.slot[i]; end;
  end;
  cmd.count := cmd.count - 1;
  undefine cmd.slot[cmd.count];
end;

procedure PushData(b: DataBeat);
begin
  if data.count = DATA_POOL then error "data channel overrun"; end;
  data.slot[data.count] := b;
  data.count := data.count + 1;
end;

procedure PopData();
begin
  for i := 1 to DATA_POOL - 1 do
    if i < data.count then data.slot[i-1] := data.slot[i]; end;
  end;
  data.count := data.count - 1;
  undefine data.slot[data.count];
end;

procedure PopSequencerOut();
begin
  for i := 1 to SEQUENCER_OUT_SIZE - 1 do
    if i < sequencer_out.count then sequencer_out.slot[i-1] := sequencer_out.slot[i]; end;
  end;
  sequencer_out.count := sequencer_out.count - 1;
  undefine sequencer_out.slot[sequencer_out.count];
end;

procedure PushReturn(b: ReturnBeat);
begin
  if return_fifo.count = RETURN_SIZE then error "return buffer overrun"; end;
  return_fifo.slot[return_fifo.count] := b;
  return_fifo.count := return_fifo.count + 1;
end;

procedure PopReturn();
begin
  for i := 1 to RETURN_SIZE - 1 do
    if i < return_fifo.count then return_fifo.slot[i-1] := return_fifo.slot[i]; end;
  end;
  return_fifo.count := return_fifo.count - 1;
  undefine return_fifo.slot[return_fifo.count];
end;

procedure PushQueue(p: Plane; g: Group);
begin
  if plane_queue[p].count = GROUPS then error "plane queue overrun"; end;
  plane_queue[p].slot[plane_queue[p].count] := g;
  plane_queue[p].count := plane_queue[p].count + 1;
end;

procedure PopQueue(p: Plane);
begin
  for i := 1 to GROUPS - 1 do
    if i < plane_queue[p].count then
      plane_queue[p].slot[i-1] := plane_queue[p].slot[i];
    end;
  end;
  plane_queue[p].count := plane_queue[p].count - 1;
  undefine plane_queue[p].slot[plane_queue[p].count];
end;

procedure JoinGroup(p: Plane);
var g: Group;
begin
  g := plane_queue[p].slot[0];
  PopQueue(p);
  groups[g].state := G_JOINED;
  if open_group[p] = g then open_group[p] := 0; end;
  die.joined[p] := g;
  die.page_due[p] := true;
end;

startstate
begin
  for t: Tag do
    undefine host[t];
    host[t].busy := false;
  end;
  undefine req;
  req.valid := false;

  for g: Group do
    undefine groups[g];
    groups[g].state := G_FREE;
  end;
  for p: Plane do
    open_group[p] := 0;
    undefine plane_queue[p];
    plane_queue[p].count := 0;
  end;
  for e: Entry do
    undefine entries[e];
    entries[e].busy := false;
  end;
  die.state := D_IDLE;
  for p: Plane do
    die.joined[p] := 0;
    die.page_due[p] := false;
  end;
  cmd_credits := CMD_POOL;
  for x: Xfer do
    undefine xfers[x];
    xfers[x].state := X_FREE;
  end;
  undefine half_line;
  half_line.valid := false;
  undefine return_fifo;
  return_fifo.count := 0;
  undefine error_slot;
  error_slot.valid := false;
  undefine cpl;
  cpl.valid := false;
  cpl_owner := OUT_FREE;
  stray_status := false;

  undefine cmd;
  cmd.count := 0;
  cmd_credit_return := 0;
  undefine data;
  data.count := 0;
  data_credit_return := 0;

  sequencer_state := S_IDLE;
  for p: Plane do
    undefine page_register[p];
    page_register[p].valid := false;
    undefine page_address[p];
    page_address[p].valid := false;
  end;
  undefine sequencer_out;
  sequencer_out.count := 0;
  sequencer_credits := DATA_POOL;
end;

-- host

ruleset t: Tag; l: Line do
  rule "host sends request"
    !host[t].busy & !req.valid
  ==>
  begin
    host[t].busy := true;
    host[t].line := l;
    host[t].next_beat := 0;
    req.valid := true;
    req.tag := t;
    req.line := l;
  end;
end;

rule "host takes completion beat"
  cpl.valid
==>
begin
  alias h: host[cpl.tag] do
    if !h.busy then error "completion for a tag with no request"; end;
    if cpl.beat != h.next_beat then error "completion beats out of order"; end;
    if cpl.beat = 0 then
      if exists t: Tag do host[t].busy & host[t].next_beat = 1 end then
        error "beat of another completion between beat 0 and beat 1";
      end;
    end;
    if h.line = OUT_OF_RANGE then
      if !cpl.error_flag then error "out-of-range request completed without error"; end;
    else
      if cpl.error_flag then error "request completed with error"; end;
      if cpl.data != h.line then error "completion carries another request's line"; end;
    end;
    if cpl.beat = 1 then
      undefine h;
      h.busy := false;
    else
      h.next_beat := 1;
    end;
  end;
  undefine cpl;
  cpl.valid := false;
end;

-- block ingress and group table

rule "block takes out-of-range request"
  req.valid & req.line = OUT_OF_RANGE & !error_slot.valid
==>
begin
  error_slot.valid := true;
  error_slot.tag := req.tag;
  error_slot.next_beat := 0;
  undefine req;
  req.valid := false;
end;

ruleset e: Entry do
rule "block merges request"
  req.valid & req.line != OUT_OF_RANGE & !entries[e].busy & OpenMatch(req.line) != 0
==>
begin
  entries[e].busy := true;
  entries[e].tag := req.tag;
  entries[e].line := req.line;
  entries[e].group := OpenMatch(req.line);
  undefine req;
  req.valid := false;
end;

rule "block opens group"
  req.valid & req.line != OUT_OF_RANGE & !entries[e].busy & OpenMatch(req.line) = 0
  & FreeGroup() != 0
==>
var g: Group; p: Plane;
begin
  g := FreeGroup();
  p := PlaneOf(req.line);
  groups[g].state := G_QUEUED;
  groups[g].plane := p;
  groups[g].row := RowOf(req.line);
  open_group[p] := g;
  PushQueue(p, g);
  entries[e].busy := true;
  entries[e].tag := req.tag;
  entries[e].line := req.line;
  entries[e].group := g;
  undefine req;
  req.valid := false;
end;
end;

-- picker, with any plane as the lead

ruleset p: Plane do
  rule "picker issues die"
    die.state = D_IDLE & plane_queue[p].count > 0
  ==>
  var row: Row;
  begin
    row := groups[plane_queue[p].slot[0]].row;
    JoinGroup(p);
    for q: Plane do
      if q != p & plane_queue[q].count > 0 then
        if groups[plane_queue[q].slot[0]].row = row then JoinGroup(q); end;
      end;
    end;
    die.state := D_PAGE;
  end;
end;

-- page read words, the last one confirms the multi-plane read

ruleset p: Plane do
  rule "block sends page read"
    die.state = D_PAGE & die.page_due[p] & cmd_credits > 0
  ==>
  var w: CmdWord;
  begin
    die.page_due[p] := false;
    undefine w;
    w.kind := PAGE_READ;
    w.plane := p;
    w.row := groups[die.joined[p]].row;
    w.last := forall q: Plane do !die.page_due[q] end;
    PushCmd(w);
    cmd_credits := cmd_credits - 1;
    if w.last then die.state := D_ARRAY; end;
  end;
end;

rule "array-read timer ends"
  die.state = D_ARRAY
==>
begin
  die.state := D_COLUMN;
end;

-- column sequencer, one entry per column read in any order

ruleset e: Entry; x: Xfer do
  rule "block sends column read"
    die.state = D_COLUMN & entries[e].busy & cmd_credits > 0 & xfers[x].state = X_FREE
    & groups[entries[e].group].state = G_JOINED
  ==>
  var w: CmdWord; g: Group;
  begin
    g := entries[e].group;
    xfers[x].state := X_ISSUED;
    xfers[x].tag := entries[e].tag;
    xfers[x].line := entries[e].line;
    undefine w;
    w.kind := COLUMN_READ;
    w.xfer := x;
    w.line := entries[e].line;
    PushCmd(w);
    cmd_credits := cmd_credits - 1;
    undefine entries[e];
    entries[e].busy := false;

    -- walk done frees the group, last group frees the die
    if !GroupHasEntry(g) then
      die.joined[groups[g].plane] := 0;
      undefine groups[g];
      groups[g].state := G_FREE;
    end;
    if forall q: Plane do die.joined[q] = 0 end then
      die.state := D_IDLE;
    end;
  end;
end;

-- channel sequencer

rule "sequencer takes page read"
  cmd.count > 0 & cmd.slot[0].kind = PAGE_READ
==>
begin
  alias w: cmd.slot[0] do
    if sequencer_state = S_ARRAY then error "page read during an array read"; end;
    page_address[w.plane].valid := true;
    page_address[w.plane].row := w.row;
    if w.last then
      page_register := page_address;
      for p: Plane do
        undefine page_address[p];
        page_address[p].valid := false;
      end;
      sequencer_state := S_ARRAY;
    end;
  end;
  PopCmd();
  cmd_credit_return := cmd_credit_return + 1;
end;

rule "sequencer ends array read"
  sequencer_state = S_ARRAY
==>
begin
  sequencer_state := S_READY;
end;

-- A column read that reaches a die still in its array read waits at the
-- head of the command channel, because the block's timer runs from command
-- issue and can end before the die does.
rule "sequencer takes column read"
  cmd.count > 0 & cmd.slot[0].kind = COLUMN_READ & sequencer_state != S_ARRAY
  & sequencer_out.count = 0
==>
begin
  alias w: cmd.slot[0] do
    if sequencer_state != S_READY then error "column read with no page read"; end;
    if !page_register[PlaneOf(w.line)].valid then
      error "column read to a plane that was not read";
    end;
    if page_register[PlaneOf(w.line)].row != RowOf(w.line) then
      error "column read outside the page register";
    end;
    for b: Beat do
      sequencer_out.slot[b].xfer := w.xfer;
      sequencer_out.slot[b].beat := b;
      sequencer_out.slot[b].data := w.line;
    end;
    sequencer_out.count := 2;
  end;
  PopCmd();
  cmd_credit_return := cmd_credit_return + 1;
end;

rule "sequencer sends data beat"
  sequencer_out.count > 0 & sequencer_credits > 0
==>
begin
  PushData(sequencer_out.slot[0]);
  PopSequencerOut();
  sequencer_credits := sequencer_credits - 1;
end;

-- credit returns

rule "command credit arrives"
  cmd_credit_return > 0
==>
begin
  cmd_credit_return := cmd_credit_return - 1;
  cmd_credits := cmd_credits + 1;
end;

rule "data credit arrives"
  data_credit_return > 0
==>
begin
  data_credit_return := data_credit_return - 1;
  sequencer_credits := sequencer_credits + 1;
end;

-- return path

rule "block takes data beat"
  data.count > 0
==>
var r: ReturnBeat;
begin
  alias b: data.slot[0]; x: xfers[data.slot[0].xfer] do
    switch x.state
    case X_FREE:
      error "sequencer beat for a transfer id that is not outstanding";
    case X_ISSUED:
      if b.beat != 0 then error "beat 1 before beat 0"; end;
      if half_line.valid then error "beat of another line inside a beat pair"; end;
      x.state := X_HALF;
      half_line.valid := true;
      half_line.xfer := b.xfer;
    case X_HALF:
      if b.beat != 1 then error "beat 0 twice"; end;
      if !half_line.valid then error "beat 1 without its beat 0"; end;
      if half_line.xfer != b.xfer then error "beat 1 without its beat 0"; end;
      x.state := X_FULL;
      undefine half_line;
      half_line.valid := false;
    case X_FULL:
      error "third beat for a transfer id";
    end;
    r.xfer := b.xfer;
    r.tag := x.tag;
    r.data := b.data;
    r.beat := b.beat;
    PushReturn(r);
  end;
  PopData();
  data_credit_return := data_credit_return + 1;
end;

-- A stray beat is dropped on arrival and still returns its data credit.
-- It is injected straight at an empty input buffer, because the transfer id
-- could be reissued while the beat waits behind others.
ruleset x: Xfer; b: Beat do
  rule "stray data beat arrives"
    xfers[x].state = X_FREE & sequencer_credits > 0 & data.count = 0
  ==>
  begin
    sequencer_credits := sequencer_credits - 1;
    stray_status := true;
    data_credit_return := data_credit_return + 1;
  end;
end;

-- completion output, switched only between lines

rule "return path drives data beat"
  return_fifo.count > 0 & !cpl.valid & cpl_owner != OUT_ERROR
==>
begin
  alias r: return_fifo.slot[0] do
    cpl.valid := true;
    cpl.tag := r.tag;
    cpl.data := r.data;
    cpl.beat := r.beat;
    cpl.error_flag := false;
    if r.beat = 0 then
      cpl_owner := OUT_DATA;
    else
      cpl_owner := OUT_FREE;
      undefine xfers[r.xfer];
      xfers[r.xfer].state := X_FREE;
    end;
  end;
  PopReturn();
end;

rule "return path drives error beat"
  error_slot.valid & !cpl.valid & cpl_owner != OUT_DATA
==>
begin
  cpl.valid := true;
  cpl.tag := error_slot.tag;
  undefine cpl.data;
  cpl.beat := error_slot.next_beat;
  cpl.error_flag := true;
  if error_slot.next_beat = 0 then
    error_slot.next_beat := 1;
    cpl_owner := OUT_ERROR;
  else
    undefine error_slot;
    error_slot.valid := false;
    cpl_owner := OUT_FREE;
  end;
end;

-- ownership

invariant "group held by its own die-plane only"
  forall g: Group do
    groups[g].state = G_FREE
    -> (forall p: Plane do
          open_group[p] != g & die.joined[p] != g
          & forall i: 0..GROUPS-1 do
              i < plane_queue[p].count -> plane_queue[p].slot[i] != g
            end
        end)
  end;

invariant "group listed exactly once, on its own plane"
  forall g: Group do
    groups[g].state != G_FREE
    -> (forall p: Plane do
          (open_group[p] = g -> groups[g].plane = p & groups[g].state = G_QUEUED)
          & (die.joined[p] = g -> groups[g].plane = p & groups[g].state = G_JOINED)
          & (forall i: 0..GROUPS-1 do
               i < plane_queue[p].count & plane_queue[p].slot[i] = g
               -> groups[g].plane = p & groups[g].state = G_QUEUED
             end)
        end)
       & (groups[g].state = G_QUEUED
          -> exists i: 0..GROUPS-1 do
               i < plane_queue[groups[g].plane].count
               & plane_queue[groups[g].plane].slot[i] = g
             end)
       & (groups[g].state = G_JOINED -> die.joined[groups[g].plane] = g)
  end;

invariant "plane queue holds no group twice"
  forall p: Plane do
    forall i: 0..GROUPS-1 do
      forall j: 0..GROUPS-1 do
        i < j & j < plane_queue[p].count
        -> plane_queue[p].slot[i] != plane_queue[p].slot[j]
      end
    end
  end;

invariant "entry belongs to a group of its own page"
  forall e: Entry do
    entries[e].busy
    -> groups[entries[e].group].state != G_FREE
       & groups[entries[e].group].plane = PlaneOf(entries[e].line)
       & groups[entries[e].group].row = RowOf(entries[e].line)
  end;

invariant "transfer id held by one line"
  forall x: Xfer do
    (forall i: 0..CMD_POOL-1 do
       i < cmd.count & cmd.slot[i].kind = COLUMN_READ & cmd.slot[i].xfer = x
       -> xfers[x].state = X_ISSUED & cmd.slot[i].line = xfers[x].line
     end)
    & (forall i: 0..SEQUENCER_OUT_SIZE-1 do
         i < sequencer_out.count & sequencer_out.slot[i].xfer = x
         -> xfers[x].state != X_FREE & sequencer_out.slot[i].data = xfers[x].line
       end)
    & (forall i: 0..DATA_POOL-1 do
         i < data.count & data.slot[i].xfer = x
         -> xfers[x].state != X_FREE & data.slot[i].data = xfers[x].line
       end)
    & (forall i: 0..RETURN_SIZE-1 do
         i < return_fifo.count & return_fifo.slot[i].xfer = x
         -> xfers[x].state != X_FREE & return_fifo.slot[i].data = xfers[x].line
       end)
  end;

-- data

invariant "tables carry their request's tag and line"
  (forall e: Entry do
     entries[e].busy -> host[entries[e].tag].busy & host[entries[e].tag].line = entries[e].line
   end)
  & (forall x: Xfer do
       xfers[x].state != X_FREE -> host[xfers[x].tag].busy & host[xfers[x].tag].line = xfers[x].line
     end)
  & (error_slot.valid -> host[error_slot.tag].busy & host[error_slot.tag].line = OUT_OF_RANGE);

-- order and exactly one completion

invariant "every outstanding request is held exactly once"
  forall t: Tag do
    Holders(t) = (host[t].busy ? 1 : 0)
  end;

-- credits

invariant "command credits conserved"
  cmd_credits + cmd.count + cmd_credit_return = CMD_POOL;

invariant "data credits conserved"
  sequencer_credits + data.count + data_credit_return = DATA_POOL;

-- progress

liveness "every outstanding request can complete"
  forall t: Tag do !host[t].busy end;

-- reached cases

cover "two requests for one line in one group"
  exists e: Entry do
    exists f: Entry do
      e != f & entries[e].busy & entries[f].busy
      & entries[e].line = entries[f].line & entries[e].group = entries[f].group
    end
  end;

cover "two groups queued on one plane"
  plane_queue[0].count = GROUPS;

cover "multi-plane read"
  die.joined[0] != 0 & die.joined[1] != 0;

cover "request waits for a free entry"
  req.valid & req.line != OUT_OF_RANGE & forall e: Entry do entries[e].busy end;

cover "request waits for a free group"
  req.valid & req.line != OUT_OF_RANGE & OpenMatch(req.line) = 0 & FreeGroup() = 0;

cover "column read waits for the array read"
  cmd.count > 0 & cmd.slot[0].kind = COLUMN_READ & sequencer_state = S_ARRAY;

cover "walk waits for a transfer id"
  die.state = D_COLUMN & forall x: Xfer do xfers[x].state != X_FREE end;

cover "stray beat can arrive inside a beat pair"
  half_line.valid & data.count = 0 & sequencer_credits > 0
  & exists x: Xfer do xfers[x].state = X_FREE end;

cover "error completion waits for a data line"
  error_slot.valid & cpl_owner = OUT_DATA;

cover "data line waits for an error completion"
  return_fifo.count > 0 & cpl_owner = OUT_ERROR;
