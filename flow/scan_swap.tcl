# Scan flop swap, before the power grid

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
load_stage 2_3_pins
set block [ord::get_db_block]
set db [ord::get_db]

# Registers on clk, by the timer
set on_clk {}
foreach cell [all_registers -clock clk -cells -edge_triggered] {
    dict set on_clk [get_full_name $cell] 1
}

# Names as the timer gives them, without escapes
proc plain {name} {
    string map {\\ {}} $name
}

# Registers that feed a pin directly or through one gate
proc registers_before {pin} {
    set found {}
    lassign [source_of [$pin getNet]] driver net
    if {$driver eq "NULL"} {
        return {}
    }
    if {[is_register [$driver getInst]]} {
        return [list [$driver getInst]]
    }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lassign [source_of [$input getNet]] earlier net
            if {$earlier ne "NULL" && [is_register [$earlier getInst]]} {
                lappend found [$earlier getInst]
            }
        }
    }
    return $found
}

# Registers left off the chains: the test-mode synchronizer behind the scan-enable gate
set enable [scan_enable_net]
set excluded {}
lassign [source_of $enable] gate net
if {$gate ne "NULL" && ![is_register [$gate getInst]]} {
    foreach pin [[$gate getInst] getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        lassign [source_of [$pin getNet]] stage2 net
        if {$stage2 eq "NULL" || ![is_register [$stage2 getInst]]} {
            continue
        }
        dict set excluded [[$stage2 getInst] getName] "test-mode synchronizer"
        foreach stage1 [registers_before [[$stage2 getInst] findITerm D]] {
            dict set excluded [$stage1 getName] "test-mode synchronizer"
        }
    }
}

# Choose the cells to swap
set candidates {}
set counts [dict create]
foreach inst [insts_of sg13g2_dfrbp*] {
    set name [$inst getName]
    set reason ""
    if {![dict exists $on_clk [plain $name]]} {
        set reason "not on clk"
    } elseif {[dict exists $excluded $name]} {
        set reason [dict get $excluded $name]
    } else {
        set reset [[$inst findITerm RESET_B] getNet]
        lassign [source_of $reset] driver net
        if {$reset ne "NULL" && ($driver eq "NULL" || ![string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]])} {
            set reason "asynchronous reset"
        }
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} {
                set reason "excluded by $pattern"
            }
        }
    }
    if {$reason ne ""} {
        dict incr counts $reason
        puts "not scanned: $name ($reason)"
        continue
    }
    lappend candidates $inst
}
dict for {reason count} $counts {
    puts "left off the chains: $count ($reason)"
}

# Swap each for its scan twin, keeping name and connections
set cells {}
foreach inst $candidates {
    set name [$inst getName]
    set twin [$db findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} [[$inst getMaster] getName]]]
    set scan [odb::dbInst_create $block $twin "${name}_scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $enable
    lappend cells $scan
}
puts "swapped [llength $cells] registers; scan enable on net [$enable getName]"

# First chains in name order; they are stitched again by place after the first placement
set chains {}
set total [llength $cells]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set from [expr {$chain * $total / $scan_chains}]
    set to [expr {($chain + 1) * $total / $scan_chains - 1}]
    lappend chains [guard_chain_end [lrange $cells $from $to]]
}
stitch $chains $scan_first_chain
write_chain_report $out/scan_chains_first.txt $chains $scan_first_chain

save_stage 2_4_scan
