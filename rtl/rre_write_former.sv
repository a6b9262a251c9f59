// The former joins each fragment's host address to its payload in the delay line and sends the host beats.
// We take the fragment records in arrival order, pair each with the head of its engine's result FIFO, and read
// the fragment's entries in order, never ahead of the write pointer, at one host beat a cycle while east
// credits last. A host beat joins the entry just read with the one before it, so a misaligned fragment takes
// one extra beat without a read, and a dropped fragment is stepped over one entry a cycle.
module rre_write_former #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      record_valid,
  input  logic                      record_drop,
  input  logic [2:0]                record_engine,
  input  logic [15:0]               record_offset,
  input  logic [15:0]               record_length,

  input  logic [NUM_ENGINES-1:0]    result_valid,
  input  logic [NUM_ENGINES-1:0]    result_drop,
  input  logic [NUM_ENGINES*58-1:0] result_address,

  input  logic [6:0]                write_pointer,
  output logic                      read_enable,
  output logic [5:0]                read_address,
  output logic [6:0]                read_pointer,
  input  logic [511:0]              read_data,
  input  logic [63:0]               read_byte_valid,

  input  logic                      hw_credit,
  output logic                      hw_valid,
  output logic [511:0]              hw_data,
  output logic [63:0]               hw_addr,
  output logic [63:0]               hw_byte_en,

  output logic [5:0]                fragment_free,
  output logic [NUM_ENGINES-1:0]    result_room,
  output logic [7:0]                retired_fragments
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic                   token;
    logic                   zero_length;
    logic [NUM_ENGINES-1:0] engine;
    logic [5:0]             shift;
    logic [10:0]            reads;
    logic [10:0]            beats;
  } record_t;

  // Record queue
  // A record is staged for a cycle, where its beat counts are formed, and then kept in a head register or
  // behind it in a store, so that the step logic starts from flops. Staging, head and store together hold at
  // most DEPTH records.
  localparam int RECORD_STORE = DEPTH - 1;

  logic        staged_valid;
  logic        staged_clock;
  logic        staged_drop;
  logic [2:0]  staged_engine;
  logic [5:0]  staged_shift;
  logic        staged_zero_length;
  logic [9:0]  staged_lines;
  logic        staged_read_carry;
  logic [1:0]  staged_beat_carry;
  logic [1:0]  record_carry;

  // Entries to read are lines + (tail != 0) and host beats are lines + (shift + tail + 63) / 64, where lines
  // is length / 64 and tail is length mod 64.
  assign record_carry = 2'((8'(record_offset[5:0]) + 8'(record_length[5:0]) + 8'd63) >> 6);

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= record_valid;
    end
  end

  rre_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_drop        <= record_drop;
    staged_engine      <= record_engine;
    staged_shift       <= record_offset[5:0];
    staged_zero_length <= (record_length == 16'd0);
    staged_lines       <= record_length[15:6];
    staged_read_carry  <= (record_length[5:0] != 6'd0);
    staged_beat_carry  <= record_carry;
  end

  record_t record_in;

  always_comb begin
    record_in.token       = staged_drop;
    record_in.zero_length = staged_zero_length;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      record_in.engine[engine] = !staged_drop && (staged_engine == 3'(engine));
    end
    record_in.shift = staged_shift;
    record_in.reads = staged_zero_length ? 11'd1 : 11'(staged_lines) + 11'(staged_read_carry);
    record_in.beats = 11'(staged_lines) + 11'(staged_beat_carry);
  end

  record_t                    record_head;
  logic                       record_head_valid;
  logic                       record_pop;
  record_t [RECORD_STORE-1:0] record_entry;
  record_t                    record_store_head;
  logic [RECORD_STORE-1:0]    record_write_select;
  logic [RECORD_STORE-1:0]    record_read_select;
  logic [4:0]                 record_store_count;
  logic                       record_head_take;
  logic                       record_from_store;
  logic                       record_from_staging;
  logic                       record_store_write;
  logic                       record_head_clock;

  assign record_head_take    = !record_head_valid || record_pop;
  assign record_from_store   = record_head_take && (record_store_count != 5'd0);
  assign record_from_staging = record_head_take && (record_store_count == 5'd0) && staged_valid;
  assign record_store_write  = staged_valid && !record_from_staging;

  for (genvar entry = 0; entry < RECORD_STORE; entry++) begin : g_record
    logic    entry_clock;
    record_t word;

    rre_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_store_write && record_write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= record_in;
    end

    assign record_entry[entry] = word;
  end

  always_comb begin
    record_store_head = '0;
    for (int entry = 0; entry < RECORD_STORE; entry++) begin
      record_store_head = record_store_head | (record_entry[entry] & {$bits(record_t){record_read_select[entry]}});
    end
  end

  rre_clock_gate u_record_head_gate (
    .clk         (clk),
    .enable      (record_from_store || record_from_staging),
    .test_enable (scan_en),
    .gated_clk   (record_head_clock)
  );

  always_ff @(posedge record_head_clock) begin
    record_head <= record_from_store ? record_store_head : record_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_head_valid   <= 1'b0;
      record_write_select <= RECORD_STORE'(1);
      record_read_select  <= RECORD_STORE'(1);
      record_store_count  <= 5'd0;
    end else begin
      if (record_head_take) begin
        record_head_valid <= record_from_store || record_from_staging;
      end
      if (record_store_write) begin
        record_write_select <= {record_write_select[RECORD_STORE-2:0], record_write_select[RECORD_STORE-1]};
      end
      if (record_from_store) begin
        record_read_select <= {record_read_select[RECORD_STORE-2:0], record_read_select[RECORD_STORE-1]};
      end
      record_store_count <= record_store_count + 5'(record_store_write) - 5'(record_from_store);
    end
  end

  assign fragment_free = 6'(DEPTH) - 6'(staged_valid) - 6'(record_head_valid) - 6'(record_store_count);

  assert property (@(posedge clk) disable iff (reset)
    !(record_store_write && record_store_count == 5'(RECORD_STORE)));

  // Result FIFOs, one per engine, each a head register and a store behind it
  // They hold half as many as the record queue, so an engine issues a header only while result_room is
  // high. The flag shows a result five cycles after its issue, which leaves room for this issue and the two
  // before it in the engine's earlier read slots.
  localparam int RESULT_DEPTH = 16;
  localparam int RESULT_STORE = RESULT_DEPTH - 1;
  localparam int RESULT_ROOM_LIMIT = RESULT_DEPTH - 3;

  logic [NUM_ENGINES-1:0]       result_ready;
  logic [NUM_ENGINES-1:0]       result_head_drop;
  logic [NUM_ENGINES-1:0][57:0] result_head_address;
  logic [NUM_ENGINES-1:0]       result_pop;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_result
    logic [58:0]                   result_word;
    logic [RESULT_STORE-1:0][58:0] entry_word;
    logic [58:0]                   store_head;
    logic [RESULT_STORE-1:0]       write_select;
    logic [RESULT_STORE-1:0]       read_select;
    logic [3:0]                    store_count;
    logic                          head_valid;
    logic [58:0]                   head_word;
    logic                          head_take;
    logic                          from_store;
    logic                          from_input;
    logic                          store_write;
    logic                          head_clock;

    assign result_word = {result_drop[engine], result_address[58*engine +: 58]};
    assign head_take   = !head_valid || result_pop[engine];
    assign from_store  = head_take && (store_count != 4'd0);
    assign from_input  = head_take && (store_count == 4'd0) && result_valid[engine];
    assign store_write = result_valid[engine] && !from_input;

    for (genvar entry = 0; entry < RESULT_STORE; entry++) begin : g_entry
      logic        entry_clock;
      logic [58:0] word;

      rre_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_write && write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= result_word;
      end

      assign entry_word[entry] = word;
    end

    always_comb begin
      store_head = '0;
      for (int entry = 0; entry < RESULT_STORE; entry++) begin
        store_head = store_head | (entry_word[entry] & {59{read_select[entry]}});
      end
    end

    rre_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (from_store || from_input),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_word <= from_store ? store_head : result_word;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid   <= 1'b0;
        write_select <= RESULT_STORE'(1);
        read_select  <= RESULT_STORE'(1);
        store_count  <= 4'd0;
      end else begin
        if (head_take) begin
          head_valid <= from_store || from_input;
        end
        if (store_write) begin
          write_select <= {write_select[RESULT_STORE-2:0], write_select[RESULT_STORE-1]};
        end
        if (from_store) begin
          read_select <= {read_select[RESULT_STORE-2:0], read_select[RESULT_STORE-1]};
        end
        store_count <= store_count + 4'(store_write) - 4'(from_store);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        result_room[engine] <= 1'b0;
      end else begin
        result_room[engine] <= (5'(store_count) + 5'(head_valid)) <= 5'(RESULT_ROOM_LIMIT);
      end
    end

    assign result_ready[engine]        = head_valid;
    assign result_head_drop[engine]    = head_word[58];
    assign result_head_address[engine] = head_word[57:0];

    assert property (@(posedge clk) disable iff (reset) !(store_write && store_count == 4'(RESULT_STORE)));
  end

  // Join the head record with its result
  logic        head_start;
  logic        head_drop;
  logic [57:0] head_line;

  always_comb begin
    head_line = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      head_line = head_line | (result_head_address[engine] & {58{record_head.engine[engine]}});
    end
  end

  assign head_start = record_head_valid && (record_head.token || |(record_head.engine & result_ready));
  assign head_drop  = record_head.token || record_head.zero_length || |(record_head.engine & result_head_drop);

  // Current fragment
  logic        active;
  logic        current_drop;
  logic [5:0]  current_shift;
  logic [57:0] current_line;
  logic [10:0] current_reads;
  logic [10:0] current_beats;
  logic [10:0] current_index;

  logic        fragment_valid;
  logic        fragment_drop;
  logic [5:0]  fragment_shift;
  logic [57:0] fragment_line;
  logic [10:0] fragment_reads;
  logic [10:0] fragment_beats;
  logic [10:0] fragment_index;

  assign fragment_valid = active || head_start;
  assign fragment_drop  = active ? current_drop  : head_drop;
  assign fragment_shift = active ? current_shift : record_head.shift;
  assign fragment_line  = active ? current_line  : head_line;
  assign fragment_reads = active ? current_reads : record_head.reads;
  assign fragment_beats = active ? current_beats : record_head.beats;
  assign fragment_index = active ? current_index : 11'd0;

  assign record_pop = !active && head_start;
  assign result_pop = record_head.engine & {NUM_ENGINES{record_pop}};

  // Step decision
  // A host beat needs an east credit and, unless it is the extra tail beat, an entry that has been written.
  logic [6:0] credits;
  logic       entry_available;
  logic       need_read;
  logic       host_step;
  logic       skip_step;
  logic       advance;
  logic       fragment_done;

  assign entry_available = (write_pointer != read_pointer);
  assign need_read       = (fragment_reads != 11'd0);
  assign host_step       = fragment_valid && !fragment_drop && (credits != 7'd0) && (!need_read || entry_available);
  assign skip_step       = fragment_valid && fragment_drop && entry_available;
  assign advance         = (host_step && need_read) || skip_step;
  assign fragment_done   = host_step ? (fragment_beats == 11'd1) : (skip_step && fragment_reads == 11'd1);

  assign read_enable  = host_step && need_read;
  assign read_address = read_pointer[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 7'd0;
      active       <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 7'(advance);
      active       <= fragment_valid && !fragment_done;
    end
  end

  logic        current_clock;
  logic [10:0] fewer_reads;
  logic [10:0] fewer_beats;
  logic [10:0] next_index;

  rre_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (fragment_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  // The decremented counts are formed from both sources in parallel and picked by the step at the end.
  assign fewer_reads = active ? current_reads - 11'd1 : record_head.reads - 11'd1;
  assign fewer_beats = active ? current_beats - 11'd1 : record_head.beats - 11'd1;
  assign next_index  = active ? current_index + 11'd1 : 11'd1;

  always_ff @(posedge current_clock) begin
    current_drop  <= fragment_drop;
    current_shift <= fragment_shift;
    current_line  <= fragment_line;
    current_reads <= advance ? fewer_reads : fragment_reads;
    current_beats <= host_step ? fewer_beats : fragment_beats;
    current_index <= host_step ? next_index : fragment_index;
  end

  // East credits
  logic credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      credits  <= 7'd0;
    end else begin
      credit_q <= hw_credit;
      credits  <= credits + 7'(credit_q) - 7'(host_step);
    end
  end

  // Issue stage registers
  logic        issue_valid;
  logic        issue_read;
  logic        issue_first;
  logic        issue_retire;
  logic        issue_clock;
  logic [5:0]  issue_shift;
  logic [57:0] issue_line;
  logic [10:0] issue_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid  <= 1'b0;
      issue_read   <= 1'b0;
      issue_retire <= 1'b0;
    end else begin
      issue_valid  <= host_step;
      issue_read   <= read_enable;
      issue_retire <= fragment_done;
    end
  end

  rre_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (fragment_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_first <= (fragment_index == 11'd0);
    issue_shift <= fragment_shift;
    issue_line  <= fragment_line;
    issue_index <= fragment_index;
  end

  // Read data and the entry before it
  // upper_* takes the macro output in the cycle after a read. lower_* keeps the previous upper_* for every
  // host beat, also the tail beat, which reads nothing and so leaves the last entry in both.
  logic         upper_clock;
  logic         lower_clock;
  logic [511:0] upper_data;
  logic [63:0]  upper_byte_valid;
  logic [511:0] lower_data;
  logic [63:0]  lower_byte_valid;

  rre_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (scan_en),
    .gated_clk   (upper_clock)
  );

  rre_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (lower_clock)
  );

  always_ff @(posedge upper_clock) begin
    upper_data       <= read_data;
    upper_byte_valid <= read_byte_valid;
  end

  always_ff @(posedge lower_clock) begin
    lower_data       <= upper_data;
    lower_byte_valid <= upper_byte_valid;
  end

  // Beat stage registers
  logic        beat_valid;
  logic        beat_read;
  logic        beat_first;
  logic        beat_retire;
  logic        beat_clock;
  logic [63:0] beat_upper_lanes;
  logic [57:0] beat_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid  <= 1'b0;
      beat_retire <= 1'b0;
    end else begin
      beat_valid  <= issue_valid;
      beat_retire <= issue_retire;
    end
  end

  rre_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_read  <= issue_read;
    beat_first <= issue_first;
    beat_line  <= issue_line + 58'(issue_index);
    for (int lane = 0; lane < 64; lane++) begin
      beat_upper_lanes[lane] <= (6'(lane) >= issue_shift);
    end
  end

  // Tail carry
  logic [511:0] joined_data;
  logic [63:0]  joined_byte_enable;

  rre_tail_carry u_tail_carry (
    .upper_data       (upper_data),
    .upper_byte_valid (upper_byte_valid),
    .upper_enable     (beat_read),
    .lower_data       (lower_data),
    .lower_byte_valid (lower_byte_valid),
    .lower_enable     (!beat_first),
    .upper_lanes      (beat_upper_lanes),
    .data             (joined_data),
    .byte_enable      (joined_byte_enable)
  );

  // East port registers
  // Byte enables are forced low between beats and the address holds, so that neither is unknown after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      hw_valid          <= 1'b0;
      hw_addr[63:6]     <= 58'd0;
      retired_fragments <= 8'd0;
    end else begin
      hw_valid          <= beat_valid;
      retired_fragments <= retired_fragments + 8'(beat_retire);
      if (beat_valid) begin
        hw_addr[63:6] <= beat_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    hw_data    <= joined_data;
    hw_byte_en <= joined_byte_enable & {64{beat_valid}};
  end

  assign hw_addr[5:0] = 6'd0;

endmodule
