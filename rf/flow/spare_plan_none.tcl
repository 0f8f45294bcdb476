# ------------------------------------------------------------------
# spare_plan_none.tcl  Plan of a layout without spare cells
# ------------------------------------------------------------------

# The spare plan is measured on a placed layout without spares, and the
# floorplan variants are judged without them

set spare_keepouts {}
set spare_groups {}
