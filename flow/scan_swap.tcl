# Scan flop swap

source flow/common.tcl
load_stage 3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every DFFHQN for the SDFH of the same drive and Vt
# swapMaster refuses masters with different pin counts (ODB-0045), and
# the stock scan_replace fails on this kit, so each flop is rebuilt under
# its own name with the same nets. SE and SI stay open until the chains
# are stitched after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        puts "== no scan twin for [$master getName], [$inst getName] kept"
        incr kept
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets $pin $net
        }
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_inst
    }
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "== $swapped flops swapped to SDFH, $kept kept"

# Nothing plain may be left
set plain [llength [get_cells -quiet -filter "ref_name =~ DFFHQN*" *]]
if {$plain} {
    error "$plain DFFHQN flops left after the swap"
}
global_connect

save_stage 4_scan.odb
