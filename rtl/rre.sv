// Kolkata-RRE receive reassembly engine, top level
module rre #(
  parameter int NUM_ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_byte_valid,
  input  logic [127:0] in_header,
  output logic         in_credit,

  output logic         hw_valid,
  output logic [511:0] hw_data,
  output logic [63:0]  hw_addr,
  output logic [63:0]  hw_byte_en,
  input  logic         hw_credit,

  output logic         cq_valid,
  output logic [127:0] cq_data,
  input  logic         cq_ready,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int NE = NUM_ENGINES;

  // Scan chains are stitched in layout
  assign scan_out = 32'd0;

  // Reset synchronisers, one per domain
  logic reset;
  logic reg_reset;
  logic reset_synchronised;
  logic reg_reset_synchronised;

  rre_sync u_reset_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (reset_synchronised)
  );

  rre_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (~reg_rst_n),
    .q   (reg_reset_synchronised)
  );

  // In scan mode the reset pins drive the resets directly, so that the
  // test pattern controls them in the capture cycle.
  assign reset     = scan_mode ? ~rst_n : reset_synchronised;
  assign reg_reset = scan_mode ? ~reg_rst_n : reg_reset_synchronised;

  // West port and beat stream
  logic         core_ready;
  logic [6:0]   credit_room;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [511:0] beat_data;
  logic [63:0]  beat_byte_valid;
  logic [2:0]   frag_engine;
  logic [7:0]   frag_context;
  logic [5:0]   frag_generation;
  logic [15:0]  frag_offset;
  logic [15:0]  frag_length;

  rre_ingress u_ingress (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_byte_valid   (in_byte_valid),
    .in_header       (in_header),
    .in_credit       (in_credit),
    .credit_room     (credit_room),
    .ready           (core_ready),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_byte_valid (beat_byte_valid),
    .frag_engine     (frag_engine),
    .frag_context    (frag_context),
    .frag_generation (frag_generation),
    .frag_offset     (frag_offset),
    .frag_length     (frag_length)
  );

  // Dispatch
  logic [NE-1:0]   header_valid;
  logic [7:0]      header_context;
  logic [5:0]      header_generation;
  logic [15:0]     header_offset;
  logic [15:0]     header_length;
  logic [5:0]      header_sequence;
  logic            record_valid;
  logic            record_drop;
  logic [2:0]      record_engine;
  logic [5:0]      record_sequence;
  logic [15:0]     record_offset;
  logic [15:0]     record_length;
  logic [NE*7-1:0] dispatched_count;
  logic [7:0]      dispatched_total;
  logic [31:0]     refused_engine_count;

  rre_dispatch #(
    .NUM_ENGINES (NE)
  ) u_dispatch (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .frag_engine          (frag_engine),
    .frag_context         (frag_context),
    .frag_generation      (frag_generation),
    .frag_offset          (frag_offset),
    .frag_length          (frag_length),
    .header_valid         (header_valid),
    .header_context       (header_context),
    .header_generation    (header_generation),
    .header_offset        (header_offset),
    .header_length        (header_length),
    .header_sequence      (header_sequence),
    .record_valid         (record_valid),
    .record_drop          (record_drop),
    .record_engine        (record_engine),
    .record_sequence      (record_sequence),
    .record_offset        (record_offset),
    .record_length        (record_length),
    .dispatched_count     (dispatched_count),
    .dispatched_total     (dispatched_total),
    .refused_engine_count (refused_engine_count)
  );

  // Rotation and checksum
  logic         rotated_valid;
  logic [511:0] rotated_data;
  logic [63:0]  rotated_byte_valid;
  logic         part_valid;
  logic [2:0]   part_engine;
  logic [15:0]  part_sum;
  logic [5:0]   part_sequence;

  rre_aligner u_aligner (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_byte_valid    (beat_byte_valid),
    .shift              (frag_offset[5:0]),
    .rotated_valid      (rotated_valid),
    .rotated_data       (rotated_data),
    .rotated_byte_valid (rotated_byte_valid)
  );

  rre_checksum u_checksum (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_byte_valid (beat_byte_valid),
    .frag_offset_odd (frag_offset[0]),
    .record_valid    (record_valid),
    .record_drop     (record_drop),
    .record_engine   (record_engine),
    .record_sequence (record_sequence),
    .part_valid      (part_valid),
    .part_engine     (part_engine),
    .part_sum        (part_sum),
    .part_sequence   (part_sequence)
  );

  // Delay line
  logic         delay_read_enable;
  logic [5:0]   delay_read_address;
  logic [6:0]   delay_release_pointer;
  logic [511:0] delay_read_data;
  logic [63:0]  delay_read_byte_valid;
  logic [6:0]   delay_write_pointer;
  logic [6:0]   delay_free_entries;

  rre_delay_line u_delay_line (
    .clk              (clk),
    .reset            (reset),
    .write_enable     (rotated_valid),
    .write_data       (rotated_data),
    .write_byte_valid (rotated_byte_valid),
    .read_enable      (delay_read_enable),
    .read_address     (delay_read_address),
    .release_pointer  (delay_release_pointer),
    .read_data        (delay_read_data),
    .read_byte_valid  (delay_read_byte_valid),
    .write_pointer    (delay_write_pointer),
    .free_entries     (delay_free_entries)
  );

  // Context engines
  logic [NE-1:0]     open_valid;
  logic [NE-1:0]     open_ready;
  logic [7:0]        open_context;
  logic [57:0]       open_base;
  logic [5:0]        open_generation;
  logic [15:0]       open_length;
  logic [15:0]       open_descriptor;
  logic [NE-1:0]     result_valid;
  logic [NE-1:0]     result_drop;
  logic [NE*58-1:0]  result_address;
  logic [NE-1:0]     result_room;
  logic [NE-1:0]     completion_valid;
  logic [NE-1:0]     completion_ready;
  logic [NE*128-1:0] completion_data;
  logic [NE-1:0]     refused_event;
  logic [NE*5-1:0]   header_free;
  logic [NE*6-1:0]   partial_free;
  logic [NE*7-1:0]   retired_total;
  logic [NE-1:0]     sweep_done;

  for (genvar e = 0; e < NE; e++) begin : g_engine
    rre_engine #(
      .ENGINE_ID (3'(e))
    ) u_engine (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .header_valid      (header_valid[e]),
      .header_context    (header_context),
      .header_generation (header_generation),
      .header_offset     (header_offset),
      .header_length     (header_length),
      .header_sequence   (header_sequence),
      .partial_valid     (part_valid && part_engine == 3'(e)),
      .partial_sum       (part_sum),
      .partial_sequence  (part_sequence),
      .open_valid        (open_valid[e]),
      .open_ready        (open_ready[e]),
      .open_context      (open_context),
      .open_base         (open_base),
      .open_generation   (open_generation),
      .open_length       (open_length),
      .open_descriptor   (open_descriptor),
      .result_valid      (result_valid[e]),
      .result_drop       (result_drop[e]),
      .result_address    (result_address[58*e +: 58]),
      .result_room       (result_room[e]),
      .completion_valid  (completion_valid[e]),
      .completion_ready  (completion_ready[e]),
      .completion_data   (completion_data[128*e +: 128]),
      .refused_event     (refused_event[e]),
      .exception_event   (),
      .header_free       (header_free[5*e +: 5]),
      .partial_free      (partial_free[6*e +: 6]),
      .retired_total     (retired_total[7*e +: 7]),
      .sweep_done        (sweep_done[e])
    );
  end

  // Host-write former
  logic [5:0] fragment_free;
  logic [7:0] retired_fragments;

  rre_write_former #(
    .NUM_ENGINES (NE)
  ) u_write_former (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record_drop       (record_drop),
    .record_engine     (record_engine),
    .record_offset     (record_offset),
    .record_length     (record_length),
    .result_valid      (result_valid),
    .result_drop       (result_drop),
    .result_address    (result_address),
    .write_pointer     (delay_write_pointer),
    .read_enable       (delay_read_enable),
    .read_address      (delay_read_address),
    .read_pointer      (delay_release_pointer),
    .read_data         (delay_read_data),
    .read_byte_valid   (delay_read_byte_valid),
    .hw_credit         (hw_credit),
    .hw_valid          (hw_valid),
    .hw_data           (hw_data),
    .hw_addr           (hw_addr),
    .hw_byte_en        (hw_byte_en),
    .fragment_free     (fragment_free),
    .result_room       (result_room),
    .retired_fragments (retired_fragments)
  );

  // Completion queue
  logic [6:0]  completion_free;
  logic [31:0] completion_count;
  logic [31:0] exception_count;

  rre_completion_queue #(
    .NUM_ENGINES (NE)
  ) u_completion_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .completion_valid  (completion_valid),
    .completion_data   (completion_data),
    .completion_ready  (completion_ready),
    .dispatched_total  (dispatched_total),
    .retired_fragments (retired_fragments),
    .dispatched_count  (dispatched_count),
    .retired_total     (retired_total),
    .free_places       (completion_free),
    .cq_valid          (cq_valid),
    .cq_data           (cq_data),
    .cq_ready          (cq_ready),
    .completion_count  (completion_count),
    .exception_count   (exception_count)
  );

  // Fragments refused by state or generation
  logic [31:0] refused_fragment_count;

  rre_reg_counter #(
    .EVENTS (NE)
  ) u_refused_fragment (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .events  (refused_event),
    .count   (refused_fragment_count)
  );

  // Register port and open crossing
  rre_reg_port #(
    .NUM_ENGINES (NE)
  ) u_reg_port (
    .reg_clk                (reg_clk),
    .reg_reset              (reg_reset),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .sweep_done             (&sweep_done),
    .core_ready             (core_ready),
    .refused_engine_count   (refused_engine_count),
    .refused_fragment_count (refused_fragment_count),
    .exception_count        (exception_count),
    .completion_count       (completion_count),
    .open_valid             (open_valid),
    .open_ready             (open_ready),
    .open_context           (open_context),
    .open_base              (open_base),
    .open_generation        (open_generation),
    .open_length            (open_length),
    .open_descriptor        (open_descriptor)
  );

  // West credit room. The least free count is taken in two registered steps, first within each
  // engine and then over the block, so credit_room trails the queues by two cycles.
  logic [5:0] engine_least [NE];
  logic [5:0] engine_room  [NE];
  logic [6:0] block_least;

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      engine_least[e] = 6'(header_free[5*e +: 5]);
      if (partial_free[6*e +: 6] < engine_least[e]) begin
        engine_least[e] = partial_free[6*e +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NE; e++) begin
      engine_room[e] <= reset ? 6'd0 : engine_least[e];
    end
  end

  always_comb begin
    block_least = delay_free_entries;
    if (completion_free < block_least) begin
      block_least = completion_free;
    end
    if (7'(fragment_free) < block_least) begin
      block_least = 7'(fragment_free);
    end
    for (int e = 0; e < NE; e++) begin
      if (7'(engine_room[e]) < block_least) begin
        block_least = 7'(engine_room[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_room <= 7'd0;
    end else begin
      credit_room <= block_least;
    end
  end

endmodule
