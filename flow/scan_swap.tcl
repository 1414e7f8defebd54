source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold under the
# same name. The masters differ in their pins, so the cell is made anew: CLK,
# D and QN keep their nets, SE goes to scan_en and SI is left for the
# stitching after placement.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
        set flop [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $flop]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $name] && ![[$inst getMaster] isBlock]} {
        lappend plain "[$inst getName] ($name)"
    }
}
puts "scan: $swapped flops swapped to scan flops"
if {[llength $plain]} {
    error "scan: flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

global_connect

save_stage 3_scan
