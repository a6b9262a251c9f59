// North register port: a four-phase request/acknowledge slave on reg_clk and its crossings to the core.
// Local registers and the BASE_LO staging register answer at once. A COMMIT pushes the whole open into
// the open FIFO, and a counter read crosses with a toggle request and comes back in a holding register.
// Core accesses complete with access_error while the register side does not see the core ready.
module rre_reg_port #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   reg_clk,
  input  logic                   reg_reset,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   sweep_done,
  output logic                   core_ready,

  input  logic [31:0]            refused_engine_count,
  input  logic [31:0]            refused_fragment_count,
  input  logic [31:0]            exception_count,
  input  logic [31:0]            completion_count,

  output logic [NUM_ENGINES-1:0] open_valid,
  input  logic [NUM_ENGINES-1:0] open_ready,
  output logic [7:0]             open_context,
  output logic [57:0]            open_base,
  output logic [5:0]             open_generation,
  output logic [15:0]            open_length,
  output logic [15:0]            open_descriptor
);

  localparam logic [31:0] IDENTITY   = 32'h5252_4500 + 32'(NUM_ENGINES);
  localparam int          OPEN_WIDTH = 3 + 8 + 58 + 6 + 16 + 16;

  typedef enum logic [2:0] {
    RESET_WAIT,
    IDLE,
    WAIT_FIFO,
    WAIT_CORE,
    CHECK_CORE,
    ACKNOWLEDGE
  } state_t;

  typedef struct packed {
    logic [2:0]  engine;
    logic [7:0]  context_index;
    logic [57:0] base;
    logic [5:0]  generation;
    logic [15:0] length;
    logic [15:0] descriptor;
  } open_t;

  // Register-side port registers
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] write_data;

  always_ff @(posedge reg_clk) begin
    request    <= reg_req;
    write      <= reg_write;
    address    <= reg_addr;
    write_data <= reg_wdata;
  end

  // Synchronised core state
  logic core_ready_synchronized;
  logic read_request_toggle;
  logic read_acknowledge_toggle;
  logic read_acknowledge_synchronized;

  rre_sync u_core_ready_sync (
    .clk (reg_clk),
    .d   (core_ready),
    .q   (core_ready_synchronized)
  );

  rre_sync u_read_acknowledge_sync (
    .clk (reg_clk),
    .d   (read_acknowledge_toggle),
    .q   (read_acknowledge_synchronized)
  );

  // Address decode
  logic       context_space;
  logic [3:0] context_engine;
  logic       context_good;
  logic       context_commit;
  logic       hit_identity;
  logic       hit_status;
  logic       hit_base_high;
  logic       hit_counter;

  assign context_space  = address[15] && address[1:0] == 2'd0;
  assign context_engine = address[14:11];
  assign context_good   = context_space && {28'd0, context_engine} < NUM_ENGINES;
  assign context_commit = address[2];
  assign hit_identity   = address == 16'h0000;
  assign hit_status     = address == 16'h0004;
  assign hit_base_high  = address == 16'h0008;
  assign hit_counter    = address[15:5] == 11'd0 && address[4] && address[1:0] == 2'd0;

  // Staged BASE_LO and the open it completes
  logic        staged_valid;
  logic [2:0]  staged_engine;
  logic [7:0]  staged_context;
  logic [25:0] staged_base_low;
  logic [5:0]  staged_generation;
  logic [31:0] base_high;
  logic        staged_match;
  open_t       open_entry;
  logic        fifo_push;
  logic        fifo_full;

  assign staged_match = staged_valid
                     && staged_engine == context_engine[2:0]
                     && staged_context == address[10:3];

  assign open_entry.engine        = context_engine[2:0];
  assign open_entry.context_index = address[10:3];
  assign open_entry.base          = {base_high, staged_base_low};
  assign open_entry.generation    = staged_generation;
  assign open_entry.length        = write_data[15:0];
  assign open_entry.descriptor    = write_data[31:16];

  // Access sequencer
  state_t      state;
  state_t      state_next;
  logic [31:0] read_data_next;
  logic        access_error;
  logic        commit_mismatch;
  logic        error_next;
  logic        mismatch_next;
  logic        stage_write;
  logic        base_high_write;
  logic        status_write;
  logic        counter_request;
  logic [1:0]  read_select;
  logic [31:0] read_hold;

  always_comb begin
    state_next      = state;
    read_data_next  = 32'd0;
    error_next      = 1'b0;
    mismatch_next   = 1'b0;
    stage_write     = 1'b0;
    base_high_write = 1'b0;
    status_write    = 1'b0;
    counter_request = 1'b0;
    fifo_push       = 1'b0;

    case (state)
      RESET_WAIT: begin
        if (read_acknowledge_synchronized == read_request_toggle) begin
          state_next = IDLE;
        end
      end

      IDLE: begin
        if (request) begin
          state_next = ACKNOWLEDGE;
          if (hit_identity) begin
            read_data_next = write ? 32'd0 : IDENTITY;
          end else if (hit_status) begin
            read_data_next = write ? 32'd0 : {28'd0, fifo_full, commit_mismatch, access_error, core_ready_synchronized};
            status_write   = write;
          end else if (hit_base_high) begin
            read_data_next  = write ? 32'd0 : base_high;
            base_high_write = write;
          end else if (hit_counter) begin
            if (!core_ready_synchronized) begin
              error_next = 1'b1;
            end else if (!write) begin
              counter_request = 1'b1;
              state_next      = WAIT_CORE;
            end
          end else if (context_good) begin
            if (!write) begin
              read_data_next = 32'd0;
            end else if (!context_commit) begin
              stage_write = 1'b1;
            end else if (!core_ready_synchronized) begin
              error_next = 1'b1;
            end else if (!staged_match) begin
              mismatch_next = 1'b1;
            end else if (fifo_full) begin
              state_next = WAIT_FIFO;
            end else begin
              fifo_push = 1'b1;
            end
          end else begin
            error_next = 1'b1;
          end
        end
      end

      WAIT_FIFO: begin
        if (!core_ready_synchronized) begin
          error_next = 1'b1;
          state_next = ACKNOWLEDGE;
        end else if (!fifo_full) begin
          fifo_push  = 1'b1;
          state_next = ACKNOWLEDGE;
        end
      end

      WAIT_CORE: begin
        if (read_acknowledge_synchronized == read_request_toggle) begin
          state_next = CHECK_CORE;
        end
      end

      // One cycle after the acknowledge, so that a core reset that raced it has reached core_ready
      CHECK_CORE: begin
        state_next = ACKNOWLEDGE;
        if (core_ready_synchronized) begin
          read_data_next = read_hold;
        end else begin
          error_next = 1'b1;
        end
      end

      ACKNOWLEDGE: begin
        if (!request) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = RESET_WAIT;
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      state <= RESET_WAIT;
    end else begin
      state <= state_next;
    end
  end

  // Port registers
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (state != ACKNOWLEDGE && state_next == ACKNOWLEDGE) begin
      reg_ack   <= 1'b1;
      reg_rdata <= read_data_next;
    end else if (state == ACKNOWLEDGE && state_next == IDLE) begin
      reg_ack   <= 1'b0;
    end
  end

  // Status and BASE_HI
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      access_error    <= 1'b0;
      commit_mismatch <= 1'b0;
    end else begin
      access_error    <= error_next    || (access_error    && !(status_write && write_data[1]));
      commit_mismatch <= mismatch_next || (commit_mismatch && !(status_write && write_data[2]));
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      base_high <= 32'd0;
    end else if (base_high_write) begin
      base_high <= write_data;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      staged_valid <= 1'b0;
    end else if (stage_write) begin
      staged_valid <= 1'b1;
    end
  end

  logic staged_clk;

  rre_clock_gate u_staged_gate (
    .clk         (reg_clk),
    .enable      (stage_write),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_engine     <= context_engine[2:0];
    staged_context    <= address[10:3];
    staged_base_low   <= write_data[31:6];
    staged_generation <= write_data[5:0];
  end

  // Counter read request, held until the acknowledge returns
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      read_request_toggle <= 1'b0;
    end else if (counter_request) begin
      read_request_toggle <= ~read_request_toggle;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (counter_request) begin
      read_select <= address[3:2];
    end
  end

  // Open FIFO
  open_t fifo_data;
  logic  fifo_valid;
  logic  fifo_take;

  rre_open_fifo #(
    .WIDTH (OPEN_WIDTH)
  ) u_open_fifo (
    .scan_en      (scan_en),
    .write_clk    (reg_clk),
    .write_hold   (!core_ready_synchronized),
    .write_enable (fifo_push),
    .write_data   (open_entry),
    .write_full   (fifo_full),
    .read_clk     (clk),
    .read_reset   (reset),
    .read_enable  (fifo_take),
    .read_valid   (fifo_valid),
    .read_data    (fifo_data)
  );

  // Core side: readiness
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweep_done;
    end
  end

  // Core side: counter reads. The acknowledge follows the request with no reset of its own, so
  // that neither reset can make the two sides look equal while a read is in flight.
  logic read_request_synchronized;
  logic read_hold_clk;

  rre_sync u_read_request_sync (
    .clk (clk),
    .d   (read_request_toggle),
    .q   (read_request_synchronized)
  );

  always_ff @(posedge clk) begin
    read_acknowledge_toggle <= read_request_synchronized;
  end

  rre_clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (read_request_synchronized != read_acknowledge_toggle),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    case (read_select)
      2'd0:    read_hold <= refused_engine_count;
      2'd1:    read_hold <= refused_fragment_count;
      2'd2:    read_hold <= exception_count;
      default: read_hold <= completion_count;
    endcase
  end

  // Core side: opens to the engine named by the entry
  logic  open_held;
  open_t open_out;
  logic  open_taken;
  logic  open_load;
  logic  open_clk;

  assign open_taken = |(open_valid & open_ready);
  assign fifo_take  = core_ready && (!open_held || open_taken);
  assign open_load  = fifo_take && fifo_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_held <= 1'b0;
    end else if (open_load) begin
      open_held <= 1'b1;
    end else if (open_taken) begin
      open_held <= 1'b0;
    end
  end

  rre_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_load),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_out <= fifo_data;
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      open_valid[e] = open_held && open_out.engine == 3'(e);
    end
  end

  assign open_context    = open_out.context_index;
  assign open_base       = open_out.base;
  assign open_generation = open_out.generation;
  assign open_length     = open_out.length;
  assign open_descriptor = open_out.descriptor;

endmodule
