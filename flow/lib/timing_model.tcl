# ----------------------------------------------------------------------------
# timing_model.tcl : Liberty timing model of the block at one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(BLOCK_SETUP)
source $::env(BACKEND_SETUP)
set_thread_count $::env(NUM_THREADS)

# One corner a session. With both loaded, the fast model takes the slow
# clock-to-output.
set corner [string toupper $::env(VIEW_CORNER)]
foreach lib [concat [cell_libs $corner $place_vts] $macro_libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The control clock is generated inside the block, on the clock gate's output,
# and the model gives arcs only to clocks on its ports. With the generated
# clocks removed, clk_core reaches the control registers and clk_ctrl_out
# through the same gate, so the register bus and irq get their arcs from
# clk_core with the control clock's latency.
delete_generated_clock [get_clocks {clk_ctrl_out clk_ctrl}]

write_timing_model -library_name ${design_name}_[string tolower $corner] -cell_name $design_name \
  $::env(VIEW_OUTPUT)

# ============================================================================
# Derates
# ============================================================================
# write_timing_model sets the derates aside while it writes, so the block's
# derated less its underated figure at every port goes to timing_model_fix.py,
# which corrects the tables. Each input is launched at time 0 with no clock
# latency, as in the model, and reconvergence pessimism is left out for the
# same reason. A setup or hold figure moves by the fall in the port's slack,
# and an output's delay by the rise in its latest arrival.
set_input_delay 0 -clock clk_core -source_latency_included -network_latency_included [all_inputs -no_clocks]
set sta_crpr_enabled 0

proc port_figures {} {
  set figures [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set figures [get_full_name $port] $side $edge [get_property $port slack_${side}_$edge]
      }
    }
  }
  foreach port [all_outputs] {
    set pin [sta::find_pin [get_full_name $port]]
    foreach edge {rise fall} {
      dict set figures [get_full_name $port] arrival $edge [get_property $pin arrival_max_$edge]
    }
  }
  return $figures
}

proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

set derated [port_figures]
unset_timing_derate
set underated [port_figures]

# A port without a path has no figure ("-").
set handle [open $::env(VIEW_DERATES) w]
puts $handle "# $corner, derated less underated figures in ps"
dict for {port sides} $derated {
  dict for {side edges} $sides {
    dict for {edge value} $edges {
      set base [dict get $underated $port $side $edge]
      set figure -
      if {[finite $value] && [finite $base]} {
        set figure [format %.5f [expr {$side eq "arrival" ? $value - $base : $base - $value}]]
      }
      set kind [dict get {max setup min hold arrival delay} $side]
      puts $handle [format "%-5s %-24s %-4s %s" $kind $port $edge $figure]
    }
  }
}
close $handle
