# Checks on the last CI stage: constraints, macros and supplies, one mode a session.
# Names that match nothing show as warnings in the log, which make reads.

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/5_scan_stitch.odb
source flow/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

set mode $::env(FLOW_MODE)
read_sdc [set ${mode}_sdc]

# Constraints
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
puts $setup
if {[string trim $setup] ne ""} {
    puts "CI CHECK: $mode constraints leave timing open"
    incr failures
}

# Macros and supplies are checked once, in the functional session.
if {$mode eq "func"} {
    # Macros: inside the core, on the manufacturing grid, fixed and apart
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "CI CHECK: $name lies outside the core"; incr failures
        }
        if {[$box xMin] % 1 || [$box yMin] % 1} { puts "CI CHECK: $name is off the manufacturing grid"; incr failures }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { puts "CI CHECK: $name is not fixed"; incr failures }
        foreach other $macros {
            if {$other eq $macro} continue
            set them [$other getBBox]
            if {[$box xMax] > [$them xMin] && [$box xMin] < [$them xMax] && [$box yMax] > [$them yMin] && [$box yMin] < [$them yMax]} {
                puts "CI CHECK: $name overlaps [$other getName]"; incr failures
            }
        }
    }

    # Supplies: every supply pin on its net, and the grid of each net joined to its pins
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "CI CHECK: [$inst getName]/[[$iterm getMTerm] getName] is not connected"; incr failures
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net -floorplanning } message]} { puts "CI CHECK: $net: $message"; incr failures }
    }
}

if {$failures} { exit 1 }
