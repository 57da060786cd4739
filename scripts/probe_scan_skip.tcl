# Edited copies for the scan skip probe (openroad; DEF, PROBE_CASE, PROBE_DIR)
# The edit takes the first spare flop and the first functional flop on its clock net that drives the next SI
# without a buffer. Case off_chain closes the chain around that flop and leaves its SI open, and case
# spare_on_chain puts the spare into the chain after it.

source flow/setup.tcl
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set case $::env(PROBE_CASE)
set out_dir $::env(PROBE_DIR)

set spare ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string first $spare_prefix [$inst getName]] == 0} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    puts "scan skip probe: no spare flop"
    exit 1
}

set clock [[$spare findITerm CLK] getNet]
set flop ""
foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string first $spare_prefix [$inst getName]] == 0} {
        continue
    }
    set chain_in [[$inst findITerm SI] getNet]
    set chain_out [[$inst findITerm QN] getNet]
    if {$chain_in eq "NULL" || $chain_out eq "NULL"} {
        continue
    }
    set next {}
    foreach pin [$chain_out getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} {
            lappend next $pin
        }
    }
    if {[llength $next] == 1} {
        set flop $inst
        set next [lindex $next 0]
        break
    }
}
if {$flop eq ""} {
    puts "scan skip probe: no flop on [$clock getName] drives the next SI directly"
    exit 1
}

if {$case eq "off_chain"} {
    write_verilog $out_dir/unedited.v
    $next disconnect
    $next connect $chain_in
    [$flop findITerm SI] disconnect
    set moved $flop
} else {
    set link [odb::dbNet_create $block probe_spare_chain]
    $next disconnect
    $next connect $link
    [$spare findITerm SI] disconnect
    [$spare findITerm SI] connect $chain_out
    [$spare findITerm QN] connect $link
    set moved $spare
}

write_def $out_dir/$case.def
write_verilog $out_dir/$case.v
set file [open $out_dir/$case.name w]
puts $file [$moved getName]
close $file
puts "scan skip probe: $case [$moved getName]"
