-- The core's port pipeline, one rule per clock cycle: IF, ID, EX, MEM and WB
-- with the x28 input and output FIFOs, the x30 block-read FIFO, the x30 and
-- x31 write queues of net_if, the FPU's four-cycle pipeline and iterative
-- divider, the x28 result slots, loads, stores, branch flushes and refills.
--
-- IF fetches any instruction form of the table below, so every program of
-- PROGRAM instructions is checked, with wrong-path instructions after each
-- mispredicted branch. The FIFOs' other sides, the memory, the divider and
-- the refill are free to act or wait in any cycle. One register stands for
-- x1 to x27, so every register source depends on the latest register write,
-- and form 0 writes another register, which nothing reads.

const
  PROGRAM : 3;             -- instructions on the retiring path
  IN_DEPTH : 1;            -- x28 input FIFO, standing for 4
  OUT_DEPTH : 1;           -- x28 output FIFO, standing for 6
  SLOTS : 1;               -- x28 FPU result slots, standing for 4
  BLOCK_DEPTH : 1;         -- x30 read FIFO, x30 write buffer, x31 queue
  FORMS : 14;

  -- 0 is the design. Each other value enables one known fault, which the
  -- checker must report:
  --   1 the redirect drops the wrong-path instruction in ID but not in EX
  --   2 an ALU write to x28 does not wait for FPU results to x28
  --   3 an FPU write to x28 issues without counting the result slots
  --   4 a load's push to x28 does not wait for FPU results to x28
  --   5 a refill is asked for while a branch is in ID or EX
  --   6 a port write in EX does not wait for a load in MEM that pushes it
  --   7 the redirect drops the wrong-path instruction in EX but not in ID
  FAULT : 0;

type
  form_t : 0..FORMS - 1;
  id_t : 0..PROGRAM - 1;
  count_t : 0..PROGRAM;
  kind_t : enum { ALU, FPU, DIV, LOAD, STORE, BRANCH };
  dest_t : enum { D_NONE, D_REG, D_OTHER, D_X28, D_X30, D_X31 };

  instr_t : record
    valid : boolean;
    form : form_t;
    wrong : boolean;           -- fetched after a mispredicted branch
    id : id_t;                 -- program order, retiring path only
    mispredict : boolean;      -- branches only
    taken : boolean;           -- loads and stores: mem_ready seen
    replied : boolean;         -- loads: load_valid seen
  end;

  result_t : record
    valid : boolean;
    dest : dest_t;
    id : id_t;
  end;

  fetch_t : enum { F_READY, F_MISS, F_REFILL };

var
  id_stage : instr_t;
  ex_stage : instr_t;
  mem_stage : instr_t;
  wb_stage : instr_t;
  fpu : array [1..4] of result_t;
  div_busy : boolean;
  div_result : result_t;
  div_done : boolean;
  slot : array [0..SLOTS - 1] of id_t;
  slots_used : 0..SLOTS;
  in28 : 0..IN_DEPTH;
  in30 : 0..BLOCK_DEPTH;
  out28 : 0..OUT_DEPTH;
  out30 : 0..BLOCK_DEPTH;
  out31 : 0..BLOCK_DEPTH;
  grant : boolean;
  reply : boolean;
  redirect : boolean;
  wrong_path : boolean;
  fetch_state : fetch_t;
  misses : 0..1;
  fetched : count_t;
  program : array [id_t] of form_t;
  pops : array [id_t] of 0..2;
  pushes : array [id_t] of 0..2;
  last_pop : array [0..1] of -1..PROGRAM - 1;
  last_push : array [0..2] of -1..PROGRAM - 1;
  x28_pushed : boolean;      -- within one clock rule only

-- Instruction forms
--    0 ALU  x28 -> other     5 FPU  x28 -> x28     10 LOAD   [reg] -> reg
--    1 ALU  reg -> x28       6 FPU  reg -> reg     11 STORE  x28 -> [reg]
--    2 ALU  x28 -> x28       7 FPU  reg -> x30     12 BRANCH on x28
--    3 ALU  x30 -> x31       8 DIV  reg -> x28     13 BRANCH on reg
--    4 ALU  reg -> x30       9 LOAD [x28] -> x28

function kind(f : form_t) : kind_t;
begin
  switch f
  case 0, 1, 2, 3, 4: return ALU;
  case 5, 6, 7: return FPU;
  case 8: return DIV;
  case 9, 10: return LOAD;
  case 11: return STORE;
  else return BRANCH;
  end;
end;

function dest(f : form_t) : dest_t;
begin
  switch f
  case 0: return D_OTHER;
  case 6, 10: return D_REG;
  case 1, 2, 5, 8, 9: return D_X28;
  case 3: return D_X31;
  case 4, 7: return D_X30;
  else return D_NONE;
  end;
end;

function reads_x28(f : form_t) : boolean;
begin
  return f = 0 | f = 2 | f = 5 | f = 9 | f = 11 | f = 12;
end;

function reads_x30(f : form_t) : boolean;
begin
  return f = 3;
end;

function reads_reg(f : form_t) : boolean;
begin
  return f = 1 | f = 4 | f = 6 | f = 7 | f = 8 | f = 10 | f = 11 | f = 13;
end;

function wrong_path_form(f : form_t) : boolean;
begin
  return f = 0 | f = 1 | f = 3 | f = 5 | f = 9 | f = 11;
end;

-- Pipeline state queries

function fpu_writes(d : dest_t) : boolean;
begin
  for s : 1..4 do
    if fpu[s].valid then
      if fpu[s].dest = d then return true; end;
    end;
  end;
  if div_busy then
    if div_result.dest = d then return true; end;
  end;
  return false;
end;

function fpu_count(d : dest_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for s : 1..4 do
    if fpu[s].valid then
      if fpu[s].dest = d then n := n + 1; end;
    end;
  end;
  if div_busy then
    if div_result.dest = d then n := n + 1; end;
  end;
  return n;
end;

function fpu_in_flight() : boolean;
begin
  return exists s : 1..4 do fpu[s].valid end;
end;

-- The result that returns in this cycle, pipelined or divided
function returning() : result_t;
var r : result_t;
begin
  if fpu[4].valid then return fpu[4]; end;
  if div_busy & div_done then return div_result; end;
  undefine r;
  r.valid := false;
  return r;
end;

function register_written_now() : boolean;
var r : result_t;
begin
  r := returning();
  if !r.valid then return false; end;
  return r.dest = D_REG;
end;

-- An FPU result still to write the register, other than one written now
function fpu_register_busy() : boolean;
begin
  for s : 1..3 do
    if fpu[s].valid then
      if fpu[s].dest = D_REG then return true; end;
    end;
  end;
  if div_busy & !div_done then
    if div_result.dest = D_REG then return true; end;
  end;
  if ex_stage.valid then
    if (kind(ex_stage.form) = FPU | kind(ex_stage.form) = DIV) &
       dest(ex_stage.form) = D_REG then
      return true;
    end;
  end;
  return false;
end;

function integer_write(i : instr_t) : boolean;
begin
  if !i.valid then return false; end;
  return (kind(i.form) = ALU | kind(i.form) = LOAD) &
         (dest(i.form) = D_REG | dest(i.form) = D_OTHER);
end;

function load_to(i : instr_t; d : dest_t) : boolean;
begin
  if !i.valid then return false; end;
  return kind(i.form) = LOAD & dest(i.form) = d;
end;

-- Stage moves, from WB backwards

function wb_leaves() : boolean;
begin
  if !wb_stage.valid then return false; end;
  return !(integer_write(wb_stage) & register_written_now());
end;

function wb_free() : boolean;
begin
  return !wb_stage.valid | wb_leaves();
end;

function mem_leaves() : boolean;
begin
  if !mem_stage.valid | !wb_free() then return false; end;
  switch kind(mem_stage.form)
  case LOAD:
    if !mem_stage.replied then return false; end;
    if dest(mem_stage.form) = D_X28 then
      if out28 = OUT_DEPTH then return false; end;
      if (fpu_writes(D_X28) | slots_used > 0) & FAULT != 4 then return false; end;
    end;
    return true;
  case STORE:
    return mem_stage.taken | grant;
  else
    return true;
  end;
end;

function mem_free() : boolean;
begin
  return !mem_stage.valid | mem_leaves();
end;

function ex_can_leave() : boolean;
var f : form_t;
begin
  if !ex_stage.valid | (redirect & FAULT != 1) then return false; end;
  f := ex_stage.form;
  if reads_x28(f) & in28 = 0 then return false; end;
  if reads_x30(f) & in30 = 0 then return false; end;
  if !mem_free() then return false; end;
  if (dest(f) = D_X28 | dest(f) = D_X30 | dest(f) = D_X31) & kind(f) != LOAD & FAULT != 6 then
    if load_to(mem_stage, dest(f)) then return false; end;
  end;
  switch kind(f)
  case ALU:
    switch dest(f)
    case D_X28:
      if out28 = OUT_DEPTH then return false; end;
      if (fpu_writes(D_X28) | slots_used > 0) & FAULT != 2 then return false; end;
    case D_X30:
      if out30 = BLOCK_DEPTH | fpu_writes(D_X30) then return false; end;
    case D_X31:
      if out31 = BLOCK_DEPTH | fpu_writes(D_X31) then return false; end;
    else
    end;
  case FPU, DIV:
    if div_busy then return false; end;
    if kind(f) = DIV & fpu_in_flight() then return false; end;
    switch dest(f)
    case D_X28:
      if fpu_count(D_X28) + slots_used >= OUT_DEPTH - out28 + SLOTS & FAULT != 3 then
        return false;
      end;
    case D_X30:
      if out30 = BLOCK_DEPTH | fpu_writes(D_X30) then return false; end;
    else
    end;
  else
  end;
  return true;
end;

function id_hazard() : boolean;
var f : form_t;
begin
  f := id_stage.form;
  if reads_reg(f) & (load_to(ex_stage, D_REG) | load_to(mem_stage, D_REG)) then
    return true;
  end;
  if (reads_reg(f) | dest(f) = D_REG) & fpu_register_busy() then
    return true;
  end;
  return false;
end;

function id_leaves() : boolean;
begin
  if !id_stage.valid | (redirect & FAULT != 7) then return false; end;
  if id_hazard() then return false; end;
  return !ex_stage.valid | (redirect & FAULT != 1) | ex_can_leave();
end;

function id_free() : boolean;
begin
  return !id_stage.valid | (redirect & FAULT != 7) | id_leaves();
end;

function branch_in_id_or_ex() : boolean;
begin
  if id_stage.valid then
    if kind(id_stage.form) = BRANCH then return true; end;
  end;
  if ex_stage.valid then
    if kind(ex_stage.form) = BRANCH then return true; end;
  end;
  return false;
end;

-- IF fetches in this cycle when ID makes room and no miss holds it
function fetching() : boolean;
begin
  if !id_free() then return false; end;
  if redirect then return fetched < PROGRAM; end;
  if fetch_state != F_READY then return false; end;
  return wrong_path | fetched < PROGRAM;
end;

-- Effects and their checks

procedure pop(port : 0..1; i : instr_t);
begin
  assert !i.wrong "only an instruction that retires pops a port";
  if port = 0 then
    assert in28 > 0 "x28 popped while empty";
    in28 := in28 - 1;
  else
    assert in30 > 0 "x30 popped while empty";
    in30 := in30 - 1;
  end;
  assert last_pop[port] < i.id "ports are popped in program order";
  last_pop[port] := i.id;
  pops[i.id] := pops[i.id] + 1;
end;

procedure push(d : dest_t; wrong : boolean; id : id_t);
var port : 0..2;
begin
  assert !wrong "only an instruction that retires pushes a port";
  switch d
  case D_X28: port := 0;
  case D_X30: port := 1;
  else port := 2;
  end;
  assert last_push[port] < id "pushes to a port leave in program order";
  last_push[port] := id;
  pushes[id] := pushes[id] + 1;
  switch d
  case D_X28:
    assert !x28_pushed "one push to x28 in a cycle";
    x28_pushed := true;
    assert out28 < OUT_DEPTH "x28 pushed while full";
    out28 := out28 + 1;
  case D_X30:
    assert out30 < BLOCK_DEPTH "x30 pushed while full";
    out30 := out30 + 1;
  else
    assert out31 < BLOCK_DEPTH "x31 pushed while full";
    out31 := out31 + 1;
  end;
end;

procedure empty_stage(var i : instr_t);
begin
  undefine i;
  i.valid := false;
end;

procedure restart();
begin
  empty_stage(id_stage);
  empty_stage(ex_stage);
  empty_stage(mem_stage);
  empty_stage(wb_stage);
  for s : 1..4 do
    undefine fpu[s];
    fpu[s].valid := false;
  end;
  div_busy := false;
  undefine div_result;
  div_done := false;
  undefine slot;
  slots_used := 0;
  in28 := 0;
  in30 := 0;
  out28 := 0;
  out30 := 0;
  out31 := 0;
  grant := false;
  reply := false;
  redirect := false;
  wrong_path := false;
  fetch_state := F_READY;
  misses := 0;
  fetched := 0;
  undefine program;
  for i : id_t do
    pops[i] := 0;
    pushes[i] := 0;
  end;
  for p : 0..1 do last_pop[p] := -1; end;
  for p : 0..2 do last_push[p] := -1; end;
  x28_pushed := false;
end;

startstate "empty pipeline"
begin
  restart();
end;

-- Other sides of the FIFOs, the memory, the divider and the refill

rule "x28 word arrives" in28 < IN_DEPTH ==> begin in28 := in28 + 1; end;
rule "x30 block word arrives" in30 < BLOCK_DEPTH ==> begin in30 := in30 + 1; end;
rule "static router takes x28" out28 > 0 ==> begin out28 := out28 - 1; end;
rule "net_if takes x30" out30 > 0 ==> begin out30 := out30 - 1; end;
rule "net_if takes x31" out31 > 0 ==> begin out31 := out31 - 1; end;

rule "memory takes the request"
  !grant & mem_stage.valid & (kind(mem_stage.form) = LOAD | kind(mem_stage.form) = STORE) &
  !mem_stage.taken
==>
begin
  grant := true;
end;

rule "load reply arrives"
  !reply & mem_stage.valid & kind(mem_stage.form) = LOAD & mem_stage.taken &
  !mem_stage.replied
==>
begin
  reply := true;
end;

rule "divider finishes" div_busy & !div_done ==> begin div_done := true; end;

rule "refill completes" fetch_state = F_REFILL ==> begin fetch_state := F_READY; end;

-- One clock cycle. IF's choice of form f, of a miss, and of a branch's
-- misprediction are the rule's parameters.

ruleset f : form_t; miss : boolean; wrong_turn : boolean do
  rule "clock"
    (fetching() &
     ((wrong_path & !redirect) -> wrong_path_form(f)) &
     (miss -> misses = 0) &
     (wrong_turn -> kind(f) = BRANCH)) |
    (!fetching() & f = 0 & !miss & !wrong_turn)
  ==>
  var ret : result_t;
  var wb_go, mem_go, ex_go, id_go, fetch_go : boolean;
  var kill : boolean;
  var branch_ahead : boolean;
  var next_redirect : boolean;
  var issue : result_t;
  var new_instr : instr_t;
  var e : instr_t;
  begin
    -- Decisions, all from the state at the start of the cycle
    ret := returning();
    wb_go := wb_leaves();
    mem_go := mem_leaves();
    ex_go := ex_can_leave();
    id_go := id_leaves();
    fetch_go := fetching();
    kill := redirect;
    branch_ahead := branch_in_id_or_ex();
    next_redirect := false;
    undefine issue;
    issue.valid := false;

    -- FPU results: the slots push their head when the FIFO has room, and a
    -- result to x28 goes straight to the FIFO only past empty slots.
    if slots_used > 0 & out28 < OUT_DEPTH then
      push(D_X28, false, slot[0]);
      for k : 0..SLOTS - 1 do
        if k + 1 < slots_used then
          slot[k] := slot[k + 1];
        else
          undefine slot[k];
        end;
      end;
      slots_used := slots_used - 1;
      if ret.valid & ret.dest = D_X28 then
        slot[slots_used] := ret.id;
        slots_used := slots_used + 1;
      end;
    elsif ret.valid & ret.dest = D_X28 then
      if slots_used = 0 & out28 < OUT_DEPTH then
        push(D_X28, false, ret.id);
      else
        assert slots_used < SLOTS "an FPU result to x28 finds a slot";
        slot[slots_used] := ret.id;
        slots_used := slots_used + 1;
      end;
    end;
    if ret.valid & (ret.dest = D_X30 | ret.dest = D_X31) then
      push(ret.dest, false, ret.id);
    end;

    -- WB
    if wb_go then
      empty_stage(wb_stage);
    end;

    -- MEM
    if mem_stage.valid & grant & !mem_stage.taken then
      mem_stage.taken := true;
    end;
    if mem_stage.valid & reply & !mem_stage.replied then
      mem_stage.replied := true;
    end;
    if mem_go then
      if load_to(mem_stage, D_X28) then
        push(D_X28, mem_stage.wrong, mem_stage.id);
      end;
      wb_stage := mem_stage;
      empty_stage(mem_stage);
    end;

    -- EX: pops and ALU pushes happen as the instruction leaves
    if ex_stage.valid & kill & FAULT != 1 then
      assert ex_stage.wrong "the redirect drops only wrong-path instructions";
      empty_stage(ex_stage);
    elsif ex_go then
      e := ex_stage;
      if reads_x28(e.form) then pop(0, e); end;
      if reads_x30(e.form) then pop(1, e); end;
      switch kind(e.form)
      case ALU:
        if dest(e.form) = D_X28 then
          push(D_X28, e.wrong, e.id);
        elsif dest(e.form) = D_X30 | dest(e.form) = D_X31 then
          push(dest(e.form), e.wrong, e.id);
        end;
      case FPU, DIV:
        assert !e.wrong "only an instruction that retires issues to the FPU";
        issue.valid := true;
        issue.dest := dest(e.form);
        issue.id := e.id;
      case BRANCH:
        if e.mispredict then next_redirect := true; end;
      else
      end;
      empty_stage(ex_stage);
      if kind(e.form) != FPU & kind(e.form) != DIV then
        mem_stage := e;
      end;
    end;

    -- ID
    if id_stage.valid & kill & FAULT != 7 then
      assert id_stage.wrong "the redirect drops only wrong-path instructions";
      empty_stage(id_stage);
    elsif id_go then
      ex_stage := id_stage;
      empty_stage(id_stage);
    end;

    -- IF: a redirect fetches the branch's other path, a miss waits for the
    -- retiring path, and a fetch fills ID
    if kill then
      wrong_path := false;
      fetch_state := F_READY;
    end;
    if fetch_state = F_MISS then
      if !branch_ahead | FAULT = 5 then
        assert !wrong_path "a refill is asked for on the retiring path only";
        fetch_state := F_REFILL;
      end;
    end;
    if fetch_go then
      if miss then
        misses := misses + 1;
        fetch_state := F_MISS;
      else
        undefine new_instr;
        new_instr.valid := true;
        new_instr.form := f;
        new_instr.wrong := wrong_path;
        new_instr.taken := false;
        new_instr.replied := false;
        new_instr.mispredict := wrong_turn;
        if !wrong_path then
          new_instr.id := fetched;
          program[fetched] := f;
          fetched := fetched + 1;
        end;
        if wrong_turn then wrong_path := true; end;
        id_stage := new_instr;
      end;
    end;

    -- FPU pipeline and divider
    if div_busy & div_done then
      div_busy := false;
      undefine div_result;
      div_done := false;
    end;
    fpu[4] := fpu[3];
    fpu[3] := fpu[2];
    fpu[2] := fpu[1];
    undefine fpu[1];
    fpu[1].valid := false;
    if issue.valid then
      if kind(program[issue.id]) = DIV then
        div_busy := true;
        div_result := issue;
      else
        fpu[1] := issue;
      end;
    end;
    for s : 1..4 do
      if !fpu[s].valid then
        undefine fpu[s];
        fpu[s].valid := false;
      end;
    end;

    redirect := next_redirect;
    grant := false;
    reply := false;
    x28_pushed := false;
  end;
end;

-- A finished program is checked and the pipeline starts again

function finished() : boolean;
begin
  return fetched = PROGRAM & !wrong_path & !redirect & fetch_state = F_READY &
         !id_stage.valid & !ex_stage.valid & !mem_stage.valid & !wb_stage.valid &
         !fpu_in_flight() & !div_busy & slots_used = 0;
end;

rule "program retires"
  finished()
==>
begin
  for i : id_t do
    if reads_x28(program[i]) | reads_x30(program[i]) then
      assert pops[i] = 1 "every port read pops exactly once";
    else
      assert pops[i] = 0 "no pop without a port read";
    end;
    if dest(program[i]) = D_X28 | dest(program[i]) = D_X30 | dest(program[i]) = D_X31 then
      assert pushes[i] = 1 "every port write pushes exactly once";
    else
      assert pushes[i] = 0 "no push without a port write";
    end;
  end;
  restart();
end;

liveness "every program retires" finished();

cover "a wrong-path instruction is dropped in EX"
  redirect & ex_stage.valid;

cover "an FPU result waits in a slot"
  slots_used = SLOTS;

cover "a load to x28 waits for an FPU result to x28"
  load_to(mem_stage, D_X28) & mem_stage.replied & fpu_writes(D_X28);

cover "a refill waits for a branch to leave EX"
  fetch_state = F_MISS & branch_in_id_or_ex();

cover "an integer write waits for an FPU register write"
  integer_write(wb_stage) & register_written_now();
