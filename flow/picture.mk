# ----------------------------------------------------------------------
# picture.mk   layout picture of irlc by clock region
# ----------------------------------------------------------------------
# Included after flow.mk.

PICTURE_DEF     ?= $(FINAL_DIR)/irlc.def
PICTURE_NETLIST ?= $(FINAL_DIR)/irlc.v
PICTURE_PNG     ?= $(FLOW_BUILD)/pictures/irlc_regions.png
PICTURE_LEFS    := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(LEF_TAG_$(vt))_1x_220121a.lef) \
                   $(MACRO_LEFS)
PICTURE_BAD_DEF := $(FLOW_BUILD)/pictures/irlc_sram_removed.def
PICTURE_LOG     := $(LOG_DIR)/layout_picture.log

PICTURE_RUN = python3 scripts/layout_picture.py $(if $(PICTURE_NETLIST),--netlist $(PICTURE_NETLIST)) \
              --lef $(PICTURE_LEFS)

.PHONY: layout-picture layout-picture-bad

# SRAMs, and every flop and latch in the colour of its clock region
layout-picture: $(PICTURE_PNG)

$(PICTURE_PNG): $(PICTURE_DEF) $(PICTURE_NETLIST) scripts/layout_picture.py
	$(PICTURE_RUN) --def $(PICTURE_DEF) --png $@

# A copy of the DEF without its first SRAM must fail on the SRAM count
layout-picture-bad: $(PICTURE_DEF)
	@mkdir -p $(dir $(PICTURE_BAD_DEF)) $(LOG_DIR)
	awk '!removed && $$1 == "-" && $$3 == "fakeregfile_128x64" { removed = 1; next } 1' $(PICTURE_DEF) > $(PICTURE_BAD_DEF)
	@if $(PICTURE_RUN) --def $(PICTURE_BAD_DEF) --png $(PICTURE_BAD_DEF:.def=.png) > $(PICTURE_LOG) 2>&1; then \
	    cat $(PICTURE_LOG); rm -f $(PICTURE_BAD_DEF); echo "layout picture: the DEF without one SRAM passed"; exit 1; fi
	@cat $(PICTURE_LOG); rm -f $(PICTURE_BAD_DEF)
	@test "$$(grep -c 'FAIL' $(PICTURE_LOG))" = 1 && grep -q "FAIL 31 SRAMs, expected 32" $(PICTURE_LOG) \
	    || { echo "layout picture: the DEF without one SRAM did not fail on the SRAM count alone"; exit 1; }
	@echo "layout picture: the DEF without one SRAM failed on the SRAM count, as it must"
