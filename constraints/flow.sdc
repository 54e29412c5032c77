# ============================================================================
# flow.sdc : implementation constraints, scan enable free
# ============================================================================

# The flow times the functional constraints with scan_en left free, so that
# repair also sees the shift paths (scan output to scan input hold). The
# functional mode holds scan_en at 0 and the shift mode times it. test_mode
# stays at 0, because it is static in both modes and, left free, it would
# time the reset bypass as a 500 ps input through the whole reset tree.
# ORFS reads a copy of this file from its results folder, so the functional
# SDC is found from the repository root that the flow exports.
if {[info exists ::env(OEIRAS_ROOT)]} {
    source [file join $::env(OEIRAS_ROOT) constraints func.sdc]
} else {
    source [file join [file dirname [info script]] func.sdc]
}

unset_case_analysis [get_ports scan_en]
# scan_en is static in functional mode and switches only in shift, where
# sign-off times it against the 10 ns shift clock with 3 ns outside. Its
# setup is therefore left to the shift mode, and the flow repairs its hold
# and its buffer tree's slew alone.
set_false_path -setup -from [get_ports scan_en]

# Sign-off takes an input's hold budget from a register of its own choice,
# up to 6 ps later than the flow's (run e01), and the first routed database
# lost up to 14 ps of input hold slack between the flow's estimate and
# sign-off's extraction (run p07). The flow therefore holds the data inputs
# 10 ps earlier than sign-off does.
set_input_delay {*}$core_outside -min -10 [concat $root_port_inputs $fabric_inputs $core_scan_inputs]
set_input_delay {*}$axi_outside  -min -10 [concat $axi_inputs $axi_scan_input]
