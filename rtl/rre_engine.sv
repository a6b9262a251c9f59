// Context engine: 256 contexts, interval merge, checksum fold, host address and completion decision
//
// Each context lives in three single-port macros, two for its interval list and one for its metadata word.
// The engine alternates read and write slots: a header reads its context in a read slot, stage 1 compares the
// new interval with the list (taken from a write-back entry when the context has one), and stage 2 merges, folds
// a due checksum partial and decides the completion, writing the result into a write-back entry. Entries go
// back to the macros in write slots once no partial is pending and no fragment of their context is in flight.
module rre_engine #(
  parameter logic [2:0] ENGINE_ID = 3'd0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         header_valid,
  input  logic [7:0]   header_context,
  input  logic [5:0]   header_generation,
  input  logic [15:0]  header_offset,
  input  logic [15:0]  header_length,
  input  logic [5:0]   header_sequence,

  input  logic         partial_valid,
  input  logic [15:0]  partial_sum,
  input  logic [5:0]   partial_sequence,

  input  logic         open_valid,
  output logic         open_ready,
  input  logic [7:0]   open_context,
  input  logic [57:0]  open_base,
  input  logic [5:0]   open_generation,
  input  logic [15:0]  open_length,
  input  logic [15:0]  open_descriptor,

  output logic         result_valid,
  output logic         result_drop,
  output logic [57:0]  result_address,
  input  logic         result_room,

  output logic         completion_valid,
  input  logic         completion_ready,
  output logic [127:0] completion_data,

  output logic         refused_event,
  output logic         exception_event,
  output logic [4:0]   header_free,
  output logic [5:0]   partial_free,
  output logic [6:0]   retired_total,
  output logic         sweep_done
);

  localparam int ENTRIES = 4;

  localparam logic [2:0] STATE_CLOSED = 3'd0;
  localparam logic [2:0] STATE_OPEN = 3'd1;
  localparam logic [2:0] STATE_COVERED = 3'd2;
  localparam logic [2:0] STATE_DONE = 3'd3;
  localparam logic [2:0] STATE_FAILED = 3'd4;

  localparam logic [2:0] STATUS_OK = 3'd0;

  // Slot phase and sweep
  logic       write_slot;
  logic       sweeping;
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      sweeping <= 1'b1;
      sweep_address <= 8'd0;
    end else begin
      write_slot <= !write_slot;
      if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweeping <= 1'b0;
        end
      end
    end
  end

  assign sweep_done = !sweeping;

  // Header queue
  logic        issue;
  logic        queue_valid;
  logic [45:0] queue_head;
  logic [4:0]  queue_count;
  logic [7:0]  head_context;

  rre_engine_fifo #(
    .WIDTH         (46),
    .POINTER_WIDTH (4)
  ) u_header_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (header_valid),
    .push_data  ({header_context, header_generation, header_offset, header_length}),
    .pop        (issue),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  assign head_context = queue_head[45:38];
  assign header_free = 5'd16 - queue_count;

  // Partial FIFO
  logic        partial_head_valid;
  logic [15:0] partial_head;
  logic [5:0]  partial_count;
  logic        consume_partial;

  rre_engine_fifo #(
    .WIDTH         (16),
    .POINTER_WIDTH (5)
  ) u_partial_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (partial_valid),
    .push_data  (partial_sum),
    .pop        (consume_partial),
    .head_valid (partial_head_valid),
    .head_data  (partial_head),
    .count      (partial_count)
  );

  // Free places are counted from the header, not from the partial: a
  // fragment's partial can arrive long after its header has left the west
  // credit count, so its place must be held from the moment the header lands.
  logic [5:0] unretired;

  always_ff @(posedge clk) begin
    if (reset) begin
      unretired <= 6'd0;
    end else begin
      unretired <= unretired + {5'd0, header_valid} - {5'd0, consume_partial};
    end
  end

  assign partial_free = 6'd32 - unretired;

  // Outcome FIFO
  // One record per decided fragment whose partial has not been consumed yet:
  // whether it was merged, and the entry that counts its pending partial.
  // There are never more of them than unretired fragments, so 32 suffice.
  logic                outcome_push;
  logic [4:0]          outcome_push_data;
  logic                outcome_pop;
  logic                outcome_valid;
  logic [4:0]          outcome_head;
  logic [5:0]          outcome_count;
  logic                record_merged;
  logic [ENTRIES-1:0]  record_entry;

  rre_engine_fifo #(
    .WIDTH         (5),
    .POINTER_WIDTH (5)
  ) u_outcome_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (outcome_push),
    .push_data  (outcome_push_data),
    .pop        (outcome_pop),
    .head_valid (outcome_valid),
    .head_data  (outcome_head),
    .count      (outcome_count)
  );

  assign record_merged = outcome_head[4];
  assign record_entry = outcome_head[3:0];

  // Completion buffer
  logic        completion_push;
  logic        completion_staged;
  logic [48:0] completion_staged_data;
  logic [48:0] completion_head;
  logic [2:0]  completion_count;
  logic [15:0] completion_sum;
  logic [2:0]  completion_status;

  rre_engine_fifo #(
    .WIDTH         (49),
    .POINTER_WIDTH (2)
  ) u_completion_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (completion_staged),
    .push_data  (completion_staged_data),
    .pop        (completion_valid && completion_ready),
    .head_valid (completion_valid),
    .head_data  (completion_head),
    .count      (completion_count)
  );

  assign completion_sum = completion_head[34:19];
  assign completion_status = completion_head[18:16];

  assign completion_data[15:0] = completion_head[15:0];
  assign completion_data[31:16] = completion_sum;
  assign completion_data[32] = (completion_status == STATUS_OK) && (completion_sum == 16'hFFFF);
  assign completion_data[35:33] = completion_status;
  assign completion_data[39:36] = 4'd0;
  assign completion_data[47:40] = completion_head[42:35];
  assign completion_data[50:48] = ENGINE_ID;
  assign completion_data[55:51] = 5'd0;
  assign completion_data[61:56] = completion_head[48:43];
  assign completion_data[127:62] = '0;

  // Write-back entries
  logic [ENTRIES-1:0] entry_valid;
  logic [7:0]         entry_context [ENTRIES];
  logic [255:0]       entry_list [ENTRIES];
  logic [3:0]         entry_count [ENTRIES];
  logic [ENTRIES-1:0] entry_list_changed;
  logic [2:0]         entry_state [ENTRIES];
  logic [15:0]        entry_sum [ENTRIES];
  logic [ENTRIES-1:0] entry_carry;
  logic [5:0]         entry_pending [ENTRIES];
  logic [57:0]        entry_base [ENTRIES];
  logic [15:0]        entry_length [ENTRIES];
  logic [15:0]        entry_descriptor [ENTRIES];
  logic [5:0]         entry_generation [ENTRIES];

  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_allocate;
  logic [ENTRIES-1:0] entry_release;
  logic [ENTRIES-1:0] entry_write_list;
  logic [ENTRIES-1:0] entry_write_state;
  logic [ENTRIES-1:0] entry_add_pending;
  logic [ENTRIES-1:0] entry_fold;
  logic [ENTRIES-1:0] entry_update_enable;
  logic [2:0]         entry_new_state;

  // Macro ports
  logic         macro_enable;
  logic         macro_write;
  logic         list_macro_enable;
  logic         list_macro_write;
  logic [7:0]   macro_address;
  logic [127:0] list_low_write;
  logic [127:0] list_high_write;
  logic [127:0] meta_write;
  logic [127:0] list_low_read;
  logic [127:0] list_high_read;
  logic [127:0] meta_read;

  rre_sram_1p256x128 u_list_low (
    .clk        (clk),
    .enable     (list_macro_enable),
    .write      (list_macro_write),
    .address    (macro_address),
    .write_data (list_low_write),
    .read_data  (list_low_read)
  );

  rre_sram_1p256x128 u_list_high (
    .clk        (clk),
    .enable     (list_macro_enable),
    .write      (list_macro_write),
    .address    (macro_address),
    .write_data (list_high_write),
    .read_data  (list_high_read)
  );

  rre_sram_1p256x128 u_meta (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (meta_write),
    .read_data  (meta_read)
  );

  // Open slots
  // An open waits in its slot while a write-back entry of its context still
  // has a partial to fold. Other contexts' opens take other slots and go
  // ahead, so the register crossing never waits behind a held open. There is
  // one slot per entry and one more, and a later open of a context that
  // already holds a slot replaces that slot's open, so a free slot always
  // comes within a slot pair.
  localparam int SLOTS = ENTRIES + 1;

  logic [SLOTS-1:0] slot_valid;
  logic [7:0]       slot_context [SLOTS];
  logic [57:0]      slot_base [SLOTS];
  logic [5:0]       slot_generation [SLOTS];
  logic [15:0]      slot_length [SLOTS];
  logic [15:0]      slot_descriptor [SLOTS];
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_first_free;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_blocked;
  logic [SLOTS-1:0] slot_waiting;
  logic [SLOTS-1:0] slot_pick;
  logic [SLOTS-1:0] slot_go;
  logic [SLOTS-1:0] slot_head;
  logic             open_accept;
  logic             open_next;
  logic             open_go;
  logic [7:0]       open_go_context;
  logic [57:0]      open_go_base;
  logic [5:0]       open_go_generation;
  logic [15:0]      open_go_length;
  logic [15:0]      open_go_descriptor;

  logic               stage1_valid;
  logic [7:0]         stage1_context;
  logic               stage2_valid;
  logic               stage2_refused;
  logic [ENTRIES-1:0] stage2_target;
  logic [ENTRIES-1:0] stage2_allocating;

  assign open_ready = !sweeping && !(&slot_valid);
  assign open_accept = open_valid && open_ready;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_match
    assign slot_match[slot] = slot_valid[slot] && (slot_context[slot] == open_context);
  end

  always_comb begin
    slot_first_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        slot_first_free = '0;
        slot_first_free[slot] = 1'b1;
      end
    end
  end

  assign slot_load = {SLOTS{open_accept}} & ((|slot_match) ? slot_match : slot_first_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_load | (slot_valid & ~({SLOTS{open_go}} & slot_go));
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    rre_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_context[slot] <= open_context;
      slot_base[slot] <= open_base;
      slot_generation[slot] <= open_generation;
      slot_length[slot] <= open_length;
      slot_descriptor[slot] <= open_descriptor;
    end
  end

  assign stage2_allocating = {ENTRIES{stage2_valid && !stage2_refused}} & stage2_target;

  always_comb begin
    slot_blocked = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        slot_blocked[slot] |= (entry_valid[index] || stage2_allocating[index])
                           && (entry_context[index] == slot_context[slot]);
      end
    end
  end

  assign slot_waiting = slot_valid & ~slot_blocked;

  always_comb begin
    slot_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_waiting[slot]) begin
        slot_pick = '0;
        slot_pick[slot] = 1'b1;
      end
    end
  end

  // An open is decided in the read slot before its write slot, so that the
  // macro address does not wait for the entry compare. No header issues in
  // that read slot and no entry is made in a write slot, so no fragment of its
  // context can be in flight when it writes.
  assign open_next = !write_slot && !sweeping && (|slot_waiting);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_go <= 1'b0;
      slot_go <= '0;
    end else begin
      open_go <= open_next;
      slot_go <= open_next ? slot_pick : '0;
    end
  end

  // Fields of the slot that goes
  // Each takes its field array whole. Arrays that are only ever indexed and
  // written from several gated clocks read as multi-clock memories to some
  // RTL readers, which then leave them unmapped.
  function automatic logic [7:0] picked_context(input logic [SLOTS-1:0] pick, input logic [7:0] fields [SLOTS]);
    picked_context = '0;
    for (int slot = 0; slot < SLOTS; slot++) picked_context |= {8{pick[slot]}} & fields[slot];
  endfunction

  function automatic logic [57:0] picked_base(input logic [SLOTS-1:0] pick, input logic [57:0] fields [SLOTS]);
    picked_base = '0;
    for (int slot = 0; slot < SLOTS; slot++) picked_base |= {58{pick[slot]}} & fields[slot];
  endfunction

  function automatic logic [5:0] picked_generation(input logic [SLOTS-1:0] pick,
                                                   input logic [5:0] fields [SLOTS]);
    picked_generation = '0;
    for (int slot = 0; slot < SLOTS; slot++) picked_generation |= {6{pick[slot]}} & fields[slot];
  endfunction

  function automatic logic [15:0] picked_word(input logic [SLOTS-1:0] pick, input logic [15:0] fields [SLOTS]);
    picked_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) picked_word |= {16{pick[slot]}} & fields[slot];
  endfunction

  assign open_go_context = picked_context(slot_go, slot_context);
  assign open_go_base = picked_base(slot_go, slot_base);
  assign open_go_generation = picked_generation(slot_go, slot_generation);
  assign open_go_length = picked_word(slot_go, slot_length);
  assign open_go_descriptor = picked_word(slot_go, slot_descriptor);

  // Header issue
  logic [ENTRIES-1:0] head_hit;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] free_pick;
  logic [ENTRIES-1:0] issue_target;
  logic               entry_available;
  logic               completion_room;
  logic               open_stall;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_lookup
    assign head_hit[index] = (entry_valid[index] || stage2_allocating[index])
                          && (entry_context[index] == head_context);
    assign entry_free[index] = !entry_valid[index] && !stage2_allocating[index];
  end

  always_comb begin
    free_pick = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (entry_free[index]) begin
        free_pick = '0;
        free_pick[index] = 1'b1;
      end
    end
  end

  assign issue_target = (|head_hit) ? head_hit : free_pick;
  assign entry_available = (|head_hit) || (|entry_free);

  // Room for a completion from the stage 2 update now and from this header
  assign completion_room = ({1'b0, completion_count} + {3'd0, completion_staged}) <= 4'd2;

  // Give the read slot up to an open whose context has no entry. Headers of
  // a context with an open in a slot also wait, or a stream of them could
  // keep the entry alive and hold the open back for ever.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_head
    assign slot_head[slot] = slot_valid[slot] && (slot_context[slot] == head_context);
  end

  assign open_stall = (|slot_waiting) || (|slot_head);

  assign issue = !sweeping && !write_slot && queue_valid && entry_available && completion_room && result_room
               && !open_stall;

  // Stage 1 registers
  logic               stage1_hit;
  logic [ENTRIES-1:0] stage1_target;
  logic [5:0]         stage1_generation;
  logic [15:0]        stage1_start;
  logic [15:0]        stage1_length;
  logic               stage1_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  rre_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_context <= queue_head[45:38];
    stage1_generation <= queue_head[37:32];
    stage1_start <= queue_head[31:16];
    stage1_length <= queue_head[15:0];
    stage1_hit <= |head_hit;
    stage1_target <= issue_target;
  end

  // Stage 1: forwarding and comparison
  logic [255:0] forward_list;
  logic [3:0]   forward_count;
  logic [2:0]   forward_state;
  logic [255:0] stage1_list;
  logic [3:0]   stage1_count;
  logic [2:0]   stage1_state;
  logic [16:0]  stage1_finish;
  logic         stage1_refused;
  logic [7:0]   stage1_overlap;
  logic [7:0]   stage1_touch_left;
  logic [7:0]   stage1_touch_right;
  logic [7:0]   stage1_below;
  logic         stage1_touch_zero;
  logic         stage1_touch_length;
  logic         stage1_past_end;

  always_comb begin
    forward_list = '0;
    forward_count = '0;
    forward_state = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      forward_list |= {256{stage1_target[index]}} & entry_list[index];
      forward_count |= {4{stage1_target[index]}} & entry_count[index];
      forward_state |= {3{stage1_target[index]}} & entry_state[index];
    end
  end

  assign stage1_list = stage1_hit ? forward_list : {list_high_read, list_low_read};
  assign stage1_count = stage1_hit ? forward_count : meta_read[118:115];
  assign stage1_state = stage1_hit ? forward_state : meta_read[114:112];
  assign stage1_finish = {1'b0, stage1_start} + {1'b0, stage1_length};

  assign stage1_refused = (stage1_state != STATE_OPEN) || (meta_read[111:106] != stage1_generation);

  rre_engine_compare u_compare (
    .list            (stage1_list),
    .count           (stage1_count),
    .expected_length (meta_read[73:58]),
    .start           (stage1_start),
    .finish          (stage1_finish),
    .overlap         (stage1_overlap),
    .touch_left      (stage1_touch_left),
    .touch_right     (stage1_touch_right),
    .below           (stage1_below),
    .touch_zero      (stage1_touch_zero),
    .touch_length    (stage1_touch_length),
    .past_end        (stage1_past_end)
  );

  // A miss copies the macro words into the free entry picked at issue
  assign entry_load = {ENTRIES{stage1_valid && !stage1_hit}} & stage1_target;

  // Stage 2 registers
  logic [15:0] stage2_start;
  logic [15:0] stage2_finish;
  logic        stage2_zero_length;
  logic [7:0]  stage2_overlap;
  logic [7:0]  stage2_touch_left;
  logic [7:0]  stage2_touch_right;
  logic [7:0]  stage2_below;
  logic        stage2_touch_zero;
  logic        stage2_touch_length;
  logic        stage2_past_end;
  logic        stage2_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  rre_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_target <= stage1_target;
    stage2_refused <= stage1_refused;
    stage2_start <= stage1_start;
    stage2_finish <= stage1_finish[15:0];
    stage2_zero_length <= (stage1_length == 16'd0);
    stage2_overlap <= stage1_overlap;
    stage2_touch_left <= stage1_touch_left;
    stage2_touch_right <= stage1_touch_right;
    stage2_below <= stage1_below;
    stage2_touch_zero <= stage1_touch_zero;
    stage2_touch_length <= stage1_touch_length;
    stage2_past_end <= stage1_past_end;
  end

  // Stage 2: target entry
  logic [255:0] target_list;
  logic [3:0]   target_count;
  logic [5:0]   target_pending;
  logic [57:0]  target_base;

  always_comb begin
    target_list = '0;
    target_count = '0;
    target_pending = '0;
    target_base = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      target_list |= {256{stage2_target[index]}} & entry_list[index];
      target_count |= {4{stage2_target[index]}} & entry_count[index];
      target_pending |= {6{stage2_target[index]}} & entry_pending[index];
      target_base |= {58{stage2_target[index]}} & entry_base[index];
    end
  end

  // Stage 2: merge and decision
  logic [255:0] merged_list;
  logic [3:0]   merged_count;
  logic [2:0]   exception_status;
  logic         covered;
  logic         header_update;
  logic         merge;
  logic         exception;
  logic         own_partial;
  logic         record_partial;
  logic         fold_with_header;
  logic         fold_alone;
  logic         fold_room;
  logic         discard;
  logic         header_done;
  logic [2:0]   header_state;
  logic [ENTRIES-1:0] fold_completing;
  logic         fold_alone_done;

  rre_engine_merge u_merge (
    .list         (target_list),
    .count        (target_count),
    .start        (stage2_start),
    .finish       (stage2_finish),
    .overlap      (stage2_overlap),
    .touch_left   (stage2_touch_left),
    .touch_right  (stage2_touch_right),
    .below        (stage2_below),
    .touch_zero   (stage2_touch_zero),
    .touch_length (stage2_touch_length),
    .past_end     (stage2_past_end),
    .zero_length  (stage2_zero_length),
    .merged_list  (merged_list),
    .merged_count (merged_count),
    .status       (exception_status),
    .covered      (covered)
  );

  assign header_update = stage2_valid && !stage2_refused;
  assign merge = header_update && (exception_status == STATUS_OK);
  assign exception = header_update && (exception_status != STATUS_OK);

  // Partial pairing
  // With no record waiting, the partial at the head belongs to the fragment
  // in stage 2 and is taken in its own update.
  assign own_partial = partial_head_valid && !outcome_valid && stage2_valid;
  assign record_partial = partial_head_valid && outcome_valid;

  assign discard = (own_partial && !merge) || (record_partial && !record_merged);

  assign fold_with_header = header_update
                         && ((own_partial && merge)
                          || (record_partial && record_merged && (|(record_entry & stage2_target))));

  // A fold alone may complete a message: keep room for it and for the
  // fragment in stage 1, whose room was counted at issue.
  assign fold_room = ({1'b0, completion_count} + {3'd0, completion_staged} + {3'd0, stage1_valid}) <= 4'd3;
  assign fold_alone = !header_update && record_partial && record_merged && fold_room;

  assign consume_partial = discard || fold_with_header || fold_alone;
  assign outcome_pop = record_partial && consume_partial;
  assign outcome_push = stage2_valid && !own_partial;
  assign outcome_push_data = {merge, stage2_target};

  // Completion decision
  assign header_done = merge && covered && (target_pending == 6'd0) && fold_with_header;

  always_comb begin
    if (exception) begin
      header_state = STATE_FAILED;
    end else if (header_done) begin
      header_state = STATE_DONE;
    end else if (covered) begin
      header_state = STATE_COVERED;
    end else begin
      header_state = STATE_OPEN;
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_fold_done
    assign fold_completing[index] = (entry_state[index] == STATE_COVERED) && (entry_pending[index] == 6'd1);
  end

  assign fold_alone_done = fold_alone && (|(record_entry & fold_completing));

  // Completion staging
  // The decision ends late in stage 2, so only the entry and the status are
  // registered. The record is read from that entry in the next cycle, when it
  // holds the updated sum; a write-back or a fold in that cycle changes it
  // only at the following edge.
  logic [ENTRIES-1:0] completion_entry;
  logic [ENTRIES-1:0] completion_staged_entry;
  logic [2:0]         completion_staged_status;
  logic [7:0]         staged_context;
  logic [15:0]        staged_descriptor;
  logic [5:0]         staged_generation;
  logic [15:0]        staged_sum;
  logic               staged_carry;
  logic [15:0]        final_sum;

  assign completion_push = exception || header_done || fold_alone_done;
  assign completion_entry = header_update ? stage2_target : record_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_staged <= 1'b0;
    end else begin
      completion_staged <= completion_push;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_push) begin
      completion_staged_entry <= completion_entry;
      completion_staged_status <= exception ? exception_status : STATUS_OK;
    end
  end

  always_comb begin
    staged_context = '0;
    staged_descriptor = '0;
    staged_generation = '0;
    staged_sum = '0;
    staged_carry = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      staged_context |= {8{completion_staged_entry[index]}} & entry_context[index];
      staged_descriptor |= {16{completion_staged_entry[index]}} & entry_descriptor[index];
      staged_generation |= {6{completion_staged_entry[index]}} & entry_generation[index];
      staged_sum |= {16{completion_staged_entry[index]}} & entry_sum[index];
      staged_carry |= completion_staged_entry[index] & entry_carry[index];
    end
  end

  // A carry into 0xFFFF wraps around to 0x0001
  assign final_sum = (staged_carry && (staged_sum == 16'hFFFF)) ? 16'h0001 : staged_sum + {15'd0, staged_carry};

  assign completion_staged_data = {staged_generation, staged_context, final_sum, completion_staged_status,
                                   staged_descriptor};

  // Entry controls
  assign entry_allocate = {ENTRIES{header_update}} & stage2_target;
  // The list is written on an exception too, which keeps the merge decision
  // off the clock gate enable. The context is then FAILED and its list unused.
  assign entry_write_list = {ENTRIES{header_update}} & stage2_target;
  assign entry_add_pending = {ENTRIES{merge}} & stage2_target;
  assign entry_write_state = ({ENTRIES{header_update}} & stage2_target)
                          | ({ENTRIES{fold_alone_done}} & record_entry);
  assign entry_new_state = header_update ? header_state : STATE_DONE;
  assign entry_fold = ({ENTRIES{fold_with_header}} & stage2_target)
                    | ({ENTRIES{fold_alone}} & record_entry);

  // Clock enable for state, sum and pending: every entry that stage 2 may
  // update this cycle, known from flops ahead of the decision
  assign entry_update_enable = ({ENTRIES{header_update}} & stage2_target)
                             | ({ENTRIES{record_partial && record_merged}} & record_entry);

  // Write-back
  // The entry is picked in the read slot before. It must have no pending
  // partial and take no update in that slot, and no header issued then may
  // target it, so it stays unchanged through its write slot.
  logic [ENTRIES-1:0] writeback_eligible;
  logic [ENTRIES-1:0] writeback_choice;
  logic [ENTRIES-1:0] writeback_pick;
  logic               writeback_go;
  logic [7:0]         writeback_context;
  logic [255:0]       writeback_list;
  logic               writeback_list_changed;
  logic [127:0]       writeback_meta;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_eligible
    assign writeback_eligible[index] = entry_valid[index] && (entry_pending[index] == 6'd0)
                                    && !entry_update_enable[index] && !(issue && issue_target[index]);
  end

  always_comb begin
    writeback_choice = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (writeback_eligible[index]) begin
        writeback_choice = '0;
        writeback_choice[index] = 1'b1;
      end
    end
  end

  // The go flop repeats the OR of the pick so that the macro enable and
  // address selects stay off the wide write data fan-out.
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_pick <= '0;
      writeback_go <= 1'b0;
    end else if (!write_slot && !sweeping && !open_next) begin
      writeback_pick <= writeback_choice;
      writeback_go <= |writeback_choice;
    end else begin
      writeback_pick <= '0;
      writeback_go <= 1'b0;
    end
  end

  assign entry_release = writeback_pick;

  always_comb begin
    writeback_context = '0;
    writeback_list = '0;
    writeback_list_changed = 1'b0;
    writeback_meta = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      writeback_context |= {8{writeback_pick[index]}} & entry_context[index];
      writeback_list |= {256{writeback_pick[index]}} & entry_list[index];
      writeback_list_changed |= writeback_pick[index] & entry_list_changed[index];
      writeback_meta |= {128{writeback_pick[index]}} & {8'd0, entry_carry[index], entry_count[index], entry_state[index],
                                                        entry_generation[index], entry_descriptor[index],
                                                        entry_sum[index], entry_length[index], entry_base[index]};
    end
  end

  // Macro access
  // Every select below comes from a flop except issue, so the address is a
  // flat one-hot mux.
  logic read_slot_select;
  logic open_select;

  assign read_slot_select = !sweeping && !write_slot;
  assign open_select = !sweeping && write_slot && open_go;

  assign macro_address = ({8{sweeping}} & sweep_address)
                       | ({8{read_slot_select}} & head_context)
                       | ({8{open_select}} & open_go_context)
                       | ({8{writeback_go}} & writeback_context);

  assign macro_enable = sweeping || (read_slot_select && issue) || open_select || writeback_go;
  assign macro_write = sweeping || open_select || writeback_go;
  assign list_macro_enable = (read_slot_select && issue) || (writeback_go && writeback_list_changed);
  assign list_macro_write = writeback_go;

  always_comb begin
    if (open_select) begin
      meta_write = {9'd0, 4'd0, (open_go_length == 16'd0) ? STATE_CLOSED : STATE_OPEN, open_go_generation,
                    open_go_descriptor, 16'd0, open_go_length, open_go_base};
    end else begin
      meta_write = writeback_meta;
    end
  end

  assign list_low_write = writeback_list[127:0];
  assign list_high_write = writeback_list[255:128];

  // Entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    rre_engine_entry u_entry (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .load            (entry_load[index]),
      .load_context    (stage1_context),
      .load_list       ({list_high_read, list_low_read}),
      .load_count      (meta_read[118:115]),
      .load_state      (meta_read[114:112]),
      .load_sum        (meta_read[89:74]),
      .load_carry      (meta_read[119]),
      .load_base       (meta_read[57:0]),
      .load_length     (meta_read[73:58]),
      .load_descriptor (meta_read[105:90]),
      .load_generation (meta_read[111:106]),
      .allocate        (entry_allocate[index]),
      .release_entry   (entry_release[index]),
      .write_list      (entry_write_list[index]),
      .new_list        (merged_list),
      .new_count       (merged_count),
      .write_state     (entry_write_state[index]),
      .new_state       (entry_new_state),
      .update_enable   (entry_update_enable[index]),
      .add_pending     (entry_add_pending[index]),
      .fold            (entry_fold[index]),
      .partial_sum     (partial_head),
      .valid           (entry_valid[index]),
      .context_index   (entry_context[index]),
      .list            (entry_list[index]),
      .count           (entry_count[index]),
      .list_changed    (entry_list_changed[index]),
      .state           (entry_state[index]),
      .sum             (entry_sum[index]),
      .carry           (entry_carry[index]),
      .pending         (entry_pending[index]),
      .base            (entry_base[index]),
      .expected_length (entry_length[index]),
      .descriptor      (entry_descriptor[index]),
      .generation      (entry_generation[index])
    );
  end

  // Result to the write former
  logic result_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      refused_event <= 1'b0;
      exception_event <= 1'b0;
    end else begin
      result_valid <= stage2_valid;
      refused_event <= stage2_valid && stage2_refused;
      exception_event <= exception;
    end
  end

  rre_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_drop <= !merge;
    result_address <= target_base + {48'd0, stage2_start[15:6]};
  end

  // Retired partials
  always_ff @(posedge clk) begin
    if (reset) begin
      retired_total <= 7'd0;
    end else if (consume_partial) begin
      retired_total <= retired_total + 7'd1;
    end
  end

  // Checks
  logic [5:0] header_sequence_expected;
  logic [5:0] partial_sequence_expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_sequence_expected <= 6'd0;
      partial_sequence_expected <= 6'd0;
    end else begin
      if (header_valid) begin
        header_sequence_expected <= header_sequence_expected + 6'd1;
      end
      if (partial_valid) begin
        partial_sequence_expected <= partial_sequence_expected + 6'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) header_valid |-> header_sequence == header_sequence_expected);
  assert property (@(posedge clk) disable iff (reset) partial_valid |-> partial_sequence == partial_sequence_expected);
  assert property (@(posedge clk) disable iff (reset) issue && !(|head_hit) |-> |(free_pick));
  assert property (@(posedge clk) disable iff (reset) fold_alone |-> |(record_entry & entry_valid));
  assert property (@(posedge clk) disable iff (reset) fold_with_header && !own_partial |-> |(stage2_target & entry_valid));
  assert property (@(posedge clk) disable iff (reset) stage1_valid |-> write_slot);
  assert property (@(posedge clk) disable iff (reset) stage2_valid |-> !write_slot);
  assert property (@(posedge clk) disable iff (reset) open_go |-> write_slot && !stage1_valid);
  assert property (@(posedge clk) disable iff (reset) writeback_go |-> write_slot && !open_go && !sweeping);
  assert property (@(posedge clk) disable iff (reset) writeback_go |-> (writeback_pick & entry_valid) != '0);
  assert property (@(posedge clk) disable iff (reset) writeback_go |-> (writeback_pick & stage1_target) == '0 || !stage1_valid);
  assert property (@(posedge clk) disable iff (reset) (|entry_fold) || (|entry_write_state) || (|entry_add_pending)
                   |-> ((entry_fold | entry_write_state | entry_add_pending) & ~entry_update_enable) == '0);
  assert property (@(posedge clk) disable iff (reset) $onehot0(head_hit));
  assert property (@(posedge clk) disable iff (reset) (outcome_count <= unretired) && (partial_count <= unretired));
  assert property (@(posedge clk) disable iff (reset) unretired <= 6'd32);

  for (genvar first = 0; first < ENTRIES; first++) begin : g_unique
    for (genvar second = first + 1; second < ENTRIES; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (reset)
                       !(entry_valid[first] && entry_valid[second] && (entry_context[first] == entry_context[second])));
    end
  end

endmodule
