# The rising min and max clock tree path of a clock pin, read from the
# Liberty text since the timer keeps them off its graph.
proc tree_path {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { set start [string first "pin($pin)" $text] }
    if {$start < 0} { return "" }
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} break }
        }
    }
    set body [string range $text $start $index]
    if {![regexp {min_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $body -> early]
        || ![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $body -> late]} {
        return ""
    }
    return [list $early $late]
}

# Clock name and ports of a create_clock line of the SDC view, or "".
proc view_clock {line} {
    if {![regexp {^create_clock -name (\S+) .*\[get_ports } $line -> clock]} {
        return ""
    }
    set ports [lmap {-> port} [regexp -all -inline {\[get_ports \{?(\w+)\}?\]} $line] {set port}]
    return [list $clock $ports]
}

# A port budget of the SDC view, counted from a register clock pin inside
# the block, as {command value clock side targets}, or "".
proc view_budget {line} {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{?([^\}\]\s]+)\}?\] (-min|-max) -add_delay -reference_pin \[get_pins \{[^\}]*\}\] (\[get_ports .*\])\s*$} \
            $line -> command value clock side targets]} {
        return ""
    }
    return [list $command $value $clock $side $targets]
}

# The same budget counted from the clock edge at the block's clock pin,
# with the reference register's arrival taken as REFERENCE ns.
proc budget_at_clock_pin {budget reference} {
    lassign $budget command value clock side
    return [expr {$command eq "set_input_delay" ? $value + $reference : $value - $reference}]
}

# The middle of the rising clock tree paths, the reference that both the
# wrapper and the block's own session take for the reference register.
proc tree_reference {tree} {
    return [format %.5f [expr {([lindex $tree 0] + [lindex $tree 1]) / 2}]]
}

# SDC text with each command on one line
proc sdc_lines {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    return [split $text \n]
}
