# Hand-off views of the routed top at one corner

# Loaded together, the corners would give every view the slow corner's
# clock to output, which hides hold misses in the NIC.
set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} {
  error "handoff: one corner a session, not $corner"
}

set_thread_count $::env(FLOW_THREADS)

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set design [$block getName]

source $::env(FLOW_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extracted wires
# The kit has one set of extraction rules, so the three corners' SPEF files
# hold the same wires and differ by a few tenths of a percent at most.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
read_spef $::env(FLOW_SPEF)

# Constraints
# The port budgets count from the registers' mean clock arrival, which needs
# the wires first. OCC_TIMING_VIEWS drops the clock ports' driving cell,
# which the model writer would otherwise add to every arc.
set ::clock_tree_built 1
set ::env(OCC_TIMING_VIEWS) 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set slew [get_property $source slew_max]
    if {$slew > 0} {
      error "handoff: clock port [get_full_name $source] of $design still has a driver ($slew ps at the pin) with OCC_TIMING_VIEWS set"
    }
  }
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(FLOW_VIEW)

# Abstract and netlist, once per revision
# The grid's own supply pins are stubs at the die's edge, while the NIC feeds
# the block from bumps over its M9 straps, so every M9 strap becomes a pin
# shape of its net in the abstract.
if {[info exists ::env(FLOW_ABSTRACT)]} {
  set strap_layer [[[ord::get_db] getTech] findLayer M9]
  foreach supply {VDD VSS} {
    set pin [odb::dbBPin_create [$block findBTerm $supply]]
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          odb::dbBox_create $pin $strap_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
      }
    }
    $pin setPlacementStatus FIRM
  }
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACT)
}
if {[info exists ::env(FLOW_VERILOG)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_VERILOG)
}
puts "handoff: $design at $corner, [llength [get_cells *]] instances"
