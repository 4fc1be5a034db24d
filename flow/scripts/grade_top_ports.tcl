# Port registers beside their pins

# Fix the advance copies and free scan_en as in the release
source $::env(SCAN_PROCS_TCL)
source $::env(TOP_SCRIPTS)/top_resize.tcl

# The nearest legal site to a point, as the row and the site's x
proc grade_site {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      return [list $row [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]]
    }
  }
  return {}
}

# Put an instance on a row at x, in the row's orientation
proc grade_put {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# Cells between a port and its register: buffers and inverters, then the flop
proc grade_port_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
    set next NULL
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set next $iterm
          break
        }
      }
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set next $iterm
          break
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set inst [$next getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    set other [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
    set net [[$inst findITerm $other] getNet]
  }
  utl::error FLW 990 "No register within four cells of port [$bterm getName]"
}

# Registers that load the same net as a register's D, such as the clip
# compares' copies of the output words
proc grade_twins {register} {
  set twins {}
  set net [[$register findITerm D] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $register && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
        && [[$inst getMaster] isSequential]} {
      lappend twins $inst
    }
  }
  return $twins
}

set moved 0

# Place the tuning-word registers in the south strip above their pins
foreach bterm [$block getBTerms] {
  if {![string match {tune_in\[*\]} [$bterm getName]]} continue
  lassign [centre $bterm] pin_x pin_y
  set row_y [expr {[lindex $south_strip 1] + 135}]
  foreach inst [grade_port_cells $bterm] {
    set place [grade_site $block $pin_x $row_y]
    if {![llength $place]} {
      utl::error FLW 991 "No row in the south strip at [$bterm getName]"
    }
    grade_put $inst {*}$place
    set row_y [expr {$row_y + 270}]
    incr moved
  }
}

# Place the output registers, with their copies, in the east strip beside
# their pins, from the strip's east side inwards
foreach bterm [$block getBTerms] {
  if {![string match {sample_out*} [$bterm getName]]} continue
  lassign [centre $bterm] pin_x pin_y
  set cells [grade_port_cells $bterm]
  lappend cells {*}[grade_twins [lindex $cells end]]
  set x [expr {[lindex $east_strip_box 2] - 500}]
  foreach inst $cells {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    if {$x < [lindex $east_strip_box 0]} {
      utl::error FLW 992 "The cells of [$bterm getName] do not fit across the east strip"
    }
    set place [grade_site $block $x $pin_y]
    if {![llength $place]} {
      utl::error FLW 993 "No row in the east strip at [$bterm getName]"
    }
    grade_put $inst {*}$place
    incr moved
  }
}

utl::info FLW 994 "Placed $moved port cells beside their pins"
