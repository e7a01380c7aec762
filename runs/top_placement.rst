==========================
Yarrow-SFB Top Placement
==========================

1. Result queues away from their pins (T1)
==========================================

The first top placement (eight placed-lane abstracts, 18,526 synthesized cells of its own) missed
937 ps by 530 ps. Every worst path ran from a result queue's head register to its ``res_data``
port:

.. code-block:: text

   g_port[1].u_result_queue/res_data[1]  ->  res_data[92]   arrival 1111.2   required 580.9   slack -530.3
   wire18539/Y (BUFx16f_ASAP7_75t_R)      359.4 ps on one segment

Timing-driven placement had pulled each queue about halfway toward the lane that feeds it, so the
port register was several hundred micrometres from its pin, against the plan's 30 um. Repair then
inserted 7,565 buffers.

2. Port registers held at their pins (T2)
=========================================

The result queues were held in a region over the east strip during global placement, and every
register that a port reaches through buffers alone was held 3 um inside its pin (1,225 registers),
then released for legalization, followed by the setup repair of the placement stage. The result
ports then met their budget, and the worst paths moved to the reset synchronizer's output, which is
ANDed into every ready and valid port on all three edges:

.. code-block:: text

   u_reset_tree/u_reset_sync/rst_n_out  ->  res_valid[4]   slack -249.1

========  ========  ==============================================
Run       WNS (ps)  Worst path
========  ========  ==============================================
T1        -530.3    result queue head register to res_data
T2        -249.1    core reset synchronizer to res_valid
========  ========  ==============================================

One synchronizer in the south strip cannot reach ports on the east, west and north edges in one
cycle. The fix is in the RTL: a copy of the core reset synchronizer beside each edge's port
registers, each gating its own edge's ready and valid outputs. It is not made yet, so the top
misses the -47 ps target at placement. T2 ended at a TNS of -40,518 ps over 760
endpoints, with the other long paths at -91 ps (east queue credit to lane 0), -75 ps (res_ready into
its queue) and -62 ps (fill repeater to lane 7).

Not checked: hold with a built tree, the shift mode and the fast corner.
