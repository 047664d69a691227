# Scan swap: plain flip-flops become mux-D scan flip-flops of the same drive

# The swap deletes and rebuilds the flip-flops that the constraints name, so
# this session reads no constraints.
set skip_constraints 1
source flow/setup.tcl

lassign $::env(SCAN_FLOP_SWAP) plain_family scan_family
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Each flip-flop is rebuilt under its own name with D, CLK and QN on their
# nets and SE on scan_en. SI stays open until the chains are stitched after
# the first global placement. The flip-flops with asynchronous clear
# (DFFASRHQN) have no scan twin and are left as they are.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp "^${plain_family}(x\[0-9\]+)_ASAP7_75t_(\[A-Z\]+)\$" $master_name -> drive flavor]} {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
      incr kept
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster ${scan_family}${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan: no ${scan_family}${drive} for $master_name"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# Clock gates pass the clock while scan_en is high, so that shift reaches
# every flip-flop behind them. Their test enables leave the tie cell that
# synthesis gave them, and a tie cell left without loads goes.
set gates 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {![regexp {^ICG} [[$inst getMaster] getName]] || $test_enable eq "NULL"} {
    continue
  }
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
global_connect
puts "scan: $swapped flip-flops swapped, $kept other sequential cells kept, $gates clock gates on scan_en"

save_stage scan
