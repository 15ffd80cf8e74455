# OWN CHECKS
# Targets that signoff does not measure, on each level's final database and
# on the outputs of the sign-off runs. The databases are not
# prerequisites, so that a check judges what is there and rebuilds nothing.
# A database that is missing fails the check.
# Every script finds its own paths from DENC_ROOT, which the Makefile
# exports.

OWN_BUILD := $(DENC_ROOT)/build/own_checks
OWN_TESTS := $(DENC_ROOT)/build/tests
OWN_THREADS ?= 2
OWN_SLICE_DATABASE ?= $(DENC_ROOT)/build/denc_slice/final.odb
OWN_TOP_DATABASE ?= $(DENC_ROOT)/build/denc/final.odb
OWN_SLICE_SIGNOFF ?= $(DENC_ROOT)/build/signoff/denc_slice
OWN_TOP_SIGNOFF ?= $(DENC_ROOT)/build/signoff/denc
OWN_MODES := func shift capture mbist tap
OWN_CORNERS := SS FF

OWN_OPENROAD = openroad -exit -no_init -no_splash -threads $(OWN_THREADS)

.PHONY: own-checks own-checks-bad own-vt own-floorplan own-ir own-flat-timing \
  own-vt-bad own-floorplan-bad own-floorplan-top-bad own-ir-bad own-flat-timing-bad \
  own-pin-tracks own-pin-tracks-bad own-overlaps own-overlaps-bad
own-checks: own-vt own-floorplan own-ir own-flat-timing
own-checks-bad: own-vt-bad own-floorplan-bad own-floorplan-top-bad own-ir-bad own-flat-timing-bad

$(OWN_BUILD) $(OWN_TESTS):
	mkdir -p $@

# VT MIX
own-vt: | $(OWN_BUILD)
	status=0; \
	CHECK_DATABASE=$(OWN_SLICE_DATABASE) $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/check_vt_mix.tcl || status=1; \
	CHECK_DATABASE=$(OWN_TOP_DATABASE) $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/check_vt_mix.tcl || status=1; \
	exit $$status

# FLOORPLAN
# Utilization over the L, the slice's macro channels and notch, and at the
# top the utilization over its rows and the channels.
own-floorplan: | $(OWN_BUILD)
	status=0; \
	SLICE_DATABASE=$(OWN_SLICE_DATABASE) SLICE_FINAL=1 $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/check_floorplan.tcl || status=1; \
	CHECK_DATABASE=$(OWN_TOP_DATABASE) $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/check_floorplan_top.tcl || status=1; \
	exit $$status

# SCAN SHIFT IR DROP
# The top takes each slice's power from the slice's run, so the slice goes
# first and a power figure left from an earlier run is removed.
own-ir: | $(OWN_BUILD)
	rm -f $(OWN_BUILD)/ir/denc_slice_shift_power.txt
	status=0; \
	IR_LEVEL=denc_slice IR_OUT=$(OWN_BUILD)/ir CHECK_DATABASE=$(OWN_SLICE_DATABASE) $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/ir_shift.tcl || status=1; \
	IR_LEVEL=denc IR_OUT=$(OWN_BUILD)/ir CHECK_DATABASE=$(OWN_TOP_DATABASE) \
	  IR_SLICE_POWER=$(OWN_BUILD)/ir/denc_slice_shift_power.txt $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/ir_shift.tcl || status=1; \
	exit $$status

# PIN TRACKS
# Slice pins and die pins must give access on the top's tracks. Any top
# database from the pin stage on will do.
OWN_PIN_DATABASE ?= $(OWN_TOP_DATABASE)

own-pin-tracks: | $(OWN_BUILD)
	CHECK_DATABASE=$(OWN_PIN_DATABASE) $(OWN_OPENROAD) $(DENC_ROOT)/scripts/check_pin_tracks.tcl

# OVERLAP LISTS
# Sign-off's placement and macro checks read each slice as its bounding
# box. Every entry of their lists must be a slice and an instance in its
# notch, judged on the database that the sign-off run exported.
OWN_OVERLAP_DATABASE ?= $(OWN_TOP_SIGNOFF)/layout/final.odb
OWN_OVERLAP_REPORT ?= $(OWN_TOP_SIGNOFF)/report.json

own-overlaps: | $(OWN_BUILD)
	CHECK_DATABASE=$(OWN_OVERLAP_DATABASE) OVERLAP_LEGAL_LOG=$(OWN_TOP_SIGNOFF)/placement/legal.log \
	  OVERLAP_MACROS_REPORT=$(OWN_OVERLAP_REPORT) $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/check_overlap_lists.tcl

# FLAT TIMING
# Run-time copies of the kit's SEQ views with the when condition of the
# clock gates' GCLK arc removed, as signoff reads them.
OWN_LIBERTY := $(OWN_BUILD)/liberty
OWN_SEQ := $(foreach vt,L R SL,$(foreach corner,$(OWN_CORNERS),\
  $(OWN_LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(OWN_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# One session for each mode and corner. Every session runs, and the target
# fails if any of them failed.
OWN_FLAT = sta -no_init -no_splash -threads $(OWN_THREADS) -exit $(DENC_ROOT)/scripts/flat_timing.tcl

own-flat-timing: $(OWN_SEQ) | $(OWN_BUILD)
	mkdir -p $(OWN_BUILD)/flat_timing
	failed=""; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    log=$(OWN_BUILD)/flat_timing/$${mode}_$${corner}.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBERTY=$(OWN_LIBERTY) \
	      FLAT_SLICE_OUT=$(OWN_SLICE_SIGNOFF) FLAT_TOP_OUT=$(OWN_TOP_SIGNOFF) \
	      FLAT_REPORT=$(OWN_BUILD)/flat_timing/$${mode}_$${corner}.rpt \
	      $(OWN_FLAT) > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	    grep -E '^(PASS|FAIL)' $$log; \
	  done; \
	done; \
	test -z "$$failed" || { echo "flat timing failed in$$failed"; exit 1; }

# BAD INPUTS
# Each check must fail on a database made wrong on purpose.
OWN_BAD_SLICE ?= $(DENC_ROOT)/build/denc_slice/7_detail_place.odb
OWN_BAD_TOP ?= $(DENC_ROOT)/build/denc/8_detail_place.odb

own-vt-bad: | $(OWN_BUILD) $(OWN_TESTS)
	CHECK_DATABASE=$(OWN_BAD_SLICE) BAD_DATABASE=$(OWN_TESTS)/vt_all_slvt.odb $(OWN_OPENROAD) \
	  $(DENC_ROOT)/tests/cases/vt_all_slvt.tcl
	! CHECK_DATABASE=$(OWN_TESTS)/vt_all_slvt.odb $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/check_vt_mix.tcl > $(OWN_TESTS)/vt_all_slvt.log 2>&1
	grep -q '^FAIL  slvt_share' $(OWN_TESTS)/vt_all_slvt.log

own-floorplan-bad: | $(OWN_BUILD) $(OWN_TESTS)
	CHECK_DATABASE=$(OWN_BAD_SLICE) BAD_DATABASE=$(OWN_TESTS)/slice_fill_channel.odb $(OWN_OPENROAD) \
	  $(DENC_ROOT)/tests/cases/slice_fill_channel.tcl
	! SLICE_DATABASE=$(OWN_TESTS)/slice_fill_channel.odb SLICE_FINAL=1 $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/check_floorplan.tcl > $(OWN_TESTS)/slice_fill_channel.log 2>&1
	grep -q '^FAIL  utilization: .*below the window' $(OWN_TESTS)/slice_fill_channel.log
	grep -q '^FAIL  channel_lane1' $(OWN_TESTS)/slice_fill_channel.log

own-floorplan-top-bad: | $(OWN_BUILD) $(OWN_TESTS)
	CHECK_DATABASE=$(OWN_BAD_TOP) BAD_DATABASE=$(OWN_TESTS)/top_wide_channel.odb $(OWN_OPENROAD) \
	  $(DENC_ROOT)/tests/cases/top_wide_channel.tcl
	! CHECK_DATABASE=$(OWN_TESTS)/top_wide_channel.odb $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/check_floorplan_top.tcl > $(OWN_TESTS)/top_wide_channel.log 2>&1
	grep -q '^FAIL  channel_vertical_south' $(OWN_TESTS)/top_wide_channel.log

own-ir-bad: | $(OWN_BUILD) $(OWN_TESTS)
	CHECK_DATABASE=$(OWN_BAD_SLICE) BAD_DATABASE=$(OWN_TESTS)/ir_one_strap.odb $(OWN_OPENROAD) \
	  $(DENC_ROOT)/tests/cases/ir_one_strap.tcl
	! IR_LEVEL=denc_slice IR_OUT=$(OWN_TESTS)/ir_one_strap CHECK_DATABASE=$(OWN_TESTS)/ir_one_strap.odb \
	  $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/ir_shift.tcl > $(OWN_TESTS)/ir_one_strap.log 2>&1
	grep -q '^FAIL  drop_VDD' $(OWN_TESTS)/ir_one_strap.log

# The flat timing must fail when a sign-off output is missing.
own-flat-timing-bad: $(OWN_SEQ) | $(OWN_TESTS)
	mkdir -p $(OWN_TESTS)/flat_missing
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_LIBERTY=$(OWN_LIBERTY) \
	  FLAT_SLICE_OUT=$(OWN_TESTS)/flat_missing FLAT_TOP_OUT=$(OWN_TOP_SIGNOFF) \
	  FLAT_REPORT=$(OWN_TESTS)/flat_missing.rpt $(OWN_FLAT) > $(OWN_TESTS)/flat_missing.log 2>&1
	grep -q '^FAIL  inputs' $(OWN_TESTS)/flat_missing.log

# The pin check must fail on a top whose north-east slice stands 24 nm
# north and whose tx_valid pin stands 24 nm east.
own-pin-tracks-bad: | $(OWN_BUILD) $(OWN_TESTS)
	CHECK_DATABASE=$(OWN_BAD_TOP) BAD_DATABASE=$(OWN_TESTS)/pin_off_track.odb $(OWN_OPENROAD) \
	  $(DENC_ROOT)/tests/cases/pin_off_track.tcl
	! CHECK_DATABASE=$(OWN_TESTS)/pin_off_track.odb $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/check_pin_tracks.tcl > $(OWN_TESTS)/pin_off_track.log 2>&1
	grep -q '^FAIL  u_slice3 M4 notch_side' $(OWN_TESTS)/pin_off_track.log
	grep -q '^OFF   die/tx_valid M7 north' $(OWN_TESTS)/pin_off_track.log

# The overlap check must fail on a top with a memory on a slice's L, a
# placement log with an entry of two top cells and a line it cannot read,
# and no macro report.
own-overlaps-bad: | $(OWN_BUILD) $(OWN_TESTS)
	rm -f $(OWN_TESTS)/overlap_missing.json
	CHECK_DATABASE=$(OWN_BAD_TOP) BAD_DATABASE=$(OWN_TESTS)/overlap_bad.odb \
	  BAD_LOG=$(OWN_TESTS)/overlap_bad_legal.log $(OWN_OPENROAD) $(DENC_ROOT)/tests/cases/overlap_bad.tcl
	! CHECK_DATABASE=$(OWN_TESTS)/overlap_bad.odb OVERLAP_LEGAL_LOG=$(OWN_TESTS)/overlap_bad_legal.log \
	  OVERLAP_MACROS_REPORT=$(OWN_TESTS)/overlap_missing.json $(OWN_OPENROAD) \
	  $(DENC_ROOT)/scripts/check_overlap_lists.tcl > $(OWN_TESTS)/overlap_bad.log 2>&1
	grep -q '^UNREAD legal line 4' $(OWN_TESTS)/overlap_bad.log
	grep -q '^OTHER legal: .* overlaps ' $(OWN_TESTS)/overlap_bad.log
	grep -q '^OTHER macros: .*u_slice3' $(OWN_TESTS)/overlap_bad.log
	grep -q '^FAIL  macros_report: .*cannot be read' $(OWN_TESTS)/overlap_bad.log
