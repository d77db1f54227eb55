// Active list of one orientation class for the band sweep.
module sweep_list
  import wgc_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int HORIZONTAL = 0,
  parameter int DIAGONAL = 0,
  parameter int DIAGONAL_CLASS = 1,
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      clear,          // abandon the band

  // ITEMS
  input  logic [1:0]                push_valid,     // lane 1 only with lane 0
  input  logic [1:0][ITEM_BITS-1:0] push_item,
  output logic [1:0]                queue_count,

  // MEASUREMENTS
  output logic                      pair_valid,
  output logic [PAIR_BITS-1:0]      pair_data,
  input  logic                      pair_pop,

  // DROPPED SEGMENTS
  output logic                      drop_valid,
  output logic [3:0]                drop_line,
  output logic [2:0]                drop_strip,

  // CARRIED EDGES
  output logic                      carry_valid,
  output logic [2:0]                carry_strip,
  output logic [$clog2(ENTRIES)-1:0] carry_index,
  output logic [DIAGONAL_CARRY_BITS-1:0] carry_entry,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                      carry_pop,      // not used by the 90 degree list
  // verilator lint_on UNUSEDSIGNAL

  output logic                      busy
);

  localparam int PAIR_DEPTH = 4;

  logic [ITEM_BITS-1:0] head;
  logic [ITEM_BITS-1:0] second;
  // verilator lint_off UNUSEDSIGNAL
  logic [ITEM_BITS-1:0] head_next;      // read only where a bit is kept
  // verilator lint_on UNUSEDSIGNAL
  logic                 head_load;
  logic                 head_valid;
  logic                 head_end;
  logic                 head_pop;
  logic [1:0]           remaining;
  logic [2:0]           strip;
  logic                 pass_done;
  logic [1:0]           pair_push;
  logic [1:0][PAIR_BITS-1:0] pair_lane;
  logic                 pair_first;     // lane 0 is pushed
  logic [2:0]           pair_count;
  logic                 core_busy;

  // ITEM BITS
  // Only the item bits that the list reads are stored, so that no queue register stays constant.
  function automatic logic [ITEM_BITS-1:0] item_field(input int msb, input int lsb);
    logic [ITEM_BITS-1:0] mask;

    mask = '0;
    for (int index = lsb; index <= msb; index++) begin
      mask[index] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [ITEM_BITS-1:0] RANGE_ITEM = item_field(RANGE_CARRIED, 0) | item_field(ITEM_END, ITEM_END);
  localparam logic [ITEM_BITS-1:0] VERTICAL_ITEM = item_field(KEYED_FIRST_LSB + 3, KEYED_KEY_LSB)
      | item_field(KEYED_LAST_LSB + 3, KEYED_LAST_LSB) | item_field(KEYED_REFERENCE_MSB, KEYED_CORE)
      | item_field(ITEM_END, ITEM_END);
  localparam logic [ITEM_BITS-1:0] DIAGONAL_ITEM = item_field(KEYED_REFERENCE_MSB, KEYED_KEY_LSB)
      | item_field(ITEM_END, ITEM_DUMP);
  localparam logic [ITEM_BITS-1:0] SECOND_KEPT = (HORIZONTAL != 0) ? RANGE_ITEM
      : (DIAGONAL != 0) ? DIAGONAL_ITEM : VERTICAL_ITEM;
  localparam logic [ITEM_BITS-1:0] HEAD_KEPT = SECOND_KEPT;

  // DIAGONAL DISTANCES
  // sqrt(2) times a line count up to 32, in sixteenths of a pixel, rounded down
  function automatic logic [63:0][9:0] root_two_table();
    logic [63:0][9:0] values;

    for (int lines = 0; lines < 64; lines++) begin
      values[lines] = 10'((362 * ((lines < 32) ? lines : 32)) >> 4);
    end
    return values;
  endfunction

  // INPUT QUEUE
  // The head always sits in its own register, so the key broadcast starts at a flop. A word that
  // finds the queue full comes back only after the read latency, so the 90 degree list, which
  // takes most words of a dense band, keeps a third item to work on meanwhile.
  assign head_valid = queue_count != 2'd0;
  assign head_end = head[ITEM_END];
  assign remaining = queue_count - {1'b0, head_pop};
  assign head_load = (remaining == 2'd0) | head_pop;
  assign head_next = (remaining == 2'd0) ? push_item[0] : second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (clear) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= remaining + {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
    end
  end

  logic head_clock;
  logic second_clock;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      ((remaining <= 2'd1) | ((remaining == 2'd2) & head_pop)),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  logic [ITEM_BITS-1:0] third;
  logic                 third_clock;

  if (QUEUE_DEPTH > 2) begin : third_slot
    clock_gate u_third_gate (
      .clk         (clk),
      .enable      ((remaining == 2'd1) | (remaining == 2'd2)),
      .test_enable (scan_en),
      .gated_clk   (third_clock)
    );
  end else begin : no_third_slot
    assign third_clock = 1'b0;
  end

  for (genvar position = 0; position < ITEM_BITS; position++) begin : queue_bit
    if (HEAD_KEPT[position]) begin : head_kept
      always_ff @(posedge head_clock) begin
        head[position] <= head_next[position];
      end
    end else begin : head_unused
      assign head[position] = 1'b0;
    end

    if (SECOND_KEPT[position]) begin : second_kept
      always_ff @(posedge second_clock) begin
        second[position] <= (remaining == 2'd0) ? push_item[1][position]
                            : (remaining == 2'd1) ? push_item[0][position] : third[position];
      end
    end else begin : second_unused
      assign second[position] = 1'b0;
    end

    if (SECOND_KEPT[position] && QUEUE_DEPTH > 2) begin : third_kept
      always_ff @(posedge third_clock) begin
        third[position] <= (remaining == 2'd1) ? push_item[1][position] : push_item[0][position];
      end
    end else begin : third_unused
      assign third[position] = 1'b0;
    end
  end

  // STRIP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip <= 3'd0;
    end else if (clear) begin
      strip <= 3'd0;
    end else if (pass_done) begin
      strip <= strip + 3'd1;
    end
  end

  // MEASUREMENT QUEUE
  // verilator lint_off MULTIDRIVEN
  logic [PAIR_DEPTH-1:0][PAIR_BITS-1:0] pair_store;     // each slot on its own gated clock
  // verilator lint_on MULTIDRIVEN
  logic [1:0]                           pair_write_pointer;
  logic [1:0]                           pair_read_pointer;
  logic [1:0]                           pair_second_pointer;
  logic                                 pair_take;

  assign pair_valid = pair_count != 3'd0;
  assign pair_data = pair_store[pair_read_pointer];
  assign pair_take = pair_pop & pair_valid;
  assign pair_second_pointer = pair_write_pointer + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 3'd0;
      pair_write_pointer <= 2'd0;
      pair_read_pointer <= 2'd0;
    end else if (clear) begin
      pair_count <= 3'd0;
      pair_write_pointer <= 2'd0;
      pair_read_pointer <= 2'd0;
    end else begin
      pair_count <= pair_count + {2'd0, pair_push[0]} + {2'd0, pair_push[1]} - {2'd0, pair_take};
      pair_write_pointer <= pair_write_pointer + {1'b0, pair_push[0]} + {1'b0, pair_push[1]};
      pair_read_pointer <= pair_read_pointer + {1'b0, pair_take};
    end
  end

  // Lane 1 never writes the slot at the write pointer, and the 0 degree list pushes lane 0 alone.
  for (genvar slot = 0; slot < PAIR_DEPTH; slot++) begin : pair_slot
    logic first_lane;
    logic slot_clock;

    assign first_lane = (HORIZONTAL != 0) || (pair_write_pointer == 2'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((pair_push[0] && pair_write_pointer == 2'(slot))
                    || (pair_push[1] && pair_second_pointer == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      pair_store[slot] <= (first_lane && pair_first) ? pair_lane[0] : pair_lane[1];
    end
  end

  assign busy = head_valid | pair_valid | drop_valid | core_busy;

  if (HORIZONTAL == 0) begin : keyed

    // KEYED ENTRIES
    // entry word: reference, core, last line, first line, parity, polarity, key
    // The 90 degree list keeps no last line, and its lines are 4 bits. A diagonal entry's lines are
    // negative where it came from the band before.
    localparam int LINE_BITS = (DIAGONAL != 0) ? 5 : 4;
    localparam int FIRST_LSB = 18;
    localparam int FIRST_MSB = FIRST_LSB + LINE_BITS - 1;
    localparam int LAST_LSB = FIRST_MSB + 1;
    localparam int LAST_MSB = LAST_LSB + LINE_BITS - 1;
    localparam int CORE = (DIAGONAL != 0) ? LAST_MSB + 1 : FIRST_MSB + 1;
    localparam int REFERENCE_LSB = CORE + 1;
    localparam int REFERENCE_MSB = CORE + 9;
    localparam int DATA_BITS = REFERENCE_MSB + 1;

    typedef enum logic [1:0] {
      HOLD = 2'd0,
      SHIFT_UP = 2'd1,
      SHIFT_DOWN = 2'd2,
      LOAD = 2'd3
    } select_t;

    logic [ENTRIES-1:0]                entry_valid;
    // verilator lint_off MULTIDRIVEN
    logic [ENTRIES-1:0][DATA_BITS-1:0] entry_data;     // each entry on its own gated clock
    // verilator lint_on MULTIDRIVEN
    logic [DATA_BITS-1:0]              head_data;
    logic                              head_dump;
    logic [LINE_BITS-1:0]              sweep;
    logic [LINE_BITS-1:0]              target;
    logic [ENTRIES-1:0]                lower;          // key at or below the head's
    logic [ENTRIES-1:0]                due;
    logic [ENTRIES-1:0]                due_prefix;     // a due entry at or below
    logic [ENTRIES-1:0]                load_edge;
    logic [ENTRIES-1:0]                first_due;
    logic                              any_due;
    logic                              room;
    logic                              retire;
    logic                              insert;
    logic                              drop;
    logic                              operation;
    logic                              dump_start;
    logic                              dump_step;
    logic                              dump_done;
    logic                              merge;          // the head continues the retiring entry

    assign head_dump = head[ITEM_DUMP];

    // COMPARE
    // A diagonal list takes lower from the compares of its due test.
    if (DIAGONAL == 0) begin : compare
      for (genvar index = 0; index < ENTRIES; index++) begin : entry
        assign lower[index] = entry_valid[index]
                              & (entry_data[index][15:0] <= head[KEYED_KEY_MSB:KEYED_KEY_LSB]);
      end
    end

    always_comb begin
      due_prefix = due;
      for (int span = 1; span < ENTRIES; span = span * 2) begin
        due_prefix = due_prefix | (due_prefix << span);
      end
    end

    assign any_due = due_prefix[ENTRIES-1];
    assign load_edge = ~lower & {lower[ENTRIES-2:0], 1'b1};
    assign first_due = due & ~{due_prefix[ENTRIES-2:0], 1'b0};

    // OPERATION
    // Room for two measurements is reserved before each operation. Retirements pair on the old
    // sweep line, which moves to the target only when the segment is inserted or dropped.
    logic       read_valid;
    logic [2:0] reserved;

    assign reserved = pair_count + (read_valid ? 3'd2 : 3'd0);
    assign room = reserved <= 3'(PAIR_DEPTH - 2);
    assign operation = head_valid & ~head_end & ~head_dump & room;
    assign retire = operation & any_due;
    assign insert = operation & ~any_due & ~entry_valid[ENTRIES-1];
    assign drop = operation & ~any_due & entry_valid[ENTRIES-1];
    assign pass_done = head_valid & head_end;
    assign head_pop = pass_done | insert | drop | dump_done;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sweep <= LINE_BITS'(15);
      end else if (clear || pass_done) begin
        sweep <= LINE_BITS'(15);
      end else if (insert || drop) begin
        sweep <= target;
      end
    end

    // SHIFT
    for (genvar index = 0; index < ENTRIES; index++) begin : entry
      select_t              select;
      logic [DATA_BITS-1:0] below;
      logic [DATA_BITS-1:0] above;
      logic                 valid_below;
      logic                 valid_above;
      logic                 lower_below;
      logic [DATA_BITS-1:0] data_next;
      logic                 valid_next;
      logic                 entry_clock;

      if (index == 0) begin : bottom
        assign below = head_data;
        assign valid_below = 1'b1;
        assign lower_below = 1'b1;
      end else begin : inner_below
        assign below = entry_data[index-1];
        assign valid_below = entry_valid[index-1];
        assign lower_below = lower[index-1];
      end

      if (index == ENTRIES - 1) begin : top
        assign above = entry_data[index];
        assign valid_above = 1'b0;
      end else begin : inner_above
        assign above = entry_data[index+1];
        assign valid_above = entry_valid[index+1];
      end

      always_comb begin
        if (insert) begin
          if (lower[index]) begin
            select = HOLD;
          end else if (load_edge[index]) begin
            select = LOAD;
          end else begin
            select = SHIFT_UP;
          end
        end else if (retire && due_prefix[index]) begin
          select = SHIFT_DOWN;
        end else begin
          select = HOLD;
        end
      end

      always_comb begin
        case (select)
          SHIFT_UP: valid_next = valid_below;
          SHIFT_DOWN: valid_next = valid_above;
          LOAD: valid_next = 1'b1;
          default: valid_next = entry_valid[index];
        endcase
      end

      // GATED DATA
      // The selects count only while the gate is open, in an insert or a retirement. So they come
      // from the entry's own prefix bit and the compare below it, which keeps the insert decision
      // off the data path.
      clock_gate u_gate (
        .clk         (clk),
        .enable      (select != HOLD),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      list_select #(
        .WIDTH (DATA_BITS)
      ) u_select (
        .up_select   (~due_prefix[index] & ~lower_below),
        .down_select (due_prefix[index]),
        .load_select (~due_prefix[index] & lower_below),
        .up          (below),
        .down        (above),
        .load        (head_data),
        .data        (data_next)
      );

      always_ff @(posedge entry_clock) begin
        entry_data[index] <= data_next;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[index] <= 1'b0;
        end else if (clear || pass_done) begin
          entry_valid[index] <= 1'b0;
        end else begin
          entry_valid[index] <= valid_next;
        end
      end
    end

    // NEIGHBOUR READ
    // Neighbours are read from the shifted list in the cycle after the operation. A diagonal
    // list also walks its entries through the left read during a dump.
    localparam int INDEX_BITS = $clog2(ENTRIES);

    function automatic logic [INDEX_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
      logic [INDEX_BITS-1:0] position;

      position = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        if (onehot[index]) begin
          position = position | INDEX_BITS'(index);
        end
      end
      return position;
    endfunction

    logic                  read_retire;
    logic [INDEX_BITS-1:0] read_left;
    logic [INDEX_BITS-1:0] read_right;
    logic                  read_left_exists;
    logic                  read_right_inside;
    logic [LINE_BITS-1:0]  read_line;
    logic [ENTRIES-1:0]    operation_onehot;
    logic [ENTRIES-1:0]    right_onehot;

    assign operation_onehot = retire ? first_due : load_edge;
    assign right_onehot = retire ? operation_onehot : {operation_onehot[ENTRIES-2:0], 1'b0};

    // A continued entry retires without pairing, since the head takes its place.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
      end else if (clear) begin
        read_valid <= 1'b0;
      end else begin
        read_valid <= (retire & ~merge) | insert;
      end
    end

    // The read registers and the new entry's word share one gate. The left read stays apart,
    // since a diagonal list also steps it through a dump.
    logic read_clock;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (retire || insert),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_retire <= retire;
      read_right <= encode(right_onehot);
      read_left_exists <= ~operation_onehot[0];
      read_right_inside <= right_onehot != '0;
      read_line <= retire ? sweep : target;
    end

    // The 135 degree list walks a dump from its highest key down.
    localparam bit DUMP_DOWN = (DIAGONAL != 0) && (DIAGONAL_CLASS == 3);

    logic [INDEX_BITS-1:0] dump_first;

    assign dump_first = DUMP_DOWN ? encode(entry_valid & ~{1'b0, entry_valid[ENTRIES-1:1]}) : '0;

    always_ff @(posedge clk) begin
      if (retire || insert) begin
        read_left <= encode({1'b0, operation_onehot[ENTRIES-1:1]});
      end else if (dump_start) begin
        read_left <= dump_first;
      end else if (dump_step) begin
        read_left <= DUMP_DOWN ? read_left - 1'b1 : read_left + 1'b1;
      end
    end

    // The reads are padded to a power of two, so that an index past the last entry reads zero
    // when ENTRIES is not a power of two.
    localparam int PADDED = 2 ** INDEX_BITS;

    logic [PADDED-1:0] valid_padded;

    always_comb begin
      valid_padded = '0;
      valid_padded[ENTRIES-1:0] = entry_valid;
    end

    // DROPS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_valid <= 1'b0;
      end else if (clear) begin
        drop_valid <= 1'b0;
      end else begin
        drop_valid <= drop;
      end
    end

    if (DIAGONAL == 0) begin : vertical

      logic [3:0] head_last;

      assign head_data = {head[KEYED_REFERENCE_MSB:KEYED_CORE], head[KEYED_FIRST_LSB+3:KEYED_KEY_LSB]};
      assign head_last = head[KEYED_LAST_LSB+3:KEYED_LAST_LSB];
      assign target = (head_last < sweep) ? head_last : sweep;

      // DUE
      // An entry is due when its first line lies below the target.
      for (genvar index = 0; index < ENTRIES; index++) begin : late
        assign due[index] = entry_valid[index] & (entry_data[index][FIRST_MSB:FIRST_LSB] > target);
      end

      // PAIR READ
      logic [27:0]              read_new;
      logic [ENTRIES-1:0][27:0] entry_pair;
      logic [PADDED-1:0][27:0]  pair_padded;
      logic                     right_exists;
      logic [27:0]              left_pair;
      logic [17:0]              right_pair;

      always_ff @(posedge read_clock) begin
        read_new <= {head_data[31:22], head_data[17:0]};
      end

      for (genvar index = 0; index < ENTRIES; index++) begin : pair_word
        assign entry_pair[index] = {entry_data[index][31:22], entry_data[index][17:0]};
      end

      always_comb begin
        pair_padded = '0;
        pair_padded[ENTRIES-1:0] = entry_pair;
      end

      assign right_exists = read_right_inside & valid_padded[read_right];
      assign left_pair = pair_padded[read_left];
      assign right_pair = pair_padded[read_right][17:0];

      // PAIRS
      // pair word: reference, core, parity, polarity, key
      function automatic logic [PAIR_BITS:0] form_pair(
        input logic [27:0] low,
        input logic [17:0] high,
        input logic [2:0]  strip_number,
        input logic [3:0]  line
      );
        logic [15:0] value;
        logic        reported;

        value = high[15:0] - low[15:0];
        reported = (low[16] != high[16]) && (low[17] == high[17]) && low[18];
        return {reported, 1'b0, line, strip_number, low[27:19], value, ~low[16]};
      endfunction

      logic [PAIR_BITS:0] first_pair;
      logic [PAIR_BITS:0] second_pair;
      logic               first_reported;
      logic               second_reported;

      assign first_pair = form_pair(left_pair, read_retire ? right_pair : read_new[17:0], strip, read_line);
      assign second_pair = form_pair(read_new, right_pair, strip, read_line);
      assign first_reported = read_valid & read_left_exists & (right_exists | ~read_retire) & first_pair[PAIR_BITS];
      assign second_reported = read_valid & ~read_retire & right_exists & second_pair[PAIR_BITS];
      assign pair_push[0] = first_reported | second_reported;
      assign pair_push[1] = first_reported & second_reported;
      assign pair_lane[0] = first_pair[PAIR_BITS-1:0];
      assign pair_lane[1] = second_pair[PAIR_BITS-1:0];
      assign pair_first = first_reported;

      always_ff @(posedge clk) begin
        if (drop) begin
          drop_line <= target;
          drop_strip <= strip;
        end
      end

      assign merge = 1'b0;
      assign dump_start = 1'b0;
      assign dump_step = 1'b0;
      assign dump_done = 1'b0;
      assign core_busy = read_valid;
      assign carry_valid = 1'b0;
      assign carry_strip = 3'd0;
      assign carry_index = '0;
      assign carry_entry = '0;

    end else begin : diagonal

      localparam logic [15:0] CARRY_KEY_SHIFT = 16'((DIAGONAL_CLASS == 1) ? 181 : -181);

      logic [15:0]        head_key;
      logic [4:0]         head_last;
      logic [4:0]         merged_last;      // last line after continued entries retired
      logic [5:0]         reach;            // first lines above this have lingered too long
      logic [5:0]         continue_line;
      logic [16:0]        key_floor;
      logic [16:0]        key_ceiling;
      logic [ENTRIES-1:0] continued;        // the head continues the entry

      assign head_key = head[KEYED_KEY_MSB:KEYED_KEY_LSB];
      assign head_last = head[KEYED_LAST_MSB:KEYED_LAST_LSB];
      assign head_data = {head[KEYED_REFERENCE_MSB:KEYED_CORE], merged_last, head[KEYED_FIRST_MSB:KEYED_KEY_LSB]};
      assign target = ($signed(head_last) < $signed(sweep)) ? head_last : sweep;

      // DUE
      // A key within 4 of the head's lies in the eight above the floor, so it shares its upper bits
      // with the floor or with the ceiling. Two equality tests then stand for two magnitude compares.
      // The head's upper bits are the floor's when its low bits are 4 or more and the ceiling's
      // otherwise, so one compare with the floor's upper bits completes lower.
      assign reach = {target[4], target} + 6'd12;
      assign continue_line = {head_last[4], head_last} + 6'd1;
      assign key_floor = {1'b0, head_key} - 17'd4;
      assign key_ceiling = {1'b0, head_key} + 17'd4;

      for (genvar index = 0; index < ENTRIES; index++) begin : late
        logic [15:0] key;
        logic [5:0]  first;
        logic        lingered;
        logic        at_floor;
        logic        at_ceiling;
        logic        below_floor;
        logic        low_within;       // low bits at or below the head's
        logic        near;

        assign key = entry_data[index][15:0];
        assign first = {entry_data[index][FIRST_MSB], entry_data[index][FIRST_MSB:FIRST_LSB]};
        assign lingered = $signed(first) > $signed(reach);
        assign at_floor = key[15:3] == key_floor[15:3];
        assign at_ceiling = key[15:3] == key_ceiling[15:3];
        assign below_floor = key[15:3] < key_floor[15:3];
        assign low_within = key[2:0] <= head_key[2:0];
        assign near = (at_floor & ~key_floor[16] & (key[2:0] >= key_floor[2:0]))
                      | (at_ceiling & ~key_ceiling[16] & (key[2:0] <= key_ceiling[2:0]));
        assign lower[index] = entry_valid[index]
                              & ((~key_floor[16] & (below_floor | (at_floor & (~head_key[2] | low_within))))
                                 | (at_ceiling & ~head_key[2] & low_within));
        assign continued[index] = entry_valid[index] & (entry_data[index][16] == head[KEYED_POLARITY])
                                  & (entry_data[index][17] == head[KEYED_PARITY]) & near
                                  & (first == continue_line);
        assign due[index] = entry_valid[index] & (lingered | continued[index]);
      end

      // CONTINUATION
      // A retiring entry that the head continues hands the head its last line.
      logic [ENTRIES-1:0] merge_onehot;
      logic [4:0]         retired_last;

      assign merge_onehot = first_due & continued;
      assign merge = retire & (merge_onehot != '0);

      always_comb begin
        retired_last = 5'd0;
        for (int index = 0; index < ENTRIES; index++) begin
          retired_last = retired_last | (entry_data[index][LAST_MSB:LAST_LSB] & {5{merge_onehot[index]}});
        end
      end

      always_ff @(posedge clk) begin
        if (head_load) begin
          merged_last <= head_next[KEYED_LAST_MSB:KEYED_LAST_LSB];
        end else if (merge) begin
          merged_last <= retired_last;
        end
      end

      // PAIR READ
      // An insert reads two entries on each side, since a neighbour that does not face the new
      // entry is looked past. Entries on the right are only ever the higher of a pair, which
      // needs neither the core bit nor the reference.
      localparam logic [DATA_BITS-1:0] HIGH_FIELDS = ~DATA_BITS'(item_field(REFERENCE_MSB, CORE));

      logic [DATA_BITS-1:0]              read_new;
      logic [PADDED-1:0][DATA_BITS-1:0]  data_padded;
      logic [DATA_BITS-1:0]              left_near;
      logic [DATA_BITS-1:0]              left_far;
      logic [DATA_BITS-1:0]              right_near;
      logic [DATA_BITS-1:0]              right_far;
      logic                              left_far_exists;
      logic                              right_near_exists;
      logic                              right_far_exists;

      always_ff @(posedge read_clock) begin
        read_new <= head_data;
      end

      always_comb begin
        data_padded = '0;
        data_padded[ENTRIES-1:0] = entry_data;
      end

      // LEFT READS
      // The near and far reads lie in the pair of entries that read_left / 2 selects or in the odd
      // entry below it. So three selects among half the entries share one decode, and the chosen
      // words are then put in order.
      localparam int HALF = PADDED / 2;

      logic [HALF-1:0][DATA_BITS-1:0] even_entry;
      logic [HALF-1:0][DATA_BITS-1:0] odd_entry;
      logic [HALF-1:0]                left_select;
      logic [DATA_BITS-1:0]           left_even;
      logic [DATA_BITS-1:0]           left_odd;
      logic [DATA_BITS-1:0]           left_below;     // odd entry of the pair below

      always_comb begin
        for (int index = 0; index < HALF; index++) begin
          even_entry[index] = data_padded[2 * index];
          odd_entry[index] = data_padded[2 * index + 1];
        end
      end

      assign left_select = HALF'(1) << read_left[INDEX_BITS-1:1];

      always_comb begin
        left_even = '0;
        left_odd = '0;
        left_below = '0;
        for (int index = 0; index < HALF; index++) begin
          left_even = left_even | (even_entry[index] & {DATA_BITS{left_select[index]}});
          left_odd = left_odd | (odd_entry[index] & {DATA_BITS{left_select[index]}});
          left_below = left_below | (odd_entry[(index + HALF - 1) % HALF] & {DATA_BITS{left_select[index]}});
        end
      end

      assign left_near = read_left[0] ? left_odd : left_even;
      assign left_far = read_left[0] ? left_even : left_below;
      assign right_near = data_padded[read_right] & HIGH_FIELDS;
      assign right_far = data_padded[read_right + 1'b1] & HIGH_FIELDS;
      assign left_far_exists = read_left_exists & (read_left != '0);
      assign right_near_exists = read_right_inside & valid_padded[read_right];
      assign right_far_exists = right_near_exists & (read_right != INDEX_BITS'(ENTRIES - 1))
                                & valid_padded[read_right + 1'b1];

      // OVERLAP
      // Line spans lie in -32 to 32, and a negative span always passes the lower test and fails
      // the upper one, so the table needs no negative spans.
      localparam logic [63:0][9:0] ROOT_TWO = root_two_table();

      // verilator lint_off UNUSEDSIGNAL
      function automatic logic overlapping(
        input logic [DATA_BITS-1:0] low,
        input logic [DATA_BITS-1:0] high,
        input logic [15:0]          distance
      );
        logic [6:0] low_first;
        logic [6:0] low_last;
        logic [6:0] high_first;
        logic [6:0] high_last;
        logic [6:0] lower_lines;
        logic [6:0] upper_lines;
        logic       short;

        low_first = 7'(signed'(low[FIRST_MSB:FIRST_LSB]));
        low_last = 7'(signed'(low[LAST_MSB:LAST_LSB]));
        high_first = 7'(signed'(high[FIRST_MSB:FIRST_LSB]));
        high_last = 7'(signed'(high[LAST_MSB:LAST_LSB]));
        if (DIAGONAL_CLASS == 1) begin
          lower_lines = low_first - high_last - 7'd1;
          upper_lines = low_last - high_first + 7'd1;
        end else begin
          lower_lines = high_first - low_last - 7'd1;
          upper_lines = high_last - low_first + 7'd1;
        end
        short = distance[15:10] == 6'd0;
        return (lower_lines[6] | ~short | (ROOT_TWO[lower_lines[5:0]] <= distance[9:0]))
               & ~upper_lines[6] & short & (distance[9:0] <= ROOT_TWO[upper_lines[5:0]]);
      endfunction
      // verilator lint_on UNUSEDSIGNAL

      logic [DATA_BITS-1:0] left_partner;
      logic [15:0]          distance_left_near;
      logic [15:0]          distance_left_far;
      logic [15:0]          distance_right_near;
      logic [15:0]          distance_right_far;
      logic                 overlap_left_near;
      logic                 overlap_left_far;
      logic                 overlap_right_near;
      logic                 overlap_right_far;
      logic                 skip_left;
      logic                 skip_right;

      assign left_partner = read_retire ? right_near : read_new;
      assign distance_left_near = left_partner[15:0] - left_near[15:0];
      assign distance_left_far = read_new[15:0] - left_far[15:0];
      assign distance_right_near = right_near[15:0] - read_new[15:0];
      assign distance_right_far = right_far[15:0] - read_new[15:0];
      assign overlap_left_near = overlapping(left_near, left_partner, distance_left_near);
      assign overlap_left_far = overlapping(left_far, read_new, distance_left_far);
      assign overlap_right_near = overlapping(read_new, right_near, distance_right_near);
      assign overlap_right_far = overlapping(read_new, right_far, distance_right_far);
      assign skip_left = ~read_retire & left_far_exists
                         & ((left_near[17] != read_new[17]) | ~overlap_left_near);
      assign skip_right = right_far_exists & ((read_new[17] != right_near[17]) | ~overlap_right_near);

      // ACROSS THE BAND BOUNDARY
      // Below line 0 a pair is reported only when its edges face each other across the boundary
      // alone. The entry whose facing lines lie lower is the higher key at 135 degrees and the
      // lower key at 45 degrees. Given that the whole entries overlap, their parts above line 0
      // overlap unless the lower entry reaches into this band and the upper one's part above is too
      // short, and their parts in this band overlap unless the upper entry reaches above and the
      // lower one's part is too short.
      function automatic logic within_lines(input logic [15:0] distance, input logic [4:0] lines);
        return (distance[15:10] == 6'd0) && (distance[9:0] <= ROOT_TWO[{1'b0, lines}]);
      endfunction

      // verilator lint_off UNUSEDSIGNAL
      function automatic logic across_only(
        input logic [DATA_BITS-1:0] low,
        input logic [DATA_BITS-1:0] high,
        input logic [15:0]          distance
      );
        logic [DATA_BITS-1:0] lower_entry;
        logic [DATA_BITS-1:0] upper_entry;
        logic [4:0]           lower_first;
        logic [4:0]           lower_last;
        logic [4:0]           upper_first;
        logic [4:0]           upper_last;
        logic                 before_overlap;
        logic                 band_overlap;

        lower_entry = (DIAGONAL_CLASS == 3) ? high : low;
        upper_entry = (DIAGONAL_CLASS == 3) ? low : high;
        lower_first = lower_entry[FIRST_MSB:FIRST_LSB];
        lower_last = lower_entry[LAST_MSB:LAST_LSB];
        upper_first = upper_entry[FIRST_MSB:FIRST_LSB];
        upper_last = upper_entry[LAST_MSB:LAST_LSB];
        before_overlap = lower_first[4] && upper_first[4]
                         && (lower_last[4] || within_lines(distance, 5'd0 - upper_first));
        band_overlap = !lower_last[4] && !upper_last[4]
                       && (!upper_first[4] || within_lines(distance, lower_last + 5'd1));
        return !before_overlap && !band_overlap;
      endfunction
      // verilator lint_on UNUSEDSIGNAL

      // PAIRS
      // pair word: line, strip, reference, value, kind
      function automatic logic [PAIR_BITS:0] form_pair(
        input logic [DATA_BITS-1:0] low,
        input logic [DATA_BITS-1:0] high,
        input logic [15:0]          value,
        input logic                 overlap,
        input logic [2:0]           strip_number,
        input logic [4:0]           line
      );
        logic reported;

        reported = (low[16] != high[16]) && (low[17] == high[17]) && low[CORE] && overlap
                   && (!line[4] || across_only(low, high, value));
        return {reported, line, strip_number, low[REFERENCE_MSB:REFERENCE_LSB], value, ~low[16]};
      endfunction

      // Both candidates of each pair are formed, so that looking past a neighbour only chooses.
      // The left neighbour is looked past only at an insert, where the partner is the new entry.
      logic [PAIR_BITS:0] first_near_pair;
      logic [PAIR_BITS:0] first_far_pair;
      logic [PAIR_BITS:0] second_near_pair;
      logic [PAIR_BITS:0] second_far_pair;
      logic [PAIR_BITS:0] first_pair;
      logic [PAIR_BITS:0] second_pair;
      logic               first_reported;
      logic               second_reported;

      assign first_near_pair = form_pair(left_near, left_partner, distance_left_near, overlap_left_near,
                                         strip, read_line);
      assign first_far_pair = form_pair(left_far, read_new, distance_left_far, overlap_left_far,
                                        strip, read_line);
      assign second_near_pair = form_pair(read_new, right_near, distance_right_near, overlap_right_near,
                                          strip, read_line);
      assign second_far_pair = form_pair(read_new, right_far, distance_right_far, overlap_right_far,
                                         strip, read_line);
      assign first_pair = skip_left ? first_far_pair : first_near_pair;
      assign second_pair = skip_right ? second_far_pair : second_near_pair;
      assign first_reported = read_valid & read_left_exists & (right_near_exists | ~read_retire)
                              & first_pair[PAIR_BITS];
      assign second_reported = read_valid & ~read_retire & right_near_exists & second_pair[PAIR_BITS];
      assign pair_push[0] = first_reported | second_reported;
      assign pair_push[1] = first_reported & second_reported;
      assign pair_lane[0] = first_pair[PAIR_BITS-1:0];
      assign pair_lane[1] = second_pair[PAIR_BITS-1:0];
      assign pair_first = first_reported;

      // A carried segment that is dropped flags line 0.
      always_ff @(posedge clk) begin
        if (drop) begin
          drop_line <= target[4] ? 4'd0 : target[3:0];
          drop_strip <= strip;
        end
      end

      // CARRY OUT
      // At a dump token the entries that reach line 4 are offered in order of key, one carry
      // slot each, with the key that the next band's list uses. The walk waits on each offered
      // entry until it is taken, so the offer is read straight from the list. The 135 degree
      // list offers its highest key first, so that the next band reads its carried entries from
      // the side that can face only lines of that band.
      logic dumping;
      logic dump_present;
      logic dump_wanted;

      assign dump_start = head_valid & head_dump & ~dumping;
      assign dump_present = dumping & valid_padded[read_left];
      assign dump_wanted = ~left_near[LAST_MSB] & (left_near[LAST_MSB-1:LAST_MSB-2] != 2'd0);
      assign dump_step = (dump_present & ~dump_wanted) | (carry_valid & carry_pop);
      assign dump_done = dumping & ((~dump_present & ~carry_valid)
                                    | (dump_step & (read_left == (DUMP_DOWN ? '0 : INDEX_BITS'(ENTRIES - 1)))));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          dumping <= 1'b0;
          carry_valid <= 1'b0;
        end else if (clear) begin
          dumping <= 1'b0;
          carry_valid <= 1'b0;
        end else begin
          if (dump_start) begin
            dumping <= 1'b1;
          end else if (dump_done) begin
            dumping <= 1'b0;
          end
          if (dump_present && dump_wanted && !carry_valid) begin
            carry_valid <= 1'b1;
          end else if (carry_pop) begin
            carry_valid <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (dump_start) begin
          carry_index <= '0;
        end else if (carry_valid && carry_pop) begin
          carry_index <= carry_index + 1'b1;
        end
      end

      assign carry_entry = {left_near[REFERENCE_MSB:CORE], left_near[LAST_MSB-1:LAST_LSB],
                            left_near[FIRST_MSB-1:FIRST_LSB], left_near[17:16], left_near[15:0] + CARRY_KEY_SHIFT};
      assign carry_strip = strip;
      assign core_busy = read_valid | dumping | carry_valid;

    end

  end else begin : ranged

    // RANGE ENTRIES
    // entry word: parity, polarity, y16, stop pixel, start pixel
    localparam int DATA_BITS = 35;

    typedef enum logic [1:0] {
      SCAN = 2'd0,
      MODIFY = 2'd1,
      DRAIN = 2'd2
    } state_t;

    typedef enum logic [1:0] {
      HOLD = 2'd0,
      SHIFT_UP = 2'd1,
      SHIFT_DOWN = 2'd2,
      LOAD = 2'd3
    } select_t;

    state_t                            state;
    logic [ENTRIES-1:0]                entry_valid;
    // verilator lint_off MULTIDRIVEN
    logic [ENTRIES-1:0][DATA_BITS-1:0] entry_data;     // each field on its own gated clock
    // verilator lint_on MULTIDRIVEN
    logic [DATA_BITS-1:0]              head_data;
    logic [11:0]                       edge_start;
    logic [11:0]                       edge_stop;
    logic [11:0]                       edge_after;     // first pixel right of the new edge
    logic [11:0]                       edge_before;    // last pixel left of the new edge
    logic [11:0]                       start_load;
    logic [11:0]                       stop_load;
    logic                              head_carried;
    logic                              started;        // the head edge has paired already
    logic [ENTRIES-1:0]                left;           // entirely left of the head edge
    logic [ENTRIES-1:0]                right;          // entirely right of the head edge
    logic [ENTRIES-1:0]                position_edge;  // first entry not left of it
    logic                              overlap;
    logic [DATA_BITS-1:0]              partner_read;
    logic [DATA_BITS-1:0]              partner;
    logic                              drop;
    logic                              lookup;
    logic                              insert;
    logic                              modify;
    logic                              drain_shift;
    logic                              drain_emit;
    logic                              cut_left;
    logic                              cut_right;
    logic                              shift_down;     // modify without a cut, or drain

    assign head_data = head[DATA_BITS-1:0];
    assign head_carried = head[RANGE_CARRIED];
    assign edge_start = head[RANGE_START_MSB:RANGE_START_LSB];
    assign edge_stop = head[RANGE_STOP_MSB:RANGE_STOP_LSB];
    assign edge_after = edge_stop + 12'd1;
    assign edge_before = edge_start - 12'd1;
    assign start_load = modify ? edge_after : edge_start;
    assign stop_load = modify ? edge_before : edge_stop;

    // COMPARE
    // Ranges are disjoint and in order of x, so the overlapped entries are contiguous from the edge.
    for (genvar index = 0; index < ENTRIES; index++) begin : compare
      assign left[index] = entry_valid[index] & (entry_data[index][23:12] < edge_start);
      assign right[index] = entry_data[index][11:0] > edge_stop;
    end

    assign position_edge = ~left & {left[ENTRIES-2:0], 1'b1};
    assign overlap = |(position_edge & entry_valid & ~right);

    always_comb begin
      partner_read = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        partner_read = partner_read | (entry_data[index] & {DATA_BITS{position_edge[index]}});
      end
    end

    // OPERATION
    // A carried edge is never dropped, since the carry holds at most as many edges as the list.
    logic scan_item;

    assign scan_item = (state == SCAN) & head_valid & ~head_end;
    assign drop = scan_item & ~started & ~head_carried & entry_valid[ENTRIES-2];
    assign lookup = scan_item & ~drop & ~head_carried & overlap;
    assign insert = scan_item & ~drop & (head_carried | ~overlap);
    assign modify = (state == MODIFY) & (pair_count != 3'(PAIR_DEPTH));
    assign cut_left = partner[11:0] < edge_start;
    assign cut_right = partner[23:12] > edge_stop;
    assign drain_emit = (state == DRAIN) & entry_valid[0] & ~entry_data[0][32] & ~carry_valid;
    assign drain_shift = (state == DRAIN) & entry_valid[0] & (entry_data[0][32] | ~carry_valid);
    assign shift_down = drain_shift | (modify & ~cut_left & ~cut_right);
    assign pass_done = (state == DRAIN) & ~entry_valid[0];
    assign head_pop = insert | drop | pass_done;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= SCAN;
        started <= 1'b0;
      end else if (clear) begin
        state <= SCAN;
        started <= 1'b0;
      end else begin
        case (state)
          SCAN: begin
            if (head_valid && head_end) begin
              state <= DRAIN;
            end else if (lookup) begin
              state <= MODIFY;
            end
            if (lookup) begin
              started <= 1'b1;
            end else if (insert || drop) begin
              started <= 1'b0;
            end
          end
          MODIFY: begin
            if (modify) begin
              state <= SCAN;
            end
          end
          default: begin
            if (pass_done) begin
              state <= SCAN;
            end
          end
        endcase
      end
    end

    logic partner_clock;

    clock_gate u_partner_gate (
      .clk         (clk),
      .enable      (lookup),
      .test_enable (scan_en),
      .gated_clk   (partner_clock)
    );

    always_ff @(posedge partner_clock) begin
      partner <= partner_read;
    end

    // SHIFT
    for (genvar index = 0; index < ENTRIES; index++) begin : entry
      select_t              select;
      select_t              start_select;
      select_t              stop_select;
      logic                 start_cut;
      logic                 stop_cut;
      logic                 edge_below;
      logic [DATA_BITS-1:0] below;
      logic [DATA_BITS-1:0] above;
      logic                 valid_below;
      logic                 valid_above;
      logic [DATA_BITS-1:0] data_next;
      logic                 valid_next;

      if (index == 0) begin : bottom
        assign below = head_data;
        assign valid_below = 1'b1;
        assign edge_below = 1'b0;
      end else begin : inner_below
        assign below = entry_data[index-1];
        assign valid_below = entry_valid[index-1];
        assign edge_below = position_edge[index-1];
      end

      if (index == ENTRIES - 1) begin : top
        assign above = entry_data[index];
        assign valid_above = 1'b0;
      end else begin : inner_above
        assign above = entry_data[index+1];
        assign valid_above = entry_valid[index+1];
      end

      always_comb begin
        select = HOLD;
        start_cut = 1'b0;
        stop_cut = 1'b0;
        if (insert) begin
          if (left[index]) begin
            select = HOLD;
          end else if (position_edge[index]) begin
            select = LOAD;
          end else begin
            select = SHIFT_UP;
          end
        end else if (modify) begin
          if (!cut_left && !cut_right) begin
            if (!left[index]) begin
              select = SHIFT_DOWN;
            end
          end else if (position_edge[index]) begin
            stop_cut = cut_left;
            start_cut = ~cut_left;
          end else if (cut_left && cut_right && !left[index]) begin
            select = SHIFT_UP;
            start_cut = edge_below;
          end
        end else if (drain_shift) begin
          select = SHIFT_DOWN;
        end
      end

      always_comb begin
        case (select)
          SHIFT_UP: valid_next = valid_below;
          SHIFT_DOWN: valid_next = valid_above;
          LOAD: valid_next = 1'b1;
          default: valid_next = entry_valid[index];
        endcase
      end

      // A cut loads the new end into one field while the others hold or shift.
      assign start_select = start_cut ? LOAD : select;
      assign stop_select = stop_cut ? LOAD : select;

      // FIELD GATES
      // A cut loads one field alone, so each field has its own gate. The selects count only while a
      // gate is open, which keeps the insert decision off the data path: a drain or an uncut modify
      // shifts down, the edge loads, and above the edge a start field loads when both ends are cut.
      logic start_clock;
      logic stop_clock;
      logic upper_clock;
      logic start_loads;
      logic field_loads;

      assign field_loads = position_edge[index];
      assign start_loads = position_edge[index] | (modify & edge_below);

      clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start_select != HOLD),
        .test_enable (scan_en),
        .gated_clk   (start_clock)
      );

      clock_gate u_stop_gate (
        .clk         (clk),
        .enable      (stop_select != HOLD),
        .test_enable (scan_en),
        .gated_clk   (stop_clock)
      );

      clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (select != HOLD),
        .test_enable (scan_en),
        .gated_clk   (upper_clock)
      );

      list_select #(
        .WIDTH (12)
      ) u_start_select (
        .up_select   (~shift_down & ~start_loads),
        .down_select (shift_down),
        .load_select (~shift_down & start_loads),
        .up          (below[11:0]),
        .down        (above[11:0]),
        .load        (start_load),
        .data        (data_next[11:0])
      );

      list_select #(
        .WIDTH (12)
      ) u_stop_select (
        .up_select   (~shift_down & ~field_loads),
        .down_select (shift_down),
        .load_select (~shift_down & field_loads),
        .up          (below[23:12]),
        .down        (above[23:12]),
        .load        (stop_load),
        .data        (data_next[23:12])
      );

      list_select #(
        .WIDTH (DATA_BITS - 24)
      ) u_select (
        .up_select   (~shift_down & ~field_loads),
        .down_select (shift_down),
        .load_select (~shift_down & field_loads),
        .up          (below[DATA_BITS-1:24]),
        .down        (above[DATA_BITS-1:24]),
        .load        (head_data[DATA_BITS-1:24]),
        .data        (data_next[DATA_BITS-1:24])
      );

      always_ff @(posedge start_clock) begin
        entry_data[index][11:0] <= data_next[11:0];
      end

      always_ff @(posedge stop_clock) begin
        entry_data[index][23:12] <= data_next[23:12];
      end

      always_ff @(posedge upper_clock) begin
        entry_data[index][DATA_BITS-1:24] <= data_next[DATA_BITS-1:24];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[index] <= 1'b0;
        end else if (clear) begin
          entry_valid[index] <= 1'b0;
        end else begin
          entry_valid[index] <= valid_next;
        end
      end
    end

    // PAIRS
    logic [15:0] edge_y16;
    logic [15:0] partner_y16;
    logic [15:0] pair_value;
    logic [11:0] pair_x;
    logic        pair_opposed;
    logic        pair_reported;

    assign edge_y16 = {{7{head[RANGE_Y16_MSB]}}, head[RANGE_Y16_MSB:RANGE_Y16_LSB]};
    assign partner_y16 = {{7{partner[32]}}, partner[32:24]};
    assign pair_value = edge_y16 - partner_y16;
    assign pair_x = cut_left ? edge_start : partner[11:0];
    assign pair_opposed = (partner[33] != head[RANGE_POLARITY]) && (partner[34] == head[RANGE_PARITY]);
    assign pair_reported = pair_opposed && (pair_x[11:9] == strip);
    assign pair_push[0] = modify & pair_reported;
    assign pair_push[1] = 1'b0;
    assign pair_lane[0] = {partner[32:28], pair_x, pair_value, ~partner[33]};
    assign pair_lane[1] = '0;
    assign pair_first = 1'b1;

    // CARRY OUT
    // Every edge of this band is offered in order of x, one carry slot each.
    logic [$clog2(ENTRIES)-1:0] drain_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        carry_valid <= 1'b0;
        drain_count <= '0;
      end else if (clear) begin
        carry_valid <= 1'b0;
        drain_count <= '0;
      end else begin
        if (drain_emit) begin
          carry_valid <= 1'b1;
        end else if (carry_pop) begin
          carry_valid <= 1'b0;
        end
        if (pass_done) begin
          drain_count <= '0;
        end else if (drain_emit) begin
          drain_count <= drain_count + 1'b1;
        end
      end
    end

    assign carry_entry[DIAGONAL_CARRY_BITS-1:CARRY_BITS] = '0;

    logic carry_clock;

    clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (drain_emit),
      .test_enable (scan_en),
      .gated_clk   (carry_clock)
    );

    always_ff @(posedge carry_clock) begin
      carry_entry[CARRY_BITS-1:0] <= {entry_data[0][34:33], entry_data[0][31:0]};
      carry_index <= drain_count;
      carry_strip <= strip;
    end

    // DROPS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_valid <= 1'b0;
      end else if (clear) begin
        drop_valid <= 1'b0;
      end else begin
        drop_valid <= drop;
      end
    end

    always_ff @(posedge clk) begin
      if (drop) begin
        drop_line <= head[RANGE_Y16_LSB+7:RANGE_Y16_LSB+4];
        drop_strip <= strip;
      end
    end

    assign core_busy = (state != SCAN) | carry_valid;

  end

endmodule
