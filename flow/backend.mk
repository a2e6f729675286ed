BACKEND := build/backend
# The routed database that the timing ECO starts from: final from the flow, or a functional ECO's routed patch
ROUTED ?= final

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

# The tree as the tree builder leaves it, then the macros hung on it, its root and leaves mended and the timing
# repaired
$(BACKEND)/clock_tree_built.stamp: $(BACKEND)/stitched.odb constraints/func.sdc $(SETUP) flow/clock_tree.tcl FORCE
	$(digest)

$(BACKEND)/clock_tree_built.odb: $(BACKEND)/clock_tree_built.stamp
	$(call backend_stage,clock_tree)

$(BACKEND)/clock_tree.stamp: $(BACKEND)/clock_tree_built.odb $(FLOW)/bitslice_sites.tsv constraints/func.sdc $(SETUP) \
		flow/clock_repair.tcl FORCE
	$(digest)

$(BACKEND)/clock_tree.odb: $(BACKEND)/clock_tree.stamp
	$(call backend_stage,clock_repair)

# Insertion delay, skew and group means on the tree builder's own estimate, set beside sign-off's figures later
$(BACKEND)/clock_tree_estimate.txt: $(BACKEND)/clock_tree.odb scripts/check_clock_tree.py
	python3 scripts/check_clock_tree.py $(BACKEND)/clock_tree.odb --report-only \
		--workdir $(BACKEND)/check_clock_tree_estimate > $@.new || (cat $@.new; exit 1)
	@mv $@.new $@
	@tail -1 $@

# GLOBAL ROUTING AND REPAIR
global_route: $(BACKEND)/global_route.odb

$(BACKEND)/global_route.stamp: $(BACKEND)/clock_tree.odb $(BACKEND)/clock_tree_estimate.txt constraints/func.sdc $(SETUP) flow/global_route.tcl FORCE
	$(digest)

$(BACKEND)/global_route_repaired.odb: $(BACKEND)/global_route.stamp
	$(call backend_stage,global_route)

# The trunk and branch nets routed again on their own, in a stage of its own so that it reruns alone
$(BACKEND)/trunk_route.stamp: $(BACKEND)/global_route_repaired.odb $(SETUP) flow/trunk_route.tcl FORCE
	$(digest)

$(BACKEND)/global_route.odb: $(BACKEND)/trunk_route.stamp
	$(call backend_stage,trunk_route)

# ROUTING DEMAND
# The global route's guides on M2 to M4 in 5 um bins, drawn over the macros
.PHONY: route-demand
route-demand: $(BACKEND)/route_demand.png

$(BACKEND)/route_demand.png: $(BACKEND)/global_route.odb flow/route_demand.tcl flow/route_demand.py
	$(call backend_stage,route_demand)
	@grep -E "^(M[0-9]|levels)" $(BACKEND)/route_demand.log

# CLOCK GUIDES
# Every clock net routed near its pin box and the trunk on its own layers. The report and the check's exit status
# are kept, and detailed routing runs on a miss too; make signoff runs the check again among its own checks and
# fails on a miss.
$(BACKEND)/clock_guides.txt: $(BACKEND)/global_route.odb scripts/check_clock_guides.py
	@status=0; python3 scripts/check_clock_guides.py $(BACKEND)/global_route.odb > $@.new || status=$$?; \
		echo "exit status $$status" >> $@.new
	@mv $@.new $@
	@grep -E "^(FAIL|check_clock_guides|exit status)" $@

# DETAILED ROUTING
route: $(BACKEND)/route.odb

$(BACKEND)/route.stamp: $(BACKEND)/global_route.odb $(BACKEND)/clock_guides.txt constraints/func.sdc $(SETUP) \
		flow/route.tcl FORCE
	$(digest)

$(BACKEND)/route.odb: $(BACKEND)/route.stamp
	$(call backend_stage,route)

# FINAL VIEWS
finish: $(BACKEND)/final.odb

$(BACKEND)/finish.stamp: $(BACKEND)/route.odb $(SETUP) flow/finish.tcl flow/def_to_gds.py flow/layout_picture.py FORCE
	$(digest)

$(BACKEND)/final.odb: $(BACKEND)/finish.stamp
	$(call backend_stage,finish)

backend: finish

# PRE-ECO TIMING
# The ECO is judged on the parasitics that sign-off extracts from the final database. Misses are expected at
# this point, so the run's verdict does not stop make; the extracted parasitics must exist.
PRE_ECO_OUT := build/signoff/pre_eco

$(PRE_ECO_OUT)/parasitics/SS.spef: $(BACKEND)/$(ROUTED).odb
	@echo "== sign-off timing before the ECO"
	@mkdir -p build/signoff
	@signoff run signoff/tfe.toml -j $(SIGNOFF_JOBS) --only timing -D stage=$(ROUTED) --out $(PRE_ECO_OUT) \
		> build/signoff/pre_eco.out 2>&1 || true
	@tail -3 build/signoff/pre_eco.out
	@test -s $(PRE_ECO_OUT)/parasitics/SS.spef -a -s $(PRE_ECO_OUT)/parasitics/FF.spef

# ECO
# Mends slew and capacitance misses on the routed database, by Vt swaps and then buffers with incremental
# routing, and finishes under its own name
eco: $(BACKEND)/eco_final.odb

# The ECO's buffer can land in a class (orientation and M1 track offset) that no routed cell holds, and the
# router then has no access points for it (release 2.0's first build). Pin access in a scratch session gives
# every such class of the masters in flow/eco_masters.txt its points, added to a copy of the routed database.
$(BACKEND)/eco_access.stamp: $(BACKEND)/$(ROUTED).odb flow/eco_masters.txt eco/access_points.tcl eco/access_classes.py \
		$(SETUP) FORCE
	$(digest)

$(BACKEND)/eco_access.odb: $(BACKEND)/eco_access.stamp
	@echo "== access points of the ECO's masters"
	@ACCESS_DB=$(BACKEND)/$(ROUTED).odb ACCESS_MASTERS=flow/eco_masters.txt ACCESS_OUT=$(BACKEND)/eco_access_points.txt \
		$(OPENROAD) eco/access_points.tcl > $(BACKEND)/eco_access.log 2>&1 || (tail -30 $(BACKEND)/eco_access.log; exit 1)
	@openroad -python -no_init -no_splash -exit eco/access_classes.py $(BACKEND)/$(ROUTED).odb \
		$(BACKEND)/eco_access_points.txt --out $@ --table $(BACKEND)/eco_access_table.txt >> $(BACKEND)/eco_access.log 2>&1 \
		|| (tail -30 $(BACKEND)/eco_access.log; exit 1)
	@grep -E "^(Classes|Scratch)" $(BACKEND)/eco_access.log

$(BACKEND)/eco.stamp: $(BACKEND)/eco_access.odb $(PRE_ECO_OUT)/parasitics/SS.spef constraints/func.sdc $(SETUP) \
		flow/eco.tcl eco/eco_route.tcl eco/eco_place.tcl FORCE
	$(digest)

$(BACKEND)/eco.odb: $(BACKEND)/eco.stamp
	@echo "== eco"
	@ECO_FROM=eco_access ACCESS_TABLE=$(BACKEND)/eco_access_table.txt SIGNOFF_OUT=$(PRE_ECO_OUT) $(OPENROAD) flow/eco.tcl \
		> $(BACKEND)/eco.log 2>&1 || (tail -30 $(BACKEND)/eco.log; exit 1)

$(BACKEND)/eco_final.stamp: $(BACKEND)/eco.odb $(SETUP) flow/finish.tcl flow/def_to_gds.py flow/layout_picture.py FORCE
	$(digest)

$(BACKEND)/eco_final.odb: $(BACKEND)/eco_final.stamp
	@echo "== eco finish"
	@FINISH_FROM=eco FINISH_NAME=eco_final $(OPENROAD) flow/finish.tcl > $(BACKEND)/eco_finish.log 2>&1 \
		|| (tail -30 $(BACKEND)/eco_finish.log; exit 1)

# LOAD ESTIMATES
# Estimated load at global route against sign-off's extraction of the final database, net by net
.PHONY: load-estimates
load-estimates: $(BACKEND)/global_route.odb $(PRE_ECO_OUT)/parasitics/SS.spef
	python3 flow/load_estimates.py --backend $(BACKEND) --spef $(PRE_ECO_OUT)/parasitics --out $(BACKEND)/load_estimates

# CHECKS
check-clock-tree: $(BACKEND)/clock_tree.odb
	python3 scripts/check_clock_tree.py $(BACKEND)/clock_tree.odb

check-scan: $(BACKEND)/eco_final.odb
	python3 tests/scan/run_scan_shift.py $(BACKEND)/eco_final.v --chains $(BACKEND)/scan_chains.tsv

clean-backend:
	rm -rf $(BACKEND)
