# ==============================================================================
#  cts_pre.tcl  clock wire model and SRAM clock pins off the tree
# ==============================================================================

# The platform takes clock wires at 51 ohm/um, but the tree is routed on M5.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers that feed them. Their clock pins are taken off here
# and put back on the register tree after it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_nets [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 951 "Took [llength $::sram_clock_nets] SRAM clock pins off the tree."
