# Parasitics with one loaded net left out

lassign $argv input output

# Read the parasitics
set channel [open $input]
set text [read $channel]
close $channel

# Take the first net inside the level that has an instance load. A port's net is left alone, because
# at a level above the net's driver may have parasitics from that level.
set start 0
set found 0
while {[regexp -indices -start $start -- {\n\*D_NET (\S+) [^\n]*\n} $text net index]} {
    set end [string first "\n*END" $text [lindex $net 1]]
    set body [string range $text [lindex $net 1] $end]
    if {[regexp {\n\*I \S+ I} $body] && ![regexp {\n\*P } $body]} {
        set found 1
        break
    }
    set start $end
}
if {!$found} {
    puts "drop net: no loaded net in $input"
    exit 1
}
set name [string range $text {*}$index]
if {[regexp "\n\\$name (\\S+)\n" $text -> mapped]} { set name $mapped }
set text [string replace $text [lindex $net 0] [expr {$end + 5}] ""]

# Write the copy
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "drop net: $name left out of $output"
