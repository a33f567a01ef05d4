# Pin placement of edc_channel
# The flow sources this inside a procedure, so the names the procedures below
# share are global.
global die_y0 die_y1 core_x0 core_x1 slice clearance
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

# Slices
# 33 slices span the core: pins 0 to 15, the middle slice, pins 16 to 31. The
# power straps sit on the slice boundaries, so pins keep 0.3 um clear of them.
set slice [expr {($core_x1 - $core_x0) / 33.0}]
set clearance 0.3

proc slice_x0 {index} {
  return [expr {$::core_x0 + $index * $::slice}]
}

source [file dirname [info script]]/../pin_util.tcl

# South edge, one slice per PHY pin
for {set pin 0} {$pin < 32} {incr pin} {
  set slot [expr {$pin < 16 ? $pin : $pin + 1}]
  set names [concat \
    [bits phy_tap_data [expr {32 * $pin}] [expr {32 * $pin + 31}]] \
    [bits phy_tap_shadow [expr {8 * $pin}] [expr {8 * $pin + 7}]] \
    [bits phy_code [expr {14 * $pin}] [expr {14 * $pin + 13}]]]
  set x0 [expr {[slice_x0 $slot] + $clearance}]
  set x1 [expr {[slice_x0 [expr {$slot + 1}]] - $clearance}]
  place_row $names $x0 $x1 $die_y0
}

# South edge, middle slice with rck at the centre
set middle [expr {[slice_x0 16] + $slice / 2.0}]
place_pin -pin_name rck -layer M5 -location [list [track_x M5 $middle] $die_y0] \
  -force_to_die_boundary
set west [concat [bits phy_tap_edc 0 15] phy_tap_valid phy_tap_retry rck_rst_n]
set east [concat phy_alt_valid [bits phy_alt_offset 0 6] [bits phy_scan_bin 0 4]]
place_row $west [expr {[slice_x0 16] + $clearance}] [expr {$middle - 0.2}] $die_y0
place_row $east [expr {$middle + 0.2}] [expr {[slice_x0 17] - $clearance}] $die_y0

# North edge, clk_core side with clk_core at the centre
place_pin -pin_name clk_core -layer M5 \
  -location [list [track_x M5 $middle] $die_y1] -force_to_die_boundary
place_row {track_enable core_rst_n} [expr {[slice_x0 16] + $clearance}] \
  [expr {$middle - 0.2}] $die_y1
place_row {retry_issued retry_accepted} [expr {$middle + 0.2}] \
  [expr {[slice_x0 17] - $clearance}] $die_y1

# North pins share the slices' interiors, away from the straps.
proc place_north {names first_slot last_slot} {
  set slots [expr {$last_slot - $first_slot + 1}]
  set per_slot [expr {int(ceil(double([llength $names]) / $slots))}]
  set slot $first_slot
  for {set start 0} {$start < [llength $names]} {incr start $per_slot} {
    set group [lrange $names $start [expr {$start + $per_slot - 1}]]
    set x0 [expr {[slice_x0 $slot] + $::clearance}]
    set x1 [expr {[slice_x0 [expr {$slot + 1}]] - $::clearance}]
    place_row $group $x0 $x1 $::die_y1
    incr slot
  }
}

set north_west [concat \
  [bits scan_in 0 7] [bits stat_words 0 31] [bits cfg_window_length 0 15] \
  [bits cfg_hit_limit 0 15] [bits rec_data 0 26] rec_valid rec_ready]
set north_east [concat \
  retry_valid retry_ready [bits retry_sequence 0 7] [bits cfg_alt_offset 0 6] \
  [bits stat_flags 0 2] [bits stat_misses 0 31] scan_en [bits scan_out 0 7]]
place_north $north_west 0 15
place_north $north_east 17 32
