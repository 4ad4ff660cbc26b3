# Port buffers: every signal port meets a buffer and nothing else
#
# mend_port_buffers puts a buffer back on each signal port that lost its own
# (the top's m_axi_arready met an AND2 directly after timing-driven global
# placement). An input's loads move behind a new buffer at the pin; an
# output's driver moves in front of one. A buffer or an inverter counts as the
# port's own. Clock ports, the ports that the constraints hold constant
# (given as constants), outputs driven by tie cells and unconnected ports are
# left alone.
#
# buffers_at_pins moves the buffers of the named output ports beside their
# pins, sizes them and holds them there. The lane's ring outputs leave on the
# east edge, while their registers sit near the south edge: the port buffers
# stood beside the registers and drove 135 um inside the lane and another
# 110 um outside it, and the top read up to 425 ps of slew at the lane pins.

proc port_buffer_master {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 801 "no cell $master_name for port buffers"
    }
    return $master
}

proc is_buffer_inst {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Point just inside the core next to a port's pin
proc port_point {bterm master} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set margin [ord::microns_to_dbu 0.5]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $margin, min($x, [$core xMax] - $margin - [$master getWidth]))}]
    set y [expr {max([$core yMin] + $margin, min($y, [$core yMax] - $margin - [$master getHeight]))}]
    return [list $x $y]
}

proc clock_port_names {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

proc mend_port_buffers {master_name constants} {
    set block [ord::get_db_block]
    set master [port_buffer_master $master_name]
    set clocks [clock_port_names]
    set mended {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clocks || $name in $constants} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        set tag [regsub -all {[^A-Za-z0-9_]} $name _]
        if {[$bterm getIoType] eq "INPUT"} {
            set logic {}
            foreach iterm $iterms {
                if {[$iterm isInputSignal] && ![is_buffer_inst [$iterm getInst]]} {
                    lappend logic $iterm
                }
            }
            if {[llength $logic] == 0} {
                continue
            }
            set buffer [odb::dbInst_create $block $master "port_in_$tag"]
            set inner [odb::dbNet_create $block "port_in_net_$tag"]
            foreach iterm $iterms {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $inner
                }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            set driver NULL
            foreach iterm $iterms {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL" || [is_buffer_inst [$driver getInst]]
                    || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set buffer [odb::dbInst_create $block $master "port_out_$tag"]
            set inner [odb::dbNet_create $block "port_out_net_$tag"]
            $driver disconnect
            $driver connect $inner
            foreach iterm $iterms {
                if {$iterm ne $driver && [$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $inner
                }
            }
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        } else {
            continue
        }
        $buffer setLocation {*}[port_point $bterm $master]
        $buffer setPlacementStatus PLACED
        lappend mended $name
    }
    utl::info FLW 802 "[llength $mended] ports given their buffer again: [join $mended { }]"
    return $mended
}

proc buffers_at_pins {patterns master_name} {
    set block [ord::get_db_block]
    set master [port_buffer_master $master_name]
    set moved 0
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set bterm [$block findBTerm [get_full_name $port]]
            if {[$bterm getIoType] ne "OUTPUT"} {
                utl::error FLW 803 "[$bterm getName] is not an output"
            }
            set driver NULL
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![is_buffer_inst $driver]} {
                utl::error FLW 804 "[$bterm getName] has no port buffer"
            }
            $driver swapMaster $master
            $driver setLocation {*}[port_point $bterm $master]
            $driver setPlacementStatus PLACED
            $driver setDoNotTouch 1
            incr moved
        }
    }
    utl::info FLW 805 "$moved port buffers moved beside their pins as $master_name and held"
    return $moved
}
