# SPEF names a net's inner nodes NET:N and an instance's pins INST:PIN, so
# a net that shares an instance's name loses its parasitics when read back,
# in extract_parasitics too. The clock tree names its nets after their
# drivers: such nets take a _net suffix before any extraction.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        if {[$block findNet ${name}_net] ne "NULL"} {
            error "cannot rename net $name: ${name}_net exists"
        }
        $net rename ${name}_net
        incr count
    }
    puts "nets renamed apart from instances: $count"
}
