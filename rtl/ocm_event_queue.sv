module ocm_event_queue
  import ocm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [CHECKERS-1:0]                event_valid,
  input  logic [CHECKERS-1:0][EVT_BITS-1:0]  event_info,
  input  logic [STAMP_BITS-1:0]              event_stamp,
  input  logic                               pop_enable,
  output logic                               pop,
  output logic [STAMP_BITS-1:0]              head_stamp,
  output logic [$clog2(CHECKERS)-1:0]    head_checker,
  output logic [EVT_BITS-1:0]                head_info,
  output logic [$clog2(CHECKERS)-1:0]    lost
);

  localparam int ID_BITS = $clog2(CHECKERS);
  localparam int GROUPS = (CHECKERS + 3) / 4;
  localparam int GROUP_LEVELS = $clog2(GROUPS);
  localparam int PAYLOAD_BITS = ID_BITS + EVT_BITS;
  localparam int ENTRY_BITS = STAMP_BITS + PAYLOAD_BITS;
  localparam int POINTER_BITS = $clog2(EVENT_QUEUE);
  localparam int COUNT_BITS = $clog2(EVENT_QUEUE + 1);

  // prefix counts of empty lanes, in groups of four
  logic [GROUPS*4-1:0]                      empty;
  logic [GROUP_LEVELS:0][GROUPS-1:0][ID_BITS-1:0] group_sum;
  logic [GROUPS-1:0][ID_BITS-1:0]      group_base;
  logic [CHECKERS-1:0][ID_BITS-1:0]    skip;

  assign empty = {{(GROUPS*4-CHECKERS){1'b1}}, ~event_valid};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_sum[0][g] = ID_BITS'(empty[4*g]) + ID_BITS'(empty[4*g+1])
                           + ID_BITS'(empty[4*g+2]) + ID_BITS'(empty[4*g+3]);
    assign group_base[g] = (g == 0) ? '0 : group_sum[GROUP_LEVELS][(g == 0) ? 0 : g - 1];
  end

  for (genvar level = 0; level < GROUP_LEVELS; level++) begin : g_level
    for (genvar g = 0; g < GROUPS; g++) begin : g_sum
      if (((g >> level) & 1) == 1) begin : g_add
        assign group_sum[level+1][g] = group_sum[level][g] + group_sum[level][((g >> level) << level) - 1];
      end else begin : g_keep
        assign group_sum[level+1][g] = group_sum[level][g];
      end
    end
  end

  for (genvar i = 0; i < CHECKERS; i++) begin : g_skip
    if (i % 4 == 0) begin : g_first
      assign skip[i] = group_base[i/4];
    end else if (i % 4 == 1) begin : g_second
      assign skip[i] = group_base[i/4] + ID_BITS'(empty[i-1]);
    end else if (i % 4 == 2) begin : g_third
      assign skip[i] = group_base[i/4] + ID_BITS'(empty[i-2]) + ID_BITS'(empty[i-1]);
    end else begin : g_fourth
      assign skip[i] = group_base[i/4] + ID_BITS'(empty[i-3]) + ID_BITS'(empty[i-2])
                     + ID_BITS'(empty[i-1]);
    end
  end

  // prefix register
  logic [CHECKERS-1:0]                   prefix_valid;
  logic [CHECKERS-1:0][ID_BITS-1:0] prefix_skip;
  logic [CHECKERS-1:0][EVT_BITS-1:0]     prefix_info;
  logic [STAMP_BITS-1:0]                 prefix_stamp;
  logic [ID_BITS-1:0]               prefix_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_valid <= '0;
    end else begin
      prefix_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    prefix_skip <= skip;
    prefix_info <= event_info;
    prefix_stamp <= event_stamp;
    prefix_count <= ID_BITS'(GROUPS*4) - group_sum[GROUP_LEVELS][GROUPS-1];
  end

  // compaction: each event moves down by its skip count, two bits a step from the low end
  // The last step runs in the admission cycle, where it adds one mux level, so that this
  // cycle carries the select fan-out of the first steps only.
  localparam int STEPS = (ID_BITS + 1) / 2;
  localparam int LAST = STEPS - 1;

  logic [STEPS:0][CHECKERS-1:0]                   lane_valid /* verilator split_var */;
  logic [STEPS:0][CHECKERS-1:0][ID_BITS-1:0]      lane_skip /* verilator split_var */;
  logic [STEPS:0][CHECKERS-1:0][PAYLOAD_BITS-1:0] lane_payload /* verilator split_var */;
  logic [CHECKERS-1:0]                            packed_valid;
  logic [CHECKERS-1:0][ID_BITS-1:0]               packed_skip;
  logic [CHECKERS-1:0][PAYLOAD_BITS-1:0]          packed_payload;
  logic [STAMP_BITS-1:0]                          packed_stamp;
  logic [ID_BITS-1:0]                             packed_count;

  // The steps are written as functions in continuous assignments, because a combinational
  // block between two steps of one array looks like a loop to some simulators.
  function automatic logic [PAYLOAD_BITS-1:0] pick_payload(input logic [3:0] hit,
                                                           input logic [3:0][PAYLOAD_BITS-1:0] source);
    logic [PAYLOAD_BITS-1:0] chosen;
    chosen = '0;
    for (int m = 0; m < 4; m++) begin
      chosen = chosen | ({PAYLOAD_BITS{hit[m]}} & source[m]);
    end
    return chosen;
  endfunction

  function automatic logic [ID_BITS-1:0] pick_skip(input logic [3:0] hit,
                                                   input logic [3:0][ID_BITS-1:0] source);
    logic [ID_BITS-1:0] chosen;
    chosen = '0;
    for (int m = 0; m < 4; m++) begin
      chosen = chosen | ({ID_BITS{hit[m]}} & source[m]);
    end
    return chosen;
  endfunction

  for (genvar i = 0; i < CHECKERS; i++) begin : g_lane
    assign lane_valid[0][i] = prefix_valid[i];
    assign lane_skip[0][i] = prefix_skip[i];
    assign lane_payload[0][i] = {ID_BITS'(i), prefix_info[i]};
  end

  for (genvar r = 0; r < STEPS; r++) begin : g_compact
    localparam int LOW = 2 * r;
    localparam int WIDTH = (ID_BITS - LOW < 2) ? ID_BITS - LOW : 2;
    localparam int UNIT = 1 << LOW;

    for (genvar i = 0; i < CHECKERS; i++) begin : g_lane
      logic [(1 << WIDTH)-1:0]                   source_valid;
      logic [(1 << WIDTH)-1:0][ID_BITS-1:0]      source_skip;
      logic [(1 << WIDTH)-1:0][PAYLOAD_BITS-1:0] source_payload;
      logic [(1 << WIDTH)-1:0]                   hit;

      for (genvar m = 0; m < (1 << WIDTH); m++) begin : g_source
        if (i + m * UNIT >= CHECKERS) begin : g_none
          assign source_valid[m] = 1'b0;
          assign source_skip[m] = '0;
          assign source_payload[m] = '0;
        end else if (r == LAST) begin : g_packed
          assign source_valid[m] = packed_valid[i + m*UNIT];
          assign source_skip[m] = packed_skip[i + m*UNIT];
          assign source_payload[m] = packed_payload[i + m*UNIT];
        end else begin : g_lane
          assign source_valid[m] = lane_valid[r][i + m*UNIT];
          assign source_skip[m] = lane_skip[r][i + m*UNIT];
          assign source_payload[m] = lane_payload[r][i + m*UNIT];
        end
        assign hit[m] = source_valid[m] & (source_skip[m][LOW +: WIDTH] == WIDTH'(m));
      end

      // at most one source hits, so an and-or mux is enough
      assign lane_payload[r+1][i] = pick_payload(4'(hit), (4*PAYLOAD_BITS)'(source_payload));
      assign lane_skip[r+1][i] = pick_skip(4'(hit), (4*ID_BITS)'(source_skip));
      assign lane_valid[r+1][i] = |hit;
    end
  end

  // compacted register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_valid <= '0;
      packed_count <= '0;
    end else begin
      packed_valid <= lane_valid[LAST];
      packed_count <= prefix_count;
    end
  end

  always_ff @(posedge clk) begin
    packed_skip <= lane_skip[LAST];
    packed_payload <= lane_payload[LAST];
    packed_stamp <= prefix_stamp;
  end

  // admission, compacted events stand in lanes 0 to packed_count - 1
  // The pop of this cycle frees one more entry. Both outcomes are worked out from registers
  // and the pop picks one, so that it reaches the entry clock gates through few gates.
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    free;
  logic [COUNT_BITS-1:0]    free_after_pop;
  logic [COUNT_BITS-1:0]    waiting;
  logic [COUNT_BITS-1:0]    accepted_hold;
  logic [COUNT_BITS-1:0]    accepted_pop;
  logic [ID_BITS-1:0]       lost_hold;
  logic [ID_BITS-1:0]       lost_pop;
  logic [EVENT_QUEUE-1:0]   accept_lane;

  assign pop = (free != COUNT_BITS'(EVENT_QUEUE)) & pop_enable;
  assign free_after_pop = free + 1'b1;
  assign waiting = COUNT_BITS'(packed_count);
  assign accepted_hold = (waiting < free) ? waiting : free;
  assign accepted_pop = (waiting < free_after_pop) ? waiting : free_after_pop;
  assign lost_hold = (waiting > free) ? ID_BITS'(waiting - free) : '0;
  assign lost_pop = (waiting > free_after_pop) ? ID_BITS'(waiting - free_after_pop) : '0;
  assign lost = pop ? lost_pop : lost_hold;

  always_comb begin
    accept_lane = '0;
    for (int k = 0; k < CHECKERS; k++) begin
      accept_lane[k] = (COUNT_BITS'(k) < waiting)
                     & ((COUNT_BITS'(k) < free) | (pop & (COUNT_BITS'(k) == free)));
    end
  end

  // rotation onto the write pointer
  logic [POINTER_BITS:0][EVENT_QUEUE-1:0]                   turn_valid;
  logic [POINTER_BITS:0][EVENT_QUEUE-1:0][PAYLOAD_BITS-1:0] turn_payload;

  for (genvar j = 0; j < EVENT_QUEUE; j++) begin : g_turn_in
    assign turn_valid[0][j] = accept_lane[j];
    if (j < CHECKERS) begin : g_event
      assign turn_payload[0][j] = lane_payload[STEPS][j];
    end else begin : g_spare
      assign turn_payload[0][j] = '0;
    end
  end

  for (genvar r = 0; r < POINTER_BITS; r++) begin : g_turn
    for (genvar j = 0; j < EVENT_QUEUE; j++) begin : g_lane
      localparam int FROM = (j - (1 << r) + EVENT_QUEUE) % EVENT_QUEUE;

      assign turn_valid[r+1][j] = write_pointer[r] ? turn_valid[r][FROM] : turn_valid[r][j];
      assign turn_payload[r+1][j] = write_pointer[r] ? turn_payload[r][FROM] : turn_payload[r][j];
    end
  end

  // queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free <= COUNT_BITS'(EVENT_QUEUE);
    end else begin
      if (pop) begin
        write_pointer <= write_pointer + POINTER_BITS'(accepted_pop);
        read_pointer <= read_pointer + 1'b1;
        free <= free_after_pop - accepted_pop;
      end else begin
        write_pointer <= write_pointer + POINTER_BITS'(accepted_hold);
        free <= free - accepted_hold;
      end
    end
  end

  // entries
  logic [ENTRY_BITS-1:0] entry_word [EVENT_QUEUE];

  for (genvar j = 0; j < EVENT_QUEUE; j++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    ocm_clock_gate u_gate (
      .clk         (clk),
      .enable      (turn_valid[POINTER_BITS][j]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {packed_stamp, turn_payload[POINTER_BITS][j]};
    end

    assign entry_word[j] = entry;
  end

  assign {head_stamp, head_checker, head_info} = entry_word[read_pointer];

endmodule
