# BACK END STAGES
SLICE_BACKEND_STAGES := 8_clock_tree 9_global_route 10_detail_route 11_eco

$(SLICE_BUILD)/8_clock_tree.odb: $(SLICE_BUILD)/7_detail_place.odb $(SLICE_FLOW)/clock_tree.tcl $(SLICE_COMMON)
$(SLICE_BUILD)/9_global_route.odb: $(SLICE_BUILD)/8_clock_tree.odb $(SLICE_FLOW)/global_route.tcl $(SLICE_COMMON)
$(SLICE_BUILD)/10_detail_route.odb: $(SLICE_BUILD)/9_global_route.odb $(SLICE_FLOW)/detail_route.tcl $(SLICE_COMMON)
$(SLICE_BUILD)/11_eco.odb: $(SLICE_BUILD)/10_detail_route.odb $(SLICE_FLOW)/eco.tcl $(SLICE_COMMON)

# The ECO repairs on the routed database and routes the nets that it
# changed, and those that the route's last report names in a marker.
# SLICE_ECO_SWAPS_ONLY = 1 ends it after its threshold swaps, with no
# route; the run's record must then list what the swaps leave.
SLICE_ECO_SWAPS_ONLY ?= 0

$(addprefix $(SLICE_BUILD)/,$(addsuffix .odb,$(SLICE_BACKEND_STAGES))):
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	export ECO_SWAPS_ONLY=$(SLICE_ECO_SWAPS_ONLY) ECO_ROUTE_REPORT=$(SLICE_BUILD)/reports/10_route_drc.rpt && $(SLICE_RUN) -log $(SLICE_BUILD)/logs/$(basename $(notdir $@)).log \
	  $(call slice_script,$(basename $(notdir $@)))

# FINAL DATABASE, NETLIST AND DEF
# The final stage reads the ECO's database. SLICE_FINAL_INPUT names the
# routed database instead where the ECO stage has not completed, and the
# run's record must then list the ECO as open.
SLICE_FINAL_INPUT ?= $(SLICE_BUILD)/11_eco.odb

$(SLICE_BUILD)/final.odb: $(SLICE_FINAL_INPUT) $(SLICE_FLOW)/final.tcl $(SLICE_COMMON)
	cd $(SLICE_BUILD) && FINAL_INPUT=$(SLICE_FINAL_INPUT) DENC_ROOT=$(DENC_ROOT) SLICE_BUILD=$(SLICE_BUILD) \
	  SLICE_SDC=$(SLICE_SDC) SLICE_NETLIST=$(SLICE_NETLIST) TMPDIR=/tmp \
	  openroad -exit -no_init -threads $(SLICE_THREADS) -log $(SLICE_BUILD)/logs/final.log $(SLICE_FLOW)/final.tcl

$(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.def: $(SLICE_BUILD)/final.odb ;

# GDS
# KLayout finds the LEFs of its technology file relative to the DEF, so the
# file is written next to it.
SLICE_KIT := $(FLOW_HOME)/platforms/asap7
SLICE_KIT_LEFS := $(SLICE_KIT)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(SLICE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(SLICE_KIT)/lef/fakeregfile_128x64.lef
SLICE_KIT_GDS := $(foreach vt,L R SL,$(SLICE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/klayout.lyt: $(SLICE_KIT)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_KIT_LEFS) --reference-dir $(SLICE_BUILD)

# The kit has no layout for the lane memories, so their cells stay empty.
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def $(SLICE_BUILD)/klayout.lyt
	cd $(SLICE_BUILD) && GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=denc_slice \
	  -rd in_def=final.def -rd in_files="$(SLICE_KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/logs/final_gds.log 2>&1

# PICTURE
$(DENC_ROOT)/runs/denc_slice_final.png: $(SLICE_BUILD)/final.gds $(SLICE_FLOW)/route_picture.py
	cd $(SLICE_BUILD) && SLICE_GDS=$< SLICE_PICTURE=$@ klayout -zz -r $(SLICE_FLOW)/route_picture.py

.PHONY: slice-cts slice-route slice-eco slice-final slice-gds slice-views slice-route-picture
slice-cts: $(SLICE_BUILD)/8_clock_tree.odb
slice-route: $(SLICE_BUILD)/10_detail_route.odb
slice-eco: $(SLICE_BUILD)/11_eco.odb
slice-final: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds
slice-views: top-slice-views
slice-route-picture: $(DENC_ROOT)/runs/denc_slice_final.png

$(DENC_ROOT)/runs/denc_slice_congestion.png: $(SLICE_BUILD)/9_global_route.odb $(SLICE_FLOW)/congestion_picture.tcl
	cd $(SLICE_BUILD) && DENC_ROOT=$(DENC_ROOT) CONGESTION_DB=$< CONGESTION_PNG=$@ \
	  openroad -exit -no_init -no_splash $(SLICE_FLOW)/congestion_picture.tcl

.PHONY: slice-congestion-picture
slice-congestion-picture: $(DENC_ROOT)/runs/denc_slice_congestion.png
