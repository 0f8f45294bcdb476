// ============================================================================
// rse_drain.sv  Result drain engine and output queue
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
  logic        room;
  logic [63:0] arriving;

  rse_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // ==========================================================================
  // Registered ready
  // ==========================================================================

  // drain_ready drives this flop's D pin and nothing else, so the flop has
  // no reset. Its value counts only together with entry_valid0, which does.
  // It runs free on the ungated clock, which launches it ahead of the
  // drain's gated flops and leaves the output select room in the 450 ps
  // budget.
  logic ready_registered;

  always_ff @(posedge clk) begin
    ready_registered <= drain_ready;
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // Entry 0 holds the word shown in the previous cycle, entries 1 and 2 the
  // words after it. The registered ready tells one cycle late whether the
  // word of entry 0 was taken. The port then shows entry 1, as it does
  // while entry 0 is empty.
  logic [63:0] entry_data0;
  logic [63:0] entry_data1;
  logic [63:0] entry_data2;
  logic        entry_valid0;
  logic        entry_valid1;
  logic        entry_valid2;
  logic        taken;
  logic        advance;
  logic        held;
  logic        move1;
  logic        move2;
  logic        to_entry1;
  logic        to_entry2;
  logic        entry0_clk;
  logic        entry1_clk;
  logic        entry2_clk;

  assign taken   = ready_registered & entry_valid0;
  assign advance = ready_registered | !entry_valid0;
  assign held    = !advance;

  assign drain_valid = advance ? entry_valid1 : entry_valid0;
  assign drain_data  = advance ? entry_data1 : entry_data0;
  assign last_taken  = taken & (words_left == 9'd1);

  assign move1     = advance & entry_valid1;
  assign move2     = advance & entry_valid2;
  assign to_entry2 = in_flight & held;
  assign to_entry1 = in_flight & !to_entry2;

  always_ff @(posedge drain_clk) begin
    if (reset) begin
      entry_valid0 <= 1'b0;
      entry_valid1 <= 1'b0;
      entry_valid2 <= 1'b0;
      words_left   <= '0;
    end else begin
      entry_valid0 <= drain_valid;
      entry_valid1 <= in_flight | (advance ? entry_valid2 : entry_valid1);
      entry_valid2 <= to_entry2 | (held & entry_valid2);
      words_left   <= load ? count : words_left - {8'd0, taken};
    end
  end

  rse_clock_gate u_gate_entry0 (
    .clk         (drain_clk),
    .enable      (move1 | reset),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  rse_clock_gate u_gate_entry1 (
    .clk         (drain_clk),
    .enable      (move2 | to_entry1 | reset),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  rse_clock_gate u_gate_entry2 (
    .clk         (drain_clk),
    .enable      (to_entry2 | reset),
    .test_enable (scan_en),
    .gated_clk   (entry2_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry_data0 <= entry_data1;
  end

  always_ff @(posedge entry1_clk) begin
    entry_data1 <= entry_valid2 ? entry_data2 : arriving;
  end

  always_ff @(posedge entry2_clk) begin
    entry_data2 <= arriving;
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  // A read is issued only when the queue can take its word even if the
  // word shown now is not taken. Between drains reads_left is zero, so
  // nothing is read while the counters load.
  assign room  = !(held & (in_flight | entry_valid2));
  assign issue = running & (reads_left != 9'd0) & room;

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

endmodule
