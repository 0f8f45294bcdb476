# ------------------------------------------------------------------
# pnr_hooks.tcl  Repair options of laypnr for the layout stages
# ------------------------------------------------------------------

set setup_repair_options {-few_cells}
set hold_repair_options  {-hold_missed_only}
