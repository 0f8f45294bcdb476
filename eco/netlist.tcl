# ------------------------------------------------------------------
# netlist.tcl  Saturation status as a patch of the 1.0 netlist
# ------------------------------------------------------------------

# Read by flow/eco1.tcl. A net is named three ways: qn:REGISTER and
# d:REGISTER are the nets on a 1.0 register's QN and D pins as the 1.0
# layout has them, and any other name is a new net. The scan flops
# give QN alone, so every register is read inverted, as QN, and new
# registers hold the RTL's value on D. They take the names that
# synthesis of the patched RTL gives them.

# ------------------------------------------------------------------
# Overflow of the result in W
# ------------------------------------------------------------------

# overflow = (p47 ^ p46) ^ (&p[45:14] & ~p46), for p = partial. The
# rounding carry can only matter when p[45:15] are all ones, and then
# it is p14, so &p[45:14] stands for &p[45:15] & round_up.
set partial u_datapath.u_accum.partial
set index 45
for {set group 0} {$group < 11} {incr group} {
    set pins {}
    foreach pin {A B C} {
        lappend pins $pin qn:$partial\[[expr {max($index, 14)}]\]
        incr index -1
    }
    new_cell u_datapath.u_result.eco1_ones$group NOR3x1_ASAP7_75t_R [list {*}$pins Y eco1_ones$group]
}
new_cell u_datapath.u_result.eco1_ones_a AND5x1_ASAP7_75t_R {
    A eco1_ones0 B eco1_ones1 C eco1_ones2 D eco1_ones3 E eco1_ones4 Y eco1_ones_a}
new_cell u_datapath.u_result.eco1_ones_b AND5x1_ASAP7_75t_R {
    A eco1_ones5 B eco1_ones6 C eco1_ones7 D eco1_ones8 E eco1_ones9 Y eco1_ones_b}
new_cell u_datapath.u_result.eco1_ones AND3x1_ASAP7_75t_R {
    A eco1_ones_a B eco1_ones_b C eco1_ones10 Y eco1_ones}
new_cell u_datapath.u_result.eco1_carry AND2x2_ASAP7_75t_R [list A eco1_ones B qn:$partial\[46\] Y eco1_carry]
new_cell u_datapath.u_result.eco1_sign XOR2x1_ASAP7_75t_R [list A qn:$partial\[47\] B qn:$partial\[46\] Y eco1_sign]
new_cell u_datapath.u_result.eco1_overflow XOR2x1_ASAP7_75t_R {A eco1_sign B eco1_carry Y eco1_overflow}

# ------------------------------------------------------------------
# Saturation flag of the job, free on core_clk
# ------------------------------------------------------------------

set stage_w u_datapath.g_stage\[8\].tag\[4\]
new_cell u_datapath.u_result.eco1_result_valid NOR2x1_ASAP7_75t_R [list A qn:u_datapath.valid_q\[8\] B qn:$stage_w Y eco1_result_valid]
new_cell u_datapath.u_result.eco1_saturation_value INVx1_ASAP7_75t_R {A eco1_saturation_qn Y eco1_saturation}
new_cell u_datapath.u_result.eco1_saturation_hold AO21x1_ASAP7_75t_R {
    A1 eco1_result_valid A2 eco1_overflow B eco1_saturation Y eco1_saturation_hold}
new_cell u_datapath.u_result.eco1_saturation_next AND3x1_ASAP7_75t_R {
    A qn:core_reset B qn:u_ctrl.job_start C eco1_saturation_hold Y eco1_saturation_next}
new_flop {u_datapath.u_result.saturation$_SDFFE_PP0P_} u_datapath.u_result.rounded_valid eco1_saturation_next eco1_saturation_qn

# ------------------------------------------------------------------
# Saturation event beside the job-done event
# ------------------------------------------------------------------

new_cell u_ctrl.eco1_saturated_next AND2x2_ASAP7_75t_R {A d:u_ctrl.job_done_event B eco1_saturation Y eco1_saturated_next}
new_flop {u_ctrl.saturated_event$_SDFF_PP0_} u_ctrl.job_done_event eco1_saturated_next eco1_saturated_qn

# ------------------------------------------------------------------
# IRQ_STATUS[4], free on cfg_clk
# ------------------------------------------------------------------

# Write of IRQ_STATUS (0x00C) with WSTRB[0] and WDATA[4]
set write_addr u_regs.write_addr
new_cell u_regs.eco1_write_high AND5x1_ASAP7_75t_R [list A qn:$write_addr\[11\] B qn:$write_addr\[10\] \
    C qn:$write_addr\[9\] D qn:$write_addr\[8\] E qn:$write_addr\[7\] Y eco1_write_high]
new_cell u_regs.eco1_write_low AND4x1_ASAP7_75t_R [list A qn:$write_addr\[6\] B qn:$write_addr\[5\] \
    C qn:$write_addr\[1\] D qn:$write_addr\[0\] Y eco1_write_low]
new_cell u_regs.eco1_write_bits NOR3x1_ASAP7_75t_R {
    A qn:u_regs.write_pending B qn:u_regs.write_strobe\[0\] C qn:u_regs.write_data\[4\] Y eco1_write_bits}
new_cell u_regs.eco1_write_0c NOR2x1_ASAP7_75t_R [list A qn:$write_addr\[3\] B qn:$write_addr\[2\] Y eco1_write_0c]
new_cell u_regs.eco1_status_clear AND5x1_ASAP7_75t_R [list A eco1_write_high B eco1_write_low C eco1_write_bits \
    D eco1_write_0c E qn:$write_addr\[4\] Y eco1_status_clear]

# Set by the saturation event unless a cfg reset found the job under way
new_cell u_regs.eco1_saturated_event INVx1_ASAP7_75t_R {A eco1_saturated_qn Y eco1_saturated_event}
new_cell u_regs.eco1_status_set_n NAND2x1_ASAP7_75t_R {A eco1_saturated_event B qn:u_regs.job_orphan Y eco1_status_set_n}
new_cell u_regs.eco1_status_keep OAI21x1_ASAP7_75t_R {
    A1 eco1_status_qn A2 eco1_status_clear B eco1_status_set_n Y eco1_status_keep}
new_cell u_regs.eco1_status_next AND2x2_ASAP7_75t_R {A eco1_status_keep B qn:cfg_reset Y eco1_status_next}
new_flop {u_regs.irq_status\[4\]$_SDFF_PP0_} u_regs.irq_status\[3\] eco1_status_next eco1_status_qn

# ------------------------------------------------------------------
# IRQ_ENABLE[4], behind the IRQ_ENABLE gate
# ------------------------------------------------------------------

new_cell u_regs.eco1_strobe INVx1_ASAP7_75t_R {A qn:u_regs.write_strobe\[0\] Y eco1_strobe}
new_cell u_regs.eco1_enable_merged AOI22x1_ASAP7_75t_R {
    A1 eco1_strobe A2 qn:u_regs.write_data\[4\] B1 qn:u_regs.write_strobe\[0\] B2 eco1_enable_qn Y eco1_enable_merged}
new_cell u_regs.eco1_enable_next AND2x2_ASAP7_75t_R {A eco1_enable_merged B qn:cfg_reset Y eco1_enable_next}
new_flop {u_regs.irq_enable\[4\]$_SDFFE_PP0P_} u_regs.irq_enable\[3\] eco1_enable_next eco1_enable_qn

# ------------------------------------------------------------------
# Read data: bit 4 of IRQ_STATUS and IRQ_ENABLE, ID version 0x02
# ------------------------------------------------------------------

# The addresses are exclusive, so each new term joins the 1.0 read
# data of its bit, and ID (0x000) moves its version bit from 8 to 9.
set read_addr u_regs.read_addr
new_cell u_regs.eco1_read_high AND5x1_ASAP7_75t_R [list A qn:$read_addr\[11\] B qn:$read_addr\[10\] \
    C qn:$read_addr\[9\] D qn:$read_addr\[8\] E qn:$read_addr\[7\] Y eco1_read_high]
new_cell u_regs.eco1_read_low AND4x1_ASAP7_75t_R [list A qn:$read_addr\[6\] B qn:$read_addr\[5\] \
    C qn:$read_addr\[1\] D qn:$read_addr\[0\] Y eco1_read_low]
new_cell u_regs.eco1_read_00 AND5x1_ASAP7_75t_R [list A eco1_read_high B eco1_read_low C qn:$read_addr\[4\] \
    D qn:$read_addr\[3\] E qn:$read_addr\[2\] Y eco1_read_00]
new_cell u_regs.eco1_read_bits_0c NOR2x1_ASAP7_75t_R [list A qn:$read_addr\[3\] B qn:$read_addr\[2\] Y eco1_read_bits_0c]
new_cell u_regs.eco1_read_0c AND4x1_ASAP7_75t_R [list A eco1_read_high B eco1_read_low C eco1_read_bits_0c \
    D qn:$read_addr\[4\] Y eco1_read_0c]
new_cell u_regs.eco1_read_bit4 INVx1_ASAP7_75t_R [list A qn:$read_addr\[4\] Y eco1_read_bit4]
new_cell u_regs.eco1_read_10 AND5x1_ASAP7_75t_R [list A eco1_read_high B eco1_read_low C eco1_read_bit4 \
    D qn:$read_addr\[3\] E qn:$read_addr\[2\] Y eco1_read_10]

new_cell u_regs.eco1_status_value INVx1_ASAP7_75t_R {A eco1_status_qn Y eco1_status_value}
new_cell u_regs.eco1_enable_value INVx1_ASAP7_75t_R {A eco1_enable_qn Y eco1_enable_value}

set rdata u_regs.s_axil_rdata
new_cell u_regs.eco1_rdata4 AO221x1_ASAP7_75t_R [list A1 eco1_read_0c A2 eco1_status_value B1 eco1_read_10 \
    B2 eco1_enable_value C d:$rdata\[4\] Y eco1_rdata4]
new_cell u_regs.eco1_read_00_n INVx1_ASAP7_75t_R {A eco1_read_00 Y eco1_read_00_n}
new_cell u_regs.eco1_rdata8 AND2x2_ASAP7_75t_R [list A d:$rdata\[8\] B eco1_read_00_n Y eco1_rdata8]
new_cell u_regs.eco1_rdata9 OR2x2_ASAP7_75t_R [list A d:$rdata\[9\] B eco1_read_00 Y eco1_rdata9]
rewire $rdata\[4\] D eco1_rdata4
rewire $rdata\[8\] D eco1_rdata8
rewire $rdata\[9\] D eco1_rdata9

# ------------------------------------------------------------------
# Interrupt
# ------------------------------------------------------------------

new_cell u_ctrl.eco1_irq AO31x2_ASAP7_75t_R {
    A1 qn:cfg_reset A2 eco1_status_value A3 eco1_enable_value B d:u_ctrl.irq Y eco1_irq}
rewire u_ctrl.irq D eco1_irq
