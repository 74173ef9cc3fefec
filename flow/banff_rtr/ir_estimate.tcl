# ----------------------------------------------------------------------------
# ir_estimate.tcl
# Static drop of the top's grid, for layout decisions
# ----------------------------------------------------------------------------

# This is a design aid, not the sign-off analysis. It solves the grid of a
# DEF with the power of each instance taken from a power table, so that a
# grid change can be judged in minutes. Its figures are estimates and are
# never quoted as the design's drop.

set lefs      $::env(IR_LEFS)
set def_file  $::env(IR_DEF)
set power_tsv $::env(IR_POWER)
set out_dir   $::env(IR_OUT)
set volts     0.63

foreach lef $lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ============================================================================
# Grid under trial
# ============================================================================

# With IR_PDN set, the grid of the DEF is taken up and built again from that
# script, with the bump pins after it. Signal wires are left where they are,
# since the analysis reads only the supply nets.
if {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne ""} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        $net destroySWires
        if {[llength [$net getSWires]] != 0} {
            error "ir_estimate: the grid of $name is still there"
        }
    }
    source $::env(IR_PDN)
    pdngen
    source $::env(IR_BUMP_PINS)
}

# ============================================================================
# Layer resistance
# ============================================================================

# Sheet resistance is the platform's wire resistance per um at the layer's
# minimum width, in ohms a square, and a via's is per cut. M8 and M9 take
# M7's, since the platform gives them none.
set per_um {
    M1 7.04175E-02  M2 4.62311E-02  M3 3.63251E-02  M4 2.03083E-02
    M5 1.93005E-02  M6 1.18619E-02  M7 1.25311E-02  M8 1.25311E-02
    M9 1.25311E-02
}
set per_cut {
    V1 1.72E-02  V2 1.72E-02  V3 1.72E-02  V4 1.18E-02
    V5 1.18E-02  V6 8.20E-03  V7 8.20E-03  V8 6.30E-03
}
set dbu [$tech getDbUnitsPerMicron]
dict for {name kohms} $per_um {
    set layer [$tech findLayer $name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    $layer setResistance [expr {$kohms * 1000.0 * $width}]
}
dict for {name kohms} $per_cut {
    [$tech findLayer $name] setResistance [expr {$kohms * 1000.0}]
}

# ============================================================================
# Instance power
# ============================================================================

set watts [dict create]
set table [open $power_tsv]
gets $table
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $table

# The power table gives a hardened block none of its own, so the block's
# power comes from its own analysis (IR_MACRO_POWER, master and watts).
set macro_watts [expr {[info exists ::env(IR_MACRO_POWER)] ? $::env(IR_MACRO_POWER) : {}}]

set scene [sta::cmd_scene]
set given 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        psm::set_inst_power $inst $scene [dict get $macro_watts $master]
        incr given
    } elseif {[dict exists $watts $name]} {
        psm::set_inst_power $inst $scene [dict get $watts $name]
        incr given
    }
}
puts "ir_estimate: power of $given instances from $power_tsv"

# ============================================================================
# Sources
# ============================================================================

# The solver feeds a net at its pins, which are taken as one pin holding
# every bump's shapes.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
        odb::dbBox_create $pin {*}$box
    }
    $pin setPlacementStatus FIRM
    puts "ir_estimate: $name fed at [llength $boxes] shapes"
}

# ============================================================================
# Analysis
# ============================================================================

file mkdir $out_dir
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $out_dir/$name.voltage.csv \
        -enable_em -em_outfile $out_dir/$name.current.csv
}
