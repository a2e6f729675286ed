VIEWS ?= build/views
VIEWS_FROM ?= eco_final

.PHONY: views check-views pin-table

# Runs the views script for one corner. Each corner gets a session of its own, because with both loaded the
# FF timing model takes SS delays.
define views_corner
	@echo "== views $(1)"
	@VIEWS_FROM=$(VIEWS_FROM) VIEWS_CORNER=$(1) VIEWS_OUT=$(VIEWS) $(OPENROAD) flow/views.tcl \
		> $(VIEWS)/views_$(1).log 2>&1 || (tail -30 $(VIEWS)/views_$(1).log; exit 1)
endef

# HAND-OFF VIEWS
views: $(BACKEND)/$(VIEWS_FROM).odb
	@mkdir -p $(VIEWS)
	$(call views_corner,SS)
	$(call views_corner,FF)

check-views: views
	python3 scripts/check_views.py $(VIEWS)

# PIN TABLE
# Rewrites the pin table that doc/integration.rst includes from the LEF in $(VIEWS). RUN names the run that
# wrote the views, because the table's title carries it.
pin-table:
	@test -n "$(RUN)" || (echo "pin-table: name the run of the views, for example make pin-table RUN=009"; exit 1)
	python3 scripts/pin_table.py $(VIEWS)/tfe.lef --run $(RUN) --out doc/generated/pins.rst
