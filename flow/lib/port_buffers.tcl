# PORT BUFFERS
# Every signal port but the clock meets one buffer of its own beside its pin.
# The flow buffers ports before global placement, when the scan inputs still
# feed nothing and the scan outputs hang on a tie cell, so the chains that
# the stitch joins to them later meet their pins directly.
proc port_buffers_insert {cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set others [lmap iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set iterm
    }]
    if {![llength $others]} continue

    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set port_net [get_nets [$net getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [get_pins -of_objects $port_net -filter "direction == input"]
    } else {
      set loads [get_ports [$bterm getName]]
    }
    set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $cell -net $port_net -load_pins $loads -location $location \
      -buffer_name $name -net_name $name
    puts "port buffers: [$bterm getName] at $location"
    incr inserted
  }
  puts "port buffers: $inserted inserted"
  return $inserted
}
