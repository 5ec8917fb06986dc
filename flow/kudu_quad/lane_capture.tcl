# ============================================================================
# lane_capture.tcl   short clock branch for the receive input flops
# ============================================================================

# The PHY holds rx_data for 0 ps after the clock pin, so all insertion delay
# at a lane's capture flops has to come back as data delay on 32 inputs.
# Hold repair on the ports alone stalled at -50 ps. The capture flops of each
# lane therefore leave the built tree for a branch of two buffers fed from
# the clock pin and placed among them, so they are clocked well ahead of the
# lane tree. The margin that this takes from the next stage (word_mid and the
# marker compare) is an ordinary flop-to-flop repair.

set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set stage_master  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

foreach lane {0 1 2 3 4} {
  set clock_net [[$block findBTerm rx_clk_$lane] getNet]

  # flops that rx_data_<lane> reaches through its port buffer
  set flops {}
  foreach term [$block getBTerms] {
    if {![string match "rx_data_${lane}\\\[*" [$term getName]]} {
      continue
    }
    set loads [[$term getNet] getITerms]
    while {[llength $loads]} {
      set iterm [lindex $loads 0]
      set loads [lrange $loads 1 end]
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend loads {*}[[[$inst findITerm Y] getNet] getITerms]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
      }
    }
  }
  if {[llength $flops] != 32} {
    error "lane_capture: lane $lane has [llength $flops] capture flops, 32 expected"
  }

  # branch buffer at the centre of the flops
  set x 0
  set y 0
  foreach inst $flops {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set buffer [odb::dbInst_create $block $branch_master rx_clk_${lane}_capture_buffer]
  $buffer setLocation [expr {$x / 32}] [expr {$y / 32}]
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block rx_clk_${lane}_capture]
  $branch_net setSigType CLOCK
  [$buffer findITerm Y] connect $branch_net

  # A BUFx2 stage ahead of the branch buffer holds the capture flops within
  # 5% of the period (100 ps) of the lane's mean clock arrival at the slow
  # corner, as sign-off requires of port registers. With one buffer they
  # were 104 ps early.
  set stage [odb::dbInst_create $block $stage_master rx_clk_${lane}_capture_stage]
  $stage setLocation [expr {$x / 32}] [expr {$y / 32}]
  $stage setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block rx_clk_${lane}_capture_feed]
  $feed_net setSigType CLOCK
  [$stage findITerm A] connect $clock_net
  [$stage findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net

  set old_nets {}
  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    lappend old_nets [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $branch_net
  }

  # tree buffers left without a load go, up the tree
  set old_nets [lsort -unique $old_nets]
  while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq $clock_net || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend old_nets $upstream
  }
  puts "lane_capture: rx_clk_$lane, 32 capture flops on [$stage getName] and [$buffer getName]"
}

global_connect
source [file join [file dirname [info script]] .. common post_cts.tcl]
