source flow/partition/settings.tcl
set stage_in scan
source flow/common/open.tcl

# FIRST PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# PORT REGISTERS AT THEIR PINS
# Every signal pin is registered inside, and the register stands in the
# southern band next to its pin, so that the port budgets hold whatever the
# placer does inside. A register is found from its port through buffers and
# inverters; ports that reach logic first are left where they are.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_registers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [lsearch -exact $port_register_skip [regsub {\[.*} [$port getName] {}]] >= 0} {
    continue
  }
  set pin_x [lindex [$port getFirstPinLocation] 1]
  set nets [list $net]
  for {set stage 0} {$stage < 4 && [llength $nets] > 0} {incr stage} {
    set next_nets {}
    foreach stage_net $nets {
      foreach iterm [$stage_net getITerms] {
        if {[$port getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          set width [[$inst getMaster] getWidth]
          set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
          $inst setLocation $x [$core yMin]
          incr port_registers
        } elseif {[regexp {^(BUF|INV)} $master]} {
          foreach other [$inst getITerms] {
            if {([$port getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next_nets [$other getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
}
puts "place: $port_registers port registers moved to their pins"

# SPARE CELLS
# Placed ahead of stitching, so that the spare flops join the chains.
if {$spare_share > 0} {
  source flow/common/spare_cells.tcl
}
detailed_placement -max_displacement $detail_max_displacement

# CHAINS BY LOCATION
source flow/common/scan_stitch.tcl

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $detail_max_displacement

set stage_out place
source flow/common/save.tcl

source flow/common/timing.tcl
source flow/common/checks.tcl
