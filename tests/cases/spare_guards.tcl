source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]

# One bad edit on a saved stage, which its guard must fail. The database refuses to edit a dont-touch cell or net,
# so each edit lifts the flag first, as a stage that ignored it would.
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare guards: no instance $name"
  }
  return $inst
}

set cases {
  moved scan_stitch {
    set inst [spare spare_0_nand2_0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 540}] $y
    $inst setPlacementStatus FIRM
  }
  resized scan_stitch {
    set inst [spare spare_0_inv_0]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
    $inst setDoNotTouch 1
  }
  removed scan_stitch {
    set inst [spare spare_1_buf_0]
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  input_off_tie scan_stitch {
    set inst [spare spare_0_nor2_0]
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [$inst findITerm A] disconnect
    $inst setDoNotTouch 1
  }
  flop_unclocked scan_stitch {
    set inst [spare spare_0_flop_0]
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    $inst setDoNotTouch 1
  }
  flop_on_root_after_tree cts {
    set inst [spare spare_0_flop_0]
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    set root [[[ord::get_db_block] findBTerm clk] getNet]
    $root setDoNotTouch 0
    [$inst findITerm CLK] connect $root
    $inst setDoNotTouch 1
  }
  unclocked_register scan_stitch {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $::spare_prefix* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        puts "guard case: [$inst getName] unclocked"
        break
      }
    }
  }
}

set case $::env(GUARD_CASE)
set found 0
foreach {name stage script} $cases {
  if {$name eq $case} {
    set found 1
    break
  }
}
if {!$found} {
  error "spare guards: no case $case"
}
read_libraries
read_db [file join $results_dir $stage.odb]
eval $script
if {$case eq "unclocked_register"} {
  read_constraints
  source [file join $platform_dir setRC.tcl]
  set failed [catch {check_endpoints} message]
} else {
  set failed [catch {check_spares $stage} message]
}
if {!$failed} {
  error "guard case $case: passed, which it must not"
}
puts "guard case $case: failed as it must ([string range $message 0 160])"
