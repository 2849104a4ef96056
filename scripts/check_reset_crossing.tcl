source $::env(CHECK_TECH)/tech.tcl
set netlist $::env(CHECK_NETLIST)
set reports $::env(CHECK_REPORTS)
file mkdir $reports

proc give_up {message} {
    puts "FAIL reset crossing: $message"
    exit 1
}

foreach file [list $netlist $::env(CHECK_PARTITION_LIB)] {
    if {![file readable $file]} {
        give_up "missing $file"
    }
}

# DESIGN
foreach lib $libs(slow) {
    read_liberty $lib
}
read_liberty $::env(CHECK_PARTITION_LIB)
read_verilog $netlist
link_design tcdemod

# CLOCKS AND RESETS
# The project's constraints cut the reset ports, so the check gives them
# plain input delays to make every path from them visible.
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name reg_clk -period 14.284 [get_ports reg_clk]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Timing through an asynchronous set or clear to the register's output is
# off by default. With it on, a register that is cleared asynchronously and
# read by the other clock shows up as a path through its clear pin.
sta::set_preset_clr_arcs_enabled 1

# PATHS THROUGH ASYNCHRONOUS PINS INTO THE OTHER CLOCK
# The first stage of a synchronizer wrapper is where such a path may end.
set found 0
set channel [open $reports/reset_crossing.rpt w]
foreach {launch capture} {clk reg_clk reg_clk clk} {
    set async_pins [all_registers -clock $launch -async_pins]
    set data_pins {}
    foreach pin [all_registers -clock $capture -data_pins] {
        if {![string match {*_sync.stage1*} [get_full_name $pin]]} {
            lappend data_pins $pin
        }
    }
    if {![llength $async_pins] || ![llength $data_pins]} {
        give_up "no asynchronous pins on $launch or no data pins on $capture"
    }
    set paths [find_timing_paths -through $async_pins -to $data_pins \
        -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    puts $channel "$launch reset into $capture registers: [llength $paths] endpoints"
    foreach path $paths {
        puts $channel "  [get_full_name [$path pin]]"
    }
    incr found [llength $paths]
    puts "  $launch reset into $capture registers: [llength $paths] endpoints"
}
close $channel
if {$found} {
    report_checks -through [all_registers -async_pins] -path_delay max -group_path_count 5 -format full -digits 3 >> $reports/reset_crossing.rpt
}

# PATHS FROM THE RESET PINS THROUGH ASYNCHRONOUS PINS
# A register cleared straight from a reset pin changes at any time, so it
# may only drive output pins and the stages of a synchronizer. Anything
# else in its fan-out can be caught half-changed by its own clock. A scan
# data input is only taken in shift, where test_mode holds every reset
# inactive.
set allowed {*.stage2* *.sync_stage?0?* *_sync.stage1* */SCD}
set async_pins [all_registers -async_pins]
set recovery {}
foreach pin $async_pins {
    lappend recovery [string map {\\ ""} [get_full_name $pin]]
}
set paths [find_timing_paths -from [get_ports {rst_n reg_rst_n}] -through $async_pins \
    -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set channel [open $reports/reset_crossing.rpt a]
set reached 0
foreach path $paths {
    set pin [$path pin]
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[llength [get_ports -quiet $name]] || [lsearch -exact $recovery $name] >= 0} {
        continue
    }
    set ok 0
    foreach pattern $allowed {
        if {[string match $pattern $name]} {
            set ok 1
        }
    }
    if {!$ok} {
        incr reached
        puts $channel "  reached from a reset pin: $name"
    }
}
close $channel
puts "  registers reached from a reset pin through an asynchronous clear or set: $reached"
incr found $reached

if {$found} {
    puts "FAIL reset crossing: $found endpoints reached through an asynchronous clear or set ($reports/reset_crossing.rpt)"
    exit 1
}
puts "PASS reset crossing: no asynchronous clear or set reaches a register of the other clock, and the reset pins reach only synchronizers and output pins"
