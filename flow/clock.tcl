# Clock tree helpers

# Clock arrival at a pin, midway between early and late, at one corner; empty where clk does not rise there
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc is_clock_gate {inst} {
    string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

# Registers that take a macro's read data, through at most a few gates
proc capture_registers {macro} {
    set found {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $seen $inst]} {
                    continue
                }
                dict set seen $inst 1
                if {[is_register $inst]} {
                    dict set found $inst 1
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    dict keys $found
}

# Tree nets above a register that carry clk ungated and upright, nearest the register first
proc upright_nets_above {register} {
    set net [[$register findITerm CLK] getNet]
    set path {}
    set inverted 0
    while {$net ne "NULL"} {
        lappend path [list $net $inverted]
        set driver [driver_of $net]
        if {[llength [$net getBTerms]] || $driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            set path {}
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {[is_inverter $inst]} {
            incr inverted
        } elseif {![is_buffer $inst]} {
            break
        }
        set net [[input_pin $inst] getNet]
    }
    set nets {}
    foreach step $path {
        lassign $step net below
        if {($inverted - $below) % 2 == 0} {
            lappend nets $net
        }
    }
    return $nets
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# Drive a macro's clock pins from a buffer on the latest tree net that reaches them at least lead ahead of
# the registers that take its read data, at the slow and the fast corner. Returns a line for the report.
proc hang_sram_clock {macro net lead} {
    set block [ord::get_db_block]
    set name [$net getName]
    set clock_pin [[lindex [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$net getITerms]] 0] getMTerm]
    set probe "[$macro getName]/[$clock_pin getName]"

    # Targets: the earliest capture register at each corner
    set registers [capture_registers $macro]
    if {![llength $registers]} {
        error "[$macro getName]: no register takes its read data"
    }
    set target {}
    foreach corner {slow fast} {
        set times [lmap register $registers {clock_arrival [$register getName]/CLK $corner}]
        dict set target $corner [tcl::mathfunc::min {*}$times]
    }

    # Candidate nets, nearest the registers first, with room for one more load
    set candidates {}
    foreach register $registers {
        foreach candidate [upright_nets_above $register] {
            if {$candidate ni $candidates} {
                lappend candidates $candidate
            }
        }
    }
    set candidates [lmap candidate $candidates {
        expr {[loads_of $candidate] < 8 ? $candidate : [continue]}
    }]

    # The buffer stands beside the clock pin, just outside the keep-out, in the band of the read registers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
    [$buffer findITerm X] connect $net
    set group [$block findGroup read_[string map {. _ \\ {} [ _ ] _} [$macro getName]]]
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
    lassign [[lindex [$net getITerms] 0] getAvgXY] - x y
    set box [$macro getBBox]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + [dbu 12] : [$box yMin] - [dbu 12]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Order the candidates by their arrival, latest first, and take the first that leads enough
    set timed {}
    foreach candidate $candidates {
        set pin [lindex [lmap iterm [$candidate getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0]
        set at [clock_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName] slow]
        if {$at ne ""} {
            lappend timed [list $at $candidate]
        }
    }
    set chosen ""
    foreach item [lsort -real -decreasing -index 0 $timed] {
        set candidate [lindex $item 1]
        [$buffer findITerm A] connect $candidate
        estimate_parasitics -placement
        set ok 1
        set arrivals {}
        foreach corner {slow fast} {
            set at [clock_arrival $probe $corner]
            lappend arrivals $corner $at
            if {$at eq "" || $at > [dict get $target $corner] - $lead} {
                set ok 0
            }
        }
        if {$ok} {
            set chosen $candidate
            break
        }
        [$buffer findITerm A] disconnect
    }
    if {$chosen eq ""} {
        error "[$macro getName]: no tree net reaches it $lead ns ahead of its [llength $registers] capture registers"
    }
    set_dont_touch [get_cells [$buffer getName]]
    format "%-40s from %-28s slow %.3f (registers %.3f)  fast %.3f (registers %.3f)" [$macro getName] [$chosen getName] \
        [dict get $arrivals slow] [dict get $target slow] [dict get $arrivals fast] [dict get $target fast]
}

# Earliest and latest register clock arrival at each corner
proc report_clock_spread {file} {
    set stream [open $file a]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        with_output_to_variable text {report_clock_latency -scenes $corner -include_internal_latency -digits 3}
        puts $stream "== clock latency at $corner"
        puts $stream [string trim $text]
    }
    close $stream
}
