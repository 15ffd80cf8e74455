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

- The slice in place is run R7. Every signal pin is now a wire wide on M3
  or M4, the layers that the top keeps on track in every copy, since R6's
  tall M6 pins broke the kit's rect-only rule at the top. The group pins
  stand on the upper part of the notch side edge, which faces an open band
  of the top in all four copies, and the scan pins above the macro stack.
  It routed in ten passes, and its full `signoff run` meets setup and hold
  in all five modes (+13.5 ps at SS, +7.1 ps at FF; R6 missed by 4.6 ps)
  and leaves two small misses that the ECO stage cannot mend while it only
  swaps thresholds: one pin 2.7 ps over the slew limit and one M3 spacing
  marker at a capture pin (signoff/pending).
  Its sign-off run passes 25 checks, lvs, drc and clocks among them.
- The top's fourth floorplan after the review is run 18: slice R7's
  abstract, the transmit select paired by band again (`u_pair_south`,
  `u_pair_north`, proven equal to the frozen select), the southern memory
  row in place and no fence. Before the tree its global route leaves 686
  tracks of overflow against 3,506 for run 17 and 1,204 for run 15, and
  1,530 after the tree and repair, nearly all in the routing cells that
  hold a slice pin's centre under the L's obstruction. Setup on route
  estimates misses by 227 ps, on capture wires that the route detoured
  through the die margins and on two receive-side nets (design review rows
  65 to 67, runs/denc_route.rst).
  Its detailed route ended its first pass with 106,758 violations and was
  stopped in the second, for memory, so the route is still open.
- Run 15 is still the only top whose detailed route went past one pass (cut
  short at 27,609 router violations after four) and that was put through
  `signoff run`, which had not ended when its pass stopped
  (runs/denc_route.rst).
- Every open item is in signoff/pending with its figure.

The figures below come from runs of commit `b9f135a` (slice R7, top run 18)
and earlier commits for the rows that name earlier runs.

**RTL freeze.** The RTL is frozen. One change has been made since, with its
reason from the routed runs: the transmit select pairs the slices that face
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
| Latency, group completion to transmit | at most 11 clocks | 10 | bench run `latency` |
| Receive, same two lanes every beat | (measured) | 7.42 slots a clock | bench run `rx_conflicts` |
| Mutants caught, top / slice | 26 of 30, 14 of 20 control | top 28 of 30 and 18 of 20, slice 26 of 30 and 18 of 20 | `make bench` (runs/bench.rst) |
| RTL coverage, lines and branches | 90% | 100% and 100% at both levels | `make bench` (runs/bench.rst) |
| Slice cells (synthesis) | 78,000 (1.5 x 52,000 planned) | 30,053 (27,711 logic) | runs/denc_slice_synth.rst |
| Top logic cells (synthesis) | 51,000 (1.5 x 34,000 planned) | 48,139 (signoff `size`, 14,535 registers); corrected estimate about 48,000 | doc/plan.rst (Top size), run 6 |
| Slice outline W, notch | multiples of 8.64 um | 155.52 um, 86.40 um | doc/floorplan.rst |
| Top die | 111,370 um2 (limit goal) | 333.72 x 333.72 um, 111,369 um2 | doc/floorplan_top.rst |
| Slice and die pins on the top's routing tracks | every pin | 0 of 5,136 slice pins and 0 of 4,169 die pins off track (run 18 on slice R7's abstract; run 15 had 832 and 128) | `make own-pin-tracks`, doc/floorplan_top.rst |
| Slice utilization over the L, final | 50% to 54% | 52.9% (R7 final, own floorplan check) | runs/denc_slice_signoff.rst |
| Slice setup and hold, all modes, after routing | 0 ps or better | setup +13.5 ps at SS, hold +7.1 ps at FF (R7 sign-off; R6 -4.6 / +3.4 ps) | runs/denc_slice_signoff.rst |
| Slice port register skew / clock slew | 44.4 ps / 60 ps at TT | pass at every corner (R7 sign-off `clocks`) | runs/denc_slice_signoff.rst |
| Slice static drop, functional workload | 1.0% | pass (signoff `ir`, R7), 77.7 mW | runs/denc_slice_signoff.rst, runs/signoff.csv |
| Slice scan-shift drop at 50% toggle | 1.0% | 0.22% VDD, 0.15% VSS at 22.71 mW (R7 final) | runs/denc_slice_signoff.rst |
| Top scan-shift drop at 50% toggle | 2.0% | 1.77% VDD, 1.78% VSS (run 16b placed, each slice at R4's shift power); 1.78% / 1.80% on run 15's final database | runs/denc_route.rst |
| SLVT share of instances | at most 28% | slice 12.7% (R7 final), top 21.9% (run 15 final) | runs/denc_slice_signoff.rst, runs/denc_route.rst |
| Scan chains, at most 400 flops, within 2% | slice 32, top 48 own | slice 325 to 326 within 0.31% (R7 final), top 48 own of 299 to 300 with 47 lockups, and the 128 slice chains through (run 15 final) | runs/denc_slice_signoff.rst, runs/sim.rst |
| Top clock tree, func setup at SS / hold at FF | 0 ps | +0.8 / +6.3 ps on placement estimates with 6,308 hold buffers (run 18, slice R6's timing views) | runs/denc_route.rst, runs/denc_tree_repair.rst |
| Top global route overflow | none | run 18: 686 tracks before the tree, 1,288 at the first route after it and 1,530 after repair, nearly all in slice edge cells (runs 16b and 17 about 5,200 after repair, run 15 1,204); not met | runs/denc_route.rst |
| Top detailed route | 0 violations | run 18: 106,758 after the first pass, stopped in the second; run 15: 27,609 after four passes; not met | runs/denc_route.rst |
| Every mode signed off at both levels | SIGNOFF PASS | slice not signed off (R7: 25 checks pass, routing and electrical fail on one marker and one slew pin); top FAIL (run 15: lvs, drc, electrical, slack) | signoff/pending, runs/signoff.csv |

## Release

Release 1.0 has not been cut. Neither level is signed off. The slice (R7)
misses on one slew pin and one spacing marker, which the ECO stage cannot
mend until its routed repair works on a routed database. The top's fourth
floorplan (run 18) routes globally with 1,530 tracks of overflow in the
slices' edge cells and misses setup by 227 ps on route estimates, and its
detailed route has not been completed. `make handoff` and the netlist
simulations have not run on R7's final database, and `make signoff` has not
run from a clean checkout.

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
| `make signoff` | every level to GDS, `signoff run` at each level, the own checks, the simulations and the hand-off, side by side where the data allows, with each step's verdict and time in build/signoff/verdicts.txt (doc/build.rst); not yet run from a clean checkout, and its critical path is estimated at 6 h 40 min (signoff/pending) |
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
