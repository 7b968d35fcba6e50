# Cells of a database by kind, for the run records
read_db $::env(KINDS_ODB)
set block [ord::get_db_block]

proc clock_net {net} { expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"} }

set kinds [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set driven [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {[string match spare_* $name]} {
        set kind spare
    } elseif {[string match TIE* $master]} {
        set kind tie
    } elseif {[[$inst getMaster] getType] ne "CORE"} {
        set kind [expr {[[$inst getMaster] isBlock] ? "SRAM" : "tap, fill and decap"}]
    } elseif {[string match SDFH* $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind "clock gate"
    } elseif {[clock_net $driven] || [string match clock_delay_* $name] || [string match clock_tap_* $name]} {
        set kind "clock buffer"
    } elseif {[string match hold* $name]} {
        set kind "hold buffer"
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set kind "other buffer and inverter"
    } else {
        set kind logic
    }
    dict incr kinds $kind
}
foreach kind {flop "clock gate" "clock buffer" "hold buffer" "other buffer and inverter" logic tie spare SRAM "tap, fill and decap"} {
    puts [format "kinds: %s\t%d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
