# Report script setup

set platform $::env(REPORT_PLATFORM)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set checks {}

# Quiet the warnings that every session gives: the kit's Liberty repeats timing groups on outputs, and the
# database holds no LEF of the threshold flavours that the layout does not use
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
    suppress_message ORD 2056
} else {
    suppress_msg 1212
}

# Record a check's verdict (PASS, FAIL or REPORT) and print it at once
proc verdict {status name text} {
    lappend ::checks [list $status $name $text]
    puts "$status $name: $text"
}

# Fail every named check that has no verdict yet
proc fail_open {names reason} {
    set decided [lmap check $::checks {lindex $check 1}]
    foreach name $names {
        if {$name ni $decided} {
            verdict FAIL $name "cannot run, $reason"
        }
    }
}

# Run the body, failing the named checks that it leaves open when it stops on an error, then print the verdicts
# again and exit 1 on any FAIL
proc run_checks {title names body} {
    puts "== $title"
    if {[catch {uplevel #0 $body} message]} {
        puts "Error: $message"
        fail_open $names $message
    }
    fail_open $names "the script ended before deciding it"
    puts "== $title: verdicts"
    set failed 0
    foreach check $::checks {
        lassign $check status name text
        puts "$status $name: $text"
        if {$status eq "FAIL"} {
            incr failed
        }
    }
    exit [expr {$failed ? 1 : 0}]
}

# Stop with an error naming the first input that is not there
proc require {args} {
    foreach path $args {
        if {$path eq "" || ![file readable $path]} {
            error "missing file '$path'"
        }
    }
}

# List the kit's Liberty of one corner (SS, TT or FF) in every threshold flavour
proc kit_libs {corner} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend libs $::platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date
        }
    }
    return $libs
}

# Read one corner's cell Liberty and the SRAMs' only view
proc read_corner_libs {corner} {
    set sram_libs [lmap name {fakeram7_64x256 fakeram_32x46 fakeram_256x128 fakeram7_256x34} {
        set path $::platform/lib/NLDM/$name.lib
    }]
    foreach lib [concat [kit_libs $corner] $sram_libs] {
        require $lib
        read_liberty $lib
    }
}

# Read a SPEF with the divider that it declares
# signoff writes '|' where the layout is flat and its names hold slashes.
proc read_parasitics {path args} {
    require $path
    set file [open $path]
    set divider /
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $file
    sta::set_path_divider $divider
    read_spef {*}$args $path
    sta::set_path_divider /
}

# Source one level's SDC of a mode, with the clocks propagated once a tree is built
proc read_mode_sdc {sdc} {
    require $sdc
    set ::clock_tree_built [tree_built]
    read_sdc $sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Tell whether a clock tree is built: a clock port's net drives a buffer or an inverter
proc tree_built {} {
    set built 0
    foreach name {clk mgmt_clk} {
        set port [sta::find_pin $name]
        if {$port eq "NULL"} continue
        set pins [$port connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_top_level_port] || ![$pin is_leaf]} continue
            set inst [$pin instance]
            if {[$inst liberty_cell] ne "NULL" && ([get_property $inst is_buffer] || [get_property $inst is_inverter])} {
                set built 1
            }
        }
        $pins finish
    }
    return $built
}

# Count a master as a standard cell that serves the logic: not a macro, tap, filler or decap
proc logic_cell {master} {
    return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
