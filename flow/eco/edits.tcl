# ============================================================================
# edits.tcl : reading and applying an ECO edit list
# ============================================================================

# Each line of an edit list is one edit, in Tcl list syntax:
#   net NAME                          new net
#   connect INSTANCE PIN NET          pin onto a net, off its old one
#   disconnect INSTANCE PIN           pin left open
#   reroute NET                       wire built anew, pins unchanged
#   cell MASTER NAME X Y {PIN NET}    new cell at X Y in um, functional only
# Blank lines and lines that start with # are skipped.
namespace eval eco {
  variable touched {}
}

proc eco::fail { where message } {
  utl::error FLW 80 "$where: $message"
}

# The whole list is checked against the database before anything changes, so
# a bad line stops the round with the layout untouched
proc eco::read_edits { path allow_cells } {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set edits {}
  set new_nets  [dict create]
  set new_cells [dict create]
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set where "[file tail $path]:$number"
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line}]} {
      fail $where "not a Tcl list"
    }
    set arguments [lassign $line kind]
    switch -- $kind {
      net {
        if {[llength $arguments] != 1} {
          fail $where "net takes one name"
        }
        set name [lindex $arguments 0]
        if {[$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
          fail $where "net $name exists already"
        }
        dict set new_nets $name 1
      }
      reroute {
        if {[llength $arguments] != 1} {
          fail $where "reroute takes one net"
        }
        if {[$block findNet [lindex $arguments 0]] eq "NULL"} {
          fail $where "no net [lindex $arguments 0]"
        }
      }
      connect - disconnect {
        set count [expr {$kind eq "connect" ? 3 : 2}]
        if {[llength $arguments] != $count} {
          fail $where "$kind takes [expr {$count == 3 ? {instance, pin and net} : {instance and pin}}]"
        }
        lassign $arguments instance pin net
        if {[dict exists $new_cells $instance]} {
          set master [dict get $new_cells $instance]
        } else {
          set inst [$block findInst $instance]
          if {$inst eq "NULL"} {
            fail $where "no instance $instance"
          }
          set master [$inst getMaster]
        }
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
          fail $where "[$master getName] has no pin $pin"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          fail $where "supply pin $instance/$pin is left to the global connections"
        }
        if {$kind eq "connect" && [$block findNet $net] eq "NULL" && ![dict exists $new_nets $net]} {
          fail $where "no net $net"
        }
      }
      cell {
        if {!$allow_cells} {
          fail $where "a metal-only round adds no cell"
        }
        if {[llength $arguments] != 5 || [llength [lindex $arguments 4]] % 2} {
          fail $where "cell takes master, name, x, y and a list of pin and net pairs"
        }
        lassign $arguments master_name name x y connections
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          fail $where "no master $master_name"
        }
        if {[$block findInst $name] ne "NULL" || [dict exists $new_cells $name]} {
          fail $where "instance $name exists already"
        }
        if {![string is double -strict $x] || ![string is double -strict $y]} {
          fail $where "place $x $y is not in um"
        }
        foreach {pin net} $connections {
          set mterm [$master findMTerm $pin]
          if {$mterm eq "NULL"} {
            fail $where "$master_name has no pin $pin"
          }
          if {[$mterm getSigType] in {POWER GROUND}} {
            fail $where "supply pin $name/$pin is left to the global connections"
          }
          if {[$block findNet $net] eq "NULL" && ![dict exists $new_nets $net]} {
            fail $where "no net $net"
          }
        }
        dict set new_cells $name $master
      }
      default {
        fail $where "unknown edit $kind"
      }
    }
    lappend edits $line
  }
  close $channel
  utl::info FLW 81 "[llength $edits] edits in $path"
  return $edits
}

# Nets whose wires are built anew
proc eco::touch { net } {
  variable touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

# Dont_touch is lifted from a net only while its pin changes, since the
# database refuses such edits on spares and their tie nets
proc eco::release_pin { iterm } {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  touch $net
  set hold [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $hold
}

proc eco::attach_pin { iterm net } {
  release_pin $iterm
  touch $net
  set hold [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $hold
}

# Applies the edits and returns the new instances
proc eco::apply { edits } {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set added {}
  foreach edit $edits {
    set arguments [lassign $edit kind]
    switch -- $kind {
      net {
        odb::dbNet_create $block [lindex $arguments 0]
      }
      reroute {
        touch [$block findNet [lindex $arguments 0]]
      }
      connect - disconnect {
        lassign $arguments instance pin net_name
        set inst [$block findInst $instance]
        set hold [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set iterm [$inst findITerm $pin]
        if {$kind eq "connect"} {
          attach_pin $iterm [$block findNet $net_name]
        } else {
          release_pin $iterm
        }
        $inst setDoNotTouch $hold
      }
      cell {
        lassign $arguments master_name name x y connections
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
        $inst setPlacementStatus PLACED
        foreach {pin net_name} $connections {
          attach_pin [$inst findITerm $pin] [$block findNet $net_name]
        }
        lappend added $inst
      }
    }
  }
  return $added
}

# Wires of the touched nets go, so that the router builds them anew from the
# incremental global route
proc eco::clear_wires {} {
  variable touched
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 82 "[llength $touched] nets touched: [lmap net [lrange $touched 0 19] {$net getName}]"
}
