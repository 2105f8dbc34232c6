-- Line scheduler, cycle model of the request pipeline, die tracker and picker

const
  DIES: 2;
  PLANES: 2;
  ROWS: 2;
  GROUPS: 3;
  ENTRIES: 4;

  -- Die 0 has two rows on plane 0 and one on plane 1, die 1 a single page,
  -- which is enough for joins, two groups in one queue and a second die.
  PAGES: 4;

type
  Die: 0..DIES-1;
  Plane: 0..PLANES-1;
  Row: 0..ROWS-1;
  Group: 1..GROUPS;
  GroupPtr: 0..GROUPS;
  Entry: 1..ENTRIES;
  EntryPtr: 0..ENTRIES;
  Arrival: 0..PAGES;
  DieChoice: 0..DIES;
  DieEvent: 0..2*DIES;

  Request: record
    valid: boolean;
    die: Die;
    plane: Plane;
    row: Row;
  end;

  GroupWord: record
    die: Die;
    plane: Plane;
    row: Row;
    head: EntryPtr;
  end;

  LookupStage: record
    valid: boolean;
    die: Die;
    plane: Plane;
    row: Row;
    looked: boolean;
    group: Group;
    word: GroupWord;
  end;

  UpdateStage: record
    valid: boolean;
    die: Die;
    plane: Plane;
    row: Row;
    merge: boolean;
    group: Group;
    entry: Entry;
    next: EntryPtr;
  end;

  PastStage: record
    valid: boolean;
    die: Die;
    plane: Plane;
    row: Row;
    group: Group;
    entry: Entry;
  end;

  -- the page fields of an entry are the model's own record of its request
  EntryWord: record
    next: EntryPtr;
    die: Die;
    plane: Plane;
    row: Row;
  end;

  PlaneQueue: record
    head: GroupPtr;
    tail: GroupPtr;
  end;

  DieState: enum { D_IDLE, D_ARRAY, D_COLUMN };

  DieRecord: record
    state: DieState;
    joined: array [Plane] of GroupPtr;
    walk: array [Plane] of EntryPtr;
  end;

  Candidate: record
    valid: boolean;
    die: Die;
  end;

  UpdateResult: record
    write: GroupPtr;
    opened: boolean;
    spare: boolean;
    next: EntryPtr;
  end;

var
  -- request pipeline
  stage_i: Request;
  stage_l: Request;
  stage_c: LookupStage;
  stage_u: UpdateStage;
  stage_past: PastStage;

  -- group table and MSHR file
  group_word: array [Group] of GroupWord;
  group_free: array [Group] of boolean;
  open_group: array [Die] of array [Plane] of GroupPtr;
  entry_word: array [Entry] of EntryWord;
  entry_free: array [Entry] of boolean;

  -- die tracker and picker
  plane_queue: array [Die] of array [Plane] of PlaneQueue;
  queue_link: array [Group] of GroupPtr;
  dies: array [Die] of DieRecord;
  candidate: Candidate;

  -- accepted and not yet walked
  outstanding: 0..ENTRIES;

-- address map

function PageDie(a: Arrival): Die;
begin
  return (a = 4) ? 1 : 0;
end;

function PagePlane(a: Arrival): Plane;
begin
  return (a = 3) ? 1 : 0;
end;

function PageRow(a: Arrival): Row;
begin
  return (a = 2) ? 1 : 0;
end;

-- free maps, lowest index first

function LowestFreeGroup(skip: GroupPtr): GroupPtr;
begin
  for g: Group do
    if group_free[g] & g != skip then return g; end;
  end;
  return 0;
end;

function LowestFreeEntry(): EntryPtr;
begin
  for e: Entry do
    if entry_free[e] then return e; end;
  end;
  return 0;
end;

function FreeGroups(): 0..GROUPS;
var n: 0..GROUPS;
begin
  n := 0;
  for g: Group do
    if group_free[g] then n := n + 1; end;
  end;
  return n;
end;

function FreeEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entry_free[e] then n := n + 1; end;
  end;
  return n;
end;

function InFlight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if stage_i.valid then n := n + 1; end;
  if stage_l.valid then n := n + 1; end;
  if stage_c.valid then n := n + 1; end;
  return n;
end;

-- Every request in I to C still needs an entry and may need a group, and a
-- merging request in U needs a group if it finds the pointer cleared, so
-- req_ready waits for one more of each than that.
function RequestReady(): boolean;
begin
  return FreeEntries() >= InFlight() + 1
         & FreeGroups() >= InFlight() + (stage_u.valid & stage_u.merge ? 1 : 0) + 1;
end;

function SameDiePlane(d1: Die; p1: Plane; d2: Die; p2: Plane): boolean;
begin
  return d1 = d2 & p1 = p2;
end;

-- U's check of the open-group pointer

function UpdateOutcome(): UpdateResult;
var r: UpdateResult; ptr: GroupPtr;
begin
  undefine r;
  r.write := 0;
  r.opened := false;
  r.spare := false;
  if !stage_u.valid then return r; end;
  ptr := open_group[stage_u.die][stage_u.plane];

  if !stage_u.merge then
    r.write := stage_u.group;
    r.opened := true;
    r.next := 0;
  elsif ptr = stage_u.group then
    r.write := stage_u.group;
    r.next := stage_u.next;

  -- The request ahead found the pointer cleared as well and now holds the
  -- group that the pointer names, for this page, so join it rather than
  -- open a third.
  elsif stage_past.valid & ptr != 0 & ptr = stage_past.group & stage_past.row = stage_u.row
        & SameDiePlane(stage_past.die, stage_past.plane, stage_u.die, stage_u.plane) then
    r.write := ptr;
    r.next := stage_past.entry;
  else
    r.write := LowestFreeGroup(0);
    r.opened := true;
    r.spare := true;
    r.next := 0;
  end;
  return r;
end;

function UpdateWrite(): GroupPtr;
var r: UpdateResult;
begin
  r := UpdateOutcome();
  return r.write;
end;

function UpdateOpens(): boolean;
var r: UpdateResult;
begin
  r := UpdateOutcome();
  return stage_u.valid & r.opened;
end;

-- picker

function PickerHeadsWritten(d: Die; write: GroupPtr): boolean;
begin
  return write != 0
         & exists q: Plane do plane_queue[d][q].head = write end;
end;

function PickQualified(): boolean;
begin
  return candidate.valid & dies[candidate.die].state = D_IDLE;
end;

-- A head word that U writes in this cycle would read as undefined, so the
-- pick waits a cycle, and the pointer is cleared when it completes.
function PickHolds(): boolean;
begin
  return PickQualified() & PickerHeadsWritten(candidate.die, UpdateWrite());
end;

function PickCompletes(): boolean;
begin
  return PickQualified() & !PickHolds();
end;

function DieEligible(d: Die): boolean;
begin
  return dies[d].state = D_IDLE
         & !(candidate.valid & candidate.die = d)
         & exists q: Plane do plane_queue[d][q].head != 0 end;
end;

-- list checks

function QueueLength(d: Die; p: Plane): 0..GROUPS+1;
var g: GroupPtr; n: 0..GROUPS+1;
begin
  n := 0;
  g := plane_queue[d][p].head;
  for k := 1 to GROUPS + 1 do
    if g != 0 & n <= GROUPS then
      n := n + 1;
      g := queue_link[g];
    end;
  end;
  return n;
end;

function GroupCount(g: Group): 0..8;
var n: 0..8; h: GroupPtr;
begin
  n := 0;
  for d: Die do
    for p: Plane do
      h := plane_queue[d][p].head;
      for k := 1 to GROUPS do
        if h != 0 then
          if h = g then n := n + 1; end;
          h := queue_link[h];
        end;
      end;
      if dies[d].joined[p] = g then n := n + 1; end;
    end;
  end;
  if stage_u.valid & !stage_u.merge & stage_u.group = g then n := n + 1; end;
  return n;
end;

-- Counts the times an entry is reached from the queued groups' heads, the
-- walk pointers of picked groups and U's own entry. A list of the wrong page
-- counts 8, so every such fault shows as a count above one.
function EntryCount(e: Entry): 0..8;
var n: 0..8; g: GroupPtr; x: EntryPtr;
begin
  n := 0;
  for d: Die do
    for p: Plane do
      g := plane_queue[d][p].head;
      for k := 1 to GROUPS do
        if g != 0 then
          x := group_word[g].head;
          for s := 1 to ENTRIES do
            if x != 0 then
              if x = e then
                if entry_word[x].die != group_word[g].die
                   | entry_word[x].plane != group_word[g].plane
                   | entry_word[x].row != group_word[g].row then
                  return 8;
                end;
                if n < 8 then n := n + 1; end;
              end;
              x := entry_word[x].next;
            end;
          end;
          g := queue_link[g];
        end;
      end;
      if dies[d].joined[p] != 0 then
        g := dies[d].joined[p];
        x := dies[d].walk[p];
        for s := 1 to ENTRIES do
          if x != 0 then
            if x = e then
              if entry_word[x].die != group_word[g].die
                 | entry_word[x].plane != group_word[g].plane
                 | entry_word[x].row != group_word[g].row then
                return 8;
              end;
              if n < 8 then n := n + 1; end;
            end;
            x := entry_word[x].next;
          end;
        end;
      end;
    end;
  end;
  if stage_u.valid & stage_u.entry = e & n < 8 then n := n + 1; end;
  return n;
end;

function ListedEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if !entry_free[e] then n := n + 1; end;
  end;
  return n;
end;

startstate
begin
  undefine stage_i;
  stage_i.valid := false;
  undefine stage_l;
  stage_l.valid := false;
  undefine stage_c;
  stage_c.valid := false;
  undefine stage_u;
  stage_u.valid := false;
  undefine stage_past;
  stage_past.valid := false;

  for g: Group do
    undefine group_word[g];
    group_free[g] := true;
    undefine queue_link[g];
  end;
  for e: Entry do
    undefine entry_word[e];
    entry_free[e] := true;
  end;
  for d: Die do
    for p: Plane do
      open_group[d][p] := 0;
      plane_queue[d][p].head := 0;
      plane_queue[d][p].tail := 0;
      dies[d].joined[p] := 0;
      dies[d].walk[p] := 0;
    end;
    dies[d].state := D_IDLE;
  end;
  undefine candidate;
  candidate.valid := false;
  outstanding := 0;
end;

-- One rule instance is one clock cycle. The parameters are the cycle's
-- inputs: the page of an arriving request (0 for none), the die that picker
-- stage 1 selects, the lead plane of the pick, and either the end of a die's
-- array-read timer (event 1 + die) or a walk step of a die (event 3 + die).

ruleset arrival: Arrival; select: DieChoice; lead: Plane; event: DieEvent do
rule "clock"
  (event = 0
   | (event <= DIES & dies[event - 1].state = D_ARRAY)
   | (event > DIES & dies[event - DIES - 1].state = D_COLUMN))
  & (lead = 0 | PickQualified())
  & (select = 0 | DieEligible(select - 1))
  & (arrival = 0 | RequestReady())
  & (PickQualified()
     ? (PickHolds() ? lead = 0 & select = 0 : plane_queue[candidate.die][lead].head != 0)
     : true)
==>
var
  next_i: Request;
  next_l: Request;
  next_c: LookupStage;
  next_u: UpdateStage;
  next_past: PastStage;
  next_group_word: array [Group] of GroupWord;
  next_group_free: array [Group] of boolean;
  next_open_group: array [Die] of array [Plane] of GroupPtr;
  next_entry_word: array [Entry] of EntryWord;
  next_entry_free: array [Entry] of boolean;
  next_queue: array [Die] of array [Plane] of PlaneQueue;
  next_link: array [Group] of GroupPtr;
  next_dies: array [Die] of DieRecord;
  next_candidate: Candidate;
  next_outstanding: 0..ENTRIES;
  update: UpdateResult;
  dequeue: array [Plane] of boolean;
  picked: boolean;
  pick_die: Die;
  lead_row: Row;
  g: GroupPtr;
  e: EntryPtr;
  x: EntryPtr;
  source: boolean;
  source_group: Group;
  source_row: Row;
  source_head: EntryPtr;
  d: Die;
  p: Plane;
  queue: PlaneQueue;
  enqueue_here: boolean;
begin
  next_group_word := group_word;
  next_group_free := group_free;
  next_open_group := open_group;
  next_entry_word := entry_word;
  next_entry_free := entry_free;
  next_queue := plane_queue;
  next_link := queue_link;
  next_dies := dies;
  next_outstanding := outstanding;

  -- column sequencer walk, one entry a cycle
  if event > DIES then
    d := event - DIES - 1;
    p := 0;
    if dies[d].joined[0] = 0 then p := 1; end;
    e := dies[d].walk[p];
    if e = 0 then error "walk of a group with no entry"; end;
    x := entry_word[e].next;
    next_entry_free[e] := true;
    undefine next_entry_word[e];
    next_outstanding := next_outstanding - 1;
    next_dies[d].walk[p] := x;
    if x = 0 then
      next_group_free[dies[d].joined[p]] := true;
      undefine next_group_word[dies[d].joined[p]];
      next_dies[d].joined[p] := 0;
      if forall q: Plane do next_dies[d].joined[q] = 0 end then
        next_dies[d].state := D_IDLE;
      end;
    end;
  end;

  -- array-read timer
  if event != 0 & event <= DIES then
    next_dies[event - 1].state := D_COLUMN;
  end;

  -- U: write the group word and the entry
  update := UpdateOutcome();
  undefine next_past;
  next_past.valid := false;
  if stage_u.valid then
    g := update.write;
    if g = 0 then error "no free group for U"; end;
    if update.opened then
      if open_group[stage_u.die][stage_u.plane] != 0 then
        if group_word[open_group[stage_u.die][stage_u.plane]].row = stage_u.row then
          error "group opened while a group of the same page is open";
        end;
      end;
      if update.spare then next_group_free[g] := false; end;
      next_group_word[g].die := stage_u.die;
      next_group_word[g].plane := stage_u.plane;
      next_group_word[g].row := stage_u.row;
      next_group_word[g].head := stage_u.entry;
    else
      if group_word[g].die != stage_u.die | group_word[g].plane != stage_u.plane
         | group_word[g].row != stage_u.row then
        error "merge into a group of another page";
      end;
      next_group_word[g].head := stage_u.entry;
    end;
    next_entry_word[stage_u.entry].next := update.next;
    next_entry_word[stage_u.entry].die := stage_u.die;
    next_entry_word[stage_u.entry].plane := stage_u.plane;
    next_entry_word[stage_u.entry].row := stage_u.row;
    next_past.valid := true;
    next_past.die := stage_u.die;
    next_past.plane := stage_u.plane;
    next_past.row := stage_u.row;
    next_past.group := g;
    next_past.entry := stage_u.entry;
  end;

  -- picker stage 2: qualify, then pick unless U writes a head word
  picked := false;
  for q: Plane do dequeue[q] := false; end;
  undefine next_candidate;
  next_candidate.valid := false;
  if PickHolds() then
    next_candidate := candidate;
  elsif PickCompletes() then
    picked := true;
    pick_die := candidate.die;
    if dies[pick_die].state != D_IDLE then error "die picked while busy"; end;
    lead_row := group_word[plane_queue[pick_die][lead].head].row;
    for q: Plane do
      g := plane_queue[pick_die][q].head;
      if g != 0 then
        if q = lead | group_word[g].row = lead_row then
          dequeue[q] := true;
          next_dies[pick_die].joined[q] := g;
          next_dies[pick_die].walk[q] := group_word[g].head;
          if open_group[pick_die][q] = g then next_open_group[pick_die][q] := 0; end;
        end;
      end;
    end;
    next_dies[pick_die].state := D_ARRAY;
  end;

  -- picker stage 1, masked by the die in stage 2
  if select != 0 then
    next_candidate.valid := true;
    next_candidate.die := select - 1;
  end;

  -- plane queues: dequeue at pick, enqueue at U
  for qd: Die do
    for qp: Plane do
      queue := plane_queue[qd][qp];
      enqueue_here := stage_u.valid & update.opened & stage_u.die = qd & stage_u.plane = qp;
      if picked & pick_die = qd & dequeue[qp] then
        g := queue.head;
        if queue.head = queue.tail then
          next_queue[qd][qp].head := 0;
          next_queue[qd][qp].tail := 0;
        else
          next_queue[qd][qp].head := queue_link[g];
        end;
        undefine next_link[g];
      end;
      -- The only group leaving in the cycle that another arrives leaves the
      -- new one as the head, since the link that the dequeue reads is stale.
      if enqueue_here then
        if next_queue[qd][qp].head = 0 then
          next_queue[qd][qp].head := update.write;
        else
          next_link[next_queue[qd][qp].tail] := update.write;
        end;
        next_queue[qd][qp].tail := update.write;
        next_link[update.write] := 0;
        next_open_group[qd][qp] := update.write;
      end;
    end;
  end;

  -- C: compare, allocate, decide
  undefine next_u;
  next_u.valid := false;
  if stage_c.valid then
    source := false;
    if stage_u.valid
       & SameDiePlane(stage_u.die, stage_u.plane, stage_c.die, stage_c.plane) then
      source := true;
      source_group := stage_u.group;
      source_row := stage_u.row;
      source_head := stage_u.entry;
    elsif stage_past.valid
          & SameDiePlane(stage_past.die, stage_past.plane, stage_c.die, stage_c.plane) then
      source := true;
      source_group := stage_past.group;
      source_row := stage_past.row;
      source_head := stage_past.entry;
    elsif stage_c.looked then
      if SameDiePlane(stage_c.word.die, stage_c.word.plane, stage_c.die, stage_c.plane) then
        source := true;
        source_group := stage_c.group;
        source_row := stage_c.word.row;
        source_head := stage_c.word.head;
      end;
    end;

    e := LowestFreeEntry();
    if e = 0 then error "no free entry for C"; end;
    next_entry_free[e] := false;
    next_u.valid := true;
    next_u.die := stage_c.die;
    next_u.plane := stage_c.plane;
    next_u.row := stage_c.row;
    next_u.entry := e;
    if source & source_row = stage_c.row then
      next_u.merge := true;
      next_u.group := source_group;
      next_u.next := source_head;
    else
      g := LowestFreeGroup(update.spare ? update.write : 0);
      if g = 0 then error "no free group for C"; end;
      next_group_free[g] := false;
      next_u.merge := false;
      next_u.group := g;
      next_u.next := 0;
    end;
  end;

  -- L: pointer read and group-table read unless a forward will apply
  undefine next_c;
  next_c.valid := false;
  if stage_l.valid then
    next_c.valid := true;
    next_c.die := stage_l.die;
    next_c.plane := stage_l.plane;
    next_c.row := stage_l.row;
    next_c.looked := false;
    g := open_group[stage_l.die][stage_l.plane];
    if g != 0
       & !(stage_c.valid & SameDiePlane(stage_c.die, stage_c.plane, stage_l.die, stage_l.plane))
       & !(stage_u.valid & SameDiePlane(stage_u.die, stage_u.plane, stage_l.die, stage_l.plane)) then
      next_c.looked := true;
      next_c.group := g;
      -- a word that U writes in this cycle reads as undefined
      if g != update.write then
        next_c.word := group_word[g];
      end;
    end;
  end;

  -- I: register a new request
  next_l := stage_i;
  undefine next_i;
  next_i.valid := false;
  if arrival != 0 then
    next_i.valid := true;
    next_i.die := PageDie(arrival);
    next_i.plane := PagePlane(arrival);
    next_i.row := PageRow(arrival);
    next_outstanding := next_outstanding + 1;
  end;

  stage_i := next_i;
  stage_l := next_l;
  stage_c := next_c;
  stage_u := next_u;
  stage_past := next_past;
  group_word := next_group_word;
  group_free := next_group_free;
  open_group := next_open_group;
  entry_word := next_entry_word;
  entry_free := next_entry_free;
  plane_queue := next_queue;
  queue_link := next_link;
  dies := next_dies;
  candidate := next_candidate;
  outstanding := next_outstanding;
end;
end;

-- ownership

invariant "group is open only for its own die-plane"
  forall d: Die do
    forall p: Plane do
      open_group[d][p] != 0
      -> group_word[open_group[d][p]].die = d
         & group_word[open_group[d][p]].plane = p
    end
  end;

-- A group closes only when a newer group of its die-plane opens or when it
-- is picked, so the newest queued group is always the open one.
invariant "newest queued group is open"
  forall d: Die do
    forall p: Plane do
      open_group[d][p] = plane_queue[d][p].tail
    end
  end;

invariant "queued group belongs to its queue's die-plane"
  forall d: Die do
    forall p: Plane do
      QueueLength(d, p) <= GROUPS
      & ((plane_queue[d][p].head = 0) = (plane_queue[d][p].tail = 0))
      & (plane_queue[d][p].head != 0
         -> group_word[plane_queue[d][p].head].die = d
            & group_word[plane_queue[d][p].head].plane = p
            & queue_link[plane_queue[d][p].tail] = 0)
      & (dies[d].joined[p] != 0
         -> group_word[dies[d].joined[p]].die = d
            & group_word[dies[d].joined[p]].plane = p)
    end
  end;

invariant "group free map agrees with the queues"
  forall g: Group do
    GroupCount(g) = (group_free[g] ? 0 : 1)
  end;

-- data and none lost

invariant "entry free map agrees with the lists"
  forall e: Entry do
    EntryCount(e) = (entry_free[e] ? 0 : 1)
  end;

invariant "every accepted request is held once"
  outstanding = InFlight() + ListedEntries();

-- busy dies

invariant "picked die has its groups"
  forall d: Die do
    ((dies[d].state = D_IDLE) = (forall p: Plane do dies[d].joined[p] = 0 end))
    & forall p: Plane do (dies[d].joined[p] = 0) = (dies[d].walk[p] = 0) end
  end;

-- progress

liveness "every accepted request can be walked"
  outstanding = 0;

-- reached cases

cover "three requests to one page in C, U and U+1"
  stage_c.valid & stage_u.valid & stage_past.valid
  & SameDiePlane(stage_c.die, stage_c.plane, stage_u.die, stage_u.plane)
  & SameDiePlane(stage_c.die, stage_c.plane, stage_past.die, stage_past.plane)
  & stage_c.row = stage_u.row & stage_c.row = stage_past.row;

cover "forward from U+1 alone"
  stage_c.valid & !stage_u.valid & stage_past.valid
  & SameDiePlane(stage_c.die, stage_c.plane, stage_past.die, stage_past.plane)
  & stage_c.row = stage_past.row;

cover "U finds the pointer cleared"
  stage_u.valid & stage_u.merge
  & open_group[stage_u.die][stage_u.plane] != stage_u.group;

cover "U joins the group that U+1 opened"
  stage_u.valid & stage_u.merge & stage_past.valid
  & open_group[stage_u.die][stage_u.plane] != stage_u.group
  & open_group[stage_u.die][stage_u.plane] = stage_past.group;

cover "pick waits for U's write"
  PickHolds();

cover "only group dequeued as another is enqueued"
  PickCompletes() & UpdateOpens()
  & stage_u.die = candidate.die
  & plane_queue[stage_u.die][stage_u.plane].head != 0
  & plane_queue[stage_u.die][stage_u.plane].head = plane_queue[stage_u.die][stage_u.plane].tail;

cover "two groups queued on one plane"
  exists d: Die do exists p: Plane do QueueLength(d, p) = 2 end end;

cover "multi-plane pick"
  exists d: Die do dies[d].joined[0] != 0 & dies[d].joined[1] != 0 end;

cover "both dies busy"
  dies[0].state != D_IDLE & dies[1].state != D_IDLE;

cover "candidate in flight while its die is idle"
  candidate.valid & dies[candidate.die].state = D_IDLE
  & (exists q: Plane do plane_queue[candidate.die][q].head != 0 end);

cover "request held back with a group free"
  !RequestReady() & FreeGroups() > 0 & FreeEntries() > InFlight();
