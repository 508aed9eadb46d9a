-- A row operation reads both halves of a row in cycle t, adds half 0 in
-- cycle t + 1 and the held half 1 in t + 2. An addition that enters the
-- adder in cycle c is in the sum register in cycle c + DEPTH. Half 0 then
-- waits one cycle in the pair register, and both halves are written together
-- in the cycle in which half 1 is in the sum register. The addition is
-- abstracted to a count of additions per element, modulo MODULO.

const
  DEPTH: 2;                 -- adder depth, 2 or 3
  ROWS: 2;
  MODULO: 4;
  RESULT_GAP: 2;            -- cycles between result reads (host tCCD)

  -- Each rule that the model forced; false brings its counterexample back
  INTERLOCK: true;          -- a read waits for a sum that would come too late
  FORWARD_AT_READ: true;    -- the read takes sums still on their way to memory
  FORWARD_HELD: true;       -- the held half 1 takes sums that arrive meanwhile

type
  Row: 0..ROWS-1;
  Half: 0..1;
  Value: 0..MODULO-1;
  Stage: 1..DEPTH-1;

  Entry: record
    row: Row;
    half: Half;
    value: Value;
  end;

var
  memory: array [Row] of array [Half] of Value;
  written: array [Row] of array [Half] of Value;   -- additions written (check only)
  started: array [Row] of array [Half] of Value;   -- additions started (check only)

  adder_valid: array [Stage] of boolean;
  adder: array [Stage] of Entry;
  sum_valid: boolean;
  sum: Entry;
  pair_valid: boolean;
  pair: Entry;

  operand_valid: boolean;   -- a row operation between read and its last add
  operand_row: Row;
  operand_half: Half;       -- the half that it adds next
  operand: array [Half] of Value;

  want_valid: boolean;      -- next row operation from the merge
  want_row: Row;
  result_wait: 0..RESULT_GAP;

-- Would a read of row in this cycle need a sum that is not in the sum
-- register by the time it adds that half?
function hazard(row: Row): boolean;
begin
  for k: Stage do
    if adder_valid[k] & adder[k].row = row & DEPTH - k > 1 + adder[k].half then
      return true;
    end;
  end;
  if operand_valid & operand_row = row & DEPTH > 1 + operand_half then
    return true;
  end;
  return false;
end;

startstate
begin
  for r: Row do
    for h: Half do
      memory[r][h] := 0;
      written[r][h] := 0;
      started[r][h] := 0;
    end;
  end;
  for k: Stage do
    adder_valid[k] := false;
  end;
  undefine adder;
  sum_valid := false;
  undefine sum;
  pair_valid := false;
  undefine pair;
  operand_valid := false;
  undefine operand_row;
  undefine operand_half;
  undefine operand;
  want_valid := false;
  undefine want_row;
  result_wait := 0;
end;

-- result = ROWS: no result read; arrive = ROWS: no new row operation
ruleset result: 0..ROWS; arrive: 0..ROWS do
  rule "cycle"
    (result = ROWS | result_wait = 0) & (arrive = ROWS | !want_valid)
  ==>
  var write_valid: boolean;
  var write_row: Row;
  var entered_valid: boolean;
  var entered: Entry;
  var next_valid: boolean;
  var next_row: Row;
  var next_operand: array [Half] of Value;
  var value: Value;
  var shifted_valid: array [Stage] of boolean;
  var shifted: array [Stage] of Entry;
  begin
    if arrive < ROWS then
      want_valid := true;
      want_row := arrive;
    end;

    -- WRITE PORT
    write_valid := sum_valid & sum.half = 1;
    if write_valid then
      assert pair_valid & pair.row = sum.row "half 0 missing at the write";
      write_row := sum.row;
    end;

    -- READ PORT
    next_valid := false;
    if result < ROWS then
      for h: Half do
        assert memory[result][h] = written[result][h] "result read differs from the written additions";
      end;
      result_wait := RESULT_GAP - 1;
    else
      if result_wait > 0 then
        result_wait := result_wait - 1;
      end;
      if want_valid & (!operand_valid | operand_half = 1)
         & !(INTERLOCK & hazard(want_row)) then
        next_valid := true;
        next_row := want_row;
        for h: Half do
          next_operand[h] := memory[want_row][h];
        end;
        if FORWARD_AT_READ then
          if pair_valid & pair.row = want_row then
            next_operand[0] := pair.value;
          end;
          if sum_valid & sum.row = want_row then
            next_operand[sum.half] := sum.value;
          end;
        end;
        want_valid := false;
        undefine want_row;
      end;
    end;

    -- ADDER INPUT
    entered_valid := false;
    if operand_valid then
      value := operand[operand_half];
      if sum_valid & sum.row = operand_row & sum.half = operand_half then
        value := sum.value;
      end;
      assert value = started[operand_row][operand_half] "stale operand";
      started[operand_row][operand_half] := (value + 1) % MODULO;
      entered_valid := true;
      entered.row := operand_row;
      entered.half := operand_half;
      entered.value := (value + 1) % MODULO;
      if operand_half = 0 then
        if FORWARD_HELD & sum_valid & sum.row = operand_row & sum.half = 1 then
          operand[1] := sum.value;
        end;
        operand_half := 1;
      else
        operand_valid := false;
        undefine operand_row;
        undefine operand_half;
        undefine operand;
      end;
    end;
    if next_valid then
      operand_valid := true;
      operand_row := next_row;
      operand_half := 0;
      operand := next_operand;
    end;

    -- MEMORY, after this cycle's reads
    if write_valid then
      memory[write_row][0] := pair.value;
      memory[write_row][1] := sum.value;
      for h: Half do
        written[write_row][h] := (written[write_row][h] + 1) % MODULO;
        assert memory[write_row][h] = written[write_row][h] "an addition lost or added twice";
      end;
    end;

    -- PIPELINE
    if sum_valid & sum.half = 0 then
      pair_valid := true;
      pair := sum;
    else
      pair_valid := false;
      undefine pair;
    end;
    sum_valid := adder_valid[DEPTH - 1];
    if sum_valid then
      sum := adder[DEPTH - 1];
    else
      undefine sum;
    end;
    for k: Stage do
      shifted_valid[k] := (k = 1 & entered_valid) | (k > 1 & adder_valid[k - 1]);
      if k = 1 & entered_valid then
        shifted[k] := entered;
      elsif k > 1 & adder_valid[k - 1] then
        shifted[k] := adder[k - 1];
      else
        undefine shifted[k];
      end;
    end;
    adder_valid := shifted_valid;
    adder := shifted;
  end;
end;

liveness "every row operation is read"
  !want_valid;
