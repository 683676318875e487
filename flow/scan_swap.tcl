# -----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by their scan twins
# -----------------------------------------------------------------------------

# The twin keeps D, CLK and QN, so the data polarity does not change. Its
# master has two more pins, which the database cannot swap in place, so each
# flop is rebuilt under its own name. SE and SI stay open until stitching.
set db    [ord::get_db]
set block [ord::get_db_block]

set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

foreach inst $plain_flops {
    regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive vt
    set twin [$db findMaster "[dict get $scan_flop_map $drive]_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
}

set leftover {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend leftover "[$inst getName] ($master)"
    }
}
if {[llength $leftover]} {
    error "registers without a scan twin: [lrange $leftover 0 9]"
}
puts "scan swap: [llength $plain_flops] flops"
