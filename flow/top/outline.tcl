# ============================================================================
# outline.tcl : L outline and block places from block sizes
# ============================================================================

namespace eval outline {

  # Channels of the plan, in um
  variable outer_channel 10.0
  variable inner_channel 12.0
  variable west_channel  12.0
  variable lane_gap      4.0
  variable east_margin   2.0
  variable max_channel   12.0

  # Memory stack of the corner
  variable memory_edge     0.48
  variable memory_gap      0.6
  variable tier_gap        2.4
  variable min_pin_channel 4.0

  # Site, row and the 48 nm M4 and M5 track pitch
  variable site  0.054
  variable row   0.27
  variable track 0.048

  variable masters {ohp_lane fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32}
}

# ============================================================================
# Grid helpers
# ============================================================================

proc outline::down { value grid } {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc outline::up { value grid } {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

# Rounds a memory origin up to the track phase of the corner's memory edge
proc outline::on_phase { value } {
  variable memory_edge
  variable track
  return [expr {$memory_edge + [up [expr {$value - $memory_edge}] $track]}]
}

# ============================================================================
# Plan
# ============================================================================

# Takes a dict of master name to {width height} in um and returns a dict with
# the die polygon, each lane origin and each memory's origin and orientation.
# Lanes are keyed lane,<k>, deskew macros deskew,<k>,low and deskew,<k>,high.
proc outline::plan { sizes } {
  variable outer_channel
  variable inner_channel
  variable west_channel
  variable lane_gap
  variable east_margin
  variable max_channel
  variable memory_edge
  variable memory_gap
  variable tier_gap
  variable min_pin_channel
  variable site
  variable row
  variable track

  lassign [dict get $sizes ohp_lane]           lane_w   lane_h
  lassign [dict get $sizes fakeregfile_128x64] deskew_w deskew_h
  lassign [dict get $sizes fakeram7_64x256]    trace_w  trace_h
  lassign [dict get $sizes fakeram7_256x32]    gcc0_w   gcc0_h
  set result [dict create]

  # Leg thicknesses
  # The west leg is one lane wide with a channel on each side, and the corner
  # takes the same width so that the outline keeps six vertices.
  set west_x  [up $west_channel $track]
  set notch_x [down [expr {$west_x + $lane_w + $inner_channel}] $site]
  set south_y [up $outer_channel $track]
  set notch_y [down [expr {$south_y + $lane_h + $inner_channel}] $row]

  # Deskew pair pitch
  # Four facing pairs fill a tier across the corner. What is left after the
  # macros and the gaps between pairs becomes the shared pin channel.
  set pitch [down [expr {($notch_x - 2 * $memory_edge + $memory_gap) / 4.0}] $track]
  set pin_channel [expr {$pitch - $memory_gap - 2 * $deskew_w}]
  if {$pin_channel < $min_pin_channel || $pin_channel > $max_channel} {
    error "deskew pin channel of $pin_channel um outside $min_pin_channel to $max_channel um"
  }
  dict set result pin_channel [format %.3f $pin_channel]

  # Memory tiers
  # Bottom tier: trace and GCC0 memories and lane 0's pair. Middle tier: the
  # pairs of lanes 1 to 4. Top tier: lanes 5 to 7, leaving the corner's east
  # margin free beside the notch.
  set bottom_y [up $memory_edge $track]
  set bottom_h [expr {max($trace_h, $gcc0_h, $deskew_h)}]
  set middle_y [up [expr {$bottom_y + $bottom_h + $tier_gap}] $track]
  set top_y    [up [expr {$middle_y + $deskew_h + $tier_gap}] $track]
  set corner_top [expr {$top_y + $deskew_h}]

  # Every memory of the bottom tier starts on the same phase of the M4 track
  # grid as the deskew macros of the upper tiers. Off that phase, the router
  # found no clean access to the M4 pins of lane 0's pair.
  set x $memory_edge
  dict set result trace [list [format %.3f $x] $bottom_y MY]
  set x [on_phase [expr {$x + $trace_w + $pin_channel}]]
  dict set result gcc0_extract [list [format %.3f $x] $bottom_y R0]
  set x [on_phase [expr {$x + $gcc0_w + $memory_gap}]]
  dict set result gcc0_insert [list [format %.3f $x] $bottom_y MY]
  set x [on_phase [expr {$x + $gcc0_w + $pin_channel}]]
  set pair_x(0) $x
  set pair_y(0) $bottom_y
  if {$x + $pitch - $memory_gap > $notch_x - $memory_edge} {
    error "bottom memory tier is wider than the corner"
  }
  foreach lane {1 2 3 4} slot {0 1 2 3} {
    set pair_x($lane) [expr {$memory_edge + $slot * $pitch}]
    set pair_y($lane) $middle_y
  }
  foreach lane {5 6 7} slot {0 1 2} {
    set pair_x($lane) [expr {$memory_edge + $slot * $pitch}]
    set pair_y($lane) $top_y
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    set low_x  [format %.3f $pair_x($lane)]
    set high_x [format %.3f [expr {$pair_x($lane) + $deskew_w + $pin_channel}]]
    dict set result deskew,$lane,low  [list $low_x  $pair_y($lane) MY]
    dict set result deskew,$lane,high [list $high_x $pair_y($lane) R0]
  }

  # West leg
  # Lane 5 stands one channel above the memories. Positions round down so
  # that no channel grows past its width.
  set y [down [expr {$corner_top + $west_channel}] $track]
  foreach lane {5 6 7} {
    dict set result lane,$lane [list $west_x $y]
    set last_top [expr {$y + $lane_h}]
    set y [down [expr {$y + $lane_h + $west_channel}] $track]
  }
  set die_y [down [expr {$last_top + $west_channel}] $row]

  # South leg
  set x [up [expr {$notch_x + $lane_gap}] $track]
  set lane_pitch [up [expr {$lane_w + $lane_gap}] $track]
  foreach lane {0 1 2 3 4} {
    dict set result lane,$lane [list [format %.3f $x] $south_y]
    set last_right [expr {$x + $lane_w}]
    set x [expr {$x + $lane_pitch}]
  }
  set die_x [down [expr {$last_right + $east_margin}] $site]

  # Die and core share the outline, whose vertices lie on the site and row grid
  dict set result die [list 0 0 $die_x 0 $die_x $notch_y $notch_x $notch_y $notch_x $die_y 0 $die_y]
  dict set result corner [list $notch_x [format %.3f $corner_top]]
  return $result
}

# ============================================================================
# Sizes from LEF files
# ============================================================================

proc outline::lef_sizes { paths } {
  variable masters
  set sizes [dict create]
  foreach path $paths {
    set file [open $path]
    set macro ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
      } elseif {$macro in $masters && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        dict set sizes $macro [list $width $height]
      }
    }
    close $file
  }
  foreach master $masters {
    if {![dict exists $sizes $master]} {
      error "no LEF size for $master"
    }
  }
  return $sizes
}

# ============================================================================
# Command line
# ============================================================================

# tclsh outline.tcl die LEF... prints the die polygon for DIE_AREA and
# CORE_AREA. tclsh outline.tcl table LEF... prints every place.
if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
  set plan [outline::plan [outline::lef_sizes [lrange $::argv 1 end]]]
  switch [lindex $::argv 0] {
    die {
      puts [dict get $plan die]
    }
    table {
      dict for {key value} $plan {
        puts [format "%-20s %s" $key $value]
      }
    }
    default {
      puts stderr "usage: tclsh outline.tcl die|table LEF..."
      exit 1
    }
  }
}
