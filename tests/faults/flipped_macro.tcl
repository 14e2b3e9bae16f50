# symbol bank 0 turned to R0, so its pins face the ring node instead of the symbol channel
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *symbol_bank_0* [$inst getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] turned to R0"
    }
}
file mkdir [file dirname $::env(FAULT_OUT)]
write_def $::env(FAULT_OUT)
