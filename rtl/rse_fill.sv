// ============================================================================
// rse_fill.sv  Operand fill port and hold buffer
// ============================================================================

module rse_fill (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [9:0]   fill_addr,
  input  logic [127:0] fill_data,

  input  logic         job_active,
  input  logic         operand_bank,

  output logic [3:0]   write_enable,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic         input_valid;
  logic [9:0]   input_addr;
  logic [127:0] input_data;
  logic         input_clk;
  logic         accept;

  assign accept = fill_valid & fill_ready;

  rse_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_addr <= fill_addr;
    input_data <= fill_data;
  end

  // ==========================================================================
  // Hold buffer
  // ==========================================================================

  logic [9:0]   hold_addr0;
  logic [9:0]   hold_addr1;
  logic [127:0] hold_data0;
  logic [127:0] hold_data1;
  logic [1:0]   hold_count;
  logic         write_pointer;
  logic         read_pointer;
  logic [9:0]   head_addr;
  logic [127:0] head_data;
  logic         input_owned;
  logic         head_owned;
  logic         pop;
  logic         direct;
  logic         push;
  logic         stall;
  logic         hold_clk;
  logic         entry0_clk;
  logic         entry1_clk;

  assign head_addr   = read_pointer ? hold_addr1 : hold_addr0;
  assign head_data   = read_pointer ? hold_data1 : hold_data0;
  assign input_owned = job_active & (input_addr[8] == operand_bank);
  assign head_owned  = job_active & (head_addr[8] == operand_bank);

  // Held beats leave in order once their bank is free. A beat to a free bank
  // passes them only while a job owns the bank that every held beat targets.
  assign pop    = (hold_count != 2'd0) & !head_owned;
  assign direct = input_valid & !input_owned & !pop;
  assign push   = input_valid & !direct & ((hold_count != 2'd2) | pop);
  assign stall  = input_valid & !direct & !push;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid   <= 1'b0;
      hold_count    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fill_ready    <= 1'b0;
    end else begin
      input_valid   <= accept | stall;
      hold_count    <= hold_count + {1'b0, push} - {1'b0, pop};
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      fill_ready    <= hold_count == 2'd0;
    end
  end

  rse_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (input_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  rse_clock_gate u_gate_entry0 (
    .clk         (hold_clk),
    .enable      ((push & !write_pointer) | reset),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  rse_clock_gate u_gate_entry1 (
    .clk         (hold_clk),
    .enable      ((push & write_pointer) | reset),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    hold_addr0 <= input_addr;
    hold_data0 <= input_data;
  end

  always_ff @(posedge entry1_clk) begin
    hold_addr1 <= input_addr;
    hold_data1 <= input_data;
  end

  // ==========================================================================
  // Operand bank write
  // ==========================================================================

  logic [9:0] source_addr;

  assign source_addr   = pop ? head_addr : input_addr;
  assign write_data    = pop ? head_data : input_data;
  assign write_address = source_addr[7:0];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      write_enable[macro] = (pop | direct) & (source_addr[9:8] == 2'(macro));
    end
  end

endmodule
