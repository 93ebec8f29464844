# Revision B: an ECO on revision A's routed database in $(FLOW_DIR), built in $(REVB_DIR)
# The stages read revision A's files and never make them, so revision A must be built first (make gds).

REVB_DIR ?= $(FLOW_DIR)/revb
REVB_SDC := constraints/revb/monal_cqe_func.sdc $(FLOW_SDC)
REVB_SETTINGS := $(ROUTE_SETTINGS) flow/revb/settings.tcl flow/revb/legalize.tcl
REVB_OPENROAD := flock $(FLOW_DIR)/openroad.lock openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

export REVB_DIR

# As flow_stage, with the hashes and logs in the revision B folder. Arguments: stage, inputs, output, command.
define revb_stage
	@mkdir -p $(REVB_DIR)/logs $(REVB_DIR)/reports
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$(cat $(REVB_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "revb $(1): inputs unchanged"; \
	else \
	  rm -f $(REVB_DIR)/$(1).hash $(3); \
	  echo "revb $(1): running, log in $(REVB_DIR)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(4) > $(REVB_DIR)/logs/$(1).log 2>&1; then tail -n 30 $(REVB_DIR)/logs/$(1).log; exit 1; fi; \
	  if [ ! -f $(3) ]; then echo "revb $(1): $(3) was not written"; exit 1; fi; \
	  echo "revb $(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(REVB_DIR)/$(1).hash; \
	fi
endef

.PHONY: revb revb-pins revb-axi revb-route revb-final revb-gds revb-congestion revb-checks revb-floorplan revb-signoff revb-views

revb: revb-gds

# PHY pins to the north edge, with repeaters by distance
revb-pins:
	$(call revb_stage,pins,$(FLOW_DIR)/final.odb flow/revb/pins.tcl $(REVB_SDC) $(REVB_SETTINGS),$(REVB_DIR)/pins.odb,$(REVB_OPENROAD) flow/revb/pins.tcl)

# AXI port paths at the revision B budgets, on revision A's extraction
revb-axi: revb-pins
	$(call revb_stage,axi,$(REVB_DIR)/pins.odb $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef flow/revb/axi.tcl $(REVB_SDC) $(REVB_SETTINGS),$(REVB_DIR)/axi.odb,$(REVB_OPENROAD) flow/revb/axi.tcl)

# Incremental detailed route of the nets that differ from revision A's routed database, then antenna rounds
revb-route: revb-axi
	$(call revb_stage,route,$(REVB_DIR)/axi.odb $(FLOW_DIR)/final.odb flow/revb/route.tcl $(REVB_SETTINGS),$(REVB_DIR)/route.odb,$(REVB_OPENROAD) flow/revb/route.tcl)

revb-final: revb-route
	$(call revb_stage,final,$(REVB_DIR)/route.odb flow/revb/final.tcl flow/report.tcl $(REVB_SDC) $(REVB_SETTINGS),$(REVB_DIR)/final.odb,QT_QPA_PLATFORM=offscreen $(REVB_OPENROAD) flow/revb/final.tcl)

# GDS as for revision A, made in the revision B folder
revb-gds: revb-final
	$(call revb_stage,gds,$(REVB_DIR)/final.def flow/revb/revb.mk,$(REVB_DIR)/final.gds,{ \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    --output $(REVB_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(REVB_DIR) \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map && \
	  GDS_ALLOW_EMPTY='RM_IHPSG13_(1P|2P)_BITKIT_' klayout -zz -rd design_name=monal_cqe -rd in_def=$(REVB_DIR)/final.def -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file="" -rd out_file=$(REVB_DIR)/final.gds -rd tech_file=$(REVB_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py; })

# Usage and overflow by layer of a whole global route after the pin move
revb-congestion: revb-pins
	$(REVB_OPENROAD) flow/revb/congestion.tcl > $(REVB_DIR)/logs/congestion.log 2>&1 || { tail -n 20 $(REVB_DIR)/logs/congestion.log; exit 1; }
	@sed -n '/GRT-0096/,/GRT-0018/p' $(REVB_DIR)/logs/congestion.log

# Project checks on revision B's layout, with the revision B func SDC; the scan chains are revision A's
REVB_CHECK_DIR ?= $(BUILD)/checks-revb

# The floorplan check with the PHY pins on the north edge. On a final database it also fails every scan flop whose
# enable comes through the scan enable tree, so revision B passes when it fails nothing that revision A's final
# database does not fail too.
revb-floorplan: revb-final
	-CHECK_DB=$(FLOW_DIR)/final.odb $(REVB_OPENROAD) flow/check_floorplan.tcl > $(REVB_DIR)/logs/floorplan_reva.log 2>&1
	-CHECK_DB=$(REVB_DIR)/final.odb CHECK_PHY_EDGE=top $(REVB_OPENROAD) flow/check_floorplan.tcl > $(REVB_DIR)/logs/floorplan.log 2>&1
	@for log in floorplan_reva floorplan; do \
	  if ! grep -q 'floorplan checks failed\|^PASS floorplan checks' $(REVB_DIR)/logs/$$log.log; then \
	    echo "FAIL the floorplan check did not finish (log in $(REVB_DIR)/logs/$$log.log)"; exit 1; \
	  fi; \
	done
	@grep '^FAIL' $(REVB_DIR)/logs/floorplan_reva.log > $(REVB_DIR)/logs/floorplan_reva.fail || true
	@new=$$(grep '^FAIL' $(REVB_DIR)/logs/floorplan.log | grep -vxF -f $(REVB_DIR)/logs/floorplan_reva.fail); \
	if [ -n "$$new" ]; then echo "$$new" | head -n 20; exit 1; fi
	@echo "revb floorplan: no failure beyond revision A's $$(wc -l < $(REVB_DIR)/logs/floorplan_reva.fail) on its final database"

revb-checks: revb-gds
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_DIR=$(REVB_CHECK_DIR) CHECK_ODB=$(REVB_DIR)/final.odb \
	  CHECK_NETLIST=$(REVB_DIR)/final.v CHECK_GDS=$(REVB_DIR)/final.gds CHECK_CHAINS=$(FLOW_DIR)/reports/scan_chains.txt \
	  'CHECK_SPEF=$(REVB_DIR)/final_$$(corner).spef' CHECK_SDC_func=constraints/revb/monal_cqe_func.sdc || status=1; \
	mkdir -p $(REVB_CHECK_DIR)/logs; \
	if $(MAKE) --no-print-directory revb-floorplan > $(REVB_CHECK_DIR)/logs/check-floorplan.log 2>&1; then \
	  echo "PASS revb floorplan"; \
	else \
	  echo "FAIL revb floorplan (log in $(REVB_CHECK_DIR)/logs/check-floorplan.log)"; \
	  grep '^FAIL' $(REVB_CHECK_DIR)/logs/check-floorplan.log | head -n 5 | sed 's/^/    /'; status=1; \
	fi; \
	exit $$status

# Sign-off of revision B, against its own limits and revision A's routed database as the frozen start
revb-signoff: revb-gds
	signoff run signoff/monal_cqe_revb.toml -D flow=$(FLOW_DIR) -D revb=$(REVB_DIR) --out $(BUILD)/signoff/monal_cqe_revb

# Hand-off views of revision B in $(REVB_DIR)/views, as for revision A, with revision B's func constraints
REVB_VIEW := FLOW_DIR=$(REVB_DIR) VIEW_FUNC_SDC=constraints/revb/monal_cqe_func.sdc
REVB_VIEW_INPUTS := $(REVB_DIR)/final.odb flow/views.tcl $(REVB_SDC) $(FLOW_SETTINGS)

revb-views: revb-gds
	$(call revb_stage,views_slow,$(REVB_VIEW_INPUTS),$(REVB_DIR)/views/monal_cqe_slow_1p08V_125C.lib,VIEW_CORNER=slow $(REVB_VIEW) $(REVB_OPENROAD) flow/views.tcl)
	$(call revb_stage,views_typ,$(REVB_VIEW_INPUTS),$(REVB_DIR)/views/monal_cqe.lef,VIEW_CORNER=typ $(REVB_VIEW) $(REVB_OPENROAD) flow/views.tcl)
	$(call revb_stage,views_fast,$(REVB_VIEW_INPUTS),$(REVB_DIR)/views/monal_cqe_fast_1p32V_m40C.lib,VIEW_CORNER=fast $(REVB_VIEW) $(REVB_OPENROAD) flow/views.tcl)
	$(call revb_stage,views_func,$(REVB_VIEW_INPUTS),$(REVB_DIR)/views/monal_cqe_func.sdc,VIEW_CORNER=func $(REVB_VIEW) $(REVB_OPENROAD) flow/views.tcl)
	$(call revb_stage,views_shift,$(REVB_VIEW_INPUTS),$(REVB_DIR)/views/monal_cqe_shift.sdc,VIEW_CORNER=shift $(REVB_VIEW) $(REVB_OPENROAD) flow/views.tcl)
	cp $(REVB_DIR)/final.v $(REVB_DIR)/final.gds $(REVB_DIR)/final_slow.spef $(REVB_DIR)/final_typ.spef $(REVB_DIR)/final_fast.spef $(REVB_DIR)/views/
	@ls $(REVB_DIR)/views

# make views builds both revisions' views, revision B's first
views: revb-views
