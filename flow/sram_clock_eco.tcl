# The stage after the tree balances each SRAM clock with its capture registers on the placement estimate. On the
# routed wires of run 24 the candidate RAM's clock came 0.43 ns after the earliest of its capture registers at the
# slow corner, which its read path cannot give. On the extracted wires, delay buffers are taken out of each SRAM's
# clock chain while the clock stays later than the earliest capture register by more than half a buffer's delay. An
# earlier SRAM clock only eases the hold of its inputs, whose setup keeps over 4 ns. The lead is counted down by
# each buffer's delay, since a changed net has no extracted parasitics until it is routed again. A buffer that
# drives several SRAMs (run 24's candidate RAM shares its last one with u_ring2) moves all of them, so their chain
# is shortened only when each has that lead.
#
# The buffer that drives the SRAM pins stays, and those upstream of it are bypassed by hand: the resizer's buffer
# removal stopped the incremental global router with GRT-0703 on these chains, and so did moving an SRAM pin.
proc sram_clock_buffers {} {
  set lead [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set capture_pins {}
    foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
      lappend capture_pins [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin $capture_pins {get_property $pin arrival_max_rise}]]
    dict set lead $name/A_CLK [expr {[get_property [get_pins $name/A_CLK] arrival_max_rise] - $earliest}]
  }

  # each clock pin's net, driven by a delay buffer that loads only SRAM clock pins and diodes
  set chosen {}
  set done {}
  foreach clock_pin [dict keys $lead] {
    if {[lsearch $done $clock_pin] >= 0} {
      continue
    }
    set net [get_nets -of_objects [get_pins $clock_pin]]
    set loads {}
    set other_loads 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {[dict exists $lead [get_full_name $pin]]} {
        lappend loads [get_full_name $pin]
      } elseif {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
        incr other_loads
      }
    }
    lappend done {*}$loads
    set before [lmap pin $loads {dict get $lead $pin}]
    set last [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    if {$other_loads == 0 && [string match *delaybuf_* [get_full_name $last]]} {
      # upstream buffers that drive only the next one in the chain
      set net [get_nets -of_objects [get_pins [get_full_name $last]/A]]
      while {[llength [get_pins -of_objects $net -filter "direction==input"]] == 1} {
        set driver [get_pins -of_objects $net -filter "direction==output"]
        set buffer [get_cells -of_objects $driver]
        if {![string match *delaybuf_* [get_full_name $buffer]]} {
          break
        }
        set input [get_pins [get_full_name $buffer]/A]
        set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
        if {[tcl::mathfunc::min {*}[lmap pin $loads {dict get $lead $pin}]] <= $delay / 2.0} {
          break
        }
        lappend chosen [get_full_name $buffer]
        foreach pin $loads {
          dict set lead $pin [expr {[dict get $lead $pin] - $delay}]
        }
        set net [get_nets -of_objects $input]
      }
    }
    foreach pin $loads value $before {
      puts [format "sram_clock_eco: %s %+.3f ns from its earliest capture register, %+.3f ns after" $pin \
        $value [dict get $lead $pin]]
    }
  }
  return $chosen
}

# loads moved to the upstream net, then the buffer and its net deleted
proc remove_sram_clock_buffers {buffers} {
  set block [ord::get_db_block]
  foreach name $buffers {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  puts "sram_clock_eco: [llength $buffers] SRAM clock delay buffers removed"
}
