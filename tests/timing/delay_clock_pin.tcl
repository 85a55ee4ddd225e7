# Delay chain on one clock pin of a netlist

lassign $argv input output instance pin count cell

# Read the netlist
set channel [open $input]
set text [read $channel]
close $channel

# Find the instance, written plainly or as an escaped name
set quoted [regsub -all {[\[\].*+?^$(){}|\\]} $instance {\\&}]
if {![regexp -indices -- "\n\\s*\\S+\\s+\\\\?$quoted\\s+\\(" $text header]} {
    puts "delay chain: no instance $instance in $input"
    exit 1
}
set start [lindex $header 1]
set end [string first ");" $text $start]

# Move the pin onto the end of a new chain of delay cells
if {![regexp -indices -start $start -- "\\.$pin\\((\[^)\]+)\\)" $text -> net] || [lindex $net 0] > $end} {
    puts "delay chain: no pin $pin on $instance"
    exit 1
}
set driven [string range $text {*}$net]
set text [string replace $text {*}$net "selftest_clock_delay_net_$count"]

# Add the chain ahead of the module's end
set chain ""
set input_net $driven
for {set i 1} {$i <= $count} {incr i} {
    append chain " wire selftest_clock_delay_net_$i;\n"
    append chain " $cell selftest_clock_delay_$i (.A($input_net), .X(selftest_clock_delay_net_$i));\n"
    set input_net selftest_clock_delay_net_$i
}
set last [string last "endmodule" $text]
set text [string replace $text $last $last+8 "${chain}endmodule"]

# Write the copy
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "delay chain: $count x $cell ahead of $instance/$pin (was on [string trim $driven]) in $output"
