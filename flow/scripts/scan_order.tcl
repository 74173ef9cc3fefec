# ----------------------------------------------------------------------------
# scan_order.tcl
# Scan chain order traced in a layout database
# ----------------------------------------------------------------------------

set db_file $::env(SCAN_ORDER_DB)
set out_file $::env(SCAN_ORDER_OUT)
read_db $db_file
set block [ord::get_db_block]
set design [$block getName]

# Lengths of the chains inside a macro, from its own order file
set inner_lengths {}
if {[info exists ::env(SCAN_ORDER_MACRO)] && $::env(SCAN_ORDER_MACRO) ne ""} {
    set listing [open $::env(SCAN_ORDER_MACRO)]
    while {[gets $listing line] >= 0} {
        if {[string index $line 0] ne "#" && [llength $line] >= 3} {
            dict incr inner_lengths [lindex $line 0]
        }
    }
    close $listing
}

# ============================================================================
# Tracing
# ============================================================================

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) ||
            ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}

# Scan links leave the net through buffers and inverters that repair put in,
# so the search passes through every cell with one input and one output.
# Functional loads of a flop's output end at other cells and are dropped.
proc next_links {net} {
    set links {}
    set open [list $net]
    set seen {}
    while {[llength $open] > 0} {
        set open [lassign $open net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend links [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend links [list macro $iterm]
                }
            } elseif {$pin eq "SI"} {
                lappend links [list flop $inst]
            } else {
                set inputs [signal_iterms $inst input]
                set outputs [signal_iterms $inst output]
                if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                    lappend open [[lindex $outputs 0] getNet]
                }
            }
        }
    }
    return $links
}

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lappend chains $chain
}
if {[llength $chains] == 0} {
    error "scan_order: $design has no scan_in ports"
}

set listing [open $out_file w]
puts $listing "# Scan chains of $design, traced in [file tail $db_file] by flow/scripts/scan_order.tcl"
puts $listing "# chain position instance (a macro line names the macro's own chain)"
set lengths {}
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        error "scan_order: scan_in\[$chain\] of $design is not connected"
    }
    set position 0
    set flops 0
    set end ""
    while {$end eq ""} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            error "scan_order: chain $chain of $design has [llength $links] links after\
                   position $position ([lmap link $links {lindex $link 0}])"
        }
        lassign [lindex $links 0] kind object
        switch $kind {
            port {
                set end [$object getName]
            }
            flop {
                puts $listing "$chain $position [$object getName]"
                set net [[$object findITerm QN] getNet]
                incr flops
            }
            macro {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                regexp {\[(\d+)\]} $pin -> inner
                puts $listing "$chain $position [$inst getName] [[$inst getMaster] getName]:$inner"
                if {![dict exists $inner_lengths $inner]} {
                    error "scan_order: no length of chain $inner inside [$inst getName]"
                }
                incr flops [dict get $inner_lengths $inner]
                set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
            }
        }
        if {$net eq "NULL"} {
            error "scan_order: chain $chain of $design ends open after position $position"
        }
        incr position
    }
    if {$end ne "scan_out\[$chain\]"} {
        error "scan_order: chain $chain of $design ends at $end"
    }
    dict set lengths $chain $flops
}
close $listing

dict for {chain flops} $lengths {
    puts [format "scan_order: %s chain %2d  %5d flops" $design $chain $flops]
}
