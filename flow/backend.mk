BACKEND := build/backend
SIGNOFF_OUT ?= build/signoff/tfe

.PHONY: stitch clock_tree global_route route finish eco eco-finish backend check-clock-tree check-scan clean-backend

# Runs one back-end OpenROAD stage with its log, and shows the end of the log when it fails
define backend_stage
	@echo "== $(1)"
	@$(OPENROAD) flow/$(1).tcl > $(BACKEND)/$(1).log 2>&1 || (tail -30 $(BACKEND)/$(1).log; exit 1)
endef

# PLACED DATABASE
$(BACKEND)/placed.stamp: $(FLOW)/placed.odb FORCE
	$(digest)

$(BACKEND)/placed.odb: $(BACKEND)/placed.stamp
	cp $(FLOW)/placed.odb $@

# SCAN STITCHING
stitch: $(BACKEND)/stitched.odb

$(BACKEND)/stitch.stamp: $(BACKEND)/placed.odb $(SETUP) flow/stitch.tcl FORCE
	$(digest)

$(BACKEND)/stitched.odb: $(BACKEND)/stitch.stamp
	$(call backend_stage,stitch)

# CLOCK TREE AND REPAIR
clock_tree: $(BACKEND)/clock_tree.odb

$(BACKEND)/clock_tree.stamp: $(BACKEND)/stitched.odb constraints/func.sdc $(SETUP) flow/clock_tree.tcl FORCE
	$(digest)

$(BACKEND)/clock_tree.odb: $(BACKEND)/clock_tree.stamp
	$(call backend_stage,clock_tree)

# GLOBAL ROUTING AND REPAIR
global_route: $(BACKEND)/global_route.odb

$(BACKEND)/global_route.stamp: $(BACKEND)/clock_tree.odb constraints/func.sdc $(SETUP) flow/global_route.tcl FORCE
	$(digest)

$(BACKEND)/global_route.odb: $(BACKEND)/global_route.stamp
	$(call backend_stage,global_route)

# DETAILED ROUTING
route: $(BACKEND)/route.odb

$(BACKEND)/route.stamp: $(BACKEND)/global_route.odb constraints/func.sdc $(SETUP) flow/route.tcl FORCE
	$(digest)

$(BACKEND)/route.odb: $(BACKEND)/route.stamp
	$(call backend_stage,route)

# FINAL VIEWS
finish: $(BACKEND)/final.odb

$(BACKEND)/finish.stamp: $(BACKEND)/route.odb $(SETUP) flow/finish.tcl flow/layout_picture.py FORCE
	$(digest)

$(BACKEND)/final.odb: $(BACKEND)/finish.stamp
	$(call backend_stage,finish)

backend: finish

# ECO
# Runs on the final database with the parasitics of the last sign-off run, and finishes under its own name
eco: $(BACKEND)/eco_final.odb

$(BACKEND)/eco.stamp: $(BACKEND)/final.odb $(wildcard $(SIGNOFF_OUT)/parasitics/*.spef) constraints/func.sdc \
		$(SETUP) flow/eco.tcl FORCE
	$(digest)

$(BACKEND)/eco.odb: $(BACKEND)/eco.stamp
	@echo "== eco"
	@SIGNOFF_OUT=$(SIGNOFF_OUT) $(OPENROAD) flow/eco.tcl > $(BACKEND)/eco.log 2>&1 || (tail -30 $(BACKEND)/eco.log; exit 1)

$(BACKEND)/eco_final.odb: $(BACKEND)/eco.odb flow/finish.tcl flow/layout_picture.py
	@echo "== eco finish"
	@FINISH_FROM=eco FINISH_NAME=eco_final $(OPENROAD) flow/finish.tcl > $(BACKEND)/eco_finish.log 2>&1 \
		|| (tail -30 $(BACKEND)/eco_finish.log; exit 1)

# CHECKS
check-clock-tree: $(BACKEND)/clock_tree.odb
	python3 scripts/check_clock_tree.py $(BACKEND)/clock_tree.odb

check-scan: $(BACKEND)/final.odb
	python3 tests/scan/run_scan_shift.py $(BACKEND)/final.v --chains $(BACKEND)/scan_chains.tsv

clean-backend:
	rm -rf $(BACKEND)
