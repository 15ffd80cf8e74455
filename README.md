# Brookside-DENC

DENC is the changed-signal delta encoder of one link port of the emulator link
chip. Each emulation cycle it compares a 4,096-word snapshot (64-bit words, 32
a clock) against the previous one, sends the changed words with their indices
to the link PCS in frames of eight slots, mirrors the far end's snapshot in
sixteen 256x64 memories and streams that mirror back after every end-of-cycle
marker. Four hardened slice partitions (`denc_slice`, eight 128x64 lane
memories each) do the compare and packing; the top (`denc`) holds the
transmit arbiter, the receive scatter, the mirror, read-out, memory BIST and an
IEEE 1149.1 TAP. The kit is ASAP7 and the clock 1.125 GHz.

![Top run 22, the final stage on its ECO's database, which still has 5,564 router markers](runs/denc_final_r22.png)

The slice is signed off; the top is not. The `signoff` command is the
project's sign-off, and only SIGNOFF PASS counts.

- The slice is run R7e: R7's routed database (every signal pin a wire wide
  on M3 or M4, group pins on the upper part of the notch side edge, scan
  pins above the macro stack) through the ECO stage, which now repairs the
  routed database. It put one buffer on a 120 um branch that was 2.7 ps
  over the slew limit, one more where repair found a slew miss, and routed
  again the capture pin net with R7's last spacing marker. Its full `signoff
  run` in all five modes ends in **SIGNOFF PASS** (29 checks pass, setup
  +13.1 ps at SS, hold +7.2 ps at FF; runs/denc_slice_signoff.rst).
- The top's latest routed run is 22, from synthesis on slice R7e's views,
  with the head register held inverted (50,411 logic cells, under the size
  check's 51,000). Its detailed route stood at 11,380 violations after four
  passes, and its ECO stage, run again with six route passes, ended at
  5,564 router markers in 2 h 43 min on 12 threads. The final stage and GDS
  ran on that database (runs/denc_route.rst, Run 22).
- Run 22's `signoff run` (2 h 21 min, -j 8) ends in **SIGNOFF FAIL**: 18
  checks pass; the size item passes (50,411 cells) but its pending row had
  nothing left to hold and is gone; the lvs GDS item passes now that the
  merge keeps the top's own vias (runs 15 and 21e lost 21,120 M4 shapes);
  ir reads 2.92% VDD and 2.95% VSS against 2.0% (run 21e: 5.39% and 5.34%);
  setup misses by 178.4 ps at SS (`u_rx_buffer/head_mask` into
  `u_config/compare_mask`) and hold by 71.2 ps on capture inputs; routing
  fails on the router's markers, clocks on 55.3 ps of port register skew
  (limit 44.4 ps), levels on the slice's release report that predates the
  receive buffer change, and record for want of a `--record` run; every
  miss stands in signoff/pending (runs/denc_route.rst, Sign-off of run 22).
- The top's functional IR drop has three causes (runs/denc_ir.rst):
  sign-off counts each memory at its typical view's energy plus the
  planned figure (423 mW in all where about 174 mW were planned, a pending
  row), each bump was one feed point (now a 16 um pad over its net's M9
  straps), and the landing rows' port buffers were fed only every 10.8 um
  (the grid now adds stacks under the mesh pairs in the landing rows and
  arms, which no routed top has yet).
- Run 23 (run 22 with those stacks and a placement density of 0.50 for the
  north band, which run 22 filled to 97% in places) was judged at global
  route: 1,930 tracks of overflow (run 22: 1,988) and func -183.6 ps after
  two repairs (run 22: -248.4 ps); the demand moved into the middle and
  read-out bands, so it was not routed.
- Runs 24 to 24h rebuild the tree on run 23's placement to put the slices
  where flat timing says they belong (runs/denc_route.rst, Runs 24 to
  24h): the slice's insertion is now its registers' mean clock arrival
  (220.7 ps at SS, not the model's 264.5 ps), pins and registers are
  weighed with route factors measured on run 22, the slices are no longer
  counted as registers of the top, and each slice pin gets a delay chain
  of the root chain's buffer spread from its tap to its pin. Runs 24e and
  24f, without that spread, fell apart at global route (a slice clock pin
  at 671 and 534 ps at FF). Run 24h's tree reads the slices 30 to 35 ps
  ahead of the registers at SS and about 15 ps ahead at FF (run 22's flat
  timing: 110 to 140 and 35 to 60 ps), func setup -5.1 ps. At global
  route run 24g gave func -225.8 ps and hold +6.7 ps after repair with
  2,088 tracks of overflow, and run 24h 1,880 tracks and func -204.2 ps,
  but hold -59.4 ps that its repair left (not yet looked into). None of
  them is detail-routed.
- Run 25 (run 23's placement, run 24h's tree search) changes two things
  that run 24h's global route showed (runs/denc_route.rst, Run 25;
  design review rows 85 and 86). Each clock gate's tap buffer now stands
  beside the nearest pin of the net it hangs on, not beside the net's
  driver: one tap had driven 112 um unbuffered, the route took that wire
  round on a 385 um guide, and the gate's registers came 275 ps late.
  And M7 keeps all its tracks in the global route: over the slices it is
  the only open layer, and its 10% adjustment had cost every column there
  a track. On run 24h's tree database that alone took the first route
  from 1,880 to 920 tracks of overflow. Run 25's global route had 839
  tracks at the first route and 936 after its two repairs, with func
  setup -24.6 ps at SS and hold +9.6 ps at FF on route estimates (run
  24h: -204.2 ps and -59.4 ps). Its detailed route (passes 0 to 3, 12
  threads, 1 h 03 min) ended at 7,863 violations (run 22: 11,380), 2,626
  of them in the read-out band of `u_slice1`'s notch under the regular
  strap pairs, where the landing rows are full. Its ECO stage went to
  18,930 markers after its first repair pass and was stopped there, to
  give the machine to run 26.
- Run 26 places again with the S0 registers' rows filled to 0.55 in
  place of 0.75, to leave room for the capture inputs' hold cells in
  that band. Its tree met func setup (+0.2 ps) with 471 hold cells, its
  global route had 860 tracks of overflow and func -107.0 ps on a
  capture input after repair, and its detailed route ended pass 3 at
  7,541 violations, but the read-out band kept 2,841 of them (run 25:
  2,764), two in three within 1 um of a regular strap pair: the fill
  was not the cause (design review row 87). No top database of runs 23
  to 26 has been through the ECO, so run 22 is still the latest top with
  a sign-off run (SIGNOFF FAIL).
- On run 22's final database the own checks pass but the top's row
  utilization (56.9% against the placement density that the check takes as
  its limit), and the scan-shift drop is 0.99% VDD and 1.01% VSS. The
  netlist simulations pass on slice R7e's and run 22's final netlists (scan
  shift through all 176 chains, four-state reset, MBIST of all 48 memories
  with planted faults; runs/sim.rst).
- `make own-flat-timing` ran in full on R7e and run 22 once two faults of
  its script were fixed: the two levels' SPEF are now joined at the slice
  pins (5,045 drivers had been partly annotated), and the top's port
  budgets count from the register that the top's sign-off chose. The flat
  design then reads as the top's sign-off does (setup -178.4 ps at SS, hold
  -71.2 ps at SS and -65.9 ps at FF), and through a slice pin setup -58.2
  ps at SS (`group_ready` into the slices' head clock gates; -46.3 ps in
  the top's sign-off) and hold +10.7 ps. The scratch run's -140 ps of
  boundary hold came from those faults. The top clocks its registers about
  110 to 140 ps after the slices' at SS; the tree now balances the slice
  pins with the slice registers' mean clock arrival and the measured route
  factors (runs/flat_timing.rst, design review rows 83 and 84).
- No top database has been routed without markers, and every open item is
  in signoff/pending with its figure.

The figures below come from runs of commit `28152cb` (slice R7e),
`6e88f55` (top runs 19 and 19c), `807bbcd` (run 20), `51855e7` (run 21),
`af894b9` (run 21's ECO, 21e), `95ee4a3` (the corrected scan-shift drop)
`dee006f` (run 22's synthesis, placement, tree, global and detailed
route; its ECO ran on `12a5d74`, its final stage, GDS and sign-off run on
`8bf8a3e`, with the GDS merge of `cc2c350` and the bump pads of `da998d5`)
and `8bf8a3e` (run 23), `dbb163a` (`make own-flat-timing` on run 22),
`4555339` (run 24), `e085269` (run 24e; runs 24b to 24d ran on the
working tree between those two), `6c0a79a` (run 24h; runs 24f and 24g
ran on the working tree before it), `592114f` (run 25's tree) with
`4368f12` (its global and detailed route and ECO) and `97be877` (run 26),
and from
earlier commits for the rows that name earlier runs.

**RTL freeze.** The RTL is frozen. Two changes have been made since, each
with its reason from the routed runs. The receive buffer registers its head
read (`head_data`, 608 flops in place of the 8-bit head select), because
run 19's route missed setup by 133.9 ps from that select across the
northern memory row. It is proven equal to the frozen read at every clock
after reset (`make equiv-rx-head`, with its bad cases), and the top's bench,
coverage and mutants pass on it (design review row 72). Its register holds
the data inverted (`head_data_n`) since run 22, because with an inverter
behind every QN output run 21's netlist had 51,212 logic cells against the
size check's 51,000; the same proof covers it (design review row 78). The transmit select pairs the slices that face
one band first (`u_pair_south`, `u_pair_north`) before an OR. Paired by side
in runs 16 to 17, it sent the group buses along the notch side edges, where
those runs overflowed (design review rows 54 and 66). It is proven equal to
the frozen select, alone, in the arbiter and in the whole top (`make
equiv-tx-select`), and the bench, mutants, coverage and the netlist
simulation of run 18's synthesis pass on it (runs/denc_tx_band.rst). The die outline for the limits: **333.72 x 333.72
um, 111,369 um2** at the top and 155.52 x 155.52 um at the slice, as the
limits' die-area goals give.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Capture throughput, two words a slice a beat | at least 97 beats per 100 clocks | 99.2 | bench run `throughput` (`make bench`) |
| Full rate, one slice, eight words a beat | at least 97 | 99.2 | bench run `fullrate` |
| Latency, group completion to transmit | at most 11 clocks | 9 for a full group; 10 for the last partial frame from its `cap_last` and for a full group queued behind the previous snapshot's marker | bench run `latency` (`latency_full_group_clocks`, `latency_clocks`) |
| Receive, same two lanes every beat | (measured) | 7.42 slots a clock | bench run `rx_conflicts` |
| Mutants caught, top / slice | 26 of 30, 14 of 20 control | top 29 of 30 and 17 of 20 (run 22 sign-off run, the BIST timing check added; the other survivor is shown equivalent), slice 26 of 30 and 18 of 20 | runs/bench.rst |
| RTL coverage, lines and branches | 90% | 100% and 100% at both levels | `make bench` (runs/bench.rst) |
| Slice cells (synthesis) | 78,000 (1.5 x 52,000 planned) | 30,053 (27,711 logic) | runs/denc_slice_synth.rst |
| Top logic cells (synthesis) | 51,000 (1.5 x 34,000 planned) | 50,411 (run 22, its sign-off run's `size` item passes; run 21's netlist had 51,212 and failed); corrected estimate about 48,000 before the registered head read | doc/plan.rst (Top size), runs/denc_route.rst |
| Slice outline W, notch | multiples of 8.64 um | 155.52 um, 86.40 um | doc/floorplan.rst |
| Top die | 111,370 um2 (limit goal) | 333.72 x 333.72 um, 111,369 um2 | doc/floorplan_top.rst |
| Slice and die pins on the top's routing tracks | every pin | 0 of 5,136 slice pins and 0 of 4,169 die pins off track (run 18 on slice R7's abstract; run 15 had 832 and 128) | `make own-pin-tracks`, doc/floorplan_top.rst |
| Slice utilization over the L, final | 50% to 54% | 52.9% (R7 final, own floorplan check) | runs/denc_slice_signoff.rst |
| Slice setup and hold, all modes, after routing | 0 ps or better | setup +13.1 ps at SS, hold +7.2 ps at FF (R7e sign-off; R7 +13.5 / +7.1 ps) | runs/denc_slice_signoff.rst |
| Slice port register skew / clock slew | 44.4 ps / 60 ps at TT | pass at every corner (R7e sign-off `clocks`) | runs/denc_slice_signoff.rst |
| Slice static drop, functional workload | 1.0% | 0.82% VDD, 0.53% VSS at 77.7 mW, pass (signoff `ir`, R7e); our own all-change analysis with sign-off's power table reads 1.63% VDD at the top-row clock buffers, difference not explained | runs/denc_slice_signoff.rst, runs/signoff.csv, runs/denc_ir.rst |
| Slice scan-shift drop at 50% toggle | 1.0% | 0.24% VDD, 0.24% VSS at 22.71 mW (R7e final, memories at their full planned power) | runs/denc_slice_signoff.rst |
| Top scan-shift drop at 50% toggle | 2.0% | run 22's final database, each slice at R7e's 22.71 mW, every memory at its full planned power and each bump a 16 um pad: 0.99% VDD, 1.01% VSS (1.82% / 1.84% on its tree database fed at one point a bump) | runs/denc_ir.rst |
| Top static drop, functional workload | 2.0% | run 22's sign-off run: 2.92% VDD, 2.95% VSS with 16 um bump pads, the memories counted at their views' energy plus the planned figure (run 21e: 5.39% / 5.34%); not met | runs/denc_ir.rst, runs/denc_route.rst |
| SLVT share of instances | at most 28% | slice 12.7% (R7 final), top 22.8% (run 22 final) | runs/denc_slice_signoff.rst, `make own-vt` |
| Scan chains, at most 400 flops, within 2% | slice 32, top 48 own | slice 325 to 326 within 0.31% (R7e final), top 48 own of 311 to 312 with 46 lockups, and the 128 slice chains through (run 22 final), all shifted in the netlist simulation | handoff/, runs/sim.rst |
| Top clock tree, func setup at SS / hold at FF | 0 ps | run 23: -24.4 ps / -36.8 ps on placement estimates with 1,289 hold cells (run 22: -32.1 ps / -43.5 ps, 1,996), capture inputs left to the route, port registers -9.5 to +28.2 ps from the mean at SS; run 24h: -5.1 ps / -37.0 ps with 1,256 hold cells, the slices 30.3 to 35.5 ps ahead of the registers' mean at SS and 14.1 to 15.7 ps ahead at FF with the route factors; run 25: -7.8 ps / -39.7 ps with 1,186 hold cells, the slices 28.1 to 44.8 ps ahead at SS and 11.2 to 20.5 ps at FF; not met | runs/denc_route.rst |
| Flat timing across the hierarchy, every mode, SS and FF | 0 ps or better | slice R7e with top run 22 (`make own-flat-timing`, the two levels' SPEF joined at the slice pins): setup -178.4 ps and hold -71.2 ps at SS, hold -65.9 ps at FF, as in the top's sign-off; through a slice pin setup -58.2 ps at SS (`group_ready` into the slices' head clock gates) and hold +10.7 ps; not met | runs/flat_timing.rst |
| Top global route overflow | none | run 25 (M7 with no tracks kept back): 839 tracks at the first route and 936 after the repairs, 713 of them in routing cells with no capacity; run 24h: 1,880 tracks at the first route after the tree (run 23: 1,930, run 22: 1,988); in run 24's report 1,389 of 2,357 tracks lie in routing cells with no capacity, mostly port wires stepping sideways over a slice, where only M7 is open to the top; not met | runs/denc_route.rst |
| Top detailed route | 0 violations | run 26: 7,541 after the fourth pass (12 threads, 1 h 04 min); run 25: 64,770 after the first pass, 7,863 after the fourth (12 threads, 1 h 03 min), most in the read-out band under the strap pairs, and 18,930 markers after the first repair pass of its ECO, which was stopped; run 22: 73,746 after the first pass, 11,380 after the fourth (12 threads, 1 h 23 min), and 5,564 markers after its ECO's six route passes (2 h 43 min); run 21: 2,708 after its ECO's 15 passes; not met | runs/denc_route.rst |
| Top setup and hold after routing, func, extracted | 0 ps or better | run 22 sign-off: setup -178.4 ps at SS (TNS -10.12 ns, `u_rx_buffer/head_mask` into `u_config/compare_mask`), hold -71.2 ps at SS and -65.9 ps at FF on capture inputs; run 21e: -308.8 ps / -3.0 ps; not met | runs/denc_route.rst |
| Every mode signed off at both levels | SIGNOFF PASS | slice SIGNOFF PASS (R7e, 29 checks); top SIGNOFF FAIL (run 22: 18 pass; routing, clocks, levels and record fail; ir, slack, electrical, drc, lvs shorts, placement and macros open) | signoff/pending, runs/denc_route.rst |

## Release

Release 1.0 has not been cut, because the top is not signed off. The slice
(R7e) passes `signoff run` in all five modes, and `signoff run --release`
on its final database passes too. The top's latest routed run (22) ends
its ECO at 5,564 router markers, and its sign-off run fails routing and
leaves ir, slack, electrical, drc and lvs shorts open. The netlist
simulations now pass on both levels' final netlists, and the scan
hand-off files are written from both final databases. The top's views
(`make handoff`) and flat timing (`make own-flat-timing`) read the top's
sign-off report, which run 22's run wrote only late in a session; `make
own-flat-timing` has since run on it in full, and `make handoff` wrote
and read back the views of both levels from their final databases
(runs/denc_route.rst, Hand-off views of run 22), views that still carry
the route's markers. `signoff run --release` on the top and `make signoff` from
a clean checkout have not run. Every open item is in signoff/pending with
its figure and cause.

## Using it

The project needs the machine's `signoff` command (its sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the ASAP7 kit. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: bench, mutants and coverage at both levels, the slice through placement, early sign-off and the floorplan and chain checks |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make slice-place`, `make top-place` | synthesis and our own Tcl stages through detailed placement |
| `make model` | the two Murphi models of the link protocol (outside CI, about 11 minutes) |
| `make slice-gds`, `make top-gds` | the back end of each level: clock tree, routing, final database and GDS |
| `make top-slice-views` | the slice's abstract LEF and one Liberty view a corner, for the top |
| `make scan-handoff` | the scan chain definitions and test protocol under handoff/, from each level's final database, stamped with its checksum |
| `make own-checks`, `make own-checks-bad` | the project's own checks (SLVT share, utilization over the L, channels, scan-shift IR, flat timing) and their bad-input cases |
| `make sim` | the netlist simulations: four-state reset, MBIST through the TAP, scan shift through every chain, each with its bad case |
| `make signoff` | every level to GDS, `signoff run` at each level, the own checks, the simulations and the hand-off, side by side where the data allows, with each step's verdict and time in build/signoff/verdicts.txt (doc/build.rst); not yet run from a clean checkout, and its critical path is estimated at 8 h 57 min with the top's ECO stage (signoff/pending) |
| `make equiv-tx-select`, `make equiv-tx-select-bad` | the paired transmit select proven equal to the frozen one (select, arbiter, whole top), and its bad case |
| `make equiv-rx-head`, `make equiv-rx-head-bad` | the registered head read of the receive buffer proven equal to the frozen read by induction, and its two bad cases |
| `make own-pin-tracks`, `make own-overlaps` | the top's pins against its routing tracks, and sign-off's placement and macro overlap lists read in full (each with a `-bad` case) |
| `make handoff`, `make handoff-bad` | the views of both levels for chip integration (GDS, LEF, Liberty and SPEF a corner, netlist, SDC a mode) from the final databases into build/handoff/, each read back, and the read-back's bad cases |

Make `build/` a link to a cache folder before the first run; every result is
rebuilt from the committed files.

## Documents

- doc/interface.rst: what is seen at the ports and registers
- doc/plan.rst: the plan, with its floorplan and clocking
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes
- doc/build.rst: building and signing off, with the steps of `make signoff`
- doc/floorplan_top_review.rst: a review of the top floorplan against the data flow
- doc/constraints.rst, doc/floorplan.rst, doc/floorplan_top.rst, doc/protocol.rst
- runs/: the table of runs and a record of each run that decided something
- signoff/pending: every target not met yet, with its figure
