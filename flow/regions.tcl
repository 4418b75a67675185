# Cells that repair and the tree builder add join no group, so an exclusive
# region would push them out when legalizing. A new buffer or inverter whose
# placed neighbours all belong to one region joins that region and is moved
# inside it.

proc region_of_group {group} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc move_into_group {inst group} {
    $group addInst $inst
    lassign [region_of_group $group] x0 y0 x1 y1
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
    set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
    $inst setLocation $x $y
}

proc adopt_region_buffers {} {
    set block [ord::get_db_block]
    set adopted 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
            set groups {}
            set outside 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getBTerms]]} { set outside 1 }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    set group [$neighbour getGroup]
                    if {$group ne "NULL"} {
                        dict set groups [$group getName] $group
                    } elseif {![regexp {^(BUF|INV|CKINV|HB)} [[$neighbour getMaster] getName]]} {
                        set outside 1
                    }
                }
            }
            if {$outside || [dict size $groups] != 1} continue
            move_into_group $inst [lindex [dict values $groups] 0]
            incr adopted
            set changed 1
        }
    }
    puts "REGIONS adopted $adopted added cells"
}

# A tree buffer whose loads all belong to one region, directly or through
# buffers already taken in, joins that region, so that each copy's leaves are
# driven from inside it.
proc adopt_tree_buffers {} {
    set block [ord::get_db_block]
    set adopted 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
            if {[[$inst getMaster] getName] ni $::tech_clock_buffers} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set groups {}
            set outside 0
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                set group [[$iterm getInst] getGroup]
                if {$group eq "NULL"} { set outside 1; break }
                dict set groups [$group getName] $group
            }
            if {$outside || [dict size $groups] != 1} continue
            move_into_group $inst [lindex [dict values $groups] 0]
            incr adopted
            set changed 1
        }
    }
    puts "REGIONS adopted $adopted tree buffers"
}
