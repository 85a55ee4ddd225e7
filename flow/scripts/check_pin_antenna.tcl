# Pin antenna check of a partition's abstract

set lef_file $::env(PIN_ANTENNA_LEF)
set design $::env(DESIGN_NAME)
set inputs_without_diode [expr {[info exists ::env(PIN_ANTENNA_NO_DIODE)] ? $::env(PIN_ANTENNA_NO_DIODE) : ""}]
set failures 0
proc fail {message} {
    incr ::failures
    puts "pin antenna: FAIL $message"
}

# Read the abstract as the top reads it, on the kit's technology
if {![file exists $lef_file]} {
    fail "$lef_file is missing"
    exit 1
}
read_lef $::env(TECH_LEF)
if {[catch {read_lef $lef_file} message]} {
    fail "cannot read $lef_file: $message"
    exit 1
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$lef_file holds no macro $design"
    exit 1
}
puts "pin antenna: checking [$master getName] from $lef_file"

proc largest_area {entries} {
    set area 0.0
    foreach entry $entries {
        set area [expr {max($area, [lindex $entry 0])}]
    }
    return $area
}

# Every input must show the gate area behind it in its oxide model and the diffusion of the diode at its
# pin, but for those listed in PIN_ANTENNA_NO_DIODE, and every output its driver's diffusion
set inputs 0
set diode_inputs 0
set outputs 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set gate_area 0.0
    if {[$mterm hasDefaultAntennaModel]} {
        set gate_area [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]
    }
    set diffusion_area [largest_area [$mterm getDiffArea]]
    switch [$mterm getIoType] {
        INPUT {
            incr inputs
            if {$diffusion_area > 0} { incr diode_inputs }
            if {$gate_area <= 0} { fail "input $name has no gate area in an OXIDE1 model" }
            if {$diffusion_area <= 0 && $name ni $inputs_without_diode} { fail "input $name has no diffusion area" }
        }
        OUTPUT {
            incr outputs
            if {$diffusion_area <= 0} { fail "output $name has no diffusion area" }
        }
        default { fail "$name is [$mterm getIoType], which the check does not cover" }
    }
    if {($inputs <= 3 && [$mterm getIoType] eq "INPUT") || ($outputs <= 3 && [$mterm getIoType] eq "OUTPUT")} {
        puts [format "pin antenna: %-16s %-6s gate %.4f um2, diffusion %.4f um2, as read back" $name \
            [$mterm getIoType] $gate_area $diffusion_area]
    }
}
if {$inputs == 0 || $outputs == 0} { fail "$inputs inputs and $outputs outputs found" }

if {$failures > 0} {
    puts "pin antenna: FAIL $failures pins of $inputs inputs and $outputs outputs"
    exit 1
}
puts "pin antenna: pass, $inputs inputs with gate area, $diode_inputs of them with a diode, and $outputs outputs\
    with diffusion area"
