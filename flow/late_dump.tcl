# ==============================================================================
#  late_dump.tcl  cells, pins and ports of a block as text
# ==============================================================================
# One line a master, instance and port, fields separated by tabs, for
# eco/late_netlist.py. Names are written as the database holds them.

proc late_dump {block path} {
  set out [open $path w]
  set seen [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $seen $master_name]} {
      dict set seen $master_name 1
      set line [list master $master_name]
      foreach mterm [$master getMTerms] {
        lappend line "[$mterm getName]=[$mterm getIoType]=[$mterm getSigType]"
      }
      puts $out [join $line \t]
    }
    lassign [$inst getLocation] x y
    set line [list inst [$inst getName] $master_name $x $y [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend line "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    puts $out [join $line \t]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $out [join [list port [$bterm getName] [$bterm getIoType] $net_name] \t]
  }
  close $out
}
