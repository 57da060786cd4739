# Scan flops
# Every functional flop becomes its SDFH twin, with SE on scan_en and SI left open until the chains are stitched
# after the first global placement. The reset synchronizers keep their plain flops. The flow's own scan_replace
# crashes on this kit, so we swap by odb: the twin has two more pins, which swapMaster does not take.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_en_port]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net $scan_en_port"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twins [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[string match $scan_exclude_pattern $name]} {
        incr kept
        continue
    }
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
