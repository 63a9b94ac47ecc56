-- Unit read-modify-write pipeline

const
  VALUE_COUNT: 4;
  WRITE_DATA: 2;

type
  Index: scalarset(2);
  Half: scalarset(2);
  Value: 0..VALUE_COUNT - 1;
  Word: array [Half] of Value;
  Kind: enum { Packet, ArrayRead, ArrayWrite, StoreAccess };

  Access: record
    valid: boolean;
    kind: Kind;
    write: boolean;
    index: Index;
    half: Half;
    enable: array [Half] of boolean;
    data: Value;
    expected: Word;
  end;

  PortStage: record
    access: Access;
    read_word: Word;
  end;

  ReadStage: record
    access: Access;
    word: Word;
    fwd_u: boolean;
    fwd_w: boolean;
  end;

  ResultStage: record
    valid: boolean;
    write: boolean;
    index: Index;
    word: Word;
  end;

var
  port: PortStage;
  read: ReadStage;
  update: ResultStage;
  writeback: ResultStage;
  memory: array [Index] of Word;
  reference: array [Index] of Word;

-- Update of one access on its old word
function Apply(access: Access; old: Word): Word;
var
  result: Word;
begin
  result := old;
  switch access.kind
  case Packet:
    result[access.half] := (old[access.half] + 1) % VALUE_COUNT;
  case ArrayWrite:
    for h: Half do
      if access.enable[h] then
        result[h] := access.data;
      end;
    end;
  case ArrayRead:
    -- read keeps the word
  case StoreAccess:
    error "store access has no array word";
  end;
  return result;
end;

function Drained(): boolean;
begin
  return !port.access.valid & !read.access.valid & !update.valid & !writeback.valid;
end;

-- One clock edge with a new access (or none) at the port registers
procedure Advance(incoming: Access);
var
  port_next: PortStage;
  read_next: ReadStage;
  update_next: ResultStage;
  writeback_next: ResultStage;
  old: Word;
begin
  -- capture port registers and array read (edge 4)
  undefine port_next;
  port_next.access := incoming;
  if incoming.valid then
    -- The regfile gives an undefined word when the same word is written on this edge.
    if update.valid & update.write & update.index = incoming.index then
      undefine port_next.read_word;
    else
      port_next.read_word := memory[incoming.index];
    end;

    -- advance the reference in slot order
    if incoming.kind != StoreAccess then
      port_next.access.expected := reference[incoming.index];
      reference[incoming.index] := Apply(incoming, reference[incoming.index]);
    end;
  end;

  -- load read stage and forward selects (edge 5)
  undefine read_next;
  read_next.access := port.access;
  if port.access.valid then
    if writeback.valid & writeback.write & writeback.index = port.access.index then
      read_next.word := writeback.word;
    else
      read_next.word := port.read_word;
    end;
    read_next.fwd_u := read.access.valid & read.access.write & read.access.index = port.access.index;
    read_next.fwd_w := update.valid & update.write & update.index = port.access.index;
  end;

  -- compute the new word (edge 6)
  undefine update_next;
  update_next.valid := read.access.valid;
  if read.access.valid then
    update_next.write := read.access.write;
    update_next.index := read.access.index;
    if read.access.kind != StoreAccess then
      if read.fwd_u then
        old := update.word;
      elsif read.fwd_w then
        old := writeback.word;
      else
        old := read.word;
      end;
      assert old = read.access.expected "old word misses an older access";
      update_next.word := Apply(read.access, old);
    end;
  end;

  -- write the array and load write-back (edge 7)
  writeback_next := update;
  if update.valid & update.write then
    memory[update.index] := update.word;
  end;

  port := port_next;
  read := read_next;
  update := update_next;
  writeback := writeback_next;
end;

procedure MakeIdle(var access: Access);
begin
  undefine access;
  access.valid := false;
end;

startstate
  MakeIdle(port.access);
  undefine port.read_word;
  MakeIdle(read.access);
  undefine read.word;
  undefine read.fwd_u;
  undefine read.fwd_w;
  undefine update;
  update.valid := false;
  undefine writeback;
  writeback.valid := false;
  for i: Index do
    for h: Half do
      memory[i][h] := 0;
      reference[i][h] := 0;
    end;
  end;
end;

rule "idle slot"
  true
==>
var
  access: Access;
begin
  MakeIdle(access);
  Advance(access);
end;

ruleset i: Index; h: Half do
  rule "packet adds one to a half"
    true
  ==>
  var
    access: Access;
  begin
    MakeIdle(access);
    access.valid := true;
    access.kind := Packet;
    access.write := true;
    access.index := i;
    access.half := h;
    Advance(access);
  end;
end;

ruleset i: Index do
  rule "array read"
    true
  ==>
  var
    access: Access;
  begin
    MakeIdle(access);
    access.valid := true;
    access.kind := ArrayRead;
    access.write := false;
    access.index := i;
    Advance(access);
  end;
end;

ruleset i: Index; h: Half do
  rule "array write of one half"
    true
  ==>
  var
    access: Access;
  begin
    MakeIdle(access);
    access.valid := true;
    access.kind := ArrayWrite;
    access.write := true;
    access.index := i;
    for other: Half do
      access.enable[other] := other = h;
    end;
    access.data := WRITE_DATA;
    Advance(access);
  end;
end;

ruleset i: Index do
  rule "array write of both halves"
    true
  ==>
  var
    access: Access;
  begin
    MakeIdle(access);
    access.valid := true;
    access.kind := ArrayWrite;
    access.write := true;
    access.index := i;
    for h: Half do
      access.enable[h] := true;
    end;
    access.data := WRITE_DATA;
    Advance(access);
  end;
end;

-- An instruction-store address can alias an array index, so it carries one.
ruleset i: Index do
  rule "instruction store access"
    true
  ==>
  var
    access: Access;
  begin
    MakeIdle(access);
    access.valid := true;
    access.kind := StoreAccess;
    access.write := false;
    access.index := i;
    Advance(access);
  end;
end;

invariant "drained array equals reference"
  Drained() -> memory = reference;
