set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set block [ord::get_db_block]
set output [file rootname $::env(OUTPUT)]

# fill
# decap is left out here because cells added after detailed routing can break spacing to the wires
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# supplies
global_connect
set supply_pins 0
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_pins] <= 20} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 0} {
  error "supplies: $open_pins of $supply_pins supply pins are not on a net of their kind"
}
puts "supplies: $supply_pins pins on their nets"

write_db $::env(OUTPUT)
write_def $output.def

# simulation netlist without fill, decap and taps, which have no signal pins
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $output.v
