source flow/settings.tcl
source flow/layout_settings.tcl
source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/2_3_placed.odb
# the tree builder fails on a clock generated at a register output
set ::building_clock_tree 1
source flow/modes.tcl
source flow/timing_report.tcl
source flow/hold_report.tcl
source flow/hooks.tcl
source flow/port_buffers.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# Every data port gets a buffer of its own, because sign-off wants no port to
# meet logic directly; 165 ports still did after placement.
buffer_ports -inputs -outputs
detailed_placement

# The divider's clock to output is part of every latency in rate B. The LVT
# flop took 82 ps of the 60 ps that the budget gives it, so it is built in
# SLVT and kept from repair once the tree stands.
set divider [$block findInst [string map {/ \\/} $clock_divider]]
if {$divider eq "NULL"} {
    error "no clock divider $clock_divider"
}
$divider swapMaster [[ord::get_db] findMaster $clock_divider_master]

# trees
# The SRAM clock pins stay on their nets, so that the tree builder gives each
# a buffer of its own beside the pin and balances it with the registers. Hung
# by hand on the nearest leaf feed, they were the latest sinks of clk_core,
# up to 18 ps after its last register.
estimate_parasitics -placement
set cts_args [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
hook clock_tree_options
clock_tree_synthesis {*}$cts_args
report_cts -out_file $::env(LAYOUT_DIR)/3_cts_tree.rpt

# The clock generation cells are clocked at the root, so that the divided
# clock and both gates start early. The tree builder balanced the divider
# with the registers behind gate A and put ten buffers ahead of it, which
# made func_B's insertion 700 ps; its buffers come out here, and the port net
# gets one buffer of its own.
proc strip_tree {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        strip_tree $output
        foreach load [$output getITerms] {
            if {![$load isOutputSignal]} {
                $load disconnect
                $load connect $net
            }
        }
        $iterm disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

set port_net [[$block findBTerm $clock_generation_port] getNet]
strip_tree $port_net
foreach name $clock_generation_cells {
    set inst [$block findInst [string map {/ \\/} $name]]
    if {$inst eq "NULL"} {
        error "no clock generation cell $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            strip_tree [$iterm getNet]
        }
    }
}
set sum_x 0
set sum_y 0
set sinks [$port_net getITerms]
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net [$port_net getName] -buffer_cell $clock_root_buffer \
    -buffer_name clkbuf_generation -net_name clknet_generation \
    -location [list [expr {$sum_x / [llength $sinks] / double($dbu)}] [expr {$sum_y / [llength $sinks] / double($dbu)}]]
puts "clock tree: [llength $sinks] clock generation pins behind one buffer on $clock_generation_port"

# Registers that the tree builder left on a clock net without a buffer, such
# as those on the divider output, get one, since sign-off wants a built tree
# for every clock. Only their clock pins move, so gate B keeps its edge.
set treeless [dict create]
set sram_nets [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isSequential] && ![string match ICG* [$master getName]]) && ![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && !([$master isBlock] && [[$iterm getMTerm] getName] in $sram_clock_pins)} {
            continue
        }
        if {$net eq "NULL"} {
            continue
        }
        set driver_master ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver_master [[[$candidate getInst] getMaster] getName]
            }
        }
        if {![string match BUF* $driver_master]} {
            dict lappend treeless [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$master isBlock]} {
                dict set sram_nets [$net getName] 1
            }
        }
    }
}
# An SRAM clock pin behind its gate gets the root buffer, since the gate alone
# drives the pin's 25 fF too slowly.
set count 0
dict for {net_name pins} $treeless {
    set buffer_cell [expr {[dict exists $sram_nets $net_name] ? $clock_root_buffer : [lindex $clock_buffers 0]}]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $buffer_cell \
        -buffer_name clkbuf_local_$count -net_name clknet_local_$count
    puts "clock tree: [llength $pins] clock pins on $net_name behind a buffer"
    incr count
}

# Each clock input's only load, the root buffer of its tree, goes next to its
# pin, for the reason that data inputs' buffers do (flow/port_buffers.tcl):
# with the scan_clk root 60 um from its pin, the scan_shift model put every
# hrdata output 2.0 to 2.15 ps later than the flat netlist. The tree's own
# wires then start at the buffer, and every sink of the clock moves alike.
move_port_buffers $block $port_buffer_reach 3_cts CLOCK

set_dont_touch [get_cells $clock_divider]
global_connect
detailed_placement
check_port_buffers $block $port_buffer_reach 3_cts CLOCK

# constraints again, with the divided clock at the divider and port delays against the trees
set ::building_clock_tree 0
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# The tree builder takes each SRAM gate as a leaf and puts the buffer for the
# pin behind it, so the SRAM clock pins came out 36 to 53 ps before the
# registers around them. Delay buffers go ahead of that buffer, a round at a
# time, until no pin is more than the tolerance before the median arrival of
# its clock's registers in its own unit, in func_A at SS.
proc late_rising_arrivals {scene pin} {
    set arrivals {}
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && $late ne "---"} {
            dict set arrivals $clock $late
        }
    }
    return $arrivals
}
proc driving_cell {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}

set_mode func_A
set sram_chain_heads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $sram_clock_pins || [$iterm getNet] eq "NULL"} {
            continue
        }
        set head [driving_cell $iterm]
        if {$head eq "" || ![string match BUF* [[$head getMaster] getName]]} {
            error "SRAM clocks: [$inst getName]/[[$iterm getMTerm] getName] has no buffer behind its gate"
        }
        dict set sram_chain_heads "[$inst getName]/[[$iterm getMTerm] getName]" $head
    }
}

# median arrival of each clock's registers in each unit
set unit_medians {}
set sram_targets {}
dict for {name head} $sram_chain_heads {
    set arrivals [late_rising_arrivals func_A_SS [get_pins $name]]
    if {[dict size $arrivals] != 1} {
        error "SRAM clocks: $name has [dict size $arrivals] rising clocks in func_A"
    }
    set clock [lindex [dict keys $arrivals] 0]
    regsub {\\?/.*} $name "" unit
    if {![dict exists $unit_medians $clock,$unit]} {
        set values {}
        foreach register [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
            if {[string match $unit/* [get_full_name $register]]} {
                lappend values [dict get [late_rising_arrivals func_A_SS $register] $clock]
            }
        }
        if {[llength $values] == 0} {
            error "SRAM clocks: no register of $clock in $unit"
        }
        set values [lsort -real $values]
        dict set unit_medians $clock,$unit [lindex $values [expr {[llength $values] / 2}]]
    }
    dict set sram_targets $name [list $clock [dict get $unit_medians $clock,$unit]]
}

set delay_buffers 0
set pending [dict keys $sram_chain_heads]
for {set round 0} {[llength $pending]} {incr round} {
    set early {}
    foreach name $pending {
        lassign [dict get $sram_targets $name] clock median
        set arrival [dict get [late_rising_arrivals func_A_SS [get_pins $name]] $clock]
        if {$median - $arrival > $sram_clock_tolerance && $round < $sram_clock_rounds} {
            lappend early $name
        } else {
            puts [format "SRAM clocks: %s %s %.1f ps, median of its unit's registers %.1f ps" \
                $name $clock $arrival $median]
        }
    }
    foreach name $early {
        set head [dict get $sram_chain_heads $name]
        insert_buffer -load_pins [get_pins [$head getName]/A] -buffer_cell $sram_clock_delay_cell \
            -buffer_name clkbuf_sram_delay_$delay_buffers -net_name clknet_sram_delay_$delay_buffers
        dict set sram_chain_heads $name [driving_cell [$head findITerm A]]
        incr delay_buffers
    }
    set pending $early
    estimate_parasitics -placement
}
puts "SRAM clocks: $delay_buffers delay buffers ahead of [dict size $sram_targets] SRAM clock pins"
detailed_placement
estimate_parasitics -placement

hook clock_tree_repair
report_stage_timing 3_cts_before_repair

# setup and hold in every mode at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# scan_en must reach the flops through a buffer tree
set queue [list [[$block findBTerm scan_en] getNet]]
set widest 0
set scan_enable_pins 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } else {
            incr scan_enable_pins
        }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
if {$widest > $scan_enable_fanout_limit} {
    error "scan_en: net $widest_net drives $widest pins, over $scan_enable_fanout_limit, so scan_en has no buffer tree"
}
puts "scan_en: $scan_enable_pins pins, at most $widest on one net"

estimate_parasitics -placement
report_design_area
report_stage_timing 3_cts
report_stage_hold 3_cts

# latency and skew of every clock; insertion at SS against its target
set report [open $::env(LAYOUT_DIR)/3_cts_clocks.rpt w]
foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    with_output_to_variable latency [list report_clock_latency -scenes $scene]
    with_output_to_variable skew [list report_clock_skew -scenes $scene]
    puts $report "scene $scene_name\n$latency\n$skew"
    if {![string match func_*_SS $scene_name]} {
        continue
    }
    set clock ""
    foreach line [split $latency \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            continue
        }
        if {$clock ne "" && [regexp {^\s*[-\d.]+\s+([-\d.]+) latency$} $line -> insertion]} {
            set target [expr {[dict exists $insertion_limits $clock] \
                ? [dict get $insertion_limits $clock] : $insertion_limit_other}]
            puts [format "insertion: %s %s %.1f ps, target %.1f%s" $scene_name $clock $insertion $target \
                [expr {$insertion > $target ? ", over" : ""}]]
            set clock ""
        }
    }
}
close $report

write_db $::env(LAYOUT_DIR)/3_cts.odb
write_def $::env(LAYOUT_DIR)/3_cts.def
