// ============================================================================
// sample_fifo.sv : sample crossing from clk_fe to clk_acq
// ============================================================================
module sample_fifo (
  // front-end side
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        fe_valid,

  // acquisition side
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        rst_fe_acq_n,
  output logic        out_valid,
  output logic [3:0]  out_sample,
  output logic [31:0] out_count,
  output logic        out_follows,
  output logic        out_flush
);

  logic [3:0]  port_sample;
  logic        port_valid;
  logic [3:0]  held_sample;
  logic        held_valid;

  logic [31:0] sample_count;
  logic [2:0]  write_binary;
  logic [2:0]  write_gray;
  logic [2:0]  write_binary_next;
  logic [36:0] storage [4];
  logic        skipped;

  logic        fe_acknowledge;
  logic        acq_request_fe;
  logic [2:0]  read_gray_fe;
  logic        fe_clear;
  logic        fe_full;
  logic        fe_write;

  logic        acq_request;
  logic        fe_acknowledge_acq;
  logic [2:0]  write_gray_acq;
  logic [2:0]  read_binary;
  logic [2:0]  read_gray;
  logic [2:0]  read_binary_next;
  logic        acq_clear;
  logic        acq_empty;
  logic [36:0] read_entry;

  // ==========================================================================
  // Front-end side
  // ==========================================================================
  // The port and its copy are not reset. The reset synchronizer releases the
  // side two edges after rst_fe_n rises, and the copy then holds the sample of
  // the first edge after the release, so that this sample is taken and counted.
  always_ff @(posedge clk_fe) begin
    port_sample <= {fe_i, fe_q};
    port_valid  <= fe_valid;
    held_sample <= port_sample;
    held_valid  <= port_valid;
  end

  // reset handshake, crossing
  sync_2ff #(.WIDTH(4)) u_sync_fe (
    .clk   (clk_fe),
    .rst_n (rst_fe_n),
    .d     ({acq_request, read_gray}),
    .q     ({acq_request_fe, read_gray_fe})
  );

  assign fe_clear          = fe_acknowledge | acq_request_fe;
  assign fe_full           = (write_gray == {~read_gray_fe[2:1], read_gray_fe[0]});
  assign fe_write          = held_valid & ~fe_clear & ~fe_full;
  assign write_binary_next = write_binary + 3'd1;

  // answer to a reset of the acquisition side
  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      fe_acknowledge <= 1'b0;
    end else begin
      fe_acknowledge <= acq_request_fe;
    end
  end

  // count, gap flag and write pointer
  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      sample_count <= '0;
      skipped      <= 1'b1;
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      if (held_valid) begin
        sample_count <= sample_count + 32'd1;
        skipped      <= ~fe_write;
      end

      if (fe_clear) begin
        write_binary <= '0;
        write_gray   <= '0;
      end else if (fe_write) begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // entries
  always_ff @(posedge clk_fe) begin
    if (fe_write) begin
      storage[write_binary[1:0]] <= {~skipped, held_sample, sample_count};
    end
  end

  // ==========================================================================
  // Acquisition side
  // ==========================================================================
  // reset handshake, crossing
  sync_2ff #(.WIDTH(4)) u_sync_acq (
    .clk   (clk_acq),
    .rst_n (rst_acq_n),
    .d     ({fe_acknowledge, write_gray}),
    .q     ({fe_acknowledge_acq, write_gray_acq})
  );

  // A front-end reset reaches this side through its own reset synchronizer,
  // which releases two clk_acq edges after rst_fe_n rises, well before the
  // front-end side is released two clk_fe edges after it. So this side is
  // clear before the first sample after the reset is written, and that
  // sample is stored.
  assign acq_clear        = acq_request | fe_acknowledge_acq | ~rst_fe_acq_n;
  assign acq_empty        = (read_gray == write_gray_acq);
  assign read_binary_next = read_binary + 3'd1;
  assign read_entry       = storage[read_binary[1:0]];

  // request on a reset of this side, held until the front end answers
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      acq_request <= 1'b1;
    end else if (fe_acknowledge_acq) begin
      acq_request <= 1'b0;
    end
  end

  // read pointer and output
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      out_valid   <= 1'b0;
      out_sample  <= '0;
      out_count   <= '0;
      out_follows <= 1'b0;
      out_flush   <= 1'b1;
    end else begin
      out_flush <= acq_clear;
      out_valid <= 1'b0;

      if (acq_clear) begin
        read_binary <= '0;
        read_gray   <= '0;
      end else if (!acq_empty) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        out_valid   <= 1'b1;
        out_follows <= read_entry[36];
        out_sample  <= read_entry[35:32];
        out_count   <= read_entry[31:0];
      end
    end
  end

endmodule
