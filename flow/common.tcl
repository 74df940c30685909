# Stage setup

set level $::env(NPD_LEVEL)
set build_root $::env(NPD_BUILD_ROOT)
set build_dir $build_root/$level
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(NUM_CORES)
puts "== $level, [file tail [info script]], $::env(NUM_CORES) threads"

# Routing layers
# The tile keeps to M6, since the top owns M7 over it. The top routes to
# M7, and M8 and M9 carry only its power mesh.
if {$level eq "npd_tile"} {
    set max_layer M6
} else {
    set max_layer M7
}

# Libraries
# Slow (SS, 0.63 V, 100 C) is where setup closes, fast (FF) where hold
# does. A session for one timing view reads a single corner (NPD_CORNERS).
source $platform_dir/liberty_suppressions.tcl
set corners [expr {[info exists ::env(NPD_CORNERS)] ? $::env(NPD_CORNERS) : "ss ff"}]
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {ss SS ff FF tt TT} $corner]
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }

    # Read the RVT buffers only for the outside driver named in the constraints
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

    # The SRAM views are typical only, so every corner reads the same one
    if {$level eq "npd_top"} {
        foreach ram {fakeram_256x128 fakeram_256x64} {
            read_liberty -corner $corner $lib_dir/$ram.lib
        }
        read_liberty -corner $corner $build_root/npd_tile/views/npd_tile_[dict get {ss slow ff fast tt typical} $corner].lib
    }
}

# Physical views for a netlist read
proc read_physical_views {} {
    global platform_dir level
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    if {$level eq "npd_top"} {
        read_lef $platform_dir/lef/fakeram_256x128.lef
        read_lef $platform_dir/lef/fakeram_256x64.lef
        read_lef $::build_root/npd_tile/views/npd_tile.route.lef
    }
}

# Load a stage database with its constraints
# Scan enable and test mode stay free in the flow, so that shift paths get
# hold repair together with the functional ones.
proc load_stage {odb} {
    global build_dir level platform_dir
    puts "== reading $build_dir/$odb"
    read_db $build_dir/$odb
    set ::npd_scan_free 1
    read_sdc constraints/$level.func.sdc
    source $platform_dir/setRC.tcl
    apply_dont_use
}

proc apply_dont_use {} {
    foreach pattern $::env(NPD_DONT_USE) {
        set cells [get_lib_cells -quiet $pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

proc save_stage {odb} {
    global build_dir
    puts "== writing $build_dir/$odb"
    write_db $build_dir/$odb
}

# Placed instances of a block, without taps and fill
proc logic_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        lappend found $inst
    }
    return $found
}

# Output pin capacitance of a timing view
# write_timing_model gives each output pin the capacitance of the net
# inside the block, while that pin's delay and transition tables already
# carry the net, indexed by the load outside. A timer adds a pin's
# capacitance to the load that it looks the tables up with, so the net
# counted twice: at SS the top's cfg_ack came out 8.4 ps slower from
# cfg_clk than in flat timing, outside the hand-off check's tolerance, and
# every other arc within it with output pins at zero (R41).
proc zero_output_capacitance {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set pattern {(pin\("[^"]+"\) \{\s*direction : output;\s*capacitance : )[0-9.eE+-]+;}
    set zeroed [regsub -all $pattern $text {\10.0;} text]
    if {!$zeroed} {
        error "no output pin capacitance found in $liberty"
    }
    set file [open $liberty w]
    puts -nonewline $file $text
    close $file
    puts "== $zeroed output pins set to zero capacitance"
}
