# ----------------------------------------------------------------------------
# port_figures.tcl: setup, hold and clock-to-output of ports
# ----------------------------------------------------------------------------
# Figures count from the clock edge at the block's clock port, as a Liberty
# model gives them: an input's setup and hold requirement, an output's
# latest and earliest arrival. Clock uncertainty must be zero, since a model
# leaves it to the top. The port's own arrival (its input delay, and the
# latency of a reference pin) is taken off, so a budget of any kind can be
# in force.
proc port_figures {patterns} {
    set figures {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set kinds {max setup min hold}
            set ends_of {find_timing_paths -from}
        } else {
            set kinds {max latest min earliest}
            set ends_of {find_timing_paths -to}
        }
        foreach {side kind} $kinds {
            set worst ""
            foreach end [{*}$ends_of $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set clock [get_property $end endpoint_clock]
                if {$clock eq ""} {
                    continue
                }
                set points [get_property $end points]
                set start  [get_property [lindex $points 0] arrival]
                set finish [get_property [lindex $points end] arrival]
                set slack  [get_property $end slack]
                switch $kind {
                    setup    { set value [expr {[get_property $clock period] - $slack - $start}] }
                    hold     { set value [expr {$start - $slack}] }
                    latest   { set value $finish }
                    earliest { set value $finish }
                }
                if {$worst eq "" || ($kind eq "earliest" ? $value < $worst : $value > $worst)} {
                    set worst $value
                }
            }
            dict set figures $name $kind $worst
        }
    }
    return $figures
}
