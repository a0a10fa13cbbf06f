# Scan chain procedures

proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walk back from a net through buffers and inverters to the first other driver
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list NULL $net]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![is_inverter $inst]} {
            return [list $driver $net]
        }
        set net [[input_pin $inst] getNet]
    }
    return [list NULL $net]
}

proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The scan-enable net: the partition's scan_en port, or at the top the gate that drives the partitions' scan_en
proc scan_enable_net {} {
    set parts [insts_of rrf_partition]
    if {![llength $parts]} {
        return [port_net scan_en]
    }
    set net [[[lindex $parts 0] findITerm scan_en] getNet]
    same_polarity_source $net
}

# Walk back through buffers and inverters and return the net nearest the
# root that has the polarity of the start net. Synthesis builds the AND of
# scan_en and test mode as a NAND and an inverter, so the root net itself is
# inverted at the top.
proc same_polarity_source {net} {
    set parity 0
    set found $net
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_inverter $inst]} {
            set parity [expr {1 - $parity}]
        } elseif {![is_buffer $inst]} {
            break
        }
        set net [[input_pin $inst] getNet]
        if {$parity == 0} {
            set found $net
        }
    }
    return $found
}

# Number of inverters between a net and a net it is driven from, or -1 when
# the walk through buffers and inverters does not reach it
proc inversions_from {net target} {
    set parity 0
    while {$net ne "NULL"} {
        if {$net eq $target} {
            return $parity
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return -1
        }
        set inst [$driver getInst]
        if {[is_inverter $inst]} {
            set parity [expr {1 - $parity}]
        } elseif {![is_buffer $inst]} {
            return -1
        }
        set net [[input_pin $inst] getNet]
    }
    return -1
}

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc scan_cells {} {
    set enable [scan_enable_net]
    set cells {}
    foreach iterm [$enable getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE" && [is_register [$iterm getInst]]} {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}

# Wire chains given as lists of cells, chain k from scan_in[first+k] to scan_out[first+k]
proc stitch {chains first} {
    set block [ord::get_db_block]
    set index $first
    foreach chain $chains {
        set net [port_net "scan_in\[$index\]"]
        foreach cell $chain {
            set pin [$cell findITerm SCD]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            $pin connect $net
            set net [q_net $cell]
        }

        # Drive the scan output through a buffer from the last cell
        set out [port_net "scan_out\[$index\]"]
        set driver [driver_of $out]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set pin [input_pin [$driver getInst]]
            set old [$pin getNet]
            $pin disconnect
            $pin connect $net
            drop_dead_ties $old
        } else {
            if {$driver ne "NULL"} {
                set old_inst [$driver getInst]
                $driver disconnect
                if {[string match sg13g2_tie* [[$old_inst getMaster] getName]]} {
                    odb::dbInst_destroy $old_inst
                }
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
        }
        incr index
    }
}

# Remove a tie cell whose net lost its last load
proc drop_dead_ties {net} {
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        return
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
}

# Keep a synchronizer's first stage off the end of a chain
proc guard_chain_end {chain} {
    global sync_first_stage
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $sync_first_stage [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index < 0 || $index == $last} {
        return $chain
    }
    set cell [lindex $chain $index]
    lreplace [linsert $chain end $cell] $index $index
}

# Report chain lengths and ends
proc write_chain_report {file chains first} {
    set stream [open $file w]
    set index $first
    foreach chain $chains {
        puts $stream "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
        incr index
    }
    close $stream
}
