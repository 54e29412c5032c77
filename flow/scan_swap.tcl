# ==============================================================================
#  scan_swap.tcl  plain flops to scan flops
# ==============================================================================
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt.
# The masters differ in pins, so a new instance takes the old one's name and
# nets. SE and SI stay open until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
set kept    0
set refused {}

foreach inst [all_registers -cells] {
  set odb_inst [sta::sta_to_db_inst $inst]
  set name     [$odb_inst getName]
  set master   [[$odb_inst getMaster] getName]

  if {[[$odb_inst getMaster] isBlock] || [string match ICG* $master]} { continue }

  if {[string match *reset_sync* $name]} {
    incr kept
    continue
  }

  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    lappend refused "$name ($master)"
    continue
  }

  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    lappend refused "$name ($master)"
    continue
  }

  set nets {}
  foreach iterm [$odb_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  $odb_inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $odb_inst
  incr swapped
}

utl::info FLW 910 "Scan swap: $swapped flops swapped, $kept reset synchronizer flops kept."
if {[llength $refused] > 0} {
  utl::error FLW 911 "Flops without a scan twin: [join $refused {, }]"
}
