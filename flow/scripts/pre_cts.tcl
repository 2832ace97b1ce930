# SRAM clock pins off the tree
# The tree builder would put the banks on a macro tree of their own and delay
# it to the registers' insertion, which clocked them 0.55 ns late in trial B.
# The banks are clocked early instead (post_cts.tcl), so their clock pins are
# taken off the clock net here and joined again once the register tree exists.

set block [ord::get_db_block]
set ::acu_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "[$inst getName]/A_CLK is not connected"
  }
  set ::acu_sram_clock_net [$net getName]
  lappend ::acu_sram_clock_pins [list [$inst getName] A_CLK]
  $pin disconnect
}
utl::info FLW 941 "[llength $::acu_sram_clock_pins] SRAM clock pins taken off $::acu_sram_clock_net"
