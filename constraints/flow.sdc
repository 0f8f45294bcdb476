# ============================================================================
# flow.sdc  Layout constraints of rse, scan enable left free
# ============================================================================
# Times in ps, capacitances in fF. Read by the layout stages from the clock
# tree on; sign-off times the mode files alone.

source [file join [file dirname [info script]] func.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The functional mode holds scan_en at 0, which removes every path into the
# SI pins, and the shift mode holds it at 1, under which the clock gates pass
# no rising edge in the timer and their registers go untimed. The layout
# therefore leaves scan_en free: the functional and the shift paths are then
# timed in one session, the chains get hold repair and scan_en gets a buffer
# tree that meets its functional budget.
unset_case_analysis [get_ports scan_en]


# scan_en changes only between shift and capture, which the test clock runs
# at 200 MHz: the shift mode times those paths within 3,000 ps (its 5,000 ps
# period less the port's 2,000 ps budget), and the functional mode holds
# scan_en low, which an extra bench run asserts. Timed here in one
# functional cycle, its 9,400 loads took a buffer tree of 1,740 cells and
# 138 um2. The layout gives it three core_clk cycles (2,499 ps less the
# functional budget of 416.5 ps), which is less than the shift mode allows.
set_multicycle_path -setup 3 -start -from [get_ports scan_en]
set_multicycle_path -hold  2 -start -from [get_ports scan_en]
