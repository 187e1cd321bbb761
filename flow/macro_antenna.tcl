# Before global routing: the wire estimates in the sign-off extraction's terms for the repairs of this stage
# (flow/parasitics.tcl), then antenna diodes at the memories' edges.
source $::env(MAA_ROOT)/flow/parasitics.tcl

# Antenna diodes at the memories' edges
# The memories' abstracts carry no antenna values, so check_antennas cannot judge a wire that ends on a memory input,
# nor one that a memory output drives into a gate: the gate inside the memory is unknown to it, and the memory's
# driver diffusion is reached only through upper metal. Each memory input gets an sg13g2_antennanp beside its pin,
# and each cell input that a memory output drives gets one beside its cell. The placer then legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  utl::error FLW 921 "sg13g2_antennanp is not in the library"
}
set ::maa_diodes 0

proc maa_add_diode {block diode net x y} {
  set name maa_macro_diode_$::maa_diodes
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::maa_diodes
}

set macro_inputs 0
set driven_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set type [[$term getMTerm] getIoType]
    if {$type eq "INPUT"} {
      set box [$term getBBox]
      maa_add_diode $block $diode $net [$box xMin] [$box yMin]
      incr macro_inputs
    } elseif {$type eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || [[$load getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
          continue
        }
        set box [[$load getInst] getBBox]
        maa_add_diode $block $diode $net [$box xMin] [$box yMin]
        incr driven_gates
      }
    }
  }
}
if {$::maa_diodes == 0} {
  utl::error FLW 922 "no memory pin found for antenna diodes"
}
puts "macro antennas: $::maa_diodes diodes, $macro_inputs at memory inputs, $driven_gates at gates driven by memories"
global_connect
detailed_placement
check_placement -verbose

# the timing repair of this stage, kept going past the tool's stop on DRT-9419 (flow/grt_repair.tcl)
source $::env(MAA_ROOT)/flow/grt_repair.tcl
