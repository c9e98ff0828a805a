const
  ROWS: 2;
  -- one write-back for each read issued in the five cycles before a request
  WAIT_LIMIT: 5;

type
  row_t: 0..ROWS-1;
  ecc_t: enum { CLEAN, SINGLE, DOUBLE };
  kind_t: enum { IDLE, READ, WRITE };
  source_t: enum { REQUEST, SCRUB };
  fault_t: enum { NO_FAULT, FIRST_COPY, SECOND_COPY };
  flip_t: enum { NO_FLIP, FLIP_ROW0, FLIP_ROW1 };

  -- fresh is a checker tag set while the word holds the last value written to its row
  word_t: record
    fresh: boolean;
    ecc: ecc_t;
  end;

  stage_t: record
    valid: boolean;
    source: source_t;
    row: row_t;
    word: word_t;
    cancel: boolean;
    disagree: boolean;
    first_ecc: ecc_t;
  end;

  write_back_t: record
    valid: boolean;
    row: row_t;
    word: word_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    ecc: ecc_t;
  end;

var
  memory: array [row_t] of word_t;
  read_register: stage_t;
  syndrome_register: stage_t;
  corrected_register: stage_t;
  output_register: stage_t;
  write_back: write_back_t;
  pending: request_t;
  wait_cycles: 0..WAIT_LIMIT;
  scrub_row: row_t;
  init_active: boolean;
  init_row: row_t;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_pipeline();
begin
  clear_stage(read_register);
  clear_stage(syndrome_register);
  clear_stage(corrected_register);
  clear_stage(output_register);
  undefine write_back;
  write_back.valid := false;
  undefine pending;
  pending.valid := false;
  wait_cycles := 0;
end;

-- a write issued after a read of its row, while that read is in t+2 to t+5,
-- drops the read's write-back

procedure cancel_stage(var stage: stage_t; row: row_t);
begin
  if stage.valid then
    if stage.row = row then
      stage.cancel := true;
    end;
  end;
end;

-- checker only, marks every copy of the row still in flight as out of date

procedure age_stage(var stage: stage_t; row: row_t);
begin
  if stage.valid then
    if stage.row = row then
      stage.word.fresh := false;
    end;
  end;
end;

procedure age_row(row: row_t);
begin
  age_stage(read_register, row);
  age_stage(syndrome_register, row);
  age_stage(corrected_register, row);
  age_stage(output_register, row);
  if write_back.valid then
    if write_back.row = row then
      write_back.word.fresh := false;
    end;
  end;
end;

procedure start_read(var stage: stage_t; source: source_t; row: row_t);
begin
  assert memory[row].fresh "read finds a word older than the last write";
  stage.valid := true;
  stage.source := source;
  stage.row := row;
  stage.word := memory[row];
  stage.cancel := false;
end;

-- one clock cycle per firing

ruleset kind: kind_t; row: row_t; write_ecc: ecc_t; flip: flip_t;
        scrub_due: boolean; fault: fault_t; reset: boolean do
  rule "cycle"
    (kind = IDLE -> row = 0 & write_ecc = CLEAN)
    & (kind = READ -> write_ecc = CLEAN)
    & (kind != IDLE -> !pending.valid & !init_active & !reset)
    & (fault != NO_FAULT -> syndrome_register.valid & !reset)
    & (fault = SECOND_COPY -> syndrome_register.word.ecc = SINGLE)
    & (flip = FLIP_ROW0 -> memory[0].ecc != DOUBLE & !reset)
    & (flip = FLIP_ROW1 -> memory[1].ecc != DOUBLE & !reset)
    & (scrub_due -> !reset & !init_active)
  ==>
  var
    request: request_t;
    issued: boolean;
    next_read: stage_t;
    next_write_back: write_back_t;
  begin
    if reset then
      clear_pipeline();
      init_active := true;
      init_row := 0;
      scrub_row := 0;
    else

      -- request presented by in-order issue
      if pending.valid then
        request := pending;
      else
        undefine request;
        request.valid := kind != IDLE;
        if request.valid then
          request.kind := kind;
          request.row := row;
          request.ecc := write_ecc;
        end;
      end;
      issued := false;

      -- bank access by priority
      clear_stage(next_read);
      if init_active then
        assert !write_back.valid "write-back waits behind initialization";
        assert !request.valid "request during initialization";
        memory[init_row].fresh := true;
        memory[init_row].ecc := CLEAN;
        if init_row = ROWS - 1 then
          init_active := false;
        else
          init_row := init_row + 1;
        end;
      elsif write_back.valid then
        assert write_back.word.fresh "write-back overwrites a newer write";
        assert write_back.word.ecc = CLEAN "write-back stores an error";
        memory[write_back.row] := write_back.word;
      elsif request.valid then
        issued := true;
        if request.kind = READ then
          start_read(next_read, REQUEST, request.row);
        else
          memory[request.row].fresh := true;
          memory[request.row].ecc := request.ecc;
          age_row(request.row);
          cancel_stage(syndrome_register, request.row);
          cancel_stage(corrected_register, request.row);
          cancel_stage(output_register, request.row);
          cancel_stage(read_register, request.row);
        end;
      elsif scrub_due then
        start_read(next_read, SCRUB, scrub_row);
        scrub_row := (scrub_row + 1) % ROWS;
      end;

      -- a request that lost the bank to a write-back waits
      if request.valid & !issued then
        pending := request;
        assert wait_cycles < WAIT_LIMIT "request waits too long for its bank";
        wait_cycles := wait_cycles + 1;
      else
        undefine pending;
        pending.valid := false;
        wait_cycles := 0;
      end;

      -- t+5 compare and write-back request
      undefine next_write_back;
      next_write_back.valid := false;
      if output_register.valid then
        if output_register.word.ecc = SINGLE & !output_register.disagree
           & !output_register.cancel then
          next_write_back.valid := true;
          next_write_back.row := output_register.row;
          next_write_back.word.fresh := output_register.word.fresh;
          next_write_back.word.ecc := output_register.first_ecc;
        end;
        if output_register.word.ecc = SINGLE & !output_register.disagree then
          assert next_write_back.valid | output_register.cancel
            "corrected read makes neither write-back nor cancel";
        end;
      end;

      -- pipeline registers
      output_register := corrected_register;
      corrected_register := syndrome_register;
      if corrected_register.valid then
        corrected_register.disagree := fault != NO_FAULT;
        if corrected_register.word.ecc = SINGLE & fault != FIRST_COPY then
          corrected_register.first_ecc := CLEAN;
        elsif corrected_register.word.ecc = SINGLE then
          corrected_register.first_ecc := DOUBLE;
        else
          corrected_register.first_ecc := corrected_register.word.ecc;
        end;
      end;
      syndrome_register := read_register;
      read_register := next_read;
      write_back := next_write_back;

      -- cell upsets in the array
      if flip = FLIP_ROW0 then
        memory[0].ecc := memory[0].ecc = CLEAN ? SINGLE : DOUBLE;
      elsif flip = FLIP_ROW1 then
        memory[1].ecc := memory[1].ecc = CLEAN ? SINGLE : DOUBLE;
      end;
    end;
  end;
end;

startstate
begin
  for r: row_t do
    undefine memory[r];
    memory[r].fresh := false;
    memory[r].ecc := DOUBLE;
  end;
  clear_pipeline();
  scrub_row := 0;
  init_active := true;
  init_row := 0;
end;

invariant "every row holds its last write"
  init_active | forall r: row_t do memory[r].fresh end;
