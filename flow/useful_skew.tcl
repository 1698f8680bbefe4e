# USEFUL SKEW
# A register whose data input misses setup gets a delay cell in front of its clock pin, where the
# paths that it launches have the setup slack to give and its inputs the hold slack. On the final
# revision's routed layout of run r20 (sign-off's parasitics), every one of the 44 register inputs
# under +0.05 ns had at least 1.8 ns of setup slack on its output and 0.3 ns of hold slack on its
# inputs: the fanout unit's issue registers, for one, were clocked 0.65 ns before the registers that
# feed them, across paths that placement had spread over 1.5 mm. Registers on a port's path keep
# their clock, so the port budgets stay as the sign-off measures them. The cells are tried from the
# shortest delay up; a cell that leaves the register's output paths under the setup margin or any
# its data input under the hold margin is taken out again, and the register keeps the last cell that
# passed. Registers are taken in name order. A probe on that layout took the fanout unit's
# out_x0[17] from -0.577 to -0.035 ns with sg13g2_dlygate4sd3_1, its output paths from 6.59 to
# 6.01 ns and the hold slack at its D input from 0.327 to 0.122 ns.

# Setup and hold at the data input D, and the worst setup slack of the paths that the register
# launches. The scan inputs are left to the hold repair that follows: their shift paths have setup
# slack to spare, and the functional mode holds the scan enable.
proc skew_pin_slacks { inst } {
  set d [get_pins [[$inst findITerm D] getName]]
  set q [get_pins [[$inst findITerm Q] getName]]
  return [list [get_property $d slack_max] [get_property $q slack_max] [get_property $d slack_min]]
}

# Registers on a port's path, by instance name: those whose data inputs an input port reaches, and
# those that reach an output port. The scan enable reaches every scan flop's SCE, and the sign-off's
# functional mode holds it at 0: it is left out of the inputs.
proc skew_port_registers { } {
  set names [dict create]
  set inputs [lmap port [all_inputs -no_clocks] { expr { [get_full_name $port] eq "scan_en" ? [continue] : $port } }]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if { [sta::Pin_is_top_level_port $pin] } {
      continue
    }
    dict set names [get_full_name [sta::Pin_instance $pin]] 1
  }
  return $names
}

proc skew_remove { cell clock_net } {
  set net [[$cell findITerm X] getNet]
  set load [lindex [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [continue] : $iterm } }] 0]
  $load disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $load connect $clock_net
}

# target: setup slack sought at the data inputs; out_margin and hold_margin: what the register's
# output paths and inputs must keep. Returns the number of registers that got a cell.
proc useful_skew { target out_margin hold_margin prefix } {
  set block [ord::get_db_block]
  set cells { sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 }
  set port_registers [skew_port_registers]
  set names {}
  foreach pin [all_registers -data_pins] {
    if { [get_property $pin slack_max] < $target && ![sta::Pin_is_top_level_port $pin] } {
      lappend names [[[sta::sta_to_db_pin $pin] getInst] getName]
    }
  }
  set skewed 0
  set index 0
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || [$inst findITerm Q] eq "NULL"
         || [$inst findITerm D] eq "NULL" || [[$inst findITerm D] getNet] eq "NULL" } {
      continue
    }
    lassign [skew_pin_slacks $inst] setup out hold
    if { $setup >= $target } {
      continue
    }
    if { [dict exists $port_registers [get_full_name [get_cells [$inst getName]]]] } {
      utl::info FLW 59 "Useful skew: $name is on a port's path and keeps its clock"
      continue
    }
    set clock_net [$clock_iterm getNet]
    set cell_name ${prefix}_skew_$index
    set net_name ${prefix}_skew_net_$index
    incr index
    set kept ""
    foreach master $cells {
      if { $kept eq "" } {
        insert_buffer -buffer_cell $master -load_pins [get_pins [$clock_iterm getName]] \
          -buffer_name $cell_name -net_name $net_name
        set cell [[[$clock_iterm getNet] getFirstOutput] getInst]
      } else {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
      lassign [skew_pin_slacks $inst] new_setup new_out new_hold
      if { $new_out < $out_margin || $new_hold < $hold_margin } {
        if { $kept eq "" } {
          skew_remove $cell $clock_net
        } else {
          $cell swapMaster [[ord::get_db] findMaster $kept]
        }
        break
      }
      set kept $master
      set result [list $new_setup $new_out $new_hold]
      if { $new_setup >= $target } {
        break
      }
    }
    if { $kept eq "" } {
      utl::info FLW 60 [format "Useful skew: %s keeps its clock (setup %.3f, output %.3f, hold %.3f ns)" \
        $name $setup $out $hold]
      continue
    }
    incr skewed
    lassign $result new_setup new_out new_hold
    utl::info FLW 61 [format "Useful skew: %s behind %s %s, setup %.3f to %.3f, output %.3f to %.3f, hold %.3f to %.3f ns" \
      $name $kept [$cell getName] $setup $new_setup $out $new_out $hold $new_hold]
  }
  return $skewed
}
