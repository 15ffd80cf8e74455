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

![Top after its detailed route, run 15](runs/denc_final.png)

The design is **not signed off** at either level. The `signoff` command is
the project's sign-off, and only SIGNOFF PASS counts.

- The slice in place is run R6. Its M6 pins are drawn tall enough to hold
  a wire on the top's tracks in all four orientations, the BIST pins stand
  at the concave corner and the test controls on the notch side edge. It
  routed with 0 router violations, and its ECO stage ends after four
  threshold swaps, which change no wire, because the stage's routed repair
  stops on the detailed router's guides. Its full `signoff run` passes 27
  checks, clocks, electrical, lvs and drc among them, and leaves slack
  open: setup misses by 4.6 ps at SS on two clock-gate enables, and hold
  is +3.4 ps at FF.
- The top has three new floorplans from the top floorplan review, all
  placed on R6's abstract: run 16 (landing rows, S0 straight across from
  its pins, the paired transmit select), 16b (with the southern memory row
  one strap pitch lower) and 17 (16b with the east pair of the select in
  the north band). Every slice pin and die pin is now on track. None
  routes yet: after the new clock tree, the global route leaves 5,209
  gcells of overflow (16b) and 4,331 (17) against run 15's 1,204 (about
  5,200 tracks in both after repair), and setup on route estimates
  misses by 215.7 and 328.7 ps. Most of the overflow lies at the slices'
  notch side edges and where the select's buses enter
  the north band. A one-iteration detailed route of run 17 showed that the
  edge overflow does not clear, and that the tall M6 pins break the kit's
  rect-only rule where a thinner wire ends on them (design review rows 62
  to 64).
- Run 15 is still the only top that has been detail-routed (cut short at
  27,609 router violations) and put through `signoff run`, which had not
  ended when its pass stopped (runs/denc_route.rst).
- Every open item is in signoff/pending with its figure.

The figures below come from runs of commit `984b9fe` and the route-stage
fix after it, and each row names its run.

**RTL freeze.** The RTL is frozen. One change has been made since, with its
reason from the top floorplan review's wire counts: the transmit select
pairs the slices by side (`u_pair_west`, `u_pair_east`) before an OR. It is
proven equal to the frozen select, alone, in the arbiter and in the whole
top (`make equiv-tx-select`), and the bench, mutants and coverage pass on it
(design review row 54). The die outline for the limits: **333.72 x 333.72
um, 111,369 um2** at the top and 155.52 x 155.52 um at the slice, as the
limits' die-area goals give.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Capture throughput, two words a slice a beat | at least 97 beats per 100 clocks | 99.2 | bench run `throughput` (`make bench`) |
| Full rate, one slice, eight words a beat | at least 97 | 99.2 | bench run `fullrate` |
| Latency, group completion to transmit | at most 11 clocks | 10 | bench run `latency` |
| Receive, same two lanes every beat | (measured) | 7.42 slots a clock | bench run `rx_conflicts` |
| Mutants caught, top / slice | 26 of 30, 14 of 20 control | top 28 of 30 and 18 of 20, slice 26 of 30 and 18 of 20 | `make bench` (runs/bench.rst) |
| RTL coverage, lines and branches | 90% | 100% and 100% at both levels | `make bench` (runs/bench.rst) |
| Slice cells (synthesis) | 78,000 (1.5 x 52,000 planned) | 30,053 (27,711 logic) | runs/denc_slice_synth.rst |
| Top logic cells (synthesis) | 51,000 (1.5 x 34,000 planned) | 48,139 (signoff `size`, 14,535 registers); corrected estimate about 48,000 | doc/plan.rst (Top size), run 6 |
| Slice outline W, notch | multiples of 8.64 um | 155.52 um, 86.40 um | doc/floorplan.rst |
| Top die | 111,370 um2 (limit goal) | 333.72 x 333.72 um, 111,369 um2 | doc/floorplan_top.rst |
| Slice and die pins on the top's routing tracks | every pin | 0 of 5,136 slice pins and 0 of 4,169 die pins off track (runs 16, 16b and 17; run 15 had 832 and 128) | `make own-pin-tracks`, doc/floorplan_top.rst |
| Slice utilization over the L, final | 50% to 54% | 52.7% (R6 final, own floorplan check) | runs/denc_slice_signoff.rst |
| Slice setup and hold, all modes, after routing | 0 ps or better | setup -4.6 ps at SS (R6 sign-off, 2 endpoints; -13.3 ps on 5 before the ECO's swaps), hold +3.4 ps at FF | runs/denc_slice_signoff.rst |
| Slice port register skew / clock slew | 44.4 ps / 60 ps at TT | pass at every corner (R6 sign-off `clocks`); 31.2 ps at SS and 41.8 ps at TT on the flow's extraction | runs/denc_slice_signoff.rst |
| Slice static drop, functional workload | 1.0% | pass (signoff `ir`, R6), 77.7 mW | runs/denc_slice_signoff.rst, runs/signoff.csv |
| Slice scan-shift drop at 50% toggle | 1.0% | 0.19% VDD, 0.15% VSS at 22.70 mW (R6 final) | runs/denc_slice_signoff.rst |
| Top scan-shift drop at 50% toggle | 2.0% | 1.77% VDD, 1.78% VSS (run 16b placed, each slice at R4's shift power); 1.78% / 1.80% on run 15's final database | runs/denc_route.rst |
| SLVT share of instances | at most 28% | slice 13.0% (R6 final), top 21.9% (run 15 final) | runs/denc_slice_signoff.rst, runs/denc_route.rst |
| Scan chains, at most 400 flops, within 2% | slice 32, top 48 own | slice 325 to 326 within 0.31% (R6 final), top 48 own of 299 to 300 with 47 lockups, and the 128 slice chains through (run 15 final) | runs/denc_slice_signoff.rst, runs/sim.rst |
| Top clock tree, func setup at SS / hold at FF | 0 ps | -13.4 / +5.1 ps (16b) and -6.0 / +6.1 ps (17) on placement estimates, with 5,647 and 5,998 hold buffers | runs/denc_route.rst, runs/denc_tree_repair.rst |
| Top global route overflow | none | 5,209 gcells (16b) and 4,331 (17) at the first route after the tree, about 5,200 tracks in both after repair; run 15 1,204; not met | runs/denc_route.rst |
| Top detailed route | 0 violations | 27,609 after four iterations (run 15), not met | runs/denc_route.rst |
| Every mode signed off at both levels | SIGNOFF PASS | slice not signed off (R6: slack open at -4.6 ps, 27 checks pass); top FAIL (run 15: lvs, drc, electrical, slack) | signoff/pending, runs/signoff.csv |

## Release

Release 1.0 has not been cut. Neither level is signed off, and the
closure still has work that it can do: an ECO stage whose routed repair
works on the slice's routed database, a slice pin shape that keeps the
kit's rect-only rule on M6, and a top floorplan whose global route has no
overflow at the slices' notch side edges. `make handoff` and the netlist
simulations have not run on R6's final database; the slice's views from
run R4 and the top's trial views from run 15 are the last ones built.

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
| `make signoff` | every level to GDS, `signoff run` at each level, the own checks, the simulations and the hand-off, side by side where the data allows, with each step's verdict and time in build/signoff/verdicts.txt (doc/build.rst); not yet run from a clean checkout, and its critical path is estimated at over seven hours (signoff/pending) |
| `make equiv-tx-select`, `make equiv-tx-select-bad` | the paired transmit select proven equal to the frozen one (select, arbiter, whole top), and its bad case |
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
