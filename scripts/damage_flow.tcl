# Damaged copy of the placed database, on which the flow gate must fail (CHECK_DB, DAMAGED_DB)

# Mean SRAM 1 moves onto mean SRAM 0, and one logic cell loses its VDD pin. The mean
# SRAMs are the last macro of SRAM_MACROS.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $::env(SRAM_MACROS) end]} { lappend rams $inst }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
set box [[lindex $rams 0] getBBox]
[lindex $rams 1] setPlacementStatus PLACED
[lindex $rams 1] setLocation [expr {[$box xMin] + 1000}] [$box yMin]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match *_s05_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
            puts "disconnected [$inst getName]/[[$iterm getMTerm] getName]"
            break
        }
    }
    break
}
write_db $::env(DAMAGED_DB)
