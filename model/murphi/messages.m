-- Dynamic network messages: two tiles and their routers, two bank arbiters,
-- the register port and one requester on the array's west edge.
--
-- Every message is a first flit and, when it has a payload, a last flit, so a
-- message holds its path through a router between them. Router input buffers
-- hold one flit. Ghost fields (seq, need) carry program order to the banks,
-- where each read is checked against its requester's own earlier writes.

const
  STORE_LIMIT : 4;
  BUFFER_WORDS : 2;        -- x30 buffers, standing for 8 words
  DONE_ENTRIES : 2;
  QUEUE_ENTRIES : 2;
  PROGRAM_LENGTH : 14;
  SCENARIOS : 8;
  FIRST_SCENARIO : 0;
  LAST_SCENARIO : SCENARIOS - 1;
  ANY : 7;                 -- expected value when the order is free

  -- 0 is the design. Each other value enables one known fault, which the
  -- checker must report:
  --   1 a block write enters the mesh before its words are buffered (R16)
  --   2 fence does not wait for store acknowledgements (R17)
  --   3 a block command is sent without a free completion entry (R4)
  --   4 a load is sent while a block transfer is outstanding
  --   5 stores are not limited to four outstanding
  --   6 a program stores into a block it is still reading
  --   7 a program loads a block-written word before popping its completion
  --   8 a block command overtakes an older store that waits to be sent
  --   9 a block read is sent without reserving its read space
  FAULT : 0;

type
  tile_t : 0..1;
  requester_t : 0..2;      -- tile 0, tile 1, west edge requester
  word_t : 0..3;           -- bank = word / 2
  value_t : 0..7;
  seq_t : 0..7;
  length_t : 1..2;
  pc_t : 0..PROGRAM_LENGTH;
  scenario_t : 0..SCENARIOS + 1;

  endpoint_t : enum { TILE0, TILE1, BANK0, BANK1, EDGE };
  port_t : enum { PL, PN, PE, PW };

  op_t : enum { LOAD, STORE, BLOCK_READ, BLOCK_WRITE, REFILL, CONTROL,
                LOAD_REPLY, STORE_ACK, BLOCK_DATA, BLOCK_DONE, REFILL_DATA };

  message_t : record
    op : op_t;
    dest : endpoint_t;
    src : requester_t;
    word : word_t;
    length : length_t;
    data : array [0..1] of value_t;
    target : 0..1;
    seq : seq_t;
  end;

  flit_t : record
    valid : boolean;
    first : boolean;
    last : boolean;
    msg : message_t;
  end;

  router_t : record
    input : array [port_t] of flit_t;
    held : array [port_t] of boolean;
    owner : array [port_t] of port_t;
  end;

  sender_t : record
    active : boolean;
    sent_first : boolean;
    msg : message_t;
  end;

  instr_op_t : enum { I_END, I_LOAD, I_STORE, I_FENCE, I_PUSH, I_READ_COMMAND,
                      I_WRITE_COMMAND, I_POP, I_POP_DONE, I_TOKEN_SEND,
                      I_TOKEN_WAIT, I_REFILL };

  instr_t : record
    op : instr_op_t;
    word : word_t;
    value : value_t;
    length : length_t;
    write : boolean;
  end;

  command_t : record
    write : boolean;
    word : word_t;
    length : length_t;
    seq : seq_t;
    need : array [0..1] of seq_t;
  end;

  completion_t : record
    write : boolean;
    word : word_t;
  end;

  block_t : enum { B_NONE, B_READ, B_WRITE };
  wait_t : enum { W_RUN, W_LOAD, W_REFILL };
  router_refill_t : enum { RR_IDLE, RR_WANTED, RR_DONE };

  netif_t : record
    pc : pc_t;
    waiting : wait_t;
    request_valid : boolean;
    request_store : boolean;
    request_word : word_t;
    request_value : value_t;
    request_seq : seq_t;
    request_need : seq_t;
    acks : 0..STORE_LIMIT + 1;
    load_outstanding : boolean;
    load_need : seq_t;
    block : block_t;
    block_command : command_t;
    queue : array [0..QUEUE_ENTRIES - 1] of command_t;
    queued : 0..QUEUE_ENTRIES;
    write_words : 0..BUFFER_WORDS;
    write_data : array [0..BUFFER_WORDS - 1] of value_t;
    read_words : 0..BUFFER_WORDS + 2;
    read_reserved : 0..BUFFER_WORDS + 2;
    read_data : array [0..BUFFER_WORDS - 1] of value_t;
    done_count : 0..DONE_ENTRIES + 1;
    done_reserved : 0..DONE_ENTRIES + 1;
    done : array [0..DONE_ENTRIES - 1] of completion_t;
    refill_wanted : array [0..1] of boolean;
    refill_outstanding : boolean;
    refill_target : 0..1;
    router_refill : router_refill_t;
    controls : 0..1;
    sender : sender_t;
  end;

  slot_t : enum { S_EMPTY, S_LOAD, S_BLOCK_READ, S_BLOCK_DONE };
  refill_state_t : enum { F_NONE, F_ENGINE, F_READY };

  arbiter_t : record
    slot : array [requester_t] of slot_t;
    slot_word : array [requester_t] of word_t;
    slot_length : array [requester_t] of length_t;
    acks : array [requester_t] of 0..STORE_LIMIT + 1;
    refill : refill_state_t;
    refill_target : 0..1;
    sender : sender_t;
  end;

  token_t : record
    valid : boolean;
    writes : array [word_t] of seq_t;
  end;

var
  scenario : scenario_t;
  router : array [tile_t] of router_t;
  netif : array [requester_t] of netif_t;
  arbiter : array [tile_t] of arbiter_t;
  memory : array [word_t] of value_t;
  seq_count : array [requester_t] of seq_t;
  last_write : array [requester_t] of array [word_t] of seq_t;
  applied : array [requester_t] of array [word_t] of seq_t;
  token : array [tile_t] of token_t;
  seen : array [tile_t] of array [word_t] of seq_t;
  control_pending : array [tile_t] of 0..1;

-- Programs

function make(op : instr_op_t; word : word_t; value : value_t;
              length : length_t; write : boolean) : instr_t;
var i : instr_t;
begin
  undefine i;
  i.op := op;
  i.word := word;
  i.value := value;
  i.length := length;
  i.write := write;
  return i;
end;

function load(word : word_t; expect : value_t) : instr_t;
begin return make(I_LOAD, word, expect, 1, false); end;

function store(word : word_t; value : value_t) : instr_t;
begin return make(I_STORE, word, value, 1, true); end;

function fence() : instr_t;
begin return make(I_FENCE, 0, 0, 1, false); end;

function push(value : value_t) : instr_t;
begin return make(I_PUSH, 0, value, 1, true); end;

function read_command(word : word_t; length : length_t) : instr_t;
begin return make(I_READ_COMMAND, word, 0, length, false); end;

function write_command(word : word_t; length : length_t) : instr_t;
begin return make(I_WRITE_COMMAND, word, 0, length, true); end;

function pop(expect : value_t) : instr_t;
begin return make(I_POP, 0, expect, 1, false); end;

function pop_done(word : word_t; write : boolean) : instr_t;
begin return make(I_POP_DONE, word, 0, 1, write); end;

function token_send() : instr_t;
begin return make(I_TOKEN_SEND, 0, 0, 1, false); end;

function token_wait() : instr_t;
begin return make(I_TOKEN_WAIT, 0, 0, 1, false); end;

function refill() : instr_t;
begin return make(I_REFILL, 0, 0, 1, false); end;

function finish() : instr_t;
begin return make(I_END, 0, 0, 1, false); end;

-- Scenario s, program of requester r, instruction pc. Words 0 and 1 are in
-- bank 0 (tile 0's N port), words 2 and 3 in bank 1. Memory starts at zero.
function instruction(s : scenario_t; r : requester_t; pc : pc_t) : instr_t;
begin
  switch s

  -- Same-word collisions: both tiles store and reload word 0, and the edge
  -- requester crosses both routers to bank 1.
  case 0:
    if r = 0 then
      switch pc
      case 0: return store(0, 1);
      case 1: return load(0, ANY);
      else return finish();
      end;
    elsif r = 1 then
      switch pc
      case 0: return store(0, 2);
      case 1: return load(0, ANY);
      else return finish();
      end;
    else
      switch pc
      case 0: return store(2, 3);
      case 1: return load(2, 3);
      else return finish();
      end;
    end;

  -- Store, fence, token, load (R17), with the edge requester reading the
  -- same word at any time.
  case 1:
    if r = 0 then
      switch pc
      case 0: return store(2, 1);
      case 1: return store(1, 2);
      case 2: return fence();
      case 3: return token_send();
      else return finish();
      end;
    elsif r = 1 then
      switch pc
      case 0: return token_wait();
      case 1: return load(2, 1);
      case 2: return load(1, 2);
      else return finish();
      end;
    else
      switch pc
      case 0: return load(2, ANY);
      else return finish();
      end;
    end;

  -- Five stores against the four-store limit, then fence and reload.
  case 2:
    if r = 0 then
      switch pc
      case 0: return store(0, 1);
      case 1: return store(2, 2);
      case 2: return store(1, 3);
      case 3: return store(3, 4);
      case 4: return store(0, 5);
      case 5: return fence();
      case 6: return load(0, 5);
      else return finish();
      end;
    elsif r = 1 then
      switch pc
      case 0: return store(1, 6);
      case 1: return load(0, ANY);
      else return finish();
      end;
    else
      return finish();
    end;

  -- Four block writes before any completion is popped (R4), while the other
  -- tile loads from the same bank.
  case 3:
    if r = 0 then
      switch pc
      case 0: return push(1);
      case 1: return write_command(0, 1);
      case 2: return push(2);
      case 3: return write_command(1, 1);
      case 4: return push(3);
      case 5: return write_command(0, 1);
      case 6: return push(4);
      case 7: return write_command(2, 1);
      case 8: return pop_done(0, true);
      case 9: return pop_done(1, true);
      case 10: return pop_done(0, true);
      case 11: return pop_done(2, true);
      case 12: return load(0, 3);
      else return finish();
      end;
    elsif r = 1 then
      switch pc
      case 0: return load(1, ANY);
      case 1: return load(0, ANY);
      else return finish();
      end;
    else
      return finish();
    end;

  -- A block write whose word the program supplies only after a token from a
  -- tile that first needs a refill through the same bank port (R16).
  case 4:
    if r = 0 then
      switch pc
      case 0: return refill();
      case 1: return token_send();
      case 2: return token_wait();
      case 3: return load(0, 6);
      else return finish();
      end;
    elsif r = 1 then
      switch pc
      case 0: return write_command(0, 1);
      case 1: return token_wait();
      case 2: return push(6);
      case 3: return pop_done(0, true);
      case 4: return token_send();
      else return finish();
      end;
    else
      return finish();
    end;

  -- Two block reads queued before the first is popped (R16), and a block
  -- read behind a store to the same word.
  case 5:
    if r = 0 then
      switch pc
      case 0: return read_command(0, 2);
      case 1: return read_command(2, 2);
      case 2: return pop(0);
      case 3: return pop(ANY);
      case 4: return pop_done(0, false);
      case 5: return pop(0);
      case 6: return pop(ANY);
      case 7: return pop_done(2, false);
      else return finish();
      end;
    elsif r = 1 then
      switch pc
      case 0: return store(1, 5);
      case 1: return store(3, 6);
      case 2: return read_command(3, 1);
      case 3: return pop(6);
      case 4: return pop_done(3, false);
      else return finish();
      end;
    else
      return finish();
    end;

  -- Refills of both stores of tile 0 and of tile 1's istore, a control
  -- message, and loads and stores crossing the mesh meanwhile.
  case 6:
    if r = 0 then
      switch pc
      case 0: return refill();
      case 1: return load(3, ANY);
      else return finish();
      end;
    elsif r = 1 then
      switch pc
      case 0: return refill();
      case 1: return store(0, 1);
      else return finish();
      end;
    else
      return finish();
    end;

  -- Loads and stores pass queued block commands: a block read is out, a
  -- block write waits behind it, and a store and load go ahead of both.
  case 7:
    if r = 0 then
      switch pc
      case 0: return read_command(0, 2);
      case 1: return push(4);
      case 2: return write_command(2, 1);
      case 3: return store(3, 5);
      case 4: return load(3, 5);
      case 5: return pop(0);
      case 6: return pop(ANY);
      case 7: return pop_done(0, false);
      case 8: return pop_done(2, true);
      case 9: return load(2, 4);
      else return finish();
      end;
    elsif r = 1 then
      switch pc
      case 0: return load(2, ANY);
      case 1: return store(1, 6);
      else return finish();
      end;
    else
      return finish();
    end;

  -- Program faults, checked only under FAULT 6 and 7: a store into a block
  -- still being read, and a load of a block-written word before its
  -- completion is popped.
  case 8:
    if r = 0 then
      switch pc
      case 0: return read_command(0, 2);
      case 1: return store(1, 3);
      case 2: return pop(0);
      case 3: return pop(ANY);
      case 4: return pop_done(0, false);
      else return finish();
      end;
    else
      return finish();
    end;

  case 9:
    if r = 0 then
      switch pc
      case 0: return push(3);
      case 1: return write_command(0, 1);
      case 2: return load(0, ANY);
      case 3: return pop_done(0, true);
      else return finish();
      end;
    else
      return finish();
    end;

  else
    return finish();
  end;
end;

function router_refill_wanted(s : scenario_t; t : tile_t) : boolean;
begin
  return (s = 6 & t = 0) | (s = 4 & t = 1);
end;

function controls_sent(s : scenario_t; t : tile_t) : 0..1;
begin
  if (s = 6 & t = 1) | (s = 1 & t = 0) then return 1; end;
  return 0;
end;

-- Network geometry

function endpoint_of(r : requester_t) : endpoint_t;
begin
  switch r
  case 0: return TILE0;
  case 1: return TILE1;
  else return EDGE;
  end;
end;

function bank_endpoint(word : word_t) : endpoint_t;
begin
  if word < 2 then return BANK0; end;
  return BANK1;
end;

function bank_of(word : word_t) : tile_t;
begin
  if word < 2 then return 0; end;
  return 1;
end;

function route(r : tile_t; dest : endpoint_t) : port_t;
begin
  switch dest
  case TILE0: if r = 0 then return PL; else return PW; end;
  case TILE1: if r = 0 then return PE; else return PL; end;
  case BANK0: if r = 0 then return PN; else return PW; end;
  case BANK1: if r = 0 then return PE; else return PN; end;
  case EDGE: return PW;
  end;
end;

function flits(op : op_t) : 1..2;
begin
  if op = STORE_ACK | op = BLOCK_DONE then return 1; end;
  return 2;
end;

-- Where a flit leaving router r by port o goes: another router's input, or
-- an endpoint, which must take it at once.
function next_is_router(r : tile_t; o : port_t) : boolean;
begin
  return (r = 0 & o = PE) | (r = 1 & o = PW);
end;

function other(t : tile_t) : tile_t;
begin
  return 1 - t;
end;

-- Requesters

procedure check_read(r : requester_t; word : word_t; need : seq_t);
begin
  assert applied[r][word] = need "a read sees exactly its own earlier writes";
  if r < 2 then
    assert applied[other(r)][word] >= seen[r][word]
      "a read after a token sees the sender's fenced writes";
  end;
end;

procedure expect_value(value : value_t; expect : value_t);
begin
  if expect != ANY then
    assert value = expect "a read returns the expected value";
  end;
end;

procedure advance(r : requester_t);
begin
  netif[r].pc := netif[r].pc + 1;
end;

procedure deliver_to_requester(r : requester_t; m : message_t);
var i : instr_t;
begin
  alias n : netif[r] do
    assert m.dest = endpoint_of(r) "message reaches its destination";
    switch m.op
    case LOAD_REPLY:
      assert n.load_outstanding & n.waiting = W_LOAD "load reply expected";
      i := instruction(scenario, r, n.pc);
      expect_value(m.data[0], i.value);
      n.load_outstanding := false;
      undefine n.load_need;
      n.waiting := W_RUN;
      advance(r);
    case STORE_ACK:
      assert n.acks > 0 "store acknowledgement expected";
      n.acks := n.acks - 1;
    case BLOCK_DATA:
      assert n.block = B_READ "block data expected";
      assert m.length = n.block_command.length "block data length";
      assert n.read_words + m.length <= BUFFER_WORDS "block read space free";
      for k : 0..1 do
        if k < m.length then
          n.read_data[n.read_words] := m.data[k];
          n.read_words := n.read_words + 1;
        end;
      end;
      n.read_reserved := n.read_reserved - m.length;
      assert n.done_count < DONE_ENTRIES "completion space free";
      n.done[n.done_count].write := false;
      n.done[n.done_count].word := n.block_command.word;
      n.done_count := n.done_count + 1;
      n.done_reserved := n.done_reserved - 1;
      n.block := B_NONE;
      undefine n.block_command;
    case BLOCK_DONE:
      assert n.block = B_WRITE "block write completion expected";
      assert n.done_count < DONE_ENTRIES "completion space free";
      n.done[n.done_count].write := true;
      n.done[n.done_count].word := n.block_command.word;
      n.done_count := n.done_count + 1;
      n.done_reserved := n.done_reserved - 1;
      n.block := B_NONE;
      undefine n.block_command;
    case REFILL_DATA:
      assert r < 2 & n.refill_outstanding "refill data expected";
      assert m.target = n.refill_target "refill data for the store that asked";
      n.refill_outstanding := false;
      undefine n.refill_target;
      if m.target = 0 then
        assert n.waiting = W_REFILL "the core waits for its refill";
        n.waiting := W_RUN;
        advance(r);
      else
        assert n.router_refill = RR_WANTED "the router waits for its refill";
        n.router_refill := RR_DONE;
      end;
    case CONTROL:
      assert r < 2 "control messages go to tiles";
      n.controls := n.controls + 1;
    else
      error "a requester received a request";
    end;
  end;
end;

-- Banks

procedure write_word(b : tile_t; src : requester_t; word : word_t;
                     value : value_t; seq : seq_t);
begin
  assert bank_of(word) = b "request reaches the bank it names";
  assert applied[src][word] < seq "one requester's writes to a word apply in order";
  applied[src][word] := seq;
  memory[word] := value;
end;

procedure deliver_to_bank(b : tile_t; m : message_t);
begin
  alias a : arbiter[b] do
    switch m.op
    case LOAD, BLOCK_READ:
      assert bank_of(m.word) = b "request reaches the bank it names";
      assert a.slot[m.src] = S_EMPTY "the requester's reply slot is free";
      if m.op = LOAD then a.slot[m.src] := S_LOAD; else a.slot[m.src] := S_BLOCK_READ; end;
      a.slot_word[m.src] := m.word;
      a.slot_length[m.src] := m.length;
    case STORE:
      write_word(b, m.src, m.word, m.data[0], m.seq);
      assert a.acks[m.src] < STORE_LIMIT "at most four stores outstanding";
      a.acks[m.src] := a.acks[m.src] + 1;
    case BLOCK_WRITE:
      for k : 0..1 do
        if k < m.length then
          write_word(b, m.src, m.word + k, m.data[k], m.seq);
        end;
      end;
      assert a.slot[m.src] = S_EMPTY "the requester's reply slot is free";
      a.slot[m.src] := S_BLOCK_DONE;
      a.slot_word[m.src] := m.word;
      a.slot_length[m.src] := m.length;
    case REFILL:
      assert m.src = b "a refill comes only from the bank's own tile";
      assert a.refill = F_NONE "one refill outstanding";
      a.refill := F_ENGINE;
      a.refill_target := m.target;
    else
      error "a bank received a reply";
    end;
  end;
end;

procedure deliver(r : tile_t; o : port_t; f : flit_t);
begin
  if o = PN then
    assert f.msg.dest = BANK0 | f.msg.dest = BANK1 "bank port carries bank messages";
    if f.last then deliver_to_bank(r, f.msg); end;
  elsif o = PL then
    if f.last then deliver_to_requester(r, f.msg); end;
  else
    assert r = 0 & o = PW "flit leaves by a connected port";
    if f.last then deliver_to_requester(2, f.msg); end;
  end;
end;

-- Start

procedure clear_netif(r : requester_t);
begin
  alias n : netif[r] do
    undefine n;
    n.pc := 0;
    n.waiting := W_RUN;
    n.request_valid := false;
    n.acks := 0;
    n.load_outstanding := false;
    n.block := B_NONE;
    n.queued := 0;
    n.write_words := 0;
    n.read_words := 0;
    n.read_reserved := 0;
    n.done_count := 0;
    n.done_reserved := 0;
    n.refill_wanted[0] := false;
    n.refill_wanted[1] := false;
    n.refill_outstanding := false;
    n.controls := 0;
    n.sender.active := false;
    if r < 2 & router_refill_wanted(scenario, r) then
      n.router_refill := RR_IDLE;
    else
      n.router_refill := RR_DONE;
    end;
  end;
end;

ruleset s : FIRST_SCENARIO..LAST_SCENARIO do
  startstate "scenario"
  begin
    undefine router;
    undefine arbiter;
    undefine token;
    scenario := s;
    if FAULT = 6 then scenario := 8; end;
    if FAULT = 7 then scenario := 9; end;
    for t : tile_t do
      for p : port_t do
        router[t].input[p].valid := false;
        router[t].held[p] := false;
      end;
      for q : requester_t do
        arbiter[t].slot[q] := S_EMPTY;
        arbiter[t].acks[q] := 0;
      end;
      arbiter[t].refill := F_NONE;
      arbiter[t].sender.active := false;
      token[t].valid := false;
      control_pending[t] := controls_sent(scenario, t);
    end;
    for q : requester_t do
      clear_netif(q);
      seq_count[q] := 0;
      for w : word_t do
        last_write[q][w] := 0;
        applied[q][w] := 0;
      end;
    end;
    for t : tile_t do
      for w : word_t do
        seen[t][w] := 0;
      end;
    end;
    for w : word_t do
      memory[w] := 0;
    end;
  end;
end;

-- Programs step

function can_step(r : requester_t) : boolean;
var i : instr_t;
begin
  i := instruction(scenario, r, netif[r].pc);
  alias n : netif[r] do
    if n.waiting != W_RUN then return false; end;
    switch i.op
    case I_END: return false;
    case I_LOAD, I_STORE: return !n.request_valid;
    case I_FENCE: return !n.request_valid & (n.acks = 0 | FAULT = 2);
    case I_PUSH: return n.write_words < BUFFER_WORDS;
    case I_READ_COMMAND, I_WRITE_COMMAND: return n.queued < QUEUE_ENTRIES;
    case I_POP: return n.read_words > 0;
    case I_POP_DONE: return n.done_count > 0;
    case I_TOKEN_SEND: return !token[other(r)].valid;
    case I_TOKEN_WAIT: return token[r].valid;
    case I_REFILL: return true;
    end;
  end;
end;

ruleset r : requester_t do
  rule "program step"
    can_step(r)
  ==>
  var i : instr_t;
  var c : command_t;
  begin
    i := instruction(scenario, r, netif[r].pc);
    alias n : netif[r] do
      switch i.op
      case I_LOAD:
        n.request_valid := true;
        n.request_store := false;
        n.request_word := i.word;
        n.request_need := last_write[r][i.word];
        n.waiting := W_LOAD;
      case I_STORE:
        seq_count[r] := seq_count[r] + 1;
        last_write[r][i.word] := seq_count[r];
        n.request_valid := true;
        n.request_store := true;
        n.request_word := i.word;
        n.request_value := i.value;
        n.request_seq := seq_count[r];
        advance(r);
      case I_FENCE:
        advance(r);
      case I_PUSH:
        n.write_data[n.write_words] := i.value;
        n.write_words := n.write_words + 1;
        advance(r);
      case I_READ_COMMAND, I_WRITE_COMMAND:
        undefine c;
        c.write := i.op = I_WRITE_COMMAND;
        c.word := i.word;
        c.length := i.length;
        if c.write then
          seq_count[r] := seq_count[r] + 1;
          c.seq := seq_count[r];
          for k : 0..1 do
            if k < i.length then
              last_write[r][i.word + k] := seq_count[r];
            end;
          end;
        else
          for k : 0..1 do
            if k < i.length then
              c.need[k] := last_write[r][i.word + k];
            end;
          end;
        end;
        n.queue[n.queued] := c;
        n.queued := n.queued + 1;
        advance(r);
      case I_POP:
        expect_value(n.read_data[0], i.value);
        if n.read_words > 1 then
          n.read_data[0] := n.read_data[1];
        else
          undefine n.read_data[0];
        end;
        undefine n.read_data[1];
        n.read_words := n.read_words - 1;
        advance(r);
      case I_POP_DONE:
        assert n.done[0].write = i.write & n.done[0].word = i.word
          "completions come in command order";
        if n.done_count > 1 then
          n.done[0] := n.done[1];
        else
          undefine n.done[0];
        end;
        undefine n.done[1];
        n.done_count := n.done_count - 1;
        advance(r);
      case I_TOKEN_SEND:
        token[other(r)].valid := true;
        token[other(r)].writes := last_write[r];
        advance(r);
      case I_TOKEN_WAIT:
        seen[r] := token[r].writes;
        token[r].valid := false;
        undefine token[r].writes;
        advance(r);
      case I_REFILL:
        n.refill_wanted[0] := true;
        n.waiting := W_REFILL;
      else
        error "program step without an instruction";
      end;
    end;
  end;
end;

-- The static router of a tile asks for its own refill once in some scenarios

ruleset t : tile_t do
  rule "router refill request"
    netif[t].router_refill = RR_IDLE
  ==>
  begin
    netif[t].router_refill := RR_WANTED;
    netif[t].refill_wanted[1] := true;
  end;
end;

-- Network interface: start a message

function command_ready(r : requester_t) : boolean;
begin
  alias n : netif[r] do
    if n.queued = 0 | (n.request_valid & FAULT != 8) | n.load_outstanding |
       n.block != B_NONE then
      return false;
    end;
    if n.done_count + n.done_reserved = DONE_ENTRIES & FAULT != 3 then
      return false;
    end;
    if n.queue[0].write then
      return n.write_words >= n.queue[0].length | FAULT = 1;
    end;
    return n.read_words + n.read_reserved + n.queue[0].length <= BUFFER_WORDS | FAULT = 9;
  end;
end;

function can_inject(r : requester_t) : boolean;
begin
  alias n : netif[r] do
    if !n.sender.active then return false; end;
    if r = 2 then
      if router[0].input[PW].valid then return false; end;
    else
      if router[r].input[PL].valid then return false; end;
    end;
    if n.sender.sent_first & n.sender.msg.op = BLOCK_WRITE then
      return n.write_words >= n.sender.msg.length;
    end;
    return true;
  end;
end;

procedure start_message(r : requester_t; m : message_t);
begin
  netif[r].sender.active := true;
  netif[r].sender.sent_first := false;
  netif[r].sender.msg := m;
end;

ruleset r : requester_t do
  rule "send a refill request"
    r < 2 & !netif[r].sender.active & !netif[r].refill_outstanding &
    (netif[r].refill_wanted[0] | netif[r].refill_wanted[1])
  ==>
  var m : message_t;
  begin
    alias n : netif[r] do
      undefine m;
      m.op := REFILL;
      m.src := r;
      m.length := 1;
      -- istore first on a tie
      if n.refill_wanted[0] then m.target := 0; else m.target := 1; end;
      if r = 0 then m.dest := BANK0; else m.dest := BANK1; end;
      n.refill_wanted[m.target] := false;
      n.refill_outstanding := true;
      n.refill_target := m.target;
      start_message(r, m);
    end;
  end;

  rule "send a load"
    !netif[r].sender.active & netif[r].request_valid & !netif[r].request_store &
    !netif[r].load_outstanding & (netif[r].block = B_NONE | FAULT = 4)
  ==>
  var m : message_t;
  begin
    alias n : netif[r] do
      undefine m;
      m.op := LOAD;
      m.src := r;
      m.dest := bank_endpoint(n.request_word);
      m.word := n.request_word;
      m.length := 1;
      n.load_outstanding := true;
      n.load_need := n.request_need;
      n.request_valid := false;
      undefine n.request_store;
      undefine n.request_word;
      undefine n.request_need;
      start_message(r, m);
    end;
  end;

  rule "send a store"
    !netif[r].sender.active & netif[r].request_valid & netif[r].request_store &
    (netif[r].acks < STORE_LIMIT | FAULT = 5)
  ==>
  var m : message_t;
  begin
    alias n : netif[r] do
      undefine m;
      m.op := STORE;
      m.src := r;
      m.dest := bank_endpoint(n.request_word);
      m.word := n.request_word;
      m.length := 1;
      m.data[0] := n.request_value;
      m.seq := n.request_seq;
      n.acks := n.acks + 1;
      n.request_valid := false;
      undefine n.request_store;
      undefine n.request_word;
      undefine n.request_value;
      undefine n.request_seq;
      start_message(r, m);
    end;
  end;

  rule "send a block command"
    r < 2 & !netif[r].sender.active & command_ready(r)
  ==>
  var m : message_t;
  var c : command_t;
  begin
    alias n : netif[r] do
      c := n.queue[0];
      undefine m;
      m.src := r;
      m.dest := bank_endpoint(c.word);
      m.word := c.word;
      m.length := c.length;
      if c.write then
        m.op := BLOCK_WRITE;
        m.seq := c.seq;
        n.block := B_WRITE;
      else
        m.op := BLOCK_READ;
        n.block := B_READ;
        n.read_reserved := n.read_reserved + c.length;
      end;
      n.block_command := c;
      n.done_reserved := n.done_reserved + 1;
      if n.queued > 1 then
        n.queue[0] := n.queue[1];
      else
        undefine n.queue[0];
      end;
      undefine n.queue[1];
      n.queued := n.queued - 1;
      start_message(r, m);
    end;
  end;

  -- Block write words are taken from the buffer with the last flit.
  rule "inject a flit"
    can_inject(r)
  ==>
  var f : flit_t;
  begin
    alias n : netif[r] do
      f.valid := true;
      f.first := !n.sender.sent_first;
      f.last := n.sender.sent_first | flits(n.sender.msg.op) = 1;
      if f.last & n.sender.msg.op = BLOCK_WRITE then
        n.sender.msg.data[0] := n.write_data[0];
        if n.sender.msg.length = 2 then
          n.sender.msg.data[1] := n.write_data[1];
        end;
        if n.write_words > n.sender.msg.length then
          n.write_data[0] := n.write_data[1];
        else
          undefine n.write_data[0];
        end;
        undefine n.write_data[1];
        n.write_words := n.write_words - n.sender.msg.length;
      end;
      f.msg := n.sender.msg;
      if r = 2 then
        router[0].input[PW] := f;
      else
        router[r].input[PL] := f;
      end;
      if f.last then
        n.sender.active := false;
        undefine n.sender.sent_first;
        undefine n.sender.msg;
      else
        n.sender.sent_first := true;
      end;
    end;
  end;
end;

-- Routers: move one flit from input i of router t

function held_output(t : tile_t; i : port_t) : port_t;
var o : port_t;
begin
  undefine o;
  for p : port_t do
    if router[t].held[p] then
      if router[t].owner[p] = i then
        o := p;
      end;
    end;
  end;
  return o;
end;

function has_held_output(t : tile_t; i : port_t) : boolean;
begin
  return exists p : port_t do router[t].held[p] & router[t].owner[p] = i end;
end;

function far_port(o : port_t) : port_t;
begin
  if o = PE then return PW; end;
  return PE;
end;

function can_move(t : tile_t; i : port_t) : boolean;
var o : port_t;
begin
  if !router[t].input[i].valid then return false; end;
  if router[t].input[i].first then
    o := route(t, router[t].input[i].msg.dest);
    if router[t].held[o] then return false; end;
  else
    assert has_held_output(t, i) "a message's later flit follows its held path";
    o := held_output(t, i);
  end;
  if next_is_router(t, o) then
    return !router[other(t)].input[far_port(o)].valid;
  end;
  return true;
end;

ruleset t : tile_t; i : port_t do
  rule "router moves a flit"
    can_move(t, i)
  ==>
  var f : flit_t;
  var o : port_t;
  begin
    f := router[t].input[i];
    if f.first then
      o := route(t, f.msg.dest);
    else
      o := held_output(t, i);
    end;
    if next_is_router(t, o) then
      router[other(t)].input[far_port(o)] := f;
    else
      deliver(t, o, f);
    end;
    if f.first & !f.last then
      router[t].held[o] := true;
      router[t].owner[o] := i;
    end;
    if f.last & !f.first then
      router[t].held[o] := false;
      undefine router[t].owner[o];
    end;
    router[t].input[i].valid := false;
    undefine router[t].input[i].first;
    undefine router[t].input[i].last;
    undefine router[t].input[i].msg;
  end;
end;

-- Bank arbiters

ruleset b : tile_t do
  rule "refill engine reads the code bank"
    arbiter[b].refill = F_ENGINE
  ==>
  begin
    arbiter[b].refill := F_READY;
  end;

  rule "send refill data"
    !arbiter[b].sender.active & arbiter[b].refill = F_READY
  ==>
  var m : message_t;
  begin
    undefine m;
    m.op := REFILL_DATA;
    m.dest := endpoint_of(b);
    m.length := 1;
    m.target := arbiter[b].refill_target;
    arbiter[b].refill := F_NONE;
    undefine arbiter[b].refill_target;
    arbiter[b].sender.active := true;
    arbiter[b].sender.sent_first := false;
    arbiter[b].sender.msg := m;
  end;

  -- The register port's control writes leave from the tile's own arbiter
  rule "send a control message"
    !arbiter[b].sender.active & arbiter[b].refill != F_READY & control_pending[b] > 0
  ==>
  var m : message_t;
  begin
    undefine m;
    m.op := CONTROL;
    m.dest := endpoint_of(b);
    m.length := 1;
    control_pending[b] := control_pending[b] - 1;
    arbiter[b].sender.active := true;
    arbiter[b].sender.sent_first := false;
    arbiter[b].sender.msg := m;
  end;
end;

-- Replies read the bank when they leave; refill data goes ahead of them.
ruleset b : tile_t; q : requester_t do
  rule "send a reply"
    !arbiter[b].sender.active & arbiter[b].refill != F_READY &
    (arbiter[b].slot[q] != S_EMPTY | arbiter[b].acks[q] > 0)
  ==>
  var m : message_t;
  begin
    alias a : arbiter[b] do
      undefine m;
      m.dest := endpoint_of(q);
      m.length := 1;
      if a.slot[q] = S_LOAD then
        m.op := LOAD_REPLY;
        check_read(q, a.slot_word[q], netif[q].load_need);
        m.data[0] := memory[a.slot_word[q]];
      elsif a.slot[q] = S_BLOCK_READ then
        m.op := BLOCK_DATA;
        m.length := a.slot_length[q];
        for k : 0..1 do
          if k < m.length then
            check_read(q, a.slot_word[q] + k, netif[q].block_command.need[k]);
            m.data[k] := memory[a.slot_word[q] + k];
          end;
        end;
      elsif a.slot[q] = S_BLOCK_DONE then
        m.op := BLOCK_DONE;
      else
        m.op := STORE_ACK;
      end;
      if m.op = STORE_ACK then
        a.acks[q] := a.acks[q] - 1;
      else
        a.slot[q] := S_EMPTY;
        undefine a.slot_word[q];
        undefine a.slot_length[q];
      end;
      a.sender.active := true;
      a.sender.sent_first := false;
      a.sender.msg := m;
    end;
  end;

  rule "send an acknowledgement first"
    !arbiter[b].sender.active & arbiter[b].refill != F_READY &
    arbiter[b].slot[q] != S_EMPTY & arbiter[b].acks[q] > 0
  ==>
  var m : message_t;
  begin
    undefine m;
    m.op := STORE_ACK;
    m.dest := endpoint_of(q);
    m.length := 1;
    arbiter[b].acks[q] := arbiter[b].acks[q] - 1;
    arbiter[b].sender.active := true;
    arbiter[b].sender.sent_first := false;
    arbiter[b].sender.msg := m;
  end;
end;

ruleset b : tile_t do
  rule "arbiter injects a flit"
    arbiter[b].sender.active & !router[b].input[PN].valid
  ==>
  var f : flit_t;
  begin
    alias s : arbiter[b].sender do
      f.valid := true;
      f.first := !s.sent_first;
      f.last := s.sent_first | flits(s.msg.op) = 1;
      f.msg := s.msg;
      if !f.last & (s.msg.op = LOAD_REPLY | s.msg.op = BLOCK_DATA) then
        undefine f.msg.data;
      end;
      router[b].input[PN] := f;
      if f.last then
        s.active := false;
        undefine s.sent_first;
        undefine s.msg;
      else
        s.sent_first := true;
      end;
    end;
  end;
end;

-- Completion and deadlock freedom

function requester_idle(r : requester_t) : boolean;
var i : instr_t;
begin
  i := instruction(scenario, r, netif[r].pc);
  alias n : netif[r] do
    return i.op = I_END & n.waiting = W_RUN & !n.request_valid & n.acks = 0 &
           !n.load_outstanding & n.block = B_NONE & n.queued = 0 &
           n.write_words = 0 & n.read_words = 0 & n.done_count = 0 &
           !n.refill_outstanding & !n.refill_wanted[0] & !n.refill_wanted[1] &
           n.router_refill = RR_DONE & !n.sender.active &
           (r = 2 | n.controls = controls_sent(scenario, r));
  end;
end;

function all_done() : boolean;
begin
  for r : requester_t do
    if !requester_idle(r) then return false; end;
  end;
  for t : tile_t do
    if arbiter[t].sender.active | arbiter[t].refill != F_NONE then return false; end;
    for q : requester_t do
      if arbiter[t].slot[q] != S_EMPTY | arbiter[t].acks[q] > 0 then return false; end;
    end;
    for p : port_t do
      if router[t].input[p].valid | router[t].held[p] then return false; end;
    end;
    if token[t].valid then return false; end;
  end;
  return true;
end;

rule "all work done"
  all_done()
==>
begin
end;


invariant "store counts agree"
  forall r : requester_t do
    netif[r].acks <= STORE_LIMIT
  end;

-- The scenarios reach the collisions they were written for
cover "two flits contend for one router output"
  exists t : tile_t do exists i : port_t do exists j : port_t do
    i != j & router[t].input[i].valid & router[t].input[j].valid &
    router[t].input[i].first & router[t].input[j].first &
    route(t, router[t].input[i].msg.dest) = route(t, router[t].input[j].msg.dest)
  end end end;

cover "a flit waits behind a held output"
  exists t : tile_t do exists i : port_t do
    router[t].input[i].valid & router[t].input[i].first &
    router[t].held[route(t, router[t].input[i].msg.dest)] &
    router[t].owner[route(t, router[t].input[i].msg.dest)] != i
  end end;

cover "a store waits at the limit"
  exists r : requester_t do
    netif[r].request_valid & netif[r].request_store & netif[r].acks = STORE_LIMIT
  end;

cover "a load passes a queued block command"
  exists r : requester_t do
    netif[r].load_outstanding & netif[r].queued > 0
  end;

cover "a block command waits for completion space"
  exists r : requester_t do
    netif[r].queued > 0 & netif[r].block = B_NONE &
    netif[r].done_count + netif[r].done_reserved = DONE_ENTRIES
  end;

cover "a block read waits for read space"
  exists r : requester_t do
    netif[r].queued > 0 & netif[r].block = B_NONE & !netif[r].queue[0].write &
    netif[r].read_words + netif[r].read_reserved + netif[r].queue[0].length > BUFFER_WORDS
  end;

cover "a refill and a load are outstanding together"
  exists r : requester_t do
    r < 2 & netif[r].refill_outstanding & netif[r].load_outstanding
  end;

cover "both stores of a tile want a refill"
  exists t : tile_t do
    netif[t].refill_wanted[0] & netif[t].refill_wanted[1]
  end;
