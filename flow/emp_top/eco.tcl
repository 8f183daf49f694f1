# ==============================================================================
# eco.tcl
# Timing ECO on the routed top database
# ==============================================================================

source flow/common/setup.tcl
source flow/emp_top/clock_tree.tcl
source flow/emp_slice/route_report.tcl
set ::clock_tree_built 1

# Clock nets on M5 to M7, as at global route
set clock_layers(emp_top) M5-M7

# A second round can start from the first's database, timed on its
# extraction (ECO_FROM and ECO_STAGE)
set from  [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
read_db $build/$from.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The routed database is extracted as sign-off extracts it, in a session of
# its own (flow/emp_slice/extract.tcl), because extraction drops the router's
# patches. The SPEF is read before the SDC, so that the SDC picks its
# reference register on real wires, and again after it for the SDC's loads.
proc annotate {} {
  global build corners from
  foreach corner $corners {
    read_spef -corner $corner $build/$from.spef
  }
}
annotate
read_constraints
annotate
report_routed_stage ${stage}_before

set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# On the extraction, the slice pins are brought to the latest of them and
# the core sinks to the slice registers, by whole delay links. The global
# route stage aims the core at the slice registers through a correction
# that run r12 gave, and each round removes what is left of it.
source flow/emp_top/route_clock.tcl
puts [format "eco: slice pins %s" [join [lmap {s a} [slice_pin_arrivals] {format "%s %.1f" $s $a}] ", "]]
clock_report clk routed
clock_report mgmt_clk routed
# The slice pins come out of each global route tens of picoseconds apart:
# in run r14 the same trunk read 286 to 292 ps on one route and 250 to
# 296 ps on the next, as congestion moved its wires. Each pin gets whole
# delay links between its buffer and the slice, on the extraction, so that
# it lies within half a link of the latest pin without links. The links go
# below the pin buffer so that the trunk keeps its wires: in run r15 the
# first round put them ahead of the buffer, the router laid the trunk's
# east end again on the signal layers, and slice 2's pin went from 258.9 to
# 331.9 ps with two links. A link adds about 24.6 ps.
#
# A pin's links are counted back out before the latest is found, and links
# that are no longer needed are taken off. In run r16 the second round's
# extraction put slice 3, with two links from the first round, at 283.9 ps
# and the other three at 258.2 to 260.1 ps, and links that could only be
# added brought all four, and then the core, up to 284 ps.
proc slice_links {slice} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clkdelay_slicepin_${slice}_(\\d+)\$" [$inst getName] -> index]} { lappend links [list $index $inst] }
  }
  return [lmap link [lsort -integer -index 0 $links] {lindex $link 1}]
}

proc align_slice_pins {delay_buffer step} {
  set block [ord::get_db_block]
  set arrivals [slice_pin_arrivals]
  set bases {}
  dict for {slice arrival} $arrivals {
    dict set bases $slice [expr {$arrival - [llength [slice_links $slice]] * $step}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $bases]]
  dict for {slice arrival} $arrivals {
    set had [llength [slice_links $slice]]
    set links [expr {round(($latest - [dict get $bases $slice]) / $step)}]
    set pin [[$block findInst $slice] findITerm clk]
    lassign [[$block findInst clkbuf_slicepin_$slice] getLocation] x y
    for {set count $had} {$count < $links} {incr count} {
      set net [$pin getNet]
      set index 0
      while {[$block findInst clkdelay_slicepin_${slice}_$index] ne "NULL"} { incr index }
      set name clkdelay_slicepin_${slice}_$index
      set delayed [clock_net ${name}_net]
      $pin disconnect
      $pin connect $delayed
      clock_cell $name $delay_buffer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $net $delayed
    }
    # The net that takes over the pin loses its wires, so that it is routed
    # to the pin again
    for {set count $had} {$count > $links} {incr count -1} {
      set link [lindex [slice_links $slice] end]
      set input [[$link findITerm A] getNet]
      remove_clock_buffer $link
      if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    }
    puts [format "clock: slice pin of %s at %.1f ps, %.1f ps without its %d links, now %d links below its buffer" \
      $slice $arrival [dict get $bases $slice] $had $links]
  }
  clear_clock_sources
}

# Late leaves on the extraction: a leaf whose sinks come later than the
# mean of the free-running sinks (those behind no clock gate) by more than
# the limit loses the delay link right ahead of it, and the net that takes
# the leaf over loses its wires, so that it is routed to the leaf again.
# The tree step adds such links to leaves that the placement estimate puts
# early, and the branch step puts gated branches on the window on that
# estimate; nothing took links off when the routes put a branch late. On
# the extraction of run emp_top r26's detailed route every gated branch
# came after the free sinks (494.4 ps): the lanes' request branches by 10
# to 55 ps and the core control's two by 35 and 40 ps, and the latest,
# u_lane_p0_s2's at 548.9 ps, sat behind a link of 24.6 ps. In the final
# extraction of run r25 the flops behind u_lane_p1_s1's request gate kept
# two links (36 ps) and ended at 571.2 ps, 74 ps after the register mean,
# which broke the flat run's insertion and skew limits. A link's input net
# is the gated branch's own, a few microns long. Only the rounds before the
# last take links off, so that a later round times the change on wires.
proc trim_late_leaves {limit} {
  set block [ord::get_db_block]
  set reference [lindex [dict get [branch_means] free] 0]
  set removed 0
  dict for {name mean} [leaf_means clk] {
    set offset [expr {$mean - $reference}]
    if {$offset <= $limit} continue
    set inst [$block findInst $name]
    if {[delay_depth $inst] == 0} continue
    set link [[clock_driver [clock_input $inst]] getInst]
    set input [[$link findITerm A] getNet]
    puts [format "clock: leaf %s at %.1f ps, %.1f ps after the free sinks, link %s taken off" \
      $name $mean $offset [$link getName]]
    remove_clock_buffer $link
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    incr removed
  }
  clear_clock_sources
  puts [format "clock: %d late leaves lost a link on the extraction (free sinks at %.1f ps)" $removed $reference]
  return $removed
}

# The last round changes no link. In the continuation of run r23 after
# check r05, the third round's extraction put slice 0 at 261.6 ps with the
# link that the second round had added, 237.6 ps less the link's nominal
# 24 ps, against 246.9 ps for the latest pin without links: 0.39 of a
# link, so the link came off and slice 0's clock came 28 ps earlier. Every
# write-bus path into slice 0 started the round's repair at down to
# -32.5 ps, and the +8.0 ps that the repair reached read -4.0 ps on the
# round's own extraction (check r06). A link put on or taken off moves
# every path into its slice by 25 to 29 ps, which only a later round times
# on wires.
set ::slice_view_latency [view_clock_latency $views/emp_slice_slow.lib]
if {$stage eq "eco3"} {
  puts "clock: the last round keeps the links of the round before"
} else {
  leaf_spread clk extracted
  branch_report extracted
  trim_late_leaves 30.0
  align_slice_pins BUFx4_ASAP7_75t_L 24.0
  align_core_to_slices clkdelay_core BUFx4_ASAP7_75t_L 24.0
}

# ------------------------------------------------------------------------------
# Input ports
# ------------------------------------------------------------------------------
# Inputs that reach logic, a slice pin or a flop's reset with no buffer
# between (rst_n, mgmt_rst_n, the scan inputs of the last slice chain) get
# one beside their pin, which then drives all of the port's loads
proc buffer_inputs {master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [$net getITerms]
    set direct 0
    foreach iterm $loads {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {!$direct} continue
    set name input_[regsub -all {[][]} [$bterm getName] _]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  return $count
}
puts "eco: [buffer_inputs BUFx4_ASAP7_75t_L] input ports buffered"

# ------------------------------------------------------------------------------
# Clock pins with slow edges
# ------------------------------------------------------------------------------
# A few leaves run long on M2 and M3 to sinks far from their buffer: in run
# emp_top r12, 12 management flops 77 um away saw a 103 ps edge at TT, where
# 60 ps is allowed. The slow sinks of each such leaf are moved to a buffer of
# their own, placed at their centre. The limit is read at the slow corner,
# where these wire-bound edges come out about a quarter slower than at TT.
#
# The slow sinks of a leaf are grouped by a 25 um grid, each group on a new
# buffer below the leaf, placed at its centre. In run r15 one buffer took
# all the slow sinks of a leaf, and the next round split sinks of that
# buffer again: each round added a stage, and the latest flops came to
# 670.7 ps. A copy of the leaf buffer fed from the leaf's input net keeps
# the stage count, but placed at a distant group it lengthens that upper
# net: as a fourth round on run r16 it put the latest flops at 584.8 ps and
# hold at -11.9 ps at SS, where a buffer below the leaf for each group gave
# 551.3 ps and +17.5 ps. The copies passed every clock slew item at
# sign-off, and the buffers below the leaf were not signed off.
proc split_slow_sinks {limit master} {
  set block [ord::get_db_block]
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - sink_x sink_y
    dict lappend slow [list [[$iterm getNet] getName] [expr {$sink_x / 25000}] [expr {$sink_y / 25000}]] $iterm
  }
  set count 0
  dict for {group sinks} $slow {
    set name [lindex $group 0]
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] - sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set x [expr {$x / [llength $sinks] / 1000.0}]
    set y [expr {$y / [llength $sinks] / 1000.0}]
    set buffer [expr {$::stage eq "eco" ? "clkbuf_split" : "clkbuf_split_$::stage"}]_$count
    set output [clock_net ${buffer}_net]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    clock_cell $buffer $master $x $y [$block findNet $name] $output
    puts [format "eco: %d slow clock pins of %s moved to %s" [llength $sinks] $name $buffer]
    incr count
  }
  clear_clock_sources
  return $count
}
split_slow_sinks 65.0 BUFx6f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Nets with slow edges on the extraction
# ------------------------------------------------------------------------------
# The resizer times the nets that it changes with no wire at all (EST-0027),
# so a buffer it adds on a long net looks sound until the net is routed. In
# run r13 two such nets stayed over the limit through the second and third
# rounds. Every net with a load over the limit less the margin on the
# extraction gets a buffer halfway between its driver and its slow loads,
# which then drives them.
proc split_slow_nets {limit master} {
  set block [ord::get_db_block]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set slow {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {name loads} $slow {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] - x y
    set load_x 0
    set load_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - px py
      set load_x [expr {$load_x + $px}]
      set load_y [expr {$load_y + $py}]
    }
    set x [expr {round(($x + $load_x / [llength $loads]) / 2.0)}]
    set y [expr {round(($y + $load_y / [llength $loads]) / 2.0)}]
    set buffer split_${::stage}_$count
    set output [odb::dbNet_create $block ${buffer}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "eco: [llength $loads] slow loads of $name moved to $buffer"
    incr count
  }
  return $count
}
# The first round's repair bounds every wire to 100 um, which covers the
# slow nets of the routed database: in run r15 the split ran there too, on
# 739 nets ahead of 2,518 repair buffers, and the round routed 7,018 nets
# again, against 3,718 in run r13's first round.
if {$stage ne "eco"} {
  puts "eco: [split_slow_nets 288 BUFx4f_ASAP7_75t_L] slow nets split"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The slice views give their input pins no slew limit, so the resizer left
# the write-data nets that run to all four slices unbuffered: 75 fF and a
# 958 ps edge at the far slice's pin, which flat timing of run r12 showed as
# -103 ps of setup inside the slice. The cells' own 320 ps is set on the
# whole design.
set_max_transition 320 [current_design]

# Nets that are routed again come out longer than the resizer's estimate: in
# run emp_top r12, 60 pins ended up to 14% over the slew limit after the
# ECO's own reroute. Slew is repaired with a margin, and hold with one that
# covers the reroute: in run r16 the third round repaired a scan-stitch path
# to +8 ps at FF on its extraction, and its reroute took 11 ps of it (-3.0 ps
# at sign-off), so the margin is 15 ps, not 8. Only the last round takes
# 15 ps: in runs r17 and r18 the first round at 15 ps put in 2,481 hold
# buffers, and the next extraction read setup 70 to 130 ps worse; the
# rounds before the last keep 8 ps, and the last one's reroute is the only
# one that no later round repairs.
#
# The margin alone did not cover a detour on M2. In run r13 two nets that
# the second round buffered (108 and 154 um apart) were routed on M2 with
# detours of up to 35 um, and reached 0.322 ns against 0.32. The first round
# leaves no segment longer than 100 um. A later round repairs only what its
# extraction shows: on the second round's extraction of run r13, the bound
# would have split 2,060 nets, where 34 were over the limit less the margin.
if {$stage eq "eco"} {
  repair_design -slew_margin 15 -cap_margin 10 -max_wire_length 100
} else {
  repair_design -slew_margin 15 -cap_margin 10
}
#
# The registers that drive the write bus and the lanes into the slices are
# scan flops, and every scan flop is dont_use for synthesis and placement,
# so that each keeps the drive of the flop it replaced. The setup repair
# could then only size the cells after such a flop, and no buffer went on
# its output (RSZ-0075 on each QN). In the continuation of run r23 after
# check r05, the third round stopped at -3.3 ps on u_slice0/wr_data[83]
# behind an SDFHx1 that drove 18.4 fF at a 235 ps edge, and the final
# stage read -8.3 ps. The setup repair may size placed scan flops up to
# SDFHx2 to x4 (same pins, one to six sites wider); on the same input the
# round repaired to +2.6 ps with 21 flops resized (check r06).
#
# The last round's reroute took 5.0 ps from that path (-3.3 ps after the
# repair, -8.3 ps at the final stage), and no round repairs after it, so
# the last round asks 8 ps of setup; the rounds before keep 2 ps, since the
# next round reads their extraction. On the same input an 8 ps margin
# resized 57 cells (30 of them scan flops) to +8.0 ps (check r06).
#
# With the links kept, the same input repaired to +8.1 ps and the final
# stage read -1.0 ps on u_slice3/wr_data[137]: the reroute of the hold
# buffers' neighbourhood took 9.1 ps from that path (5.0 ps on the launch
# clock's leaf buffer, 4.3 ps on two rerouted wires), more than the 8 ps
# asked (check r06). The last round asks 15 ps; on that input it repaired
# to +15.1 ps with 25 cells resized. That run's final stage was lost with
# its machine, so the release run is the first to read it.
set scan_sizes {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
unset_dont_use $scan_sizes
repair_timing -setup -setup_margin [expr {$stage eq "eco3" ? 15 : 2}]
set_dont_use $scan_sizes
repair_timing -hold -hold_margin [expr {$stage eq "eco3" ? 15 : 8}]
puts "eco: after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Unchanged cells are locked through legalization, so that only new and
# resized cells move. New cells keep a site clear on each side: in the slice,
# a new buffer abutted to a routed flop left its SE pin without access
# (DRT-1231).
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $locations [$inst getName]]} { lappend added [$inst getName] }
}
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name] &&
      [lindex [dict get $locations $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, moved or resized cell are removed, so that
# the router connects them afresh
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] &&
      [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# The wires next to them go as well. In the release run of commit 1ca78f4
# the first round stopped three times on a scan pin without access
# (DRT-1231), each time on another flop of the lane registers beside the
# round's new hold buffers, and each time routing the nets within a micron
# of the named flop again let it pass (flow/common/eco_access.tcl); one pin
# came up per attempt, so three attempts were not enough. The same nets are
# now taken around every changed cell from the start: the signal nets of at
# most 16 pins on every cell within a micron of one, found through 5 um
# bins. Clock nets and larger nets are kept, as in eco_access.tcl.
proc eco_neighbour_nets {block changed margin bin} {
  set bins {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    for {set x [expr {[$b xMin] / $bin}]} {$x <= [$b xMax] / $bin} {incr x} {
      for {set y [expr {[$b yMin] / $bin}]} {$y <= [$b yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  set nets {}
  set seen {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} continue
        foreach other [dict get $bins $x,$y] {
          set key [$other getName]
          if {[dict exists $seen $key]} continue
          set b [$other getBBox]
          if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
          dict set seen $key 1
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 16} continue
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  puts "eco: [dict size $seen] cells within [expr {$margin / 1000.0}] um of [llength $changed] changed ones"
  return $nets
}
set before [dict size $touched]
dict for {name net} [eco_neighbour_nets $block $changed 1000 5000] {
  dict set touched $name $net
}
puts "eco: [expr {[dict size $touched] - $before}] nets next to changed cells added"
# One flop's SE pin lost its access point in the first attempt of runs r12
# and r13 alike (DRT-1231), so its nets are routed afresh from the start
source flow/common/eco_access.tcl
reroute_nets $touched [list {u_port3.u_reorder.done\[16\]$_SDFF_PP0_}]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $build/reports/eco_route_drc.rpt
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
global_connect
save_stage $stage
