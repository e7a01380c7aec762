========================
Yarrow-SFB Design Review
========================

The plan of the block was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the hazards of the design itself. Findings R1 to R12 come from that review and findings S1 to S6 from a second review of the corrected plan. Each finding below gives the failing case, its severity, the fix now in the Yarrow-SFB Specification, and the testbench run or flow run that covers it.

+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| No. | Failing case                             | Severity | Fix                                  | Covered by                     |
+=====+==========================================+==========+======================================+================================+
| R1  | A shrink pass whose keys stop early, or  | serious  | The last beat of a shrink pass frees | ``+test=shrink`` (10-entry     |
|     | a fiber of 16 entries or fewer whose     |          | the rest of the fiber and retires    | fiber, and 1,000-entry fiber   |
|     | window never moves, freed only the words |          | it.                                  | whose keys stop at the start,  |
|     | behind the window. The rest of the fiber |          |                                      | with all 4,096 credits back),  |
|     | stayed allocated, the head stopped       |          |                                      | protocol model                 |
|     | there, credit ran out and every lane     |          |                                      |                                |
|     | hung on the shared ``probe_ready``.      |          |                                      |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R2  | A fiber shrunk ahead of an older live    | serious  | Fibers retire in fill order, and a   | ``+test=shrink`` and           |
|     | fiber held its credit without bound      |          | shrink of any other fiber returns    | ``+test=errors`` (shrink out   |
|     | against the 5-cycle target, the pointer  |          | ``error`` and frees nothing. Rule P1 | of order gives ``error`` and   |
|     | table had no way to record the held      |          | bounds when a pass may wait for      | no credit), protocol model (no |
|     | region, and a later large fiber could    |          | fill.                                | deadlock and credit conserved  |
|     | deadlock behind it.                      |          |                                      | under the rules, a             |
|     |                                          |          |                                      | counterexample when they are   |
|     |                                          |          |                                      | broken)                        |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R3  | Ready outputs came from the deepest      | serious  | Every ready and valid output is      | ``+test=reset_core``,          |
|     | stage of the registered reset tree, so   |          | ANDed with its domain's synchronizer | ``+test=reset_axi``,           |
|     | for several cycles after a reset was     |          | output, and the AXI readies are also | ``+test=reset_both``,          |
|     | asserted the ports accepted fill and     |          | low during a core reset.             | ``+test=axi``                  |
|     | probe beats into logic that was being    |          |                                      |                                |
|     | reset, and AXI valids stayed high into   |          |                                      |                                |
|     | the reset.                               |          |                                      |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R4  | A fill beat with ``fill_last`` that was  | serious  | A dropped beat still passes its      | ``+test=overflow`` (overflow   |
|     | dropped for lack of credit left its      |          | fiber, first and last bits to the    | on a last beat and on a middle |
|     | fiber open indefinitely, so the next     |          | lane, which marks the fiber damaged  | beat, counters, ``error``, no  |
|     | pass on it waited for fill and all lanes |          | and closes it. Its results carry     | hang)                          |
|     | hung.                                    |          | ``error``.                           |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R5  | The held window was read again from the  | serious  | Window registers, a bank read only   | ``+test=workload`` (search and |
|     | SRAM in every cycle, so each fill write  |          | when the window moves into it, and a | fill rates at the limits while |
|     | took a search cycle. With fill at 8      |          | one-word write buffer for each bank  | credit lasts), ``+test=walk``  |
|     | nonzeros a cycle the block fell to 24 to |          | that uses the free bank cycles.      | (walks beside fill of every    |
|     | 28 searches a cycle, and a 64-beat       |          |                                      | lane)                          |
|     | refill of one lane stopped every lane    |          |                                      |                                |
|     | through the shared ``probe_ready``.      |          |                                      |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R6  | The window advanced only after a key had | serious  | The window advances when the largest | ``+test=walk`` (one beat a     |
|     | passed its last coordinate, so every     |          | pending key passes the last          | cycle in each lane),           |
|     | word walked cost a stall. Dense keys ran |          | coordinate of the older word, and    | ``+test=latency``              |
|     | at 21 searches a cycle and some results  |          | the next word is read while the beat |                                |
|     | left at cycle 9.                         |          | resolves.                            |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R7  | One east register for each result port   | serious  | A three-entry queue for each port at | ``+test=backpressure`` (random |
|     | with a registered ``res_ready`` either   |          | the east edge, with credits back to  | ``res_ready``, no word lost or |
|     | lost words on a stall or ran at one word |          | the lane.                            | reordered), ``+test=workload`` |
|     | in two or three cycles (11 to 16         |          |                                      | (full rate with ``res_ready``  |
|     | searches a cycle).                       |          |                                      | high)                          |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R8  | The path from a shrink beat to its       | serious  | Latency counted at the ports from    | ``+test=latency`` (credit      |
|     | credit had 8 to 9 stages against the     |          | the probe beat, the freed count      | latency at most 5, result      |
|     | limit of 5.                              |          | registered in the advance cycle, and | latency at most 8)             |
|     |                                          |          | the credit manager in the west strip |                                |
|     |                                          |          | with its output registers at the     |                                |
|     |                                          |          | port.                                |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R9  | With one IR source point for each bump   | serious  | Each bump is modelled as points      | IR run on the floorplan's grid |
|     | at a 50 um pitch the drop read 2.7% at   |          | under its 16 um pad, the limit is    | at both levels, then sign-off  |
|     | 1.6 W/mm². The SRAM band alone draws     |          | split as 0.75% in the lane and 2.25% | IR at both levels              |
|     | about 1.5 W/mm², so the top's former 2%  |          | in the top, and an IR run on the     |                                |
|     | share was exceeded before any logic.     |          | floorplan's grid comes first.        |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R10 | At 80 x 252 um the lane reached only 41% | serious  | The lane's area follows from its     | utilization check of the       |
|     | to 47% utilization, because its cell     |          | synthesized cell area at 53%, with a | placed lane, floorplan check   |
|     | area is near 3,000 um² rather than 5,000 |          | provisional lane of 72 x 226 um in a | in CI                          |
|     | um².                                     |          | 620 x 310 um outline.                |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R11 | The budget of the window-advance loop    | minor    | The budget is 559 ps of nominal      | placed timing of the window    |
|     | left out the 5% derate and the hold      |          | delay at 909 ps, and hold delay goes | loop at SS at 937 ps and 909   |
|     | buffers of the SRAM address, which would |          | on the candidate address registers,  | ps, with a report of its worst |
|     | cost about 150 ps if placed at           |          | never between ``rd_out`` and         | path                           |
|     | ``addr_in``.                             |          | ``addr_in``.                         |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| R12 | The lane row (670 um) was longer than    | minor    | The floorplan figures were           | floorplan and pin-side check   |
|     | the room between the west and east       |          | corrected, and ``axi_clk``,          | in CI                          |
|     | strips (668 um), and ``axi_clk`` was     |          | ``axi_rst_n`` and the AXI reset      |                                |
|     | placed on both the south and the north   |          | synchronizer are on the north side.  |                                |
|     | edge.                                    |          |                                      |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| S1  | Credit was counted in entries while      | serious  | Every beat costs one word, 8         | ``+test=shrink`` (fifteen      |
|     | every beat is written as a whole word,   |          | credits, whatever its count.         | one-entry fibers beside one of |
|     | so a short last beat took more room than |          |                                      | 4,081 entries),                |
|     | it was charged and fill could overwrite  |          |                                      | ``+test=random``, protocol     |
|     | a live word.                             |          |                                      | model (credit conserved)       |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| S2  | A shrink last beat could reach a fiber   | serious  | The fiber enters draining. Its later | ``+test=shrink`` (shrink of an |
|     | whose ``fill_last`` had not arrived, and |          | fill beats are discarded with their  | open fiber), protocol model    |
|     | its outcome was not defined. The fiber   |          | credit returned, and its             |                                |
|     | could neither retire nor keep its freed  |          | ``fill_last`` retires it.            |                                |
|     | words.                                   |          |                                      |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| S3  | The streamer could not tell when a slot  | serious  | Rule F5, with every fiber costing at | ``+test=shrink`` (slot reuse), |
|     | was free again, and a first beat for a   |          | least one word and its last word's   | ``+test=errors``, protocol     |
|     | slot whose fiber was still live          |          | credit returned at retirement. The   | model                          |
|     | overwrote the pointer table.             |          | lane discards a first beat for a     |                                |
|     |                                          |          | live slot and counts a fill error.   |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| S4  | Two lanes could deadlock through the     | serious  | Rule F6, and the lanes never stall   | ``+test=overflow`` (two lanes  |
|     | shared fill stream. A beat waiting for   |          | fill.                                | on the shared fill stream),    |
|     | one lane's credit blocked the fill that  |          |                                      | protocol model (no deadlock    |
|     | another lane's pass waited for, and that |          |                                      | under F6, a counterexample     |
|     | pass held the probe stream and with it   |          |                                      | without it)                    |
|     | the shrink that would have returned the  |          |                                      |                                |
|     | credit.                                  |          |                                      |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| S5  | The AXI slave could accept a transaction | serious  | The core reset reaches the AXI slave | ``+test=reset_core``,          |
|     | while the core domain was in reset, and  |          | through a two-flop synchronizer and  | ``+test=reset_both``,          |
|     | the counters could be reset under a      |          | holds its address and write-data     | ``+test=axi``                  |
|     | transaction in progress.                 |          | readies low. The counters are reset  |                                |
|     |                                          |          | only after those readies are low,    |                                |
|     |                                          |          | and an accepted transaction          |                                |
|     |                                          |          | completes with a response.           |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| S6  | With a repeater register on the probe    | serious  | The probe repeater register is       | ``+test=latency``, placed      |
|     | broadcast the credit of a shrink beat    |          | removed, so the west probe register  | timing of the probe broadcast  |
|     | reached the streamer at edge A + 6,      |          | drives the lane input registers      |                                |
|     | against the limit of A + 5.              |          | directly.                            |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+

The removal of the probe repeater register changes the architecture, so it was reviewed against the same checklist as the plan. Its new risk is the probe broadcast of 91 bits to every lane in one cycle over about 610 um, past the keep-out, which the Yarrow-SFB Specification budgets in section 11.4 and the placed timing of the probe broadcast covers.

The first routed tops were reviewed against the same checklist, by reading their worst paths, the global router's grid and flat timing. Findings C1 to C7 come from that review.

+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| No. | Failing case                             | Severity | Fix                                  | Covered by                     |
+=====+==========================================+==========+======================================+================================+
| C1  | Flat timing put the lanes' registers 31  | serious  | The view carries the registers' mean | flat timing: TR2c group means  |
|     | ps before the top's (run TR2, 537.3      |          | insertion as its clock tree path,    | within 4.8 ps at SS (TR2: 34.9 |
|     | against 568.8 ps at SS). The tree and    |          | which the tree and the clock balance | ps), the view within 0.7 ps of |
|     | the clock balance aligned the latest     |          | align with the top's registers. Its  | flat on each lane's insertion; |
|     | lane register, the view's only clock     |          | SS checks are taken at 100 ps of     | TR5 35.1 ps, lane feeds late   |
|     | figure. The view also read a fill path   |          | input slew, the limit of each data   | after routing; TR7 6.1 ps,     |
|     | 68 ps better than flat, because its      |          | pin. The balance keeps its best of   | flat setup -11.0 ps on fill    |
|     | checks were taken at no input slew, and  |          | eight passes. Since commit 0f8e246   | paths into u_lane_7, which the |
|     | (TR8) 18 ps or more better, as checks    |          | each input check is the lane's own   | view read at least 16 ps       |
|     | were taken at nominal delay on both      |          | timing of the input with its         | better; probe V1: the new      |
|     | sides.                                   |          | derates.                             | views read TR8's path at -18.5 |
|     |                                          |          |                                      | ps against -13.1 ps flat; run  |
|     |                                          |          |                                      | TR9c: flat timing passes (+3.1 |
|     |                                          |          |                                      | ps at SS, view +5.0 ps, groups |
|     |                                          |          |                                      | 6.7 ps apart). Top Closure     |
|     |                                          |          |                                      | sections 2, 8, 10, 11, 13.     |
|     |                                          |          |                                      | Closed.                        |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| C2  | No signal crossed a lane on M7. The      | serious  | M8 joins the global router's range   | probe G1 (M7 guides over the   |
|     | global router blocks its top layer over  |          | with no capacity, so M7 stays open   | lanes, no overflow); Top       |
|     | a macro that obstructs the layer below,  |          | over the lanes. Detailed routing     | Closure, sections 1, 12. TR5:  |
|     | so nets between the strips ran 243 um    |          | keeps to M7, in a session of its own | 42 mm of M7; TR8: no net below |
|     | between two lanes with no repeater (run  |          | since run TR5 (199 nets on M8).      | M7 in a channel, 16 pins over  |
|     | TR2: 87 pins over the slew limit).       |          | Since run TR8 the route stage        | a slew limit (TR7: 30), their  |
|     |                                          |          | obstructs M2 to M6 in the channels   | wire capacitance extracted 37  |
|     |                                          |          | between lanes, so no net crosses     | to 47% above the flow's        |
|     |                                          |          | there below M7. Since run TR12 the   | estimate; TR9c (25% of each    |
|     |                                          |          | route stage takes the tree's         | limit in hand): 2, 1 and 1     |
|     |                                          |          | non-default rules off before the     | pins at SS, TT and FF; a       |
|     |                                          |          | global route, which kept the router  | buffer on the routed top costs |
|     |                                          |          | fault away, and its first repair     | a whole detailed route (probes |
|     |                                          |          | keeps 40% of each slew limit in      | G5, B2, B3), a 40% margin at   |
|     |                                          |          | hand.                                | the last repair lost timing    |
|     |                                          |          |                                      | (G6). Run TR12: no pin over a  |
|     |                                          |          |                                      | slew, load or fanout limit at  |
|     |                                          |          |                                      | any corner in sign-off. Top    |
|     |                                          |          |                                      | Closure sections 13 to 15.     |
|     |                                          |          |                                      | Closed.                        |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| C3  | ``u_lane_4``'s ``res_valid`` missed a    | serious  | The setup pass finds cells through   | run TR5: sign-off setup        |
|     | result queue clock gate's enable by 40.6 |          | the timer. Each queue is held as a   | passes at SS; 1 gate copy      |
|     | ps (run TR2). Its five repeaters and an  |          | bit slice at its port's pins during  | (TR2: 37). Top Closure,        |
|     | ``AO21x1`` stayed RVT, because the route |          | global placement.                    | sections 5, 9, 10. Closed.     |
|     | ECO's setup pass never found a cell with |          |                                      |                                |
|     | a bracketed name, and the gate's clock   |          |                                      |                                |
|     | pin is reached 160 ps before the queue's |          |                                      |                                |
|     | registers.                               |          |                                      |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| C4  | Hold at the top was repaired with a 20   | moderate | The margin is the measured shift     | run TR5: 562 hold buffers,     |
|     | ps margin that stood in for the          |          | from the global-route estimate to    | hold +10.2 ps at FF, sign-off  |
|     | misaligned lanes, and it laid 3,851 hold |          | extraction, 15 ps, with the lanes    | hold passes. Closed.           |
|     | buffers (12% of the top's cells).        |          | aligned (finding C1).                |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| C5  | Neither level had been timed at the ECO  | moderate | Both routed levels are timed at 909  | Yarrow-SFB Top Closure,        |
|     | revision's 909 ps.                       |          | ps by ``scripts/eco_headroom.tcl``.  | section 3 (lane 2.1%, top 5.0% |
|     |                                          |          |                                      | of instances on failing        |
|     |                                          |          |                                      | paths).                        |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| C6  | CI did not hold the top's floorplan to   | minor    | ``make test`` builds the top's       | ``check-floorplan-top`` in     |
|     | its keep-out, pin edges and lane places. |          | floorplan on the placed lane's       | ``make test``, with nine       |
|     |                                          |          | abstract and checks keep-out, pins,  | planted faults.                |
|     |                                          |          | the lane row and the routing layers. |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
| C7  | The last whole run of the top ended on   | minor    | A whole run on the latest routed top | whole runs on TR2b and TR5,    |
|     | stale pending rows, and no whole run     |          | with the current pending list.       | ``runs/signoff.csv``. Closed.  |
|     | read the current list.                   |          |                                      |                                |
+-----+------------------------------------------+----------+--------------------------------------+--------------------------------+
