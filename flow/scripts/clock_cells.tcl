# Cells of the clock tree
#
# The tree builder sizes its cells by load, and left to itself it drove most leaves of the top with
# sg13g2_inv_16 (1,058 of them in release 1.0, 36,500 um2 and most of the top's 5.4 mW of clock
# buffer power), each for about six registers within some 100 um. CLOCK_DONT_USE names the sizes that
# the tree may not use; the flow's tree step bars DONT_USE_CELLS just before it builds, and the hook
# behind the tree frees them again before timing repair.
if {[info exists ::env(CLOCK_DONT_USE)] && $::env(CLOCK_DONT_USE) ne ""} {
    set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) $::env(CLOCK_DONT_USE)"
    puts "clock cells: the tree uses none of $::env(CLOCK_DONT_USE)"
}

# Local gates at their registers, where the level asks for it
if {[info exists ::env(LOCAL_GATES_TCL)]} {
    source $::env(LOCAL_GATES_TCL)
}

# Build the tree with the clock pins driven as in the block, where the level names that driver
if {[info exists ::env(CLOCK_PORT_DRIVER)]} {
    set_driving_cell -lib_cell $::env(CLOCK_PORT_DRIVER) -pin X [get_ports $::env(CLOCK_PORT_NAMES)]
    puts "clock cells: the tree is built with $::env(CLOCK_PORT_NAMES) driven by $::env(CLOCK_PORT_DRIVER)"
}
