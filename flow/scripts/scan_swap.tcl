# Scan flop swap

source $::env(FLOW_SCRIPTS)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Read the flops that stay off the chains
set file [open $::env(SCAN_EXCLUDE)]
set excluded [split [string trim [read $file]] "\n"]
close $file

proc is_excluded {name excluded} {
    foreach prefix $excluded {
        if {$prefix ne "" && [string first $prefix [string map {\\ {}} $name]] == 0} {
            return 1
        }
    }
    return 0
}

# Replace each DFFHQN by the SDFH of its drive and Vt
# The two share D, CLK and QN, so the functional nets move over unchanged. SDFH cannot take over the instance
# by a master swap because it has two more pins, so it is created under the old name. Scan inputs are joined
# by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set name [$inst getName]
    if {[is_excluded $name $excluded]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# Report what stays off the chains
set others 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] || [string match ASYNC* $master_name]} {
        incr others
    }
}
puts "Scan flops: $swapped swapped, [llength $kept] kept off by name, $others plain flops left in all"
foreach name $kept {
    puts "  off chain: $name"
}

check_supplies

write_db $::env(STAGE_OUTPUT)
