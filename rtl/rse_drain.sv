// ============================================================================
// rse_drain.sv  Result drain engine and output buffer
// ============================================================================

module rse_drain (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        active,
  input  logic        load,
  input  logic        running,
  input  logic [7:0]  first,
  input  logic [8:0]  count,
  input  logic        bank,

  output logic [1:0]  read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,

  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [63:0] drain_data,
  output logic        last_taken
);

  logic        drain_clk;
  logic [8:0]  reads_left;
  logic [8:0]  words_left;
  logic        in_flight;
  logic        issue;
  logic [63:0] arriving;

  rse_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  logic [63:0] buffer_data0;
  logic [63:0] buffer_data1;
  logic [1:0]  buffer_count;
  logic        write_pointer;
  logic        read_pointer;

  // A read is issued only when the buffer can take its word and the one in
  // flight without counting on drain_ready, which is a port. Between drains
  // reads_left is zero, so nothing is read while the counters load.
  assign issue = running & (reads_left != 9'd0) &
                 ((buffer_count == 2'd0) | ((buffer_count == 2'd1) & !in_flight));

  assign read_enable[0] = issue & !bank;
  assign read_enable[1] = issue & bank;
  assign arriving       = bank ? bank1_data : bank0_data;

  always_ff @(posedge drain_clk) begin
    if (reset) begin
      read_address <= '0;
      reads_left   <= '0;
      in_flight    <= 1'b0;
    end else begin
      read_address <= load ? first : read_address + {7'd0, issue};
      reads_left   <= load ? count : reads_left - {8'd0, issue};
      in_flight    <= issue;
    end
  end

  // ==========================================================================
  // Output register and buffer
  // ==========================================================================

  logic out_free;
  logic from_buffer;
  logic from_bank;
  logic push;
  logic taken;
  logic buffer0_clk;
  logic buffer1_clk;

  assign out_free    = !drain_valid | drain_ready;
  assign from_buffer = out_free & (buffer_count != 2'd0);
  assign from_bank   = out_free & (buffer_count == 2'd0) & in_flight;
  assign push        = in_flight & !from_bank;
  assign taken       = drain_valid & drain_ready;
  assign last_taken  = taken & (words_left == 9'd1);

  always_ff @(posedge drain_clk) begin
    if (reset) begin
      drain_valid   <= 1'b0;
      buffer_count  <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      words_left    <= '0;
    end else begin
      drain_valid   <= from_buffer | from_bank | !out_free;
      buffer_count  <= buffer_count + {1'b0, push} - {1'b0, from_buffer};
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ from_buffer;
      words_left    <= load ? count : words_left - {8'd0, taken};
    end
  end

  always_ff @(posedge drain_clk) begin
    if (from_buffer) begin
      drain_data <= read_pointer ? buffer_data1 : buffer_data0;
    end else if (from_bank) begin
      drain_data <= arriving;
    end
  end

  rse_clock_gate u_gate_buffer0 (
    .clk         (drain_clk),
    .enable      ((push & !write_pointer) | reset),
    .test_enable (scan_en),
    .gated_clk   (buffer0_clk)
  );

  rse_clock_gate u_gate_buffer1 (
    .clk         (drain_clk),
    .enable      ((push & write_pointer) | reset),
    .test_enable (scan_en),
    .gated_clk   (buffer1_clk)
  );

  always_ff @(posedge buffer0_clk) begin
    buffer_data0 <= arriving;
  end

  always_ff @(posedge buffer1_clk) begin
    buffer_data1 <= arriving;
  end

endmodule
