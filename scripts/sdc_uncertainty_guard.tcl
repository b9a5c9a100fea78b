# Clock uncertainty on both checks
#
# A clock's or a pin's own set_clock_uncertainty replaces the uncertainty
# that it would otherwise take (a pin's replaces its clock's), so an object
# given -setup alone or -hold alone is timed with none on the other check.
# uncertainty_guard_start wraps set_clock_uncertainty while an SDC is read and
# notes, for each clock, pin and -from/-to pair, which checks it was given;
# uncertainty_guard_finish restores the command and returns one line for each
# object that has only one of them. A call with neither -setup nor -hold
# gives both. -rise and -fall are taken as the whole edge pair (our SDCs use
# neither), so a split by edge is not judged.

proc uncertainty_guard_object_name {object} {
    # clocks have a name, pins and ports a full name
    if {![catch {get_full_name $object} name]} {
        return $name
    }
    if {![catch {get_name $object} name]} {
        return $name
    }
    return $object
}

proc uncertainty_guard_start {} {
    set ::uncertainty_guard_given [dict create]
    set ::uncertainty_guard_calls 0
    rename ::set_clock_uncertainty ::uncertainty_guard_kept
    proc ::set_clock_uncertainty {args} {
        set checks {}
        set from {}
        set to {}
        set positional {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            switch -- $word {
                -setup { lappend checks setup }
                -hold { lappend checks hold }
                -rise - -fall {}
                -from - -rise_from - -fall_from { incr i; set from [lindex $args $i] }
                -to - -rise_to - -fall_to { incr i; set to [lindex $args $i] }
                default { lappend positional $word }
            }
        }
        if {![llength $checks]} {
            set checks {setup hold}
        }
        set keys {}
        if {[llength $from] || [llength $to]} {
            set from_names {}
            foreach object $from {
                lappend from_names [uncertainty_guard_object_name $object]
            }
            set to_names {}
            foreach object $to {
                lappend to_names [uncertainty_guard_object_name $object]
            }
            lappend keys "from [join $from_names ,] to [join $to_names ,]"
        } else {
            if {[llength $positional] != 2} {
                error "uncertainty guard: cannot read set_clock_uncertainty $args"
            }
            foreach object [lindex $positional 1] {
                lappend keys [uncertainty_guard_object_name $object]
            }
            if {![llength $keys]} {
                error "uncertainty guard: set_clock_uncertainty $args names no object"
            }
        }
        foreach key $keys {
            foreach check $checks {
                dict set ::uncertainty_guard_given $key $check 1
            }
        }
        incr ::uncertainty_guard_calls
        uplevel 1 [list ::uncertainty_guard_kept {*}$args]
    }
}

proc uncertainty_guard_finish {} {
    rename ::set_clock_uncertainty {}
    rename ::uncertainty_guard_kept ::set_clock_uncertainty
    set one_sided {}
    dict for {key checks} $::uncertainty_guard_given {
        set given [lsort [dict keys $checks]]
        if {$given ne {hold setup}} {
            lappend one_sided [list $key $given]
        }
    }
    return $one_sided
}

# One verdict line: PASS when every object got both, FAIL listing the first
# three of each kind and the count; an SDC that sets no uncertainty at all
# fails too, since every clock then times without it.
proc uncertainty_guard_verdict {label} {
    set one_sided [uncertainty_guard_finish]
    set objects [dict size $::uncertainty_guard_given]
    if {$::uncertainty_guard_calls == 0} {
        return [list 0 "FAIL uncertainty ($label): no set_clock_uncertainty was read"]
    }
    if {![llength $one_sided]} {
        set noun [expr {$objects == 1 ? "object" : "objects"}]
        return [list 1 "PASS uncertainty ($label): $objects $noun, each with -setup and -hold"]
    }
    set by_check [dict create]
    foreach entry $one_sided {
        dict lappend by_check [lindex $entry 1] [lindex $entry 0]
    }
    set parts {}
    dict for {given names} $by_check {
        set shown [join [lrange $names 0 2] {, }]
        if {[llength $names] > 3} {
            append shown " and [expr {[llength $names] - 3}] more"
        }
        lappend parts "$shown: -$given alone"
    }
    return [list 0 "FAIL uncertainty ($label): [llength $one_sided] of $objects objects: [join $parts {; }]"]
}
