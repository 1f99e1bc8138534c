# ----------------------------------------------------------------------
# eco_logic.mk   logic ECO level of irlc on the final database
# ----------------------------------------------------------------------
# Included after flow.mk and the check files. The RTL and the scripts of
# the frozen level stay as they are, so make still rebuilds its database.
# The change is eco/irlc.patch, applied to a copy of the sources, which
# is synthesized only for the equivalence checks; the layout takes it
# from eco_logic.tcl, by hand on the final database of the frozen level.
# The ECO level's own targets run the frozen level's recipes with its
# build folder and last stage.

BASE_BUILD     := build/flow
BASE_DB        := $(BASE_BUILD)/5_3_eco.odb
BASE_SPEF      := $(BASE_BUILD)/5_3_eco.spef
ECO_BUILD      := build/eco
ECO_STAGE      := 5_4_logic
ECO_DB         := $(ECO_BUILD)/$(ECO_STAGE).odb
ECO_PLACE_DB   := $(ECO_BUILD)/3_place_logic.odb
ECO_SOURCE     := $(ECO_BUILD)/source
ECO_PATCH      := eco/irlc.patch
ECO_RTL_FILES  := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
LOGIC_LOG      := $(ECO_BUILD)/logs/$(ECO_STAGE).log
ECO_CONFIG     := signoff/irlc_eco.toml
ECO_LEVEL      := FLOW_BUILD=$(ECO_BUILD) ROUTED_STAGE=$(ECO_STAGE) CHECKS_BUILD=$(ECO_BUILD)/checks

ECO_CHECKS := check:slow:func check:typical:func check:fast:func check:slow:shift check:typical:shift check:fast:shift

.PHONY: eco-source eco-synth eco-logic eco-final eco-views eco-views-check eco-check-route eco-checks \
        eco-scan-shift eco-picture eco-equiv eco-equiv-bad eco-test eco-early eco-signoff

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------
# The copy holds the RTL, the bench and the models, so that the patch may
# change any of them; design.json of the level names the copy.

ECO_COPIED := $(RTL_FILES) $(wildcard tb/*.sv model/*.sv macros/*.sv)

$(ECO_BUILD)/source.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPIED) $(ECO_PATCH) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco source: inputs changed"; fi

$(ECO_SOURCE)/.patched: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	touch $@

eco-source: $(ECO_SOURCE)/.patched

# Synthesis of the patched copy, the reference of sign-off's equiv check
eco-synth: $(ECO_SOURCE)/.patched
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" synth

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------
# One session makes the change at SS, then one a corner and mode reports
# the slack. A failed session removes the database.

INPUTS_logic := $(BASE_DB) $(BASE_SPEF) $(FLOW_TCL) flow/eco_logic.tcl flow/report.tcl $(FLOW_SDC) $(SHIFT_SDC)
ECO_ENV      := FLOW_BUILD=$(ECO_BUILD) ECO_START_SPEF=$(BASE_SPEF)

$(ECO_BUILD)/logic.inputs: FORCE $(BASE_DB)
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_logic); echo '$(SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "logic ECO: inputs changed"; fi

$(ECO_DB): $(ECO_BUILD)/logic.inputs
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $(LOGIC_LOG)
	@for session in change:slow:func $(ECO_CHECKS); do \
	    set -- $$(echo $$session | tr : ' '); \
	    echo "ECO_STEP=$$1 CORNER=$$2 ECO_MODE=$$3 $(PNR_RUN) flow/eco_logic.tcl"; \
	    $(ECO_ENV) ECO_START_DB=$(BASE_DB) ECO_STEP=$$1 CORNER=$$2 ECO_MODE=$$3 $(PNR_RUN) flow/eco_logic.tcl \
	        >> $(LOGIC_LOG) 2>&1 || { tail -20 $(LOGIC_LOG); rm -f $@; exit 1; }; \
	done
	@grep -E "^$(ECO_STAGE)" $(LOGIC_LOG)

eco-logic: $(ECO_DB)

# The same change on the placed database, for the first step of the
# equivalence proof
$(ECO_PLACE_DB): $(BASE_BUILD)/3_place.odb flow/eco_logic.tcl
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) ECO_START_DB=$< ECO_STEP=netlist ECO_OUTPUT=$@ $(PNR_RUN) flow/eco_logic.tcl \
	    > $(ECO_BUILD)/logs/3_place_logic.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/3_place_logic.log; rm -f $@; exit 1; }
	@grep -E "^$(ECO_STAGE)" $(ECO_BUILD)/logs/3_place_logic.log

# ----------------------------------------------------------------------
# Views and checks of the ECO level
# ----------------------------------------------------------------------
# The chains are those of the frozen level: the ECO's two flops are not
# on a chain.

$(ECO_BUILD)/scan_chains.txt: $(BASE_BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

eco-final: $(ECO_DB)
	$(MAKE) --no-print-directory $(ECO_LEVEL) final

eco-views: eco-final $(ECO_BUILD)/scan_chains.txt
	$(MAKE) --no-print-directory $(ECO_LEVEL) views

eco-views-check: eco-views
	$(MAKE) --no-print-directory $(ECO_LEVEL) views-check

eco-check-route: $(ECO_DB)
	$(MAKE) --no-print-directory $(ECO_LEVEL) check-route

# The reset simulation reads the patched copy of the RTL
eco-checks: eco-final $(ECO_SOURCE)/.patched
	$(MAKE) --no-print-directory $(ECO_LEVEL) RTL_FILES="$(ECO_RTL_FILES)" RESET_BUILD=$(ECO_BUILD)/checks/reset checks

eco-scan-shift: eco-views
	$(MAKE) --no-print-directory $(ECO_LEVEL) scan-shift-final

eco-picture: eco-final
	$(MAKE) --no-print-directory $(ECO_LEVEL) layout-picture

# Two steps, as for the frozen level: the placed netlist with the change
# against the patched RTL, then the routed netlist against it
# Only the equivalence targets take the patched RTL, so that no stage of
# the frozen level sees it
ECO_EQUIV := EQUIV_DIR=$(ECO_BUILD)/equiv EQUIV_PLACE_DB=$(ECO_PLACE_DB) EQUIV_ROUTE_DB=$(ECO_DB) \
             EQUIV_FINAL_NETLIST=$(ECO_BUILD)/final/irlc.v EQUIV_RTL_FILES="$(ECO_RTL_FILES)"

eco-equiv: $(ECO_SOURCE)/.patched $(ECO_PLACE_DB) $(ECO_DB)
	$(MAKE) --no-print-directory $(ECO_EQUIV) equiv-route

eco-equiv-bad: $(ECO_SOURCE)/.patched $(ECO_PLACE_DB) $(ECO_DB)
	$(MAKE) --no-print-directory $(ECO_EQUIV) equiv-place-bad equiv-route-bad

# Sign-off's bench, coverage and mutants on the patched copy, and its
# early run on the ECO stage's layout
eco-test: $(ECO_SOURCE)/.patched
	signoff run $(ECO_CONFIG) --only $(TEST_GROUPS) --out build/signoff-eco-test

eco-early: $(ECO_DB) $(ECO_SOURCE)/.patched
	signoff run $(ECO_CONFIG) --early $(ECO_BUILD)/$(ECO_STAGE).def --out build/signoff-eco-early

# The whole sign-off run of the ECO level
eco-signoff: eco-final eco-synth
	signoff run $(ECO_CONFIG)
