# profile bank 1 moved onto profile bank 0, and one flip-flop taken off VDD
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend banks $inst
    }
}
lassign $banks first second
set box [$first getBBox]
$second setPlacementStatus PLACED
$second setLocation [expr {[$box xMin] + 2000}] [$box yMin]
$second setPlacementStatus FIRM
puts "fault: [$second getName] overlaps [$first getName]"

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "fault: [$inst getName]/VDD disconnected"
        break
    }
}
write_db $::env(FAULT_OUT)
