# Test of the ECO's one-buffer removal (flow/eco1_buffers.tcl) on a small
# netlist of kit cells: names that match nothing, more than one instance,
# or no buffer, must stop it, and a buffer's name must remove that buffer
# alone. remove_buffers on an empty match and with no argument are then run
# to show what the guard prevents. Writes PASS or FAIL lines; exits 1 on
# any FAIL. GUARD_PROC names another copy of the procedure to test.

source [file dirname [info script]]/../flow/kit.tcl
if {[info exists ::env(GUARD_PROC)]} {
    source $::env(GUARD_PROC)
} else {
    source [file dirname [info script]]/../flow/eco1_buffers.tcl
}
set out $::env(GUARD_OUT)
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set netlist [open $out/guard.v w]
puts $netlist {module guard (input a, output y, output z, output w);
  wire n1, n2;
  sg13g2_buf_1 first (.A(a), .X(n1));
  sg13g2_inv_1 invert (.A(n1), .Y(y));
  sg13g2_buf_2 second (.A(n1), .X(n2));
  sg13g2_buf_1 third (.A(n2), .X(z));
  sg13g2_buf_1 fourth (.A(n2), .X(w));
endmodule}
close $netlist
read_verilog $out/guard.v
link_design guard

proc buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

set failed 0
proc expect_error {label name} {
    set before [buffers]
    if {[catch {remove_one_buffer $name} message]} {
        if {[buffers] eq $before} {
            puts "PASS $label: stopped ($message)"
            return
        }
        puts "FAIL $label: stopped, but buffers changed to [buffers]"
    } else {
        puts "FAIL $label: no error; buffers now [buffers]"
    }
    incr ::failed
}

expect_error "a name that matches nothing" no_such_cell
expect_error "an empty name" ""
expect_error "a pattern that matches every instance" "*"
expect_error "an inverter" invert

remove_one_buffer second
if {[buffers] eq {first fourth third}} {
    puts "PASS a buffer's name: second removed, first, third and fourth kept"
} else {
    puts "FAIL a buffer's name: buffers now [buffers]"
    incr failed
}

# What the guard is for. In this version remove_buffers given an empty
# match warns and keeps every buffer; given no argument at all, as a list
# expanded with {*} when empty, it strips every buffer.
remove_buffers [get_cells -quiet no_such_cell]
puts "remove_buffers on an empty match left [llength [buffers]] of 3 buffers: [buffers]"
set names {}
remove_buffers {*}$names
puts "remove_buffers with no argument left [llength [buffers]] of 3 buffers: [buffers]"

if {$failed} {
    puts "eco_remove_guard: FAIL $failed cases"
    exit 1
}
puts "eco_remove_guard: PASS 5 cases"
