# ECO eco1 settings: the base settings, with the capture mode added

source flow/carrier_group.tcl
lappend modes capture
set capture_sdc {constraints/carrier_group_capture.sdc constraints/carrier_group.sdc constraints/carrier_group_capture_scan.sdc}
