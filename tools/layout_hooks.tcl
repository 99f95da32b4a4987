# Options that the layout tool needs beyond OpenROAD's, by step of the flow

proc step_options {step} {
    switch $step {
        clock_tree {
            # The tree builder spends skew on timing unless -max_skew bounds
            # it (CTS-0912 and CTS-0928 report what it kept)
            return [list -max_skew $::cts_max_skew]
        }
        repair_design {
            # Nets of ports under case analysis, scan_en among them, keep all
            # their loads unless asked (RSZ-9702)
            return -case_ports
        }
    }
    return {}
}

# Extraction for the repair of a routed design. The repair adds -selective,
# which prices exactly only the nets near the worst slack, a limit or a
# propagated clock, and a sample; the others are about 2% off and their
# couplings count as ground.
proc routed_extract_args {} {
    global platform_dir
    return [list -ext_model_file $platform_dir/rcx_patterns.rules]
}

# The same extraction, handed to the timer as the repair hands it
proc routed_extraction {} {
    extract_parasitics {*}[routed_extract_args] -selective -for_timing
}

# Repair of a routed design on extracted wires: the tool extracts, repairs,
# routes the changed nets again and keeps a round only where it gains
proc routed_hold_repair {margin} {
    global setup_margin
    repair_routed_timing -hold_margin $margin -setup_margin $setup_margin \
        -extract_args [routed_extract_args]
}
