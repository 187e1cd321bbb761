# Power grid of maa

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 2.0 -pitch 60.48 -offset 28.0
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grids
# A macro's VDD! straps reach only a band at its pin edge, while VDDARRAY! and VSS! cover the array. Strip macros keep
# their straps upright, so each gets Metal5 stripes at a 40 um pitch whose offset puts one pair inside the band.
# Turned macros have their straps lying, so the core's TopMetal1 stripes cross them, and one more TopMetal1 pair is
# added inside the band wherever no core pair falls into it. Their grids only add the via stacks down to Metal4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_pitch 75.6
set core_offset 13.6
set pair 6.4
set strap_pitch 40.0
set band_inset 6.0
set added {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set height [expr {[$master getHeight] / double($dbu)}]
  set band 0.0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
      set top [expr {[$box yMax] / double($dbu)}]
      if {$top < $height - 1.0} {
        set band [expr {max($band, $top)}]
      }
    }
  }

  # The grid takes a regular expression, in which every bracket, backslash and dot of the name matches any character.
  regsub -all {[^A-Za-z0-9_]} [$inst getName] . pattern
  set grid macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  define_pdn_grid -macro -name $grid -instances [list ^$pattern\$] -grid_over_boundary -voltage_domains CORE \
    -halo {10 10 10 10}

  set orient [$inst getOrient]
  set x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
  switch $orient {
    R0 - MX {
      set band_start [expr {$orient eq "R0" ? 0.0 : $height - $band}]
      set offset [expr {fmod($band_start + $band_inset, $strap_pitch)}]
      add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch $strap_pitch -offset $offset
      add_pdn_connect -grid $grid -layers {Metal4 Metal5}
      add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
      puts [format "pdn: %-36s %-4s Metal5 pairs from %.2f um, band %.2f um" [$inst getName] $orient $offset $band]
    }
    R90 - R270 {
      set band_low [expr {$orient eq "R270" ? $x0 : $x0 + $height - $band}]
      set band_high [expr {$band_low + $band}]
      set first [expr {ceil(($band_low - $core_x0 - $core_offset) / $core_pitch)}]
      set core_pair [expr {$core_x0 + $core_offset + $first * $core_pitch}]
      if {$core_pair + $pair <= $band_high} {
        puts [format "pdn: %-36s %-4s core TopMetal1 pair at %.2f um in band %.2f-%.2f" [$inst getName] $orient \
          $core_pair $band_low $band_high]
      } else {
        set start [expr {$band_low + $band_inset}]
        if {$core_pair - $start < $pair + 2.0} {
          set start [expr {$core_pair - $core_pitch + $pair + 2.0}]
        }
        if {$start ni $added} {
          lappend added $start
          add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch $core_pitch \
            -offset [expr {$start - $core_x0}] -number_of_straps 1
        }
        puts [format "pdn: %-36s %-4s added TopMetal1 pair at %.2f um in band %.2f-%.2f" [$inst getName] $orient \
          $start $band_low $band_high]
      }
      add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
    }
    default {
      utl::error FLW 911 "[$inst getName] has orientation $orient, which the grid does not serve"
    }
  }
}
