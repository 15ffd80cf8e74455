Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% OCV and 27 ps setup uncertainty; hold is the worst SS hold
slack with ideal clocks until a clock tree exists. Areas include macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice A, first placement
     - ``denc_slice``
     - detailed placement
     - -160.1
     - -24.46
     - +10.8
     - not routed
     - not run
     - 7,952
     - denc_slice_place.rst
   * - slice E, capture inputs from the top's S0 stage
     - ``denc_slice``
     - detailed placement, global route
     - -1.4
     - -0.03
     - +11.3
     - 0
     - not run
     - 8,256
     - denc_slice_place.rst
   * - slice F, same-clock group_ready and FIFO of 11
     - ``denc_slice``
     - detailed placement
     - +2.2
     - 0.00
     - +11.2
     - not routed
     - not run
     - 8,255
     - denc_slice_place.rst
   * - top, first placement on the placed slice's views
     - ``denc``
     - detailed placement
     - -1572.2
     - -2065.5
     - -4.95
     - not routed
     - not run
     - 118,506 (core)
     - denc_place.rst
   * - top, registered scatter head and fan-out trees
     - ``denc``
     - detailed placement
     - -951
     - -650
     - -4.51
     - global route stopped unconverged
     - not run
     - 10,438 cells, 11,175 memories
     - denc_place.rst
   * - top 6, new receive, transmit and read-out RTL, setup repair
     - ``denc``
     - detailed placement
     - +3.0 (func mode; -186.2 flow SDC, test inputs only)
     - 0.00 (func)
     - -8.7
     - not routed
     - not run
     - 10,370 cells, 11,175 memories
     - denc_place.rst
   * - slice R1, first route and full sign-off (chains not stitched)
     - ``denc_slice``
     - GDS, ``signoff run`` in all five modes
     - -27.0 (SS, sign-off)
     - -0.30 (21 endpoints)
     - +1.1 (FF)
     - 0
     - 0 (deck), 29 router markers, 9 shorts
     - 8,814 cells and macros
     - denc_slice_signoff.rst
   * - slice R2, stitched chains, full sign-off
     - ``denc_slice``
     - GDS, ``signoff run`` in all five modes
     - -28.7 (SS, sign-off)
     - -0.22 (12 endpoints)
     - -4.9 (FF, 19 endpoints)
     - 0
     - 0 (deck), 29 router markers, 9 shorts
     - 8,860 cells and macros
     - denc_slice_signoff.rst
   * - top, clock tree on run 6 with slice views from R1
     - ``denc``
     - clock tree; global route kept overflow
     - -43.2 (func, placement estimate)
     - -1.30 (func)
     - +5.5 (FF)
     - see denc_route.rst
     - not run
     - 11,723 cells, 11,175 memories
     - denc_route.rst
   * - slice R4, M3 capture pins, exit lockups on the clock root, ECO stage
     - ``denc_slice``
     - GDS, ``signoff run`` in all five modes
     - -11.1 (SS, sign-off)
     - -0.28 (42 endpoints)
     - +7.3 (FF)
     - 0
     - 0 (deck), 0 router markers
     - 6,735 cells, 24,186 die
     - denc_slice_signoff.rst
   * - top 9, rebuilt slice, views from the slice's tree
     - ``denc``
     - global route with overflow kept
     - -14.1 (func, after the tree)
     - -0.14 (func)
     - +6.5 (FF)
     - 16,177
     - not run
     - 11,921 cells
     - denc_route.rst
   * - top 10, no arm rows, feedthroughs unbuffered, density 0.56
     - ``denc``
     - global route with overflow kept
     - -1.6 (func, after the tree)
     - 0.00 (func)
     - -30.2 (FF)
     - 16,658
     - not run
     - 11,752 cells
     - denc_route.rst
   * - top 11, rows kept in the horizontal arms
     - ``denc``
     - global route; detailed route running at the end of the pass
     - -8.9 (func, after the tree); -332.6 on route estimates
     - -37.37 (route estimates)
     - -22.2 (FF)
     - 586
     - not run
     - 11,684 cells
     - denc_route.rst
   * - top 13, port buffers where the wires land (rows up to 20 um aside), repair after global route
     - ``denc``
     - global route (repair stopped after 50 min)
     - -1.3 (func, after the tree)
     - 0.00 (func)
     - -26.1 (FF)
     - 4,115 (before repair)
     - not run
     - 11,314 cells
     - denc_route.rst
   * - top 14, buffers straight across, slice views on sign-off's parasitics
     - ``denc``
     - global route (repair stopped after 2 min at 1,000 of 74,338 nets)
     - -8.8 (func, after the tree); -316.5 on route estimates
     - -33.99 (route estimates)
     - +6.8 (FF, after the tree)
     - 1,230
     - not run
     - 11,588 cells
     - denc_route.rst
   * - top 15, nets over 100 um buffered at placement, slice pins on tree roots, no repair after route
     - ``denc``
     - detailed route cut short after four iterations, final, GDS
     - -12.3 (func, after the tree); -181.6 on route estimates
     - -5.59 (func, route estimates)
     - +8.2 (FF, after the tree); -62.0 on route estimates
     - 1,204
     - 27,609 router violations; sign-off drc fails 20 of 22 items
     - 12,294 cells
     - denc_route.rst
   * - slice R5, far clock sinks moved, light gate-copy trees, scan_in hold inside the slice, incremental ECO
     - ``denc_slice``
     - detailed route (ECO not finished)
     - -18.4 (SS, func, flow extraction)
     - -0.09 (7 endpoints)
     - +7.3 (FF)
     - 0
     - 0 router markers, deck not run
     - 6,502 cells (6,586 over the L with taps), 24,186 die
     - denc_slice_signoff.rst
   * - slice R6, M6 pins tall for mirrored copies, BIST pins at the concave corner, ECO of four threshold swaps
     - ``denc_slice``
     - GDS, ``signoff run`` in all five modes
     - -4.6 (SS, sign-off; -13.3 before the swaps)
     - -0.01 (2 endpoints)
     - +3.4 (FF)
     - 0
     - 0 (deck), 0 router markers
     - 6,485.6 cells (sign-off), 52.7% over the L
     - denc_slice_signoff.rst
   * - slice ECO trials on R5's routed database
     - ``denc_slice``
     - ECO route, stopped at 1 violation after 1 h 41 min
     - +5.5 (repair's own estimate)
     - not run
     - +8.5 (FF, repair's estimate)
     - not run
     - 1 router violation
     - R5
     - denc_slice_eco.rst
   * - top 16, landing rows, S0 across from its pins, paired select with the east pair in the northern row gap (R6 abstract)
     - ``denc``
     - detailed placement; FastRoute without tree or repair
     - -24.0 (func, placement estimates, ideal clocks)
     - -0.02
     - -14.6 (SS, ideal clocks)
     - 5,416 (before the tree)
     - not run
     - 11,344 cells
     - denc_route.rst
   * - top 16b, as 16 with the southern memory row 10.8 um lower
     - ``denc``
     - detailed placement; FastRoute without tree or repair
     - -7.6 (func, placement estimates, ideal clocks)
     - -0.01
     - -12.9 (SS, ideal clocks)
     - 4,567 (before the tree)
     - not run
     - 11,280 cells
     - denc_route.rst
   * - top 17, as 16b with the east pair in the north band and the select out of the arms
     - ``denc``
     - detailed placement; FastRoute without tree or repair; one-iteration detailed route probe
     - -7.3 (func, placement estimates, ideal clocks)
     - -0.01
     - -14.0 (SS, ideal clocks)
     - 3,506 (before the tree)
     - 82,249 router violations after one iteration (probe)
     - 12,341 cells
     - denc_route.rst
   * - top 16b, tree and global route on slice R6's final views
     - ``denc``
     - global route after the tree and repair
     - -215.7 (func, route estimates); -13.4 after the tree
     - -3.93 (route estimates)
     - -3.9 (FF, after repair)
     - 5,209 (first route after the tree), 5,218 after repair
     - not run
     - 12,528 cells
     - denc_route.rst
   * - top 17, tree and global route on slice R6's final views
     - ``denc``
     - global route after the tree and repair (second attempt; the first stopped in setup repair)
     - -328.7 (func, route estimates); -6.0 after the tree
     - -20.08 (func, route estimates)
     - +6.4 (FF, after repair)
     - 4,331 (first route after the tree); 5,257 tracks in 4,358 gcells after repair
     - not run
     - 12,341 cells
     - denc_route.rst
   * - top 18, fourth floorplan: slice R7's pins, select paired by band, southern row in place, no fence (R6's timing views)
     - ``denc``
     - detailed placement; FastRoute judges; tree; global route and repair; detailed route stopped in its second pass
     - -227.0 (func, route estimates after repair); +0.8 after the tree
     - -7.14 (func, route estimates)
     - +10.0 (FF, after repair); +6.3 after the tree
     - 686 before the tree (733 on the final placement); 1,288 at the first route after the tree, 1,530 tracks in 1,196 cells after repair
     - 106,758 router violations after the first pass
     - 12,764 cells over 22,918 um2 of rows (55.7%)
     - denc_route.rst
   * - slice R7, every signal pin a wire wide on M3 or M4, group pins above the top's memory rows, scan pins above the macro stack
     - ``denc_slice``
     - GDS, ``signoff run`` in all five modes
     - +13.5 (SS, sign-off)
     - 0
     - +7.1 (FF)
     - 0
     - 0 (deck); 1 router marker (M3 spacing at ``cap_data[300]``) after removing 139 against blockages
     - 6,522.2 cells (sign-off), 52.9% over the L
     - denc_slice_signoff.rst
   * - slice R7e, R7's routed database through the routed ECO (two buffers, 11 nets routed again)
     - ``denc_slice``
     - ECO on the routed database, GDS, ``signoff run`` in all five modes: SIGNOFF PASS
     - +13.1 (SS, sign-off)
     - 0
     - +7.2 (FF)
     - 0
     - 0 (deck and router)
     - 6,522.5 cells (sign-off), 52.9% over the L
     - denc_slice_signoff.rst, denc_slice_eco.rst
   * - top 19, run 18's placement on R7's final views; capture inputs out of the tree's hold repair, east and west die margins closed, second repair (a first attempt with all four margins closed was stopped at 3,407 tracks and -825.9 ps)
     - ``denc``
     - tree; global route and two repairs
     - -133.9 (func, route estimates after repair)
     - -3.50
     - +9.1 (FF)
     - 1,582 at the first route; 3,255 after repair (8,246 BUFx2 hold cells at the route)
     - not run
     - 12,782 cells (55.8%)
     - denc_route.rst
   * - top 19c, as 19 with the kit's delay cells for hold
     - ``denc``
     - tree; global route and two repairs; detailed route stopped in its third pass
     - -109.4 (func, route estimates after repair); -10.1 after the tree
     - -2.05
     - -3.9 (FF, ``cap_last`` only)
     - 1,597 at the first route; 1,772 after repair
     - 96,008 router violations after the first pass; 34,031 markers after the second
     - 12,621 cells (55.1%)
     - denc_route.rst
   * - top 20, run 19c's flow with the receive buffer's head read registered, from synthesis
     - ``denc``
     - detailed placement; tree; global route and two repairs
     - -1,232.0 (func, one capture wire with a 619 um guide; head_data into compare_mask -57.6); +1.8 after the tree
     - -3.41
     - +9.7 (FF)
     - 1,927 at the first route; 2,163 after repair
     - not run
     - 12,840 cells (56.0%)
     - denc_route.rst
   * - top 21, run 20 with the top grid's rail stacks two cuts a level
     - ``denc``
     - detailed placement; tree; global route and two repairs
     - -1,175.9 (func, one detoured capture wire; head_data into compare_mask -94.1); -12.0 after the tree
     - -6.76
     - +9.0 (FF)
     - 1,736 at the first route; 1,713 after repair
     - 62,204 router violations after the first pass, 8,749 after the fourth (see 21e)
     - 12,744 cells (55.6%)
     - denc_route.rst
   * - top 21e, run 21's route after four passes through the ECO stage, R7e's views, route passes capped at 14
     - ``denc``
     - ECO on the routed database (repair, 3,687 nets routed again, 15 route passes); database written aside with markers
     - -308.9 (func, extracted; seven detoured capture wires, the rest within 19 ps)
     - -2.12
     - -3.7 (FF, ``cap_data[1302]``)
     - as run 21
     - 2,708 router markers, 1,980 of them port wires on M7 and M6 against the strap pairs' stacks
     - 12,744 cells before the ECO, 166 added
     - denc_route.rst
   * - top 22, head register held inverted, M7 closed in the strap bands, pins over the slices dealt out by their buffers, R7e's views
     - ``denc``
     - synthesis to detailed route (four passes, 12 threads); ECO (six route passes), final, GDS, ``signoff run``
     - -248.4 (func, global route after two repairs, detoured capture wire ``cap_data[1763]``); -246.5 extracted after the detailed route; -178.4 extracted after the ECO
     - -1.38 (route estimates); -49.12 (extracted); -10.11 (after the ECO)
     - +10.0 (FF, route estimates); +1.1 (extracted); -65.2 after the ECO, on capture inputs
     - 1,988 at the first route
     - 73,746 router violations after the first pass, 11,380 after the fourth, 5,564 after the ECO's sixth
     - 15,228 sequential cells, 51.0% of the rows
     - denc_route.rst
   * - top 23, run 22 with stacks in the landing rows and arms and a placement density of 0.50
     - ``denc``
     - grid to global route (judged there)
     - +3.7 (func, placement); -24.4 (tree); -183.6 (global route after two repairs)
     - -4.86 (route estimates)
     - -36.8 (FF, tree); +9.1 (route estimates)
     - 1,930 at the first route
     - not routed
     - 1,289 hold cells in the tree stage
     - denc_route.rst
   * - flat timing of slice R7e and top run 22 (``make own-flat-timing``, SPEF joined at the slice pins)
     - both
     - ten sessions, every mode at SS and FF
     - -178.4 (whole design, SS); -58.2 through a slice pin (``group_ready`` into the slices' head clock gates)
     - n/a
     - -71.2 (SS), -65.9 (FF); +10.7 through a slice pin
     - n/a
     - n/a
     - n/a
     - flat_timing.rst
   * - top 24, run 23's placement, slices balanced with their registers' mean clock arrival
     - ``denc``
     - tree and global route (judged there)
     - -20.3 (func, tree); -220.0 (global route after two repairs)
     - -5.93 (route estimates)
     - -37.0 (FF, tree); +10.1 (route estimates)
     - 2,048 at the first route
     - not routed
     - 1,281 hold cells in the tree stage
     - denc_route.rst
   * - top 24b to 24d, run 24 with the route factors; with register-path candidates; with every tried net logged
     - ``denc``
     - tree (stopped there)
     - slices 82 to 148 ps ahead at SS with the route factors (24b, 24c); 24d showed each slice tried only on its own macro path
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - denc_route.rst
   * - top 24e, slices left out of the top's registers, hung on the register path
     - ``denc``
     - tree and global route (judged there)
     - -1.9 (func, tree); -479.1 (global route after two repairs)
     - -74.42 (route estimates)
     - -37.0 (FF, tree); -329.7 (route estimates, scan inputs into slice 1, whose clock pin reads 671 ps at FF)
     - 2,004 at the first route
     - not routed
     - 1,992 hold cells in the tree, 7,361 more at global route
     - denc_route.rst
   * - top 24f, slices on their macro path with a delay chain beside the pin
     - ``denc``
     - tree and global route (judged there)
     - +2.6 (func, tree); -408.6 (global route after two repairs)
     - -43.88 (route estimates)
     - -37.0 (FF, tree); -186.8 (route estimates, scan inputs into slice 1, clock pin 533.9 ps at FF)
     - 2,098 at the first route
     - not routed
     - 1,287 hold cells in the tree, 6,799 more at global route
     - denc_route.rst
   * - top 24g, the slices' delay chains spread from tap to pin
     - ``denc``
     - tree and global route (judged there)
     - -6.1 (func, tree); -225.8 (global route after two repairs, capture wire ``cap_data[1712]``)
     - -5.01 (route estimates)
     - -37.3 (FF, tree); +6.7 (route estimates)
     - 2,088 at the first route
     - not routed
     - 1,258 hold cells in the tree, 837 at global route
     - denc_route.rst
   * - top 24h, the chain searched after the idle macro buffers go, up to 16 long (6 threads)
     - ``denc``
     - tree and global route (judged there)
     - -5.1 (func, tree); -204.2 (global route after two repairs); -490.5 under the flow constraints
     - -5.63 (route estimates); -2,299 under the flow constraints
     - -37.0 (FF, tree); -59.4 (route estimates, ``head_data_n`` into the scatter's queue entries, repair stopped short)
     - 1,880 at the first route
     - not routed
     - 1,256 hold cells in the tree
     - denc_route.rst
   * - global route judges e0 to e4 on run 24h's tree database (3 threads, first route only)
     - ``denc``
     - first global route
     - not timed
     - not timed
     - not timed
     - 1,880 (as flowed), 1,904 (pins nearer their buffers), 1,489 (M7's tenth kept in the central square), 1,526 (in the square and the channel cross), 920 (M7 at 0.0)
     - not routed
     - not measured
     - denc_route.rst (Run 25)
   * - top 25, taps beside the nearest pin of their net, M7 with no tracks kept back
     - ``denc``
     - tree and global route; detailed route (see below)
     - -7.8 (func, tree); -24.6 (global route after two repairs)
     - -0.01 (tree); -0.18 (route estimates)
     - -39.7 (FF, tree); +9.6 (route estimates)
     - 839 at the first route, 936 after the repairs
     - see the detailed route row
     - 1,186 hold cells in the tree, 2,806 at global route
     - denc_route.rst
   * - top 25, detailed route passes 0 to 3 (12 threads, 1 h 03 min, 29.9 GB)
     - ``denc``
     - detailed route, before the ECO
     - not timed
     - not timed
     - not timed
     - 430 of the 770 overflow cells with a marker in or beside them
     - 64,770 after pass 0, 7,863 after pass 3
     - not measured
     - denc_route.rst (Run 25's detailed route)
   * - top 25 ECO (12 threads, six route passes), stopped after its first repair pass
     - ``denc``
     - ECO on the pass-3 database, stopped about 1 h 20 min in to free the machine for run 26's route
     - -97.0 (flow constraints, extracted, before repair)
     - -13.85 (same)
     - -1.1 (FF, extracted, before repair)
     - 
     - 26,482 after the touched nets' pass, 18,930 markers after pass 1; nothing written
     - 220 cells added by the repair
     - denc_route.rst (Run 25's ECO, stopped)
   * - top 26, S0 register rows at 0.55 (3 threads for placement, tree and global route; 12 for the detailed route)
     - ``denc``
     - placement, tree, global route, detailed route passes 0 to 3
     - +5.4 (placement); +0.2 (func, tree); -107.0 (global route after two repairs, capture input ``cap_data[1566]``)
     - -0.95 (route estimates)
     - -31.9 (FF, tree); +2.1 (route estimates)
     - 860 at the first route, 963 after the repairs
     - 66,662 after pass 0, 7,541 after pass 3
     - 471 hold cells in the tree, 2,940 at global route
     - denc_route.rst (Run 26)
   * - global route judges on run 25's tree database: pins over every track (f2), 30 congestion iterations (f1, first route; and the stage, stopped after its first route, 8 threads)
     - ``denc``
     - first global route
     - -758.9 with 30 iterations (flow constraints, route estimates; 10 iterations: -168.3)
     - -491.03 with 30 iterations (10: -12.26)
     - -56.2 with 30 iterations (FF, before repair)
     - 831 (f2), 541 (f1), 538 (the stage with 30 iterations)
     - not routed
     - not measured
     - denc_route.rst (Run 25)
   * - top 27, the RTL of design review row 88 (4 threads for placement, 8 for the tree and route)
     - ``denc``
     - placement, tree, global route, detailed route passes 0 to 3; final stage and ECO stopped
     - +3.8 (placement); -2.1 (func, tree); -138.6 (global route after two repairs, capture input ``cap_data[692]``); -212.9 (extracted, the ECO's input)
     - -1.53 (route estimates); -98.88 (extracted)
     - -34.6 (FF, tree); +3.6 (route estimates); -7.0 (extracted)
     - 832 at the first route, 968 after the repairs
     - 67,041 after pass 0, 9,719 after pass 3, 7,102 markers at the stage's end
     - 1,297 hold cells in the tree
     - denc_route.rst (Run 27; Run 27's final stage and ECO)
   * - top 28, run 27 with fixed cells kept at their width in the global route (4 threads for placement, 8 for the tree, route and final stage)
     - ``denc``
     - placement, tree, global route, detailed route passes 0 to 4, final stage and GDS (no ECO); sign-off run in all five modes: SIGNOFF FAIL, 19 checks pass
     - +3.8 (placement); -2.1 (func, tree); -138.6 (global route after two repairs, capture input ``cap_data[692]``); -218.8 (func, final stage, extracted, ``cap_data[732]``)
     - 0.00 (placement); -1.52 (route estimates); -102.99 (final stage, extracted)
     - +19.9 (SS, placement); -34.6 (FF, tree); +3.6 (route estimates); -6.1 (FF, final stage, extracted)
     - 832 at the first route, 968 after the repairs
     - 66,888 after pass 0, 9,700 after pass 3, 7,081 markers after pass 4
     - 56.8% of the rows (final); 1,297 hold cells in the tree
     - denc_route.rst (Run 28)
   * - top 29, run 28's tree database through a global route that puts each input port's hold delay beside its register (8 threads)
     - ``denc``
     - global route, detailed route passes 0 to 4, final stage and GDS (no ECO, no sign-off run)
     - -127.5 (func, global route after two repairs, capture input ``cap_data[757]``); -159.8 (func, final stage, extracted, ``cap_data[757]``)
     - -1.92 (route estimates); -98.52 (final stage, extracted)
     - +3.6 (route estimates); -12.3 (FF, final stage, extracted)
     - 832 at the first route, 897 after the repairs
     - 65,454 after pass 0, 8,607 after pass 3, 6,072 markers after pass 4
     - 57.1% of the rows (final); 3,510 delay cells beside the port registers
     - denc_route.rst (Run 29)
   * - top 30, run 29's placement with clock wires priced at the kit's correlation and S0 branches in the tree (8 threads for the tree and global route, 14 for the detailed route)
     - ``denc``
     - tree, global route; detailed route stopped in pass 2 by the end of a session (50,243 violations after pass 0), and its databases lost with a change of machine
     - +2.3 (func, tree); -48.7 (func, global route after two repairs, ``u_mirror/bank_write_enable[0]`` into ``u_rx_buffer/queued[3]``)
     - -0.48 (route estimates)
     - -39.2 (FF, tree, capture inputs left to the route); +10.0 (route estimates)
     - 866 at the first route, 891 after the repairs
     - 
     - 56.6% of the rows (global route); 153 hold cells in the tree; 985 delay cells beside the port registers
     - denc_route.rst (Run 30)
