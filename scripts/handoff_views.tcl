# Netlist and LEF of a routed level for the hand-off, the LEF with antenna data on its signal pins
#
# openroad -no_init -exit scripts/handoff_views.tcl, with VIEWS_ODB, VIEWS_LEFS
# (the LEFs whose pin antenna data the level's cells take), VIEWS_NETLIST and
# VIEWS_LEF in the environment. VIEWS_ABSTRACT names an abstract LEF to annotate.
# Without it the session writes the level's abstract first.

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Netlist
# Antenna diodes stay in, so that the netlist pairs with the extracted SPEF,
# which names their pins. Fill, tap and other cells without a signal pin go.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# Abstract
if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT) ne ""} {
    set abstract $::env(VIEWS_ABSTRACT)
} else {
    set abstract $::env(VIEWS_LEF).abstract
    write_abstract_lef -bloat_occupied_layers $abstract
}

# Antenna data of the cells' pins
# gate and diff hold the largest figure that a LEF gives a pin, in um2.
set gate [dict create]
set diff [dict create]
foreach lef $::env(VIEWS_LEFS) {
    set file [open $lef]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set macro [lindex $words 1]
            }
            PIN {
                set pin [lindex $words 1]
            }
            ANTENNAGATEAREA -
            ANTENNADIFFAREA {
                set table [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
                set area [lindex $words 1]
                set key $macro/$pin
                if {![dict exists [set $table] $key] || [dict get [set $table] $key] < $area} {
                    dict set $table $key $area
                }
            }
        }
    }
    close $file
}
if {![dict size $gate]} {
    utl::error FLW 961 "handoff_views.tcl: no ANTENNAGATEAREA in $::env(VIEWS_LEFS)"
}

# Metal of a net on each layer, in um2
# Wire segments overlap by half a width at each bend, which the sum counts
# twice. That is a few percent on the short port nets, on the safe side.
proc net_metal {net dbu} {
    set areas [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                dict incr areas [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY]}]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr areas [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
            }
        }
    }
    return [dict map {layer area} $areas {expr {double($area) / $dbu / $dbu}}]
}

# Measure each signal port
# The gate area is that of every cell input on the port's net inside the
# level, and the diffusion area that of every driver and antenna diode on it.
set antenna [dict create]
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set gate_area 0.0
    set diff_area 0.0
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        set known 0
        if {[dict exists $gate $key]} {
            set gate_area [expr {$gate_area + [dict get $gate $key]}]
            set known 1
        }
        if {[dict exists $diff $key]} {
            set diff_area [expr {$diff_area + [dict get $diff $key]}]
            set known 1
        }
        if {!$known} {
            lappend missing $key
        }
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict set antenna $name [list $layer $gate_area $diff_area [net_metal $net $dbu]]
}
if {[llength $missing]} {
    utl::error FLW 962 "handoff_views.tcl: no antenna data for [llength [lsort -unique $missing]] cell pins on port nets,\
        such as [lrange [lsort -unique $missing] 0 4]"
}

# Annotated LEF
# The lines follow the kit's SRAM abstracts: metal on each layer, the
# drivers' diffusion, then the gate area under OXIDE1, all on the pin's layer.
set input [open $abstract]
set output [open $::env(VIEWS_LEF) w]
set annotated 0
set pin ""
while {[gets $input line] >= 0} {
    puts $output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {$pin eq "" || ![dict exists $antenna $pin] || ![regexp {^\s*USE\s+SIGNAL} $line]} {
        continue
    }
    lassign [dict get $antenna $pin] layer gate_area diff_area metal
    foreach metal_layer [lsort [dict keys $metal]] {
        puts $output [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [dict get $metal $metal_layer] $metal_layer]
    }
    if {$diff_area > 0} {
        puts $output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff_area $layer]
    }
    if {$gate_area > 0} {
        puts $output "    ANTENNAMODEL OXIDE1 ;"
        puts $output [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate_area $layer]
    }
    incr annotated
    set pin ""
}
close $input
close $output
if {$annotated != [dict size $antenna]} {
    utl::error FLW 963 "handoff_views.tcl: annotated $annotated of [dict size $antenna] signal pins in $::env(VIEWS_LEF)"
}

# Read it back, so that a LEF that the tools can't parse fails here
read_lef -library $::env(VIEWS_LEF)
utl::info FLW 964 "handoff_views.tcl: $level netlist [file tail $::env(VIEWS_NETLIST)], LEF with antenna data on $annotated pins"
