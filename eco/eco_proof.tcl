# PROOF OF MATCHES
# eco/eco_b0.tcl takes an A0 net for a B0 net where their simulation words agree, takes a register input for
# unchanged where its words agree, and gives an A0 net a B0 driver at a cut point. Words are samples: in r28 they
# tied every bit of a bus to one common bit, so a merge term that needs the superblock bits equal read the same as
# A0's term without it, and ECO 1's layout kept A0's merge rule in 54 registers (sign-off equiv). Each such claim
# is proved here before the database changes.
#
# The combinational logic of both netlists behind the claims is written as one Verilog miter. Leaves are ports,
# partition outputs and register outputs, named alike in both (registers by their A0 names), and each claim is an
# output, the XOR of its A0 and B0 nets. Claims of equal structure stand without it. ABC's SAT sweep proves a
# claim by reducing its output to 0; any other output is a claim refused, and the caller takes another net,
# copies the B0 gate or opens the register input.
#
# Every run also asks for one claim that is false, a leaf against its complement, and stops if it is proved, so
# a proof that proves everything is caught in the run that uses it.

# A net's signal in the module of one netlist: leaves keep a name common to both netlists.
proc proof_signal {netlist prefix net} {
  upvar #0 $netlist design
  if {![dict exists $design(drivers) $net]} {
    return "\\p:$net "
  }
  lassign [dict get $design(drivers) $net] name pin
  if {[is_register [lindex [dict get $design(cells) $name] 0]]} {
    return "\\r:[register_name $netlist $name]:$pin "
  }
  return "\\$prefix:$net "
}

# Behind a cut point, an A0 net is the B0 net that drives it now.
proc proof_source {netlist net} {
  if {$netlist eq "a0" && [dict exists $::cuts $net]} {
    return [list b0 [dict get $::cuts $net]]
  }
  return [list $netlist $net]
}

proc source_signal {source} {
  lassign $source netlist net
  return [proof_signal $netlist [dict get {a0 a b0 b} $netlist] $net]
}

# The cone of the given nets back to the leaves, as Verilog assigns; leaf signals are added to leaves_var.
proc proof_cone {netlist nets leaves_var} {
  upvar $leaves_var leaves
  set lines {}
  set seen {}
  set stack [lmap net $nets {proof_source $netlist $net}]
  while {[llength $stack]} {
    set source [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $source]} continue
    dict set seen $source 1
    lassign $source current net
    set prefix [dict get {a0 a b0 b} $current]
    set signal [proof_signal $current $prefix $net]
    if {[string first "\\$prefix:" $signal] != 0} {
      dict set leaves $signal 1
      continue
    }
    lassign [dict get [set ::${current}(drivers)] $net] name pin
    lassign [dict get [set ::${current}(cells)] $name] master pins
    set map {}
    dict for {input input_net} $pins {
      if {$input eq $pin || [dict exists $::functions $master $input]} continue
      set input_source [proof_source $current $input_net]
      lappend map "\$v($input)" [source_signal $input_source]
      lappend stack $input_source
    }
    lappend lines "  wire $signal;" "  assign $signal = [string map $map [dict get $::functions $master $pin]];"
  }
  return $lines
}

# STRUCTURE
# A net's structure is its leaf, or its driver's cell and output pin with the structures of the driver's inputs
# by pin. Each structure gets a number from one table for both netlists, so two nets with the same number compute
# the same function of the same leaves, by construction: such a claim stands without SAT.
set struct_table {}
proc struct_id {netlist net} {
  upvar #0 $netlist design
  if {[dict exists $design(sid) $net]} {
    return [dict get $design(sid) $net]
  }
  set signal [proof_signal $netlist x $net]
  if {[string first "\\x:" $signal] != 0} {
    set key [list leaf $signal]
  } else {
    lassign [dict get $design(drivers) $net] name pin
    lassign [dict get $design(cells) $name] master pins
    set key [list $master $pin]
    foreach input [lsort [dict keys $pins]] {
      if {$input ne $pin && ![dict exists $::functions $master $input]} {
        lappend key $input [struct_id $netlist [dict get $pins $input]]
      }
    }
  }
  if {![dict exists $::struct_table $key]} {
    dict set ::struct_table $key [dict size $::struct_table]
  }
  set id [dict get $::struct_table $key]
  dict set design(sid) $net $id
  return $id
}

# One miter: each claim's output is the XOR of its two nets, and the false claim is a leaf against its complement.
# Returns the outputs' labels, the false claim last.
proc write_miter {claims path} {
  set leaves {}
  set lines {}
  foreach {netlist prefix index} {a0 a 1 b0 b 2} {
    lappend lines {*}[proof_cone $netlist [lmap claim $claims {lindex $claim $index}] leaves]
  }
  set sentinel [lindex [dict keys $leaves] 0]
  set outputs [lmap claim $claims {lindex $claim 0}]
  lappend outputs false
  set file [open $path w]
  puts $file "module miter ([join [concat [dict keys $leaves] [lmap label $outputs {string cat "\\d:$label "}]] {, }]);"
  foreach leaf [dict keys $leaves] {
    puts $file "  input $leaf;"
  }
  foreach label $outputs {
    puts $file "  output \\d:$label ;"
  }
  puts $file [join $lines \n]
  foreach claim $claims {
    lassign $claim label a0_net b0_net
    puts $file "  assign \\d:$label  = [source_signal [proof_source a0 $a0_net]] ^ [source_signal [list b0 $b0_net]];"
  }
  puts $file "  assign \\d:false  = $sentinel ^ ~$sentinel;"
  puts $file "endmodule"
  close $file
  return $outputs
}

# claims: a list of {label a0_net b0_net}. Returns the labels that are not proved. Claims of the same structure
# stand as they are; the rest go to SAT.
proc prove_claims {claims work_dir} {
  file mkdir $work_dir
  set claims [lmap claim $claims {
    lassign $claim label a0_net b0_net
    if {![dict exists $::cut_affected $a0_net] && [struct_id a0 $a0_net] == [struct_id b0 $b0_net]} continue
    set claim
  }]
  set ::structural_claims_left [llength $claims]
  if {![llength $claims]} {
    return {}
  }
  set outputs [write_miter $claims $work_dir/proof.v]
  # ABC's SAT sweep (fraig) merges the nets that it proves equal; a claim is proved when its output becomes the
  # constant 0. An output left otherwise, whether refuted or out of the sweep's limits, is not proved.
  if {[catch {exec yosys -q -l $work_dir/yosys.log -p "read_verilog $work_dir/proof.v; proc; opt_clean; aigmap; \
    write_aiger -map $work_dir/proof.map $work_dir/proof.aig" 2>@1} output]} {
    error "$::eco_label proof: yosys failed ($work_dir/yosys.log): [string range $output 0 400]"
  }
  if {[catch {exec yosys-abc -q "read_aiger $work_dir/proof.aig; fraig; fraig; write_blif $work_dir/swept.blif" \
    > $work_dir/abc.log 2>@1} output] || ![file exists $work_dir/swept.blif]} {
    error "$::eco_label proof: yosys-abc failed ($work_dir/abc.log): [string range $output 0 400]"
  }
  set names {}
  set channel [open $work_dir/proof.map]
  foreach line [split [read $channel] \n] {
    if {[regexp {^output (\d+) 0 \\?d:(\S+)$} $line -> index label]} {
      dict set names $index $label
    }
  }
  close $channel
  if {[dict size $names] != [llength $outputs]} {
    error "$::eco_label proof: [llength $outputs] outputs written, [dict size $names] in $work_dir/proof.map"
  }
  set channel [open $work_dir/swept.blif]
  set text [read $channel]
  close $channel
  set proved {}
  # ABC numbers the outputs po0, po1, ... in the order of the map, padded with zeros.
  foreach {-> digits} [regexp -all -inline -line {^\.names po(\d+)\n 0$} $text] {
    dict set proved [dict get $names [scan $digits %d]] 1
  }
  if {[dict exists $proved false]} {
    error "$::eco_label proof: the false claim was proved, so no proof of this run stands ($work_dir)"
  }
  return [lmap label $outputs {
    if {$label eq "false" || [dict exists $proved $label]} continue
    set label
  }]
}

# COUNTEREXAMPLES
# Where the sample words agree on a claim that the proof refuses, the sample cannot tell its two nets apart, and a
# search by value on it is blind. Yosys's SAT solver finds, for each claim, leaf values under which its nets
# differ. Returns one dict a claim refuted, from the leaf's key in the sample (port:NET or register:NAME:PIN) to
# 0 or 1; a claim that SAT proves gives none. The caller checks that each pattern shows in simulation.
proc counterexamples {claims work_dir} {
  file mkdir $work_dir
  set outputs [write_miter $claims $work_dir/proof.v]
  set script [open $work_dir/cex.ys w]
  puts $script "read_verilog $work_dir/proof.v"
  puts $script "proc"
  foreach label [lrange $outputs 0 end-1] {
    puts $script "sat -prove \\d:$label 0 -show-inputs -dump_json $work_dir/cex_$label.json miter"
  }
  close $script
  if {[catch {exec yosys -q -l $work_dir/cex.log -s $work_dir/cex.ys 2>@1} output]} {
    error "$::eco_label counterexamples: yosys failed ($work_dir/cex.log): [string range $output 0 400]"
  }
  set channel [open $work_dir/cex.log]
  set log [read $channel]
  close $channel
  set solved [regexp -all {SAT proof finished - (?:model found: FAIL|no model found: SUCCESS)!} $log]
  if {$solved != [llength $outputs] - 1} {
    error "$::eco_label counterexamples: $solved of [expr {[llength $outputs] - 1}] SAT runs finished ($work_dir/cex.log)"
  }
  set patterns {}
  foreach label [lrange $outputs 0 end-1] {
    if {![file exists $work_dir/cex_$label.json]} continue
    set channel [open $work_dir/cex_$label.json]
    set text [read $channel]
    close $channel
    set pattern {}
    foreach {-> name value} [regexp -all -inline {"name": "([^"]*)", "wave": "([01])} $text] {
      if {[regexp {^p:(.*)$} $name -> net]} {
        dict set pattern port:$net $value
      } elseif {[regexp {^r:(.*):(\w+)$} $name -> register pin]} {
        dict set pattern register:$register:$pin $value
      } else {
        error "$::eco_label counterexamples: leaf $name in $work_dir/cex_$label.json is neither a port nor a register"
      }
    }
    if {![dict size $pattern]} {
      error "$::eco_label counterexamples: no leaf values in $work_dir/cex_$label.json"
    }
    lappend patterns [list $label $pattern]
  }
  return $patterns
}
