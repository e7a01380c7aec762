===========================
Yarrow-SFB Lane Placement
===========================

1. Oldest-fiber path (L1)
=========================

The first full-size lane (24,428 instances with 2,340 taps, 4,086 flops, 29 clock gates) was placed
in a 75.6 x 240.84 um lane at 50.8% and missed 937 ps by 281 ps. Nearly every violating endpoint
started at the pointer table's oldest-fiber index:

.. code-block:: text

   u_pointers.order_head -> u_pointers.words         160 endpoints   -281 ps
   u_pointers.order_head -> u_pointers.start_word    144 endpoints   -278 ps
   u_pointers.order_head -> coord bank addr_in        20 endpoints   -115 ps

The worst path (28 cells, 1,167 ps against 885 ps) selected the oldest fiber's fields with the
index, compared them in the search unit and wrote the result back into the table in the same cycle.
The lane RTL was restructured so that the oldest fiber's start word and a one-hot oldest register
are held in registers, and the window-advance loop was written as a pick among four precomputed
outcomes of the two read-data compares (module ``sfb_lane_window_select``, kept as its own module in
synthesis so the compare stays next to the SRAM pins).

2. After the change (L2, L3)
============================

With the restructured RTL the lane synthesized to 24,331 cells (4,404 flops, 65 clock gates). L2 and
L3 differ only by the one-line east-credit change in the value select, and their worst slack moved
from -41.6 ps to -81.6 ps, which is placement noise, since the new worst path (search unit
``beat_max`` to the lane credit register) does not pass through the changed line. The window-advance
loop met 937 ps in L3 with 2.6 ps of slack:

.. code-block:: text

   u_coord_bank_1/u_macro/clk (fakeram_256x128)   data required   858.9
                                                   data arrival   -856.3
                                                   slack (MET)       2.6

3. Setup repair at placement (L4)
=================================

The placement stage had only electrical repair. A setup repair by sizing and buffering (RVT and LVT
only, no SLVT) was added after global placement, which the clock tree stage repeats in any case.
The lane then met 937 ps at placement.

========  ========  =========  ==========  ==============
Run       WNS (ps)  TNS (ps)   Violating   Area (um2)
========  ========  =========  ==========  ==============
L3        -81.6     -4,179     156         9,217
L4        +0.3      0          0           9,219
========  ========  =========  ==========  ==============

Not checked in these runs: hold with a built tree, the shift mode, the fast corner and anything
after placement.
