source [file join [file dirname [info script]] eco.tcl]

read_db $base_dir/12_final.odb
set eco_record {}

# NETS OF THE 1.3 NETLIST
# Flop outputs are QN, so every register value below is its inverse unless a net says otherwise.
set data6_n [pin_net [register u_regs/w_data\[6\]] QN]
set rdata6_old [pin_net [register u_regs/rdata\[6\]] D]
set rdata8_old [pin_net [register u_regs/rdata\[8\]] D]

# Decoded write and read words, each named with the cell that drives it
set status_clear [driven_net u_regs/_0426_ AND3*]   ;# write applied to STATUS with wstrb[0]
set write_error [driven_net u_regs/_0420_ INV*]     ;# taken write answered SLVERR or DECERR
set error_enable [driven_net u_regs/_0418_ INV*]    ;# write taken, or reset
set status_read [driven_net u_regs/_0560_ AND2*]    ;# ar_word is STATUS
set enable_read [driven_net u_regs/_0557_ AND2*]    ;# ar_word is IRQ_ENABLE
set param_read [driven_net u_regs/_0601_ AND2*]     ;# ar_word is PARAM

# irq takes the inverse of this net, through one inverter
set irq_old_n [driven_net u_regs/_0493_ AO21*]
set irq_register [register u_regs/irq]
set irq_inverter [net_driver [pin_net $irq_register D]]
if {[[$irq_inverter getMaster] getName] ne "INVx1_ASAP7_75t_R" || [pin_net $irq_inverter A] ne $irq_old_n} {
  error "ECO: the D pin of irq is not the inverse of [$irq_old_n getName]"
}

# SPARE GROUPS
# The read data first, since it needs the most cells of one group, then the flag and the enable.
set read_group [nearest_group {inv_a inv_b aoi22 nand2 or2} \
  [list [register u_regs/rdata\[6\]] [register u_regs/rdata\[8\]] [net_driver $status_read]]]

set chain_head [register u_regs/rdata\[22\]]
set flag_group [nearest_group {flop_a gate latch buf_a inv_a inv_b nand2 aoi22 nor2} \
  [list [register u_regs/w_data\[6\]] [register u_regs/bresp\[1\]] [register u_regs/done] $chain_head]]

set enable_register [register u_regs/irq_enable\[5\]]
set enable_group [nearest_group {flop_b and2 or2 oai22} [list $enable_register $irq_register]]

set flag_location [group_location [dict get [spare_groups] $flag_group]]
set reset_high [reset_branch u_cfg_reset.logic_second 1 $flag_location]
set reset_low [reset_branch u_cfg_reset.logic_second 0 $flag_location]

# REFUSED
# The flop sits behind a spare clock gate enabled by every taken write and by the reset, as the
# response codes change. Its data is the reset, the error or the old flag less a clear of bit 6.
set data6 [new_net eco_data6]
set clear6_n [new_net eco_clear6_n]
set refused [new_net eco_refused]
set refused_n [new_net eco_refused_n]
set refused_hold_n [new_net eco_refused_hold_n]
set refused_next [new_net eco_refused_next]
set refused_clock [new_net eco_refused_clock]

use_spare $flag_group inv_a [list A $data6_n Y $data6]
use_spare $flag_group nand2 [list A $status_clear B $data6 Y $clear6_n]
use_spare $flag_group inv_b [list A $refused_n Y $refused]
use_spare $flag_group aoi22 [list A1 $refused A2 $clear6_n B1 $write_error B2 $reset_low Y $refused_hold_n]
use_spare $flag_group nor2 [list A $refused_hold_n B $reset_high Y $refused_next]
use_spare $flag_group gate [list ENA $error_enable SE [pin_net $chain_head SE] GCLK $refused_clock]

# The flag heads the cfg chain, and a lockup latch on its own clock passes its output to the old
# head, which sits on another leaf.
set head_input [pin_net $chain_head SI]
set lockup [new_net eco_lockup_q]
set flag_flop [use_spare $flag_group flop_a [list D $refused_next SE [pin_net $chain_head SE] SI $head_input QN $refused_n]]
set flag_latch [use_spare $flag_group latch [list D $refused_n Q $lockup]]
move_pin $chain_head SI $lockup

# IRQ_ENABLE[6]
# Written with the other enable bits, behind their clock gate, and cleared by the reset.
set enable6_n [new_net eco_enable6_n]
set enable6_next [new_net eco_enable6_next]
set successor [chain_successor $enable_register]
use_spare $enable_group and2 [list A $data6 B $reset_low Y $enable6_next]
set enable_flop [use_spare $enable_group flop_b [list D $enable6_next SE [pin_net $enable_register SE] \
  SI [pin_net $enable_register QN] QN $enable6_n]]
move_pin [$successor getInst] SI $enable6_n

# IRQ
# irq = old terms, or not in reset with both REFUSED and IRQ_ENABLE[6] set
set irq_refused_n [new_net eco_irq_refused_n]
set irq_next [new_net eco_irq_next]
use_spare $enable_group or2 [list A $refused_n B $enable6_n Y $irq_refused_n]
use_spare $enable_group oai22 [list A1 $irq_old_n A2 $irq_old_n B1 $reset_high B2 $irq_refused_n Y $irq_next]
move_pin $irq_register D $irq_next

# READ DATA
# rdata[6] adds REFUSED on a STATUS read and IRQ_ENABLE[6] on an IRQ_ENABLE read, and rdata[8]
# the version bit on a PARAM read.
set rdata6_old_n [new_net eco_rdata6_old_n]
set enable6 [new_net eco_enable6]
set rdata6_new_n [new_net eco_rdata6_new_n]
set rdata6_next [new_net eco_rdata6_next]
set rdata8_next [new_net eco_rdata8_next]
use_spare $read_group inv_a [list A $rdata6_old Y $rdata6_old_n]
use_spare $read_group inv_b [list A $enable6_n Y $enable6]
use_spare $read_group aoi22 [list A1 $status_read A2 $refused B1 $enable_read B2 $enable6 Y $rdata6_new_n]
use_spare $read_group nand2 [list A $rdata6_old_n B $rdata6_new_n Y $rdata6_next]
use_spare $read_group or2 [list A $rdata8_old B $param_read Y $rdata8_next]
move_pin [register u_regs/rdata\[6\]] D $rdata6_next
move_pin [register u_regs/rdata\[8\]] D $rdata8_next

# The registers and groups that the clock stage needs
record role refused spare_${flag_group}_flop_a
record role refused_gate spare_${flag_group}_gate
record role refused_lockup spare_${flag_group}_latch
record role refused_buffer spare_${flag_group}_buf_a
record role enable6 spare_${enable_group}_flop_b
record role enable6_gate spare_${enable_group}_gate
record role enable_register [plain [$enable_register getName]]
record role chain_head [plain [$chain_head getName]]

foreach line [record_lines cell] {
  puts "ECO: spare [lindex $line 0] ([lindex $line 3]) in use"
}

# SCAN CHAINS
# The 1.3 list with the flag and its lockup latch at the head of the cfg chain, and bit 6 after
# bit 5 of the enable
set file [open $base_dir/scan_chains.tsv]
set rows [lassign [split [string trim [read $file]] \n] header]
close $file
set chains {}
foreach row $rows {
  lassign [split $row \t] chain position instance kind
  if {$chain eq "cfg" && $position == 1} {
    dict lappend chains $chain [list [$flag_flop getName] flop] [list [$flag_latch getName] lockup]
  }
  dict lappend chains $chain [list $instance $kind]
  if {$instance eq [$enable_register getName]} {
    dict lappend chains $chain [list [$enable_flop getName] flop]
  }
}
set file [open $build_dir/scan_chains.tsv w]
puts $file $header
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $file [join [list $chain [incr position] {*}$member] \t]
  }
}
close $file
save_eco_stage 1_logic
