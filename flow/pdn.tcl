source $::env(FLOW_DIR)/common.tcl

load_stage floorplan
source $build/dfm/reserved_m7.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 straps lie centred over M6 straps at the same pitch and offset, so a
# VDD/VSS pair on M6 is spaced like the wide pair on M8 above it (1.6 um
# straps, 1.0 um apart). At a 10.8 um pitch the pointer files dropped 4.5%
# in the static estimate after placement; at 5.4 um the worst was 2.2%.
set strap_pitch 5.4
set strap_offset 2.0
set m6_width 0.288
set m8_width 1.6
set m8_spacing 1.0
set m6_spacing [expr {$m8_width + $m8_spacing - $m6_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The fakerams' supply pins are M4 bars across the macro. Over a macro, M5
# straps at 2.16 um replace the core's 5.4 um ones: the narrow pointer file
# otherwise met only one or two straps.
set ram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $ram_masters} {
    lappend ram_masters [$master getName]
  }
}
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# SUPPLY PINS
# pdngen pins every rail and strap end that meets the die edge as well. The
# block's supply pins are the M9 straps alone, so each pin is rebuilt from its
# M9 shapes.
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    if {[llength $straps] == 0} {
      error "pdn: no M9 pin for $net_name"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
  }
}

# M6 TO M8 STACKS
# pdngen's own vias between parallel M6 and M8 straps would fill M7 along the
# whole strap. Instead, single-cut V6/V7 stacks go on free M7 tracks only,
# one free track apart for V6 spacing, a few at each M9 crossing.
set stacks_per_crossing 4
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_pitch

proc layer_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}


set margin [ord::microns_to_dbu 0.1]
set stack_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6 [layer_boxes $net M6]
  set m8 [layer_boxes $net M8]
  set m9 [layer_boxes $net M9]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap $m8 {
    lassign $strap x1 y1 x2 y2
    foreach lower $m6 {
      lassign $lower lx1 ly1 lx2 ly2
      set y [expr {($ly1 + $ly2) / 2}]
      if {$y <= $y1 || $y >= $y2} {
        continue
      }
      set sx1 [expr {max($x1, $lx1)}]
      set sx2 [expr {min($x2, $lx2)}]
      foreach column $m9 {
        lassign $column cx1 - cx2 -
        set placed 0
        set track [expr {int(ceil(($cx1 + $margin - $m7_origin) / double($m7_pitch)))}]
        while {$placed < $stacks_per_crossing} {
          set x [expr {$m7_origin + $track * $m7_pitch}]
          if {$x > $cx2 - $margin} {
            break
          }
          if {$track % 4 != 3 && $x > $sx1 + $margin && $x < $sx2 - $margin} {
            odb::dbSBox_create $swire $via67 $x $y STRIPE
            odb::dbSBox_create $swire $via78 $x $y STRIPE
            incr placed
            incr stack_count
            incr track 2
          } else {
            incr track
          }
        }
      }
    }
  }
}
puts "pdn: $stack_count M6-M8 stacks on free M7 tracks"
if {$stack_count == 0} {
  error "pdn: no M6-M8 stack placed"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
