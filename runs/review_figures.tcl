# Read strips, read data capture registers and SRAM read loads on run 28's DEFs: openroad -no_splash -threads 4 -exit runs/review_figures.tcl
source flow/settings.tcl
set out_file runs/28_review_figures.txt
set layouts {
  place build/packetizer/place/packetizer.def
  cts   build/packetizer/cts/packetizer.def
  route build/packetizer/route/packetizer.def
  eco   build/packetizer/eco/packetizer.def
  final build/packetizer/final/packetizer.def
  eco1  build/packetizer_eco1/final/packetizer.def
  eco2  build/packetizer_eco2/final/packetizer.def
}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
foreach {stage def} $layouts {
  if {![file exists $def]} { error "review_figures: $def is missing" }
}
foreach corner $corners {
  if {![file exists $build_dir/handoff/${design_top}_$corner.spef]} { error "review_figures: no hand-off SPEF for $corner" }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Cell kinds
proc cell_kind {master} {
  switch -regexp -- $master {
    {__tap} { return tap }
    {__(lpflow_)?(fill|decap)} { return fill }
    {__diode} { return diode }
    {__(s?e?df|dl[xr])} { return register }
    {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)} { return buffer }
    default { return logic }
  }
}
set kinds {tap fill buffer diode register logic}

set lines {}
set notes {}
set span_lines {}
set capture_lines {}
foreach {stage def} $layouts {
  read_def $def
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # SRAM rows and array span
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    dict lappend banks [[$inst getBBox] yMax] $inst
  }
  set tops [lsort -integer [dict keys $banks]]
  if {[llength $tops] != 3 || [llength [concat {*}[dict values $banks]]] != 6} {
    error "review_figures: $def has not six $sram_master in three rows"
  }
  set span_west [tcl::mathfunc::min {*}[lmap inst [concat {*}[dict values $banks]] { [$inst getBBox] xMin }]]
  set span_east [tcl::mathfunc::max {*}[lmap inst [concat {*}[dict values $banks]] { [$inst getBBox] xMax }]]
  set span [expr {double($span_east - $span_west)}]

  # Strip rows
  # The lowest row above the top edge that reaches over a macro of the row;
  # the short channel rows beside the halo do not.
  set strip_of {}
  foreach top $tops bank {0 1 2} {
    set strip_y ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $top} continue
      set reaches 0
      foreach inst [dict get $banks $top] {
        if {[$box xMin] < [[$inst getBBox] xMax] && [$box xMax] > [[$inst getBBox] xMin]} { set reaches 1 }
      }
      if {$reaches && ($strip_y eq "" || [$box yMin] < $strip_y)} { set strip_y [$box yMin] }
    }
    if {$strip_y eq ""} { error "review_figures: no row above SRAM row $bank in $def" }
    set names {}
    set covered 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] != $strip_y} continue
      set overlap [expr {min([$box xMax], $span_east) - max([$box xMin], $span_west)}]
      if {$overlap <= 0} continue
      lappend names [$row getName]
      incr covered $overlap
    }
    dict set strip_of $strip_y $bank
    set strip($bank) [list [join $names +] $strip_y $top $covered]
    foreach kind $kinds { set count($bank,$kind) 0 }
    set width($bank) 0
    set fill_width($bank) 0
  }

  # Cells in the strips
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $strip_of [$box yMin]] || [[$inst getMaster] isBlock]} continue
    set overlap [expr {min([$box xMax], $span_east) - max([$box xMin], $span_west)}]
    if {$overlap <= 0} continue
    set bank [dict get $strip_of [$box yMin]]
    set kind [cell_kind [[$inst getMaster] getName]]
    incr count($bank,$kind)
    incr width($bank) $overlap
    if {$kind eq "fill"} { incr fill_width($bank) $overlap }
  }
  set bank_names [lmap top $tops { regsub {\.u_sram_.*} [string map {\\ {}} [[lindex [dict get $banks $top] 0] getName]] {} }]
  lappend span_lines [format "%-6s %8.2f %8.2f %8.2f   %-26s %s" $stage \
    [expr {$span_west / double($dbu)}] [expr {$span_east / double($dbu)}] [expr {$span / $dbu}] \
    [join [lmap top $tops { format %.2f [expr {$top / double($dbu)}] }] " "] [join $bank_names " "]]
  foreach bank {0 1 2} {
    lassign $strip($bank) names strip_y top covered
    if {$covered < $span} {
      lappend notes [format "%s strip %d: its row covers %.2f of the span's %.2f um" $stage $bank [expr {$covered / double($dbu)}] [expr {$span / $dbu}]]
    }
    lappend lines [format "%-6s  %5d  %-8s %7.2f  %8.2f  %7.3f  %12.3f  %4d  %4d  %7d  %6d  %9d  %5d" $stage $bank $names \
      [expr {$strip_y / double($dbu)}] [expr {($strip_y - $top) / double($dbu)}] \
      [expr {$width($bank) / $span}] [expr {($width($bank) - $fill_width($bank)) / $span}] \
      {*}[lmap kind $kinds { set count($bank,$kind) }]]
  }

  # Capture registers
  # Forward from each dout1 pin through buffers and inverters to the first
  # register D pin; diodes are passed over, any other load is counted.
  set captured {}
  set read_nets 0
  set other_loads 0
  foreach top $tops bank {0 1 2} {
    foreach macro [dict get $banks $top] {
      foreach iterm [$macro getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        incr read_nets
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
          set net [lindex $nets 0]
          set nets [lrange $nets 1 end]
          foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            set inst [$load getInst]
            switch [cell_kind [[$inst getMaster] getName]] {
              buffer {
                foreach output [$inst getITerms] {
                  if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
              }
              diode {}
              register {
                if {[[$load getMTerm] getName] ne "D"} { incr other_loads; continue }
                if {[dict exists $captured $inst] && [dict get $captured $inst] != $bank} {
                  error "review_figures: [$inst getName] captures read data of two banks in $def"
                }
                dict set captured $inst $bank
              }
              default { incr other_loads }
            }
          }
        }
      }
    }
  }
  if {$read_nets == 0 || [dict size $captured] == 0} { error "review_figures: no dout1 net or capture register in $def" }
  foreach bank {0 1 2} { foreach where {total own other east elsewhere} { set located($bank,$where) 0 } }
  dict for {inst bank} $captured {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $strip_of [$box yMin]] && $x >= $span_west && $x <= $span_east} {
      set where [expr {[dict get $strip_of [$box yMin]] == $bank ? "own" : "other"}]
    } elseif {$x > $span_east} {
      set where east
    } else {
      set where elsewhere
    }
    incr located($bank,total)
    incr located($bank,$where)
  }
  foreach bank {0 1 2} {
    lappend capture_lines [format "%-6s  %10d  %9d  %11d  %4d  %5d  %3d  %5d  %4d  %9d" $stage $read_nets [dict size $captured] $other_loads \
      $bank {*}[lmap where {total own other east elsewhere} { set located($bank,$where) }]]
  }
  if {$stage eq "final"} {
    set final_def $def
    set final_captured [lmap inst [dict keys $captured] { $inst getName }]
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
}

# Timing views of the final layout
foreach corner $corners { read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib }
read_liberty $sram_lib
read_def $final_def
foreach corner $corners {
  define_scene $corner -liberty [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib $sram_lib]
}
set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/handoff/${design_top}_$corner.spef
}

# dout1 load limit
set handle [open $sram_lib]
set liberty [read $handle]
close $handle
if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)} $liberty]
    || ![regexp {bus\s*\(\s*dout1\s*\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $liberty -> limit]} {
  error "review_figures: no dout1 max_capacitance in pF in $sram_lib"
}
set limit [expr {$limit * 1e3}]

# dout1 loads
set read_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "lib_pin_name =~ dout1*"]
if {[llength $read_pins] != 192} { error "review_figures: [llength $read_pins] dout1 pins, not 192" }
set load_lines {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set loads {}
  foreach pin $read_pins {
    set net [get_nets -of_objects $pin]
    if {[sta::Net_wire_capacitance $net $scene max] <= 0} { error "review_figures: no parasitics on [get_full_name $net] at $corner" }
    lappend loads [list [expr {[sta::Net_capacitance $net $scene max] * 1e15}] [get_full_name $pin]]
  }
  set loads [lsort -real -index 0 $loads]
  set middle [expr {[llength $loads] / 2}]
  set median [expr {([lindex $loads $middle-1 0] + [lindex $loads $middle 0]) / 2}]
  set over 0
  foreach item $loads { if {[lindex $item 0] > $limit} { incr over } }
  lappend load_lines [format "%-13s %5d %8.2f %8.2f %5d   %s" $corner [llength $loads] \
    [lindex $loads end 0] $median $over [lindex $loads end 1]]
}

# Slew at the capture D pins, slow corner
set slow [lindex $corners 0]
set worst ""
foreach name $final_captured {
  set pin [get_pins $name/D]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach edge {rise fall} {
    set slew [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $slow]] max 0 4]
    if {![string is double -strict $slew] || $slew <= 0} { error "review_figures: no $slow slew at [get_full_name $pin]" }
    if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew $edge [get_full_name $pin]] }
  }
}

# Report
set out [open $out_file w]
puts $out "Generated by runs/review_figures.tcl from [join [dict values $layouts] {, }],\
  with the hand-off SPEF build/packetizer/handoff/${design_top}_<corner>.spef on the final DEF"
puts $out ""
puts $out "Array span (west SRAM column's west edge to east column's east edge) and SRAM top edges, um"
puts $out "layout      west     east    width   top edges of banks 0 to 2  macro prefixes of banks 0 to 2"
puts $out [join $span_lines \n]
puts $out ""
puts $out "Read strips: the lowest row above each SRAM row's top edge over the macros, inside the array span"
puts $out "Density is cell width in the span over the span width; counts are of cells in the span"
puts $out "Buffers include clock buffers, inverters and delay cells; clock gates count as logic"
puts $out "layout  strip  row         y_um  above_um  density  without_fill  taps  fill  buffers  diodes  registers  logic"
puts $out [join $lines \n]
foreach note $notes { puts $out $note }
puts $out ""
puts $out "Read data capture registers: first register D pin from each dout1 pin through buffers and inverters"
puts $out "other_loads: loads on those nets that are neither buffers, inverters, diodes nor register D pins"
puts $out "own, other: in its bank's strip or another bank's; east: beyond the array span; elsewhere: any other place"
puts $out "layout  dout1_nets  registers  other_loads  bank  total  own  other  east  elsewhere"
puts $out [join $capture_lines \n]
puts $out ""
puts $out "dout1 loads on $final_def, func mode: wire and pin capacitance that each pin drives, fF"
puts $out [format "dout1 max_capacitance in %s: %.2f fF" $sram_lib $limit]
puts $out "corner         nets  largest   median  over   largest at"
puts $out [join $load_lines \n]
puts $out ""
lassign $worst slew edge pin
puts $out [format "Slowest slew at a capture register D pin, %s: %.1f ps (%s) at %s, of %d pins" \
  $slow [expr {$slew * 1e3}] $edge $pin [llength $final_captured]]
close $out
