set stage_input $::env(FLOW_START)
set corners {slow typ fast}
source flow/demod/setup.tcl
source flow/lib/eco.tcl
source flow/lib/netlist_eco.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
source $tech_dir/rc.tcl
source flow/demod/route_settings.tcl
set block [ord::get_db_block]

# START
# The release 1.3 layout as it was signed off, timed on its own extraction
foreach corner $corners {
    read_spef -corner $corner [file rootname $stage_input]_$corner.spef
}
report_stage eco_start $margin(setup,route)
report_corners eco_start

# Fill comes back in the final stage, around the new cells
remove_fillers
set start [instance_places]
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# LOCK QUALIFIER
# The estimator's registers are held cleared while carrier or symbol lock
# is clear: every gate below the restart register that serves only the
# estimator takes the new clear in its place, and a gate that serves the
# estimator and other units is copied for the estimator.
set ::eco_new_insts {}
set ::eco_new_nets {}
set ::eco_changed_nets [dict create]
set ::eco_moved_pins 0
set ::eco_copies 0

set restart [eco_register_net {u_regs.restart*}]
set carrier_lock [eco_register_net {u_lock_detect.carrier_lock*}]
set symbol_lock [eco_register_net {u_lock_detect.symbol_lock*}]
foreach net [list $restart $carrier_lock $symbol_lock] {
    dict set ::eco_changed_nets [$net getName] $net
}

proc eco_gate {master name pins} {
    set inst [eco_new_inst $master $name 0 0]
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
    }
    return $inst
}

set unlocked [eco_new_net eco_snr_unlocked]
set clear [eco_new_net eco_snr_clear]
set clear_n [eco_new_net eco_snr_clear_n]
eco_gate sg13g2_nand2_1 eco_snr_unlocked_gate [dict create A $carrier_lock B $symbol_lock Y $unlocked]
eco_gate sg13g2_or2_1 eco_snr_clear_gate [dict create A $restart B $unlocked X $clear]
eco_gate sg13g2_nor2_1 eco_snr_clear_n_gate [dict create A $restart B $unlocked Y $clear_n]
lassign [eco_substitute $restart u_snr_estimator [list $clear $clear_n] eco_snr] moved copied
puts "eco: $moved gates below the restart register moved to the clear, $copied copied"

# A clear renews the selector's copy to 0: the estimate's strobe is set in
# a clear while the estimate is not 0
set estimate_bits [lmap inst [eco_registers {u_snr_estimator.snr\\\[*}] {
    [$inst findITerm Q] getNet
}]
if {[llength $estimate_bits] != 16} {
    error "[llength $estimate_bits] estimate registers, not 16"
}
set groups {}
foreach {a b c d} $estimate_bits {
    set group [eco_new_net eco_snr_zero[llength $groups]]
    eco_gate sg13g2_nor4_1 eco_snr_zero[llength $groups]_gate [dict create A $a B $b C $c D $d Y $group]
    lappend groups $group
}
set nonzero [eco_new_net eco_snr_nonzero]
eco_gate sg13g2_nand4_1 eco_snr_nonzero_gate [dict create A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3] Y $nonzero]

set valid_register [eco_registers {u_snr_estimator.snr_valid*}]
if {[llength $valid_register] != 1} {
    error "[llength $valid_register] registers for the estimate's strobe"
}
set valid_pin [$valid_register findITerm D]
set valid_next [eco_new_net eco_snr_valid_next]
eco_gate sg13g2_a21o_1 eco_snr_valid_gate [dict create A1 $clear A2 $nonzero B1 [$valid_pin getNet] X $valid_next]
eco_move_pin $valid_pin $valid_next
puts "eco: [llength $::eco_new_insts] cells and [llength $::eco_new_nets] nets added, $::eco_moved_pins pins moved"

# PLACEMENT
# New gates start at the centre of the pins that they join, copies on
# their originals, and are legalized into free sites with every start cell
# locked.
eco_place_at_centres [lmap inst $::eco_new_insts {
    if {[string match *_copy* [$inst getName]]} continue
    set inst
}]
global_connect

proc lock_start_cells {block status} {
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc release_start_cells {block status} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name]} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }
}

lock_start_cells $block $start_status
detailed_placement
release_start_cells $block $start_status
check_placement -verbose
report_changes eco_snr_edit $start

# ROUTE THE CHANGED NETS
proc clear_nets {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [llength $nets]
}

puts "eco: [clear_nets [concat [dict values $::eco_changed_nets] $::eco_new_nets]] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/eco_snr_edit.congestion.rpt
route_detail eco_snr_edit

# REPAIR
# Timed on the extraction of the edited layout. Only the new cells and
# the nets that the edit touched may change: every other cell and net is
# held.
extract_corners eco_snr_edit $corners
report_stage eco_snr_edit $margin(setup,route)
report_corners eco_snr_edit

set touched [dict create]
foreach net [concat [dict values $::eco_changed_nets] $::eco_new_nets] {
    dict set touched [$net getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set before [instance_places]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $margin(setup,route)
repair_timing -hold -hold_margin $margin(hold,route)
foreach object [concat [$block getInsts] [$block getNets]] {
    $object setDoNotTouch 0
}
hold_reset_trees $reset_synchronizer

lock_start_cells $block $start_status
detailed_placement
release_start_cells $block $start_status
global_connect
report_changes eco_snr_repair $before
puts "eco: [clear_changed_wires $before] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_snr.congestion.rpt
route_detail eco_snr
check_placement -verbose
report_changes eco_snr $start
write_db $build/5_3_eco.odb

# REPAIRED TIMING
extract_corners 5_3_eco $corners
report_stage 5_3_eco $margin(setup,route)
report_corners 5_3_eco

# THE NEW PATHS
# Through the lock qualifier's gates, setup at the slow corner and hold at
# every corner
set qualifier [get_pins -of_objects [get_cells eco_snr_*] -filter "direction == output"]
set paths $build/reports/eco_snr.paths.rpt
report_checks -path_delay max -corner slow -through $qualifier -group_path_count 5 -format end -digits 3 > $paths
foreach corner $corners {
    report_checks -path_delay min -corner $corner -through $qualifier -group_path_count 5 -format end -digits 3 >> $paths
}
