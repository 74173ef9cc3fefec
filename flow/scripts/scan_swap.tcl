# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace plain flops by their scan twins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: port scan_en has no net"
}

# DFFHQN and SDFH differ in pins, so each flop is rebuilt under its own name
# with its D, CLK and QN nets, and SE on scan_en. SI stays open until the
# chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> variant]} {
        continue
    }
    set scan_master [$db findMaster SDFH$variant]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin SDFH$variant for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining > 0} {
    error "scan_swap: $remaining flops have no scan twin"
}
puts "scan_swap: $swapped flops replaced by scan flops"
