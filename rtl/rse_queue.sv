// ============================================================================
// rse_queue.sv  Recurrence queue with registered head
// ============================================================================

module rse_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        wake,          // push or pop in the next cycle
  input  logic        push,
  input  logic        pop,
  input  logic [47:0] push_data,
  output logic [47:0] head
);

  localparam int Depth = 16;

  // Root gate
  logic root_enable;
  logic queue_clk;

  always_ff @(posedge clk) begin
    root_enable <= wake;
  end

  rse_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Pointers and count
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer  <= read_pointer + 4'(pop);
      count         <= count + 5'(push) - 5'(pop);
    end
  end

  // Write data isolation. The partial reaches the entries only in a cycle
  // that pushes this queue, so the other queues' inputs stay still: the
  // shared partial bus into every entry of every queue took a fifth of
  // full-load power, whatever the lane mask. Each half of the entries has
  // its own copy, so that a push moves the D pins of eight entries, not 16.
  logic [47:0] write_low;
  logic [47:0] write_high;
  logic [47:0] write_data;

  assign write_low  = push_data & {48{push & !write_pointer[3]}};
  assign write_high = push_data & {48{push & write_pointer[3]}};
  assign write_data = write_low | write_high;

  // Entries
  logic [47:0] entry [Depth];

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic        entry_clk;
    logic [47:0] value;

    rse_clock_gate u_gate (
      .clk         (queue_clk),
      .enable      ((push & (write_pointer == 4'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i < Depth / 2) begin : g_low
      always_ff @(posedge entry_clk) begin
        value <= write_low;
      end
    end else begin : g_high
      always_ff @(posedge entry_clk) begin
        value <= write_high;
      end
    end

    assign entry[i] = value;
  end

  // Head: the entry after the popped one, or the pushed partial when the
  // queue holds at most the popped entry.
  logic        several;
  logic        head_load;
  logic        head_clk;

  assign several   = |count[4:1];
  assign head_load = (pop & (several | push)) | (push & (count == 5'd0));

  rse_clock_gate u_head_gate (
    .clk         (queue_clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= several ? entry[read_pointer + 4'd1] : write_data;
  end

endmodule
