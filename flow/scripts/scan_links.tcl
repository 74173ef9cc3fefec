# ----------------------------------------------------------------------------
# scan_links.tcl
# Joining ordered scan flops to their chain ports
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. Each port is joined instead to the QN
# net of its chain's last flop, so the chain inverts there as at every link,
# and the tie cells and buffers that drove it go.
proc remove_dead_drivers {block net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    set inputs {}
    foreach driver $drivers {
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    foreach driver $drivers {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_drivers $block $input
    }
}

proc release_port {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        remove_dead_drivers $block $net
    }
}

# Chain number N runs from scan_in[N] through its flops in order to
# scan_out[N], and each flop is listed in the report as "N instance".
proc stitch_chains {block chains orders report_file} {
    set report [open $report_file w]
    foreach chain $chains order $orders {
        set previous [port_net $block "scan_in\[$chain\]"]
        set length 0
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            puts $report "$chain [$inst getName]"
            set previous [output_net $block $inst]
            incr length
        }
        release_port $block "scan_out\[$chain\]"
        [$block findBTerm "scan_out\[$chain\]"] connect $previous
        puts "scan_stitch: chain $chain holds $length flops"
    }
    close $report
}
