# Hold buffers taken back from the routed top's tightest setup paths
#
# The hold repair after the clock tree puts hold buffers between a port and its first register against
# the mean arrival that it finds then, and on the finished tree some of those paths keep more hold slack
# than they need while their func setup is short. Each step is a session of its own with one mode's
# constraints and one corner, since the func constraints take the mean arrival of a single corner:
#   list   func, slow     the endpoints under TRIM_SETUP_TARGET of setup slack, and the hold buffers on
#                         each one's worst path, nearest the port first, with their delay
#   hold   func, capture and shift, fast
#                         the least hold slack of all paths through each of those buffers in that mode,
#                         and its delay on that path
#   remove func, slow     on each path, buffers are taken out in that order while the path's setup slack is
#                         under the target and the buffer's least hold slack over the modes, less its own
#                         delay and those of the buffers taken on a listed path with it, stays at
#                         TRIM_HOLD_MARGIN or more; then setup is repaired to TRIM_REPAIR_MARGIN with
#                         every buffer kept, and the layout is routed again
#   check  func, capture and shift, fast
#                         the hold slack of the trimmed layout
# A removal lowers the hold slack of every path through the buffer by its fast delay, wire included,
# and raises setup slack by its slow delay.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
if {$::env(TRIM_CORNER) eq "slow"} {
  set libs $::env(SLOW_LIBS)
} else {
  set libs $::env(FAST_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef

set dir $::env(TRIM_DIR)

# Read a file of tab-separated rows
proc read_rows {file} {
  set rows {}
  set in [open $file r]
  while {[gets $in line] >= 0} {
    lappend rows [split $line \t]
  }
  close $in
  return $rows
}

# The delay of each pin's arc into it along a path
proc point_delays {end} {
  set delays [dict create]
  set previous ""
  foreach point [get_property $end points] {
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      dict set delays [get_full_name [get_property $point pin]] [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $delays
}

switch $::env(TRIM_STEP) {
  list {
    set block [ord::get_db_block]
    set ends [find_timing_paths -path_delay max -slack_max $::env(TRIM_SETUP_TARGET) \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set out [open $dir/endpoints.tsv w]
    set paths [open $dir/buffers.tsv w]
    set count 0
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      if {[get_property $endpoint direction] ne "input"} {
        continue
      }
      set pin [get_full_name $endpoint]
      puts $out "$pin\t[format %.3f [get_property $end slack]]"
      incr count
      set delays [point_delays $end]
      set found {}
      foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {[string match hold*/Y $name] && [get_property [get_property $point pin] direction] eq "output"} {
          set input [string map {/Y /A} $name]
          set delay [expr {[dict get $delays $name] + [dict get $delays $input]}]
          lappend found "$pin\t[string range $name 0 end-2]\t[format %.3f $delay]"
        }
      }
      foreach line $found {
        puts $paths $line
      }
    }
    close $out
    close $paths
    utl::info FLW 951 "$count endpoints under $::env(TRIM_SETUP_TARGET) ps of setup slack in func"
  }
  hold {
    # The least hold slack of all paths through each buffer's output, and in func its delay on that path
    set buffers [lsort -unique [lmap row [read_rows $dir/buffers.tsv] {lindex $row 1}]]
    set out [open $dir/hold_$::env(TRIM_MODE).tsv w]
    foreach buffer $buffers {
      set ends [find_timing_paths -path_delay min -through [get_pins $buffer/Y]]
      if {[llength $ends] == 0} {
        puts $out "$buffer\t1e6\t0"
        continue
      }
      set end [lindex $ends 0]
      set delays [point_delays $end]
      set delay 0
      if {[dict exists $delays $buffer/Y] && [dict exists $delays $buffer/A]} {
        set delay [expr {[dict get $delays $buffer/Y] + [dict get $delays $buffer/A]}]
      }
      puts $out "$buffer\t[format %.3f [get_property $end slack]]\t[format %.3f $delay]"
    }
    close $out
  }
  remove {
    # Least hold slack through each buffer over the modes, and its fast delay
    set least [dict create]
    set fast [dict create]
    foreach mode {func capture shift} {
      foreach row [read_rows $dir/hold_$mode.tsv] {
        lassign $row buffer slack delay
        if {![dict exists $least $buffer] || $slack < [dict get $least $buffer]} {
          dict set least $buffer $slack
        }
        if {$mode eq "func"} {
          dict set fast $buffer $delay
        }
      }
    }
    set setup [dict create]
    foreach row [read_rows $dir/endpoints.tsv] {
      dict set setup [lindex $row 0] [lindex $row 1]
    }
    # The listed paths through each buffer, and the buffers on each path
    set on_path [dict create]
    set paths_of [dict create]
    foreach row [read_rows $dir/buffers.tsv] {
      lassign $row pin buffer
      dict lappend on_path $pin $buffer
      dict lappend paths_of $buffer $pin
    }
    # A buffer taken out lowers the hold slack of every other buffer on a listed path with it
    set debit [dict create]
    set chosen {}
    set stopped 0
    foreach row [read_rows $dir/buffers.tsv] {
      lassign $row pin buffer slow_delay
      if {[dict get $setup $pin] >= $::env(TRIM_SETUP_TARGET) || $buffer in $chosen || ![dict exists $fast $buffer]} {
        continue
      }
      set owed [expr {[dict exists $debit $buffer] ? [dict get $debit $buffer] : 0.0}]
      if {[dict get $least $buffer] - $owed - [dict get $fast $buffer] < $::env(TRIM_HOLD_MARGIN)} {
        incr stopped
        continue
      }
      lappend chosen $buffer
      set neighbours {}
      foreach path [dict get $paths_of $buffer] {
        dict set setup $path [expr {[dict get $setup $path] + $slow_delay}]
        lappend neighbours {*}[dict get $on_path $path]
      }
      foreach other [lsort -unique $neighbours] {
        set before [expr {[dict exists $debit $other] ? [dict get $debit $other] : 0.0}]
        dict set debit $other [expr {$before + [dict get $fast $buffer]}]
      }
    }
    utl::info FLW 953 "taking back [llength $chosen] hold buffers on [dict size $setup] endpoints; $stopped more would leave too little hold slack"
    set_dont_use $::env(DONT_USE_CELLS)
    remove_fillers
    global_route -start_incremental
    if {[llength $chosen] > 0} {
      remove_buffers [get_cells $chosen]
    }
    # Paths with no hold buffer left, whose wire buffers the layout constraints' repair left small, are
    # repaired against the func constraints, keeping every buffer; the check steps read hold afterwards.
    repair_timing -setup -setup_margin $::env(TRIM_REPAIR_MARGIN) -skip_buffer_removal -verbose
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT).drc.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(OUT).spef
    read_spef $::env(OUT).spef
    puts "after trim: setup WNS [format %.1f [worst_slack -max]] ps at the slow corner in func"
    write_db $::env(OUT_DB)
  }
  check {
    puts "after trim: hold WNS [format %.1f [worst_slack -min]] ps at the fast corner in $::env(TRIM_MODE)"
  }
  default {
    utl::error FLW 950 "unknown trim step $::env(TRIM_STEP)"
  }
}
