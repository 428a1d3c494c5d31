# Supply wires, vias and pins from M4 up, the partitions' and SRAMs' outlines and the
# standard cells' centres of a routed database, one line each, for the own estimate of
# the static drop (scripts/ir_estimate.py)
read_db $::env(IR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IR_OUT) w]
proc um {v} { global dbu; return [format %.4f [expr {$v / double($dbu)}]] }
set keep {M4 M5 M6 M7 M8 M9}
foreach netname {VDD VSS} {
  set net [$block findNet $netname]
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} {
        set tv [$box getTechVia]
        if {$tv ne "NULL"} {
          set lo [[$tv getBottomLayer] getName]; set hi [[$tv getTopLayer] getName]
          set cuts 0
          foreach b [$tv getBoxes] { if {[[$b getTechLayer] getType] eq "CUT"} { incr cuts } }
        } else {
          set bv [$box getBlockVia]
          set lo [[$bv getBottomLayer] getName]; set hi [[$bv getTopLayer] getName]
          set p [$bv getViaParams]
          set cuts [expr {[$p getNumCutRows] * [$p getNumCutCols]}]
        }
        if {[lsearch $keep $lo] < 0} continue
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $out "via $netname $lo $hi [um $cx] [um $cy] $cuts"
      } else {
        set l [[$box getTechLayer] getName]
        if {[lsearch $keep $l] < 0} continue
        puts $out "wire $netname $l [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
  foreach bt [$net getBTerms] { foreach bp [$bt getBPins] { foreach b [$bp getBoxes] {
    puts $out "pin $netname [[$b getTechLayer] getName] [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]"
  } } }
}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set bb [$inst getBBox]
  if {[$m isBlock]} {
    puts $out "block [$inst getName] [$m getName] [um [$bb xMin]] [um [$bb yMin]] [um [$bb xMax]] [um [$bb yMax]]"
  } elseif {[$m getType] eq "CORE"} {
    puts $out "cell [$inst getName] [um [expr {([$bb xMin]+[$bb xMax])/2}]] [um [expr {([$bb yMin]+[$bb yMax])/2}]]"
  }
}
close $out
puts "ir_grid: wrote $::env(IR_OUT)"
