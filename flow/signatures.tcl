# NET SIGNATURES
# Finds a net of the layout by the logic function that it carries, so that a
# script can name a signal of the RTL that synthesis and repair have merged,
# inverted or buffered. Stepping A's spare wiring (flow/fixed_place.tcl) and
# stepping B's change (flow/eco.tcl) both source it, on a loaded database.

# REGISTERS BY NAME
# Synthesis appends the register's kind after a dollar sign, which the lookup
# leaves out.
set ::registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set ::registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 960 "the layout has no register $name"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# SIGNATURES
# Nets are told apart by their values over 2,048 random states of the
# registers, ports and macro outputs, with scan_en held at 0. The cones are
# evaluated on demand, from each gate's Liberty function.
set ::width 2048
set ::mask [expr {(1 << $::width) - 1}]
expr {srand(20261225)}
set ::values [dict create]
set ::leaves [dict create]
set ::functions [dict create]

proc random_word {} {
  set word 0
  for {set i 0} {$i < $::width / 32} {incr i} {
    set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
  }
  return $word
}

proc leaf {key} {
  if {![dict exists $::leaves $key]} {
    dict set ::leaves $key [random_word]
  }
  dict get $::leaves $key
}

proc state {inst} {
  leaf [$inst getName]
}

proc gate_function {master pin} {
  set key "$master/$pin"
  if {![dict exists $::functions $key]} {
    set inputs {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend inputs [$mterm getName]
      }
    }
    set function ""
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    if {[llength $lib_pins]} {
      set function [[lindex $lib_pins 0] function]
    }
    if {$function eq "1"} {
      dict set ::functions $key [list {} {set ::mask}]
    } elseif {$function eq "0"} {
      dict set ::functions $key [list {} {expr 0}]
    } else {
      set body $function
      foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        if {$token ni $inputs} {
          set body ""
          break
        }
      }
      if {$body ne ""} {
        set body [string map {! ~ * & + |} $body]
        set body [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$v(\1)}]
        dict set ::functions $key [list $inputs "expr {($body) & \$::mask}"]
      } else {
        dict set ::functions $key {}
      }
    }
  }
  dict get $::functions $key
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc value {net} {
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set name [$current getName]
    if {[dict exists $::values $name]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set source [driver $current]
    if {$source eq "NULL"} {
      if {$name eq "scan_en" || ![llength [$current getBTerms]]} {
        dict set ::values $name 0
      } else {
        dict set ::values $name [leaf port/$name]
      }
      continue
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    set function [gate_function $master $pin]
    if {$function eq ""} {
      switch -- $pin {
        QN { dict set ::values $name [expr {~[state $inst] & $::mask}] }
        Q { dict set ::values $name [state $inst] }
        default { dict set ::values $name [leaf [$inst getName]/$pin] }
      }
      continue
    }
    lassign $function inputs script
    set missing {}
    array unset v
    foreach input $inputs {
      set input_net [[$inst findITerm $input] getNet]
      if {$input_net eq "NULL"} {
        set v($input) 0
      } elseif {[dict exists $::values [$input_net getName]]} {
        set v($input) [dict get $::values [$input_net getName]]
      } else {
        lappend missing $input_net
      }
    }
    if {[llength $missing]} {
      lappend stack {*}$missing
      continue
    }
    dict set ::values $name [eval $script]
  }
  dict get $::values [$net getName]
}

proc registered {name} {
  state [register $name]
}

proc invert {word} {
  expr {~$word & $::mask}
}

# Nets that feed a net through at most the given number of gates, nearest
# first; registers and macros end the search.
proc cone {nets levels} {
  set found {}
  set seen [dict create]
  set front $nets
  for {set level 0} {$level <= $levels && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      lappend found $net
      set source [driver $net]
      if {$source eq "NULL"} continue
      set inst [$source getInst]
      if {[gate_function [[$inst getMaster] getName] [[$source getMTerm] getName]] eq ""} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# Nets that a net feeds through at most the given number of gates.
proc fanout {nets levels} {
  set found $nets
  set front $nets
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    lappend found {*}$next
    set front $next
  }
  return $found
}

# The nearest net of the cone that carries the expected value, one driven by
# a cell of at least one-times drive (no xp) first, since the new loads can
# lie some way off. An inverted copy serves through a new inverter only where
# no true copy exists.
proc weak {net} {
  set source [driver $net]
  expr {$source ne "NULL" && [string match *xp* [[[$source getInst] getMaster] getName]]}
}

proc find_signal {label nets expected} {
  set found {}
  foreach net $nets {
    set word [value $net]
    if {$word == $expected} {
      lappend found [list [weak $net] $net 0]
    } elseif {$word == [invert $expected]} {
      lappend found [list [expr {[weak $net] + 2}] $net 1]
    }
  }
  if {![llength $found]} {
    utl::error FLW 963 "no net carries $label"
  }
  lassign [lindex [lsort -integer -index 0 $found] 0] rank net inverted
  if {!$inverted} {
    utl::info FLW 962 "$label is net [$net getName]"
    return $net
  }
  utl::error FLW 963 "$label is carried only inverted, in net [$net getName], and no spare inverter is kept for it"
}

proc reg_net {name pin} {
  pin_net [register $name] $pin
}

proc words {prefix width} {
  set result {}
  for {set i 0} {$i < $width} {incr i} {
    lappend result [registered "$prefix\[$i\]"]
  }
  return $result
}

proc mux {select one zero} {
  expr {($select & $one) | (~$select & $zero & $::mask)}
}

# Bit-parallel sum of two words, modulo two to their width.
proc add_words {a b} {
  set sum {}
  set carry 0
  foreach x $a y $b {
    lappend sum [expr {$x ^ $y ^ $carry}]
    set carry [expr {($x & $y) | ($x & $carry) | ($y & $carry)}]
  }
  return $sum
}

# STATE_RAISED
# The raised bit that a lane's update stage reads: the time stage's when the
# update reads from it, else the update stage's own. Returns its word and the
# nets that feed the raised register within four gates, in which stepping A
# and stepping B find it.
proc lane_state_raised {lane} {
  set prefix "lane\[$lane\].u_lane."
  set word [mux [registered ${prefix}update_from_time] [registered ${prefix}time_raised] [registered ${prefix}update_raised]]
  set nets [cone [list [pin_net [register ${prefix}time_raised] D]] 4]
  list $word $nets
}
