# ----------------------------------------------------------------------------
# pin_access.tcl: access points for every cell and macro pin
# ----------------------------------------------------------------------------
read_db $::env(ODB)
pin_access

# Macro pins by instance: connected signal pins and those the router reaches.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins 0
    set reached 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr pins
        if {[llength [$iterm getPrefAccessPoints]] > 0} {
            incr reached
        }
    }
    puts [format "%-24s %-18s %4d of %4d pins with an access point" \
              [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $reached $pins]
}
