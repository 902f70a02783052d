source flow/setup.tcl
source flow/clock_tree.tcl

read_db $build/place.odb
read_corners
read_wire_rc
set block [ord::get_db_block]

# Clock wires are estimated with the resistance and capacitance per um
# that extraction gave the routed double-width trunk nets of the first
# routed run (0.27 to 0.36 ohm and 0.14 to 0.16 fF per um on nets over
# 1 mm). The platform's single-width met3 figures (0.157 ohm, 0.215 fF)
# made the long trunk nets early and left 0.44 ns of routed skew.
set_wire_rc -clock -resistance 3.0e-4 -capacitance 1.55e-4
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4

set ::scan_free 1
read_sdc constraints/func.sdc
set_dont_use {*__probe* *__lpflow* *__clkdly* *__dlygate* *__dlymetal* *__edf* *__sedf*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM PORT GATES
# Each SRAM port's clock gate leaves the port net together with the
# registers that launch into the port. The gate then stands beside its
# macro clock pin in place of a tap, under a group buffer that also drives
# those registers' taps. Where the gate and the registers span more than
# 800 um, registers more than 450 um further from the gate than the
# nearest one get taps of their own, driven by relays beside the group
# buffer, at most eight taps within 500 um to a relay
# (clock_tree::port_head).
# Of the 14 port groups of the held outline's tree, the four so split
# (u_buf_b0 ports 0 and 1, u_buf_a0 ports 0 and 1) had the four highest
# port-group slews of the route, 0.37 to 0.57 ns at ss; the others span
# 420 to 690 um.
set port_heads {}
set launch_count 0
set port_gates [clock_tree::port_gates clk_dsp]
foreach gate $port_gates {
    set registers [clock_tree::launch_registers clk_dsp $gate]
    incr launch_count [llength $registers]
    lappend port_heads {*}[clock_tree::port_head clk_dsp $gate $registers 24 150.0 800.0 450.0 8 500.0]
}
puts "cts: [llength $port_gates] SRAM port gates with $launch_count launch registers,\
    [expr {[llength $port_heads] - [llength $port_gates]}] relays"

# TAPS
# Each tap is a clkbuf_16 that drives at most 24 registers within 150 um,
# so there is no tree below it and the clock pin slew stays under 150 ps
# at tt. Taps of 40 within 200 um gave 213 ps. Each unit gate stands at
# the centre of its registers and drives the group buffers of its own
# taps, eight taps within 500 um to a group. Smaller groups load the
# gate's weak output more than they save below it. A gate with more than
# four group buffers drives them through a gated root (the feedback gate
# has 11, the solver gate 10; the others 1 to 4).
set gates {}
foreach gate [clock_tree::gates clk_dsp] {
    lappend gates [clock_tree::gate_head clk_dsp $gate 24 150.0 8 500.0 4]
}
set taps [clock_tree::make_taps clk_dsp [clock_tree::port_net clk_dsp] 24 150.0]
puts "cts: clk_dsp has [llength $taps] free taps and [llength $gates] gates"

# TRUNK
# clkbuf_16 roots stand side by side at the clock port, and the port's
# modelled buf_2 driver sees only their inputs. Below them two levels of
# clkinv_16 carry the long runs. A first-level inverter drives at most two
# second-level ones: with three, clk_dsp_first_4 spread over 1.4 mm of
# trunk and gave 0.511 ns at clk_dsp_second_9/A routed in signoff-3. Each
# root drives at most two first-level inverters, as one root for each
# inverter gave the port net 0.45 ns at placement. With the SRAM port
# heads the second level has 16 inverters, and a first-level inverter
# sized by the root count drove four of them, 0.2 ns later at every sink.
# First-level inverters stand 25% of the way from the port to their loads
# and second-level ones 60% of the way from there to the middle of their
# groups, so that no level's wire is much longer than the others'. Of the
# trials at placement from the same placed database, 25% gave the highest
# trunk pin slew 0.39 ns, against 0.41 ns at 20%, 0.43 ns at 30% (the root
# nets) and 0.45 ns for the tree of signoff-3. A second-level inverter
# drives leaves within 700 um, since one that spread over 3.2 mm of wire
# gave 0.61 ns.
set trunk [clock_tree::build_trunk clk_dsp $taps [concat $gates $port_heads] 8 5 2 2 {0.25 0.6} {500.0 700.0}]
puts "cts: clk_dsp trunk $trunk"

set hclk_taps [clock_tree::make_taps hclk [clock_tree::port_net hclk] 24 150.0]
set trunk [clock_tree::build_trunk hclk $hclk_taps {} 8 5 2 2 {0.3 0.6} {500.0 700.0}]
puts "cts: hclk taps [llength $hclk_taps], trunk $trunk"
puts [format "time: trunk built at %d s" [expr {[clock seconds] - $start}]]

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# BALANCE
# Group buffers and gates whose sinks are early get clkbuf_2 stages in
# front, measured at the slow corner with the aging derate, and never so
# many that they pass the latest. Taps then get stages of their own,
# towards the latest tap, never past it: a tap lands within one stage
# (0.18 ns) below it. With the group level's target and 0.08 ns of
# overshoot, taps stayed up to 0.1 ns below that target while the
# widest groups' late taps stood 0.2 ns above it (0.328 ns of skew at the
# tree stage of the relayed port groups).
# hclk is brought to the arrival of clk_dsp. In shift mode one tester
# clock drives both trees, and an early hclk tree launched the AHB
# outputs ahead of that clock's mean arrival (output hold -0.074 ns at ff).
#
# The balancing adds to each head's and tap's estimated arrival what the
# route added there on a routed database of an earlier tree (file
# flow/clock_corrections.txt, made by make clock-corrections). The
# placement estimate sees no signal wires beside the trunk, and on the
# route of b9a438b they gave the trunk nets from 3% to 64% more
# capacitance than the trunk nets routed alone: the branches under
# clk_dsp_second_9 to clk_dsp_second_12, which cross the lanes' channels,
# arrived up to 0.385 ns later than estimated and those under
# clk_dsp_second_8 up to 0.07 ns earlier, 0.640 ns of routed skew against
# 0.251 ns at this stage. Heads and taps are named in the order that the
# tree is built, before any stage is added, so the names carry over while
# the steps above stay as they are.
set corrected [clock_tree::read_corrections flow/clock_corrections.txt]
puts "cts: routed corrections for $corrected cells"
clock_tree::report_arrivals {clk_dsp hclk} $build/cts_clock_unbalanced.txt
foreach level {heads taps} {
    if {$level eq "taps"} {
        set clock_tree::target(clk_dsp) [tcl::mathfunc::max {*}[lmap item \
            [clock_tree::middles $clock_tree::taps(clk_dsp)] {lindex $item 1}]]
        set clock_tree::target(hclk) $clock_tree::target(clk_dsp)
    }
    for {set round 1} {$round <= 4} {incr round} {
        set added 0
        foreach clock {clk_dsp hclk} {
            if {$clock eq "hclk" && ![info exists clock_tree::target(hclk)]} {
                set clock_tree::target(hclk) $clock_tree::target(clk_dsp)
            }
            incr added [clock_tree::balance $clock [set clock_tree::${level}($clock)] 0.0]
        }
        puts [format "cts: balance of %s towards %.3f ns, round %d added %d delay stages" \
            $level $clock_tree::target(clk_dsp) $round $added]
        if {$added == 0} break
        detailed_placement
        estimate_parasitics -placement
    }
}
clock_tree::report_arrivals {clk_dsp hclk} $build/cts_clock.txt
puts [format "time: tree balanced at %d s" [expr {[clock seconds] - $start}]]

# TRUNK RULE
grade3::trunk_rule
set count [grade3::assign_trunks]
puts "cts: $count trunk nets on the double-width rule"

# REPAIR
# Repair takes no clock cells. Hold is repaired with a margin at both
# corners, after setup.
set_dont_use {*__probe* *__lpflow* *__clkbuf* *__clkinv* *__clkdly* *__dlymetal* *__edf* *__sedf*}
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
puts [format "time: repair done at %d s" [expr {[clock seconds] - $start}]]

# DETAILED PLACEMENT
# The tree is mirrored by its own rule and fixed before optimize_mirroring,
# which flipped delay stages of equal cost differently from one run to the
# next, and every later stage with them.
detailed_placement
foreach clock {clk_dsp hclk} {
    puts "cts: [clock_tree::mirror_cells $clock] $clock tree cells mirrored"
    puts "cts: [clock_tree::fix_cells $clock] $clock tree cells fixed in place"
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
clock_tree::report_arrivals {clk_dsp hclk} $build/cts_clock.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.txt
report_design_area

write_db $build/cts.odb
