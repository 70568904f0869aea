source [file join [file dirname [info script]] eco.tcl]

read_db $base_dir/12_final.odb
set eco_cells {}
set cfg_async_low [register_output u_cfg_reset.sync_second]
set cfg_reset_low [reset_high eco_cfg_reset_high u_cfg_reset.logic_second u_regs/sticky\[0\]]
set core_reset_low [reset_high eco_core_reset_high u_core_reset.logic_second u_seq/sent_count\[0\]]

# Flops give QN, so a register's net below holds its complement.
foreach bit {0 1 2 3 4 5} {
  set read_word_low($bit) [register_output u_regs/ar_word\[$bit\]]
  set write_word_low($bit) [register_output u_regs/aw_word\[$bit\]]
  set write_data_low($bit) [register_output u_regs/w_data\[$bit\]]
}

# READ DECODE
add_cell eco_read_high AND3x1_ASAP7_75t_R [list A $read_word_low(3) B $read_word_low(4) C $read_word_low(5) Y eco_read_high]
add_cell eco_read_low7 NOR3x1_ASAP7_75t_R [list A $read_word_low(0) B $read_word_low(1) C $read_word_low(2) Y eco_read_low7]
add_cell eco_read_word7 AND2x2_ASAP7_75t_R {A eco_read_low7 B eco_read_high Y eco_read_word7}
add_cell eco_read_not7 INVx1_ASAP7_75t_R {A eco_read_word7 Y eco_read_not7}
add_cell eco_read_bit0 INVx1_ASAP7_75t_R [list A $read_word_low(0) Y eco_read_bit0]
add_cell eco_read_bit1 INVx1_ASAP7_75t_R [list A $read_word_low(1) Y eco_read_bit1]
add_cell eco_read_word1 AND4x1_ASAP7_75t_R [list A eco_read_bit0 B $read_word_low(1) C $read_word_low(2) D eco_read_high Y eco_read_word1]
add_cell eco_read_not1 INVx1_ASAP7_75t_R {A eco_read_word1 Y eco_read_not1}
add_cell eco_read_word3 AND4x1_ASAP7_75t_R [list A eco_read_bit0 B eco_read_bit1 C $read_word_low(2) D eco_read_high Y eco_read_word3]
add_cell eco_read_not3 INVx1_ASAP7_75t_R {A eco_read_word3 Y eco_read_not3}

# WRITE DECODE
add_cell eco_write_high AND3x1_ASAP7_75t_R [list A $write_word_low(3) B $write_word_low(4) C $write_word_low(5) Y eco_write_high]
add_cell eco_write_low7 NOR3x1_ASAP7_75t_R [list A $write_word_low(0) B $write_word_low(1) C $write_word_low(2) Y eco_write_low7]
add_cell eco_write_word7 AND2x2_ASAP7_75t_R {A eco_write_low7 B eco_write_high Y eco_write_word7}
add_cell eco_write_bit0 INVx1_ASAP7_75t_R [list A $write_word_low(0) Y eco_write_bit0]
add_cell eco_write_bit1 INVx1_ASAP7_75t_R [list A $write_word_low(1) Y eco_write_bit1]
add_cell eco_write_word3 AND4x1_ASAP7_75t_R [list A eco_write_bit0 B eco_write_bit1 C $write_word_low(2) D eco_write_high Y eco_write_word3]

# HANDSHAKE
# A transfer is taken while the reset pin is high, as in the register file.
add_cell eco_read_take NOR2x1_ASAP7_75t_R [list A [register_output u_regs/read_ready] B $cfg_async_low Y eco_read_take]
add_cell eco_write_take NOR2x1_ASAP7_75t_R [list A [register_output u_regs/write_ready] B $cfg_async_low Y eco_write_take]
add_cell eco_byte0 INVx1_ASAP7_75t_R [list A [register_output u_regs/w_strb\[0\]] Y eco_byte0]
add_cell eco_cfg_reset INVx1_ASAP7_75t_R [list A $cfg_reset_low Y eco_cfg_reset]
add_cell eco_read_other NAND2x1_ASAP7_75t_R {A eco_read_take B eco_read_word7 Y eco_read_other}
add_cell eco_write_other NAND2x1_ASAP7_75t_R {A eco_write_take B eco_write_word7 Y eco_write_other}

# IRQ_ENABLE
# The gate opens for a write and during the reset, as the inferred gates of the other groups do.
# It drives its six flops without a tree below it, so it is the x3 cell, which holds their clock
# slew at SS under the 60 ps that the tree keeps to.
# Its clock and test enable are joined by the clock and scan stages.
add_cell eco_enable_write AND3x1_ASAP7_75t_R {A eco_write_take B eco_write_word7 C eco_byte0 Y eco_enable_write}
add_cell eco_enable_open OR2x2_ASAP7_75t_R [list A eco_enable_write B $cfg_reset_low Y eco_enable_open]
add_cell u_regs/clockgate_irq_enable ICGx3_ASAP7_75t_R {ENA eco_enable_open GCLK eco_enable_clk}
foreach bit {0 1 2 3 4 5} {
  add_cell eco_enable_next$bit NOR2x1_ASAP7_75t_R [list A $cfg_reset_low B $write_data_low($bit) Y eco_enable_next$bit]
  add_cell u_regs/irq_enable\[$bit\]\$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R [list D eco_enable_next$bit CLK eco_enable_clk QN eco_enable_low$bit]
  add_cell eco_enable$bit INVx1_ASAP7_75t_R [list A eco_enable_low$bit Y eco_enable$bit]
}

# IDLE RISE
# IDLE is formed again beside the event flops from the two problem counts and the loader
# enable. The flops run on the ungated core clock, joined by the clock stage.
foreach bit {0 1 2 3 4} {
  add_cell eco_idle_equal$bit XNOR2x1_ASAP7_75t_R [list A [register_output u_bank/started_count\[$bit\]] \
    B [register_output u_seq/sent_count\[$bit\]] Y eco_idle_equal$bit]
}
add_cell eco_idle_low AND3x1_ASAP7_75t_R {A eco_idle_equal0 B eco_idle_equal1 C eco_idle_equal2 Y eco_idle_low}
add_cell eco_idle_high AND3x1_ASAP7_75t_R [list A eco_idle_equal3 B eco_idle_equal4 C [register_output loader_enable] Y eco_idle_high]
add_cell eco_idle AND2x2_ASAP7_75t_R {A eco_idle_low B eco_idle_high Y eco_idle}
add_cell eco_core_reset INVx1_ASAP7_75t_R [list A $core_reset_low Y eco_core_reset]
add_cell eco_idle_seen_next AND2x2_ASAP7_75t_R {A eco_idle B eco_core_reset Y eco_idle_seen_next}
add_cell u_seq/idle_seen\$_DFF_P_ DFFHQNx1_ASAP7_75t_R {D eco_idle_seen_next QN eco_idle_seen_low}
add_cell eco_done_first_next AND3x1_ASAP7_75t_R {A eco_idle B eco_idle_seen_low C eco_core_reset Y eco_done_first_next}
add_cell u_seq/done_first\$_DFF_P_ DFFHQNx1_ASAP7_75t_R {D eco_done_first_next QN eco_done_first_low}
add_cell eco_done_second_next NOR2x1_ASAP7_75t_R [list A eco_done_first_low B $core_reset_low Y eco_done_second_next]
add_cell u_seq/done_second\$_DFF_P_ DFFHQNx1_ASAP7_75t_R {D eco_done_second_next QN eco_done_second_low}
add_cell eco_done_event NAND2x1_ASAP7_75t_R {A eco_done_first_low B eco_done_second_low Y eco_done_event}

# DONE
# A set in the cycle of a clear wins, as for the other flags.
add_cell eco_write_bit5 INVx1_ASAP7_75t_R [list A $write_data_low(5) Y eco_write_bit5]
add_cell eco_done_clear AND4x1_ASAP7_75t_R {A eco_write_take B eco_write_word3 C eco_byte0 D eco_write_bit5 Y eco_done_clear}
add_cell eco_done_keep NOR2x1_ASAP7_75t_R {A eco_done_low B eco_done_clear Y eco_done_keep}
add_cell eco_done_next OA21x2_ASAP7_75t_R {A1 eco_done_keep A2 eco_done_event B eco_cfg_reset Y eco_done_next}
add_cell u_regs/done\$_DFF_P_ DFFHQNx1_ASAP7_75t_R {D eco_done_next QN eco_done_low}
add_cell eco_done INVx1_ASAP7_75t_R {A eco_done_low Y eco_done}

# INTERRUPT
foreach bit {0 1 2 3 4} {
  add_cell eco_irq_term$bit NOR2x1_ASAP7_75t_R [list A eco_enable_low$bit B [register_output u_regs/sticky\[$bit\]] Y eco_irq_term$bit]
}
add_cell eco_irq_term5 NOR2x1_ASAP7_75t_R {A eco_enable_low5 B eco_done_low Y eco_irq_term5}
add_cell eco_irq_low OR3x1_ASAP7_75t_R {A eco_irq_term0 B eco_irq_term1 C eco_irq_term2 Y eco_irq_low}
add_cell eco_irq_high OR3x1_ASAP7_75t_R {A eco_irq_term3 B eco_irq_term4 C eco_irq_term5 Y eco_irq_high}
add_cell eco_irq_next OA21x2_ASAP7_75t_R {A1 eco_irq_low A2 eco_irq_high B eco_cfg_reset Y eco_irq_next}
add_cell u_regs/irq\$_DFF_P_ DFFHQNx1_ASAP7_75t_R {D eco_irq_next QN eco_irq_low_level}
add_cell eco_irq_mask NOR2x1_ASAP7_75t_R [list A eco_irq_low_level B $cfg_async_low Y eco_irq]

# SELECTS
# Each register whose next state changed keeps its 1.0 cone, and a select in front of its D pin
# takes the new value where the new decodes hit. rdata loads only on a read, through its clock
# gate, so its selects need no transfer term.
proc patch_register {name cell master pins} {
  set d_pin [[register $name] findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  set pins [string map [list @old $old] $pins]
  add_cell $cell $master [concat $pins [list Y ${cell}_out]]
  $d_pin connect [net_named ${cell}_out]
}

foreach bit {0 1} {
  patch_register u_regs/rresp\[$bit\] eco_rresp$bit AND2x2_ASAP7_75t_R {A @old B eco_read_other}
  patch_register u_regs/bresp\[$bit\] eco_bresp$bit AND2x2_ASAP7_75t_R {A @old B eco_write_other}
}
foreach bit {0 1 2 3 4} {
  patch_register u_regs/rdata\[$bit\] eco_rdata$bit AO22x1_ASAP7_75t_R \
    [list A1 eco_read_word7 A2 eco_enable$bit B1 eco_read_not7 B2 @old]
}
patch_register u_regs/rdata\[5\] eco_rdata5_status AO22x1_ASAP7_75t_R {A1 eco_read_word3 A2 eco_done B1 eco_read_not3 B2 @old}
set d_pin [[register u_regs/rdata\[5\]] findITerm D]
set status_net [$d_pin getNet]
$d_pin disconnect
add_cell eco_rdata5 AO22x1_ASAP7_75t_R [list A1 eco_read_word7 A2 eco_enable5 B1 eco_read_not7 B2 $status_net Y eco_rdata5_out]
$d_pin connect [net_named eco_rdata5_out]
patch_register u_regs/rdata\[8\] eco_rdata8 AND2x2_ASAP7_75t_R {A @old B eco_read_not1}
patch_register u_regs/rdata\[9\] eco_rdata9 OR2x2_ASAP7_75t_R {A @old B eco_read_word1}

# CHANGED REGISTERS
# Equivalence of the 1.0 netlist with the resynthesised one lists the registers whose next
# state changed. Each must have its select here, and no other may have one.
set patched {}
foreach bit {0 1} {
  lappend patched u_regs/rresp\[$bit\] u_regs/bresp\[$bit\]
}
foreach bit {0 1 2 3 4 5 8 9} {
  lappend patched u_regs/rdata\[$bit\]
}
set file [open $::env(ECO_CHANGES)]
set listed [lsort [split [string trim [read $file]] \n]]
close $file
if {$listed ne [lsort $patched]} {
  error "ECO: equivalence lists {$listed}, the increment patches {[lsort $patched]}"
}
puts "ECO: [llength $patched] changed registers patched, as equivalence lists them"

global_connect
puts "ECO: [llength $eco_cells] cells added"
save_eco_stage 1_increment
