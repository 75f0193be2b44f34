# Moves the factor macro F0 one site west
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_factor_mem_0* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 480}] $y
        $inst setPlacementStatus FIRM
    }
}
