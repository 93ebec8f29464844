# Implementation flow through placement

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC := $(sort $(wildcard constraints/monal_cqe_*.sdc))
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl flow/layer_rc.tcl
CLOCK_SETTINGS := $(FLOW_SETTINGS) flow/settings_clock.tcl
ROUTE_SETTINGS := $(CLOCK_SETTINGS) flow/settings_route.tcl

ifneq ($(shell [ $(FLOW_THREADS) -le 8 ] 2>/dev/null && echo ok),ok)
  $(error FLOW_THREADS must be a number no larger than 8)
endif

export FLOW_DIR FLOW_THREADS FLOW_RTL

# One OpenROAD run at a time on this machine, whatever make's -j says
OPENROAD := flock $(FLOW_DIR)/openroad.lock openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# A stage runs again when the names or contents of its inputs change, dates aside, so a build folder that comes
# back on a fresh checkout is reused. Arguments: stage, inputs, output, command.
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIR)/$(1).hash $(3); \
	  echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(4) > $(FLOW_DIR)/logs/$(1).log 2>&1; then tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; fi; \
	  if [ ! -f $(3) ]; then echo "$(1): $(3) was not written"; exit 1; fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(FLOW_DIR)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan scan pdn global_place place stitch cts repair repair_shift global_route route eco antennas final gds layout views power-sources flow-ci flow-early flow-check flow-check-bad

synth:
	$(call flow_stage,synth,$(FLOW_RTL) flow/synth.tcl flow/abc.script flow/cell_map.v flow/mux_map.v $(FLOW_SETTINGS),$(FLOW_DIR)/synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_DIR)/synth.v flow/floorplan.tcl flow/channel_mouths.tcl flow/pins.tcl $(FLOW_SETTINGS),$(FLOW_DIR)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call flow_stage,scan,$(FLOW_DIR)/floorplan.odb flow/scan.tcl $(FLOW_SETTINGS),$(FLOW_DIR)/scan.odb,$(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call flow_stage,pdn,$(FLOW_DIR)/scan.odb flow/pdn.tcl $(FLOW_SETTINGS),$(FLOW_DIR)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

global_place: pdn
	$(call flow_stage,global_place,$(FLOW_DIR)/pdn.odb flow/global_place.tcl flow/capture.tcl flow/channel_mouths.tcl flow/pins.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(FLOW_DIR)/global_place.odb,$(OPENROAD) flow/global_place.tcl)

place: global_place
	$(call flow_stage,place,$(FLOW_DIR)/global_place.odb flow/place.tcl flow/rebuffer_chains.tcl flow/report.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(FLOW_DIR)/place.odb,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl)

stitch: place
	$(call flow_stage,stitch,$(FLOW_DIR)/place.odb flow/stitch.tcl flow/split_fanout.tcl flow/channel_mouths.tcl $(FLOW_SDC) $(CLOCK_SETTINGS),$(FLOW_DIR)/stitch.odb,$(OPENROAD) flow/stitch.tcl)

cts: stitch
	$(call flow_stage,cts,$(FLOW_DIR)/stitch.odb flow/cts.tcl flow/split_fanout.tcl flow/channel_mouths.tcl $(FLOW_SDC) $(CLOCK_SETTINGS),$(FLOW_DIR)/cts.odb,$(OPENROAD) flow/cts.tcl)

repair: cts
	$(call flow_stage,repair,$(FLOW_DIR)/cts.odb flow/repair.tcl flow/rebuffer_chains.tcl flow/report.tcl $(FLOW_SDC) $(CLOCK_SETTINGS),$(FLOW_DIR)/repair.odb,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/repair.tcl)

repair_shift: repair
	$(call flow_stage,repair_shift,$(FLOW_DIR)/repair.odb flow/repair_shift.tcl $(FLOW_SDC) $(CLOCK_SETTINGS),$(FLOW_DIR)/repair_shift.odb,$(OPENROAD) flow/repair_shift.tcl)

global_route: repair_shift
	$(call flow_stage,global_route,$(FLOW_DIR)/repair_shift.odb flow/global_route.tcl flow/report.tcl $(FLOW_SDC) $(ROUTE_SETTINGS) flow/split_fanout.tcl,$(FLOW_DIR)/global_route.odb,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/global_route.tcl)

route: global_route
	$(call flow_stage,route,$(FLOW_DIR)/global_route.odb flow/route.tcl $(ROUTE_SETTINGS),$(FLOW_DIR)/route.odb,$(OPENROAD) flow/route.tcl)

# ECO rounds on the routed database: repair on the extracted layout, then an incremental detailed route that keeps
# the wires of unchanged nets (flow/eco.tcl), round after round (flow/eco_rounds.sh). FLOW_ECO = 0 takes the routed
# database as it is.
FLOW_ECO ?= 1
ECO_ROUNDS ?= 5
export ECO_ROUNDS
ifeq ($(FLOW_ECO),0)
eco: route
	$(call flow_stage,eco,$(FLOW_DIR)/route.odb,$(FLOW_DIR)/eco.odb,cp $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco.odb)
else
eco: route
	$(call flow_stage,eco,$(FLOW_DIR)/route.odb flow/eco_rounds.sh flow/eco_extract.tcl flow/eco.tcl flow/rebuffer_chains.tcl flow/split_fanout.tcl $(FLOW_SDC) $(ROUTE_SETTINGS),$(FLOW_DIR)/eco.odb,bash flow/eco_rounds.sh)
endif

# Antenna finish on the ECO's result: a net that still breaks the antenna rule loses its diodes and its violating
# buffer takes the next larger size (flow/antennas.tcl); a layout with no violation passes through unchanged
antennas: eco
	$(call flow_stage,antennas,$(FLOW_DIR)/eco.odb flow/antennas.tcl $(ROUTE_SETTINGS),$(FLOW_DIR)/antennas.odb,$(OPENROAD) flow/antennas.tcl)

final: antennas
	$(call flow_stage,final,$(FLOW_DIR)/antennas.odb flow/final.tcl flow/report.tcl $(FLOW_SDC) $(ROUTE_SETTINGS),$(FLOW_DIR)/final.odb,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl)

# GDS from the final DEF, with the kit's cell and SRAM layouts
# KLayout reads the LEFs that the technology file names from the DEF's folder, so the file is made there. The two
# commands stand in braces, so that the stage fails with either and both write to the stage's log. The SRAM LEFs
# also define the macros' bit-cell kit cells (RM_IHPSG13_*_BITKIT_*), which the design never places and the SRAM
# layouts hold under no top cell of that name, so those may stay empty.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach master,$(FLOW_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach master,$(FLOW_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(master).gds)

gds: final
	$(call flow_stage,gds,$(FLOW_DIR)/final.def flow/flow.mk,$(FLOW_DIR)/final.gds,{ \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    --output $(FLOW_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR) \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map && \
	  GDS_ALLOW_EMPTY='RM_IHPSG13_(1P|2P)_BITKIT_' klayout -zz -rd design_name=monal_cqe -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file="" -rd out_file=$(FLOW_DIR)/final.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py; })

layout: gds

# Hand-off views: a Liberty model per corner, the LEF abstract and the SDC, each in a session of its own, beside the
# final netlist, SPEF and GDS, all gathered in $(FLOW_DIR)/views
VIEW_CORNERS := slow typ fast

views: gds
	$(call flow_stage,views_slow,$(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(FLOW_DIR)/views/monal_cqe_slow_1p08V_125C.lib,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call flow_stage,views_typ,$(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(FLOW_DIR)/views/monal_cqe.lef,VIEW_CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call flow_stage,views_fast,$(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(FLOW_DIR)/views/monal_cqe_fast_1p32V_m40C.lib,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call flow_stage,views_func,$(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(FLOW_DIR)/views/monal_cqe_func.sdc,VIEW_CORNER=func $(OPENROAD) flow/views.tcl)
	$(call flow_stage,views_shift,$(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(FLOW_DIR)/views/monal_cqe_shift.sdc,VIEW_CORNER=shift $(OPENROAD) flow/views.tcl)
	cp $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_typ.spef $(FLOW_DIR)/final_fast.spef $(FLOW_DIR)/views/
	@ls $(FLOW_DIR)/views

# Checks
flow-ci: global_place
	CHECK_DB=$(FLOW_DIR)/global_place.odb CHECK_MODE=func $(OPENROAD) flow/check_flow.tcl
	CHECK_DB=$(FLOW_DIR)/global_place.odb CHECK_MODE=shift $(OPENROAD) flow/check_flow.tcl
	CHECK_DB=$(FLOW_DIR)/global_place.odb $(OPENROAD) flow/check_floorplan.tcl

flow-early: global_place
	signoff run signoff/monal_cqe.toml --early $(FLOW_DIR)/global_place.odb --out $(FLOW_DIR)/signoff-early

flow-check: stitch
	CHECK_DB=$(FLOW_DIR)/stitch.odb $(OPENROAD) flow/check_floorplan.tcl

# Supply feed points for the drop analysis, from the power grid
power-sources: pdn
	SOURCES_DB=$(FLOW_DIR)/pdn.odb SOURCES_OUT=signoff/monal_cqe.power.toml $(OPENROAD) flow/power_sources.tcl

# The floorplan check must fail on a copy of the placed design with one bank turned and moved, and report
# failures that the placed design itself does not have
flow-check-bad: place
	CHECK_DB=$(FLOW_DIR)/place.odb BAD_DB=$(FLOW_DIR)/bad_bank.odb $(OPENROAD) tests/cases/turned_bank.tcl
	-CHECK_DB=$(FLOW_DIR)/place.odb $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_placed.log 2>&1
	@if CHECK_DB=$(FLOW_DIR)/bad_bank.odb $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_bad_bank.log 2>&1; then \
	  echo "The floorplan check passed a turned and moved bank"; exit 1; \
	fi
	@grep '^FAIL' $(FLOW_DIR)/logs/check_placed.log > $(FLOW_DIR)/logs/check_placed.fail || true
	@if ! grep '^FAIL' $(FLOW_DIR)/logs/check_bad_bank.log | grep -vxF -f $(FLOW_DIR)/logs/check_placed.fail; then \
	  echo "The floorplan check found nothing new in the bad bank"; exit 1; \
	fi
	@echo "The floorplan check failed on the bad bank, as it must"
