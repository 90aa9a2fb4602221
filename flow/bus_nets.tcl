# Nets of a bus of the bus plan, shared by the layer holds before global routing
# (flow/bus_layers.tcl) and the ECO's channel split (flow/channel_clear.tcl). Uses ::block.

# A bus starts at the outputs of its driving stages and goes on through every buffer
# and inverter that repair put on it, because the router treats each of those nets
# apart.
set repeater_masters {^(BUFx|INVx|HB[1-4]x)}
proc bus_nets {drivers} {
    set start {}
    foreach {kind pattern} $drivers {
        if {$kind eq "port"} {
            foreach bterm [$::block getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [regexp -- $pattern [$bterm getName]]} {
                    lappend start [$bterm getNet]
                }
            }
            continue
        }
        foreach inst [$::block getInsts] {
            if {![regexp -- $pattern [string map {\\ {}} [$inst getName]]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend start [$iterm getNet] }
            }
        }
    }
    set seen {}
    while {[llength $start]} {
        set net [lindex $start end]
        set start [lrange $start 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp $::repeater_masters [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend start [$output getNet] }
            }
        }
    }
    return [dict keys $seen]
}
