# ============================================================================
# scan_swap.tcl: plain flops to scan flops, synchronizers kept
# ============================================================================

source flow/setup.tcl
read_db $build/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops that stay plain
# ----------------------------------------------------------------------------

# The reset synchronizers' two stages keep their asynchronous reset, which no
# scan flop has, and stay off the chains. The lane has none: its reset comes
# registered from the top.
set synchronizers [module_instances $build/synth.v $design sfb_reset_sync]
utl::info FLW 20 "[llength $synchronizers] reset synchronizers: $synchronizers"

proc in_synchronizer {name} {
    global synchronizers
    foreach prefix $synchronizers {
        if {[string first $prefix/ $name] == 0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQN and SDFH differ in their pins, so each flop is rebuilt under its own
# name. SE goes to scan_en. SI loops back to the flop's own QN until the
# chains are stitched by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue

    if {[in_synchronizer $name]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        utl::error FLW 21 "$name is a $master, which has no scan twin"
    }

    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D]   connect $data
    [$scan findITerm QN]  connect $output
    [$scan findITerm SE]  connect $scan_enable
    [$scan findITerm SI]  connect $output
    incr swapped
}

utl::info FLW 22 "$swapped flops swapped for scan flops, $kept synchronizer flops kept"
write_db $build/scan.odb
