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

![Top run 28, the final stage on its detailed route's database, which still has 7,081 router markers](runs/denc_final.png)

The slice is signed off; the top is not. The `signoff` command is the
project's sign-off, and only SIGNOFF PASS counts.

- The slice is run R7e: R7's routed database (every signal pin a wire wide
  on M3 or M4, group pins on the upper part of the notch side edge, scan
  pins above the macro stack) through the ECO stage, which repairs the
  routed database. Its `signoff run` in all five modes ends in **SIGNOFF
  PASS** (28 checks pass, setup +13.1 ps at SS, hold +7.2 ps at FF, 77.7
  mW). Rebuilt from an empty build folder twice (its files as at
  `e8190b5`, then at `7bfecd3` on a new machine), it signed off again with
  the same figures, the second time with 29 checks passing
  (runs/denc_slice_signoff.rst).
- The top's RTL changed after every earlier layout (design review row 88),
  so the top is laid out again from synthesis as run 27, with the flow of
  run 26. Run 27's global route: 832 tracks of overflow at the first route
  and 968 after the two repairs, func setup -138.6 ps at SS on route
  estimates (the receive buffer's head clock gate enable) and hold +3.6
  ps at FF. Its detailed route (four passes, 8 threads) logged 67,041,
  26,966, 26,757 and 9,719 violations and 7,102 at its end (runs 25 and
  26: 7,863 and 7,541). Its final stage stopped on 23 fixed port buffers
  that the global route's repairs had widened in place (DPL-0033), and
  its ECO stopped twice on a pin without access (DRT-1231); the build
  folder was then lost with a change of machine, so run 27 has no final
  database and no sign-off run.
- Run 28 is run 27 made again with one change: the global route puts
  every fixed cell that a repair widened back to its own width (19 cells
  in its second repair), so that the routed database passes the final
  stage's placement check without the ECO. Its placement, tree and global
  route repeat run 27's figures (832 tracks of overflow at the first
  route, func setup -138.6 ps at SS and hold +3.6 ps at FF after the
  repairs). Its detailed route (five passes, 8 threads, 3 h 39 min) ends
  at 7,081 markers, 4,442 of them in `u_slice1`'s notch; its final stage
  passed its placement check, and on extracted parasitics reads func
  setup -218.8 ps at SS on capture inputs behind hold cells and hold -6.1
  ps at FF. On that database the scan hand-off and chain check, the
  netlist simulations (X reset, scan shift, memory BIST through the TAP),
  the VT mix, the pin tracks and the scan-shift IR drop (0.99% / 1.01%
  against 2%) pass, and the rows' utilization (56.8% against 50%) fails.
  Its sign-off run in all five modes: **SIGNOFF FAIL**, 19 checks pass;
  slack (setup -218.2 ps at SS on capture inputs, hold -6.1 ps at FF),
  clocks (port register skew 96.1 ps against 44.4 ps), electrical, ir
  (2.86% / 2.95% against 2.0%), drc, routing, lvs (328 shorts from the
  router's markers) and the two 'tool:' rows (placement, macros) are
  open; the top is not signed off (runs/denc_route.rst, Run 28).
- Run 29 takes run 28's tree and puts each input port's hold delay beside
  its register in the global route, since on run 28's routed database the
  resizer's first delay cell drove the port wire (230 ps at SS on
  `cap_data[732]`, where about 50 ps at FF were wanted). Its global route
  reads func setup -127.5 ps at SS (run 28: -138.6 ps), hold +3.6 ps and
  897 tracks of overflow (968). Its detailed route (four passes, 8
  threads, 3 h 35 min) ends at 6,072 markers (run 28: 7,081), 3,306 of
  them in `u_slice1`'s notch (4,442). Its final stage, on extracted
  parasitics, reads func setup -159.8 ps at SS (run 28: -218.8 ps), still
  on a capture input whose first delay cell drives a net taken round the
  read-out band, and hold -12.3 ps at FF. No ECO and no sign-off run have
  been run on it (runs/denc_route.rst, Run 29).
- Run 30 takes run 29's placement through a tree that prices clock wires
  at the kit's clock correlation (51.4 Ohm/um), at which the placement
  estimates put the late receive and S0 branches where run 29's extracted
  wires do, and hangs the S0 registers on four branches of their own 10 ps
  before the registers' mean (design review row 90). Its tree puts in 153
  hold cells (run 28: 1,297), and its global route 985 delay cells beside
  the port registers (run 29: 3,510) and reads func setup -48.7 ps at SS
  after the repairs (-127.5 ps), with no capture input among the violating
  endpoints, and 891 tracks of overflow (897). Its detailed route stopped
  in its third pass when a session ended, and its databases were lost with
  a change of machine, so it has no final stage, ECO or sign-off run
  (runs/denc_route.rst, Run 30).
- Run 22 (the RTL before row 88), the top before run 28 with a sign-off run:
  **SIGNOFF FAIL**, 18 checks pass; ir 2.92% VDD and 2.95% VSS against
  2.0%, setup -178.4 ps at SS, hold -71.2 ps on capture inputs, 5,564
  router markers after its ECO, port register skew 55.3 ps against 44.4
  ps (runs/denc_route.rst, Sign-off of run 22). Its own checks, netlist
  simulations, flat timing and hand-off views ran on that database and
  predate the RTL change.
- Runs 23 to 26 moved the top's overflow and markers into the read-out
  band of `u_slice1`'s notch: a new tree balanced on the slice registers'
  mean arrival (runs 24 to 24h), tap buffers beside the nearest pin and
  all of M7 open in the global route (run 25: 839 tracks at the first
  route, 7,863 violations after four detailed route passes), and more
  room beside the S0 registers (run 26: 7,541). Two in three markers in
  that band lie within 1 um of a regular M9 strap pair, whose via stacks
  reach every rail (design review row 87). A variant of run 27 that keeps
  cells 0.27 um either side of those straps in the band (run 27k, not in
  the flow) stopped at its tree's legalization check (DPL-0033) and has
  not been judged.
- The top's functional IR drop has three causes (runs/denc_ir.rst): each
  memory is counted at its typical view's energy plus the planned figure
  (a pending row), the bumps are now 16 um pads over their net's M9
  straps, and the landing rows get stacks under the mesh pairs, which no
  signed-off top has yet.
- No top database has been routed without markers, and every open item is
  in signoff/pending with its figure.

The figures come from runs of commit `28152cb` (slice R7e), `342f905`
(its rebuild), `dee006f`, `12a5d74` and `8bf8a3e` (run 22's layout, ECO
and sign-off run), `592114f`, `4368f12` and `97be877` (runs 25 and 26),
`e8190b5` (run 27), `18e4b37` (run 28), `cb4af71` (run 29) and earlier commits for the rows that name earlier
runs.

**RTL freeze.** The RTL is frozen. Three changes have been made since, each
with its reason. The TAP takes Update-IR, Update-DR and Test-Logic-Reset on
the falling edge of `tck`, a reset by `tms` clears `start`, and the test
bridge loads an engine's BIST result from a copy that the synchronized done
brackets, and the LINK_STATUS ready bit from a flag that `rst_n` clears,
because an `rst_n` just after an engine's done made `MBIST_STATUS` report a
failing memory as passing (design review row 88; the bench's `bist`,
`resets` and `link` runs check each case, and bench, coverage and mutants
pass, runs/bench.rst). No top run before run 27 has this RTL. The receive buffer registers its head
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
| Group FIFO, every beat in flight finds room | no frame lost | with `tx_ready` at 0, a cycle's last beat and its flush frame fill the 11 entries: 13 frames held (11 in the group FIFO, 2 in the output stage), every frame as the reference model expects | bench run `flow_control` (`fill_held_frames`, runs/bench.rst) |
| Mutants caught, top / slice | 26 of 30, 14 of 20 control | top 29 of 30 and 18 of 20, slice 27 of 30 and 18 of 20 (`make bench` on the RTL of design review row 88) | runs/bench.rst |
| RTL coverage, lines and branches | 90% | 100% and 100% at both levels | `make bench` (runs/bench.rst) |
| Slice cells (synthesis) | 78,000 (1.5 x 52,000 planned) | 30,053 (27,711 logic) | runs/denc_slice_synth.rst |
| Top logic cells (synthesis) | 51,000 (1.5 x 34,000 planned) | 50,635 (run 27's synthesis, sign-off's `size` check; run 22: 50,411); corrected estimate about 48,000 before the registered head read | doc/plan.rst (Top size), runs/denc_route.rst |
| Slice outline W, notch | multiples of 8.64 um | 155.52 um, 86.40 um | doc/floorplan.rst |
| Top die | 111,370 um2 (limit goal) | 333.72 x 333.72 um, 111,369 um2 | doc/floorplan_top.rst |
| Slice and die pins on the top's routing tracks | every pin | 0 of 5,136 slice pins and 0 of 4,169 die pins off track (run 18 on slice R7's abstract; run 15 had 832 and 128) | `make own-pin-tracks`, doc/floorplan_top.rst |
| Slice utilization over the L, final | 50% to 54% | 52.9% (R7 final, own floorplan check) | runs/denc_slice_signoff.rst |
| Slice setup and hold, all modes, after routing | 0 ps or better | setup +13.1 ps at SS, hold +7.2 ps at FF (R7e sign-off; R7 +13.5 / +7.1 ps) | runs/denc_slice_signoff.rst |
| Slice port register skew / clock slew | 44.4 ps / 60 ps at TT | pass at every corner (R7e sign-off `clocks`) | runs/denc_slice_signoff.rst |
| Slice static drop, functional workload | 1.0% | 0.82% VDD, 0.53% VSS at 77.7 mW, pass (signoff `ir`, R7e); our own all-change analysis with sign-off's power table reads 1.63% VDD at the top-row clock buffers, difference not explained | runs/denc_slice_signoff.rst, runs/signoff.csv, runs/denc_ir.rst |
| Slice scan-shift drop at 50% toggle | 1.0% | 0.24% VDD, 0.24% VSS at 22.71 mW (R7e final, memories at their full planned power) | runs/denc_slice_signoff.rst |
| Top scan-shift drop at 50% toggle | 2.0% | run 28's final database (`make own-ir`): 0.99% VDD, 1.01% VSS at 126.0 mW; run 22's final database, each slice at R7e's 22.71 mW, every memory at its full planned power and each bump a 16 um pad: 0.99% VDD, 1.01% VSS (1.82% / 1.84% on its tree database fed at one point a bump) | runs/denc_ir.rst |
| Top static drop, functional workload | 2.0% | run 28's sign-off run: 2.86% VDD, 2.95% VSS with 16 um bump pads and the landing-row stacks, the memories counted at their views' energy plus the planned figure (run 22: 2.92% / 2.95%; run 21e: 5.39% / 5.34%); not met | runs/denc_ir.rst, runs/denc_route.rst |
| SLVT share of instances | at most 28% | slice 12.7% (R7 final), top 22.5% (run 28 final; run 22: 22.8%) | runs/denc_slice_signoff.rst, `make own-vt` |
| Scan chains, at most 400 flops, within 2% | slice 32, top 48 own | slice 325 to 326 within 0.31% (R7e final), top 48 own of 311 to 312 with 47 lockups, spread 0.32%, and the 128 slice chains through (run 28 final; run 22: 46 lockups), all shifted in the netlist simulation | handoff/, runs/sim.rst |
| Top clock tree, func setup at SS / hold at FF | 0 ps | runs 27 and 28 (the RTL of design review row 88): -2.1 ps / -34.6 ps with 1,297 hold cells; run 23: -24.4 ps / -36.8 ps on placement estimates with 1,289 hold cells (run 22: -32.1 ps / -43.5 ps, 1,996), capture inputs left to the route, port registers -9.5 to +28.2 ps from the mean at SS; run 24h: -5.1 ps / -37.0 ps with 1,256 hold cells, the slices 30.3 to 35.5 ps ahead of the registers' mean at SS and 14.1 to 15.7 ps ahead at FF with the route factors; run 25: -7.8 ps / -39.7 ps with 1,186 hold cells, the slices 28.1 to 44.8 ps ahead at SS and 11.2 to 20.5 ps at FF; not met | runs/denc_route.rst |
| Flat timing across the hierarchy, every mode, SS and FF | 0 ps or better | slice R7e with top run 28 (`make own-flat-timing`, the two levels' SPEF joined at the slice pins): setup -218.2 ps at SS and hold -6.1 ps at FF, as in the top's sign-off; through a slice pin setup -47.2 ps at SS (`group_ready` into a slice's head clock gate) and hold -2.1 ps at FF (run 22: -58.2 ps and +10.7 ps); not met | runs/flat_timing.rst |
| Top global route overflow | none | run 29 (delay cells beside the port registers): 832 tracks at the first route and 897 after the repairs; runs 27 and 28: 832 and 968; run 25 (M7 with no tracks kept back): 839 and 936, 713 of them in routing cells with no capacity; run 24h: 1,880 tracks at the first route after the tree (run 23: 1,930, run 22: 1,988); in run 24's report 1,389 of 2,357 tracks lie in routing cells with no capacity, mostly port wires stepping sideways over a slice, where only M7 is open to the top; not met | runs/denc_route.rst |
| Top detailed route | 0 violations | run 29: 8,607 after the fourth pass and 6,072 at the stage's end (8 threads, 3 h 35 min); run 28: 9,700 after the fourth pass and 7,081 at the stage's end (8 threads, 3 h 39 min); run 27: 9,719 after the fourth pass and 7,102 at the stage's end (8 threads); run 26: 7,541 after the fourth pass (12 threads, 1 h 04 min); run 25: 64,770 after the first pass, 7,863 after the fourth (12 threads, 1 h 03 min), most in the read-out band under the strap pairs, and 18,930 markers after the first repair pass of its ECO, which was stopped; run 22: 73,746 after the first pass, 11,380 after the fourth (12 threads, 1 h 23 min), and 5,564 markers after its ECO's six route passes (2 h 43 min); run 21: 2,708 after its ECO's 15 passes; not met | runs/denc_route.rst |
| Top setup and hold after routing, func, extracted | 0 ps or better | run 28 sign-off (no ECO): setup -218.2 ps at SS (TNS -102.6 ns, capture input `cap_data[732]` behind two hold cells, the first of them driving the port wire), hold -6.1 ps at FF; run 29 (the delay beside the port registers), final stage on extracted parasitics, no sign-off run: setup -159.8 ps at SS (TNS -98.52 ns), hold -12.3 ps at FF; run 22 sign-off: -178.4 ps / -71.2 ps; not met | runs/denc_route.rst |
| Every mode signed off at both levels | SIGNOFF PASS | slice SIGNOFF PASS (R7e, 29 checks); top SIGNOFF FAIL (run 28: 19 pass; slack, clocks, electrical, ir, drc, routing, lvs shorts, placement and macros open) | signoff/pending, runs/denc_route.rst |

## Release

Release 1.0 has not been cut, because the top is not signed off. The slice
(R7e) passes `signoff run` in all five modes, and `signoff run --release`
on its final database passes too. The top's latest sign-off run is run
28's, on its routed database with no ECO (7,081 router markers): it fails,
with slack, clocks, electrical, ir, drc, routing and lvs shorts open. On
that database the netlist simulations pass on both levels' final
netlists, the scan hand-off files are written, and `make own-flat-timing`
and `make own-overlaps` ran in full. The top's views (`make handoff`) were
last written from run 22's final database and still carry its route's
markers (runs/denc_route.rst, Hand-off views of run 22). `signoff run
--release` on the top and `make signoff` from a clean checkout have not
run. Every open item is in signoff/pending with its figure and cause.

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
