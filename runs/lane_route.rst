======================
Yarrow-SFB Lane Route
======================

1. First routed lane (R1)
=========================

The back-end stages (scan stitching by location, clock tree with the SRAM clock pins on the register
tree, setup and hold repair, global and detailed routing with antenna repair, extraction and GDS)
were first run on the lane of the first lane RTL, which is older than commit 46261a7. The figures
are therefore those of a superseded netlist and are kept to judge the stages, not the design.

.. code-block:: text

   final      slow  setup WNS    -4.2 TNS       -4.2   hold WNS    23.4 TNS      0.0 (ps)
   final      fast  setup WNS   227.4 TNS        0.0   hold WNS     0.9 TNS      0.0 (ps)
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 29 minutes on 8 threads and left two M4 spacing markers, one on each side of
the lane, where the value banks abut the coordinate banks:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_coord_bank_0/u_macro net:value_rdata\[0\]
       bbox = (17.7760, 155.7600) - (17.8000, 155.8080) on Layer M4

The value banks' lowest pins sit on the coordinate banks' M4 obstruction edge. A gap of one row
pair (1.08 um) between the stacked banks is the fix for the next floorplan. The four scan chains
were stitched by location (chain 0 holds 1,021 flops and inverts, since SDFH has only QN).

2. Not done
===========

The run was not repeated on the current RTL, the top was not routed, and `signoff run` was not run
on this layout.
