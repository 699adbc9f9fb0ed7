set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing in $design"
}

# flops to scan flops
# SDFHx1 has the same QN output as DFFHQNx1, so the function keeps its
# polarity; the chain itself inverts at every stage. SI is parked on the
# flop's own QN until the chains are stitched after global placement, so no
# high-fanout tie net pulls the placement.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF\w*_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    continue
  }
  if {![string match DFFHQNx1_* $master_name]} {
    lappend plain "[$inst getName] $master_name"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# clock gate test enables
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName] SE is driven by logic, not by a tie cell"
  }
  $enable disconnect
  $enable connect $scan_enable
  incr gates
}

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan swap: $swapped flops to SDFHx1, $gates clock gate enables to scan_en"
foreach flop $plain {
  puts "scan swap: not scanned: $flop"
}
