package ocm_slice_model;

  import ocm_pkg::*;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [LANE_BITS-1:0] lane_t;

  typedef struct packed {
    logic [WORD_ADDR_BITS-1:0] word;
    logic [1:0]                port;
    logic                      scrub;
    logic                      test;
    logic                      disagree;
    logic [LANES-1:0]          ue_mask;
    logic [LANES-1:0]          sbe_mask;
  } event_t;

  typedef struct {
    word_t            corrected;
    logic [LANES-1:0] sbe_mask;
    logic [LANES-1:0] ue_mask;
  } decode_t;

  typedef struct {
    int     bank;
    int     row;
    word_t  data;
    longint read_issue;
    longint landing;
    bit     cancelled;
  } writeback_t;

  typedef struct {
    word_t  data;
    bit     error;
    bit     has_event;
    event_t info;
    bit     writeback;
  } read_result_t;

  // hsiao columns from the code's rule, 3-subsets in lexicographic order and then 5-runs
  function automatic logic [LANE_BITS*CHECK_BITS-1:0] build_columns();
    logic [LANE_BITS*CHECK_BITS-1:0] columns;
    int position;
    columns = '0;
    position = 0;
    for (int first = 0; first < CHECK_BITS; first++) begin
      for (int second = first + 1; second < CHECK_BITS; second++) begin
        for (int third = second + 1; third < CHECK_BITS; third++) begin
          columns[position*CHECK_BITS +: CHECK_BITS] = CHECK_BITS'((1 << first) | (1 << second) | (1 << third));
          position++;
        end
      end
    end
    for (int start = 0; start < CHECK_BITS; start++) begin
      logic [CHECK_BITS-1:0] run;
      run = '0;
      for (int k = 0; k < 5; k++) begin
        run[(start + k) % CHECK_BITS] = 1'b1;
      end
      columns[position*CHECK_BITS +: CHECK_BITS] = run;
      position++;
    end
    for (int i = 0; i < CHECK_BITS; i++) begin
      columns[(DATA_BITS + i)*CHECK_BITS +: CHECK_BITS] = CHECK_BITS'(1 << i);
    end
    return columns;
  endfunction

  localparam logic [LANE_BITS*CHECK_BITS-1:0] COLUMNS = build_columns();

  function automatic logic [CHECK_BITS-1:0] column(int position);
    return COLUMNS[position*CHECK_BITS +: CHECK_BITS];
  endfunction

  // the no_inline_task pragmas below keep these functions out of line, because inlined at every
  // call the generated C++ of the bench grew past 200 MB
  function automatic logic [CHECK_BITS-1:0] check_bits(logic [DATA_BITS-1:0] data);
    /* verilator no_inline_task */
    logic [CHECK_BITS-1:0] check;
    check = '0;
    for (int j = 0; j < DATA_BITS; j++) begin
      if (data[j]) begin
        check ^= column(j);
      end
    end
    return check;
  endfunction

  function automatic logic [CHECK_BITS-1:0] lane_syndrome(lane_t lane);
    return check_bits(lane[DATA_BITS-1:0]) ^ lane[LANE_BITS-1:DATA_BITS];
  endfunction

  function automatic word_t encode(logic [LANES*DATA_BITS-1:0] data);
    /* verilator no_inline_task */
    word_t word;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [DATA_BITS-1:0] lane_data;
      lane_data = data[lane*DATA_BITS +: DATA_BITS];
      word[lane*LANE_BITS +: LANE_BITS] = {check_bits(lane_data), lane_data};
    end
    return word;
  endfunction

  function automatic word_t random_word();
    /* verilator no_inline_task */
    logic [LANES*DATA_BITS-1:0] data;
    for (int i = 0; i < LANES*DATA_BITS/32; i++) begin
      data[i*32 +: 32] = $urandom();
    end
    return encode(data);
  endfunction

  function automatic word_t junk_word();
    /* verilator no_inline_task */
    word_t word;
    for (int i = 0; i < WORD_BITS / 32; i++) begin
      word[i*32 +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic word_t flip(word_t word, int position);
    /* verilator no_inline_task */
    word[position] = ~word[position];
    return word;
  endfunction

  function automatic decode_t decode(word_t word);
    /* verilator no_inline_task */
    decode_t result;
    result.corrected = word;
    result.sbe_mask = '0;
    result.ue_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [CHECK_BITS-1:0] syndrome;
      int located;
      syndrome = lane_syndrome(word[lane*LANE_BITS +: LANE_BITS]);
      located = -1;
      for (int position = 0; position < LANE_BITS; position++) begin
        if (syndrome == column(position)) begin
          located = position;
        end
      end
      if (syndrome == '0) begin
        continue;
      end
      if (located >= 0) begin
        result.sbe_mask[lane] = 1'b1;
        result.corrected[lane*LANE_BITS + located] = ~word[lane*LANE_BITS + located];
      end else begin
        result.ue_mask[lane] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [WORD_ADDR_BITS-1:0] word_address(int bank, int row);
    return {ROW_BITS'(row), BANK_BITS'(bank), 2'b00};
  endfunction

  class slice_model;

    word_t      memory [BANKS][ROWS];
    writeback_t pending [$];
    bit         bank_armed [BANKS];
    bit         written_back [BANKS][ROWS];
    bit         input_armed;
    int         writebacks;
    int         cancels;

    function new();
      clear();
    endfunction

    function void clear();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          memory[bank][row] = '0;
          written_back[bank][row] = 1'b0;
        end
        bank_armed[bank] = 1'b0;
      end
      pending.delete();
      input_armed = 1'b0;
    endfunction

    // apply every write-back that landed before the given cycle
    function void settle(longint limit);
      while (pending.size() > 0 && pending[0].landing < limit) begin
        if (!pending[0].cancelled) begin
          memory[pending[0].bank][pending[0].row] = pending[0].data;
          written_back[pending[0].bank][pending[0].row] = 1'b1;
          writebacks++;
        end
        void'(pending.pop_front());
      end
    endfunction

    function void add_writeback(int bank, int row, word_t data, longint read_issue);
      writeback_t entry;
      int place;
      entry.bank = bank;
      entry.row = row;
      entry.data = data;
      entry.read_issue = read_issue;
      entry.landing = read_issue + 5;
      entry.cancelled = 1'b0;
      place = pending.size();
      while (place > 0 && pending[place-1].landing > entry.landing) begin
        place--;
      end
      pending.insert(place, entry);
    endfunction

    // 0: bank free, 1: write-back has the bank, 2: either is allowed
    function int blocked(int bank, int row, bit write, longint cycle);
      int state;
      state = 0;
      foreach (pending[i]) begin
        if (pending[i].bank == bank && pending[i].landing == cycle) begin
          if (pending[i].cancelled || (write && pending[i].row == row)) begin
            state = (state == 1) ? 1 : 2;
          end else begin
            state = 1;
          end
        end
      end
      return state;
    endfunction

    function void write(int bank, int row, word_t data, longint issue);
      foreach (pending[i]) begin
        if (pending[i].bank == bank && pending[i].row == row && !pending[i].cancelled &&
            pending[i].read_issue < issue && issue <= pending[i].landing) begin
          pending[i].cancelled = 1'b1;
          cancels++;
        end
      end
      settle(issue);
      memory[bank][row] = data;
    endfunction

    function read_result_t read(int bank, int row, int port, bit scrub, longint issue);
      read_result_t result;
      decode_t decoded;
      bit test;
      settle(issue);
      decoded = decode(memory[bank][row]);
      test = bank_armed[bank];
      bank_armed[bank] = 1'b0;
      result.data = decoded.corrected;
      result.error = |decoded.ue_mask;
      result.info.sbe_mask = decoded.sbe_mask;
      result.info.ue_mask = decoded.ue_mask;
      result.info.disagree = 1'b0;
      result.info.test = test;
      result.info.scrub = scrub;
      result.info.port = scrub ? 2'd0 : 2'(port);
      result.info.word = word_address(bank, row);
      result.has_event = (|decoded.sbe_mask) || (|decoded.ue_mask) || test;
      result.writeback = (|decoded.sbe_mask) && !test;
      if (result.writeback) begin
        add_writeback(bank, row, decoded.corrected, issue);
      end
      return result;
    endfunction

    // slice input checker: valid writes only, data passes unchanged
    function bit input_check(int bank, int row, int port, word_t data, output event_t info);
      decode_t decoded;
      bit test;
      decoded = decode(data);
      test = input_armed;
      input_armed = 1'b0;
      info.sbe_mask = decoded.sbe_mask;
      info.ue_mask = decoded.ue_mask;
      info.disagree = 1'b0;
      info.test = test;
      info.scrub = 1'b0;
      info.port = 2'(port);
      info.word = word_address(bank, row);
      return (|decoded.sbe_mask) || (|decoded.ue_mask) || test;
    endfunction

  endclass

endpackage
