// ============================================================================
// mbist.sv : March C- sequencer for all sixteen macros
// ============================================================================
module mbist (
  input  logic        clk,
  input  logic        rst_n,

  // run control
  input  logic        start,
  output logic        hold,
  output logic        done,
  output logic [15:0] fail_map,
  output logic        run_ended,
  output logic        bist_done,
  output logic        bist_fail,

  // broadcast bus
  output logic        bist_en,
  output logic        bist_we,
  output logic        bist_re,
  output logic        bist_port,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,

  // comparator results
  input  logic [3:0]  cap_fail,
  input  logic [11:0] core_fail
);

  // The consumers register the bus once, so the functional hold and the
  // enable change reach the macro pins together. Four guard cycles leave two
  // quiet cycles at the pins on each side of every BIST_EN change.
  localparam logic [2:0] GUARD_CYCLES = 3'd4;
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HOLD,
    PHASE_ENABLE,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_DISABLE,
    PHASE_RELEASE
  } phase_t;

  phase_t     phase;
  logic [2:0] wait_count;
  logic       port;
  logic [2:0] element;
  logic [8:0] step;
  logic       second;

  // ==========================================================================
  // March C- elements
  // ==========================================================================
  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 up (r0)
  logic       two_operations;
  logic       descending;
  logic       read_value;
  logic       operation_read;
  logic       operation_value;
  logic [8:0] operation_address;
  logic       last_operation;

  always_comb begin
    two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
    descending     = (element == 3'd3) || (element == 3'd4);
    read_value     = (element == 3'd2) || (element == 3'd4);

    if (element == 3'd0) begin
      operation_read  = 1'b0;
      operation_value = 1'b0;
    end else if (second) begin
      operation_read  = 1'b0;
      operation_value = ~read_value;
    end else begin
      operation_read  = 1'b1;
      operation_value = read_value;
    end

    operation_address = descending ? ~step : step;
    last_operation    = (element == LAST_ELEMENT) && (step == 9'd511) && port;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      wait_count <= '0;
      port       <= 1'b0;
      element    <= '0;
      step       <= '0;
      second     <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase      <= PHASE_HOLD;
            wait_count <= GUARD_CYCLES;
            port       <= 1'b0;
            element    <= '0;
            step       <= '0;
            second     <= 1'b0;
          end
        end

        PHASE_HOLD: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            phase      <= PHASE_ENABLE;
            wait_count <= GUARD_CYCLES;
          end
        end

        PHASE_ENABLE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            phase <= PHASE_MARCH;
          end
        end

        PHASE_MARCH: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            step   <= step + 9'd1;
            if (step == 9'd511) begin
              if (element == LAST_ELEMENT) begin
                element <= '0;
                port    <= 1'b1;
              end else begin
                element <= element + 3'd1;
              end
            end
          end

          if (last_operation) begin
            phase      <= PHASE_DRAIN;
            wait_count <= DRAIN_CYCLES;
          end
        end

        PHASE_DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            phase      <= PHASE_DISABLE;
            wait_count <= GUARD_CYCLES;
          end
        end

        PHASE_DISABLE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            phase      <= PHASE_RELEASE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Bus and results
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en     <= 1'b0;
      bist_we     <= 1'b0;
      bist_re     <= 1'b0;
      bist_port   <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear  <= 1'b0;
      hold        <= 1'b0;
      done        <= 1'b0;
      fail_map    <= '0;
      run_ended   <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
    end else begin
      bist_en     <= (phase == PHASE_ENABLE) || (phase == PHASE_MARCH) || (phase == PHASE_DRAIN);
      bist_we     <= (phase == PHASE_MARCH) && !operation_read;
      bist_re     <= (phase == PHASE_MARCH) && operation_read;
      bist_port   <= port;
      bist_addr   <= operation_address;
      bist_data   <= operation_value;
      bist_check  <= (phase == PHASE_MARCH) && operation_read;
      bist_expect <= operation_value;
      bist_clear  <= (phase == PHASE_IDLE) && start;
      hold        <= (phase != PHASE_IDLE) && (phase != PHASE_RELEASE);
      done        <= (phase == PHASE_RELEASE);

      if (phase == PHASE_IDLE && start) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end

      if (phase == PHASE_DISABLE && wait_count == GUARD_CYCLES) begin
        fail_map <= {core_fail, cap_fail};
      end

      if (phase == PHASE_RELEASE) begin
        run_ended <= 1'b1;
        bist_done <= 1'b1;
        bist_fail <= |fail_map;
      end
    end
  end

endmodule
