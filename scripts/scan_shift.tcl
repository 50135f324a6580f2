# usage: tclsh scan_shift.tcl LEVEL CHAINS BENCH NETLIST...
proc fail {message} {
  puts stderr $message
  exit 1
}

lassign $argv level chain_file bench_file
set netlists [lrange $argv 3 end]
if {[llength $netlists] == 0} {
  fail "no netlist given"
}
foreach path [concat $chain_file $netlists] {
  if {![file exists $path]} {
    fail "missing input $path: $level is not routed"
  }
}

# ports of the level, and the clock gates that the netlists use
set ports {}
set gates {}
foreach path $netlists {
  set netlist [open $path]
  set inside 0
  while {[gets $netlist line] >= 0} {
    if {[regexp "^module $level\\M" $line]} {
      set inside 1
    } elseif {[regexp {^endmodule} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]]
    }
    if {[regexp {^\s*(ICG\w+)\s} $line -> master]} {
      dict set gates $master 1
    }
  }
  close $netlist
}
if {[llength $ports] == 0} {
  fail "no module $level in $netlists"
}

# chains: position, inversion and instance of each flop
set chains [dict create]
set input [open $chain_file]
while {[gets $input line] >= 0} {
  if {![regexp {^(\d+) (\d+) ([01]) (\S+)$} $line -> chain position inverted instance]} {
    fail "$chain_file: unreadable line '$line'"
  }
  dict lappend chains $chain [list $position $inverted [string map {\\ {}} $instance]]
}
close $input
set count [dict size $chains]
foreach port $ports {
  lassign $port name direction width
  if {$name eq "scan_in"} {
    set scan_width $width
  }
}
if {![info exists scan_width] || $scan_width != $count} {
  fail "$chain_file lists $count chains, and $level has [expr {[info exists scan_width] ? $scan_width : 0}] scan inputs"
}
set longest 0
set lengths {}
for {set chain 0} {$chain < $count} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "$chain_file has no chain $chain"
  }
  set flops [lsort -integer -index 0 [dict get $chains $chain]]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    if {[lindex $flops $index 0] != $index + 1} {
      fail "$chain_file: chain $chain has no flop at position [expr {$index + 1}]"
    }
  }
  dict set chains $chain $flops
  lappend lengths [llength $flops]
  set longest [expr {max($longest, [llength $flops])}]
}

# A chain name such as u_tile3/name lies inside that instance.
proc flop_path {instance} {
  set parts [split $instance /]
  set path dut
  foreach part $parts {
    if {[regexp {^\w+$} $part]} {
      append path .$part
    } else {
      append path ".\\$part "
    }
  }
  return $path
}

set shift_cycles [expr {$longest + 64}]
set bench [open $bench_file w]

# The kit's clock gates have no function in Liberty, so each gets a latch and an AND here.
foreach master [dict keys $gates] {
  puts $bench "module $master (input CLK, input ENA, input SE, output GCLK);"
  puts $bench "  reg enable;"
  puts $bench "  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;"
  puts $bench "  assign GCLK = CLK & enable;"
  puts $bench "endmodule\n"
}

puts $bench "module scan_shift_tb;\n"
puts $bench "  timeunit 1ns;"
puts $bench "  timeprecision 1ps;\n"
puts $bench "  localparam int CHAINS = $count;"
puts $bench "  localparam int SHIFT_CYCLES = $shift_cycles;"
puts $bench "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
puts $bench "  logic clock;"
puts $bench "  logic \[CHAINS-1:0\] scan_in;"
puts $bench "  logic \[CHAINS-1:0\] scan_out;"
puts $bench "  logic \[CHAINS-1:0\] pattern \[SHIFT_CYCLES\];"
puts $bench "  int errors;\n"
puts $bench "  initial begin"
puts $bench "    clock = 1'b0;"
puts $bench "    forever #5 clock = ~clock;"
puts $bench "  end\n"

# every clock from one source, scan_en high, other inputs low
set connections {}
foreach port $ports {
  lassign $port name direction width
  if {$name in {scan_in scan_out}} {
    lappend connections ".$name\($name\)"
  } elseif {$name eq "scan_en"} {
    lappend connections ".$name\(1'b1\)"
  } elseif {$direction eq "input" && [string match *_clk $name]} {
    lappend connections ".$name\(clock\)"
  } elseif {$direction eq "input"} {
    lappend connections ".$name\('0\)"
  } else {
    lappend connections ".$name\(\)"
  }
}
puts $bench "  $level dut (\n    [join $connections ",\n    "]\n  );\n"

puts $bench "  task automatic check_flop(input int chain, input int position, input bit inverted, input logic qn, input string name);"
puts $bench "    logic expected;"
puts $bench "    expected = ~(pattern\[SHIFT_CYCLES - position\]\[chain\] ^ inverted);"
puts $bench "    if (qn !== expected) begin"
puts $bench "      errors++;"
puts $bench "      if (errors <= 20) \$display(\"FAIL chain %0d position %0d %s: QN %b, %b expected\", chain, position, name, qn, expected);"
puts $bench "    end"
puts $bench "  endtask\n"

# Shift a random pattern in, and compare scan_out with the bit that entered LENGTH edges before.
puts $bench "  initial begin"
puts $bench "    errors = 0;"
puts $bench "    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin"
puts $bench "      pattern\[cycle\] = CHAINS'(\$urandom());"
puts $bench "      for (int word = 32; word < CHAINS; word += 32) pattern\[cycle\] |= CHAINS'(\$urandom()) << word;"
puts $bench "    end"
puts $bench "    scan_in = pattern\[0\];"
puts $bench "    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin"
puts $bench "      @(negedge clock);"
puts $bench "      for (int chain = 0; chain < CHAINS; chain++) begin"
puts $bench "        if (cycle >= LENGTH\[chain\] && scan_out\[chain\] !== pattern\[cycle - LENGTH\[chain\]\]\[chain\]) begin"
puts $bench "          errors++;"
puts $bench "          if (errors <= 20) \$display(\"FAIL chain %0d after %0d edges: scan_out %b, %b expected\", chain, cycle, scan_out\[chain\], pattern\[cycle - LENGTH\[chain\]\]\[chain\]);"
puts $bench "        end"
puts $bench "      end"
puts $bench "      if (cycle < SHIFT_CYCLES) scan_in = pattern\[cycle\];"
puts $bench "    end\n"

# every flop holds the bit that the chain file puts there
dict for {chain flops} $chains {
  foreach flop $flops {
    lassign $flop position inverted instance
    puts $bench "    check_flop($chain, $position, $inverted, [flop_path $instance].QN, \"$instance\");"
  }
}
puts $bench ""
puts $bench "    if (errors == 0) begin"
puts $bench "      \$display(\"PASS $count chains of $level, lengths [join $lengths {, }], each flop and scan_out as the chain file gives after $shift_cycles shift cycles\");"
puts $bench "    end else begin"
puts $bench "      \$display(\"FAIL %0d mismatches in the scan chains of $level\", errors);"
puts $bench "      \$error(\"scan shift fails\");"
puts $bench "    end"
puts $bench "    \$finish;"
puts $bench "  end\n"
puts $bench "endmodule"
close $bench
puts "scan bench for $level: $count chains, [llength [concat {*}[dict values $chains]]] flops, longest $longest"
