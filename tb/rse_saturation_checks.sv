// ============================================================================
// rse_saturation_checks.sv  Reset checks of the job's saturation flag
// ============================================================================

`timescale 1ns/1ps

package rse_saturation_pkg;

  localparam int CHECKERS = 2;

  // Checkers, counted by themselves at time zero
  int checkers = 0;

endpackage

// ============================================================================
// Core side, bound into the job control
// ============================================================================

module rse_saturation_core_check (
  input wire clk,
  input wire reset,
  input wire cfg_reset,
  input wire job_start,
  input wire job_active,
  input wire saturation,
  input wire saturated_event
);

  initial rse_saturation_pkg::checkers++;

  // A job that a core reset aborts counts from the reset to the next START.
  // The state before the first core reset is arbitrary, so no job counts
  // as aborted until one has acted.
  bit armed   = 1'b0;
  bit aborted = 1'b0;

  always @(posedge clk) begin
    aborted <= (armed & reset & job_active) | (aborted & !job_start);
    armed   <= armed | reset;
  end

  core_reset_clears_flag: assert property (@(posedge clk) reset |=> !saturation)
    else $error("saturation checks: the job's saturation flag is still set after a cycle of core reset");

  aborted_job_not_saturated: assert property (@(posedge clk) aborted |-> !saturated_event)
    else $error("saturation checks: a job aborted by a core reset raised the saturated event");

  cfg_reset_keeps_flag: assert property (@(posedge clk) cfg_reset && !reset && !job_start && saturation |=> saturation)
    else $error("saturation checks: a cfg reset alone cleared the job's saturation flag");

endmodule

// ============================================================================
// Register side, bound into the register file
// ============================================================================

module rse_saturation_register_check (
  input wire clk,
  input wire reset,
  input wire status_saturated,
  input wire enable_saturated
);

  initial rse_saturation_pkg::checkers++;

  cfg_reset_clears_status: assert property (@(posedge clk) reset |=> !status_saturated)
    else $error("saturation checks: IRQ_STATUS.SATURATED is still set after a cycle of cfg reset");

  cfg_reset_clears_enable: assert property (@(posedge clk) reset |=> !enable_saturated)
    else $error("saturation checks: IRQ_ENABLE[4] is still set after a cycle of cfg reset");

endmodule
