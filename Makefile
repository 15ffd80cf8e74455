# Brookside-DENC build. Results go under build/, which may be a link to a cache folder.

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
DENC_ROOT := $(CURDIR)
export DENC_ROOT
SIGNOFF_JOBS ?= 8

.PHONY: all bench early ci signoff model clean
all: bench

include $(wildcard flow/common/common.mk)
include $(wildcard flow/denc_slice/flow.mk)
include $(wildcard flow/denc/flow.mk)
include $(wildcard flow/common/scan.mk)
include $(wildcard murphi/model.mk)
include $(wildcard scripts/checks.mk)
include $(wildcard scripts/own_checks.mk)
include $(wildcard scripts/equivalence.mk)
include $(wildcard sim/sim.mk)
include $(wildcard flow/handoff/handoff.mk)

# FUNCTION
# RTL bench, mutants, coverage and lock at both levels
bench:
	signoff run signoff/denc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/denc_slice.bench
	signoff run signoff/denc.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/denc.bench

# CONTINUOUS INTEGRATION
ci: bench ci-flow ci-floorplan ci-early

# SIGN-OFF
# Both levels from synthesis to GDS, the command at each level, the
# project's own checks, the netlist simulations and the hand-off, as steps
# that run side by side wherever their inputs allow. Each step runs even
# when one before it failed, and its exit status and time go to
# build/signoff/verdicts.txt. The target fails at the end if any step
# failed or left no line there.
SIGNOFF_LOG := build/signoff/verdicts.txt
SIGNOFF_STEPS := slice-place slice-build top-place slice-parasitics top-build denc-slice denc \
                 chains own-checks simulations flat-timing handoff

# Threads and jobs are pinned, so that two runs route alike. The slice's
# back end takes 8 threads, on which slice R7e was built, beside the top's
# placement on 4, the top's back end 8 beside the slice's sign-off on 6
# jobs, and the top's sign-off 8 jobs beside the simulations (3) and the
# own checks (2). The two detailed
# routes never overlap, because the top's tree waits for the final slice.
SIGNOFF_SLICE_THREADS := 8
SIGNOFF_TOP_PLACE_THREADS := 4
SIGNOFF_TOP_THREADS := 8
SIGNOFF_SLICE_JOBS := 6
SIGNOFF_TOP_JOBS := 8

# The top's tree and every later stage take the slice's timing views from
# its final database and the parasitics of a sign-off run of their own,
# which extracts and stops, so that the slice's whole sign-off can run
# beside the top's back end. Every later step of the top is given the same
# database and parasitics, so that none of them remakes the views.
SIGNOFF_SLICE_SPEF := $(DENC_ROOT)/build/signoff/denc_slice.parasitics/parasitics
SIGNOFF_VIEWS := SLICE_FINAL=$(SLICE_BUILD)/final.odb SLICE_SPEF_DIR=$(SIGNOFF_SLICE_SPEF)

# A step stops at once when a file that it reads is missing. A dry run
# (make -n) still runs each step's own make, which prints its commands, so
# it writes its logs and verdicts in a folder of its own, and it skips the
# input test, because it has built nothing.
signoff_dry = $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_out = build/signoff$(if $(signoff_dry),/dry_run)

# $(1) step, $(2) command
signoff_step = mkdir -p $(signoff_out); start=$$(date +%s); ( $(2) ) > $(signoff_out)/$(1).log 2>&1; code=$$?; \
  echo "$(1) exit $$code $$(( $$(date +%s) - start )) s $$(tail -1 $(signoff_out)/$(1).log)" >> $(signoff_out)/verdicts.txt

signoff_inputs = $(if $(signoff_dry),true,for file in $(1); do \
  test -f $$file || { echo "missing input: $$file"; exit 1; }; done)

SIGNOFF_SPEF_FILES := $(foreach corner,SS TT FF,$(SIGNOFF_SLICE_SPEF)/$(corner).spef)
SIGNOFF_FINALS := $(SLICE_BUILD)/final.odb $(TOP_BUILD)/final.odb

.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	mkdir -p build/signoff
	: > $(SIGNOFF_LOG)
	$(MAKE) -j --no-print-directory $(addprefix signoff-,$(SIGNOFF_STEPS))
	cat $(SIGNOFF_LOG)
	test $$(wc -l < $(SIGNOFF_LOG)) -eq $(words $(SIGNOFF_STEPS)) || { echo "a step left no verdict"; exit 1; }
	awk '$$3 != 0 {failed = 1} END {exit failed}' $(SIGNOFF_LOG)

# SLICE AND TOP PLACEMENT
# The top places on the abstract and the slow timing view of the placed
# slice while the slice routes.
signoff-slice-place:
	$(call signoff_step,slice_place,$(MAKE) -j1 slice-place SLICE_THREADS=$(SIGNOFF_SLICE_THREADS))

signoff-slice-build: signoff-slice-place
	$(call signoff_step,slice_build,$(call signoff_inputs,$(SLICE_BUILD)/7_detail_place.odb) && \
	  $(MAKE) -j1 slice-gds slice-scan-handoff SLICE_THREADS=$(SIGNOFF_SLICE_THREADS))

signoff-top-place: signoff-slice-place
	$(call signoff_step,top_place,$(call signoff_inputs,$(SLICE_BUILD)/7_detail_place.odb) && \
	  $(MAKE) -j1 top-place TOP_THREADS=$(SIGNOFF_TOP_PLACE_THREADS) \
	  SLICE_FINAL=$(SLICE_BUILD)/7_detail_place.odb SLICE_SPEF_DIR=$(SIGNOFF_SLICE_SPEF))

# SLICE PARASITICS AND TOP BACK END
signoff-slice-parasitics: signoff-slice-build
	$(call signoff_step,slice_parasitics,$(call signoff_inputs,$(SLICE_BUILD)/final.odb) && \
	  signoff run signoff/denc_slice.toml -j $(SIGNOFF_SLICE_JOBS) --only parasitics \
	  --out build/signoff/denc_slice.parasitics)

# The parasitics must be newer than the slice's final database, so that
# those of an earlier run never stand in.
signoff-top-build: signoff-top-place signoff-slice-parasitics
	$(call signoff_step,top_build,$(call signoff_inputs,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds \
	  $(TOP_BUILD)/8_detail_place.odb $(SIGNOFF_SPEF_FILES)) && \
	  $(if $(signoff_dry),true,for spef in $(SIGNOFF_SPEF_FILES); do test $$spef -nt $(SLICE_BUILD)/final.odb || \
	    { echo "$$spef is older than the slice's final database"; exit 1; }; done) && \
	  $(MAKE) -j1 top-slice-views top-gds top-scan-handoff TOP_THREADS=$(SIGNOFF_TOP_THREADS) $(SIGNOFF_VIEWS))

# SIGN-OFF RUNS
signoff-denc-slice: signoff-slice-parasitics
	$(call signoff_step,denc_slice,$(call signoff_inputs,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds) && \
	  signoff run signoff/denc_slice.toml -j $(SIGNOFF_SLICE_JOBS) --out build/signoff/denc_slice)

signoff-denc: signoff-top-build signoff-denc-slice
	$(call signoff_step,denc,$(call signoff_inputs,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds \
	  build/signoff/denc_slice/report.json) && \
	  signoff run signoff/denc.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/denc)

# OWN CHECKS, CHAINS AND SIMULATIONS
# Beside the top's sign-off, except the flat timing, which reads both
# sign-off runs. A check added to own-checks must be added here too.
signoff-chains: signoff-top-build
	$(call signoff_step,chains,$(call signoff_inputs,$(SIGNOFF_FINALS)) && \
	  $(MAKE) -j1 slice-check-floorplan SLICE_CHECKED=$(SLICE_BUILD)/final.odb top-check-chains $(SIGNOFF_VIEWS))

signoff-own-checks: signoff-top-build
	$(call signoff_step,own_checks,$(call signoff_inputs,$(SIGNOFF_FINALS)) && \
	  $(MAKE) -j1 own-vt own-floorplan own-ir own-pin-tracks own-vt-bad own-floorplan-bad own-floorplan-top-bad \
	  own-ir-bad own-pin-tracks-bad)

signoff-simulations: signoff-top-build
	$(call signoff_step,simulations,$(call signoff_inputs,$(SLICE_BUILD)/final.v $(TOP_BUILD)/final.v) && \
	  $(MAKE) -j3 sim)

signoff-flat-timing: signoff-denc signoff-denc-slice
	$(call signoff_step,flat_timing,$(call signoff_inputs,build/signoff/denc_slice/report.json \
	  build/signoff/denc/report.json) && \
	  $(MAKE) -j1 own-flat-timing own-flat-timing-bad own-overlaps own-overlaps-bad)

# HAND-OFF
signoff-handoff: signoff-denc signoff-denc-slice
	$(call signoff_step,handoff,$(call signoff_inputs,$(SIGNOFF_FINALS) build/signoff/denc_slice/report.json \
	  build/signoff/denc/report.json) && \
	  $(MAKE) -j1 handoff handoff-bad)

clean:
	rm -rf build/*
