# Clock ECO: shorten the delay chain ahead of the code-limit registers
#
# Sourced by flow/common/eco.tcl (ECO_PRE_REPAIR) once the incremental global
# route has started, before repair. CLOCK_TRIM_BUFFERS (default 4) is the
# number of buffers to take out.
#
# The clock tree builder balances the ungated branches against the lanes'
# gated ones with chains of delay buffers, and overshoots: on the second ECO
# round's sign-off run, the code-limit registers were clocked at 3.10 ns
# (late, slow corner) while the decoder registers that they feed were
# clocked at 2.90 ns, and every one of the 89 setup misses (worst -0.357 ns)
# started at a code-limit register. All 342 code-limit registers, and the 14
# code-index registers behind them, hang below one chain of nine buffers of
# about 0.10 ns each that serves nothing else. Taking four out clocks these
# registers about 0.4 ns earlier, near the partition's earliest sinks (2.62
# ns), so that the partition's skew does not grow. Paths into them come from
# the settings' write-data register and have most of a cycle to spare; hold
# on the paths out of them is repaired after this step.
#
# The chain is found from the registers, not by name: the buffers that every
# code-limit register's clock passes, in which each drives only the next.

set trim_count 4
if {[info exists ::env(CLOCK_TRIM_BUFFERS)] && $::env(CLOCK_TRIM_BUFFERS) ne ""} {
    set trim_count $::env(CLOCK_TRIM_BUFFERS)
}
set trim_block [ord::get_db_block]

# Driving instances from a net up to the clock port, nearest first
proc clock_trim_ancestors {net} {
    set found {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend found $inst
        set input ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    return $found
}

# Ancestors that all code-limit registers share
set trim_registers 0
set trim_common {}
foreach inst [$trim_block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_config\.g_code\[[0-9]+\]\.limit_word\[[0-9]+\]} $name]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
        utl::error FLW 980 "clock_trim.tcl: $name has no CLK pin"
    }
    set ancestors [clock_trim_ancestors [$clock_iterm getNet]]
    if {$trim_registers == 0} {
        set trim_common $ancestors
    } else {
        set trim_common [lmap inst $trim_common {
            expr {[lsearch -exact $ancestors $inst] >= 0 ? $inst : [continue]}
        }]
    }
    incr trim_registers
}
if {$trim_registers != 342} {
    utl::error FLW 981 "clock_trim.tcl: found $trim_registers code-limit registers, expected 342"
}

# The longest run of plain buffers among them, each driving only the next.
# The buffer below the run, which fans out to the branches, stays.
set chain {}
set run {}
foreach inst $trim_common {
    set master [[$inst getMaster] getName]
    set output [$inst findITerm X]
    set single 0
    if {[string match sg13g2_buf_* $master] && $output ne "NULL"} {
        set loads [lmap iterm [[$output getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        set single [expr {[llength $loads] == 1 && [llength [[$output getNet] getBTerms]] == 0}]
    }
    if {$single} {
        lappend run $inst
    } else {
        set run {}
    }
    if {[llength $run] > [llength $chain]} {
        set chain $run
    }
}
utl::info FLW 982 "clock_trim.tcl: $trim_registers code-limit registers share a chain of [llength $chain] buffers: [lmap inst $chain {$inst getName}]"
if {[llength $chain] < $trim_count + 1} {
    utl::error FLW 983 "clock_trim.tcl: the chain has [llength $chain] buffers, too few to take out $trim_count"
}

# Take out the buffers nearest the root, keeping the one that drives the
# branch below. Each buffer's load moves to its input net.
set trim_removed {}
foreach inst [lrange [lreverse $chain] 0 [expr {$trim_count - 1}]] {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output_net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    lappend trim_removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    if {[$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
    }
}
utl::info FLW 984 "clock_trim.tcl: took out $trim_removed"
