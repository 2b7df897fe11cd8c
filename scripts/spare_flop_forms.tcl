# Spare flop forms

# Read the settings
# The database is read and never written back, so every form is built in the copy held in memory.
set database $::env(FORMS_DATABASE)
set work $::env(FORMS_WORK)
set reach_um [expr {[info exists ::env(FORMS_REACH)] ? $::env(FORMS_REACH) : 20.0}]
set control_count [expr {[info exists ::env(FORMS_CONTROL_GROUPS)] ? $::env(FORMS_CONTROL_GROUPS) : 4}]
set mistake [expr {[info exists ::env(FORMS_MISTAKE)] ? $::env(FORMS_MISTAKE) : ""}]
set cell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
file mkdir $work

proc fail {message} {
  puts "FAIL spare_flop_forms: $message"
  exit 1
}

if {![file exists $database]} {
  fail "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$reach_um * $dbu}]

# Sort the spares by group and role
set spares {}
set flops {}
set group_roles {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+_\d+|extra_\d+)_(tie_high|tie_low|[a-z0-9]+_\d+)$} [$inst getName] -> group role]} {
    regsub {_\d+$} $role {} kind
    dict lappend group_roles $group $kind
    if {$kind eq "flop"} {
      dict lappend flops $group $inst
    } elseif {$kind ni {tie_high tie_low}} {
      lappend spares $inst
    }
  }
}
if {[dict size $group_roles] == 0} {
  fail "no spare cell in $database"
}
puts "Forms: [llength $spares] spare gates and [llength [concat {*}[dict values $flops]]] spare flops in [dict size $group_roles] groups"

# A spare is free while its output is open and its inputs are on its group's ties
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

# Nearest free spares of a master, within reach of a flop
proc nearest_spares {flop pattern count taken} {
  global spares reach
  set found {}
  foreach inst $spares {
    if {[string match $pattern [[$inst getMaster] getName]] && $inst ni $taken && [is_free $inst]} {
      set gap [distance $flop $inst]
      if {$gap <= $reach} {
        lappend found [list $gap $inst]
      }
    }
  }
  set found [lsort -real -index 0 $found]
  if {[llength $found] < $count} {
    fail "[$flop getName] has [llength $found] free $pattern within reach, $count needed"
  }
  set chosen {}
  foreach entry [lrange $found 0 [expr {$count - 1}]] {
    lappend chosen [lindex $entry 1]
  }
  return $chosen
}

# Pick the flops to try
# Every datapath group has a flop of its own, and the control groups are taken evenly from the list.
set datapath {}
set control {}
foreach group [lsort -dictionary [dict keys $flops]] {
  if {"xnor2" in [dict get $group_roles $group]} {
    lappend control $group
  } else {
    lappend datapath $group
  }
}
set sample $datapath
set step [expr {max(1, [llength $control] / max(1, $control_count))}]
for {set index 0} {$index < [llength $control] && $index / $step < $control_count} {incr index $step} {
  lappend sample [lindex $control $index]
}
puts "Forms: [llength $datapath] datapath groups and [expr {[llength $sample] - [llength $datapath]}] of [llength $control] control groups sampled"

# Connect a pin to a net, clearing the flags that the spare stage set
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  return $old
}

# Write one form as a module, with the cells' connections read back from the database
proc write_form {stream module cells ports} {
  set nets {}
  set lines {}
  foreach inst $cells {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name [$net getName]
      if {[dict exists $ports $name]} {
        set name [dict get $ports $name]
      } else {
        set name [string map {. _ [ _ ] _ \\ {}} $name]
        dict set nets $name 1
      }
      lappend pins ".[[$iterm getMTerm] getName]($name)"
    }
    lappend lines "  [[$inst getMaster] getName] [string map {. _ [ _ ] _ \\ {}} [$inst getName]] ([join $pins {, }]);"
  }
  puts $stream "module $module (input clock, input enable, input data, input reset_n, output q);"
  foreach name [lsort [dict keys $nets]] {
    if {$name ni [dict values $ports]} {
      puts $stream "  wire $name;"
    }
  }
  puts $stream [join $lines "\n"]
  puts $stream "endmodule\n"
}

# Build each form on each sampled flop, write it and take it apart again
# The load enable is D = enable·data + enable'·Q on the AO22, with Q from an inverter on QN, since
# SDFHx1 has only QN. The synchronous reset is D = NAND2(reset_n, data), so that QN holds
# data·reset_n, the true value with an active-low reset like the design's own.
set stream [open $work/forms.v w]
set forms {}
set worst 0.0
foreach group $sample {
  set flop [$block findInst spare_${group}_flop_1]
  if {$flop eq "NULL"} {
    fail "group $group has no spare_${group}_flop_1"
  }
  if {![is_free $flop]} {
    fail "spare flop [$flop getName] is not free"
  }
  set tie_low [$block findNet spare_${group}_tie_low_net]
  set tie_high [$block findNet spare_${group}_tie_high_net]
  set clock [[$flop findITerm CLK] getNet]
  if {$tie_low eq "NULL" || $tie_high eq "NULL" || $clock eq "NULL"} {
    fail "group $group lacks its tie nets or its flop's clock"
  }
  set tie_cells [list [$block findInst spare_${group}_tie_low] [$block findInst spare_${group}_tie_high]]
  foreach kind {enable reset} {
    set prefix form_${kind}_$group
    set made {}
    foreach name {enable data reset_n next state state_n enable_n} {
      set net [odb::dbNet_create $block ${prefix}_$name]
      dict set made $name $net
    }
    set restore {}
    if {$kind eq "enable"} {
      lassign [nearest_spares $flop AO22* 1 {}] mux
      lassign [nearest_spares $flop INVx1* 2 {}] invert_enable invert_state
      set gates [list $mux $invert_enable $invert_state]
      foreach {inst pin name} [list $mux A1 enable $mux A2 data $mux B1 enable_n $mux B2 state \
                                 $invert_enable A enable $invert_state A state_n] {
        # Feed QN back in place of the true state for the bad input (design review, S3)
        if {$mistake eq "qn_feedback" && $inst eq $mux && $pin eq "B2"} {
          set name state_n
        }
        lappend restore [list $inst $pin [attach $inst $pin [dict get $made $name]]]
      }
      attach $mux Y [dict get $made next]
      attach $invert_enable Y [dict get $made enable_n]
      attach $invert_state Y [dict get $made state]
      set output state
    } else {
      lassign [nearest_spares $flop NAND2* 1 {}] gate
      set gates [list $gate]
      foreach {pin name} {A reset_n B data} {
        lappend restore [list $gate $pin [attach $gate $pin [dict get $made $name]]]
      }
      attach $gate Y [dict get $made next]
      set output state_n
    }
    lappend restore [list $flop D [attach $flop D [dict get $made next]]]
    attach $flop QN [dict get $made state_n]

    # Report the spares used
    set used {}
    foreach gate $gates {
      set gap [expr {[distance $flop $gate] / $dbu}]
      set worst [expr {max($worst, $gap)}]
      lappend used [format "%s %s %.1f um" [$gate getName] [[$gate getMaster] getName] $gap]
    }
    puts "Forms: $kind on [$flop getName]: [join $used {, }]"
    set ports [dict create [$clock getName] clock [[dict get $made enable] getName] enable \
      [[dict get $made data] getName] data [[dict get $made reset_n] getName] reset_n \
      [[dict get $made $output] getName] q]
    write_form $stream $prefix [concat [list $flop] $gates $tie_cells] $ports
    lappend forms [list $prefix $kind [$flop getName] $used]

    # Put the spares back on their ties
    foreach entry $restore {
      lassign $entry inst pin net
      attach $inst $pin $net
    }
    foreach gate $gates {
      attach $gate Y NULL
    }
    attach $flop QN NULL
    dict for {name net} $made {
      odb::dbNet_destroy $net
    }
  }
}
close $stream
puts [format "Forms: %d forms written to %s, the farthest spare %.1f um from its flop" [llength $forms] $work/forms.v $worst]

# Write the bench
# Every form sees the same inputs, changed at the falling edge and judged after the rising one.
# The steps load, hold through changed data, reset from 1 and from 0, and load again.
set steps {{1 1 0} {0 0 1} {0 1 1} {1 0 1} {0 1 1} {0 1 0} {1 1 1} {0 0 1} {0 0 0} {1 0 0} {0 1 1} {1 1 0}}
set bench [open $work/forms_bench.sv w]
puts $bench "`timescale 1ns/1ps\nmodule forms_bench;"
puts $bench "  logic clock = 0;\n  logic enable, data, reset_n;"
puts $bench "  always #5 clock = ~clock;"
set index 0
foreach form $forms {
  lassign $form module kind flop
  puts $bench "  wire q_$index;\n  $module u_$index (.clock(clock), .enable(enable), .data(data), .reset_n(reset_n), .q(q_$index));"
  incr index
}
puts $bench "  int errors\[[llength $forms]\];\n  int holds, loads, clears;"
puts $bench "  logic expected_enable;\n  initial begin"
puts $bench "    foreach (errors\[i\]) errors\[i\] = 0;\n    holds = 0;\n    loads = 0;\n    clears = 0;"
foreach step $steps {
  lassign $step enable data reset_n
  puts $bench "    @(negedge clock);\n    enable = $enable;\n    data = $data;\n    reset_n = $reset_n;"
  puts $bench "    @(posedge clock);\n    #1;"
  puts $bench "    if ($enable) begin expected_enable = $data; loads++; end else holds++;"
  puts $bench "    if (!$reset_n) clears++;"
  set index 0
  foreach form $forms {
    lassign $form module kind flop
    set expected [expr {$kind eq "enable" ? "expected_enable" : ($reset_n ? $data : 0)}]
    puts $bench "    if (q_$index !== $expected) begin errors\[$index\]++; \$display(\"form $module: step q %b, expected %b\", q_$index, $expected); end"
    incr index
  }
}
set index 0
foreach form $forms {
  lassign $form module kind flop
  set judged [expr {$kind eq "enable" ? "enable low held the value in %0d steps and enable high loaded in %0d" : "reset_n low cleared in %0d steps and reset_n high loaded in the rest"}]
  set counts [expr {$kind eq "enable" ? "holds, loads" : "clears"}]
  puts $bench "    if (errors\[$index\] == 0) \$display(\"FORM PASS $module on $flop: $judged\", $counts);"
  puts $bench "    else \$display(\"FORM FAIL $module on $flop: %0d of [llength $steps] steps wrong\", errors\[$index\]);"
  incr index
}
puts $bench "    \$finish;\n  end\nendmodule"
close $bench

# Give the LVT cells copies of the RVT models, the only ones the kit has
set models {}
foreach file {asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v
              asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v} {
  if {![file exists $cell_dir/$file]} {
    fail "cell model $cell_dir/$file is missing"
  }
  set in [open $cell_dir/$file]
  set text [read $in]
  close $in
  append models $text "\n"
}
set out [open $work/cells_R.v w]
puts $out $models
close $out
regsub -all {primitive .*?endprimitive} $models {} stripped
regsub -all -line {^(module [A-Za-z0-9_]*_ASAP7_75t_)R\M} $stripped {\1L} flavoured
set out [open $work/cells_L.v w]
puts $out $flavoured
close $out

# Simulate the forms with the kit's cell models
puts "Forms: simulating [llength $forms] forms with Icarus"
if {[catch {exec iverilog -g2012 -o $work/forms.vvp -s forms_bench $work/cells_R.v $work/cells_L.v $work/forms.v \
      $work/forms_bench.sv 2> $work/compile.log} message]} {
  fail "iverilog could not compile the forms (see $work/compile.log): $message"
}
if {[catch {exec vvp -n $work/forms.vvp > $work/simulation.log} message]} {
  fail "the simulation stopped (see $work/simulation.log): $message"
}
set in [open $work/simulation.log]
set lines [split [read $in] "\n"]
close $in
set passed 0
set failed 0
foreach line $lines {
  if {[string match "FORM PASS *" $line]} {
    incr passed
    puts $line
  } elseif {[string match "FORM FAIL *" $line] || [string match "form *" $line]} {
    if {[string match "FORM FAIL *" $line]} {
      incr failed
    }
    puts $line
  }
}
if {$passed + $failed != [llength $forms]} {
  fail "the simulation judged [expr {$passed + $failed}] of [llength $forms] forms (see $work/simulation.log)"
}
if {$failed} {
  fail "$failed of [llength $forms] forms do not behave as their flop"
}
puts "PASS spare_flop_forms: [llength $forms] forms on [llength $sample] spare flops load, hold and reset as expected, every spare within [format %.1f $worst] um of its flop"
