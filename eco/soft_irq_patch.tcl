# ------------------------------------------------------------------
# soft_irq_patch.tcl  Software interrupt on the spares of release 1.4
# ------------------------------------------------------------------

# Net reached from NET through the cells that drive it: the net on the
# first pin of NET's driver, then on the next pin of that net's driver
proc behind {net args} {
    foreach pin $args {
        set net [net_on [lindex [driver_of $net] 0] $pin]
    }
    return $net
}

# ------------------------------------------------------------------
# Registers of the 1.4 netlist
# ------------------------------------------------------------------

set enable4         {u_regs.irq_enable[4]$_SDFFE_PP0P_}
set enable3         {u_regs.irq_enable[3]$_SDFFE_PP0P_}
set status1         {u_regs.irq_status[1]$_SDFF_PP0_}
set status4         {u_regs.irq_status[4]$_SDFF_PP0_}
set start_request   {u_regs.start_request$_SDFF_PP0_}
set shadow_load     {u_regs.shadow_load$_SDFF_PP0_}
set write_pending   {u_regs.write_pending$_SDFF_PP0_}
set write_strobe0   {u_regs.write_strobe[0]$_DFF_P_}
set write_data5     {u_regs.write_data[5]$_DFF_P_}
set read_addr0      {u_regs.read_addr[0]$_DFF_P_}
set read_addr1      {u_regs.read_addr[1]$_DFF_P_}
set rdata4          {u_regs.s_axil_rdata[4]$_DFF_P_}
set rdata5          {u_regs.s_axil_rdata[5]$_DFF_P_}
set rdata8          {u_regs.s_axil_rdata[8]$_DFF_P_}
set rdata25         {u_regs.s_axil_rdata[25]$_DFF_P_}
set irq             {u_ctrl.irq$_DFF_P_}
set base0           {u_regs.g_iterator[2].g_affine.base_value[0]$_SDFFE_PP0P_}

# ------------------------------------------------------------------
# Nets of the 1.4 netlist
# ------------------------------------------------------------------

# Reset at the input of the inverter on A1 of IRQ_ENABLE[4]'s AO32, and
# its complement on A1 of IRQ_STATUS[4]'s AO33
set enable4_next    [net_on $enable4 D]
set reset           [behind $enable4_next A1 A]
set reset_n         [behind [net_on $status4 D] A1]

# Write strobe and data after their hold cells, which sit on the
# registers' D pins. IRQ_ENABLE[4] merges write_strobe[0] & write_data[4]
# in the AND2 on its AO32 B2, and IRQ_STATUS[1] clears with the NAND2 of
# write_data[1] on its AO33 B3. write_data[5] has no true net, so its QN
# is inverted here.
set strobe0         [behind $enable4_next B2 B]
set strobe0_n       [net_on $write_strobe0 QN]
set data1           [behind [net_on $status1 D] B3 A]
set data5_n         [net_on $write_data5 QN]

# Write decode. The AND4 on B of the NAND2 that clears IRQ_STATUS[4] is
# write_pending & (write_addr == 0x00C) & write_strobe[0]. The AND4 of
# START is write_pending & write_addr[11:4] == 0 & write_addr[3:0] == 4
# & write_data[0] & write_strobe[0], on B of the next state of SHADOW_LOAD.
set status_clear    [behind [net_on $status4 D] B3 B]
set start_write     [behind [net_on $shadow_load D] B]
set write_high      [behind $start_write A]
set write_low       [behind $start_write B]
set pending_n       [net_on $write_pending QN]

# Read decode. The AO332 on C of the OR4 on B of RDATA[4]'s OR5 reads
# IRQ_STATUS[4] with the AND5 of read_addr[11:8] == 0, read_addr[3:2] == 3
# and read_addr[1:0] == 0 on B1 and read_addr[7:4] == 0 on B2. The AO332
# on D reads IRQ_ENABLE[4] with read_addr == 0x010 as B1 & B2. RDATA[25]
# is set by the ID register alone, so its D is read_addr == 0x000.
set status_read     [behind [net_on $rdata4 D] B C]
set read_high       [behind $status_read B1 A]
set read_bit3       [behind $status_read B1 B]
set read_bit2       [behind $status_read B1 C]
set read_middle     [net_on [lindex [driver_of $status_read] 0] B2]
set read_bit0_n     [net_on $read_addr0 QN]
set read_bit1_n     [net_on $read_addr1 QN]
set enable_read     [behind [net_on $rdata4 D] B D]
set enable_addr1    [net_on [lindex [driver_of $enable_read] 0] B1]
set enable_addr2    [net_on [lindex [driver_of $enable_read] 0] B2]
set id_read         [net_on $rdata25 D]

# Interrupt output, ahead of the hold buffer on D of u_ctrl.irq
set irq_hold        [lindex [driver_of [net_on $irq D]] 0]
set irq_pending     [net_on $irq_hold A]

# Clocks and scan
set status_leaf     [net_on $status4 CLK]
set enable_leaf     [net_on $enable4 CLK]
set status5_scan_en [net_on $start_request SE]
set enable5_scan_en [net_on $base0 SE]
set start_qn        [net_on $start_request QN]
set enable3_qn      [net_on $enable3 QN]

# ------------------------------------------------------------------
# New nets
# ------------------------------------------------------------------

set status5_qn      [new_net eco2_status5_qn]
set enable5_qn      [new_net eco2_enable5_qn]
set status5_next    [new_net eco2_status5_next]
set enable5_next    [new_net eco2_enable5_next]
set control_addr_n  [new_net eco2_control_addr_n]
set data_strobe     [new_net eco2_data1_strobe_n]
set soft_write      [new_net eco2_soft_write]
set data5           [new_net eco2_data5]
set clear5_n        [new_net eco2_clear5_n]
set status5_kept    [new_net eco2_status5_kept]
set enable5         [new_net eco2_enable5]
set enable5_merged  [new_net eco2_enable5_merged_n]
set pending         [new_net eco2_irq_pending]
set bits32_n        [new_net eco2_read_bits32_n]
set bits10_n        [new_net eco2_read_bits10_n]
set upper_n         [new_net eco2_read_upper_n]
set status_addr     [new_net eco2_read_status]
set status_addr_n   [new_net eco2_read_status_n]
set enable_addr_n   [new_net eco2_read_enable_n]
set read5           [new_net eco2_read5]
set rdata5_next     [new_net eco2_rdata5_next]
set rdata8_next     [new_net eco2_rdata8_next]

# ------------------------------------------------------------------
# SOFT (IRQ_STATUS[5])
# ------------------------------------------------------------------

# control_addr_n = ~(write_addr == 0x004)
use_spare spare_g123_nand2_1 [list A $write_high B $write_low Y $control_addr_n]
# data1_strobe_n = ~(write_data[1] & write_strobe[0])
use_spare spare_g123_nand2_2 [list A $data1 B $strobe0 Y $data_strobe]
# soft_write = ~(control_addr_n | data1_strobe_n | ~write_pending)
use_spare spare_g123_nor3 [list A $control_addr_n B $data_strobe C $pending_n Y $soft_write]

# data5 = ~write_data5_qn
use_spare spare_g122_inv [list A $data5_n Y $data5]
# clear5_n = ~(status_clear & write_data[5])
use_spare spare_g122_nand2_1 [list A $status_clear B $data5 Y $clear5_n]
# status5_kept = ~(reset | status5_qn) = ~reset & irq_status[5]
use_spare spare_g122_nor2_1 [list A $reset B $status5_qn Y $status5_kept]
# status5_next = (~reset & soft_write) | (status5_kept & clear5_n)
use_spare spare_g122_ao22 [list A1 $reset_n A2 $soft_write B1 $status5_kept B2 $clear5_n Y $status5_next]

# Free-running leaf of IRQ_STATUS[4:0], joined to chain 7 after
# start_request, whose scan enable branch it shares
use_spare spare_g122_flop [list CLK $status_leaf D $status5_next SI $start_qn SE $status5_scan_en QN $status5_qn]
connect $status1 SI $status5_qn

# ------------------------------------------------------------------
# IRQ_ENABLE[5]
# ------------------------------------------------------------------

# enable5 = ~enable5_qn
use_spare spare_g115_inv [list A $enable5_qn Y $enable5]
# enable5_merged_n = ~((~write_strobe[0] & irq_enable[5]) | (write_strobe[0] & write_data[5]))
use_spare spare_g115_aoi22 [list A1 $strobe0_n A2 $enable5 B1 $strobe0 B2 $data5 Y $enable5_merged]
# enable5_next = ~(reset | enable5_merged_n)
use_spare spare_g115_nor2_1 [list A $reset B $enable5_merged Y $enable5_next]

# Leaf of the IRQ_ENABLE clock gate, joined to chain 7 after
# IRQ_ENABLE[3] on the scan enable branch of the next flop
use_spare spare_g115_flop [list CLK $enable_leaf D $enable5_next SI $enable3_qn SE $enable5_scan_en QN $enable5_qn]
connect $base0 SI $enable5_qn

# ------------------------------------------------------------------
# irq
# ------------------------------------------------------------------

# irq_pending = irq_pending_1_4 | (status5_kept & irq_enable[5]), where
# irq_pending_1_4 already holds ~reset
use_spare spare_g123_ao22 [list A1 $irq_pending A2 $irq_pending B1 $status5_kept B2 $enable5 Y $pending]
connect $irq_hold A $pending

# ------------------------------------------------------------------
# RDATA[5]
# ------------------------------------------------------------------

# read_bits32_n = ~(read_addr[3] & read_addr[2])
use_spare spare_g124_nand2_1 [list A $read_bit3 B $read_bit2 Y $bits32_n]
# read_bits10_n = ~(~read_addr[0] & ~read_addr[1])
use_spare spare_g121_nand2_1 [list A $read_bit0_n B $read_bit1_n Y $bits10_n]
# read_upper_n = ~(read_addr[11:4] == 0)
use_spare spare_g121_nand2_2 [list A $read_middle B $read_high Y $upper_n]
# read_status = read_addr == 0x00C
use_spare spare_g121_nor3 [list A $bits32_n B $bits10_n C $upper_n Y $status_addr]
# read_status_n = ~read_status
use_spare spare_g121_inv [list A $status_addr Y $status_addr_n]
# read_enable_n = ~(read_addr == 0x010)
use_spare spare_g122_nand2_2 [list A $enable_addr1 B $enable_addr2 Y $enable_addr_n]
# read5 = ~((read_status_n | status5_qn) & (read_enable_n | enable5_qn))
use_spare spare_g121_oai22 [list A1 $status_addr_n A2 $status5_qn B1 $enable_addr_n B2 $enable5_qn Y $read5]
# rdata5_next = rdata5_next_1_4 | read5
use_spare spare_g121_ao22 [list A1 [net_on $rdata5 D] A2 [net_on $rdata5 D] B1 $read5 B2 $read5 Y $rdata5_next]
connect $rdata5 D $rdata5_next

# ------------------------------------------------------------------
# RDATA[8], ID version 0x03
# ------------------------------------------------------------------

# rdata8_next = rdata8_next_1_4 | (read_addr == 0x000)
use_spare spare_g124_ao22 [list A1 [net_on $rdata8 D] A2 [net_on $rdata8 D] B1 $id_read B2 $id_read Y $rdata8_next]
connect $rdata8 D $rdata8_next

# ------------------------------------------------------------------
# Scan chain 7 after the change
# ------------------------------------------------------------------
# Positions in the new chain count from 0 at the scan_in end, lockup
# latches included, and the chain grows from 1156 to 1158 cells. Every
# cell downstream of a new flop shifts one place and sees its scan data
# inverted once more, so the patterns are regenerated for the new order.
#
#   position  cell
#   771       u_regs.irq_enable[3]$_SDFFE_PP0P_
#   772       spare_g115_flop (IRQ_ENABLE[5])
#   773       u_regs.g_iterator[2].g_affine.base_value[0]$_SDFFE_PP0P_
#   907       u_regs.start_request$_SDFF_PP0_
#   908       spare_g122_flop (IRQ_STATUS[5])
#   909       u_regs.irq_status[1]$_SDFF_PP0_

# ------------------------------------------------------------------
# Registers on spare flops
# ------------------------------------------------------------------

# Named so that equivalence pairs each with the register of the patched RTL
set metal_registers {
    spare_g122_flop {u_regs.irq_status[5]$_SDFF_PP0_}
    spare_g115_flop {u_regs.irq_enable[5]$_SDFFE_PP0P_}
}
