// ============================================================================
// rse_queue_store.sv  Recurrence queues held in one register file
// ============================================================================

module rse_queue_store #(
  parameter int NUM_QUEUES = 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_next,     // pop read in T1 in the next cycle
  input  logic [2:0]  read_queue,    // step in T1
  input  logic        write_next,    // push in W in the next cycle
  input  logic [2:0]  write_queue,   // step in W
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  // Port enables, a cycle ahead
  logic read_enable;
  logic write_enable;

  always_ff @(posedge clk) begin
    read_enable  <= read_next & ~reset;
    write_enable <= write_next & ~reset;
  end

  // Pointers
  logic       pointer_clk;
  logic [3:0] read_pointer [NUM_QUEUES];
  logic [3:0] write_pointer [NUM_QUEUES];

  rse_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (read_enable | write_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    always_ff @(posedge pointer_clk) begin
      if (reset) begin
        read_pointer[q]  <= '0;
        write_pointer[q] <= '0;
      end else begin
        read_pointer[q]  <= read_pointer[q] + 4'(read_enable && read_queue == 3'(q));
        write_pointer[q] <= write_pointer[q] + 4'(write_enable && write_queue == 3'(q));
      end
    end
  end

  // Word 16q + e
  logic [3:0] read_entry;
  logic [3:0] write_entry;
  logic [6:0] read_address;
  logic [6:0] write_address;

  always_comb begin
    read_entry  = '0;
    write_entry = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (read_queue == 3'(q)) read_entry = read_pointer[q];
      if (write_queue == 3'(q)) write_entry = write_pointer[q];
    end
  end

  assign read_address  = {read_queue, read_entry};
  assign write_address = {write_queue, write_entry};

  // Port clocks
  logic read_clk;
  logic write_clk;

  rse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  rse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  rse_queue_ram u_ram (
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
