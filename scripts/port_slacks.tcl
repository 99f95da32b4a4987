# Worst setup and hold slack at every port of the design, one port a line

proc write_port_slacks {file} {
    set channel [open $file w]
    puts $channel "port\tsetup\thold"
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        set object [get_ports $port]
        puts $channel "$port\t[get_property $object slack_max]\t[get_property $object slack_min]"
    }
    close $channel
}
