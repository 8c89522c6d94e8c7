// ============================================================================
// control.sv : command execution, registers and run sequencing
// ============================================================================
module control
  import acq_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // commands
  input  logic           command_valid,
  input  logic [31:0]    command_header,
  input  logic [31:0]    command_word0,
  input  logic [31:0]    command_word1,
  input  logic [31:0]    command_word2,
  input  logic [2:0]     command_error,
  input  logic           load_pending,
  input  logic           twiddle_start,
  input  logic           code_start,
  output logic           idle,
  output logic           response_busy,

  // command response
  output logic           slot_valid,
  output response_kind_t slot_kind,
  output logic [31:0]    slot_word0,
  output logic [31:0]    slot_word1,
  input  logic           slot_done,

  // run result
  output logic           result_valid,
  output response_kind_t result_kind,
  output logic [31:0]    result_start_count,
  output logic [31:0]    result_cycles,
  input  logic           result_done,

  // registers and status
  output logic           capture_enable,
  output logic [10:0]    exclusion,
  output logic [10:0]    ifft_scale,
  output logic [7:0]     threshold,
  output logic           twiddle_valid,
  output logic           code_valid,
  output logic [1:0]     activity,
  output logic [31:0]    error_count,

  // capture buffer
  input  logic           ready_present,
  input  logic [31:0]    busy_start,
  output logic           take,
  output logic           release_busy,

  // search core
  output logic           core_start,
  output logic           core_monitor,
  output logic [31:0]    core_freq_first,
  output logic [31:0]    core_freq_step,
  output logic [7:0]     core_num_bins,
  output logic [2:0]     core_num_blocks,
  input  logic           core_busy,
  input  logic           core_done,

  // memory BIST
  output logic           bist_run,
  input  logic           bist_finished,

  // test pins
  input  logic           test_mode,
  input  logic           bist_start
);

  typedef enum logic [1:0] {
    PHASE_WAIT,
    PHASE_RUN,
    PHASE_RESULT
  } phase_t;

  phase_t      phase;
  logic        count_cycles;
  logic        clear_cycles;
  logic        count_error;
  logic        bist_by_command;
  logic [1:0]  bist_start_history;
  logic        bist_start_edge;
  logic        take_done;

  // ==========================================================================
  // Command checks
  // ==========================================================================
  logic [7:0]  opcode;
  logic        address_bad;
  logic        search_bad;
  logic        monitor_bad;
  logic        grid_bad;
  logic        no_capture;
  logic [31:0] register_value;

  assign opcode      = command_header[23:16];
  assign address_bad = (command_word0[31:4] != 28'd0) || (command_word0[3:2] != 2'd0);
  assign search_bad  = (command_word2[7:0] == 8'd0) ||
                       (command_word2[10:8] == 3'd0) || (command_word2[10:8] > 3'd4) ||
                       (command_word2[31:11] != 21'd0);
  assign monitor_bad = (command_word0[2:0] == 3'd0) || (command_word0[2:0] > 3'd4) ||
                       (command_word0[31:3] != 29'd0);
  assign grid_bad    = (command_word0[31:11] != 21'd0);
  assign no_capture  = ~ready_present & ~capture_enable;

  always_comb begin
    case (command_word0[1:0])
      2'd0:    register_value = {31'd0, capture_enable};
      2'd1:    register_value = {21'd0, exclusion};
      2'd2:    register_value = {21'd0, ifft_scale};
      default: register_value = {24'd0, threshold};
    endcase
  end

  // command outcome
  logic           respond;
  response_kind_t respond_kind;
  logic [31:0]    respond_word0;
  logic [31:0]    respond_word1;
  logic [2:0]     refuse_code;
  logic           write_register;
  logic           start_search;
  logic           start_monitor;
  logic           start_bist_command;
  logic           twiddle_loaded;
  logic           code_loaded;

  always_comb begin
    refuse_code = ERR_NONE;

    if (command_error != ERR_NONE) begin
      refuse_code = command_error;
    end else begin
      case (opcode)
        OP_GET_REG: begin
          if (address_bad) begin
            refuse_code = ERR_BAD_ARGUMENT;
          end
        end

        OP_SET_REG: begin
          if (!idle) begin
            refuse_code = ERR_BUSY;
          end else if (address_bad) begin
            refuse_code = ERR_BAD_ARGUMENT;
          end
        end

        OP_SEARCH: begin
          if (!idle || no_capture) begin
            refuse_code = ERR_BUSY;
          end else if (!twiddle_valid || !code_valid) begin
            refuse_code = ERR_NO_TABLE;
          end else if (search_bad) begin
            refuse_code = ERR_BAD_ARGUMENT;
          end
        end

        OP_MONITOR: begin
          if (!idle || no_capture) begin
            refuse_code = ERR_BUSY;
          end else if (!twiddle_valid) begin
            refuse_code = ERR_NO_TABLE;
          end else if (monitor_bad) begin
            refuse_code = ERR_BAD_ARGUMENT;
          end
        end

        OP_READ_GRID: begin
          if (!idle) begin
            refuse_code = ERR_BUSY;
          end else if (grid_bad) begin
            refuse_code = ERR_BAD_ARGUMENT;
          end
        end

        OP_BIST: begin
          if (!idle) begin
            refuse_code = ERR_BUSY;
          end
        end

        default: begin
          refuse_code = ERR_NONE;
        end
      endcase
    end
  end

  always_comb begin
    respond            = 1'b0;
    respond_kind       = KIND_ERROR;
    respond_word0      = {29'd0, refuse_code};
    respond_word1      = command_header;
    write_register     = 1'b0;
    start_search       = 1'b0;
    start_monitor      = 1'b0;
    start_bist_command = 1'b0;
    twiddle_loaded     = 1'b0;
    code_loaded        = 1'b0;

    if (command_valid && refuse_code != ERR_NONE) begin
      respond = 1'b1;
    end else if (command_valid) begin
      case (opcode)
        OP_STATUS: begin
          respond      = 1'b1;
          respond_kind = KIND_STATUS;
        end

        OP_SET_REG: begin
          respond        = 1'b1;
          respond_kind   = KIND_ACK;
          respond_word0  = command_header;
          write_register = 1'b1;
        end

        OP_GET_REG: begin
          respond       = 1'b1;
          respond_kind  = KIND_REG;
          respond_word0 = command_word0;
          respond_word1 = register_value;
        end

        OP_LOAD_TWIDDLE: begin
          respond        = 1'b1;
          respond_kind   = KIND_ACK;
          respond_word0  = command_header;
          twiddle_loaded = 1'b1;
        end

        OP_LOAD_CODE: begin
          respond       = 1'b1;
          respond_kind  = KIND_ACK;
          respond_word0 = command_header;
          code_loaded   = 1'b1;
        end

        OP_READ_GRID: begin
          respond       = 1'b1;
          respond_kind  = KIND_GRID;
          respond_word0 = {21'd0, command_word0[10:0]};
        end

        OP_SEARCH: begin
          start_search = 1'b1;
        end

        OP_MONITOR: begin
          start_monitor = 1'b1;
        end

        default: begin
          start_bist_command = 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // BIST start pin
  // ==========================================================================
  // The pin is registered, and a level held through reset is not an edge.
  // A grid readout in progress also ignores it, because BIST takes the grid.
  logic start_bist_pin;

  assign bist_start_edge = bist_start_history[0] & ~bist_start_history[1];
  assign start_bist_pin  = bist_start_edge & test_mode & idle & ~load_pending & ~command_valid &
                           ~(slot_valid & (slot_kind == KIND_GRID));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_history <= 2'b11;
    end else begin
      bist_start_history <= {bist_start_history[0], bist_start};
    end
  end

  // ==========================================================================
  // Registers, tables and the response slot
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      exclusion      <= EXCLUSION_RESET;
      ifft_scale     <= IFFT_SCALE_RESET;
      threshold      <= THRESHOLD_RESET;
      twiddle_valid  <= 1'b0;
      code_valid     <= 1'b0;
      slot_valid     <= 1'b0;
      slot_kind      <= KIND_STATUS;
      slot_word0     <= '0;
      slot_word1     <= '0;
    end else begin
      if (write_register) begin
        case (command_word0[1:0])
          2'd0:    capture_enable <= command_word1[0];
          2'd1:    exclusion      <= command_word1[10:0];
          2'd2:    ifft_scale     <= command_word1[10:0];
          default: threshold      <= command_word1[7:0];
        endcase
      end

      if (twiddle_start || start_bist_command || start_bist_pin) begin
        twiddle_valid <= 1'b0;
      end else if (twiddle_loaded) begin
        twiddle_valid <= 1'b1;
      end

      if (code_start || start_bist_command || start_bist_pin) begin
        code_valid <= 1'b0;
      end else if (code_loaded) begin
        code_valid <= 1'b1;
      end

      if (respond) begin
        slot_valid <= 1'b1;
        slot_kind  <= respond_kind;
        slot_word0 <= respond_word0;
        slot_word1 <= respond_word1;
      end else if (slot_done) begin
        slot_valid <= 1'b0;
      end
    end
  end

  assign response_busy = slot_valid;
  assign count_error   = slot_done & (slot_kind == KIND_ERROR);

  event_counter u_error_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .increment (count_error),
    .count     (error_count)
  );

  // ==========================================================================
  // Runs
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity           <= ACT_IDLE;
      phase              <= PHASE_WAIT;
      bist_by_command    <= 1'b0;
      take               <= 1'b0;
      take_done          <= 1'b0;
      release_busy       <= 1'b0;
      core_start         <= 1'b0;
      core_monitor       <= 1'b0;
      core_freq_first    <= '0;
      core_freq_step     <= '0;
      core_num_bins      <= '0;
      core_num_blocks    <= '0;
      bist_run           <= 1'b0;
      result_valid       <= 1'b0;
      result_kind        <= KIND_SEARCH;
      result_start_count <= '0;
    end else begin
      take         <= 1'b0;
      take_done    <= take;
      release_busy <= 1'b0;
      core_start   <= 1'b0;
      bist_run     <= 1'b0;

      case (activity)
        ACT_IDLE: begin
          if (start_search) begin
            activity        <= ACT_SEARCH;
            phase           <= PHASE_WAIT;
            core_monitor    <= 1'b0;
            core_freq_first <= command_word0;
            core_freq_step  <= command_word1;
            core_num_bins   <= command_word2[7:0];
            core_num_blocks <= command_word2[10:8];
          end else if (start_monitor) begin
            activity        <= ACT_MONITOR;
            phase           <= PHASE_WAIT;
            core_monitor    <= 1'b1;
            core_freq_first <= '0;
            core_freq_step  <= '0;
            core_num_bins   <= 8'd1;
            core_num_blocks <= command_word0[2:0];
          end else if (start_bist_command || start_bist_pin) begin
            activity        <= ACT_BIST;
            phase           <= PHASE_RUN;
            bist_by_command <= start_bist_command;
            bist_run        <= 1'b1;
          end
        end

        ACT_BIST: begin
          if (phase == PHASE_RUN && bist_finished) begin
            if (bist_by_command) begin
              phase        <= PHASE_RESULT;
              result_valid <= 1'b1;
              result_kind  <= KIND_BIST;
            end else begin
              activity <= ACT_IDLE;
            end
          end else if (phase == PHASE_RESULT && result_done) begin
            result_valid <= 1'b0;
            activity     <= ACT_IDLE;
          end
        end

        default: begin
          case (phase)
            PHASE_WAIT: begin
              if (ready_present && !core_busy && !take) begin
                take       <= 1'b1;
                core_start <= 1'b1;
                phase      <= PHASE_RUN;
              end
            end

            PHASE_RUN: begin
              if (take_done) begin
                result_start_count <= busy_start;
              end
              if (core_done) begin
                release_busy <= 1'b1;
                result_valid <= 1'b1;
                result_kind  <= (activity == ACT_MONITOR) ? KIND_MONITOR : KIND_SEARCH;
                phase        <= PHASE_RESULT;
              end
            end

            default: begin
              if (result_done) begin
                result_valid <= 1'b0;
                activity     <= ACT_IDLE;
              end
            end
          endcase
        end
      endcase
    end
  end

  assign idle = (activity == ACT_IDLE);

  // search cycle count
  assign clear_cycles = core_start;
  assign count_cycles = (activity == ACT_SEARCH || activity == ACT_MONITOR) && (phase == PHASE_RUN);

  event_counter u_cycle_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_cycles),
    .increment (count_cycles),
    .count     (result_cycles)
  );

endmodule
