# Top timing repair after the clock tree, with LVT along advance

# Swap every buffer and inverter of the advance nets to LVT before the repair
# sizes them, so that the far tiles' clock-gate enables get the fastest drive
# that the level's SLVT share doesn't limit
set block [ord::get_db_block]
set swapped 0
set nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_input/advance_(south|north)} [$inst getName]]} {
    lappend nets [[$inst findITerm QN] getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)\w*_ASAP7_75t_(R|SL|L)$} $master -> kind flavour]} continue
    if {$flavour ne "L"} {
      set lvt [[ord::get_db] findMaster [regsub {_(R|SL)$} $master _L]]
      if {$lvt ne "NULL"} {
        $inst swapMaster $lvt
        incr swapped
      }
    }
    lappend nets [[$inst findITerm Y] getNet]
  }
}
utl::info FLW 998 "Swapped $swapped buffers and inverters of the advance nets to LVT"

source $::env(TOP_SCRIPTS)/top_cts_repair.tcl
