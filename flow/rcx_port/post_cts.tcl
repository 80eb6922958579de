# ============================================================================
# post_cts.tcl  rcx_port gate feed trimmed, port budgets, then repair
# ============================================================================

set block       [ord::get_db_block]
set clock_net   [[$block findBTerm clk_dsp] getNet]

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Gate feed
# ----------------------------------------------------------------------------
# The tree builder treats the slot gates as macro sinks and feeds them from
# an H-tree at their flops' centroid, about 50 um west of the clock pin, two
# stages and 100 um of wire for gates that sit beside the pin. It also adds
# a split buffer ahead of the register tree. Both are undone here, so the
# gates and the register tree root hang on the pin net directly.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $clock_net
  }
}

set split [$block findInst clkbuf_regs_0_clk_dsp]
if {$split eq "NULL"} {
  utl::error FLW 911 "rcx_port: split buffer clkbuf_regs_0_clk_dsp not found after the tree"
}
set split_net [[$split findITerm Y] getNet]
foreach iterm [clock_loads $split_net] {
  $iterm disconnect
  $iterm connect $clock_net
}
odb::dbInst_destroy $split
odb::dbNet_destroy $split_net

# Gate feed buffers, now without loads, with their dummy loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [clock_loads $net]
    set real  [lsearch -all -inline -not -glob [lmap iterm $loads {[$iterm getInst] getName}] clkload*]
    if {[llength $real] == 0} {
      foreach iterm $loads {
        odb::dbInst_destroy [$iterm getInst]
      }
      puts "rcx_port gate feed buffer removed: [$inst getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# Port delays count from the mean register clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(RCX_PORT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
