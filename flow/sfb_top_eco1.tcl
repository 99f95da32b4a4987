# ECO eco1 settings: the base settings, with the capture mode added

source flow/sfb_top.tcl
lappend modes capture
set capture_sdc {constraints/sfb_top_capture.sdc constraints/sfb_top.sdc constraints/sfb_top_capture_scan.sdc}
